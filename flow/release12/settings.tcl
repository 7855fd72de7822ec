# Release 1.2: a new layout of release 1.1's function in the same outline and
# pins, with the power plan of the specification (its clocking and power
# sections). These settings are read after flow/config.tcl by the 1.2 layout
# alone (release12.mk); releases 1.0 and 1.1 never read them.

# floorplan: the pins of release 1.1, which are those of 1.0, so that the
# block's abstract stays as chip integration holds it
set pin_table flow/release12/pins.txt

# port buffers in LVT, whose delay at SS is 1.8 times that at FF against 1.9
# for RVT, which leaves the event bus more of its setup budget
set port_buffer_cell BUFx4_ASAP7_75t_L

# scan stitching: the chain listing of this layout, beside release 1.0's
set scan_listing doc/scan_chains_1_2.rst

# clock tree: BUFx4 and BUFx8 below the root, and no dual-drive clock gates,
# whose clock pin takes 6.17 fF against 2.27 fF
set clock_buffer_cells {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}
lappend dont_use ICG*DC_ASAP7_*
set hold_margin 4

# routed repair: the last hold aim, and the share of the paths with slack
# beyond the setup margin that downsizing may take
set eco_hold_margin 6.5
set power_recovery_share 100

# The port budgets count from the mean clock arrival. A session with both
# corners reads it from one reference register for both, and on the event
# bus that reading parted from a session of one corner by up to 14 ps in
# trials. The routed repair checks these ports a corner a session, as
# sign-off does, and balances the event bus there.
set port_check_modes {func shift capture mbist}
set port_check_classes {
    event_bus {evt_valid evt_ready evt_data[*]}
    egress {eg_*}
    flow_table {ftm_*}
    scan {scan_in[*] scan_out[*]}
}
set port_check_setup_ps 10.0
set port_check_hold_ps 5.0
set port_balance_classes {event_bus}
set port_balance_guard_ps 1.5
set port_clock_uncertainty_ps {
    func {setup 19.2 hold 8.0}
    shift {setup 240.0 hold 8.0}
    capture {setup 19.2 hold 8.0}
    mbist {setup 19.2 hold 8.0}
}
