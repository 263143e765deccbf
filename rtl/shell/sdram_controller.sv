module sdram_controller (
  input  logic        clk,
  input  logic        reset,

  input  logic        block_valid,
  output logic        block_ready,
  input  logic        block_write,
  input  logic [1:0]  block_bank,
  input  logic [12:0] block_row,
  input  logic [3:0]  block_column,

  output logic        running,
  output logic        calibration_failed,
  output logic [3:0]  capture_clock,
  output logic        write_data_request,
  input  logic [31:0] write_data,
  output logic        read_data_valid,
  output logic [31:0] read_data,

  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  inout  wire  [31:0] sdram_dq,
  output logic [3:0]  sdram_dqm
);

  // assumed part at 125 MHz (8 ns), in clocks
  localparam int INIT_CYCLES = 25_000;
  localparam int REFRESH_INTERVAL = 850;
  localparam int REFRESH_LEAD = 2;
  localparam int T_RCD = 3;
  localparam int T_RP = 3;
  localparam int T_RRD = 2;
  localparam int T_RFC = 8;
  localparam int T_MRD = 2;
  localparam int T_WR = 2;
  localparam int BURST = 8;
  localparam int WRITE_TO_ACTIVATE = BURST - 1 + T_WR + T_RP;
  localparam int READ_TO_ACTIVATE = BURST + T_RP;
  localparam int READ_TO_WRITE = BURST + 4;

  // Read data leaves a fixed number of clocks after the READ decision,
  // whatever capture clock the calibration found, so the two channels of a
  // lockstep pair stay aligned.
  localparam int READ_LATENCY = 12;
  localparam int CAPTURE_FIRST = 6;
  localparam int CAPTURE_LAST = 11;
  localparam int CAPTURE_DEFAULT = 9;
  localparam int HISTORY = READ_LATENCY - CAPTURE_FIRST;

  localparam logic [3:0] COMMAND_INHIBIT = 4'b1111;
  localparam logic [3:0] COMMAND_NOP = 4'b0111;
  localparam logic [3:0] COMMAND_ACTIVE = 4'b0011;
  localparam logic [3:0] COMMAND_READ = 4'b0101;
  localparam logic [3:0] COMMAND_WRITE = 4'b0100;
  localparam logic [3:0] COMMAND_PRECHARGE = 4'b0010;
  localparam logic [3:0] COMMAND_REFRESH = 4'b0001;
  localparam logic [3:0] COMMAND_MODE = 4'b0000;

  // burst length 8, sequential, CAS latency 3, burst write
  localparam logic [12:0] MODE_REGISTER = 13'h0033;

  // Every bit follows the beat. A bit that stayed constant would let synthesis
  // fold the calibration select into a reset of its DQ output register, which
  // then no longer fits the I/O cell beside the enable register.
  function automatic logic [31:0] calibration_word(input logic [2:0] beat);
    return 32'hA55A_3CC3 ^ {8{beat[0], beat}};
  endfunction

  typedef enum logic [3:0] {
    INIT_WAIT,
    INIT_PRECHARGE,
    INIT_REFRESH_FIRST,
    INIT_REFRESH_SECOND,
    INIT_MODE,
    CALIBRATE_OPEN_WRITE,
    CALIBRATE_WRITE,
    CALIBRATE_OPEN_READ,
    CALIBRATE_READ,
    CALIBRATE_SEARCH,
    RUN
  } phase_t;

  typedef struct packed {
    logic        valid;
    logic        write;
    logic        open;
    logic [1:0]  bank;
    logic [12:0] row;
    logic [3:0]  column;
    logic [1:0]  burst;
    logic [1:0]  rcd_wait;
  } entry_t;

  typedef struct packed {
    logic [3:0]  command;
    logic [1:0]  bank;
    logic [12:0] address;
    logic        drive;
    logic        calibrate;
    logic [2:0]  beat;
  } slot_t;

  phase_t      phase;
  logic [14:0] step_wait;
  logic [3:0]  search_count;
  logic        search_hit;
  logic        search_found;
  logic [3:0]  capture_delay;

  entry_t      head, second;
  entry_t      head_next, second_next;
  logic [3:0]  bank_open, bank_open_next;
  logic [3:0]  bank_wait [4];
  logic [3:0]  bank_wait_next [4];
  logic [3:0]  bank_ready, bank_ready_next;
  logic [1:0]  activate_wait;
  logic [3:0]  refresh_wait;
  logic [3:0]  write_wait, write_wait_next;
  logic [3:0]  read_wait, read_wait_next;
  logic        write_open, read_open;
  logic [9:0]  refresh_count;
  logic        refresh_pending;
  logic        refresh_hold, refresh_hold_next;
  logic [2:0]  write_beats;
  logic [2:0]  write_beat_index;

  logic        column_go;
  logic        write_now;
  logic        read_now;
  logic        activate_go;
  logic        activate_head;
  logic        refresh_go;
  logic        retire;
  logic        accept;
  logic [1:0]  activate_bank;
  logic [12:0] activate_row;
  logic        banks_quiet;
  slot_t       decision;

  slot_t       stage_one, stage_two, stage_three, stage_four;

  // I/O registers
  logic [23:0] control_next;
  logic [23:0] control_io;
  logic [31:0] dq_next;
  logic [31:0] dq_in_io;

  logic [HISTORY-1:0][31:0] history;
  logic [HISTORY-1:1][31:0] older;
  logic [READ_LATENCY-2:0]  read_start;
  logic [2:0]               read_beats;
  logic [2:0]               history_tap;

  // forwarded clock
  // The SDRAM clock is sdram_clk inverted, so its rising edge trails every
  // command and data output by half a period (4.0 ns). Taking it from the
  // controller's own clock keeps the number of global clocks at eight, the
  // number that can reach fabric inputs such as block RAM clocks.
  ODDRX1F forward_clock (
    .SCLK(clk),
    .RST(1'b0),
    .D0(1'b0),
    .D1(1'b1),
    .Q(sdram_clk)
  );

  // scheduling decision
  always_comb begin
    banks_quiet = bank_ready == 4'b1111;

    column_go = phase == RUN && head.valid && head.open && head.rcd_wait == 2'd0
             && (head.write ? write_open : read_open);
    retire = column_go && head.burst == 2'd2;
    write_now = (column_go && head.write) || (phase == CALIBRATE_WRITE && step_wait == 15'd0);
    read_now = (column_go && !head.write) || (phase == CALIBRATE_READ && step_wait == 15'd0);

    activate_head = head.valid && !head.open;
    activate_bank = activate_head ? head.bank : second.bank;
    activate_row = activate_head ? head.row : second.row;
    activate_go = phase == RUN && !column_go
               && (activate_head || (head.valid && head.open && second.valid && !second.open))
               && bank_ready[activate_bank]
               && activate_wait == 2'd0 && refresh_wait == 4'd0;

    refresh_go = phase == RUN && refresh_pending && !head.valid && !second.valid
              && banks_quiet && refresh_wait == 4'd0;

    accept = block_valid;

    decision.command = COMMAND_NOP;
    decision.bank = 2'd0;
    decision.address = 13'd0;
    decision.drive = write_beats != 3'd0;
    decision.calibrate = phase != RUN;
    decision.beat = write_beat_index;

    case (phase)
      INIT_WAIT: decision.command = COMMAND_INHIBIT;
      INIT_PRECHARGE: if (step_wait == 15'd0) begin
        decision.command = COMMAND_PRECHARGE;
        decision.address[10] = 1'b1;
      end
      INIT_REFRESH_FIRST, INIT_REFRESH_SECOND:
        if (step_wait == 15'd0) decision.command = COMMAND_REFRESH;
      INIT_MODE: if (step_wait == 15'd0) begin
        decision.command = COMMAND_MODE;
        decision.address = MODE_REGISTER;
      end
      CALIBRATE_OPEN_WRITE, CALIBRATE_OPEN_READ:
        if (step_wait == 15'd0) decision.command = COMMAND_ACTIVE;
      CALIBRATE_WRITE: if (step_wait == 15'd0) begin
        decision.command = COMMAND_WRITE;
        decision.address[10] = 1'b1;
        decision.drive = 1'b1;
        decision.beat = 3'd0;
      end
      CALIBRATE_READ: if (step_wait == 15'd0) begin
        decision.command = COMMAND_READ;
        decision.address[10] = 1'b1;
      end
      RUN: begin
        if (column_go) begin
          decision.command = head.write ? COMMAND_WRITE : COMMAND_READ;
          decision.bank = head.bank;
          decision.address = {2'b00, head.burst == 2'd2, 1'b0, head.column, head.burst, 3'b000};
          if (head.write) begin
            decision.drive = 1'b1;
            decision.beat = 3'd0;
          end
        end else if (activate_go) begin
          decision.command = COMMAND_ACTIVE;
          decision.bank = activate_bank;
          decision.address = activate_row;
        end else if (refresh_go) begin
          decision.command = COMMAND_REFRESH;
        end
      end
      default: ;
    endcase
  end

  // block queue
  entry_t arriving;

  always_comb begin
    arriving.valid = 1'b1;
    arriving.write = block_write;
    arriving.open = 1'b0;
    arriving.bank = block_bank;
    arriving.row = block_row;
    arriving.column = block_column;
    arriving.burst = 2'd0;
    arriving.rcd_wait = 2'd0;
  end

  // A column command and an activation never fall in one cycle, and only
  // the head retires, so each case below touches each entry once. Written
  // this way the activation decision stays off the path of the retirement.
  entry_t head_aged, second_aged;

  always_comb begin
    head_aged = head;
    second_aged = second;
    if (head.rcd_wait != 2'd0) head_aged.rcd_wait = head.rcd_wait - 2'd1;
    if (second.rcd_wait != 2'd0) second_aged.rcd_wait = second.rcd_wait - 2'd1;

    if (retire) begin
      head_next = second_aged;
      second_next = second_aged;
      second_next.valid = 1'b0;
    end else begin
      head_next = head_aged;
      second_next = second_aged;
      if (column_go) head_next.burst = head.burst + 2'd1;
      if (activate_go && activate_head) begin
        head_next.open = 1'b1;
        head_next.rcd_wait = 2'(T_RCD - 1);
      end
      if (activate_go && !activate_head) begin
        second_next.open = 1'b1;
        second_next.rcd_wait = 2'(T_RCD - 1);
      end
    end

    // A block retiring in the cycle a new one arrives leaves the head empty
    // for a cycle, so the placement below depends on registers only.
    if (!retire && !head.valid && second.valid) begin
      head_next = second_aged;
      second_next.valid = 1'b0;
    end

    if (accept) begin
      if (head.valid) second_next = arriving;
      else head_next = arriving;
    end
  end

  // bank and data bus timers
  // The ready flags are registered to keep the counters off the command
  // decision.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_open_next[b] = bank_open[b];
      bank_wait_next[b] = bank_wait[b] != 4'd0 ? bank_wait[b] - 4'd1 : 4'd0;
    end
    if (activate_go) bank_open_next[activate_bank] = 1'b1;
    if (retire) begin
      bank_open_next[head.bank] = 1'b0;
      bank_wait_next[head.bank] = head.write ? 4'(WRITE_TO_ACTIVATE - 1) : 4'(READ_TO_ACTIVATE - 1);
    end
    if (phase == CALIBRATE_READ && step_wait == 15'd0) bank_wait_next[0] = 4'(READ_TO_ACTIVATE - 1);

    write_wait_next = write_wait != 4'd0 ? write_wait - 4'd1 : 4'd0;
    read_wait_next = read_wait != 4'd0 ? read_wait - 4'd1 : 4'd0;
    if (write_now) begin
      write_wait_next = 4'(BURST - 1);
      read_wait_next = 4'(BURST - 1);
    end
    if (read_now) begin
      write_wait_next = 4'(READ_TO_WRITE - 1);
      read_wait_next = 4'(BURST - 1);
    end
    for (int b = 0; b < 4; b++) bank_ready_next[b] = !bank_open_next[b] && bank_wait_next[b] == 4'd0;
  end

  // The lockstep logic acts on block_ready up to two cycles after it is set,
  // so the flag falls REFRESH_LEAD cycles before a refresh closes the queue.
  always_comb begin
    refresh_hold_next = refresh_hold && !refresh_go;
    if (phase == RUN && refresh_count == 10'(REFRESH_INTERVAL - 1 - REFRESH_LEAD)) refresh_hold_next = 1'b1;
  end

  // sequencing and timers
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= INIT_WAIT;
      step_wait <= 15'(INIT_CYCLES - 1);
      search_count <= 4'd0;
      search_hit <= 1'b0;
      search_found <= 1'b0;
      capture_delay <= 4'(CAPTURE_DEFAULT);
      calibration_failed <= 1'b0;
      head <= '0;
      second <= '0;
      bank_open <= 4'b0000;
      for (int b = 0; b < 4; b++) bank_wait[b] <= 4'd0;
      bank_ready <= 4'b1111;
      activate_wait <= 2'd0;
      refresh_wait <= 4'd0;
      write_wait <= 4'd0;
      read_wait <= 4'd0;
      write_open <= 1'b1;
      read_open <= 1'b1;
      refresh_count <= 10'd0;
      refresh_pending <= 1'b0;
      refresh_hold <= 1'b0;
      running <= 1'b0;
      block_ready <= 1'b0;
      write_beats <= 3'd0;
      write_beat_index <= 3'd0;
    end else begin
      if (step_wait != 15'd0) step_wait <= step_wait - 15'd1;
      bank_open <= bank_open_next;
      for (int b = 0; b < 4; b++) bank_wait[b] <= bank_wait_next[b];
      bank_ready <= bank_ready_next;
      if (activate_wait != 2'd0) activate_wait <= activate_wait - 2'd1;
      if (refresh_wait != 4'd0) refresh_wait <= refresh_wait - 4'd1;
      write_wait <= write_wait_next;
      read_wait <= read_wait_next;
      write_open <= write_wait_next == 4'd0;
      read_open <= read_wait_next == 4'd0;

      if (write_beats != 3'd0) begin
        write_beats <= write_beats - 3'd1;
        write_beat_index <= write_beat_index + 3'd1;
      end
      if (write_now) begin
        write_beats <= 3'(BURST - 1);
        write_beat_index <= 3'd1;
      end

      case (phase)
        INIT_WAIT: if (step_wait == 15'd0) phase <= INIT_PRECHARGE;
        INIT_PRECHARGE: if (step_wait == 15'd0) begin
          phase <= INIT_REFRESH_FIRST;
          step_wait <= 15'(T_RP - 1);
        end
        INIT_REFRESH_FIRST: if (step_wait == 15'd0) begin
          phase <= INIT_REFRESH_SECOND;
          step_wait <= 15'(T_RFC - 1);
        end
        INIT_REFRESH_SECOND: if (step_wait == 15'd0) begin
          phase <= INIT_MODE;
          step_wait <= 15'(T_RFC - 1);
        end
        INIT_MODE: if (step_wait == 15'd0) begin
          phase <= CALIBRATE_OPEN_WRITE;
          step_wait <= 15'(T_MRD - 1);
        end
        CALIBRATE_OPEN_WRITE: if (step_wait == 15'd0) begin
          phase <= CALIBRATE_WRITE;
          step_wait <= 15'(T_RCD - 1);
        end
        CALIBRATE_WRITE: if (step_wait == 15'd0) begin
          phase <= CALIBRATE_OPEN_READ;
          step_wait <= 15'(WRITE_TO_ACTIVATE - 1);
        end
        CALIBRATE_OPEN_READ: if (step_wait == 15'd0) begin
          phase <= CALIBRATE_READ;
          step_wait <= 15'(T_RCD - 1);
        end
        CALIBRATE_READ: if (step_wait == 15'd0) begin
          phase <= CALIBRATE_SEARCH;
          search_count <= 4'd1;
          search_hit <= 1'b0;
          search_found <= 1'b0;
        end
        CALIBRATE_SEARCH: begin
          // The first beat must be followed by the second, so that a stale
          // or floating bus cannot pass for the pattern.
          search_count <= search_count + 4'd1;
          search_hit <= 1'b0;
          if (search_count >= 4'(CAPTURE_FIRST) && search_count <= 4'(CAPTURE_LAST)
              && history[0] == calibration_word(3'd0))
            search_hit <= 1'b1;
          if (search_hit && history[0] == calibration_word(3'd1) && !search_found) begin
            capture_delay <= search_count - 4'd1;
            search_found <= 1'b1;
          end

          // RUN starts at the end of the window whatever capture clock was
          // found, so that both channels of a pair refresh in the same cycle.
          if (search_count == 4'(CAPTURE_LAST + 2)) begin
            calibration_failed <= !search_found;
            phase <= RUN;
            running <= 1'b1;
          end
        end
        default: ;
      endcase

      // refresh
      if (phase == RUN) begin
        if (refresh_count == 10'(REFRESH_INTERVAL - 1)) begin
          refresh_count <= 10'd0;
          refresh_pending <= 1'b1;
        end else begin
          refresh_count <= refresh_count + 10'd1;
        end
      end
      if (refresh_go) begin
        refresh_pending <= 1'b0;
        refresh_wait <= 4'(T_RFC - 1);
      end
      refresh_hold <= refresh_hold_next;

      // bank timing
      if (activate_go) activate_wait <= 2'(T_RRD - 1);

      head <= head_next;
      second <= second_next;
      block_ready <= phase == RUN && !refresh_hold_next && !second_next.valid;
    end
  end

  assign capture_clock = capture_delay;

  // command pipeline, matched to the write data latency
  // The I/O registers take stage four without a reset of their own, so it
  // starts from configuration at its reset value.
  initial begin
    stage_four = '0;
    stage_four.command = COMMAND_INHIBIT;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_one <= '0;
      stage_two <= '0;
      stage_three <= '0;
      stage_four <= '0;
      stage_one.command <= COMMAND_INHIBIT;
      stage_two.command <= COMMAND_INHIBIT;
      stage_three.command <= COMMAND_INHIBIT;
      stage_four.command <= COMMAND_INHIBIT;
      write_data_request <= 1'b0;
    end else begin
      stage_one <= decision;
      stage_two <= stage_one;
      stage_three <= stage_two;
      stage_four <= stage_three;
      write_data_request <= decision.drive && !decision.calibrate;
    end
  end

  // I/O registers, one process per pin
  // Keep stops pins with the same next value sharing one flip-flop, which
  // could then be placed in none of their I/O cells.
  // The I/O registers have no reset and load straight from flip-flops, because
  // the controller reset cannot be placed beside every pin. Every pin therefore
  // reaches its reset value one clock after the controller, and a command or
  // beat already due in the first clock of a reset still leaves.
  // CKE stays high through a reset so that a soft reset never enters power-down
  localparam logic [23:0] CONTROL_RESET = {COMMAND_INHIBIT, 2'd0, 13'd0, 4'hF, 1'b1};

  logic       init_wait_q;
  logic [3:0] tristate_next_q;

  initial init_wait_q = 1'b1;

  // DQM high through the power-up wait
  always_ff @(posedge clk) begin
    if (reset) init_wait_q <= 1'b1;
    else init_wait_q <= phase == INIT_WAIT && step_wait != 15'd0;
  end

  // DQ enable one stage ahead, one register per byte lane
  for (genvar lane = 0; lane < 4; lane++) begin : dq_lane
    initial tristate_next_q[lane] = 1'b1;

    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) tristate_next_q[lane] <= 1'b1;
      else tristate_next_q[lane] <= !stage_three.drive;
    end
  end

  // replaced by the lane registers
  logic unused_drive;
  assign unused_drive = stage_four.drive;

  assign control_next = {stage_four.command, stage_four.bank, stage_four.address, {4{init_wait_q}}, 1'b1};
  assign dq_next = stage_four.calibrate ? calibration_word(stage_four.beat) : write_data;

  for (genvar i = 0; i < 24; i++) begin : control_pin
    (* syn_useioff *) logic q;

    initial q = CONTROL_RESET[i];

    (* keep *)
    always_ff @(posedge clk) q <= control_next[i];

    assign control_io[i] = q;
  end

  assign {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm, sdram_cke} = control_io;

  // The buffer is instantiated so that the enable register drives its T
  // input directly. An inferred tristate reaches T through an inverter, and
  // the register could then not be placed in the I/O cell.
  for (genvar i = 0; i < 32; i++) begin : dq_pin
    (* syn_useioff *) logic out_q;
    (* syn_useioff *) logic tristate_q;
    (* syn_useioff *) logic in_q;
    logic pad_in;

    initial tristate_q = 1'b1;

    (* keep *)
    always_ff @(posedge clk) tristate_q <= tristate_next_q[i / 8];

    (* keep *)
    always_ff @(posedge clk) out_q <= dq_next[i];

    always_ff @(posedge clk) in_q <= pad_in;

    BB buffer (.I(out_q), .T(tristate_q), .O(pad_in), .B(sdram_dq[i]));

    assign dq_in_io[i] = in_q;
  end

  // read capture history and fixed-latency output

  assign history = {older, dq_in_io};
  assign history_tap = 3'(4'(READ_LATENCY - 1) - capture_delay);

  always_ff @(posedge clk) begin
    older <= history[HISTORY-2:0];
    read_data <= history[history_tap];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_start <= '0;
      read_beats <= 3'd0;
      read_data_valid <= 1'b0;
    end else begin
      read_start <= {read_start[READ_LATENCY-3:0], column_go && !head.write};
      if (read_start[READ_LATENCY-2]) begin
        read_data_valid <= 1'b1;
        read_beats <= 3'(BURST - 1);
      end else if (read_beats != 3'd0) begin
        read_beats <= read_beats - 3'd1;
      end else begin
        read_data_valid <= 1'b0;
      end
    end
  end

`ifndef SYNTHESIS
  // a block is taken without a handshake, so it must find the queue open
  always_ff @(posedge clk) begin
    if (!reset && block_valid && (phase != RUN || refresh_pending || second.valid))
      $error("sdram_controller: block given while the queue is closed");
  end
`endif

endmodule
