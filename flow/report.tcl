source [file join [file dirname [info script]] config.tcl]

# The picture is drawn from the placed DEF, because the open tools cannot
# read the router's own database.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $layout_dir/3_place.def

# Cells are drawn one by one (the detailed view), and the supply mesh is left
# out, since it would hide them.
save_image -width 800 \
    -display_option {{Misc/Detailed view} true} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    doc/layout.png
