package tb_issue_pkg;

  // placeholder for the fused sum, asymmetric in every operand so that a
  // wrong component, fragment or weight shows up in the result
  function automatic logic [23:0] lane_sum(
    input logic [23:0] base,
    input logic [23:0] d1,
    input logic [23:0] d2,
    input logic [23:0] w1,
    input logic [23:0] w2
  );
    logic [23:0] first;
    logic [23:0] second;
`ifdef TB_FUSED_SUM
    return tsi_model_pkg::fused_sum(base, d1, d2, w1, w2);
`endif
    first  = d1 * 24'd3 + w1;
    second = d2 ^ {w2[15:0], w2[23:16]};
    return base + first + {second[22:0], 1'b0};
  endfunction

  function automatic logic [31:0] fp24_to_fp32(input logic [23:0] value);
    int unsigned exponent;
    exponent = int'(value[22:16]);
    if (exponent == 0)
      return {value[23], 31'd0};
    return {value[23], 8'(exponent + 64), value[15:0], 7'd0};
  endfunction

endpackage
