# Bad copies of the placed layout

set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
foreach stage {kit floorplan spares} {
    source $root/flow/settings/$stage.tcl
}
set platform $::env(PLATFORM_DIR)
set fault $::env(FAULT)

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
puts "plant: $fault in a copy of $::env(PLACED_DEF)"

# Move a pin to another net, or leave it open when the net is NULL
proc reconnect {iterm net} {
    [$iterm getInst] setDoNotTouch 0
    if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
    }
    $iterm disconnect
    if {$net ne "NULL"} {
        $net setDoNotTouch 0
        $iterm connect $net
    }
}

# Move the first port that matches a pattern along its edge, out of its pin range
proc move_out_of_range {pattern} {
    set block $::block
    set bterm ""
    foreach candidate [$block getBTerms] {
        if {[string match $pattern [$candidate getName]]} {
            set bterm $candidate
            break
        }
    }
    if {$bterm eq ""} {
        error "plant: no port matches $pattern"
    }
    set name [$bterm getName]
    set range ""
    foreach entry $::pin_ranges {
        foreach ports [lindex $entry 0] {
            if {[string match $ports $name]} {
                set range $entry
                break
            }
        }
        if {$range ne ""} break
    }
    if {$range eq ""} {
        error "plant: $name lies in no pin range"
    }
    lassign $range ports edge span

    # Span along the edge in database units, from shares of the edge or um
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set vertical [expr {$edge in {left right}}]
    set length [expr {$vertical ? [$die dy] : [$die dx]}]
    if {[lindex $span 0] eq "um"} {
        set lo [expr {round([lindex $span 1] * $dbu)}]
        set hi [expr {[lindex $span 2] eq "end" ? $length : round([lindex $span 2] * $dbu)}]
    } elseif {[llength $span] == 2} {
        set lo [expr {round([lindex $span 0] * $length)}]
        set hi [expr {round([lindex $span 1] * $length)}]
    } else {
        error "plant: $name takes the span {$span} on the $edge edge, which leaves no room outside it"
    }

    # Put the pin halfway between the range and the nearer end of the edge with room
    set room [expr {round(10 * $dbu)}]
    if {$lo >= $room} {
        set target [expr {$lo / 2}]
    } elseif {$length - $hi >= $room} {
        set target [expr {($hi + $length) / 2}]
    } else {
        error "plant: the range of $name leaves no room on the $edge edge"
    }
    set target [expr {$target + ($vertical ? [$die yMin] : [$die xMin])}]
    set grid [expr {max(1, round([[ord::get_db_tech] getManufacturingGrid]))}]
    foreach pin [$bterm getBPins] {
        set shapes [lmap box [$pin getBoxes] { list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
        set status [$pin getPlacementStatus]
        odb::dbBPin_destroy $pin
        set moved [odb::dbBPin_create $bterm]
        foreach shape $shapes {
            lassign $shape layer x1 y1 x2 y2
            set center [expr {$vertical ? ($y1 + $y2) / 2 : ($x1 + $x2) / 2}]
            set shift [expr {(($target - $center) / $grid) * $grid}]
            if {$vertical} {
                odb::dbBox_create $moved $layer $x1 [expr {$y1 + $shift}] $x2 [expr {$y2 + $shift}]
            } else {
                odb::dbBox_create $moved $layer [expr {$x1 + $shift}] $y1 [expr {$x2 + $shift}] $y2
            }
        }
        $moved setPlacementStatus $status
    }
    puts "plant: $name moved to [format %.2f [expr {$target / double($dbu)}]] um on the $edge edge, outside its range\
        [format %.2f [expr {$lo / double($dbu)}]] to [format %.2f [expr {$hi / double($dbu)}]] um"
}

# Pick a chain flop fed straight from another flop's QN, and the first spare flop
set victim ""
set spare ""
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[string match $spare_prefix* [$inst getName]]} {
        if {$spare eq ""} {
            set spare $inst
        }
        continue
    }
    set net [[$inst findITerm SI] getNet]
    if {$victim ne "" || $net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "QN"
            && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            set victim $inst
        }
    }
}
if {$victim eq ""} {
    error "plant: no chain flop fed straight from another"
}
if {[string match spare-* $fault] && $spare eq ""} {
    error "plant: no spare flop named $spare_prefix*"
}

# Break the copy
switch -- $fault {
    off-chain {
        set in [[$victim findITerm SI] getNet]
        set out [[$victim findITerm QN] getNet]
        reconnect [$victim findITerm SI] NULL
        reconnect [$victim findITerm QN] NULL
        foreach iterm [$out getITerms] {
            reconnect $iterm $in
        }
        puts "plant: [$victim getName] taken off its chain, [$in getName] joined to its loads"
    }
    off-enable {
        reconnect [$victim findITerm SE] NULL
        puts "plant: SE of [$victim getName] left open"
    }
    spare-chain {
        set in [[$victim findITerm SI] getNet]
        set link [odb::dbNet_create $block planted_spare_link]
        reconnect [$spare findITerm SI] $in
        reconnect [$spare findITerm QN] $link
        reconnect [$victim findITerm SI] $link
        puts "plant: [$spare getName] put on the chain in front of [$victim getName]"
    }
    spare-enable -
    spare-clock {
        set pin [expr {$fault eq "spare-enable" ? "SE" : "CLK"}]
        set net [[$victim findITerm $pin] getNet]
        reconnect [$spare findITerm $pin] $net
        puts "plant: $pin of [$spare getName] on [$net getName], the $pin net of [$victim getName]"
    }
    pin-range {
        move_out_of_range reg_*
    }
    default {
        error "plant: unknown fault $fault"
    }
}
write_def $::env(BAD_DEF)
puts "plant: wrote $::env(BAD_DEF)"
