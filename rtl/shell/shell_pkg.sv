package shell_pkg;

  typedef struct packed {
    logic [47:0] mac;
    logic [31:0] ip;
    logic        enable;
    logic [15:0] data_port;
    logic [15:0] control_port;
    logic [47:0] host_mac;
    logic [31:0] host_ip;
    logic [15:0] host_port;
    logic [15:0] xoff_bytes;
    logic [15:0] xon_bytes;
    logic [7:0]  xoff_frames;
    logic [7:0]  xon_frames;
    logic [15:0] pause_quanta;
  } port_config_t;

  function automatic port_config_t config_reset(input logic [1:0] port);
    port_config_t value;
    value.mac = {16'h025A, 32'hB000_0000 + 32'(port)};
    value.ip = 32'hC0A8_0A10 + 32'(port);
    value.enable = 1'b1;
    value.data_port = 16'h5AB0;
    value.control_port = 16'h5AB1;
    value.host_mac = 48'h0200_0000_0001;
    value.host_ip = 32'hC0A8_0A01;
    value.host_port = 16'h5AB2;
    value.xoff_bytes = 16'd4608;
    value.xon_bytes = 16'd2048;
    value.xoff_frames = 8'd24;
    value.xon_frames = 8'd8;
    value.pause_quanta = 16'hFFFF;
    return value;
  endfunction

  // shell register write, sent to every port
  typedef struct packed {
    logic        valid;
    logic        all_ports;
    logic [1:0]  port;
    logic [4:0]  index;
    logic [31:0] value;
  } config_write_t;

  // levels read together in PORT_STATUS
  typedef struct packed {
    logic up;
    logic paused;
    logic xoff;
    logic configured;
  } port_flags_t;

  // word read through status_select: counters 0 to 11 in register order, then the FIFO peak
  localparam int STATUS_COUNTERS = 12;
  localparam logic [3:0] STATUS_FIFO_PEAK = 4'd12;

  // copies held in the receive and transmit clocks
  typedef struct packed {
    logic [47:0] mac;
    logic [31:0] ip;
    logic        enable;
    logic [15:0] data_port;
    logic [15:0] control_port;
    logic [15:0] xoff_bytes;
    logic [15:0] xon_bytes;
    logic [7:0]  xoff_frames;
    logic [7:0]  xon_frames;
  } receive_config_t;

  typedef struct packed {
    logic [47:0] mac;
    logic [31:0] ip;
    logic [15:0] data_port;
    logic [15:0] control_port;
    logic [47:0] host_mac;
    logic [31:0] host_ip;
    logic [15:0] host_port;
    logic [15:0] pause_quanta;
  } transmit_config_t;

  // requester of an ARP reply
  typedef struct packed {
    logic [47:0] mac;
    logic [31:0] ip;
  } arp_request_t;

  localparam logic [47:0] PAUSE_ADDRESS = 48'h0180_C200_0001;
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;

  // bytes of one control request kept for the register block
  localparam int CONTROL_PREFIX_BYTES = 12;
  localparam int CONTROL_PAYLOAD_MAX = 4 + 8 * 64;

  // reflected CRC-32, first bit of the byte first
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 8; i++) begin
      if (value[0] ^ data[i]) value = (value >> 1) ^ 32'hEDB8_8320;
      else value = value >> 1;
    end
    return value;
  endfunction

  // each bit is the parity of the bits above it, written so it maps to a tree
  function automatic logic [6:0] gray_to_binary7(input logic [6:0] gray);
    logic [6:0] value;
    for (int i = 0; i < 7; i++) value[i] = ^(gray >> i);
    return value;
  endfunction

  function automatic logic [11:0] gray_to_binary12(input logic [11:0] gray);
    logic [11:0] value;
    for (int i = 0; i < 12; i++) value[i] = ^(gray >> i);
    return value;
  endfunction

endpackage
