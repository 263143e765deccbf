# Core region of the locked runs and held data inputs: review runs

These runs back design review DR-49 to DR-60. They read commits 61321ab and 2ed2216, the routed netlist and
report of A on seed 1 from the first locked release series (commit f245fcc, copied before they were read or
edited), and the LFE5U-85F in the CABGA756 package as nextpnr-ecp5 0.11.1 describes it. No full-size placement
was run. Yosys 0.69 built the one-register design of the golden check.

## Golden runs on seeds 2 to 4

The golden runs other than the committed seed take `flow/lock_shell.py` as their pre-place script, and it now
calls `bind_partition_rams` unless `CORE_REGION` is 0. The stand-in core has no partition. The script was run
as a pre-place script on a one-register design with an empty shell list, which is what it meets in those runs
once the lock itself has passed:

```
lock_shell: 0 of 0 shell cells locked (all), 0 constant LUTs not needed
RuntimeError: core_floorplan: expected 8 RAMs in each of 16 partitions, found [0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0]
ERROR: Error occurred while executing Python script flow/lock_shell.py
```

nextpnr exited with status 125 and wrote no netlist, so each of those runs stops before placement (DR-49).

## Sites of the core region

A script given to `nextpnr-ecp5 --run` counted the sites of each type with the region tests of
`flow/core_floorplan.py`, marked those that the shell holds (the shell cells and chain end cells of routed A,
36,418 sites, which are the golden sites), and called `bind_partition_rams` with 128 stand-in partition RAMs
of the netlist names.

| Sites | Closed (MAC, SDRAM) | Core region | Left of x 37, outside the MAC region | Held by the shell in the core region |
|---|---|---|---|---|
| LUT (TRELLIS_COMB) | 31,680 | 51,960 | - | 1,596 |
| Flip-flop | 31,680 | 51,960 | - | 1,738 |
| LUT RAM write (TRELLIS_RAMW) | 3,960 | 6,495 | - | 13 |
| Block RAM | 34 | 144 | 30 | 2 |
| Multiplier (MULT18X18D) | 0 | 108 | 48 | 0 |

```
core_floorplan: partitions 0 to 3 in RAM row 22, x 42 to 114
core_floorplan: partitions 4 to 7 in RAM row 46, x 42 to 114
core_floorplan: partitions 8 to 11 in RAM row 70, x 42 to 114
core_floorplan: partitions 12 to 15 in RAM row 82, x 42 to 114
partition RAM sites 128 distinct 128 on shell sites 0
```

After the partitions, 14 RAM sites of the core region (x 37 and 40 in rows 22, 70 and 82, x 116 and 118 in every
row) and the 30 sites left of x 37 remain for the 12 other RAMs of A. Each multiplier row has 36 sites in the core
region and 16 left of x 37. The bel names have the form of the shell list (`X40/Y22/EBR0`), and tile 0/0 holds
no site of the six types.

`make floorplan` counts 170 RAM and 156 multiplier sites outside the shell regions against its limits of 146 and
110. The core region holds 144 and 108 (DR-50).

| Core of A (seed 1, first locked series) | Cells | Free sites in the core region | Fill |
|---|---|---|---|
| LUT cells, carry end cells of core chains and constant drivers included | 40,945 | 50,364 | 81% |
| Flip-flops | 34,817 | 50,222 | 69% |
| LUT RAM write cells | 868 | 6,482 | 13% |
| Block RAMs outside the west pattern | 130 | 142 | 92% |

A used 59,146 of the device's 83,640 LUT sites (71%) with the core free. In that run 10,309 core cells sat in the
regions that are now closed: 6,482 in the SDRAM region (4,573 of them partition logic, 1,401 drain) and 3,827 in
the MAC region (1,016 register bank, 970 crossbar, 748 partition logic). B's figures are of its ninth-series
netlist (59,884 LUT cells, 55,588 flip-flops), about 83% of the LUT sites.

## Cells caught by the core constraint

