eco_02: metal-only ECO of release 1.4 on the routed layout of release 1.3
=========================================================================

A reading of release 1.3's RTL against the interface found four faults at collisions (design review
R-1.4-1 to R-1.4-4): a stop in the end cycle of a pass was lost, a cleared and set ``track_enable`` kept a
pending stop, a core reset cleared the read data of a core-register read in flight, and the events of the
first cycles of a BIST run were recorded and then zeroed. Release 1.4 fixes all four in metal with release
1.3's spare cells. The RTL fix is ``eco/release14/rtl.patch``, applied after 1.1's patches to a copy under
``build/release14/source``. The ECO stage is ``flow/release14/eco.tcl`` with the edits of
``flow/release14/edits.tcl``, run on 1.3's ``6_final.odb`` (``make release14-layout``). The figures below are
of commit 096fbc2: 1.3's ``6_final.def`` sha256 ``b060c7ecd8155dbc`` as the base, and 1.4's
``6_final.def`` sha256 ``b0c6628944fc63f8``.

Failing cases
-------------

Each fault has a bench run on 1.3's and 1.4's RTL (``runs/bench_04.rst``), and the first also a cycle model
(Myeik-FME protocol models, section Phase controller model):

=====================  ==============================  ========================  ===============
Fault                  Run                             1.3                       1.4
=====================  ==============================  ========================  ===============
R-1.4-1 stop at end    bench ``phase_end``             BENCH FAIL                BENCH PASS
R-1.4-2 clear and set  bench ``phase_end``             (16 errors in all)
R-1.4-3 reset in read  bench ``crossings``             BENCH FAIL                BENCH PASS
R-1.4-4 BIST start     bench ``crossings``             (28 errors in all)
R-1.4-1                model ``phase_ctrl_1_3``        "stop at the end of a     no error in
                                                       pass is lost", 6 states   ``phase_ctrl``,
R-1.4-2                model                           "dropped stop revived     22 states
                       ``phase_ctrl_1_3_clear``        by CONTROL", 14 states
=====================  ==============================  ========================  ===============

``make release14-bench-cases`` runs both bench runs on both RTLs and fails unless they pass on 1.4 and fail
on 1.3. On 1.3, for example::

    ERROR at 12069.300 ns: stop at the end of a pass, release 15: REPLAY_COUNT went from 3 to 3, expected 1 replay
    ERROR at 17297.300 ns: read of 30 with rst_n low 21 clk cycles after the request, STATUS 00000002 reads 00000000, expected 00000001
    ERROR at 84165.300 ns: bist start with CONTROL 1 at step 4: 563 events counted, 562 of them shipped by the next pass

The RTL fix
-----------

=======  ==================================================================================================
Fault    Change in ``eco/release14/rtl.patch``
=======  ==================================================================================================
1        ``take_stop``'s end term takes ``(phase == PHASE_STOP_PENDING) | command_stop`` in place of the stop
         pending phase, so a stop whose access falls in the end cycle of a pass is taken as a pending one
2        a ``CONTROL`` write that clears ``track_enable`` in stop pending returns the phase to pass; a write of
         0 while ``track_enable`` is already 0 changes nothing, as the interface gives for a write of the
         value held
3        ``cross_rdata`` has no reset and loads on an access alone; an access taken in a reset cycle loads 0
4        ``recorded`` takes ``accept_en`` (core ready and no BIST run) besides ``track_enable``
=======  ==================================================================================================

The first version of fault 2's change dropped the stop on any write of 0. The phase controller model failed
it ("stop lost"), since a stop given after tracking was turned off must stay pending through a second write
of 0, and the change now needs ``track_enable`` at 1.

Logic difference
----------------

The synthesis of the patched copy (``make release14-synth``) is proved equal to the patched RTL, but it is
mapped anew and differs from 1.3's netlist far beyond the fix, so the difference was found against 1.3's
final netlist instead: that netlist against 1.4's RTL gave no proof (exit 2), with 35 points that differ in
the diagnosis, the read data register bits first, and the checker named the enable gate
``u_phase_ctrl._1717_`` and the read data cells as the place of a change. The registers whose next state
changes are ``cross_rdata[31:0]`` (fault 3), bits 0 and 2 of the phase and ``stop_mark`` (faults 1 and 2),
and ``event_inc`` and ``repeater_valid[1:0]`` of the intake (fault 4).

