// Functions take the setup and configuration structs whole and read only some of their fields.
// verilator lint_off UNUSEDSIGNAL
// verilator lint_off DECLFILENAME
package tsi_model_pkg;

  import tsi_rcp_pkg::*;

  // bit j of a fixed-point sum weighs 2^(j - FIX_POINT)
  localparam int FIX_WIDTH = 320;
  localparam int FIX_POINT = 160;

  typedef logic signed [FIX_WIDTH-1:0] fixed_t;

  typedef struct packed {
    logic enable;
    logic cull_neg;
    logic cull_pos;
    logic [13:0] sx_min;
    logic [13:0] sx_max;
    logic [13:0] sy_min;
    logic [13:0] sy_max;
  } tsi_cfg_t;

  typedef struct packed {
    logic [2:0][24:0] a;
    logic [2:0][24:0] b;
    logic [2:0][48:0] c;
    logic [2:0] top_left;
    logic [49:0] d;
    logic negative;
    logic zero_area;
    logic culled;
    logic empty;
    logic [13:0] px_lo;
    logic [13:0] px_hi;
    logic [13:0] py_lo;
    logic [13:0] py_hi;
    logic [12:0] qx_lo;
    logic [12:0] qx_hi;
    logic [12:0] qy_lo;
    logic [12:0] qy_hi;
    logic [13:0] sx_min;
    logic [13:0] sx_max;
    logic [13:0] sy_min;
    logic [13:0] sy_max;
    logic [24:0] rcp_y;
    logic [5:0] rcp_n;
  } tsi_setup_t;

  class tsi_triangle;
    logic signed [23:0] x[3];
    logic signed [23:0] y[3];
    logic [15:0] id;
    int count;
    logic [31:0] attr[32][3];
  endclass

  class tsi_quad;
    logic [63:0] desc;
    logic [127:0] beats[$];
  endclass

  // rounding

  function automatic logic [23:0] round_fixed(input fixed_t value);
    logic sign;
    logic [FIX_WIDTH-1:0] magnitude;
    logic [FIX_WIDTH-1:0] below;
    logic [17:0] significand;
    logic guard;
    logic sticky;
    int top;
    int exponent;

    if (value == 0)
      return 24'h000000;

    sign = value[FIX_WIDTH-1];
    magnitude = sign ? -value : value;
    top = 0;
    for (int j = 0; j < FIX_WIDTH; j++)
      if (magnitude[j])
        top = j;

    if (top >= 17) begin
      significand = 18'(magnitude >> (top - 16));
      guard = magnitude[top-17];
      below = magnitude & ((FIX_WIDTH'(1) << (top - 17)) - 1);
      sticky = |below;
    end else begin
      significand = 18'(magnitude << (16 - top));
      guard = 1'b0;
      sticky = 1'b0;
    end

    if (guard && (sticky || significand[0]))
      significand = significand + 1;
    if (significand[17]) begin
      significand = significand >> 1;
      top = top + 1;
    end

    exponent = top - FIX_POINT;
    if (exponent > 64)
      return {sign, 7'h7f, 16'hffff};
    if (exponent < -62)
      return {sign, 23'h000000};
    return {sign, 7'(exponent + 63), significand[15:0]};
  endfunction

  // exact values as fixed point

  function automatic fixed_t fp32_fixed(input logic [31:0] a);
    fixed_t magnitude;

    if (a[30:23] == 8'hff)
      magnitude = (a[22:0] != 0) ? '0 : fixed_t'(1) << (128 + FIX_POINT);
    else if (a[30:23] == 8'h00)
      magnitude = '0;
    else
      magnitude = fixed_t'({1'b1, a[22:0]}) << (int'(a[30:23]) - 150 + FIX_POINT);
    return a[31] ? -magnitude : magnitude;
  endfunction

  function automatic fixed_t fp24_fixed(input logic [23:0] v);
    fixed_t magnitude;

    if (v[22:16] == 7'h00)
      return '0;
    magnitude = fixed_t'({1'b1, v[15:0]}) << (int'(v[22:16]) - 79 + FIX_POINT);
    return v[23] ? -magnitude : magnitude;
  endfunction

  function automatic fixed_t product_fixed(input logic [23:0] w, input logic [23:0] d);
    fixed_t magnitude;
    logic [33:0] significand;

    if (w[22:16] == 7'h00 || d[22:16] == 7'h00)
      return '0;
    significand = {1'b1, w[15:0]} * {1'b1, d[15:0]};
    magnitude = fixed_t'(significand) << (int'(w[22:16]) + int'(d[22:16]) - 158 + FIX_POINT);
    return (w[23] ^ d[23]) ? -magnitude : magnitude;
  endfunction

  // attribute conversions

  function automatic logic [23:0] fp32_to_fp24(input logic [31:0] a);
    if (a[30:23] == 8'hff && a[22:0] != 0)
      return 24'h000000;
    if (a[30:23] == 8'h00)
      return {a[31], 23'h000000};
    return round_fixed(fp32_fixed(a));
  endfunction

  function automatic logic [23:0] fp24_delta(input logic [31:0] a_from, input logic [31:0] a_to);
    return round_fixed(fp32_fixed(a_to) - fp32_fixed(a_from));
  endfunction

  function automatic logic [31:0] fp24_to_fp32(input logic [23:0] v);
    if (v[22:16] == 7'h00)
      return {v[23], 31'h00000000};
    return {v[23], 8'(int'(v[22:16]) + 64), v[15:0], 7'h00};
  endfunction

  // {d2, d1, base}, laid out as a coefficient store word
  function automatic logic [71:0] coefficients(input logic [31:0] a0, input logic [31:0] a1,
                                               input logic [31:0] a2);
    return {fp24_delta(a0, a2), fp24_delta(a0, a1), fp32_to_fp24(a0)};
  endfunction

  function automatic logic [23:0] fused_sum(input logic [23:0] base, input logic [23:0] d1,
                                            input logic [23:0] d2, input logic [23:0] w1,
                                            input logic [23:0] w2);
    return round_fixed(fp24_fixed(base) + product_fixed(w1, d1) + product_fixed(w2, d2));
  endfunction

  // reciprocal and weights

  function automatic void rcp(input logic [49:0] d, output logic [24:0] y, output logic [5:0] n);
    logic [47:0] fraction;
    logic [57:0] coef;
    logic [63:0] c0;
    logic [63:0] c1;
    logic [63:0] c2;
    logic [63:0] t;
    int top;

    top = 0;
    for (int j = 0; j < 50; j++)
      if (d[j])
        top = j;
    n = 6'(top);
    fraction = 48'(d << (48 - top));

    coef = rcp_coef(fraction[47:42]);
    c0 = 64'(coef[57:33]);
    c1 = 64'(coef[32:14]);
    c2 = 64'(coef[13:0]);
    t = 64'(fraction[41:25]);
    y = 25'(c0 - ((c1 * t) >> 17) + ((c2 * ((t * t) >> 17)) >> 17));
  endfunction

  function automatic logic [23:0] weight(input logic signed [49:0] e, input logic [24:0] y,
                                         input logic [5:0] n);
    logic sign;
    logic [49:0] magnitude;
    logic [17:0] scaled;
    logic [42:0] product;
    logic [17:0] significand;
    logic guard;
    logic sticky;
    int top;
    int lead;
    int exponent;

    if (e == 0)
      return 24'h000000;

    sign = e[49];
    magnitude = sign ? 50'(-e) : 50'(e);
    top = 0;
    for (int j = 0; j < 50; j++)
      if (magnitude[j])
        top = j;

    // bits below the 18 kept are dropped without a sticky bit
    if (top >= 17)
      scaled = 18'(magnitude >> (top - 17));
    else
      scaled = 18'(magnitude << (17 - top));

    product = 43'(scaled) * 43'(y);
    lead = product[41] ? 41 : 40;
    significand = 18'(product >> (lead - 16));
    guard = product[lead-17];
    sticky = (product & ((43'(1) << (lead - 17)) - 1)) != 0;
    if (guard && (sticky || significand[0]))
      significand = significand + 1;
    if (significand[17]) begin
      significand = significand >> 1;
      lead = lead + 1;
    end

    exponent = lead + top - int'(n) - 41 + 63;
    return {sign, 7'(exponent), significand[15:0]};
  endfunction

  // edge setup

  function automatic tsi_setup_t edge_setup(input logic signed [23:0] x0, input logic signed [23:0] y0,
                                            input logic signed [23:0] x1, input logic signed [23:0] y1,
                                            input logic signed [23:0] x2, input logic signed [23:0] y2,
                                            input tsi_cfg_t cfg);
    tsi_setup_t s;
    longint x[3];
    longint y[3];
    longint a[3];
    longint b[3];
    longint c[3];
    longint d;
    longint lo;
    longint hi;
    longint px_lo;
    longint px_hi;
    longint py_lo;
    longint py_hi;

    s = '0;
    x[0] = longint'(x0);
    x[1] = longint'(x1);
    x[2] = longint'(x2);
    y[0] = longint'(y0);
    y[1] = longint'(y1);
    y[2] = longint'(y2);

    for (int k = 0; k < 3; k++) begin
      a[k] = y[(k+1)%3] - y[(k+2)%3];
      b[k] = x[(k+2)%3] - x[(k+1)%3];
      c[k] = x[(k+1)%3] * y[(k+2)%3] - x[(k+2)%3] * y[(k+1)%3];
    end
    d = (x[1] - x[0]) * (y[2] - y[0]) - (x[2] - x[0]) * (y[1] - y[0]);

    s.negative = d < 0;
    s.zero_area = d == 0;
    s.culled = s.zero_area || (d < 0 && cfg.cull_neg) || (d > 0 && cfg.cull_pos);

    if (s.negative) begin
      d = -d;
      for (int k = 0; k < 3; k++) begin
        a[k] = -a[k];
        b[k] = -b[k];
        c[k] = -c[k];
      end
    end

    for (int k = 0; k < 3; k++) begin
      s.a[k] = 25'(a[k]);
      s.b[k] = 25'(b[k]);
      s.c[k] = 49'(c[k]);
      s.top_left[k] = a[k] > 0 || (a[k] == 0 && b[k] > 0);
    end
    s.d = 50'(d);

    s.sx_min = cfg.sx_min;
    s.sx_max = cfg.sx_max;
    s.sy_min = cfg.sy_min;
    s.sy_max = cfg.sy_max;

    // pixel centres within the vertices' box, then the scissor
    lo = x[0] < x[1] ? x[0] : x[1];
    lo = lo < x[2] ? lo : x[2];
    hi = x[0] > x[1] ? x[0] : x[1];
    hi = hi > x[2] ? hi : x[2];
    px_lo = (lo + 127) >>> 8;
    px_hi = (hi - 128) >>> 8;
    lo = y[0] < y[1] ? y[0] : y[1];
    lo = lo < y[2] ? lo : y[2];
    hi = y[0] > y[1] ? y[0] : y[1];
    hi = hi > y[2] ? hi : y[2];
    py_lo = (lo + 127) >>> 8;
    py_hi = (hi - 128) >>> 8;

    if (px_lo < longint'(cfg.sx_min))
      px_lo = longint'(cfg.sx_min);
    if (px_hi > longint'(cfg.sx_max))
      px_hi = longint'(cfg.sx_max);
    if (py_lo < longint'(cfg.sy_min))
      py_lo = longint'(cfg.sy_min);
    if (py_hi > longint'(cfg.sy_max))
      py_hi = longint'(cfg.sy_max);

    s.empty = s.culled || px_lo > px_hi || py_lo > py_hi;
    if (s.empty)
      return s;

    s.px_lo = 14'(px_lo);
    s.px_hi = 14'(px_hi);
    s.py_lo = 14'(py_lo);
    s.py_hi = 14'(py_hi);
    s.qx_lo = 13'(px_lo >> 1);
    s.qx_hi = 13'(px_hi >> 1);
    s.qy_lo = 13'(py_lo >> 1);
    s.qy_hi = 13'(py_hi >> 1);
    rcp(s.d, s.rcp_y, s.rcp_n);
    return s;
  endfunction

  // An empty triangle's record keeps only its ID, count, first pair and empty flag.
  function automatic logic [511:0] record(input tsi_setup_t s, input logic [15:0] id,
                                          input logic [4:0] count_m1, input logic [7:0] coef_base);
    logic [511:0] r;

    r = '0;
    r[454:439] = id;
    r[459:455] = count_m1;
    r[467:460] = coef_base;
    r[468] = s.empty;
    if (s.empty)
      return r;

    r[12:0] = s.qx_lo;
    r[25:13] = s.qx_hi;
    r[38:26] = s.qy_lo;
    r[51:39] = s.qy_hi;
    r[65:52] = s.sx_min;
    r[79:66] = s.sx_max;
    r[93:80] = s.sy_min;
    r[107:94] = s.sy_max;
    r[132:108] = s.a[0];
    r[157:133] = s.a[1];
    r[182:158] = s.a[2];
    r[207:183] = s.b[0];
    r[232:208] = s.b[1];
    r[257:233] = s.b[2];
    r[306:258] = s.c[0];
    r[355:307] = s.c[1];
    r[404:356] = s.c[2];
    r[407:405] = s.top_left;
    r[432:408] = s.rcp_y;
    r[438:433] = s.rcp_n;
    return r;
  endfunction

  // tile scan

  function automatic logic signed [49:0] edge_value(input logic signed [24:0] a, input logic signed [24:0] b,
                                                    input logic signed [48:0] c, input logic [13:0] px,
                                                    input logic [13:0] py);
    longint x;
    longint y;

    x = 256 * longint'(px) + 128;
    y = 256 * longint'(py) + 128;
    return 50'(longint'(a) * x + longint'(b) * y + longint'(c));
  endfunction

  function automatic logic edge_inside(input logic signed [49:0] e, input logic top_left);
    return e > 0 || (e == 0 && top_left);
  endfunction

  function automatic logic [3:0] quad_mask(input tsi_setup_t s, input logic [12:0] qx, input logic [12:0] qy);
    logic [3:0] mask;
    logic [13:0] px;
    logic [13:0] py;
    logic covered;

    for (int i = 0; i < 4; i++) begin
      px = {qx, 1'(i % 2)};
      py = {qy, 1'(i / 2)};
      covered = px >= s.sx_min && px <= s.sx_max && py >= s.sy_min && py <= s.sy_max;
      for (int k = 0; k < 3; k++)
        covered = covered && edge_inside(edge_value(s.a[k], s.b[k], s.c[k], px, py), s.top_left[k]);
      mask[i] = covered;
    end
    return mask;
  endfunction

  function automatic void fragment_weights(input tsi_setup_t s, input logic [13:0] px, input logic [13:0] py,
                                           output logic [23:0] w1, output logic [23:0] w2);
    w1 = weight(edge_value(s.a[1], s.b[1], s.c[1], px, py), s.rcp_y, s.rcp_n);
    w2 = weight(edge_value(s.a[2], s.b[2], s.c[2], px, py), s.rcp_y, s.rcp_n);
  endfunction

  function automatic logic [63:0] descriptor(input logic [12:0] qx, input logic [12:0] qy, input logic [3:0] mask,
                                             input logic [15:0] id, input logic [4:0] count_m1, input logic first);
    return {12'h000, first, count_m1, id, mask, qy, qx};
  endfunction

  // every quad of the clipped box in walk order, covered or not
  class tsi_walk;
    logic [12:0] qx[$];
    logic [12:0] qy[$];
    logic [3:0] mask[$];

    function void run(tsi_setup_t s);
      int row_lo;
      int row_hi;
      int col_lo;
      int col_hi;

      qx.delete();
      qy.delete();
      mask.delete();
      if (s.empty)
        return;

      for (int tile_y = int'(s.qy_lo) / 4; tile_y <= int'(s.qy_hi) / 4; tile_y++)
        for (int tile_x = int'(s.qx_lo) / 4; tile_x <= int'(s.qx_hi) / 4; tile_x++) begin
          row_lo = 4 * tile_y < int'(s.qy_lo) ? int'(s.qy_lo) : 4 * tile_y;
          row_hi = 4 * tile_y + 3 > int'(s.qy_hi) ? int'(s.qy_hi) : 4 * tile_y + 3;
          col_lo = 4 * tile_x < int'(s.qx_lo) ? int'(s.qx_lo) : 4 * tile_x;
          col_hi = 4 * tile_x + 3 > int'(s.qx_hi) ? int'(s.qx_hi) : 4 * tile_x + 3;
          for (int row = row_lo; row <= row_hi; row++)
            for (int col = col_lo; col <= col_hi; col++) begin
              qx.push_back(13'(col));
              qy.push_back(13'(row));
              mask.push_back(quad_mask(s, 13'(col), 13'(row)));
            end
        end
    endfunction
  endclass

  // whole block

  class tsi_model;
    tsi_quad quads[$];
    int triangles;
    int culled;

    function new();
      triangles = 0;
      culled = 0;
    endfunction

    function void run(tsi_triangle t, tsi_cfg_t cfg);
      tsi_setup_t s;
      tsi_walk walk;
      tsi_quad quad;
      logic [71:0] coef[32];
      logic [23:0] w1[4];
      logic [23:0] w2[4];
      logic [127:0] beat;
      logic [4:0] count_m1;
      logic first;

      s = edge_setup(t.x[0], t.y[0], t.x[1], t.y[1], t.x[2], t.y[2], cfg);
      triangles++;
      if (s.culled)
        culled++;
      if (s.empty)
        return;

      count_m1 = 5'(t.count - 1);
      for (int c = 0; c < t.count; c++)
        coef[c] = coefficients(t.attr[c][0], t.attr[c][1], t.attr[c][2]);

      walk = new();
      walk.run(s);
      first = 1'b1;
      foreach (walk.mask[q]) begin
        if (walk.mask[q] == 4'h0)
          continue;

        quad = new();
        quad.desc = descriptor(walk.qx[q], walk.qy[q], walk.mask[q], t.id, count_m1, first);
        first = 1'b0;

        for (int i = 0; i < 4; i++)
          fragment_weights(s, {walk.qx[q], 1'(i % 2)}, {walk.qy[q], 1'(i / 2)}, w1[i], w2[i]);

        for (int c = 0; c < t.count; c++) begin
          for (int i = 0; i < 4; i++)
            beat[32*i +: 32] = fp24_to_fp32(fused_sum(coef[c][23:0], coef[c][47:24], coef[c][71:48],
                                                      w1[i], w2[i]));
          quad.beats.push_back(beat);
        end
        quads.push_back(quad);
      end
    endfunction
  endclass

endpackage
// verilator lint_on DECLFILENAME
// verilator lint_on UNUSEDSIGNAL
