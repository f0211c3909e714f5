module tsi_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        clk,
  input  logic        rst,

  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,

  output logic        cfg_loaded,
  output logic        cfg_enable,
  output logic        cfg_cull_neg,
  output logic        cfg_cull_pos,
  output logic [13:0] cfg_sx_min,
  output logic [13:0] cfg_sx_max,
  output logic [13:0] cfg_sy_min,
  output logic [13:0] cfg_sy_max,

  input  logic        ev_triangle,
  input  logic        ev_culled,
  input  logic        ev_quad,
  input  logic        ev_stall,
  input  logic        busy
);

  localparam logic [7:0] ADDRESS_CONTROL   = 8'h00;
  localparam logic [7:0] ADDRESS_SCISSOR_X = 8'h01;
  localparam logic [7:0] ADDRESS_SCISSOR_Y = 8'h02;
  localparam logic [7:0] ADDRESS_STATUS    = 8'h03;
  localparam logic [7:0] ADDRESS_TRIANGLES = 8'h10;
  localparam logic [7:0] ADDRESS_CULLED    = 8'h11;
  localparam logic [7:0] ADDRESS_QUADS     = 8'h12;
  localparam logic [7:0] ADDRESS_STALLS    = 8'h13;

  localparam logic [13:0] SCISSOR_LIMIT = 14'h3FFF;

  // packet fields
  logic [31:0] in_payload;
  logic [7:0]  in_address;
  logic        in_write;
  logic        in_done;
  logic [5:0]  in_hop;

  assign in_payload = ring_in_data[31:0];
  assign in_address = ring_in_data[39:32];
  assign in_write = ring_in_data[40];
  assign in_done = ring_in_data[41];
  assign in_hop = ring_in_data[47:42];

  logic for_node;
  logic register_write;
  logic configuration_write;

  assign for_node = ring_in_valid && !in_done && in_hop == 6'd0;
  assign register_write = for_node && in_write;
  assign configuration_write = register_write && (in_address == ADDRESS_CONTROL || in_address == ADDRESS_SCISSOR_X || in_address == ADDRESS_SCISSOR_Y);

  // ring registers
  logic        control_enable;
  logic        control_cull_neg;
  logic        control_cull_pos;
  logic [13:0] scissor_x_min;
  logic [13:0] scissor_x_max;
  logic [13:0] scissor_y_min;
  logic [13:0] scissor_y_max;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      control_enable <= 1'b1;
      control_cull_neg <= 1'b0;
      control_cull_pos <= 1'b0;
      scissor_x_min <= '0;
      scissor_x_max <= SCISSOR_LIMIT;
      scissor_y_min <= '0;
      scissor_y_max <= SCISSOR_LIMIT;
    end else if (register_write) begin
      case (in_address)
        ADDRESS_CONTROL: begin
          control_enable <= in_payload[0];
          control_cull_neg <= in_payload[1];
          control_cull_pos <= in_payload[2];
        end
        ADDRESS_SCISSOR_X: begin
          scissor_x_min <= in_payload[13:0];
          scissor_x_max <= in_payload[29:16];
        end
        ADDRESS_SCISSOR_Y: begin
          scissor_y_min <= in_payload[13:0];
          scissor_y_max <= in_payload[29:16];
        end
        default: begin
        end
      endcase
    end
  end

  // snapshots of the core counters and status
  logic [31:0] snapshot_triangles;
  logic [31:0] snapshot_culled;
  logic [31:0] snapshot_quads;
  logic [31:0] snapshot_stalls;
  logic        snapshot_ready;
  logic        snapshot_busy;

  // register read
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (in_address)
      ADDRESS_CONTROL: read_value[2:0] = {control_cull_pos, control_cull_neg, control_enable};
      ADDRESS_SCISSOR_X: read_value = {2'b00, scissor_x_max, 2'b00, scissor_x_min};
      ADDRESS_SCISSOR_Y: read_value = {2'b00, scissor_y_max, 2'b00, scissor_y_min};
      ADDRESS_STATUS: read_value[1:0] = {snapshot_busy, snapshot_ready};
      ADDRESS_TRIANGLES: read_value = snapshot_triangles;
      ADDRESS_CULLED: read_value = snapshot_culled;
      ADDRESS_QUADS: read_value = snapshot_quads;
      ADDRESS_STALLS: read_value = snapshot_stalls;
      default: read_value = '0;
    endcase
  end

  // forward to the next node
  logic [5:0]  forward_hop;
  logic [31:0] forward_payload;

  assign forward_hop = (in_hop == 6'd0) ? 6'd0 : in_hop - 6'd1;
  assign forward_payload = in_write ? in_payload : read_value;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (for_node) begin
      ring_out_data <= {6'd0, 1'b1, in_write, in_address, forward_payload};
    end else begin
      ring_out_data <= {forward_hop, in_done, in_write, in_address, in_payload};
    end
  end

  // configuration transfer, ring side
  // the ring starts every transfer and the core only follows the request,
  // so a core reset never breaks a handshake, and the copy stays frozen
  // from the rising request until the ring has seen the acknowledge fall
  logic        transfer_request;
  logic        transfer_pending;
  logic        transfer_ack_ring;
  logic        loaded_ring;
  logic        transfer_start;
  logic        copy_enable;
  logic        copy_cull_neg;
  logic        copy_cull_pos;
  logic [13:0] copy_sx_min;
  logic [13:0] copy_sx_max;
  logic [13:0] copy_sy_min;
  logic [13:0] copy_sy_max;

  assign transfer_start = !transfer_request && !transfer_ack_ring && (transfer_pending || !loaded_ring);

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      transfer_request <= 1'b0;
      transfer_pending <= 1'b1;
    end else begin
      if (transfer_start) begin
        transfer_request <= 1'b1;
      end else if (transfer_ack_ring) begin
        transfer_request <= 1'b0;
      end
      transfer_pending <= configuration_write || (transfer_pending && !transfer_start);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (transfer_start) begin
      copy_enable <= control_enable;
      copy_cull_neg <= control_cull_neg;
      copy_cull_pos <= control_cull_pos;
      copy_sx_min <= scissor_x_min;
      copy_sx_max <= scissor_x_max;
      copy_sy_min <= scissor_y_min;
      copy_sy_max <= scissor_y_max;
    end
  end

  // snapshot transfer, ring side
  logic snapshot_request;
  logic snapshot_ack_ring;
  logic snapshot_load;

  assign snapshot_load = snapshot_request && snapshot_ack_ring;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      snapshot_request <= 1'b0;
    end else if (!snapshot_request && !snapshot_ack_ring) begin
      snapshot_request <= 1'b1;
    end else if (snapshot_load) begin
      snapshot_request <= 1'b0;
    end
  end

  logic [31:0] core_copy_triangles;
  logic [31:0] core_copy_culled;
  logic [31:0] core_copy_quads;
  logic [31:0] core_copy_stalls;
  logic        core_copy_ready;
  logic        core_copy_busy;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      snapshot_triangles <= '0;
      snapshot_culled <= '0;
      snapshot_quads <= '0;
      snapshot_stalls <= '0;
      snapshot_ready <= 1'b0;
      snapshot_busy <= 1'b0;
    end else if (snapshot_load) begin
      snapshot_triangles <= core_copy_triangles;
      snapshot_culled <= core_copy_culled;
      snapshot_quads <= core_copy_quads;
      snapshot_stalls <= core_copy_stalls;
      snapshot_ready <= core_copy_ready;
      snapshot_busy <= core_copy_busy;
    end
  end

  // crossings
  logic transfer_request_core;
  logic transfer_ack;
  logic snapshot_request_core;
  logic snapshot_ack;

  tsi_sync sync_transfer_request (
    .clk (clk),
    .d   (transfer_request),
    .q   (transfer_request_core)
  );

  tsi_sync sync_transfer_ack (
    .clk (ring_clk),
    .d   (transfer_ack),
    .q   (transfer_ack_ring)
  );

  tsi_sync sync_loaded (
    .clk (ring_clk),
    .d   (cfg_loaded),
    .q   (loaded_ring)
  );

  tsi_sync sync_snapshot_request (
    .clk (clk),
    .d   (snapshot_request),
    .q   (snapshot_request_core)
  );

  tsi_sync sync_snapshot_ack (
    .clk (ring_clk),
    .d   (snapshot_ack),
    .q   (snapshot_ack_ring)
  );

  // core side follows the ring requests
  // the acknowledge flops are a third stage behind the synchronizers and
  // have no reset, so that neither reset can leave the two sides of a
  // handshake out of step
  logic transfer_load;
  logic snapshot_copy;

  assign transfer_load = transfer_request_core && !transfer_ack;
  assign snapshot_copy = snapshot_request_core && !snapshot_ack;

  always_ff @(posedge clk) begin
    transfer_ack <= transfer_request_core;
    snapshot_ack <= snapshot_request_core;
  end

  // core shadow
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_loaded <= 1'b0;
      cfg_enable <= 1'b1;
      cfg_cull_neg <= 1'b0;
      cfg_cull_pos <= 1'b0;
      cfg_sx_min <= '0;
      cfg_sx_max <= SCISSOR_LIMIT;
      cfg_sy_min <= '0;
      cfg_sy_max <= SCISSOR_LIMIT;
    end else if (transfer_load) begin
      cfg_loaded <= 1'b1;
      cfg_enable <= copy_enable;
      cfg_cull_neg <= copy_cull_neg;
      cfg_cull_pos <= copy_cull_pos;
      cfg_sx_min <= copy_sx_min;
      cfg_sx_max <= copy_sx_max;
      cfg_sy_min <= copy_sy_min;
      cfg_sy_max <= copy_sy_max;
    end
  end

  // event counters
  logic [31:0] count_triangles;
  logic [31:0] count_culled;
  logic [31:0] count_quads;
  logic [31:0] count_stalls;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_triangles <= '0;
      count_culled <= '0;
      count_quads <= '0;
      count_stalls <= '0;
    end else begin
      count_triangles <= count_triangles + {31'd0, ev_triangle};
      count_culled <= count_culled + {31'd0, ev_culled};
      count_quads <= count_quads + {31'd0, ev_quad};
      count_stalls <= count_stalls + {31'd0, ev_stall};
    end
  end

  always_ff @(posedge clk) begin
    if (snapshot_copy) begin
      core_copy_triangles <= count_triangles;
      core_copy_culled <= count_culled;
      core_copy_quads <= count_quads;
      core_copy_stalls <= count_stalls;
      core_copy_ready <= cfg_loaded;
      core_copy_busy <= busy;
    end
  end

endmodule
