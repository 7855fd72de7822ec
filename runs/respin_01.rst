respin_01: trial layouts of release 1.5
========================================

Each trial is a whole new layout of release 1.4's function (the locked RTL with 1.1's and 1.4's patches,
synthesized by ``make release15-synth``) from the floorplan on, in the outline and with the pins of
release 1.4, with the stages of ``release15.mk`` on 8 threads from the clock tree on. Each trial adds its
changes to the one before. The figures come from the working tree between commits f576624 and the commit
that holds this record; each trial's flow is the one committed after it, as the table says, and trials A to
E were stopped or replaced once their figures were read.

How the figures were read:

* Clock tree: the stage's log (``CTS-0901``: latency and skew at SS) and ``make hold-arrivals`` on the clock
  tree database on placement estimates at FF, ``func``: the median arrival of the 256x128 macros' clock pins
  less the median register's, the median common path credit and the median check difference of every hold
  end between registers or macros of ``clk``. 1.0's and 1.2's clock tree databases gave 22.0 and 3.0 ps and
  16.4 and 4.8 ps in the same way (specification, section Release 1.5).
* Hold buffers: the stage logs (``RSZ-0032``) and ``make hold-buffers`` with the stages that added them.
* Power: the flow's estimate at the workload (``make release15-power``) at the typical corner with the
  synthesized netlist's activity, placement wires at the clock tree stage and extracted wires later, with
  sign-off's fixed 1.8 mW on each 256x128 macro. It reads release 1.2 at 87.03 mW at its clock tree stage
  and 87.39 mW on its final layout, where sign-off read 87.00 mW.
* Event bus: the worst setup at SS and hold at FF of its ports, a corner a session, from the routed
  repair's port checks (``flow/release12/port_check.tcl``).

The trials, each with the changes it made to the one before:

A. The spare registers are sinks of the tree, and a macro's gate may lead by up to 70 ps. A first version
   with a bound of 35 ps moved no gate, since one level was worth 40 to 70 ps at the macros on this tree.
B. The spare registers stay tied while the tree is built, and all 102 join the nearest free-running leaf
   after it.
C. Every hold repair pads only the ends that miss its aim, and only the clusters without a free-running leaf
   within 36 um, by the stage's own measure, have their spare registers joined (7 clusters, 14 registers).
D. Setup is repaired after the area recovery.
E. The macro lead is bounded at 30 ps, the removal leaves buffers that drive ports, and after the removal
   the event bus keeps 3 ps and the scan inputs 6 ps of hold above the aim.
F. The clock tree stage's setup repair keeps the synthesized logic, and the later repairs may rebuild it
   again. The spare registers are joined for the clusters that the spare check itself fails (15 clusters,
   30 registers).
G. The clock tree stage repairs the test modes as well, and after the repair that keeps the logic it lets
   the ends that still miss have their logic rebuilt (332 cones). The spare registers join the free-running
   leaf, as the spare check counts them (67), with the sink nearest to each, up to 79.7 um away.

===========================================  =========  =========  =========  =========  =========  =========
Figure                                       A          B          C          D          E          F
===========================================  =========  =========  =========  =========  =========  =========
``clk`` latency at SS, clock tree stage (ps)  296-349    284-319    284-319    284-319    284-319    284-319
``clk`` skew at SS, clock tree stage (ps)     52.8       35.0       35.0       35.0       35.0       35.0
256x128 macros, median against registers     -39.1      -34.4      \-         \-         -19.0      \-
common path credit, check difference (ps)    20.3, 1.2  17.7, 1.5  \-         \-         17.1, 1.6  \-
hold buffers added at the clock tree stage   1,656      1,595      857        857        1,096      925
power at the clock tree stage (mW)           87.55      87.69      87.69      87.69      87.31      87.04
event bus after the routed repair (ps)       0.8, 0.4   16.8, 7.1  17.6, 7.0  17.6, 7.0  17.5, 7.2  14.7, 7.6
hold buffers before the removal              \-         3,295      2,747      2,747      2,531      2,421
chosen for removal, put back by the repair   \-         1,599,     1,868, 84  1,832, 61  754, 2     814, 0
                                                        1,617
