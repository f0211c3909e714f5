`timescale 1ps / 1ps

module ring_tb;

  localparam int RING_CYCLE = 4000;
  localparam int AGE_LIMIT = 16 * RING_CYCLE;
  localparam int SETTLE = 40 * RING_CYCLE;

  localparam logic [7:0] ADDRESS_CONTROL   = 8'h00;
  localparam logic [7:0] ADDRESS_SCISSOR_X = 8'h01;
  localparam logic [7:0] ADDRESS_SCISSOR_Y = 8'h02;
  localparam logic [7:0] ADDRESS_STATUS    = 8'h03;
  localparam logic [7:0] ADDRESS_TRIANGLES = 8'h10;
  localparam logic [7:0] ADDRESS_STALLS    = 8'h13;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic rst;
  logic ring_rst;

  logic        ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [47:0] ring_out_data;

  logic        cfg_loaded;
  logic        cfg_enable;
  logic        cfg_cull_neg;
  logic        cfg_cull_pos;
  logic [13:0] cfg_sx_min;
  logic [13:0] cfg_sx_max;
  logic [13:0] cfg_sy_min;
  logic [13:0] cfg_sy_max;

  logic ev_triangle = 1'b0;
  logic ev_culled = 1'b0;
  logic ev_quad = 1'b0;
  logic ev_stall = 1'b0;
  logic busy = 1'b0;

  tsi_reset_sync core_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  tsi_reset_sync ring_reset (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .rst   (ring_rst)
  );

  tsi_ring_node dut (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .clk            (clk),
    .rst            (rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .cfg_loaded     (cfg_loaded),
    .cfg_enable     (cfg_enable),
    .cfg_cull_neg   (cfg_cull_neg),
    .cfg_cull_pos   (cfg_cull_pos),
    .cfg_sx_min     (cfg_sx_min),
    .cfg_sx_max     (cfg_sx_max),
    .cfg_sy_min     (cfg_sy_min),
    .cfg_sy_max     (cfg_sy_max),
    .ev_triangle    (ev_triangle),
    .ev_culled      (ev_culled),
    .ev_quad        (ev_quad),
    .ev_stall       (ev_stall),
    .busy           (busy)
  );

  // clocks: 909 ps against 4 ns with a random walk of the phase
  initial begin
    forever begin
      #455 clk = 1'b1;
      #454 clk = 1'b0;
    end
  end

  int unsigned ring_offset;

  initial begin
    if (!$value$plusargs("phase=%d", ring_offset)) begin
      ring_offset = 1234;
    end
    #(ring_offset % RING_CYCLE);
    forever begin
      #(RING_CYCLE / 2 - 7 + $urandom_range(0, 14)) ring_clk = !ring_clk;
    end
  end

  // bookkeeping
  int errors = 0;
  int passed = 0;
  int failed = 0;
  int errors_at_start = 0;
  string test_name;

  task automatic fail(input string message);
    errors++;
    if (errors < 30) begin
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

  // reference of the ring registers; every change is a new version
  typedef struct packed {
    logic        enable;
    logic        cull_neg;
    logic        cull_pos;
    logic [13:0] sx_min;
    logic [13:0] sx_max;
    logic [13:0] sy_min;
    logic [13:0] sy_max;
  } config_t;

  localparam config_t DEFAULT_CONFIG = '{1'b1, 1'b0, 1'b0, 14'd0, 14'h3FFF, 14'd0, 14'h3FFF};

  config_t versions[$];
  longint  version_time = 0;
  int      core_version = 0;

  function automatic config_t current_config();
    return versions[versions.size() - 1];
  endfunction

  function automatic logic [31:0] config_register(input logic [7:0] address);
    config_t value;
    value = current_config();
    case (address)
      ADDRESS_CONTROL: return {29'd0, value.cull_pos, value.cull_neg, value.enable};
      ADDRESS_SCISSOR_X: return {2'b00, value.sx_max, 2'b00, value.sx_min};
      ADDRESS_SCISSOR_Y: return {2'b00, value.sy_max, 2'b00, value.sy_min};
      default: return 32'd0;
    endcase
  endfunction

  // histories of the core values behind the snapshots, in ring buffers
  localparam int DEPTH = 1024;

  longint      history_start[6][DEPTH];
  logic [31:0] history_value[6][DEPTH];
  int          history_count[6];
  logic [31:0] reference_count[4];
  longint ring_reset_end = 0;
  longint core_reset_end = 0;
  longint worst_age = 0;
  longint worst_config_latency = 0;

  function automatic void record(input int index, input logic [31:0] value, input longint when);
    int last;
    last = (history_count[index] + DEPTH - 1) % DEPTH;
    if (history_count[index] > 0 && history_value[index][last] == value) begin
      return;
    end
    history_start[index][history_count[index] % DEPTH] = when;
    history_value[index][history_count[index] % DEPTH] = value;
    history_count[index]++;
  endfunction

  // time since the value was last current, 0 if it still is, -1 if not found
  function automatic longint value_age(input int index, input logic [31:0] value, input longint now);
    int newest;
    newest = history_count[index] - 1;
    for (int i = newest; i >= 0 && i > newest - DEPTH + 1; i--) begin
      if (history_value[index][i % DEPTH] == value) begin
        if (i == newest) begin
          return 0;
        end
        return now - history_start[index][(i + 1) % DEPTH];
      end
      if (now - history_start[index][i % DEPTH] > 2 * AGE_LIMIT) begin
        break;
      end
    end
    return -1;
  endfunction

  task automatic check_snapshot(input int index, input logic [31:0] value, input longint now);
    longint age;
    if (value == 32'd0 && now - ring_reset_end <= AGE_LIMIT) begin
      return;
    end
    age = value_age(index, value, now);
    if (age < 0 || age > AGE_LIMIT) begin
      fail($sformatf("snapshot %0d reads %08h, age %0d ps", index, value, age));
    end else if (age > worst_age) begin
      worst_age = age;
    end
  endtask

  // ring traffic
  logic [47:0] send_queue[$];
  logic [31:0] response_queue[$];
  logic        first_after_reset = 1'b0;
  logic [47:0] first_after_reset_packet;
  logic [47:0] first_after_reset_response;
  logic        first_after_reset_done = 1'b0;

  int background = 0;
  int background_node_share = 0;
  int background_write_share = 0;

  logic        previous_valid = 1'b0;
  logic [47:0] previous_data = '0;
  logic        previous_reset = 1'b1;
  int          previous_kind = 0;

  function automatic logic [47:0] make_packet(input logic [5:0] hop, input logic done, input logic write,
                                              input logic [7:0] address, input logic [31:0] data);
    return {hop, done, write, address, data};
  endfunction

  function automatic logic [7:0] random_address();
    case ($urandom_range(0, 9))
      0: return ADDRESS_CONTROL;
      1: return ADDRESS_SCISSOR_X;
      2: return ADDRESS_SCISSOR_Y;
      3: return ADDRESS_STATUS;
      4: return 8'h10;
      5: return 8'h11;
      6: return 8'h12;
      7: return 8'h13;
      8: return 8'h04 + 8'($urandom_range(0, 11));
      default: return 8'($urandom);
    endcase
  endfunction

  function automatic logic [47:0] foreign_packet();
    logic [5:0] hop;
    logic       done;
    hop = ($urandom_range(0, 2) == 0) ? 6'd0 : 6'($urandom);
    done = (hop == 6'd0) ? 1'b1 : 1'($urandom);
    return make_packet(hop, done, 1'($urandom), 8'($urandom), $urandom);
  endfunction

  task automatic check_output();
    logic [5:0]  hop;
    logic        done;
    logic        write;
    logic [7:0]  address;
    logic [31:0] data;
    logic [47:0] expected;
    config_t     next;
    longint      now;
    now = $time;
    if (previous_reset) begin
      if (ring_out_valid !== 1'b0) begin
        fail("ring_out_valid high in ring reset");
      end
      if (versions.size() == 0 || current_config() != DEFAULT_CONFIG) begin
        versions.push_back(DEFAULT_CONFIG);
      end
      version_time = now;
      ring_reset_end = now;
      return;
    end
    if (ring_out_valid !== previous_valid) begin
      fail($sformatf("ring_out_valid %b after ring_in_valid %b", ring_out_valid, previous_valid));
      return;
    end
    if (!previous_valid) begin
      return;
    end
    {hop, done, write, address, data} = previous_data;
    if (done || hop != 6'd0) begin
      expected = make_packet((hop == 6'd0) ? 6'd0 : hop - 6'd1, done, write, address, data);
      if (ring_out_data !== expected) begin
        fail($sformatf("forwarded %012h as %012h, expected %012h", previous_data, ring_out_data, expected));
      end
    end else begin
      if (ring_out_data[47:32] !== {6'd0, 1'b1, write, address}) begin
        fail($sformatf("access %012h answered with header %04h", previous_data, ring_out_data[47:32]));
      end
      if (write) begin
        if (ring_out_data[31:0] !== data) begin
          fail($sformatf("write %012h echoed %08h", previous_data, ring_out_data[31:0]));
        end
        next = current_config();
        case (address)
          ADDRESS_CONTROL: begin
            next.enable = data[0];
            next.cull_neg = data[1];
            next.cull_pos = data[2];
          end
          ADDRESS_SCISSOR_X: begin
            next.sx_min = data[13:0];
            next.sx_max = data[29:16];
          end
          ADDRESS_SCISSOR_Y: begin
            next.sy_min = data[13:0];
            next.sy_max = data[29:16];
          end
          default: begin
          end
        endcase
        if (address <= ADDRESS_SCISSOR_Y) begin
          versions.push_back(next);
          version_time = now;
        end
      end else begin
        case (address)
          ADDRESS_STATUS: begin
            if (ring_out_data[31:2] !== '0) begin
              fail($sformatf("STATUS reads %08h", ring_out_data[31:0]));
            end
            check_snapshot(4, {31'd0, ring_out_data[0]}, now);
            check_snapshot(5, {31'd0, ring_out_data[1]}, now);
          end
          8'h10, 8'h11, 8'h12, 8'h13: begin
            check_snapshot(int'(address[1:0]), ring_out_data[31:0], now);
          end
          default: begin
            if (ring_out_data[31:0] !== config_register(address)) begin
              fail($sformatf("read of %02h gave %08h, expected %08h", address, ring_out_data[31:0], config_register(address)));
            end
          end
        endcase
      end
    end
  endtask

  always @(negedge ring_clk) begin
    logic starting;
    check_output();
    if (previous_kind == 1) begin
      response_queue.push_back(ring_out_data[31:0]);
    end else if (previous_kind == 2) begin
      first_after_reset_response = ring_out_data;
      first_after_reset_done = 1'b1;
    end
    starting = previous_reset && !ring_rst;
    previous_reset = ring_rst;
    previous_kind = 0;
    if (starting && first_after_reset) begin
      ring_in_valid = 1'b1;
      ring_in_data = first_after_reset_packet;
      first_after_reset = 1'b0;
      previous_kind = 2;
    end else if (send_queue.size() > 0 && !ring_rst) begin
      ring_in_valid = 1'b1;
      ring_in_data = send_queue.pop_front();
      previous_kind = 1;
    end else if (background > 0 && $urandom_range(0, 99) < background) begin
      ring_in_valid = 1'b1;
      if ($urandom_range(0, 99) < background_node_share) begin
        ring_in_data = make_packet(6'd0, 1'b0, $urandom_range(0, 99) < background_write_share, random_address(), $urandom);
      end else begin
        ring_in_data = foreign_packet();
      end
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = {$urandom, 16'($urandom)};
    end
    previous_valid = ring_in_valid;
    previous_data = ring_in_data;
  end

  task automatic ring_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                             output logic [31:0] result);
    int expected;
    expected = response_queue.size() + send_queue.size() + 1;
    send_queue.push_back(make_packet(6'd0, 1'b0, write, address, data));
    while (response_queue.size() < expected) begin
      @(negedge ring_clk);
    end
    result = response_queue[expected - 1];
    response_queue.delete();
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    ring_access(1'b1, address, data, ignored);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] result);
    ring_access(1'b0, address, 32'd0, result);
  endtask

  // core side stimulus and reference
  int event_share = 0;
  int busy_share = 0;
  logic previous_core_reset = 1'b1;
  logic pulse_after_reset = 1'b0;
  logic preset_quads = 1'b0;
  int   quad_pulses = 0;
  logic preset_active = 1'b0;

  function automatic config_t core_config();
    return '{cfg_enable, cfg_cull_neg, cfg_cull_pos, cfg_sx_min, cfg_sx_max, cfg_sy_min, cfg_sy_max};
  endfunction

  always @(negedge clk) begin
    longint now;
    logic [3:0] pulses;
    now = $time;
    pulses = {ev_stall, ev_quad, ev_culled, ev_triangle};
    if (preset_active) begin
      release dut.count_quads;
      preset_active = 1'b0;
    end
    for (int i = 0; i < 4; i++) begin
      if (previous_core_reset) begin
        reference_count[i] = 32'd0;
      end else begin
        reference_count[i] = reference_count[i] + {31'd0, pulses[i]};
      end
      record(i, reference_count[i], now);
    end
    if (preset_quads) begin
      force dut.count_quads = 32'hFFFF_FFFD;
      reference_count[2] = 32'hFFFF_FFFD;
      preset_quads = 1'b0;
      preset_active = 1'b1;
    end
    record(4, {31'd0, cfg_loaded}, now);
    record(5, {31'd0, busy}, now);
    if (previous_core_reset && cfg_loaded !== 1'b0) begin
      fail("cfg_loaded high after an edge in core reset");
    end

    // the shadow moves only forward through the ring versions
    if (cfg_loaded === 1'b1) begin
      int match;
      match = -1;
      for (int j = core_version; j < versions.size(); j++) begin
        if (versions[j] == core_config()) begin
          match = j;
          break;
        end
      end
      if (match < 0) begin
        fail($sformatf("core configuration %h is no ring version from %0d on", core_config(), core_version));
      end else begin
        core_version = match;
      end
    end else if (cfg_loaded !== 1'b0) begin
      fail("cfg_loaded unknown");
    end

    // new stimulus for the next edge
    ev_triangle = $urandom_range(0, 99) < event_share;
    if (previous_core_reset && !rst) begin
      core_reset_end = now;
      if (pulse_after_reset) begin
        ev_triangle = 1'b1;
        pulse_after_reset = 1'b0;
      end
    end
    previous_core_reset = rst;
    ev_culled = $urandom_range(0, 99) < event_share;
    ev_quad = $urandom_range(0, 99) < event_share;
    if (quad_pulses > 0 && !ev_quad) begin
      ev_quad = 1'b1;
      quad_pulses--;
    end
    ev_stall = $urandom_range(0, 99) < event_share;
    if ($urandom_range(0, 99) < busy_share) begin
      busy = !busy;
    end
  end

  // every resting state must end with the core holding the newest version
  longint last_settled = 0;
  longint last_reset_seen = 0;
  logic   delivered = 1'b0;

  always @(negedge ring_clk) begin
    longint now;
    longint settled;
    now = $time;
    if (rst !== 1'b0 || ring_rst !== 1'b0) begin
      last_reset_seen = now;
    end
    settled = version_time;
    if (last_reset_seen > settled) begin
      settled = last_reset_seen;
    end
    if (core_reset_end > settled) begin
      settled = core_reset_end;
    end
    if (ring_reset_end > settled) begin
      settled = ring_reset_end;
    end
    if (settled != last_settled) begin
      last_settled = settled;
      delivered = 1'b0;
    end
    if (!rst && !ring_rst && versions.size() > 0) begin
      if (cfg_loaded === 1'b1 && core_config() == current_config()) begin
        if (!delivered && now - settled > worst_config_latency) begin
          worst_config_latency = now - settled;
        end
        delivered = 1'b1;
      end else if (now - settled > SETTLE) begin
        fail($sformatf("configuration not delivered %0d ps after the last change", now - settled));
        version_time = now;
      end
    end
  end

  // reset timing
  task automatic core_reset_pulse(input int cycles);
    int edges;
    rst_n = 1'b0;
    edges = 0;
    while (rst !== 1'b1) begin
      @(posedge clk);
      #1;
      edges++;
      if (edges > 2) begin
        fail("rst not asserted within two edges of rst_n");
        break;
      end
    end
    @(posedge clk);
    #1;
    if (cfg_loaded !== 1'b0) begin
      fail("cfg_loaded still high in core reset");
    end
    repeat (cycles) @(posedge clk);
    #($urandom_range(1, 900));
    rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse(input int cycles);
    int edges;
    ring_rst_n = 1'b0;
    edges = 0;
    while (ring_rst !== 1'b1) begin
      @(posedge ring_clk);
      #1;
      edges++;
      if (edges > 2) begin
        fail("ring_rst not asserted within two edges of ring_rst_n");
        break;
      end
    end
    repeat (cycles) @(posedge ring_clk);
    #($urandom_range(1, 3990));
    ring_rst_n = 1'b1;
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  task automatic wait_loaded();
    int cycles;
    cycles = 0;
    while (!(cfg_loaded === 1'b1 && core_config() == current_config()) && cycles < 60) begin
      @(negedge ring_clk);
      cycles++;
    end
    if (cycles >= 60) begin
      fail("configuration never loaded");
    end
  endtask

  // tests
  logic [31:0] value;
  logic [31:0] expected_value;

  task automatic test_defaults();
    begin_test("reset values");
    wait_loaded();
    wait_ring(20);
    ring_read(ADDRESS_CONTROL, value);
    if (value !== 32'h0000_0001) fail($sformatf("CONTROL %08h", value));
    ring_read(ADDRESS_SCISSOR_X, value);
    if (value !== 32'h3FFF_0000) fail($sformatf("SCISSOR_X %08h", value));
    ring_read(ADDRESS_SCISSOR_Y, value);
    if (value !== 32'h3FFF_0000) fail($sformatf("SCISSOR_Y %08h", value));
    ring_read(ADDRESS_STATUS, value);
    if (value !== 32'h0000_0001) fail($sformatf("STATUS %08h", value));
    for (int address = 8'h10; address <= 8'h13; address++) begin
      ring_read(8'(address), value);
      if (value !== 32'd0) fail($sformatf("counter %02h %08h", address, value));
    end
    if (core_config() != DEFAULT_CONFIG) fail("core configuration is not the default");
    end_test();
  endtask

  task automatic test_registers();
    begin_test("register access");
    for (int round = 0; round < 200; round++) begin
      logic [7:0] address;
      logic [31:0] data;
      address = random_address();
      data = $urandom;
      if ($urandom_range(0, 1) == 1) begin
        ring_write(address, data);
      end else begin
        ring_read(address, value);
      end
    end
    for (int address = 0; address < 256; address++) begin
      ring_write(8'(address), $urandom);
      ring_read(8'(address), value);
      if (address > 3 && (address < 8'h10 || address > 8'h13) && value !== 32'd0) begin
        fail($sformatf("unlisted address %02h reads %08h", address, value));
      end
    end
    ring_write(ADDRESS_CONTROL, 32'hFFFF_FFF8);
    ring_read(ADDRESS_CONTROL, value);
    if (value !== 32'd0) fail($sformatf("CONTROL keeps unlisted bits: %08h", value));
    ring_write(ADDRESS_SCISSOR_X, 32'hFFFF_FFFF);
    ring_read(ADDRESS_SCISSOR_X, value);
    if (value !== 32'h3FFF_3FFF) fail($sformatf("SCISSOR_X keeps unlisted bits: %08h", value));
    wait_loaded();
    end_test();
  endtask

  task automatic test_forwarding();
    begin_test("packet forwarding");
    background = 100;
    background_node_share = 0;
    wait_ring(400);
    background_node_share = 30;
    background_write_share = 0;
    wait_ring(400);
    background = 0;
    wait_ring(4);
    end_test();
  endtask

  task automatic test_back_to_back();
    begin_test("back-to-back writes to one register");
    // the same register in consecutive ring cycles, the later one wins
    background = 0;
    for (int i = 0; i < 3; i++) begin
      send_queue.push_back(make_packet(6'd0, 1'b0, 1'b1, ADDRESS_SCISSOR_Y, {2'b0, 14'(100 + i), 2'b0, 14'(i)}));
    end
    ring_read(ADDRESS_SCISSOR_Y, value);
    if (value !== {2'b0, 14'd102, 2'b0, 14'd2}) fail($sformatf("SCISSOR_Y %08h after three writes", value));
    wait_loaded();
    if (cfg_sy_min !== 14'd2 || cfg_sy_max !== 14'd102) fail("core scissor is not the last write");
    end_test();
  endtask

  task automatic test_transfer();
    begin_test("configuration transfer");
    for (int round = 0; round < 60; round++) begin
      ring_write(8'($urandom_range(0, 2)), $urandom);
      if ($urandom_range(0, 3) == 0) begin
        wait_ring($urandom_range(0, 30));
      end
      if ($urandom_range(0, 7) == 0) begin
        wait_loaded();
      end
    end
    wait_loaded();
    end_test();
  endtask

  task automatic test_counters();
    logic [31:0] start_value;
    begin_test("counter snapshots");
    event_share = 30;
    busy_share = 5;
    background = 60;
    background_node_share = 60;
    background_write_share = 5;
    wait_ring(3000);
    event_share = 0;
    busy_share = 0;
    background = 0;
    wait_ring(20);
    for (int i = 0; i < 4; i++) begin
      ring_read(8'(8'h10 + i), value);
      if (value !== reference_count[i]) fail($sformatf("counter %0d reads %08h, expected %08h at rest", i, value, reference_count[i]));
    end
    // wrap through the top of the count
    preset_quads = 1'b1;
    wait_ring(2);
    ring_read(8'h12, start_value);
    quad_pulses = 5;
    wait_ring(20);
    ring_read(8'h12, value);
    if (value !== 32'd2) fail($sformatf("QUADS reads %08h after wrapping, expected 2", value));
    end_test();
  endtask

  task automatic test_core_reset();
    begin_test("core reset alone in traffic");
    event_share = 40;
    busy_share = 5;
    background = 50;
    background_node_share = 50;
    background_write_share = 10;
    for (int round = 0; round < 12; round++) begin
      wait_ring($urandom_range(5, 60));
      core_reset_pulse($urandom_range(4, 80));
      // an event in the first cycle after the reset ends is counted
      while (rst !== 1'b0) @(negedge clk);
    end
    event_share = 0;
    busy_share = 0;
    background = 0;
    wait_loaded();
    pulse_after_reset = 1'b1;
    core_reset_pulse(6);
    wait_ring(20);
    ring_read(ADDRESS_TRIANGLES, value);
    if (value !== 32'd1) fail($sformatf("TRIANGLES reads %08h after an event in the first cycle out of reset", value));
    wait_loaded();
    end_test();
  endtask

  task automatic test_ring_reset();
    begin_test("ring reset alone in traffic");
    event_share = 40;
    busy_share = 5;
    for (int round = 0; round < 12; round++) begin
      background = 60;
      background_node_share = 50;
      background_write_share = 30;
      wait_ring($urandom_range(5, 60));
      ring_reset_pulse($urandom_range(4, 30));
      if (cfg_loaded !== 1'b1) fail("cfg_loaded dropped by a ring reset");
    end
    event_share = 0;
    busy_share = 0;
    // an access in the first ring cycle after the reset
    ring_write(ADDRESS_SCISSOR_X, {2'b0, 14'd77, 2'b0, 14'd11});
    background = 0;
    wait_loaded();
    first_after_reset_packet = make_packet(6'd0, 1'b0, 1'b1, ADDRESS_CONTROL, 32'h6);
    first_after_reset_done = 1'b0;
    first_after_reset = 1'b1;
    ring_reset_pulse(4);
    while (!first_after_reset_done) @(negedge ring_clk);
    if (first_after_reset_response !== make_packet(6'd0, 1'b1, 1'b1, ADDRESS_CONTROL, 32'h6)) begin
      fail($sformatf("first access after a ring reset answered %012h", first_after_reset_response));
    end
    wait_loaded();
    if (cfg_sx_min !== 14'd0 || cfg_sx_max !== 14'h3FFF || cfg_enable !== 1'b0 || cfg_cull_pos !== 1'b1) begin
      fail("core did not take the default scissor and the first write");
    end
    end_test();
  endtask

  task automatic test_write_in_core_reset();
    begin_test("ring write during a core reset");
    for (int round = 0; round < 8; round++) begin
      logic [31:0] data;
      data = {2'b0, 14'($urandom), 2'b0, 14'($urandom)};
      fork
        core_reset_pulse(40);
        begin
          wait_ring(2);
          ring_write(ADDRESS_SCISSOR_Y, data);
        end
      join
      wait_loaded();
      if ({2'b0, cfg_sy_max, 2'b0, cfg_sy_min} !== data) fail("written scissor not loaded after the core reset");
    end
    end_test();
  endtask

  task automatic test_both_resets();
    begin_test("random resets of both domains");
    event_share = 30;
    busy_share = 5;
    background = 50;
    background_node_share = 50;
    background_write_share = 20;
    for (int round = 0; round < 40; round++) begin
      fork
        begin
          if ($urandom_range(0, 1) == 1) begin
            #($urandom_range(0, 40000));
            core_reset_pulse($urandom_range(4, 40));
          end
        end
        begin
          if ($urandom_range(0, 1) == 1) begin
            #($urandom_range(0, 40000));
            ring_reset_pulse($urandom_range(4, 12));
          end
        end
      join
      wait_ring($urandom_range(0, 50));
    end
    event_share = 0;
    busy_share = 0;
    background = 0;
    wait_loaded();
    wait_ring(30);
    for (int i = 0; i < 4; i++) begin
      ring_read(8'(8'h10 + i), value);
      if (value !== reference_count[i]) fail($sformatf("counter %0d reads %08h, expected %08h", i, value, reference_count[i]));
    end
    end_test();
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    versions.push_back(DEFAULT_CONFIG);
    for (int i = 0; i < 4; i++) begin
      reference_count[i] = 32'd0;
    end
    #20000;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    test_defaults();
    test_registers();
    test_forwarding();
    test_back_to_back();
    test_transfer();
    test_counters();
    test_core_reset();
    test_ring_reset();
    test_write_in_core_reset();
    test_both_resets();

    $display("oldest snapshot read: %0d ring cycles", (worst_age + RING_CYCLE - 1) / RING_CYCLE);
    $display("slowest configuration delivery: %0d ring cycles", (worst_config_latency + RING_CYCLE - 1) / RING_CYCLE);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
