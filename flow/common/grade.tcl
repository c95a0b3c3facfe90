# Speed grade of a run
# GRADE names a speed grade other than the release's, such as 1ghz. Its
# constraints lie in constraints/GRADE, and each level's settings_GRADE.tcl
# is read after the release's settings. Without GRADE a run is the
# release's, as before the grades.
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : ""}]
set sdc_dir [expr {$grade eq "" ? "constraints" : "constraints/$grade"}]
