# GMP mapper, common to every level

design = "design.json"
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Scan ports in functional mode, held still by the tester. The constraints time each port on its own chain's clock at
# 40% of that clock's period, and these limits are 40% of the core clock's period, the shortest of the three.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.2836]
output_ns = [0.0, 0.2836]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# Scan ports and the flop swap come from the layout stages
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# The writable registers hold 16 bits at most, so the upper write-data bits are never read
[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "CONTROL and AM_INTERVAL, the only writable registers, take bits 15 to 0 of reg_wdata; bits 31 to 16 are ignored as the interface's register map says"

# Crossings between clk_rx, clk_core and clk_reg in functional mode
[[crossing]]
scheme = "synchroniser"
from = ["lane[*].u_bip_toggle.toggle", "u_align_loss_toggle.toggle", "u_store_error_toggle.toggle", "u_gmp_engine.justification_toggle"]
reason = "event toggles, each into a two-flop synchronizer and an edge detector in the receiving domain"

[[crossing]]
scheme = "synchroniser"
from = ["lane[*].u_deskew.write_gray"]
reason = "Gray-coded write pointer of each deskew store, one bit changing per client cycle, into a two-flop synchronizer in the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["lane[*].u_lane.am_lock", "lane[*].u_lane.block_lock", "u_deskew_ctrl.aligned", "u_gmp_engine.pay_csf"]
reason = "status levels that change rarely, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_gmp_engine.next_cm", "u_gmp_engine.sigma"]
reason = "Cm and sigma snapshot, which changes on the same core edge as its toggle: its bits are synchronized one by one, and the value is taken on the update pulse of the synchronized toggle, after the bit synchronizers have settled, and stays for a frame"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_file.u_am_interval_sender.data", "u_reg_file.u_am_interval_sender.valid", "u_reg_file.u_control_sender.data", "u_reg_file.u_control_sender.valid", "u_am_interval_receiver.ack", "u_control_receiver.ack"]
reason = "four-phase configuration handshake: the data is held while valid is high and until the synchronized acknowledge returns"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_rx_n"]
to = ["u_rx_reset.first_stage", "u_rx_reset.second_stage"]
reason = "client reset port into its reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_core_reset.first_stage", "u_core_reset.second_stage"]
reason = "core reset port into its reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_reg_n"]
to = ["u_reg_reset.first_stage", "u_reg_reset.second_stage"]
reason = "management reset port into its reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_core_reset.second_stage", "u_rx_reset.second_stage"]
reason = "in-reset flags of the client and core domains, each into a two-flop synchronizer of the domains that restart with it"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_core_n", "rst_rx_n"]
reason = "asynchronous assertion of the client and core resets through the clear of their reset synchronizers; release passes both stages, and every register takes the synchronized reset synchronously"
