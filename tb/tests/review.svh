  // direct-mapped count of hits for rows that reach one partition in order
  function int expected_hits(input host_row_t rows[$]);
    logic [18:0] tags [512];
    bit          valid [512];
    int          counts [512];
    int          hits;
    hits = 0;
    foreach (valid[i]) valid[i] = 1'b0;
    foreach (rows[i]) begin
      logic [31:0] hash;
      int line;
      hash = preagg_pkg::hash_forward(rows[i].key);
      line = hash[12:4];
      if (valid[line] && tags[line] == hash[31:13] && counts[line] < count_limit - 2) begin
        hits++;
        counts[line]++;
      end else begin
        valid[line] = 1'b1;
        tags[line] = hash[31:13];
        counts[line] = 1;
      end
    end
    return hits;
  endfunction

  // small measures keep every guard quiet, so the hit count of a pattern is exact in both variants
  function host_row_t small_row(input logic [31:0] key);
    return host.make_row(key, 32'(host.random_below(2000)) - 32'd1000, 16'(host.random_next()));
  endfunction

  // hits on one line with 0 to 3 rows between them, behind a full partition buffer, then a flush at once
  task test_dr01_forwarding();
    host_row_t pattern[$];
    host_row_t flood[$];
    logic [31:0] hits;
    int expected;
    int partition;
    partition = 7;
    for (int gap = 0; gap <= 3; gap++)
      for (int repeat_count = 0; repeat_count < 4; repeat_count++) begin
        pattern.push_back(small_row(host.key_at(partition, 0, 1)));
        for (int g = 0; g < gap; g++) pattern.push_back(small_row(host.key_at(partition, 1 + g, 1)));
      end
    // K1, K2, K1 with K2 on another line, and a conflict on the same line
    for (int i = 0; i < 6; i++) begin
      pattern.push_back(small_row(host.key_at(partition, 4, 2)));
      pattern.push_back(small_row(host.key_at(partition, 5, 2)));
      pattern.push_back(small_row(host.key_at(partition, 4, 2)));
      pattern.push_back(small_row(host.key_at(partition, 6, 3)));
      pattern.push_back(small_row(host.key_at(partition, 6, 4)));
      pattern.push_back(small_row(host.key_at(partition, 6, 3)));
    end
    // last hits on the first and last lines the walker visits
    for (int i = 0; i < 3; i++) begin
      pattern.push_back(small_row(host.key_at(partition, 0, 1)));
      pattern.push_back(small_row(host.key_at(partition, 511, 1)));
      pattern.push_back(small_row(host.key_at(partition, 1, 1)));
    end
    pattern.push_back(small_row(host.key_at(partition, 0, 1)));
    pattern.push_back(small_row(host.key_at(partition, 511, 1)));
    expected = expected_hits(pattern);

    // the flood misses on lines 16 to 495 of the same partition, so the pattern waits in the buffer
    for (int p = 1; p < 4; p++) begin
      flood = {};
      for (int i = 0; i < 147 * 4; i++) flood.push_back(random_row(host.key_at(partition, 16 + (p * 160 + i) % 480, 2 + i / 160)));
      send_rows(p, flood);
    end
    #25000;
    send_rows(0, pattern);
    finish_query();
    if (errors != 0) return;
    host.read_register(REG_HITS + 16'(partition), hits);
    if (hits != expected) error($sformatf("partition %0d counted %0d hits, the pattern has %0d", partition, hits, expected));
  endtask

  // a full walk while every eviction queue is full and the drain is held by PAUSE from the host
  task test_dr03_evict_credit();
    int lines;
    wire_frame pause;
    lines = frames_per_port > 0 ? frames_per_port : 128;
    for (int p = 0; p < 4; p++) begin
      host_row_t rows[$];
      for (int n = 0; n < 4 * lines; n++) begin
        int index;
        index = p * 4 * lines + n;
        rows.push_back(random_row(host.key_at(index % 16, (index / 16) % 512, 1)));
      end
      send_rows(p, rows);
    end
    for (int p = 0; p < 4; p++) begin
      pause = new();
      pause.data = pause_frame(host.host_mac, 16'hFFFF);
      pause.mac_control = 1'b1;
      host.queue_frame(p, pause);
    end
    fork
      finish_query();
      begin
        // keep the transmit side held for the first part of the flush
        wire_frame held [4];
        repeat (4) begin
          #30000;
          for (int p = 0; p < 4; p++) begin
            pause = new();
            pause.data = pause_frame(host.host_mac, 16'hFFFF);
            pause.mac_control = 1'b1;
            host.queue_frame(p, pause, 1'b1);
            held[p] = pause;
          end
        end
        // the release must not overtake the last hold still queued
        foreach (held[p]) while (!held[p].sent) #100;
        for (int p = 0; p < 4; p++) begin
          pause = new();
          pause.data = pause_frame(host.host_mac, 16'h0000);
          pause.mac_control = 1'b1;
          host.queue_frame(p, pause, 1'b1);
        end
      end
    join
    for (int p = 0; p < 4; p++) if (errors == 0) begin
      logic [31:0] value;
      host.read_register(port_register(p, RX_PAUSE_FRAMES), value);
      if (value != 6) error($sformatf("port %0d RX_PAUSE_FRAMES reads %0d, 6 were sent", p, value));
    end
  endtask

  // the frames of port 1 arrive after every other port's, and the last of them is lost; the host must
  // name the missing partition and offsets and the sequence gap
  task test_dr04_reorder_loss();
    logic [31:0] value;
    logic [31:0] flushes;
    host_row_t none[$];
    string problem;
    string expected;
    realtime start;
    for (int p = 0; p < 4; p++) begin
      host_row_t rows[$];
      for (int i = 0; i < 147 * 3; i++) rows.push_back(random_row(32'h4400_0000 + 32'(p * 1000 + i)));
      send_rows(p, rows);
      host.send_data(p, none);
    end
    host.wait_sequences();
    host.read_register(REG_FLUSH_COUNT, flushes);
    host.drop_port = 1;
    host.expect_gaps = 1'b1;
    host.write_register(REG_FLUSH, 32'd1);
    start = $realtime;
    do begin
      #3000;
      host.read_register(REG_FLUSH, value);
    end while (!(value[1] && !value[0]) && $realtime - start < 3000000.0 && errors == 0);
    start = $realtime;
    while (!(host.markers_seen(flushes, 4'b1101) && host.marker_held()) && $realtime - start < 200000.0) #1000;
    if (host.held.size() < 2) begin
      error("port 1 carried no drain frame to lose");
      return;
    end
    host.release_held();
    problem = host.check_flush(flushes, 4'hF);
    expected = $sformatf("partition %0d run offsets %0d to %0d missing", host.dropped[0].partition, host.dropped[0].offset,
                         host.dropped[0].offset + host.dropped[0].records - 1);
    if (host.dropped[0].flags[7])
      expected = $sformatf("partition %0d has no end of run", host.dropped[0].partition);
    $display("host report: %s", problem);
    if (!contains(problem, expected)) error($sformatf("the lost frame was not reported as \"%s\"", expected));
    else if (!contains(problem, "port 1 sequence")) error("the sequence gap on port 1 was not reported");
  endtask

  function bit contains(input string text, input string part);
    if (part.len() == 0) return 1'b1;
    for (int i = 0; i + part.len() <= text.len(); i++) if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

  // every receive FIFO wraps several times in bytes and in descriptors under the extreme drifts
  task test_dr05_fifo_wrap();
    int full_frames;
    full_frames = frames_per_port > 0 ? frames_per_port : 14;
    ppm = '{100.0, -100.0, 100.0, -100.0};
    for (int p = 0; p < 4; p++) begin
      host_row_t rows[$];
      pool_rows(rows, 147 * full_frames, 2000, 32'h0500_0000);
      send_rows(p, rows, 147, 12);
      rows = {};
      pool_rows(rows, 80, 50, 32'h0600_0000);
      send_rows(p, rows, 1, 12);
    end
    finish_query();
  endtask

  // the receive clock stops a chosen number of cycles after a good FCS, or inside a frame
  task test_dr06_commit_loss();
    int offsets [] = '{0, 1, 2, 3, 4, 6, 9, 14, 22, 35, 57, 92, 150, 243, 330, 399};
    int cuts [] = '{9, 30, 140, 302, 305};
    logic [15:0] addresses[$];
    logic [31:0] counts_before[$];
    logic [31:0] counts_after[$];
    int committed_late [4];
    foreach (committed_late[p]) committed_late[p] = 0;
    for (int p = 0; p < 4; p++) begin
      addresses.push_back(port_register(p, RX_DATA_FRAMES));
      addresses.push_back(port_register(p, RX_CUT_FRAMES));
    end
    for (int step = 0; step < offsets.size() + cuts.size(); step++) begin
      host.read_registers(addresses, counts_before);
      for (int p = 0; p < 4; p++) begin
        host_row_t rows[$];
        data_frame f;
        pool_rows(rows, 25, 40, 32'h0700_0000);
        send_rows(p, rows);
        f = host.last_frame(p);
        if (step < offsets.size()) begin
          f.frame.stop_after = offsets[(step + 4 * p) % offsets.size()];
          f.frame.cut_time = 1500.0;
        end else begin
          f.frame.cut_after = cuts[step - offsets.size()];
          f.frame.cut_time = 1500.0;
        end
      end
      host.wait_all_sent();
      #3000;
      host.read_registers(addresses, counts_after);
      if (errors != 0) return;
      for (int p = 0; p < 4; p++) begin
        int frames_delta, cut_delta, offset;
        data_frame f;
        f = host.last_frame(p);
        frames_delta = counts_after[2 * p] - counts_before[2 * p];
        cut_delta = counts_after[2 * p + 1] - counts_before[2 * p + 1];
        if (frames_delta + cut_delta != 1)
          error($sformatf("port %0d step %0d: %0d frames committed and %0d cut for one frame", p, step, frames_delta, cut_delta));
        if (step < offsets.size()) begin
          offset = offsets[(step + 4 * p) % offsets.size()];
          if (frames_delta != 1) begin
            if (offset >= 16) error($sformatf("port %0d: frame lost to a clock stop %0d cycles after its FCS", p, offset));
            f.counted = 1'b0;
          end else if (offset < 16) begin
            committed_late[p]++;
          end
        end else if (frames_delta != 0) begin
          error($sformatf("port %0d: frame cut after %0d bytes was committed", p, f.frame.cut_after));
        end
      end
    end
    $display("clock stops within 16 cycles of the FCS that still committed: %p", committed_late);
    finish_query();
  endtask

  // the receive clock of port 2 stops while drain frames are on its wire, the transmit side stays up
  task test_dr07_drain_clock_loss();
    drain_clock_loss(1'b0);
  endtask

  // the cable of port 2 is pulled while drain frames are on it, so they are lost and must be resent
  task test_dr13_drain_resend();
    drain_clock_loss(1'b1);
  endtask

  task drain_clock_loss(input bit pull_cable);
    logic [31:0] resends;
    logic [31:0] value;
    realtime start;
    int seen;
    for (int p = 0; p < 4; p++) begin
      host_row_t rows[$];
      for (int i = 0; i < 147 * 4; i++) rows.push_back(random_row(32'h0900_0000 + 32'(p * 4000 + i)));
      send_rows(p, rows);
    end
    host.expect_gaps = 1'b1;
    fork
      finish_query(4'hF, 4'b1011);
      begin
        // the first loss is right after a frame ends (inside its window), the second in mid-frame
        start = $realtime;
        while (frames_from_card[2] < 8 && $realtime - start < 3000000.0) #100;
        seen = frames_from_card[2];
        while (frames_from_card[2] == seen) #20;
        if (pull_cable) cable_pulled[2] = 1'b1;
        else clock_stopped[2] = 1'b1;
        #20000;
        cable_pulled[2] = 1'b0;
        clock_stopped[2] = 1'b0;
        #6000;
        while (!card_transmitting[2] && $realtime - start < 3000000.0) #50;
        #3000;
        if (pull_cable) cable_pulled[2] = 1'b1;
        else clock_stopped[2] = 1'b1;
        #400000;
        cable_pulled[2] = 1'b0;
        clock_stopped[2] = 1'b0;
      end
    join
    if (errors != 0) return;
    host.read_register(REG_DRAIN_RESENDS, resends);
    if (resends < 2) error($sformatf("DRAIN_RESENDS reads %0d after two losses inside the window", resends));
    host.read_register(port_register(2, CLOCK_LOSS_EVENTS), value);
    if (value != 2) error($sformatf("port 2 CLOCK_LOSS_EVENTS reads %0d", value));
    $display("drain clock loss: %0d resends, gaps:%s", resends, host.gap_text);
  endtask

  // lines filled, core reset in mid-traffic, and the same keys again must not see the old counts
  task test_dr08_core_reset_lines();
    make_query(147 * 2, 60, 32'h0A00_0000);
    send_query();
    host.wait_all_sent();
    reset_in_traffic(RESET_CORE, 0, 1'b0);
  endtask

  // configuration written once and twice before a reset of the domain that holds it
  task test_dr09_config_resend();
    logic [31:0] address;
    for (int writes = 1; writes <= 2; writes++) begin
      for (int w = 0; w < writes; w++) begin
        address = 32'hC0A8_0B20 + 32'(writes * 4 + w);
        host.write_register(port_register(2, PORT_IP), address);
      end
      host.card_ips[2] = address;
      host.write_register(REG_HOST_UDP_PORT, 32'h6100 + writes);
      host.host_port = 16'h6100 + 16'(writes);
      simple_reset(7'h04, 0);
      if (errors != 0) return;
      simple_reset(RESET_TX, 0);
      if (errors != 0) return;
      make_query(147 * 2, 200, 32'h0B00_0000 * writes);
      send_query();
      finish_query();
      if (errors != 0) return;
    end
  endtask

  // a reset without traffic, then the card must be configured and in the next epoch
  task simple_reset(input logic [6:0] bits, input int register_port);
    logic [31:0] epoch_before, epoch_after, status;
    realtime start;
    host.read_register(REG_EPOCH, epoch_before);
    if (bits & RESET_SDRAM) begin
      sdram_reinit_requests++;
      #100;
    end
    host.tolerate_bad_frames_until = $realtime + 100000.0;
    host.write_register(REG_SOFT_RESET, {25'd0, bits}, register_port, 1'b1);
    start = $realtime;
    forever begin
      #5000;
      host.read_register(REG_PORT_STATUS, status, register_port);
      if (status[3:0] == 4'hF && status[15:12] == 4'hF) break;
      if ($realtime - start > 600000.0) begin
        error($sformatf("PORT_STATUS %h after the reset", status));
        return;
      end
    end
    host.read_register(REG_EPOCH, epoch_after, register_port);
    if (epoch_after[15:0] != epoch_before[15:0] + 16'd1) error($sformatf("EPOCH %0d to %0d over one reset", epoch_before, epoch_after));
    host.new_epoch(epoch_after[15:0]);
    host.next_query();
  endtask

  // malformed payload lengths contribute no row and count as format errors
  task test_dr10_lengths();
    int lengths [] = '{0, 1, 11, 13, 1475};
    int deltas [] = '{-10, -1, 2, 10};
    udp_options_t options;
    bytes_t payload;
    logic [31:0] value;
    int refused [4];
    for (int p = 0; p < 4; p++) begin
      refused[p] = 0;
      foreach (lengths[i]) begin
        payload = {};
        if (lengths[i] >= 2) put16(payload, 16'h7000 + 16'(i));
        while (payload.size() < lengths[i]) payload.push_back(8'(host.random_next()));
        options = host_to_card(p, DATA_PORT);
        options.udp_checksum = (i % 2) == 0;
        host.send_refused(p, udp_frame(options, payload));
        refused[p]++;
        good_frame(p, 1 + i);
      end
      foreach (deltas[i]) begin
        host_row_t rows[$];
        pool_rows(rows, 5, 10, 32'h0C00_0000);
        payload = data_payload(16'h7100, rows);
        options = host_to_card(p, DATA_PORT);
        options.udp_length_delta = deltas[i];
        options.udp_checksum = 1'b0;
        host.send_refused(p, udp_frame(options, payload));
        refused[p]++;
      end
      // lengths say 5 rows, the frame carries 7: the rest is padding
      begin
        host_row_t rows[$];
        host_row_t taken[$];
        data_frame entry;
        pool_rows(rows, 7, 10, 32'h0D00_0000 + 32'(p));
        for (int r = 0; r < 5; r++) taken.push_back(rows[r]);
        entry = host.make_data_frame(p, taken);
        payload = data_payload(entry.sequence_count, rows);
        options = host_to_card(p, DATA_PORT);
        options.udp_checksum = 1'b0;
        entry.frame.data = udp_frame(options, payload);
        trim_lengths(entry.frame.data, 20);
        host.pending_frames.push_back(entry);
        host.data_frames_sent[p]++;
        host.queue_frame(p, entry.frame);
      end
      good_frame(p, 147);
    end
    finish_query();
    if (errors != 0) return;
    for (int p = 0; p < 4; p++) begin
      logic [31:0] discards;
      host.read_register(port_register(p, RX_FORMAT_ERRORS), value);
      host.read_register(REG_PARSER_DISCARDS + 16'(p), discards);
      if (value + discards != refused[p]) error($sformatf("port %0d: %0d format errors and %0d parser discards for %0d malformed frames",
                                                          p, value, discards, refused[p]));
      expect_port_counter(p, RX_DATA_FRAMES, host.data_frames_sent[p], "RX_DATA_FRAMES");
    end
    if (errors != 0) return;
    jumbo_frames();
  endtask

  // IPv4 packets of 9,000 bytes, rows on port 1 and SCRATCH writes on port 3, each between good frames.
  // Both payloads have the right form but too many rows or ops, so each must count as one format error.
  task jumbo_frames();
    int jumbo_ports [2] = '{1, 3};
    logic [15:0] counters [7] = '{RX_DATA_FRAMES, RX_CONTROL_FRAMES, RX_FCS_ERRORS, RX_FORMAT_ERRORS, RX_CUT_FRAMES,
                                  RX_DROPPED, TX_PAUSE_FRAMES};
    string names [7] = '{"RX_DATA_FRAMES", "RX_CONTROL_FRAMES", "RX_FCS_ERRORS", "RX_FORMAT_ERRORS", "RX_CUT_FRAMES",
                         "RX_DROPPED", "TX_PAUSE_FRAMES"};
    int expected [2][7] = '{'{3, 0, 0, 1, 0, 0, 0}, '{2, 0, 0, 1, 0, 0, 0}};
    logic [15:0] addresses[$];
    logic [31:0] counts_before[$];
    logic [31:0] counts_after[$];
    logic [31:0] status;
    logic [15:0] jumbo_id;
    int payload_bytes;
    udp_options_t options;
    bytes_t payload;
    host_row_t rows[$];

    payload_bytes = 9000 - 20 - 8;
    host.write_register(REG_SCRATCH, 32'h0921_5A5A);
    foreach (jumbo_ports[i]) foreach (counters[c]) addresses.push_back(port_register(jumbo_ports[i], counters[c]));
    host.read_registers(addresses, counts_before);

    // 897 rows, 750 over the limit
    for (int i = 0; i < (payload_bytes - 2) / 10; i++) rows.push_back(random_row(32'h2100_0000 + 32'(i)));
    payload = data_payload(16'h7200, rows);
    options = host_to_card(1, DATA_PORT);
    good_frame(1, 147);
    host.send_refused(1, udp_frame(options, payload));
    good_frame(1, 147);
    good_frame(1, 1);

    // 1,121 ops, 1,057 over the limit
    jumbo_id = host.next_request_id++;
    payload = {};
    put16(payload, jumbo_id);
    put16(payload, 16'((payload_bytes - 4) / 8));
    while (payload.size() < payload_bytes) begin
      put8(payload, 8'd1);
      put8(payload, 8'd0);
      put16(payload, REG_SCRATCH);
      put32(payload, 32'hBAD0_0000 + 32'(payload.size()));
    end
    options = host_to_card(3, CONTROL_PORT);
    options.source_port = 16'h6003;
    good_frame(3, 147);
    host.send_refused(3, udp_frame(options, payload));
    good_frame(3, 147);

    for (int p = 0; p < 4; p++) if (p != 1 && p != 3) good_frame(p, 147);
    host.wait_all_sent();
    #20000;

    // one format error each, later frames taken, and any XOFF ended by an XON
    host.read_registers(addresses, counts_after);
    if (errors != 0) return;
    foreach (jumbo_ports[i]) foreach (counters[c]) begin
      int delta;
      delta = counts_after[7 * i + c] - counts_before[7 * i + c];
      if (counters[c] == TX_PAUSE_FRAMES) begin
        if (delta != 0 && delta != 2)
          error($sformatf("port %0d sent %0d PAUSE frames over a jumbo frame", jumbo_ports[i], delta));
      end else if (delta != expected[i][c]) begin
        error($sformatf("port %0d %s rose by %0d over a jumbo frame, expected %0d", jumbo_ports[i], names[c], delta,
                        expected[i][c]));
      end
    end
    host.read_register(REG_PORT_STATUS, status);
    if (status[11:8] != 4'd0 || paused_until[1] > $realtime || paused_until[3] > $realtime)
      error($sformatf("PAUSE still held after the jumbo frames (PORT_STATUS %h)", status));
    foreach (host.replies[i]) if (host.replies[i].id == jumbo_id) error("the jumbo control frame was answered");
    host.expect_register(REG_SCRATCH, 32'h0921_5A5A, "SCRATCH after the jumbo control frame");

    // port 3 still answers
    host.read_register(REG_EPOCH, status, 3);
    finish_query();
  endtask

  task good_frame(input int port, input int rows_in_frame);
    host_row_t rows[$];
    pool_rows(rows, rows_in_frame, 30, 32'h0E00_0000);
    send_rows(port, rows);
  endtask

  // shorten the IPv4 and UDP lengths of a built frame without touching its bytes
  function void trim_lengths(ref bytes_t data, input int bytes);
    logic [15:0] total;
    logic [15:0] udp;
    logic [15:0] checksum;
    total = get16(data, 16) - 16'(bytes);
    udp = get16(data, 38) - 16'(bytes);
    data[16] = total[15:8];
    data[17] = total[7:0];
    data[38] = udp[15:8];
    data[39] = udp[7:0];
    data[24] = 8'h00;
    data[25] = 8'h00;
    checksum = ~fold(ones_sum(data, 14, 20));
    data[24] = checksum[15:8];
    data[25] = checksum[7:0];
  endfunction

  // partials sitting in the caches and rings when an rx, tx or sdram reset hits must not drain afterwards
  task test_dr14_epoch_reset();
    logic [6:0] resets [] = '{7'h08, RESET_TX, RESET_SDRAM};
    foreach (resets[r]) begin
      make_query(147 * 3, 300, 32'h0F00_0000 + 32'h0010_0000 * r);
      send_query();
      host.wait_all_sent();
      #20000;
      simple_reset(resets[r], 1);
      if (errors != 0) return;
      // nothing was sent since the reset, so the flush must drain empty runs only
      finish_query();
      if (errors != 0) return;
      if (host.merged.size() != 0) error($sformatf("%0d keys drained after reset %h", host.merged.size(), resets[r]));
    end
    make_query(147 * 2, 300, 32'h0F80_0000);
    send_query();
    finish_query();
  endtask

  // the last data frame of port 1 is lost, and port 3's first end frame too; the end frames close the ports
  task test_dr15_end_frame();
    host_row_t none[$];
    data_frame lost;
    host.end_frame_repeats_allowed = 1'b1;
    for (int p = 0; p < 4; p++) begin
      host_row_t rows[$];
      pool_rows(rows, 147 * 2, 300, 32'h1000_0000);
      send_rows(p, rows);
    end
    lost = host.last_frame(1);
    lost.frame.cut_after = 8 + 300;
    lost.frame.cut_time = 2000.0;
    lost.counted = 1'b0;
    host.send_data(3, none);
    lost = host.last_frame(3);
    lost.frame.cut_after = 8 + 30;
    lost.frame.cut_time = 2000.0;
    finish_query(4'b0111);
  endtask

  // core resets at several points of a drain, so handshakes between sdram_clk and tx_clk are caught
  // half way; no frame from before may be sent again
  task test_dr16_handshake_reset();
    int delays [] = '{0, 700, 3100};
    foreach (delays[d]) begin
      realtime start;
      host_row_t none[$];
      make_query(147 * 4, 5000, 32'h1100_0000 + 32'h0010_0000 * d);
      send_query();
      for (int p = 0; p < 4; p++) host.send_data(p, none);
      host.wait_sequences();
      host.write_register(REG_FLUSH, 32'd1);
      start = $realtime;
      while (host.drains.size() < 3 && $realtime - start < 400000.0) #100;
      #(delays[d]);
      simple_reset(RESET_CORE, 0);
      if (errors != 0) return;
    end
    make_query(147 * 2, 300, 32'h1180_0000);
    send_query();
    finish_query();
  endtask

  // core and sdram resets while block reads are in flight; the read tracker fails on any late data
  task test_dr17_partial_reset();
    logic [6:0] resets [] = '{RESET_CORE, RESET_SDRAM, RESET_CORE};
    foreach (resets[r]) begin
      realtime start;
      host_row_t none[$];
      make_query(147 * 4, 5000, 32'h1200_0000 + 32'h0010_0000 * r);
      send_query();
      for (int p = 0; p < 4; p++) host.send_data(p, none);
      host.wait_sequences();
      host.write_register(REG_FLUSH, 32'd1);
      start = $realtime;
      while (mem_reads_outstanding == 0 && $realtime - start < 400000.0) #8;
      if (mem_reads_outstanding == 0) error("no block read in flight before the reset");
      simple_reset(resets[r], 2);
      if (errors != 0) return;
    end
    make_query(147 * 2, 300, 32'h1280_0000);
    send_query();
    finish_query();
  endtask
