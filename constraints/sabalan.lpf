# reference clock and PLL outputs
LOCATE COMP "ref_clk" SITE "B3";
IOBUF PORT "ref_clk" IO_TYPE=LVCMOS33;
FREQUENCY PORT "ref_clk" 25 MHZ;
FREQUENCY NET "tx_clk" 125 MHZ;
FREQUENCY NET "sdram_clk" 125 MHZ;
FREQUENCY NET "core_clk" 93.75 MHZ;

# reset, reboot and LEDs, bank 0
LOCATE COMP "reset_n" SITE "A2";
IOBUF PORT "reset_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "programn" SITE "A3";
IOBUF PORT "programn" IO_TYPE=LVCMOS33 OPENDRAIN=ON;
LOCATE COMP "led[0]" SITE "A4";
IOBUF PORT "led[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "led[1]" SITE "A5";
IOBUF PORT "led[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "led[2]" SITE "D7";
IOBUF PORT "led[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "led[3]" SITE "C7";
IOBUF PORT "led[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "led[4]" SITE "B7";
IOBUF PORT "led[4]" IO_TYPE=LVCMOS33;

# RGMII port 0, receive in phy0_rxc, bank 7
FREQUENCY PORT "phy0_rxc" 125.0125 MHZ;
LOCATE COMP "phy0_rxc" SITE "P6";
IOBUF PORT "phy0_rxc" IO_TYPE=LVCMOS25;
LOCATE COMP "phy0_rx_ctl" SITE "N7";
IOBUF PORT "phy0_rx_ctl" IO_TYPE=LVCMOS25;
LOCATE COMP "phy0_rxd[0]" SITE "N3";
IOBUF PORT "phy0_rxd[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy0_rxd[1]" SITE "L7";
IOBUF PORT "phy0_rxd[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy0_rxd[2]" SITE "K6";
IOBUF PORT "phy0_rxd[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy0_rxd[3]" SITE "K5";
IOBUF PORT "phy0_rxd[3]" IO_TYPE=LVCMOS25;
# RGMII port 0, transmit in tx_clk
LOCATE COMP "phy0_txc" SITE "H6";
IOBUF PORT "phy0_txc" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "phy0_tx_ctl" SITE "J6";
IOBUF PORT "phy0_tx_ctl" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "phy0_txd[0]" SITE "L3";
IOBUF PORT "phy0_txd[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "phy0_txd[1]" SITE "K4";
IOBUF PORT "phy0_txd[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "phy0_txd[2]" SITE "J1";
IOBUF PORT "phy0_txd[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "phy0_txd[3]" SITE "L1";
IOBUF PORT "phy0_txd[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# RGMII port 1, receive in phy1_rxc, bank 7
FREQUENCY PORT "phy1_rxc" 125.0125 MHZ;
LOCATE COMP "phy1_rxc" SITE "N6";
IOBUF PORT "phy1_rxc" IO_TYPE=LVCMOS25;
LOCATE COMP "phy1_rx_ctl" SITE "P7";
IOBUF PORT "phy1_rx_ctl" IO_TYPE=LVCMOS25;
LOCATE COMP "phy1_rxd[0]" SITE "N4";
IOBUF PORT "phy1_rxd[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy1_rxd[1]" SITE "L6";
IOBUF PORT "phy1_rxd[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy1_rxd[2]" SITE "K7";
IOBUF PORT "phy1_rxd[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy1_rxd[3]" SITE "L4";
IOBUF PORT "phy1_rxd[3]" IO_TYPE=LVCMOS25;
# RGMII port 1, transmit in tx_clk
LOCATE COMP "phy1_txc" SITE "H5";
IOBUF PORT "phy1_txc" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "phy1_tx_ctl" SITE "L2";
IOBUF PORT "phy1_tx_ctl" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "phy1_txd[0]" SITE "J4";
IOBUF PORT "phy1_txd[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "phy1_txd[1]" SITE "K2";
IOBUF PORT "phy1_txd[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "phy1_txd[2]" SITE "K1";
IOBUF PORT "phy1_txd[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "phy1_txd[3]" SITE "H2";
IOBUF PORT "phy1_txd[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# RGMII port 2, receive in phy2_rxc, bank 6
FREQUENCY PORT "phy2_rxc" 125.0125 MHZ;
LOCATE COMP "phy2_rxc" SITE "R7";
IOBUF PORT "phy2_rxc" IO_TYPE=LVCMOS25;
LOCATE COMP "phy2_rx_ctl" SITE "P4";
IOBUF PORT "phy2_rx_ctl" IO_TYPE=LVCMOS25;
LOCATE COMP "phy2_rxd[0]" SITE "R6";
IOBUF PORT "phy2_rxd[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy2_rxd[1]" SITE "U6";
IOBUF PORT "phy2_rxd[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy2_rxd[2]" SITE "R4";
IOBUF PORT "phy2_rxd[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy2_rxd[3]" SITE "T4";
IOBUF PORT "phy2_rxd[3]" IO_TYPE=LVCMOS25;
# RGMII port 2, transmit in tx_clk
LOCATE COMP "phy2_txc" SITE "U4";
IOBUF PORT "phy2_txc" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "phy2_tx_ctl" SITE "V7";
IOBUF PORT "phy2_tx_ctl" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "phy2_txd[0]" SITE "P3";
IOBUF PORT "phy2_txd[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "phy2_txd[1]" SITE "T3";
IOBUF PORT "phy2_txd[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "phy2_txd[2]" SITE "P1";
IOBUF PORT "phy2_txd[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "phy2_txd[3]" SITE "U3";
IOBUF PORT "phy2_txd[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# RGMII port 3, receive in phy3_rxc, bank 6
FREQUENCY PORT "phy3_rxc" 125.0125 MHZ;
LOCATE COMP "phy3_rxc" SITE "P5";
IOBUF PORT "phy3_rxc" IO_TYPE=LVCMOS25;
LOCATE COMP "phy3_rx_ctl" SITE "T7";
IOBUF PORT "phy3_rx_ctl" IO_TYPE=LVCMOS25;
LOCATE COMP "phy3_rxd[0]" SITE "T6";
IOBUF PORT "phy3_rxd[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy3_rxd[1]" SITE "U7";
IOBUF PORT "phy3_rxd[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy3_rxd[2]" SITE "T5";
IOBUF PORT "phy3_rxd[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "phy3_rxd[3]" SITE "U5";
IOBUF PORT "phy3_rxd[3]" IO_TYPE=LVCMOS25;
# RGMII port 3, transmit in tx_clk
LOCATE COMP "phy3_txc" SITE "V6";
IOBUF PORT "phy3_txc" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "phy3_tx_ctl" SITE "P2";
IOBUF PORT "phy3_tx_ctl" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "phy3_txd[0]" SITE "R3";
IOBUF PORT "phy3_txd[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "phy3_txd[1]" SITE "N1";
IOBUF PORT "phy3_txd[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "phy3_txd[2]" SITE "U2";
IOBUF PORT "phy3_txd[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "phy3_txd[3]" SITE "R1";
IOBUF PORT "phy3_txd[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# PHY management and reset, bank 6
LOCATE COMP "mdc" SITE "T2";
IOBUF PORT "mdc" IO_TYPE=LVCMOS25;
LOCATE COMP "mdio" SITE "W3";
IOBUF PORT "mdio" IO_TYPE=LVCMOS25 PULLMODE=UP;
LOCATE COMP "phy_reset_n" SITE "Y3";
IOBUF PORT "phy_reset_n" IO_TYPE=LVCMOS25;

