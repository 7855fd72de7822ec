own_checks_01: the project's own checks on the routed layout
============================================================

The project keeps six short checks of its own for what the sign-off command
does not measure. ``make own-checks`` runs them on the final layout in
``build/layout`` (``FINAL_DIR`` names another folder), and
``make own-checks-cases`` runs each on an input under ``tests/cases/`` that it
must reject. They were run on the final layout of `route_02 <route_02.rst>`_
(two slices, 102,695 cells without taps and fill), copied aside so that a
running flow could not change it underneath, and before that on an earlier
final layout of 104,630 cells. No whole sign-off run exists yet.

Checks
------

===================  ==============================================================================
Target               What it checks
===================  ==============================================================================
``scan-shift``       a random pattern shifted through all 32 chains of ``6_final.v`` at once, with
                     ``test_mode`` and ``scan_en`` high and every clock pin on one 8 ns tester clock.
                     Each chain must give back what went in, after the number of shift cycles and
                     with the polarity traced for it in the final DEF.
``x-after-reset``    a four-state run of ``6_final.v`` from power-up, in which no control output
                     (``evt_ready``, ``eg_tvalid``, ``eg_tlast``, ``eg_tkeep``, ``ftm_req_valid``,
                     ``reg_ack``, ``tdo``) is unknown at any clock edge of its domain once the
                     resets have acted, through register accesses, events, an IDCODE read and
                     each reset asserted alone in mid-traffic
``chains``           32 chains in the final DEF, lengths within 2% of the mean, a lockup latch on
                     the launching clock wherever a chain changes clocks, no chain ending on a
                     synchronizer's first stage, every scan flop in exactly one chain, and the
                     flops left out and the chain table as ``doc/scan_chains.rst`` lists them
``vt-mix``           SLVT at most 25% of the cells of ``6_final.v``
``layout-figures``   utilization of the final database against the floorplan's 70% ceiling, and
                     insertion delay and skew of each clock at the slow and fast corners on the
                     extracted wires, reported only
``macro-power``      each macro's power in the sign-off's power report, plus the fixed addition of
                     its limits, against the specified 6, 4 or 2 mW per access per cycle at the
                     access rate measured in the bench's power window
===================  ==============================================================================

The cell models are read in place from the kit, without their timing. The kit
models RVT cells alone, so ``scripts/vt_aliases.py`` writes a module for each
LVT and SLVT cell of the netlist that stands on its RVT model. Shift cycles are
counted from the elements of each chain. A falling-edge flop followed by a
lockup latch adds no cycle, so chain 21, which holds the TAP's falling-edge
``tdo`` flop, shifts in 799 cycles with 800 flops.

A macro fails ``macro-power`` when it is charged less than its figure at the
measured rate, which would leave the power and IR checks short (Myeik-FME
design review, DR-9), or more than its figure at one access per cycle on every port,
which would count the view's power twice. The access rate is the share of the
window in which the macro's chip enable (on the register file, read and write
enable) is high, taken from a run of the ``workload`` test on the RTL between
its ``peak_start_ns`` and ``peak_end_ns``, the window that sign-off measures
power over.

Results
-------

===================  =================================  ==============================  ==================================
Target               route_02                           Bad case                        Result on the case
===================  =================================  ==============================  ==================================
``scan-shift``       PASS, 32 chains, 257 bits each     scan input of                   FAIL, chain 16 gives no length
                     after 799 or 800 cycles            ``u_intake.repeater_data[11]``  that fits (``scan_broken_chain``)
                                                        taken from the east band
``x-after-reset``    PASS, 32,938 samples, none         RTL with the register port's    FAIL, ``reg_ack`` unknown in 105
                     unknown                            ``pending`` flop not reset      samples
``chains``           PASS, 799 to 800 flops (0.09%),    made-up DEF of 3 chains         FAIL on balance, lockups,
                     2 lockups, 14 flops left out       (``chains_bad.def``)            synchronizers, once, excluded and
                                                                                        document
``vt-mix``           PASS, 9.3% SLVT                    made-up list, 40% SLVT          FAIL
``layout-figures``   PASS, 66.1% utilization            made-up figures, 71% and 5      FAIL on utilization and clock
                                                        rows missing                    figures
