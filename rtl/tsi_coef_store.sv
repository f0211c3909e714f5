module tsi_coef_store (
  input  logic        clk,
  input  logic        rst,

  input  logic        cw_valid,
  output logic        cw_ready,
  input  logic        cw_bank,
  input  logic [7:0]  cw_addr,
  input  logic [71:0] cw_data,
  output logic        cw_idle,

  input  logic        cr_valid,
  input  logic        cr_bank,
  input  logic [7:0]  cr_addr,
  output logic [71:0] cr_data_even,
  output logic [71:0] cr_data_odd
);

  logic [1:0]  queue_full;
  logic [1:0]  queue_empty;
  logic [71:0] read_data [2];

  assign cw_ready     = !queue_full[cw_bank];
  assign cw_idle      = &queue_empty;
  assign cr_data_even = read_data[0];
  assign cr_data_odd  = read_data[1];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [1:0]  count;
    logic [7:0]  entry_addr [2];
    logic [71:0] entry_data [2];
    logic        push;
    logic        pop;
    logic        read;
    logic        write;
    logic [7:0]  addr;

    // write queue, entry 0 is the head
    assign push = cw_valid && cw_ready && (cw_bank == bank);
    assign read = cr_valid && (cr_bank == bank);
    assign pop  = (count != 2'd0) && !read;

    always_ff @(posedge clk) begin
      if (rst)
        count <= 2'd0;
      else
        count <= count + {1'b0, push} - {1'b0, pop};
    end

    assign queue_full[bank]  = count == 2'd2;
    assign queue_empty[bank] = count == 2'd0;

    always_ff @(posedge clk) begin
      if (pop && count == 2'd2) begin
        entry_addr[0] <= entry_addr[1];
        entry_data[0] <= entry_data[1];
      end else if (push && count == {1'b0, pop}) begin
        entry_addr[0] <= cw_addr;
        entry_data[0] <= cw_data;
      end
      if (push && count - {1'b0, pop} == 2'd1) begin
        entry_addr[1] <= cw_addr;
        entry_data[1] <= cw_data;
      end
    end

    // reads always win the macro
    assign write = pop;
    assign addr  = read ? cr_addr : entry_addr[0];

    // base, d1 and d2 macros, 24 of 32 bits used
    for (genvar field = 0; field < 3; field++) begin : g_field
      // verilator lint_off UNUSEDSIGNAL
      logic [31:0] rdata;
      // verilator lint_on UNUSEDSIGNAL

      tsi_sram_256x32 u_sram (
        .clk   (clk),
        .ce    (read || write),
        .we    (write),
        .addr  (addr),
        .wdata ({8'd0, entry_data[0][24*field +: 24]}),
        .rdata (rdata)
      );

      assign read_data[bank][24*field +: 24] = rdata[23:0];
    end
  end

endmodule
