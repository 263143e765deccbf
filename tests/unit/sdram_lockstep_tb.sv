`timescale 1ns / 1ps

module sdram_lockstep_tb
  import unit_check::*;
#(
  parameter real CHANNEL1_DELAY = 4.75
);

  // Channel 0 has the board delay of the top-level testbench. The read window
  // of a word opens 25.4 ns + delay after the READ edge at the pins and closes
  // 5.1 ns later, and five clocks of command pipeline come before that edge.
  localparam real CHANNEL0_DELAY = 4.75;
  localparam int CAPTURE_0 = 5 + int'($ceil((25.4 + CHANNEL0_DELAY) / 8.0));
  localparam int CAPTURE_1 = 5 + int'($ceil((25.4 + CHANNEL1_DELAY) / 8.0));

  // refresh gap of the budget, 220 us for calibration
  localparam int REFRESH_GAP_LIMIT = 975;
  localparam longint CALIBRATION_LIMIT = 27_500;

  localparam int READ_WAIT_LIMIT = 1_500;
  localparam int BLOCK_WORDS = 24;
  localparam int SMALL_SET = 16;

  // Saturated write streams. The budget loses nothing between blocks of
  // different banks and 7 clocks when a block meets the bank of the one before
  // it, and refresh takes 1.5% of the bus: 98.5% for consecutive slots and
  // 24 / (24 + 7/4) x 0.985 = 91.8% for random banks. The 50/50 mix of random
  // write banks and consecutive read slots is the budget's own 93%. Each bound
  // is the figure less one point.
  localparam real WRITE_STREAM_BUDGET = 98.5;
  localparam real RANDOM_WRITE_BUDGET = 91.8;
  localparam real MIX_BUDGET = 93.0;
  localparam int EFFICIENCY_WINDOW = 20_000;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        core_reset = 1'b1;

  logic        mem_write_valid = 1'b0;
  logic        mem_write_ready;
  logic [23:0] mem_write_address = '0;
  logic [63:0] mem_write_data = '0;
  logic        mem_write_last = 1'b0;
  logic        mem_read_valid = 1'b0;
  logic        mem_read_ready;
  logic [23:0] mem_read_address = '0;
  logic        mem_read_data_valid;
  logic [63:0] mem_read_data;
  logic        mem_read_data_last;

  logic        running;
  logic        calibrated;
  logic [9:0]  calibration;

  logic        sdram0_clk, sdram0_cke, sdram0_cs_n, sdram0_ras_n, sdram0_cas_n, sdram0_we_n;
  logic [1:0]  sdram0_ba;
  logic [12:0] sdram0_a;
  wire  [31:0] sdram0_dq;
  logic [3:0]  sdram0_dqm;
  logic        sdram1_clk, sdram1_cke, sdram1_cs_n, sdram1_ras_n, sdram1_cas_n, sdram1_we_n;
  logic [1:0]  sdram1_ba;
  logic [12:0] sdram1_a;
  wire  [31:0] sdram1_dq;
  logic [3:0]  sdram1_dqm;

  sdram_lockstep dut (.*);

  sdram_model #(.NAME("sdram0"), .CHANNEL(0), .BOARD_DELAY(CHANNEL0_DELAY)) sdram0 (
    .clk(sdram0_clk), .cke(sdram0_cke), .cs_n(sdram0_cs_n), .ras_n(sdram0_ras_n), .cas_n(sdram0_cas_n),
    .we_n(sdram0_we_n), .ba(sdram0_ba), .a(sdram0_a), .dq(sdram0_dq), .dqm(sdram0_dqm)
  );

  sdram_model #(.NAME("sdram1"), .CHANNEL(1), .BOARD_DELAY(CHANNEL1_DELAY)) sdram1 (
    .clk(sdram1_clk), .cke(sdram1_cke), .cs_n(sdram1_cs_n), .ras_n(sdram1_ras_n), .cas_n(sdram1_cas_n),
    .we_n(sdram1_we_n), .ba(sdram1_ba), .a(sdram1_a), .dq(sdram1_dq), .dqm(sdram1_dqm)
  );

  stream_check #(.WIDTH(89), .NAME("write")) write_check (
    .clk(clk), .source_reset(reset || core_reset), .sink_reset(reset || core_reset), .exempt(1'b0),
    .valid(mem_write_valid), .ready(mem_write_ready), .data({mem_write_address, mem_write_data, mem_write_last})
  );

  stream_check #(.WIDTH(24), .NAME("read request")) read_check (
    .clk(clk), .source_reset(reset || core_reset), .sink_reset(reset || core_reset), .exempt(1'b0),
    .valid(mem_read_valid), .ready(mem_read_ready), .data(mem_read_address)
  );

  always #4 clk = !clk;

  // model address of a word: bank, row, column
  function automatic logic [23:0] model_address(input logic [23:0] address);
    return {address[6:5], address[23:20], address[19:11], address[10:7], address[4:0]};
  endfunction

  // traffic settings, changed by the sequence
  int          write_percent = 0;
  int          read_percent = 0;
  int          gap_percent = 0;
  int          write_mode = 0;
  int          read_mode = 0;
  logic [18:0] small_set [SMALL_SET];
  logic [18:0] pool_base = '0;
  int          pool_size = 512;
  int          write_next_slot = 0;
  int          read_next_slot = 0;

  // reference, per block address [23:5]
  typedef struct packed {
    int     id;
    longint stamp;
  } write_record_t;

  typedef struct packed {
    logic [18:0] block;
    longint      stamp;
    longint      cycle;
  } read_record_t;

  logic [63:0]   content [int];
  int            settled [logic [18:0]][$];
  write_record_t landing [logic [18:0]][$];
  read_record_t  reads [$];
  int            write_count = 0;

  longint      cycle = 0;
  int          current_id = -1;
  logic [18:0] current_block;
  longint      current_stamp;
  int          current_beat = 0;

  int          return_beat = 0;
  int          candidates [$];
  bit          return_bad = 1'b0;

  // statistics
  longint      reads_checked = 0;
  longint      words_checked = 0;
  longint      blocks_written = 0;
  int          core_resets = 0;
  int          reads_dropped = 0;
  int          uncertain_writes = 0;

  function automatic bit written(input logic [18:0] block);
    return settled.exists(block) && settled[block].size() > 0;
  endfunction

  function automatic logic [18:0] pool_block(input int slot);
    return pool_base + 19'(slot);
  endfunction

  function automatic logic [18:0] pick_write_block();
    logic [18:0] block;
    case (write_mode)
      0: block = small_set[$urandom % SMALL_SET];
      1: begin
        block = pool_block(write_next_slot);
        write_next_slot = (write_next_slot + 1) % pool_size;
      end
      default: block = pool_block(int'($urandom % pool_size));
    endcase
    return block;
  endfunction

  // a read goes only to a block whose contents the reference holds
  function automatic bit pick_read_block(output logic [18:0] block);
    if (read_mode == 0) begin
      block = small_set[$urandom % SMALL_SET];
    end else if (read_mode == 1) begin
      if (read_next_slot >= SMALL_SET) return 1'b0;
      block = small_set[read_next_slot];
      read_next_slot++;
    end else begin
      block = pool_block(read_next_slot);
      if (!written(block) && !landing.exists(block)) return 1'b0;
      read_next_slot = (read_next_slot + 1) % pool_size;
    end
    return written(block) || (landing.exists(block) && landing[block].size() > 0);
  endfunction

  // write source
  int          write_beat = 0;
  bit          write_in_block = 1'b0;
  logic [18:0] write_block;

  always @(posedge clk) begin
    bit taken;
    taken = mem_write_valid && mem_write_ready;
    if (reset || core_reset) begin
      mem_write_valid <= 1'b0;
      write_in_block = 1'b0;
      write_beat = 0;
    end else begin
      if (taken) begin
        write_beat++;
        if (write_beat == BLOCK_WORDS) begin
          write_in_block = 1'b0;
          write_beat = 0;
        end
      end
      if (!mem_write_valid || taken) begin
        if (!write_in_block && write_percent > 0 && chance(write_percent)) begin
          write_in_block = 1'b1;
          write_block = pick_write_block();
        end
        if (write_in_block && !(gap_percent > 0 && chance(gap_percent))) begin
          mem_write_valid <= 1'b1;
          mem_write_address <= {write_block, 5'(write_beat)};
          mem_write_data <= {$urandom, $urandom};
          mem_write_last <= write_beat == BLOCK_WORDS - 1;
        end else begin
          mem_write_valid <= 1'b0;
        end
      end
    end
  end

  // read request source
  always @(posedge clk) begin
    logic [18:0] block;
    if (reset || core_reset) begin
      mem_read_valid <= 1'b0;
    end else if (!mem_read_valid || mem_read_ready) begin
      if (read_percent > 0 && chance(read_percent) && pick_read_block(block)) begin
        mem_read_valid <= 1'b1;
        mem_read_address <= {block, 5'd0};
      end else begin
        mem_read_valid <= 1'b0;
      end
    end
  end

  task automatic forget_all();
    settled.delete();
    landing.delete();
    reads.delete();
    current_id = -1;
    current_beat = 0;
    return_beat = 0;
  endtask

  // A block handed to the controllers before a core reset finishes and the
  // rest are dropped, which the ports cannot tell apart, so every write not
  // yet confirmed by a read becomes one more possible content.
  task automatic apply_core_reset();
    foreach (landing[block]) begin
      foreach (landing[block][i]) begin
        settled[block].push_back(landing[block][i].id);
        uncertain_writes++;
      end
    end
    landing.delete();
    reads_dropped += reads.size();
    reads.delete();
    current_id = -1;
    current_beat = 0;
    return_beat = 0;
  endtask

  function automatic string halves(input logic [63:0] value, input logic [63:0] expected);
    if (value[63:32] != expected[63:32] && value[31:0] != expected[31:0]) return "both halves";
    if (value[63:32] != expected[63:32]) return "bits 63:32 (channel 1)";
    return "bits 31:0 (channel 0)";
  endfunction

  task automatic check_beat();
    read_record_t read;
    int kept [$];
    int latest;
    logic [63:0] expected;

    if (reads.size() == 0) begin
      fail($sformatf("read beat %h with no read outstanding", mem_read_data));
      return;
    end
    read = reads[0];

    if (return_beat == 0) begin
      if (current_id >= 0 && current_block == read.block && current_stamp <= read.stamp)
        fail($sformatf("read of block %h returned before an earlier write to it was complete", read.block));
      latest = -1;
      if (landing.exists(read.block))
        foreach (landing[read.block][i]) if (landing[read.block][i].stamp <= read.stamp) latest = landing[read.block][i].id;
      candidates.delete();
      if (latest >= 0) candidates.push_back(latest);
      else if (settled.exists(read.block)) candidates = settled[read.block];
      return_bad = candidates.size() == 0;
      if (return_bad) fail($sformatf("read of block %h that the bench never wrote", read.block));
    end

    if (!return_bad) begin
      foreach (candidates[i]) if (content[candidates[i] * BLOCK_WORDS + return_beat] == mem_read_data) kept.push_back(candidates[i]);
      if (kept.size() == 0) begin
        expected = content[candidates[candidates.size() - 1] * BLOCK_WORDS + return_beat];
        fail($sformatf("read of block %h word %0d: %h, expected %h, %s wrong%s", read.block, return_beat,
                       mem_read_data, expected, halves(mem_read_data, expected),
                       candidates.size() > 1 ? $sformatf(" (%0d possible contents after a core reset)", candidates.size()) : ""));
        return_bad = 1'b1;
      end
      candidates = kept;
      words_checked++;
    end

    if (mem_read_data_last != (return_beat == BLOCK_WORDS - 1))
      fail($sformatf("read data last %b on word %0d", mem_read_data_last, return_beat));

    return_beat++;
    if (return_beat == BLOCK_WORDS) begin
      return_beat = 0;
      reads_checked++;
      void'(reads.pop_front());

      // the read shows which write its block holds
      if (!return_bad) begin
        settled[read.block] = '{candidates[0]};
        if (landing.exists(read.block)) begin
          write_record_t later [$];
          foreach (landing[read.block][i]) if (landing[read.block][i].stamp > read.stamp) later.push_back(landing[read.block][i]);
          landing[read.block] = later;
        end
      end
    end
  endtask

  // port monitor and scoreboard
  always @(posedge clk) begin
    cycle++;

    if (reset || core_reset || !running) begin
      if (mem_write_ready) fail($sformatf("mem_write_ready high with reset %b, core_reset %b, running %b", reset, core_reset, running));
      if (mem_read_ready) fail($sformatf("mem_read_ready high with reset %b, core_reset %b, running %b", reset, core_reset, running));
    end

    if (reset) begin
      forget_all();
    end else if (core_reset) begin
      apply_core_reset();
    end else begin
      if (mem_write_valid && mem_write_ready) begin
        if (current_id < 0) begin
          current_id = write_count++;
          current_block = mem_write_address[23:5];
          current_stamp = cycle;
          current_beat = 0;
        end
        if (mem_write_address[23:5] != current_block)
          fail("bench: write address changed inside a block");
        content[current_id * BLOCK_WORDS + current_beat] = mem_write_data;
        current_beat++;
        if (current_beat == BLOCK_WORDS) begin
          landing[current_block].push_back('{id: current_id, stamp: current_stamp});
          blocks_written++;
          current_id = -1;
          current_beat = 0;
        end
      end

      if (mem_read_valid && mem_read_ready)
        reads.push_back('{block: mem_read_address[23:5], stamp: cycle, cycle: cycle});

      if (mem_read_data_valid) check_beat();

      if (reads.size() > 0 && cycle - reads[0].cycle > READ_WAIT_LIMIT) begin
        fail($sformatf("read of block %h not returned %0d cycles after it was taken", reads[0].block, READ_WAIT_LIMIT));
        reads[0].cycle = cycle;
      end
    end
  end

  // command pins of the two channels
  longint last_refresh = -1;
  int     refreshes = 0;
  int     refresh_gap_max = 0;
  int     refresh_gap_min = 1_000_000;
  int     refreshes_in_traffic = 0;
  longint last_data_command = -1_000;
  longint refresh_waiting_traffic = -1;
  longint data_commands = 0;
  int     command_mismatches = 0;

  always @(posedge clk) begin
    logic [26:0] command0, command1;
    command0 = {sdram0_cke, sdram0_cs_n, sdram0_ras_n, sdram0_cas_n, sdram0_we_n, sdram0_ba, sdram0_a, sdram0_dqm};
    command1 = {sdram1_cke, sdram1_cs_n, sdram1_ras_n, sdram1_cas_n, sdram1_we_n, sdram1_ba, sdram1_a, sdram1_dqm};
    if (!reset && command0 !== command1) begin
      command_mismatches++;
      if (command_mismatches <= 3)
        fail($sformatf("channels differ: cke cs ras cas we %b %b, ba %0d %0d, a %h %h, dqm %h %h",
                       command0[26:22], command1[26:22], sdram0_ba, sdram1_ba, sdram0_a, sdram1_a, sdram0_dqm, sdram1_dqm));
    end

    if (reset || !running) begin
      last_refresh = -1;
    end else if (!sdram0_cs_n) begin
      case ({sdram0_ras_n, sdram0_cas_n, sdram0_we_n})
        3'b001: begin
          refreshes++;
          if (last_refresh >= 0) begin
            if (cycle - last_refresh > refresh_gap_max) refresh_gap_max = int'(cycle - last_refresh);
            if (cycle - last_refresh < refresh_gap_min) refresh_gap_min = int'(cycle - last_refresh);
          end
          last_refresh = cycle;
          refresh_waiting_traffic = cycle - last_data_command < 40 ? cycle : -1;
        end
        3'b101, 3'b100: begin
          data_commands++;
          last_data_command = cycle;
          if (refresh_waiting_traffic >= 0 && cycle - refresh_waiting_traffic < 40) refreshes_in_traffic++;
          refresh_waiting_traffic = -1;
        end
        default: ;
      endcase
    end
    if (last_refresh >= 0 && cycle - last_refresh == REFRESH_GAP_LIMIT)
      fail($sformatf("no AUTO REFRESH for %0d clocks", REFRESH_GAP_LIMIT));
  end

  // forwarded clocks, sampled away from their edges
  always @(posedge clk) begin
    #2;
    if (!reset && sdram0_clk !== sdram1_clk) fail("forwarded clocks differ");
    #4;
    if (!reset && sdram0_clk !== sdram1_clk) fail("forwarded clocks differ");
  end

  // DQ drive at the pins
  // Every DQ pin is pulled up, so a released pin reads 1 and a driven word
  // is told from release by not being all ones. A clock in which the model
  // drives read data is not judged. The bench changes reset at falling edges,
  // so reset sampled 2 ns after a rising edge is what the controllers took at
  // that edge, and the time before the first edge counts as reset.
  localparam logic [3:0] COMMAND_WRITE = 4'b0100;
  localparam int BURST_BEATS = 8;

  for (genvar i = 0; i < 32; i++) begin : dq_pull
    pullup (sdram0_dq[i]);
    pullup (sdram1_dq[i]);
  end

  logic [2:0] reset_edges_seen = 3'b111;
  int         dq_beats_left [2] = '{0, 0};
  int         beats_at_reset [2] = '{-1, -1};
  longint     dq_driven = 0;
  longint     dq_released = 0;
  longint     dq_unjudged = 0;
  int         dq_failures = 0;

  task automatic dq_fail(input int channel, input string what);
    dq_failures++;
    if (dq_failures <= 6) fail($sformatf("channel %0d DQ %s", channel, what));
  endtask

  task automatic check_dq(input int channel, input logic [3:0] command, input logic [31:0] pins,
                          input logic [3:0] model_bytes);
    bit write_beat;
    bit driven;
    bit judged;
    int left_before;

    left_before = dq_beats_left[channel];

    // the pins follow the controller one clock late, so a write already due
    // in the first clock of a reset still leaves with its first beat
    if (command == COMMAND_WRITE && !reset_edges_seen[1]) dq_beats_left[channel] = BURST_BEATS;
    write_beat = dq_beats_left[channel] > 0;
    judged = model_bytes == 4'd0;
    driven = pins !== 32'hFFFF_FFFF;
    if (!judged) dq_unjudged++;
    else if (driven) dq_driven++;
    else dq_released++;

    if (reset_edges_seen[1:0] == 2'b01) begin
      // first clock of a reset, a burst in progress or starting may still drive it
      beats_at_reset[channel] = left_before;
      if (judged && driven && !write_beat) dq_fail(channel, $sformatf("driven (%h) in the first clock of a reset outside a write burst", pins));
      dq_beats_left[channel] = 0;
    end else if (reset_edges_seen[1:0] != 2'b00) begin
      if (judged && driven)
        dq_fail(channel, $sformatf("driven (%h) %s", pins, reset_edges_seen[0] ? "in a reset from its second clock" : "in the first clock after a reset"));
      dq_beats_left[channel] = 0;
    end else if (judged) begin
      if (driven && !write_beat) dq_fail(channel, $sformatf("driven (%h) outside a write burst", pins));
      if (!driven && write_beat) dq_fail(channel, $sformatf("released in beat %0d of a write burst", BURST_BEATS - dq_beats_left[channel]));
    end

    if (dq_beats_left[channel] > 0) dq_beats_left[channel]--;
  endtask

  always @(posedge clk) begin
    #2;
    reset_edges_seen = {reset_edges_seen[1:0], reset};
    check_dq(0, {sdram0_cs_n, sdram0_ras_n, sdram0_cas_n, sdram0_we_n}, sdram0_dq, sdram0.drive_bytes);
    check_dq(1, {sdram1_cs_n, sdram1_ras_n, sdram1_cas_n, sdram1_we_n}, sdram1_dq, sdram1.drive_bytes);
  end

  // violations found by the SDRAM models
  int model_errors_seen = 0;

  always @(posedge clk) begin
    if (tb_report::errors != model_errors_seen) begin
      if (model_errors_seen == 0) fail($sformatf("SDRAM model: %s", tb_report::first_error));
      model_errors_seen = tb_report::errors;
    end
  end

  // calibration result
  logic [9:0] status_expected;
  logic [9:0] status_held;
  bit         status_known = 1'b0;
  int         reset_edges = 0;

  always @(posedge clk) begin
    reset_edges = reset ? reset_edges + 1 : 0;
    if (reset_edges > 1 && (calibrated || running)) fail($sformatf("calibrated %b, running %b during reset", calibrated, running));
    if (calibrated && !running && !reset) fail("calibrated high while not running");
    if (status_known && calibration !== status_held)
      fail($sformatf("calibration changed from %h to %h without a new calibration", status_held, calibration));
  end

  function automatic string status_text(input logic [9:0] value);
    return $sformatf("capture %0d and %0d, failed %b", value[5:2], value[9:6], value[1:0]);
  endfunction

  task automatic wait_calibrated(input string when);
    longint start;
    start = cycle;
    status_known = 1'b0;
    while (!calibrated && cycle - start < CALIBRATION_LIMIT) @(posedge clk);
    if (!calibrated) begin
      fail($sformatf("not calibrated %0d clocks after %s", CALIBRATION_LIMIT, when));
      unit_check::finish("sdram_lockstep");
    end
    $display("calibrated %0.1f us after %s: %s", real'(cycle - start) * 0.008, when, status_text(calibration));
    check(calibration === status_expected,
          $sformatf("calibration after %s: %s, expected %s", when, status_text(calibration), status_text(status_expected)));
    status_held = calibration;
    status_known = 1'b1;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // traffic stops, then every read returns
  task automatic settle(input string when);
    write_percent = 0;
    read_percent = 0;
    while (write_in_block || mem_write_valid || mem_read_valid) @(posedge clk);
    idle(400);
    check(reads.size() == 0, $sformatf("%0d reads outstanding after %s", reads.size(), when));
  endtask

  // every block of the small set written, then read back
  task automatic fill(input string when);
    write_mode = 1;
    foreach (small_set[i]) begin
      pool_base = small_set[i];
      pool_size = 1;
      write_next_slot = 0;
      write_percent = 100;
      @(posedge clk);
      while (!(mem_write_valid && mem_write_ready && mem_write_last)) @(posedge clk);
      write_percent = 0;
      idle(2);
    end
    settle(when);
    read_mode = 1;
    read_next_slot = 0;
    read_percent = 100;
    while (read_next_slot < SMALL_SET) @(posedge clk);
    settle(when);
  endtask

  task automatic pulse_core_reset();
    @(negedge clk) core_reset = 1'b1;
    core_resets++;
    repeat (random_range(16, 40)) @(negedge clk);
    core_reset = 1'b0;
  endtask

  // sdram_clk and core reset together, asserted in a given beat of the next
  // write burst on the pins, either in normal traffic or in the calibration
  // write after the previous reset
  task automatic reset_in_write(input int beat, input bit calibrating);
    if (!calibrating) begin
      write_mode = 0;
      read_mode = 0;
      write_percent = 100;
      read_percent = 30;
    end
    @(negedge clk);
    while ({sdram0_cs_n, sdram0_ras_n, sdram0_cas_n, sdram0_we_n} != COMMAND_WRITE) @(negedge clk);
    repeat (beat) @(negedge clk);
    sdram0.allow_reinit();
    sdram1.allow_reinit();
    beats_at_reset = '{-1, -1};
    reset = 1'b1;
    core_reset = 1'b1;
    write_percent = 0;
    read_percent = 0;
    repeat (2) @(negedge clk);
    for (int c = 0; c < 2; c++)
      check(beats_at_reset[c] == BURST_BEATS - 1 - beat,
            $sformatf("bench: channel %0d had %0d beats left when the reset of beat %0d was taken", c, beats_at_reset[c], beat));
    repeat (random_range(14, 38)) @(negedge clk);
    reset = 1'b0;
    core_reset = 1'b0;
  endtask

  task automatic traffic(input int cycles, input int reset_percent);
    write_mode = 0;
    read_mode = 0;
    repeat (cycles / 250) begin
      write_percent = random_range(0, 4) == 0 ? 100 : random_range(5, 60);
      read_percent = random_range(0, 4) == 0 ? 100 : random_range(5, 60);
      gap_percent = random_range(0, 2) == 0 ? 0 : random_range(5, 40);
      idle(random_range(1, 249));
      if (chance(reset_percent)) pulse_core_reset();
    end
    gap_percent = 0;
    settle("random traffic");
  endtask

  task automatic measure(input string name, input real budget, output real efficiency);
    longint commands_before;
    idle(2_000);
    commands_before = data_commands;
    idle(EFFICIENCY_WINDOW);
    efficiency = 100.0 * real'((data_commands - commands_before) * 8) / real'(EFFICIENCY_WINDOW);
    $display("efficiency, %s: %0.2f%%, budget %0.1f%%", name, efficiency, budget);
    check(efficiency > budget - 1.0,
          $sformatf("efficiency, %s: %0.2f%%, below the budget's %0.1f%% less one point", name, efficiency, budget));
    settle(name);
  endtask

  task automatic check_memory();
    logic [63:0] expected;
    logic [23:0] address;
    int id;
    int mismatches = 0;
    foreach (small_set[i]) begin
      if (landing.exists(small_set[i]) && landing[small_set[i]].size() > 0) begin
        id = landing[small_set[i]][landing[small_set[i]].size() - 1].id;
      end else if (settled.exists(small_set[i]) && settled[small_set[i]].size() == 1) begin
        id = settled[small_set[i]][0];
      end else begin
        fail($sformatf("contents of block %h still uncertain at the end", small_set[i]));
        continue;
      end
      for (int word = 0; word < BLOCK_WORDS; word++) begin
        expected = content[id * BLOCK_WORDS + word];
        address = model_address({small_set[i], 5'(word)});
        if (!sdram0.memory.exists(address) || sdram0.memory[address] != expected[31:0] ||
            !sdram1.memory.exists(address) || sdram1.memory[address] != expected[63:32]) begin
          mismatches++;
          if (mismatches <= 3)
            fail($sformatf("block %h word %0d: the models hold %h and %h at %h, expected %h in sdram1 and %h in sdram0",
                           small_set[i], word, sdram1.memory[address], sdram0.memory[address], address,
                           expected[63:32], expected[31:0]));
        end
      end
    end
  endtask

  int  seed;
  real efficiency;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("channel 0 board delay %0.2f ns, capture clock %0d; channel 1 %0.2f ns, capture clock %0d",
             CHANNEL0_DELAY, CAPTURE_0, CHANNEL1_DELAY, CAPTURE_1);

    // partitions 0, 9 and 15, rows 0, 1 and 511, columns 0, 1 and 15, every bank
    foreach (small_set[i]) begin
      logic [18:0] block;
      bit repeated;
      do begin
        block = {4'(i % 3 == 0 ? 0 : i % 3 == 1 ? 9 : 15),
                 9'(random_range(0, 2) == 2 ? 511 : random_range(0, 1)),
                 4'(random_range(0, 2) == 2 ? 15 : random_range(0, 1)),
                 2'($urandom % 4)};
        repeated = 1'b0;
        for (int j = 0; j < i; j++) if (small_set[j] == block) repeated = 1'b1;
      end while (repeated);
      small_set[i] = block;
    end

    // power-up and calibration
    status_expected = {4'(CAPTURE_1), 4'(CAPTURE_0), 2'b00};
    repeat (20) @(negedge clk);
    reset = 1'b0;
    repeat (random_range(0, 20)) @(negedge clk);
    core_reset = 1'b0;
    wait_calibrated("power-up");

    // random traffic with core resets
    fill("first fill");
    traffic(100_000, 15);
    fill("refill after traffic");

    // second calibration after an sdram_clk reset, with channel 1 failing it
    // when both channels share one read window
    write_mode = 0;
    read_mode = 0;
    write_percent = 30;
    read_percent = 30;
    idle(3_000);
    sdram0.allow_reinit();
    sdram1.allow_reinit();
    if (CAPTURE_1 == 9) begin
      sdram1.fail_mask = 2;
      sdram1.fail_count = 2;
      status_expected = {4'd9, 4'(CAPTURE_0), 2'b10};
    end
    @(negedge clk);
    reset = 1'b1;
    core_reset = 1'b1;
    repeat (random_range(16, 40)) @(negedge clk);
    reset = 1'b0;
    core_reset = 1'b0;
    write_percent = 0;
    read_percent = 0;
    wait_calibrated("an sdram_clk reset");
    fill("fill after recalibration");
    traffic(10_000, 15);

    // saturated streams
    pool_base = {4'd5, 15'd0};
    pool_size = 512;
    write_mode = 1;
    write_next_slot = 0;
    write_percent = 100;
    measure("write stream, consecutive slots", WRITE_STREAM_BUDGET, efficiency);
    write_mode = 2;
    write_percent = 100;
    measure("write stream, random slots", RANDOM_WRITE_BUDGET, efficiency);
    read_mode = 2;
    read_next_slot = 0;
    write_percent = 100;
    read_percent = 100;
    measure("50/50 mix, random write slots, consecutive read slots", MIX_BUDGET, efficiency);

    // the small set once more, then the model memories
    fill("final fill");
    check_memory();

    // resets in every beat of a write burst, in traffic and then in the
    // calibration write that follows each reset
    status_expected = {4'(CAPTURE_1), 4'(CAPTURE_0), 2'b00};
    for (int beat = 0; beat < BURST_BEATS; beat++) begin
      reset_in_write(beat, 1'b0);
      if (beat < BURST_BEATS - 1) wait_calibrated($sformatf("a reset in beat %0d of a write", beat));
    end
    for (int beat = 0; beat < BURST_BEATS; beat++) reset_in_write(beat, 1'b1);
    wait_calibrated("resets in the calibration write");
    fill("fill after the resets in write bursts");
    $display("DQ at the pins: %0d clocks driven, %0d released, %0d with read data from the model not judged",
             dq_driven, dq_released, dq_unjudged);

    $display("%0d blocks written, %0d reads checked (%0d words), %0d core resets, %0d reads dropped by them, %0d writes left uncertain",
             blocks_written, reads_checked, words_checked, core_resets, reads_dropped, uncertain_writes);
    $display("%0d refreshes, %0d during traffic, gaps %0d to %0d clocks", refreshes, refreshes_in_traffic,
             refresh_gap_min, refresh_gap_max);
    check(refresh_gap_max < REFRESH_GAP_LIMIT, $sformatf("refresh gap of %0d clocks", refresh_gap_max));
    check(refreshes_in_traffic >= 10, $sformatf("only %0d refreshes met traffic", refreshes_in_traffic));
    check(core_resets >= 5, $sformatf("only %0d core resets", core_resets));
    check(reads_dropped > 0, "no core reset came with reads outstanding");
    check(command_mismatches == 0, $sformatf("%0d clocks with different commands", command_mismatches));
    unit_check::finish("sdram_lockstep");
  end

endmodule
