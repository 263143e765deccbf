# Unit testbenches

The unit testbenches check single blocks of the core and of the common library
against the specification, through their ports only. Each bench drives its
block with randomized stimulus from a seed, keeps its own reference of what must
come out, and compares every result. Every stream handshake that the block takes
part in is watched by `stream_check`, which enforces the AXI4-Stream rules of the
design: valid is held until ready, data is stable while it waits, nothing is
taken while the sink is in reset and valid is low while the source is in reset.
A bench prints `PASS name` or `FAIL name: reason` and exits non-zero on a
failure. A bench that does not build or does not finish is a failure.

## Running

`tests/unit/run_units.sh` builds every bench with Verilator (`--binary --timing`)
under `build/unit/<bench>/`, runs at most four at once and ends with the count of
passed and failed benches. Names given on the command line select benches. A
bench whose block has no RTL file yet fails with the reason "not built".

| Variable | Default | Meaning |
|---|---|---|
| `UNIT_JOBS` | 4 | benches built and run at once |
| `UNIT_SEED` | 1 | seed passed as `+seed=` |
| `UNIT_RTL` | `rtl` | RTL tree under test (a planted copy, for example) |
| `UNIT_BUILD` | `build/unit` | build directory |
| `UNIT_PLUSARGS` | | more plusargs, `+verbose` prints every error |
| `UNIT_BUILD_TIMEOUT`, `UNIT_RUN_TIMEOUT` | 900 s | limits per bench |

A row of the bench table in `run_units.sh` gives the bench's name, its top
module, the file under test, Verilator options and, where needed, plusargs of
the run.

`tests/unit/plant_faults.sh` plants one fault at a time in a copy of the RTL under
`build/unit/faults/` and runs the benches that must catch it. A fault counts as
caught only when its run reports an error that the run of the unchanged RTL does
not report, so a failure that is already present cannot hide a missed fault. A
fault whose pattern no longer matches the RTL counts as missed.

## Benches

| Bench | Block | Review findings |
|---|---|---|
| `async_fifo` | `async_fifo` (WIDTH 40, DEPTH_LOG2 4) | DR-05, DR-16, DR-17 |
| `skid_buffer` | `skid_buffer` (WIDTH 80) | |
| `counter_bank`, `counter_bank_core` | `counter_bank` with `COUNTERS` 12 and `PENDING_BITS` 4 (a MAC port), and with 56 and 7 (the core counters) | |
| `cache_a`, `cache_b` | `combining_cache`, variant A and B, default `COUNT_LIMIT` | DR-01, DR-03, DR-08, DR-12 |
| `cache_a_limit`, `cache_b_limit` | `combining_cache` with `COUNT_LIMIT` = 40 | count guard |
| `crossbar` | `crossbar` | DR-30 to DR-36 |
| `crossbar_random_start` | `crossbar` with its registers started from random values | DR-35 |
| `row_parser` | `row_parser` | DR-10, DR-15 |
| `spill_drain` | `spill_drain` with a block memory model | DR-04, DR-13, DR-14, DR-17, DR-94 to DR-97 |
| `drain_port` | `drain_port` with `sdp_ram_registered` as its frame buffer | |
| `drain_count_sync`, `drain_count_sync_slow_source` | `drain_count_sync`, source at 125 MHz and destination at 93.75 MHz, and the reverse | |
| `clock_reset` | `clock_reset` with the PLL model of `tb/ecp5_sim` | |
| `sdram_lockstep` | `sdram_lockstep` with two SDRAM models of `tb/sdram_model.sv`, equal board delays | |
| `sdram_lockstep_skew` | as above, channel 1 read one clock later | |
| `register_bus` | `register_block` with four `port_registers`, requests of random reads and writes on random ports | |
| `sdram_window` | `sdram_lockstep` with two SDRAM models, over the board delays of `tests/cases/sdram_window.txt` | |
| `rx_frame_fifo`, `rx_frame_fifo_short_resets` | `rx_frame_fifo` with the bench's own `sync_bits`, read resets of at least 16 cycles and of any length | |

`register_bus` keeps a model of the shell registers written from the register
map, sets the FIFO peaks and flags and sends counter events between requests,
and checks every reply and, after every request, each port's configuration copy
against the model. In every cycle with no write on its way it also compares each
copy with the registers of the block. The counter events of a counter are at
least 14 cycles apart, and each burst of them is followed by 16 quiet cycles,
so every count read must be exact. The counts read 0 after each register reset.
Unlike the other benches, `register_bus` also reaches inside its block: after
the first clear round it sets random starting counts, a quarter of them within
20 of 2^32, straight into both RAM copies of every port's counter bank, so that
all 32 bits of the read path and the wrap are used. It therefore depends on the
names of those memories in `counter_bank`.

`sdram_window` has its own runner, `tests/unit/sdram_window.sh` (`make
sdram-window`), because it builds once and runs one simulation per point. Each
point prints its own `PASS` or `FAIL` line, so a failing point can be listed in
`tests/known_misses.txt` as `sweep-sdram-window/<point>`. The runner takes
`UNIT_RTL`, `UNIT_BUILD`, `UNIT_SEED` and `UNIT_PLUSARGS` as above, runs
`UNIT_JOBS` points at once (1 by default) and reads the table named by
`SDRAM_WINDOW_TABLE`. The prediction, the points and the rule for passing are
given in *sabalan-preagg verification*, "Read window and board delay" and
"Board delay sweep".

### async_fifo

Two clocks run with 3% random jitter per half period, so their phases drift, at
ratios of 1.33, 0.75 and 1.0001 (the last with 0.4% jitter), with random stalls on
both sides and phases that keep the FIFO nearly full or nearly empty. Every word
carries its acceptance number and a check byte. The read side must deliver words
in acceptance order, and a word may be missing only when a reset came after it
was written. A word written before a reset must not appear once the reset has
reached the read side, which is allowed six read edges after a write reset. A
word written up to six write edges after a read reset may be lost, because the
write side needs that long to see the reset. The bench resets each side alone in
mid-traffic, resets both sides close together, and stops the write clock with
the FIFO full while the read side is reset or while the write reset is asserted
asynchronously. The read side must then read empty, with `read_valid` low, until
the write clock runs again, and every word written after that must arrive.

