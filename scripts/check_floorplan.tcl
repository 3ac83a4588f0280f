# Floorplan and scan check of a placed level

set root [file dirname [file dirname [file normalize [info script]]]]
foreach stage {kit floorplan pdn scan place spares} {
    source $root/flow/settings/$stage.tcl
}
set platform $::env(PLATFORM_DIR)
set passed 0
set failed 0

proc verdict {name ok detail} {
    if {$ok} {
        incr ::passed
        puts "PASS $name: $detail"
    } else {
        incr ::failed
        puts "FAIL $name: $detail"
    }
}

# Run each check, so that one that can't run counts as failed
proc check {name body} {
    if {[catch {uplevel 1 $body} message]} {
        verdict $name 0 "could not run: $message"
    }
}

# Read the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro [list $deskew_macro $store_macro] {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "check_floorplan: read $::env(PLACED_DEF) as $flow_level"

proc um {value} {
    expr {$value / double($::dbu)}
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

# Outline
check outline {
    set aspect [expr {double([$core dx]) / [$core dy]}]
    verdict outline [expr {abs($aspect - $core_aspect) <= 0.01 * $core_aspect}] \
        "core [format %.3f [um [$core dx]]] x [format %.3f [um [$core dy]]] um, aspect [format %.3f $aspect]"
}

# Utilization: the floorplan's start and the placed design
check start_utilization {
    set report [open $::env(FLOORPLAN_REPORT)]
    set start ""
    while {[gets $report line] >= 0} {
        regexp {^start_utilization ([0-9.]+)} $line -> start
    }
    close $report
    verdict start_utilization [expr {$start ne "" && abs($start - $start_utilization) <= 0.005}] "$start against $start_utilization"
}
check placed_utilization {
    set area 0.0
    foreach inst [concat $macros $cells] {
        set box [$inst getBBox]
        set area [expr {$area + [um [$box getDX]] * [um [$box getDY]]}]
    }
    set placed [expr {$area / ([um [$core dx]] * [um [$core dy]])}]
    verdict placed_utilization [expr {$placed >= $start_utilization && $placed <= $start_utilization + 0.13}] \
        "[format %.4f $placed], from $start_utilization up to [expr {$start_utilization + 0.13}] after scan and repair"
}

# Macros: inside the core, on the manufacturing grid, no overlaps
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
check macro_legality {
    set bad {}
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend bad "[$inst getName] outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend bad "[$inst getName] off the grid"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend bad "[$inst getName] not fixed"
        }
    }
    verdict macro_legality [expr {![llength $bad]}] "[llength $macros] macros [join [lrange $bad 0 4] {, }]"
}

# Keep-outs: no standard cell within a macro's halo
check halos {
    set halo_x [expr {round($macro_halo_x * $dbu)}]
    set halo_y [expr {round($macro_halo_y * $dbu)}]
    set zones [lmap inst $macros {
        set box [$inst getBBox]
        list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
    }]
    set inside {}
    foreach inst $cells {
        set box [$inst getBBox]
        foreach zone $zones {
            lassign $zone x1 y1 x2 y2
            if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
                lappend inside [$inst getName]
                break
            }
        }
    }
    verdict halos [expr {![llength $inside]}] "[llength $inside] cells in macro halos [lrange $inside 0 2]"
}

# Keep-outs: a soft blockage at the open end of every channel between facing memories
check channel_mouths {
    set blockages [lmap blockage [$block getBlockages] {
        if {![$blockage isSoft]} continue
        set box [$blockage getBBox]
        list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    set missing {}
    set channels 0
    foreach inst $macros {
        if {[$inst getOrient] ne "MY"} continue
        set box [$inst getBBox]
        set facing ""
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$other getOrient] eq "R0" && [$other_box yMin] == [$box yMin] && [$other_box xMin] > [$box xMax]
                && ($facing eq "" || [$other_box xMin] < [[$facing getBBox] xMin])} {
                set facing $other
            }
        }
        if {$facing eq ""} continue
        incr channels
        set left [$box xMax]
        set right [[$facing getBBox] xMin]
        set found 0
        foreach blockage $blockages {
            lassign $blockage x1 y1 x2 y2
            if {$x1 <= $left + 1 && $x2 >= $right - 1} {
                set found 1
            }
        }
        if {!$found} {
            lappend missing [$inst getName]
        }
    }
    verdict channel_mouths [expr {$channels > 0 && ![llength $missing]}] \
        "[llength $blockages] soft blockages, $channels facing pairs, [llength $missing] channels without one [lrange $missing 0 1]"
}

