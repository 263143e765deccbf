module register_block
  import shell_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               core_busy,
  input  logic [3:0]         request_reset,
  input  logic               reply_reset,

  input  logic [3:0]         control_request_valid,
  output logic [3:0]         control_request_ready,
  input  logic [3:0][7:0]    control_request_data,
  input  logic [3:0]         control_request_last,
  output logic [3:0]         control_reply_valid,
  input  logic [3:0]         control_reply_ready,
  output logic [3:0][7:0]    control_reply_data,
  output logic [3:0]         control_reply_last,

  output logic               reg_request,
  output logic               reg_write,
  output logic [9:0]         reg_address,
  output logic [31:0]        reg_write_data,
  input  logic               reg_response,
  input  logic [31:0]        reg_read_data,
  input  logic               reg_error,

  input  logic [1:0]         variant_id,
  input  logic [15:0]        epoch,
  output config_write_t      config_write,
  output logic [3:0]         status_select,
  input  logic [3:0][31:0]   status_word,
  input  port_flags_t [3:0]  port_flags,
  input  logic               sdram_calibrated,
  input  logic [9:0]         sdram_calibration,
  output logic [6:0]         soft_reset,
  output logic               reboot
);

  localparam logic [31:0] ID_VALUE = 32'h5AB1_0001;
  localparam logic [31:0] REBOOT_KEY = 32'h5AB0_B007;
  localparam int HEADER_BYTES = 16;
  localparam int OPS_MAX = 64;
  localparam int CORE_TIMEOUT = 31;
  localparam int BUSY_WAIT = 8;

  // A counter read waits for status_select to leave this block, to be
  // registered in the port and to return as the port's registered word.
  localparam int STATUS_WAIT = 2;

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_UNKNOWN = 2'd1;
  localparam logic [1:0] STATUS_BUSY = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    FETCH,
    FETCH_DATA,
    LOAD,
    DECODE,
    EXECUTE,
    CORE_WAIT
  } state_t;

  typedef enum logic [1:0] {
    REPLY_IDLE,
    REPLY_HEADER,
    REPLY_DATA
  } reply_state_t;

  // A request passes through four slots in turn: received, executed, and
  // replied. Execution never waits for the reply path, so requests keep
  // running through a transmit reset and their replies follow it.
  logic         intake_active;
  logic [1:0]   intake_port;
  logic [1:0]   intake_slot;
  logic [9:0]   byte_count;
  logic [15:0]  frame_ops;
  logic [23:0]  op_word;
  logic [3:0]   slot_full;
  logic [3:0]   slot_done;
  logic [1:0]   slot_port [4];
  logic [6:0]   slot_ops [4];
  logic [7:0]   header_bytes [64];

  state_t       state;
  logic [1:0]   exec_slot;
  logic [6:0]   op_index;
  logic [6:0]   op_count;
  logic [4:0]   wait_count;
  logic [6:0]   soft_reset_pending;
  logic         reboot_pending;

  reply_state_t reply_state;
  logic [1:0]   reply_slot;
  logic [1:0]   port;
  logic [3:0]   header_count;
  logic [6:0]   word_index;
  logic [1:0]   word_byte;
  logic         word_read;
  logic         reply_take;
  logic         reply_end;
  logic [31:0]  reply_read_word;

  logic         byte_valid;
  logic [7:0]   byte_data;
  logic         byte_last;
  logic         frame_good;
  logic [9:0]   frame_bytes;
  logic [3:0]   request_waiting;

  logic         buffer_write;
  logic [6:0]   buffer_write_index;
  logic [31:0]  buffer_read_word;

  // operation being executed
  logic [7:0]   op_code;
  logic [15:0]  op_address;
  logic [31:0]  op_data;
  logic         core_op;
  logic         commit;
  logic [1:0]   commit_status;
  logic [31:0]  commit_data;
  logic         result_first, result_second;
  logic [8:0]   first_address, second_address, result_address;
  logic [31:0]  first_data, second_data, result_data;

  // shell registers
  logic [15:0]  data_udp_port;
  logic [15:0]  control_udp_port;
  logic [15:0]  host_mac_high;
  logic [31:0]  host_mac_low;
  logic [31:0]  host_ip;
  logic [15:0]  host_udp_port;
  logic [15:0]  xoff_bytes;
  logic [15:0]  xon_bytes;
  logic [7:0]   xoff_frames;
  logic [7:0]   xon_frames;
  logic [15:0]  pause_quanta;
  logic [31:0]  scratch;
  logic [15:0]  port_mac_high [4];
  logic [31:0]  port_mac_low [4];
  logic [31:0]  port_ip [4];
  logic         port_enable [4];

  logic         shell_known;
  logic         shell_writable;
  logic [31:0]  shell_value;
  logic [31:0]  port_value;
  logic [31:0]  global_value;
  logic         port_known;
  logic         global_known;
  logic         counter_op;
  port_config_t [3:0] reset_config;

  // request intake
  assign request_waiting = control_request_valid & ~request_reset;
  assign byte_valid = intake_active && control_request_valid[intake_port] && !request_reset[intake_port];
  assign byte_data = control_request_data[intake_port];
  assign byte_last = control_request_last[intake_port];

  always_comb begin
    control_request_ready = 4'b0000;
    control_request_ready[intake_port] = intake_active && !request_reset[intake_port];
  end

  assign frame_bytes = byte_count + 10'd1;
  assign frame_good = frame_ops != 16'd0 && frame_ops <= 16'(OPS_MAX)
                   && {6'd0, frame_bytes} == 16'(HEADER_BYTES) + {frame_ops[12:0], 3'b000};

  always_ff @(posedge clk) begin
    if (byte_valid && byte_count < 10'(HEADER_BYTES)) header_bytes[{intake_slot, byte_count[3:0]}] <= byte_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      intake_active <= 1'b0;
      intake_port <= 2'd3;
      intake_slot <= 2'd0;
      byte_count <= 10'd0;
    end else if (!intake_active) begin
      // round robin, one whole request at a time
      byte_count <= 10'd0;
      if (!slot_full[intake_slot]) begin
        if (request_waiting[2'(intake_port + 2'd1)]) begin intake_port <= 2'(intake_port + 2'd1); intake_active <= 1'b1; end
        else if (request_waiting[2'(intake_port + 2'd2)]) begin intake_port <= 2'(intake_port + 2'd2); intake_active <= 1'b1; end
        else if (request_waiting[2'(intake_port + 2'd3)]) begin intake_port <= 2'(intake_port + 2'd3); intake_active <= 1'b1; end
        else if (request_waiting[intake_port]) intake_active <= 1'b1;
      end
    end else if (request_reset[intake_port]) begin
      // the rest of a request cut by a receive reset never comes
      intake_active <= 1'b0;
    end else if (byte_valid) begin
      if (byte_count < 10'(HEADER_BYTES)) frame_ops <= {frame_ops[7:0], byte_data};
      op_word <= {op_word[15:0], byte_data};
      if (byte_count != 10'h3FF) byte_count <= byte_count + 10'd1;
      if (byte_last) begin
        // A request of the wrong length is dropped without a reply.
        intake_active <= 1'b0;
        if (frame_good) intake_slot <= intake_slot + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (byte_valid && byte_last && frame_good) begin
      slot_port[intake_slot] <= intake_port;
      slot_ops[intake_slot] <= frame_ops[6:0];
    end
  end

  // operation buffer, two words per operation: opcode, status and address, then data
  assign buffer_write = byte_valid && byte_count >= 10'(HEADER_BYTES) && byte_count[1:0] == 2'd3
                     && byte_count < 10'(HEADER_BYTES + 8 * OPS_MAX);
  assign buffer_write_index = 7'((byte_count - 10'(HEADER_BYTES)) >> 2);

  sdp_ram #(.WIDTH(32), .DEPTH(8 * OPS_MAX)) op_buffer (
    .write_clk(clk),
    .write_enable(buffer_write),
    .write_address({intake_slot, buffer_write_index}),
    .write_data({op_word[23:0], byte_data}),
    .read_clk(clk),
    .read_enable(state == FETCH || state == FETCH_DATA),
    .read_address({exec_slot, op_index[5:0], state == FETCH_DATA}),
    .read_data(buffer_read_word)
  );

  // reply words in the same layout
  // Both words of a result are written from registers, the status word one
  // cycle and the data word two cycles after the commit, which keeps the
  // commit decision off the RAM inputs. The reply reads them no earlier than
  // after its 16 header bytes.
  always_ff @(posedge clk) begin
    first_address <= {exec_slot, op_index[5:0], 1'b0};
    first_data <= {op_code, 6'd0, commit_status, op_address};
    second_address <= result_address;
    second_data <= result_data;
  end

  sdp_ram #(.WIDTH(32), .DEPTH(8 * OPS_MAX)) result_buffer (
    .write_clk(clk),
    .write_enable(result_first || result_second),
    .write_address(result_first ? first_address : second_address),
    .write_data(result_first ? first_data : second_data),
    .read_clk(clk),
    .read_enable(word_read),
    .read_address({reply_slot, reply_state == REPLY_DATA ? word_index + 7'd1 : 7'd0}),
    .read_data(reply_read_word)
  );

  // SDRAM calibration result from sdram_clk
  // The result is held there from the edge that raises sdram_calibrated, so
  // it is taken once, after sdram_calibrated has passed two stages.
  logic        calibrated_seen;
  logic        calibrated_before;
  logic [31:0] sdram_status;

  sync_bits #(.WIDTH(1)) calibrated_sync (.clk(clk), .reset(reset), .d(sdram_calibrated), .q(calibrated_seen));

  always_ff @(posedge clk) begin
    if (reset || !calibrated_seen) begin
      calibrated_before <= 1'b0;
      sdram_status <= 32'd0;
    end else begin
      calibrated_before <= 1'b1;
      if (!calibrated_before)
        sdram_status <= {16'd0, sdram_calibration[9:6], sdram_calibration[5:2], 5'd0, sdram_calibration[1:0], 1'b1};
    end
  end

  // port counters
  assign counter_op = op_address[15:7] == 9'b000000_010 && op_address[4:0] >= 5'h04 && op_address[4:0] <= 5'h10;

  (* keep *)
  always_ff @(posedge clk) status_select <= 4'(op_address[4:0] - 5'h04);

  // shell register decode, registered in the cycle after the operation is loaded
  always_comb begin
    logic [1:0]   p;
    logic [4:0]   offset;
    p = op_address[6:5];
    offset = op_address[4:0];

    global_known = 1'b1;
    case (op_address[9:0])
      10'h000: global_value = ID_VALUE;
      10'h001: global_value = {30'd0, variant_id};
      10'h002: global_value = 32'd0;
      10'h003: global_value = {16'd0, epoch};
      10'h004: global_value = 32'd0;
      10'h005: global_value = {16'd0,
                               port_enable[3] && port_flags[3].configured, port_enable[2] && port_flags[2].configured,
                               port_enable[1] && port_flags[1].configured, port_enable[0] && port_flags[0].configured,
                               port_flags[3].xoff, port_flags[2].xoff, port_flags[1].xoff, port_flags[0].xoff,
                               port_flags[3].paused, port_flags[2].paused, port_flags[1].paused, port_flags[0].paused,
                               port_flags[3].up, port_flags[2].up, port_flags[1].up, port_flags[0].up};
      10'h006: global_value = {16'd0, data_udp_port};
      10'h007: global_value = {16'd0, control_udp_port};
      10'h008: global_value = {16'd0, host_mac_high};
      10'h009: global_value = host_mac_low;
      10'h00A: global_value = host_ip;
      10'h00B: global_value = {16'd0, host_udp_port};
      10'h00C: global_value = {16'd0, xoff_bytes};
      10'h00D: global_value = {16'd0, xon_bytes};
      10'h00E: global_value = {24'd0, xoff_frames};
      10'h00F: global_value = {24'd0, xon_frames};
      10'h010: global_value = {16'd0, pause_quanta};
      10'h011: global_value = scratch;
      10'h012: global_value = sdram_status;
      default: begin
        global_value = 32'd0;
        global_known = 1'b0;
      end
    endcase

    port_known = op_address[9:7] == 3'b010 && offset <= 5'h10;
    case (offset)
      5'h00: port_value = {16'd0, port_mac_high[p]};
      5'h01: port_value = port_mac_low[p];
      5'h02: port_value = port_ip[p];
      5'h03: port_value = {31'd0, port_enable[p]};
      default: port_value = status_word[p];
    endcase
  end

  always_ff @(posedge clk) begin
    shell_known <= op_address[15:10] == 6'd0 && (global_known || port_known);
    shell_value <= port_known ? port_value : global_value;
    shell_writable <= op_address[15:10] == 6'd0
                   && (global_known && (op_address[4:0] == 5'h02 || op_address[4:0] == 5'h04
                                        || op_address[4:0] >= 5'h06 && op_address[4:0] <= 5'h11)
                       || port_known && op_address[4:0] <= 5'h03);
  end

  // operation result
  assign core_op = op_code <= 8'd1 && op_address[15:10] == 6'b000001;

  always_comb begin
    commit = 1'b0;
    commit_status = STATUS_OK;
    commit_data = 32'd0;
    if (state == EXECUTE && !(core_op && (!core_busy || wait_count != 5'(BUSY_WAIT)))
        && !(counter_op && wait_count != 5'(STATUS_WAIT))) begin
      commit = 1'b1;
      if (op_code > 8'd1) commit_status = STATUS_UNKNOWN;
      else if (core_op) commit_status = STATUS_BUSY;
      else if (!shell_known) commit_status = STATUS_UNKNOWN;
      else if (op_code == 8'd0) commit_data = shell_value;
      else commit_data = op_data;
    end else if (state == CORE_WAIT && reg_response) begin
      commit = 1'b1;
      if (reg_error) commit_status = STATUS_UNKNOWN;
      else if (op_code == 8'd0) commit_data = reg_read_data;
      else commit_data = op_data;
    end else if (state == CORE_WAIT && (core_busy || wait_count == 5'(CORE_TIMEOUT))) begin
      // A core that goes into reset mid-access never answers.
      commit = 1'b1;
      commit_status = STATUS_BUSY;
    end
  end

  // execution
  always_ff @(posedge clk) begin
    reg_request <= 1'b0;
    soft_reset <= 7'd0;
    result_first <= commit;
    result_second <= result_first;
    result_address <= {exec_slot, op_index[5:0], 1'b1};
    result_data <= commit_data;

    if (reset) begin
      state <= IDLE;
      exec_slot <= 2'd0;
      slot_done <= 4'd0;
      op_index <= 7'd0;
      op_count <= 7'd0;
      wait_count <= 5'd0;
      op_code <= 8'd0;
      op_address <= 16'd0;
      op_data <= 32'd0;
      soft_reset_pending <= 7'd0;
      reboot_pending <= 1'b0;
      reboot <= 1'b0;
      result_first <= 1'b0;
      result_second <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          op_index <= 7'd0;
          if (slot_full[exec_slot] && !slot_done[exec_slot]) begin
            op_count <= slot_ops[exec_slot];
            state <= FETCH;
          end
        end

        FETCH: state <= FETCH_DATA;

        FETCH_DATA: begin
          op_code <= buffer_read_word[31:24];
          op_address <= buffer_read_word[15:0];
          state <= LOAD;
        end

        LOAD: begin
          op_data <= buffer_read_word;
          state <= DECODE;
        end

        // A core operation waits a few cycles for the core to leave reset
        // before it answers busy, so that one is ready to reach the core in
        // the first cycles after the reset ends.
        DECODE, EXECUTE: if (core_op && !core_busy) begin
          reg_request <= 1'b1;
          wait_count <= 5'd0;
          state <= CORE_WAIT;
        end else begin
          wait_count <= state == DECODE ? 5'd0 : wait_count + 5'd1;
          state <= EXECUTE;
        end

        CORE_WAIT: wait_count <= wait_count + 5'd1;

        default: state <= IDLE;
      endcase

      if (commit) begin
        op_index <= op_index + 7'd1;
        if (state == EXECUTE && commit_status == STATUS_OK && op_code == 8'd1 && op_address == 16'h0002)
          soft_reset_pending <= soft_reset_pending | op_data[6:0];
        if (state == EXECUTE && commit_status == STATUS_OK && op_code == 8'd1 && op_address == 16'h0004
            && op_data == REBOOT_KEY)
          reboot_pending <= 1'b1;
        if (op_index + 7'd1 == op_count) begin
          slot_done[exec_slot] <= 1'b1;
          exec_slot <= exec_slot + 2'd1;
          state <= IDLE;
        end else begin
          state <= FETCH;
        end
      end

      // SOFT_RESET and REBOOT take effect after the last operation
      if (state == IDLE) begin
        soft_reset <= soft_reset_pending;
        soft_reset_pending <= 7'd0;
        if (reboot_pending) reboot <= 1'b1;
      end

      if (reply_end) slot_done[reply_slot] <= 1'b0;
    end
  end

  logic unused_bits;
  assign unused_bits = ^buffer_read_word[23:16];

  assign reg_write = op_code == 8'd1;
  assign reg_address = op_address[9:0];
  assign reg_write_data = op_data;

  // reply stream
  // A transmit reset empties the reply queue of the port, so a reply cut by
  // it is sent again from its start once the reset is over.
  logic [5:0] op_count_reply;
  assign op_count_reply = 6'(slot_ops[reply_slot] - 7'd1);
  assign reply_take = control_reply_ready[port] && !reply_reset;
  assign reply_end = reply_state == REPLY_DATA && reply_take && word_byte == 2'd3
                  && word_index == {op_count_reply, 1'b1};
  assign word_read = reply_take && (reply_state == REPLY_HEADER && header_count == 4'(HEADER_BYTES - 1)
                                    || reply_state == REPLY_DATA && word_byte == 2'd3);

  always_ff @(posedge clk) begin
    if (reset) begin
      reply_state <= REPLY_IDLE;
      reply_slot <= 2'd0;
      port <= 2'd0;
      header_count <= 4'd0;
      word_index <= 7'd0;
      word_byte <= 2'd0;
      slot_full <= 4'd0;
    end else begin
      if (byte_valid && byte_last && frame_good) slot_full[intake_slot] <= 1'b1;

      case (reply_state)
        REPLY_IDLE: begin
          header_count <= 4'd0;
          word_index <= 7'd0;
          word_byte <= 2'd0;
          if (slot_done[reply_slot] && !reply_reset) begin
            port <= slot_port[reply_slot];
            reply_state <= REPLY_HEADER;
          end
        end

        REPLY_HEADER: if (reply_reset) begin
          reply_state <= REPLY_IDLE;
        end else if (reply_take) begin
          header_count <= header_count + 4'd1;
          if (header_count == 4'(HEADER_BYTES - 1)) reply_state <= REPLY_DATA;
        end

        REPLY_DATA: if (reply_reset) begin
          reply_state <= REPLY_IDLE;
        end else if (reply_take) begin
          word_byte <= word_byte + 2'd1;
          if (word_byte == 2'd3) word_index <= word_index + 7'd1;
          if (reply_end) begin
            slot_full[reply_slot] <= 1'b0;
            reply_slot <= reply_slot + 2'd1;
            reply_state <= REPLY_IDLE;
          end
        end

        default: reply_state <= REPLY_IDLE;
      endcase
    end
  end

  always_comb begin
    control_reply_valid = 4'b0000;
    control_reply_last = 4'b0000;
    for (int p = 0; p < 4; p++) begin
      control_reply_data[p] = reply_state == REPLY_HEADER ? header_bytes[{reply_slot, header_count}]
                                                          : reply_read_word[{2'(2'd3 - word_byte), 3'b000} +: 8];
    end
    control_reply_valid[port] = reply_state != REPLY_IDLE && !reply_reset;
    control_reply_last[port] = reply_state == REPLY_DATA && word_byte == 2'd3 && word_index == {op_count_reply, 1'b1};
  end

  // register writes
  logic write_strobe;
  assign write_strobe = commit && state == EXECUTE && op_code == 8'd1 && shell_writable;

  // the ports reset their own copies to the same values
  for (genvar p = 0; p < 4; p++) begin : reset_value
    assign reset_config[p] = config_reset(2'(p));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      data_udp_port <= reset_config[0].data_port;
      control_udp_port <= reset_config[0].control_port;
      host_mac_high <= reset_config[0].host_mac[47:32];
      host_mac_low <= reset_config[0].host_mac[31:0];
      host_ip <= reset_config[0].host_ip;
      host_udp_port <= reset_config[0].host_port;
      xoff_bytes <= reset_config[0].xoff_bytes;
      xon_bytes <= reset_config[0].xon_bytes;
      xoff_frames <= reset_config[0].xoff_frames;
      xon_frames <= reset_config[0].xon_frames;
      pause_quanta <= reset_config[0].pause_quanta;
      scratch <= 32'd0;
      for (int p = 0; p < 4; p++) begin
        port_mac_high[p] <= reset_config[p].mac[47:32];
        port_mac_low[p] <= reset_config[p].mac[31:0];
        port_ip[p] <= reset_config[p].ip;
        port_enable[p] <= reset_config[p].enable;
      end
    end else if (write_strobe) begin
      if (op_address[9:7] == 3'b010) begin
        case (op_address[4:0])
          5'h00: port_mac_high[op_address[6:5]] <= op_data[15:0];
          5'h01: port_mac_low[op_address[6:5]] <= op_data;
          5'h02: port_ip[op_address[6:5]] <= op_data;
          5'h03: port_enable[op_address[6:5]] <= op_data[0];
          default: ;
        endcase
      end else begin
        case (op_address[4:0])
          5'h06: data_udp_port <= op_data[15:0];
          5'h07: control_udp_port <= op_data[15:0];
          5'h08: host_mac_high <= op_data[15:0];
          5'h09: host_mac_low <= op_data;
          5'h0A: host_ip <= op_data;
          5'h0B: host_udp_port <= op_data[15:0];
          5'h0C: xoff_bytes <= op_data[15:0];
          5'h0D: xon_bytes <= op_data[15:0];
          5'h0E: xoff_frames <= op_data[7:0];
          5'h0F: xon_frames <= op_data[7:0];
          5'h10: pause_quanta <= op_data[15:0];
          5'h11: scratch <= op_data;
          default: ;
        endcase
      end
    end
  end

  // write bus to the ports
  // Kept, as are the core register port's registers in the shell, because
  // synthesis would otherwise merge the two sets, which hold the same address
  // and data.
  (* keep *)
  always_ff @(posedge clk) begin
    config_write.valid <= !reset && write_strobe;
    config_write.all_ports <= op_address[9:7] != 3'b010;
    config_write.port <= op_address[6:5];
    config_write.index <= op_address[4:0];
    config_write.value <= op_data;
  end

`ifndef SYNTHESIS
  // what every port's copy must hold once no write is in flight
  port_config_t [3:0] expected_config;

  for (genvar p = 0; p < 4; p++) begin : expected
    assign expected_config[p].mac = {port_mac_high[p], port_mac_low[p]};
    assign expected_config[p].ip = port_ip[p];
    assign expected_config[p].enable = port_enable[p];
    assign expected_config[p].data_port = data_udp_port;
    assign expected_config[p].control_port = control_udp_port;
    assign expected_config[p].host_mac = {host_mac_high, host_mac_low};
    assign expected_config[p].host_ip = host_ip;
    assign expected_config[p].host_port = host_udp_port;
    assign expected_config[p].xoff_bytes = xoff_bytes;
    assign expected_config[p].xon_bytes = xon_bytes;
    assign expected_config[p].xoff_frames = xoff_frames;
    assign expected_config[p].xon_frames = xon_frames;
    assign expected_config[p].pause_quanta = pause_quanta;
  end

  // result writes never meet, and a reply never reads a slot with a result
  // still on its way to the RAM
  logic [3:0][2:0] results_pending;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      if (reset) results_pending[slot] <= '0;
      else results_pending[slot] <= results_pending[slot] + 3'(commit && exec_slot == 2'(slot))
                                    - 3'(result_second && second_address[8:7] == 2'(slot));
    end
    if (!reset && result_first && result_second)
      $error("register_block: two result writes in one cycle");
    if (!reset && word_read && results_pending[reply_slot] != '0)
      $error("register_block: reply slot %0d read while a result is written", reply_slot);
  end
`endif

endmodule
