records_06: test records on the final netlist of release 1.5
============================================================

``make records RELEASE=1.5 RECORDS_DIR=build/records15`` and ``make x-after-reset RELEASE=1.5
OWN_DIR=build/records15/own`` ran on release 1.5's layout in ``build/release15/layout``, built by ``make
release15`` at commit 6b84d32 (trial H of ``respin_01``), with a clean working tree at that commit. The files
read were::

    6_final.v     sha256 cb6195dd3b7eca84
    6_final.def   sha256 9a703fbe45e62357
    6_final.spef  sha256 348292fc2ee24181
    6_final.odb   sha256 0e82db62123640c1

No whole sign-off build of 1.5 was at hand, so no second build of these files was compared with them.
Every check passed. ``make records`` took 1,358 s (23 minutes for 1.4) and ``make x-after-reset`` 7 s.

Release 1.5 is a new base layout. The four fixes of release 1.4 (R-1.4-1 to R-1.4-4) are in the RTL that
synthesis read, and their gates are ordinary cells placed, stitched and routed with the rest of the logic.
No function rides on a spare cell.

Scan chains
-----------

::

    PASS balance: 799 to 800 flops, mean 799.5, worst chain 0 at 0.06% (limit 2%)
    PASS lockups: 2 clock crossings, 1 latches
    PASS synchronizers: 7 synchronizer first stages are scan flops, and none may end a chain
    PASS once: 25686 scan flops, 25584 in chains, 102 spares out of them
    PASS excluded: 14 flops out of the chains, 14 listed in doc/scan_chains_1_5.rst
    PASS document: 32 chains in doc/scan_chains_1_5.rst, 0 unlike the layout
    SCAN PASS: 32 chains over 1056 shift cycles

==========================  ===========  ===========
Item                        1.4          1.5
==========================  ===========  ===========
chains                      32           32
flops per chain             799 to 800   799 to 800
scan flops                  25,688       25,686
scan flops in chains        25,584       25,584
spare registers             104          102
shift cycles                1,056        1,056
==========================  ===========  ===========

The chain check counts every scan flop that is not a spare in exactly one chain, and each of the 102 spare
registers of the 51 clusters in none. The registers that the fixed logic loads are ordinary scan flops of
their chains. For example, the final netlist has ``u_phase_ctrl.phase[0]$_DFFE_PP_`` and
``u_phase_ctrl.cross_rdata[0]$_DFFE_PP_`` as ``SDFHx1_ASAP7_75t_L`` with ``SE`` and ``SI`` connected. It has
no name with the ``eco14_`` prefix, which the nets of 1.4's six spares carried. The fix's gates
therefore lie in the capture cones of chained flops, where they are observed as any other logic is.

The spares carry nothing. A read of the 1,275 spare instances in ``6_final.v`` found no output connected
and every input on its cluster's own tie nets, except the clock pins of the 30 spare registers of 15
clusters. Each of those is on its own cluster's leaf of the clock tree (``clknet_spare_c04`` for cluster 4).
The spare list of 1.5 marks all 1,275 cells free, and the spare check against that list reports 0 used
(``handoff_06``).

Memory BIST through the TAP
---------------------------

::

    bist: FIGURE mbist_cycles 12806
    bist_fault: FIGURE mbist_cycles 12806
    run clean: MBIST_STATUS 32060002, done 1 fail 0 refused 0 first failing macro 0, 12806 cycles
    run fault in macro 9, bit 64 stuck at 0: MBIST_STATUS 32060096, done 1 fail 1 refused 0 first failing macro 9, 12806 cycles
    run fault in macro 15, bit 127 stuck at 1: MBIST_STATUS 320600f6, done 1 fail 1 refused 0 first failing macro 15, 12806 cycles
    run fault in macro 2, bit 0 stuck at 0: MBIST_STATUS 32060026, done 1 fail 1 refused 0 first failing macro 2, 12806 cycles
    run fault in macro 5, bit 101 stuck at 1: MBIST_STATUS 32060056, done 1 fail 1 refused 0 first failing macro 5, 12806 cycles
    run fault in macro 18, bit 63 stuck at 1: MBIST_STATUS 32060126, done 1 fail 1 refused 0 first failing macro 18, 12806 cycles
    run fault in macro 21, bit 31 stuck at 0: MBIST_STATUS 32060156, done 1 fail 1 refused 0 first failing macro 21, 12806 cycles
    run clean again: MBIST_STATUS 32060002, done 1 fail 0 refused 0 first failing macro 0, 12806 cycles
    BIST PASS: 8 runs through the TAP, each fault reported with its macro

