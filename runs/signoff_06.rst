signoff_06: whole sign-off of release 1.2 from a clean checkout, SIGNOFF PASS
=============================================================================

The whole sign-off command ran with ``--record`` on release 1.2's configuration ``signoff/myeik_fme_1_2.toml``
at commit 9175be5, built from a clean checkout with ``make signoff RELEASE=1.2 SIGNOFF_ARGS=--record``:
release 1.0's layout by ``make gds``, the ECO on it by ``make eco`` (whose final DEF the frozen table starts
from), then release 1.2 by ``make release12``. All three layouts came out bit for bit like those of the
working tree (``6_final.def`` sha256 ``6ee2fb1c24123602`` for 1.0, ``261e49c621a05eb4`` for 1.1 and
``8c45dbff99c4dcea`` for 1.2). The kernel stopped the first attempt's routed repair of 1.2 for memory, while
a CI run and the release clone's build shared the machine; make was started again in the same checkout and
went on from that stage with the same inputs. The command took 65 minutes, and the project's own scripts
after it a few more. The last line read::

    SIGNOFF PASS myeik_fme_1_2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The command added the rows of ``myeik_fme_1_2`` to ``runs/signoff.csv``. Timing and power rest on the
macros' typical-only views, which sign-off derates by 10%, so those figures are estimates.

Figures
-------

==========================  ==================  ==================
Figure                      ``signoff_05``      ``signoff_06``
                            (release 1.1)       (release 1.2)
==========================  ==================  ==================
verdict                     PASS                PASS
power at the workload       93.58 mW            87.00 mW
clock network               17.32 mW            11.21 mW
registers                   17.98 mW            17.99 mW
combinational               9.81 mW             9.38 mW
macros                      48.48 mW            48.42 mW
leakage                     3.09 mW             3.04 mW
setup slack, SS             +10.9 ps            +18.4 ps
hold slack, FF              +5.3 ps             +8.6 ps
placed cells                94,922              97,409
cell area                   16,634.4 um2        16,587.8 um2
wire length                 1,036 mm            1,008 mm
IR drop, worst rail         1.90% (VDD)         1.06% (VDD)
clock skew, latency         45 ps, 321 ps       60 ps, 290 ps
port registers off the      33 ps (``tck``)     26 ps
mean, worst
clock pin slew, TT          38.0 ps             39.8 ps
SLVT share of cells         11.7%               7.8%
memory BIST                 12,806 cycles       12,806 cycles
coverage, lines/branches    99.6%, 99.1%        99.6%, 99.1%
mutants, all/control        28/30, 18/20        28/30, 18/20
==========================  ==================  ==================

The release's goals held::

    power_mw 87.004 (at most 88.9)
    setup_slack_ns 0.018429 (at least 0.01)
    hold_slack_ns 0.008622 (at least 0.005)

Power fell 6.58 mW, 7.0%, almost all in the clock network (6.11 mW) and the logic (0.43 mW); the registers'
own clock energy and the macros stayed. Leakage moved 0.05 mW.

Worst paths by class
--------------------

``runs/signoff_06_paths.txt`` lists the ten worst setup endpoints at SS and hold endpoints at FF of each mode.
The worst ten of ``func``, ``capture`` and ``mbist`` are event bus inputs on both sides: setup +18.4 to
+19.5 ps and hold +8.6 to +8.7 ps, against +10.9 ps and +5.3 ps on release 1.1. A corner a session, the flow's
port check had read +16.3 ps and +11.6 ps on the same layout. In ``shift`` the worst hold is +8.6 ps at FF.

Excerpts of the report::

    PASS  frozen       4 of 4 items passed, 545 s
    PASS  equiv        6 of 6 items passed, 555 s
    PASS  gatesim      24 of 24 items passed, 1372 s
    PASS  power        5 of 5 items passed, 1603 s
            total 87 mW on the run test=workload, mode func, corner TT
    PASS  ir           2 of 2 items passed, 1916 s
            drop/VDD 1.0616 % (at most 2.4), 7.43 mV at clkbuf_leaf_25_clk (71.415, 87.21)
    PASS  slack        78 of 78 items passed, 2037 s
    PASS  routing      6 of 6 items passed, 3309 s
    PASS  clocks       44 of 44 items passed, 3895 s
    PASS  goals        8 of 8 items passed, 0 s

The frozen table found no change of the ports, pins, pin order or outline against release 1.1's final DEF.
The mutant check listed the survivors 1, 27, 97 and 105, as on release 1.1 (28 of 30, 18 of 20).

The own scripts then passed on the same layout: scan shift through all 32 chains, no unknown control output
after any reset, chain balance (0.06%) and lockups, SLVT 7.8% of 97,409 cells, the layout and clock
figures, and macro power (22 macros, 48.4 mW).

What was not run
----------------

Everything that the command runs ran. DRC ran on the 139 of 693 windows that the command samples at this
size. The rtl check proved 25,375 of 25,620 registers' next states and rests the rest on random cycles, as
for 1.0 and 1.1. Not checked: any behaviour of the typical-only macro views at other corners.
