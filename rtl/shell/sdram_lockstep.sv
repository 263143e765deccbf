module sdram_lockstep (
  input  logic        clk,
  input  logic        reset,
  input  logic        core_reset,

  input  logic        mem_write_valid,
  output logic        mem_write_ready,
  input  logic [23:0] mem_write_address,
  input  logic [63:0] mem_write_data,
  input  logic        mem_write_last,
  input  logic        mem_read_valid,
  output logic        mem_read_ready,
  input  logic [23:0] mem_read_address,
  output logic        mem_read_data_valid,
  output logic [63:0] mem_read_data,
  output logic        mem_read_data_last,

  output logic        running,
  output logic        calibrated,
  output logic [9:0]  calibration,

  output logic        sdram0_clk,
  output logic        sdram0_cke,
  output logic        sdram0_cs_n,
  output logic        sdram0_ras_n,
  output logic        sdram0_cas_n,
  output logic        sdram0_we_n,
  output logic [1:0]  sdram0_ba,
  output logic [12:0] sdram0_a,
  inout  wire  [31:0] sdram0_dq,
  output logic [3:0]  sdram0_dqm,

  output logic        sdram1_clk,
  output logic        sdram1_cke,
  output logic        sdram1_cs_n,
  output logic        sdram1_ras_n,
  output logic        sdram1_cas_n,
  output logic        sdram1_we_n,
  output logic [1:0]  sdram1_ba,
  output logic [12:0] sdram1_a,
  inout  wire  [31:0] sdram1_dq,
  output logic [3:0]  sdram1_dqm
);

  localparam int SLOTS = 8;
  localparam int READS = 4;
  localparam int BATCH = 4;
  localparam int BLOCK_WORDS = 24;

  // Blocks are whole and aligned, so the word bits and the last flag carry
  // nothing that the beat count does not.
  logic unused_inputs;
  assign unused_inputs = ^{mem_write_last, mem_write_address[4:0], mem_read_address[4:0]};

  // Order numbers have eight bits, far more than the entries alive at once
  // need.
  function automatic logic older(input logic [7:0] first, input logic [7:0] second);
    return 8'(first - second) >= 8'd128;
  endfunction

  logic        both_running;
  logic        accepting;

  // write buffer: eight block slots
  logic [3:0]  fill_pointer;
  logic [3:0]  issue_pointer;
  logic [3:0]  data_pointer;
  logic [4:0]  fill_beat;
  logic [4:0]  data_word;
  logic [18:0] slot_address [SLOTS];
  logic [7:0]  slot_order [SLOTS];
  logic        write_accept;
  logic        write_room, read_room;
  logic [3:0]  fill_pointer_next, issue_pointer_next;
  logic [2:0]  read_tail_next, read_head_next;
  logic        data_word_last;
  logic        write_first;
  logic [63:0] buffer_word;
  logic [63:0] buffer_word_late;
  logic [63:0] write_word;

  // read queue
  logic [2:0]  read_head;
  logic [2:0]  read_tail;
  logic [18:0] read_address [READS];
  logic [7:0]  read_order [READS];
  logic        read_accept;
  logic [7:0]  order;

  // issue
  logic        write_conflict, read_conflict;
  logic        write_ok, read_ok;
  logic [3:0]  write_ok_pointer;
  logic [2:0]  read_ok_head;
  logic        settled;
  logic        can_write, can_read;
  logic        take_write;
  logic        offer;
  logic        offer_write;
  logic [18:0] offer_address;
  logic        mode_write;
  logic [2:0]  batch;
  logic        ready_seen;
  logic        issue;

  // controllers
  logic [1:0]  block_ready;
  logic [1:0]  channel_running;
  logic [1:0]  calibration_failed;
  logic [1:0][3:0] capture_clock;
  logic [1:0]  write_request;
  logic [1:0]  read_valid;
  logic [31:0] read_word [2];

  // returns
  logic        return_valid;
  logic [63:0] return_data;
  logic [6:0]  beats_in_flight;
  logic [6:0]  beats_next;
  logic [6:0]  discard_beats;
  logic [4:0]  return_beat;

  // Each channel leaves RUN only through reset, which clears this copy too,
  // so the copy is never high while a channel is not running.
  always_ff @(posedge clk) begin
    if (reset) both_running <= 1'b0;
    else both_running <= &channel_running;
  end

  assign accepting = both_running && !core_reset;

  // write intake
  assign mem_write_ready = accepting && write_room;
  assign write_accept = mem_write_valid && mem_write_ready;
  assign write_first = write_accept && fill_beat == 5'd0;

  assign mem_read_ready = accepting && read_room;
  assign read_accept = mem_read_valid && mem_read_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_pointer <= 4'd0;
      fill_beat <= 5'd0;
      read_tail <= 3'd0;
      order <= 8'd0;
    end else if (core_reset) begin
      // An unfinished block and every block not yet handed to the
      // controllers are dropped. A block issued in the first cycle of the
      // reset has been handed over.
      fill_pointer <= issue_pointer_next;
      fill_beat <= 5'd0;
      read_tail <= read_head_next;
    end else begin
      if (write_accept) begin
        if (fill_beat == 5'(BLOCK_WORDS - 1)) begin
          fill_beat <= 5'd0;
          fill_pointer <= fill_pointer + 4'd1;
        end else begin
          fill_beat <= fill_beat + 5'd1;
        end
      end
      if (read_accept) read_tail <= read_tail + 3'd1;
      order <= order + 8'({write_first && read_accept, write_first ^ read_accept});
    end
  end

  // room flags, from the pointers of the next cycle
  // The write room takes the data pointer as it stands, so a slot is seen
  // free one cycle after its last word was requested.
  always_comb begin
    issue_pointer_next = issue_pointer + 4'(issue && offer_write);
    read_head_next = read_head + 3'(issue && !offer_write);
    fill_pointer_next = fill_pointer + 4'(write_accept && fill_beat == 5'(BLOCK_WORDS - 1));
    if (core_reset) fill_pointer_next = issue_pointer_next;
    read_tail_next = core_reset ? read_head_next : read_tail + 3'(read_accept);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_room <= 1'b0;
      read_room <= 1'b0;
    end else begin
      write_room <= 4'(fill_pointer_next - data_pointer) < 4'(SLOTS);
      read_room <= 3'(read_tail_next - read_head_next) < 3'(READS);
    end
  end

  always_ff @(posedge clk) begin
    if (write_first) begin
      slot_address[fill_pointer[2:0]] <= mem_write_address[23:5];
      slot_order[fill_pointer[2:0]] <= order;
    end
    if (read_accept) begin
      read_address[read_tail[1:0]] <= mem_read_address[23:5];
      read_order[read_tail[1:0]] <= order + 8'(write_first);
    end
  end

  sdp_ram #(.WIDTH(64), .DEPTH(SLOTS * 32)) write_buffer (
    .write_clk(clk),
    .write_enable(write_accept),
    .write_address({fill_pointer[2:0], fill_beat}),
    .write_data(mem_write_data),
    .read_clk(clk),
    .read_enable(1'b1),
    .read_address({data_pointer[2:0], data_word}),
    .read_data(buffer_word)
  );

  // write data to the controllers, three cycles after each request
  // The request comes from the far channel, so it only enables registers
  // whose next values are formed from local state.
  always_ff @(posedge clk) begin
    if (reset) begin
      data_pointer <= 4'd0;
      data_word <= 5'd0;
      data_word_last <= 1'b0;
    end else if (write_request[0]) begin
      data_word <= data_word_last ? 5'd0 : data_word + 5'd1;
      data_word_last <= data_word == 5'(BLOCK_WORDS - 2);
      if (data_word_last) data_pointer <= data_pointer + 4'd1;
    end
  end

  // The extra register keeps the block RAM output off the path to the I/O
  // registers.
  always_ff @(posedge clk) begin
    buffer_word_late <= buffer_word;
    write_word <= buffer_word_late;
  end

  // ordering hazards
  // A read may pass an earlier write and a write an earlier read only when
  // their blocks differ. Arrivals are younger than every head, so a head
  // found clear stays clear until it leaves. The heads are registered, then
  // compared with every entry, then the comparisons are combined, and a flag
  // counts only while its head is still the one it was computed for.
  logic              read_head_valid, write_head_valid;
  logic [2:0]        read_head_seen, read_compare_head;
  logic [3:0]        write_head_seen, write_compare_pointer;
  logic [18:0]       read_head_address, write_head_address;
  logic [7:0]        read_head_order, write_head_order;
  logic              read_compare_valid, write_compare_valid;
  logic [SLOTS-1:0]  slot_before_read;
  logic [READS-1:0]  read_before_write;

  always_ff @(posedge clk) begin
    read_head_valid <= read_head != read_tail;
    read_head_seen <= read_head;
    read_head_address <= read_address[read_head[1:0]];
    read_head_order <= read_order[read_head[1:0]];
    write_head_valid <= issue_pointer != fill_pointer;
    write_head_seen <= issue_pointer;
    write_head_address <= slot_address[issue_pointer[2:0]];
    write_head_order <= slot_order[issue_pointer[2:0]];
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++)
      slot_before_read[s] <= slot_address[s] == read_head_address && older(slot_order[s], read_head_order);
    for (int r = 0; r < READS; r++)
      read_before_write[r] <= read_address[r] == write_head_address && older(read_order[r], write_head_order);
    read_compare_valid <= read_head_valid;
    read_compare_head <= read_head_seen;
    write_compare_valid <= write_head_valid;
    write_compare_pointer <= write_head_seen;
  end

  // An entry that arrived since the comparison is younger than the head, and
  // one that left since has already been handed over ahead of it.
  always_comb begin
    logic [3:0] pending;
    logic [3:0] offset;
    logic [2:0] queued;
    logic [2:0] place;
    logic       live;

    pending = 4'(fill_pointer - issue_pointer);
    read_conflict = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      offset = {1'b0, 3'(3'(s) - issue_pointer[2:0])};
      live = offset < pending || (offset == pending && fill_beat != 5'd0);
      if (live && slot_before_read[s]) read_conflict = 1'b1;
    end

    queued = 3'(read_tail - read_head);
    write_conflict = 1'b0;
    for (int r = 0; r < READS; r++) begin
      place = {1'b0, 2'(2'(r) - read_head[1:0])};
      if (place < queued && read_before_write[r]) write_conflict = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    write_ok <= write_compare_valid && !write_conflict;
    write_ok_pointer <= write_compare_pointer;
    read_ok <= read_compare_valid && !read_conflict;
    read_ok_head <= read_compare_head;
  end

  // Decide only when both flags describe the current heads, or a direction
  // whose flag is still settling would lose its turn.
  assign settled = write_ok_pointer == issue_pointer && read_ok_head == read_head;
  assign can_write = settled && write_ok && issue_pointer != fill_pointer;
  assign can_read = settled && read_ok && read_head != read_tail;

  // batching, up to BATCH blocks in one direction while the other waits
  assign take_write = can_write && (!can_read || (mode_write ? batch < 3'(BATCH) : batch == 3'(BATCH)));

  // issue to both channels
  // The controllers take a block without a handshake, one cycle after the
  // issue decision, and the decision sees their ready flags one cycle late.
  // Each controller holds its flag low while a block in the next two cycles
  // could not be taken, and the offer is cleared one cycle after its issue,
  // so issues are at least three cycles apart.
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_seen <= 1'b0;
      issue <= 1'b0;
    end else begin
      ready_seen <= &block_ready;
      issue <= offer && !issue && !core_reset && ready_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      offer <= 1'b0;
      offer_write <= 1'b0;
      offer_address <= 19'd0;
      mode_write <= 1'b1;
      batch <= 3'd0;
      issue_pointer <= 4'd0;
      read_head <= 3'd0;
    end else begin
      issue_pointer <= issue_pointer_next;
      read_head <= read_head_next;
      if (core_reset || issue) begin
        offer <= 1'b0;
      end else if (!offer && (can_write || can_read)) begin
        offer <= 1'b1;
        if (take_write) begin
          offer_write <= 1'b1;
          offer_address <= slot_address[issue_pointer[2:0]];
        end else begin
          offer_write <= 1'b0;
          offer_address <= read_address[read_head[1:0]];
        end
        mode_write <= take_write;
        if (take_write != mode_write) batch <= 3'd1;
        else if (batch != 3'(BATCH)) batch <= batch + 3'd1;
      end
    end
  end

  // channels, 0 with bits 31:0 and 1 with bits 63:32
  // Slot bits 1:0 select the bank, so consecutive slots of a ring fall in
  // different banks and the next block's bank can open during a burst.
  sdram_controller channel0 (
    .clk(clk),
    .reset(reset),
    .block_valid(issue),
    .block_ready(block_ready[0]),
    .block_write(offer_write),
    .block_bank(offer_address[1:0]),
    .block_row(offer_address[18:6]),
    .block_column(offer_address[5:2]),
    .running(channel_running[0]),
    .calibration_failed(calibration_failed[0]),
    .capture_clock(capture_clock[0]),
    .write_data_request(write_request[0]),
    .write_data(write_word[31:0]),
    .read_data_valid(read_valid[0]),
    .read_data(read_word[0]),
    .sdram_clk(sdram0_clk),
    .sdram_cke(sdram0_cke),
    .sdram_cs_n(sdram0_cs_n),
    .sdram_ras_n(sdram0_ras_n),
    .sdram_cas_n(sdram0_cas_n),
    .sdram_we_n(sdram0_we_n),
    .sdram_ba(sdram0_ba),
    .sdram_a(sdram0_a),
    .sdram_dq(sdram0_dq),
    .sdram_dqm(sdram0_dqm)
  );

  sdram_controller channel1 (
    .clk(clk),
    .reset(reset),
    .block_valid(issue),
    .block_ready(block_ready[1]),
    .block_write(offer_write),
    .block_bank(offer_address[1:0]),
    .block_row(offer_address[18:6]),
    .block_column(offer_address[5:2]),
    .running(channel_running[1]),
    .calibration_failed(calibration_failed[1]),
    .capture_clock(capture_clock[1]),
    .write_data_request(write_request[1]),
    .write_data(write_word[63:32]),
    .read_data_valid(read_valid[1]),
    .read_data(read_word[1]),
    .sdram_clk(sdram1_clk),
    .sdram_cke(sdram1_cke),
    .sdram_cs_n(sdram1_cs_n),
    .sdram_ras_n(sdram1_ras_n),
    .sdram_cas_n(sdram1_cas_n),
    .sdram_we_n(sdram1_we_n),
    .sdram_ba(sdram1_ba),
    .sdram_a(sdram1_a),
    .sdram_dq(sdram1_dq),
    .sdram_dqm(sdram1_dqm)
  );

  assign running = both_running;

  // calibration result for the register block
  // The result has no reset and loads only in the edge that raises
  // calibrated, so it stays still while calibrated crosses into core_clk and
  // through a later reset of sdram_clk.
  always_ff @(posedge clk) begin
    if (reset) calibrated <= 1'b0;
    else if (both_running) calibrated <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (both_running && !calibrated) calibration <= {capture_clock[1], capture_clock[0], calibration_failed};
  end

  // read returns
  // The beats are registered as they arrive from the channels and counted
  // from there. Beats of reads issued before a core reset are counted and
  // dropped.
  always_ff @(posedge clk) begin
    if (reset) return_valid <= 1'b0;
    else return_valid <= read_valid[0];
    return_data <= {read_word[1], read_word[0]};
  end

  assign beats_next = beats_in_flight + (issue && !offer_write ? 7'(BLOCK_WORDS) : 7'd0)
                    - 7'(return_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      beats_in_flight <= 7'd0;
      discard_beats <= 7'd0;
      return_beat <= 5'd0;
      mem_read_data_valid <= 1'b0;
      mem_read_data_last <= 1'b0;
    end else begin
      beats_in_flight <= beats_next;
      if (core_reset) discard_beats <= beats_next;
      else if (return_valid && discard_beats != 7'd0) discard_beats <= discard_beats - 7'd1;

      if (return_valid) return_beat <= return_beat == 5'(BLOCK_WORDS - 1) ? 5'd0 : return_beat + 5'd1;
      mem_read_data_valid <= return_valid && !core_reset && discard_beats == 7'd0;
      mem_read_data_last <= return_valid && return_beat == 5'(BLOCK_WORDS - 1);
    end
  end

  always_ff @(posedge clk) mem_read_data <= return_data;

  logic unused_channel1;
  assign unused_channel1 = ^{write_request[1], read_valid[1]};

`ifndef SYNTHESIS
  // channel 1 is steered by channel 0's requests and returns
  always_ff @(posedge clk) begin
    if (!reset && both_running && (write_request[0] != write_request[1] || read_valid[0] != read_valid[1]))
      $error("sdram_lockstep: channels out of step (write request %b, read valid %b)", write_request, read_valid);
    if (!reset && return_valid && beats_in_flight == 7'd0)
      $error("sdram_lockstep: read beat returned that was never issued");
  end
`endif

endmodule