# Macro orientation: deskew memories in facing pairs, the west one mirrored, so that both pin edges face the
# channel. Store memories stand unmirrored in columns or as facing pairs, as the level arranges them, with
# their pins halfway between two M5 tracks.
check macro_orientation {
    set bad {}
    set least_gap [expr {round(2 * $macro_halo_x * $dbu)}]
    set m5_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
    set m5_origin [lindex $m5_tracks 0]
    set m5_pitch [expr {[lindex $m5_tracks 1] - $m5_origin}]
    if {$store_arrangement ni {columns pairs}} {
        error "unknown store arrangement $store_arrangement"
    }
    foreach inst $macros {
        set box [$inst getBBox]
        set orient [$inst getOrient]
        set master [[$inst getMaster] getName]
        if {$master eq $store_macro} {
            set pin_middle [expr {$orient eq "MY" ? [$box xMax] - round(0.012 * $dbu) : [$box xMin] + round(0.012 * $dbu)}]
            set offset [expr {($pin_middle - $m5_origin) % $m5_pitch}]
            if {$orient ni [expr {$store_arrangement eq "pairs" ? {R0 MY} : {R0}}]} {
                lappend bad "[$inst getName] $orient"
                continue
            } elseif {abs($offset - $m5_pitch / 2.0) > 0.003 * $dbu} {
                lappend bad "[$inst getName] pins [format %.3f [um $offset]] um past an M5 track"
            }
            if {$store_arrangement eq "columns"} continue
        }
        if {$orient ni {R0 MY}} {
            lappend bad "[$inst getName] $orient"
            continue
        }
        set partner ""
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$other_box yMin] != [$box yMin] || $other eq $inst || [[$other getMaster] getName] ne $master} continue
            set gap [expr {$orient eq "R0" ? [$box xMin] - [$other_box xMax] : [$other_box xMin] - [$box xMax]}]
            if {$gap >= 0 && ($partner eq "" || $gap < $partner_gap)} {
                set partner $other
                set partner_gap $gap
            }
        }
        if {$partner eq ""} {
            lappend bad "[$inst getName] $orient faces no memory"
        } elseif {[$partner getOrient] eq $orient} {
            lappend bad "[$inst getName] faces the back of [$partner getName]"
        } elseif {$partner_gap < $least_gap} {
            lappend bad "[$inst getName] is [format %.2f [um $partner_gap]] um from [$partner getName]"
        }
    }
    verdict macro_orientation [expr {![llength $bad]}] "[llength $macros] macros [join [lrange $bad 0 3] {, }]"
}

