# spill_drain out of context

spill_drain (VARIANT 1) was synthesized alone with yosys synth_ecp5 and placed and routed out of context on the
LFE5U-85F. All three clocks were given the 125 MHz target, which for core_clk is a third above its 93.75 MHz.

```
yosys -p "read_slang <preagg_pkg, sync_bits, async_fifo, sdp_ram, skid_buffer, spill_*, ring_*, drain_*> \
          --top spill_drain -G VARIANT=1; synth_ecp5 -top spill_drain -json spill_drain.json"
nextpnr-ecp5 --threads 1 --out-of-context --85k --package CABGA756 --speed 8 --freq 125 \
             --json spill_drain.json --seed 1
```

From run 9 on, synthesis also reads reset_copy.sv and uses -nowidelut as the project's synthesis does, and
both variants are run:

```
src="rtl/common/preagg_pkg.sv rtl/common/sync_bits.sv rtl/common/async_fifo.sv rtl/common/sdp_ram.sv \
     rtl/common/skid_buffer.sv rtl/common/reset_copy.sv rtl/core/spill_*.sv rtl/core/ring_*.sv rtl/core/drain_*.sv"
yosys -p "read_slang $src --top spill_drain -G VARIANT=2; \
          synth_ecp5 -nowidelut -top spill_drain -json spill_drain.json; tee -o stat.txt stat"
nextpnr-ecp5 --threads 1 --out-of-context --85k --package CABGA756 --speed 8 --freq 125 \
             --json spill_drain.json --seed 2
```

A unit timed alone must reach about a third above its clock, because the full device takes that margin back.
The targets out of context are therefore 166 MHz for sdram_clk and tx_clk and 125 MHz for core_clk. The runs
still constrain every clock at 125 MHz, and the figures below are the maximum frequencies that nextpnr reports.

## Result of run 8

| Clock | Target | Seed 1 | Seed 2 |
|---|---|---|---|
| sdram_clk | 125 MHz | 126.44 MHz | 133.55 MHz |
| tx_clk | 125 MHz | 140.59 MHz | 151.08 MHz |
| core_clk | 125 MHz | 155.16 MHz | 164.45 MHz |

The worst sdram_clk path on seed 1 runs from the frame's start index through the compare that keeps or drops a
partial to the address of the port's frame buffer (7.91 ns). Hold was not reported as failing. This is an
out-of-context run, so the margins inside the full design, and the routed delays of the crossings, are still
to be checked there.

| Resource | Count |
|---|---|
| Logic cells (TRELLIS_COMB) | 5,422 |
| LUT4 | 3,518 |
| CCU2C | 491 |
| Distributed RAM (TRELLIS_DPR16X4) | 110 |
| Flip-flops | 2,308 |
| DP16KD | 10 |
| Multipliers | 0 |

The ten block RAMs are the staging memory (2) and the frame buffers of the four ports (2 each). The distributed
RAM holds the spill FIFO, the payloads waiting for their key, the ring pointers, the frame table and the run
offsets.

| Module, synthesized alone | LUT4 | CCU2C | DPR16X4 | FF |
|---|---|---|---|---|
| spill_unhash | 704 | 80 | 41 | 246 |
| spill_stage | 559 | 21 | 0 | 134 |
| ring_pointers | 349 | 56 | 25 | 151 |
| drain_scheduler | 1,104 | 93 | 26 | 509 |
| drain_port (each of 4) | 311 | 42 | 0 | 183 |
| drain_count_sync (each of 4) | 25 | 16 | 0 | 51 |

## Closure

The first version reached 84 MHz on sdram_clk and 119 MHz on tx_clk. Each run below names the worst path and
the change made after it.

| Run | sdram_clk | tx_clk | core_clk | Worst path | Change |
|---|---|---|---|---|---|
| 1 | 84.18 | 119.19 | 162.81 | FIFO read data through the staging decision back into the FIFO read pointer, and the frame buffer output (4.3 ns clock to output) through the byte multiplexer | skid buffer after the FIFO, buffer output loads only a word register |
| 2 | 89.65 | 140.45 | 167.76 | ring pointer RAM, increment, fill and peak compare | peak, full flag and scan outputs registered |
| 3 | 92.65 | 142.84 | 160.41 | partial count times three plus word into the staging address and the block test | one word count per partition |
| 4 | 107.70 | 138.14 | 144.22 | word count compared with the writer position inside the FIFO handshake | full flag and writer lead kept in registers |
| 5 | 118.22 | 141.06 | 173.88 | release choice into the frame table write | release chosen a cycle before it is applied |
| 6 | 120.38 | 149.43 | 181.39 | pointer subtraction for the full flag | full flag by equality |
| 7 | 110.25 | 146.74 | 164.04 | lost entry, port choice and job start | port choices registered, a job starts in its second idle cycle |
| 8 | 127.15 | 139.51 | 180.25 | | |

Run 8 met timing, but its registered resend port was chosen for the lost entry of the cycle before, and the unit
testbench saw a frame resent on the port that had lost it. The entry is now registered together with its port,
and the result table above is from that version.

## Retiming for 166 MHz

Run 9 repeats run 8 on the current source, which now has the local reset copies, with -nowidelut. sdram_clk
fell to 108.70 MHz (VARIANT 1) and 110.88 MHz (VARIANT 2), and its worst paths were in the spill staging and not
in the drain. From there each run names the worst sdram_clk path of seed 1, VARIANT 1 unless marked B, and the
tx_clk path where that was the one changed.

| Run | sdram_clk | tx_clk | core_clk | Worst path | Change |
|---|---|---|---|---|---|
| 9 | 108.70 | 145.67 | 168.38 | partition of the incoming word, staging decision, writer lead adder into the caught-up flag (9.20 ns) | caught-up flag from the old lead, lead by one step, per-partition fill counters, staging writes registered |
| 9 B | 110.88 | 144.80 | 150.17 | fill counters through the 16-deep round-robin chain into the writer partition | round-robin choice in two levels of four and registered, with one idle cycle after a full ring |
| 9 | | | | tx_clk: drain_length compare, load and advance into the frame buffer read enable (6.86 ns) | loaded-all flag kept in a register |
| 10 | 128.01 | 162.76 | 162.68 | scan count minus index through the frame-size compares into the candidate | count subtracted one stage ahead of the compares |
| 10 B | 129.70 | 159.62 | 156.45 | released slot, its descriptor and the frame table entry | table entry updated a cycle after the slot is freed |
| 10 | | | | tx_clk: slot state through start into the frame buffer read enable | start taken from a registered check |
| 11 | 136.67 | 187.76 | 170.21 | full flag of the word's partition and the ready into the enables of the 69-bit slice ahead of the stage | two-entry queue with a read pointer in the stage |
| 11 B | 137.53 | 179.02 | 152.63 | candidate partition, finished flag and start into the job registers | finished flag folded into the candidate, start conditions from registers only |
| 12 | 132.89 | 178.48 | 158.18 | queue head partition, full flag, caught-up flag and the write into the lead and fill counters (7.53 ns) | none, see below |
| 12 B | 135.12 | 165.54 | 174.28 | tx_clk: byte count through the header byte select into the output byte | header flag and last byte position in registers |
| 13 | 140.19 | 186.88 | 177.15 | as run 12 (7.13 ns) | |
| 13 B | 135.12 | 186.36 | 162.10 | as run 12 (7.40 ns) | |

The cycles added inside the unit are these. A spill word waits one more cycle in the queue ahead of the stage,
and its staging RAM write lands one cycle after it is taken, which is still behind the writer's read of the same
address. The writer waits one idle cycle after a check that found the ring full. A drain candidate is three
cycles behind the scan instead of two, which stays below the five cycles between two job starts, so a candidate
is never read before the pointer update of the job before it. A frame buffer write and its slot toggle each move
one sdram_clk cycle later, together, and the frame table takes a release one cycle after the slot is freed. A
port starts a frame one tx_clk cycle later. None of these changes the frames, the confirmation window or the
counters at the ports.

