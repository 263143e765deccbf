# make netlist-smoke at commit c7eabb9

The smoke tests of the three images were run on the netlists from `make synth` at commit c7eabb9, each built in
Verilator 5.046 with the C++ at `-O0`. A and B were built side by side (two and one C++ jobs) while other jobs
loaded the machine, and the golden image was built after them with three jobs through `make netlist-smoke-golden`.
An earlier golden build at the default `-Os` was stopped after nine minutes of C++ compilation.
A and B were built from the working files shortly before that commit, which differ from it only in the wording
of one comment in `tb/netlist/DP16KD.sv`.

```
JOBS=2 make netlist-smoke-a
JOBS=1 make netlist-smoke-b
make netlist-smoke-golden
```

| Image | Cells in the netlist | Test | Simulated | Verilator (elaboration and conversion) | C++ build (jobs) | Run | Result |
|---|---|---|---|---|---|---|---|
| golden | 14,296 LUT4, 1,790 CCU2C, 17,619 TRELLIS_FF, 28 DP16KD | test_golden_smoke | 238 µs | 274 s | 88 s (3) | 100 s | PASS |
| A | 42,219 LUT4, 5,601 CCU2C, 51,898 TRELLIS_FF, 166 DP16KD | mixed_70, one frame per port | 394 µs | 974 s | 371 s (2) | 436 s | PASS |
| B | 42,506 LUT4, 6,257 CCU2C, 55,498 TRELLIS_FF, 166 DP16KD, 80 MULT18X18D | mixed_70, one frame per port | 400 µs | 1,007 s | 738 s (1) | 542 s | PASS |

Lines from the logs of A and B:

```
246.6 us: flush 0 merged 142 partials into 139 keys, reference 588 rows in 139 keys
mixed: 446 hits, 142 misses, 75.9% combined
PASS mixed_70
```

```
252.6 us: flush 0 merged 189 partials into 139 keys, reference 588 rows in 139 keys
mixed: 399 hits, 189 misses, 67.9% combined
PASS mixed_70
```

Each image took 8 (golden), 31 (A) and 39 (B) minutes from the netlist to the result, most of it in Verilator's
own conversion of the flat netlist, which runs on one thread. With three C++ jobs for every build the three
images one after another should take about an hour. That is far above the five minutes of a CI check, so the
run is part of `make release` only.

## Failing input

One LUT of the receive CRC of port 2 in the golden netlist
(`u_shell.port[2].u_mac_port.u_receive.crc_TRELLIS_FF_Q_1_DI_LUT4_Z`) had its INIT inverted by a script in the
build folder, and `make netlist-smoke-golden` was run on that netlist. It failed, and the good netlist was put
back afterwards.

```
u_shell.port[2].u_mac_port.u_receive.crc_TRELLIS_FF_Q_1_DI_LUT4_Z: INIT 1111000010010110 -> 0000111101101001
ERROR at 80600.000 ns: ARP request not answered on every port
FAIL test_golden_smoke: ARP request not answered on every port
check netlist-smoke-golden FAILED (exit 1) after 531s, log build/flow/logs/netlist-smoke-golden.log
```

With the netlist file moved away, `tb/netlist/run_netlist.sh golden` stops at once with
`FAIL netlist_golden: no synthesized netlist`.

## Not checked

- No stream monitor or reset probe runs on a netlist (`0 stream monitors` in every log), because the modules
  they bind to are flattened away. The host's checks and the reference are the only checks.
- Variant A runs with the default `COUNT_LIMIT` of the product, so count evictions are not reached, and the
  multipliers of B are checked only through the merge of one frame per port.
- The block RAM and multiplier models cover only the settings in these netlists. They are written for this
  run and are not compared against a vendor model.
- The netlists have no delays, so the run says nothing about timing.

## Rerun on the RTL of commit 585e6aa

The RTL changed after the run above (local reset copies, the retimed spill and drain, the SDRAM status register,
the reset sequencer and the SDRAM clock taken from sdram_clk). The three images were run again on the netlists of
`make synth` at commit 585e6aa with the testbench of commit 4b855dc, side by side with place and route jobs, and
all three passed.

| Image | Test | Check time (netlist to result) | Result |
|---|---|---|---|
| golden | test_golden_smoke | 467 s (3 C++ jobs) | PASS |
| A | mixed_70, one frame per port | 1,477 s (2 C++ jobs) | PASS, 142 partials into 139 keys, 75.9% combined |
| B | mixed_70, one frame per port | 1,948 s (1 C++ job) | PASS, 189 partials into 139 keys, 67.9% combined |

