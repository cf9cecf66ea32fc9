# Fences off and scan chains after global placement

source [file join [file dirname [info script]] unfence.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