### skid_buffer

Words in and out are compared in order. Between clock edges the bench inverts
every input for a moment and checks that no output moves, which shows that every
output is registered. With both sides always willing one word moves every cycle.
At most two words may be held. Twenty resets of one to four cycles come in
mid-traffic. During a reset `in_ready` and `out_valid` are low, and `in_ready`
is high in the first cycle after the release edge.

### counter_bank

The reference counts every event taken at an edge with reset low and keeps the
counts of the last `COUNTERS` + 4 edges. A read whose address is taken at edge
s is judged at the next edge. It must lie between the count at edge
s − `COUNTERS` − 4 and the count at edge s, and the lower bound is 0 when a reset
falls between the two. A read from `COUNTERS` + 4 cycles after the last event
is therefore exact. Read data set at an edge that takes reset, or at one of the
`COUNTERS` edges after it (the clear round), must be 0 for every address, and an
address of `COUNTERS` or above must always read 0. Between edges the bench
inverts every input for a moment and checks that `read_data` does not move.

The stimulus keeps the pending limit. A counter is given an event only while it
has had fewer than 2^`PENDING_BITS` − 1 counted events in the `COUNTERS` + 1
edges before, so with `PENDING_BITS` 1 it gets at most one event in any
`COUNTERS` + 2 cycles. With the sizes in use (12 counters and `PENDING_BITS` 4,
56 and 7) the limit is never reached and events can come in every cycle. Random reads pick an address of
`COUNTERS` or above one time in ten.

| Case | Purpose |
|---|---|
| events from the first reset cycle on, with a chance of 50% per counter and cycle where the limit allows | events in reset cycles and in the first clear round |
| events with a chance of 100%, 50%, 5% and 30% per counter and cycle where the limit allows, each for 200 × `COUNTERS` cycles | lag bound on random reads |
| every event input high in the reset cycles, and events in the clear round only: every counter in its first cycle, every counter in its last, counter i in cycle i + 1, counter i in cycle `COUNTERS` − i, one per counter at a rotated cycle and at a random cycle | events in reset cycles not counted, events in the clear round counted, wherever the scanner is |
| random events in every cycle of the clear round (`counter_bank_core` only) | pending counts of more than one in the clear round |
| 100 resets of 1 to 4 cycles, 1 to 3 × `COUNTERS` cycles apart, in traffic at a chance of 60% | resets in mid-traffic, a reset inside a clear round |

Every case ends with a sweep. Events stop, and from `COUNTERS` + 5 cycles later
every counter is read once in random order, followed by every address from
`COUNTERS` up. Every counter must read exactly its count. The bench also fails
when a sweep leaves a counter unread, and when the run had no event in a clear
round, none in a reset cycle, no out-of-range read or fewer than 100 resets.

The bench was written from the contract of the block, before its RTL. Until
`rtl/common/counter_bank.sv` is present both rows fail as "not built". It was
run on two behavioural stand-ins kept outside the repository, a scanner with a
lag of exactly `COUNTERS` + 4 cycles and a set of plain counters (read with and
without the events of the read edge itself), and passed in
both rows with seeds 1 to 11. Copies of the scanner with one of the faults below
failed in both rows with seed 1. The faults were run with the MAC port row at
`PENDING_BITS` 1, its setting at the time.

| Fault in the stand-in | First error, `counter_bank` | First error, `counter_bank_core` |
|---|---|---|
| pending count taken in the clear round but not added | counter read 0 after a quiet period, exactly 1 due | counter read 0, at least 1 due |
| read data one cycle late | counter read 1, more than the 0 events counted | out-of-range address read 2, 0 due |
| an event dropped when the scanner takes the pending count in its cycle | counter read 3, at least 4 due | counter read 2 after a quiet period, exactly 3 due |
| one more stage before the write, a lag of `COUNTERS` + 5 | counter read 14, at least 15 due | counter read 59, at least 60 due |
| pending count not cleared when taken | counter read 2, more than the 1 events counted | counter read 4, more than the 2 events counted |
| events of the reset cycle loaded as pending | counter read 0 after a quiet period, exactly 1 due | counter read 3, more than the 2 events counted |
| out-of-range address reads counter address mod `COUNTERS` | address 12 read 1, 0 due | address 61 read 1, 0 due |
| read data not held at 0 in the clear round | address 2 read 406 in a clear round cycle | address 2 read 2 in a clear round cycle |

The stand-in with one stage less before the write, a lag of `COUNTERS` + 3,
passed as well. The first three rows were run through `run_units.sh`, the others
through the same Verilator command at `-O0`.

### cache

The bench keeps a reference of exact 128-bit sums per hash and adds up every
victim per hash. After each flush the sums must agree exactly, in count, `acc0`
and `acc1`, for every hash. A direct-mapped model with exact guards also
predicts every victim and the hit and miss counts. A guard decided on a stored
value one step stale can only trigger later than the exact one, so the model is
compared exactly while it has seen no guard and otherwise only the sums count.
Every victim must come from the bench's partition, have a count from 1 to
`COUNT_LIMIT` − 1 and accumulators within what its count allows. Hits plus misses
must equal the rows, and the victims after a flush must equal the misses, since
every line that a miss starts leaves as one victim.

| Case | Purpose |
|---|---|
| hot keys, a pool of 1,500 keys over 512 lines, random one-off keys, random gaps | hits, misses and evictions |
| hits on one line with 0 to 3 rows of another line between, then a flush | DR-01 |
| hits with 0 to 4 idle cycles between, a conflicting tag on the same line between hits | DR-01, youngest result |
| back-to-back hits and a flush in the cycle after the last | DR-01 |
| 1,000 hits and 1,000 misses with victims always taken | a hit takes one cycle and a miss two |
| victims held back for 500 to 4,000 cycles while rows and flushes arrive | DR-03 |
| measures of −2^31, −2^31 + 1 and 2^31 − 1 with weight 65,535 on three hot keys | acc1 guard in B, count guard at `COUNT_LIMIT` 40 |
| every line filled, a reset in mid-traffic, the same hashes again | DR-08 |
| a reset during a flush walk | DR-08 |

