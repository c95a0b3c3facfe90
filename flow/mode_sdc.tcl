# Constraints of one mode and corner, as sign-off reads them

source flow/common/setup.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set name [string tolower $corner]
set views_dir $build_dir/views
set roles {SS slow TT typical FF fast}

# Read the routed level at one corner
read_kit_libs $corner
if {[info exists bank_views]} {
    read_liberty $bank_views/${bank_master}_$name.lib
    read_liberty $sensor_views/${sensor_master}_$name.lib
}
read_db $build_dir/final.odb

# Take the corner's parasitics, or the placement estimate where the extractor refused the layout
set spef $views_dir/${block}_$name.spef
if {[file exists $spef]} {
    read_spef $spef
    set parasitics "extracted"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# Source the mode's constraints with sign-off's variables, drivers included
foreach {variable value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE [dict get $roles $corner]] {
    set ::$variable $value
    set ::env($variable) $value
}
set ::clock_tree_built 1
source $sdc_dir/${block}_$mode.sdc
set_propagated_clock [all_clocks]

# Read the parasitics again, because a port load set after them is timed wrongly until then
if {$parasitics eq "extracted"} {
    read_spef $spef
}

# Write the constraints as resolved at this corner
file mkdir $views_dir
write_sdc -no_timestamp $views_dir/${block}_${mode}_$name.sdc
puts "mode_sdc:\n$block $mode $corner constraints written, parasitics $parasitics"
