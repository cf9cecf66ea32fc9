# Fences off, blockages on and scan chains after global placement

source [file join [file dirname [info script]] unfence.tcl]
source [file join [file dirname [info script]] blockages.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]

# Join the cells added since the power grid (port buffers, repeaters, scan buffers) to the supplies
global_connect
