#!/bin/bash
# usage: release_sim_planted.sh
# runs the release-sim summary on copies of the results and logs of the last
# make release-sim, each with one planted fault, and fails unless the summary
# fails the planted check with the expected problem
set -u
run=build/flow/release-sim
work=build/flow/release-sim-planted

if [ ! -f "$run/summary.txt" ]; then
    echo "no summary of make release-sim in $run"
    exit 1
fi
rm -rf "$work"

# copy with the file times kept, since the summary refuses logs older than the run
copy_run() {
    local dir=$work/$1
    mkdir -p "$dir/build/tb" "$dir/build/flow/model"
    cp -rp "$run/results" "$run/logs" "$run/started" "$dir/"
    cp -rp build/tb/logs "$dir/build/tb/"
    (cd build && find tb/netlist -mindepth 2 -maxdepth 2 -name '*.log' -exec cp -p --parents {} "$OLDPWD/$dir/build/" \;)
    cp -p build/flow/model/*.log "$dir/build/flow/model/"
}

summarize() {
    local dir=$work/$1
    python3 scripts/release_sim_summary.py --results "$dir/results" --logs "$dir/logs" --started "$dir/started" \
        --build "$dir/build" --summary "$dir/summary.txt" > /dev/null
}

status=0

# unchanged copy
copy_run baseline
summarize baseline
if [ "$(tail -n 1 "$work/baseline/summary.txt")" != "$(tail -n 1 "$run/summary.txt")" ]; then
    echo "the copy gives $(tail -n 1 "$work/baseline/summary.txt"), the run $(tail -n 1 "$run/summary.txt")"
    status=1
fi

# a planted case passes if the check passed in the copy and the summary now
# fails it, and no other check, with the given problem
expect() {
    local case=$1 check=$2 problem=$3
    local passed failed
    read -r passed failed < <(tail -n 1 "$work/baseline/summary.txt" | awk '{ print $1, $3 }')
    if ! grep -q "^  PASS  $check " "$work/baseline/summary.txt"; then
        echo "$case: $check did not pass in the run, so the plant shows nothing"
        status=1
    elif summarize "$case"; then
        echo "$case: the summary passed"
        status=1
    elif grep -q "^  FAIL  $check " "$work/$case/summary.txt" && grep -qF "$problem" "$work/$case/summary.txt" \
         && [ "$(tail -n 1 "$work/$case/summary.txt")" = "$((passed - 1)) passed, $((failed + 1)) failed" ]; then
        echo "$case: $check failed with '$problem'"
    else
        echo "$case: $check not failed alone with '$problem' ($(tail -n 1 "$work/$case/summary.txt"))"
        status=1
    fi
}

# rate line removed from the full-rate log of A
copy_run rate-line
sed -i '/^full rate: /d' "$work/rate-line/build/tb/logs/A/test_dr02_drain_rate.log"
expect rate-line fullrate-A "test_dr02_drain_rate: no full rate line"

# coverage report of A on the data of test_variant_reboot alone, 76% of the lines
copy_run coverage
mkdir -p "$work/coverage/tb/coverage-A/data"
cp build/tb/coverage-A/data/test_variant_reboot.dat "$work/coverage/tb/coverage-A/data/"
RESULTS_DIR=$work/coverage/results LOGS_DIR=$work/coverage/logs scripts/run_check.sh coverage-report-A \
    make -C tb coverage-report VARIANTS=A BUILD="$PWD/$work/coverage/tb" > /dev/null
expect coverage coverage-report-A "FAIL coverage: "

# full-rate log of B left from before the run
copy_run stale
touch -d "@$(( $(stat -c %Y "$work/stale/started") - 60 ))" "$work/stale/build/tb/logs/B/test_dr12_b_fullscale.log"
expect stale fullrate-B "test_dr12_b_fullscale.log is older than the start of the run"

exit $status
