# The partial load counted over its whole run instead of its window
# Expected failure: run

import json
import sys
from pathlib import Path

path = Path(sys.argv[1]) / "power" / "top-partial" / "report.json"
report = json.loads(path.read_text())

# Drop the note that names the window
notes = report["checks"]["power"]["notes"]
report["checks"]["power"]["notes"] = [note for note in notes if "counted from" not in note]
if len(report["checks"]["power"]["notes"]) == len(notes):
    sys.exit(f"{path} names no window")
path.unlink()
path.write_text(json.dumps(report, indent=1))
print(f"removed the window from {path}")
