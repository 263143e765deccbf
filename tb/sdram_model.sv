`timescale 1ns / 1ps

module sdram_model
  import tb_report::*;
#(
  parameter NAME = "sdram",
  parameter integer CHANNEL = 0,
  parameter integer CAS_LATENCY = 3,
  parameter real T_RCD = 18.0,
  parameter real T_RP = 18.0,
  parameter real T_RAS = 42.0,
  parameter real T_RAS_MAX = 100000.0,
  parameter real T_RC = 60.0,
  parameter real T_RRD = 12.0,
  parameter real T_RFC = 60.0,
  parameter integer T_WR_CLOCKS = 2,
  parameter integer T_MRD_CLOCKS = 2,
  parameter real T_REFI = 7812.5,
  parameter integer REFRESH_SLACK = 8,
  parameter real T_INIT = 100000.0,
  parameter integer INIT_REFRESHES = 2,
  parameter real T_AC = 5.4,
  parameter real T_OH = 2.5,
  parameter real T_IS = 1.5,
  parameter real T_IH = 0.8,
  parameter real BOARD_DELAY = 0.0,
  parameter integer CHECK_PINS = 1
) (
  input         clk,
  input         cke,
  input         cs_n,
  input         ras_n,
  input         cas_n,
  input         we_n,
  input  [1:0]  ba,
  input  [12:0] a,
  inout  [31:0] dq,
  input  [3:0]  dqm
);

  localparam integer PIPE = 8;

  // memory, sparse unless a dense window is asked for
`ifdef SDRAM_DENSE_BITS
  reg [31:0] memory [0:(1 << `SDRAM_DENSE_BITS) - 1];
  reg [23:0] memory_tag [0:(1 << `SDRAM_DENSE_BITS) - 1];
  reg        memory_used [0:(1 << `SDRAM_DENSE_BITS) - 1];
`else
  logic [31:0] memory [int unsigned];
`endif

  // bank state
  reg     bank_active [0:3];
  reg     bank_auto_precharge [0:3];
  reg [12:0] bank_row [0:3];
  real    bank_activate_time [0:3];
  real    bank_precharge_time [0:3];
  real    bank_idle_time [0:3];
  integer bank_last_write_edge [0:3];

  // mode and init
  integer burst_length;
  reg     burst_full_page;
  reg     single_write;
  integer init_state;
  integer init_refreshes;
  reg     init_mode_set;
  real    first_edge_time;
  real    ready_time;
  integer refreshes;
  reg     refresh_owed_reported;

  // command history
  real    last_activate_time;
  real    last_refresh_time;
  integer last_mode_edge;
  integer edge_count;
  real    edge_time;
  integer uninitialised_reads;
  integer data_beats;
  integer commands_seen;
  real    last_command_time;
  reg     reinit_allowed;

  // bursts in progress
  reg     read_active;
  integer read_bank;
  integer read_column;
  integer read_remaining;
  integer read_start_column;
  reg     write_active;
  integer write_bank;
  integer write_column;
  integer write_remaining;
  integer write_start_column;

  // read output pipeline, index k holds the word for the edge k ahead
  reg        pipe_valid [0:PIPE-1];
  reg        pipe_inverted [0:PIPE-1];
  reg [23:0] pipe_address [0:PIPE-1];
  reg [3:0]  dqm_history [0:3];

  reg [31:0] drive_word;
  reg [3:0]  drive_bytes;
  reg [31:0] next_word;
  reg [3:0]  next_bytes;
  reg        next_valid;

  // +SDRAM_FAIL_CALIBRATION=<mask> inverts the data of the first READ after each initialisation
  // on the channels whose bit is set, so the controller finds no capture clock;
  // +SDRAM_FAIL_CALIBRATION_COUNT=<n> limits this to the first n initialisations
  integer fail_mask;
  integer fail_count;
  integer initialisations;
  reg     calibration_read_due;
  reg     read_inverted;

  // board delay of the read window, which a testbench may set before the first READ
  real board_delay;

  // pin timing
  real last_control_change;
  real last_dq_change;
  reg  write_edge;

  integer i;

  genvar byte_index;
  generate
    for (byte_index = 0; byte_index < 4; byte_index = byte_index + 1) begin : drive
      assign dq[8 * byte_index +: 8] = drive_bytes[byte_index] ? drive_word[8 * byte_index +: 8] : 8'hzz;
    end
  endgenerate

  function automatic string bank_text(input integer bank);
    return $sformatf("%s bank %0d", NAME, bank);
  endfunction

  task automatic violation(input string what);
    error($sformatf("%s: %s (edge %0d)", NAME, what, edge_count));
  endtask

  function automatic reg [23:0] word_address(input integer bank, input integer row, input integer column);
    return {bank[1:0], row[12:0], column[8:0]};
  endfunction

  task automatic memory_write(input reg [23:0] address, input reg [31:0] value, input reg [3:0] mask);
    reg [31:0] old;
    reg [31:0] merged;
    integer b;
    memory_read(address, old, 1'b0);
    merged = old;
    for (b = 0; b < 4; b = b + 1) if (!mask[b]) merged[8 * b +: 8] = value[8 * b +: 8];
`ifdef SDRAM_DENSE_BITS
    if (memory_used[address[`SDRAM_DENSE_BITS - 1:0]] && memory_tag[address[`SDRAM_DENSE_BITS - 1:0]] != address)
      violation($sformatf("dense model window too small for address %h", address));
    memory[address[`SDRAM_DENSE_BITS - 1:0]] = merged;
    memory_tag[address[`SDRAM_DENSE_BITS - 1:0]] = address;
    memory_used[address[`SDRAM_DENSE_BITS - 1:0]] = 1'b1;
`else
    memory[address] = merged;
`endif
  endtask

  task automatic memory_read(input reg [23:0] address, output reg [31:0] value, input reg count_it);
    reg present;
`ifdef SDRAM_DENSE_BITS
    present = memory_used[address[`SDRAM_DENSE_BITS - 1:0]] && memory_tag[address[`SDRAM_DENSE_BITS - 1:0]] == address;
    value = present ? memory[address[`SDRAM_DENSE_BITS - 1:0]] : 32'hxxxx_xxxx;
`else
    present = memory.exists(address);
    value = present ? memory[address] : {8'hDE, address};
`endif
    if (!present && count_it) uninitialised_reads = uninitialised_reads + 1;
  endtask

  initial begin
    for (i = 0; i < 4; i = i + 1) begin
      bank_active[i] = 1'b0;
      bank_auto_precharge[i] = 1'b0;
      bank_row[i] = 13'd0;
      bank_activate_time[i] = -1.0e9;
      bank_precharge_time[i] = -1.0e9;
      bank_idle_time[i] = -1.0e9;
      bank_last_write_edge[i] = -1000;
      dqm_history[i] = 4'hF;
    end
    for (i = 0; i < PIPE; i = i + 1) begin
      pipe_valid[i] = 1'b0;
      pipe_inverted[i] = 1'b0;
      pipe_address[i] = 24'd0;
    end
    if (!$value$plusargs("SDRAM_FAIL_CALIBRATION=%d", fail_mask)) fail_mask = 0;
    if (!$value$plusargs("SDRAM_FAIL_CALIBRATION_COUNT=%d", fail_count)) fail_count = -1;
    if (fail_mask[CHANNEL]) $display("%s: calibration reads inverted%s", NAME,
                                     fail_count < 0 ? "" : $sformatf(" for %0d initialisations", fail_count));
    initialisations = 0;
    calibration_read_due = 1'b0;
    read_inverted = 1'b0;
`ifdef SDRAM_DENSE_BITS
    for (i = 0; i < (1 << `SDRAM_DENSE_BITS); i = i + 1) memory_used[i] = 1'b0;
`endif
    burst_length = 1;
    burst_full_page = 1'b0;
    single_write = 1'b0;
    init_state = 0;
    init_refreshes = 0;
    init_mode_set = 1'b0;
    first_edge_time = -1.0;
    ready_time = -1.0;
    refreshes = 0;
    refresh_owed_reported = 1'b0;
    last_activate_time = -1.0e9;
    last_refresh_time = -1.0e9;
    last_mode_edge = -1000;
    edge_count = 0;
    edge_time = 0.0;
    uninitialised_reads = 0;
    data_beats = 0;
    commands_seen = 0;
    last_command_time = 0.0;
    reinit_allowed = 1'b0;
    read_active = 1'b0;
    write_active = 1'b0;
    drive_word = 32'd0;
    drive_bytes = 4'd0;
    next_valid = 1'b0;
    next_word = 32'd0;
    next_bytes = 4'd0;
    last_control_change = -1.0e9;
    last_dq_change = -1.0e9;
    write_edge = 1'b0;
    board_delay = BOARD_DELAY;
  end

  // setup and hold at the pins
  always @(cke or cs_n or ras_n or cas_n or we_n or ba or a or dqm) begin
    if (CHECK_PINS && first_edge_time >= 0.0 && $realtime - edge_time < T_IH && $realtime > edge_time - 0.0001)
      violation($sformatf("command or address changed %0.3f ns after the clock edge (hold %0.1f ns)",
                          $realtime - edge_time, T_IH));
    last_control_change = $realtime;
  end

  always @(dq) begin
    if (CHECK_PINS && write_edge && $realtime - edge_time < T_IH && drive_bytes == 4'd0)
      violation($sformatf("write data changed %0.3f ns after the clock edge (hold %0.1f ns)",
                          $realtime - edge_time, T_IH));
    last_dq_change = $realtime;
  end

  task automatic check_bank_ready(input integer bank, input string what);
    if (!bank_active[bank]) violation($sformatf("%s to idle %s", what, bank_text(bank)));
    else if ($realtime - bank_activate_time[bank] < T_RCD - 0.001)
      violation($sformatf("%s %0.1f ns after ACTIVE on %s (tRCD %0.1f ns)", what,
                          $realtime - bank_activate_time[bank], bank_text(bank), T_RCD));
    if (bank_auto_precharge[bank])
      violation($sformatf("%s to %s during its auto precharge", what, bank_text(bank)));
  endtask

  task automatic start_precharge(input integer bank, input real when);
    bank_active[bank] = 1'b0;
    bank_precharge_time[bank] = when;
    bank_idle_time[bank] = when + T_RP;
  endtask

  task automatic check_precharge(input integer bank);
    if (bank_active[bank]) begin
      if ($realtime - bank_activate_time[bank] < T_RAS - 0.001)
        violation($sformatf("PRECHARGE %0.1f ns after ACTIVE on %s (tRAS %0.1f ns)",
                            $realtime - bank_activate_time[bank], bank_text(bank), T_RAS));
      if (edge_count - bank_last_write_edge[bank] < T_WR_CLOCKS)
        violation($sformatf("PRECHARGE %0d clocks after write data on %s (tWR %0d clocks)",
                            edge_count - bank_last_write_edge[bank], bank_text(bank), T_WR_CLOCKS));
      if (bank_auto_precharge[bank])
        violation($sformatf("PRECHARGE to %s during its auto precharge", bank_text(bank)));
      start_precharge(bank, $realtime);
      if (read_active && read_bank == bank) read_active = 1'b0;
      if (write_active && write_bank == bank) write_active = 1'b0;
    end
  endtask

  task automatic check_ready(input string what);
    if (init_state != 3) violation($sformatf("%s before the initialisation sequence completed", what));
    if ($realtime - last_refresh_time < T_RFC - 0.001)
      violation($sformatf("%s %0.1f ns after AUTO REFRESH (tRFC %0.1f ns)", what, $realtime - last_refresh_time, T_RFC));
    if (edge_count - last_mode_edge < T_MRD_CLOCKS)
      violation($sformatf("%s %0d clocks after LOAD MODE REGISTER (tMRD %0d)", what, edge_count - last_mode_edge, T_MRD_CLOCKS));
  endtask

  task automatic close_auto_precharge(input real period);
    integer bank;
    real start;
    for (bank = 0; bank < 4; bank = bank + 1)
      if (bank_auto_precharge[bank] && !(read_active && read_bank == bank) && !(write_active && write_bank == bank)) begin
        start = $realtime;
        if (bank_last_write_edge[bank] == edge_count) start = start + T_WR_CLOCKS * period;
        if (start < bank_activate_time[bank] + T_RAS) start = bank_activate_time[bank] + T_RAS;
        bank_auto_precharge[bank] = 1'b0;
        start_precharge(bank, start);
      end
  endtask

  function automatic integer next_column(input integer start, input integer column);
    integer span;
    span = burst_full_page ? 512 : burst_length;
    return (start & ~(span - 1)) | ((column + 1) & (span - 1));
  endfunction

  // the next controller reset may leave banks open and start the initialisation again
  task allow_reinit();
    reinit_allowed = 1'b1;
  endtask

  // command decode, one clock edge
  always @(posedge clk) begin : edge_process
    reg [3:0] command;
    integer bank;
    integer column;
    reg [31:0] word;
    real period;

    if (first_edge_time < 0.0) first_edge_time = $realtime;
    period = $realtime - edge_time;
    edge_time = $realtime;
    edge_count = edge_count + 1;
    bank = ba;
    command = {cs_n, ras_n, cas_n, we_n};
    write_edge = 1'b0;

    if (CHECK_PINS && cke === 1'b1 && $realtime - last_control_change < T_IS && edge_count > 1)
      violation($sformatf("command or address changed %0.3f ns before the clock edge (setup %0.1f ns)",
                          $realtime - last_control_change, T_IS));

    // advance the output pipeline
    for (i = 0; i < PIPE - 1; i = i + 1) begin
      pipe_valid[i] = pipe_valid[i + 1];
      pipe_inverted[i] = pipe_inverted[i + 1];
      pipe_address[i] = pipe_address[i + 1];
    end
    pipe_valid[PIPE - 1] = 1'b0;
    pipe_inverted[PIPE - 1] = 1'b0;

    if (commands_seen > 0 && cke !== 1'b1 && !reinit_allowed) violation("CKE low after initialisation (power down is not modelled)");
    if (cke === 1'b1 && !cs_n && command[2:0] != 3'b111) begin
      commands_seen = commands_seen + 1;
      // a controller reset starts the initialisation again after the full wait; contents are lost
      if (reinit_allowed && command[2:0] == 3'b010 && a[10] && $realtime - last_command_time >= T_INIT - 0.001) begin
        init_state = 0;
        init_refreshes = 0;
        init_mode_set = 1'b0;
        refreshes = 0;
        refresh_owed_reported = 1'b0;
        read_active = 1'b0;
        write_active = 1'b0;
        for (i = 0; i < 4; i = i + 1) begin
          bank_active[i] = 1'b0;
          bank_auto_precharge[i] = 1'b0;
        end
        first_edge_time = last_command_time;
        reinit_allowed = 1'b0;
`ifndef SDRAM_DENSE_BITS
        memory.delete();
`endif
      end
      last_command_time = $realtime;
      if ($isunknown({ras_n, cas_n, we_n, ba, a})) violation("unknown command or address");
    end
    if (cke === 1'b1 && $isunknown(cs_n)) violation("unknown chip select");

    if (cke === 1'b1 && cs_n === 1'b0) begin
      case (command[2:0])
        3'b111: ;

        // active
        3'b011: begin
          check_ready("ACTIVE");
          if (bank_active[bank] || bank_auto_precharge[bank]) violation($sformatf("ACTIVE to open %s", bank_text(bank)));
          if ($realtime < bank_idle_time[bank] - 0.001)
            violation($sformatf("ACTIVE %0.1f ns after PRECHARGE on %s (tRP %0.1f ns)",
                                $realtime - bank_precharge_time[bank], bank_text(bank), T_RP));
          if ($realtime - bank_activate_time[bank] < T_RC - 0.001)
            violation($sformatf("ACTIVE %0.1f ns after ACTIVE on %s (tRC %0.1f ns)",
                                $realtime - bank_activate_time[bank], bank_text(bank), T_RC));
          if ($realtime - last_activate_time < T_RRD - 0.001)
            violation($sformatf("ACTIVE %0.1f ns after ACTIVE on another bank (tRRD %0.1f ns)",
                                $realtime - last_activate_time, T_RRD));
          bank_active[bank] = 1'b1;
          bank_row[bank] = a;
          bank_activate_time[bank] = $realtime;
          last_activate_time = $realtime;
        end

        // read
        3'b101: begin
          check_ready("READ");
          check_bank_ready(bank, "READ");
          if (write_active) write_active = 1'b0;
          read_active = 1'b1;
          read_bank = bank;
          read_start_column = a[8:0];
          read_column = a[8:0];
          read_remaining = burst_full_page ? -1 : burst_length;
          bank_auto_precharge[bank] = a[10];
          read_inverted = calibration_read_due;
          calibration_read_due = 1'b0;
        end

        // write
        3'b100: begin
          check_ready("WRITE");
          check_bank_ready(bank, "WRITE");
          if (pipe_valid[0] && dqm_history[1] != 4'hF)
            violation("DQ contention: WRITE while read data is driven (DQM must mask it two clocks ahead)");
          for (i = 0; i < PIPE; i = i + 1) pipe_valid[i] = 1'b0;
          read_active = 1'b0;
          write_active = 1'b1;
          write_bank = bank;
          write_start_column = a[8:0];
          write_column = a[8:0];
          write_remaining = single_write ? 1 : (burst_full_page ? -1 : burst_length);
          bank_auto_precharge[bank] = a[10];
        end

        // burst terminate
        3'b110: begin
          check_ready("BURST TERMINATE");
          read_active = 1'b0;
          write_active = 1'b0;
        end

        // precharge
        3'b010: begin
          if (init_state == 0) begin
            if (!a[10]) violation("first command after power-up is not PRECHARGE ALL");
            if ($realtime - first_edge_time < T_INIT - 0.001)
              violation($sformatf("PRECHARGE ALL %0.1f us after power-up (initial wait %0.1f us)",
                                  ($realtime - first_edge_time) / 1000.0, T_INIT / 1000.0));
            init_state = 1;
            for (i = 0; i < 4; i = i + 1) start_precharge(i, $realtime);
          end else begin
            if ($realtime - last_refresh_time < T_RFC - 0.001)
              violation($sformatf("PRECHARGE %0.1f ns after AUTO REFRESH (tRFC %0.1f ns)", $realtime - last_refresh_time, T_RFC));
            if (a[10]) begin
              for (i = 0; i < 4; i = i + 1) check_precharge(i);
            end else begin
              check_precharge(bank);
            end
          end
        end

        // auto refresh
        3'b001: begin
          if (init_state == 0) violation("AUTO REFRESH before PRECHARGE ALL of the initialisation");
          if (edge_count - last_mode_edge < T_MRD_CLOCKS)
            violation($sformatf("AUTO REFRESH %0d clocks after LOAD MODE REGISTER (tMRD %0d)", edge_count - last_mode_edge, T_MRD_CLOCKS));
          if ($realtime - last_refresh_time < T_RFC - 0.001)
            violation($sformatf("AUTO REFRESH %0.1f ns after AUTO REFRESH (tRFC %0.1f ns)", $realtime - last_refresh_time, T_RFC));
          for (i = 0; i < 4; i = i + 1) begin
            if (bank_active[i] || bank_auto_precharge[i]) violation($sformatf("AUTO REFRESH with %s open", bank_text(i)));
            else if ($realtime < bank_idle_time[i] - 0.001)
              violation($sformatf("AUTO REFRESH %0.1f ns after PRECHARGE on %s (tRP %0.1f ns)",
                                  $realtime - bank_precharge_time[i], bank_text(i), T_RP));
          end
          last_refresh_time = $realtime;
          if (init_state == 3) refreshes = refreshes + 1;
          else init_refreshes = init_refreshes + 1;
        end

        // load mode register
        3'b000: begin
          if (init_state == 0) violation("LOAD MODE REGISTER before PRECHARGE ALL of the initialisation");
          if ($realtime - last_refresh_time < T_RFC - 0.001)
            violation($sformatf("LOAD MODE REGISTER %0.1f ns after AUTO REFRESH (tRFC %0.1f ns)", $realtime - last_refresh_time, T_RFC));
          if (edge_count - last_mode_edge < T_MRD_CLOCKS)
            violation("LOAD MODE REGISTER within tMRD of the previous one");
          for (i = 0; i < 4; i = i + 1)
            if (bank_active[i] || bank_auto_precharge[i] || $realtime < bank_idle_time[i] - 0.001)
              violation($sformatf("LOAD MODE REGISTER while %s is not idle", bank_text(i)));
          if (ba != 2'd0 || a[12:10] != 3'd0 || a[8:7] != 2'd0) violation($sformatf("reserved mode register bits set (BA %0d A %h)", ba, a));
          if (a[6:4] != CAS_LATENCY[2:0]) violation($sformatf("mode register CAS latency %0d, the part runs at %0d", a[6:4], CAS_LATENCY));
          if (a[3]) violation("interleaved burst order is not modelled");
          case (a[2:0])
            3'd0: burst_length = 1;
            3'd1: burst_length = 2;
            3'd2: burst_length = 4;
            3'd3: burst_length = 8;
            3'd7: burst_length = 512;
            default: violation($sformatf("reserved burst length code %0d", a[2:0]));
          endcase
          burst_full_page = (a[2:0] == 3'd7);
          single_write = a[9];
          last_mode_edge = edge_count;
          init_mode_set = 1'b1;
        end
      endcase
    end

    // initialisation complete
    if (init_state == 1 && init_mode_set && init_refreshes >= INIT_REFRESHES) begin
      init_state = 3;
      ready_time = $realtime;
      initialisations = initialisations + 1;
      calibration_read_due = fail_mask[CHANNEL] && (fail_count < 0 || initialisations <= fail_count);
    end

    // write data of this edge
    if (write_active) begin
      write_edge = 1'b1;
      if (CHECK_PINS && $realtime - last_dq_change < T_IS)
        violation($sformatf("write data changed %0.3f ns before the clock edge (setup %0.1f ns)", $realtime - last_dq_change, T_IS));
      if (!bank_active[write_bank]) violation($sformatf("write data to idle %s", bank_text(write_bank)));
      if ($isunknown(dq) && dqm != 4'hF) violation("unknown write data");
      memory_write(word_address(write_bank, bank_row[write_bank], write_column), dq, dqm);
      data_beats = data_beats + 1;
      bank_last_write_edge[write_bank] = edge_count;
      write_column = next_column(write_start_column, write_column);
      if (write_remaining > 0) begin
        write_remaining = write_remaining - 1;
        if (write_remaining == 0) write_active = 1'b0;
      end
    end

    // column read of this edge
    if (read_active) begin
      pipe_valid[CAS_LATENCY] = 1'b1;
      pipe_inverted[CAS_LATENCY] = read_inverted;
      data_beats = data_beats + 1;
      pipe_address[CAS_LATENCY] = word_address(read_bank, bank_row[read_bank], read_column);
      read_column = next_column(read_start_column, read_column);
      if (read_remaining > 0) begin
        read_remaining = read_remaining - 1;
        if (read_remaining == 0) read_active = 1'b0;
      end
    end

    close_auto_precharge(period);

    // open rows and refresh rate
    for (i = 0; i < 4; i = i + 1)
      if (!reinit_allowed && bank_active[i] && $realtime - bank_activate_time[i] > T_RAS_MAX)
        violation($sformatf("%s open for more than %0.1f us (tRAS max)", bank_text(i), T_RAS_MAX / 1000.0));
    if (init_state == 3 && !reinit_allowed && !refresh_owed_reported && $rtoi(($realtime - ready_time) / T_REFI) - refreshes > REFRESH_SLACK) begin
      violation($sformatf("%0d refreshes in %0.1f us, more than %0d behind one per %0.4f us",
                          refreshes, ($realtime - ready_time) / 1000.0, REFRESH_SLACK, T_REFI / 1000.0));
      refresh_owed_reported = 1'b1;
    end

    // word for the next edge; DQM masks read data two clocks later
    dqm_history[3] = dqm_history[2];
    dqm_history[2] = dqm_history[1];
    dqm_history[1] = dqm_history[0];
    dqm_history[0] = dqm;
    next_valid = pipe_valid[1];
    next_bytes = pipe_valid[1] ? ~dqm_history[1] : 4'd0;
    if (pipe_valid[1]) memory_read(pipe_address[1], next_word, 1'b1);
    if (pipe_valid[1] && pipe_inverted[1]) next_word = ~next_word;
    fork
      drive_later(next_valid, next_word, next_bytes);
    join_none
  end

  // Output timing: old data held for tOH, new data valid tAC after the edge. The board delay moves both by
  // the clock's way out to the part and the data's way back, which the pins of the model do not see.
  task automatic drive_later(input reg valid, input reg [31:0] word, input reg [3:0] bytes);
    #(board_delay + T_OH);
    if (valid) begin
`ifdef VERILATOR
      drive_word = ~word;
`else
      drive_word = 32'hxxxx_xxxx;
`endif
      drive_bytes = bytes;
    end else begin
      drive_bytes = 4'd0;
    end
    #(T_AC - T_OH);
    if (valid) drive_word = word;
  endtask

endmodule
