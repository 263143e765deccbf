module reset_copy (
  input  logic clk,
  input  logic reset_in,
  output logic reset_out
);

  // asserted from configuration, so that nothing behind the copy runs in the
  // first cycle before the source has reached it
  initial reset_out = 1'b1;

  // kept so that synthesis does not merge the copies of one reset back into a
  // single register, which would again spread one net over the whole die
  (* keep *)
  always_ff @(posedge clk) reset_out <= reset_in;

endmodule
