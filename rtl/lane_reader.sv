module lane_reader
  import frame_builder_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   dispatch_valid,
  input  logic [LANE_BITS-1:0]   dispatch_lane,
  input  logic [2:0]             dispatch_port,

  input  logic [LANES-1:0]       lane_out_valid,
  input  logic [LANES-1:0][7:0]  lane_out_data,
  input  logic [LANES-1:0][3:0]  lane_out_count,
  input  logic [LANES-1:0]       lane_out_last,
  output logic [LANES-1:0]       lane_out_ready,

  output logic                   pb_waiting,
  output logic [2:0]             pb_port,
  output logic                   beat_valid,
  output logic [7:0]             beat_data,
  output logic [3:0]             beat_count,
  output logic                   beat_last,
  input  logic                   beat_pop,
  input  logic                   beat_shift,
  input  logic [2:0]             beat_shift_size,
  input  logic                   pb_done
);

  // Eight PBs fit in the lanes, two in each block buffer and interleaver.
  // The PB being taken is held apart, because its lane slot is free once its
  // last beat is out, while its bits may still wait here for a map or credit.
  localparam int ORDER_DEPTH = 8;

  // dispatch order
  logic [ORDER_DEPTH-1:0][LANE_BITS-1:0] order_lane;
  logic [ORDER_DEPTH-1:0][2:0]           order_port;
  logic [2:0]                            order_read;
  logic [2:0]                            order_write;
  logic [3:0]                            order_count;
  logic                                  order_pop;

  // PB being taken
  logic                                  current_valid;
  logic [LANE_BITS-1:0]                  current_lane;
  logic [2:0]                            current_port;

  // beats of the head PB, head in entry 0
  logic [1:0][12:0]                      beat_entry;
  logic [1:0]                            beats;
  logic [1:0]                            beats_kept;
  logic [1:0]                            beats_bound;
  logic                                  arrive;
  logic [12:0]                           beat_in;
  logic                                  last_taken;
  logic                                  last_taken_next;

  assign pb_waiting = current_valid;
  assign pb_port = current_port;
  assign order_pop = (pb_done || !current_valid) && order_count != 4'd0;

  assign beat_valid = beats != 2'd0;
  assign beat_data = beat_entry[0][7:0];
  assign beat_count = beat_entry[0][11:8];
  assign beat_last = beat_entry[0][12];

  assign arrive = |(lane_out_valid & lane_out_ready);
  assign beat_in = {lane_out_last[current_lane], lane_out_count[current_lane], lane_out_data[current_lane]};

  // Ready is registered, so it assumes one more beat may come in the cycle
  // it was high, and it stays low once the PB's last beat is in.
  assign beats_kept = beats - {1'b0, beat_pop};
  assign beats_bound = beats_kept + {1'b0, |lane_out_ready};
  assign last_taken_next = !pb_done && (last_taken || (arrive && beat_in[12]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_read <= '0;
      order_write <= '0;
      order_count <= '0;
      current_valid <= 1'b0;
      beats <= '0;
      last_taken <= 1'b0;
      lane_out_ready <= '0;
    end else begin
      if (dispatch_valid) begin
        order_write <= order_write + 3'd1;
      end
      if (order_pop) begin
        order_read <= order_read + 3'd1;
      end
      order_count <= order_count + 4'(dispatch_valid) - 4'(order_pop);
      if (pb_done || !current_valid) begin
        current_valid <= order_count != 4'd0;
      end

      beats <= beats_kept + {1'b0, arrive};
      last_taken <= last_taken_next;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_out_ready[lane] <= current_valid && !pb_done && !last_taken_next && beats_bound <= 2'd1
                              && current_lane == LANE_BITS'(lane);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch_valid) begin
      order_lane[order_write] <= dispatch_lane;
      order_port[order_write] <= dispatch_port;
    end
    if (order_pop) begin
      current_lane <= order_lane[order_read];
      current_port <= order_port[order_read];
    end

    if (beat_pop && beats == 2'd2) begin
      beat_entry[0] <= beat_entry[1];
    end else if (beats_kept == 2'd0) begin
      beat_entry[0] <= beat_in;
    end else if (beat_shift) begin
      beat_entry[0][7:0] <= beat_data >> beat_shift_size;
      beat_entry[0][11:8] <= beat_count - 4'(beat_shift_size);
    end
    if (beats_kept == 2'd1) begin
      beat_entry[1] <= beat_in;
    end
  end

endmodule
