# Variant A at full size, seed and placer as committed

Netlist of commit 9d5a55f; nextpnr ran 335 min 54 s and finished.

| Resource | Used | Device | Share |
|---|---|---|---|
| LUT cells (TRELLIS_COMB) | 62,205 | 83,640 | 74% |
| Flip-flops (TRELLIS_FF) | 52,319 | 83,640 | 63% |
| LUT RAM write ports (TRELLIS_RAMW) | 995 | 10,455 | 10% |
| Block RAM (DP16KD) | 166 | 208 | 80% |
| Multipliers (MULT18X18D) | 0 | 156 | 0% |
| I/O (TRELLIS_IO) | 173 | 365 | 47% |
| PLL (EHXPLLL) | 1 | 4 | 25% |

| Clock | Achieved (MHz) | Target (MHz) | Setup |
|---|---|---|---|
| core_clk | 77.75 | 93.76 | FAILED |
| phy0_rxc | 152.42 | 125.00 | met |
| phy1_rxc | 167.31 | 125.00 | met |
| phy2_rxc | 151.81 | 125.00 | met |
| phy3_rxc | 157.08 | 125.00 | met |
| ref_clk | 208.55 | 25.00 | met |
| sdram_clk | 97.30 | 125.00 | FAILED |
| tx_clk | 114.23 | 125.00 | FAILED |

Hold violations reported by nextpnr: 0.
Bitstream: packs (ecppack --compress).

Worst path of each clock (setup):

```
phy3_rxc: 6.37 ns (1.22 logic, 5.14 routing)
  from u_shell.port[3].u_mac_port.u_rx_reset.reset_out_TRELLIS_FF_Q (36, 42)
  to   u_shell.port[3].u_mac_port.u_receive.b_first_TRELLIS_FF_Q (2, 90)
  longest net u_shell.port[3].u_mac_port.rx_reset 3.05 ns (36, 42) -> (20, 86)
phy2_rxc: 6.59 ns (1.40 logic, 5.18 routing)
  from u_shell.port[2].u_mac_port.u_rx_reset.reset_out_TRELLIS_FF_Q (37, 40)
  to   u_shell.port[2].u_mac_port.u_receive.fifo_data_TRELLIS_FF_Q_9 (35, 65)
  longest net u_shell.port[2].u_mac_port.rx_reset 2.58 ns (37, 40) -> (26, 74)
phy1_rxc: 5.98 ns (1.58 logic, 4.39 routing)
  from u_shell.port[1].u_mac_port.u_receive.c_valid_TRELLIS_FF_Q (18, 9)
  to   u_shell.port[1].u_mac_port.u_receive.fifo_data_TRELLIS_FF_Q_9 (25, 9)
  longest net u_shell.port[1].u_mac_port.u_receive.c_first_LUT4_D_Z[1] 1.06 ns (22, 11) -> (22, 21)
ref_clk: 4.80 ns (1.48 logic, 3.32 routing)
  from u_shell.u_clock_reset.stretch[2]_TRELLIS_FF_Q_2 (37, 38)
  to   u_shell.u_clock_reset.group_state_TRELLIS_FF_Q_1 (41, 35)
  longest net u_shell.u_clock_reset.group_pending_TRELLIS_FF_Q_DI_LUT4_Z_D[1] 1.10 ns (38, 38) -> (40, 35)
phy0_rxc: 6.56 ns (2.25 logic, 4.31 routing)
  from u_shell.port[0].u_mac_port.u_request_store.commit_pointer_TRELLIS_FF_Q_2 (39, 13)
  to   u_shell.port[0].u_mac_port.u_request_store.store_room_TRELLIS_FF_Q (26, 24)
  longest net u_shell.port[0].u_mac_port.u_request_store.commit_pointer[2] 1.85 ns (39, 13) -> (26, 24)
tx_clk: 8.75 ns (1.12 logic, 7.64 routing)
  from core.u_core.drain.ports[3].port.active_TRELLIS_FF_Q (97, 9)
  to   core.u_core.drain.ports[3].port.primed_TRELLIS_FF_Q (84, 23)
  longest net core.u_core.drain.ports[3].port.active 3.28 ns (97, 9) -> (42, 27)
sdram_clk: 10.28 ns (2.00 logic, 8.28 routing)
  from u_shell.u_sdram.channel1.running_TRELLIS_FF_Q (120, 33)
  to   u_shell.u_sdram.discard_beats_TRELLIS_FF_Q_5 (124, 56)
  longest net u_shell.u_sdram.channel_running[1] 2.89 ns (120, 33) -> (120, 87)
core_clk: 12.86 ns (1.48 logic, 11.39 routing)
  from core.u_core.arbiter.grant_TRELLIS_FF_Q_4 (51, 45)
  to   core.u_core.g_partition[5].cache.victim_TRELLIS_FF_Q_88 (104, 80)
  longest net core.u_core.arbiter.transfer 3.65 ns (85, 43) -> (45, 80)
```

