# Timing model of gmp_mapper at one corner

source [file dirname [info script]]/handoff_libraries.tcl
set out $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set_thread_count $::env(NUM_THREADS)

# Read this corner's libraries alone, since with several corners loaded the model can take its
# clock-to-output times from another corner
if {![dict exists $corner_libraries $corner]} {
    error "no libraries for corner $corner"
}
foreach file [dict get $corner_libraries $corner] {
    read_liberty $file
}
read_db $::env(STAGE_INPUT)
puts "handoff: $corner model from $::env(STAGE_INPUT)"

# Delay rules of flat timing at sign-off, where the layout tool has its own (hand-off hooks, see the tools'
# README); without a hook the session keeps the tool's defaults
if {[info exists ::env(HANDOFF_HOOKS)] && $::env(HANDOFF_HOOKS) ne ""} {
    source $::env(HANDOFF_HOOKS)
}
if {[info procs ::hook_model_delays] ne ""} {
    hook_model_delays
    puts "handoff: delay rules of the model set by the hand-off hook"
}

# Time the routed wires under the functional constraints without port drivers
read_sdc $out/work/gmp_mapper_func_model.sdc
read_spef $out/gmp_mapper_$corner.spef
report_clock_latency -digits 1

# Write the model
set started [clock seconds]
write_timing_model -library_name gmp_mapper_$corner -cell_name gmp_mapper $out/gmp_mapper_$corner.lib
puts "handoff: wrote $out/gmp_mapper_$corner.lib in [expr {[clock seconds] - $started}] s"
