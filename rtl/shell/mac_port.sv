module mac_port
  import shell_pkg::*;
#(
  parameter int PORT_INDEX = 0,
  // the PHY centres RXD on RXC. the data are delayed by about the insertion
  // delay of the primary clock tree, assumed near 2 ns (80 taps of about 25 ps),
  // so the window stays centred at IDDRX1F.
  parameter int RECEIVE_DELAY_TAPS = 80
) (
  input  logic         phy_rxc,
  input  logic         phy_rx_ctl,
  input  logic [3:0]   phy_rxd,
  output logic         phy_txc,
  output logic         phy_tx_ctl,
  output logic [3:0]   phy_txd,

  // asynchronous, taken into rx_clk and core_clk separately
  /* verilator lint_off SYNCASYNCNET */
  input  logic         rx_reset_request,
  /* verilator lint_on SYNCASYNCNET */

  input  logic         tx_clk,
  input  logic         tx_reset,
  input  logic         core_tx_reset,

  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         register_reset,

  output logic         rx_valid,
  input  logic         rx_ready,
  output logic [31:0]  rx_data,
  output logic         rx_last,
  output logic [10:0]  rx_length,

  output logic         control_request_valid,
  input  logic         control_request_ready,
  output logic [7:0]   control_request_data,
  output logic         control_request_last,
  input  logic         control_reply_valid,
  output logic         control_reply_ready,
  input  logic [7:0]   control_reply_data,
  input  logic         control_reply_last,

  input  config_write_t config_write,
  input  logic [3:0]   status_select,
  output logic [31:0]  status_word,
  output port_flags_t  flags,

  input  logic         drain_valid,
  output logic         drain_ready,
  input  logic [7:0]   drain_data,
  input  logic         drain_last,
  input  logic [10:0]  drain_length,

  output logic         port_up,
  output logic         port_up_tx,
  output logic         paused_tx
);

  // receive pins and resets
  logic       rx_clk, rx_reset, rx_reset_core, fifo_read_reset;
  logic       rx_dv, rx_er;
  logic [7:0] rx_byte;

  rgmii_receive #(.DELAY_TAPS(RECEIVE_DELAY_TAPS)) u_rgmii_receive (
    .phy_rxc(phy_rxc),
    .phy_rx_ctl(phy_rx_ctl),
    .phy_rxd(phy_rxd),
    .rx_clk(rx_clk),
    .rx_dv(rx_dv),
    .rx_er(rx_er),
    .rx_byte(rx_byte)
  );

  reset_sync u_rx_reset (.clk(rx_clk), .reset_in(rx_reset_request), .reset_out(rx_reset));

  // the read side of the frame FIFO follows a receive reset even when rx_clk is stopped
  reset_sync_full u_rx_reset_core (.clk(core_clk), .reset_in(rx_reset_request), .reset_out(rx_reset_core));

  assign fifo_read_reset = core_reset || rx_reset_core;

  // configuration, kept in step with the register block by its writes
  port_config_t port_config;
  logic         write_pending;
  logic [11:0]  increments;
  logic [15:0]  fifo_peak;

  port_registers #(.PORT_INDEX(PORT_INDEX)) u_registers (
    .clk(core_clk),
    .reset(register_reset),
    .config_write(config_write),
    .port_config(port_config),
    .write_pending(write_pending),
    .status_select(status_select),
    .counter_events(increments),
    .fifo_peak(fifo_peak),
    .status_word(status_word)
  );

  // copies in the receive and transmit clocks
  receive_config_t  rx_config_source, rx_config;
  transmit_config_t tx_config_source, tx_config;
  logic             rx_config_valid, tx_config_valid;
  logic             rx_configured, tx_configured;

  assign rx_config_source.mac = port_config.mac;
  assign rx_config_source.ip = port_config.ip;
  assign rx_config_source.enable = port_config.enable;
  assign rx_config_source.data_port = port_config.data_port;
  assign rx_config_source.control_port = port_config.control_port;
  assign rx_config_source.xoff_bytes = port_config.xoff_bytes;
  assign rx_config_source.xon_bytes = port_config.xon_bytes;
  assign rx_config_source.xoff_frames = port_config.xoff_frames;
  assign rx_config_source.xon_frames = port_config.xon_frames;

  assign tx_config_source.mac = port_config.mac;
  assign tx_config_source.ip = port_config.ip;
  assign tx_config_source.data_port = port_config.data_port;
  assign tx_config_source.control_port = port_config.control_port;
  assign tx_config_source.host_mac = port_config.host_mac;
  assign tx_config_source.host_ip = port_config.host_ip;
  assign tx_config_source.host_port = port_config.host_port;
  assign tx_config_source.pause_quanta = port_config.pause_quanta;

  // resent without pause, so a destination leaving reset has a copy within a few cycles
  mac_handshake #(.WIDTH($bits(receive_config_t))) u_rx_config (
    .source_clk(core_clk),
    .source_reset(register_reset),
    .source_valid(1'b1),
    .source_data(rx_config_source),
    .destination_clk(rx_clk),
    .destination_reset(rx_reset),
    .destination_ready(1'b1),
    .destination_valid(rx_config_valid),
    .destination_data(rx_config)
  );

  mac_handshake #(.WIDTH($bits(transmit_config_t))) u_tx_config (
    .source_clk(core_clk),
    .source_reset(register_reset),
    .source_valid(1'b1),
    .source_data(tx_config_source),
    .destination_clk(tx_clk),
    .destination_reset(tx_reset),
    .destination_ready(1'b1),
    .destination_valid(tx_config_valid),
    .destination_data(tx_config)
  );

  always_ff @(posedge rx_clk) begin
    if (rx_reset) rx_configured <= 1'b0;
    else if (rx_config_valid) rx_configured <= 1'b1;
  end

  // status leaves rx_clk from a flop, never from a gate
  logic rx_enabled;

  always_ff @(posedge rx_clk or posedge rx_reset) begin
    if (rx_reset) rx_enabled <= 1'b0;
    else rx_enabled <= rx_configured && rx_config.enable;
  end

  always_ff @(posedge tx_clk) begin
    if (tx_reset) tx_configured <= 1'b0;
    else if (tx_config_valid) tx_configured <= 1'b1;
  end

  // receive clock watchdog
  logic [2:0] heartbeat;
  logic       heartbeat_seen, heartbeat_before;
  logic [5:0] silent_cycles;
  logic       loss_toggle;
  logic       clock_lost;

  // free running and never reset, so neither a stopped clock nor a reset of
  // one end reads as an event at the other
  initial begin
    heartbeat = '0;
    loss_toggle = 1'b0;
  end

  always_ff @(posedge rx_clk) heartbeat <= heartbeat + 3'd1;

  sync_bits #(.WIDTH(1)) u_heartbeat_sync (
    .clk(core_clk), .reset(register_reset),
    .d(heartbeat[2]), .q(heartbeat_seen)
  );

  always_ff @(posedge core_clk) begin
    clock_lost <= 1'b0;
    heartbeat_before <= heartbeat_seen;
    if (register_reset) begin
      silent_cycles <= '0;
      port_up <= 1'b0;
    end else if (heartbeat_seen != heartbeat_before) begin
      silent_cycles <= '0;
      port_up <= 1'b1;
    end else if (silent_cycles != 6'd63) begin
      silent_cycles <= silent_cycles + 6'd1;
    end else if (port_up) begin
      port_up <= 1'b0;
      clock_lost <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) loss_toggle <= loss_toggle ^ clock_lost;

  sync_bits #(.WIDTH(1)) u_port_up_tx (
    .clk(tx_clk), .reset(tx_reset),
    .d(port_up), .q(port_up_tx)
  );

  // receive MAC
  logic         fifo_usable, fifo_begin, fifo_write, fifo_commit, fifo_rollback, fifo_intact;
  logic [31:0]  fifo_data;
  logic [10:0]  fifo_length;
  logic [11:0]  fifo_fill_words, fifo_free_words;
  logic [6:0]   fifo_frame_fill;
  logic         store_room, store_begin, store_write, store_commit;
  logic [8:0]   store_data;
  logic         arp_valid_rx, pause_valid_rx, xoff_rx;
  arp_request_t arp_request_rx;
  logic [15:0]  pause_quanta_rx;
  logic [6:0]   rx_toggles;

  mac_receive u_receive (
    .rx_clk(rx_clk),
    .rx_reset(rx_reset),
    .rx_dv(rx_dv),
    .rx_er(rx_er),
    .rx_byte(rx_byte),
    .config_copy(rx_config),
    .configured(rx_configured),
    .loss_toggle(loss_toggle),
    .fifo_usable(fifo_usable),
    .fifo_begin(fifo_begin),
    .fifo_write(fifo_write),
    .fifo_data(fifo_data),
    .fifo_commit(fifo_commit),
    .fifo_length(fifo_length),
    .fifo_rollback(fifo_rollback),
    .fifo_intact(fifo_intact),
    .fifo_fill_words(fifo_fill_words),
    .fifo_free_words(fifo_free_words),
    .fifo_frame_fill(fifo_frame_fill),
    .store_room(store_room),
    .store_begin(store_begin),
    .store_write(store_write),
    .store_data(store_data),
    .store_commit(store_commit),
    .arp_valid(arp_valid_rx),
    .arp_request(arp_request_rx),
    .pause_valid(pause_valid_rx),
    .pause_quanta(pause_quanta_rx),
    .xoff(xoff_rx),
    .event_toggles(rx_toggles)
  );

  rx_frame_fifo u_frame_fifo (
    .write_clk(rx_clk),
    .write_reset(rx_reset),
    .write_usable(fifo_usable),
    .frame_begin(fifo_begin),
    .write_valid(fifo_write),
    .write_data(fifo_data),
    .commit(fifo_commit),
    .commit_length(fifo_length),
    .rollback(fifo_rollback),
    .frame_intact(fifo_intact),
    .fill_words(fifo_fill_words),
    .free_words(fifo_free_words),
    .frame_fill(fifo_frame_fill),
    .read_clk(core_clk),
    .read_reset(fifo_read_reset),
    .read_valid(rx_valid),
    .read_ready(rx_ready),
    .read_data(rx_data),
    .read_last(rx_last),
    .read_length(rx_length)
  );

  // control requests
  logic       request_valid, request_ready;
  logic [8:0] request_data;

  mac_request_store u_request_store (
    .rx_clk(rx_clk),
    .rx_reset(rx_reset),
    .store_room(store_room),
    .store_begin(store_begin),
    .store_write(store_write),
    .store_data(store_data),
    .store_commit(store_commit),
    .out_valid(request_valid),
    .out_ready(request_ready),
    .out_data(request_data)
  );

  async_fifo #(.WIDTH(9), .DEPTH_LOG2(4)) u_request_fifo (
    .write_clk(rx_clk),
    .write_reset(rx_reset),
    .write_valid(request_valid),
    .write_ready(request_ready),
    .write_data(request_data),
    .read_clk(core_clk),
    .read_reset(register_reset),
    .read_valid(control_request_valid),
    .read_ready(control_request_ready),
    .read_data({control_request_last, control_request_data})
  );

  // control replies
  logic       reply_valid, reply_ready;
  logic [8:0] reply_data;

  async_fifo #(.WIDTH(9), .DEPTH_LOG2(4)) u_reply_fifo (
    .write_clk(core_clk),
    .write_reset(register_reset),
    .write_valid(control_reply_valid),
    .write_ready(control_reply_ready),
    .write_data({control_reply_last, control_reply_data}),
    .read_clk(tx_clk),
    .read_reset(tx_reset),
    .read_valid(reply_valid),
    .read_ready(reply_ready),
    .read_data(reply_data)
  );

  // receive events for the transmit side
  logic         arp_valid_tx, arp_ready_tx, pause_valid_tx, xoff_tx;
  arp_request_t arp_request_tx;
  logic [15:0]  pause_quanta_tx;

  mac_handshake #(.WIDTH($bits(arp_request_t))) u_arp_crossing (
    .source_clk(rx_clk),
    .source_reset(rx_reset),
    .source_valid(arp_valid_rx),
    .source_data(arp_request_rx),
    .destination_clk(tx_clk),
    .destination_reset(tx_reset),
    .destination_ready(arp_ready_tx),
    .destination_valid(arp_valid_tx),
    .destination_data(arp_request_tx)
  );

  mac_handshake #(.WIDTH(16)) u_pause_crossing (
    .source_clk(rx_clk),
    .source_reset(rx_reset),
    .source_valid(pause_valid_rx),
    .source_data(pause_quanta_rx),
    .destination_clk(tx_clk),
    .destination_reset(tx_reset),
    .destination_ready(1'b1),
    .destination_valid(pause_valid_tx),
    .destination_data(pause_quanta_tx)
  );

  sync_bits #(.WIDTH(1)) u_xoff_tx (
    .clk(tx_clk), .reset(tx_reset),
    .d(xoff_rx), .q(xoff_tx)
  );

  // transmit MAC
  logic       tx_en;
  logic [7:0] tx_byte;
  logic [3:0] tx_toggles;

  mac_transmit u_transmit (
    .tx_clk(tx_clk),
    .tx_reset(tx_reset),
    .core_tx_reset(core_tx_reset),
    .config_copy(tx_config),
    .configured(tx_configured),
    .xoff(xoff_tx),
    .pause_valid(pause_valid_tx),
    .pause_quanta(pause_quanta_tx),
    .arp_valid(arp_valid_tx),
    .arp_request(arp_request_tx),
    .arp_ready(arp_ready_tx),
    .reply_valid(reply_valid),
    .reply_ready(reply_ready),
    .reply_data(reply_data),
    .drain_valid(drain_valid),
    .drain_ready(drain_ready),
    .drain_data(drain_data),
    .drain_last(drain_last),
    .drain_length(drain_length),
    .paused(paused_tx),
    .tx_en(tx_en),
    .tx_byte(tx_byte),
    .event_toggles(tx_toggles)
  );

  rgmii_transmit u_rgmii_transmit (
    .tx_clk(tx_clk),
    .tx_en(tx_en),
    .tx_byte(tx_byte),
    .phy_txc(phy_txc),
    .phy_tx_ctl(phy_tx_ctl),
    .phy_txd(phy_txd)
  );

  // receive FIFO peak fill
  logic [15:0] peak_rx, peak_core;
  logic        peak_valid;

  always_ff @(posedge rx_clk or posedge rx_reset) begin
    if (rx_reset) peak_rx <= '0;
    else if (16'({fifo_fill_words, 2'b00}) > peak_rx) peak_rx <= 16'({fifo_fill_words, 2'b00});
  end

  mac_handshake #(.WIDTH(16)) u_peak_crossing (
    .source_clk(rx_clk),
    .source_reset(rx_reset),
    .source_valid(1'b1),
    .source_data(peak_rx),
    .destination_clk(core_clk),
    .destination_reset(register_reset),
    .destination_ready(1'b1),
    .destination_valid(peak_valid),
    .destination_data(peak_core)
  );

  // levels and counters in core_clk
  logic [6:0]  rx_toggles_seen, rx_toggles_before;
  logic [3:0]  tx_toggles_seen, tx_toggles_before;
  logic        paused_seen, xoff_seen, rx_configured_seen, tx_configured_seen;

  sync_bits #(.WIDTH(4)) u_status_sync (
    .clk(core_clk), .reset(register_reset),
    .d({paused_tx, xoff_rx, rx_enabled, tx_configured}),
    .q({paused_seen, xoff_seen, rx_configured_seen, tx_configured_seen})
  );

  // The event toggles are synchronized and compared without reset, as they
  // are never reset at their source. A toggle left at 1 by earlier traffic
  // then reads as no event once a register reset ends.
  sync_bits #(.WIDTH(11)) u_toggle_sync (
    .clk(core_clk), .reset(1'b0),
    .d({rx_toggles, tx_toggles}),
    .q({rx_toggles_seen, tx_toggles_seen})
  );

  always_ff @(posedge core_clk) begin
    rx_toggles_before <= rx_toggles_seen;
    tx_toggles_before <= tx_toggles_seen;
    if (register_reset) increments <= '0;
    else increments <= {clock_lost,
                        tx_toggles_seen ^ tx_toggles_before,
                        rx_toggles_seen ^ rx_toggles_before};
  end

  always_ff @(posedge core_clk) begin
    if (register_reset) fifo_peak <= '0;
    else if (peak_valid && peak_core > fifo_peak) fifo_peak <= peak_core;
  end

  assign flags.up = port_up;
  assign flags.paused = paused_seen;
  assign flags.xoff = xoff_seen;
  assign flags.configured = rx_configured_seen && tx_configured_seen;

endmodule
