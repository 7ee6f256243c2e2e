// Scan shift through all 16 chains of a layout netlist, from an unknown start
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam realtime HALF_PERIOD = 5ns;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  wire rec_tready;
  wire ref_tready;
  wire [127:0] cod_tdata;
  wire [15:0] cod_tkeep;
  wire [3:0] cod_tid;
  wire cod_tlast;
  wire cod_tvalid;
  wire ring_out_valid;
  wire ring_out_data;

  evaporite dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .rec_tdata      (128'b0),
    .rec_tkeep      (16'b0),
    .rec_tlast      (1'b0),
    .rec_tvalid     (1'b0),
    .rec_tready     (rec_tready),
    .ref_tdata      (64'b0),
    .ref_tlast      (1'b0),
    .ref_tvalid     (1'b0),
    .ref_tready     (ref_tready),
    .cod_tdata      (cod_tdata),
    .cod_tkeep      (cod_tkeep),
    .cod_tid        (cod_tid),
    .cod_tlast      (cod_tlast),
    .cod_tvalid     (cod_tvalid),
    .cod_tready     (1'b0),
    .ring_in_valid  (1'b0),
    .ring_in_data   (1'b0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // both clocks at 100 MHz, in phase, as the tester drives them
  always #HALF_PERIOD clk = ~clk;
  always #HALF_PERIOD ring_clk = ~ring_clk;

  // Thue-Morse bits: no stretch of the sequence repeats with an overlap, so a chain
  // one flop short or long can't show the same bits at its output. Each chain starts
  // at its own place in the sequence, so a link crossed over to another chain shows too.
  localparam int CHAIN_OFFSET = 7919;

  function automatic logic pattern_bit(int chain, int index);
    return ^(index + chain * CHAIN_OFFSET);
  endfunction

  logic [31:0] lengths [CHAINS];
  string lengths_file;
  int longest;
  int pattern_bits;
  int cycles;
  int misses [CHAINS];
  int unknown [CHAINS];
  int first_miss [CHAINS];
  int shifting;
  logic expected;

  initial begin
    if (!$value$plusargs("chain_lengths=%s", lengths_file)) begin
      $fatal(1, "no +chain_lengths=FILE given");
    end
    for (int k = 0; k < CHAINS; k++) begin
      lengths[k] = 'x;
    end
    $readmemh(lengths_file, lengths);
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if ($isunknown(lengths[k]) || lengths[k] == 0) begin
        $fatal(1, "%s gives no length for chain %0d", lengths_file, k);
      end
      longest = lengths[k] > longest ? lengths[k] : longest;
      misses[k] = 0;
      unknown[k] = 0;
      first_miss[k] = -1;
    end

    // The whole pattern (longest chain + 8 bits) must leave the longest chain
    pattern_bits = longest + 8;
    cycles = longest - 1 + pattern_bits;

    // scan_in changes on the falling edge, scan_out is read on the next one
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = pattern_bit(k, cycle);
      end
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle < lengths[k] - 1) begin
          // nothing has reached the end yet, so the last flop still holds its unknown start
          if (scan_out[k] !== 1'bx) begin
            misses[k]++;
            if (first_miss[k] < 0) first_miss[k] = cycle;
          end
        end else begin
          // every SDFH stage passes its scan input on inverted at QN
          expected = pattern_bit(k, cycle - (lengths[k] - 1)) ^ lengths[k][0];
          if (scan_out[k] !== expected) begin
            misses[k]++;
            unknown[k] += $isunknown(scan_out[k]);
            if (first_miss[k] < 0) first_miss[k] = cycle;
          end
        end
      end
    end

    // results
    shifting = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (misses[k] == 0) begin
        shifting++;
        $display("chain %2d: %0d flops, shifts (%s at scan_out)", k, lengths[k], lengths[k][0] ? "inverted" : "not inverted");
      end else begin
        $display("chain %2d: %0d flops, %0d of %0d cycles wrong (%0d of them unknown), the first after edge %0d",
                 k, lengths[k], misses[k], cycles, unknown[k], first_miss[k]);
      end
    end
    $display("FIGURE scan_chains_shifting %0d", shifting);
    $display("FIGURE scan_longest_chain %0d", longest);
    $display("FIGURE scan_shift_cycles %0d", cycles);
    if (shifting == CHAINS) begin
      $display("PASS scan_shift: %0d chains shift %0d pattern bits after exactly their length", CHAINS, pattern_bits);
    end else begin
      $display("FAIL scan_shift: %0d of %0d chains do not shift", CHAINS - shifting, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
