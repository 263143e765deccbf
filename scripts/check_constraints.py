#!/usr/bin/env python3
"""usage: check_constraints.py --lpf LPF --clocks CSV --settings MK --specification RST"""

import argparse
import csv
import json
import re
import sys

IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA756"
DEVICE_FLAGS = ["--85k", "--package", PACKAGE, "--speed", "8"]

# bank voltages of the board
BANK_STANDARDS = {0: "LVCMOS33", 2: "LVCMOS33", 3: "LVCMOS33", 4: "LVCMOS33", 6: "LVCMOS25", 7: "LVCMOS25"}

STATEMENT = re.compile(r"^\s*(\w+)\b(.*);\s*$")
FREQUENCY = re.compile(r'^\s*(NET|PORT)\s+"([^"]+)"\s+([\d.]+)\s*MHZ\s*$', re.IGNORECASE)
LOCATE = re.compile(r'^\s*COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*$', re.IGNORECASE)
IOBUF = re.compile(r'^\s*PORT\s+"([^"]+)"\s+(.*)$', re.IGNORECASE)


def read_lpf(path, problems):
    frequencies, sites, standards = {}, {}, {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#")[0].split("//")[0].strip()
            if not text:
                continue
            match = STATEMENT.match(text)
            if not match:
                problems.append(f"{path}:{number}: cannot parse {text!r}")
                continue
            keyword, rest = match.group(1).upper(), match.group(2)
            if keyword == "FREQUENCY":
                found = FREQUENCY.match(rest)
                if not found:
                    problems.append(f"{path}:{number}: cannot parse frequency {rest!r}")
                    continue
                frequencies[f"{found.group(1).lower()} {found.group(2)}"] = float(found.group(3))
            elif keyword == "LOCATE":
                found = LOCATE.match(rest)
                if not found:
                    problems.append(f"{path}:{number}: cannot parse location {rest!r}")
                    continue
                sites[found.group(1)] = found.group(2)
            elif keyword == "IOBUF":
                found = IOBUF.match(rest)
                if not found:
                    problems.append(f"{path}:{number}: cannot parse I/O buffer {rest!r}")
                    continue
                for setting in found.group(2).split():
                    name, _, value = setting.partition("=")
                    if name.upper() == "IO_TYPE":
                        standards[found.group(1)] = value.upper()
            elif keyword in ("BLOCK", "SYSCONFIG", "BANK", "USERCODE"):
                continue
            else:
                problems.append(f"{path}:{number}: statement {keyword} is not checked")
    return frequencies, sites, standards


def read_banks():
    with open(IODB) as handle:
        database = json.load(handle)
    banks = {(pio["col"], pio["row"], pio["pio"]): pio["bank"] for pio in database["pio_metadata"]}
    return {pin: banks.get((site["col"], site["row"], site["pio"]))
            for pin, site in database["packages"][PACKAGE].items()}


# The clock rows of the specification's target table. A clock whose basis
# names the figure it is timed at (the receive clocks, timed at the top of
# their tolerance) is held to that figure instead of the nominal value.
TARGET_ROW = re.compile(r"^(\w+)(\[0\.\.(\d)\])?\s{2,}([\d.]+) MHz\b.*?\s{2,}(.*)$")
TIMED_AT = re.compile(r"timed at ([\d.]+) MHz")


def read_targets(path, problems):
    targets = {}
    with open(path) as handle:
        lines = handle.read().split("\n")
    try:
        start = lines.index("Targets") + 2
        table = [index for index in range(start, len(lines)) if lines[index].startswith("====")]
        rows = lines[table[1] + 1:table[2]]
    except (ValueError, IndexError):
        problems.append(f"{path}: no target table under the heading Targets")
        return targets
    for row in rows:
        match = TARGET_ROW.match(row)
        if not match:
            continue
        name, last, mhz, basis = match.group(1), match.group(3), float(match.group(4)), match.group(5)
        timed = TIMED_AT.search(basis)
        if timed:
            mhz = float(timed.group(1))
        for index in range(int(last) + 1) if last else [None]:
            targets[name if index is None else f"{name}{index}"] = mhz
    if not targets:
        problems.append(f"{path}: no clock rows in the target table")
    return targets


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*([A-Z_]+)\s*:?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--specification", required=True)
    arguments = parser.parse_args()
    problems = []

    frequencies, sites, standards = read_lpf(arguments.lpf, problems)
    with open(arguments.clocks, newline="") as handle:
        plan = list(csv.DictReader(handle))
    if not plan:
        problems.append(f"{arguments.clocks}: empty clock plan")
    planned = {}
    for clock in plan:
        if clock["constraint"] != "derived":
            planned[clock["constraint"]] = float(clock["mhz"])
    for target, mhz in planned.items():
        if target not in frequencies:
            problems.append(f"no FREQUENCY for {target} ({mhz} MHz)")
        elif abs(frequencies[target] - mhz) > 1e-6:
            problems.append(f"{target} constrained to {frequencies[target]} MHz, planned {mhz} MHz")
    for target in sorted(set(frequencies) - set(planned)):
        problems.append(f"{target} has a FREQUENCY that is not in the clock plan")

    targets = read_targets(arguments.specification, problems)
    for clock in plan:
        if clock["clock"] not in targets:
            problems.append(f"{clock['clock']} has no target in the specification")
        elif abs(targets[clock["clock"]] - float(clock["mhz"])) > 1e-6:
            problems.append(f"{clock['clock']} planned at {clock['mhz']} MHz, the specification's target is "
                            f"{targets[clock['clock']]} MHz")

    banks = read_banks()
    for port, site in sorted(sites.items()):
        bank = banks.get(site)
        if bank is None:
            problems.append(f"{port}: site {site} is not a pin of {PACKAGE}")
            continue
        expected = BANK_STANDARDS.get(bank)
        if expected is None:
            problems.append(f"{port}: bank {bank} carries no signal on this board")
        elif port not in standards:
            problems.append(f"{port}: no IO_TYPE")
        elif standards[port] != expected:
            problems.append(f"{port}: {standards[port]} in bank {bank}, which runs at {expected}")
    for port in sorted(set(standards) - set(sites)):
        problems.append(f"{port}: IO_TYPE without a location")

    settings = read_settings(arguments.settings)
    if settings.get("DEVICE_FLAGS", "").split() != DEVICE_FLAGS:
        problems.append(f"device settings {settings.get('DEVICE_FLAGS')!r}, the part needs {' '.join(DEVICE_FLAGS)!r}")
    if "-nowidelut" not in settings.get("SYNTH_FLAGS", "").split():
        problems.append("synthesis runs without -nowidelut")
    if settings.get("PLACER") != "static":
        problems.append(f"placer {settings.get('PLACER')!r}, the flow is sized for the static placer")

    print(f"{len(frequencies)} clock constraints against {len(targets)} specified targets, {len(sites)} pins, "
          f"{len(standards)} I/O standards checked")
    for problem in problems:
        print(f"problem: {problem}")
    if problems:
        sys.exit("check_constraints.py: constraints do not match the plan")


if __name__ == "__main__":
    main()
