// Short four-state run of the RTL from an unknown start: resets, one case's traffic, and no unknown control output after reset
`timescale 1ns/1ps
module four_state_tb;

  localparam realtime CLK_HALF = 0.588ns;
  localparam realtime RING_HALF = 5ns;
  localparam int RESET_RING_CYCLES = 5;
  localparam int RECORD_DEPTH = 4096;
  localparam int REFERENCE_DEPTH = 4096;
  localparam int TIMEOUT_CYCLES = 40000;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic [127:0] rec_tdata = '0;
  logic [15:0] rec_tkeep = '0;
  logic rec_tlast = 1'b0;
  logic rec_tvalid = 1'b0;
  logic rec_tready;
  logic [63:0] ref_tdata = '0;
  logic ref_tlast = 1'b0;
  logic ref_tvalid = 1'b0;
  logic ref_tready;
  logic [127:0] cod_tdata;
  logic [15:0] cod_tkeep;
  logic [3:0] cod_tid;
  logic cod_tlast;
  logic cod_tvalid;
  logic ring_out_valid;
  logic ring_out_data;
  logic [15:0] scan_out;

  evaporite dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .rec_tdata      (rec_tdata),
    .rec_tkeep      (rec_tkeep),
    .rec_tlast      (rec_tlast),
    .rec_tvalid     (rec_tvalid),
    .rec_tready     (rec_tready),
    .ref_tdata      (ref_tdata),
    .ref_tlast      (ref_tlast),
    .ref_tvalid     (ref_tvalid),
    .ref_tready     (ref_tready),
    .cod_tdata      (cod_tdata),
    .cod_tkeep      (cod_tkeep),
    .cod_tid        (cod_tid),
    .cod_tlast      (cod_tlast),
    .cod_tvalid     (cod_tvalid),
    .cod_tready     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (1'b0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (16'b0),
    .scan_out       (scan_out)
  );

  always #CLK_HALF clk = ~clk;
  always #RING_HALF ring_clk = ~ring_clk;

  // case files
  logic [147:0] records [RECORD_DEPTH];
  logic [67:0] reference [REFERENCE_DEPTH];
  logic [31:0] summary [16];
  string case_dir;
  int record_beats;
  int reference_beats;
  int record_count;

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      $fatal(1, "no +case=FOLDER given");
    end
    for (int i = 0; i < 16; i++) begin
      summary[i] = 'x;
    end
    $readmemh({case_dir, "/summary.hex"}, summary);
    if ($isunknown({summary[0], summary[1], summary[3]})) begin
      $fatal(1, "%s/summary.hex is missing or short", case_dir);
    end
    record_beats = summary[0];
    reference_beats = summary[1];
    record_count = summary[3];
    if (record_beats > RECORD_DEPTH || reference_beats > REFERENCE_DEPTH || record_count == 0) begin
      $fatal(1, "%s holds %0d record and %0d reference beats, more than this bench takes", case_dir,
             record_beats, reference_beats);
    end
    for (int i = 0; i < RECORD_DEPTH; i++) begin
      records[i] = 'x;
    end
    for (int i = 0; i < REFERENCE_DEPTH; i++) begin
      reference[i] = 'x;
    end
    $readmemh({case_dir, "/records.hex"}, records, 0, record_beats - 1);
    $readmemh({case_dir, "/reference.hex"}, reference, 0, reference_beats - 1);
    if ($isunknown(records[record_beats - 1]) || $isunknown(reference[reference_beats - 1])) begin
      $fatal(1, "%s: records.hex or reference.hex is short", case_dir);
    end
  end

  // resets
  // Both pins are low from time 0 for five ring_clk periods, longer than the four that the core reset needs.
  logic core_running = 1'b0;
  logic ring_running = 1'b0;

  initial begin
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    core_running = 1'b1;
  end

  always @(negedge ring_clk) begin
    if (ring_rst_n) begin
      ring_running <= 1'b1;
    end
  end

  // streams: a beat moves on the rising edge, and the next one is driven on the falling edge
  int record_index = 0;
  int reference_index = 0;

  always @(posedge clk) begin
    if (rec_tvalid && rec_tready) begin
      record_index <= record_index + 1;
    end
    if (ref_tvalid && ref_tready) begin
      reference_index <= reference_index + 1;
    end
  end

  always @(negedge clk) begin
    if (core_running) begin
      rec_tvalid = record_index < record_beats;
      {rec_tlast, rec_tkeep, rec_tdata} = rec_tvalid ? records[record_index][144:0] : '0;
      ref_tvalid = reference_index < reference_beats;
      {ref_tlast, ref_tdata} = ref_tvalid ? reference[reference_index][64:0] : '0;
    end
  end

  // unknown outputs
  int core_cycles = 0;
  int ring_cycles = 0;
  int unknown_cycles = 0;
  int packets = 0;

  always @(negedge clk) begin
    if (core_running) begin
      core_cycles++;
      if ($isunknown({rec_tready, ref_tready, cod_tvalid, cod_tlast, cod_tkeep, cod_tid, scan_out})) begin
        unknown_cycles++;
        if (unknown_cycles <= 10) begin
          $display("clk cycle %0d after reset: rec_tready %b ref_tready %b cod_tvalid %b cod_tlast %b cod_tkeep %h cod_tid %h scan_out %h",
                   core_cycles, rec_tready, ref_tready, cod_tvalid, cod_tlast, cod_tkeep, cod_tid, scan_out);
        end
      end
      if (cod_tvalid === 1'b1 && cod_tlast === 1'b1) begin
        packets++;
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_running) begin
      ring_cycles++;
      if ($isunknown({ring_out_valid, ring_out_data})) begin
        unknown_cycles++;
        if (unknown_cycles <= 10) begin
          $display("ring_clk cycle %0d after reset: ring_out_valid %b ring_out_data %b", ring_cycles, ring_out_valid,
                   ring_out_data);
        end
      end
    end
  end

  // verdict
  initial begin
    wait (core_running);
    while (packets < record_count && core_cycles < TIMEOUT_CYCLES) begin
      @(negedge clk);
    end
    // a few more ring cycles, so that the ring side sees the end of the traffic
    repeat (4) @(negedge ring_clk);
    $display("FIGURE four_state_core_cycles %0d", core_cycles);
    $display("FIGURE four_state_ring_cycles %0d", ring_cycles);
    $display("FIGURE four_state_packets %0d", packets);
    $display("FIGURE four_state_unknown_cycles %0d", unknown_cycles);
    if (unknown_cycles == 0 && packets == record_count) begin
      $display("PASS four_state: no control output unknown after reset, %0d of %0d packets out", packets, record_count);
    end else begin
      $display("FAIL four_state: %0d cycles with an unknown control output, %0d of %0d packets out", unknown_cycles,
               packets, record_count);
      $error("four-state run failed");
    end
    $finish;
  end

endmodule
