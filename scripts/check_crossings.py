#!/usr/bin/env python3
"""usage: check_crossings.py [--rules CSV] [--list FILE] [--plant unlisted|unbounded|mixed|select] REPORT_JSON ROUTED_JSON

The report comes from nextpnr --report with --detailed-timing-report. A
crossing is classified by the source file and name of the cell it enters.
"""

import argparse
import collections
import csv
import re
import sys

from routed import clock_key, load_json

DATA_PORTS = ("DI", "M")


def clock_of(event):
    match = re.match(r"^(posedge|negedge) (\S+)$", event)
    return clock_key(match.group(2)) if match else None


def read_rules(path):
    try:
        with open(path, newline="") as handle:
            rules = [{"class": row["class"], "source": re.compile(row["sink_source"]),
                      "name": re.compile(row["sink_name"]), "driver": row["driver_rule"],
                      "ports": row["ports"].split(), "strobe": row["strobe"],
                      "held_sources": re.compile(row["held_sources"]) if row["held_sources"] else None}
                     for row in csv.DictReader(handle)]
    except (OSError, KeyError, TypeError, AttributeError, re.error) as error:
        sys.exit(f"check_crossings.py: cannot read rules {path}: {error}")
    if not rules:
        sys.exit(f"check_crossings.py: no rules in {path}")
    return rules


def instance_of(cell):
    return cell.rsplit(".", 1)[0]


def resolve(instance, relative):
    """Instance named by a path relative to another, each leading ../ going one level up."""
    while relative.startswith("../"):
        instance = instance_of(instance)
        relative = relative[3:]
    return f"{instance}.{relative}"


def plant_unlisted(report, module, rules, sources, report_clocks):
    """Clock a same-domain register from another clock, so that its input becomes an unlisted crossing."""
    cells = module["cells"]
    net_of = {}
    for name, info in module["netnames"].items():
        for bit in info["bits"]:
            net_of.setdefault(bit, name)
    for net in sorted(report["detailed_net_timings"], key=lambda item: item["net"]):
        launch = clock_of(net["event"])
        driver = cells.get(net["driver"])
        if launch is None or driver is None or driver["type"] != "TRELLIS_FF":
            continue
        for endpoint in net["endpoints"]:
            sink = endpoint["cell"]
            if clock_of(endpoint["event"]) != launch or endpoint["port"] not in DATA_PORTS:
                continue
            if cells.get(sink, {}).get("type") != "TRELLIS_FF":
                continue
            if any(rule["source"].search(sources.get(sink, "")) and rule["name"].search(sink) for rule in rules):
                continue
            other = next(key for key in sorted(report_clocks) if key != launch)
            donor = next(cell for cell in cells.values() if cell["type"] == "TRELLIS_FF" and
                         clock_key(net_of.get(cell["connections"]["CLK"][0], "")) == other)
            cells[sink]["connections"]["CLK"] = list(donor["connections"]["CLK"])
            for other_net in report["detailed_net_timings"]:
                for other_endpoint in other_net["endpoints"]:
                    if other_endpoint["cell"] == sink:
                        other_endpoint["event"] = "posedge " + report_clocks[other]
            return f"plant: {sink} clocked by {other} instead of {launch}, so {net['driver']} -> {sink} crosses"
    sys.exit("check_crossings.py: no register to plant an unlisted crossing on")


def plant_unbounded(report, periods):
    """Route one bit of a Gray pointer as if across the die, half a nanosecond over its bound."""
    for net in sorted(report["detailed_net_timings"], key=lambda item: item["net"]):
        launch = clock_of(net["event"])
        for endpoint in net["endpoints"]:
            capture = clock_of(endpoint["event"])
            if launch is None or capture is None or launch == capture or ".write_pointer_sync.stage" not in \
                    endpoint["cell"] or launch not in periods or capture not in periods:
                continue
            bound = min(periods[launch], periods[capture])
            endpoint["delay"] = [bound + 0.5, bound + 0.5]
            return f"plant: {net['driver']} -> {endpoint['cell']} arrives at {bound + 0.5:.3f} ns"
    sys.exit("check_crossings.py: no Gray pointer bit to plant an unbounded crossing on")


