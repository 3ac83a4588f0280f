# Timing and area report

# The exit status is 0 when every limit is met and 2 when one is missed. It is 1 when a figure can't be
# computed, such as a missing library, database, netlist or scene, or an empty or infinite result, and the
# report then names it. A command that fails outside these checks also ends the run with 1, before the report.

# Limits (ps, %, cells)
set setup_limit 0.0
set hold_limit 0.0
set skew_limit 60.0
set insertion_target 380.0
set insertion_tolerance 10.0
set insertion_corner SS
set utilization_target 62.0
set utilization_tolerance 1.0
set outline_tolerance 0.02

# Outline ratio of the level, width over height, from its floorplan settings
set outline_target [apply {{settings} {
    source $settings
    return $core_aspect
}} [file join [file dirname [file dirname [file normalize [info script]]]] flow settings floorplan.tcl]]
set hold_share_limit 6.0
set slvt_share_limit 35.0

# About 66,000 routed cells are expected, and the limit leaves about 10% above that
set routed_cell_limit 72000

set platform $::env(PLATFORM_DIR)
set report_file $::env(REPORT)
file mkdir [file dirname $report_file]
set constraints [file join [file dirname [file dirname [file normalize [info script]]]] constraints]
set modes {func shift capture}
set corners {SS TT FF}
set_thread_count $::env(NUM_THREADS)
set started [clock seconds]

# Report lines, printed as they come and written at the end
set report_lines {}
set missing {}
proc report_line {{text ""}} {
    lappend ::report_lines $text
    puts $text
}

proc write_report {} {
    set out [open $::report_file w]
    puts $out [join $::report_lines \n]
    close $out
}

proc give_up {cause} {
    report_line "Not computed: $cause"
    write_report
    puts "timing_report: stopped, $cause"
    exit 1
}

# Format a figure, or list it as missing where it is empty, not a number or unbounded
proc figure {value format what} {
    if {![string is double -strict $value] || [string match -nocase *nan* $value] || abs($value) > 1e20} {
        lappend ::missing $what
        return "n/a"
    }
    format $format $value
}

# Find the standard cells of all three flavours at each corner, and the memories' typical views, which the
# constraints derate for every corner
set lib_dir $platform/lib/NLDM
set corner_libraries {}
set library_files {}
foreach corner $corners {
    foreach vt {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2\[12\]*.lib.gz]]
            if {![llength $found]} {
                give_up "no $group $vt library at $corner in $lib_dir"
            }
            dict lappend corner_libraries $corner [lindex $found 0]
            lappend library_files [lindex $found 0]
        }
    }
    dict lappend corner_libraries $corner $lib_dir/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib
    lappend library_files $lib_dir/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib
}
foreach memory {fakeregfile_32x46 fakeregfile_128x64} {
    lappend library_files $lib_dir/$memory.lib
    foreach corner $corners {
        dict lappend corner_libraries $corner $memory
    }
}
foreach file $library_files {
    if {![file readable $file]} {
        give_up "no library $file"
    }
}
if {![file readable $::env(STAGE_INPUT)]} {
    give_up "no database $::env(STAGE_INPUT)"
}

# Read the libraries and the database
foreach file $library_files {
    read_liberty $file
}
puts "timing_report: read [llength $library_files] libraries"
read_db $::env(STAGE_INPUT)
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
report_line "Database: $::env(STAGE_INPUT)"

# Define a scene for each mode at each corner. The port budgets count from the registers' mean clock
# arrival, which is found only once the scenes and the parasitics exist, so the constraints are read again
# after them.
set ::clock_tree_built 1
foreach mode $modes {
    read_sdc -mode $mode $constraints/$mode.sdc
    foreach corner $corners {
        define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libraries $corner]
    }
}

# Extract the routed wires, or estimate them from the placement before routing
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set spef_file [file rootname $report_file].spef
    define_process_corner -ext_model_index 0 X
    if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
        give_up "extraction of the routed wires failed ($message)"
    }
    write_spef $spef_file
    read_spef $spef_file
    report_line "Parasitics: extracted from the routed wires ($spef_file)"
} else {
    estimate_parasitics -placement
    report_line "Parasitics: estimated from the placement"
}
foreach mode $modes {
    read_sdc -mode $mode $constraints/$mode.sdc
}
puts "timing_report: [llength $modes] modes at [llength $corners] corners ready"

