`timescale 1ns / 1ps

// Stands in for the library synchronizer, which this bench does not read. A
// bit whose input changed since the last edge may be taken a cycle late by the
// first stage. Only the bits of the latest change count, because a bit that
// changed earlier in the same cycle has settled long before the edge, and
// missing it could give a Gray word a value it never had.
module sync_bits #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage = '0;
  logic [WIDTH-1:0] sampled = '0;
  logic [WIDTH-1:0] watched = '0;
  logic [WIDTH-1:0] latest = '0;
  logic [WIDTH-1:0] risk = '0;
  logic [WIDTH-1:0] missed = '0;
  int               percent = 50;
  longint           misses = 0;

  initial void'($value$plusargs("meta_percent=%d", percent));

  // bits of the latest change
  always @(d) begin
    latest = d ^ watched;
    watched = d;
  end

  always @(posedge clk) begin
    logic [WIDTH-1:0] taken;
    risk = reset ? '0 : latest & (d ^ sampled);
    missed = '0;
    for (int i = 0; i < WIDTH; i++)
      if (risk[i] && int'($urandom % 100) < percent) missed[i] = 1'b1;
    taken = (d & ~missed) | (sampled & missed);
    if (missed != '0) misses++;
    sampled = d;
    if (reset) begin
      stage <= '0;
      q <= '0;
    end else begin
      stage <= taken;
      q <= stage;
    end
  end

endmodule

module rx_frame_fifo_tb;
  import unit_check::*;

  localparam int DEPTH = 2048;
  localparam int FRAMES = 64;
  localparam int LENGTH_MAX = 147 * 10 + 2;

  // A word given out at a read edge reaches fill_words through a first stage
  // that may miss one write edge, the two synchronizer stages, the decode
  // register and the fill register. The fill sampled at write edge k has
  // therefore seen every word given out before edge k - 5, and one more edge
  // covers a read edge that falls on a write edge.
  localparam int READ_LAG = 6;

  // The request reaches the write side by the fourth write edge after the read
  // reset edge (one missed edge and two stages), and from there it holds
  // write_usable low until the join.
  localparam int REQUEST_EDGES = 4;

  // read edges in which the read side may still give out frames after a write reset
  localparam int READ_MARGIN = 6;

  // write edges from the end of both resets to write_usable
  localparam int JOIN_LIMIT = 32;

  logic        write_clk = 1'b0;
  logic        write_reset = 1'b1;
  logic        write_usable;
  logic        frame_begin = 1'b0;
  logic        write_valid = 1'b0;
  logic [31:0] write_data = '0;
  logic        commit = 1'b0;
  logic [10:0] commit_length = '0;
  logic        rollback = 1'b0;
  logic        frame_intact;
  logic [11:0] fill_words;
  logic [11:0] free_words;
  logic [6:0]  frame_fill;
  logic        read_clk = 1'b0;
  logic        read_reset = 1'b1;
  logic        read_valid;
  logic        read_ready = 1'b0;
  logic [31:0] read_data;
  logic        read_last;
  logic [10:0] read_length;

  rx_frame_fifo dut (.*);

  // clocks
  real write_half = 4.0;
  real read_half = 4.0;
  int  jitter_permille = 10;
  bit  write_running = 1'b1;

  initial forever begin
    #(jittered(write_half, jitter_permille));
    if (write_running) write_clk = ~write_clk;
  end

  initial begin
    #1.7;
    forever begin
      #(jittered(read_half, jitter_permille));
      read_clk = ~read_clk;
    end
  end

  // words carry their frame number, index and a check field
  function automatic logic [6:0] check_field(input logic [15:0] number, input logic [8:0] index);
    logic [31:0] mixed;
    mixed = {number, 7'd0, index} * 32'h9E3779B1;
    return mixed[31:25] ^ mixed[13:7];
  endfunction

  function automatic logic [31:0] encode(input int number, input int index);
    return {number[15:0], index[8:0], check_field(number[15:0], index[8:0])};
  endfunction

  typedef struct {
    int length;
    int words;
    int epoch;
    int accepted;
    bit refused;
    bit committed;
    bit rolled_back;
    bit delivered;
  } frame_t;

  frame_t frames[$];

  // write side model
  // an epoch starts at each write edge that finds the FIFO closed (write_usable
  // low or write_reset) after an open edge; every frame committed before it is
  // gone once the read side has seen its reset
  longint write_edges = 0;
  int     epoch = 0;
  bit     last_open = 1'b0;
  bit     write_reset_seen = 1'b1;
  int     model_words = 0;
  int     committed_words = 0;
  int     model_frames = 0;
  int     pin_frame = -1;
  int     kill_epoch = 0;
  int     live_epoch = 0;

  int     history_epoch [8];
  int     history_words [8];
  int     history_frames [8];
  longint history_taken_words [8];
  longint history_taken_frames [8];

  longint taken_words [int];
  longint taken_frames [int];

  // read side model
  longint read_edges = 0;
  bit     read_reset_seen = 1'b1;
  int     read_percent = 70;
  int     last_started = -1;
  int     reading = -1;
  int     reading_index = 0;
  bit     cut_allowed = 1'b0;
  bit     expect_empty = 1'b0;
  int     exempt_edges = 0;

  // read resets whose join is not yet known
  realtime pending_time[$];
  int      pending_edges[$];

  // write resets not yet seen by the read side
  longint  margin_edge[$];
  int      margin_epoch[$];

  // statistics
  int     read_resets_short = 0;
  int     read_resets_long = 0;
  int     read_resets_after_join = 0;
  int     write_resets = 0;
  int     write_resets_stopped = 0;
  longint frames_committed = 0;
  longint frames_rolled_back = 0;
  longint frames_dropped = 0;
  longint commits_refused = 0;
  longint frames_delivered = 0;
  longint words_delivered = 0;
  int     fill_peak = 0;
  int     frame_fill_peak = 0;
  int     longest_frame = 0;
  int     closed_edges = 0;
  int     longest_join = 0;
  longint request_late = 0;
  longint pointers_late = 0;
  longint split_words = 0;

  function automatic longint taken_words_of(input int which);
    return taken_words.exists(which) ? taken_words[which] : 0;
  endfunction

  function automatic longint taken_frames_of(input int which);
    return taken_frames.exists(which) ? taken_frames[which] : 0;
  endfunction

  function automatic int slot(input longint edge_number);
    return int'(edge_number % 8);
  endfunction

  function automatic int max2(input int a, input int b);
    return a > b ? a : b;
  endfunction

  function automatic int min2(input int a, input int b);
    return a < b ? a : b;
  endfunction

  function automatic void kill(input int join_epoch);
    if (join_epoch > kill_epoch) kill_epoch = join_epoch;
  endfunction

  // write resets are asserted between edges, so the write side state is that of the last edge
  function automatic void record_write_reset();
    int join_epoch;
    join_epoch = epoch + (last_open ? 1 : 0);
    kill(join_epoch);
    margin_edge.push_back(read_edges);
    margin_epoch.push_back(join_epoch);
    cut_allowed = 1'b1;
    exempt_edges = READ_MARGIN + 6;
    write_resets++;
    if ($test$plusargs("trace")) $display("%0t: write reset, join epoch %0d", $time, join_epoch);
  endfunction

  // words and frames given out by the lagged edge, if it lies in the epoch of edge j
  function automatic int lag_words(input int j, input int lagged);
    return history_epoch[lagged] == history_epoch[j] ? int'(history_taken_words[lagged]) : 0;
  endfunction

  function automatic int lag_frames(input int j, input int lagged);
    return history_epoch[lagged] == history_epoch[j] ? int'(history_taken_frames[lagged]) : 0;
  endfunction

  // fills at edge k come from the pointers after edge k - 2, so the bounds use the model after edges k - 1 and k - 2
  task automatic check_fills();
    int k1, k2, lagged;
    int upper, lower, upper_frames, lower_frames;
    int words_now, frames_now;
    string during;

    words_now = int'(fill_words);
    frames_now = int'(frame_fill);
    if (words_now > fill_peak) fill_peak = words_now;
    if (frames_now > frame_fill_peak) frame_fill_peak = frames_now;

    if (fill_words > 12'(DEPTH))
      fail($sformatf("fill of %0d words, more than the FIFO holds", words_now));
    if (frame_fill > 7'(FRAMES))
      fail($sformatf("fill of %0d frames, more than the FIFO holds", frames_now));
    if (free_words != 12'(DEPTH) - fill_words)
      fail($sformatf("free_words %0d with fill_words %0d", free_words, fill_words));
    if (write_edges < 8) return;

    k1 = slot(write_edges - 1);
    k2 = slot(write_edges - 2);
    lagged = slot(write_edges - READ_LAG);
    during = pending_time.size() > 0 ? " during a read reset" : "";
    upper = max2(history_words[k1] - lag_words(k1, lagged), history_words[k2] - lag_words(k2, lagged));
    upper_frames = max2(history_frames[k1] - lag_frames(k1, lagged), history_frames[k2] - lag_frames(k2, lagged));
    if (words_now > upper)
      fail($sformatf("fill of %0d words, above the %0d words in the FIFO%s", words_now, upper, during));
    if (frames_now > upper_frames)
      fail($sformatf("fill of %0d frames, above the %0d frames in the FIFO%s", frames_now, upper_frames, during));

    // a frame leaves frame_fill once its last word is read from the RAM, up to two frames ahead of the handshake
    if (history_epoch[k1] == epoch && history_epoch[k2] == epoch) begin
      lower = min2(history_words[k1], history_words[k2]) - int'(taken_words_of(epoch));
      lower_frames = min2(history_frames[k1], history_frames[k2]) - int'(taken_frames_of(epoch)) - 2;
      if (words_now < lower)
        fail($sformatf("fill of %0d words, below the %0d words in the FIFO", words_now, lower));
      if (frames_now < lower_frames)
        fail($sformatf("fill of %0d frames, below the %0d frames in the FIFO", frames_now, lower_frames));
    end
  endtask

  // write driver
  typedef enum {IDLE, GAP, WORDS, TAIL} drive_state_t;
  typedef enum {COMMIT, ROLL_BACK, ABANDON, DROP} outcome_t;

  drive_state_t drive_state = IDLE;
  outcome_t     outcome = COMMIT;
  int           drive_gap = 0;
  int           drive_index = 0;
  int           drive_frame = -1;
  int           write_percent = 80;
  int           word_percent = 90;
  int           idle_high = 8;
  int           short_percent = 30;
  bit           stop_writes = 1'b0;

  function automatic int draw_length();
    int pick;
    pick = random_range(0, 99);
    if (pick < 3) return 1;
    if (pick < 5) return LENGTH_MAX;
    if (pick < 5 + short_percent) return random_range(1, 16);
    if (pick < 75) return random_range(17, 200);
    if (pick < 90) return random_range(201, 1000);
    return random_range(1001, LENGTH_MAX);
  endfunction

  always @(posedge write_clk) begin
    bit in_reset, open;
    bit accept_word, accept_commit;

    write_edges++;
    in_reset = write_reset;
    open = !in_reset && write_usable;

    if (!in_reset) check_fills();

    // epochs and joins
    if (!open && last_open) epoch++;
    if (in_reset && !write_reset_seen) kill(epoch);
    write_reset_seen = in_reset;
    for (int i = 0; i < pending_time.size(); i++) begin
      if ($realtime > pending_time[i]) pending_edges[i]++;
      if (pending_edges[i] == REQUEST_EDGES) begin
        int join_epoch;
        join_epoch = open ? epoch + 1 : epoch;
        kill(join_epoch);
        if (join_epoch > live_epoch) live_epoch = join_epoch;
        pending_time.delete(i);
        pending_edges.delete(i);
        i--;
      end
    end

    // the FIFO must open again once both resets have ended
    if (in_reset || read_reset || open) begin
      if (open && closed_edges > longest_join) longest_join = closed_edges;
      closed_edges = 0;
    end else begin
      closed_edges++;
      if (closed_edges == JOIN_LIMIT + 1)
        fail($sformatf("write_usable low for %0d write edges after the resets ended", JOIN_LIMIT));
    end

    // what the write side took
    accept_word = open && write_valid && frame_intact;
    accept_commit = open && commit && frame_intact && !frame_fill[6];
    if (pin_frame >= 0 && write_valid && !accept_word) frames[pin_frame].refused = 1'b1;
    if (pin_frame >= 0 && commit && !accept_commit) commits_refused++;
    if (!open) begin
      model_words = 0;
      committed_words = 0;
      model_frames = 0;
    end else begin
      if (accept_commit) begin
        if (frames[pin_frame].refused || frames[pin_frame].accepted != frames[pin_frame].words)
          fail($sformatf("commit taken for frame %0d with %0d of its %0d words", pin_frame,
                         frames[pin_frame].refused ? 0 : frames[pin_frame].accepted, frames[pin_frame].words));
        frames[pin_frame].committed = 1'b1;
        frames[pin_frame].epoch = epoch;
        frames_committed++;
        committed_words = model_words;
        model_frames++;
      end
      if (frame_begin || rollback) model_words = committed_words;
      else if (accept_word) begin
        model_words++;
        frames[pin_frame].accepted++;
      end
    end
    last_open = open;

    history_epoch[slot(write_edges)] = epoch;
    history_words[slot(write_edges)] = model_words;
    history_frames[slot(write_edges)] = model_frames;
    history_taken_words[slot(write_edges)] = taken_words_of(epoch);
    history_taken_frames[slot(write_edges)] = taken_frames_of(epoch);

    // next inputs
    frame_begin <= 1'b0;
    write_valid <= 1'b0;
    commit <= 1'b0;
    rollback <= 1'b0;
    write_data <= $urandom;
    commit_length <= 11'($urandom);
    case (drive_state)
      IDLE: begin
        if (drive_gap > 0) drive_gap--;
        else if (!stop_writes && chance(write_percent)) begin
          frame_t frame;
          bit word_room, frame_room;
          frame = '{default: 0};
          frame.length = draw_length();
          frame.words = (frame.length + 3) / 4;
          frame.epoch = -1;
          if (frame.length > longest_frame) longest_frame = frame.length;
          drive_frame = frames.size();
          frames.push_back(frame);
          frame_begin <= 1'b1;
          word_room = write_usable && frame.words <= int'(free_words);
          frame_room = !frame_fill[6];
          if (!word_room || !frame_room && chance(50)) outcome = DROP;
          else if (chance(85)) outcome = COMMIT;
          else if (chance(70)) outcome = ROLL_BACK;
          else outcome = ABANDON;
          drive_index = 0;
          drive_gap = random_range(1, 4);
          drive_state = GAP;
        end
      end
      GAP: begin
        if (drive_gap > 1) drive_gap--;
        else if (outcome == DROP) begin
          drive_gap = random_range(1, 6);
          drive_state = TAIL;
        end else drive_state = WORDS;
      end
      WORDS: begin
        if (chance(word_percent)) begin
          write_valid <= 1'b1;
          write_data <= encode(drive_frame, drive_index);
          drive_index++;
          if (drive_index == frames[drive_frame].words) begin
            drive_gap = random_range(1, 6);
            drive_state = TAIL;
          end
        end
      end
      TAIL: begin
        if (drive_gap > 1) drive_gap--;
        else begin
          case (outcome)
            COMMIT: begin
              commit <= 1'b1;
              commit_length <= 11'(frames[drive_frame].length);
            end
            ROLL_BACK, DROP: begin
              rollback <= 1'b1;
              frames[drive_frame].rolled_back = 1'b1;
              if (outcome == DROP) frames_dropped++;
              else frames_rolled_back++;
            end
            default: ;
          endcase
          drive_gap = random_range(1, idle_high);
          drive_state = IDLE;
        end
      end
    endcase
    pin_frame = drive_frame;
  end

  function automatic int full_number(input logic [15:0] low);
    int number;
    number = ((last_started + 1) & ~32'hFFFF) | int'(low);
    if (number <= last_started) number += 32'h10000;
    return number;
  endfunction

  task automatic take_word();
    logic [15:0] low;
    int index, number;

    low = read_data[31:16];
    index = int'(read_data[15:7]);
    if (read_data[6:0] != check_field(low, read_data[15:7])) begin
      fail($sformatf("corrupt word %h", read_data));
      reading = -1;
      return;
    end

    if (index == 0) begin
      if (reading >= 0 && !cut_allowed)
        fail($sformatf("frame %0d cut after %0d of %0d words without a reset", reading, reading_index,
                       frames[reading].words));
      reading = -1;
      number = full_number(low);
      if (number >= frames.size()) begin
        fail($sformatf("frame %0d out, never written", number));
        return;
      end
      if (!frames[number].committed) begin
        fail($sformatf("frame %0d out, %s", number, frames[number].rolled_back ? "rolled back" : "never committed"));
        return;
      end
      if (frames[number].epoch < live_epoch) begin
        fail($sformatf("frame %0d out, committed before a reset (epoch %0d, live from %0d)", number,
                       frames[number].epoch, live_epoch));
        return;
      end
      for (int skipped = last_started + 1; skipped < number; skipped++)
        if (frames[skipped].committed && frames[skipped].epoch >= kill_epoch) begin
          fail($sformatf("frame %0d lost without a reset, frame %0d out after it", skipped, number));
          break;
        end
      last_started = number;
      reading = number;
      reading_index = 0;
      cut_allowed = margin_edge.size() > 0;
    end else if (reading < 0 || low != reading[15:0] || index != reading_index) begin
      fail($sformatf("word %0d of frame %0d out, word %0d of frame %0d due", index, low, reading_index, reading));
      reading = -1;
      return;
    end

    if (frames[reading].epoch < live_epoch)
      fail($sformatf("word %0d of frame %0d out, committed before a reset", index, reading));
    if (int'(read_length) != frames[reading].length)
      fail($sformatf("read_length %0d on frame %0d of %0d bytes", read_length, reading, frames[reading].length));
    if (read_last != (index == frames[reading].words - 1))
      fail($sformatf("read_last %0b on word %0d of frame %0d of %0d words", read_last, index, reading,
                     frames[reading].words));
    taken_words[frames[reading].epoch] = taken_words_of(frames[reading].epoch) + 1;
    words_delivered++;
    reading_index++;
    if (reading_index == frames[reading].words) begin
      taken_frames[frames[reading].epoch] = taken_frames_of(frames[reading].epoch) + 1;
      frames[reading].delivered = 1'b1;
      frames_delivered++;
      reading = -1;
    end
  endtask

  always @(posedge read_clk) begin
    bit in_reset;

    read_edges++;
    in_reset = read_reset;
    if (exempt_edges > 0) exempt_edges--;

    if (in_reset && !read_reset_seen) begin
      int join_epoch;
      join_epoch = epoch + (last_open ? 1 : 0);
      kill(join_epoch);
      if (join_epoch > live_epoch) live_epoch = join_epoch;
      pending_time.push_back($realtime);
      pending_edges.push_back(0);
      cut_allowed = 1'b1;
      reading = -1;
      if ($test$plusargs("trace")) $display("%0t: read reset, join epoch at least %0d", $time, join_epoch);
    end
    read_reset_seen = in_reset;

    while (margin_edge.size() > 0 && read_edges > margin_edge[0] + READ_MARGIN) begin
      if (margin_epoch[0] > live_epoch) live_epoch = margin_epoch[0];
      void'(margin_edge.pop_front());
      void'(margin_epoch.pop_front());
    end

    if (expect_empty && read_valid === 1'b1) fail("read_valid high while the write clock is stopped after a reset");
    if (!in_reset && read_valid === 1'b1 && read_ready) take_word();

    read_ready <= chance(read_percent);
  end

  stream_check #(.WIDTH(44), .NAME("read")) read_check (
    .clk(read_clk), .source_reset(read_reset), .sink_reset(read_reset), .exempt(exempt_edges > 0),
    .valid(read_valid), .ready(read_ready), .data({read_data, read_last, read_length}));

  // skew cases of the model, settled by the falling edge
  always @(negedge write_clk) begin
    logic [18:0] pointer_risk, pointer_missed;
    logic [11:0] gray_risk, gray_missed;
    pointer_risk = dut.read_pointer_sync.risk;
    pointer_missed = dut.read_pointer_sync.missed;
    gray_risk = pointer_risk[18:7];
    gray_missed = pointer_missed[18:7];
    if (dut.request_sync.risk[0] && pointer_risk != '0) begin
      if (dut.request_sync.missed[0] && (pointer_risk & ~pointer_missed) != '0) request_late++;
      if (!dut.request_sync.missed[0] && pointer_missed != '0) pointers_late++;
    end
    if ((gray_risk & gray_missed) != '0 && (gray_risk & ~gray_missed) != '0) split_words++;
  end

  // trace of both sides over a window, for reading a failure
  longint trace_from = -1;
  longint trace_to = -1;

  initial begin
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
  end

  function automatic bit tracing();
    return trace_from >= 0 && $time >= trace_from && (trace_to < 0 || $time <= trace_to);
  endfunction

  always @(posedge write_clk)
    if (tracing())
      $display("%0t w: reset %0b request %0b joined %0b usable %0b pointer %0d read seen %0d fill %0d frames %0d | model %0d epoch %0d",
               $time, write_reset, dut.request_seen, dut.joined, write_usable, dut.write_pointer,
               dut.read_seen_words, fill_words, frame_fill, model_words, epoch);

  always @(posedge read_clk)
    if (tracing())
      $display("%0t r: reset %0b running %0b request %0b ack %0b fresh %0b valid %0b ready %0b word %0d.%0d read gray %h",
               $time, read_reset, dut.running, dut.join_request, dut.acknowledge_seen, dut.fresh_seen,
               read_valid, read_ready, read_data[31:16], read_data[15:7], dut.read_gray);

  // resets
  task automatic read_cycles(input int count);
    repeat (count) @(posedge read_clk);
  endtask

  task automatic write_cycles(input int count);
    repeat (count) @(posedge write_clk);
  endtask

  int read_reset_min = 1;
  task automatic pulse_read_reset(input int cycles);
    if (cycles < read_reset_min) cycles = read_reset_min;
    @(posedge read_clk);
    read_reset <= 1'b1;
    read_cycles(cycles);
    read_reset <= 1'b0;
    if (cycles <= 2) read_resets_short++;
    else read_resets_long++;
  endtask

  int write_reset_min = 1;

  task automatic pulse_write_reset(input int cycles);
    if (cycles < write_reset_min) cycles = write_reset_min;
    @(posedge write_clk);
    #(1.0);
    write_reset = 1'b1;
    record_write_reset();
    write_cycles(cycles);
    write_reset <= 1'b0;
  endtask

  task automatic wait_usable();
    int waited;
    waited = 0;
    while (write_usable !== 1'b1 && waited < 400) begin
      @(posedge read_clk);
      waited++;
    end
  endtask

  task automatic reset_storm(input int count, input int gap_high);
    repeat (count) begin
      int pick;
      read_cycles(random_range(4, gap_high));
      pick = random_range(0, 99);
      if (pick < 40) pulse_read_reset(random_range(1, 2));
      else if (pick < 60) pulse_read_reset(random_range(3, 40));
      else if (pick < 80) begin
        pulse_read_reset(random_range(1, 20));
        wait_usable();
        read_cycles(random_range(0, 8));
        pulse_read_reset(random_range(1, 2));
        read_resets_after_join++;
      end else if (pick < 92) pulse_write_reset(random_range(1, 12));
      else begin
        fork
          pulse_write_reset(random_range(1, 8));
          begin
            read_cycles(random_range(0, 6));
            pulse_read_reset(random_range(1, 6));
          end
        join
      end
    end
  endtask

  task automatic drain_and_check(input string name);
    stop_writes = 1'b1;
    while (drive_state != IDLE) @(posedge write_clk);
    read_percent = 100;
    read_cycles(3000);
    foreach (frames[number])
      if (frames[number].committed && frames[number].epoch >= kill_epoch && !frames[number].delivered) begin
        fail($sformatf("%s: frame %0d committed and never read", name, number));
        break;
      end
    stop_writes = 1'b0;
  endtask

  task automatic segment(input string name, input real write_period, input real read_period, input int storms);
    longint delivered_before;
    delivered_before = frames_delivered;
    write_half = write_period / 2.0;
    read_half = read_period / 2.0;
    if ($test$plusargs("verbose")) $display("%s from %0t ps", name, $time);

    // fill to the top by frames, then by words
    write_percent = 100; word_percent = 100; idle_high = 2; read_percent = 0; short_percent = 95;
    read_cycles(1500);
    stop_writes = 1'b1;
    read_percent = 100;
    read_cycles(600);
    stop_writes = 1'b0;
    read_percent = 3; short_percent = 30;
    read_cycles(3000);

    // random traffic and resets
    write_percent = 80; word_percent = 90; idle_high = 8;
    read_percent = random_range(30, 100);
    repeat (4) begin
      reset_storm(storms / 4, 300);
      read_percent = random_range(20, 100);
    end
    drain_and_check(name);
    if (frames_delivered - delivered_before < 50)
      fail($sformatf("%s: only %0d frames read", name, frames_delivered - delivered_before));
  endtask

  task automatic stopped_write_clock(input bit write_side);
    write_percent = 100; read_percent = 0;
    read_cycles(300);
    write_running = 1'b0;
    read_cycles(10);
    if (write_side) begin
      #(1.3);
      write_reset = 1'b1;
      record_write_reset();
      write_resets_stopped++;
      read_percent = 100;
      read_cycles(READ_MARGIN + 2);
    end else begin
      pulse_read_reset(random_range(1, 16));
      read_percent = 100;
      read_cycles(2);
    end
    expect_empty = 1'b1;
    read_cycles(300);
    expect_empty = 1'b0;
    write_running = 1'b1;
    if (write_side) begin
      write_cycles(3);
      write_reset <= 1'b0;
    end
    write_percent = 80; read_percent = 70;
    read_cycles(2000);
  endtask

  initial begin
    int seed;
    int storms;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    storms = 200;
    void'($value$plusargs("storms=%d", storms));
    void'($value$plusargs("read_reset_min=%d", read_reset_min));
    void'($value$plusargs("write_reset_min=%d", write_reset_min));

    write_cycles(10);
    write_reset <= 1'b0;
    read_cycles(4);
    read_reset <= 1'b0;
    read_cycles(100);

    segment("equal clocks", 8.0, 8.003, storms);
    segment("read at 9 ns", 8.0, 9.0, storms);
    segment("read at 10.667 ns", 8.0, 10.667, storms);
    segment("read at 12 ns", 8.0, 12.0, storms);
    segment("write at 9 ns", 9.0, 8.0, storms);
    segment("write at 10.667 ns", 10.667, 8.0, storms);
    segment("write at 12 ns", 12.0, 8.0, storms);

    write_half = 4.0; read_half = 5.0;
    repeat (3) stopped_write_clock(1'b0);
    repeat (3) stopped_write_clock(1'b1);
    drain_and_check("stopped write clock");

    $display("rx_frame_fifo_tb: %0d frames committed, %0d read, %0d rolled back, %0d dropped, %0d commits refused",
             frames_committed, frames_delivered, frames_rolled_back, frames_dropped, commits_refused);
    $display("rx_frame_fifo_tb: read resets %0d short, %0d long, %0d right after a join, write resets %0d (%0d with the clock stopped)",
             read_resets_short, read_resets_long, read_resets_after_join, write_resets, write_resets_stopped);
    $display("rx_frame_fifo_tb: peak fills %0d words and %0d frames, longest frame %0d bytes, longest join %0d write edges",
             fill_peak, frame_fill_peak, longest_frame, longest_join);
    $display("rx_frame_fifo_tb: first stage misses at %0d%%: request late %0d, pointers late %0d, split Gray words %0d, edges with a miss %0d",
             dut.request_sync.percent, request_late, pointers_late, split_words,
             dut.request_sync.misses + dut.read_pointer_sync.misses + dut.write_state_sync.misses + dut.write_pointer_sync.misses);

    if (read_resets_short + read_resets_long + write_resets < 300) fail("fewer than 300 resets");
    if (read_resets_short < 100 && read_reset_min <= 2 || read_resets_after_join < 30 || write_resets < 20)
      fail("too few short read resets, read resets right after a join or write resets");
    if (read_reset_min > 2 || write_reset_min > 1)
      $display("rx_frame_fifo_tb: read resets of at least %0d cycles, write resets of at least %0d", read_reset_min, write_reset_min);
    if (fill_peak < DEPTH - 16 || frame_fill_peak < FRAMES) fail("FIFO never filled by words or by frames");
    if (commits_refused == 0 || frames_rolled_back == 0 || frames_dropped == 0 || longest_frame != LENGTH_MAX)
      fail("no refused commit, rollback, dropped frame or frame of the largest length");
    if (dut.request_sync.percent > 0 && (request_late == 0 || pointers_late == 0 || split_words == 0))
      fail("synchronizer model gave no late request, no late pointer or no split Gray word");
    if (dut.request_sync.percent == 0) $display("rx_frame_fifo_tb: synchronizer model off, skew cases not required");
    finish("rx_frame_fifo");
  end

  initial begin
    #100ms;
    fail("time-out");
    finish("rx_frame_fifo");
  end

endmodule
