# Golden image with the MAC ports held together

The golden image places the shell in its three regions with the static placer, and its sites fix the shell of
A and B. On the netlist with the registered read data valid (DR-48, branch `goldenmac`) it met timing on none of
four seeds. On the main-line netlist it met on seeds 1 and 2 and failed on seed 3 (Golden image with the
registered read data valid). The MAC ports are the cause. The analytic stage of the static placer does not see
the regions. Its strict legaliser then moves each cell into its region by searching a square around the cell's
analytic position, and takes the row at random within the square, so a MAC cell that the analytic stage left
far east of the MAC region (x 0 to 36) is placed many rows from its port. Before legalisation nothing held the
ports but their pins, and the pins of ports 0 and 1 (rows 26 to 44) and of ports 2 and 3 (rows 47 to 65)
interleave. Which port spread depended on the netlist and the seed. On seed 1 the middle 90% of port 3's
transmit logic spans rows 28 to 92, against 63 to 78 on seed 2 of the main line, and tx_clk fails inside it
(base_dr48_s1):

```
Info:    routing  2.17  3.45 Net u_shell.port[3].u_mac_port.u_transmit.groups[1]_..._C[1] (33,91) -> (33,57)
Info:    routing  1.83  5.47 Net u_shell.port[3].u_mac_port.u_transmit.groups[1]_..._D[1] (33,57) -> (33,25)
Info:    routing  3.11  8.76 Net u_shell.port[3].u_mac_port.u_transmit.groups[1]_..._D[1] (33,25) -> (32,84)
```

`flow/floorplan.py` now does two things for the golden image. It binds the six block RAMs of each MAC port
(frame FIFO, request store, reply store) before placement, in the RAM row inside `shell_mac` nearest its PHY pins (row 46, nearer still, is not part of
`shell_mac`): ports 0 and 1
take the leftmost and rightmost six `shell_mac` sites of row 22 (x 4 to 15 and 24 to 35), and ports 2 and 3 the
same sites of row 70. A bound cell is fixed in the analytic stage, so the RAMs pull each port together before the
legaliser runs. It also splits `shell_mac` at RAM row 46 for the port cells: ports 0 and 1 go to
`shell_mac_north` (rows 0 to 45, 11,480 LUT sites, 58% used) and ports 2 and 3 to `shell_mac_south` (rows 47 to
95, 12,320 LUT sites, 56% used), with the flip-flops that share a slice with their LUT following it. The halves do not hold every port cell:
in all twelve half runs the `rx_reset_request` flip-flops of ports 2 and 3 lie north of row 46 (X42/Y36 on
seed 1), because they follow a LUT of `shell_registers`, and the ARP crossings span rows 3 to 45 (port 0) and 47
to 91 (ports 2 and 3). The other
regions, the placer and the router are unchanged. A and B bind every shell cell to its golden site, so they take
the new port RAM sites with the rest of the shell. The drain frame buffers of A and B use rows 46 and 82 left of
x 37, which the port RAMs do not touch. `make floorplan` lists the port RAM sites and the LUT sites of each
half, and fails when a RAM row has too few sites in `shell_mac`, carries more than two ports or lies outside the
half of its ports. The geometry is given in `doc/floorplan.rst` (Regions).

With the RAMs bound, the analytic stage ends with half the wire length (seed 1: `hpwl: 187013` in base_dr48_s1,
`hpwl: 90611` in ram_dr48_s1) after 485 to 509 iterations instead of 622 to 761, and the wire length after
refinement falls from 217,000 to 243,000 to 159,000 to 169,000. The RAMs alone met on three seeds of four. On
seed 2 a group of port 0's ARP crossing flip-flops and the `arp_pending` register that feeds them lay at rows 84
to 87, in port 2's rows, while every cell they connect to lay between rows 16 and 45, and tx_clk failed through
them (ram_dr48_s2):

```
Info:    routing  3.12  3.51 Net u_shell.port[0].u_mac_port.u_transmit.arp_pending (9,87) -> (19,38)
Info:    routing  1.70  5.39 Net u_shell.port[0].u_mac_port.u_arp_crossing.acknowledge_LUT4_C_Z[1] (19,38) -> (8,27)
Info:    routing  3.14  8.71 Net u_shell.port[0].u_mac_port.u_arp_crossing.request_sync.q_LUT4_C_Z (8,27) -> (8,87)
```

The same group reached rows 83 and 85 in two runs that met (ram_dr48_s4, ram_main_s1). The two halves keep every
port cell in its half, and with them the ARP crossing of port 0 lies between rows 3 and 45 in every run. The
north and south split had been tried without the RAMs and stalled the placer's refinement (Golden image with the
registered read data valid). With the RAMs bound it refines in 20 to 28 iterations, as the single region does
(25 to 33).

## Results