Each fix was then mapped by hand onto 1.3's final netlist, gate by gate. ``make release14-edits-equiv``
makes the edits alone on 1.3's database, before any routing, and proves the result equal to the patched RTL
(9 s). It was run after every change of the edits below, so each version was proved before it was routed.

.. list-table::
   :header-rows: 1
   :widths: 8 72 20

   * - Fault
     - Edit on 1.3's netlist
     - Spares
   * - 1
     - the end term of ``take_stop`` (AND3 ``u_phase_ctrl._1658_``) takes ``phase0 | command_stop`` on its
       pin B, in place of ``phase0``: pass and stop pending differ in ``phase0`` alone
     - OR2
   * - 2
     - the hold term of ``phase[0]``'s next state (pin B2 of AO32 ``u_phase_ctrl._2203_``) takes
       ``phase0 & ~(write_control & ~written & ~phase2 & track_enable)``; below stop drain only stop
       pending keeps ``phase0`` at 1 under a write that clears ``track_enable``
     - AND3, AOI21
   * - 3
     - pin A of the read data enable OR2 ``u_phase_ctrl._1717_`` moves from the core reset (``net5829``) to
       ``access``, which its pin B already takes: the enable is ``access`` alone
     - none
   * - 4
     - the ``~track_enable`` input of ``recorded``'s OR3 (``u_intake._403_``) takes
       ``~track_enable | ~(core_ready & ~bist_active)``; the NAND2 and a buffer sit next to the source
       flops, so that the ``core_ready`` net of the register crossing takes one more pin and no long wire
     - NAND2, BUFx4, OR2

Three versions were routed before this one:

========================================================  ================================================
Version                                                   Worst setup at SS, flow's extraction
========================================================  ================================================
fault 2 gated after ``phase[0]``'s AO32 (INV and NOR2),   -12.4 ps at ``phase[0]``: the AO32's late inputs
fault 4 as an AND3 on ``recorded``                        pass two more gates
fault 2 on the AO32's hold term, fault 4 as an AND3 on    +5.5 ps at ``repeater_valid[1]``: the AND3x1
``recorded``                                              drives 55 um of wire on the track_enable path
fault 4 on the ``~track_enable`` input, its NAND2 next    +9.4 ps at ``phase[1]``: ``core_ready``'s
to the OR2 at the intake                                  INVx4 drives 130 um more wire (41 fF), which
                                                          slows the register crossing's access
the NAND2 and a BUFx4 next to the source flops            +12.4 ps at the event bus inputs, as in 1.3
========================================================  ================================================

Spares used
-----------

Six spares of three clusters, each lifted off its tie nets with every input used:

=========================  ===========  ===============  ===========================================================
Spare                      Cluster      Place (um)       Connections, with their distance from the spare (Manhattan,
                                                         cell origins)
=========================  ===========  ===============  ===========================================================
``spare_c32_or2_1``        32, phase    164.43, 27.81    ``phase0`` 10.6, ``command_stop`` 7.8, to ``_1658_/B`` 11.8
``spare_c32_and3_1``       32, phase    164.27, 28.08    ``write_control`` 8.5, ``~written`` 26.3, ``~phase2`` 15.9
``spare_c32_aoi21_1``      32, phase    163.94, 28.35    ``track_enable`` 11.8, ``~phase0`` 12.1, to ``_2203_/B2``
                                                         10.5
``spare_c15_nand2_1``      15, centre   130.95, 103.41   ``core_ready`` 26.4, ``~bist_active`` 27.1
``spare_c15_buf_1``        15, centre   130.95, 104.22   to ``spare_c01_or2_1/B`` 139.3
``spare_c01_or2_1``        01, west     18.63, 77.22     ``~track_enable`` 121.9 (its driver is at the phase
                                                         controller), to ``u_intake._403_/A`` 23.1
=========================  ===========  ===============  ===========================================================

The spare list of 1.4 marks these six used, and ``make release14-spares`` holds the layout to it: the check
fails on a spare that is used and not marked, or marked and not used (``make spare-list-case``, which
flips ``spare_c32_or2_1`` to free and ``spare_c05_inv_1`` to used and fails on both). Of the free spares, every
kind but OR2 is still within 35.6 um of every register; the nearest free OR2 is up to 45.7 um away, since
clusters 01 and 32 have none left. Clusters 01, 15 and 32 keep 19, 18 and 17 of their 20 spares.

