module capacity_unit
  import frame_builder_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  input  logic                                    req_valid,
  output logic                                    req_ready,
  // verilator lint_off UNUSEDSIGNAL
  // bits [63:35] of a request are ignored
  input  logic [63:0]                             req_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic                                    rsp_valid,
  input  logic                                    rsp_ready,
  output logic [63:0]                             rsp_data,

  input  logic [23:0]                             ivl_current,
  input  logic [PORTS-1:0]                        desc_full,
  output logic                                    desc_valid,
  output logic [2:0]                              desc_port,
  output logic [1:0]                              desc_rate,
  output logic [7:0]                              desc_pb_count,
  output logic [6:0]                              desc_sym_count,
  output logic [2:0]                              desc_start_interval,
  output logic [2:0]                              desc_interval_count,
  output logic [63:0]                             desc_interval_step,

  input  logic [3:0]                              cap_query_stream,
  input  logic [2:0]                              cap_query_interval,
  output logic [14:0]                             cap_query_bits,

  input  logic                                    cfg_commit_valid,
  input  logic [2:0]                              cfg_commit_port,
  output logic                                    cfg_commit_done,
  input  logic [7:0]                              cfg_half_cycle,
  input  logic [2:0]                              cfg_interval_count,
  input  logic [INTERVALS-1:0][7:0]               cfg_interval_end,
  input  logic [STREAMS-1:0][INTERVALS-1:0][14:0] cfg_capacity,

  output logic                                    event_req_rejected
);

  // request timeline, counted in edges after the accepting edge
  localparam logic [6:0] STEP_SELECT = 7'd0;
  localparam logic [6:0] STEP_CHECK = 7'd1;
  localparam logic [6:0] STEP_LAST_LOOP = 7'd65;
  localparam logic [6:0] STEP_RESPOND = 7'd68;

  localparam logic [20:0] DEMAND_LIMIT = 21'h1FFFFF;

  // coded PB length and its multiples for the rate of the request
  function automatic logic [16:0] coded_multiple(input logic [1:0] rate, input int factor);
    case (rate)
      RATE_1_2: coded_multiple = 17'(factor * CODED_BITS_1_2);
      RATE_16_21: coded_multiple = 17'(factor * CODED_BITS_16_21);
      default: coded_multiple = 17'(factor * CODED_BITS_16_18);
    endcase
  endfunction

  // intervals 6 and 7 do not exist and read as interval 5
  function automatic logic [15:0] pick_interval(input logic [INTERVALS-1:0][15:0] row,
                                                input logic [2:0] index);
    case (index)
      3'd0: pick_interval = row[0];
      3'd1: pick_interval = row[1];
      3'd2: pick_interval = row[2];
      3'd3: pick_interval = row[3];
      3'd4: pick_interval = row[4];
      default: pick_interval = row[5];
    endcase
  endfunction

  // active tables
  logic [PORTS-1:0]                        table_load;
  logic [7:0]                              table_half_cycle [PORTS];
  logic [2:0]                              table_interval_count [PORTS];
  logic [INTERVALS-1:0][7:0]               table_interval_end [PORTS];
  logic [STREAMS-1:0][INTERVALS-1:0][14:0] table_capacity [PORTS];

  for (genvar port = 0; port < PORTS; port++) begin : g_table
    capacity_table u_table (
      .clk                (clk),
      .rst_n              (rst_n),
      .scan_en            (scan_en),
      .load               (table_load[port]),
      .cfg_half_cycle     (cfg_half_cycle),
      .cfg_interval_count (cfg_interval_count),
      .cfg_interval_end   (cfg_interval_end),
      .cfg_capacity       (cfg_capacity),
      .half_cycle         (table_half_cycle[port]),
      .interval_count     (table_interval_count[port]),
      .interval_end       (table_interval_end[port]),
      .capacity           (table_capacity[port])
    );
  end

  // handshakes
  logic       ready;
  logic       busy;
  logic       accept;
  logic       response_taken;
  logic       busy_next;
  logic       commit_pending;
  logic       commit_pending_next;
  logic       commit_copy;
  logic [2:0] commit_port;
  logic [6:0] step;

  assign req_ready = ready & rst_n;
  assign accept = req_valid & req_ready;
  assign response_taken = rsp_valid & rsp_ready;
  assign busy_next = accept | (busy & ~response_taken);
  assign commit_pending_next = cfg_commit_valid | (commit_pending & busy);
  assign commit_copy = commit_pending & ~busy;

  always_comb begin
    table_load = '0;
    table_load[commit_port] = commit_copy;
  end

  // A pending commit holds off new requests, so the copy never meets a loop.
  // Ready is set in reset and masked by rst_n, so the first cycle after reset
  // can take a request.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b1;
      busy <= 1'b0;
      step <= '0;
      commit_pending <= 1'b0;
      commit_port <= '0;
      cfg_commit_done <= 1'b0;
    end else begin
      ready <= ~busy_next & ~commit_pending_next;
      busy <= busy_next;
      if (accept) begin
        step <= '0;
      end else if (busy & ~rsp_valid) begin
        step <= step + 7'd1;
      end
      commit_pending <= commit_pending_next;
      if (cfg_commit_valid) begin
        commit_port <= cfg_commit_port;
      end
      cfg_commit_done <= commit_copy;
    end
  end

  // request capture
  logic [2:0] request_port;
  logic [1:0] request_rate;
  logic [7:0] request_tag;
  logic [5:0] request_last;
  logic [7:0] request_demand;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_port <= '0;
      request_rate <= '0;
      request_tag <= '0;
    end else if (accept) begin
      request_port <= req_data[2:0];
      request_rate <= req_data[18:17];
      request_tag <= req_data[34:27];
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      request_last <= req_data[16:11];
      request_demand <= req_data[26:19];
    end
  end

  // table of the request's port
  logic [7:0]                              half_cycle;
  logic [2:0]                              interval_count;
  logic [INTERVALS-1:0][7:0]               interval_end;
  logic [STREAMS-1:0][INTERVALS-1:0][14:0] port_capacity;

  assign half_cycle = table_half_cycle[request_port];
  assign interval_count = table_interval_count[request_port];
  assign interval_end = table_interval_end[request_port];
  assign port_capacity = table_capacity[request_port];

  // symbol index, wrapping at the half cycle
  logic [7:0] symbol;
  logic       symbol_wrap;

  assign symbol_wrap = ({1'b0, symbol} + 9'd1) == {1'b0, half_cycle};

  always_ff @(posedge clk) begin
    if (accept) begin
      symbol <= req_data[10:3];
    end else if (busy) begin
      symbol <= symbol_wrap ? 8'd0 : symbol + 8'd1;
    end
  end

  // interval of the symbol
  logic [2:0] symbol_interval;
  logic [2:0] interval;

  always_comb begin
    symbol_interval = interval_count - 3'd1;
    for (int j = INTERVALS - 2; j >= 0; j--) begin
      if (j + 1 < int'(interval_count) && symbol <= interval_end[j]) begin
        symbol_interval = 3'(j);
      end
    end
  end

  always_ff @(posedge clk) begin
    interval <= symbol_interval;
  end

  // both streams of each interval, summed once per request
  logic [INTERVALS-1:0][15:0] interval_bits;
  logic [INTERVALS-1:0]       interval_tail_empty;

  always_ff @(posedge clk) begin
    if (busy && step == STEP_SELECT) begin
      for (int j = 0; j < INTERVALS; j++) begin
        interval_bits[j] <= {1'b0, port_capacity[0][j]} + {1'b0, port_capacity[1][j]};
        interval_tail_empty[j] <= port_capacity[1][j] == 15'd0;
      end
    end
  end

  // intervals in use, up to the first one that reaches the last symbol
  logic [2:0] used_count_next;
  logic [2:0] used_count;

  always_comb begin
    used_count_next = interval_count;
    for (int j = INTERVALS - 2; j >= 0; j--) begin
      if (j + 1 < int'(interval_count) && {1'b0, interval_end[j]} + 9'd1 >= {1'b0, half_cycle}) begin
        used_count_next = 3'(j + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (busy && step == STEP_SELECT) begin
      used_count <= used_count_next;
    end
  end

  // capacity of the symbol
  logic [15:0] symbol_bits;
  logic [2:0]  symbol_bits_interval;
  logic        symbol_tail_empty;

  always_ff @(posedge clk) begin
    symbol_bits <= pick_interval(interval_bits, interval);
    symbol_bits_interval <= interval;
    symbol_tail_empty <= interval_tail_empty[(interval > 3'd5) ? 3'd5 : interval];
  end

  // demand in bits
  logic [21:0] demand_product;
  logic [20:0] demand_bits;

  always_ff @(posedge clk) begin
    case (request_rate)
      RATE_1_2: demand_product <= 22'(request_demand) * 22'(CODED_BITS_1_2);
      RATE_16_21: demand_product <= 22'(request_demand) * 22'(CODED_BITS_16_21);
      default: demand_product <= 22'(request_demand) * 22'(CODED_BITS_16_18);
    endcase
  end

  assign demand_bits = demand_product[21] ? DEMAND_LIMIT : demand_product[20:0];

  // checks
  logic       no_table;
  logic [2:0] current_interval;
  logic [2:0] next_interval;
  logic       late;
  logic [2:0] status;
  logic [2:0] start_interval;
  logic [2:0] frame_interval_count;

  assign current_interval = ivl_current[3 * request_port +: 3];
  assign next_interval = ({1'b0, current_interval} + 4'd1 >= {1'b0, used_count}) ? 3'd0 : current_interval + 3'd1;
  assign late = (interval != current_interval) && (interval != next_interval);

  always_ff @(posedge clk) begin
    if (busy && step == STEP_SELECT) begin
      no_table <= (half_cycle == 8'd0) || (symbol >= half_cycle) ||
                  (interval_count == 3'd0) || (interval_count > 3'(INTERVALS));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= STATUS_OK;
      start_interval <= '0;
      frame_interval_count <= '0;
    end else if (step == STEP_CHECK) begin
      if (request_rate == 2'd3) begin
        status <= STATUS_BAD_RATE;
      end else if (no_table) begin
        status <= STATUS_NO_TABLE;
      end else if (late) begin
        status <= STATUS_LATE;
      end else if (desc_full[request_port]) begin
        status <= STATUS_QUEUE_FULL;
      end else begin
        status <= STATUS_OK;
      end
      start_interval <= interval;
      frame_interval_count <= used_count;
    end
  end

  // loop, one symbol a cycle
  // need counts the bits still missing, less one, so the stop test is a sign bit
  logic [21:0] need;
  logic [21:0] need_next;
  logic        running;
  logic [5:0]  loop_left;
  logic [6:0]  symbol_count;
  logic [2:0]  last_interval;
  logic        interval_change;

  assign need_next = need - {6'd0, symbol_bits};
  assign interval_change = running && (symbol_count != 7'd0) && (symbol_bits_interval != last_interval);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (step == STEP_CHECK) begin
      running <= 1'b1;
    end else if (running) begin
      running <= ~need_next[21] && (loop_left != 6'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (step == STEP_CHECK) begin
      need <= {1'b0, demand_bits} - 22'd1;
      loop_left <= request_last;
      symbol_count <= '0;
    end else if (running) begin
      need <= need_next;
      loop_left <= loop_left - 6'd1;
      symbol_count <= symbol_count + 7'd1;
      last_interval <= symbol_bits_interval;
    end
  end

  // exactly 64 shifts put the change flag of symbol i at bit i
  always_ff @(posedge clk) begin
    if (busy && step <= STEP_LAST_LOOP) begin
      desc_interval_step <= {interval_change, desc_interval_step[63:1]};
    end
  end

  // PB count and remainder, two stages of radix-4 division and an accumulator
  logic        take_divide;
  logic        take_sum;
  logic [1:0]  quotient_high;
  logic [15:0] rest_high;
  logic [2:0]  divide_interval;
  logic        divide_tail_empty;
  logic [3:0]  symbol_quotient;
  logic [13:0] symbol_rest;
  logic [2:0]  sum_interval;
  logic        sum_tail_empty;

  // verilator lint_off UNUSEDSIGNAL
  // only the sign and the low bits of a difference are used
  logic [17:0] minus_4;
  logic [17:0] minus_8;
  logic [17:0] minus_12;
  logic [16:0] minus_1;
  logic [16:0] minus_2;
  logic [16:0] minus_3;
  // verilator lint_on UNUSEDSIGNAL

  assign minus_4 = {2'd0, symbol_bits} - {1'b0, coded_multiple(request_rate, 4)};
  assign minus_8 = {2'd0, symbol_bits} - {1'b0, coded_multiple(request_rate, 8)};
  assign minus_12 = {2'd0, symbol_bits} - {1'b0, coded_multiple(request_rate, 12)};
  assign minus_1 = {1'b0, rest_high} - coded_multiple(request_rate, 1);
  assign minus_2 = {1'b0, rest_high} - coded_multiple(request_rate, 2);
  assign minus_3 = {1'b0, rest_high} - coded_multiple(request_rate, 3);

  always_ff @(posedge clk) begin
    if (!minus_12[17]) begin
      quotient_high <= 2'd3;
      rest_high <= minus_12[15:0];
    end else if (!minus_8[17]) begin
      quotient_high <= 2'd2;
      rest_high <= minus_8[15:0];
    end else if (!minus_4[17]) begin
      quotient_high <= 2'd1;
      rest_high <= minus_4[15:0];
    end else begin
      quotient_high <= 2'd0;
      rest_high <= symbol_bits;
    end
    divide_interval <= symbol_bits_interval;
    divide_tail_empty <= symbol_tail_empty;
  end

  always_ff @(posedge clk) begin
    if (!minus_3[16]) begin
      symbol_quotient <= {quotient_high, 2'd3};
      symbol_rest <= minus_3[13:0];
    end else if (!minus_2[16]) begin
      symbol_quotient <= {quotient_high, 2'd2};
      symbol_rest <= minus_2[13:0];
    end else if (!minus_1[16]) begin
      symbol_quotient <= {quotient_high, 2'd1};
      symbol_rest <= minus_1[13:0];
    end else begin
      symbol_quotient <= {quotient_high, 2'd0};
      symbol_rest <= rest_high[13:0];
    end
    sum_interval <= divide_interval;
    sum_tail_empty <= divide_tail_empty;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_divide <= 1'b0;
      take_sum <= 1'b0;
    end else begin
      take_divide <= running;
      take_sum <= take_divide;
    end
  end

  logic [8:0]  quotient;
  logic [13:0] remainder;
  logic [13:0] coded_bits;
  logic [13:0] remainder_sum;
  logic [14:0] remainder_over;

  assign coded_bits = 14'(coded_multiple(request_rate, 1));
  assign remainder_sum = remainder + symbol_rest;
  assign remainder_over = {1'b0, remainder} + {1'b0, symbol_rest} - {1'b0, coded_bits};

  always_ff @(posedge clk) begin
    if (accept) begin
      quotient <= '0;
      remainder <= '0;
    end else if (take_sum) begin
      if (!remainder_over[14]) begin
        quotient <= quotient + 9'(symbol_quotient) + 9'd1;
        remainder <= remainder_over[13:0];
      end else begin
        quotient <= quotient + 9'(symbol_quotient);
        remainder <= remainder_sum;
      end
    end
  end

  // intervals met by the PB being filled
  // A PB that begins exactly at a symbol end meets nothing of that symbol,
  // unless its stream 1 is empty, since the loader still looks that
  // stream-symbol up. The remainder is known a cycle late, so met_pending
  // holds the choice until then.
  logic [1:0] met_count;
  logic [2:0] met_first;
  logic [2:0] met_second;
  logic       met_pending;
  logic [1:0] met_base;
  logic       met_hit;
  logic       met_third;
  logic       pb_ends;
  logic [6:0] sum_index;

  // first PB that would meet a third interval
  logic       cut_valid;
  logic [7:0] cut_count;
  logic [13:0] cut_pad;
  logic [6:0] cut_symbols;

  assign met_base = (met_pending && remainder == 14'd0) ? 2'd0 : met_count;
  assign met_hit = (met_base != 2'd0 && met_first == sum_interval)
                || (met_base == 2'd2 && met_second == sum_interval);
  assign met_third = met_base == 2'd2 && !met_hit;
  assign pb_ends = symbol_quotient != 4'd0 || !remainder_over[14];

  always_ff @(posedge clk) begin
    if (accept) begin
      met_count <= '0;
      met_pending <= 1'b0;
      sum_index <= '0;
      cut_valid <= 1'b0;
    end else if (take_sum) begin
      sum_index <= sum_index + 7'd1;
      if (met_third && !cut_valid) begin
        cut_valid <= 1'b1;
        cut_count <= quotient[7:0];
        cut_pad <= remainder;
        cut_symbols <= sum_index;
      end

      if (pb_ends) begin
        met_count <= 2'd1;
        met_first <= sum_interval;
        met_pending <= !sum_tail_empty;
      end else begin
        met_pending <= 1'b0;
        if (met_base == 2'd0) begin
          met_count <= 2'd1;
          met_first <= sum_interval;
        end else if (met_base == 2'd1 && !met_hit) begin
          met_count <= 2'd2;
          met_second <= sum_interval;
        end else begin
          met_count <= met_base;
        end
      end
    end
  end

  // fill beyond the demand, needed only below 2^16, so 21 bits wrap safely
  logic [20:0] excess;

  always_ff @(posedge clk) begin
    excess <= demand_bits - 21'd1 - need[20:0] - demand_product[20:0];
  end

  // response and descriptor
  logic       enough;
  logic       cut_taken;
  logic [7:0] result_count;
  logic [20:0] result_pad;
  logic [6:0] result_symbols;

  assign enough = quotient >= {1'b0, request_demand};
  assign cut_taken = cut_valid && {1'b0, cut_count} < quotient;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      desc_valid <= 1'b0;
      event_req_rejected <= 1'b0;
      result_count <= '0;
      result_pad <= '0;
      result_symbols <= '0;
    end else begin
      desc_valid <= 1'b0;
      event_req_rejected <= 1'b0;
      if (step == STEP_RESPOND) begin
        rsp_valid <= 1'b1;
        desc_valid <= status == STATUS_OK;
        event_req_rejected <= status != STATUS_OK;
        if (status == STATUS_OK) begin
          if (cut_taken) begin
            result_count <= cut_count;
            result_pad <= {7'd0, cut_pad};
            result_symbols <= cut_symbols;
          end else begin
            result_count <= enough ? request_demand : quotient[7:0];
            result_pad <= enough ? excess[20:0] : {7'd0, remainder};
            result_symbols <= symbol_count;
          end
        end else begin
          result_count <= '0;
          result_pad <= '0;
          result_symbols <= '0;
        end
      end else if (response_taken) begin
        rsp_valid <= 1'b0;
      end
    end
  end

  assign rsp_data = {14'd0, status, result_symbols, result_pad, result_count, request_tag, request_port};

  assign desc_port = request_port;
  assign desc_rate = request_rate;
  assign desc_pb_count = result_count;
  assign desc_sym_count = result_symbols;
  assign desc_start_interval = start_interval;
  assign desc_interval_count = frame_interval_count;

  // capacity query, registered in and out
  logic [3:0]                 query_stream;
  logic [2:0]                 query_interval;
  logic [INTERVALS-1:0][14:0] query_row;
  logic [14:0]                query_bits;

  assign query_row = table_capacity[query_stream[3:1]][query_stream[0]];

  always_comb begin
    case (query_interval)
      3'd0: query_bits = query_row[0];
      3'd1: query_bits = query_row[1];
      3'd2: query_bits = query_row[2];
      3'd3: query_bits = query_row[3];
      3'd4: query_bits = query_row[4];
      default: query_bits = query_row[5];
    endcase
  end

  always_ff @(posedge clk) begin
    query_stream <= cap_query_stream;
    query_interval <= cap_query_interval;
    cap_query_bits <= query_bits;
  end

endmodule