Two behaviours at the ports were corrected on the way, because the unit testbench failed on the source before
run 9. A resend is now kept off the last port that actually sent the frame, and a frame given back unsent no
longer moves that port. The valid of every outgoing stream (mem_write, mem_read and the four drain ports) also
clears on the direct reset, because behind the reset copies it still showed at the second edge of a reset.

Run 13 on both seeds and variants:

| Variant | Seed | sdram_clk | tx_clk | core_clk |
|---|---|---|---|---|
| 1 | 1 | 140.19 MHz | 186.88 MHz | 177.15 MHz |
| 1 | 2 | 137.10 MHz | 181.65 MHz | 162.36 MHz |
| 2 | 1 | 135.12 MHz | 186.36 MHz | 162.10 MHz |
| 2 | 2 | 138.58 MHz | 190.80 MHz | 165.78 MHz |

tx_clk and core_clk meet their targets of 166 MHz and 125 MHz on both seeds and both variants. sdram_clk does
not meet 166 MHz on any of them. Its worst path is now always the staging decision, as in this excerpt of
VARIANT 1 seed 1:

```
clk-to-q  0.40  0.40 Source stage.queue_data_TRELLIS_FF_Q_65.Q
logic     0.18  1.19 Source stage.in_partition_LUT4_Z_2.F
logic     0.18  4.90 Source stage.caught_up_LUT4_A.F
logic     0.18  7.01 Source stage.rotate_TRELLIS_FF_Q_1_DI_..._LUT4_Z_53.F
setup     0.00  7.13 Source stage.filled_TRELLIS_FF_Q_11.DI
2.02 ns logic, 5.12 ns routing
```

The head word's partition selects its full flag, which with the caught-up flag decides whether the word is
taken, and that decision then enables the fill counter, the occupied flag and the lead of its partition. A fix
must decide on the head word a cycle ahead, with the fill state of its partition forwarded from the word before
it, or take the fill counters off the decision.

| Resource, VARIANT 1 | Run 9 | Run 13 |
|---|---|---|
| Logic cells (TRELLIS_COMB) | 5,219 | 5,429 |
| LUT4 | 3,315 | 3,365 |
| CCU2C | 491 | 539 |
| Distributed RAM (TRELLIS_DPR16X4) | 110 | 110 |
| Flip-flops | 2,318 | 2,749 |
| DP16KD | 10 | 10 |

## Not checked at run 13

Only seeds 1 and 2 were run, and only out of context. sdram_clk reaches 135 to 140 MHz and misses its
166 MHz target on every seed and variant. The LUT figure is above the 4,300 LUTs that the budget gives to the
spill writer, the eviction arbiter and the drain together, mostly because of the frame scheduler and the
restored key (the inverse hash takes about 400 LUTs in carry-save adders).

With the source of run 13 the spill_drain unit testbench passes on seeds 1 and 2, and the top-level suite of
variant A passes 24 of 24. The suite of variant B passes 23 of 24 and fails test_reset_tx, because no register
probe reached the core while it was in reset. That test also failed once on variant A during the work (the
first access after the release came 171 cycles late) and passed on the next source, so the probes depend on
where the drain frames fall against the reset. The source before run 9 passes it on variant B
(SEED 107), so this failure is open against the retimed drain.

## Frames of 56 records and the sdram_clk paths

Run 13 was repeated first with the commands above and gave the same figures on both variants and seeds. Run 14
is the source with frames of 56 records. The frame now ends on a block boundary, so the read index inside a
block and the compares that kept or dropped a partial by position are gone from the scheduler and the ring
pointers.

From run 14 on, nextpnr also wrote its report and routed netlist for the failing-endpoint list of
scripts/path_report.py (at 166 MHz for sdram_clk and tx_clk and 125 MHz for core_clk). The place and route
command is therefore

```
nextpnr-ecp5 --threads 1 --out-of-context --85k --package CABGA756 --speed 8 --freq 125 \
             --json spill_drain.json --seed 2 --report report.json --detailed-timing-report --write routed.json
```

with the synthesis command of run 9 and seeds 1 and 2. Each row gives seed 1 and seed 2 of VARIANT 1, or of
VARIANT 2 where marked B, and the worst sdram_clk path of the seed named. Figures are in MHz. The change in a
row was made after the run of that row, and the rows of one run share it.

| Run | sdram_clk | tx_clk | core_clk | Worst sdram_clk path | Change after it |
|---|---|---|---|---|---|
| 14 | 145.75, 140.02 | 183.49, 181.13 | 172.56, 165.40 | seed 2: head word partition, full flag, take, lead (7.14 ns) | every queue entry carries a registered flag that its partition can take it, computed from the next state of the fill flags and the writer |
| 14 B | 140.65, 132.24 | 181.72, 187.69 | 149.97, 168.89 | seed 2: rotation, mask subtraction and lowest-set search into the registered choice (7.56 ns) | |
| 15 | 139.90, 139.96 | 184.06, 175.84 | 154.87, 162.71 | seed 2: as run 14 B (7.14 ns) | round-robin mask kept in a register, ring pointers read a cycle before the full compare and the writer checks the ring three cycles after its choice, written flags of the scan looked up a cycle ahead, write pointer increment registered during the block, ring peak from its own pointer copy, lost entries by groups of four, frame table tail in a register, retire decided a cycle ahead |
| 15 S | 137.72 | 180.70 | 172.77 | seed 1: as run 14 B (7.26 ns) | |
| 16 | 148.77, 141.82 | 181.82, 187.79 | 146.16, 140.85 | seed 2: frame table state, lost-entry search and the port of that entry (7.05 ns) | staging flag computed for a cycle with and without a write, lost entries registered before the search |
| 17 | 153.00, 152.74 | 169.26, 180.05 | 174.22, 161.97 | seed 1: freed partition, pointer RAM, add into the write data of three pointer copies (6.54 ns) | one lookup of the arriving word for both queue entries, round-robin choice registered as two candidates, frees written to the copies a cycle after they arrive |
| 18 | 157.33, 149.93 | 163.77, 189.93 | 175.10, 169.00 | seed 2: lost vector, one-hot selection of the lowest entry into its port (6.67 ns) | port of the lost entry chosen by groups of four, round-robin choice registered per group |
| 19 | 146.76, 151.86 | 182.15, 180.64 | 171.26, 166.00 | seed 1: freed partition, pointer RAM and add (6.81 ns) | |
| 19 B | 152.44, 147.25 | 186.32, 189.61 | 180.47, 162.81 | seed 2: queue read pointer, take, staging write into the queue flag (6.79 ns) | staging flag from registers only, a free read, added and written in three steps with retires three cycles apart |
| 20 | 141.96, 154.75 | 184.60, 169.26 | 167.67, 166.20 | seed 1: port choice, job start, frame table state (7.04 ns) | frame table entries chosen by one-hot head and tail registers, end of the drain phase tested a cycle earlier, match with the writer partition registered per queue entry |
| 20 B | 152.98, 157.68 | 185.01, 184.03 | 149.39, 166.25 | seed 1: queue read pointer, take, caught-up flag (6.54 ns) | |
| 21 | 155.69, 158.81 | 182.15, 190.37 | 163.03, 170.18 | seed 1: read pointer written flag, pointer RAM and add into the scan copy (6.42 ns) | |
| 21 B | 157.73, 158.63 | 175.44, 188.71 | 174.49, 167.39 | seed 2: scheduled partition, pointer RAM and add into the write data of the read pointer copies (6.30 ns) | read pointer sum registered and written a cycle later, per-entry one-hot partition for the staging write enables and the lookups of queued words, registered match of the two queue entries |
| 22 | 166.83, 161.39 | 183.42, 185.05 | 161.45, 169.29 | seed 2: read pointer written flag, pointer RAM and add into the registered sum (6.20 ns) | |
| 22 B | 156.08, 156.30 | 184.88, 185.77 | 169.78, 176.83 | seed 1: head word partition compared with the arriving word, into the queue flag (6.41 ns) | read pointer read, added and written in three steps, partition carried one-hot through the spill FIFO so the arriving word needs no decoder |
| 23 | 180.80, 166.33 | 170.13, 187.93 | 173.49, 157.80 | seed 2: release choice into the reset of the registered release index (6.01 ns) | none |
| 23 B | 170.91, 175.78 | 178.67, 180.51 | 154.54, 160.72 | seed 1: port of the lost entry into the reset of the resend port (5.85 ns) | |