# Lane tiles: facing deskew pairs with one channel width, abutting in columns of the level's height but for one
# short column in the east. The columns start level on the bank's edge, clear of the input strip, and leave a
# reorder channel between them or abut, as the level places the first reorder stage.
set deskew_pairs {}
foreach inst $macros {
    if {[[$inst getMaster] getName] ne $deskew_macro || [$inst getOrient] ne "MY"} continue
    set box [$inst getBBox]
    set facing ""
    foreach other $macros {
        set other_box [$other getBBox]
        if {[[$other getMaster] getName] eq $deskew_macro && [$other getOrient] eq "R0" && [$other_box yMin] == [$box yMin]
            && [$other_box xMin] > [$box xMax] && ($facing eq "" || [$other_box xMin] < [[$facing getBBox] xMin])} {
            set facing $other
        }
    }
    if {$facing ne ""} {
        lappend deskew_pairs [list [$box xMin] [$box yMin] [$box xMax] [[$facing getBBox] xMin] [$box yMax]]
    }
}
check tile_columns {
    set bad {}
    set stacks {}
    set widths {}
    foreach pair $deskew_pairs {
        lassign $pair x y channel_left channel_right top
        dict lappend stacks $x [list $y $top]
        dict set widths [expr {$channel_right - $channel_left}] 1
    }
    if {[llength $deskew_pairs] != $lane_count} {
        lappend bad "[llength $deskew_pairs] tiles"
    }
    if {[dict size $widths] != 1} {
        lappend bad "channels of [join [lmap width [dict keys $widths] { format %.3f [um $width] }] {, }] um"
    }
    set heights {}
    set bottoms {}
    set column_xs [lsort -integer [dict keys $stacks]]
    foreach x $column_xs {
        set rows [lsort -integer -index 0 [dict get $stacks $x]]
        for {set i 1} {$i < [llength $rows]} {incr i} {
            if {[lindex $rows $i 0] != [lindex $rows $i-1 1]} {
                lappend bad "column at [format %.2f [um $x]] um has a gap at [format %.2f [um [lindex $rows $i-1 1]]] um"
            }
        }
        lappend heights [llength $rows]
        dict set bottoms [lindex $rows 0 0] 1
    }
    set tallest [tcl::mathfunc::max {*}$heights]
    set short [lmap height $heights { expr {$height < $tallest ? $height : [continue]} }]
    if {[llength $short] > 1} {
        lappend bad "[llength $short] short columns"
    } elseif {[llength $short] && [lindex $heights end] == $tallest} {
        lappend bad "the short column is not the east one"
    }

    # Height from the settings, or as many tiles as the core takes
    lassign [lindex $deskew_pairs 0] x y channel_left channel_right top
    set tile_width [expr {$channel_right + $channel_left - 2 * $x}]
    set expected $tiles_per_column
    if {$expected eq ""} {
        set room [expr {[um [$core dy]] - 2 * $macro_halo_y - 0.048 - ($bank_edge eq "south" ? $input_strip_width : 0.0)}]
        set expected [expr {int(floor($room / [um [expr {$top - $y}]]))}]
    }
    if {$tallest != $expected} {
        lappend bad "columns of $tallest tiles against $expected"
    }

    # Reorder channels between the columns, or none
    for {set i 1} {$i < [llength $column_xs]} {incr i} {
        set west_x [lindex $column_xs $i-1]
        set gap [expr {[lindex $column_xs $i] - $west_x - $tile_width}]
        switch -- $reorder_place {
            channels {
                if {$gap < 2 * $macro_halo_x * $dbu} {
                    lappend bad "no reorder channel east of the column at [format %.2f [um $west_x]] um"
                }
            }
            band {
                if {abs($gap) > $grid} {
                    lappend bad "columns at [format %.2f [um $west_x]] um and [format %.2f [um [lindex $column_xs $i]]] um\
                        [format %.2f [um $gap]] um apart"
                }
            }
            default {
                error "unknown reorder place $reorder_place"
            }
        }
    }

    # Bank on its edge, clear of the input strip
    set strip [expr {round($input_strip_width * $dbu)}]
    set west_gap [expr {[lindex $column_xs 0] - [$core xMin]}]
    set south_gap [expr {[tcl::mathfunc::min {*}[dict keys $bottoms]] - [$core yMin]}]
    if {[dict size $bottoms] != 1} {
        lappend bad "columns start at [join [lmap bottom [dict keys $bottoms] { format %.2f [um $bottom] }] {, }] um"
    }
    switch -- $bank_edge {
        west {
            if {$west_gap < $strip} {
                lappend bad "bank [format %.2f [um $west_gap]] um from the west core edge, in the input strip"
            }
        }
        south {
            if {abs($west_gap) > $grid} {
                lappend bad "bank [format %.2f [um $west_gap]] um from the west core edge"
            }
            if {$south_gap < $strip + round($macro_halo_y * $dbu)} {
                lappend bad "bank [format %.2f [um $south_gap]] um from the south core edge, in the input strip"
            }
        }
        default {
            error "unknown bank edge $bank_edge"
        }
    }
    verdict tile_columns [expr {![llength $bad]}] \
        "[llength $deskew_pairs] tiles in columns of [join $heights {, }] [join [lrange $bad 0 3] {, }]"
}

