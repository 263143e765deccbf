#!/usr/bin/env python3
"""usage: release_sim_summary.py --results DIR --logs DIR --started FILE --summary FILE [--build DIR]

Reads the results and logs that make release-sim left and writes one summary
of its five parts. A check passes only if run_check.sh recorded it as passed
and every figure it must give was read from a log written after the start.
"""

import argparse
import glob
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

NUMBER = r"(\d+(?:\.\d+)?)"
SUITE_COUNT = re.compile(r"^(\d+) passed, (\d+) failed$")
FULL_RATE = re.compile(
    rf"^full rate: offered {NUMBER} M rows/s against a line rate of {NUMBER}, taken {NUMBER} M rows/s, "
    rf"(\d+) of (\d+) rows taken, {NUMBER}% hits, (\d+) PAUSE frames, at most (\d+) ports draining at once$")
MERGE = re.compile(
    rf"^{NUMBER} us: flush (\d+) merged (\d+) partials into (\d+) keys, reference (\d+) rows in (\d+) keys$")
MIXED = re.compile(rf"^mixed: (\d+) hits, (\d+) misses, {NUMBER}% combined$")
COVERAGE_TOTAL = re.compile(rf"^total\s+(\d+)\s+(\d+)\s+{NUMBER}%$")
COVERAGE_PASS = re.compile(rf"^PASS coverage: {NUMBER}% of RTL lines from (\d+) tests$")
COVERAGE_FAIL = re.compile(r"^FAIL coverage: .*$")
RUMUR_STATUS = re.compile(r"^\s*No error found\.$")
RUMUR_STATES = re.compile(r"^\s*(\d+) states, (\d+) rules fired in (\d+)s\.$")
FAULT = re.compile(r"^fault (\d+) (caught|not caught)(.*)$")
SBY_DONE = re.compile(r"^SBY .*\[(.+)\] DONE \((\w+), rc=(\d+)\)$")
MODEL_FAULTS = re.compile(r"^\w+_FAULTS := ([\d ]+)$")

PARTS = [
    ("fullrate", "full-rate runs"),
    ("coverage", "line coverage"),
    ("netlist", "netlist smoke test"),
    ("fourstate", "four-state run"),
    ("model", "protocol models and proofs"),
]

# figures that a netlist test must print besides its result
NETLIST_FIGURES = {"mixed_70": ("merge", "mixed")}


class Check:
    def __init__(self, name, part):
        self.name = name
        self.part = part
        self.state = None
        self.seconds = 0
        self.figures = []
        self.problems = []

    @property
    def passed(self):
        return self.state is True and not self.problems


class Run:
    def __init__(self, results, logs, started, build):
        self.results = results
        self.logs = logs
        self.build = build
        self.started = os.path.getmtime(started)
        self.checks = []

    def check(self, name, part):
        check = Check(name, part)
        self.checks.append(check)
        for state, suffix in ((True, "pass"), (False, "fail")):
            path = os.path.join(self.results, f"{name}.{suffix}")
            if os.path.isfile(path):
                check.state = state
                check.seconds = int(open(path).read().split()[0])
        if check.state is None:
            check.problems.append("did not run")
        elif not check.state:
            check.problems.append("failed")
        return check

    # lines of a log written during this run, or None with the reason noted
    def lines(self, check, path):
        if not os.path.isfile(path):
            check.problems.append(f"no log {os.path.relpath(path)}")
            return None
        if os.path.getmtime(path) < self.started:
            check.problems.append(f"{os.path.relpath(path)} is older than the start of the run")
            return None
        with open(path, errors="replace") as handle:
            return [line.rstrip("\n") for line in handle]

    def check_log(self, check):
        if check.state is None:
            return None
        return self.lines(check, os.path.join(self.logs, f"{check.name}.log"))

    def seconds(self, part, extra=()):
        names = {check.name for check in self.checks if check.part == part} | set(extra)
        total = 0
        for name in names:
            for suffix in ("pass", "fail"):
                path = os.path.join(self.results, f"{name}.{suffix}")
                if os.path.isfile(path):
                    total += int(open(path).read().split()[0])
        return total


def last_match(pattern, lines):
    found = None
    for line in lines or []:
        match = pattern.match(line)
        if match:
            found = match
    return found


def group(number):
    number = float(number)
    return f"{number:,.0f}" if number.is_integer() else f"{number:,}"


def keys(count):
    return f"{group(count)} key" if int(count) == 1 else f"{group(count)} keys"


def test_list(path, variant):
    tests = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 2 and not fields[0].startswith("#") and variant in fields[1]:
                tests.append(fields[0])
    return tests