The staging flag of run 20 does not follow the lookup it replaces cycle for cycle. It closes a partition one
cycle early in two cases, when the writer of that partition has a lead of one and when the word ahead of it is
of the same partition and the block has one word left. Both are needed so that the flag depends on registers
only. A simulation check stops the unit testbench if the flag of the head word ever opens a partition that the
direct lookup keeps closed. It fired when the lead-of-one term was left out.

The skid buffer between the spill FIFO and the stage was added in run 1 to keep the staging decision out of the
FIFO read pointer. The stage ready now depends only on the queue count, so the buffer was removed and a spill
word reaches the stage one cycle sooner. Run 15 S is run 15 without the buffer, on seed 1 only, and came within
2% of run 15 on sdram_clk and tx_clk. The FIFO is 16 bits wider instead, because it carries the partition
one-hot.

The cycles added inside the unit are these. A block write starts one cycle later after its partition is chosen.
A word for the partition being written waits one cycle more when the writer is one word ahead, and a word behind
one of the same partition waits a cycle when the block has one word left. A free reaches the ring pointers three
cycles after it arrives, and the ring looks fuller until then. Frames retire at most every third cycle. A read
pointer reaches its copies three cycles after the frame is scheduled, while the scan comes back to the partition
only after 16. A lost frame is found one cycle later, which is still before the next job can start. The ring
peak count moves three cycles later, and the marker phase of a flush starts one cycle later. None of these
changes the frames, the sequence counts, the confirmation window or the counters at the ports.

The report and routed netlist do not change the result. Run 21 placed and routed again without them, VARIANT 1
on seed 1, gave the same 155.69, 182.15 and 163.03 MHz.

Run 23 on both seeds and variants:

| Variant | Seed | sdram_clk | tx_clk | core_clk |
|---|---|---|---|---|
| 1 | 1 | 180.80 MHz | 170.13 MHz | 173.49 MHz |
| 1 | 2 | 166.33 MHz | 187.93 MHz | 157.80 MHz |
| 2 | 1 | 170.91 MHz | 178.67 MHz | 154.54 MHz |
| 2 | 2 | 175.78 MHz | 180.51 MHz | 160.72 MHz |

All three clocks meet their targets of 166, 166 and 125 MHz on both seeds and both variants. The margin of
sdram_clk is small on VARIANT 1 seed 2 (166.33 MHz, 6.01 ns), where the worst path is the choice of the next
slot release into the reset input of the registered release index:

```
clk-to-q  0.40  0.40 Source scheduler.release_index_TRELLIS_FF_Q_2.Q
logic     0.18  2.28 Source scheduler.release_seen_TRELLIS_FF_Q_2_CE_LUT4_Z.F
logic     0.18  4.44 Source scheduler.release_pick_any_LUT4_Z_B_LUT4_D.F
logic     0.18  5.08 Source scheduler.release_index_TRELLIS_FF_Q_1_LSR_LUT4_Z.F
setup     0.29  6.01 Source scheduler.release_index_TRELLIS_FF_Q_1.LSR
1.76 ns logic, 4.25 ns routing
```

The other worst sdram_clk paths of run 23 are in the scheduler too, between the candidate and the job registers
(5.53 and 5.69 ns) and from the lost entry to the resend port (5.85 ns). tx_clk is bound by the frame buffer
output (4.1 to 4.3 ns clock to output) into the word register, or by the byte handshake into the buffer read
enable, and falls to 170 MHz when those are placed apart.

| Resource, VARIANT 1 | Run 13 | Run 23 |
|---|---|---|
| Logic cells (TRELLIS_COMB) | 5,429 | 5,294 |
| LUT4 | 3,365 | 3,316 |
| CCU2C | 539 | 496 |
| Distributed RAM (TRELLIS_DPR16X4) | 110 | 116 |
| Flip-flops | 2,749 | 2,881 |
| DP16KD | 10 | 10 |

## Not checked at run 23

Only seeds 1 and 2 were run, and only out of context, so the margins inside the full design were not checked.
The unit testbench prints the ring peak but does not compute it, so the later peak check is covered only by
reading the code. With the source of run 23 the spill_drain unit testbench passes on seeds 1 and 2, and the
top-level suites pass 28 of 28 on variant A and 28 of 28 on variant B. The full-rate runs outside CI pass as
well. test_dr02_drain_rate took 45.79 M rows/s at 69.7% hits on variant A and 45.57 M rows/s at 66.5% hits on
variant B, with no PAUSE from the card and four ports draining at once, and test_dr12_b_fullscale passes on
variant B.

## Drain port read path

The full-size place and route of variant A missed tx_clk at 114.23 MHz, with all 33 failing endpoints in the
drain port of port 3:

```
tx_clk: 8.75 ns (1.12 logic, 7.64 routing)
  from core.u_core.drain.ports[3].port.active_TRELLIS_FF_Q (97, 9)
  to   core.u_core.drain.ports[3].port.primed_TRELLIS_FF_Q (84, 23)
  longest net core.u_core.drain.ports[3].port.active 3.28 ns (97, 9) -> (42, 27)
  endpoints: ports[3].port.primed_TRELLIS_FF_Q.CE <- ports[3].buffer.read_enable_LUT4_Z
```

The frame buffer enable was `(start && port_up) || advance`, and synthesis used the same LUT as the clock enable
of `primed`. That LUT was placed next to the block RAM, so the port state travelled to the RAM and back within
one cycle. Out of context the same path was the worst tx_clk path of VARIANT 1 seed 1 (5.88 ns, `drain_valid`
through `load` and `advance` into the CEB input of the RAM).

In run 24 the frame buffer is read on every cycle, with its enable tied high. The read address is a register
of its own that the port moves through registered requests (start of a frame, next word), and the RAM output
goes into the 64-bit register `fetched` with no logic in between. The current word is loaded from `fetched`.
Word 0 is taken at the fourth tx_clk edge after a frame starts instead of the first, so the first byte of a
frame is offered three cycles later. Every later word can be taken four edges after the word before it, and a
word is taken at most every eighth cycle. The frames, the sequence counts, the confirmation window and the
counters are unchanged.

In all four routed netlists of run 24 the read enables of the eight frame buffer RAMs are constant and their 72
read address inputs are driven directly by flip-flops. In run 23 LUTs drove all of them.

A simulation check in the port compares the address of every word taken with the next address of its frame.
It stopped the unit testbench when word 0 was taken one cycle early (`took the word of address 3, expected
256`).

Run 23 was repeated on the source of this branch before the change and gave the figures of run 23 exactly.
Figures are in MHz.

| Variant | Seed | tx_clk run 23 | tx_clk run 24 | sdram_clk run 24 | core_clk run 24 |
|---|---|---|---|---|---|
| 1 | 1 | 170.13 | 164.47 | 175.47 | 161.76 |
| 1 | 2 | 187.93 | 178.00 | 173.67 | 141.74 |
| 2 | 1 | 178.67 | 187.55 | 164.58 | 161.39 |
| 2 | 2 | 180.51 | 179.34 | 171.03 | 150.90 |

