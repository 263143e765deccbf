module drain_port #(
  // 4 us of tx_clk and a few cycles for the edges of the window
  parameter int WINDOW = 504
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             stream_reset,
  input  logic             port_up,

  // slots handed over from sdram_clk, length and flag held while the slot is full
  input  logic [1:0]       handover_toggle,
  input  logic [1:0][10:0] handover_length,
  input  logic [1:0]       handover_resend,
  output logic [1:0]       release_toggle,
  output logic [1:0]       release_lost,
  output logic [1:0]       release_started,

  output logic [8:0]       buffer_read_address,
  input  logic [63:0]      buffer_read_data,

  output logic             drain_valid,
  input  logic             drain_ready,
  output logic [7:0]       drain_data,
  output logic             drain_last,
  output logic [10:0]      drain_length,

  output logic             frame_started,
  output logic             resend_started
);

  logic [1:0]  handed;
  logic [1:0]  taken;
  logic [1:0]  full;
  logic [1:0]  sending;
  logic [1:0]  waiting;
  logic [1:0]  lost;
  logic [1:0][9:0] window_count;

  // The window is timed by a 10-bit XNOR LFSR (taps 10 and 7, period 1023)
  // rather than a binary counter. A carry chain of this port's counter was
  // placed 70 rows from its registers at full size, and the shift register
  // needs no chain.
  function automatic logic [9:0] window_step(input logic [9:0] state);
    return {state[8:0], ~(state[9] ^ state[6])};
  endfunction

  function automatic logic [9:0] window_state(input int steps);
    logic [9:0] state;
    state = '0;
    for (int i = 0; i < steps; i++) state = window_step(state);
    return state;
  endfunction

  localparam logic [9:0] WINDOW_LAST = window_state(WINDOW - 1);

  if (WINDOW < 2 || WINDOW > 1023) begin : window_range
    $error("drain_port: WINDOW must lie within the LFSR period, 2 to 1023");
  end
  logic        send_slot;
  logic        active;
  logic        active_slot;
  logic [31:0] sequence_count;

  sync_bits #(.WIDTH(2)) handover_sync (.clk(clk), .reset(reset), .d(handover_toggle), .q(handed));

  assign full = handed ^ taken;

  // The buffer is read on every cycle, and its output register feeds
  // fetched with no logic between, so that only the address reaches the block
  // RAM and no state of the port waits on the RAM output. The port moves the
  // address through registered requests.
  logic        fetch_start, fetch_next;
  logic [63:0] fetched;

  logic [10:0] bytes_left;
  logic        last_next;
  logic        can_load;
  logic        in_header;
  logic [31:0] header;
  logic [63:0] current;
  logic [3:0]  priming;
  logic        prime;
  logic [2:0]  byte_select;
  logic        word_next;
  logic [1:0]  window_full;
  logic        shift_valid;
  logic        load, shift, start, start_ready, start_data, start_next, frame_end, advance;

  // A frame starts from a registered check, which misses the cycle after a
  // start so that the check of the old slot is not taken twice.
  assign start = start_ready;
  assign start_next = !start && !active && full[send_slot] && !sending[send_slot] && !waiting[send_slot];

  // The ready comes from the in_ready register of the drain slice, so the
  // byte handshake is one LUT from registers and so are the enables of
  // current and header.
  assign load = can_load && (!drain_valid || drain_ready);
  assign shift = !can_load || !shift_valid || drain_ready;
  assign frame_end = drain_valid && drain_ready && drain_last;

  // Word 0 reaches fetched at the fourth edge after the start, and priming
  // follows it there, so the word is taken at the fifth. After that a word is
  // taken with the last byte of the word before, at most every eighth cycle,
  // and the word behind it is in fetched from the fourth edge after the take
  // on, so no word is skipped or taken twice. The check at the end follows
  // the addresses.
  assign prime = priming[3];
  assign advance = prime || (load && word_next);

  // Copy of the start, kept so that the frame's byte count and word
  // registers can start from a LUT next to them. The port's handover and
  // release side sits by the scheduler, and at full size one LUT serving
  // both put port 3's start 70 rows from its byte counter.
  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) start_data <= 1'b0;
    else start_data <= start_next;
  end

  // Copy of drain_valid, kept so that synthesis does not build the enable of
  // header and current on the LUT of the byte handshake, one level deeper.
  (* keep *)
  always_ff @(posedge clk) begin
    if (reset || stream_reset) shift_valid <= 1'b0;
    else if (load) shift_valid <= 1'b1;
    else if (drain_ready) shift_valid <= 1'b0;
  end

  // buffer side
  always_ff @(posedge clk) begin
    fetched <= buffer_read_data;
    if (reset) begin
      buffer_read_address <= '0;
    end else if (fetch_start) begin
      buffer_read_address <= {active_slot, 8'd0};
    end else if (fetch_next) begin
      buffer_read_address[7:0] <= buffer_read_address[7:0] + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      taken <= '0;
      sending <= '0;
      waiting <= '0;
      lost <= '0;
      window_count <= '0;
      window_full <= '0;
      send_slot <= 1'b0;
      start_ready <= 1'b0;
      active <= 1'b0;
      active_slot <= 1'b0;
      sequence_count <= '0;
      release_toggle <= '0;
      release_lost <= '0;
      release_started <= '0;
      bytes_left <= '0;
      last_next <= 1'b0;
      can_load <= 1'b0;
      in_header <= 1'b0;
      header <= '0;
      fetch_start <= 1'b0;
      fetch_next <= 1'b0;
      priming <= '0;
      current <= '0;
      byte_select <= '0;
      word_next <= 1'b0;
      drain_valid <= 1'b0;
      drain_data <= '0;
      drain_last <= 1'b0;
      drain_length <= '0;
      frame_started <= 1'b0;
      resend_started <= 1'b0;
    end else begin
      frame_started <= 1'b0;
      resend_started <= 1'b0;
      fetch_start <= start_data && port_up;
      fetch_next <= advance;
      priming <= {priming[2:0], fetch_start};
      start_ready <= start_next;

      // a frame whose port is down when its turn comes is given back unsent
      if (start) begin
        send_slot <= !send_slot;
        if (!port_up) begin
          taken[send_slot] <= handed[send_slot];
          release_toggle[send_slot] <= !release_toggle[send_slot];
          release_lost[send_slot] <= 1'b1;
          release_started[send_slot] <= 1'b0;
        end else begin
          active <= 1'b1;
          active_slot <= send_slot;
          sending[send_slot] <= 1'b1;
          lost[send_slot] <= 1'b0;
          frame_started <= 1'b1;
          resend_started <= handover_resend[send_slot];
        end
      end
      if (start_data && port_up) begin
        drain_length <= handover_length[send_slot];
        bytes_left <= handover_length[send_slot];
        in_header <= 1'b1;
        byte_select <= '0;
        word_next <= 1'b1;
      end

      // Header and word registers load whenever the port is not sending, so
      // that their enables leave out prime and start. Between frames current
      // follows fetched and header the sequence count, and both hold their
      // first bytes from the fifth edge on.
      if (shift) begin
        header <= can_load ? {header[23:0], 8'h00} : sequence_count;
        current <= word_next ? fetched : {current[55:0], 8'h00};
      end

      // words in, shifted up a byte per byte out
      if (prime) begin
        can_load <= 1'b1;
        word_next <= 1'b0;
      end

      // bytes out
      if (!drain_valid || drain_ready) drain_valid <= 1'b0;
      if (load) begin
        drain_valid <= 1'b1;
        drain_data <= in_header ? header[31:24] : current[63:56];
        drain_last <= last_next;
        if (last_next) can_load <= 1'b0;
        if (byte_select == 3'd3) in_header <= 1'b0;
        byte_select <= byte_select + 3'd1;
        word_next <= byte_select == 3'd6;
        bytes_left <= bytes_left - 11'd1;
      end
      last_next <= bytes_left == (load ? 11'd2 : 11'd1);
      if (frame_end) begin
        active <= 1'b0;
        sending[active_slot] <= 1'b0;
        waiting[active_slot] <= 1'b1;
        window_count[active_slot] <= '0;
        sequence_count <= sequence_count + 32'd1;
      end

      // Confirmation window, lost if the port was down at any time in it. The
      // end of the window is flagged a cycle ahead, so that the compare does
      // not reach the release registers.
      for (int s = 0; s < 2; s++) begin
        if ((sending[s] || waiting[s]) && !port_up) lost[s] <= 1'b1;
        if (waiting[s]) window_count[s] <= window_step(window_count[s]);
        window_full[s] <= waiting[s] && window_count[s] == WINDOW_LAST;
        if (window_full[s]) begin
          waiting[s] <= 1'b0;
          taken[s] <= handed[s];
          release_toggle[s] <= !release_toggle[s];
          release_lost[s] <= lost[s] || !port_up;
          release_started[s] <= 1'b1;
        end
      end
    end

    // The valid follows the source reset itself, so that it is low from the
    // second edge of a reset as at every other stream port.
    if (stream_reset) drain_valid <= 1'b0;
  end

`ifndef SYNTHESIS
  // every word taken comes from the next address of its frame
  logic [8:0] address_read, address_out, fetched_address, expected_address;

  always_ff @(posedge clk) begin
    address_read <= buffer_read_address;
    address_out <= address_read;
    fetched_address <= address_out;
    if (!reset && start && port_up) expected_address <= {send_slot, 8'd0};
    if (!reset && advance) begin
      expected_address[7:0] <= expected_address[7:0] + 8'd1;
      if (fetched_address != expected_address)
        $error("drain_port: took the word of address %0d, expected %0d", fetched_address, expected_address);
    end
    if (!reset && start_data !== start_ready)
      $error("drain_port: start copy %b differs from the start %b", start_data, start_ready);
    // the kept copy follows the valid it stands for
    if (!reset && shift_valid != drain_valid)
      $error("drain_port: shift_valid %b differs from drain_valid %b", shift_valid, drain_valid);
  end
`endif

endmodule
