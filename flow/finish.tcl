# Final views of gmp_mapper

source [file dirname [info script]]/corners.tcl
set final [file rootname $::env(STAGE_OUTPUT)]

# Check the routed layout
check_placement
set antenna_count [check_antennas -report_file $reports/final_antenna.rpt]
puts "finish: $antenna_count antenna violations"

# Write the database, the DEF and the netlists, the logical one without fill and taps
write_db $::env(STAGE_OUTPUT)
write_def $final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $final.v
write_verilog -include_pwr_gnd $final.pg.v
puts "finish: saved $final.odb, .def and .v"
