# Change record applied to a layout database's netlist

set flow_dir [file dirname [info script]]
source $flow_dir/change_record.tcl

read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]

# Apply the record and write the netlist without fill and taps
set record [read_change_record $::env(CHANGE_RECORD)]
set changed [apply_change_record $block $record]
puts "apply_change: [llength [dict get $record connections]] connections, [llength $changed] changed nets"
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $::env(STAGE_OUTPUT)
puts "apply_change: saved $::env(STAGE_OUTPUT)"
