module segment_stager
  import frame_builder_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 seg_tvalid,
  output logic                 seg_tready,
  input  logic [127:0]         seg_tdata,
  input  logic                 seg_tlast,
  input  logic [26:0]          seg_tuser,
  output logic [7:0]           seg_slot_free,

  input  logic                 desc_valid,
  input  logic [2:0]           desc_port,
  input  logic [1:0]           desc_rate,
  input  logic [7:0]           desc_pb_count,

  output logic [LANES-1:0]     lane_wr_valid,
  output logic [63:0]          lane_wr_data,
  output logic                 lane_wr_first,
  output logic                 lane_wr_last,
  output logic [1:0]           lane_wr_rate,
  input  logic [LANES-1:0]     lane_slot_free,
  input  logic [PORTS-1:0]     dispatch_open,

  output logic                 dispatch_valid,
  output logic [LANE_BITS-1:0] dispatch_lane,
  output logic [2:0]           dispatch_port,
  output logic [1:0]           dispatch_rate,

  output logic                 event_seg_discard,
  output logic                 event_seg_overrun
);

  // a lane may lower lane_slot_free up to two cycles after it takes lane_wr_last,
  // and the next pick waits until that has been sampled
  localparam logic [2:0] LANE_SETTLE = 3'd4;

  // beat capture
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_last;
  logic [26:0]  beat_user;

  // ingest never stalls because an sram write always wins over an assembler read
  assign seg_tready = rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= seg_tvalid;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= seg_tdata;
    beat_last <= seg_tlast;
    beat_user <= seg_tuser;
  end

  // segment in progress
  logic       in_segment;
  logic       segment_drop;
  logic [2:0] segment_port;
  logic       segment_slot;
  logic [4:0] segment_beat;

  // slots
  logic [2*PORTS-1:0] slot_busy;
  logic [2*PORTS-1:0] slot_done;
  logic [PORTS-1:0]   slot_older;
  logic [23:0]        slot_header [2*PORTS];

  // beat decode
  logic       first_beat;
  logic [2:0] beat_port;
  logic [1:0] port_busy;
  logic       allocate;
  logic       write_beat;
  logic       write_slot;
  logic [4:0] write_index;
  logic       segment_complete;
  logic       segment_discard;
  logic       segment_overrun;

  assign first_beat = !in_segment;
  assign port_busy = slot_busy[{beat_user[26:24], 1'b0} +: 2];
  assign allocate = !(port_busy[0] & port_busy[1]);
  assign beat_port = first_beat ? beat_user[26:24] : segment_port;
  assign write_slot = first_beat ? port_busy[0] : segment_slot;
  assign write_index = first_beat ? 5'd0 : segment_beat;
  assign write_beat = beat_valid & (first_beat ? allocate : !segment_drop);
  assign segment_complete = write_beat & beat_last & (write_index == 5'd31);
  assign segment_discard = write_beat & (beat_last ^ (write_index == 5'd31));
  assign segment_overrun = beat_valid & first_beat & !allocate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_segment <= 1'b0;
    end else if (beat_valid) begin
      in_segment <= !beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      segment_beat <= write_index + 5'd1;
      if (first_beat) begin
        segment_port <= beat_user[26:24];
        segment_slot <= port_busy[0];
        segment_drop <= !allocate;
      end else if (segment_discard) begin
        segment_drop <= 1'b1;
      end
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_seg_discard <= 1'b0;
      event_seg_overrun <= 1'b0;
    end else begin
      event_seg_discard <= segment_discard;
      event_seg_overrun <= segment_overrun;
    end
  end

  // assembler state
  logic                 pick_loaded;
  logic                 asm_active;
  logic [2:0]           asm_port;
  logic                 asm_slot;
  logic [LANE_BITS-1:0] asm_lane;
  logic [1:0]           asm_rate;
  logic                 pb_finish;

  // slot bookkeeping
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= '0;
      slot_done <= '0;
      slot_older <= '0;
    end else begin
      if (write_beat & first_beat & !beat_last) begin
        slot_busy[{beat_port, write_slot}] <= 1'b1;
      end
      if (segment_discard & !first_beat) begin
        slot_busy[{segment_port, segment_slot}] <= 1'b0;
      end
      if (segment_complete) begin
        slot_done[{segment_port, segment_slot}] <= 1'b1;
        if (!slot_done[{segment_port, !segment_slot}]) begin
          slot_older[segment_port] <= segment_slot;
        end
      end
      if (pb_finish) begin
        slot_busy[{asm_port, asm_slot}] <= 1'b0;
        slot_done[{asm_port, asm_slot}] <= 1'b0;
        slot_older[asm_port] <= !asm_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_beat & first_beat) begin
      slot_header[{beat_port, write_slot}] <= beat_user[23:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seg_slot_free <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        seg_slot_free[p] <= !(slot_busy[2 * p] & slot_busy[2 * p + 1]);
      end
    end
  end

  // descriptor queues, entry 2p is the head of port p
  logic [2*PORTS-1:0] queue_valid;
  logic [1:0]         queue_rate [2*PORTS];
  logic [7:0]         queue_count [2*PORTS];
  logic [PORTS-1:0]   queue_push;
  logic [PORTS-1:0]   queue_served;
  logic [PORTS-1:0]   queue_retire;
  logic [PORTS-1:0]   queue_push_tail;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      queue_push[p] = desc_valid & (desc_port == 3'(p)) & (desc_pb_count != 8'd0);
      queue_served[p] = pb_finish & (asm_port == 3'(p));
      queue_retire[p] = queue_served[p] & (queue_count[2 * p] == 8'd1);
      queue_push_tail[p] = queue_retire[p] ? queue_valid[2 * p + 1] : queue_valid[2 * p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (queue_retire[p]) begin
          queue_valid[2 * p] <= queue_valid[2 * p + 1];
          queue_valid[2 * p + 1] <= 1'b0;
        end
        if (queue_push[p]) begin
          queue_valid[2 * p + int'(queue_push_tail[p])] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (queue_retire[p]) begin
        queue_rate[2 * p] <= queue_rate[2 * p + 1];
        queue_count[2 * p] <= queue_count[2 * p + 1];
      end else if (queue_served[p]) begin
        queue_count[2 * p] <= queue_count[2 * p] - 8'd1;
      end
      if (queue_push[p]) begin
        queue_rate[2 * p + int'(queue_push_tail[p])] <= desc_rate;
        queue_count[2 * p + int'(queue_push_tail[p])] <= desc_pb_count;
      end
    end
  end

  // dispatch choice
  logic [PORTS-1:0]     eligible;
  logic [LANES-1:0]     lane_free;
  logic [2:0]           last_served;
  logic [2:0]           settle;
  logic [2:0]           pick_port;
  logic [LANE_BITS-1:0] pick_lane;
  logic                 pick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eligible <= '0;
      lane_free <= '0;
    end else begin
      lane_free <= lane_slot_free;
      for (int p = 0; p < PORTS; p++) begin
        eligible[p] <= queue_valid[2 * p] & (slot_done[2 * p] | slot_done[2 * p + 1]) & dispatch_open[p];
      end
    end
  end

  always_comb begin
    pick_port = last_served;
    for (int offset = PORTS; offset >= 1; offset--) begin
      if (eligible[last_served + 3'(offset)]) begin
        pick_port = last_served + 3'(offset);
      end
    end
  end

  always_comb begin
    pick_lane = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (lane_free[lane]) begin
        pick_lane = LANE_BITS'(lane);
      end
    end
  end

  assign pick = !pick_loaded & !asm_active & (settle == 3'd0) & (|eligible) & (|lane_free);

  // pb sequence numbers
  logic [7:0] sequence_number [PORTS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < PORTS; p++) begin
        sequence_number[p] <= '0;
      end
    end else if (pick_loaded) begin
      sequence_number[asm_port] <= sequence_number[asm_port] + 8'd1;
    end
  end

  // assembly control
  logic         read_go;
  logic [5:0]   read_index;
  logic         read_wait;
  logic         read_return;
  logic         header_step;
  logic         emit_low;
  logic         emit_high;
  logic         emit_crc;
  logic [4:0]   pair_count;
  logic [127:0] body;
  logic [31:0]  carry;
  logic [31:0]  crc;
  logic [31:0]  crc_next;
  logic [63:0]  crc_data;
  logic [127:0] ram_rdata [2];

  assign pb_finish = emit_crc;
  assign read_go = asm_active & !read_index[5] & !read_wait & !(write_beat & (write_slot == asm_slot));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_loaded <= 1'b0;
      asm_active <= 1'b0;
      asm_port <= '0;
      asm_slot <= 1'b0;
      asm_lane <= '0;
      asm_rate <= '0;
      last_served <= 3'(PORTS - 1);
      settle <= '0;
      read_index <= '0;
      read_wait <= 1'b0;
      read_return <= 1'b0;
      header_step <= 1'b0;
      emit_low <= 1'b0;
      emit_high <= 1'b0;
      emit_crc <= 1'b0;
      pair_count <= '0;
    end else begin
      pick_loaded <= pick;
      if (pick) begin
        asm_port <= pick_port;
        asm_lane <= pick_lane;
        last_served <= pick_port;
      end

      if (pick_loaded) begin
        asm_active <= 1'b1;
        asm_slot <= slot_older[asm_port];
        asm_rate <= queue_rate[{asm_port, 1'b0}];
        read_index <= '0;
        pair_count <= '0;
      end else if (pb_finish) begin
        asm_active <= 1'b0;
      end

      if (pb_finish) begin
        settle <= LANE_SETTLE;
      end else if (settle != 3'd0) begin
        settle <= settle - 3'd1;
      end

      if (read_go) begin
        read_index <= read_index + 6'd1;
      end
      read_wait <= read_go;
      read_return <= read_wait;
      header_step <= pick_loaded;
      emit_low <= read_return;
      emit_high <= emit_low;
      emit_crc <= emit_high & (pair_count == 5'd31);
      if (emit_high) begin
        pair_count <= pair_count + 5'd1;
      end
    end
  end

  // assembly data
  always_ff @(posedge clk) begin
    if (read_return) begin
      body <= ram_rdata[asm_slot];
    end
    if (pick_loaded) begin
      carry <= {sequence_number[asm_port], slot_header[{asm_port, slot_older[asm_port]}]};
    end else if (emit_high) begin
      carry <= body[127:96];
    end
    if (pick_loaded) begin
      crc <= '0;
    end else if (header_step | emit_low | emit_high) begin
      crc <= crc_next;
    end
  end

  // the register starts at zero and takes the complemented header behind 32 zero
  // bits, which gives the same remainder as an initial value of all ones
  always_comb begin
    if (header_step) begin
      crc_data = {~carry, 32'h0};
    end else if (emit_high) begin
      crc_data = body[127:64];
    end else begin
      crc_data = body[63:0];
    end
  end

  crc32_64 u_crc (
    .crc_in  (crc),
    .data_in (crc_data),
    .crc_out (crc_next)
  );

  // sram ports, an ingest write wins over an assembler read
  logic [1:0]      ram_ce;
  logic [1:0]      ram_we;
  logic [7:0]      ram_addr [2];
  logic [127:0]    ram_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce <= '0;
      ram_we <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        ram_ce[s] <= (write_beat & (write_slot == 1'(s))) | (read_go & (asm_slot == 1'(s)));
        ram_we[s] <= write_beat & (write_slot == 1'(s));
      end
    end
  end

  always_ff @(posedge clk) begin
    ram_wdata <= beat_data;
    for (int s = 0; s < 2; s++) begin
      if (write_beat & (write_slot == 1'(s))) begin
        ram_addr[s] <= {beat_port, write_index};
      end else begin
        ram_addr[s] <= {asm_port, read_index[4:0]};
      end
    end
  end

  sram_256x128 u_slot0 (
    .clk   (clk),
    .ce    (ram_ce[0]),
    .we    (ram_we[0]),
    .addr  (ram_addr[0]),
    .wdata (ram_wdata),
    .rdata (ram_rdata[0])
  );

  sram_256x128 u_slot1 (
    .clk   (clk),
    .ce    (ram_ce[1]),
    .we    (ram_we[1]),
    .addr  (ram_addr[1]),
    .wdata (ram_wdata),
    .rdata (ram_rdata[1])
  );

  // lane write and dispatch report
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_wr_valid <= '0;
      lane_wr_first <= 1'b0;
      lane_wr_last <= 1'b0;
      lane_wr_rate <= '0;
      lane_wr_data <= '0;
      dispatch_valid <= 1'b0;
      dispatch_lane <= '0;
      dispatch_port <= '0;
      dispatch_rate <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_wr_valid[lane] <= (emit_low | emit_high | emit_crc) & (asm_lane == LANE_BITS'(lane));
      end
      lane_wr_first <= emit_low & (pair_count == 5'd0);
      lane_wr_last <= emit_crc;
      lane_wr_rate <= asm_rate;
      dispatch_valid <= emit_low & (pair_count == 5'd0);
      dispatch_lane <= asm_lane;
      dispatch_port <= asm_port;
      dispatch_rate <= asm_rate;
      if (emit_low) begin
        lane_wr_data <= {body[31:0], carry};
      end else if (emit_high) begin
        lane_wr_data <= {body[95:64], body[63:32]};
      end else if (emit_crc) begin
        lane_wr_data <= {~crc, carry};
      end
    end
  end

endmodule
