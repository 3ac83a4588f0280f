# Revision 0x02: ALIGN_LOST in CORE_STATUS bit 2, in metal on the release 1.1 base
#
# Each line is one record. "connect INSTANCE PIN NET" moves the pin onto NET, where NET is a new net of this
# change or "=INSTANCE/PIN" for the net that the other pin is on in the base. Every reference is read from the
# base before the first edit, so the same list applies to the placed netlist and to the final database.
# "register SPARE RTL_REGISTER" names the register of the RTL that a taken spare flip-flop implements.

revision 0x02
budget_cells 9
budget_clusters 1

# New nets
net eco_core_status_read
net eco_core_status_read_n
net eco_align_lost
net eco_align_lost_n
net eco_align_lost_keep_n
net eco_align_lost_next
net eco_read_data_2

# Read strobe of CORE_STATUS, from the inverted read accept and the address decode of 0x0014
connect spare_27_nor2 A =u_reg_file._3480_/Y
connect spare_27_nor2 B =u_reg_file._2655_/Y
connect spare_27_nor2 Y eco_core_status_read
connect spare_27_inv_small A eco_core_status_read
connect spare_27_inv_small Y eco_core_status_read_n

# Sticky bit on the free management clock, as the ALIGN_LOSS counter
connect spare_27_flop_a CLK =u_reg_file.count\[3\]\[3\]$_DFFE_PP_/CLK
connect spare_27_flop_a D eco_align_lost_next
connect spare_27_flop_a QN eco_align_lost_n
connect spare_27_inv_large A eco_align_lost_n
connect spare_27_inv_large Y eco_align_lost

# Hold while no read of CORE_STATUS, set on each loss event
connect spare_27_aoi22 A1 =u_reg_file._3019_/Y
connect spare_27_aoi22 A2 =u_reg_file._3019_/Y
connect spare_27_aoi22 B1 eco_align_lost
connect spare_27_aoi22 B2 eco_core_status_read_n
connect spare_27_aoi22 Y eco_align_lost_keep_n

# Clear on the management reset, active high here
connect spare_27_oai22 A1 =rebuffer2670/Y
connect spare_27_oai22 A2 eco_align_lost_keep_n
connect spare_27_oai22 B1 =rebuffer2670/Y
connect spare_27_oai22 B2 eco_align_lost_keep_n
connect spare_27_oai22 Y eco_align_lost_next

# Read data bit 2: the old term, or the sticky bit on a read of CORE_STATUS
connect spare_27_mux2 A1 eco_core_status_read
connect spare_27_mux2 A2 eco_align_lost
connect spare_27_mux2 B1 =u_reg_file._4268_/Y
connect spare_27_mux2 B2 =u_reg_file._4268_/Y
connect spare_27_mux2 Y eco_read_data_2
connect u_reg_file.reg_rdata\[2\]$_DFF_P_ D eco_read_data_2

# Scan: the new flop joins the management chain between count[3][4] and count[3][3]
connect spare_27_flop_a SE =u_reg_file.count\[3\]\[4\]$_DFFE_PP_/SE
connect spare_27_flop_a SI =u_reg_file.count\[3\]\[4\]$_DFFE_PP_/QN
connect u_reg_file.count\[3\]\[3\]$_DFFE_PP_ SI eco_align_lost_n
chain scan_in[15] 1

# The RTL register that the new flip-flop implements
register spare_27_flop_a u_reg_file.align_lost

# Revision 0x02: bits 0 and 1 swap tie cells
connect u_reg_file._2436_ A =u_reg_file.g_revision\[1\].u_tie.g_low.u_cell/L
connect u_reg_file._3033_ A =u_reg_file.g_revision\[0\].u_tie.g_high.u_cell/H
revision_load 0 u_reg_file._2436_ A
revision_load 1 u_reg_file._3033_ A
