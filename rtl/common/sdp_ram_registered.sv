module sdp_ram_registered #(
  parameter int WIDTH = 64
) (
  input  logic             write_clk,
  input  logic             write_enable,
  input  logic [8:0]       write_address,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read_clk,
  input  logic [8:0]       read_address,
  output logic [WIDTH-1:0] read_data
);

  // Read data passes the block RAM output register and arrives two read_clk
  // edges after the address. The yosys block RAM library never sets REGMODE,
  // so the DP16KD cells are instantiated here. Read and output enables are
  // tied high and the output register is never reset.
  //
  // In the 36-bit mode the DOA pins carry the low half of the port B read but
  // follow REGMODE_A, so both modes are set, as nextpnr does when it converts
  // a PDPW16KD.
`ifdef SYNTHESIS
  localparam int BLOCKS = (WIDTH + 35) / 36;

  logic [36*BLOCKS-1:0] data_in, data_out;

  assign data_in = (36 * BLOCKS)'(write_data);
  assign read_data = data_out[WIDTH-1:0];

  for (genvar b = 0; b < BLOCKS; b++) begin : blocks
    logic [35:0] d, q;
    logic [3:0]  byte_enable;

    assign d = data_in[36 * b +: 36];
    assign data_out[36 * b +: 36] = q;
    assign byte_enable = {4{write_enable}};

    DP16KD #(
      .DATA_WIDTH_A(36),
      .DATA_WIDTH_B(36),
      .REGMODE_A("OUTREG"),
      .REGMODE_B("OUTREG"),
      .RESETMODE("SYNC"),
      .ASYNC_RESET_RELEASE("SYNC"),
      .CSDECODE_A("0b000"),
      .CSDECODE_B("0b000"),
      .WRITEMODE_A("NORMAL"),
      .WRITEMODE_B("NORMAL"),
      .GSR("DISABLED")
    ) ram (
      // write port, 36 bits with byte enables on ADA[3:0]
      .CLKA(write_clk), .CEA(1'b1), .OCEA(1'b1), .WEA(1'b1), .RSTA(1'b0),
      .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
      .ADA13(write_address[8]), .ADA12(write_address[7]), .ADA11(write_address[6]), .ADA10(write_address[5]),
      .ADA9(write_address[4]), .ADA8(write_address[3]), .ADA7(write_address[2]), .ADA6(write_address[1]),
      .ADA5(write_address[0]), .ADA4(1'b0),
      .ADA3(byte_enable[3]), .ADA2(byte_enable[2]), .ADA1(byte_enable[1]), .ADA0(byte_enable[0]),
      .DIA17(d[17]), .DIA16(d[16]), .DIA15(d[15]), .DIA14(d[14]), .DIA13(d[13]), .DIA12(d[12]),
      .DIA11(d[11]), .DIA10(d[10]), .DIA9(d[9]), .DIA8(d[8]), .DIA7(d[7]), .DIA6(d[6]),
      .DIA5(d[5]), .DIA4(d[4]), .DIA3(d[3]), .DIA2(d[2]), .DIA1(d[1]), .DIA0(d[0]),
      .DIB17(d[35]), .DIB16(d[34]), .DIB15(d[33]), .DIB14(d[32]), .DIB13(d[31]), .DIB12(d[30]),
      .DIB11(d[29]), .DIB10(d[28]), .DIB9(d[27]), .DIB8(d[26]), .DIB7(d[25]), .DIB6(d[24]),
      .DIB5(d[23]), .DIB4(d[22]), .DIB3(d[21]), .DIB2(d[20]), .DIB1(d[19]), .DIB0(d[18]),

      // read port
      .CLKB(read_clk), .CEB(1'b1), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
      .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
      .ADB13(read_address[8]), .ADB12(read_address[7]), .ADB11(read_address[6]), .ADB10(read_address[5]),
      .ADB9(read_address[4]), .ADB8(read_address[3]), .ADB7(read_address[2]), .ADB6(read_address[1]),
      .ADB5(read_address[0]), .ADB4(1'b0), .ADB3(1'b0), .ADB2(1'b0), .ADB1(1'b0), .ADB0(1'b0),
      .DOA17(q[17]), .DOA16(q[16]), .DOA15(q[15]), .DOA14(q[14]), .DOA13(q[13]), .DOA12(q[12]),
      .DOA11(q[11]), .DOA10(q[10]), .DOA9(q[9]), .DOA8(q[8]), .DOA7(q[7]), .DOA6(q[6]),
      .DOA5(q[5]), .DOA4(q[4]), .DOA3(q[3]), .DOA2(q[2]), .DOA1(q[1]), .DOA0(q[0]),
      .DOB17(q[35]), .DOB16(q[34]), .DOB15(q[33]), .DOB14(q[32]), .DOB13(q[31]), .DOB12(q[30]),
      .DOB11(q[29]), .DOB10(q[28]), .DOB9(q[27]), .DOB8(q[26]), .DOB7(q[25]), .DOB6(q[24]),
      .DOB5(q[23]), .DOB4(q[22]), .DOB3(q[21]), .DOB2(q[20]), .DOB1(q[19]), .DOB0(q[18])
    );
  end
`else
  logic [WIDTH-1:0] memory [512];
  logic [WIDTH-1:0] array_data;

  always_ff @(posedge write_clk) begin
    if (write_enable) memory[write_address] <= write_data;
  end

  always_ff @(posedge read_clk) begin
    array_data <= memory[read_address];
    read_data <= array_data;
  end
`endif

endmodule
