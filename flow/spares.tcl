# Spare cells of gmp_mapper

source [file dirname [info script]]/settings/floorplan.tcl
source [file dirname [info script]]/settings/spares.tcl
if {$level_spare_search_radius ne ""} {
    set spare_search_radius $level_spare_search_radius
}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc to_dbu {value} {
    expr {round($value * $::dbu)}
}

# Collect the rows by their lower edge, as spans of sites
set rows {}
set site_width 0
set row_height 0
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    set site_width [[$row getSite] getWidth]
    set row_height [$box dy]
}

# Keep out of the memories' halos and the band in front of their pin edges, the channel mouths and the regions
set keepouts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - [to_dbu $macro_halo_x]}]
    set y1 [expr {[$box yMin] - [to_dbu $macro_halo_y]}]
    set x2 [expr {[$box xMax] + [to_dbu $macro_halo_x]}]
    set y2 [expr {[$box yMax] + [to_dbu $macro_halo_y]}]
    lappend keepouts [list $x1 $y1 $x2 $y2]
    set pin_x {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        lappend pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    }
    set field [to_dbu $spare_pin_field]
    if {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x] < ([$box xMin] + [$box xMax]) / 2} {
        lappend keepouts [list [expr {$x1 - $field}] $y1 $x1 $y2]
    } else {
        lappend keepouts [list $x2 $y1 [expr {$x2 + $field}] $y2]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
    if {[$region getName] eq "register_file"} continue
    foreach box [$region getBoundaries] {
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Note the fixed cells of each row, the taps
set taken {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED}} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Split the cluster into its two rows
set cluster_rows {{} {}}
set row_index 0
set width 0
set row_limit [to_dbu $spare_row_width]
set tie_master [$db findMaster $spare_tie_cell]
foreach {type cell} [concat $spare_mix [list tie $spare_tie_cell]] {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
        error "spares: no cell $cell for spare type $type"
    }
    if {$width + [$master getWidth] > $row_limit} {
        if {$row_index == 1} {
            error "spares: the cluster does not fit two rows of $spare_row_width um"
        }
        set row_index 1
        set width 0
    }
    lset cluster_rows $row_index [concat [lindex $cluster_rows $row_index] [list [list $type $master]]]
    incr width [$master getWidth]
}
set spans {}
foreach cells $cluster_rows {
    lappend spans [tcl::mathop::+ {*}[lmap entry $cells { [lindex $entry 1] getWidth }]]
}

# Whether a span of one row is free of keep-outs and fixed cells and lies on the row
proc span_free {x1 y x2} {
    set y2 [expr {$y + $::row_height}]
    if {![dict exists $::rows $y]} {
        return 0
    }
    set on_row 0
    foreach span [dict get $::rows $y] {
        lassign $span lx ux
        if {$x1 >= $lx && $x2 <= $ux} {
            set on_row 1
        }
    }
    if {!$on_row} {
        return 0
    }
    foreach box $::keepouts {
        lassign $box bx1 by1 bx2 by2
        if {$x1 < $bx2 && $x2 > $bx1 && $y < $by2 && $y2 > $by1} {
            return 0
        }
    }
    if {[dict exists $::taken $y]} {
        foreach span [dict get $::taken $y] {
            lassign $span tx1 tx2
            if {$x1 < $tx2 && $x2 > $tx1} {
                return 0
            }
        }
    }
    return 1
}

# Nearest place for a cluster's two rows to a grid point, on whole sites
proc cluster_place {x y} {
    set radius [to_dbu $::spare_search_radius]
    set width [tcl::mathfunc::max {*}$::spans]
    set candidates {}
    set row_y [lsort -integer [dict keys $::rows]]
    foreach lower $row_y {
        set dy [expr {abs($lower + $::row_height - $y)}]
        if {$dy > $radius} continue
        set origin [lindex [dict get $::rows $lower] 0 0]
        set start [expr {$origin + round(($x - $width / 2 - $origin) / double($::site_width)) * $::site_width}]
        for {set step 0} {$step * $::site_width * 4 <= $radius} {incr step} {
            foreach sign {1 -1} {
                set x1 [expr {$start + $sign * $step * 4 * $::site_width}]
                lappend candidates [list [expr {hypot($x1 + $width / 2 - $x, $dy)}] $x1 $lower]
            }
        }
    }
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate distance x1 lower
        set upper [expr {$lower + $::row_height}]
        if {[span_free $x1 $lower [expr {$x1 + [lindex $::spans 0]}]] &&
            [span_free $x1 $upper [expr {$x1 + [lindex $::spans 1]}]]} {
            return [list $x1 $lower]
        }
    }
    return ""
}

