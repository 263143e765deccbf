# Registered SDRAM read data valid

`mem_read_data_valid` left the shell through the LUT `read_return_valid && !memory_reset && !core_sdram_reset`,
the only bit of the boundary driven by logic (DR-48). The register and the gate are replaced by one register in
`shell`, cleared by `memory_reset`, `core_sdram_reset` or `core_sdram_reset_next`, the data input of the
`core_sdram_reset` register, which `clock_reset` now exports. Since `memory_reset` is the copy of
`core_sdram_reset` one cycle later, the register gives in every cycle the value that the gate gave, and it is low
in the first cycle of a core reset. `mem_read_data_last` and `mem_read_data` keep their registers.

`sdram_reset` asserts without a clock. Taken directly by the `core_sdram_reset` register and by the new valid
register, it could be seen high by one and low by the other in its asserting edge, and a beat would then be
offered while `core_sdram_reset` is high. `sdram_reset` therefore passes one plain register in sdram_clk
(`sdram_reset_q`) before the group register takes it, so both registers sample a value that changed at the last
edge. The cost is one cycle of latency in both directions.

| Signal | Before | After |
|---|---|---|
| `mem_read_data_valid` driver | LUT (gate) | TRELLIS_FF, REGSET RESET, clear through one LUT on LSR |
| `core_sdram_reset` after `sdram_reset` asserts or releases | first sdram_clk edge | second edge |
| `memory_reset` and the core's copies | second edge | third edge |
| `u_controller_reset_copy` | first edge | first edge |
| `core_sdram_reset` after the group request (`group_sdram`) | first edge | first edge |
| shell netlist | 32,377 cells, 18,101 FF, 12,191 LUT4 | 32,416 cells, 18,102 FF, 12,229 LUT4 |
| `make boundary`, A and B | `mem_read_data_valid` listed as LUT to FF | registered at both ends, line removed |

The before figures of the shell netlist are from the sources of commit 54d235f, synthesized with the same
`flow/synth_block.tcl` outside the make flow. The one changed register remaps LUTs across the whole shell
(`port[3].u_mac_port` gains 232 LUTs and `port[1].u_mac_port` loses 48), so almost every cell name of the golden
shell list changes with it.

## Cycle relationships checked

Every user of `sdram_reset` and `core_sdram_reset` was read for a change in cycle order.

| User | Takes | Effect |
|---|---|---|
| `seen_sdram` count and the ref_clk group sequencer | `core_sdram_reset` | the 16-cycle count starts one cycle later after an `sdram_reset`; the group waits for it |
| `u_memory_reset_copy`, core `reset_copy` cells (`boundary_sdram_copy`, spill stage, rings, scheduler) | `core_sdram_reset` | unchanged, one cycle after the source |
| spill FIFO read side and stream valids in `spill_drain` | `core_sdram_reset` | unchanged relative to the source; the core_clk side is asynchronous to it anyway |
| `sdram_lockstep` (`reset` from `u_controller_reset_copy`, `core_reset` from `memory_reset`) | both | `reset` now leads `core_reset` by two cycles instead of one in both directions; every register block of the lockstep that `core_reset` affects is cleared by `reset` first, and after release the channels run their power-up wait before any read, so no read data is returned in those cycles |
| read valid register | `core_sdram_reset`, its next value, `memory_reset` | proved below |
| testbench `read_tracker`, `drain_read_check`, stream monitors on the memory ports | `core_sdram_reset` | relative to the source, unchanged |

After `sdram_reset` asserts, the new valid can pass one more beat than the earlier design did, the one that the
lockstep returned in the cycle before its own reset, because `core_sdram_reset` is then still low. The core takes
it as a normal beat and is reset one cycle later, as it would have been had `sdram_reset` asserted one cycle
later in the earlier design.

## Proof

`model/read_valid.sby` reads the real `shell` and `clock_reset` with `mac_port`, `register_block` and
`sdram_lockstep` taken as black boxes and cut, and the PLL cut, so their outputs and all clocks are free
(multiclock). `model/read_valid_check.sv` is bound into `shell` and rebuilds the removed register and gate from
`read_data_valid`, `memory_reset` and `core_sdram_reset`. The AIGER model has 525 inputs, 266 latches and 3,894 AND
gates.

