module tsi_tile_scan (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         tri_commit,

  output logic         rr_valid,
  input  logic         rr_ready,
  output logic [5:0]   rr_slot,
  input  logic         rr_rvalid,
  input  logic [511:0] rr_rdata,

  output logic         sq_valid,
  input  logic         sq_ready,
  output logic         sq_retire,
  output logic         sq_first,
  output logic [12:0]  sq_qx,
  output logic [12:0]  sq_qy,
  output logic [3:0]   sq_mask,
  output logic [15:0]  sq_id,
  output logic [4:0]   sq_comp_m1,
  output logic [7:0]   sq_coef_base,
  output logic [24:0]  sq_rcp_y,
  output logic [5:0]   sq_rcp_n,
  output logic [199:0] sq_e1,
  output logic [199:0] sq_e2
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    HORNER,
    OFFSET,
    WALK
  } state_t;

  state_t state;

  // record requests, in commit order
  logic [6:0] committed;
  logic [1:0] marker_count;
  logic       read_accepted;
  logic       record_arrives;
  logic       record_empty;

  assign rr_valid = state == IDLE && committed != 7'd0 && marker_count != 2'd2;
  assign read_accepted = rr_valid && rr_ready;
  assign record_arrives = state == WAIT && rr_rvalid;
  assign record_empty = rr_rdata[468];

  always_ff @(posedge clk) begin
    if (rst) begin
      committed <= '0;
      rr_slot <= '0;
    end else begin
      committed <= committed + {6'd0, tri_commit} - {6'd0, read_accepted};
      if (read_accepted) begin
        rr_slot <= rr_slot + 6'd1;
      end
    end
  end

  // triangle record
  // the right step holds C + 128 (A + B) until the walk starts and 512 A
  // from then on, so that the step adder has no operand select
  logic        capture_clk;
  logic        step_clk;
  logic        start;
  logic [12:0] qx_lo;
  logic [12:0] qx_hi;
  logic [12:0] qy_lo;
  logic [12:0] qy_hi;
  logic [13:0] sx_min;
  logic [13:0] sx_max;
  logic [13:0] sy_min;
  logic [13:0] sy_max;
  logic [24:0] edge_a [3];
  logic [24:0] edge_b [3];
  logic [25:0] diagonal [3];
  logic [49:0] right_step [3];
  logic [2:0]  top_left;
  logic [24:0] rcp_y;
  logic [5:0]  rcp_n;
  logic [15:0] triangle_id;
  logic [4:0]  comp_m1;
  logic [7:0]  coef_base;

  assign start = state == OFFSET;

  tsi_clock_gate capture_gate (
    .clk         (clk),
    .enable      (record_arrives),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  tsi_clock_gate step_gate (
    .clk         (clk),
    .enable      (record_arrives || start),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge capture_clk) begin
    qx_lo <= rr_rdata[12:0];
    qx_hi <= rr_rdata[25:13];
    qy_lo <= rr_rdata[38:26];
    qy_hi <= rr_rdata[51:39];
    sx_min <= rr_rdata[65:52];
    sx_max <= rr_rdata[79:66];
    sy_min <= rr_rdata[93:80];
    sy_max <= rr_rdata[107:94];
    for (int k = 0; k < 3; k++) begin
      edge_a[k] <= rr_rdata[108+25*k +: 25];
      edge_b[k] <= rr_rdata[183+25*k +: 25];
    end
    top_left <= rr_rdata[407:405];
    rcp_y <= rr_rdata[432:408];
    rcp_n <= rr_rdata[438:433];
    triangle_id <= rr_rdata[454:439];
    comp_m1 <= rr_rdata[459:455];
    coef_base <= rr_rdata[467:460];
  end

  // C + 128 A + 128 B through one carry-save level, so that a single carry
  // chain follows the record register
  logic [49:0] record_c [3];
  logic [49:0] record_a [3];
  logic [49:0] record_b [3];
  logic [49:0] step_sum [3];
  logic [49:0] step_carry [3];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      record_c[k] = 50'($signed(rr_rdata[258+49*k +: 49]));
      record_a[k] = 50'($signed(rr_rdata[108+25*k +: 25])) <<< 7;
      record_b[k] = 50'($signed(rr_rdata[183+25*k +: 25])) <<< 7;
      step_sum[k] = record_c[k] ^ record_a[k] ^ record_b[k];
      step_carry[k] = ((record_c[k] & record_a[k]) | (record_c[k] & record_b[k]) | (record_a[k] & record_b[k])) << 1;
    end
  end

  always_ff @(posedge step_clk) begin
    for (int k = 0; k < 3; k++) begin
      if (start) begin
        right_step[k] <= 50'($signed(edge_a[k])) <<< 9;
      end else begin
        right_step[k] <= step_sum[k] + step_carry[k];
      end
    end
  end

  // edge value at the first quad
  // A (512 qx + 128) + B (512 qy + 128) + C is built by Horner's rule on the
  // bits of qx_lo and qy_lo, highest first: each step doubles the fragment
  // value that the two bits select, Q = 2 (Q + 256 (A qx[b] + B qy[b])), and
  // the right step then adds C + 128 (A + B), so setup needs no multiplier.
  // bit 13 is always zero; its step loads A + B from the captured fields and
  // not from the record, because synthesis otherwise merges that sum into the
  // carry chain of the right step
  logic [3:0]  horner_bit;
  logic [1:0]  horner_pick;
  logic [13:0] horner_x;
  logic [13:0] horner_y;

  assign horner_x = {1'b0, qx_lo};
  assign horner_y = {1'b0, qy_lo};
  assign horner_pick = {horner_y[horner_bit], horner_x[horner_bit]};

  always_ff @(posedge clk) begin
    if (rst) begin
      horner_bit <= '0;
    end else if (record_arrives) begin
      horner_bit <= 4'd13;
    end else if (state == HORNER) begin
      horner_bit <= horner_bit - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == HORNER && horner_bit == 4'd13) begin
      for (int k = 0; k < 3; k++) begin
        diagonal[k] <= 26'($signed(edge_a[k])) + 26'($signed(edge_b[k]));
      end
    end
  end

  // walk position
  logic        walking;
  logic [12:0] qx;
  logic [12:0] qy;
  logic [12:0] tile_x_first;
  logic [12:0] tile_x_last;
  logic [12:0] tile_y_first;
  logic [12:0] tile_y_last;

  function automatic logic [12:0] tile_end(input logic [12:0] first, input logic [12:0] limit);
    logic [12:0] aligned;
    aligned = first | 13'd3;
    return (aligned < limit) ? aligned : limit;
  endfunction

  logic at_row_end;
  logic at_tile_bottom;
  logic last_tile_in_row;
  logic last_tile_row;
  logic first_row;
  logic first_tile;
  logic move_column;
  logic move_row;
  logic move_tile;
  logic move_tile_row;
  logic walk_done;
  logic advance;

  assign at_row_end = qx == tile_x_last;
  assign at_tile_bottom = qy == tile_y_last;
  assign last_tile_in_row = tile_x_last == qx_hi;
  assign last_tile_row = tile_y_last == qy_hi;
  assign first_row = qy == tile_y_first;
  assign first_tile = tile_x_first == qx_lo;
  assign move_column = !at_row_end;
  assign move_row = at_row_end && !at_tile_bottom;
  assign move_tile = at_row_end && at_tile_bottom && !last_tile_in_row;
  assign move_tile_row = at_row_end && at_tile_bottom && last_tile_in_row && !last_tile_row;
  assign walk_done = at_row_end && at_tile_bottom && last_tile_in_row && last_tile_row;

  always_ff @(posedge clk) begin
    if (start) begin
      qx <= qx_lo;
      qy <= qy_lo;
      tile_x_first <= qx_lo;
      tile_y_first <= qy_lo;
      tile_x_last <= tile_end(qx_lo, qx_hi);
      tile_y_last <= tile_end(qy_lo, qy_hi);
    end else if (advance) begin
      if (move_column) begin
        qx <= qx + 13'd1;
      end else if (move_row) begin
        qx <= tile_x_first;
        qy <= qy + 13'd1;
      end else if (move_tile) begin
        qx <= tile_x_last + 13'd1;
        qy <= tile_y_first;
        tile_x_first <= tile_x_last + 13'd1;
        tile_x_last <= tile_end(tile_x_last + 13'd1, qx_hi);
      end else if (move_tile_row) begin
        qx <= qx_lo;
        qy <= tile_y_last + 13'd1;
        tile_x_first <= qx_lo;
        tile_x_last <= tile_end(qx_lo, qx_hi);
        tile_y_first <= tile_y_last + 13'd1;
        tile_y_last <= tile_end(tile_y_last + 13'd1, qy_hi);
      end
    end
  end

  // edge values, stepped from quad to quad
  // quad_value is the value at fragment 0 of the current quad, row_value at
  // the first quad of its row in the tile, tile_value at the first quad of
  // the next tile and band_value at the first quad of the next row of tiles
  logic [49:0] quad_value [3];
  logic [49:0] row_value [3];
  logic [49:0] tile_value [3];
  logic [49:0] band_value [3];
  logic [49:0] right_value [3];
  logic [49:0] down_value [3];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      right_value[k] = quad_value[k] + right_step[k];
      down_value[k] = row_value[k] + (50'($signed(edge_b[k])) <<< 9);
    end
  end

  // the four pixel centres: offsets 0, 256 A, 256 B and 256 (A + B)
  logic [49:0] fragment_offset [3][4];
  logic [49:0] fragment_value [3][4];
  logic        fragment_zero [3][4];
  logic [3:0]  scissor_inside;
  logic [3:0]  coverage;

  function automatic logic sum_is_zero(input logic [49:0] a, input logic [49:0] b);
    return &(~((a ^ b) ^ {a[48:0] | b[48:0], 1'b0}));
  endfunction

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      fragment_offset[k][0] = '0;
      fragment_offset[k][1] = 50'($signed(edge_a[k])) <<< 8;
      fragment_offset[k][2] = 50'($signed(edge_b[k])) <<< 8;
      fragment_offset[k][3] = 50'($signed(diagonal[k])) <<< 8;
      for (int i = 0; i < 4; i++) begin
        fragment_value[k][i] = quad_value[k] + fragment_offset[k][i];
        fragment_zero[k][i] = sum_is_zero(quad_value[k], fragment_offset[k][i]);
      end
    end
    for (int i = 0; i < 4; i++) begin
      scissor_inside[i] = {qx, 1'(i % 2)} >= sx_min && {qx, 1'(i % 2)} <= sx_max &&
                          {qy, 1'(i / 2)} >= sy_min && {qy, 1'(i / 2)} <= sy_max;
      coverage[i] = scissor_inside[i];
      for (int k = 0; k < 3; k++) begin
        coverage[i] = coverage[i] && !fragment_value[k][i][49] && (top_left[k] || !fragment_zero[k][i]);
      end
    end
  end

  // step registers
  logic quad_clk;
  logic row_clk;
  logic tile_clk;
  logic band_clk;
  logic quad_enable;
  logic row_enable;
  logic tile_enable;
  logic band_enable;

  assign quad_enable = record_arrives || state == HORNER || start || advance;
  assign row_enable = start || (advance && !move_column);
  assign tile_enable = walking && first_row && at_row_end;
  assign band_enable = walking && first_tile && at_tile_bottom;

  tsi_clock_gate quad_gate (
    .clk         (clk),
    .enable      (quad_enable),
    .test_enable (scan_en),
    .gated_clk   (quad_clk)
  );

  tsi_clock_gate row_gate (
    .clk         (clk),
    .enable      (row_enable),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  tsi_clock_gate tile_gate (
    .clk         (clk),
    .enable      (tile_enable),
    .test_enable (scan_en),
    .gated_clk   (tile_clk)
  );

  tsi_clock_gate band_gate (
    .clk         (clk),
    .enable      (band_enable),
    .test_enable (scan_en),
    .gated_clk   (band_clk)
  );

  // next values as a flat AND-OR of one-hot selects, so that only two
  // gate levels follow the adders
  // a new tile of a single row continues to the right, and the next row of
  // tiles after a single tile continues down, before the saved value exists
  logic [3:0] pick_horner;
  logic       pick_right;
  logic       pick_down;
  logic       pick_tile;
  logic       pick_band;
  logic       single_row;

  assign single_row = tile_y_first == tile_y_last;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      pick_horner[i] = state == HORNER && horner_pick == 2'(i);
    end
    pick_right = start || (walking && (move_column || (move_tile && single_row)));
    pick_down = walking && (move_row || (move_tile_row && first_tile));
    pick_tile = walking && move_tile && !single_row;
    pick_band = walking && move_tile_row && !first_tile;
  end

  always_ff @(posedge quad_clk) begin
    for (int k = 0; k < 3; k++) begin
      quad_value[k] <= ({50{pick_horner[0]}} & (fragment_value[k][0] << 1)) |
                       ({50{pick_horner[1]}} & (fragment_value[k][1] << 1)) |
                       ({50{pick_horner[2]}} & (fragment_value[k][2] << 1)) |
                       ({50{pick_horner[3]}} & (fragment_value[k][3] << 1)) |
                       ({50{pick_right}} & right_value[k]) |
                       ({50{pick_down}} & down_value[k]) |
                       ({50{pick_tile}} & tile_value[k]) |
                       ({50{pick_band}} & band_value[k]);
    end
  end

  always_ff @(posedge row_clk) begin
    for (int k = 0; k < 3; k++) begin
      row_value[k] <= ({50{pick_right}} & right_value[k]) |
                      ({50{pick_down}} & down_value[k]) |
                      ({50{pick_tile}} & tile_value[k]) |
                      ({50{pick_band}} & band_value[k]);
    end
  end

  always_ff @(posedge tile_clk) begin
    for (int k = 0; k < 3; k++) begin
      tile_value[k] <= right_value[k];
    end
  end

  always_ff @(posedge band_clk) begin
    for (int k = 0; k < 3; k++) begin
      band_value[k] <= down_value[k];
    end
  end

  // hand-off register
  // every quad of the walk enters it with its coverage already decided, and
  // one without coverage is dropped in the next cycle, so the walk never
  // waits on the adders that decide coverage
  logic       held;
  logic       held_empty;
  logic       hand_free;
  logic       load_marker;
  logic       load_quad;
  logic       add_marker;
  logic [4:0] added_comp_m1;
  logic [4:0] marker_head;
  logic [4:0] marker_next;
  logic       first_open;

  assign held_empty = !sq_retire && sq_mask == 4'h0;
  assign sq_valid = held && !held_empty;
  assign hand_free = !held || held_empty || sq_ready;
  assign load_marker = hand_free && marker_count != 2'd0;
  assign load_quad = walking && hand_free && marker_count == 2'd0;
  assign advance = load_quad;
  assign add_marker = (advance && walk_done) || (record_arrives && record_empty);
  assign added_comp_m1 = walking ? comp_m1 : rr_rdata[459:455];
  assign sq_first = first_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      marker_count <= '0;
    end else begin
      marker_count <= marker_count + {1'b0, add_marker} - {1'b0, load_marker};
    end
  end

  always_ff @(posedge clk) begin
    if (load_marker) begin
      marker_head <= (marker_count == 2'd2) ? marker_next : added_comp_m1;
    end else if (add_marker && marker_count == 2'd0) begin
      marker_head <= added_comp_m1;
    end
    if (add_marker) begin
      marker_next <= added_comp_m1;
    end
  end

  logic hand_clk;

  tsi_clock_gate hand_gate (
    .clk         (clk),
    .enable      (load_quad),
    .test_enable (scan_en),
    .gated_clk   (hand_clk)
  );

  always_ff @(posedge hand_clk) begin
    sq_qx <= qx;
    sq_qy <= qy;
    sq_id <= triangle_id;
    sq_coef_base <= coef_base;
    sq_rcp_y <= rcp_y;
    sq_rcp_n <= rcp_n;
    // bit 48 repeats the sign, so that it shares the sign's flop; edge values
    // stay below 2^48, and the barycentric unit never reads it
    for (int i = 0; i < 4; i++) begin
      sq_e1[50*i +: 50] <= {fragment_value[1][i][49], fragment_value[1][i][49], fragment_value[1][i][47:0]};
      sq_e2[50*i +: 50] <= {fragment_value[2][i][49], fragment_value[2][i][49], fragment_value[2][i][47:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (load_marker) begin
      sq_retire <= 1'b1;
      sq_mask <= 4'h0;
      sq_comp_m1 <= marker_head;
    end else if (load_quad) begin
      sq_retire <= 1'b0;
      sq_mask <= coverage;
      sq_comp_m1 <= comp_m1;
    end
  end

  // the first covered quad after a marker opens its triangle
  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 1'b0;
      first_open <= 1'b1;
    end else begin
      held <= load_marker || load_quad || (held && !hand_free);
      if (sq_valid && sq_ready) begin
        first_open <= sq_retire;
      end
    end
  end

  // sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      walking <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (read_accepted) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (rr_rvalid && record_empty) begin
            state <= IDLE;
          end else if (rr_rvalid) begin
            state <= HORNER;
          end
        end
        HORNER: begin
          if (horner_bit == 4'd0) begin
            state <= OFFSET;
          end
        end
        OFFSET: begin
          state <= WALK;
          walking <= 1'b1;
        end
        WALK: begin
          if (advance && walk_done) begin
            state <= IDLE;
            walking <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // a record is never read while both marker places are taken
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(add_marker && marker_count == 2'd2 && !load_marker));
    end
  end

endmodule
