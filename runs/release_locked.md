# Release flow at full size: first locked series

`make` targets of the release section on commit f245fcc (golden image on commit 9a8809c with the same RTL and
regions), static placer, router1, every image from the one synthesis of that RTL. The golden image places with
the shell regions on seed 1, and every other run binds all shell cells, the chain end cells included, to the
golden seed-1 sites, with each shell flip-flop on its golden data input (`runs/flow_shell_lock.md`). A and B ran
on seeds 1 and 2 side by side with three threads each; seeds 3 and 4 of A and B were not run.

## Results

| Image, seed | core_clk | sdram_clk | tx_clk | rx clocks | Hold | Shell check | Wall time |
|---|---|---|---|---|---|---|---|
| golden, 1 (regions) | 113.58 | 140.49 | 153.87 | 147.43 to 164.18 | met | reference | 356 s |
| golden, 2 | 112.64 | 143.20 | 153.68 | 147.78 to 159.95 | met | same | 227 s |
| golden, 3 | 111.51 | 136.78 | 149.30 | 144.99 to 164.28 | met | same | 226 s |
| golden, 4 | 112.76 | 139.28 | 154.30 | 152.39 to 164.18 | met | same | 225 s |
| A, 1 | 66.65 (fails) | 125.00 | 139.84 | 146.78 to 164.02 | met | same | 99 min (SA refinement 301 s, router1 5,381 s) |
| A, 2 | stopped while routing | | | | | | |
| B, 1 and 2 | stopped while routing | | | | | | |

Targets: core_clk 93.75 MHz, every other clock 125 MHz. A uses 59,146 LUT cells, 52,680 flip-flops and 168 of
208 block RAMs; its bitstream packs. The shell placement check finds all 36,418 shell cells of A on their golden
sites and inputs (182 constant LUTs of the golden image not needed). On A seed 1 the routed I/O register check
passes (284 of 284), and the routed crossing check fails with 94 problems, all of one kind:

```
problem: unlisted crossing: 2 launch clocks reach core.u_core.drain.ports[3].port.resend_started_TRELLIS_FF_Q.DI
through core.u_core.drain.ports[3].port.resend_started_TRELLIS_FF_Q_DI, and the report names only sdram_clk
```

They are the held data registers of the drain (`drain_length_`, `last_position_`, `resend_started_` and the
scheduler's `applied_lost_` and `applied_started_`), whose data input mixes the held value of the other clock with
the register's own. The rules for them were written from the synthesized netlists before A or B had been routed.

## Reading

Locking the shell fixed what failed in the shell: sdram_clk went from 102.22 MHz (tenth series, shell free) to
125.00 MHz with zero slack, tx_clk from 120.08 to 139.84 MHz, and phy2_rxc from 124.27 to 146.78 MHz. core_clk
fell from 88.70 to 66.65 MHz:

```
       68   -4.21  core.u_core.g_partition[1]
                   core.u_core.g_partition[1].cache.u_lines.memory.0.0.DIB17 <- core.u_core.g_partition[1].cache.ram_write_line_CCU2C_S1_1$CCU2_COMB0
       43   -3.78  core.u_core.g_partition[14]
      242   -2.38  core.u_core.switch
Info:    routing  3.46  3.86 Net core.u_core.g_partition[1].cache.l_d1 (95,35) -> (37,24)
Info:    routing  1.88  7.39 Net core.u_core.g_partition[1].cache.ram_write_line_CCU2C_S1_24_B0 (13,24) -> (2,9)
Info:    routing  6.80  14.88 Net core.u_core.g_partition[1].cache.high_sum1[3] (2,9) -> (100,70)
```

With the shell bound, the free sites inside the MAC region (about 43% of it) are open to the core, and the placer
put parts of caches there, at x 2 to 37, while their block RAMs sit at x 95 to 100. The picture
(`runs/release/placement_a.png`, core in green) shows core cells spread through the MAC region. The next step is
to keep the core out of the shell regions in the locked runs (a region for the core cells, or the shell regions
kept for every image), which was not run in this series. sdram_clk meets with no margin.

## Not run or open

A seed 2 and B seeds 1 and 2 were stopped while routing, when the session they ran in ended, and have no routed
figure. Seeds 3 and 4 of A and B, the flash image of the full images and `make release` as one run were not run in
this series.

## Second series: the core kept out of the MAC and SDRAM regions

Commit 61321ab held every core cell to the sites outside `shell_mac` and `shell_sdram` (`shell_registers` stayed
open). The placement picture and a reading of the placed A netlist on seed 1 showed the next cause before any run
had routed. The RAM and multiplier rows cross the MAC region's columns without being part of it, so 15 partition
RAMs went to sites left of x 37 (row 46 mostly), and their caches stretched from there across the die:

```
core.u_core.g_partition[2]    n=2948  x[4,105]   rams=[(4, 46), (15, 46), (17, 46)]
core.u_core.g_partition[14]   n=2937  x[22,114]  rams=[(22, 46), (62, 46), (64, 70)]
core.u_core.g_partition[1]    n=2939  x[33,118]  rams=[(33, 46), (55, 70), (62, 82)]
```

A partition's eight RAMs also sat in two or three RAM rows 24 to 48 tiles apart. The placer's estimates after
placement (pessimistic against the routed figures, 44.41 against 66.65 MHz for core_clk on A seed 1 of the first
series) were:

| Run | core_clk | sdram_clk | tx_clk |
|---|---|---|---|
| A, 1 (first series) | 44.41 | 93.78 | 98.30 |
| A, 1 to 4 | 48.02 to 60.30 | 61.20 to 77.21 | 73.96 to 101.39 |
| B, 1, 3, 4 | 63.03 to 66.41 | 66.05 to 85.43 | 68.03 to 88.10 |

Seeds 3 and 4 were stopped after placement, and seed 1 of A and B after about 90 minutes of routing, to free the
cores for the next series. No run of this series was routed to the end.

## Third series: partition RAMs bound in rows

Commit 2ed2216 binds each partition's eight RAMs side by side in the RAM row of its crossbar group (rows 22, 46, 70
and 82, x 42 to 114 in each) and closes the RAM and multiplier sites left of x 37 to the core, except for the drain
frame buffers and the core counters. Commit 44f9049 lets the golden runs on seeds 2 to 4, whose stand-in core has no
partitions, bind nothing (DR-49). This series is the release run of commit 44f9049 (`runs/release.md`), made from a
clean clone with build/ empty, golden, A and B on seeds 1 to 4 side by side with two placer threads each.

| Image, seed | core_clk | sdram_clk | tx_clk | rx clocks | Hold | Shell check | Wall time |
|---|---|---|---|---|---|---|---|
| golden, 1 (regions) | 113.58 | 140.49 | 153.87 | 147.43 to 164.18 | met | reference | 319 s |
| golden, 2 to 4 | 112.64 to 113.58 | 140.63 to 142.49 | 147.80 to 153.68 | 147.51 to 164.18 | met | same | 187 to 190 s |
| A, 1 | 92.96 (fails) | 117.86 (fails) | 94.56 (fails) | 146.28 to 159.85 | met | same | 148 min |
| A, 2 | 76.31 (fails) | 104.68 (fails) | 118.85 (fails) | 145.69 to 159.74 | met | same | 156 min |
| A, 3 | 96.22 | 108.70 (fails) | 127.89 | 151.03 to 160.03 | met | same | 170 min |
| A, 4 | 93.52 (fails) | 109.83 (fails) | 107.77 (fails) | 153.09 to 160.03 | met | same | 160 min |
| B, 1 to 4 | stopped unrouted | | | | | | 165 min |

