module encoder_lane_tb;

  logic        clk;
  logic        rst_n;
  logic        wr_valid;
  logic [63:0] wr_data;
  logic        wr_first;
  logic        wr_last;
  logic [1:0]  wr_rate;
  logic        slot_free;
  logic        out_valid;
  logic [7:0]  out_data;
  logic [3:0]  out_count;
  logic        out_last;
  logic        out_ready;

  encoder_lane dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .wr_valid  (wr_valid),
    .wr_data   (wr_data),
    .wr_first  (wr_first),
    .wr_last   (wr_last),
    .wr_rate   (wr_rate),
    .slot_free (slot_free),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_count (out_count),
    .out_last  (out_last),
    .out_ready (out_ready)
  );

  initial clk = 1'b0;
  always #1 clk = ~clk;

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  int errors = 0;
  int blocks_passed = 0;
  int blocks_failed = 0;

  // reference model

  function automatic int permute(int j);
    int q[4] = '{0, 120, 1048, 512};
    return (253 * j + q[j % 4]) % 2080;
  endfunction

  // state is {s1, s2, s3}; result is {parity, next state}
  function automatic bit [3:0] encoder_step(bit [2:0] state, bit a, bit b);
    bit s1 = state[2];
    bit s2 = state[1];
    bit s3 = state[0];
    bit f = a ^ b ^ s1 ^ s3;
    return {f ^ s2 ^ s3, f, s1 ^ b, s2 ^ b};
  endfunction

  task automatic run_encoder(input bit [4159:0] block, input bit permuted, input bit [2:0] initial_state,
                             output bit [2079:0] parity, output bit [2:0] final_state);
    bit [2:0] state;
    bit [3:0] result;
    int couple;
    state = initial_state;
    for (int k = 0; k < 2080; k++) begin
      couple = permuted ? permute(k) : k;
      result = encoder_step(state, block[2 * couple], block[2 * couple + 1]);
      parity[k] = result[3];
      state = result[2:0];
    end
    final_state = state;
  endtask

  // the state c with c + G c = S, G being one step with zero input
  function automatic bit [2:0] circulation_state(bit [2:0] final_state);
    bit [2:0] found = 3'd0;
    int hits = 0;
    for (int c = 0; c < 8; c++) begin
      bit [3:0] result = encoder_step(3'(c), 1'b0, 1'b0);
      if ((3'(c) ^ result[2:0]) == final_state) begin
        found = 3'(c);
        hits++;
      end
    end
    if (hits != 1) $fatal(1, "no unique circulation state for %0d", final_state);
    return found;
  endfunction

  function automatic bit parity_kept(int rate, int column);
    case (rate)
      0: return 1'b1;
      1: return column == 0 || column == 3 || column == 6 || column == 9 || column == 12;
      default: return column == 0 || column == 9;
    endcase
  endfunction

  bit reference_bits[$];

  task automatic reference_code(input bit [4159:0] block, input int rate);
    bit [8319:0] mother;
    bit [2079:0] parity;
    bit [2:0] final_state;
    bit [2:0] circulation;
    int n;
    mother[4159:0] = block;
    for (int e = 0; e < 2; e++) begin
      run_encoder(block, e == 1, 3'd0, parity, final_state);
      circulation = circulation_state(final_state);
      run_encoder(block, e == 1, circulation, parity, final_state);
      if (final_state != circulation) begin
        $display("ERROR: encoder %0d ends in %0d from circulation state %0d", e + 1, final_state, circulation);
        errors++;
      end
      for (int k = 0; k < 2080; k++) mother[4160 + 2 * k + e] = parity[k];
    end
    reference_bits.delete();
    for (int g = 0; g < 16; g++) begin
      for (int r = 0; r < 65; r++) begin
        for (int i = 0; i < 8; i++) begin
          n = 128 * r + g + 16 * i;
          if (n < 4160 || parity_kept(rate, (n - 4160) % 16)) reference_bits.push_back(mother[n]);
        end
      end
    end
  endtask

  bit model_seen[2080];
  int model_lengths[3] = '{8320, 5460, 4680};

  initial begin
    for (int j = 0; j < 2080; j++) begin
      if (model_seen[permute(j)]) $fatal(1, "permutation repeats %0d", permute(j));
      model_seen[permute(j)] = 1'b1;
    end
    for (int rate = 0; rate < 3; rate++) begin
      reference_code('0, rate);
      if (reference_bits.size() != model_lengths[rate]) $fatal(1, "rate %0d gives %0d coded bits", rate, reference_bits.size());
    end
  end

  // stager model

  bit [4159:0] sent_block[$];
  int          sent_rate[$];
  bit          gaps = 1'b0;
  bit          abort = 1'b0;
  int          started = 0;

  task automatic idle_bus();
    wr_valid <= 1'b0;
    wr_data <= {$urandom(), $urandom()};
    wr_first <= 1'($urandom());
    wr_last <= 1'($urandom());
    wr_rate <= 2'($urandom());
  endtask

  task automatic send_block(int rate);
    bit [4159:0] block;
    for (int w = 0; w < 130; w++) block[32 * w +: 32] = $urandom();
    do begin
      @(posedge clk);
      if (abort) return;
      idle_bus();
    end while (!slot_free);
    sent_block.push_back(block);
    sent_rate.push_back(rate);
    started++;
    for (int w = 0; w < 65; w++) begin
      wr_valid <= 1'b1;
      wr_data <= block[64 * w +: 64];
      wr_first <= w == 0;
      wr_last <= w == 64;
      wr_rate <= w == 0 ? 2'(rate) : 2'($urandom());
      @(posedge clk);
      if (abort) return;
      if (gaps) begin
        repeat ($urandom_range(0, 3)) begin
          idle_bus();
          @(posedge clk);
          if (abort) return;
        end
      end
    end
    idle_bus();
  endtask

  task automatic send_blocks(int count, int rate);
    for (int n = 0; n < count; n++) begin
      send_block(rate < 0 ? $urandom_range(0, 2) : rate);
      if (abort) return;
    end
  endtask

  // loader model

  int ready_mode = 0;
  int stall_left = 0;

  always @(posedge clk) begin
    case (ready_mode)
      0: out_ready <= 1'b1;
      1: out_ready <= 1'($urandom());
      default: begin
        if (stall_left > 0) begin
          stall_left <= stall_left - 1;
          out_ready <= 1'b0;
        end else if ($urandom_range(0, 999) == 0) begin
          stall_left <= $urandom_range(500, 4000);
          out_ready <= 1'b0;
        end else begin
          out_ready <= 1'($urandom());
        end
      end
    endcase
  end

  bit     expected[$];
  int     received = 0;
  bit     block_bad = 1'b0;
  int     block_rate = 0;
  longint last_beat[$];
  int     checked_per_rate[3] = '{0, 0, 0};
  int     finished = 0;

  always @(posedge clk) begin
    if (rst_n && out_valid && out_ready) begin
      if (received == 0) begin
        if (sent_block.size() == 0) begin
          $display("ERROR: beat with no block sent");
          errors++;
        end else begin
          block_rate = sent_rate.pop_front();
          reference_code(sent_block.pop_front(), block_rate);
          expected = reference_bits;
        end
      end
      if (out_count < 1 || out_count > 8) begin
        $display("ERROR: out_count %0d", out_count);
        errors++;
      end
      for (int b = 0; b < int'(out_count) && expected.size() > 0; b++) begin
        if (out_data[b] !== expected.pop_front()) begin
          if (!block_bad) $display("ERROR: block %0d bit %0d differs", blocks_passed + blocks_failed, received + b);
          errors++;
          block_bad = 1'b1;
        end
      end
      received = received + int'(out_count);
      if (out_last !== (expected.size() == 0)) begin
        if (!block_bad) $display("ERROR: out_last %0b after %0d bits", out_last, received);
        errors++;
        block_bad = 1'b1;
      end
      if (out_last) begin
        if (!block_bad) begin
          blocks_passed++;
          checked_per_rate[block_rate]++;
        end else begin
          blocks_failed++;
        end
        received = 0;
        block_bad = 1'b0;
        expected.delete();
        last_beat.push_back(cycle);
        finished++;
      end
    end
  end

  // every beat holds its data while out_ready is low
  logic       held_valid;
  logic [7:0] held_data;
  logic [3:0] held_count;
  logic       held_last;

  always @(posedge clk) begin
    if (rst_n && held_valid && !out_valid) begin
      $display("ERROR: out_valid dropped without a transfer");
      errors++;
    end
    if (rst_n && held_valid && out_valid && {held_data, held_count, held_last} !== {out_data, out_count, out_last}) begin
      $display("ERROR: beat changed without a transfer");
      errors++;
    end
    held_valid <= rst_n && out_valid && !out_ready;
    held_data <= out_data;
    held_count <= out_count;
    held_last <= out_last;
  end

  // no unknown control after reset
  always @(posedge clk) begin
    if (rst_n && ((^{out_valid, slot_free, dut.lane_enable}) === 1'bx ||
                  (out_valid && (^{out_data, out_count, out_last}) === 1'bx))) begin
      $display("ERROR: unknown output at cycle %0d", cycle);
      errors++;
    end
  end

  // clock gate activity
  int gated_edges = 0;
  always @(posedge dut.gated_clk) gated_edges++;

  task automatic wait_drained(int limit);
    int waited = 0;
    while (finished != started && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      $display("ERROR: %0d blocks not delivered", started - finished);
      errors++;
    end
  endtask

  task automatic check_reset_outputs(string where);
    if (out_valid !== 1'b0 || slot_free !== 1'b0) begin
      $display("ERROR: %s out_valid %b slot_free %b", where, out_valid, slot_free);
      errors++;
    end
  endtask

  // The last block of a run has no write to share the block buffer with, so
  // it is left out of the period.
  task automatic measure(int rate);
    int  count = 12;
    real period;
    gaps = 1'b0;
    ready_mode = 0;
    last_beat.delete();
    send_blocks(count, rate);
    wait_drained(40000);
    period = real'(last_beat[count - 2] - last_beat[3]) / real'(count - 5);
    $display("steady state, rate %0d: %0.1f cycles per block (last block alone %0d)",
             rate, period, last_beat[count - 1] - last_beat[count - 2]);
    if (period > 2300.0) begin
      $display("ERROR: block period %0.1f above 2300 cycles", period);
      errors++;
    end
  endtask

  initial begin
    int mark;
    int accepted;
    rst_n = 1'b0;
    idle_bus();
    repeat (5) @(posedge clk);
    check_reset_outputs("in reset");
    rst_n <= 1'b0;
    @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    // random rates, gaps and ready stalls
    gaps = 1'b1;
    ready_mode = 1;
    send_blocks(12, -1);
    gaps = 1'b0;
    ready_mode = 2;
    send_blocks(10, -1);
    wait_drained(200000);

    // backpressure fills two block slots and two coded slots
    ready_mode = 3;
    stall_left = 1000000;
    mark = started;
    fork
      send_blocks(6, 0);
    join_none
    repeat (20000) @(posedge clk);
    accepted = started - mark;
    if (accepted != 4) begin
      $display("ERROR: %0d blocks accepted while out_ready is low", accepted);
      errors++;
    end
    stall_left = 0;
    ready_mode = 1;
    wait fork;
    wait_drained(100000);

    // reset with blocks in the buffer, the encoder and the output
    gaps = 1'b1;
    ready_mode = 1;
    abort = 1'b0;
    fork
      send_blocks(4, -1);
    join_none
    repeat (3000 + $urandom_range(0, 500)) @(posedge clk);
    abort = 1'b1;
    rst_n <= 1'b0;
    @(posedge clk);
    wait fork;
    @(posedge clk);
    check_reset_outputs("in reset");
    idle_bus();
    sent_block.delete();
    sent_rate.delete();
    expected.delete();
    received = 0;
    block_bad = 1'b0;
    finished = started;
    repeat (3) @(posedge clk);
    check_reset_outputs("in reset");
    rst_n <= 1'b1;
    abort = 1'b0;
    @(posedge clk);
    if (out_valid !== 1'b0) begin
      $display("ERROR: out_valid after reset");
      errors++;
    end
    mark = blocks_passed;
    send_blocks(6, -1);
    wait_drained(100000);
    if (blocks_passed - mark != 6) begin
      $display("ERROR: %0d of 6 blocks after reset", blocks_passed - mark);
      errors++;
    end

    // throughput
    measure(0);
    measure(1);
    measure(2);

    // an idle lane stops its clock
    repeat (20) @(posedge clk);
    mark = gated_edges;
    repeat (200) @(posedge clk);
    if (gated_edges != mark || mark == 0) begin
      $display("ERROR: gated clock %0d edges while idle, %0d in all", gated_edges - mark, mark);
      errors++;
    end

    $display("blocks checked per rate: %0d %0d %0d", checked_per_rate[0], checked_per_rate[1], checked_per_rate[2]);
    if (checked_per_rate[0] == 0 || checked_per_rate[1] == 0 || checked_per_rate[2] == 0) errors++;
    if (errors != 0) blocks_failed++;
    $display("%0d passed, %0d failed", blocks_passed, blocks_failed);
    if (errors != 0) $fatal(1, "%0d errors", errors);
    $finish;
  end

  initial begin
    #20000000;
    $fatal(1, "timeout");
  end

endmodule