Golden image in the shell regions, static placer, router1, one thread. The registered valid netlist is
`build/flow/synth/top_golden.json` of `make synth` on this branch. The main-line netlist is that of commit
54d235f. The sdram_clk target of the golden image is 131.25 MHz, 5% above its 125 MHz clock, and every other
target is that of `constraints/sabalan.lpf`. Hold was met in every routed run (`scripts/check_timing.py` finds
no hold violation in any log), and no run was stopped. Rows marked "earlier" are runs of Golden image with the
registered read data valid.

| Run | Netlist | Flow | Seed | core_clk | sdram_clk | tx_clk | phy0_rxc | phy1_rxc | phy2_rxc | phy3_rxc | Wall time | Result |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| base_dr48_s1 | registered valid | regions | 1 | 96.13 | 143.25 | 104.62 | 131.96 | 132.86 | 140.71 | 119.52 | 970 s | fails |
| earlier | registered valid | regions | 2 | 114.69 | 145.01 | 130.02 | 93.30 | 170.53 | 144.78 | 156.40 | 330 s | fails |
| base_dr48_s3 | registered valid | regions | 3 | 116.60 | 150.78 | 106.48 | 122.46 | 151.86 | 146.93 | 139.86 | 562 s | fails |
| base_dr48_s4 | registered valid | regions | 4 | 102.32 | 150.58 | 90.50 | 142.27 | 156.15 | 144.20 | 113.70 | 798 s | fails |
| ram_dr48_s1 | registered valid | RAMs bound | 1 | 101.28 | 141.94 | 166.09 | 126.50 | 185.77 | 156.81 | 147.25 | 444 s | meets |
| ram_dr48_s2 | registered valid | RAMs bound | 2 | 109.45 | 124.19 | 114.80 | 129.15 | 168.38 | 156.35 | 167.00 | 357 s | fails |
| ram_dr48_s3 | registered valid | RAMs bound | 3 | 116.35 | 163.43 | 153.44 | 142.98 | 187.58 | 155.86 | 170.30 | 382 s | meets |
| ram_dr48_s4 | registered valid | RAMs bound | 4 | 111.42 | 153.16 | 136.15 | 141.72 | 170.62 | 161.71 | 153.49 | 442 s | meets |
| ram_dr48_s5 | registered valid | RAMs bound | 5 | 113.70 | 162.47 | 152.56 | 139.37 | 163.51 | 150.65 | 133.74 | 391 s | meets |
| half_dr48_s1 | registered valid | RAMs bound, halves | 1 | 113.58 | 160.49 | 138.24 | 137.84 | 158.63 | 153.75 | 174.70 | 310 s | meets |
| half_dr48_s2 | registered valid | RAMs bound, halves | 2 | 111.04 | 157.36 | 163.35 | 127.42 | 169.29 | 154.30 | 166.22 | 330 s | meets |
| half_dr48_s3 | registered valid | RAMs bound, halves | 3 | 114.32 | 151.47 | 166.69 | 138.47 | 167.17 | 156.59 | 179.99 | 338 s | meets |
| half_dr48_s4 | registered valid | RAMs bound, halves | 4 | 115.39 | 160.41 | 164.64 | 141.68 | 171.94 | 149.79 | 179.21 | 303 s | meets |
| half_dr48_s5 | registered valid | RAMs bound, halves | 5 | 110.60 | 156.25 | 160.62 | 135.01 | 151.13 | 159.46 | 169.92 | 372 s | meets |
| half_dr48_s6 | registered valid | RAMs bound, halves | 6 | 115.74 | 162.71 | 158.10 | 170.21 | 162.39 | 163.40 | 177.87 | 418 s | meets |
| half_dr48_s7 | registered valid | RAMs bound, halves | 7 | 116.60 | 144.59 | 172.24 | 140.73 | 167.87 | 160.21 | 142.98 | 389 s | meets |
| half_dr48_s8 | registered valid | RAMs bound, halves | 8 | 115.29 | 156.99 | 172.65 | 149.08 | 160.38 | 159.87 | 175.62 | 386 s | meets |
| earlier | main line | regions | 1 | 113.58 | 140.49 | 153.87 | | | | | 264 s | meets, receive clocks 147.43 to 164.18 |
| earlier | main line | regions | 2 | 112.37 | 148.68 | 147.65 | 158.08 | 136.71 | 144.72 | 154.89 | 322 s | meets |
| earlier | main line | regions | 3 | 92.64 | 134.16 | 98.35 | 110.23 | 103.24 | 112.63 | 140.57 | 15,813 s | fails |
| ram_main_s1 | main line | RAMs bound | 1 | 115.57 | 139.49 | 141.10 | 150.26 | 167.84 | 146.93 | 131.32 | 449 s | meets |
| ram_main_s2 | main line | RAMs bound | 2 | 114.32 | 157.55 | 151.86 | 139.59 | 184.91 | 158.88 | 148.74 | 388 s | meets |
| ram_main_s3 | main line | RAMs bound | 3 | 112.11 | 156.81 | 144.68 | 137.08 | 159.36 | 164.83 | 152.58 | 345 s | meets |
| ram_main_s4 | main line | RAMs bound | 4 | 112.68 | 148.57 | 166.78 | 143.97 | 173.37 | 156.94 | 144.99 | 349 s | meets |
| half_main_s1 | main line | RAMs bound, halves | 1 | 110.56 | 151.70 | 155.06 | 138.43 | 169.81 | 167.25 | 158.28 | 337 s | meets |
| half_main_s2 | main line | RAMs bound, halves | 2 | 118.16 | 135.83 | 170.15 | 143.14 | 183.35 | 155.04 | 136.99 | 327 s | meets |
| half_main_s3 | main line | RAMs bound, halves | 3 | 116.21 | 149.75 | 157.98 | 133.92 | 164.20 | 159.67 | 163.29 | 355 s | meets |
| half_main_s4 | main line | RAMs bound, halves | 4 | 113.06 | 142.41 | 160.26 | 163.16 | 173.94 | 160.82 | 152.72 | 322 s | meets |

