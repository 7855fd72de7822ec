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
group (event bus +11.6 to +10.1 ps); this even shift of every group was not traced to its cause.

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

Not run
-------

No all-layer version was made, since every fault could be fixed from the spares. The gate-level difference
was not listed in full by the checker, which stops its diagnosis at 35 points. Only the six spares were
connected, and no spare register or clock leaf was needed.