The ECO stage
-------------

The script reads 1.3's ``6_final.odb`` and stops on a base it does not expect: a pin moves only from the
net that 1.3 gave it, a spare must be of its kind with every input on a tie net of its cluster and its output
open, and no input may stay on a tie net after the edit. The spares and their tie nets are kept from any
repair, as in 1.3. Only the nets whose pins changed lose their wires, 24 of them: the six new nets, the six
tie nets that the spares were lifted off, and twelve signal nets of 1.3 that feed a spare or lose a pin
(``_0465_``, ``_1444_``, ``net20469``, ``net20470``, ``net5829``, and ``_0001_``, ``_0003_``, ``_0226_``,
``_0295_``, ``_0302_``, ``_0342_`` and ``_0346_`` of the phase controller). Global and detailed routing then run incrementally. The
router left no violation, and the finishing stage's rule check none. Every mode is timed on the extracted
wires, and no repair runs: a miss or an electrical violator stops the stage. No cell, filler or spare was
added, removed, resized, moved or turned (``5_3_eco14_changes.rpt``).

Layers
------

``make release14-layers`` compares the top cells of 1.3's and 1.4's GDS layer by layer, and the placements of
the cells below them. The cells, fillers and macros stand as in 1.3 (857,450 placements), and so does every
layer below M2. These differ:

==========  ================================  ==========  ==============================
Layer       Shapes that differ                Via cell    Placements that differ
==========  ================================  ==========  ==============================
M2          111 (0.558 um2)                   V1          64
M3          97 (1.533 um2)                    V2          155
M4          56 (1.940 um2)                    V3          74
M5          68 (2.630 um2)                    V4          42
M6          41 (9.270 um2)                    V5          33
M7          24 (5.670 um2)                    V6          49
==========  ================================  ==========  ==============================

So the fix needs new masks for M2 to M7 and V1 to V6, the range that the integration notes allow, and none
for M1, M8, M9 or the base layers. The check fails when M2 and V1 may not change (``make layer-diff-case``).
A version whose new wires kept to M2 to M5 was routed too. It still changed M6, M7, V5 and V6, since the
nets that lost their wires had segments there, and it was dropped.

Timing
------

From the finishing stage's extraction, worst slack of each scene in ps:

=============  ====================  ====================
Scene          1.3 setup / hold      1.4 setup / hold
=============  ====================  ====================
func slow      +12.3 / +24.9         +12.4 / +24.9
func fast      +106.1 / +11.7        +106.1 / +11.7
shift slow     +332.2 / +24.9        +332.1 / +24.9
shift fast     +455.7 / +11.7        +455.7 / +11.7
capture slow   +12.2 / +24.9         +12.3 / +24.9
capture fast   +105.6 / +11.7        +105.6 / +11.7
mbist slow     +12.2 / +24.9         +12.3 / +24.9
mbist fast     +105.6 / +11.7        +105.6 / +11.7
=============  ====================  ====================

The worst paths are the event bus inputs, as in 1.3. At the registers whose logic changed, in ``func``
(setup at SS, hold at FF, ps):

===================  ====================  ====================
Endpoint             1.3                   1.4
===================  ====================  ====================
``phase[0]``         +74.8 / +41.1         +51.9 / +48.5
``phase[1]``         +73.9 / +50.1         +40.4 / +50.0
``phase[2]``         +89.2 / +57.2         +70.0 / +64.5
``stop_mark``        +213.7 / +46.8        +166.4 / +57.2
``cross_rdata``      +71.4 / +28.9         +71.4 / +28.9
``event_inc``        +125.8 / +70.5        +111.5 / +70.6
``repeater_valid``   +104.7 / +37.5        +41.1 / +37.5
===================  ====================  ====================

``make release14-port-check`` passed on every port group. Against 1.3 the worst setup rose at the event bus
(+16.5 to +16.9 ps) and the flow-table channel (+75.8 to +82.8 ps), and hold fell by 1.5 ps at every port
group (event bus +11.6 to +10.1 ps). Section Port hold against 1.3 gives the cause of this even shift.

Sign-off
--------

The whole sign-off run ``signoff_08`` of commit 096fbc2 from a clean checkout gave SIGNOFF PASS with the
release's goals met (``runs/signoff_08.rst``). Its timing is the sign-off's own, a corner a scene:

