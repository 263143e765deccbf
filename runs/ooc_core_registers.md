# Out-of-context timing of the core registers

The core registers keep the 56 core counters (hits, misses and guard evictions of every partition, rows and
parser discards of every port) in a counter bank of two DP16KD, updated by one adder that visits the counters in
turn (commit 88acc27). The block was placed and routed alone at 125 MHz, a third above the 93.75 MHz core
clock, on two seeds.

```
yosys -p "read_slang rtl/common/preagg_pkg.sv rtl/common/sdp_ram.sv rtl/common/reset_copy.sv \
  rtl/common/counter_bank.sv rtl/core/core_registers.sv --top core_registers -G VARIANT=2; \
  synth_ecp5 -nowidelut -top core_registers -json regs.json"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 125 --placer static --seed 1 \
  --json regs.json --report report_s1.json
```

| | Counters in flip-flops (commit 3ed9ee4) | Counter bank (commit 88acc27) |
|---|---|---|
| LUT4 / CCU2C / FF / DP16KD after synthesis | 1,902 / 896 / 2,133 / 0 | 897 / 246 / 722 / 2 |
| Slice LUTs after packing (TRELLIS_COMB) | | 1,627 |
| fmax, seed 1 / 2 | | 135.72 / 136.22 MHz |

Both seeds pass. The worst path on both starts at the scan copy's block RAM output, which is not registered in
the RAM (4.10 ns clock to output), and runs through the 32-bit adder of the visit into the sum register:

```
Info:   clk-to-q  4.10  4.10 Source bank.block.scan_copy.memory.0.0.DOA3
Info:    routing  0.70  4.80 Net bank.stored[3] (64,46) -> (64,48)
Info:      logic  0.35  6.17 Source bank.taken_CCU2C_A1_S1_CCU2C_S1_1$CCU2_COMB1.FCO
Info: 5.71 ns logic, 1.66 ns routing
Info: Max frequency for clock 'clk': 135.72 MHz (PASS at 125.00 MHz)
```

Out of context nextpnr does not time paths that start or end at the block's ports, so the event inputs from the
partitions and the register request are not covered here. Should the path fail at full size, the block
RAM output register (`REGMODE`) can take the RAM's output delay off it at the cost of one more cycle in the visit.
