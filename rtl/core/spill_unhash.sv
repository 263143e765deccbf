module spill_unhash
  import preagg_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic        victim_valid,
  output logic        victim_ready,
  input  victim_t     victim,
  input  logic        flush_start,

  output logic        word_valid,
  input  logic        word_ready,
  output logic [84:0] word_data,

  output logic [31:0] partials_spilled
);

  localparam int STAGES = 4;
  localparam int PAYLOAD_DEPTH = 8;

  typedef struct packed {
    logic [3:0]  partition;
    logic [31:0] count;
    logic [63:0] acc0;
    logic [63:0] acc1;
  } payload_t;

  // payload and restored key wait in small memories until their words are sent
  // The pointers have one bit above the address, so that a full memory differs
  // from an empty one. The address repeats a pointer bit on the fourth input of
  // the LUT RAM, so none is tied to the shared ground net.
  payload_t    payload [2 * PAYLOAD_DEPTH];
  logic [31:0] restored_key [2 * PAYLOAD_DEPTH];
  logic [3:0]  payload_write, payload_read, key_write;
  logic [3:0]  in_flight;

  logic [STAGES-1:0]        stage_valid;
  logic [STAGES-1:0][31:0]  stage_value;
  logic                     kept, key_done;
  logic [PAYLOAD_DEPTH-1:0] restored;

  logic                  output_free, send, pop, token;
  logic [2:0]            phase;
  logic                  flush_pending, idle;
  payload_t              current;
  logic [31:0]           current_key;
  logic [PARTITIONS-1:0] current_select;

  assign kept = victim_valid && victim_ready && victim.count != 32'd0;
  assign key_done = stage_valid[STAGES-1];
  assign in_flight = payload_write - payload_read;

  // registered ready
  // It drops when seven victims are in flight, one place early, because a
  // victim can still be taken in the cycle that computes it. The send side
  // and the spill FIFO's write_ready therefore never reach it.
  always_ff @(posedge clk) begin
    if (reset) victim_ready <= 1'b0;
    else victim_ready <= in_flight < 4'(PAYLOAD_DEPTH - 1);
  end

  // inverse hash, the last package step taking two stages
  // The pipeline never stalls, and each restored key waits in its memory.
  always_ff @(posedge clk) begin
    if (reset) stage_valid <= '0;
    else stage_valid <= {stage_valid[STAGES-2:0], kept};
  end

  always_ff @(posedge clk) begin
    stage_value[0] <= hash_unstep_c_mix(victim.hash);
    stage_value[1] <= hash_unstep_c_scale(stage_value[0]);
    stage_value[2] <= hash_unstep_b(stage_value[1]);
    stage_value[3] <= hash_unstep_a(stage_value[2]);
  end

  always_ff @(posedge clk) begin
    if (kept) begin
      payload[{payload_write[0], payload_write[2:0]}] <= {victim.hash[3:0], victim.count, victim.acc0, victim.acc1};
    end
    if (key_done) restored_key[{key_write[0], key_write[2:0]}] <= stage_value[STAGES-1];
  end

  // pointers, and the restored keys not yet sent as a thermometer count
  always_ff @(posedge clk) begin
    if (reset) begin
      payload_write <= '0;
      payload_read <= '0;
      key_write <= '0;
      restored <= '0;
    end else begin
      if (kept) payload_write <= payload_write + 4'd1;
      if (pop) payload_read <= payload_read + 4'd1;
      if (key_done) key_write <= key_write + 4'd1;
      if (key_done != pop) restored <= key_done ? {restored[PAYLOAD_DEPTH-2:0], 1'b1} : restored >> 1;
    end
  end

  // three words per partial, then the flush token once nothing is in flight
  // idle is a cycle late, which only delays the token: it was set with no
  // victim in flight and none offered, so none can have been taken since.
  assign current = payload[{payload_read[0], payload_read[2:0]}];
  assign current_key = restored_key[{payload_read[0], payload_read[2:0]}];
  assign current_select = PARTITIONS'(1) << current.partition;

  assign output_free = !word_valid || word_ready;
  assign send = output_free && restored[0];
  assign pop = send && phase[2];
  assign token = output_free && !restored[0] && flush_pending && idle && !victim_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= 3'b001;
      flush_pending <= 1'b0;
      idle <= 1'b0;
      word_valid <= 1'b0;
      word_data <= '0;
      partials_spilled <= '0;
    end else begin
      idle <= payload_write == payload_read && !victim_valid;

      if (flush_start) flush_pending <= 1'b1;
      else if (token) flush_pending <= 1'b0;

      if (output_free) word_valid <= 1'b0;

      if (send || token) begin
        word_valid <= 1'b1;
        word_data <= !restored[0] ? {16'd0, 1'b1, 68'd0} :
                     {current_select, 1'b0, current.partition,
                      phase[0] ? {current_key, current.count} : phase[1] ? current.acc0 : current.acc1};
      end

      if (send) phase <= {phase[1:0], phase[2]};
      if (send && phase[0]) partials_spilled <= partials_spilled + 32'd1;
    end
  end

`ifndef SYNTHESIS
  // the credit and the pipeline account for every victim in flight
  always_ff @(posedge clk) begin
    if (!reset && in_flight > 4'(PAYLOAD_DEPTH))
      $error("spill_unhash: %0d victims in flight, more than %0d", in_flight, PAYLOAD_DEPTH);
    if (!reset && kept && in_flight >= 4'(PAYLOAD_DEPTH))
      $error("spill_unhash: victim taken with all %0d payload places in use", PAYLOAD_DEPTH);
    if (!reset && (restored & (restored + 1'b1)) != '0)
      $error("spill_unhash: restored count %b is not a thermometer code", restored);
    if (!reset && 4'($countones(restored)) != 4'(key_write - payload_read))
      $error("spill_unhash: %0d keys counted as restored, %0d written", $countones(restored),
             4'(key_write - payload_read));
    if (!reset && in_flight != 4'($countones(restored)) + 4'($countones(stage_valid)))
      $error("spill_unhash: %0d in flight, %0d restored and %0d in the pipeline", in_flight, $countones(restored),
             $countones(stage_valid));
    if (!reset && token && in_flight != 4'd0)
      $error("spill_unhash: flush token with %0d victims in flight", in_flight);
  end
`endif

endmodule
