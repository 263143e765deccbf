# Line coverage of the RTL at commit c1ca47d

The line coverage of the RTL was taken on the RTL of commit c1ca47d, which builds drain frames of 60 records.
Two testbenches were used. The testbench of c1ca47d itself has neither the drain block-read check nor the host's
limit of 56 records, and every CI test passes on it, so its figure is the baseline for the RTL change to frames
of 56 records. The testbench of commit 119c229 adds both checks, with `rtl/` unchanged. On it 21 tests of A and
23 of B fail on frames of 60 records, and a failing test ends with `$fatal` and writes no coverage data, so only
the 12 passing tests count.

The merged figure is 97.4% from all 56 runs, against the 90% that the release needs. With the new checks it is
94.0% from 12 runs. That figure still passes the report, although most tests left no data. The lines lost are
mostly those of the transmit MAC (`mac_transmit.sv`, 64 lines), the receive MAC (8 lines) and the resend path
of the drain scheduler (16 lines), which none of the 12 passing tests reaches.

```
make -C tb VARIANT=A coverage        # in an exported tree of c1ca47d, then at 119c229
make -C tb VARIANT=B coverage
make -C tb coverage-report
```

With its coverage build each variant took about five and a half minutes for the baseline, two tests at a time
(`PARALLEL=2`), and two and a half minutes at 119c229, three at a time, because the failing tests end early.

```
total                                                 2698    2629    97.4%
PASS coverage: 97.4% of RTL lines from 56 tests
```

```
total                                                 2698    2535    94.0%
PASS coverage: 94.0% of RTL lines from 12 tests
```

| File | Lines | Hit, c1ca47d testbench | Percent | Hit, 119c229 testbench | Percent |
|---|---|---|---|---|---|
| `rtl/common/async_fifo.sv` | 49 | 49 | 100.0% | 49 | 100.0% |
| `rtl/common/reset_copy.sv` | 2 | 2 | 100.0% | 2 | 100.0% |
| `rtl/common/reset_sync.sv` | 7 | 7 | 100.0% | 7 | 100.0% |
| `rtl/common/reset_sync_full.sv` | 3 | 3 | 100.0% | 3 | 100.0% |
| `rtl/common/sdp_ram.sv` | 7 | 7 | 100.0% | 7 | 100.0% |
| `rtl/common/skid_buffer.sv` | 21 | 21 | 100.0% | 21 | 100.0% |
| `rtl/common/sync_bits.sv` | 7 | 7 | 100.0% | 7 | 100.0% |
| `rtl/core/combining_cache.sv` | 133 | 133 | 100.0% | 133 | 100.0% |
| `rtl/core/core_registers.sv` | 73 | 71 | 97.3% | 70 | 95.9% |
| `rtl/core/crossbar.sv` | 54 | 54 | 100.0% | 54 | 100.0% |
| `rtl/core/drain_count_sync.sv` | 14 | 14 | 100.0% | 14 | 100.0% |
| `rtl/core/drain_port.sv` | 87 | 83 | 95.4% | 83 | 95.4% |
| `rtl/core/drain_scheduler.sv` | 316 | 316 | 100.0% | 300 | 94.9% |
| `rtl/core/evict_arbiter.sv` | 20 | 20 | 100.0% | 20 | 100.0% |
| `rtl/core/flush_control.sv` | 53 | 52 | 98.1% | 52 | 98.1% |
| `rtl/core/partition_buffer.sv` | 19 | 19 | 100.0% | 19 | 100.0% |
| `rtl/core/preagg_core.sv` | 21 | 21 | 100.0% | 21 | 100.0% |
| `rtl/core/ring_pointers.sv` | 50 | 50 | 100.0% | 50 | 100.0% |
| `rtl/core/row_parser.sv` | 70 | 64 | 91.4% | 64 | 91.4% |
| `rtl/core/spill_drain.sv` | 14 | 14 | 100.0% | 14 | 100.0% |
| `rtl/core/spill_stage.sv` | 98 | 98 | 100.0% | 98 | 100.0% |
| `rtl/core/spill_unhash.sv` | 51 | 51 | 100.0% | 51 | 100.0% |
| `rtl/shell/clock_reset.sv` | 95 | 93 | 97.9% | 93 | 97.9% |
| `rtl/shell/mac_handshake.sv` | 27 | 27 | 100.0% | 27 | 100.0% |
| `rtl/shell/mac_port.sv` | 53 | 53 | 100.0% | 53 | 100.0% |
| `rtl/shell/mac_receive.sv` | 244 | 225 | 92.2% | 217 | 88.9% |
| `rtl/shell/mac_request_store.sv` | 19 | 19 | 100.0% | 19 | 100.0% |
| `rtl/shell/mac_transmit.sv` | 313 | 303 | 96.8% | 239 | 76.4% |
| `rtl/shell/register_block.sv` | 263 | 238 | 90.5% | 235 | 89.4% |
| `rtl/shell/rgmii_receive.sv` | 4 | 4 | 100.0% | 4 | 100.0% |
| `rtl/shell/rx_frame_fifo.sv` | 92 | 92 | 100.0% | 92 | 100.0% |
| `rtl/shell/sdram_controller.sv` | 247 | 247 | 100.0% | 245 | 99.2% |
| `rtl/shell/sdram_lockstep.sv` | 140 | 140 | 100.0% | 140 | 100.0% |
| `rtl/shell/shell.sv` | 32 | 32 | 100.0% | 32 | 100.0% |
| total | 2,698 | 2,629 | 97.4% | 2,535 | 94.0% |

