# Fisher-DIR top floorplan

source flow/common/setup.tcl
read_kit_lefs
read_hard_block_lefs
read_kit_libs SS
read_hard_block_libs SS
read_verilog $build_dir/synth.v
link_design $block
read_constraints

# Spare base settings, with the release's pass-through pins
set spares [expr {[info exists ::env(SPARES)] && $::env(SPARES) ne ""}]
if {$spares} { source flow/spares/spares.tcl }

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

# Cut the rows that cross a box, on whole sites
proc cut_row_span {x_low y_low x_high y_high} {
    foreach row [$::block_db getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= [dbu $y_low] || [$box yMin] >= [dbu $y_high]} continue
        if {[$box xMax] <= [dbu $x_low] || [$box xMin] >= [dbu $x_high]} continue
        set site [$row getSite]
        set step [$site getWidth]
        set name [$row getName]
        set orientation [$row getOrient]
        set left [$box xMin]
        set right [$box xMax]
        set y [$box yMin]
        odb::dbRow_destroy $row
        set cut_left [expr {int(floor(double([dbu $x_low] - $left) / $step)) * $step + $left}]
        set cut_right [expr {int(ceil(double([dbu $x_high] - $left) / $step)) * $step + $left}]
        if {$cut_left > $left} {
            odb::dbRow_create $::block_db ${name}_a $site $left $y $orientation HORIZONTAL \
                [expr {($cut_left - $left) / $step}] $step
        }
        if {$cut_right < $right} {
            odb::dbRow_create $::block_db ${name}_b $site $cut_right $y $orientation HORIZONTAL \
                [expr {($right - $cut_right) / $step}] $step
        }
    }
}

# Size the die from the bank outline
# Two banks and the spine give the width. The height is the width over the
# aspect ratio in whole rows, and the band takes what the two bank rows
# leave.
set bank_lef [[ord::get_db] findMaster $bank_master]
set bank_width [microns [$bank_lef getWidth]]
set bank_height [microns [$bank_lef getHeight]]
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} break
}
set site_step [$site getWidth]

# Choose the spine nearest its target that keeps the east banks on the M5
# grid (an odd number of half pitches) and its edges on the site grid, in
# database units
set half_pitch [expr {[dbu $pin_track_pitch] / 2}]
set best {}
for {set half_pitches [expr {int([dbu $spine_width] / $half_pitch) - 40}]} \
        {$half_pitches < [dbu $spine_width] / $half_pitch + 40} {incr half_pitches} {
    if {$half_pitches % 2 == 0} continue
    set spine [expr {$half_pitches * $half_pitch}]
    if {$spine % $site_step != 0 || [$bank_lef getWidth] % $site_step != 0} continue
    set miss [expr {abs($spine - [dbu $spine_width])}]
    if {$best eq "" || $miss < [lindex $best 0]} { set best [list $miss $spine] }
}
if {$best eq ""} { error "floorplan: no spine near $spine_width um fits the M5 and site grids" }
set spine_width [microns [lindex $best 1]]
set spine_left $bank_width
set spine_right [expr {$bank_width + $spine_width}]


# Choose the gap between the north banks nearest its target
# The gap is centred over the spine and the spare width goes to the outer
# sides. The west copy must stand on whole M5 pitches, and the east copy's
# pins come back onto the grid only with a gap of an odd number of half
# pitches.
set best {}
for {set half_pitches 1} {$half_pitches < [dbu $spine_width] / $half_pitch} {incr half_pitches 2} {
    set gap [expr {$half_pitches * $half_pitch}]
    set offset [expr {([dbu $spine_width] - $gap) / 2}]
    if {([dbu $spine_width] - $gap) % 2 != 0 || $offset % [dbu $pin_track_pitch] != 0} continue
    set miss [expr {abs($gap - [dbu $north_bank_gap])}]
    if {$best eq "" || $miss < [lindex $best 0]} { set best [list $miss $gap $offset] }
}
if {$best eq ""} { error "floorplan: no north bank gap near $north_bank_gap um fits the M5 grid" }
set north_bank_gap [microns [lindex $best 1]]
set north_offset [microns [lindex $best 2]]
if {$north_bank_gap > 12.0} { error "floorplan: north bank gap $north_bank_gap um is over 12 um" }
set gap_left [expr {$north_offset + $bank_width}]
set gap_right [expr {$gap_left + $north_bank_gap}]
set die_width [expr {2 * $bank_width + $spine_width}]
set die_height [expr {round($die_width / $aspect_ratio / $row_height) * $row_height}]
set band_bottom $bank_height
set band_top [expr {$die_height - $bank_height}]
set centre_x [expr {$die_width / 2}]
set centre_y [expr {$die_height / 2}]
puts [format "floorplan: die %.3f x %.3f um, bank %.3f x %.3f um, spine %.3f um, north gap %.3f um, band %.3f um high" \
    $die_width $die_height $bank_width $bank_height $spine_width $north_bank_gap [expr {$band_top - $band_bottom}]]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $tracks_tcl
