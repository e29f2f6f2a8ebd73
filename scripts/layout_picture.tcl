# Layout picture

source [file join [file dirname [info script]] .. flow settings.tcl]
set build $::env(LAYOUT_DIR)

# Read the placed design
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $build/8_detail_place.def

# Draw cells, macros and pads without the grid or routing tracks
save_image -width 800 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Tracks/Pref false} \
    -display_option {{Tracks/Non Pref} false} \
    $build/layout.png
puts "layout picture: $build/layout.png"
