module fsu_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         smp_valid,
  output logic         smp_ready,
  input  logic [63:0]  smp_data,
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [15:0]  fill_addr,
  input  logic [127:0] fill_data,
  output logic         feat_valid,
  input  logic         feat_ready,
  output logic [223:0] feat_data,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         tap_tck,
  input  logic         tap_trst_n,
  input  logic         tap_tms,
  input  logic         tap_tdi,
  output logic         tap_tdo,
  input  logic         scan_en,
  // top chains are stitched by the flow
  // verilator lint_off UNUSEDSIGNAL
  input  logic [39:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [39:0]  scan_out
);

  // clocks and resets
  logic         core_rst_n;
  logic         slice_rst_n;
  logic         reg_domain_clk;
  logic         reg_reset_n;
  logic         scan_mode;

  // sample path
  logic         block;
  logic         head_valid;
  logic [63:0]  head_data;
  logic         head_ready;
  logic         head_take;
  logic         queue_empty;
  logic         slice_smp_valid;
  logic [47:0]  slice_smp_data;
  logic         tag_valid;
  logic [15:0]  tag;
  logic         clamp_event;
  logic         windows_empty;
  logic         outputs_empty;
  logic         samples_drained;

  // fill path
  logic         slice_fill_valid;
  logic [15:0]  slice_fill_addr;
  logic [255:0] slice_fill_data;
  logic [47:0]  origins;
  logic         swap_pending;
  logic         line_hold;
  logic         fill_idle;
  logic         fill_cmd_event;

  // slice returns
  logic [3:0]   slice_smp_credit;
  logic [3:0]   slice_fill_credit;
  logic [3:0]   slice_feat_valid;
  logic [255:0] slice_feat_data;
  logic [3:0]   slice_mbist_done;
  logic [35:0]  slice_mbist_fail;
  logic         window_credit;
  logic         fill_credit;
  logic         mismatch_event;
  logic [3:0]   ret_mbist_done;
  logic [35:0]  ret_mbist_fail;
  logic         result_valid;
  logic [223:0] result_data;

  // output queue
  logic         out_credit;
  logic         out_busy;

  // mbist
  logic         path_empty;
  logic         path_empty_q;
  logic         mbist_hold;
  logic         slice_mbist_start;
  logic         engine_start;
  // the end of a run is taken from done alone
  // verilator lint_off UNUSEDSIGNAL
  logic         engine_busy;
  // verilator lint_on UNUSEDSIGNAL
  logic         engine_done;
  logic [2:0]   engine_fail;
  logic         mbist_sel;
  logic         mbist_clear;
  logic         mbist_en;
  logic         mbist_write;
  logic [7:0]   mbist_addr;
  logic         mbist_invert;
  logic [1:0]   mbist_bg;
  logic         reg_mbist_req;
  logic         reg_mbist_ack;
  logic         tap_mbist_req;
  logic         tap_mbist_ack;
  logic         reg_snap_req;
  logic [46:0]  reg_snap_data;
  logic         reg_snap_ack;
  logic         tap_snap_req;
  logic [46:0]  tap_snap_data;
  logic         tap_snap_ack;

  // core reset, one register more on its way to the slices
  fsu_reset_sync u_core_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .q     (core_rst_n)
  );

  always_ff @(posedge clk) begin
    slice_rst_n <= core_rst_n;
  end

  // register port clock and reset
  fsu_clock_mux u_clock_mux (
    .clk            (clk),
    .reg_clk        (reg_clk),
    .scan_mode      (scan_mode),
    .reg_domain_clk (reg_domain_clk)
  );

  fsu_reset_sync u_reg_reset_sync (
    .clk   (reg_domain_clk),
    .rst_n (reg_rst_n),
    .q     (reg_reset_n)
  );

  // sample path
  fsu_sample_queue u_sample_queue (
    .clk          (clk),
    .scan_en      (scan_en),
    .rst_n        (core_rst_n),
    .smp_valid    (smp_valid),
    .smp_data     (smp_data),
    .smp_ready    (smp_ready),
    .block        (block),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_ready   (head_ready),
    .head_take    (head_take),
    .empty        (queue_empty),
    .mbist_sel    (mbist_sel),
    .mbist_clear  (mbist_clear),
    .mbist_en     (mbist_en),
    .mbist_write  (mbist_write),
    .mbist_addr   (mbist_addr),
    .mbist_invert (mbist_invert),
    .mbist_bg     (mbist_bg),
    .mbist_fail   (engine_fail[0])
  );

  fsu_issue u_issue (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .head_ready      (head_ready),
    .head_take       (head_take),
    .window_credit   (window_credit),
    .out_credit      (out_credit),
    .out_busy        (out_busy),
    .line_hold       (line_hold),
    .origins         (origins),
    .slice_smp_valid (slice_smp_valid),
    .slice_smp_data  (slice_smp_data),
    .tag_valid       (tag_valid),
    .tag             (tag),
    .clamp_event     (clamp_event),
    .windows_empty   (windows_empty),
    .outputs_empty   (outputs_empty)
  );

  assign samples_drained = queue_empty & windows_empty;

  // fill path
  fsu_fill_dist u_fill_dist (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .fill_valid       (fill_valid),
    .fill_addr        (fill_addr),
    .fill_data        (fill_data),
    .fill_ready       (fill_ready),
    .hold             (mbist_hold),
    .samples_drained  (samples_drained),
    .fill_credit      (fill_credit),
    .block            (block),
    .slice_fill_valid (slice_fill_valid),
    .slice_fill_addr  (slice_fill_addr),
    .slice_fill_data  (slice_fill_data),
    .origins          (origins),
    .swap_pending     (swap_pending),
    .line_hold        (line_hold),
    .idle             (fill_idle),
    .fill_cmd_event   (fill_cmd_event)
  );

  // slices
  fsu_slice u_slice0 (
    .clk         (clk),
    .rst_n       (slice_rst_n),
    .smp_valid   (slice_smp_valid),
    .smp_data    (slice_smp_data),
    .smp_credit  (slice_smp_credit[0]),
    .fill_valid  (slice_fill_valid),
    .fill_addr   (slice_fill_addr),
    .fill_data   (slice_fill_data[63:0]),
    .fill_credit (slice_fill_credit[0]),
    .feat_valid  (slice_feat_valid[0]),
    .feat_data   (slice_feat_data[63:0]),
    .mbist_start (slice_mbist_start),
    .mbist_done  (slice_mbist_done[0]),
    .mbist_fail  (slice_mbist_fail[8:0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:8]),
    .scan_out    (scan_out[15:8])
  );

  fsu_slice u_slice1 (
    .clk         (clk),
    .rst_n       (slice_rst_n),
    .smp_valid   (slice_smp_valid),
    .smp_data    (slice_smp_data),
    .smp_credit  (slice_smp_credit[1]),
    .fill_valid  (slice_fill_valid),
    .fill_addr   (slice_fill_addr),
    .fill_data   (slice_fill_data[127:64]),
    .fill_credit (slice_fill_credit[1]),
    .feat_valid  (slice_feat_valid[1]),
    .feat_data   (slice_feat_data[127:64]),
    .mbist_start (slice_mbist_start),
    .mbist_done  (slice_mbist_done[1]),
    .mbist_fail  (slice_mbist_fail[17:9]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[23:16]),
    .scan_out    (scan_out[23:16])
  );

  fsu_slice u_slice2 (
    .clk         (clk),
    .rst_n       (slice_rst_n),
    .smp_valid   (slice_smp_valid),
    .smp_data    (slice_smp_data),
    .smp_credit  (slice_smp_credit[2]),
    .fill_valid  (slice_fill_valid),
    .fill_addr   (slice_fill_addr),
    .fill_data   (slice_fill_data[191:128]),
    .fill_credit (slice_fill_credit[2]),
    .feat_valid  (slice_feat_valid[2]),
    .feat_data   (slice_feat_data[191:128]),
    .mbist_start (slice_mbist_start),
    .mbist_done  (slice_mbist_done[2]),
    .mbist_fail  (slice_mbist_fail[26:18]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[31:24]),
    .scan_out    (scan_out[31:24])
  );

  fsu_slice u_slice3 (
    .clk         (clk),
    .rst_n       (slice_rst_n),
    .smp_valid   (slice_smp_valid),
    .smp_data    (slice_smp_data),
    .smp_credit  (slice_smp_credit[3]),
    .fill_valid  (slice_fill_valid),
    .fill_addr   (slice_fill_addr),
    .fill_data   (slice_fill_data[255:192]),
    .fill_credit (slice_fill_credit[3]),
    .feat_valid  (slice_feat_valid[3]),
    .feat_data   (slice_feat_data[255:192]),
    .mbist_start (slice_mbist_start),
    .mbist_done  (slice_mbist_done[3]),
    .mbist_fail  (slice_mbist_fail[35:27]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[39:32]),
    .scan_out    (scan_out[39:32])
  );

  assign scan_out[7:0] = 8'd0;

  // return path
  fsu_return u_return (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .slice_feat_valid  (slice_feat_valid),
    .slice_feat_data   (slice_feat_data),
    .slice_smp_credit  (slice_smp_credit),
    .slice_fill_credit (slice_fill_credit),
    .slice_mbist_done  (slice_mbist_done),
    .slice_mbist_fail  (slice_mbist_fail),
    .tag_valid         (tag_valid),
    .tag               (tag),
    .window_credit     (window_credit),
    .fill_credit       (fill_credit),
    .mismatch_event    (mismatch_event),
    .mbist_done        (ret_mbist_done),
    .mbist_fail        (ret_mbist_fail),
    .out_valid         (result_valid),
    .out_data          (result_data)
  );

  fsu_out_queue u_out_queue (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst_n         (core_rst_n),
    .in_valid      (result_valid),
    .in_data       (result_data),
    .feat_valid    (feat_valid),
    .feat_data     (feat_data),
    .feat_ready    (feat_ready),
    .credit_return (out_credit),
    .busy          (out_busy),
    .mbist_sel     (mbist_sel),
    .mbist_clear   (mbist_clear),
    .mbist_en      (mbist_en),
    .mbist_write   (mbist_write),
    .mbist_addr    (mbist_addr),
    .mbist_invert  (mbist_invert),
    .mbist_bg      (mbist_bg),
    .mbist_fail_lo (engine_fail[1]),
    .mbist_fail_hi (engine_fail[2])
  );

  // memory test
  assign path_empty = queue_empty & windows_empty & outputs_empty & fill_idle;

  fsu_mbist_ctrl u_mbist_ctrl (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .reg_req       (reg_mbist_req),
    .reg_ack       (reg_mbist_ack),
    .tap_req       (tap_mbist_req),
    .tap_ack       (tap_mbist_ack),
    .reg_snap_req  (reg_snap_req),
    .reg_snap_data (reg_snap_data),
    .reg_snap_ack  (reg_snap_ack),
    .tap_snap_req  (tap_snap_req),
    .tap_snap_data (tap_snap_data),
    .tap_snap_ack  (tap_snap_ack),
    .path_empty    (path_empty),
    .path_empty_q  (path_empty_q),
    .hold          (mbist_hold),
    .slice_start   (slice_mbist_start),
    .slice_done    (ret_mbist_done),
    .slice_fail    (ret_mbist_fail),
    .engine_start  (engine_start),
    .engine_done   (engine_done),
    .engine_fail   (engine_fail)
  );

  fsu_mbist_engine u_mbist_engine (
    .clk          (clk),
    .scan_en      (scan_en),
    .rst_n        (core_rst_n),
    .start        (engine_start),
    .busy         (engine_busy),
    .done         (engine_done),
    .mbist_sel    (mbist_sel),
    .mbist_clear  (mbist_clear),
    .mbist_en     (mbist_en),
    .mbist_write  (mbist_write),
    .mbist_addr   (mbist_addr),
    .mbist_invert (mbist_invert),
    .mbist_bg     (mbist_bg)
  );

  // register port
  fsu_regs u_regs (
    .reg_clk        (reg_domain_clk),
    .reg_rst_n      (reg_reset_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .mbist_req      (reg_mbist_req),
    .mbist_ack      (reg_mbist_ack),
    .snap_req       (reg_snap_req),
    .snap_data      (reg_snap_data),
    .snap_ack       (reg_snap_ack),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .clamp_event    (clamp_event),
    .mismatch_event (mismatch_event),
    .fill_cmd_event (fill_cmd_event),
    .mbist_active   (mbist_hold),
    .swap_pending   (swap_pending),
    .path_empty     (path_empty_q)
  );

  // test access port
  fsu_tap u_tap (
    .tck       (tap_tck),
    .trst_n    (tap_trst_n),
    .tms       (tap_tms),
    .tdi       (tap_tdi),
    .tdo       (tap_tdo),
    .scan_mode (scan_mode),
    .mbist_req (tap_mbist_req),
    .mbist_ack (tap_mbist_ack),
    .snap_req  (tap_snap_req),
    .snap_data (tap_snap_data),
    .snap_ack  (tap_snap_ack)
  );

endmodule
