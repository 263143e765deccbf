module shell
  import shell_pkg::*;
(
  input  logic               ref_clk,
  input  logic               reset_n,
  output logic               programn,
  output logic [4:0]         led,

  input  logic [3:0]         phy_rxc,
  input  logic [3:0]         phy_rx_ctl,
  input  logic [3:0][3:0]    phy_rxd,
  output logic [3:0]         phy_txc,
  output logic [3:0]         phy_tx_ctl,
  output logic [3:0][3:0]    phy_txd,
  output logic               mdc,
  inout  wire                mdio,
  output logic               phy_reset_n,

  output logic               sdram0_clk,
  output logic               sdram0_cke,
  output logic               sdram0_cs_n,
  output logic               sdram0_ras_n,
  output logic               sdram0_cas_n,
  output logic               sdram0_we_n,
  output logic [1:0]         sdram0_ba,
  output logic [12:0]        sdram0_a,
  inout  wire  [31:0]        sdram0_dq,
  output logic [3:0]         sdram0_dqm,
  output logic               sdram1_clk,
  output logic               sdram1_cke,
  output logic               sdram1_cs_n,
  output logic               sdram1_ras_n,
  output logic               sdram1_cas_n,
  output logic               sdram1_we_n,
  output logic [1:0]         sdram1_ba,
  output logic [12:0]        sdram1_a,
  inout  wire  [31:0]        sdram1_dq,
  output logic [3:0]         sdram1_dqm,

  output logic               core_clk,
  output logic               sdram_clk,
  output logic               tx_clk,
  output logic               core_reset,
  output logic               core_sdram_reset,
  output logic               core_tx_reset,
  output logic [15:0]        epoch,
  input  logic [1:0]         variant_id,

  output logic [3:0]         rx_valid,
  input  logic [3:0]         rx_ready,
  output logic [3:0][31:0]   rx_data,
  output logic [3:0]         rx_last,
  output logic [3:0][10:0]   rx_length,

  output logic               reg_request,
  output logic               reg_write,
  output logic [9:0]         reg_address,
  output logic [31:0]        reg_write_data,
  input  logic               reg_response,
  input  logic [31:0]        reg_read_data,
  input  logic               reg_error,

  input  logic               mem_write_valid,
  output logic               mem_write_ready,
  input  logic [23:0]        mem_write_address,
  input  logic [63:0]        mem_write_data,
  input  logic               mem_write_last,
  input  logic               mem_read_valid,
  output logic               mem_read_ready,
  input  logic [23:0]        mem_read_address,
  output logic               mem_read_data_valid,
  output logic [63:0]        mem_read_data,
  output logic               mem_read_data_last,

  output logic [3:0]         port_up,
  output logic [3:0]         port_paused,
  output logic [3:0]         port_up_tx,

  input  logic [3:0]         drain_valid,
  output logic [3:0]         drain_ready,
  input  logic [3:0][7:0]    drain_data,
  input  logic [3:0]         drain_last,
  input  logic [3:0][10:0]   drain_length
);

  // clocks and resets
  logic        pll_locked;
  logic [6:0]  soft_reset;
  logic        register_reset;
  logic        tx_reset;
  logic        sdram_reset;
  logic        core_sdram_reset_next;
  logic [3:0]  rx_reset;
  logic        core_busy;
  logic [15:0] epoch_source;

  clock_reset u_clock_reset (
    .ref_clk(ref_clk),
    .reset_n(reset_n),
    .tx_clk(tx_clk),
    .sdram_clk(sdram_clk),
    .core_clk(core_clk),
    .pll_locked(pll_locked),
    .soft_reset(soft_reset),
    .register_reset(register_reset),
    .tx_reset(tx_reset),
    .sdram_reset(sdram_reset),
    .rx_reset(rx_reset),
    .core_reset(core_reset),
    .core_sdram_reset(core_sdram_reset),
    .core_sdram_reset_next(core_sdram_reset_next),
    .core_tx_reset(core_tx_reset),
    .core_busy(core_busy),
    .epoch(epoch_source),
    .phy_reset_n(phy_reset_n)
  );

  // The management interface is not used, because the PHYs are strapped for
  // gigabit operation.
  assign mdc = 1'b0;
  assign mdio = 1'bz;

  // ports
  logic [3:0]         control_request_valid, control_request_ready, control_request_last;
  logic [3:0][7:0]    control_request_data;
  logic [3:0]         control_reply_valid, control_reply_ready, control_reply_last;
  logic [3:0][7:0]    control_reply_data;
  config_write_t      config_write;
  logic [3:0]         status_select;
  logic [3:0][31:0]   status_word;
  port_flags_t [3:0]  port_flags;
  logic [3:0]         mac_rx_valid, mac_rx_ready, mac_rx_last;
  logic [3:0][31:0]   mac_rx_data;
  logic [3:0][10:0]   mac_rx_length;
  logic [3:0]         mac_drain_valid, mac_drain_ready, mac_drain_last;
  logic [3:0][7:0]    mac_drain_data;
  logic [3:0][10:0]   mac_drain_length;
  logic [3:0]         port_up_core, paused_tx, port_up_tx_mac;

  for (genvar p = 0; p < 4; p++) begin : port
    logic port_tx_reset, port_register_reset;

    // local copies of the two resets with the largest fanout in a port
    reset_copy u_tx_reset_copy (.clk(tx_clk), .reset_in(tx_reset), .reset_out(port_tx_reset));
    reset_copy u_register_reset_copy (.clk(core_clk), .reset_in(register_reset), .reset_out(port_register_reset));

    mac_port #(.PORT_INDEX(p)) u_mac_port (
      .phy_rxc(phy_rxc[p]),
      .phy_rx_ctl(phy_rx_ctl[p]),
      .phy_rxd(phy_rxd[p]),
      .phy_txc(phy_txc[p]),
      .phy_tx_ctl(phy_tx_ctl[p]),
      .phy_txd(phy_txd[p]),
      .rx_reset_request(rx_reset[p]),
      .tx_clk(tx_clk),
      .tx_reset(port_tx_reset),
      .core_tx_reset(core_tx_reset),
      .core_clk(core_clk),
      .core_reset(core_reset),
      .register_reset(port_register_reset),
      .rx_valid(mac_rx_valid[p]),
      .rx_ready(mac_rx_ready[p]),
      .rx_data(mac_rx_data[p]),
      .rx_last(mac_rx_last[p]),
      .rx_length(mac_rx_length[p]),
      .control_request_valid(control_request_valid[p]),
      .control_request_ready(control_request_ready[p]),
      .control_request_data(control_request_data[p]),
      .control_request_last(control_request_last[p]),
      .control_reply_valid(control_reply_valid[p]),
      .control_reply_ready(control_reply_ready[p]),
      .control_reply_data(control_reply_data[p]),
      .control_reply_last(control_reply_last[p]),
      .config_write(config_write),
      .status_select(status_select),
      .status_word(status_word[p]),
      .flags(port_flags[p]),
      .drain_valid(mac_drain_valid[p]),
      .drain_ready(mac_drain_ready[p]),
      .drain_data(mac_drain_data[p]),
      .drain_last(mac_drain_last[p]),
      .drain_length(mac_drain_length[p]),
      .port_up(port_up_core[p]),
      .port_up_tx(port_up_tx_mac[p]),
      .paused_tx(paused_tx[p])
    );

    skid_buffer #(.WIDTH(44)) u_rx_skid (
      .clk(core_clk),
      .reset(core_reset),
      .in_valid(mac_rx_valid[p]),
      .in_ready(mac_rx_ready[p]),
      .in_data({mac_rx_data[p], mac_rx_last[p], mac_rx_length[p]}),
      .out_valid(rx_valid[p]),
      .out_ready(rx_ready[p]),
      .out_data({rx_data[p], rx_last[p], rx_length[p]})
    );

    // two slices, one by the drain port and one by the MAC, which sit at
    // opposite edges of the die
    logic        drain_valid_near, drain_ready_near, drain_last_near;
    logic [7:0]  drain_data_near;
    logic [10:0] drain_length_near;

    skid_buffer #(.WIDTH(20)) u_drain_skid (
      .clk(tx_clk),
      .reset(core_tx_reset),
      .in_valid(drain_valid[p]),
      .in_ready(drain_ready[p]),
      .in_data({drain_data[p], drain_last[p], drain_length[p]}),
      .out_valid(drain_valid_near),
      .out_ready(drain_ready_near),
      .out_data({drain_data_near, drain_last_near, drain_length_near})
    );

    skid_buffer #(.WIDTH(20)) u_drain_slice (
      .clk(tx_clk),
      .reset(core_tx_reset),
      .in_valid(drain_valid_near),
      .in_ready(drain_ready_near),
      .in_data({drain_data_near, drain_last_near, drain_length_near}),
      .out_valid(mac_drain_valid[p]),
      .out_ready(mac_drain_ready[p]),
      .out_data({mac_drain_data[p], mac_drain_last[p], mac_drain_length[p]})
    );

