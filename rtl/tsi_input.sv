module tsi_input (
  input  logic         clk,
  input  logic         rst,

  input  logic         tri_valid,
  // bits 127:120 are reserved in every beat and never read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] tri_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         tri_ready,

  input  logic         cfg_loaded,
  input  logic         cfg_enable,
  input  logic         cfg_cull_neg,
  input  logic         cfg_cull_pos,
  input  logic [13:0]  cfg_sx_min,
  input  logic [13:0]  cfg_sx_max,
  input  logic [13:0]  cfg_sy_min,
  input  logic [13:0]  cfg_sy_max,
  output logic         ev_triangle,

  output logic         setup_start,
  input  logic         setup_ready,
  input  logic         alloc_ready,
  input  logic [7:0]   alloc_pair,
  output logic [143:0] setup_vertices,
  output logic [15:0]  setup_id,
  output logic [4:0]   setup_comp_m1,
  output logic         setup_cull_neg,
  output logic         setup_cull_pos,
  output logic [13:0]  setup_sx_min,
  output logic [13:0]  setup_sx_max,
  output logic [13:0]  setup_sy_min,
  output logic [13:0]  setup_sy_max,

  output logic         component_valid,
  input  logic         component_ready,
  output logic [95:0]  component_data,
  output logic         component_bank,
  output logic [7:0]   component_addr,
  output logic         component_last
);

  typedef enum logic [1:0] {
    PORT_HEADER0,
    PORT_HEADER1,
    PORT_COMPONENTS
  } port_state_t;

  // skid buffer, entry 0 is the head
  logic [119:0] entry [2];
  logic [1:0]   count;
  logic [1:0]   count_kept;
  logic [1:0]   count_next;
  logic         push;
  logic         component_pop;

  // framing at the port
  port_state_t port_state;
  port_state_t port_state_next;
  logic [4:0]  port_remaining;

  // framing at the buffer head
  logic        expect_header;
  logic [4:0]  component_index;
  logic [4:0]  component_count_m1;

  // configuration of the next triangle
  logic        hold_cull_neg;
  logic        hold_cull_pos;
  logic [13:0] hold_sx_min;
  logic [13:0] hold_sx_max;
  logic [13:0] hold_sy_min;
  logic [13:0] hold_sy_max;

  assign push = tri_valid && tri_ready;

  // Both header beats leave together, from the two buffer entries.
  assign setup_start = expect_header && count == 2'd2 && setup_ready && alloc_ready;
  assign component_valid = !expect_header && count != 2'd0;
  assign component_pop = component_valid && component_ready;

  always_comb begin
    count_kept = count;
    if (setup_start)
      count_kept = 2'd0;
    if (component_pop)
      count_kept = count - 2'd1;
    count_next = count_kept + {1'b0, push};
  end

  always_comb begin
    port_state_next = port_state;
    if (push) begin
      case (port_state)
        PORT_HEADER0: port_state_next = PORT_HEADER1;
        PORT_HEADER1: port_state_next = PORT_COMPONENTS;
        default: begin
          if (port_remaining == 5'd0)
            port_state_next = PORT_HEADER0;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tri_ready <= 1'b0;
      count <= '0;
      port_state <= PORT_HEADER0;
      port_remaining <= '0;
      ev_triangle <= 1'b0;
    end else begin
      // While disabled, the port takes no first header beat. A started triangle still completes.
      tri_ready <= cfg_loaded && count_next != 2'd2 && (cfg_enable || port_state_next != PORT_HEADER0);
      count <= count_next;
      port_state <= port_state_next;
      ev_triangle <= push && port_state == PORT_HEADER0;
      if (push && port_state == PORT_HEADER1)
        port_remaining <= tri_data[44:40];
      else if (push && port_state == PORT_COMPONENTS)
        port_remaining <= port_remaining - 5'd1;
    end
  end

  // a full buffer never sees a push
  always_ff @(posedge clk) begin
    if (component_pop && count == 2'd2)
      entry[0] <= entry[1];
    else if (push && count_kept == 2'd0)
      entry[0] <= tri_data[119:0];
    if (push && count_kept == 2'd1)
      entry[1] <= tri_data[119:0];
  end

  always_ff @(posedge clk) begin
    if (push && port_state == PORT_HEADER0) begin
      hold_cull_neg <= cfg_cull_neg;
      hold_cull_pos <= cfg_cull_pos;
      hold_sx_min <= cfg_sx_min;
      hold_sx_max <= cfg_sx_max;
      hold_sy_min <= cfg_sy_min;
      hold_sy_max <= cfg_sy_max;
    end
  end

  // buffer head
  assign setup_vertices = {entry[1][23:0], entry[0]};
  assign setup_id = entry[1][39:24];
  assign setup_comp_m1 = entry[1][44:40];
  assign setup_cull_neg = hold_cull_neg;
  assign setup_cull_pos = hold_cull_pos;
  assign setup_sx_min = hold_sx_min;
  assign setup_sx_max = hold_sx_max;
  assign setup_sy_min = hold_sy_min;
  assign setup_sy_max = hold_sy_max;

  assign component_data = entry[0][95:0];
  assign component_bank = component_index[0];
  assign component_last = component_index == component_count_m1;

  always_ff @(posedge clk) begin
    if (rst) begin
      expect_header <= 1'b1;
      component_index <= '0;
      component_count_m1 <= '0;
      component_addr <= '0;
    end else if (setup_start) begin
      expect_header <= 1'b0;
      component_index <= '0;
      component_count_m1 <= setup_comp_m1;
      component_addr <= alloc_pair;
    end else if (component_pop) begin
      expect_header <= component_last;
      component_index <= component_index + 5'd1;
      if (component_index[0])
        component_addr <= component_addr + 8'd1;
    end
  end

endmodule
