# Full-rate runs at commit babd135

The full-rate tests were run on the RTL of commit babd135, whose `rtl/` is that of c1ca47d. Its drain scheduler
still builds frames of 60 records (`DRAIN_RECORDS` = 60 in `preagg_pkg`), which cover 7.5 blocks, so the block
that a frame shares with the next one is read from SDRAM twice. The testbench of babd135 holds the drain
block-read check and the host's limit of 56 records, and every full-rate run fails within 280 µs of simulated
time. No plusarg turns either check off.

The rate figures below therefore come from runs of the testbench of commit c1ca47d, which has neither check, on
the same RTL. A second set of runs added only `tb/drain_read_check.sv` and its binding to that testbench, to show
the block-read check failing DR-02 on its own, because at babd135 the host's record limit reports the first frame
of 60 records before the second frame of the partition reads the shared block.

For comparison, a scratch copy of babd135 with `DRAIN_RECORDS` set to 56 was run as well. That copy is not a
design change and was not committed (the drain RTL is being changed on its own branch). It passes both checks, and
its figures are the second column of each pair.

```
make -C tb VARIANT=A fullrate        # in the worktree at babd135, and in exported trees of c1ca47d
make -C tb VARIANT=B fullrate
```

## Results

The SDRAM data beats are counted on each channel from time 0 to the end of the traffic (before the flush), and
both channels always show the same count.

| | DR-02, A, 60 records | DR-02, A, 56 records | DR-02, B, 60 records | DR-02, B, 56 records | DR-12, B, 60 records | DR-12, B, 56 records |
|---|---|---|---|---|---|---|
| Rows, traffic time | 95,818 in 2,094.6 µs | 95,816 in 2,092.5 µs | 95,818 in 2,097.0 µs | 95,810 in 2,102.6 µs | 48,216 in 1,308.4 µs | 48,216 in 1,297.6 µs |
| Row rate | 45.75 M/s | 45.79 M/s | 45.69 M/s | 45.57 M/s | 36.85 M/s | 37.16 M/s |
| Hit ratio | 69.7% | 69.7% | 66.5% | 66.5% | 59.3% | 58.5% |
| Most ports sending drain frames at once | 4 | 4 | 4 | 4 | 4 | 4 |
| SDRAM data beats, per clock | 131,440 of 255,779, 0.514 | 127,240 of 255,400, 0.498 | 150,688 of 255,529, 0.590 | 146,440 of 256,056, 0.572 | 121,672 of 157,546, 0.772 | 120,040 of 155,618, 0.771 |
| PAUSE frames from the card | 0 | 0 | 0 | 0 | 8 | 8 |
| Partials merged | 28,991 | 28,991 | 32,140 | 32,140 | 19,632 | 20,024 |
| Result without the new checks | PASS | | PASS | | PASS | |
| Result with the new checks | FAIL | PASS | FAIL | PASS | FAIL | PASS |
| Simulated time, run time | 2,699 µs, 66 s | 2,698 µs, 68 s | 2,700 µs, 81 s | 2,698 µs, 62 s | 1,464 µs, 33 s | 1,462 µs, 29 s |

With frames of 56 records the beats fall by 3.2% in A and 2.8% in B, for the same partials. Reading each
written block 8 ÷ 7.5 times instead of once costs (2 + 1/15) ÷ 2 = 1.033 times the traffic, which matches A.
DR-12 falls by 1.3%, but its two runs produced different partials (19,632 and 20,024), so they do not compare
directly. The host merged equal to the reference in every passing run.

Lines from the runs without the new checks:

```
full rate: 95818 rows in 2094.6 us (45.75 M rows/s), 69.7% hits, 0 PAUSE frames, at most 4 ports draining at once
SDRAM data beats: channel 0 131440 of 255779 clocks, channel 1 131440 of 255779 clocks
2618.1 us: flush 0 merged 28991 partials into 20754 keys, reference 95844 rows in 20754 keys
PASS test_dr02_drain_rate
```

```
full rate: 48216 rows in 1308.4 us (36.85 M rows/s), 59.3% hits, 8 PAUSE frames, at most 4 ports draining at once
SDRAM data beats: channel 0 121672 of 157546 clocks, channel 1 121672 of 157546 clocks
PASS test_dr12_b_fullscale
```

## Failing runs

At babd135 the full-rate runs took 5 s of wall time for A and 6 s for B.

```
FAIL test_dr02_drain_rate: port 0: drain frame with 60 records in 1456 bytes                  (A, at 260.0 µs)
FAIL test_dr02_drain_rate: port 0: drain frame with 60 records in 1456 bytes                  (B, at 262.2 µs)
FAIL test_dr12_b_fullscale: drain block-read check: block 00060007 (partition 12, slot 7) read again,
    last read at 218196.000 ns, no write or port loss since                                    (B, at 220.4 µs)
```

