# A voltage of the partition's VDD table that is no number
# Expected failure: unparsed

import sys
from pathlib import Path

table = Path(sys.argv[1]) / "part" / "ir" / "VDD.voltage.csv"
lines = table.read_text().splitlines(keepends=True)

# Spoil the voltage of the first data row
column = lines[0].rstrip("\n").split(",").index("Voltage")
fields = lines[1].rstrip("\n").split(",")
fields[column] = "n/a"
lines[1] = ",".join(fields) + "\n"
table.unlink()
table.write_text("".join(lines))
print(f"spoiled line 2 of {table}")
