hold_01: hold buffers of release 1.2 by class and by clock arrival
==================================================================

Release 1.2's final layout holds 5,616 hold buffers, against 3,285 in release 1.1, although the power plan
of release 1.2 (Myeik-FME specification, sections Clock trees from release 1.2 and Power plan) meant to mend
hold at its causes. This record classes the buffers of both final layouts, finds the worst hold path through
each buffer with its clock arrivals, and traces the rise to its causes. Every timing figure is read at the
fast corner alone, one corner to a session, in ``func`` and ``shift`` on each layout's final extraction, with
the functional derates (5% early and late on the cells, 10% on the macros). The macro views are typical only,
so figures at the macro pins are estimates.

How it was measured
-------------------

* Classes: ``make hold-buffers LAYOUT_DIR=build/release12/layout HOLD_STAGE=6_final``. Its report came out
  identical to the one that the release build had left. Release 1.1's report of the same target was taken as
  it stood in ``build/eco/layout``.
* Arrivals: ``make hold-arrivals`` (``scripts/hold_arrivals.tcl``), once with its defaults for release 1.2
  and once with ``HOLD_ARRIVALS_LAYOUT=build/eco/layout HOLD_ARRIVALS_EARLY_DIR=build/layout`` for release
  1.1, each with ``HOLD_ARRIVALS_DIR=/var/cache/myeik_fme/hold``. For every hold buffer the script takes the
  worst hold path through its input over both modes, and gives its class (the classes of
  ``scripts/hold_buffers.tcl``), the clocks at both ends, the early launch arrival, the late capture arrival,
  the common clock path credit and the midway arrivals at both clock pins. It also reads the stage that added
  each buffer from the hold buffers that the clock tree and global route databases already held. Release
  1.1's stages are those of release 1.0, whose final hold buffers 1.1's ECO kept by name, adding none.
* Power: ``make release12-power R12_POWER_STAGE=6_final R12_POWER_DIR=...``, and for release 1.1 the same
  with ``R12_LAYOUT_DIR=build/eco/layout``. This is the estimate of ``power_02``, with the activity of the
  synthesized netlist's workload run.
* A trial at the clock tree stage, described below, ran in a session of its own outside the repository's
  scripts and wrote nothing into the build folders.

All of it ran on the working tree of commit 722d62b with this record's script and make target added.

The two figures of arrival used below are these. The check difference is the late capture arrival less the
common path credit and the early launch arrival, which is the share of the clock that a hold path must cover
beyond the hold time and the 8 ps of uncertainty. The skew is the capture pin's midway arrival less the launch
pin's, which leaves the derates out. A port launches at its data arrival, which counts from its clock's mean
arrival, and has no midway figure. A buffer is said to meet without them where its worst path keeps a slack
of 0 ps or more once the delay of the hold buffers on it is taken off. That estimate leaves out the change in
load and wire when a buffer goes.

Hold buffers by class
---------------------

==================================  =========  =========  ======
Class (``make hold-buffers``)       1.1        1.2        Change
==================================  =========  =========  ======
macro input, 256x128                763        1,565      +802
macro input, 256x64                 120        138        +18
macro input, 64x64                  150        159        +9
register to register                848        2,030      +1,182
scan path                           887        1,273      +386
other port input                    355        348        -7
register port or TAP, from a port   27         27         0
register port or TAP, internal      132        76         -56
output port                         3          0          -3
total                               3,285      5,616      +2,331
area (um2)                          213.5      377.6      +164.1
power at the workload (mW)          0.153      0.296      +0.143
==================================  =========  =========  ======

The power is the flow's estimate at the typical corner. ``power_01`` gives 0.18 mW for release 1.1's 3,285
buffers on the final netlist's activity, which was not rerun for 1.2. Release 1.2 uses 3,627 HB1xp67, 832
HB2xp67, 802 HB3xp67 and 307 HB4xp67 (21 of them LVT) and 48 buffers (8 of them SLVT), release 1.1 the same
kinds in RVT alone.

By the stage that added them (the clock tree stage includes the 1 and 2 buffers of placement):

