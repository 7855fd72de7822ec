release17_02: the layouts of release 1.7
========================================

Release 1.7 is laid out by release 1.6's flow (``make release17``), in a clean clone with its own build
folder, on the thread counts of the flow (4 for placement, 8 from the clock tree on). Three layouts were
started, one for each version of the RTL in ``runs/release17_01.rst``. The first two were stopped, each when
the RTL changed under it.

Layouts
-------

Layout A, on the RTL with three buffer entries (commit 37e2f1b), reached hold buffer removal. Its routed repair
ended its first round at +15.0 ps of setup and +7.2 ps of hold by the flow's reading, so the extra entry cost
no timing. It was stopped when the bench showed that one entry left for events was too few.

Layout B, on the RTL with four entries (commit 1bb310d), was stopped at the clock tree
stage. Its setup repairs there ended at -50 to -54 ps, with the worst end at the slice queue's ``afull``
register and 2,274 ends failing::

    20f |  871 | 17958 | 1081 | 0 | 0 | +0.0% | -54.413 | -30834.1 | 2274 | g_slice\[1\].u_slice.u_queue.afull$_DFF_P_/D

The path runs from the queue's head register through the bank's event grant, the dispatch and the queue's
count back to ``afull``. The grant then waited on the replay op's turn, which waited on whether a buffered
write was owed, and the owed write excludes the word of the waiting event, so the head's index entered the
grant twice, through the compare with four entries rather than two. Commit 544cf51 leaves the owed write out
of the turn (``runs/release17_01.rst`` gives the rule).

Layout C, on commit 544cf51, is the one that the whole sign-off run ``signoff_12`` judged. Its figures by stage, the flow's
own readings in a session of both corners unless another reading is named:

=============================  ===========================================================
Stage                          Figures
=============================  ===========================================================
synthesis                      98,502 cells, 29,912 flops, 41,166 um2 with macros
clock tree                     -4.2 ps of setup at one end (the harvester's clock gate), hold
                               met
routed repair                  from +9.4 ps setup and -6.8 ps hold, ends at +0.06 ps and
                               -3.0 ps, short of its aims, on the event bus's input ports
hold buffer removal            +3.3 ps setup (capture), -5.1 ps hold (``evt_data[15]``)
event bus trim                 6, 2 and 0 ends under the aims in three rounds, 11 cells
hold margin                    98 ends under 6 ps, 101 hold cells, then 14 ends, 2 cells;
                               worst 5.48 ps by OpenROAD a mode a session
final                          112,733 cells, 19,501.7 um2 of cells, 69% utilization
sign-off's timing, SS and FF   +14.6 ps setup, +5.5 ps hold (``--only slack,electrical``)
=============================  ===========================================================

The final layout's ``6_final.def`` has sha256 ``dfa2d62ba0464ec7``. The build took 80 minutes from an empty
folder, at a peak of 20.0 GB. The flow's report of both corners reads the event bus's ports at +5.1 ps of setup
in capture and -0.5 ps of hold, as it did for 1.6; the sign-off reads each corner in a session of its own
and found the worst setup at +14.6 ps and the worst hold at +5.5 ps. Its timing run, whose SS and FF sessions
had ended, was stopped in the typical corner to start the sign-off runs.

The clock tree stage's broad second setup repair carries over from release 1.5's flow, and the routed repair
ends short of its aims here, so the event bus trim and the hold margin stage carry the port ends.
