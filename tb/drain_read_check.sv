`timescale 1ns / 1ps

// each block written to a ring is read once by the drain
module drain_read_check
  import tb_report::*;
(
  input logic        sdram_clk,
  input logic        core_sdram_reset,
  input logic [3:0]  port_up,
  input logic        mem_write_valid,
  input logic        mem_write_ready,
  input logic [23:0] mem_write_address,
  input logic        mem_write_last,
  input logic        mem_read_valid,
  input logic        mem_read_ready,
  input logic [23:0] mem_read_address
);

  // A lost frame is rebuilt from the ring, so a block may be read again once a port has gone down
  // after its last read. The port of a frame is chosen before its reads start, so a loss up to this
  // long before that read counts as well.
  localparam realtime RESEND_LEAD = 2000.0;

  bit          written [int unsigned];
  realtime     read_at [int unsigned];
  bit          writing = 1'b0;
  int unsigned write_block;
  logic [3:0]  was_up = '0;
  realtime     last_loss = -1.0e12;

  function automatic string block_name(input int unsigned block);
    return $sformatf("block %h (partition %0d, slot %0d)", block, block >> 15, block & 32'h7FFF);
  endfunction

  function automatic void report(input string what);
    error({"drain block-read check: ", what});
  endfunction

  always @(posedge sdram_clk) begin
    int unsigned block;

    // receive clock losses
    if ((was_up & ~port_up) != '0) last_loss = $realtime;
    was_up = port_up;

    if (core_sdram_reset !== 1'b0) begin
      written.delete();
      read_at.delete();
      writing = 1'b0;
    end else begin

      // block writes count once their last beat is taken
      if (mem_write_valid === 1'b1 && mem_write_ready === 1'b1) begin
        if (!writing) begin
          write_block = 32'(mem_write_address[23:5]);
          if (mem_write_address[4:0] != 5'd0) report($sformatf("block write at address %h", mem_write_address));
        end
        writing = mem_write_last !== 1'b1;
        if (!writing) begin
          written[write_block] = 1'b1;
          read_at.delete(write_block);
        end
      end

      // block reads
      if (mem_read_valid === 1'b1 && mem_read_ready === 1'b1) begin
        block = 32'(mem_read_address[23:5]);
        if (mem_read_address[4:0] != 5'd0) report($sformatf("block read at address %h", mem_read_address));
        if (!written.exists(block))
          report($sformatf("%s read but not written since core_sdram_reset", block_name(block)));
        else if (read_at.exists(block) && last_loss < read_at[block] - RESEND_LEAD)
          report($sformatf("%s read again, last read at %0.3f ns, no write or port loss since", block_name(block),
                           read_at[block]));
        read_at[block] = $realtime;
      end
    end
  end

endmodule