The routed I/O register check (284 of 284) and crossing check (2,532 crossings in 32 clock pairs) pass on A seed 1
with every planted fault reported, and the shell placement check finds all 36,418 shell cells of A on their golden
sites on all four seeds. Binding the partition RAMs brought core_clk from 66.65 to between 92.96 and 96.22 MHz on
three of four seeds, with one or two failing endpoints left on seeds 1 and 4 (-0.09 ns in the drain's unhash
stage, -0.03 ns in a crossbar slot request). The failures that remain are of two kinds, the same on every seed:

```
== sdram_clk: period 8.00 ns, worst slack -1.20 ns, 33 failing endpoints          (seed 3)
       32   -1.20  core.u_core.drain
                   core.u_core.drain.scheduler.handover_length_TRELLIS_FF_Q_78.M <- ...job_keep_..._CCU2C_S1_1$CCU2_COMB1
== tx_clk: period 8.00 ns, worst slack -2.57 ns, 157 failing endpoints            (seed 1)
      157   -2.57  core.u_core.drain
                   core.u_core.drain.ports[2].port.current_TRELLIS_FF_Q_29.CE <- core.u_core.drain.ports[2].port.advance_LUT4_Z
Info:    routing  4.33  4.73 Net core.u_core.drain.ports[2].port.active (75,6) -> (51,79)
Info:    routing  2.62  10.57 Net core.u_core.drain.ports[2].port.advance (50,73) -> (52,26)
```

The sdram_clk failures are the frame length of the drain scheduler: the adder that turns the record count into a
length feeds the eight held handover registers directly, and 3.3 ns of the path is the route to them. The tx_clk
failures are the drain ports, whose 590 cells each were squeezed between the partitions and spread over the core's
height (port 2 from y 6 to y 79), with their frame buffers left of x 37. A small sdram_clk failure into the memory
write slice (-0.04 to -0.44 ns) is also seen on every seed.

Fixes that followed, not yet routed in full: commit e3518ff registers the frame length a cycle before the handover
(the record count is settled from the end of READ, a simulation check compares the two in HEADER1 and fails on a
planted late register, and both suites pass), and commit 91279b1 lets the drain ports take free sites of the MAC
region, next to the transmit MACs.

B routed far slower than A: after 160 minutes each B run still had 119,000 to 137,000 of its 292,000 arcs
unrouted, and a pair of B runs with the SDRAM region open to the core (commit bd09c78) had 114,000 and 124,000
after 100 minutes. The core of B fills about 83% of the core sites against 81% for A, and its 80 multipliers sit in
three rows 12 to 24 tiles from the partition RAM rows. Every B run of this series was stopped unrouted, since at
that rate none would have finished within hours.


## Fourth series: drain ports in the MAC region

Commit 91279b1 let the drain ports of A and B also take the free sites of the MAC region (`DRAIN_OPEN`). Two
series of A on seeds 1, 3 and 4 with that setting were started, and in both the static placer's refinement had
reached only its first to third iteration after 30 minutes, about 50 times slower than in the third series. Both
were stopped before routing. A further series of A with the registered frame length of commit e3518ff and
`DRAIN_OPEN` empty was started and lost when its machine was shut down, before it had routed. None of these runs
gave a timing figure.

The fix that followed (commit 05ce319) drops `DRAIN_OPEN`. Each drain port's two frame buffer RAMs are bound to
the free RAM sites left of the core nearest its transmit MAC, and its logic is held to a box of core sites 20
columns by 16 rows beside them, so that a port no longer spreads over the core's height. The same commit binds
75 of B's 80 multipliers in the multiplier row nearest each partition's RAM row and routes B with router2, since
router1 had not finished any B run of the third series.

## Fifth series: drain port boxes in the strict legaliser

Commit 122424b bound each drain port's frame buffers next to its transmit MAC and held the port's logic to a box
of core sites 20 columns by 16 rows beside them. Its release run (clean clone, golden, A and B on seeds 1 to 4)
reached the static placer's strict legalisation about four minutes after the start of each run and was still in
it 22 minutes later on all eight A and B runs, with `Strict legalising 48321 cells...` (A) or `51060` (B) as the
last line. An A run on seed 1 without the box, started earlier from the same netlist, had passed legalisation and
was routing. The release run was stopped, and A was placed alone on seed 1 (two threads, no routing) with one
change at a time:

| Layout of the drain ports | Strict legalisation |
|---|---|
| no binding, no box | finished in under two minutes, refinement followed |
| buffers bound in rows 46 and 82, no box | finished in under two minutes |
| box 20 by 16, carry cells outside the box | not finished after 17 minutes |
| box 20 by 16, the packer's carry end cells in the box with their chain | not finished after 17 minutes |
| box 30 by 30 | not finished after 17 minutes |
| box 30 by 30, carry cells outside the box | not finished after 17 minutes |
| box 12 by 14 closed to every other core cell | not finished after 5 minutes |

The stall follows the box itself, not its size, its carry chains or other core cells competing for its sites.
The static placer's analytic stage does not see region constraints, and the cause inside the legaliser was not
found. Commit cf63461 drops the boxes and keeps the buffer binding, and the release run was started again on it.
Each drain port's logic is again left to the placer, so the tx_clk spread of the third series may return.

## Sixth series: the registered frame length, the SDRAM region and the buffer binding

These runs route A alone on seed 1 (one placer thread) beside the release runs, with the shell bound to the sites
of the golden image on seed 1, whose shell cell list is the same file in every run of this series.

| Run | RTL | Layout | core_clk | sdram_clk | tx_clk | rx clocks | Wall time |
|---|---|---|---|---|---|---|---|
| A, third series, seed 1 | 44f9049 | core out of the MAC and SDRAM regions | 92.96 | 117.86 | 94.56 | 146.28 to 159.85 | 148 min |
| A, seed 1 | e3518ff | same, nothing of the drain bound | 91.65 | 132.31 | 111.57 | 148.15 to 159.95 | 97 min |
| A, seed 1 | e3518ff | SDRAM region open to the core, drain buffers bound | 88.87 | 110.62 | 103.11 | 144.97 to 159.87 | 103 min |

`scripts/check_timing.py` finds no hold violation in either run. Registering the frame length a cycle before the
handover (commit e3518ff) removed every sdram_clk failure of the
third series, the memory write slice included, and sdram_clk now meets with 0.44 ns of slack. What is left on
the committed seed is small:

```
== core_clk: period 10.67 ns, worst slack -0.24 ns, 10 failing endpoints
        9   -0.24  core.u_core.drain.resend_count.count_TRELLIS_FF_Q_31.DI <- ...resend_count.seen_..._CCU2C_S1$CCU2_COMB1
        1   -0.14  core.u_core.switch.slot_request_TRELLIS_FF_Q_55.DI <- core.u_core.switch.slot_full_...
== tx_clk: period 8.00 ns, worst slack -0.96 ns, 5 failing endpoints
        5   -0.96  core.u_core.drain.ports[1].port.current_TRELLIS_FF_Q_3.CE <- core.u_core.drain.ports[1].port.advance_LUT4_Z
```

The resend count path starts at its Gray synchronizer (78,28), decodes and subtracts in four LUTs spread down to
(38,19) and ends in a 32-bit carry chain at (37 to 41,7), with 7.9 ns of routing. The tx_clk path runs from
`active` (67,50) through three LUT levels at (46,21) and (56,41) to the frame word register at (78,4), again with
most of its 8.4 ns in routing. Both are cells of one small block spread over tens of rows of a core that is 81%
full. Opening the SDRAM region to the core made every clock worse, and the shell's own SDRAM paths failed
(`u_sdram.channel0.second_next` -0.63 ns), so A keeps both regions closed.

