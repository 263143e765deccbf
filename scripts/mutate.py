#!/usr/bin/env python3
"""usage: mutate.py draw --seed N --count K [--targets CSV] [--table CSV]
       mutate.py run [--table CSV] [--work DIR] [--results DIR] [--jobs N]

A draw only appends rows to the table. A run applies each mutant to its own
copy of the tree and runs the check named in its row there.
"""

import argparse
import concurrent.futures
import csv
import os
import random
import re
import shutil
import subprocess
import sys

FIELDS = ["id", "file", "line", "operator", "original", "mutant", "check", "note"]

CHECKS = {
    "constraints": ["python3", "scripts/check_constraints.py", "--lpf", "constraints/sabalan.lpf",
                    "--clocks", "flow/clocks.csv", "--settings", "flow/settings.mk",
                    "--specification", "doc/specification.rst"],
    "pins": ["python3", "scripts/pin_table.py", "--check-only"],
    "lint": ["make", "--no-print-directory", "lint"],
}
TEST_CHECK = re.compile(r"^test (A|B) (\S+)$")
TEST_LIST = "tests/cases/ci_tests.txt"
CHECK_TIMEOUT = 1800


def operators_for(path, text):
    """Every (operator, original, mutant) that applies to one line."""
    found = []
    code = text.split("//")[0] if path.endswith(".sv") else text.split("#")[0]
    if not code.strip():
        return found

    def replace(operator, pattern, substitute, source=code):
        for match in re.finditer(pattern, source):
            new = source[:match.start()] + substitute(match) + source[match.end():]
            if new != source:
                found.append((operator, text, text.replace(source, new, 1)))

    if path.endswith(".lpf"):
        replace("frequency", r"(?<=\s)(\d+(\.\d+)?)(?=\s*MHZ)", lambda m: str(round(float(m.group(1)) * 0.8, 3)))
        replace("io standard", r"LVCMOS25", lambda m: "LVCMOS33")
        replace("io standard", r"LVCMOS33", lambda m: "LVCMOS25")
        return found
    if path.endswith(".mk"):
        replace("setting", r"--speed 8", lambda m: "--speed 6")
        replace("setting", r"CABGA756", lambda m: "CABGA381")
        replace("setting", r"--85k", lambda m: "--45k")
        replace("setting", r" -nowidelut", lambda m: "")
        return found

    if re.match(r"^\s*(module|import|parameter|localparam|input|output|typedef|`)", code):
        return found
    replace("invert condition", r"\bif\s*\((.*)\)(?=\s*(begin)?\s*$)", lambda m: f"if (!({m.group(1)}))")
    replace("equality", r"(?<![=!<>])==(?!=)", lambda m: "!=")
    replace("equality", r"!=(?!=)", lambda m: "==")
    replace("swap plus minus", r"(?<=\s)\+(?=\s)", lambda m: "-")
    replace("swap plus minus", r"(?<=\s)-(?=\s)", lambda m: "+")
    replace("off by one", r"(?<![\w'.])(\d+)(?![\w'.])(?!\s*[:\]])", lambda m: str(int(m.group(1)) + 1))
    replace("off by one", r"(\d+)'d(\d+)", lambda m: f"{m.group(1)}'d{int(m.group(2)) + 1}")
    replace("drop or term", r"\s*\|\|\s*[^|()&;]+?(?=\s*[);])", lambda m: "")
    replace("and for or", r"&&", lambda m: "||")
    replace("relation", r"(?<=\s)<(?=\s)", lambda m: "<=")
    replace("relation", r"(?<=\s)>=(?=\s)", lambda m: ">")
    return found


def read_table(path):
    if not os.path.isfile(path):
        return []
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    for row in rows:
        if set(row) != set(FIELDS):
            sys.exit(f"{path}: columns must be {','.join(FIELDS)}")
    return rows


