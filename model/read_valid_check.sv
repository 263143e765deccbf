module read_valid_check (
  input logic sdram_clk,
  input logic memory_reset,
  input logic core_sdram_reset,
  input logic core_sdram_reset_next,
  input logic read_data_valid,
  input logic mem_read_data_valid
);

  logic read_return_valid;
  logic gate_valid;
  logic seen_reset = 1'b0;

  // the register and gate that the valid replaces
  always_ff @(posedge sdram_clk) begin
    if (memory_reset) read_return_valid <= 1'b0;
    else read_return_valid <= read_data_valid;
  end

  assign gate_valid = read_return_valid && !memory_reset && !core_sdram_reset;

  always_ff @(posedge sdram_clk) if (core_sdram_reset) seen_reset <= 1'b1;

  always_comb begin
    if (core_sdram_reset) assert (!mem_read_data_valid);
    assert (mem_read_data_valid == gate_valid);

    // a beat in the last cycle before a core reset, and one after a reset
    cover (mem_read_data_valid && core_sdram_reset_next);
    cover (mem_read_data_valid && seen_reset);
  end

endmodule

bind shell read_valid_check u_read_valid_check (.*);
