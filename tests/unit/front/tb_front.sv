module tb_front;

  import tsi_model_pkg::*;

  localparam int IDLE_LIMIT = 4000;

  logic clk;
  logic rst;
  logic test_en;

  initial clk = 1'b0;
  always #5 clk = !clk;

  // ports of the front end
  logic         tri_valid;
  logic [127:0] tri_data;
  logic         tri_ready;
  logic         cfg_loaded;
  logic         cfg_enable;
  logic         cfg_cull_neg;
  logic         cfg_cull_pos;
  logic [13:0]  cfg_sx_min;
  logic [13:0]  cfg_sx_max;
  logic [13:0]  cfg_sy_min;
  logic [13:0]  cfg_sy_max;
  logic         ev_triangle;
  logic         ev_culled;
  logic         cw_valid;
  logic         cw_ready;
  logic         cw_bank;
  logic [7:0]   cw_addr;
  logic [71:0]  cw_data;
  logic         cw_idle;
  logic         rw_valid;
  logic         rw_ready;
  logic [5:0]   rw_slot;
  logic [511:0] rw_data;
  logic         tri_commit;
  logic         free_valid;
  logic [4:0]   free_comp_m1;
  logic         busy;

  // between the front-end units
  logic         setup_start;
  logic         setup_ready;
  logic         alloc_ready;
  logic [7:0]   alloc_pair;
  logic [5:0]   alloc_slot;
  logic [143:0] setup_vertices;
  logic [15:0]  setup_id;
  logic [4:0]   setup_comp_m1;
  logic         setup_cull_neg;
  logic         setup_cull_pos;
  logic [13:0]  setup_sx_min;
  logic [13:0]  setup_sx_max;
  logic [13:0]  setup_sy_min;
  logic [13:0]  setup_sy_max;
  logic         component_valid;
  logic         component_ready;
  logic [95:0]  component_data;
  logic         component_bank;
  logic [7:0]   component_addr;
  logic         component_last;
  logic [2:0]   coef_drained;
  logic         rcp_in_valid;
  logic [49:0]  rcp_in_area;
  logic         rcp_out_valid;
  logic         rcp_out_ready;
  logic [24:0]  rcp_out_y;
  logic [5:0]   rcp_out_n;

  tsi_input u_input (
    .clk             (clk),
    .rst             (rst),
    .tri_valid       (tri_valid),
    .tri_data        (tri_data),
    .tri_ready       (tri_ready),
    .cfg_loaded      (cfg_loaded),
    .cfg_enable      (cfg_enable),
    .cfg_cull_neg    (cfg_cull_neg),
    .cfg_cull_pos    (cfg_cull_pos),
    .cfg_sx_min      (cfg_sx_min),
    .cfg_sx_max      (cfg_sx_max),
    .cfg_sy_min      (cfg_sy_min),
    .cfg_sy_max      (cfg_sy_max),
    .ev_triangle     (ev_triangle),
    .setup_start     (setup_start),
    .setup_ready     (setup_ready),
    .alloc_ready     (alloc_ready),
    .alloc_pair      (alloc_pair),
    .setup_vertices  (setup_vertices),
    .setup_id        (setup_id),
    .setup_comp_m1   (setup_comp_m1),
    .setup_cull_neg  (setup_cull_neg),
    .setup_cull_pos  (setup_cull_pos),
    .setup_sx_min    (setup_sx_min),
    .setup_sx_max    (setup_sx_max),
    .setup_sy_min    (setup_sy_min),
    .setup_sy_max    (setup_sy_max),
    .component_valid (component_valid),
    .component_ready (component_ready),
    .component_data  (component_data),
    .component_bank  (component_bank),
    .component_addr  (component_addr),
    .component_last  (component_last)
  );

  tsi_alloc u_alloc (
    .clk           (clk),
    .rst           (rst),
    .setup_comp_m1 (setup_comp_m1),
    .setup_start   (setup_start),
    .alloc_ready   (alloc_ready),
    .alloc_pair    (alloc_pair),
    .alloc_slot    (alloc_slot),
    .free_valid    (free_valid),
    .free_comp_m1  (free_comp_m1[4:1]),
    .busy          (busy)
  );

  tsi_setup_edge u_edge (
    .clk            (clk),
    .rst            (rst),
    .test_en        (test_en),
    .setup_start    (setup_start),
    .setup_ready    (setup_ready),
    .setup_vertices (setup_vertices),
    .setup_id       (setup_id),
    .setup_comp_m1  (setup_comp_m1),
    .setup_cull_neg (setup_cull_neg),
    .setup_cull_pos (setup_cull_pos),
    .setup_sx_min   (setup_sx_min),
    .setup_sx_max   (setup_sx_max),
    .setup_sy_min   (setup_sy_min),
    .setup_sy_max   (setup_sy_max),
    .alloc_pair     (alloc_pair),
    .alloc_slot     (alloc_slot),
    .rcp_in_valid   (rcp_in_valid),
    .rcp_in_area    (rcp_in_area),
    .rcp_out_valid  (rcp_out_valid),
    .rcp_out_ready  (rcp_out_ready),
    .rcp_out_y      (rcp_out_y),
    .rcp_out_n      (rcp_out_n),
    .coef_drained   (coef_drained),
    .rw_valid       (rw_valid),
    .rw_ready       (rw_ready),
    .rw_slot        (rw_slot),
    .rw_data        (rw_data),
    .tri_commit     (tri_commit),
    .ev_culled      (ev_culled)
  );

  tsi_setup_rcp u_rcp (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (rcp_in_valid),
    .in_area   (rcp_in_area),
    .out_valid (rcp_out_valid),
    .out_ready (rcp_out_ready),
    .out_y     (rcp_out_y),
    .out_n     (rcp_out_n)
  );

  tsi_setup_attr u_attr (
    .clk             (clk),
    .rst             (rst),
    .component_valid (component_valid),
    .component_ready (component_ready),
    .component_data  (component_data),
    .component_bank  (component_bank),
    .component_addr  (component_addr),
    .component_last  (component_last),
    .cw_valid        (cw_valid),
    .cw_ready        (cw_ready),
    .cw_bank         (cw_bank),
    .cw_addr         (cw_addr),
    .cw_data         (cw_data),
    .cw_idle         (cw_idle),
    .coef_drained    (coef_drained)
  );

  // results

  int passed;
  int failed;

  function automatic void check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 30)
        $display("FAIL %0t: %s", $time, message);
    end
  endfunction

  // triangles

  class front_triangle;
    int          tag;
    logic [23:0] x [3];
    logic [23:0] y [3];
    logic [15:0] id;
    int          count;
    logic [31:0] attr [32][3];
  endclass

  typedef struct {
    int          tag;
    logic        bank;
    logic [7:0]  addr;
    logic [71:0] data;
  } write_t;

  typedef struct {
    int           tag;
    int           count;
    logic [5:0]   slot;
    logic [511:0] data;
  } record_t;

  // knobs of the stand-ins, in percent per cycle
  int valid_percent;
  int cw_ready_percent;
  int drain_percent;
  int rw_ready_percent;
  int free_percent;
  int free_delay;
  bit frees_enabled;
  int cfg_change_percent;
  int enable_off_percent;

  // driver and scoreboard state
  logic [127:0]  beats [$];
  bit            beat_header [$];
  front_triangle sending [$];
  write_t        expected_writes [$];
  record_t       expected_records [$];
  int            drained [int];
  int            next_tag;
  int            next_pair;
  int            next_slot;
  int            accepted;
  int            committed;
  int            freed;
  int            expected_culled;
  int            seen_triangles;
  int            seen_culled;
  int            cycle;
  int            last_progress;
  int            commit_cycles [$];
  int            records_checked;
  int            writes_checked;
  int            empty_records;
  int            negative_records;
  int            reset_headers;
  bit            commit_last;
  bit            enable_last;
  bit            loaded_last;
  bit            reset_last;
  int            reset_cycles;
  int            load_delay;
  bit            header_after_reset;
  bit            quick_reload;
  bit            watch_first;
  int            reset_edge;
  tsi_cfg_t      header_cfg;

  // coefficient store stand-in: two-entry queue per bank
  typedef struct {
    int          tag;
    logic [7:0]  addr;
    logic [71:0] data;
  } queued_t;

  queued_t     bank_queue [2][$];
  logic [71:0] memory [2][256];
  logic [1:0]  bank_full;
  logic        banks_empty;
  logic        cw_ready_random;

  assign cw_ready = !bank_full[cw_bank] && cw_ready_random;
  assign cw_idle = banks_empty;

  // issue stand-in: frees in order after a delay
  int free_queue [$];
  int free_due [$];

  function automatic int percent(input int value);
    return ($urandom_range(0, 99) < value) ? 1 : 0;
  endfunction

  function automatic logic [31:0] special_fp32();
    logic [31:0] table_values [16];
    table_values = '{32'h00000000, 32'h80000000, 32'h7f800000, 32'hff800000,
                     32'h7fc00000, 32'h7f800001, 32'hffffffff, 32'h00000001,
                     32'h807fffff, 32'h00800000, 32'h7f7fffff, 32'h5f800000,
                     32'h5fffffff, 32'h60000000, 32'h20800000, 32'h207fffff};
    return table_values[$urandom_range(0, 15)];
  endfunction

  function automatic logic [31:0] random_fp32(input logic [31:0] near);
    logic [31:0] value;
    logic [7:0]  exponent;
    case ($urandom_range(0, 11))
      0: value = $urandom;
      1, 2: value = {1'($urandom), 8'($urandom_range(110, 144)), 23'($urandom)};
      3: value = special_fp32();
      4: value = near ^ (32'd1 << $urandom_range(0, 22));
      5: value = near + 32'($urandom_range(0, 300)) - 32'd150;
      6: begin
        exponent = near[30:23] + 8'($urandom_range(0, 60)) - 8'd30;
        value = {near[31], exponent, near[22:0]};
      end
      7: value = {!near[31], near[30:0]};
      8: value = near;
      9: value = {1'($urandom), 8'($urandom_range(180, 254)), 23'($urandom)};
      10: value = {1'($urandom), 8'($urandom_range(1, 70)), 23'($urandom)};
      default: value = {1'($urandom), 8'($urandom_range(120, 134)), 16'($urandom), 7'h40};
    endcase
    return value;
  endfunction

  // mostly small triangles on screen, so that most records are not empty
  function automatic int random_kind();
    int pick;
    pick = $urandom_range(0, 99);
    if (pick < 45)
      return 0;
    if (pick < 60)
      return 1;
    if (pick < 70)
      return 2;
    if (pick < 80)
      return 3;
    if (pick < 88)
      return 4;
    return 5;
  endfunction

  function automatic int random_count();
    case ($urandom_range(0, 5))
      0: return 1;
      1: return 32;
      default: return $urandom_range(1, 32);
    endcase
  endfunction

  function automatic logic [23:0] extreme_coordinate();
    case ($urandom_range(0, 4))
      0: return 24'h800000;
      1: return 24'h7fffff;
      2: return 24'h800001;
      3: return 24'h000000;
      default: return 24'($urandom);
    endcase
  endfunction

  function automatic front_triangle new_triangle(input int kind, input int count);
    front_triangle t;
    int base_x;
    int base_y;
    int span;
    int step_x;
    int step_y;
    int factor;
    t = new();
    t.tag = next_tag;
    next_tag++;
    t.id = 16'($urandom);
    t.count = count;
    case (kind)
      0: begin
        span = $urandom_range(1, 12) * 256;
        base_x = $urandom_range(0, 600) * 256;
        base_y = $urandom_range(0, 600) * 256;
        for (int k = 0; k < 3; k++) begin
          t.x[k] = 24'(base_x + $urandom_range(0, span));
          t.y[k] = 24'(base_y + $urandom_range(0, span));
        end
      end
      1: begin
        for (int k = 0; k < 3; k++) begin
          t.x[k] = 24'($urandom);
          t.y[k] = 24'($urandom);
        end
      end
      2: begin
        for (int k = 0; k < 3; k++) begin
          t.x[k] = extreme_coordinate();
          t.y[k] = extreme_coordinate();
        end
      end
      3: begin
        base_x = $urandom_range(0, 4000) * 64;
        base_y = $urandom_range(0, 4000) * 64;
        step_x = $urandom_range(0, 2000) - 1000;
        step_y = $urandom_range(0, 2000) - 1000;
        factor = $urandom_range(0, 6) - 3;
        t.x[0] = 24'(base_x);
        t.y[0] = 24'(base_y);
        t.x[1] = 24'(base_x + step_x);
        t.y[1] = 24'(base_y + step_y);
        t.x[2] = 24'(base_x + factor * step_x);
        t.y[2] = 24'(base_y + factor * step_y);
      end
      4: begin
        base_x = $urandom_range(0, 2000) * 256 + 129;
        base_y = $urandom_range(0, 2000) * 256 + $urandom_range(0, 255);
        for (int k = 0; k < 3; k++) begin
          t.x[k] = 24'(base_x + $urandom_range(0, 254));
          t.y[k] = 24'(base_y + $urandom_range(0, 3000));
        end
      end
      default: begin
        base_x = -$urandom_range(0, 40) * 256;
        base_y = $urandom_range(0, 100) * 256 - 12800;
        for (int k = 0; k < 3; k++) begin
          t.x[k] = 24'(base_x + $urandom_range(0, 20 * 256));
          t.y[k] = 24'(base_y + $urandom_range(0, 20 * 256));
        end
      end
    endcase
    for (int c = 0; c < 32; c++) begin
      t.attr[c][0] = random_fp32(32'h3f800000 ^ (32'($urandom) & 32'h8f7fffff));
      t.attr[c][1] = random_fp32(t.attr[c][0]);
      t.attr[c][2] = random_fp32(t.attr[c][0]);
    end
    return t;
  endfunction

  function automatic front_triangle fixed_triangle(input int x0, input int y0, input int x1, input int y1,
                                                   input int x2, input int y2, input int count);
    front_triangle t;
    t = new_triangle(0, count);
    t.x[0] = 24'(x0);
    t.y[0] = 24'(y0);
    t.x[1] = 24'(x1);
    t.y[1] = 24'(y1);
    t.x[2] = 24'(x2);
    t.y[2] = 24'(y2);
    return t;
  endfunction

  function automatic void schedule(input front_triangle t);
    logic [127:0] beat;
    sending.push_back(t);
    beat = '0;
    beat[119:0] = {t.x[2], t.y[1], t.x[1], t.y[0], t.x[0]};
    beat[127:120] = 8'($urandom);
    beats.push_back(beat);
    beat_header.push_back(1'b1);
    beat = {$urandom, $urandom, $urandom, $urandom};
    beat[23:0] = t.y[2];
    beat[39:24] = t.id;
    beat[44:40] = 5'(t.count - 1);
    beats.push_back(beat);
    beat_header.push_back(1'b0);
    for (int c = 0; c < t.count; c++) begin
      beat = {32'($urandom), t.attr[c][2], t.attr[c][1], t.attr[c][0]};
      beats.push_back(beat);
      beat_header.push_back(1'b0);
    end
  endfunction

  // expectations are fixed when the first header beat is taken, with the configuration of that cycle
  function automatic void expect_triangle(input front_triangle t, input tsi_cfg_t cfg);
    tsi_setup_t s;
    record_t    r;
    write_t     w;
    int         pairs;
    s = edge_setup(t.x[0], t.y[0], t.x[1], t.y[1], t.x[2], t.y[2], cfg);
    if (s.culled)
      expected_culled++;
    if (s.negative)
      negative_records++;
    for (int c = 0; c < t.count; c++) begin
      w.tag = t.tag;
      w.bank = 1'(c % 2);
      w.addr = 8'((next_pair + c / 2) % 256);
      w.data = coefficients(t.attr[c][0], t.attr[c][1], t.attr[c][2]);
      expected_writes.push_back(w);
    end
    r.tag = t.tag;
    r.count = t.count;
    r.slot = 6'(next_slot);
    r.data = record(s, t.id, 5'(t.count - 1), 8'(next_pair));
    expected_records.push_back(r);
    drained[t.tag] = 0;
    pairs = (t.count + 1) / 2;
    next_pair = (next_pair + pairs) % 256;
    next_slot = (next_slot + 1) % 64;
  endfunction

  function automatic void clear_state();
    beats.delete();
    beat_header.delete();
    sending.delete();
    expected_writes.delete();
    expected_records.delete();
    drained.delete();
    bank_queue[0].delete();
    bank_queue[1].delete();
    free_queue.delete();
    free_due.delete();
    next_pair = 0;
    next_slot = 0;
    accepted = 0;
    committed = 0;
    freed = 0;
    expected_culled = 0;
    seen_triangles = 0;
    seen_culled = 0;
  endfunction

  function automatic string hex512(input logic [511:0] value);
    return $sformatf("%0h", value);
  endfunction

  // one process for every stand-in, sampling at the edge and driving with nonblocking assignments
  always @(posedge clk) begin
    cycle++;

    if (rst) begin
      if (!reset_last)
        clear_state();
      if (reset_last)
        check(!tri_ready, "tri_ready high during reset");
      commit_last = 1'b0;
      reset_edge = cycle;
      watch_first = quick_reload;
    end else begin
      // triangle port
      if (!loaded_last)
        check(!tri_ready, "tri_ready high before the configuration is loaded");
      if (tri_valid && tri_ready) begin
        last_progress = cycle;
        if (beat_header[0]) begin
          check(enable_last, "first header beat taken after a cycle with enable low");
          reset_headers += int'(watch_first);
          if (watch_first)
            check(cycle == reset_edge + 2, $sformatf("first header after reset taken %0d cycles after it, expected 2",
                                                     cycle - reset_edge));
          watch_first = 1'b0;
          header_cfg.enable = cfg_enable;
          header_cfg.cull_neg = cfg_cull_neg;
          header_cfg.cull_pos = cfg_cull_pos;
          header_cfg.sx_min = cfg_sx_min;
          header_cfg.sx_max = cfg_sx_max;
          header_cfg.sy_min = cfg_sy_min;
          header_cfg.sy_max = cfg_sy_max;
          expect_triangle(sending.pop_front(), header_cfg);
          accepted++;
        end
        void'(beats.pop_front());
        void'(beat_header.pop_front());
      end
      if (ev_triangle)
        seen_triangles++;
      if (ev_culled)
        seen_culled++;

      // coefficient store: the queue head leaves when no read takes the macro
      for (int b = 0; b < 2; b++) begin
        if (bank_queue[b].size() != 0 && percent(drain_percent)) begin
          memory[b][bank_queue[b][0].addr] = bank_queue[b][0].data;
          drained[bank_queue[b][0].tag]++;
          void'(bank_queue[b].pop_front());
        end
      end
      if (cw_valid && cw_ready) begin
        write_t  w;
        queued_t q;
        last_progress = cycle;
        if (expected_writes.size() == 0) begin
          check(1'b0, "coefficient write with none expected");
        end else begin
          w = expected_writes.pop_front();
          writes_checked++;
          check(cw_bank == w.bank && cw_addr == w.addr && cw_data == w.data,
                $sformatf("triangle %0d write bank %0d addr %0d data %h, expected bank %0d addr %0d data %h",
                          w.tag, cw_bank, cw_addr, cw_data, w.bank, w.addr, w.data));
          q.tag = w.tag;
          q.addr = cw_addr;
          q.data = cw_data;
          bank_queue[cw_bank].push_back(q);
        end
      end

      // record store
      check(tri_commit == commit_last, "tri_commit is not one cycle after the record write");
      commit_last = 1'b0;
      if (rw_valid && rw_ready) begin
        record_t r;
        commit_last = 1'b1;
        last_progress = cycle;
        if (expected_records.size() == 0) begin
          check(1'b0, "record write with none expected");
        end else begin
          r = expected_records.pop_front();
          records_checked++;
          empty_records += int'(r.data[468]);
          check(rw_slot == r.slot && rw_data == r.data,
                $sformatf("triangle %0d record slot %0d data %s, expected slot %0d data %s",
                          r.tag, rw_slot, hex512(rw_data), r.slot, hex512(r.data)));
          check(drained[r.tag] == r.count,
                $sformatf("triangle %0d committed with %0d of %0d coefficients in the banks", r.tag, drained[r.tag], r.count));
          free_queue.push_back(r.count - 1);
          commit_cycles.push_back(cycle);
          free_due.push_back(cycle + free_delay + $urandom_range(0, free_delay));
          committed++;
        end
      end

      // busy and frees
      if (committed - freed > 0)
        check(busy, "busy low while a triangle is allocated");
      if (accepted == freed && beats.size() == 0)
        check(!busy, "busy high with nothing allocated");
      check(committed - freed <= 64, "more than 64 triangles allocated");
      if (free_valid)
        freed++;
    end

    // next inputs
    if (reset_cycles > 0) begin
      reset_cycles--;
      rst <= 1'b1;
      cfg_loaded <= 1'b0;
      tri_valid <= 1'b0;
      tri_data <= {$urandom, $urandom, $urandom, $urandom};
      if (reset_cycles == 0 && header_after_reset) begin
        clear_state();
        schedule(new_triangle(random_kind(), random_count()));
        tri_valid <= 1'b1;
        tri_data <= beats[0];
      end
      if (reset_cycles == 0) begin
        rst <= 1'b0;
        if (load_delay == 0)
          cfg_loaded <= 1'b1;
      end
    end else begin
      if (load_delay > 0) begin
        load_delay--;
        if (load_delay == 0)
          cfg_loaded <= 1'b1;
      end
      if (!(tri_valid && !tri_ready) || rst) begin
        if (beats.size() != 0 && percent(valid_percent)) begin
          tri_valid <= 1'b1;
          tri_data <= beats[0];
        end else begin
          tri_valid <= 1'b0;
          tri_data <= {$urandom, $urandom, $urandom, $urandom};
        end
      end
    end

    enable_last = cfg_enable;
    loaded_last = cfg_loaded;
    reset_last = rst;
    if (percent(cfg_change_percent)) begin
      cfg_cull_neg <= percent(20);
      cfg_cull_pos <= percent(20);
      if (percent(70)) begin
        cfg_sx_min <= 14'd0;
        cfg_sx_max <= 14'h3fff;
        cfg_sy_min <= 14'd0;
        cfg_sy_max <= 14'h3fff;
      end else begin
        cfg_sx_min <= 14'($urandom_range(0, 700));
        cfg_sx_max <= 14'($urandom_range(0, 800));
        cfg_sy_min <= 14'($urandom_range(0, 700));
        cfg_sy_max <= 14'($urandom_range(0, 800));
      end
    end
    cfg_enable <= !percent(enable_off_percent);

    cw_ready_random <= percent(cw_ready_percent);
    bank_full[0] <= bank_queue[0].size() == 2;
    bank_full[1] <= bank_queue[1].size() == 2;
    banks_empty <= bank_queue[0].size() == 0 && bank_queue[1].size() == 0;
    rw_ready <= percent(rw_ready_percent);

    if (!rst && frees_enabled && free_queue.size() != 0 && free_due[0] <= cycle && percent(free_percent)) begin
      free_valid <= 1'b1;
      free_comp_m1 <= 5'(free_queue.pop_front());
      void'(free_due.pop_front());
    end else begin
      free_valid <= 1'b0;
      free_comp_m1 <= 5'($urandom);
    end
  end

  // phases

  task automatic wait_quiet(input string name);
    int start;
    start = cycle;
    last_progress = cycle;
    while (beats.size() != 0 || expected_records.size() != 0 || expected_writes.size() != 0 ||
           free_queue.size() != 0 || free_valid) begin
      @(posedge clk);
      if (cycle - last_progress > IDLE_LIMIT) begin
        check(1'b0, $sformatf("%s: no progress for %0d cycles, %0d beats, %0d records and %0d writes outstanding",
                              name, IDLE_LIMIT, beats.size(), expected_records.size(), expected_writes.size()));
        return;
      end
    end
    repeat (8) @(posedge clk);
    check(seen_triangles == accepted, $sformatf("%s: ev_triangle %0d pulses for %0d headers", name, seen_triangles, accepted));
    check(seen_culled == expected_culled, $sformatf("%s: ev_culled %0d pulses, expected %0d", name, seen_culled, expected_culled));
    check(!busy, $sformatf("%s: busy high after every triangle was freed", name));
    $display("phase %s: %0d triangles in %0d cycles", name, accepted, cycle - start);
  endtask

  task automatic normal_knobs();
    valid_percent = 70;
    cw_ready_percent = 75;
    drain_percent = 70;
    rw_ready_percent = 70;
    free_percent = 60;
    free_delay = 5;
    frees_enabled = 1'b1;
    cfg_change_percent = 3;
    enable_off_percent = 0;
  endtask

  task automatic core_reset(input int cycles, input int delay, input bit header_first);
    reset_cycles = cycles;
    load_delay = delay;
    header_after_reset = header_first;
    quick_reload = header_first && delay == 0;
    while (reset_cycles > 0)
      @(posedge clk);
  endtask

  task automatic set_cfg(input bit cull_neg, input bit cull_pos, input int sx_min, input int sx_max,
                         input int sy_min, input int sy_max);
    @(posedge clk);
    cfg_cull_neg <= cull_neg;
    cfg_cull_pos <= cull_pos;
    cfg_sx_min <= 14'(sx_min);
    cfg_sx_max <= 14'(sx_max);
    cfg_sy_min <= 14'(sy_min);
    cfg_sy_max <= 14'(sy_max);
    @(posedge clk);
  endtask

  task automatic directed();
    int saved;
    saved = cfg_change_percent;
    cfg_change_percent = 0;

    // right triangle (1,1) (5,1) (1,5) in pixels, both orientations, with every cull setting
    for (int cull = 0; cull < 4; cull++) begin
      set_cfg(cull[0], cull[1], 0, 16383, 0, 16383);
      schedule(fixed_triangle(256, 256, 1280, 256, 256, 1280, 2));
      schedule(fixed_triangle(256, 256, 256, 1280, 1280, 256, 2));
      wait_quiet($sformatf("orientation, cull %0d", cull));
    end

    // zero area: collinear and coincident vertices, with and without culling
    for (int cull = 0; cull < 2; cull++) begin
      set_cfg(cull[0], cull[0], 0, 16383, 0, 16383);
      schedule(fixed_triangle(256, 256, 1280, 1280, 2304, 2304, 1));
      schedule(fixed_triangle(5000, 700, 5000, 700, 5000, 700, 3));
      schedule(fixed_triangle(0, 0, 0, 800, 0, 4000, 32));
      wait_quiet("zero area");
    end

    // extreme coordinates, both orientations
    set_cfg(0, 0, 0, 16383, 0, 16383);
    schedule(fixed_triangle(-8388608, -8388608, 8388607, -8388608, -8388608, 8388607, 1));
    schedule(fixed_triangle(-8388608, -8388608, -8388608, 8388607, 8388607, -8388608, 32));
    schedule(fixed_triangle(8388607, 8388607, -8388608, 8388607, 8388607, -8388608, 2));
    schedule(fixed_triangle(-8388608, 8388607, 8388607, -8388608, 8388607, 8388607, 5));
    schedule(fixed_triangle(8388607, 8388607, 8388607, 8388607, -8388608, -8388608, 1));
    wait_quiet("extreme coordinates");

    // scissor clipping, an empty scissor, boxes between pixel centres and off screen
    set_cfg(0, 0, 3, 7, 2, 9);
    schedule(fixed_triangle(0, 0, 4096, 0, 0, 4096, 1));
    schedule(fixed_triangle(2560, 2560, 2600, 2560, 2560, 2600, 1));
    wait_quiet("scissor");
    set_cfg(0, 0, 9, 3, 0, 16383);
    schedule(fixed_triangle(0, 0, 4096, 0, 0, 4096, 2));
    wait_quiet("empty scissor");
    set_cfg(0, 0, 0, 16383, 0, 16383);
    schedule(fixed_triangle(2689, 2689, 2940, 2689, 2689, 2940, 1));
    schedule(fixed_triangle(-5000, -5000, -100, -5000, -5000, -100, 4));
    schedule(fixed_triangle(-5000, 300, 2000, 300, -5000, 2500, 3));
    schedule(fixed_triangle(4194304 - 300, 0, 4194304 + 3000, 0, 4194304 - 300, 3000, 1));
    wait_quiet("boxes");

    // FP32 specials in every position
    for (int n = 0; n < 12; n++) begin
      front_triangle t;
      t = new_triangle(0, 32);
      for (int c = 0; c < 32; c++)
        for (int k = 0; k < 3; k++)
          t.attr[c][k] = (($urandom_range(0, 2) == 0) ? special_fp32() : random_fp32(t.attr[c][0]));
      schedule(t);
    end
    wait_quiet("FP specials");

    cfg_change_percent = saved;
  endtask

  task automatic random_triangles(input int count, input string name);
    for (int n = 0; n < count; n++)
      schedule(new_triangle(random_kind(), random_count()));
    wait_quiet(name);
  endtask

  task automatic full_rings();
    // 80 one-component triangles with no frees: the record ring stops at 64
    frees_enabled = 1'b0;
    for (int n = 0; n < 80; n++)
      schedule(new_triangle(0, 1));
    repeat (2000) @(posedge clk);
    check(committed - freed == 64, $sformatf("record ring full: %0d allocated, expected 64", committed - freed));
    check(!tri_ready, "tri_ready high with the record ring full and the skid buffer occupied");
    frees_enabled = 1'b1;
    wait_quiet("record ring full");

    // 20 triangles of 32 components: the coefficient ring stops at 16
    frees_enabled = 1'b0;
    for (int n = 0; n < 20; n++)
      schedule(new_triangle(0, 32));
    repeat (3000) @(posedge clk);
    check(committed - freed == 16, $sformatf("coefficient ring full: %0d allocated, expected 16", committed - freed));
    frees_enabled = 1'b1;
    wait_quiet("coefficient ring full");
  endtask

  task automatic resets();
    for (int n = 0; n < 12; n++) begin
      for (int k = 0; k < 4; k++)
        schedule(new_triangle(random_kind(), random_count()));
      repeat ($urandom_range(5, 120)) @(posedge clk);
      core_reset($urandom_range(4, 8), (n % 3 == 0) ? 0 : $urandom_range(1, 5), 1'b1);
      for (int k = 0; k < 3; k++)
        schedule(new_triangle(random_kind(), random_count()));
      wait_quiet($sformatf("reset %0d", n));
    end
  endtask

  task automatic enable_toggle();
    enable_off_percent = 30;
    random_triangles(40, "enable toggled");
    enable_off_percent = 0;
  endtask

  task automatic throughput(input int count);
    int first;
    int last;
    int rate_x10;
    valid_percent = 100;
    cw_ready_percent = 100;
    drain_percent = 100;
    rw_ready_percent = 100;
    free_percent = 100;
    free_delay = 0;
    cfg_change_percent = 0;
    @(posedge clk);
    commit_cycles.delete();
    for (int n = 0; n < 40; n++)
      schedule(new_triangle(0, count));
    wait_quiet($sformatf("throughput %0d", count));
    if (commit_cycles.size() >= 40) begin
      first = commit_cycles[9];
      last = commit_cycles[39];
      rate_x10 = (last - first) * 10 / 30;
      $display("throughput: %0d components, %0d.%0d cycles per triangle, limit %0d", count, rate_x10 / 10, rate_x10 % 10, 4 + count);
      check(last - first <= 30 * (4 + count), $sformatf("throughput with %0d components: %0d cycles for 30 triangles, limit %0d",
                                                        count, last - first, 30 * (4 + count)));
    end else begin
      check(1'b0, $sformatf("throughput with %0d components: only %0d commits", count, commit_cycles.size()));
    end
    normal_knobs();
  endtask

  initial begin
    int seed;
    int random_count_total;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("triangles=%d", random_count_total))
      random_count_total = 400;
    void'($urandom(seed));
    $display("seed %0d", seed);

    passed = 0;
    failed = 0;
    records_checked = 0;
    writes_checked = 0;
    empty_records = 0;
    negative_records = 0;
    reset_headers = 0;
    cycle = 0;
    next_tag = 0;
    test_en = 1'b0;
    rst = 1'b1;
    tri_valid = 1'b0;
    tri_data = '0;
    cfg_loaded = 1'b0;
    cfg_enable = 1'b1;
    cfg_cull_neg = 1'b0;
    cfg_cull_pos = 1'b0;
    cfg_sx_min = 14'd0;
    cfg_sx_max = 14'h3fff;
    cfg_sy_min = 14'd0;
    cfg_sy_max = 14'h3fff;
    free_valid = 1'b0;
    free_comp_m1 = '0;
    rw_ready = 1'b0;
    cw_ready_random = 1'b0;
    bank_full = '0;
    banks_empty = 1'b1;
    commit_last = 1'b0;
    reset_last = 1'b0;
    enable_last = 1'b1;
    loaded_last = 1'b0;
    reset_cycles = 0;
    load_delay = 0;
    clear_state();
    normal_knobs();

    core_reset(5, 3, 1'b0);
    directed();
    random_triangles(random_count_total, "random");
    full_rings();
    resets();
    enable_toggle();
    throughput(1);
    throughput(2);
    throughput(8);
    throughput(32);

    $display("records %0d (%0d empty, %0d with negative area), coefficient writes %0d", records_checked, empty_records,
             negative_records, writes_checked);
    $display("headers offered in the first cycle after a reset and taken in the second: %0d", reset_headers);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
