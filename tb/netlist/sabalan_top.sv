`timescale 1ns / 1ps

// The synthesized board top is renamed sabalan_netlist when it is written out.
// Its parameters are fixed at synthesis, so the ones given here only keep the
// testbench's instance unchanged.
module sabalan_top #(
  parameter int          VARIANT = 1,
  parameter logic [31:0] COUNT_LIMIT = 32'hFFFF_FFFF
) (
  input  wire        ref_clk,
  input  wire        reset_n,
  output wire        programn,
  output wire [4:0]  led,

  input  wire        phy0_rxc,
  input  wire        phy0_rx_ctl,
  input  wire [3:0]  phy0_rxd,
  output wire        phy0_txc,
  output wire        phy0_tx_ctl,
  output wire [3:0]  phy0_txd,

  input  wire        phy1_rxc,
  input  wire        phy1_rx_ctl,
  input  wire [3:0]  phy1_rxd,
  output wire        phy1_txc,
  output wire        phy1_tx_ctl,
  output wire [3:0]  phy1_txd,

  input  wire        phy2_rxc,
  input  wire        phy2_rx_ctl,
  input  wire [3:0]  phy2_rxd,
  output wire        phy2_txc,
  output wire        phy2_tx_ctl,
  output wire [3:0]  phy2_txd,

  input  wire        phy3_rxc,
  input  wire        phy3_rx_ctl,
  input  wire [3:0]  phy3_rxd,
  output wire        phy3_txc,
  output wire        phy3_tx_ctl,
  output wire [3:0]  phy3_txd,

  output wire        mdc,
  inout  wire        mdio,
  output wire        phy_reset_n,

  output wire        sdram0_clk,
  output wire        sdram0_cke,
  output wire        sdram0_cs_n,
  output wire        sdram0_ras_n,
  output wire        sdram0_cas_n,
  output wire        sdram0_we_n,
  output wire [1:0]  sdram0_ba,
  output wire [12:0] sdram0_a,
  inout  wire [31:0] sdram0_dq,
  output wire [3:0]  sdram0_dqm,

  output wire        sdram1_clk,
  output wire        sdram1_cke,
  output wire        sdram1_cs_n,
  output wire        sdram1_ras_n,
  output wire        sdram1_cas_n,
  output wire        sdram1_we_n,
  output wire [1:0]  sdram1_ba,
  output wire [12:0] sdram1_a,
  inout  wire [31:0] sdram1_dq,
  output wire [3:0]  sdram1_dqm
);

  sabalan_netlist netlist (.*);

endmodule