set_layers

# Keep rows in the band, the spine and the north gap only
# Rows beside the banks are cut back to the spine or the gap, on whole
# sites, so that no cell stands over a bank.
set kept 0
foreach row [$block_db getRows] {
    set box [$row getBBox]
    incr kept
    if {[$box yMin] >= [dbu $band_bottom] && [$box yMax] <= [dbu $band_top]} continue
    if {[$box yMax] <= [dbu $band_bottom]} {
        lassign [list $spine_left $spine_right] low high
    } else {
        lassign [list $gap_left $gap_right] low high
    }
    set low [expr {int(ceil(double([dbu $low]) / $site_step)) * $site_step}]
    set high [expr {int(floor(double([dbu $high]) / $site_step)) * $site_step}]
    set name [$row getName]
    set orientation [$row getOrient]
    set y [$box yMin]
    odb::dbRow_destroy $row
    odb::dbRow_create $block_db $name $site $low $y $orientation HORIZONTAL [expr {($high - $low) / $site_step}] $site_step
}
puts "floorplan: $kept rows, those beside the banks cut back to the spine and the north gap"

# Place the banks 2 x 2 with their pin edges facing the band
# The bank's pins are on its north edge, so the north copies are mirrored
# about x, and the east copies about y to bring their pin corner to the
# centre. Both east corners lie on the M5 grid.
set banks [instances_of $bank_master]
if {[llength $banks] != 4} { error "floorplan: [llength $banks] instances of $bank_master, expected 4" }
set east_x $spine_right
set north_y [expr {$die_height - $bank_height}]
foreach bank $banks {x y orientation} [list 0 0 R0 $east_x 0 MY $north_offset $north_y MX $gap_right $north_y R180] {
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
cut_row_span {*}$halo_box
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

# Stand the queue SRAMs as a facing pair in the spine
# The request queue goes west and the egress queue east, each with its back
# to a bank and its pin edge facing the other, turned so that the read data
# pins come nearest the band. Corners are snapped to the rows and sites.
proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-6) * $step}]
}
proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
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
set queue_master_db [[lindex [dict values $queues] 0] getMaster]
set queue_width [microns [$queue_master_db getWidth]]
set queue_height [microns [$queue_master_db getHeight]]
set queue_y [snap_down [expr {$band_bottom - $queue_band_gap - $queue_height}] 2.16]

# Both orientations flip the SRAMs about x, so their M4 pins land on the
# M4 tracks only with the corner moved onto twice the track offset less
# the height
set m4_grid [$block_db findTrackGrid [$tech findLayer M4]]
lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_step
set flipped_shift [expr {(2 * ($m4_origin % $m4_step) - [dbu $queue_height]) % $m4_step}]
set queue_y [expr {$queue_y - [microns $m4_step] + [microns $flipped_shift]}]
set queue_x [dict create \
    west [snap_up [expr {$spine_left + $queue_bank_clearance}] 0.054] \
    east [snap_down [expr {$spine_right - $queue_bank_clearance - $queue_width}] 0.054]]
set queue_gap [expr {[dict get $queue_x east] - [dict get $queue_x west] - $queue_width}]
if {$queue_gap < $queue_min_gap} {
    error [format "floorplan: %.2f um between the queue SRAMs' pin edges, under %.1f um" $queue_gap $queue_min_gap]
}
dict for {side inst} $queues {
    set orientation [expr {$side eq "west" ? "R180" : "MX"}]
    place_macro -macro_name [$inst getName] -location [list [dict get $queue_x $side] $queue_y] \
        -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %s at %.3f %.3f %s" [$inst getName] [dict get $queue_x $side] $queue_y $orientation]
}
puts [format "floorplan: %.2f um between the queue SRAMs' pin edges" $queue_gap]

