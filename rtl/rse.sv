// Range scan engine, top level
module rse #(
  parameter int LANES = 4
) (
  input  logic         core_clk,
  input  logic         reg_clk,
  input  logic         core_rst_n,
  input  logic         reg_rst_n,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [511:0] cmd_data,

  output logic         rec_tvalid,
  input  logic         rec_tready,
  output logic [255:0] rec_tdata,
  output logic [1:0]   rec_tid,
  output logic [1:0]   rec_tuser,
  output logic         rec_tlast,

  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [1:0]   axi_arid,
  output logic [43:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic [3:0]   axi_arcache,
  output logic [2:0]   axi_arprot,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [1:0]   axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  input  logic         csr_req,
  output logic         csr_ack,
  input  logic         csr_write,
  input  logic [7:0]   csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic [31:0]  csr_rdata,
  output logic         csr_error,

  input  logic         scan_en,
  input  logic         scan_mode,
  // The chains are inserted after placement, and only then is scan_in read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // Resets
  logic core_rst_n_sync;
  logic reg_rst_n_sync;

  rse_reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .scan_mode   (scan_mode),
    .rst_n_sync  (core_rst_n_sync)
  );

  rse_reset_sync u_reg_reset (
    .clk         (reg_clk),
    .rst_n_async (reg_rst_n),
    .scan_mode   (scan_mode),
    .rst_n_sync  (reg_rst_n_sync)
  );

  assign scan_out = '0;

  // Register file
  logic             cfg_enable;
  logic             cache_invalidate;
  logic [3:0][31:0] root_page;
  logic [3:0][3:0]  root_level;
  logic             busy;
  logic             dispatch_busy;
  logic             ev_record;
  logic             ev_scan_done;
  logic [7:0]       ev_error_code;
  logic [15:0]      ev_error_tag;
  logic             ev_node_fetch;
  logic             ev_leaf_page;

  rse_csr #(
    .LANES (LANES)
  ) u_csr (
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_n_sync),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n_sync),
    .csr_req          (csr_req),
    .csr_write        (csr_write),
    .csr_addr         (csr_addr),
    .csr_wdata        (csr_wdata),
    .csr_ack          (csr_ack),
    .csr_rdata        (csr_rdata),
    .csr_error        (csr_error),
    .cfg_enable       (cfg_enable),
    .cache_invalidate (cache_invalidate),
    .root_page        (root_page),
    .root_level       (root_level),
    .busy             (busy),
    .ev_record        (ev_record),
    .ev_scan_done     (ev_scan_done),
    .ev_error_code    (ev_error_code),
    .ev_error_tag     (ev_error_tag),
    .ev_node_fetch    (ev_node_fetch),
    .ev_leaf_page     (ev_leaf_page)
  );

  // Clock gates
  logic dispatch_clk;
  logic dispatch_clk_req;
  logic descent_clk;
  logic descent_clk_req;
  logic fill_clk;
  logic fill_clk_req;

  rse_clock_gate u_gate_dispatch (
    .clk         (core_clk),
    .enable      (dispatch_clk_req | ~core_rst_n_sync),
    .test_enable (scan_en),
    .gated_clk   (dispatch_clk)
  );

  rse_clock_gate u_gate_descent (
    .clk         (core_clk),
    .enable      (descent_clk_req | ~core_rst_n_sync),
    .test_enable (scan_en),
    .gated_clk   (descent_clk)
  );

  rse_clock_gate u_gate_fill (
    .clk         (core_clk),
    .enable      (fill_clk_req | ~core_rst_n_sync),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  // Dispatcher
  logic             desc_req_valid;
  logic             desc_req_ready;
  logic [63:0]      desc_req_prefix;
  logic [1:0]       desc_req_tree;
  logic             desc_resp_valid;
  logic [31:0]      desc_resp_leaf;
  logic [7:0]       desc_resp_error;
  logic [LANES-1:0] lane_start;
  logic [191:0]     ctx_start_key;
  logic [191:0]     ctx_end_key;
  logic [47:0]      ctx_snapshot;
  logic [15:0]      ctx_tag;
  logic [31:0]      ctx_leaf;
  logic [7:0]       ctx_error;
  logic [LANES-1:0] lane_idle;

  rse_dispatch #(
    .LANES (LANES)
  ) u_dispatch (
    .clk             (dispatch_clk),
    .rst_n           (core_rst_n_sync),
    .clk_req         (dispatch_clk_req),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_data        (cmd_data),
    .cfg_enable      (cfg_enable),
    .desc_req_valid  (desc_req_valid),
    .desc_req_ready  (desc_req_ready),
    .desc_req_prefix (desc_req_prefix),
    .desc_req_tree   (desc_req_tree),
    .desc_resp_valid (desc_resp_valid),
    .desc_resp_leaf  (desc_resp_leaf),
    .desc_resp_error (desc_resp_error),
    .lane_start      (lane_start),
    .ctx_start_key   (ctx_start_key),
    .ctx_end_key     (ctx_end_key),
    .ctx_snapshot    (ctx_snapshot),
    .ctx_tag         (ctx_tag),
    .ctx_leaf        (ctx_leaf),
    .ctx_error       (ctx_error),
    .lane_idle       (lane_idle),
    .busy            (dispatch_busy)
  );

  // A lane is idle once its status beat has moved to the merge, which may
  // still hold it at the port
  assign busy = dispatch_busy | ~(&lane_idle) | rec_tvalid;

  // Descent with its node cache
  logic         node_ar_valid;
  logic         node_ar_ready;
  logic [31:0]  node_ar_page;
  logic [7:0]   node_ar_len;
  logic         node_r_valid;
  logic [255:0] node_r_data;
  logic [1:0]   node_r_resp;
  logic         node_r_last;

  rse_descent u_descent (
    .clk              (descent_clk),
    .rst_n            (core_rst_n_sync),
    .clk_req          (descent_clk_req),
    .req_valid        (desc_req_valid),
    .req_ready        (desc_req_ready),
    .req_prefix       (desc_req_prefix),
    .req_tree         (desc_req_tree),
    .resp_valid       (desc_resp_valid),
    .resp_leaf        (desc_resp_leaf),
    .resp_error       (desc_resp_error),
    .root_page        (root_page),
    .root_level       (root_level),
    .cache_invalidate (cache_invalidate),
    .node_ar_valid    (node_ar_valid),
    .node_ar_ready    (node_ar_ready),
    .node_ar_page     (node_ar_page),
    .node_ar_len      (node_ar_len),
    .node_r_valid     (node_r_valid),
    .node_r_data      (node_r_data),
    .node_r_resp      (node_r_resp),
    .node_r_last      (node_r_last),
    .ev_node_fetch    (ev_node_fetch)
  );

  // Read master
  logic [LANES-1:0]       fill_valid;
  logic [LANES-1:0]       fill_ready;
  logic [LANES-1:0][31:0] fill_page;
  logic [LANES-1:0][5:0]  fill_burst;
  logic [LANES-1:0]       fill_behind;
  logic [LANES-1:0]       stage_drain;
  logic [LANES-1:0]       port_shared;
  logic [LANES-1:0]       lane_starved;
  logic [LANES-1:0]       beat_valid;
  logic [255:0]           beat_data;
  logic                   beat_error;

  rse_fill #(
    .LANES (LANES)
  ) u_fill (
    .clk           (fill_clk),
    .rst_n         (core_rst_n_sync),
    .clk_req       (fill_clk_req),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_arid      (axi_arid),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_arcache   (axi_arcache),
    .axi_arprot    (axi_arprot),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rid       (axi_rid),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .node_ar_valid (node_ar_valid),
    .node_ar_ready (node_ar_ready),
    .node_ar_page  (node_ar_page),
    .node_ar_len   (node_ar_len),
    .node_r_valid  (node_r_valid),
    .node_r_data   (node_r_data),
    .node_r_resp   (node_r_resp),
    .node_r_last   (node_r_last),
    .fill_valid    (fill_valid),
    .fill_ready    (fill_ready),
    .fill_page     (fill_page),
    .fill_burst    (fill_burst),
    .fill_behind   (fill_behind),
    .stage_drain   (stage_drain),
    .port_shared   (port_shared),
    .lane_starved  (lane_starved),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_error    (beat_error),
    .ev_leaf_page  (ev_leaf_page)
  );

  // Decode lanes
  logic [LANES-1:0]        rec_valid;
  logic [LANES-1:0]        rec_ready;
  logic [LANES-1:0]        rec_many;
  logic [LANES-1:0][255:0] rec_data;
  logic [LANES-1:0]        rec_status;
  logic [LANES-1:0]        rec_error;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic lane_clk;
    logic lane_clk_req;

    rse_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (lane_clk_req | ~core_rst_n_sync),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    rse_lane u_lane (
      .clk           (lane_clk),
      .rst_n         (core_rst_n_sync),
      .clk_req       (lane_clk_req),
      .start         (lane_start[i]),
      .ctx_start_key (ctx_start_key),
      .ctx_end_key   (ctx_end_key),
      .ctx_snapshot  (ctx_snapshot),
      .ctx_tag       (ctx_tag),
      .ctx_leaf      (ctx_leaf),
      .ctx_error     (ctx_error),
      .idle          (lane_idle[i]),
      .fill_valid    (fill_valid[i]),
      .fill_ready    (fill_ready[i]),
      .fill_page     (fill_page[i]),
      .fill_burst    (fill_burst[i]),
      .fill_behind   (fill_behind[i]),
      .beat_valid    (beat_valid[i]),
      .stage_drain   (stage_drain[i]),
      .port_shared   (port_shared[i]),
      .starved       (lane_starved[i]),
      .beat_data     (beat_data),
      .beat_error    (beat_error),
      .rec_valid     (rec_valid[i]),
      .rec_ready     (rec_ready[i]),
      .rec_many      (rec_many[i]),
      .rec_data      (rec_data[i]),
      .rec_status    (rec_status[i]),
      .rec_error     (rec_error[i])
    );
  end

  // Record port
  rse_record_merge #(
    .LANES (LANES)
  ) u_merge (
    .clk           (core_clk),
    .rst_n         (core_rst_n_sync),
    .lane_valid    (rec_valid),
    .lane_ready    (rec_ready),
    .lane_many     (rec_many),
    .lane_data     (rec_data),
    .lane_status   (rec_status),
    .lane_error    (rec_error),
    .rec_tvalid    (rec_tvalid),
    .rec_tready    (rec_tready),
    .rec_tdata     (rec_tdata),
    .rec_tid       (rec_tid),
    .rec_tuser     (rec_tuser),
    .rec_tlast     (rec_tlast),
    .ev_record     (ev_record),
    .ev_scan_done  (ev_scan_done),
    .ev_error_code (ev_error_code),
    .ev_error_tag  (ev_error_tag)
  );

endmodule
