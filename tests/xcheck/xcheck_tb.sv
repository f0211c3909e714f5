`timescale 1ns/1ps

module xcheck_tb;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         tri_valid = 1'b0;
  logic [127:0] tri_data = '0;
  logic         quad_ready = 1'b1;
  logic         ring_in_valid = 1'b0;
  logic [47:0]  ring_in_data = '0;
  logic         scan_en = 1'b0;
  logic [23:0]  scan_in = '0;

  wire          tri_ready;
  wire          quad_valid;
  wire [63:0]   quad_data;
  wire          vary_valid;
  wire [127:0]  vary_data;
  wire          ring_out_valid;
  wire [47:0]   ring_out_data;
  wire [23:0]   scan_out;

  lonavala_tsi dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .tri_valid      (tri_valid),
    .tri_data       (tri_data),
    .tri_ready      (tri_ready),
    .quad_valid     (quad_valid),
    .quad_data      (quad_data),
    .quad_ready     (quad_ready),
    .vary_valid     (vary_valid),
    .vary_data      (vary_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #0.4545 clk = !clk;
  always #2.0 ring_clk = !ring_clk;

  integer unknown = 0;
  integer samples = 0;
  logic   checking = 1'b0;

  // core outputs, from the third core edge of the reset on
  always @(posedge clk) begin
    if (checking) begin
      samples = samples + 1;
      if (^{tri_ready, quad_valid, vary_valid} === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 5)
          $display("unknown core control output at %0t: tri_ready=%b quad_valid=%b vary_valid=%b", $time, tri_ready, quad_valid, vary_valid);
      end
    end
  end

  // ring output
  always @(posedge ring_clk) begin
    if (checking) begin
      samples = samples + 1;
      if (ring_out_valid === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 5)
          $display("unknown ring_out_valid at %0t", $time);
      end
    end
  end

  initial begin
    repeat (4) @(posedge ring_clk);
    checking = 1'b1;
    repeat (4) @(posedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (200) @(posedge clk);
    $display("xcheck: %0d samples, %0d unknown", samples, unknown);
    if (unknown == 0 && samples > 0)
      $display("1 passed, 0 failed");
    else
      $display("0 passed, 1 failed");
    $finish;
  end

endmodule
