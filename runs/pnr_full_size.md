# Full-size place and route of variants A and B

Variants A and B were taken through nextpnr-ecp5 0.11.1 at full size (LFE5U-85F, CABGA756, speed 8,
`constraints/sabalan.lpf`). Both variants have routed (`runs/pnr_a.md`, `runs/pnr_b.md`, ninth series). This record keeps what
each attempt reached and what stopped it.

## Utilisation after packing

From the pack step of nextpnr on the netlists of commit f2a949c (the same figures appear in every attempt within
a few hundred cells):

| Resource | Variant A | Variant B | Device |
|---|---|---|---|
| LUT cells (TRELLIS_COMB) | 62,082 (74%) | 63,809 (76%) | 83,640 |
| Flip-flops (TRELLIS_FF) | 51,658 (61%) | 55,258 (66%) | 83,640 |
| Block RAM (DP16KD) | 166 (79%) | 166 (79%) | 208 |
| Multipliers (MULT18X18D) | 0 | 80 (51%) | 156 |
| I/O (TRELLIS_IO) | 173 (47%) | 173 (47%) | 365 |

The requirements estimate 51,300 LUTs; the design is about 21% above that. Both images pack, so `make pack`
in CI checks this fit on every commit.

## Attempts

| Run | Netlist | Placer and options | Result |
|---|---|---|---|
| A and B, shell locked to the golden sites, regions | an earlier tree (before commit 6d73ef1), in a copy | static | aborted at the first refinement iteration after 10 min (`Assertion failure: index < length`, relptr.h:56) |
| A, shell locked, regions, `--parallel-refine` | same | static | same abort |
| A, shell locked, regions | same | HeAP | no legal site for a carry cell (`Unable to find legal placement for cell '$nextpnr_CCU2C_108$CCU2_COMB0'`) |
| A, shell locked by `BEL` attribute, no regions | same | HeAP | refinement ran 40 iterations without an abort (timing cost 4,501 to 3,484); stopped to free the machine |
| A, nothing locked, no regions | same | static | placed (static 25 min, refinement 1,383 s), routing with router1 stopped after 9 min with 218,000 of 284,596 arcs left |
| B, nothing locked, no regions | commit f2a949c | static | placement and refinement under way when the session closed |
| A, nothing locked, no regions | commit f2a949c | static, router2, 4 threads | placement under way when the session closed |

The abort comes from nextpnr itself and appears only when cells are bound to sites before placement, with
either binding method. The runs with the shell locked therefore use HeAP (`LOCKED_PLACER` in
`flow/settings.mk`).

## Timing estimate after placement

The unlocked static placement of A (before routing) gave these estimates:

| Clock | Estimate (MHz) | Target (MHz) |
|---|---|---|
| core_clk | 51.04 | 93.75 |
| sdram_clk | 58.99 | 125 |
| tx_clk | 79.42 | 125 |
| phy0_rxc to phy3_rxc | 92.12 to 124.35 | 125 |
| ref_clk | 192.23 | 25 |

Every unit meets a third above its clock alone (the `ooc_*` records), so the loss comes from placement at 74%
utilisation without regions, from long boundary and reset nets (the golden image shows `core_sdram_reset`
crossing the die with 5.46 ns of routing), and from the SDRAM and MAC logic being pulled away from their pins.
These are estimates before routing, and no routed figure exists for either variant.

## Second series: regions, parallel refinement and the missing core_clk global

These runs used the netlists named in each row, all with seed 1 and `--timing-allow-fail`.

| Run | Netlist | Placer and options | Result |
|---|---|---|---|
| A and B, regions (`make pnr` as first written) | commit 214961b | static, router2 | legalised, then simulated annealing printed no step after its first iteration in 40 min; stopped |
| A and B, regions | commit bdad3cf (local reset copies) | static, router2 | strict legaliser still running after 35 min; stopped |
| A and B, regions | commit bdad3cf | static, `--parallel-refine`, router2 | same, still legalising after 35 min; stopped |
| A and B, no regions | commit bdad3cf | static, `--parallel-refine`, router2 on 3 threads | placed in 33 min; estimate core_clk 44.6 (A) and 48.0 (B), sdram_clk 63.7 and 75.0, tx_clk 81.0 and 92.6 MHz; router2 overuse 116,015, 67,736, 47,460, 38,995 ... 37,585 wires after 9 iterations (96 min, A) and rising again; stopped |
| A and B, no regions (`make pnr`) | commit f4ef37a | static, `--parallel-refine`, router2 on 5 threads | router2 overuse 41,047 after 3 iterations, the same course; stopped |
| A, HeAP; A, HeAP with `--placer-heap-beta 0.75` and router1; A and B, static with router1 | commit f4ef37a | as named | stopped during placement once the cause below was found |

The regions are therefore left out of `make pnr`, and `--parallel-refine` is used (the simulated annealing of the
static placer's refinement takes about 20 minutes without it at this size).

The cause of the low estimates and of the router stalling was in the global clocks. nextpnr routes every
global clock that drives anything other than a flip-flop clock pin (block RAM clocks, PLL inputs) on one of the
eight global networks that reach fabric inputs, and it routes the clocks in the reverse of their promotion
order, so the clock with the fewest loads comes first. The board top had nine global clocks, eight of them
driving block RAM or PLL inputs. The ninth, the SDRAM clock from CLKOS3, which drives only two ODDRX1F, was
routed first and took global 0, and core_clk, promoted first and routed last, found no fabric global left:

```
Info:     promoting clock net core_clk to global network
...
Info:     routing clock net $glbnet$u_shell.sdram_clock_shifted using global 0
Info:     routing clock net $glbnet$ref_clk$TRELLIS_IO_IN using global 1
...
Info:     routing clock net $glbnet$tx_clk using global 7
Info: Running router2...
```

core_clk, with about 39,000 flip-flops and 146 block RAMs, was then routed on general routing. The golden
image had the same fault, which its small core hid. Commit 585e6aa forwards the SDRAM clock from sdram_clk
through the pin's ODDRX1F (inverted, 4.0 ns behind the outputs, inside the 3.0 to 4.6 ns window of the read
budget in the interface timing budgets) and turns CLKOS3 off, so eight globals serve the eight clocks.

