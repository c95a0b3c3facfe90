# Fisher-DIR top floorplan

source flow/common/setup.tcl
read_kit_lefs
read_lef $bank_views/$bank_master.lef
read_lef $sensor_views/$sensor_master.lef
read_kit_libs SS
read_liberty $bank_views/${bank_master}_ss.lib
read_liberty $sensor_views/${sensor_master}_ss.lib
read_verilog $build_dir/synth.v
link_design $block
read_constraints

set block_db [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block_db getDbUnitsPerMicron]

proc microns {dbu} {
    return [expr {double($dbu) / $::units}]
}

proc dbu {microns} {
    return [expr {round($microns * $::units)}]
}

proc instances_of {master} {
    set names {}
    foreach inst [$::block_db getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend names [$inst getName] }
    }
    return [lmap name [lsort -dictionary $names] { $::block_db findInst $name }]
}

# Size the die from the bank outline
# Two banks and the channel give the width. The height is the width over
# the aspect ratio in whole rows, and the band takes what the two bank rows
# leave.
set bank_lef [[ord::get_db] findMaster $bank_master]
set bank_width [microns [$bank_lef getWidth]]
set bank_height [microns [$bank_lef getHeight]]
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} break
}
set site_step [$site getWidth]

# Choose the channel nearest its target that keeps the east banks on the M5
# grid (an odd number of half pitches) and the die on the site grid, in
# database units
set half_pitch [expr {[dbu $pin_track_pitch] / 2}]
set best {}
for {set half_pitches [expr {int([dbu $bank_channel] / $half_pitch) - 12}]} \
        {$half_pitches < [dbu $bank_channel] / $half_pitch + 12} {incr half_pitches 2} {
    set channel [expr {$half_pitches * $half_pitch}]
    if {(2 * [$bank_lef getWidth] + $channel) % $site_step != 0} continue
    set miss [expr {abs($channel - [dbu $bank_channel])}]
    if {$best eq "" || $miss < [lindex $best 0]} { set best [list $miss $channel] }
}
if {$best eq ""} { error "floorplan: no channel near $bank_channel um fits the M5 and site grids" }
set bank_channel [microns [lindex $best 1]]
if {$bank_channel > 12.0} { error "floorplan: channel $bank_channel um is over 12 um" }
set die_width [expr {2 * $bank_width + $bank_channel}]
set die_height [expr {round($die_width / $aspect_ratio / $row_height) * $row_height}]
set band_bottom $bank_height
set band_top [expr {$die_height - $bank_height}]
set centre_x [expr {$die_width / 2}]
set centre_y [expr {$die_height / 2}]
puts [format "floorplan: die %.3f x %.3f um, bank %.3f x %.3f um, channel %.3f um, band %.3f um high" \
    $die_width $die_height $bank_width $bank_height $bank_channel [expr {$band_top - $band_bottom}]]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $tracks_tcl
set_layers

# Keep rows in the band only
# The channels between banks stay plain.
set removed 0
foreach row [$block_db getRows] {
    set box [$row getBBox]
    if {[$box yMin] < [dbu $band_bottom] || [$box yMax] > [dbu $band_top]} {
        odb::dbRow_destroy $row
        incr removed
    }
}
puts "floorplan: $removed rows outside the band removed, [llength [$block_db getRows]] left"

# Place the banks 2 x 2 with their pin edges facing the band
# The bank's pins are on its north edge, so the north copies are mirrored
# about x, and the east copies about y to bring their pin corner to the
# centre. Both east corners lie on the M5 grid.
set banks [instances_of $bank_master]
if {[llength $banks] != 4} { error "floorplan: [llength $banks] instances of $bank_master, expected 4" }
set east_x [expr {$bank_width + $bank_channel}]
set north_y [expr {$die_height - $bank_height}]
foreach bank $banks {x y orientation} [list 0 0 R0 $east_x 0 MY 0 $north_y MX $east_x $north_y R180] {
    place_macro -macro_name [$bank getName] -location [list $x $y] -orientation $orientation -exact
    $bank setPlacementStatus FIRM
    puts "floorplan: [$bank getName] at $x $y $orientation"
}