def draw(arguments):
    with open(arguments.targets, newline="") as handle:
        targets = list(csv.DictReader(handle))
    rows = read_table(arguments.table)
    taken = {(row["file"], row["line"]) for row in rows}
    generator = random.Random(arguments.seed)

    candidates = []
    for target in targets:
        path = target["file"]
        if not os.path.isfile(path):
            sys.exit(f"mutate.py: target {path} does not exist")
        pattern = re.compile(target.get("pattern") or "")
        with open(path) as handle:
            lines = handle.read().splitlines()
        for number, text in enumerate(lines, 1):
            if not pattern.search(text):
                continue
            if (path, str(number)) in taken:
                continue
            choices = operators_for(path, text)
            if choices:
                candidates.append((target, number, choices))
    if len(candidates) < arguments.count:
        sys.exit(f"mutate.py: only {len(candidates)} lines can take a fault")

    # one draw per target in turn, so constraints and settings always get rows
    next_id = max([int(row["id"]) for row in rows] + [0]) + 1
    added = []
    order = list(targets)
    while len(added) < arguments.count:
        target = order[len(added) % len(order)]
        pool = [candidate for candidate in candidates if candidate[0] is target
                and (candidate[0]["file"], candidate[1]) not in taken]
        if not pool:
            order.remove(target)
            if not order:
                break
            continue
        target, number, choices = generator.choice(pool)
        operator, original, mutant = generator.choice(choices)
        taken.add((target["file"], number))
        added.append({"id": str(next_id), "file": target["file"], "line": str(number), "operator": operator,
                      "original": original, "mutant": mutant, "check": target["check"], "note": ""})
        next_id += 1

    write_header = not os.path.isfile(arguments.table)
    with open(arguments.table, "a", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator="\n")
        if write_header:
            writer.writeheader()
        writer.writerows(added)
    for row in added:
        print(f"mutant {row['id']}: {row['file']}:{row['line']} {row['operator']} -> {row['check']}")


def tree_files():
    listing = subprocess.run(["git", "ls-files", "--cached", "--others", "--exclude-standard"],
                             capture_output=True, text=True, check=True).stdout.split("\n")
    return [path for path in listing if path and not path.startswith("build/") and os.path.isfile(path)]


def make_copy(destination, files):
    if os.path.exists(destination):
        shutil.rmtree(destination)
    for path in files:
        target = os.path.join(destination, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(path, target)
    os.makedirs(os.path.join(destination, "build"), exist_ok=True)


def check_command(name):
    """Command and environment of a named check, run from the top of a tree."""
    if name in CHECKS:
        return CHECKS[name], {}
    match = TEST_CHECK.match(name)
    if match:
        return ["tb/run_suite.sh", match.group(1)], {"LIST": "build/mutant_tests.txt"}
    return None


def test_line(directory, variant, test):
    """The line of the CI test list that runs one test, with its own arguments."""
    with open(os.path.join(directory, TEST_LIST)) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 2 and fields[0] == test and variant in fields[1]:
                return line
    return None


def run_check(directory, name, log_path):
    command, environment = check_command(name)
    match = TEST_CHECK.match(name)
    if match:
        line = test_line(directory, match.group(1), match.group(2))
        if line is None:
            with open(log_path, "w") as log:
                log.write(f"{match.group(2)} of variant {match.group(1)} is not in {TEST_LIST}\n")
            return None
        with open(os.path.join(directory, "build", "mutant_tests.txt"), "w") as handle:
            handle.write(line)
    environment = dict(os.environ, **{key: os.path.join(os.path.abspath(directory), value)
                                        for key, value in environment.items()})
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, cwd=directory, env=environment, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=CHECK_TIMEOUT).returncode
        except subprocess.TimeoutExpired:
            log.write(f"\ntimed out after {CHECK_TIMEOUT} s\n")
            status = None
    return status


