  localparam logic [15:0] REG_SDRAM_STATUS = 16'h012;

  // SDRAM_STATUS

  function string sdram_status_fault(input logic [31:0] value, input logic [1:0] failed);
    string fault;
    fault = "";
    if (!value[0]) fault = {fault, " CALIBRATED clear;"};
    if (value[2:1] != failed) fault = {fault, $sformatf(" failure bits %b, expected %b;", value[2:1], failed)};
    if (value[7:3] != 0 || value[31:16] != 0) fault = {fault, " bits that read 0 are set;"};
    for (int c = 0; c < 2; c++) begin
      int capture;
      capture = value[8 + 4 * c +: 4];
      if (capture < 6 || capture > 11) fault = {fault, $sformatf(" channel %0d capture clock %0d outside 6 to 11;", c, capture)};
      else if (failed[c] && capture != 9) fault = {fault, $sformatf(" channel %0d failed but uses capture clock %0d;", c, capture)};
    end
    return fault;
  endfunction

  function bit sdram_initialised_between(input realtime earliest, input realtime latest);
    for (int c = 0; c < 2; c++) begin
      bit found;
      found = 1'b0;
      foreach (sdram_initialised[c][i]) if (sdram_initialised[c][i] > earliest && sdram_initialised[c][i] < latest) found = 1'b1;
      if (!found) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Poll until a new calibration shows. The previous value may be read only before the first 0,
  // and never once both models have been initialised again. The new value may appear only after
  // both models have finished an initialisation since the reset.
  task poll_sdram_status(input logic [1:0] failed, input logic [31:0] previous, input realtime reset_time,
                         output logic [31:0] value, input realtime limit = 1000000.0);
    logic [31:0] reading;
    realtime sent;
    int zeros;
    bit old_allowed;

    value = 0;
    zeros = 0;
    old_allowed = previous != 0;
    forever begin
      sent = $realtime;
      host.read_register(REG_SDRAM_STATUS, reading);
      if (errors != 0) return;

      if (reading == 0) begin
        zeros++;
        old_allowed = 1'b0;
      end else if (old_allowed && reading == previous) begin
        if (sdram_initialised_between(reset_time, sent))
          error($sformatf("SDRAM_STATUS still reads %h after the SDRAM was initialised again", reading));
      end else begin
        string fault;
        if (previous != 0 && zeros == 0)
          error($sformatf("SDRAM_STATUS went from %h to %h without reading 0", previous, reading));
        if (!sdram_initialised_between(reset_time, $realtime))
          error($sformatf("SDRAM_STATUS reads %h before both SDRAM channels were initialised", reading));
        fault = sdram_status_fault(reading, failed);
        if (fault != "") error($sformatf("SDRAM_STATUS reads %h:%s", reading, fault));
        value = reading;
        break;
      end

      if ($realtime - reset_time > limit) begin
        error($sformatf("SDRAM_STATUS reads %h %0.1f us after the reset", reading, ($realtime - reset_time) / 1000.0));
        return;
      end
      #2000;
    end
    if (zeros == 0) error($sformatf("SDRAM_STATUS never read 0 before the calibration showed %h", value));
    $display("%0.1f us: SDRAM_STATUS %h after %0d reads of 0", $realtime / 1000.0, value, zeros);

    repeat (3) begin
      #5000;
      host.expect_register(REG_SDRAM_STATUS, value, "SDRAM_STATUS once calibrated");
    end
  endtask

  task wait_configured();
    logic [31:0] status;
    realtime start;
    start = $realtime;
    forever begin
      host.read_register(REG_PORT_STATUS, status);
      if (errors != 0) return;
      if (status[3:0] == 4'hF && status[15:12] == 4'hF) break;
      if ($realtime - start > 600000.0) begin
        error($sformatf("PORT_STATUS %h after the reset", status));
        return;
      end
      #5000;
    end
  endtask

  task test_sdram_status();
    logic [31:0] status;
    logic [31:0] written [] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h0000_6606};

    poll_sdram_status(2'b00, 32'd0, 0.0, status);
    if (errors != 0) return;

    // read only
    foreach (written[i]) begin
      host.write_register(REG_SDRAM_STATUS, written[i]);
      host.expect_register(REG_SDRAM_STATUS, status, $sformatf("SDRAM_STATUS after writing %h", written[i]));
    end

    make_query(147 * 3, 300, 32'h2100_0000);
    send_query();
    finish_query();
    host.expect_register(REG_SDRAM_STATUS, status, "SDRAM_STATUS after a flush");
  endtask

  // The model fails the calibration of the channels in +SDRAM_FAIL_CALIBRATION, and with
  // +SDRAM_FAIL_CALIBRATION_COUNT=1 the calibration after SOFT_RESET bit 5 passes.
  task test_sdram_calibration_fail();
    int mask;
    logic [31:0] failed_status, status;
    logic [31:0] epoch_before, epoch_after;
    realtime written;

    if (!$value$plusargs("SDRAM_FAIL_CALIBRATION=%d", mask)) mask = 0;
    if (mask[1:0] == 2'b00) begin
      error("test_sdram_calibration_fail needs +SDRAM_FAIL_CALIBRATION naming a channel");
      return;
    end
    poll_sdram_status(mask[1:0], 32'd0, 0.0, failed_status);
    if (errors != 0) return;

    // rows of the failed epoch, lost by the recalibration
    make_query(147 * 3, 400, 32'h2200_0000);
    send_query();
    #8000;

    host.read_register(REG_EPOCH, epoch_before);
    sdram_reinit_requests++;
    #100;
    host.tolerate_bad_frames_until = $realtime + 400000.0;
    host.write_register(REG_SOFT_RESET, {25'd0, RESET_SDRAM});
    written = $realtime;
    poll_sdram_status(2'b00, failed_status, written, status);
    if (errors != 0) return;

    wait_configured();
    host.read_register(REG_EPOCH, epoch_after);
    if (epoch_after[15:0] != epoch_before[15:0] + 16'd1)
      error($sformatf("EPOCH went from %0d to %0d over the recalibration", epoch_before, epoch_after));
    if (errors != 0) return;

    host.new_epoch(epoch_after[15:0]);
    reconcile_after_reset();
    if (errors != 0) return;
    send_query();
    finish_query();
  endtask

  // SOFT_RESET pairs

  localparam realtime MERGE_LIMIT_CORE = 330.0;
  localparam realtime SPLIT_LIMIT_CORE = 430.0;
  localparam realtime MERGE_LIMIT_DOMAIN = 1250.0;
  localparam realtime SPLIT_LIMIT_DOMAIN = 1350.0;

  bit    pair_busy_seen;
  int    pair_writes_answered;
  int    pair_phase [4];
  string pair_pattern [4];

  // Once both writes have answered, a probe must see busy and then ok, never ok and then busy.
  task check_pair_reply(input int port, input logic [15:0] id, input bit after_writes, input register_op_t ops[$]);
    register_result_t answer[$];
    bit got;
    host.collect_reply(port, id, ops, answer, got, 60000.0);
    if (!got) begin
      error($sformatf("port %0d: probe reply lost in a reset that spares the port", port));
      return;
    end
    pair_pattern[port] = {pair_pattern[port], after_writes ? "" : "(", $sformatf("%0d", answer[0].status), after_writes ? "" : ")"};
    if (answer[0].status == STATUS_BUSY) begin
      if (answer[0].data != 0) error($sformatf("port %0d: busy CORE_VARIANT with data %h", port, answer[0].data));
      if (after_writes && pair_phase[port] == 2)
        error($sformatf("port %0d: CORE_VARIANT busy again after answering (statuses %s)", port, pair_pattern[port]));
      pair_busy_seen = 1'b1;
    end else if (answer[0].status == STATUS_OK) begin
      if (answer[0].data != variant) error($sformatf("port %0d: CORE_VARIANT reads %h", port, answer[0].data));
      if (after_writes) pair_phase[port] = 2;
    end else begin
      error($sformatf("port %0d: CORE_VARIANT status %0d", port, answer[0].status));
    end
  endtask

  // Single reads of CORE_VARIANT back to back, four in flight, in order on an idle port. A request of
  // one op is the shortest the register block takes in (24 bytes), so it can follow a write closely.
  task pair_probe(input int port, input realtime delay);
    register_op_t ops[$];
    logic [15:0] ids[$];
    bit after[$];
    ops.push_back('{1'b0, REG_CORE_VARIANT, 32'd0});
    pair_phase[port] = 0;
    pair_pattern[port] = "";
    #(delay);
    for (int k = 0; k < 16; k++) begin
      logic [15:0] id;
      after.push_back(pair_writes_answered == 2);
      host.send_request(port, ops, id, 1'b0);
      ids.push_back(id);
      if (ids.size() == 4) check_pair_reply(port, ids.pop_front(), after.pop_front(), ops);
    end
    while (ids.size() != 0) check_pair_reply(port, ids.pop_front(), after.pop_front(), ops);
    if (ends_busy(pair_pattern[port])) error($sformatf("port %0d: CORE_VARIANT still busy at the end (statuses %s)", port, pair_pattern[port]));
  endtask

  function bit ends_busy(input string pattern);
    return pattern.len() != 0 && pattern[pattern.len() - 1] == "2";
  endfunction

  // Reads of CORE_VARIANT ahead of the second write run after the first write. When the second
  // write lands during the first core reset, they must answer busy.
  task pair_write(input int port, input register_op_t ops[$], input logic [15:0] id, input bit during);
    register_result_t answer[$];
    bit got;
    host.collect_reply(port, id, ops, answer, got, 60000.0);
    pair_writes_answered++;
    if (!got) begin
      error($sformatf("port %0d: no reply to the SOFT_RESET write", port));
      return;
    end
    foreach (answer[i]) begin
      if (ops[i].address == REG_SOFT_RESET) begin
        if (answer[i].status != STATUS_OK) error($sformatf("port %0d: SOFT_RESET write status %0d", port, answer[i].status));
      end else if (answer[i].status == STATUS_BUSY) begin
        if (answer[i].data != 0) error($sformatf("port %0d: busy CORE_VARIANT with data %h", port, answer[i].data));
        pair_busy_seen = 1'b1;
      end else if (during || answer[i].status != STATUS_OK || answer[i].data != variant) begin
        error($sformatf("port %0d: CORE_VARIANT between the writes answered status %0d data %h", port, answer[i].status,
                        answer[i].data));
      end
    end
  endtask

  // Two SOFT_RESET writes, each in a request of its own, go out on idle ports, either on two ports
  // at once or on one port with gap_bytes between the frames. Reads of CORE_VARIANT ahead of the
  // second write (fill) delay it by about 220 ns each while the core is busy. The probes start
  // after probe_delay, so that none of their requests comes between two writes that must stay close.
  task soft_reset_pair(input logic [6:0] first_bits, input logic [6:0] second_bits, input int first_port,
                       input int second_port, input int gap_bytes, input int fill, input int resets, input bit during,
                       input logic [3:0] probe_ports, input realtime probe_delay, input bit busy_visible = 1'b1);
    register_op_t first_ops[$], second_ops[$];
    logic [15:0] first_id, second_id;
    logic [31:0] epoch_before, epoch_after;
    logic [15:0] final_epoch;
    realtime lower, upper, spacing, queued;
    realtime serving_end [2];
    int started;
    string case_name;
    string resets_text;
    string idle_text;

    lower = (first_bits[5:0] != 0) ? MERGE_LIMIT_DOMAIN : MERGE_LIMIT_CORE;
    upper = (first_bits[5:0] != 0) ? SPLIT_LIMIT_DOMAIN : SPLIT_LIMIT_CORE;

    // rows in the card, lost by the resets
    make_query(147 * 3, 400, 32'h2300_0000 + 32'h0010_0000 * first_bits);
    send_query();
    host.wait_all_sent();
    #4000;

    host.read_register(REG_EPOCH, epoch_before);
    final_epoch = epoch_before[15:0] + 16'(resets);
    host.tolerate_bad_frames_until = $realtime + 400000.0;
    clear_watch();
    pair_busy_seen = 1'b0;
    pair_writes_answered = 0;

    first_ops.push_back('{1'b1, REG_SOFT_RESET, {25'd0, first_bits}});
    repeat (fill) second_ops.push_back('{1'b0, REG_CORE_VARIANT, 32'd0});
    second_ops.push_back('{1'b1, REG_SOFT_RESET, {25'd0, second_bits}});
    queued = $realtime;
    host.send_request(first_port, first_ops, first_id, 1'b0);
    to_card[first_port][to_card[first_port].size() - 1].gap_bytes = 12 + gap_bytes;
    host.send_request(second_port, second_ops, second_id, 1'b0);
    fork
      pair_write(first_port, first_ops, first_id, during);
      pair_write(second_port, second_ops, second_id, during);
      if (probe_ports[0]) pair_probe(0, probe_delay);
      if (probe_ports[1]) pair_probe(1, probe_delay);
      if (probe_ports[2]) pair_probe(2, probe_delay);
      if (probe_ports[3]) pair_probe(3, probe_delay);
    join
    wait_configured();
    host.read_register(REG_EPOCH, epoch_after);

    // the writes as they left the register block
    if (soft_reset_times.size() != 2 || soft_reset_bits[0] != first_bits || soft_reset_bits[1] != second_bits) begin
      error($sformatf("SOFT_RESET %h then %h: the register block issued %0d soft resets (%p)", first_bits, second_bits,
                      soft_reset_times.size(), soft_reset_bits));
      return;
    end
    spacing = soft_reset_times[1] - soft_reset_times[0];
    case_name = $sformatf("SOFT_RESET %h then %h %0.1f ns apart", first_bits, second_bits, spacing);
    started = 0;
    resets_text = "";
    idle_text = "";
    foreach (core_reset_starts[i]) begin
      if (core_reset_starts[i] < soft_reset_times[0]) continue;
      started++;
      resets_text = {resets_text, $sformatf(" %0.1f", core_reset_starts[i] - soft_reset_times[0])};
      if (i < core_reset_ends.size()) resets_text = {resets_text, $sformatf(" to %0.1f", core_reset_ends[i] - soft_reset_times[0])};
      resets_text = {resets_text, ";"};
    end
    foreach (core_idle_starts[i])
      if (core_idle_starts[i] > soft_reset_times[0] && core_idle_starts[i] < soft_reset_times[0] + 5000.0)
        idle_text = {idle_text, $sformatf(" %0.1f to %0.1f;", core_idle_starts[i] - soft_reset_times[0], core_idle_ends[i] - soft_reset_times[0])};
    $display("%0.1f us: %s (writes at %0.1f and %0.1f ns), from the first write core resets:%s core_busy low:%s probe statuses%s%s%s%s",
             $realtime / 1000.0, case_name, soft_reset_times[0] - queued, soft_reset_times[1] - queued, resets_text, idle_text,
             probe_ports[0] ? {" 0:", pair_pattern[0]} : "", probe_ports[1] ? {" 1:", pair_pattern[1]} : "",
             probe_ports[2] ? {" 2:", pair_pattern[2]} : "", probe_ports[3] ? {" 3:", pair_pattern[3]} : "");
    if (errors != 0) return;

    // stimulus
    if (resets == 1 && spacing >= lower) error($sformatf("%s, the case needs under %0.0f ns", case_name, lower));
    if (resets == 2 && spacing <= upper) error($sformatf("%s, the case needs over %0.0f ns", case_name, upper));
    if (during && (core_reset_ends.size() == 0 || core_reset_ends[0] <= soft_reset_times[1]))
      error($sformatf("%s, the second write must land while the first core reset runs", case_name));
    if (errors != 0) return;

    // outcome
    if (epoch_after[15:0] != final_epoch)
      error($sformatf("%s: EPOCH went from %0d to %0d, expected %0d", case_name, epoch_before[15:0], epoch_after[15:0], final_epoch));
    if (started != resets || core_reset_ends.size() != core_reset_starts.size()) begin
      error($sformatf("%s: %0d core resets, expected %0d", case_name, started, resets));
      return;
    end

    // Each write is served by the core reset of its own, or by the only one when they merge, and no
    // register request may reach the core from the write until that reset has ended.
    serving_end[0] = core_reset_ends[core_reset_ends.size() - resets];
    serving_end[1] = core_reset_ends[core_reset_ends.size() - 1];
    foreach (core_request_times[i])
      for (int w = 0; w < 2; w++)
        if (core_request_times[i] >= soft_reset_times[w] && core_request_times[i] <= serving_end[w])
          error($sformatf("%s: a register request reached the core %0.1f ns after write %0d, before its core reset ended at %0.1f ns",
                          case_name, core_request_times[i] - soft_reset_times[w], w + 1, serving_end[w] - soft_reset_times[w]));
    // core_busy follows the write pulse by one core_clk cycle
    foreach (core_idle_starts[i])
      for (int w = 0; w < 2; w++)
        if (core_idle_starts[i] <= serving_end[w] && core_idle_ends[i] - 10.0 > soft_reset_times[w] + 5.0)
          error($sformatf("%s: core_busy low up to %0.1f ns after write %0d, whose core reset ended at %0.1f ns",
                          case_name, core_idle_ends[i] - soft_reset_times[w], w + 1, serving_end[w] - soft_reset_times[w]));
    if (busy_visible && !pair_busy_seen) error($sformatf("%s: no probe answered busy", case_name));
    if (errors != 0) return;

    host.new_epoch(epoch_after[15:0]);
    reconcile_after_reset();
    if (errors != 0) return;
    send_query();
    finish_query();
  endtask

  // Core bit alone: close writes on two ports merge, writes a little further apart get a reset
  // each with the second during the first, and one frame apart on one port after the first.
  // No probe can see busy in the merged case. The second write and a probe behind it each take
  // 24 core_clk cycles to come in, and the probe then waits 8 cycles for busy to end, which is
  // longer than the merged reset lasts. The core_busy watch covers that case.
  task test_soft_reset_core_pair();
    soft_reset_pair(RESET_CORE, RESET_CORE, 0, 1, 0, 0, 1, 1'b0, 4'b1100, 350.0, 1'b0);
    if (errors != 0) return;
    soft_reset_pair(RESET_CORE, RESET_CORE, 0, 1, 0, 1, 2, 1'b1, 4'b1100, 450.0);
    if (errors != 0) return;
    soft_reset_pair(RESET_CORE, RESET_CORE, 0, 0, 0, 0, 2, 1'b0, 4'b1110, 0.0);
  endtask

  // rx_clk[3] first: one frame apart still merges, 88 byte times more land during the first reset,
  // 200 after it
  task test_soft_reset_domain_pair();
    soft_reset_pair(7'h08, RESET_CORE, 0, 0, 0, 0, 1, 1'b0, 4'b0110, 800.0);
    if (errors != 0) return;
    soft_reset_pair(7'h08, 7'h08, 0, 0, 88, 0, 2, 1'b1, 4'b0110, 1500.0);
    if (errors != 0) return;
    soft_reset_pair(7'h08, 7'h08, 0, 0, 200, 0, 2, 1'b0, 4'b0110, 0.0);
  endtask