area recovered (um2)                         0          35.8       61.5       61.3       68.0       76.9
final hold buffers                           \-         \-         1,914      \-         1,888      1,607
final cell area, spares included (um2)       \-         \-         16,476.8   16,477.7   16,472.6   16,375.2
final power, the flow's estimate (mW)        \-         \-         87.85      87.85      87.96      87.47
final event bus, one corner (ps)             \-         \-         \-         16.3, 5.5  16.8, 10.4 13.8, 7.8
worst setup at SS after the stages (ps)      \-         \-         \-         +12.6      +12.3      +2.6
spare check, both rules                      \-         \-         \-         \-         FAIL (10)  \-
===========================================  =========  =========  =========  =========  =========  =========

A dash marks a figure that was not read, or a stage that the trial did not reach: A stopped in the hold
stage on a script error after its area stage had resized nothing (the candidate filter read the supply pins
as ports), B was stopped in the hold stage, and C to F ran to GDS. In C and D the removal kept 317 of the
chosen buffers in every round, those that drive output ports, whose nets cannot be joined; from E on they
are not chosen. D's setup is read after its area stage, the others' on the final layout, each time in the flow's own
session with both corners. The event bus figures are setup at SS and
hold at FF. Trial D's 16.3 and 5.5 ps and its scan inputs' 3.6 ps of hold at FF a corner a session led to
trial E's reserves.

Trial G, to GDS from the working tree of commit 017b09b with these changes:

==========================================  =========================================================
Figure                                      G
==========================================  =========================================================
clock tree stage                            +3.5 ps of setup on estimates in every mode, 934 hold
                                            buffers, 87.13 mW
after the routed repair                     event bus 16.0 ps and 8.4 ps, egress setup 10.8 ps
after area recovery and its setup repair    +15.3 ps of setup in every mode, the flow's reading
final hold buffers                          1,745 (1,648 after the removal, 97 for the reserve)
final event bus, egress, scan, one corner   16.2 and 8.9 ps, 10.0 and 23.1 ps, hold 21.8 ps
final cell area, spares included            16,389.9 um2
final power, the flow's estimate            87.46 mW
final clock checks                          a port register 49.7 ps off the mean at SS, and 116
                                            clock pins over 60 ps of slew, the worst 98.1 ps at
                                            ``spare_c04_sdfh_2``
==========================================  =========================================================

What decided each step
----------------------

* The tree with the spare registers as sinks (A) had 126 more leaf buffers and one more level than the same
  placement's tree without them (B), and the event bus, whose budgets count from the mean clock arrival,
  came out of the routed repair with 0.8 ps of setup and 0.4 ps of hold against 16.8 and 7.1 ps.
* The hold repairs of the flow kept time in hand at ends that met their aim. In B the global route repair
  added 474 buffers where 2 ends missed, and the removal stage's repair put back 1,617 of the 1,599 buffers
  that it had taken out. With padding only for misses (C), the clock tree stage added 857 buffers against
  1,595, and the removal's repair put back 84 of 1,868.
* A lower drive is not always a smaller cell: in B the area recovery took some XOR2 cells to a wider lower
  drive, and the stage takes a lower drive only where it is narrower from C on. C's recovery then took
  internal setup paths from +11.1 to +5.6 ps, which D's setup repair mended (+12.6 ps).
* With a bound of 70 ps, 15 of the 24 macro gates went up two levels, and the clock tree stage read 87.69 mW;
  with 30 ps (E), 20 went up one level and 2 two, and it read 87.31 mW. The 256x128 macros then led their
  registers by 19 ps at the median, and their inputs took 142 hold buffers at the clock tree stage.
* Every trial from A to E had the clock tree stage's setup repair write about 11,000 cones of logic anew
  (``RSZ-9903``), where release 1.2's rebuilt 392, and other logic held 1,800 more cells and drew 0.75 mW
  more than 1.2's at that stage. Keeping the logic (F) brought the stage to 87.04 mW, against 87.03 mW for
  1.2, and the final estimate to 87.47 mW against E's 87.96 mW. But one path of the egress,
  ``u_egress.flush_wait[2]`` in ``capture``, then stood at +2.6 ps after the routed repair, which took back
  its own moves as worse when timed in full, and the area recovery took ``func`` to +6.3 ps. F misses the
  setup goal of +10 ps.
* The projection of section Hold aims foretold 2,294 buffers on trial A's global route, 2,291 placed and
  3 ends under 6 ps, and the routed repair then added 1,049 more: hold on the global route estimates read
  several picoseconds above the extraction. It was not read on the later trials, and the rule for routing
  rests on it only in part.