Commit a53b057 changes both blocks so that they tolerate the spread. The drain port loads its 64-bit frame word a
cycle after `advance`, from a register, and takes the first byte of a word from `fetched` in that cycle, because
`fetched` holds the word until the fourth edge after `advance`. The count synchronizers decode, take the step and
add it in three cycles, which adds two core_clk cycles to a count's lag. Suites A, B and golden and the unit
benches pass, and two unit benches written afterwards from the frame and count contracts (`drain_port`,
`drain_count_sync`) pass and catch 14 planted faults.

## Seventh series: the retimed drain, not finished

A on seeds 1 to 4 with the RTL of commit a53b057 (one placer thread each, drain buffers bound, core out of the MAC
and SDRAM regions) and A on seed 1 of the release run of commit cf63461 were still in router1 when they were
stopped with the session:

| Run | Routing time | Arcs left |
|---|---|---|
| A, a53b057, seed 1 | 188 min | 38,907 of 283,919 |
| A, a53b057, seed 2 | 190 min | 52,370 of 283,919 |
| A, a53b057, seed 3 | 191 min | 39,105 of 283,919 |
| A, a53b057, seed 4 | 190 min | 27,546 of 283,919 |
| A, cf63461 release run, seed 1 | 218 min | 35,081 of 278,720 |

The seed-1 run of the sixth series, without the buffer binding, had 66,000 arcs left after 33 minutes and
finished 53 minutes later. These runs routed three to five times slower per arc, partly because up to thirteen
place and route runs shared the machine for their first two hours. Whether the buffer binding itself slows
router1 was not separated. None of them gave a timing figure, so the retimed drain has no full-size result.

## Eighth series: the retimed drain with and without the buffer binding

Commit 54d235f (RTL of commit a53b057), netlists of `make synth`, the shell bound to the sites of the golden image
on seed 1, core out of the MAC and SDRAM regions for A and out of the MAC region for B, static placer on one
thread, router1. Seven runs shared the machine (eight during the first 20 minutes, and up to three golden runs of
the next section later). The A runs without the buffer binding set `DRAIN_BUFFERS=0`, the others
`DRAIN_BUFFERS=1`. All 36,418 shell cells of each finished A run sit on their golden sites
(`scripts/check_shell_placement.py`), and none has a hold violation.

| Run | Buffers bound | core_clk | sdram_clk | tx_clk | rx clocks | Routing | Wall time |
|---|---|---|---|---|---|---|---|
| A, seed 1 | no | 91.90 | 119.66 | 75.99 | 144.84 to 159.74 | 147 min | 162 min |
| A, seed 2 | no | 96.22 | 117.54 | 88.22 | 149.30 to 161.66 | 109 min | 125 min |
| A, seed 3 | no | 90.93 | 126.15 | 83.02 | 148.46 to 159.90 | 135 min | 151 min |
| A, seed 4 | no | 84.50 | 127.18 | 83.98 | 150.47 to 162.13 | 131 min | 144 min |
| A, seed 1 | yes | | | | | 17,507 of 283,919 arcs left after 260 min | unfinished |
| B, seed 1 | no | | | | | 51,038 of 291,508 arcs left after 259 min | unfinished |
| B, seed 1 | yes | | | | | 99,571 left after 178 min, stopped | |

Without the binding, tx_clk misses by 3.3 to 5.2 ns on every seed, in the byte path of one drain port whose
logic spreads over 70 to 80 rows between its MAC, its frame buffers and the drain:

```
Info:   clk-to-q  0.40  0.40 Source core.u_core.drain.ports[2].port.advance_held_TRELLIS_FF_Q.Q
Info:    routing  4.28  4.68 Net core.u_core.drain.ports[2].port.advance_held (42,11) -> (50,90)
Info:    routing  2.27  7.13 Net core.u_core.drain.ports[2].port.word[61] (50,90) -> (39,63)
Info:    routing  1.60 11.04 Net core.u_core.drain.ports[2].port.next_byte_LUT4_Z_4_D[3] (39,45) -> (51,61)
Info: 1.29 ns logic, 10.04 ns routing
```

The retiming of commit a53b057 removed the enable fan-out that failed in the sixth series, and the byte select
behind it (a 64-bit word mux and an 8-to-1 byte select, five LUT levels with `-nowidelut`) is now the limit.
core_clk fails on three of four seeds by 0.21 to 1.17 ns, in the inverse hash of the spill path
(`drain.unhash.stage_value`, one stage of subtract, shifts and a seven-term sum behind the arbiter's victim
register, 3.49 ns logic and 7.39 ns routing on seed 1) and in the crossbar slot request
(`switch.slot_request`, -0.09 and -0.81 ns). sdram_clk fails on seeds 1 and 2 by 0.36 and 0.51 ns, from the
staging RAM output (4.26 ns clock to output without the output register) through the pad mux into the memory
write slice. Seed 2 meets core_clk at 96.22 MHz. Every receive clock and hold are met on all four seeds.

With the buffers bound, router1 is slower per arc and converges more slowly on both variants, at equal
iteration counts as well as in time:

| Arcs routed | A, not bound | A, bound | B, not bound | B, bound |
|---|---|---|---|---|
| 300,000 | 142,365 | 145,913 | 169,863 | 178,016 |
| 600,000 | 82,968 | 87,570 | 120,200 | 131,808 |
| 700,000 | 67,567 | 73,302 | 110,632 | |

A placement-only run of B on seed 1 shows why. `scripts/wire_density.py` gives 840,884 of half-perimeter wire
with the buffers bound and 788,436 without, most of the difference in the drain (137,316 against 108,652), with
the peak demand east of the MAC region (x 37 to 50, rows 57 to 73), where the one set of sdram_clk write
registers feeds the eight buffers in rows 46 and 82. A in the sixth series, without the binding, had 699,669.

The drain port must hold its byte path over a spread placement whether or not its buffers are bound, so the next
change is in its RTL (the byte taken from registers through at most two LUT levels and no combinational signal
on the enables of a wide register), made in commit 1a308af (out of context run 28 of `runs/ooc_spill_drain.md`). Commit 1a8036a splits the last inverse hash step into
two stages and adds its sums as trees, for the core_clk misses (suites A and B 32 passed each, the spill_drain
bench and its planted skipped-step fault caught). Neither change has run at full size, and the inverse hash was not run out of context. The A run with
the buffers bound and the B run without them were still routing at the end of the session and give no figure.

## Ninth series: the byte path, the inverse hash in four stages and the staging RAM reset

The RTL of commit 5c72b20 (drain port byte path and inverse hash in four stages) on seeds 1 and 2, and of commit
50ecae2 (also the staging RAM pad words from the RAM output reset and the drain job counters cleared in IDLE) on
seeds 3 and 4, with the shell bound to the golden sites of the eighth series, the core out of the MAC and SDRAM
regions, the buffers not bound, static placer on one thread, router1. Up to six runs and a golden series shared
the machine. All 36,418 shell cells of each routed run are on their golden sites, and `scripts/check_timing.py`
finds no hold violation. `runs/release/placement_a_ninth.png` is the placement of seed 1 (core in green).

