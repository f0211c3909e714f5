module tsi_alloc (
  input  logic       clk,
  input  logic       rst,

  input  logic [4:0] setup_comp_m1,
  input  logic       setup_start,
  output logic       alloc_ready,
  output logic [7:0] alloc_pair,
  output logic [5:0] alloc_slot,

  input  logic       free_valid,
  input  logic [4:1] free_comp_m1,

  output logic       busy
);

  logic [6:0] records_used;
  logic [8:0] pairs_free;
  logic [4:0] pairs_taken;
  logic [4:0] pairs_freed;
  logic [8:0] pairs_free_next;

  // pairs per triangle
  assign pairs_taken = 5'(({1'b0, setup_comp_m1} + 6'd2) >> 1);
  assign pairs_freed = {1'b0, free_comp_m1} + 5'd1;

  assign alloc_ready = !records_used[6] && pairs_free >= {4'd0, pairs_taken};
  assign busy = records_used != 7'd0;

  always_comb begin
    pairs_free_next = pairs_free;
    if (setup_start)
      pairs_free_next = pairs_free_next - {4'd0, pairs_taken};
    if (free_valid)
      pairs_free_next = pairs_free_next + {4'd0, pairs_freed};
  end

  // Both rings are freed in allocation order, which makes a count and a write pointer enough.
  always_ff @(posedge clk) begin
    if (rst) begin
      records_used <= '0;
      pairs_free <= 9'd256;
      alloc_pair <= '0;
      alloc_slot <= '0;
    end else begin
      records_used <= records_used + {6'd0, setup_start} - {6'd0, free_valid};
      pairs_free <= pairs_free_next;
      if (setup_start) begin
        alloc_pair <= alloc_pair + {3'd0, pairs_taken};
        alloc_slot <= alloc_slot + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(setup_start && !alloc_ready));
      assert (!(free_valid && records_used == 7'd0));
    end
  end

endmodule
