// Evaporite-ARE top: parser, reference hub, coding lanes, packer and control ring
module evaporite
  import evaporite_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic [127:0] rec_tdata,
  input  logic [15:0]  rec_tkeep,
  input  logic         rec_tlast,
  input  logic         rec_tvalid,
  output logic         rec_tready,

  input  logic [63:0]  ref_tdata,
  input  logic         ref_tlast,
  input  logic         ref_tvalid,
  output logic         ref_tready,

  output logic [127:0] cod_tdata,
  output logic [15:0]  cod_tkeep,
  output logic [3:0]   cod_tid,
  output logic         cod_tlast,
  output logic         cod_tvalid,
  input  logic         cod_tready,

  input  logic         ring_in_valid,
  input  logic         ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_data,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // resets
  logic core_rst;
  logic core_port_rst;
  logic ring_rst;
  logic ring_port_rst;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .logic_rst (core_rst),
    .port_rst  (core_port_rst)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .logic_rst (ring_rst),
    .port_rst  (ring_port_rst)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

  // parser, loader and hub
  logic [LANES-1:0] lane_enable;
  logic [LANES-1:0] lane_init_done;
  logic [LANES-1:0] lane_idle;
  logic [LANES-1:0] lane_free;
  logic [LANES-1:0] deal_valid;
  record_t deal_record;
  logic [LANES-1:0] base_valid;
  logic [127:0] base_data;
  logic [LANES-1:0] base_ready;
  logic [4*LANES-1:0] base_space;

  logic [1:0] bank_ready;
  logic [15:0] bank_window;
  logic newest_valid;
  logic [7:0] newest_window;
  logic head_valid;
  logic [7:0] head_window;
  logic [1:0] deal_bank_use;
  logic [2*LANES-1:0] lane_bank_use;

  logic first_fetch_valid;
  logic first_fetch_bank;
  logic [7:0] first_fetch_word;
  logic [LANES-1:0] fetch_valid;
  logic [LANES-1:0] fetch_bank;
  logic [8*LANES-1:0] fetch_word;
  logic [LANES-1:0] fetch_ready;
  logic bcast_valid;
  logic bcast_bank;
  logic [7:0] bcast_word;
  logic [63:0] bcast_data;

  logic load_valid;
  logic load_bank;
  logic [7:0] load_word;
  logic [63:0] load_data;

  logic stat_accept;
  logic stat_record;
  logic stat_no_reference;
  logic stat_format_error;
  logic [3:0] bank_state;
  logic stat_window_loaded;
  logic stat_load_error;

  record_parser #(
    .LANES (LANES)
  ) u_parser (
    .clk                (clk),
    .rst                (core_rst),
    .port_rst           (core_port_rst),
    .rec_tdata          (rec_tdata),
    .rec_tkeep          (rec_tkeep),
    .rec_tlast          (rec_tlast),
    .rec_tvalid         (rec_tvalid),
    .rec_tready         (rec_tready),
    .lane_enable        (lane_enable),
    .lane_init_done     (lane_init_done),
    .lane_idle          (lane_idle),
    .lane_free          (lane_free),
    .deal_valid         (deal_valid),
    .deal_record        (deal_record),
    .base_valid         (base_valid),
    .base_data          (base_data),
    .base_ready         (base_ready),
    .base_space         (base_space),
    .bank_ready         (bank_ready),
    .bank_window        (bank_window),
    .newest_valid       (newest_valid),
    .newest_window      (newest_window),
    .head_valid         (head_valid),
    .head_window        (head_window),
    .deal_bank_use      (deal_bank_use),
    .first_fetch_valid  (first_fetch_valid),
    .first_fetch_bank   (first_fetch_bank),
    .first_fetch_word   (first_fetch_word),
    .stat_accept        (stat_accept),
    .stat_record        (stat_record),
    .stat_no_reference  (stat_no_reference),
    .stat_format_error  (stat_format_error)
  );

  ref_loader #(
    .LANES (LANES)
  ) u_loader (
    .clk                (clk),
    .rst                (core_rst),
    .port_rst           (core_port_rst),
    .ref_tdata          (ref_tdata),
    .ref_tlast          (ref_tlast),
    .ref_tvalid         (ref_tvalid),
    .ref_tready         (ref_tready),
    .head_valid         (head_valid),
    .head_window        (head_window),
    .deal_bank_use      (deal_bank_use),
    .lane_bank_use      (lane_bank_use),
    .bank_ready         (bank_ready),
    .bank_window        (bank_window),
    .newest_valid       (newest_valid),
    .newest_window      (newest_window),
    .load_valid         (load_valid),
    .load_bank          (load_bank),
    .load_word          (load_word),
    .load_data          (load_data),
    .bank_state         (bank_state),
    .stat_window_loaded (stat_window_loaded),
    .stat_load_error    (stat_load_error)
  );

  ref_hub #(
    .LANES (LANES)
  ) u_hub (
    .clk               (clk),
    .rst               (core_rst),
    .load_valid        (load_valid),
    .load_bank         (load_bank),
    .load_word         (load_word),
    .load_data         (load_data),
    .first_fetch_valid (first_fetch_valid),
    .first_fetch_bank  (first_fetch_bank),
    .first_fetch_word  (first_fetch_word),
    .fetch_valid       (fetch_valid),
    .fetch_bank        (fetch_bank),
    .fetch_word        (fetch_word),
    .fetch_ready       (fetch_ready),
    .bcast_valid       (bcast_valid),
    .bcast_bank        (bcast_bank),
    .bcast_word        (bcast_word),
    .bcast_data        (bcast_data)
  );

  // coding lanes
  logic [LANES-1:0] out_valid;
  logic [128*LANES-1:0] out_data;
  logic [16*LANES-1:0] out_keep;
  logic [LANES-1:0] out_last;
  logic [LANES-1:0] out_ready;
  logic [LANES-1:0] lane_first_bin;
  logic [LANES-1:0] lane_record_end;
  logic [LANES-1:0] lane_busy;

  for (genvar lane_index = 0; lane_index < LANES; lane_index++) begin : g_lane
    lane #(
      .LANE_ID (lane_index)
    ) u_lane (
      .clk          (clk),
      .rst          (core_rst),
      .scan_en      (scan_en),
      .deal_valid   (deal_valid[lane_index]),
      .deal_record  (deal_record),
      .lane_idle    (lane_idle[lane_index]),
      .lane_free    (lane_free[lane_index]),
      .base_valid   (base_valid[lane_index]),
      .base_data    (base_data),
      .base_ready   (base_ready[lane_index]),
      .base_space   (base_space[4*lane_index +: 4]),
      .fetch_valid  (fetch_valid[lane_index]),
      .fetch_bank   (fetch_bank[lane_index]),
      .fetch_word   (fetch_word[8*lane_index +: 8]),
      .fetch_ready  (fetch_ready[lane_index]),
      .bcast_valid  (bcast_valid),
      .bcast_bank   (bcast_bank),
      .bcast_word   (bcast_word),
      .bcast_data   (bcast_data),
      .bank_use     (lane_bank_use[2*lane_index +: 2]),
      .out_valid    (out_valid[lane_index]),
      .out_data     (out_data[128*lane_index +: 128]),
      .out_keep     (out_keep[16*lane_index +: 16]),
      .out_last     (out_last[lane_index]),
      .out_ready    (out_ready[lane_index]),
      .init_done    (lane_init_done[lane_index]),
      .first_bin    (lane_first_bin[lane_index]),
      .record_end   (lane_record_end[lane_index]),
      .busy         (lane_busy[lane_index])
    );
  end

  packer #(
    .LANES (LANES)
  ) u_packer (
    .clk        (clk),
    .rst        (core_rst),
    .port_rst   (core_port_rst),
    .in_valid   (out_valid),
    .in_data    (out_data),
    .in_keep    (out_keep),
    .in_last    (out_last),
    .in_ready   (out_ready),
    .cod_tdata  (cod_tdata),
    .cod_tkeep  (cod_tkeep),
    .cod_tid    (cod_tid),
    .cod_tlast  (cod_tlast),
    .cod_tvalid (cod_tvalid),
    .cod_tready (cod_tready)
  );

  // control ring and registers
  logic write_request;
  logic [7:0] write_address;
  logic [31:0] write_data;
  logic write_ack;
  logic shadow_request;
  logic [7:0] shadow_address;
  logic [31:0] shadow_data;
  logic shadow_ack;
  logic core_in_reset;

  csr #(
    .LANES (LANES)
  ) u_csr (
    .clk                (clk),
    .rst                (core_rst),
    .write_request      (write_request),
    .write_address      (write_address),
    .write_data         (write_data),
    .write_ack          (write_ack),
    .shadow_request     (shadow_request),
    .shadow_address     (shadow_address),
    .shadow_data        (shadow_data),
    .shadow_ack         (shadow_ack),
    .core_in_reset      (core_in_reset),
    .lane_enable        (lane_enable),
    .lane_init_done     (lane_init_done),
    .lane_busy          (lane_busy),
    .lane_first_bin     (lane_first_bin),
    .lane_record_end    (lane_record_end),
    .deal_valid         (deal_valid),
    .bank_state         (bank_state),
    .bank_window        (bank_window),
    .newest_window      (newest_window),
    .stat_accept        (stat_accept),
    .stat_record        (stat_record),
    .stat_no_reference  (stat_no_reference),
    .stat_format_error  (stat_format_error),
    .stat_window_loaded (stat_window_loaded),
    .stat_load_error    (stat_load_error),
    .cod_tvalid         (cod_tvalid),
    .cod_tready         (cod_tready),
    .cod_tlast          (cod_tlast),
    .cod_tid            (cod_tid)
  );

  ring_node u_ring (
    .ring_clk       (ring_clk),
    .rst            (ring_rst),
    .port_rst       (ring_port_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .write_request  (write_request),
    .write_address  (write_address),
    .write_data     (write_data),
    .write_ack      (write_ack),
    .shadow_request (shadow_request),
    .shadow_address (shadow_address),
    .shadow_data    (shadow_data),
    .shadow_ack     (shadow_ack),
    .core_in_reset  (core_in_reset)
  );

endmodule