## Third series: router1 after the global clock fix

`make pnr` at commit 1e83b9a (netlists of the RTL of commit 585e6aa, static placer with `--parallel-refine`,
seed 1, no regions, router1). Both variants now have every clock on a global network:

```
Info:     routing clock net $glbnet$ref_clk$TRELLIS_IO_IN using global 0
...
Info:     routing clock net $glbnet$core_clk using global 7
```

router2 was tried first on the same netlists (`make pnr` at commit 3821e25). With core_clk on a global its
overuse on A fell faster than before (116,414, 65,331, ... 24,686 wires after 8 iterations) but then rose again
(26,211 after 10), and on the golden image, at a quarter of the device, it still had 9,168 overused wires after
5 iterations. router1 routes the golden image, so `make pnr` uses router1.

| | Variant A | Variant B |
|---|---|---|
| LUT cells (TRELLIS_COMB) | 62,205 of 83,640 (74%) | 63,953 (76%) |
| Flip-flops | 52,319 (62%) | 55,919 (66%) |
| Block RAM (DP16KD) | 166 of 208 (79%) | 166 (79%) |
| LUT RAM write ports | 995 | 995 |
| Multipliers | 0 | 80 of 156 (51%) |
| Placement estimate, core_clk / sdram_clk / tx_clk (MHz) | 57.63 / 80.55 / 73.61 | 48.03 / 71.66 / 74.96 |
| router1 at the stop | 163,135 arcs left after 30 min 28 s | 219,166 arcs left after 22 min 48 s |

Neither variant finished routing before the session's runs had to stop: router1 was still taking about 400
arcs off its queue for every 1,000 it routed, so both would have needed about another hour. No routed figure,
hold report, placement picture or bitstream exists for either variant. The placement estimates are pessimistic
(the golden image estimated core_clk at 88.10 MHz and routed at 110.79 MHz), so they do not show whether the
clocks close.

## Fourth series: routing time and the spread of the caches

`make pnr` was started again on the netlists of the RTL of commit 9d5a55f (the same synthesis input as commit
585e6aa, 60-record drain frames), static placer with `--parallel-refine`, seed 1, no regions, router1. Placement
was identical to the third series (the same estimates to the last digit) and took about 40 minutes. router1 then
ran for more than three hours on each variant:

| Routing time | Variant A, arcs left | Variant B, arcs left |
|---|---|---|
| 0 min | 286,583 | 298,308 |
| 30 min | 151,757 | 197,598 |
| 60 min | 115,208 | 172,188 |
| 90 min | 94,537 | 162,001 |
| 120 min | 74,297 | 153,184 |
| 150 min | 60,929 | |
| 188 min | 45,905 | |
| 240 min | 29,254 | |
| 295 min | 0, routed | |

A finished routing after 5 hours 36 minutes in all (`runs/pnr_a.md`). B fell by fewer than 10,000 arcs per
half hour after the first hour, so it was stopped after 2 hours 9 minutes with 151,088 arcs left, and its
machine time went to the placements below.

To see why, a placement of A on seed 2 was written without routing (`--no-route`, estimate core_clk 46.64,
sdram_clk 68.98, tx_clk 102.62 MHz) and examined. The cells of every combining cache were spread over 50 to 120
columns and up to 55 rows of the 126 by 95 tile die, although one cache fits in about 15 by 15 tiles. Its five
line RAMs lay up to 96 columns apart, and the 47 LUT RAM cells of its eviction queue were placed 40 to 80 tiles
from the logic that writes and reads them, because a LUT RAM needs three free slices of one tile and such tiles
are rare among the cache logic at 74% use. The same placement was then routed with router2 (`--no-place` on the
written netlist, whose own settings had to be edited to select router2), which wrote its congestion by net after
the first iteration: 95,809 wires were overused, and the nets of the 16 caches carried 85,027 of the overuse, the
largest single share from the eviction queues' read and write addresses (96 nets, 10,671) followed by the line
and bypass buses (`ram_line`, `h_line`, `c_line`). The overuse was spread over the whole die, with no single hot
spot.

