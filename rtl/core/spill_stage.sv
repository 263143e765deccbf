module spill_stage
  import preagg_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        stream_reset,

  input  logic        word_valid,
  output logic        word_ready,
  input  logic [68:0] word_data,

  // ring of the partition being written
  output logic [3:0]  ring_partition,
  input  logic [14:0] ring_slot,
  input  logic        ring_full,
  output logic        ring_advance,

  output logic        mem_write_valid,
  input  logic        mem_write_ready,
  output logic [23:0] mem_write_address,
  output logic [63:0] mem_write_data,
  output logic        mem_write_last,

  output logic        flush_padded,
  input  logic        flush_clear
);

  // lowest set bit in two levels of four, {found, index}
  function automatic logic [4:0] lowest_set(input logic [15:0] bits);
    logic [3:0]      group_any;
    logic [3:0][1:0] group_index;
    logic [1:0]      group;
    for (int g = 0; g < 4; g++) begin
      group_any[g] = bits[4*g +: 4] != 4'd0;
      group_index[g] = bits[4*g] ? 2'd0 : bits[4*g + 1] ? 2'd1 : bits[4*g + 2] ? 2'd2 : 2'd3;
    end
    group = group_any[0] ? 2'd0 : group_any[1] ? 2'd1 : group_any[2] ? 2'd2 : 2'd3;
    return {group_any != 4'd0, group, group_index[group]};
  endfunction

  logic        token_seen;
  // staging words written per partition, three per partial
  logic [PARTITIONS-1:0][4:0] filled;
  logic [PARTITIONS-1:0]      full;
  logic [PARTITIONS-1:0]      occupied;

  // words the writer has read ahead of the partials written behind it
  logic [4:0]  lead;
  logic        caught_up;
  logic        lead_one;
  logic        behind_write;

  // block writer state
  logic        writing;
  logic [1:0]  checking;
  logic [3:0]  write_partition;
  logic [4:0]  pad_from;
  logic [4:0]  read_word;
  logic        out_pad;
  logic [4:0]  beat;
  logic [15:0] waiting;
  logic [3:0]  rotate;
  logic [3:0]  pick, picked;
  logic        pick_valid, picked_valid;
  logic        rotated;
  logic        token_held;
  logic        out_take;

  // two-entry input queue
  logic [1:0][68:0] queue_data;
  logic [1:0]       queue_count;
  logic             queue_write, queue_read;
  logic             take;

  // incoming word
  logic        in_token;
  logic [3:0]  in_partition;
  logic [63:0] in_data;
  logic [4:0]  in_address;
  logic        in_blocked;
  logic        in_write;

  // The queue keeps the staging decision off the enables of the data
  // registers ahead of it. Its head is chosen by a read pointer.
  assign word_ready = !reset && queue_count != 2'd2;
  assign {in_token, in_partition, in_data} = queue_data[queue_read];
  assign in_address = filled[in_partition];

  always_ff @(posedge clk) begin
    if (word_valid && word_ready) queue_data[queue_write] <= word_data;
    if (reset) begin
      queue_count <= '0;
      queue_write <= 1'b0;
      queue_read <= 1'b0;
    end else begin
      queue_count <= queue_count + 2'(word_valid && word_ready) - 2'(take);
      if (word_valid && word_ready) queue_write <= !queue_write;
      if (take) queue_read <= !queue_read;
    end
  end

  // A partial may go into a block that is being written only behind the
  // writer, which has then already read the words it overwrites. Both terms
  // come from registers, to keep the fifo handshake short.
  assign in_blocked = full[in_partition] || (writing && write_partition == in_partition && caught_up);
  assign take = queue_count != 2'd0 && !reset && !token_seen && (in_token || !in_blocked);
  assign in_write = take && !in_token;
  assign behind_write = in_write && writing && in_partition == write_partition;
  assign lead_one = lead == 5'd1;

  // Staging writes are registered, so they land a cycle after the word is
  // taken. That is still behind the writer's read of the same address.
  logic        read_enable;
  logic [63:0] read_data;
  logic        stage_write;
  logic [8:0]  stage_address;
  logic [63:0] stage_data;

  always_ff @(posedge clk) begin
    stage_write <= in_write;
    stage_address <= {in_partition, in_address};
    stage_data <= in_data;
  end

  // staging memory, 32 words per partition
  sdp_ram #(.WIDTH(64), .DEPTH(512)) staging (
    .write_clk(clk),
    .write_enable(stage_write),
    .write_address(stage_address),
    .write_data(stage_data),
    .read_clk(clk),
    .read_enable(read_enable),
    .read_address({write_partition, read_word}),
    .read_data(read_data)
  );

  assign waiting = full | (token_seen ? occupied : '0);

  // round robin from the partition after the last one written
  logic [15:0] waiting_above;
  logic [4:0]  lowest_above, lowest_any;

  assign waiting_above = waiting & ~((16'd1 << rotate) - 16'd1);
  assign lowest_above = lowest_set(waiting_above);
  assign lowest_any = lowest_set(waiting);
  assign pick = lowest_above[4] ? lowest_above[3:0] : lowest_any[3:0];
  assign pick_valid = lowest_any[4];

  // The choice is registered and taken only in a cycle whose rotation it
  // saw, which after a full ring costs one idle cycle.
  always_ff @(posedge clk) begin
    picked <= pick;
    picked_valid <= pick_valid;
  end

  // the staging output register holds a beat until the controller takes it
  assign ring_partition = write_partition;
  assign out_take = mem_write_valid && mem_write_ready;
  assign read_enable = writing && read_word != 5'd24 && (!mem_write_valid || mem_write_ready);
  assign mem_write_data = out_pad ? 64'd0 : read_data;
  assign mem_write_last = beat == 5'd23;
  assign mem_write_address = {write_partition, ring_slot, 5'd0};

  always_ff @(posedge clk) begin
    if (reset) begin
      token_seen <= 1'b0;
      filled <= '0;
      full <= '0;
      occupied <= '0;
      lead <= '0;
      caught_up <= 1'b1;
      rotated <= 1'b0;
      token_held <= 1'b0;
      writing <= 1'b0;
      checking <= '0;
      write_partition <= '0;
      pad_from <= '0;
      read_word <= '0;
      out_pad <= 1'b0;
      beat <= '0;
      mem_write_valid <= 1'b0;
      rotate <= '0;
      ring_advance <= 1'b0;
      flush_padded <= 1'b0;
    end else begin
      ring_advance <= 1'b0;

      // Registered after the last ring advance, so the drain sees every
      // block. The token is held a cycle so that the registered choice has
      // seen it.
      flush_padded <= token_held && !writing && checking == '0 && !picked_valid && !rotated && !ring_advance &&
                      !flush_clear;

      if (take && in_token) token_seen <= 1'b1;
      if (flush_clear) token_seen <= 1'b0;
      token_held <= token_seen && !flush_clear;

      for (int p = 0; p < PARTITIONS; p++) begin
        if (in_write && in_partition == 4'(p)) begin
          filled[p] <= filled[p] + 5'd1;
          full[p] <= filled[p] == 5'd23;
          occupied[p] <= 1'b1;
        end
      end

      // choose a partition, then look at its ring two cycles later
      rotated <= 1'b0;
      if (!writing && checking == '0 && picked_valid && !rotated) begin
        write_partition <= picked;
        checking <= 2'd1;
      end
      if (checking == 2'd1) checking <= 2'd2;
      if (checking == 2'd2) begin
        checking <= '0;
        rotate <= write_partition + 4'd1;
        rotated <= 1'b1;
        if (!ring_full) begin
          writing <= 1'b1;
          pad_from <= filled[write_partition];
          filled[write_partition] <= '0;
          full[write_partition] <= 1'b0;
          occupied[write_partition] <= 1'b0;
          read_word <= '0;
          beat <= '0;
        end
      end

      // The lead moves by one step at most, so the caught-up flag follows
      // from the old lead without an adder behind the handshake.
      if (checking == 2'd2 && !ring_full) begin
        lead <= '0;
        caught_up <= 1'b1;
      end else begin
        case ({read_enable, behind_write})
          2'b10: lead <= lead + 5'd1;
          2'b01: lead <= lead - 5'd1;
          default: ;
        endcase
        caught_up <= caught_up ? read_enable == behind_write : lead_one && !read_enable && behind_write;
      end

      // a partly filled block is padded with count-0 partials
      if (read_enable) begin
        read_word <= read_word + 5'd1;
        mem_write_valid <= 1'b1;
        out_pad <= read_word >= pad_from;
      end else if (out_take) begin
        mem_write_valid <= 1'b0;
      end

      if (out_take) begin
        beat <= beat + 5'd1;
        if (beat == 5'd23) begin
          writing <= 1'b0;
          ring_advance <= 1'b1;
        end
      end
    end

    // the request follows the source reset, as the drain ports do
    if (stream_reset) mem_write_valid <= 1'b0;
  end

endmodule
