`timescale 1ns / 1ps

module tsi_lane_tb;

  localparam int LATENCY = 8;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        in_valid = 1'b0;
  logic [71:0] coef_even = '0;
  logic [71:0] coef_odd = '0;
  logic        coef_sel = 1'b0;
  logic [47:0] wpair_a = '0;
  logic [47:0] wpair_b = '0;
  logic        wpair_sel = 1'b0;
  logic        out_valid;
  logic [23:0] out_result;

  tsi_lane dut (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (in_valid),
    .coef_even  (coef_even),
    .coef_odd   (coef_odd),
    .coef_sel   (coef_sel),
    .wpair_a    (wpair_a),
    .wpair_b    (wpair_b),
    .wpair_sel  (wpair_sel),
    .out_valid  (out_valid),
    .out_result (out_result)
  );

  always #5 clk = ~clk;

  // xorshift64*, so that a seed reproduces a run on any simulator

  logic [63:0] random_state = 64'h9e3779b97f4a7c15;

  function automatic logic [63:0] random64();
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    return random_state * 64'h2545f4914f6cdd1d;
  endfunction

  function automatic int below(input int limit);
    return int'(random64() % 64'(limit));
  endfunction

  function automatic int between(input int low, input int high);
    return low + below(high - low + 1);
  endfunction

  // FP24 helpers

  function automatic logic [23:0] fp24(input logic sign, input int exponent,
                                       input logic [15:0] fraction);
    return {sign, 7'(exponent), fraction};
  endfunction

  function automatic int exponent_of(input logic [23:0] value);
    return int'(value[22:16]);
  endfunction

  function automatic logic [23:0] random_fp24(input int exponent);
    return fp24(random64() % 2 == 1, exponent, 16'(random64()));
  endfunction

  function automatic int clamp(input int value, input int low, input int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  // the top bit of a nonzero base weighs 2^(e - 63); that of a product
  // 2^(ew + ed - 126) or one place higher
  function automatic logic [23:0] base_at(input int top);
    return random_fp24(clamp(top + 63, 1, 127));
  endfunction

  function automatic void product_at(input int top, output logic [23:0] w, output logic [23:0] d);
    int sum;
    int we;
    sum = clamp(top + 126, 2, 254);
    we = between(clamp(sum - 127, 1, 127), clamp(sum - 1, 1, 127));
    w = random_fp24(we);
    d = random_fp24(sum - we);
  endfunction

  // exact reference: every term as an integer in units of 2^-160

  function automatic logic signed [335:0] exact_term(input logic [23:0] a, input logic [23:0] b);
    logic signed [335:0] magnitude;
    logic [33:0] significand;
    if (a[22:16] == 7'd0 || b[22:16] == 7'd0)
      return '0;
    significand = {1'b1, a[15:0]} * {1'b1, b[15:0]};
    magnitude = 336'(significand) << (int'(a[22:16]) + int'(b[22:16]) + 2);
    return (a[23] ^ b[23]) ? -magnitude : magnitude;
  endfunction

  localparam logic [23:0] ONE = 24'h3f0000;

  function automatic logic [23:0] exact_sum(input logic [23:0] base, input logic [23:0] d1,
                                            input logic [23:0] d2, input logic [23:0] w1,
                                            input logic [23:0] w2);
    logic signed [335:0] total;
    logic [335:0] magnitude;
    logic negative;
    int lead;
    logic [16:0] significand;
    logic round_bit;
    logic sticky;
    int exponent;

    total = exact_term(base, ONE) + exact_term(w1, d1) + exact_term(w2, d2);
    if (total == 0)
      return 24'h000000;
    negative = total < 0;
    magnitude = negative ? 336'(-total) : 336'(total);
    lead = 335;
    while (!magnitude[lead])
      lead--;

    if (lead >= 17) begin
      significand = 17'(magnitude >> (lead - 16));
      round_bit = magnitude[lead - 17];
      sticky = (magnitude << (336 - (lead - 17))) != 0;
    end else begin
      significand = 17'(magnitude << (16 - lead));
      round_bit = 1'b0;
      sticky = 1'b0;
    end

    if (round_bit && (sticky || significand[0])) begin
      if (significand == 17'h1ffff) begin
        significand = 17'h10000;
        lead++;
      end else begin
        significand++;
      end
    end

    exponent = lead - 160 + 63;
    if (exponent >= 128)
      return {negative, 23'h7fffff};
    if (exponent <= 0)
      return {negative, 23'h000000};
    return {negative, 7'(exponent), significand[15:0]};
  endfunction

  // result classes, to show that the stimulus reaches them

  int class_zero = 0;
  int class_flush = 0;
  int class_saturate = 0;
  int class_tie = 0;
  int class_cancel = 0;

  function automatic void classify(input logic [23:0] base, input logic [23:0] d1,
                                   input logic [23:0] d2, input logic [23:0] w1,
                                   input logic [23:0] w2, input logic [23:0] result);
    logic signed [335:0] total;
    logic [335:0] magnitude;
    logic [335:0] largest;
    logic [335:0] term;
    int lead;
    int top;

    total = exact_term(base, ONE) + exact_term(w1, d1) + exact_term(w2, d2);
    if (total == 0) begin
      class_zero++;
      return;
    end
    if (result[22:0] == 23'd0)
      class_flush++;
    if (result[22:0] == 23'h7fffff)
      class_saturate++;
    magnitude = total < 0 ? 336'(-total) : 336'(total);
    lead = 335;
    while (!magnitude[lead])
      lead--;
    if (lead >= 17 && magnitude[lead - 17] && (magnitude << (336 - (lead - 17))) == 0)
      class_tie++;

    // cancellation of 30 bits or more against the largest term
    largest = '0;
    term = 336'(exact_term(base, ONE));
    largest = term[335] ? -term : term;
    term = 336'(exact_term(w1, d1));
    term = term[335] ? -term : term;
    if (term > largest)
      largest = term;
    term = 336'(exact_term(w2, d2));
    term = term[335] ? -term : term;
    if (term > largest)
      largest = term;
    top = 335;
    while (!largest[top])
      top--;
    if (top - lead >= 30)
      class_cancel++;
  endfunction

  // stimulus
  //
  // a vector is {d2, d1, base} and {w2, w1}

  typedef struct packed {
    logic [23:0] base;
    logic [23:0] d1;
    logic [23:0] d2;
    logic [23:0] w1;
    logic [23:0] w2;
  } operands_t;

  function automatic logic [23:0] negate(input logic [23:0] value);
    return {~value[23], value[22:0]};
  endfunction

  function automatic logic [23:0] nudge(input logic [23:0] value);
    int step;
    step = between(1, 3);
    if (random64() % 2 == 1)
      return {value[23:16], value[15:0] + 16'(step)};
    return {value[23:16], value[15:0] - 16'(step)};
  endfunction

  // product k (1 or 2) of a vector
  function automatic void set_product(inout operands_t v, input int k, input logic [23:0] w,
                                      input logic [23:0] d);
    if (k == 1) begin
      v.w1 = w;
      v.d1 = d;
    end else begin
      v.w2 = w;
      v.d2 = d;
    end
  endfunction

  function automatic void place_term(inout operands_t v, input int k, input int top);
    logic [23:0] w;
    logic [23:0] d;
    if (k == 0) begin
      v.base = base_at(top);
    end else begin
      product_at(top, w, d);
      set_product(v, k, w, d);
    end
  endfunction

  // term k set to exactly minus the sum of the other two, rounded once
  function automatic void cancel_term(inout operands_t v, input int k);
    logic [23:0] rest;
    logic [23:0] w;
    int we;
    int de;
    if (k == 0)
      rest = exact_sum(24'd0, v.d1, v.d2, v.w1, v.w2);
    else if (k == 1)
      rest = exact_sum(v.base, 24'd0, v.d2, 24'd0, v.w2);
    else
      rest = exact_sum(v.base, v.d1, 24'd0, v.w1, 24'd0);
    if (k == 0) begin
      v.base = negate(rest);
    end else begin
      // a power of two weight keeps the product exact
      we = between(1, 127);
      de = exponent_of(rest) - (we - 63);
      if (de < 1 || de > 127) begin
        we = 63;
        de = exponent_of(rest);
      end
      w = fp24(random64() % 2 == 1, we, 16'd0);
      set_product(v, k, w, fp24(~rest[23] ^ w[23], de, rest[15:0]));
    end
  endfunction

  function automatic operands_t random_vector();
    operands_t v;
    operands_t saved;
    int mode;
    int first;
    int second;
    int third;
    int top;
    logic [23:0] w;

    v = operands_t'({random64(), random64()});
    mode = below(12);

    case (mode)
      // uniform fields, zeros 1 in 128
      0: ;

      // all three tops within a few bits
      1, 2: begin
        top = between(-60, 62);
        v.base = base_at(top + between(-2, 2));
        place_term(v, 1, top + between(-3, 2));
        place_term(v, 2, top + between(-3, 2));
      end

      // two terms cancel exactly, the third anywhere below or just above
      3, 4: begin
        first = below(3);
        second = (first + 1 + below(2)) % 3;
        third = 3 - first - second;
        top = between(-60, 60);
        place_term(v, first, top);
        place_term(v, third, top + between(-160, 4));
        saved = v;
        v = zero_term(v, third);
        v = zero_term(v, second);
        cancel_term(v, second);
        v = copy_term(v, saved, third);
        if (mode == 4) begin
          if (second == 0)
            v.base = nudge(v.base);
          else if (second == 1)
            v.d1 = nudge(v.d1);
          else
            v.d2 = nudge(v.d2);
        end
      end

      // three terms cancel to their rounding error
      5, 6: begin
        top = between(-55, 55);
        v.base = base_at(top + between(-3, 3));
        place_term(v, 1, top + between(-3, 3));
        place_term(v, 2, top + between(-3, 3));
        first = below(3);
        cancel_term(v, first);
        if (mode == 6) begin
          if (first == 0)
            v.base = nudge(v.base);
          else if (first == 1)
            v.d1 = nudge(v.d1);
          else
            v.d2 = nudge(v.d2);
        end
      end

      // a short product above two small terms of random sign, so that ties
      // are decided by the sign of what lies below
      7: begin
        top = between(-40, 60);
        w = fp24(random64() % 2 == 1, between(1, 127), {3'(random64()), 13'd0});
        v.w1 = w;
        v.d1 = random_fp24(clamp(top + 126 - exponent_of(w), 1, 127));
        v.base = base_at(top - between(15, 120));
        place_term(v, 2, top - between(15, 120));
        if (below(4) == 0)
          cancel_term(v, 2);
      end

      // extreme exponents
      8: begin
        v.base[22:16] = 7'(extreme());
        v.d1[22:16] = 7'(extreme());
        v.d2[22:16] = 7'(extreme());
        v.w1[22:16] = 7'(extreme());
        v.w2[22:16] = 7'(extreme());
      end

      // close to the saturation and flush limits
      9: begin
        if (random64() % 2 == 1) begin
          v.base = fp24(random64() % 2 == 1, 127, below(2) == 0 ? 16'hffff : 16'(random64()));
          place_term(v, 1, 64 - between(10, 40));
          place_term(v, 2, 64 - between(10, 80));
        end else begin
          v.base = fp24(random64() % 2 == 1, between(1, 2), below(2) == 0 ? 16'h0000 : 16'(random64()));
          place_term(v, 1, -62 - between(1, 30));
          place_term(v, 2, -62 - between(1, 60));
        end
      end

      // products alone near the limits
      10: begin
        v.base[22:16] = 7'(below(2) == 0 ? 0 : between(1, 127));
        top = below(2) == 0 ? between(60, 66) : between(-66, -60);
        place_term(v, 1, top);
        place_term(v, 2, top - between(0, 40));
      end

      // zero operands
      default: begin
        top = between(-60, 60);
        v.base = base_at(top + between(-40, 2));
        place_term(v, 1, top + between(-40, 2));
        place_term(v, 2, top + between(-40, 2));
      end
    endcase

    // zero exponents on a few operands, whatever the mode
    if (below(8) == 0) begin
      for (int i = 0; i < 5; i++)
        if (below(3) == 0)
          v[24*i+16 +: 7] = 7'd0;
    end
    return v;
  endfunction

  function automatic int extreme();
    int pick;
    pick = below(10);
    if (pick < 4)
      return between(1, 4);
    if (pick < 8)
      return between(124, 127);
    if (pick < 9)
      return between(61, 65);
    return 0;
  endfunction

  function automatic operands_t zero_term(input operands_t v, input int k);
    if (k == 0)
      v.base = 24'd0;
    else if (k == 1)
      v.w1 = 24'd0;
    else
      v.w2 = 24'd0;
    return v;
  endfunction

  function automatic operands_t copy_term(input operands_t v, input operands_t from, input int k);
    if (k == 0) begin
      v.base = from.base;
    end else if (k == 1) begin
      v.w1 = from.w1;
      v.d1 = from.d1;
    end else begin
      v.w2 = from.w2;
      v.d2 = from.d2;
    end
    return v;
  endfunction

  // scoreboard

  typedef struct packed {
    logic valid;
    logic [23:0] result;
    logic [23:0] model;
    operands_t operands;
  } expect_t;

  expect_t line [LATENCY];

  int passed = 0;
  int failed = 0;
  int model_differs = 0;
  int vectors = 0;
  int reported = 0;

  task automatic report(input string what, input expect_t e);
    failed++;
    if (reported < 20) begin
      reported++;
      $display("FAIL %s: base %06h d1 %06h d2 %06h w1 %06h w2 %06h expected %06h got %06h valid %0d",
               what, e.operands.base, e.operands.d1, e.operands.d2, e.operands.w1, e.operands.w2,
               e.result, out_result, out_valid);
    end
  endtask

  task automatic check_output();
    expect_t e;
    e = line[LATENCY-1];
    if (out_valid !== e.valid) begin
      report("valid", e);
    end else if (e.valid) begin
      if (out_result === e.result)
        passed++;
      else
        report("result", e);
    end
  endtask

  // drive one cycle at the falling edge: check what the last rising edge
  // produced, then present the next inputs
  task automatic cycle(input logic valid, input operands_t v, input logic reset);
    expect_t e;
    logic [71:0] selected_coef;
    logic [47:0] selected_weights;

    @(negedge clk);
    check_output();

    selected_coef = {v.d2, v.d1, v.base};
    selected_weights = {v.w2, v.w1};
    coef_sel = random64() % 2 == 1;
    wpair_sel = random64() % 2 == 1;
    coef_even = coef_sel ? 72'({random64(), random64()}) : selected_coef;
    coef_odd = coef_sel ? selected_coef : 72'({random64(), random64()});
    wpair_a = wpair_sel ? 48'(random64()) : selected_weights;
    wpair_b = wpair_sel ? selected_weights : 48'(random64());
    in_valid = valid;
    rst = reset;

    e.valid = valid && !reset;
    e.operands = v;
    e.result = exact_sum(v.base, v.d1, v.d2, v.w1, v.w2);
    e.model = tsi_model_pkg::fused_sum(v.base, v.d1, v.d2, v.w1, v.w2);
    if (valid && e.model !== e.result) begin
      model_differs++;
      failed++;
      if (reported < 20) begin
        reported++;
        $display("FAIL model: base %06h d1 %06h d2 %06h w1 %06h w2 %06h reference %06h model %06h",
                 v.base, v.d1, v.d2, v.w1, v.w2, e.result, e.model);
      end
    end
    if (valid) begin
      vectors++;
      classify(v.base, v.d1, v.d2, v.w1, v.w2, e.result);
    end

    for (int i = LATENCY - 1; i > 0; i--)
      line[i] = reset ? '0 : line[i-1];
    line[0] = e;
    if (reset)
      line[0].valid = 1'b0;
  endtask

  task automatic directed(input logic [23:0] base, input logic [23:0] d1, input logic [23:0] d2,
                          input logic [23:0] w1, input logic [23:0] w2, input logic [23:0] result);
    operands_t v;
    v = '{base: base, d1: d1, d2: d2, w1: w1, w2: w2};
    if (exact_sum(base, d1, d2, w1, w2) !== result) begin
      failed++;
      $display("FAIL reference: base %06h d1 %06h d2 %06h w1 %06h w2 %06h reference %06h, should be %06h",
               base, d1, d2, w1, w2, exact_sum(base, d1, d2, w1, w2), result);
    end
    cycle(1'b1, v, 1'b0);
  endtask

  // a pair cancels exactly and the third term sweeps from above to far below
  task automatic sweep();
    operands_t v;
    int third;
    int second;
    for (int first = 0; first < 3; first++) begin
      for (int offset = -150; offset <= 4; offset++) begin
        for (int repeat_count = 0; repeat_count < 4; repeat_count++) begin
          second = (first + 1) % 3;
          third = 3 - first - second;
          v = operands_t'({random64(), random64()});
          place_term(v, first, 0);
          v = zero_term(v, third);
          v = zero_term(v, second);
          cancel_term(v, second);
          place_term(v, third, offset);
          cycle(1'b1, v, 1'b0);
        end
      end
    end
  endtask

  // x is a product one unit of its last place away from a rounding midpoint,
  // and y and z together, g bits below its top, are worth more than that unit
  // once g is 34 or less. An exact pair only for gaps above 34 would round
  // these the wrong way.
  localparam logic [5:0][33:0] MIDPOINT_FACTORS = {
    17'h1bb3b, 17'h19a0d, 17'h19df1, 17'h14cef, 17'h1a0d7, 17'h1ad19,
    17'h1997b, 17'h15db3, 17'h15475, 17'h1dbdd, 17'h1af21, 17'h194e1
  };

  task automatic gap_boundary();
    operands_t v;
    logic [33:0] factors;
    logic above;
    int lead;
    for (int f = 0; f < 6; f++) begin
      factors = MIDPOINT_FACTORS[f];
      // entries 5 to 3, listed first, sit just below a midpoint and entries
      // 2 to 0 just above
      above = f < 3;
      for (int gap = 28; gap <= 38; gap++) begin
        for (int variant = 0; variant < 8; variant++) begin
          v = '0;
          lead = between(-20, 20);
          v.w1 = fp24(variant[0], 70, factors[15:0]);
          v.d1 = fp24(1'b0, lead + 125 - 70, factors[32:17]);
          v.base = fp24(variant[0] ^ above, lead - gap + 63, variant[1] ? 16'hc000 : 16'h8000);
          v.w2 = fp24(variant[0] ^ above, 63, variant[1] ? 16'h4000 : 16'h8000);
          v.d2 = fp24(1'b0, lead - gap - (variant[1] ? 1 : 0) + 63, 16'h0000);
          // the large product may be either one
          if (variant[2]) begin
            v = operands_t'({v.base, v.d2, v.d1, v.w2, v.w1});
          end
          cycle(1'b1, v, 1'b0);
        end
      end
    end
  endtask

  // base and a product of equal scale cancel to an odd 18-bit number whose
  // last bit is the round bit, so the result is a tie unless a single bit of
  // z, just below the window, breaks it
  localparam logic [3:0][50:0] TIE_FACTORS = {
    17'h1e79f, 17'h1ee69, 17'h1d6e0,
    17'h1e757, 17'h1613b, 17'h15039,
    17'h15e8b, 17'h1f397, 17'h1560d,
    17'h1e4a7, 17'h19b57, 17'h18560
  };

  task automatic window_bottom();
    operands_t v;
    logic [50:0] factors;
    int scale;
    for (int f = 0; f < 4; f++) begin
      factors = TIE_FACTORS[f];
      for (int gap = 96; gap <= 106; gap++) begin
        for (int variant = 0; variant < 8; variant++) begin
          scale = between(171, 187);
          v.base = fp24(variant[0], scale - 62, factors[15:0]);
          v.w1 = fp24(~variant[0], 60, factors[49:34]);
          v.d1 = fp24(1'b0, scale - 60, factors[32:17]);
          v.w2 = fp24(variant[1], 63, 16'h0000);
          v.d2 = fp24(1'b0, scale - gap - 63, 16'h0000);
          if (variant[2]) begin
            v = operands_t'({v.base, v.d2, v.d1, v.w2, v.w1});
          end
          cycle(1'b1, v, 1'b0);
        end
      end
    end
  endtask

  initial begin
    longint seed;
    int count;
    int gap_percent;
    operands_t v;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("vectors=%d", count))
      count = 100000;
    random_state = random_state ^ 64'(seed) * 64'h9e3779b97f4a7c15;
    for (int i = 0; i < LATENCY; i++)
      line[i] = '0;

    for (int i = 0; i < 4; i++)
      cycle(1'b0, '0, 1'b1);

    // cancellation below a fixed window (base 2^-30, products -2^70 and +2^70)
    directed(24'h210000, 24'h7d0000, 24'h7d0000, 24'hc70000, 24'h470000, 24'h210000);
    // products 2^59 and -2^59, base keeps its last bit
    directed(24'h260001, 24'h7c0000, 24'hfc0000, 24'h3d0000, 24'h3d0000, 24'h260001);
    // product on a tie, broken by the sign of base + w2 d2
    directed(24'h0d0000, 24'h710001, 24'h8f0000, 24'h3e8000, 24'h3c0000, 24'h708002);
    directed(24'h0b0000, 24'h710001, 24'h8f0000, 24'h3e8000, 24'h3c0000, 24'h708001);
    // saturation, flush to a signed zero, exact zero, zero operands
    directed(24'h000000, 24'h7f0000, 24'h000000, 24'h7f0000, 24'h000000, 24'h7fffff);
    directed(24'h000000, 24'hff0000, 24'h000000, 24'h7f0000, 24'h000000, 24'hffffff);
    directed(24'h000000, 24'h010000, 24'h000000, 24'h010000, 24'h000000, 24'h000000);
    directed(24'h000000, 24'h810000, 24'h000000, 24'h010000, 24'h000000, 24'h800000);
    directed(24'h400000, 24'hc00000, 24'h000000, 24'h3f0000, 24'h000000, 24'h000000);
    directed(24'h80ffff, 24'h80abcd, 24'h801234, 24'h00ffff, 24'h80ffff, 24'h000000);
    directed(24'hc00000, 24'h400000, 24'h400000, 24'h3f0000, 24'h3f0000, 24'h400000);
    // largest magnitude plus half an ulp rounds to 2^65 and saturates
    directed(24'h7fffff, 24'h6e0000, 24'h000000, 24'h3f0000, 24'h000000, 24'h7fffff);
    // just below 2^-62: a tie that rounds up to 2^-62, and one ulp below
    directed(24'h010000, 24'h970000, 24'h000000, 24'h170000, 24'h000000, 24'h010000);
    directed(24'h010000, 24'h980000, 24'h000000, 24'h170000, 24'h000000, 24'h000000);

    sweep();
    gap_boundary();
    window_bottom();

    // back to back, then gapped, with one reset in the middle of traffic
    for (int n = 0; n < count; n++) begin
      gap_percent = (n < count / 2) ? 0 : 40;
      if (n == count / 4) begin
        cycle(1'b1, random_vector(), 1'b1);
        cycle(1'b1, random_vector(), 1'b1);
      end
      v = random_vector();
      cycle(below(100) >= gap_percent, v, 1'b0);
    end

    for (int i = 0; i < LATENCY + 2; i++)
      cycle(1'b0, '0, 1'b0);

    $display("vectors %0d, model differs %0d", vectors, model_differs);
    $display("classes: exact zero %0d, flushed %0d, saturated %0d, ties %0d, cancelled 30 bits or more %0d",
             class_zero, class_flush, class_saturate, class_tie, class_cancel);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
