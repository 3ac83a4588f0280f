# Routing settings

set signal_layers M2-$top_signal_layer
set clock_layers M4-$top_signal_layer

# Share of each layer's tracks that global routing keeps free for the detailed router: the platform's 0.25,
# but 0.1 on M6, whose horizontal tracks the long east-west nets fill between the power straps (overflow of
# 1,981 of 2,096 tracks there with 0.25 on the first trial route)
set route_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.1 M7 0.25}

# Fill cells of every threshold flavour, since each gap takes the flavour of its row's implant; decaps first
set fill_cells {}
foreach flavor {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavor
    }
}

# Repair at global route, in ps
set setup_margin 0.0
set hold_margin 5.0
