release_1_7: release run of myeik_fme 1.7, SIGNOFF PASS
=======================================================

``make signoff RELEASE=1.7 SIGNOFF_ARGS=--release`` ran the sign-off command's release run on release 1.7's
configuration ``signoff/myeik_fme_1_7.toml`` at commit 4186621 with a clean working tree, in a checkout whose
build folder held the stages of layout C (``runs/release17_02.rst``) and of layout D, which the port clock
stage and the stages after it had rebuilt (``runs/release17_03.rst``). ``make release17`` found every stage's
inputs unchanged and built nothing before the command. The release bars allow nothing to stand open, and the
run compared its figures with the record of ``signoff_12`` in ``runs/signoff.csv``. The last line read::

    SIGNOFF PASS myeik_fme_1_7: 30 passed; not applicable: antenna, rebuilt, levels, faults

============================================  ==================  ===============================
Figure                                        Release run         Goal of the configuration
============================================  ==================  ===============================
setup slack, SS, every mode                   +15.3 ps            at least +10 ps
hold slack, FF, every mode                    +5.5 ps             at least +5 ps
replay from the log, entries a slice a cycle  1.00                at least 0.99
events, entries per slice, a cycle            1.00, 1.00          at least 0.99
memory BIST through the TAP                   12,806 cycles       at most 20,000
die area                                      68,260 um2          68,259 to 68,260 um2
frozen table against 1.4's floorplan          4 of 4, no change   ports, pins, pin order, outline
power at the workload's replay                120.21 mW           no goal
IR drop, worst rail                           0.95% (VSS)         at most 2.4%
placed cells                                  112,735             -
cell area                                     19,502 um2          -
wire length                                   1,228.2 mm          -
port registers off their mean, SS             8.9 ps              at most 32 ps
mutants, all and control                      29/30, 18/20        85% and 70%
goals                                         8 of 8              -
record                                        22 of 22 within 2%  -
============================================  ==================  ===============================

Timing and power rest on the macros' typical-only views, so they are estimates. The record check compared
setup at +15.3 ps with the recorded +14.6 ps of layout C, within its 12.8 ps, and every other figure within
2%.

Excerpts of the report::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 60 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 118 s
    PASS  structure    7 of 7 items passed, 134 s
    PASS  bench        17 of 17 items passed, 223 s
    PASS  design       14 of 14 items passed, 229 s
    PASS  frozen       4 of 4 items passed, 354 s
    PASS  coverage     3 of 3 items passed, 457 s
    PASS  mutants      2 of 2 items passed, 516 s
    PASS  equiv        6 of 6 items passed, 527 s
    PASS  rtl          7 of 7 items passed, 1480 s
    PASS  grid         7 of 7 items passed, 1822 s
    PASS  gatesim      24 of 24 items passed, 1826 s
    PASS  drc          3 of 3 items passed, 1931 s
    PASS  lvs          7 of 7 items passed, 1988 s
    PASS  crossings    17 of 17 items passed, 2219 s
    PASS  macros       15 of 15 items passed, 2295 s
    PASS  parasitics   3 of 3 items passed, 2404 s
    PASS  electrical   25 of 25 items passed, 2405 s
    PASS  slack        78 of 78 items passed, 2423 s
    PASS  corners      17 of 17 items passed, 2423 s
    PASS  power        5 of 5 items passed, 2616 s
    PASS  ir           2 of 2 items passed, 4704 s
    PASS  routing      6 of 6 items passed, 5313 s
    PASS  exceptions   3 of 3 items passed, 6558 s
    PASS  clocks       44 of 44 items passed, 6561 s
    PASS  constrained  33 of 33 items passed, 6562 s
    PASS  sdc          40 of 40 items passed, 6563 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s

The worst ends at sign-off, from the command's reports::

    setup/func/SS         +15.3 ps  evt_data[25] to u_intake.pin_data[25]$_DFF_P_/D
    output_setup/func/SS  +59.1 ps  u_intake.evt_ready$_DFF_P_ to evt_ready
    hold/func/FF          +5.5 ps   evt_data[60] to u_intake.pin_data[60]$_DFF_P_/D
    hold/func/SS          +13.7 ps  g_slice[0].u_slice.u_harvester.u_ship.slot_index[11][9]$_DFFE_PP_
                                    to g_slice[0].u_slice.u_harvester.u_ship.slot_valid[10]
    port_skew/func/SS/clk  8.9 ps   u_rob.response_data[87]$_DFF_P_/CLK at 301.8 ps, mean 292.8 ps, 0 of 916 over
    port_skew/func/FF/clk  13.0 ps  u_rob.response_data[87]$_DFF_P_/CLK at 189.4 ps, mean 176.4 ps, 0 of 916 over

The mutant draw left draws 2, 99 and 108 alone, as the sign-off command's bench and mutant checks on commit
1e15e09 had (``runs/signoff_12.rst``). The notes of the equivalence check say that 242 of 93,240 compare
points (``u_egress.eg_tuser`` and others) rest on 20,000 random cycles rather than a full proof; the
project's own proofs of the placed and final netlists (``make release17-equiv``) proved them equivalent to
the RTL (``runs/release17_03.rst``).

The own scripts after the command: scan shift through 32 chains over 1,191 shift cycles, the reset run (38,130
samples, none unknown), the chain check (934 to 935 flops, 0.07%, one lockup latch, the listing
``doc/scan_chains_1_7.rst`` equal to the layout), SLVT at 10.7% of 112,735 cells, utilization 68.6%, the
clock figures (8 of 8 rows) and the macro power check (22 macros, 58.4 mW), and ``own checks: every check
passed``. The command took 6,563 s, the whole make 111 minutes. The test records and the hand-off views ran
beside the command for part of it (``records_08``, ``handoff_09``).

What was not run
----------------

Everything that the command runs ran. The build folder was not empty at this commit: the stages up to the
event bus trim were those of layout C, built at commit 544cf51 in a clone with its own build folder and
moved to this checkout's build folder; their inputs had not changed, and the make took them as they stood.
After the run, ``.ci/run`` on a clean clone of commit 7bcbcf7, which changes no layout input of 4186621, with an
empty ``HOME``, built 1.7's layout from an empty build folder; its ``6_final.def`` has the same sha256,
``e9ae9cfd10f74e46``, and the run ended ``ci: every check passed`` in 106 minutes. The rebuilds of releases 1.0 to 1.6 from this commit were not run. The hand-off check fails
on the setup of ``eg_tready`` (``handoff_09``).
