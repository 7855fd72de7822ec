power_01: where release 1.1 draws its power at the workload
===========================================================

Release 1.1 draws 93.6 mW at the peak workload by sign-off (``signoff_05``). This record takes that figure
apart on 1.1's final layout (``build/eco/layout``, rebuilt by ``make eco`` with the sha256 figures of
``eco_01``), to find what a new layout of the same function could save. The figures come from commit f6b0c81's
layout and the scripts of this record, run as written below; levers that were tried on trial layouts are in
``power_02``.

How it was measured
-------------------

* Power: ``scripts/power_figures.tcl`` reads the typical corner's libraries, 1.1's ``6_final.odb`` and
  ``6_final.spef`` and the activity of the gate-level workload run on 1.1's final netlist that the test records
  made (``records_02``, ``build/records/power/workload.saif``, the peak window of the bench's ``workload`` run).
  It writes each instance's power and walks each clock tree from its port; ``scripts/power_figures.py``
  sums them. Every one of the 392,288 pins had its activity from the run. Sign-off adds a fixed 1.8 mW to each
  of the sixteen 256x128 macros (28.8 mW), which is added here too.
* Insertion delay and skew: ``make clock-figures CLOCK_DIR=build/eco/layout`` reads each corner's libraries in a
  session of its own with the functional constraints (derates included) and the final extraction, and reports
  ``report_clock_latency`` at the register and clock gate pins.
* Hold buffers: ``make hold-buffers LAYOUT_DIR=build/eco/layout`` classes each by the endpoints it serves.
* Clock tree history: the clock tree stage (``make cts``) of commits b6ad65e, 69ddcb3 and f3e76f7, each from a
  clean checkout of that commit, on this machine.

Power by group
--------------

======================  ========  =========  =======  =======
Group (mW)              Internal  Switching  Leakage  Total
======================  ========  =========  =======  =======
Registers (sequential)  16.28     1.52       0.07     17.88
Combinational           2.70      6.89       0.13     9.73
Clock network           8.51      8.94       0.06     17.51
Macros, views           16.51     0.38       2.84     19.72
Macros, fixed 1.8 mW    \-        \-         \-       28.80
Total                                                 93.63
======================  ========  =========  =======  =======

The total is sign-off's 93.58 mW within 0.05 mW. The macros take 48.5 mW, which the access pattern and the
specification's per-access figures fix. The implementation takes 45.1 mW, of which the clock (its tree, the
clock gates and the registers' own clock energy) is the larger part.

By class of cell:

================================  ======  ========  =========  =======  ======
Class (mW)                        Cells   Internal  Switching  Leakage  Total
================================  ======  ========  =========  =======  ======
registers and latches             25,599  16.28     1.53       0.07     17.88
clock tree buffers                967     6.59      7.87       0.00     14.47
other buffers and inverters       21,604  0.74      4.49       0.04     5.27
other logic                       38,345  1.82      2.24       0.09     4.14
clock gates                       1,443   1.92      1.07       0.05     3.04
hold buffers                      3,285   0.06      0.12       0.00     0.18
BIST collars                      3,679   0.08      0.05       0.00     0.13
================================  ======  ========  =========  =======  ======

Of the registers, 20,382 sit behind clock gates and draw 7.5 mW; the other 5,217 are clocked every cycle and
draw 10.5 mW (2.0 uW each, against 0.37 uW behind a gate). By unit: each slice 18.5 and 18.3 mW, the egress
4.7 mW, the reorder buffer 1.4 mW, the intake 1.0 mW, the phase controller 0.6 mW, the BIST controller
0.2 mW, and 20.2 mW in cells that layout added at the top (the clock trees, repair and hold buffers).

Leakage by threshold voltage, cells only: LVT 38,414 cells 0.091 mW, RVT 45,431 cells 0.004 mW, SLVT 11,077
cells 0.163 mW. Cells leak 0.26 mW in all at the typical corner, which sign-off's power reads; the macros leak
2.84 mW.

Clock trees
-----------

``clk`` has 906 buffers in 11 levels and 1,437 clock gates on it; ``reg_clk`` 31 buffers (nine of them the
delay chain at its root) and 4 gates; ``tck`` 30 buffers (six in its delay chain) and 2 gates. By level of
``clk`` (buffers; the gates of a level are left out):

=====  ===========================================  =========
Level  Buffers                                      Power mW
=====  ===========================================  =========
1-5    78 (68 BUFx12f, 10 BUFx8)                    0.87
6      53 (46 BUFx12f)                              0.88
7      115 (103 BUFx12f)                            2.30
8      301 (242 BUFx12f, 41 BUFx8, 18 BUFx4)        5.76
9      312 (149 BUFx12f, 142 BUFx8, 21 BUFx4)       6.36
10-11  70                                           1.29
=====  ===========================================  =========

(The power column of a level includes the clock gates that hang on it.) Most leaves are BUFx12f, whose input
takes 2.44 fF and whose internal energy is 2.7 times a BUFx4's; a BUFx4 takes 0.55 fF. Timing repair sized
141 clock gates to the ICGx5p33DC to ICGx8DC cells, whose clock pin takes 6.17 fF against 2.27 fF for ICGx1
to ICGx5; those 141 draw 0.53 mW, 3.8 uW each against 1.9 uW for the others. Routed clock wire: 54.2 mm.

Insertion delay and skew at the register and gate clock pins, derates included (``report_clock_latency``):

=========  ==============  ==============  ==============
Clock      SS (ps)         TT (ps)         FF (ps)
=========  ==============  ==============  ==============
clk        244-329, 85     186-251, 65     154-212, 58
reg_clk    297-345, 48     220-255, 36     174-202, 29
tck        280-325, 46     210-243, 34     168-196, 28
=========  ==============  ==============  ==============

Each cell gives the earliest and latest arrival and the skew. Without derates, sign-off's ``clocks`` check read
a mean ``clk`` arrival of 293 ps at SS, 222 ps at TT and 183 ps at FF, and the port registers at most 9.1 ps off
it (``signoff_05``).

Hold buffers
------------

3,285 hold buffers draw 0.18 mW: 2,346 HB1xp67, 451 HB2xp67, 355 HB3xp67, 87 HB4xp67 and 46 buffers, all RVT.
By the endpoints they serve: scan paths 887, register to register 848, macro inputs 1,033 (763 at the
256x128s), other port inputs 355, register port or TAP 159, outputs 3.

Wire length by net class
------------------------

Routed: clock nets 54.2 mm, nets that reach a scan input 296.9 mm, other signals 685.8 mm (1,036.9 mm in all,
``signoff_05`` 1,035.6 mm). The scan nets are long because each chain runs in the order of its flops' clock
nets after the tree (``closure_01``).

Why the ``clk`` tree grew
-------------------------

``closure_01`` counted 727 clock tree cells on the rebuilt base and 1,356 on its trial 3, with no traced cause.
The tree builder's own counts at the clock tree stage of each commit, with the same tree settings
(``-max_skew 25 -max_slew 45``) throughout:

==========  ====================================  ===========  ======  =========
Commit      Layout                                clk buffers  Leaves  All trees
==========  ====================================  ===========  ======  =========
b6ad65e     rebuilt base of ``closure_01``        684          616     727
69ddcb3     the flow of ``closure_01``'s trials   949          831     987
f3e76f7     release 1.0 (and 1.1)                 906          721     952
==========  ====================================  ===========  ======  =========

The rise came at the clock tree builder, not after it: 1.0's final layout holds the 906 buffers that its
clock tree stage made, and no later stage added one. Between b6ad65e and 69ddcb3 the tree settings stayed the
same, and the builder's sinks were the same registers; its input placement changed (the floorplan's hold
buffers at the macro pins went from five BUFx2 to one HB1xp67 a pin, and the delay cells were freed for
repair). The builder then made 215 more leaves, most of them driving one to seven sinks (its fanout
distribution), where b6ad65e's leaves mostly drove 15 or 16. The trees of all three commits keep 47 to 48 ps of
their 25 ps skew limit back for what legalizing and routing add, and the builder names about 56 to 58 ps as
the limit that leaves it room. The 1,356 of trial 3 is not reproduced by the stage of the commit that holds
its flow (987); that layout was not kept, and the count cannot be traced further.

