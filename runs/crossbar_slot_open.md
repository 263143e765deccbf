# Registered open flags of the crossbar slots

In the eleventh locked series (`runs/release_locked.md`, "Routing of the eleventh series") core_clk of variant A
was limited on seeds 1 and 2 by the crossbar slot push into the parser of a port. One routed path of that kind:

```
parser output_slice.out_valid FF (57,8) -> switch.slot_push LUT (57,23) -> slot_push LUT (57,52) -> LUT (57,38)
  -> LUT (57,7) -> parser stage_valid[3] LUT (88,7) -> parser output_slice.spare_data CE (65,24)
1.29 ns logic, 9.58 ns routing, 10.88 ns
```

The parser's output slice takes the crossbar's `in_ready` as its `out_ready`, and the enable of its spare register
depends on it. `in_ready[p]` was `!reset && !group_hold[group] && !slot_full[p][group]`, a select among the hold
copies and full flags of the four groups, and those flip-flops are placed with their groups, whose RAMs sit in rows
22, 46, 70 and 82. Synthesis shared that select with the slot push LUTs, so the enable cone ran up and down the die
several times.

## Change

Every port and group now has a flag `slot_open[p][g]`, registered from `!hold` and the next value of the full flag,
and kept apart in synthesis. It equals `!group_hold[g] && !slot_full[p][g]` of the RTL of commit c6223f3 in every
cycle after the first clock edge, resets included, because it loads `!hold` in reset just as the hold copy loaded
`hold`. The ready and the push are now

```
in_ready[p]      = !reset && slot_open[p][group]
slot_push[p][g]  = in_valid[p] && group == g && !reset && slot_open[p][g]
```

so the cone of the spare register enable reads only the four flags of its own port, which can be placed by the port.
The hold copies had no other load and were removed. `hold` now drives the four parser copies and one LUT in front
of each of the 16 flags (eight flip-flop inputs before). A simulation assertion checks, in every cycle with reset
low, that the flags equal `!hold` of the cycle before and the inverted full flags.

The flag's input was first written as `!hold && !full_next`. Synthesis then put one LUT after the pop in the full
flag's next state and another for hold, six levels from the slot requests, and the out-of-context crossbar fell to
159.36 MHz on that path. Written out as `!hold && (reset || slot_pop || !(slot_full || slot_push && head_valid))`
it has five levels, the depth of the full flag.

## Equivalence

`model/crossbar_equivalence/run.sh` now proves the crossbar equal at its ports to that of commit b1e038c and to that
of commit c6223f3, with the miter and reduction described in `runs/crossbar_slot_review.md` (eight partitions, reset
assumed only in the first cycle and free after it, `hold`, `in_valid` and `out_ready` free in every cycle). ABC PDR
was used, one job at a time on a shared machine.

| Job | Expected | Result | Time |
|---|---|---|---|
| equal to commit b1e038c | PASS | PASS | 184 s |
| equal to commit c6223f3 | PASS | PASS | 906 s |
| read pointer moved only when the slot was full | FAIL | FAIL, partition rows differ at step 5 | 9 s |
| open flag not cleared by the push that fills the slot | FAIL | FAIL, `in_ready` differs at step 3 | 9 s |
| open flag set in reset whatever `hold` is | FAIL | FAIL, `in_ready` differs at step 1 | 5 s |

The last fault is the reset value question. A flag that resets to 1 differs from the old crossbar in the first
cycle after a reset with `hold` high, which the unit bench never drives (it keeps `hold` low around resets), so
only the proof covers it.

## Timing and LUT levels

Each block was synthesized with `read_slang` and `synth_ecp5 -nowidelut` and placed and routed with
`nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 125 --placer static` and the default
seed, as in `runs/ooc_crossbar.md`, with Yosys 0.69 and nextpnr-ecp5 0.11.1. The wrappers, kept out of the
repository, put a flop on every port of the crossbar, and on every port of a block of one `row_parser` (port 0)
with the crossbar (ports 1 to 3 from flops). The c6223f3 crossbar repeated the figures of `runs/ooc_crossbar.md`
exactly (148.26 and 175.07 MHz).

