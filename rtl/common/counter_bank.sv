module counter_bank #(
  parameter int COUNTERS = 12,
  parameter int PENDING_BITS = 1,
  localparam int ADDRESS_BITS = $clog2(COUNTERS)
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic [COUNTERS-1:0]     events,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [31:0]             read_data
);

  // a bank of more than sixteen counters is held in block RAM, a smaller one in LUT RAM
  localparam bit BLOCK_RAM = COUNTERS > 16;
  localparam logic [ADDRESS_BITS-1:0] LAST = ADDRESS_BITS'(COUNTERS - 1);

  // the write-back of a visit must land before the next visit of the same counter reads it
  if (COUNTERS < 3) begin : too_few
    $error("counter_bank: COUNTERS must be at least 3");
  end

  // scanner
  logic [ADDRESS_BITS-1:0] scan_address, take_address, write_address;
  logic                    scan_clear, take_clear, write_clear;
  logic                    take_valid, write_valid;
  logic [PENDING_BITS-1:0] pending [COUNTERS];
  logic [PENDING_BITS-1:0] taken;
  logic [31:0]             stored, sum;

  always_ff @(posedge clk) begin
    if (reset) begin
      scan_address <= '0;
      scan_clear <= 1'b1;
      take_clear <= 1'b1;
      write_clear <= 1'b1;
      take_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      scan_address <= scan_address == LAST ? '0 : scan_address + 1'b1;
      if (scan_address == LAST) scan_clear <= 1'b0;
      take_clear <= scan_clear;
      write_clear <= take_clear;
      take_valid <= 1'b1;
      write_valid <= take_valid;
    end
    take_address <= scan_address;
    write_address <= take_address;
  end

  // pending events, restarted by the visit
  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (reset) pending[i] <= '0;
      else if (scan_address == ADDRESS_BITS'(i)) pending[i] <= PENDING_BITS'(events[i]);
      else pending[i] <= pending[i] + PENDING_BITS'(events[i]);
    end
    taken <= pending[scan_address];
  end

  // the clear round stores the pending count alone
  always_ff @(posedge clk) sum <= (take_clear ? 32'd0 : stored) + 32'(taken);

  // reads are blanked until the clear round has been written
  logic blank;

  assign blank = reset || write_clear || read_address > LAST;

  if (BLOCK_RAM) begin : block
    logic [31:0] memory_word, bypass_word;
    logic        bypass, blank_read;

    sdp_ram #(.WIDTH(32), .DEPTH(COUNTERS)) scan_copy (
      .write_clk(clk),
      .write_enable(write_valid),
      .write_address(write_address),
      .write_data(sum),
      .read_clk(clk),
      .read_enable(1'b1),
      .read_address(scan_address),
      .read_data(stored)
    );

    sdp_ram #(.WIDTH(32), .DEPTH(COUNTERS)) read_copy (
      .write_clk(clk),
      .write_enable(write_valid),
      .write_address(write_address),
      .write_data(sum),
      .read_clk(clk),
      .read_enable(1'b1),
      .read_address(read_address),
      .read_data(memory_word)
    );

    // A read of the counter being written takes the new sum, because the
    // block RAM returns an undefined word on that collision.
    always_ff @(posedge clk) begin
      blank_read <= blank;
      bypass <= write_valid && write_address == read_address;
      bypass_word <= sum;
    end

    assign read_data = blank_read ? 32'd0 : bypass ? bypass_word : memory_word;
  end else begin : distributed
    (* ram_style = "distributed" *)
    logic [31:0] scan_memory [COUNTERS];
    (* ram_style = "distributed" *)
    logic [31:0] read_memory [COUNTERS];

    always_ff @(posedge clk) begin
      if (write_valid) begin
        scan_memory[write_address] <= sum;
        read_memory[write_address] <= sum;
      end
      stored <= scan_memory[scan_address];
    end

    // a read of the counter being written returns the count before the write
    always_ff @(posedge clk) read_data <= blank ? 32'd0 : read_memory[read_address];
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++)
      if (!reset && events[i] && scan_address != ADDRESS_BITS'(i) && pending[i] == '1)
        $error("counter_bank: pending count of counter %0d overflows", i);
  end
`endif

endmodule
