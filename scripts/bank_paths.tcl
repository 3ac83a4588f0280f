# Bank-to-reorder path groups on the core clock

set root [file normalize [file dirname [info script]]/..]
set platform $::env(PLATFORM_DIR)
source $root/flow/settings/kit.tcl

# Read the placed database with the slow corner and the functional constraints
read_db $::env(PLACED_DB)
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2\[12\]*.lib.gz]] 0]
    }
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach macro [list $deskew_macro $store_macro] {
    read_liberty $lib_dir/$macro.lib
}
read_sdc $root/constraints/func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# Each group: its name, the cells it starts at and the cells it ends at
set groups {
    read_data    {lane*u_deskew*}  {u_lane_reorder*}
    controls     {u_deskew_ctrl*}  {lane*u_deskew*}
    lane_status  {lane*u_deskew*}  {u_deskew_ctrl*}
}
if {[info exists ::env(BANK_PATH_GROUPS)]} {
    set groups $::env(BANK_PATH_GROUPS)
}
set failed 0
foreach {name from to} $groups {
    set starts [get_cells -quiet $from]
    set ends [get_cells -quiet $to]
    if {![llength $starts] || ![llength $ends]} {
        puts "bank_paths: FAIL $name has no cells matching $from or $to"
        incr failed
        continue
    }
    set paths [find_timing_paths -from $starts -to $ends -path_delay max -group_path_count 1000 -endpoint_path_count 1]
    if {![llength $paths]} {
        puts "bank_paths: FAIL $name has no timed path"
        incr failed
        continue
    }
    set slacks [lsort -real [lmap path $paths { get_property $path slack }]]
    set worst [lindex $paths 0]
    set under [llength [lmap slack $slacks { expr {$slack < 50.0 ? $slack : [continue]} }]]
    if {[lindex $slacks 0] < 0.0} {
        incr failed
    }
    puts [format "bank_paths: %-12s worst %7.1f ps  endpoints %4d  under 50 ps %4d  from %s to %s" $name [lindex $slacks 0] \
        [llength $paths] $under [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}
exit [expr {$failed ? 1 : 0}]
