  // transmit MAC as sampled by the watch
  localparam logic [2:0] MAC_SETUP = 3'd1;
  localparam logic [1:0] MAC_KIND_DRAIN = 2'd3;
  localparam realtime TX_PERIOD = 8.0;
  localparam realtime CORE_PERIOD = 32.0 / 3.0;
  localparam int TIMED_PORT = 3;

  realtime drain_setups [4][$];
  realtime tx_reset_rises[$];
  realtime tx_reset_falls[$];
  realtime flush_writes[$];
  bit      transmit_watch_running = 1'b0;

  // The netlist build (NO_INCLUDES) has no internal hierarchy, so the watch that
  // times test_drain_core_reset exists only on the RTL; on a netlist the test fails.
`ifndef NO_INCLUDES
  function bit drain_setup_cycle(input int port);
    case (port)
      0: return tb_top.dut.u_shell.port[0].u_mac_port.u_transmit.state == MAC_SETUP
                && tb_top.dut.u_shell.port[0].u_mac_port.u_transmit.kind == MAC_KIND_DRAIN;
      1: return tb_top.dut.u_shell.port[1].u_mac_port.u_transmit.state == MAC_SETUP
                && tb_top.dut.u_shell.port[1].u_mac_port.u_transmit.kind == MAC_KIND_DRAIN;
      2: return tb_top.dut.u_shell.port[2].u_mac_port.u_transmit.state == MAC_SETUP
                && tb_top.dut.u_shell.port[2].u_mac_port.u_transmit.kind == MAC_KIND_DRAIN;
      default: return tb_top.dut.u_shell.port[3].u_mac_port.u_transmit.state == MAC_SETUP
                      && tb_top.dut.u_shell.port[3].u_mac_port.u_transmit.kind == MAC_KIND_DRAIN;
    endcase
  endfunction

  // Both loops sample on the falling edge, when the registers of the rising edge have settled.
  // A drain frame is logged in its setup cycle, the cycle after the MAC left TX_IDLE.
  task start_transmit_watch();
    if (transmit_watch_running) return;
    transmit_watch_running = 1'b1;
    fork
      begin
        bit reset_before;
        reset_before = 1'b0;
        forever begin
          @(negedge tb_top.dut.tx_clk);
          for (int p = 0; p < 4; p++) if (drain_setup_cycle(p)) drain_setups[p].push_back($realtime);
          if (tb_top.dut.core_tx_reset === 1'b1 && !reset_before) tx_reset_rises.push_back($realtime);
          if (tb_top.dut.core_tx_reset === 1'b0 && reset_before) tx_reset_falls.push_back($realtime);
          reset_before = tb_top.dut.core_tx_reset === 1'b1;
        end
      end
      forever begin
        @(negedge tb_top.dut.core_clk);
        if (tb_top.dut.reg_request === 1'b1 && tb_top.dut.reg_write === 1'b1 && tb_top.dut.reg_address == 10'h001)
          flush_writes.push_back($realtime);
      end
    join_none
  endtask
`else
  task start_transmit_watch();
    error("test_drain_core_reset needs the RTL hierarchy, which the netlist build does not have");
  endtask
