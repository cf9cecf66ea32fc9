#!/usr/bin/env python3
# Combined IR drop of both levels

import argparse
import csv
import json
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy

SCALE = 1.25
LIMIT_PCT = 3.0
PARTS = ("u_part0", "u_part1", "u_part2", "u_part3")
ITEM_TEXT = re.compile(r"^(\S+) % \(at most \S+\), (\S+) mV at (\S+) ")


class Failure(Exception):
    def __init__(self, kind, text):
        super().__init__(text)
        self.kind = kind


def say(text):
    print(f"ir: {text}", flush=True)


def need(path):
    if not path.is_file():
        raise Failure("missing", f"no file {path}")
    return path


# Read each rail's worst drop from the ir check
def read_report(folder):
    path = need(folder / "report.json")
    try:
        items = json.loads(path.read_text())["checks"]["ir"]["items"]
    except (ValueError, KeyError, TypeError):
        raise Failure("unparsed", f"{path} holds no ir check")
    rails = {}
    for item in items:
        if not item["name"].startswith("drop/"):
            continue
        match = ITEM_TEXT.match(item["text"])
        if not match:
            raise Failure("unparsed", f"{path}: {item['name']}: {item['text']}")
        rails[item["name"][5:]] = {"share": float(match[1]), "millivolts": float(match[2]), "worst": match[3]}
    if not rails:
        raise Failure("missing", f"{path}: the ir check has no drop item")
    return rails


def read_table(folder, rail):
    path = need(folder / "ir" / f"{rail}.voltage.csv")
    rows = []
    with open(path) as stream:
        reader = csv.DictReader(stream)
        wanted = {"Instance", "X location", "Y location", "Voltage"}
        if not wanted <= set(reader.fieldnames or []):
            raise Failure("unparsed", f"{path} lacks the columns {', '.join(sorted(wanted))}")
        for row in reader:
            try:
                rows.append((row["Instance"].replace("\\", ""), float(row["X location"]),
                             float(row["Y location"]), float(row["Voltage"])))
            except (TypeError, ValueError):
                raise Failure("unparsed", f"{path} line {reader.line_num}: {row}")
    if not rows or not all(numpy.isfinite([row[3] for row in rows])):
        raise Failure("unparsed", f"{path} holds no voltage, or one that is no number")
    return rows


# Turn one level's voltages into drops from each rail's own level
# The supply is not written out, so it is solved from the voltage and the
# share of the instance that the check names as worst. That instance's
# voltage equals its drop on a ground net.
def level_drops(folder, label):
    rails = read_report(folder)
    tables = {rail: read_table(folder, rail) for rail in rails}
    supplies, grounds = {}, set()
    for rail, figures in rails.items():
        named = [row[3] for row in tables[rail] if row[0] == figures["worst"]]
        if not named or figures["share"] <= 0:
            raise Failure("unparsed", f"{label} {rail}: the worst instance {figures['worst']} is not in the table")
        share = figures["share"] / 100
        if abs(1e3 * max(named) - figures["millivolts"]) <= 0.01 * figures["millivolts"]:
            grounds.add(rail)
            supplies[rail] = max(named) / share
        else:
            supplies[rail] = min(named) / (1 - share)
    powers = [value for rail, value in supplies.items() if rail not in grounds]
    if not powers or not grounds:
        raise Failure("unparsed", f"{label}: the check names no power rail or no ground rail")
    # Take the supply from a power rail, since a ground rail's small voltage
    # gives it to few digits
    supply = max(powers)
    if any(abs(value - supply) > 0.01 * supply for value in supplies.values()):
        raise Failure("unparsed", f"{label}: the rails give different supplies, {supplies}")
    found = {}
    for rail, rows in tables.items():
        level = 0.0 if rail in grounds else supply
        found[rail] = [(name, x, y, abs(volts - level)) for name, x, y, volts in rows]
        worst = max(drop for *_, drop in found[rail])
        # Check the table against the check's own worst figure
        if abs(1e3 * worst - rails[rail]["millivolts"]) > max(0.01, 0.01 * rails[rail]["millivolts"]):
            raise Failure("unparsed", f"{label} {rail}: the table's worst drop {1e3 * worst:.3f} mV differs from the "
                          f"check's {rails[rail]['millivolts']} mV")
    say(f"{label}: supply {supply:.4f} V, worst " +
        ", ".join(f"{rail} {rails[rail]['millivolts']} mV" for rail in sorted(rails)))
    return supply, found


