module frame_builder
  import frame_builder_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         seg_tvalid,
  output logic         seg_tready,
  input  logic [127:0] seg_tdata,
  input  logic         seg_tlast,
  input  logic [26:0]  seg_tuser,
  output logic [7:0]   seg_slot_free,

  input  logic         tm_valid,
  output logic         tm_ready,
  input  logic [127:0] tm_data,
  input  logic         tm_last,
  input  logic [3:0]   tm_stream,
  input  logic [2:0]   tm_interval,
  output logic [15:0]  tm_slot_free,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [63:0]  req_data,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [63:0]  rsp_data,

  output logic         map_valid,
  output logic [63:0]  map_data,
  output logic [2:0]   map_port,
  output logic         map_stream,
  output logic         map_sym_start,
  output logic         map_sym_end,
  output logic [6:0]   map_count,
  input  logic [7:0]   map_credit,
  output logic         map_init,

  input  logic [23:0]  ivl_index,
  input  logic [7:0]   ivl_valid,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // resets
  logic core_rst_n;
  logic apb_rst_n;

  reset_synchronizer u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_synchronizer u_apb_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  // descriptors
  logic                      desc_valid;
  logic [2:0]                desc_port;
  logic [1:0]                desc_rate;
  logic [7:0]                desc_pb_count;
  logic [6:0]                desc_sym_count;
  logic [2:0]                desc_start_interval;
  logic [2:0]                desc_interval_count;
  logic [63:0]               desc_interval_step;
  logic [PORTS-1:0]          desc_full;

  // dispatch order
  logic                      dispatch_valid;
  logic [LANE_BITS-1:0]      dispatch_lane;
  logic [2:0]                dispatch_port;
  logic [1:0]                dispatch_rate;

  // lane write side
  logic [LANES-1:0]          lane_wr_valid;
  logic [63:0]               lane_wr_data;
  logic                      lane_wr_first;
  logic                      lane_wr_last;
  logic [1:0]                lane_wr_rate;
  logic [LANES-1:0]          lane_slot_free;

  // lane read side
  logic [LANES-1:0]          lane_out_valid;
  logic [LANES-1:0][7:0]     lane_out_data;
  logic [LANES-1:0][3:0]     lane_out_count;
  logic [LANES-1:0]          lane_out_last;
  logic [LANES-1:0]          lane_out_ready;

  // capacity query from the loader
  logic [3:0]                cap_query_stream;
  logic [2:0]                cap_query_interval;
  logic [14:0]               cap_query_bits;
  logic [23:0]               ivl_current;

  // configuration from the register file
  logic                      cfg_commit_valid;
  logic [2:0]                cfg_commit_port;
  logic                      cfg_commit_done;
  logic [7:0]                cfg_half_cycle;
  logic [2:0]                cfg_interval_count;
  logic [INTERVALS-1:0][7:0] cfg_interval_end;
  logic [STREAMS-1:0][INTERVALS-1:0][14:0] cfg_capacity;

  // events for the status registers
  logic                      event_seg_discard;
  logic                      event_seg_overrun;
  logic                      event_tm_length;
  logic                      event_tm_entry;
  logic                      event_tm_mismatch;
  logic [3:0]                event_tm_stream;
  logic                      event_frame_truncated;
  logic                      event_frame_late;
  logic [PORTS-1:0]          event_frame_dropped;
  logic [PORTS-1:0]          dispatch_open;
  logic                      event_req_rejected;

  segment_stager u_stager (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .seg_tvalid        (seg_tvalid),
    .seg_tready        (seg_tready),
    .seg_tdata         (seg_tdata),
    .seg_tlast         (seg_tlast),
    .seg_tuser         (seg_tuser),
    .seg_slot_free     (seg_slot_free),
    .desc_valid        (desc_valid),
    .desc_port         (desc_port),
    .desc_rate         (desc_rate),
    .desc_pb_count     (desc_pb_count),
    .lane_wr_valid     (lane_wr_valid),
    .lane_wr_data      (lane_wr_data),
    .lane_wr_first     (lane_wr_first),
    .lane_wr_last      (lane_wr_last),
    .lane_wr_rate      (lane_wr_rate),
    .lane_slot_free    (lane_slot_free),
    .dispatch_valid    (dispatch_valid),
    .dispatch_lane     (dispatch_lane),
    .dispatch_port     (dispatch_port),
    .dispatch_rate     (dispatch_rate),
    .dispatch_open     (dispatch_open),
    .event_seg_discard (event_seg_discard),
    .event_seg_overrun (event_seg_overrun)
  );

  capacity_unit u_capacity (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .req_valid           (req_valid),
    .req_ready           (req_ready),
    .req_data            (req_data),
    .rsp_valid           (rsp_valid),
    .rsp_ready           (rsp_ready),
    .rsp_data            (rsp_data),
    .ivl_current         (ivl_current),
    .desc_full           (desc_full),
    .desc_valid          (desc_valid),
    .desc_port           (desc_port),
    .desc_rate           (desc_rate),
    .desc_pb_count       (desc_pb_count),
    .desc_sym_count      (desc_sym_count),
    .desc_start_interval (desc_start_interval),
    .desc_interval_count (desc_interval_count),
    .desc_interval_step  (desc_interval_step),
    .cap_query_stream    (cap_query_stream),
    .cap_query_interval  (cap_query_interval),
    .cap_query_bits      (cap_query_bits),
    .cfg_commit_valid    (cfg_commit_valid),
    .cfg_commit_port     (cfg_commit_port),
    .cfg_commit_done     (cfg_commit_done),
    .cfg_half_cycle      (cfg_half_cycle),
    .cfg_interval_count  (cfg_interval_count),
    .cfg_interval_end    (cfg_interval_end),
    .cfg_capacity        (cfg_capacity),
    .event_req_rejected  (event_req_rejected)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    encoder_lane u_lane (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .wr_valid  (lane_wr_valid[lane]),
      .wr_data   (lane_wr_data),
      .wr_first  (lane_wr_first),
      .wr_last   (lane_wr_last),
      .wr_rate   (lane_wr_rate),
      .slot_free (lane_slot_free[lane]),
      .out_valid (lane_out_valid[lane]),
      .out_data  (lane_out_data[lane]),
      .out_count (lane_out_count[lane]),
      .out_last  (lane_out_last[lane]),
      .out_ready (lane_out_ready[lane])
    );
  end

  bit_loader u_loader (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .tm_valid              (tm_valid),
    .tm_ready              (tm_ready),
    .tm_data               (tm_data),
    .tm_last               (tm_last),
    .tm_stream             (tm_stream),
    .tm_interval           (tm_interval),
    .tm_slot_free          (tm_slot_free),
    .ivl_index             (ivl_index),
    .ivl_valid             (ivl_valid),
    .ivl_current           (ivl_current),
    .map_valid             (map_valid),
    .map_data              (map_data),
    .map_port              (map_port),
    .map_stream            (map_stream),
    .map_sym_start         (map_sym_start),
    .map_sym_end           (map_sym_end),
    .map_count             (map_count),
    .map_credit            (map_credit),
    .map_init              (map_init),
    .desc_valid            (desc_valid),
    .desc_port             (desc_port),
    .desc_rate             (desc_rate),
    .desc_pb_count         (desc_pb_count),
    .desc_sym_count        (desc_sym_count),
    .desc_start_interval   (desc_start_interval),
    .desc_interval_count   (desc_interval_count),
    .desc_interval_step    (desc_interval_step),
    .desc_full             (desc_full),
    .dispatch_valid        (dispatch_valid),
    .dispatch_lane         (dispatch_lane),
    .dispatch_port         (dispatch_port),
    .dispatch_rate         (dispatch_rate),
    .dispatch_open         (dispatch_open),
    .lane_out_valid        (lane_out_valid),
    .lane_out_data         (lane_out_data),
    .lane_out_count        (lane_out_count),
    .lane_out_last         (lane_out_last),
    .lane_out_ready        (lane_out_ready),
    .cap_query_stream      (cap_query_stream),
    .cap_query_interval    (cap_query_interval),
    .cap_query_bits        (cap_query_bits),
    .event_tm_length       (event_tm_length),
    .event_tm_entry        (event_tm_entry),
    .event_tm_mismatch     (event_tm_mismatch),
    .event_tm_stream       (event_tm_stream),
    .event_frame_truncated (event_frame_truncated),
    .event_frame_late      (event_frame_late),
    .event_frame_dropped   (event_frame_dropped)
  );

  register_bridge u_bridge (
    .pclk                  (pclk),
    .presetn               (apb_rst_n),
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .apb_psel              (apb_psel),
    .apb_penable           (apb_penable),
    .apb_pwrite            (apb_pwrite),
    .apb_paddr             (apb_paddr),
    .apb_pwdata            (apb_pwdata),
    .apb_prdata            (apb_prdata),
    .apb_pready            (apb_pready),
    .apb_pslverr           (apb_pslverr),
    .cfg_commit_valid      (cfg_commit_valid),
    .cfg_commit_port       (cfg_commit_port),
    .cfg_commit_done       (cfg_commit_done),
    .cfg_half_cycle        (cfg_half_cycle),
    .cfg_interval_count    (cfg_interval_count),
    .cfg_interval_end      (cfg_interval_end),
    .cfg_capacity          (cfg_capacity),
    .ivl_current           (ivl_current),
    .event_seg_discard     (event_seg_discard),
    .event_seg_overrun     (event_seg_overrun),
    .event_tm_length       (event_tm_length),
    .event_tm_entry        (event_tm_entry),
    .event_tm_mismatch     (event_tm_mismatch),
    .event_tm_stream       (event_tm_stream),
    .event_frame_truncated (event_frame_truncated),
    .event_frame_late      (event_frame_late),
    .event_req_rejected    (event_req_rejected),
    .event_frame_dropped   (event_frame_dropped)
  );

  // chains are stitched in the layout
  assign scan_out = '0;

endmodule
