ci_04: wall time of make ci on release 1.3
==========================================

CI now serves release 1.3. ``make ci`` builds release 1.2's layout at full size to GDS with its port check,
then 1.3's spare cells in 1.2's routed layout with the spare check, its failing case on 1.2's layout and
1.3's port check. It runs the flow checks at 1.2's placement and on 1.3's final layout, the early constraint
check and the floorplan check, proves the synthesized and placed netlists (which 1.3 shares with 1.2) and
1.3's final netlist with its spares equal to the patched RTL, and runs the function checks of sign-off on
1.3's configuration, the proof's failing case, the bench's failing cases and the own scripts with their
cases. No check of ``ci_03`` was dropped. The check of 1.2's final layout by the flow check gave way to the
same check on 1.3's final layout, which holds 1.2's cells and wires and adds the spares.

Three clean runs were made, each by ``.ci/run`` in a fresh clone with an empty ``HOME`` and an empty build
folder, while the machine (15 cores, 47 GB) ran nothing else:

==========  ========================================================================  ===========  =======
Commit      Order of the checks                                                       Wall time    Result
==========  ========================================================================  ===========  =======
164846c     function checks and the cases that read no layout beside the flow;        1,867 s      passed
            checks of the layout after it, six side by side; 1.2's port check beside  (31.1 min)
            the spare stage; the routed repair's two corners side by side
c0cf2bf     as 164846c, and 1.2's GDS beside the spare stage, and 1.3's GDS, spare    1,664 s      passed
            check and port check beside the checks of the layout, so that the early   (27.7 min)
            constraint check starts once 1.3's final layout is written
8dccdd5     as c0cf2bf, with the proofs of mutant draws 97 and 105 and their failing  1,456 s      passed
            cases beside the flow                                                     (24.3 min)
==========  ========================================================================  ===========  =======

The same stages took up to a fifth less time in the third run than in the second (the routed repair 6.6
minutes against 7.5, the early constraint check 6.4 against 6.8), with the same thread counts and nothing
else on the machine, so the wall time varies by a few minutes from run to run. All three runs gave 1.2's and
1.3's ``6_final.def`` bit for bit.

CI's own run at the landing of 94986b7, still on release 1.2 and in the old order, took 2,253 s (37.5
minutes), 7.5 minutes over the 30 minutes aimed at; what else its machine ran then is not known. The shortening keeps every check
and runs no check on fewer data. It comes from three changes:

* The targets of a step run side by side in a make of their own (``--output-sync=target``, so that each
  target's output stands whole), and each target's own make runs on one job, so that the flow's stages keep
  their order and thread counts. A sum file that decides whether a stage runs again is now written under the
  shell's process id, since two makes side by side could have shared its temporary file.
* The routed repair of 1.2 runs the slow and fast sessions of each of its three port rounds side by side,
  and both port checks run their two corners side by side. The repair took 7.5 minutes in both clean runs,
  against 9.8 minutes in the release run of 1.3 at 94986b7, whose sessions ran one after the other. Each session
  reads the saved database and writes its own files, so the layouts do not change: every clean run gave
  1.2's ``6_final.def`` bit for bit (sha256 ``8c45dbff99c4dcea``) and 1.3's (``b060c7ecd8155dbc``).
* Work that no later stage reads leaves the critical path: 1.2's GDS and port check run beside the spare
  stage, and 1.3's GDS and port check beside the checks after the flow.

The times of the parts of the second run, at c0cf2bf, come from the dates of their results:

================================================================  ===========  ===========
Part                                                              Start        Minutes
================================================================  ===========  ===========
patched source, then function checks of sign-off (beside flow)    18:15:00     4.8
proof's failing case with release 1.0's synthesis (beside flow)   18:15:01     1.5
synthesis of the patched source                                   18:15:01     0.4
workload activity of the synthesized netlist                      18:15:25     2.7
floorplan to detailed routing of 1.2                              18:18:08     6.4
routed repair of 1.2 with its three port rounds                   18:24:29     7.5
finishing stage of 1.2                                            18:31:56     1.6
spare stage and finishing stage of 1.3 (1.2's GDS and port        18:33:33     2.4
check beside it)
checks after the flow: early constraint check (the last to end),  18:35:54     6.8
1.3's GDS, spare check and port check, flow checks, proofs,
floorplan check, own scripts
================================================================  ===========  ===========

The early constraint check is now the end of the run: 6.8 minutes after 1.3's final layout, against about
one minute for each of the other checks after the flow.

The flow check at placement printed its one open item, as ``flow/release12/pending`` lists it::

    OPEN flow-setup-place: setup_slack_ps = -53.5
    SKIP flow-hold-place: hold = -6.8 ps with ideal clocks; hold is repaired after the clock tree

On 1.3's final layout it passed all nine items (setup +12.2 ps and hold +11.7 ps in the flow's own report,
both corners in one session). The spare check passed, and failed on 1.2's layout as it must::

    PASS spares: every cluster holds every kind, tied by its own tie cells, and every register lies within the distance rule
    FAIL spares: no spare cluster in build/release12/layout/6_final.def

1.3's port check read the event bus at +16.5 ps of setup and +11.6 ps of hold, a corner a session. The proof's
failing case ended NOT-EQUIVALENT as it must, and the three bench cases failed as they must.

What was not run: CI does not build releases 1.0 and 1.1 (``make gds`` and ``make eco`` do), runs no whole
sign-off, and leaves the Murphi models (``make model``) and the records to their own targets.
