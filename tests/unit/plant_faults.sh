#!/usr/bin/env bash
# usage: tests/unit/plant_faults.sh [fault ...]
# A fault counts as caught only for an error that the unchanged RTL does not
# give, so a failure already present cannot hide a miss.
set -u

cd "$(dirname "$0")/../.."
build=${UNIT_BUILD:-build/unit}/faults
jobs=${UNIT_JOBS:-3}
mkdir -p "$build"

# name | benches | file | sed expression
faults='
fifo_binary_pointer|async_fifo|common/async_fifo.sv|s#write_gray <= to_gray(write_next);#write_gray <= write_next;#
fifo_read_side_not_reset|async_fifo|common/async_fifo.sv|s#assign read_in_reset = read_reset || read_sees_request;#assign read_in_reset = read_reset;#
fifo_write_side_not_reset|async_fifo|common/async_fifo.sv|s#assign write_in_reset = write_reset || write_sees_request;#assign write_in_reset = write_reset;#
skid_ready_always|skid_buffer|common/skid_buffer.sv|s#in_ready <= !spare_next;#in_ready <= 1'"'"'b1;#
skid_spare_skipped|skid_buffer|common/skid_buffer.sv|s#out_data <= spare_data;#out_data <= in_data;#
cache_no_bypass_1|cache_a|core/combining_cache.sv|s#assign match1 = c_valid \&\& c_index == r_index;#assign match1 = 1'"'"'b0;#
cache_no_bypass_2|cache_a|core/combining_cache.sv|s#assign match2 = l_valid \&\& l_index == r_index;#assign match2 = 1'"'"'b0;#
cache_no_bypass_3|cache_a|core/combining_cache.sv|s#assign match3 = h_valid \&\& h_index == r_index;#assign match3 = 1'"'"'b0;#
cache_measure_unsigned|cache_a|core/combining_cache.sv|s#assign r_addend0 = {{32{r_measure\[31\]}}, r_measure};#assign r_addend0 = {32'"'"'d0, r_measure};#
cache_square_sign|cache_b|core/combining_cache.sv|s#{{15{r_high_low\[31\]}}, r_high_low, 17'"'"'d0}#{15'"'"'d0, r_high_low, 17'"'"'d0}#
cache_no_accumulator_guard|cache_b|core/combining_cache.sv|s#top = PRODUCTS \&\& ((source.acc0\[63\] ^ source.acc0\[62\]) || source.acc1\[63\]);#top = 1'"'"'b0;#
cache_count_guard_late|cache_a_limit|core/combining_cache.sv|s#GUARD_COUNT = COUNT_LIMIT - 32'"'"'d2;#GUARD_COUNT = COUNT_LIMIT + 32'"'"'d2;#
cache_extra_credits|cache_a|core/combining_cache.sv|s#credits <= 4'"'"'(QUEUE);#credits <= 4'"'"'(QUEUE) + 4'"'"'d3;#
cache_reset_walk_short|cache_a|core/combining_cache.sv|s#if (walk_index == 9'"'"'(LINES - 1)) walk_active <= 1'"'"'b0;#if (walk_index == 9'"'"'(LINES / 2 - 1)) walk_active <= 1'"'"'b0;#
cache_reset_walk_keeps|cache_a|core/combining_cache.sv|s#a_erase <= walk_erase;#a_erase <= 1'"'"'b0;#
parser_length_any|row_parser|core/row_parser.sv|s#default: length_ok = 1'"'"'b0;#default: length_ok = length_in_range;#
parser_sequence_early|row_parser|core/row_parser.sv|s#end else if (port_idle) begin#end else if (1'"'"'b1) begin#
parser_hash_step|row_parser|core/row_parser.sv|s#stage_hash\[2\] <= hash_step_b(stage_hash\[1\]);#stage_hash[2] <= stage_hash[1];#
crossbar_fixed_priority|crossbar|core/crossbar.sv|s#round_robin(request, last_grant\[Q\])#round_robin(request, 2'"'"'d3)#
crossbar_hold_ignored|crossbar|core/crossbar.sv|s#slot_open\[p\]\[g\] <= !hold \&\& #slot_open[p][g] <= #
crossbar_lost_pop|crossbar|core/crossbar.sv|s# | grant\[4\*g+3\]\[p\];#;#
crossbar_read_pointer_stuck|crossbar|core/crossbar.sv|s#if (slot_pop\[p\]\[g\]) read_pointer <= !read_pointer;#if (1'"'"'b0) read_pointer <= !read_pointer;#
crossbar_write_pointer_on_pop|crossbar|core/crossbar.sv|s#if (slot_push\[p\]\[g\]) write_pointer <= !write_pointer;#if (slot_push[p][g] || slot_pop[p][g]) write_pointer <= !write_pointer;#
crossbar_write_pointer_kept_in_reset|crossbar|core/crossbar.sv|/write_pointer <= 1'"'"'b0;/d
crossbar_tail_lane_from_head|crossbar|core/crossbar.sv|s#entry_lane\[!read_pointer\]#entry_lane[read_pointer]#
crossbar_head_at_write_pointer|crossbar|core/crossbar.sv|s#assign slot_head\[p\]\[g\] = entry\[read_pointer\];#assign slot_head[p][g] = entry[!write_pointer];#
crossbar_full_kept_after_pop|crossbar|core/crossbar.sv|s#else if (slot_pop\[p\]\[g\]) full_next = 1'"'"'b0;#else if (1'"'"'b0) full_next = 1'"'"'b0;#
crossbar_full_on_push_and_pop|crossbar|core/crossbar.sv|s#if (slot_push\[p\]\[g\] \&\& head_valid \&\& !slot_pop\[p\]\[g\]) full_next#if (slot_push[p][g] \&\& head_valid) full_next#
crossbar_push_and_pop_empties|crossbar|core/crossbar.sv|s#slot_push\[p\]\[g\] \&\& (slot_pop\[p\]\[g\] || !head_valid)#slot_push[p][g] \&\& !head_valid#
crossbar_open_kept_on_fill|crossbar|core/crossbar.sv|s#!(slot_full\[p\]\[g\] || slot_push\[p\]\[g\] \&\& head_valid)#!slot_full[p][g]#
crossbar_open_without_reset|crossbar|core/crossbar.sv|s#!hold \&\& (reset || slot_pop#!hold \&\& (slot_pop#
crossbar_open_in_reset|crossbar|core/crossbar.sv|s#slot_open\[p\]\[g\] <= !hold \&\& (reset || slot_pop#slot_open[p][g] <= reset || !hold \&\& (slot_pop#
drain_unhash_step_skipped|spill_drain|core/spill_unhash.sv|s#stage_value\[2\] <= hash_unstep_b(stage_value\[1\]);#stage_value[2] <= stage_value[1];#
drain_unhash_no_spare_place|spill_drain|core/spill_unhash.sv|s#in_flight < 4'"'"'(PAYLOAD_DEPTH - 1);#in_flight < 4'"'"'(PAYLOAD_DEPTH);#
drain_unhash_token_not_idle|spill_drain|core/spill_unhash.sv|s#idle <= payload_write == payload_read \&\& !victim_valid;#idle <= !victim_valid;#
drain_staging_skip|spill_drain|core/spill_stage.sv|s#filled\[p\] <= filled\[p\] + 5'"'"'d1;#filled[p] <= filled[p] + 5'"'"'d2;#
drain_offsets_kept|spill_drain|core/drain_scheduler.sv|s#^            run_offset_valid <= '"'"'0;#            run_offset_valid <= run_offset_valid;#
drain_no_end_of_run|spill_drain|core/drain_scheduler.sv|s#candidate_end_of_run <= counted_last;#candidate_end_of_run <= 1'"'"'b0;#
drain_marker_port_0|spill_drain|core/drain_scheduler.sv|s#marker_due <= port_up;#marker_due <= 4'"'"'b0001;#
drain_no_resend|spill_drain|core/drain_port.sv|s#if ((sending\[s\] || waiting\[s\]) \&\& !port_up) lost\[s\] <= 1'"'"'b1;#if (1'"'"'b0) lost[s] <= 1'"'"'b1;#
drain_short_window|spill_drain|core/drain_port.sv|s#parameter int WINDOW = 504#parameter int WINDOW = 100#
drain_staging_pad_not_cleared|spill_drain|core/spill_stage.sv|s#assign read_clear = read_enable \&\& read_word >= pad_from;#assign read_clear = 1'"'"'b0;#
drain_job_counters_cleared_in_header|spill_drain|core/drain_scheduler.sv|s#if (job_state == IDLE) begin#if (job_state == HEADER0) begin#
drain_port_shift_valid_kept|drain_port|core/drain_port.sv|s#else if (drain_ready) shift_valid <= 1'"'"'b0;#else if (1'"'"'b0) shift_valid <= 1'"'"'b0;#
drain_release_wrong_slot|spill_drain|core/drain_scheduler.sv|s#release_index <= release_scan;#release_index <= release_scan + 3'"'"'d1;#
drain_release_visit_stuck|spill_drain|core/drain_scheduler.sv|s#release_visit <= {release_visit\[6:0\], release_visit\[7\]};#release_visit <= release_visit;#
stage_address_not_followed|spill_drain|core/spill_stage.sv|s#always_ff @(posedge clk) mem_write_address <= #always_ff @(posedge clk) if (ring_advance) mem_write_address <= #
drain_offset_write_not_forwarded|spill_drain|core/drain_scheduler.sv|s#else if (run_offset_write \&\& job_partition == counted_partition) candidate_offset#else if (1'"'"'b0) candidate_offset#
drain_offset_kept_after_marking|spill_drain|core/drain_scheduler.sv|s#else if (marking_done) candidate_offset <= 32'"'"'d0;#else if (1'"'"'b0) candidate_offset <= 32'"'"'d0;#
drain_offset_forward_wrong_partition|spill_drain|core/drain_scheduler.sv|s#job_partition == counted_partition) candidate_offset#job_partition == candidate_partition) candidate_offset#
drain_offset_forward_old_value|spill_drain|core/drain_scheduler.sv|s#candidate_offset <= run_offset_data;#candidate_offset <= job_offset;#
drain_offset_valid_ignored|spill_drain|core/drain_scheduler.sv|s#else candidate_offset <= run_offset_valid\[counted_partition\] ? run_offset\[counted_partition\] : 32'"'"'d0;#else candidate_offset <= run_offset[counted_partition];#
drain_offset_read_late|spill_drain|core/drain_scheduler.sv|s#else candidate_offset <= run_offset_valid\[counted_partition\] ? run_offset\[counted_partition\]#else candidate_offset <= run_offset_valid[candidate_partition] ? run_offset[candidate_partition]#
drain_port_start_copy_repeats|drain_port|core/drain_port.sv|s#else start_data <= start_next;#else start_data <= start_next || start;#
drain_port_first_byte_from_current|drain_port|core/drain_port.sv|s#current <= word_next ? fetched :#current <= word_next ? {current[63:56], fetched[55:0]} :#
drain_port_word_two_cycles_late|drain_port|core/drain_port.sv|s#current <= word_next ? fetched :#current <= fetch_next ? fetched :#
drain_port_word_needs_ready|drain_port|core/drain_port.sv|s#current <= word_next ? fetched :#if (drain_ready) current <= word_next ? fetched :#
drain_port_word_every_cycle|drain_port|core/drain_port.sv|s#current <= word_next ? fetched : {current\[55:0\], 8'"'"'h00};#current <= fetched;#
drain_port_sequence_little_endian|drain_port|core/drain_port.sv|s#: sequence_count;#: {sequence_count[7:0], sequence_count[15:8], sequence_count[23:16], sequence_count[31:24]};#
drain_port_unsent_counted|drain_port|core/drain_port.sv|s#release_started\[send_slot\] <= 1'"'"'b0;#release_started[send_slot] <= 1'"'"'b0;\n          sequence_count <= sequence_count + 32'"'"'d1;#
drain_port_unsent_not_lost|drain_port|core/drain_port.sv|s#release_lost\[send_slot\] <= 1'"'"'b1;#release_lost[send_slot] <= 1'"'"'b0;#
drain_port_window_short|drain_port|core/drain_port.sv|s#parameter int WINDOW = 504#parameter int WINDOW = 494#
count_sync_step_lost|drain_count_sync|core/drain_count_sync.sv|s#seen <= decoded_held;#seen <= decoded;#
count_sync_step_twice|drain_count_sync|core/drain_count_sync.sv|s#step <= decoded_held - seen;#step <= decoded - seen;#
count_sync_one_per_change|drain_count_sync|core/drain_count_sync.sv|s#step <= decoded_held - seen;#step <= 4'"'"'(decoded_held != seen);#
count_sync_gray_not_decoded|drain_count_sync|core/drain_count_sync.sv|s#decoded_held <= decoded;#decoded_held <= gray_synced;#
count_sync_count_not_cleared|drain_count_sync|core/drain_count_sync.sv|/count <= '"'"'0;/d
count_sync_decode_not_reset|drain_count_sync|core/drain_count_sync.sv|/decoded_held <= '"'"'0;/d
reset_busy_without_group|clock_reset|shell/clock_reset.sv|s#request_busy || group_busy_seen;#request_busy;#
reset_epoch_per_cycle|clock_reset|shell/clock_reset.sv|s#else if (core_reset \&\& !core_reset_before) epoch#else if (core_reset) epoch#
lockstep_channel1_read_late|sdram_lockstep|shell/sdram_lockstep.sv|s#^  logic \[63:0\] return_data;#  logic [63:0] return_data;\n  logic [31:0] channel1_late;#;s#return_data <= {read_word\[1\], read_word\[0\]};#channel1_late <= read_word[1];\n    return_data <= {channel1_late, read_word[0]};#
lockstep_reset_keeps_reads|sdram_lockstep|shell/sdram_lockstep.sv|s#if (core_reset) discard_beats <= beats_next;#if (1'"'"'b0) discard_beats <= beats_next;#
lockstep_read_passes_write|sdram_lockstep|shell/sdram_lockstep.sv|s#if (live \&\& slot_before_read\[s\]) read_conflict = 1'"'"'b1;#if (1'"'"'b0) read_conflict = 1'"'"'b1;#
lockstep_write_passes_read|sdram_lockstep|shell/sdram_lockstep.sv|s#if (place < queued \&\& read_before_write\[r\]) write_conflict = 1'"'"'b1;#if (1'"'"'b0) write_conflict = 1'"'"'b1;#
lockstep_channel1_write_early|sdram_lockstep|shell/sdram_lockstep.sv|s#.write_data(write_word\[63:32\]),#.write_data(buffer_word_late[63:32]),#
lockstep_channel1_other_bank|sdram_lockstep|shell/sdram_lockstep.sv|/sdram_controller channel1/,/);/s#.block_bank(offer_address\[1:0\]),#.block_bank(~offer_address[1:0]),#
lockstep_capture_clocks_swapped|sdram_lockstep_skew|shell/sdram_lockstep.sv|s#calibration <= {capture_clock\[1\], capture_clock\[0\], calibration_failed};#calibration <= {capture_clock[0], capture_clock[1], calibration_failed};#
lockstep_single_block_batches|sdram_lockstep|shell/sdram_lockstep.sv|s#localparam int BATCH = 4;#localparam int BATCH = 1;#
sdram_dq_held_late|sdram_lockstep|shell/sdram_controller.sv|s#^  slot_t       stage_one, stage_two, stage_three, stage_four;#&\n  logic        drive_late;\n  always_ff @(posedge clk) drive_late <= stage_three.drive;#;s#else tristate_next_q\[lane\] <= !stage_three.drive;#else tristate_next_q[lane] <= !(stage_three.drive || drive_late);#
sdram_dq_enable_not_reset|sdram_lockstep|shell/sdram_controller.sv|s#if (reset) tristate_next_q\[lane\] <= 1'"'"'b1;#if (1'"'"'b0) tristate_next_q[lane] <= 1'"'"'b1;#
sdram_refresh_late|sdram_lockstep|shell/sdram_controller.sv|s#localparam int REFRESH_INTERVAL = 850;#localparam int REFRESH_INTERVAL = 1000;#
sdram_capture_clock_ignored|sdram_lockstep sdram_lockstep_skew|shell/sdram_controller.sv|s#assign history_tap = 3'"'"'(4'"'"'(READ_LATENCY - 1) - capture_delay);#assign history_tap = 3'"'"'(4'"'"'(READ_LATENCY - 1) - 4'"'"'(CAPTURE_DEFAULT));#
sdram_search_one_fewer|sdram_window|shell/sdram_controller.sv|s#search_count <= 4'"'"'(CAPTURE_LAST)#search_count < 4'"'"'(CAPTURE_LAST)#
sdram_search_from_default|sdram_window|shell/sdram_controller.sv|s#search_count >= 4'"'"'(CAPTURE_FIRST)#search_count >= 4'"'"'(CAPTURE_DEFAULT)#
sdram_failure_not_flagged|sdram_window|shell/sdram_controller.sv|s#calibration_failed <= !search_found;#calibration_failed <= 1'"'"'b0;#
sdram_fallback_clock_10|sdram_window|shell/sdram_controller.sv|s#capture_delay <= 4'"'"'(CAPTURE_DEFAULT);#capture_delay <= 4'"'"'(CAPTURE_DEFAULT + 1);#
lockstep_failure_flags_swapped|sdram_window|shell/sdram_lockstep.sv|s#calibration <= {capture_clock\[1\], capture_clock\[0\], calibration_failed};#calibration <= {capture_clock[1], capture_clock[0], calibration_failed[0], calibration_failed[1]};#
register_select_off_by_one|register_bus|shell/register_block.sv|s#status_select <= 4'"'"'(op_address\[4:0\] - 5'"'"'h04);#status_select <= 4'"'"'(op_address[4:0] - 5'"'"'h03);#
register_counter_read_early|register_bus|shell/register_block.sv|s#localparam int STATUS_WAIT = 2;#localparam int STATUS_WAIT = 1;#
register_port_2_write_lost|register_bus|shell/port_registers.sv|s#config_write.port == 2'"'"'(PORT_INDEX));#config_write.port == 2'"'"'(PORT_INDEX) \&\& PORT_INDEX != 2);#
register_xon_frames_not_copied|register_bus|shell/port_registers.sv|s#5'"'"'h0F: port_config.xon_frames#5'"'"'h0E: port_config.xon_frames#
register_counter_bit_lost|register_bus|shell/port_registers.sv|s#: counter_word;#: {1'"'"'b0, counter_word[30:0]};#
register_counter_select_late|register_bus|shell/port_registers.sv|s#.read_address(status_select),#.read_address(select_in),#
register_counters_not_cleared|register_bus|common/counter_bank.sv|s#sum <= (take_clear ? 32'"'"'d0 : stored)#sum <= stored#
rx_fifo_gray_cleared_without_acknowledge|rx_frame_fifo|shell/rx_frame_fifo.sv|s#if (acknowledge_seen) begin#if (1'"'"'b1) begin#
rx_fifo_fills_not_held|rx_frame_fifo|shell/rx_frame_fifo.sv|s#if (write_reset || !pointers_settled) begin#if (write_reset) begin#
rx_fifo_joined_delay_removed|rx_frame_fifo|shell/rx_frame_fifo.sv|s#assign pointers_settled = joined_delay\[2\];#assign pointers_settled = joined;#
'

