module drain_count_sync #(
  parameter int WIDTH = 32
) (
  input  logic             source_clk,
  input  logic             source_reset,
  input  logic             increment,

  input  logic             destination_clk,
  input  logic             destination_reset,
  output logic [WIDTH-1:0] count
);

  // Only the low four bits cross, as a Gray count that moves one step per
  // source cycle at most, and the destination adds up the steps it sees.
  // It samples far more often than once per 15 source steps.
  logic [3:0] binary, gray, gray_synced, decoded, seen;

  always_ff @(posedge source_clk) begin
    if (source_reset) begin
      binary <= '0;
      gray <= '0;
    end else if (increment) begin
      binary <= binary + 4'd1;
      gray <= (binary + 4'd1) ^ ((binary + 4'd1) >> 1);
    end
  end

  sync_bits #(.WIDTH(4)) gray_sync (
    .clk(destination_clk), .reset(destination_reset), .d(gray), .q(gray_synced)
  );

  assign decoded = gray_synced ^ (gray_synced >> 1) ^ (gray_synced >> 2) ^ (gray_synced >> 3);

  // decode, step and sum in separate cycles, since the count sits by the
  // register block and its synchronizer may be far from it
  logic [3:0] decoded_held, step;

  always_ff @(posedge destination_clk) begin
    if (destination_reset) begin
      decoded_held <= '0;
      seen <= '0;
      step <= '0;
      count <= '0;
    end else begin
      decoded_held <= decoded;
      seen <= decoded_held;
      step <= decoded_held - seen;
      count <= count + WIDTH'(step);
    end
  end

endmodule
