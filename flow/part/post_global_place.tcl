# Placement after global placement

# Move the ctl_cmd input buffers below the RAM row
source flow/part/command_buffers.tcl
move_command_buffers 0 1

source flow/part/scan_stitch.tcl
