# Setup repair after placement

source [file join [file dirname [info script]] evict.tcl]

# Move the design repair's buffers off the macros before timing them
top_evict_from_macros

# Repair setup only, worst endpoint first and without the last sizing pass.
# The far link registers and the through-bus miss on wire delay alone at
# this stage, and a repair of every failing endpoint made no endpoint pass
# in 14 minutes. Hold waits for the clock tree, as in the stock flow.
estimate_parasitics -placement
repair_timing_helper -setup -repair_tns 0 -skip_last_gasp

# Move the setup repair's buffers off the macros too
top_evict_from_macros
