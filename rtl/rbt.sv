// Receive buffer translation block, one flat level.
module rbt
  import rbt_pkg::*;
(
  // CLOCKS, RESETS AND TEST, south centre
  input  logic                 clk_core,
  input  logic                 scan_clk,
  input  logic                 rst_core_n,
  input  logic                 rst_h_n,
  input  logic                 rst_q_n,
  input  logic                 scan_mode,
  input  logic                 scan_en,
  input  logic [15:0]          scan_in,
  output logic [15:0]          scan_out,
  output logic                 clk_h_out,
  output logic                 clk_q_out,

  // RECEIVE, west, clk_core
  input  logic                 rx_valid,
  output logic                 rx_ready,
  input  logic                 rx_sop,
  input  logic                 rx_eop,
  input  logic [511:0]         rx_data,
  input  logic [31:0]          rx_key,
  input  logic [63:0]          rx_va,
  input  logic [12:0]          rx_len,
  input  logic [19:0]          rx_pasid,

  // HOST WRITE, east, clk_h
  output logic                 host_valid,
  output logic                 host_sop,
  output logic                 host_eop,
  output logic [51:7]          host_addr,
  output logic [127:0]         host_be,
  output logic [1023:0]        host_data,
  input  logic                 host_credit,
  output logic                 host_up,

  // ATS, north, clk_q
  output logic                 ats_req_valid,
  input  logic                 ats_req_ready,
  output logic [127:0]         ats_req_data,
  input  logic                 ats_rsp_valid,
  output logic                 ats_rsp_ready,
  input  logic [127:0]         ats_rsp_data,
  output logic                 ats_up,

  // CONTROL, north, AXI4-Lite on clk_h
  input  logic                 axil_awvalid,
  output logic                 axil_awready,
  input  logic [11:0]          axil_awaddr,
  input  logic                 axil_wvalid,
  output logic                 axil_wready,
  input  logic [31:0]          axil_wdata,
  input  logic [3:0]           axil_wstrb,
  output logic                 axil_bvalid,
  input  logic                 axil_bready,
  output logic [1:0]           axil_bresp,
  input  logic                 axil_arvalid,
  output logic                 axil_arready,
  input  logic [11:0]          axil_araddr,
  output logic                 axil_rvalid,
  input  logic                 axil_rready,
  output logic [31:0]          axil_rdata,
  output logic [1:0]           axil_rresp,
  output logic                 axil_irq
);

  // CLOCKS AND RESETS
  logic clk_root;
  logic clk_h;
  logic clk_q;
  logic rst_core;
  logic rst_h;
  logic rst_q;
  logic h_tick;
  logic q_tick;

  rbt_clock_gen u_clock_gen (
    .clk_core   (clk_core),
    .scan_clk   (scan_clk),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .rst_core_n (rst_core_n),
    .rst_h_n    (rst_h_n),
    .rst_q_n    (rst_q_n),
    .clk_root   (clk_root),
    .clk_h      (clk_h),
    .clk_q      (clk_q),
    .clk_h_out  (clk_h_out),
    .clk_q_out  (clk_q_out),
    .rst_core   (rst_core),
    .rst_h      (rst_h),
    .rst_q      (rst_q),
    .h_tick     (h_tick),
    .q_tick     (q_tick)
  );

  // Chains are stitched in the layout; the RTL ties their outputs low.
  assign scan_out = '0;

  // RECEIVE
  logic      region_clear_busy;
  logic      desc_valid;
  desc_t     desc;
  logic      desc_region_ready;
  logic      desc_split_ready;
  logic      beat_valid;
  logic      beat_ready;
  logic [511:0] beat_data;
  logic      beat_eop;
  event_t    ev_rx;

  rbt_rx u_rx (
    .clk               (clk_root),
    .rst               (rst_core),
    .scan_en           (scan_en),
    .rx_valid          (rx_valid),
    .rx_ready          (rx_ready),
    .rx_sop            (rx_sop),
    .rx_eop            (rx_eop),
    .rx_data           (rx_data),
    .rx_key            (rx_key),
    .rx_va             (rx_va),
    .rx_len            (rx_len),
    .rx_pasid          (rx_pasid),
    .hold              (region_clear_busy),
    .desc_valid        (desc_valid),
    .desc              (desc),
    .desc_region_ready (desc_region_ready),
    .desc_split_ready  (desc_split_ready),
    .beat_valid        (beat_valid),
    .beat_ready        (beat_ready),
    .beat_data         (beat_data),
    .beat_eop          (beat_eop),
    .events            (ev_rx)
  );

  // REGION CHECK
  logic      verdict_valid;
  verdict_t  verdict;
  logic      verdict_ready;
  logic      prog_req;
  logic      prog_write;
  logic [9:0] prog_index;
  logic [127:0] prog_wdata;
  logic      prog_ack;
  logic [127:0] prog_rdata;

  rbt_region u_region (
    .clk           (clk_root),
    .rst           (rst_core),
    .scan_en       (scan_en),
    .desc_valid    (desc_valid),
    .desc          (desc),
    .desc_ready    (desc_region_ready),
    .verdict_valid (verdict_valid),
    .verdict       (verdict),
    .verdict_ready (verdict_ready),
    .prog_req      (prog_req),
    .prog_write    (prog_write),
    .prog_index    (prog_index),
    .prog_wdata    (prog_wdata),
    .prog_ack      (prog_ack),
    .prog_rdata    (prog_rdata),
    .clear_busy    (region_clear_busy)
  );

  // SPLITTER
  logic [1:0] piece_valid;
  piece_t    piece0;
  piece_t    piece1;
  logic [1:0] piece_take;
  logic      admit_valid;
  logic      admit_drop;
  logic      bus_valid;
  bus_beat_t bus_beat;
  logic      bus_credit;

  rbt_split u_split (
    .clk         (clk_root),
    .rst         (rst_core),
    .scan_en     (scan_en),
    .desc_valid  (desc_valid),
    .desc        (desc),
    .desc_ready  (desc_split_ready),
    .piece_valid (piece_valid),
    .piece0      (piece0),
    .piece1      (piece1),
    .piece_take  (piece_take),
    .admit_valid (admit_valid),
    .admit_drop  (admit_drop),
    .beat_valid  (beat_valid),
    .beat_ready  (beat_ready),
    .beat_data   (beat_data),
    .beat_eop    (beat_eop),
    .bus_valid   (bus_valid),
    .bus_beat    (bus_beat),
    .bus_credit  (bus_credit)
  );

  // TRANSLATION
  logic [1:0] result_valid;
  result_t   result0;
  result_t   result1;
  logic      result_room;
  logic      cmd_valid;
  cmd_t      cmd;
  logic      cmd_ready;
  logic      park_done_valid;
  logic [BANK_W-1:0] park_done_bank;
  logic [ENTRY_W-1:0] park_done_entry;
  logic [BANKS*ENTRIES-1:0] entry_idle;
  logic [1:0] slot_release;
  logic [BANK_W-1:0] info_bank;
  logic [ENTRY_W-1:0] info_entry;
  entry_info_t info;
  logic      req_valid;
  ats_req_t  req;
  logic      req_ready;
  logic      cpl_valid;
  ats_cpl_t  cpl;
  logic      cpl_ready;
  logic      inv_valid;
  inv_t      inv;
  logic      inv_ready;
  logic      inv_done;
  logic      epoch;
  logic [1:0] holds_xlate;
  event_t    ev_xlate;

  rbt_xlate u_xlate (
    .clk             (clk_root),
    .rst             (rst_core),
    .rst_q           (rst_q),
    .scan_en         (scan_en),
    .piece_valid     (piece_valid),
    .piece0          (piece0),
    .piece1          (piece1),
    .piece_take      (piece_take),
    .verdict_valid   (verdict_valid),
    .verdict         (verdict),
    .verdict_ready   (verdict_ready),
    .admit_valid     (admit_valid),
    .admit_drop      (admit_drop),
    .result_valid    (result_valid),
    .result0         (result0),
    .result1         (result1),
    .result_room     (result_room),
    .cmd_valid       (cmd_valid),
    .cmd             (cmd),
    .cmd_ready       (cmd_ready),
    .park_done_valid (park_done_valid),
    .park_done_bank  (park_done_bank),
    .park_done_entry (park_done_entry),
    .entry_idle      (entry_idle),
    .slot_release    (slot_release),
    .info_bank       (info_bank),
    .info_entry      (info_entry),
    .info            (info),
    .req_valid       (req_valid),
    .req             (req),
    .req_ready       (req_ready),
    .cpl_valid       (cpl_valid),
    .cpl             (cpl),
    .cpl_ready       (cpl_ready),
    .inv_valid       (inv_valid),
    .inv             (inv),
    .inv_ready       (inv_ready),
    .inv_done        (inv_done),
    .epoch           (epoch),
    .holds_epoch     (holds_xlate),
    .events          (ev_xlate)
  );

  // STAGING
  logic      hit_valid;
  xbeat_t    hit_beat;
  logic      hit_ready;
  logic      rep_valid;
  xbeat_t    rep_beat;
  logic      rep_ready;
  logic [1:0] holds_stage;
  logic      inv_active;
  inv_t      inv_check;
  event_t    ev_stage;

  rbt_stage u_stage (
    .clk             (clk_root),
    .rst             (rst_core),
    .scan_en         (scan_en),
    .bus_valid       (bus_valid),
    .bus_beat        (bus_beat),
    .bus_credit      (bus_credit),
    .result_valid    (result_valid),
    .result0         (result0),
    .result1         (result1),
    .result_room     (result_room),
    .cmd_valid       (cmd_valid),
    .cmd             (cmd),
    .cmd_ready       (cmd_ready),
    .park_done_valid (park_done_valid),
    .park_done_bank  (park_done_bank),
    .park_done_entry (park_done_entry),
    .entry_idle      (entry_idle),
    .slot_release    (slot_release),
    .info_bank       (info_bank),
    .info_entry      (info_entry),
    .info            (info),
    .epoch           (epoch),
    .inv_active      (inv_active),
    .inv_check       (inv_check),
    .holds_epoch     (holds_stage),
    .hit_valid       (hit_valid),
    .hit_beat        (hit_beat),
    .hit_ready       (hit_ready),
    .rep_valid       (rep_valid),
    .rep_beat        (rep_beat),
    .rep_ready       (rep_ready),
    .events          (ev_stage)
  );

  // FORMATTER AND HOST PORT
  logic [1:0] holds_fmt;
  event_t    ev_fmt;

  rbt_fmt u_fmt (
    .clk         (clk_root),
    .clk_h       (clk_h),
    .rst         (rst_core),
    .rst_h       (rst_h),
    .h_tick      (h_tick),
    .scan_en     (scan_en),
    .hit_valid   (hit_valid),
    .hit_beat    (hit_beat),
    .hit_ready   (hit_ready),
    .rep_valid   (rep_valid),
    .rep_beat    (rep_beat),
    .rep_ready   (rep_ready),
    .inv_active  (inv_active),
    .inv_check   (inv_check),
    .holds_epoch (holds_fmt),
    .host_valid  (host_valid),
    .host_sop    (host_sop),
    .host_eop    (host_eop),
    .host_addr   (host_addr),
    .host_be     (host_be),
    .host_data   (host_data),
    .host_credit (host_credit),
    .host_up     (host_up),
    .events      (ev_fmt)
  );

  // ATS PORT AND INVALIDATION CONTROL
  event_t    ev_ats;

  rbt_ats u_ats (
    .clk           (clk_root),
    .clk_q         (clk_q),
    .rst           (rst_core),
    .rst_q         (rst_q),
    .q_tick        (q_tick),
    .scan_en       (scan_en),
    .ats_req_valid (ats_req_valid),
    .ats_req_ready (ats_req_ready),
    .ats_req_data  (ats_req_data),
    .ats_rsp_valid (ats_rsp_valid),
    .ats_rsp_ready (ats_rsp_ready),
    .ats_rsp_data  (ats_rsp_data),
    .ats_up        (ats_up),
    .req_valid     (req_valid),
    .req           (req),
    .req_ready     (req_ready),
    .cpl_valid     (cpl_valid),
    .cpl           (cpl),
    .cpl_ready     (cpl_ready),
    .inv_valid     (inv_valid),
    .inv           (inv),
    .inv_ready     (inv_ready),
    .inv_done      (inv_done),
    .epoch         (epoch),
    .inv_active    (inv_active),
    .inv_check     (inv_check),
    .holds_xlate   (holds_xlate),
    .holds_stage   (holds_stage),
    .holds_fmt     (holds_fmt),
    .events        (ev_ats)
  );

  // CONTROL AND STATUS
  event_t    events;

  assign events = ev_rx | ev_xlate | ev_stage | ev_fmt | ev_ats;

  rbt_csr u_csr (
    .clk          (clk_root),
    .clk_h        (clk_h),
    .rst          (rst_core),
    .rst_h        (rst_h),
    .h_tick       (h_tick),
    .scan_en      (scan_en),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .axil_irq     (axil_irq),
    .prog_req     (prog_req),
    .prog_write   (prog_write),
    .prog_index   (prog_index),
    .prog_wdata   (prog_wdata),
    .prog_ack     (prog_ack),
    .prog_rdata   (prog_rdata),
    .region_busy  (region_clear_busy),
    .ats_up       (ats_up),
    .events       (events)
  );

endmodule
