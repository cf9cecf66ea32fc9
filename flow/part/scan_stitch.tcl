# Scan chains by location

source flow/common/scan.tcl
scan::stitch

# Join the cells added since the power grid (port, repair and scan buffers) to the supplies
global_connect
