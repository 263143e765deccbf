module clock_reset (
  input  logic        ref_clk,
  input  logic        reset_n,

  output logic        tx_clk,
  output logic        sdram_clk,
  output logic        core_clk,
  output logic        pll_locked,

  input  logic [6:0]  soft_reset,

  output logic        register_reset,
  output logic        tx_reset,
  output logic        sdram_reset,
  output logic [3:0]  rx_reset,
  output logic        core_reset,
  output logic        core_sdram_reset,
  output logic        core_sdram_reset_next,
  output logic        core_tx_reset,
  output logic        core_busy,
  output logic [15:0] epoch,
  output logic        phy_reset_n
);

  localparam int SETTLE_CYCLES = 256;
  localparam int STRETCH_CYCLES = 32;
  localparam int SEEN_CYCLES = 16;
  localparam int PHY_RESET_CYCLES = 250_000;

  // PLL: 25 MHz in, VCO 750 MHz, feedback from CLKOP
  logic pll_lock;
  logic unused_pll;
  logic pll_intlock, pll_refclk, pll_clkintfb, pll_clkos3;

  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"),
    .INTFB_WAKE("DISABLED"),
    .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"),
    .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"),
    .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(1),
    .CLKFB_DIV(5),
    .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(6),
    .CLKOP_CPHASE(5),
    .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOS_DIV(6),
    .CLKOS_CPHASE(5),
    .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"),
    .CLKOS2_DIV(8),
    .CLKOS2_CPHASE(7),
    .CLKOS2_FPHASE(0),
    .CLKOS3_ENABLE("DISABLED")
  ) pll (
    .CLKI(ref_clk),
    .CLKFB(tx_clk),
    .PHASESEL1(1'b0),
    .PHASESEL0(1'b0),
    .PHASEDIR(1'b0),
    .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0),
    .STDBY(1'b0),
    .PLLWAKESYNC(1'b0),
    .RST(1'b0),
    .ENCLKOP(1'b0),
    .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0),
    .ENCLKOS3(1'b0),
    .CLKOP(tx_clk),
    .CLKOS(sdram_clk),
    .CLKOS2(core_clk),
    .CLKOS3(pll_clkos3),
    .LOCK(pll_lock),
    .INTLOCK(pll_intlock),
    .REFCLK(pll_refclk),
    .CLKINTFB(pll_clkintfb)
  );

  assign unused_pll = ^{pll_intlock, pll_refclk, pll_clkintfb, pll_clkos3};

  // pin reset and lock in ref_clk
  logic pin_reset;
  logic locked;
  logic system_reset;
  logic [7:0] settle_count;

  reset_sync pin_sync (.clk(ref_clk), .reset_in(!reset_n), .reset_out(pin_reset));

  sync_bits #(.WIDTH(1)) lock_sync (.clk(ref_clk), .reset(pin_reset), .d(pll_lock), .q(locked));

  always_ff @(posedge ref_clk) begin
    if (pin_reset || !locked) begin
      system_reset <= 1'b1;
      settle_count <= 8'd0;
    end else if (settle_count != 8'(SETTLE_CYCLES - 1)) begin
      settle_count <= settle_count + 8'd1;
    end else begin
      system_reset <= 1'b0;
    end
  end

  assign pll_locked = locked;

  // PHY reset pulse, 10 ms after the pin
  logic [17:0] phy_count;

  always_ff @(posedge ref_clk) begin
    if (pin_reset) begin
      phy_count <= 18'd0;
      phy_reset_n <= 1'b0;
    end else if (phy_count != 18'(PHY_RESET_CYCLES - 1)) begin
      phy_count <= phy_count + 18'd1;
    end else begin
      phy_reset_n <= 1'b1;
    end
  end

  // soft reset requests, core_clk to ref_clk
  // The bits are held until ref_clk answers, so requests closer together
  // than the handshake merge instead of cancelling.
  logic [6:0] request_pending;
  logic [6:0] request_bits;
  logic       request_toggle;
  logic       request_busy;
  logic       answer_seen;
  logic       request_seen, request_before;
  logic       answer_toggle;
  logic [6:0] hit;
  logic       group_busy;
  logic       group_busy_seen;

  always_ff @(posedge core_clk) begin
    if (register_reset) begin
      request_pending <= 7'd0;
      request_bits <= 7'd0;
      request_toggle <= 1'b0;
      request_busy <= 1'b0;
    end else begin
      if (!request_busy && (request_pending | soft_reset) != 7'd0) begin
        request_bits <= request_pending | soft_reset;
        request_pending <= 7'd0;
        request_toggle <= !request_toggle;
        request_busy <= 1'b1;
      end else begin
        request_pending <= request_pending | soft_reset;
        if (request_busy && answer_seen == request_toggle && group_busy_seen) request_busy <= 1'b0;
      end
    end
  end

  sync_bits #(.WIDTH(1)) answer_sync (.clk(core_clk), .reset(register_reset), .d(answer_toggle), .q(answer_seen));
  sync_bits #(.WIDTH(1)) request_sync (.clk(ref_clk), .reset(system_reset), .d(request_toggle), .q(request_seen));

  always_ff @(posedge ref_clk) begin
    if (system_reset) begin
      request_before <= 1'b0;
      answer_toggle <= 1'b0;
      hit <= 7'd0;
    end else begin
      request_before <= request_seen;
      hit <= 7'd0;
      if (request_seen != request_before) begin
        hit <= request_bits;
        answer_toggle <= request_seen;
      end
    end
  end

  // domain soft resets, stretched in ref_clk
  logic [4:0] stretch [6];
  logic [5:0] stretching;

  always_ff @(posedge ref_clk) begin
    for (int d = 0; d < 6; d++) begin
      if (system_reset) stretch[d] <= 5'd0;
      else if (hit[d]) stretch[d] <= 5'(STRETCH_CYCLES - 1);
      else if (stretch[d] != 5'd0) stretch[d] <= stretch[d] - 5'd1;
    end
  end

  always_comb for (int d = 0; d < 6; d++) stretching[d] = stretch[d] != 5'd0;

  logic register_source, tx_source, sdram_source;

  always_ff @(posedge ref_clk) begin
    rx_reset <= {4{system_reset}} | stretching[3:0] | hit[3:0];
    register_source <= system_reset;
    tx_source <= system_reset || stretching[4] || hit[4];
    sdram_source <= system_reset || stretching[5] || hit[5];
  end

  reset_sync register_sync (.clk(core_clk), .reset_in(register_source), .reset_out(register_reset));
  reset_sync tx_sync (.clk(tx_clk), .reset_in(tx_source), .reset_out(tx_reset));
  reset_sync sdram_sync (.clk(sdram_clk), .reset_in(sdram_source), .reset_out(sdram_reset));

  // core reset group
  typedef enum logic [1:0] {GROUP_ASSERT, GROUP_RELEASE, GROUP_IDLE} group_t;

  group_t     group_state;
  logic       group_request;
  logic       group_pending;
  logic       seen_core_done, seen_sdram_done, seen_tx_done;
  logic [2:0] seen_ref;

  sync_bits #(.WIDTH(3)) seen_sync (
    .clk(ref_clk), .reset(1'b0),
    .d({seen_tx_done, seen_sdram_done, seen_core_done}), .q(seen_ref)
  );

  // group_busy rises in the edge that answers a request, so the handshake in
  // core_clk can hand the busy indication over to it without a gap. It falls
  // with group_request when nothing is pending, so that core_busy ends with
  // the last core reset.
  always_ff @(posedge ref_clk) begin
    if (system_reset) begin
      group_state <= GROUP_ASSERT;
      group_request <= 1'b1;
      group_pending <= 1'b0;
      group_busy <= 1'b1;
    end else begin
      if (hit != 7'd0 && group_state != GROUP_ASSERT) group_pending <= 1'b1;
      case (group_state)
        GROUP_ASSERT:
          if (seen_ref == 3'b111 && stretching == 6'd0 && hit == 7'd0) begin
            group_request <= 1'b0;
            group_busy <= 1'b0;
            group_state <= GROUP_RELEASE;
          end
        GROUP_RELEASE:
          if (seen_ref == 3'b000) group_state <= GROUP_IDLE;
        default:
          if (group_pending) begin
            group_pending <= 1'b0;
            group_request <= 1'b1;
            group_state <= GROUP_ASSERT;
          end
      endcase
      if (request_seen != request_before) group_busy <= 1'b1;
    end
  end

  sync_bits #(.WIDTH(1)) group_busy_sync (.clk(core_clk), .reset(register_reset), .d(group_busy), .q(group_busy_seen));

  // Each clock takes the request through two stages and reports after it has
  // seen its own reset for 16 cycles. The counts are also cleared by the
  // system reset, because the core resets are asserted from configuration
  // and never fall before the first release.
  logic       group_core, group_sdram, group_tx;
  logic       sdram_system_reset, tx_system_reset;
  logic [4:0] seen_core, seen_sdram, seen_tx;

  reset_sync_full core_group_sync (.clk(core_clk), .reset_in(group_request), .reset_out(group_core));
  reset_sync_full sdram_group_sync (.clk(sdram_clk), .reset_in(group_request), .reset_out(group_sdram));
  reset_sync_full tx_group_sync (.clk(tx_clk), .reset_in(group_request), .reset_out(group_tx));

  reset_sync sdram_system_sync (.clk(sdram_clk), .reset_in(register_source), .reset_out(sdram_system_reset));
  reset_sync tx_system_sync (.clk(tx_clk), .reset_in(register_source), .reset_out(tx_system_reset));

  always_ff @(posedge core_clk) begin
    core_reset <= group_core || register_reset;
    if (!core_reset || register_reset) seen_core <= 5'd0;
    else if (seen_core != 5'(SEEN_CYCLES)) seen_core <= seen_core + 5'd1;
    seen_core_done <= core_reset && seen_core == 5'(SEEN_CYCLES);
  end

  // sdram_reset asserts without a clock, so it passes one more register before
  // the group register and the read data valid of the shell take it. Sampled
  // directly, the two could disagree in the cycle it rises and offer a beat in
  // the first cycle of the core reset.
  logic sdram_reset_q;

  assign core_sdram_reset_next = group_sdram || sdram_reset_q;

  always_ff @(posedge sdram_clk) begin
    sdram_reset_q <= sdram_reset;
    core_sdram_reset <= core_sdram_reset_next;
    if (!core_sdram_reset || sdram_system_reset) seen_sdram <= 5'd0;
    else if (seen_sdram != 5'(SEEN_CYCLES)) seen_sdram <= seen_sdram + 5'd1;
    seen_sdram_done <= core_sdram_reset && seen_sdram == 5'(SEEN_CYCLES);
  end

  always_ff @(posedge tx_clk) begin
    core_tx_reset <= group_tx || tx_reset;
    if (!core_tx_reset || tx_system_reset) seen_tx <= 5'd0;
    else if (seen_tx != 5'(SEEN_CYCLES)) seen_tx <= seen_tx + 5'd1;
    seen_tx_done <= core_tx_reset && seen_tx == 5'(SEEN_CYCLES);
  end

  // epoch and busy, core_clk
  logic core_reset_before;

  always_ff @(posedge core_clk) begin
    core_reset_before <= core_reset;
    if (register_reset) epoch <= 16'd0;
    else if (core_reset && !core_reset_before) epoch <= epoch + 16'd1;

    core_busy <= core_reset || soft_reset != 7'd0 || request_pending != 7'd0 || request_busy || group_busy_seen;
  end

endmodule
