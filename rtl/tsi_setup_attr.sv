module tsi_setup_attr (
  input  logic        clk,
  input  logic        rst,

  input  logic        component_valid,
  output logic        component_ready,
  input  logic [95:0] component_data,
  input  logic        component_bank,
  input  logic [7:0]  component_addr,
  input  logic        component_last,

  output logic        cw_valid,
  input  logic        cw_ready,
  output logic        cw_bank,
  output logic [7:0]  cw_addr,
  output logic [71:0] cw_data,
  input  logic        cw_idle,

  output logic [2:0]  coef_drained
);

  // leading zero count, merged pairwise
  function automatic logic [5:0] leading_zeros(input logic [31:0] value);
    logic [31:0][5:0] count;
    logic [31:0][5:0] merged;
    logic [5:0]       high;
    for (int j = 0; j < 32; j++)
      count[j] = {5'd0, !value[j]};
    merged = count;
    for (int level = 0; level < 5; level++) begin
      for (int g = 0; g < (16 >> level); g++) begin
        high = count[2*g+1];
        if (high[level])
          merged[g] = count[2*g] + (6'd1 << level);
        else
          merged[g] = high;
      end
      count = merged;
    end
    return count[0];
  endfunction

  // rounding to FP24, exponent biased by 127
  function automatic logic [23:0] round_fp24(input logic sign, input logic signed [9:0] exponent,
                                             input logic [16:0] significand, input logic guard, input logic sticky);
    // bit 16 of the rounded significand is the hidden bit
    /* verilator lint_off UNUSEDSIGNAL */
    logic [17:0]        rounded;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [9:0]  adjusted;
    rounded = {1'b0, significand} + {17'd0, guard && (sticky || significand[0])};
    adjusted = exponent + $signed({9'd0, rounded[17]});
    if (adjusted > 10'sd191)
      return {sign, 7'h7f, 16'hffff};
    if (adjusted < 10'sd65)
      return {sign, 23'd0};
    return {sign, 7'(adjusted - 10'sd64), rounded[15:0]};
  endfunction

  logic advance;
  logic [4:1] valid;

  assign advance = !cw_valid || cw_ready;
  assign component_ready = advance;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      cw_valid <= 1'b0;
    end else if (advance) begin
      valid <= {valid[3:1], component_valid};
      cw_valid <= valid[4];
    end
  end

  // FP32 mapping and operand order
  logic        mapped_sign [3];
  logic [7:0]  mapped_exponent [3];
  logic [23:0] mapped_significand [3];
  logic        larger [2];
  logic        exponent_larger [2];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      logic [31:0] value;
      logic        special;
      logic        nan;
      logic        zero;
      value = component_data[32*k +: 32];
      special = value[30:23] == 8'hff;
      nan = special && value[22:0] != '0;
      zero = value[30:23] == 8'h00 || nan;
      mapped_sign[k] = value[31] && !nan;
      mapped_exponent[k] = zero ? 8'h00 : value[30:23];
      mapped_significand[k] = zero ? 24'h000000 : {1'b1, special ? 23'h000000 : value[22:0]};
    end
    // the shift needs only the exponents, the operand order needs the whole magnitude
    for (int d = 0; d < 2; d++) begin
      larger[d] = {mapped_exponent[d+1], mapped_significand[d+1]} >= {mapped_exponent[0], mapped_significand[0]};
      exponent_larger[d] = mapped_exponent[d+1] >= mapped_exponent[0];
    end
  end

  logic        s1_sign [2];
  logic        s1_subtract [2];
  logic [7:0]  s1_exponent [2];
  logic [7:0]  s1_shift [2];
  logic [23:0] s1_big [2];
  logic [23:0] s1_small [2];
  logic        s1_base_sign;
  logic [7:0]  s1_base_exponent;
  logic [23:0] s1_base_significand;
  logic        s1_bank;
  logic [7:0]  s1_addr;
  logic        s1_last;

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int d = 0; d < 2; d++) begin
        s1_sign[d] <= larger[d] ? mapped_sign[d+1] : !mapped_sign[0];
        s1_subtract[d] <= mapped_sign[d+1] == mapped_sign[0];
        s1_exponent[d] <= exponent_larger[d] ? mapped_exponent[d+1] : mapped_exponent[0];
        s1_shift[d] <= exponent_larger[d] ? mapped_exponent[d+1] - mapped_exponent[0] : mapped_exponent[0] - mapped_exponent[d+1];
        s1_big[d] <= larger[d] ? mapped_significand[d+1] : mapped_significand[0];
        s1_small[d] <= larger[d] ? mapped_significand[0] : mapped_significand[d+1];
      end
      s1_base_sign <= mapped_sign[0];
      s1_base_exponent <= mapped_exponent[0];
      s1_base_significand <= mapped_significand[0];
      s1_bank <= component_bank;
      s1_addr <= component_addr;
      s1_last <= component_last;
    end
  end

  // alignment and base rounding
  logic [26:0] extended [2];
  logic [26:0] aligned [2];
  logic        lost [2];
  logic [23:0] base;

  always_comb begin
    for (int d = 0; d < 2; d++) begin
      extended[d] = {s1_small[d], 3'b000};
      lost[d] = (extended[d] & ~(27'h7ffffff << s1_shift[d])) != '0;
      aligned[d] = (extended[d] >> s1_shift[d]) | {26'd0, lost[d]};
    end
    base = round_fp24(s1_base_sign, $signed({2'd0, s1_base_exponent}), s1_base_significand[23:7],
                      s1_base_significand[6], s1_base_significand[5:0] != '0);
  end

  logic        s2_sign [2];
  logic        s2_subtract [2];
  logic [7:0]  s2_exponent [2];
  logic [23:0] s2_big [2];
  logic [26:0] s2_aligned [2];
  logic [23:0] s2_base;
  logic        s2_bank;
  logic [7:0]  s2_addr;
  logic        s2_last;

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int d = 0; d < 2; d++) begin
        s2_sign[d] <= s1_sign[d];
        s2_subtract[d] <= s1_subtract[d];
        s2_exponent[d] <= s1_exponent[d];
        s2_big[d] <= s1_big[d];
        s2_aligned[d] <= aligned[d];
      end
      s2_base <= base;
      s2_bank <= s1_bank;
      s2_addr <= s1_addr;
      s2_last <= s1_last;
    end
  end

  // magnitude sum or difference
  logic [27:0] sum [2];

  always_comb begin
    for (int d = 0; d < 2; d++) begin
      if (s2_subtract[d])
        sum[d] = {1'b0, s2_big[d], 3'b000} - {1'b0, s2_aligned[d]};
      else
        sum[d] = {1'b0, s2_big[d], 3'b000} + {1'b0, s2_aligned[d]};
    end
  end

  logic        s3_sign [2];
  logic [7:0]  s3_exponent [2];
  logic [27:0] s3_sum [2];
  logic [23:0] s3_base;
  logic        s3_bank;
  logic [7:0]  s3_addr;
  logic        s3_last;

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int d = 0; d < 2; d++) begin
        s3_sign[d] <= s2_sign[d];
        s3_exponent[d] <= s2_exponent[d];
        s3_sum[d] <= sum[d];
      end
      s3_base <= s2_base;
      s3_bank <= s2_bank;
      s3_addr <= s2_addr;
      s3_last <= s2_last;
    end
  end

  // normalization to bit 27
  logic [5:0] zeros [2];

  always_comb begin
    for (int d = 0; d < 2; d++)
      zeros[d] = leading_zeros({s3_sum[d], 4'hf});
  end

  logic              s4_sign [2];
  logic              s4_zero [2];
  logic signed [9:0] s4_exponent [2];
  logic [27:0]       s4_normalized [2];
  logic [23:0]       s4_base;
  logic              s4_bank;
  logic [7:0]        s4_addr;
  logic              s4_last;

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int d = 0; d < 2; d++) begin
        s4_sign[d] <= s3_sign[d];
        s4_zero[d] <= s3_sum[d] == '0;
        s4_exponent[d] <= $signed({2'd0, s3_exponent[d]}) + 10'sd1 - $signed({4'd0, zeros[d]});
        s4_normalized[d] <= s3_sum[d] << zeros[d][4:0];
      end
      s4_base <= s3_base;
      s4_bank <= s3_bank;
      s4_addr <= s3_addr;
      s4_last <= s3_last;
    end
  end

  // rounding, an exact zero gives +0
  logic [23:0] delta [2];
  logic        cw_last;

  always_comb begin
    for (int d = 0; d < 2; d++) begin
      if (s4_zero[d])
        delta[d] = 24'h000000;
      else
        delta[d] = round_fp24(s4_sign[d], s4_exponent[d], s4_normalized[d][27:11],
                              s4_normalized[d][10], s4_normalized[d][9:0] != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      cw_data <= {delta[1], delta[0], s4_base};
      cw_bank <= s4_bank;
      cw_addr <= s4_addr;
      cw_last <= s4_last;
    end
  end

  // a triangle's coefficients have left the bank queues once cw_idle is seen after its last write
  logic [2:0] written;

  always_ff @(posedge clk) begin
    if (rst) begin
      written <= '0;
      coef_drained <= '0;
    end else begin
      written <= written + {2'd0, cw_valid && cw_ready && cw_last};
      if (cw_idle)
        coef_drained <= written;
    end
  end

endmodule