# Find the box of the densest core-clock logic, from the placed cells of its units, a twentieth cut off each side
set dense_x {}
set dense_y {}
foreach inst [$block getInsts] {
    foreach scope $spare_dense_scopes {
        if {[string match "$scope.*" [$inst getName]]} {
            lassign [$inst getLocation] x y
            lappend dense_x $x
            lappend dense_y $y
            break
        }
    }
}
if {[llength $dense_x] < 100} {
    error "spares: [llength $dense_x] cells in $spare_dense_scopes, too few to find the dense logic"
}
set dense_x [lsort -integer $dense_x]
set dense_y [lsort -integer $dense_y]
set cut [expr {[llength $dense_x] / 20}]
set dense [list [lindex $dense_x $cut] [lindex $dense_y $cut] [lindex $dense_x end-$cut] [lindex $dense_y end-$cut]]
puts "spares: dense core-clock logic in [lmap value $dense { format %.1f [expr {$value / double($dbu)}] }] um"

# Lay the grid points: the coarse pitch outside the dense box, the fine pitch inside it
proc inside {x y box} {
    lassign $box x1 y1 x2 y2
    expr {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2}
}
set points {}
foreach {pitch where} [list $spare_pitch outside $spare_dense_pitch inside] {
    set step [to_dbu $pitch]
    for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
        for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
            if {[inside $x $y $dense] == ($where eq "inside")} {
                lappend points [list $x $y]
            }
        }
    }
}

# Place the clusters, fixed, with every input on the cluster's tie net and every output open
set record {}
set cluster 0
set missed 0
foreach point $points {
    lassign $point x y
    set place [cluster_place $x $y]
    if {$place eq ""} {
        incr missed
        continue
    }
    lassign $place x1 lower
    set name [format "%s%02d" $spare_prefix $cluster]
    set tie_net [odb::dbNet_create $block ${name}_tie_net]
    set cells {}
    foreach cells_of_row $cluster_rows row_y [list $lower [expr {$lower + $row_height}]] span $spans {
        set cell_x $x1
        set orient [lindex [dict get $rows $row_y] 0 2]
        foreach entry $cells_of_row {
            lassign $entry type master
            set inst [odb::dbInst_create $block $master ${name}_$type]
            $inst setOrient $orient
            $inst setLocation $cell_x $row_y
            $inst setPlacementStatus FIRM
            lappend cells $inst
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
            if {$type eq "tie"} {
                [$inst findITerm L] connect $tie_net
            }
            lappend record [list [$inst getName] $type $name [$master getName] \
                [format %.3f [expr {$cell_x / double($dbu)}]] [format %.3f [expr {$row_y / double($dbu)}]] $orient]
            incr cell_x [$master getWidth]
        }
        dict lappend taken $row_y [list $x1 [expr {$x1 + $span}]]
    }

    # Hold the logic spares and the tie net, but not the flops, which would stop the clock tree builder
    foreach inst $cells {
        if {![string match SDF* [[$inst getMaster] getName]]} {
            set_dont_touch [$inst getName]
        }
    }
    set_dont_touch [$tie_net getName]
    incr cluster
}
global_connect
puts "spares: $cluster clusters of [expr {[llength $record] / $cluster}] cells placed, $missed grid points with no room"

# Hold the revision tie cells of the identifier register
set revision_ties 0
foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]] && [string match *g_revision* [$inst getName]]} {
        set_dont_touch [$inst getName]
        incr revision_ties
    }
}
puts "spares: $revision_ties revision tie cells held"
