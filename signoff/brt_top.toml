# Retrainer top sign-off
include = ["signoff/brt_top.limits.toml", "signoff/brt_top_bumps.toml"]
design = "designs/brt_top.json"
patience = 3

[vars]
results = "build/top-eco/results/asap7/brt_top/base"
part = "build/part-eco/results/asap7/brt_part/base"
views = "build/handoff/brt_part"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/constraints/brt_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/brt_top.sdc"]

# Memories
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# Hardened partition
[[macro]]
name = "brt_part"
lef = "$views/brt_part.lef"
gds = "$part/6_final.gds"
lib = { slow = "$views/brt_part_slow.lib", typical = "$views/brt_part_typical.lib", fast = "$views/brt_part_fast.lib" }

# Scan inputs in functional mode: never captured with scan_en low, so only
# their hold is timed, against the tester's shift budget
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 3.0]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the chains are stitched after placement, and the RTL ties scan_out low and leaves scan_in unread"

# AHB-Lite transfer type
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave treats SEQ and NONSEQ alike, as a slave without bursts may, so only HTRANS[1] is read"

# Asynchronous resets
[[crossing]]
scheme = "reset"
from = ["phy_rst_n", "ahb_rst_n"]
modes = ["func"]
reason = "outside pins, each taken into its domain by brt_rst_sync"

[[crossing]]
scheme = "other"
from = ["phy_rst_n", "ahb_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronisers, so the tester drives every reset directly"

# AHB to PHY handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.request", "u_cdc.ack", "u_cdc.ready"]
reason = "request, acknowledge and PHY_READY of the crossing, each through brt_sync"

# Window address to the partitions
[[crossing]]
scheme = "other"
from = ["u_cdc.phy_addr"]
to = ["win_addr_q"]
reason = "the address stays stable from before the synchronised request until its acknowledge; the link registers copy it every cycle, and a partition reads it only with win_req, which follows the synchronised request"

# The final netlist names the crossing's held registers after the ports
# they drive (phy_addr for addr_hold, and so on)
[[crossing]]
scheme = "qualified"
from = ["u_cdc.phy_addr", "u_cdc.phy_write", "u_cdc.phy_wdata", "u_regs.rdata"]
reason = "held stable while the request or the acknowledge is pending, and taken only after its synchronised edge"

# Scan inputs in functional mode
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_part*.scan_in"]
modes = ["func"]
reason = "a partition's scan input is captured only with scan_en high, which holds in shift mode alone"

# Metal spacing over the whole die, including gaps at wire ends and jogs,
# which the flow's deck leaves out on M1 to M3 and checks only in sampled
# windows
[decks]
own = ["signoff/decks/metal_spacing.drc"]

[power]
workload = "test=workload"

# Coverage exclusions
[[coverage.exclude]]
module = "brt_part"
text = ["bursts_q <= (cfg_bursts == 8'd0)", "return_tap_q <= (cfg_mon_lat < MIN_MON_LAT)"]
reason = "the partition pins carry effective values, because the top's registers already replace DWELL.BURSTS 0 by 1 and DRAM.MON_LAT below 8 by 8, so no input reaches these arms"

# Faults that the bench must catch
[[fault]]
patch = "tests/faults/dcb_spacing_up.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/restore_scan_idle.patch"
fails = "bench"
