`timescale 1ns / 1ps

module tb_fourstate;
  import tb_report::*;

  parameter integer VARIANT = 1;
  parameter real CHECK_FROM = 1000.0;
  parameter real RUN_LIMIT = 600000.0;

  localparam integer ROWS = 48;
  localparam integer KEYS = 8;
  localparam integer END_SEQUENCE = 16'h0102;
  localparam integer FRAME_SPACE = 2048;

  reg        ref_clk = 1'b0;
  reg        reset_n = 1'b0;
  wire       programn;
  wire [4:0] led;
  wire       mdc;
  wire       mdio;
  wire       phy_reset_n;
  reg  [3:0] rxc = 4'd0;
  reg  [3:0] rx_ctl = 4'd0;
  reg  [3:0] rxd0 = 4'd0;
  wire [3:0] txc;
  wire [3:0] tx_ctl;
  wire [3:0] txd0, txd1, txd2, txd3;
  wire       sdram_clk0, sdram_cke0, sdram_cs_n0, sdram_ras_n0, sdram_cas_n0, sdram_we_n0;
  wire       sdram_clk1, sdram_cke1, sdram_cs_n1, sdram_ras_n1, sdram_cas_n1, sdram_we_n1;
  wire [1:0] sdram_ba0, sdram_ba1;
  wire [12:0] sdram_a0, sdram_a1;
  wire [3:0] sdram_dqm0, sdram_dqm1;
  wire [31:0] sdram_dq0, sdram_dq1;
  wire [15:0] txd = {txd3, txd2, txd1, txd0};

  always #20 ref_clk = !ref_clk;
  assign (weak1, weak0) mdio = 1'b1;

  // receive clocks
  // +RX_CLOCK_START=<ns> holds every RXC low from power-up until then, as
  // PHYs still in reset do. Port 0 is offset so that no two ports share edges.
  integer rx_clock_start = 0;
  reg     rx_running = 1'b0;

  initial begin
    if (!$value$plusargs("RX_CLOCK_START=%d", rx_clock_start)) rx_clock_start = 0;
    #(rx_clock_start) rx_running = 1'b1;
  end

  always #4 if (rx_running) rxc[0] = !rxc[0];
  always #4.0004 if (rx_running) rxc[1] = !rxc[1];
  always #3.9996 if (rx_running) rxc[2] = !rxc[2];
  always #4.0002 if (rx_running) rxc[3] = !rxc[3];

  sabalan_top #(.VARIANT(VARIANT), .COUNT_LIMIT(32'd40)) dut (
    .ref_clk(ref_clk), .reset_n(reset_n), .programn(programn), .led(led),
    .phy0_rxc(rxc[0]), .phy0_rx_ctl(rx_ctl[0]), .phy0_rxd(rxd0), .phy0_txc(txc[0]), .phy0_tx_ctl(tx_ctl[0]), .phy0_txd(txd0),
    .phy1_rxc(rxc[1]), .phy1_rx_ctl(1'b0), .phy1_rxd(4'd0), .phy1_txc(txc[1]), .phy1_tx_ctl(tx_ctl[1]), .phy1_txd(txd1),
    .phy2_rxc(rxc[2]), .phy2_rx_ctl(1'b0), .phy2_rxd(4'd0), .phy2_txc(txc[2]), .phy2_tx_ctl(tx_ctl[2]), .phy2_txd(txd2),
    .phy3_rxc(rxc[3]), .phy3_rx_ctl(1'b0), .phy3_rxd(4'd0), .phy3_txc(txc[3]), .phy3_tx_ctl(tx_ctl[3]), .phy3_txd(txd3),
    .mdc(mdc), .mdio(mdio), .phy_reset_n(phy_reset_n),
    .sdram0_clk(sdram_clk0), .sdram0_cke(sdram_cke0), .sdram0_cs_n(sdram_cs_n0), .sdram0_ras_n(sdram_ras_n0),
    .sdram0_cas_n(sdram_cas_n0), .sdram0_we_n(sdram_we_n0), .sdram0_ba(sdram_ba0), .sdram0_a(sdram_a0),
    .sdram0_dq(sdram_dq0), .sdram0_dqm(sdram_dqm0),
    .sdram1_clk(sdram_clk1), .sdram1_cke(sdram_cke1), .sdram1_cs_n(sdram_cs_n1), .sdram1_ras_n(sdram_ras_n1),
    .sdram1_cas_n(sdram_cas_n1), .sdram1_we_n(sdram_we_n1), .sdram1_ba(sdram_ba1), .sdram1_a(sdram_a1),
    .sdram1_dq(sdram_dq1), .sdram1_dqm(sdram_dqm1)
  );

  sdram_model #(.NAME("sdram0"), .BOARD_DELAY(4.75)) sdram0 (
    .clk(sdram_clk0), .cke(sdram_cke0), .cs_n(sdram_cs_n0), .ras_n(sdram_ras_n0), .cas_n(sdram_cas_n0),
    .we_n(sdram_we_n0), .ba(sdram_ba0), .a(sdram_a0), .dq(sdram_dq0), .dqm(sdram_dqm0));
  sdram_model #(.NAME("sdram1"), .BOARD_DELAY(4.75)) sdram1 (
    .clk(sdram_clk1), .cke(sdram_cke1), .cs_n(sdram_cs_n1), .ras_n(sdram_ras_n1), .cas_n(sdram_cas_n1),
    .we_n(sdram_we_n1), .ba(sdram_ba1), .a(sdram_a1), .dq(sdram_dq1), .dqm(sdram_dqm1));

  // control outputs
  reg        checking = 1'b0;
  reg [81:0] controls;
  integer    unknown_reports = 0;

  // sampled every nanosecond, so a glitch shorter than that can be missed
  always #1 begin
    controls = {programn, led, mdc, phy_reset_n, txc, tx_ctl, txd0, txd1, txd2, txd3,
                sdram_clk0, sdram_cke0, sdram_cs_n0, sdram_ras_n0, sdram_cas_n0, sdram_we_n0, sdram_ba0, sdram_a0, sdram_dqm0,
                sdram_clk1, sdram_cke1, sdram_cs_n1, sdram_ras_n1, sdram_cas_n1, sdram_we_n1, sdram_ba1, sdram_a1, sdram_dqm1};
    if (checking && ^controls === 1'bx && unknown_reports < 5) begin
      unknown_reports = unknown_reports + 1;
      error($sformatf("unknown control output %b", controls));
    end
  end

  initial begin
    if ($test$plusargs("FORCE_UNKNOWN")) begin
      #(500.0 + CHECK_FROM + 1000.0);
      force led[4] = 1'bx;
    end
  end

  // frames sent to port 0
  reg [7:0] frame [0:1599];
  integer   length;
  integer   udp_start;

  task put(input [7:0] value);
    begin
      frame[length] = value;
      length = length + 1;
    end
  endtask

  task put16(input [15:0] value);
    begin
      put(value[15:8]);
      put(value[7:0]);
    end
  endtask

  task put32(input [31:0] value);
    begin
      put16(value[31:16]);
      put16(value[15:0]);
    end
  endtask

  // host 02-00-00-00-00-01 at 192.168.10.1 to port 0 at 192.168.10.16
  task start_udp(input [15:0] destination_port);
    begin
      length = 0;
      put16(16'h025A); put32(32'hB000_0000);
      put16(16'h0200); put32(32'h0000_0001);
      put16(16'h0800);
      put16(16'h4500); put16(16'h0000); put16(16'h0001); put16(16'h4000);
      put16(16'h4011); put16(16'h0000);
      put32(32'hC0A8_0A01); put32(32'hC0A8_0A10);
      put16(16'h6000); put16(destination_port); put16(16'h0000); put16(16'h0000);
      udp_start = length;
    end
  endtask

  task finish_udp;
    integer i;
    reg [31:0] sum;
    reg [15:0] udp_length;
    begin
      udp_length = length - 34;
      {frame[16], frame[17]} = udp_length + 16'd20;
      {frame[38], frame[39]} = udp_length;
      sum = 0;
      for (i = 14; i < 34; i = i + 2) sum = sum + {frame[i], frame[i + 1]};
      sum = sum[15:0] + sum[31:16];
      sum = sum[15:0] + sum[31:16];
      frame[24] = ~sum[15:8];
      frame[25] = ~sum[7:0];
      while (length < 60) put(8'h00);
    end
  endtask

  function [31:0] crc_step(input [31:0] crc, input [7:0] value);
    integer b;
    reg [31:0] c;
    begin
      c = crc ^ value;
      for (b = 0; b < 8; b = b + 1) c = c[0] ? ((c >> 1) ^ 32'hEDB8_8320) : (c >> 1);
      crc_step = c;
    end
  endfunction

  // one byte per rxc[0] cycle, data centred between the clock edges
  task send_byte(input [7:0] value, input valid);
    begin
      @(negedge rxc[0]);
      #2 rxd0 = value[3:0];
      rx_ctl[0] = valid;
      @(posedge rxc[0]);
      #2 rxd0 = value[7:4];
    end
  endtask

  task send_frame;
    integer i;
    reg [31:0] crc;
    begin
      crc = 32'hFFFF_FFFF;
      for (i = 0; i < length; i = i + 1) crc = crc_step(crc, frame[i]);
      crc = ~crc;
      for (i = 0; i < 7; i = i + 1) send_byte(8'h55, 1'b1);
      send_byte(8'hD5, 1'b1);
      for (i = 0; i < length; i = i + 1) send_byte(frame[i], 1'b1);
      for (i = 0; i < 4; i = i + 1) send_byte(crc[8 * i +: 8], 1'b1);
      for (i = 0; i < 12; i = i + 1) send_byte(8'h00, 1'b0);
    end
  endtask

  // register requests
  reg [15:0] op_address [0:63];
  reg [31:0] op_data [0:63];
  reg        op_write [0:63];
  integer    op_count;
  reg [15:0] request_id = 16'h1200;

  reg [7:0]  reply_status [0:63];
  reg [31:0] reply_data [0:63];
  reg [15:0] reply_id = 16'h0000;
  integer    reply_count = 0;
  integer    replies = 0;
  reg        replied;

  task add_op(input write, input [15:0] address, input [31:0] data);
    begin
      op_write[op_count] = write;
      op_address[op_count] = address;
      op_data[op_count] = data;
      op_count = op_count + 1;
    end
  endtask

  task access;
    integer i;
    integer tries;
    real    deadline;
    begin
      replied = 1'b0;
      tries = 0;
      while (!replied && tries < 3) begin
        request_id = request_id + 16'd1;
        start_udp(16'h5AB1);
        put16(request_id);
        put16(op_count);
        for (i = 0; i < op_count; i = i + 1) begin
          put(op_write[i]); put(8'h00); put16(op_address[i]); put32(op_write[i] ? op_data[i] : 32'd0);
        end
        finish_udp;
        send_frame;
        deadline = $realtime + 20000.0;
        while (!(reply_id == request_id && reply_count == op_count) && $realtime < deadline) #100;
        replied = reply_id == request_id && reply_count == op_count;
        tries = tries + 1;
      end
      op_count = 0;
    end
  endtask

  task read_one(input [15:0] address);
    begin
      op_count = 0;
      add_op(1'b0, address, 32'd0);
      access;
    end
  endtask

  // expected partials, one per key
  reg signed [31:0] row_measure [0:ROWS - 1];
  reg        [15:0] row_weight [0:ROWS - 1];
  reg        [31:0] expected_count [0:KEYS - 1];
  reg        [63:0] expected_acc0 [0:KEYS - 1];
  reg        [63:0] expected_acc1 [0:KEYS - 1];
  reg        [31:0] drained_count [0:KEYS - 1];
  reg        [63:0] drained_acc0 [0:KEYS - 1];
  reg        [63:0] drained_acc1 [0:KEYS - 1];

  function [31:0] key_of(input integer k);
    key_of = 32'h0001_0000 + 32'h0000_0F1D * k;
  endfunction

  task send_rows;
    integer i;
    integer k;
    reg signed [63:0] product;
    begin
      for (k = 0; k < KEYS; k = k + 1) begin
        expected_count[k] = 0;
        expected_acc0[k] = 0;
        expected_acc1[k] = 0;
        drained_count[k] = 0;
        drained_acc0[k] = 0;
        drained_acc1[k] = 0;
      end
      start_udp(16'h5AB0);
      put16(16'h0101);
      for (i = 0; i < ROWS; i = i + 1) begin
        k = i % KEYS;
        row_measure[i] = 1000 * i - 20000;
        row_weight[i] = 16'd3 + i;
        put32(key_of(k)); put32(row_measure[i]); put16(row_weight[i]);
        expected_count[k] = expected_count[k] + 1;
        if (VARIANT == 2) begin
          product = row_measure[i] * $signed({1'b0, row_weight[i]});
          expected_acc0[k] = expected_acc0[k] + product;
          product = row_measure[i] * row_measure[i];
          expected_acc1[k] = expected_acc1[k] + product;
        end else begin
          expected_acc0[k] = expected_acc0[k] + {{32{row_measure[i][31]}}, row_measure[i]};
          expected_acc1[k] = expected_acc1[k] + row_weight[i];
        end
      end
      finish_udp;
      send_frame;

      start_udp(16'h5AB0);
      put16(END_SEQUENCE);
      finish_udp;
      send_frame;
    end
  endtask

  // transmit pins of every port
  reg [7:0]  sent [0:4 * FRAME_SPACE - 1];
  reg [15:0] drain_epoch = 16'd0;
  reg        flush_written = 1'b0;
  integer    drain_frames = 0;
  integer    drain_records = 0;
  integer    frames_on_port [0:3];
  reg [15:0] run_ended = 16'd0;
  reg [3:0]  marker_seen = 4'd0;

  initial for (int port = 0; port < 4; port = port + 1) frames_on_port[port] = 0;

  function [15:0] get16(input integer at);
    get16 = {sent[at], sent[at + 1]};
  endfunction

  function [31:0] get32(input integer at);
    get32 = {get16(at), get16(at + 2)};
  endfunction

  function [63:0] get64(input integer at);
    get64 = {get32(at), get32(at + 4)};
  endfunction

  task automatic take_reply(input integer at, input integer count);
    integer i;
    begin
      for (i = 0; i < count && i < 64; i = i + 1) begin
        reply_status[i] = sent[at + 4 + 8 * i + 1];
        reply_data[i] = get32(at + 4 + 8 * i + 4);
      end
      reply_count = get16(at + 2);
      reply_id = get16(at);
      replies = replies + 1;
    end
  endtask

  task automatic take_drain(input integer port, input integer at, input integer payload);
    integer r;
    integer k;
    integer records;
    integer record;
    reg [31:0] key;
    reg [7:0]  flags;
    begin
      records = get16(at + 8);
      flags = sent[at + 6];
      drain_frames = drain_frames + 1;
      drain_records = drain_records + records;
      if (VARIANT == 0) error($sformatf("port %0d: drain frame from the golden image", port));
      if (!flush_written) error($sformatf("port %0d: drain frame before the flush", port));
      if (payload != 16 + 24 * records || records > 56)
        error($sformatf("port %0d: drain frame with %0d records in %0d bytes", port, records, payload));
      if (get32(at) != frames_on_port[port])
        error($sformatf("port %0d: drain sequence %0d after %0d frames", port, get32(at), frames_on_port[port]));
      frames_on_port[port] = frames_on_port[port] + 1;
      if (get16(at + 4) !== drain_epoch || get16(at + 10) !== 16'd0 || flags[5:0] != VARIANT || sent[at + 7] > 15)
        error($sformatf("port %0d: drain header epoch %h flags %h partition %h flush %h", port, get16(at + 4), flags,
                        sent[at + 7], get16(at + 10)));

      if (flags[6]) begin
        if (records != 0 || marker_seen[port]) error($sformatf("port %0d: marker with %0d records", port, records));
        marker_seen[port] = 1'b1;
      end
      if (flags[7]) begin
        if (run_ended[sent[at + 7] % 16]) error($sformatf("port %0d: partition %0d ends its run twice", port, sent[at + 7]));
        run_ended[sent[at + 7] % 16] = 1'b1;
      end

      for (r = 0; r < records && 16 + 24 * r + 24 <= payload; r = r + 1) begin
        record = at + 16 + 24 * r;
        key = get32(record);
        k = 0;
        while (k < KEYS && key_of(k) != key) k = k + 1;
        if (k == KEYS) error($sformatf("port %0d: drained key %h was never sent", port, key));
        else begin
          drained_count[k] = drained_count[k] + get32(record + 4);
          drained_acc0[k] = drained_acc0[k] + get64(record + 8);
          drained_acc1[k] = drained_acc1[k] + get64(record + 16);
        end
      end
    end
  endtask

  // Only control replies and drain frames are expected, because the bench
  // sends no ARP request, no PAUSE and never fills a FIFO.
  task automatic take_frame(input integer port, input integer count);
    integer base;
    integer start;
    integer i;
    integer unknown;
    reg [31:0] crc;
    reg [15:0] type_field;
    begin
      base = port * FRAME_SPACE;
      start = 0;
      while (start < 8 && sent[base + start] === 8'h55) start = start + 1;
      if (start != 7 || sent[base + 7] !== 8'hD5 || count < 8 + 64 || count > FRAME_SPACE) begin
        error($sformatf("port %0d: frame of %0d bytes without preamble or of wrong size", port, count));
      end else begin
        start = base + 8;
        crc = 32'hFFFF_FFFF;
        for (i = 0; i < count - 12; i = i + 1) crc = crc_step(crc, sent[start + i]);
        crc = ~crc;
        type_field = get16(start + 12);
        unknown = 0;
        while (unknown < count - 8 && ^sent[start + unknown] !== 1'bx) unknown = unknown + 1;
        if (unknown < count - 8)
          error($sformatf("port %0d: frame of type %h, %0d bytes, unknown from byte %0d", port, type_field, count - 8, unknown));
        else if ({sent[start + count - 9], sent[start + count - 10], sent[start + count - 11], sent[start + count - 12]} !== crc)
          error($sformatf("port %0d: frame with a bad FCS", port));
        else if (type_field == 16'h0800 && sent[start + 23] == 8'd17 && get16(start + 34) == 16'h5AB1 && port == 0)
          take_reply(start + 42, get16(start + 38) - 8);
        else if (type_field == 16'h0800 && sent[start + 23] == 8'd17 && get16(start + 34) == 16'h5AB0 &&
                 get16(start + 36) == 16'h5AB2)
          take_drain(port, start + 42, get16(start + 38) - 8);
        else
          error($sformatf("port %0d: unexpected frame of type %h to %h%h", port, type_field, get16(start), get32(start + 2)));
      end
    end
  endtask

  genvar p;
  generate
    for (p = 0; p < 4; p = p + 1) begin : transmit
      reg [3:0] low;
      reg       enable;
      reg       in_frame = 1'b0;
      integer   count = 0;

      always @(posedge txc[p]) begin
        #2;
        low = txd[4 * p +: 4];
        enable = tx_ctl[p];
      end

      always @(negedge txc[p]) begin
        #2;
        if (enable === 1'b1) begin
          if (count < FRAME_SPACE) sent[p * FRAME_SPACE + count] = {txd[4 * p +: 4], low};
          count = count + 1;
          in_frame = 1'b1;
        end else if (in_frame) begin
          in_frame = 1'b0;
          take_frame(p, count);
          count = 0;
        end
      end
    end
  endgenerate

  // result
  task finish_run;
    begin
      $display("%0d control replies, %0d drain frames with %0d records, runs ended %b, markers from ports %b",
               replies, drain_frames, drain_records, run_ended, marker_seen);
      if (errors == 0) $display("PASS four_state_reset");
      else $display("FAIL four_state_reset: %s", first_error);
      $finish;
    end
  endtask

  // a failing run ends 20 us after its first error
  initial begin
    while (errors == 0 && $realtime < RUN_LIMIT) #1000;
    if (errors == 0) error($sformatf("run not finished after %0.0f us", RUN_LIMIT / 1000.0));
    #20000;
    finish_run;
  end

  task expect_reply(input integer op, input [31:0] value, input [8*24-1:0] name);
    begin
      if (!replied) error($sformatf("no reply to the read of %0s", name));
      else if (reply_status[op] != 8'd0 || reply_data[op] !== value)
        error($sformatf("%0s read status %0d data %h, expected %h", name, reply_status[op], reply_data[op], value));
    end
  endtask

  integer i;
  integer k;
  real    deadline;

  initial begin
    #500 reset_n = 1'b1;
    #(CHECK_FROM) checking = 1'b1;
    if ($realtime < rx_clock_start + 2000.0) #(rx_clock_start + 2000.0 - $realtime);

    // core out of reset
    deadline = $realtime + 100000.0;
    op_count = 0;
    add_op(1'b0, 16'h0000, 32'd0);
    add_op(1'b0, 16'h0400, 32'd0);
    access;
    while (replied && reply_status[1] == 8'd2 && $realtime < deadline) begin
      #5000;
      add_op(1'b0, 16'h0000, 32'd0);
      add_op(1'b0, 16'h0400, 32'd0);
      access;
    end
    expect_reply(0, 32'h5AB1_0001, "ID");
    if (replied && reply_status[1] == 8'd2) error("the core is still in reset (CORE_VARIANT answers status 2)");
    else expect_reply(1, VARIANT, "CORE_VARIANT");

    // rows and end frame on port 0
    send_rows;
    deadline = $realtime + 50000.0;
    read_one(16'h0404);
    while (replied && reply_data[0] !== {16'h0001, 16'(END_SEQUENCE)} && $realtime < deadline) begin
      #2000;
      read_one(16'h0404);
    end
    expect_reply(0, {16'h0001, 16'(END_SEQUENCE)}, "SEQUENCE[0]");
    read_one(16'h0408);
    expect_reply(0, ROWS, "ROWS[0]");

    // flush once the SDRAM is calibrated
    if (VARIANT != 0) begin
      deadline = $realtime + 300000.0;
      read_one(16'h0012);
      while (replied && reply_data[0][0] !== 1'b1 && $realtime < deadline) begin
        #5000;
        read_one(16'h0012);
      end
      if (!(replied && reply_data[0][0] === 1'b1)) error("the SDRAM channels are not calibrated");
      read_one(16'h0003);
      drain_epoch = reply_data[0][15:0];
      flush_written = 1'b1;
      op_count = 0;
      add_op(1'b1, 16'h0401, 32'd1);
      access;
      if (!replied || reply_status[0] != 8'd0) error("FLUSH write not answered with status 0");

      deadline = $realtime + 100000.0;
      read_one(16'h0401);
      while (replied && !(reply_data[0] === 32'd2 && marker_seen == 4'hF) && $realtime < deadline) begin
        #2000;
        read_one(16'h0401);
      end
      expect_reply(0, 32'd2, "FLUSH");
      if (marker_seen != 4'hF) error($sformatf("markers seen from ports %b only", marker_seen));
      if (run_ended != 16'hFFFF) error($sformatf("runs ended in partitions %b only", run_ended));
      for (k = 0; k < KEYS; k = k + 1)
        if (drained_count[k] !== expected_count[k] || drained_acc0[k] !== expected_acc0[k] ||
            drained_acc1[k] !== expected_acc1[k])
          error($sformatf("key %h drained as count %0d acc0 %h acc1 %h, expected %0d %h %h", key_of(k), drained_count[k],
                          drained_acc0[k], drained_acc1[k], expected_count[k], expected_acc0[k], expected_acc1[k]));
    end

    // port status and error counters
    op_count = 0;
    add_op(1'b0, 16'h0005, 32'd0);
    for (i = 0; i < 4; i = i + 1) begin
      add_op(1'b0, 16'h0106 + 16'h0020 * i, 32'd0);
      add_op(1'b0, 16'h0107 + 16'h0020 * i, 32'd0);
      add_op(1'b0, 16'h0108 + 16'h0020 * i, 32'd0);
      add_op(1'b0, 16'h0109 + 16'h0020 * i, 32'd0);
      add_op(1'b0, 16'h010A + 16'h0020 * i, 32'd0);
      add_op(1'b0, 16'h010B + 16'h0020 * i, 32'd0);
      add_op(1'b0, 16'h010E + 16'h0020 * i, 32'd0);
      add_op(1'b0, 16'h010F + 16'h0020 * i, 32'd0);
      add_op(1'b0, 16'h0110 + 16'h0020 * i, 32'd0);
    end
    access;
    expect_reply(0, 32'h0000_F00F, "PORT_STATUS");
    for (i = 0; i < 4; i = i + 1) begin
      for (k = 0; k < 8; k = k + 1)
        if (replied && (reply_status[1 + 9 * i + k] != 8'd0 || reply_data[1 + 9 * i + k] !== 32'd0))
          error($sformatf("port %0d counter at offset %h reads %h", i, op_address[1 + 9 * i + k] - 16'h0100 - 16'h0020 * i,
                          reply_data[1 + 9 * i + k]));
      if (replied && !(reply_data[9 + 9 * i] <= (i == 0 ? 32'd8192 : 32'd0)))
        error($sformatf("port %0d RX_FIFO_PEAK reads %0d", i, reply_data[9 + 9 * i]));
    end

    #5000;
    finish_run;
  end

endmodule
