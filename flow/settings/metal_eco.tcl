# Metal-only change settings

# Layers that a change may route on. Wires and vias from V5 up stay as in the base, so that only the masks up to
# M5 are cut again.
set eco_signal_layers M2-M5
set eco_clock_layers M4-M5
set eco_top_layer M5

# Global routing keeps the base's share of free tracks on the layers it may use
set eco_route_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25}
