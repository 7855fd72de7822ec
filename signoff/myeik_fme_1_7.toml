include = "signoff/myeik_fme.limits.toml"
design = "build/release17/source/design.json"
patience = 3

# Release 1.7 keeps events going in through a replay that reads its log: the
# RTL with 1.1's, 1.4's, 1.6's and 1.7's patches, synthesized anew and laid
# out by release 1.6's flow, in 1.4's outline, ports, pins and pin order.
[files]
synth = "build/release17/synth/myeik_fme.v"
def = "build/release17/layout/6_final.def"
gds = "build/release17/layout/6_final.gds"

# The abstract of release 1.4 stands: its floorplan, written from 1.4's final
# layout by scripts/abstract_def.py (make abstract-1-4). The base layers are
# new.
[frozen]
start = "signoff/frozen/release_1_4.def"
keep = ["ports", "pins", "pin_order", "outline"]

# the release's own goals, set before its sign-off run
[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.005

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, so the synthesized netlist and the RTL have none"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latch where a scan chain passes from the reg_clk flops to the tck flops"

[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has a writable field above bit 15, so the upper half of the write data is ignored"

# crossings between the three clocks and from the reset pins
[[crossing]]
scheme = "reset"
modes = ["func", "mbist"]
from = ["rst_n"]
to = ["u_core_reset_sync.meta_n", "u_core_reset_sync.release_n"]
reason = "the core reset is asserted asynchronously and released through two stages"

[[crossing]]
scheme = "reset"
modes = ["func", "mbist"]
from = ["reg_rst_n"]
to = ["u_port_reset_sync.meta_n", "u_port_reset_sync.release_n"]
reason = "the register-port reset is asserted asynchronously and released through two stages"

[[crossing]]
scheme = "reset"
modes = ["func", "mbist"]
from = ["trst_n"]
to = ["u_tap_reset_sync.meta_n", "u_tap_reset_sync.release_n"]
reason = "the TAP reset is asserted asynchronously and released to the data registers through two stages"

[[crossing]]
scheme = "other"
modes = ["func", "mbist"]
from = ["trst_n"]
to = ["u_tap.instruction", "u_tap.state"]
reason = "1149.1 clears the TAP state and instruction registers asynchronously; the integration notes require trst_n to rise at least half a tck period before the first rising tck edge at which tms is 0, and until that edge the next state is Test-Logic-Reset, the reset value, so no register changes at the release"

[[crossing]]
scheme = "other"
modes = ["func", "mbist"]
from = ["rst_n"]
to = ["u_phase_ctrl.core_ready"]
reason = "the core reset clears the ready level through its synchronous reset, and a flop that samples the edge settles in reset, because the reset stays asserted for at least two more clock edges; the register port reads the level only through its own two-stage synchronizer, listed below, and refuses core accesses while it reads 0"

[[crossing]]
scheme = "other"
modes = ["func", "mbist"]
from = ["rst_n"]
to = ["u_mbist_ctrl.busy", "u_mbist_ctrl.done", "u_mbist_ctrl.refused", "u_mbist_ctrl.fail", "u_mbist_ctrl.first_fail", "u_mbist_ctrl.cycles"]
reason = "the core reset clears the BIST status and result together; the TAP reads the levels through its synchronizers and loads the result once, as the synchronized done rises, so until the synchronizers take the cleared levels it shows the last finished run, and then busy, done and refused 0"

[[crossing]]
scheme = "other"
modes = ["func", "mbist"]
from = ["rst_n"]
to = ["g_slice*", "u_egress.*", "u_intake.*", "u_rob.*", "u_phase_ctrl.busy_q", "u_phase_ctrl.drop_count", "u_phase_ctrl.drop_inc_q", "u_phase_ctrl.epoch", "u_phase_ctrl.event_count", "u_phase_ctrl.event_inc_q", "u_phase_ctrl.flush_done_q", "u_phase_ctrl.held_armed", "u_phase_ctrl.miss_count", "u_phase_ctrl.miss_inc_q", "u_phase_ctrl.pass_count", "u_phase_ctrl.phase", "u_phase_ctrl.replay_count", "u_phase_ctrl.replay_start", "u_phase_ctrl.settle", "u_phase_ctrl.ship_count", "u_phase_ctrl.ship_inc_q", "u_phase_ctrl.step", "u_phase_ctrl.track_enable", "u_phase_ctrl.u_req_sync.meta", "u_phase_ctrl.u_req_sync.q", "u_phase_ctrl.wrapped_last", "u_phase_ctrl.wrapped_q", "u_mbist_ctrl.active", "u_mbist_ctrl.address", "u_mbist_ctrl.bist_bus", "u_mbist_ctrl.drain", "u_mbist_ctrl.element", "u_mbist_ctrl.group_select", "u_mbist_ctrl.run_cycles", "u_mbist_ctrl.run_fail", "u_mbist_ctrl.run_first_fail", "u_mbist_ctrl.second", "u_mbist_ctrl.state", "u_mbist_ctrl.zeroing", "u_mbist_ctrl.zeroing_done"]
reason = "the core reset asserted at its pin clears its synchronizer at once, which drives the synchronous resets of these core flops; a flop that samples the edge settles in reset, because the reset stays asserted for at least two more clock edges, and the release is synchronous; no other clock reads these flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist_ctrl.busy", "u_mbist_ctrl.done", "u_mbist_ctrl.refused", "u_phase_ctrl.core_ready", "u_phase_ctrl.cross_ack", "u_reg_port.cross_req", "u_tap.mbist_ctrl[0]"]
reason = "levels of the register-port handshake, the core's ready level, the BIST start and the BIST status, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.cross_addr", "u_reg_port.cross_wdata", "u_reg_port.cross_write"]
reason = "held stable by the register port while its request level is high; the core acts on them only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_phase_ctrl.cross_rdata"]
reason = "held stable by the core while its acknowledge level is high; the register port captures it only after the synchronized acknowledge rises"

[[crossing]]
scheme = "qualified"
from = ["u_mbist_ctrl.fail", "u_mbist_ctrl.first_fail", "u_mbist_ctrl.cycles"]
reason = "held stable by the BIST controller while done is high; the TAP captures them only while the synchronized done is high"