| Property | Kind |
|---|---|
| `mem_read_data_valid` low while `core_sdram_reset` is high | assertion, every step from the configuration values |
| `mem_read_data_valid` equal to the gate over the same resets | assertion, every step |
| a beat while `core_sdram_reset_next` is high | cover, step 3 |
| a beat after a core reset | cover, step 5 |
| exactly `sdram_reset_q` and `u_controller_reset_copy` take `sdram_reset` through logic | structure check in the script |

The equality is stronger than asked, since it holds in the asserting cycle of `sdram_reset` too. It compares with
the gate over the present `core_sdram_reset`, so the extra cycle of latency is not part of it. The proof cannot
model two registers that sample an asynchronous edge differently. Bypassing `sdram_reset_q` still proves, which is
why the structure check was added.

| Run | Result | Time |
|---|---|---|
| prove (abc pdr) | PASS, "Property proved" | under 1 s |
| bmc (smtbmc yices, 24 steps) | PASS | 1 s |
| cover (smtbmc yices, 24 steps) | both cover points reached | under 1 s |
| fault 1, `core_sdram_reset_next` left out of the clear | FAIL, both assertions at step 3 (`read_valid_check.sv:25`, `:26`) | under 1 s |
| fault 2, group register taking `sdram_reset` directly | `Assertion failed: selection contains 3 elements instead of the asserted 2: @sampling` | under 1 s |
| fault 2 under prove only (before the structure check) | PASS | under 1 s |

The `clock_reset` unit bench now fails when `core_sdram_reset_next` changes anywhere but on an sdram_clk edge. With
`sdram_reset_q` bypassed in a copy of the RTL it failed with `core_sdram_reset_next changed at 60000, between
sdram_clk edges`, at the power-on assertion. The PLL model puts every sdram_clk edge on a ref_clk edge, so in the
committed bench `sdram_reset` asserts between sdram_clk edges once, before the PLL runs (`sdram_reset asserted 1
times between sdram_clk edges`), and the soft reset trials do not exercise the check. The bench fails if that
count is zero.

PDR finds fault 1 as well, but `yosys-witness aiw2yw` stops with an `AssertionError` while converting its trace under
multiclock, so the fault target runs the BMC task.

## Commands

| Command | Result |
|---|---|
| `make lint` | 9 checks passed |
| `make -j4 synth` | shell, shell I/O registers, three cores and three tops passed |
| `make boundary` | `490 bits registered at both ends, 965 listed, 243 unused, 0 problems: ok`; planted run reports `shell LUT -> core FF` in all three images |
| `make boundary` with the old list | `STALE line 17 ... mem_read_data_valid LUT FF matches no bit`, 1 problem |
| `PARALLEL=2 tb/run_suite.sh G` | 2 passed, 0 failed |
| `PARALLEL=2 tb/run_suite.sh A` | 32 passed, 0 failed |
| `PARALLEL=2 tb/run_suite.sh B` | 32 passed, 0 failed |
| `UNIT_JOBS=2 make units` | first run 18 passed, 1 failed (`clock_reset: build failed ... Can't find definition of variable: 'core_sdram_reset_next'`, the bench connects by `.*`); after the bench fix `19 passed, 0 failed` |
| `make -C model read_valid read_valid_faults` | prove, bmc and cover PASS, faults 1 and 2 caught |
| the same after the plain flip-flop check | prove, bmc and cover PASS; `fault 3 caught: Assertion failed: selection contains 1 elements instead of the asserted 2: @sampling t:$dff %i` |

## Not checked

No image was packed, placed or routed, so the timing of the new path from the `core_sdram_reset` logic to the
valid register (now inside the shell) and the removal of the core's buffer LUT by `flow/constant_inputs.py` are
not measured. The shell netlist has changed, so the golden image and its shell cell sites must be built again
before a locked run of A or B. The four-state run, the netlist smoke test, the mutation table and the two Murphi
models of `make model` were not run.

The new register starts from its initial value of 0, as `reset_copy` starts from 1, so both rest on the
configuration loading the register values of the netlist (`REGSET`). The proof takes the same initial values. The
testbench suites ran on the RTL of commit 08bef8c, which the later commits leave unchanged.