=======================  ==========================  ==========================
Figure                   1.3 (``signoff_07``)        1.4 (``signoff_08``)
=======================  ==========================  ==========================
setup at SS, ``func``,   +18.7 ps                    +17.7 ps
``capture``, ``mbist``
setup at SS, ``shift``   -                           +347.6 ps
hold at FF, every mode   +9.7 ps                     +8.6 ps
power at the workload    87.01 mW                    87.01 mW
nets rerouted            339                         24
router violations        0                           0
cells added, removed,    1,300, 0, 0, 0              0, 0, 0, 0
resized, moved
=======================  ==========================  ==========================

The worst endpoints of every mode are event bus inputs, which the ECO does not touch, and their setup and
hold came back to release 1.2's figures (+18.4 and +8.6 ps in ``signoff_06``). Power at the workload moved
by less than 0.001 mW. The frozen table kept ports, pins, pin order, outline and base layers.

.. image:: ../doc/eco2_phase.png
   :width: 300

.. image:: ../doc/eco2_intake.png
   :width: 600

The crops (``make release14-picture``) show the ECO at the phase controller and across the intake: the
spares taken and the base cells whose pins moved in green, the wires that the ECO added in red and those it
removed in blue, over the gates of the cells.

Port hold against 1.3
---------------------

Every port delay of the core clock takes as its reference pin the register whose clock arrival, midway between
early and late, lies nearest the mean of the clock's registers. An input's hold check launches at that
register's early arrival and its setup check at the late one. The ECO changed which register this is at both
corners, and the even shift of the port groups comes from that change alone.

At FF, 1.3 takes ``g_slice[0].u_slice.u_queue.entry_stop[8]``, whose last tree cell is a BUFx4, and 1.4 takes
``u_egress.g_lane[0].u_lane.slot[0][7]``, which sits below a clock gate (ICGx3). Both lie within 0.0001 ps of
their layout's mean, but the derated arrivals of the second spread 24.1 ps against 21.1 ps, so its early
arrival is 1.49 ps earlier. Every input therefore launches 1.49 ps earlier in 1.4, and the worst hold of each
port group, an input in every group, fell by 1.5 ps. At the event bus the capture clock also arrives 0.05 ps
later. At SS the new reference has a late arrival 0.33 ps earlier, and the event bus setup rose by 0.41 ps.
Output checks moved by other amounts, because they also take the common clock path credit between the
launching register and the reference. The setup of ``ftm_req_index[10]`` rose by 7.0 ps as that credit grew
from 8.8 to 15.4 ps.

======================================  ====================================  ====================================
Figure                                  1.3                                   1.4
======================================  ====================================  ====================================
mean arrival of ``clk``, FF             160.5316 ps                           160.5438 ps
reference at FF                         ``g_slice[0].u_slice.u_queue.``       ``u_egress.g_lane[0].u_lane.``
                                        ``entry_stop[8]``, BUFx4 leaf         ``slot[0][7]``, ICGx3
its early / late arrival, FF            149.991 / 171.072 ps                  148.500 / 172.588 ps
capture at ``pin_data[108]``, FF        171.874 ps                            171.921 ps
event bus hold, FF                      +11.60 ps                             +10.06 ps
mean arrival of ``clk``, SS             284.2726 ps                           284.2964 ps
reference at SS                         ``g_slice[1].u_slice.g_bank[2].``     ``g_slice[1].u_slice.g_bank[1].``
                                        ``u_bank.buffer_data[0][3]``, ICGx3   ``u_bank.read_data[27]``, ICGx3
its late arrival, SS                    306.338 ps                            306.005 ps
event bus setup, SS                     +16.53 ps                             +16.94 ps
======================================  ====================================  ====================================

