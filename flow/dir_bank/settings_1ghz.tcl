# Directory bank settings of the 1.0 GHz grade
# Read after the release's settings (flow/dir_bank/settings.tcl); each value
# set here is the grade's own, and the rest are the release's.

# Repair
# Stage 1 (SRAM read, syndrome, correction, match and holder select) met
# 1.0 ns by 14 ps after routing with the release's repair, which stops at
# zero slack. Sign-off extracts afresh, and flat timing in the top reads
# bank paths a few picoseconds worse, so repair aims for 30 ps.
set setup_margin 30
