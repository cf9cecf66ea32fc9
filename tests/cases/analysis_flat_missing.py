# The partition's parasitics at the slow corner missing
# Expected failure: missing

import sys
from pathlib import Path

spef = Path(sys.argv[1]) / "part" / "parasitics" / "SS.spef"
spef.unlink()
print(f"removed {spef}")
