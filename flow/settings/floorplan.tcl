# Floorplan settings

set start_utilization 0.62
set core_aspect 1.5

# Core width and height frozen with the RTL at release 1.0. Since then the revision tie cells have grown the
# synthesized area by 0.15%, which would move the core by one row and the memories with it.
set frozen_core {176.094 117.180}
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
