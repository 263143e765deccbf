#!/usr/bin/env bash
# Proves the crossbar equal at its ports to the head and tail slot of commit
# b1e038c and to the slot of commit c6223f3, whose ready was formed from the
# hold copies and full flags, at eight partitions (two groups) with one data
# bit free. Each planted fault must give a counterexample.
# usage: model/crossbar_equivalence/run.sh [WORK]
set -eu
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${1:-$root/build/crossbar_equivalence}
rm -rf "$work"
mkdir -p "$work/fault"
cd "$work"

for commit in b1e038c c6223f3; do
    git -C "$root" show $commit:rtl/core/crossbar.sv | sed 's/^module crossbar$/module crossbar_before/' > crossbar_$commit.sv
    grep -q '^module crossbar_before' crossbar_$commit.sv
done
sed 's/localparam int PARTITIONS = 16;/localparam int PARTITIONS = 8;/' "$root/rtl/common/preagg_pkg.sv" > preagg_pkg.sv
grep -q 'PARTITIONS = 8;' preagg_pkg.sv
cp "$root/rtl/core/crossbar.sv" crossbar_after.sv
cp "$here/miter.sv" miter.sv

# planted faults
# read pointer moved only when the slot was full
sed 's/if (slot_pop\[p\]\[g\]) read_pointer <= !read_pointer;/if (slot_pop[p][g] \&\& slot_full[p][g]) read_pointer <= !read_pointer;/' \
    crossbar_after.sv > fault/read_pointer.sv
# open flag not cleared by the push that fills the slot
sed 's/!(slot_full\[p\]\[g\] || slot_push\[p\]\[g\] \&\& head_valid)/!slot_full[p][g]/' \
    crossbar_after.sv > fault/open_on_fill.sv
# open flag set in reset whatever hold is
sed 's/slot_open\[p\]\[g\] <= !hold \&\& (reset || /slot_open[p][g] <= reset || !hold \&\& (/' \
    crossbar_after.sv > fault/open_in_reset.sv
for fault in read_pointer open_on_fill open_in_reset; do
    ! cmp -s crossbar_after.sv fault/$fault.sv
done

# job | reference commit | crossbar under test | expected result
jobs="
proof_b1e038c|b1e038c|crossbar_after.sv|PASS
proof_c6223f3|c6223f3|crossbar_after.sv|PASS
planted_read_pointer|b1e038c|fault/read_pointer.sv|FAIL
planted_open_on_fill|c6223f3|fault/open_on_fill.sv|FAIL
planted_open_in_reset|c6223f3|fault/open_in_reset.sv|FAIL
"

status=0
while IFS='|' read -r job commit after expected; do
    [ -n "$job" ] || continue
    cat > $job.sby <<SBY
[options]
mode prove

[engines]
abc pdr

[script]
read_slang -D SYNTHESIS -D FORMAL preagg_pkg.sv crossbar_before.sv crossbar_after.sv miter.sv --top miter
prep -top miter
async2sync
dffunmap

[files]
preagg_pkg.sv
crossbar_before.sv crossbar_$commit.sv
crossbar_after.sv $after
miter.sv
SBY
    timeout 1800 sby -f $job.sby > $job.out 2>&1 || true
    if grep -q "DONE ($expected" $job.out; then
        echo "crossbar equivalence: $job $expected as expected ($(grep -o 'summary: Elapsed clock time.*' $job.out | head -n 1))"
    else
        echo "crossbar equivalence: $job did not give $expected, see $work/$job.out"
        status=1
    fi
done <<< "$jobs"

[ $status = 0 ] && echo "crossbar equivalence: proved against both commits at eight partitions, planted faults found"
exit $status
