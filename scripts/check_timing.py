#!/usr/bin/env python3
"""usage: check_timing.py [--committed SEED] [--lpf LPF] [--minimum IMAGE:CLOCK=MHZ]... [--table FILE]
                       [--utilisation FILE] IMAGE/SEED...

Each directory holds report.json, pnr.log and pnr.status of one nextpnr run.
nextpnr 0.11 reports hold violations only in its log, not in the JSON report.
--minimum sets a bar above the constraint for one clock of one image (for
example golden:sdram_clk=131.41); a clock it names that the run lacks fails.
"""

import argparse
import os
import re
import sys

from routed import clock_key, load_json

# nextpnr applies this target to a clock without a constraint when --freq is not given
DEFAULT_TARGET_MHZ = 12.0

CONSTRAINED = re.compile(r"constraining clock net '([^']+)' to ([\d.]+) MHz")
DERIVED = re.compile(r"Derived frequency constraint of ([\d.]+) MHz for net (\S+)")
UTILISATION = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B", "TRELLIS_IO")
HOLD_COUNT = re.compile(r"^Info: (\d+) Hold/min time violations")
ROUTER_DONE = re.compile(r"^Info: Router[12] time ")
MAX_FREQUENCY = re.compile(r"^(Info|ERROR|Warning): Max frequency for clock ")
HOLD_PATH = re.compile(r"^(ERROR|Warning): Hold/min time violation for (clock|path) (.*):\s*$")
GLOBAL_ROUTE = re.compile(r"routing clock net (\S+) using global (\d+)")
LPF_FREQUENCY = re.compile(r'^\s*FREQUENCY\s+(NET|PORT)\s+"([^"]+)"\s+([\d.]+)\s*MHZ\s*;', re.IGNORECASE)


def read_lpf_clocks(path):
    clocks = {}
    with open(path) as handle:
        for line in handle:
            match = LPF_FREQUENCY.match(line)
            if match:
                clocks[match.group(2)] = float(match.group(3))
    if not clocks:
        sys.exit(f"check_timing.py: no FREQUENCY constraint in {path}")
    return clocks


