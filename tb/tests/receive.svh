  // receive sides that start or reset without a receive clock

  localparam int RX_FIFO_BYTES = 8192;

  string receive_problems;

  function void receive_problem(input string what);
    $display("%0.1f us: %s", $realtime / 1000.0, what);
    if (receive_problems != "") receive_problems = {receive_problems, ", "};
    receive_problems = {receive_problems, what};
  endfunction

  // PORT_STATUS through every port, so a port whose replies a received PAUSE holds gives no answer
  task check_port_status_each_port(input string when);
    logic [31:0] status;
    for (int p = 0; p < 4; p++) begin
      host.read_register(REG_PORT_STATUS, status, p);
      if (errors != 0) return;
      if (status[15:0] != 16'hF00F)
        error($sformatf("PORT_STATUS read through port %0d is %h %s (held by PAUSE %b, sending XOFF %b)", p, status, when,
                        status[7:4], status[11:8]));
    end
  endtask

  // no PAUSE from the card, and every counter matches what the host sent and saw
  task check_quiet_ports(input string when, input bit data_sent);
    logic [31:0] values[$];
    receive_problems = "";
    for (int p = 0; p < 4; p++) begin
      if (host.card_pause_frames[p] != 0 || pause_frames_from_card[p] != 0)
        receive_problem($sformatf("port %0d sent %0d PAUSE frames", p, pause_frames_from_card[p]));
      read_port_block(p, values);
      if (errors != 0) return;
      for (int i = COUNTER_FIRST; i < PORT_BLOCK; i++) begin
        int expected;
        case (i)
          RX_DATA_FRAMES: expected = host.data_frames_sent[p];
          RX_CONTROL_FRAMES: expected = host.control_requests_sent[p];
          TX_CONTROL_FRAMES: expected = host.control_replies_seen[p];
          TX_DRAIN_FRAMES: expected = host.drain_frames_seen[p];
          ARP_REPLIES: expected = host.arp_replies_seen[p];
          default: expected = 0;
        endcase
        if (i == RX_FIFO_PEAK && data_sent) begin
          if (values[i] == 0 || values[i] > RX_FIFO_BYTES) receive_problem($sformatf("port %0d RX_FIFO_PEAK %0d", p, values[i]));
        end else if (values[i] != expected) begin
          receive_problem($sformatf("port %0d %s %0d, expected %0d", p, port_register_names[i], values[i], expected));
        end
      end
    end
    if (receive_problems != "") error($sformatf("%s: %s", when, receive_problems));
  endtask

  // Every RXC is held low from power-up (+RXC_START_US) and the receive-side
  // registers start away from their reset values (+RX_START_VALUES), so the
  // receive sides must hold them cleared from the start of the reset without
  // a clock. The PHY model fails the test on any frame from a port before its
  // RXC has run.
  task test_rx_clock_still_at_power_up();
    int rows_per_port;
    check_port_status_each_port("after power-up with the receive clocks still");
    if (errors != 0) return;
    check_quiet_ports("before any frame", 1'b0);
    if (errors != 0) return;

    // one frame of rows on every port must reach the flush
    rows_per_port = 100;
    for (int p = 0; p < 4; p++) begin
      host_row_t rows[$];
      pool_rows(rows, rows_per_port, 60, 32'h0500_0000 * (p + 1));
      send_rows(p, rows);
    end
    finish_query();
    if (errors != 0) return;
    host.check_arp();
    if (errors != 0) return;
    #20000;
    check_quiet_ports("after one frame of rows on every port", 1'b1);
    check_port_status_each_port("after the flush");
  endtask

  // The receive reset of one port is taken while its RXC is stopped and ends
  // on the second edge after the clock returns. The peak is kept until a
  // board reset and nothing arrives after the reset, so it must not move.
  task test_rx_reset_clock_stopped();
    int port;
    logic [31:0] peak_before, peak_after, epoch, value;
    realtime reset_time;
    host_row_t rows[$];
    port = 2;

    pool_rows(rows, 100, 40, 32'h0600_0000);
    send_rows(port, rows);
    host.wait_sequences();
    if (errors != 0) return;
    host.read_register(port_register(port, RX_FIFO_PEAK), peak_before);
    if (peak_before == 0 || peak_before > RX_FIFO_BYTES) begin
      error($sformatf("port %0d RX_FIFO_PEAK reads %0d after one frame of %0d rows", port, peak_before, rows.size()));
      return;
    end

    clock_stopped[port] = 1'b1;
    #3000;
    reset_time = $realtime;
    host.write_register(REG_SOFT_RESET, 32'd1 << port, 0);
    if (errors != 0) return;
    while ($realtime < reset_time + 20000.0) #100;
    clock_stopped[port] = 1'b0;
    wait_configured();
    if (errors != 0) return;
    host.read_register(REG_EPOCH, epoch);
    host.new_epoch(epoch[15:0]);
    host.next_query();

    host.read_register(port_register(port, RX_FIFO_PEAK), peak_after);
    if (peak_after > RX_FIFO_BYTES || peak_after != peak_before)
      error($sformatf("port %0d RX_FIFO_PEAK reads %0d after a receive reset with RXC stopped, %0d before it",
                      port, peak_after, peak_before));
    host.read_register(port_register(port, TX_PAUSE_FRAMES), value);
    if (value != 0 || pause_frames_from_card[port] != 0)
      error($sformatf("port %0d sent PAUSE with its FIFO empty (TX_PAUSE_FRAMES %0d, %0d seen)", port, value,
                      pause_frames_from_card[port]));
    if (errors != 0) return;

    // the port takes a full query again without PAUSE or a refused frame
    for (int p = 0; p < 4; p++) begin
      rows = {};
      pool_rows(rows, 147 * 2, 300, 32'h0700_0000 * (p + 1));
      send_rows(p, rows);
    end
    finish_query();
    if (errors != 0) return;
    expect_port_counter(port, RX_DROPPED, 0, "RX_DROPPED");
    expect_port_counter(port, TX_PAUSE_FRAMES, 0, "TX_PAUSE_FRAMES");
    expect_port_counter(port, CLOCK_LOSS_EVENTS, 1, "CLOCK_LOSS_EVENTS");
    expect_port_counter(port, RX_DATA_FRAMES, host.data_frames_sent[port], "RX_DATA_FRAMES");
    host.read_register(port_register(port, RX_FIFO_PEAK), value);
    if (value > RX_FIFO_BYTES) error($sformatf("port %0d RX_FIFO_PEAK reads %0d after the query", port, value));
  endtask

  // The FIFOs join again after a core reset while join_skew holds one
  // synchronizer of the handshake, or some bits of the Gray pointers, a cycle
  // late. A wrong fill shows as a PAUSE at the default marks and only in the
  // peak at the raised ones, so the reset is taken at both.
  task rx_join_across_core_reset(input join_skew_t skew);
    // A late request shows in the peak only when more words have passed since
    // the join than the FIFO held at once, so most ports take several frames.
    int first_frames [4] = '{1, 3, 4, 0};
    int second_frames [4] = '{0, 2, 1, 3};
    join_skew = skew;
    $display("%0.1f us: receive FIFO join skew %s", $realtime / 1000.0, skew.name());

    join_reset_pass(first_frames, 3, 32'h0800_0000);
    if (errors != 0) return;

    // raised marks
    host.register_port = 0;
    host.write_register(REG_XOFF_BYTES, 32'hFFFF);
    host.write_register(REG_XOFF_FRAMES, 32'hFF);
    #2000;
    if (errors != 0) return;
    join_reset_pass(second_frames, 0, 32'h0900_0000);
    if (errors != 0) return;

    for (int p = 0; p < 4; p++) begin
      if (join_skew_cycles[p] == 0) error($sformatf("port %0d: the join skew never changed a synchronizer output", p));
      if (join_skew_mismatches[p] != 0)
        error($sformatf("port %0d: %0d synchronizer outputs differ from their skewed copies", p, join_skew_mismatches[p]));
    end
  endtask

  // Frames of 147 rows on every port with a count, then a core reset written
  // through register_port, which carries no data. The peak is read 30 us after
  // the reset, well after the FIFOs have joined and any change has crossed into core_clk.
  task join_reset_pass(input int frames [4], input int register_port, input logic [31:0] base);
    logic [31:0] peak_before [4];
    logic [31:0] peak_after, value, epoch_before, epoch_after;
    realtime reset_time;
    host_row_t rows[$];
    host.register_port = register_port;

    for (int p = 0; p < 4; p++) begin
      if (frames[p] == 0) continue;
      rows = {};
      pool_rows(rows, 147 * frames[p], 100, base + 32'h0010_0000 * p);
      send_rows(p, rows);
    end
    host.wait_sequences();
    if (errors != 0) return;
    for (int p = 0; p < 4; p++) begin
      host.read_register(port_register(p, RX_FIFO_PEAK), peak_before[p]);
      if (frames[p] != 0 && (peak_before[p] == 0 || peak_before[p] > RX_FIFO_BYTES))
        error($sformatf("port %0d RX_FIFO_PEAK reads %0d after %0d frames", p, peak_before[p], frames[p]));
    end
    if (errors != 0) return;

    // core reset
    host.read_register(REG_EPOCH, epoch_before);
    reset_time = $realtime;
    host.write_register(REG_SOFT_RESET, {25'd0, RESET_CORE});
    if (errors != 0) return;
    wait_configured();
    if (errors != 0) return;
    host.read_register(REG_EPOCH, epoch_after);
    if (epoch_after[15:0] != epoch_before[15:0] + 16'd1) begin
      error($sformatf("EPOCH went from %0d to %0d over one core reset", epoch_before, epoch_after));
      return;
    end
    host.new_epoch(epoch_after[15:0]);
    host.next_query();

    while ($realtime < reset_time + 30000.0) #100;
    for (int p = 0; p < 4; p++) begin
      host.read_register(port_register(p, RX_FIFO_PEAK), peak_after);
      if (peak_after != peak_before[p])
        error($sformatf("port %0d RX_FIFO_PEAK reads %0d after a core reset, %0d before it", p, peak_after, peak_before[p]));
      host.read_register(port_register(p, TX_PAUSE_FRAMES), value);
      if (value != 0 || pause_frames_from_card[p] != 0)
        error($sformatf("port %0d sent PAUSE across a core reset (TX_PAUSE_FRAMES %0d, %0d seen)", p, value,
                        pause_frames_from_card[p]));
      if (fifo_overfills[p] != 0) error($sformatf("port %0d FIFO fill above its size on %0d cycles", p, fifo_overfills[p]));
    end
    if (errors != 0) return;

    // a full query on every port after the join
    for (int p = 0; p < 4; p++) begin
      rows = {};
      pool_rows(rows, 147 * 2, 300, base + 32'h0080_0000 + 32'h0010_0000 * p);
      send_rows(p, rows);
    end
    finish_query();
    if (errors != 0) return;
    for (int p = 0; p < 4; p++) begin
      expect_port_counter(p, RX_DROPPED, 0, "RX_DROPPED");
      expect_port_counter(p, TX_PAUSE_FRAMES, 0, "TX_PAUSE_FRAMES");
      host.read_register(port_register(p, RX_FIFO_PEAK), value);
      if (value > RX_FIFO_BYTES) error($sformatf("port %0d RX_FIFO_PEAK reads %0d after the query", p, value));
      if (fifo_overfills[p] != 0) error($sformatf("port %0d FIFO fill above its size on %0d cycles", p, fifo_overfills[p]));
    end
  endtask

  task test_rx_join_request_late();
    rx_join_across_core_reset(JOIN_REQUEST_LATE);
  endtask

  task test_rx_join_pointers_late();
    rx_join_across_core_reset(JOIN_POINTERS_LATE);
  endtask

  task test_rx_join_bits_apart();
    rx_join_across_core_reset(JOIN_BITS_APART);
  endtask