# SDRAM channel 0 in sdram_clk, bank 3
LOCATE COMP "sdram0_clk" SITE "T30";
IOBUF PORT "sdram0_clk" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram0_cke" SITE "N32";
IOBUF PORT "sdram0_cke" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram0_cs_n" SITE "P32";
IOBUF PORT "sdram0_cs_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram0_ras_n" SITE "U31";
IOBUF PORT "sdram0_ras_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram0_cas_n" SITE "U30";
IOBUF PORT "sdram0_cas_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram0_we_n" SITE "R32";
IOBUF PORT "sdram0_we_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram0_ba[0]" SITE "T31";
IOBUF PORT "sdram0_ba[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram0_ba[1]" SITE "W30";
IOBUF PORT "sdram0_ba[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram0_a[0]" SITE "Y30";
IOBUF PORT "sdram0_a[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram0_a[1]" SITE "T32";
IOBUF PORT "sdram0_a[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram0_a[2]" SITE "U32";
IOBUF PORT "sdram0_a[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram0_a[3]" SITE "V32";
IOBUF PORT "sdram0_a[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram0_a[4]" SITE "W32";
IOBUF PORT "sdram0_a[4]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram0_a[5]" SITE "Y26";
IOBUF PORT "sdram0_a[5]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram0_a[6]" SITE "Y27";
IOBUF PORT "sdram0_a[6]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram0_a[7]" SITE "Y28";
IOBUF PORT "sdram0_a[7]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram0_a[8]" SITE "W28";
IOBUF PORT "sdram0_a[8]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram0_a[9]" SITE "Y29";
IOBUF PORT "sdram0_a[9]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram0_a[10]" SITE "W29";
IOBUF PORT "sdram0_a[10]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram0_a[11]" SITE "AB26";
IOBUF PORT "sdram0_a[11]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram0_a[12]" SITE "AC27";
IOBUF PORT "sdram0_a[12]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram0_dqm[0]" SITE "R29";
IOBUF PORT "sdram0_dqm[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram0_dqm[1]" SITE "R30";
IOBUF PORT "sdram0_dqm[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram0_dqm[2]" SITE "AB30";
IOBUF PORT "sdram0_dqm[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram0_dqm[3]" SITE "AB31";
IOBUF PORT "sdram0_dqm[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram0_dq[0]" SITE "P28";
IOBUF PORT "sdram0_dq[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram0_dq[1]" SITE "P29";
IOBUF PORT "sdram0_dq[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram0_dq[2]" SITE "R26";
IOBUF PORT "sdram0_dq[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram0_dq[3]" SITE "T26";
IOBUF PORT "sdram0_dq[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram0_dq[4]" SITE "R27";
IOBUF PORT "sdram0_dq[4]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram0_dq[5]" SITE "T27";
IOBUF PORT "sdram0_dq[5]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram0_dq[6]" SITE "U27";
IOBUF PORT "sdram0_dq[6]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram0_dq[7]" SITE "U26";
IOBUF PORT "sdram0_dq[7]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram0_dq[8]" SITE "T28";
IOBUF PORT "sdram0_dq[8]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram0_dq[9]" SITE "T29";
IOBUF PORT "sdram0_dq[9]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram0_dq[10]" SITE "U28";
IOBUF PORT "sdram0_dq[10]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram0_dq[11]" SITE "U29";
IOBUF PORT "sdram0_dq[11]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram0_dq[12]" SITE "V27";
IOBUF PORT "sdram0_dq[12]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram0_dq[13]" SITE "V26";
IOBUF PORT "sdram0_dq[13]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram0_dq[14]" SITE "P31";
IOBUF PORT "sdram0_dq[14]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram0_dq[15]" SITE "P30";
IOBUF PORT "sdram0_dq[15]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram0_dq[16]" SITE "AB28";
IOBUF PORT "sdram0_dq[16]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram0_dq[17]" SITE "AB27";
IOBUF PORT "sdram0_dq[17]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram0_dq[18]" SITE "AC26";
IOBUF PORT "sdram0_dq[18]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram0_dq[19]" SITE "AD26";
IOBUF PORT "sdram0_dq[19]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram0_dq[20]" SITE "AD27";
IOBUF PORT "sdram0_dq[20]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram0_dq[21]" SITE "AE27";
IOBUF PORT "sdram0_dq[21]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram0_dq[22]" SITE "AE28";
IOBUF PORT "sdram0_dq[22]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram0_dq[23]" SITE "AE29";
IOBUF PORT "sdram0_dq[23]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram0_dq[24]" SITE "AB29";
IOBUF PORT "sdram0_dq[24]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram0_dq[25]" SITE "AC28";
IOBUF PORT "sdram0_dq[25]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram0_dq[26]" SITE "AD29";
IOBUF PORT "sdram0_dq[26]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram0_dq[27]" SITE "W31";
IOBUF PORT "sdram0_dq[27]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram0_dq[28]" SITE "Y32";
IOBUF PORT "sdram0_dq[28]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram0_dq[29]" SITE "AD30";
IOBUF PORT "sdram0_dq[29]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram0_dq[30]" SITE "AE30";
IOBUF PORT "sdram0_dq[30]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram0_dq[31]" SITE "AC30";
IOBUF PORT "sdram0_dq[31]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;

