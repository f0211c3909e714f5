module tb_issue;
  import tb_issue_pkg::*;

  localparam int LANES = 2;
  localparam int PAIRS = 256;
  localparam int LATENCY = 11;
  localparam int SCENARIO_LIMIT = 400000;

  typedef enum int {
    READY_HIGH,
    READY_RANDOM,
    READY_TOGGLE,
    READY_POSITION,
    READY_LOW30
  } ready_mode_t;

  class Scenario;
    string       name;
    int          triangles = 40;
    int          comp_min = 1;
    int          comp_max = 32;
    int          quad_max = 4;
    int          empty_percent = 10;
    ready_mode_t ready_mode = READY_HIGH;
    int          feed_gap = 0;
    int          write_gap_percent = 0;
    bit          write_by_bank = 1'b0;
    int          head_start = 1;
    bit          steady = 1'b0;
    int          reset_at = 0;

    function new(string name);
      this.name = name;
    endfunction
  endclass

  typedef class Quad;

  class Triangle;
    int          comp_m1;
    int          base;
    int          pairs;
    int          reads_through = -1;
    logic [71:0] coef [32];
    Quad         quads [$];
  endclass

  class Quad;
    Triangle     owner;
    logic [63:0] desc;
    logic [95:0] w1;
    logic [95:0] w2;
    int          pushed_at;
  endclass

  class Item;
    bit      retire;
    Triangle owner;
    Quad     quad;
  endclass

  typedef struct {
    int           edge_due;
    int           transfer_edge;
    int           comp;
    logic [127:0] data;
  } beat_t;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = !clk;

  // write side
  logic        cw_valid = 1'b0;
  logic        cw_ready;
  logic        cw_bank = 1'b0;
  logic [7:0]  cw_addr = '0;
  logic [71:0] cw_data = '0;
  logic        cw_idle;

  // weighted quads
  logic        qw_valid = 1'b0;
  logic        qw_ready;
  logic        qw_retire = 1'b0;
  logic [63:0] qw_desc = '0;
  logic [7:0]  qw_coef_base = '0;
  logic [4:0]  qw_comp_m1 = '0;
  logic [95:0] qw_w1 = '0;
  logic [95:0] qw_w2 = '0;

  logic        quad_valid;
  logic        quad_ready = 1'b0;
  logic [63:0] quad_data;

  logic        cr_valid;
  logic        cr_bank;
  logic [7:0]  cr_addr;
  logic [71:0] cr_data_even;
  logic [71:0] cr_data_odd;

  logic                lane_valid;
  logic [71:0]         lane_coef_even;
  logic [71:0]         lane_coef_odd;
  logic                lane_coef_sel;
  logic [LANES*48-1:0] lane_wpair_a;
  logic [LANES*48-1:0] lane_wpair_b;
  logic                lane_wpair_sel;
  logic                lane_clk_en;
  logic                lane_clk;
  logic [LANES-1:0]    lane_out_valid;
  logic [LANES*24-1:0] lane_out_result;

  logic        free_valid;
  logic [4:1]  free_comp_m1;
  logic        ev_quad;
  logic        ev_stall;
  logic        vary_valid;
  logic [127:0] vary_data;

  tsi_coef_store u_store (
    .clk          (clk),
    .rst          (rst),
    .cw_valid     (cw_valid),
    .cw_ready     (cw_ready),
    .cw_bank      (cw_bank),
    .cw_addr      (cw_addr),
    .cw_data      (cw_data),
    .cw_idle      (cw_idle),
    .cr_valid     (cr_valid),
    .cr_bank      (cr_bank),
    .cr_addr      (cr_addr),
    .cr_data_even (cr_data_even),
    .cr_data_odd  (cr_data_odd)
  );

  tsi_issue #(.LANES(LANES)) u_issue (
    .clk            (clk),
    .rst            (rst),
    .qw_valid       (qw_valid),
    .qw_ready       (qw_ready),
    .qw_retire      (qw_retire),
    .qw_desc        (qw_desc),
    .qw_coef_base   (qw_coef_base),
    .qw_comp_m1     (qw_comp_m1),
    .qw_w1          (qw_w1),
    .qw_w2          (qw_w2),
    .quad_valid     (quad_valid),
    .quad_ready     (quad_ready),
    .quad_data      (quad_data),
    .cr_valid       (cr_valid),
    .cr_bank        (cr_bank),
    .cr_addr        (cr_addr),
    .cr_data_even   (cr_data_even),
    .cr_data_odd    (cr_data_odd),
    .lane_valid     (lane_valid),
    .lane_coef_even (lane_coef_even),
    .lane_coef_odd  (lane_coef_odd),
    .lane_coef_sel  (lane_coef_sel),
    .lane_wpair_a   (lane_wpair_a),
    .lane_wpair_b   (lane_wpair_b),
    .lane_wpair_sel (lane_wpair_sel),
    .lane_clk_en    (lane_clk_en),
    .free_valid     (free_valid),
    .free_comp_m1   (free_comp_m1),
    .ev_quad        (ev_quad),
    .ev_stall       (ev_stall)
  );

  tsi_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_clk_en),
    .test_enable (1'b0),
    .gated_clk   (lane_clk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    tsi_lane u_lane (
      .clk        (lane_clk),
      .rst        (rst),
      .in_valid   (lane_valid),
      .coef_even  (lane_coef_even),
      .coef_odd   (lane_coef_odd),
      .coef_sel   (lane_coef_sel),
      .wpair_a    (lane_wpair_a[48*lane +: 48]),
      .wpair_b    (lane_wpair_b[48*lane +: 48]),
      .wpair_sel  (lane_wpair_sel),
      .out_valid  (lane_out_valid[lane]),
      .out_result (lane_out_result[24*lane +: 24])
    );
  end

  tsi_vary_pack #(.LANES(LANES)) u_pack (
    .clk             (clk),
    .rst             (rst),
    .lane_out_valid  (lane_out_valid),
    .lane_out_result (lane_out_result),
    .vary_valid      (vary_valid),
    .vary_data       (vary_data)
  );

  // record store, checked on its own
  logic         rw_valid = 1'b0;
  logic         rw_ready;
  logic [5:0]   rw_slot = '0;
  logic [511:0] rw_data = '0;
  logic         rr_valid = 1'b0;
  logic         rr_ready;
  logic [5:0]   rr_slot = '0;
  logic         rr_rvalid;
  logic [511:0] rr_rdata;

  tsi_record_store u_records (
    .clk       (clk),
    .rst       (rst),
    .rw_valid  (rw_valid),
    .rw_ready  (rw_ready),
    .rw_slot   (rw_slot),
    .rw_data   (rw_data),
    .rr_valid  (rr_valid),
    .rr_ready  (rr_ready),
    .rr_slot   (rr_slot),
    .rr_rvalid (rr_rvalid),
    .rr_rdata  (rr_rdata)
  );

  // bench state
  Scenario     cfg;
  int          now;
  int          errors;
  int          printed;

  Triangle     pending [$];
  // Flags stand beside the handles because Verilator 5.046 gets a null test
  // wrong inside a longer && chain.
  Triangle     writing;
  bit          write_active;
  int          write_comp;
  bit          write_wait_idle;
  Triangle     committed [$];
  Triangle     held_back;
  bit          held_valid;
  bit          hold_first;
  bit          feeding;
  Item         feed [$];
  int          feed_wait;
  Quad         sent [$];
  Triangle     retiring [$];
  beat_t       beats [$];
  bit          pair_busy [PAIRS];
  int          pair_next;

  bit          reset_seen;
  bit          cw_taken;
  bit          qw_taken;
  int          reads_issued;
  int          reads_fed;
  bit          have_transfer;
  int          last_transfer;
  int          last_comps;
  int          first_transfer;
  int          ready_low_last;
  int          drop_position;
  int          lane_cycles;
  int          lane_cycles_due;
  int          transfers;
  int          quads_made;
  int          quads_dropped;
  int          beats_seen;
  int          frees;
  int          cw_stalls;
  int          stall_events;
  int          stall_cycles;
  bit          first_access;
  int          quad_events;
  int          latency_min;
  int          latency_max;

  function automatic void fail(string text);
    errors++;
    if (printed < 10) begin
      printed++;
      $display("  error at edge %0d: %s", now, text);
    end
  endfunction

  function automatic logic [127:0] beat_data(Quad quad, int comp);
    logic [71:0]  coef;
    logic [23:0]  result;
    logic [127:0] data;
    coef = quad.owner.coef[comp];
    for (int fragment = 0; fragment < 4; fragment++) begin
      result = lane_sum(coef[23:0], coef[47:24], coef[71:48],
                        quad.w1[24*fragment +: 24], quad.w2[24*fragment +: 24]);
      data[32*fragment +: 32] = fp24_to_fp32(result);
    end
    return data;
  endfunction

  function automatic logic [95:0] random96();
    return {$urandom(), $urandom(), $urandom()};
  endfunction

  function automatic void make_triangles();
    for (int index = 0; index < cfg.triangles; index++) begin
      Triangle triangle;
      int      quads;
      triangle = new();
      triangle.comp_m1 = $urandom_range(cfg.comp_max - 1, cfg.comp_min - 1);
      triangle.pairs = triangle.comp_m1 / 2 + 1;
      for (int comp = 0; comp <= triangle.comp_m1; comp++)
        triangle.coef[comp] = {8'($urandom()), $urandom(), $urandom()};
      if ($urandom_range(99, 0) < cfg.empty_percent)
        quads = 0;
      else
        quads = $urandom_range(cfg.quad_max, 1);
      for (int quad_index = 0; quad_index < quads; quad_index++) begin
        Quad quad;
        quad = new();
        quad.owner = triangle;
        quad.desc = {12'd0, 1'b0, 5'(triangle.comp_m1), 16'($urandom()), 4'($urandom()),
                     26'($urandom())};
        quad.w1 = random96();
        quad.w2 = random96();
        triangle.quads.push_back(quad);
        quads_made++;
      end
      pending.push_back(triangle);
    end
  endfunction

  function automatic void release_triangle(Triangle triangle);
    Item item;
    foreach (triangle.quads[index]) begin
      item = new();
      item.retire = 1'b0;
      item.owner = triangle;
      item.quad = triangle.quads[index];
      feed.push_back(item);
    end
    item = new();
    item.retire = 1'b1;
    item.owner = triangle;
    feed.push_back(item);
  endfunction

  function automatic bit pairs_free(int base, int pairs);
    for (int pair = 0; pair < pairs; pair++)
      if (pair_busy[(base + pair) % PAIRS])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void mark_pairs(Triangle triangle, bit busy);
    for (int pair = 0; pair < triangle.pairs; pair++)
      pair_busy[(triangle.base + pair) % PAIRS] = busy;
  endfunction

  // a core reset drops everything but the triangle held back, which is fed
  // in the first cycle after the reset
  function automatic void drop_all();
    quads_dropped += sent.size();
    foreach (feed[index])
      if (!feed[index].retire)
        quads_dropped++;
    foreach (committed[index])
      quads_dropped += committed[index].quads.size();
    if (write_active)
      quads_dropped += writing.quads.size();
    sent.delete();
    feed.delete();
    committed.delete();
    retiring.delete();
    beats.delete();
    write_active = 1'b0;
    write_wait_idle = 1'b0;
    for (int pair = 0; pair < PAIRS; pair++)
      pair_busy[pair] = 1'b0;
    pair_next = 0;
    if (held_valid) begin
      mark_pairs(held_back, 1'b1);
      pair_next = (held_back.base + held_back.pairs) % PAIRS;
      release_triangle(held_back);
      held_valid = 1'b0;
    end
    hold_first = 1'b0;
    have_transfer = 1'b0;
    reads_issued = 0;
    reads_fed = 0;
  endfunction

  // everything the design sees at edge now, sampled just after the inputs
  // were driven at the falling edge before it
  task automatic sample();
    Item  item;
    Quad  quad;

    now++;

    // core reset window
    if (rst) begin
      if (reset_seen) begin
        if (quad_valid)
          fail("quad_valid high during reset");
        if (vary_valid)
          fail("vary_valid high during reset");
        if (free_valid)
          fail("free_valid high during reset");
      end
    end

    // coefficient writes and commit
    if (!rst && write_wait_idle && cw_idle) begin
      write_wait_idle = 1'b0;
      if (hold_first && !held_valid) begin
        held_back = writing;
        held_valid = 1'b1;
      end else begin
        committed.push_back(writing);
      end
      write_active = 1'b0;
    end
    cw_taken = cw_valid && cw_ready;
    qw_taken = qw_valid && qw_ready;
    if (!rst && cw_valid && cw_ready) begin
      write_comp++;
      if (write_comp > writing.comp_m1)
        write_wait_idle = 1'b1;
    end
    if (!rst && cw_valid && !cw_ready)
      cw_stalls++;

    // weighted quads and retire markers
    if (!rst && qw_valid && qw_ready) begin
      item = feed.pop_front();
      if (item.retire) begin
        item.owner.reads_through = reads_fed;
        retiring.push_back(item.owner);
      end else begin
        item.quad.pushed_at = now;
        reads_fed += item.owner.comp_m1 + 1;
        sent.push_back(item.quad);
      end
    end

    if (!rst && cr_valid)
      reads_issued++;
    if (!rst && lane_valid)
      lane_cycles++;
    if (!rst && ev_quad)
      quad_events++;
    if (!rst && ev_stall)
      stall_events++;
    if (!quad_ready)
      ready_low_last = now;
    if (!rst && quad_valid && !quad_ready)
      stall_cycles++;

    // descriptor port
    if (!rst && quad_valid && quad_ready) begin
      if (sent.size() == 0) begin
        fail("descriptor transferred with no quad outstanding");
      end else begin
        int comps;
        int due;
        quad = sent.pop_front();
        comps = quad.owner.comp_m1 + 1;
        if (quad_data !== quad.desc)
          fail($sformatf("descriptor %h, expected %h", quad_data, quad.desc));
        if (have_transfer) begin
          due = last_transfer + 2 * last_comps;
          if (now < due)
            fail($sformatf("descriptor taken at %0d while the lanes are busy until %0d", now, due));
          if (cfg.steady && now != due && quad.pushed_at <= due - 5 && ready_low_last < last_transfer)
            fail($sformatf("lanes idle for %0d cycles with a quad waiting since edge %0d",
                           now - due, quad.pushed_at));
        end else begin
          first_transfer = now;
        end
        for (int comp = 0; comp < comps; comp++) begin
          beat_t beat;
          beat.edge_due = now + LATENCY + 2 * comp;
          beat.transfer_edge = now;
          beat.comp = comp;
          beat.data = beat_data(quad, comp);
          beats.push_back(beat);
        end
        have_transfer = 1'b1;
        last_transfer = now;
        last_comps = comps;
        lane_cycles_due += 2 * comps;
        transfers++;
        drop_position = (drop_position + 1) % (2 * comps);
      end
    end

    // varying port
    if (!rst && vary_valid) begin
      if (beats.size() == 0) begin
        fail("varying beat with none expected");
      end else begin
        beat_t beat;
        beat = beats.pop_front();
        beats_seen++;
        if (beat.edge_due != now)
          fail($sformatf("beat %0d of transfer %0d at edge %0d, expected %0d",
                         beat.comp, beat.transfer_edge, now, beat.edge_due));
        else if (vary_data !== beat.data)
          fail($sformatf("beat %0d of transfer %0d is %h, expected %h",
                         beat.comp, beat.transfer_edge, vary_data, beat.data));
        if (beat.comp == 0) begin
          latency_min = (now - beat.transfer_edge < latency_min) ? now - beat.transfer_edge : latency_min;
          latency_max = (now - beat.transfer_edge > latency_max) ? now - beat.transfer_edge : latency_max;
        end
      end
    end else if (!rst && beats.size() != 0 && beats[0].edge_due <= now) begin
      fail($sformatf("beat %0d of transfer %0d missing at edge %0d",
                     beats[0].comp, beats[0].transfer_edge, beats[0].edge_due));
      void'(beats.pop_front());
    end

    // retire markers free in order, after the last read
    if (!rst && free_valid) begin
      if (retiring.size() == 0) begin
        fail("free pulse with no marker outstanding");
      end else begin
        Triangle triangle;
        triangle = retiring.pop_front();
        frees++;
        if (free_comp_m1 != 4'(triangle.comp_m1 >> 1))
          fail($sformatf("free_comp_m1 %0d, expected %0d", free_comp_m1, triangle.comp_m1 >> 1));
        if (reads_issued < triangle.reads_through)
          fail($sformatf("free after %0d reads, the triangle's last read is %0d",
                         reads_issued, triangle.reads_through));
        mark_pairs(triangle, 1'b0);
      end
    end

    // both write ports take a transfer in the first cycle after a core reset
    if (!rst && reset_seen && cfg.reset_at != 0) begin
      first_access = 1'b1;
      if (!(cw_valid && cw_ready))
        fail("no coefficient write in the first cycle after reset");
      if (!(qw_valid && qw_ready))
        fail("no weighted quad in the first cycle after reset");
    end

    if (rst && !reset_seen)
      drop_all();
    reset_seen = rst;
  endtask

  // inputs for the next edge, from the state up to the last one
  task automatic drive();
    bit   reset_next;
    bit   ready_next;
    int   comp;
    Item  item;

    reset_next = cfg.reset_at != 0 && now + 1 >= cfg.reset_at && now + 1 < cfg.reset_at + 4;
    rst = reset_next;

    if (!write_active && !write_wait_idle && pending.size() != 0 && !reset_next) begin
      if (pairs_free(pair_next, pending[0].pairs)) begin
        writing = pending.pop_front();
        write_active = 1'b1;
        writing.base = pair_next;
        mark_pairs(writing, 1'b1);
        pair_next = (pair_next + writing.pairs) % PAIRS;
        write_comp = 0;
      end
    end

    if (write_active && !write_wait_idle && !reset_next) begin
      if (!(cw_valid && !cw_taken) && $urandom_range(99, 0) < cfg.write_gap_percent) begin
        cw_valid = 1'b0;
      end else begin
        comp = write_comp;
        if (cfg.write_by_bank)
          comp = (write_comp <= writing.comp_m1 / 2) ? 2 * write_comp
                                                      : 2 * (write_comp - writing.comp_m1 / 2) - 1;
        cw_valid = 1'b1;
        cw_bank = comp[0];
        cw_addr = 8'((writing.base + comp / 2) % PAIRS);
        cw_data = writing.coef[comp];
      end
    end else begin
      cw_valid = 1'b0;
    end

    if (!feeding && (committed.size() >= cfg.head_start || (pending.size() == 0 && !write_active)))
      feeding = 1'b1;
    if (feeding)
      while (committed.size() != 0)
        release_triangle(committed.pop_front());

    if (feed.size() != 0 && !reset_next) begin
      if (qw_valid && !qw_taken) begin
        qw_valid = 1'b1;
      end else if (feed_wait > 0) begin
        feed_wait--;
        qw_valid = 1'b0;
      end else begin
        item = feed[0];
        qw_valid = 1'b1;
        qw_retire = item.retire;
        qw_comp_m1 = 5'(item.owner.comp_m1);
        if (item.retire) begin
          qw_desc = {$urandom(), $urandom()};
          qw_coef_base = 8'($urandom());
          qw_w1 = random96();
          qw_w2 = random96();
        end else begin
          qw_desc = item.quad.desc;
          qw_coef_base = 8'(item.owner.base);
          qw_w1 = item.quad.w1;
          qw_w2 = item.quad.w2;
        end
        feed_wait = cfg.feed_gap < 0 ? $urandom_range(6, 0) : cfg.feed_gap;
      end
    end else begin
      qw_valid = 1'b0;
    end

    case (cfg.ready_mode)
      READY_HIGH:     ready_next = 1'b1;
      READY_RANDOM:   ready_next = 1'($urandom_range(1, 0));
      READY_TOGGLE:   ready_next = !quad_ready;
      READY_POSITION: ready_next = !(have_transfer && now == last_transfer + drop_position);
      READY_LOW30:    ready_next = !(have_transfer && now < last_transfer + 30);
      default:        ready_next = 1'b1;
    endcase
    quad_ready = ready_next;
  endtask

  task automatic cycle();
    @(negedge clk);
    drive();
    #1;
    sample();
  endtask

  function automatic bit drained();
    return pending.size() == 0 && !write_active && !write_wait_idle && committed.size() == 0
        && !held_valid && feed.size() == 0 && sent.size() == 0 && beats.size() == 0
        && retiring.size() == 0 && !qw_valid && !cw_valid;
  endfunction

  task automatic run(Scenario scenario);
    cfg = scenario;
    errors = 0;
    printed = 0;
    pending.delete();
    write_active = 1'b0;
    write_wait_idle = 1'b0;
    committed.delete();
    held_valid = 1'b0;
    hold_first = scenario.reset_at != 0;
    feeding = 1'b0;
    feed.delete();
    feed_wait = 0;
    sent.delete();
    retiring.delete();
    beats.delete();
    for (int pair = 0; pair < PAIRS; pair++)
      pair_busy[pair] = 1'b0;
    pair_next = 0;
    reads_issued = 0;
    reads_fed = 0;
    have_transfer = 1'b0;
    drop_position = 0;
    lane_cycles = 0;
    lane_cycles_due = 0;
    transfers = 0;
    quads_made = 0;
    quads_dropped = 0;
    beats_seen = 0;
    frees = 0;
    cw_stalls = 0;
    stall_events = 0;
    stall_cycles = 0;
    first_access = 1'b0;
    quad_events = 0;
    ready_low_last = 0;
    latency_min = 1000;
    latency_max = 0;
    now = 0;

    // reset between scenarios
    @(negedge clk);
    rst = 1'b1;
    cw_valid = 1'b0;
    qw_valid = 1'b0;
    quad_ready = 1'b0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    reset_seen = 1'b0;

    make_triangles();
    while (!drained() && now < SCENARIO_LIMIT)
      cycle();
    if (now >= SCENARIO_LIMIT)
      fail("scenario did not finish");

    // quiet tail
    repeat (40)
      cycle();
    if (lane_clk_en)
      fail("lane clock enabled with the lanes idle");
    if (quad_valid)
      fail("quad_valid high with nothing left");

    if (transfers != quads_made - quads_dropped)
      fail($sformatf("%0d descriptors transferred, %0d quads made, %0d dropped by reset",
                     transfers, quads_made, quads_dropped));
    if (scenario.reset_at == 0 && lane_cycles != lane_cycles_due)
      fail($sformatf("%0d lane cycles, expected %0d", lane_cycles, lane_cycles_due));
    if (scenario.reset_at == 0 && quad_events != transfers)
      fail($sformatf("%0d ev_quad pulses for %0d transfers", quad_events, transfers));
    if (scenario.reset_at == 0 && stall_events != stall_cycles)
      fail($sformatf("%0d ev_stall pulses for %0d stall cycles", stall_events, stall_cycles));
    if (scenario.reset_at != 0 && !first_access)
      fail("reset never ended inside the scenario");
    if (transfers != 0 && (latency_min != LATENCY || latency_max != LATENCY))
      fail($sformatf("latency from %0d to %0d", latency_min, latency_max));
    if (scenario.steady) begin
      int window;
      window = last_transfer + 2 * last_comps - first_transfer;
      // eight-component fragments, four per quad and two lane cycles per component
      $display("  fragments_per_kcycle %0.1f over %0d cycles, lane busy %0d",
               1000.0 * lane_cycles_due / 4.0 / window, window, lane_cycles);
      if (lane_cycles != window)
        fail($sformatf("lanes idle for %0d cycles in steady state", window - lane_cycles));
    end
    $display("  %0d quads, %0d beats, %0d frees, latency %0d, write stalls %0d, descriptor stalls %0d",
             transfers, beats_seen, frees, latency_max, cw_stalls, stall_events);
  endtask

  int passed;
  int failed;

  // random writes and reads on a few slots, so that requests meet often
  task automatic record_store_check();
    logic [511:0] records [64];
    bit           written [64];
    logic [511:0] expected;
    int           due;
    int           reads;
    int           collisions;
    bit           write_taken;
    cfg = new("record_store");
    errors = 0;
    printed = 0;
    now = 0;
    due = -1;
    reads = 0;
    collisions = 0;
    write_taken = 1'b0;
    for (int slot = 0; slot < 64; slot++)
      written[slot] = 1'b0;
    @(negedge clk);
    rst = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (3000) begin
      @(negedge clk);
      if (!rw_valid || write_taken) begin
        rw_valid = $urandom_range(1, 0) == 1;
        rw_slot = 6'($urandom_range(7, 0));
        rw_data = {16{$urandom()}};
      end
      rr_valid = $urandom_range(1, 0) == 1;
      rr_slot = 6'($urandom_range(7, 0));
      if (rr_valid && !written[rr_slot])
        rr_valid = 1'b0;
      #1;
      now++;
      if (rr_rvalid != (due == now))
        fail($sformatf("rr_rvalid %0d, read due at edge %0d", rr_rvalid, due));
      else if (rr_rvalid && rr_rdata !== expected)
        fail("record read data wrong");
      if (rr_valid && rr_ready) begin
        if (due > now)
          fail("second read accepted while one is in flight");
        expected = records[rr_slot];
        due = now + 2;
        reads++;
        if (rw_valid)
          collisions++;
        if (rw_ready)
          fail("write ready in the cycle of an accepted read");
      end
      write_taken = rw_valid && rw_ready;
      if (write_taken) begin
        records[rw_slot] = rw_data;
        written[rw_slot] = 1'b1;
      end
    end
    rw_valid = 1'b0;
    rr_valid = 1'b0;
    if (reads < 500 || collisions < 100)
      fail($sformatf("only %0d reads and %0d collisions", reads, collisions));
    $display("  %0d reads, %0d with a write waiting", reads, collisions);
    if (errors == 0) begin
      passed++;
      $display("PASS record_store");
    end else begin
      failed++;
      $display("FAIL record_store (%0d errors)", errors);
    end
  endtask

  task automatic check(Scenario scenario, bit need_write_stalls, bit need_stalls);
    run(scenario);
    if (need_write_stalls && cw_stalls == 0)
      fail("no write queue stall seen");
    if (need_stalls && stall_events == 0)
      fail("no descriptor stall seen");
    if (errors == 0) begin
      passed++;
      $display("PASS %s", scenario.name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", scenario.name, errors);
    end
  endtask

  initial begin
    Scenario scenario;
    int      seed;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    passed = 0;
    failed = 0;

    scenario = new("ready_high_8_components");
    scenario.comp_min = 8;
    scenario.comp_max = 8;
    scenario.empty_percent = 0;
    scenario.head_start = 8;
    scenario.steady = 1'b1;
    check(scenario, 1'b0, 1'b0);

    scenario = new("ready_high_mixed");
    scenario.comp_min = 2;
    scenario.triangles = 60;
    scenario.head_start = 8;
    scenario.steady = 1'b1;
    check(scenario, 1'b0, 1'b0);

    scenario = new("ready_random");
    scenario.ready_mode = READY_RANDOM;
    scenario.triangles = 80;
    scenario.feed_gap = -1;
    scenario.write_gap_percent = 20;
    check(scenario, 1'b0, 1'b1);

    scenario = new("ready_toggle");
    scenario.ready_mode = READY_TOGGLE;
    scenario.triangles = 80;
    check(scenario, 1'b0, 1'b0);

    scenario = new("ready_drop_position_8_components");
    scenario.ready_mode = READY_POSITION;
    scenario.comp_min = 8;
    scenario.comp_max = 8;
    scenario.quad_max = 8;
    check(scenario, 1'b0, 1'b1);

    scenario = new("ready_drop_position_3_components");
    scenario.ready_mode = READY_POSITION;
    scenario.comp_min = 3;
    scenario.comp_max = 3;
    scenario.quad_max = 8;
    check(scenario, 1'b0, 1'b1);

    scenario = new("ready_low_30_after_each");
    scenario.ready_mode = READY_LOW30;
    scenario.triangles = 30;
    check(scenario, 1'b0, 1'b1);

    scenario = new("one_component_and_empty");
    scenario.comp_min = 1;
    scenario.comp_max = 2;
    scenario.empty_percent = 40;
    scenario.triangles = 120;
    scenario.feed_gap = 3;
    check(scenario, 1'b0, 1'b0);

    scenario = new("write_queue_stalls");
    scenario.comp_min = 24;
    scenario.comp_max = 32;
    scenario.quad_max = 2;
    scenario.triangles = 40;
    scenario.empty_percent = 0;
    scenario.ready_mode = READY_RANDOM;
    scenario.write_by_bank = 1'b1;
    scenario.head_start = 2;
    check(scenario, 1'b1, 1'b0);

    scenario = new("reset_mid_traffic");
    scenario.triangles = 40;
    scenario.reset_at = 300;
    check(scenario, 1'b0, 1'b0);

    record_store_check();

    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

endmodule
