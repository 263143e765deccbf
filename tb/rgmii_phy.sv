`timescale 1ns / 1ps

module rgmii_phy
  import tb_pkg::*;
  import tb_report::*;
#(
  parameter int PORT = 0
) (
  output logic       rxc,
  output logic       rx_ctl,
  output logic [3:0] rxd,
  input  logic       txc,
  input  logic       tx_ctl,
  input  logic [3:0] txd
);

  localparam real NOMINAL_PERIOD = 8.0;

  real  next_time;
  real  period;
  logic running;

  real  still_until = 0.0;

  initial begin
    rxc = 1'b0;
    rx_ctl = 1'b0;
    rxd = 4'd0;
    running = 1'b1;
    next_time = 1.0 + PORT * 1.7;
  end

  function automatic real current_period();
    return NOMINAL_PERIOD * (1.0 - ppm[PORT] * 1.0e-6);
  endfunction

  task automatic wait_until(input real when);
    if (when > $realtime) #(when - $realtime);
  endtask

  // a stopped clock holds RXC low and its data; the model then restarts in step with real time
  task automatic hold_while_stopped();
    if (clock_stopped[PORT] || cable_pulled[PORT]) begin
      running = 1'b0;
      while (clock_stopped[PORT] || cable_pulled[PORT]) #(NOMINAL_PERIOD);
      running = 1'b1;
      next_time = $realtime;
    end
  endtask

  // one byte time: data changes a quarter period ahead of each RXC edge
  task automatic send_byte(input byte unsigned value, input bit valid, input bit error_flag);
    period = current_period();
    wait_until(next_time);
    rxd = value[3:0];
    rx_ctl = valid;
    wait_until(next_time + period / 4.0);
    rxc = 1'b1;
    wait_until(next_time + period / 2.0);
    rxd = value[7:4];
    rx_ctl = valid ^ error_flag;
    wait_until(next_time + 3.0 * period / 4.0);
    rxc = 1'b0;
    next_time = next_time + period;
  endtask

  task automatic send_idle(input int count);
    for (int i = 0; i < count; i++) begin
      hold_while_stopped();
      send_byte(8'h00, 1'b0, 1'b0);
    end
  endtask

  // frames to the card
  initial begin : transmit
    wire_frame frame;
    bytes_t    line;
    int unsigned fcs;
    bit        cut;
    string     start_text;
    real       start_us [4];

    // +RXC_START_US=t0,t1,t2,t3 holds each RXC low from power-up until its time
    if ($value$plusargs("RXC_START_US=%s", start_text) &&
        $sscanf(start_text, "%f,%f,%f,%f", start_us[0], start_us[1], start_us[2], start_us[3]) == 4) begin
      still_until = start_us[PORT] * 1000.0;
      wait_until(still_until);
      next_time = $realtime;
    end
    send_idle(16);
    forever begin
      hold_while_stopped();
      frame = null;
      if (to_card[PORT].size() != 0) frame = to_card[PORT][0];
      if (frame == null) begin
        send_byte(8'h00, 1'b0, 1'b0);
        continue;
      end
      if (!frame.mac_control && $realtime < paused_until[PORT]) begin
        send_byte(8'h00, 1'b0, 1'b0);
        continue;
      end
      void'(to_card[PORT].pop_front());

      line = {};
      repeat (7) line.push_back(8'h55);
      line.push_back(8'hD5);
      foreach (frame.data[i]) line.push_back(frame.data[i]);
      fcs = crc32(frame.data);
      if (frame.bad_fcs) fcs = fcs ^ 32'h0000_0100;
      for (int b = 0; b < 4; b++) line.push_back(fcs[8 * b +: 8]);

      cut = 1'b0;
      foreach (line[i]) begin
        if (i == frame.cut_after) begin
          clock_stopped[PORT] = 1'b1;
          #(frame.cut_time);
          clock_stopped[PORT] = 1'b0;
          next_time = $realtime;
          cut = 1'b1;
          break;
        end
        if (clock_stopped[PORT] || cable_pulled[PORT]) begin
          cut = 1'b1;
          break;
        end
        send_byte(line[i], 1'b1, 1'b0);
      end
      frame.sent = !cut;
      frame.end_time = $realtime;
      if (!cut) frames_to_card[PORT]++;
      if (!cut && frame.stop_after >= 0) begin
        send_idle(frame.stop_after);
        clock_stopped[PORT] = 1'b1;
        #(frame.cut_time);
        clock_stopped[PORT] = 1'b0;
        next_time = $realtime;
      end
      hold_while_stopped();
      send_idle(frame.gap_bytes);
    end
  end

  // frames on the receive wire, taken from the pins for the offered rate
  bytes_t       wire_header;
  wire_record_t wire_frame_seen;
  logic [3:0]   wire_low_nibble;
  bit           wire_valid = 1'b0;
  bit           wire_in_frame = 1'b0;
  int           wire_idle = 0;

  always @(posedge rxc) begin
    wire_low_nibble = rxd;
    wire_valid = rx_ctl;
    if (rx_ctl && !wire_in_frame) begin
      wire_in_frame = 1'b1;
      wire_header = {};
      wire_frame_seen.start_time = $realtime;
      wire_frame_seen.idle_before = wire_idle;
    end else if (!rx_ctl && wire_in_frame) begin
      wire_in_frame = 1'b0;
      log_wire_frame();
      wire_idle = 0;
    end
    if (!rx_ctl) wire_idle++;
  end

  always @(negedge rxc) begin
    if (wire_in_frame && wire_valid) begin
      if (wire_header.size() < 56) wire_header.push_back({rxd, wire_low_nibble});
      wire_frame_seen.end_time = $realtime;
    end
  end

  function automatic void log_wire_frame();
    int ip;
    int preamble;
    preamble = 0;
    while (preamble < wire_header.size() && wire_header[preamble] == 8'h55) preamble++;
    if (preamble < wire_header.size() && wire_header[preamble] == 8'hD5) preamble++;
    else preamble = -1;
    wire_frame_seen.preamble = preamble;
    wire_frame_seen.udp_port = -1;
    wire_frame_seen.payload = -1;
    ip = preamble + 14;
    if (preamble > 0 && wire_header.size() >= ip + 28 && {wire_header[ip - 2], wire_header[ip - 1]} == 16'h0800 &&
        wire_header[ip] == 8'h45 && wire_header[ip + 9] == 8'd17) begin
      wire_frame_seen.udp_port = {wire_header[ip + 22], wire_header[ip + 23]};
      wire_frame_seen.payload = int'({wire_header[ip + 24], wire_header[ip + 25]}) - 8;
    end
    wire_log[PORT].push_back(wire_frame_seen);
  endfunction

  // frames from the card, sampled with the PHY's own transmit delay
  logic [3:0] low_nibble;
  logic       enable_rise;
  bytes_t     receiving;
  bit         in_frame;
  bit         receive_error;

  initial begin
    in_frame = 1'b0;
    receive_error = 1'b0;
    enable_rise = 1'b0;
    low_nibble = 4'd0;
  end

  always @(posedge txc) begin
    #(tx_sample_delay);
    low_nibble = txd;
    enable_rise = tx_ctl;
  end

  always @(negedge txc) begin : assemble
    byte unsigned value;
    bit enable_fall;
    #(tx_sample_delay);
    value = {txd, low_nibble};
    enable_fall = tx_ctl;
    if (enable_rise === 1'b1) begin
      if (!in_frame) begin
        int busy;
        card_transmitting[PORT] = 1'b1;
        busy = 0;
        for (int p = 0; p < 4; p++) busy += card_transmitting[p];
        if (busy > most_ports_transmitting) most_ports_transmitting = busy;
      end
      in_frame = 1'b1;
      if (enable_fall !== 1'b1) receive_error = 1'b1;
      receiving.push_back(value);
    end else if (in_frame) begin
      in_frame = 1'b0;
      card_transmitting[PORT] = 1'b0;
      finish_frame();
      receiving = {};
      receive_error = 1'b0;
    end
  end

  function automatic string frame_kind();
    int at;
    at = 0;
    while (at < receiving.size() && receiving[at] == 8'h55) at++;
    if (at + 15 > receiving.size() || receiving[at] != 8'hD5) return "no EtherType";
    case ({receiving[at + 13], receiving[at + 14]})
      16'h8808: return (at + 19 <= receiving.size()) ? $sformatf("PAUSE, quanta %0d", {receiving[at + 17], receiving[at + 18]}) : "PAUSE";
      16'h0806: return "ARP";
      16'h0800: return "IPv4";
      default: return $sformatf("EtherType %h", {receiving[at + 13], receiving[at + 14]});
    endcase
  endfunction

  task automatic finish_frame();
    card_frame frame;
    int start;
    int unsigned fcs;
    if (cable_pulled[PORT]) return;
    if ($realtime < still_until)
      error($sformatf("port %0d: frame from the card at %0.1f us, before its RXC first ran at %0.1f us (%0d bytes, %s)",
                      PORT, $realtime / 1000.0, still_until / 1000.0, receiving.size(), frame_kind()));
    start = -1;
    foreach (receiving[i]) begin
      if (receiving[i] == 8'hD5) begin
        start = i + 1;
        break;
      end
      if (receiving[i] != 8'h55) break;
    end
    frame = new();
    frame.port = PORT;
    frame.end_time = $realtime;
    frame.coding_error = receive_error || start < 1 || start > 8;
    if (start < 0) start = receiving.size();
    for (int i = start; i < receiving.size() - 4; i++) frame.data.push_back(receiving[i]);
    if (receiving.size() - start >= 4) begin
      fcs = {receiving[receiving.size() - 1], receiving[receiving.size() - 2],
             receiving[receiving.size() - 3], receiving[receiving.size() - 4]};
      frame.fcs_ok = (fcs == crc32(frame.data));
    end else begin
      frame.fcs_ok = 1'b0;
    end
    frames_from_card[PORT]++;

    // the host side honours PAUSE at once
    if (frame.fcs_ok && frame.data.size() >= 18 &&
        {frame.data[0], frame.data[1], frame.data[2], frame.data[3], frame.data[4], frame.data[5]} == 48'h0180_C200_0001 &&
        {frame.data[12], frame.data[13]} == 16'h8808 && {frame.data[14], frame.data[15]} == 16'h0001) begin
      paused_until[PORT] = $realtime + {frame.data[16], frame.data[17]} * 512.0 * current_period() / 8.0;
      pause_frames_from_card[PORT]++;
    end
    from_card[PORT].push_back(frame);
  endtask

endmodule
