ci_03: wall time of make ci on release 1.2
==========================================

``.ci/run`` ran ``make ci`` at commit 59c8bfd in a fresh clone with an empty ``HOME`` and an empty build
folder. It passed in 2,326 s (38 minutes). CI now serves release 1.2: the function checks of sign-off on 1.2's
configuration, the workload activity and 1.2's layout at full size to GDS with its port check, its flow
checks, the early constraint check, the floorplan check, the proofs of its synthesized, placed and final
netlists against the patched RTL, the bench's failing cases and the cheap own scripts. The flows of 1.0 and
of the ECO left CI, which leaves ``make gds`` and ``make eco`` to rebuild those releases.

The whole sign-off run ``signoff_06`` and then the release run of 1.2 shared the machine (15 cores) for all of
that time, and a clean build of release 1.0 for the last ten minutes, so the figure is an upper bound for an
idle machine of this size. The times of the parts come from the dates of their results:

=============================================================  =======  =======
Part                                                           ci_02    ci_03
                                                               (min)    (min)
=============================================================  =======  =======
lock, design, bench, coverage and mutant checks of sign-off    7        4.5
workload activity of the synthesized netlist                   \-       2.5
layout flow to GDS (1.0 and the ECO in ``ci_02``, 1.2 here)    14.5     16
port check, flow checks, early constraint check                \-       8
floorplan check and cases, equivalence proofs and their case,  9.5      8
bench cases, own scripts
=============================================================  =======  =======

Release 1.2's layout came out bit for bit like the release's (``6_final.def`` sha256 ``8c45dbff99c4dcea``),
with the routed repair's sessions of one corner on 2 threads where the release's ran on 8: their timing does
not depend on the thread count.

Two earlier clean runs did not finish. The first, at 9175be5, stopped at the copy of 1.2's final netlist for
the proof, which refused two inverters behind the lockup latch (fixed in b2b91f8). The second, at b2b91f8, had
its routed repair stopped by the kernel for memory beside the sign-off run, since each of that stage's
sessions of one corner held 14.6 GB on 8 threads (now 2, 4.5 GB).

The flow check at placement printed its one open item, as ``flow/release12/pending`` lists it::

    OPEN flow-setup-place: setup_slack_ps = -53.5
    SKIP flow-hold-place: hold = -6.8 ps with ideal clocks; hold is repaired after the clock tree

The bench cases include the phase controller of 1.0 under the patched bench, which fails as it must::

    bench_control_at_end_1_0: +test=control_end failed as it should
