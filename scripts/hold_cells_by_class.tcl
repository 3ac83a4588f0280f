# Hold cells by the endpoints they pad

set started [clock seconds]
set database [expr {[info exists ::env(STAGE_INPUT)] ? $::env(STAGE_INPUT) : ""}]
if {![file readable $database]} {
    puts "hold_cells: no database $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "hold_cells: read $database"

proc clean {name} {
    string map {\\ {}} $name
}

proc is_register {inst} {
    regexp {DFF|^SDF} [[$inst getMaster] getName]
}

# Inputs of a cell that carry signals, without power pins
proc signal_inputs {inst} {
    lmap iterm [$inst getITerms] {
        expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
    }
}

# Input ports by the interface they belong to
set port_groups {
    rx_data*  {client input ports (rx_data)}
    pay_req*  {framer request ports (pay_req)}
    reg_*     {register bus inputs (reg_)}
    rst_*     {reset inputs}
}

# Sort one endpoint pin of a register, memory, clock gate or output port
set deskew_memory fakeregfile_32x46
proc sink_class {iterm} {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        set memory [expr {$master eq $::deskew_memory ? "deskew" : "payload"}]
        if {[regexp {^(wen_in|wdata_in|waddr_in|wmask_in)} $pin]} {
            return "$memory memory write pins"
        }
        return "$memory memory read pins"
    }
    if {[string match ICG* $master]} {
        return [expr {$pin eq "SE" ? "scan enable" : "clock-gate enables"}]
    }
    switch $pin {
        SI {return "scan shift (SI)"}
        SE {return "scan enable"}
        RESETN - SETN {return "asynchronous resets"}
    }
    if {[string match *first_stage* [clean [$inst getName]]]} {
        return "synchronizer first stages"
    }
    return "flip-flop data (D)"
}

# Follow a net forward through logic to the register, memory, gate and port pins it reaches
proc endpoint_classes {net} {
    set classes {}
    set seen {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        if {[dict size $seen] > 2000} {
            dict set classes "wide logic cones" 1
            break
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                dict set classes "output ports" 1
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_register $inst] || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
                dict set classes [sink_class $iterm] 1
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    dict keys $classes
}

# Follow a net back through buffers and inverters to the input port that drives it, if any
proc driving_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [is_register $driver] || [[$driver getMaster] isBlock]} {
            return ""
        }
        set inputs [signal_inputs $driver]
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

# Sum the standard cells as the timing report does
set logic_types {CORE CORE_TIEHIGH CORE_TIELOW}
set cell_area 0.0
set hold_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] ni $logic_types || [string match FILLER* $name] \
            || [string match DECAP* $name] || [string match TAPCELL* $name]} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
        lappend hold_cells [list $inst $area]
    }
}
if {![llength $hold_cells]} {
    puts "hold_cells: no instance named hold* in $database"
    exit 1
}
puts "hold_cells: [llength $hold_cells] hold cells of [format %.1f $cell_area] um2 of standard cells"

# Sort each hold cell: by the port group that drives its chain, else by the endpoints its output reaches
set count {}
set area_of {}
set units {}
set unsorted 0
set done 0
foreach entry $hold_cells {
    lassign $entry inst area
    set input [signal_inputs $inst]
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output [$iterm getNet]
        }
    }
    if {[llength $input] != 1 || $output eq "" || $output eq "NULL"} {
        puts "hold_cells: [clean [$inst getName]] is not a connected buffer"
        incr unsorted
        continue
    }
    set class ""
    set port [driving_port [[lindex $input 0] getNet]]
    dict for {pattern group} $port_groups {
        if {$port ne "" && [string match $pattern $port]} {
            set class $group
            break
        }
    }
    if {$class eq ""} {
        set classes [lsort [endpoint_classes $output]]
        if {![llength $classes]} {
            puts "hold_cells: [clean [$inst getName]] reaches no endpoint"
            incr unsorted
            continue
        }
        set class [expr {[llength $classes] == 1 ? [lindex $classes 0] : "mixed: [join $classes {, }]"}]
    }
    dict incr count $class
    dict set area_of $class [expr {([dict exists $area_of $class] ? [dict get $area_of $class] : 0.0) + $area}]
    incr done
    if {$done % 1000 == 0} {
        puts "hold_cells: $done of [llength $hold_cells] sorted"
    }
}

# Report by class, largest area first
set lines {}
set total_area 0.0
lappend lines "Hold cells by the endpoints they pad ($database)"
lappend lines [format "%-60s %7s %10s %10s" class cells "area um2" "share %"]
set ranked [lsort -real -decreasing -index 0 [lmap {class area} $area_of {list $area $class}]]
foreach entry $ranked {
    lassign $entry area class
    set total_area [expr {$total_area + $area}]
    lappend lines [format "%-60s %7d %10.1f %10.2f" $class [dict get $count $class] $area \
        [expr {100.0 * $area / $cell_area}]]
}
lappend lines [format "%-60s %7d %10.1f %10.2f" total $done $total_area [expr {100.0 * $total_area / $cell_area}]]
foreach line $lines {
    puts $line
}
if {[info exists ::env(REPORT)]} {
    set out [open $::env(REPORT) w]
    puts $out [join $lines \n]
    close $out
    puts "hold_cells: wrote $::env(REPORT)"
}
puts "hold_cells: done in [expr {[clock seconds] - $started}] s"
if {$unsorted} {
    puts "hold_cells: FAIL, $unsorted hold cells not sorted"
    exit 1
}
