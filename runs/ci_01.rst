ci_01: wall time of make ci
===========================

``.ci/run`` ran ``make ci`` at commit ddba131 in a fresh clone with an empty ``HOME`` and an empty build
folder. It passed in 1,687 s (28 minutes), against the 30 minutes aimed at. A whole release run of the
sign-off command shared the machine (15 cores) for all of that time, so the figure is an upper bound for an
idle machine of this size. The times of the parts come from the dates of their results:

===============================================================  ===========
Part                                                             Minutes
===============================================================  ===========
lock, design, bench, coverage and mutant checks of sign-off      6
synthesis and the layout flow to GDS, 8 threads                  12
flow checks, early constraint check, floorplan check and cases,
equivalence proofs and their case, bench cases, own scripts      10
===============================================================  ===========

The flow check at placement printed its one open item, as ``flow/pending`` lists it::

    OPEN flow-setup-place: setup_slack_ps = -9.5
    SKIP flow-hold-place: hold = -6.9 ps with ideal clocks; hold is repaired after the clock tree

The CI run of commit c40e411 had failed after 2,526 s at the equivalence fault case, which the checker then
answered as no answer instead of a difference. That case now also takes exit status 2 when the diagnosis
names the faulted port, and here it answered NOT-EQUIVALENT (exit 1) in 68 s.
