# Retrainer partition sign-off
include = "signoff/brt_part.limits.toml"
design = "designs/brt_part.json"

[vars]
results = "build/part-eco/results/asap7/brt_part/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/constraints/brt_part.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/brt_part.sdc"]

# Port budgets: the top's budget plus 60 ps of strip buffer and wire
[[timing.port]]
name = ["ctl_cmd*"]
modes = ["func"]
input_ns = [0.0, 0.56]

[[timing.port]]
name = ["ctl_lease*"]
modes = ["func"]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["phy_cmd*"]
modes = ["func"]
output_ns = [0.0, 0.51]

[[timing.port]]
name = ["mon_data*"]
modes = ["func"]
input_ns = [0.0, 0.46]

# Links and configuration, registered on both sides
[[timing.port]]
name = ["rst_n", "cfg_*", "seq_*", "res_ready", "win_req", "win_addr*"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["part_*", "res_valid", "res_channel*", "res_pc", "res_pair*", "res_edges*", "win_ack", "win_rdata*"]
modes = ["func"]
output_ns = [0.0, 0.45]

# Every pin in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Buffers in the top's strips
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Monitor registers hung one tree buffer early
[[timing.offset]]
name = ["g_chan*u_chan/monitor*"]
reason = "mon_data has a minimum input delay of 0 at the mean clock arrival; its capture registers are clocked one tree buffer (50 to 66 ps at the slow corner) ahead of the mean so that they meet that hold at their clock instead of through about six hold buffers a bit"

# Memories
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# The top's DQ state memory, simulated where the partition stands in the top's bench
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the chains are stitched after placement, and the RTL ties scan_out low and leaves scan_in unread"

# The partition takes its reset already synchronised, so it has no reset
# bypass for test_mode to drive
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's reset arrives synchronised from the top, so no synchroniser bypass reads test_mode here; the port keeps the scan interface equal at both levels"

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
