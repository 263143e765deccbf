module mac_handshake #(
  parameter int WIDTH = 8
) (
  input  logic             source_clk,
  input  logic             source_reset,
  input  logic             source_valid,
  input  logic [WIDTH-1:0] source_data,

  input  logic             destination_clk,
  input  logic             destination_reset,
  input  logic             destination_ready,
  output logic             destination_valid,
  output logic [WIDTH-1:0] destination_data
);

  // four-phase levels rather than toggles, so a reset of either end leaves
  // both ends in a state that agrees. the held word only changes while the
  // request is low and the acknowledge has been seen low.
  logic             request, acknowledge;
  logic             request_seen, acknowledge_seen;
  logic             pending;
  logic [WIDTH-1:0] pending_data;
  logic [WIDTH-1:0] held;
  logic             take;

  sync_bits #(.WIDTH(1)) acknowledge_sync (
    .clk(source_clk), .reset(source_reset),
    .d(acknowledge), .q(acknowledge_seen)
  );

  sync_bits #(.WIDTH(1)) request_sync (
    .clk(destination_clk), .reset(destination_reset),
    .d(request), .q(request_seen)
  );

  // Request and acknowledge clear without a clock, because either end can
  // sit in reset with its clock stopped while the other end runs.

  // source
  assign take = !request && !acknowledge_seen && (pending || source_valid);

  always_ff @(posedge source_clk or posedge source_reset) begin
    if (source_reset) begin
      request <= 1'b0;
      pending <= 1'b0;
    end else begin
      if (take) pending <= 1'b0;
      else if (source_valid) pending <= 1'b1;

      if (request) begin
        if (acknowledge_seen) request <= 1'b0;
      end else if (take) begin
        request <= 1'b1;
      end
    end
  end

  // held keeps its word through a source reset, because the destination can
  // still take it in the two cycles before it sees the request fall
  always_ff @(posedge source_clk) begin
    if (!source_reset && source_valid) pending_data <= source_data;
    if (!source_reset && take) held <= source_valid ? source_data : pending_data;
  end

  // destination
  logic accept;

  assign accept = request_seen && !acknowledge && destination_ready;

  always_ff @(posedge destination_clk or posedge destination_reset) begin
    if (destination_reset) acknowledge <= 1'b0;
    else if (!request_seen) acknowledge <= 1'b0;
    else if (accept) acknowledge <= 1'b1;
  end

  // only the acknowledge is read by the source, so the word and its valid
  // keep a synchronous reset, and the routed crossing check finds the word's
  // register by its name
  always_ff @(posedge destination_clk) begin
    if (destination_reset) begin
      destination_valid <= 1'b0;
      destination_data <= '0;
    end else begin
      destination_valid <= accept;
      if (accept) destination_data <= held;
    end
  end

endmodule
