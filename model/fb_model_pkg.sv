package fb_model_pkg;

  // verilator lint_off UNUSEDSIGNAL

  // sizes
  localparam int PB_BYTES = 520;
  localparam int PB_BITS = 4160;
  localparam int COUPLES = 2080;
  localparam int MOTHER_BITS = 8320;
  localparam int ROWS = 65;
  localparam int COLUMNS = 128;
  localparam int GROUPS = 16;
  localparam int DEMAND_LIMIT = (1 << 21) - 1;

  // code rates 1/2, 16/21, 16/18
  localparam int CODED_BITS[3] = '{8320, 5460, 4680};
  localparam bit [15:0] PARITY_KEEP[3] = '{16'hffff, 16'h1249, 16'h0201};

  localparam int PERM_Q[4] = '{0, 120, 1048, 512};

  // response status
  localparam int STATUS_OK = 0;
  localparam int STATUS_QUEUE_FULL = 1;
  localparam int STATUS_LATE = 2;
  localparam int STATUS_NO_TABLE = 3;
  localparam int STATUS_BAD_RATE = 4;

  typedef bit [127:0] beat_t;
  typedef bit [63:0] word_t;

  typedef struct {
    int half_cycle;
    int interval_count;
    int interval_end[6];
    int capacity[2][6];
  } port_table_t;

  typedef struct {
    int port;
    int start_symbol;
    int symbol_count;
    int rate;
    int demand;
    int tag;
  } request_t;

  typedef struct {
    int port;
    int tag;
    int pb_count;
    int pad_bits;
    int symbols;
    int status;
    int start_interval;
    bit [63:0] interval_step;
    int interval_count;
  } response_t;

  typedef struct {
    bit [63:0] data;
    int count;
    int stream;
    bit sym_start;
    bit sym_end;
  } flit_t;

  // crc-32

  function automatic bit [31:0] crc32_update(input bit [31:0] crc, input byte unsigned value);
    crc ^= {24'd0, value};
    for (int k = 0; k < 8; k++)
      crc = crc[0] ? (crc >> 1) ^ 32'hedb88320 : crc >> 1;
    return crc;
  endfunction

  function automatic bit [31:0] crc32(input byte unsigned data[$]);
    bit [31:0] crc = '1;
    foreach (data[i])
      crc = crc32_update(crc, data[i]);
    return ~crc;
  endfunction

  // pb assembly

  function automatic void pb_words(input beat_t beats[32], input bit [23:0] mac_header,
                                   input bit [7:0] sequence_number, output word_t words[65]);
    byte unsigned bytes[PB_BYTES];
    bit [31:0] crc = '1;

    bytes[0] = mac_header[7:0];
    bytes[1] = mac_header[15:8];
    bytes[2] = mac_header[23:16];
    bytes[3] = sequence_number;
    for (int b = 0; b < 32; b++)
      for (int i = 0; i < 16; i++)
        bytes[4 + 16 * b + i] = beats[b][8 * i +: 8];

    for (int n = 0; n < PB_BYTES - 4; n++)
      crc = crc32_update(crc, bytes[n]);
    crc = ~crc;
    for (int i = 0; i < 4; i++)
      bytes[PB_BYTES - 4 + i] = crc[8 * i +: 8];

    for (int w = 0; w < 65; w++)
      for (int i = 0; i < 8; i++)
        words[w][8 * i +: 8] = bytes[8 * w + i];
  endfunction

  // turbo encoder

  function automatic int perm(input int j);
    return (253 * j + PERM_Q[j % 4]) % COUPLES;
  endfunction

  // state bit 0 is s1, bit 1 is s2, bit 2 is s3
  function automatic bit [2:0] encoder_next(input bit [2:0] state, input bit a, input bit b);
    bit feedback = a ^ b ^ state[0] ^ state[2];
    return {state[1] ^ b, state[0] ^ b, feedback};
  endfunction

  function automatic bit encoder_parity(input bit [2:0] state, input bit a, input bit b);
    bit feedback = a ^ b ^ state[0] ^ state[2];
    return feedback ^ state[1] ^ state[2];
  endfunction

  // solves (I + G) x = S over the eight states
  function automatic bit [2:0] circulation_state(input bit [2:0] final_state);
    for (int x = 0; x < 8; x++)
      if ((3'(x) ^ encoder_next(3'(x), 0, 0)) == final_state)
        return 3'(x);
    return 0;
  endfunction

  function automatic void mother_codeword(input word_t words[65], output bit c[MOTHER_BITS]);
    bit parity[2][COUPLES];
    bit [2:0] state[2];

    for (int n = 0; n < PB_BITS; n++)
      c[n] = words[n / 64][n % 64];

    // zero start
    state[0] = 0;
    state[1] = 0;
    for (int k = 0; k < COUPLES; k++) begin
      int j = perm(k);
      parity[0][k] = encoder_parity(state[0], c[2 * k], c[2 * k + 1]);
      state[0] = encoder_next(state[0], c[2 * k], c[2 * k + 1]);
      parity[1][k] = encoder_parity(state[1], c[2 * j], c[2 * j + 1]);
      state[1] = encoder_next(state[1], c[2 * j], c[2 * j + 1]);
    end

    // circular correction
    for (int e = 0; e < 2; e++) begin
      bit [2:0] zero_state = circulation_state(state[e]);
      for (int k = 0; k < COUPLES; k++) begin
        parity[e][k] ^= zero_state[0] ^ zero_state[1];
        zero_state = encoder_next(zero_state, 0, 0);
      end
    end

    for (int m = 0; m < PB_BITS; m++)
      c[PB_BITS + m] = parity[m % 2][m / 2];
  endfunction

  // puncturing and channel interleaver

  function automatic bit kept(input int rate, input int n);
    return n < PB_BITS || PARITY_KEEP[rate][(n - PB_BITS) % 16];
  endfunction

  function automatic void readout_order(input int rate, output int order[$]);
    order.delete();
    if (rate < 0 || rate > 2) begin
      $error("fb_model_pkg: bad rate %0d", rate);
      return;
    end
    for (int g = 0; g < GROUPS; g++)
      for (int r = 0; r < ROWS; r++)
        for (int t = 0; t < 8; t++) begin
          int n = COLUMNS * r + 16 * t + g;
          if (kept(rate, n))
            order.push_back(n);
        end
  endfunction

  function automatic void encode_pb(input word_t words[65], input int rate, output bit coded[$]);
    bit c[MOTHER_BITS];

    coded.delete();
    if (rate < 0 || rate > 2) begin
      $error("fb_model_pkg: bad rate %0d", rate);
      return;
    end

    mother_codeword(words, c);
    for (int g = 0; g < GROUPS; g++) begin
      int rows = PARITY_KEEP[rate][g] ? ROWS : 33;
      for (int r = 0; r < rows; r++)
        for (int t = 0; t < 8; t++) begin
          int n = COLUMNS * r + 16 * t + g;
          if (kept(rate, n))
            coded.push_back(c[n]);
        end
    end
  endfunction

  // capacity unit

  function automatic int demand_bits(input int rate, input int demand);
    longint bits = longint'(demand) * CODED_BITS[rate];
    return bits > longint'(DEMAND_LIMIT) ? DEMAND_LIMIT : int'(bits);
  endfunction

  // an interval count outside 1 to 6 is read as the nearest legal value
  function automatic int legal_intervals(input int interval_count);
    int count = interval_count & 7;
    return count < 1 ? 1 : count > 6 ? 6 : count;
  endfunction

  function automatic int symbol_interval(input port_table_t table_, input int symbol);
    int count = legal_intervals(table_.interval_count);
    for (int j = 0; j < count; j++)
      if (symbol <= (table_.interval_end[j] & 255))
        return j;
    return count - 1;
  endfunction

  // intervals up to the first one that reaches symbol L-1; later ones hold no symbol
  function automatic int used_intervals(input port_table_t table_);
    int count = legal_intervals(table_.interval_count);
    int last = (table_.half_cycle & 255) - 1;
    for (int j = 0; j < count - 1; j++)
      if ((table_.interval_end[j] & 255) >= last)
        return j + 1;
    return count;
  endfunction

  function automatic int next_interval(input int interval, input int interval_count);
    return interval + 1 < legal_intervals(interval_count) ? interval + 1 : 0;
  endfunction

  function automatic bit [63:0] pack_request(input request_t r);
    bit [63:0] data = 0;
    data[2:0] = 3'(r.port);
    data[10:3] = 8'(r.start_symbol);
    data[16:11] = 6'(r.symbol_count - 1);
    data[18:17] = 2'(r.rate);
    data[26:19] = 8'(r.demand);
    data[34:27] = 8'(r.tag);
    return data;
  endfunction

  function automatic bit [63:0] pack_response(input response_t rsp);
    bit [63:0] data = 0;
    data[2:0] = 3'(rsp.port);
    data[10:3] = 8'(rsp.tag);
    data[18:11] = 8'(rsp.pb_count);
    data[39:19] = 21'(rsp.pad_bits);
    data[46:40] = 7'(rsp.symbols);
    data[49:47] = 3'(rsp.status);
    return data;
  endfunction

  function automatic response_t unpack_response(input bit [63:0] data);
    response_t rsp;
    rsp.port = int'(data[2:0]);
    rsp.tag = int'(data[10:3]);
    rsp.pb_count = int'(data[18:11]);
    rsp.pad_bits = int'(data[39:19]);
    rsp.symbols = int'(data[46:40]);
    rsp.status = int'(data[49:47]);
    rsp.start_interval = 0;
    rsp.interval_step = 0;
    rsp.interval_count = 0;
    return rsp;
  endfunction

  // the request is read through its packed form, as the block sees it
  function automatic response_t frame_request(input port_table_t table_, input request_t r,
                                              input int current_interval, input bit queue_full);
    response_t rsp;
    bit [63:0] data = pack_request(r);
    int start = int'(data[10:3]);
    int count = int'(data[16:11]) + 1;
    int rate = int'(data[18:17]);
    int demand = int'(data[26:19]);
    int half_cycle = table_.half_cycle & 255;
    int used = used_intervals(table_);
    int coded = CODED_BITS[rate == 3 ? 0 : rate];
    int first_interval;
    int previous;
    int target;
    int fill;
    int pb_index;
    int pb_fill;
    int met[$];
    bit cut;
    int cut_count;
    int cut_pad;
    int cut_symbols;

    rsp.port = int'(data[2:0]);
    rsp.tag = int'(data[34:27]);
    rsp.pb_count = 0;
    rsp.pad_bits = 0;
    rsp.symbols = 0;
    rsp.status = STATUS_OK;
    rsp.start_interval = 0;
    rsp.interval_step = 0;
    rsp.interval_count = 0;

    // admission
    if (rate == 3) begin
      rsp.status = STATUS_BAD_RATE;
      return rsp;
    end
    if (half_cycle == 0 || start >= half_cycle) begin
      rsp.status = STATUS_NO_TABLE;
      return rsp;
    end
    first_interval = symbol_interval(table_, start);
    if (first_interval != current_interval
        && first_interval != next_interval(current_interval, used)) begin
      rsp.status = STATUS_LATE;
      return rsp;
    end
    if (queue_full) begin
      rsp.status = STATUS_QUEUE_FULL;
      return rsp;
    end

    // symbol loop
    target = demand_bits(rate, demand);
    fill = 0;
    pb_index = 0;
    pb_fill = 0;
    cut = 0;
    previous = first_interval;
    rsp.start_interval = first_interval;
    rsp.interval_count = used;
    rsp.symbols = count;
    for (int i = 0; i < count; i++) begin
      int j = symbol_interval(table_, (start + i) % half_cycle);
      int tail = table_.capacity[1][j] & 'h7fff;
      int bits = (table_.capacity[0][j] & 'h7fff) + tail;
      if (j != previous)
        rsp.interval_step[i] = 1;
      previous = j;

      // intervals met by the pb being filled, the first pb to meet a third cuts the frame
      if (!(j inside {met})) begin
        if (met.size() == 2 && !cut) begin
          cut = 1;
          cut_count = pb_index;
          cut_pad = pb_fill;
          cut_symbols = i;
        end
        met.push_back(j);
      end
      pb_fill += bits;
      if (pb_fill >= coded) begin
        pb_index += pb_fill / coded;
        pb_fill %= coded;
        met.delete();
        if (pb_fill > 0 || tail == 0)
          met.push_back(j);
      end

      fill += bits;
      if (fill >= target) begin
        rsp.symbols = i + 1;
        break;
      end
    end

    rsp.pb_count = fill / coded < demand ? fill / coded : demand;
    rsp.pad_bits = fill - rsp.pb_count * coded;
    if (cut && cut_count < rsp.pb_count) begin
      rsp.pb_count = cut_count;
      rsp.pad_bits = cut_pad;
      rsp.symbols = cut_symbols;
      for (int i = cut_symbols; i < 64; i++)
        rsp.interval_step[i] = 0;
    end
    return rsp;
  endfunction

  // bit loader

  function automatic int tone_map_total(input beat_t beats[32]);
    int total = 0;
    for (int t = 0; t < 32; t++)
      for (int i = 0; i < 32; i++) begin
        int entry = int'(beats[t][4 * i +: 4]);
        if (entry <= 10)
          total += entry;
      end
    return total;
  endfunction

  function automatic void load_frame(input response_t frame, input int interval_count,
                                     input int totals[2][6], input bit bits[$],
                                     input int pb_lengths[$], output flit_t flits[$],
                                     output bit truncated);
    int coded_total = bits.size();
    int used = frame.interval_count > 0 ? frame.interval_count : interval_count;
    int interval = frame.start_interval;
    int position = 0;
    int pb_index = 0;
    int pb_end = 0;
    int length_sum = 0;

    flits.delete();
    truncated = 0;
    foreach (pb_lengths[k])
      length_sum += pb_lengths[k];
    if (length_sum != coded_total)
      $error("fb_model_pkg: pb lengths add to %0d, %0d bits given", length_sum, coded_total);
    if (pb_lengths.size() > 0)
      pb_end = pb_lengths[0];

    for (int i = 0; i < frame.symbols; i++) begin
      if (i > 0 && frame.interval_step[i])
        interval = next_interval(interval, used);

      for (int stream = 0; stream < 2; stream++) begin
        int room = (interval >= 0 && interval < 6) ? totals[stream][interval] : 0;
        bit first = 1;

        while (room > 0) begin
          flit_t flit;
          int length = room < 64 ? room : 64;

          // cut at the pb end
          while (position >= pb_end && pb_index < pb_lengths.size() - 1) begin
            pb_index++;
            pb_end += pb_lengths[pb_index];
          end
          if (position < coded_total && pb_end - position < length)
            length = pb_end - position;

          flit.data = 0;
          for (int k = 0; k < length; k++)
            if (position + k < coded_total)
              flit.data[k] = bits[position + k];
          flit.count = length;
          flit.stream = stream;
          flit.sym_start = first;
          room -= length;
          position += length;
          flit.sym_end = room == 0;
          first = 0;
          flits.push_back(flit);
        end
      end
    end

    truncated = position < coded_total;
  endfunction

  // verilator lint_on UNUSEDSIGNAL

endpackage
