Runs
====

Every run of the flow that decided something has a row here and a record of its
own in this folder, failed runs included. Slack is in picoseconds at the slow
corner. Figures from synthesis rest on its estimate of the layout, with ideal
clocks and the macros' typical views, so they are estimates. A dash marks a
figure that the stage does not give.

=========================  =============  ====  ======  ====  ========  ===  ==========  =======
Run                        Stage reached  WNS   TNS     Hold  Overflow  DRC  Area (um2)  Cells
=========================  =============  ====  ======  ====  ========  ===  ==========  =======
`synth_01`_, 4 slices      synthesis      -132  -       -     -         -    45,184      115,729
`synth_01`_, 2 slices      synthesis      -60   -       -     -         -    40,285      90,575
`synth_02`_, 2 slices      synthesis      +8    -       -     -         -    38,738      82,869
`floorplan_01`_, 4 slices  floorplan      -     -       -     -         -    48,654      115,729
`floorplan_01`_, 2 slices  floorplan      -     -       -     -         -    42,934      90,575
`ir_early_01`_, 4 slices   power grid     -     -       -     -         -    -           -
`ir_early_01`_, 2 slices   power grid     -     -       -     -         -    -           -
`place_01`_, 4 slices      placement      -93   -5,418  -7    0         -    49,497      127,894
`place_01`_, 2 slices      placement      -28   -117    -7    0         -    43,553      98,817
`place_02`_, 2 slices      placement      +10   0       -7    0         -    41,634      89,516
`cts_01`_, trial           clock tree     +6    0       +10   -         -    43,543      102,792
`cts_02`_, every mode      clock tree     +7    0       +8    -         -    43,544      102,827
`cts_02`_, func and shift  clock tree     +9    0       +5    -         -    43,354      99,664
`route_01`_, trial         routing        +4    0       +8    0         10   43,646      104,109
`route_01`_, every mode    routing        +0    0       +8    0         10   43,714      104,630
`route_02`_                GDS            +8    0       +5    0         10   43,611      103,022
`signoff_01`_, halo gaps   sign-off       +0    0       +2    0         0    42,803      99,445
`signoff_01`_, port bufs   GDS            +9    0       +5    0         0    42,764      99,355
`signoff_02`_              SIGNOFF PASS   +0    0       +4    0         0    42,764      99,355
`ir_early_02`_, 2 slices   power grid     -     -       -     -         -    -           -
`closure_01`_, base        GDS            +9    0       +4    0         0    42,706      98,826
`closure_01`_, trial 1     GDS            -6    -126    -3    0         0    42,466      96,615
`closure_01`_, trial 2     GDS            +4    0       -4    0         0    42,307      94,769
`closure_01`_, trial 3     GDS            +8    0       +7    0         0    42,532      95,236
`signoff_03`_              SIGNOFF FAIL   +10   0       +7    0         0    42,532      95,236
`signoff_04`_              SIGNOFF PASS   +11   0       +5    0         0    42,382      94,911
`release_1_0`_, release    SIGNOFF PASS   +11   0       +5    0         0    42,382      94,911
`eco_01`_, version 1       ECO, routed    -122  -339    +7    -         0    42,383      94,912
`eco_01`_, version 2       ECO, routed    -29   -81     +7    -         0    42,383      94,914
`eco_01`_, release 1.1     GDS            +8    0       +7    -         0    42,383      94,922
`signoff_05`_              SIGNOFF PASS   +11   0       +5    0         0    42,383      94,922
`release_1_1`_, release    SIGNOFF PASS   +11   0       +5    0         0    42,383      94,922
`power_02`_, trial A       GDS            +2    0       +4    -         0    42,502      93,164
`power_02`_, trial H       GDS            +13   0       +8    -         0    -           -
`power_02`_, release 1.2   GDS            +17   0       +9    -         0    -           97,409
`signoff_06`_              SIGNOFF PASS   +18   0       +9    0         0    42,337      97,409
`release_1_2`_, release    SIGNOFF PASS   +18   0       +9    0         0    42,337      97,409
`spares_01`_, release 1.3  GDS            +12   0       +12   -         0    42,466      98,709
`signoff_07`_              SIGNOFF PASS   +19   0       +10   0         0    42,466      98,709
`release_1_3`_, release    SIGNOFF PASS   +19   0       +10   0         0    42,466      98,709
`eco_02`_, version 1       ECO, routed    -12   -12     +12   -         0    42,466      98,709
`eco_02`_, version 2       GDS            +5    0       +12   -         0    42,466      98,709
`eco_02`_, version 3       GDS            +9    0       +12   -         0    42,466      98,709
`eco_02`_, wires M2 to M5  GDS            +12   0       +12   -         0    42,466      98,709
`eco_02`_, release 1.4     GDS            +12   0       +12   -         0    42,466      98,709
`signoff_08`_              SIGNOFF PASS   +18   0       +9    0         0    42,466      98,709
`spares_02`_, leaf rule    SPARES FAIL    -     -       -     -         -    -           -
`respin_01`_, trial E      GDS            +12   0       +5    0         0    42,527      94,860
`respin_01`_, trial F      GDS            +3    0       +4    0         0    42,429      94,365
`respin_01`_, trial H      GDS            +10   0       +6    0         0    42,473      94,580
`release16_01`_, layout B  5_4 area       +7    0       +7    0         -    -           107,085
`signoff_10`_              SIGNOFF OPEN   +4    0       +1    0         0    44,260      107,970
`release16_02`_, trim      5_6 trial      +11   0       +6    -         0    -           -
`release16_02`_, release   GDS            +12   0       +7    0         0    -           107,988
`signoff_11`_              SIGNOFF FAIL   +12   0       +3    0         0    44,262      107,988
`release16_02`_, margin    GDS            +12   0       +8    0         0    -           107,990
`release_1_6`_, release    SIGNOFF PASS   +12   0       +6    0         0    44,262      107,990
`release17_02`_, layout A  5_5 hold       +15   0       +7    0         0    -           -
`release17_02`_, layout B  clock tree     -54   -30834  -     -         -    -           -
`release17_02`_, layout C  GDS            +5    0       -1    0         0    45,550      112,733
`signoff_12`_              SIGNOFF FAIL   +15   0       +5    0         0    45,550      112,733
`release17_03`_, layout D  GDS            +15   0       +5    -         0    45,556      112,735
`release_1_7`_, release    SIGNOFF PASS   +15   0       +5    0         0    45,556      112,735
=========================  =============  ====  ======  ====  ========  ===  ==========  =======