With the block-read check alone on the testbench of c1ca47d, DR-02 fails in both variants on slot 7, the eighth
block, which the second frame of a partition starts in.

```
FAIL test_dr02_drain_rate: drain block-read check: block 00030007 (partition 6, slot 7) read again,
    last read at 245348.000 ns, no write or port loss since                                    (A, at 275.5 µs)
FAIL test_dr02_drain_rate: drain block-read check: block 00030007 (partition 6, slot 7) read again,
    last read at 247604.000 ns, no write or port loss since                                    (B, at 277.6 µs)
```

## Not checked

- The beat counts include writes and reads together and are averaged from time 0, which contains the start-up
  and the SDRAM initialisation. They are not an efficiency measurement, and the SDRAM model never stalls.
- No receive clock is lost in these runs, so the block-read check's allowance for resent frames is not used.
- The runs with 56 records use a one-line change to a scratch copy. They show that the checks pass on frames of
  56 records, not that the RTL change of the drain unit will.

## After the change to frames of 56 records (commit ced45a6)

The RTL of the drain with frames of 56 records was merged with the testbench that holds both checks, and the
full-rate runs were repeated on commit ced45a6 (`make -C tb VARIANT=A fullrate`, then `B`). All three pass, and
their figures equal those of the scratch copy above.

```
full rate: 95816 rows in 2092.5 us (45.79 M rows/s), 69.7% hits, 0 PAUSE frames, at most 4 ports draining at once
SDRAM data beats: channel 0 127240 of 255400 clocks, channel 1 127240 of 255400 clocks
PASS test_dr02_drain_rate                                          (variant A)
full rate: 95810 rows in 2102.6 us (45.57 M rows/s), 66.5% hits, 0 PAUSE frames, at most 4 ports draining at once
SDRAM data beats: channel 0 146440 of 256056 clocks, channel 1 146440 of 256056 clocks
PASS test_dr02_drain_rate                                          (variant B)
full rate: 48216 rows in 1297.6 us (37.16 M rows/s), 58.5% hits, 8 PAUSE frames, at most 4 ports draining at once
PASS test_dr12_b_fullscale                                         (variant B)
```

## After the hold copies, the spill stage change and the narrow MAC port buses (commit baf9cb9)

The crossbar and parsers now see the flush hold one cycle late, the spill stage fill state moved onto its
flops' enables, and the shell's register buses were narrowed. The full-rate runs were repeated on commit
baf9cb9 (`make -C tb VARIANT=A fullrate`, then `B`). All three pass with the rates of commit ced45a6, apart
from 0.2 µs in the DR-12 run.

```
full rate: 95816 rows in 2092.5 us (45.79 M rows/s), 69.7% hits, 0 PAUSE frames, at most 4 ports draining at once
PASS test_dr02_drain_rate                                          (variant A)
full rate: 95810 rows in 2102.6 us (45.57 M rows/s), 66.5% hits, 0 PAUSE frames, at most 4 ports draining at once
PASS test_dr02_drain_rate                                          (variant B)
full rate: 48216 rows in 1297.8 us (37.15 M rows/s), 58.5% hits, 8 PAUSE frames, at most 4 ports draining at once
PASS test_dr12_b_fullscale                                         (variant B)
```

## After the SDRAM and drain register slices and the early finished lookup (commit 87e27ac)

A second register slice now sits on each SDRAM request path and on each port's drain path, and the drain
scheduler looks up the finished flag of a partition one stage earlier. The full-rate runs were repeated on commit
87e27ac (`make -C tb VARIANT=A fullrate`, then `B`). All three pass with the rates of commit baf9cb9, apart from
1.6 µs less in the DR-12 run.

```
full rate: 95815 rows in 2092.5 us (45.79 M rows/s), 69.7% hits, 0 PAUSE frames, at most 4 ports draining at once
PASS test_dr02_drain_rate                                          (variant A)
full rate: 95806 rows in 2102.6 us (45.57 M rows/s), 66.5% hits, 0 PAUSE frames, at most 4 ports draining at once
PASS test_dr02_drain_rate                                          (variant B)
full rate: 48216 rows in 1296.2 us (37.20 M rows/s), 58.5% hits, 8 PAUSE frames, at most 4 ports draining at once
PASS test_dr12_b_fullscale                                         (variant B)
```

The new check of the early lookup fired in `test_hot_key` of variant A on a copy of the RTL that looked up the
partition one scan step ahead (`finished flag of partition 13 looked up too early`).

The three runs were repeated on commit 854910f, where the check compares the early flag with the current one in
both directions and the MAC ports keep four pending events per counter, with the same three result lines.
