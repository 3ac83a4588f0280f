# Global and detailed routing of gmp_mapper

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/settings/route.tcl
source [file dirname [info script]]/settings/floorplan.tcl
define_mode_scenes {func shift capture}
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route on the gcell grid; overflow stops the stage
global_route -guide_file $reports/route.guide -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_scenes route-global

# Repair on the global routes: slew and load, setup in the functional mode, then hold in each mode, the
# functional mode last, since repair keeps to the scenes of the mode of commands
set area_before [cell_area]
global_route -start_incremental
set_mode func
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffer_removal
foreach mode {shift capture func} {
    set_mode $mode
    repair_timing -hold -hold_margin [hold_repair_margin $hold_margin]
}
set_mode func
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
estimate_parasitics -global_routing
report_scenes route-repaired
puts "route: repair at global route added [format %.1f [expr {[cell_area] - $area_before}]] um2 to [format %.1f [cell_area]] um2"

# Fill the rows, then route in detail
filler_placement $fill_cells
global_connect
check_placement
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer $top_signal_layer -verbose 1

# Route again the signal nets that the router left in violation, with their wires taken out, up to twice. The
# derivative's router left 27 violations beside one store memory's pin column on one run.
proc violating_nets {report} {
    set names {}
    set channel [open $report]
    while {[gets $channel line] >= 0} {
        foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
            set net [$::block findNet [string map {\\ {}} $name]]
            if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $names $net] < 0} {
                lappend names $net
            }
        }
    }
    close $channel
    return $names
}
for {set round 1} {$round <= 2} {incr round} {
    set nets [violating_nets $reports/route_drc.rpt]
    if {![llength $nets]} break
    puts "route: round $round, [llength $nets] nets in violation routed again"
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer $top_signal_layer -verbose 1
}
check_antennas -report_file $reports/antenna.rpt

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
write_verilog [file rootname $::env(STAGE_OUTPUT)].v
puts "route: saved $::env(STAGE_OUTPUT)"
