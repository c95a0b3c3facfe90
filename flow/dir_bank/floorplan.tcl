# Directory bank floorplan

source flow/common/setup.tcl
read_kit_lefs
read_kit_libs SS
read_verilog $build_dir/synth.v
link_design $block
read_constraints

# Size the core from the synthesized area
set block_db [ord::get_db_block]
set units [$block_db getDbUnitsPerMicron]
set area 0.0
foreach inst [$block_db getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}
set core_width [expr {$area / $core_utilization / $core_height}]

# Leave room for the ways, the inner channel and the LRU SRAM
set way_master_db [[ord::get_db] findMaster $way_master]
set lru_master_db [[ord::get_db] findMaster $lru_master]
set way_width [expr {[$way_master_db getWidth] / double($units)}]
set way_height [expr {[$way_master_db getHeight] / double($units)}]
set lru_width [expr {[$lru_master_db getWidth] / double($units)}]
set way_count 0
foreach inst [$block_db getInsts] {
    if {[[$inst getMaster] getName] eq $way_master} { incr way_count }
}
set per_row [expr {($way_count + 1) / 2}]
set pair_width [expr {2 * $way_width + $way_channel}]
set pairs [expr {$per_row / 2}]
set ways_width [expr {$pairs * $pair_width + ($pairs - 1) * $way_pair_gap + ($per_row % 2) * ($way_width + $way_pair_gap)}]
set macro_width [expr {$ways_width + $inner_channel + $lru_width + 2 * 0.054}]
if {$macro_width > $core_width} {
    puts [format "floorplan: the macros set the core width, %.1f um for %.1f um by area" $macro_width $core_width]
    set core_width $macro_width
}

# Make the die width an odd number of half M5 pitches
set half_pitches [expr {int(ceil(($core_width + 2 * $core_margin - $pin_track_pitch / 2) / $pin_track_pitch))}]
set die_width [expr {$half_pitches * $pin_track_pitch + $pin_track_pitch / 2}]
set die_height [expr {$core_height + 2 * $core_margin}]

# Widen the die to the width that the top's outline gives each bank
if {$die_width > $top_bank_width} {
    error [format "floorplan: the bank needs %.3f um, more than the top's %.3f um" $die_width $top_bank_width]
}
set die_width $top_bank_width
puts [format "floorplan: %.1f um2 of cells and macros, die %.3f x %.3f um" $area $die_width $die_height]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $tracks_tcl
set_layers

# Snap a macro corner to the site and the M4 track grid
# 2.16 um is the least common step of rows and M4 tracks.
proc snap {value step} {
    return [expr {round(ceil($value / $step - 1e-6) * $step * 1000) / 1000.0}]
}

# Place the ways at the outer corner in facing pairs
# Each pair is MY, channel, R0, so both ways' pins face the channel.
# The two rows share the channels. An unpaired way faces the inner region.
set ways [lsort -dictionary [lmap inst [$block_db getInsts] {
    if {[[$inst getMaster] getName] ne $way_master} continue
    $inst getName
}]]
set row_y [snap $core_margin 2.16]
lappend row_y [snap [expr {$row_y + $way_height}] 2.16]
set index -1
foreach way $ways {
    incr index
    set row [expr {$index / $per_row}]
    set slot [expr {$index % $per_row}]
    set pair [expr {$slot / 2}]
    set x [expr {$core_margin + $pair * ($pair_width + $way_pair_gap)}]
    if {$slot % 2 == 0} {
        set orientation MY
    } else {
        set orientation R0
        set x [expr {$x + $way_width + $way_channel}]
    }
    place_macro -macro_name $way -location [list [snap $x 0.054] [lindex $row_y $row]] -orientation $orientation -exact
}

# Stand the LRU SRAM at the inner edge, pins facing the logic
foreach inst [$block_db getInsts] {
    if {[[$inst getMaster] getName] ne $lru_master} continue
    set x [expr {$die_width - $core_margin - $lru_width}]
    place_macro -macro_name [$inst getName] -location [list [snap [expr {$x - 0.054}] 0.054] [lindex $row_y 0]] -orientation R0 -exact
}
foreach inst [$block_db getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# Cut rows and add taps
tapcell -tapcell_master TAPCELL[cell_suffix [lindex $vts 0]] \
    -endcap_master TAPCELL[cell_suffix [lindex $vts 0]] \
    -distance $tap_distance -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/$block/pdn.tcl

# Place the pins at the east end of the north edge, in name order
# Tracks beside the M5 straps are skipped, and the pins keep a fixed step.
set ports {}
foreach bterm [$block_db getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lappend ports [$bterm getName]
}
set ports [lsort -dictionary $ports]
set strap_x {}
foreach net {VDD VSS} {
    foreach swire [[$block_db findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $pin_layer} continue
            lappend strap_x [list [$box xMin] [$box xMax]]
        }
    }
}
set keep_off [expr {round(2 * $pin_track_pitch * $units)}]
set track [expr {int(floor(($die_width - $pin_corner_offset - $pin_track_offset) / $pin_track_pitch))}]
set pin_tracks {}
while {[llength $pin_tracks] < [llength $ports] && $track > 0} {
    set x [expr {round(($pin_track_offset + $track * $pin_track_pitch) * $units)}]
    set clear 1
    foreach span $strap_x {
        if {$x > [lindex $span 0] - $keep_off && $x < [lindex $span 1] + $keep_off} { set clear 0 }
    }
    if {$clear} {
        lappend pin_tracks $track
        incr track -$pin_step_tracks
    } else {
        incr track -1
    }
}
if {[llength $pin_tracks] < [llength $ports]} {
    error "floorplan: [llength $pin_tracks] free tracks for [llength $ports] pins"
}
set pin_tracks [lsort -integer $pin_tracks]
set y [expr {$die_height - $pin_length / 2}]
foreach port $ports track $pin_tracks {
    set x [expr {$pin_track_offset + $track * $pin_track_pitch}]
    place_pin -pin_name $port -layer $pin_layer -location [list $x $y] -pin_size [list 0.024 $pin_length]
}
puts [format "floorplan: %d pins on %s from x = %.3f um" [llength $ports] $pin_layer \
    [expr {$pin_track_offset + [lindex $pin_tracks 0] * $pin_track_pitch}]]

# Swap in scan flops before placement
swap_scan_flops scan_en

# Add the spare groups of the spare base
if {[info exists ::env(SPARES)] && $::env(SPARES) ne ""} {
    source flow/spares/spares.tcl
    insert_spare_groups
}

check_stage floorplan 1
save_stage floorplan
report_stage floorplan 0
