module tsi_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic capture;

  // no reset, so that the output follows the source through a reset of
  // this domain and shows its true level when the reset ends
  always_ff @(posedge clk) begin
    capture <= d;
    q <= capture;
  end

endmodule
