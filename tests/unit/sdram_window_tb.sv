`timescale 1ns / 1ps

module sdram_window_tb;

  import unit_check::*;

  // read window of the model: the first word of a READ that leaves its I/O
  // register at edge k is driven inverted from 8k + 22.5 ns + delay and true
  // from tAC - tOH later until the next word starts
  localparam real PERIOD = 8.0;
  localparam real PHASE = 4.0;
  localparam real T_AC = 5.4;
  localparam real T_OH = 2.5;
  localparam real WINDOW_START = 2.0 * PERIOD + PHASE + T_OH;
  localparam int  COMMAND_PIPELINE = 5;

  localparam longint CALIBRATION_LIMIT = 27_500;
  localparam int READ_WAIT_LIMIT = 1_500;
  localparam int BLOCK_WORDS = 24;
  localparam int BLOCKS = 8;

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

  sdram_model #(.NAME("sdram0"), .CHANNEL(0)) sdram0 (
    .clk(sdram0_clk), .cke(sdram0_cke), .cs_n(sdram0_cs_n), .ras_n(sdram0_ras_n), .cas_n(sdram0_cas_n),
    .we_n(sdram0_we_n), .ba(sdram0_ba), .a(sdram0_a), .dq(sdram0_dq), .dqm(sdram0_dqm)
  );

  sdram_model #(.NAME("sdram1"), .CHANNEL(1)) sdram1 (
    .clk(sdram1_clk), .cke(sdram1_cke), .cs_n(sdram1_cs_n), .ras_n(sdram1_ras_n), .cas_n(sdram1_cas_n),
    .we_n(sdram1_we_n), .ba(sdram1_ba), .a(sdram1_a), .dq(sdram1_dq), .dqm(sdram1_dqm)
  );

  always #4 clk = !clk;

  // prediction of the point
  real    delay [2];
  int     capture [2];
  int     failed [2];

  // word of the burst that the predicted capture clock takes, relative to the
  // word expected, and whether the model drives it inverted at that instant
  int     word_shift [2];
  bit     word_inverted [2];

  task automatic predict_sample(input int channel);
    real offset, phase;
    offset = PERIOD * real'(capture[channel] - COMMAND_PIPELINE) - WINDOW_START - delay[channel];
    word_shift[channel] = int'($floor(offset / PERIOD));
    phase = offset - PERIOD * real'(word_shift[channel]);
    word_inverted[channel] = phase < T_AC - T_OH;
    if (phase < 0.01 || PERIOD - phase < 0.01 || (phase > T_AC - T_OH - 0.01 && phase < T_AC - T_OH + 0.01))
      fail($sformatf("channel %0d: board delay %0.2f ns puts capture clock %0d on an edge of the model's window",
                     channel, delay[channel], capture[channel]));
    if (!failed[channel] && (word_shift[channel] != 0 || word_inverted[channel]))
      fail($sformatf("channel %0d: prediction of capture clock %0d at %0.2f ns samples outside the read window",
                     channel, capture[channel], delay[channel]));
  endtask

  // block set, one per bank and partition
  logic [18:0] blocks [BLOCKS];
  logic [63:0] content [BLOCKS][BLOCK_WORDS];

  // channel command pins
  int command_mismatches = 0;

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
  end

  // ready only while running
  always @(posedge clk) begin
    if ((reset || core_reset || !running) && (mem_write_ready || mem_read_ready))
      fail($sformatf("ready high with reset %b, core_reset %b, running %b", reset, core_reset, running));
    if (calibrated && !running) fail("calibrated high while not running");
  end

  // violations found by the SDRAM models
  int model_errors_seen = 0;

  always @(posedge clk) begin
    if (tb_report::errors != model_errors_seen) begin
      if (model_errors_seen == 0) fail($sformatf("SDRAM model: %s", tb_report::first_error));
      model_errors_seen = tb_report::errors;
    end
  end

  // read data, checked half by half against what each capture clock samples
  int     return_block [$];
  int     return_word = 0;
  longint words_checked [2] = '{0, 0};
  int     word_errors [2] = '{0, 0};

  function automatic logic [31:0] half(input logic [63:0] word, input int channel);
    return channel == 0 ? word[31:0] : word[63:32];
  endfunction

  always @(posedge clk) begin
    int source;
    logic [31:0] expected;
    if (!reset && mem_read_data_valid) begin
      if (return_block.size() == 0) begin
        fail($sformatf("read beat %h with no read outstanding", mem_read_data));
      end else begin
        for (int channel = 0; channel < 2; channel++) begin
          source = return_word + word_shift[channel];
          if (source >= 0 && source < BLOCK_WORDS) begin
            expected = half(content[return_block[0]][source], channel);
            if (word_inverted[channel]) expected = ~expected;
            words_checked[channel]++;
            if (half(mem_read_data, channel) !== expected) begin
              word_errors[channel]++;
              if (word_errors[channel] <= 3)
                fail($sformatf("channel %0d: block %0d word %0d reads %h, capture clock %0d gives %h",
                               channel, return_block[0], return_word, half(mem_read_data, channel),
                               capture[channel], expected));
            end
          end
        end
        if (mem_read_data_last != (return_word == BLOCK_WORDS - 1))
          fail($sformatf("read data last %b on word %0d", mem_read_data_last, return_word));
        return_word++;
        if (return_word == BLOCK_WORDS) begin
          return_word = 0;
          void'(return_block.pop_front());
        end
      end
    end
  end

  function automatic string status_text(input logic [9:0] value);
    string text;
    for (int channel = 0; channel < 2; channel++) begin
      if (channel > 0) text = {text, ", "};
      text = {text, $sformatf("channel %0d on clock %0d", channel, value[2 + 4 * channel +: 4])};
      if (value[channel]) text = {text, " failed"};
    end
    return text;
  endfunction

  // ready is registered, so its value between edges decides the next handshake
  task automatic write_block(input int index);
    int word;
    bit taken;
    word = 0;
    foreach (content[index][i]) content[index][i] = {$urandom, $urandom};
    while (word < BLOCK_WORDS) begin
      mem_write_valid = 1'b1;
      mem_write_address = {blocks[index], 5'(word)};
      mem_write_data = content[index][word];
      mem_write_last = word == BLOCK_WORDS - 1;
      taken = mem_write_ready;
      @(negedge clk);
      if (taken) word++;
    end
    mem_write_valid = 1'b0;
  endtask

  task automatic read_block(input int index);
    bit taken;
    taken = 1'b0;
    while (!taken) begin
      mem_read_valid = 1'b1;
      mem_read_address = {blocks[index], 5'd0};
      taken = mem_read_ready;
      @(negedge clk);
    end
    return_block.push_back(index);
    mem_read_valid = 1'b0;
  endtask

  int seed;
  logic [9:0] expected_status;
  logic [9:0] status_held;
  longint start;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("delay0=%f", delay[0]) || !$value$plusargs("delay1=%f", delay[1]) ||
        !$value$plusargs("capture0=%d", capture[0]) || !$value$plusargs("capture1=%d", capture[1]) ||
        !$value$plusargs("failed0=%d", failed[0]) || !$value$plusargs("failed1=%d", failed[1])) begin
      fail("plusargs +delay0 +delay1 +capture0 +capture1 +failed0 +failed1 are all needed");
      unit_check::finish("sdram_window");
    end
    if (delay[0] <= -T_OH || delay[1] <= -T_OH) begin
      fail($sformatf("board delays %0.2f and %0.2f ns: the model needs more than -%0.1f ns", delay[0], delay[1], T_OH));
      unit_check::finish("sdram_window");
    end
    for (int channel = 0; channel < 2; channel++) predict_sample(channel);
    $display("board delays %0.2f and %0.2f ns, predicted capture clocks %0d and %0d, failed %0d and %0d",
             delay[0], delay[1], capture[0], capture[1], failed[0], failed[1]);

    foreach (blocks[i]) blocks[i] = {4'(2 * i + 1), 9'(37 * i + 2), 4'(3 * i), 2'(i)};

    // power-up and calibration
    // the models set their own delay at time 0, so theirs is replaced only after it
    repeat (20) @(negedge clk);
    sdram0.board_delay = delay[0];
    sdram1.board_delay = delay[1];
    reset = 1'b0;
    repeat (4) @(negedge clk);
    core_reset = 1'b0;
    start = 0;
    while (!calibrated && start < CALIBRATION_LIMIT) begin
      @(posedge clk);
      start++;
    end
    if (!calibrated) begin
      fail($sformatf("not calibrated %0d clocks after reset", CALIBRATION_LIMIT));
      unit_check::finish("sdram_window");
    end
    expected_status = {4'(capture[1]), 4'(capture[0]), 1'(failed[1]), 1'(failed[0])};
    $display("calibrated %0.1f us after reset: %s", real'(start) * PERIOD / 1000.0, status_text(calibration));
    check(calibration === expected_status,
          $sformatf("calibration %s, predicted %s", status_text(calibration), status_text(expected_status)));
    status_held = calibration;

    // every block written, then read back once the bus has settled
    repeat (100) @(negedge clk);
    foreach (blocks[i]) write_block(i);
    repeat (200) @(negedge clk);
    foreach (blocks[i]) read_block(i);
    start = 0;
    while (return_block.size() > 0 && start < READ_WAIT_LIMIT) begin
      @(posedge clk);
      start++;
    end
    check(return_block.size() == 0, $sformatf("%0d reads not returned after %0d clocks", return_block.size(), READ_WAIT_LIMIT));
    repeat (50) @(posedge clk);

    check(calibration === status_held, $sformatf("calibration changed to %s", status_text(calibration)));
    check(words_checked[0] > 0 && words_checked[1] > 0, "no read word checked");
    $display("%0d and %0d words checked, %0d and %0d wrong", words_checked[0], words_checked[1],
             word_errors[0], word_errors[1]);
    unit_check::finish("sdram_window");
  end

endmodule
