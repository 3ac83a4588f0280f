# Clock tree settings

set clock_wire_layer M5
set target_insertion 380.0
set tree_skew 25.0
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# Trunk of clk_core and the root delays of the other trees, one buffer type and one spacing
set trunk_buffer BUFx12f_ASAP7_75t_L
set trunk_pitch 75.0

# Buffer that drives each memory clock pin, and the tree level above the leaf that it hangs on
set memory_clock_buffer BUFx6f_ASAP7_75t_L
set memory_clock_level 2

# Sizes tried on the last root delay buffer to bring the tree means together
set root_trim_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set balance_tolerance 5

# Repair after the tree, in ps
set setup_margin 0.0
set hold_margin 5.0
set slvt_share_limit 0.35

# Clock gates of the deskew memories, the tree level above their registers' leaf that they hang on at most, and
# the cell that each is sized to. The ICGx2 of the RTL drives the two memories' clock pins (55 fF) with 344 ps
# of slew and 174 ps of delay at SS, which put the write pins 47.5 ps short of hold at FF before repair on the
# first clock-tree run; ICGx8DC takes 55 ps. A memory gate may hang on the output of the clock gate above its
# subtree, where no memory buffer may: the lanes' read-side subtrees are one or two levels deep, and two
# levels up within them the read gates' observation flops came 20 to 56 ps after the clk_core mean. A gate
# stops below the clk_rx root net. The write gates take the highest level under it: where the clk_rx tree
# has three levels that is two above the leaf, and where it has four, two above the leaf put the memories'
# write clock 30 ps after their registers' at FF and 2.5% of the cell area into hold cells.
set memory_gate_levels {*.u_ram.u_write_gate.u_cell 3 *.u_ram.u_read_gate.u_cell 3}
set memory_gate_cell ICGx8DC_ASAP7_75t_L
