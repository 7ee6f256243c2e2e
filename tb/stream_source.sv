`timescale 1ns / 1ps

// AXI4-Stream master that plays a $readmemh file, with optional random gaps
module stream_source #(
  parameter int WIDTH = 148,
  parameter int DEPTH = 65536
) (
  input  logic             clock,
  input  logic             restart,
  input  logic             active,
  input  int               limit,
  input  int               gap_percent,
  output logic             tvalid,
  output logic [WIDTH-1:0] beat,
  input  logic             tready,
  output int               moved
);

  logic [WIDTH-1:0] memory [DEPTH];
  int count = 0;
  int idle_left = 0;

  initial begin
    tvalid = 1'b0;
    beat = '0;
    moved = 0;
  end

  // Every line of a case file has zero top bits, so an all-ones word marks a
  // line that the file did not provide.
  function automatic string load(input string path, input int beats);
    int file;
    if (beats < 0 || beats > DEPTH)
      return $sformatf("%s: %0d beats, bench holds at most %0d", path, beats, DEPTH);
    file = $fopen(path, "r");
    if (file == 0)
      return $sformatf("%s: cannot open", path);
    $fclose(file);
    for (int i = 0; i < DEPTH; i++)
      memory[i] = '1;
    if (beats > 0)
      $readmemh(path, memory, 0, beats - 1);
    for (int i = 0; i < beats; i++)
      if (memory[i][WIDTH-1])
        return $sformatf("%s: line %0d missing or malformed", path, i + 1);
    count = beats;
    return "";
  endfunction

  // Plays beats first to first + beats - 1 once more after the end.
  function automatic bit append_copy(input int first, input int beats);
    if (first < 0 || beats <= 0 || first + beats > count || count + beats > DEPTH)
      return 1'b0;
    for (int i = 0; i < beats; i++)
      memory[count + i] = memory[first + i];
    count += beats;
    return 1'b1;
  endfunction

  function automatic logic [WIDTH-1:0] word(input int index);
    return memory[index];
  endfunction

  // Gaps are short (one cycle at gap_percent) with an occasional long one.
  function automatic bit take_gap();
    if (gap_percent == 0)
      return 1'b0;
    if ($urandom_range(255) == 0) begin
      idle_left = 16 + $urandom_range(240);
      return 1'b1;
    end
    return $urandom_range(99) < gap_percent;
  endfunction

  always @(posedge clock) begin
    automatic bit transfer = tvalid && tready;
    automatic int next = moved + (transfer ? 1 : 0);

    if (restart) begin
      tvalid <= 1'b0;
      moved <= 0;
      idle_left = 0;
    end else begin
      moved <= next;

      // withdrawn only when the port goes into reset
      if (!active) begin
        tvalid <= 1'b0;
      end else if (!tvalid || transfer) begin
        if (idle_left > 0) begin
          idle_left = idle_left - 1;
          tvalid <= 1'b0;
        end else if (next < count && next < limit && !take_gap()) begin
          tvalid <= 1'b1;
          beat <= memory[next];
        end else begin
          tvalid <= 1'b0;
        end
      end
    end
  end

endmodule
