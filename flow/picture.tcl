# Layout picture

source flow/settings/common.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $macro_view_dir/$master.lef
}
read_def $::env(PLACED_DEF)

# Draw the cell density over the macros and pins, without taps and supply wires
save_image -width 800 \
    -display_option {Instances/Physical/* false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Heat Maps/Placement Density} true} \
    $::env(PICTURE)
