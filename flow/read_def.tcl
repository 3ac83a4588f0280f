# Layout database from a DEF

set flow_dir [file dirname [info script]]
source $flow_dir/settings/kit.tcl
set platform $::env(PLATFORM_DIR)

# Read the technology, the cells and the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro [list $deskew_macro $store_macro] {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(STAGE_INPUT)
set block [ord::get_db_block]

# Hold the spares, their tie nets and the revision ties again as placement did, since a DEF keeps no such marks
set held 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {([string match spare_* [$inst getName]] && ![string match SDF* $master])
        || ([string match TIE* $master] && [string match *g_revision* [$inst getName]])} {
        $inst setDoNotTouch 1
        incr held
    }
}
foreach net [$block getNets] {
    if {[string match spare_*_tie_net [$net getName]]} {
        $net setDoNotTouch 1
        incr held
    }
}
puts "read_def: $held spare and revision cells and tie nets held"

write_db $::env(STAGE_OUTPUT)
puts "read_def: saved $::env(STAGE_OUTPUT)"
