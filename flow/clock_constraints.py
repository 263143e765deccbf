import os
import sys

sys.path.insert(0, "scripts")
from check_timing import LPF_FREQUENCY  # noqa: E402

# A placed netlist read back with --no-place is not packed again, so the
# FREQUENCY constraints of the constraint file stay on the pad nets and do not
# reach the global clock nets behind the input buffers. They are put there
# again before routing.
LPF = os.environ.get("PNR_LPF", "constraints/sabalan.lpf")

constraints = []
with open(LPF) as handle:
    for line in handle:
        match = LPF_FREQUENCY.match(line)
        if match and match.group(1).upper() == "PORT":
            constraints.append((match.group(2), float(match.group(3))))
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
