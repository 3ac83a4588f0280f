# Metal-only change, routed in a scratch session

# The router moves any regular wire near the nets that it routes, clock trunks included, and a routed
# database keeps its old guides. So the base is read from its DEF, every net that the change leaves alone is
# made special with its shapes as special wires, and only the changed nets are routed, on M5 and below. The
# splice step then copies those nets into the base's DEF.

set flow_dir [file dirname [info script]]
source $flow_dir/settings/kit.tcl
source $flow_dir/settings/metal_eco.tcl
source $flow_dir/change_record.tcl
set platform $::env(PLATFORM_DIR)
set output_def $::env(STAGE_OUTPUT)
set reports [file dirname $output_def]

# Read the base
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro [list $deskew_macro $store_macro] {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(STAGE_INPUT)
set block [ord::get_db_block]

# Apply the record
set record [read_change_record $::env(CHANGE_RECORD)]
set changed [apply_change_record $block $record]
puts "metal_eco: [llength [dict get $record connections]] connections, [llength $changed] changed nets"
set changed_file [open $reports/changed_nets.txt w]
foreach name [lsort $changed] {
    puts $changed_file $name
}
close $changed_file

# Hold every other net: its wires and vias become special shapes
set held 0
set held_shapes 0
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set changed_set [dict create]
foreach name $changed {
    dict set changed_set $name 1
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed_set [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special_wire [odb::dbSWire_create $net ROUTED]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            set box [$shape getBox]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                set via_box [$via getBBox]
                odb::dbSBox_create $special_wire $via [expr {[$box xMin] - [$via_box xMin]}] \
                    [expr {[$box yMin] - [$via_box yMin]}] NONE
            } else {
                odb::dbSBox_create $special_wire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] \
                    [$box yMax] NONE
            }
            incr held_shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "metal_eco: held $held nets with $held_shapes shapes"

# Clear the changed nets' old wires
foreach name $changed {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# Route the changed nets on M5 and below
set_routing_layers -signal $eco_signal_layers -clock $eco_clock_layers
foreach {layer adjustment} $eco_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -guide_file $reports/eco.guide -congestion_report_file $reports/eco_congestion.rpt -verbose
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer [lindex [split $eco_signal_layers -] 0] \
    -top_routing_layer $eco_top_layer -verbose 1

# Fail on any router violation
set violations 0
if {[file exists $reports/eco_drc.rpt]} {
    set report [open $reports/eco_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $report]]
    close $report
}
puts "metal_eco: $violations router violations"
if {$violations > 0} {
    error "metal_eco: the changed nets left $violations router violations"
}

# Write the changed nets' routing
write_def $output_def
puts "metal_eco: saved $output_def"
