`timescale 1ns / 1ps

module capacity_unit_tb;

  import frame_builder_pkg::*;

  localparam int LATENCY = 69;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #0.5 clk = ~clk;

  logic                                    req_valid = 1'b0;
  logic                                    req_ready;
  logic [63:0]                             req_data = '0;
  logic                                    rsp_valid;
  logic                                    rsp_ready = 1'b0;
  logic [63:0]                             rsp_data;
  logic [23:0]                             ivl_current = '0;
  logic [PORTS-1:0]                        desc_full = '0;
  logic                                    desc_valid;
  logic [2:0]                              desc_port;
  logic [1:0]                              desc_rate;
  logic [7:0]                              desc_pb_count;
  logic [6:0]                              desc_sym_count;
  logic [2:0]                              desc_start_interval;
  logic [2:0]                              desc_interval_count;
  logic [63:0]                             desc_interval_step;
  logic [3:0]                              cap_query_stream = '0;
  logic [2:0]                              cap_query_interval = '0;
  logic [14:0]                             cap_query_bits;
  logic                                    cfg_commit_valid = 1'b0;
  logic [2:0]                              cfg_commit_port = '0;
  logic                                    cfg_commit_done;
  logic [7:0]                              cfg_half_cycle = '0;
  logic [2:0]                              cfg_interval_count = '0;
  logic [INTERVALS-1:0][7:0]               cfg_interval_end = '0;
  logic [STREAMS-1:0][INTERVALS-1:0][14:0] cfg_capacity = '0;
  logic                                    event_req_rejected;

  capacity_unit dut (.*);

  // active tables as the testbench expects them
  int model_half_cycle [PORTS];
  int model_interval_count [PORTS];
  int model_interval_end [PORTS][INTERVALS];
  int model_capacity [PORTS][STREAMS][INTERVALS];

  int errors = 0;
  int responses = 0;
  int accepted_count = 0;
  int rejected_count [5];
  int edge_number = 0;
  int seed = 1;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR at edge %0d: %s", edge_number, message);
  endtask

  function automatic int random_range(input int low, input int high);
    return low + int'({$random(seed)} % (high - low + 1));
  endfunction

  function automatic int coded_length(input int rate);
    if (rate == 0) return 8320;
    if (rate == 1) return 5460;
    return 4680;
  endfunction

  function automatic int interval_of(input int port, input int symbol);
    int n = model_interval_count[port];
    for (int j = 0; j < n; j++) begin
      if (symbol <= model_interval_end[port][j]) return j;
    end
    return n - 1;
  endfunction

  // expected outcome of one request
  typedef struct packed {
    logic [31:0] status;
    logic [31:0] port;
    logic [31:0] tag;
    logic [31:0] rate;
    logic [31:0] pb_count;
    logic [31:0] pad;
    logic [31:0] symbols;
    logic [31:0] start_interval;
    logic [31:0] interval_count;
    logic [63:0] steps;
  } outcome_t;

  function automatic outcome_t predict(input int port, input int start, input int count,
                                       input int rate, input int demand, input int tag);
    outcome_t result;
    int length;
    int n;
    int demand_bits;
    int fill;
    int symbols;
    int previous;
    int current;
    int next;
    int first;
    logic [63:0] steps;
    result.port = port;
    result.tag = tag;
    result.rate = rate;
    result.pb_count = 0;
    result.pad = 0;
    result.symbols = 0;
    result.steps = '0;
    result.start_interval = 0;
    length = model_half_cycle[port];
    n = model_interval_count[port];
    result.interval_count = n;
    if (rate == 3) begin
      result.status = 4;
      return result;
    end
    if (length == 0 || start >= length || n < 1 || n > 6) begin
      result.status = 3;
      return result;
    end
    first = interval_of(port, start);
    result.start_interval = first;
    current = int'(ivl_current[3 * port +: 3]);
    next = (current == n - 1) ? 0 : (current + 1) % 8;
    if (first != current && first != next) begin
      result.status = 2;
      return result;
    end
    if (desc_full[port]) begin
      result.status = 1;
      return result;
    end
    result.status = 0;
    demand_bits = demand * coded_length(rate);
    if (demand_bits > 2097151) demand_bits = 2097151;
    fill = 0;
    symbols = 0;
    previous = first;
    steps = '0;
    for (int i = 0; i < count && (i == 0 || fill < demand_bits); i++) begin
      current = interval_of(port, (start + i) % length);
      fill += model_capacity[port][0][current] + model_capacity[port][1][current];
      symbols = i + 1;
      if (i > 0 && current != previous) steps[i] = 1'b1;
      previous = current;
    end
    result.symbols = symbols;
    result.steps = steps;
    result.pb_count = fill / coded_length(rate);
    if (result.pb_count > demand) result.pb_count = demand;
    result.pad = fill - result.pb_count * coded_length(rate);
    return result;
  endfunction

  // monitor, sampling the values from before each edge
  outcome_t expected;
  int       accept_edge = -1000;
  logic     in_unit = 1'b0;
  logic     rsp_valid_before = 1'b0;
  logic [63:0] rsp_data_before = '0;
  int       taken_edge = -1000;
  logic     commit_open = 1'b0;
  logic     commit_waiting = 1'b0;
  int       commit_port_model = 0;
  int       done_edge = -1000;
  int       query_expected = 0;
  logic     query_armed = 1'b0;
  logic [3:0] query_stream_saved = '0;
  logic [2:0] query_interval_saved = '0;
  int       latency_max = 0;
  int       latency_min = 1000;

  function automatic int query_model(input logic [3:0] stream, input logic [2:0] interval);
    int j = (interval > 5) ? 5 : int'(interval);
    return model_capacity[stream[3:1]][stream[0]][j];
  endfunction

  always @(posedge clk) begin
    edge_number++;

    if (!rst_n) begin
      if (edge_number > 1 && (rsp_valid || desc_valid || req_ready || cfg_commit_done))
        fail("outputs active in reset");
      in_unit = 1'b0;
      commit_open = 1'b0;
      rsp_valid_before = 1'b0;
      query_armed = 1'b0;
    end else begin
      // copy seen from the edge before
      if (cfg_commit_done) begin
        if (!commit_open) fail("commit done without a commit");
        if (in_unit) fail("commit copied while a request was in the unit");
        for (int j = 0; j < INTERVALS; j++) begin
          model_interval_end[commit_port_model][j] = cfg_interval_end[j];
          model_capacity[commit_port_model][0][j] = cfg_capacity[0][j];
          model_capacity[commit_port_model][1][j] = cfg_capacity[1][j];
        end
        model_half_cycle[commit_port_model] = cfg_half_cycle;
        model_interval_count[commit_port_model] = cfg_interval_count;
        commit_open = 1'b0;
        done_edge = edge_number;
      end
      commit_waiting = commit_open;
      if (cfg_commit_valid) begin
        commit_open = 1'b1;
        commit_port_model = cfg_commit_port;
      end

      // capacity query, two edges from input to output
      if (query_armed && cap_query_bits !== 15'(query_expected))
        fail($sformatf("query %0d/%0d gave %0d, expected %0d", query_stream_saved, query_interval_saved,
                       cap_query_bits, query_expected));
      query_expected = query_model(query_stream_saved, query_interval_saved);
      query_stream_saved = cap_query_stream;
      query_interval_saved = cap_query_interval;
      query_armed = 1'b1;

      // response
      if (rsp_valid && !rsp_valid_before) begin
        int latency;
        latency = edge_number - 1 - accept_edge;
        if (latency > latency_max) latency_max = latency;
        if (latency < latency_min) latency_min = latency;
        if (!in_unit) fail("response without a request");
        if (latency != LATENCY) fail($sformatf("latency %0d", latency));
        responses++;
        if (rsp_data[2:0] !== 3'(expected.port)) fail("response port");
        if (rsp_data[10:3] !== 8'(expected.tag)) fail("response tag");
        if (rsp_data[49:47] !== 3'(expected.status))
          fail($sformatf("status %0d, expected %0d", rsp_data[49:47], expected.status));
        if (rsp_data[18:11] !== 8'(expected.pb_count))
          fail($sformatf("PB count %0d, expected %0d", rsp_data[18:11], expected.pb_count));
        if (rsp_data[39:19] !== 21'(expected.pad))
          fail($sformatf("pad %0d, expected %0d", rsp_data[39:19], expected.pad));
        if (rsp_data[46:40] !== 7'(expected.symbols))
          fail($sformatf("symbols %0d, expected %0d", rsp_data[46:40], expected.symbols));
        if (rsp_data[63:50] !== '0) fail("response upper bits");
        if (event_req_rejected !== (expected.status != 0)) fail("rejection event");
        if (expected.status == 0) begin
          accepted_count++;
          if (desc_valid !== 1'b1) fail("no descriptor with the response");
          if (desc_port !== 3'(expected.port) || desc_rate !== 2'(expected.rate)) fail("descriptor port or rate");
          if (desc_pb_count !== 8'(expected.pb_count)) fail("descriptor PB count");
          if (desc_sym_count !== 7'(expected.symbols)) fail("descriptor symbols");
          if (desc_start_interval !== 3'(expected.start_interval)) fail("descriptor start interval");
          if (desc_interval_count !== 3'(expected.interval_count)) fail("descriptor interval count");
          if (desc_interval_step !== expected.steps)
            fail($sformatf("interval steps %h, expected %h", desc_interval_step, expected.steps));
        end else begin
          rejected_count[expected.status]++;
          if (desc_valid !== 1'b0) fail("descriptor for a rejected request");
        end
      end else begin
        if (desc_valid !== 1'b0) fail("descriptor without a response");
        if (event_req_rejected !== 1'b0) fail("rejection event without a response");
      end
      if (rsp_valid_before && rsp_valid && rsp_data !== rsp_data_before) fail("response changed while held");

      // ready only while the unit is empty and no commit waits
      if (in_unit && req_ready) fail("ready while a request is in the unit");
      if (!in_unit && !commit_open && !cfg_commit_valid && edge_number > taken_edge &&
          edge_number > done_edge && !req_ready)
        fail("not ready while empty");

      if (rsp_valid && rsp_ready) begin
        in_unit = 1'b0;
        taken_edge = edge_number;
      end
      if (req_valid && req_ready) begin
        int port;
        port = int'(req_data[2:0]);
        if (in_unit) fail("request accepted while busy");
        if (commit_waiting) fail("request accepted while a commit waits");
        in_unit = 1'b1;
        accept_edge = edge_number;
        expected = predict(port, int'(req_data[10:3]), int'(req_data[16:11]) + 1, int'(req_data[18:17]),
                           int'(req_data[26:19]), int'(req_data[34:27]));
      end
      rsp_valid_before = rsp_valid;
      rsp_data_before = rsp_data;
    end
  end

  // random queries and response backpressure
  int ready_percent = 100;
  int release_edge = 0;

  always @(negedge clk) begin
    cap_query_stream <= 4'($random(seed));
    cap_query_interval <= 3'(random_range(0, 7));
    rsp_ready <= (random_range(1, 100) <= ready_percent);
  end

  // stimulus
  task automatic wait_edges(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic request(input int port, input int start, input int count, input int rate,
                         input int demand, input int tag);
    @(negedge clk);
    request_now(port, start, count, rate, demand, tag);
  endtask

  task automatic request_now(input int port, input int start, input int count, input int rate,
                             input int demand, input int tag);
    req_data = '0;
    req_data[2:0] = 3'(port);
    req_data[10:3] = 8'(start);
    req_data[16:11] = 6'(count - 1);
    req_data[18:17] = 2'(rate);
    req_data[26:19] = 8'(demand);
    req_data[34:27] = 8'(tag);
    req_data[63:35] = 29'($random(seed));
    req_valid = 1'b1;
    do @(posedge clk); while (!req_ready);
    @(negedge clk);
    req_valid = 1'b0;
    req_data = {64{1'b1}};
  endtask

  task automatic wait_response();
    while (in_unit) @(negedge clk);
  endtask

  task automatic commit(input int port);
    @(negedge clk);
    cfg_commit_port = 3'(port);
    cfg_commit_valid = 1'b1;
    @(negedge clk);
    cfg_commit_valid = 1'b0;
    cfg_commit_port = 3'($random(seed));
    while (commit_open) @(negedge clk);
  endtask

  task automatic set_shadow(input int length, input int n, input int bits0, input int bits1);
    cfg_half_cycle = 8'(length);
    cfg_interval_count = 3'(n);
    for (int j = 0; j < INTERVALS; j++) begin
      cfg_interval_end[j] = 8'(length - 1);
      cfg_capacity[0][j] = 15'(bits0);
      cfg_capacity[1][j] = 15'(bits1);
    end
  endtask

  function automatic int random_bits(input int wide);
    if (wide != 0) return random_range(0, 32767);
    if (random_range(0, 7) == 0) return random_range(0, 4) * 2560;
    return random_range(0, 10240);
  endfunction

  task automatic random_shadow(input int wide);
    int length;
    int n;
    int last;
    length = (random_range(0, 3) == 0) ? random_range(1, 12) : random_range(13, 255);
    n = random_range(1, 6);
    cfg_half_cycle = 8'(length);
    cfg_interval_count = 3'(n);
    last = -1;
    for (int j = 0; j < INTERVALS; j++) begin
      if (random_range(0, 9) == 0) begin
        cfg_interval_end[j] = 8'($random(seed));
      end else begin
        last = last + random_range(0, (length + n - 1) / n + 1);
        cfg_interval_end[j] = 8'((last > 255) ? 255 : last);
      end
      cfg_capacity[0][j] = 15'(random_bits(wide));
      cfg_capacity[1][j] = 15'(random_bits(wide));
    end
  endtask

  // picks an interval index that is current or next for the start symbol most of the time
  task automatic steer_interval(input int port, input int start, input int late);
    int n;
    int first;
    int current;
    n = model_interval_count[port];
    if (n < 1 || n > 6 || model_half_cycle[port] == 0 || start >= model_half_cycle[port]) begin
      current = random_range(0, 5);
    end else begin
      first = interval_of(port, start);
      if (late != 0) begin
        current = random_range(0, 7);
      end else if (random_range(0, 1) == 0) begin
        current = first;
      end else begin
        current = (first == 0) ? n - 1 : first - 1;
      end
    end
    ivl_current[3 * port +: 3] = 3'(current);
  endtask

  task automatic random_request(input int port);
    int length;
    int start;
    length = model_half_cycle[port];
    start = (length == 0 || random_range(0, 19) == 0) ? random_range(0, 255) : random_range(0, length - 1);
    @(negedge clk);
    steer_interval(port, start, random_range(0, 9) == 0);
    desc_full[port] = (random_range(0, 9) == 0);
    request(port, start, (random_range(0, 3) == 0) ? 64 : random_range(1, 64),
            (random_range(0, 19) == 0) ? 3 : random_range(0, 2),
            (random_range(0, 3) == 0) ? random_range(230, 255) : random_range(0, 255), random_range(0, 255));
    wait_response();
    desc_full = '0;
  endtask

  initial begin
    if ($value$plusargs("seed=%d", seed)) $display("seed %0d", seed);
    for (int p = 0; p < PORTS; p++) begin
      model_half_cycle[p] = 0;
      model_interval_count[p] = 0;
      for (int j = 0; j < INTERVALS; j++) begin
        model_interval_end[p][j] = 0;
        model_capacity[p][0][j] = 0;
        model_capacity[p][1][j] = 0;
      end
    end
    for (int s = 0; s < 5; s++) rejected_count[s] = 0;

    // reset, then a request in the first cycle after it
    wait_edges(8);
    @(negedge clk);
    rst_n = 1'b1;
    release_edge = edge_number;
    request_now(2, 0, 1, 0, 1, 7);
    if (accept_edge != release_edge + 1) fail("request in the first cycle after reset not taken");
    wait_response();
    if (expected.status != 3) fail("request before any commit not refused with NO_TABLE");

    // a 64-symbol frame at 20,480 bits a symbol with a demand of one PB
    set_shadow(100, 1, 10240, 10240);
    commit(0);
    request(0, 10, 64, 0, 1, 1);
    wait_response();
    if (expected.symbols != 1 || expected.pb_count != 1 || expected.pad != 12160) fail("one-PB frame model");

    // the largest demands at rate 1/2
    request(0, 0, 64, 0, 255, 2);
    wait_response();
    if (expected.symbols != 64 || expected.pb_count != 157 || expected.pad != 4480) fail("157-PB frame model");
    set_shadow(200, 1, 32767, 32767);
    commit(1);
    request(1, 0, 64, 0, 255, 3);
    wait_response();
    if (expected.symbols != 33 || expected.pb_count != 255 || expected.pad != 41022) fail("saturated frame model");
    request(1, 0, 64, 0, 253, 4);
    wait_response();
    request(1, 0, 64, 0, 252, 5);
    wait_response();
    for (int rate = 0; rate < 3; rate++) begin
      request(1, 5, 64, rate, 255, 6);
      wait_response();
    end

    // a demand of zero
    request(0, 0, 64, 1, 0, 8);
    wait_response();
    if (expected.symbols != 1 || expected.pb_count != 0 || expected.pad != 20480) fail("empty frame model");

    // each rejection
    request(0, 0, 8, 3, 4, 9);
    wait_response();
    if (expected.status != 4) fail("BAD_RATE case");
    request(0, 100, 8, 0, 4, 10);
    wait_response();
    if (expected.status != 3) fail("NO_TABLE case");
    set_shadow(60, 3, 100, 200);
    cfg_interval_end[0] = 8'd19;
    cfg_interval_end[1] = 8'd39;
    commit(3);
    ivl_current[9 +: 3] = 3'd2;
    request(3, 25, 40, 2, 30, 11);
    wait_response();
    if (expected.status != 2) fail("LATE case");
    request(3, 5, 40, 2, 30, 12);
    wait_response();
    if (expected.status != 0 || expected.steps == 0) fail("wrap case");
    desc_full[3] = 1'b1;
    request(3, 45, 40, 2, 30, 13);
    wait_response();
    if (expected.status != 1) fail("QUEUE_FULL case");
    desc_full = '0;
    cfg_interval_count = 3'd7;
    commit(4);
    request(4, 0, 4, 0, 4, 14);
    wait_response();
    if (expected.status != 3) fail("interval count 7 not refused");

    // a commit while a request is in the loop waits for the response
    set_shadow(64, 2, 5000, 5000);
    cfg_interval_end[0] = 8'd31;
    commit(5);
    ivl_current[15 +: 3] = 3'd0;
    fork
      begin
        request(5, 0, 64, 0, 200, 15);
        request(5, 0, 64, 0, 200, 16);
      end
      begin
        wait_edges(20);
        set_shadow(64, 2, 9000, 3000);
        commit(5);
        if (done_edge <= taken_edge) fail("commit done before the response was taken");
      end
    join
    wait_response();
    if (expected.pb_count != 92) fail("request after the commit did not see the new table");

    // random tables and requests with backpressure
    ready_percent = 40;
    for (int round = 0; round < 60; round++) begin
      int port;
      port = random_range(0, 7);
      random_shadow(round % 5 == 4);
      commit(port);
      for (int k = 0; k < 12; k++) begin
        random_request(random_range(0, 7));
      end
    end

    // back-to-back requests with the response taken at once
    ready_percent = 100;
    for (int k = 0; k < 20; k++) random_request(random_range(0, 7));

    // a core reset in the middle of a request, then a request in the first cycle after it
    fork
      request(0, 0, 64, 0, 255, 17);
      begin
        wait_edges(30);
        rst_n = 1'b0;
      end
    join
    wait_edges(6);
    for (int p = 0; p < PORTS; p++) begin
      model_half_cycle[p] = 0;
      model_interval_count[p] = 0;
      for (int j = 0; j < INTERVALS; j++) begin
        model_interval_end[p][j] = 0;
        model_capacity[p][0][j] = 0;
        model_capacity[p][1][j] = 0;
      end
    end
    @(negedge clk);
    rst_n = 1'b1;
    release_edge = edge_number;
    request_now(0, 0, 64, 0, 255, 18);
    if (accept_edge != release_edge + 1) fail("request in the first cycle after the core reset not taken");
    wait_response();
    if (expected.status != 3) fail("table survived the core reset");

    wait_edges(4);
    $display("responses %0d, accepted %0d, rejected %0d/%0d/%0d/%0d, latency %0d to %0d",
             responses, accepted_count, rejected_count[1], rejected_count[2], rejected_count[3],
             rejected_count[4], latency_min, latency_max);
    if (responses < 700 || accepted_count < 300 || rejected_count[1] == 0 || rejected_count[2] == 0 ||
        rejected_count[3] == 0 || rejected_count[4] == 0)
      fail("too few cases reached");
    if (errors != 0) $fatal(1, "FAIL capacity_unit_tb, %0d errors", errors);
    $display("PASS capacity_unit_tb");
    $finish;
  end

  initial begin
    #1ms;
    $fatal(1, "FAIL capacity_unit_tb, timeout");
  end

endmodule
