`timescale 1ns / 1ps

module tb_top;
  import tb_pkg::*;

  parameter int VARIANT = 1;
  parameter logic [31:0] COUNT_LIMIT = 32'hFFFF_FFFF;

  // Variant A reads channel 1 6.25 ns later than channel 0, so channel 1
  // calibrates to capture clock 10 and channel 0 to 9. Variant B keeps both at
  // 9, because its failed calibration test fails channel 1, and the fallback
  // capture clock 9 would miss a read window placed for 10.
  parameter real SDRAM1_BOARD_DELAY = VARIANT == 1 ? 11.0 : 4.75;

  logic       ref_clk = 1'b0;
  logic       reset_n;
  wire        programn;
  wire [4:0]  led;
  wire        mdc;
  wire        mdio;
  wire        phy_reset_n;

  wire [3:0]  rxc, rx_ctl, txc, tx_ctl;
  wire [3:0]  rxd [4];
  wire [3:0]  txd [4];

  wire        sdram_clk [2];
  wire        sdram_cke [2];
  wire        sdram_cs_n [2];
  wire        sdram_ras_n [2];
  wire        sdram_cas_n [2];
  wire        sdram_we_n [2];
  wire [1:0]  sdram_ba [2];
  wire [12:0] sdram_a [2];
  wire [3:0]  sdram_dqm [2];
  wire [31:0] sdram0_dq;
  wire [31:0] sdram1_dq;

  // 25 MHz board oscillator, offset by +REF_PPM
  initial begin
    real half_period;
    real next_edge;
    if (!$value$plusargs("REF_PPM=%f", ref_ppm)) ref_ppm = 0.0;
    half_period = 20.0 * (1.0 - ref_ppm * 1.0e-6);
    next_edge = half_period;
    forever begin
      #(next_edge - $realtime);
      ref_clk = !ref_clk;
      next_edge += half_period;
    end
  end
  assign reset_n = pin_reset_n;
  assign (weak1, weak0) mdio = 1'b1;

  sabalan_top #(
    .VARIANT(VARIANT),
    .COUNT_LIMIT(COUNT_LIMIT)
  ) dut (
    .ref_clk(ref_clk),
    .reset_n(reset_n),
    .programn(programn),
    .led(led),
    .phy0_rxc(rxc[0]), .phy0_rx_ctl(rx_ctl[0]), .phy0_rxd(rxd[0]),
    .phy0_txc(txc[0]), .phy0_tx_ctl(tx_ctl[0]), .phy0_txd(txd[0]),
    .phy1_rxc(rxc[1]), .phy1_rx_ctl(rx_ctl[1]), .phy1_rxd(rxd[1]),
    .phy1_txc(txc[1]), .phy1_tx_ctl(tx_ctl[1]), .phy1_txd(txd[1]),
    .phy2_rxc(rxc[2]), .phy2_rx_ctl(rx_ctl[2]), .phy2_rxd(rxd[2]),
    .phy2_txc(txc[2]), .phy2_tx_ctl(tx_ctl[2]), .phy2_txd(txd[2]),
    .phy3_rxc(rxc[3]), .phy3_rx_ctl(rx_ctl[3]), .phy3_rxd(rxd[3]),
    .phy3_txc(txc[3]), .phy3_tx_ctl(tx_ctl[3]), .phy3_txd(txd[3]),
    .mdc(mdc),
    .mdio(mdio),
    .phy_reset_n(phy_reset_n),
    .sdram0_clk(sdram_clk[0]), .sdram0_cke(sdram_cke[0]), .sdram0_cs_n(sdram_cs_n[0]),
    .sdram0_ras_n(sdram_ras_n[0]), .sdram0_cas_n(sdram_cas_n[0]), .sdram0_we_n(sdram_we_n[0]),
    .sdram0_ba(sdram_ba[0]), .sdram0_a(sdram_a[0]), .sdram0_dq(sdram0_dq), .sdram0_dqm(sdram_dqm[0]),
    .sdram1_clk(sdram_clk[1]), .sdram1_cke(sdram_cke[1]), .sdram1_cs_n(sdram_cs_n[1]),
    .sdram1_ras_n(sdram_ras_n[1]), .sdram1_cas_n(sdram_cas_n[1]), .sdram1_we_n(sdram_we_n[1]),
    .sdram1_ba(sdram_ba[1]), .sdram1_a(sdram_a[1]), .sdram1_dq(sdram1_dq), .sdram1_dqm(sdram_dqm[1])
  );

  // PHYs
  for (genvar p = 0; p < 4; p++) begin : phy
    rgmii_phy #(.PORT(p)) model (
      .rxc(rxc[p]),
      .rx_ctl(rx_ctl[p]),
      .rxd(rxd[p]),
      .txc(txc[p]),
      .tx_ctl(tx_ctl[p]),
      .txd(txd[p])
    );
  end

  // SDRAM channels; read data reaches the FPGA pins 4.75 ns later than at the part (FPGA output
  // delay of the forwarded clock, 3.5 to 5 ns assumed, plus 0.5 ns of trace back)
  sdram_model #(.NAME("sdram0"), .BOARD_DELAY(4.75)) sdram0 (
    .clk(sdram_clk[0]), .cke(sdram_cke[0]), .cs_n(sdram_cs_n[0]), .ras_n(sdram_ras_n[0]),
    .cas_n(sdram_cas_n[0]), .we_n(sdram_we_n[0]), .ba(sdram_ba[0]), .a(sdram_a[0]),
    .dq(sdram0_dq), .dqm(sdram_dqm[0])
  );

  sdram_model #(.NAME("sdram1"), .CHANNEL(1), .BOARD_DELAY(SDRAM1_BOARD_DELAY)) sdram1 (
    .clk(sdram_clk[1]), .cke(sdram_cke[1]), .cs_n(sdram_cs_n[1]), .ras_n(sdram_ras_n[1]),
    .cas_n(sdram_cas_n[1]), .we_n(sdram_we_n[1]), .ba(sdram_ba[1]), .a(sdram_a[1]),
    .dq(sdram1_dq), .dqm(sdram_dqm[1])
  );

  // +RX_START_VALUES starts the receive-side registers that other clocks read
  // at the complement of their reset values. This stands in for the unstated
  // power-up values, which the suite's all-zero start would hide. The netlist
  // build (NO_INCLUDES) has no such hierarchy.
`ifndef NO_INCLUDES
  for (genvar p = 0; p < 4; p++) begin : rx_start
    initial if ($test$plusargs("RX_START_VALUES")) begin
      dut.u_shell.port[p].u_mac_port.u_arp_crossing.request = 1'b1;
      dut.u_shell.port[p].u_mac_port.u_arp_crossing.pending = 1'b1;
      dut.u_shell.port[p].u_mac_port.u_arp_crossing.held = '1;
      dut.u_shell.port[p].u_mac_port.u_pause_crossing.request = 1'b1;
      dut.u_shell.port[p].u_mac_port.u_pause_crossing.pending = 1'b1;
      dut.u_shell.port[p].u_mac_port.u_pause_crossing.held = '1;
      dut.u_shell.port[p].u_mac_port.u_peak_crossing.request = 1'b1;
      dut.u_shell.port[p].u_mac_port.u_peak_crossing.pending = 1'b1;
      dut.u_shell.port[p].u_mac_port.u_peak_crossing.held = '1;
      dut.u_shell.port[p].u_mac_port.peak_rx = '1;
      dut.u_shell.port[p].u_mac_port.u_receive.events = '1;
      dut.u_shell.port[p].u_mac_port.u_receive.xoff = 1'b1;
      dut.u_shell.port[p].u_mac_port.u_frame_fifo.write_fresh = 1'b0;
      dut.u_shell.port[p].u_mac_port.u_frame_fifo.join_acknowledge = 1'b1;
      dut.u_shell.port[p].u_mac_port.u_frame_fifo.joined = 1'b1;
      dut.u_shell.port[p].u_mac_port.u_frame_fifo.joined_delay = '1;
      dut.u_shell.port[p].u_mac_port.u_frame_fifo.frame_intact = 1'b1;
      dut.u_shell.port[p].u_mac_port.u_frame_fifo.write_pointer = '1;
      dut.u_shell.port[p].u_mac_port.u_frame_fifo.frame_start = '1;
      dut.u_shell.port[p].u_mac_port.u_frame_fifo.frame_write = '1;
      dut.u_shell.port[p].u_mac_port.u_frame_fifo.frame_write_gray = '1;
      dut.u_shell.port[p].u_mac_port.u_frame_fifo.read_seen_words = '1;
      dut.u_shell.port[p].u_mac_port.u_frame_fifo.frame_read_seen = '1;
      dut.u_shell.port[p].u_mac_port.u_frame_fifo.fill_words = '1;
      dut.u_shell.port[p].u_mac_port.u_frame_fifo.frame_fill = '1;
    end
  end
