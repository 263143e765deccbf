`timescale 1ns / 1ps

module async_fifo_tb;
  import unit_check::*;

  localparam int WIDTH = 40;
  localparam int DEPTH_LOG2 = 4;

  // edges a reset may take to reach the other side
  localparam longint WRITE_MARGIN = 6;
  localparam longint READ_MARGIN = 6;

  logic             write_clk = 1'b0;
  logic             write_reset = 1'b0;
  logic             write_valid = 1'b0;
  logic             write_ready;
  logic [WIDTH-1:0] write_data = '0;
  logic             read_clk = 1'b0;
  logic             read_reset = 1'b0;
  logic             read_valid;
  logic             read_ready = 1'b0;
  logic [WIDTH-1:0] read_data;

  async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) dut (.*);

  // clocks with jitter, so the phases drift
  real write_half = 4.0;
  real read_half = 5.333;
  int  jitter_permille = 30;
  bit  write_running = 1'b1;

  initial forever begin
    #(jittered(write_half, jitter_permille));
    if (write_running) write_clk = ~write_clk;
  end

  initial forever begin
    #(jittered(read_half, jitter_permille));
    read_clk = ~read_clk;
  end

  // words carry their acceptance number and a check byte
  function automatic logic [WIDTH-1:0] encode(input int unsigned number);
    logic [7:0] check_byte;
    check_byte = number[7:0] ^ number[15:8] ^ number[23:16] ^ number[31:24] ^ 8'hA5;
    return {check_byte, number};
  endfunction

  typedef struct {
    bit     from_read;
    longint write_edge;
    longint read_edge;
  } reset_record_t;

  reset_record_t resets[$];
  longint        accept_edge[$];
  longint        write_edges = 0;
  longint        read_edges = 0;
  longint        accepted = 0;
  longint        last_delivered = -1;
  longint        delivered = 0;

  int write_percent = 70;
  int read_percent = 70;
  bit stop_writes = 1'b0;
  int write_reset_cycles = 0;
  int read_reset_cycles = 0;
  bit expect_empty = 1'b0;
  bit exempt_level = 1'b0;
  int exempt_edges = 0;
  int write_reset_edges = 0;

  function automatic void record_reset(input bit from_read);
    resets.push_back('{from_read, write_edges, read_edges});
    exempt_level = 1'b1;
    exempt_edges = READ_MARGIN + 6;
  endfunction

  // a word may be missing when a reset came after it was accepted
  function automatic bit lossable(input longint number);
    foreach (resets[i])
      if (accept_edge[number] < resets[i].write_edge + (resets[i].from_read ? WRITE_MARGIN : 1)) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit stale(input longint number);
    foreach (resets[i])
      if (accept_edge[number] <= resets[i].write_edge - (resets[i].from_read ? 1 : 0) &&
          read_edges > resets[i].read_edge + (resets[i].from_read ? 0 : READ_MARGIN)) return 1'b1;
    return 1'b0;
  endfunction

  // write side
  always @(posedge write_clk) begin
    bit in_reset;
    bit resetting;
    bit pending;

    write_edges++;
    in_reset = write_reset;
    write_reset_edges = in_reset ? write_reset_edges + 1 : 0;
    if (write_reset_edges > 1 && write_ready !== 1'b0) fail("write_ready high while the write side is in reset");
    if (write_valid && write_ready && !in_reset) begin
      accept_edge.push_back(write_edges);
      accepted++;
    end

    resetting = write_reset_cycles > 0;
    if (resetting) begin
      if (!write_reset) record_reset(1'b0);
      write_reset <= 1'b1;
      write_reset_cycles--;
    end else begin
      write_reset <= 1'b0;
    end

    pending = write_valid && !write_ready && !in_reset;
    if (resetting) begin
      write_valid <= 1'b0;
    end else if (!pending) begin
      write_valid <= !stop_writes && chance(write_percent);
      write_data <= encode(32'(accepted));
    end
  end

  // read side
  always @(posedge read_clk) begin
    bit in_reset;
    longint number;

    read_edges++;
    in_reset = read_reset;
    if (exempt_edges > 0) exempt_edges--;
    else exempt_level = 1'b0;

    if (read_valid === 1'b1 && !in_reset) begin
      number = longint'(read_data[31:0]);
      if (expect_empty)
        fail($sformatf("read side offers word %0d while it must be empty", number));
      else if (read_data !== encode(read_data[31:0]))
        fail($sformatf("corrupt word %h", read_data));
      else if (number >= accepted)
        fail($sformatf("word %0d offered but never written", number));
      else if (number <= last_delivered)
        fail($sformatf("word %0d offered again or out of order (last %0d)", number, last_delivered));
      else if (stale(number))
        fail($sformatf("stale word %0d from before a reset", number));
      else if (read_ready) begin
        for (longint skipped = last_delivered + 1; skipped < number; skipped++)
          if (!lossable(skipped)) fail($sformatf("word %0d lost without a reset", skipped));
        last_delivered = number;
        delivered++;
      end
    end

    if (read_reset_cycles > 0) begin
      if (!read_reset) record_reset(1'b1);
      read_reset <= 1'b1;
      read_reset_cycles--;
    end else begin
      read_reset <= 1'b0;
    end
    read_ready <= chance(read_percent);
  end

  stream_check #(.WIDTH(WIDTH), .NAME("write")) write_check (
    .clk(write_clk), .source_reset(write_reset), .sink_reset(write_reset), .exempt(1'b0),
    .valid(write_valid), .ready(write_ready), .data(write_data));

  stream_check #(.WIDTH(WIDTH), .NAME("read")) read_check (
    .clk(read_clk), .source_reset(read_reset), .sink_reset(read_reset),
    .exempt(exempt_level || write_reset || read_reset),
    .valid(read_valid), .ready(read_ready), .data(read_data));

  task automatic read_cycles(input int count);
    repeat (count) @(posedge read_clk);
  endtask

  task automatic write_cycles(input int count);
    repeat (count) @(posedge write_clk);
  endtask

  // traffic must flow in every phase
  task automatic phase(input string name, input int count);
    longint accepted_before;
    longint delivered_before;
    accepted_before = accepted;
    delivered_before = delivered;
    if ($test$plusargs("verbose")) $display("phase %s from %0t ps", name, $time);
    read_cycles(count);
    if (accepted - accepted_before < 50 || delivered - delivered_before < 50)
      fail($sformatf("phase %s: only %0d words written and %0d read", name,
                     accepted - accepted_before, delivered - delivered_before));
  endtask

  task automatic drain_and_check(input string name);
    stop_writes = 1'b1;
    read_percent = 100;
    read_cycles(100);
    for (longint number = last_delivered + 1; number < accepted; number++)
      if (!lossable(number)) begin
        fail($sformatf("%s: word %0d written and never read", name, number));
        break;
      end
    stop_writes = 1'b0;
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));

    write_reset_cycles = 8;
    read_reset_cycles = 8;
    read_cycles(40);

    // frequency ratios
    write_percent = 90; read_percent = 60;
    phase("write faster", 3000);
    write_half = 5.333; read_half = 4.0;
    phase("read faster", 3000);
    write_half = 4.0; read_half = 4.0004; jitter_permille = 4;
    phase("near equal", 4000);
    jitter_permille = 30;
    write_percent = 100; read_percent = 5;
    phase("mostly full", 2000);
    write_percent = 10; read_percent = 100;
    phase("mostly empty", 2000);
    write_half = 4.0; read_half = 5.333; write_percent = 80; read_percent = 70;
    drain_and_check("ratios");

    // write side reset in mid-traffic
    repeat (8) begin
      read_cycles(random_range(20, 300));
      write_reset_cycles = random_range(1, 16);
      phase("after write reset", 400);
    end
    drain_and_check("write resets");

    // read side reset in mid-traffic
    repeat (8) begin
      read_cycles(random_range(20, 300));
      read_reset_cycles = random_range(1, 16);
      phase("after read reset", 400);
    end
    drain_and_check("read resets");

    // both sides, overlapping and close together
    repeat (6) begin
      read_cycles(random_range(20, 200));
      write_reset_cycles = random_range(1, 12);
      read_cycles(random_range(0, 10));
      read_reset_cycles = random_range(1, 12);
      phase("after both resets", 400);
    end
    drain_and_check("both resets");

    // full FIFO, write clock stopped, read side reset
    repeat (3) begin
      read_percent = 0; write_percent = 100;
      read_cycles(100);
      write_running = 1'b0;
      read_cycles(20);
      read_reset_cycles = random_range(1, 16);
      if ($test$plusargs("verbose"))
        $display("read reset of %0d cycles at %0t ps, write clock stopped", read_reset_cycles, $time);
      read_percent = 100;
      read_cycles(30);
      expect_empty = 1'b1;
      read_cycles(300);
      expect_empty = 1'b0;
      write_running = 1'b1;
      write_percent = 80; read_percent = 70;
      phase("after read reset with the write clock stopped", 600);
    end
    drain_and_check("stopped write clock");

    // write reset asserted while its clock is stopped, released after it resumes
    repeat (3) begin
      read_percent = 0; write_percent = 100;
      read_cycles(100);
      write_running = 1'b0;
      read_cycles(10);
      #1.3;
      if ($test$plusargs("verbose")) $display("write reset at %0t ps, write clock stopped", $time);
      write_reset = 1'b1;
      record_reset(1'b0);
      write_reset_cycles = 3;
      read_percent = 100;
      read_cycles(int'(READ_MARGIN) + 2);
      expect_empty = 1'b1;
      read_cycles(300);
      expect_empty = 1'b0;
      write_running = 1'b1;
      write_percent = 80; read_percent = 70;
      phase("after write reset with its clock stopped", 600);
    end
    drain_and_check("final");

    $display("async_fifo_tb: %0d words written, %0d read, %0d resets", accepted, delivered, resets.size());
    finish("async_fifo");
  end

  initial begin
    #5ms;
    fail("time-out");
    finish("async_fifo");
  end

endmodule