def suite_count(check, lines, expected):
    match = last_match(SUITE_COUNT, lines)
    if not match:
        check.problems.append("no line 'N passed, N failed' in the suite log")
        return
    passed, failed = int(match.group(1)), int(match.group(2))
    if passed != expected or failed:
        check.problems.append(f"{passed} passed, {failed} failed of {expected} tests in the list")


# full-rate runs: rates, hits, PAUSE and merge of each test in the list
def fullrate(run, variant):
    check = run.check(f"fullrate-{variant}", "fullrate")
    tests = test_list(os.path.join(ROOT, "tests/cases/fullrate_tests.txt"), variant)
    suite = run.check_log(check)
    if suite is not None:
        suite_count(check, suite, len(tests))
    for test in tests:
        lines = run.lines(check, os.path.join(run.build, "tb/logs", variant, f"{test}.log"))
        if lines is None:
            continue
        rate = last_match(FULL_RATE, lines)
        merge = last_match(MERGE, lines)
        if f"PASS {test}" not in lines:
            check.problems.append(f"{test}: no PASS line")
        if not rate:
            check.problems.append(f"{test}: no full rate line")
        if not merge:
            check.problems.append(f"{test}: no merge line")
        elif merge.group(4) != merge.group(6):
            check.problems.append(f"{test}: {merge.group(4)} keys merged, {merge.group(6)} in the reference")
        if rate and merge:
            offered, _, taken, rows_taken, rows, hits, pause, ports = rate.groups()
            check.figures.append(
                f"{test}: offered {offered}, taken {taken} M rows/s, {group(rows_taken)} of {group(rows)} rows "
                f"taken, {hits}% combined, {pause} PAUSE frames, {ports} ports draining at once, "
                f"{group(merge.group(3))} partials merged into {keys(merge.group(4))} as in the reference")


# coverage runs: every CI test of the variant passes and leaves data
def coverage_suite(run, variant):
    check = run.check(f"coverage-{variant}", "coverage")
    expected = len(test_list(os.path.join(ROOT, "tests/cases/ci_tests.txt"), variant))
    lines = run.check_log(check)
    if lines is not None:
        suite_count(check, lines, expected)
        if not check.problems:
            check.figures.append(f"{expected} of {expected} CI tests passed")


# coverage report: the report's own verdict on its minimum, and the number
# of tests it read against the list, which the report does not compare
def coverage_report(run, name, variants):
    check = run.check(name, "coverage")
    expected = sum(len(test_list(os.path.join(ROOT, "tests/cases/ci_tests.txt"), v)) for v in variants)
    lines = run.check_log(check)
    if lines is None:
        return
    total = last_match(COVERAGE_TOTAL, lines)
    verdict = last_match(COVERAGE_PASS, lines)
    refused = last_match(COVERAGE_FAIL, lines)
    if refused:
        check.problems.append(refused.group(0))
    elif not verdict:
        check.problems.append("no PASS coverage line")
    if not total:
        check.problems.append("no total line")
    if verdict and int(verdict.group(2)) != expected:
        check.problems.append(f"data of {verdict.group(2)} tests, {expected} in the list")
    if total:
        lines_total, lines_hit, percent = total.groups()
        tests = f" from {verdict.group(2)} tests" if verdict else ""
        check.figures.append(f"{percent}% of {group(lines_total)} RTL lines hit ({group(lines_hit)}){tests}")


def netlist(run, image):
    check = run.check(f"netlist-smoke-{image}", "netlist")
    if check.state is None:
        failed = sorted(os.path.basename(path)[:-5] for path in glob.glob(os.path.join(run.results, "*.fail"))
                        if os.path.basename(path).startswith(("synth-", "shell-io-")))
        if failed:
            check.problems.append("synthesis failed: " + ", ".join(failed))
    lines = run.check_log(check)
    if lines is None:
        return
    built = last_match(re.compile(rf"^netlist_{image}: built in (\d+) s$"), lines)
    result = last_match(re.compile(rf"^PASS netlist_{image}: (\S+) in (\d+) s$"), lines)
    failure = last_match(re.compile(rf"^FAIL netlist_{image}: .*$"), lines)
    if failure:
        check.problems.append(failure.group(0))
    if not built:
        check.problems.append("no build time")
    if not result:
        check.problems.append("no PASS line")
    if not built or not result:
        return
    test, seconds = result.groups()
    figure = f"{test}, built in {built.group(1)} s, run in {seconds} s"
    needed = NETLIST_FIGURES.get(test, ())
    if needed:
        test_lines = run.lines(check, os.path.join(run.build, "tb/netlist", image, f"{test}.log"))
        if test_lines is None:
            return
        merge = last_match(MERGE, test_lines)
        mixed = last_match(MIXED, test_lines)
        if "merge" in needed:
            if not merge:
                check.problems.append(f"{test}: no merge line")
            elif merge.group(4) != merge.group(6):
                check.problems.append(f"{test}: {merge.group(4)} keys merged, {merge.group(6)} in the reference")
            else:
                figure += f", {group(merge.group(3))} partials merged into {keys(merge.group(4))} as in the reference"
        if "mixed" in needed:
            if not mixed:
                check.problems.append(f"{test}: no combining line")
            else:
                figure += f", {mixed.group(3)}% combined"
    check.figures.append(figure)


