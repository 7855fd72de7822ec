foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
read_db $::env(POWER_DB)
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(POWER_SPEF)
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)

set out [open $::env(POWER_OUT) w]

# pins whose activity the simulation gave
with_output_to_variable text {report_activity_annotation}
puts $out "annotation"
puts $out $text

# groups, then the collars alone
with_output_to_variable text {report_power -format json -digits 6}
puts $out "groups"
puts $out $text

with_output_to_variable text {report_power -instances [get_cells -hierarchical *u_collar.*] -format json -digits 6}
puts $out "collars"
puts $out $text
close $out