# SDRAM channel 1 in sdram_clk, command on bank 4, data on bank 2
LOCATE COMP "sdram1_clk" SITE "AJ29";
IOBUF PORT "sdram1_clk" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram1_cke" SITE "AJ30";
IOBUF PORT "sdram1_cke" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram1_cs_n" SITE "AH32";
IOBUF PORT "sdram1_cs_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram1_ras_n" SITE "AG32";
IOBUF PORT "sdram1_ras_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram1_cas_n" SITE "AK29";
IOBUF PORT "sdram1_cas_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram1_we_n" SITE "AK30";
IOBUF PORT "sdram1_we_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram1_ba[0]" SITE "AH30";
IOBUF PORT "sdram1_ba[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram1_ba[1]" SITE "AG30";
IOBUF PORT "sdram1_ba[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram1_a[0]" SITE "AJ28";
IOBUF PORT "sdram1_a[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram1_a[1]" SITE "AH28";
IOBUF PORT "sdram1_a[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram1_a[2]" SITE "AG28";
IOBUF PORT "sdram1_a[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram1_a[3]" SITE "AG29";
IOBUF PORT "sdram1_a[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram1_a[4]" SITE "AM31";
IOBUF PORT "sdram1_a[4]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram1_a[5]" SITE "AL32";
IOBUF PORT "sdram1_a[5]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram1_a[6]" SITE "AK31";
IOBUF PORT "sdram1_a[6]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram1_a[7]" SITE "AJ31";
IOBUF PORT "sdram1_a[7]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram1_a[8]" SITE "AM30";
IOBUF PORT "sdram1_a[8]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram1_a[9]" SITE "AL30";
IOBUF PORT "sdram1_a[9]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram1_a[10]" SITE "AK32";
IOBUF PORT "sdram1_a[10]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram1_a[11]" SITE "AJ32";
IOBUF PORT "sdram1_a[11]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram1_a[12]" SITE "AL28";
IOBUF PORT "sdram1_a[12]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram1_dqm[0]" SITE "K27";
IOBUF PORT "sdram1_dqm[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram1_dqm[1]" SITE "J29";
IOBUF PORT "sdram1_dqm[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram1_dqm[2]" SITE "K30";
IOBUF PORT "sdram1_dqm[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram1_dqm[3]" SITE "B32";
IOBUF PORT "sdram1_dqm[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram1_dq[0]" SITE "N27";
IOBUF PORT "sdram1_dq[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram1_dq[1]" SITE "N26";
IOBUF PORT "sdram1_dq[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram1_dq[2]" SITE "P27";
IOBUF PORT "sdram1_dq[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram1_dq[3]" SITE "P26";
IOBUF PORT "sdram1_dq[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram1_dq[4]" SITE "N30";
IOBUF PORT "sdram1_dq[4]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram1_dq[5]" SITE "N29";
IOBUF PORT "sdram1_dq[5]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram1_dq[6]" SITE "L26";
IOBUF PORT "sdram1_dq[6]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram1_dq[7]" SITE "L27";
IOBUF PORT "sdram1_dq[7]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram1_dq[8]" SITE "K26";
IOBUF PORT "sdram1_dq[8]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram1_dq[9]" SITE "K28";
IOBUF PORT "sdram1_dq[9]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram1_dq[10]" SITE "L29";
IOBUF PORT "sdram1_dq[10]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram1_dq[11]" SITE "H27";
IOBUF PORT "sdram1_dq[11]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram1_dq[12]" SITE "H28";
IOBUF PORT "sdram1_dq[12]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram1_dq[13]" SITE "J27";
IOBUF PORT "sdram1_dq[13]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram1_dq[14]" SITE "L31";
IOBUF PORT "sdram1_dq[14]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram1_dq[15]" SITE "L30";
IOBUF PORT "sdram1_dq[15]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram1_dq[16]" SITE "K29";
IOBUF PORT "sdram1_dq[16]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram1_dq[17]" SITE "K31";
IOBUF PORT "sdram1_dq[17]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram1_dq[18]" SITE "J32";
IOBUF PORT "sdram1_dq[18]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram1_dq[19]" SITE "K32";
IOBUF PORT "sdram1_dq[19]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram1_dq[20]" SITE "L32";
IOBUF PORT "sdram1_dq[20]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram1_dq[21]" SITE "H31";
IOBUF PORT "sdram1_dq[21]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram1_dq[22]" SITE "H30";
IOBUF PORT "sdram1_dq[22]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram1_dq[23]" SITE "J30";
IOBUF PORT "sdram1_dq[23]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram1_dq[24]" SITE "F31";
IOBUF PORT "sdram1_dq[24]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram1_dq[25]" SITE "E32";
IOBUF PORT "sdram1_dq[25]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram1_dq[26]" SITE "F32";
IOBUF PORT "sdram1_dq[26]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram1_dq[27]" SITE "H32";
IOBUF PORT "sdram1_dq[27]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram1_dq[28]" SITE "F30";
IOBUF PORT "sdram1_dq[28]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram1_dq[29]" SITE "E30";
IOBUF PORT "sdram1_dq[29]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram1_dq[30]" SITE "C32";
IOBUF PORT "sdram1_dq[30]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "sdram1_dq[31]" SITE "D32";
IOBUF PORT "sdram1_dq[31]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