# Check that every bank pin faces the band
foreach bank $banks {
    set bank_box [$bank getBBox]
    foreach iterm [$bank getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin_box [$iterm getBBox]
        set faces_band [expr {[$bank_box yMin] == 0 ? [$pin_box yMax] == [$bank_box yMax] : [$pin_box yMin] == [$bank_box yMin]}]
        if {!$faces_band} { error "floorplan: pin [$iterm getName] of [$bank getName] is not on the edge facing the band" }
    }
}

# Place the sensor at the offset from the centre, pins north
# It stands on the M5 grid so that its pins meet tracks.
set sensors [instances_of $sensor_master]
if {[llength $sensors] != 1} { error "floorplan: [llength $sensors] instances of $sensor_master, expected 1" }
set sensor [lindex $sensors 0]
set sensor_master_db [$sensor getMaster]
set sensor_width [microns [$sensor_master_db getWidth]]
set sensor_height [microns [$sensor_master_db getHeight]]
lassign $sensor_offset offset_x offset_y
set sensor_x [expr {round(($centre_x + $offset_x - $sensor_width / 2) / $pin_track_pitch) * $pin_track_pitch}]
set sensor_y [expr {round(($centre_y + $offset_y - $sensor_height / 2) / $row_height) * $row_height}]
set sensor_distance [expr {hypot($sensor_x + $sensor_width / 2 - $centre_x, $sensor_y + $sensor_height / 2 - $centre_y)}]
if {$sensor_distance > 30.0} { error "floorplan: sensor centre [format %.1f $sensor_distance] um from the die centre" }
place_macro -macro_name [$sensor getName] -location [list $sensor_x $sensor_y] -orientation R0 -exact
$sensor setPlacementStatus FIRM
puts [format "floorplan: sensor at %.3f %.3f, %.1f um from the centre" $sensor_x $sensor_y $sensor_distance]

# Keep cells out of the sensor halo
set halo_box [list [expr {$sensor_x - $sensor_halo}] [expr {$sensor_y - $sensor_halo}] \
    [expr {$sensor_x + $sensor_width + $sensor_halo}] [expr {$sensor_y + $sensor_height + $sensor_halo}]]
cut_rows -halo_width_x $sensor_halo -halo_width_y $sensor_halo
create_blockage -region $halo_box

# Block signal routing over the sensor below M7
# M5 stays open only over the pin strip on the north edge, where the pins
# are reached from the north.
set pin_bottom [$sensor_master_db getHeight]
foreach mterm [$sensor_master_db getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set pin_bottom [expr {min($pin_bottom, [$box yMin])}]
        }
    }
}
set sensor_box [$sensor getBBox]
foreach layer {M1 M2 M3 M4 M5 M6} {
    set top [$sensor_box yMax]
    if {$layer eq $bank_pin_layer} {
        set top [expr {[$sensor_box yMin] + $pin_bottom - [dbu $pin_track_pitch]}]
    }
    odb::dbObstruction_create $block_db [$tech findLayer $layer] \
        [$sensor_box xMin] [$sensor_box yMin] [$sensor_box xMax] $top
}

