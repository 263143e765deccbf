`timescale 1ns / 1ps

// Behavioural block RAM for the netlist runs, because yosys ships DP16KD only
// as a black box. It covers the modes that synthesis produces here (both ports
// 9 or 18 bits wide without output registers, or 36 bits written on port A and
// read on port B, with or without the output register) and stops the
// simulation on any other setting.
module DP16KD #(
  parameter integer DATA_WIDTH_A = 18,
  parameter integer DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter CLKAMUX = "CLKA",
  parameter CLKBMUX = "CLKB",
  parameter GSR = "ENABLED",
  parameter [319:0] INITVAL_00 = 320'h0, INITVAL_01 = 320'h0, INITVAL_02 = 320'h0, INITVAL_03 = 320'h0,
  parameter [319:0] INITVAL_04 = 320'h0, INITVAL_05 = 320'h0, INITVAL_06 = 320'h0, INITVAL_07 = 320'h0,
  parameter [319:0] INITVAL_08 = 320'h0, INITVAL_09 = 320'h0, INITVAL_0A = 320'h0, INITVAL_0B = 320'h0,
  parameter [319:0] INITVAL_0C = 320'h0, INITVAL_0D = 320'h0, INITVAL_0E = 320'h0, INITVAL_0F = 320'h0,
  parameter [319:0] INITVAL_10 = 320'h0, INITVAL_11 = 320'h0, INITVAL_12 = 320'h0, INITVAL_13 = 320'h0,
  parameter [319:0] INITVAL_14 = 320'h0, INITVAL_15 = 320'h0, INITVAL_16 = 320'h0, INITVAL_17 = 320'h0,
  parameter [319:0] INITVAL_18 = 320'h0, INITVAL_19 = 320'h0, INITVAL_1A = 320'h0, INITVAL_1B = 320'h0,
  parameter [319:0] INITVAL_1C = 320'h0, INITVAL_1D = 320'h0, INITVAL_1E = 320'h0, INITVAL_1F = 320'h0,
  parameter [319:0] INITVAL_20 = 320'h0, INITVAL_21 = 320'h0, INITVAL_22 = 320'h0, INITVAL_23 = 320'h0,
  parameter [319:0] INITVAL_24 = 320'h0, INITVAL_25 = 320'h0, INITVAL_26 = 320'h0, INITVAL_27 = 320'h0,
  parameter [319:0] INITVAL_28 = 320'h0, INITVAL_29 = 320'h0, INITVAL_2A = 320'h0, INITVAL_2B = 320'h0,
  parameter [319:0] INITVAL_2C = 320'h0, INITVAL_2D = 320'h0, INITVAL_2E = 320'h0, INITVAL_2F = 320'h0,
  parameter [319:0] INITVAL_30 = 320'h0, INITVAL_31 = 320'h0, INITVAL_32 = 320'h0, INITVAL_33 = 320'h0,
  parameter [319:0] INITVAL_34 = 320'h0, INITVAL_35 = 320'h0, INITVAL_36 = 320'h0, INITVAL_37 = 320'h0,
  parameter [319:0] INITVAL_38 = 320'h0, INITVAL_39 = 320'h0, INITVAL_3A = 320'h0, INITVAL_3B = 320'h0,
  parameter [319:0] INITVAL_3C = 320'h0, INITVAL_3D = 320'h0, INITVAL_3E = 320'h0, INITVAL_3F = 320'h0
) (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  localparam [20479:0] INITVAL = {
    INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
    INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
    INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
    INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
    INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
    INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
    INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
    INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00
  };

  localparam bit WIDE = DATA_WIDTH_A == 36;
  localparam integer WIDTH = DATA_WIDTH_A;

  // setting check
  initial begin
    if (DATA_WIDTH_A != DATA_WIDTH_B || !(WIDTH == 9 || WIDTH == 18 || WIDTH == 36))
      $fatal(1, "DP16KD %m: widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
    if (!WIDE && (REGMODE_A != "NOREG" || REGMODE_B != "NOREG"))
      $fatal(1, "DP16KD %m: output registers are modelled only at 36 bits");
    if (WIDE && (REGMODE_A != REGMODE_B || !(REGMODE_B == "NOREG" || REGMODE_B == "OUTREG")))
      $fatal(1, "DP16KD %m: REGMODE_A %s and REGMODE_B %s are not modelled", REGMODE_A, REGMODE_B);
    if (CSDECODE_A != "0b000" || CSDECODE_B != "0b000")
      $fatal(1, "DP16KD %m: chip select decoding is not modelled");
    if (|INITVAL)
      $fatal(1, "DP16KD %m: initial contents are not modelled");
  end

  wire [1:0][17:0] data_in = {{DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0}, {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0}};
  wire [1:0][13:0] address = {{ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0}, {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0}};
  wire [1:0] clock = {CLKBMUX == "INV" ? !CLKB : CLKB, CLKAMUX == "INV" ? !CLKA : CLKA};
  wire [1:0] enable = {CEB && {CSB2, CSB1, CSB0} == 3'b000, CEA && {CSA2, CSA1, CSA0} == 3'b000};
  wire [1:0] output_enable = {OCEB, OCEA};
  wire [1:0] write = {WEB, WEA};
  wire [1:0] reset = {RSTB, RSTA};

  // memory in 9-bit units
  reg [8:0] memory [0:2047];
  reg [1:0][35:0] data_out;
  reg [1:0][35:0] registered_out;

  initial begin
    for (int unit = 0; unit < 2048; unit++) memory[unit] = 9'd0;
    data_out = '0;
    registered_out = '0;
  end

  for (genvar port = 0; port < 2; port++) begin : ports
    localparam string MODE = port == 0 ? WRITEMODE_A : WRITEMODE_B;
    wire asynchronous_reset = RESETMODE == "ASYNC" && reset[port];

    // byte enables sit in the low address bits at 18 and 36 bits
    function automatic [3:0] byte_enables(input [13:0] where);
      case (WIDTH)
        9: byte_enables = 4'b0001;
        18: byte_enables = {2'b00, where[1:0]};
        default: byte_enables = where[3:0];
      endcase
    endfunction

    function automatic integer first_unit(input [13:0] where);
      case (WIDTH)
        9: first_unit = integer'(where[13:3]);
        18: first_unit = integer'({where[13:4], 1'b0});
        default: first_unit = integer'({where[13:5], 2'b00});
      endcase
    endfunction

    always @(posedge clock[port] or posedge asynchronous_reset) begin
      if (asynchronous_reset || (RESETMODE == "SYNC" && reset[port])) begin
        data_out[port] <= '0;
      end else if (enable[port]) begin
        automatic integer base = first_unit(address[port]);
        automatic logic [3:0] enables = byte_enables(address[port]);
        automatic logic [35:0] stored = '0;
        automatic logic [35:0] written = WIDE ? {data_in[1], data_in[0]} : {18'd0, data_in[port]};
        automatic logic [35:0] result;
        for (int unit = 0; unit < WIDTH / 9; unit++) stored[9 * unit +: 9] = memory[base + unit];
        result = stored;
        if (write[port] && !(WIDE && port == 1)) begin
          for (int unit = 0; unit < WIDTH / 9; unit++) begin
            if (enables[unit]) begin
              memory[base + unit] <= written[9 * unit +: 9];
              result[9 * unit +: 9] = written[9 * unit +: 9];
            end
          end
          if (MODE == "NORMAL") result = data_out[port];
          else if (MODE == "READBEFOREWRITE") result = stored;
        end
        data_out[port] <= result;
      end
    end

    // output register, on the clock, enable and reset of its port
    always @(posedge clock[port] or posedge asynchronous_reset) begin
      if (asynchronous_reset || (RESETMODE == "SYNC" && reset[port])) begin
        registered_out[port] <= '0;
      end else if (output_enable[port]) begin
        registered_out[port] <= data_out[port];
      end
    end
  end

  // in the 36-bit mode port B reads onto both sets of pins
  wire [1:0][35:0] pins = REGMODE_B == "OUTREG" ? registered_out : data_out;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = WIDE ? pins[1][17:0] : pins[0][17:0];
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = WIDE ? pins[1][35:18] : pins[1][17:0];

endmodule