On all four runs the worst tx_clk path is now the RAM output into `fetched`, between 5.33 and 6.08 ns. The
RAM clock to output is 4.10 to 4.26 ns of it, as in this excerpt of VARIANT 1 seed 1:

```
clk-to-q  4.26  4.26 Source ports[2].buffer.memory.0.0.DOB17
routing   1.82  6.08 Net ports[2].read_data[35] (28,22) -> (28,8)
setup     0.00  6.08 Source ports[2].port.fetched_TRELLIS_FF_Q_33.M
```

This path carries no logic, so at full size it is one RAM output and one net. The longest net of the failing
full-size path (3.28 ns, from the port across to the RAM) put on this path would give about 7.5 ns of the
8.00 ns period. Only the output register of the DP16KD, which the inferred block RAM does not use, can shorten
it further.

A shifting current word was tried as well (run 24 S). It moved the word up a byte for every byte taken, so
that only the top byte went to the port and the 64-bit registers could stay at the RAM. On VARIANT 1 its worst
tx_clk path, again the RAM output into `fetched`, was longer than in run 24 on four of five seeds, so the byte
multiplexer was kept. Seeds 3 to 5 were placed and routed without the report and the routed netlist, which
do not change the result (run 21).

| Seed, VARIANT 1 | 1 | 2 | 3 | 4 | 5 |
|---|---|---|---|---|---|
| tx_clk run 24 | 164.47 | 178.00 | 187.09 | 182.32 | 182.55 |
| tx_clk run 24 S | 176.40 | 164.50 | 160.93 | 172.03 | 175.41 |

| Resource, VARIANT 1 | Run 23 | Run 24 |
|---|---|---|
| Logic cells (TRELLIS_COMB) | 5,294 | 5,245 |
| LUT4 | 3,316 | 3,267 |
| CCU2C | 496 | 496 |
| Distributed RAM (TRELLIS_DPR16X4) | 116 | 116 |
| Flip-flops | 2,881 | 3,157 |
| DP16KD | 10 | 10 |

Most of the added flip-flops are `fetched`, 64 in each port.

With the source of run 24 the unit testbenches pass 10 of 10 (spill_drain also on seed 2), the top-level suites
pass 28 of 28 on variant A and 28 of 28 on variant B, the four-state runs of A and B pass, and `make lint`
passes. The source of run 24 S passed the unit testbenches and both suites as well.

Variant A with the source of run 24 was also placed at full size, without routing, with the placer settings of
`make pnr` (static placer with parallel refinement, seed 1, three threads, 37 minutes). nextpnr reports no path
timing for a placement, so only distances were read from the placed netlist. The RAM outputs of the four ports
reach `fetched` within 25, 16, 15 and 9 tiles (ports 0 to 3, Manhattan). The longest nets that the drain ports
drive are their byte outputs into the drain slices of the core, up to 61 tiles and at most one LUT before a
flip-flop. For scale, the `active` net of the failing run spanned 73 tiles and routed in 3.28 ns.

## Not checked at run 24

The change was not routed at full size, so the 7.5 ns above is an estimate from the failing run and not a
measurement. Only seeds 1 and 2 of both variants were run, and seeds 3 to 5 of VARIANT 1 for the shifting
word. tx_clk reaches 164.47 MHz on VARIANT 1 seed 1, just below the 166 MHz out-of-context target, and
sdram_clk reaches 164.58 MHz on VARIANT 2 seed 1 although no sdram_clk logic changed. Its worst path there
runs in the spill stage from the queue read pointer through `take` and `in_write` into `one_left` (6.08 ns).

## Frame buffer output register (run 25)

The worst tx_clk path of run 24 was the frame buffer RAM output into `fetched`, and 4.10 to 4.26 ns of it was
the DP16KD clock to output without its output register. The yosys block RAM library of synth_ecp5 never sets
REGMODE, so an extra read register in the RTL stays in flip-flops. The frame buffers are therefore built from
`sdp_ram_registered`, which instantiates two DP16KD in the 36-bit mode (written on port A, read on port B) with
REGMODE_A and REGMODE_B at OUTREG. Read enable and output enables are tied high, RSTA and RSTB are tied low and
GSR is disabled, so the output register loads on every tx_clk edge and is never reset. The read address still
comes straight from flip-flops. A first build with only REGMODE_B at OUTREG still showed 4.10 ns from the DOA
pins, because nextpnr times the low half of a 36-bit read by REGMODE_A. Both are now set, as nextpnr sets them
when it converts a PDPW16KD. The Trellis timing database of speed 8 gives 0.68 to 0.72 ns from CLKB to the data
outputs with the output register and 4.25 to 4.26 ns without it.

`fetched` stays behind the RAM, so the RAM and the port can still be placed apart. Word 0 is now taken at the
fifth tx_clk edge after a frame starts instead of the fourth, and its first byte is offered at the sixth. A later
word can be taken from the fifth edge after the one before it, and words are taken at most every eighth cycle.
The frames, the sequence counts, the confirmation window and the counters are unchanged. The simulation check of
the port follows the address through one more stage. With word 0 taken one edge early it stopped the unit
testbench with `took the word of address 3, expected 256`.

Synthesis reads the DP16KD port list from `flow/primitives.sv` as a black box, so the command of run 9 becomes

```
src="rtl/common/preagg_pkg.sv rtl/common/sync_bits.sv rtl/common/async_fifo.sv rtl/common/sdp_ram.sv \
     rtl/common/sdp_ram_registered.sv rtl/common/skid_buffer.sv rtl/common/reset_copy.sv rtl/core/spill_*.sv \
     rtl/core/ring_*.sv rtl/core/drain_*.sv"
yosys -p "read_slang -v flow/primitives.sv $src --top spill_drain -G VARIANT=2; \
          synth_ecp5 -nowidelut -top spill_drain -json spill_drain.json; tee -o stat.txt stat"
```

and place and route is the command of run 14. Run 25 is the RTL of commit 9dad6da, whose wrapper differs from
the routed one only in comments and the place of a local parameter, and it synthesizes to the same cells and
connections on both variants. In the netlists of both variants all eight frame buffer DP16KD
have REGMODE_A and REGMODE_B at OUTREG, CEB and OCEB constant 1, RSTB constant 0 and all nine read address inputs
driven by TRELLIS_FF. Because the source has changed since run 24 (commit ca941da), the source of this branch
before the change was placed and routed again with the same commands ("before" below). Figures are in MHz.

| Variant | Seed | tx_clk run 24 | tx_clk before | tx_clk run 25 | sdram_clk run 24 | sdram_clk before | sdram_clk run 25 | core_clk run 24 | core_clk before | core_clk run 25 |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 1 | 164.47 | 171.47 | 228.05 | 175.47 | 171.23 | 158.40 | 161.76 | 135.10 | 158.00 |
| 1 | 2 | 178.00 | 166.72 | 219.25 | 173.67 | 163.51 | 163.32 | 141.74 | 142.90 | 167.22 |
| 2 | 1 | 187.55 | 169.26 | 206.65 | 164.58 | 171.32 | 184.60 | 161.39 | 164.12 | 165.07 |
| 2 | 2 | 179.34 | 180.02 | 212.68 | 171.03 | 171.06 | 178.67 | 150.90 | 160.67 | 164.77 |

tx_clk now meets its 166.7 MHz target on all four runs, and core_clk meets 125 MHz. The RAM output reaches
`fetched` within 2.11 to 2.64 ns (5.55 to 6.00 ns before), and the worst tx_clk path is logic of the port, the
confirmation window on VARIANT 1 seed 1:

