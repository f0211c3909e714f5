module tsi_record_store (
  input  logic         clk,
  input  logic         rst,

  input  logic         rw_valid,
  output logic         rw_ready,
  input  logic [5:0]   rw_slot,
  input  logic [511:0] rw_data,

  input  logic         rr_valid,
  output logic         rr_ready,
  input  logic [5:0]   rr_slot,
  output logic         rr_rvalid,
  output logic [511:0] rr_rdata
);

  logic         read;
  logic         write;
  logic         read_pending;
  logic [5:0]   addr;
  logic [511:0] rdata;

  // arbitration, read first
  assign rr_ready = !read_pending;
  assign read     = rr_valid && rr_ready;
  assign rw_ready = !read;
  assign write    = rw_valid && rw_ready;
  assign addr     = read ? rr_slot : rw_slot;

  // two macros side by side, bits 255:0 in the first
  for (genvar half = 0; half < 2; half++) begin : g_half
    tsi_sram_64x256 u_sram (
      .clk   (clk),
      .ce    (read || write),
      .we    (write),
      .addr  (addr),
      .wdata (rw_data[256*half +: 256]),
      .rdata (rdata[256*half +: 256])
    );
  end

  // read data register
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      rr_rvalid    <= 1'b0;
    end else begin
      read_pending <= read;
      rr_rvalid    <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending)
      rr_rdata <= rdata;
  end

endmodule
