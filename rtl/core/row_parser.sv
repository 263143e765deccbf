module row_parser
  import preagg_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic        rx_valid,
  output logic        rx_ready,
  input  logic [31:0] rx_data,
  input  logic        rx_last,
  input  logic [10:0] rx_length,

  input  logic        hold,

  output logic        row_valid,
  input  logic        row_ready,
  output row_t        row,
  input  logic        port_idle,

  output logic [16:0] sequence_status,
  output logic        row_event,
  output logic        discard_event
);

  // A frame is only published after the output has stayed empty for a few
  // cycles, so port_idle may gain a register or two on its way here.
  localparam int SETTLE_CYCLES = 4;

  typedef enum logic [2:0] {
    IDLE,
    LENGTH,
    CHECK,
    BODY,
    DISCARD,
    SETTLE
  } state_t;

  state_t      state;
  logic [10:0] length;
  logic [5:0]  digit_sum;
  logic        length_in_range;
  logic        length_ok;
  logic [9:0]  row_pairs;
  logic [15:0] frame_sequence;
  logic [2:0]  phase;
  logic        first_word;
  logic [31:0] word_1, word_2;
  logic [2:0]  settle_count;

  logic        advance;
  logic        take_word;
  logic        even_row, odd_row;
  logic [31:0] word_key;
  logic [47:0] word_fields;
  logic        output_empty;

  // length check
  // A valid payload is 2 + 10N bytes, so (length - 2) / 2 must be a multiple
  // of five. Hex digits are all congruent to their value mod 5, so the test
  // is done on the digit sum instead of a divider.
  assign row_pairs = 10'((length - 11'd2) >> 1);

  always_ff @(posedge clk) begin
    digit_sum <= 6'(row_pairs[9:8]) + 6'(row_pairs[7:4]) + 6'(row_pairs[3:0]);
    length_in_range <= length >= 11'd2 && length <= 11'(2 + 10 * MAX_ROWS) && !length[0];
  end

  always_comb begin
    case (digit_sum)
      6'd0, 6'd5, 6'd10, 6'd15, 6'd20, 6'd25, 6'd30: length_ok = length_in_range;
      default: length_ok = 1'b0;
    endcase
  end

  // hold copy
  // A registered copy of hold sits with each parser, kept apart in synthesis
  // like the crossbar's open flags, so a frame can still start in the cycle
  // after hold rises. Its rows then wait for the crossbar to reopen.
  logic hold_copy;

  (* keep *)
  always_ff @(posedge clk) hold_copy <= hold;

  // framing
  assign take_word = rx_valid && rx_ready;
  assign rx_ready = (state == BODY && advance) || state == DISCARD;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      sequence_status <= '0;
      discard_event <= 1'b0;
      settle_count <= '0;
    end else begin
      discard_event <= 1'b0;

      case (state)
        IDLE: begin
          if (rx_valid && !hold_copy) begin
            length <= rx_length;
            state <= LENGTH;
          end
        end

        LENGTH: state <= CHECK;

        CHECK: begin
          if (length_ok) begin
            state <= BODY;
          end else begin
            discard_event <= 1'b1;
            state <= DISCARD;
          end
        end

        BODY: begin
          if (take_word && rx_last) state <= SETTLE;
        end

        DISCARD: begin
          if (take_word && rx_last) state <= IDLE;
        end

        SETTLE: begin
          if (!output_empty) begin
            settle_count <= '0;
          end else if (settle_count != 3'(SETTLE_CYCLES)) begin
            settle_count <= settle_count + 3'd1;
          end else if (port_idle) begin
            sequence_status <= {1'b1, frame_sequence};
            settle_count <= '0;
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // row extraction
  // Two rows fill five words. Even rows end in the lower half of phase 2,
  // odd rows end in the upper half of phase 0 of the next group.
  always_ff @(posedge clk) begin
    if (reset || state != BODY) begin
      phase <= '0;
      first_word <= 1'b1;
    end else if (take_word) begin
      phase <= phase == 3'd4 ? 3'd0 : phase + 3'd1;
      first_word <= 1'b0;
      word_1 <= rx_data;
      word_2 <= word_1;
      if (first_word) frame_sequence <= rx_data[31:16];
    end
  end

  assign even_row = take_word && phase == 3'd2;
  assign odd_row = take_word && phase == 3'd0 && !first_word;
  assign word_key = even_row ? {word_2[15:0], word_1[31:16]} : word_2;
  assign word_fields = even_row ? {word_1[15:0], rx_data} : {word_1, rx_data[31:16]};

  // hash pipeline
  logic        stage_valid [4];
  logic [31:0] stage_hash [4];
  logic [47:0] stage_data [4];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 0; i < 4; i++) stage_valid[i] <= 1'b0;
    end else if (advance) begin
      stage_valid[0] <= even_row || odd_row;
      for (int i = 1; i < 4; i++) stage_valid[i] <= stage_valid[i-1];
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage_hash[0] <= word_key;
      stage_hash[1] <= hash_step_a(stage_hash[0]);
      stage_hash[2] <= hash_step_b(stage_hash[1]);
      stage_hash[3] <= hash_step_c(stage_hash[2]);
      stage_data[0] <= word_fields;
      for (int i = 1; i < 4; i++) stage_data[i] <= stage_data[i-1];
    end
  end

  skid_buffer #(.WIDTH($bits(row_t))) output_slice (
    .clk(clk),
    .reset(reset),
    .in_valid(stage_valid[3]),
    .in_ready(advance),
    .in_data({stage_hash[3], stage_data[3]}),
    .out_valid(row_valid),
    .out_ready(row_ready),
    .out_data(row)
  );

  // the slice is empty exactly when its output is
  assign output_empty = !row_valid && !stage_valid[0] && !stage_valid[1]
                        && !stage_valid[2] && !stage_valid[3];

  always_ff @(posedge clk) begin
    if (reset) row_event <= 1'b0;
    else row_event <= row_valid && row_ready;
  end

`ifndef SYNTHESIS
  logic hold_last;

  always_ff @(posedge clk) begin
    hold_last <= hold;
    if (!reset && hold_copy != hold_last)
      $error("row_parser: hold copy %b one cycle after hold was %b", hold_copy, hold_last);
  end
`endif

endmodule
