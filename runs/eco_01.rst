eco_01: functional ECO on the routed layout of release 1.0
=========================================================

Release 1.0 (commit ddba131) chose the phase at the end of a pass or replay from the old ``track_enable`` when
a ``CONTROL`` write reached the core in that very cycle (design review finding E-1, erratum in the integration
notes). Release 1.1 mends it by an ECO on 1.0's routed database. The RTL of 1.0, its bench, constraints and
flow scripts stay as they are. The RTL and bench changes are the patches in ``eco/``, which ``make eco`` applies
to a copy under ``build/eco/source``. The figures below come from commit 02e0ed6 (``make eco`` on the base that
``make gds`` rebuilt bit for bit, ``6_final.def`` sha256 ``6ee2fb1c24123602``), and the ECO's own
``6_final.def`` is ``261e49c621a05eb4``.

Before any ECO work, ``make gds`` on a clean checkout of commit 38587ac rebuilt 1.0's layout bit for bit in 10
minutes, with the ``6_final.def`` sha256 that ``runs/release_1_0.rst`` gives. The clean checkouts of
``ci_02`` and ``signoff_05`` built it so again.

Failing case
------------

The bench run ``control_end`` holds the last beat of a pass or replay at the egress and releases it one core
cycle later at each try, against a ``CONTROL`` write launched at a fixed ``reg_clk`` phase. Count reads timed
the same way find the try whose end falls in the cycle the write reaches the core (release 15, for passes
and for replays). The run ``registers`` makes it too, since the bench holds twelve runs.

On the RTL of release 1.0 (the bench case ``bench_control_at_end_1_0``, which CI runs) the run fails with 12
errors, all at release 15::

    ERROR at 19585.300 ns: PHASE after CONTROL 0 at the end of a pass, release 15 reads 00000001, expected 00000000
    ERROR at 39073.300 ns: PHASE after CONTROL 1 at the end of a pass, release 15 reads 00000000, expected 00000001
    ERROR at 58621.300 ns: CONTROL 0 at the end of a pass with a stop pending, release 15: 1 replays, expected 0 for a write that reaches the core by the end
    ERROR at 78285.300 ns: CONTROL 1 at the end of a pass with a stop pending, release 15: 0 replays, expected 1 for a write that reaches the core by the end
    ERROR at 106865.300 ns: PHASE after CONTROL 0 at the end of a replay, release 15 reads 00000001, expected 00000000
    ERROR at 121169.300 ns: PHASE after CONTROL 1 at the end of a replay, release 15 reads 00000000, expected 00000001
    ... and the six checks of start_pass and stop that follow them
    BENCH FAIL 12 errors

On the patched RTL it passes (205,108 cycles), and the other eleven runs keep their cycle counts. The run
``registers`` grew from 17,796 to 222,958 cycles.

The mutant that led to the finding (draw 105, ``track_enable`` held at 1 in the start rule) still survives.
With the fix the phase can be tracking only while ``track_enable`` is 1, so the term is redundant and no test
can tell the mutant apart. The sign-off's proof does not decide it within its time, so it stays a survivor,
and the bench still catches 28 of 30 and 18 of 20.

Logic difference
----------------

Synthesis of the patched copy (``make eco-synth``) moved about 300 cells in each slice against 1.0's netlist,
because its mapping follows timing over the whole block, so the two netlists were not compared cell by cell.
``make eco-compare`` proves 1.0's synthesized netlist against the patched RTL instead. It differs in three
points, the next state of ``stop_mark`` and of bits 0 and 2 of the phase, and the checker names the gates of
the stop rule (``u_phase_ctrl._1748_``, ``_1752_``, ``_2106_``) as the place of a change. Bit 1 of the phase is
0 after every end, in both.

The ECO
-------

``flow/eco1.tcl`` reads 1.0's ``6_final.odb``, makes the cell edits of ``flow/eco1_edits.tcl`` with plain
commands, places each new cell on the filler sites next to its pins with every base cell locked, routes the
nets whose pins changed incrementally (global, then detailed), fills the gaps, and times every mode on the
extracted wires. No repair was needed. 1.0's finishing stage then checks the layout, extracts it and writes the
netlist, and the GDS follows.

Three versions were tried:

=======================================================  ======================  ===========================
Version                                                  Cells added             Worst setup at SS
=======================================================  ======================  ===========================
track_enable's D net, which carries the core reset, in   1                       -122.2 ps (the core reset
place of the flop's output at the phase logic                                    arrives at 626 ps)
the value formed anew from write_control, the written    3                       -29.4 ps (write_control
bit and the flop, at the phase logic                                             arrives at 572 ps, and 1.0's
                                                                                 phase logic is 7 gates deep)
a selection in front of the three D pins that can        11                      +8.3 ps, as 1.0
differ, for the end of a pass or replay with a write
=======================================================  ======================  ===========================

