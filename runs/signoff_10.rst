signoff_10: whole sign-off of release 1.6's first layout, SIGNOFF OPEN on its two slack goals
=============================================================================================

The whole sign-off command ran with ``--record`` on release 1.6's configuration ``signoff/myeik_fme_1_6.toml``
by ``make signoff RELEASE=1.6 SIGNOFF_ARGS=--record`` in a clone beside the project's lock. The clone was made
empty at commit 0b0e8b8, built releases 1.2 to 1.4 there (``make release14``, whose 1.2 stage was killed once
when the machine ran out of memory and resumed), took commits up to ca2f4c4, which change only 1.6's patch and
documents, and built 1.6 (``make release16``), then took 4e228b2, which changes only the configuration's
crossing entries and ``signoff/pending``, before the command ran. Every earlier layout came out bit for bit:
``6_final.def`` sha256 ``8c45dbff99c4dcea`` for 1.2, ``b060c7ecd8155dbc`` for 1.3 and ``b0c6628944fc63f8`` for
1.4. Release 1.6's is ``c9d0073fbd679616``. The make took 5,796 s, of which the command about 5,370 s and the
port checks of 1.2 to 1.4 and the project's own scripts the rest. The last line of the command read::

    SIGNOFF OPEN myeik_fme_1_6 (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt,
    levels, faults, record

The goals check passed 6 of 8 items. The two it failed are the release's own slack goals, which
``signoff/pending`` listed before the run. The command added the 20 figures of ``myeik_fme_1_6`` to
``runs/signoff.csv``. Timing and power rest on the macros' typical-only views, which sign-off derates by 10%,
so those figures are estimates.

Figures
-------

==================================  ==================  ==================  ==================
Figure                              ``signoff_08``      ``signoff_09``      ``signoff_10``
                                    (release 1.4)       (release 1.5)       (release 1.6)
==================================  ==================  ==================  ==================
verdict                             PASS                PASS                OPEN (goals)
replay entries a slice a cycle      not printed         not printed         1.00 (goal 0.99)
setup slack at SS                   +17.7 ps            +17.8 ps            +3.8 ps (goal +10)
hold slack at FF                    +8.6 ps             +6.0 ps             +0.7 ps (goal +5)
power at the workload               87.01 mW            87.03 mW            119.99 mW
peak window (the replay)            \-                  877 ns              175 ns
static IR drop, VDD and VSS         \-                  \-                  0.73%, 0.71% (2.4)
cell area                           16,717.4 um2        16,419 um2          18,206 um2
synthesized cells                   \-                  82,321              92,206
wire length                         1,009.6 mm          1,022.4 mm          1,140.3 mm
timed endpoints                     \-                  223,820             240,618
memory BIST                         12,806 cycles       12,806 cycles       12,806 cycles
mutants, all and control            28/30, 18/20        survivors 2, 28,    29/30, 18/20
                                                        97, 105
==================================  ==================  ==================  ==================

The worst setup end at SS and the worst hold end at FF are both on the event bus, in every mode::

    setup/func/SS  0.003783 ns (at least 0), evt_data[2] to u_intake.pin_data[2]$_DFF_P_/D
    hold/func/FF   0.000665 ns (at least 0), evt_data[13] to u_intake.pin_data[13]$_DFF_P_/D
    hold/func/SS   0.009206 ns (at least 0), ...u_cache.g_macro[0].macro_wdata[71] to ...entry_data[0][71]/SI

The flow's port check a corner a session had read +3.6 ps and +1.9 ps there. The pin registers are clocked
by a BUFx4 leaf below another leaf, at 297 ps at SS against the port registers' mean of 317 ps, and at 210 ps
at FF against 192 ps, inside the clock check's 32 ps but early at one corner and late at the other. The hold
buffers that FF needs on some bits (a BUFx4 and an HB2 on ``evt_data[2]``) then take their setup at SS. The
other bits of the bus keep about 19 ps of setup, and the other port classes 12 ps or more.

The power is measured over the workload's stop-phase replay, as for every release, but that replay now runs
at one entry a slice a cycle and lasts 175 ns, where 1.5's took 877 ns, so the window holds five times the
harvest activity a nanosecond; the macros took 58.7 mW by the project's macro check. The static drop at that
power is 0.73%, within the limit of 2.4%. 1.6 sets no power goal (specification, section Release 1.6).

Excerpts of the report::

    PASS  frozen       4 of 4 items passed, 452 s
    PASS  mutants      2 of 2 items passed, 481 s
    PASS  rtl          7 of 7 items passed, 913 s
    PASS  crossings    17 of 17 items passed, 1212 s
    PASS  gatesim      24 of 24 items passed, 1286 s
    PASS  lvs          7 of 7 items passed, 1311 s
    PASS  drc          3 of 3 items passed, 1373 s
    PASS  slack        78 of 78 items passed, 1952 s
    PASS  power        5 of 5 items passed, 2035 s
    PASS  ir           2 of 2 items passed, 3869 s
    PASS  routing      6 of 6 items passed, 4410 s
    PASS  clocks       44 of 44 items passed, 5363 s
    OPEN  goals        6 of 8 items passed, 0 s

The frozen table keeps 1.4's ports, pins, pin order and outline with no change. The crossings check passed
with the core reset's waiver narrowed to the registers its reason holds for, and with entries of their own
for ``u_phase_ctrl.cross_ack`` and the BIST status, which the command takes on their reasons and prints as not
verified; ``u_phase_ctrl.cross_rdata`` is no longer reached from ``rst_n``. The mutant draw's survivors are
draw 2 (``macro_addr[5]`` of bank 2 of slice 1 inverted), which has no port behaviour (``bench_02``), draw 98
(``decide_allocate`` stuck at 1 as the load of ``miss_index``), by its place and change the mutant of draw 97
that ``make mutant-97`` proves equivalent at its reader, and draw 107 (``track_enable`` stuck at 1 in
``take_start``), by its place and change draw 105, proved equivalent on 1.4's controller, whose
``take_start`` 1.6 does not change. Neither proof was run again on 1.6's RTL for this record.

The project's own scripts after the command passed: scan shift through 32 chains over 1,121 shift cycles,
the reset run, the chain check (864 to 865 flops, 0.09%, one lockup latch, the listing
``doc/scan_chains_1_6.rst`` equal to the layout), SLVT at 9.9% of 107,970 cells, utilization 66.6%, the clock
figures and the macro power check.

What was not run
----------------

Everything that the command runs ran. The clone was not one checkout of one commit from start to end, as
said above, though no file that the layouts of 1.2 to 1.6 read changed between its commits. The spare check
of 1.6 (``make release16-spares``) and the port check (``make release16-port-check``) are not part of ``make
signoff`` and were run beside it on the same layout: the spare check fails on one tie cell of cluster 38,
7.1 um from its cluster against 6 um, and the port check fails the event bus's aims of 10 ps and 5 ps, as
above. Hold buffers by class and stage, the tree's figures, the test records, the hand-off views and the
layout picture of 1.6 were not made.
