module mac_receive
  import shell_pkg::*;
(
  input  logic            rx_clk,
  input  logic            rx_reset,

  input  logic            rx_dv,
  input  logic            rx_er,
  input  logic [7:0]      rx_byte,

  input  receive_config_t config_copy,
  input  logic            configured,
  input  logic            loss_toggle,

  // frame FIFO write side
  input  logic            fifo_usable,
  output logic            fifo_begin,
  output logic            fifo_write,
  output logic [31:0]     fifo_data,
  output logic            fifo_commit,
  output logic [10:0]     fifo_length,
  output logic            fifo_rollback,
  input  logic            fifo_intact,
  input  logic [11:0]     fifo_fill_words,
  input  logic [11:0]     fifo_free_words,
  input  logic [6:0]      fifo_frame_fill,

  // control request store
  input  logic            store_room,
  output logic            store_begin,
  output logic            store_write,
  output logic [8:0]      store_data,
  output logic            store_commit,

  output logic            arp_valid,
  output arp_request_t    arp_request,
  output logic            pause_valid,
  output logic [15:0]     pause_quanta,
  output logic            xoff,

  output logic [6:0]      event_toggles
);

  localparam int EVENT_DATA = 0;
  localparam int EVENT_CONTROL = 1;
  localparam int EVENT_FCS = 2;
  localparam int EVENT_FORMAT = 3;
  localparam int EVENT_CUT = 4;
  localparam int EVENT_DROPPED = 5;
  localparam int EVENT_PAUSE = 6;

  localparam int DATA_PAYLOAD_MAX = 2 + 10 * 147;

  // framing
  typedef enum logic [1:0] {
    FRAME_IDLE,
    FRAME_PREAMBLE,
    FRAME_DATA,
    FRAME_DISCARD
  } frame_state_t;

  frame_state_t frame_state;
  logic [2:0]   loss_sample;
  logic         loss_seen;
  logic         abort;
  logic         b_valid, b_first, b_end, b_cut, b_error, b_lost;
  logic [7:0]   b_byte;
  logic [10:0]  b_index;

  // the three stages match the two of IDDRX1F and the byte register, so the
  // abort arrives together with the first byte sampled after the clock
  // returns. the toggle only changes while rx_clk has been stopped for 64
  // core cycles, so the first stage samples a settled value.
  always_ff @(posedge rx_clk) loss_sample <= {loss_sample[1:0], loss_toggle};

  assign abort = loss_sample[2] != loss_seen;

  always_ff @(posedge rx_clk) begin
    if (rx_reset) begin
      frame_state <= FRAME_DISCARD;
      loss_seen <= loss_sample[2];
      b_valid <= 1'b0;
      b_first <= 1'b0;
      b_end <= 1'b0;
      b_cut <= 1'b0;
      b_error <= 1'b0;
      b_lost <= 1'b0;
      b_index <= '0;
    end else begin
      b_valid <= 1'b0;
      b_first <= 1'b0;
      b_end <= 1'b0;
      b_cut <= 1'b0;
      loss_seen <= loss_sample[2];

      // a frame whose end is the first thing seen after the clock returns
      // ended as the clock stopped, and its FCS decides whether it is whole.
      // outside a frame the first byte is taken as usual, since it can
      // already be the preamble of the next frame.
      if (abort && frame_state == FRAME_DATA && !rx_dv) begin
        b_end <= 1'b1;
        b_lost <= 1'b1;
        frame_state <= FRAME_IDLE;
      end else if (abort && frame_state == FRAME_DATA) begin
        b_cut <= 1'b1;
        frame_state <= FRAME_DISCARD;
      end else begin
        case (frame_state)
          FRAME_IDLE: if (rx_dv) begin
            if (rx_byte == 8'h55) frame_state <= FRAME_PREAMBLE;
            else if (rx_byte == 8'hD5) begin
              frame_state <= FRAME_DATA;
              b_index <= 11'h7FF;
              b_error <= 1'b0;
              b_lost <= 1'b0;
            end else frame_state <= FRAME_DISCARD;
          end
          FRAME_PREAMBLE: begin
            if (!rx_dv) frame_state <= FRAME_IDLE;
            else if (rx_byte == 8'hD5) begin
              frame_state <= FRAME_DATA;
              b_index <= 11'h7FF;
              b_error <= 1'b0;
              b_lost <= 1'b0;
            end else if (rx_byte != 8'h55) frame_state <= FRAME_DISCARD;
          end
          FRAME_DATA: begin
            if (rx_dv) begin
              b_valid <= 1'b1;
              b_first <= b_index == 11'h7FF;
              b_byte <= rx_byte;
              if (b_index != 11'h7FE) b_index <= b_index + 11'd1;
              if (rx_er) b_error <= 1'b1;
            end else begin
              b_end <= 1'b1;
              frame_state <= FRAME_IDLE;
            end
          end
          default: if (!rx_dv) frame_state <= FRAME_IDLE;
        endcase
      end
    end
  end

  // byte history, FCS and byte classes
  logic        c_valid, c_first, c_cut;
  logic [47:0] recent;
  logic        c_odd;
  logic [46:0] c_at;
  logic [31:0] crc;
  logic        c_ip_header, c_udp_header, c_udp_length, c_prefix;
  logic        length_reached, long_enough;
  logic [10:0] expected_last;

  always_ff @(posedge rx_clk) begin
    c_valid <= b_valid && !rx_reset;
    c_first <= b_first;
    c_cut <= b_cut && !rx_reset;
    if (b_valid) begin
      recent <= {recent[39:0], b_byte};
      c_odd <= b_index[0];
      c_at <= b_first ? 47'd1 : {c_at[45:0], 1'b0};
      crc <= crc32_byte(b_first ? 32'hFFFF_FFFF : crc, b_byte);
      c_ip_header <= b_index >= 11'd14 && b_index <= 11'd33;
      c_udp_header <= b_index >= 11'd26 && b_index <= 11'd41;
      c_udp_length <= b_index == 11'd38 || b_index == 11'd39;
      c_prefix <= (b_index >= 11'd6 && b_index <= 11'd11) || (b_index >= 11'd26 && b_index <= 11'd29)
                  || b_index == 11'd34 || b_index == 11'd35;
    end
    // padding after the IPv4 total length is ignored, so the frame only has to reach it
    if (c_valid && c_first) length_reached <= 1'b0;
    else if (b_index == expected_last) length_reached <= 1'b1;
    long_enough <= b_index >= 11'd63 && b_index != 11'h7FF;
  end

  // header fields
  logic        dst_is_port, dst_is_broadcast, dst_is_pause;
  logic        type_ipv4, type_arp, type_mac_control;
  logic        arp_fields_ok, arp_target_ok;
  logic        pause_opcode_ok;
  logic        ip_version_ok, ip_fragment_ok, ip_protocol_udp, ip_destination_ok;
  logic [15:0] ip_total, udp_length, udp_expected, payload_length;
  logic        port_is_data, port_is_control;
  logic        udp_checksum_present, udp_length_ok;
  logic        data_length_ok, control_length_ok;
  logic        data_room, control_room;
  logic [11:0] payload_words;
  logic [15:0] op_count;
  logic        control_form_ok;

  // payload
  logic        payload_active, payload_byte;
  logic [10:0] payload_left;
  logic        payload_last;
  logic [3:0]  payload_mod10;
  logic [1:0]  lane;
  logic [23:0] pack;
  logic        data_writing, control_writing;

  // checksums
  logic [16:0] ip_sum, udp_sum;
  logic [15:0] ip_addend, udp_addend, byte_addend, length_addend;
  logic        ip_checksum_ok;
  logic        udp_checksum_ok;

  assign payload_byte = c_valid && payload_active;
  assign byte_addend = c_odd ? {8'h00, recent[7:0]} : {recent[7:0], 8'h00};

  // the UDP length also stands in the pseudo-header, so it counts twice
  assign length_addend = {byte_addend[14:0], byte_addend[15]};

  always_comb begin
    ip_addend = '0;
    udp_addend = '0;
    if (c_valid && c_ip_header) ip_addend = byte_addend;
    if (c_valid && c_udp_length) udp_addend = length_addend;
    else if (c_valid && (c_udp_header || payload_active)) udp_addend = byte_addend;
  end

  // one's complement sums, the carry of each add goes back in on the next cycle
  always_ff @(posedge rx_clk) begin
    if (c_valid && c_first) begin
      ip_sum <= '0;
      udp_sum <= 17'd17;
    end else begin
      ip_sum <= 17'(ip_sum[15:0]) + 17'(ip_addend) + 17'(ip_sum[16]);
      udp_sum <= 17'(udp_sum[15:0]) + 17'(udp_addend) + 17'(udp_sum[16]);
    end
    ip_checksum_ok <= ip_sum == 17'h0_FFFF;
    udp_checksum_ok <= udp_sum == 17'h0_FFFF;
  end

  always_ff @(posedge rx_clk) begin
    if (c_valid && c_first) begin
      arp_fields_ok <= 1'b1;
      arp_target_ok <= 1'b0;
      pause_opcode_ok <= 1'b0;
      ip_version_ok <= 1'b0;
      ip_fragment_ok <= 1'b0;
      ip_protocol_udp <= 1'b0;
      ip_destination_ok <= 1'b0;
      port_is_data <= 1'b0;
      port_is_control <= 1'b0;
      udp_length_ok <= 1'b0;
      data_length_ok <= 1'b0;
      control_length_ok <= 1'b0;
      data_room <= 1'b0;
      control_room <= store_room;
      control_form_ok <= 1'b0;
      expected_last <= 11'h7FF;
    end else if (c_valid) begin
      if (c_at[5]) begin
        dst_is_port <= recent == config_copy.mac;
        dst_is_broadcast <= recent == 48'hFFFF_FFFF_FFFF;
        dst_is_pause <= recent == PAUSE_ADDRESS;
      end
      if (c_at[13]) begin
        type_ipv4 <= recent[15:0] == 16'h0800;
        type_arp <= recent[15:0] == 16'h0806;
        type_mac_control <= recent[15:0] == 16'h8808;
      end
      if (c_at[14]) ip_version_ok <= recent[7:0] == 8'h45;
      if (c_at[15]) begin
        if (recent[15:0] != 16'h0001) arp_fields_ok <= 1'b0;
        pause_opcode_ok <= recent[15:0] == 16'h0001;
      end
      if (c_at[17]) begin
        if (recent[15:0] != 16'h0800) arp_fields_ok <= 1'b0;
        ip_total <= recent[15:0];
        pause_quanta <= recent[15:0];
      end
      if (c_at[18]) begin
        udp_expected <= ip_total - 16'd20;
        expected_last <= ip_total < 16'd46 ? 11'd63
                         : ip_total > 16'd1500 ? 11'h7FF : 11'(ip_total + 16'd17);
      end
      if (c_at[19] && recent[15:0] != 16'h0604) arp_fields_ok <= 1'b0;
      if (c_at[21]) begin
        if (recent[15:0] != 16'h0001) arp_fields_ok <= 1'b0;
        ip_fragment_ok <= recent[13:0] == 14'd0;
      end
      if (c_at[23]) ip_protocol_udp <= recent[7:0] == 8'd17;
      if (c_at[27]) arp_request.mac <= recent;
      if (c_at[31]) arp_request.ip <= recent[31:0];
      if (c_at[33]) ip_destination_ok <= recent[31:0] == config_copy.ip;
      if (c_at[37]) begin
        port_is_data <= recent[15:0] == config_copy.data_port;
        port_is_control <= recent[15:0] == config_copy.control_port;
      end
      if (c_at[39]) udp_length <= recent[15:0];
      if (c_at[40]) begin
        payload_length <= udp_length - 16'd8;
        udp_length_ok <= udp_length == udp_expected && udp_length[15:3] != '0;
      end
      if (c_at[41]) begin
        arp_target_ok <= recent[31:0] == config_copy.ip;
        udp_checksum_present <= recent[15:0] != 16'h0000;
        data_length_ok <= type_ipv4 && dst_is_port && port_is_data && udp_length_ok
                          && payload_length <= 16'(DATA_PAYLOAD_MAX);
        control_length_ok <= type_ipv4 && dst_is_port && port_is_control && udp_length_ok
                             && payload_length <= 16'(CONTROL_PAYLOAD_MAX);
        payload_words <= 12'((payload_length + 16'd3) >> 2);
      end
      if (c_at[42]) begin
        data_room <= data_length_ok && fifo_usable && !fifo_frame_fill[6]
                     && payload_words <= fifo_free_words;
      end
      if (c_at[44]) op_count[15:8] <= recent[7:0];
      if (c_at[45]) op_count[7:0] <= recent[7:0];
      if (c_at[46]) begin
        control_form_ok <= op_count != 16'd0 && op_count <= 16'd64
                           && payload_length == {op_count[12:0], 3'b100};
      end
    end
  end

  // payload into the frame FIFO and the control store
  assign data_writing = data_length_ok && data_room;
  assign control_writing = control_length_ok && control_room;

  always_ff @(posedge rx_clk) begin
    fifo_write <= 1'b0;
    store_write <= 1'b0;
    if (rx_reset || (c_valid && c_first)) begin
      payload_active <= 1'b0;
      payload_mod10 <= '0;
      lane <= '0;
    end else if (c_valid && c_at[41]) begin
      payload_left <= payload_length[10:0];
      payload_last <= payload_length == 16'd1;
      payload_active <= payload_length != 16'd0 && payload_length <= 16'(DATA_PAYLOAD_MAX);
    end else if (payload_byte) begin
      payload_left <= payload_left - 11'd1;
      payload_last <= payload_left == 11'd2;
      if (payload_last) payload_active <= 1'b0;
      payload_mod10 <= payload_mod10 == 4'd9 ? 4'd0 : payload_mod10 + 4'd1;
      lane <= lane + 2'd1;
      pack <= {pack[15:0], recent[7:0]};
      if (data_writing && (lane == 2'd3 || payload_last)) begin
        fifo_write <= 1'b1;
        case (lane)
          2'd0: fifo_data <= {recent[7:0], 24'h0};
          2'd1: fifo_data <= {pack[7:0], recent[7:0], 16'h0};
          2'd2: fifo_data <= {pack[15:0], recent[7:0], 8'h0};
          default: fifo_data <= {pack, recent[7:0]};
        endcase
      end
    end

    if (c_valid && !rx_reset && control_room && (c_prefix || (payload_active && control_writing))) begin
      store_write <= 1'b1;
      store_data <= {payload_active && payload_last, recent[7:0]};
    end
  end

  // outcome
  logic       frame_end, frame_ok_fcs, accepting;
  logic       ip_header_ok, ip_for_us, udp_ok, data_form_ok;
  logic       d_cut, cut_pending;
  logic [6:0] events;

  always_ff @(posedge rx_clk) begin
    accepting <= configured && config_copy.enable;
    ip_header_ok <= ip_version_ok && ip_fragment_ok && ip_checksum_ok;
    ip_for_us <= ip_destination_ok && ip_protocol_udp;
    data_form_ok <= payload_mod10 == 4'd2 && data_length_ok;
    udp_ok <= udp_length_ok && length_reached && !payload_active
              && (udp_checksum_ok || !udp_checksum_present)
              && (port_is_data ? data_form_ok : control_form_ok && control_length_ok);
    d_cut <= c_cut && !rx_reset;
    cut_pending <= d_cut && !rx_reset;
    frame_ok_fcs <= crc == CRC_RESIDUE && !b_error && long_enough;
    frame_end <= b_end && !rx_reset;
  end

  // events feed the never-reset toggles, so they clear without a clock
  always_ff @(posedge rx_clk or posedge rx_reset) begin
    if (rx_reset) begin
      events <= '0;
      fifo_commit <= 1'b0;
      fifo_rollback <= 1'b0;
      store_commit <= 1'b0;
      arp_valid <= 1'b0;
      pause_valid <= 1'b0;
    end else begin
      events <= '0;
      fifo_commit <= 1'b0;
      fifo_rollback <= 1'b0;
      store_commit <= 1'b0;
      arp_valid <= 1'b0;
      pause_valid <= 1'b0;
      if (cut_pending) begin
        events[EVENT_CUT] <= 1'b1;
        fifo_rollback <= 1'b1;
      end else if (frame_end) begin
        fifo_rollback <= 1'b1;
        if (!frame_ok_fcs) events[b_lost ? EVENT_CUT : EVENT_FCS] <= 1'b1;
        else if (!accepting) events[EVENT_DROPPED] <= 1'b1;
        else if (type_mac_control && (dst_is_pause || dst_is_port)) begin
          if (pause_opcode_ok) begin
            events[EVENT_PAUSE] <= 1'b1;
            pause_valid <= 1'b1;
          end else events[EVENT_DROPPED] <= 1'b1;
        end else if (type_arp && (dst_is_broadcast || dst_is_port)) begin
          if (arp_fields_ok && arp_target_ok) arp_valid <= 1'b1;
          else events[EVENT_DROPPED] <= 1'b1;
        end else if (type_ipv4 && dst_is_port) begin
          if (!ip_header_ok) events[EVENT_FORMAT] <= 1'b1;
          else if (!ip_for_us || !(port_is_data || port_is_control)) events[EVENT_DROPPED] <= 1'b1;
          else if (!udp_ok) events[EVENT_FORMAT] <= 1'b1;
          else if (port_is_data) begin
            if (data_room && fifo_intact) begin
              events[EVENT_DATA] <= 1'b1;
              fifo_commit <= 1'b1;
              fifo_rollback <= 1'b0;
            end else events[EVENT_DROPPED] <= 1'b1;
          end else begin
            if (control_room) begin
              events[EVENT_CONTROL] <= 1'b1;
              store_commit <= 1'b1;
            end else events[EVENT_DROPPED] <= 1'b1;
          end
        end else events[EVENT_DROPPED] <= 1'b1;
      end
    end
  end

  assign fifo_length = payload_length[10:0];
  assign fifo_begin = b_first;
  assign store_begin = b_first;

  // toggles are never reset, so a reset of this clock alone adds no count. they and
  // the events ahead of them start from 0, as the flip-flops do after configuration
  logic [6:0] toggles;

  initial toggles = '0;
  initial events = '0;

  always_ff @(posedge rx_clk) toggles <= toggles ^ events;

  assign event_toggles = toggles;

  // flow control level
  logic [13:0] fill_bytes;
  logic        xoff_set, xon_clear;

  assign fill_bytes = {fifo_fill_words, 2'b00};

  always_ff @(posedge rx_clk) begin
    xoff_set <= 16'(fill_bytes) >= config_copy.xoff_bytes || 8'(fifo_frame_fill) >= config_copy.xoff_frames;
    xon_clear <= 16'(fill_bytes) < config_copy.xon_bytes && 8'(fifo_frame_fill) < config_copy.xon_frames;
  end

  // the transmit side reads the level, so it clears without a clock
  always_ff @(posedge rx_clk or posedge rx_reset) begin
    if (rx_reset) xoff <= 1'b0;
    else if (!accepting) xoff <= 1'b0;
    else if (xoff_set) xoff <= 1'b1;
    else if (xon_clear) xoff <= 1'b0;
  end

endmodule