`endif

  // A device can settle the two synchronizers of the receive FIFO join, or the
  // bits of one Gray word, an rx_clk cycle apart, and simulation never does.
  // join_skew delays one of them by exactly one cycle on every port. The copies
  // are rebuilt from the internal stage register, because Verilator merges the
  // synchronizer output with the forced net and reading it would make a loop.
`ifndef NO_INCLUDES
  localparam logic [18:0] LATE_POINTER_BITS = {12'h555, 7'h55};

  for (genvar p = 0; p < 4; p++) begin : join_skew_port
    wire write_clk = dut.u_shell.port[p].u_mac_port.u_frame_fifo.write_clk;
    wire write_reset = dut.u_shell.port[p].u_mac_port.u_frame_fifo.write_reset;
    logic        request_now, request_late, request_expected;
    logic [18:0] pointers_now, pointers_late, pointers_skewed, pointers_expected;
    bit          cleared = 1'b0;

    always @(posedge write_clk) begin
      if (write_reset) begin
        request_now <= 1'b0;
        request_late <= 1'b0;
        pointers_now <= '0;
        pointers_late <= '0;
      end else begin
        request_now <= dut.u_shell.port[p].u_mac_port.u_frame_fifo.request_sync.stage;
        request_late <= request_now;
        pointers_now <= dut.u_shell.port[p].u_mac_port.u_frame_fifo.read_pointer_sync.stage;
        pointers_late <= pointers_now;
      end
    end

    assign pointers_skewed = join_skew == JOIN_BITS_APART
                           ? (pointers_late & LATE_POINTER_BITS) | (pointers_now & ~LATE_POINTER_BITS)
                           : pointers_late;
    assign request_expected = join_skew == JOIN_REQUEST_LATE ? request_late : request_now;
    assign pointers_expected = join_skew == JOIN_POINTERS_LATE || join_skew == JOIN_BITS_APART
                             ? pointers_skewed : pointers_now;

    // The force is repeated on every change of the delayed copy, because a
    // procedural force in Verilator takes its right-hand side only once.
    initial begin
      wait (join_skew != JOIN_UNSKEWED);
      if (join_skew == JOIN_REQUEST_LATE) begin
        forever begin
          force dut.u_shell.port[p].u_mac_port.u_frame_fifo.request_seen = request_late;
          @(request_late);
        end
      end else begin
        forever begin
          force dut.u_shell.port[p].u_mac_port.u_frame_fifo.read_gray_seen = pointers_skewed[18:7];
          force dut.u_shell.port[p].u_mac_port.u_frame_fifo.frame_read_gray_seen = pointers_skewed[6:0];
          @(pointers_skewed);
        end
      end
    end

    // nets against the rebuilt copies, once both have been cleared by a clocked reset
    always @(posedge write_clk) begin
      if (write_reset) begin
        cleared <= 1'b1;
      end else if (cleared) begin
        if (dut.u_shell.port[p].u_mac_port.u_frame_fifo.request_seen !== request_expected
            || {dut.u_shell.port[p].u_mac_port.u_frame_fifo.read_gray_seen,
                dut.u_shell.port[p].u_mac_port.u_frame_fifo.frame_read_gray_seen} !== pointers_expected)
          join_skew_mismatches[p]++;
        if (request_expected != request_now || pointers_expected != pointers_now) join_skew_cycles[p]++;
      end
      // counted as well as the $error of rx_frame_fifo, which ends the run only
      // while +verilator+error+limit is left at 1
      if (!write_reset && (dut.u_shell.port[p].u_mac_port.u_frame_fifo.fill_words > 12'd2048
                           || dut.u_shell.port[p].u_mac_port.u_frame_fifo.frame_fill > 7'd64))
        fifo_overfills[p]++;
    end
  end
`endif

  test_runner #(
    .VARIANT(VARIANT),
    .COUNT_LIMIT(COUNT_LIMIT)
  ) runner ();

endmodule
