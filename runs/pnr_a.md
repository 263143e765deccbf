# Variant A at full size, seed and placer as committed

Netlist of the RTL of commit 144bfc5 (`make pnr` at commit c19fc1a); nextpnr ran 316 min 58 s and finished.

| Resource | Used | Device | Share |
|---|---|---|---|
| LUT cells (TRELLIS_COMB) | 62,257 | 83,640 | 74% |
| Flip-flops (TRELLIS_FF) | 52,997 | 83,640 | 63% |
| LUT RAM write ports (TRELLIS_RAMW) | 1,001 | 10,455 | 10% |
| Block RAM (DP16KD) | 166 | 208 | 80% |
| Multipliers (MULT18X18D) | 0 | 156 | 0% |
| I/O (TRELLIS_IO) | 173 | 365 | 47% |
| PLL (EHXPLLL) | 1 | 4 | 25% |

| Clock | Achieved (MHz) | Target (MHz) | Setup |
|---|---|---|---|
| core_clk | 82.48 | 93.76 | FAILED |
| phy0_rxc | 163.00 | 125.00 | met |
| phy1_rxc | 139.76 | 125.00 | met |
| phy2_rxc | 129.72 | 125.00 | met |
| phy3_rxc | 145.45 | 125.00 | met |
| ref_clk | 198.93 | 25.00 | met |
| sdram_clk | 120.24 | 125.00 | FAILED |
| tx_clk | 144.13 | 125.00 | met |

Hold violations reported by nextpnr: 0.
Bitstream: packs (ecppack --compress).

Worst path of each clock (setup):

```
ref_clk: 5.03 ns (1.48 logic, 3.55 routing)
  from u_shell.u_clock_reset.hit_TRELLIS_FF_Q_2 (49, 9)
  to   u_shell.u_clock_reset.group_state_TRELLIS_FF_Q_1 (51, 5)
  longest net u_shell.u_clock_reset.group_pending_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_B_C[0] 0.89 ns (49, 9) -> (49, 9)
phy1_rxc: 7.16 ns (1.40 logic, 5.75 routing)
  from u_shell.port[1].u_mac_port.u_rx_reset.reset_out_TRELLIS_FF_Q (40, 13)
  to   u_shell.port[1].u_mac_port.u_receive.fifo_data_TRELLIS_FF_Q_9 (36, 29)
  longest net u_shell.port[1].u_mac_port.rx_reset 2.59 ns (40, 13) -> (23, 49)
phy3_rxc: 6.88 ns (1.40 logic, 5.47 routing)
  from u_shell.port[3].u_mac_port.u_rx_reset.reset_out_TRELLIS_FF_Q (33, 25)
  to   u_shell.port[3].u_mac_port.u_receive.fifo_data_TRELLIS_FF_Q_9 (9, 73)
  longest net u_shell.port[3].u_mac_port.rx_reset 3.21 ns (33, 25) -> (7, 67)
phy2_rxc: 7.71 ns (1.40 logic, 6.31 routing)
  from u_shell.port[2].u_mac_port.u_rx_reset.reset_out_TRELLIS_FF_Q (50, 28)
  to   u_shell.port[2].u_mac_port.u_receive.fifo_data_TRELLIS_FF_Q_4 (20, 86)
  longest net u_shell.port[2].u_mac_port.rx_reset 3.73 ns (50, 28) -> (14, 74)
sdram_clk: 8.32 ns (0.68 logic, 7.64 routing)
  from u_shell.u_controller_reset_copy.reset_out_TRELLIS_FF_Q (55, 5)
  to   u_shell.u_sdram.channel0.dq_pin[5].buffer$IOL (126, 50)
  longest net u_shell.controller_reset 5.80 ns (55, 5) -> (124, 71)
phy0_rxc: 6.13 ns (0.94 logic, 5.20 routing)
  from u_shell.port[0].u_mac_port.peak_rx_TRELLIS_FF_Q_11 (46, 48)
  to   u_shell.port[0].u_mac_port.peak_rx_TRELLIS_FF_Q_6 (43, 51)
  longest net u_shell.port[0].u_mac_port.peak_rx[13] 2.14 ns (46, 48) -> (29, 33)
tx_clk: 6.94 ns (0.94 logic, 6.00 routing)
  from u_shell.port[2].u_tx_reset_copy.reset_out_TRELLIS_FF_Q (47, 12)
  to   u_shell.port[2].u_mac_port.u_transmit.reply_prefix_TRELLIS_FF_Q_14 (35, 39)
  longest net u_shell.port[2].port_tx_reset 2.62 ns (47, 12) -> (36, 51)
core_clk: 12.12 ns (1.66 logic, 10.47 routing)
  from core.u_core.flush.hold_TRELLIS_FF_Q (54, 32)
  to   core.u_core.switch.slot_head_TRELLIS_FF_Q_1204 (38, 60)
  longest net core.u_core.flush_busy 4.00 ns (54, 32) -> (25, 88)
```

