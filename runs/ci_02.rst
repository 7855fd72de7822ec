ci_02: wall time of make ci with the ECO
========================================

``.ci/run`` ran ``make ci`` at commit 7d577da in a fresh clone with an empty ``HOME`` and an empty build
folder. It passed in 1,878 s (31 minutes), against 28 minutes in ``ci_01`` and the 30 minutes aimed at, and
under the 35 minutes allowed. The whole sign-off run ``signoff_05`` shared the machine (15 cores) for all of
that time, so the figure is an upper bound for an idle machine of this size. The times of the parts come
from the dates of their results:

===============================================================  =======  =======
Part                                                             ci_01    ci_02
===============================================================  =======  =======
lock, design, bench, coverage and mutant checks of sign-off      6        7
synthesis and the layout flow of 1.0 to GDS                      12       11
ECO: synthesis of the patched copy, the ECO stage, finishing,    -        3.5
GDS and its flow check
early constraint check, floorplan check and cases, equivalence
proofs and their case, bench cases, own scripts                  10       9.5
===============================================================  =======  =======

The ECO adds three and a half minutes, most of it its synthesis and 1.0's finishing stage, and the function
checks grew by one minute, since the run ``registers`` now takes 222,958 cycles and the mutant runs repeat
it. The flow of 1.0 now runs on the thread counts of ``make gds`` (4 for placement), because the ECO edits
cells by the names that the release's layout gave them, and CI's layouts came out bit for bit like the
release's: ``6_final.def`` sha256 ``6ee2fb1c24123602`` for 1.0 and ``261e49c621a05eb4`` for the ECO.

The flow check at placement printed its one open item, as ``flow/pending`` lists it::

    OPEN flow-setup-place: setup_slack_ps = -9.5
    SKIP flow-hold-place: hold = -6.9 ps with ideal clocks; hold is repaired after the clock tree

The bench cases now include the phase controller of 1.0 under the ECO's bench, which fails as it must::

    bench_control_at_end_1_0: +test=control_end failed as it should
