# Slow and fast corners for the stages after placement: both libraries, the stage's database, and a scene
# for each mode at each corner once the trees stand

set flow_dir [file dirname [info script]]
source $flow_dir/settings/kit.tcl
set platform $::env(PLATFORM_DIR)
set reports [file join [file dirname $::env(STAGE_OUTPUT)] reports]
file mkdir $reports
set_thread_count $::env(NUM_THREADS)

# Standard cells of all three flavours and the sequential cells, at each corner; the memories have one
# typical view, which serves both corners and carries the derate of the constraints
set lib_dir $platform/lib/NLDM
set corner_libraries {}
foreach corner {SS FF} {
    foreach vt {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            dict lappend corner_libraries $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2\[12\]*.lib.gz]] 0]
        }
    }
    dict lappend corner_libraries $corner $lib_dir/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib
    foreach file [dict get $corner_libraries $corner] {
        read_liberty $file
    }
}
foreach macro [list $deskew_macro $store_macro] {
    read_liberty $lib_dir/$macro.lib
    foreach corner {SS FF} {
        dict lappend corner_libraries $corner $macro
    }
}
read_db $::env(STAGE_INPUT)
puts "corners: read $::env(STAGE_INPUT)"
source $platform/setRC.tcl

# Estimate wires as extraction will see them where the layout tool can: the platform's correlation values
# read the routed clock trees 13 to 24 ps longer than extraction does
source $flow_dir/hooks.tcl
layout_hook extraction_rules $platform/rcx_patterns.rules
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Every mode at both corners, with the port budgets counted from the built trees. The constraints are read
# twice: the port budgets find the registers' mean clock arrival only once the scenes exist, and from the
# estimated wires.
proc define_mode_scenes {modes} {
    set ::clock_tree_built 1
    foreach mode $modes {
        read_sdc -mode $mode constraints/$mode.sdc
        foreach corner {SS FF} {
            define_scene ${mode}_$corner -mode $mode -liberty [dict get $::corner_libraries $corner]
        }
    }
    estimate_parasitics -placement
    foreach mode $modes {
        read_sdc -mode $mode constraints/$mode.sdc
    }
    set_mode [lindex $modes 0]
}

# Worst setup and hold of every scene, as one line each
proc report_scenes {stage} {
    foreach mode {func shift capture} {
        foreach corner {SS FF} {
            set scene ${mode}_$corner
            puts [format "%s: %s %s setup %.1f ps tns %.1f hold %.1f ps tns %.1f" $stage $mode $corner \
                [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
                [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
        }
    }
}

# Standard-cell area in um2, fill and taps aside
proc cell_area {} {
    set area 0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE" && ![string match {FILLER*} [$master getName]] && ![string match {DECAP*} [$master getName]]} {
            set area [expr {$area + [$master getWidth] * [$master getHeight]}]
        }
    }
    expr {$area / double($::dbu * $::dbu)}
}

# Area share of the hold cells, in percent of the standard cells
proc hold_share {} {
    set area 0
    foreach inst [$::block getInsts] {
        if {[string match hold* [$inst getName]]} {
            set master [$inst getMaster]
            set area [expr {$area + [$master getWidth] * [$master getHeight]}]
        }
    }
    expr {100.0 * $area / double($::dbu * $::dbu) / [cell_area]}
}

# Margin of a hold repair: the stage's own, or just under zero once the hold cells come within 0.6% of the cell
# area of the level's budget, since a repair with a margin of 0 or more also pads ends that meet it, by up to
# that much. Just under zero, it mends only misses.
proc hold_repair_margin {margin} {
    if {$::hold_cell_budget eq ""} {
        return $margin
    }
    set share [hold_share]
    if {$share <= $::hold_cell_budget - 0.6} {
        puts "hold: cells at [format %.2f $share]% of the cell area, repair with a margin of $margin ps"
        return $margin
    }
    puts "hold: cells at [format %.2f $share]% of the cell area, within 0.6% of the [format %.1f $::hold_cell_budget]% budget, repair of misses only"
    return -0.1
}
