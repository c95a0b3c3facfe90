# Fisher-DIR top settings of the 1.0 GHz grade
# Read after the release's settings (flow/fisher_dir/settings.tcl); each
# value set here is the grade's own, and the rest are the release's.

# Repair
# Sign-off read the release's routed top 4.5 ps worse than the flow's own
# final timing, and the pass-through inputs spend 120 to 210 ps of their
# 310 ps on hold buffers, so setup repair aims for 20 ps.
set setup_margin 20

# Clock tree
# The grade bank's port registers spread over 27 ps at SS (18 ps in the
# release), and aimed at the core registers' mean they arrived up to 30.9 ps
# after the top's registers across a bank input, over the project's 30 ps
# bound. Aiming them 10 ps earlier centres the pairs across both directions.
set bank_clock_offset -10
