# Insertion delay and skew of each clock at the register and clock gate
# clock pins, one corner a session (CLOCK_LIBS, CLOCK_CORNER), on a database
# and its extracted wires, derates of the functional constraints included.
foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
}
read_db $::env(CLOCK_DB)
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SPEF)
set corner $::env(CLOCK_CORNER)
set out [open $::env(CLOCK_OUT) w]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    with_output_to_variable text {report_clock_latency -clock $clock -digits 2}
    set edge ""
    set found 0
    foreach line [split $text \n] {
        if {[regexp {^(rise|fall) -> } $line -> edge]} {
            continue
        }
        if {$edge eq "rise" && [regexp {^\s*([-\d.]+)\s+([-\d.]+) latency$} $line -> early late]} {
            puts $out "$clock $corner latency_min_ps $early"
            puts $out "$clock $corner latency_max_ps $late"
            incr found
        }
        if {$edge eq "rise" && [regexp {^\s*([-\d.]+) skew$} $line -> skew]} {
            puts $out "$clock $corner skew_ps $skew"
            incr found
        }
    }
    if {$found != 2} {
        close $out
        error "clock figures: the latency report of $clock was not read:\n$text"
    }
}
close $out