# Count the endpoints that miss hold in one scene, each once over all path groups. An empty result means
# that a violating line was not understood.
proc hold_failures {scene} {
    with_output_to_variable text {
        report_checks -path_delay min -scenes $scene -group_path_count 1000000 -endpoint_path_count 1 \
            -slack_max 0 -format end -digits 3 -no_line_splits
    }
    set failing {}
    set violations 0
    foreach line [split $text \n] {
        if {[string match {*(VIOLATED)*} $line]} {
            incr violations
            if {[regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+-[0-9.]+ \(VIOLATED\)$} $line -> endpoint]} {
                dict set failing $endpoint 1
            } else {
                return ""
            }
        }
    }
    dict size $failing
}

# Time every scene
report_line
report_line "Timing by mode and corner (ps)"
report_line [format "%-8s %-6s %12s %11s %12s %11s %13s" mode corner "setup slack" "setup TNS" "hold slack" "hold TNS" "hold failures"]
set worst_setup 1e30
set hold_slack {}
foreach mode $modes {
    foreach corner $corners {
        set scene ${mode}_$corner
        if {[catch {
            list [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
                [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene] [hold_failures $scene]
        } values]} {
            puts "timing_report: $scene not timed: $values"
            set values {{} {} {} {} {}}
        }
        lassign $values setup setup_tns hold hold_tns failures
        set setup_text [figure $setup %.1f "$scene setup slack"]
        set hold_text [figure $hold %.1f "$scene hold slack"]
        set worst_setup [expr {$setup_text eq "n/a" ? -1e30 : min($worst_setup, $setup)}]
        dict set hold_slack $scene [expr {$hold_text eq "n/a" ? "" : $hold}]
        report_line [format "%-8s %-6s %12s %11s %12s %11s %13s" $mode $corner $setup_text \
            [figure $setup_tns %.1f "$scene setup TNS"] $hold_text \
            [figure $hold_tns %.1f "$scene hold TNS"] [figure $failures %.0f "$scene hold failures"]]
    }
}

# Sort the hold endpoints into path classes by the pin that a path ends at. The first stages of synchronizers
# are found by their RTL name. Data pins of other flip-flops are split by where the path starts.
set memory_write_pins {wen_in wdata_in* waddr_in* wmask_in*}
set memory_read_pins {ren_in raddr_in*}
set synchronizer_pattern *first_stage*
set memory_cells {}
set gate_pins {}
foreach inst [$block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] isBlock]} {
        dict set memory_cells $inst_name 1
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gate_pins $inst_name/ENA $inst_name/SE
    }
}
set endpoint_pins [dict create scan_shift {} scan_enable {} data {} synchronizer {} memory_write {} \
    memory_read {} reset_removal [all_registers -async_pins] clock_gate_enable [get_pins $gate_pins] \
    output_port [all_outputs]]
foreach pin [all_registers -data_pins] {
    set pin_name [get_property $pin lib_pin_name]
    set inst_name [get_full_name [get_property $pin instance]]
    if {[dict exists $memory_cells $inst_name]} {
        set class ""
        foreach {pattern memory_class} [list $memory_write_pins memory_write $memory_read_pins memory_read] {
            foreach each $pattern {
                if {[string match $each $pin_name]} {
                    set class $memory_class
                }
            }
        }
        if {$class eq ""} {
            give_up "memory pin $inst_name/$pin_name is in no hold path class"
        }
    } elseif {$pin_name eq "SI"} {
        set class scan_shift
    } elseif {$pin_name eq "SE"} {
        set class scan_enable
    } elseif {[string match $synchronizer_pattern $inst_name]} {
        set class synchronizer
    } else {
        set class data
    }
    dict lappend endpoint_pins $class $pin
}
set clock_ports {clk_core clk_rx clk_reg}
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
        lappend data_inputs $port
    }
}
set register_starts [all_registers -clock_pins]

# Each class with the endpoints and startpoints that its paths take. Data pins are reached from registers or
# memories, which is the capture path in the capture mode, or from ports.
proc class_query {class} {
    switch $class {
        register - capture {
            return [list -from $::register_starts -to [dict get $::endpoint_pins data]]
        }
        port_input {
            return [list -from $::data_inputs -to [dict get $::endpoint_pins data]]
        }
        default {
            return [list -to [dict get $::endpoint_pins $class]]
        }
    }
}
proc hold_classes {mode} {
    list scan_shift scan_enable [expr {$mode eq "capture" ? "capture" : "register"}] port_input synchronizer \
        memory_write memory_read clock_gate_enable output_port reset_removal
}

