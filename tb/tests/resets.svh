  localparam logic [6:0] RESET_TX = 7'h10;
  localparam logic [6:0] RESET_SDRAM = 7'h20;
  localparam logic [6:0] RESET_CORE = 7'h40;

  host_row_t query_rows [4][$];
  bit verbose_reset = 1'b1;

  function bit same_values(input logic [31:0] a[$], input logic [31:0] b[$]);
    if (a.size() != b.size()) return 1'b0;
    foreach (a[i]) if (a[i] != b[i]) return 1'b0;
    return 1'b1;
  endfunction

  function void make_query(input int rows_per_port, input int pool, input logic [31:0] base);
    for (int p = 0; p < 4; p++) begin
      query_rows[p] = {};
      pool_rows(query_rows[p], rows_per_port, pool, base + 32'h0100_0000 * p);
    end
  endfunction

  task send_query(input int per_frame = 147);
    for (int p = 0; p < 4; p++) send_rows(p, query_rows[p], per_frame);
  endtask

  // The register port sends a lead of 32 core reads, the SOFT_RESET write and four probes of 8 reads
  // back to back while the other ports are quiet. The lead holds the register block until the rest
  // has arrived, so the probes run without a gap through the reset and its release. Requests that
  // come as each port's traffic allows can all be answered before the reset, which then goes unseen.
  register_op_t probe_ops[$];
  register_op_t lead_ops[$];
  bit           probe_busy_seen;
  int           probe_lost;
  string        probe_pattern;

  // +PROBE_DIAGNOSTIC reports probe failures without failing, to see the rest of a reset test while
  // the register path is being fixed; the suite never sets it
  function void probe_error(input string what);
    if ($test$plusargs("PROBE_DIAGNOSTIC")) $display("probe diagnostic: %s", what);
    else error(what);
  endfunction

  task probe_reset(input logic [3:0] ports, input logic [6:0] bits, input int register_port);
    register_op_t reset_ops[$];
    register_result_t answer[$];
    logic [15:0] lead_id;
    logic [15:0] reset_id;
    logic [15:0] probe_ids[$];
    bit got;

    probe_ops = {};
    for (int i = 0; i < 8; i++) probe_ops.push_back('{1'b0, (i == 7) ? REG_EPOCH : REG_CORE_VARIANT, 32'd0});
    lead_ops = {};
    for (int i = 0; i < 32; i++) lead_ops.push_back('{1'b0, REG_CORE_VARIANT, 32'd0});
    reset_ops.push_back('{1'b1, REG_SOFT_RESET, {25'd0, bits}});
    probe_busy_seen = 1'b0;
    probe_lost = 0;
    probe_pattern = "";

    // train ahead of the data frames, queued from its end
    for (int k = 0; k < 4; k++) begin
      logic [15:0] id;
      host.send_request(register_port, probe_ops, id);
      probe_ids.push_front(id);
    end
    host.send_request(register_port, reset_ops, reset_id);
    host.send_request(register_port, lead_ops, lead_id);

    check_probe(register_port, lead_id, lead_ops, 1'b1);
    host.collect_reply(register_port, reset_id, reset_ops, answer, got, 20000.0);
    foreach (probe_ids[k]) check_probe(register_port, probe_ids[k], probe_ops, 1'b0);

    // every port that kept its receive side answers afterwards
    fork
      if (ports[0]) check_after(0);
      if (ports[1]) check_after(1);
      if (ports[2]) check_after(2);
      if (ports[3]) check_after(3);
    join

    if (verbose_reset) $display("%0.1f us: %0d core resets seen, the last %0d core_clk cycles long; probe statuses%s",
                                $realtime / 1000.0, core_resets_seen, core_reset_cycles, probe_pattern);
    if (!probe_busy_seen) probe_error($sformatf("no core register answered busy during the reset:%s", probe_pattern));
    if (probe_lost > 0 && !(bits & RESET_TX)) probe_error($sformatf("%0d probe replies lost in a reset without tx_clk", probe_lost));
  endtask

  task check_after(input int port);
    logic [15:0] id;
    host.send_request(port, probe_ops, id);
    check_probe(port, id, probe_ops, 1'b0);
  endtask

  // Statuses of core reads in one reply run ok, busy, ok. The lead is served before the reset
  // request and must be all ok. EPOCH is a shell register and answers ok throughout.
  task check_probe(input int port, input logic [15:0] id, input register_op_t ops[$], input bit before_reset);
    register_result_t answer[$];
    bit got;
    int phase;
    host.collect_reply(port, id, ops, answer, got, 60000.0);
    if (!got) begin
      probe_lost++;
      probe_pattern = {probe_pattern, $sformatf(" %0d:-", port)};
      return;
    end
    phase = 0;
    probe_pattern = {probe_pattern, $sformatf(" %0d:", port)};
    foreach (answer[i]) begin
      if (ops[i].address == REG_EPOCH) begin
        if (answer[i].status != 0) error($sformatf("EPOCH read status %0d during a core reset", answer[i].status));
        continue;
      end
      probe_pattern = {probe_pattern, $sformatf("%0d", answer[i].status)};
      if (answer[i].status == 2) begin
        if (before_reset) probe_error($sformatf("port %0d: core register busy before the reset request was served", port));
        if (phase == 2) error($sformatf("port %0d: core register busy again within one request", port));
        phase = 1;
        probe_busy_seen = 1'b1;
      end else if (answer[i].status == 0) begin
        if (phase == 1) phase = 2;
        if (answer[i].data != variant) error($sformatf("CORE_VARIANT reads %h around a reset", answer[i].data));
      end else begin
        error($sformatf("status %0d from CORE_VARIANT", answer[i].status));
      end
    end
  endtask

  // After a reset the rows of frames that arrived after the release count in the new epoch. They are a
  // run of whole frames ending at SEQUENCE[p], and ROWS[p] must be exactly their sum.
  task reconcile_after_reset();
    logic [15:0] addresses[$];
    logic [31:0] values[$];
    logic [31:0] again[$];
    longint counted;
    host.wait_all_sent();
    for (int p = 0; p < 4; p++) begin
      addresses.push_back(REG_ROWS + 16'(p));
      addresses.push_back(REG_SEQUENCE + 16'(p));
    end
    host.read_registers(addresses, values);
    do begin
      #5000;
      host.read_registers(addresses, again);
      if (same_values(again, values)) break;
      values = again;
    end while (errors == 0);
    if (errors != 0) return;

    counted = 0;
    for (int p = 0; p < 4; p++) begin
      longint rows_register;
      longint sum;
      bit matched;
      rows_register = values[2 * p];
      sum = 0;
      matched = (rows_register == 0) && !values[2 * p + 1][16];
      for (int i = host.pending_frames.size() - 1; i >= 0; i--) begin
        data_frame f;
        f = host.pending_frames[i];
        if (f.port != p) continue;
        if (!matched && values[2 * p + 1][16] && f.frame.sent && (sum > 0 || f.sequence_count == values[2 * p + 1][15:0]) &&
            sum + f.rows.size() <= rows_register && f.counted) begin
          sum += f.rows.size();
          if (sum == rows_register) matched = 1'b1;
        end else begin
          f.counted = 1'b0;
        end
      end
      if (!matched) error($sformatf("port %0d: ROWS %0d and SEQUENCE %h after the reset match no run of whole frames",
                                   p, rows_register, values[2 * p + 1]));
      counted += rows_register;
    end
    if (counted != 0) $display("%0.1f us: %0d rows arrived after the release and count in the new epoch", $realtime / 1000.0, counted);
  endtask

  // one soft reset in mid-traffic, optionally while drain frames are on the wire
  task reset_in_traffic(input logic [6:0] bits, input int register_port, input bit during_drain);
    logic [31:0] epoch_before;
    logic [31:0] epoch_after;
    logic [31:0] status;
    realtime start;

    host.read_register(REG_EPOCH, epoch_before);
    make_query(147 * 3, 400, 32'h7000_0000);
    send_query();
    if (during_drain) begin
      host_row_t none[$];
      for (int p = 0; p < 4; p++) host.send_data(p, none);
      host.wait_sequences();
      host.write_register(REG_FLUSH, 32'd1);
      start = $realtime;
      while (host.drains.size() < 6 && $realtime - start < 400000.0) #500;
      if (host.drains.size() == 0) error("no drain frame before the reset");
    end
    send_query();
    #8000;

    if (bits & RESET_SDRAM) begin
      sdram_reinit_requests++;
      #100;
    end
    host.tolerate_bad_frames_until = $realtime + 400000.0;
    host.register_port = register_port;
    probe_reset(~bits[3:0], bits, register_port);
    if (errors != 0) return;

    // a marker means the drain was over before the reset
    if (during_drain) foreach (host.drains[i]) if (host.drains[i].flags[6]) begin
      error($sformatf("port %0d sent its marker before the reset", host.drains[i].port));
      return;
    end

    // the card comes back with one more epoch and every port configured
    start = $realtime;
    forever begin
      host.read_register(REG_PORT_STATUS, status);
      if (status[3:0] == 4'hF && status[15:12] == 4'hF) break;
      if ($realtime - start > 600000.0) begin
        error($sformatf("PORT_STATUS %h after the reset", status));
        return;
      end
      #5000;
    end
    host.read_register(REG_EPOCH, epoch_after);
    if (epoch_after[15:0] != epoch_before[15:0] + 16'd1)
      error($sformatf("EPOCH went from %0d to %0d over one reset", epoch_before, epoch_after));
    host.expect_register(REG_FLUSH_COUNT, 0, "FLUSH_COUNT after the reset");
    if (first_register_cycles < 0 || first_register_cycles > 8)
      probe_error($sformatf("first register access reached the core %0d cycles after the release", first_register_cycles));
    $display("%0.1f us: reset %h done, epoch %0d, first register access %0d core cycles after the release",
             $realtime / 1000.0, bits, epoch_after[15:0], first_register_cycles);

    host.new_epoch(epoch_after[15:0]);
    reconcile_after_reset();
    if (errors != 0) return;

    // the host sends the query again under the new epoch
    send_query();
    finish_query();
  endtask

  task test_reset_rx();
    reset_in_traffic(7'h04, 0, 1'b0);
  endtask

  task test_reset_tx();
    reset_in_traffic(RESET_TX, 1, 1'b1);
  endtask

  task test_reset_sdram();
    reset_in_traffic(RESET_SDRAM, 3, 1'b1);
  endtask

  task test_reset_core();
    reset_in_traffic(RESET_CORE, 2, 1'b0);
  endtask
