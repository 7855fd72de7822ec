signoff_08: whole sign-off of release 1.4 from a clean checkout, SIGNOFF PASS
=============================================================================

The whole sign-off command ran with ``--record`` on release 1.4's configuration ``signoff/myeik_fme_1_4.toml``
at commit 096fbc2, built from a clean checkout with ``make signoff RELEASE=1.4 SIGNOFF_ARGS=--record``: the
patched sources of 1.1 and 1.4 and their synthesis, release 1.2 by ``make release12``, the spares of 1.3,
then the ECO of 1.4 on 1.3's routed layout with its spare list, spare check and port check. The three layouts
came out bit for bit like those of the working tree (``6_final.def`` sha256 ``8c45dbff99c4dcea`` for 1.2,
``b060c7ecd8155dbc`` for 1.3 and ``b0c6628944fc63f8`` for 1.4). The build took 22 minutes, the command 58 and
the project's own scripts after it 5 more, 81.6 minutes in all, at most 19.1 GB resident. The last line read::

    SIGNOFF PASS myeik_fme_1_4: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The command added the rows of ``myeik_fme_1_4`` to ``runs/signoff.csv``. The clean checkout lay outside the
folder that holds the lock, so the lock check found nothing to compare; ``signoff run
signoff/myeik_fme_1_4.toml --only lock`` in the working tree at the same commit passed it (2 of 2 items). A
first attempt of this run, at commit 331b337, was stopped when the machine ran out of memory in 1.2's routed
repair, because two partial sign-off runs shared the machine; it was started again from an empty clone.
Timing and power rest on the macros' typical-only views, which sign-off derates by 10%, so those figures
are estimates.

Figures
-------

==========================  ==================  ==================
Figure                      ``signoff_07``      ``signoff_08``
                            (release 1.3)       (release 1.4)
==========================  ==================  ==================
verdict                     PASS                PASS
power at the workload       87.01 mW            87.01 mW
clock network               11.21 mW            11.21 mW
registers                   18.00 mW            18.00 mW
combinational               9.38 mW             9.38 mW
setup slack, SS             +18.7 ps            +17.7 ps
hold slack, FF              +9.7 ps             +8.6 ps
placed cells                98,709              98,709
cell area                   16,717.4 um2        16,717.4 um2
cells added / removed /     1,300 / 0 / 0 / 0   0 / 0 / 0 / 0
resized / moved
nets rerouted               339                 24
router violations           0                   0
wire length                 1,009 mm            1,009.6 mm
IR drop, worst rail         1.06% (VDD)         1.06% (VDD)
clock skew, latency         60 ps, 290 ps       60 ps, 290 ps
port registers off the      26 ps               26 ps
mean, worst
clock pin slew, TT          39.8 ps             39.8 ps
SLVT share of cells         7.7%                7.7%
memory BIST                 12,806 cycles       12,806 cycles
coverage, lines/branches    99.6%, 99.1%        99.6%, 99.1%
mutants, all/control        28/30, 18/20        28/30, 18/20
==========================  ==================  ==================

The release's goals held::

    power_mw 87.009 (at most 87.4)
    setup_slack_ns 0.017678 (at least 0.01)
    hold_slack_ns 0.008612 (at least 0.005)
    cells_added 0 (at most 0)
    cells_removed 0 (at most 0)
    cells_resized 0 (at most 0)
    cells_moved 0 (at most 0)

The frozen table found no change of ports, pins, pin order, outline or base layers against release 1.3's
final DEF. The 24 nets rerouted are the nets whose pins the ECO changed (``eco_02``). Setup and hold moved by
-1.0 and -1.1 ps on the event bus inputs, which the ECO does not touch, and returned to release 1.2's
figures (``signoff_06``: +18.4 and +8.6 ps); the port check a corner a session shows the same even shift at
every port group, and its cause was not traced.

Worst paths by class
--------------------

``runs/signoff_08_paths.txt`` lists the ten worst setup endpoints at SS and hold endpoints at FF of each mode.
The worst ten of ``func``, ``capture`` and ``mbist`` are event bus inputs on both sides: setup from +17.7 ps
and hold from +8.6 ps, in ``shift`` too. None of the ECO's registers is among them. Excerpts of the report::

    PASS  frozen       5 of 5 items passed, 420 s
    PASS  equiv        6 of 6 items passed, 466 s
    PASS  mutants      2 of 2 items passed, 480 s
    PASS  rtl          7 of 7 items passed, 984 s
    PASS  power        5 of 5 items passed, 1399 s
            total 87.01 mW on the run test=workload, mode func, corner TT
    PASS  slack        78 of 78 items passed, 1431 s
    PASS  ir           2 of 2 items passed, 2787 s
            drop/VDD 1.0616 % (at most 2.4), 7.43 mV at clkbuf_leaf_25_clk (71.415, 87.21)
    PASS  routing      6 of 6 items passed, 3171 s
    PASS  clocks       44 of 44 items passed, 3418 s
    PASS  goals        12 of 12 items passed, 0 s

The project's own scripts passed on the same layout: 32 chains shift, no unknown control output after any
reset, the 104 spare registers out of the chains, SLVT 7.7%, utilization 64.4%, and the macros' power within
their specified figures.

What was not run
----------------

Everything that the command runs ran, but the lock check, as above. DRC ran on the 139 of 693 windows that the
command samples at this size, and 135,261 markers in 16 rules that stock blocks break too were not judged. The
rtl check rests 245 of its 80,298 compare points on 20,000 random cycles, as in ``signoff_07``. The mutant
check passed with the survivors 2, 28, 97 and 105 that ``runs/bench_05.rst`` names.