# Classes that each mode must time, whatever else its constants switch off
set timed_classes {
    func    {register port_input memory_write memory_read clock_gate_enable output_port}
    shift   {scan_shift}
    capture {scan_shift scan_enable capture port_input memory_write memory_read clock_gate_enable}
}

# Find the worst hold path of each class in one scene: slack, endpoint and startpoint, or nothing where the
# class has no timed path there
proc worst_hold {scene arguments} {
    set worst {}
    foreach path_end [find_timing_paths -path_delay min -scenes $scene {*}$arguments -group_path_count 1 \
            -endpoint_path_count 1] {
        set slack [get_property $path_end slack]
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path_end endpoint]] \
                [get_full_name [get_property $path_end startpoint]]]
        }
    }
    return $worst
}

report_line
report_line "Worst hold path by mode, corner and class (ps)"
report_line [format "%-8s %-6s %-18s %10s  %s" mode corner class "hold slack" "endpoint startpoint"]
set worst_class {}
foreach mode $modes {
    foreach corner $corners {
        set scene ${mode}_$corner
        set worst {}
        foreach class [hold_classes $mode] {
            if {[catch {worst_hold $scene [class_query $class]} found]} {
                puts "timing_report: $scene $class not searched: $found"
                lappend missing "$scene $class worst hold path"
                continue
            }
            if {![llength $found]} {
                if {$class in [dict get $timed_classes $mode]} {
                    lappend missing "$scene $class worst hold path"
                }
                report_line [format "%-8s %-6s %-18s %10s" $mode $corner $class "not timed"]
                continue
            }
            lassign $found slack endpoint startpoint
            report_line [format "%-8s %-6s %-18s %10s  %s %s" $mode $corner $class \
                [figure $slack %.1f "$scene $class hold slack"] $endpoint $startpoint]
            if {![llength $worst] || $slack < [lindex $worst 0]} {
                set worst [list $slack $class $endpoint $startpoint]
            }
        }
        dict set worst_class $scene $worst
    }
}

# The worst class must hold the scene's worst hold slack, or some endpoint is in no class
report_line
report_line "Worst hold endpoint by mode and corner (ps)"
report_line [format "%-8s %-6s %10s  %-18s %s" mode corner "hold slack" class "endpoint startpoint"]
foreach mode $modes {
    foreach corner $corners {
        set scene ${mode}_$corner
        set worst [dict get $worst_class $scene]
        set scene_slack [dict get $hold_slack $scene]
        if {![llength $worst] || $scene_slack eq "" || abs([lindex $worst 0] - $scene_slack) > 0.05} {
            puts "timing_report: $scene: worst hold [dict get $hold_slack $scene] ps, worst over the classes\
                [lindex $worst 0] ps"
            lappend missing "$scene worst hold endpoint"
            report_line [format "%-8s %-6s %10s" $mode $corner n/a]
            continue
        }
        lassign $worst slack class endpoint startpoint
        report_line [format "%-8s %-6s %10.1f  %-18s %s %s" $mode $corner $scene_slack $class $endpoint $startpoint]
    }
}
puts "timing_report: hold paths sorted into classes"

# Sum the standard cells, with the hold buffers and flavours among them, and the macros. Fill, decaps, taps
# and other cells without logic are left out.
set logic_types {CORE CORE_TIEHIGH CORE_TIELOW}
set cell_count 0
set cell_area 0.0
set hold_count 0
set hold_area 0.0
set spare_count 0
set macro_count 0
set macro_area 0.0
set macro_names {}
set flavours {L 0 R 0 SL 0 other 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        incr macro_count
        set macro_area [expr {$macro_area + $area}]
        dict set macro_names [string map {\\ {}} [$inst getName]] 1
        continue
    }
    set name [$master getName]
    if {[$master getType] ni $logic_types || [string match FILLER* $name] || [string match DECAP* $name] \
            || [string match TAPCELL* $name]} {
        continue
    }
    incr cell_count
    if {[string match spare_* [$inst getName]]} {
        incr spare_count
    }
    set cell_area [expr {$cell_area + $area}]
    set flavour other
    regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour
    dict incr flavours $flavour
    if {[string match hold* [$inst getName]]} {
        incr hold_count
        set hold_area [expr {$hold_area + $area}]
    }
}
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set core_area [expr {$core_width * $core_height}]
set hold_share [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : ""}]
set utilization [expr {$core_area > 0 ? 100.0 * ($cell_area + $macro_area) / $core_area : ""}]
set slvt_share [expr {$cell_count > 0 ? 100.0 * [dict get $flavours SL] / $cell_count : ""}]
set outline_ratio [expr {$core_height > 0 ? $core_width / $core_height : ""}]

