#!/usr/bin/env python3
"""usage: route_settings.py PLACED_JSON OUT_JSON [+]NAME=VALUE...

Copies a placed netlist written by nextpnr-ecp5 (--no-route --write) and sets
entries of its top module's "settings" block, which nextpnr reads back in
place of the command line when the netlist is routed with --no-place (the
router named on the command line is ignored for such a netlist). NAME=VALUE
replaces a setting that must already be in the block, +NAME=VALUE adds one
that must not be (for example +router2/bbMargin/x=8).

Integer and boolean values are written as nextpnr writes them, a string of 32
binary digits; every other value is written as given. The settings block is
copied line by line, so the netlist of a few hundred megabytes is never
parsed whole. A name that is missing or already present, a block that is not
found or a malformed argument stops the script with an error.
"""

import re
import sys

SETTING = re.compile(r'^(\s*)"([^"]+)": "([^"]*)",?\s*$')


def encode(value):
    if re.fullmatch(r"[0-9]+", value):
        return format(int(value), "032b")
    return value


def parse_arguments(items):
    replaced, added = {}, {}
    for item in items:
        name, sep, value = item.partition("=")
        if not sep or name in ("", "+"):
            sys.exit(f"route_settings.py: expected NAME=VALUE or +NAME=VALUE, got {item!r}")
        if name.startswith("+"):
            added[name[1:]] = encode(value)
        else:
            replaced[name] = encode(value)
    return replaced, added


def rewrite_block(lines, replaced, added, source):
    entries = []
    for line in lines:
        match = SETTING.match(line)
        if not match:
            sys.exit(f"route_settings.py: unparsed settings line {line.rstrip()!r}")
        entries.append(list(match.groups()))
    names = {entry[1] for entry in entries}
    missing = sorted(set(replaced) - names)
    if missing:
        sys.exit(f"route_settings.py: settings not in {source}: {', '.join(missing)}")
    clash = sorted(set(added) & names)
    if clash:
        sys.exit(f"route_settings.py: settings already in {source}: {', '.join(clash)}")
    indent = entries[0][0] if entries else "        "
    for entry in entries:
        if entry[1] in replaced:
            entry[2] = replaced[entry[1]]
    entries.extend([indent, name, value] for name, value in added.items())
    return [f'{indent}"{name}": "{value}"' + ("," if index + 1 < len(entries) else "") + "\n"
            for index, (indent, name, value) in enumerate(entries)]


def main(argv):
    if len(argv) < 4:
        sys.exit(__doc__)
    source, target = argv[1], argv[2]
    replaced, added = parse_arguments(argv[3:])

    state = "before"
    block = []
    with open(source) as src, open(target, "w") as dst:
        for line in src:
            if state == "before" and line.strip() == '"settings": {':
                state = "inside"
            elif state == "inside":
                if line.strip().startswith("}"):
                    dst.writelines(rewrite_block(block, replaced, added, source))
                    state = "after"
                else:
                    block.append(line)
                    continue
            dst.write(line)
    if state != "after":
        sys.exit(f"route_settings.py: no settings block in {source}")


if __name__ == "__main__":
    main(sys.argv)