# Keep cells off the SRAMs' pin edges
# The wires from their closely spaced M4 pins need room to spread out
# before they turn, so the rows stop short of the pin edges.
set west_edge [expr {[dict get $queue_x west] + $queue_width}]
set east_edge [dict get $queue_x east]
cut_row_span $west_edge $queue_y [expr {$west_edge + $queue_pin_clearance}] [expr {$queue_y + $queue_height}]
cut_row_span [expr {$east_edge - $queue_pin_clearance}] $queue_y $east_edge [expr {$queue_y + $queue_height}]

# Thin out the cells around the sensor
# The bus and the wires between the band's halves pass the sensor above and
# below it, and cells there take the tracks that they need to get by.
set corridor_left [expr {$sensor_x - $sensor_halo - $corridor_margin}]
set corridor_right [expr {$sensor_x + $sensor_width + $sensor_halo + $corridor_margin}]
set capture_top [expr {$sensor_y + $sensor_height + $sensor_halo + $sensor_capture_depth}]
set corridors [list \
    [list $corridor_left $band_bottom $corridor_right [expr {$sensor_y - $sensor_halo}]] \
    [list $corridor_left $capture_top $corridor_right $band_top] \
    [list $corridor_left [expr {$sensor_y - $sensor_halo}] [expr {$sensor_x - $sensor_halo}] $capture_top] \
    [list [expr {$sensor_x + $sensor_width + $sensor_halo}] [expr {$sensor_y - $sensor_halo}] $corridor_right $capture_top]]
foreach box $corridors {
    create_blockage -region $box -max_density $corridor_density
}

# Cut rows around the macros and add taps
tapcell -tapcell_master TAPCELL[cell_suffix [lindex $vts 0]] \
    -endcap_master TAPCELL[cell_suffix [lindex $vts 0]] \
    -distance $tap_distance -halo_width_x 1.08 -halo_width_y 1.08

source flow/$block/pdn.tcl