* E's own measure of a free-running leaf missed 3 of the 10 clusters that the spare check failed, because
  the check finds port registers through logic as well; F runs the check itself in the clock tree stage.

The finishing stage's clock checks
-----------------------------------

The finishing stage checks the clock pins' slew and the port registers' window of 32 ps about the mean
arrival on the final layout (``6_final_checks.rpt``), which sign-off checks too. Every trial from C on fails
both, where release 1.2 passed:

==========================================  ====================  ====================  ====================
Check on the final layout                   release 1.2           trial E               trial F
==========================================  ====================  ====================  ====================
``clk`` sinks at SS (ps)                    275.3 to 315.1        239.0 to 344.7        240.3 to 346.8
port registers off the mean, SS and FF      8.0 and 9.1 ps        48.9 and 21.1 ps      49.3 and 21.0 ps
clock pins over 60 ps of slew, worst        0 of 25,621, 57.3 ps  54 of 25,723, 67.8    54 of 25,723, 69.6
==========================================  ====================  ====================  ====================

The worst slew is at a joined spare register (``spare_c46_sdfh_2``), and the worst port register,
``u_rob.response_data[17]`` of the flow-table channel, arrives at 368.8 ps late at SS against a mean of
293.9 ps, on an ordinary leaf of the tree (trial F). The tree at the clock tree stage had 35 ps of skew, so
the spread came later. The slew misses are at and beside the joined spare registers: a register joins a leaf up to 70 um away,
and the leaf drives a long new wire. Trial G joined them by the nearest sink of the spare check's 67
free-running leaves, fewer than the stage's own 212, and the worst slew rose to 98.1 ps with 116 pins over
60 ps; a far cluster needs a leaf of its own, such as a buffer from the level above placed at the cluster.
The port register's lateness did not change in G, so the join is not its cause. It stands on trial G's
clock tree database already, on placement estimates: ``u_rob.response_data[55]`` arrives at 359.3 ps late
at SS against a mean of 284.3 ps, through six buffer levels (``clkbuf_0``, ``clkbuf_1_0_0``,
``clkbuf_2_2__f``, ``clkbuf_leaf_1``, ``clkbuf_5_4__f``, ``clkbuf_leaf_316``), where the stage's log reports
35 ps of skew. The tree builder made that branch; why, with the same settings as 1.2's, was not traced. The
spares, placed fixed before the tree, are one difference in its input.

Goals on the best trials
------------------------

==========================================  ===================  ===================  ===================
Goal of ``signoff/myeik_fme_1_5.toml``      E                    F                    Release 1.4
==========================================  ===================  ===================  ===================
cell area at most 16,550 um2                16,472.6             16,375.2             16,717.4
hold buffers at most 2,800, 256x128 at 763  1,888, \-            1,607, 215           5,616, 1,565
power at most 87.4 mW                       87.96 (estimate)     87.47 (estimate)     87.01 (sign-off)
setup at least +10 ps                       +12.3 (flow)         +2.6 (flow)          +17.7 (sign-off)
hold at least +5 ps                         event bus +10.4      event bus +7.8       +8.6 (sign-off)
spare rules                                 leaf rule fails      \-                   \-
==========================================  ===================  ===================  ===================

The flow's power estimate read release 1.2's final layout 0.39 mW over sign-off, so E would stand near
87.6 mW at sign-off and miss the power goal, and F near 87.1 mW. Trial G has the setup of E and the power of
F (87.46 mW, +15.4 ps, and 10.0 ps on the egress ports a corner a session), its area and hold buffers meet
their goals, and it fails only the final clock checks above.

Trial H
-------

Trial G's two clock misses had separate causes, both read on its clock tree database. The late port
register's branch ran through ``clkbuf_2_2__f_clk``, a BUFx4 whose net had gained three macro gates from the
step that takes each gate up the tree: the net spanned 152 um by 54 um and its slew was 139 ps, so every
register below it came late. Moving the three gates back took ``u_rob.response_data[55]`` from 359.3 to
324.9 ps at SS, and sizing the buffer to a BUFx8 or a BUFx12f with the gates in place took it to 322.7 or
300.5 ps. The slew misses were at spare registers joined to leaves up to 80 um away. Trial H, from the working
tree of commit e5c89ce and committed as 6b84d32, changes both in the clock tree stage:

