# Variant A at full size, seed and placer as committed

The latest route of A is in the tenth series of `runs/pnr_full_size.md` (RTL of commit 54fbe50): core_clk
88.70, sdram_clk 102.22, tx_clk 120.08, receive clocks 124.27 to 159.62 MHz, hold met, bitstream packs,
58,738 LUT cells; `runs/placement_a.png` is its placement. The figures below are the ninth series.

Netlist of the RTL of commit 88acc27 (`make pnr` in a tree whose RTL equals that commit); nextpnr ran 107 min 49 s
and finished.

| Resource | Used | Device | Share |
|---|---|---|---|
| LUT cells (TRELLIS_COMB) | 58,116 | 83,640 | 69% |
| Flip-flops (TRELLIS_FF) | 51,988 | 83,640 | 62% |
| LUT RAM write ports (TRELLIS_RAMW) | 1,065 | 10,455 | 10% |
| Block RAM (DP16KD) | 168 | 208 | 81% |
| Multipliers (MULT18X18D) | 0 | 156 | 0% |
| I/O (TRELLIS_IO) | 173 | 365 | 47% |
| PLL (EHXPLLL) | 1 | 4 | 25% |

| Clock | Achieved (MHz) | Target (MHz) | Setup |
|---|---|---|---|
| core_clk | 76.59 | 93.76 | FAILED |
| phy0_rxc | 133.89 | 125.00 | met |
| phy1_rxc | 137.80 | 125.00 | met |
| phy2_rxc | 117.88 | 125.00 | FAILED |
| phy3_rxc | 162.21 | 125.00 | met |
| ref_clk | 197.59 | 25.00 | met |
| sdram_clk | 110.34 | 125.00 | FAILED |
| tx_clk | 127.42 | 125.00 | met |

Hold violations reported by nextpnr: 0.
Bitstream: packs (ecppack --compress).

Worst path of each clock (setup):

```
ref_clk: 5.06 ns (1.48 logic, 3.59 routing)
  from u_shell.u_clock_reset.hit_TRELLIS_FF_Q_3 (37, 15)
  to   u_shell.u_clock_reset.group_state_TRELLIS_FF_Q_1 (41, 14)
  longest net u_shell.u_clock_reset.group_state_TRELLIS_FF_Q_DI_LUT4_D_Z_LUT4_Z_1_D[0] 0.88 ns (37, 15) -> (39, 13)
phy2_rxc: 8.48 ns (1.40 logic, 7.08 routing)
  from u_shell.port[2].u_mac_port.u_rx_reset.reset_out_TRELLIS_FF_Q (36, 20)
  to   u_shell.port[2].u_mac_port.u_receive.fifo_data_TRELLIS_FF_Q_5 (40, 92)
  longest net u_shell.port[2].u_mac_port.rx_reset 4.01 ns (36, 20) -> (17, 83)
sdram_clk: 9.06 ns (1.90 logic, 7.16 routing)
  from u_shell.u_sdram.write_room_TRELLIS_FF_Q (93, 90)
  to   u_shell.u_sdram.order_TRELLIS_FF_Q_7 (110, 90)
  longest net u_shell.u_sdram.fill_pointer_TRELLIS_FF_Q_CE_LUT4_Z_D_LUT4_Z_D[0] 3.23 ns (93, 43) -> (113, 91)
phy0_rxc: 7.47 ns (1.40 logic, 6.07 routing)
  from u_shell.port[0].u_mac_port.u_receive.c_at_TRELLIS_FF_Q_36 (54, 29)
  to   u_shell.port[0].u_mac_port.u_receive.fifo_data_TRELLIS_FF_Q_27 (26, 39)
  longest net u_shell.port[0].u_mac_port.u_receive.c_at[41] 2.47 ns (54, 29) -> (27, 8)
tx_clk: 7.85 ns (0.76 logic, 7.09 routing)
  from u_shell.port[2].u_mac_port.u_transmit.arp_pending_TRELLIS_FF_Q (43, 54)
  to   u_shell.port[2].u_mac_port.u_arp_crossing.destination_data_TRELLIS_FF_Q_49 (35, 51)
  longest net u_shell.port[2].u_mac_port.u_transmit.arp_pending 3.16 ns (43, 54) -> (2, 77)
phy3_rxc: 6.17 ns (1.40 logic, 4.76 routing)
  from u_shell.port[3].u_mac_port.u_rx_reset.reset_out_TRELLIS_FF_Q (27, 20)
  to   u_shell.port[3].u_mac_port.u_receive.fifo_data_TRELLIS_FF_Q_28 (15, 40)
  longest net u_shell.port[3].u_mac_port.rx_reset 2.04 ns (27, 20) -> (19, 47)
phy1_rxc: 7.26 ns (1.40 logic, 5.85 routing)
  from u_shell.port[1].u_mac_port.u_rx_reset.reset_out_TRELLIS_FF_Q (27, 15)
  to   u_shell.port[1].u_mac_port.u_receive.fifo_data_TRELLIS_FF_Q_29 (33, 45)
  longest net u_shell.port[1].u_mac_port.u_receive.data_room_LUT4_B_1_Z[1] 2.16 ns (11, 29) -> (33, 42)
core_clk: 13.06 ns (2.12 logic, 10.93 routing)
  from core.u_core.g_partition[7].cache.c_tag_TRELLIS_FF_Q_2 (122, 73)
  to   core.u_core.g_partition[7].cache.l_low1_TRELLIS_FF_Q_19 (56, 29)
  longest net core.u_core.g_partition[7].cache.g_near_LUT4_C_Z[2] 3.12 ns (120, 68) -> (73, 48)
```

