signoff_12: whole sign-off of release 1.7, SIGNOFF FAIL on the port skew
========================================================================

The whole sign-off command ran with ``--record`` on release 1.7's configuration ``signoff/myeik_fme_1_7.toml``
by ``make signoff RELEASE=1.7 SIGNOFF_ARGS=--record`` at commit b826d4d, in the clone beside the project's lock
that had built 1.7 from an empty build folder at commit 544cf51 (``runs/release17_02.rst``, ``6_final.def``
sha256 ``dfa2d62ba0464ec7``). The commits between change no input of the layout's stages: the make redid the
patched source, synthesis and the workload's activity, whose results came out the same, and reused every
layout stage. The make took 5,343 s, of which the command about 5,310 s. The project's own scripts did not
run, because the make stops where the command fails. The last line of the command read::

    SIGNOFF FAIL myeik_fme_1_7 (not signed off): 28 passed; failed: clocks; not applicable: antenna, rebuilt,
    levels, faults, record

The clocks check failed on the port skew at SS in three modes::

    fail port_skew/func/SS/clk: 0.032638 ns (at most 0.032), u_rob.response_data[96]$_DFF_P_/CLK at 0.3255, mean 0.2928; 4 of 916 port registers over

A register of the flow-table port takes its clock 32.6 ps after the mean of the 916 port registers, where
32 ps are allowed, and three more are over; 1.6's worst was 30.4 ps. Every other check passed, and the goals
check passed 8 of 8. No mend was tried here, and ``signoff/pending`` lists the three items. The
command added the figures of ``myeik_fme_1_7`` to ``runs/signoff.csv``, which a release run compares with.
Timing and power rest on the macros' typical-only views, which sign-off derates by 10%, so those figures are
estimates.

Two runs came before it, on the same layout. A release run of commit 6a3dc3f was stopped after 10 minutes,
since the configuration had no record yet and the record check would fail it (``run once with --record``), and
the command does not record in a release run. A whole run with ``--record`` of the same commit was stopped
after its crossings check had failed::

    FAIL  crossings    13 of 17 items passed, 478 s
            fail unlisted/func: 13 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_phase_ctrl.wrapped_q[0] (clk).
            fail other/rst_n: rst_n, u_phase_ctrl.cross_ack: matches no crossing that an earlier entry has not taken
            fail other/rst_n#3: u_phase_ctrl.bist_active_q, u_phase_ctrl.flush_req, u_phase_ctrl.held_q, u_phase_ctrl.pass_start, u_phase_ctrl.replay_end and 1 more: matches no crossing

The waivers of the core reset named the registers that the reset reaches in 1.6's synthesized netlist. In
1.7's, synthesized anew, the reset reaches ten flops of the phase controller and the BIST controller that
1.6's did not and no longer reaches seven that it did, although neither controller's RTL changed. Commit
b826d4d names 1.7's: the phase controller's busy, wrapped, flush-done and count-increment samples, the second
stage of its request synchronizer and the BIST controller's zeroing flag join the entry of the core flops,
whose reason holds for each, and ``core_ready``, which the register port reads through its synchronizer, gets
an entry of its own in place of ``cross_ack``'s. The crossings check alone then passed 17 of 17.

Figures
-------

==================================  ==================  ==================
Figure                              ``release_1_6``     ``signoff_12``
                                    (release 1.6)       (release 1.7)
==================================  ==================  ==================
verdict                             PASS (release)      FAIL (clocks)
replay entries a slice a cycle      1.00                1.00 (goal 0.99)
setup slack at SS                   +12.0 ps            +14.6 ps (goal +10)
hold slack at FF                    +6.1 ps             +5.5 ps (goal +5)
power at the workload               120.17 mW           120.21 mW
static IR drop, VDD                 1.20%               0.88% (limit 2.4)
cell area                           18,207.6 um2        19,501.7 um2
synthesized cells                   92,206              98,480
wire length                         1,143.0 mm          1,228.2 mm
memory BIST                         12,806 cycles       12,806 cycles
mutants, all and control            29/30, 18/20        29/30, 16/20
==================================  ==================  ==================

The worst ends at sign-off, from the command's reports::

    setup/func/SS  +14.6 ps  u_intake.pin_data[25]$_DFF_P_ (the event bus)
    hold/func/FF   +5.5 ps   u_intake.pin_data[60]$_DFF_P_ (the event bus)

Excerpts of the report::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 48 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 115 s
    PASS  structure    7 of 7 items passed, 118 s
    PASS  bench        17 of 17 items passed, 195 s
    PASS  design       14 of 14 items passed, 281 s
    PASS  frozen       4 of 4 items passed, 379 s
    PASS  coverage     3 of 3 items passed, 390 s
    PASS  mutants      2 of 2 items passed, 530 s
    PASS  equiv        6 of 6 items passed, 570 s
    PASS  rtl          7 of 7 items passed, 1070 s
    PASS  gatesim      24 of 24 items passed, 1507 s
    PASS  drc          3 of 3 items passed, 1595 s
    PASS  grid         7 of 7 items passed, 1647 s
    PASS  lvs          7 of 7 items passed, 1671 s
    PASS  power        5 of 5 items passed, 1965 s
    PASS  macros       15 of 15 items passed, 1969 s
    PASS  parasitics   3 of 3 items passed, 1991 s
    PASS  electrical   25 of 25 items passed, 1993 s
    PASS  slack        78 of 78 items passed, 2011 s
    PASS  corners      17 of 17 items passed, 2016 s
    PASS  crossings    17 of 17 items passed, 2035 s
    PASS  ir           2 of 2 items passed, 3552 s
    PASS  routing      6 of 6 items passed, 4162 s
    PASS  exceptions   3 of 3 items passed, 5305 s
    FAIL  clocks       41 of 44 items passed, 5308 s
    PASS  constrained  33 of 33 items passed, 5309 s
    PASS  sdc          40 of 40 items passed, 5310 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared

Mutants
-------

The draw left five survivors: draw 2 (``macro_addr[5]`` of bank 2 of slice 1 inverted, which has no port
behaviour, as in ``runs/bench_02.rst``), draw 99 (``decide_allocate`` stuck at 1 as the load of
``miss_index``) and draw 108 (``track_enable`` stuck at 1 in ``take_start``), which make the changes of draws 97
and 105 that ``make mutant-proofs`` proves equivalent, and draws 96 and 107, which take the replay op of one
bank out of its turn against waiting events (``record_waits`` inverted, and ``!harvest_scan`` inverted in it).
The bench of commit b826d4d had no sequence that holds that turn at the ports. The sequence ``replay_turns``
(``runs/release17_01.rst``), added by commits ab685b4 and 1e15e09, checks it on every bank. The command's bench
and mutant checks alone on commit 1e15e09 then read::

    PASS  bench        17 of 17 items passed, 191 s
    PASS  mutants      2 of 2 items passed, 635 s
            note: survivor 2 (all): ...fme_bitmap_bank.sv:201: g_slice[1].u_slice.g_bank[2].u_bank.macro_addr[5] inverted
            note: survivor 99 (control): ...fme_harvester_ship.sv:132: ...u_ship.decide_allocate stuck at 1 ...
            note: survivor 108 (control): ...fme_phase_ctrl.sv:170: u_phase_ctrl.track_enable stuck at 1 ...

with 29 of 30 and 18 of 20 caught. The whole run's bench is that of commit b826d4d; the next release run runs
the bench with ``replay_turns``.

Not run
-------

The release run, the test records (``make records``) and the hand-off views (``make handoff``) of 1.7's layout
were not made.
