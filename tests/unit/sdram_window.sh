#!/usr/bin/env bash
# Runs the SDRAM pair over the board delays of a prediction table and compares
# each channel's calibration and read data with the prediction.
# usage: tests/unit/sdram_window.sh [point ...]
set -u

cd "$(dirname "$0")/../.."
build=${UNIT_BUILD:-build/unit}/sdram_window
jobs=${UNIT_JOBS:-1}
seed=${UNIT_SEED:-1}
rtl=${UNIT_RTL:-rtl}
table=${SDRAM_WINDOW_TABLE:-tests/cases/sdram_window.txt}
build_limit=${UNIT_BUILD_TIMEOUT:-900}
run_limit=${SDRAM_WINDOW_RUN_TIMEOUT:-60}
top=sdram_window_tb
rm -rf "$build"
mkdir -p "$build/points"

# prediction table
if [ ! -f "$table" ]; then
  echo "FAIL sdram_window: prediction table $table missing"
  exit 1
fi
number='-?[0-9]+(\.[0-9]+)?'
pattern="^[^[:space:]:]+[[:space:]]+$number[[:space:]]+$number([[:space:]]+[0-9]+[[:space:]]+[01]){2}$"
points=()
line_number=0
while IFS= read -r line; do
  line_number=$((line_number + 1))
  line=${line%%#*}
  [ -n "${line//[[:space:]]/}" ] || continue
  if ! [[ $line =~ $pattern ]]; then
    echo "FAIL sdram_window: $table:$line_number: unparsed line"
    exit 1
  fi
  points+=("$line")
done < "$table"
if [ ${#points[@]} -eq 0 ]; then
  echo "FAIL sdram_window: no point in $table"
  exit 1
fi

# one build for every point
if [ ! -f "$rtl/shell/sdram_lockstep.sv" ]; then
  echo "FAIL sdram_window: not built ($rtl/shell/sdram_lockstep.sv missing)"
  exit 1
fi
if ! timeout "$build_limit" verilator --binary --timing --build-jobs 1 -Wno-fatal -Wno-TIMESCALEMOD -Wno-DECLFILENAME \
      -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM --top-module "$top" tb/tb_report.sv tb/sdram_model.sv \
      -Mdir "$build/obj" -o "$top" \
      "$rtl/common/preagg_pkg.sv" tests/unit/unit_check.sv "$rtl/shell/sdram_lockstep.sv" "tests/unit/$top.sv" \
      -y "$rtl/common" -y "$rtl/shell" -y tb/ecp5_sim > "$build/build.log" 2>&1; then
  echo "FAIL sdram_window: build failed ($(grep -m 1 '%Error' "$build/build.log" || tail -n 1 "$build/build.log"))"
  exit 1
fi

run_point() {
  local name=$1 delay0=$2 delay1=$3 capture0=$4 failed0=$5 capture1=$6 failed1=$7
  local log=$build/points/$name.log
  timeout "$run_limit" "$build/obj/$top" "+seed=$seed" "+delay0=$delay0" "+delay1=$delay1" \
    "+capture0=$capture0" "+failed0=$failed0" "+capture1=$capture1" "+failed1=$failed1" ${UNIT_PLUSARGS:-} \
    > "$log" 2>&1
  local status=$?
  local result
  result=$(grep -m 1 -E "^(PASS|FAIL) " "$log")
  if [ $status -eq 124 ]; then
    echo "FAIL $name: timed out after ${run_limit}s"
  elif [ $status -eq 0 ] && [ "${result%% *}" = PASS ]; then
    echo "PASS $name"
  elif [ "${result%% *}" = FAIL ]; then
    echo "$result" | sed "s/^FAIL [^:]*:/FAIL $name:/"
  else
    echo "FAIL $name: exit status $status without a result line"
  fi > "$build/points/$name.result"
}

selected=("$@")
names=()
for point in "${points[@]}"; do
  read -r name delay0 delay1 capture0 failed0 capture1 failed1 <<< "$point"
  if [ ${#selected[@]} -gt 0 ] && [[ ! " ${selected[*]} " =~ " $name " ]]; then
    continue
  fi
  names+=("$name")
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  run_point "$name" "$delay0" "$delay1" "$capture0" "$failed0" "$capture1" "$failed1" &
done
wait

# results in table order, and every error in one log for the planted faults
passed=0
failed=0
: > "$build/run.log"
for name in "${names[@]}"; do
  result=$(cat "$build/points/$name.result" 2>/dev/null || echo "FAIL $name: no result")
  echo "$result"
  sed -E "s/^(error at [0-9]+ ps: )/\1$name: /" "$build/points/$name.log" >> "$build/run.log" 2>/dev/null
  if [ "${result%% *}" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ ${#names[@]} -gt 0 ] && [ "$failed" -eq 0 ]