=====================  =========  =========  ==============================================================
Stage                  1.1        1.2        From the stage logs
=====================  =========  =========  ==============================================================
clock tree             2,190      3,549      repair took on 782 ends at the 2 ps aim in 1.0, 1,784 at 4 ps
global route           1,024      1,483      ends met narrowly, which the router pads: 1,131 and 1,733
routed repair          71         584        worst hold before it +7.0 ps against the 0 ps aim in 1.0, +4.5 ps
                                             against 6.5 ps in 1.2 (531 buffers, and 53 after power recovery)
=====================  =========  =========  ==============================================================

The three classes that grew, by stage:

==========================  ============  ============  ============
Class, 1.1 and 1.2          clock tree    global route  routed
==========================  ============  ============  ============
macro input, 256x128        691, 1,412    60, 124       12, 29
register to register        396, 903      418, 810      34, 317
scan path                   494, 586      370, 458      23, 229
==========================  ============  ============  ============

Clock pairs and arrivals
------------------------

The worst hold path through each buffer, by its clocks, with the medians of its figures in ps:

==================================  =====  =====  =====  =====  =====  =====
Launch, capture and mode            1.1                  1.2
----------------------------------  -------------------  -------------------
\                                   Count  Check  Skew   Count  Check  Skew
==================================  =====  =====  =====  =====  =====  =====
``clk``, ``clk``, ``func``          1,695  18.0   1.5    3,262  16.5   1.8
``clk``, macro pin, ``func``        1,032  3.8    -10.9  1,862  14.9   1.8
port, ``clk``, ``func``             354    25.0   \-     342    24.7   \-
port, ``clk``, ``shift``            33     26.3   \-     25     18.2   \-
port, ``reg_clk``, ``func``         27     23.2   \-     27     20.6   \-
``clk``, ``reg_clk``, ``shift``     83     36.5   11.9   51     27.7   7.5
``clk``, ``tck``, ``shift``         49     27.4   3.0    23     17.7   -2.7
``reg_clk``, ``reg_clk``, ``func``  0      \-     \-     13     18.5   14.1
``tck``, ``tck``, ``func``          5      7.3    0.2    6      14.2   7.2
others in ``shift``                 7                    5
==================================  =====  =====  =====  =====  =====  =====

Over the 5,616 buffers of 1.2, 3,413 meet without them (1,923 of the 2,030 register to register buffers, 1,048
of the 1,273 scan path buffers); over 1.1's 3,285 it is 1,982. The buffered paths end with a median slack of
27.6 ps in 1.2 and 28.4 ps in 1.1.

Every hold end between registers or macros of one clock, buffered or not, in ``func``:

=====================  =========  =========
Check difference       1.1        1.2
=====================  =========  =========
below 0 ps             5,413      4,218
0 to 10 ps             32,525     29,627
10 to 20 ps            10,649     16,591
20 ps and above        6,226      4,388
median                 2.8 ps     4.6 ps
median skew            0.0 ps     0.0 ps
ends skewed 10 ps on   646        856
median common credit   22.1 ps    16.4 ps
=====================  =========  =========

The macro clock pins, by their midway arrival less the median arrival of the ``clk`` registers, and the cell
that drives each macro's clock pin:

=================  ====  =========================  =========================
Macro              Pins  1.1                        1.2
=================  ====  =========================  =========================
fakeram_256x128    16    -10.4 ps, ICGx8DC          +2.3 ps, BUFx12f
fakeram_256x64     4     -13.0 ps, ICGx8DC          -6.8 ps, BUFx12f
fakeregfile_64x64  4     -0.1 ps, BUFx12f           +1.6 ps, BUFx8
=================  ====  =========================  =========================

Trial at the clock tree stage
-----------------------------

