signoff_07: whole sign-off of release 1.3 from a clean checkout, SIGNOFF PASS
=============================================================================

The whole sign-off command ran with ``--record`` on release 1.3's configuration ``signoff/myeik_fme_1_3.toml``
at commit f71b504, built from a clean checkout with ``make signoff RELEASE=1.3 SIGNOFF_ARGS=--record``: the
ECO's synthesis, release 1.2 by ``make release12`` (whose final DEF the frozen table starts from), then the
spares by ``make release13-spares``. Both layouts came out bit for bit like those of the working tree
(``6_final.def`` sha256 ``8c45dbff99c4dcea`` for 1.2 and ``b060c7ecd8155dbc`` for 1.3). The build took 23
minutes, the command 52 and the project's own scripts after it one more. The last line read::

    SIGNOFF PASS myeik_fme_1_3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The command added the rows of ``myeik_fme_1_3`` to ``runs/signoff.csv``. Timing and power rest on the
macros' typical-only views, which sign-off derates by 10%, so those figures are estimates.

Figures
-------

==========================  ==================  ==================
Figure                      ``signoff_06``      ``signoff_07``
                            (release 1.2)       (release 1.3)
==========================  ==================  ==================
verdict                     PASS                PASS
power at the workload       87.00 mW            87.01 mW
clock network               11.21 mW            11.21 mW
registers                   17.99 mW            18.00 mW
combinational               9.38 mW             9.38 mW
macros                      48.42 mW            48.42 mW
leakage                     3.04 mW             3.04 mW
setup slack, SS             +18.4 ps            +18.7 ps
hold slack, FF              +8.6 ps             +9.7 ps
placed cells                97,409              98,709
placed cells, no spares     97,409              97,409
cell area                   16,587.8 um2        16,717.4 um2
wire length                 1,008 mm            1,009 mm
IR drop, worst rail         1.06% (VDD)         1.06% (VDD)
clock skew, latency         60 ps, 290 ps       60 ps, 290 ps
port registers off the      26 ps               26 ps
mean, worst
clock pin slew, TT          39.8 ps             39.8 ps
SLVT share of cells         7.8%                7.7%
memory BIST                 12,806 cycles       12,806 cycles
coverage, lines/branches    99.6%, 99.1%        99.6%, 99.1%
mutants, all/control        28/30, 18/20        28/30, 18/20
==========================  ==================  ==================

The release's goals held::

    power_mw 87.008 (at most 87.4)
    setup_slack_ns 0.018668 (at least 0.01)
    hold_slack_ns 0.009684 (at least 0.005)
    cells_added 1300 (at most 1300)
    cells_removed 0 (at most 0)
    cells_resized 0 (at most 0)
    cells_moved 0 (at most 0)

The frozen table found no change of ports, pins, pin order, outline or placement against release 1.2's final
DEF, and no change of the clock tree but the 104 spare registers, which its exception names. The router took
up 339 nets of 1.2 again around the new tie nets, which moved setup by +0.3 ps and hold by +1.1 ps on the
event bus. Power rose 0.004 mW.

Worst paths by class
--------------------

``runs/signoff_07_paths.txt`` lists the ten worst setup endpoints at SS and hold endpoints at FF of each mode.
The worst ten of ``func``, ``capture`` and ``mbist`` are event bus inputs on both sides: setup +18.7 to
+19.7 ps and hold from +9.7 ps, in ``shift`` too. Excerpts of the report::

    PASS  frozen       7 of 7 items passed, 365 s
            note clock_tree: frozen.except allows 104 changes
    PASS  equiv        6 of 6 items passed, 521 s
    PASS  power        5 of 5 items passed, 1112 s
            total 87.01 mW on the run test=workload, mode func, corner TT
    PASS  ir           2 of 2 items passed, 1494 s
            drop/VDD 1.0616 % (at most 2.4), 7.43 mV at clkbuf_leaf_25_clk (71.415, 87.21)
    PASS  slack        78 of 78 items passed, 1406 s
    PASS  routing      6 of 6 items passed, 2752 s
    PASS  clocks       44 of 44 items passed, 3094 s
    PASS  goals        12 of 12 items passed, 0 s

The equivalence check proved the final netlist with its spares against the synthesized netlist of the
patched RTL (25,621 registers' next states, 670 outputs, 2,812 macro inputs), and the rtl check against the
patched RTL, as for 1.2. The mutant check listed the survivors 1, 27, 97 and 105, as on release 1.2;
``bench_02`` names each with its verdict.

The own scripts then passed on the same layout: scan shift through all 32 chains with the 104 spare
registers out of them, no unknown control output after any reset, chain balance (0.06%) and lockups, SLVT
7.7% of 98,709 cells, the layout and clock figures, and macro power (22 macros, 48.4 mW).

What was not run
----------------

Everything that the command runs ran. DRC ran on the 139 of 693 windows that the command samples at this
size. The rtl check proved 25,375 of 25,620 registers' next states and rests the rest on random cycles, as
for 1.0 to 1.2. Not checked: any behaviour of the typical-only macro views at other corners. The release run
of 1.3 has not been made yet.