Rows are offered from the first cycle after every reset, and none may be taken
in the first 512 cycles, while the walker clears the lines.

### crossbar

Every row carries its port and number. It must leave at partition `hash[3:0]`
exactly once and in order per port and partition, under random back-pressure
on the outputs. With four ports to four partitions every port moves a row in at
least 95% of the cycles. With every port sending to one partition each port
gets at least a quarter of the grants (less two) over 2,000 cycles, at output
ready rates of 100%, 60% and 25%. `port_idle[p]` must be low in every cycle in
which a row of port p is inside the crossbar, and high within four cycles after
the last one has left. `in_ready` and `out_valid` are low during a reset.

The crossbar acts on `hold` exactly one core_clk cycle after it rises or falls.
The bench compares every `in_ready` with `hold` delayed by the plusarg
`+hold_delay=` (1 by default). While the delayed hold is high, every `in_ready`
must be low and no row may be taken. While it is low, `in_ready[p]` must be high
in every cycle in which no row of port p is inside, because a port's slots can
only be full with its own rows. A crossbar that acts on `hold` earlier fails at
the fall of `hold`, and one that acts later fails at the rise. Five holds of 40
cycles or more test that the rows inside leave within 40 cycles. Then `hold`
is toggled at random for 4,000 cycles at each output ready rate, high for one
cycle in a quarter of the pulses, and every row taken must still leave exactly
once. `hold` is toggled in the same way through both reset phases and is drawn
again for every reset cycle, so it rises and falls in the last cycle of resets
of one cycle and of several. In the first cycle after a reset every `in_ready`
must follow the `hold` of the last reset cycle. A copy of the crossbar whose
open flags are set in reset whatever `hold` is, with its own flag assertion
taken out, fails both crossbar benches at the first reset that ends with `hold`
high (`in_ready` high with the slot empty and the delayed hold high).

The RTL of commit 6ae1a32 acts on `hold` in the same cycle, so the bench fails
on it with the default and passes with `+hold_delay=0`. Copies of that RTL with
`hold` registered once and twice before `in_ready` pass with delays of 1 and 2
and fail with the other values of 0 to 2.

The bench also keeps a model of the port slots. Each port holds at most two
rows for the four partitions of a group (`hash[3:2]`), and a row leaves its slot
at the edge before it first shows at an output. The rows of each edge are
therefore settled at the next edge, from the handshakes at the inputs and the
new rows at the outputs. The model fails the bench when

- a row shows at an output that is not waiting in its port's slot, or that is
  not the older row of the slot, or whose partition is another,
- two rows leave one slot in one cycle, or a slot holds three rows,
- a partition register that is empty or being emptied takes no row while the
  head row of some slot at its group is for that partition,
- `in_ready[p]` differs from "hold delayed by one cycle is low and the slot of
  the row's group holds fewer than two rows".

The model counts the cases below at every slot and prints them at the end. The
bench fails when any case is missing at any of the 16 slots. A short reset
phase (400 resets of 1 to 3 cycles at 95% input and 20% output ready) fills the
slots before each reset. Without it, seed 1 reaches a reset with two rows at
only 6 of the 16 slots, and the bench fails on the missing cases. The random
`hold` keeps the inputs closed for much of the phase, and with 200 resets seed 1
reaches a reset with two rows only 4 times at its rarest slot. The bench also
fails when `hold` never rose or never fell in the last cycle of a reset.

| Case | Seed 1, fewest at a slot | Seed 1, all slots |
|---|---|---|
| empty, push | 2,239 | 40,371 |
| one row, push | 293 | 17,816 |
| one row, pop | 2,189 | 38,996 |
| one row, push and pop | 518 | 22,477 |
| full, pop, both rows to one partition | 55 | 12,602 |
| full, pop, rows to two partitions | 215 | 4,420 |
| full, pop, row offered and refused | 134 | 13,562 |
| full, no pop, row offered and refused | 645 | 65,225 |
| pop while hold is seen | 256 | 6,168 |
| row refused by hold with room | 3,207 | 90,488 |
| reset with one row | 22 | 581 |
| reset with two rows | 16 | 794 |
| hold high in the last reset cycle | 25 | 820 |

The last case is counted at the slot of the group that a port's row selects in
the first cycle after the reset, whose `in_ready` is then checked. With seed 1
`hold` rises in the last reset cycle 98 times and falls 97 times. With seeds 2
to 20 the bench passes and the rarest case has 11 to 21 events at its slot. The
bench also passes on the slot of commit b1e038c, with a head and a tail
register, so its rules hold for either slot.

`crossbar_random_start` runs the same bench built with `--x-initial unique` and
run with `+verilator+rand+reset+2`, so that the registers of the crossbar start
from random values. The slot entries have no reset, and a row read from an entry before it is
written shows as a row that no port sent. A copy of the bench that printed two
slots at 1 ns showed random entries in this run and zeros in `crossbar`.

### row_parser

Frames of every row count from 0 to 147 go through in random order, with random
gaps in the input words and random back-pressure. Every row must come out as
{H(key), measure, weight}. Bad lengths (0, 1, 3, 4, 6, 10, 11, 13, 14, 20, 40,
1,000, 1,464, 1,470, 1,473, 1,475, 1,482 and 2,047 bytes) must give no row and one
`discard_event` each. The bench models the crossbar behind the parser, in which
a row stays 1 to 80 cycles, and feeds `port_idle` from it with a lag of 0, 1 or 2
cycles. The sequence register may show a frame only after its last row, and the
rows of every earlier frame, have left the modelled crossbar, and must show it
within 64 cycles after that. It must never show a refused frame and reads 0
after a reset. The bench also checks `hash_forward` against the table of the
specification and `hash_inverse` against it for 1,000 keys.

