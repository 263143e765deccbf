# Golden image with the registered read data valid

DR-48 proposes that `mem_read_data_valid` leave the shell from a flip-flop: one register cleared by
`memory_reset`, `core_sdram_reset` or the next value of `core_sdram_reset`, with `sdram_reset` registered once
more in sdram_clk before both take it. The change was built with its proof on the real `shell` and
`clock_reset` (three planted faults caught), the boundary list, the testbench suites (golden 2, A 32, B 32
passed) and the unit benches (19 passed), and was read before merging (findings DR-71 to DR-74, all low, with
their fixes). It is kept on the branch `dr48` and is not in the main line, because the golden image of the
release flow did not close with it.

The one changed register remaps LUTs across the whole shell netlist (12,191 to 12,229 LUT4, +232 in
`port[3].u_mac_port`), so the golden placement changes everywhere. Golden image in the shell regions, static
placer, router1, netlist of `make synth`:

| Shell netlist | Seed | core_clk | sdram_clk | tx_clk | rx clocks | Wall time |
|---|---|---|---|---|---|---|
| main line (54d235f) | 1 | 113.58 | 140.49 | 153.87 | 147.43 to 164.18 | 264 s |
| main line | 2 | 112.37 | 148.68 | 147.65 | 136.71 to 158.08 | 322 s |
| main line | 3 | | | | | unfinished, 20,555 arcs left after 153 min of router1 |
| registered valid | 1 | 96.13 | 143.25 | 104.62 | 119.52 to 140.71 | 772 s |
| registered valid | 2 | 114.69 | 145.01 | 130.02 | 93.30 to 170.53 | 330 s |

On seed 1 the transmit logic of ports 1 and 3 spreads over the MAC region's height (the middle 90% of port 3's
`u_transmit` cells span rows 28 to 92, against 64 to 79 on the main-line netlist), and tx_clk fails in it:

```
Info:    routing  2.17  3.45 Net u_shell.port[3].u_mac_port.u_transmit.groups[1]_..._C[1] (33,91) -> (33,57)
Info:    routing  1.83  5.47 Net u_shell.port[3].u_mac_port.u_transmit.groups[1]_..._D[1] (33,57) -> (33,25)
Info:    routing  3.11  8.76 Net u_shell.port[3].u_mac_port.u_transmit.groups[1]_..._D[1] (33,25) -> (32,84)
```

On seed 2 one LUT of port 0's request store lands at (25,80), 40 rows from the rest of its port, and phy0_rxc
fails through it. The static placer's analytic stage does not see the regions, and the legaliser moves each
shell cell into the one MAC region at its own row, so a port whose cells were spread out before legalisation
stays spread. Two ways of holding the ports together were tried on this netlist and stopped:

| Attempt | Result |
|---|---|
| MAC region split into a north half (ports 0 and 1, rows 0 to 57) and a south half (ports 2 and 3, rows 35 to 95), seeds 1 and 2 | strict legaliser passed, simulated annealing refinement made 1 and 5 iterations in 30 minutes (the plain run makes 7 in about 2), stopped |
| the same with `--parallel-refine` | identical log, the option does not change the static placer's refinement |
| HeAP placer, one MAC region, seeds 1 and 2 | no output from the main analytical placer after 17 minutes, stopped |

The main-line netlist met on seeds 1 and 2 and the golden image on seed 3 had not finished routing after 153
minutes, so its placement of the MAC ports is not known to be robust either. Until the MAC ports are held
together by the flow, any change to the shell netlist can lose the golden image's timing, and DR-48 stays a
proposal.

## Not run

The registered valid was not placed in A or B, so the timing of its new path inside the shell is not known. The
four-state run, the netlist smoke test and the mutation table were not run on it.
