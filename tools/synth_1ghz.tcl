# Synthesis settings of the 1.0 GHz grade, read by tools/synth.tcl
# The grade maps against the 1.0 ns clock of its own SDC with LVT, RVT and
# SLVT cells, as the release does at 1.25 ns. synthesize -effort high gave
# the bank the same netlist as the default effort (7,107 cells, estimated
# worst slack -39.2 ps before layout), so no option is added.
