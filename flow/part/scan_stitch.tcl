# Scan chains by location

source flow/common/scan.tcl
scan::stitch
