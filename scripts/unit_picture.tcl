# Placement picture by unit

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings/kit.tcl
source $root/flow/settings/floorplan.tcl
set platform $::env(PLATFORM_DIR)
set image $::env(UNIT_IMAGE)
set resolution [expr {[info exists ::env(UNIT_RESOLUTION)] ? $::env(UNIT_RESOLUTION) : 0.15}]

# Read the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro [list $deskew_macro $store_macro] {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)
puts "unit_picture: read $::env(LAYOUT_DEF)"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set picture unit_picture

# Colour the cells by unit
source $root/scripts/unit_colors.tcl

# Write the legend below the die. Labels are sized in pixels, so their spacing follows the resolution.
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set pixel [expr {$resolution / 0.1}]
foreach line [list $lane_legend $unit_legend] y [list [expr {-3.0 * $pixel}] [expr {-8.0 * $pixel}]] {
    set x 2.0
    foreach {label color} $line {
        gui::add_label $x $y "\u25a0" "top left" $color 14
        gui::add_label [expr {$x + 2.5 * $pixel}] $y $label "top left" white 14
        set x [expr {$x + (6.0 + 1.05 * [string length $label]) * $pixel}]
    }
}

# Save the picture without nets and names
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
save_image -area [list 0 [expr {-11.0 * $pixel}] $die_width $die_height] -resolution $resolution $image
puts "unit_picture: saved $image"
