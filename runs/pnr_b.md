# Variant B at full size, seed and placer as committed

Netlist of the RTL of commit 88acc27 (`make pnr` in a tree whose RTL equals that commit); nextpnr ran 143 min 55 s
and finished.

| Resource | Used | Device | Share |
|---|---|---|---|
| LUT cells (TRELLIS_COMB) | 59,884 | 83,640 | 72% |
| Flip-flops (TRELLIS_FF) | 55,588 | 83,640 | 66% |
| LUT RAM write ports (TRELLIS_RAMW) | 1,065 | 10,455 | 10% |
| Block RAM (DP16KD) | 168 | 208 | 81% |
| Multipliers (MULT18X18D) | 80 | 156 | 51% |
| I/O (TRELLIS_IO) | 173 | 365 | 47% |
| PLL (EHXPLLL) | 1 | 4 | 25% |

| Clock | Achieved (MHz) | Target (MHz) | Setup |
|---|---|---|---|
| core_clk | 85.67 | 93.76 | FAILED |
| phy0_rxc | 131.61 | 125.00 | met |
| phy1_rxc | 157.75 | 125.00 | met |
| phy2_rxc | 147.65 | 125.00 | met |
| phy3_rxc | 147.82 | 125.00 | met |
| ref_clk | 188.08 | 25.00 | met |
| sdram_clk | 89.65 | 125.00 | FAILED |
| tx_clk | 97.30 | 125.00 | FAILED |

Hold violations reported by nextpnr: 0.
Bitstream: packs (ecppack --compress).

Worst path of each clock (setup):

```
ref_clk: 5.32 ns (1.48 logic, 3.84 routing)
  from u_shell.u_clock_reset.hit_TRELLIS_FF_Q_2 (3, 39)
  to   u_shell.u_clock_reset.group_state_TRELLIS_FF_Q_1 (3, 33)
  longest net u_shell.u_clock_reset.tx_source_TRELLIS_FF_Q_DI_LUT4_Z_D[1] 1.01 ns (3, 35) -> (2, 28)
phy1_rxc: 6.34 ns (1.48 logic, 4.86 routing)
  from u_shell.port[1].u_mac_port.u_receive.recent_TRELLIS_FF_Q_7 (6, 2)
  to   u_shell.port[1].u_mac_port.u_receive.arp_target_ok_TRELLIS_FF_Q (9, 7)
  longest net u_shell.port[1].u_mac_port.u_receive.arp_fields_ok_LUT4_B_D_LUT4_Z_1_C[0] 1.47 ns (6, 2) -> (7, 20)
phy3_rxc: 6.77 ns (1.40 logic, 5.36 routing)
  from u_shell.port[3].u_mac_port.u_rx_reset.reset_out_TRELLIS_FF_Q (6, 42)
  to   u_shell.port[3].u_mac_port.u_receive.fifo_data_TRELLIS_FF_Q_30 (24, 44)
  longest net u_shell.port[3].u_mac_port.rx_reset 2.47 ns (6, 42) -> (20, 74)
phy0_rxc: 7.60 ns (1.40 logic, 6.20 routing)
  from u_shell.port[0].u_mac_port.u_rx_reset.reset_out_TRELLIS_FF_Q (8, 27)
  to   u_shell.port[0].u_mac_port.u_receive.fifo_data_TRELLIS_FF_Q_31 (33, 30)
  longest net u_shell.port[0].u_mac_port.rx_reset 2.93 ns (8, 27) -> (46, 4)
sdram_clk: 11.16 ns (1.76 logic, 9.39 routing)
  from core.u_core.drain.scheduler.counted_partition_TRELLIS_FF_Q_1 (120, 67)
  to   core.u_core.drain.scheduler.candidate_blocks_TRELLIS_FF_Q (93, 77)
  longest net core.u_core.drain.scheduler.counted_last_LUT4_C_D[2] 3.37 ns (119, 14) -> (121, 79)
phy2_rxc: 6.77 ns (1.26 logic, 5.52 routing)
  from u_shell.port[2].u_mac_port.peak_rx_TRELLIS_FF_Q_10 (38, 24)
  to   u_shell.port[2].u_mac_port.peak_rx_TRELLIS_FF_Q_10 (38, 24)
  longest net u_shell.port[2].u_mac_port.peak_rx_TRELLIS_FF_Q_CE 2.65 ns (5, 42) -> (38, 24)
tx_clk: 10.28 ns (0.94 logic, 9.34 routing)
  from core.u_core.drain.ports[3].port.active_TRELLIS_FF_Q (121, 15)
  to   core.u_core.drain.ports[3].port.current_TRELLIS_FF_Q_37 (118, 78)
  longest net core.u_core.drain.ports[3].port.advance 3.73 ns (109, 18) -> (118, 78)
core_clk: 11.67 ns (1.83 logic, 9.84 routing)
  from u_shell.u_register_block.op_address_TRELLIS_FF_Q_15 (24, 83)
  to   u_shell.u_register_block.result_buffer.memory.0.0 (37, 82)
  longest net u_shell.block_address[9] 2.83 ns (24, 83) -> (28, 40)
```

Problems found by the timing check:

- clock $glbnet$core_clk reaches 85.67 MHz of 93.76 MHz
- clock $glbnet$sdram_clk reaches 89.65 MHz of 125.00 MHz
- clock $glbnet$tx_clk reaches 97.30 MHz of 125.00 MHz

