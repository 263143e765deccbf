# Out-of-context timing of the combining cache

The combining cache was placed and routed alone on the LFE5U-85F (grade 8, CABGA756) at 125 MHz, a third above
the 93.75 MHz core clock, in both variants. Both meet the target on three placer seeds. Yosys 0.69 and
nextpnr-ecp5 0.11 were used.

```
yosys -p "read_slang -G VARIANT=2 rtl/common/preagg_pkg.sv rtl/common/sdp_ram.sv rtl/core/combining_cache.sv \
  --top combining_cache; synth_ecp5 -nowidelut -top combining_cache -json build/cache/ooc/cache_b.json"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 125 --placer static --seed 1 \
  --json build/cache/ooc/cache_b.json --report build/cache/ooc/report_b_s1.json
```

Variant A was run the same way with `-G VARIANT=1`, and both with `--seed 2` and `--seed 3`.

## Results

| Variant | LUT4 | CCU2C | DPR16X4 | FF | Slice LUTs (TRELLIS_COMB) | DP16KD | MULT18X18D | fmax seed 1 / 2 / 3 |
|---|---|---|---|---|---|---|---|---|
| A | 856 | 121 | 47 | 1,329 | 1,414 | 5 | 0 | 143.0 / 153.5 / 141.3 MHz |
| B | 872 | 162 | 47 | 1,554 | 1,520 | 5 | 5 | 158.3 / 145.1 / 152.4 MHz |

The line RAM maps to five DP16KD in 512 x 36 mode. The eviction queue (eight places of 188 bits) is 47 DPR16X4,
which take 282 of the slice LUTs. Variant B uses five multipliers rather than six: measure squared needs only
three, because the cross product of the two halves of the measure appears twice and is added once, shifted left
by 17. The unit estimate of 22,400 LUTs for 16 caches is 1,400 per cache, so variant A is at the estimate and
variant B is 120 LUTs (9%) above it.

nextpnr reports one worst path per clock. In all six runs it is the hit decision of stage C: from the RAM line
registered in C (or a bypass select) through the tag compare or the guard to `hit`, which drives the synchronous
reset of the L-stage count and low-half registers on a miss. It has six LUT levels, or a carry chain and three
LUTs, and routing is 54 to 75% of its delay. The worst of three seeds in each variant:

```
Variant A, seed 3
Info:   clk-to-q  0.40  0.40 Source c_line_TRELLIS_FF_Q_64.Q
Info:      logic  0.18  3.32 Source c_inflight_hit_LUT4_C_Z_LUT4_Z_1.F
Info:    routing  0.88  4.19 Net c_inflight_hit_LUT4_C_Z[3] (72,45) -> (61,45)
Info:    routing  0.59  5.71 Net hit (61,45) -> (68,45)
Info:      setup  0.29  7.08 Source l_low1_TRELLIS_FF_Q_19.LSR
Info: 1.94 ns logic, 5.14 ns routing
Info: Max frequency for clock 'clk': 141.30 MHz (PASS at 125.00 MHz)

Variant B, seed 2
Info:   clk-to-q  0.40  0.40 Source c_select_h_TRELLIS_FF_Q.Q
Info:    routing  1.22  1.62 Net c_erase_LUT4_A_Z_LUT4_Z_D[2] (62,48) -> (71,45)
Info:      logic  0.18  3.24 Source g_near_LUT4_C_Z_LUT4_Z.F
Info:    routing  0.80  5.77 Net hit (65,48) -> (69,50)
Info:      setup  0.29  6.89 Source l_count_TRELLIS_FF_Q_22.LSR
Info: 1.76 ns logic, 5.13 ns routing
Info: Max frequency for clock 'clk': 145.07 MHz (PASS at 125.00 MHz)
```

The third path, variant B seed 1 (158.3 MHz), runs from a bit of the registered RAM count through the 32-bit
count guard compare, which yosys maps to a carry chain of 17 CCU2C, to the same synchronous reset (6.32 ns,
3.39 ns of it routing).

Out of context nextpnr does not time paths that start or end at the block's ports. A wrapper kept out of the
repository put a flop on every port. Variant A then routed at 152.5 MHz and variant B at 157.4 MHz, and the worst
paths were the same hit paths, so the ready, valid and flush ports are not critical.

## Changes

The first version met the target without a fix. One change was tried to shorten the guard path in variant B,
where the guard flags of H and G and the top bits of the selected line pass through the 180-bit line multiplexer:
H and G got a registered guard flag each, computed from the written line, and the RAM line's flag was computed
beside the multiplexer. It gained nothing across seeds and was taken out.

| Version | Variant | LUT4 | FF | fmax seed 1 / 2 / 3 |
|---|---|---|---|---|
| first version | A | 852 | 1,329 | 153.6 / 152.2 / not run |
| first version | B | 876 | 1,554 | 147.3 / 134.3 / 149.7 |
| registered guard flags for H and G | A | 856 | 1,329 | 144.3 / 135.5 / not run |
| registered guard flags for H and G | B | 885 | 1,554 | 134.9 / 146.4 / 143.7 |
| final (first version, lint clean, no unused registers) | A | 856 | 1,329 | 143.0 / 153.5 / 141.3 |
| final | B | 872 | 1,554 | 158.3 / 145.1 / 152.4 |

The spread between seeds of one netlist is up to 15 MHz, larger than any difference between the versions.
Synthesizing the same RTL from another file path gave 151.9 MHz instead of 153.6 MHz on seed 1, because the
cell names and with them the placement changed.

## Not checked

The full image was not placed, so routing detours around the shell regions and the other 15 caches are not in
these figures. The multipliers are combinational (REGS NONE), from the A-stage registers to fabric registers in R,
and their paths never appeared as the worst one.

## Eviction queue addressed on all four LUT RAM inputs

The eviction queue now uses all 16 words of its LUT RAM, the top address bit copying the one below, because a
spare read or write address input is tied to the shared ground net, and on the full die that net ran from one
driver to every cache (3,008 of its 5,137 sinks on the three-row placement of B were queue read inputs). The
cache was run again as above on seed 1 at commit ff7ca3b:

| Variant | Slice LUTs (TRELLIS_COMB) | fmax seed 1 before | fmax seed 1 after |
|---|---|---|---|
| A | 1,414 | 143.0 MHz | 144.95 MHz |
| B | 1,520 | 158.3 MHz | 154.18 MHz |

Both still meet 125 MHz and use the same number of slice LUTs. Seeds 2 and 3 were not run again.
