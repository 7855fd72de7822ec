release_1_4: release run of myeik_fme 1.4, SIGNOFF PASS
=======================================================

``make signoff RELEASE=1.4 SIGNOFF_ARGS=--release`` ran the sign-off command's release run on release 1.4's
configuration ``signoff/myeik_fme_1_4.toml`` at commit e0aac22, in a fresh clone beside the project's lock
with an empty build folder. The make built the patched sources of 1.1 and 1.4 and their synthesis, the
workload activity, release 1.2's layout to GDS with its port check, the spare cells of 1.3 with their check
and port check, and 1.4's ECO on 1.3's routed layout with its spare list, spare check and port check, and
then ran the command and the own scripts. The release bars allow nothing to stand open, and the run compared
its figures with the record of ``signoff_08`` in ``runs/signoff.csv``. The last line read::

    SIGNOFF PASS myeik_fme_1_4: 30 passed; not applicable: antenna, rebuilt, levels, faults

The three layouts came out bit for bit like those of ``signoff_08``: ``6_final.def`` sha256
``8c45dbff99c4dcea`` for 1.2, ``b060c7ecd8155dbc`` for 1.3 and ``b0c6628944fc63f8`` for 1.4. The whole make took
86.4 minutes: 24 to build, while the rebuild of 1.0 and 1.1 below shared the machine for ten of them, 60 for
the command, at most 19.2 GB resident, and 4.5 for the own scripts, which passed (32 chains shift, no
unknown control output after any reset, the 104 spare registers out of the chains, SLVT 7.7%). The lock
check compared the project's copies with the lock and passed. Short bench runs also shared the machine
during the build; nothing else ran beside the command.

=======================================  ==========================  ==========================
Figure                                   Release run                 Goal of the configuration
=======================================  ==========================  ==========================
power at the workload                    87.01 mW                    at most 87.4 mW
setup slack, SS, every mode              +17.7 ps                    at least +10 ps
hold slack, FF, every mode               +8.6 ps                     at least +5 ps
cells added / removed / resized / moved  0 / 0 / 0 / 0               0 / 0 / 0 / 0 at most
frozen table                             5 of 5, no change           ports, pins, pin order,
                                                                     outline and base layers
                                                                     kept
nets rerouted                            24                          recorded
placed cells                             98,709                      -
cell area                                16,717 um2                  -
wire length                              1,009.6 mm                  -
IR drop, worst rail                      1.06% (VDD)                 at most 2.4%
memory BIST through the TAP              12,806 cycles               at most 20,000
events, entries per slice, a cycle       1.00, 1.00                  at least 0.99
goals                                    12 of 12                    -
record                                   21 of 21 figures as         -
                                         recorded
=======================================  ==========================  ==========================

Timing and power rest on the macros' typical-only views, so they are estimates.

Releases 1.0 to 1.3 from the release commit
-------------------------------------------

The release run's clone built releases 1.2 and 1.3 from its empty build folder and gave their
``6_final.def`` bit for bit (sha256 ``8c45dbff99c4dcea`` and ``b060c7ecd8155dbc``). A second fresh clone of
e0aac22 ran ``make gds`` and then ``make eco`` while the release run built its layouts: release 1.0 in 8.8
minutes and release 1.1 on it in 2.9 minutes, with ``6_final.def`` bit for bit (``6ee2fb1c24123602`` for
1.0 and ``261e49c621a05eb4`` for 1.1). The two builds shared the machine's 15 cores for about ten minutes.

What was not run
----------------

Everything that the command runs ran. DRC ran on the 139 of 693 windows that the command samples at this
size. The rtl check rests 245 of its 80,298 compare points on 20,000 random cycles, as in ``signoff_08``. The
mutant check passed with the survivors 2, 28, 97 and 105 that ``runs/bench_05.rst`` names. The bench was that
of the release commit; the tries of ``phase_end`` with a stop already pending at the cycles on either side of
a pass's end were added after it (commit 2bdca51, ``bench_04``) and run in CI, not in this run. The test
records and the hand-off views were made from the same layout before the run (``records_05``,
``handoff_05``), not by it.
