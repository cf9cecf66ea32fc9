# Pins by edge

source [file join [file dirname [info script]] geometry.tcl]
set geometry [top_geometry]
lassign [dict get $geometry die] x0 y0 die_w die_h
set top_w [dict get $geometry top_w]
set east_x [dict get $geometry east_x]

# Fabric port, clocks and resets over the top region
set_io_pin_constraint -region top:0-$top_w -pin_names {phy_clk phy_rst_n ahb_clk ahb_rst_n ahb_*}

# Controller side over the partitions
set_io_pin_constraint -region top:$top_w-$east_x -pin_names {ctl_cmd* ctl_lease*}

# Scan controls and chains
set_io_pin_constraint -region top:* -pin_names {scan_en test_mode scan_in* scan_out*}

# PHY side under the partitions, delay-code bus under the top region
set_io_pin_constraint -region bottom:$top_w-$east_x -pin_names {phy_cmd* mon_data*}
set_io_pin_constraint -region bottom:0-$top_w -pin_names {dcb_valid dcb_data*}

# Through-bus from west to east
set_io_pin_constraint -region left:* -pin_names {wdb_in*}
set_io_pin_constraint -region right:* -pin_names {wdb_out*}