The cells of routed A were sorted by name and type. Apart from the shell, the core holds 39,587 LUT cells,
34,817 flip-flops, 868 LUT RAM write cells and 140 RAMs by name. The packer adds 2,644 carry cells without a
name, of which 1,288 join shell chains and are bound, and two shared constant drivers (`$PACKER_GND`,
`$PACKER_VCC`), which take only the core region. The west pattern matches the eight drain frame buffers
(`drain.ports[p].buffer.blocks[b].ram`) and the two register bank copies, and the two spill staging RAMs
(`drain.stage.staging`) stay in the core region.

Boundary nets by the region of their shell cell, in distinct bits:

| Shell cell in | Shell to core | Core to shell | Deepest shell cell |
|---|---|---|---|
| shell_mac | 176 | 0 | 9 columns from the edge (`port[0].u_rx_skid.out_data`) |
| shell_sdram | 76 | 104 | 8 columns (`mem_read_data` at x 124) |
| shell_registers | 71 | 117 | - |
| outside the regions | 4 | 5 | - |

The boundary buffer LUT of `read_data_valid_q` sat at X117/Y12, inside the SDRAM region.

## Held data inputs

`scripts/check_crossings.py` on A of the first locked series, before and after the change:

| Check | Commit 215f8c6 | Commit 2ed2216 | With the plant fixed |
|---|---|---|---|
| A, seed 1 | 2,532 crossings, 94 problems (2 launch clocks) | 2,532 crossings, 0 problems | same |
| `--plant mixed` | - | 23 problems | 6 problems |
| `--plant mixed`, third-clock test taken out of `held_mix` | - | 23 problems | 0 problems |
| `make routed-checks-a` with that test taken out | - | passes | `a: planted mixed crossing not reported` |

Every one of the 94 inputs holds two entries in the report, and the net is named by the held clock in all of them
(sdram_clk 92, tx_clk 2). nextpnr writes one entry for each launch clock that reaches an endpoint and names the net
by the launch clock of its first entry. The cone of `drain_length[0]` holds two `handover_length` bits
(sdram_clk) and `send_slot` (tx_clk), and nothing else, so the committed plant, which moved `send_slot`, left
two clocks:

```
plant: core.u_core.drain.ports[0].port.send_slot_TRELLIS_FF_Q clocked by core_clk instead of tx_clk, so the input of core.u_core.drain.ports[0].port.drain_length_TRELLIS_FF_Q mixes three clocks
```

The plant now moves one of the two held value bits:

```
plant: core.u_core.drain.scheduler.handover_length_TRELLIS_FF_Q_59 clocked by core_clk instead of sdram_clk, so the input of core.u_core.drain.ports[0].port.drain_length_TRELLIS_FF_Q takes tx_clk, sdram_clk and core_clk
problem: unlisted crossing: 2 launch clocks reach core.u_core.drain.ports[0].port.drain_length_TRELLIS_FF_Q.DI through core.u_core.drain.ports[0].port.drain_length_TRELLIS_FF_Q_DI, and the report names only sdram_clk
```

In a copy of the routed netlist, the LUT in front of `resend_started` in port 0 took its select from
`drain.scheduler.handover_toggle` (sdram_clk) in place of `send_slot`, and the register's own output on its free
input A. The check passed it:

```
2532 crossings in 32 clock pairs checked, 0 problems
crossing sdram_clk -> tx_clk held data: core.u_core.drain.ports[0].port.resend_started_TRELLIS_FF_Q_DI_LUT4_Z -> core.u_core.drain.ports[0].port.resend_started_TRELLIS_FF_Q.DI via core.u_core.drain.ports[0].port.resend_started_TRELLIS_FF_Q_DI, 1.267-1.596 ns
```

## Not checked

- No placement of A or B with the core region was run, so the fill figures of DR-51 and the product paths of
  DR-52 are not backed by a placement.
- B has no routed netlist with the current RTL, so the held data check and its plant ran on A only.
- The plants change the netlist and leave the report as routed, so an input that takes a third clock still
  shows two launch clocks in the report.
- The edits to the netlist for DR-58 were not routed, and the report of nextpnr for them is inferred.
