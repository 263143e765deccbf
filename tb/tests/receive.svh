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