# error messages of the benches and failed RTL assertions, with numbers and
# hex values taken out, in order of appearance
kinds() {
  { grep -h '^error at ' "$@" 2>/dev/null | sed -e 's/^error at [0-9]* ps: //'
    grep -h 'Assertion failed in ' "$@" 2>/dev/null | sed -e 's/^.*Assertion failed in [^:]*: /assertion: /'
  } | sed -e 's/[0-9a-fA-F]\{8,\}/H/g' -e 's/[0-9]\+/N/g' | awk '!seen[$0]++'
}

# the board delay sweep has its own runner
run_benches() {
  local bench status=0
  local units=()
  for bench in "$@"; do
    [ "$bench" = sdram_window ] || units+=("$bench")
  done
  if [ ${#units[@]} -gt 0 ]; then
    tests/unit/run_units.sh "${units[@]}" || status=1
  fi
  if [[ " $* " =~ " sdram_window " ]]; then
    tests/unit/sdram_window.sh || status=1
  fi
  return $status
}

run_fault() {
  local name=$1 benches=$2 file=$3 expression=$4
  local dir=$build/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r rtl "$dir/rtl"
  if [ ! -f "rtl/$file" ]; then
    echo "MISSED $name: rtl/$file missing" > "$dir/result"
    return
  fi
  sed -i "$expression" "$dir/rtl/$file"
  if cmp -s "rtl/$file" "$dir/rtl/$file"; then
    echo "MISSED $name: pattern not found in rtl/$file" > "$dir/result"
    return
  fi
  # shellcheck disable=SC2086
  (export UNIT_RTL="$dir/rtl" UNIT_BUILD="$dir/run" UNIT_JOBS=1 UNIT_PLUSARGS=+verbose
   run_benches $benches) > "$dir/units.log" 2>&1
  local caught bench
  for bench in $benches; do
    caught=$(kinds "$dir/run/$bench/run.log" | grep -vxF -f "$build/baseline/$bench.kinds" | head -n 1)
    if [ -z "$caught" ] && grep -q "^FAIL $bench: timed out" "$dir/units.log" && \
       ! grep -q "^FAIL $bench: timed out" "$build/baseline/units.log"; then
      caught="timed out"
    fi
    [ -n "$caught" ] && break
  done
  if [ -n "$caught" ]; then
    echo "CAUGHT $name: $bench: $caught" > "$dir/result"
  elif grep -q ': build failed' "$dir/units.log"; then
    echo "MISSED $name: the planted copy does not build" > "$dir/result"
  else
    echo "MISSED $name: every bench passed" > "$dir/result"
  fi
}

# errors of the unchanged RTL, for the benches of the selected faults
selected=("$@")
all_benches=$(printf '%s\n' "$faults" | while IFS='|' read -r name benches rest; do
  if [ -n "$name" ] && { [ ${#selected[@]} -eq 0 ] || [[ " ${selected[*]} " =~ " $name " ]]; }; then
    echo "$benches"
  fi
done | tr ' ' '\n' | sort -u | tr '\n' ' ')
rm -rf "$build/baseline"
mkdir -p "$build/baseline"
# shellcheck disable=SC2086
(export UNIT_BUILD="$build/baseline/run" UNIT_JOBS=$jobs UNIT_PLUSARGS=+verbose
 run_benches $all_benches) > "$build/baseline/units.log" 2>&1
for bench in $all_benches; do
  kinds "$build/baseline/run/$bench/run.log" > "$build/baseline/$bench.kinds"
done

names=()
while IFS='|' read -r name benches file expression; do
  [ -n "$name" ] || continue
  if [ ${#selected[@]} -gt 0 ] && [[ ! " ${selected[*]} " =~ " $name " ]]; then
    continue
  fi
  names+=("$name")
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  run_fault "$name" "$benches" "$file" "$expression" &
done <<< "$faults"
wait

caught=0
missed=0
for name in "${names[@]}"; do
  result=$(cat "$build/$name/result" 2>/dev/null || echo "MISSED $name: no result")
  echo "$result"
  if [ "${result%% *}" = CAUGHT ]; then
    caught=$((caught + 1))
  else
    missed=$((missed + 1))
  fi
done
echo "$caught caught, $missed missed"
[ "$missed" -eq 0 ]
