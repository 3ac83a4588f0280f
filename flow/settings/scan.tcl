# Scan settings

set scan_chain_count 16
set chain_band_height 5.0

# Scan ports of each clock domain's chains, as the interface fixes them
set scan_chain_ports {
    clk_rx   {0 1 2 3 4 5}
    clk_core {6 7 8 9 10 11 12 13 14}
    clk_reg  {15}
}
