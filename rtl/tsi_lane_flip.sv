module tsi_lane_flip #(
  parameter int WIDTH = 104,
  parameter int GROUP = 18,
  parameter int COPIES = 6
) (
  input  logic [WIDTH-1:0]  value,
  input  logic [COPIES-1:0] negative,
  output logic [WIDTH-1:0]  result
);

  for (genvar i = 0; i < WIDTH; i++) begin : flip
    assign result[i] = value[i] ^ negative[i / GROUP];
  end

endmodule
