module encoder_lane
  import frame_builder_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        wr_valid,
  input  logic [63:0] wr_data,
  input  logic        wr_first,
  input  logic        wr_last,
  input  logic [1:0]  wr_rate,
  output logic        slot_free,

  output logic        out_valid,
  output logic [7:0]  out_data,
  output logic [3:0]  out_count,
  output logic        out_last,
  input  logic        out_ready
);

  // write capture
  logic        block_write;
  logic        block_write_first;
  logic        block_write_last;
  logic [1:0]  block_write_rate;
  logic [63:0] block_write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_write <= 1'b0;
    end else begin
      block_write <= wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    block_write_first <= wr_first;
    block_write_last <= wr_last;
    block_write_rate <= wr_rate;
    if (wr_valid) begin
      block_write_data <= wr_data;
    end
  end

  // lane clock gate
  logic       gated_clk;
  logic       lane_enable;
  logic [1:0] block_used;
  logic [1:0] coded_used;
  logic       readout_busy;

  assign lane_enable = block_write | (|block_used) | (|coded_used) | readout_busy;

  clock_gate u_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gclk        (gated_clk)
  );

  // block buffer slots
  logic [1:0]      block_used_next;
  logic [1:0]      block_full;
  logic [1:0]      block_full_next;
  logic [1:0][1:0] block_rate;
  logic            fill_slot;
  logic            fill_slot_next;
  logic [6:0]      fill_word;
  logic            encode_slot;
  logic            block_done;

  always_comb begin
    block_used_next = block_used;
    block_full_next = block_full;
    fill_slot_next = fill_slot;
    if (block_write && block_write_first) begin
      block_used_next[fill_slot] = 1'b1;
    end
    if (block_write && block_write_last) begin
      block_full_next[fill_slot] = 1'b1;
      fill_slot_next = ~fill_slot;
    end
    if (block_done) begin
      block_used_next[encode_slot] = 1'b0;
      block_full_next[encode_slot] = 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      block_used <= '0;
      block_full <= '0;
      fill_slot <= 1'b0;
      fill_word <= '0;
      encode_slot <= 1'b0;
    end else begin
      block_used <= block_used_next;
      block_full <= block_full_next;
      fill_slot <= fill_slot_next;
      if (block_write) begin
        fill_word <= block_write_last ? 7'd0 : fill_word + 7'd1;
      end
      if (block_done) begin
        encode_slot <= ~encode_slot;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (block_write && block_write_first) begin
      block_rate[fill_slot] <= block_write_rate;
    end
  end

  // The stager decides on the value one cycle before wr_first, so slot_free
  // follows the next slot state and runs on the free clock.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_free <= 1'b0;
    end else begin
      slot_free <= ~block_used_next[fill_slot_next];
    end
  end

  // block buffer
  logic        encode_read;
  logic [6:0]  encode_word;
  logic [7:0]  block_address;
  logic [63:0] block_data;

  assign block_address = block_write ? {fill_slot, fill_word} : {encode_slot, encode_word};

  sram_256x64 u_block_buffer (
    .clk   (gated_clk),
    .ce    (block_write | encode_read),
    .we    (block_write),
    .addr  (block_address),
    .wdata (block_write_data),
    .rdata (block_data)
  );

  // coded slots
  logic            encode_start;
  logic [1:0]      coded_full;
  logic [1:0][1:0] coded_rate;
  logic [1:0][2:0] coded_state_first;
  logic [1:0][2:0] coded_state_second;
  logic            coded_start_slot;
  logic            coded_write_slot;
  logic            read_slot;
  logic            coded_done;
  logic [2:0]      final_state_first;
  logic [2:0]      final_state_second;
  logic            readout_done;

  assign encode_start = ~encode_read & block_full[encode_slot] & ~coded_used[coded_start_slot];

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      coded_used <= '0;
      coded_full <= '0;
      coded_start_slot <= 1'b0;
      coded_write_slot <= 1'b0;
      read_slot <= 1'b0;
    end else begin
      if (encode_start) begin
        coded_used[coded_start_slot] <= 1'b1;
        coded_start_slot <= ~coded_start_slot;
      end
      if (coded_done) begin
        coded_full[coded_write_slot] <= 1'b1;
        coded_write_slot <= ~coded_write_slot;
      end
      if (readout_done) begin
        coded_used[read_slot] <= 1'b0;
        coded_full[read_slot] <= 1'b0;
        read_slot <= ~read_slot;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (encode_start) begin
      coded_rate[coded_start_slot] <= block_rate[encode_slot];
    end
    if (coded_done) begin
      coded_state_first[coded_write_slot] <= final_state_first;
      coded_state_second[coded_write_slot] <= final_state_second;
    end
  end

  // encoder
  logic         coded_write;
  logic [7:0]   coded_write_address;
  logic [127:0] coded_write_data;

  turbo_encoder u_encoder (
    .clk                (gated_clk),
    .rst_n              (rst_n),
    .start              (encode_start),
    .stall              (block_write),
    .read_request       (encode_read),
    .read_word          (encode_word),
    .block_done         (block_done),
    .block_data         (block_data),
    .coded_slot         (coded_write_slot),
    .write_valid        (coded_write),
    .write_address      (coded_write_address),
    .write_data         (coded_write_data),
    .coded_done         (coded_done),
    .final_state_first  (final_state_first),
    .final_state_second (final_state_second)
  );

  // interleaver
  logic         readout_read;
  logic [6:0]   readout_row;
  logic [7:0]   coded_address;
  logic [127:0] coded_data;

  assign coded_address = coded_write ? coded_write_address : {read_slot, readout_row};

  sram_256x128 u_interleaver (
    .clk   (gated_clk),
    .ce    (coded_write | readout_read),
    .we    (coded_write),
    .addr  (coded_address),
    .wdata (coded_write_data),
    .rdata (coded_data)
  );

  channel_interleaver u_readout (
    .clk                (gated_clk),
    .rst_n              (rst_n),
    .ready              (coded_full[read_slot]),
    .rate               (coded_rate[read_slot]),
    .final_state_first  (coded_state_first[read_slot]),
    .final_state_second (coded_state_second[read_slot]),
    .stall              (coded_write),
    .read_request       (readout_read),
    .read_row           (readout_row),
    .done               (readout_done),
    .coded_data         (coded_data),
    .busy               (readout_busy),
    .out_valid          (out_valid),
    .out_data           (out_data),
    .out_count          (out_count),
    .out_last           (out_last),
    .out_ready          (out_ready)
  );

endmodule
