# The top's VSS voltages missing
# Expected failure: missing

import sys
from pathlib import Path

table = Path(sys.argv[1]) / "top" / "ir" / "VSS.voltage.csv"
table.unlink()
print(f"removed {table}")
