`timescale 1ns / 1ps

// Coded output checker that drives cod_tready and predicts every packet per lane
module stream_sink #(
  parameter int LANES = 8,
  parameter int BIN_DEPTH = 262144,
  parameter int RECORD_DEPTH = 16384,
  parameter int ROUND_ROBIN_DEPTH = 131072
) (
  input  logic         clock,
  input  int           cycle,
  input  logic         check_enable,
  input  logic         reset_exempt,
  input  int           stall_mode,
  input  logic [7:0]   lane_mask,
  input  logic [127:0] cod_tdata,
  input  logic [15:0]  cod_tkeep,
  input  logic [3:0]   cod_tid,
  input  logic         cod_tlast,
  input  logic         cod_tvalid,
  output logic         cod_tready
);

  import coder_model::*;

  // {tlast, tkeep, tdata} of one predicted beat
  typedef logic [144:0] beat_t;
  typedef beat_t beat_queue_t [$];

  logic [15:0]  bin_lines [BIN_DEPTH];
  logic [63:0]  headers [RECORD_DEPTH];
  logic [31:0]  info [RECORD_DEPTH];
  logic [155:0] round_robin [ROUND_ROBIN_DEPTH];
  int          first_line [RECORD_DEPTH + 1];
  int          bin_count [RECORD_DEPTH];
  int          records = 0;

  // In stall mode 3, cod_tready goes low for RUN_STALL cycles once the beat that
  // holds the byte RUN_LEAD bytes ahead of a run of RUN_BYTES equal bytes has
  // moved. The bytes before the run then fill the output path, and the run is
  // released into a full one.
  localparam int RUN_BYTES = 48;
  localparam int RUN_LEAD = 96;
  localparam int RUN_STALL = 4000;

  lane_coder   coders [LANES];
  beat_queue_t lane_beats [LANES];
  int          stall_beat [LANES];
  int          run_stall_until = 0;
  int          run_stalls = 0;
  bit          in_packet [LANES];
  int          packet_record [LANES];
  int          packet_beat [LANES];
  int          last_record [LANES];
  bit          delivered [RECORD_DEPTH];
  int          record_done_cycle [RECORD_DEPTH];
  int          record_first_cycle [RECORD_DEPTH];
  logic [7:0]  record_flags [RECORD_DEPTH];
  int          record_lane [RECORD_DEPTH];
  int          delivered_count = 0;
  int          largest_bytes = 0;

  int received = 0;
  int first_cycle = -1;
  int last_cycle = -1;
  int errors = 0;
  int stall_left = 0;
  int held = 0;

  logic         waiting = 1'b0;
  logic [148:0] offered = '0;

  initial
    cod_tready = 1'b0;

  // The bench may load a case before this module's own initial blocks run.
  function automatic void prepare();
    build_tables();
    for (int lane = 0; lane < LANES; lane++)
      if (coders[lane] == null)
        coders[lane] = new();
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL at cycle %0d: %s", cycle, message);
  endfunction

  function automatic bit file_exists(input string path);
    int file;
    file = $fopen(path, "r");
    if (file == 0)
      return 1'b0;
    $fclose(file);
    return 1'b1;
  endfunction

  function automatic beat_queue_t pack(input byte_queue_t bytes);
    beat_queue_t beats;
    beat_t beat;
    for (int start = 0; start < bytes.size(); start += 16) begin
      beat = '0;
      for (int i = 0; i < 16 && start + i < bytes.size(); i++) begin
        beat[8*i+:8] = bytes[start+i];
        beat[128+i] = 1'b1;
      end
      beat[144] = start + 16 >= bytes.size();
      beats.push_back(beat);
    end
    return beats;
  endfunction

  // index of the first byte of the first run of RUN_BYTES equal bytes after the header
  function automatic int long_run(input byte_queue_t bytes);
    int length;
    length = 0;
    for (int i = 9; i < bytes.size(); i++) begin
      length = bytes[i] == bytes[i-1] ? length + 1 : 0;
      if (length == RUN_BYTES - 1)
        return i - length;
    end
    return -1;
  endfunction

  function automatic beat_queue_t predict(input int lane, input int record);
    logic [15:0] lines [$];
    byte_queue_t bytes;
    int run;
    for (int i = first_line[record]; i < first_line[record+1]; i++)
      lines.push_back(bin_lines[i]);
    bytes = coders[lane].code_record(headers[record], lines);
    if (bytes.size() > largest_bytes)
      largest_bytes = bytes.size();
    run = long_run(bytes);
    stall_beat[lane] = run < 0 ? -1 : (run > RUN_LEAD ? (run - RUN_LEAD) / 16 : 0);
    return pack(bytes);
  endfunction

  // Reads bins.hex, headers.hex and record_info.hex of a case, then codes the
  // case under the round-robin assignment of rr_expected.hex, so that a fault
  // of this coder shows before the design is judged by it.
  function automatic string load(input string folder, input int record_total, input int line_total,
                                 input logic [7:0] mask);
    beat_queue_t beats;
    int enabled [$];
    int line;
    int lane;
    int rr_line;

    prepare();
    if (record_total < 0 || record_total > RECORD_DEPTH)
      return $sformatf("%0d records, bench holds at most %0d", record_total, RECORD_DEPTH);
    if (line_total < record_total || line_total > BIN_DEPTH)
      return $sformatf("%0d bin lines, bench holds at most %0d", line_total, BIN_DEPTH);
    if (!file_exists({folder, "/bins.hex"}) || !file_exists({folder, "/headers.hex"})
        || !file_exists({folder, "/record_info.hex"}) || !file_exists({folder, "/rr_expected.hex"}))
      return "bins.hex, headers.hex, record_info.hex or rr_expected.hex cannot be opened";

    for (int i = 0; i < RECORD_DEPTH; i++)
      info[i] = '1;
    for (int i = 0; i < BIN_DEPTH; i++)
      bin_lines[i] = 16'hFFFF;
    for (int i = 0; i < RECORD_DEPTH; i++)
      headers[i] = '1;
    if (record_total > 0) begin
      $readmemh({folder, "/record_info.hex"}, info, 0, record_total - 1);
      $readmemh({folder, "/headers.hex"}, headers, 0, record_total - 1);
      $readmemh({folder, "/bins.hex"}, bin_lines, 0, line_total - 1);
    end

    // record boundaries, each ended by exactly one end-step line
    line = 0;
    for (int record = 0; record < record_total; record++) begin
      if (info[record] == '1 || info[record][31:16] != info[record][15:0] + 16'd1)
        return $sformatf("record_info.hex line %0d is %h", record + 1, info[record]);
      if (headers[record] == '1 || headers[record][15:0] != 16'(record))
        return $sformatf("headers.hex line %0d is %h", record + 1, headers[record]);
      first_line[record] = line;
      bin_count[record] = info[record][15:0];
      line += info[record][31:16];
      if (line > line_total)
        return "record_info.hex counts more bin lines than the summary";
      for (int i = first_line[record]; i < line - 1; i++)
        if (bin_lines[i][15] || bin_lines[i][9:8] != 2'b00)
          return $sformatf("bins.hex line %0d is %h inside record %0d", i + 1, bin_lines[i], record);
      if (bin_lines[line-1] != 16'h8000)
        return $sformatf("bins.hex line %0d is %h, expected the end step of record %0d",
                         line, bin_lines[line-1], record);
    end
    first_line[record_total] = line;
    if (line != line_total)
      return $sformatf("record_info.hex counts %0d bin lines, the summary %0d", line, line_total);
    records = record_total;

    // own coder against the round-robin beats
    for (int l = 0; l < LANES; l++)
      if (mask[l])
        enabled.push_back(l);
    for (int i = 0; i < ROUND_ROBIN_DEPTH; i++)
      round_robin[i] = '1;
    $readmemh({folder, "/rr_expected.hex"}, round_robin);
    for (int l = 0; l < LANES; l++)
      coders[l].clear();
    largest_bytes = 0;
    rr_line = 0;
    for (int record = 0; record < record_total; record++) begin
      lane = enabled[record % enabled.size()];
      beats = predict(lane, record);
      foreach (beats[i]) begin
        if (rr_line >= ROUND_ROBIN_DEPTH - 1)
          return $sformatf("rr_expected.hex: more than %0d beats", ROUND_ROBIN_DEPTH - 1);
        if (round_robin[rr_line][155] || round_robin[rr_line][151:148] != lane
            || round_robin[rr_line][144:0] != beats[i])
          return $sformatf("bench coder differs from rr_expected.hex line %0d (record %0d on lane %0d)",
                           rr_line + 1, record, lane);
        rr_line++;
      end
    end
    if (!round_robin[rr_line][155])
      return $sformatf("rr_expected.hex has more than the %0d beats predicted", rr_line);

    fresh_run();
    return "";
  endfunction

  // lanes and counts as a core reset leaves them
  function automatic void fresh_run();
    for (int l = 0; l < LANES; l++) begin
      coders[l].clear();
      lane_beats[l].delete();
      in_packet[l] = 1'b0;
      last_record[l] = -1;
      stall_beat[l] = -1;
    end
    run_stalls = 0;
    for (int i = 0; i < RECORD_DEPTH; i++) begin
      delivered[i] = 1'b0;
      record_done_cycle[i] = -1;
      record_first_cycle[i] = -1;
      record_lane[i] = -1;
      record_flags[i] = '0;
    end
    delivered_count = 0;
    received = 0;
    first_cycle = -1;
    last_cycle = -1;
  endfunction

  // A fresh run with no records, for records that the bench builds itself
  function automatic void clear_records();
    prepare();
    records = 0;
    first_line[0] = 0;
    largest_bytes = 0;
    fresh_run();
  endfunction

  // Appends a record numbered after the others, given its raw coded header and
  // its bins without the end step.
  function automatic string add_record(input logic [63:0] header, input logic [15:0] lines [$]);
    int line;
    if (records >= RECORD_DEPTH)
      return $sformatf("more than %0d records", RECORD_DEPTH);
    line = first_line[records];
    if (line + lines.size() + 1 > BIN_DEPTH)
      return $sformatf("more than %0d bin lines", BIN_DEPTH);
    if (header[15:0] != 16'(records))
      return $sformatf("header %h added as record %0d", header, records);
    foreach (lines[i])
      bin_lines[line + i] = lines[i];
    bin_lines[line + lines.size()] = 16'h8000;
    headers[records] = header;
    info[records] = {16'(lines.size() + 1), 16'(lines.size())};
    bin_count[records] = lines.size();
    records++;
    first_line[records] = line + lines.size() + 1;
    return "";
  endfunction

  function automatic bit complete();
    if (delivered_count != records)
      return 1'b0;
    for (int lane = 0; lane < LANES; lane++)
      if (in_packet[lane])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int outstanding();
    return records - delivered_count;
  endfunction

  // ready pattern: always high (0), with drops and long stalls (1), with
  // drops (2), stalled ahead of long runs (3) or held low (4)
  always @(posedge clock) begin
    if (stall_mode == 0) begin
      cod_tready <= 1'b1;
    end else if (stall_mode == 3) begin
      cod_tready <= cycle >= run_stall_until;
    end else if (stall_mode == 4) begin
      cod_tready <= 1'b0;
    end else if (stall_mode == 2) begin
      cod_tready <= $urandom_range(99) >= 30;
    end else if (stall_left > 0) begin
      stall_left <= stall_left - 1;
      cod_tready <= 1'b0;
    end else if ($urandom_range(199) == 0) begin
      stall_left <= 100 + $urandom_range(1000);
      cod_tready <= 1'b0;
    end else begin
      cod_tready <= $urandom_range(99) >= 50;
    end
  end

  // A lane's packets follow the order in which it was dealt, which is the
  // order of acceptance, so their sequence numbers must rise. The header beat
  // names the record, and its bins are coded here with the lane's contexts.
  task automatic start_packet(input int lane);
    int record;
    record = cod_tdata[15:0];
    if (record >= records || delivered[record]) begin
      fail($sformatf("lane %0d starts a packet for record %0d, %s", lane, record,
                     record >= records ? "which was never sent" : "which has already come out"));
      return;
    end
    if (record <= last_record[lane])
      fail($sformatf("lane %0d sends record %0d after record %0d", lane, record, last_record[lane]));
    delivered[record] = 1'b1;
    delivered_count++;
    record_lane[record] = lane;
    record_first_cycle[record] = cycle;
    record_flags[record] = cod_tdata[31:24];
    last_record[lane] = record;
    lane_beats[lane] = predict(lane, record);
    in_packet[lane] = 1'b1;
    packet_record[lane] = record;
    packet_beat[lane] = 0;
  endtask

  // The bins come from the reference model, whose case generator has decoded
  // every packet of them back to its record, and the coder that turns them
  // into bytes has matched the model's round-robin beats, so a mismatch here
  // is a fault of the design.
  task automatic compare(input int lane);
    beat_t want;
    int record;
    int beat;
    if (!in_packet[lane]) begin
      start_packet(lane);
      if (!in_packet[lane])
        return;
    end
    record = packet_record[lane];
    beat = packet_beat[lane];
    want = lane_beats[lane].pop_front();
    if (cod_tkeep != want[143:128] || cod_tlast != want[144]) begin
      fail($sformatf("lane %0d record %0d beat %0d: keep %h last %b, expected keep %h last %b",
                     lane, record, beat, cod_tkeep, cod_tlast, want[143:128], want[144]));
    end else begin
      for (int i = 0; i < 16; i++)
        if (want[128+i] && cod_tdata[8*i+:8] != want[8*i+:8]) begin
          fail($sformatf("lane %0d record %0d beat %0d byte %0d: got %h, expected %h (beat %h, expected %h)",
                         lane, record, beat, i, cod_tdata[8*i+:8], want[8*i+:8], cod_tdata, want[127:0]));
          break;
        end
    end
    if (stall_mode == 3 && beat == stall_beat[lane]) begin
      run_stall_until = cycle + RUN_STALL;
      run_stalls++;
    end
    packet_beat[lane]++;
    if (cod_tlast || lane_beats[lane].size() == 0) begin
      if (!cod_tlast || lane_beats[lane].size() != 0)
        fail($sformatf("lane %0d record %0d ends after %0d beats, expected %0d",
                       lane, record, packet_beat[lane], packet_beat[lane] + lane_beats[lane].size()));
      record_done_cycle[record] = cycle;
      in_packet[lane] = 1'b0;
    end
  endtask

  always @(posedge clock) begin
    automatic bit transfer = cod_tvalid && cod_tready;
    if (check_enable) begin
      // an offered beat stays unchanged until it moves
      if (waiting && !reset_exempt) begin
        if (!cod_tvalid)
          fail("cod_tvalid fell before its beat moved");
        else if ({cod_tlast, cod_tkeep, cod_tid, cod_tdata} != offered)
          fail("cod beat changed while waiting for cod_tready");
      end

      if (cod_tvalid) begin
        if (cod_tkeep == 16'h0000 || (cod_tkeep & (cod_tkeep + 16'h0001)) != 16'h0000)
          fail($sformatf("cod_tkeep %h is not contiguous from byte 0", cod_tkeep));
        if (!cod_tlast && cod_tkeep != 16'hFFFF)
          fail($sformatf("cod_tkeep %h on a beat that is not the last", cod_tkeep));
        if (cod_tid >= LANES || !lane_mask[cod_tid])
          fail($sformatf("cod_tid %0d is not an enabled lane (mask %h)", cod_tid, lane_mask));
      end

      if (transfer && cod_tid < LANES) begin
        compare(cod_tid);
        received++;
        if (first_cycle < 0)
          first_cycle = cycle;
        last_cycle = cycle;
      end
    end
    if (cod_tvalid && !transfer)
      held++;
    waiting <= cod_tvalid && !transfer;
    offered <= {cod_tlast, cod_tkeep, cod_tid, cod_tdata};
  end

endmodule