### spill_drain

Victims enter in core_clk, the memory model serves 24-beat block writes and
reads in sdram_clk with random stalls and a random read latency of 6 to 200
cycles, and four drain ports take bytes in tx_clk with random ready. Every
drain frame is parsed. Its sequence must follow the port's own count from 0, the
epoch must be the current one, the flags, partition byte, record count and
length must agree, and no record may have count 0 or a key of another
partition. A frame outside a flush must hold 56 records. A frame sent while its
port was down, from its first byte to 500 tx_clk cycles (4 µs) after its last, is
dropped as the PHY would drop it. After each flush every partition must have an
end-of-run frame, the delivered records must cover every run offset below its
total exactly once, and they must be exactly the partials of the run's victims
with key = H⁻¹(hash). Every up port sends one marker per flush and nothing of
that flush after it. A frame sent again must equal the first copy apart from the
sequence and go out on another port. The counters must agree with what was seen.
Each written block may only hold partials of the partition of its address, a
block may not be read before it was written, and a block may not be written
again before it was read. Every block written before a flush must have been
read by the end of it, and outside the case with pulled cables no block may be
read twice, because only a rebuilt frame reads its blocks again. The cases are an empty run, skewed and spread
victims, slow memory with gaps in read bursts, a paused port (no new frame is
offered on it after 700 cycles), four pulled cables (DR-13), two while a frame is
on the wire and two at 250 and 470 cycles into the window after a frame, and a
core reset in mid-traffic followed by a clean run. Four flushes also start 0 to
3 cycles after a single victim was taken, while it is still inside the inverse
hash. The simulation checks inside the RTL also stop the bench: a staging flag
that opens a partition the direct lookup keeps closed, a resend of a frame table
entry that is not lost, two frees less than three cycles apart, a partition
scheduled again within two cycles, a drain scan that does not step by one
partition a cycle, more than eight victims in the key restore, a victim taken
with its eight payload places in use, restored keys and pipeline stages that do
not add up to the victims in flight, and a flush token with a victim in flight.

### drain_port

Frames of random words are written into the frame buffer in sdram_clk, slot
after slot in turn, and each slot is handed over by its toggle with the length
and resend flag held beside it. A slot is refilled once its release has passed
two sdram_clk stages, and while it is empty its held length and flag take random
values. Bytes 0 to 3 of word 0 are random as well and must never be sent.

A frame of L bytes must come out as the port's sequence count, big-endian,
followed by bytes 4 to L − 1 of its words with the most significant byte first.
The sequence count is the number of frames sent on the port since the last
reset. `drain_last` must be high on byte L − 1 only, and `drain_length` must
equal L on every byte. `drain_valid` must stay high from the first byte of a
frame to its last, and the first byte must be offered at the sixth tx_clk edge
after the edge that raises `frame_started`. The rules for the release of a slot
are:

- A sent frame releases its slot with `release_started` set, no earlier than
  500 and no later than 516 cycles after its last byte.
- `release_lost` must be set when `port_up` was low at any edge from the first
  byte to the release, and clear when it was high from the start of the frame
  to the release.
- A slot whose turn comes while `port_up` is low is given back at once, with
  `release_lost` set, `release_started` clear and no byte sent.
- The release flags change only in the cycle in which their toggle flips.

Every lost frame is handed over again with its resend flag set, and
`resend_started` must come with `frame_started` exactly for those frames.

| Case | Purpose |
|---|---|
| every length from 1 to 24 bytes three times, ready 70% | frames that end inside word 0, at 8 and at 16 bytes |
| drain lengths 16 + 24R and ten of 1,360 bytes, ready always high | a byte in every cycle, frames back to back from both slots |
| ready low for 1 to 3 cycles from the last byte of every word, from the first byte of every word, from both, and with ready 80% | stalls at word boundaries |
| ready 50%, 20% and every other cycle | random stalls |
| `port_up` low for 3,000 cycles with four frames queued | slots given back unsent, then resent |
| 40 pulls of 1 to 400 cycles during 150 frames | frames lost on the wire and in the window |
| a reset of both sides in mid-traffic, then 40 frames | sequence count from 0 after a reset |

A stall on the last byte of a word begins in the cycle after the port loads
that byte, when the next word has just replaced it in the port. The bench fails if it has seen no
frame below 8 bytes, of 8 or of 16 bytes, fewer than ten of 1,000 bytes or more,
fewer than 200 stall cycles on the last or on the first byte of a word, fewer
than 20 frames back to back, five slots given back unsent, three lost frames or
ten resends sent. The word address check inside `drain_port` stops the
simulation with `$error`, which fails the bench. The bench passes with seeds 1
to 11.

### drain_count_sync

Increments come at random rates from 5% to 100%, in runs of 1 to 40 and of 100
to 1,000 with gaps, in every other cycle and in short bursts. Both clocks have
3% jitter. In `drain_count_sync` up to two increments fall between destination
edges, and in `drain_count_sync_slow_source` at most one.

An increment taken at a source edge must be in `count` by the sixth destination
edge after it. One edge is allowed for the first synchronizer stage to miss the
new Gray value, and the two synchronizer stages and the decode, step and sum
registers take one edge each. In simulation the first stage never misses, and
the largest lag seen is five edges. `count` may never exceed the increments
taken up to the edge that set it, and after the increments stop it must equal
them.

Forty core resets come in mid-traffic with increments running. The two resets
are asserted within two cycles of each other, held for at least 16 cycles of
each clock and released within two cycles of each other. `count` must read 0
from the second destination edge of the reset and then count only what the
source takes after it leaves reset. Both rows pass with seeds 1 to 11.

### clock_reset

