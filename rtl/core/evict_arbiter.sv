module evict_arbiter
  import preagg_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,

  input  logic [PARTITIONS-1:0]    in_valid,
  output logic [PARTITIONS-1:0]    in_ready,
  input  victim_t [PARTITIONS-1:0] in_victim,

  output logic                     out_valid,
  input  logic                     out_ready,
  output victim_t                  out_victim,

  output logic                     empty
);

  // in_ready comes straight from the grant register, because its wire
  // crosses the die to the victim register enables of every cache.
  logic [PARTITIONS-1:0] grant, pick, masked, above;
  logic                  granted;
  logic                  spare_valid;
  logic                  hold;
  victim_t               chosen, spare;

  assign in_ready = grant;
  assign hold = out_valid && !out_ready;

  // round robin: the lowest request above the last grant, else the lowest.
  // The mask follows the grant register one cycle later, in the cycle after a
  // grant in which no new grant is made, which keeps it off the pick path.
  assign masked = in_valid & above;
  assign pick = masked != '0 ? masked & (~masked + 1'b1) : in_valid & (~in_valid + 1'b1);

  // A grant is made only while the spare entry is empty and nothing is being
  // pushed. The push in the next cycle then always finds room and every grant
  // is a transfer. One victim every two cycles is still more than twice the
  // worst eviction rate of all partitions.
  always_ff @(posedge clk) begin
    if (reset) begin
      grant <= '0;
      granted <= 1'b0;
      above <= '0;
    end else if (granted || spare_valid) begin
      grant <= '0;
      granted <= 1'b0;
      if (granted) above <= ~((grant << 1) - 1'b1);
    end else begin
      grant <= pick;
      granted <= in_valid != '0;
    end
  end

  // multiplexer
  always_comb begin
    chosen = victim_t'(0);
    for (int q = 0; q < PARTITIONS; q++) begin
      chosen = chosen | ({$bits(victim_t){grant[q]}} & in_victim[q]);
    end
  end

  // two-entry output queue, head in out_victim
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (hold) begin
      spare_valid <= spare_valid || granted;
    end else begin
      out_valid <= spare_valid || granted;
      spare_valid <= spare_valid && granted;
    end
  end

  always_ff @(posedge clk) begin
    if (granted) spare <= chosen;
    if (!hold) out_victim <= spare_valid ? spare : chosen;
  end

  assign empty = !out_valid && !granted;

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!reset && granted && spare_valid && hold)
      $error("evict_arbiter: push into a full output queue");
    if (!reset && (in_ready & (in_ready - 1'b1)) != '0)
      $error("evict_arbiter: in_ready %b is not one-hot", in_ready);
    if (!reset && (in_ready & ~in_valid) != '0)
      $error("evict_arbiter: in_ready %b without a victim (in_valid %b)", in_ready, in_valid);
    if (!reset && granted != (grant != '0))
      $error("evict_arbiter: granted flag does not match the grant");
  end
`endif

endmodule