Problems found by the timing check:

- clock $glbnet$core_clk reaches 82.48 MHz of 93.76 MHz
- clock $glbnet$sdram_clk reaches 120.24 MHz of 125.00 MHz

Failing setup endpoints by unit (`scripts/path_report.py`; slack without the endpoint's setup time):

```
== core_clk: period 10.67 ns, worst slack -1.46 ns, 632 failing endpoints
      631   -1.46  core.u_core.switch
                   core.u_core.switch.slot_head_TRELLIS_FF_Q_1172.CE <- core.u_core.switch.slot_head_TRELLIS_FF_Q_CE_LUT4_Z
        1   -0.09  core.u_core.g_port[0]
                   core.u_core.g_port[0].parser.output_slice.spare_data_TRELLIS_FF_Q_66.CE <- core.u_core.g_port[0].parser.stage_valid[3]_LUT4_C
== phy0_rxc: period 8.00 ns, worst slack 1.86 ns, 0 failing endpoints
== phy1_rxc: period 8.00 ns, worst slack 0.98 ns, 0 failing endpoints
== phy2_rxc: period 8.00 ns, worst slack 0.58 ns, 0 failing endpoints
== phy3_rxc: period 8.00 ns, worst slack 1.15 ns, 0 failing endpoints
== ref_clk: period 40.00 ns, worst slack 34.97 ns, 0 failing endpoints
== sdram_clk: period 8.00 ns, worst slack -0.22 ns, 7 failing endpoints
        7   -0.22  u_shell.u_sdram.channel0
                   u_shell.u_sdram.channel0.dq_pin[4].buffer$IOL.TSDATA0 <- u_shell.u_sdram.channel0.dq_pin[0].tristate_q_TRELLIS_FF_Q_DI_LUT4_Z
== tx_clk: period 8.00 ns, worst slack 1.06 ns, 0 failing endpoints
```

## Reading

`make pnr` at commit c19fc1a on the netlists of `make synth` at that commit, whose RTL is that of commit 144bfc5:
registered arbiter ready, registered SDRAM lockstep issue, drain buffers read on every cycle through the block
RAM output register. Static placer with parallel refinement on three threads, seed 1, nothing bound, router1.
Placement took 15 minutes and routing 5 hours 2 minutes (router1 18,050 s), with up to four other place and
route jobs on the machine for most of that time (`runs/pnr_full_size.md`, seventh series). The placement picture is
`runs/placement_a.png`.

| Clock (MHz) | Netlist of 9d5a55f | Netlist of ef6864a | RTL of 144bfc5 | Target |
|---|---|---|---|---|
| core_clk | 77.75 | 64.69 | 82.48 | 93.75 |
| sdram_clk | 97.30 | 87.02 | 120.24 | 125 |
| tx_clk | 114.23 | 134.54 | 144.13 | 125 |
| phy0_rxc to phy3_rxc | 151.81 to 167.31 | 148.74 to 191.28 | 129.72 to 163.00 | 125 |
| Failing setup endpoints, core / sdram / tx | 957 / 94 / 33 | 3,689 / 596 / 0 | 632 / 7 / 0 | |

The registered arbiter ready and lockstep issue removed the failing paths of the run before: no arbiter-to-cache
or channel-to-lockstep path is among the failing endpoints. What is left:

- core_clk (-1.46 ns): 631 of the 632 failing endpoints are clock enables of the crossbar's `slot_head`
  registers, driven from `flush.hold` through `flush_busy`, a single net that crosses the die to every
  crossbar group (4.00 ns on its longest branch). A registered copy of the flush state per crossbar group would
  take this net apart; the flush protocol then sees the hold one cycle later, which has to be argued and
  tested before the change.
- sdram_clk (-0.22 ns before setup, 8.32 ns against 8.00 ns in nextpnr's report): seven tristate inputs
  (`TSDATA0`) of channel 0's DQ I/O registers on the right edge, driven by the LUT that also computes the next
  state of `dq_pin[0].tristate_q`. One input of that LUT is the controller reset copy at (55, 5), whose net
  takes 5.80 ns to reach the pins. A reset copy per channel placed beside its pins, or a flip-flop straight into
  the tristate input, would shorten the path.

The first version of `scripts/path_report.py` left I/O registers out of its endpoints and reported sdram_clk with
no failing endpoint (worst slack +0.03 ns) while nextpnr's own worst path failed; it now counts IOLOGIC and
SIOLOGIC cells, and the table above comes from the corrected script.

Hold is met with no violation and the bitstream packs. Only seed 1 was run.
