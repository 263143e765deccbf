`timescale 1ns / 1ps

module reference_selftest;
  import tb_pkg::*;
  import tb_report::*;
  import net_pkg::*;
  import host_pkg::*;
  import reference_pkg::*;
  import preagg_pkg::partial_t;
  import preagg_pkg::hash_forward;

  host_model host;
  string     case_name;
  string     problem;
  int        variant;

  // drain frames reach the host as the PHY model hands them over
  task automatic send_drain(input drain_frame frame);
    bytes_t payload;
    udp_options_t options;
    card_frame received;
    put32(payload, frame.sequence_count);
    put16(payload, frame.epoch);
    put8(payload, frame.flags);
    put8(payload, 8'(frame.partition));
    put16(payload, 16'(frame.records));
    put16(payload, 16'(frame.flush));
    put32(payload, frame.offset);
    foreach (frame.partials[i]) begin
      put32(payload, frame.partials[i].key);
      put32(payload, frame.partials[i].count);
      for (int b = 56; b >= 0; b -= 8) put8(payload, frame.partials[i].acc0[b +: 8]);
      for (int b = 56; b >= 0; b -= 8) put8(payload, frame.partials[i].acc1[b +: 8]);
    end
    options = host_to_card(frame.port, HOST_PORT);
    options.source_mac = card_mac(frame.port);
    options.destination_mac = HOST_MAC;
    options.source_ip = host.card_ips[frame.port];
    options.destination_ip = HOST_IP;
    options.source_port = DATA_PORT;
    options.udp_checksum = 1'b0;
    received = new();
    received.data = udp_frame(options, payload);
    received.fcs_ok = 1'b1;
    received.coding_error = 1'b0;
    received.port = frame.port;
    host.take_frame(received);
  endtask

  // partials of one partition, some keys split in two to exercise the merge
  task automatic add_frames(input int partition, input partial_t partials[$]);
    int offset;
    int port;
    int size;
    size = FRAME_RECORDS;
    if (case_name == "long_frame") size = 60;
    if ((case_name == "short_frame" || case_name == "flush_short") && partition == 6) size = 48;
    host.flush_open = case_name == "flush_short";
    offset = 0;
    port = partition % 4;
    while (offset < partials.size() || offset == 0) begin
      drain_frame frame;
      frame = new();
      frame.port = port;
      frame.epoch = 0;
      frame.partition = partition;
      frame.flush = 0;
      frame.offset = offset;
      for (int i = offset; i < partials.size() && i < offset + size; i++) frame.partials.push_back(partials[i]);
      frame.records = frame.partials.size();
      frame.flags = {(offset + frame.records == partials.size()), 5'd0, variant[1:0]};
      frame.sequence_count = host.next_drain_sequence[port];
      send_drain(frame);
      if (case_name == "duplicate" && partition == 3 && offset == 0) begin
        drain_frame again;
        again = new();
        again.port = (port + 1) % 4;
        again.epoch = 0;
        again.partition = partition;
        again.flush = 0;
        again.offset = offset;
        again.partials = frame.partials;
        again.records = frame.records;
        again.flags = frame.flags;
        again.sequence_count = host.next_drain_sequence[again.port];
        send_drain(again);
      end
      offset += frame.records;
      if (frame.records == 0) break;
    end
  endtask

  initial begin
    partial_t per_partition [16][$];
    int unsigned seed;

    if (!$value$plusargs("CASE=%s", case_name)) case_name = "good";
    variant = (case_name == "good_b") ? 2 : 1;
    host = new(variant);
    seed = 7;

    // rows of 1,500 keys, so that most partitions send more than two frames
    for (int i = 0; i < 6000; i++) begin
      host_row_t row;
      seed = seed * 1103515245 + 12345;
      row.key = 32'h1000 + (seed >> 8) % 1500;
      // variant B sums must fit the 64-bit accumulators that the card would have evicted before
      row.measure = (variant == 2) ? {{12{seed[19]}}, seed[19:0]} : seed ^ 32'h5555_AAAA;
      row.weight = seed[23:8];
      host.reference.add_row(row);
      host.pending_frames.push_back(make_entry(row));
    end
    foreach (host.reference.groups[key]) begin
      aggregate_t group;
      partial_t first, second;
      int partition;
      group = host.reference.groups[key];
      partition = hash_forward(key) % 16;
      first.key = key;
      first.count = group.count[31:0];
      first.acc0 = group.sum0[63:0];
      first.acc1 = group.sum1[63:0];
      if (first.count > 1 && key % 3 == 0) begin
        second = first;
        second.count = 1;
        second.acc0 = 0;
        second.acc1 = 0;
        first.count = first.count - 1;
        per_partition[partition].push_back(second);
      end
      per_partition[partition].push_back(first);
    end

    // one fault per case
    if (case_name == "drop_partial") void'(per_partition[5].pop_back());
    if (case_name == "wrong_sum") per_partition[9][0].acc1 = per_partition[9][0].acc1 + 1;
    for (int q = 0; q < 16; q++) add_frames(q, per_partition[q]);
    if (case_name == "drop_frame") host.drains.delete(2);
    for (int p = 0; p < 4; p++) begin
      drain_frame marker;
      marker = new();
      marker.port = p;
      marker.flags = {2'b01, 4'd0, variant[1:0]};
      marker.sequence_count = host.next_drain_sequence[p];
      send_drain(marker);
    end

    problem = host.check_flush(0, 4'hF);
    if (case_name == "good" || case_name == "good_b" || case_name == "duplicate" || case_name == "flush_short") begin
      if (problem == "" && errors == 0) $display("PASS reference and merge %s", case_name);
      else $display("FAIL reference and merge %s: %s%s", case_name, problem, first_error);
    end else if (case_name == "long_frame" || case_name == "short_frame") begin
      if (errors != 0) $display("PASS host caught %s: %s", case_name, first_error);
      else $display("FAIL host %s: frame size not reported", case_name);
    end else begin
      if (problem != "") $display("PASS reference caught %s: %s", case_name, problem.substr(0, problem.len() > 200 ? 199 : problem.len() - 1));
      else $display("FAIL reference %s: difference not reported", case_name);
    end
    $finish;
  end

  function automatic data_frame make_entry(input host_row_t row);
    data_frame entry;
    entry = new();
    entry.rows.push_back(row);
    entry.counted = 1'b1;
    entry.frame = new();
    entry.frame.sent = 1'b1;
    return entry;
  endfunction

endmodule
