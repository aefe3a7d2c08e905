module channel_interleaver
  import frame_builder_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         ready,
  input  logic [1:0]   rate,
  input  logic [2:0]   final_state_first,
  input  logic [2:0]   final_state_second,
  input  logic         stall,
  output logic         read_request,
  output logic [6:0]   read_row,
  output logic         done,
  input  logic [127:0] coded_data,
  output logic         busy,

  output logic         out_valid,
  output logic [7:0]   out_data,
  output logic [3:0]   out_count,
  output logic         out_last,
  input  logic         out_ready
);

  localparam int QUEUE_DEPTH = 4;

  // Zero-input parity of the circulation state for each final state S, bit t
  // for the step k with k mod 7 = t. The circulation state is (I + G)^-1 S.
  localparam logic [55:0] CORRECTION = {
    7'h4b, 7'h17, 7'h72, 7'h2e, 7'h65, 7'h39, 7'h5c, 7'h00
  };

  function automatic logic [6:0] rotate(logic [6:0] value);
    return {value[0], value[6:1]};
  endfunction

  // read sequence
  logic        active;
  logic        active_next;
  logic [3:0]  group;
  logic [15:0] keep_mask;
  logic        keep;
  logic        row_end;
  logic        final_read;
  logic        accept;
  logic        start;
  logic [6:0]  first_sequence;
  logic [6:0]  second_sequence;
  logic [6:0]  group_first;
  logic [6:0]  group_second;
  logic [6:0]  row_correction;

  assign keep_mask = (rate == RATE_1_2) ? KEEP_1_2 : (rate == RATE_16_21) ? KEEP_16_21 : KEEP_16_18;
  assign keep = keep_mask[group];
  assign row_end = keep ? (read_row == 7'd64) : (read_row == 7'd32);
  assign final_read = (group == 4'd15) & row_end;
  assign accept = read_request & ~stall;
  assign done = accept & final_read;
  assign start = ~active & ready;
  assign active_next = start | (active & ~done);

  // Group g starts at k mod 7 = g div 2 - 1 for row 0, so both sequences
  // start one step back and move one step for every row and every group pair.
  assign first_sequence = CORRECTION[7 * final_state_first +: 7];
  assign second_sequence = CORRECTION[7 * final_state_second +: 7];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      group <= '0;
      read_row <= '0;
    end else begin
      active <= active_next;
      if (accept) begin
        if (row_end) begin
          read_row <= '0;
          group <= group + 4'd1;
        end else begin
          read_row <= read_row + 7'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      group_first <= {first_sequence[5:0], first_sequence[6]};
      group_second <= {second_sequence[5:0], second_sequence[6]};
      row_correction <= {first_sequence[5:0], first_sequence[6]};
    end else if (accept) begin
      if (!row_end) begin
        row_correction <= rotate(row_correction);
      end else if (group[0]) begin
        group_first <= rotate(group_first);
        group_second <= rotate(group_second);
        row_correction <= rotate(group_first);
      end else begin
        row_correction <= group_second;
      end
    end
  end

  // output credits
  logic [2:0] reserved;
  logic [2:0] reserved_next;
  logic       pop;

  assign pop = out_valid & out_ready;
  assign reserved_next = reserved + {2'b00, accept} - {2'b00, pop};
  assign busy = reserved != 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
      read_request <= 1'b0;
    end else begin
      reserved <= reserved_next;
      read_request <= active_next & (reserved_next != 3'(QUEUE_DEPTH));
    end
  end

  // beat tags
  logic       parity_row;
  logic       tail_row;
  logic [7:0] correction;
  logic       fetch_valid;
  logic [3:0] fetch_group;
  logic [7:0] fetch_correction;
  logic       fetch_half;
  logic       fetch_last;

  assign tail_row = read_row == 7'd32;
  assign parity_row = read_row > 7'd32;

  always_comb begin
    correction = '0;
    if (parity_row) begin
      correction = {row_correction[0], row_correction};
    end else if (tail_row && keep) begin
      correction = {row_correction[0], row_correction[6:4], 4'h0};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    fetch_group <= group;
    fetch_correction <= correction;
    fetch_half <= tail_row & ~keep;
    fetch_last <= final_read;
  end

  // registered row
  logic         word_valid;
  logic [127:0] coded_word;
  logic [3:0]   word_group;
  logic [7:0]   word_correction;
  logic         word_half;
  logic         word_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    coded_word <= coded_data;
    word_group <= fetch_group;
    word_correction <= fetch_correction;
    word_half <= fetch_half;
    word_last <= fetch_last;
  end

  // column select and parity correction
  logic [7:0] column_bits;
  logic [7:0] beat_data;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      column_bits[i] = coded_word[{i[2:0], word_group}];
    end
  end

  assign beat_data = (column_bits ^ word_correction) & {{4{~word_half}}, 4'hF};

  // output queue, entry 0 drives the ports
  logic [QUEUE_DEPTH-1:0]      queue_valid;
  logic [QUEUE_DEPTH-1:0][7:0] queue_data;
  logic [QUEUE_DEPTH-1:0]      queue_half;
  logic [QUEUE_DEPTH-1:0]      queue_last;
  logic [QUEUE_DEPTH-1:0]      shifted_valid;
  logic [QUEUE_DEPTH-1:0][7:0] shifted_data;
  logic [QUEUE_DEPTH-1:0]      shifted_half;
  logic [QUEUE_DEPTH-1:0]      shifted_last;
  logic [QUEUE_DEPTH-1:0]      push_here;

  always_comb begin
    shifted_valid = queue_valid;
    shifted_data = queue_data;
    shifted_half = queue_half;
    shifted_last = queue_last;
    if (pop) begin
      shifted_valid = {1'b0, queue_valid[QUEUE_DEPTH-1:1]};
      shifted_data = {8'h00, queue_data[QUEUE_DEPTH-1:1]};
      shifted_half = {1'b0, queue_half[QUEUE_DEPTH-1:1]};
      shifted_last = {1'b0, queue_last[QUEUE_DEPTH-1:1]};
    end
    push_here = {QUEUE_DEPTH{word_valid}} & ~shifted_valid & {shifted_valid[QUEUE_DEPTH-2:0], 1'b1};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_data <= '0;
      queue_half <= '0;
      queue_last <= '0;
    end else begin
      queue_valid <= shifted_valid | push_here;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue_data[i] <= push_here[i] ? beat_data : shifted_data[i];
        queue_half[i] <= push_here[i] ? word_half : shifted_half[i];
        queue_last[i] <= push_here[i] ? word_last : shifted_last[i];
      end
    end
  end

  assign out_valid = queue_valid[0];
  assign out_data = queue_data[0];
  assign out_count = {~queue_half[0], queue_half[0], 2'b00};
  assign out_last = queue_last[0];

endmodule