| Run | RTL | core_clk | sdram_clk | tx_clk | rx clocks | Routing | Wall time |
|---|---|---|---|---|---|---|---|
| A, seed 1 | 5c72b20 | 97.20 | 122.49 | 131.77 | 149.41 to 159.77 | 195 min | 210 min |
| A, seed 2 | 5c72b20 | 102.24 | 127.71 | 110.88 | 149.12 to 159.95 | 205 min | 220 min |
| A, seed 3 | 50ecae2 | 94.48 | 109.40 | 113.55 | 152.56 to 159.95 | 107 min | 123 min |
| A, seed 4 | 50ecae2 | 88.90 | 123.73 | 112.11 | 150.53 to 159.85 | 124 min | 138 min |
| B, seed 1 | 5c72b20 | | | | | 108,877 of 295,326 arcs left after 140 min, stopped | |
| B, seed 2 | 50ecae2 | | | | | 127,358 left after 117 min, stopped | |

The two changes removed the misses of the eighth series: no failing path runs through the inverse hash, the byte
select or the staging RAM output. Seed 1 meets core_clk and tx_clk and misses sdram_clk by 0.16 ns, and seed 2
meets core_clk and sdram_clk and misses tx_clk by 1.02 ns. The B
runs were stopped to free the machine for the next series, because they converged more slowly than the B run of
the eighth series, which still had 32,389 arcs left after 435 minutes.

Every failing path now has one to three LUTs far from its registers, in rows 2 to 20 just east of the MAC region
(x 37 to 52), while the registers sit 30 to 70 rows south:

```
seed 4 tx_clk     port_up (49,64) -> start_ready LUT (52,7) -> bytes_left enable (49,77) -> word_next enable (41,71)
seed 4 sdram_clk  release_seen (65,49) -> LUT (49,3) -> LUT (48,2) -> release_seen (65,49)
seed 4 core_clk   slot_full (40,91) -> slot_push LUT (41,20) -> write_pointer LUT (59,88) -> entry_lane (40,63)
seed 3 tx_clk     window_count (48,74) -> compare LUT (37,2) -> window_full (48,74)
seed 2 tx_clk     window_count (49,72) -> increment carry chain (46,3) -> window_count (49,72)
seed 3 sdram_clk  job_records (45,43) -> carry (44,6) -> LUT (47,43) -> carry (37,13) -> job_length (38,13)
seed 1 sdram_clk  release_any (49,29) -> release_seen enable LUT (47,7) -> release pick LUTs (38,12), (51,6) -> release_any
```

On seed 4 that corner holds 462 of the drain scheduler's 1,781 cells, 509 of 1,524 of crossbar group 0 and 522
of 2,781 of partition 0's cache. The corner borders the north end of the MAC region, and the likeliest cause is
the one found for the golden image in `runs/golden_mac_ports.md`: the analytic stage puts cells that connect to
the MAC ports inside the MAC region, which is closed to the core, and the legaliser moves each to a row taken at
random within the distance it has to travel. This was read from the placements and not tested.

Commit 5bd2a5e keeps the frame length beside the record count (one constant adder on the count's enable instead
of two carry chains behind it) for the seed-3 sdram_clk path. The release pick of the seed-1 and seed-4 sdram_clk
paths (six LUT levels from `release_any` back to itself) and the crossbar slot push were not changed.

## Tenth series: A and B on the shell of the new golden floorplan

Commit bd62c28: the shell netlist with the registered read data valid, placed by the golden floorplan that binds
each MAC port's RAMs beside its PHY pins and holds the ports to the halves of the MAC region (golden seed 1 in
`runs/golden_mac_ports.md`), and the core RTL of commit 5bd2a5e. A on seeds 1 to 4 and B on seed 1 were bound to
the golden seed-1 sites (36,457 of 36,639 shell cells locked, 182 constant LUTs not needed), with the settings of
the ninth series. The session ended before any of them finished routing, so there is no timing figure:

| Run | Wire after placement | Arcs | Left after 60 min of routing | Left at the end |
|---|---|---|---|---|
| A, seed 1 | 675,663 | 279,691 | 48,428 | 23,998 after 105 min |
| A, seed 2 | 677,449 | 279,712 | | 42,856 after 106 min |
| A, seed 3 | 672,719 | 279,649 | | 35,661 after 106 min |
| A, seed 4 | 674,189 | 279,684 | | 25,092 after 105 min |
| B, seed 1 | 765,575 | 291,734 | | 112,540 after 108 min |

On the previous shell (ninth series) the A runs placed with 713,331 to 721,512 of wire and seed 1 had 69,213 arcs
left after 60 minutes, and B seed 1 placed with 794,954. The new shell sites give A about 6% and B about 4% less
placed wire, and A seed 1 converged faster in the first hour. That A meets timing on this shell is not shown.

## Eleventh series: blocker cells on the closed shell regions

The ninth series traced every failing path to core cells placed far from their registers, and the likely cause
was the static placer. Its analytic stage builds its density from every slice site of the device, regions and
bound cells aside, so the free sites of the MAC and SDRAM regions count as room for the core. Core cells spread
into them, and the legaliser then moves each to a legal site chosen at random within a search radius that grows
until one is found, preferring the site nearest the drivers of its inputs. For a flip-flop those include its
clock enable and reset drivers anywhere on the die.

Commit 026dbd0 puts a blocker cell with no connection on each free LUT site of the closed regions during
placement (`flow/closed_blockers.py`, a pre-pack script), and `flow/strip_blockers.py` removes the blockers from
the placed netlist before routing, so they reach neither the router nor the bitstream. The release runs now place
and route in two steps. Flip-flop blockers there went only on tiles without a shell flip-flop (5,808 sites). A
first blocker on a tile with a shell flip-flop failed the post-placement validity check, because the flip-flops
of a tile share clock and set/reset. Commit 4298f79 puts one on every free flip-flop site (15,125). Next to a
shell flip-flop it copies that flip-flop's settings and clock, set/reset and clock enable nets, taken from its
slice or else its tile. On golden seed 2 both versions meet every clock and keep all 36,639 shell cells on their
golden sites.

All runs are on the golden seed-1 shell of commit 026dbd0, which is identical to the one made again at 4298f79.
The RTL is that of commit cc8de2d. Far cells are counted by `scripts/far_cells.py` on the placed netlist. They are
the core cells whose distance to the box of their neighbours on nets of up to 16 users is more than 20 or 40
tiles.

| Run | Blockers | Wire after placement | Beyond 20 tiles | Beyond 40 tiles |
|---|---|---|---|---|
| A, seed 1 | none | 698,080 | 329 | 111 |
| A, seed 1 | LUT sites, flip-flops on free tiles | 668,029 | 357 | 187 |
| A, seed 2 | LUT sites, flip-flops on free tiles | 665,849 | 315 | 150 |
| A, seed 3 | LUT sites, flip-flops on free tiles | 671,338 | 357 | 199 |
| A, seed 4 | LUT sites, flip-flops on free tiles | 682,970 | 426 | 245 |
| B, seed 1 | LUT sites, flip-flops on free tiles | 725,154 | 191 | 36 |
| A, seed 1 | every free site | 625,116 | 29 | 7 |
| A, seed 2 | every free site | 636,689 | 35 | 3 |

The LUT blockers alone took 4% off the wire but left the far cells. Most were drain port flip-flops, for
example port 2's `fetched` registers, placed at x 73 to 99 and rows 24 to 44 while both their neighbours sat at
x 33 to 40 and rows 82 to 88 (the frame buffer RAMs and the transmit side). With every free flip-flop site
blocked, the far cells fall by a factor of ten and the wire by another 6%. The first blocker runs of A and B were
stopped after about 30 minutes of routing to make room for the second version, with 73,607 to 98,100 (A) and
110,630 (B) arcs left. The run without blockers is routed to the end as the reference.

