`timescale 1ns / 1ps

package reset_watch_pkg;

  // soft reset pulses of the register block, core reset edges, spans of
  // core_busy low and register requests to the core, in simulated time
  realtime    soft_reset_times[$];
  logic [6:0] soft_reset_bits[$];
  realtime    core_reset_starts[$];
  realtime    core_reset_ends[$];
  realtime    core_idle_starts[$];
  realtime    core_idle_ends[$];
  realtime    core_request_times[$];

  // initialisations completed by each SDRAM model
  realtime    sdram_initialised[2][$];

  function automatic void clear_watch();
    soft_reset_times = {};
    soft_reset_bits = {};
    core_reset_starts = {};
    core_reset_ends = {};
    core_idle_starts = {};
    core_idle_ends = {};
    core_request_times = {};
  endfunction

endpackage

module reset_watch
  import reset_watch_pkg::*;
(
  input logic       core_clk,
  input logic [6:0] soft_reset,
  input logic       core_reset,
  input logic       core_busy,
  input logic       reg_request
);

  logic core_reset_before = 1'b1;
  logic core_busy_before = 1'b1;
  realtime idle_since = 0.0;

  always @(posedge core_clk) begin
    if (soft_reset !== 7'd0 && !$isunknown(soft_reset)) begin
      soft_reset_times.push_back($realtime);
      soft_reset_bits.push_back(soft_reset);
    end
    if (core_reset === 1'b1 && core_reset_before !== 1'b1) core_reset_starts.push_back($realtime);
    if (core_reset === 1'b0 && core_reset_before === 1'b1) core_reset_ends.push_back($realtime);
    if (core_busy === 1'b0 && core_busy_before !== 1'b0) idle_since = $realtime;
    if (core_busy !== 1'b0 && core_busy_before === 1'b0) begin
      core_idle_starts.push_back(idle_since);
      core_idle_ends.push_back($realtime);
    end
    if (reg_request === 1'b1) core_request_times.push_back($realtime);
    core_reset_before = core_reset;
    core_busy_before = core_busy;
  end

endmodule

module sdram_init_watch
  import reset_watch_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input integer init_state
);

  always @(init_state) if (init_state == 3) sdram_initialised[CHANNEL].push_back($realtime);

endmodule