The clock tree database of each layout (``build/layout/4_2_cts.odb`` for 1.0 and 1.1,
``build/release12/layout/4_2_cts.odb`` for 1.2) was read with the settings and hooks of its own flow, the
hold buffers were taken out with ``remove_buffers``, and hold was repaired again on placement estimates at
three aims, each in a session of its own on 4 threads (37 to 41 s, 5.4 to 5.6 GB). Each session read the
database as ``flow/cts.tcl`` reads its input (setup, scenes, the stage's hooks and the constraints read again
after the tree) and then ran these lines::

    remove_buffers [get_cells $hold_buffer_names]
    estimate_parasitics -placement
    repair_hold $margin

Three buffers of 1.0 and one of 1.2 could not be removed, and are counted in the results. Two more sessions
a tree took the buffers out in the same way and counted the ends by class without repairing. Ends are
counted in ``func``.

=================================  ==============  ==============
Figure                             tree of 1.0     tree of 1.2
=================================  ==============  ==============
hold buffers as built              2,190           3,549
ends under 0 ps, buffers out       657             1,302
repaired at -0.01 ps, no padding   1,619           3,463
repaired at 2 ps                   2,161           3,477
repaired at 4 ps                   2,159           3,476
=================================  ==============  ==============

Ends in ``func`` under 0, 4 and 10 ps with the hold buffers taken out:

===========================  ===============  ===============
Ends                         tree of 1.0      tree of 1.2
===========================  ===============  ===============
macro input, 256x128         146, 222, 342    687, 874, 1,100
macro input, 256x64          74, 87, 95       103, 110, 123
macro input, 64x64           75, 124, 149     41, 75, 136
register input               17, 74, 258      90, 208, 637
scan input                   55, 139, 401     91, 222, 547
from a port                  290, 290, 290    290, 290, 291
===========================  ===============  ===============

Causes
------

The largest single rise is at the inputs of the 256x128 macros, 802 buffers, and it comes from their clock.
The clock tree stage (``flow/cts.tcl``) takes each macro's gate one buffer level up the tree, so that the
macro is clocked ahead of the registers at its inputs (Myeik-FME specification, section Clocking). The step
looks for a clock gate that drives the macro's clock net. In release 1.0, and so 1.1, the gate of each of the
20 RAMs drove that net, and the stage log names all 20 (``clock taken up 1 levels``). Repair later sized those
gates to ICGx8DC, and the 256x128 macros ended 10.4 ps before the median register. In release 1.2 each RAM's
gate drives its clock pin through a BUFx12f that the tree builder put behind it, the step finds no gate on any
macro clock net, and its log has no such line. All 20 gates hang on leaf nets of the tree (11 of them) like
the registers, where 1.0's hang on nets above the leaves, and the BUFx12f adds about 16 ps on top, so the
256x128 macros sit 2.3 ps after the median. The specification says that the 1.2 macros' gates still take their
clock one level up, which the layout does not do. The buffered macro paths also share less clock path (credit
14.2 ps against 8.2 ps at the 256x128 inputs). Their check difference rose from 3.8 to 14.9 ps, and with the
hold buffers taken out at the clock tree stage 687 of those inputs miss hold, against 146.

The register and scan classes grew by 1,568 buffers, yet their arrivals did not part more. The skew of their
buffered paths stayed at 1.5 to 1.8 ps, and over every hold end the midway skew stayed centred on zero. What
changed is the share of the tree that launch and capture have in common. The median credit of all hold ends
fell from 22.1 to 16.4 ps, so the derates count on more of each path. The median check difference rose from
2.8 to 4.6 ps, and the ends between 10 and 20 ps from 10,649 to 16,591. At the clock tree stage this gave 637
register inputs under 10 ps without hold buffers, against 258. Of the register to register buffers, 1,004 end
at registers of the bitmap banks (271 in 1.1), 710 of them at the write buffer (``buffer_data``, 121 in 1.1),
which was not traced further. The 50 ps skew bound did not spread the nominal arrivals, which stand as on
1.1's tree. Which of 1.2's tree changes (the bound, the BUFx4 and BUFx8 cells, the registers drawn together by
their clock) shortened the common path was not separated.