Every status word and cycle count is the same as 1.4's. A run takes 12,806 core cycles against the limit of
20,000, and a fault is found in a macro of every session.

Power of BIST and of the zeroing
--------------------------------

The windows are measured as for 1.4. Each window's power comes from the activity of a gate-level run of 1.5's
final netlist over that window, at the typical corner, on the final extraction, with sign-off's fixed 1.8 mW
on each 256x128 macro. Figures are in mW.

=========  =======  =====  =======  =====  ======  =====  ========  =====  ==========
Window     Cycles   Cells  Collars  Clock  Macros  Total  Against   1.4    Change
                                                          workload  total  from 1.4
=========  =======  =====  =======  =====  ======  =====  ========  =====  ==========
session 1  2,560    15.55  1.30     10.09  48.52   74.16  -12.87    74.00  +0.16
session 2  2,560    15.74  1.47     10.09  48.52   74.34  -12.69    74.12  +0.22
session 3  2,560    15.84  1.65     10.09  48.51   74.44  -12.59    74.34  +0.10
session 4  2,560    15.96  1.81     10.09  48.52   74.57  -12.46    74.51  +0.06
session 5  2,560    15.90  1.90     10.12  52.73   78.75  -8.28     78.59  +0.16
zeroing    1,034    13.99  0.90     10.09  48.30   72.38  -14.65    72.14  +0.24
workload   1,382    27.10  0.91     11.44  48.49   87.03            86.93  +0.10
=========  =======  =====  =======  =====  ======  =====  ========  =====  ==========

::

    PASS bist-power: 5 sessions, 0 at fault; each session must draw less than the peak workload, measured the same way
    PASS zeroing: 72.38 mW against the workload's 87.03 mW (-14.65); macros 48.30 against 48.49 mW (-0.19)

The clock tree of the new layout draws 0.11 to 0.12 mW more than 1.4's in every BIST window and the zeroing,
and 0.08 mW more in the workload. The cells change by -0.05 to +0.13 mW, the collars by -0.06 to +0.01 mW, and
the macros by at most 0.03 mW. Every window stays at least 8.28 mW under the workload. Power rests on
activity without delays and on the macros' typical-only views, so it is an estimate.

Control outputs after reset
---------------------------

::

    5 register acks, 88 events accepted, 19 ones on tdo
    RESET PASS: 38130 samples of the control outputs after every reset, none unknown

The counts are those of 1.4. As in 1.4, the read data register of the core side of the crossing
(``cross_rdata``) has no reset and is unknown after power-up until the first core-register access. It
reaches no output, because the port loads it into ``reg_rdata`` only on an acknowledged access.

Bench runs of the four fixes
----------------------------

``phase_end`` and ``crossings`` ran on 1.5's patched source with the bench target and 1.5's design
description, with no bench or RTL file changed::

    make bench DESIGN_JSON=build/release15/source/design.json BENCH_DIR=build/bench15 TEST=phase_end
    make bench DESIGN_JSON=build/release15/source/design.json BENCH_DIR=build/bench15 TEST=crossings

``build/release15/source`` is byte for byte the copy that 1.4's patches give. A fresh copy made by
``scripts/eco_source.py`` with 1.1's two patches and ``eco/release14/rtl.patch`` and ``bench.patch`` differed
from it in the file paths of ``design.json`` alone, and ``build/release15/source.sum`` matched the tree.

