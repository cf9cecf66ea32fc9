#!/usr/bin/env python3
# Four-state reset check
import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = "tests/xcheck_tb.sv"
MODELS = ["rtl/models/fakeram7_64x256.sv", "rtl/models/fakeram_256x64.sv"]
COMPILE_SECONDS = 120
RUN_SECONDS = 120

# Every flop starts at X, then again with the reset pipeline starting in reset
SCENARIOS = [("plain", []), ("reset-low", ["+reset_flops_low"])]

# Icarus 13 cannot select a bit of a packed-array element under a variable
# index in a condition, so the edge finder is compiled from a copy in which
# these two selects are written as shifts with the same four-state result.
EDGE_FILE = "rtl/brt_edge.sv"
EDGE_REWRITES = [("left[d][4]", "(left[d] >> 4)"), ("right[d][4]", "(right[d] >> 4)")]

# Lines the simulator may print besides the bench's own
FINISH_LINE = re.compile(r"^\S+:\d+: \$finish called at \d+ \(\d+\w+\)$")
SUMMARY_LINE = re.compile(r"^xcheck: (\d+) X on control outputs, (\d+) wrong values, "
                          r"(\d+) clock gates with an X enable$")
COMPILE_ERROR = re.compile(r": (syntax )?error|error\(s\)|^I give up")
CONSTANT_SELECT = "sorry: constant selects in always_* processes are not fully supported"


class CheckError(Exception):
    pass


def say(text):
    print(f"xcheck: {text}", flush=True)


def module_of(path):
    with open(path) as source:
        match = re.search(r"^\s*module\s+(\w+)", source.read(), re.MULTILINE)
    if not match:
        raise CheckError(f"no module in {path}")
    return match.group(1)


def sources(out, case):
    with open(os.path.join(ROOT, "designs/brt_top.json")) as handle:
        files = json.load(handle)["files"]
    if EDGE_FILE not in files:
        raise CheckError(f"{EDGE_FILE} is not in the file list")

    # Write the edge finder's copy for Icarus
    with open(os.path.join(ROOT, EDGE_FILE)) as handle:
        text = handle.read()
    for old, new in EDGE_REWRITES:
        count = text.count(old)
        if count != 1:
            raise CheckError(f"{EDGE_FILE}: expected one '{old}' to rewrite for Icarus, found {count}")
        text = text.replace(old, new)
    edge_copy = os.path.join(out, "brt_edge.sv")
    with open(edge_copy, "w") as handle:
        handle.write(text)
    files = [edge_copy if path == EDGE_FILE else os.path.join(ROOT, path) for path in files]

    # Put a bad input in place of the module it patches
    if case:
        module = module_of(case)
        original = os.path.join(ROOT, "rtl", f"{module}.sv")
        if module == "brt_edge":
            original = edge_copy
        if original not in files:
            raise CheckError(f"{case} patches {module}, which is not in the file list")
        files[files.index(original)] = os.path.abspath(case)
        say(f"{module} taken from {os.path.relpath(case, ROOT)}")

    return files + [os.path.join(ROOT, path) for path in MODELS] + [os.path.join(ROOT, BENCH)]


def compile_bench(out, files):
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} not found")
    image = os.path.join(out, "xcheck.vvp")
    log = os.path.join(out, "compile.log")
    command = ["iverilog", "-g2012", "-o", image, "-s", "xcheck_tb"] + files
    say(f"compiling {len(files)} files with iverilog")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=COMPILE_SECONDS)
    except subprocess.TimeoutExpired:
        raise CheckError(f"compile timed out after {COMPILE_SECONDS} s")
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    lines = (result.stdout + result.stderr).splitlines()
    errors = [line for line in lines if COMPILE_ERROR.search(line)]

    # Only this note of an unsupported construct is known to leave the behaviour alone
    errors += [line for line in lines if "sorry:" in line and CONSTANT_SELECT not in line]
    if result.returncode != 0 or errors or not os.path.exists(image):
        for line in errors[:10]:
            print(line)
        raise CheckError(f"compile failed (exit {result.returncode}, log {os.path.relpath(log, ROOT)})")
    selects = sum(1 for line in lines if CONSTANT_SELECT in line)
    say(f"compiled, {selects} notes on constant selects in always_* processes")
    return image