The golden image was run as `make release` runs it, on commit 4298f79 (seed 1 in the shell regions, seeds 2 to 4
bound to its sites and placed with every free site of the closed regions blocked). Every clock and hold is met on
all four seeds, and `scripts/check_shell_placement.py` finds all 36,639 shell cells of seeds 2 to 4 on their
seed-1 sites. The sdram_clk figures clear the 131.41 MHz bar of `check_timing.py --minimum`.

| Golden seed | core_clk | sdram_clk | tx_clk | rx clocks | Wall time |
|---|---|---|---|---|---|
| 1 (regions) | 113.58 | 161.71 | 141.16 | 130.43 to 173.22 | 289 s |
| 2 | 113.28 | 160.05 | 140.67 | 127.32 to 168.98 | 192 s |
| 3 | 112.78 | 157.48 | 138.20 | 129.68 to 167.87 | 192 s |
| 4 | 113.58 | 161.11 | 138.20 | 128.30 to 167.87 | 195 s |

In the two-step flow nextpnr dropped the top-level ports from the routed netlist, and the routed I/O register
check then found no pad for any pin (0 of 284). `flow/restore_ports.py` (commit 1329c4b) puts them back through
the net names that the placed and routed netlists share. It was run by hand on these four golden runs, which were
routed before it existed. After that `make routed-checks-golden` passes, with 284 of 284 I/O registers, 2,375
crossings in 31 clock pairs, and the planted faults of both checks reported.

### Routing of the eleventh series

A was routed on the RTL of commit cc8de2d: on seed 1 without blockers, for reference, and on seeds 1 to 4 with
every free site blocked. B seeds 1 and 2 were placed with blockers as well. Figures are in MHz, from
`scripts/check_timing.py` on the routed runs. Routing times are from runs sharing the machine with seven to nine
others. Hold is met and every shell cell is on its golden site in every finished run.

| Run | core_clk | sdram_clk | tx_clk | rx clocks | Routing | Worst path |
|---|---|---|---|---|---|---|
| A, seed 1, no blockers | 103.01 | 97.00 | 137.23 | 134.61 to 172.09 | 168 min | release pick through a LUT at row 4, registers at rows 51 to 53 |
| A, seed 1 | 88.87 | 121.79 | 138.16 | 133.92 to 171.12 | 200 min | crossbar slot push into port 0's parser (core_clk), spill stage path into the memory write slice (sdram_clk, -0.21 ns) |
| A, seed 2 | 88.21 | 133.05 | 138.72 | 133.92 to 171.47 | 180 min | crossbar slot push LUT at row 59, parser registers at rows 3 to 12 |
| A, seed 4 | 95.28 | 98.72 | 141.20 | 138.66 to 171.50 | 153 min | six LUT levels from the spill stage fill clear through the ring write copy to the memory write slice, rows 28 to 71 |

On A seed 2 (the committed seed finished later), with the ports put back by `flow/restore_ports.py`, the routed I/O
register check finds 284 of 284 registers in their I/O cells and reports both planted faults. The routed crossing
check first reported 80 problems. The drain port's `bytes_left` has been loaded from `handover_length` in the same
cycle and under the same handover strobe as `drain_length` since commit 1a308af, but the crossing list named only
`drain_length` as held data. With `bytes_left` added to that line of `flow/crossings.csv` the check passes (2,532
crossings in 32 clock pairs, 0 problems) and reports each of its four planted faults. No routed crossing check had
been run on A since that commit.

A seed 3 with blockers, and A seeds 1 and 2 on the RTL of commit 6c342fb (key restore with a
registered ready, placed at commit b9c43cd with the same blockers), were still routing at the end of the session.
The placement picture of A seed 2 is `runs/release/placement_a_eleventh.png`.

Three causes remain on A. The crossbar slot push (core_clk, seeds 1 and 2) was already the limit on two seeds of
the ninth series. It is computed next to the parsers and fans out to the slot enables of all four crossbar groups,
whose RAM rows span the core, and a change there alters the crossbar and needs a review first. The spill stage
path (sdram_clk, seeds 1 and 4) has six LUT levels from the fill clear through the ring write copy and the ring slot
into the memory write slice. It meets 172 MHz alone, so at full size the issue is the drain spread over 43 rows,
and registering the ring slot choice would remove three levels. The release pick of the unblocked run is the
far-cell case that the blockers remove.

## Twelfth series: the key restore RTL, and the spill staging RAMs

Two runs of the eleventh series finished after the session that started them had ended: A seed 3 (RTL of commit
cc8de2d, flow of commit 4298f79) and A seed 1 on the RTL of commit 6c342fb (key restore with a registered ready,
placed at commit b9c43cd). Both place with every free site of the closed regions blocked. Figures in MHz are from
`scripts/check_timing.py`. Hold, every receive clock and the shell sites are met as in the other runs.

| Run | Wire after placement | Beyond 40 tiles | core_clk | sdram_clk | tx_clk | rx clocks | Place and route |
|---|---|---|---|---|---|---|---|
| A, seed 3, RTL cc8de2d | 634,070 | 3 | 91.95 | 123.89 | 141.20 | 135.92 to 171.20 | 209 min |
| A, seed 1, RTL 6c342fb | 632,090 | 6 | 99.50 | 123.09 | 141.22 | 133.92 to 167.28 | 173 min |

With the key restore of commit 6c342fb, core_clk on seed 1 rises from 88.87 to 99.50 MHz. A seed 3 misses core_clk
in the crossbar slot push again (five LUT levels between rows 7 and 52, 1.29 ns of logic and 9.58 ns of routing).
On both runs sdram_clk misses by less than 0.15 ns, in two ways:

```
A seed 1 (8.12 ns)
  clk-to-q  4.26  4.26 Source core.u_core.drain.stage.staging.0.0.DOB3
  routing   3.56  7.83 Net core.u_core.write_data[21] (40,70) -> (59,29)
  logic     0.18  8.01 ... write_copy_writer.0.3_DO_2_LUT4_A_Z_LUT4_Z_57.F
  setup     0.00  8.12 Sink core.u_core.mem_write_slice.out_data_TRELLIS_FF_Q_21.DI
A seed 3 (8.07 ns)
  write_partition (55,14) -> fill clear LUT (53,14) -> ring write copy LUTs (48,49) -> (68,29)
  -> ring_slot LUT (74,30) -> mem_write_slice.out_data[78] (74,28), 1.48 ns logic, 6.60 ns routing
```

In both runs the two block RAMs of the staging memory, which hold the two halves of each word and are read
together, were placed at 40/22 and 40/70, 48 rows apart, while the rest of the spill stage, the rings and the
scheduler sit mostly in rows 2 to 31. Two fixes follow:

- Commit c6223f3 (with af4e280) binds both staging RAMs side by side on the free RAM sites of row 22 nearest the
  SDRAM region (116/22 and 118/22 on A), next to the rings and the controller's write buffer.
- Commit a265734 registers the block write address in the spill stage, so the ring slot lookup ends at a flop.
  The partition is chosen three cycles before the writer starts and the ring advances only after the block's
  last beat, which a simulation assertion checks on every beat (the planted fault `stage_address_not_followed`
  trips it).

The first release runs with the staging binding stopped in `flow/lock_shell.py`, because the cell map's iterator
cannot be handed to a generator expression. The lock was then run alone on A, which reports
`core_floorplan: spill staging RAMs at x 116 118 of row 22`, before the runs were started again.

### Where B's routing is congested

