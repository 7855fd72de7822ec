ci_06: make ci after the first flow of release 1.5
==================================================

CI still serves release 1.4 (``CI_RELEASE = 1.4``), since no layout of release 1.5 is closed yet
(``runs/respin_01.rst``). The run checks that the files which 1.5's flow changed and which the earlier
releases also read (``flow/flow.mk``, ``flow/finish.tcl``, ``flow/scan_order.tcl``,
``scripts/spare_plan.py``, ``scripts/hold_arrivals.tcl``, ``scripts/hold_buffers.tcl``, ``.ci/run``) leave
1.2's, 1.3's and 1.4's layouts as they were, and it runs the proof of mutant draw 28 that joined the mutant
proofs (``runs/bench_06.rst``). With ``CI_RELEASE=1.5`` the same targets build 1.5's layout and check it; that
was not run.

One clean run was made at commit 8e71176, by ``.ci/run`` in a fresh clone with an empty ``HOME``, an
environment holding only ``PATH`` and an empty build folder. For about eight of its minutes the machine also
ran a clock tree stage of a 1.5 trial, which the kernel then stopped for memory; the wall time is therefore
an upper bound for an idle machine.

==========  ===========  =======
Commit      Wall time    Result
==========  ===========  =======
8e71176     1,625 s      passed
            (27.1 min)
==========  ===========  =======

The last line read ``ci: every check passed``. The run gave 1.2's, 1.3's and 1.4's ``6_final.def`` bit for
bit (``8c45dbff99c4dcea``, ``b060c7ecd8155dbc``, ``b0c6628944fc63f8``). Some lines of its log::

    phase_end: BENCH PASS on 1.4, BENCH FAIL 16 errors on 1.3
    crossings: BENCH PASS on 1.4, BENCH FAIL 28 errors on 1.3
    mutant proofs: draws 97, 105 and 28 proved equivalent
    mutant proofs: every case failed as it should
    OPEN flow-setup-place: setup_slack_ps = -53.5
    PASS flow-setup-final: setup_slack_ps = 12.3
    PASS flow-hold-final: hold_slack_ps = 11.7
    spares used: 6 (spare_c01_or2_1, spare_c15_buf_1, spare_c15_nand2_1, spare_c32_and3_1, spare_c32_aoi21_1, spare_c32_or2_1)
    FAIL spares: no spare cluster in build/release12/layout/6_final.def
    ci: every check passed

Not run: CI on release 1.5, and a run on an idle machine. The later commits of this session change 1.5's
files, the documents and the spare check's new option alone.