# Font for the scale labels, 3 by 5 dots a glyph
GLYPHS = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001010010010",
    "8": "111101111101111", "9": "111101111001111", ".": "000000000000010", " ": "000000000000000",
    "-": "000000111000000", "m": "000111111101101", "V": "101101101101010", "D": "110101101101110",
    "S": "111100111001111", "u": "000101101101111", "t": "010111010010011", "o": "000111101101111",
    "p": "000111101111100", "b": "100100111101111", "r": "000111100100100", "_": "000000000000111", "a": "000011101101011",
}


def draw_text(image, text, x, y, size=3):
    for character in text:
        dots = GLYPHS.get(character, GLYPHS[" "])
        for index, dot in enumerate(dots):
            if dot == "1":
                row, column = divmod(index, 3)
                image[y + row * size:y + (row + 1) * size, x + column * size:x + (column + 1) * size] = 255
        x += 4 * size


# Colours from dark blue through green to yellow
RAMP = numpy.array([[48, 18, 59], [40, 120, 200], [30, 190, 140], [170, 220, 50], [250, 230, 30], [220, 60, 20]])


def colour(values):
    place = numpy.clip(values, 0, 1) * (len(RAMP) - 1)
    low = numpy.floor(place).astype(int).clip(0, len(RAMP) - 2)
    share = (place - low)[..., None]
    return (RAMP[low] * (1 - share) + RAMP[low + 1] * share).astype(numpy.uint8)


# Draw one panel a rail, each bin the worst drop of the points in it
def panel(points, width_um, height_um, bin_um, zoom, top_mv, title):
    columns_count, rows_count = int(width_um / bin_um) + 1, int(height_um / bin_um) + 1
    worst = numpy.full((rows_count, columns_count), -1.0)
    columns = numpy.clip((numpy.array([p[1] for p in points]) / bin_um).astype(int), 0, columns_count - 1)
    rows = numpy.clip(((height_um - numpy.array([p[2] for p in points])) / bin_um).astype(int), 0, rows_count - 1)
    numpy.maximum.at(worst, (rows, columns), numpy.array([1e3 * p[3] for p in points]))
    worst = numpy.repeat(numpy.repeat(worst, zoom, axis=0), zoom, axis=1)
    height, width = worst.shape
    picture = numpy.full((height, width, 3), 60, numpy.uint8)
    covered = worst >= 0
    picture[covered] = colour(worst[covered] / top_mv)
    label = numpy.zeros((24, width + 80), numpy.uint8)
    draw_text(label, title, 4, 4)
    bar = numpy.zeros((height, 80, 3), numpy.uint8)
    bar[:, 10:30] = colour(numpy.linspace(1, 0, height))[:, None, :]
    ticks = numpy.zeros((height, 80), numpy.uint8)
    draw_text(ticks, f"{top_mv:.2f}", 34, 0, 2)
    draw_text(ticks, "0", 34, max(0, height - 12), 2)
    bar[ticks > 0] = 255
    heading = numpy.repeat(label[:, :, None], 3, axis=2)
    return numpy.vstack([heading, numpy.hstack([picture, bar])])


def write_png(path, picture):
    height, width, _ = picture.shape
    raw = b"".join(b"\x00" + picture[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(raw, 6)) + chunk(b"IEND", b""))


def draw_level(name, found, bin_um, zoom, out):
    panels = []
    xs = [x for points in found.values() for _, x, _, _ in points]
    ys = [y for points in found.values() for _, _, y, _ in points]
    width_um, height_um = max(xs) + 1, max(ys) + 1
    for rail, points in sorted(found.items()):
        top_mv = max(1e-3, 1e3 * max(drop for *_, drop in points))
        panels.append(panel(points, width_um, height_um, bin_um, zoom, top_mv, f"{name} {rail} 0-{top_mv:.2f} mV"))
    width = max(p.shape[1] for p in panels)
    picture = numpy.vstack([numpy.pad(p, ((0, 8), (0, width - p.shape[1]), (0, 0))) for p in panels])
    path = out / f"ir_{name}.png"
    write_png(path, picture)
    say(f"map of {name} written to {path}")