```
clk-to-q  0.40  0.40 Source ports[1].port.window_count_TRELLIS_FF_Q_10.Q
logic     0.18  1.84 Source ports[1].port.release_started_LUT4_B_1_Z_LUT4_Z.F
routing   1.29  3.13 Net ports[1].port.release_started_LUT4_B_1_Z[1] (34,3) -> (44,8)
logic     0.18  4.27 Source ports[1].port.release_lost_TRELLIS_FF_Q_1_DI_LUT4_Z.F
setup     0.00  4.39 Source ports[1].port.release_lost_TRELLIS_FF_Q_1.DI
1.12 ns logic, 3.27 ns routing
```

The other three are the byte select into `drain_data` (4.56 ns), the last position compare into `loaded_all`
(4.84 ns) and the window count again (4.70 ns).

sdram_clk misses 166.7 MHz on VARIANT 1, by 0.31 ns on seed 1 (158.40 MHz, 6.31 ns) and by 0.12 ns on seed 2
(163.32 MHz, 6.12 ns). Both paths run in the spill stage from the queue through `take` and `in_write` into
`one_left`, the path that limited VARIANT 2 seed 1 in run 24, and the run before the change missed on VARIANT 1
seed 2 as well (163.51 MHz). No sdram_clk logic changed, and the frame buffer write port is connected as yosys
connected it (CEA and WEA high, the write enable on the byte enables ADA[3:0]). The spill stage decision is
what limits sdram_clk.

| Resource, VARIANT 1 | Run 24 | Before | Run 25 |
|---|---|---|---|
| Logic cells (TRELLIS_COMB) | 5,245 | 5,254 | 5,264 |
| LUT4 | 3,267 | 3,276 | 3,286 |
| Flip-flops | 3,157 | 3,157 | 3,161 |
| DP16KD | 10 | 10 | 10 |

The four added flip-flops are the third bit of the priming count in each port. The output registers sit inside
the DP16KD.

## Not checked at run 25

Only seeds 1 and 2 of both variants were run, and only out of context, so the change has not been routed at full
size. sdram_clk misses its target on VARIANT 1 on both seeds (above). `make netlist-smoke` was not run, so the
output register was simulated at netlist level only in a one-off run of the wrapper alone. Synthesized and
simulated with the netlist model of DP16KD, it returned the same words as its RTL over 6,000 random reads and
failed when two read address bits were swapped. That bench is not kept in the repository. The netlist model now
covers the output register in the 36-bit mode but was not compared with a vendor model. With the source of run
25, `make lint` passes, the unit testbenches pass 12 of 12, the suites pass 28 of 28 on variant A and 28 of 28 on
variant B, and the four-state runs pass. `make synth` and the packing of variants A and B pass, and in the
board netlist of variant A the eight frame buffer DP16KD have both modes at OUTREG.

## Spill stage fill state (run 26)

Run 25 of VARIANT 1 was repeated on this branch before the change and gave the same figures on both seeds
(158.40 and 163.32 MHz on sdram_clk). At 166.7 MHz `scripts/path_report.py` listed four failing sdram_clk
endpoints on seed 1, all of them fill flags of the spill stage (`one_left` of three partitions and one bit of
`filled`). Seed 2 failed on `one_left` as well.

```
clk-to-q  0.40  0.40 Source stage.queue_data_TRELLIS_FF_Q_67.Q
logic     0.18  1.24 Source stage.in_write_LUT4_Z_C_LUT4_Z.F
logic     0.18  1.88 Source stage.queue_open_LUT4_B.F
logic     0.18  2.84 Source stage.take_LUT4_Z.F
logic     0.18  3.49 Source stage.in_write_LUT4_Z.F
routing   1.19  4.68 Net stage.in_write (51,6) -> (49,11)
logic     0.18  6.20 Source rings.write_full_LUT4_C_Z_..._LUT4_Z_9.F
setup     0.00  6.31 Source stage.one_left_TRELLIS_FF_Q_3.DI
1.65 ns logic, 4.66 ns routing
```

The fill state of the 16 partitions (`filled`, `full`, `one_left` and `occupied`, 128 flip-flops) was assigned
in the writer's block, where a block start cleared the state of its partition after the loop that counted a
taken word. Synthesis gave none of the 128 flip-flops a clock enable. The take, the head word's partition,
the clear and the count met in three LUTs in front of every data input, and the take itself came through the
head word's token bit and open flag, seven LUTs from the queue registers in all.

In run 26 each partition's fill state has a block of its own, with the reset and the block start of that
partition as its synchronous reset and a taken word of that partition as its enable. In the routed netlist of
VARIANT 1 seed 1 all 128 flip-flops have the clear on LSR and `take_select` on CE, and their enable is three
LUTs from flip-flops (the other three netlists were not inspected). A queued token now has its open flag set,
its writer match cleared and no partition selected, so the take and the enables no longer read the token
bit. The stage behaves the same cycle for cycle, and the clear still wins over a take of its partition in the
same cycle, as the later assignment did before. This equivalence was argued from the source and the tests.
A bounded check of the two stages side by side (outputs and staging RAM inputs compared, SymbiYosys with abc
bmc3) found no difference in the first 14 cycles after reset, then ran for more than eight minutes on a single
further cycle and was stopped. That is long before a partition fills, so it decides nothing and is not kept.

The spill stage, the key restore and the ring pointers are the same in both variants, because a partial has
the same 192-bit format in both and the inverse hash does not depend on the variant. Inside spill_drain the
variants differ only in the variant number of the frame flags, so the gap between them in run 25 came from
placement and not from the logic.

Run 26 is the RTL of commit 21801f3, with the commands of run 25. The run 25 figures of VARIANT 2 were not
repeated, because no RTL had changed since run 25 and VARIANT 1 reproduced them exactly. Figures are in MHz.

| Variant | Seed | sdram_clk run 25 | sdram_clk run 26 | tx_clk run 25 | tx_clk run 26 | core_clk run 25 | core_clk run 26 |
|---|---|---|---|---|---|---|---|
| 1 | 1 | 158.40 | 178.57 | 228.05 | 228.47 | 158.00 | 168.46 |
| 1 | 2 | 163.32 | 174.52 | 219.25 | 216.17 | 167.22 | 164.28 |
| 2 | 1 | 184.60 | 171.35 | 206.65 | 207.04 | 165.07 | 166.78 |
| 2 | 2 | 178.67 | 177.97 | 212.68 | 191.98 | 164.77 | 172.59 |

All three clocks meet their out-of-context targets (166.7, 166.7 and 125 MHz) on both seeds and both
variants, and `scripts/path_report.py` lists no failing endpoint on any of the four. The longest spill stage
path is now the registered open flag of a queue entry (5.44 and 5.16 ns on VARIANT 1, seeds 1 and 2, against
6.31 and 6.12 ns into `one_left` before). The worst sdram_clk paths have moved to the drain scheduler, from the
frame table count through the job start into the reset of `job_resend` (5.60 ns, VARIANT 1 seed 1), from the
record count into `handover_length` (5.73 ns, VARIANT 1 seed 2) and from `settled` into `table_count`
(5.62 ns, VARIANT 2 seed 2), and on VARIANT 2 seed 1 to the read side of the spill FIFO:

```
clk-to-q  0.40  0.40 Source spill_fifo.read_valid_TRELLIS_FF_Q.Q
routing   1.14  1.53 Net stage_valid (59,4) -> (60,12)
logic     0.18  1.71 Source stage.load_LUT4_Z.F
logic     0.33  3.35 Source spill_fifo.read_next_CCU2C_S0$CCU2_COMB0.F
logic     0.18  5.72 Source spill_fifo.read_valid_TRELLIS_FF_Q_DI_LUT4_Z.F
setup     0.00  5.84 Source spill_fifo.read_valid_TRELLIS_FF_Q.DI
1.85 ns logic, 3.98 ns routing
```

