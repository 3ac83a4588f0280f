# Clock-domain crossings

# Every crossing between clk_rx, clk_core and clk_reg passes a two-flop synchronizer, or carries data that is
# held until a synchronized handshake has seen it. Each pair of clocks is bounded to one core period from the
# launching register, so that a Gray pointer moves at most one step per capture, and has no hold check, which
# means nothing between unrelated clocks.

# Client to core: each lane's Gray write pointer and marker lock
set_max_delay -ignore_clock_latency 709 -from [get_clocks clk_rx] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_rx] -to [get_clocks clk_core]

# Client to management: lock status, BIP error toggles, the client's in-reset flag, configuration acknowledge
set_max_delay -ignore_clock_latency 709 -from [get_clocks clk_rx] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_rx] -to [get_clocks clk_reg]

# Core to management: alignment and CSF status, error toggles, the Cm and sigma snapshot, in-reset flag,
# configuration acknowledge
set_max_delay -ignore_clock_latency 709 -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# Management to core: the CONTROL handshake, held while it settles
set_max_delay -ignore_clock_latency 709 -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# Management to client: the AM_INTERVAL handshake, held while it settles
set_max_delay -ignore_clock_latency 709 -from [get_clocks clk_reg] -to [get_clocks clk_rx]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_rx]

# Resets

# The reset inputs are asserted at any time and released through each domain's reset synchronizer. Bound them
# like the crossings, from the pin to the synchronizer and to what its clear pin drives, and take off hold,
# since their release is resynchronized.
set reset_ports [get_ports {rst_rx_n rst_core_n rst_reg_n}]
set_max_delay -ignore_clock_latency 709 -from $reset_ports
set_false_path -hold -from $reset_ports
