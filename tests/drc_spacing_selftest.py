#!/usr/bin/env python3
# Metal spacing deck on its test layouts
import os
import re
import shutil
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DECK = os.path.join(ROOT, "signoff", "decks", "metal_spacing.drc")
CASES = os.path.join(ROOT, "tests", "cases", "drc_spacing_layouts.py")
OUT = os.path.join(ROOT, "build", "drc_spacing_selftest")

# Markers each layout must give, by rule
EXPECTED = {
    "bad": {"M3.S.1": 3, "M4.S.1": 1, "M5.S.2": 1},
    "clean": {},
}


def fail(message):
    print(f"drc spacing selftest: FAIL {message}")
    sys.exit(1)


# Count a report's markers by rule
def markers(path):
    if not os.path.exists(path):
        fail(f"no report {path}")
    try:
        database = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        fail(f"unreadable report {path}: {error}")
    items = database.find("items")
    if items is None:
        fail(f"report {path} has no items section")
    counts = {}
    for item in items.findall("item"):
        category = item.findtext("category")
        match = re.fullmatch(r"'?([^']+)'?", category or "")
        if not match:
            fail(f"report {path} has an item without a rule")
        counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def main():
    if shutil.which("klayout") is None:
        fail("klayout is not on PATH")
    os.makedirs(OUT, exist_ok=True)
    failures = 0
    for name, expected in EXPECTED.items():
        gds = os.path.join(OUT, f"{name}.gds")
        report = os.path.join(OUT, f"{name}.lyrdb")
        if os.path.exists(report):
            os.remove(report)

        # Draw the layout and run the deck on it
        subprocess.run([sys.executable, CASES, name, gds], check=True)
        command = ["klayout", "-b", "-r", DECK, "-rd", f"input={gds}", "-rd", f"top_cell=spacing_{name}",
                   "-rd", f"report={report}", "-rd", "threads=1"]
        run = subprocess.run(command, capture_output=True, text=True, timeout=300)
        if run.returncode != 0:
            print(run.stdout[-2000:], run.stderr[-2000:])
            fail(f"klayout exited {run.returncode} on layout {name}")

        # Compare the markers with the expected ones
        found = markers(report)
        status = "ok" if found == expected else "MISMATCH"
        print(f"drc spacing selftest: layout {name}: {found or 'no marker'} (expected {expected or 'no marker'}) {status}")
        if found != expected:
            failures += 1
    if failures:
        fail(f"{failures} layout(s) differ")
    print("drc spacing selftest: PASS")


if __name__ == "__main__":
    main()