# Sum the synthesized cells and memories, which set the outline
set netlist [expr {[info exists ::env(SYNTH_NETLIST)] ? $::env(SYNTH_NETLIST) : ""}]
set synth_cells 0
set synth_cell_area 0.0
set synth_memories 0
set synth_memory_area 0.0
set unknown {}
if {[file readable $netlist]} {
    set channel [open $netlist]
    while {[gets $channel line] >= 0} {
        if {![regexp {^\s+([A-Za-z][A-Za-z0-9_]*)\s+\\?\S+\s*\($} $line -> master_name]} continue
        if {$master_name in {module input output inout wire assign}} continue
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            dict incr unknown $master_name
            continue
        }
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[$master isBlock]} {
            incr synth_memories
            set synth_memory_area [expr {$synth_memory_area + $area}]
        } else {
            incr synth_cells
            set synth_cell_area [expr {$synth_cell_area + $area}]
        }
    }
    close $channel
} else {
    puts "timing_report: no synthesis netlist $netlist"
}
if {[dict size $unknown]} {
    puts "timing_report: cells of $netlist missing from the database: [dict keys $unknown]"
}
set start_utilization ""
if {$synth_cells > 0 && ![dict size $unknown] && $core_area > 0} {
    set start_utilization [expr {100.0 * ($synth_cell_area + $synth_memory_area) / $core_area}]
}

# Hold buffers
set hold_share_text [figure $hold_share %.2f "hold-buffer area share"]
report_line
report_line "Hold buffers (instances named hold*)"
report_line [format "%-28s %12d" "hold buffers" $hold_count]
report_line [format "%-28s %12.1f" "hold buffer area (um2)" $hold_area]
report_line [format "%-28s %12.1f" "standard-cell area (um2)" $cell_area]
report_line [format "%-28s %12s" "area share (%)" $hold_share_text]

# Utilization and outline
set utilization_text [figure $utilization %.2f "utilization"]
set start_utilization_text [figure $start_utilization %.2f "starting utilization"]
set outline_ratio_text [figure $outline_ratio %.3f "outline ratio"]
report_line
report_line "Utilization and outline (synthesized cells from $netlist)"
report_line [format "%-28s %12s" "core (um)" [format "%.3f x %.3f" $core_width $core_height]]
report_line [format "%-28s %12s" "core width over height" $outline_ratio_text]
report_line [format "%-28s %12.1f" "core area (um2)" $core_area]
report_line [format "%-28s %12.1f" "synthesized cells (um2)" $synth_cell_area]
report_line [format "%-28s %12.1f" "synthesized macros (um2)" $synth_memory_area]
report_line [format "%-28s %12s" "starting utilization (%)" $start_utilization_text]
report_line [format "%-28s %12.1f" "standard cells (um2)" $cell_area]
report_line [format "%-28s %12.1f" "macros (um2, $macro_count)" $macro_area]
report_line [format "%-28s %12s" "utilization (%)" $utilization_text]

# Threshold flavours by cell count
set slvt_share_text [figure $slvt_share %.2f "SLVT share"]
report_line
report_line "Threshold flavours"
report_line [format "%-10s %8s %9s" flavour cells "share (%)"]
foreach {flavour label} {L LVT R RVT SL SLVT other other} {
    set count [dict get $flavours $flavour]
    report_line [format "%-10s %8d %9s" $label $count [figure [expr {$cell_count ? 100.0 * $count / $cell_count : ""}] %.2f "$label share"]]
}
report_line [format "%-10s %8d" total $cell_count]
report_line [format "%-10s %8d" spares $spare_count]
report_line [format "%-10s %8d" "without spares" [expr {$cell_count - $spare_count}]]

# Register clock pins of a clock in the mode of commands, by name; the memories are no sinks of the trees
proc register_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {![dict exists $::macro_names [get_full_name [get_property $pin instance]]]} {
            dict set pins [get_full_name $pin] $pin
        }
    }
    return $pins
}

