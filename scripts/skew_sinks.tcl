# Earliest and latest sinks of a clock tree

set started [clock seconds]
set clock_name [expr {[info exists ::env(CLOCK)] ? $::env(CLOCK) : "clk_rx"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set shown [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 10}]
set platform $::env(PLATFORM_DIR)
set constraints [file join [file dirname [file dirname [file normalize [info script]]]] constraints]
set_thread_count [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 1}]

proc stop {cause} {
    puts "skew_sinks: FAIL, $cause"
    exit 1
}

# Find the libraries of the corner, the database and the parasitics
set lib_dir $platform/lib/NLDM
set libraries {}
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2\[12\]*.lib.gz]]
        if {![llength $found]} {
            stop "no $group $vt library at $corner in $lib_dir"
        }
        lappend libraries [lindex $found 0]
    }
}
lappend libraries $lib_dir/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib $lib_dir/fakeregfile_32x46.lib \
    $lib_dir/fakeregfile_128x64.lib
foreach file [concat $libraries [list $::env(STAGE_INPUT) $::env(SPEF)]] {
    if {![file readable $file]} {
        stop "no file $file"
    }
}

# Read them, then the functional constraints again once the parasitics give the mean clock arrivals
foreach file $libraries {
    read_liberty $file
}
read_db $::env(STAGE_INPUT)
source $platform/setRC.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc -mode func $constraints/func.sdc
set scene_libraries [lmap file $libraries {
    expr {[string match *fakeregfile* $file] ? [file rootname [file tail $file]] : $file}
}]
define_scene func_$corner -mode func -liberty $scene_libraries
read_spef $::env(SPEF)
read_sdc -mode func $constraints/func.sdc
set_mode func
puts "skew_sinks: $::env(STAGE_INPUT) with $::env(SPEF) at $corner"

proc clean {name} {
    string map {\\ {}} $name
}

# Register clock pins of the clock that its port reaches through buffers, inverters and gates
set registers {}
foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} continue
    dict set registers [get_full_name $pin] $pin
}
set register_cells {}
foreach cell [all_registers -cells] {
    dict set register_cells [get_full_name $cell] 1
}
set port_net [[$block findBTerm $clock_name] getNet]
set sinks {}
set seen {}
set pending [list $port_net]
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set name [clean [$inst getName]]/[[$iterm getMTerm] getName]
        if {[dict exists $registers $name]} {
            dict set sinks $name [dict get $registers $name]
            continue
        }
        if {[dict exists $register_cells [clean [$inst getName]]] || [[$inst getMaster] isBlock]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
}
if {![dict size $sinks]} {
    stop "no register of $clock_name is reached from its port"
}
puts "skew_sinks: [dict size $sinks] of [dict size $registers] registers of $clock_name reached from the port"

# Clock arrival midway between early and late, as the timing report takes it
proc arrival {pin} {
    with_output_to_variable text {report_arrival -scene func_$::corner -digits 3 $pin}
    if {[regexp [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $::clock_name] $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    stop "no arrival of $::clock_name at [get_full_name $pin]"
}
set start [arrival [get_ports $clock_name]]
set delays {}
dict for {name pin} $sinks {
    lappend delays [list [expr {[arrival $pin] - $start}] $name]
}
set delays [lsort -real -index 0 $delays]
set values [lmap entry $delays {lindex $entry 0}]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
puts [format "skew_sinks: %s func %s, %d sinks, mean %.1f, min %.1f, max %.1f, skew %.1f ps" $clock_name $corner \
    [llength $values] $mean [lindex $values 0] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]

# Scope of an instance, the lanes counted together, and the clock cells from the port down to a sink
proc unit_of {name} {
    regsub -all {\[[0-9]+\]} [file dirname $name] {[*]} name
    set scopes {}
    foreach part [lrange [split $name .] 0 end-1] {
        if {![regexp {^(u_|lane|g_)} $part]} break
        lappend scopes $part
    }
    expr {[llength $scopes] ? [join $scopes .] : "top"}
}
proc tree_path {name} {
    set inst [$::block findInst [file dirname $name]]
    set net [[$inst findITerm [file tail $name]] getNet]
    set cells {}
    while {[llength [$net getBTerms]] == 0 && [llength $cells] < 40} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        set cells [linsert $cells 0 "[clean [$driver getName]] ([[$driver getMaster] getName])"]
        # Take a clock gate's CLK, not its enables
        set input ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" \
                    && ($input eq "" || [[$iterm getMTerm] getName] eq "CLK")} {
                set input [$iterm getNet]
            }
        }
        if {$input eq ""} break
        set net $input
    }
    return $cells
}

# List the earliest and latest sinks with their units and leaf drivers
proc show {title entries} {
    puts "skew_sinks: $title"
    foreach entry $entries {
        lassign $entry delay name
        set path [tree_path $name]
        puts [format "  %7.1f  %-22s %s" $delay [unit_of $name] $name]
        puts "           leaf [lindex $path end], [llength $path] cells from the port"
    }
}
show "earliest $shown (insertion delay, ps)" [lrange $delays 0 [expr {$shown - 1}]]
show "latest $shown (insertion delay, ps)" [lreverse [lrange $delays end-[expr {$shown - 1}] end]]
foreach end {0 end} {
    puts "skew_sinks: tree of [lindex $delays $end 1]"
    foreach cell [tree_path [lindex $delays $end 1]] {
        puts "  $cell"
    }
}

# Summarize by unit: sinks, mean, earliest and latest
set by_unit {}
foreach entry $delays {
    lassign $entry delay name
    dict lappend by_unit [unit_of $name] $delay
}
puts [format "skew_sinks: %-24s %7s %8s %8s %8s" unit sinks mean min max]
foreach unit [lsort [dict keys $by_unit]] {
    set values [dict get $by_unit $unit]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "skew_sinks: %-24s %7d %8.1f %8.1f %8.1f" $unit [llength $values] $mean \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
puts "skew_sinks: done in [expr {[clock seconds] - $started}] s"
