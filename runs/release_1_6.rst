release_1_6: release run of myeik_fme 1.6, SIGNOFF PASS
=======================================================

``make signoff RELEASE=1.6 SIGNOFF_ARGS=--release`` ran the sign-off command's release run on release 1.6's
configuration ``signoff/myeik_fme_1_6.toml`` at commit c5144e0, in the clone beside the project's lock that
had made the release run of commit 2fc8570 (``signoff_11``) from an empty build folder. Between the two the
clone took commits 74a9a6f to c5144e0, which add the hold margin stage (``runs/release16_02.rst``); ``make
release16`` then redid the hold margin, finishing and GDS stages, whose inputs had changed, and reused every
earlier stage, whose inputs had not, and ``make signoff`` built nothing more before the command. The
release bars allow nothing to stand open, and the run compared its figures with the record of ``signoff_10``
in ``runs/signoff.csv``. The last line read::

    SIGNOFF PASS myeik_fme_1_6: 30 passed; not applicable: antenna, rebuilt, levels, faults

============================================  ==================  ===============================
Figure                                        Release run         Goal of the configuration
============================================  ==================  ===============================
setup slack, SS, every mode                   +12.0 ps            at least +10 ps
hold slack, FF, every mode                    +6.1 ps             at least +5 ps
replay from the log, entries a slice a cycle  1.00                at least 0.99
events, entries per slice, a cycle            1.00, 1.00          at least 0.99
memory BIST through the TAP                   12,806 cycles       at most 20,000
die area                                      68,260 um2          68,259 to 68,260 um2
frozen table against 1.4's floorplan          4 of 4, no change   ports, pins, pin order, outline
power at the workload's replay                120.17 mW           no goal
IR drop, worst rail                           1.20% (VDD)         at most 2.4%
placed cells                                  107,990             -
cell area                                     18,207.6 um2        -
wire length                                   1,143.0 mm          -
port registers off their mean                 30.4 ps             at most 32 ps
mutants, all and control                      29/30, 18/20        85% and 70%
goals                                         8 of 8              -
record                                        22 of 22 within 2%  -
============================================  ==================  ===============================

Timing and power rest on the macros' typical-only views, so they are estimates.

Excerpts of the report::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 36 s
    PASS  structure    7 of 7 items passed, 58 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 117 s
    PASS  bench        17 of 17 items passed, 163 s
    PASS  design       14 of 14 items passed, 243 s
    PASS  frozen       4 of 4 items passed, 277 s
    PASS  crossings    17 of 17 items passed, 308 s
    PASS  coverage     3 of 3 items passed, 324 s
    PASS  equiv        6 of 6 items passed, 432 s
    PASS  lvs          7 of 7 items passed, 571 s
    PASS  rtl          7 of 7 items passed, 815 s
    PASS  gatesim      24 of 24 items passed, 1146 s
    PASS  grid         7 of 7 items passed, 1201 s
    PASS  drc          3 of 3 items passed, 1262 s
    PASS  mutants      2 of 2 items passed, 1303 s
    PASS  power        5 of 5 items passed, 1498 s
    PASS  macros       15 of 15 items passed, 1513 s
    PASS  parasitics   3 of 3 items passed, 1712 s
    PASS  electrical   25 of 25 items passed, 1712 s
    PASS  corners      17 of 17 items passed, 1719 s
    PASS  slack        78 of 78 items passed, 1721 s
    PASS  ir           2 of 2 items passed, 1762 s
    PASS  routing      6 of 6 items passed, 3544 s
    PASS  exceptions   3 of 3 items passed, 4371 s
    PASS  constrained  33 of 33 items passed, 4373 s
    PASS  clocks       44 of 44 items passed, 4373 s
    PASS  sdc          40 of 40 items passed, 4375 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s

The worst ends at sign-off, from the command's reports::

    setup/func/SS  +12.0 ps  g_slice[0].u_slice.u_harvester.g_found[3].count[2]$_DFF_P_
    setup/func/SS  +12.8 ps  u_intake.pin_data[86]$_DFF_P_ (the event bus's worst)
    hold/shift/FF  +6.1 ps   u_tap.held_first_fail[3]$_DFFE_PP_
    hold/func/FF   +6.2 ps   u_intake.pin_data[28]$_DFF_P_ (the event bus's worst)

The own scripts after the command: scan shift through 32 chains over 1,121 shift cycles, the reset run (38,130 samples, none
unknown), the chain check (864 to 865 flops, 0.09%, one lockup latch, the listing ``doc/scan_chains_1_6.rst``
equal to the layout), SLVT at 11.9% of 107,990 cells, utilization 66.6%, the clock figures and the macro power
check (22 macros, 58.7 mW), and ``own checks: every check passed``. The command took 4,375 s, the whole make
from the command's start about 77 minutes. The test records and the hand-off views ran beside the command
for part of it (``records_07``, ``handoff_07``).

The two ends that failed the hold goal in ``signoff_11`` took a hold cell each from the hold margin stage and
no longer appear among the worst. The register port's clock gate and the egress's scan input were the only
ends under 5 ps there, and the design's worst hold is now +6.1 ps, 1.1 ps above the goal.

What was not run
----------------

Everything that the command runs ran. The build folder was not empty at this commit: the stages before the
hold margin stage were those that the clone had built from an empty folder at commit 2fc8570, which the make
took as they stood because their inputs had not changed. The rebuilds of releases 1.2 to 1.5 from this commit
were not run; 1.0 and 1.1 were rebuilt bit for bit from 2fc8570 (``signoff_11``). The test records and the
hand-off views were made from the same layout beside this run (``records_07``, ``handoff_07``), not by it,
and the hand-off check fails on the setup of ``eg_tready``.