Three placements were tried to keep each partition together. `flow/partitions.py` binds each partition's three
buffer RAMs and five cache RAMs to eight neighbouring sites of one RAM row (crossbar group g on row 22, 46, 70 or
82), and can also hold the partition's LUTs, flip-flops and LUT RAM in a box around them (`make pnr
PNR_PRE_PLACE=flow/partition_rams.py` or `flow/partition_floorplan.py`). Bound block RAMs did not make the static
placer abort, unlike the bound shell cells of `runs/flow_shell_lock.md`.

| Run (seed 1) | Wire length after refinement | Estimate core / sdram / tx (MHz) | Arcs left after 11 min of router1 |
|---|---|---|---|
| A, static, nothing bound (`make pnr`) | 676,664 | 57.63 / 80.55 / 73.61 | 194,917 |
| A, static, partition RAMs bound | 638,334 | 56.47 / 65.50 / 77.48 | stopped before routing |
| A, static, RAMs bound and logic in boxes | 608,199 | 50.63 / 102.86 / 64.47 | 209,818 |
| B, static, nothing bound (`make pnr`) | 820,655 | 48.03 / 71.66 / 74.96 | 237,616 |
| B, static, partition RAMs bound | 762,555 | 49.80 / 62.79 / 65.33 | 224,904 (211,105 after 16 min, stopped) |
| B, static, RAMs bound and logic in boxes (wider lower bands) | | | legaliser failed: `Unable to find legal placement for all cells` |
| A and B, HeAP, nothing bound | | | stopped in the second global iteration (175 s for A) to make room for the next two |
| A and B, HeAP, partition RAMs bound | | | second global iteration took 263 s (A) and 1,158 s (B) on a loaded machine; stopped |
| A and B, HeAP, RAMs bound and logic in boxes | | | A made no iteration in 25 minutes; B failed: `Unable to find legal placement for cell 'core.u_core.g_partition[8].cache.source_LUT4_Z_5'` |

Binding the RAMs shortened the wire by 6 to 7%, and the boxes by 10% on A, but router1 was no faster on either,
and the core_clk estimate did not improve. The boxes of A used bands of rows 12 to 33, 35 to 57, 59 to 75 and 76
to 95; after the failure of B the two lower bands were widened to overlap (57 to 79 and 74 to 95), which is the
committed setting, and B then failed in the static legaliser instead. HeAP was too slow at this size to finish
in the time available. None of these placements is used by default.

## Fifth series: router settings, seeds and bound partition sites

`make pnr` now places (`--no-route`, `placed.json`) and routes (`--no-place` on that netlist) in two stages, so
that one placement can be routed with other settings. `flow/route_settings.py` writes the router settings into
the placed netlist, because nextpnr takes them from there and not from its command line.

### Router settings

router1 lowers the cost of taking a wire from another net on a critical arc to max(0.05, 1 − criticality) of
the full cost. With every core clock failing by a wide margin most arcs are critical, so the experiment turned
this off (`timing_driven` set to 0 in the placed netlist, which also stops router2 from weighing criticality).
Both settings ran side by side on the seed-2 placement of A from the fourth series:

| Routing time | router1, as used (arcs left) | router1, timing_driven 0 (arcs left) |
|---|---|---|
| 4 min | 195,067 | 177,847 |
| 11 min | 148,008 | 136,237 |
| 19 min | 126,454 | 119,103 |
| 29 min | 108,341 (73,289 rip-ups) | 105,675 (44,214 rip-ups) |

The rip-ups fell by 40%, but each arc took longer to route and the lead shrank from 9% to 2.5% in half an
hour, so the setting is not used. router2 with `timing_driven` 0 on the same placement (two threads) left
95,996 wires overused after the first iteration, 26,886 after the fourth and 17,198 after the ninth, falling by
less than 1% per iteration at the end, the same course as the timing-driven router2 runs of the second series.

### Seeds of B with nothing bound

The netlist of the RTL of commit ef6864a was placed on seeds 1, 2 and 3 side by side (static placer, parallel
refinement on three threads, 30 to 38 minutes each) and routed with router1:

| Routing time | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| 15 min | 234,565 | 213,149 | 233,252 |
| 30 min | 215,770 | 192,387 | 216,600 |
| 60 min | | 173,529 | |
| 90 min | | 160,767 (stopped) | |

Seeds 1 and 3 were stopped after 41 minutes. router2 on seed 2 (two threads) left 110,604 wires overused after
the first iteration and 46,583 after the sixth, and router2 on seed 3 with a bounding-box margin of 8 tiles
instead of 3 (`router2/bbMargin`) 115,210 and 54,971 after the fourth. Both were stopped.

### Where the wire of B goes

`scripts/wire_density.py` spreads the half-perimeter of every net evenly over its bounding box and reports the
resulting demand per tile, the wire by unit and the columns spanned by each partition's block RAMs and
multipliers:

| Placement | Demand mean / 90% / 99% / max | Wire | RAM span (columns) | Multiplier span |
|---|---|---|---|---|
| A, seed 1, nothing bound (netlist of commit ef6864a) | 75.7 / 117.5 / 153.6 / 212.2 | 647,450 | 20 to 97 | |
| B, seed 2, nothing bound (ef6864a) | 89.4 / 139.0 / 189.8 / 268.7 | 794,863 | 49 to 103 | 14 to 82 |
| B, seed 2, RAMs and multipliers bound (ef6864a) | 86.2 / 135.3 / 171.1 / 250.7 | 756,181 | 15 to 17 | 9 to 88 |
| B, seed 1, bound (netlist of commit c836ae0) | 82.7 / 123.2 / 158.7 / 208.0 | 713,360 | 15 to 17 | 9 to 88 |
| B, seed 3, bound (c836ae0) | 81.9 / 122.9 / 158.9 / 209.8 | 702,701 | 15 to 17 | 9 to 88 |
| B, seed 1, bound, multipliers in windows (018cd75) | 83.5 / 123.8 / 155.1 / 194.4 | 721,659 | 15 to 17 | 9 to 11 |
| A, seed 1, RAMs bound (018cd75) | 76.0 / 116.6 / 147.7 / 187.7 | 649,402 | 15 to 17 | |

With nothing bound, the static placer spreads the RAMs and multipliers of every partition along their rows, so
each cache is drawn out over most of the die's width and the demand peaks along the RAM and multiplier rows
(the caches carry 418,291 of B's 794,863 of wire, and A's 315,195 of 647,450). The MAC ports come next with
about a quarter of the wire, two of them spread over 75 rows between their pins and RAMs placed on rows 46 and
82. `flow/partitions.py` now binds each partition's five multipliers too, in the multiplier row nearest its RAM
row (rows 10, 34 and 58, the two lower RAM rows sharing row 58). The first version chose the nearest free sites
partition by partition and left the last partition of row 58 with sites 88 columns apart. The committed version
gives the partitions of one row runs of five sites in column order from a window centred on them (9 to 11
columns each). Binding lowered the peak demand of B from 269 to 194, below that of A with nothing bound.

### Routing of the bound placements

router1 on the bound placements (`PNR_PRE_PLACE=flow/partition_rams.py`), arcs left:

| Routing time | B seed 2, ef6864a, nearest-first multipliers | B seed 1, c836ae0, nearest-first | B seed 3, c836ae0 | B seed 1, 018cd75, multipliers in windows | A seed 1, 018cd75, RAMs bound | A seed 1, ef6864a, nothing bound (for comparison) |
|---|---|---|---|---|---|---|
| 15 min | 225,742 | 211,551 | 240,396 | 248,124 | 237,610 | 154,687 |
| 30 min | 205,354 | 178,104 | (stopped at 21 min, 221,682) | 225,809 | 219,608 | 120,157 |
| 60 min | 181,853 (stopped at 64 min) | 140,707 | | 196,782 (stopped at 77 min) | 187,221 (stopped at 68 min) | 93,067 |
| 90 min | | 123,940 | | | | 67,277 |
| 120 min | | 108,769 | | | | 48,966 |
| 150 min | | 96,990 | | | | 30,944 |
| 180 min | | 81,150 | | | | 24,256 |
| 195 min | | 70,047 | | | | 21,149 |
| 206 min | | 66,089 (still routing at the stop) | | | | 18,876 |

router2 (three threads) on the bound seed-1 placement left 106,861 wires overused after the first iteration,
25,485 after the eighth and 27,742 after the tenth, and was stopped.

Binding helped the seed-1 placement of B (netlist of commit c836ae0) most: 178,104 arcs left after 30 minutes
against 192,387 for the best seed with nothing bound, and 66,089 after 206 minutes, when it was still taking
about 10,000 arcs off per quarter hour and was left unfinished when the runs had to stop. It did not
help every placement. The bound seed-2 and seed-3 placements of B and the bound placement of A routed more
slowly in their first hour than the unbound ones, although their estimated wire demand was lower. A partition's
eight RAMs now sit side by side within 16 columns, each with about 70 address and data pins, so the tiles along
the RAM rows carry more pins than the estimate sees, which is a likely cause that has not been checked. A with
nothing bound finished routing after 4 hours 26 minutes (`runs/pnr_a.md`).

The routing stage of these runs read the placed netlist back without packing, which left the receive clocks and
ref_clk timed against nextpnr's default of 12 MHz (see `runs/pnr_a.md`). `flow/clock_constraints.py` now puts
their constraints back before routing.

## Sixth series: pins along the RAM rows, on a loaded machine

Netlists of the RTL of commit 3c4b2ed (registered arbiter ready, registered lockstep issue, drain buffers read
on every cycle), static placer with `--parallel-refine` on three threads, 27 to 35 minutes per placement, then
router1. Five or six routers ran at once on the 15-core machine, so the routing times below are longer than
those of the earlier series, where at most three ran. All runs ended when the machine was shut down; none
finished.

| Placement | Wire (half-perimeter) | Peak demand per tile | Arcs left after 15 min | after 30 min |
|---|---|---|---|---|
| A, seed 1, nothing bound | 670,830 | 246 | 198,385 | 170,944 (143,608 after 40 min) |
| B, seed 1, partition RAMs and multipliers bound | 704,673 | 200.2 | 261,810 | 215,764 |
| B, seed 2, bound | 693,192 | 197.5 | 260,601 | 222,773 (stopped at 33 min) |
| B, seed 3, bound | | | 259,338 | (stopped at about 20 min) |
| B, seed 1, nothing bound | | | 237,019 | about 209,000 after 29 min |
| B, seed 1, bound, MAC port RAMs bound too | | | | placement unfinished at the shutdown |

The placement estimate of A was core_clk 63.82, sdram_clk 77.96 and tx_clk 94.98 MHz. The time router1 took
for its first 20,000 arcs ranged from 34 to 328 s over placements of B, old and new, and did not predict which
placement routed faster later.

`scripts/pin_density.py` counts the connected cell pins per tile of a placed netlist, putting a block RAM or
multiplier pin on the tile of the routing wire it joins. It was run to test the cause suggested in the fifth
series, that bound RAMs crowd pins into the tiles along the RAM rows. The counts were the same for the fast and
the slow placements: 99th percentile 94 to 102 pins and maximum 112 to 114 per tile, the maxima on full slice
tiles, about 650 pins in each 16-column band of a RAM row with the RAMs bound or not, and at most 572 in a band
of a multiplier row. Pin density along the RAM rows therefore does not explain the difference, and the cause
stays open.

Two properties of the device and the floorplan were read from the placements instead:

- The DP16KD sites lie in rows 22, 46, 70 and 82 (52 each: 16 left of column 40, 32 from 40 to 111, 4 to the
  right) and the MULT18X18D sites in rows 10, 34 and 58 (52 each). The partitions of crossbar group 3, on RAM
  row 82, are 24 rows from their multiplier row 58, which also holds group 2's, 40 of B's 80 multipliers in all.
  Every other group is 12 rows from its multiplier row. This is the likeliest reason why B, with only about 5%
  more wire than A, routes so much more slowly, and it has not been tested.
- The MAC ports carry 185,000 to 199,000 of the wire. Their PHY pins lie on the left edge (ports 0 and 1 in
  rows 26 to 44, ports 2 and 3 in rows 47 to 65), but the logic of ports 2 and 3 spread over rows 32 to 87
  because their RAMs landed on rows 46 and 82. `flow/partition_port_rams.py` binds each port's six RAMs to the
  free sites left of column 40 on the RAM row nearest its pins (rows 22, 22, 46 and 46) as well as the
  partitions' RAMs and multipliers.

## Seventh series: a three-row partition layout, on a quieter machine

Netlists of `make synth` on the RTL of commit 144bfc5 (drain frame buffers read through the DP16KD output
register), static placer with `--parallel-refine` on three threads, router1. Five placements ran side by side and
took 15 to 19 minutes each, about half the time of the sixth series. The slower runs were stopped as the others
pulled ahead, so that at most four routers shared the machine, then two, and A ran alone after 2 hours 48 minutes.

| Placement | Wire (half-perimeter) | Demand mean / 99% / max | Estimate core / sdram / tx (MHz) |
|---|---|---|---|
| A, seed 1, nothing bound | 672,434 | 77.9 / 166.2 / 233.7 | 62.59 / 80.29 / 95.49 |
| B, seed 1, partition RAMs and multipliers bound, MAC port RAMs beside their pins (`flow/partition_port_rams.py`) | 714,091 | 82.9 / 155.5 / 203.5 | 58.52 / 84.05 / 64.99 |
| B, seed 1, three-row layout (`flow/partition_three_rows.py`) | 734,751 | 84.6 / 157.6 / 195.8 | 56.65 / 62.66 / 86.63 |
| B, seed 1, nothing bound | 806,083 | 90.5 / 207.8 / 342.3 | 65.00 / 83.15 / 86.63 |
| B, seed 2, nothing bound | 782,707 | 88.5 / 197.9 / 298.3 | 67.62 / 89.17 / 102.62 |

The three-row layout leaves RAM row 82 to the rest of the design: partitions 0 to 4 take RAM row 22, 5 to 9 row
46 and 10 to 15 row 70 (row 46 from the right, so that the partitions of a crossbar group stay together), each
partition's multipliers go to the multiplier row 12 rows above its RAMs, and the MAC ports' RAMs take the
leftmost sites of rows 22 and 46. It tests the cause named in the sixth series, the 24 rows between the
partitions of group 3 and their multipliers.

Arcs left in router1 (`scripts/route_progress.py`):

| Routing time | A, nothing bound | B, MAC RAMs bound | B, three rows | B seed 1, nothing bound | B seed 2, nothing bound |
|---|---|---|---|---|---|
| 15 min | 166,892 | 206,817 | 213,977 | 239,559 | 206,182 |
| 30 min | 131,578 | 176,505 | 186,062 | 222,289 after 26 min, stopped | 185,469 |
| 60 min | 94,034 | 148,226 | 142,936 | | 164,225 (stopped at 62 min) |
| 90 min | 63,033 | 128,730 after 87 min, stopped | 117,055 | | |
| 120 min | 50,373 | | 95,081 | | |
| 150 min | 42,587 | | 79,806 | | |
| 168 min | | | 74,953, stopped | | |
| 180 min | 33,392 | | | | |
| 240 min | 24,022 | | | | |
| 270 min | 16,590 | | | | |
| 301 min | 0, routed | | | | |

Both seeds of B with nothing bound were the slowest of the five, as in the fifth series. Binding the MAC ports'
RAMs beside their pins gave the fastest first half hour of any B placement so far (176,505 arcs left against
178,104 for the best run of the fifth series), and the three-row layout overtook it in the second half hour:
after 83 minutes it had 123,309 arcs left, where the MAC-bound placement had 128,730 after 87. The MAC-bound
run was then stopped to give the other two more of the machine. The three-row placement is the fastest B
placement of all series after the first half hour (117,055 arcs left after 90 minutes and 95,081 after 120,
against 123,940 and 108,769 for the best of the fifth series). This supports the cause named in the sixth
series, the distance of group 3 from its multipliers, but on one seed it does not prove it.

The three-row run took off about 270 arcs a minute in its third hour, so it would have needed more than four
further hours, more than the time available; it was stopped after 168 minutes with 74,953 arcs left so that A
could finish alone. A's tail was slower than that of the netlist of commit ef6864a (33,392 arcs left after 180
minutes, against 24,256), and it finished after 301 minutes against 266. Its figures are in `runs/pnr_a.md`:
core_clk 82.48 and sdram_clk 120.24 MHz, up from 64.69 and 87.02.

The three-row layout was then placed on seeds 2 and 3 (`make pnr` with `PNR_SEED_b`, placement 26 and 28
minutes beside A's router) and routed for an hour beside A:

| Routing time | Seed 1 (above) | Seed 2 | Seed 3 |
|---|---|---|---|
| 15 min | 213,977 | 222,813 | 226,855 |
| 30 min | 186,062 | 190,253 | 195,745 |
| 60 min | 142,936 | 155,103 | 162,020 |
| Estimate core / sdram / tx (MHz) | 56.65 / 62.66 / 86.63 | 56.04 / 71.24 / 84.37 | 57.79 / 77.35 / 82.64 |

Seeds 2 and 3 were stopped after an hour, as neither could finish in the time available. After an hour they lie
within the range of B's bound placements in the fifth series (140,707 to 196,782 arcs left), so the layout does
not make every seed fast, and seed 1 stays the one to route to the end.

Where the MAC ports' wire goes, from `scripts/net_wire.py` on the placement of A (202,332 of 672,434 in nets
whose pins lie mostly in the ports):

```
u_shell.port: 32244 nets, half-perimeter wire 202332
     28528   1596  u_shell.port_status[*]
     18228    513  u_shell.port_config[*]
     10288    896  u_shell.port[*].u_mac_port.u_tx_config.held[*]
     10191    644  u_shell.port[*].u_mac_port.u_rx_config.held[*]
      9070    896  u_shell.port[*].u_mac_port.tx_config[*]
      8352    644  u_shell.port[*].u_mac_port.rx_config[*]
