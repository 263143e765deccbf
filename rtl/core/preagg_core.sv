module preagg_core
  import preagg_pkg::*;
#(
  parameter int          VARIANT = 1,
  parameter logic [31:0] COUNT_LIMIT = 32'hFFFF_FFFF
) (
  input  logic                  core_clk,
  input  logic                  sdram_clk,
  input  logic                  tx_clk,
  input  logic                  core_reset,
  input  logic                  core_sdram_reset,
  input  logic                  core_tx_reset,
  input  logic [15:0]           epoch,
  output logic [1:0]            variant_id,

  input  logic [3:0]            rx_valid,
  output logic [3:0]            rx_ready,
  input  logic [3:0][31:0]      rx_data,
  input  logic [3:0]            rx_last,
  input  logic [3:0][10:0]      rx_length,

  input  logic                  reg_request,
  input  logic                  reg_write,
  input  logic [9:0]            reg_address,
  input  logic [31:0]           reg_write_data,
  output logic                  reg_response,
  output logic [31:0]           reg_read_data,
  output logic                  reg_error,

  output logic                  mem_write_valid,
  input  logic                  mem_write_ready,
  output logic [23:0]           mem_write_address,
  output logic [63:0]           mem_write_data,
  output logic                  mem_write_last,
  output logic                  mem_read_valid,
  input  logic                  mem_read_ready,
  output logic [23:0]           mem_read_address,
  input  logic                  mem_read_data_valid,
  input  logic [63:0]           mem_read_data,
  input  logic                  mem_read_data_last,

  input  logic [3:0]            port_up,
  input  logic [3:0]            port_paused,
  input  logic [3:0]            port_up_tx,

  output logic [3:0]            drain_valid,
  input  logic [3:0]            drain_ready,
  output logic [3:0][7:0]       drain_data,
  output logic [3:0]            drain_last,
  output logic [3:0][10:0]      drain_length
);

  assign variant_id = 2'(VARIANT);

  // local reset copies
  // Each unit takes its own registered copy of its domain's reset, one cycle
  // after the source, so that no reset net spans the die. Crossing cells
  // inside spill_drain keep the direct resets.
  logic boundary_reset, boundary_sdram_reset, boundary_tx_reset;
  logic switch_reset, arbiter_reset, flush_reset, registers_reset;

  reset_copy boundary_copy (.clk(core_clk), .reset_in(core_reset), .reset_out(boundary_reset));
  reset_copy boundary_sdram_copy (.clk(sdram_clk), .reset_in(core_sdram_reset), .reset_out(boundary_sdram_reset));
  reset_copy boundary_tx_copy (.clk(tx_clk), .reset_in(core_tx_reset), .reset_out(boundary_tx_reset));
  reset_copy switch_copy (.clk(core_clk), .reset_in(core_reset), .reset_out(switch_reset));
  reset_copy arbiter_copy (.clk(core_clk), .reset_in(core_reset), .reset_out(arbiter_reset));
  reset_copy flush_copy (.clk(core_clk), .reset_in(core_reset), .reset_out(flush_reset));
  reset_copy registers_copy (.clk(core_clk), .reset_in(core_reset), .reset_out(registers_reset));

  // boundary registers, core_clk
  logic        request_q, write_q;
  logic [9:0]  address_q;
  logic [31:0] write_data_q;
  logic [15:0] epoch_q;

  always_ff @(posedge core_clk) begin
    if (boundary_reset) request_q <= 1'b0;
    else request_q <= reg_request;
    write_q <= reg_write;
    address_q <= reg_address;
    write_data_q <= reg_write_data;
    epoch_q <= epoch;
  end

  // boundary registers, sdram_clk
  logic [3:0]  port_up_q, port_paused_q;
  logic        read_data_valid_q, read_data_last_q;
  logic [63:0] read_data_q;

  always_ff @(posedge sdram_clk) begin
    if (boundary_sdram_reset) begin
      port_up_q <= '0;
      port_paused_q <= '0;
      read_data_valid_q <= 1'b0;
    end else begin
      port_up_q <= port_up;
      port_paused_q <= port_paused;
      read_data_valid_q <= mem_read_data_valid;
    end
    read_data_q <= mem_read_data;
    read_data_last_q <= mem_read_data_last;
  end

  logic        write_valid, write_ready, write_last;
  logic [23:0] write_address;
  logic [63:0] write_data;
  logic        read_valid, read_ready;
  logic [23:0] read_address;

  skid_buffer #(.WIDTH(89)) mem_write_slice (
    .clk(sdram_clk),
    .reset(boundary_sdram_reset),
    .in_valid(write_valid),
    .in_ready(write_ready),
    .in_data({write_address, write_data, write_last}),
    .out_valid(mem_write_valid),
    .out_ready(mem_write_ready),
    .out_data({mem_write_address, mem_write_data, mem_write_last})
  );

  // The drain scheduler and the SDRAM boundary sit far apart, so a block
  // read request passes two register slices. With one, its ready ran from the
  // slice to the scheduler and back within a cycle.
  logic        read_stage_valid, read_stage_ready;
  logic [23:0] read_stage_address;

  skid_buffer #(.WIDTH(24)) mem_read_stage (
    .clk(sdram_clk),
    .reset(boundary_sdram_reset),
    .in_valid(read_valid),
    .in_ready(read_ready),
    .in_data(read_address),
    .out_valid(read_stage_valid),
    .out_ready(read_stage_ready),
    .out_data(read_stage_address)
  );

  skid_buffer #(.WIDTH(24)) mem_read_slice (
    .clk(sdram_clk),
    .reset(boundary_sdram_reset),
    .in_valid(read_stage_valid),
    .in_ready(read_stage_ready),
    .in_data(read_stage_address),
    .out_valid(mem_read_valid),
    .out_ready(mem_read_ready),
    .out_data(mem_read_address)
  );

  // boundary registers, tx_clk
  logic [3:0]       port_up_tx_q;
  logic [3:0]       frame_valid, frame_ready, frame_last;
  logic [3:0][7:0]  frame_data;
  logic [3:0][10:0] frame_length;

  always_ff @(posedge tx_clk) begin
    if (boundary_tx_reset) port_up_tx_q <= '0;
    else port_up_tx_q <= port_up_tx;
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_drain_slice
    skid_buffer #(.WIDTH(20)) drain_slice (
      .clk(tx_clk),
      .reset(boundary_tx_reset),
      .in_valid(frame_valid[p]),
      .in_ready(frame_ready[p]),
      .in_data({frame_data[p], frame_last[p], frame_length[p]}),
      .out_valid(drain_valid[p]),
      .out_ready(drain_ready[p]),
      .out_data({drain_data[p], drain_last[p], drain_length[p]})
    );
  end

  // row parsers
  logic                    hold;
  logic [PORTS-1:0]        port_valid, port_ready, port_idle;
  row_t [PORTS-1:0]        port_row;
  logic [PORTS-1:0][16:0]  sequence_status;
  logic [PORTS-1:0]        row_event, discard_event;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic        port_reset;
    logic        word_valid, word_ready, word_last;
    logic [31:0] word_data;
    logic [10:0] word_length;

    reset_copy port_copy (.clk(core_clk), .reset_in(core_reset), .reset_out(port_reset));

    skid_buffer #(.WIDTH(44)) rx_slice (
      .clk(core_clk),
      .reset(port_reset),
      .in_valid(rx_valid[p]),
      .in_ready(rx_ready[p]),
      .in_data({rx_data[p], rx_last[p], rx_length[p]}),
      .out_valid(word_valid),
      .out_ready(word_ready),
      .out_data({word_data, word_last, word_length})
    );

    row_parser parser (
      .clk(core_clk),
      .reset(port_reset),
      .rx_valid(word_valid),
      .rx_ready(word_ready),
      .rx_data(word_data),
      .rx_last(word_last),
      .rx_length(word_length),
      .hold(hold),
      .row_valid(port_valid[p]),
      .row_ready(port_ready[p]),
      .row(port_row[p]),
      .port_idle(port_idle[p]),
      .sequence_status(sequence_status[p]),
      .row_event(row_event[p]),
      .discard_event(discard_event[p])
    );
  end

  // crossbar
  logic [PARTITIONS-1:0] buffer_valid, buffer_ready;
  row_t [PARTITIONS-1:0] buffer_row;

  crossbar switch (
    .clk(core_clk),
    .reset(switch_reset),
    .hold(hold),
    .in_valid(port_valid),
    .in_ready(port_ready),
    .in_row(port_row),
    .out_valid(buffer_valid),
    .out_ready(buffer_ready),
    .out_row(buffer_row),
    .port_idle(port_idle)
  );

  // partitions
  logic [PARTITIONS-1:0]    buffer_empty;
  logic [PARTITIONS-1:0]    cache_flush_start, cache_flush_busy;
  logic [PARTITIONS-1:0]    victim_valid, victim_ready;
  victim_t [PARTITIONS-1:0] victim;
  logic [PARTITIONS-1:0]    hit_event, miss_event, guard_event;