The bench writes `SOFT_RESET` twice, as one-cycle pulses in core_clk like those
of the register block, with the second write 1 to 190 core_clk cycles (up to
2 µs) after the first, and then waits until `core_busy` has been low for 400
cycles. The first write resets the core alone, or a random set of domains that
includes tx_clk or sdram_clk. One hundred further trials write three times at
random gaps. From the cycle after a write until the last core reset has ended,
`core_busy` must stay high, and no core reset may begin after `core_busy` has
fallen. `core_busy` must fall within two cycles after the last core reset ends,
so that a register access waiting in the register block reaches the core
promptly. `EPOCH` may change only while `core_reset` is asserted and must rise
once per core reset. Every domain named in a write must see its own reset.
Two writes less than 330 ns apart must give one core reset and two writes more
than 430 ns apart must give two. When the first write includes a domain reset
the limits are 1,250 ns and 1,350 ns. The bench prints the largest gap that
joined and the smallest that did not.

### sdram_lockstep

The lockstep pair runs against one SDRAM model per channel, the model of the
top-level testbench, which checks every command, timing and pin setup and hold
of the assumed part. Channel 0 has the board delay of the top-level testbench,
4.75 ns. Channel 1 has the same delay in `sdram_lockstep` and 11.0 ns in
`sdram_lockstep_skew` (parameter `CHANNEL1_DELAY`).

The model puts the whole board delay D on the returning data, and the SDRAM
clock trails sdram_clk by 4 ns. The first word of a READ that leaves its I/O
register at sdram_clk edge k is therefore valid at the DQ input register from
8k + 25.4 ns + D to 8k + 30.5 ns + D. The register takes it at the first edge
inside that window, and the READ decision lies five clocks before edge k.

| D | Window after edge k | Taken at | Capture clock | Setup, hold |
|---|---|---|---|---|
| 4.75 ns | 30.15 to 35.25 ns | k + 4 | 9 | 1.85 ns, 3.25 ns |
| 11.0 ns | 36.4 to 41.5 ns | k + 5 | 10 | 3.6 ns, 1.5 ns |

Every D from 9.5 to 14.6 ns gives capture clock 10, but above 12.0 ns the model
still drives the last word of a read when the first word of a WRITE 12 clocks
after the READ is due, and it reports a write data setup violation. This
happens because the simulated FPGA pins have no output delay. At 12.5 ns the
bench fails that way, and at 9.0 ns no edge falls inside the window, so
channel 1 fails its calibration and the high halves read back wrong. A capture
clock of 8 would need a delay below zero.

The bench powers up, checks the calibration result, writes a set of 16 blocks
and reads each one back, and then runs 100,000 clocks of random traffic on
that set. The blocks lie in partitions 0, 9 and 15, in slot rows 0, 1 and 511,
in columns 0, 1 and 15 and in all four banks, so that reads and writes keep
meeting each other's blocks and banks. The write and read rates change after
every 1 to 250 clocks, between 5% and 60% or saturated, with random gaps
between write beats. After each such interval a core reset of 16 to 40 clocks
comes with a chance of 15%. Then `reset` and `core_reset` are asserted
together in mid-traffic, the calibration must repeat, the set is written again
and 10,000 more clocks of traffic follow. Three saturated streams are measured
over 20,000 clocks each on 512 consecutive slots of partition 5. At the end the
set is written once more and both model memories are compared with it.

A write counts from the clock of its first beat, and a read must return the
last write to its block that counts from the same clock or earlier. Every word
read back is compared in both halves, and an error names the channel whose half
is wrong. A core reset drops every read outstanding, so a beat that comes after
it with no read outstanding, or a word of an old read taken for a new one, is an
error. A beat shown in a clock with `core_reset` asserted is not taken, because
the shell gates it there. A write completed before the reset may land or not,
since handover to the controllers cannot be seen at the ports. It then becomes
one more possible content of its block until a read shows which one the block
holds. A block whose beats were still arriving is dropped. The other rules are:

- `mem_write_ready` and `mem_read_ready` are low during `reset`, during
  `core_reset` and while `running` is low, and both request streams follow the
  stream rules of `stream_check`.
- Every read returns within 1,500 clocks, with `mem_read_data_last` on its 24th
  word only.
- From the second edge of `reset`, `calibrated` and `running` are low.
  `calibrated` must rise within 220 µs of the release, and `calibration`
  ({capture clock 1, capture clock 0, failed 1, failed 0}) must then read
  capture clocks 9 and 9, or 9 and 10 in the skew bench, with no failure. It may
  not change afterwards, through the next reset included, until the next
  calibration. For the second calibration of `sdram_lockstep` the channel 1
  model inverts its calibration read, so that calibration must report channel 1
  failed on capture clock 9, where its data still reads back correctly.
- In every clock outside `reset` both channels show the same CKE, CS#, RAS#,
  CAS#, WE#, bank, address and DQM, and the forwarded clocks agree between
  edges.
- While the channels run, AUTO REFRESH comes at least once every 975 clocks
  (7.8 µs), and at least ten refreshes must fall within 40 clocks of a READ or
  WRITE on both sides.
- Every violation reported by either model fails the bench.
- At the end, each word of the set lies at the bank, row and column of the
  specification's address map, bits 31:0 in the channel 0 model and bits 63:32
  in the channel 1 model.

DQ of both channels must be released (high impedance at the pins) whenever no
write burst or calibration write is on the bus, and driven in exactly the eight
clocks of each write burst. Every DQ pin is pulled up in the bench, so a
released bus reads all ones, and the pins are sampled 2 ns after every
sdram_clk edge. A burst starts in the clock of its WRITE on the command pins,
calibration writes included. No latency is documented for the release at a
controller reset, so the bench allows two sdram_clk cycles. A burst cut by
`reset` may still drive the clock after the first edge that takes the reset,
and DQ must be released from the next edge on, through the rest of the reset and
in the first clock after it. Before the power-up reset ends, the time from
configuration counts as reset. After the final memory check, `reset` and
`core_reset` are asserted together in each of the eight beats of a write burst
in traffic, with a calibration after each, and then in each beat of the
calibration write that follows each reset. With seed 1 on the RTL of commit
6ae1a32 the bench sees 159,976 clocks with DQ driven, 932,122 released and 77,680
with read data from a model, which are not judged.

