module tone_map_sum (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] word,
  input  logic         word_valid,
  output logic         done,
  output logic [13:0]  total,
  output logic         entry_error
);

  function automatic logic [3:0] carrier_bits(input logic [3:0] entry);
    return (entry > 4'd10) ? 4'd0 : entry;
  endfunction

  // stage 1: sixteen sums of four entries
  logic [15:0][5:0] quad_sum;
  logic             quad_valid;
  logic             quad_error;

  // stage 2: four sums of sixteen entries
  logic [3:0][7:0]  group_sum;
  logic             group_valid;
  logic             group_error;

  // stage 3: word sum
  logic [9:0]       word_sum;
  logic             word_sum_valid;
  logic             word_error;

  // stage 4: sum over the sixteen words
  logic [13:0]      accumulator;
  logic [3:0]       word_count;
  logic             error_seen;

  logic [15:0][5:0] quad_sum_next;
  logic [3:0][7:0]  group_sum_next;
  logic             over_range;

  always_comb begin
    over_range = 1'b0;
    for (int quad = 0; quad < 16; quad++) begin
      quad_sum_next[quad] = 6'(carrier_bits(word[16*quad +: 4]))
                          + 6'(carrier_bits(word[16*quad+4 +: 4]))
                          + 6'(carrier_bits(word[16*quad+8 +: 4]))
                          + 6'(carrier_bits(word[16*quad+12 +: 4]));
    end
    for (int entry = 0; entry < 64; entry++) begin
      over_range = over_range | (word[4*entry +: 4] > 4'd10);
    end
  end

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      group_sum_next[group] = 8'(quad_sum[4*group])
                            + 8'(quad_sum[4*group+1])
                            + 8'(quad_sum[4*group+2])
                            + 8'(quad_sum[4*group+3]);
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      quad_sum <= quad_sum_next;
      quad_error <= over_range;
    end
    if (quad_valid) begin
      group_sum <= group_sum_next;
      group_error <= quad_error;
    end
    if (group_valid) begin
      word_sum <= 10'(group_sum[0]) + 10'(group_sum[1]) + 10'(group_sum[2]) + 10'(group_sum[3]);
      word_error <= group_error;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quad_valid <= 1'b0;
      group_valid <= 1'b0;
      word_sum_valid <= 1'b0;
      accumulator <= '0;
      word_count <= '0;
      error_seen <= 1'b0;
      done <= 1'b0;
      total <= '0;
      entry_error <= 1'b0;
    end else begin
      quad_valid <= word_valid;
      group_valid <= quad_valid;
      word_sum_valid <= group_valid;
      done <= 1'b0;

      if (word_sum_valid) begin
        word_count <= word_count + 4'd1;
        if (word_count == 4'd15) begin
          total <= accumulator + 14'(word_sum);
          entry_error <= error_seen | word_error;
          done <= 1'b1;
          accumulator <= '0;
          error_seen <= 1'b0;
        end else begin
          accumulator <= accumulator + 14'(word_sum);
          error_seen <= error_seen | word_error;
        end
      end
    end
  end

endmodule
