`timescale 1ns / 1ps

// one monitor per lane of a stream array; the lane data is {a, b, c}
module stream_lanes_monitor #(
  parameter int LANES = 1,
  parameter int WIDTH_A = 1,
  parameter int WIDTH_B = 1,
  parameter int WIDTH_C = 1,
  parameter NAME = "stream"
) (
  input logic                            clk,
  input logic                            reset,
  input logic                            sink_reset,
  input logic [LANES-1:0]                valid,
  input logic [LANES-1:0]                ready,
  input logic [LANES-1:0][WIDTH_A-1:0]   data_a,
  input logic [LANES-1:0][WIDTH_B-1:0]   data_b,
  input logic [LANES-1:0][WIDTH_C-1:0]   data_c
);

  for (genvar i = 0; i < LANES; i++) begin : lane
    axis_monitor #(
      .WIDTH(WIDTH_A + WIDTH_B + WIDTH_C),
      .NAME($sformatf("%s[%0d]", NAME, i))
    ) monitor (
      .clk(clk),
      .reset(reset),
      .sink_reset(sink_reset),
      .valid(valid[i]),
      .ready(ready[i]),
      .data({data_a[i], data_b[i], data_c[i]})
    );
  end

endmodule

// first register request after a core reset, and none during it
module core_reset_probe
  import tb_pkg::*;
  import tb_report::*;
(
  input logic core_clk,
  input logic core_reset,
  input logic reg_request
);

  logic was_reset = 1'b1;
  int   cycles = -1;

  always @(posedge core_clk) begin
    if (core_reset === 1'b1) begin
      if (!was_reset) begin
        core_resets_seen++;
        first_register_cycles = -1;
        core_reset_cycles = 0;
      end
      core_reset_cycles++;
      if (reg_request === 1'b1) error("register request to the core during core_reset");
      cycles = 0;
    end else begin
      if (was_reset) core_reset_released = $realtime;
      if (cycles >= 0) begin
        cycles++;
        if (reg_request === 1'b1) begin
          if (core_resets_seen > 0) first_register_cycles = cycles;
          cycles = -1;
        end
      end
    end
    was_reset = (core_reset !== 1'b0);
  end

endmodule

// block reads in flight; data must never arrive for a read accepted before a core_sdram_reset
module read_tracker
  import tb_pkg::*;
  import tb_report::*;
(
  input logic sdram_clk,
  input logic core_sdram_reset,
  input logic mem_read_valid,
  input logic mem_read_ready,
  input logic mem_read_data_valid,
  input logic mem_read_data_last
);

  int beats = 0;
  int count = 0;

  always @(posedge sdram_clk) begin
    if (core_sdram_reset !== 1'b0) begin
      beats = 0;
      count = 0;
      if (mem_read_data_valid === 1'b1) error("block read data returned during core_sdram_reset");
    end else begin
      if (mem_read_valid === 1'b1 && mem_read_ready === 1'b1) count += 24;
      if (mem_read_data_valid === 1'b1) begin
        if (count == 0) error("block read data returned with no read outstanding");
        else count--;
        beats++;
        if (mem_read_data_last === 1'b1 && beats % 24 != 0) error($sformatf("block read ended after %0d beats", beats % 24));
      end
    end
    mem_reads_outstanding = count;
  end

endmodule

// data frames the core takes from each port, at their last word
module intake_probe
  import tb_pkg::*;
(
  input logic             core_clk,
  input logic             core_reset,
  input logic [3:0]       rx_valid,
  input logic [3:0]       rx_ready,
  input logic [3:0]       rx_last,
  input logic [3:0][10:0] rx_length
);

  bit in_frame [4] = '{0, 0, 0, 0};
  int rows [4];

  always @(posedge core_clk) begin
    for (int p = 0; p < 4; p++) begin
      if (core_reset !== 1'b0) begin
        in_frame[p] = 1'b0;
      end else if (rx_valid[p] === 1'b1 && rx_ready[p] === 1'b1) begin
        if (!in_frame[p]) rows[p] = (rx_length[p] >= 12 && (rx_length[p] - 2) % 10 == 0) ? (rx_length[p] - 2) / 10 : 0;
        in_frame[p] = rx_last[p] !== 1'b1;
        if (rx_last[p] === 1'b1) intake_log[p].push_back('{$realtime, rows[p]});
      end
    end
  end

endmodule

// The frame FIFO's read side can join on a stale acknowledge after a read
// reset of under about seven cycles, so every read reset must be longer.
module fifo_read_reset_probe
  import tb_report::*;
(
  input logic read_clk,
  input logic read_reset
);

  int minimum = 16;
  int cycles = 0;

  initial void'($value$plusargs("FIFO_READ_RESET_MIN=%d", minimum));

  always @(posedge read_clk) begin
    if (read_reset === 1'b1) begin
      cycles++;
    end else begin
      if (cycles > 0 && cycles < minimum)
        error($sformatf("%m: frame FIFO read reset of %0d core_clk cycles, under %0d", cycles, minimum));
      cycles = 0;
    end
  end

endmodule

// shell and core boundary, both core variants
bind preagg_core stream_lanes_monitor #(.LANES(4), .WIDTH_A(32), .WIDTH_B(1), .WIDTH_C(11), .NAME("core rx")) monitor_rx (
  .clk(core_clk), .reset(core_reset), .sink_reset(core_reset),
  .valid(rx_valid), .ready(rx_ready), .data_a(rx_data), .data_b(rx_last), .data_c(rx_length));
bind preagg_core stream_lanes_monitor #(.LANES(4), .WIDTH_A(8), .WIDTH_B(1), .WIDTH_C(11), .NAME("core drain")) monitor_drain (
  .clk(tx_clk), .reset(core_tx_reset), .sink_reset(1'b0),
  .valid(drain_valid), .ready(drain_ready), .data_a(drain_data), .data_b(drain_last), .data_c(drain_length));
bind preagg_core stream_lanes_monitor #(.WIDTH_A(24), .WIDTH_B(64), .WIDTH_C(1), .NAME("mem_write")) monitor_mem_write (
  .clk(sdram_clk), .reset(core_sdram_reset), .sink_reset(1'b0),
  .valid(mem_write_valid), .ready(mem_write_ready), .data_a(mem_write_address), .data_b(mem_write_data), .data_c(mem_write_last));
bind preagg_core axis_monitor #(.WIDTH(24), .NAME("mem_read")) monitor_mem_read (
  .clk(sdram_clk), .reset(core_sdram_reset), .sink_reset(1'b0),
  .valid(mem_read_valid), .ready(mem_read_ready), .data(mem_read_address));
bind preagg_core intake_probe probe_intake (.core_clk(core_clk), .core_reset(core_reset), .rx_valid(rx_valid),
  .rx_ready(rx_ready), .rx_last(rx_last), .rx_length(rx_length));
bind preagg_core core_reset_probe probe_reset (.core_clk(core_clk), .core_reset(core_reset), .reg_request(reg_request));
bind preagg_core read_tracker probe_reads (
  .sdram_clk(sdram_clk), .core_sdram_reset(core_sdram_reset), .mem_read_valid(mem_read_valid), .mem_read_ready(mem_read_ready),
  .mem_read_data_valid(mem_read_data_valid), .mem_read_data_last(mem_read_data_last));
bind preagg_core drain_read_check check_drain_reads (
  .sdram_clk(sdram_clk), .core_sdram_reset(core_sdram_reset), .port_up(port_up),
  .mem_write_valid(mem_write_valid), .mem_write_ready(mem_write_ready), .mem_write_address(mem_write_address),
  .mem_write_last(mem_write_last), .mem_read_valid(mem_read_valid), .mem_read_ready(mem_read_ready),
  .mem_read_address(mem_read_address));

bind golden_core stream_lanes_monitor #(.LANES(4), .WIDTH_A(32), .WIDTH_B(1), .WIDTH_C(11), .NAME("golden rx")) monitor_rx (
  .clk(core_clk), .reset(core_reset), .sink_reset(core_reset),
  .valid(rx_valid), .ready(rx_ready), .data_a(rx_data), .data_b(rx_last), .data_c(rx_length));
bind golden_core core_reset_probe probe_reset (.core_clk(core_clk), .core_reset(core_reset), .reg_request(reg_request));
bind golden_core drain_read_check check_drain_reads (
  .sdram_clk(sdram_clk), .core_sdram_reset(core_sdram_reset), .port_up(port_up),
  .mem_write_valid(mem_write_valid), .mem_write_ready(mem_write_ready), .mem_write_address(mem_write_address),
  .mem_write_last(mem_write_last), .mem_read_valid(mem_read_valid), .mem_read_ready(mem_read_ready),
  .mem_read_address(mem_read_address));

// MAC side of the boundary and the control path
bind rx_frame_fifo fifo_read_reset_probe probe_read_reset (.read_clk(read_clk), .read_reset(read_reset));
bind mac_port axis_monitor #(.WIDTH(44), .NAME("mac rx")) monitor_rx (
  .clk(core_clk), .reset(core_reset), .sink_reset(core_reset),
  .valid(rx_valid), .ready(rx_ready), .data({rx_data, rx_last, rx_length}));
bind mac_port axis_monitor #(.WIDTH(9), .NAME("control_request")) monitor_control_request (
  .clk(core_clk), .reset(register_reset), .sink_reset(1'b0),
  .valid(control_request_valid), .ready(control_request_ready), .data({control_request_data, control_request_last}));
bind mac_port axis_monitor #(.WIDTH(9), .NAME("control_reply")) monitor_control_reply (
  .clk(core_clk), .reset(register_reset), .sink_reset(1'b0),
  .valid(control_reply_valid), .ready(control_reply_ready), .data({control_reply_data, control_reply_last}));
bind mac_port axis_monitor #(.WIDTH(20), .NAME("mac drain")) monitor_drain (
  .clk(tx_clk), .reset(core_tx_reset), .sink_reset(tx_reset),
  .valid(drain_valid), .ready(drain_ready), .data({drain_data, drain_last, drain_length}));

// streams inside the core
bind row_parser axis_monitor #(.WIDTH(44), .NAME("parser rx")) monitor_rx (
  .clk(clk), .reset(reset), .sink_reset(reset),
  .valid(rx_valid), .ready(rx_ready), .data({rx_data, rx_last, rx_length}));
bind row_parser axis_monitor #(.WIDTH(80), .NAME("row")) monitor_row (
  .clk(clk), .reset(reset), .sink_reset(1'b0),
  .valid(row_valid), .ready(row_ready), .data(row));
bind crossbar stream_lanes_monitor #(.LANES(4), .WIDTH_A(80), .NAME("crossbar in")) monitor_in (
  .clk(clk), .reset(reset), .sink_reset(reset),
  .valid(in_valid), .ready(in_ready), .data_a(in_row), .data_b('0), .data_c('0));
bind crossbar stream_lanes_monitor #(.LANES(16), .WIDTH_A(80), .NAME("crossbar out")) monitor_out (
  .clk(clk), .reset(reset), .sink_reset(1'b0),
  .valid(out_valid), .ready(out_ready), .data_a(out_row), .data_b('0), .data_c('0));
bind partition_buffer axis_monitor #(.WIDTH(80), .NAME("buffer in")) monitor_in (
  .clk(clk), .reset(reset), .sink_reset(reset),
  .valid(in_valid), .ready(in_ready), .data(in_row));
bind partition_buffer axis_monitor #(.WIDTH(80), .NAME("buffer out")) monitor_out (
  .clk(clk), .reset(reset), .sink_reset(1'b0),
  .valid(out_valid), .ready(out_ready), .data(out_row));
bind evict_arbiter stream_lanes_monitor #(.LANES(16), .WIDTH_A(192), .NAME("victim in")) monitor_in (
  .clk(clk), .reset(reset), .sink_reset(reset),
  .valid(in_valid), .ready(in_ready), .data_a(in_victim), .data_b('0), .data_c('0));
bind evict_arbiter axis_monitor #(.WIDTH(192), .NAME("victim out")) monitor_out (
  .clk(clk), .reset(reset), .sink_reset(1'b0),
  .valid(out_valid), .ready(out_ready), .data(out_victim));
bind combining_cache axis_monitor #(.WIDTH(80), .NAME("cache row")) monitor_row (
  .clk(clk), .reset(reset), .sink_reset(reset),
  .valid(row_valid), .ready(row_ready), .data(row));
bind combining_cache axis_monitor #(.WIDTH(192), .NAME("cache victim")) monitor_victim (
  .clk(clk), .reset(reset), .sink_reset(1'b0),
  .valid(victim_valid), .ready(victim_ready), .data(victim));
bind spill_drain axis_monitor #(.WIDTH(192), .NAME("spill victim")) monitor_victim (
  .clk(core_clk), .reset(core_reset), .sink_reset(core_reset),
  .valid(victim_valid), .ready(victim_ready), .data(victim));
bind spill_drain stream_lanes_monitor #(.WIDTH_A(24), .WIDTH_B(64), .WIDTH_C(1), .NAME("spill mem_write")) monitor_mem_write (
  .clk(sdram_clk), .reset(core_sdram_reset), .sink_reset(1'b0),
  .valid(mem_write_valid), .ready(mem_write_ready), .data_a(mem_write_address), .data_b(mem_write_data), .data_c(mem_write_last));
bind spill_drain axis_monitor #(.WIDTH(24), .NAME("spill mem_read")) monitor_mem_read (
  .clk(sdram_clk), .reset(core_sdram_reset), .sink_reset(1'b0),
  .valid(mem_read_valid), .ready(mem_read_ready), .data(mem_read_address));
bind spill_drain stream_lanes_monitor #(.LANES(4), .WIDTH_A(8), .WIDTH_B(1), .WIDTH_C(11), .NAME("spill drain")) monitor_drain (
  .clk(tx_clk), .reset(core_tx_reset), .sink_reset(1'b0),
  .valid(drain_valid), .ready(drain_ready), .data_a(drain_data), .data_b(drain_last), .data_c(drain_length));

// reset and SDRAM initialisation watch
bind shell reset_watch watch (.core_clk(core_clk), .soft_reset(soft_reset), .core_reset(core_reset),
  .core_busy(core_busy), .reg_request(reg_request));
bind sdram_model sdram_init_watch #(.CHANNEL(CHANNEL)) init_watch (.init_state(init_state));