=============  ===========  =======  ==========  ===========  =======  ==========
Run            1.4 result   Cycles   Wall time   1.5 result   Cycles   Wall time
=============  ===========  =======  ==========  ===========  =======  ==========
``phase_end``  BENCH PASS   131,633  6.0 s       BENCH PASS   131,633  7 s
``crossings``  BENCH PASS   167,508  6.1 s       BENCH PASS   167,508  7 s
=============  ===========  =======  ==========  ===========  =======  ==========

The 1.4 figures are those of ``bench_04``, and the wall times include compilation. Neither run logged an
error. ``phase_end`` found the stop at the end of a pass as specified at releases 12 to 18 and, with a stop
pending, at releases 14 to 16, and each ``CONTROL`` 0 sequence as specified. In ``crossings`` both registers
were refused up to 20 cycles and answered from 21, with the sweep ending at 38. The BIST start was accepted at
steps 4 and 5 and refused at step 6::

    crossings: read of 30, rst_n low 0 to 38 clk cycles after the request, r refused, v value: r...r...r...r...r...rvvvvvvvvvvvvvvvvvv
    crossings: bist step 4, run accepted, 420 events before the write, 18 in its window, 562 after, 562 counted, 562 shipped
    crossings: bist step 5, run accepted, 423 events before the write, 19 in its window, 558 after, 558 counted, 558 shipped
    crossings: bist step 6, run refused, 428 events before the write, 37 in its window, 535 after, 555 counted, 555 shipped

These are runs of the RTL. The scan and BIST runs on the netlist do not reach the collisions, and the proof
of 1.5's final netlist against the patched RTL was not run for this record.

Failing cases
-------------

The failing cases ran on 1.5's netlist and failed as they must (``make bist-netlist-case bist-power-case
zeroing-power-case RELEASE=1.5 RECORDS_DIR=build/records15``, 22 s)::

    BIST FAIL: 1 errors in 8 runs
    FAIL session 3: activity of 75.0% of 400000 pins from the simulation, 95% needed
    FAIL session 2: 119.80 mW against the workload's 93.80 mW (+26.00); macros 68.80 against 48.80 mW (+20.00)
    FAIL zeroing: reset 2 of tests/cases/zeroing_open.log: no end, evt_ready still low after 4000 cycles
    FAIL zeroing: tests/cases/zeroing_unmarked.log shows no zeroing window
    FAIL zeroing: 119.80 mW against the workload's 93.80 mW (+26.00); macros 68.80 against 48.80 mW (+20.00)

The BIST case cuts the fail flag of macro 15's collar, whose flop keeps its name in 1.5's netlist
(``g_slice[1].u_slice.u_cache.g_macro[3].u_sram.u_collar.bist_fail$_DFF_P_``), and the stuck bit in macro 15
went unreported. The others read made-up reports and logs. ``make scan-shift-case x-after-reset-case
chains-case RELEASE=1.5 OWN_DIR=build/records15/own`` passed in 10 s, with every case failing as it must. The
broken chain is cut in 1.5's netlist, the reset case runs on the RTL with the register port's pending flop
unreset, and the chain case reads a made-up DEF::

    ERROR: tb/scan/fme_scan_tb.sv:159: chain 0: expected 800 shift cycles, no length fits what came out; 0 unknown bits at scan_out[0]
    ERROR: tb/scan/fme_scan_tb.sv:167: SCAN FAIL: 1 of 32 chains
    ERROR: tb/scan/fme_reset_tb.sv:223: RESET FAIL: 185 of 38130 samples unknown

Not checked
-----------

* No scan capture patterns were generated or simulated, so the stuck-at coverage of the fix's gates is not
  measured. The shift run checks the chains alone.
* The bench runs of the fixes ran on the RTL only, and 1.5's final netlist was not proved equivalent to the
  patched RTL here (``make release15-equiv`` was not run).
* Release 1.4's layout could not be rebuilt in this tree, so the 1.4 figures above are those recorded in
  ``records_05`` and ``bench_04``, not a new run side by side.
* The runs table of the folder's README does not list this record.