B seed 1 of the eleventh series (blocker-stripped placement) was routed with router2 for its congestion maps
(`--router2-heatmap`), only to see where the overuse lies, and stopped after seven iterations with 47,340 wires
still overused. Of the 96,338 overuse counts of iteration 7, 87% lie in columns x 64 to 119 (67% in rows 0 to 63
of those columns), 5.6% in x 37 to 63, 2.8% in the MAC region's columns and 4.3% from x 120 on. The placed cells
(LUT and flip-flop) show why:

| Columns | LUT and flip-flop cells | Largest users |
|---|---|---|
| 0 to 36 | 28,669 | MAC ports (27,358) |
| 37 to 63 | 21,694 | partitions (9,485), drain (5,895), core registers (1,762) |
| 64 to 119 | 61,517 | partitions (39,911), crossbar (9,907), parsers (3,380), eviction arbiter (2,597) |
| 120 on | 5,844 | partitions (2,091), SDRAM controllers, parsers (910) |

Outside the MAC region, columns 64 to 119 fill 81% of their LUT and flip-flop sites (61,517 of 76,160) and columns 37 to 63 fill 59% (21,694 of 36,720), so B's routing
is limited by the crossbar and three of the four partitions of each group crowding the east half of the core, not
by the core as a whole. The partition windows take x 42 to 114 and each group's crossbar logic follows the middle
of its row. Moving the windows or the crossbar west is the next lead for B. It has not been tried.

## Thirteenth series: staging binding, registered block address and crossbar open flags

All runs place on the golden seed-1 shell with every free site of the closed regions blocked and the staging RAMs
at 116/22 and 118/22. Golden seeds 1 to 4 were run again on the flow of commit af4e280 and gave the figures of
the eleventh series exactly, every clock and hold met. Figures in MHz are from the routed logs and
`scripts/check_timing.py`. Hold and every receive clock are met in every run, and on seed 1 of both RTL versions
`scripts/check_shell_placement.py` finds all 36,457 shell cells on their golden sites. The runs shared the machine
with five to ten others.

| Run | RTL | Wire after placement | core_clk | sdram_clk | tx_clk | rx clocks | Place and route |
|---|---|---|---|---|---|---|---|
| A, seed 1 | af4e280 (binding only) | 614,042 | 99.90 | 115.67 | 126.26 | 135.91 to 171.94 | 159 min |
| A, seed 1 | e5db6c7 (binding and registered address) | 615,514 | 100.51 | 102.99 | 141.20 | 132.42 to 164.31 | 161 min |
| A, seed 2 | e5db6c7 | 610,318 | 99.78 | 109.05 | 141.16 | 135.80 to 176.06 | 174 min |
| A, seed 3 | e5db6c7 | 615,554 | 102.84 | 109.88 | 138.20 | 133.23 to 163.51 | 163 min |
| A, seed 4 | e5db6c7 | 614,015 | 101.57 | 110.28 | 132.93 | 132.42 to 167.20 | 126 min |
| A, seed 1 | d44647e (and open flags) | 610,632 | 105.98 | 108.46 | 140.61 | 136.48 to 167.59 | 137 min |
| A, seed 3 | d44647e | 614,409 | 97.68 | 112.26 | 140.61 | 138.52 to 163.51 | 132 min |
| A, seed 2 | d44647e | 611,418 | 109.91 | 128.39 | 123.84 | 135.59 to 171.50 | 155 min |
| A, seed 4 | d44647e | 613,183 | 106.87 | 111.50 | 133.92 | 135.80 to 176.46 | 157 min |

core_clk is now met on every seed and tx_clk on all but one, and the crossbar slot push no longer appears among the worst paths.
With the key restore of commit 6c342fb (twelfth series) core_clk had already risen to 99.50 MHz on seed 1, so the
gain is not the open flags' alone. Their share is not known from these seeds.

sdram_clk got worse. The staging binding pulled the write path east as intended (rings at a median x of 107,
the memory write slice at 114, where they were at 81 and 68), but the drain scheduler's scan pipeline, which reads
the rings, went with them while the scheduler's offset and frame tables in LUT RAM stayed west by the drain ports.
Seven of the nine runs fail on the same path:

```
A seed 1, RTL e5db6c7 (9.71 ns)
  clk-to-q  0.40  0.40 Source core.u_core.drain.scheduler.candidate_partition_TRELLIS_FF_Q_1.Q
  routing   5.02  5.41 Net core.u_core.drain.scheduler.candidate_partition[0] (98,4) -> (46,56)
  ... three LUT levels of the run offset table, the candidate offset select ...
  setup     0.00  9.71 Sink core.u_core.drain.scheduler.frames.0.8$DPRAM_COMB0.WD
```

An eighth (A seed 1 with the open flags) fails in the memory read slice, whose registered ready runs to a LUT
next to the scheduler at x 56 and back to x 115 within a cycle (9.22 ns). Two fixes follow:

- Commit f0180bc looks the run offset up through a kept copy of the candidate partition, which the placer can
  put by the tables. A simulation assertion checks that the copy equals the candidate, and the planted fault
  `drain_offset_partition_early` trips it. The four flip-flops of the copy are in the synthesized netlist.
  Out of context (run 34 of `runs/ooc_spill_drain.md`) sdram_clk reaches
  176.24 to 189.43 MHz, core_clk 166.94 to 170.15 and tx_clk 232.18 to 277.24.
- Commit 074a4be passes block read requests through a second register slice between the scheduler and the
  boundary slice. It has not been placed at full size.

A seed 2 with the open flags meets core_clk and sdram_clk and misses tx_clk by 0.07 ns, on drain port 3: its
`port_up` register at 48/48 feeds a LUT of the start logic placed at 49/7, next to the handover side of the port,
and that LUT feeds the byte count and word enables back at rows 74 to 79. The same path held tx_clk to 126.26 MHz
on A seed 1 with the binding alone. A seed 4 fails sdram_clk on the candidate partition path again. On A seed 1
with the open flags `make routed-checks-a` passes: 284 of 284 I/O registers in their I/O cells, 2,532 crossings in
32 clock pairs with 0 problems, and every planted fault reported.

### A on the offset partition copy

A seeds 1 to 4 were placed and routed on the RTL of commit f0180bc (open flags and the kept copy of the candidate
partition for the run offset lookup, without the read slice and drain port changes that followed).

| Run | RTL | Wire after placement | core_clk | sdram_clk | tx_clk | rx clocks | Place and route |
|---|---|---|---|---|---|---|---|
| A, seed 3 | f0180bc | 608,469 | 107.37 | 114.69 | 122.38 | 137.85 to 171.94 | 105 min |
| A, seed 1 | f0180bc | 607,956 | 109.61 | 103.33 | 115.69 | 137.63 to 163.13 | 123 min |
| A, seed 2 | f0180bc | 607,677 | 108.35 | 105.88 | 129.92 | 135.35 to 163.48 | 118 min |

A seed 4 was still routing (about 10,000 arcs left) when the session's runs were stopped. Hold and every receive
clock are met on seeds 1 to 3. On all three sdram_clk fails on the route from the copy, and tx_clk on seed 1
(115.69 MHz) on drain port 2's start logic to its byte counter, the path of commit 8372a1d.
The copy did not move the path. Its four flip-flops were placed beside the `counted_partition` flip-flops that
feed them (101/14, 104/9 and 105/4), not by the run offset table at x 47, so the same route now starts at the copy:

```
A seed 3, RTL f0180bc (8.72 ns)
  clk-to-q  0.40  0.40 Source core.u_core.drain.scheduler.offset_partition_TRELLIS_FF_Q_2.Q
  routing   2.76  3.15 Net core.u_core.drain.scheduler.candidate_partition[1] (104,9) -> (47,11)
  ... three LUT levels of the run offset table, the candidate offset select ...
  setup     0.00  8.72 Sink core.u_core.drain.scheduler.job_offset_TRELLIS_FF_Q_23.DI
```

