`timescale 1ns / 1ps

module drain_read_selftest;
  import tb_report::*;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic [3:0]  port_up = 4'hF;
  logic        write_valid = 1'b0;
  logic [23:0] write_address = '0;
  logic        write_last = 1'b0;
  logic        read_valid = 1'b0;
  logic [23:0] read_address = '0;
  string       case_name;

  always #4 clk = !clk;

  drain_read_check check (
    .sdram_clk(clk), .core_sdram_reset(reset), .port_up(port_up),
    .mem_write_valid(write_valid), .mem_write_ready(1'b1), .mem_write_address(write_address), .mem_write_last(write_last),
    .mem_read_valid(read_valid), .mem_read_ready(1'b1), .mem_read_address(read_address));

  function automatic logic [23:0] address(input int partition, input int slot);
    return {4'(partition), 15'(slot), 5'd0};
  endfunction

  task automatic write_block(input logic [23:0] where);
    for (int beat = 0; beat < 24; beat++) begin
      write_valid <= 1'b1;
      write_address <= (beat == 0) ? where : 24'hXXXXXX;
      write_last <= beat == 23;
      @(posedge clk);
    end
    write_valid <= 1'b0;
    write_last <= 1'b0;
    @(posedge clk);
  endtask

  task automatic read_block(input logic [23:0] where);
    read_valid <= 1'b1;
    read_address <= where;
    @(posedge clk);
    read_valid <= 1'b0;
    repeat (24) @(posedge clk);
  endtask

  task automatic port_loss(input int port);
    port_up[port] <= 1'b0;
    repeat (100) @(posedge clk);
    port_up[port] <= 1'b1;
    @(posedge clk);
  endtask

  initial begin
    if (!$value$plusargs("CASE=%s", case_name)) case_name = "good";
    repeat (20) @(posedge clk);
    reset <= 1'b0;
    @(posedge clk);

    case (case_name)
      // a frame lost with port 2 reads its blocks again, a rewritten slot is read again
      "good": begin
        for (int slot = 0; slot < 14; slot++) write_block(address(3, slot));
        for (int slot = 0; slot < 7; slot++) read_block(address(3, slot));
        port_loss(2);
        for (int slot = 0; slot < 14; slot++) read_block(address(3, slot));
        write_block(address(3, 0));
        read_block(address(3, 0));
      end
      "read_twice": begin
        for (int slot = 0; slot < 8; slot++) write_block(address(5, slot));
        for (int slot = 0; slot < 8; slot++) read_block(address(5, slot));
        read_block(address(5, 7));
      end
      "not_written": begin
        write_block(address(1, 0));
        read_block(address(1, 1));
      end
      "after_reset": begin
        write_block(address(1, 0));
        reset <= 1'b1;
        repeat (16) @(posedge clk);
        reset <= 1'b0;
        @(posedge clk);
        read_block(address(1, 0));
      end
      // a loss long before the first read does not cover a second one
      "stale_loss": begin
        write_block(address(7, 4));
        port_loss(0);
        repeat (625) @(posedge clk);
        read_block(address(7, 4));
        read_block(address(7, 4));
      end
      default: error($sformatf("unknown case %s", case_name));
    endcase
    repeat (4) @(posedge clk);

    if (case_name == "good") begin
      if (errors == 0) $display("PASS drain block-read check good");
      else $display("FAIL drain block-read check good: %s", first_error);
    end else begin
      if (errors != 0) $display("PASS drain block-read check caught %s: %s", case_name, first_error);
      else $display("FAIL drain block-read check %s: not reported", case_name);
    end
    $finish;
  end

endmodule