# Keep top signals off the banks
# M7 over the banks carries their current down to their M6 straps.
foreach bank $banks {
    set box [$bank getBBox]
    foreach layer $bank_blocked_layers {
        odb::dbObstruction_create $block_db [$tech findLayer $layer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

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
            if {[[$inst getMaster] isBlock]} continue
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

# Keep the APB block in the north gap and ingress in the spine
# The APB block with its synchronizers stands under the APB pins, so that
# the gap is no empty channel. The spine takes ingress and the egress
# stage's output registers, next to the south pins.
proc in_group {inst} {
    return [expr {[$inst getGroup] ne "NULL"}]
}
proc module_cells {prefixes} {
    set members {}
    foreach inst [$::block_db getInsts] {
        if {[in_group $inst] || [[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        foreach prefix $prefixes {
            if {[string match $prefix.* $name] || [string match "$prefix\\\[*" $name]} { lappend members $inst }
        }
    }
    return $members
}

# The south port registers and the cells between them and the pins stand
# at the spine's foot
set foot_members {}
foreach port [dict get $sides south] {
    set bterm [$block_db findBTerm $port]
    if {[$bterm getNet] eq "NULL" || [string match scan_* $port] || $port in {clk rst_n}} continue
    lassign [net_stage [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT"}]] cells flops
    foreach inst $cells {
        if {![in_group $inst] && $inst ni $foot_members} { lappend foot_members $inst }
    }
}
foreach inst $foot_members {
    set ::foot_member([$inst getName]) 1
}
set north_members [module_cells $north_gap_modules]
set spine_members [lmap inst [module_cells $spine_modules] {
    if {[info exists ::foot_member([$inst getName])]} continue
    set inst
}]
set foot_top $spine_foot_height
# Each region covers only the rows that its units need, because no clock
# or repair buffer is placed inside a region; a region over the whole spine
# left the foot's leaf buffers at the band, 85 um from their flops.
foreach {name members box} [list north_gap $north_members [list $gap_left [expr {$die_height - $north_gap_height}] \
        $gap_right $die_height] \
        spine_foot $foot_members [list $spine_left 0 $spine_right $foot_top] \
        spine $spine_members [list [expr {$west_edge + $queue_pin_clearance}] $queue_y \
            [expr {$east_edge - $queue_pin_clearance}] [expr {$queue_y + $queue_height}]]] {
    set region [odb::dbRegion_create $block_db $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box { dbu $value }]
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    puts "floorplan: [llength $members] cells kept in the $name region"
}

# Put the south pins at the spine's foot and the APB pins at the gap's head
# They take every second track of M5 and M7, four tracks in from the banks
# and two clear of a strap, in name order so that each bus stays together.
proc free_tracks {layer low high} {
    set grid [$::block_db findTrackGrid [$::tech findLayer $layer]]
    set positions [$grid getGridX]
    set pitch [expr {[lindex $positions 1] - [lindex $positions 0]}]
    set straps {}
    foreach net {VDD VSS} {
        foreach swire [[$::block_db findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
                lappend straps [list [expr {[$box xMin] - 2 * $pitch}] [expr {[$box xMax] + 2 * $pitch}]]
            }
        }
    }
    set low [expr {[dbu $low] + 4 * $pitch}]
    set high [expr {[dbu $high] - 4 * $pitch}]
    set tracks {}
    set last_used -1
    foreach x $positions {
        if {$x < $low || $x > $high || ($last_used >= 0 && $x - $last_used < 2 * $pitch)} continue
        set clear 1
        foreach strap $straps {
            if {$x > [lindex $strap 0] && $x < [lindex $strap 1]} { set clear 0 }
        }
        if {!$clear} continue
        lappend tracks [list $x $layer]
        set last_used $x
    }
    return $tracks
}

proc place_edge_pins {ports y low high} {
    set tracks {}
    foreach layer $::spine_pin_layers {
        lappend tracks {*}[free_tracks $layer $low $high]
    }
    set tracks [lsort -integer -index 0 $tracks]
    if {[llength $tracks] < [llength $ports]} {
        error "floorplan: [llength $tracks] free tracks for [llength $ports] pins"
    }
    set step [expr {double([llength $tracks]) / [llength $ports]}]
    set index 0
    foreach port [lsort -dictionary $ports] {
        lassign [lindex $tracks [expr {int($index * $step)}]] x layer
        set width [microns [[$::tech findLayer $layer] getWidth]]
        place_pin -pin_name $port -layer $layer -location [list [microns $x] $y] -pin_size [list $width 0.4]
        incr index
    }
}
place_edge_pins [dict get $sides south] 0.2 $spine_left $spine_right
place_edge_pins [dict get $sides north] [expr {$die_height - 0.2}] $gap_left $gap_right

# Place pins where a routed DEF has them
# Only plain signal pins with one shape are read, which every pass-through
# pin is; a port that the DEF lacks stops the stage.
proc keep_pins {path ports} {
    set file [open $path]
    set text [read $file]
    close $file
    set start [string first "\nPINS " $text]
    set end [string first "\nEND PINS" $text]
    if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units] || $start < 0 || $end < $start} {
        error "floorplan: $path has no units or no PINS section"
    }
    set scale [expr {double([$::block_db getDefUnits]) / $units}]
    set pattern {- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;}
    set shapes {}
    foreach {match name layer x1 y1 x2 y2 status x y} [regexp -all -inline -- $pattern [string range $text $start $end]] {
        dict set shapes $name [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] $status]
    }
    foreach port $ports {
        if {![dict exists $shapes $port]} { error "floorplan: $path has no pin $port" }
        lassign [dict get $shapes $port] layer x1 y1 x2 y2 status
        set bterm [$::block_db findBTerm $port]
        foreach old [$bterm getBPins] { odb::dbBPin_destroy $old }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$::tech findLayer $layer] {*}[lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $scale)} }]
        $bpin setPlacementStatus $status
    }
    puts "floorplan: [llength $ports] pins placed as in $path"
}

# Spread the pass-through pins over the band height on M4 and M6
# They keep 1 um from the band's edges, so that no pin touches a bank. A
# grade that must drop into the release's place takes the release's pins.
if {[info exists kept_pins_def]} {
    keep_pins $kept_pins_def [concat [dict get $sides west] [dict get $sides east]]
} else {
    set band_range [format %.3f-%.3f [expr {$band_bottom + 1.0}] [expr {$band_top - 1.0}]]
    set_io_pin_constraint -pin_names [dict get $sides west] -region left:$band_range
    set_io_pin_constraint -pin_names [dict get $sides east] -region right:$band_range
    place_pins -hor_layers $side_pin_layers -ver_layers [lindex $spine_pin_layers end] -min_distance 2 -min_distance_in_tracks
}
dict for {side ports} $sides {
    puts "floorplan: [llength $ports] pins on the $side edge"
}

# Add the spare groups of the spare base
if {$spares} { insert_spare_groups }

save_stage floorplan
report_stage floorplan
