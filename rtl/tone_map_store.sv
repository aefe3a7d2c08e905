module tone_map_store
  import frame_builder_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic                                tm_valid,
  output logic                                tm_ready,
  input  logic [127:0]                        tm_data,
  input  logic                                tm_last,
  input  logic [3:0]                          tm_stream,
  input  logic [2:0]                          tm_interval,
  output logic [PORT_STREAMS-1:0]             tm_slot_free,

  input  logic [3*PORTS-1:0]                  ivl_index,
  input  logic [PORTS-1:0]                    ivl_valid,
  output logic [3*PORTS-1:0]                  ivl_current,

  output logic [3:0]                          cap_query_stream,
  output logic [2:0]                          cap_query_interval,
  input  logic [14:0]                         cap_query_bits,

  output logic [PORT_STREAMS-1:0][1:0]        slot_valid,
  output logic [PORT_STREAMS-1:0][1:0][2:0]   slot_tag,
  output logic [PORT_STREAMS-1:0][1:0][13:0]  slot_total,

  output logic                                event_tm_length,
  output logic                                event_tm_entry,
  output logic                                event_tm_mismatch,
  output logic [3:0]                          event_tm_stream
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] TAKE = 3'd1;
  localparam logic [2:0] DISCARD = 3'd2;
  localparam logic [2:0] READ = 3'd3;
  localparam logic [2:0] SUM = 3'd4;

  localparam int BEAT_WIDTH = 136;

  // beat buffer, head in entry 0
  logic [1:0][BEAT_WIDTH-1:0] beat_entry;
  logic [1:0]                 beat_count;
  logic [1:0]                 entry_ended;
  logic [1:0]                 entry_ends;
  logic                       ready_q;
  logic                       arrive;
  logic                       pop;
  logic [1:0]                 kept;
  logic [1:0]                 occupancy_bound;
  logic [BEAT_WIDTH-1:0]      beat_in;
  logic [127:0]               head_data;
  logic                       head_last;
  logic [3:0]                 head_stream;
  logic [2:0]                 head_interval;
  logic                       head_full;

  // load
  logic [2:0]                 state;
  logic [2:0]                 state_next;
  logic [4:0]                 beat_index;
  logic [3:0]                 load_stream;
  logic [2:0]                 load_interval;
  logic                       load_slot;
  logic                       load_ended;
  logic [3:0]                 read_word;
  logic                       length_error;

  // memories
  logic                       write_clk;
  logic                       gate_enable;
  logic [1:0]                 sram_ce;
  logic                       sram_we;
  logic [7:0]                 sram_addr;
  logic [255:0]               word;
  logic [1:0][255:0]          sram_rdata;
  logic                       read_pending;
  logic                       rdata_ready;
  logic                       word_valid;

  // sum and capacity
  logic                       sum_done;
  logic [13:0]                sum_total;
  logic                       sum_error;
  logic [14:0]                capacity_bits;

  // intervals
  logic [3*PORTS-1:0]         ivl_index_q;
  logic [PORTS-1:0]           ivl_valid_q;
  logic [PORTS-1:0]           ivl_change;
  logic [PORT_STREAMS-1:0][1:0] slot_valid_next;
  logic [PORT_STREAMS-1:0][1:0] slot_ended;
  logic                       load_ends;

  assign beat_in = {tm_last, tm_stream, tm_interval, tm_data};
  assign head_data = beat_entry[0][127:0];
  assign head_interval = beat_entry[0][130:128];
  assign head_stream = beat_entry[0][134:131];
  assign head_last = beat_entry[0][135];
  assign head_full = slot_valid[head_stream][0] & slot_valid[head_stream][1];

  assign tm_ready = ready_q & rst_n;
  assign arrive = tm_valid & tm_ready;

  assign cap_query_stream = load_stream;
  assign cap_query_interval = load_interval;
  assign event_tm_stream = load_stream;

  // load sequence
  always_comb begin
    pop = 1'b0;
    length_error = 1'b0;
    state_next = state;
    if (state == IDLE) begin
      if (beat_count != 2'd0 && !head_full) begin
        pop = 1'b1;
        length_error = head_last;
        state_next = head_last ? IDLE : TAKE;
      end
    end else if (state == TAKE) begin
      if (beat_count != 2'd0) begin
        pop = 1'b1;
        if (head_last) begin
          length_error = beat_index != 5'd31;
          state_next = (beat_index == 5'd31) ? READ : IDLE;
        end else if (beat_index == 5'd31) begin
          length_error = 1'b1;
          state_next = DISCARD;
        end
      end
    end else if (state == DISCARD) begin
      if (beat_count != 2'd0) begin
        pop = 1'b1;
        state_next = head_last ? IDLE : DISCARD;
      end
    end else if (state == READ) begin
      state_next = (read_word == 4'd15) ? SUM : READ;
    end else begin
      state_next = sum_done ? IDLE : SUM;
    end
  end

  // Ready assumes a beat arrives whenever it was high, because tm_valid is
  // seen only after its capture flop.
  assign kept = beat_count - {1'b0, pop};
  assign occupancy_bound = kept + {1'b0, ready_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
      ready_q <= 1'b0;
      state <= IDLE;
      beat_index <= '0;
      load_stream <= '0;
      load_interval <= '0;
      load_slot <= 1'b0;
      load_ended <= 1'b0;
      read_word <= '0;
      sram_ce <= '0;
      sram_we <= 1'b0;
      sram_addr <= '0;
      read_pending <= 1'b0;
      rdata_ready <= 1'b0;
      word_valid <= 1'b0;
      capacity_bits <= '0;
      event_tm_length <= 1'b0;
      event_tm_entry <= 1'b0;
      event_tm_mismatch <= 1'b0;
    end else begin
      beat_count <= kept + {1'b0, arrive};
      ready_q <= (occupancy_bound <= 2'd1) && state_next != READ && state_next != SUM;
      state <= state_next;
      capacity_bits <= cap_query_bits;

      // first beat picks the lowest free slot
      if (state == IDLE && pop) begin
        beat_index <= 5'd1;
        load_stream <= head_stream;
        load_interval <= head_interval;
        load_slot <= slot_valid[head_stream][0];
      end else if (pop) begin
        beat_index <= beat_index + 5'd1;
      end

      // A load whose interval ends before its slot is valid would keep the ended
      // tag past the change, so its slot is marked for release at the next one.
      // The mark starts with the first beat, which can wait in the buffer.
      if (state == IDLE && pop) begin
        load_ended <= entry_ended[0] | entry_ends[0];
      end else if (load_ends) begin
        load_ended <= 1'b1;
      end

      // word writes and read-back
      sram_ce <= '0;
      sram_we <= 1'b0;
      if (state == TAKE && pop && beat_index[0]) begin
        sram_ce[load_slot] <= 1'b1;
        sram_we <= 1'b1;
        sram_addr <= {load_stream, beat_index[4:1]};
      end
      if (state == READ) begin
        sram_ce[load_slot] <= 1'b1;
        sram_addr <= {load_stream, read_word};
        read_word <= read_word + 4'd1;
      end
      read_pending <= state == READ;
      rdata_ready <= read_pending;
      word_valid <= rdata_ready;

      event_tm_length <= length_error;
      event_tm_entry <= sum_done & sum_error;
      event_tm_mismatch <= sum_done & ({1'b0, sum_total} != capacity_bits);
    end
  end

  // write path
  assign gate_enable = ready_q | (beat_count != 2'd0) | rdata_ready;

  clock_gate u_write_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (pop && beat_count == 2'd2) begin
      beat_entry[0] <= beat_entry[1];
    end else if (kept == 2'd0 && ready_q) begin
      beat_entry[0] <= beat_in;
    end
    if (kept == 2'd1 && ready_q) begin
      beat_entry[1] <= beat_in;
    end

    // the marks matter only for first beats
    if (pop && beat_count == 2'd2) begin
      entry_ended[0] <= entry_ended[1] | entry_ends[1];
    end else if (kept == 2'd0 && ready_q) begin
      entry_ended[0] <= 1'b0;
    end else begin
      entry_ended[0] <= entry_ended[0] | entry_ends[0];
    end
    if (kept == 2'd1 && ready_q) begin
      entry_ended[1] <= 1'b0;
    end else begin
      entry_ended[1] <= entry_ended[1] | entry_ends[1];
    end

    if (rdata_ready) begin
      word <= sram_rdata[load_slot];
    end else if (pop && state != DISCARD) begin
      if (state == IDLE || !beat_index[0]) begin
        word[127:0] <= head_data;
      end else begin
        word[255:128] <= head_data;
      end
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    sram_256x256 u_sram (
      .clk   (clk),
      .ce    (sram_ce[slot]),
      .we    (sram_we),
      .addr  (sram_addr),
      .wdata (word),
      .rdata (sram_rdata[slot])
    );
  end

  tone_map_sum u_sum (
    .clk         (clk),
    .rst_n       (rst_n),
    .word        (word),
    .word_valid  (word_valid),
    .done        (sum_done),
    .total       (sum_total),
    .entry_error (sum_error)
  );

  // slots
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      ivl_change[port] = ivl_valid_q[port] && ivl_index_q[3*port +: 3] != ivl_current[3*port +: 3];
    end
    for (int entry = 0; entry < 2; entry++) begin
      entry_ends[entry] = ivl_change[beat_entry[entry][134:132]]
                          && beat_entry[entry][130:128] == ivl_current[3*beat_entry[entry][134:132] +: 3];
    end
    load_ends = ivl_change[load_stream[3:1]] && load_interval == ivl_current[3*load_stream[3:1] +: 3];
    for (int stream = 0; stream < PORT_STREAMS; stream++) begin
      for (int slot = 0; slot < 2; slot++) begin
        slot_valid_next[stream][slot] = slot_valid[stream][slot];
        if (ivl_change[stream/2] && (slot_tag[stream][slot] == ivl_current[3*(stream/2) +: 3] || slot_ended[stream][slot])) begin
          slot_valid_next[stream][slot] = 1'b0;
        end
        if (sum_done && load_stream == 4'(stream)) begin
          if (load_slot == 1'(slot)) begin
            slot_valid_next[stream][slot] = 1'b1;
          end else if (slot_tag[stream][slot] == load_interval) begin
            slot_valid_next[stream][slot] = 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ivl_index_q <= '0;
      ivl_valid_q <= '0;
      ivl_current <= '0;
      slot_valid <= '0;
      tm_slot_free <= '1;
    end else begin
      ivl_index_q <= ivl_index;
      ivl_valid_q <= ivl_valid;
      for (int port = 0; port < PORTS; port++) begin
        if (ivl_change[port]) begin
          ivl_current[3*port +: 3] <= ivl_index_q[3*port +: 3];
        end
      end

      slot_valid <= slot_valid_next;
      for (int stream = 0; stream < PORT_STREAMS; stream++) begin
        tm_slot_free[stream] <= ~(slot_valid_next[stream][0] & slot_valid_next[stream][1]);
      end
    end
  end

  // tag and total mean nothing while the slot is invalid
  always_ff @(posedge clk) begin
    if (sum_done) begin
      slot_tag[load_stream][load_slot] <= load_interval;
      slot_total[load_stream][load_slot] <= sum_total;
      slot_ended[load_stream][load_slot] <= load_ended | load_ends;
    end
  end

endmodule