```

The status words of the four ports (1,596 nets) run in parallel to the register block, and the configuration
(513 nets) runs from it to every port and is then held again in each port's receive and transmit domains
(1,540 nets). Together these buses, which change only when the host writes a register or a counter moves, carry 84,657 of
the ports' wire, 42%.
Reading the status through a narrow per-port multiplexer and sending the configuration over a narrow serial
bus would remove most of it; that is an RTL change to the shell and is not made here.

## Eighth series: the same placement under load, router2 congestion maps and the ground net

The three-row seed-1 placement of B from the seventh series (RTL of commit 144bfc5) was routed again with
router1, on a machine that was also compiling and running testbenches on about ten cores. router1 is
deterministic, and it retraced the seventh-series run arc for arc, but 2.1 times slower: 108,000 arcs took
783.72 s of routing against 374.99 s. At that rate the route would have needed far longer than the session, and
even at the quiet rate the seventh series points to more than seven hours (74,953 arcs left after 168 minutes,
falling by about 270 a minute), so it was stopped after 17 minutes. A full-size route of B must run alone.

The same placement was then used to find where B's wire demand lies, with router2 on four threads (its settings
written into the placed netlist by `flow/route_settings.py`):

| Iteration | router2 as in the second series (A) | `router2/alt-weights` | `router2/histCongWeight` 4 |
|---|---|---|---|
| 1 | 116,015 | 61,988 | 107,091 |
| 4 | 38,995 | 40,178 | 50,684 |
| 6 | | 35,121 | |
| 10 | | 30,238 | |
| 16 | | 27,292 (heat-map run) | |
| 22 | | 26,579 | |

The figures are wires used by more than one net. With the alternative weights the overuse falls fastest, but by
about 1% an iteration after the tenth, the same course as every earlier router2 run, and both runs were
stopped. A third run with the alternative weights wrote router2's congestion maps (`router2/heatmap`). After
six iterations the 35,704 overused wires were spread over the die with the most in columns 15 to 25 (the MAC
ports and the partitions at the left end of the RAM rows) and in rows 20 to 40, around RAM row 22 and its
multiplier row. By wire type, 10,969 were local wires inside a tile (type NONE, the input multiplexers of the
slices), 8,087 vertical and 3,031 plus 2,335 horizontal length-2 and length-1 wires, and 5,348 horizontal
length-6 wires, so the shortage is in the short wires that reach the slices, not in the long lines. By unit,
the partitions carried 25,629 of the overuse, the MAC ports 19,823, the crossbar 6,346 and the ports' status
and configuration buses 2,375 and 2,364.

The most overused single net was the shared ground net (913 wires). It had 5,137 sinks from one driver across
the whole die: 3,008 read-address inputs of the caches' eviction queue LUT RAMs and 164 plus 164 of the unhash
payload LUT RAM, 798 write-address inputs, 117 I/O register resets and 224 constant multiplier inputs.
nextpnr folds a constant into a logic LUT but cannot do so for a LUT RAM address. The queue (eight places) and
the payload memory (four) now use all 16 words of their LUT RAMs with the spare address bits copying used ones
(commit ff7ca3b), so no LUT RAM input is tied off. The next netlists (commit ff7ca3b, with the SDRAM I/O
register change) were placed again with the three-row layout on seed 1 (wire 730,091 against 734,751) and
probed the same way:

| router2 `alt-weights`, overused wires | Iteration 1 | 4 | 6 |
|---|---|---|---|
| RTL of 144bfc5 | 61,988 | 40,178 | 35,121 |
| ground net off the LUT RAMs | 62,094 | 40,059 | 34,560 |

The ground net left the list of overused nets, but the total fell by only 2%, because the copied address bit
now runs to every LUT RAM of its queue instead (`queue_read[2]` of one cache, 157 wires). The other most
overused nets are the register address bits 5 and 6 (328 and 271), which select the port in the register
block's read multiplexer over all four ports' status words, and the arbiter's grant to each cache (about 150
each), which selects 188 LUTs of the arbiter's 16-way victim multiplexer beside that cache.

### Netlists of commit baf9cb9

Every RTL change of this round was then merged: the flush hold copies in the crossbar and parsers, the SDRAM I/O
registers without reset, the spill stage fill state on enables, the narrow MAC port register buses and the LUT
RAM addressing. `make -j2 pnr` placed A (nothing bound) and B (three-row layout) on seed 1 side by side, with
two testbench runs and a router2 run on the machine, in 27 and 26 minutes, and started router1 on both.

| Placement | Wire (half-perimeter) | Demand mean / 99% / max | Estimate core / sdram / tx (MHz) |
|---|---|---|---|
| A, seventh series (RTL of 144bfc5) | 672,434 | 77.9 / 166.2 / 233.7 | 62.59 / 80.29 / 95.49 |
| A, commit baf9cb9 | 726,157 | 82.6 / 176.0 / 303.3 | 67.57 / 74.90 / 87.10 |
| B three-row, seventh series | 734,751 | 84.6 / 157.6 / 195.8 | 56.65 / 62.66 / 86.63 |
| B three-row, commit baf9cb9 | 755,917 | 86.6 / 158.6 / 199.6 | 62.11 / 73.51 / 61.29 |

Both placements are longer than before. In A the MAC ports' wire went from 202,332 to 197,711 only, because
the buses between the register block and the ports (84,657 with their receive and transmit copies, seventh
series) became 66,519 in the same nets and their replacements, of which each port's own configuration copy
takes 25,906 (`scripts/net_wire.py`), and the partitions' wire grew from 300,538 to 333,424 with the new
placement. router2 with the alternative weights on the B placement left 65,187, 43,261 and 38,080 wires
overused after iterations 1, 4 and 6, against 62,094, 40,059 and 34,560 on the placement of commit ff7ca3b.
The status and configuration buses left the list of overused units, but the partitions' share rose from 30,433
to 36,093 after four iterations. One seed per netlist cannot separate the RTL changes from the spread between
placements, which in the seventh series was 143,000 to 162,000 arcs left after an hour on three seeds of the
same netlist.

Because the router's time depends on the load, router1 is compared here by the arcs left after a given number
of routed arcs, which is the same for a run alone and a run on a busy machine:

| Arcs routed | A, seventh series | A, baf9cb9 | B three-row, seventh series | B three-row, baf9cb9 |
|---|---|---|---|---|
| 100,000 | 236,836 | 244,019 | 245,910 | 254,056 |
| 200,000 | 205,073 | 207,528 | 207,703 | |
| 300,000 | 171,296 | 176,400 | 180,351 | 181,789 |
| 400,000 | 141,728 | 151,032 | 157,324 | 158,772 |
| 500,000 | 119,939 | 129,052 (at 499,000) | 135,518 | 137,475 |

The placement of B is drawn in `runs/placement_b.png` (shell blue, core green, block RAMs orange, multipliers
red, written by `scripts/placement_png.py` from the placed netlist). Both runs were stopped after 124 and 125 minutes of routing, so that the session's work could land. At equal
work, A of commit baf9cb9 has 4 to 8% more arcs left than the A that finished in the seventh series, and B stays
within 1% of the seventh-series B, which needed more than seven hours. Neither run shows whether the failing
core_clk and sdram_clk paths of A are gone. A full-size route of A on this RTL takes about five hours alone, and
one of B more than a session, so B needs a lower wire demand before it can be routed. The overused nets point at
two places: the arbiter's victim multiplexer, where each cache's grant bit selects 188 LUTs of the 16-way
multiplexer beside that cache, and each MAC port's configuration copy.

## Ninth series: fewer cells, shorter nets, and both variants routed

The congestion maps of the eighth series named two kinds of cause: logic that changes rarely but is held in
flip-flops with wide multiplexers, and single nets that fan out to a whole unit. Two changes were made:

- The core counters (hits, misses and guard evictions of every partition, rows and discards of every port) and
  each MAC port's twelve counters moved into counter banks, RAM visited in turn by one adder (block RAM in the
  core, LUT RAM in each port), commit 88acc27.
- Each cache's eviction queue is split into three memories (key, acc0, acc1), each addressed by its own copy of
  the read and write pointers, commit b42e0a5. The queue pointers had been the most congested nets of the caches
  in router2's maps, each reaching all 47 LUT RAMs of its queue. In the synthesized core of B each cache's
  queue has nine distinct read address nets (three copies of three bits), each reaching the 15 or 16 LUT RAMs of
  its memory (the top bit on two address inputs of each), so synthesis kept the copies apart.

Together they removed 3,131 LUT4, 645 CCU2C and 2,463 flip-flops from each variant after synthesis, for two more
block RAMs and 64 more LUT RAMs.

| Netlist | LUT cells | Flip-flops | Wire (half-perimeter) | Demand mean / 99% / max |
|---|---|---|---|---|
| A, commit baf9cb9 (eighth series) | 62,133 (74%) | 54,451 | 726,157 | 82.6 / 176.0 / 303.3 |
| A, commit 88acc27, nothing bound | 58,116 (69%) | 51,988 | 651,700 | 75.2 / 181.3 / 272.5 |
| B three-row, commit baf9cb9 (eighth series) | 63,867 (76%) | 58,051 | 755,917 | 86.6 / 158.6 / 199.6 |
| B three-row, commit b42e0a5 (queue split only) | | | 767,866 | 87.6 / 162.4 / 203.9 |
| B three-row, commit 88acc27 | 59,884 (72%) | 55,588 | 675,062 | 78.6 / 156.8 / 185.2 |

All placements are seed 1 with the static placer and parallel refinement on three threads. The queue split alone
did not shorten the placement, but router1 took it much more easily. Arcs left at equal work
(`scripts/route_progress.py --arcs`, which does not depend on the load):

| Arcs routed | A, baf9cb9 | A, 88acc27 | B, baf9cb9 | B, b42e0a5 | B, 88acc27 |
|---|---|---|---|---|---|
| 100,000 | 244,019 | 202,886 | 254,056 | 252,184 | 222,702 |
| 200,000 | 207,528 | 155,032 | 211,560 | 203,048 | 172,561 |
| 300,000 | 176,400 | 114,424 | 181,789 | 167,548 | 132,703 |
| 400,000 | 151,032 | 79,989 | 158,772 | 139,100 | 98,436 |
| 500,000 | 129,052 | 54,198 | 137,475 | 116,242 | 72,045 |
| 700,000 | | 15,855 | | 79,688 | 18,003 |
| End | stopped | 744,096 routed | stopped | stopped at 1,136,000 with 14,203 left | 759,220 routed |

Router1 started from 273,394 arcs on A and 285,436 on B of commit 88acc27 against 291,654 and 303,250 before.
A of commit 88acc27 finished routing after 88 minutes and B after 126 minutes, each beside two or three other
routers and, for part of the time, testbench and synthesis runs. The B of commit b42e0a5 was stopped once B of
commit 88acc27 had finished, and the rerun of A of commit baf9cb9 (the eighth-series placement, routed again to
see it finish) was stopped after 104 minutes at 499,000 arcs, where it retraced the eighth series to the arc,
once A of commit 88acc27 had overtaken it. Both routed images have no hold violation and pack into bitstreams.
Their records are `runs/pnr_a.md` and `runs/pnr_b.md`:

| Clock (MHz) | A | B | Target |
|---|---|---|---|
| core_clk | 76.59 | 85.67 | 93.75 |
| sdram_clk | 110.34 | 89.65 | 125 |
| tx_clk | 127.42 | 97.30 | 125 |
| phy0_rxc to phy3_rxc | 117.88 to 162.21 | 131.61 to 157.75 | 125 |

Neither image meets every clock. In A the failing paths run across the die inside one unit placed without bound
RAMs (a cache spread over 66 columns, a MAC port's receive logic over 70 rows) or through the lockstep's accept
LUT placed by the core's ports. In B the three-row layout keeps the caches and ports together, and the failures
are in the drain (sdram_clk and tx_clk), with a few crossbar enables and register block paths on core_clk.
Commit 8ef2032 placed A with the three-row layout as well, added a second register slice on the SDRAM request
paths and loaded the arbiter mask from the grant register. Commit 65819a9 added a second slice on each port's
drain path for B's tx_clk. Their images were placed and routed beside each other and beside testbench and CI
runs:

| Arcs routed | A 88acc27, nothing bound | A 8ef2032, three-row | B 88acc27 | B 8ef2032 | B 65819a9 |
|---|---|---|---|---|---|
| 100,000 | 202,886 (3.4 min) | 210,489 (5.0 min) | 222,702 (3.2 min) | 227,262 (4.5 min) | 225,213 (3.9 min) |
| 200,000 | 155,032 (9.9 min) | 151,844 (19.8 min) | 172,561 (11.7 min) | 176,254 (15.1 min) | 172,063 (15.1 min) |
| 300,000 | 114,424 (19.0 min) | 107,992 (56.3 min) | 132,703 (27.1 min) | 136,112 (34.5 min) | 134,945 (40.0 min) |

At equal work the three-row A had as many arcs left as A with nothing bound, but each arc took about four times
as long from 200,000 to 300,000 arcs, against 1.6 times for B of commit 65819a9 on the same machine at the same
time, so router1 searched much longer per arc in the bound placement of A. It was stopped at 338,000 arcs after
78 minutes (92,822 left), when it pointed to about four more hours, and A is placed with nothing bound again
(`PNR_PRE_PLACE_a`). The B of commit 8ef2032 was stopped at 371,000 arcs to leave the machine to B of commit
65819a9, which holds the same changes and the drain slices. That B (placement wire 696,978 against 675,062 for
B of commit 88acc27) slowed to about 1,300 arcs a minute after its first hour and was stopped after 95 minutes at
415,000 arcs with 101,043 left, when it pointed to several more hours, so that an A of the final RTL with nothing
bound could route alone.

## Tenth series: A of the final RTL routed

`make -j2 pnr PNR=build/flow/pnr-s10` at commit 54fbe50, whose RTL holds the second SDRAM request slice and
the arbiter mask from the grant register (commit 8ef2032), the second drain slice per port (commit 65819a9),
the early finished lookup of the drain scheduler (commit 87e27ac) and the register block result buffer
written from registers (commit bb2ff17). A was placed with nothing bound, B with the three-row layout, seed 1,
static placer, router1, the two side by side on an otherwise quiet machine.

A placed in 18 min 38 s and routed; nextpnr ran 93 min 10 s in all and finished. Hold met (0 violations), the
bitstream packs. 58,738 LUT cells (70%), 52,584 flip-flops, 168 block RAMs.

| Clock (MHz) | RTL of 88acc27 (ninth series) | RTL of 54fbe50 (tenth series) | Target |
|---|---|---|---|
| core_clk | 76.59 | 88.70 | 93.75 |
| sdram_clk | 110.34 | 102.22 | 125 |
| tx_clk | 127.42 | 120.08 | 125 |
| phy0_rxc to phy3_rxc | 117.88 to 162.21 | 124.27 to 159.62 | 125 |

Failing endpoints by unit (`scripts/path_report.py`, slack without the endpoint's setup time; lines of its
output, the sdram_clk list cut after its first three units):

```
== core_clk: period 10.67 ns, worst slack -0.32 ns, 32 failing endpoints
       18   -0.32  core.u_core.g_partition[3]
                   core.u_core.g_partition[3].cache.l_low1_TRELLIS_FF_Q_22.LSR <- core.u_core.g_partition[3].cache.l_low1_TRELLIS_FF_Q_16_LSR_LUT4_Z
       14   -0.28  core.u_core.switch
                   core.u_core.switch.slot_head_TRELLIS_FF_Q_487.CE <- core.u_core.switch.slot_request_TRELLIS_FF_Q_9_CE_LUT4_Z_D_LUT4_D