`ifndef SYNTHESIS
  logic [PARTITIONS-1:0]    cache_taken;
`endif

  for (genvar q = 0; q < PARTITIONS; q++) begin : g_partition
    logic partition_reset;
    logic cache_valid, cache_ready;
    row_t cache_row;

    reset_copy partition_copy (.clk(core_clk), .reset_in(core_reset), .reset_out(partition_reset));

    partition_buffer buffer (
      .clk(core_clk),
      .reset(partition_reset),
      .in_valid(buffer_valid[q]),
      .in_ready(buffer_ready[q]),
      .in_row(buffer_row[q]),
      .out_valid(cache_valid),
      .out_ready(cache_ready),
      .out_row(cache_row),
      .empty(buffer_empty[q])
    );

    combining_cache #(.VARIANT(VARIANT), .COUNT_LIMIT(COUNT_LIMIT)) cache (
      .clk(core_clk),
      .reset(partition_reset),
      .row_valid(cache_valid),
      .row_ready(cache_ready),
      .row(cache_row),
      .partition(4'(q)),
      .flush_start(cache_flush_start[q]),
      .flush_busy(cache_flush_busy[q]),
      .victim_valid(victim_valid[q]),
      .victim_ready(victim_ready[q]),
      .victim(victim[q]),
      .hit_event(hit_event[q]),
      .miss_event(miss_event[q]),
      .guard_event(guard_event[q])
    );