| Block | RTL | LUT4 | FF | fmax after placement | fmax routed | Worst routed path |
|---|---|---|---|---|---|---|
| crossbar | c6223f3 | 5,644 | 3,976 | 148.26 MHz | 175.07 MHz | slot request to partition register, 5.71 ns |
| crossbar | open flags | 5,529 | 3,988 | 156.76 MHz | 171.61 MHz | last grant to slot request enable, 5.83 ns |
| crossbar, every port through a flop | c6223f3 | 5,523 | 5,558 | 135.45 MHz | 162.10 MHz | last grant to partition register, 6.17 ns |
| crossbar, every port through a flop | open flags | 5,855 | 5,570 | 137.99 MHz | 155.96 MHz | `out_ready` flop to slot request enable, 6.41 ns |
| parser and crossbar | c6223f3 | 6,327 | 6,159 | 110.49 MHz | 131.32 MHz | last grant to partition register, 7.61 ns |
| parser and crossbar | open flags | 6,053 | 6,171 | 111.32 MHz | 135.37 MHz | slot request to slot request, 7.39 ns |
| crossbar | `!hold && !full_next` | 5,485 | 3,988 | 132.43 MHz | 159.36 MHz | slot request to open flag, 6.28 ns |

Out of context the spare register enable is not near the limit in either version. In the routed parser and
crossbar block its latest arrival is 5.42 ns before and 5.33 ns after. One seed cannot separate that from
placement noise.

`scripts/lut_depth.py` counts LUT levels from registers to each register pin. In the core of variant A
(`preagg_core` with `VARIANT=1` through `flow/synth_block.tcl`) the enable cones of every port's output slice
lose one to three levels:

| Register of the parser output slice | Pin | c6223f3, ports 0 to 3 | Open flags, ports 0 to 3 |
|---|---|---|---|
| `spare_data` | CE | 4, 5, 6, 4 | 3, 3, 3, 3 |
| `out_data` | CE | 4, 5, 6, 4 | 3, 3, 3, 3 |
| `out_valid` | CE | 3, 4, 5, 3 | 2, 2, 2, 2 |
| `in_ready` | DI | 5, 6, 7, 5 | 4, 4, 4, 4 |
| `spare_valid` | DI | 4, 5, 6, 4 | 3, 3, 3, 3 |

In the same netlists `stage_valid[0]` of ports 1 to 3 gains a level (2 to 3), the slot full flags keep five levels
at their data input and go from six to five at their enable, the open flags have five, and the core has 27,712
LUT4 and 35,002 flip-flops against 28,051 and 34,990.

## Tests

| Command | Result |
|---|---|
| `tests/unit/run_units.sh crossbar crossbar_random_start row_parser` | 3 passed, 0 failed |
| `tests/unit/plant_faults.sh` with the 12 crossbar faults | 12 caught, 0 missed |
| `make lint` | 9 of 9 checks passed |
| `make units` (`UNIT_JOBS=2`) | 19 passed, 0 failed |
| `make test` (`PARALLEL=2`) | A 32 passed, B 32 passed, G 2 passed, none failed |

Three fault patterns of `tests/unit/plant_faults.sh` follow the new text (hold ignored, full flag kept after a pop,
full flag set with a pop), and a fault that leaves the open flag set after the push that fills the slot was added.
All four are now first reported by the new assertion. With the assertion's stop lifted, the bench itself also
fails on the new fault (`in_ready` high with two rows in the slot, then three rows kept for one group).

## Not checked

The change has not been placed and routed at full size, so whether the flags are placed by their ports and what
core_clk gains are not known. The out-of-context runs used one seed, and the LUT levels were counted in variant A
only. As before, the proofs are at eight partitions, not sixteen. Of the planted faults only the crossbar's were
run, and the four-state runs were not repeated.
