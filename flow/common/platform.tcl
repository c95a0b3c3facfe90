# ASAP7 kit views

set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set platform_lib_dir [file join $platform_dir lib NLDM]
set platform_lef_dir [file join $platform_dir lef]

# Cell flavours: Liberty tag, LEF tag and cell name suffix
set vt_tags {LVT {L L} RVT {R R} SLVT {SL SL}}

set tech_lef [lindex [lsort [glob $platform_lef_dir/asap7_tech_1x_*.lef]] 0]
set tracks_tcl [file join $platform_dir openRoad make_tracks.tcl]
set rc_tcl [file join $platform_dir setRC.tcl]
set rcx_rules [file join $platform_dir rcx_patterns.rules]
set site_name asap7sc7p5t
set klayout_tech [file join $platform_dir KLayout asap7.lyt]

# Find the cell LEF of each flavour
proc cell_lefs {vts} {
    set lefs {}
    foreach vt $vts {
        set tag [lindex [dict get $::vt_tags $vt] 0]
        lappend lefs [lindex [lsort [glob $::platform_lef_dir/asap7sc7p5t_28_${tag}_1x_*.lef]] 0]
    }
    return $lefs
}

# Find the cell GDS of each flavour
proc cell_gds {vts} {
    set files {}
    foreach vt $vts {
        set tag [lindex [dict get $::vt_tags $vt] 0]
        lappend files [lindex [lsort [glob $::platform_dir/gds/asap7sc7p5t_28_${tag}_*.gds]] 0]
    }
    return $files
}

# Find the Liberty files of one corner (SS, TT or FF)
# Take the oldest dated release of each family, because only some families
# have a later one and the corners must match each other.
proc corner_libs {corner vts} {
    set libs {}
    foreach vt $vts {
        foreach family {INVBUF SIMPLE AO OA SEQ} {
            set found [lsort [glob -nocomplain \
                $::platform_lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_2*.lib*]]
            if {$found eq ""} {
                error "no $family $vt $corner Liberty in $::platform_lib_dir"
            }
            lappend libs [lindex $found 0]
        }
    }
    return $libs
}

# Find a macro's LEF and its one typical Liberty view
# A run-time abstract beside the build folders stands in for the kit's.
proc macro_lef {name} {
    if {[info exists ::env(BUILD_DIR)]} {
        set path [file join [file dirname $::env(BUILD_DIR)] views $name.lef]
        if {[file exists $path]} { return $path }
    }
    set path [file join $::platform_lef_dir $name.lef]
    if {![file exists $path]} { error "no LEF for macro $name" }
    return $path
}

proc macro_lib {name} {
    set path [file join $::platform_lib_dir $name.lib]
    if {![file exists $path]} { error "no Liberty for macro $name" }
    return $path
}

proc cell_suffix {vt} {
    return "_ASAP7_75t_[lindex [dict get $::vt_tags $vt] 1]"
}

# Cells kept out of synthesis and repair
# DFFHQx4 has no scan twin, and SDFH cells come in only by the scan swap.
# The x1p and xp sizes crowd the pins, and no flop may have an
# asynchronous reset or a falling edge.
set dont_use_cells {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_ASAP7* DFFLQ*_ASAP7* DFFASRHQN*_ASAP7*
    SDF*_ASAP7* DHL*_ASAP7* DLL*_ASAP7*
}
