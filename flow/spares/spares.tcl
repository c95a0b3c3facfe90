# Spare cell groups

source flow/spares/ties.tcl
source flow/$block/settings_spares.tcl

# Mix of one group, in the order that its cells are laid out
# Each two-input function and the AOI21 class (AOI21 and AOI22) come four
# times, so two groups within reach give a bank change the eight that a
# change made once a way needs.
set spare_mix {
    INVx1_ASAP7_75t_R inv 4
    INVx2_ASAP7_75t_R inv 2
    BUFx2_ASAP7_75t_R buf 1
    BUFx4_ASAP7_75t_R buf 1
    NAND2x1_ASAP7_75t_R nand2 4
    NOR2x1_ASAP7_75t_R nor2 4
    AND2x2_ASAP7_75t_R and2 4
    OR2x2_ASAP7_75t_R or2 4
    XOR2x2_ASAP7_75t_R xor2 4
    AOI21x1_ASAP7_75t_R aoi21 3
    AOI22x1_ASAP7_75t_R aoi22 1
    OAI21x1_ASAP7_75t_R oai21 2
    SDFHx1_ASAP7_75t_R flop 1
}
set spare_tie_masters {0 TIELOx1_ASAP7_75t_R 1 TIEHIx1_ASAP7_75t_R}

# Free site spans of each row, in database units
# Placed cells (taps, end caps, macros) and placement blockages, soft ones
# included, take their spans out.
proc spare_free_spans {} {
    set block [ord::get_db_block]
    set taken {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
        lappend taken [$inst getBBox]
    }
    foreach blockage [$block getBlockages] {
        lappend taken [$blockage getBBox]
    }
    set spans {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set free [list [list [$box xMin] [$box xMax]]]
        foreach other $taken {
            if {[$other yMax] <= [$box yMin] || [$other yMin] >= [$box yMax]} continue
            set cut {}
            foreach span $free {
                lassign $span low high
                if {[$other xMax] <= $low || [$other xMin] >= $high} {
                    lappend cut $span
                    continue
                }
                if {[$other xMin] > $low} { lappend cut [list $low [$other xMin]] }
                if {[$other xMax] < $high} { lappend cut [list [$other xMax] $high] }
            }
            set free $cut
        }
        dict set spans [$row getName] [list $row $free]
    }
    return $spans
}

# Take the free span nearest a point that holds a width, on whole sites
# Returns the x of the cell and narrows the row's spans, or "" if the row
# has no room within the limit.
proc spare_take_site {spans_name row_name x width limit} {
    upvar $spans_name spans
    lassign [dict get $spans $row_name] row free
    set site [[$row getSite] getWidth]
    set origin [[$row getBBox] xMin]
    set best ""
    foreach span $free {
        lassign $span low high
        set start [expr {$origin + int(ceil(double($low - $origin) / $site)) * $site}]
        set last [expr {$origin + int(floor(double($high - $width - $origin) / $site)) * $site}]
        if {$last < $start} continue
        set want [expr {$origin + round(double($x - $width / 2 - $origin) / $site) * $site}]
        set at [expr {min(max($want, $start), $last)}]
        set distance [expr {abs($at + $width / 2 - $x)}]
        if {$distance > $limit} continue
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list $at $distance] }
    }
    if {$best eq ""} { return "" }
    set at [lindex $best 0]
    set cut {}
    foreach span $free {
        lassign $span low high
        if {$at >= $low && $at + $width <= $high} {
            if {$at > $low} { lappend cut [list $low $at] }
            if {$at + $width < $high} { lappend cut [list [expr {$at + $width}] $high] }
        } else {
            lappend cut $span
        }
    }
    dict set spans $row_name [list $row $cut]
    return $at
}

# Tell whether a point lies in one of a list of boxes
proc spare_in_boxes {boxes x y} {
    foreach box $boxes {
        lassign $box x_low y_low x_high y_high
        if {$x >= $x_low && $x < $x_high && $y >= $y_low && $y < $y_high} { return 1 }
    }
    return 0
}

# Find the region whose box holds a point
proc spare_region_group {x y} {
    foreach region [[ord::get_db_block] getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                set groups [$region getGroups]
                if {[llength $groups]} { return [lindex $groups 0] }
            }
        }
    }
    return ""
}

