# One cell of the top's netlist renamed to a cell that no Liberty has
# Expected failure: unlinked

import re
import sys
from pathlib import Path

netlist = Path(sys.argv[1]) / "top" / "layout" / "final.v"
text = netlist.read_text()

# Rename the first inverter
changed, count = re.subn(r"\bINVx(\d+)_ASAP7_75t_(\w+) ", r"INVx\1_ASAP7_75t_MISSING ", text, count=1)
if count != 1:
    sys.exit(f"{netlist} has no inverter")
netlist.unlink()
netlist.write_text(changed)
print(f"renamed one inverter in {netlist}")
