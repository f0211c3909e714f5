module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 24;
  localparam int MAX_CYCLES = 32768;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // resets deasserted, functional inputs low
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  lonavala_tsi dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .tri_valid     (1'b0),
    .tri_data      (128'b0),
    .tri_ready     (),
    .quad_valid    (),
    .quad_data     (),
    .quad_ready    (1'b0),
    .vary_valid    (),
    .vary_data     (),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (1'b0),
    .ring_in_data  (48'b0),
    .ring_out_valid(),
    .ring_out_data (),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // both clocks at 10 ns, in phase
  always begin
    #5ns;
    clk = 1'b1;
    ring_clk = 1'b1;
    #5ns;
    clk = 1'b0;
    ring_clk = 1'b0;
  end

  bit enabled [CHAINS];
  int delay [CHAINS];
  bit invert [CHAINS];
  bit stimulus [CHAINS][MAX_CYCLES];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int first_cycle [CHAINS];
  bit first_expected [CHAINS];

  initial begin
    string path;
    int file;
    int index;
    int run;
    int cycles;
    int polarity;
    int longest;
    int segment;
    int total;
    bit [31:0] state;

    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);
    longest = 0;
    while ($fscanf(file, "%d %d %d %d", index, run, cycles, polarity) == 4) begin
      if (index < 0 || index >= CHAINS)
        $fatal(1, "chain %0d out of range", index);
      enabled[index] = run != 0;
      delay[index] = cycles;
      invert[index] = polarity != 0;
      if (run != 0 && cycles > longest)
        longest = cycles;
    end
    $fclose(file);

    // zeros, ones, alternating and pseudo-random segments, each longer than the longest chain
    segment = longest + 1;
    total = 4 * segment + longest;
    if (total > MAX_CYCLES)
      $fatal(1, "chains of %0d cycles exceed the bench", longest);
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e3779b9 * (chain + 1);
      for (int cycle = 0; cycle < total; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        case (cycle / segment)
          0: stimulus[chain][cycle] = 1'b0;
          1: stimulus[chain][cycle] = 1'b1;
          2: stimulus[chain][cycle] = 1'((cycle + chain) % 2);
          default: stimulus[chain][cycle] = state[31];
        endcase
      end
    end

    // sample and drive a quarter cycle ahead of each rising edge
    #2.5ns;
    for (int cycle = 0; cycle < total; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (enabled[chain] && cycle >= delay[chain]) begin
          bit expected;
          expected = stimulus[chain][cycle - delay[chain]] ^ invert[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0) begin
              first_cycle[chain] = cycle;
              first_expected[chain] = expected;
            end
            mismatches[chain]++;
          end
        end
        scan_in[chain] = stimulus[chain][cycle];
      end
      #10ns;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0)
        $display("chain %0d checked %0d mismatches %0d first at cycle %0d, expected %0d", chain, checked[chain],
                 mismatches[chain], first_cycle[chain], first_expected[chain]);
      else
        $display("chain %0d checked %0d mismatches 0", chain, checked[chain]);
    end
    $display("shift done, %0d cycles", total);
    $finish;
  end

endmodule