`ifndef SYNTHESIS
    assign cache_taken[q] = cache_valid && cache_ready;
`endif
  end

  // eviction
  logic    spill_valid, spill_ready;
  victim_t spill_victim;
  logic    arbiter_empty;

  evict_arbiter arbiter (
    .clk(core_clk),
    .reset(arbiter_reset),
    .in_valid(victim_valid),
    .in_ready(victim_ready),
    .in_victim(victim),
    .out_valid(spill_valid),
    .out_ready(spill_ready),
    .out_victim(spill_victim),
    .empty(arbiter_empty)
  );

  logic        spill_flush_start, spill_flush_done;
  logic [31:0] partials_spilled, partials_drained, drain_frames, drain_resends, ring_peak_blocks;

  spill_drain #(.VARIANT(VARIANT)) drain (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .victim_valid(spill_valid),
    .victim_ready(spill_ready),
    .victim(spill_victim),
    .flush_start(spill_flush_start),
    .flush_done(spill_flush_done),
    .epoch(epoch_q),
    .partials_spilled(partials_spilled),
    .partials_drained(partials_drained),
    .drain_frames(drain_frames),
    .drain_resends(drain_resends),
    .ring_peak_blocks(ring_peak_blocks),
    .sdram_clk(sdram_clk),
    .core_sdram_reset(core_sdram_reset),
    .mem_write_valid(write_valid),
    .mem_write_ready(write_ready),
    .mem_write_address(write_address),
    .mem_write_data(write_data),
    .mem_write_last(write_last),
    .mem_read_valid(read_valid),
    .mem_read_ready(read_ready),
    .mem_read_address(read_address),
    .mem_read_data_valid(read_data_valid_q),
    .mem_read_data(read_data_q),
    .mem_read_data_last(read_data_last_q),
    .port_up(port_up_q),
    .port_paused(port_paused_q),
    .tx_clk(tx_clk),
    .core_tx_reset(core_tx_reset),
    .port_up_tx(port_up_tx_q),
    .drain_valid(frame_valid),
    .drain_ready(frame_ready),
    .drain_data(frame_data),
    .drain_last(frame_last),
    .drain_length(frame_length)
  );

  // flush and registers
  logic        flush_start, flush_busy, flush_done;
  logic [31:0] flush_count;

  flush_control flush (
    .clk(core_clk),
    .reset(flush_reset),
    .start(flush_start),
    .busy(flush_busy),
    .done(flush_done),
    .flush_count(flush_count),
    .hold(hold),
    .port_idle(port_idle),
    .buffer_empty(buffer_empty),
    .cache_flush_start(cache_flush_start),
    .cache_flush_busy(cache_flush_busy),
    .victim_pending(victim_valid),
    .arbiter_empty(arbiter_empty),
    .spill_flush_start(spill_flush_start),
    .spill_flush_done(spill_flush_done)
  );

  core_registers #(.VARIANT(VARIANT), .COUNT_LIMIT(COUNT_LIMIT)) registers (
    .clk(core_clk),
    .reset(registers_reset),
    .reg_request(request_q),
    .reg_write(write_q),
    .reg_address(address_q),
    .reg_write_data(write_data_q),
    .reg_response(reg_response),
    .reg_read_data(reg_read_data),
    .reg_error(reg_error),
    .flush_start(flush_start),
    .flush_busy(flush_busy),
    .flush_done(flush_done),
    .flush_count(flush_count),
    .sequence_status(sequence_status),
    .row_event(row_event),
    .discard_event(discard_event),
    .hit_event(hit_event),
    .miss_event(miss_event),
    .guard_event(guard_event),
    .partials_spilled(partials_spilled),
    .partials_drained(partials_drained),
    .drain_frames(drain_frames),
    .drain_resends(drain_resends),
    .ring_peak_blocks(ring_peak_blocks)
  );

