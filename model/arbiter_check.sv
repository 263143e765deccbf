module arbiter_check
  import preagg_pkg::*;
#(
  // With out_ready high a source waits at most 2 x 16 cycles. The 15 sources
  // ahead of it in the round robin take two cycles each, and two more are
  // allowed for its own grant. The present design needs 31 at worst.
  parameter int WAIT_LIMIT = 2 * PARTITIONS,
  // an accepted victim reaches out_valid by the second cycle after its handshake
  parameter int SHOW_LIMIT = 1,
  // victim_t is fixed at 192 bits, so each victim is one free field repeated
  // over the whole word and the output is compared in full
  parameter int FIELD_BITS = 2
) (
  input logic                                  clk,
  input logic                                  reset,
  input logic [PARTITIONS-1:0]                 in_valid,
  input logic [PARTITIONS-1:0][FIELD_BITS-1:0] in_field,
  input logic                                  out_ready,
  input logic [$clog2(PARTITIONS)-1:0]         tracked_source,
  input logic                                  tracked_pick
);

  localparam int REPEAT = $bits(victim_t) / FIELD_BITS;

  logic [PARTITIONS-1:0] in_ready;
  victim_t [PARTITIONS-1:0] in_victim;
  logic    out_valid;
  victim_t out_victim;
  logic    empty;

  for (genvar q = 0; q < PARTITIONS; q++) begin : g_field
    assign in_victim[q] = victim_t'({REPEAT{in_field[q]}});
  end

  evict_arbiter arbiter (
    .clk(clk),
    .reset(reset),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_victim(in_victim),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_victim(out_victim),
    .empty(empty)
  );

  // previous cycle
  logic started = 1'b0;
  logic past_reset = 1'b1;
  logic [PARTITIONS-1:0] past_waiting;
  logic [PARTITIONS-1:0][FIELD_BITS-1:0] past_field;
  logic past_stalled;
  victim_t past_out_victim;
  logic [$clog2(PARTITIONS)-1:0] past_source;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    past_reset <= reset;
    past_waiting <= in_valid & ~in_ready;
    past_field <= in_field;
    past_stalled <= out_valid && !out_ready;
    past_out_victim <= out_victim;
    past_source <= tracked_source;
  end

  // accepted and delivered counts
  logic [PARTITIONS-1:0] taken;
  logic [2:0] accepted, delivered, held;
  logic       out_transfer;

  assign taken = in_valid & in_ready;
  assign out_transfer = out_valid && out_ready;
  assign held = accepted - delivered;

  always_ff @(posedge clk) begin
    if (reset) begin
      accepted <= '0;
      delivered <= '0;
    end else begin
      accepted <= accepted + 3'($countones(taken));
      delivered <= delivered + 3'(out_transfer);
    end
  end

  // tracked victim
  logic                  tracked_taken, tracked_done;
  logic [2:0]            tracked_position;
  logic [FIELD_BITS-1:0] tracked_field;
  logic                  tracked_accept, tracked_out;

  assign tracked_accept = taken[tracked_source] && tracked_pick && !tracked_taken;
  assign tracked_out = out_transfer && tracked_taken && !tracked_done && delivered == tracked_position;

  always_ff @(posedge clk) begin
    if (reset) begin
      tracked_taken <= 1'b0;
      tracked_done <= 1'b0;
    end else begin
      if (tracked_accept) begin
        tracked_taken <= 1'b1;
        tracked_position <= accepted;
        tracked_field <= in_field[tracked_source];
      end
      if (tracked_out) tracked_done <= 1'b1;
    end
  end

  // wait of the tracked source, and of a victim held inside
  logic [5:0] wait_cycles;
  logic [1:0] unshown_cycles;

  always_ff @(posedge clk) begin
    if (reset || !in_valid[tracked_source] || in_ready[tracked_source] || !out_ready) wait_cycles <= '0;
    else if (wait_cycles != '1) wait_cycles <= wait_cycles + 1'b1;

    if (reset || held == '0 || out_valid) unshown_cycles <= '0;
    else if (unshown_cycles != '1) unshown_cycles <= unshown_cycles + 1'b1;
  end

  always_comb begin
    if (!started) assume (reset);

    // sources obey valid/ready, and a reset of the sources may withdraw a victim
    if (started) assume (tracked_source == past_source);
    for (int q = 0; q < PARTITIONS; q++) begin
      if (started && !past_reset && past_waiting[q]) begin
        assume (in_valid[q]);
        assume (in_field[q] == past_field[q]);
      end
    end

    if (!reset) begin
      // grants
      ready_onehot: assert ((in_ready & (in_ready - 1'b1)) == '0);
      ready_valid: assert ((in_ready & ~in_valid) == '0);

      // output held until taken
      if (started && !past_reset && past_stalled) begin
        out_valid_held: assert (out_valid);
        out_victim_held: assert (out_victim == past_out_victim);
      end

      // nothing delivered that was not accepted, in acceptance order. The
      // counts are three bits wide, so seven victims held would wrap them.
      held_range: assert (held != '1);
      if (out_transfer) delivered_accepted: assert (held != '0);
      if (tracked_out) order: assert (out_victim == victim_t'({REPEAT{tracked_field}}));

      // bounded waits
      wait_bound: assert (wait_cycles <= WAIT_LIMIT);
      show_bound: assert (unshown_cycles <= SHOW_LIMIT);

      // A grant may wait for its transfer while nothing is held yet, and the
      // flush then also waits on the offering queue, so empty is required to
      // be exact only while no victim is offered.
      if (empty) empty_held: assert (held == '0);
      if (in_valid == '0) empty_exact: assert (empty == (held == '0));

      order_reached: cover (tracked_out);
      wait_reached: cover (wait_cycles == WAIT_LIMIT - 1);
    end
  end

endmodule
