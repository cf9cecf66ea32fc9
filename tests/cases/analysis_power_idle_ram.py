# One error-count RAM of the partition clocked while idle
# Expected failure: sram

import re
import sys
from pathlib import Path

run = Path(sys.argv[1]) / "power" / "part-idle"
rams = [row.split("\t")[0] for row in (run / "power" / "instances.tsv").read_text().splitlines()
        if row.split("\t")[1:2] == ["fakeram7_64x256"]]
if not rams:
    sys.exit(f"{run} has no error-count RAM")
clock = rams[0].replace("\\", "").replace("/", ".") + ".clk"

# Give the RAM's clock pin a running clock
activity = run / "activity" / "activity.tcl"
escaped = clock.replace("[", "\\[").replace("]", "\\]")
text, count = re.subn(r"^(set [{\"]?::so::activity\(" + re.escape(escaped) + r"\)[}\"]?) \{\S+ \S+\}$",
                      r"\1 {1e+09 0.5}", activity.read_text(), flags=re.M)
if count != 1:
    sys.exit(f"{activity} has no activity for {clock}")
activity.unlink()
activity.write_text(text)
print(f"clocked {clock} in {activity}")