`ifndef SYNTHESIS
  // flush barrier
  // A row may enter the crossbar while hold is high only in the first cycle
  // of hold. None may enter once the close wait has ended, and none may be
  // left between the crossbar and the caches when the walkers start.
  logic [PORTS-1:0] rows_taken;
  logic             hold_last, close_ended;
  int               rows_inside;

  assign rows_taken = port_valid & port_ready;

  always_ff @(posedge core_clk) begin
    hold_last <= hold;
    if (flush_reset || !hold) close_ended <= 1'b0;
    else if (cache_flush_start != '0) close_ended <= 1'b1;

    if (switch_reset) rows_inside <= 0;
    else rows_inside <= rows_inside + $countones(rows_taken) - $countones(cache_taken);

    if (!flush_reset && hold && hold_last && rows_taken != '0)
      $error("preagg_core: rows taken from ports %b in the second cycle of hold or later", rows_taken);
    if (!flush_reset && hold && (close_ended || cache_flush_start != '0) && rows_taken != '0)
      $error("preagg_core: rows taken from ports %b after the close wait ended", rows_taken);
    if (!flush_reset && cache_flush_start != '0 && rows_inside != 0)
      $error("preagg_core: walkers started with %0d rows between the crossbar and the caches", rows_inside);
  end
`endif

endmodule
