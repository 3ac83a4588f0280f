# Unit colours of the layout pictures

# Number the tile columns from the west
set lane_x {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $deskew_macro} continue
    if {![regexp {^([^.\\\[]+)\\?\[([0-9]+)\\?\]\.} [$inst getName] -> lane_base lane]} {
        error "$picture: [$inst getName] lies in no lane scope"
    }
    set x [[$inst getBBox] xMin]
    if {![dict exists $lane_x $lane] || $x < [dict get $lane_x $lane]} {
        dict set lane_x $lane $x
    }
}
if {[dict size $lane_x] != $lane_count} {
    error "$picture: [dict size $lane_x] lanes hold deskew memories, $lane_count expected"
}
set column_x [lsort -integer -unique [dict values $lane_x]]
dict for {lane x} $lane_x {
    dict set lane_column $lane [lsearch -exact $column_x $x]
}
puts "$picture: $lane_count lanes in [llength $column_x] tile columns"

# Pick a highlight group for each unit. The viewer has only eight (green, yellow, cyan, magenta, red, dark green,
# dark magenta, blue), so the short column shares the first column's green over 100 um away, and the GMP engine
# is drawn as orange marks.
set column_groups {0 4 7 0}
set units [list \
    u_lane_reorder 2 reorder cyan \
    u_block_packer 6 packer dark_magenta \
    u_payload_store 1 store yellow \
    u_gmp_placer 3 placer magenta \
    $register_file_scope 5 "register file" dark_green \
    u_gmp_engine mark "GMP engine" orange]

# Colour the lanes by column and the units
set counts {}
set marks {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^([^.\\\[]+)\\?\[([0-9]+)\\?\]\.} $name -> base lane] && $base eq $lane_base} {
        set column [dict get $lane_column $lane]
        gui::highlight_inst $name [lindex $column_groups [expr {min($column, [llength $column_groups] - 1)}]]
        dict incr counts "lanes, column [expr {$column + 1}]"
        continue
    }
    set scope [lindex [split $name .] 0]
    foreach {unit group label color} $units {
        if {$scope ne $unit} continue
        if {$group eq "mark"} {
            lappend marks $inst
        } else {
            gui::highlight_inst $name $group
        }
        dict incr counts $label
        break
    }
}
foreach {unit group label color} $units {
    if {![dict exists $counts $label]} {
        error "$picture: no instance lies in $unit"
    }
}
dict for {label count} $counts {
    puts "$picture: [format %-16s $label] $count instances"
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Mark the engine cells
foreach inst $marks {
    gui::add_label {*}[center $inst] "\u25a0" center orange 7
}

# Number the lanes on their west memories
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $deskew_macro || [$inst getOrient] ne "MY"} continue
    regexp {\[([0-9]+)\\?\]\.} [$inst getName] -> lane
    gui::add_label {*}[center $inst] $lane center white 14
}

# List the legend entries of the lanes and of the units
set first_name [expr {[llength $column_x] > 3 ? "lanes, first and short column" : "lanes, first column"}]
set lane_legend [list $first_name green "lanes, second column" red "lanes, third column" blue "other cells" gray]
set unit_legend {}
foreach {unit group label color} $units {
    lappend unit_legend $label $color
}
