source [file join [file dirname [info script]] config.tcl]

# The picture is drawn from the final DEF, because the open tools cannot
# read the router's own database.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $layout_dir/6_final.def
set picture doc/layout.png
if {[info exists ::env(LAYOUT_PICTURE)]} {
    set picture $::env(LAYOUT_PICTURE)
}

# Cells are drawn one by one (the detailed view). The supply mesh and the
# signal wires are left out, since they would hide them, and the clock wires
# stay.
save_image -width 800 \
    -display_option {{Misc/Detailed view} true} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    $picture
