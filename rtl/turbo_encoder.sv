module turbo_encoder
  import frame_builder_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         start,
  input  logic         stall,
  output logic         read_request,
  output logic [6:0]   read_word,
  output logic         block_done,
  input  logic [63:0]  block_data,

  input  logic         coded_slot,
  output logic         write_valid,
  output logic [7:0]   write_address,
  output logic [127:0] write_data,
  output logic         coded_done,
  output logic [2:0]   final_state_first,
  output logic [2:0]   final_state_second
);

  localparam logic [11:0] LAST_STEP = 12'(PB_COUPLES - 1);

  // pi(j+1) - pi(j) mod 2080 for each j mod 4, and what follows from it
  localparam int PERM_STEP0 = (PERM_P + PERM_Q1 - PERM_Q0 + PB_COUPLES) % PB_COUPLES;
  localparam int PERM_STEP1 = (PERM_P + PERM_Q2 - PERM_Q1 + PB_COUPLES) % PB_COUPLES;
  localparam int PERM_STEP2 = (PERM_P + PERM_Q3 - PERM_Q2 + PB_COUPLES) % PB_COUPLES;
  localparam int PERM_STEP3 = (PERM_P + PERM_Q0 - PERM_Q3 + PB_COUPLES) % PB_COUPLES;

  localparam logic [47:0] PERM_STEP = {
    12'(PERM_STEP3), 12'(PERM_STEP2), 12'(PERM_STEP1), 12'(PERM_STEP0)
  };

  localparam logic [47:0] PERM_STEP_WRAPPED = {
    12'(PERM_STEP3 + 4096 - PB_COUPLES), 12'(PERM_STEP2 + 4096 - PB_COUPLES),
    12'(PERM_STEP1 + 4096 - PB_COUPLES), 12'(PERM_STEP0 + 4096 - PB_COUPLES)
  };

  localparam logic [47:0] PERM_WRAP_FROM = {
    12'(PB_COUPLES - PERM_STEP3), 12'(PB_COUPLES - PERM_STEP2),
    12'(PB_COUPLES - PERM_STEP1), 12'(PB_COUPLES - PERM_STEP0)
  };

  // state is {s1, s2, s3}, couple is {B, A}, result is {parity, next state}
  function automatic logic [3:0] constituent_step(logic [2:0] state, logic [1:0] couple);
    logic feedback;
    feedback = couple[0] ^ couple[1] ^ state[2] ^ state[0];
    return {feedback ^ state[1] ^ state[0], feedback, state[2] ^ couple[1], state[1] ^ couple[1]};
  endfunction

  // read sequence
  logic        reading_natural;
  logic [4:0]  read_bit;
  logic [11:0] step;
  logic [11:0] step_next;
  logic [11:0] perm_ahead;
  logic [1:0]  perm_phase;
  logic [11:0] perm_sum;
  logic [11:0] perm_wrapped;
  logic [11:0] perm_next;
  logic        accept;
  logic        last_step;

  assign accept = read_request & ~stall;
  assign last_step = step == LAST_STEP;
  assign block_done = accept & ~reading_natural & last_step;
  assign step_next = step + 12'd1;

  // The permuted address runs one step ahead, so only a register reaches the
  // SRAM address. Both sums and the wrap test are formed side by side, which
  // keeps the modulo to one adder delay.
  assign perm_sum = perm_ahead + PERM_STEP[12 * perm_phase +: 12];
  assign perm_wrapped = perm_ahead + PERM_STEP_WRAPPED[12 * perm_phase +: 12];
  assign perm_next = (perm_ahead >= PERM_WRAP_FROM[12 * perm_phase +: 12]) ? perm_wrapped : perm_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_request <= 1'b0;
      reading_natural <= 1'b0;
      read_word <= '0;
      read_bit <= '0;
      step <= '0;
      perm_ahead <= '0;
      perm_phase <= '0;
    end else if (start) begin
      read_request <= 1'b1;
      reading_natural <= 1'b1;
      read_word <= '0;
      step <= '0;
      perm_ahead <= '0;
      perm_phase <= '0;
    end else if (accept) begin
      if (reading_natural) begin
        reading_natural <= 1'b0;
        read_word <= perm_ahead[11:5];
        read_bit <= perm_ahead[4:0];
        perm_ahead <= perm_next;
        perm_phase <= perm_phase + 2'd1;
      end else if (last_step) begin
        read_request <= 1'b0;
      end else if (step[4:0] == 5'd31) begin
        reading_natural <= 1'b1;
        read_word <= step_next[11:5];
        step <= step_next;
      end else begin
        read_word <= perm_ahead[11:5];
        read_bit <= perm_ahead[4:0];
        perm_ahead <= perm_next;
        perm_phase <= perm_phase + 2'd1;
        step <= step_next;
      end
    end
  end

  // block buffer read pipeline
  logic        fetch_valid;
  logic        fetch_natural;
  logic [4:0]  fetch_bit;
  logic        word_valid;
  logic        word_natural;
  logic [4:0]  word_bit;
  logic [63:0] block_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      fetch_valid <= accept;
      word_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_natural <= reading_natural;
    fetch_bit <= read_bit;
    word_natural <= fetch_natural;
    word_bit <= fetch_bit;
    block_word <= block_data;
  end

  // constituent encoders
  logic [63:0]  natural_word;
  logic [11:0]  encode_step;
  logic [2:0]   state_first;
  logic [2:0]   state_second;
  logic [1:0]   natural_couple;
  logic [1:0]   permuted_couple;
  logic [3:0]   first_result;
  logic [3:0]   second_result;
  logic         step_enable;
  logic         last_encode;
  logic [125:0] parity_row;
  logic [127:0] parity_next;
  logic [63:0]  parity_head;

  assign natural_couple = natural_word[{encode_step[4:0], 1'b0} +: 2];
  assign permuted_couple = block_word[{word_bit, 1'b0} +: 2];
  assign first_result = constituent_step(state_first, natural_couple);
  assign second_result = constituent_step(state_second, permuted_couple);
  assign step_enable = word_valid & ~word_natural;
  assign last_encode = encode_step == LAST_STEP;
  assign coded_done = step_enable & last_encode;
  assign final_state_first = first_result[2:0];
  assign final_state_second = second_result[2:0];

  // parity m = 2k + e enters at the top, so a full row has its earliest bit at 0
  assign parity_next = {second_result[3], first_result[3], parity_row};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      encode_step <= '0;
      state_first <= '0;
      state_second <= '0;
    end else if (step_enable) begin
      if (last_encode) begin
        encode_step <= '0;
        state_first <= '0;
        state_second <= '0;
      end else begin
        encode_step <= encode_step + 12'd1;
        state_first <= first_result[2:0];
        state_second <= second_result[2:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid && word_natural) begin
      natural_word <= block_word;
    end
    if (step_enable) begin
      parity_row <= parity_next[127:2];
    end
    if (step_enable && encode_step == 12'd31) begin
      parity_head <= parity_next[127:64];
    end
  end

  // interleaver rows
  logic pair_write;
  logic tail_write;
  logic parity_write;

  assign pair_write = word_valid & word_natural & encode_step[5];
  assign tail_write = word_valid & word_natural & encode_step[11];
  assign parity_write = step_enable & (encode_step[5:0] == 6'd31) & (encode_step[11:6] != 6'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= pair_write | tail_write | parity_write;
    end
  end

  // Row 32 waits for word 64, so the parity of steps 0 to 31 is held in
  // parity_head until the last natural read.
  always_ff @(posedge clk) begin
    if (parity_write) begin
      write_address <= {coded_slot, 7'd32 + {1'b0, encode_step[11:6]}};
      write_data <= parity_next;
    end else if (pair_write) begin
      write_address <= {coded_slot, 2'b00, encode_step[10:6]};
      write_data <= {block_word, natural_word};
    end else if (tail_write) begin
      write_address <= {coded_slot, 7'd32};
      write_data <= {parity_head, block_word};
    end
  end

endmodule