# Follow a clock port through buffers, inverters and clock gates to the register clock pins it reaches
proc tree_pins {port registers} {
    set found {}
    set seen {}
    set pending [list [[$::block findBTerm $port] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set inst_name [string map {\\ {}} [$inst getName]]
            set name $inst_name/[[$iterm getMTerm] getName]
            if {[dict exists $registers $name]} {
                dict set found $name [dict get $registers $name]
                continue
            }
            if {[dict exists $::register_cells $inst_name] || [[$inst getMaster] isBlock]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $found
}

# Clock arrival at a pin in one scene, midway between early and late arrival of the rising edge
proc arrival {pin clock scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {[regexp [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $clock] $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

# Find each register's clock port: its functional clock's, and in the scan modes the port whose tree
# reaches it. Each group of a mode lists its clock and its registers by name.
set register_cells {}
foreach cell [all_registers -cells] {
    dict set register_cells [get_full_name $cell] 1
}
set groups {}
set sources {}
foreach mode $modes {
    set_mode $mode
    if {$mode eq "func"} {
        foreach clock $clock_ports {
            set registers [register_pins $clock]
            dict set groups $mode $clock [list $clock $registers]
            dict for {name pin} [tree_pins $clock $registers] {
                dict set sources $mode $name $clock
            }
        }
    } else {
        set registers [register_pins scan_clk]
        dict set groups $mode scan_clk [list scan_clk $registers]
        foreach port $clock_ports {
            set members [tree_pins $port $registers]
            dict set groups $mode "scan_clk $port" [list scan_clk $members]
            dict for {name pin} $members {
                dict set sources $mode $name $port
            }
        }
    }
}
puts "timing_report: register clock pins traced to their ports"

# Registers whose data comes from or goes to a port, through logic but not through registers, memories or clock
# gates
proc port_registers {port_name} {
    set bterm [$::block findBTerm $port_name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return {}
    }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set found {}
    set seen {}
    set pending [list [$bterm getNet]]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set inst_name [string map {\\ {}} [$inst getName]]
            if {[dict exists $::register_cells $inst_name]} {
                dict set found $inst_name 1
                continue
            }
            if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
            foreach other [$inst getITerms] {
                if {($forward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
                    lappend pending [$other getNet]
                }
            }
        }
    }
    dict keys $found
}

# Find the port registers of each clock from its functional data ports
set data_ports {
    clk_rx   {rx_data*}
    clk_core {pay_req* pay_data* pay_valid* pay_frame_start* pay_row_start* pay_csf}
    clk_reg  {reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*}
}
set_mode func
set port_pins {}
dict for {clock patterns} $data_ports {
    set pin_of {}
    dict for {name pin} [lindex [dict get $groups func $clock] 1] {
        dict set pin_of [file dirname $name] $name
    }
    set pins {}
    set ports [get_ports $patterns]
    foreach port $ports {
        foreach inst_name [port_registers [get_full_name $port]] {
            if {[dict exists $pin_of $inst_name]} {
                dict set pins [dict get $pin_of $inst_name] 1
            }
        }
    }
    dict set port_pins $clock [dict keys $pins]
    puts "timing_report: $clock has [dict size $pins] port registers on [llength $ports] ports"
}

# Time the trees: the insertion delay of each register from its port in each scene, then the mean, least,
# most and skew of each group
report_line
report_line "Clock trees (ps, midway between early and late arrival, from the clock port)"
report_line [format "%-8s %-10s %-9s %-6s %9s %9s %9s %9s %9s" mode clock tree corner registers mean min max skew]
set tree_skew {}
set scene_delays {}
foreach mode $modes {
    set_mode $mode
    foreach corner $corners {
        set scene ${mode}_$corner
        set delays {}
        dict for {label group} [dict get $groups $mode] {
            lassign $group clock registers
            set starts {}
            foreach port $clock_ports {
                dict set starts $port [arrival [get_ports $port] $clock $scene]
            }
            dict for {name pin} $registers {
                if {[dict exists $delays $name]} continue
                set port [expr {[dict exists $sources $mode $name] ? [dict get $sources $mode $name] : ""}]
                set delay [arrival $pin $clock $scene]
                if {$port ne "" && $delay ne "" && [dict get $starts $port] ne ""} {
                    dict set delays $name [expr {$delay - [dict get $starts $port]}]
                }
            }
            set values {}
            foreach name [dict keys $registers] {
                if {[dict exists $delays $name]} {
                    lappend values [dict get $delays $name]
                }
            }
            set what "$scene $label insertion"
            if {[llength $values] != [dict size $registers]} {
                puts "timing_report: $what: [expr {[dict size $registers] - [llength $values]}] of [dict size $registers] registers without a port or an arrival"
                set values {}
            }
            set count [llength $values]
            set mean [expr {$count ? [tcl::mathop::+ {*}$values] / $count : ""}]
            set least [expr {$count ? [tcl::mathfunc::min {*}$values] : ""}]
            set most [expr {$count ? [tcl::mathfunc::max {*}$values] : ""}]
            set skew [expr {$count ? $most - $least : ""}]
            set tree [expr {[llength $label] > 1 ? [lindex $label 1] : "all"}]
            dict set tree_skew $mode $clock $tree $corner $skew
            report_line [format "%-8s %-10s %-9s %-6s %9d %9s %9s %9s %9s" $mode $clock $tree $corner [dict size $registers] \
                [figure $mean %.1f "$what mean"] [figure $least %.1f "$what min"] [figure $most %.1f "$what max"] \
                [figure $skew %.1f "$what skew"]]
        }
        dict set scene_delays $scene $delays
    }
}

# Mean insertion delay at the port registers of each clock, which the neighbours' trees match
report_line
report_line "Port registers (ps, mean insertion delay in func, from the clock port)"
report_line [format "%-10s %9s %9s %9s %9s" clock registers {*}$corners]
set port_insertion {}
dict for {clock pins} $port_pins {
    set texts {}
    foreach corner $corners {
        set delays [dict get $scene_delays func_$corner]
        set values {}
        foreach name $pins {
            if {[dict exists $delays $name]} {
                lappend values [dict get $delays $name]
            }
        }
        set mean ""
        if {[llength $values] && [llength $values] == [llength $pins]} {
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        }
        dict set port_insertion $clock $corner $mean
        lappend texts [figure $mean %.1f "func_$corner $clock port register insertion"]
    }
    report_line [format "%-10s %9d %9s %9s %9s" $clock [llength $pins] {*}$texts]
}

# Check the limits; a figure that is missing fails its limit
proc limit {name value format unit low high} {
    set text [figure $value $format $name]
    set pass [expr {$text ne "n/a" && ($low eq "" || $value >= $low) && ($high eq "" || $value <= $high)}]
    if {!$pass} {
        set ::failed 1
    }
    if {$low ne "" && $high ne ""} {
        set bound "[format %g $low] to [format %g $high]"
    } elseif {$low ne ""} {
        set bound "at least [format %g $low]"
    } else {
        set bound "at most [format %g $high]"
    }
    if {$unit ne ""} {
        set text "$text $unit"
        set bound "$bound $unit"
    }
    report_line "[expr {$pass ? "PASS" : "FAIL"}] $name $text, limit $bound"
}
set failed 0
report_line
report_line "Limits"
limit "worst setup slack over all modes and corners" $worst_setup %.1f ps $setup_limit ""
foreach mode $modes {
    foreach corner $corners {
        limit "hold slack $mode $corner" [dict get $hold_slack ${mode}_$corner] %.1f ps $hold_limit ""
    }
}
foreach clock $clock_ports {
    foreach corner $corners {
        limit "clock skew func $clock $corner" [dict get $tree_skew func $clock all $corner] %.1f ps "" $skew_limit
    }
}
foreach mode {shift capture} {
    foreach corner $corners {
        limit "clock skew $mode all trees $corner" [dict get $tree_skew $mode scan_clk all $corner] %.1f ps "" $skew_limit
    }
}
foreach clock $clock_ports {
    limit "insertion delay $clock port registers $insertion_corner" [dict get $port_insertion $clock $insertion_corner] \
        %.1f ps [expr {$insertion_target - $insertion_tolerance}] [expr {$insertion_target + $insertion_tolerance}]
}
limit "starting utilization" $start_utilization %.2f % \
    [expr {$utilization_target - $utilization_tolerance}] [expr {$utilization_target + $utilization_tolerance}]
limit "outline ratio of core width to height" $outline_ratio %.3f "" \
    [expr {$outline_target - $outline_tolerance}] [expr {$outline_target + $outline_tolerance}]
limit "routed standard cells" [expr {$cell_count ? $cell_count : ""}] %.0f "" "" $routed_cell_limit
limit "hold-buffer area share" $hold_share %.2f % "" $hold_share_limit
limit "SLVT share of cells" $slvt_share %.2f % "" $slvt_share_limit
if {[llength $missing]} {
    report_line "Not computed: [join [lsort -unique $missing] {, }]"
}
write_report
puts "timing_report: wrote $report_file in [expr {[clock seconds] - $started}] s"

if {[llength $missing]} {
    exit 1
}
if {$failed} {
    exit 2
}
