# Variant A at full size, seed and placer as committed

Netlist of commit ef6864a; nextpnr ran 297 min 56 s and finished.

| Resource | Used | Device | Share |
|---|---|---|---|
| LUT cells (TRELLIS_COMB) | 62,098 | 83,640 | 74% |
| Flip-flops (TRELLIS_FF) | 52,451 | 83,640 | 63% |
| LUT RAM write ports (TRELLIS_RAMW) | 1,001 | 10,455 | 10% |
| Block RAM (DP16KD) | 166 | 208 | 80% |
| Multipliers (MULT18X18D) | 0 | 156 | 0% |
| I/O (TRELLIS_IO) | 173 | 365 | 47% |
| PLL (EHXPLLL) | 1 | 4 | 25% |

| Clock | Achieved (MHz) | Target (MHz) | Setup |
|---|---|---|---|
| core_clk | 64.69 | 93.76 | FAILED |
| phy0_rxc | 159.41 | 125.00 | met |
| phy1_rxc | 191.28 | 125.00 | met |
| phy2_rxc | 152.67 | 125.00 | met |
| phy3_rxc | 148.74 | 125.00 | met |
| ref_clk | 204.12 | 25.00 | met |
| sdram_clk | 87.02 | 125.00 | FAILED |
| tx_clk | 134.54 | 125.00 | met |

Hold violations reported by nextpnr: 0.
Bitstream: packs (ecppack --compress).

Worst path of each clock (setup):

```
ref_clk: 4.90 ns (1.48 logic, 3.42 routing)
  from u_shell.u_clock_reset.stretch[0]_TRELLIS_FF_Q_2 (53, 12)
  to   u_shell.u_clock_reset.group_state_TRELLIS_FF_Q_1 (48, 12)
  longest net u_shell.u_clock_reset.stretch[0][2] 0.68 ns (53, 12) -> (52, 12)
phy2_rxc: 6.55 ns (1.40 logic, 5.15 routing)
  from u_shell.port[2].u_mac_port.u_rx_reset.reset_out_TRELLIS_FF_Q (35, 31)
  to   u_shell.port[2].u_mac_port.u_receive.fifo_data_TRELLIS_FF_Q_9 (12, 83)
  longest net u_shell.port[2].u_mac_port.rx_reset 3.23 ns (35, 31) -> (15, 73)
sdram_clk: 11.49 ns (2.13 logic, 9.36 routing)
  from u_shell.u_memory_reset_copy.reset_out_TRELLIS_FF_Q (68, 9)
  to   u_shell.u_sdram.order_TRELLIS_FF_Q_7 (106, 93)
  longest net u_shell.mem_read_valid_LUT4_C_Z[0] 4.88 ns (68, 9) -> (117, 71)
phy3_rxc: 6.72 ns (1.40 logic, 5.32 routing)
  from u_shell.port[3].u_mac_port.u_rx_reset.reset_out_TRELLIS_FF_Q (36, 21)
  to   u_shell.port[3].u_mac_port.u_receive.fifo_data_TRELLIS_FF_Q_7 (3, 83)
  longest net u_shell.port[3].u_mac_port.rx_reset 4.23 ns (36, 21) -> (6, 83)
phy1_rxc: 5.23 ns (1.48 logic, 3.75 routing)
  from u_shell.port[1].u_mac_port.u_frame_fifo.read_pointer_sync.q_TRELLIS_FF_Q_18 (36, 53)
  to   u_shell.port[1].u_mac_port.u_frame_fifo.read_seen_words_TRELLIS_FF_Q (29, 45)
  longest net u_shell.port[1].u_mac_port.u_frame_fifo.read_gray_seen[10] 1.01 ns (36, 53) -> (32, 47)
phy0_rxc: 6.27 ns (1.30 logic, 4.98 routing)
  from u_shell.port[0].u_mac_port.u_rx_config.destination_data_TRELLIS_FF_Q_110 (38, 5)
  to   u_shell.port[0].u_mac_port.u_receive.arp_target_ok_TRELLIS_FF_Q (36, 9)
  longest net u_shell.port[0].u_mac_port.rx_config[110] 1.32 ns (38, 5) -> (24, 6)
tx_clk: 7.43 ns (1.37 logic, 6.06 routing)
  from core.u_core.drain.ports[3].port.primed_TRELLIS_FF_Q (94, 11)
  to   core.u_core.drain.ports[3].buffer.memory.0.0 (114, 22)
  longest net core.u_core.drain.ports[3].port.advance_LUT4_Z_D[1] 1.99 ns (94, 11) -> (63, 13)
core_clk: 15.46 ns (1.48 logic, 13.98 routing)
  from core.u_core.arbiter.grant_TRELLIS_FF_Q_4 (57, 61)
  to   core.u_core.g_partition[3].cache.victim_TRELLIS_FF_Q_47 (109, 47)
  longest net core.u_core.arbiter.chosen_LUT4_Z_2_D[3] 3.51 ns (57, 57) -> (120, 33)
```

Problems found by the timing check:

- clock $glbnet$core_clk reaches 64.69 MHz of 93.76 MHz
- clock $glbnet$sdram_clk reaches 87.02 MHz of 125.00 MHz

## Reading

`make pnr` at commit 7fb87f4 (placement and routing as two stages) on the netlist of commit ef6864a: 56-record
drain frames and the retimed spill and drain, but not yet the registered arbiter ready, the registered SDRAM
lockstep issue or the drain buffers read on every cycle. Static placer with parallel refinement on three
threads, seed 1, nothing bound, router1. Placement took 32 minutes and routing 4 hours 26 minutes, with up to six
other place and route jobs on the machine. The placement picture is `runs/placement_a.png`.

The routing stage reads the placed netlist back without packing it, so the FREQUENCY constraints of the four
receive clocks and of ref_clk stayed on their pad nets and router1 timed those five clocks against nextpnr's
default of 12 MHz. The timing check of the record flagged all five. The figures above come from timing the
routed netlist again with the constraints put back on the global clock nets (`flow/clock_constraints.py`, run
with no arc left to route), and that script now runs before every routing stage of `make pnr`. The receive
clocks meet 125 MHz although their routing was not driven by their constraint.

| Clock (MHz) | Netlist of 9d5a55f | Netlist of ef6864a | Target |
|---|---|---|---|
| core_clk | 77.75 | 64.69 | 93.75 |
| sdram_clk | 97.30 | 87.02 | 125 |
| tx_clk | 114.23 | 134.54 | 125 |
| phy0_rxc to phy3_rxc | 151.81 to 167.31 | 148.74 to 191.28 | 125 |
| Failing setup endpoints, core / sdram / tx | 957 / 94 / 33 | 3,689 / 596 / 0 | |

tx_clk now meets, because the retimed drain no longer sends a port's state across the die in one cycle. The
worst core_clk paths still run from the eviction arbiter's grant through its `transfer` logic across the die
to the victim register enables of every cache (worst slack -4.79 ns), and the worst sdram_clk paths run from
the channels and the memory reset copy into the lockstep's order counter (-3.49 ns). These are the paths that
the registered arbiter ready (commit 6592451) and the registered lockstep issue (commit 0947d14) take apart;
neither is in this netlist, and no netlist with them has been routed yet. Hold is met with no violation and the
bitstream packs. Only seed 1 was run.