# Lay out and connect one group at a point, if it fits
# The point first moves to the nearest free site of its rows within half a
# step, then the group is laid out cell by cell on the free sites nearest
# it, within the spread limit. A point with no room (inside a macro, a halo
# or a keep-out) is dropped. Spare inputs are tied to their least-leakage
# values by the group's own tie cells, and outputs are left open. The spare
# flop is clocked from the core clock's net and enabled by scan_en, so the
# tree and the stitch take it like every scan flop.
proc spare_place_group {x y step} {
    global spare_ties spare_members spare_spans spare_rows spare_limit spare_groups spare_clock
    set block [ord::get_db_block]
    set db [ord::get_db]
    set near [lsort -integer -index 1 [lmap row $spare_rows {
        list [lindex $row 0] [expr {abs([lindex $row 1] - $y)}]
    }]]

    # Move the point onto the nearest free site
    set first_width [[$db findMaster [lindex $spare_members 0 0]] getWidth]
    set anchor ""
    foreach row $near {
        lassign $row name distance
        if {$distance > $spare_limit} break
        set trial $spare_spans
        set at [spare_take_site trial $name $x $first_width [expr {$step / 2}]]
        if {$at ne "" && ($anchor eq "" || abs($at - $x) < abs($anchor - $x))} { set anchor $at }
    }
    if {$anchor eq ""} { return 0 }
    set x [expr {$anchor + $first_width / 2}]

    # Lay out the group around the point
    set trial $spare_spans
    set places {}
    foreach member $spare_members {
        lassign $member master suffix
        set width [[$db findMaster $master] getWidth]
        set placed ""
        foreach row $near {
            lassign $row name distance
            if {$distance > $spare_limit} break
            set at [spare_take_site trial $name $x $width $spare_limit]
            if {$at ne ""} {
                set placed [list $master $suffix $name $at]
                break
            }
        }
        if {$placed eq ""} { return 0 }
        lappend places $placed
    }
    set spare_spans $trial

    # Create the cells and their ties
    set index [llength $spare_groups]
    set prefix spare_g$index
    set region_group [spare_region_group $x $y]
    set tie_nets {}
    foreach value {0 1} {
        dict set tie_nets $value [odb::dbNet_create $block ${prefix}_[expr {$value ? "hi" : "lo"}]]
    }
    set sum_x 0
    set sum_y 0
    foreach place $places {
        lassign $place master suffix row_name at
        set row [lindex [dict get $spare_spans $row_name] 0]
        set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$suffix]
        $inst setOrient [$row getOrient]
        $inst setLocation $at [[$row getBBox] yMin]
        $inst setPlacementStatus FIRM
        if {$region_group ne ""} { $region_group addInst $inst }
        if {[string match tie* $suffix]} {
            [$inst findITerm [expr {$suffix eq "tiehi" ? "H" : "L"}]] connect [dict get $tie_nets [expr {$suffix eq "tiehi"}]]
        } else {
            dict for {pin value} [dict get $spare_ties $master] {
                [$inst findITerm $pin] connect [dict get $tie_nets $value]
            }
        }
        if {[string match SDFH* $master]} {
            [$inst findITerm CLK] connect [$block findNet $spare_clock]
            [$inst findITerm SE] connect [$block findNet scan_en]
        } else {
            $inst setDoNotTouch 1
        }
        set box [$inst getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    dict for {value net} $tie_nets {
        $net setDoNotTouch 1
    }
    lappend spare_groups [list [expr {$sum_x / [llength $places]}] [expr {$sum_y / [llength $places]}]]
    return 1
}

# Add spare groups on a staggered lattice over the rows, then where needed
# Lattice rows count down from the core's north edge, where the bank's
# logic strip lies, and a level with regions takes a finer lattice inside
# them, where its units pack densest. A last pass adds a group at each row
# point that still has too few groups within reach, counted to group
# centres over the reach less the group's spread, so that the rule holds
# for any cell that the placer puts on a row.
proc insert_spare_groups {} {
    global spare_mix spare_tie_masters spare_pitch spare_region_pitch spare_spread spare_clock spare_reach \
        spare_need spare_members spare_spans spare_rows spare_limit spare_groups
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set pitch_x [expr {round([lindex $spare_pitch 0] * $units)}]
    set pitch_y [expr {round([lindex $spare_pitch 1] * $units)}]
    set spare_limit [expr {round($spare_spread * $units)}]
    if {[$block findNet $spare_clock] eq "NULL" || [$block findNet scan_en] eq "NULL"} {
        error "spares: no net $spare_clock or scan_en"
    }

    # Members of a group, with the copies of the ruled functions
    set spare_members {}
    set copies {}
    foreach {master function count} $spare_mix {
        for {set copy 0} {$copy < $count} {incr copy} {
            set index [expr {[dict exists $copies $function] ? [dict get $copies $function] : 0}]
            dict set copies $function [expr {$index + 1}]
            lappend spare_members [list $master ${function}_$index]
        }
    }
    foreach {value master} $spare_tie_masters {
        lappend spare_members [list $master tie[expr {$value ? "hi" : "lo"}]]
    }
    set per_group [expr {min([dict get $copies nand2], [dict get $copies nor2], [dict get $copies and2], \
        [dict get $copies or2], [dict get $copies xor2], [dict get $copies aoi21] + [dict get $copies aoi22])}]
    set needed [expr {int(ceil(double($spare_need) / $per_group))}]

    set spare_spans [spare_free_spans]
    set spare_rows {}
    dict for {name entry} $spare_spans {
        set box [[lindex $entry 0] getBBox]
        lappend spare_rows [list $name [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set spare_groups {}

    # Lattice points on rows chosen down from the north edge
    set row_ys [lsort -integer -decreasing -unique [lmap row $spare_rows { lindex $row 1 }]]
    set lattice_ys {}
    foreach y $row_ys {
        if {$lattice_ys eq "" || [lindex $lattice_ys end] - $y >= $pitch_y} { lappend lattice_ys $y }
    }
    set region_boxes {}
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set points {}
    set lattice_row 0
    foreach y $lattice_ys {
        set shift [expr {$lattice_row % 2 ? $pitch_x / 2 : 0}]
        incr lattice_row
        for {set x [expr {[$core xMin] + $pitch_x / 4 + $shift}]} {$x < [$core xMax]} {incr x $pitch_x} {
            if {$spare_region_pitch ne "" && [spare_in_boxes $region_boxes $x $y]} continue
            lappend points [list $x $y $pitch_x]
        }
    }
    if {$spare_region_pitch ne ""} {
        set step_x [expr {round([lindex $spare_region_pitch 0] * $units)}]
        set step_y [expr {round([lindex $spare_region_pitch 1] * $units)}]
        foreach box $region_boxes {
            lassign $box x_low y_low x_high y_high
            for {set y [expr {$y_high - $step_y / 4}]} {$y > $y_low} {incr y -$step_y} {
                for {set x [expr {$x_low + $step_x / 4}]} {$x < $x_high} {incr x $step_x} {
                    lappend points [list $x $y $step_x]
                }
            }
        }
    }
    set dropped 0
    foreach point $points {
        if {![spare_place_group {*}$point]} { incr dropped }
    }

    # Groups at points that the level's settings name, each with its reason there
    global spare_points
    foreach point $spare_points {
        lassign $point x y
        set x [expr {round($x * $units)}]
        set y [expr {round($y * $units)}]
        if {![spare_place_group $x $y $pitch_x]} {
            error [format "spares: no room for the group named at (%.1f, %.1f) um" [lindex $point 0] [lindex $point 1]]
        }
    }
    set lattice_groups [llength $spare_groups]

    # Add groups where row points have too few within reach
    set reach [expr {round(($spare_reach - $spare_spread - 0.5) * $units)}]
    set step [expr {round(1.0 * $units)}]
    set row_points {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
            lappend row_points [list $x $y]
        }
    }
    set added 0
    while {1} {
        set worst ""
        foreach point $row_points {
            lassign $point x y
            set count 0
            foreach centre $spare_groups {
                if {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y) <= $reach} {
                    if {[incr count] >= $needed} break
                }
            }
            if {$count < $needed && ($worst eq "" || $count < [lindex $worst 2])} { set worst [list $x $y $count] }
        }
        if {$worst eq ""} break
        lassign $worst x y
        if {![spare_place_group $x $y $pitch_x]} {
            error [format "spares: no room for a group near (%.1f, %.1f) um" [expr {double($x) / $units}] \
                [expr {double($y) / $units}]]
        }
        incr added
    }

    set cells [expr {[llength $spare_groups] * [llength $spare_members]}]
    puts [format "spares: %d lattice groups, %d lattice points dropped, %d groups added for the reach" \
        $lattice_groups $dropped $added]
    puts [format "spares: %d groups of %d cells, %d cells with their ties" [llength $spare_groups] \
        [llength $spare_members] $cells]
    return [llength $spare_groups]
}
