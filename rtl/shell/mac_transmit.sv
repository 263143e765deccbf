module mac_transmit
  import shell_pkg::*;
(
  input  logic             tx_clk,
  input  logic             tx_reset,
  input  logic             core_tx_reset,

  input  transmit_config_t config_copy,
  input  logic             configured,

  input  logic             xoff,
  input  logic             pause_valid,
  input  logic [15:0]      pause_quanta,
  input  logic             arp_valid,
  input  arp_request_t     arp_request,
  output logic             arp_ready,

  input  logic             reply_valid,
  output logic             reply_ready,
  input  logic [8:0]       reply_data,

  input  logic             drain_valid,
  output logic             drain_ready,
  input  logic [7:0]       drain_data,
  input  logic             drain_last,
  input  logic [10:0]      drain_length,

  output logic             paused,
  output logic             tx_en,
  output logic [7:0]       tx_byte,
  output logic [3:0]       event_toggles
);

  localparam int EVENT_PAUSE = 0;
  localparam int EVENT_DRAIN = 1;
  localparam int EVENT_CONTROL = 2;
  localparam int EVENT_ARP = 3;

  typedef enum logic [1:0] {
    KIND_PAUSE,
    KIND_ARP,
    KIND_REPLY,
    KIND_DRAIN
  } kind_t;

  typedef enum logic [2:0] {
    TX_IDLE,
    TX_SETUP,
    TX_PREAMBLE,
    TX_DATA,
    TX_FCS,
    TX_GAP
  } tx_state_t;

  // received PAUSE holds every frame but our own PAUSE
  logic [15:0] hold_quanta;
  logic [5:0]  hold_prescale;

  always_ff @(posedge tx_clk) begin
    if (tx_reset) begin
      hold_quanta <= '0;
      hold_prescale <= '0;
      paused <= 1'b0;
    end else begin
      if (pause_valid) begin
        hold_quanta <= pause_quanta;
        hold_prescale <= '0;
      end else if (hold_quanta != '0) begin
        hold_prescale <= hold_prescale + 6'd1;
        if (hold_prescale == 6'd63) hold_quanta <= hold_quanta - 16'd1;
      end
      paused <= pause_valid ? pause_quanta != '0 : hold_quanta != '0;
    end
  end

  // PAUSE sent on XOFF, again every half quanta while XOFF stays, zero quanta on XON
  tx_state_t   state;
  logic [3:0]  count;
  logic        setup;
  kind_t       kind;
  logic        xoff_before;
  logic        pause_request;
  logic [15:0] pause_request_quanta;
  logic [15:0] refresh_quanta;
  logic [4:0]  refresh_prescale;

  always_ff @(posedge tx_clk) begin
    if (tx_reset) begin
      xoff_before <= 1'b0;
      pause_request <= 1'b0;
      refresh_quanta <= '0;
      refresh_prescale <= '0;
    end else begin
      xoff_before <= xoff;
      if (setup && kind == KIND_PAUSE) pause_request <= 1'b0;

      if (xoff && !xoff_before) begin
        pause_request <= 1'b1;
        pause_request_quanta <= config_copy.pause_quanta;
        refresh_quanta <= config_copy.pause_quanta;
        refresh_prescale <= '0;
      end else if (!xoff && xoff_before) begin
        pause_request <= 1'b1;
        pause_request_quanta <= '0;
      end else if (xoff && refresh_quanta != '0) begin
        refresh_prescale <= refresh_prescale + 5'd1;
        if (refresh_prescale == 5'd31) begin
          refresh_quanta <= refresh_quanta - 16'd1;
          if (refresh_quanta == 16'd1) begin
            pause_request <= 1'b1;
            pause_request_quanta <= config_copy.pause_quanta;
            refresh_quanta <= config_copy.pause_quanta;
          end
        end
      end
    end
  end

  // ARP slot
  logic         arp_pending;
  arp_request_t arp_held;

  assign arp_ready = !arp_pending;

  always_ff @(posedge tx_clk) begin
    if (tx_reset) arp_pending <= 1'b0;
    else if (arp_valid) begin
      arp_pending <= 1'b1;
      arp_held <= arp_request;
    end else if (setup && kind == KIND_ARP) arp_pending <= 1'b0;
  end

  // one whole control reply is stored before it is sent
  logic        reply_full;
  logic [3:0]  reply_count;
  logic [9:0]  reply_address;
  logic [95:0] reply_prefix;
  logic [10:0] reply_length;
  logic [9:0]  reply_read_address;
  logic [7:0]  reply_read_data, reply_byte;
  logic        reply_take;
  logic        reply_sent;

  assign reply_ready = !reply_full && !tx_reset;
  assign reply_take = reply_valid && reply_ready;

  sdp_ram #(.WIDTH(8), .DEPTH(1024)) u_reply (
    .write_clk(tx_clk),
    .write_enable(reply_take && reply_count == 4'd12 && reply_length != 11'd1024),
    .write_address(reply_address),
    .write_data(reply_data[7:0]),
    .read_clk(tx_clk),
    .read_enable(1'b1),
    .read_address(reply_read_address),
    .read_data(reply_read_data)
  );

  // block RAM output is slow, so it is registered once before the byte mux
  always_ff @(posedge tx_clk) reply_byte <= reply_read_data;

  always_ff @(posedge tx_clk) begin
    if (tx_reset) begin
      reply_full <= 1'b0;
      reply_count <= '0;
      reply_address <= '0;
      reply_length <= '0;
    end else if (reply_sent) begin
      reply_full <= 1'b0;
      reply_count <= '0;
      reply_address <= '0;
      reply_length <= '0;
    end else if (reply_take) begin
      // twelve address bytes, then the payload; a payload past 1,024 bytes is cut
      if (reply_count != 4'd12) begin
        reply_prefix <= {reply_prefix[87:0], reply_data[7:0]};
        reply_count <= reply_count + 4'd1;
      end else if (reply_length != 11'd1024) begin
        reply_address <= reply_address + 10'd1;
        reply_length <= reply_length + 11'd1;
      end
      if (reply_data[8]) reply_full <= 1'b1;
    end
  end

  // frame selection
  logic  drain_flush;
  logic  choose;
  kind_t choice;

  always_comb begin
    choose = 1'b0;
    choice = KIND_PAUSE;
    if (configured) begin
      if (pause_request) begin
        choose = 1'b1;
      end else if (!paused && arp_pending) begin
        choose = 1'b1;
        choice = KIND_ARP;
      end else if (!paused && reply_full) begin
        choose = 1'b1;
        choice = KIND_REPLY;
      end else if (!paused && drain_valid && !drain_flush && !core_tx_reset) begin
        choose = 1'b1;
        choice = KIND_DRAIN;
      end
    end
  end

  assign setup = state == TX_SETUP;

  // per-frame fields
  logic [47:0] destination_mac;
  logic [31:0] destination_ip;
  logic [15:0] destination_port, source_port;
  logic [15:0] pause_value;
  logic [10:0] payload_length;
  logic [15:0] ip_total, udp_length, ip_checksum;
  logic [10:0] last_position;

  // lengths are derived in the setup cycle from the registered payload length
  always_ff @(posedge tx_clk) begin
    ip_total <= 16'(payload_length) + 16'd28;
    udp_length <= 16'(payload_length) + 16'd8;
    last_position <= payload_length < 11'd18 ? 11'd59 : payload_length + 11'd41;
  end

  always_ff @(posedge tx_clk) begin
    if (setup) begin
      case (kind)
        KIND_REPLY: payload_length <= reply_length;
        KIND_DRAIN: payload_length <= drain_length;
        default: payload_length <= '0;
      endcase
      pause_value <= pause_request_quanta;
      case (kind)
        KIND_PAUSE: destination_mac <= PAUSE_ADDRESS;
        KIND_ARP: begin
          destination_mac <= arp_held.mac;
          destination_ip <= arp_held.ip;
        end
        KIND_REPLY: begin
          destination_mac <= reply_prefix[95:48];
          destination_ip <= reply_prefix[47:16];
          destination_port <= reply_prefix[15:0];
          source_port <= config_copy.control_port;
        end
        default: begin
          destination_mac <= config_copy.host_mac;
          destination_ip <= config_copy.host_ip;
          destination_port <= config_copy.host_port;
          source_port <= config_copy.data_port;
        end
      endcase
    end
  end

  // IPv4 header checksum
  // one word a cycle through the preamble, with the carry going back in on
  // the next cycle, and complete long before header byte 24 is looked up.
  // 0xC511 is the sum of the fixed words 0x4500, 0x4000 (DF) and 0x4011, and
  // the identification is always 0.
  logic [15:0] sum_word;
  logic [16:0] sum;

  always_ff @(posedge tx_clk) begin
    sum_word <= 16'h0000;
    if (state == TX_PREAMBLE) begin
      case (count)
        4'd1: sum_word <= 16'hC511;
        4'd2: sum_word <= ip_total;
        4'd4: sum_word <= config_copy.ip[31:16];
        4'd5: sum_word <= config_copy.ip[15:0];
        4'd6: sum_word <= destination_ip[31:16];
        4'd7: sum_word <= destination_ip[15:0];
        default: ;
      endcase
    end
    if (setup) sum <= '0;
    else sum <= 17'(sum[15:0]) + 17'(sum_word) + 17'(sum[16]);
    ip_checksum <= ~sum[15:0];
  end

  // header bytes
  // looked up two positions ahead in two registered steps. each group of
  // eight positions first picks its byte by the low position bits, then the
  // group is picked by the high bits.
  logic       kind_ip;
  logic [5:0] lookup;
  logic [2:0] lookup_high;
  logic [7:0] groups [6];
  logic [7:0] header_next;

  assign kind_ip = kind == KIND_REPLY || kind == KIND_DRAIN;

  function automatic logic [7:0] header_at(input logic [5:0] position);
    logic [7:0] value;
    value = 8'h00;
    case (position)
      6'd0: value = destination_mac[47:40];
      6'd1: value = destination_mac[39:32];
      6'd2: value = destination_mac[31:24];
      6'd3: value = destination_mac[23:16];
      6'd4: value = destination_mac[15:8];
      6'd5: value = destination_mac[7:0];
      6'd6: value = config_copy.mac[47:40];
      6'd7: value = config_copy.mac[39:32];
      6'd8: value = config_copy.mac[31:24];
      6'd9: value = config_copy.mac[23:16];
      6'd10: value = config_copy.mac[15:8];
      6'd11: value = config_copy.mac[7:0];
      6'd12: value = kind == KIND_PAUSE ? 8'h88 : 8'h08;
      6'd13: value = kind == KIND_PAUSE ? 8'h08 : kind == KIND_ARP ? 8'h06 : 8'h00;
      default: ;
    endcase
    if (kind_ip) begin
      case (position)
        6'd14: value = 8'h45;
        6'd16: value = ip_total[15:8];
        6'd17: value = ip_total[7:0];
        6'd20: value = 8'h40;
        6'd22: value = 8'h40;
        6'd23: value = 8'h11;
        6'd24: value = ip_checksum[15:8];
        6'd25: value = ip_checksum[7:0];
        6'd26: value = config_copy.ip[31:24];
        6'd27: value = config_copy.ip[23:16];
        6'd28: value = config_copy.ip[15:8];
        6'd29: value = config_copy.ip[7:0];
        6'd30: value = destination_ip[31:24];
        6'd31: value = destination_ip[23:16];
        6'd32: value = destination_ip[15:8];
        6'd33: value = destination_ip[7:0];
        6'd34: value = source_port[15:8];
        6'd35: value = source_port[7:0];
        6'd36: value = destination_port[15:8];
        6'd37: value = destination_port[7:0];
        6'd38: value = udp_length[15:8];
        6'd39: value = udp_length[7:0];
        default: ;
      endcase
    end else if (kind == KIND_ARP) begin
      case (position)
        6'd15: value = 8'h01;
        6'd16: value = 8'h08;
        6'd18: value = 8'h06;
        6'd19: value = 8'h04;
        6'd21: value = 8'h02;
        6'd22: value = config_copy.mac[47:40];
        6'd23: value = config_copy.mac[39:32];
        6'd24: value = config_copy.mac[31:24];
        6'd25: value = config_copy.mac[23:16];
        6'd26: value = config_copy.mac[15:8];
        6'd27: value = config_copy.mac[7:0];
        6'd28: value = config_copy.ip[31:24];
        6'd29: value = config_copy.ip[23:16];
        6'd30: value = config_copy.ip[15:8];
        6'd31: value = config_copy.ip[7:0];
        6'd32: value = destination_mac[47:40];
        6'd33: value = destination_mac[39:32];
        6'd34: value = destination_mac[31:24];
        6'd35: value = destination_mac[23:16];
        6'd36: value = destination_mac[15:8];
        6'd37: value = destination_mac[7:0];
        6'd38: value = destination_ip[31:24];
        6'd39: value = destination_ip[23:16];
        6'd40: value = destination_ip[15:8];
        6'd41: value = destination_ip[7:0];
        default: ;
      endcase
    end else begin
      case (position)
        6'd15: value = 8'h01;
        6'd16: value = pause_value[15:8];
        6'd17: value = pause_value[7:0];
        default: ;
      endcase
    end

    return value;
  endfunction

  always_ff @(posedge tx_clk) begin
    for (int g = 0; g < 6; g++) groups[g] <= header_at({3'(g), lookup[2:0]});
    lookup_high <= lookup[5:3];
    header_next <= lookup_high < 3'd6 ? groups[lookup_high] : 8'h00;
  end

  // sequencer
  logic [10:0] position;
  logic        payload_phase;
  logic [10:0] payload_left;
  logic        abort;
  logic        drain_stop;
  logic        in_header;
  logic        g_en, g_preamble, g_data, g_fcs, g_abort;
  logic [7:0]  g_byte;
  logic [3:0]  events;
  logic        drain_take;

  assign drain_take = drain_ready && drain_valid;
  assign reply_sent = state == TX_FCS && count == 4'd3 && kind == KIND_REPLY;

  always_ff @(posedge tx_clk) begin
    g_en <= 1'b0;
    g_preamble <= 1'b0;
    g_data <= 1'b0;
    g_fcs <= 1'b0;
    g_byte <= 8'h00;
    events <= '0;
    if (tx_reset) begin
      state <= TX_IDLE;
      count <= '0;
      payload_phase <= 1'b0;
      drain_ready <= 1'b0;
      drain_stop <= 1'b0;
      drain_flush <= 1'b0;
      abort <= 1'b0;
    end else begin
      case (state)
        TX_IDLE: begin
          count <= '0;
          abort <= 1'b0;
          drain_stop <= 1'b0;
          kind <= choice;
          if (choose) state <= TX_SETUP;
        end
        TX_SETUP: state <= TX_PREAMBLE;
        TX_PREAMBLE: begin
          g_en <= 1'b1;
          g_preamble <= 1'b1;
          g_byte <= count == 4'd7 ? 8'hD5 : 8'h55;
          count <= count + 4'd1;
          position <= '0;
          lookup <= count >= 4'd5 ? 6'(count - 4'd5) : 6'd0;
          in_header <= 1'b1;
          reply_read_address <= '0;
          if (count == 4'd7) state <= TX_DATA;
        end
        TX_DATA: begin
          g_en <= 1'b1;
          g_data <= 1'b1;
          position <= position + 11'd1;
          lookup <= lookup + 6'd1;
          if (position == 11'd41) in_header <= 1'b0;
          if (position >= 11'd40) reply_read_address <= reply_read_address + 10'd1;

          if (payload_phase) begin
            if (kind == KIND_REPLY) g_byte <= reply_byte;
            else if (drain_take) g_byte <= drain_data;
          end else if (in_header) begin
            g_byte <= header_next;
          end

          if (position == 11'd41 && kind_ip && payload_length != '0) begin
            payload_phase <= 1'b1;
            payload_left <= payload_length;
          end else if (payload_phase) begin
            payload_left <= payload_left - 11'd1;
            if (payload_left == 11'd1) payload_phase <= 1'b0;
          end

          if (position == last_position) begin
            state <= TX_FCS;
            count <= '0;
          end
        end
        TX_FCS: begin
          g_en <= 1'b1;
          g_fcs <= 1'b1;
          count <= count + 4'd1;
          if (count == 4'd3) begin
            state <= TX_GAP;
            count <= '0;
            if (!abort) begin
              case (kind)
                KIND_PAUSE: events[EVENT_PAUSE] <= 1'b1;
                KIND_ARP: events[EVENT_ARP] <= 1'b1;
                KIND_REPLY: events[EVENT_CONTROL] <= 1'b1;
                default: events[EVENT_DRAIN] <= 1'b1;
              endcase
            end
          end
        end
        default: begin
          count <= count + 4'd1;
          if (count == 4'd9) state <= TX_IDLE;
        end
      endcase

      // drain payload checks
      // a drain frame whose source is reset, runs dry or ends at the wrong
      // byte goes out with a bad FCS. bytes it still holds are then read
      // and dropped up to its last byte, unless the source was reset.
      // the reset is taken from the setup cycle on. a source that left
      // reset before the payload offers nothing there and would be taken
      // for dry, and the flush would then drop its next frame.
      if (state != TX_IDLE && kind == KIND_DRAIN && core_tx_reset) begin
        abort <= 1'b1;
        drain_stop <= 1'b1;
      end else if (state == TX_DATA && kind == KIND_DRAIN && payload_phase) begin
        if (drain_ready && !drain_valid) begin
          abort <= 1'b1;
          drain_stop <= 1'b1;
          drain_flush <= 1'b1;
        end else if (drain_take && drain_last != (payload_left == 11'd1)) begin
          abort <= 1'b1;
          drain_stop <= 1'b1;
          drain_flush <= !drain_last;
        end
      end
      if (core_tx_reset || (drain_flush && drain_take && drain_last)) drain_flush <= 1'b0;

      drain_ready <= !core_tx_reset && (
                       (drain_flush && !(drain_take && drain_last) && state != TX_DATA)
                       || (state == TX_DATA && kind == KIND_DRAIN && !drain_stop
                           && !(drain_take && drain_last)
                           && (position == 11'd41 ? payload_length != '0
                              : payload_phase && payload_left != 11'd1)));
    end
  end

  // FCS and output register
  logic [31:0] crc;

  always_ff @(posedge tx_clk) begin
    if (tx_reset) begin
      tx_en <= 1'b0;
      tx_byte <= 8'h00;
      g_abort <= 1'b0;
    end else begin
      tx_en <= g_en;
      g_abort <= abort;
      if (g_preamble) begin
        tx_byte <= g_byte;
        crc <= 32'hFFFF_FFFF;
      end else if (g_data) begin
        tx_byte <= g_byte;
        crc <= crc32_byte(crc, g_byte);
      end else if (g_fcs) begin
        tx_byte <= g_abort ? crc[7:0] : ~crc[7:0];
        crc <= {8'h00, crc[31:8]};
      end else begin
        tx_byte <= 8'h00;
      end
    end
  end

  // never reset, and started from 0 with the events ahead of them, as in the receive MAC
  logic [3:0] toggles;

  initial toggles = '0;
  initial events = '0;

  always_ff @(posedge tx_clk) toggles <= toggles ^ events;

  assign event_toggles = toggles;

endmodule