Area is the cells' and the macros' area by Liberty. The worst slack of synthesis is
the figure of its layout estimate, and its total negative slack is not recorded,
because it is computed by fanout before any buffering.

From the floorplan on, area is the cells' and the macros' footprint in the LEF
views, where the macros take 25,749 um2 rather than 25,226. Floorplan area
counts the flops at the size of their scan twins, and placed cells leave out
the tap and end cells. Placement slack is read with ideal clocks and estimated
wires, and the overflow is that of a trial global route.

From the clock tree on, the worst setup slack is read at the slow corner and
the worst hold slack at the fast corner, over the modes that the run repaired,
on estimated wires before detailed routing and on extracted wires after it.
DRC is the router's count of violations.

Other records: `equiv_01`_ proves the flow's netlists equal to the RTL,
`own_checks_01`_ runs the project's own sign-off scripts, `bench_01`_ records
the bench's new runs and mutant survivors, `handoff_01`_ the hand-off views
and their read-back, `records_01`_ the scan chain, BIST and BIST power records
on the final netlist, and `ci_01`_ the wall time of ``make ci``. The closure trials' worst slack is the flow's, over every
mode, and the rebuilt base is the layout of ``signoff_02`` built again. For release 1.3, `bench_02`_ names the
mutant survivors of the current draw, `hold_01`_ traces release 1.2's hold buffers to their causes,
`records_04`_ holds the test records and the zeroing power, `handoff_04`_ the hand-off views and the
spare list, `ci_04`_ the wall time of ``make ci`` on release 1.3, and `bench_03`_ the proofs of mutant draws
97 and 105 as they now run from the repository. For release 1.4, `bench_04`_ records the bench runs of the
four faults and the collisions that the runs meet, `bench_05`_ the mutant survivors of the new draw,
`bench_06`_ the proof of mutant draw 28, `records_05`_ the test records, `handoff_05`_ the hand-off views
and the spare list, and the slack of
``eco_02`` is the flow's, its hold the func scene's at the fast corner. The slack of ``spares_01`` is the flow's final report, both corners in one session; 1.3's cells
include its 1,300 spare and tie cells. For release 1.5, `spares_02`_ adds the clock leaf rule to the spare
check and `respin_01`_ records the trial layouts, whose slack and hold are the flow's final report, both
corners in one session, and whose cells include the spares; `ci_06`_ gives the wall time of ``make ci``
after 1.5's first flow, still on release 1.4; `records_06`_ holds the test records and `handoff_06`_ the
hand-off views and the spare list of trial H's layout. For release 1.6, `bench_07`_ records the bench runs of
its faults, the rate of a replay and the bench brought to 1.6's rule on log records, and `release16_01`_ the
versions of the replay from the log and the layout whose timing led to its last RTL change; layout B's slack
and hold are the flow's after its routed repair, and its cells those of global route. `signoff_10`_ is 1.6's
whole sign-off, whose slack and hold are the sign-off's. `release16_02`_ traces the event bus window and
records the trim stage, its trial on `signoff_10`_'s hold-stage database (the port check's figures), and the
layouts of the release runs with the trim and then the hold margin stage (the flow's final readings, both
corners in one session); `signoff_11`_ is the release run that failed on the hold goal, and `release_1_6`_
the release run that passed, both with the sign-off's slack and hold; `records_07`_ and `handoff_07`_ hold
the test records and the hand-off views of that layout. `handoff_08`_ traces the hand-off check's miss on
``eg_tready`` to one scan flop's check in the model, `ci_07`_ gives the wall time of ``make ci`` on 1.6, and
`rebuild_01`_ rebuilds releases 1.2 to 1.5 and 1.6's stages from the trim bit for bit after 1.6's release. For
release 1.7, `release17_01`_ records the bench's new sequences and the RTL versions that they judged,
`release17_02`_ the three layouts (the flow's readings, both corners in one session, and layout B's at the
clock tree stage), `signoff_12`_ the whole sign-off, with the sign-off's slack and hold, and `release17_03`_ the port clock
stage and layout D, with the slack and hold of the sign-off's timing checks on it; `release_1_7`_ is the
release run that passed on layout D, and `records_08`_ and `handoff_09`_ hold the test records and the
hand-off views of that layout.

