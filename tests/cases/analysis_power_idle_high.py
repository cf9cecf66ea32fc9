# The top's standard cells drawing twenty times their power while idle
# Expected failure: idle

import re
import sys
from pathlib import Path

table = Path(sys.argv[1]) / "power" / "top-idle" / "power" / "instances.tsv"
header, *rows = table.read_text().splitlines()

# Scale every standard cell's power
scaled = [header]
for row in rows:
    fields = row.split("\t")
    if re.search(r"_ASAP7_75t_\w+$", fields[1]):
        fields[2:6] = [f"{20 * float(value):.6g}" for value in fields[2:6]]
    scaled.append("\t".join(fields))
table.unlink()
table.write_text("\n".join(scaled) + "\n")
print(f"scaled the standard cells of {table}")
