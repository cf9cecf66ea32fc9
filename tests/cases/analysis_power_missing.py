# The partition's power table of the partial load missing
# Expected failure: missing

import sys
from pathlib import Path

table = Path(sys.argv[1]) / "power" / "part-partial" / "power" / "instances.tsv"
table.unlink()
print(f"removed {table}")
