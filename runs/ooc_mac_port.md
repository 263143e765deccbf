# Out-of-context timing of the MAC port

One `mac_port` was placed and routed alone on the LFE5U-85F (grade 8, CABGA756). The receive and transmit clocks
run at 125 MHz in the card and were constrained to 167 MHz, a third faster, to leave room for the routing of the
full image. The core clock side was constrained to 125 MHz, a third above 93.75 MHz. Every clock met its target
on three seeds with the first complete netlist, and meets it on seed 1 with the netlist of commit bbd7b39, whose
status counters are held in LUT RAM (see "Counters in LUT RAM"). No run has a hold violation. Yosys 0.69 and
nextpnr-ecp5 0.11.1 were used.

```
yosys -p "read_slang -v /usr/local/share/yosys/ecp5/cells_bb.v <sources> <wrapper>; \
  synth_ecp5 -nowidelut -top mac_port_ooc -json build/mac/mac.json"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 167 --placer static --threads 1 \
  --json build/mac/mac.json --pre-pack build/mac/clocks.py --seed 1 --report build/mac/report_1.json
```

The sources are rtl/common/sync_bits.sv, reset_sync.sv, reset_sync_full.sv, sdp_ram.sv, async_fifo.sv,
counter_bank.sv and rtl/shell/shell_pkg.sv, mac_handshake.sv, rgmii_receive.sv, rgmii_transmit.sv,
rx_frame_fifo.sv, mac_receive.sv, mac_request_store.sv, mac_transmit.sv, port_registers.sv and mac_port.sv
(counter_bank.sv from commit bbd7b39 on). `--threads 1` was given from that commit on. The pre-pack script sets `phy_rxc` and `tx_clk` to 167 MHz
and `core_clk` to 125 MHz.

nextpnr refuses IOLOGIC cells (IDDRX1F, ODDRX1F, DELAYG) on a port that is not a pin-constrained PIO, and in
out-of-context mode no port becomes one. The unit was therefore wrapped (the wrapper is kept out of the
repository) with a TRELLIS_IO, LOC and LVCMOS25 on each of the 11 RGMII data and control pins in bank 7. RXC stays
a top-level port, so that it is timed as an ideal clock like `tx_clk` and `core_clk`. Had it entered through a
PIO, out-of-context mode routes it on general wiring, which gave 1 ns of skew and 34 hold violations. The plain
`synth_ecp5 -top mac_port` run without the wrapper gives the same counts within ten LUTs (2,383 LUT4).

## Results

The first complete netlist gave:

| Seed | rx_clk (167 MHz) | tx_clk (167 MHz) | core_clk (125 MHz) | Hold violations |
|---|---|---|---|---|
| 1 | 191.1 MHz | 181.5 MHz | 197.0 MHz | 0 |
| 2 | 191.0 MHz | 185.8 MHz | 195.7 MHz | 0 |
| 3 | 188.8 MHz | 185.4 MHz | 193.8 MHz | 0 |

| Resource | Used |
|---|---|
| LUT4 after synthesis | 2,376 |
| CCU2C after synthesis | 385 |
| TRELLIS_COMB after packing | 3,604 |
| TRELLIS_FF | 3,416 |
| DP16KD | 6 |
| TRELLIS_DPR16X4 (distributed RAM) | 30 |
| IOLOGIC | 11 |

| Part, synthesized alone | LUT4 | CCU2C | FF | DP16KD |
|---|---|---|---|---|
| mac_receive | 585 | 158 | 527 | 0 |
| mac_transmit | 987 | 98 | 717 | 1 |
| rx_frame_fifo | 191 | 53 | 311 | 4 |
| mac_request_store | 64 | 27 | 75 | 1 |

The worst path in each clock now starts at a block RAM output, whose clock-to-output is 4.26 ns without the
output register, and ends in the first fabric register:

```
Info:   clk-to-q  4.26  4.26 Source u_port.u_transmit.u_reply.memory.0.0.DOB7
Info:    routing  0.95  5.21 Net u_port.u_transmit.u_reply.memory.0.0_DOB7[1] (40,22) -> (38,23)
Info:      logic  0.18  5.39 Source u_port.u_transmit.u_reply.read_data_LUT4_Z.F
Info:      setup  0.00  5.51 Source u_port.u_transmit.reply_byte_TRELLIS_FF_Q_7.DI
Info: Max frequency for clock  'phy_rxc': 191.09 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock   'tx_clk': 181.49 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock 'core_clk': 197.01 MHz (PASS at 125.00 MHz)
```

The same holds in rx_clk (request store to its output register, 5.23 ns) and core_clk (frame FIFO to `rx_data`,
5.08 ns). The longest reported path between two clocks is 1.48 ns (a held configuration word into its copy in
tx_clk), well inside the 6 ns period.

## Counters in LUT RAM

The twelve status counters were 384 flip-flops with a 12:1 multiplexer for the incrementer and another for
`status_word`. From commit bbd7b39 they are a `counter_bank` in `port_registers`, two 16 × 32 LUT RAM copies
(one read by the incrementer, one by `status_select`) written by the same incrementer, with one pending bit per
counter. The wrapper was written again for these runs with the pins of port 0 in `constraints/sabalan.lpf`, and
both netlists below went through the same commands, seed 1.

