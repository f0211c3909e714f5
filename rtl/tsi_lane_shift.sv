module tsi_lane_shift #(
  parameter int WIDTH = 68,
  parameter int LEVELS = 6,
  parameter int GROUP = 17,
  parameter int COPIES = 4,
  parameter bit LEFT = 1'b0
) (
  input  logic [WIDTH-1:0]              value,
  input  logic [COPIES-1:0][LEVELS-1:0] amount,
  output logic [WIDTH-1:0]              result
);

  logic [LEVELS:0][WIDTH-1:0] level;

  assign level[0] = value;

  for (genvar k = 0; k < LEVELS; k++) begin : step
    logic [WIDTH-1:0] moved;
    logic [WIDTH-1:0] select;

    assign moved = LEFT ? level[k] << (1 << k) : level[k] >> (1 << k);

    // each copy of the amount steers GROUP bits, so that no register
    // drives the whole width
    for (genvar i = 0; i < WIDTH; i++) begin : spread
      assign select[i] = amount[i / GROUP][k];
    end

    assign level[k+1] = (select & moved) | (~select & level[k]);
  end

  assign result = level[LEVELS];

endmodule
