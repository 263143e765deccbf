# Release run of commit 44f9049

Commit 44f9049 was cloned into an empty directory with build/ pointing at an empty folder, and

```
make -j12 RELEASE_THREADS=2 release
```

was started in it: synthesis of all three images, the golden image on seed 1 with the shell regions, and then the
golden image on seeds 2 to 4 and A and B on seeds 1 to 4 with every shell cell bound to its golden site, side by
side. The simulation side (`make release-sim`) ran from a second clean clone, of commit d2d416c, whose RTL,
testbench, tests and models are those of 44f9049 (`git diff 44f9049 d2d416c -- rtl tb tests model` is empty); that
target did not exist at 44f9049. The machine also ran other place-and-route jobs during both runs.

The run is not a release. Variant A fails timing on every seed, the four B runs were stopped unrouted after about 165 minutes of routing,
and `make release` therefore had not reached its checks, the flash image of the full images or the netlist smoke
test of its own. The checks below were run by hand on the finished golden and A runs, with the scripts of commit
8fe2ee3 (the crossing rules of DR-58 and the planted select fault, which 44f9049 lacks).

## Place and route

| Image | Seeds | core_clk | sdram_clk | tx_clk | rx clocks | Hold | Result |
|---|---|---|---|---|---|---|---|
| golden | 1 to 4 | 112.64 to 113.58 | 140.49 to 142.49 | 147.80 to 153.87 | 147.43 to 164.18 | met | met on all four |
| A | 1 | 92.96 | 117.86 | 94.56 | 146.28 to 159.85 | met | fails |
| A | 2 | 76.31 | 104.68 | 118.85 | 145.69 to 159.74 | met | fails |
| A | 3 | 96.22 | 108.70 | 127.89 | 151.03 to 160.03 | met | fails sdram_clk |
| A | 4 | 93.52 | 109.83 | 107.77 | 153.09 to 160.03 | met | fails |
| B | 1 to 4 | | | | | | stopped unrouted (119,000 to 137,000 arcs left after 160 min) |

Targets are 93.75 MHz for core_clk and 125 MHz for the others. The causes and the fixes that followed are in
`runs/release_locked.md` (third series). A uses 59,146 LUT cells, 52,680 flip-flops, 1,065 LUT RAM cells and 168
block RAMs of the LFE5U-85F, the golden image 18,856, 18,290, 197 and 28.

## Checks on the routed images

| Check | Result |
|---|---|
| Shell placement, golden seeds 2 to 4 and A seeds 1 to 4 against golden seed 1 | pass: 36,600 and 36,418 shell cells, 0 moved, missing or extra |
| Shell placement, planted move on A seed 1 | reported (1 moved) |
| Timing and hold (`scripts/check_timing.py`) | golden met on all seeds; A fails on every seed; no hold violation in any run |
| Routed I/O registers, golden and A on seed 1 | pass, 284 of 284, both planted faults reported |
| Routed crossings, golden and A on seed 1 | pass, 2,375 and 2,532 crossings, planted unlisted and unbounded faults reported on both, planted mixed and select faults on A |
| Placement pictures | `runs/release/placement_golden.png`, `runs/release/placement_a.png` |
| Flash image of the full images and its read-back | not run (needs B) |

## Simulation side

`make release-sim` on commit d2d416c, 15 passed, 0 failed:

| Part | Figures |
|---|---|
| Full-rate runs | A (DR-02): 47.794 M rows/s offered and taken, 95,844 of 95,844 rows, 70.7% combined, 0 PAUSE, 4 ports draining at once, merge equal to the reference. B (DR-02): 47.794 M rows/s, 70.4% combined, 0 PAUSE, equal. B (DR-12): 41.511 offered, 41.591 M rows/s taken, 58.5% combined, 8 PAUSE, equal |
| Line coverage over the CI tests | A 98.5% of 2,906 lines, B 98.5% of 2,909, merged 98.5% of 2,912 (32 tests each) |
| Netlist smoke test | golden (test_golden_smoke), A and B (mixed_70, merge equal to the reference) pass |
| Four-state run | A, B and golden pass, the forced unknown is reported |
| Models | cache pipeline 2,258,240 states and drain protocol 830,862 states without error, 10 of 10 planted faults caught, guard and arbiter proofs and covers pass |

## Not run or failed

A misses timing on every seed. B has no routed figure. `make release` did not complete, so the flash image of the
full images, its read-back check and the routed checks of B were not run. The full `make release` run of a commit
that meets timing is still to be made, and release 1.0 is not named.

## Second release run: commit cf63461

`make -j12 release` was started on commit cf63461 from a clean clone with build/ empty, after two earlier starts
on commits 05ce319 (B with router2, which had not converged on any full-size image) and 122424b (drain port
boxes, which kept the strict legaliser from finishing) were stopped (`runs/release_locked.md`, fifth series).
It binds each drain port's frame buffers next to its transmit MAC and all 80 of B's multipliers beside their
partitions, and routes every image with router1.

| Image | Seeds | core_clk | sdram_clk | tx_clk | rx clocks | Hold | Result |
|---|---|---|---|---|---|---|---|
| golden | 1 to 4 | 112.64 to 113.58 | 140.49 to 142.49 | 147.80 to 153.87 | 147.43 to 164.18 | met | met on all four, 186 to 293 s |
| A | 2 to 4 | | | | | | stopped after 113 min of routing with 49,979 to 52,132 of 278,720 arcs left |
| B | 1 to 4 | | | | | | stopped after 93 min of routing with 118,217 to 146,204 of 291,508 arcs left |