The efficiency is the share of clocks with a data beat on the SDRAM bus, which
includes the cost of refresh. The budget loses nothing between blocks of
different banks, 7 clocks when a write meets the bank of the write before it,
and 1.5% to refresh. That gives 98.5% for writes to consecutive slots and
24 / (24 + 7/4) × 0.985 = 91.8% for writes to random slots. The 50/50 mix is
the budget's own case. Each bound is the budget's figure less one point.

| Stream | Budget | Bound | Seed 1 | Seeds 1 to 9 |
|---|---|---|---|---|
| writes to consecutive slots | 98.5% | 97.5% | 98.28% | 98.20 to 98.28% |
| writes to random slots | 91.8% | 90.8% | 91.44% | 91.44 to 92.28% |
| 50/50 mix, random write slots, consecutive read slots | 93.0% | 92.0% | 92.84% | 92.60 to 93.16% |

The write stream to consecutive slots loses 1.8% to refresh, about 15 clocks
per refresh. With seed 1 the bench sees 78 core resets, checks 1,584 reads and
finds refresh gaps of 799 to 908 clocks. Both benches give the same figures for
a seed, because the channels stay aligned at the ports.

### rx_frame_fifo

The bench defines its own module `sync_bits`, with the ports and parameter of
the library one, so Verilator never reads `rtl/common/sync_bits.sv` for it (the
`-y` path only supplies modules that are not yet defined). When a bit's input
has changed since the last edge, the first stage takes the old value for one
cycle with a chance set by `+meta_percent=` (50% by default). Only the bits of
the latest change of the word are at risk, because a bit that changed earlier
in the same cycle has long settled, and missing it could give a Gray word a
value it never held. The request and the read pointers thus settle in either
order, and the bits of one Gray word can settle a cycle apart. The bench counts
these three cases and fails if any of them is missing while the chance is above
0.

The write clock runs at 8.0 ns against read clocks of 8.003, 9.0, 10.667 and
12.0 ns, and then at 9.0, 10.667 and 12.0 ns against a read clock of 8.0 ns, all
with 1% jitter. Frames of 1 to 1,472 bytes are written as a receive MAC writes
them: a frame starts only when `free_words` holds all its words and
`frame_fill` is below 64, its words come with random gaps, and it ends with a
commit, a rollback or the start of the next frame. Every word carries its frame
number, its index and a check field. Each clock pairing first fills the FIFO to
64 frames and to 2,048 words, and then runs 200 reset events in random traffic
with random `read_ready`: read resets of one or two cycles and of 3 to 40
cycles, read resets right after `write_usable` has risen, write resets of 1 to
12 cycles asserted between edges, and both together. Three read resets and
three write resets are then given with the write clock stopped. The read side
must then stay empty until the clock runs again. With seed 1 a run gives about
1,500 read resets and 300 write resets and takes under a second.

The write side model takes a word or a commit when `write_usable` and
`frame_intact` are high, and a commit also needs `frame_fill` below 64. It
counts the words and frames in the FIFO by the write side's own count, which
drops to 0 at every edge with `write_usable` low. A commit must not be taken
for a frame that lost a word. The rules checked at every write edge with
`write_reset` low are:

| Rule | Bound |
|---|---|
| size | `fill_words` ≤ 2,048, `frame_fill` ≤ 64, `free_words` = 2,048 − `fill_words` |
| fill not above the content | the count after edge k − 1 or k − 2, less what was given out by edge k − 6 |
| fill not below the content | the count after edges k − 1 and k − 2, less what was given out by now, and for frames less two more |

The fill is registered from the pointer register, hence edges k − 1 and k − 2.
A word given out reaches the fill through a first stage that may miss one
edge, two stages, the decode and the fill register, and one more edge covers a
read edge that falls on a write edge. A frame leaves `frame_fill` when its last
word is read from the RAM, and up to two such frames can wait in the output
registers. Both bounds restart from 0 at each join, so across a read reset no
fill can rise above its value before the reset.

A frame read out must be a committed frame with all its words in order, the
right `read_length` on every word and `read_last` on its last. Frames come out
in commit order, and a frame may be skipped or cut only by a reset. A frame
committed before a reset must not come out once the read side has seen it,
which is at once for a read reset and six read edges after a write reset. The
write side must also show `write_usable` low by the fourth write edge after a
read reset edge, or the bench takes the join as still to come. Once both
resets are low, `write_usable` must rise within 32 write edges (the longest
seen is 21). Every handshake is watched by `stream_check`.

`rx_frame_fifo` runs with `+read_reset_min=16`, the least read reset that the
card gives (a core reset lasts about 30 core_clk cycles and a receive reset
over 100), and `rx_frame_fifo_short_resets` without it. `+write_reset_min=`
sets a least length of the write resets in the same way. The RTL passes
`rx_frame_fifo` with the model on and off. It fails
`rx_frame_fifo_short_resets` on most seeds, with `write_usable` low for 32
write edges after the resets ended. A read reset that ends while the read side
still sees the acknowledge of the join it has just finished makes the read side
join again on that stale acknowledge. The write side sees only a short request,
clears `joined` and never sends a new acknowledge, so it stays closed until the
next reset. One seed of this row also showed a write reset right after a join
closing the FIFO in the same way through `fresh_seen`, while `rx_frame_fifo`,
whose write resets are of any length, passes. This row runs in CI as the known miss `unit-rx-fifo-short-resets`,
and the top-level testbench fails any frame FIFO read reset of under 16
core_clk cycles.

The RTL's own fill assertions stop a failing run before the bench prints its
result, so the runner then reports an exit status without a result line. With
`+verilator+error+limit+100000` the bench reports its own rule.

## Faults shown to be caught

Each fault below was planted in a copy of the RTL by `plant_faults.sh`, and the
message is the first error of the planted run that the unchanged RTL did not
give.

