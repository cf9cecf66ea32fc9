# The partition's VDD drop eight times as deep, in its table and its report
# Expected failure: limit

import csv
import json
import re
import sys
from pathlib import Path

part = Path(sys.argv[1]) / "part"
report_path = part / "report.json"
report = json.loads(report_path.read_text())
item = next(item for item in report["checks"]["ir"]["items"] if item["name"] == "drop/VDD")
share, millivolts, worst = re.match(r"^(\S+) % \(at most \S+\), (\S+) mV at (\S+) ", item["text"]).groups()
share, millivolts = float(share), float(millivolts)

# Deepen every drop in the table
table = part / "ir" / "VDD.voltage.csv"
with open(table) as stream:
    reader = csv.DictReader(stream)
    fields, rows = reader.fieldnames, list(reader)
supply = min(float(row["Voltage"]) for row in rows if row["Instance"].replace("\\", "") == worst) / (1 - share / 100)
for row in rows:
    row["Voltage"] = f"{supply - 8 * (supply - float(row['Voltage'])):.9g}"
table.unlink()
with open(table, "w", newline="") as stream:
    writer = csv.DictWriter(stream, fields)
    writer.writeheader()
    writer.writerows(rows)

# State the same drop in the report
item["text"] = re.sub(r"^\S+ % (\(at most \S+\)), \S+ mV", f"{8 * share:.5g} % \\1, {8 * millivolts:.3g} mV", item["text"])
report_path.unlink()
report_path.write_text(json.dumps(report, indent=1))
print(f"deepened the VDD drop of {part} to {8 * millivolts:.3g} mV")
