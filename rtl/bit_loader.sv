module bit_loader
  import frame_builder_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  tm_valid,
  output logic                  tm_ready,
  input  logic [127:0]          tm_data,
  input  logic                  tm_last,
  input  logic [3:0]            tm_stream,
  input  logic [2:0]            tm_interval,
  output logic [15:0]           tm_slot_free,

  input  logic [23:0]           ivl_index,
  input  logic [7:0]            ivl_valid,
  output logic [23:0]           ivl_current,

  output logic                  map_valid,
  output logic [63:0]           map_data,
  output logic [2:0]            map_port,
  output logic                  map_stream,
  output logic                  map_sym_start,
  output logic                  map_sym_end,
  output logic [6:0]            map_count,
  input  logic [7:0]            map_credit,
  output logic                  map_init,

  input  logic                  desc_valid,
  input  logic [2:0]            desc_port,
  input  logic [1:0]            desc_rate,
  input  logic [7:0]            desc_pb_count,
  input  logic [6:0]            desc_sym_count,
  input  logic [2:0]            desc_start_interval,
  input  logic [2:0]            desc_interval_count,
  // bit 0 would be the step into the first symbol, which has none
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]           desc_interval_step,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]            desc_full,

  input  logic                  dispatch_valid,
  input  logic [LANE_BITS-1:0]  dispatch_lane,
  input  logic [2:0]            dispatch_port,
  output logic [7:0]            dispatch_open,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]            dispatch_rate,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [LANES-1:0]      lane_out_valid,
  input  logic [LANES-1:0][7:0] lane_out_data,
  input  logic [LANES-1:0][3:0] lane_out_count,
  input  logic [LANES-1:0]      lane_out_last,
  output logic [LANES-1:0]      lane_out_ready,

  output logic [3:0]            cap_query_stream,
  output logic [2:0]            cap_query_interval,
  input  logic [14:0]           cap_query_bits,

  output logic                  event_tm_length,
  output logic                  event_tm_entry,
  output logic                  event_tm_mismatch,
  output logic [3:0]            event_tm_stream,
  output logic                  event_frame_truncated,
  output logic                  event_frame_late,
  output logic [7:0]            event_frame_dropped
);

  // tone-map slots
  logic [PORT_STREAMS-1:0][1:0]       slot_valid;
  logic [PORT_STREAMS-1:0][1:0][2:0]  slot_tag;
  logic [PORT_STREAMS-1:0][1:0][13:0] slot_total;

  // PB source
  logic                               pb_waiting;
  logic [2:0]                         pb_port;
  logic                               beat_valid;
  logic [7:0]                         beat_data;
  logic [3:0]                         beat_count;
  logic                               beat_last;
  logic                               beat_pop;
  logic                               beat_shift;
  logic [2:0]                         beat_shift_size;
  logic                               pb_done;

  // chunks to the packer
  logic                               chunk_valid;
  logic [7:0]                         chunk_bits;
  logic [6:0]                         chunk_size;
  logic [2:0]                         chunk_port;
  logic                               chunk_stream;
  logic                               chunk_first;
  logic                               chunk_sym_end;
  logic                               chunk_close;
  logic                               chunk_accept;

  // credits seen by the loader
  logic [PORTS-1:0][10:0]             credit_count;
  logic [PORTS-1:0]                   credit_ready;
  logic                               packer_idle;

  tone_map_store u_store (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .tm_valid           (tm_valid),
    .tm_ready           (tm_ready),
    .tm_data            (tm_data),
    .tm_last            (tm_last),
    .tm_stream          (tm_stream),
    .tm_interval        (tm_interval),
    .tm_slot_free       (tm_slot_free),
    .ivl_index          (ivl_index),
    .ivl_valid          (ivl_valid),
    .ivl_current        (ivl_current),
    .cap_query_stream   (cap_query_stream),
    .cap_query_interval (cap_query_interval),
    .cap_query_bits     (cap_query_bits),
    .slot_valid         (slot_valid),
    .slot_tag           (slot_tag),
    .slot_total         (slot_total),
    .event_tm_length    (event_tm_length),
    .event_tm_entry     (event_tm_entry),
    .event_tm_mismatch  (event_tm_mismatch),
    .event_tm_stream    (event_tm_stream)
  );

  lane_reader u_reader (
    .clk             (clk),
    .rst_n           (rst_n),
    .dispatch_valid  (dispatch_valid),
    .dispatch_lane   (dispatch_lane),
    .dispatch_port   (dispatch_port),
    .lane_out_valid  (lane_out_valid),
    .lane_out_data   (lane_out_data),
    .lane_out_count  (lane_out_count),
    .lane_out_last   (lane_out_last),
    .lane_out_ready  (lane_out_ready),
    .pb_waiting      (pb_waiting),
    .pb_port         (pb_port),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_count      (beat_count),
    .beat_last       (beat_last),
    .beat_pop        (beat_pop),
    .beat_shift      (beat_shift),
    .beat_shift_size (beat_shift_size),
    .pb_done         (pb_done)
  );

  frame_loader u_frames (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .desc_valid            (desc_valid),
    .desc_port             (desc_port),
    .desc_rate             (desc_rate),
    .desc_pb_count         (desc_pb_count),
    .desc_sym_count        (desc_sym_count),
    .desc_start_interval   (desc_start_interval),
    .desc_interval_count   (desc_interval_count),
    .desc_interval_step    (desc_interval_step[63:1]),
    .desc_full             (desc_full),
    .dispatch_valid        (dispatch_valid),
    .dispatch_port         (dispatch_port),
    .dispatch_open         (dispatch_open),
    .pb_waiting            (pb_waiting),
    .pb_port               (pb_port),
    .beat_valid            (beat_valid),
    .beat_data             (beat_data),
    .beat_count            (beat_count),
    .beat_last             (beat_last),
    .beat_pop              (beat_pop),
    .beat_shift            (beat_shift),
    .beat_shift_size       (beat_shift_size),
    .pb_done               (pb_done),
    .slot_valid            (slot_valid),
    .slot_tag              (slot_tag),
    .slot_total            (slot_total),
    .ivl_current           (ivl_current),
    .credit_count          (credit_count),
    .credit_ready          (credit_ready),
    .packer_idle           (packer_idle),
    .chunk_valid           (chunk_valid),
    .chunk_bits            (chunk_bits),
    .chunk_size            (chunk_size),
    .chunk_port            (chunk_port),
    .chunk_stream          (chunk_stream),
    .chunk_first           (chunk_first),
    .chunk_sym_end         (chunk_sym_end),
    .chunk_close           (chunk_close),
    .chunk_accept          (chunk_accept),
    .event_frame_truncated (event_frame_truncated),
    .event_frame_late      (event_frame_late),
    .event_frame_dropped   (event_frame_dropped)
  );

  flit_packer u_packer (
    .clk           (clk),
    .rst_n         (rst_n),
    .chunk_valid   (chunk_valid),
    .chunk_bits    (chunk_bits),
    .chunk_size    (chunk_size),
    .chunk_port    (chunk_port),
    .chunk_stream  (chunk_stream),
    .chunk_first   (chunk_first),
    .chunk_sym_end (chunk_sym_end),
    .chunk_close   (chunk_close),
    .chunk_accept  (chunk_accept),
    .map_valid     (map_valid),
    .map_data      (map_data),
    .map_port      (map_port),
    .map_stream    (map_stream),
    .map_sym_start (map_sym_start),
    .map_sym_end   (map_sym_end),
    .map_count     (map_count),
    .map_credit    (map_credit),
    .map_init      (map_init),
    .credit_count  (credit_count),
    .credit_ready  (credit_ready),
    .idle          (packer_idle)
  );

endmodule