The higher hold aims of 1.2 cost nothing at the clock tree stage. The trial gave the same count at 2 ps and at
4 ps on either tree, and 3,463 buffers even without padding on 1.2's tree, so the tree and the placement under
it account for the 1,359 more buffers of that stage. The routed repair's aim of 6.5 ps did cost buffers. The
1.2 layout came out of routing at +4.5 ps of hold, where 1.0's stood at +7.0 ps, and the repair added 584
buffers against 71, of which 562 serve paths that meet without them. The global route aim of 4 ps against 2 ps
was not isolated. That stage padded 1,733 narrowly met ends against 1,131, in line with the larger number of
ends near the limit.

The event bus budgets, the crossings and the balance swaps are not behind the rise. The port input classes
held at 348 and 27 buffers with the same check difference of about 25 ps, the crossings in ``shift`` from
``clk`` to ``reg_clk`` and ``tck`` took 74 buffers against 132, and the balance of the event bus only swaps
the threshold voltage of cells already on its paths.

In both releases most hold buffers sit on paths that would meet hold without them on the final layout, 61% in
1.2 and 60% in 1.1, with a median slack of 28 ps. Hold is repaired at three stages on estimates and no stage
takes a hold buffer out again, so buffers that a later stage made needless stay.

What a new layout would change
------------------------------

Release 1.3 inserts spare cells into 1.2's routed database, so none of this applies there. A new layout
would need these changes, none of which has been tried:

* Take each RAM's gate up the tree again. The step of the clock tree stage must find the gate behind a
  buffer on the macro clock net, or the buffer must go so that the gate drives the pin. Where the buffer
  stays, one more level makes up its delay. This mends the 256x128 class at its cause, which in 1.1 took 763
  buffers with the macros 10 ps early.
* Judge the tree by the common clock path of its hold ends as well as by its skew bound. On 1.1's tree a
  median credit of 22 ps went with a median check difference of 2.8 ps, against 16 ps and 4.6 ps on 1.2's.
* Keep the routed aim at what sign-off asks for, and measure how far hold stands after routing once the two
  changes above are in. The aim of 6.5 ps cost 513 buffers because 1.2 came out of routing at +4.5 ps.
* Take out, after the routed repair, hold buffers whose path keeps the aim without them, and repair hold
  again on the extracted wires. About 2,470 of 1.2's buffers sit on paths with 6.5 ps or more without them.

What was run
------------

=======================================================  =======  ======  ================
Command                                                  Wall     Memory  Result
=======================================================  =======  ======  ================
``make hold-buffers LAYOUT_DIR=build/release12/layout``  4 s      1.1 GB  5,616, as before
``make hold-arrivals`` on 1.2                            31 s     3.4 GB  5,616, all timed
``make hold-arrivals`` on 1.1                            30 s     3.4 GB  3,285, all timed
``make hold-arrivals HOLD_ARRIVALS_STAGE=6_missing``     1 s      \-      FAIL, exit 2
``make release12-power R12_POWER_STAGE=6_final``, 1.2    14 s     \-      87.39 mW
the same on 1.1 (``R12_LAYOUT_DIR=build/eco/layout``)    12 s     \-      93.31 mW
trial at the clock tree stage, 10 sessions               37-41 s  5.6 GB  tables above
=======================================================  =======  ======  ================

The failing case printed::

    FAIL hold arrivals: build/release12/layout/6_missing.odb is missing

An earlier form of the script read ``capture`` and ``mbist`` too. On 1.2 it took 107 s and 12.2 GB, and no
buffer's worst path lay in either mode, so the target reads ``func`` and ``shift`` unless
``HOLD_ARRIVALS_MODES`` names more.

What was not run
----------------

No layout was rebuilt and no fix was tried. Sign-off's timing was not run on any of these figures. The slow
corner, and ``capture`` and ``mbist`` in the final script, were not read. The trial repaired hold at the
clock tree stage alone, so the effect of the global route aim is not measured, and its sessions used 4
threads where the stage uses 8. The slack without buffers is an estimate that ignores the change in load.
The stage of each 1.1 buffer rests on its name being found in 1.0's stage databases. The power of 1.2's hold
buffers on the final netlist's activity, the measure of ``power_01``, was not made.