What each lever could gain
--------------------------

Figures from this record, and from trial layouts of ``power_02`` (judged at the clock tree stage or on the
routed layout, with the activity of the synthesized netlist's workload run, which reads 1.1's layout
0.3 mW under the final netlist's activity):

.. list-table:: Levers
   :header-rows: 1

   * - Lever
     - Figure
     - Could gain
   * - a looser tree (skew limit 50 ps, leaf slew 55 ps)
     - trial A: 598 ``clk`` buffers in 9 levels; tree buffers 14.6 to 10.9 mW at the clock tree stage
     - 2.6 mW
   * - registers lined up for their clock by placement with the workload's activity
     - trial B: clock wire 51.3 to 43.8 mm at the tree stage; 88.7 mW there, 89.8 mW routed
     - a further 2.0 mW at the tree stage
   * - no ICGx5p33DC to ICGx8DC clock gates
     - 141 such gates draw 0.53 mW, 0.27 mW more than plain gates would
     - 0.3 mW
   * - downsizing and threshold swap after routing
     - trial A2: 5,411 cells resized, 0.6 mW less at SS, with no setup margin kept
     - well under 1 mW
   * - hold buffers
     - 3,285 draw 0.18 mW
     - under 0.2 mW
   * - threshold swap for leakage
     - cells leak 0.26 mW, SLVT 0.16 mW of it
     - under 0.2 mW
   * - registers in RVT
     - RVT SDFHx1's clock energy is 2.7% under LVT's at low slew
     - about 0.4 mW, and it costs setup
   * - smaller clock-gated groups
     - synthesis with 4 bits a gate in place of 16: 183 more bits gated, by 2,223 more gates
     - none

The registers' own clock energy (16.3 mW) stays: 20,382 of the 25,599 are gated already, and synthesis found
enables for only 184 more bits. The levers that count are the tree, the placement of registers for their
clock, and the sizes of the cells on the clock.
