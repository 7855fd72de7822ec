signoff_04: whole sign-off run from a clean checkout, SIGNOFF PASS
=================================================================

The whole sign-off command ran with ``--record`` on commit f3e76f7, built from a clean checkout with
``make signoff SIGNOFF_ARGS=--record``. Since `signoff_03 <signoff_03.rst>`_ the memory BIST runs in five
sessions (``runs/records_01.rst``), electrical repair sees the scan enable and test mode nets, and the stitch
stage keeps a repair buffer that stands alone at a port. The flow took 9 minutes, the command 62 minutes, and
the project's own scripts ran after it on the same layout. The last line read::

    SIGNOFF PASS myeik_fme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The command wrote ``runs/signoff.csv``. Timing and power rest on the macros' typical-only views, which
sign-off derates by 10%, so those figures are estimates.

Figures
-------

==========================  ==================  ==================  ==================
Figure                      ``signoff_02``      ``signoff_03``      ``signoff_04``
==========================  ==================  ==================  ==================
verdict                     PASS                FAIL (electrical)   PASS
setup slack, SS             0.0 ps              +9.8 ps             +10.8 ps
hold slack, FF              +4.4 ps             +7.1 ps             +5.4 ps
placed cells                99,355              95,236              94,911
hold buffers                11,448              2,942               3,285
cell area                   17,014.6 um2        16,783.0 um2        16,633.4 um2
wire length                 896 mm              1,108 mm            1,036 mm
power at the workload       94.0 mW             97.8 mW             93.6 mW
IR drop, worst rail         1.28%               1.52%               1.90% (VDD)
clock skew, latency         40 ps, 295 ps       -                   45 ps, 321 ps
SLVT share of cells         9.8%                -                   11.7%
memory BIST                 7,686 cycles        7,686 cycles        12,806 cycles
coverage, lines/branches    99.6%, 98.9%        99.6%, 98.9%        99.6%, 98.9%
mutants, all/control        27/30, 18/20        28/30, 18/20        28/30, 18/20
==========================  ==================  ==================  ==================

The hold buffers of ``signoff_02`` and ``signoff_03`` are counted in ``closure_01``. Those of ``signoff_04``
are the cells that ``scripts/unit_cells.py`` names as hold buffers in the final DEF.

Setup slack at SS is +10.8 ps in every mode, which meets the +10 ps that the closure work aimed at. The worst
ten setup endpoints of every mode are event bus inputs (+10.8 to about +12 ps), and so are the worst ten hold
endpoints at FF (+5.4 to +6.4 ps). The flow's final report read +8.3 ps of setup and +7.0 ps of hold on the
same layout, so sign-off read setup 2.5 ps better and hold 1.6 ps worse. The endpoints by class are in
``runs/signoff_04_paths.txt``. The worst IR drop moved to a VDD clock buffer near a macro corner, 13.3 mV,
still under the 2.4% limit.

Excerpts of the report::

    PASS  electrical   25 of 25 items passed, 1492 s
    PASS  slack        78 of 78 items passed, 1500 s
    PASS  ir           2 of 2 items passed, 1547 s
            drop/VDD 1.9001 % (at most 2.4), 13.3 mV at clkbuf_2_0_0_clk (89.64, 87.21)
    PASS  drc          3 of 3 items passed, 998 s
            note: the deck ran on 139 of the die's 693 windows; --seed draws others
    PASS  goals        5 of 5 items passed, 0 s

The own scripts then passed on the same layout: scan shift through all 32 chains, no unknown control output
after any reset, chain balance (0.06%) and lockups, SLVT 11.7% of 94,911 cells, layout figures, and macro
power (22 macros, 48.5 mW).

What was not run
----------------

Everything that the command runs ran. DRC ran on the 139 of 693 windows that the command samples at this
size. Not checked: the four-slice build, and any behaviour of the typical-only macro views at other corners.
The flow's slack of the twenty worst endpoints was compared with sign-off's for ``signoff_02`` in
``closure_01``, not again here.
