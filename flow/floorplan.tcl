# Floorplan of gmp_mapper

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/settings/floorplan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_lines {}

proc microns {value} {
    expr {$value / double($::dbu)}
}

proc master_area {master} {
    expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

proc snap {value step} {
    expr {$step * ceil($value / $step - 1e-9)}
}

proc note {key value} {
    lappend ::report_lines "$key $value"
    puts "floorplan: $key $value"
}

# Sum the cell area as synthesized and after the scan swap
set cell_area 0.0
set scan_cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict lappend macros [$master getName] $inst
        continue
    }
    set area [master_area $master]
    set cell_area [expr {$cell_area + $area}]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set area [master_area [[ord::get_db] findMaster $twin]]
    }
    set scan_cell_area [expr {$scan_cell_area + $area}]
    dict set scan_area_of [$inst getName] $area
}
set macro_area 0.0
dict for {name insts} $macros {
    set macro_area [expr {$macro_area + [llength $insts] * [master_area [[lindex $insts 0] getMaster]]}]
}
note cell_area_um2 [format %.1f $cell_area]
note scan_cell_area_um2 [format %.1f $scan_cell_area]
note macro_area_um2 [format %.1f $macro_area]

# Size the core at the start utilization, 1.5 times as wide as tall, or take the outline frozen with the RTL
set row_height 0.27
set site_width 0.054
set core_area [expr {($cell_area + $macro_area) / $start_utilization}]
set core_height [expr {$row_height * round(sqrt($core_area / $core_aspect) / $row_height)}]
set core_width [expr {$site_width * round($core_area / $core_height / $site_width)}]
if {[llength $frozen_core]} {
    puts "floorplan: core frozen at $frozen_core um, [format %.3f $core_width] x [format %.3f $core_height] um by the start utilization"
    lassign $frozen_core core_width core_height
}
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site_name -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform/openRoad/make_tracks.tcl
note die_um "[format %.3f $die_width] x [format %.3f $die_height]"
note core_um "[format %.3f $core_width] x [format %.3f $core_height]"
note start_utilization [format %.4f [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
note cell_density [format %.4f [expr {$cell_area / ($core_width * $core_height - $macro_area)}]]

# Find the lane scopes, the generate blocks or instance arrays that hold one receive stream each
set scope_indices {}
foreach inst [$block getInsts] {
    if {[regexp {^([^.\\\[]+)\\?\[([0-9]+)\\?\]\.} [$inst getName] -> base index]} {
        dict set scope_indices $base $index 1
    }
}
set lane_bases {}
dict for {base indices} $scope_indices {
    if {[dict size $indices] == $lane_count} {
        lappend lane_bases $base
    }
}
if {![llength $lane_bases]} {
    error "floorplan: no instance scope holds $lane_count receive streams, so the lane tiles can't be sized"
}
puts "floorplan: lane scopes $lane_bases"

# Sum each lane's area after the scan swap
set lane_area {}
dict for {name area} $scan_area_of {
    if {[regexp {^([^.\\\[]+)\\?\[([0-9]+)\\?\]\.} $name -> base index] && $base in $lane_bases} {
        set sum [expr {[dict exists $lane_area $index] ? [dict get $lane_area $index] : 0.0}]
        dict set lane_area $index [expr {$sum + $area}]
    }
}
set largest_lane [tcl::mathfunc::max {*}[dict values $lane_area]]
set all_lanes [tcl::mathop::+ {*}[dict values $lane_area]]
note lane_area_um2 [format %.1f $largest_lane]

# Pair the deskew memories by lane
set tiles {}
foreach inst [dict get $macros $deskew_macro] {
    if {![regexp {^([^.\\\[]+)\\?\[([0-9]+)\\?\]\.} [$inst getName] -> base index]} {
        error "floorplan: [$inst getName] lies in no lane scope"
    }
    dict lappend tiles $index $inst
}
if {[dict size $tiles] != $lane_count} {
    error "floorplan: [dict size $tiles] lanes hold deskew memories, $lane_count expected"
}

# Size the tiles: two facing memories and a channel for the lane. Take the block's density after the scan swap,
# as the lane area is, so that the channels start level with the rest of the block.
set block_density [expr {$scan_cell_area / ($core_width * $core_height - $macro_area)}]
note scan_cell_density [format %.4f $block_density]
set deskew_master [[ord::get_db] findMaster $deskew_macro]
set tile_height [microns [$deskew_master getHeight]]
set deskew_width [microns [$deskew_master getWidth]]
set channel_width [snap [expr {$largest_lane / ($block_density * $tile_height)}] [expr {4 * $site_width}]]
set tile_width [expr {2 * $deskew_width + $channel_width}]
set track_grid 0.048
set column_room [expr {$core_height - 2 * $macro_halo_y - $track_grid - ($bank_edge eq "south" ? $input_strip_width : 0.0)}]
set most_tiles [expr {int(floor($column_room / $tile_height))}]
if {$tiles_per_column eq ""} {
    set tiles_per_column $most_tiles
}
if {$tiles_per_column < 1 || $tiles_per_column > $most_tiles} {
    error "floorplan: the core is [format %.2f $core_height] um tall, which takes 1 to $most_tiles lane tiles a column,\
        not $tiles_per_column"
}
set columns [expr {int(ceil(double($lane_count) / $tiles_per_column))}]
set full_columns [expr {$lane_count / $tiles_per_column}]
set short_tiles [expr {$lane_count - $full_columns * $tiles_per_column}]
if {$bank_edge eq "south"} {
    set bank_lx $core_lx
    set bank_ly [snap [expr {$core_ly + $input_strip_width + $macro_halo_y}] $track_grid]
} else {
    set bank_lx [expr {$core_lx + $input_strip_width}]
    set bank_ly [snap [expr {$core_ly + $macro_halo_y}] $track_grid]
}
note tiles_per_column $tiles_per_column
note tile_channel_um [format %.3f $channel_width]
note tile_channel_density [format %.4f [expr {$largest_lane / ($channel_width * $tile_height)}]]

# Collect the first reorder stage: its registers and the logic in front of them within the reorder unit
set stage_scope [lindex [split $reorder_stage_registers .] 0]
set stage_area 0.0
set stage_registers 0
set seen {}
set pending {}
foreach inst [$block getInsts] {
    if {[string match $reorder_stage_registers [$inst getName]]} {
        lappend pending $inst
        incr stage_registers
    }
}
while {[llength $pending]} {
    set inst [lindex $pending end]
    set pending [lreplace $pending end end]
    if {[dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    set stage_area [expr {$stage_area + [dict get $scan_area_of [$inst getName]]}]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach source [[$iterm getNet] getITerms] {
            set driver [$source getInst]
            if {![$source isOutputSignal] || [[$driver getMaster] isBlock]} continue
            if {[string match "$stage_scope.*" [$driver getName]] && [$driver findITerm CLK] eq "NULL"} {
                lappend pending $driver
            }
        }
    }
}
if {!$stage_registers} {
    error "floorplan: no register matches $reorder_stage_registers, so the reorder channels can't be sized"
}
note reorder_stage_area_um2 [format %.1f $stage_area]

# Size the reorder channels, halos included, for an even share of the first stage beside every column
set column_height [expr {$tiles_per_column * $tile_height}]
proc reorder_channel {channels} {
    set share [expr {$::stage_area / max(1, $channels)}]
    set width [snap [expr {2 * $::macro_halo_x + $share / ($::block_density * $::column_height)}] [expr {4 * $::site_width}]]
    list $width [expr {$share / (($width - 2 * $::macro_halo_x) * $::column_height)}]
}
if {$reorder_place eq "channels"} {
    lassign [reorder_channel $columns] reorder_channel_width reorder_density
} else {
    set reorder_channel_width 0.0
    set reorder_density 0.0
}
set column_pitch [expr {$tile_width + $reorder_channel_width}]

# Size the payload store: two columns of two memories facing a channel with both store ports
set store_insts [dict get $macros $store_macro]
set store_scope [lindex [split [[lindex $store_insts 0] getName] .] 0]
set store_area 0.0
dict for {name area} $scan_area_of {
    if {[string match "$store_scope.*" $name]} {
        set store_area [expr {$store_area + $area}]
    }
}
set store_master [[ord::get_db] findMaster $store_macro]
set store_macro_width [microns [$store_master getWidth]]
set store_macro_height [microns [$store_master getHeight]]
set store_channel [snap [expr {max($least_store_channel, $store_area / ($block_density * 2 * $store_macro_height))}] [expr {4 * $site_width}]]
if {$store_arrangement eq "pairs"} {
    set store_width [expr {4 * $store_macro_width + 2 * $store_channel + 2 * $macro_halo_x}]
    set store_height $store_macro_height
} else {
    set store_width [expr {2 * $store_macro_width + $store_channel}]
    set store_height [expr {2 * $store_macro_height}]
}
note store_channel_um [format %.3f $store_channel]

# Share the core between the lanes and the other units
set other_cells [expr {$scan_cell_area - $all_lanes}]
set other_room [expr {$core_width * $core_height - $lane_count * $tile_width * $tile_height \
    - [llength $store_insts] * $store_macro_width * $store_macro_height}]
set other_density [expr {$other_cells / $other_room}]
note other_density [format %.4f $other_density]

# Cells of the scope held in the strip beside the bank, which leave the core side
set strip_area 0.0
if {$deskew_ctrl_scope ne ""} {
    dict for {name area} $scan_area_of {
        if {[string match "$deskew_ctrl_scope.*" $name]} {
            set strip_area [expr {$strip_area + $area}]
        }
    }
    if {$strip_area == 0.0} {
        error "floorplan: no cell lies in $deskew_ctrl_scope, so the strip beside the bank can't be sized"
    }
    note strip_cells_um2 [format %.1f $strip_area]
}

# Stop where neither arrangement fits, and tell what one more tile a column would take
proc stop_bank {reason} {
    set height [expr {($::tiles_per_column + 1) * $::tile_height + 2 * $::macro_halo_y + $::track_grid}]
    set utilization [expr {($::cell_area + $::macro_area) / ($::core_aspect * $height * $height)}]
    error "floorplan: $reason; [expr {$::tiles_per_column + 1}] tiles a column need a core [format %.1f $height] um tall,\
        which a start utilization of [format %.3f $utilization] gives"
}
if {$other_density > $other_density_limit} {
    stop_bank "the lane tiles leave the other units at [format %.2f $other_density] density, above $other_density_limit"
}

# Arrange the bank: every column in the west if the payload store still fits east of it, or every column in the
# south with the store in the band north of it
set bank_width [expr {$input_strip_width + $columns * $column_pitch}]
if {$bank_edge eq "south"} {
    set bank_width [expr {$columns * $column_pitch}]
}
set east_lx [expr {$core_lx + $bank_width}]
set east_width [expr {$core_ux - $east_lx}]
set store_room [expr {$store_width + 4 * $macro_halo_x + $output_strip_width}]
if {$store_place eq "band"} {
    set arrangement band
    set bank_columns $columns
} elseif {$east_width >= $store_room} {
    set arrangement columns
    set bank_columns $columns
    set short_tiles 0
} elseif {$short_tiles} {
    set arrangement short_column
    set bank_columns $full_columns
    lassign [reorder_channel $full_columns] reorder_channel_width reorder_density
    set column_pitch [expr {$tile_width + $reorder_channel_width}]
} else {
    stop_bank "the deskew bank of $columns columns ([format %.1f $bank_width] um) leaves [format %.1f $east_width] um,\
        too little for the payload store"
}

# Otherwise keep the full columns in the west and put the rest of the tiles in a short column at the south of
# the east part, beside the reorder channel that takes their lanes. The store stands above the short column.
if {$arrangement eq "short_column"} {
    set bank_width [expr {$input_strip_width + $bank_columns * $column_pitch}]
    set east_lx [expr {$core_lx + $bank_width}]
    set east_width [expr {$core_ux - $east_lx}]
    set short_top [expr {$bank_ly + $short_tiles * $tile_height}]
    set free_height [expr {$core_uy - $short_top - 2 * $macro_halo_y}]
    if {$east_width < $tile_width + $macro_halo_x + $output_strip_width} {
        stop_bank "the $bank_columns full columns ([format %.1f $bank_width] um) leave [format %.1f $east_width] um,\
            too little for a short column of $short_tiles tiles, [format %.1f $tile_width] um wide"
    }
    if {$east_width < $store_room} {
        stop_bank "the $bank_columns full columns ([format %.1f $bank_width] um) leave [format %.1f $east_width] um,\
            too little for the payload store"
    }
    if {$free_height < $store_height + 2 * $macro_halo_y + 2 * $mouth_depth} {
        stop_bank "a short column of $short_tiles tiles leaves [format %.1f $free_height] um above it,\
            too little for the payload store"
    }
}

# In the band arrangement, the first reorder stage, the store and the rest of the core side stand in the band
# north of the bank and in the free slot of the short column. Stop on a band too short for the store, its
# halos, its channel mouths and the output strip, or on a core side denser than the other units may be.
if {$arrangement eq "band"} {
    set bank_uy [expr {$bank_ly + $tiles_per_column * $tile_height}]
    set band_ly [expr {$bank_uy + $macro_halo_y}]
    set band_height [expr {$core_uy - $band_ly}]
    set least_band [expr {$store_height + 2 * $macro_halo_y + 2 * $mouth_depth + $output_strip_width}]
    note band_um [format %.3f $band_height]
    note least_band_um [format %.3f $least_band]
    if {$band_height < $least_band} {
        error "floorplan: the band north of the bank is [format %.2f $band_height] um tall, under the\
            [format %.2f $least_band] um that the payload store, its halos and mouths and the output strip take"
    }
    if {$store_width + 2 * $macro_halo_x > $core_width} {
        error "floorplan: the payload store is [format %.2f $store_width] um wide, wider than the band"
    }
    set band_room [expr {$core_width * $band_height - [llength $store_insts] \
        * ($store_macro_width + 2 * $macro_halo_x) * ($store_macro_height + 2 * $macro_halo_y)}]
    set slot_room 0.0
    if {$short_tiles} {
        set slot_room [expr {($tiles_per_column - $short_tiles) * $tile_height * $tile_width}]
    }
    set core_side [expr {$other_cells - $strip_area}]
    set band_density [expr {$core_side / $band_room}]
    set core_side_density [expr {$core_side / ($band_room + $slot_room)}]
    note core_side_um2 [format %.1f $core_side]
    note band_room_um2 [format %.1f $band_room]
    note slot_room_um2 [format %.1f $slot_room]
    note band_density [format %.4f $band_density]
    note core_side_density [format %.4f $core_side_density]
    if {"slot" ni $core_side_regions} {
        set core_side_density $band_density
    }
    if {$core_side_density > $other_density_limit} {
        error "floorplan: the core side takes [format %.0f $core_side] um2 of cells in [join $core_side_regions { and }],\
            a density of [format %.2f $core_side_density], above $other_density_limit"
    }
    set other_density $core_side_density
}
note arrangement $arrangement
note reorder_channel_um [format %.3f $reorder_channel_width]
note reorder_channel_density [format %.4f $reorder_density]
note bank_columns $bank_columns
note short_column_tiles $short_tiles
note bank_width_um [format %.3f $bank_width]

# Place the lane tiles in columns from the west, lane order from the bottom, the west memory mirrored. The tiles
# past the full columns go to the short column east of the bank.
set mouths {}
set column_tops {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
    set column [expr {$lane / $tiles_per_column}]
    set row [expr {$lane % $tiles_per_column}]
    if {$column < $bank_columns} {
        set x [expr {$bank_lx + $column * $column_pitch}]
    } else {
        set x [snap $east_lx $site_width]
    }
    set y [expr {$bank_ly + $row * $tile_height}]
    lassign [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $tiles $lane]] west east
    place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY -exact
    place_macro -macro_name [$east getName] -location [list [expr {$x + $deskew_width + $channel_width}] $y] -orientation R0 -exact
    $west setPlacementStatus FIRM
    $east setPlacementStatus FIRM
    dict set column_tops $x [expr {$y + $tile_height}]
}
puts "floorplan: $lane_count lane tiles placed in [dict size $column_tops] columns"

# Mark the mouths of the tile channels, and of the reorder channels east of the full columns
dict for {x top} $column_tops {
    set x [expr {$x + $deskew_width}]
    lappend mouths [list $x $top [expr {$x + $channel_width}] [expr {$top + $mouth_depth}]]
    if {$reorder_place eq "channels" && $x < $east_lx} {
        set x [expr {$x + $channel_width + $deskew_width}]
        lappend mouths [list $x $top [expr {$x + $reorder_channel_width}] [expr {$top + $mouth_depth}]]
    }
}

# Place the payload store in the middle of the east part, each bank in one column, above any short column, or in
# the middle of the band between the bank and the output strip
if {$arrangement eq "band"} {
    set store_lx [snap [expr {$core_lx + ($core_width - $store_width) / 2}] $site_width]
    set store_ly [snap [expr {$band_ly + ($band_height - $output_strip_width - $store_height) / 2}] $track_grid]
} elseif {$arrangement eq "short_column"} {
    set store_lx [snap [expr {$east_lx + ($east_width - $output_strip_width - $store_width) / 2}] $site_width]
    set store_ly [snap [expr {$short_top + $macro_halo_y + ($core_uy - $short_top - $store_height) / 2}] $track_grid]
} else {
    set store_lx [snap [expr {$east_lx + ($east_width - $output_strip_width - $store_width) / 2}] $site_width]
    set store_ly [snap [expr {$core_ly + ($core_height - $store_height) / 2}] $track_grid]
}
set banks {}
foreach inst $store_insts {
    set name [$inst getName]
    dict lappend banks [string range $name 0 [string last . $name]] $inst
}
if {[dict size $banks] != 2} {
    error "floorplan: the payload store has [dict size $banks] banks, two expected"
}
# Keep both columns unmirrored, with their pins on the west edge, and put the middle of each column's pins
# halfway between two M5 tracks, where the router enters the 24 nm pins on M4 from outside. On trial routes a
# pin column on an M5 track (within 4 nm) left 860 to 1,500 router violations against the memory's own M4
# rails, mirrored or not, while a column 20 nm off the track routed clean.
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set m5_tracks [$m5_grid getGridX]
set m5_origin [microns [lindex $m5_tracks 0]]
set m5_pitch [microns [expr {[lindex $m5_tracks 1] - [lindex $m5_tracks 0]}]]
proc between_m5_tracks {x pin_offset} {
    set pin [expr {$x + $pin_offset}]
    set middle [expr {$::m5_origin + (floor(($pin - $::m5_origin) / $::m5_pitch) + 0.5) * $::m5_pitch}]
    expr {round(($x + $middle - $pin) * 1000) / 1000.0}
}
set column 0
foreach bank [lsort [dict keys $banks]] {
    if {$store_arrangement eq "pairs"} {
        break
    }
    set x [expr {$store_lx + $column * ($store_macro_width + $store_channel)}]
    set orientation R0
    set x [between_m5_tracks $x 0.012]
    set level 0
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $banks $bank]] {
        place_macro -macro_name [$inst getName] -location [list $x [expr {$store_ly + $level * $store_macro_height}]] \
            -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        incr level
    }
    incr column
}
set store_channels [list [list [expr {$store_lx + $store_macro_width}] [expr {$store_lx + $store_macro_width + $store_channel}]]]

# In pairs, each bank's two memories face across its own channel, the west one mirrored with its pins on the
# east edge, and the pin columns halfway between M5 tracks as above
if {$store_arrangement eq "pairs"} {
    set store_channels {}
    set pair_pitch [expr {2 * $store_macro_width + $store_channel + 2 * $macro_halo_x}]
    foreach bank [lsort [dict keys $banks]] {
        set x [expr {$store_lx + $column * $pair_pitch}]
        lassign [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $banks $bank]] west east
        set west_x [between_m5_tracks $x [expr {$store_macro_width - 0.012}]]
        set east_x [between_m5_tracks [expr {$x + $store_macro_width + $store_channel}] 0.012]
        place_macro -macro_name [$west getName] -location [list $west_x $store_ly] -orientation MY -exact
        place_macro -macro_name [$east getName] -location [list $east_x $store_ly] -orientation R0 -exact
        $west setPlacementStatus FIRM
        $east setPlacementStatus FIRM
        lappend store_channels [list [expr {$west_x + $store_macro_width}] $east_x]
        incr column
    }
}
foreach channel $store_channels {
    lassign $channel x1 x2
    lappend mouths [list $x1 [expr {$store_ly - $mouth_depth}] $x2 $store_ly]
    lappend mouths [list $x1 [expr {$store_ly + $store_height}] $x2 [expr {$store_ly + $store_height + $mouth_depth}]]
}
note store_origin_um "[format %.3f $store_lx] [format %.3f $store_ly]"
puts "floorplan: payload store placed"

# Keep the placer out of the channel mouths, so that routes can enter the channels
foreach box $mouths {
    lassign $box x1 y1 x2 y2
    if {$y2 > $core_uy} { set y2 $core_uy }
    if {$y1 < $core_ly} { set y1 $core_ly }
    if {$y2 - $y1 < $row_height} continue
    create_blockage -region [list $x1 $y1 $x2 $y2] -soft
}
note mouth_blockages [llength [$block getBlockages]]

# Hold the output registers in a strip along their pins' edge, within reach of their pins
set outputs [odb::dbRegion_create $block ${output_edge}_outputs]
if {$output_edge eq "north"} {
    odb::dbBox_create $outputs [expr {round($core_lx * $dbu)}] [expr {round(($core_uy - $output_strip_width) * $dbu)}] \
        [expr {round($core_ux * $dbu)}] [expr {round($core_uy * $dbu)}]
} else {
    odb::dbBox_create $outputs [expr {round(($core_ux - $output_strip_width) * $dbu)}] [expr {round($core_ly * $dbu)}] \
        [expr {round($core_ux * $dbu)}] [expr {round($core_uy * $dbu)}]
}
set held 0
foreach bterm [$block getBTerms] {
    if {[string match pay_* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
        $outputs addInst [output_register $bterm]
        incr held
    }
}
note ${output_edge}_output_registers $held

# Hold the register file under the register port, in rows from the top or sites from the west edge until the
# room left beside the memories takes its cells at the other units' density
set register_area 0.0
dict for {name area} $scan_area_of {
    if {[string match "$register_file_scope.*" $name]} {
        set register_area [expr {$register_area + $area}]
    }
}
if {$register_area == 0.0} {
    error "floorplan: no cell lies in $register_file_scope, so the register file can't be held under its port"
}
proc overlap {a1 a2 b1 b2} {
    expr {max(0.0, min($a2, $b2) - max($a1, $b1))}
}
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[microns [$box xMin]] - $macro_halo_x}] [expr {[microns [$box yMin]] - $macro_halo_y}] \
        [expr {[microns [$box xMax]] + $macro_halo_x}] [expr {[microns [$box yMax]] + $macro_halo_y}]]
}
proc room_beside_memories {lx ly ux uy} {
    set room [expr {($ux - $lx) * ($uy - $ly)}]
    foreach box $::keepouts {
        lassign $box x1 y1 x2 y2
        set room [expr {$room - [overlap $lx $ux $x1 $x2] * [overlap $ly $uy $y1 $y2]}]
    }
    return $room
}
if {$register_file_place eq "north_west"} {
    set register_lx $core_lx
    set register_ux $core_lx
    set register_ly $band_ly
    set register_uy [expr {$core_uy - $output_strip_width}]
    set register_room 0.0
    while {$register_room * $other_density < $register_area && $register_ux + 4 * $site_width < $store_lx} {
        set register_ux [expr {$register_ux + 4 * $site_width}]
        set register_room [room_beside_memories $register_lx $register_ly $register_ux $register_uy]
    }
} else {
    set register_lx [snap [expr {$core_lx + $core_width / 2}] $site_width]
    set register_ux [expr {$core_ux - $output_strip_width}]
    set register_ly $core_uy
    set register_uy $core_uy
    set register_room 0.0
    while {$register_room * $other_density < $register_area && $register_ly - $row_height > $core_ly + $core_height / 2} {
        set register_ly [expr {$register_ly - $row_height}]
        set register_room [room_beside_memories $register_lx $register_ly $register_ux $core_uy]
    }
}
if {$register_room * $other_density < $register_area} {
    error "floorplan: the [string map {_ -} $register_file_place] corner leaves [format %.0f $register_room] um2 beside the\
        memories, too little for the register file's [format %.0f $register_area] um2"
}
set registers [odb::dbRegion_create $block register_file]
odb::dbBox_create $registers [expr {round($register_lx * $dbu)}] [expr {round($register_ly * $dbu)}] \
    [expr {round($register_ux * $dbu)}] [expr {round($register_uy * $dbu)}]