def run(arguments):
    rows = read_table(arguments.table)
    if len(rows) < 3:
        sys.exit(f"mutate.py: {arguments.table} holds {len(rows)} mutants, at least 3 are needed")
    results = arguments.results
    os.makedirs(results, exist_ok=True)
    os.makedirs(arguments.work, exist_ok=True)
    files = tree_files()

    def record(row, caught, reason):
        name = f"mutant-{row['id']}"
        for kind in ("pass", "fail"):
            if os.path.exists(os.path.join(results, f"{name}.{kind}")):
                os.remove(os.path.join(results, f"{name}.{kind}"))
        with open(os.path.join(results, f"{name}.{'pass' if caught else 'fail'}"), "w") as handle:
            handle.write(reason + "\n")
        print(f"{name}: {'caught' if caught else 'MISSED'} ({reason}) "
              f"{row['file']}:{row['line']} {row['operator']}, check {row['check']}")

    active = []
    for row in rows:
        if row["note"].startswith("equivalent"):
            print(f"mutant-{row['id']}: listed as equivalent, not run")
            continue
        if check_command(row["check"]) is None:
            record(row, False, f"unknown check {row['check']!r}")
            continue
        if not os.path.isfile(row["file"]):
            record(row, False, "file is gone, update the table")
            continue
        with open(row["file"]) as handle:
            lines = handle.read().splitlines()

        # a line that other edits have moved is followed to its new place
        places = [index + 1 for index, text in enumerate(lines) if text == row["original"]]
        if not places:
            record(row, False, "line is gone, update the table")
            continue
        row["place"] = min(places, key=lambda place: abs(place - int(row["line"])))
        active.append(row)

    def baseline(name):
        directory = os.path.join(arguments.work, "baseline-" + re.sub(r"\W+", "_", name))
        make_copy(directory, files)
        return run_check(directory, name, directory + ".log") == 0

    def mutant(row):
        directory = os.path.join(arguments.work, f"mutant-{row['id']}")
        make_copy(directory, files)
        path = os.path.join(directory, row["file"])
        with open(path) as handle:
            lines = handle.read().split("\n")
        lines[row["place"] - 1] = row["mutant"]
        with open(path, "w") as handle:
            handle.write("\n".join(lines))
        return run_check(directory, row["check"], directory + ".log")

    # baselines and mutants run side by side, and a mutant is judged only
    # against a check that passes on the unchanged tree
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        names = sorted({row["check"] for row in active})
        baselines = {name: pool.submit(baseline, name) for name in names}
        runs = [pool.submit(mutant, row) for row in active]
        clean = {name: future.result() for name, future in baselines.items()}
        statuses = [future.result() for future in runs]

    for row, status in zip(active, statuses):
        if not clean[row["check"]]:
            record(row, False, f"check {row['check']} fails on the unchanged tree")
            continue
        log = os.path.join(arguments.work, f"mutant-{row['id']}.log")
        with open(log, errors="replace") as handle:
            unbuilt = TEST_CHECK.match(row["check"]) and "FAIL build" in handle.read()
        if unbuilt:
            record(row, False, f"mutant does not build, so it leaves the table, log {log}")
        elif status is None:
            record(row, False, f"check could not run or timed out, log {log}")
        elif status == 0:
            record(row, False, f"check passed with the fault in place, log {log}")
        else:
            record(row, True, f"check failed with status {status}, log {log}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    drawing = commands.add_parser("draw")
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("--count", type=int, required=True)
    drawing.add_argument("--targets", default="mutation/targets.csv")
    drawing.add_argument("--table", default="mutation/table.csv")
    running = commands.add_parser("run")
    running.add_argument("--table", default="mutation/table.csv")
    running.add_argument("--work", default="build/flow/mutate")
    running.add_argument("--results", default="build/flow/results")
    running.add_argument("--jobs", type=int, default=3)
    arguments = parser.parse_args()
    if arguments.command == "draw":
        draw(arguments)
    else:
        run(arguments)


if __name__ == "__main__":
    main()
