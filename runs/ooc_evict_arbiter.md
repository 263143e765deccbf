# Out-of-context timing of the eviction arbiter

In the full-size run of variant A at commit 9d5a55f every failing core_clk endpoint was a victim register or
queue counter of a cache, reached from the arbiter's `transfer`. The output ready of the spill side, the OR of
the 16 grant bits and the arbiter state passed through LUTs before the wire that crosses the die, and each cache
then turned `victim_ready` into the clock enable of its victim register:

```
core_clk: 12.86 ns (1.48 logic, 11.39 routing)
  from core.u_core.arbiter.grant_TRELLIS_FF_Q_4 (51, 45)
  to   core.u_core.g_partition[5].cache.victim_TRELLIS_FF_Q_88 (104, 80)
  longest net core.u_core.arbiter.transfer 3.65 ns (85, 43) -> (45, 80)
```

The arbiter now drives `in_ready` from its grant register. Behind the multiplexer is a two-entry output queue
(`out_victim` and a spare register). A grant is made only while the spare entry is empty and no push is under
way, so the push in the following cycle always finds room and `in_ready` equals the grant. The queue state is
registered, and the output ready reaches only the queue's own enables. The rate stays at one victim every two
cycles and the round robin is unchanged. The port list is the same.

## Runs

The arbiter was synthesized alone and placed and routed out of context at 125 MHz, a third above core_clk, on
seeds 1 and 2. Yosys 0.69 and nextpnr-ecp5 0.11.1 were used.

```
yosys -p "read_slang rtl/common/preagg_pkg.sv rtl/core/evict_arbiter.sv --top evict_arbiter; \
  synth_ecp5 -nowidelut -top evict_arbiter -json arbiter.json; tee -o arbiter.stat stat"
nextpnr-ecp5 --threads 1 --85k --package CABGA756 --speed 8 --out-of-context --freq 125 --placer static \
  --seed 1 --json arbiter.json --report report.json --detailed-timing-report
```

nextpnr does not time paths from the ports out of context, so each version was also run inside a wrapper (kept
out of the repository) that puts a flip-flop on every port. The LUT count between a register and `in_ready` was
taken from the synthesized netlist:

```
yosys -p "read_json arbiter.json; hierarchy -top evict_arbiter; \
  select -count o:in_ready %ci*:-TRELLIS_FF t:LUT4 %i; select -count i:out_ready %co*:-TRELLIS_FF o:in_ready %i"
```

## Results

| Version | LUT4 | CCU2C | FF | fmax seed 1 / 2 | fmax in wrapper, seed 1 / 2 | LUT4 in the cone of `in_ready` | `out_ready` reaches `in_ready` |
|---|---|---|---|---|---|---|---|
| before (commit ef6864a) | 2,240 | 24 | 224 | 154.3 / 146.6 MHz | 145.3 / 143.0 MHz | 23 | yes |
| after | 2,399 | 24 | 418 | 151.3 / 141.7 MHz | 144.1 / 146.8 MHz | 0 | no |

The queue costs 159 LUT4 and 194 flip-flops. The figures move within the spread of the two seeds. In every run
the worst path is the round robin, from the `above` mask or a registered request through the two lowest-bit
carry chains and the `pick` multiplexer back to `above` (6.5 to 7.1 ns), which the change does not touch.

## The cache side

In the cache, `load` is still formed from `victim_ready`, `victim_valid` and the queue fill in two LUTs and
drives the enables of the victim register and the queue read pointer. On the worst path above this part takes
3.37 ns (0.36 ns of LUTs, 0.33 ns between them and 2.68 ns on the `load` net), 32% of the 10.67 ns period. The
arbiter's part before the cross-die wire was 5.84 ns, and a flip-flop output takes 0.40 ns. If the new wire is
as long as the old `transfer` wire (3.65 ns), the path becomes about 7.4 ns and leaves about 3.2 ns of slack.
The worst arrival at the victim enables of the other caches was 10.2 to 12.2 ns in the same run, which gives 4.8
to 6.8 ns by the same subtraction. The cache was therefore not changed.

## Simulation

| Check | Result |
|---|---|
| `make lint` (Verilator, read_slang and Icarus, three images) | 9 passed, 0 failed |
| `make units` | 10 passed, 0 failed (no bench covers the arbiter alone) |
| `make test-A` | 28 passed, 0 failed |
| `make test-B` | 28 passed, 0 failed |

The arbiter carries simulation checks under `ifndef SYNTHESIS`: no push into a full queue, `in_ready` one-hot
or zero, no `in_ready` without `in_valid`, and the `granted` flag equal to the OR of the grant. Each of the
first two fired on a broken copy:

| Broken copy | Where | Message |
|---|---|---|
| grant also while the spare entry is full | suite A | 26 of 28 tests fail with `push into a full output queue` |
| `pick` not reduced to its lowest bit | `mixed_70` (`test_hot_key` and `test_overflow` pass) | `in_ready 1111111000000000 is not one-hot` |

A bench kept out of the repository drove the old and the new arbiter with 16 random sources and a random output
ready (six load mixes, eight seeds, 38,400 victims a seed) and checked order per partition, loss, duplication,
the held output and `empty`. Both gave the same sequence of output transfers, cycle for cycle, including 0.500
victims per cycle with every source busy and the output always ready. The new arbiter takes a victim from its
cache earlier when the output is held.

## Not checked

The full image was not placed and routed again, so the cache estimate rests on the one routed run of commit
9d5a55f and on the assumption that the grant register is placed where the `transfer` LUT was. Out of context
the wire to the caches is short, so these runs show only that the arbiter keeps its own margin. Variant B and
seeds other than 1 and 2 were not run.

## Round-robin mask from the grant register (commit 8ef2032)

The first full-size route of A on the counter-bank RTL (ninth series in `runs/pnr_full_size.md`) failed core_clk
at nine `above` flip-flops of the arbiter by up to 0.93 ns. The mask was loaded from `pick` in the cycle of the
grant, so its input ran from every cache's `in_valid` through both carry chains of the priority pick and the
subtract. It is now loaded from the grant register in the following cycle, in which no grant is made, so the
next pick still sees the updated mask and the subtract leaves the pick path.

The old arbiter (commit 3ed9ee4) and the new one were put side by side in a miter with the same inputs, both
starting from reset, asserting equal `in_ready`, `out_valid` and `empty` in every cycle and equal `out_victim`
while `out_valid` is high. The victims are at full width. Run with SBY 0.68 (`abc pdr`), kept out of the
repository with the old source taken from git:

| Miter | Result |
|---|---|
| new arbiter against commit 3ed9ee4 | PASS (proved by PDR in 29 s) |
| planted fault, mask shifted by two instead of one | FAIL, counterexample at step 4 on `in_ready` |

The port proof of `make model` (`evict_arbiter`, prove and cover) passes on the new RTL as well. The arbiter was
not placed and routed alone again.
