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

  // payload waits in a small memory while the key is restored
  // Its address repeats a pointer bit on the fourth input of the LUT RAM, so
  // none is tied to the shared ground net.
  payload_t   payload [2 * PAYLOAD_DEPTH];
  logic [2:0] payload_write, payload_read;
  logic [3:0] in_flight;

  logic [STAGES-1:0]  stage_valid;
  logic [STAGES-1:0][31:0] stage_value;
  logic               advance, take, accept, pop;

  logic       busy;
  logic [1:0] phase;
  logic [31:0] key;
  logic       flush_pending;
  logic       output_free;
  payload_t   current;
  logic [PARTITIONS-1:0] current_select;

  assign output_free = !word_valid || word_ready;
  assign take = stage_valid[STAGES-1] && (!busy || (output_free && phase == 2'd2));
  assign advance = !stage_valid[STAGES-1] || take;
  assign accept = victim_valid && victim_ready;
  assign pop = busy && output_free && phase == 2'd2;
  assign current = payload[{payload_read[0], payload_read}];

  // the partition also goes one-hot, for the lookups of the staging queue
  assign current_select = PARTITIONS'(1) << current.partition;

  // the pipeline holds at most STAGES victims and the serializer one more
  assign victim_ready = !reset && advance && in_flight < 4'(PAYLOAD_DEPTH);

  // inverse hash, the last package step taking two stages
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else if (advance) begin
      stage_valid <= {stage_valid[STAGES-2:0], accept && victim.count != 32'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage_value[0] <= hash_unstep_c_mix(victim.hash);
      stage_value[1] <= hash_unstep_c_scale(stage_value[0]);
      stage_value[2] <= hash_unstep_b(stage_value[1]);
      stage_value[3] <= hash_unstep_a(stage_value[2]);
    end
  end

  always_ff @(posedge clk) begin
    if (accept && victim.count != 32'd0) begin
      payload[{payload_write[0], payload_write}] <= {victim.hash[3:0], victim.count, victim.acc0, victim.acc1};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      payload_write <= '0;
      payload_read <= '0;
      in_flight <= '0;
    end else begin
      if (accept && victim.count != 32'd0) payload_write <= payload_write + 3'd1;
      if (pop) payload_read <= payload_read + 3'd1;
      in_flight <= in_flight + 4'(accept && victim.count != 32'd0) - 4'(pop);
    end
  end

  // three words per partial, then the flush token once the pipeline is empty
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      phase <= '0;
      key <= '0;
      flush_pending <= 1'b0;
      word_valid <= 1'b0;
      word_data <= '0;
      partials_spilled <= '0;
    end else begin
      if (flush_start) flush_pending <= 1'b1;

      if (output_free) word_valid <= 1'b0;

      if (busy && output_free) begin
        word_valid <= 1'b1;
        case (phase)
          2'd0: word_data <= {current_select, 1'b0, current.partition, key, current.count};
          2'd1: word_data <= {current_select, 1'b0, current.partition, current.acc0};
          default: word_data <= {current_select, 1'b0, current.partition, current.acc1};
        endcase
        phase <= phase == 2'd2 ? 2'd0 : phase + 2'd1;
        if (phase == 2'd0) partials_spilled <= partials_spilled + 32'd1;
        if (phase == 2'd2) busy <= 1'b0;
      end else if (!busy && output_free && flush_pending && !victim_valid && in_flight == 4'd0) begin
        word_valid <= 1'b1;
        word_data <= {16'd0, 1'b1, 68'd0};
        flush_pending <= 1'b0;
      end

      if (take) begin
        busy <= 1'b1;
        phase <= '0;
        key <= stage_value[STAGES-1];
      end
    end
  end

endmodule
