module tsi_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic capture;

  // the scan flops have no asynchronous reset, so assertion is
  // synchronized too and rst is high from the second edge after rst_n falls
  always_ff @(posedge clk) begin
    capture <= !rst_n;
    rst <= capture;
  end

endmodule
