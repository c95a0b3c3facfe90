#!/usr/bin/env tclsh
# Planned bank outline views

cd [file dirname [file dirname [file normalize [info script]]]]
lassign $argv out_dir target_width target_height
if {$out_dir eq ""} { error "usage: tclsh scripts/bank_outline_views.tcl OUT_DIR \[WIDTH HEIGHT\]" }
if {$target_width eq ""} { set target_width 122.04 }
if {$target_height eq ""} { set target_height 91.8 }
file mkdir $out_dir

# Outline: width on the M5 grid plus half a pitch, height on whole rows
set m5_pitch 0.048
set m5_offset 0.012
set m5_width 0.024
set width [expr {round(($target_width - $m5_pitch / 2) / $m5_pitch) * $m5_pitch + $m5_pitch / 2}]
set height [expr {round($target_height / 0.270) * 0.270}]

# Port budgets at SS (ps)
set period 1250.0
set input_arrival 700.0
set output_departure 400.0

# Read the bank ports from its RTL
set source [open rtl/dir_bank.sv]
set text [read $source]
close $source
set ports {}
foreach {all direction range name} [regexp -all -inline -line \
        {^\s*(input|output)\s+logic\s*(\[\d+:\d+\])?\s*(\w+)\s*,?\s*(?://.*)?$} $text] {
    set bits 1
    if {$range ne ""} {
        regexp {\[(\d+):(\d+)\]} $range -> msb lsb
        set bits [expr {$msb - $lsb + 1}]
    }
    lappend ports [list $name $direction $bits]
}
if {[llength $ports] < 20} { error "read only [llength $ports] ports from rtl/dir_bank.sv" }
set pin_count 0
foreach port $ports { incr pin_count [lindex $port 2] }
puts "bank outline: [format %.3f $width] x [format %.3f $height] um, [llength $ports] ports, $pin_count pins"

# Pins on the north edge, every fourth track, ending 3.5 um from the east edge
set track_step 4
set pin_length 0.24
set last_track [expr {int(($width - 3.5 - $m5_offset) / $m5_pitch)}]
set first_track [expr {$last_track - $track_step * ($pin_count - 1)}]
if {$first_track < 0} { error "the north edge has no room for $pin_count pins" }

proc fmt {value} { format %.3f $value }

set lef [open $out_dir/dir_bank.lef w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef "MACRO dir_bank"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN dir_bank 0 0 ;"
puts $lef "  SIZE [fmt $width] BY [fmt $height] ;"
puts $lef "  SYMMETRY X Y ;"
set track $first_track
foreach port $ports {
    lassign $port name direction bits
    for {set bit [expr {$bits - 1}]} {$bit >= 0} {incr bit -1} {
        set pin [expr {$bits > 1 ? "$name\[$bit\]" : $name}]
        set center [expr {$m5_offset + $m5_pitch * $track}]
        puts $lef "  PIN $pin"
        puts $lef "    DIRECTION [string toupper $direction] ;"
        puts $lef "    USE [expr {$name eq "clk" ? "CLOCK" : "SIGNAL"}] ;"
        puts $lef "    PORT"
        puts $lef "      LAYER M5 ;"
        puts $lef "        RECT [fmt [expr {$center - $m5_width / 2}]] [fmt [expr {$height - $pin_length}]] [fmt [expr {$center + $m5_width / 2}]] [fmt $height] ;"
        puts $lef "    END"
        puts $lef "  END $pin"
        incr track $track_step
    }
}

# Supply straps on M6 across the bank, alternating every 5 um
set strap_width 0.544
set straps {VDD {} VSS {}}
for {set y 2.5} {$y + $strap_width < $height - 1.0} {set y [expr {$y + 5.0}]} {
    set net [expr {round(($y - 2.5) / 5.0) % 2 ? "VSS" : "VDD"}]
    dict lappend straps $net $y
}
dict for {net bottoms} $straps {
    puts $lef "  PIN $net"
    puts $lef "    DIRECTION INOUT ;"
    puts $lef "    USE [expr {$net eq "VDD" ? "POWER" : "GROUND"}] ;"
    puts $lef "    PORT"
    puts $lef "      LAYER M6 ;"
    foreach bottom $bottoms {
        puts $lef "        RECT 0.000 [fmt $bottom] [fmt $width] [fmt [expr {$bottom + $strap_width}]] ;"
    }
    puts $lef "    END"
    puts $lef "  END $net"
}

# Obstruct M1 to M5 below the pin strip, and M6 between the straps
puts $lef "  OBS"
foreach layer {M1 M2 M3 M4} {
    puts $lef "    LAYER $layer ;"
    puts $lef "      RECT 0.000 0.000 [fmt $width] [fmt $height] ;"
}
puts $lef "    LAYER M5 ;"
puts $lef "      RECT 0.000 0.000 [fmt $width] [fmt [expr {$height - $pin_length - $m5_pitch}]] ;"
puts $lef "    LAYER M6 ;"
set bottoms [lsort -real [concat {*}[dict values $straps]]]
set gap_bottom 0.0
foreach bottom $bottoms {
    set gap_top [expr {$bottom - 0.1}]
    if {$gap_top > $gap_bottom} {
        puts $lef "      RECT 0.000 [fmt $gap_bottom] [fmt $width] [fmt $gap_top] ;"
    }
    set gap_bottom [expr {$bottom + $strap_width + 0.1}]
}
puts $lef "      RECT 0.000 [fmt $gap_bottom] [fmt $width] [fmt $height] ;"
puts $lef "  END"
puts $lef "END dir_bank"
puts $lef "END LIBRARY"
close $lef

# Write the port budgets as Liberty, not a measured bank, one file a corner
# Setup leaves the input arrival, and clock-to-out is the departure. The
# budgets are the same at every corner; each file carries its corner's
# operating conditions, so that each corner reads a view of its own.
set setup [expr {$period - $input_arrival}]
foreach {corner voltage temperature} {ss 0.63 100 tt 0.70 25 ff 0.77 0} {
set condition [format "PVT_%sV_%dC" [string map {. P} [format %.2f $voltage]] $temperature]
set lib [open $out_dir/dir_bank_$corner.lib w]
puts $lib "library (dir_bank_$corner) {"
puts $lib "  delay_model : table_lookup;"
puts $lib "  time_unit : \"1ps\";"
puts $lib "  voltage_unit : \"1V\";"
puts $lib "  current_unit : \"1mA\";"
puts $lib "  capacitive_load_unit (1,ff);"
puts $lib "  leakage_power_unit : \"1pW\";"
puts $lib "  pulling_resistance_unit : \"1kohm\";"
puts $lib "  voltage_map (VDD, $voltage);"
puts $lib "  voltage_map (VSS, 0);"
puts $lib "  nom_process : 1;"
puts $lib "  nom_temperature : $temperature;"
puts $lib "  nom_voltage : $voltage;"
puts $lib "  operating_conditions ($condition) {"
puts $lib "    process : 1;"
puts $lib "    temperature : $temperature;"
puts $lib "    voltage : $voltage;"
puts $lib "  }"
puts $lib "  default_operating_conditions : $condition;"
puts $lib "  input_threshold_pct_rise : 50;"
puts $lib "  input_threshold_pct_fall : 50;"
puts $lib "  output_threshold_pct_rise : 50;"
puts $lib "  output_threshold_pct_fall : 50;"
puts $lib "  slew_lower_threshold_pct_rise : 10;"
puts $lib "  slew_upper_threshold_pct_rise : 90;"
puts $lib "  slew_lower_threshold_pct_fall : 10;"
puts $lib "  slew_upper_threshold_pct_fall : 90;"
foreach width [lsort -integer -unique [lmap port $ports { lindex $port 2 }]] {
    if {$width < 2} continue
    puts $lib "  type (bits_$width) {"
    puts $lib "    base_type : array;"
    puts $lib "    data_type : bit;"
    puts $lib "    bit_width : $width;"
    puts $lib "    bit_from : [expr {$width - 1}];"
    puts $lib "    bit_to : 0;"
    puts $lib "    downto : true;"
    puts $lib "  }"
}
puts $lib "  cell (dir_bank) {"
puts $lib "    area : [fmt [expr {$width * $height}]];"
puts $lib "    is_macro_cell : true;"
puts $lib "    dont_touch : true;"
puts $lib "    dont_use : true;"
puts $lib "    interface_timing : true;"
puts $lib "    pg_pin (VDD) { voltage_name : VDD; pg_type : primary_power; }"
puts $lib "    pg_pin (VSS) { voltage_name : VSS; pg_type : primary_ground; }"
foreach port $ports {
    lassign $port name direction bits
    set group [expr {$bits > 1 ? "bus" : "pin"}]
    puts $lib "    $group ($name) {"
    if {$bits > 1} {
        puts $lib "      bus_type : bits_$bits;"
    }
    puts $lib "      direction : $direction;"
    if {$name eq "clk"} {
        puts $lib "      clock : true;"
        puts $lib "      capacitance : 2.0;"
    } elseif {$direction eq "input"} {
        puts $lib "      capacitance : 1.0;"
        foreach {kind value} [list setup_rising $setup hold_rising 0] {
            puts $lib "      timing () {"
            puts $lib "        related_pin : \"clk\";"
            puts $lib "        timing_type : $kind;"
            puts $lib "        rise_constraint (scalar) { values (\"[fmt $value]\"); }"
            puts $lib "        fall_constraint (scalar) { values (\"[fmt $value]\"); }"
            puts $lib "      }"
        }
    } else {
        puts $lib "      max_capacitance : 40;"
        puts $lib "      timing () {"
        puts $lib "        related_pin : \"clk\";"
        puts $lib "        timing_type : rising_edge;"
        puts $lib "        cell_rise (scalar) { values (\"[fmt $output_departure]\"); }"
        puts $lib "        cell_fall (scalar) { values (\"[fmt $output_departure]\"); }"
        puts $lib "        rise_transition (scalar) { values (\"30.000\"); }"
        puts $lib "        fall_transition (scalar) { values (\"30.000\"); }"
        puts $lib "      }"
    }
    puts $lib "    }"
}
puts $lib "  }"
puts $lib "}"
close $lib
}
puts "wrote $out_dir/dir_bank.lef and the budget views dir_bank_ss.lib, dir_bank_tt.lib and dir_bank_ff.lib"

