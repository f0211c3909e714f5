module tsi_bary (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         sq_valid,
  output logic         sq_ready,
  input  logic         sq_retire,
  input  logic         sq_first,
  input  logic [12:0]  sq_qx,
  input  logic [12:0]  sq_qy,
  input  logic [3:0]   sq_mask,
  input  logic [15:0]  sq_id,
  input  logic [4:0]   sq_comp_m1,
  input  logic [7:0]   sq_coef_base,
  input  logic [24:0]  sq_rcp_y,
  input  logic [5:0]   sq_rcp_n,
  input  logic [199:0] sq_e1,
  input  logic [199:0] sq_e2,

  output logic         qw_valid,
  input  logic         qw_ready,
  output logic         qw_retire,
  output logic [63:0]  qw_desc,
  output logic [7:0]   qw_coef_base,
  output logic [4:0]   qw_comp_m1,
  output logic [95:0]  qw_w1,
  output logic [95:0]  qw_w2
);

  // pipeline control
  logic s1_valid;
  logic s1_retire;
  logic s1_last;
  logic s2_valid;
  logic s2_retire;
  logic s2_last;
  logic s3_valid;
  logic s3_retire;
  logic s3_last;
  logic advance;
  logic take;

  assign advance = !(s3_valid && qw_valid && !qw_ready);
  assign take = advance && sq_valid;

  // one-hot fragment pick
  // each quarter of an edge value has its own copy of the pick; the keep on
  // every block stops synthesis from merging the copies
  logic [3:0] pick1 [4];
  logic [3:0] pick2 [4];
  logic       pick_last;
  logic       pick_step;

  assign sq_ready = take && (sq_retire || pick_last);
  assign pick_step = take && !sq_retire;

  for (genvar quarter = 0; quarter < 4; quarter++) begin : picks
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        pick1[quarter] <= 4'b0001;
      end else if (pick_step) begin
        pick1[quarter] <= {pick1[quarter][2:0], pick1[quarter][3]};
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        pick2[quarter] <= 4'b0001;
      end else if (pick_step) begin
        pick2[quarter] <= {pick2[quarter][2:0], pick2[quarter][3]};
      end
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      pick_last <= 1'b0;
    end else if (pick_step) begin
      pick_last <= pick1[0][2];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else if (advance) begin
      s1_valid <= sq_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  logic pipe_clk;
  logic pipe_enable;

  assign pipe_enable = advance && (sq_valid || s1_valid || s2_valid);

  tsi_clock_gate pipe_gate (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // stage 1: fragment select and magnitude
  logic [49:0] e1_picked;
  logic [49:0] e2_picked;

  always_comb begin
    for (int bit_index = 0; bit_index < 50; bit_index++) begin
      e1_picked[bit_index] = 1'b0;
      e2_picked[bit_index] = 1'b0;
      for (int i = 0; i < 4; i++) begin
        e1_picked[bit_index] = e1_picked[bit_index] | (pick1[bit_index / 13][i] & sq_e1[50*i + bit_index]);
        e2_picked[bit_index] = e2_picked[bit_index] | (pick2[bit_index / 13][i] & sq_e2[50*i + bit_index]);
      end
    end
  end

  // negation flips every bit above the lowest one, so the magnitude takes a
  // prefix OR instead of an increment; edge values stay below 2^48
  // prefix ORs by group of 4 bits and block of 12
  // group 0 has nothing below it and no later group reads group 11. None of
  // these nets is kept, because abc then built some of them a second time,
  // a gate without a load, while their readers took another copy.
  logic [10:0] e1_group_any;
  logic [10:0] e2_group_any;
  logic [3:1]  e1_blocks_below;
  logic [3:1]  e2_blocks_below;
  logic [11:1] e1_groups_below;
  logic [11:1] e2_groups_below;

  always_comb begin
    for (int g = 0; g < 11; g++) begin
      e1_group_any[g] = |e1_picked[4*g +: 4];
      e2_group_any[g] = |e2_picked[4*g +: 4];
    end
    for (int block = 1; block < 4; block++) begin
      e1_blocks_below[block] = 1'b0;
      e2_blocks_below[block] = 1'b0;
      for (int g = 0; g < 11; g++) begin
        if (g < 3 * block) begin
          e1_blocks_below[block] = e1_blocks_below[block] | e1_group_any[g];
          e2_blocks_below[block] = e2_blocks_below[block] | e2_group_any[g];
        end
      end
    end
    for (int g = 1; g < 12; g++) begin
      e1_groups_below[g] = 1'b0;
      e2_groups_below[g] = 1'b0;
      if (g >= 3) begin
        e1_groups_below[g] = e1_blocks_below[g / 3];
        e2_groups_below[g] = e2_blocks_below[g / 3];
      end
      for (int h = 0; h < 11; h++) begin
        if (h >= 3 * (g / 3) && h < g) begin
          e1_groups_below[g] = e1_groups_below[g] | e1_group_any[h];
          e2_groups_below[g] = e2_groups_below[g] | e2_group_any[h];
        end
      end
    end
  end

  function automatic logic [47:0] magnitude(input logic sign, input logic [47:0] value,
                                            input logic [11:0] groups_below);
    logic [47:0] below;
    for (int i = 0; i < 48; i++) begin
      below[i] = groups_below[i / 4];
      for (int j = 4 * (i / 4); j < i; j++) begin
        below[i] = below[i] | value[j];
      end
    end
    return value ^ ({48{sign}} & below);
  endfunction

  logic [47:0] e1_magnitude;
  logic [47:0] e2_magnitude;

  assign e1_magnitude = magnitude(e1_picked[49], e1_picked[47:0], {e1_groups_below, 1'b0});
  assign e2_magnitude = magnitude(e2_picked[49], e2_picked[47:0], {e2_groups_below, 1'b0});

  // the normalization shifts by whole 16-bit blocks here, where the stage has
  // time to spare after the magnitude, and by the rest in stage 2; three
  // blocks mean a zero value
  function automatic logic [1:0] leading_blocks(input logic [47:0] value);
    if (|value[47:32]) return 2'd0;
    if (|value[31:16]) return 2'd1;
    if (|value[15:0]) return 2'd2;
    return 2'd3;
  endfunction

  function automatic logic [47:0] block_shift(input logic [47:0] value, input logic [1:0] blocks);
    case (blocks)
      2'd0: return value;
      2'd1: return {value[31:0], 16'd0};
      2'd2: return {value[15:0], 32'd0};
      default: return 48'd0;
    endcase
  endfunction

  logic [1:0] e1_blocks;
  logic [1:0] e2_blocks;

  assign e1_blocks = leading_blocks(e1_magnitude);
  assign e2_blocks = leading_blocks(e2_magnitude);

  logic [47:0] e1_shifted;
  logic [47:0] e2_shifted;

  assign e1_shifted = block_shift(e1_magnitude, e1_blocks);
  assign e2_shifted = block_shift(e2_magnitude, e2_blocks);

  logic [47:0] s1_magnitude1;
  logic [47:0] s1_magnitude2;
  logic [15:4] s1_high1;
  logic [15:4] s1_high2;
  logic [15:1] s1_low1;
  logic [15:1] s1_low2;
  logic [1:0]  s1_blocks1;
  logic [1:0]  s1_blocks2;
  logic        s1_sign1;
  logic        s1_sign2;
  logic [24:0] s1_rcp_y;
  logic [5:0]  s1_rcp_n;
  logic [4:0]  s1_comp_m1;

  always_ff @(posedge pipe_clk) begin
    s1_magnitude1 <= e1_shifted;
    s1_magnitude2 <= e2_shifted;
    s1_blocks1 <= e1_blocks;
    s1_blocks2 <= e2_blocks;
    s1_sign1 <= e1_picked[49];
    s1_sign2 <= e2_picked[49];
    s1_rcp_y <= sq_rcp_y;
    s1_rcp_n <= sq_rcp_n;
    s1_retire <= sq_retire;
    s1_last <= sq_retire || pick_last;
    s1_comp_m1 <= sq_comp_m1;
  end

  // the fine count reads copies of the top bits, one for its upper two
  // bits and one for its lower two, so that no bit drives the count and
  // every shifter position at once (34 sinks on one bit without copies, 33
  // with a single copy). The upper count bits do not depend on the low four
  // of the 16 bits, and no count bit on the lowest.
  (* keep *)
  always_ff @(posedge pipe_clk) begin
    s1_high1 <= e1_shifted[47:36];
    s1_high2 <= e2_shifted[47:36];
    s1_low1 <= e1_shifted[47:33];
    s1_low2 <= e2_shifted[47:33];
  end

  // quad fields wait here for the last fragment; only one quad's last
  // fragment can be between stage 1 and the output at a time
  logic        hold_first;
  logic [12:0] hold_qx;
  logic [12:0] hold_qy;
  logic [3:0]  hold_mask;
  logic [15:0] hold_id;
  logic [7:0]  hold_coef_base;

  always_ff @(posedge clk) begin
    if (sq_ready && !sq_retire) begin
      hold_first <= sq_first;
      hold_qx <= sq_qx;
      hold_qy <= sq_qy;
      hold_mask <= sq_mask;
      hold_id <= sq_id;
      hold_coef_base <= sq_coef_base;
    end
  end

  // stage 2: normalization to 18 bits, radix-4 recoding, exponent
  function automatic logic [3:0] leading_zeros(input logic [15:0] value);
    logic [3:0] count;
    count = 4'd15;
    for (int j = 0; j < 16; j++) begin
      if (value[j]) count = 4'(15 - j);
    end
    return count;
  endfunction

  function automatic logic [26:0] recode(input logic [17:0] value);
    logic [19:0] padded;
    logic [2:0]  triple;
    logic [26:0] digits;
    padded = {1'b0, value, 1'b0};
    for (int j = 0; j < 9; j++) begin
      triple = padded[2*j +: 3];
      digits[j] = triple[2] && !(triple[1] && triple[0]);
      digits[9+j] = triple[1] ^ triple[0];
      digits[18+j] = (triple[2] && !triple[1] && !triple[0]) || (!triple[2] && triple[1] && triple[0]);
    end
    return digits;
  endfunction

  logic [3:0]  fine1;
  logic [3:0]  fine2;
  logic [5:0]  zeros1;
  logic [5:0]  zeros2;
  logic        zero1;
  logic        zero2;
  logic [17:0] normalized1;
  logic [17:0] normalized2;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] fine1_high;
  logic [3:0] fine1_low;
  logic [3:0] fine2_high;
  logic [3:0] fine2_low;
  /* verilator lint_on UNUSEDSIGNAL */

  assign fine1_high = leading_zeros({s1_high1, 4'd0});
  assign fine1_low = leading_zeros({s1_low1, 1'b0});
  assign fine2_high = leading_zeros({s1_high2, 4'd0});
  assign fine2_low = leading_zeros({s1_low2, 1'b0});
  assign fine1 = {fine1_high[3:2], fine1_low[1:0]};
  assign fine2 = {fine2_high[3:2], fine2_low[1:0]};
  assign zeros1 = {s1_blocks1, fine1};
  assign zeros2 = {s1_blocks2, fine2};
  assign zero1 = s1_blocks1 == 2'd3;
  assign zero2 = s1_blocks2 == 2'd3;
  assign normalized1 = 18'((s1_magnitude1 << fine1) >> 30);
  assign normalized2 = 18'((s1_magnitude2 << fine2) >> 30);

  logic [1:0][24:0] s2_rcp_y1;
  logic [1:0][24:0] s2_rcp_y2;
  logic [26:0] s2_digits1;
  logic [26:0] s2_digits2;
  logic [6:0]  s2_exponent1;
  logic [6:0]  s2_exponent2;
  logic        s2_sign1;
  logic        s2_sign2;
  logic [4:0]  s2_comp_m1;

  always_ff @(posedge pipe_clk) begin
    s2_exponent1 <= zero1 ? 7'd0 : 7'd109 - {1'b0, zeros1} - {1'b0, s1_rcp_n};
    s2_exponent2 <= zero2 ? 7'd0 : 7'd109 - {1'b0, zeros2} - {1'b0, s1_rcp_n};
    s2_sign1 <= s1_sign1 && !zero1;
    s2_sign2 <= s1_sign2 && !zero2;
    s2_retire <= s1_retire;
    s2_last <= s1_last;
    s2_comp_m1 <= s1_comp_m1;
  end

  // two copies of Y for each product, one for digits 0 to 4 and one for the
  // rest, and two copies of the digits, one for each half of every row
  // a zero edge value clears its Y, so that the product and then the weight
  // come out as +0 with the exponent and sign cleared here
  logic [26:0] s2_upper1;
  logic [26:0] s2_upper2;

  for (genvar c = 0; c < 2; c++) begin : rcp_copy
    (* keep *)
    always_ff @(posedge pipe_clk) begin
      s2_rcp_y1[c] <= zero1 ? 25'd0 : s1_rcp_y;
    end

    (* keep *)
    always_ff @(posedge pipe_clk) begin
      s2_rcp_y2[c] <= zero2 ? 25'd0 : s1_rcp_y;
    end
  end

  (* keep *)
  always_ff @(posedge pipe_clk) begin
    s2_digits1 <= recode(normalized1);
  end

  (* keep *)
  always_ff @(posedge pipe_clk) begin
    s2_digits2 <= recode(normalized2);
  end

  (* keep *)
  always_ff @(posedge pipe_clk) begin
    s2_upper1 <= recode(normalized1);
  end

  (* keep *)
  always_ff @(posedge pipe_clk) begin
    s2_upper2 <= recode(normalized2);
  end

  // stage 3: partial products and carry-save reduction of 18 x 25 bits
  // digit 9 of the normalized value is always +1, so its row is Y << 18;
  // every signed row r is added as {~s, r} and the constant removes the
  // excess 2^(26+2j) of each row
  // returns {carry, sum}
  function automatic logic [85:0] reduce(input logic [26:0] digits, input logic [26:0] digits_upper,
                                         input logic [1:0][24:0] y_halves);
    logic [42:0] rows [11];
    logic [42:0] level1 [8];
    logic [42:0] level2 [6];
    logic [42:0] level3 [4];
    logic [42:0] level4 [3];
    logic [12:0] multiple_lower;
    logic [12:0] multiple_upper;
    logic [42:0] excess;
    logic [24:0] y;

    excess = '0;
    for (int j = 0; j < 9; j++) begin
      y = y_halves[j / 5];
      multiple_lower = ({13{digits[9+j]}} & y[12:0]) | ({13{digits[18+j]}} & {y[11:0], 1'b0});
      multiple_upper = ({13{digits_upper[9+j]}} & {1'b0, y[24:13]}) | ({13{digits_upper[18+j]}} & y[24:12]);
      rows[j] = '0;
      rows[j][2*j +: 13] = digits[j] ? ~multiple_lower : multiple_lower;
      rows[j][2*j+13 +: 14] = {!digits_upper[j], digits_upper[j] ? ~multiple_upper : multiple_upper};
      excess = excess + (43'd1 << (26 + 2 * j));
    end
    rows[9] = 43'(y_halves[1]) << 18;
    rows[10] = -excess;
    for (int j = 0; j < 9; j++) begin
      rows[j+1][2*j] = digits_upper[j];
    end

    for (int t = 0; t < 3; t++) begin
      level1[2*t] = rows[3*t] ^ rows[3*t+1] ^ rows[3*t+2];
      level1[2*t+1] = ((rows[3*t] & rows[3*t+1]) | (rows[3*t] & rows[3*t+2]) | (rows[3*t+1] & rows[3*t+2])) << 1;
    end
    level1[6] = rows[9];
    level1[7] = rows[10];

    for (int t = 0; t < 2; t++) begin
      level2[2*t] = level1[3*t] ^ level1[3*t+1] ^ level1[3*t+2];
      level2[2*t+1] = ((level1[3*t] & level1[3*t+1]) | (level1[3*t] & level1[3*t+2]) | (level1[3*t+1] & level1[3*t+2])) << 1;
    end
    level2[4] = level1[6];
    level2[5] = level1[7];

    for (int t = 0; t < 2; t++) begin
      level3[2*t] = level2[3*t] ^ level2[3*t+1] ^ level2[3*t+2];
      level3[2*t+1] = ((level2[3*t] & level2[3*t+1]) | (level2[3*t] & level2[3*t+2]) | (level2[3*t+1] & level2[3*t+2])) << 1;
    end

    level4[0] = level3[0] ^ level3[1] ^ level3[2];
    level4[1] = ((level3[0] & level3[1]) | (level3[0] & level3[2]) | (level3[1] & level3[2])) << 1;
    level4[2] = level3[3];

    return {((level4[0] & level4[1]) | (level4[0] & level4[2]) | (level4[1] & level4[2])) << 1,
            level4[0] ^ level4[1] ^ level4[2]};
  endfunction

  logic [42:0] product_sum1;
  logic [42:0] product_carry1;
  logic [42:0] product_sum2;
  logic [42:0] product_carry2;

  assign {product_carry1, product_sum1} = reduce(s2_digits1, s2_upper1, s2_rcp_y1);
  assign {product_carry2, product_sum2} = reduce(s2_digits2, s2_upper2, s2_rcp_y2);

  // half an ulp is added here for both positions of the leading one, and
  // the first carry level of each final add is formed, so that stage 4
  // starts from half sums and generates over spans of two bits
  // returns {tie pattern, generate, half}
  function automatic logic [110:0] add_half(input logic [42:0] sum, input logic [42:0] carry,
                                            input int position);
    logic [42:0] unit;
    logic [42:0] rounded_sum;
    logic [42:0] rounded_carry;
    logic [42:0] half;
    logic [42:0] generate_bits;
    logic [24:0] pattern;

    unit = 43'd1 << position;
    rounded_sum = sum ^ carry ^ unit;
    rounded_carry = ((sum & carry) | ((sum | carry) & unit)) << 1;
    half = rounded_sum ^ rounded_carry;
    generate_bits = rounded_sum & rounded_carry;

    // the pattern is all ones exactly when the sum is zero up to the
    // rounding position
    pattern = ~(half[24:0] ^ {rounded_sum[23:0] | rounded_carry[23:0], 1'b0});
    for (int i = 0; i < 25; i++) begin
      if (i > position) pattern[i] = 1'b1;
    end
    return {pattern, generate_bits | (half & (generate_bits << 1)), half};
  endfunction

  // Only the bits that the rounding can see are registered. The generate bits below 6 are always
  // zero, so no carry leaves the half bits below 7, bit 42 of the generate is never read, and bit 24
  // of the lower pattern lies above its rounding position and is always set.
  logic [42:7] s3_low_half1;
  logic [41:6] s3_low_generate1;
  logic [42:7] s3_high_half1;
  logic [41:6] s3_high_generate1;
  logic [42:7] s3_low_half2;
  logic [41:6] s3_low_generate2;
  logic [42:7] s3_high_half2;
  logic [41:6] s3_high_generate2;
  logic [23:0] s3_low_zero1;
  logic [24:0] s3_high_zero1;
  logic [23:0] s3_low_zero2;
  logic [24:0] s3_high_zero2;
  logic [20:0] s3_raised1;
  logic [20:0] s3_raised2;
  logic        s3_sign1;
  logic        s3_sign2;
  logic [4:0]  s3_comp_m1;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [110:0] low1;
  logic [110:0] high1;
  logic [110:0] low2;
  logic [110:0] high2;
  /* verilator lint_on UNUSEDSIGNAL */

  assign low1 = add_half(product_sum1, product_carry1, 23);
  assign high1 = add_half(product_sum1, product_carry1, 24);
  assign low2 = add_half(product_sum2, product_carry2, 23);
  assign high2 = add_half(product_sum2, product_carry2, 24);

  always_ff @(posedge pipe_clk) begin
    s3_low_half1 <= low1[42:7];
    s3_low_generate1 <= low1[84:49];
    s3_low_zero1 <= low1[109:86];
    s3_high_half1 <= high1[42:7];
    s3_high_generate1 <= high1[84:49];
    s3_high_zero1 <= high1[110:86];
    s3_low_half2 <= low2[42:7];
    s3_low_generate2 <= low2[84:49];
    s3_low_zero2 <= low2[109:86];
    s3_high_half2 <= high2[42:7];
    s3_high_generate2 <= high2[84:49];
    s3_high_zero2 <= high2[110:86];
    s3_raised1 <= {s2_exponent1 + 7'd2, s2_exponent1 + 7'd1, s2_exponent1};
    s3_raised2 <= {s2_exponent2 + 7'd2, s2_exponent2 + 7'd1, s2_exponent2};
    s3_sign1 <= s2_sign1;
    s3_sign2 <= s2_sign2;
    s3_retire <= s2_retire;
    s3_last <= s2_last;
    s3_comp_m1 <= s2_comp_m1;
  end

  // stage 4: final add with rounding to 17 bits, nearest even
  // one adder for each position of the leading one; bits 42:41 of the lower
  // sum are set exactly when the higher position applies, and a tie clears
  // the last bit
  function automatic logic [42:0] carry_add(input logic [42:0] half,
                                            input logic [42:0] pair_generate);
    logic [42:0] generate_bits;
    logic [42:0] propagate;
    generate_bits = pair_generate;
    propagate = half & {half[41:0], 1'b0};
    for (int span = 2; span < 43; span = span * 2) begin
      for (int i = 42; i >= span; i--) begin
        generate_bits[i] = generate_bits[i] | (propagate[i] & generate_bits[i-span]);
        propagate[i] = propagate[i] & propagate[i-span];
      end
    end
    return half ^ {generate_bits[41:0], 1'b0};
  endfunction

  function automatic logic [23:0] round_weight(input logic [42:0] low_half,
                                               input logic [42:0] low_generate,
                                               input logic [24:0] low_zero,
                                               input logic [42:0] high_half,
                                               input logic [42:0] high_generate,
                                               input logic [24:0] high_zero,
                                               input logic [20:0] raised, input logic sign);
    logic [1:0]  low_top;
    logic [15:0] low_fraction;
    logic        high_top;
    logic [15:0] high_fraction;
    logic        tie_low;
    logic        tie_high;
    logic        upper;
    logic [15:0] fraction;
    logic [6:0]  exponent;

    low_top = 2'(carry_add(low_half, low_generate) >> 41);
    low_fraction = 16'(carry_add(low_half, low_generate) >> 24);
    high_top = 1'(carry_add(high_half, high_generate) >> 42);
    high_fraction = 16'(carry_add(high_half, high_generate) >> 25);
    tie_low = &low_zero;
    tie_high = &high_zero;

    upper = |low_top;
    if (upper) begin
      fraction = {high_fraction[15:1], high_fraction[0] && !tie_high};
      exponent = high_top ? raised[20:14] : raised[13:7];
    end else begin
      fraction = {low_fraction[15:1], low_fraction[0] && !tie_low};
      exponent = raised[6:0];
    end
    return {sign, exponent, fraction};
  endfunction

  logic [23:0] weight1;
  logic [23:0] weight2;

  assign weight1 = round_weight({s3_low_half1, 7'd0}, {1'b0, s3_low_generate1, 6'd0}, {1'b1, s3_low_zero1},
                                {s3_high_half1, 7'd0}, {1'b0, s3_high_generate1, 6'd0}, s3_high_zero1,
                                s3_raised1, s3_sign1);
  assign weight2 = round_weight({s3_low_half2, 7'd0}, {1'b0, s3_low_generate2, 6'd0}, {1'b1, s3_low_zero2},
                                {s3_high_half2, 7'd0}, {1'b0, s3_high_generate2, 6'd0}, s3_high_zero2,
                                s3_raised2, s3_sign2);

  // quad assembly; weights shift in from the top, fragment 0 ends at the bottom
  logic s4_weight_clk;
  logic s4_quad_clk;
  logic write_weight;
  logic write_quad;
  logic [95:0] s4_w1;
  logic [95:0] s4_w2;
  logic [51:0] qw_fields;

  assign write_weight = advance && s3_valid && !s3_retire;
  assign write_quad = advance && s3_valid && s3_last;

  tsi_clock_gate weight_gate (
    .clk         (clk),
    .enable      (write_weight),
    .test_enable (scan_en),
    .gated_clk   (s4_weight_clk)
  );

  tsi_clock_gate quad_gate (
    .clk         (clk),
    .enable      (write_quad),
    .test_enable (scan_en),
    .gated_clk   (s4_quad_clk)
  );

  always_ff @(posedge s4_weight_clk) begin
    s4_w1 <= {weight1, s4_w1[95:24]};
    s4_w2 <= {weight2, s4_w2[95:24]};
  end

  always_ff @(posedge s4_quad_clk) begin
    qw_retire <= s3_retire;
    qw_comp_m1 <= s3_comp_m1;
    qw_coef_base <= hold_coef_base;
    qw_fields <= {hold_first, s3_comp_m1, hold_id, hold_mask, hold_qy, hold_qx};
  end

  assign qw_desc = {12'h000, qw_fields};

  always_ff @(posedge clk) begin
    if (rst) begin
      qw_valid <= 1'b0;
    end else if (write_quad) begin
      qw_valid <= 1'b1;
    end else if (qw_ready) begin
      qw_valid <= 1'b0;
    end
  end

  assign qw_w1 = s4_w1;
  assign qw_w2 = s4_w2;

endmodule
