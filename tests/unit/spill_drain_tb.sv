`timescale 1ns / 1ps

module spill_drain_tb
  import unit_check::*;
  import preagg_pkg::*;
#(
  parameter int VARIANT = 1
);

  // 4 us of tx_clk
  localparam longint WINDOW_CYCLES = 500;

  logic                   core_clk = 1'b0;
  logic                   core_reset = 1'b1;
  logic                   victim_valid = 1'b0;
  logic                   victim_ready;
  victim_t                victim = '0;
  logic                   flush_start = 1'b0;
  logic                   flush_done;
  logic [15:0]            epoch = 16'd7;
  logic [31:0]            partials_spilled;
  logic [31:0]            partials_drained;
  logic [31:0]            drain_frames;
  logic [31:0]            drain_resends;
  logic [31:0]            ring_peak_blocks;

  logic                   sdram_clk = 1'b0;
  logic                   core_sdram_reset = 1'b1;
  logic                   mem_write_valid;
  logic                   mem_write_ready = 1'b0;
  logic [23:0]            mem_write_address;
  logic [63:0]            mem_write_data;
  logic                   mem_write_last;
  logic                   mem_read_valid;
  logic                   mem_read_ready = 1'b0;
  logic [23:0]            mem_read_address;
  logic                   mem_read_data_valid = 1'b0;
  logic [63:0]            mem_read_data = '0;
  logic                   mem_read_data_last = 1'b0;
  logic [PORTS-1:0]       port_up = '1;
  logic [PORTS-1:0]       port_paused = '0;

  logic                   tx_clk = 1'b0;
  logic                   core_tx_reset = 1'b1;
  logic [PORTS-1:0]       port_up_tx = '1;
  logic [PORTS-1:0]       drain_valid;
  logic [PORTS-1:0]       drain_ready = '0;
  logic [PORTS-1:0][7:0]  drain_data;
  logic [PORTS-1:0]       drain_last;
  logic [PORTS-1:0][10:0] drain_length;

  spill_drain #(.VARIANT(VARIANT)) dut (.*);

  initial forever #5.333 core_clk = ~core_clk;
  initial forever #4.0 sdram_clk = ~sdram_clk;
  initial begin
    #1.7;
    forever #4.0004 tx_clk = ~tx_clk;
  end

  // bench state of one reset generation
  int     generation = 1;
  int     flushes_started = 0;
  int     flushes_done = 0;
  longint victims_in = 0;

  typedef struct packed {
    logic [15:0] flush;
    logic [3:0]  partition;
    partial_t    record;
  } record_key_t;

  typedef struct packed {
    logic [15:0] flush;
    logic [3:0]  partition;
    logic [31:0] offset;
  } offset_key_t;

  typedef struct packed {
    logic [15:0] flush;
    logic [3:0]  partition;
    logic [31:0] offset;
    logic        end_of_run;
  } frame_id_t;

  int          expected[record_key_t];
  partial_t    delivered[offset_key_t];
  frame_id_t   delivered_by[offset_key_t];
  longint      run_total[offset_key_t];
  longint      frame_digest[frame_id_t];
  int          frame_port[frame_id_t];
  int          markers[int][PORTS];
  longint      frames_seen = 0;
  longint      resends_seen = 0;
  longint      first_records = 0;
  longint      sequence_next[PORTS];
  bit          marker_done[PORTS];

  // core_clk: victims in, flush pulses
  victim_t victim_queue[$];
  int      victim_percent = 80;
  longint  core_edges = 0;
  bit      flush_request = 1'b0;
  bit      flush_seen_done = 1'b0;

  always @(posedge core_clk) begin
    bit      pending;
    partial_t record;
    core_edges++;
    if (core_reset) begin
      victim_valid <= 1'b0;
      flush_start <= 1'b0;
    end else begin
      if (victim_valid && victim_ready) begin
        record.key = hash_inverse(victim.hash);
        record.count = victim.count;
        record.acc0 = victim.acc0;
        record.acc1 = victim.acc1;
        expected[{16'(flushes_started), victim.hash[3:0], record}]++;
        victims_in++;
      end
      if (flush_done === 1'b1 && flushes_started > flushes_done) begin
        flushes_done++;
        flush_seen_done = 1'b1;
      end

      pending = victim_valid && !victim_ready;
      flush_start <= 1'b0;
      if (!pending) begin
        victim_valid <= 1'b0;
        if (flush_request) begin
          flush_request = 1'b0;
          flush_start <= 1'b1;
          flushes_started++;
        end else if (victim_queue.size() > 0 && chance(victim_percent)) begin
          victim_valid <= 1'b1;
          victim <= victim_queue.pop_front();
        end
      end
    end
  end

  stream_check #(.WIDTH(192), .NAME("victim")) victim_check (
    .clk(core_clk), .source_reset(core_reset), .sink_reset(core_reset), .exempt(1'b0),
    .valid(victim_valid), .ready(victim_ready), .data(victim));

  // sdram_clk: block memory with random stalls and read latency
  logic [63:0] memory[logic [23:0]];
  bit          block_written[logic [23:0]];
  bit          block_unread[logic [23:0]];
  bit          block_read[logic [23:0]];
  int          write_beat = 0;
  logic [23:0] write_base;
  int          write_ready_percent = 80;
  int          read_ready_percent = 70;
  int          latency_low = 6;
  int          latency_high = 60;
  int          read_gap_percent = 0;
  longint      sdram_edges = 0;
  longint      blocks_written = 0;
  longint      blocks_read = 0;
  longint      blocks_read_again = 0;
  bit          resends_expected = 1'b0;

  typedef struct {
    logic [23:0] address;
    longint      due;
  } read_t;

  read_t reads[$];
  int    read_beat = 0;

  function automatic void check_block(input logic [23:0] base);
    logic [31:0] key;
    logic [31:0] count;
    for (int i = 0; i < BLOCK_PARTIALS; i++) begin
      key = memory[base + 24'(3 * i)][63:32];
      count = memory[base + 24'(3 * i)][31:0];
      if (count != 0 && hash_forward(key)[3:0] != base[23:20])
        fail($sformatf("block %h holds key %h of partition %0d", base, key, hash_forward(key)[3:0]));
    end
  endfunction

  always @(posedge sdram_clk) begin
    logic [23:0] address;
    sdram_edges++;
    if (core_sdram_reset) begin
      // an unfinished block write is abandoned, reads in flight return nothing
      write_beat = 0;
      reads.delete();
      read_beat = 0;
      block_written.delete();
      block_unread.delete();
      block_read.delete();
      mem_read_data_valid <= 1'b0;
      mem_read_data_last <= 1'b0;
      mem_write_ready <= 1'b0;
      mem_read_ready <= 1'b0;
    end else begin
      if (mem_write_valid && mem_write_ready) begin
        if (write_beat == 0) begin
          if (mem_write_address[4:0] != 0) fail($sformatf("block write to %h not aligned", mem_write_address));
          write_base = {mem_write_address[23:5], 5'd0};
          if (block_unread.exists(write_base)) fail($sformatf("block %h written again before it was read", write_base));
        end
        memory[write_base + 24'(write_beat)] = mem_write_data;
        if (mem_write_last !== (write_beat == BLOCK_WORDS - 1))
          fail($sformatf("mem_write_last %b on beat %0d of a block", mem_write_last, write_beat));
        write_beat++;
        if (write_beat == BLOCK_WORDS) begin
          write_beat = 0;
          check_block(write_base);
          block_written[write_base] = 1'b1;
          block_unread[write_base] = 1'b1;
          block_read.delete(write_base);
          blocks_written++;
        end
      end

      if (mem_read_valid && mem_read_ready) begin
        address = mem_read_address;
        if (address[4:0] != 0) fail($sformatf("block read from %h not aligned", address));
        if (!block_written.exists({address[23:5], 5'd0}))
          fail($sformatf("block read from %h, which was never written", address));
        else if (write_beat != 0 && write_base == {address[23:5], 5'd0})
          fail($sformatf("block read from %h while it is being written", address));
        block_unread.delete({address[23:5], 5'd0});
        if (block_read.exists({address[23:5], 5'd0})) blocks_read_again++;
        block_read[{address[23:5], 5'd0}] = 1'b1;
        reads.push_back('{{address[23:5], 5'd0}, sdram_edges + random_range(latency_low, latency_high)});
        blocks_read++;
      end

      mem_read_data_valid <= 1'b0;
      mem_read_data_last <= 1'b0;
      if (reads.size() > 0 && reads[0].due <= sdram_edges && !(read_beat > 0 && chance(read_gap_percent))) begin
        address = reads[0].address + 24'(read_beat);
        mem_read_data_valid <= 1'b1;
        mem_read_data <= memory.exists(address) ? memory[address] : 64'hDEAD_BEEF_DEAD_BEEF;
        mem_read_data_last <= read_beat == BLOCK_WORDS - 1;
        read_beat++;
        if (read_beat == BLOCK_WORDS) begin
          read_beat = 0;
          void'(reads.pop_front());
        end
      end
      mem_write_ready <= chance(write_ready_percent);
      mem_read_ready <= chance(read_ready_percent);
    end
  end

  stream_check #(.WIDTH(65), .NAME("mem_write")) write_check (
    .clk(sdram_clk), .source_reset(core_sdram_reset), .sink_reset(core_sdram_reset), .exempt(1'b0),
    .valid(mem_write_valid), .ready(mem_write_ready), .data({mem_write_data, mem_write_last}));

  stream_check #(.WIDTH(24), .NAME("mem_read")) read_check (
    .clk(sdram_clk), .source_reset(core_sdram_reset), .sink_reset(core_sdram_reset), .exempt(1'b0),
    .valid(mem_read_valid), .ready(mem_read_ready), .data(mem_read_address));

  // port levels, each domain takes its own copy
  logic [PORTS-1:0] up_level = '1;
  logic [PORTS-1:0] paused_level = '0;

  always @(posedge sdram_clk) begin
    port_up <= up_level;
    port_paused <= paused_level;
  end

  // tx_clk: frames from the four ports, judged lost when the port was down
  // between their first byte and the end of the confirmation window
  typedef struct {
    int          port;
    longint      start_edge;
    longint      end_edge;
    logic [7:0]  bytes[$];
  } frame_t;

  frame_t      pending_frames[$];
  logic [7:0]  frame_bytes[PORTS][$];
  longint      frame_start[PORTS];
  logic [10:0] frame_length[PORTS];
  bit          in_frame[PORTS];
  longint      down_from[PORTS][$];
  longint      down_to[PORTS][$];
  longint      paused_since[PORTS];
  int          late_offers[PORTS];
  logic [PORTS-1:0] valid_before = '0;
  longint      tx_edges = 0;
  int          drain_percent = 80;

  function automatic logic [31:0] field32(input frame_t frame, input int at);
    return {frame.bytes[at], frame.bytes[at + 1], frame.bytes[at + 2], frame.bytes[at + 3]};
  endfunction

  function automatic logic [63:0] field64(input frame_t frame, input int at);
    return {field32(frame, at), field32(frame, at + 4)};
  endfunction

  // header and records, checked when the frame ends
  function automatic void frame_ended(input frame_t frame);
    logic [31:0] sequence_count;
    logic [15:0] frame_epoch;
    logic [7:0]  flags;
    logic [7:0]  partition;
    int          records;
    logic [15:0] flush;
    logic [31:0] offset;
    frame_id_t   id;
    longint      digest;
    partial_t    record;

    frames_seen++;
    if (frame.bytes.size() < 16) begin
      fail($sformatf("port %0d: frame of %0d bytes", frame.port, frame.bytes.size()));
      return;
    end
    sequence_count = field32(frame, 0);
    frame_epoch = {frame.bytes[4], frame.bytes[5]};
    flags = frame.bytes[6];
    partition = frame.bytes[7];
    records = {frame.bytes[8], frame.bytes[9]};
    flush = {frame.bytes[10], frame.bytes[11]};
    offset = field32(frame, 12);

    if (sequence_count != 32'(sequence_next[frame.port]))
      fail($sformatf("port %0d: sequence %0d where %0d was due", frame.port, sequence_count, sequence_next[frame.port]));
    sequence_next[frame.port] = sequence_count + 1;
    if (frame_epoch != epoch) fail($sformatf("port %0d: epoch %0d in a frame of epoch %0d", frame.port, frame_epoch, epoch));
    if (flags[5:2] != 0 || flags[1:0] != 2'(VARIANT))
      fail($sformatf("port %0d: flags %h for variant %0d", frame.port, flags, VARIANT));
    if (partition[7:4] != 0) fail($sformatf("port %0d: partition byte %h", frame.port, partition));
    if (records > DRAIN_RECORDS || frame.bytes.size() != 16 + 24 * records) begin
      fail($sformatf("port %0d: %0d records in %0d bytes", frame.port, records, frame.bytes.size()));
      return;
    end
    if (int'(flush) > flushes_started || int'(flush) < flushes_done - 1)
      fail($sformatf("port %0d: flush number %0d while %0d flushes started and %0d done", frame.port, flush,
                     flushes_started, flushes_done));

    if (flags[6]) begin
      if (records != 0 || partition != 0 || offset != 0)
        fail($sformatf("port %0d: marker with %0d records, partition %0d, offset %0d", frame.port, records, partition,
                       offset));
      markers[int'(flush)][frame.port]++;
      return;
    end
    if (markers.exists(int'(flush)) && markers[int'(flush)][frame.port] > 0)
      fail($sformatf("port %0d: frame of flush %0d after its marker", frame.port, flush));
    if (int'(flush) == flushes_started && !flush_request && (records != DRAIN_RECORDS || flags[7]))
      fail($sformatf("port %0d: frame of %0d records (end of run %b) outside a flush", frame.port, records, flags[7]));

    digest = records;
    for (int i = 4; i < frame.bytes.size(); i++) digest = digest * 1_000_003 + frame.bytes[i];
    id = {flush, partition[3:0], offset, flags[7]};
    if (frame_digest.exists(id)) begin
      resends_seen++;
      if (frame_digest[id] != digest)
        fail($sformatf("port %0d: frame sent again with other contents (partition %0d, offset %0d)", frame.port,
                       partition, offset));
      if (frame_port[id] == frame.port)
        fail($sformatf("port %0d: frame sent again on the port that lost it (partition %0d, offset %0d)", frame.port,
                       partition, offset));
      frame_port[id] = frame.port;
    end else begin
      frame_digest[id] = digest;
      frame_port[id] = frame.port;
      first_records += records;
    end

    for (int j = 0; j < records; j++) begin
      record.key = field32(frame, 16 + 24 * j);
      record.count = field32(frame, 20 + 24 * j);
      record.acc0 = field64(frame, 24 + 24 * j);
      record.acc1 = field64(frame, 32 + 24 * j);
      if (record.count == 0) fail($sformatf("port %0d: empty slot sent as a record", frame.port));
      if (record.acc1[63:56] != 8'(generation))
        fail($sformatf("port %0d: record %h from before a reset", frame.port, record));
      if (hash_forward(record.key)[3:0] != partition[3:0])
        fail($sformatf("port %0d: key %h in a frame of partition %0d", frame.port, record.key, partition));
    end
  endfunction

  // a frame that survived its window reaches the host
  function automatic void deliver(input frame_t frame);
    logic [15:0] flush;
    logic [3:0]  partition;
    logic [31:0] offset;
    int          records;
    offset_key_t key;
    frame_id_t   id;
    partial_t    record;

    if (frame.bytes.size() < 16 || frame.bytes[6][6]) return;
    partition = frame.bytes[7][3:0];
    records = {frame.bytes[8], frame.bytes[9]};
    flush = {frame.bytes[10], frame.bytes[11]};
    offset = field32(frame, 12);
    if (frame.bytes.size() != 16 + 24 * records) return;
    id = {flush, partition, offset, frame.bytes[6][7]};
    for (int j = 0; j < records; j++) begin
      record.key = field32(frame, 16 + 24 * j);
      record.count = field32(frame, 20 + 24 * j);
      record.acc0 = field64(frame, 24 + 24 * j);
      record.acc1 = field64(frame, 32 + 24 * j);
      key = {flush, partition, offset + 32'(j)};
      if (delivered.exists(key) && delivered_by[key] != id)
        fail($sformatf("partition %0d offset %0d carried by two different frames", partition, offset + 32'(j)));
      delivered[key] = record;
      delivered_by[key] = id;
    end
    if (frame.bytes[6][7]) begin
      key = {flush, partition, 32'd0};
      if (run_total.exists(key) && run_total[key] != offset + 32'(records))
        fail($sformatf("partition %0d: two end-of-run totals %0d and %0d", partition, run_total[key], offset + records));
      run_total[key] = offset + 32'(records);
    end
  endfunction

  function automatic bit was_down(input int port, input longint from, input longint to);
    foreach (down_from[port][i])
      if (down_from[port][i] <= to && (down_to[port][i] < 0 || down_to[port][i] >= from)) return 1'b1;
    return 1'b0;
  endfunction

  always @(posedge tx_clk) begin
    frame_t frame;
    tx_edges++;
    port_up_tx <= up_level;

    for (int p = 0; p < PORTS; p++) begin
      if (!port_up_tx[p] && (down_from[p].size() == 0 || down_to[p][$] >= 0)) begin
        down_from[p].push_back(tx_edges);
        down_to[p].push_back(-1);
      end else if (port_up_tx[p] && down_from[p].size() > 0 && down_to[p][$] < 0) begin
        down_to[p][$] = tx_edges;
      end
    end

    if (core_tx_reset) begin
      foreach (in_frame[p]) begin
        in_frame[p] = 1'b0;
        frame_bytes[p].delete();
      end
      pending_frames.delete();
      drain_ready <= '0;
      valid_before = '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        // a frame once started never waits for its bytes
        if (in_frame[p] && drain_valid[p] !== 1'b1) fail($sformatf("port %0d: drain_valid dropped inside a frame", p));
        // one frame filled before the pause may follow the one on the wire
        if (drain_valid[p] && !valid_before[p] && !in_frame[p] && paused_since[p] >= 0 &&
            tx_edges - paused_since[p] > 700) begin
          if (late_offers[p] > 0) late_offers[p]--;
          else fail($sformatf("port %0d: frame offered %0d cycles into a pause", p, tx_edges - paused_since[p]));
        end
        if (drain_valid[p] && drain_ready[p]) begin
          if (!in_frame[p]) begin
            in_frame[p] = 1'b1;
            frame_start[p] = tx_edges;
            frame_length[p] = drain_length[p];
          end else if (drain_length[p] != frame_length[p]) begin
            fail($sformatf("port %0d: drain_length changed inside a frame", p));
          end
          frame_bytes[p].push_back(drain_data[p]);
          if (drain_last[p]) begin
            if (frame_bytes[p].size() != int'(frame_length[p]))
              fail($sformatf("port %0d: frame of %0d bytes with drain_length %0d", p, frame_bytes[p].size(),
                             frame_length[p]));
            frame.port = p;
            frame.start_edge = frame_start[p];
            frame.end_edge = tx_edges;
            frame.bytes = frame_bytes[p];
            frame_ended(frame);
            last_end_port = p;
            pending_frames.push_back(frame);
            frame_bytes[p].delete();
            in_frame[p] = 1'b0;
          end
        end
      end
      valid_before = drain_valid;

      while (pending_frames.size() > 0 && pending_frames[0].end_edge + WINDOW_CYCLES + 4 < tx_edges) begin
        frame = pending_frames.pop_front();
        if (!was_down(frame.port, frame.start_edge, frame.end_edge + WINDOW_CYCLES)) deliver(frame);
      end

      // the MAC holds a frame that has not started while its port is paused
      for (int p = 0; p < PORTS; p++)
        drain_ready[p] <= (in_frame[p] || !paused_level[p]) && chance(drain_percent);
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : drain_checks
    stream_check #(.WIDTH(20), .NAME($sformatf("drain[%0d]", p))) drain_check (
      .clk(tx_clk), .source_reset(core_tx_reset), .sink_reset(core_tx_reset), .exempt(1'b0),
      .valid(drain_valid[p]), .ready(drain_ready[p]), .data({drain_data[p], drain_last[p], drain_length[p]}));
  end

  // stimulus
  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic tx_cycles(input int count);
    repeat (count) @(posedge tx_clk);
  endtask

  task automatic push_victims(input int count, input int hot_partition, input int hot_percent);
    victim_t value;
    repeat (count) begin
      value.hash = {28'($urandom), chance(hot_percent) ? 4'(hot_partition) : 4'($urandom)};
      value.count = chance(20) ? 32'hFFFF_FFFF : 32'(random_range(1, 1000));
      value.acc0 = {$urandom, $urandom};
      value.acc1 = {8'(generation), 24'($urandom), $urandom};
      victim_queue.push_back(value);
    end
  endtask

  task automatic wait_victims();
    int guard = 0;
    while ((victim_queue.size() > 0 || victim_valid) && guard < 1000000) begin
      core_cycles(1);
      guard++;
    end
    if (guard >= 1000000) fail("victims not taken");
  endtask

  // a frame's window must pass before the host has it
  task automatic settle_frames(input int quiet_cycles);
    int quiet = 0;
    longint seen;
    seen = frames_seen;
    while (quiet < quiet_cycles) begin
      tx_cycles(1);
      if (frames_seen != seen || drain_valid != 0) begin
        quiet = 0;
        seen = frames_seen;
      end else begin
        quiet++;
      end
    end
  endtask

  task automatic flush_and_check(input string name, input int gap);
    int guard = 0;
    int flush;
    partial_t record;
    offset_key_t key;
    record_key_t wanted;
    longint total;
    int missing = 0;

    wait_victims();
    core_cycles(gap);
    flush = flushes_started;
    flush_seen_done = 1'b0;
    flush_request = 1'b1;
    while (!flush_seen_done && guard < 2000000) begin
      core_cycles(1);
      guard++;
    end
    if (!flush_seen_done) begin
      fail($sformatf("%s: flush_done never came", name));
      return;
    end
    settle_frames(int'(WINDOW_CYCLES) + 800);

    // the run of every partition, whole and exactly once
    for (int q = 0; q < PARTITIONS; q++) begin
      key = {16'(flush), 4'(q), 32'd0};
      if (!run_total.exists(key)) begin
        fail($sformatf("%s: no end-of-run frame for partition %0d", name, q));
        continue;
      end
      total = run_total[key];
      for (longint offset = 0; offset < total; offset++) begin
        key = {16'(flush), 4'(q), 32'(offset)};
        if (!delivered.exists(key)) begin
          if (missing < 3) fail($sformatf("%s: partition %0d offset %0d never delivered", name, q, offset));
          missing++;
          continue;
        end
        wanted = {16'(flush), 4'(q), delivered[key]};
        if (!expected.exists(wanted)) begin
          fail($sformatf("%s: partition %0d offset %0d holds %h, which no victim of the run gave", name, q, offset,
                         delivered[key]));
        end else begin
          expected[wanted]--;
          if (expected[wanted] == 0) expected.delete(wanted);
        end
      end
    end
    foreach (expected[wanted])
      if (int'(wanted.flush) == flush) begin
        if (missing < 3)
          fail($sformatf("%s: partial %h of partition %0d never drained", name, wanted.record, wanted.partition));
        missing++;
      end
    foreach (delivered[key])
      if (int'(key.flush) == flush && (!run_total.exists({key.flush, key.partition, 32'd0}) ||
                                       key.offset >= run_total[{key.flush, key.partition, 32'd0}]))
        fail($sformatf("%s: partition %0d offset %0d beyond the end of its run", name, key.partition, key.offset));

    if (victims_in > 0 && (blocks_written == 0 || blocks_read == 0))
      fail($sformatf("%s: %0d blocks written and %0d read for %0d partials", name, blocks_written, blocks_read,
                     victims_in));

    // only a frame rebuilt after a lost send may read its blocks again
    if (block_unread.size() != 0) fail($sformatf("%s: %0d blocks never read", name, block_unread.size()));
    if (blocks_read_again != 0 && !resends_expected)
      fail($sformatf("%s: %0d block reads of a block already read", name, blocks_read_again));

    for (int p = 0; p < PORTS; p++) begin
      int count;
      count = markers.exists(flush) ? markers[flush][p] : 0;
      if (up_level[p] && count != 1) fail($sformatf("%s: port %0d sent %0d markers", name, p, count));
    end

    // counters, after the crossing into core_clk
    core_cycles(20);
    if (partials_spilled != 32'(victims_in))
      fail($sformatf("%s: partials_spilled %0d, %0d victims", name, partials_spilled, victims_in));
    if (partials_drained != 32'(first_records))
      fail($sformatf("%s: partials_drained %0d, %0d records sent first", name, partials_drained, first_records));
    if (drain_frames != 32'(frames_seen))
      fail($sformatf("%s: drain_frames %0d, %0d frames seen", name, drain_frames, frames_seen));
    if (drain_resends != 32'(resends_seen))
      fail($sformatf("%s: drain_resends %0d, %0d resends seen", name, drain_resends, resends_seen));
    $display("%s: flush %0d, %0d victims, %0d frames, %0d resends, %0d blocks written, %0d read again, ring peak %0d",
             name, flush, victims_in, frames_seen, resends_seen, blocks_written, blocks_read_again, ring_peak_blocks);
    blocks_read_again = 0;
    resends_expected = 1'b0;
  endtask

  // the three resets of the core group together
  task automatic core_reset_now();
    fork
      @(posedge core_clk) core_reset <= 1'b1;
      @(posedge sdram_clk) core_sdram_reset <= 1'b1;
      @(posedge tx_clk) core_tx_reset <= 1'b1;
    join
    victim_queue.delete();
    flush_request = 1'b0;
    core_cycles(2);
    epoch <= epoch + 1;
    generation++;
    flushes_started = 0;
    flushes_done = 0;
    victims_in = 0;
    expected.delete();
    delivered.delete();
    delivered_by.delete();
    run_total.delete();
    frame_digest.delete();
    frame_port.delete();
    markers.delete();
    frames_seen = 0;
    resends_seen = 0;
    first_records = 0;
    foreach (sequence_next[p]) sequence_next[p] = 0;
    core_cycles(24);
    fork
      @(posedge core_clk) core_reset <= 1'b0;
      @(posedge sdram_clk) core_sdram_reset <= 1'b0;
      @(posedge tx_clk) core_tx_reset <= 1'b0;
    join
  endtask

  // pull the cable of a port inside the confirmation window of its last frame
  int last_end_port = -1;

  task automatic pull_cable_after_frame(input int delay, input int down_cycles);
    longint seen;
    int     port;
    int     guard = 0;
    seen = frames_seen;
    while (frames_seen == seen && guard < 200000) begin
      tx_cycles(1);
      guard++;
    end
    if (frames_seen == seen) begin
      fail("no frame ended before the cable pull");
      return;
    end
    port = last_end_port;
    tx_cycles(delay);
    up_level[port] = 1'b0;
    tx_cycles(down_cycles);
    up_level[port] = 1'b1;
  endtask

  // pull the cable of a port while it sends a frame
  task automatic pull_cable_mid_frame(input int down_cycles);
    int port = -1;
    int guard = 0;
    while (port < 0 && guard < 200000) begin
      tx_cycles(1);
      guard++;
      for (int p = 0; p < PORTS; p++)
        if (port < 0 && in_frame[p] && frame_bytes[p].size() > 100) port = p;
    end
    if (port < 0) begin
      fail("no frame in progress to cut");
      return;
    end
    up_level[port] = 1'b0;
    tx_cycles(down_cycles);
    up_level[port] = 1'b1;
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    foreach (paused_since[p]) paused_since[p] = -1;

    core_reset_now();
    core_cycles(10);

    // an empty run: one end-of-run frame per partition and the markers
    flush_and_check("empty run", 0);

    // skewed victims, partial frames only at the flush
    push_victims(1500, 3, 50);
    flush_and_check("skewed", 0);
    push_victims(700, 11, 10);
    flush_and_check("spread", 30);

    // a lone victim still inside the inverse hash when the flush starts
    for (int gap = 0; gap < 4; gap++) begin
      push_victims(1, gap, 100);
      flush_and_check($sformatf("lone victim, gap %0d", gap), gap);
    end

    // slow memory with gaps inside read bursts
    latency_low = 40;
    latency_high = 200;
    write_ready_percent = 30;
    read_ready_percent = 30;
    read_gap_percent = 10;
    push_victims(1200, 7, 60);
    flush_and_check("slow memory", 5);
    latency_low = 6;
    latency_high = 60;
    write_ready_percent = 80;
    read_ready_percent = 70;
    read_gap_percent = 0;

    // a paused port is left alone while the others drain
    paused_level[1] = 1'b1;
    paused_since[1] = tx_edges;
    late_offers[1] = in_frame[1] ? 1 : 0;
    push_victims(1500, 0, 0);
    wait_victims();
    tx_cycles(20000);
    paused_level[1] = 1'b0;
    paused_since[1] = -1;
    flush_and_check("port paused", 10);

    // cables pulled while frames are on the wire
    resends_expected = 1'b1;
    push_victims(2500, 5, 30);
    fork
      wait_victims();
      begin
        pull_cable_mid_frame(300);
        tx_cycles(3000);
        pull_cable_mid_frame(2000);
        tx_cycles(3000);
        pull_cable_after_frame(250, 400);
        tx_cycles(3000);
        pull_cable_after_frame(470, 200);
      end
    join
    flush_and_check("cable pulled", 10);
    if (resends_seen == 0) fail("no frame was sent again after a pulled cable");

    // a core reset in mid-traffic, then a clean run under the new epoch
    push_victims(2000, 9, 20);
    core_cycles(random_range(2000, 20000));
    core_reset_now();
    core_cycles(10);
    push_victims(900, 9, 20);
    flush_and_check("after a core reset", 0);

    finish("spill_drain");
  end

  initial begin
    #100ms;
    fail("time-out");
    finish("spill_drain");
  end

endmodule
