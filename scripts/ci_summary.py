#!/usr/bin/env python3
"""usage: ci_summary.py --results DIR --expect NAMES --mutants CSV --known FILE --logs DIR

A check that left no result counts as failed. A known miss still counts as
failed but does not fail CI, and a known miss that passes does.
"""

import argparse
import csv
import os
import re
import sys

TEST_LINE = re.compile(r"^(PASS|FAIL) ([^\s:]+)")


def read_known(path):
    known = {}
    if not os.path.isfile(path):
        return known
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split(None, 1)
            if len(fields) < 2:
                sys.exit(f"{path}:{number}: a known miss needs a name and a reason")
            known[fields[0]] = fields[1]
    return known


def read_mutants(path):
    if not os.path.isfile(path):
        sys.exit(f"ci_summary.py: mutation table {path} is missing")
    with open(path, newline="") as handle:
        return [f"mutant-{row['id']}" for row in csv.DictReader(handle)]


def suite_tests(log_path, suite):
    tests = {}
    if not os.path.isfile(log_path):
        return tests
    with open(log_path, errors="replace") as handle:
        for line in handle:
            match = TEST_LINE.match(line)
            if match:
                tests[f"{suite}/{match.group(2)}"] = match.group(1) == "PASS"
    return tests


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True)
    parser.add_argument("--expect", required=True)
    parser.add_argument("--mutants", required=True)
    parser.add_argument("--known", required=True)
    parser.add_argument("--logs", required=True)
    arguments = parser.parse_args()

    expected = arguments.expect.split() + read_mutants(arguments.mutants)
    outcome = {}
    for name in expected:
        if os.path.isfile(os.path.join(arguments.results, f"{name}.pass")):
            outcome[name] = True
        elif os.path.isfile(os.path.join(arguments.results, f"{name}.fail")):
            outcome[name] = False
        else:
            outcome[name] = None

    # a suite or sweep counts once per test or point it reports, and as a
    # whole only when it failed without naming a failed one
    for name in [name for name in outcome if name.startswith(("test-", "sweep-"))]:
        tests = suite_tests(os.path.join(arguments.logs, f"{name}.log"), name)
        if not tests:
            continue
        suite_passed = outcome.pop(name)
        outcome.update(tests)
        if not suite_passed and all(tests.values()):
            outcome[name] = False

    known = read_known(arguments.known)
    passed = failed = 0
    blocking = []
    for name in sorted(outcome):
        result = outcome[name]
        if result:
            passed += 1
            if name in known:
                blocking.append(f"{name} passes but is listed as a known miss")
                print(f"PASS  {name} (listed as a known miss)")
            else:
                print(f"PASS  {name}")
        else:
            failed += 1
            note = "did not run" if result is None else "failed"
            if name in known:
                print(f"FAIL  {name} ({note}, known miss: {known[name]})")
            else:
                blocking.append(f"{name} {note}")
                print(f"FAIL  {name} ({note})")
    for name in sorted(set(known) - set(outcome)):
        blocking.append(f"known miss {name} is not a check")

    for reason in blocking:
        print(f"blocking: {reason}")
    summary = f"{passed} passed, {failed} failed"
    os.makedirs(arguments.results, exist_ok=True)
    with open(os.path.join(arguments.results, "summary.txt"), "w") as handle:
        handle.write(summary + "\n")
    print(summary)
    sys.exit(1 if blocking else 0)


if __name__ == "__main__":
    main()