The reference changed on a shift of the mean of about 0.01 ps. The DEFs of 1.3 and 1.4 differ in the routes of
the 24 nets of the ECO alone, but the extracted capacitance changed on 3,217 of the nets that both SPEFs hold,
since each net's figure includes its coupling to the wires beside it. Among them are 73 clock nets, by up to
0.1 fF. The net below ``clkbuf_2_0_0_clk``, which feeds six buffers of the next level, gained 0.146 fF of
coupling to ``u_intake.eco14_disabled``, the new wire from the spare buffer at the centre to the spare OR2 in
the west, and lost 0.090 fF to ground. At FF 25,422 of the 25,437 registers moved, by -0.08 to +0.33 ps, and
the mean by +0.012 ps (+0.024 ps at SS). ``entry_stop[8]`` moved by +0.027 ps and ended 0.015 ps above the new
mean, with 80 registers nearer to it. The registers near the mean lie 0.0002 to 0.0004 ps apart, so any change
of the tree's load picks another reference. In 1.4 the 268 registers within 0.05 ps of the mean have early
arrivals from 148.29 to 150.20 ps at FF, and the 419 at SS late arrivals from 303.11 to 307.27 ps. A new pick
can thus move the port hold by up to 1.9 ps at FF and the port setup by up to 4.2 ps at SS, with no path
changed.

Release 1.2's port check gave the event bus +11.61 ps of hold, with a reference of the same kind as 1.3's at
FF (``merge_bit[0]`` of a bank, BUFx4 leaf, early arrival 149.984 ps). Sign-off extracts the wires itself and
picks its own reference in a session for each mode and corner. In ``signoff_08`` its reference at FF is
``g_slice[0].u_slice.u_cache.result_entry_index[2][3]``, below a clock gate (ICGx4), and its worst hold is an
event bus input launched from it. The constraints as ``signoff_07`` read them are not on this machine, so
1.3's reference in sign-off is not known, and the same change there is likely but not shown.

A new base layout of release 1.5 would show the same effect. Its placement and tree set a new mean and pick a
new reference, so its port figures differ from 1.4's by up to the spread above, 1.9 ps of hold at FF and 4.2
ps of setup at SS for a tree like 1.4's, whatever the paths do. Spare registers clocked by the tree are
registers of the clock like any other, so they enter the mean and may become the reference. A later ECO that
takes one adds no clock pin, but any metal-only ECO on 1.5 still reroutes wires next to tree nets, and 24 such
nets moved 1.4's mean by 30 to 100 times the spacing of the registers near it. The reference would then change
again. Only a budget that does not hang on the single register nearest the mean would remove the jump, for
example one that counts from the number that ``mean_clock_arrival`` gives. That would change the constraints,
and it was not tried.

The references and arrivals come from ``scripts/clock_reference.tcl`` on the existing databases and SPEFs of
1.2, 1.3 and 1.4, one session a layout and corner with the ``func`` constraints alone (1.7 GB, 12 s each). Its
worst paths give the port check's event bus hold and setup, egress hold and flow-table setup of 1.3 and 1.4 to
0.01 ps. A session with the four modes, as the port check reads them, chose the same reference on 1.3 and 1.4
at FF. The port check script itself was run once, on 1.3 at FF, and gave the four lines of
``build/release13/layout/port_check_fast.txt``. It was not run on 1.4 or at SS, because one such session held
11.9 GB, so the port check figures of 1.4 in the table are those of ``build/release14/layout``. Each release
and corner was run as::

    export REFERENCE_ENDS='u_intake.pin_data[108]$_DFF_P_/D u_intake.pin_data[36]$_DFF_P_/D
        u_egress.ship_inc[0]$_SDFF_PP0_/D evt_ready eg_tdata[0] eg_tdata[272] ftm_req_index[0] ftm_req_index[10]'
    make --eval='clock-reference: ; mkdir -p build/holddrop && FLOW_SETTINGS=$(R12_SETTINGS) \
        REFERENCE_CORNER=$(CORNER) REFERENCE_DB=$(DIR)/6_final.odb REFERENCE_SPEF=$(DIR)/6_final.spef \
        REFERENCE_OUT=build/holddrop/reference_$(NAME)_$(CORNER).txt $(LAYOUT) \
        -log build/holddrop/reference_$(NAME)_$(CORNER).log scripts/clock_reference.tcl > /dev/null' \
        clock-reference THREADS=2 CORNER=fast DIR=build/release14/layout NAME=1_4

The script stops with ``FAIL clock reference`` on a corner other than slow or fast and on a missing database,
and both were seen. The spread of the early and late arrivals of a register below a clock gate against one
below a buffer was measured and not traced further.

Not run
-------

No all-layer version was made, since every fault could be fixed from the spares. The gate-level difference
was not listed in full by the checker, which stops its diagnosis at 35 points. Only the six spares were
connected, and no spare register or clock leaf was needed.
