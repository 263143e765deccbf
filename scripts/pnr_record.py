#!/usr/bin/env python3
"""usage: pnr_record.py --image NAME --lpf LPF --commit COMMIT RUN_DIRECTORY

Writes, on standard output, the Markdown record of one full-size place and
route run: use of the device, achieved frequency of every clock against its
target, hold, the worst path of each clock and whether the bitstream packed.
The directory holds report.json, pnr.log, pnr.status, seconds and
ecppack.status. Any missing file or section stops the script with an error.
"""

import argparse
import os
import sys

from check_timing import check_run, read_lpf_clocks
from routed import clock_key, load_json

RESOURCES = (("TRELLIS_COMB", "LUT cells"), ("TRELLIS_FF", "Flip-flops"), ("TRELLIS_RAMW", "LUT RAM write ports"),
             ("DP16KD", "Block RAM"), ("MULT18X18D", "Multipliers"), ("TRELLIS_IO", "I/O"), ("EHXPLLL", "PLL"))


def read_number(path):
    try:
        with open(path) as handle:
            return int(handle.read().strip())
    except (OSError, ValueError) as error:
        sys.exit(f"pnr_record.py: {path}: {error}")


def path_summary(path):
    """Total, logic and routing delay of a reported path, and its longest net."""
    logic = routing = 0.0
    longest = None
    for step in path["path"]:
        delay = float(step["delay"])
        if step["type"] == "routing":
            routing += delay
            if longest is None or delay > longest[0]:
                longest = (delay, step.get("net", "?"), step["from"]["loc"], step["to"]["loc"])
        else:
            logic += delay
    first, last = path["path"][0]["from"], path["path"][-1]["to"]
    return logic + routing, logic, routing, first, last, longest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--image", required=True)
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("run")
    arguments = parser.parse_args()

    report = load_json(os.path.join(arguments.run, "report.json"))
    clocks, hold, problems = check_run(arguments.run, read_lpf_clocks(arguments.lpf))
    seconds = read_number(os.path.join(arguments.run, "seconds"))
    packed = read_number(os.path.join(arguments.run, "ecppack.status")) == 0
    usage = report.get("utilization")
    paths = report.get("critical_paths")
    if not isinstance(usage, dict) or not isinstance(paths, list):
        sys.exit("pnr_record.py: report.json lacks its utilization or critical_paths section")

    out = [f"# Variant {arguments.image.upper()} at full size, seed and placer as committed", "",
           f"Netlist of commit {arguments.commit}; nextpnr ran {seconds // 60} min {seconds % 60} s "
           f"and {'finished' if 'nextpnr did not finish' not in problems else 'did not finish'}.", "",
           "| Resource | Used | Device | Share |", "|---|---|---|---|"]
    for kind, label in RESOURCES:
        if kind not in usage:
            sys.exit(f"pnr_record.py: no {kind} in the utilization section")
        used, available = usage[kind]["used"], usage[kind]["available"]
        out.append(f"| {label} ({kind}) | {used:,} | {available:,} | {100 * used / available:.0f}% |")

    out += ["", "| Clock | Achieved (MHz) | Target (MHz) | Setup |", "|---|---|---|---|"]
    if not clocks:
        sys.exit("pnr_record.py: no clock in the fmax section")
    for key, achieved, target, met in clocks:
        out.append(f"| {key} | {achieved:.2f} | {target:.2f} | {'met' if met else 'FAILED'} |")
    out += ["", f"Hold violations reported by nextpnr: {hold}.",
            f"Bitstream: {'packs' if packed else 'ecppack FAILED'} (ecppack --compress).", ""]

    out += ["Worst path of each clock (setup):", "", "```"]
    for path in paths:
        start, end = path.get("from", ""), path.get("to", "")
        if start != end or not start.startswith("posedge"):
            continue
        total, logic, routing, first, last, longest = path_summary(path)
        out.append(f"{clock_key(start.split(' ', 1)[1])}: {total:.2f} ns ({logic:.2f} logic, {routing:.2f} routing)")
        out.append(f"  from {first['cell']} {tuple(first['loc'])}")
        out.append(f"  to   {last['cell']} {tuple(last['loc'])}")
        if longest:
            out.append(f"  longest net {longest[1]} {longest[0]:.2f} ns {tuple(longest[2])} -> {tuple(longest[3])}")
    out += ["```", "", "Problems found by the timing check:", ""]
    out += [f"- {problem}" for problem in problems] or ["- none"]
    print("\n".join(out))


if __name__ == "__main__":
    main()
