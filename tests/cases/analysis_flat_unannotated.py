# The top's parasitics at the slow corner without their first loaded net
# Expected failure: unannotated

import sys
from pathlib import Path

spef = Path(sys.argv[1]) / "top" / "parasitics" / "SS.spef"
lines = spef.read_text().splitlines(keepends=True)

# Cut the first *D_NET section with a load, through its *END
start = 0
while True:
    start = next(index for index in range(start, len(lines)) if lines[index].startswith("*D_NET"))
    end = next(index for index in range(start, len(lines)) if lines[index].startswith("*END"))
    if any(line.startswith("*I ") and line.split()[2] == "I" for line in lines[start:end]):
        break
    start = end
spef.unlink()
spef.write_text("".join(lines[:start] + lines[end + 1:]))
print(f"removed {lines[start].split()[1]} from {spef}")