def check_run(directory, lpf_clocks):
    problems = []
    report = load_json(os.path.join(directory, "report.json"))
    log_path = os.path.join(directory, "pnr.log")
    try:
        with open(log_path, errors="replace") as handle:
            log = handle.read().splitlines()
    except OSError as error:
        sys.exit(f"check_timing.py: {error}")

    if not any("Program finished normally" in line or "errors" in line for line in log[-5:]):
        problems.append("nextpnr did not finish")
    if not any(line.startswith("Info: Routing complete") for line in log):
        problems.append("routing did not complete")

    constrained = {}
    for line in log:
        match = CONSTRAINED.search(line)
        if match:
            constrained[match.group(1)] = float(match.group(2))
        match = DERIVED.search(line)
        if match:
            constrained[match.group(2)] = float(match.group(1))
    for net, frequency in (lpf_clocks or {}).items():
        if net not in constrained:
            problems.append(f"constraint on {net} ({frequency} MHz) was not applied")

    # nextpnr leaves a clock on general routing, with no message, when the
    # eight global networks that reach fabric inputs are taken
    on_global = {clock_key(match.group(1)) for match in map(GLOBAL_ROUTE.search, log) if match}
    if not on_global:
        problems.append("no clock was routed on a global network")
    for net in (lpf_clocks or {}):
        if net not in on_global:
            problems.append(f"clock {net} is not routed on a global network")

    fmax = report.get("fmax")
    if not isinstance(fmax, dict) or not fmax:
        problems.append("report has no fmax section")
        fmax = {}
    clocks = []
    for name, figures in sorted(fmax.items()):
        try:
            achieved, target = float(figures["achieved"]), float(figures["constraint"])
        except (KeyError, TypeError, ValueError):
            problems.append(f"cannot parse fmax of {name}")
            continue
        key = clock_key(name)
        if key not in constrained:
            problems.append(f"clock {name} is unconstrained" +
                            (" (nextpnr default target)" if target == DEFAULT_TARGET_MHZ else ""))
        # a period is kept in whole picoseconds, so the target can differ from
        # the constraint in the fourth digit
        elif abs(constrained[key] - target) > 0.002 * target:
            problems.append(f"clock {name} timed at {target} MHz, constrained to {constrained[key]} MHz")
        met = achieved >= target
        if not met:
            problems.append(f"clock {name} reaches {achieved:.2f} MHz of {target:.2f} MHz")
        clocks.append((key, achieved, target, met))

    # nextpnr names hold violations only when there are some, so the final
    # timing report after routing must be present for a clean log to count
    routed_at = [index for index, line in enumerate(log) if ROUTER_DONE.match(line)]
    if not routed_at:
        problems.append("no router finish line in the log, hold not analysed")
    elif not any(MAX_FREQUENCY.match(line) for line in log[routed_at[-1]:]):
        problems.append("no timing report after routing in the log, hold not analysed")

    hold = 0
    hold_paths = []
    for line in log:
        match = HOLD_COUNT.match(line)
        if match:
            hold = max(hold, int(match.group(1)))
        match = HOLD_PATH.match(line)
        if match:
            hold_paths.append(match.group(3))
    if hold_paths and not hold:
        problems.append("hold violation paths listed without a count")
        hold = len(hold_paths)
    if hold:
        problems.append(f"{hold} hold violation(s), first {hold_paths[:3]}")

    status_path = os.path.join(directory, "pnr.status")
    try:
        with open(status_path) as handle:
            status = int(handle.read().strip())
    except (OSError, ValueError):
        problems.append(f"no exit status in {status_path}")
        status = None
    if status and not problems:
        problems.append(f"nextpnr exited with {status} for a reason the check does not know")
    return clocks, hold, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--committed", help="seed directory name of the committed seed, for example seed1")
    parser.add_argument("--lpf")
    parser.add_argument("--table")
    parser.add_argument("--utilisation")
    parser.add_argument("--minimum", action="append", default=[])
    parser.add_argument("runs", nargs="+")
    arguments = parser.parse_args()

    minimums = {}
    for item in arguments.minimum:
        match = re.fullmatch(r"([\w-]+):(\w+)=([\d.]+)", item)
        if not match:
            sys.exit(f"check_timing.py: expected IMAGE:CLOCK=MHZ, got {item!r}")
        minimums.setdefault(match.group(1), []).append((match.group(2), float(match.group(3))))

    lpf_clocks = read_lpf_clocks(arguments.lpf) if arguments.lpf else None
    images = {}
    lines = ["| Image | Seed | Clock | Fmax (MHz) | Target (MHz) | Setup | Hold violations |",
             "|---|---|---|---|---|---|---|"]
    usage = ["| Image | Seed | " + " | ".join(UTILISATION) + " |", "|---|---|" + "---|" * len(UTILISATION)]
    for directory in arguments.runs:
        seed = os.path.basename(os.path.normpath(directory))
        image = os.path.basename(os.path.dirname(os.path.normpath(directory)))
        clocks, hold, problems = check_run(directory, lpf_clocks)
        for clock, bar in minimums.get(image, []):
            found = [achieved for key, achieved, _, _ in clocks if key == clock]
            if not found:
                problems.append(f"clock {clock} of the {bar} MHz bar not in the report")
            elif found[0] < bar:
                problems.append(f"clock {clock} reaches {found[0]:.2f} MHz, below the bar of {bar} MHz")
        figures = load_json(os.path.join(directory, "report.json")).get("utilization", {})
        usage.append(f"| {image} | {seed} | " + " | ".join(
            "{used}/{available}".format(**figures[kind]) if kind in figures else "-" for kind in UTILISATION) + " |")
        images.setdefault(image, {})[seed] = not problems
        for key, achieved, target, met in clocks:
            lines.append(f"| {image} | {seed} | {key} | {achieved:.2f} | {target:.2f} | "
                         f"{'met' if met else 'FAILED'} | {hold} |")
        for problem in problems:
            print(f"{image} {seed}: {problem}")
        print(f"{image} {seed}: {'meets timing' if not problems else 'FAILS'}")

    failures = []
    for image, seeds in sorted(images.items()):
        committed = arguments.committed or sorted(seeds)[0]
        if committed not in seeds:
            failures.append(f"{image}: committed seed {committed} was not run")
            continue
        others = [seed for seed in seeds if seed != committed]
        if not seeds[committed]:
            failures.append(f"{image}: fails on the committed seed {committed}")
        if others and not any(seeds[seed] for seed in others):
            failures.append(f"{image}: fails on every other seed ({', '.join(others)})")

    if arguments.table:
        with open(arguments.table, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    if arguments.utilisation:
        with open(arguments.utilisation, "w") as handle:
            handle.write("\n".join(usage) + "\n")
    for failure in failures:
        print(failure)
    if failures:
        sys.exit("check_timing.py: timing not met")


if __name__ == "__main__":
    main()
