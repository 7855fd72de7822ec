signoff_09: whole sign-off of release 1.5 from a clean checkout, SIGNOFF PASS
=============================================================================

The whole sign-off command ran with ``--record`` on release 1.5's configuration ``signoff/myeik_fme_1_5.toml``
at commit 84851ec, in a fresh clone beside the project's lock with an empty build folder, by ``make signoff
RELEASE=1.5 SIGNOFF_ARGS=--record``. The make built the patched sources of 1.1 and 1.4, release 1.2's layout,
1.3's spares and 1.4's ECO, which start the frozen table, and then 1.5's synthesis, workload activity and new
base layout to GDS. Every layout came out bit for bit like those of the working tree: ``6_final.def`` sha256
``8c45dbff99c4dcea`` for 1.2, ``b060c7ecd8155dbc`` for 1.3, ``b0c6628944fc63f8`` for 1.4 and
``9a703fbe45e62357`` for 1.5, the layout of trial H in ``respin_01``. The build took 68 minutes and the
command 68 (4,090 s). The last line of the command read::

    SIGNOFF PASS myeik_fme_1_5: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The command added the 19 figures of ``myeik_fme_1_5`` to ``runs/signoff.csv``, and its lock check compared
the project's copies with the lock and passed. Timing and power rest on the macros' typical-only views, which
sign-off derates by 10%, so those figures are estimates.

Figures
-------

==========================  ==================  ==================  ==================
Figure                      ``signoff_08``      ``signoff_09``      goal of 1.5
                            (release 1.4)       (release 1.5)
==========================  ==================  ==================  ==================
verdict                     PASS                PASS                -
power at the workload       87.01 mW            87.03 mW            at most 87.4 mW
setup slack, SS             +17.7 ps            +17.8 ps            at least +10 ps
hold slack, FF              +8.6 ps             +6.0 ps             at least +5 ps
cell area                   16,717.4 um2        16,419 um2          at most 16,550 um2
synthesized cells           -                   82,321              -
wire length                 1,009.6 mm          1,022.4 mm          -
timed endpoints             -                   223,820             -
memory BIST                 12,806 cycles       12,806 cycles       at most 20,000
events, entries per slice   1.00, 1.00          1.00, 1.00          -
mutants, all/control        28/30, 18/20        survivors 2, 28,    -
                                                97, 105
==========================  ==================  ==================  ==================

The goals check passed 9 of 9 items. The frozen table passed 4 of 4 items: 1.5 keeps 1.4's ports, pins, pin
order and outline, and its base layers are new, as the configuration says. Hold at FF is 1 ps above its goal.

Excerpts of the report::

    PASS  frozen       4 of 4 items passed, 388 s
    PASS  mutants      2 of 2 items passed, 429 s
    PASS  equiv        6 of 6 items passed, 462 s
    PASS  rtl          7 of 7 items passed, 854 s
    PASS  lvs          7 of 7 items passed, 958 s
    PASS  gatesim      24 of 24 items passed, 1333 s
    PASS  drc          3 of 3 items passed, 1407 s
    PASS  crossings    15 of 15 items passed, 1547 s
    PASS  slack        78 of 78 items passed, 1583 s
    PASS  power        5 of 5 items passed, 3171 s
    PASS  ir           2 of 2 items passed, 3551 s
    PASS  routing      6 of 6 items passed, 3846 s
    PASS  clocks       44 of 44 items passed, 4088 s
    PASS  goals        9 of 9 items passed, 0 s

The mutant check passed with the survivors of 1.4's draw, since 1.5's source is 1.4's: draw 2
(``macro_addr[5]`` of bank 2 of slice 1 inverted) survives with no port behaviour (``bench_02``), draw 28 is
proved equivalent (``bench_06``), draw 97 is proved by ``make mutant-97`` and draw 105 on 1.4's controller,
which 1.5 keeps (``bench_05``).

What was not run
----------------

Everything that the command runs ran. DRC ran on the 139 of 693 windows that the command samples at this size,
and 140,368 markers in 17 rules that stock blocks break too were not judged. The rtl check rests 244 of its
80,298 compare points on 20,000 random cycles. The worst paths by class were not extracted for this run.
The project's own scripts after the command had passed the scan shift (32 chains over 1,056 shift cycles)
and the reset run (38,130 samples, none unknown) when this record was written; their remaining checks had
not ended, and the whole make's wall time and peak memory were not read.