| Fault | Bench | First new error |
|---|---|---|
| write pointer crosses in binary, not Gray | async_fifo | read stream: valid withdrawn before the handshake |
| read side not reset by a write reset | async_fifo | word offered again or out of order |
| write side not reset by a read reset | async_fifo | no words move after the first reset |
| `in_ready` always high | skid_buffer | wrong word out |
| spare register skipped | skid_buffer | wrong word out |
| no bypass from the stage one ahead | cache_a | victim not predicted, per-hash sums differ |
| no bypass from the stage two ahead | cache_a | victim not predicted, per-hash sums differ |
| no bypass from the stage three ahead | cache_a | victim not predicted, per-hash sums differ |
| measure added unsigned in variant A | cache_a | victim outside the range of its count |
| cross term of the square not sign-extended | cache_b | victim not predicted |
| no accumulator guard in variant B | cache_b | per-hash acc1 sum short by a multiple of 2^64 |
| count guard two above the limit | cache_a_limit | victim with count 42 |
| three eviction credits too many | cache_a | victim not predicted, per-hash sums differ |
| reset walk of half the lines | cache_a | rows taken 256 cycles after reset |
| reset walk that flushes instead of erasing | cache_a | victim not predicted, per-hash sums after a reset differ |
| every length in range taken | row_parser | sequence taken from a refused frame |
| sequence written without waiting for `port_idle` | row_parser | sequence shown before its rows were all in |
| one hash step skipped | row_parser | wrong row |
| fixed priority instead of round robin | crossbar | port got less than its quarter of the grants |
| `hold` ignored by every open flag | crossbar | assertion: open flags differ from the full flags and the hold of the cycle before |
| a granted row not popped | crossbar | `in_ready` low with one row in the slot |
| read pointer never toggled | crossbar | row at an output that was not waiting in its slot |
| write pointer toggled by a pop as well as a push | crossbar | row at an output that was not waiting in its slot |
| write pointer not reset | crossbar | row at an output that was not waiting in its slot |
| request reloaded from the popped entry's partition instead of the other entry's | crossbar | partition free with a row for it at the head of a slot |
| head taken at the inverted write pointer | crossbar | row left before the older row of its slot |
| full flag not cleared by a pop | crossbar | assertion: open flags differ from the full flags and the hold of the cycle before |
| full flag set by a push in the cycle of a pop | crossbar | assertion: open flags differ from the full flags and the hold of the cycle before |
| open flag not cleared by the push that fills the slot | crossbar | assertion: open flags differ from the full flags and the hold of the cycle before |
| open flag without the reset term | crossbar | assertion: open flags differ from the full flags and the hold of the cycle before |
| open flag set in reset whatever `hold` is | crossbar | assertion: open flags differ from the full flags and the hold of the cycle before |
| request cleared by a pop in the cycle of a push | crossbar | partition free with a row for it at the head of a slot |
| one step of H⁻¹ skipped | spill_drain | block holds a key of another partition |
| key restore ready up to eight victims in flight, with no place kept for the cycle after | spill_drain | victim taken with all eight payload places in use |
| flush token without waiting for the victims in flight | spill_drain | flush token with a victim in flight |
| staging skips a word after each one written | spill_drain | block holds a key of another partition |
| run offsets kept across a flush | spill_drain | offset never delivered |
| end-of-run flag never set | spill_drain | the same frame sent again, taken for a resend on the port that sent it |
| marker on port 0 only | spill_drain | port sent 0 markers |
| lost frames never marked | spill_drain | offset never delivered after a pulled cable |
| confirmation window of 100 cycles | spill_drain | offset never delivered after a pulled cable |
| first byte of a new word kept from the old word in `current` | drain_port | byte 8 of a 19-byte frame wrong |
| frame word loaded into `current` a cycle after advance | drain_port | byte 4 of a 19-byte frame wrong |
| frame word loaded into `current` only in a cycle with ready high | drain_port | byte 4 of a 19-byte frame wrong |
| `current` loaded from `fetched` on every byte | drain_port | byte 4 of a 19-byte frame wrong |
| sequence count sent least significant byte first | drain_port | byte 0 of the second frame wrong |
| sequence counted for a slot given back unsent | drain_port | byte 3 of the sequence count wrong after slots were given back unsent |
| slot given back unsent without `release_lost` | drain_port | slot given back unsent without `release_lost` |
| `WINDOW` of 494 cycles | drain_port | slot released 495 cycles after the last byte |
| `seen` loaded from the decoder, so every step is 0 | drain_count_sync | increment missing after 6 destination edges |
| step taken from the decoder, a cycle ahead of `seen` | drain_count_sync | count above the increments taken |
| step of 1 for any change | drain_count_sync | increment missing after 6 destination edges |
| Gray value summed without decoding | drain_count_sync | count above the increments taken |
| count not cleared by the destination reset | drain_count_sync | count 64,347 during a destination reset |
| decode register not cleared by the destination reset | drain_count_sync | count 13 after a core reset, above the 0 increments taken |
| busy without the reset block's own busy level | clock_reset | busy low during a core reset |
| `EPOCH` raised in every cycle of a core reset | clock_reset | `EPOCH` changed outside a core reset |
| channel 1 read data taken one beat late | sdram_lockstep | read word wrong in bits 63:32 (channel 1) |
| core reset does not drop the beats of pending reads | sdram_lockstep | read beat with no read outstanding |
| read allowed to pass an earlier write to its block | sdram_lockstep | read word wrong in both halves |
| write allowed to pass an earlier read of its block | sdram_lockstep | read word wrong in both halves |
| channel 1 write data one beat early | sdram_lockstep | read word wrong in bits 63:32 (channel 1) |
| channel 1 given the inverted bank | sdram_lockstep | channels differ in bank |
| capture clocks of the two channels swapped in `calibration` | sdram_lockstep_skew | calibration reads capture clocks 10 and 9 |
| batches of one block | sdram_lockstep | 87.12% on the 50/50 mix, below 92% |
| refresh requested every 1,000 clocks | sdram_lockstep | no AUTO REFRESH for 975 clocks |
| DQ driven one clock after every write burst | sdram_lockstep | channel N DQ driven (H) outside a write burst |
| DQ enable register without its reset | sdram_lockstep | channel N DQ driven (H) in the first clock of a reset outside a write burst |
| read data taken at capture clock 9 whatever the calibration found | sdram_lockstep_skew | read word wrong in bits 63:32 (channel 1), while `sdram_lockstep` passes |
| calibration searches capture clocks 6 to 10 | sdram_window | ch1_17.6: channel 1 on clock 9 failed, predicted clock 11 |
| calibration searches from capture clock 9 | sdram_window | ch1_-1.5: channel 1 on clock 9 failed, predicted clock 8 |
| failure bit never set | sdram_window | ch1_-1.3: channel 1 on clock 9 without its failure bit |
| fallback on capture clock 10 | sdram_window | ch1_-1.3: failed channel 1 on clock 10 |
| failure bits of the two channels swapped in `calibration` | sdram_window | ch1_-1.3: channel 0 reported failed instead of channel 1 |
| `status_select` one register off | register_bus | read of a port counter gave a wrong value |
| a port counter read committed one cycle early | register_bus | read of a port counter gave a wrong value |
| port 2 ignores the writes of its own registers | register_bus | port copy differs from the register block with no write in flight |
| `XON_FRAMES` written into the copy's `XOFF_FRAMES` | register_bus | port copy differs from the register block with no write in flight |
| bit 31 of the counter word dropped in `port_registers` | register_bus | read of a port counter gave a wrong value |
| counter bank read through the port's registered select, a cycle late | register_bus | read of a port counter gave 0 |
| clear round of the counter bank keeps the stored counts | register_bus | a port counter read after the second register reset gave its old count |
| read side clears its Gray pointers without waiting for the acknowledge | rx_frame_fifo | assertion: fill of N words is more than the FIFO holds (the bench: fill of 4,087 words, more than the FIFO holds) |
| fills computed while the write side has not settled | rx_frame_fifo | assertion: fill of N words is more than the FIFO holds (the bench: fill of 3,423 words) |
| `pointers_settled` taken from `joined`, without `joined_delay` | rx_frame_fifo | assertion: fill of N frames is more than the FIFO holds (the bench: fill of 68 frames) |