Failing setup endpoints by unit (`scripts/path_report.py`; slack without the endpoint's setup time):

```
== core_clk: period 10.67 ns, worst slack -0.83 ns, 32 failing endpoints
        2   -0.83  u_shell.u_register_block.result_buffer
                   u_shell.u_register_block.result_buffer.memory.0.0.DIA17 <- u_shell.u_register_block.result_buffer.write_data_LUT4_Z_20
       28   -0.39  core.u_core.switch
                   core.u_core.switch.slot_head_TRELLIS_FF_Q_929.CE <- core.u_core.switch.slot_request_TRELLIS_FF_Q_3_CE_LUT4_Z_D_LUT4_D
        1   -0.13  core.u_core.arbiter
                   core.u_core.arbiter.above_TRELLIS_FF_Q_12.DI <- core.u_core.arbiter.above_TRELLIS_FF_Q_DI_LUT4_Z_11
        1   -0.00  u_shell.u_register_block.state_TRELLIS_FF_Q_4
                   u_shell.u_register_block.state_TRELLIS_FF_Q_4.DI <- u_shell.u_register_block.state_TRELLIS_FF_Q_4_DI_LUT4_Z
== phy0_rxc: period 8.00 ns, worst slack 0.47 ns, 0 failing endpoints
== phy1_rxc: period 8.00 ns, worst slack 1.66 ns, 0 failing endpoints
== phy2_rxc: period 8.00 ns, worst slack 1.23 ns, 0 failing endpoints
== phy3_rxc: period 8.00 ns, worst slack 1.37 ns, 0 failing endpoints
== ref_clk: period 40.00 ns, worst slack 34.68 ns, 0 failing endpoints
== sdram_clk: period 8.00 ns, worst slack -2.87 ns, 67 failing endpoints
       19   -2.87  core.u_core.drain
                   core.u_core.drain.scheduler.candidate_blocks_TRELLIS_FF_Q.LSR <- core.u_core.drain.scheduler.candidate_blocks_TRELLIS_FF_Q_LSR_LUT4_Z
       41   -1.74  core.u_core.mem_read_slice
                   core.u_core.mem_read_slice.in_ready_TRELLIS_FF_Q.DI <- core.u_core.mem_read_slice.in_ready_TRELLIS_FF_Q_DI_LUT4_Z
        6   -1.45  u_shell.u_sdram.channel0
                   u_shell.u_sdram.channel0.search_found_TRELLIS_FF_Q.CE <- u_shell.u_sdram.channel0.search_found_TRELLIS_FF_Q_CE_LUT4_Z
        1   -0.16  u_shell.u_sdram.channel1
                   u_shell.u_sdram.channel1.search_found_TRELLIS_FF_Q.CE <- u_shell.u_sdram.channel1.search_found_TRELLIS_FF_Q_CE_LUT4_Z
== tx_clk: period 8.00 ns, worst slack -2.28 ns, 205 failing endpoints
      205   -2.28  core.u_core.drain
                   core.u_core.drain.ports[3].port.current_TRELLIS_FF_Q_23.CE <- core.u_core.drain.ports[3].port.advance_LUT4_Z
```

## Reading

This is the first full-size route of variant B that finished. `make pnr` placed it with the three-row layout
(`flow/partition_three_rows.py`, static placer, parallel refinement on three threads, seed 1) in 18 minutes and
routed it with router1 in 126 minutes, beside two to three other place and route jobs and testbench runs
(`runs/pnr_full_size.md`, ninth series). Every earlier B placement had been stopped after two to three hours of
routing with 75,000 or more arcs left. The placement picture is `runs/placement_b.png`.

What fails:

- sdram_clk (-2.87 ns, 67 endpoints): 19 in the drain scheduler, whose `counted_partition` register at
  (120, 67) reaches `candidate_blocks` at (93, 77) through LUTs placed at (122, 13) and (119, 14), 41 at the
  input ready of the core's memory read slice, which is computed from the ready of the shell's read skid buffer,
  and 7 at the `search_found` enables of the two SDRAM channels.
- tx_clk (-2.28 ns, 205 endpoints): all in drain port 3, whose `active` register at (121, 15) drives the
  `current` enables at (118, 78) through LUTs at (61, 15) and (109, 18).
- core_clk (-0.83 ns, 32 endpoints): 28 crossbar `slot_head` enables from the slot request logic (-0.39 ns),
  two data inputs of the register block's result buffer from its write data LUTs (-0.83 ns), one bit of the
  arbiter mask (-0.13 ns) and one register block state bit (0.00 ns).

The drain logic of sdram_clk and tx_clk is spread over rows 13 to 79 of the right-hand columns, because its eight
frame buffer RAMs, the spill staging and the counter RAMs are not bound and the three-row layout leaves them
whatever RAM sites remain. Binding them side by side (RAM row 82 is left free by the layout) is the next step
for those two clocks. The arbiter mask and the SDRAM request slices of commit 8ef2032 address one core_clk
endpoint and the lockstep paths of A, commit 65819a9 adds a second slice on each port's drain path, commit
87e27ac looks up the drain scheduler's finished flag a stage early, and commit bb2ff17 writes the register
block's result buffer from registers. None of these is routed yet, and the crossbar slot enables are not yet
addressed. Hold is met with no violation and the bitstream packs. Only seed 1 was run.