# Channel density: no channel between memories above the placement's target density. Memories that abut back to
# back leave no channel.
check channel_density {
    set boxes {}
    foreach inst $macros {
        set box [$inst getBBox]
        set master [[$inst getMaster] getName]
        set kind [expr {$master eq $store_macro ? "store" : [$inst getOrient] eq "MY" ? "tile" : "reorder"}]
        set right ""
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$other_box yMin] != [$box yMin] || [$other_box xMin] < [$box xMax]} continue
            if {$right eq "" || [$other_box xMin] < [lindex $right 0]} {
                set right [list [$other_box xMin] [$other getOrient]]
            }
        }
        if {$right eq ""} continue
        lassign $right right_x right_orient
        if {$right_x == [$box xMax]} continue
        if {$kind ne "reorder" && $right_orient ne "R0" || $kind eq "reorder" && $right_orient ne "MY"} continue
        set key [expr {$kind eq "tile" ? [$inst getName] : "$kind [format %.2f [um [$box xMax]]]"}]
        dict lappend boxes $key [list [$box xMax] [$box yMin] $right_x [$box yMax]]
    }
    set area {}
    foreach inst $cells {
        set master [$inst getMaster]
        lassign [$inst getLocation] x y
        set x [expr {$x + [$master getWidth] / 2}]
        set y [expr {$y + [$master getHeight] / 2}]
        dict for {key parts} $boxes {
            foreach part $parts {
                lassign $part x1 y1 x2 y2
                if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
                    dict set area $key [expr {([dict exists $area $key] ? [dict get $area $key] : 0.0) + [$master getWidth] * double([$master getHeight])}]
                    break
                }
            }
        }
    }
    set over {}
    dict for {key parts} $boxes {
        set room 0.0
        foreach part $parts {
            lassign $part x1 y1 x2 y2
            set room [expr {$room + double($x2 - $x1) * ($y2 - $y1)}]
        }
        set density [expr {([dict exists $area $key] ? [dict get $area $key] : 0.0) / $room}]
        puts "channel [format %-34s $key] [format %6.2f [um [expr {[lindex $parts 0 2] - [lindex $parts 0 0]}]]] um wide, density [format %.3f $density]"
        if {$density > $place_density} {
            lappend over "$key [format %.3f $density]"
        }
    }
    verdict channel_density [expr {[dict size $boxes] && ![llength $over]}] \
        "[dict size $boxes] channels, [llength $over] above $place_density [join [lrange $over 0 3] {, }]"
}

# Extent of the deskew memories with their halos
proc bank_box {} {
    set boxes [lmap inst $::macros { expr {[[$inst getMaster] getName] eq $::deskew_macro ? [$inst getBBox] : [continue]} }]
    if {![llength $boxes]} {
        error "no deskew memory in the layout"
    }
    set halo_x [expr {round($::macro_halo_x * $::dbu)}]
    set halo_y [expr {round($::macro_halo_y * $::dbu)}]
    list [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] - $halo_x}] \
        [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] - $halo_y}] \
        [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] + $halo_x}] \
        [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]] + $halo_y}]
}

# Length of a die edge, and its start and the core's along it
proc edge_extent {edge} {
    switch -- $edge {
        left - right {
            list [$::die dy] [$::die yMin] [$::core yMin]
        }
        top - bottom {
            list [$::die dx] [$::die xMin] [$::core xMin]
        }
        default {
            error "unknown edge $edge"
        }
    }
}