The runner was also shown to fail on two wrong rows in a copy of the table:
ch1_9.6 predicted as a failure on clock 9 (the calibration and the data of
channel 1 disagree) and ch0_6.7 predicted on clock 9 without failure (the bench
rejects the prediction before the run, and the calibration disagrees). A copy
of the controller that takes the last matching clock instead of the first
passes every point, as it must, because at most one clock samples inside the
model's window.

## Limits

Some rules cannot be reached or seen at a block's ports, and the benches leave
them out:

- The variant B guard on `acc0` cannot trip in a unit run. For `acc0` to reach
  2^62 before `acc1` reaches 2^63, the rows of a line need |measure| < 2 × weight,
  so each adds less than 2^33 to `acc0` and at least 2^29 rows are needed. Only
  the `acc1` and count guards are exercised, and `acc0` is checked for wrapping
  through the exact sums.
- A paused port is seen to be avoided only while its frame buffers are free. A
  frame placed in its buffer before the pause is allowed to come out.
- The synchronizer model of `rx_frame_fifo` delays a bit by at most one edge,
  so `joined_delay` shortened by one cycle still passes. Its three cycles leave
  two cycles of margin over a missed first stage.
- A word written to the async FIFO in the first six write edges after a read
  reset may be lost, since the write side cannot know of the reset earlier.
- Counts wrap at 2^32, but no simulation gives a counter that many events, so
  the wrap of `counter_bank` is not tested. The bench fails if a count of its
  reference reaches 2^32.
- `counter_bank` reads are required to be 0 from the first edge that takes
  reset, because a registered output cannot change earlier. Two reads of one
  counter may decrease within the lag bound, and the bench allows it.
- `skid_buffer` takes "the first cycle after reset" as the cycle after the first
  edge at which reset is low, because a registered ready can only rise there.
- After a core reset the bench cannot demand that a block handed to the
  SDRAM controllers lands, because the handover is not visible at the ports of
  `sdram_lockstep`. It only checks that the block then holds one of its
  possible contents, so a lockstep pair that dropped handed-over blocks would
  pass.
- `drain_count_sync` is reset only together with its source, as every core
  reset does. A destination reset with the source running would start the
  count from the low four bits of the source's Gray count.
- No drain frame is longer than 1,360 bytes, and `drain_port` is not run with
  longer ones. Its sequence count does not reach the wrap at 2^32.
- `sdram_lockstep` tries only a channel 1 read later than channel 0, and a
  failed calibration only on channel 1 with equal delays. `sdram_window` covers
  both channels and failures from the board delay, but without mixed traffic.
- The DQ check starts at the first sdram_clk edge. Before it, the enable
  register of each DQ pin holds the simulator's start value of 0, which drives
  the pin, so release from configuration rests on the register's reset value and
  is not seen in simulation.
- A clock in which a model drives read data is not judged at the DQ pins, so a
  DQ driven by the FPGA inside a read burst shows only as wrong read data. A
  driven word of all ones cannot be told from a released bus.
- A DQ enable register without its reset still releases the bus one clock
  later, because the command pipeline that feeds it is reset, and the two-cycle
  limit allows that. It is caught only where the reset is taken in the clock
  after a burst that the next burst of the block follows at once, here by the
  reset in beat 7.
- Capture clocks 6 and 7 need board delays below −9.4 ns, which the model cannot
  represent, so a search that starts late is seen only from clock 9 upwards
  (clock 8 is reached at −1.5 ns). Which of several matching clocks the
  calibration takes cannot be seen either, because the model's read window is
  shorter than a clock.
