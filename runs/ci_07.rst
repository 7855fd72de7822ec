ci_07: make ci on release 1.6
=============================

CI serves release 1.6 (``CI_RELEASE = 1.6``): its layout by release 1.5's flow to GDS with the event bus trim
and the hold margin stage, and the checks of ``ci.mk`` on it.

The landing of commit 44b46a1
-----------------------------

CI failed on the landing of commit 44b46a1 with exit code 2 after 4,203 s. The tail of its log that CI kept
shows only the end of the layout and ``make[1]: *** [ci.mk:45: ci-release] Error 2``, so the failing target
was found by running ``.ci/run`` again at 44b46a1 in a fresh clone with an empty ``HOME`` and an empty build
folder. It failed the same way, and its log names the cause::

    cp build/release16/source/rtl/fme_harvester.sv build/mutant28/proof/src/fme_harvester.sv
    patch -d build/mutant28/proof/src -p1 --no-backup-if-mismatch < tests/mutants/draw28_base.patch
    Hunk #1 FAILED at 303.
    make[2]: *** [mutants.mk:86: mutant-28] Error 1

The proof of mutant draw 28 patched the harvester of the current source, which with ``RELEASE`` at 1.6 is
1.6's, and 1.6's harvester no longer takes the patch that takes its assertions out. Draw 28 is a survivor of
release 1.4's draw, which 1.5 shares; 1.6's draw holds no mutant of that term. Commit 5421f1d points
``make mutant-28`` and its case at 1.4's source whatever the release, as the proof was written for it
(``runs/bench_06.rst``). The targets of the first step that had not run when the failure stopped the make
then ran in the main checkout with ``-k`` on 1.6 and passed, and ``.ci/run`` at 5421f1d in the same clone,
whose layout was already built, passed in 12 min 57 s.

A clean run
-----------

``.ci/run`` at commit 5421f1d ran in a fresh clone with an empty ``HOME`` and an empty build folder, with no
other work on the machine beyond short sessions of two to four threads for ``runs/handoff_08.rst``:

==========  ===========  ===========  =======
Commit      Wall time    Peak memory  Result
==========  ===========  ===========  =======
5421f1d     4,022 s      18.8 GB      passed
            (67.0 min)   one process
==========  ===========  ===========  =======

The last line read ``ci: every check passed``. The layout's ``6_final.def`` came out bit for bit like the
released one (sha256 ``2a04d7a19b53cf30``, ``runs/release_1_6.rst``). The stages, from the times their
databases were written:

==================================================  =========
Part                                                Minutes
==================================================  =========
source, synthesis, floorplan, placement, spares     5.0
clock tree                                          8.5
global and detailed routing                         2.5
port window repair                                  7.5
area recovery                                       5.8
hold buffer removal                                 9.2
event bus trim                                      6.6
hold margin stage                                   14.3
finishing and GDS                                   1.7
checks of the final layout                          5.9
==================================================  =========

The stages after detailed routing take 45 of the 67 minutes. The hold margin stage took 14.3 minutes here,
against about 8 in the release's build; why was not looked into. Some lines of the log::

    phase_end: BENCH PASS on 1.4, BENCH FAIL 16 errors on 1.3
    misses: BENCH FAIL 13 errors on 1.4, BENCH PASS on 1.6
    replay: BENCH FAIL 8 errors on 1.4, BENCH PASS on 1.6
    mutant proofs: draws 97, 105 and 28 proved equivalent
    mutant proofs: every case failed as it should
    PASS  mutants      2 of 2 items passed, 340 s
    OPEN flow-setup-place: setup_slack_ps = -10.2
    PASS flow-setup-final: setup_slack_ps = 8.5
    PASS flow-hold-final: hold_slack_ps = 7.8
    PASS event_bus setup: 11.6 ps against 10.0 ps, at u_intake.pin_data[86]$_DFF_P_/D in func
    PASS event_bus hold: 6.5 ps against 5.0 ps, at u_intake.pin_data[45]$_DFF_P_/D in func
    PASS balance: 864 to 865 flops, mean 864.8, worst chain 10 at 0.09% (limit 2%)
    PASS vt-mix: SLVT is 11.9% of 107990 cells, at most 25% allowed
    FAIL spares: no spare cluster in build/release16/layout/4_1_stitch.def
    ci: every check passed

The ``FAIL`` line is the spare check's failing case, which must fail. CI now passes within its limit of 180
minutes, but it misses the statement of work's aim of 30 minutes by 37 minutes, most of them in the stages
after detailed routing, which the release's goals need. That stays open.
