signoff_05: whole sign-off of release 1.1 from a clean checkout, SIGNOFF PASS
=============================================================================

The whole sign-off command ran with ``--record`` on the ECO's configuration ``signoff/myeik_fme_eco1.toml``
at commit 02e0ed6, built from a clean checkout with ``make signoff SIGNOFF_ARGS=--record``: release 1.0's
layout by ``make gds``, then ``make eco`` on it. Both layouts came out bit for bit like those of the working
tree (``6_final.def`` sha256 ``6ee2fb1c24123602`` for 1.0, ``261e49c621a05eb4`` for the ECO). The build took
12 minutes, and the command with the project's own scripts after it, on the same layout, 71 minutes. ``make ci``
ran on another clean clone for the first half hour (``runs/ci_02.rst``). The last line read::

    SIGNOFF PASS myeik_fme_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The command added the rows of ``myeik_fme_eco1`` to ``runs/signoff.csv``. Timing and power rest on the
macros' typical-only views, which sign-off derates by 10%, so those figures are estimates.

Figures
-------

==========================  ==================  ==================
Figure                      ``signoff_04``      ``signoff_05``
                            (release 1.0)       (release 1.1)
==========================  ==================  ==================
verdict                     PASS                PASS
setup slack, SS             +10.8 ps            +10.9 ps
hold slack, FF              +5.4 ps             +5.3 ps
placed cells                94,911              94,922
cell area                   16,633.4 um2        16,634.4 um2
wire length                 1,036 mm            1,036 mm
power at the workload       93.6 mW             93.6 mW
IR drop, worst rail         1.90% (VDD)         1.90% (VDD)
clock skew, latency         45 ps, 321 ps       45 ps, 321 ps
SLVT share of cells         11.7%               11.7%
memory BIST                 12,806 cycles       12,806 cycles
coverage, lines/branches    99.6%, 98.9%        99.6%, 99.1%
mutants, all/control        28/30, 18/20        28/30, 18/20
ECO: added, removed,        -                   11, 0, 0, 0
resized, moved cells
ECO: nets routed again      -                   20
==========================  ==================  ==================

Setup at SS and hold at FF are those of 1.0 within 0.1 ps, and the worst ten endpoints of every mode are
still event bus inputs (``runs/signoff_05_paths.txt``). The ECO's goals, set from its stage's own count before
the run, held: 11 cells added against at most 11, none removed, resized or moved, and 20 nets routed again
against at most 24. The frozen table found no change of the ports, pins, pin order, outline, clock tree or the
placement of any base cell. Coverage of branches rose by 0.2 points with the bench run ``control_end``.

Excerpts of the report::

    PASS  frozen       6 of 6 items passed, 496 s
    PASS  equiv        6 of 6 items passed, 559 s
    PASS  rtl          7 of 7 items passed, 1078 s
    PASS  gatesim      24 of 24 items passed, 1091 s
    PASS  electrical   25 of 25 items passed, 2061 s
    PASS  slack        78 of 78 items passed, 2080 s
    PASS  ir           2 of 2 items passed, 3425 s
            drop/VDD 1.9001 % (at most 2.4), 13.3 mV at clkbuf_2_0_0_clk (89.64, 87.21)
    PASS  routing      6 of 6 items passed, 3794 s
    PASS  goals        10 of 10 items passed, 0 s
            cells_added 11 (at most 11)
            nets_rerouted 20 (at most 24)

The mutant check listed the survivors 1, 27, 97 and 105 (28 of 30, 18 of 20). Draw 105 holds
``track_enable`` at 1 in the start rule. After the ECO the tracking phase implies ``track_enable`` = 1, so
the mutant changes no output, but the command's proof did not decide it, and it stays a survivor.

The own scripts then passed on the same layout: scan shift through all 32 chains, no unknown control output
after any reset, chain balance (0.06%) and lockups, SLVT 11.7% of 94,922 cells, layout figures, and macro
power (22 macros, 48.5 mW).

What was not run
----------------

Everything that the command runs ran. DRC ran on the 139 of 693 windows that the command samples at this
size. The rtl check rests 247 of 80,298 compare points on 20,000 random cycles, as it did for 1.0. Not
checked: any behaviour of the typical-only macro views at other corners.
