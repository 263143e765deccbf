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

  // counters: hits, misses and guards by partition, then rows and discards by port
  localparam int BANK_COUNTERS = 3 * PARTITIONS + 2 * PORTS;

  logic                      bank_reset;
  logic [BANK_COUNTERS-1:0]  bank_events;
  logic [5:0]                bank_address;
  logic [31:0]               bank_data;

  reset_copy bank_copy (.clk(clk), .reset_in(reset), .reset_out(bank_reset));

  always_ff @(posedge clk) begin
    if (bank_reset) bank_events <= '0;
    else bank_events <= {discard_event, row_event, guard_event, miss_event, hit_event};
  end

  counter_bank #(.COUNTERS(BANK_COUNTERS), .PENDING_BITS(7)) bank (
    .clk(clk),
    .reset(bank_reset),
    .events(bank_events),
    .read_address(bank_address),
    .read_data(bank_data)
  );

  // writes
  always_ff @(posedge clk) begin
    if (reset) flush_start <= 1'b0;
    else flush_start <= reg_request && reg_write && reg_address == 10'h001 && reg_write_data[0] && !flush_busy;
  end

  // read, first stage
  logic        pick_valid, pick_write, pick_known, pick_counter;
  logic [31:0] pick_word, pick_data;

  // partition counters keep their register offset, port counters follow at 48
  always_ff @(posedge clk) bank_address <= reg_address[6] ? reg_address[5:0] : {3'b110, reg_address[2:0]};

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= reg_request;
    end

    pick_write <= reg_write;
    pick_data <= reg_write_data;
    pick_counter <= reg_address[9:3] == 7'h01 || reg_address[9:6] == 4'h1 && reg_address[5:4] != 2'd3;

    pick_known <= 1'b1;
    pick_word <= '0;
    casez (reg_address)
      10'h000: pick_word <= 32'(VARIANT);
      10'h001: pick_word <= {30'd0, flush_done, flush_busy};
      10'h002: pick_word <= flush_count;
      10'h003: pick_word <= COUNT_LIMIT;
      10'b00_0000_01??: pick_word <= 32'(sequence_status[reg_address[1:0]]);
      10'b00_0000_1???, 10'h010, 10'h011, 10'h012: pick_word <= '0;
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
  logic        select_valid, select_write, select_known, select_counter;
  logic [31:0] select_word, select_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= pick_valid;
    end

    select_write <= pick_write;
    select_known <= pick_known;
    select_counter <= pick_counter;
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
      else if (select_counter) reg_read_data <= bank_data;
      else reg_read_data <= select_word;
    end
  end

endmodule
