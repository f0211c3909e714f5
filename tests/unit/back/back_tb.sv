`timescale 1ps / 1ps

module back_tb;

  import tsi_model_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  initial begin
    forever begin
      #455 clk = 1'b1;
      #454 clk = 1'b0;
    end
  end

  // units under test
  logic         tri_commit = 1'b0;
  logic         rr_valid;
  logic         rr_ready;
  logic [5:0]   rr_slot;
  logic         rr_rvalid;
  logic [511:0] rr_rdata;
  logic         sq_valid;
  logic         sq_ready;
  logic         sq_retire;
  logic         sq_first;
  logic [12:0]  sq_qx;
  logic [12:0]  sq_qy;
  logic [3:0]   sq_mask;
  logic [15:0]  sq_id;
  logic [4:0]   sq_comp_m1;
  logic [7:0]   sq_coef_base;
  logic [24:0]  sq_rcp_y;
  logic [5:0]   sq_rcp_n;
  logic [199:0] sq_e1;
  logic [199:0] sq_e2;
  logic         qw_valid;
  logic         qw_ready = 1'b0;
  logic         qw_retire;
  logic [63:0]  qw_desc;
  logic [7:0]   qw_coef_base;
  logic [4:0]   qw_comp_m1;
  logic [95:0]  qw_w1;
  logic [95:0]  qw_w2;

  tsi_tile_scan scan (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .tri_commit   (tri_commit),
    .rr_valid     (rr_valid),
    .rr_ready     (rr_ready),
    .rr_slot      (rr_slot),
    .rr_rvalid    (rr_rvalid),
    .rr_rdata     (rr_rdata),
    .sq_valid     (sq_valid),
    .sq_ready     (sq_ready),
    .sq_retire    (sq_retire),
    .sq_first     (sq_first),
    .sq_qx        (sq_qx),
    .sq_qy        (sq_qy),
    .sq_mask      (sq_mask),
    .sq_id        (sq_id),
    .sq_comp_m1   (sq_comp_m1),
    .sq_coef_base (sq_coef_base),
    .sq_rcp_y     (sq_rcp_y),
    .sq_rcp_n     (sq_rcp_n),
    .sq_e1        (sq_e1),
    .sq_e2        (sq_e2)
  );

  tsi_bary bary (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .sq_valid     (sq_valid),
    .sq_ready     (sq_ready),
    .sq_retire    (sq_retire),
    .sq_first     (sq_first),
    .sq_qx        (sq_qx),
    .sq_qy        (sq_qy),
    .sq_mask      (sq_mask),
    .sq_id        (sq_id),
    .sq_comp_m1   (sq_comp_m1),
    .sq_coef_base (sq_coef_base),
    .sq_rcp_y     (sq_rcp_y),
    .sq_rcp_n     (sq_rcp_n),
    .sq_e1        (sq_e1),
    .sq_e2        (sq_e2),
    .qw_valid     (qw_valid),
    .qw_ready     (qw_ready),
    .qw_retire    (qw_retire),
    .qw_desc      (qw_desc),
    .qw_coef_base (qw_coef_base),
    .qw_comp_m1   (qw_comp_m1),
    .qw_w1        (qw_w1),
    .qw_w2        (qw_w2)
  );

  // a second barycentric unit, fed directly, for rounding corner cases
  logic         direct_valid = 1'b0;
  logic         direct_ready;
  logic [24:0]  direct_y = '0;
  logic [5:0]   direct_n = '0;
  logic [199:0] direct_e1 = '0;
  logic [199:0] direct_e2 = '0;
  logic         direct_qw_valid;
  logic         direct_qw_retire;
  logic [63:0]  direct_qw_desc;
  logic [7:0]   direct_qw_coef_base;
  logic [4:0]   direct_qw_comp_m1;
  logic [95:0]  direct_qw_w1;
  logic [95:0]  direct_qw_w2;

  tsi_bary direct (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .sq_valid     (direct_valid),
    .sq_ready     (direct_ready),
    .sq_retire    (1'b0),
    .sq_first     (1'b0),
    .sq_qx        (13'd0),
    .sq_qy        (13'd0),
    .sq_mask      (4'hF),
    .sq_id        (16'd0),
    .sq_comp_m1   (5'd0),
    .sq_coef_base (8'd0),
    .sq_rcp_y     (direct_y),
    .sq_rcp_n     (direct_n),
    .sq_e1        (direct_e1),
    .sq_e2        (direct_e2),
    .qw_valid     (direct_qw_valid),
    .qw_ready     (1'b1),
    .qw_retire    (direct_qw_retire),
    .qw_desc      (direct_qw_desc),
    .qw_coef_base (direct_qw_coef_base),
    .qw_comp_m1   (direct_qw_comp_m1),
    .qw_w1        (direct_qw_w1),
    .qw_w2        (direct_qw_w2)
  );

  // bookkeeping
  int errors = 0;
  int errors_at_start = 0;
  int passed = 0;
  int failed = 0;
  string test_name;

  task automatic fail(input string message);
    errors++;
    if (errors < 40) begin
      $display("ERROR %0t %s: %s", $time, test_name, message);
    end
  endtask

  task automatic begin_test(input string name);
    test_name = name;
    errors_at_start = errors;
  endtask

  task automatic end_test();
    if (errors == errors_at_start) begin
      passed++;
      $display("PASS %s", test_name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", test_name, errors - errors_at_start);
    end
  endtask

  // record store stand-in: one read at a time, data valid only in the
  // cycle after the edge that follows the accepted request
  logic [511:0] store [64];
  logic         read_pending = 1'b0;
  logic [5:0]   read_slot;
  logic [5:0]   expected_slot = '0;
  int           committed = 0;

  assign rr_ready = !read_pending;

  always @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      rr_rvalid <= 1'b0;
      committed = 0;
      expected_slot <= '0;
    end else begin
      rr_rvalid <= read_pending;
      if (read_pending) begin
        rr_rdata <= store[read_slot];
      end else begin
        rr_rdata <= {16{$urandom}};
      end
      read_pending <= rr_valid && rr_ready;
      if (rr_valid && rr_ready) begin
        read_slot <= rr_slot;
        if (rr_slot !== expected_slot) begin
          fail($sformatf("record read from slot %0d, expected %0d", rr_slot, expected_slot));
        end
        if (committed == 0) begin
          fail("record read before its commit");
        end
        committed--;
        expected_slot <= expected_slot + 6'd1;
      end
      if (tri_commit) begin
        committed++;
      end
    end
  end

  // what the units must produce, in order
  class item_t;
    bit          marker;
    logic [63:0] desc;
    logic [7:0]  coef_base;
    logic [4:0]  comp_m1;
    logic [95:0] w1;
    logic [95:0] w2;
  endclass

  item_t        expected[$];
  logic [511:0] records_waiting[$];
  int           slots_in_use = 0;
  int           commit_gap = 0;
  logic [5:0]   write_slot = '0;
  int           quads_expected = 0;
  int           quads_seen = 0;
  int           markers_seen = 0;

  // each pixel that the units cover, by mesh
  int mesh_of_id[int];
  int pixel_count[int][int];

  function automatic void add_triangle(input logic signed [23:0] x[3], input logic signed [23:0] y[3],
                                       input tsi_cfg_t cfg, input logic [15:0] id, input int count);
    tsi_setup_t s;
    tsi_walk    walk;
    item_t      item;
    logic [4:0] comp_m1;
    logic [7:0] coef_base;
    logic       first;
    logic [23:0] w1;
    logic [23:0] w2;

    s = edge_setup(x[0], y[0], x[1], y[1], x[2], y[2], cfg);
    comp_m1 = 5'(count - 1);
    coef_base = 8'($urandom);
    records_waiting.push_back(record(s, id, comp_m1, coef_base));

    walk = new();
    walk.run(s);
    first = 1'b1;
    foreach (walk.mask[q]) begin
      if (walk.mask[q] == 4'h0) begin
        continue;
      end
      item = new();
      item.marker = 1'b0;
      item.desc = descriptor(walk.qx[q], walk.qy[q], walk.mask[q], id, comp_m1, first);
      item.coef_base = coef_base;
      item.comp_m1 = comp_m1;
      for (int i = 0; i < 4; i++) begin
        fragment_weights(s, {walk.qx[q], 1'(i % 2)}, {walk.qy[q], 1'(i / 2)}, w1, w2);
        item.w1[24*i +: 24] = w1;
        item.w2[24*i +: 24] = w2;
      end
      expected.push_back(item);
      quads_expected++;
      first = 1'b0;
    end
    item = new();
    item.marker = 1'b1;
    item.comp_m1 = comp_m1;
    expected.push_back(item);
  endfunction

  // commit: write the record, then pulse tri_commit in the next cycle
  // a core reset is applied here as well, so that a commit can fall exactly
  // in the first cycle after it
  logic commit_next = 1'b0;
  logic commit_at_release = 1'b0;
  int   reset_cycles = 0;

  always @(negedge clk) begin
    tri_commit = commit_next;
    commit_next = 1'b0;
    if (reset_cycles > 0) begin
      reset_cycles--;
      rst = reset_cycles != 0;
      tri_commit = reset_cycles == 0 && commit_at_release;
      if (reset_cycles == 0) begin
        commit_at_release = 1'b0;
      end
    end else if (!rst && records_waiting.size() > 0 && slots_in_use < 64) begin
      if ($urandom_range(0, 99) >= commit_gap) begin
        store[write_slot] = records_waiting.pop_front();
        write_slot = write_slot + 6'd1;
        slots_in_use++;
        commit_next = 1'b1;
      end
    end
  end

  // quad port: random readiness, every transfer checked in order
  int ready_share = 100;
  int stall_length = 0;

  always @(negedge clk) begin
    if (stall_length > 0) begin
      stall_length--;
      qw_ready = 1'b0;
    end else begin
      qw_ready = $urandom_range(0, 99) < ready_share;
      if (ready_share < 100 && $urandom_range(0, 999) == 0) begin
        stall_length = $urandom_range(20, 200);
      end
    end
  end

  always @(posedge clk) begin
    item_t item;
    if (!rst && qw_valid && qw_ready) begin
      if (expected.size() == 0) begin
        fail("transfer with nothing expected");
      end else begin
        item = expected.pop_front();
        if (qw_retire !== item.marker) begin
          fail($sformatf("retire %b, expected %b (descriptor %h)", qw_retire, item.marker, item.marker ? 64'd0 : item.desc));
          while (expected.size() > 0 && expected[0].marker != qw_retire) begin
            void'(expected.pop_front());
          end
        end else if (item.marker) begin
          markers_seen++;
          slots_in_use--;
          if (qw_comp_m1 !== item.comp_m1) begin
            fail($sformatf("marker count %0d, expected %0d", qw_comp_m1, item.comp_m1));
          end
        end else begin
          quads_seen++;
          if (qw_desc !== item.desc) begin
            fail($sformatf("descriptor %h, expected %h", qw_desc, item.desc));
          end
          if (qw_coef_base !== item.coef_base || qw_comp_m1 !== item.comp_m1) begin
            fail($sformatf("base %h count %h, expected %h %h", qw_coef_base, qw_comp_m1, item.coef_base, item.comp_m1));
          end
          if (qw_w1 !== item.w1 || qw_w2 !== item.w2) begin
            fail($sformatf("weights of %h: w1 %h w2 %h, expected %h %h", item.desc, qw_w1, qw_w2, item.w1, item.w2));
          end
          if (mesh_of_id.exists(int'(qw_desc[45:30]))) begin
            for (int i = 0; i < 4; i++) begin
              if (qw_desc[26 + i]) begin
                pixel_count[mesh_of_id[int'(qw_desc[45:30])]][{qw_desc[12:0], 1'(i % 2)} * 16384 + {qw_desc[25:13], 1'(i / 2)}]++;
              end
            end
          end
        end
      end
    end
  end

  // stimulus functions
  logic [15:0] next_id = 16'd1;

  localparam tsi_cfg_t FULL = '{1'b1, 1'b0, 1'b0, 14'd0, 14'h3FFF, 14'd0, 14'h3FFF};

  function automatic logic signed [23:0] coordinate(input int low, input int high);
    return 24'($urandom_range(low, high));
  endfunction

  function automatic void small_triangle(input tsi_cfg_t cfg, input int size);
    logic signed [23:0] x[3];
    logic signed [23:0] y[3];
    int cx;
    int cy;
    cx = $urandom_range(0, 16383 * 256);
    cy = $urandom_range(0, 16383 * 256);
    if ($urandom_range(0, 3) == 0) begin
      cx = $urandom_range(0, 40 * 256);
      cy = $urandom_range(0, 40 * 256);
    end
    for (int v = 0; v < 3; v++) begin
      x[v] = 24'(cx + $urandom_range(0, size * 256) - size * 128);
      y[v] = 24'(cy + $urandom_range(0, size * 256) - size * 128);
    end
    add_triangle(x, y, cfg, next_id, $urandom_range(1, 32));
    next_id++;
  endfunction

  function automatic tsi_cfg_t random_scissor();
    tsi_cfg_t cfg;
    int a;
    int b;
    cfg = FULL;
    a = $urandom_range(0, 16383);
    b = $urandom_range(0, 16383);
    cfg.sx_min = 14'(a < b ? a : b);
    cfg.sx_max = 14'(a < b ? b : a);
    a = $urandom_range(0, 16383);
    b = $urandom_range(0, 16383);
    cfg.sy_min = 14'(a < b ? a : b);
    cfg.sy_max = 14'(a < b ? b : a);
    return cfg;
  endfunction

  task automatic drain();
    int cycles;
    cycles = 0;
    while ((expected.size() > 0 || records_waiting.size() > 0) && cycles < 2000000) begin
      @(negedge clk);
      cycles++;
    end
    if (cycles >= 2000000) begin
      fail($sformatf("no progress: %0d items still expected", expected.size()));
      expected.delete();
      records_waiting.delete();
    end
    repeat (20) @(negedge clk);
    if (qw_valid !== 1'b0 || sq_valid !== 1'b0) begin
      fail("units not idle after the last marker");
    end
  endtask

  // every pixel centre strictly inside the polygon is covered once, and no
  // pixel is covered twice
  task automatic check_mesh(input int mesh, input longint px[$], input longint py[$]);
    int interior_pixels;
    int doubled;
    int missing;
    longint e;
    interior_pixels = 0;
    doubled = 0;
    missing = 0;
    foreach (pixel_count[mesh][key]) begin
      if (pixel_count[mesh][key] > 1) begin
        doubled++;
      end
    end
    // the meshes lie within the first 200 pixels in both directions
    for (int sx = 0; sx < 200; sx++) begin
      logic interior;
      longint cx;
      cx = 256 * sx + 128;
      for (int sy = 0; sy < 200; sy++) begin
        longint cy;
        cy = 256 * sy + 128;
        interior = 1'b1;
        for (int j = 0; j < px.size(); j++) begin
          int n;
          n = (j + 1) % px.size();
          e = (py[j] - py[n]) * cx + (px[n] - px[j]) * cy + (px[j] * py[n] - px[n] * py[j]);
          if (e <= 0) begin
            interior = 1'b0;
          end
        end
        if (interior) begin
          interior_pixels++;
          if (!pixel_count[mesh].exists(sx * 16384 + sy)) begin
            missing++;
          end
        end
      end
    end
    if (doubled != 0 || missing != 0 || interior_pixels == 0) begin
      fail($sformatf("mesh %0d: %0d pixels inside, %0d covered twice, %0d missing", mesh, interior_pixels, doubled, missing));
    end
  endtask

  // tests
  task automatic test_small();
    begin_test("random small triangles");
    ready_share = 100;
    commit_gap = 50;
    for (int i = 0; i < 300; i++) begin
      small_triangle(FULL, $urandom_range(1, 24));
    end
    drain();
    end_test();
  endtask

  task automatic test_thin();
    logic signed [23:0] x[3];
    logic signed [23:0] y[3];
    begin_test("thin and degenerate triangles");
    commit_gap = 20;
    for (int i = 0; i < 200; i++) begin
      int cx;
      int cy;
      int length;
      cx = $urandom_range(2000, 14000) * 256;
      cy = $urandom_range(2000, 14000) * 256;
      length = $urandom_range(1, 600) * 256;
      x[0] = 24'(cx);
      y[0] = 24'(cy);
      case (i % 5)
        0: begin
          x[1] = 24'(cx + length);
          y[1] = 24'(cy + $urandom_range(0, 300));
          x[2] = 24'(cx + length / 2);
          y[2] = 24'(cy + $urandom_range(0, 600));
        end
        1: begin
          x[1] = 24'(cx + $urandom_range(0, 300));
          y[1] = 24'(cy + length);
          x[2] = 24'(cx + $urandom_range(0, 600));
          y[2] = 24'(cy - length / 3);
        end
        2: begin
          x[1] = 24'(cx + length);
          y[1] = 24'(cy + length);
          x[2] = 24'(cx + length + $urandom_range(0, 200) - 100);
          y[2] = 24'(cy + length + $urandom_range(0, 200) - 100 + 512);
        end
        3: begin
          // collinear, zero area
          x[1] = 24'(cx + length);
          y[1] = 24'(cy + length / 2);
          x[2] = 24'(cx + 2 * length);
          y[2] = 24'(cy + length);
        end
        default: begin
          // two equal vertices
          x[1] = 24'(cx + length);
          y[1] = 24'(cy + 77);
          x[2] = x[1];
          y[2] = y[1];
        end
      endcase
      add_triangle(x, y, FULL, next_id, $urandom_range(1, 32));
      next_id++;
    end
    drain();
    end_test();
  endtask

  task automatic test_shared_edges();
    logic signed [23:0] x[3];
    logic signed [23:0] y[3];
    longint outline_x[$];
    longint outline_y[$];
    begin_test("shared edges");
    commit_gap = 30;
    // fans around an inner vertex, so the union is the outer polygon
    for (int mesh = 0; mesh < 6; mesh++) begin
      int corners;
      longint ox;
      longint oy;
      outline_x.delete();
      outline_y.delete();
      corners = $urandom_range(3, 9);
      ox = 100 * 256 + $urandom_range(0, 255);
      oy = 100 * 256 + $urandom_range(0, 255);
      for (int c = 0; c < corners; c++) begin
        real angle;
        real radius;
        angle = 6.283185307 * (c + 0.3 * $urandom_range(0, 100) / 100.0) / corners;
        radius = 256.0 * $urandom_range(30, 90);
        outline_x.push_back(ox + longint'(radius * $cos(angle)));
        outline_y.push_back(oy + longint'(radius * $sin(angle)));
      end
      ox = ox + $urandom_range(0, 512) - 256;
      oy = oy + $urandom_range(0, 512) - 256;
      if (mesh % 2 == 1) begin
        ox = (ox / 256) * 256 + 128;
        oy = (oy / 256) * 256 + 128;
        foreach (outline_x[c]) begin
          outline_x[c] = (outline_x[c] / 256) * 256 + 128;
          outline_y[c] = (outline_y[c] / 256) * 256 + 128;
        end
      end
      for (int c = 0; c < corners; c++) begin
        x[0] = 24'(ox);
        y[0] = 24'(oy);
        x[1] = 24'(outline_x[c]);
        y[1] = 24'(outline_y[c]);
        x[2] = 24'(outline_x[(c + 1) % corners]);
        y[2] = 24'(outline_y[(c + 1) % corners]);
        if ((c + mesh) % 2 == 1) begin
          x[1] = 24'(outline_x[(c + 1) % corners]);
          y[1] = 24'(outline_y[(c + 1) % corners]);
          x[2] = 24'(outline_x[c]);
          y[2] = 24'(outline_y[c]);
        end
        mesh_of_id[int'(next_id)] = mesh;
        add_triangle(x, y, FULL, next_id, 8);
        next_id++;
      end
      drain();
      check_mesh(mesh, outline_x, outline_y);
    end
    // a grid of cells, each split on a random diagonal, inner points moved;
    // on pixel centres in every second mesh, so that edges pass through
    // centres and the top-left rule decides
    for (int mesh = 6; mesh < 14; mesh++) begin
      longint gx[7][7];
      longint gy[7][7];
      for (int i = 0; i < 7; i++) begin
        for (int j = 0; j < 7; j++) begin
          gx[i][j] = 20 * 256 + 25 * 256 * i + 37;
          gy[i][j] = 30 * 256 + 25 * 256 * j + 201;
          if (i > 0 && i < 6 && j > 0 && j < 6) begin
            gx[i][j] = gx[i][j] + $urandom_range(0, 2000) - 1000;
            gy[i][j] = gy[i][j] + $urandom_range(0, 2000) - 1000;
          end
          if (mesh % 2 == 1) begin
            gx[i][j] = (gx[i][j] / 256) * 256 + 128;
            gy[i][j] = (gy[i][j] / 256) * 256 + 128;
          end
        end
      end
      for (int i = 0; i < 6; i++) begin
        for (int j = 0; j < 6; j++) begin
          if ($urandom_range(0, 1) == 1) begin
            x = '{24'(gx[i][j]), 24'(gx[i+1][j]), 24'(gx[i+1][j+1])};
            y = '{24'(gy[i][j]), 24'(gy[i+1][j]), 24'(gy[i+1][j+1])};
            mesh_of_id[int'(next_id)] = mesh;
            add_triangle(x, y, FULL, next_id, 4);
            next_id++;
            x = '{24'(gx[i][j]), 24'(gx[i+1][j+1]), 24'(gx[i][j+1])};
            y = '{24'(gy[i][j]), 24'(gy[i+1][j+1]), 24'(gy[i][j+1])};
          end else begin
            x = '{24'(gx[i][j]), 24'(gx[i+1][j]), 24'(gx[i][j+1])};
            y = '{24'(gy[i][j]), 24'(gy[i+1][j]), 24'(gy[i][j+1])};
            mesh_of_id[int'(next_id)] = mesh;
            add_triangle(x, y, FULL, next_id, 4);
            next_id++;
            x = '{24'(gx[i+1][j]), 24'(gx[i+1][j+1]), 24'(gx[i][j+1])};
            y = '{24'(gy[i+1][j]), 24'(gy[i+1][j+1]), 24'(gy[i][j+1])};
          end
          mesh_of_id[int'(next_id)] = mesh;
          add_triangle(x, y, FULL, next_id, 4);
          next_id++;
        end
      end
      drain();
      outline_x = '{gx[0][0], gx[6][0], gx[6][6], gx[0][6]};
      outline_y = '{gy[0][0], gy[6][0], gy[6][6], gy[0][6]};
      check_mesh(mesh, outline_x, outline_y);
    end
    end_test();
  endtask

  task automatic test_scissor();
    tsi_cfg_t cfg;
    begin_test("scissor");
    commit_gap = 40;
    for (int i = 0; i < 300; i++) begin
      logic signed [23:0] x[3];
      logic signed [23:0] y[3];
      cfg = random_scissor();
      // narrow the scissor onto a triangle around it, with odd and even edges
      if (i % 3 != 2) begin
        cfg.sx_min = 14'($urandom_range(1000, 1100));
        cfg.sx_max = 14'(cfg.sx_min + $urandom_range(0, 40));
        cfg.sy_min = 14'($urandom_range(1000, 1100));
        cfg.sy_max = 14'(cfg.sy_min + $urandom_range(0, 40));
      end
      for (int v = 0; v < 3; v++) begin
        x[v] = 24'($urandom_range(990 * 256, 1160 * 256));
        y[v] = 24'($urandom_range(990 * 256, 1160 * 256));
      end
      add_triangle(x, y, cfg, next_id, $urandom_range(1, 32));
      next_id++;
    end
    // scissor at the edges of the screen, triangles reaching far outside
    for (int i = 0; i < 40; i++) begin
      logic signed [23:0] x[3];
      logic signed [23:0] y[3];
      cfg = FULL;
      if (i % 2 == 0) begin
        cfg.sx_max = 14'($urandom_range(0, 30));
        cfg.sy_max = 14'($urandom_range(0, 30));
      end else begin
        cfg.sx_min = 14'($urandom_range(16350, 16383));
        cfg.sy_min = 14'($urandom_range(16350, 16383));
      end
      x = '{-24'sd8388608 + 24'($urandom_range(0, 1000)), 24'sd8388607 - 24'($urandom_range(0, 1000)), 24'($urandom)};
      y = '{24'($urandom), -24'sd8388608 + 24'($urandom_range(0, 1000)), 24'sd8388607 - 24'($urandom_range(0, 1000))};
      add_triangle(x, y, cfg, next_id, 2);
      next_id++;
    end
    drain();
    end_test();
  endtask

  task automatic test_culled();
    tsi_cfg_t cfg;
    begin_test("empty triangles among others");
    commit_gap = 0;
    for (int i = 0; i < 400; i++) begin
      cfg = FULL;
      cfg.cull_neg = $urandom_range(0, 1);
      cfg.cull_pos = $urandom_range(0, 3) == 0;
      if ($urandom_range(0, 4) == 0) begin
        cfg.sx_min = 14'd16000;
        cfg.sx_max = 14'd15000;
      end
      small_triangle(cfg, $urandom_range(0, 8));
    end
    drain();
    end_test();
  endtask

  task automatic test_long_walks();
    logic signed [23:0] x[3];
    logic signed [23:0] y[3];
    begin_test("long walks and large edge values");
    commit_gap = 0;
    // one row of quads across the whole screen
    x = '{24'sd0, 24'sd4194303, 24'sd0};
    y = '{24'sd5000 * 256, 24'sd5000 * 256 + 300, 24'sd5001 * 256 + 100};
    add_triangle(x, y, FULL, next_id, 1);
    next_id++;
    // a tall sliver over the whole height
    x = '{24'sd7000 * 256 + 50, 24'sd7001 * 256 + 200, 24'sd7000 * 256 + 180};
    y = '{-24'sd1000, 24'sd4194303, 24'sd4194303};
    add_triangle(x, y, FULL, next_id, 1);
    next_id++;
    // a large triangle over many tiles
    x = '{24'sd300 * 256 + 11, 24'sd520 * 256 + 99, 24'sd330 * 256 + 200};
    y = '{24'sd310 * 256 + 7, 24'sd350 * 256 + 1, 24'sd560 * 256 + 123};
    add_triangle(x, y, FULL, next_id, 3);
    next_id++;
    // vertices at the limits of the coordinate range
    for (int i = 0; i < 12; i++) begin
      tsi_cfg_t cfg;
      cfg = random_scissor();
      cfg.sx_max = 14'(cfg.sx_min + $urandom_range(0, 60));
      cfg.sy_max = 14'(cfg.sy_min + $urandom_range(0, 60));
      x = '{-24'sd8388608, 24'sd8388607, 24'($urandom)};
      y = '{24'sd8388607, 24'($urandom), -24'sd8388608};
      add_triangle(x, y, cfg, next_id, 1);
      next_id++;
    end
    drain();
    end_test();
  endtask

  task automatic test_backpressure();
    begin_test("backpressure");
    commit_gap = 0;
    for (int phase = 0; phase < 4; phase++) begin
      ready_share = (phase == 0) ? 50 : (phase == 1) ? 10 : (phase == 2) ? 90 : 30;
      for (int i = 0; i < 150; i++) begin
        tsi_cfg_t cfg;
        cfg = FULL;
        if ($urandom_range(0, 9) == 0) begin
          cfg.cull_pos = 1'b1;
        end
        small_triangle(cfg, $urandom_range(0, 30));
      end
      drain();
    end
    ready_share = 100;
    end_test();
  endtask

  // a core reset at any point of the traffic drops everything in flight,
  // and a triangle committed in the first cycle after it is handled
  task automatic test_core_reset();
    begin_test("core reset in traffic");
    commit_gap = 0;
    for (int round = 0; round < 16; round++) begin
      ready_share = (round % 3 == 0) ? 30 : 100;
      for (int i = 0; i < 60; i++) begin
        small_triangle(FULL, $urandom_range(0, 20));
      end
      repeat ($urandom_range(10, 1500)) @(negedge clk);
      reset_cycles = $urandom_range(4, 12) + 1;
      while (rst !== 1'b1) begin
        @(negedge clk);
      end
      expected.delete();
      records_waiting.delete();
      slots_in_use = 0;
      write_slot = '0;
      stall_length = 0;
      small_triangle(FULL, 10);
      store[0] = records_waiting.pop_front();
      write_slot = 6'd1;
      slots_in_use = 1;
      commit_at_release = 1'b1;
      for (int i = 0; i < 40; i++) begin
        small_triangle(FULL, $urandom_range(0, 20));
      end
      drain();
    end
    ready_share = 100;
    end_test();
  endtask

  // measured rate with the quad port always ready
  task automatic test_rate();
    longint start_time;
    int quads_before;
    int markers_before;
    begin_test("rate with the port always ready");
    ready_share = 100;
    commit_gap = 0;
    quads_before = quads_seen;
    markers_before = markers_seen;
    for (int i = 0; i < 200; i++) begin
      small_triangle(FULL, 12);
    end
    start_time = $time;
    drain();
    $display("rate: %0d quads and %0d markers in %0d cycles", quads_seen - quads_before,
             markers_seen - markers_before, ($time - start_time) / 909 - 20);
    end_test();
  endtask

  logic [95:0] direct_expected_w1[$];
  logic [95:0] direct_expected_w2[$];
  int          direct_checked = 0;

  always @(posedge clk) begin
    if (!rst && direct_qw_valid) begin
      if (direct_expected_w1.size() == 0) begin
        fail("direct unit gave weights with nothing expected");
      end else begin
        logic [95:0] w1;
        logic [95:0] w2;
        w1 = direct_expected_w1.pop_front();
        w2 = direct_expected_w2.pop_front();
        direct_checked++;
        for (int i = 0; i < 4; i++) begin
          if (direct_qw_w1[24*i +: 24] !== w1[24*i +: 24] || direct_qw_w2[24*i +: 24] !== w2[24*i +: 24]) begin
            fail($sformatf("fragment %0d: w1 %h w2 %h, expected %h %h", i, direct_qw_w1[24*i +: 24],
                           direct_qw_w2[24*i +: 24], w1[24*i +: 24], w2[24*i +: 24]));
          end
        end
      end
    end
  end

  task automatic direct_quad(input logic [24:0] y, input logic [5:0] n, input logic [49:0] e[8]);
    logic [95:0] w1;
    logic [95:0] w2;
    direct_y = y;
    direct_n = n;
    for (int i = 0; i < 4; i++) begin
      direct_e1[50*i +: 50] = e[i];
      direct_e2[50*i +: 50] = e[4 + i];
      w1[24*i +: 24] = weight(e[i], y, n);
      w2[24*i +: 24] = weight(e[4 + i], y, n);
    end
    direct_expected_w1.push_back(w1);
    direct_expected_w2.push_back(w2);
    direct_valid = 1'b1;
    @(posedge clk);
    while (!direct_ready) begin
      @(posedge clk);
    end
    @(negedge clk);
    direct_valid = 1'b0;
  endtask

  function automatic logic [49:0] signed_value(input logic [49:0] magnitude);
    return $urandom_range(0, 1) ? -magnitude : magnitude;
  endfunction

  task automatic test_rounding();
    logic [49:0] e[8];
    logic [24:0] y;
    begin_test("weights at rounding ties and carries");
    @(negedge clk);
    for (int round = 0; round < 400; round++) begin
      case (round % 5)
        0: begin
          // Es = 2^17 against Y = odd x 64: exact tie below the short result
          y = 25'({$urandom_range(32769, 65535), 1'b1}) << 6;
          for (int i = 0; i < 8; i++) begin
            e[i] = signed_value(50'd1 << $urandom_range(0, 47));
          end
        end
        1: begin
          // Es = 3 x 2^16 against Y = odd x 256: exact tie below the long result
          y = 25'({$urandom_range(16385, 32767), 1'b1}) << 8;
          for (int i = 0; i < 8; i++) begin
            e[i] = signed_value(50'd3 << $urandom_range(0, 46));
          end
        end
        2: begin
          // ties again, with low bits of E that lie below Es and must not count
          y = 25'({$urandom_range(32769, 65535), 1'b1}) << 6;
          for (int i = 0; i < 8; i++) begin
            int k;
            k = $urandom_range(18, 47);
            e[i] = signed_value((50'd1 << k) | (50'($urandom) & ((50'd1 << (k - 17)) - 1)));
          end
        end
        3: begin
          // all-ones significands, where rounding carries into the exponent
          y = $urandom_range(0, 1) ? 25'h1000000 : 25'h800001 + 25'($urandom_range(0, 3));
          for (int i = 0; i < 8; i++) begin
            int k;
            k = $urandom_range(17, 47);
            e[i] = signed_value(((50'd1 << 18) - 1) << (k - 17));
          end
        end
        default: begin
          // extremes and random values
          y = 25'h800001 + 25'($urandom_range(0, 8388607));
          for (int i = 0; i < 8; i++) begin
            case ($urandom_range(0, 5))
              0: e[i] = '0;
              1: e[i] = signed_value(50'd1);
              2: e[i] = signed_value((50'd1 << 48) - 1);
              3: e[i] = -(50'd1 << 47);
              default: e[i] = signed_value((50'($urandom) << 18 | 50'($urandom)) & ((50'd1 << $urandom_range(1, 48)) - 1));
            endcase
          end
        end
      endcase
      direct_quad(y, 6'($urandom_range(0, 48)), e);
    end
    repeat (20) @(negedge clk);
    if (direct_expected_w1.size() != 0) begin
      fail($sformatf("%0d quads of the direct unit never came out", direct_expected_w1.size()));
    end
    end_test();
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    repeat (6) @(negedge clk);
    rst = 1'b0;

    test_rounding();
    test_small();
    test_thin();
    test_shared_edges();
    test_scissor();
    test_culled();
    test_long_walks();
    test_backpressure();
    test_core_reset();
    test_rate();

    $display("%0d quads, %0d markers checked", quads_seen, markers_seen);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