# Stand the queue SRAMs upright at the north side of the band
# The request queue goes west and the egress queue east, each with its pin
# edge facing the centre, so ingress and egress lie between them and the
# south pins. Corners are snapped to the rows and to the M4 tracks.
proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-6) * $step}]
}
set queues {}
foreach inst [instances_of $queue_master] {
    if {[string match *request_queue* [$inst getName]]} {
        dict set queues west $inst
    } elseif {[string match *egress_queue* [$inst getName]]} {
        dict set queues east $inst
    } else {
        error "floorplan: queue SRAM [$inst getName] is neither the request nor the egress queue"
    }
}
if {[dict size $queues] != 2} { error "floorplan: expected one request and one egress queue SRAM" }
dict for {side inst} $queues {
    set width [microns [[$inst getMaster] getWidth]]
    set height [microns [[$inst getMaster] getHeight]]
    set y [snap_down [expr {$band_top - $queue_north_gap - $height}] 2.16]
    if {$side eq "west"} {
        set x [snap_down [expr {$centre_x - $queue_offset - $width}] 0.054]
        set orientation MY
    } else {
        set x [expr {[snap_down [expr {$centre_x + $queue_offset}] 0.054] + 0.054}]
        set orientation R0
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %s at %.3f %.3f %s" [$inst getName] $x $y $orientation]
}

# Thin out the cells in the strips beside the sensor and the queue SRAMs
# These strips carry the whole bus and the bank-port wires past the macros,
# and cells there take the tracks that the router needs to get by.
set corridors [list \
    [list [expr {$sensor_x - $sensor_halo}] $band_bottom [expr {$sensor_x + $sensor_width + $sensor_halo}] \
        [expr {$sensor_y - $sensor_halo}]] \
    [list [expr {$sensor_x - $sensor_halo}] [expr {$sensor_y + $sensor_height + $sensor_halo + $sensor_capture_depth}] \
        [expr {$sensor_x + $sensor_width + $sensor_halo}] $band_top]]
dict for {side inst} $queues {
    set box [$inst getBBox]
    set low_x [expr {[microns [$box xMin]] - 1.08}]
    set high_x [expr {[microns [$box xMax]] + 1.08}]
    lappend corridors [list $low_x $band_bottom $high_x [expr {[microns [$box yMin]] - 1.08}]]
    lappend corridors [list $low_x [expr {[microns [$box yMax]] + 1.08}] $high_x $band_top]
}
foreach box $corridors {
    create_blockage -region $box -max_density $corridor_density
}

# Cut rows around the SRAMs and add taps
# The rows stop well short of the SRAMs' sides, so that the wires from
# their tightly spaced M4 pins can spread out before they turn.
tapcell -tapcell_master TAPCELL[cell_suffix [lindex $vts 0]] \
    -endcap_master TAPCELL[cell_suffix [lindex $vts 0]] \
    -distance $tap_distance -halo_width_x $queue_pin_clearance -halo_width_y 1.08

source flow/$block/pdn.tcl

# Swap in scan flops
# The swap makes each flop anew, so it comes before the flops join groups.
swap_scan_flops scan_en

# Keep the pass-through stages at their edges
# From each pass-through port, follow the net through buffers and inverters
# to the first flop. Entry stages and the cells before them go into the
# strip at the entry edge, exit stages and the cells after them into the
# strip at the exit edge.
proc is_flop {inst} {
    return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}]
}

proc net_stage {net input_side} {
    set cells {}
    set flops {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {$inst in $cells || $input_side != [$iterm isInputSignal]} continue
            lappend cells $inst
            if {[is_flop $inst]} {
                lappend flops $inst
                continue
            }
            foreach next [$inst getITerms] {
                if {[$next isInputSignal] == $input_side || [$next getNet] eq "NULL"} continue
                if {[[$next getMTerm] getSigType] in {POWER GROUND}} continue
                lappend pending [$next getNet]
            }
        }
    }
    return [list $cells $flops]
}