## Lines not hit in the baseline

The 69 lines that no test reaches lie in the shell's register block (25), the receive MAC (19), the transmit MAC
(10), the row parser (6), the drain port (4), the core registers (2), the clock and reset block (2) and the flush
control (1). Their contents were not examined line by line in this run.

## Not checked

- `golden_core.sv` and `sabalan_top.sv` do not appear, because only the builds of A and B are measured, and the
  golden image is not part of the coverage runs.
- The coverage report does not compare the tests that left data with the test list, so a run in which tests fail
  is measured on the tests that passed and can still pass the 90% limit.
- Only line coverage is taken. Toggle and branch coverage are not measured.

## Current RTL and testbench (commit dd9480d)

The coverage was taken again on commit dd9480d, which holds the drain of 56-record frames, the retimed spill
and drain, and the testbench with the drain block-read check and the host's 56-record rule. Every CI test of
both variants passed, so all 56 runs left data (`PARALLEL=2`, the same three commands as above).

```
total                                                 2753    2684    97.5%
PASS coverage: 97.5% of RTL lines from 56 tests
```

Against the baseline of commit c1ca47d the files that changed are the drain scheduler (326 lines, all hit), the
ring pointers (78, all hit), the spill stage (115, all hit) and the drain port (87, 83 hit). The 69 lines not hit
are in the same files as in the baseline, and they were not examined line by line.

## RTL of commit 7b65789

Taken again on commit 7b65789, with the counter banks of the core and MAC port counters, the eviction queue in
three memories and the 30 CI tests of each variant (the flush written into full-rate traffic and the port
register test among them). All 60 runs passed and left data (`JOBS=2 PARALLEL=2`, the same three commands as
above, 4 min 57 s for A and 4 min 36 s for B on a machine that was also routing four images).

```
rtl/common/counter_bank.sv                              38      38   100.0%
rtl/core/core_registers.sv                              53      51    96.2%
rtl/shell/port_registers.sv                             32      31    96.9%
total                                                 2893    2847    98.4%
PASS coverage: 98.4% of RTL lines from 60 tests
```

The 46 lines not hit are in the row parser (6), the MAC receive and transmit sides (14 and 10), the register
block (10), clock and reset (2), the core registers (2), flush control and the port registers (1 each). They
were not examined line by line.
