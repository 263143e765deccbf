import os
import re

# A placed netlist read back with --no-place is not packed again, so the
# FREQUENCY constraints of the constraint file stay on the pad nets and do not
# reach the global clock nets behind the input buffers. They are put there
# again before routing.
LPF = os.environ.get("PNR_LPF", "constraints/sabalan.lpf")
FREQUENCY = re.compile(r'^\s*FREQUENCY\s+PORT\s+"([^"]+)"\s+([0-9.]+)\s*MHZ\s*;', re.IGNORECASE)

constraints = []
with open(LPF) as handle:
    for line in handle:
        match = FREQUENCY.match(line)
        if match:
            constraints.append((match.group(1), float(match.group(2))))
if not constraints:
    raise RuntimeError(f"clock_constraints: no FREQUENCY PORT line in {LPF}")

names = set()
for name, _ in ctx.nets:
    names.add(name)
for port, frequency in constraints:
    net = f"$glbnet${port}$TRELLIS_IO_IN"
    if net not in names:
        raise RuntimeError(f"clock_constraints: no global net {net} for port {port}")
    ctx.addClock(net, frequency)
    print(f"clock_constraints: {net} at {frequency} MHz")