| Netlist | rx_clk (167 MHz) | tx_clk (167 MHz) | core_clk (125 MHz) | Hold violations |
|---|---|---|---|---|
| commit 3ed9ee4, counters in flip-flops | 187.6 MHz | 192.8 MHz | 188.7 MHz | 0 |
| commit bbd7b39, counters in LUT RAM | 177.0 MHz | 195.6 MHz | 185.9 MHz | 0 |

| Resource | 3ed9ee4 | bbd7b39 |
|---|---|---|
| LUT4 after synthesis | 2,634 | 2,051 |
| CCU2C after synthesis | 385 | 385 |
| TRELLIS_COMB after packing | 3,862 | 3,375 |
| TRELLIS_FF | 3,714 | 3,403 |
| TRELLIS_DPR16X4 (TRELLIS_RAMW after packing) | 30 | 46 |
| DP16KD | 6 | 6 |
| Half-perimeter wire of the port's nets (`scripts/net_wire.py ... u_port`) | 19,808 | 18,011 |

No counter path is the worst of its clock. The worst core_clk path of bbd7b39 runs in the frame FIFO's read
control, and rx_clk, whose logic the change does not touch, lost 10 MHz to a different placement of the request
FIFO:

```
Info:   clk-to-q  0.40  0.40 Source u_port.u_frame_fifo.read_valid_TRELLIS_FF_Q.Q
Info:      setup  0.00  5.38 Source u_port.u_frame_fifo.read_address_TRELLIS_FF_Q.CE
Info:   clk-to-q  0.40  0.40 Source u_port.u_request_fifo.write_ready_TRELLIS_FF_Q.Q
Info:      setup  0.00  5.65 Source u_port.u_request_fifo.write_ready_TRELLIS_FF_Q.DI
Info: Max frequency for clock  'phy_rxc': 176.99 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock   'tx_clk': 195.62 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock 'core_clk': 185.87 MHz (PASS at 125.00 MHz)
```

The nets named after the counters, the incrementer slot and `status_word` carried about 1,680 units of wire in
3ed9ee4 and those of the bank about 390 in bbd7b39.

## Fixes

The first complete version missed 167 MHz in both fast clocks. In receive, the framing logic ran from the IDDRX1F
outputs at the pad through five LUT levels, and every header field was found by an 11-bit compare of the byte
index. In transmit, the frame choice, the payload length mux and the frame length compare formed one path, and
the header byte mux read the reply RAM output in the same cycle.

| Version | rx_clk | tx_clk | core_clk |
|---|---|---|---|
| first complete version | 156.2 MHz | 127.1 MHz | 166.3 MHz |
| IDDRX1F outputs registered, transmit setup cycle, descriptor registered | 154.9 MHz | 136.6 MHz | 163.5 MHz |
| one-hot byte position, header looked up a cycle ahead | 183.4 MHz | 135.2 MHz | 196.2 MHz |
| reply RAM output registered | 170.8 MHz | 143.2 MHz | 194.1 MHz |
| frame choice registered, FCS compare registered | 176.8 MHz | 158.1 MHz | 195.0 MHz |
| header looked up in two registered steps | 186.9 MHz | 185.4 MHz | 195.8 MHz |
| one counter incrementer found by priority | 166.3 MHz | 185.6 MHz | 112.2 MHz |
| counters visited in turn, Gray decode as a parity tree | 184.4 MHz | 186.5 MHz | 191.4 MHz |
| IPv4 header checksum summed one registered word a cycle (final, seed 1) | 191.1 MHz | 181.5 MHz | 197.0 MHz |

The receive MAC now keeps a one-hot shift register of the byte position, so each header field loads on one flop
bit. The transmit MAC picks the next frame in the last idle cycle and latches its fields in a setup cycle taken
from the gap, which keeps the gap at 12 bytes. Header bytes are looked up two positions ahead, first within each
group of eight positions and then across groups.

Three later changes cut LUTs. The IPv4 and UDP checksums are kept as one's complement sums whose carry goes back in
on the next cycle, which removed the wide accumulators and their fold stages. The twelve status counters share one
incrementer. Found by a priority encoder it failed in core_clk (112 MHz), so it now visits the counters in turn,
reading one and writing it back a cycle later. The Gray-to-binary decode had been written as a chain and mapped as
ten LUT levels, which cost rx_clk 20 MHz until it was written as a parity per bit. The transmit IPv4 checksum adds
one word per preamble cycle.

## Open and unchecked

The first netlist took 3,604 LUT cells and that of commit bbd7b39 takes 3,375, with 6 block RAMs, against the
planned 2,600 LUTs and 4 RAMs per port. The two extra RAMs hold a whole control request in rx_clk until its FCS
is known, and a whole reply in tx_clk before it is sent. Four ports need about 3,000 LUTs and 8 RAMs more than
the architecture plans.

nextpnr does not time the RGMII pins, so the input and output budget rests on assumed figures. The clock
insertion delay from the PCLK pin, which sets the DELAYG value, is not known from these runs. Paths between the
clocks were read from the report only for the worst pair in each direction, and the descriptor RAM, written in
rx_clk and read in core_clk, has no timing arc in the report.

The netlist of commit bbd7b39 was placed and routed on seed 1 only.
