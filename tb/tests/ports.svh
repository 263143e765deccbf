  // port registers, counters and addresses

  localparam int PORT_BLOCK = 17;
  localparam int COUNTER_FIRST = 4;

  string port_register_names [PORT_BLOCK] = '{"PORT_MAC_HIGH", "PORT_MAC_LOW", "PORT_IP", "PORT_ENABLE", "RX_DATA_FRAMES",
    "RX_CONTROL_FRAMES", "RX_FCS_ERRORS", "RX_FORMAT_ERRORS", "RX_CUT_FRAMES", "RX_DROPPED", "RX_PAUSE_FRAMES",
    "TX_PAUSE_FRAMES", "TX_DRAIN_FRAMES", "TX_CONTROL_FRAMES", "ARP_REPLIES", "CLOCK_LOSS_EVENTS", "RX_FIFO_PEAK"};

  // counts the test expects per port, by offset in the port block
  int port_expected [4][PORT_BLOCK];

  // host tallies when a port's block was last read
  int tally_requests [4];
  int tally_replies [4];
  int tally_arp [4];
  int tally_pause [4];
  int tally_drain [4];
  int tally_data [4];

  task port_access(input int port, input register_op_t ops[$], output logic [31:0] values[$]);
    register_result_t results[$];
    bit answered;
    values = {};
    host.register_access(port, ops, results, answered);
    if (!answered) begin
      error($sformatf("port %0d: no reply to a request of %0d ops", port, ops.size()));
      return;
    end
    foreach (results[i]) begin
      if (results[i].status != STATUS_OK)
        error($sformatf("port %0d: op %0d at %h answered status %0d", port, i, ops[i].address, results[i].status));
      values.push_back(results[i].data);
    end
  endtask

  // a port's block is read through the next port, so that the request does not count on the port itself
  task read_port_block(input int port, output logic [31:0] values[$]);
    logic [15:0] addresses[$];
    for (int i = 0; i < PORT_BLOCK; i++) addresses.push_back(port_register(port, 16'(i)));
    host.read_registers(addresses, values, (port + 1) % 4);
    tally_requests[port] = host.control_requests_sent[port];
    tally_replies[port] = host.control_replies_seen[port];
    tally_arp[port] = host.arp_replies_seen[port];
    tally_pause[port] = host.card_pause_frames[port];
    tally_drain[port] = host.drain_frames_seen[port];
    tally_data[port] = host.data_frames_sent[port];
  endtask

  function bytes_t udp_to_port(input int port, input logic [47:0] mac, input logic [31:0] ip, input logic [15:0] udp_port,
                               input bytes_t payload);
    udp_options_t options;
    options = host_to_card(port, udp_port);
    options.destination_mac = mac;
    options.destination_ip = ip;
    options.source_mac = host.host_mac;
    options.source_ip = host.host_ip;
    options.source_port = 16'h6000 + 16'(port);
    return udp_frame(options, payload);
  endfunction

  function bytes_t rows_payload(input int rows_in_frame, input logic [15:0] sequence_count);
    host_row_t rows[$];
    pool_rows(rows, rows_in_frame, 20, 32'h3100_0000);
    return data_payload(sequence_count, rows);
  endfunction

  function bytes_t read_payload(input logic [15:0] id, input int op_count, input int ops_sent);
    bytes_t payload;
    payload = {};
    put16(payload, id);
    put16(payload, 16'(op_count));
    repeat (ops_sent) begin
      put16(payload, 16'h0000);
      put16(payload, REG_SCRATCH);
      put32(payload, 32'd0);
    end
    return payload;
  endfunction

  function bytes_t arp_to(input logic [47:0] destination, input logic [31:0] target_ip);
    bytes_t data;
    data = arp_request(host.host_mac, host.host_ip, target_ip);
    for (int i = 0; i < 6; i++) data[i] = destination[47 - 8 * i -: 8];
    return data;
  endfunction

  task send_pause(input int port, input logic [47:0] destination);
    wire_frame frame;
    frame = new();
    frame.data = pause_frame(host.host_mac, 16'h0000);
    for (int i = 0; i < 6; i++) frame.data[i] = destination[47 - 8 * i -: 8];
    frame.mac_control = 1'b1;
    host.queue_frame(port, frame);
  endtask

  task expect_no_reply(input int port, input logic [15:0] id);
    foreach (host.replies[i])
      if (host.replies[i].id == id && host.replies[i].port == port) error($sformatf("port %0d: request %h was answered", port, id));
  endtask

  // reset values of the register map, and status 1 just outside it
  task check_register_reset_values();
    logic [15:0] addresses[$] = '{REG_ID, REG_VARIANT, REG_SOFT_RESET, REG_EPOCH, 16'h004, REG_DATA_UDP_PORT,
                                  REG_CONTROL_UDP_PORT, REG_HOST_MAC_HIGH, REG_HOST_MAC_LOW, REG_HOST_IP, REG_HOST_UDP_PORT,
                                  REG_XOFF_BYTES, REG_XON_BYTES, REG_XOFF_FRAMES, REG_XON_FRAMES, REG_PAUSE_QUANTA, REG_SCRATCH};
    logic [31:0] expected[$] = '{32'h5AB1_0001, 32'(variant), 0, 0, 0, 32'h5AB0, 32'h5AB1, 32'h0200, 32'h0000_0001,
                                 32'hC0A8_0A01, 32'h5AB2, 4608, 2048, 24, 8, 32'hFFFF, 0};
    logic [15:0] outside[$] = '{16'h013, 16'h0FF, 16'h180};
    logic [31:0] port_reset [4];
    logic [31:0] values[$];
    register_op_t ops[$];
    register_result_t results[$];
    bit answered;

    host.read_registers(addresses, values);
    foreach (values[i])
      if (values[i] != expected[i]) error($sformatf("register %h reads %h after reset, expected %h", addresses[i], values[i], expected[i]));
    for (int p = 0; p < 4; p++) begin
      port_reset = '{32'h025A, 32'hB000_0000 + 32'(p), 32'hC0A8_0A10 + 32'(p), 32'h1};
      addresses = {};
      for (int i = 0; i < 4; i++) addresses.push_back(port_register(p, 16'(i)));
      host.read_registers(addresses, values);
      foreach (values[i])
        if (values[i] != port_reset[i])
          error($sformatf("port %0d %s reads %h after reset, expected %h", p, port_register_names[i], values[i], port_reset[i]));
      outside.push_back(port_register(p, 16'h11));
      outside.push_back(port_register(p, 16'h1F));
    end
    foreach (outside[i]) ops.push_back('{1'b0, outside[i], 32'd0});
    host.register_access(0, ops, results, answered);
    if (!answered) error("no reply to reads outside the register map");
    else foreach (results[i])
      if (results[i].status != STATUS_UNKNOWN || results[i].data != 0)
        error($sformatf("read of unlisted register %h answered status %0d data %h", outside[i], results[i].status, results[i].data));
  endtask

  // Each write sets bits above its field, which must read back as 0. A port's
  // addresses are written through the next port, so no reply is in flight on the
  // port while its MAC changes. The reply to the CONTROL_UDP_PORT write may leave
  // from the old or the new UDP port, so it goes alone and the host takes both.
  task write_configuration();
    register_op_t ops[$];
    logic [31:0] values[$];
    logic [15:0] globals[$] = '{REG_DATA_UDP_PORT, REG_HOST_MAC_HIGH, REG_HOST_MAC_LOW, REG_HOST_IP, REG_HOST_UDP_PORT,
                                REG_XOFF_BYTES, REG_XON_BYTES, REG_XOFF_FRAMES, REG_XON_FRAMES, REG_PAUSE_QUANTA, REG_SCRATCH};
    logic [31:0] written[$] = '{32'h7E57_6A00, 32'hFFFF_0A02, 32'h0B0C_0D0E, 32'hC0A8_1401, 32'h0102_6A02, 32'h0001_11F8,
                                32'h0002_07D0, 32'h0000_0117, 32'h0000_0207, 32'h0003_FF00, 32'h5C7A_7C11};
    logic [31:0] masks[$] = '{32'hFFFF, 32'hFFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFF, 32'hFF,
                              32'hFFFF, 32'hFFFF_FFFF};
    logic [31:0] port_written [4];
    logic [31:0] port_masks [4] = '{32'hFFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h1};

    for (int p = 0; p < 4; p++) begin
      port_written = '{32'h3C3C_065A, 32'hC0DE_1000 + 32'(p), 32'hC0A8_1420 + 32'(p), 32'h0000_0105};
      ops = {};
      for (int i = 0; i < 4; i++) ops.push_back('{1'b1, port_register(p, 16'(i)), port_written[i]});
      for (int i = 0; i < 4; i++) ops.push_back('{1'b0, port_register(p, 16'(i)), 32'd0});
      port_access((p + 1) % 4, ops, values);
      if (errors != 0) return;
      for (int i = 0; i < 4; i++)
        if (values[4 + i] != (port_written[i] & port_masks[i]))
          error($sformatf("port %0d %s reads %h after a write of %h", p, port_register_names[i], values[4 + i], port_written[i]));
      host.card_macs[p] = {port_written[0][15:0], port_written[1]};
      host.card_ips[p] = port_written[2];
    end

    ops = {};
    foreach (globals[i]) ops.push_back('{1'b1, globals[i], written[i]});
    foreach (globals[i]) ops.push_back('{1'b0, globals[i], 32'd0});
    ops.push_back('{1'b0, REG_CONTROL_UDP_PORT, 32'd0});
    port_access(0, ops, values);
    if (errors != 0) return;
    foreach (globals[i])
      if (values[globals.size() + i] != (written[i] & masks[i]))
        error($sformatf("register %h reads %h after a write of %h", globals[i], values[globals.size() + i], written[i]));
    if (values[2 * globals.size()] != 32'h5AB1)
      error($sformatf("CONTROL_UDP_PORT reads %h after writes to the other registers", values[2 * globals.size()]));
    host.data_port = 16'h6A00;
    host.host_mac = 48'h0A02_0B0C_0D0E;
    host.host_ip = 32'hC0A8_1401;
    host.host_port = 16'h6A02;

    host.alternate_control_port = 16'h6A01;
    host.write_register(REG_CONTROL_UDP_PORT, 32'h0001_6A01, 1);
    host.control_port = 16'h6A01;
    #1000;
    host.expect_register(REG_CONTROL_UDP_PORT, 32'h6A01, "CONTROL_UDP_PORT through the new UDP port");
  endtask

  // every counter of every port against the traffic of the test, and the configuration as written
  task check_port_blocks(input logic [31:0] opening [4][$]);
    logic [31:0] closing [4][$];
    logic [31:0] port_now [4];
    int data_sent, requests, replies, arp, pause, drain;
    for (int p = 0; p < 4; p++) begin
      port_now = '{32'h065A, 32'hC0DE_1000 + 32'(p), 32'hC0A8_1420 + 32'(p), 32'h1};
      data_sent = host.data_frames_sent[p] - tally_data[p];
      requests = host.control_requests_sent[p] - tally_requests[p];
      replies = host.control_replies_seen[p] - tally_replies[p];
      arp = host.arp_replies_seen[p] - tally_arp[p];
      pause = host.card_pause_frames[p] - tally_pause[p];
      drain = host.drain_frames_seen[p] - tally_drain[p];
      read_port_block(p, closing[p]);
      if (errors != 0) return;

      port_expected[p][RX_DATA_FRAMES] = data_sent;
      port_expected[p][RX_CONTROL_FRAMES] = requests;
      port_expected[p][TX_CONTROL_FRAMES] = replies;
      port_expected[p][TX_PAUSE_FRAMES] = pause;
      port_expected[p][TX_DRAIN_FRAMES] = drain;
      if (arp != port_expected[p][ARP_REPLIES])
        error($sformatf("port %0d: the host saw %0d ARP replies, %0d requests were for the port", p, arp, port_expected[p][ARP_REPLIES]));
      if (drain == 0 || requests == 0) error($sformatf("port %0d: %0d drain frames and %0d control requests", p, drain, requests));

      for (int i = 0; i < COUNTER_FIRST; i++)
        if (closing[p][i] != port_now[i]) error($sformatf("port %0d %s reads %h, written %h", p, port_register_names[i], closing[p][i], port_now[i]));
      for (int i = COUNTER_FIRST; i < PORT_BLOCK - 1; i++)
        if (closing[p][i] - opening[p][i] != port_expected[p][i])
          error($sformatf("port %0d %s rose by %0d (%0d to %0d), expected %0d", p, port_register_names[i],
                          closing[p][i] - opening[p][i], opening[p][i], closing[p][i], port_expected[p][i]));
      // the frame of 147 rows fills 1,472 bytes before it is committed
      if (closing[p][RX_FIFO_PEAK] < 1472 || closing[p][RX_FIFO_PEAK] > 8192 || closing[p][RX_FIFO_PEAK] < opening[p][RX_FIFO_PEAK])
        error($sformatf("port %0d RX_FIFO_PEAK reads %0d (%0d at the start)", p, closing[p][RX_FIFO_PEAK], opening[p][RX_FIFO_PEAK]));
      $display("port %0d counters rose by%s", p, counter_deltas(opening[p], closing[p]));
    end
  endtask

  function string counter_deltas(input logic [31:0] opening[$], input logic [31:0] closing[$]);
    string text;
    text = "";
    for (int i = COUNTER_FIRST; i < PORT_BLOCK - 1; i++) text = {text, $sformatf(" %s %0d", port_register_names[i], closing[i] - opening[i])};
    return {text, $sformatf(", RX_FIFO_PEAK %0d", closing[PORT_BLOCK - 1])};
  endfunction

  // frames that move every receive counter of a port, after a clock loss inside a frame
  task port_traffic(input int p);
    host_row_t rows[$];
    udp_options_t options;
    bytes_t payload;
    wire_frame cut;
    logic [15:0] id;

    // cut by a 3 us clock stop
    cut = new();
    cut.data = udp_to_port(p, host.card_macs[p], host.card_ips[p], host.data_port, rows_payload(100, 16'h7E00));
    cut.cut_after = 8 + 700;
    cut.cut_time = 3000.0;
    host.queue_frame(p, cut);
    port_expected[p][RX_CUT_FRAMES]++;
    port_expected[p][CLOCK_LOSS_EVENTS]++;

    // data, one frame of 147 rows for the FIFO peak, the last followed by a 3 us clock stop
    for (int i = 0; i < 5; i++) begin
      rows = {};
      pool_rows(rows, i == 0 ? 147 : 1 + 7 * i, 200, 32'h3000_0000 + 32'(p) * 32'h0100_0000);
      host.send_data(p, rows);
    end
    begin
      data_frame last;
      last = host.last_frame(p);
      last.frame.stop_after = 20;
      last.frame.cut_time = 3000.0;
    end
    port_expected[p][CLOCK_LOSS_EVENTS]++;

    // bad FCS on a data and a control frame, and a runt
    rows = {};
    pool_rows(rows, 30, 200, 32'h3000_0000);
    data_frame_bad(p, rows);
    host.send_refused(p, udp_to_port(p, host.card_macs[p], host.card_ips[p], host.control_port, read_payload(16'hBAD3, 1, 1)),
                      12, 1'b1);
    payload = {};
    repeat (26) payload.push_back(8'h5A);
    begin
      bytes_t runt;
      runt = {};
      ethernet_header(runt, host.card_macs[p], host.host_mac, TYPE_IPV4);
      foreach (payload[i]) runt.push_back(payload[i]);
      host.send_refused(p, runt);
    end
    port_expected[p][RX_FCS_ERRORS] += 3;

    // IPv4 checksum, UDP checksum, UDP length, control payload form
    for (int k = 0; k < 3; k++) begin
      options = host_to_card(p, host.data_port);
      options.destination_mac = host.card_macs[p];
      options.destination_ip = host.card_ips[p];
      options.source_mac = host.host_mac;
      options.source_ip = host.host_ip;
      options.bad_ip_checksum = k == 0;
      options.bad_udp_checksum = k == 1;
      options.udp_checksum = k != 2;
      options.udp_length_delta = k == 2 ? 2 : 0;
      payload = rows_payload(5, 16'h7E10 + 16'(k));
      host.send_refused(p, udp_frame(options, payload));
    end
    host.send_refused(p, udp_to_port(p, host.card_macs[p], host.card_ips[p], host.control_port, read_payload(16'hBAD0, 2, 1)));
    port_expected[p][RX_FORMAT_ERRORS] += 4;

    // ARP for another address, an unknown EtherType, another IP, another UDP port
    host.send_refused(p, arp_to(BROADCAST, 32'hC0A8_0A63));
    payload = {};
    ethernet_header(payload, host.card_macs[p], host.host_mac, 16'h88B5);
    repeat (46) payload.push_back(8'hC3);
    host.send_refused(p, payload);
    host.send_refused(p, udp_to_port(p, host.card_macs[p], 32'hC0A8_0AC8, host.data_port, rows_payload(3, 16'h7E20)));
    host.send_refused(p, udp_to_port(p, host.card_macs[p], host.card_ips[p], 16'h1234, rows_payload(3, 16'h7E21)));
    port_expected[p][RX_DROPPED] += 4;

    // PAUSE of zero quanta to both addresses, ARP to broadcast and to the port,
    // counts chosen apart so that two counters swapped are seen
    repeat (3) send_pause(p, PAUSE_ADDRESS);
    repeat (2) send_pause(p, host.card_macs[p]);
    port_expected[p][RX_PAUSE_FRAMES] += 5;
    repeat (5) host.send_refused(p, arp_to(BROADCAST, host.card_ips[p]));
    repeat (4) host.send_refused(p, arp_to(host.card_macs[p], host.card_ips[p]));
    port_expected[p][ARP_REPLIES] += 9;
  endtask

  // the new addresses and UDP ports from the first frame after the change, the old ones refused
  task port_new_addresses(input int p, input logic [47:0] old_mac, input logic [31:0] old_ip, input logic [15:0] old_data_port,
                          input logic [15:0] old_control_port);
    host_row_t rows[$];
    host.send_refused(p, arp_to(BROADCAST, host.card_ips[p]));
    port_expected[p][ARP_REPLIES]++;
    host.send_refused(p, arp_to(BROADCAST, old_ip));
    rows = {};
    pool_rows(rows, 12, 200, 32'h3400_0000);
    host.send_data(p, rows);
    host.send_refused(p, udp_to_port(p, host.card_macs[p], old_ip, host.data_port, rows_payload(4, 16'h7E30)));
    host.send_refused(p, udp_to_port(p, old_mac, host.card_ips[p], host.data_port, rows_payload(4, 16'h7E31)));
    host.send_refused(p, udp_to_port(p, host.card_macs[p], host.card_ips[p], old_data_port, rows_payload(4, 16'h7E32)));
    host.send_refused(p, udp_to_port(p, host.card_macs[p], host.card_ips[p], old_control_port, read_payload(16'hBAD1, 1, 1)));
    send_pause(p, host.card_macs[p]);
    send_pause(p, old_mac);
    port_expected[p][RX_PAUSE_FRAMES]++;
    port_expected[p][RX_DROPPED] += 6;
  endtask

  // a disabled port drops every frame and shows unconfigured in PORT_STATUS
  task disabled_port(input int p);
    logic [31:0] status;
    int other;
    other = (p + 1) % 4;
    host.write_register(port_register(p, PORT_ENABLE), 32'd0, other);
    #1000;
    host.read_register(REG_PORT_STATUS, status, other);
    if (status[12 + p]) error($sformatf("PORT_STATUS %h with port %0d disabled", status, p));
    host.send_refused(p, udp_to_port(p, host.card_macs[p], host.card_ips[p], host.data_port, rows_payload(6, 16'h7E40)));
    host.send_refused(p, arp_to(BROADCAST, host.card_ips[p]));
    send_pause(p, PAUSE_ADDRESS);
    host.send_refused(p, udp_to_port(p, host.card_macs[p], host.card_ips[p], host.control_port, read_payload(16'hBAD2, 1, 1)));
    port_expected[p][RX_DROPPED] += 4;
    host.wait_sent(p);
    host.write_register(port_register(p, PORT_ENABLE), 32'd1, other);
    #1000;
    host.read_register(REG_PORT_STATUS, status, other);
    if (!status[12 + p]) error($sformatf("PORT_STATUS %h with port %0d enabled again", status, p));
  endtask

  task test_port_registers();
    logic [31:0] opening [4][$];
    logic [47:0] old_macs [4];
    logic [31:0] old_ips [4];
    logic [15:0] old_data_port, old_control_port;

    foreach (port_expected[p, i]) port_expected[p][i] = 0;
    check_register_reset_values();
    if (errors != 0) return;
    host.wait_all_sent();
    #5000;
    for (int p = 0; p < 4; p++) read_port_block(p, opening[p]);
    if (errors != 0) return;

    for (int p = 0; p < 4; p++) port_traffic(p);
    host.wait_all_sent();
    #5000;
    wait_configured();
    if (errors != 0) return;

    old_macs = host.card_macs;
    old_ips = host.card_ips;
    old_data_port = host.data_port;
    old_control_port = host.control_port;
    write_configuration();
    if (errors != 0) return;
    #1000;
    for (int p = 0; p < 4; p++) port_new_addresses(p, old_macs[p], old_ips[p], old_data_port, old_control_port);
    host.wait_all_sent();
    #5000;

    for (int p = 0; p < 4; p++) begin
      register_op_t ops[$];
      logic [31:0] values[$];
      ops.push_back('{1'b0, REG_SCRATCH, 32'd0});
      port_access(p, ops, values);
      if (values.size() == 1 && values[0] != 32'h5C7A_7C11) error($sformatf("port %0d: SCRATCH reads %h", p, values[0]));
    end
    for (int p = 0; p < 4; p++) disabled_port(p);
    if (errors != 0) return;

    finish_query();
    if (errors != 0) return;
    host.wait_all_sent();
    #20000;
    foreach (host.replies[i])
      if (host.replies[i].id[15:8] == 8'hBA) error($sformatf("port %0d: refused request %h was answered", host.replies[i].port, host.replies[i].id));
    check_port_blocks(opening);
  endtask