== phy2_rxc: period 8.00 ns, worst slack 0.24 ns, 0 failing endpoints
== sdram_clk: period 8.00 ns, worst slack -1.78 ns, 186 failing endpoints
       61   -1.78  u_shell.u_sdram.channel1
                   u_shell.u_sdram.channel1.write_beats_TRELLIS_FF_Q.CE <- u_shell.u_sdram.channel1.decision_LUT4_Z_4
        1   -0.86  u_shell.u_sdram.batch_TRELLIS_FF_Q
                   u_shell.u_sdram.batch_TRELLIS_FF_Q.CE <- u_shell.u_sdram.read_ok_LUT4_B_Z_LUT4_Z_1_D_LUT4_B
        1   -0.86  u_shell.u_sdram.batch_TRELLIS_FF_Q_2
                   u_shell.u_sdram.batch_TRELLIS_FF_Q_2.CE <- u_shell.u_sdram.read_ok_LUT4_B_Z_LUT4_Z_1_D_LUT4_B
== tx_clk: period 8.00 ns, worst slack -0.33 ns, 6 failing endpoints
        1   -0.33  u_shell.port[3].u_mac_port
                   u_shell.port[3].u_mac_port.u_reply_fifo.read_valid_TRELLIS_FF_Q.DI <- u_shell.port[3].u_mac_port.u_reply_fifo.read_valid_TRELLIS_FF_Q_DI_LUT4_Z
        5   -0.22  u_shell.port[2].u_mac_port
                   u_shell.port[2].u_mac_port.u_arp_crossing.destination_data_TRELLIS_FF_Q_25.CE <- u_shell.port[2].u_mac_port.u_arp_crossing.request_sync.q_LUT4_C
