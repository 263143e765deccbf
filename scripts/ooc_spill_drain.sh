#!/usr/bin/env bash
# usage: scripts/ooc_spill_drain.sh OUTDIR [VARIANT:SEED ...]
# Synthesizes spill_drain alone and places and routes it out of context on the
# LFE5U-85F, with every clock constrained at 125 MHz, as the runs of
# runs/ooc_spill_drain.md do (run 25 on). Each variant and seed runs side by
# side in OUTDIR/vV-sS; the summary prints the maximum frequency of each clock.
# A run without a routed netlist, a log without the three clocks or a
# synthesis error fails the script.
set -u
cd "$(dirname "$0")/.."
out=${1:?usage: scripts/ooc_spill_drain.sh OUTDIR [VARIANT:SEED ...]}
shift
runs=${*:-1:1 1:2 2:1 2:2}
mkdir -p "$out"
src="rtl/common/preagg_pkg.sv rtl/common/sync_bits.sv rtl/common/async_fifo.sv rtl/common/sdp_ram.sv \
     rtl/common/sdp_ram_registered.sv rtl/common/skid_buffer.sv rtl/common/reset_copy.sv \
     $(ls rtl/core/spill_*.sv rtl/core/ring_*.sv rtl/core/drain_*.sv | tr '\n' ' ')"
status=0
variants=$(for r in $runs; do echo "${r%%:*}"; done | sort -u)
for v in $variants; do
  yosys -q -p "read_slang -v flow/primitives.sv $src --top spill_drain -G VARIANT=$v; \
               synth_ecp5 -nowidelut -top spill_drain -json $out/spill_drain_v$v.json; \
               tee -q -o $out/stat_v$v.txt stat" > "$out/synth_v$v.log" 2>&1 &
done
wait
for v in $variants; do
  test -s "$out/spill_drain_v$v.json" || { echo "FAIL synthesis of VARIANT $v, see $out/synth_v$v.log"; exit 1; }
done
for r in $runs; do
  v=${r%%:*}; s=${r##*:}; d=$out/v$v-s$s; mkdir -p "$d"
  nextpnr-ecp5 --threads 1 --out-of-context --85k --package CABGA756 --speed 8 --freq 125 \
      --json "$out/spill_drain_v$v.json" --seed "$s" --report "$d/report.json" --detailed-timing-report \
      --write "$d/routed.json" -l "$d/pnr.log" > "$d/pnr.out" 2>&1 &
done
wait
for r in $runs; do
  v=${r%%:*}; s=${r##*:}; d=$out/v$v-s$s
  if [ ! -s "$d/routed.json" ]; then echo "FAIL VARIANT $v seed $s: no routed netlist, see $d/pnr.log"; status=1; continue; fi
  line="VARIANT $v seed $s:"
  for c in core_clk sdram_clk tx_clk; do
    f=$(grep "Max frequency for clock *'$c'" "$d/pnr.log" | tail -1 | sed -n 's/.*: \([0-9.]*\) MHz.*/\1/p')
    if [ -z "$f" ]; then line="$line $c missing"; status=1; else line="$line $c $f"; fi
  done
  echo "$line"
done
exit $status
