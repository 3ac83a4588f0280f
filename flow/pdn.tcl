# Power grid of gmp_mapper

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/settings/floorplan.tcl
source [file dirname [info script]]/settings/pdn.tcl

proc strap {grid layer values} {
    add_pdn_stripe -grid $grid -layer $layer -width [dict get $values width] -spacing [dict get $values spacing] \
        -pitch [dict get $values pitch] -offset [dict get $values offset]
}

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid from the rails up to the M8 and M9 supply pins
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
strap core M5 $m5_strap
strap core M6 $m6_strap
strap core M7 $m7_strap
strap core M8 $m8_strap
strap core M9 $m9_strap
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the M6 to M7 and M8 to M9 cuts wider than the default arrays, which break the via spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Reach the memories' M4 rails with M5 straps across them
define_pdn_grid -name memories -macro -cells [list $deskew_macro $store_macro] -voltage_domains CORE \
    -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
strap memories M5 $m5_macro_strap
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# Build and save
pdngen
write_db $::env(STAGE_OUTPUT)
puts "pdn: saved $::env(STAGE_OUTPUT)"
