module spill_stage
  import preagg_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        stream_reset,

  input  logic        word_valid,
  output logic        word_ready,
  input  logic [84:0] word_data,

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

  // lowest set bit in two levels of four, the groups first as {any, index}
  // per group, then the first group that has one
  function automatic logic [11:0] lowest_groups(input logic [15:0] bits);
    logic [3:0]      group_any;
    logic [3:0][1:0] group_index;
    for (int g = 0; g < 4; g++) begin
      group_any[g] = bits[4*g +: 4] != 4'd0;
      group_index[g] = bits[4*g] ? 2'd0 : bits[4*g + 1] ? 2'd1 : bits[4*g + 2] ? 2'd2 : 2'd3;
    end
    return {group_any, group_index};
  endfunction

  function automatic logic [4:0] first_group(input logic [11:0] groups);
    logic [3:0]      group_any;
    logic [3:0][1:0] group_index;
    logic [1:0]      group;
    {group_any, group_index} = groups;
    group = group_any[0] ? 2'd0 : group_any[1] ? 2'd1 : group_any[2] ? 2'd2 : 2'd3;
    return {group_any != 4'd0, group, group_index[group]};
  endfunction

  logic        token_seen;
  // staging words written per partition, three per partial
  logic [PARTITIONS-1:0][4:0] filled;
  logic [PARTITIONS-1:0]      full;
  logic [PARTITIONS-1:0]      one_left;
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
  logic [4:0]  beat;
  logic [15:0] waiting;
  logic [15:0] above;
  logic [11:0] picked_above, picked_any;
  logic [4:0]  first_above, first_any;
  logic        picked_valid;
  logic        rotated;
  logic        token_held;
  logic        out_take;
  logic        read_enable;

  // two-entry input queue
  logic [1:0][68:0] queue_data;
  logic [1:0]       queue_open, queue_open_next;
  logic [1:0]       queue_at_writer, queue_at_writer_next;
  logic [1:0][PARTITIONS-1:0] queue_select;
  logic             queue_same;
  logic [1:0]       queue_count;
  logic             queue_write, queue_read;
  logic             load;
  logic             take_base, take;
  logic [PARTITIONS-1:0] take_select;

  // incoming word
  logic        in_token;
  logic [3:0]  in_partition;
  logic [63:0] in_data;
  logic [4:0]  in_address;
  logic        in_write;

  // writer state of the next cycle
  logic        start_next, caught_up_next;
  logic        near_writer;

  // The queue keeps the staging decision off the enables of the data
  // registers ahead of it. Its head is chosen by a read pointer.
  assign word_ready = !reset && queue_count != 2'd2;
  assign load = word_valid && word_ready;
  assign {in_token, in_partition, in_data} = queue_data[queue_read];
  assign in_address = filled[in_partition];

  // a token enters with no partition selected
  always_ff @(posedge clk) begin
    if (load) begin
      queue_data[queue_write] <= word_data[68:0];
      queue_select[queue_write] <= word_data[68] ? '0 : word_data[84:69];
      queue_same <= word_data[67:64] == in_partition;
    end
    queue_open <= queue_open_next;
    queue_at_writer <= queue_at_writer_next;
    if (reset) begin
      queue_count <= '0;
      queue_write <= 1'b0;
      queue_read <= 1'b0;
    end else begin
      queue_count <= queue_count + 2'(load) - 2'(take);
      if (load) queue_write <= !queue_write;
      if (take) queue_read <= !queue_read;
    end
  end

  // A partial may go into a block that is being written only behind the
  // writer, which has then already read the words it overwrites. Whether the
  // partition of a queued word can take it is registered with the word, so
  // the take decision does not look up the partition. A queued token is
  // always open and never at the writer, so neither flag needs the token bit.
  assign take_base = queue_count != 2'd0 && !reset && !token_seen;
  assign take = take_base && queue_open[queue_read];
  assign in_write = take && !in_token;
  assign behind_write = take && writing && queue_at_writer[queue_read];
  assign take_select = take ? queue_select[queue_read] : '0;
  assign lead_one = lead == 5'd1;
  assign start_next = checking == 2'd3 && !ring_full;
  assign caught_up_next = caught_up ? read_enable == behind_write : lead_one && !read_enable && behind_write;

  // The flag for the next cycle comes from registers only and may close a
  // partition a cycle early. A block write starting, or a writer that can
  // fall back to a lead of zero, closes its partition, and a word behind a
  // head of the same partition takes the head as written.
  assign near_writer = start_next || (writing && (caught_up || lead_one));

  function automatic logic closed(input logic at_writer, input logic near, input logic is_full,
                                  input logic is_one_left, input logic behind_same);
    return (at_writer && near) || is_full || (behind_same && is_one_left);
  endfunction

  logic [3:0]            arriving;
  logic [PARTITIONS-1:0] arriving_select;
  logic                  arriving_closed;

  assign arriving = word_data[67:64];
  assign arriving_select = word_data[84:69];
  assign arriving_closed = closed(write_partition == arriving, near_writer, (full & arriving_select) != '0,
                                  (one_left & arriving_select) != '0, queue_count != 2'd0 && in_partition == arriving);

  for (genvar e = 0; e < 2; e++) begin : entries
    logic [3:0] kept;
    logic       kept_closed;

    assign kept = queue_data[e][67:64];
    // the writer partition is set three cycles before it can be near, so a registered match will do
    assign kept_closed = closed(queue_at_writer[e], near_writer, (full & queue_select[e]) != '0,
                                (one_left & queue_select[e]) != '0, queue_read != 1'(e) && queue_same);
    assign queue_open_next[e] = load && queue_write == 1'(e) ? word_data[68] || !arriving_closed :
                                                               queue_data[e][68] || !kept_closed;

    assign queue_at_writer_next[e] = load && queue_write == 1'(e) ? !word_data[68] && write_partition == arriving :
                                                                    !queue_data[e][68] && write_partition == kept;
  end

  // Fill state per partition, kept apart from the writer so that synthesis
  // puts the block-start clear on the flops' reset and the take on their
  // enable. Written together, both went through the data input.
  for (genvar p = 0; p < PARTITIONS; p++) begin : fills
    logic clear;

    assign clear = reset || (start_next && write_partition == 4'(p));

    always_ff @(posedge clk) begin
      if (clear) begin
        filled[p] <= '0;
        full[p] <= 1'b0;
        one_left[p] <= 1'b0;
        occupied[p] <= 1'b0;
      end else if (take_select[p]) begin
        filled[p] <= filled[p] + 5'd1;
        full[p] <= one_left[p];
        one_left[p] <= filled[p] == 5'd22;
        occupied[p] <= 1'b1;
      end
    end
  end

  // Staging writes are registered, so they land a cycle after the word is
  // taken. That is still behind the writer's read of the same address.
  logic [63:0] read_data;
  logic        stage_write;
  logic [8:0]  stage_address;
  logic [63:0] stage_data;

  always_ff @(posedge clk) begin
    stage_write <= in_write;
    stage_address <= {in_partition, in_address};
    stage_data <= in_data;
  end

  // Staging memory, 32 words per partition. A pad word is read as zero
  // through the block RAM's synchronous output reset, so the read data goes
  // to the memory write slice with no multiplexer behind the RAM output.
  (* no_rw_check *)
  logic [63:0] staging [512];
  logic        read_clear;

  assign read_clear = read_enable && read_word >= pad_from;

  always_ff @(posedge clk) begin
    if (stage_write) staging[stage_address] <= stage_data;
  end

  always_ff @(posedge clk) begin
    if (read_clear) begin
      read_data <= '0;
    end else if (read_enable) begin
      read_data <= staging[{write_partition, read_word}];
`ifndef SYNTHESIS
      // a same-address collision reads unknown, as the block RAM may
      if (stage_write && stage_address == {write_partition, read_word}) read_data <= 'x;
`endif
    end
  end

  assign waiting = full | (token_seen ? occupied : '0);

  // Round robin from the partition after the last one written. The choice
  // is registered half way and taken only in a cycle whose rotation it saw,
  // which after a full ring costs one idle cycle.
  always_ff @(posedge clk) begin
    picked_above <= lowest_groups(waiting & above);
    picked_any <= lowest_groups(waiting);
  end

  assign first_above = first_group(picked_above);
  assign first_any = first_group(picked_any);
  assign picked_valid = first_any[4];

  // the staging output register holds a beat until the controller takes it
  assign ring_partition = write_partition;
  assign out_take = mem_write_valid && mem_write_ready;
  assign read_enable = writing && read_word != 5'd24 && (!mem_write_valid || mem_write_ready);
  assign mem_write_data = read_data;
  assign mem_write_last = beat == 5'd23;

  // The block address is registered, so the ring slot lookup ends at a flop.
  // The partition is chosen three cycles before the writer starts, and its
  // ring advances only after the block's last beat.
  always_ff @(posedge clk) mem_write_address <= {write_partition, ring_slot, 5'd0};

  always_ff @(posedge clk) begin
    if (reset) begin
      token_seen <= 1'b0;
      lead <= '0;
      caught_up <= 1'b1;
      rotated <= 1'b0;
      token_held <= 1'b0;
      writing <= 1'b0;
      checking <= '0;
      write_partition <= '0;
      pad_from <= '0;
      read_word <= '0;
      beat <= '0;
      mem_write_valid <= 1'b0;
      above <= '1;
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

      // choose a partition, then look at its ring three cycles later
      rotated <= 1'b0;
      if (!writing && checking == '0 && picked_valid && !rotated) begin
        write_partition <= first_above[4] ? first_above[3:0] : first_any[3:0];
        checking <= 2'd1;
      end
      if (checking == 2'd1 || checking == 2'd2) checking <= checking + 2'd1;
      if (checking == 2'd3) begin
        checking <= '0;
        above <= 16'hFFFE << write_partition;
        rotated <= 1'b1;
        if (!ring_full) begin
          writing <= 1'b1;
          pad_from <= filled[write_partition];
          read_word <= '0;
          beat <= '0;
        end
      end

      // The lead moves by one step at most, so the caught-up flag follows
      // from the old lead without an adder behind the handshake.
      if (start_next) begin
        lead <= '0;
        caught_up <= 1'b1;
      end else begin
        if (read_enable != behind_write) lead <= read_enable ? lead + 5'd1 : lead - 5'd1;
        caught_up <= caught_up_next;
      end

      // a partly filled block is padded with count-0 partials
      if (read_enable) begin
        read_word <= read_word + 5'd1;
        mem_write_valid <= 1'b1;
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

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!reset && mem_write_valid && mem_write_address !== {write_partition, ring_slot, 5'd0})
      $error("spill_stage: block address %h behind partition %0d slot %0d", mem_write_address, write_partition,
             ring_slot);
  end

  // the registered flag never opens a partition that the direct lookup keeps closed
  always_ff @(posedge clk) begin
    if (!reset && queue_count != 2'd0 && !in_token && queue_open[queue_read] &&
        (full[in_partition] || (writing && write_partition == in_partition && caught_up)))
      $error("spill_stage: staging flag opens partition %0d", in_partition);
  end
`endif

endmodule
