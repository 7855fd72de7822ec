signoff_11: release run of release 1.6 at commit 2fc8570, SIGNOFF FAIL on the release's hold goal
==================================================================================================

``make signoff RELEASE=1.6 SIGNOFF_ARGS=--release`` ran in a fresh clone of commit 2fc8570 beside the
project's lock. The clone's build folder was empty: the make built 1.6's source, synthesis, activity and
layout with the spare plan's radius fix, the event bus trim and the frozen table on 1.4's committed
floorplan (``release16_02``), and then the command. A first start with ``--record`` as well was refused by
the command (releases compare with the record and cannot write it); the run below is the second start, on
the layout that the first had built. The last line read::

    SIGNOFF FAIL myeik_fme_1_6 (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt,
    levels, faults

Every check but the goals passed, among them frozen (4 of 4, against ``signoff/frozen/release_1_4.def``),
crossings (17 of 17), mutants (29 of 30 and 18 of 20), gatesim (24 of 24), slack (78 of 78), clocks (44 of
44, the port registers within 30.4 ps of their mean against 32 ps), ir and the record (22 of 22 figures
within 2% of ``signoff_10``'s). The goals check passed 7 of 8::

    setup_slack_ns  0.011955 (at least 0.01)   pass
    hold_slack_ns   0.002528 (at least 0.005)  fail

The worst hold ends at FF, from the command's reports (``timing/func/FF/hold.rpt``, the same in every
mode)::

    +2.5 ps  u_reg_port.clockgate$_4/ENA            reg_req through its port buffer to the clock gate
    +4.8 ps  u_egress.s0_data[182]$_DFFE_PP_/SI     a scan input from u_egress.g_lane[0].u_lane.slot[4][64]
    +6.2 ps  u_intake.pin_data[28]$_DFF_P_/D        the event bus

and the worst setup end at SS was ``g_slice[0].u_slice.u_harvester.g_found[3].count[2]`` at +12.0 ps, with
the event bus's worst at +12.8 ps (``pin_data[86]``). The event bus now meets both of the release's goals.

==================================  ==================  ==================
Figure                              ``signoff_10``      ``signoff_11``
==================================  ==================  ==================
setup at SS (goal +10 ps)           +3.8 ps             +12.0 ps
hold at FF (goal +5 ps)             +0.7 ps             +2.5 ps, fail
power at the workload's replay      119.99 mW           120.17 mW
static IR drop (limit 2.4%)         0.73%               1.20%
placed cells                        107,970             107,988
cell area                           18,206 um2          18,207.5 um2
wire length                         1,140.3 mm          1,143.0 mm
port registers off the mean         29.6 ps             30.4 ps
mutants, all and control            29/30, 18/20        29/30, 18/20
==================================  ==================  ==================

Diagnosis
---------

The two ends under the goal were above the flow's aims by its own readings: the finishing stage's session of
both corners read +6.8 ps of hold at worst. A session of one corner of the router read the clock gate at
+2.94 ps, because in a session of both corners the register port's budget counts from another reference
register, and the routed repair pads to the aim in such a session. The scan input read +8.9 ps a corner a
session in the router on its own extraction, 4.1 ps above the command's reading, with the same clock
reconvergence credit. OpenROAD's timer, on its own extraction of the final DEF with the same rules and via
resistances, a mode and a corner a session, read 2.528, 4.826 and 6.199 ps at the three ends, the
command's figures. The fix is the hold margin stage of ``flow/release16/margin.tcl`` (commit 74a9a6f),
which reads hold so and pads only the ends under 6 ps.

The command took 4,380 s. Releases 1.0 and 1.1 were rebuilt from commit 2fc8570 in a second clone beside
it (``make gds``, then ``make eco``), bit for bit (``6_final.def`` sha256 ``6ee2fb1c24123602`` and
``261e49c621a05eb4``). A rebuild of releases 1.2 to 1.4 in the same clone was killed by the kernel for want
of memory in 1.2's routed repair while the command ran, and was not run again.