set held 0
foreach inst [$block getInsts] {
    if {[string match "$register_file_scope.*" [$inst getName]]} {
        $registers addInst $inst
        incr held
    }
}
note register_file_um "[format %.3f $register_lx] [format %.3f $register_ly] [format %.3f $register_ux] [format %.3f $register_uy]"
note register_file_density [format %.4f [expr {$register_area / $register_room}]]
note register_file_cells $held

# Hold the deskew control in the strip east of the bank, centred on the bank's mid-height, as tall as its cells
# need at the channels' density
if {$deskew_ctrl_scope ne ""} {
    set strip_lx [expr {$bank_lx + $bank_columns * $column_pitch + $macro_halo_x}]
    set strip_width [expr {$core_ux - $strip_lx}]
    set bank_middle [expr {($bank_ly + $bank_uy) / 2}]
    set strip_height [expr {min($bank_uy - $bank_ly, $strip_area / ($block_density * $strip_width))}]
    set strip_ly [snap [expr {$bank_middle - $strip_height / 2}] $row_height]
    set strip_uy [snap [expr {$bank_middle + $strip_height / 2}] $row_height]
    set strip [odb::dbRegion_create $block deskew_ctrl]
    odb::dbBox_create $strip [expr {round($strip_lx * $dbu)}] [expr {round($strip_ly * $dbu)}] \
        [expr {round($core_ux * $dbu)}] [expr {round($strip_uy * $dbu)}]
    set held 0
    foreach inst [$block getInsts] {
        if {[string match "$deskew_ctrl_scope.*" [$inst getName]]} {
            $strip addInst $inst
            incr held
        }
    }
    note strip_um "[format %.3f $strip_lx] [format %.3f $strip_ly] [format %.3f $core_ux] [format %.3f $strip_uy]"
    note strip_density [format %.4f [expr {$strip_area / ($strip_width * ($strip_uy - $strip_ly))}]]
    note strip_cells $held
}

