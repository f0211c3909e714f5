// behavioural stand-in for the lane: operand select in s1, then seven
// stages of delay
module tsi_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [71:0] coef_even,
  input  logic [71:0] coef_odd,
  input  logic        coef_sel,
  input  logic [47:0] wpair_a,
  input  logic [47:0] wpair_b,
  input  logic        wpair_sel,
  output logic        out_valid,
  output logic [23:0] out_result
);

  logic [71:0] coef;
  logic [47:0] wpair;
  logic [7:0]  valid;
  logic [23:0] result [8];

  assign coef  = coef_sel ? coef_odd : coef_even;
  assign wpair = wpair_sel ? wpair_b : wpair_a;

  always_ff @(posedge clk) begin
    if (rst)
      valid <= 8'd0;
    else
      valid <= {valid[6:0], in_valid};
  end

  always_ff @(posedge clk) begin
    result[0] <= tb_issue_pkg::lane_sum(coef[23:0], coef[47:24], coef[71:48],
                                        wpair[23:0], wpair[47:24]);
    for (int stage = 1; stage < 8; stage++)
      result[stage] <= result[stage-1];
  end

  assign out_valid  = valid[7];
  assign out_result = result[7];

endmodule
