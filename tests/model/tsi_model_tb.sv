module tsi_model_tb;

  import tsi_model_pkg::*;

  typedef logic [511:0] word_t;

  int passed = 0;
  int failed = 0;

  tsi_model model;
  tsi_triangle triangle;
  tsi_cfg_t cfg;

  // expectations of the open triangle block
  word_t setup_expected[$];
  string setup_where;
  word_t record_expected[$];
  string record_where;
  logic [63:0] desc_expected[$];
  string desc_where[$];
  int beat_quad[$];
  logic [127:0] beat_expected[$];

  function automatic void check(input word_t got, input word_t expected, input string where,
                                input string what);
    if (got === expected) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s %s: got %0h, expected %0h", where, what, got, expected);
    end
  endfunction

  function automatic void fail(input string where, input string what);
    failed++;
    $display("FAIL %s %s", where, what);
  endfunction

  function automatic bit is_space(input byte c);
    return c == " " || c == "\t" || c == "\n" || c == "\r";
  endfunction

  // comment stripped, then split on white space
  function automatic void split(input string line, output string tokens[$]);
    string token;
    byte c;

    tokens.delete();
    token = "";
    for (int j = 0; j < line.len(); j++) begin
      c = line.getc(j);
      if (c == "#")
        break;
      if (is_space(c)) begin
        if (token.len() > 0)
          tokens.push_back(token);
        token = "";
      end else begin
        token = {token, string'(c)};
      end
    end
    if (token.len() > 0)
      tokens.push_back(token);
  endfunction

  function automatic bit parse_hex(input string tokens[$], output word_t values[$]);
    word_t value;

    values.delete();
    for (int j = 1; j < tokens.size(); j++) begin
      if ($sscanf(tokens[j], "%h", value) != 1)
        return 0;
      values.push_back(value);
    end
    return 1;
  endfunction

  function automatic logic signed [49:0] signed50(input word_t value);
    return 50'(value);
  endfunction

  // triangle blocks

  function automatic void open_triangle(input word_t values[$]);
    triangle = new();
    triangle.id = 16'(values[0]);
    triangle.count = int'(values[1]);
    for (int k = 0; k < 3; k++) begin
      triangle.x[k] = 24'(values[2+2*k]);
      triangle.y[k] = 24'(values[3+2*k]);
    end
    for (int c = 0; c < 32; c++)
      for (int k = 0; k < 3; k++)
        triangle.attr[c][k] = 32'h0;
    cfg = '{enable: 1'b1, cull_neg: 1'b0, cull_pos: 1'b0, sx_min: 14'h0, sx_max: 14'h3fff,
            sy_min: 14'h0, sy_max: 14'h3fff};
    setup_expected.delete();
    record_expected.delete();
    desc_expected.delete();
    desc_where.delete();
    beat_quad.delete();
    beat_expected.delete();
  endfunction

  function automatic void check_setup(input tsi_setup_t s);
    word_t got[$];

    for (int k = 0; k < 3; k++)
      got.push_back(word_t'(s.a[k]));
    for (int k = 0; k < 3; k++)
      got.push_back(word_t'(s.b[k]));
    for (int k = 0; k < 3; k++)
      got.push_back(word_t'(s.c[k]));
    got.push_back(word_t'(s.d));
    got.push_back(word_t'(s.negative));
    got.push_back(word_t'(s.top_left));
    got.push_back(word_t'(s.culled));
    got.push_back(word_t'(s.empty));
    got.push_back(word_t'(s.px_lo));
    got.push_back(word_t'(s.px_hi));
    got.push_back(word_t'(s.py_lo));
    got.push_back(word_t'(s.py_hi));
    got.push_back(word_t'(s.qx_lo));
    got.push_back(word_t'(s.qx_hi));
    got.push_back(word_t'(s.qy_lo));
    got.push_back(word_t'(s.qy_hi));
    got.push_back(word_t'(s.rcp_y));
    got.push_back(word_t'(s.rcp_n));

    if (setup_expected.size() != got.size()) begin
      fail(setup_where, $sformatf("setup has %0d fields, expected %0d", setup_expected.size(), got.size()));
      return;
    end
    foreach (got[j])
      if (got[j] !== setup_expected[j]) begin
        fail(setup_where, $sformatf("setup field %0d: got %0h, expected %0h", j, got[j], setup_expected[j]));
        return;
      end
    passed++;
  endfunction

  function automatic void close_triangle(input string where);
    tsi_setup_t s;
    int first_quad;
    int added;
    int beat;

    s = edge_setup(triangle.x[0], triangle.y[0], triangle.x[1], triangle.y[1], triangle.x[2], triangle.y[2], cfg);
    if (setup_expected.size() > 0)
      check_setup(s);
    if (record_expected.size() == 2)
      check(record(s, triangle.id, 5'(triangle.count - 1), 8'(record_expected[0])), record_expected[1],
            record_where, "record");

    first_quad = model.quads.size();
    model.run(triangle, cfg);
    added = model.quads.size() - first_quad;
    check(word_t'(added), word_t'(desc_expected.size()), where, "quad count");

    beat = 0;
    foreach (desc_expected[q]) begin
      if (first_quad + q >= model.quads.size())
        break;
      check(word_t'(model.quads[first_quad+q].desc), word_t'(desc_expected[q]), desc_where[q], "descriptor");
      check(word_t'(model.quads[first_quad+q].beats.size()), word_t'(triangle.count), desc_where[q], "beat count");
      for (int c = 0; beat < beat_quad.size() && beat_quad[beat] == q; c++, beat++)
        if (c < model.quads[first_quad+q].beats.size())
          check(word_t'(model.quads[first_quad+q].beats[c]), word_t'(beat_expected[beat]), desc_where[q],
                $sformatf("beat %0d", c));
    end
  endfunction

  // one case line

  function automatic void run_line(input string tokens[$], input string where);
    word_t v[$];
    logic [24:0] y;
    logic [5:0] n;
    logic [127:0] error;
    logic [127:0] bound;
    string op;

    op = tokens[0];
    if (!parse_hex(tokens, v)) begin
      fail(where, "malformed line");
      return;
    end

    case (op)
      "fp24":
        if (v.size() == 2)
          check(word_t'(fp32_to_fp24(32'(v[0]))), v[1], where, op);
        else
          fail(where, "fp24 takes 2 values");
      "to32":
        if (v.size() == 2)
          check(word_t'(fp24_to_fp32(24'(v[0]))), v[1], where, op);
        else
          fail(where, "to32 takes 2 values");
      "delta":
        if (v.size() == 3)
          check(word_t'(fp24_delta(32'(v[0]), 32'(v[1]))), v[2], where, op);
        else
          fail(where, "delta takes 3 values");
      "rcp":
        if (v.size() == 3) begin
          rcp(50'(v[0]), y, n);
          check(word_t'({y, n}), word_t'({25'(v[1]), 6'(v[2])}), where, "rcp {y, n}");
          // |Y D - 2^(24+n)| below 5 D, the table error plus the dropped fraction bits
          error = 128'(y) * 128'(v[0]);
          bound = 128'(1) << (24 + n);
          error = error > bound ? error - bound : bound - error;
          if (error < 128'(5) * 128'(v[0]))
            passed++;
          else
            fail(where, "rcp error bound");
        end else begin
          fail(where, "rcp takes 3 values");
        end
      "weight":
        if (v.size() == 4)
          check(word_t'(weight(signed50(v[0]), 25'(v[1]), 6'(v[2]))), v[3], where, op);
        else
          fail(where, "weight takes 4 values");
      "fsum":
        if (v.size() == 6)
          check(word_t'(fused_sum(24'(v[0]), 24'(v[1]), 24'(v[2]), 24'(v[3]), 24'(v[4]))), v[5], where, op);
        else
          fail(where, "fsum takes 6 values");
      "edge":
        if (v.size() == 6)
          check(word_t'($unsigned(edge_value(25'(v[0]), 25'(v[1]), 49'(v[2]), 14'(v[3]), 14'(v[4])))), v[5], where, op);
        else
          fail(where, "edge takes 6 values");
      "tri":
        if (v.size() == 8)
          open_triangle(v);
        else
          fail(where, "tri takes 8 values");
      "cfg":
        if (triangle == null || v.size() != 6) begin
          fail(where, "cfg outside a triangle or not 6 values");
        end else begin
          cfg.cull_neg = v[0][0];
          cfg.cull_pos = v[1][0];
          cfg.sx_min = 14'(v[2]);
          cfg.sx_max = 14'(v[3]);
          cfg.sy_min = 14'(v[4]);
          cfg.sy_max = 14'(v[5]);
        end
      "attr":
        if (triangle == null || v.size() != 4 || v[0] >= 32) begin
          fail(where, "attr outside a triangle or malformed");
        end else begin
          for (int k = 0; k < 3; k++)
            triangle.attr[int'(v[0])][k] = 32'(v[1+k]);
        end
      "setup": begin
        setup_expected = v;
        setup_where = where;
      end
      "record":
        if (v.size() == 2) begin
          record_expected = v;
          record_where = where;
        end else begin
          fail(where, "record takes 2 values");
        end
      "quad":
        if (v.size() == 1) begin
          desc_expected.push_back(64'(v[0]));
          desc_where.push_back(where);
        end else begin
          fail(where, "quad takes 1 value");
        end
      "beat":
        if (v.size() == 1 && desc_expected.size() > 0) begin
          beat_quad.push_back(desc_expected.size() - 1);
          beat_expected.push_back(128'(v[0]));
        end else begin
          fail(where, "beat without a quad");
        end
      "end":
        if (triangle == null) begin
          fail(where, "end without tri");
        end else begin
          close_triangle(where);
          triangle = null;
        end
      "counts":
        if (v.size() == 2)
          check(word_t'({32'(model.triangles), 32'(model.culled)}), word_t'({32'(v[0]), 32'(v[1])}), where,
                "{triangles, culled}");
        else
          fail(where, "counts takes 2 values");
      default:
        fail(where, {"unknown operation ", op});
    endcase
  endfunction

  initial begin
    string list;
    string names[$];
    string name;
    string line;
    string tokens[$];
    int fd;
    int number;

    model = new();
    triangle = null;

    if (!$value$plusargs("cases=%s", list))
      list = "";
    name = "";
    for (int j = 0; j <= list.len(); j++)
      if (j == list.len() || list.getc(j) == ",") begin
        if (name.len() > 0)
          names.push_back(name);
        name = "";
      end else begin
        name = {name, string'(list.getc(j))};
      end
    if (names.size() == 0)
      fail("+cases", "no case files given");

    foreach (names[f]) begin
      fd = $fopen(names[f], "r");
      if (fd == 0) begin
        fail(names[f], "cannot be opened");
        continue;
      end
      number = 0;
      while ($fgets(line, fd) > 0) begin
        number++;
        split(line, tokens);
        if (tokens.size() > 0)
          run_line(tokens, $sformatf("%s:%0d", names[f], number));
      end
      $fclose(fd);
      if (triangle != null) begin
        fail(names[f], "triangle block without end");
        triangle = null;
      end
    end

    if (passed == 0)
      fail("bench", "no checks ran");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