# Cut the rows around the memories and place the taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Pins by edge, as the level places them: clock pins first, then each range in its order
proc edge_length {edge} {
    expr {$edge in {left right} ? $::die_height : $::die_width}
}
dict for {port place} $clock_pins {
    lassign $place edge at
    if {[regexp {^core\+(.+)$} $at -> offset]} {
        set along [expr {($edge in {left right} ? $core_ly : $core_lx) + $offset}]
    } else {
        set along [expr {[edge_length $edge] * $at}]
    }
    switch $edge {
        left { set location [list 0 $along] }
        right { set location [list $die_width $along] }
        bottom { set location [list $along 0] }
        top { set location [list $along $die_height] }
    }
    set layer [expr {$edge in {left right} ? $pin_layer_horizontal : $pin_layer_vertical}]
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
}

# Keep the scan outputs under the tile channel nearest the die's middle where the level asks for it. Placed
# freely along the block's south edge, they gathered under a memory column, and their wires turned along the
# memories' lower edge, where global routing overflowed.
proc nearest_channel {} {
    set scan_channel {}
    dict for {x top} $::column_tops {
        set lx [expr {$x + $::deskew_width + $::macro_halo_x}]
        set ux [expr {$x + $::deskew_width + $::channel_width - $::macro_halo_x}]
        if {![llength $scan_channel] || abs(($lx + $ux) / 2 - $::die_width / 2) < abs([tcl::mathop::+ {*}$scan_channel] / 2 - $::die_width / 2)} {
            set scan_channel [list $lx $ux]
        }
    }
    join [lmap x $scan_channel { format %.3f $x }] -
}
foreach range $pin_ranges {
    lassign $range ports edge span
    if {$span eq "*"} {
        set region $edge:*
    } elseif {$span eq "channel"} {
        set region $edge:[nearest_channel]
    } elseif {$span eq "bank"} {
        set region $edge:[format %.3f $bank_ly]-[format %.3f $bank_uy]
    } elseif {[lindex $span 0] eq "um"} {
        lassign $span - low high
        if {$high eq "end"} {
            set high [edge_length $edge]
        }
        set region $edge:$low-$high
    } else {
        lassign $span low high
        set region $edge:[expr {[edge_length $edge] * $low}]-[expr {[edge_length $edge] * $high}]
    }
    set_io_pin_constraint -pin_names [get_ports $ports] -region $region
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2.0
puts "floorplan: pins placed"

# Save the figures and the database
set report [file join [file dirname $::env(STAGE_OUTPUT)] reports floorplan.rpt]
file mkdir [file dirname $report]
set channel [open $report w]
puts $channel [join $report_lines \n]
close $channel
write_db $::env(STAGE_OUTPUT)
puts "floorplan: saved $::env(STAGE_OUTPUT)"