Problems found by the timing check:

- clock $glbnet$core_clk reaches 77.75 MHz of 93.76 MHz
- clock $glbnet$sdram_clk reaches 97.30 MHz of 125.00 MHz
- clock $glbnet$tx_clk reaches 114.23 MHz of 125.00 MHz

Failing setup endpoints grouped by unit (`scripts/path_report.py`, first lines of each clock that fails):

```
== core_clk: period 10.67 ns, worst slack -2.19 ns, 957 failing endpoints
      197   -2.19  core.u_core.g_partition[5]
                   core.u_core.g_partition[5].cache.victim_TRELLIS_FF_Q_79.CE <- core.u_core.g_partition[5].cache.load_LUT4_Z
      168   -1.56  core.u_core.g_partition[9]
                   core.u_core.g_partition[9].cache.victim_TRELLIS_FF_Q_184.CE <- core.u_core.g_partition[9].cache.load_LUT4_Z
== sdram_clk: period 8.00 ns, worst slack -2.28 ns, 94 failing endpoints
        1   -2.28  u_shell.u_sdram.discard_beats_TRELLIS_FF_Q_5
                   u_shell.u_sdram.discard_beats_TRELLIS_FF_Q_5.DI <- u_shell.u_sdram.discard_beats_TRELLIS_FF_Q_DI_LUT4_Z_4
        1   -1.96  u_shell.u_sdram.discard_beats_TRELLIS_FF_Q_4
== tx_clk: period 8.00 ns, worst slack -0.75 ns, 33 failing endpoints
       33   -0.75  core.u_core.drain
                   core.u_core.drain.ports[3].port.primed_TRELLIS_FF_Q.CE <- core.u_core.drain.ports[3].buffer.read_enable_LUT4_Z
```

## Reading

`make pnr` at commit 9d5a55f (static placer with parallel refinement, seed 1, no regions, router1, four
threads, `--timing-allow-fail`); the record above was written by `scripts/pnr_record.py` and the placement
picture is `runs/placement_a.png`. router1 took about 4 hours 55 minutes of the 5 hours 36 minutes, while other
place and route jobs shared the machine. The four receive clocks meet, hold is met with no violation, and the
bitstream packs. core_clk, sdram_clk and tx_clk fail.

The core_clk paths that fail end at the victim registers of the caches: the eviction arbiter's `transfer` (its
grant and the output ready) is the enable of every cache's victim register and queue read, and it crosses the
die (3.65 ns on its longest net) because the caches are spread as described in `runs/pnr_full_size.md`. The
sdram_clk paths end in the SDRAM controller's beat counters, whose channel-running flags are placed 54 rows
apart (the two channels sit on the right and bottom edges, and no region keeps the controller together in this
run). The tx_clk path runs from a drain port's `active` flag 55 columns across to its `primed` flag. The
figures are from one seed of the 60-record RTL (commit 9d5a55f); the drain and spill were retimed after it, and
no other seed was run. Variant B did not finish routing (`runs/pnr_full_size.md`).