The committed flow is "RAMs bound, halves". It met on seeds 1 to 8 of the registered valid netlist and 1 to 4 of
the main line. Its smallest margins are phy0_rxc 127.42 MHz on seed 2 of the registered valid netlist (port 0's
peak receive count, whose register and compare chain lie 31 rows apart) and sdram_clk 135.83 MHz on seed 2 of
the main line. The main-line run on seed 3, which had 20,555 arcs left after 153 minutes, finished later and
failed five clocks. Every run of this record but that one finished in under 17 minutes, and those with the RAMs
bound in under 8.

Rows of the middle 90% of the transmit logic of ports 1 and 3, and the widest of the receive, transmit, frame
FIFO and request store units of any port (`scripts/port_span.py`):

| Runs | Port 1 `u_transmit` | Port 3 `u_transmit` | Widest unit |
|---|---|---|---|
| base_dr48_s1 | 3 to 64 | 28 to 92 | port 3 `u_transmit`, 64 rows |
| base_dr48_s3 | 20 to 35 | 43 to 93 | port 3 `u_transmit`, 50 rows |
| base_dr48_s4 | 3 to 65 | 25 to 92 | port 3 `u_transmit`, 67 rows |
| ram_dr48_s1 to s4 | 15 to 33 | 69 to 86 | port 0 `u_receive`, 30 or 31 rows |
| half_dr48_s1 to s8 | 8 to 33 | 59 to 79 | `u_receive` of port 0, 2 or 3, 30 to 33 rows |
| half_main_s1 to s4 | 7 to 27 | 61 to 80 | port 2 `u_receive`, 32 to 35 rows |

## Other attempts

Binding the register block's two RAMs and the SDRAM write buffer's two RAMs as well, at the sites the legaliser
gives them (x 40 and 42 of row 46, and rows 22 and 46 at x 120), with the port RAMs bound and no halves, mended
sdram_clk on seed 2 but not tx_clk, which failed through port 0's ARP crossing at rows 86 and 87 on seeds 2 and 4,
and it cost tx_clk 20 to 35 MHz on seeds 1 and 3. It was not kept. The halves were first run from a copy of the
floorplan that steered only the port cells and left 41 flip-flops that follow a port LUT in the whole MAC region.
Both runs met and were repeated with the committed floorplan.

| Run | Seed | core_clk | sdram_clk | tx_clk | phy0_rxc | phy1_rxc | phy2_rxc | phy3_rxc | Wall time | Result |
|---|---|---|---|---|---|---|---|---|---|---|
| allram_dr48_s1 | 1 | 102.93 | 153.12 | 130.74 | 131.89 | 161.68 | 151.84 | 158.98 | 390 s | meets |
| allram_dr48_s2 | 2 | 115.71 | 141.70 | 118.08 | 139.16 | 169.41 | 160.59 | 147.34 | 369 s | fails |
| allram_dr48_s3 | 3 | 115.22 | 146.76 | 133.30 | 142.29 | 161.89 | 156.35 | 150.42 | 384 s | meets |
| allram_dr48_s4 | 4 | 115.92 | 137.93 | 106.54 | 139.39 | 173.28 | 152.21 | 146.03 | 359 s | fails |
| split_dr48_s1 | 1 | 110.78 | 152.02 | 163.24 | 139.70 | 158.28 | 147.84 | 153.73 | 372 s | meets |
| split_dr48_s2 | 2 | 113.26 | 144.28 | 170.04 | 152.04 | 160.88 | 166.61 | 175.65 | 374 s | meets |

