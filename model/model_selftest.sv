module model_selftest;

  import fb_model_pkg::*;

  int checks = 0;
  int failures = 0;
  bit [31:0] random_state = 32'h2545f491;

  task automatic check(input bit condition, input string name);
    checks++;
    if (!condition) begin
      failures++;
      $display("MODEL check failed: %s", name);
    end
  endtask

  function automatic bit [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void random_segment(output beat_t beats[32]);
    foreach (beats[b])
      beats[b] = {next_random(), next_random(), next_random(), next_random()};
  endfunction

  function automatic bit [7:0] pb_byte(input word_t words[65], input int index);
    return words[index / 8][8 * (index % 8) +: 8];
  endfunction

  // count:stream:start end for each flit
  function automatic string shape(input flit_t flits[$]);
    string text = "";
    foreach (flits[i])
      text = {text, i == 0 ? "" : " ",
              $sformatf("%0d:%0d:%b%b", flits[i].count, flits[i].stream, flits[i].sym_start,
                        flits[i].sym_end)};
    return text;
  endfunction

  // second encoder, written apart from the package
  function automatic void step(inout bit s1, inout bit s2, inout bit s3,
                               input bit a, input bit b, output bit y);
    bit f = a ^ b ^ s1 ^ s3;
    y = f ^ s2 ^ s3;
    s3 = s2 ^ b;
    s2 = s1 ^ b;
    s1 = f;
  endfunction

  function automatic bit parity_kept(input int rate, input int m);
    int residue = m % 16;
    case (rate)
      0: return 1;
      1: return residue inside {0, 3, 6, 9, 12};
      default: return residue inside {0, 9};
    endcase
  endfunction

  // tail-biting encode from the circulation state, with both cross-checks
  task automatic encode_circular(input word_t words[65], output bit mother[MOTHER_BITS],
                                 output bit circulates, output bit corrected);
    bit info[PB_BITS];

    circulates = 1;
    corrected = 1;
    for (int n = 0; n < PB_BITS; n++) begin
      bit [7:0] value = pb_byte(words, n / 8);
      info[n] = value[n % 8];
      mother[n] = info[n];
    end

    for (int e = 0; e < 2; e++) begin
      bit zero_parity[COUPLES];
      bit circular_parity[COUPLES];
      bit z[7];
      bit s1, s2, s3;
      bit [2:0] circulation;

      s1 = 0;
      s2 = 0;
      s3 = 0;
      for (int k = 0; k < COUPLES; k++) begin
        int couple = e == 0 ? k : perm(k);
        step(s1, s2, s3, info[2 * couple], info[2 * couple + 1], zero_parity[k]);
      end
      circulation = circulation_state({s3, s2, s1});

      {s3, s2, s1} = circulation;
      for (int k = 0; k < COUPLES; k++) begin
        int couple = e == 0 ? k : perm(k);
        step(s1, s2, s3, info[2 * couple], info[2 * couple + 1], circular_parity[k]);
      end
      if ({s3, s2, s1} != circulation)
        circulates = 0;

      {s3, s2, s1} = circulation;
      for (int q = 0; q < 7; q++)
        step(s1, s2, s3, 0, 0, z[q]);
      for (int k = 0; k < COUPLES; k++)
        if (circular_parity[k] != (zero_parity[k] ^ z[k % 7]))
          corrected = 0;

      for (int k = 0; k < COUPLES; k++)
        mother[PB_BITS + 2 * k + e] = circular_parity[k];
    end
  endtask

  task automatic check_pb();
    beat_t beats[32];
    word_t words[65];

    begin
      byte unsigned text[$];
      byte unsigned pb[$];
      bit [31:0] crc;

      text = '{"1", "2", "3", "4", "5", "6", "7", "8", "9"};
      crc = crc32(text);
      $display("MODEL crc32 check value %08h", crc);
      check(crc == 32'hcbf43926, "crc32 of 123456789");

      // a pb with its crc appended leaves the crc-32 residue
      random_segment(beats);
      pb_words(beats, 24'hc0ffee, 8'd201, words);
      for (int i = 0; i < PB_BYTES; i++)
        pb.push_back(pb_byte(words, i));
      check(crc32(pb) == 32'h2144df1c, "pb crc residue");
    end

    // pb layout
    begin
      bit layout = 1;
      if (pb_byte(words, 0) != 8'hee || pb_byte(words, 1) != 8'hff || pb_byte(words, 2) != 8'hc0)
        layout = 0;
      if (pb_byte(words, 3) != 8'd201)
        layout = 0;
      for (int b = 0; b < 32; b++)
        for (int i = 0; i < 16; i++)
          if (pb_byte(words, 4 + 16 * b + i) != beats[b][8 * i +: 8])
            layout = 0;
      check(layout, "pb header and body layout");
    end
  endtask

  task automatic check_perm();
    bit seen[COUPLES];
    bit bijective = 1;
    for (int j = 0; j < COUPLES; j++) begin
      int p = perm(j);
      if (p < 0 || p >= COUPLES || seen[p] || p % 4 != j % 4)
        bijective = 0;
      else
        seen[p] = 1;
    end
    $display("MODEL perm bijective %0d over %0d indices", bijective, COUPLES);
    check(bijective, "pi bijection");
  endtask

  task automatic check_zero_input();
    bit period_seven = 1;
    bit parity_s1_s2 = 1;
    bit invertible = 1;
    bit image[8];
    for (int x = 0; x < 8; x++) begin
      bit s1, s2, s3, y;
      {s3, s2, s1} = 3'(x);
      for (int k = 1; k <= 7; k++) begin
        bit expected = s1 ^ s2;
        step(s1, s2, s3, 0, 0, y);
        if (y != expected)
          parity_s1_s2 = 0;
        if (x != 0 && k < 7 && {s3, s2, s1} == 3'(x))
          period_seven = 0;
      end
      if ({s3, s2, s1} != 3'(x))
        period_seven = 0;
      {s3, s2, s1} = 3'(x);
      step(s1, s2, s3, 0, 0, y);
      image[3'(x) ^ {s3, s2, s1}] = 1;
    end
    foreach (image[x])
      if (!image[x])
        invertible = 0;
    check(period_seven && COUPLES % 7 == 1, "zero-input map has period 7");
    check(parity_s1_s2, "zero-input parity is s1 ^ s2");
    check(invertible, "I + G invertible");
  endtask

  task automatic check_circulation();
    beat_t beats[32];
    word_t words[65];
    bit mother[MOTHER_BITS];
    bit all_circulate = 1;
    bit all_corrected = 1;
    bit all_match = 1;
    for (int trial = 0; trial < 24; trial++) begin
      bit circulates, corrected;
      bit packaged[MOTHER_BITS];
      if (trial == 0)
        foreach (beats[b]) beats[b] = '0;
      else if (trial == 1)
        foreach (beats[b]) beats[b] = '1;
      else
        random_segment(beats);
      pb_words(beats, 24'(next_random()), 8'(trial), words);
      encode_circular(words, mother, circulates, corrected);
      mother_codeword(words, packaged);
      all_circulate &= circulates;
      all_corrected &= corrected;
      all_match &= packaged == mother;
    end
    check(all_circulate, "re-encoding from Sc ends at Sc");
    check(all_corrected, "zero-start parity corrected by period-7 sequence");
    check(all_match, "package mother codeword equals tail-biting encode");
  endtask

  task automatic check_interleaver();
    beat_t beats[32];
    word_t words[65];
    bit mother[MOTHER_BITS];
    int matrix[ROWS][COLUMNS];

    for (int r = 0; r < ROWS; r++)
      for (int j = 0; j < COLUMNS; j++)
        matrix[r][j] = COLUMNS * r + j;

    random_segment(beats);
    pb_words(beats, 24'h5a5a5a, 8'd7, words);
    begin
      bit circulates, corrected;
      encode_circular(words, mother, circulates, corrected);
      check(circulates && corrected, "interleaver test pb circulates");
    end

    for (int rate = 0; rate < 3; rate++) begin
      string label = rate == 0 ? "1_2" : rate == 1 ? "16_21" : "16_18";
      int expected_length = rate == 0 ? 8320 : rate == 1 ? 5460 : 4680;
      int matrix_order[$];
      int order[$];
      bit coded[$];
      bit same_bits = 1;
      int position[MOTHER_BITS];
      int distance[$];
      int smallest;
      int typical;

      // column groups of the explicit 65 x 128 matrix
      for (int g = 0; g < 16; g++)
        for (int r = 0; r < ROWS; r++)
          for (int column = g; column < COLUMNS; column += 16) begin
            int n = matrix[r][column];
            if (n < PB_BITS || parity_kept(rate, n - PB_BITS))
              matrix_order.push_back(n);
          end

      encode_pb(words, rate, coded);
      readout_order(rate, order);
      $display("MODEL coded_bits_rate_%s %0d", label, coded.size());
      check(coded.size() == expected_length && CODED_BITS[rate] == expected_length,
            $sformatf("coded length at rate %0d", rate));
      check(order == matrix_order, $sformatf("interleaver order at rate %0d", rate));
      if (coded.size() == matrix_order.size()) begin
        foreach (coded[i])
          if (coded[i] != mother[matrix_order[i]])
            same_bits = 0;
      end
      else
        same_bits = 0;
      check(same_bits, $sformatf("coded pb bits at rate %0d", rate));

      // spread of adjacent mother bits
      foreach (position[n])
        position[n] = -1;
      foreach (order[i])
        position[order[i]] = i;
      for (int n = 0; n + 1 < MOTHER_BITS; n++)
        if (position[n] >= 0 && position[n + 1] >= 0)
          distance.push_back(position[n + 1] > position[n] ? position[n + 1] - position[n]
                                                           : position[n] - position[n + 1]);
      distance.sort();
      smallest = distance[0];
      typical = distance[distance.size() / 2];
      $display("MODEL spread_rate_%s min %0d typical %0d", label, smallest, typical);
      // a group with punctured parity reads 32 rows of 8 and 4 bits of row 32
      if (rate == 0)
        check(smallest == 520 && typical == 520, "spread at rate 1/2 is 65 reads");
      else
        check(smallest == 260, $sformatf("spread at rate %s is one punctured group", label));
    end
  endtask

  task automatic check_capacity();
    beat_t beats[32];
    word_t words[65];
    port_table_t flat;
    port_table_t split;
    request_t r;
    response_t rsp;

    random_segment(beats);
    pb_words(beats, 24'h000001, 8'd0, words);

    flat.half_cycle = 100;
    flat.interval_count = 1;
    flat.interval_end = '{99, 0, 0, 0, 0, 0};
    flat.capacity = '{'{10240, 0, 0, 0, 0, 0}, '{10240, 0, 0, 0, 0, 0}};
    r = '{port: 2, start_symbol: 10, symbol_count: 64, rate: 0, demand: 1, tag: 'h5a};

    rsp = frame_request(flat, r, 0, 0);
    check(rsp.status == 0 && rsp.symbols == 1 && rsp.pb_count == 1 && rsp.pad_bits == 12160
          && rsp.port == 2 && rsp.tag == 'h5a, "demand 1 in one full symbol");

    // a full symbol loaded from this response, where the pb takes 130 flits of 64
    begin
      int totals[2][6];
      bit bits[$];
      int lengths[$];
      flit_t flits[$];
      bit truncated;
      int pad_seen = 0;
      encode_pb(words, 0, bits);
      lengths = '{8320};
      totals = '{'{10240, 0, 0, 0, 0, 0}, '{10240, 0, 0, 0, 0, 0}};
      load_frame(rsp, 1, totals, bits, lengths, flits, truncated);
      for (int i = 130; i < flits.size(); i++)
        pad_seen += flits[i].count;
      check(flits.size() == 320 && !truncated && pad_seen == rsp.pad_bits,
            "one pb in a full symbol gives 320 flits and the response pad");
    end

    // 253 x 8320 exceeds 21 bits, and 64 x 20480 stays below the limit
    r.demand = 253;
    rsp = frame_request(flat, r, 0, 0);
    check(demand_bits(0, 253) == 2097151, "demand in bits saturates");
    check(rsp.status == 0 && rsp.symbols == 64 && rsp.pb_count == 157 && rsp.pad_bits == 4480,
          "demand 253 runs all 64 symbols");

    // 33 x 63600 lies between the limit and 253 x 8320, so only the saturated
    // demand stops here and one pb short of the demand
    flat.capacity = '{'{31800, 0, 0, 0, 0, 0}, '{31800, 0, 0, 0, 0, 0}};
    rsp = frame_request(flat, r, 0, 0);
    check(rsp.status == 0 && rsp.symbols == 33 && rsp.pb_count == 252 && rsp.pad_bits == 2160,
          "saturated demand stops at 33 symbols");

    // 3 symbols of 8320 meet a demand of 3 pbs exactly
    flat.capacity = '{'{4160, 0, 0, 0, 0, 0}, '{4160, 0, 0, 0, 0, 0}};
    r.demand = 3;
    rsp = frame_request(flat, r, 0, 0);
    check(rsp.status == 0 && rsp.symbols == 3 && rsp.pb_count == 3 && rsp.pad_bits == 0,
          "fill equal to the demand stops");
    flat.capacity = '{'{10240, 0, 0, 0, 0, 0}, '{10240, 0, 0, 0, 0, 0}};

    r.demand = 0;
    rsp = frame_request(flat, r, 0, 0);
    check(rsp.status == 0 && rsp.symbols == 1 && rsp.pb_count == 0 && rsp.pad_bits == 20480,
          "demand 0 gives one symbol and no pb");

    // rejections
    r.demand = 4;
    r.rate = 3;
    rsp = frame_request(flat, r, 0, 0);
    check(rsp.status == STATUS_BAD_RATE && rsp.symbols == 0 && rsp.pb_count == 0
          && rsp.pad_bits == 0 && rsp.port == 2 && rsp.tag == 'h5a, "rate 3 rejected");
    r.rate = 1;
    flat.half_cycle = 0;
    rsp = frame_request(flat, r, 0, 0);
    check(rsp.status == STATUS_NO_TABLE && rsp.symbols == 0, "port not set up rejected");
    flat.half_cycle = 10;
    rsp = frame_request(flat, r, 0, 0);
    check(rsp.status == STATUS_NO_TABLE && rsp.symbols == 0, "start beyond half cycle rejected");
    flat.half_cycle = 100;
    rsp = frame_request(flat, r, 0, 1);
    check(rsp.status == STATUS_QUEUE_FULL && rsp.symbols == 0 && rsp.pad_bits == 0,
          "full queue rejected");

    // three intervals over symbols 0-9, 10-19 and 20-99
    split.half_cycle = 100;
    split.interval_count = 3;
    split.interval_end = '{9, 19, 99, 0, 0, 0};
    split.capacity = '{'{1, 10, 100, 0, 0, 0}, '{2, 20, 200, 0, 0, 0}};
    r = '{port: 7, start_symbol: 25, symbol_count: 4, rate: 0, demand: 1, tag: 3};
    rsp = frame_request(split, r, 0, 0);
    check(rsp.status == STATUS_LATE && rsp.symbols == 0, "start two intervals ahead is late");
    rsp = frame_request(split, r, 1, 0);
    check(rsp.status == STATUS_OK, "start in the next interval accepted");
    r.start_symbol = 5;
    rsp = frame_request(split, r, 2, 0);
    check(rsp.status == STATUS_OK, "next interval wraps to 0");
    rsp = frame_request(split, r, 1, 0);
    check(rsp.status == STATUS_LATE, "start in a past interval is late");

    // symbols 95-99, 0-9 and 10-14 fill 5 x 300 + 10 x 3 + 5 x 30
    r = '{port: 7, start_symbol: 95, symbol_count: 20, rate: 2, demand: 255, tag: 3};
    rsp = frame_request(split, r, 2, 0);
    check(rsp.status == 0 && rsp.symbols == 20 && rsp.pb_count == 0 && rsp.pad_bits == 1680
          && rsp.start_interval == 2 && rsp.interval_step == 64'h8020,
          "wrap over the half cycle and interval steps");

    // symbols 98, 99 and 0 fill 2000 + 2000 + 1500 and stop
    split.capacity = '{'{1000, 10, 1000, 0, 0, 0}, '{500, 20, 1000, 0, 0, 0}};
    r = '{port: 7, start_symbol: 98, symbol_count: 20, rate: 2, demand: 1, tag: 3};
    rsp = frame_request(split, r, 2, 0);
    check(rsp.status == 0 && rsp.symbols == 3 && rsp.pb_count == 1 && rsp.pad_bits == 820
          && rsp.interval_step == 64'h4, "early stop clears later interval steps");
  endtask

  // PBs over three interval runs, and tables whose last intervals hold no symbol
  //
  // Two intervals, symbols 0 | 1-2, 1,000 and 8,320 bits a symbol, 16/21:
  // symbols 1, 2, 0, 1 fill 8320, 16640, 17640, 25960. PB 3 runs from bit
  // 16,380 over intervals 1, 0 and 1, which meets two intervals, so the frame
  // keeps 4 PBs and a pad of 25960 - 21840 = 4120.
  //
  // Three intervals, symbols 0-2 | 3 | 4-8, 8,320, 400 and 8,320 bits: after
  // symbols 1 to 3 the fill is 17,040, so PB 3 holds 660 bits of intervals 0
  // and 1, and symbol 4 would give it interval 2. The frame ends at symbol 3
  // with K = 3 PBs, 3 symbols and a pad of 660. With 200 bits a symbol in
  // interval 2 and a count of 4, the fill of 17,240 gives only 3 PBs anyway,
  // so the pad of 860 runs over all 4 symbols.
  //
  // Interval 0 of 8,320 bits on stream 0 only: PB 0 ends at the end of its
  // stream 0, PB 1 then meets interval 0 through the empty stream 1, then
  // interval 1 (200 bits), and would meet interval 2 at symbol 2. The frame
  // keeps 1 PB over 2 symbols with a pad of 200.
  //
  // Six intervals, ends 3, 6, 8, 12, 15, 19 and L = 6: interval 1 reaches
  // symbol 5, so two intervals are in use and the interval after 1 is 0.
  task automatic check_interval_runs();
    port_table_t t;
    request_t r;
    response_t rsp;

    t.half_cycle = 3;
    t.interval_count = 2;
    t.interval_end = '{0, 2, 0, 0, 0, 0};
    t.capacity = '{'{500, 4160, 0, 0, 0, 0}, '{500, 4160, 0, 0, 0, 0}};
    r = '{port: 1, start_symbol: 1, symbol_count: 4, rate: 1, demand: 4, tag: 9};
    rsp = frame_request(t, r, 1, 0);
    check(used_intervals(t) == 2 && rsp.status == 0 && rsp.pb_count == 4 && rsp.symbols == 4
          && rsp.pad_bits == 4120 && rsp.interval_step == 64'hc && rsp.interval_count == 2,
          "pb over three runs of two intervals keeps the frame");

    t.half_cycle = 9;
    t.interval_count = 3;
    t.interval_end = '{2, 3, 8, 0, 0, 0};
    t.capacity = '{'{4160, 200, 4160, 0, 0, 0}, '{4160, 200, 4160, 0, 0, 0}};
    r = '{port: 1, start_symbol: 1, symbol_count: 6, rate: 1, demand: 4, tag: 9};
    rsp = frame_request(t, r, 0, 0);
    check(rsp.status == 0 && rsp.pb_count == 3 && rsp.symbols == 3 && rsp.pad_bits == 660
          && rsp.interval_step == 64'h4 && rsp.interval_count == 3,
          "pb that would meet a third interval ends the frame");

    t.capacity = '{'{4160, 200, 100, 0, 0, 0}, '{4160, 200, 100, 0, 0, 0}};
    r.symbol_count = 4;
    rsp = frame_request(t, r, 0, 0);
    check(rsp.status == 0 && rsp.pb_count == 3 && rsp.symbols == 4 && rsp.pad_bits == 860,
          "third interval met only by the pad");

    t.half_cycle = 5;
    t.interval_end = '{0, 1, 4, 0, 0, 0};
    t.capacity = '{'{8320, 100, 4160, 0, 0, 0}, '{0, 100, 4160, 0, 0, 0}};
    r = '{port: 1, start_symbol: 0, symbol_count: 4, rate: 0, demand: 3, tag: 9};
    rsp = frame_request(t, r, 0, 0);
    check(rsp.status == 0 && rsp.pb_count == 1 && rsp.symbols == 2 && rsp.pad_bits == 200,
          "pb after an empty stream 1 meets its symbol");

    t.half_cycle = 6;
    t.interval_count = 6;
    t.interval_end = '{3, 6, 8, 12, 15, 19};
    foreach (t.capacity[s, j])
      t.capacity[s][j] = 4160;
    r = '{port: 1, start_symbol: 4, symbol_count: 3, rate: 0, demand: 3, tag: 9};
    rsp = frame_request(t, r, 0, 0);
    check(used_intervals(t) == 2 && next_interval(1, used_intervals(t)) == 0 && rsp.status == 0
          && rsp.pb_count == 3 && rsp.symbols == 3 && rsp.pad_bits == 0 && rsp.start_interval == 1
          && rsp.interval_step == 64'h4 && rsp.interval_count == 2,
          "frame wraps from the last interval in use to interval 0");
    r.start_symbol = 0;
    rsp = frame_request(t, r, 1, 0);
    check(rsp.status == 0 && rsp.start_interval == 0, "interval 0 follows the last interval in use");
    rsp = frame_request(t, r, 5, 0);
    check(rsp.status == 0, "interval 0 follows an interval that holds no symbol");
    t.interval_end = '{3, 4, 8, 12, 15, 19};
    rsp = frame_request(t, r, 1, 0);
    check(used_intervals(t) == 3 && rsp.status == STATUS_LATE, "interval 2 reaching symbol 5 is in use");

    // pad only over symbols 4, 5 (interval 1) and 0 (interval 0)
    t.interval_end = '{3, 6, 8, 12, 15, 19};
    r = '{port: 1, start_symbol: 4, symbol_count: 3, rate: 0, demand: 3, tag: 9};
    rsp = frame_request(t, r, 0, 0);
    begin
      int totals[2][6];
      bit bits[$];
      int lengths[$];
      flit_t flits[$];
      bit truncated;
      totals = '{'{100, 50, 7, 7, 7, 7}, '{100, 50, 7, 7, 7, 7}};
      load_frame(rsp, 6, totals, bits, lengths, flits, truncated);
      check(shape(flits) == "50:0:11 50:1:11 50:0:11 50:1:11 64:0:10 36:0:01 64:1:10 36:1:01"
            && !truncated, {"frame loads symbol 0 from interval 0, got ", shape(flits)});
    end
  endtask

  task automatic check_fields();
    request_t r;
    response_t rsp;
    bit [63:0] data;

    r = '{port: 5, start_symbol: 'hab, symbol_count: 64, rate: 2, demand: 'hcd, tag: 'hef};
    check(pack_request(r) == {29'd0, 8'hef, 8'hcd, 2'd2, 6'd63, 8'hab, 3'd5}, "request packing");

    // every field has its top bit set
    data = {14'd0, 3'd4, 7'd64, 21'h1a2b3c, 8'ha5, 8'h9c, 3'd6};
    rsp = unpack_response(data);
    check(rsp.port == 6 && rsp.tag == 'h9c && rsp.pb_count == 'ha5 && rsp.pad_bits == 'h1a2b3c
          && rsp.symbols == 64 && rsp.status == 4 && pack_response(rsp) == data,
          "response fields");
  endtask

  task automatic check_tone_map();
    beat_t map[32];
    foreach (map[t])
      for (int i = 0; i < 32; i++)
        map[t][4 * i +: 4] = 4'd10;
    check(tone_map_total(map) == 10240, "tone map of tens");

    // carrier c holds c mod 16, so each run of 16 adds 0 + 1 + ... + 10 = 55
    foreach (map[t])
      for (int i = 0; i < 32; i++)
        map[t][4 * i +: 4] = 4'((32 * t + i) % 16);
    check(tone_map_total(map) == 64 * 55, "entries above 10 count 0");
  endtask

  // frame loading, worked by hand
  //
  // Two symbols, two intervals, starting in interval 1 and stepping to 0.
  // Stream-symbol totals: symbol 0 gives 100 and 30, symbol 1 gives 0 and 70,
  // so the frame holds bits 0-99, 100-129 and 130-199 in three stream-symbols.
  //
  // PBs of 90 and 50 bits end at 90 and 140, then pad runs to 200:
  //   0-89 pb 0 (64, 26), 90-99 pb 1 (10, symbol end), 100-129 (30, start and end),
  //   130-139 (10, start), 140-199 pad (60, end), so 6 flits.
  //
  // PBs of 150 and 80 bits overrun by 30:
  //   0-99 (64, 36), 100-129 (30), 130-149 (20), 150-199 pb 1 (50), so 5 flits, truncated.
  //
  // No PB: 0-99 (64, 36), 100-129 (30), 130-199 (64, 6), so 5 flits.
  task automatic check_load_frame();
    response_t frame;
    int totals[2][6];
    bit bits[$];
    int lengths[$];
    flit_t flits[$];
    bit truncated;
    bit data_ok;
    int position;

    frame.symbols = 2;
    frame.start_interval = 1;
    frame.interval_step = 64'h2;
    frame.pb_count = 2;
    frame.pad_bits = 0;
    totals = '{'{0, 100, 0, 0, 0, 0}, '{70, 30, 0, 0, 0, 0}};

    for (int k = 0; k < 140; k++)
      bits.push_back(1'((k * 7 + 3) % 5 != 0));
    lengths = '{90, 50};
    load_frame(frame, 2, totals, bits, lengths, flits, truncated);
    check(shape(flits) == "64:0:10 26:0:00 10:0:01 30:1:11 10:1:10 60:1:01" && !truncated,
          {"hand frame with two pbs and pad, got ", shape(flits)});

    data_ok = 1;
    position = 0;
    foreach (flits[i]) begin
      for (int k = 0; k < 64; k++) begin
        bit expected = k < flits[i].count && position + k < 140 ? bits[position + k] : 1'b0;
        if (flits[i].data[k] != expected)
          data_ok = 0;
      end
      position += flits[i].count;
    end
    check(data_ok, "hand frame flit data");

    bits = {};
    for (int k = 0; k < 230; k++)
      bits.push_back(1'(k % 3 == 0));
    lengths = '{150, 80};
    load_frame(frame, 2, totals, bits, lengths, flits, truncated);
    check(shape(flits) == "64:0:10 36:0:01 30:1:11 20:1:10 50:1:01" && truncated,
          {"hand frame truncated, got ", shape(flits)});

    bits = {};
    lengths = {};
    frame.pb_count = 0;
    load_frame(frame, 2, totals, bits, lengths, flits, truncated);
    data_ok = 1;
    foreach (flits[i])
      if (flits[i].data != 0)
        data_ok = 0;
    check(shape(flits) == "64:0:10 36:0:01 30:1:11 64:1:10 6:1:01" && data_ok && !truncated,
          {"hand frame of pad only, got ", shape(flits)});
  endtask

  initial begin
    check_pb();
    check_perm();
    check_zero_input();
    check_circulation();
    check_interleaver();
    check_capacity();
    check_interval_runs();
    check_fields();
    check_tone_map();
    check_load_frame();

    if (failures == 0 && checks > 0) begin
      $display("MODEL PASS %0d checks", checks);
      $finish;
    end
    else begin
      $display("MODEL FAIL %0d of %0d checks", failures, checks);
      $fatal(1, "model self-test failed");
    end
  end

endmodule