def plant_mixed(report, cells, clocks, clock_name, cone, held_mix, report_clocks):
    """Clock one of two held value registers in the input of a held data register from a third clock."""
    for net in sorted(report["detailed_net_timings"], key=lambda item: item["net"]):
        seen = collections.Counter((endpoint["cell"], endpoint["event"]) for endpoint in net["endpoints"])
        for (sink, event), count in sorted(seen.items()):
            capture = clock_of(event)
            foreign = held_mix(sink, net["driver"], count, capture) if capture else None
            if foreign is None:
                continue
            third = next((key for key in sorted(report_clocks) if key not in (capture, foreign)), None)
            donor = next((name for name in clocks if clock_name(name) == third), None)

            # the select is often the only register of the own clock, and moving it would
            # leave two clocks, so one held value moves and the other stays
            held = [name for name in sorted(cone(net["driver"])) if clock_name(name) == foreign]
            if donor is None or len(held) < 2:
                continue
            cells[held[0]]["connections"]["CLK"] = list(cells[donor]["connections"]["CLK"])
            clocks[held[0]] = tuple(cells[donor]["connections"]["CLK"])
            return (f"plant: {held[0]} clocked by {third} instead of {foreign}, so the input of {sink} "
                    f"takes {capture}, {foreign} and {third}")
    sys.exit("check_crossings.py: no held data register to plant a mixed input on")