.. _signoff_01: signoff_01.rst
.. _signoff_02: signoff_02.rst
.. _synth_01: synth_01.rst
.. _synth_02: synth_02.rst
.. _floorplan_01: floorplan_01.rst
.. _ir_early_01: ir_early_01.rst
.. _place_01: place_01.rst
.. _place_02: place_02.rst
.. _cts_01: cts_01.rst
.. _cts_02: cts_02.rst
.. _route_01: route_01.rst
.. _route_02: route_02.rst
.. _equiv_01: equiv_01.rst
.. _own_checks_01: own_checks_01.rst
.. _ir_early_02: ir_early_02.rst
.. _closure_01: closure_01.rst
.. _signoff_03: signoff_03.rst
.. _signoff_04: signoff_04.rst
.. _records_01: records_01.rst
.. _ci_01: ci_01.rst
.. _release_1_0: release_1_0.rst
.. _bench_01: bench_01.rst
.. _handoff_01: handoff_01.rst
.. _eco_01: eco_01.rst
.. _signoff_05: signoff_05.rst
.. _records_02: records_02.rst
.. _ci_02: ci_02.rst
.. _handoff_02: handoff_02.rst
.. _release_1_1: release_1_1.rst
.. _power_01: power_01.rst
.. _power_02: power_02.rst
.. _signoff_06: signoff_06.rst
.. _records_03: records_03.rst
.. _handoff_03: handoff_03.rst
.. _ci_03: ci_03.rst
.. _release_1_2: release_1_2.rst
.. _spares_01: spares_01.rst
.. _signoff_07: signoff_07.rst
.. _bench_02: bench_02.rst
.. _hold_01: hold_01.rst
.. _records_04: records_04.rst
.. _handoff_04: handoff_04.rst
.. _release_1_3: release_1_3.rst
.. _ci_04: ci_04.rst
.. _bench_03: bench_03.rst
.. _eco_02: eco_02.rst
.. _signoff_08: signoff_08.rst
.. _bench_04: bench_04.rst
.. _bench_05: bench_05.rst
.. _bench_06: bench_06.rst
.. _records_05: records_05.rst
.. _handoff_05: handoff_05.rst
.. _spares_02: spares_02.rst
.. _respin_01: respin_01.rst
.. _ci_06: ci_06.rst
.. _records_06: records_06.rst
.. _handoff_06: handoff_06.rst
.. _bench_07: bench_07.rst
.. _release16_01: release16_01.rst
.. _signoff_10: signoff_10.rst
.. _release16_02: release16_02.rst
.. _signoff_11: signoff_11.rst
.. _release_1_6: release_1_6.rst
.. _records_07: records_07.rst
.. _handoff_07: handoff_07.rst
.. _handoff_08: handoff_08.rst
.. _ci_07: ci_07.rst
.. _rebuild_01: rebuild_01.rst
.. _release17_01: release17_01.rst
.. _release17_02: release17_02.rst
.. _signoff_12: signoff_12.rst
.. _release17_03: release17_03.rst
.. _release_1_7: release_1_7.rst
.. _records_08: records_08.rst
.. _handoff_09: handoff_09.rst
