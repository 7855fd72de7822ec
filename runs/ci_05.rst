ci_05: wall time of make ci on release 1.4
==========================================

CI now serves release 1.4. ``make ci`` builds release 1.2's layout at full size to GDS with its port check,
1.3's spare cells in 1.2's routed layout to GDS, and 1.4's metal-only ECO on 1.3's routed layout. After the
flow it checks 1.4's spares against its spare list with the list's failing case, 1.4's ports a corner a
session, and the layers that differ from 1.3's GDS with that comparison's failing case. It runs the flow
checks at 1.2's placement and on 1.4's final layout, the early constraint check and the floorplan check on
the final layout, proves 1.2's synthesized and placed netlists against 1.1's patched RTL and 1.4's synthesis
and final netlist against 1.4's, and runs the function checks of sign-off on 1.4's configuration, the two
bench runs of 1.4 on 1.3's and 1.4's RTL, the proofs of mutant draws 97 and 105 (105 on 1.4's controller),
the bench's failing cases (the return to 1.0's ends with a patch of its own for 1.4's controller) and the own
scripts with their cases. 1.3's own spare check and port check gave way to 1.4's, and the proof of 1.3's
final netlist to that of 1.4's; every other check of ``ci_04`` stays.

One clean run was made at commit a0f351b, by ``.ci/run`` in a fresh clone with an empty ``HOME`` and an empty
build folder, while the machine (15 cores, 47 GB) ran nothing else:

==========  ===========  =======
Commit      Wall time    Result
==========  ===========  =======
a0f351b     1,428 s      passed
            (23.8 min)
==========  ===========  =======

The last line read ``ci: every check passed``. The run gave 1.2's, 1.3's and 1.4's ``6_final.def`` bit for
bit (``8c45dbff99c4dcea``, ``b060c7ecd8155dbc``, ``b0c6628944fc63f8``). Some lines of its log::

    phase_end: BENCH PASS on 1.4, BENCH FAIL 16 errors on 1.3
    crossings: BENCH PASS on 1.4, BENCH FAIL 28 errors on 1.3
    bench_control_at_end_1_0_on_1_4: +test=control_end failed as it should
    mutant proofs: draws 97 and 105 proved equivalent
    OPEN flow-setup-place: setup_slack_ps = -53.5
    PASS flow-setup-final: setup_slack_ps = 12.3
    PASS flow-hold-final: hold_slack_ps = 11.7
    spares used: 6 (spare_c01_or2_1, spare_c15_buf_1, spare_c15_nand2_1, spare_c32_and3_1, spare_c32_aoi21_1, spare_c32_or2_1)
    layers that differ: 12 (M2, M3, M4, M5, M6, M7, VIA_VIA12, VIA_VIA23, VIA_VIA34, VIA_VIA45, VIA_VIA56, VIA_VIA67)
    FAIL layer diff: layer 20/0 (M2) differs
    FAIL spares: no spare cluster in build/release12/layout/6_final.def
    ci: every check passed

The open item at placement is the one that ``flow/release12/pending`` lists, as in ``ci_04``; the two FAIL
lines are the failing cases, which must fail. Only one run was made, and ``ci_04`` found that the wall time
varies by a few minutes between runs with the same thread counts.

What was not run: CI does not build releases 1.0 and 1.1 (``make gds`` and ``make eco`` do), runs no whole
sign-off, and leaves the Murphi models (``make model``), the records and the hand-off views to their own
targets.
