# Retrainer partition power under one load
# Run it with -D load=full, idle or partial and --only power. The bench's
# run and its window come from the load's file.
include = ["signoff/brt_part.limits.toml", "signoff/brt_top_load_$load.toml"]
name = "brt_part-power-$load"
design = "designs/brt_part.json"

[vars]
results = "build/part-eco/results/asap7/brt_part/base"
load = "full"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/constraints/brt_part.sdc"]

# Memories
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the chains are stitched after placement, and the RTL ties scan_out low and leaves scan_in unread"
