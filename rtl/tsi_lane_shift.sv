module tsi_lane_shift #(
  parameter int WIDTH = 68,
  parameter int LEVELS = 6,
  parameter int FIRST = 0,
  parameter int GROUP = 17,
  parameter int COPIES = 4,
  parameter bit LEFT = 1'b0
) (
  input  logic [WIDTH-1:0]              value,
  input  logic [COPIES-1:0][LEVELS-1:0] amount,
  input  logic [COPIES-1:0][LEVELS-1:0] hold,
  output logic [WIDTH-1:0]              result
);

  // hold is the complement of amount. Both come in so that a register can
  // drive each polarity, and no inverter puts both loads on one register.
  // Level k shifts by 2^(FIRST + k).

  logic [LEVELS:0][WIDTH-1:0] level;

  assign level[0] = value;

  for (genvar k = 0; k < LEVELS; k++) begin : step
    logic [WIDTH-1:0] moved;
    logic [WIDTH-1:0] select;
    logic [WIDTH-1:0] stay;

    assign moved = LEFT ? level[k] << (1 << (FIRST + k)) : level[k] >> (1 << (FIRST + k));

    // each copy of the amount steers GROUP bits, so that no register
    // drives the whole width
    for (genvar i = 0; i < WIDTH; i++) begin : spread
      assign select[i] = amount[i / GROUP][k];
      assign stay[i] = hold[i / GROUP][k];
    end

    assign level[k+1] = (select & moved) | (stay & level[k]);
  end

  assign result = level[LEVELS];

endmodule
