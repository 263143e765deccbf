module rx_frame_fifo
  import shell_pkg::*;
(
  input  logic        write_clk,
  input  logic        write_reset,
  output logic        write_usable,
  input  logic        frame_begin,
  input  logic        write_valid,
  input  logic [31:0] write_data,
  input  logic        commit,
  input  logic [10:0] commit_length,
  input  logic        rollback,
  output logic        frame_intact,
  output logic [11:0] fill_words,
  output logic [11:0] free_words,
  output logic [6:0]  frame_fill,

  input  logic        read_clk,
  input  logic        read_reset,
  output logic        read_valid,
  input  logic        read_ready,
  output logic [31:0] read_data,
  output logic        read_last,
  output logic [10:0] read_length
);

  localparam int DEPTH = 2048;
  localparam int FRAMES = 64;

  // joint reset handshake
  // the read side holds a clear request while it is in reset and until the
  // write side acknowledges, and raises it again when it sees the write side
  // fresh from its own reset. the write side clears its pointers and waits
  // three cycles before it acknowledges, so the cleared Gray pointers arrive
  // first. a write side whose clock is stopped never acknowledges, and the
  // read side then stays empty.
  // a Gray pointer jumps to 0 in many bits at the join, so each side clears
  // its own only while the other ignores it (the read side on the acknowledge,
  // the write side on the request). the write side holds its fills at 0 and
  // takes no word until three cycles after the join, because the request and
  // the pointers settle through separate synchronizers.
  logic join_request, join_acknowledge, write_fresh;
  logic request_seen, acknowledge_seen, fresh_seen;
  logic [2:0] clear_delay;

  sync_bits #(.WIDTH(1)) request_sync (
    .clk(write_clk), .reset(write_reset),
    .d(join_request), .q(request_seen)
  );

  sync_bits #(.WIDTH(2)) write_state_sync (
    .clk(read_clk), .reset(read_reset),
    .d({join_acknowledge, write_fresh}), .q({acknowledge_seen, fresh_seen})
  );

  // write side
  logic [11:0] write_pointer, frame_start, read_seen_words;
  logic [11:0] read_gray_seen;
  logic [6:0]  frame_write, frame_read_seen;
  logic [6:0]  frame_read_gray_seen;
  logic [11:0] read_gray;
  logic [6:0]  frame_read_gray;
  logic [6:0]  frame_write_gray;
  logic        joined;
  logic [2:0]  joined_delay;
  logic        pointers_settled;
  logic        accept_word;
  logic        accept_commit;

  sync_bits #(.WIDTH(19)) read_pointer_sync (
    .clk(write_clk), .reset(write_reset),
    .d({read_gray, frame_read_gray}), .q({read_gray_seen, frame_read_gray_seen})
  );

  assign pointers_settled = joined_delay[2];
  assign write_usable = pointers_settled && !request_seen;
  assign accept_word = write_valid && write_usable && frame_intact;
  assign accept_commit = commit && write_usable && frame_intact && !frame_fill[6];

  // A reset taken with the clock stopped is seen on only two edges, too few
  // for a stale read pointer to pass on to the fills, so both stages clear.
  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      read_seen_words <= '0;
      frame_read_seen <= '0;
    end else begin
      read_seen_words <= gray_to_binary12(read_gray_seen);
      frame_read_seen <= gray_to_binary7(frame_read_gray_seen);
    end
  end

  // The flags and the Gray count that the read side samples are cleared
  // without a clock, because the write clock may be stopped in reset.
  always_ff @(posedge write_clk or posedge write_reset) begin
    if (write_reset) begin
      write_fresh <= 1'b1;
      join_acknowledge <= 1'b0;
      frame_write_gray <= '0;
    end else if (request_seen) begin
      write_fresh <= 1'b0;
      join_acknowledge <= clear_delay[2];
      frame_write_gray <= '0;
    end else begin
      join_acknowledge <= 1'b0;
      if (accept_commit) frame_write_gray <= (frame_write + 7'd1) ^ ((frame_write + 7'd1) >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      clear_delay <= '0;
      joined <= 1'b0;
      joined_delay <= '0;
      frame_intact <= 1'b0;
      write_pointer <= '0;
      frame_start <= '0;
      frame_write <= '0;
    end else if (request_seen) begin
      clear_delay <= {clear_delay[1:0], 1'b1};
      joined <= 1'b0;
      joined_delay <= '0;
      frame_intact <= 1'b0;
      write_pointer <= '0;
      frame_start <= '0;
      frame_write <= '0;
    end else begin
      clear_delay <= '0;
      if (join_acknowledge) joined <= 1'b1;
      joined_delay <= {joined_delay[1:0], joined};

      if (!write_usable) frame_intact <= 1'b0;
      else if (frame_begin) frame_intact <= 1'b1;

      if (frame_begin || rollback) write_pointer <= frame_start;
      else if (accept_word) write_pointer <= write_pointer + 12'd1;

      if (accept_commit) begin
        frame_start <= write_pointer;
        frame_write <= frame_write + 7'd1;
      end
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_reset || !pointers_settled) begin
      fill_words <= '0;
      free_words <= 12'(DEPTH);
      frame_fill <= '0;
    end else begin
      fill_words <= write_pointer - read_seen_words;
      free_words <= 12'(DEPTH) - (write_pointer - read_seen_words);
      frame_fill <= frame_write - frame_read_seen;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge write_clk) begin
    if (!write_reset && fill_words > 12'(DEPTH))
      $error("rx_frame_fifo: fill of %0d words is more than the FIFO holds", fill_words);
    if (!write_reset && frame_fill > 7'(FRAMES))
      $error("rx_frame_fifo: fill of %0d frames is more than the FIFO holds", frame_fill);
  end
`endif

  // storage
  logic        read_enable;
  logic [10:0] read_address;
  logic [31:0] read_data_ram;

  sdp_ram #(.WIDTH(32), .DEPTH(DEPTH)) u_words (
    .write_clk(write_clk),
    .write_enable(accept_word),
    .write_address(write_pointer[10:0]),
    .write_data(write_data),
    .read_clk(read_clk),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data_ram)
  );

  (* ram_style = "distributed" *)
  logic [21:0] descriptors [FRAMES];

  always_ff @(posedge write_clk) begin
    if (accept_commit) descriptors[frame_write[5:0]] <= {frame_start[10:0], commit_length};
  end

  // read side
  logic [6:0]  frame_write_gray_seen, frame_write_seen;
  logic [6:0]  frame_read;
  logic [11:0] read_words;
  logic        running;
  logic        restart;
  logic        streaming;
  logic [8:0]  words_left;
  logic [10:0] length_current;
  logic [21:0] descriptor;
  logic        descriptor_settled;
  logic        frame_available;
  logic        stage_valid, stage_last;
  logic [10:0] stage_length;
  logic        advance;
  logic        issue;

  sync_bits #(.WIDTH(7)) write_pointer_sync (
    .clk(read_clk), .reset(read_reset),
    .d(frame_write_gray), .q(frame_write_gray_seen)
  );

  assign restart = running && fresh_seen;
  assign advance = !read_valid || read_ready;
  assign issue = streaming && words_left != '0 && (!stage_valid || advance);
  assign read_enable = issue;

  // the descriptor register trails frame_read by one cycle
  always_ff @(posedge read_clk) begin
    frame_write_seen <= gray_to_binary7(frame_write_gray_seen);
    descriptor <= descriptors[frame_read[5:0]];
  end

  always_ff @(posedge read_clk) begin
    if (read_reset || restart) begin
      running <= 1'b0;
      join_request <= 1'b1;
    end else if (!running && acknowledge_seen && !fresh_seen) begin
      running <= 1'b1;
      join_request <= 1'b0;
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_reset || !running) begin
      frame_read <= '0;
      read_words <= '0;
      if (acknowledge_seen) begin
        frame_read_gray <= '0;
        read_gray <= '0;
      end
      streaming <= 1'b0;
      words_left <= '0;
      stage_valid <= 1'b0;
      read_valid <= 1'b0;
      descriptor_settled <= 1'b0;
      frame_available <= 1'b0;
    end else begin
      // descriptor
      descriptor_settled <= !(issue && words_left == 9'd1);
      frame_available <= frame_read != frame_write_seen;
      if (!streaming && descriptor_settled && frame_available) begin
        streaming <= 1'b1;
        read_address <= descriptor[21:11];
        length_current <= descriptor[10:0];
        words_left <= 9'((descriptor[10:0] + 11'd3) >> 2);
      end

      // words
      if (issue) begin
        read_address <= read_address + 11'd1;
        words_left <= words_left - 9'd1;
        stage_last <= words_left == 9'd1;
        stage_length <= length_current;
        if (words_left == 9'd1) begin
          streaming <= 1'b0;
          frame_read <= frame_read + 7'd1;
          frame_read_gray <= (frame_read + 7'd1) ^ ((frame_read + 7'd1) >> 1);
        end
      end

      if (issue) stage_valid <= 1'b1;
      else if (advance) stage_valid <= 1'b0;

      if (advance) begin
        read_valid <= stage_valid;
        if (stage_valid) begin
          read_data <= read_data_ram;
          read_last <= stage_last;
          read_length <= stage_length;
        end
      end

      // pointer back to the write side counts words that have left
      if (read_valid && read_ready) begin
        read_words <= read_words + 12'd1;
        read_gray <= (read_words + 12'd1) ^ ((read_words + 12'd1) >> 1);
      end
    end
  end

endmodule
