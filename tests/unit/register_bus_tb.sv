`timescale 1ns / 1ps

module register_bus_tb;
  import unit_check::*;
  import shell_pkg::*;

  localparam int REQUESTS = 2000;

  // a port counter is exact this many cycles after its last event, and takes
  // at most one event in this many cycles
  localparam int COUNTER_LAG = STATUS_COUNTERS + 4;
  localparam int EVENT_SPACING = STATUS_COUNTERS + 2;
  localparam logic [15:0] PORT_BASE = 16'h100;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic port_reset = 1'b1;

  always #5 clk = ~clk;

  // the ports take the register reset one cycle later, as in the shell
  always @(posedge clk) port_reset <= reset;

  logic [3:0]         control_request_valid = '0;
  logic [3:0]         control_request_ready;
  logic [3:0][7:0]    control_request_data = '0;
  logic [3:0]         control_request_last = '0;
  logic [3:0]         control_reply_valid;
  logic [3:0]         control_reply_ready = '0;
  logic [3:0][7:0]    control_reply_data;
  logic [3:0]         control_reply_last;
  logic               reg_request, reg_write;
  logic [9:0]         reg_address;
  logic [31:0]        reg_write_data;
  config_write_t      config_write;
  logic [3:0]         status_select;
  logic [3:0][31:0]   status_word;
  port_flags_t [3:0]  port_flags = '0;
  logic [6:0]         soft_reset;
  logic               reboot;

  register_block dut (
    .clk(clk),
    .reset(reset),
    .core_busy(1'b0),
    .request_reset(4'b0000),
    .reply_reset(1'b0),
    .control_request_valid(control_request_valid),
    .control_request_ready(control_request_ready),
    .control_request_data(control_request_data),
    .control_request_last(control_request_last),
    .control_reply_valid(control_reply_valid),
    .control_reply_ready(control_reply_ready),
    .control_reply_data(control_reply_data),
    .control_reply_last(control_reply_last),
    .reg_request(reg_request),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_response(1'b0),
    .reg_read_data(32'd0),
    .reg_error(1'b0),
    .variant_id(2'd1),
    .epoch(16'd0),
    .config_write(config_write),
    .status_select(status_select),
    .status_word(status_word),
    .port_flags(port_flags),
    .sdram_calibrated(1'b0),
    .sdram_calibration(10'd0),
    .soft_reset(soft_reset),
    .reboot(reboot)
  );

  logic [STATUS_COUNTERS-1:0] counter_events [4];
  logic [31:0]  counts [4][STATUS_COUNTERS];
  int           event_age [4][STATUS_COUNTERS];
  logic [15:0]  fifo_peak [4];
  port_config_t port_config [4];
  logic [3:0]   write_pending;
  logic         preload = 1'b0;

  for (genvar p = 0; p < 4; p++) begin : port
    port_registers #(.PORT_INDEX(p)) registers (
      .clk(clk),
      .reset(port_reset),
      .config_write(config_write),
      .port_config(port_config[p]),
      .write_pending(write_pending[p]),
      .status_select(status_select),
      .counter_events(counter_events[p]),
      .fifo_peak(fifo_peak[p]),
      .status_word(status_word[p])
    );

    // Counts are set straight into both copies of the bank, in the middle of
    // the cycle so that no write-back of the scanner lands on them. Set for
    // four cycles, every value in flight in the scanner is one that was set.
    always @(negedge clk) begin
      if (preload) begin
        for (int i = 0; i < STATUS_COUNTERS; i++) begin
          registers.counters.distributed.scan_memory[i] = counts[p][i];
          registers.counters.distributed.read_memory[i] = counts[p][i];
        end
      end
    end
  end

  // high starting counts, so that every bit of the read path and the wrap are used
  task automatic preload_counts();
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < STATUS_COUNTERS; i++) counts[p][i] = chance(25) ? 32'hFFFF_FFFF - 32'(random_range(0, 20)) : $urandom;
    preload = 1'b1;
    repeat (4) @(posedge clk);
    #1;
    preload = 1'b0;
  endtask

  // events at random, then quiet until every count is exact
  task automatic count_events(input int cycles, inout int events);
    for (int c = 0; c < cycles; c++) begin
      for (int p = 0; p < 4; p++) begin
        for (int i = 0; i < STATUS_COUNTERS; i++) begin
          counter_events[p][i] = event_age[p][i] >= EVENT_SPACING && chance(20);
          if (counter_events[p][i]) begin
            counts[p][i]++;
            event_age[p][i] = 0;
            events++;
          end
          event_age[p][i]++;
        end
      end
      @(posedge clk);
      #1;
    end
    counter_events = '{default: '0};
    repeat (COUNTER_LAG) @(posedge clk);
    #1;
  endtask

  // register model from the register map
  logic [31:0] shell_model [19];
  logic [31:0] port_model [4][4];

  function automatic logic [31:0] field_mask(input logic [15:0] address);
    if (address >= PORT_BASE && address < PORT_BASE + 16'h80) begin
      case (address[4:0])
        5'h00: return 32'h0000_FFFF;
        5'h03: return 32'h0000_0001;
        default: return 32'hFFFF_FFFF;
      endcase
    end
    case (address)
      16'h006, 16'h007, 16'h008, 16'h00B, 16'h00C, 16'h00D, 16'h010: return 32'h0000_FFFF;
      16'h00E, 16'h00F: return 32'h0000_00FF;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  task automatic model_reset();
    shell_model = '{default: 32'd0};
    shell_model[0] = 32'h5AB1_0001;
    shell_model[1] = 32'd1;
    shell_model[6] = 32'h5AB0;
    shell_model[7] = 32'h5AB1;
    shell_model[8] = 32'h0200;
    shell_model[9] = 32'h0000_0001;
    shell_model[10] = 32'hC0A8_0A01;
    shell_model[11] = 32'h5AB2;
    shell_model[12] = 32'd4608;
    shell_model[13] = 32'd2048;
    shell_model[14] = 32'd24;
    shell_model[15] = 32'd8;
    shell_model[16] = 32'hFFFF;
    for (int p = 0; p < 4; p++) begin
      port_model[p][0] = 32'h025A;
      port_model[p][1] = 32'hB000_0000 + 32'(p);
      port_model[p][2] = 32'hC0A8_0A10 + 32'(p);
      port_model[p][3] = 32'd1;
    end
  endtask

  function automatic bit writable(input logic [15:0] address);
    if (address >= PORT_BASE && address < PORT_BASE + 16'h80) return address[4:0] <= 5'h03;
    return address == 16'h011 || address >= 16'h006 && address <= 16'h010;
  endfunction

  // value read at an address now, and whether the address exists
  function automatic bit model_read(input logic [15:0] address, output logic [31:0] value);
    int p;
    value = 32'd0;
    if (address >= PORT_BASE && address < PORT_BASE + 16'h80) begin
      p = int'(address[6:5]);
      if (address[4:0] <= 5'h03) value = port_model[p][address[1:0]];
      else if (address[4:0] <= 5'h0F) value = counts[p][4'(address[4:0] - 5'h04)];
      else if (address[4:0] == 5'h10) value = {16'd0, fifo_peak[p]};
      else return 1'b0;
      return 1'b1;
    end
    if (address > 16'h012) return 1'b0;
    if (address == 16'h005) begin
      for (int q = 0; q < 4; q++) begin
        value[q] = port_flags[q].up;
        value[4 + q] = port_flags[q].paused;
        value[8 + q] = port_flags[q].xoff;
        value[12 + q] = port_flags[q].configured && port_model[q][3][0];
      end
    end else begin
      value = shell_model[5'(address)];
    end
    return 1'b1;
  endfunction

  function automatic port_config_t model_config(input int p);
    port_config_t value;
    value.mac = {port_model[p][0][15:0], port_model[p][1]};
    value.ip = port_model[p][2];
    value.enable = port_model[p][3][0];
    value.data_port = shell_model[6][15:0];
    value.control_port = shell_model[7][15:0];
    value.host_mac = {shell_model[8][15:0], shell_model[9]};
    value.host_ip = shell_model[10];
    value.host_port = shell_model[11][15:0];
    value.xoff_bytes = shell_model[12][15:0];
    value.xon_bytes = shell_model[13][15:0];
    value.xoff_frames = shell_model[14][7:0];
    value.xon_frames = shell_model[15][7:0];
    value.pause_quanta = shell_model[16][15:0];
    return value;
  endfunction

  task automatic check_copies(input string when);
    for (int p = 0; p < 4; p++)
      if (port_config[p] !== model_config(p))
        fail($sformatf("%s: port %0d holds configuration %h, the registers give %h", when, p, port_config[p],
                       model_config(p)));
  endtask

  // reply bytes of every port
  logic [7:0] reply_bytes [4][$];
  int         reply_ends [4];

  always @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (control_reply_valid[p] && control_reply_ready[p]) begin
        reply_bytes[p].push_back(control_reply_data[p]);
        if (control_reply_last[p]) reply_ends[p]++;
      end
    end
    control_reply_ready <= 4'($urandom);
  end

  task automatic send_byte(input int p, input logic [7:0] data, input bit last);
    bit taken;
    control_request_valid[p] = 1'b1;
    control_request_data[p] = data;
    control_request_last[p] = last;
    forever begin
      @(negedge clk);
      taken = control_request_ready[p];
      @(posedge clk);
      #1;
      if (taken) break;
    end
    control_request_valid[p] = 1'b0;
    while (chance(20)) begin
      @(posedge clk);
      #1;
    end
  endtask

  // one request of the given ops on port p, checked op by op against the model
  task automatic request(input int p, input logic [15:0] addresses [$], input bit writes [$],
                         input logic [31:0] data [$]);
    logic [7:0]  header [16];
    logic [7:0]  reply [$];
    logic [31:0] expected;
    logic [7:0]  status;
    logic [15:0] address;
    logic [31:0] value;
    int          count;
    int          ends;
    bit          known;

    count = addresses.size();
    foreach (header[i]) header[i] = 8'($urandom);
    header[14] = 8'(count >> 8);
    header[15] = 8'(count);
    ends = reply_ends[p];

    foreach (header[i]) send_byte(p, header[i], 1'b0);
    for (int i = 0; i < count; i++) begin
      send_byte(p, writes[i] ? 8'd1 : 8'd0, 1'b0);
      send_byte(p, 8'd0, 1'b0);
      send_byte(p, addresses[i][15:8], 1'b0);
      send_byte(p, addresses[i][7:0], 1'b0);
      for (int b = 3; b >= 0; b--) send_byte(p, data[i][8*b +: 8], i == count - 1 && b == 0);
    end

    for (int wait_cycles = 0; reply_ends[p] == ends; wait_cycles++) begin
      if (wait_cycles == 20000) begin
        fail($sformatf("port %0d: no reply to a request of %0d ops", p, count));
        return;
      end
      @(posedge clk);
    end
    #1;
    reply = reply_bytes[p];
    reply_bytes[p] = {};

    if (reply.size() != 16 + 8 * count) begin
      fail($sformatf("port %0d: reply of %0d bytes to %0d ops", p, reply.size(), count));
      return;
    end
    foreach (header[i]) if (reply[i] !== header[i]) fail($sformatf("port %0d: reply header byte %0d changed", p, i));

    for (int i = 0; i < count; i++) begin
      address = addresses[i];
      status = reply[16 + 8 * i + 1];
      value = {reply[16 + 8 * i + 4], reply[16 + 8 * i + 5], reply[16 + 8 * i + 6], reply[16 + 8 * i + 7]};
      if (reply[16 + 8 * i] !== (writes[i] ? 8'd1 : 8'd0) || {reply[16 + 8 * i + 2], reply[16 + 8 * i + 3]} !== address)
        fail($sformatf("port %0d: op %0d answered with the wrong opcode or address", p, i));
      known = model_read(address, expected);
      if (!known) begin
        if (status !== 8'd1 || value !== 32'd0)
          fail($sformatf("port %0d: %h at unknown address %h gave status %0d data %h", p, writes[i] ? "write" : "read",
                         address, status, value));
      end else if (status !== 8'd0) begin
        fail($sformatf("port %0d: op at %h gave status %0d", p, address, status));
      end else if (writes[i]) begin
        if (value !== data[i]) fail($sformatf("port %0d: write of %h at %h answered %h", p, data[i], address, value));
        if (writable(address)) begin
          if (address >= PORT_BASE) port_model[int'(address[6:5])][address[1:0]] = data[i] & field_mask(address);
          else shell_model[5'(address)] = data[i] & field_mask(address);
        end
      end else if (value !== expected) begin
        fail($sformatf("port %0d: read of %h gave %h, expected %h", p, address, value, expected));
      end
    end
  endtask

  // every counter of every port in one request, after the clear round
  task automatic read_all_counters(input int p);
    logic [15:0] addresses [$];
    bit          writes [$];
    logic [31:0] data [$];
    repeat (COUNTER_LAG) @(posedge clk);
    #1;
    for (int q = 0; q < 4; q++) begin
      for (int a = 4; a <= 15; a++) begin
        addresses.push_back(PORT_BASE + 16'(32 * q + a));
        writes.push_back(1'b0);
        data.push_back(32'd0);
      end
    end
    request(p, addresses, writes, data);
  endtask

  function automatic logic [15:0] random_address();
    int p;
    p = random_range(0, 3);
    case (random_range(0, 5))
      0, 1: return 16'(random_range(6, 17));
      2: return 16'(random_range(0, 18));
      3: return PORT_BASE + 16'(32 * p) + 16'(random_range(0, 3));
      4: return PORT_BASE + 16'(32 * p) + 16'(random_range(4, 16));
      default: return chance(50) ? PORT_BASE + 16'(32 * p) + 16'(random_range(17, 31)) : 16'(random_range(19, 255));
    endcase
  endfunction

  initial begin
    logic [15:0] addresses [$];
    bit          writes [$];
    logic [31:0] data [$];
    int          count;
    int          port;
    int          counter_reads;
    int          config_writes;
    int          events;

    if (!$value$plusargs("seed=%d", count)) count = 1;
    void'($urandom(count));

    foreach (event_age[p, i]) event_age[p][i] = EVENT_SPACING;
    counter_events = '{default: '0};
    for (int p = 0; p < 4; p++) fifo_peak[p] = 16'($urandom);
    model_reset();
    repeat (10) @(posedge clk);
    #1;
    reset = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    check_copies("after reset");

    foreach (counts[p, i]) counts[p][i] = 32'd0;
    read_all_counters(0);
    preload_counts();

    // every register of the map once, as it comes out of reset
    for (int p = 0; p < 4; p++) begin
      addresses = {};
      writes = {};
      data = {};
      for (int a = 0; a <= 18; a++) if (p == 0) addresses.push_back(16'(a));
      for (int a = 0; a <= 31; a++) addresses.push_back(PORT_BASE + 16'(32 * p + a));
      foreach (addresses[i]) begin
        writes.push_back(1'b0);
        data.push_back(32'd0);
      end
      request(p, addresses, writes, data);
    end

    // random requests, counters and flags moved between them
    counter_reads = 0;
    config_writes = 0;
    events = 0;
    for (int r = 0; r < REQUESTS && failures == 0; r++) begin
      for (int p = 0; p < 4; p++) begin
        port_flags[p] = 4'($urandom);
        if (chance(30)) fifo_peak[p] = 16'($urandom);
      end
      if (chance(30)) count_events(random_range(1, 200), events);
      addresses = {};
      writes = {};
      data = {};
      count = chance(20) ? random_range(1, 64) : random_range(1, 8);
      for (int i = 0; i < count; i++) begin
        addresses.push_back(random_address());
        writes.push_back(chance(50) && addresses[i] != 16'h002 && addresses[i] != 16'h004);
        data.push_back($urandom);
        if (writes[i] && writable(addresses[i]) && addresses[i] != 16'h011) config_writes++;
        if (!writes[i] && addresses[i] >= PORT_BASE && addresses[i] < PORT_BASE + 16'h80
            && addresses[i][4:0] >= 5'h04 && addresses[i][4:0] <= 5'h10) counter_reads++;
      end
      port = random_range(0, 3);
      request(port, addresses, writes, data);
      repeat (3) @(posedge clk);
      #1;
      check_copies($sformatf("after request %0d", r));
    end

    // a register reset returns both copies to the reset values
    reset = 1'b1;
    model_reset();
    repeat (5) @(posedge clk);
    #1;
    reset = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    check_copies("after a second reset");
    foreach (counts[p, i]) counts[p][i] = 32'd0;
    read_all_counters(3);

    $display("%0d requests, %0d configuration writes, %0d counter reads, %0d counter events", REQUESTS, config_writes,
             counter_reads, events);
    finish("register_bus");
  end

  // each copy equals the registers whenever no write is on its way
  always @(posedge clk) begin
    if (!reset && !port_reset && !config_write.valid)
      for (int p = 0; p < 4; p++)
        if (!write_pending[p] && port_config[p] !== dut.expected_config[p])
          fail($sformatf("port %0d copy differs from the register block with no write in flight", p));
  end

  initial begin
    #20ms;
    fail("time limit");
    finish("register_bus");
  end

endmodule