* a cluster that the spare check finds without a free-running leaf gets a BUFx4 at the centre of its spare
  registers, fed from the nearest net of the tree's lowest buffers and driving those registers alone
  (15 clusters, 30 registers, the buffer at most 15.4 um from a sink of the net that feeds it);
* after each level of macro gate moves, the buffer that drives a net that gained a gate is sized up while its
  slew is over 60 ps. Nine buffers were sized, two of them still over 60 ps on estimates as BUFx12f
  (70.7 and 86.6 ps). The larger drive made the gates' leads grow, and 12 gates stayed a level lower
  because one more level would have led by more than 30 ps.

Trial H was built from an empty build folder by ``make release15`` (synthesis, workload activity and layout
to GDS in 35.6 minutes). Its figures:

==============================================  ====================  ====================
Figure                                          trial G               trial H
==============================================  ====================  ====================
``clk`` latency and skew at SS, tree stage      284-319, 35.0 ps      283.8-318.8, 35.0 ps
256x128 macros, median against registers (FF)   \-                    -23.8 ps (-35.9 to
                                                                      -12.9)
common path credit, check difference (FF)       \-                    16.2, 1.3 ps
hold buffers added at the clock tree stage      934                   462
power at the clock tree stage, flow estimate    87.13 mW              87.43 mW
event bus after the routed repair               16.0, 8.4 ps          21.7, 11.0 ps
global route overflow, router violations        \-                    0, 0
hold buffers before the removal, chosen         \-                    1,872, 667 and 5
area recovered                                  \-                    63.5 um2 (gates 10.9,
                                                                      buffers 14.0,
                                                                      inverters 38.6)
final hold buffers, 256x128 inputs              1,745, \-             1,200, 64
final cell area, spares included (flow)         16,389.9 um2          16,418.6 um2
final setup at SS, flow, every mode             +15.4 ps              +10.0 ps
final power, flow estimate                      87.46 mW              87.91 mW
worst clock pin slew, over 60 ps                98.1 ps, 116          56.5 ps, 0 of 25,723
port registers off the mean, SS and FF          49.7 ps, \-           18.7 and 12.4 ps
spare check, both rules                         \-                    PASS
port checks a corner a session                  \-                    PASS (event bus 19.6
                                                                      and 10.4 ps)
==============================================  ====================  ====================

Two partial sign-off runs on trial H's final layout, ``signoff run signoff/myeik_fme_1_5.toml --only
slack,electrical`` and ``--only power``, each with an output folder of its own, passed::

    figures: period_ns=0.64 setup_slack_ns=0.017804 hold_slack_ns=0.005971
    figures: power_mw=87.031

Sign-off reads the setup 7.8 ps above the flow's session with both corners, and the power 0.88 mW under the
flow's estimate, against 0.39 mW on release 1.2. The flow's worst setup path is internal
(``g_slice[0].u_slice.u_queue.afull``), at the margin of 10 ps that the repair after area recovery aims at.

Trial H's power at the clock tree stage is 0.30 mW above G's. The 15 new leaf buffers draw 0.065 mW and
the nine sized buffers 0.30 mW in all on the final layout. The hook's second setup repair, which may rebuild
logic, rebuilt 9,520 cones and resized 12,080 cells on trial H where it rebuilt 332 on trial G. Before detailed
routing the repair sizes the cells of the whole design together unless it is limited to failing paths, so the
hook's aim of rebuilding only the ends that still miss is not met. It was left as it is, since trial H meets
the power goal at sign-off, and is listed among the open items of the README.

What was run and what was not
-----------------------------

Each trial ran ``make release15-stage`` on 8 threads from the clock tree on, 27 to 35 minutes from the
floorplan to GDS. Trial E's hold stage, finishing stage and GDS were run by hand with the make variables of
``release15.mk`` (``make --eval``), because the settings had changed while it ran; its earlier stages read
no setting that changed. Trial H ran ``make release15`` from an empty build folder, with the stages from the
clock tree on at 8 threads. Sign-off was not run on trials A to G, and on trial H only the two partial runs
above, whose layout the whole sign-off ``signoff_09`` then takes. The test records, the hand-off views and
the spare check of F, whose clusters are joined by the check itself, were not run on any trial here. The figures marked as the flow's are the
flow's own reports, with both corners in one session, and the event bus and scan input figures are the
port checks a corner a session.
