#!/usr/bin/env bash
# Builds and runs the unit testbenches, at most UNIT_JOBS at once.
# usage: tests/unit/run_units.sh [bench ...]
set -u

cd "$(dirname "$0")/../.."
build=${UNIT_BUILD:-build/unit}
jobs=${UNIT_JOBS:-4}
seed=${UNIT_SEED:-1}
rtl=${UNIT_RTL:-rtl}
build_limit=${UNIT_BUILD_TIMEOUT:-900}
run_limit=${UNIT_RUN_TIMEOUT:-900}
mkdir -p "$build"

# name | testbench top | file under test | verilator parameters | plusargs of the run
benches="
async_fifo|async_fifo_tb|common/async_fifo.sv|
skid_buffer|skid_buffer_tb|common/skid_buffer.sv|
counter_bank|counter_bank_tb|common/counter_bank.sv|-GPENDING_BITS=4
counter_bank_core|counter_bank_tb|common/counter_bank.sv|-GCOUNTERS=56 -GPENDING_BITS=7
cache_a|cache_tb|core/combining_cache.sv|-GVARIANT=1
cache_a_limit|cache_tb|core/combining_cache.sv|-GVARIANT=1 -GCOUNT_LIMIT=40
cache_b|cache_tb|core/combining_cache.sv|-GVARIANT=2
cache_b_limit|cache_tb|core/combining_cache.sv|-GVARIANT=2 -GCOUNT_LIMIT=40
crossbar|crossbar_tb|core/crossbar.sv|
crossbar_random_start|crossbar_tb|core/crossbar.sv|--x-initial unique|+verilator+rand+reset+2
row_parser|parser_tb|core/row_parser.sv|
spill_drain|spill_drain_tb|core/spill_drain.sv|
drain_port|drain_port_tb|core/drain_port.sv|
drain_count_sync|drain_count_sync_tb|core/drain_count_sync.sv|
drain_count_sync_slow_source|drain_count_sync_tb|core/drain_count_sync.sv|-GSOURCE_PERIOD=10.667 -GDESTINATION_PERIOD=8.0
clock_reset|clock_reset_tb|shell/clock_reset.sv|
sdram_lockstep|sdram_lockstep_tb|shell/sdram_lockstep.sv|tb/tb_report.sv tb/sdram_model.sv
sdram_lockstep_skew|sdram_lockstep_tb|shell/sdram_lockstep.sv|-GCHANNEL1_DELAY=11.0 tb/tb_report.sv tb/sdram_model.sv
register_bus|register_bus_tb|shell/register_block.sv|
rx_frame_fifo|rx_frame_fifo_tb|shell/rx_frame_fifo.sv||+read_reset_min=16
rx_frame_fifo_short_resets|rx_frame_fifo_tb|shell/rx_frame_fifo.sv||
"

run_one() {
  local name=$1 top=$2 dut=$3 parameters=$4 plusargs=$5
  local dir=$build/$name
  rm -rf "$dir"
  mkdir -p "$dir"

  if [ ! -f "$rtl/$dut" ]; then
    echo "FAIL $name: not built ($rtl/$dut missing)" > "$dir/result"
    return
  fi

  # shellcheck disable=SC2086
  if ! timeout "$build_limit" verilator --binary --timing --build-jobs 1 -Wno-fatal -Wno-TIMESCALEMOD -Wno-DECLFILENAME \
        -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM --top-module "$top" $parameters \
        -Mdir "$dir/obj" -o "$top" \
        "$rtl/common/preagg_pkg.sv" "$rtl/shell/shell_pkg.sv" tests/unit/unit_check.sv tests/unit/stream_check.sv \
        "$rtl/$dut" "tests/unit/$top.sv" -y "$rtl/common" -y "$rtl/core" -y "$rtl/shell" -y tb/ecp5_sim \
        > "$dir/build.log" 2>&1; then
    echo "FAIL $name: build failed ($(grep -m 1 '%Error' "$dir/build.log" || tail -n 1 "$dir/build.log"))" \
      > "$dir/result"
    return
  fi

  # shellcheck disable=SC2086
  timeout "$run_limit" "$dir/obj/$top" "+seed=$seed" $plusargs ${UNIT_PLUSARGS:-} > "$dir/run.log" 2>&1
  local status=$?
  local line
  line=$(grep -m 1 -E "^(PASS|FAIL) " "$dir/run.log")
  if [ $status -eq 124 ]; then
    echo "FAIL $name: timed out after ${run_limit}s" > "$dir/result"
  elif [ $status -eq 0 ] && [ -n "$line" ] && [ "${line%% *}" = PASS ]; then
    echo "PASS $name" > "$dir/result"
  elif [ -n "$line" ] && [ "${line%% *}" = FAIL ]; then
    echo "$line" | sed "s/^FAIL [^:]*:/FAIL $name:/" > "$dir/result"
  else
    echo "FAIL $name: exit status $status without a result line" > "$dir/result"
  fi
}

selected=("$@")
names=()
while IFS='|' read -r name top dut parameters plusargs; do
  [ -n "$name" ] || continue
  if [ ${#selected[@]} -gt 0 ] && [[ ! " ${selected[*]} " =~ " $name " ]]; then
    continue
  fi
  if [ ${#selected[@]} -eq 0 ] && [[ " ${UNIT_SKIP:-} " =~ " $name " ]]; then
    continue
  fi
  names+=("$name")
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  run_one "$name" "$top" "$dut" "$parameters" "$plusargs" &
done <<< "$benches"
wait

passed=0
failed=0
for name in "${names[@]}"; do
  result=$(cat "$build/$name/result" 2>/dev/null || echo "FAIL $name: no result")
  echo "$result"
  if [ "${result%% *}" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