def fourstate(run, variant):
    check = run.check(f"fourstate-{variant}", "fourstate")
    lines = run.check_log(check)
    if lines is None:
        return
    if f"PASS four_state_{variant}" in lines:
        check.figures.append("no unknown control output after reset")
    else:
        check.problems.append(f"no line PASS four_state_{variant}")


# the planted unknown must be reported, and its report is the figure
def fourstate_planted(run):
    check = run.check("fourstate-planted", "fourstate")
    lines = run.check_log(check)
    if lines is None:
        return
    report = last_match(re.compile(r"^FAIL four_state_G: (.+)$"), lines)
    if report:
        check.figures.append(f"forced unknown reported: {report.group(1)}")
    else:
        check.problems.append("no report of the forced unknown")


def model(run):
    check = run.check("model", "model")
    lines = run.check_log(check)
    if lines is None:
        return
    for source in sorted(glob.glob(os.path.join(ROOT, "model/*.m"))):
        name = os.path.basename(source)[:-2]
        verifier = run.lines(check, os.path.join(run.build, "flow/model", f"{name}.log"))
        if verifier is None:
            continue
        states = last_match(RUMUR_STATES, verifier)
        if not last_match(RUMUR_STATUS, verifier):
            check.problems.append(f"{name}: no 'No error found'")
        elif not states:
            check.problems.append(f"{name}: no state count")
        else:
            check.figures.append(f"{name}: no error in {group(states.group(1))} states, {states.group(3)} s")

    expected = 0
    with open(os.path.join(ROOT, "model/Makefile")) as handle:
        for line in handle:
            match = MODEL_FAULTS.match(line.strip())
            if match:
                expected += len(match.group(1).split())
    faults = [FAULT.match(line) for line in lines if FAULT.match(line)]
    caught = sum(1 for fault in faults if fault.group(2) == "caught")
    if caught != expected or len(faults) != expected:
        check.problems.append(f"{caught} planted faults caught, {len(faults)} reported, {expected} planted")
    else:
        check.figures.append(f"{caught} of {expected} planted faults caught")

    tasks = [SBY_DONE.match(line) for line in lines if SBY_DONE.match(line)]
    if not tasks:
        check.problems.append("no proof task result")
    for task in tasks:
        if task.group(2) != "PASS":
            check.problems.append(f"{os.path.basename(task.group(1))}: {task.group(2)}")
    passed = [os.path.basename(task.group(1)) for task in tasks if task.group(2) == "PASS"]
    if passed:
        check.figures.append("proof and cover tasks passed: " + ", ".join(passed))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--started", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--build", default=os.path.join(ROOT, "build"), help="folder of the test and model logs")
    arguments = parser.parse_args()

    run = Run(arguments.results, arguments.logs, arguments.started, arguments.build)
    for variant in "AB":
        fullrate(run, variant)
    for variant in "AB":
        coverage_suite(run, variant)
    for variant in "AB":
        coverage_report(run, f"coverage-report-{variant}", variant)
    coverage_report(run, "coverage-report", "AB")
    for image in ("golden", "a", "b"):
        netlist(run, image)
    for variant in "ABG":
        fourstate(run, variant)
    fourstate_planted(run)
    model(run)

    out = []
    for part, title in PARTS:
        checks = [check for check in run.checks if check.part == part]
        synthesis = []
        if part == "netlist":
            synthesis = [os.path.basename(path).rsplit(".", 1)[0] for path in
                         glob.glob(os.path.join(run.results, "synth-*")) + glob.glob(os.path.join(run.results, "shell-io-*"))]
        state = "PASS" if all(check.passed for check in checks) else "FAIL"
        out.append(f"{title}: {state}, {run.seconds(part, synthesis)} s")
        for check in checks:
            out.append(f"  {'PASS' if check.passed else 'FAIL'}  {check.name}  {check.seconds} s")
            for figure in check.figures:
                out.append(f"        {figure}")
            for problem in check.problems:
                out.append(f"        problem: {problem}")
        out.append("")
    passed = sum(1 for check in run.checks if check.passed)
    out.append(f"{passed} passed, {len(run.checks) - passed} failed")

    with open(arguments.summary, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print("\n".join(out))
    return 0 if passed == len(run.checks) else 1


if __name__ == "__main__":
    sys.exit(main())