| Resource, VARIANT 1 | Run 25 | Run 26 |
|---|---|---|
| Logic cells (TRELLIS_COMB) | 5,264 | 5,150 |
| LUT4 | 3,286 | 3,172 |
| CCU2C | 496 | 496 |
| Flip-flops | 3,161 | 3,161 |
| DP16KD | 10 | 10 |

With the source of run 26, `make lint` passes, the spill_drain unit testbench passes on seeds 1 and 2, the
suites pass 28 of 28 on variant A and 28 of 28 on variant B (one test at a time), the four-state runs of A
and B pass, and the drain protocol model finds no error (830,862 states, 72 s on one thread). The model
describes the protocol and not this RTL, so it says nothing about the change. The planted fault
`drain_staging_skip` of `tests/unit/plant_faults.sh` still applies to the new source and is caught.

A fault planted in the change, the enables taken from `take_base` so that a word held back by a closed
partition still counts, was caught by the unit testbench (first `block 300040 holds key 02d73a65 of
partition 14` at 22.5 µs, then the staging flag check at 215 µs) and stopped test_hot_key and mixed_70 of
variant A with `spill_stage: staging flag opens partition`.

## Not checked at run 26

Only seeds 1 and 2 were run, and only out of context, so the change has not been placed and routed at full
size. The smallest margin is 0.16 ns on sdram_clk (VARIANT 2 seed 1, the spill FIFO path above), which the
change did not touch. `make netlist-smoke`, `make mutate` and the full-rate runs were not run on this source.

## Frame word and count synchronizer retimed (run 27)

Run 27 is the RTL of commit a53b057, in which the drain port loads its frame word a cycle after `advance` and
each count synchronizer decodes, takes its step and adds it in three cycles (`runs/release_locked.md`, sixth
series, for the full-size paths that led to it). It uses the synthesis command of run 25 and the place and route
command of run 14, VARIANT 1 and 2, seeds 1 and 2. Figures are in MHz.

| Variant, seed | sdram_clk | tx_clk | core_clk |
|---|---|---|---|
| A, 1 | 175.99 | 207.43 | 160.93 |
| A, 2 | 174.64 | 206.31 | 170.33 |
| B, 1 | 182.28 | 205.93 | 157.23 |
| B, 2 | 168.07 | 195.66 | 155.98 |

Every clock stays a third above its target (166.7 MHz for sdram_clk and tx_clk, 125 MHz for core_clk). The
block has 3,472 LUT4 cells, 3,205 flip-flops and 10 block RAMs on VARIANT 1.

## Not checked at run 27

The change has not finished routing at full size. `make netlist-smoke` and the full-rate runs were not run on
this source. `make mutate` passed in the clean-clone CI of commit 3e912b7, which holds it.

## Shifting frame word (run 28)

The full-size place and route of variant A missed tx_clk by 3.3 to 3.9 ns in the drain ports, whose 650 cells
the placer spread over 70 to 80 rows. The failing paths ran from `advance_held` through the choice between
`fetched` and `current`, the three-level byte select and the header choice into `drain_data`, with 10.04 of
11.33 ns in routing:

```
clk-to-q 0.40  drain.ports[2].port.advance_held.Q
routing  4.28  advance_held (42,11) -> (50,90)
routing  2.27  word[61] (50,90) -> (39,63)
routing  1.60  (39,45) -> (51,61)
setup          drain_data_TRELLIS_FF_Q_6.DI
```

In run 28 the word is taken straight into `current` with the last byte of the word before, and `current` moves
up a byte for every byte sent, so the byte sent is always its top byte. The sequence count is copied into a
32-bit `header` register that shifts the same way. Both registers load from `fetched` and the count while the
port is not sending, so their enables do not need `prime` or `start`, and they read a kept copy of
`drain_valid` so that synthesis cannot build the enable on the LUT of the byte handshake. The load flag, the
flag of the frame's last byte and the end of the confirmation window are registers. The words are read from
the same addresses in the same cycles as before, the first byte is still offered at the sixth edge after a
frame starts, and the frames, sequence counts, release flags and window are unchanged.

The LUT levels were counted with `scripts/lut_depth.py` on drain_port synthesized alone with
`synth_ecp5 -nowidelut` (`make drain-depth`). A CCU2C counts as one level and its carry input as none. The
deepest input of each register is given.

| Register | Before | Run 28 |
|---|---|---|
| `drain_data` | 5 | 1 |
| `drain_last` | 5 | 0 |
| `loaded_all` (now `can_load`) | 5 | 2 |
| `in_header` | 4 | 3 |
| `primed` enable | 4 | removed |
| `release_lost`, `release_toggle`, `taken` | 4 | 2 |
| `current` (64 bits) | 1 | 1 |
| `header` (32 bits) | not present | 1 |
| `sequence_count` (32 bits) | 1 | 1 |
| any other register | 3 | 3 |

Inside spill_drain the LUT mapper recovers area off its own critical path, so the counts of the ports differ
there. Before the change `drain_data` was 5 levels deep and `loaded_all` 5. In run 28 `drain_data` is 1 (its
enable 2), `current` and `header` are 1, and `in_header`, `last_next` and the enable of `word_next` are 4.

Run 28 is the RTL of commit 1a308af with the commands of run 27, VARIANT 1 on seed 1 only. Figures are in MHz.

| Clock | Target | Run 27 | Run 28 |
|---|---|---|---|
| tx_clk | 166.7 | 207.43 | 253.04 |
| sdram_clk | 166.7 | 175.99 | 165.62 |
| core_clk | 125 | 160.93 | 178.44 |

tx_clk and core_clk meet their targets. sdram_clk misses 166.7 MHz by 0.04 ns (6.04 ns), in the drain
scheduler, from `new_port_valid` through `start_new` and the memory read handshake into `job_issued`. No
sdram_clk logic changed, so the miss comes from the placement. The worst tx_clk path is now the start of a
frame into the enable of `word_next` (3.95 ns, 0.94 ns logic).

| Resource, VARIANT 1 | Run 27 | Run 28 |
|---|---|---|
| LUT4 | 3,472 | 3,239 |
| CCU2C | 496 | 472 |
| Flip-flops | 3,205 | 3,309 |
| DP16KD | 10 | 10 |

## Not checked at run 28

Only VARIANT 1 on seed 1 was run, and only out of context, so the change has not been placed at full size.
sdram_clk misses its out-of-context target (above). With the source of run 28 the unit testbenches pass 19 of 19,
drain_port on seeds 1 to 11 and spill_drain on seeds 1 and 2, the ten planted faults in the drain port are
caught, the suites pass 32 of 32 on variant A and 32 of 32 on variant B, and `make lint` passes. The four-state
runs, `make netlist-smoke`, `make mutate` and the full-rate runs were not run on this source.

## Run 29: staging pad words from the RAM output reset

At full size (eighth locked series of `runs/release_locked.md`), sdram_clk failed on seeds 1 and 2 from the
staging RAM into the memory write slice. The RAM has no output register, and its read data passed the pad
multiplexer and the slice's input multiplexer on the way:

```
clk-to-q  4.10  core.u_core.drain.stage.staging.memory.0.0
routing   2.19  core.u_core.drain.stage.read_data[9] -> mem_write_data_LUT4_Z_43
routing   1.59  core.u_core.write_data[9] -> mem_write_last_LUT4_D_Z_LUT4_Z_72
```

The staging memory is now written in `spill_stage` itself, and a pad word is read as zero through the block
RAM's synchronous output reset (`read_clear`, RESETMODE SYNC, RSTB), so `mem_write_data` is the RAM output with
no LUT behind it. Seed 3 failed in the drain scheduler from `new_port_valid` through `start_new` into
`job_issued`, as run 28 did out of context. The job counters (`job_issued`, `job_received`, `job_records`,
`job_word`, `job_keep`, `job_write_word`) are now cleared in IDLE, which precedes every job start by at least
two cycles, so the start decision no longer reaches them.