# Span of a pin range along its edge, from the edge's start
proc pin_span {edge span} {
    lassign [edge_extent $edge] length start
    set vertical [expr {$edge in {left right}}]
    if {$span eq "*"} {
        return [list 0 $length]
    }
    switch -- [lindex $span 0] {
        um {
            lassign $span - lo hi
            set lo [expr {round($lo * $::dbu)}]
            set hi [expr {$hi eq "end" ? $length : round($hi * $::dbu)}]
            return [list $lo $hi]
        }
        bank {
            lassign [bank_box] x1 y1 x2 y2
            if {$vertical} {
                return [list [expr {$y1 - $start}] [expr {$y2 - $start}]]
            }
            return [list [expr {$x1 - $start}] [expr {$x2 - $start}]]
        }
        channel {
            if {$vertical} {
                error "no tile channel meets the $edge edge"
            }
            set halo_x [expr {round($::macro_halo_x * $::dbu)}]
            set middle [expr {$length / 2.0}]
            set nearest {}
            foreach pair $::deskew_pairs {
                set lo [expr {[lindex $pair 2] + $halo_x - $start}]
                set hi [expr {[lindex $pair 3] - $halo_x - $start}]
                if {![llength $nearest] || abs(($lo + $hi) / 2.0 - $middle) < abs([tcl::mathop::+ {*}$nearest] / 2.0 - $middle)} {
                    set nearest [list $lo $hi]
                }
            }
            if {![llength $nearest]} {
                error "no tile channel in the layout"
            }
            return $nearest
        }
    }
    if {[llength $span] == 2 && [string is double -strict [lindex $span 0]] && [string is double -strict [lindex $span 1]]} {
        return [list [expr {[lindex $span 0] * $length}] [expr {[lindex $span 1] * $length}]]
    }
    error "unknown pin span {$span}"
}

# Place of a clock pin along its edge: a share of the edge, or core+D for D um past the core's start
proc clock_place {edge place} {
    lassign [edge_extent $edge] length start core_start
    if {[regexp {^core\+([0-9.]+)$} $place -> distance]} {
        return [expr {$core_start - $start + $distance * $::dbu}]
    }
    if {![string is double -strict $place]} {
        error "unknown clock pin place $place"
    }
    expr {$place * $length}
}

# Pin sides: each port on its edge within its range, and each clock pin within a tenth of the edge of its place
check pin_sides {
    set clocks {}
    foreach {name entry} $clock_pins {
        lassign $entry edge place
        dict set clocks $name [list $edge [clock_place $edge $place] [lindex [edge_extent $edge] 0]]
    }
    set ranges [lmap entry $pin_ranges {
        lassign $entry ports edge span
        list $ports $edge {*}[pin_span $edge $span]
    }]
    set bad {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2 - [$die xMin]}]
        set y [expr {([$box yMin] + [$box yMax]) / 2 - [$die yMin]}]
        set edge [expr {[$box yMin] == [$die yMin] ? "bottom" : [$box yMax] == [$die yMax] ? "top" :
                        [$box xMin] == [$die xMin] ? "left" : [$box xMax] == [$die xMax] ? "right" : "inside"}]
        set position [expr {$edge in {left right} ? $y : $x}]
        if {[dict exists $clocks $name]} {
            lassign [dict get $clocks $name] side place length
            if {$edge ne $side} {
                lappend bad "$name on $edge"
            } elseif {abs($position - $place) > $length / 10.0} {
                lappend bad "$name at [format %.2f [um $position]] um on $edge, [format %.2f [um [expr {abs($position - $place)}]]] um from its place"
            }
            continue
        }
        set rule ""
        foreach range $ranges {
            foreach pattern [lindex $range 0] {
                if {[string match $pattern $name]} {
                    set rule $range
                    break
                }
            }
            if {$rule ne ""} break
        }
        if {$rule eq ""} {
            lappend bad "$name in no pin range"
            continue
        }
        lassign $rule ports side lo hi
        if {$edge ne $side} {
            lappend bad "$name on $edge"
        } elseif {$position < $lo || $position > $hi} {
            lappend bad "$name at [format %.2f [um $position]] um on $edge, outside [format %.2f [um $lo]] to [format %.2f [um $hi]] um"
        }
    }
    verdict pin_sides [expr {![llength $bad]}] "[llength [$block getBTerms]] ports [join [lrange $bad 0 3] {, }]"
}

