#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${FOURSTATE_BUILD:-$root/build/tb/fourstate}
mkdir -p "$build"
variants=${*:-A B G}
passed=0
failed=0

# the held case keeps every RXC low until 40 us, well after the board reset has ended
cases="running held"
held_start=40000

rtl=$(find "$root/rtl" -name '*_pkg.sv' | sort; find "$root/rtl" -name '*.sv' ! -name '*_pkg.sv' | sort)
for variant in $variants; do
  case $variant in
    A) number=1 ;;
    B) number=2 ;;
    G) number=0 ;;
    *) echo "FAIL four_state_$variant: unknown variant"; failed=$((failed + 1)); continue ;;
  esac
  if ! iverilog -g2012 -DSDRAM_DENSE_BITS=22 -s tb_fourstate -P tb_fourstate.VARIANT=$number -o "$build/$variant.vvp" \
       "$root/tb/tb_report.sv" "$root"/tb/ecp5_sim/*.sv $rtl "$root/tb/sdram_model.sv" "$root/tb/fourstate/tb_fourstate.sv" \
       > "$build/$variant.build.log" 2>&1; then
    echo "FAIL four_state_$variant: does not build in Icarus (see $build/$variant.build.log)"
    failed=$((failed + 1))
    continue
  fi

  for case_name in $cases; do
    if [ "$case_name" = running ]; then
      name=four_state_$variant
      log=$build/$variant.log
      arguments=
    else
      name=four_state_${case_name}_$variant
      log=$build/${variant}_$case_name.log
      arguments=+RX_CLOCK_START=$held_start
    fi
    line=$(timeout "${FOURSTATE_TIME_LIMIT:-1800}" vvp -n "$build/$variant.vvp" $arguments ${FOURSTATE_ARGS:-} 2>&1 | tee "$log" \
           | grep -E "^(PASS|FAIL)" | tail -n 1)
    if [ "${line#PASS}" != "$line" ]; then
      echo "PASS $name"
      passed=$((passed + 1))
    else
      echo "FAIL $name: ${line#FAIL four_state_reset: }"
      failed=$((failed + 1))
    fi
  done
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