The copy was taken out again after these runs, because it changes nothing else. A register copy leaves the
placer free to put it at either end of the route, so the next attempt must end the
route at a flip-flop: the run offset is to be read a cycle early into a register by the table, with the write of
a job's header in that cycle forwarded. tx_clk failed on A seed 3 on drain port 3's start LUT again (50/5 to the
byte counter at 51/75), which commit 8372a1d addresses and which has not been placed yet. B seeds 1 and 2 on the staging binding were stopped after about 2.4 hours of routing with 73,230 and
81,412 arcs left, to make room for the A runs.

## Fourteenth series: the reset, receive side and IPv4 header mends, receive clocks at 125.0125 MHz

The RTL and constraints of commit a2f3a0e carry the mends of the transmit MAC (a core reset in any state after a
drain frame is chosen stops the frame without reading the next one; IPv4 identification 0 and DF), of the receive
side (every receive-side register that another clock reads is cleared while `rx_reset` is asserted, with or
without an rx_clk edge), of the reset sequencer's start values, and the receive clocks constrained at
125.0125 MHz. Every image was synthesized again from that commit in a clean clone (`make synth`), and the
release targets ran from it: golden seed 1 in the regions, golden seeds 2 to 4, A seeds 1 to 4 and B with the
shell bound to the golden seed-1 sites, static placer, router1, two threads per run, on a machine of 15 cores.
Figures in MHz are from the routed logs through `scripts/check_timing.py --minimum golden:sdram_clk=131.41`.

### The held word names on commit 40d554b

A first series on commit 40d554b gave golden seeds 1 to 4 with every clock and hold met (core_clk 109.79 to
113.92, sdram_clk 139.51 to 142.25, tx_clk 160.08 to 168.01, receive clocks 140.21 to 179.37 MHz) and all
36,290 shell cells of seeds 2 to 4 on their seed-1 sites. `make routed-checks-golden` passed the I/O registers
(284 of 284) and failed the crossings with 1,604 problems of one kind: unlisted crossings from the
destination word registers of the MAC handshakes into the receive and transmit logic (`u_receive`, `u_transmit`).
The handshake's destination word and valid had been given an asynchronous clear with the acknowledge. Synthesis
then dropped the names of the destination word registers, and `flow/crossings.csv` finds the held data rule by the
name `.destination_data_`. Commit a2f3a0e keeps the asynchronous clear on the acknowledge alone, which the
source reads, and gives the word and its valid their synchronous reset back; the shell synthesis names every
destination word register again, and the series below is on that commit.

### Golden image

| Run | core_clk | sdram_clk | tx_clk | rx clocks | Hold | Shell check | Place and route |
|---|---|---|---|---|---|---|---|
| golden, 1 (regions) | 115.27 | 141.84 | 171.73 | 152.37 to 177.56 | met | reference, 36,334 cells | 380 s |
| golden, 2 | 114.10 | 140.94 | 166.25 | 152.11 to 178.16 | met | same, 0 moved | 270 s |
| golden, 3 | 115.57 | 143.16 | 162.76 | 151.52 to 175.99 | met | same, 0 moved | 275 s |
| golden, 4 | 113.47 | 141.56 | 168.58 | 152.07 to 176.03 | met | same, 0 moved | 281 s |

Targets: core_clk 93.76 MHz, the receive clocks 125.0125 MHz (the log prints `PASS at 125.02 MHz`), sdram_clk
and tx_clk 125 MHz, and sdram_clk at least 131.41 MHz for the golden image. Seed 1 uses 18,653 LUT cells,
18,227 flip-flops and 28 block RAMs. `make routed-checks-golden` on seed 1 passes:

```
golden: 284 of 284 I/O registers found in their I/O cells with the expected settings, 0 problems
golden: 2379 crossings in 31 clock pairs checked, 0 problems
```

and reports each planted fault. `runs/release/placement_golden.png` is seed 1.

### Variant A

| Run | Wire after placement | core_clk | sdram_clk | tx_clk | rx clocks | Hold | Place and route |
|---|---|---|---|---|---|---|---|
| A, seed 1 | 606,295 | 108.21 | 117.29 (fails) | 153.47 | 152.09 to 179.37 | met | 107 min |
| A, seed 2 | 602,041 | 100.52 | 130.53 | 122.79 (fails) | 152.07 to 175.99 | met | 123 min |
| A, seed 3 | 603,492 | 102.82 | 128.19 | 132.35 | 151.52 to 180.83 | met | 108 min |
| A, seed 4 | 604,347 | 105.61 | 128.93 | 140.43 | 151.52 to 181.79 | met | 113 min |

Seeds 3 and 4 meet every clock and hold, the first A runs in this record to do so. A uses 58,656 LUT cells
(70%), 52,879 flip-flops, 1,073 LUT RAM cells and 168 of 208 block RAMs. `scripts/check_shell_placement.py` finds
all 36,152 shell cells of every A seed on their golden sites and inputs (182 constant LUTs of the golden image not
needed), and on the placed netlists of B seeds 1 and 2 as well. `make routed-checks-a` on seed 1 passes and
reports every planted fault:

```
a: 284 of 284 I/O registers found in their I/O cells with the expected settings, 0 problems
a: 2536 crossings in 32 clock pairs checked, 0 problems
```

and the two checks give the same figures on seed 3 (run by hand, without the planted faults). Seed 1 fails
sdram_clk on 26 endpoints (-0.53 ns), all on the drain scheduler's forwarded header write: the route from
`counted_partition`, placed by the rings, to the run offset write select by the table, then through the table to
`candidate_offset`:

```
A seed 1, RTL a2f3a0e (8.53 ns)
  clk-to-q  0.40  0.40 Source core.u_core.drain.scheduler.counted_partition_TRELLIS_FF_Q.Q
  routing   3.02  3.42 Net core.u_core.drain.scheduler.counted_partition[3] (111,7) -> (42,7)
  ... two LUTs of the run offset write select, one of the table ...
  routing   2.38  8.23 Net core.u_core.drain.scheduler.run_offset.0.0_DO[3] (48,8) -> (48,48)
  setup     0.00  8.53 Sink core.u_core.drain.scheduler.candidate_offset_TRELLIS_FF_Q_8.DI
```

Seed 2 fails tx_clk on one endpoint (-0.14 ns), drain port 3's start LUT placed at 53/9, 65 rows from the byte
counter enable at 52/74 that it feeds:

```
A seed 2, RTL a2f3a0e (8.14 ns)
  clk-to-q  0.40  0.40 Source core.u_core.drain.ports[3].port.port_up_TRELLIS_FF_Q.Q
  routing   2.58  2.98 Net core.u_core.port_up_tx_q[3] (47,50) -> (53,9)
  logic     0.18  3.16 Source core.u_core.drain.ports[3].port.start_data_LUT4_D.F
  routing   3.55  6.71 Net core.u_core.drain.ports[3].port.in_header_TRELLIS_FF_Q_DI_LUT4_Z_D[1] (53,9) -> (52,74)
  ... the byte count and word enables ...
  setup     0.00  8.14 Sink core.u_core.drain.ports[3].port.word_next_TRELLIS_FF_Q.CE
```

Seed 1's path is the long route of DR-93 followed by the forward of DR-94, both open; seed 2's is the drain port
start logic that commit 8372a1d shortened on one side. Both are drain paths in the core, open before these mends,
and neither runs through the shell logic that they changed.
`runs/release/placement_a.png` is seed 1.

### Variant B