# Routing layers: the flow's top layer is the limit's, and no pin or signal wire lies above it
check routing_layers {
    set limits [open $root/signoff/$flow_level.limits.toml]
    set limit ""
    while {[gets $limits line] >= 0} {
        regexp {^top_layer\s*=\s*"([^"]+)"} $line -> limit
    }
    close $limits
    set tech [ord::get_db_tech]
    set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
    set bad {}
    if {$limit ne $top_signal_layer} {
        lappend bad "flow top layer $top_signal_layer against the limit's $limit"
    }
    if {![string match *-$top_signal_layer $signal_layers]} {
        lappend bad "signal layers $signal_layers"
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                    lappend bad "[$bterm getName] on [[$box getTechLayer] getName]"
                }
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        foreach layer [lmap shape [$wire getShapes] { [$shape getTechLayer] getName }] {
            if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
                lappend bad "[$net getName] on $layer"
                break
            }
        }
    }
    verdict routing_layers [expr {![llength $bad]}] "top $top_signal_layer, limit $limit [join [lrange $bad 0 3] {, }]"
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc single_input {inst} {
    set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}
}

proc clock_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} break
        set cell [$driver getInst]
        set input [expr {[string match ICG* [[$cell getMaster] getName]] ? [$cell findITerm CLK] : [single_input $cell]}]
        if {$input eq ""} break
        set net [$input getNet]
    }
    return ""
}

# Loads of a net through buffers and inverters, as pins with the number of inversions on the way. Follow the
# clock inverters too, which the timing repair also uses on data nets.
proc loads_through_buffers {net {inversions 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB[0-9]|CKINV|INV)} $master -> kind]} {
            set count [expr {$inversions + [string match *INV $kind]}]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[loads_through_buffers [$output getNet] $count]
                }
            }
        } else {
            lappend found [list $iterm $inversions]
        }
    }
    foreach bterm [$net getBTerms] {
        lappend found [list $bterm $inversions]
    }
    return $found
}

# Whether a flop samples a register of another domain within a few gates, as a synchronizer's first stage does
proc samples_other_domain {inst domain} {
    set nets [list [[$inst findITerm D] getNet]]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
            if {$driver eq ""} continue
            set cell [$driver getInst]
            if {[[$cell getMaster] isBlock]} continue
            if {[$cell findITerm CLK] ne "NULL"} {
                if {[clock_domain $cell] ne $domain} {
                    return 1
                }
                continue
            }
            foreach iterm [$cell getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend next [$iterm getNet]
                }
            }
        }
        set nets $next
    }
    return 0
}

# Register that drives an output port, through buffers and inverters
proc output_register {bterm} {
    set net [$bterm getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {[$inst findITerm CLK] ne "NULL"} {
            return $inst
        }
        set input [single_input $inst]
        if {$input eq ""} break
        set net [$input getNet]
    }
    return ""
}