`endif

  function void clear_transmit_watch();
    foreach (drain_setups[p]) drain_setups[p] = {};
    tx_reset_rises = {};
    tx_reset_falls = {};
    flush_writes = {};
  endfunction

  function int tx_cycles(input realtime span);
    return $rtoi(span / TX_PERIOD + (span < 0 ? -0.5 : 0.5));
  endfunction

  // A core read takes about 11 core_clk cycles of the register block and a shell read 5, so a mix
  // of the two sets the delay from FLUSH to SOFT_RESET to within a cycle.
  function void filler_mix(input int core_cycles, output int core_reads, output int shell_reads);
    int best;
    best = -1;
    core_reads = 0;
    shell_reads = 0;
    for (int c = 0; c <= 62; c++)
      for (int s = 0; s + c <= 62; s++) begin
        int miss;
        miss = 11 * c + 5 * s - core_cycles;
        if (miss < 0) miss = -miss;
        if (best < 0 || miss < best) begin
          best = miss;
          core_reads = c;
          shell_reads = s;
        end
      end
  endfunction

  // One request keeps the delay in core_clk cycles, clear of the receive path's jitter.
  task flush_then_core_reset(input int core_reads, input int shell_reads);
    register_op_t ops[$];
    register_result_t results[$];
    bit answered;
    ops.push_back('{1'b1, REG_FLUSH, 32'd1});
    repeat (core_reads) ops.push_back('{1'b0, REG_CORE_VARIANT, 32'd0});
    repeat (shell_reads) ops.push_back('{1'b0, REG_SCRATCH, 32'd0});
    ops.push_back('{1'b1, REG_SOFT_RESET, {25'd0, RESET_CORE}});
    host.register_access(0, ops, results, answered);
    if (!answered) error("no reply to the request that writes FLUSH and SOFT_RESET");
  endtask

  // the card answers again in the next epoch with its flush abandoned
  task await_core_reset(input logic [31:0] epoch_before);
    logic [31:0] status, epoch_after;
    realtime start;
    start = $realtime;
    forever begin
      host.read_register(REG_PORT_STATUS, status);
      if (status[3:0] == 4'hF && status[15:12] == 4'hF && tx_reset_falls.size() != 0) break;
      if ($realtime - start > 600000.0) begin
        error($sformatf("PORT_STATUS %h after the core reset", status));
        return;
      end
      #5000;
    end
    host.read_register(REG_EPOCH, epoch_after);
    if (epoch_after[15:0] != epoch_before[15:0] + 16'd1)
      error($sformatf("EPOCH went from %0d to %0d over one core reset", epoch_before, epoch_after));
    host.expect_register(REG_FLUSH_COUNT, 0, "FLUSH_COUNT after the core reset");
    host.expect_register(REG_FLUSH, 0, "FLUSH after the core reset");
    host.new_epoch(epoch_after[15:0]);
    host.next_query();
  endtask

  // core reset ending inside the header of a drain frame, then a flush that must deliver every run
  task test_drain_core_reset();
    host_row_t none[$];
    realtime first_setup, target;
    int core_reads, shell_reads, cycles;
    int bad_frames_before;
    logic [31:0] epoch, flushes;
    bit placed, completed;
    string problem;

    start_transmit_watch();

    // undisturbed flush of empty runs
    clear_transmit_watch();
    finish_query();
    if (errors != 0) return;
    if (flush_writes.size() != 1 || drain_setups[TIMED_PORT].size() == 0) begin
      error($sformatf("%0d FLUSH writes and %0d drain frames of port %0d seen in the first flush", flush_writes.size(),
                      drain_setups[TIMED_PORT].size(), TIMED_PORT));
      return;
    end
    first_setup = drain_setups[TIMED_PORT][0] - flush_writes[0];
    $display("%0.1f us: port %0d starts its first drain frame %0d tx_clk cycles after the FLUSH write", $realtime / 1000.0,
             TIMED_PORT, tx_cycles(first_setup));

    // From the setup cycle S, header bytes go out in cycles S + 9 to S + 50 and the payload from
    // S + 51. core_tx_reset lasts 40 cycles and rises on a ref_clk edge (5 cycles apart), so a rise
    // aimed at S + 5 ends in the header with a ref_clk period to spare on either side.
    target = first_setup + 5 * TX_PERIOD;

    // The first guess counts 30 core_clk cycles for the FLUSH op and the path to core_tx_reset.
    // Every later attempt corrects by what the previous one missed.
    cycles = $rtoi(target / CORE_PERIOD) - 30;
    placed = 1'b0;
    for (int attempt = 0; attempt < 4 && !placed; attempt++) begin
      realtime rise, fall;
      filler_mix(cycles, core_reads, shell_reads);
      for (int p = 0; p < 4; p++) host.send_data(p, none);
      host.wait_sequences();
      if (errors != 0) return;
      host.read_register(REG_EPOCH, epoch);
      bad_frames_before = host.bad_frames_seen;
      host.tolerate_bad_frames_until = $realtime + 200000.0;
      clear_transmit_watch();
      flush_then_core_reset(core_reads, shell_reads);
      if (errors != 0) return;
      await_core_reset(epoch);
      if (errors != 0) return;
      if (flush_writes.size() != 1 || tx_reset_rises.size() != 1 || tx_reset_falls.size() != 1) begin
        error($sformatf("%0d FLUSH writes and %0d core_tx_reset pulses seen around one core reset", flush_writes.size(),
                        tx_reset_rises.size()));
        return;
      end
      rise = tx_reset_rises[0];
      fall = tx_reset_falls[0];
      foreach (drain_setups[TIMED_PORT][i]) begin
        realtime setup;
        setup = drain_setups[TIMED_PORT][i];
        if (rise >= setup && fall >= setup + 9 * TX_PERIOD && fall <= setup + 50 * TX_PERIOD) placed = 1'b1;
      end
      $display("%0.1f us: %0d core and %0d shell reads, core_tx_reset from cycle %0d to %0d after FLUSH, port %0d frame at %0d",
               $realtime / 1000.0, core_reads, shell_reads, tx_cycles(rise - flush_writes[0]), tx_cycles(fall - flush_writes[0]),
               TIMED_PORT, tx_cycles(first_setup));
      cycles += $rtoi((target - (rise - flush_writes[0])) / CORE_PERIOD);
    end
    if (!placed) begin
      error($sformatf("core_tx_reset never ended inside the header of a drain frame of port %0d", TIMED_PORT));
      return;
    end
    if (host.bad_frames_seen == bad_frames_before)
      error($sformatf("the drain frame of port %0d cut by the core reset left with a good FCS", TIMED_PORT));
    host.tolerate_bad_frames_until = $realtime;

    // next flush
    make_query(12, 400, 32'h2400_0000);
    send_query();
    for (int p = 0; p < 4; p++) host.send_data(p, none);
    host.wait_sequences();
    if (errors != 0) return;
    host.expect_gaps = 1'b1;
    host.run_flush(flushes, completed);
    host.expect_gaps = 1'b0;
    if (!completed) return;
    for (int p = 0; p < 4; p++) begin
      int first;
      first = -1;
      foreach (host.drains[i]) if (host.drains[i].port == p) begin
        first = host.drains[i].sequence_count;
        break;
      end
      if (first != 0) error($sformatf("port %0d: first drain frame after the core reset carries sequence %0d", p, first));
    end
    problem = host.check_flush(flushes, 4'hF);
    if (problem != "") error($sformatf("flush %0d after the core reset: %s", flushes, problem));
    if (errors != 0) return;
    check_counters();
    host.next_query();
  endtask

  // frames as they leave the pins, sampled like the PHY model does
  int frames_captured [4] = '{0, 0, 0, 0};
  int replies_checked = 0;
  int drains_checked = 0;
  int markers_checked = 0;

  task start_wire_watch();
    for (int p = 0; p < 4; p++) begin
      fork
        automatic int port = p;
        watch_wire(port);
      join_none
    end
  endtask

  // A frame already under way when the watch starts is skipped.
  task watch_wire(input int port);
    bytes_t line;
    logic [3:0] low;
    bit enable, idle_seen;
    idle_seen = 1'b0;
    forever begin
      @(posedge tb_top.txc[port]);
      #(tx_sample_delay);
      low = tb_top.txd[port];
      enable = tb_top.tx_ctl[port] === 1'b1;
      @(negedge tb_top.txc[port]);
      #(tx_sample_delay);
      if (enable && idle_seen) begin
        line.push_back({tb_top.txd[port], low});
      end else if (!enable) begin
        if (line.size() != 0) check_ipv4_header(port, line);
        line = {};
        idle_seen = 1'b1;
      end
    end
  endtask

  task check_ipv4_header(input int port, input bytes_t line);
    bytes_t data;
    int start;
    int unsigned fcs;
    logic [31:0] fields;
    logic [15:0] source_port;
    string kind;

    frames_captured[port]++;
    start = 0;
    while (start < line.size() && line[start] == 8'h55) start++;
    if (start >= line.size() || line[start] != 8'hD5 || line.size() < start + 1 + 64) return;
    for (int i = start + 1; i < line.size() - 4; i++) data.push_back(line[i]);
    fcs = {line[line.size() - 1], line[line.size() - 2], line[line.size() - 3], line[line.size() - 4]};
    if (fcs != crc32(data) || get16(data, 12) != TYPE_IPV4) return;

    source_port = get16(data, 34);
    if (source_port == host.control_port) begin
      kind = "control reply";
      replies_checked++;
    end else if (source_port == host.data_port && data[42 + 6][6]) begin
      kind = "marker";
      markers_checked++;
    end else begin
      kind = "drain frame";
      drains_checked++;
    end
    fields = get32(data, 18);
    if (fields != 32'h0000_4000)
      error($sformatf("port %0d: %s sent with IPv4 bytes 18 to 21 %h %h %h %h, expected 00 00 40 00", port, kind,
                      fields[31:24], fields[23:16], fields[15:8], fields[7:0]));
    if (fold(ones_sum(data, 14, 20)) != 16'hFFFF)
      error($sformatf("port %0d: %s sent with IPv4 header checksum %h, which does not verify", port, kind, get16(data, 24)));
  endtask

  // identification, flags and header checksum of every IPv4 frame the card sends
  task test_ipv4_header();
    int frames_before [4];

    foreach (frames_before[p]) frames_before[p] = frames_from_card[p];
    start_wire_watch();

    repeat (3) host.expect_register(REG_ID, 32'h5AB1_0001, "ID");
    host.check_arp();
    if (variant != 0) begin
      make_query(40, 30, 32'h2500_0000);
      send_query();
      finish_query();
    end
    if (errors != 0) return;

    #5000;
    for (int p = 0; p < 4; p++)
      if (frames_captured[p] != frames_from_card[p] - frames_before[p])
        error($sformatf("port %0d: %0d frames taken from the pins, the PHY model received %0d", p, frames_captured[p],
                        frames_from_card[p] - frames_before[p]));
    if (replies_checked < 3) error($sformatf("%0d control replies checked", replies_checked));
    if (variant != 0 && (drains_checked == 0 || markers_checked < 4))
      error($sformatf("%0d drain frames and %0d markers checked", drains_checked, markers_checked));
    $display("%0.1f us: IPv4 header checked on %0d control replies, %0d drain frames and %0d markers", $realtime / 1000.0,
             replies_checked, drains_checked, markers_checked);
  endtask