B seeds 1 and 2 placed in 781 s and 816 s with all 36,152 shell cells on their golden sites (checked on the
placed netlists). Both were stopped while routing, to close the series within the session: seed 1 after
6,972 s of router1 with 131,615 arcs left, seed 2 after 6,481 s with 108,918 left. At the rate of the last hour
(about 25,000 arcs an hour and falling) neither would have finished within the 330-minute limit of
`RELEASE_TIME_LIMIT`. B therefore has no routed figure on commit a2f3a0e, and its receive clocks are not timed
at 125.0125 MHz in any run.

## Fifteenth series: the receive frame FIFO join

The RTL of commit 4bd2cb0 changes the shell only: the frame FIFO's read side clears its Gray pointers once it sees
the acknowledge, and the write side holds its fills at 0 and `write_usable` low for three rx_clk cycles after the
join (`runs/rx_join.md`). Every image was synthesized again from that commit in a clean clone, and the release
targets ran as in the fourteenth series: golden seed 1 in the regions, golden seeds 2 to 4, A seeds 1 to 4 and B
seeds 1 and 2 with the shell bound to the golden seed-1 sites, static placer, router1, two threads per run, on a
machine of 15 cores. The clean-clone CI and `make release-sim` ran beside the routing for about 45 minutes, so
the run times are longer than those of the fourteenth series. Figures in MHz are from the routed logs through
`scripts/check_timing.py --minimum golden:sdram_clk=131.41`.

### Golden image

| Run | core_clk | sdram_clk | tx_clk | rx clocks | Hold | Shell check | Place and route |
|---|---|---|---|---|---|---|---|
| golden, 1 (regions) | 117.86 | 156.05 | 156.69 | 162.55 to 178.44 | met | reference, 36,461 cells | 327 s |
| golden, 2 | 115.63 | 154.97 | 160.90 | 161.58 to 170.47 | met | same, 0 moved | 285 s |
| golden, 3 | 115.15 | 158.13 | 158.40 | 158.65 to 178.60 | met | same, 0 moved | 296 s |
| golden, 4 | 115.15 | 156.89 | 165.10 | 155.35 to 172.29 | met | same, 0 moved | 293 s |

The shell has 127 cells more than in the fourteenth series (36,461 against 36,334), the settle stage and the held
fills of four FIFOs. Seed 1 uses 18,760 LUT cells, 18,247 flip-flops and 28 block RAMs. `make routed-checks-golden`
on seed 1 passes and reports each planted fault:

```
golden: 284 of 284 I/O registers found in their I/O cells with the expected settings, 0 problems
golden: 2379 crossings in 31 clock pairs checked, 0 problems
```

`runs/release/placement_golden.png` is seed 1.

### Variant A

| Run | Wire after placement | core_clk | sdram_clk | tx_clk | rx clocks | Hold | Place and route |
|---|---|---|---|---|---|---|---|
| A, seed 1 | 600,888 | 112.59 | 114.76 (fails) | 129.65 | 159.39 to 181.59 | met | 130 min |
| A, seed 2 | 602,996 | 107.60 | 126.52 | 120.39 (fails) | 157.21 to 170.47 | met | 125 min |
| A, seed 3 | 612,518 | 109.76 | 121.82 (fails) | 157.46 | 158.08 to 180.38 | met | 155 min |
| A, seed 4 | 606,250 | 109.10 | 128.40 | 127.88 | 162.92 to 176.30 | met | 139 min |

A uses 58,763 LUT cells (70%), 52,899 flip-flops, 1,073 LUT RAM cells and 168 of 208 block RAMs.
`scripts/check_shell_placement.py` finds all 36,279 shell cells of every A seed on their golden sites and inputs
(182 constant LUTs of the golden image not needed), and on the placed netlists of B seeds 1 and 2 as well.
`make routed-checks-a` on seed 1 passes and reports every planted fault:

```
a: 284 of 284 I/O registers found in their I/O cells with the expected settings, 0 problems
a: 2536 crossings in 32 clock pairs checked, 0 problems
```

Seed 4 meets every clock and hold. The misses are the paths of the fourteenth series, both in the core's drain
logic, and neither runs through the shell. Seed 3 fails sdram_clk on 11 endpoints (-0.21 ns) on the same
`candidate_offset` path as seed 1. Seed 1 fails sdram_clk on 32 endpoints (-0.71 ns), the route from `counted_partition` to the run offset
write select followed by the forwarded header write (DR-93, DR-94):

```
A seed 1, RTL 4bd2cb0 (8.71 ns)
  clk-to-q  0.40  0.40 Source core.u_core.drain.scheduler.counted_partition_TRELLIS_FF_Q.Q
  routing   2.81  3.21 Net core.u_core.drain.scheduler.counted_partition[3] (104,9) -> (41,11)
  ... the run offset write select, three LUTs ...
  routing   1.87  8.42 Net core.u_core.drain.scheduler.run_offset.0.0_DO[3] (50,12) -> (50,41)
  setup     0.00  8.71 Sink core.u_core.drain.scheduler.candidate_offset_TRELLIS_FF_Q_16.DI
```

Seed 2 fails tx_clk on one endpoint (-0.31 ns), drain port 3's start LUT placed at 49/3, 72 rows from the byte
counter enable at 49/75 that it feeds:

```
A seed 2, RTL 4bd2cb0 (8.31 ns)
  clk-to-q  0.40  0.40 Source core.u_core.drain.ports[3].port.port_up_TRELLIS_FF_Q.Q
  routing   2.64  3.03 Net core.u_core.port_up_tx_q[3] (48,47) -> (49,3)
  logic     0.18  3.21 Source core.u_core.drain.ports[3].port.start_data_LUT4_D.F
  routing   3.63  6.84 Net core.u_core.drain.ports[3].port.in_header_TRELLIS_FF_Q_DI_LUT4_Z_D[1] (49,3) -> (49,75)
  ... the byte count and word enables ...
  setup     0.00  8.31 Sink core.u_core.drain.ports[3].port.word_next_TRELLIS_FF_Q.CE
```

`runs/release/placement_a.png` is seed 1.

### Variant B

B seeds 1 and 2 placed in 1,093 s and 960 s with all 36,279 shell cells on their golden sites (checked on the
placed netlists). Both were stopped while routing, once A had finished: seed 1 after 8,382 s of router1 with
117,124 arcs left, seed 2 after 8,545 s with 100,914 left. Seed 1 routed about 21,500 arcs in its last hour, so
neither would have finished within the 330-minute limit of `RELEASE_TIME_LIMIT`. B therefore has no routed figure
on commit 4bd2cb0, as on a2f3a0e, and its receive clocks are not timed at 125.0125 MHz in any run.

### Against the fourteenth series

| Image | Fourteenth (a2f3a0e) | Fifteenth (4bd2cb0) |
|---|---|---|
| golden, seeds 1 to 4 | all met, sdram_clk 140.94 to 143.16 | all met, sdram_clk 154.97 to 158.13 |
| A, seed 1 | sdram_clk 117.29 (fails) | sdram_clk 114.76 (fails) |
| A, seed 2 | tx_clk 122.79 (fails) | tx_clk 120.39 (fails) |
| A, seed 3 | all met | sdram_clk 121.82 (fails) |
| A, seed 4 | all met | all met |
| B, seeds 1 and 2 | stopped, 131,615 and 108,918 arcs left | stopped, 117,124 and 100,914 arcs left |

The shell change moved every core path only through the new golden placement, whose shell cells all A and B runs
take. The receive clocks meet 125.0125 MHz with at least 30 MHz to spare on every routed run of both series.