proc port_stage {port} {
    set bterm [$::block_db findBTerm $port]
    lassign [net_stage [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT"}]] cells flops
    if {[llength $flops] != 1} { error "floorplan: $port reaches [llength $flops] flops" }
    if {![string match u_pass_* [[lindex $flops 0] getName]]} {
        error "floorplan: $port reaches [[lindex $flops 0] getName], outside the pass-through"
    }
    return $cells
}

# Sort the ports by edge
# South: requests, acknowledgments, egress, clock, reset and scan. North:
# APB. West and east: the pass-through bus, entering and leaving.
set sides {west {} east {} north {} south {}}
foreach bterm [$block_db getBTerms] {
    set port [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[string match pt_w2e_in* $port] || [string match pt_e2w_out* $port]} {
        dict lappend sides west $port
    } elseif {[string match pt_e2w_in* $port] || [string match pt_w2e_out* $port]} {
        dict lappend sides east $port
    } elseif {[string match apb_* $port] || $port in {pclk presetn err_irq}} {
        dict lappend sides north $port
    } else {
        dict lappend sides south $port
    }
}

set strips [dict create \
    west [list 0 $band_bottom $pass_strip_width $band_top] \
    east [list [expr {$die_width - $pass_strip_width}] $band_bottom $die_width $band_top]]
dict for {side box} $strips {
    set region [odb::dbRegion_create $block_db pass_$side]
    odb::dbBox_create $region {*}[lmap value $box { dbu $value }]
    set group [odb::dbGroup_create $region pass_$side]
    set count 0
    foreach port [dict get $sides $side] {
        foreach inst [port_stage $port] {
            $group addInst $inst
            incr count
        }
    }
    puts "floorplan: $count pass-through cells kept in the $side strip"
}

# Keep the flops that serve the sensor beside its pins
# They stand in a strip north of the halo, over the sensor's width.
set capture_bottom [expr {$sensor_y + $sensor_height + $sensor_halo}]
set region [odb::dbRegion_create $block_db sensor_capture]
odb::dbBox_create $region [dbu $sensor_x] [dbu $capture_bottom] \
    [dbu [expr {$sensor_x + $sensor_width}]] [dbu [expr {$capture_bottom + $sensor_capture_depth}]]
set group [odb::dbGroup_create $region sensor_capture]
set count 0
foreach iterm [$sensor getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "clk"} continue
    lassign [net_stage $net [$iterm isOutputSignal]] cells flops
    if {[llength $flops] == 0} { error "floorplan: sensor pin [[$iterm getMTerm] getName] reaches no flop" }
    foreach inst $cells {
        $group addInst $inst
        incr count
    }
}
puts "floorplan: $count cells kept beside the sensor pins"

# Put the south and north pins on M7 around the centre
# The pin placer takes the banks under these edges for blockages, so the
# pins go here, on every second M7 track that keeps two tracks from a strap.
set edge_tracks [[$block_db findTrackGrid [$tech findLayer $edge_pin_layer]] getGridX]
set track_pitch [expr {[lindex $edge_tracks 1] - [lindex $edge_tracks 0]}]
set strap_spans {}
foreach net {VDD VSS} {
    foreach swire [[$block_db findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $edge_pin_layer} continue
            lappend strap_spans [list [expr {[$box xMin] - 2 * $track_pitch}] [expr {[$box xMax] + 2 * $track_pitch}]]
        }
    }
}
proc place_edge_pins {ports y span} {
    set low [dbu [expr {$::centre_x - $span / 2}]]
    set high [dbu [expr {$::centre_x + $span / 2}]]
    set tracks {}
    set last_used -1
    foreach x $::edge_tracks {
        if {$x < $low || $x > $high || $x - $last_used < 2 * $::track_pitch} continue
        set clear 1
        foreach strap $::strap_spans {
            if {$x > [lindex $strap 0] && $x < [lindex $strap 1]} { set clear 0 }
        }
        if {!$clear} continue
        lappend tracks $x
        set last_used $x
    }
    if {[llength $tracks] < [llength $ports]} {
        error "floorplan: [llength $tracks] free $::edge_pin_layer tracks for [llength $ports] pins"
    }
    set index [expr {([llength $tracks] - [llength $ports]) / 2}]
    foreach port [lsort -dictionary $ports] {
        place_pin -pin_name $port -layer $::edge_pin_layer \
            -location [list [microns [lindex $tracks $index]] $y] -pin_size {0.032 0.4}
        incr index
    }
}
place_edge_pins [dict get $sides south] 0.2 $south_pin_span
place_edge_pins [dict get $sides north] [expr {$die_height - 0.2}] $north_pin_span

# Spread the pass-through pins over the band height on M4 and M6
set band_range [format %.3f-%.3f $band_bottom $band_top]
set_io_pin_constraint -pin_names [dict get $sides west] -region left:$band_range
set_io_pin_constraint -pin_names [dict get $sides east] -region right:$band_range
place_pins -hor_layers $side_pin_layers -ver_layers $edge_pin_layer -min_distance 2 -min_distance_in_tracks
dict for {side ports} $sides {
    puts "floorplan: [llength $ports] pins on the $side edge"
}

save_stage floorplan
report_stage floorplan
