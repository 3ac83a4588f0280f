# Timing ECO on the routed gmp_mapper

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/settings/route.tcl
source [file dirname [info script]]/settings/eco.tcl
define_mode_scenes {func shift capture}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_extraction_rules_file $platform/rcx_patterns.rules

# Extract the routed wires and hand them to the timer
proc extract_and_time {label} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    set spef [file join $::reports $label.spef]
    write_spef $spef
    read_spef $spef
    report_scenes eco-$label
}
extract_and_time routed

# Ends that miss in any scene, with the margins that the repair aims at
proc misses {} {
    set count 0
    foreach mode {func shift capture} {
        foreach corner {SS FF} {
            if {[worst_slack -max -scene ${mode}_$corner] < 0 || [worst_slack -min -scene ${mode}_$corner] < 0} {
                incr count
            }
        }
    }
    return $count
}

# Repair the scenes that miss: setup in the functional mode, then hold in each mode, with the fillers out of the
# way, and route the touched nets again
set missed [misses]
puts "eco: $missed of 6 scenes miss after routing"
if {$missed} {
    set area_before [cell_area]
    remove_fillers
    global_route -start_incremental
    set_mode func
    repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
    foreach mode {shift capture func} {
        set_mode $mode
        repair_timing -hold -hold_margin $eco_hold_margin
    }
    set_mode func
    detailed_placement
    global_route -end_incremental
    filler_placement $fill_cells
    global_connect
    check_placement
    detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer $top_signal_layer -verbose 1
    puts "eco: repair added [format %.1f [expr {[cell_area] - $area_before}]] um2"
    extract_and_time repaired
}

report_scenes eco
write_db $::env(STAGE_OUTPUT)
puts "eco: saved $::env(STAGE_OUTPUT)"