```

phy2_rxc has no failing endpoint in this list, whose slack leaves out the setup time, yet fails at 124.27 MHz in
nextpnr's own figure, which includes it.

Reading: core_clk gained 12.1 MHz; the eviction arbiter no longer fails, and what is left is one cache
(partition 3, `c_tag` at (114, 75) to `l_low1` at (36, 45), the same kind of spread as partition 7 in the
ninth series) and crossbar slot enables (-0.28 ns). sdram_clk lost 8.1 MHz: its worst path now starts in
channel 1 (`phase` at (116, 24)) and reaches `write_beats` at (80, 33) over a 4.74 ns net through (80, 92),
so channel 1's decision logic is spread across the die; next come the lockstep's `batch` enables (-0.86 ns)
and `read_order` registers (-0.80 ns). The `order` counter endpoints of the ninth series are not among the
eight units the report lists. tx_clk fails in two MAC ports by 0.33 ns on reset copy and ARP crossing nets. The
placement picture is `runs/placement_a.png`.

B of the same netlist placed in the same run and was still routing when this was written: 640,000 arcs with
73,093 left after about four hours of routing, slower than the ninth series' 126 min. It did not finish in
this session, so the B fixes have no routed figure.

## Still to do

- Finish the route of B of the final RTL (second SDRAM request and drain slices, early finished lookup,
  register block result buffer) and read its failing endpoints; find why it routes slower than the ninth
  series.
- A: SDRAM channel 1's decision logic spread across the die (-1.78 ns), reset copy and ARP crossing nets
  of two MAC ports on tx_clk (-0.33 ns).
- A: keep each cache and MAC port together without the slow routing of the three-row layout, for example by
  binding only the RAMs of the unit that failed, or boxes around the partitions' logic.
- B: the drain's sdram_clk and tx_clk logic spreads over the right-hand columns between its RAMs and the MAC
  ports. A second register slice on each port's drain path is the first step; the drain scheduler's
  `counted_partition` to `candidate_blocks` path and the core's memory read slice need their own look.
- core_clk in both variants: crossbar `slot_head` enables from the slot request logic (B -0.39 ns in the
  ninth series, A -0.28 ns in the tenth). A slot kept as two entries written by push alone, with the head
  chosen by a read pointer, would take the arbiter off the 76-bit enables; not yet written. The register block's
  result buffer write path (-0.83 ns) is registered since commit bb2ff17, not yet routed.
- Try other seeds, then run the four seeds of the release with the shell locked (HeAP) once the regions
  legalise at full size.
- Hold, crossing check, bitstreams and the flash image of the release follow the routed runs.