``macro-power``      FAIL, no power report              made-up report and activity,    FAIL, that macro at 8.75 mW over
                                                        one cache macro 6 mW over its   6 mW
                                                        view
===================  =================================  ==============================  ==================================

The scan-shift log ends::

    chain 31: 799 flops, 799 shift cycles, 257 bits out as shifted in
    SCAN PASS: 32 chains over 1056 shift cycles

The reset run ends with the same counts as on the RTL::

    5 register acks, 88 events accepted, 19 ones on tdo
    RESET PASS: 32938 samples of the control outputs after every reset, none unknown

A copy of the testbench that asserts no reset reports ``evt_ready`` and the
other core outputs unknown from the first edge on, so the netlist does start
from unknown values.

===================================  ==================  ============
Figure                               earlier final       route_02
===================================  ==================  ============
cells, without taps and fill         104,630             102,695
SLVT share                           8.5%                9.3%
utilization (cells and macros)       66.3%               66.1%
``clk`` insertion, slow (ps)         258.1 to 322.7      256.7 to 320.8
``clk`` insertion, fast (ps)         158.3 to 200.1      158.3 to 197.6
``reg_clk`` insertion, slow (ps)     270.1 to 311.5      269.7 to 311.1
``tck`` insertion, slow (ps)         272.4 to 313.0      268.4 to 313.1
macro clock pins, slow (ps)          262.5 to 319.3      263.3 to 317.9
===================================  ==================  ============

Insertion delays are the earliest early and latest late arrivals at the
register clock pins, derates included. The macro clock pins arrive inside the
range of the registers at both corners. The specification sets no insertion
budget, so these figures are reported and not judged, and the skew of the port
registers is left to sign-off.

==============  =========  ==============
Target          Wall time  Case wall time
==============  =========  ==============
scan-shift      7.9 s      8.4 s
x-after-reset   4.5 s      1.2 s
chains          6.7 s      1.0 s
vt-mix          1.4 s      1.0 s
layout-figures  13.1 s     1.0 s
macro-power     2.4 s      1.1 s
==============  =========  ==============

The router ran on 2 threads and the simulator as it chose. Both scan-shift
times include the cell modules and the chains traced in the 192 MB DEF (about
6 s), and the macro-power time the two runs of the bench.

In the first version of ``signoff.mk`` the scan-shift target named the final
DEF and netlist as prerequisites, so make reran the layout stages from
placement to the final database in ``build/layout`` whenever their settings
had changed, with the routing stages on 8 threads. The targets now name no
layout file and only test that it exists. The layout that this left in
``build/layout`` (103,022 cells, 9.8% SLVT, 66.1% utilization) passes the
same five checks.

Not checked
-----------

``macro-power`` fails until a whole sign-off run has written its power report.
The access rates are at hand: 0.21 to 0.24 per cycle on the bitmap banks, 0.17
to 0.19 on the caches, 0.15 to 0.19 on the change logs and none on the reorder
buffer, whose halves the workload never uses because every entry hits in the
cache. The specification's estimate of the peak workload puts the banks and
logs near one access per cycle, so the macro power it gives for the IR budget
is about four times what the window draws. By the view's 4.2 mW per access
and its leakage, the fixed 1.8 mW on each 256x128 should bring its charge to
about 2.7 to 2.9 mW against figures of 1.0 to 1.4 mW, which the check allows.
These are estimates until the report exists. The register file is not
exercised, and its view charges 8.4 mW for each cycle that its gate opens,
since both clock pins sit on one gate, against a ceiling of 4 mW.

The simulations are zero-delay, so shift timing and the hold of the lockup
latches rest on sign-off's ``shift`` mode. No capture cycle is simulated. The
design has no enable on ``tdo``, so ``tdo`` itself is checked. The bad case of
``x-after-reset`` runs on the RTL, because an unreset flop is made there in
one line.

The workload run needs a model of the clock gate cell, which the ``bench``
target does not read, so ``make bench`` stops on ``ICGx1_ASAP7_75t_R``. The
power window is therefore taken from a run of its own that adds the kit's
sequential models.