# Output registers in the strip along the output edge, within 10 um of their pins
check output_registers {
    set far {}
    set count 0
    set strip [expr {round($output_strip_width * $dbu)}]
    switch -- $output_edge {
        east {
            set strip_box [list [expr {[$core xMax] - $strip}] [$core yMin] [$core xMax] [$core yMax]]
        }
        north {
            set strip_box [list [$core xMin] [expr {[$core yMax] - $strip}] [$core xMax] [$core yMax]]
        }
        default {
            error "unknown output edge $output_edge"
        }
    }
    foreach bterm [$block getBTerms] {
        if {![string match pay_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} continue
        set register [output_register $bterm]
        if {$register eq ""} {
            lappend far "[$bterm getName] has no register"
            continue
        }
        incr count
        set pin [$bterm getBBox]
        set box [$register getBBox]
        set dx [expr {max(0, [$box xMin] - [$pin xMax], [$pin xMin] - [$box xMax])}]
        set dy [expr {max(0, [$box yMin] - [$pin yMax], [$pin yMin] - [$box yMax])}]
        if {[um [expr {$dx + $dy}]] > 10.0} {
            lappend far "[$bterm getName] [format %.1f [um [expr {$dx + $dy}]]] um"
        }
        lassign $strip_box x1 y1 x2 y2
        if {[$box xMin] < $x1 || [$box yMin] < $y1 || [$box xMax] > $x2 || [$box yMax] > $y2} {
            lappend far "[$register getName] outside the $output_edge strip"
        }
    }
    verdict output_registers [expr {$count && ![llength $far]}] "$count registers [join [lrange $far 0 3] {, }]"
}

# Management registers in the register file's corner, under the register port's pins
check management_registers {
    set x 0.0
    set y 0.0
    set count 0
    foreach inst $cells {
        if {[$inst findITerm CLK] eq "NULL" || [clock_domain $inst] ne "clk_reg"} continue
        set box [$inst getBBox]
        set x [expr {$x + [$box xMin] - [$die xMin]}]
        set y [expr {$y + [$box yMin] - [$die yMin]}]
        incr count
    }
    set x [expr {$x / max($count, 1)}]
    set y [expr {$y / max($count, 1)}]
    switch -- $register_file_place {
        north_east {
            set inside [expr {$x > [$die dx] / 2 && $y > [$die dy] / 2}]
        }
        north_west {
            set inside [expr {$x < [$die dx] / 2 && $y > [$die dy] / 2}]
        }
        default {
            error "unknown register file place $register_file_place"
        }
    }
    verdict management_registers [expr {$count && $inside}] \
        "$count registers centred at [format %.1f [um $x]] [format %.1f [um $y]] um"
}

# Deskew control in the strip between the bank and the east core edge, within the bank's height
if {$deskew_ctrl_scope ne ""} {
    check deskew_ctrl_strip {
        lassign [bank_box] bank_x1 bank_y1 bank_x2 bank_y2
        set outside {}
        set count 0
        foreach inst $cells {
            if {![string match "$deskew_ctrl_scope.*" [$inst getName]]} continue
            incr count
            set box [$inst getBBox]
            if {[$box xMin] < $bank_x2 || [$box xMax] > [$core xMax] || [$box yMin] < $bank_y1 || [$box yMax] > $bank_y2} {
                lappend outside [$inst getName]
            }
        }
        verdict deskew_ctrl_strip [expr {$count && ![llength $outside]}] \
            "$count cells of $deskew_ctrl_scope, [llength $outside] outside [format %.2f [um $bank_x2]] to\
            [format %.2f [um [$core xMax]]] um by [format %.2f [um $bank_y1]] to [format %.2f [um $bank_y2]] um [lrange $outside 0 2]"
    }
} else {
    puts "check_floorplan: $flow_level keeps no deskew control strip"
}

# Scan flops: every flop but the asynchronous reset synchronizers and the spares is a scan flop on the shift enable
set scan_flops {}
set spare_flops {}
check scan_swap {
    set plain {}
    foreach inst $cells {
        set master [[$inst getMaster] getName]
        if {![string match SDF* $master] && ![string match DFF* $master]} continue
        if {[string match $spare_prefix* [$inst getName]]} {
            lappend spare_flops $inst
        } elseif {[string match SDF* $master]} {
            lappend scan_flops $inst
        } elseif {[[$inst getMaster] findMTerm RESETN] eq "NULL"} {
            lappend plain [$inst getName]
        }
    }
    set on_enable 0
    foreach load [loads_through_buffers [[$block findBTerm scan_en] getNet]] {
        lassign $load iterm inversions
        if {[catch {$iterm getInst}] || $inversions % 2} continue
        if {[[$iterm getMTerm] getName] eq "SE" && [string match SDF* [[[$iterm getInst] getMaster] getName]]
            && ![string match $spare_prefix* [[$iterm getInst] getName]]} {
            incr on_enable
        }
    }
    verdict scan_swap [expr {![llength $plain] && [llength $scan_flops] && $on_enable == [llength $scan_flops]}] \
        "[llength $scan_flops] scan flops, $on_enable on scan_en, [llength $plain] plain flops [lrange $plain 0 2]"
}

# Scan chains: the set number, each in one clock domain and within 10% of its domain's mean, none ending on a
# synchronizer's first stage, together covering every scan flop
check scan_chains {
    set chains {}
    set seen {}
    set chained {}
    set bad {}
    foreach bterm [$block getBTerms] {
        if {![string match scan_in* [$bterm getName]]} continue
        set order {}
        set domains {}
        set net [$bterm getNet]
        set end ""
        while {$net ne "NULL"} {
            set next ""
            foreach load [loads_through_buffers $net] {
                set term [lindex $load 0]
                if {![catch {$term getInst}]} {
                    if {[[$term getMTerm] getName] eq "SI"} {
                        set next [$term getInst]
                        dict set chained [$next getName] [$bterm getName]
                    }
                } elseif {[string match scan_out* [$term getName]]} {
                    set end [$term getName]
                }
            }
            if {$next eq "" || [dict exists $seen [$next getName]]} break
            dict set seen [$next getName] 1
            lappend order $next
            dict set domains [clock_domain $next] 1
            set net [[$next findITerm QN] getNet]
        }
        if {$end eq ""} {
            lappend bad "[$bterm getName] reaches no scan output"
        }
        if {[dict size $domains] != 1} {
            lappend bad "[$bterm getName] spans [dict keys $domains]"
        } elseif {[llength $order] && [samples_other_domain [lindex $order end] [dict keys $domains]]} {
            lappend bad "[$bterm getName] ends on a synchronizer's first stage [[lindex $order end] getName]"
        }
        lappend chains [list [$bterm getName] [lindex [dict keys $domains] 0] [llength $order]]
    }
    foreach chain $chains {
        lassign $chain name domain length
        set lengths [lmap other $chains { expr {[lindex $other 1] eq $domain ? [lindex $other 2] : [continue]} }]
        set mean [expr {[tcl::mathop::+ {*}$lengths] / double([llength $lengths])}]
        if {abs($length - $mean) > 0.1 * $mean} {
            lappend bad "$name $length flops against $domain's mean [format %.0f $mean]"
        }
    }
    if {[llength $chains] != $scan_chain_count} {
        lappend bad "[llength $chains] chains"
    }
    if {[dict size $seen] != [llength $scan_flops]} {
        lappend bad "[dict size $seen] of [llength $scan_flops] scan flops on chains"
    }
    verdict scan_chains [expr {![llength $bad]}] \
        "[llength $chains] chains, lengths [lmap chain $chains { lindex $chain 2 }] [join [lrange $bad 0 3] {, }]"
}

# Spare flops: off every chain, off scan_en and off every clock
check spare_flops {
    set enabled {}
    foreach load [loads_through_buffers [[$block findBTerm scan_en] getNet]] {
        set iterm [lindex $load 0]
        if {![catch {$iterm getInst}]} {
            dict set enabled "[[$iterm getInst] getName] [[$iterm getMTerm] getName]" 1
        }
    }
    set bad {}
    foreach inst $spare_flops {
        set name [$inst getName]
        if {[dict exists $chained $name]} {
            lappend bad "$name on [dict get $chained $name]"
        }
        if {[dict exists $enabled "$name SE"]} {
            lappend bad "$name on scan_en"
        }
        set domain [clock_domain $inst]
        if {$domain ne ""} {
            lappend bad "$name clocked by $domain"
        }
    }
    verdict spare_flops [expr {![llength $bad]}] \
        "[llength $spare_flops] spare flops skipped, [llength $bad] wired for scan or clocked [join [lrange $bad 0 3] {, }]"
}

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