All runs used the registered valid netlist.

## Commands

```
make synth
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --lpf constraints/sabalan.lpf --pre-pack flow/constant_inputs.py \
    --placer static --router router1 --seed $seed --threads 1 --json $netlist \
    --pre-place flow/floorplan.py --write $run/routed.json --report $run/report.json --detailed-timing-report \
    -l $run/pnr.log
python3 scripts/check_timing.py --lpf constraints/sabalan.lpf $run
python3 scripts/port_span.py --max-span 32 $run/routed.json
make lint constraints floorplan
```

The runs named base used `flow/floorplan.py` of commit de407b2, the runs named ram that of commit c25995f and the
runs named half that of commit e67082c. Four runs went side by side, beside other place and route jobs on the
machine, so the wall times include that load.

| Check | Result |
|---|---|
| `make lint constraints floorplan` | 9 lint checks, constraints and floorplan passed |
| `make floorplan` with three ports in RAM row 22 | `regions: 3 MAC ports in RAM row 22, at most two fit` |
| `make floorplan` with port 1 in RAM row 46 | `regions: RAM row 46 has 0 sites in shell_mac, 6 needed by the MAC ports` |
| `make floorplan` with the north half ending at row 21 | `regions: RAM row 22 of MAC port 0 lies in 0 MAC region halves` |
| `flow/floorplan.py` expecting five RAMs a port | `floorplan: expected 5 RAMs in each of 4 MAC ports, found [6, 6, 6, 6]`, nextpnr stops |
| `port_span.py --max-span 32` on base_dr48_s1, s3 and s4 | fails, 5, 2 and 5 units wider than 32 rows |
| `port_span.py --max-span 32` on the ram and half runs | passes, except half_dr48_s5 (port 3 `u_receive`, 33 rows) and half_main_s3 and s4 (port 2 `u_receive`, 35 and 34 rows), which meet timing |

The 32-row limit of `port_span.py` does not separate failing runs from held ones. It passes on ram_dr48_s2,
which failed tx_clk and sdram_clk through port 0's ARP crossing, because the middle 90% of a unit ignores a small
far group and the crossing was not among the units. The script now covers the ARP crossing and fails on a port or
unit without cells, but it is a reading aid, no flow target runs it, and its far-cell counts have no limit.

## Not checked

A and B were not placed on a golden shell of this flow, so their timing with the new shell sites is not known,
and `make release` was not run. The runs were routed with `--threads 1`. Seeds 1 and 2 with the halves were
made from a working tree at commit c25995f holding the change that became commit e67082c, and both were routed
again from the committed flow with the two threads of the release flow: every clock gave the same figure and
seed 1 the same site for all 36,639 shell cells. No script checks the 131.25 MHz sdram_clk margin of the golden
image; the constraint file and `scripts/check_timing.py` use 125 MHz. The shell placement, I/O register and crossing checks of the release were not run on these images.
Why the legaliser left port 0's ARP crossing flip-flops so far from their port when the MAC region was whole was
not found. The halves hold them in the north, but the cause may show again inside a half.

## Golden image of the release flow on the committed floorplan

Commit bd62c28 (the merge of this floorplan with the drain changes of the main line; the shell netlist is the
registered read valid one) was run as `make release` runs the golden image: seed 1 in the shell regions with two
threads, its shell list taken with `scripts/shell_cells.py`, and seeds 2 to 4 with every shell cell bound to the
seed-1 sites through `flow/lock_shell.py` (one thread). Seed 2 was also run in the regions.

| Seed | Placement | core_clk | sdram_clk | tx_clk | rx clocks | Wall time |
|---|---|---|---|---|---|---|
| 1 | regions, two threads | 113.58 | 160.49 | 138.24 | 137.84 to 174.70 | 396 s |
| 2 | regions, two threads | 111.04 | 157.36 | 163.35 | 127.42 to 169.29 | 404 s |
| 2 | bound to seed 1 | 112.97 | 147.04 | 138.20 | 137.46 to 173.76 | 216 s |
| 3 | bound to seed 1 | 113.20 | 149.54 | 140.61 | 136.61 to 178.73 | 214 s |
| 4 | bound to seed 1 | 112.63 | 146.99 | 138.72 | 137.34 to 175.13 | 220 s |

Every clock and hold meets on every run (`scripts/check_timing.py`), and sdram_clk keeps the shell's 5% margin
(131.25 MHz) on each. `scripts/check_shell_placement.py` finds all 36,639 shell cells of seeds 2 to 4 on their
seed-1 sites. On seed 1 the routed I/O register check finds 284 of 284 registers in their I/O cells with the
expected settings, and the routed crossing check passes 2,375 crossings in 31 clock pairs with no problem. The
planted faults of those two checks were not run on this image, and `make release` itself was not run.