def plant_select(report, cells, clocks, clock_name, cone, held_mix):
    """Clock the select of a held data register from the held data's own clock."""
    for net in sorted(report["detailed_net_timings"], key=lambda item: item["net"]):
        seen = collections.Counter((endpoint["cell"], endpoint["event"]) for endpoint in net["endpoints"])
        for (sink, event), count in sorted(seen.items()):
            capture = clock_of(event)
            foreign = held_mix(sink, net["driver"], count, capture) if capture else None
            if foreign is None:
                continue
            registers = sorted(cone(net["driver"]))
            select = next((name for name in registers if clock_name(name) == capture and name != sink), None)
            donor = next((name for name in registers if clock_name(name) == foreign), None)
            if select is None or donor is None:
                continue
            cells[select]["connections"]["CLK"] = list(cells[donor]["connections"]["CLK"])
            clocks[select] = tuple(cells[donor]["connections"]["CLK"])
            return f"plant: {select} clocked by {foreign} instead of {capture}, so it selects the held data of {sink}"
    sys.exit("check_crossings.py: no held data register to plant a select on")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rules", default="flow/crossings.csv")
    parser.add_argument("--list")
    parser.add_argument("--plant", choices=("unlisted", "unbounded", "mixed", "select"))
    parser.add_argument("report")
    parser.add_argument("routed")
    arguments = parser.parse_args()

    rules = read_rules(arguments.rules)
    report = load_json(arguments.report)
    modules = load_json(arguments.routed).get("modules", {})
    if len(modules) != 1:
        sys.exit(f"check_crossings.py: expected exactly one module in {arguments.routed}")
    (module,) = modules.values()
    cells = module["cells"]
    unplaced = [name for name, cell in cells.items() if "NEXTPNR_BEL" not in cell.get("attributes", {})]
    if unplaced:
        sys.exit(f"check_crossings.py: {len(unplaced)} cells without a site in {arguments.routed}, "
                 f"{unplaced[0]} among them")
    sources = {name: cell.get("attributes", {}).get("src", "") for name, cell in cells.items()}
    if "detailed_net_timings" not in report:
        sys.exit("check_crossings.py: report has no detailed_net_timings (run nextpnr with --detailed-timing-report)")

    periods = {}
    report_clocks = {}
    for name, figures in report.get("fmax", {}).items():
        periods[clock_key(name)] = 1000.0 / float(figures["constraint"])
        report_clocks[clock_key(name)] = name

    lines = []
    if arguments.plant == "unlisted":
        lines.append(plant_unlisted(report, module, rules, sources, report_clocks))
    elif arguments.plant == "unbounded":
        lines.append(plant_unbounded(report, periods))

    # driver and users of every net bit, and the clock bit of every flip-flop
    drivers = {}
    users = collections.defaultdict(list)
    for name, cell in cells.items():
        for port, direction in cell.get("port_directions", {}).items():
            for bit in cell["connections"].get(port, []):
                if direction == "output":
                    drivers[bit] = name
                else:
                    users[bit].append((name, port))
    clocks = {name: tuple(cell["connections"].get("CLK", [])) for name, cell in cells.items()
              if cell["type"] == "TRELLIS_FF"}

    def single_source(driver, sink):
        """A register, or one LUT level with one input from the launching register."""
        if cells[driver]["type"] == "TRELLIS_FF":
            return True
        if cells[driver]["type"] != "TRELLIS_COMB":
            return False
        foreign = 0
        for port in "ABCD":
            for bit in cells[driver]["connections"].get(port, []):
                source = drivers.get(bit)
                if source is None:
                    continue
                if source not in clocks:
                    return False
                if clocks[source] != clocks[sink]:
                    foreign += 1
        return foreign <= 1

    def second_stage(sink):
        """Every user of the first stage is a flip-flop of the same clock, taking it as data."""
        outputs = cells[sink]["connections"].get("Q", [])
        taken = [user for bit in outputs for user in users.get(bit, [])]
        return bool(taken) and all(clocks.get(name) == clocks[sink] and port in DATA_PORTS for name, port in taken)

    net_of = {}
    for name, info in module["netnames"].items():
        for bit in info["bits"]:
            net_of.setdefault(bit, name)

    def clock_name(flip_flop):
        bits = clocks.get(flip_flop, ())
        return clock_key(net_of.get(bits[0], "")) if bits else None

    def cone(driver):
        """Flip-flops that reach a net through logic alone, up to six cells deep."""
        found = set()
        stack = [(driver, 0)]
        visited = {driver}
        while stack:
            name, depth = stack.pop()
            if name in clocks:
                found.add(name)
                continue
            if cells[name]["type"] != "TRELLIS_COMB" or depth >= 6:
                continue
            for port, direction in cells[name].get("port_directions", {}).items():
                if direction != "input":
                    continue
                for bit in cells[name]["connections"].get(port, []):
                    source = drivers.get(bit)
                    if source is not None and source not in visited:
                        visited.add(source)
                        stack.append((source, depth + 1))
        return found

    def held_mix(sink, driver, count, capture):
        """The one other clock of a held data register whose data input mixes the held value with
        registers of its own clock (the select and its own value), or None."""
        rule = next((rule for rule in rules if rule["source"].search(sources.get(sink, "")) and
                     rule["name"].search(sink)), None)
        if rule is None or rule["class"] != "held data" or rule["driver"] != "any" or driver not in cells \
                or rule["held_sources"] is None:
            return None
        registers = cone(driver)
        launches = {clock_name(name) for name in registers}
        foreign = launches - {capture}
        if count != 2 or capture not in launches or len(foreign) != 1:
            return None

        # only the held registers that the rule names may come from the other clock
        if any(clock_name(name) != capture and not rule["held_sources"].search(name) for name in registers):
            return None
        return foreign.pop()

    if arguments.plant == "mixed":
        lines.append(plant_mixed(report, cells, clocks, clock_name, cone, held_mix, report_clocks))
    elif arguments.plant == "select":
        lines.append(plant_select(report, cells, clocks, clock_name, cone, held_mix))

    problems = []
    crossings = []
    for net in report["detailed_net_timings"]:
        launch = clock_of(net["event"])
        seen = collections.Counter((endpoint["cell"], endpoint["port"], endpoint["event"])
                                   for endpoint in net["endpoints"])
        for (sink, port, event), count in seen.items():
            capture = clock_of(event)
            if capture is None:
                continue
            launch = clock_of(net["event"])
            if count > 1:
                # the report gives one launch clock per net; a held data register
                # whose input also takes its own clock's select and value is
                # reached twice and is classed by its other clock
                other = held_mix(sink, net["driver"], count, capture)
                if other is None:
                    problems.append(f"unlisted crossing: {count} launch clocks reach {sink}.{port} through "
                                    f"{net['net']}, and the report names only {launch or 'a pin'}")
                else:
                    launch = other
            if launch is None or launch == capture:
                continue
            delays = [endpoint["delay"] for endpoint in net["endpoints"]
                      if (endpoint["cell"], endpoint["port"], endpoint["event"]) == (sink, port, event)]
            driver = net["driver"]
            if sink not in cells or driver not in cells:
                problems.append(f"crossing {driver} -> {sink} names a cell missing from the netlist")
                continue
            rule = next((rule for rule in rules if rule["source"].search(sources.get(sink, "")) and
                         rule["name"].search(sink)), None)
            crossing = {"launch": launch, "capture": capture, "class": rule["class"] if rule else "UNLISTED",
                        "rule": rule, "driver": driver, "net": net["net"], "cell": sink, "port": port,
                        "sink": f"{sink}.{port}", "instance": instance_of(sink),
                        "minimum": min(float(delay[0]) for delay in delays),
                        "maximum": max(float(delay[1]) for delay in delays)}
            crossings.append(crossing)
            if rule is None:
                problems.append(f"unlisted crossing {launch} -> {capture}: {driver} -> {sink}.{port} "
                                f"({sources.get(sink, '').split('|')[0] or 'no source'})")
                continue
            if port not in rule["ports"]:
                problems.append(f"{rule['class']} {sink} is entered at {port}")
            elif port == "LSR" and cells[sink]["parameters"].get("SRMODE") != "ASYNC":
                problems.append(f"{rule['class']} {sink} takes a reset from {launch} on a synchronous LSR")
            if rule["driver"] == "register" and not single_source(driver, sink):
                problems.append(f"{rule['class']} {sink} is fed by logic {driver} that combines signals "
                                f"of the other clock")
            if not rule["strobe"] and port in DATA_PORTS and not second_stage(sink):
                problems.append(f"{rule['class']} {sink} is used before a second stage in {capture}")

    if not crossings:
        problems.append("no crossing found in the report")

    def bound(first, second):
        if first not in periods or second not in periods:
            problems.append(f"unbounded crossing: no constraint for {first if first not in periods else second}")
            return None
        return min(periods[first], periods[second])

    # every crossing within the shorter period
    for crossing in crossings:
        crossing["bound"] = bound(crossing["launch"], crossing["capture"])
        if crossing["bound"] is not None and crossing["maximum"] > crossing["bound"]:
            problems.append("unbounded crossing {launch} -> {capture}: {driver} -> {sink} arrives at {maximum:.3f} ns, "
                            "bound {bound:.3f} ns".format(**crossing))

    # worst path of each pair, as reported by nextpnr
    paths = {}
    for path in report.get("critical_paths", []):
        launch, capture = clock_of(path["from"]), clock_of(path["to"])
        if launch is not None and capture is not None and launch != capture:
            paths[(launch, capture)] = sum(float(segment["delay"]) for segment in path["path"])
    pairs = collections.defaultdict(list)
    for crossing in crossings:
        pairs[(crossing["launch"], crossing["capture"])].append(crossing)
    for (launch, capture), members in sorted(pairs.items()):
        limit = members[0]["bound"]
        worst = max(member["maximum"] for member in members)
        path = paths.get((launch, capture))
        if path is None:
            problems.append(f"unbounded crossing: no path report for the pair {launch} -> {capture}")
        verdict = "ok" if limit is not None and path is not None and max(worst, path) <= limit else "OVER"
        lines.append(f"pair {launch} -> {capture}: {len(members)} crossings, latest {worst:.3f} ns, worst path "
                     f"{path or 0:.3f} ns, bound {limit or 0:.3f} ns, {verdict}")
        if path is not None and limit is not None and path > limit:
            problems.append(f"unbounded crossing: worst path {launch} -> {capture} is {path:.3f} ns against "
                            f"{limit:.3f} ns")

    # skew within each synchronizer instance, every Gray pointer among them
    groups = collections.defaultdict(list)
    for crossing in crossings:
        if crossing["class"] == "synchronizer":
            groups[crossing["instance"]].append(crossing)
    for instance, bits in sorted(groups.items()):
        if len(bits) < 2:
            continue
        skew = max(bit["maximum"] for bit in bits) - min(bit["minimum"] for bit in bits)
        limit = bits[0]["bound"]
        verdict = "ok" if limit is not None and skew <= limit else "OVER"
        lines.append(f"bus {instance}: {len(bits)} bits, skew {skew:.3f} ns, bound {limit or 0:.3f} ns, {verdict}")
        if verdict != "ok":
            problems.append(f"unbounded crossing: skew of {instance} is {skew:.3f} ns against {limit} ns")

    # held data settled before its strobe leaves the synchronizer
    held = collections.defaultdict(list)
    for crossing in crossings:
        if crossing["rule"] and crossing["rule"]["strobe"]:
            strobe = resolve(crossing["instance"], crossing["rule"]["strobe"])
            held[(crossing["instance"], strobe, crossing["launch"], crossing["capture"])].append(crossing)
    for (instance, strobe, launch, capture), bits in sorted(held.items()):
        settled = max(bit["maximum"] for bit in bits)
        strobes = [crossing for crossing in crossings if crossing["cell"].startswith(strobe + ".") and
                   not (crossing["rule"] and crossing["rule"]["strobe"]) and
                   (crossing["launch"], crossing["capture"]) == (launch, capture)]
        if not strobes:
            problems.append(f"held data {instance} ({len(bits)} bits) has no synchronized strobe {strobe} "
                            f"from {launch}")
            continue
        earliest = min(crossing["minimum"] for crossing in strobes)
        limit = earliest + periods.get(capture, 0.0)
        verdict = "ok" if settled <= limit else "LATE"
        lines.append(f"held {instance}: {len(bits)} bits settled by {settled:.3f} ns, strobe {strobe} from "
                     f"{earliest:.3f} ns, limit {limit:.3f} ns, {verdict}")
        if verdict != "ok":
            problems.append(f"unbounded crossing: held data {instance} settles at {settled:.3f} ns, after "
                            f"{limit:.3f} ns")

    for crossing in sorted(crossings, key=lambda item: (item["launch"], item["capture"], item["sink"])):
        lines.append("crossing {launch} -> {capture} {class}: {driver} -> {sink} via {net}, "
                     "{minimum:.3f}-{maximum:.3f} ns".format(**crossing))
    lines.append(f"{len(crossings)} crossings in {len(pairs)} clock pairs checked, {len(problems)} problems")
    lines += [f"problem: {problem}" for problem in problems]
    text = "\n".join(lines) + "\n"
    if arguments.list:
        with open(arguments.list, "w") as handle:
            handle.write(text)
    print(text, end="")
    if problems:
        sys.exit("check_crossings.py: crossings not clean")


if __name__ == "__main__":
    main()