# Judge one rail: the top's worst drop at a partition plus the partition's own
def add_drops(rail, top_points, part_points, supply):
    at_pins = [drop for name, _, _, drop in top_points if name in PARTS]
    missing = [part for part in PARTS if part not in {name for name, *_ in top_points}]
    if missing:
        return [("missing", f"{rail}: the top's table has no voltage at {', '.join(missing)}")]
    top_mv = 1e3 * max(at_pins)
    part_mv = 1e3 * max(drop for *_, drop in part_points)
    share = SCALE * (top_mv + part_mv) / (1e3 * supply) * 100
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"{rail:<5} {top_mv:15.3f} {part_mv:13.3f} {top_mv + part_mv:8.3f} {share:8.2f}  {LIMIT_PCT:.0f}% {verdict}")
    if verdict == "FAIL":
        return [("limit", f"{rail}: {share:.2f}% of {supply:.3f} V at {SCALE} times full load, above {LIMIT_PCT}%")]
    return []


# Judge one rail at the top's own cells, away from the partitions
def top_own(rail, top_points, supply):
    own = [drop for name, _, _, drop in top_points if name not in PARTS]
    if not own:
        return [("missing", f"{rail}: the top's table has no cell of its own")]
    own_mv = 1e3 * max(own)
    share = SCALE * own_mv / (1e3 * supply) * 100
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"{rail:<5} {own_mv:16.3f} {share:8.2f}  {LIMIT_PCT:.0f}% {verdict}")
    if verdict == "FAIL":
        return [("limit", f"{rail}: {share:.2f}% of {supply:.3f} V at the top's own cells at {SCALE} times full load, above {LIMIT_PCT}%")]
    return []


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of the top and a partition added up")
    parser.add_argument("--top", type=Path, default=Path("build/signoff/brt_top"), help="the top's sign-off run")
    parser.add_argument("--part", type=Path, default=Path("build/signoff/brt_part"), help="the partition's sign-off run")
    parser.add_argument("--out", type=Path, default=Path("build/analysis"), help="folder for the maps")
    arguments = parser.parse_args()

    # Read each level and draw its map
    arguments.out.mkdir(parents=True, exist_ok=True)
    failures, levels = [], {}
    for label, name, folder, bin_um, zoom in (("top", "brt_top", arguments.top, 2, 3),
                                              ("partition", "brt_part", arguments.part, 1, 4)):
        say(f"reading {folder}")
        try:
            levels[label] = level_drops(folder, label)
        except Failure as failure:
            failures.append((failure.kind, str(failure)))
            continue
        draw_level(name, levels[label][1], bin_um, zoom, arguments.out)

    # Add the drops of each rail
    if len(levels) == 2:
        (top_supply, top_points), (part_supply, part_points) = levels["top"], levels["partition"]
        if set(top_points) != set(part_points):
            failures.append(("unparsed", f"the levels name different rails: {sorted(top_points)} and {sorted(part_points)}"))
        elif abs(top_supply - part_supply) > 0.005 * top_supply:
            failures.append(("unparsed", f"the levels' supplies differ, {top_supply:.4f} and {part_supply:.4f} V"))
        else:
            print(f"{'rail':<5} {'top at pins mV':>15} {'partition mV':>13} {'sum mV':>8} {'x1.25 %':>8}  limit")
            for rail in sorted(top_points):
                failures += add_drops(rail, top_points[rail], part_points[rail], top_supply)
            print(f"{'rail':<5} {'top own cells mV':>16} {'x1.25 %':>8}  limit")
            for rail in sorted(top_points):
                failures += top_own(rail, top_points[rail], top_supply)

    for kind, text in failures:
        print(f"FAIL {kind}: {text}")
    print(f"RESULT combined IR drop {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