The A runs on seeds 2 to 4 and every B run were stopped to give the machine to A on seed 1 and to the A runs of
commit a53b057, after routing had slowed to about 400 arcs a minute with thirteen place and route runs side by
side. The shell placement check finds all 36,600 shell cells of the golden image on their seed-1 sites on seeds 2
to 4, and on seed 1 the routed I/O register check (284 of 284) and the crossing check (2,375 crossings in 31
clock pairs) pass with their planted faults reported (`make routed-checks-golden` in the clone). `make release`
did not complete, so the flash image of the full images and the checks of A and B were not run by it.

## Simulation side on the retimed drain

`make release-sim` on commit f932eeb (RTL of commit a53b057, with the frame word and count synchronizers
retimed) from a clean clone gave 15 passed, 0 failed in about 48 minutes, beside five place and route runs:

| Part | Figures |
|---|---|
| Full-rate runs | A (DR-02): 47.794 M rows/s offered and taken, 95,844 of 95,844 rows, 70.7% combined, 0 PAUSE, 4 ports draining at once, merge equal to the reference. B (DR-02): 47.794 M rows/s, 70.4% combined, 0 PAUSE, equal. B (DR-12): 41.511 offered, 41.591 M rows/s taken, 58.5% combined, 8 PAUSE, equal |
| Line coverage over the CI tests | A 98.5% of 2,914 lines, B 98.5% of 2,917, merged 98.5% of 2,920 (32 tests each) |
| Netlist smoke test | golden (test_golden_smoke), A and B (mixed_70, merge equal to the reference) pass |
| Four-state run | A, B and golden pass, the forced unknown is reported |
| Models | cache pipeline 2,258,240 states and drain protocol 830,862 states without error, 10 of 10 planted faults caught, guard and arbiter proofs and covers pass |

The figures match those of commit d2d416c, so the retiming changed no rate or merge result.

## Simulation side on the reset and receive mends

`make release-sim` on commit a2f3a0e from a clean clone gave 12 passed, 3 failed: the netlist smoke test did not
build on any image, because the watch that times `test_drain_core_reset` names the transmit MAC's state and the
core reset inside the board top, which a flat netlist does not have (40 Verilator errors of the form
`Can't find definition of 'u_shell' in dotted scope/variable: 'tb_top.dut.u_shell'`). Commit a6ded1d builds
that watch on the RTL alone. `make release-sim` on commit a6ded1d from a second clean clone then gave 15 passed,
0 failed in about 38 minutes, beside six place and route runs:

| Part | Figures |
|---|---|
| Full-rate runs | A (DR-02): 47.794 M rows/s offered and taken, 95,844 of 95,844 rows, 70.7% combined, 0 PAUSE, 4 ports draining at once, merge equal to the reference. B (DR-02): 47.794 M rows/s, 70.4% combined, 0 PAUSE, equal. B (DR-12): 41.515 offered, 41.595 M rows/s taken, 58.5% combined, 8 PAUSE, equal |
| Line coverage over the CI tests | A 98.4% of 2,972 lines, B 98.4% of 2,975, merged 98.4% of 2,978 (36 tests each) |
| Netlist smoke test | golden (test_golden_smoke), A (mixed_70, 142 partials merged into 139 keys, 75.9% combined) and B (mixed_70, 189 partials into 139 keys, 67.9%) pass, merge equal to the reference |
| Four-state run | A, B and golden pass with the receive clocks running and held, the forced unknown is reported |
| Models | cache pipeline 2,258,240 states and drain protocol 830,862 states without error, 13 of 13 planted faults caught, guard and arbiter proofs and covers pass |

The DR-02 figures equal those of commit f932eeb; the DR-12 rates are 0.004 M rows/s higher (41.511 and 41.591 there). Coverage counts 58 more RTL lines and 4 more tests than
there, and falls from 98.5% to 98.4%.

## Simulation side on the frame FIFO join mend

`make release-sim` on commit 0428e68 from a clean clone gave 15 passed, 0 failed in 40 minutes, beside the
routing of the fifteenth locked series and, for six minutes, a clean-clone CI run:

| Part | Figures |
|---|---|
| Full-rate runs | A (DR-02): 47.794 M rows/s offered and taken, 95,844 of 95,844 rows, 70.7% combined, 0 PAUSE, 4 ports draining at once, merge equal to the reference. B (DR-02): 47.794 M rows/s, 70.4% combined, 0 PAUSE, equal. B (DR-12): 41.515 offered, 41.595 M rows/s taken, 58.5% combined, 8 PAUSE, equal |
| Line coverage over the CI tests | A 98.4% of 2,976 lines, B 98.4% of 2,979, merged 98.4% of 2,982 (39 tests each) |
| Netlist smoke test | golden (test_golden_smoke), A (mixed_70, 142 partials merged into 139 keys, 75.9% combined) and B (mixed_70, 189 partials into 139 keys, 67.9%) pass, merge equal to the reference |
| Four-state run | A, B and golden pass with the receive clocks running and held, the forced unknown is reported |
| Models | cache pipeline 2,258,240 states and drain protocol 830,862 states without error, 13 of 13 planted faults caught, guard and arbiter proofs and covers pass |

The full-rate and netlist figures equal those of commit a6ded1d. Coverage counts 4 more RTL lines and 3 more
tests than there (the three join tests). `make release-sim-planted` passes on the same commit. The join tests
do not run on a netlist, where the testbench has no skew option.
