# Retrainer top power under one load
# Run it with -D load=full, idle or partial and --only power. The bench's
# run and its window come from the load's file. Each partition counts with
# the power of the run that part_report names.
include = ["signoff/brt_top.limits.toml", "signoff/brt_top_bumps.toml", "signoff/brt_top_load_$load.toml"]
name = "brt_top-power-$load"
design = "designs/brt_top.json"
patience = 3

[vars]
results = "build/top-eco/results/asap7/brt_top/base"
part = "build/part-eco/results/asap7/brt_part/base"
abstract = "build/handoff/brt_part"
part_report = "build/signoff/brt_part/report.json"
load = "full"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# Modes
[[mode]]
name = "func"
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
lef = "$abstract/brt_part.lef"
gds = "$part/6_final.gds"
lib = { slow = "$abstract/brt_part_slow.lib", typical = "$abstract/brt_part_typical.lib", fast = "$abstract/brt_part_fast.lib" }
report = "$part_report"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the chains are stitched after placement, and the RTL ties scan_out low and leaves scan_in unread"
