# Functional port budgets

# Port delays count from the mean clock arrival at the registers, which at_mean_arrival finds once the tree is
# built. The framer's clock comes with its own insertion of about 380 ps, and the mapper's trees are built to
# the same insertion, so the framer's budgets need no latency of their own here.
source /opt/signoff/sdc.tcl

# Client lanes, west edge
set rx_clock [at_mean_arrival clk_rx]
set_input_delay {*}$rx_clock -max 620 [get_ports rx_data*]
set_input_delay {*}$rx_clock -min 0 [get_ports rx_data*]

# Framer, east edge
set framer_clock [at_mean_arrival clk_core]
set_input_delay {*}$framer_clock -max 355 [get_ports pay_req*]
set_input_delay {*}$framer_clock -min 0 [get_ports pay_req*]
set framer_outputs [get_ports {pay_data* pay_valid* pay_frame_start* pay_row_start* pay_csf}]
set_output_delay {*}$framer_clock -max 320 $framer_outputs
set_output_delay {*}$framer_clock -min 0 $framer_outputs

# Management port, north edge
set reg_clock [at_mean_arrival clk_reg]
set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$reg_clock -max 2000 $reg_inputs
set_input_delay {*}$reg_clock -min 0 $reg_inputs
set reg_outputs [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$reg_clock -max 2000 $reg_outputs
set_output_delay {*}$reg_clock -min 0 $reg_outputs

# Scan ports, which the tester holds still in functional mode. Each chain keeps to one clock domain, and the
# interface fixes which ports each domain's chains use: time each port on its chain's clock at 40% of that
# clock's period, as in the scan modes, so that every port is constrained and no chain starts or ends in a
# crossing.
foreach {clock period ports} {
    clk_rx   1551.3 {0 1 2 3 4 5}
    clk_core 709    {6 7 8 9 10 11 12 13 14}
    clk_reg  4000   {15}
} {
    set scan_clock [at_mean_arrival $clock]
    set scan_delay [expr {0.4 * $period}]
    set scan_inputs [get_ports [lmap index $ports { string cat "scan_in\[" $index "\]" }]]
    set scan_outputs [get_ports [lmap index $ports { string cat "scan_out\[" $index "\]" }]]
    set_input_delay {*}$scan_clock -max $scan_delay $scan_inputs
    set_input_delay {*}$scan_clock -min 0 $scan_inputs
    set_output_delay {*}$scan_clock -max $scan_delay $scan_outputs
    set_output_delay {*}$scan_clock -min 0 $scan_outputs
}
