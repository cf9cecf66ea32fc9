# The top's idle power table with an instance that the netlist lacks
# Expected failure: mismatch

import sys
from pathlib import Path

table = Path(sys.argv[1]) / "power" / "top-idle" / "power" / "instances.tsv"
rows = table.read_text()

# Add one buffer of no netlist cell
stray = "u_wdb.stray_buffer\tBUFx2_ASAP7_75t_L\t1e-06\t1e-06\t1e-09\t2.001e-06\n"
table.unlink()
table.write_text(rows + stray)
print(f"added u_wdb.stray_buffer to {table}")