The first attempt at this rerun stopped at the Verilator build of A and B (`Import package not found:
'reset_watch_pkg'`), because the testbench had gained a package that the netlist script did not read. The
package's binds moved to `tb/monitor_binds.sv`, which the netlist run leaves out, and the script now reads the
package.

## Rerun on the RTL of commit dd9480d

The drain changed again (frames of 56 records, the retimed spill and drain without the spill slice), and the
testbench gained the drain block-read check. `make netlist-smoke` was run at commit 7617589, whose RTL is that of
dd9480d, on fresh netlists of `make synth`, one image after the other beside one place and route job. All three
passed.

| Image | Test | Check time (netlist to result) | Result |
|---|---|---|---|
| golden | test_golden_smoke | 403 s | PASS |
| A | mixed_70, one frame per port | 1,478 s | PASS, 142 partials into 139 keys, 75.9% combined |
| B | mixed_70, one frame per port | 1,723 s | PASS, 189 partials into 139 keys, 67.9% combined |

The block-read check is bound in `tb/monitor_binds.sv`, which the netlist run leaves out, so it did not run on
the netlists, like the stream monitors.

## Rerun on the RTL of commit dca0d9c

The eviction arbiter, the SDRAM lockstep and the drain ports were retimed, and variant A's testbench now runs
SDRAM channel 1 one capture clock behind channel 0. `make netlist-smoke` was run on the tree of commit 20ac267
on the netlists of `make synth` at commit dca0d9c (the RTL is unchanged between them), one image after the
other beside two place and route jobs. All three passed.

| Image | Test | Check time (netlist to result) | Result |
|---|---|---|---|
| golden | test_golden_smoke | 462 s | PASS |
| A | mixed_70, one frame per port | 1,728 s | PASS (run 422 s) |
| B | mixed_70, one frame per port | 1,477 s | PASS (run 322 s) |

## Rerun of A and B on the RTL of commit 144bfc5

The drain frame buffers are now read through the DP16KD output register (`REGMODE_A` and `REGMODE_B` set to
`OUTREG`), which the behavioural block RAM of `tb/netlist/DP16KD.sv` models at 36 bits from the same commit.
`make netlist-smoke-a` and `make netlist-smoke-b` (two C++ jobs each) were run at commit 3114666, whose RTL is
that of 144bfc5, on fresh netlists of `make synth`, one after the other beside four place and route jobs. Each
netlist holds 8 block RAMs with `OUTREG` on both ports (16 settings in the written Verilog). Both passed. The
golden image has no drain frame buffer and was not run again.

| Image | Test | Check time (netlist to result) | Result |
|---|---|---|---|
| A | mixed_70, one frame per port | 832 s (build 636 s, run 186 s) | PASS, 142 partials into 139 keys, 75.9% combined |
| B | mixed_70, one frame per port | 1,018 s (build 822 s, run 180 s) | PASS, 189 partials into 139 keys, 67.9% combined |

## Rerun of the three images on the RTL of commit baf9cb9

The shell changed (SDRAM I/O registers without reset and with start values, narrow MAC port register buses with
a configuration copy in each port) and so did the core (hold copies in the crossbar and parsers, LUT RAMs
addressed on all four inputs, spill stage fill state on enables). `make netlist-smoke-a` (two C++ jobs) and
`make netlist-smoke-b` (one C++ job) were run side by side at commit baf9cb9 on its netlists, beside two place
and route jobs, the full-rate runs and a router2 run. Both passed with the same merge figures as before. The golden
image, whose shell changed as well, was run after them (`make netlist-smoke-golden`, three C++ jobs) and passed
in 274 s.

| Image | Test | Check time (netlist to result) | Result |
|---|---|---|---|
| A | mixed_70, one frame per port | 975 s | PASS, 142 partials into 139 keys, 75.9% combined |
| B | mixed_70, one frame per port | 1,407 s | PASS, 189 partials into 139 keys, 67.9% combined |

## Counter banks and the split eviction queue (RTL of commit 88acc27)

The core and port counters moved into counter banks (block RAM in the core, LUT RAM in each MAC port) and the
eviction queue of each cache into three memories with their own pointer copies, so the shell and both cores
changed. `JOBS=2 make netlist-smoke` was run at commit 88acc27 on a machine routing three full-size images, and
all three images passed with the same merge figures as before:

| Image | Test | Check time (netlist to result) | Result |
|---|---|---|---|
| golden | test_golden_smoke | 204 s | PASS |
| A | mixed_70, one frame per port | 817 s | PASS, 142 partials into 139 keys |
| B | mixed_70, one frame per port | 974 s | PASS, 189 partials into 139 keys |
