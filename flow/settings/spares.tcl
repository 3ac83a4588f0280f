# Spare cell settings

set spare_prefix spare_

# Spare types of one cluster and their cells, in the order they are laid out. The kit has no 2:1 multiplexer
# cell, so AO22x1 with the cluster's small inverter on the select stands in for one.
set spare_mix {
    flop_a     SDFHx1_ASAP7_75t_L
    inv_small  INVx1_ASAP7_75t_R
    inv_large  INVx4_ASAP7_75t_R
    buf_small  BUFx2_ASAP7_75t_R
    buf_large  BUFx4_ASAP7_75t_R
    nand2      NAND2x1_ASAP7_75t_R
    nor2       NOR2x1_ASAP7_75t_R
    flop_b     SDFHx1_ASAP7_75t_L
    aoi22      AOI22x1_ASAP7_75t_R
    oai22      OAI22x1_ASAP7_75t_R
    xor2       XOR2x1_ASAP7_75t_R
    mux2       AO22x1_ASAP7_75t_R
    tie_low    TIELOx1_ASAP7_75t_R
    tie_high   TIEHIx1_ASAP7_75t_R
}

# Cell that holds every input of its cluster low
set spare_tie_cell TIELOx1_ASAP7_75t_R

# Cluster pitch over the core, and the finer pitch where the core clock's logic is densest
set spare_pitch 20.0
set spare_dense_pitch 12.0
set spare_dense_scopes {u_block_packer u_gmp_placer u_gmp_engine}

# Row width of a cluster, which takes two rows, and how far a cluster may move off its grid point
set spare_row_width 4.32
set spare_search_radius 10.0

# Band in front of a memory's pin edge, beyond its halo, that stays free of spares
set spare_pin_field 3.24
