release_1_0: release run of myeik_fme 1.0, SIGNOFF PASS
=======================================================

``signoff run signoff/myeik_fme.toml --release`` ran on commit ddba131, in a fresh clone with an empty build
folder, after ``make gds`` had built the layout there. The release bars allow nothing to stand open, and the
run compared its figures with the record of ``signoff_04`` in ``runs/signoff.csv``. The last line read::

    SIGNOFF PASS myeik_fme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The layout came out bit for bit like the one of ``signoff_04`` (``6_final.def`` sha256
``6ee2fb1c24123602...``). Synthesis and the flow took 10 minutes and the command 64 minutes, 4,410 s in all.
A CI run shared the machine for the first half hour of it.

=======================================  ==========================
Figure                                   Release run
=======================================  ==========================
setup slack, SS, every mode              +10.8 ps
hold slack, FF, every mode               +5.4 ps
placed cells                             94,911
cell area                                16,633 um2
wire length                              1,036 mm
power at the workload                    93.6 mW
IR drop, worst rail                      1.90%
memory BIST through the TAP              12,806 cycles
events, entries per slice, a cycle       1.00, 1.00
coverage, lines and branches             99.6%, 98.9%
record                                   21 of 21 figures as recorded
=======================================  ==========================

Timing and power rest on the macros' typical-only views, so they are estimates.

What was not run
----------------

Everything that the command runs ran. DRC ran on the 139 of 693 windows that the command samples at this
size. The project's own scripts were not run in this session of the command. They passed on the same layout
after ``signoff_04``, and the test records of ``runs/records_01.rst`` were made on it too.