`ifndef SYNTHESIS
    // Both copies are reset by register_reset, the port's one cycle later, and
    // a write reaches the port's copy two cycles after the register block's.
    always_ff @(posedge core_clk) begin
      if (!register_reset && !port_register_reset && !config_write.valid && !u_mac_port.write_pending
          && u_mac_port.port_config != u_register_block.expected_config[p])
        $error("shell: port %0d configuration %h differs from the registers %h", p,
               u_mac_port.port_config, u_register_block.expected_config[p]);
    end
`endif
  end

  // registers and control port
  logic       reboot;
  logic       block_request, block_write;
  logic [9:0] block_address;
  logic [31:0] block_write_data;
  logic       block_response, block_error;
  logic [31:0] block_read_data;
  logic [1:0] variant_q;
  logic [3:0] request_reset;
  logic       reply_reset;
  logic       sdram_calibrated;
  logic [9:0] sdram_calibration;

  // receive and transmit resets empty the control queues of the ports
  sync_bits #(.WIDTH(5)) u_control_reset_sync (
    .clk(core_clk),
    .reset(register_reset),
    .d({tx_reset, rx_reset}),
    .q({reply_reset, request_reset})
  );

  register_block u_register_block (
    .clk(core_clk),
    .reset(register_reset),
    .core_busy(core_busy),
    .request_reset(request_reset),
    .reply_reset(reply_reset),
    .control_request_valid(control_request_valid),
    .control_request_ready(control_request_ready),
    .control_request_data(control_request_data),
    .control_request_last(control_request_last),
    .control_reply_valid(control_reply_valid),
    .control_reply_ready(control_reply_ready),
    .control_reply_data(control_reply_data),
    .control_reply_last(control_reply_last),
    .reg_request(block_request),
    .reg_write(block_write),
    .reg_address(block_address),
    .reg_write_data(block_write_data),
    .reg_response(block_response),
    .reg_read_data(block_read_data),
    .reg_error(block_error),
    .variant_id(variant_q),
    .epoch(epoch_source),
    .config_write(config_write),
    .status_select(status_select),
    .status_word(status_word),
    .port_flags(port_flags),
    .sdram_calibrated(sdram_calibrated),
    .sdram_calibration(sdram_calibration),
    .soft_reset(soft_reset),
    .reboot(reboot)
  );

  // core boundary, core_clk
  // Kept, like the register block's write bus, so that synthesis does not
  // merge the two register sets that hold the same address and data.
  (* keep *)
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      reg_request <= 1'b0;
      block_response <= 1'b0;
    end else begin
      reg_request <= block_request;
      block_response <= reg_response;
    end
    reg_write <= block_write;
    reg_address <= block_address;
    reg_write_data <= block_write_data;
    block_read_data <= reg_read_data;
    block_error <= reg_error;
    variant_q <= variant_id;
    epoch <= epoch_source;
  end

  // board outputs
  logic pll_locked_core;

  sync_bits u_lock_sync (.clk(core_clk), .reset(1'b0), .d(pll_locked), .q(pll_locked_core));

  always_ff @(posedge core_clk) begin
    if (register_reset) begin
      programn <= 1'b1;
      led <= 5'd0;
    end else begin
      programn <= !reboot;
      led <= {pll_locked_core, port_up_core};
    end
  end

  // SDRAM
  logic        write_valid_q, write_ready_q, write_last_q;
  logic [23:0] write_address_q;
  logic [63:0] write_data_q;
  logic        read_valid_q, read_ready_q;
  logic [23:0] read_address_q;
  logic        write_valid_near, write_ready_near, write_last_near;
  logic [23:0] write_address_near;
  logic [63:0] write_data_near;
  logic        read_valid_near, read_ready_near;
  logic [23:0] read_address_near;
  logic        read_data_valid, read_data_last;
  logic [63:0] read_data;
  logic        sdram_running;
  logic        memory_reset, controller_reset;

  // The controller and the core's memory ports sit at the far edge of the die
  // from the reset sequencer, so each takes a local copy of its reset. The
  // sdram_clk logic of the shell and the core sees the core reset through such
  // copies, one cycle after the source. Only the sequencer, the spill FIFO's
  // joint reset and the read data valid below take the source itself.
  reset_copy u_memory_reset_copy (.clk(sdram_clk), .reset_in(core_sdram_reset), .reset_out(memory_reset));
  reset_copy u_controller_reset_copy (.clk(sdram_clk), .reset_in(sdram_reset), .reset_out(controller_reset));

  skid_buffer #(.WIDTH(89)) u_write_skid (
    .clk(sdram_clk),
    .reset(memory_reset),
    .in_valid(mem_write_valid),
    .in_ready(mem_write_ready),
    .in_data({mem_write_address, mem_write_data, mem_write_last}),
    .out_valid(write_valid_near),
    .out_ready(write_ready_near),
    .out_data({write_address_near, write_data_near, write_last_near})
  );

  // A second slice on each request path lets one register sit by the core's
  // memory ports and the other by the lockstep, whose accept logic feeds its
  // slot order counter in the same cycle.
  skid_buffer #(.WIDTH(89)) u_write_slice (
    .clk(sdram_clk),
    .reset(memory_reset),
    .in_valid(write_valid_near),
    .in_ready(write_ready_near),
    .in_data({write_address_near, write_data_near, write_last_near}),
    .out_valid(write_valid_q),
    .out_ready(write_ready_q),
    .out_data({write_address_q, write_data_q, write_last_q})
  );

  skid_buffer #(.WIDTH(24)) u_read_skid (
    .clk(sdram_clk),
    .reset(memory_reset),
    .in_valid(mem_read_valid),
    .in_ready(mem_read_ready),
    .in_data(mem_read_address),
    .out_valid(read_valid_near),
    .out_ready(read_ready_near),
    .out_data(read_address_near)
  );

  skid_buffer #(.WIDTH(24)) u_read_slice (
    .clk(sdram_clk),
    .reset(memory_reset),
    .in_valid(read_valid_near),
    .in_ready(read_ready_near),
    .in_data(read_address_near),
    .out_valid(read_valid_q),
    .out_ready(read_ready_q),
    .out_data(read_address_q)
  );

  sdram_lockstep u_sdram (
    .clk(sdram_clk),
    .reset(controller_reset),
    .core_reset(memory_reset),
    .mem_write_valid(write_valid_q),
    .mem_write_ready(write_ready_q),
    .mem_write_address(write_address_q),
    .mem_write_data(write_data_q),
    .mem_write_last(write_last_q),
    .mem_read_valid(read_valid_q),
    .mem_read_ready(read_ready_q),
    .mem_read_address(read_address_q),
    .mem_read_data_valid(read_data_valid),
    .mem_read_data(read_data),
    .mem_read_data_last(read_data_last),
    .running(sdram_running),
    .calibrated(sdram_calibrated),
    .calibration(sdram_calibration),
    .sdram0_clk(sdram0_clk),
    .sdram0_cke(sdram0_cke),
    .sdram0_cs_n(sdram0_cs_n),
    .sdram0_ras_n(sdram0_ras_n),
    .sdram0_cas_n(sdram0_cas_n),
    .sdram0_we_n(sdram0_we_n),
    .sdram0_ba(sdram0_ba),
    .sdram0_a(sdram0_a),
    .sdram0_dq(sdram0_dq),
    .sdram0_dqm(sdram0_dqm),
    .sdram1_clk(sdram1_clk),
    .sdram1_cke(sdram1_cke),
    .sdram1_cs_n(sdram1_cs_n),
    .sdram1_ras_n(sdram1_ras_n),
    .sdram1_cas_n(sdram1_cas_n),
    .sdram1_we_n(sdram1_we_n),
    .sdram1_ba(sdram1_ba),
    .sdram1_a(sdram1_a),
    .sdram1_dq(sdram1_dq),
    .sdram1_dqm(sdram1_dqm)
  );

  logic unused_running;
  assign unused_running = sdram_running;

  // Read data has no back-pressure, so one register replaces the skid buffer.
  // The valid is also cleared by the next value of core_sdram_reset, so that it
  // leaves a flip-flop and is still low in the first cycle of a core reset.
  initial mem_read_data_valid = 1'b0;

  always_ff @(posedge sdram_clk) begin
    if (memory_reset || core_sdram_reset || core_sdram_reset_next) mem_read_data_valid <= 1'b0;
    else mem_read_data_valid <= read_data_valid;
  end

  always_ff @(posedge sdram_clk) begin
    if (memory_reset) mem_read_data_last <= 1'b0;
    else mem_read_data_last <= read_data_last;
    mem_read_data <= read_data;
  end

  // port levels for the drain
  sync_bits #(.WIDTH(8)) u_port_sync (
    .clk(sdram_clk),
    .reset(memory_reset),
    .d({paused_tx, port_up_core}),
    .q({port_paused, port_up})
  );

  always_ff @(posedge tx_clk) begin
    if (core_tx_reset) port_up_tx <= 4'd0;
    else port_up_tx <= port_up_tx_mac;
  end

endmodule
