# The released top as a database that the sign-off command can read
# The layout tool writes a newer database schema than the sign-off command's
# reader takes, so the ECO's [frozen] start is written from the released
# top's DEF by OpenROAD itself. LEF_FILES lists the technology, cell and
# macro LEF in order; START_DEF and START_DB are the DEF read and the
# database written.

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(START_DEF)
write_db $::env(START_DB)