The third version is the release. Its cells, all in ``u_phase_ctrl``:

==============================  ==============  ================================================
Cell                            Type            Function
==============================  ==============  ================================================
``eco1_write_control_inv``      INVx1 R         write_control from ``_0746_``
``eco1_written_inv``            INVx1 R         the written bit from ``cross_wdata[0]``
``eco1_end_or``                 OR2x2 R         pass or replay ends (``_0422_``, ``_0427_``)
``eco1_fix_and``                AND3x1 R        fix: the core runs, a write, an end
``eco1_fix_inv``                INVx1 R         fix, inverted
``eco1_stop_pending_and``       AND2x2 R        a pass with a stop pending ends
``eco1_stop_and``               AND2x2 R        written and stop pending: stop drain, stop mark
``eco1_tracking_nor``           NOR2x1 R        written and no stop pending: tracking
``eco1_phase0_ao``              AO22x1 SL       selection at ``phase[0]``
``eco1_phase2_ao``              AO22x1 SL       selection at ``phase[2]``
``eco1_stop_mark_ao``           AO22x1 SL       selection at ``stop_mark``
==============================  ==============  ================================================

No base cell was removed, resized or moved. 36 fillers gave their sites, and five one-site fillers closed the
gaps. 20 nets were routed again: the eleven new ones, the three D nets, and the six nets that feed the new
cells (``u_phase_ctrl._0746_``, ``_0465_``, ``u_phase_ctrl._0422_``, ``_0427_``, ``_0236_`` and the core run
net ``net23963``). The router left no violation, and the finishing stage's rule check none.

The edits name the cells and nets of 1.0's layout, so the script stops on a base that it does not expect: a
new cell must not exist yet, a net of the base must exist, and a flop's D pin moves only from the net that 1.0
gave it. Run on the ECO's own database, it stopped at the first new cell (``eco1:
u_phase_ctrl.eco1_write_control_inv is in the base already``). These checks were added after the release run
``release_1_1`` had started, and ``make eco`` with them rebuilt the same ``6_final.def`` bit for bit.

``make eco-equiv`` proves the ECO's synthesized netlist and its final netlist equal to the patched RTL
(10 s and 9 s). The same proof of the first version's netlist passed too, so only timing decided between them.

Release 1.0 has no spare cells, so this is an all-layer ECO: the eleven cells change the base layers under 36
fillers. A metal-only version would have needed spare cells placed in 1.0 near the phase controller, at
least three inverters, two AND2, one AND3, one OR2, one NOR2 and three AO22 (or gate-array cells that metal
can make into them), with their inputs tied off, and would then have changed wires and vias only.

Timing, from the flow's extraction
----------------------------------

=============  ==========================  ==========================
Scene          1.0 setup / hold (ps)       ECO setup / hold (ps)
=============  ==========================  ==========================
func slow      +8.3 / +28.8                +8.3 / +28.8
func fast      +110.2 / +7.0               +110.2 / +7.0
shift slow     +372.7 / +28.8              +372.4 / +28.8
shift fast     +478.0 / +7.0               +477.8 / +7.0
capture slow   +8.4 / +28.8                +8.4 / +28.8
capture fast   +109.4 / +6.6               +109.4 / +6.6
mbist slow     +8.4 / +28.8                +8.4 / +28.8
mbist fast     +109.4 / +6.6               +109.4 / +6.6
=============  ==========================  ==========================

The worst paths are the event bus inputs, as in 1.0. At the changed D pins, setup at SS in ``func`` went from
+140.6 to +116.6 ps (``phase[0]``), +148.5 to +119.1 ps (``phase[2]``) and +262.3 to +171.0 ps (``stop_mark``),
and hold at FF rose by 8 to 10 ps.

.. image:: ../doc/eco1_layout.png
   :width: 240

The picture (``make eco-picture``) marks the eleven cells on a crop of the final layout, beside the macro
column at the right.

Sign-off
--------

The whole sign-off run of the ECO, ``signoff_05`` on commit 02e0ed6 from a clean checkout, gave SIGNOFF PASS
(``runs/signoff_05.rst``):

===========================  ===============  ===============
Figure                       1.0              ECO
                             (signoff_04)     (signoff_05)
===========================  ===============  ===============
setup slack, SS, every mode  +10.8 ps         +10.9 ps
hold slack, FF, every mode   +5.4 ps          +5.3 ps
router violations            0                0
power at the workload        93.6 mW          93.6 mW
IR drop, worst rail          1.90% (VDD)      1.90% (VDD)
placed cells                 94,911           94,922
===========================  ===============  ===============

Its frozen table, whose start is 1.0's final DEF, found no change of the ports, pins, pin order, outline,
clock tree or base cell placement, and counted 11 cells added, none removed, resized or moved, and 20 nets
routed again, within the goals set before the run from the stage's own count. Its equivalence checks proved
the final netlist against the patched copy's synthesized netlist and its RTL.