Problems found by the timing check:

- clock $glbnet$core_clk reaches 76.59 MHz of 93.76 MHz
- clock $glbnet$phy2_rxc$TRELLIS_IO_IN reaches 117.88 MHz of 125.00 MHz
- clock $glbnet$sdram_clk reaches 110.34 MHz of 125.00 MHz

Failing setup endpoints by unit (`scripts/path_report.py`; slack without the endpoint's setup time):

```
== core_clk: period 10.67 ns, worst slack -2.10 ns, 57 failing endpoints
       48   -2.10  core.u_core.g_partition[7]
                   core.u_core.g_partition[7].cache.l_low1_TRELLIS_FF_Q_16.LSR <- core.u_core.g_partition[7].cache.l_low1_TRELLIS_FF_Q_16_LSR_LUT4_Z
        9   -0.93  core.u_core.arbiter
                   core.u_core.arbiter.above_TRELLIS_FF_Q_9.DI <- core.u_core.arbiter.above_TRELLIS_FF_Q_DI_LUT4_Z_4
== phy0_rxc: period 8.00 ns, worst slack 0.82 ns, 0 failing endpoints
== phy1_rxc: period 8.00 ns, worst slack 1.03 ns, 0 failing endpoints
== phy2_rxc: period 8.00 ns, worst slack -0.20 ns, 4 failing endpoints
        4   -0.20  u_shell.port[2].u_mac_port
                   u_shell.port[2].u_mac_port.u_receive.fifo_data_TRELLIS_FF_Q_2.LSR <- u_shell.port[2].u_mac_port.u_receive.fifo_data_TRELLIS_FF_Q_1_LSR_LUT4_Z
== phy3_rxc: period 8.00 ns, worst slack 1.85 ns, 0 failing endpoints
== ref_clk: period 40.00 ns, worst slack 34.94 ns, 0 failing endpoints
== sdram_clk: period 8.00 ns, worst slack -1.06 ns, 49 failing endpoints
        1   -1.06  u_shell.u_sdram.order_TRELLIS_FF_Q_7
                   u_shell.u_sdram.order_TRELLIS_FF_Q_7.DI <- u_shell.u_sdram.order_TRELLIS_FF_Q_DI_CCU2C_S1_3$CCU2_COMB1
        1   -1.01  u_shell.u_sdram.order_TRELLIS_FF_Q_6
                   u_shell.u_sdram.order_TRELLIS_FF_Q_6.DI <- u_shell.u_sdram.order_TRELLIS_FF_Q_DI_CCU2C_S1_3$CCU2_COMB0
        1   -0.95  u_shell.u_sdram.order_TRELLIS_FF_Q_5
                   u_shell.u_sdram.order_TRELLIS_FF_Q_5.DI <- u_shell.u_sdram.order_TRELLIS_FF_Q_DI_CCU2C_S1_1$CCU2_COMB1
        1   -0.90  u_shell.u_sdram.order_TRELLIS_FF_Q_4
                   u_shell.u_sdram.order_TRELLIS_FF_Q_4.DI <- u_shell.u_sdram.order_TRELLIS_FF_Q_DI_CCU2C_S1_1$CCU2_COMB0
        1   -0.85  u_shell.u_sdram.read_order[0]_TRELLIS_FF_Q_5
                   u_shell.u_sdram.read_order[0]_TRELLIS_FF_Q_5.M <- u_shell.u_sdram.read_room_LUT4_B_Z_CCU2C_A0_S1_CCU2C_S1_2$CCU2_COMB1
        1   -0.85  u_shell.u_sdram.read_order[1]_TRELLIS_FF_Q_5
                   u_shell.u_sdram.read_order[1]_TRELLIS_FF_Q_5.M <- u_shell.u_sdram.read_room_LUT4_B_Z_CCU2C_A0_S1_CCU2C_S1_2$CCU2_COMB1
        1   -0.81  u_shell.u_sdram.read_order[2]_TRELLIS_FF_Q_4
                   u_shell.u_sdram.read_order[2]_TRELLIS_FF_Q_4.M <- u_shell.u_sdram.read_room_LUT4_B_Z_CCU2C_A0_S1_CCU2C_S1_2$CCU2_COMB0
        1   -0.81  u_shell.u_sdram.read_order[0]_TRELLIS_FF_Q_4
                   u_shell.u_sdram.read_order[0]_TRELLIS_FF_Q_4.M <- u_shell.u_sdram.read_room_LUT4_B_Z_CCU2C_A0_S1_CCU2C_S1_2$CCU2_COMB0
== tx_clk: period 8.00 ns, worst slack 0.15 ns, 0 failing endpoints
```

## Reading

The netlists of the RTL of commit 88acc27 carry the core and MAC port counters in counter banks and the
eviction queue of each cache in three memories with their own pointer copies, on top of the flush hold copies
and the SDRAM I/O registers without reset that no earlier full-size run had. `make pnr` placed A with nothing
bound (static placer, parallel refinement on three threads, seed 1) in 19 minutes and routed it with router1 in
88 minutes, beside three other place and route jobs (`runs/pnr_full_size.md`, ninth series). The placement
picture is `runs/placement_a.png`. The routed image has 4,141 fewer LUT cells than the last one and routed 3.4
times faster.

| Clock (MHz) | Netlist of 9d5a55f | Netlist of ef6864a | RTL of 144bfc5 | RTL of 88acc27 | Target |
|---|---|---|---|---|---|
| core_clk | 77.75 | 64.69 | 82.48 | 76.59 | 93.75 |
| sdram_clk | 97.30 | 87.02 | 120.24 | 110.34 | 125 |
| tx_clk | 114.23 | 134.54 | 144.13 | 127.42 | 125 |
| phy0_rxc to phy3_rxc | 151.81 to 167.31 | 148.74 to 191.28 | 129.72 to 163.00 | 117.88 to 162.21 | 125 |
| Failing setup endpoints, core / sdram / tx | 957 / 94 / 33 | 3,689 / 596 / 0 | 632 / 7 / 0 | 57 / 49 / 0 | |
| Routing (router1) | | | 5 h 2 min | 1 h 28 min | |

The two failures of the run before are gone: no crossbar enable and no DQ tristate input is among the failing
endpoints. What is left comes from placement without bound sites:

- core_clk (-2.10 ns): 48 of the 57 endpoints are the low-half registers of partition 7's cache, whose hit
  decision at (122, 73) drives their synchronous reset at (56, 29). Nothing held that cache's RAMs together, so
  its stages were placed up to 66 columns apart. The other 9 are the arbiter's round-robin mask (`above`, -0.93
  ns), loaded from the pick of every cache's `in_valid` through two carry chains.
- sdram_clk (-1.06 ns, 49 endpoints): the lockstep's `write_accept` LUT was placed at (93, 43) beside the core's
  memory ports, between `write_room` at (93, 90) and the slot order counter at (110, 90), so the path crossed
  47 rows twice.
- phy2_rxc (-0.20 ns, 4 endpoints): the receive reset of port 2 at (36, 20) reaching its FIFO data registers at
  (40, 92). That port's logic spans 70 rows without its RAMs bound beside its pins.

Commit 8ef2032 loads the arbiter mask from the grant register one cycle later (proved equivalent at the ports,
`runs/ooc_evict_arbiter.md`) and adds a second register slice on each SDRAM request path, so that one register
can sit by the lockstep. It also placed A with the three-row layout of B, which binds every partition's RAMs side
by side and the MAC ports' RAMs beside their pins, but router1 then took about four times as long per arc and the
run was stopped (`runs/pnr_full_size.md`, ninth series), so the spread cache and MAC port are still open. Hold is met with no violation
and the bitstream packs. Only seed 1 was run.