Run 29 is the RTL of commit 50ecae2 with the commands of run 25, seed 1, both variants. Figures are in MHz.

| Clock | Target | Run 28 (VARIANT 1) | Run 29, VARIANT 1 | Run 29, VARIANT 2 |
|---|---|---|---|---|
| tx_clk | 166.7 | 253.04 | 236.74 | 255.62 |
| sdram_clk | 166.7 | 165.62 | 182.18 | 184.81 |
| core_clk | 125 | 178.44 | 164.58 | 161.60 |

Every clock meets its target. The worst sdram_clk paths are now the scheduler's `table_count` into `job_state`
(5.49 ns, VARIANT 1) and the stage's `checking` into `queue_open` (5.41 ns, VARIANT 2), and the worst core_clk
paths are inside the inverse hash (6.08 and 6.19 ns). VARIANT 1 uses 3,176 LUT4 (3,239 in run 28), 3,345
flip-flops and 10 DP16KD.

With the source of run 29 the suites pass (golden, A and B), the unit benches pass, `make drain-depth` passes,
and the planted faults of `tests/unit/plant_faults.sh` are caught 79 of 79, among them three new ones: pad words
not cleared (caught by the spill_drain bench's offset check), job counters cleared in HEADER0 instead of IDLE
(caught by the frame length assertion) and `shift_valid` never cleared (caught by the new assertion that it
equals `drain_valid`). The fault script now also counts a failed RTL assertion that the unchanged RTL does not
give. Before this change it reported the last two faults as missed although their benches had stopped on the
assertion. Only seed 1 was run.

## Runs 30 and 31: release visit and the window LFSR

At full size (ninth locked series) seed 1 missed sdram_clk by 0.16 ns in the scheduler's release pick, six LUT
levels from `release_any` back to itself: the pending flags of all eight slots, masked by the release being
applied, into a priority pick. The scheduler now visits one slot per cycle (`release_scan` and the one-hot
`release_visit`), so the pick is one AND-XOR term per slot and an OR of eight, and the slot looked at is never
the one being applied. A release waits at most eight cycles, against frames of hundreds of cycles. Seed 2 missed
tx_clk by 1.02 ns through the increment carry chain of drain port 3's confirmation window, placed 69 rows from
its registers. The window is now timed by a 10-bit XNOR LFSR (taps 10 and 7, period 1023), which needs no chain,
and it ends when the LFSR reaches the state WINDOW - 1 steps from zero, computed at elaboration.

Run 30 is the release visit alone and run 31 both changes, with the commands of run 25, seed 1. Figures are in
MHz.

| Clock | Target | Run 29, VARIANT 1 | Run 30, VARIANT 1 | Run 30, VARIANT 2 | Run 31, VARIANT 1 | Run 31, VARIANT 2 |
|---|---|---|---|---|---|---|
| tx_clk | 166.7 | 236.74 | 242.48 | 263.09 | 266.17 | 254.19 |
| sdram_clk | 166.7 | 182.18 | 179.24 | 173.85 | 175.62 | 176.06 |
| core_clk | 125 | 164.58 | 164.66 | 170.62 | 124.95 | 146.91 |

tx_clk and sdram_clk meet their targets in both runs. core_clk of VARIANT 1 in run 31 misses 125 MHz by 0.003 ns,
on a path that neither change touched: the inverse hash's handshake, seven LUT levels from the spill FIFO's
`write_ready` through `word_valid`, `pop`, `advance` and the victim ready into `in_flight` (8.00 ns, 1.26 ns of
it logic). Runs 29 and 30 placed the same logic at 164.58 and 164.66 MHz, so the miss comes from the placement
of a different netlist, and the seven levels are the weakness it shows. VARIANT 1 uses 3,182 LUT4 in run 31.

With the source of run 31 the suites pass (golden, A and B), the unit benches pass, `make lint` and
`make drain-depth` pass, and the planted faults of the window (two), the release visit stuck (caught by the
new assertion that the one-hot visit matches the slot number) and a release applied to the next slot are
caught. Only seed 1 was run, and the change has no full-size figure.

## Run 32: registered ready of the key restore

In run 31 the handshake of `spill_unhash` was combinational from the spill FIFO's registered `write_ready` to
the in-flight count. The inverse hash moved only when its last stage could be taken, and the serializer took it
only when `write_ready` freed its output register, so `advance` depended on `write_ready`. `victim_ready` was
`advance` with the headroom test, and a victim taken in that cycle updated `in_flight` together with `pop`.
Synthesis (abc9) maps spill_drain against the carry chains of the inverse hash and recovers area on every
shorter cone, and it built this one seven LUTs deep. The place and route of VARIANT 1 seed 1 was repeated on the
RTL of commit 3f09cef (the RTL of run 31 and one comment) and gave the figures of run 31 exactly:

```
clk-to-q  0.40  0.40 Source spill_fifo.write_ready_TRELLIS_FF_Q.Q
logic     0.18  1.43 Source unhash.word_valid_LUT4_C.F
logic     0.18  1.95 Source unhash.pop_LUT4_Z_D_LUT4_Z.F
routing   1.72  3.67 Net unhash.pop_LUT4_Z_D[2] (67,4) -> (51,15)
logic     0.18  3.85 Source unhash.advance_LUT4_Z.F
routing   1.86  5.71 Net unhash.advance (51,15) -> (61,4)
logic     0.18  5.89 Source victim_ready_LUT4_Z.F
logic     0.18  6.38 Source victim_ready_LUT4_C.F
logic     0.18  7.89 Source unhash.in_flight_TRELLIS_FF_Q_1_DI_LUT4_Z_1.F
setup     0.00  8.00 Source unhash.in_flight_TRELLIS_FF_Q_3.DI
1.65 ns logic, 6.35 ns routing
```

In run 32 the inverse hash never stalls. A victim with a nonzero count writes its payload into LUT RAM when it
is taken, and its key into a second LUT RAM of eight places when it leaves the last stage. The serializer sends
while a restored key waits, and the waiting keys are counted in an 8-bit thermometer register whose lowest bit
is the send condition, so that `pop` moves it through the clock enable alone. The in-flight count is the
difference of the payload pointers, which carry a bit above the address. `victim_ready` is a register loaded
with `in_flight < 7`. A victim can still be taken in the cycle in which that register is loaded, so one place
is kept for it and at most eight victims are ever in flight. The flush token waits for a registered idle flag,
set in a cycle with no victim in flight and none offered, so it can never pass a victim and leaves at most one
cycle later than before.

The first word of a victim still leaves at the sixth core_clk edge after it is taken, and the words, the flush
token and `partials_spilled` are unchanged. The ready no longer falls while the FIFO holds the serializer, only
once seven victims are in flight (the pipeline and the serializer held at most five before), and it rises one
cycle later after a reset. Simulation assertions stop a run when more than eight victims are in flight, when a
victim is taken with all eight places in use, when the thermometer count is not a thermometer code or differs
from the written keys, when the restored keys and the pipeline stages do not add up to the victims in flight, and
when a flush token leaves with a victim in flight. The spill_drain bench also starts four flushes 0 to 3 cycles
after a lone victim was taken, while it is still inside the inverse hash. On seed 1 the bench keeps eight
victims in flight for 5,138 core_clk cycles and holds an offered victim for 29,745, so the kept place is used.

LUT levels from `scripts/lut_depth.py` on spill_drain synthesized with the command of run 25, VARIANT 1 (the
deepest of DI, CE and LSR). VARIANT 2 gives the same figures.

| Register | Run 31 | Run 32 |
|---|---|---|
| `in_flight` | 7 | pointer difference, no register |
| `victim_ready` (port) | 4 | 0, a register of depth 4 from the pointers |
| `word_valid` | 5 | 3 |
| `word_data` enable | 5 | 3 |
| `stage_valid` | 5 | 3 |
| `flush_pending` | 5 | 3 |
| `payload_write` enable | 5 | 3 |
| `restored` (thermometer) | not present | 4 |
| `stage_value` (inverse hash) | 6 | 6 |
| `spill_fifo.write_ready` | 5 | 5 |

`make drain-depth` now also synthesizes `spill_unhash` alone and fails if a stage of the inverse hash is more
than six levels deep or any other register input more than four. It fails on the RTL of commit 3f09cef
(`in_flight` 7, five registers at 5).

Run 32 is the RTL of commit 6c342fb with the commands of run 25, both variants, seeds 1 and 2. Before the change,
seed 1 is run 31 and seed 2 was placed and routed on the RTL of commit 3f09cef. The handshake row gives the
latest core_clk arrival at a register of the key restore other than the inverse hash stages. Figures are in MHz
unless marked.

| Variant, seed | core_clk before | core_clk run 32 | sdram_clk before | sdram_clk run 32 | tx_clk before | tx_clk run 32 | Handshake before | Handshake run 32 |
|---|---|---|---|---|---|---|---|---|
| 1, 1 | 124.95 | 167.48 | 175.62 | 188.32 | 266.17 | 259.47 | 8.00 ns | 4.51 ns |
| 1, 2 | 162.55 | 168.44 | 168.44 | 181.98 | 230.95 | 254.58 | 5.66 ns | 4.98 ns |
| 2, 1 | 146.91 | 173.28 | 176.06 | 172.12 | 254.19 | 256.28 | not read | 4.32 ns |
| 2, 2 | 173.31 | 168.27 | 187.72 | 175.32 | 218.20 | 252.72 | 4.94 ns | 4.16 ns |

Every clock meets its out-of-context target (125, 166.7 and 166.7 MHz) on all four runs, and
`scripts/path_report.py` lists no failing endpoint on any of them. The latest handshake arrivals of run 32 are
the enable of `word_data` (seeds 1 and 2 of VARIANT 1 and seed 1 of VARIANT 2) and its data input (seed 2 of
VARIANT 2). The worst core_clk path of all four runs is now between two stages of the inverse hash, through its
adder tree (5.77 to 5.97 ns), as in this excerpt of VARIANT 1 seed 1:

```
clk-to-q  0.40  0.40 Source unhash.stage_value_TRELLIS_FF_Q_17.Q
logic     0.35  5.11 Source unhash.stage_value_TRELLIS_FF_Q_39_DI_CCU2C_S1_12$CCU2_COMB1.FCO
setup     0.00  5.97 Source unhash.stage_value_TRELLIS_FF_Q_65.DI
2.21 ns logic, 3.76 ns routing
```

The worst sdram_clk paths are in the spill stage, from `checking` or the FIFO read data into `queue_open`
(5.31 to 5.81 ns), and in the scheduler's `table_count` (5.49 ns, VARIANT 1 seed 2). The worst tx_clk path of
every run is `bytes_left` into `last_next` of a drain port (3.86 to 3.96 ns).

| Resource, VARIANT 1 | Run 31 | Run 32 |
|---|---|---|
| Logic cells (TRELLIS_COMB) | 4,980 | 5,028 |
| LUT4 | 3,182 | 3,182 |
| CCU2C | 430 | 430 |
| Distributed RAM (TRELLIS_DPR16X4) | 116 | 124 |
| Flip-flops | 3,356 | 3,335 |
| DP16KD | 10 | 10 |

The eight added RAM cells hold the restored keys, which replace the 32-bit key register.

With the source of run 32, `make lint` passes (nine checks), the unit benches pass 19 of 19 and spill_drain
also on seeds 2 and 3, the suites pass 32 of 32 on variant A, 32 of 32 on variant B and 2 of 2 on the golden
image, and `make drain-depth` passes. The 13 planted faults of `tests/unit/plant_faults.sh` that use the
spill_drain bench are caught 13 of 13, among them two new ones: a ready that keeps no place (`in_flight < 8`,
caught by the assertion on the places in use) and a token that ignores the victims in flight (caught by the
token assertion in the lone-victim flushes).

## Not checked at run 32

Only seeds 1 and 2 were run, and only out of context, so the change has no full-size figure. The seed 1 figures
of VARIANT 2 before the change are those of run 31 and were not repeated, and its handshake arrival was not
read. The spill FIFO's own `write_ready` is still five LUT levels from `word_valid`, `write_ready` and the
synchronized read pointer (5.17 to 5.71 ns). `async_fifo` is also the request and reply FIFO of every MAC port,
so it was left unchanged to keep the shell netlist. The smallest margin is 0.19 ns on sdram_clk (VARIANT 2
seed 1), on a spill stage path that the change did not touch. The other planted faults, the four-state runs,
`make netlist-smoke`, `make mutate`, the drain protocol model and the full-rate runs were not run on this
source. The model describes the protocol and not the key restore, so it would say nothing about the change.

## Registered block address and offset partition copy (runs 33 and 34)

Run 33 is the RTL of commit a265734, where the spill stage registers the block write address so that the ring
slot lookup ends at a flip-flop. Run 34 is commit f0180bc, which also looks the scheduler's run offset up through a
kept copy of the candidate partition. Both use the commands of run 32, VARIANT 1 and 2 on seeds 1 and 2.

| Variant, seed | core_clk 33 | core_clk 34 | sdram_clk 33 | sdram_clk 34 | tx_clk 33 | tx_clk 34 |
|---|---|---|---|---|---|---|
| 1, 1 | 165.07 | 170.15 | 172.09 | 183.32 | 264.06 | 251.26 |
| 1, 2 | 172.50 | 167.95 | 187.34 | 176.24 | 248.63 | 277.24 |
| 2, 1 | 170.07 | 169.52 | 196.39 | 189.43 | 240.15 | 232.18 |
| 2, 2 | 172.86 | 166.94 | 162.05 | 183.52 | 259.00 | 265.96 |

In run 33 VARIANT 2 seed 2 missed the third above sdram_clk (162.05 against 166.67 MHz) on the spill FIFO's read
side, from the stage's reset copy through the take to the FIFO's read pointer increment and its valid flag
(1.85 ns of logic, 4.32 ns of routing), which neither change touches. Run 34 clears the target on every variant
and seed. The failing-endpoint list of `scripts/path_report.py` was not made for these runs, and the unit bench
and the top-level suites, not the out-of-context runs, cover the two changes' function.

Run 35 is commit 8372a1d, where each drain port's byte count and word registers start from a kept copy of the start
register. With the same commands it gives core_clk 172.89 to 176.99, sdram_clk 179.44 to 188.25 and tx_clk 232.88
to 271.89 MHz over both variants and seeds 1 and 2.

## Run offset read a cycle early (run 36)

Run 36 is the RTL of commit 3073d39, where the drain scheduler reads the candidate's run offset a cycle early from
the counted partition into a register, with a header write of the same partition forwarded. The runs were made
with `scripts/ooc_spill_drain.sh`, which repeats the commands of run 25 for both variants on seeds 1 and 2 side by
side. The figures are the last timing report of each log, in MHz.

| Variant, seed | core_clk | sdram_clk | tx_clk |
|---|---|---|---|
| 1, 1 | 169.12 | 185.80 | 264.83 |
| 1, 2 | 167.17 | 174.34 | 256.54 |
| 2, 1 | 168.66 | 180.83 | 253.94 |
| 2, 2 | 173.43 | 189.61 | 264.48 |

Every clock clears its out-of-context target. The first version of the script looked for the clock names without
the padding that nextpnr puts before them and reported core_clk and tx_clk as missing, so it failed the run as it
should. The summary above comes from the same logs read again with the corrected pattern. Out of context the
scheduler's tables and its scan pipeline sit close together, so these runs cannot show whether the change
shortens the full-size route. The path report was not made for these runs.