def simulate(out, image, scenario, plusargs, seconds):
    log_path = os.path.join(out, f"sim_{scenario}.log")
    say(f"simulating the {scenario} start, log {os.path.relpath(log_path, ROOT)}")
    lines = []
    start = time.monotonic()
    process = subprocess.Popen(["vvp", "-n", image] + plusargs, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                               text=True, cwd=out)

    # Kill a run that outlives its time, silent or not
    timer = threading.Timer(seconds, process.kill)
    timer.start()
    with open(log_path, "w") as log:
        for line in process.stdout:
            line = line.rstrip("\n")
            log.write(line + "\n")
            lines.append(line)
            print(f"  [{scenario}] {line}", flush=True)
    status = process.wait()
    timed_out = not timer.is_alive()
    timer.cancel()
    say(f"{scenario} start took {time.monotonic() - start:.1f} s")
    return status, lines, timed_out


def judge(status, lines, timed_out, seconds):
    if timed_out:
        return [f"timed out after {seconds} s"]
    problems = []
    if status != 0:
        problems.append(f"vvp exited with {status}")
    unparsed = [line for line in lines if not line.startswith("xcheck: ") and not FINISH_LINE.match(line)]
    if unparsed:
        problems.append(f"{len(unparsed)} unparsed simulator lines, first: {unparsed[0]}")
    if "xcheck: end of simulation" not in lines:
        problems.append("the simulation ended early")
    summary = [SUMMARY_LINE.match(line) for line in lines if SUMMARY_LINE.match(line)]
    if len(summary) != 1:
        problems.append("no summary from the bench")
    else:
        unknown, wrong, gates = (int(number) for number in summary[0].groups())
        if unknown:
            problems.append(f"{unknown} X on control outputs")
        if wrong:
            problems.append(f"{wrong} wrong values")
        if gates:
            problems.append(f"{gates} clock-gate edges with an X enable")
    if not problems and "xcheck: bench PASS" not in lines:
        problems.append("the bench reported no pass")
    return problems


def run(out, case=None, seconds=RUN_SECONDS):
    os.makedirs(out, exist_ok=True)
    problems = []
    output = []
    try:
        files = sources(out, case)
        image = compile_bench(out, files)
    except CheckError as error:
        return [str(error)], output

    # Run both starts side by side
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(SCENARIOS)) as pool:
        runs = [(scenario, pool.submit(simulate, out, image, scenario, plusargs, seconds))
                for scenario, plusargs in SCENARIOS]
        for scenario, future in runs:
            status, lines, timed_out = future.result()
            problems += [f"{scenario} start: {problem}" for problem in judge(status, lines, timed_out, seconds)]
            output += lines
    return problems, output


def selftest(out):
    cases = sorted(name for name in os.listdir(os.path.join(ROOT, "tests/cases"))
                   if name.startswith("xcheck_") and name.endswith(".sv"))
    if not cases:
        say("selftest FAIL: no bad inputs in tests/cases")
        return 1
    failed = 0
    for name in cases:
        path = os.path.join(ROOT, "tests/cases", name)
        with open(path) as handle:
            match = re.search(r"^// Expected X: (\S+)", handle.read(), re.MULTILINE)
        if not match:
            say(f"selftest: {name} names no expected X")
            failed += 1
            continue
        port = match.group(1)
        say(f"selftest: {name}, expecting X on {port}")
        problems, lines = run(os.path.join(out, os.path.splitext(name)[0]), path)
        found = any(line.startswith(f"xcheck: X on {port} ") for line in lines)
        if problems and found:
            say(f"selftest: {name} detected ({port})")
        else:
            say(f"selftest: {name} NOT detected ({'; '.join(problems) or 'check passed'})")
            failed += 1
    say(f"selftest {'PASS' if failed == 0 else 'FAIL'}: {len(cases) - failed} of {len(cases)} bad inputs detected")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of brt_top's control outputs through reset")
    parser.add_argument("--case", help="patched copy of one module to compile in place of the original")
    parser.add_argument("--selftest", action="store_true", help="run every bad input in tests/cases, each must fail")
    parser.add_argument("--seconds", type=float, default=RUN_SECONDS, help="time limit of each simulation")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/xcheck"), help="work folder")
    arguments = parser.parse_args()
    arguments.out = os.path.abspath(arguments.out)

    if arguments.selftest:
        return selftest(os.path.join(arguments.out, "selftest"))

    out = os.path.join(arguments.out, "case" if arguments.case else "design")
    problems, _ = run(out, arguments.case, arguments.seconds)
    if problems:
        say(f"FAIL: {'; '.join(problems)}")
        return 1
    say("PASS: no control output unknown through reset, idle and the AHB accesses")
    return 0


if __name__ == "__main__":
    sys.exit(main())
