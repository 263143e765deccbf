module core_registers
  import preagg_pkg::*;
#(
  parameter int          VARIANT = 1,
  parameter logic [31:0] COUNT_LIMIT = 32'hFFFF_FFFF
) (
  input  logic                        clk,
  input  logic                        reset,

  input  logic                        reg_request,
  input  logic                        reg_write,
  input  logic [9:0]                  reg_address,
  input  logic [31:0]                 reg_write_data,
  output logic                        reg_response,
  output logic [31:0]                 reg_read_data,
  output logic                        reg_error,

  output logic                        flush_start,
  input  logic                        flush_busy,
  input  logic                        flush_done,
  input  logic [31:0]                 flush_count,

  input  logic [PORTS-1:0][16:0]      sequence_status,
  input  logic [PORTS-1:0]            row_event,
  input  logic [PORTS-1:0]            discard_event,

  input  logic [PARTITIONS-1:0]       hit_event,
  input  logic [PARTITIONS-1:0]       miss_event,
  input  logic [PARTITIONS-1:0]       guard_event,

  input  logic [31:0]                 partials_spilled,
  input  logic [31:0]                 partials_drained,
  input  logic [31:0]                 drain_frames,
  input  logic [31:0]                 drain_resends,
  input  logic [31:0]                 ring_peak_blocks
);

  // port counters
  logic                   port_counter_reset;
  logic [PORTS-1:0]       row_seen, discard_seen;
  logic [PORTS-1:0][31:0] rows, discards;

  reset_copy port_counter_copy (.clk(clk), .reset_in(reset), .reset_out(port_counter_reset));

  always_ff @(posedge clk) begin
    if (port_counter_reset) begin
      row_seen <= '0;
      discard_seen <= '0;
      rows <= '0;
      discards <= '0;
    end else begin
      row_seen <= row_event;
      discard_seen <= discard_event;
      for (int p = 0; p < PORTS; p++) begin
        if (row_seen[p]) rows[p] <= rows[p] + 32'd1;
        if (discard_seen[p]) discards[p] <= discards[p] + 32'd1;
      end
    end
  end

  // partition counters: hits, misses, guards
  logic [2:0][PARTITIONS-1:0]       partition_event;
  logic [2:0][PARTITIONS-1:0][31:0] partition_count;
  logic [2:0][3:0]                  counter_number;
  logic [2:0][31:0]                 select_count;

  assign partition_event = {guard_event, miss_event, hit_event};

  for (genvar g = 0; g < 3; g++) begin : g_counters
    logic                  group_reset;
    logic [PARTITIONS-1:0] seen;

    reset_copy group_copy (.clk(clk), .reset_in(reset), .reset_out(group_reset));

    always_ff @(posedge clk) begin
      if (group_reset) begin
        seen <= '0;
        partition_count[g] <= '0;
      end else begin
        seen <= partition_event[g];
        for (int q = 0; q < PARTITIONS; q++) if (seen[q]) partition_count[g][q] <= partition_count[g][q] + 32'd1;
      end
    end

    always_ff @(posedge clk) select_count[g] <= partition_count[g][counter_number[g]];
  end

  // writes
  always_ff @(posedge clk) begin
    if (reset) flush_start <= 1'b0;
    else flush_start <= reg_request && reg_write && reg_address == 10'h001 && reg_write_data[0] && !flush_busy;
  end

  // read, first stage
  // The counter number is registered once for each of the three partition
  // groups and kept apart, so that each copy drives only the select logic of
  // its own sixteen counters.
  logic        pick_valid, pick_write, pick_known;
  logic [1:0]  pick_group;
  logic [31:0] pick_word, pick_data;

  (* keep *)
  always_ff @(posedge clk) for (int g = 0; g < 3; g++) counter_number[g] <= reg_address[3:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= reg_request;
    end

    pick_write <= reg_write;
    pick_data <= reg_write_data;
    pick_group <= reg_address[9:6] == 4'h1 ? reg_address[5:4] : 2'd3;

    pick_known <= 1'b1;
    pick_word <= '0;
    casez (reg_address)
      10'h000: pick_word <= 32'(VARIANT);
      10'h001: pick_word <= {30'd0, flush_done, flush_busy};
      10'h002: pick_word <= flush_count;
      10'h003: pick_word <= COUNT_LIMIT;
      10'b00_0000_01??: pick_word <= 32'(sequence_status[reg_address[1:0]]);
      10'b00_0000_10??: pick_word <= rows[reg_address[1:0]];
      10'b00_0000_11??: pick_word <= discards[reg_address[1:0]];
      10'h010, 10'h011, 10'h012: pick_word <= '0;
      10'b00_01??_????: pick_known <= reg_address[5:4] != 2'd3;
      10'h080: pick_word <= partials_spilled;
      10'h081: pick_word <= partials_drained;
      10'h082: pick_word <= drain_frames;
      10'h083: pick_word <= drain_resends;
      10'h084: pick_word <= ring_peak_blocks;
      default: pick_known <= 1'b0;
    endcase
  end

  // read, second stage
  logic        select_valid, select_write, select_known;
  logic [1:0]  select_group;
  logic [31:0] select_word, select_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= pick_valid;
    end

    select_write <= pick_write;
    select_known <= pick_known;
    select_group <= pick_group;
    select_word <= pick_word;
    select_data <= pick_data;
  end

  // response
  always_ff @(posedge clk) begin
    if (reset) begin
      reg_response <= 1'b0;
      reg_read_data <= '0;
      reg_error <= 1'b0;
    end else begin
      reg_response <= select_valid;
      reg_error <= select_valid && !select_known;
      if (!select_valid || !select_known) reg_read_data <= '0;
      else if (select_write) reg_read_data <= select_data;
      else if (select_group != 2'd3) reg_read_data <= select_count[select_group];
      else reg_read_data <= select_word;
    end
  end

endmodule
