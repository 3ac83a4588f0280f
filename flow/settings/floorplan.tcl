# Floorplan settings

set start_utilization 0.62
set core_margin 2.16
set macro_halo_x 1.08
set macro_halo_y 1.08
set lane_count 20
set input_strip_width 4.32
set reorder_stage_registers u_lane_reorder.column_q*
set least_store_channel 8.64
set mouth_depth 2.16
set other_density_limit 0.70
set tap_distance 25
set pin_layer_horizontal M4
set pin_layer_vertical M5
set output_strip_width 3.24
set register_file_scope u_reg_file

# Each level's outline and arrangement: FLOW_LEVEL names the level that a stage builds or a check reads
if {![info exists ::env(FLOW_LEVEL)]} {
    error "settings: FLOW_LEVEL is not set, so the level's floorplan settings can't be read"
}
set flow_level $::env(FLOW_LEVEL)
set level_settings [file join [file dirname [info script]] levels $flow_level.tcl]
if {![file exists $level_settings]} {
    error "settings: no floorplan settings for level $flow_level ($level_settings)"
}
source $level_settings

# Changed settings for a trial or a planted fault, read last
if {[info exists ::env(FLOORPLAN_OVERRIDES)] && $::env(FLOORPLAN_OVERRIDES) ne ""} {
    puts "settings: overrides from $::env(FLOORPLAN_OVERRIDES)"
    source $::env(FLOORPLAN_OVERRIDES)
}
