`timescale 1ns / 1ps

module drain_port_tb;
  import unit_check::*;

  // 4 us of tx_clk, and the few cycles the port may add at the edges of the window
  localparam longint WINDOW_CYCLES = 500;
  localparam longint WINDOW_MARGIN = 16;
  localparam longint FIRST_BYTE_EDGES = 6;
  localparam int     SLOT_WORDS = 256;
  localparam int     MAX_LENGTH = 1360;

  logic             tx_clk = 1'b0;
  logic             stream_reset = 1'b1;
  logic             reset;
  logic             port_up = 1'b1;
  logic [1:0]       handover_toggle = '0;
  logic [1:0][10:0] handover_length = '0;
  logic [1:0]       handover_resend = '0;
  logic [1:0]       release_toggle;
  logic [1:0]       release_lost;
  logic [1:0]       release_started;
  logic [8:0]       buffer_read_address;
  logic [63:0]      buffer_read_data;
  logic             drain_valid;
  logic             drain_ready = 1'b0;
  logic [7:0]       drain_data;
  logic             drain_last;
  logic [10:0]      drain_length;
  logic             frame_started;
  logic             resend_started;

  logic             sdram_clk = 1'b0;
  logic             sdram_reset = 1'b1;
  logic             buffer_write_enable = 1'b0;
  logic [8:0]       buffer_write_address = '0;
  logic [63:0]      buffer_write_data = '0;
  logic [1:0]       release_synced;

  reset_copy port_copy (.clk(tx_clk), .reset_in(stream_reset), .reset_out(reset));

  sdp_ram_registered #(.WIDTH(64)) buffer (
    .write_clk(sdram_clk),
    .write_enable(buffer_write_enable),
    .write_address(buffer_write_address),
    .write_data(buffer_write_data),
    .read_clk(tx_clk),
    .read_address(buffer_read_address),
    .read_data(buffer_read_data)
  );

  drain_port dut (.clk(tx_clk), .*);

  sync_bits #(.WIDTH(2)) release_sync (.clk(sdram_clk), .reset(sdram_reset), .d(release_toggle), .q(release_synced));

  initial forever #4.0 sdram_clk = ~sdram_clk;
  initial begin
    #1.7;
    forever #4.0004 tx_clk = ~tx_clk;
  end

  typedef struct {
    int          number;
    int          length;
    bit          resend;
    bit          slot;
    logic [63:0] words[$];
  } frame_t;

  frame_t queued[$];
  frame_t handed[$];
  int     frames_made = 0;

  function automatic frame_t make_frame(input int length, input bit resend);
    frame_t frame;
    frame.number = frames_made++;
    frame.length = length;
    frame.resend = resend;
    frame.slot = 1'b0;
    for (int i = 0; i < (length + 7) / 8; i++) frame.words.push_back({$urandom, $urandom});
    return frame;
  endfunction

  function automatic int random_length();
    case (random_range(0, 9))
      0: return random_range(1, 8);
      1: return random_range(9, 24);
      2, 3: return 16 + 24 * random_range(0, 56);
      4: return random_range(300, MAX_LENGTH);
      default: return random_range(1, MAX_LENGTH);
    endcase
  endfunction

  task automatic queue_frames(input int count, input int low, input int high);
    repeat (count) queued.push_back(make_frame(random_range(low, high), chance(10)));
  endtask

  task automatic queue_mixed(input int count);
    repeat (count) queued.push_back(make_frame(random_length(), chance(10)));
  endtask

  // sdram_clk: slots filled strictly in turn, length and resend flag held while a slot is full
  frame_t writing_frame;
  bit     writing = 1'b0;
  bit     handover_due = 1'b0;
  int     write_index;
  int     write_words;
  int     write_gap_percent = 10;
  bit     fill_slot = 1'b0;
  bit     slot_busy[2] = '{1'b0, 1'b0};
  logic   release_seen[2] = '{1'b0, 1'b0};

  always @(posedge sdram_clk) begin
    if (sdram_reset) begin
      buffer_write_enable <= 1'b0;
      handover_toggle <= '0;
      writing = 1'b0;
      handover_due = 1'b0;
      fill_slot = 1'b0;
      foreach (slot_busy[s]) begin
        slot_busy[s] = 1'b0;
        release_seen[s] = 1'b0;
      end
    end else begin
      buffer_write_enable <= 1'b0;

      for (int s = 0; s < 2; s++)
        if (release_synced[s] != release_seen[s]) begin
          release_seen[s] = release_synced[s];
          slot_busy[s] = 1'b0;
        end

      // held values may change while their slot is empty
      for (int s = 0; s < 2; s++)
        if (!slot_busy[s]) begin
          handover_length[s] <= 11'($urandom);
          handover_resend[s] <= 1'($urandom);
        end

      if (handover_due) begin
        handover_due = 1'b0;
        handover_length[fill_slot] <= 11'(writing_frame.length);
        handover_resend[fill_slot] <= writing_frame.resend;
        handover_toggle[fill_slot] <= !handover_toggle[fill_slot];
        slot_busy[fill_slot] = 1'b1;
        writing_frame.slot = fill_slot;
        handed.push_back(writing_frame);
        fill_slot = !fill_slot;
      end else if (writing) begin
        if (!chance(write_gap_percent)) begin
          buffer_write_enable <= 1'b1;
          buffer_write_address <= {fill_slot, 8'(write_index)};
          buffer_write_data <= write_index < writing_frame.words.size() ? writing_frame.words[write_index]
                                                                         : {$urandom, $urandom};
          write_index++;
          if (write_index == write_words) begin
            writing = 1'b0;
            handover_due = 1'b1;
          end
        end
      end else if (queued.size() > 0 && !slot_busy[fill_slot]) begin
        writing_frame = queued.pop_front();
        writing = 1'b1;
        write_index = 0;
        write_words = writing_frame.words.size() + 2 > SLOT_WORDS ? SLOT_WORDS : writing_frame.words.size() + 2;
      end
    end
  end

  // tx_clk: frames out, releases and the port level
  typedef struct {
    frame_t frame;
    longint pulse_edge;
    longint first_edge;
    longint last_edge;
    bit     down_since_start;
    bit     down_since_first;
  } sent_t;

  longint tx_edges = 0;
  sent_t  current;
  bit     sending = 1'b0;
  bit     offered = 1'b0;
  int     bytes_taken = 0;
  sent_t  windows[2];
  bit     in_window[2] = '{1'b0, 1'b0};
  logic   release_before[2];
  logic   lost_before[2];
  logic   started_before[2];
  bit     up_before = 1'b1;
  longint sequence_due = 0;
  longint pulses = 0;
  longint resend_pulses = 0;
  longint starts = 0;
  longint resend_starts = 0;
  longint last_end_edge = -1000;

  // sink behaviour
  int     ready_percent = 100;
  bit     ready_alternate = 1'b0;
  bit     stall_word_end = 1'b0;
  bit     stall_word_start = 1'b0;
  int     stall_left = 0;
  int     stalled_index = -1;

  // coverage
  longint frames_out = 0;
  longint bytes_out = 0;
  longint short_frames = 0;
  longint eight_byte_frames = 0;
  longint sixteen_byte_frames = 0;
  longint long_frames = 0;
  longint word_end_stalls = 0;
  longint word_start_stalls = 0;
  longint back_to_back = 0;
  longint unsent = 0;
  longint lost_sent = 0;
  longint confirmed = 0;
  longint resends_out = 0;
  longint resets = 0;

  function automatic logic [7:0] expected_byte(input frame_t frame, input int index, input longint sequence_count);
    logic [31:0] header;
    logic [63:0] word;
    header = 32'(sequence_count);
    if (index < 4) return header[8 * (3 - index) +: 8];
    word = frame.words[index / 8];
    return word[8 * (7 - index % 8) +: 8];
  endfunction

  // a lost frame is rebuilt and handed over again
  function automatic void hand_again(input frame_t frame);
    frame.resend = 1'b1;
    queued.push_back(frame);
  endfunction

  function automatic void slot_released(input int s, input longint at_edge);
    sent_t window;
    if (!release_started[s]) begin
      if (handed.size() == 0 || handed[0].slot != 1'(s)) begin
        fail($sformatf("slot %0d given back unsent out of turn", s));
        return;
      end
      unsent++;
      if (!release_lost[s]) fail($sformatf("slot %0d given back unsent without release_lost", s));
      if (up_before) fail($sformatf("slot %0d given back unsent (frame %0d) while port_up was high", s, handed[0].number));
      hand_again(handed.pop_front());
      return;
    end

    if (!in_window[s]) begin
      if (sending && current.frame.slot == 1'(s))
        fail($sformatf("slot %0d released after %0d of the %0d bytes of frame %0d", s, bytes_taken, current.frame.length,
                       current.frame.number));
      else fail($sformatf("slot %0d released with no frame sent from it", s));
      return;
    end
    window = windows[s];
    in_window[s] = 1'b0;
    if (at_edge - 1 - window.last_edge < WINDOW_CYCLES || at_edge - 1 - window.last_edge > WINDOW_CYCLES + WINDOW_MARGIN)
      fail($sformatf("slot %0d released %0d cycles after the last byte of frame %0d", s, at_edge - 1 - window.last_edge,
                     window.frame.number));
    if (window.down_since_first && !release_lost[s])
      fail($sformatf("frame %0d confirmed, port_up was low after its first byte", window.frame.number));
    if (!window.down_since_start && release_lost[s])
      fail($sformatf("frame %0d reported lost, port_up was high from its start to its release", window.frame.number));
    if (release_lost[s]) begin
      lost_sent++;
      hand_again(window.frame);
    end else begin
      confirmed++;
    end
  endfunction

  function automatic void frame_began(input longint at_edge);
    if (sending) begin
      fail($sformatf("frame_started while frame %0d is still being sent", current.frame.number));
      return;
    end
    if (handed.size() == 0) begin
      fail("frame_started with no slot handed over");
      return;
    end
    current.frame = handed.pop_front();
    current.pulse_edge = at_edge;
    current.down_since_start = 1'b0;
    current.down_since_first = 1'b0;
    sending = 1'b1;
    offered = 1'b0;
    bytes_taken = 0;
    stalled_index = -1;
    starts++;
    if (current.frame.resend) resend_starts++;
    if (!up_before) fail($sformatf("frame %0d started while port_up was low", current.frame.number));
    if (resend_started !== current.frame.resend)
      fail($sformatf("resend_started %b for frame %0d, handed over with resend %b", resend_started,
                     current.frame.number, current.frame.resend));
    if (at_edge - last_end_edge <= 8) back_to_back++;
  endfunction

  function automatic void frame_ended(input longint at_edge);
    frames_out++;
    sequence_due++;
    if (current.frame.length < 8) short_frames++;
    if (current.frame.length == 8) eight_byte_frames++;
    if (current.frame.length == 16) sixteen_byte_frames++;
    if (current.frame.length >= 1000) long_frames++;
    if (current.frame.resend) resends_out++;
    current.last_edge = at_edge;
    last_end_edge = at_edge;
    windows[current.frame.slot] = current;
    in_window[current.frame.slot] = 1'b1;
    sending = 1'b0;
  endfunction

  always @(posedge tx_clk) begin
    int          index;
    logic [7:0]  expected;
    tx_edges++;

    if (stream_reset) begin
      sending = 1'b0;
      offered = 1'b0;
      foreach (in_window[s]) in_window[s] = 1'b0;
      sequence_due = 0;
      pulses = 0;
      resend_pulses = 0;
      starts = 0;
      resend_starts = 0;
      stall_left = 0;
      drain_ready <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (release_toggle[s] != release_before[s]) slot_released(s, tx_edges);
        else if (release_lost[s] != lost_before[s] || release_started[s] != started_before[s])
          fail($sformatf("release flags of slot %0d changed without a release", s));
      end

      if (frame_started) begin
        pulses++;
        if (resend_started) resend_pulses++;
        frame_began(tx_edges);
      end else if (resend_started) begin
        fail("resend_started without frame_started");
      end

      // bytes
      if (drain_valid) begin
        if (!sending) begin
          fail("drain_valid with no frame started");
        end else begin
          index = bytes_taken;
          if (!offered) begin
            offered = 1'b1;
            current.first_edge = tx_edges;
            if (tx_edges - current.pulse_edge != FIRST_BYTE_EDGES)
              fail($sformatf("first byte of frame %0d offered %0d edges after frame_started", current.frame.number,
                             tx_edges - current.pulse_edge));
          end
          if (drain_length !== 11'(current.frame.length))
            fail($sformatf("drain_length %0d in frame %0d of %0d bytes", drain_length, current.frame.number,
                           current.frame.length));
          if (!drain_ready && index % 8 == 7) word_end_stalls++;
          if (!drain_ready && index % 8 == 0 && index >= 8) word_start_stalls++;
          if (drain_ready) begin
            expected = expected_byte(current.frame, index, sequence_due);
            if (drain_data !== expected)
              fail($sformatf("frame %0d (sequence %0d, %0d bytes): byte %0d is %h, expected %h", current.frame.number,
                             sequence_due, current.frame.length, index, drain_data, expected));
            if (drain_last !== (index == current.frame.length - 1))
              fail($sformatf("frame %0d: drain_last %b on byte %0d of %0d", current.frame.number, drain_last, index,
                             current.frame.length));
            bytes_taken++;
            bytes_out++;
            if (index == current.frame.length - 1 || drain_last === 1'b1) frame_ended(tx_edges);
          end
        end
      end else if (sending && offered) begin
        fail($sformatf("drain_valid low after byte %0d of frame %0d (%0d bytes)", bytes_taken, current.frame.number,
                       current.frame.length));
      end

      // the port level of this edge counts for every frame under way
      if (!port_up) begin
        if (sending) begin
          current.down_since_start = 1'b1;
          if (offered) current.down_since_first = 1'b1;
        end
        for (int s = 0; s < 2; s++)
          if (in_window[s]) begin
            windows[s].down_since_start = 1'b1;
            windows[s].down_since_first = 1'b1;
          end
      end

      // next ready
      if (stall_left > 0) begin
        drain_ready <= 1'b0;
        stall_left--;
      end else if (sending && bytes_taken < current.frame.length && bytes_taken != stalled_index &&
                   ((stall_word_end && bytes_taken % 8 == 7) ||
                    (stall_word_start && bytes_taken % 8 == 0 && bytes_taken >= 8))) begin
        drain_ready <= 1'b0;
        stalled_index = bytes_taken;
        stall_left = random_range(0, 2);
      end else if (ready_alternate) begin
        drain_ready <= !drain_ready;
      end else begin
        drain_ready <= chance(ready_percent);
      end
    end

    for (int s = 0; s < 2; s++) begin
      release_before[s] = release_toggle[s];
      lost_before[s] = release_lost[s];
      started_before[s] = release_started[s];
    end
    up_before = port_up;
  end

  stream_check #(.WIDTH(20), .NAME("drain")) drain_check (
    .clk(tx_clk), .source_reset(stream_reset), .sink_reset(stream_reset), .exempt(1'b0),
    .valid(drain_valid), .ready(drain_ready), .data({drain_data, drain_last, drain_length}));

  // stimulus
  task automatic tx_cycles(input int count);
    repeat (count) @(posedge tx_clk);
  endtask

  task automatic wait_drained(input string name);
    int guard = 0;
    while ((queued.size() > 0 || writing || handover_due || handed.size() > 0 || sending || in_window[0] ||
            in_window[1] || slot_busy[0] || slot_busy[1]) && guard < 4000000) begin
      tx_cycles(1);
      guard++;
    end
    if (guard >= 4000000)
      fail($sformatf("%s: frames left after %0d cycles (%0d queued, %0d handed, sending %b)", name, guard,
                     queued.size(), handed.size(), sending));
    if (pulses != starts || resend_pulses != resend_starts)
      fail($sformatf("%s: %0d frame_started and %0d resend_started pulses for %0d frames and %0d resends started",
                     name, pulses, resend_pulses, starts, resend_starts));
    $display("%s: %0d frames, %0d bytes, %0d given back unsent, %0d lost, %0d confirmed", name, frames_out, bytes_out,
             unsent, lost_sent, confirmed);
  endtask

  task automatic reset_both();
    fork
      @(posedge tx_clk) stream_reset <= 1'b1;
      @(posedge sdram_clk) sdram_reset <= 1'b1;
    join
    queued.delete();
    handed.delete();
    resets++;
    fork
      begin
        tx_cycles(random_range(16, 40));
        stream_reset <= 1'b0;
      end
      begin
        repeat (random_range(16, 40)) @(posedge sdram_clk);
        sdram_reset <= 1'b0;
      end
    join
  endtask

  task automatic sink(input int percent, input bit alternate, input bit word_end, input bit word_start);
    ready_percent = percent;
    ready_alternate = alternate;
    stall_word_end = word_end;
    stall_word_start = word_start;
  endtask

  task automatic pull_cables(input int count);
    repeat (count) begin
      tx_cycles(random_range(200, 3000));
      port_up <= 1'b0;
      tx_cycles(chance(30) ? random_range(1, 4) : random_range(5, 400));
      port_up <= 1'b1;
    end
  endtask

  initial begin
    int seed;
    int lengths[$];
    longint sent_before;
    longint unsent_before;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));

    tx_cycles(20);
    fork
      begin
        tx_cycles(2);
        stream_reset <= 1'b0;
      end
      begin
        @(posedge sdram_clk);
        sdram_reset <= 1'b0;
      end
    join
    tx_cycles(10);

    // every length up to 24 bytes three times, in random order
    for (int length = 1; length <= 24; length++) repeat (3) lengths.push_back(length);
    lengths.shuffle();
    sink(70, 1'b0, 1'b0, 1'b0);
    foreach (lengths[i]) queued.push_back(make_frame(lengths[i], chance(10)));
    wait_drained("short frames");

    // frame lengths of the drain, sink always ready
    sink(100, 1'b0, 1'b0, 1'b0);
    for (int records = 0; records <= 56; records += 8) queued.push_back(make_frame(16 + 24 * records, 1'b0));
    repeat (30) queued.push_back(make_frame(16 + 24 * random_range(0, 56), 1'b0));
    repeat (10) queued.push_back(make_frame(MAX_LENGTH, 1'b0));
    wait_drained("full rate");

    // stalls at the word boundaries
    sink(100, 1'b0, 1'b1, 1'b0);
    queue_frames(40, 9, MAX_LENGTH);
    wait_drained("stall on the last byte of a word");
    sink(100, 1'b0, 1'b0, 1'b1);
    queue_frames(40, 9, MAX_LENGTH);
    wait_drained("stall on the first byte of a word");
    sink(100, 1'b0, 1'b1, 1'b1);
    queue_frames(40, 9, MAX_LENGTH);
    wait_drained("stall on both sides of a word boundary");
    sink(80, 1'b0, 1'b1, 1'b1);
    queue_mixed(60);
    wait_drained("word boundary stalls and random ready");

    // random stalls
    sink(50, 1'b0, 1'b0, 1'b0);
    queue_mixed(60);
    wait_drained("ready 50%");
    sink(20, 1'b0, 1'b0, 1'b0);
    queue_mixed(30);
    wait_drained("ready 20%");
    sink(0, 1'b1, 1'b0, 1'b0);
    queue_mixed(40);
    wait_drained("ready alternating");

    // port down when the slots come up, frames handed over again until it returns
    sink(80, 1'b0, 1'b0, 1'b0);
    port_up <= 1'b0;
    tx_cycles(10);
    sent_before = frames_out;
    unsent_before = unsent;
    queue_mixed(4);
    tx_cycles(3000);
    if (frames_out != sent_before || unsent - unsent_before < 8)
      fail($sformatf("port down: %0d frames sent, %0d slots given back", frames_out - sent_before, unsent - unsent_before));
    port_up <= 1'b1;
    wait_drained("port down at the turn of a slot");

    // cables pulled in frames, in windows and at turns
    sink(80, 1'b0, 1'b1, 1'b0);
    fork
      queue_mixed(150);
      pull_cables(40);
    join
    wait_drained("cables pulled");

    // reset in mid-traffic, the sequence starts again from 0
    sink(70, 1'b0, 1'b0, 1'b1);
    queue_mixed(40);
    tx_cycles(random_range(3000, 20000));
    reset_both();
    tx_cycles(5);
    queue_mixed(40);
    wait_drained("after a reset");

    if (short_frames == 0 || eight_byte_frames == 0 || sixteen_byte_frames == 0 || long_frames < 10)
      fail($sformatf("lengths not covered: %0d below 8 bytes, %0d of 8, %0d of 16, %0d of 1,000 or more", short_frames,
                     eight_byte_frames, sixteen_byte_frames, long_frames));
    if (word_end_stalls < 200 || word_start_stalls < 200)
      fail($sformatf("%0d stalls on the last byte of a word and %0d on the first", word_end_stalls, word_start_stalls));
    if (back_to_back < 20) fail($sformatf("only %0d frames started right after the one before", back_to_back));
    if (unsent < 5 || lost_sent < 3 || resends_out < 10)
      fail($sformatf("%0d slots given back unsent, %0d sent frames lost, %0d resends sent", unsent, lost_sent,
                     resends_out));
    $display("coverage: %0d stalls on the last byte of a word, %0d on the first, %0d frames back to back, %0d resends sent",
             word_end_stalls, word_start_stalls, back_to_back, resends_out);
    finish("drain_port");
  end

  initial begin
    #200ms;
    fail("time-out");
    finish("drain_port");
  end

endmodule
