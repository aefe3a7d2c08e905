`timescale 1ns/1ps

module frame_builder_tb;
  import fb_model_pkg::*;

  localparam int PORTS = 8;
  localparam int PORT_STREAMS = 16;
  localparam int LATENCY = 69;
  localparam int PB_INFO_BITS = 4160;
  localparam int MAX_ERRORS = 10;

  // registers
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_STATUS = 12'h004;
  localparam bit [11:0] REG_STATUS_CLEAR = 12'h008;
  localparam bit [11:0] REG_SEG_DISCARDS = 12'h00c;
  localparam bit [11:0] REG_TM_MISMATCH = 12'h010;
  localparam bit [11:0] REG_IVL_CURRENT = 12'h014;
  localparam bit [11:0] REG_FRAME_DROPS = 12'h018;
  localparam bit [11:0] REG_HALF_CYCLE = 12'h020;
  localparam bit [11:0] REG_INTERVAL_COUNT = 12'h024;
  localparam bit [11:0] REG_INTERVAL_END = 12'h028;
  localparam bit [11:0] REG_CAPACITY0 = 12'h040;
  localparam bit [11:0] REG_CAPACITY1 = 12'h058;
  localparam bit [11:0] REG_COMMIT = 12'h070;
  localparam bit [31:0] ID_VALUE = 32'h4642_0001;

  // status bits
  localparam int EVENT_SEG_DISCARD = 0;
  localparam int EVENT_SEG_OVERRUN = 1;
  localparam int EVENT_TM_LENGTH = 2;
  localparam int EVENT_TM_ENTRY = 3;
  localparam int EVENT_TM_MISMATCH = 4;
  localparam int EVENT_FRAME_TRUNCATED = 5;
  localparam int EVENT_FRAME_LATE = 6;
  localparam int EVENT_REQ_REJECTED = 7;
  localparam int EVENT_FRAME_DROPPED = 8;

  // credits reserved for a PB at each rate
  localparam int RESERVE[3] = '{259, 215, 203};
  localparam real PORT_SHARE_MBPS = 387.5;
  localparam int HOLD_CYCLES = 120000;

  // segment and tone-map load kinds
  localparam int GOOD = 0;
  localparam int SHORT = 1;
  localparam int LONG = 2;
  localparam int OVERRUN = 3;

  typedef struct {
    int port;
    int kind;
    int beats;
    int index;
    int salt;
  } segment_t;

  typedef struct {
    int stream;
    int interval;
    int kind;
    int beats;
    int value;
    int carriers;
    int seed;
    int spread;
    int bad_carrier;
    int total;
  } tone_map_t;

  typedef struct {
    response_t rsp;
    int rate;
    int first_pb;
    int interval_count;
    int totals[2][6];
    int id;
    longint accepted;
  } frame_t;

  typedef struct {
    flit_t flit;
    bit pb_start;
    bit pb_end;
    bit pad;
    int rate;
    bit frame_end;
    bit truncated;
    int frame_id;
    int index;
  } expected_flit_t;

  // ports
  logic         clk = 0;
  logic         rst_n = 1;
  logic         pclk = 0;
  logic         presetn = 1;
  logic         seg_tvalid = 0;
  logic         seg_tready;
  logic [127:0] seg_tdata = '0;
  logic         seg_tlast = 0;
  logic [26:0]  seg_tuser = '0;
  logic [7:0]   seg_slot_free;
  logic         tm_valid = 0;
  logic         tm_ready;
  logic [127:0] tm_data = '0;
  logic         tm_last = 0;
  logic [3:0]   tm_stream = '0;
  logic [2:0]   tm_interval = '0;
  logic [15:0]  tm_slot_free;
  logic         req_valid = 0;
  logic         req_ready;
  logic [63:0]  req_data = '0;
  logic         rsp_valid;
  logic         rsp_ready = 0;
  logic [63:0]  rsp_data;
  logic         map_valid;
  logic [63:0]  map_data;
  logic [2:0]   map_port;
  logic         map_stream;
  logic         map_sym_start;
  logic         map_sym_end;
  logic [6:0]   map_count;
  logic [7:0]   map_credit = '0;
  logic         map_init;
  logic [23:0]  ivl_index = '0;
  logic [7:0]   ivl_valid = '0;
  logic         apb_psel = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite = 0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  frame_builder dut (.*);

  // run control
  string test_name = "workload";
  real period_ns = 1.0;
  real watchdog_us = 100.0;
  int seed = 1;
  int errors = 0;
  longint cycle = 0;
  bit started = 0;

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // pclk keeps a phase of its own
  initial begin
    #3.7;
    forever #5.0 pclk = ~pclk;
  end

  // both resets fall before the first edge, so their synchronizers clear at once
  initial begin
    #0.2;
    rst_n = 0;
    presetn = 0;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // outputs change only at their clock's edge, also when a reset falls in mid-cycle
  realtime last_clk_edge = 0.0;
  realtime last_pclk_edge = 0.0;

  always @(posedge clk)
    last_clk_edge = $realtime;

  always @(posedge pclk)
    last_pclk_edge = $realtime;

  always @(seg_tready or tm_ready or req_ready or rsp_valid or map_valid or map_init or seg_slot_free or tm_slot_free)
    if ($realtime > 1.0 && $realtime != last_clk_edge)
      fail($sformatf("a clk output changed %0.3f ns after the clock edge", $realtime - last_clk_edge));

  always @(apb_pready or apb_pslverr)
    if ($realtime > 1.0 && $realtime != last_pclk_edge)
      fail($sformatf("an APB output changed %0.3f ns after the pclk edge", $realtime - last_pclk_edge));

  function automatic string now();
    return $sformatf("[%0.1f ns, cycle %0d]", $realtime, cycle);
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL %s %s", now(), message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL stopping after %0d mismatches", errors);
      $finish;
    end
  endfunction

  function automatic int random_between(input int low, input int high);
    return low + int'($urandom_range(high - low));
  endfunction

  // content of segments and tone maps

  function automatic bit [31:0] mix(input bit [31:0] a, input bit [31:0] b, input bit [31:0] c);
    bit [31:0] x = a * 32'h9e3779b1 ^ b * 32'h85ebca77 ^ c * 32'hc2b2ae3d ^ 32'h27d4eb2f;
    x ^= x >> 15;
    x *= 32'h2c1b3c6d;
    x ^= x >> 12;
    x *= 32'h297a2d39;
    x ^= x >> 15;
    return x;
  endfunction

  function automatic beat_t segment_beat(input segment_t s, input int beat);
    beat_t value;
    for (int w = 0; w < 4; w++)
      value[32 * w +: 32] = mix(32'(s.port * 65536 + s.index), 32'(s.salt), 32'(beat * 4 + w));
    return value;
  endfunction

  function automatic bit [23:0] segment_header(input segment_t s);
    return 24'(mix(32'(s.port * 65536 + s.index), 32'(s.salt), 32'hffff));
  endfunction

  // a spread map has a share of its carriers on, each 0 to 10, and about two above 10
  function automatic int map_entry(input tone_map_t m, input int carrier);
    if (carrier == m.bad_carrier)
      return 12;
    if (m.seed != 0 && m.spread > 0) begin
      bit [31:0] h = mix(32'(m.seed), 32'(carrier), 11);
      if (h[31:23] == 0)
        return 11 + int'(h[2:0]) % 5;
      return int'(h[22:16]) % 100 < m.spread ? int'(h[15:0]) % 11 : 0;
    end
    if (m.seed != 0)
      return int'(mix(32'(m.seed), 32'(carrier), 7) % 11);
    return carrier < m.carriers ? m.value : 0;
  endfunction

  function automatic beat_t map_beat(input tone_map_t m, input int beat);
    beat_t value = '0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 32; i++)
      value[4 * i +: 4] = 4'(map_entry(m, 32 * (beat % 32) + i));
    return value;
  endfunction

  // loops in functions called from many places stay rolled, because every call
  // is inlined and each copy would otherwise be unrolled
  function automatic int map_sum(input tone_map_t m);
    int total = 0;
    /*verilator unroll_disable*/
    for (int c = 0; c < 1024; c++) begin
      int entry = map_entry(m, c);
      total += entry <= 10 ? entry : 0;
    end
    return total;
  endfunction

  function automatic bit map_wild(input tone_map_t m);
    /*verilator unroll_disable*/
    for (int c = 0; c < 1024; c++)
      if (map_entry(m, c) > 10)
        return 1;
    return 0;
  endfunction

  // bench state

  int epoch = 0;
  bit core_running = 0;
  bit drive_in_reset = 0;
  int rst_low_ticks = 0;
  int rst_high_ticks = 0;
  int ready_delay[3];

  port_table_t active[PORTS];
  port_table_t shadow;
  int ivl_now[PORTS];
  int ivl_target[PORTS];
  longint ivl_change_cycle = -1000;
  bit ivl_noise = 0;
  bit commit_hold = 0;

  bit [8:0] exp_status = 0;
  bit [7:0] exp_frame_drops = 0;
  int exp_discards = 0;
  bit [15:0] exp_tm_mismatch = 0;

  // segments
  segment_t seg_queue[PORTS][$];
  segment_t seg_now;
  bit seg_busy = 0;
  int seg_beat = 0;
  bit seg_fire = 0;
  bit seg_advanced = 0;
  longint seg_port_end[PORTS];
  int seg_rr = 0;
  int seg_idle_percent = 0;
  bit seg_tuser_noise = 0;
  bit seg_auto[PORTS];
  int seg_ahead = 2;
  int good_issued[PORTS];
  segment_t good_content[PORTS][$];
  int segments_taken[PORTS];
  int overrun_ready_low = 0;

  // tone maps
  tone_map_t tm_queue[$];
  tone_map_t tm_now;
  bit tm_busy = 0;
  int tm_beat = 0;
  bit tm_fire = 0;
  bit tm_advanced = 0;
  bit tm_noise = 0;
  int slot_tags[PORT_STREAMS][$];
  int map_total[PORT_STREAMS][6];
  tone_map_t planned[PORT_STREAMS][6];
  int loads_done[PORT_STREAMS];

  // requests and responses
  bit [63:0] req_queue[$];
  bit [63:0] req_current;
  bit req_fire = 0;
  bit req_pending = 0;
  bit req_noise = 0;
  bit req_ambiguous = 0;
  longint req_accepted = 0;
  response_t req_expect;
  response_t req_alternative;
  bit rsp_seen = 0;
  bit rsp_fire = 0;
  bit late_reported = 0;
  bit [63:0] rsp_held;
  int rsp_ready_percent = 100;
  int rsp_hold_cycles = 0;
  int rsp_hold_next = 0;
  int max_latency = 0;
  int responses = 0;
  int tag_counter = 0;

  // automatic traffic
  bit auto_on[PORTS];
  int auto_left[PORTS];
  int auto_rate[PORTS];
  int auto_demand_low[PORTS];
  int auto_demand_high[PORTS];
  int auto_count_low[PORTS];
  int auto_count_high[PORTS];
  int auto_rr = 0;
  int auto_issued = 0;

  // frames
  frame_t frames[PORTS][$];
  bit frame_active[PORTS];
  expected_flit_t expected[PORTS][$];
  expected_flit_t last_flit[PORTS];
  int drops_allowed[PORTS];
  int drops_seen[PORTS];
  int pb_assigned[PORTS];
  longint completions[PORTS][$];
  int frame_counter = 0;
  int frames_done = 0;
  bit [7:0] stuck_ports = 0;
  longint last_progress = 0;
  longint pb_times[$];
  longint port_pb_times[PORTS][$];

  // mapper
  int mapper_depth[PORTS];
  bit mapper_stall[PORTS];
  bit credit_hold[PORTS];
  bit mapper_in_init = 0;
  bit core_was_running = 0;
  int credit_due[PORTS];
  int credit_returned[PORTS];
  int flits_received[PORTS];
  longint drain_queue[PORTS][$];
  int drain_low = 1;
  int drain_high = 8;
  bit [7:0] port_broken = 0;
  int flits_total = 0;
  int init_ticks = 0;
  int credit_start = -1;
  int pad_due = -1;

  // every array starts known, since a gate-level run may fill them at random
  initial begin
    for (int ps = 0; ps < PORT_STREAMS; ps++)
      loads_done[ps] = 0;
    for (int p = 0; p < PORTS; p++) begin
      seg_auto[p] = 0;
      auto_on[p] = 0;
      auto_left[p] = 0;
      frame_active[p] = 0;
      drops_allowed[p] = 0;
      drops_seen[p] = 0;
      pb_assigned[p] = 0;
      good_issued[p] = 0;
      segments_taken[p] = 0;
      mapper_stall[p] = 0;
      credit_hold[p] = 0;
      credit_due[p] = 0;
      credit_returned[p] = 0;
      flits_received[p] = 0;
      active[p] = '{default: 0};
      mapper_depth[p] = 480;
      auto_rate[p] = 2;
      auto_demand_low[p] = 1;
      auto_demand_high[p] = 4;
      auto_count_low[p] = 64;
      auto_count_high[p] = 64;
    end
  end

  function automatic int outstanding(input int port);
    return frames[port].size() + int'(frame_active[port]);
  endfunction

  function automatic bit recent_completion(input int port, input longint from, input longint to);
    foreach (completions[port][k])
      if (completions[port][k] >= from && completions[port][k] <= to)
        return 1;
    return 0;
  endfunction

  function automatic void expect_event(input int event_bit);
    exp_status[event_bit] = 1;
  endfunction

  // core reset: drop everything the block held, as the MAC must
  function automatic void core_reset_cleanup();
    epoch++;
    for (int p = 0; p < PORTS; p++) begin
      seg_auto[p] = 0;
      auto_on[p] = 0;
      auto_left[p] = 0;
      seg_queue[p].delete();
      good_content[p].delete();
      good_issued[p] = 0;
      segments_taken[p] = 0;
      frames[p].delete();
      frame_active[p] = 0;
      expected[p].delete();
      drops_allowed[p] = 0;
      pb_assigned[p] = 0;
      completions[p].delete();
      active[p] = '{default: 0};
      seg_port_end[p] = cycle;
    end
    if (seg_busy) begin
      if (seg_beat > 0) begin
        if (seg_now.beats - seg_beat == 32)
          fail("bench: a segment remainder of 32 beats would form a new segment");
        seg_now.kind = SHORT;
      end else if (seg_now.kind == GOOD) begin
        good_content[seg_now.port].push_back(seg_now);
        good_issued[seg_now.port] = 1;
      end
    end
    if (tm_busy && tm_beat > 0)
      tm_now.kind = SHORT;
    tm_queue.delete();
    shadow = '{default: 0};
    for (int ps = 0; ps < PORT_STREAMS; ps++) begin
      slot_tags[ps].delete();
      for (int j = 0; j < 6; j++)
        map_total[ps][j] = 0;
    end
    req_pending = 0;
    rsp_seen = 0;
    exp_status = 0;
    exp_discards = 0;
    exp_tm_mismatch = 0;
    exp_frame_drops = 0;
    port_broken = 0;
    stuck_ports = 0;
  endfunction

  // reset watch, once a cycle
  function automatic void reset_watch();
    if (!rst_n) begin
      rst_low_ticks++;
      rst_high_ticks = 0;
    end else begin
      rst_high_ticks++;
      rst_low_ticks = 0;
    end

    if (rst_low_ticks == 2)
      core_reset_cleanup();
    if (rst_low_ticks >= 2 && (seg_tready || tm_ready || req_ready))
      fail($sformatf("a ready is high in core reset (seg %0b tm %0b req %0b)", seg_tready, tm_ready, req_ready));
    if (rst_low_ticks >= 3) begin
      if (!map_init)
        fail("map_init is low in core reset");
      if (map_valid)
        fail("map_valid is high in core reset");
      if (rsp_valid)
        fail("rsp_valid is high in core reset");
    end
    if (rst_high_ticks == 10 && map_init)
      fail("map_init is still high 10 cycles after core reset");

    // first cycle each ready is seen after reset
    if (rst_high_ticks == 1)
      ready_delay = '{-1, -1, -1};
    if (rst_high_ticks >= 1 && rst_high_ticks <= 20) begin
      if (seg_tready && ready_delay[0] < 0)
        ready_delay[0] = rst_high_ticks;
      if (tm_ready && ready_delay[1] < 0)
        ready_delay[1] = rst_high_ticks;
      if (req_ready && ready_delay[2] < 0)
        ready_delay[2] = rst_high_ticks;
    end

    core_running = rst_n && rst_high_ticks >= 8 && !map_init;
    core_was_running |= core_running;
  endfunction

  // segment driver

  function automatic segment_t good_segment(input int port);
    segment_t s;
    s.port = port;
    s.kind = GOOD;
    s.beats = 32;
    s.index = good_issued[port];
    s.salt = epoch;
    good_issued[port]++;
    good_content[port].push_back(s);
    return s;
  endfunction

  function automatic void send_good(input int port, input int count);
    for (int k = 0; k < count; k++)
      seg_queue[port].push_back(good_segment(port));
  endfunction

  function automatic void send_bad(input int port, input int kind, input int beats);
    segment_t s;
    s.port = port;
    s.kind = kind;
    s.beats = beats;
    s.index = 60000 + int'($urandom_range(999));
    s.salt = 99;
    seg_queue[port].push_back(s);
  endfunction

  function automatic void segment_collect();
    seg_advanced = 0;
    if (!seg_fire)
      return;
    seg_fire = 0;
    seg_advanced = 1;
    if (seg_beat == seg_now.beats - 1) begin
      seg_busy = 0;
      seg_port_end[seg_now.port] = cycle;
      case (seg_now.kind)
        GOOD: segments_taken[seg_now.port]++;
        SHORT, LONG: begin
          expect_event(EVENT_SEG_DISCARD);
          exp_discards++;
        end
        default: begin
          expect_event(EVENT_SEG_OVERRUN);
          exp_discards++;
        end
      endcase
    end else begin
      seg_beat++;
    end
  endfunction

  function automatic void segment_start();
    if (!core_running && !drive_in_reset)
      return;
    for (int k = 0; k < PORTS; k++) begin
      int p = (seg_rr + k) % PORTS;
      bit free;
      if (seg_queue[p].size() == 0)
        continue;
      if (cycle - seg_port_end[p] < 4)
        continue;
      free = core_running ? seg_slot_free[p] : 1'b1;
      if (seg_queue[p][0].kind == OVERRUN ? free : !free)
        continue;
      seg_now = seg_queue[p].pop_front();
      seg_busy = 1;
      seg_beat = 0;
      seg_rr = (p + 1) % PORTS;
      return;
    end
  endfunction

  function automatic void segment_drive();
    for (int p = 0; p < PORTS; p++)
      while (seg_auto[p] && good_issued[p] < pb_assigned[p] + seg_ahead)
        seg_queue[p].push_back(good_segment(p));

    if (!(seg_tvalid && !seg_advanced)) begin
      seg_tvalid = 0;
      if (!seg_busy)
        segment_start();
      if (seg_busy && int'($urandom_range(99)) >= seg_idle_percent) begin
        seg_tvalid = 1;
        seg_tdata = segment_beat(seg_now, seg_beat);
        seg_tlast = seg_beat == seg_now.beats - 1;
        if (seg_beat == 0 || !seg_tuser_noise)
          seg_tuser = {3'(seg_now.port), segment_header(seg_now)};
        else
          seg_tuser = 27'($urandom);
      end
    end
    if (seg_busy && seg_now.kind == OVERRUN && core_running && !seg_tready)
      overrun_ready_low++;
    seg_fire = seg_tvalid && seg_tready;
  endfunction

  // tone-map driver

  function automatic tone_map_t make_map(input int stream, input int interval, input int value,
                                         input int carriers, input int seed);
    tone_map_t m;
    m.stream = stream;
    m.interval = interval;
    m.kind = GOOD;
    m.beats = 32;
    m.value = value;
    m.carriers = carriers;
    m.seed = seed;
    m.spread = 0;
    m.bad_carrier = -1;
    m.total = map_sum(m);
    return m;
  endfunction

  function automatic tone_map_t spread_map(input int stream, input int interval, input int seed, input int spread);
    tone_map_t m = make_map(stream, interval, 0, 0, seed);
    m.spread = spread;
    m.total = map_sum(m);
    return m;
  endfunction

  // frames take the totals of the maps planned for their intervals
  function automatic void plan_map(input tone_map_t m);
    planned[m.stream][m.interval] = m;
    map_total[m.stream][m.interval] = m.total;
  endfunction

  function automatic void send_map(input tone_map_t m);
    if (m.kind == GOOD)
      plan_map(m);
    tm_queue.push_back(m);
  endfunction

  function automatic void tm_load_done(input tone_map_t m);
    int capacity;
    beat_t beats[32];
    /*verilator unroll_disable*/
    for (int t = 0; t < 32; t++)
      beats[t] = map_beat(m, t);
    if (tone_map_total(beats) != m.total)
      fail($sformatf("bench: map total %0d, model %0d", m.total, tone_map_total(beats)));
    if (m.kind != GOOD) begin
      expect_event(EVENT_TM_LENGTH);
      return;
    end
    foreach (slot_tags[m.stream][k])
      if (slot_tags[m.stream][k] == m.interval) begin
        slot_tags[m.stream].delete(k);
        break;
      end
    if (slot_tags[m.stream].size() >= 2)
      fail($sformatf("bench: load of port-stream %0d completed with both slots valid", m.stream));
    slot_tags[m.stream].push_back(m.interval);
    loads_done[m.stream]++;
    if (map_wild(m))
      expect_event(EVENT_TM_ENTRY);
    capacity = active[m.stream / 2].capacity[m.stream % 2][m.interval] & 'h7fff;
    if (m.total != capacity) begin
      exp_tm_mismatch[m.stream] = 1;
      expect_event(EVENT_TM_MISMATCH);
    end
  endfunction

  function automatic void tone_map_collect();
    tm_advanced = 0;
    if (!tm_fire)
      return;
    tm_fire = 0;
    tm_advanced = 1;
    if (tm_beat == tm_now.beats - 1) begin
      tm_busy = 0;
      tm_load_done(tm_now);
    end else begin
      tm_beat++;
    end
  endfunction

  function automatic void tone_map_drive();
    if (!(tm_valid && !tm_advanced)) begin
      tm_valid = 0;
      if (!tm_busy && (core_running || drive_in_reset) && tm_queue.size() > 0) begin
        tm_now = tm_queue.pop_front();
        tm_busy = 1;
        tm_beat = 0;
      end
      if (tm_busy) begin
        tm_valid = 1;
        tm_data = map_beat(tm_now, tm_beat);
        tm_last = tm_beat == tm_now.beats - 1;
        if (tm_beat == 0 || !tm_noise) begin
          tm_stream = 4'(tm_now.stream);
          tm_interval = 3'(tm_now.interval);
        end else begin
          tm_stream = 4'($urandom);
          tm_interval = 3'($urandom);
        end
      end
    end
    tm_fire = tm_valid && tm_ready;
  endfunction

  // interval indices

  function automatic void release_slots(input int port, input int interval);
    for (int s = 0; s < 2; s++) begin
      int ps = 2 * port + s;
      for (int k = slot_tags[ps].size() - 1; k >= 0; k--)
        if (slot_tags[ps][k] == interval)
          slot_tags[ps].delete(k);
    end
  endfunction

  function automatic bit ivl_change_waiting();
    for (int p = 0; p < PORTS; p++)
      if (ivl_target[p] != ivl_now[p])
        return 1;
    return 0;
  endfunction

  function automatic void interval_drive();
    if (!req_pending && !req_valid)
      for (int p = 0; p < PORTS; p++)
        if (ivl_target[p] != ivl_now[p]) begin
          release_slots(p, ivl_now[p]);
          ivl_now[p] = ivl_target[p];
          ivl_change_cycle = cycle;
        end
    for (int p = 0; p < PORTS; p++) begin
      if (ivl_noise && $urandom_range(15) == 0) begin
        ivl_valid[p] = 0;
        ivl_index[3 * p +: 3] = 3'($urandom);
      end else begin
        ivl_valid[p] = 1;
        ivl_index[3 * p +: 3] = 3'(ivl_now[p]);
      end
    end
  endfunction

  // requests

  function automatic bit [63:0] request_word(input int port, input int start, input int count,
                                             input int rate, input int demand);
    request_t r;
    r.port = port;
    r.start_symbol = start;
    r.symbol_count = count;
    r.rate = rate;
    r.demand = demand;
    r.tag = tag_counter;
    tag_counter = (tag_counter + 1) % 256;
    return pack_request(r);
  endfunction

  function automatic void send_request(input int port, input int start, input int count,
                                       input int rate, input int demand);
    req_queue.push_back(request_word(port, start, count, rate, demand));
  endfunction

  function automatic request_t unpack_request(input bit [63:0] data);
    request_t r;
    r.port = int'(data[2:0]);
    r.start_symbol = int'(data[10:3]);
    r.symbol_count = int'(data[16:11]) + 1;
    r.rate = int'(data[18:17]);
    r.demand = int'(data[26:19]);
    r.tag = int'(data[34:27]);
    return r;
  endfunction

  function automatic void add_frame(input int port, input response_t rsp, input int rate);
    frame_t f;
    f.rsp = rsp;
    f.rate = rate;
    f.first_pb = pb_assigned[port];
    f.interval_count = active[port].interval_count;
    for (int s = 0; s < 2; s++)
      for (int j = 0; j < 6; j++)
        f.totals[s][j] = map_total[2 * port + s][j];
    f.id = frame_counter++;
    f.accepted = req_accepted;
    pb_assigned[port] += rsp.pb_count;
    frames[port].push_back(f);
  endfunction

  function automatic void accept_request(input bit [63:0] data);
    request_t r = unpack_request(data);
    int p = r.port;
    bit full = outstanding(p) >= 2;
    response_t expect_open = frame_request(active[p], r, ivl_now[p], 0);
    response_t expect_full = frame_request(active[p], r, ivl_now[p], 1);

    req_pending = 1;
    req_accepted = cycle;
    rsp_seen = 0;
    late_reported = 0;
    req_expect = full ? expect_full : expect_open;
    req_alternative = full ? expect_open : expect_full;
    req_ambiguous = expect_open.status == STATUS_OK && (full || recent_completion(p, cycle - 32, cycle));
    if (req_expect.status == STATUS_OK)
      add_frame(p, req_expect, r.rate);
  endfunction

  function automatic string response_text(input response_t r);
    return $sformatf("port %0d tag %0d pb %0d pad %0d symbols %0d status %0d",
                     r.port, r.tag, r.pb_count, r.pad_bits, r.symbols, r.status);
  endfunction

  function automatic void check_response();
    int latency = int'(cycle - req_accepted);
    bit [63:0] want = pack_response(req_expect);
    responses++;
    if (latency > max_latency)
      max_latency = latency;
    if (latency != LATENCY)
      fail($sformatf("response latency %0d cycles, expected %0d", latency, LATENCY));
    if (rsp_data != want) begin
      if (req_ambiguous && rsp_data == pack_response(req_alternative)) begin
        int p = req_expect.port;
        request_t r = unpack_request(req_current);
        if (req_alternative.status == STATUS_OK) begin
          add_frame(p, req_alternative, r.rate);
        end else begin
          frame_t f = frames[p].pop_back();
          pb_assigned[p] -= f.rsp.pb_count;
        end
        req_expect = req_alternative;
      end else begin
        fail($sformatf("response %s, expected %s (raw %h)", response_text(unpack_response(rsp_data)),
                       response_text(req_expect), rsp_data));
      end
    end
    if (req_expect.status != STATUS_OK)
      expect_event(EVENT_REQ_REJECTED);
  endfunction

  function automatic void request_collect();
    if (req_fire) begin
      req_fire = 0;
      if (req_pending)
        fail("a request was accepted while another was in the unit");
      accept_request(req_current);
      req_valid = 0;
    end
    if (rsp_fire) begin
      rsp_fire = 0;
      req_pending = 0;
      rsp_seen = 0;
    end
    if (rst_low_ticks >= 2 || !rst_n)
      return;
    if (req_pending && !rsp_seen) begin
      if (rsp_valid) begin
        check_response();
        rsp_seen = 1;
        rsp_held = rsp_data;
        rsp_hold_cycles = rsp_hold_next;
        rsp_hold_next = 0;
      end else if (cycle - req_accepted >= LATENCY && !late_reported) begin
        fail($sformatf("no response %0d cycles after the request", LATENCY));
        late_reported = 1;
      end
    end else if (rsp_seen) begin
      if (!rsp_valid)
        fail("rsp_valid fell before the response was taken");
      else if (rsp_data != rsp_held)
        fail("rsp_data changed while the response was held");
    end else if (rsp_valid && rst_high_ticks > 4) begin
      fail($sformatf("response %h with no request in the unit", rsp_data));
    end
    if (req_pending && req_ready)
      fail("req_ready is high while a request is in the unit");
  endfunction

  function automatic int pick_start(input int port);
    port_table_t t = active[port];
    int next = next_interval(ivl_now[port], t.interval_count);
    int choices[$];
    for (int s = 0; s < t.half_cycle; s++) begin
      int j = symbol_interval(t, s);
      if (j == ivl_now[port] || j == next)
        choices.push_back(s);
    end
    return choices.size() > 0 ? choices[$urandom_range(choices.size() - 1)] : 0;
  endfunction

  function automatic bit auto_request(output bit [63:0] data);
    for (int k = 0; k < PORTS; k++) begin
      int p = (auto_rr + k) % PORTS;
      int rate;
      if (!auto_on[p] || auto_left[p] == 0 || active[p].half_cycle == 0)
        continue;
      if (outstanding(p) > 1)
        continue;
      if (outstanding(p) == 1 && recent_completion(p, cycle - 40, cycle))
        continue;
      rate = auto_rate[p] >= 0 ? auto_rate[p] : auto_issued % 3;
      data = request_word(p, pick_start(p), random_between(auto_count_low[p], auto_count_high[p]),
                          rate, random_between(auto_demand_low[p], auto_demand_high[p]));
      auto_left[p]--;
      auto_issued++;
      auto_rr = (p + 1) % PORTS;
      return 1;
    end
    return 0;
  endfunction

  function automatic void request_drive();
    if (!req_valid && (core_running || drive_in_reset) && !commit_hold && !ivl_change_waiting()
        && cycle - ivl_change_cycle > 16) begin
      bit [63:0] data;
      bit found = 0;
      if (req_queue.size() > 0) begin
        data = req_queue.pop_front();
        found = 1;
      end else if (core_running) begin
        found = auto_request(data);
      end
      if (found) begin
        if (req_noise)
          data[63:35] = 29'({$urandom, $urandom});
        req_current = data;
        req_data = data;
        req_valid = 1;
      end
    end
    req_fire = req_valid && req_ready;

    if (rsp_hold_cycles > 0) begin
      rsp_hold_cycles--;
      rsp_ready = 0;
    end else begin
      rsp_ready = int'($urandom_range(99)) < rsp_ready_percent;
    end
    rsp_fire = rsp_valid && rsp_ready && rsp_seen;
  endfunction

  // expected flits of a frame, built when its first flit arrives

  function automatic void build_frame(input int port);
    frame_t f = frames[port].pop_front();
    bit bits[$];
    int lengths[$];
    flit_t flits[$];
    bit truncated;
    int position = 0;
    int pb_index = 0;
    int boundary;
    int pb_bits = 0;

    for (int k = 0; k < f.rsp.pb_count; k++) begin
      int index = f.first_pb + k;
      beat_t beats[32];
      word_t words[65];
      bit coded[$];
      segment_t s;
      if (index >= good_content[port].size()) begin
        fail($sformatf("bench: port %0d PB %0d has no segment", port, index));
        return;
      end
      s = good_content[port][index];
      for (int b = 0; b < 32; b++)
        beats[b] = segment_beat(s, b);
      pb_words(beats, segment_header(s), 8'(index), words);
      encode_pb(words, f.rate, coded);
      foreach (coded[n])
        bits.push_back(coded[n]);
      lengths.push_back(coded.size());
      pb_bits += coded.size();
    end

    load_frame(f.rsp, f.interval_count, f.totals, bits, lengths, flits, truncated);
    frame_active[port] = 1;
    if (flits.size() == 0) begin
      fail($sformatf("bench: frame %0d of port %0d has no flits", f.id, port));
      return;
    end

    boundary = lengths.size() > 0 ? lengths[0] : -1;
    foreach (flits[n]) begin
      expected_flit_t e;
      e.flit = flits[n];
      e.frame_id = f.id;
      e.index = n;
      e.rate = f.rate;
      e.pad = position >= pb_bits;
      e.pb_start = !e.pad && (n == 0 || expected[port][$].pb_end);
      position += flits[n].count;
      e.pb_end = position == boundary;
      if (e.pb_end) begin
        pb_index++;
        boundary += pb_index < lengths.size() ? lengths[pb_index] : 0;
        if (pb_index >= lengths.size())
          boundary = -1;
      end
      e.frame_end = n == flits.size() - 1;
      e.truncated = truncated;
      expected[port].push_back(e);
    end
  endfunction

  function automatic void frame_done(input int port, input expected_flit_t e);
    frame_active[port] = 0;
    completions[port].push_back(cycle);
    if (completions[port].size() > 4)
      void'(completions[port].pop_front());
    frames_done++;
    if (e.truncated)
      expect_event(EVENT_FRAME_TRUNCATED);
  endfunction

  // mapper model

  function automatic void mapper_flush();
    for (int p = 0; p < PORTS; p++) begin
      credit_due[p] = 0;
      credit_returned[p] = 0;
      flits_received[p] = 0;
      drain_queue[p].delete();
      map_credit[p] = 0;
    end
    pad_due = -1;
  endfunction

  function automatic void receive_flit();
    int p = int'(map_port);
    int free = credit_returned[p] - flits_received[p];
    expected_flit_t e;
    flit_t f;

    flits_total++;
    last_progress = cycle;
    if (flits_received[p] >= credit_returned[p])
      fail($sformatf("port %0d: flit %0d sent with only %0d credits returned", p, flits_received[p] + 1,
                     credit_returned[p]));
    flits_received[p]++;
    drain_queue[p].push_back(cycle + random_between(drain_low, drain_high));

    // nothing comes between a frame's last PB and its pad while the pad has credits
    if (pad_due >= 0 && p != pad_due)
      fail($sformatf("port %0d: a flit of port %0d came between the last PB of frame %0d and its pad",
                     pad_due, p, last_flit[pad_due].frame_id));
    pad_due = -1;

    if (map_count == 0 && drops_allowed[p] > 0) begin
      close_dropped(p);
      return;
    end
    if (map_count == 0)
      fail($sformatf("port %0d: an empty flit with no frame drop due", p));
    else if (map_count > 64)
      fail($sformatf("port %0d: map_count %0d", p, map_count));
    else if (map_count < 64 && (map_data >> map_count) != 0)
      fail($sformatf("port %0d: bits above map_count %0d are not zero", p, map_count));

    if (port_broken[p])
      return;
    if (expected[p].size() == 0) begin
      if (frames[p].size() == 0) begin
        fail($sformatf("port %0d: flit with no frame outstanding", p));
        port_broken[p] = 1;
        return;
      end
      build_frame(p);
      if (expected[p].size() == 0) begin
        port_broken[p] = 1;
        return;
      end
    end
    e = expected[p].pop_front();
    f = e.flit;
    if (map_data != f.data || int'(map_count) != f.count || int'(map_stream) != f.stream
        || map_sym_start != f.sym_start || map_sym_end != f.sym_end) begin
      fail($sformatf("port %0d frame %0d flit %0d: got stream %0d start %0b end %0b count %0d data %h, expected stream %0d start %0b end %0b count %0d data %h",
                     p, e.frame_id, e.index, map_stream, map_sym_start, map_sym_end, map_count, map_data,
                     f.stream, f.sym_start, f.sym_end, f.count, f.data));
      port_broken[p] = 1;
      return;
    end
    last_flit[p] = e;

    // R leaves room for two flits still in the link's last stage when the port opens
    if (e.pb_start && free < RESERVE[e.rate] - 2)
      fail($sformatf("port %0d frame %0d flit %0d: a PB started with %0d credits free, R is %0d",
                     p, e.frame_id, e.index, free, RESERVE[e.rate]));
    if (e.pb_end) begin
      pb_times.push_back(cycle);
      port_pb_times[p].push_back(cycle);
    end

    // The pad pauses only for a credit here, since it stays in the stream-symbol. Four
    // credits cover pulses that the block has not counted yet.
    if (e.pb_end && !f.sym_end && expected[p].size() > 0 && expected[p][0].pad && free - 1 >= 4)
      pad_due = p;

    if (e.frame_end)
      frame_done(p, e);
  endfunction

  // an empty flit closes a dropped frame, whose flits so far were a prefix of the expected ones
  function automatic void close_dropped(input int port);
    drops_allowed[port]--;
    drops_seen[port]++;
    if (map_data != 0 || map_sym_start || !map_sym_end || map_stream)
      fail($sformatf("port %0d: the flit closing a dropped frame has data %h, start %0b, end %0b, stream %0d",
                     port, map_data, map_sym_start, map_sym_end, map_stream));
    if (frame_active[port]) begin
      $display("port %0d: frame %0d dropped after %0d flits", port, last_flit[port].frame_id, last_flit[port].index + 1);
      expected[port].delete();
      frame_active[port] = 0;
    end else if (frames[port].size() > 0) begin
      $display("port %0d: frame %0d dropped before its first flit", port, frames[port][0].id);
      void'(frames[port].pop_front());
    end else begin
      fail($sformatf("port %0d: a dropped frame closed with no frame outstanding", port));
      return;
    end
    completions[port].push_back(cycle);
    if (completions[port].size() > 4)
      void'(completions[port].pop_front());
    frames_done++;
    expect_event(EVENT_FRAME_DROPPED);
    exp_frame_drops[port] = 1;
  endfunction

  function automatic void mapper_tick();
    if (map_init) begin
      init_ticks++;
      if (init_ticks == 1)
        mapper_flush();
      if (init_ticks >= 2 && map_valid)
        fail("map_valid is high while map_init is high");
      mapper_in_init = 1;
      map_credit = '0;
      return;
    end
    init_ticks = 0;

    // the mapper has flushed and hands out its depth
    if (mapper_in_init) begin
      mapper_in_init = 0;
      credit_start = rst_high_ticks;
      for (int p = 0; p < PORTS; p++)
        credit_due[p] = mapper_depth[p];
    end

    if (map_valid && rst_low_ticks < 2 && core_was_running)
      receive_flit();

    for (int p = 0; p < PORTS; p++) begin
      while (!mapper_stall[p] && drain_queue[p].size() > 0 && drain_queue[p][0] <= cycle) begin
        void'(drain_queue[p].pop_front());
        credit_due[p]++;
      end
      // one pulse per credit, with a low cycle between pulses
      if (!map_credit[p] && credit_due[p] > 0 && !credit_hold[p]) begin
        map_credit[p] = 1;
        credit_due[p]--;
        credit_returned[p]++;
      end else begin
        map_credit[p] = 0;
      end
    end
  endfunction

  // one cycle of the bench, between edges
  always @(negedge clk) begin
    if (started) begin
      segment_collect();
      tone_map_collect();
      request_collect();
      reset_watch();
      mapper_tick();
      interval_drive();
      segment_drive();
      tone_map_drive();
      request_drive();
      if (cycle - last_progress > 100000) begin
        for (int p = 0; p < PORTS; p++)
          if (!stuck_ports[p] && outstanding(p) > 0 && !port_broken[p]) begin
            fail($sformatf("port %0d: no flit for 100000 cycles with %0d frames outstanding", p, outstanding(p)));
            break;
          end
        last_progress = cycle;
      end
    end
  end

  // apb side reset watch
  int preset_low_ticks = 0;
  always @(negedge pclk) begin
    if (!presetn)
      preset_low_ticks++;
    else
      preset_low_ticks = 0;
    if (started && preset_low_ticks >= 2 && apb_pready)
      fail("apb_pready is high in APB reset");
  end

  // apb master, one access at a time from a queue

  localparam int CHECK_NONE = 0;
  localparam int CHECK_VALUE = 1;
  localparam int CHECK_STATUS = 2;
  localparam int CHECK_DISCARDS = 3;
  localparam int CHECK_MISMATCH = 4;
  localparam int CHECK_DROPS = 5;

  typedef struct {
    bit write;
    bit [11:0] address;
    bit [31:0] data;
    int check;
    bit [31:0] expected;
    bit expect_error;
    bit any_error;
    int commit_port;
    bit [8:0] clear;
    string name;
  } apb_item_t;

  apb_item_t apb_queue[$];
  port_table_t commit_queue[$];
  bit apb_busy = 0;
  bit [31:0] apb_data;
  bit apb_error;
  bit apb_aborted;

  function automatic apb_item_t apb_item(input bit write, input bit [11:0] address, input bit [31:0] data,
                                         input string name);
    apb_item_t item;
    item.write = write;
    item.address = address;
    item.data = data;
    item.check = CHECK_NONE;
    item.expected = 0;
    item.expect_error = 0;
    item.any_error = 0;
    item.commit_port = -1;
    item.clear = 0;
    item.name = name;
    return item;
  endfunction

  function automatic void apb_finish(input apb_item_t item);
    bit [31:0] want = item.expected;
    port_table_t committed;
    if (item.commit_port >= 0)
      committed = commit_queue.pop_front();
    if (!item.any_error && apb_error != item.expect_error)
      fail($sformatf("APB %s %s at %h: pslverr %0b, expected %0b", item.write ? "write" : "read", item.name,
                     item.address, apb_error, item.expect_error));
    if (apb_error && !item.expect_error)
      return;
    case (item.check)
      CHECK_STATUS: want = {23'd0, exp_status};
      CHECK_DISCARDS: want = exp_discards > 65535 ? 65535 : exp_discards;
      CHECK_MISMATCH: want = {16'd0, exp_tm_mismatch};
      CHECK_DROPS: want = {24'd0, exp_frame_drops};
      default: ;
    endcase
    if (item.check != CHECK_NONE && apb_data != want)
      fail($sformatf("%s reads %h, expected %h", item.name, apb_data, want));
    if (item.commit_port >= 0)
      active[item.commit_port] = committed;
    exp_status &= ~item.clear;
    if (item.clear[EVENT_TM_MISMATCH])
      exp_tm_mismatch = 0;
    if (item.write && item.address == REG_FRAME_DROPS)
      exp_frame_drops &= ~item.data[7:0];
  endfunction

  initial begin : apb_master
    apb_item_t item;
    int waits;
    forever begin
      @(negedge pclk);
      if (apb_queue.size() == 0 || !presetn)
        continue;
      item = apb_queue[0];
      apb_busy = 1;

      // requests stop while a commit is in flight, so each sees one table or the other
      if (item.commit_port >= 0) begin
        commit_hold = 1;
        while (req_valid)
          @(negedge pclk);
      end

      apb_aborted = 0;
      apb_psel = 1;
      apb_penable = 0;
      apb_pwrite = item.write;
      apb_paddr = item.address;
      apb_pwdata = item.write ? item.data : 32'($urandom);
      @(negedge pclk);
      apb_penable = 1;
      waits = 0;
      while (!apb_pready && !apb_aborted) begin
        @(negedge pclk);
        if (!presetn)
          apb_aborted = 1;
        waits++;
        if (waits == 1000) begin
          fail($sformatf("APB access %s at %h did not complete in 1000 pclk cycles", item.name, item.address));
          apb_aborted = 1;
        end
      end
      apb_data = apb_prdata;
      apb_error = apb_pslverr;
      if (!apb_aborted) begin
        @(negedge pclk);
        apb_finish(item);
      end else if (item.commit_port >= 0) begin
        void'(commit_queue.pop_front());
      end
      apb_psel = 0;
      apb_penable = 0;
      commit_hold = 0;
      void'(apb_queue.pop_front());
      apb_busy = 0;
    end
  end

  // scenario helpers

  task automatic step(input int count = 1);
    repeat (count) @(posedge clk);
    #(period_ns * 0.25);
  endtask

  task automatic apb_wait();
    while (apb_queue.size() > 0)
      step();
  endtask

  function automatic void reg_write(input bit [11:0] address, input bit [31:0] data, input bit expect_error = 0);
    apb_item_t item = apb_item(1, address, data, "register");
    item.expect_error = expect_error;
    apb_queue.push_back(item);
  endfunction

  function automatic void reg_check(input bit [11:0] address, input bit [31:0] want, input string name);
    apb_item_t item = apb_item(0, address, 0, name);
    item.check = CHECK_VALUE;
    item.expected = want;
    apb_queue.push_back(item);
  endfunction

  function automatic void reg_error(input bit write, input bit [11:0] address);
    apb_item_t item = apb_item(write, address, 32'h5a5a_0001, "unlisted");
    item.expect_error = 1;
    apb_queue.push_back(item);
  endfunction

  function automatic void queue_status_check(input string where);
    apb_item_t item = apb_item(0, REG_STATUS, 0, {where, ": STATUS"});
    item.check = CHECK_STATUS;
    apb_queue.push_back(item);
    item = apb_item(0, REG_SEG_DISCARDS, 0, {where, ": SEG_DISCARDS"});
    item.check = CHECK_DISCARDS;
    apb_queue.push_back(item);
    item = apb_item(0, REG_TM_MISMATCH, 0, {where, ": TM_MISMATCH"});
    item.check = CHECK_MISMATCH;
    apb_queue.push_back(item);
    item = apb_item(0, REG_FRAME_DROPS, 0, {where, ": FRAME_DROPS"});
    item.check = CHECK_DROPS;
    apb_queue.push_back(item);
  endfunction

  function automatic void queue_status_clear(input bit [8:0] bits);
    apb_item_t item = apb_item(1, REG_STATUS_CLEAR, {23'd0, bits}, "STATUS_CLEAR");
    item.clear = bits;
    apb_queue.push_back(item);
  endfunction

  task automatic check_status(input string where);
    queue_status_check(where);
    apb_wait();
  endtask

  task automatic clear_status(input bit [8:0] bits);
    queue_status_clear(bits);
    apb_wait();
  endtask

  task automatic clear_drops(input bit [7:0] ports);
    reg_write(REG_FRAME_DROPS, {24'd0, ports});
    apb_wait();
  endtask

  // table registers in address order: HALF_CYCLE, INTERVAL_COUNT, INTERVAL_END, CAPACITY0, CAPACITY1

  function automatic int table_field(input port_table_t t, input int index);
    if (index == 0)
      return t.half_cycle;
    if (index == 1)
      return t.interval_count;
    if (index < 8)
      return t.interval_end[index - 2];
    if (index < 14)
      return t.capacity[0][index - 8];
    return t.capacity[1][index - 14];
  endfunction

  function automatic void write_shadow(input port_table_t t);
    /*verilator unroll_disable*/
    for (int index = 0; index < 20; index++)
      if (table_field(t, index) != table_field(shadow, index))
        reg_write(REG_HALF_CYCLE + 12'(4 * index), 32'(table_field(t, index)));
    shadow = t;
  endfunction

  function automatic void commit_table(input int port, input port_table_t t);
    apb_item_t item = apb_item(1, REG_COMMIT, 32'(port), "COMMIT");
    item.commit_port = port;
    commit_queue.push_back(t);
    apb_queue.push_back(item);
  endfunction

  task automatic set_table(input int port, input port_table_t t);
    write_shadow(t);
    commit_table(port, t);
    apb_wait();
  endtask

  function automatic port_table_t flat_table(input int half_cycle, input int bits0, input int bits1);
    port_table_t t = '{default: 0};
    t.half_cycle = half_cycle;
    t.interval_count = 1;
    t.interval_end[0] = half_cycle - 1;
    t.capacity[0][0] = bits0;
    t.capacity[1][0] = bits1;
    return t;
  endfunction

  task automatic wait_maps();
    int waited = 0;
    while (tm_queue.size() > 0 || tm_busy) begin
      step();
      waited++;
      if (waited > 20000) begin
        fail("tone-map loads did not complete");
        return;
      end
    end
    step(64);
  endtask

  task automatic wait_segments();
    int waited = 0;
    bit busy = 1;
    while (busy) begin
      busy = seg_busy;
      for (int p = 0; p < PORTS; p++)
        busy |= seg_queue[p].size() > 0;
      step();
      waited++;
      if (waited > 200000) begin
        fail("segments were not taken");
        return;
      end
    end
  endtask

  task automatic wait_requests();
    int waited = 0;
    while (req_queue.size() > 0 || req_valid || req_pending) begin
      step();
      waited++;
      if (waited > 20000) begin
        fail("requests were not answered");
        return;
      end
    end
  endtask

  function automatic bit traffic_done(input bit [7:0] ports);
    for (int p = 0; p < PORTS; p++)
      if (ports[p] && !port_broken[p] && (outstanding(p) > 0 || expected[p].size() > 0 || (auto_on[p] && auto_left[p] > 0)))
        return 0;
    if ((req_pending || req_valid) && ports[req_current[2:0]])
      return 0;
    foreach (req_queue[k])
      if (ports[req_queue[k][2:0]])
        return 0;
    return 1;
  endfunction

  task automatic wait_frames(input bit [7:0] ports = 8'hff, input int limit = 600000);
    int waited = 0;
    while (!traffic_done(ports & ~stuck_ports)) begin
      step();
      waited++;
      if (waited > limit) begin
        for (int p = 0; p < PORTS; p++)
          if (ports[p] && outstanding(p) > 0)
            fail($sformatf("port %0d: %0d frames did not finish (%0d flits left of the current one)",
                           p, outstanding(p), expected[p].size()));
        return;
      end
    end
    step(8);
  endtask

  task automatic check_slot_free(input string where);
    bit [15:0] want = 0;
    step(8);
    for (int ps = 0; ps < PORT_STREAMS; ps++)
      want[ps] = slot_tags[ps].size() < 2;
    if (tm_slot_free != want)
      fail($sformatf("%s: tm_slot_free %h, expected %h", where, tm_slot_free, want));
  endtask

  task automatic set_interval(input int port, input int interval);
    ivl_target[port] = interval;
    while (ivl_now[port] != interval)
      step();
    step(24);
  endtask

  task automatic core_reset(input real length_ns);
    step();
    rst_n = 0;
    #(length_ns);
    rst_n = 1;
    while (!core_running)
      step();
  endtask

  // power-up: both resets from time zero, released apart
  task automatic power_up();
    started = 1;
    #61.3;
    presetn = 1;
    #22.4;
    rst_n = 1;
    while (!core_running)
      step();
    step(8);
  endtask

  task automatic check_idle_outputs(input string where);
    bit ok;
    step();
    ok = seg_tready === 1 && tm_ready === 1 && req_ready === 1 && rsp_valid === 0 && rsp_data === '0
         && map_valid === 0 && map_data === '0 && map_port === '0 && map_stream === 0
         && map_sym_start === 0 && map_sym_end === 0 && map_count === '0 && map_init === 0
         && seg_slot_free === 8'hff && tm_slot_free === 16'hffff && apb_pready === 0
         && apb_pslverr === 0 && apb_prdata === '0;
    if (!ok)
      fail($sformatf({"%s: outputs seg_tready %b tm_ready %b req_ready %b rsp_valid %b rsp_data %h map_valid %b map_data %h ",
                      "map_port %h map_stream %b map_sym_start %b map_sym_end %b map_count %h map_init %b seg_slot_free %h ",
                      "tm_slot_free %h apb_pready %b apb_pslverr %b apb_prdata %h"},
                     where, seg_tready, tm_ready, req_ready, rsp_valid, rsp_data, map_valid, map_data,
                     map_port, map_stream, map_sym_start, map_sym_end, map_count, map_init, seg_slot_free,
                     tm_slot_free, apb_pready, apb_pslverr, apb_prdata));
  endtask

  task automatic full_load_setup(input bit [7:0] ports);
    for (int p = 0; p < PORTS; p++)
      if (ports[p])
        set_table(p, flat_table(200, 10240, 10240));
    for (int p = 0; p < PORTS; p++)
      if (ports[p])
        for (int s = 0; s < 2; s++)
          send_map(make_map(2 * p + s, 0, 10, 1024, 0));
    wait_maps();
  endtask

  task automatic start_traffic(input int port, input int frames_to_send, input int rate,
                               input int demand_low, input int demand_high, input int count_low,
                               input int count_high);
    auto_rate[port] = rate;
    auto_demand_low[port] = demand_low;
    auto_demand_high[port] = demand_high;
    auto_count_low[port] = count_low;
    auto_count_high[port] = count_high;
    auto_left[port] = frames_to_send;
    seg_auto[port] = 1;
    auto_on[port] = 1;
  endtask

  task automatic stop_traffic(input int port);
    auto_on[port] = 0;
    auto_left[port] = 0;
  endtask

  // every listed port keeps its share while another port is held; a PB counts when its
  // last coded bit leaves within the hold, and its bits are taken over the whole hold,
  // so a port that stops in the hold shows it
  bit meter_busy = 0;

  task automatic hold_meter(input bit [7:0] ports, input int length, input string name);
    longint from = cycle;
    int first[PORTS];
    real lowest = -1.0;
    meter_busy = 1;
    for (int p = 0; p < PORTS; p++)
      first[p] = port_pb_times[p].size();
    step(length);

    for (int p = 0; p < PORTS; p++) begin
      int count = 0;
      real mbps;
      if (!ports[p])
        continue;
      for (int k = first[p]; k < port_pb_times[p].size(); k++)
        if (port_pb_times[p][k] < from + length)
          count++;
      mbps = real'(count * PB_INFO_BITS) * 1000.0 / (real'(length) * period_ns);
      $display("%s: port %0d sent %0d PBs in the hold of %0d cycles, %0.1f Mb/s", name, p, count, length, mbps);
      if (mbps < PORT_SHARE_MBPS)
        fail($sformatf("%s: port %0d kept %0.1f Mb/s over the hold, below %0.1f", name, p, mbps, PORT_SHARE_MBPS));
      if (lowest < 0.0 || mbps < lowest)
        lowest = mbps;
    end
    $display("FIGURE %s_mbps %0d", name, int'(lowest));
    meter_busy = 0;
  endtask

  // runs

  // Sign-off allows twelve runs, so some runs go on with a second test after a
  // core reset, which clears the bench's view of the core as well. The later
  // test's power_up() then returns at once.
  task automatic restart_core();
    core_reset(45.0);
    for (int p = 0; p < PORTS; p++)
      set_interval(p, 0);
  endtask

  task automatic test_power_up();
    bit [31:0] data;
    port_table_t t;

    power_up();
    check_idle_outputs("after reset");

    // register file after reset
    reg_check(REG_ID, ID_VALUE, "ID");
    check_status("after reset");
    reg_check(REG_IVL_CURRENT, 0, "IVL_CURRENT");
    reg_check(REG_HALF_CYCLE, 0, "HALF_CYCLE");
    reg_check(REG_INTERVAL_COUNT, 0, "INTERVAL_COUNT");
    for (int j = 0; j < 6; j++) begin
      reg_check(REG_INTERVAL_END + 12'(4 * j), 0, "INTERVAL_END");
      reg_check(REG_CAPACITY0 + 12'(4 * j), 0, "CAPACITY0");
      reg_check(REG_CAPACITY1 + 12'(4 * j), 0, "CAPACITY1");
    end

    // unused bits read as zero
    reg_write(REG_HALF_CYCLE, 32'hffff_ffff);
    reg_check(REG_HALF_CYCLE, 32'h0000_00ff, "HALF_CYCLE");
    reg_write(REG_INTERVAL_COUNT, 32'hffff_fffe);
    reg_check(REG_INTERVAL_COUNT, 32'h0000_0006, "INTERVAL_COUNT");
    reg_write(REG_INTERVAL_END + 12'd20, 32'h1234_56a5);
    reg_check(REG_INTERVAL_END + 12'd20, 32'h0000_00a5, "INTERVAL_END5");
    reg_write(REG_CAPACITY0 + 12'd8, 32'hffff_ffff);
    reg_check(REG_CAPACITY0 + 12'd8, 32'h0000_7fff, "CAPACITY0 2");
    reg_write(REG_CAPACITY1 + 12'd12, 32'h8000_2a55);
    reg_check(REG_CAPACITY1 + 12'd12, 32'h0000_2a55, "CAPACITY1 3");
    shadow.half_cycle = 255;
    shadow.interval_count = 6;
    shadow.interval_end[5] = 'ha5;
    shadow.capacity[0][2] = 'h7fff;
    shadow.capacity[1][3] = 'h2a55;

    // errors change nothing
    reg_write(REG_ID, 32'h0, 1);
    reg_check(REG_ID, ID_VALUE, "ID after a write");
    reg_write(REG_STATUS, 32'hff, 1);
    reg_write(REG_SEG_DISCARDS, 32'h5, 1);
    reg_write(REG_TM_MISMATCH, 32'h5, 1);
    reg_write(REG_IVL_CURRENT, 32'h5, 1);
    reg_error(0, 12'h01c);
    reg_write(REG_FRAME_DROPS, 32'h5a5a_00ff);
    reg_error(0, 12'h074);
    reg_error(0, 12'hffc);
    reg_error(1, 12'h800);
    reg_check(REG_HALF_CYCLE, 32'h0000_00ff, "HALF_CYCLE after errors");
    reg_write(REG_STATUS_CLEAR, 32'hff);
    check_status("after register errors");

    // interval indices
    for (int p = 0; p < PORTS; p++)
      ivl_target[p] = p % 6;
    step(40);
    data = 0;
    for (int p = 0; p < PORTS; p++)
      data[3 * p +: 3] = 3'(p % 6);
    reg_check(REG_IVL_CURRENT, data, "IVL_CURRENT");
    apb_wait();
    for (int p = 0; p < PORTS; p++)
      ivl_target[p] = 0;
    step(40);

    // one frame at rate 1/2
    t = flat_table(50, 6000, 4000);
    set_table(5, t);
    send_map(make_map(10, 0, 6, 1000, 0));
    send_map(make_map(11, 0, 4, 1000, 0));
    wait_maps();
    send_good(5, 2);
    send_request(5, 3, 4, 0, 2);
    wait_frames();
    check_status("after one frame");
  endtask

  task automatic test_workload();
    int frames_per_port = 3;
    int window_from;
    int window_to;
    real window_ns;
    int throughput;
    int reloads = 0;

    rsp_ready_percent = 100;
    drain_low = 1;
    drain_high = 8;
    power_up();
    full_load_setup(8'hff);

    // 64-symbol frames of 8 PBs at 16/18 on every port
    for (int p = 0; p < PORTS; p++)
      start_traffic(p, frames_per_port, 2, 8, 8, 64, 64);

    // same-tag reloads rewrite both slots of every port-stream
    while (!traffic_done(8'hff)) begin
      step(500);
      if (reloads < 5 && frames_done >= (reloads + 1) * PORTS * frames_per_port / 7 && tm_queue.size() == 0 && !tm_busy) begin
        for (int ps = 0; ps < PORT_STREAMS; ps++)
          send_map(make_map(ps, 0, 10, 1024, 0));
        reloads++;
      end
      if (cycle > 2000000) begin
        fail("workload did not finish");
        break;
      end
    end
    wait_frames();
    wait_maps();
    if (reloads < 5)
      fail($sformatf("only %0d tone-map reloads were made", reloads));

    // steady state leaves out the first and last eighth of the PBs
    window_from = pb_times.size() / 8;
    window_to = pb_times.size() - 1 - pb_times.size() / 8;
    window_ns = real'(pb_times[window_to] - pb_times[window_from]) * period_ns;
    throughput = int'(real'((window_to - window_from) * PB_INFO_BITS) * 1000.0 / window_ns);
    $display("workload: %0d PBs, %0d frames, %0d responses, steady window %0d PBs in %0.0f ns",
             pb_times.size(), frames_done, responses, window_to - window_from, window_ns);
    $display("FIGURE throughput_mbps %0d", throughput);
    $display("FIGURE request_latency_cycles %0d", max_latency);
    check_slot_free("after the workload");
    check_status("after the workload");
    credit_hold_run();
  endtask

  // port 5's mapper keeps every credit back in mid-frame while the other seven run
  task automatic credit_hold_run();
    int held = 5;
    longint hold_start;
    for (int p = 0; p < PORTS; p++)
      if (p != held)
        start_traffic(p, 3, 2, 8, 8, 64, 64);
    start_traffic(held, 2, 0, 8, 8, 64, 64);
    while (flits_received[held] < 200)
      step();

    mapper_stall[held] = 1;
    hold_start = cycle;
    hold_meter(8'hff & ~(8'h01 << held), HOLD_CYCLES, "credit_hold");
    check_credit_stop(held, "in the credit hold");
    mapper_stall[held] = 0;
    $display("credit_hold: port %0d held for %0d cycles with %0d frames outstanding", held, cycle - hold_start,
             outstanding(held));
    wait_frames();
    check_slot_free("after the credit hold");
    check_status("after the credit hold");
  endtask

  task automatic test_interleaved();
    port_table_t t;
    tone_map_t m;

    rsp_ready_percent = 70;
    seg_idle_percent = 20;
    seg_tuser_noise = 1;
    tm_noise = 1;
    req_noise = 1;
    drain_low = 1;
    drain_high = 40;
    for (int p = 0; p < PORTS; p++)
      mapper_depth[p] = random_between(259, 480);
    power_up();
    ivl_noise = 1;

    // two intervals, maps of random entries, capacities equal to the map totals
    for (int p = 0; p < PORTS; p++) begin
      t = '{default: 0};
      t.half_cycle = 40;
      t.interval_count = 2;
      t.interval_end[0] = 19;
      t.interval_end[1] = 39;
      for (int s = 0; s < 2; s++)
        for (int j = 0; j < 2; j++) begin
          m = make_map(2 * p + s, j, 0, 0, 1000 * p + 100 * s + 10 * j + 1);
          t.capacity[s][j] = m.total;
          plan_map(m);
        end
      set_table(p, t);
      for (int s = 0; s < 2; s++)
        for (int j = 0; j < 2; j++)
          send_map(planned[2 * p + s][j]);
    end
    wait_maps();
    check_slot_free("two maps a port-stream");

    for (int p = 0; p < PORTS; p++)
      start_traffic(p, 5, -1, 0, 6, 1, 16);
    wait_frames();
    check_status("after interleaved traffic");
  endtask

  task automatic test_segments();
    int discards;

    seg_tuser_noise = 1;
    power_up();
    for (int p = 0; p < 4; p++)
      set_table(p, flat_table(100, 10240, 10240));
    for (int ps = 0; ps < 8; ps++)
      send_map(make_map(ps, 0, 10, 1024, 0));
    wait_maps();

    // short and long segments are discarded
    send_bad(0, SHORT, 10);
    send_bad(0, LONG, 40);
    send_bad(0, SHORT, 1);
    send_bad(0, LONG, 33);
    send_bad(2, SHORT, 31);
    wait_segments();
    step(40);
    if (seg_slot_free !== 8'hff)
      fail($sformatf("seg_slot_free %h after discarded segments", seg_slot_free));
    check_status("after short and long segments");

    // the discards took no slot and no sequence number
    send_good(0, 1);
    send_request(0, 7, 4, 0, 1);
    wait_frames();

    // a full port: two staged segments, then an overrun
    send_good(1, 2);
    wait_segments();
    step(40);
    if (seg_slot_free[1] !== 0)
      fail("seg_slot_free[1] is high with both slots full");
    if (seg_slot_free !== 8'hfd)
      fail($sformatf("seg_slot_free %h with port 1 full", seg_slot_free));
    overrun_ready_low = 0;
    send_bad(1, OVERRUN, 32);
    send_bad(1, OVERRUN, 32);
    send_good(3, 1);
    wait_segments();
    if (overrun_ready_low > 0)
      fail($sformatf("seg_tready was low for %0d cycles of an overrun", overrun_ready_low));
    step(40);
    check_status("after an overrun");

    // the staged segments are the next PBs of port 1
    send_request(1, 0, 64, 1, 2);
    send_request(3, 50, 2, 2, 1);
    wait_frames();
    step(40);
    if (seg_slot_free !== 8'hff)
      fail($sformatf("seg_slot_free %h after the staged PBs left", seg_slot_free));

    // segments of several ports with gaps between beats
    seg_idle_percent = 30;
    for (int p = 0; p < 4; p++)
      start_traffic(p, 3, p % 3, 1, 5, 1, 4);
    wait_frames();

    // STATUS_CLEAR leaves the counter
    discards = exp_discards;
    clear_status(8'h03);
    check_status("after STATUS_CLEAR");
    if (discards != 7)
      fail($sformatf("bench: %0d discards counted, 7 sent", discards));
  endtask

  task automatic test_tone_maps();
    port_table_t t;
    tone_map_t maps[2][6];
    tone_map_t m;

    tm_noise = 1;
    power_up();

    // port 0 has six intervals of ten symbols, each with its own maps
    maps[0][0] = make_map(0, 0, 10, 1024, 0);
    maps[1][0] = make_map(1, 0, 10, 1024, 0);
    maps[0][1] = make_map(0, 1, 8, 1024, 0);
    maps[1][1] = make_map(1, 1, 9, 1000, 0);
    maps[0][2] = make_map(0, 2, 6, 1024, 0);
    maps[1][2] = make_map(1, 2, 10, 512, 0);
    maps[0][3] = make_map(0, 3, 10, 300, 0);
    maps[1][3] = make_map(1, 3, 4, 1024, 0);
    maps[0][4] = make_map(0, 4, 9, 700, 0);
    maps[1][4] = make_map(1, 4, 5, 1024, 0);
    maps[0][5] = make_map(0, 5, 3, 1024, 0);
    maps[1][5] = make_map(1, 5, 3, 1024, 0);
    t = '{default: 0};
    t.half_cycle = 60;
    t.interval_count = 6;
    for (int j = 0; j < 6; j++) begin
      t.interval_end[j] = 10 * j + 9;
      t.capacity[0][j] = maps[0][j].total;
      t.capacity[1][j] = maps[1][j].total;
    end
    set_table(0, t);

    // a frame before any map waits for it
    plan_map(maps[0][0]);
    plan_map(maps[1][0]);
    send_good(0, 2);
    send_request(0, 0, 3, 0, 2);
    wait_requests();
    step(6000);
    if (flits_received[0] != 0)
      fail("port 0 sent flits before its tone maps were loaded");
    expect_event(EVENT_FRAME_LATE);
    check_status("frame waiting for its map");
    send_map(maps[0][0]);
    send_map(maps[1][0]);
    wait_frames();
    clear_status(8'h40);
    check_status("after the late frame");

    // a load that overlaps the change from interval 0 to 1
    send_map(maps[1][1]);
    wait_maps();
    send_map(maps[0][1]);
    while (!(tm_busy && tm_now.stream == 0 && tm_beat >= 16))
      step();
    ivl_target[0] = 1;
    wait_maps();
    while (ivl_now[0] != 1)
      step();
    step(24);
    check_slot_free("after the overlapping load");
    send_good(0, 3);
    send_request(0, 12, 4, 1, 3);
    wait_frames();

    // the next interval preloaded, and a frame across the boundary
    send_map(maps[0][2]);
    send_map(maps[1][2]);
    wait_maps();
    check_slot_free("two intervals loaded");
    send_good(0, 5);
    send_request(0, 18, 4, 0, 5);
    wait_frames();

    // replacement with the same tag, after a new capacity is committed
    set_interval(0, 2);
    check_slot_free("interval 2 current");
    maps[0][2] = make_map(0, 2, 7, 1024, 0);
    t.capacity[0][2] = maps[0][2].total;
    set_table(0, t);
    send_map(maps[0][2]);
    wait_maps();
    check_slot_free("after the replacement");
    send_good(0, 2);
    send_request(0, 21, 3, 2, 2);
    wait_frames();
    check_status("after the replacement");

    // a load held while both slots are valid
    send_map(maps[0][3]);
    send_map(maps[1][3]);
    wait_maps();
    check_slot_free("intervals 2 and 3 loaded");
    send_map(maps[0][4]);
    step(400);
    if (!tm_busy || tm_beat > 3)
      fail($sformatf("a load into two valid slots went on (%0d beats taken)", tm_beat));
    if (tm_ready)
      fail("tm_ready is high while the load is held");
    if (tm_slot_free[0])
      fail("tm_slot_free[0] is high with both slots valid");

    // index jump from 2 to 4 releases interval 2
    ivl_target[0] = 4;
    wait_maps();
    send_map(maps[1][4]);
    wait_maps();
    step(24);
    reg_check(REG_IVL_CURRENT, 32'h4, "IVL_CURRENT after the jump");
    apb_wait();
    send_request(0, 35, 2, 0, 0);
    send_good(0, 2);
    send_request(0, 41, 3, 2, 2);
    wait_frames();

    // a short load, a long load and an entry above 10 on port 1
    set_table(1, flat_table(30, 0, 0));
    m = make_map(2, 0, 10, 1024, 0);
    m.kind = SHORT;
    m.beats = 20;
    send_map(m);
    m.kind = LONG;
    m.beats = 36;
    send_map(m);
    wait_maps();
    check_slot_free("after loads of the wrong length");
    m = make_map(2, 0, 7, 1024, 0);
    m.bad_carrier = 100;
    m.total = map_sum(m);
    t = flat_table(30, m.total, maps[1][1].total);
    set_table(1, t);
    send_map(m);
    m = maps[1][1];
    m.stream = 3;
    m.interval = 0;
    send_map(m);
    wait_maps();
    send_good(1, 1);
    send_request(1, 0, 2, 1, 1);
    wait_frames();
    check_status("after the tone-map errors");
    map_hold();
  endtask

  // Port-stream ps loads interval 0 into slot 1 while its port moves from 0 to 1,
  // the change coming offset cycles after the first beat. The slot must be free
  // again after the move to 2. A known completion is checked, an unknown one measured.
  // Behind another load, the first beat waits in the store and the change comes
  // one cycle after it.
  task automatic ended_load(input int port, input int side, input int offset, input bit behind,
                            input string name, inout int completion, output bit ok);
    int ps = 2 * port + side;
    int other = ps ^ 1;
    int seen = -1;
    int waited = 0;

    ok = 0;
    send_map(make_map(other, 2, 10, 100, 0));
    send_map(make_map(ps, 1, 10, 100, 0));
    if (behind) begin
      // the first beat is taken behind the last of interval 1's map and waits for its sum
      send_map(make_map(ps, 0, 10, 100, 0));
      while (!(tm_busy && tm_now.interval == 0 && tm_beat == 0))
        step();
      ivl_target[port] = 1;
      step();
      if (tm_beat != 1 || tm_ready)
        fail($sformatf("bench: %s: the first beat did not wait (beat %0d, tm_ready %b)", name, tm_beat, tm_ready));
    end else begin
      wait_maps();
      send_map(make_map(ps, 0, 10, 100, 0));
      if (offset == 0)
        ivl_target[port] = 1;

      // both slots are valid from the edge at which the load completes
      while (waited < offset || seen < 0) begin
        step();
        waited++;
        if (!tm_slot_free[ps] && seen < 0)
          seen = waited;
        if (waited == offset)
          ivl_target[port] = 1;
        if (waited > 400) begin
          fail($sformatf("%s: the load of interval 0 did not complete", name));
          return;
        end
      end
      if (completion < 0)
        completion = seen;
      else if (seen != completion)
        fail($sformatf("bench: %s: load completed %0d cycles after its first beat, expected %0d", name, seen, completion));
    end
    wait_maps();
    step(100);

    set_interval(port, 2);
    release_slots(port, 0);
    send_map(make_map(ps, 2, 10, 100, 0));
    wait_maps();
    if (!tm_slot_free[ps]) begin
      fail($sformatf("%s: tm_slot_free[%0d] low after the interval 2 load, interval 0 still holds a slot", name, ps));
      return;
    end
    send_map(make_map(other, 3, 10, 100, 0));
    wait_maps();
    if (tm_slot_free[other])
      fail($sformatf("%s: port-stream %0d lost its map of interval 2", name, other));
    send_map(make_map(ps, 3, 10, 100, 0));
    wait_maps();
    check_slot_free(name);

    // a frame over intervals 2 and 3 uses the new maps
    send_good(port, 2);
    send_request(port, 25, 10, 0, 2);
    wait_frames();

    set_interval(port, 3);
    set_interval(port, 0);
    check_slot_free({name, ", back in interval 0"});
    ok = 1;
  endtask

  // a failed case leaves a map of interval 0 behind, so the next starts after a core reset
  task automatic tm_release_restart(input port_table_t t);
    core_reset(45.0);
    set_table(0, t);
    set_table(1, t);
    set_interval(0, 0);
    set_interval(1, 0);
  endtask

  task automatic test_tm_release();
    port_table_t t = '{default: 0};
    int completion = -1;
    int offsets[$];
    bit ok;

    power_up();
    t.half_cycle = 40;
    t.interval_count = 4;
    t.interval_end = '{9, 19, 29, 39, 40, 41};
    for (int j = 0; j < 6; j++) begin
      t.capacity[0][j] = 1000;
      t.capacity[1][j] = 1000;
    end
    set_table(0, t);
    set_table(1, t);

    // change after the load completed, which times it, then at the first, a middle
    // and the last beat, after the last beat, in the completion cycle and the one after
    ended_load(0, 0, 60, 0, "change 29 cycles after the last beat", completion, ok);
    if (!ok)
      tm_release_restart(t);
    offsets = '{0, 16, 31, 32, 52, completion - 2, completion - 1};
    foreach (offsets[k]) begin
      ended_load(0, 0, offsets[k], 0, $sformatf("change %0d cycles after the first beat", offsets[k]), completion, ok);
      if (!ok)
        tm_release_restart(t);
    end
    ended_load(1, 1, completion - 2, 0, "port-stream 3, change in the completion cycle", completion, ok);
    if (!ok)
      tm_release_restart(t);
    ended_load(0, 0, 0, 1, "change while the first beat waits behind a load", completion, ok);
    if (!ok)
      tm_release_restart(t);

    // a change one cycle before the first beat leaves a map for the next interval 0
    send_map(make_map(0, 1, 10, 100, 0));
    wait_maps();
    ivl_target[0] = 1;
    step();
    send_map(make_map(0, 0, 10, 100, 0));
    wait_maps();
    set_interval(0, 2);
    send_map(make_map(0, 2, 10, 100, 0));
    wait_maps();
    if (tm_slot_free[0])
      fail("a map loaded after its interval ended was released at the next change");
    check_slot_free("load after the change");
    set_interval(0, 3);
    set_interval(0, 0);
    set_interval(0, 1);
    check_slot_free("interval 0 left again");

    // a change of another interval of the port during the load
    send_map(make_map(0, 3, 10, 100, 0));
    step(16);
    ivl_target[0] = 2;
    wait_maps();
    set_interval(0, 3);

    // a change of another port from the same interval during the load
    send_map(make_map(0, 0, 10, 100, 0));
    step(16);
    ivl_target[1] = 1;
    wait_maps();
    step(24);
    if (tm_slot_free[0])
      fail("interval 3's map, loaded while the index left 1, was released when it left 2");
    check_slot_free("intervals 3 and 0 loaded");
    set_interval(0, 0);
    send_map(make_map(0, 1, 10, 100, 0));
    wait_maps();
    if (tm_slot_free[0])
      fail("port 0's map of interval 0 was released by port 1 leaving interval 0");
    check_slot_free("intervals 0 and 1 loaded");
    set_interval(0, 1);
    set_interval(0, 2);
    check_slot_free("all released");
    check_status("after the loads");
  endtask

  task automatic wait_dropped(input int port, input int count);
    int waited = 0;
    while (drops_seen[port] < count && waited < 50000) begin
      step();
      waited++;
    end
    if (drops_seen[port] < count)
      fail($sformatf("port %0d: %0d frames dropped, expected %0d", port, drops_seen[port], count));
  endtask

  // port 0 never gets stream 1's map of interval 1, while ports 1 to 7 carry the workload
  task automatic map_hold();
    port_table_t t;
    tone_map_t maps[2][4];
    int first_flit;
    int prefix_flits = 7 * 16;  // the stream-symbols up to stream 0 of symbol 10, 1,000 bits in 16 flits

    // four intervals of ten symbols, the first two with 100 carriers of 10 bits a stream
    set_interval(0, 3);
    set_interval(0, 0);
    t = '{default: 0};
    t.half_cycle = 40;
    t.interval_count = 4;
    for (int j = 0; j < 4; j++) begin
      t.interval_end[j] = 10 * j + 9;
      for (int s = 0; s < 2; s++) begin
        maps[s][j] = make_map(s, j, 10, j < 2 ? 100 : 1024, 0);
        t.capacity[s][j] = maps[s][j].total;
      end
    end
    set_table(0, t);
    full_load_setup(8'hfe);
    send_map(maps[0][0]);
    send_map(maps[0][1]);
    send_map(maps[1][0]);
    send_map(maps[1][2]);
    plan_map(maps[1][1]);
    wait_maps();
    for (int p = 1; p < PORTS; p++)
      start_traffic(p, 3, 2, 8, 8, 64, 64);
    step(10000);

    meter_busy = 1;
    fork
      hold_meter(8'hfe, HOLD_CYCLES, "map_hold");
    join_none

    // a frame of pad only that runs from interval 0 into 1 and stops before stream 1 there,
    // then two PBs in interval 1
    first_flit = flits_received[0];
    send_request(0, 7, 4, 0, 1);
    send_good(0, 2);
    send_request(0, 12, 5, 2, 2);
    wait_requests();
    step(3000);
    if (flits_received[0] - first_flit != prefix_flits)
      fail($sformatf("port 0 sent %0d flits of a frame waiting for interval 1, expected %0d",
                     flits_received[0] - first_flit, prefix_flits));
    if (seg_slot_free[0] !== 0)
      fail("seg_slot_free[0] is high while the next frame's PBs wait");
    expect_event(EVENT_FRAME_LATE);
    check_status("pad waiting for interval 1");
    clear_status(9'h040);

    // one interval change: the frame still waits, with no new event
    set_interval(0, 1);
    send_map(maps[0][2]);
    send_map(maps[1][3]);
    wait_maps();
    check_status("one change into the wait");

    // the second change drops it, and the next frame starts its own wait
    drops_allowed[0] = 1;
    set_interval(0, 2);
    step(500);
    if (drops_seen[0] != 1)
      fail("port 0: the frame waiting for interval 1 was not dropped at the second interval change");
    if (flits_received[0] - first_flit != prefix_flits + 1)
      fail($sformatf("port 0 sent %0d flits of the dropped frame, expected %0d and the closing flit",
                     flits_received[0] - first_flit, prefix_flits));
    expect_event(EVENT_FRAME_LATE);
    check_status("first frame dropped");
    if (seg_slot_free[0] !== 0)
      fail("seg_slot_free[0] is high while the waiting frame's PBs wait");
    clear_status(9'h140);
    clear_drops(8'h01);
    send_map(maps[0][3]);
    wait_maps();
    set_interval(0, 3);
    check_status("second frame after one change");

    // its PBs are discarded in dispatch order before its closing flit
    drops_allowed[0] = 1;
    set_interval(0, 0);
    wait_dropped(0, 2);
    if (flits_received[0] - first_flit != prefix_flits + 2)
      fail($sformatf("port 0 sent %0d flits of its dropped frames, expected %0d and two closing flits",
                     flits_received[0] - first_flit, prefix_flits));
    check_status("second frame dropped");

    // later frames are whole
    for (int s = 0; s < 2; s++)
      send_map(maps[s][0]);
    wait_maps();
    send_good(0, 2);
    send_request(0, 0, 9, 0, 2);
    send_request(0, 5, 1, 1, 0);
    wait_frames(8'h01);
    while (meter_busy)
      step();
    wait_frames();
    check_slot_free("after the map hold");
    check_status("after the map hold");
  endtask

  task automatic test_tables();
    port_table_t t;

    rsp_ready_percent = 80;
    power_up();
    for (int p = 0; p < 4; p++)
      set_table(p, flat_table(100, 10240, 10240));
    for (int ps = 0; ps < 8; ps++)
      send_map(make_map(ps, 0, 10, 1024, 0));
    wait_maps();
    start_traffic(0, 12, 2, 2, 6, 4, 4);
    start_traffic(1, 3, 1, 2, 6, 4, 4);
    start_traffic(2, 3, 0, 1, 3, 4, 4);
    start_traffic(3, 12, 1, 2, 6, 4, 4);
    step(3000);

    // port 1 moves to new capacities while the others run
    while (auto_left[1] > 0)
      step();
    stop_traffic(1);
    wait_frames(8'h02);
    t = flat_table(100, 8192, 6000);
    set_table(1, t);
    send_map(make_map(2, 0, 8, 1024, 0));
    send_map(make_map(3, 0, 10, 600, 0));
    wait_maps();
    check_slot_free("after the new maps of port 1");
    start_traffic(1, 4, 0, 1, 4, 4, 8);

    // a deliberately mismatched map on port 2 truncates its frame
    while (auto_left[2] > 0)
      step();
    stop_traffic(2);
    wait_frames(8'h04);
    send_map(make_map(4, 0, 8, 1024, 0));
    wait_maps();
    check_status("after a mismatched map");
    send_good(2, 4);
    send_request(2, 10, 1, 2, 4);
    wait_frames(8'h04);
    check_status("after a truncated frame");

    // a capacity below the map pads the frame
    t = flat_table(100, 10240, 5000);
    set_table(2, t);
    send_map(make_map(5, 0, 6, 1000, 0));
    wait_maps();
    send_good(2, 1);
    send_request(2, 30, 2, 1, 1);
    wait_frames(8'h04);
    check_status("after a padded frame");
    clear_status(8'h30);
    check_status("after STATUS_CLEAR");

    // port 2 back in step
    t = flat_table(100, 10240, 10240);
    set_table(2, t);
    send_map(make_map(4, 0, 10, 1024, 0));
    send_map(make_map(5, 0, 10, 1024, 0));
    wait_maps();
    start_traffic(2, 3, 2, 2, 6, 2, 2);
    wait_frames();
    check_status("after the table changes");
    interval_walk();
  endtask

  function automatic int symbol_in(input int port, input int interval);
    port_table_t t = active[port];
    int choices[$];
    for (int s = 0; s < t.half_cycle; s++)
      if (symbol_interval(t, s) == interval)
        choices.push_back(s);
    return choices.size() > 0 ? choices[$urandom_range(choices.size() - 1)] : 0;
  endfunction

  // symbols from the start that stay in the current and the next interval, whose maps are loaded
  function automatic int loaded_span(input int port, input int start);
    port_table_t t = active[port];
    int current = ivl_now[port];
    int next = next_interval(current, t.interval_count);
    int span = 0;
    while (span < 64) begin
      int j = symbol_interval(t, (start + span) % t.half_cycle);
      if (j != current && j != next)
        break;
      span++;
    end
    return span;
  endfunction

  // six intervals of random lengths and a distinct capacity per stream and interval,
  // each the total of a random map; every port steps through all six with requests
  task automatic interval_walk();
    tone_map_t maps[PORT_STREAMS][6];
    bit taken[int];
    port_table_t t;

    for (int p = 0; p < PORTS; p++) begin
      int symbol = 0;
      t = '{default: 0};
      t.interval_count = 6;
      for (int j = 0; j < 6; j++) begin
        symbol += random_between(2, 7);
        t.interval_end[j] = symbol - 1;
      end
      t.half_cycle = symbol + random_between(0, 2);
      for (int s = 0; s < 2; s++)
        for (int j = 0; j < 6; j++) begin
          tone_map_t m;
          do
            m = spread_map(2 * p + s, j, int'($urandom_range(32'h7fff_ffff, 1)), random_between(3, 100));
          while (taken.exists(m.total));
          taken[m.total] = 1;
          maps[2 * p + s][j] = m;
          t.capacity[s][j] = m.total;
        end
      set_table(p, t);
      seg_auto[p] = 1;
    end
    for (int j = 0; j < 2; j++)
      for (int ps = 0; ps < PORT_STREAMS; ps++)
        send_map(maps[ps][j]);
    wait_maps();
    check_slot_free("first two intervals of the walk");

    for (int current = 0; current < 6; current++) begin
      int next = (current + 1) % 6;
      foreach (ivl_now[p])
        if (ivl_now[p] != current)
          fail($sformatf("bench: port %0d in interval %0d, walk at %0d", p, ivl_now[p], current));
      for (int p = 0; p < PORTS; p++)
        for (int k = 0; k < 2; k++) begin
          int start = symbol_in(p, k == 0 ? current : next);
          send_request(p, start, random_between(1, loaded_span(p, start)), random_between(0, 2),
                       random_between(0, 2));
        end
      wait_frames();
      for (int p = 0; p < PORTS; p++)
        ivl_target[p] = next;
      while (ivl_change_waiting())
        step();
      step(24);
      for (int ps = 0; ps < PORT_STREAMS; ps++)
        send_map(maps[ps][(next + 1) % 6]);
      wait_maps();
    end
    queued_interval_kept();
    check_slot_free("after the interval walk");
    check_status("after the interval walk");
  endtask

  // Port 7's second frame starts in interval 1, and port 0's descriptor in interval 0
  // follows it while port 7's first frame still runs. The first frame carries a PB, so
  // it lasts longer than the two requests behind it.
  task automatic queued_interval_kept();
    request_t r;
    int start = -1;
    int best = 0;

    r.port = 7;
    r.rate = 2;
    r.demand = 2;
    r.tag = 0;
    for (int s = 0; s < active[7].half_cycle; s++)
      if (symbol_interval(active[7], s) == 0) begin
        r.start_symbol = s;
        r.symbol_count = loaded_span(7, s);
        if (frame_request(active[7], r, ivl_now[7], 0).pb_count > best) begin
          best = frame_request(active[7], r, ivl_now[7], 0).pb_count;
          start = s;
        end
      end
    if (start < 0) begin
      fail("bench: no frame of port 7 in interval 0 holds a PB");
      return;
    end

    send_request(7, start, loaded_span(7, start), 2, 2);
    send_request(7, symbol_in(7, 1), 1, 2, 0);
    send_request(0, symbol_in(0, 0), 1, 0, 0);
    wait_frames();
  endtask

  task automatic test_requests();
    port_table_t t;
    response_t r;

    req_noise = 1;
    power_up();
    set_table(0, flat_table(100, 10240, 10240));
    set_table(3, flat_table(100, 100, 100));
    set_table(4, flat_table(100, 10240, 10240));
    t = '{default: 0};
    t.half_cycle = 100;
    t.interval_count = 3;
    t.interval_end[0] = 29;
    t.interval_end[1] = 59;
    t.interval_end[2] = 99;
    for (int j = 0; j < 3; j++) begin
      t.capacity[0][j] = 10240;
      t.capacity[1][j] = 10240;
    end
    set_table(2, t);
    for (int s = 0; s < 2; s++) begin
      send_map(make_map(s, 0, 10, 1024, 0));
      send_map(make_map(6 + s, 0, 10, 10, 0));
      send_map(make_map(8 + s, 0, 10, 1024, 0));
      send_map(make_map(4 + s, 0, 10, 1024, 0));
      send_map(make_map(4 + s, 1, 10, 1024, 0));
    end
    wait_maps();

    // the early stop: one symbol, pad 12,160
    send_good(0, 1);
    send_request(0, 5, 64, 0, 1);
    wait_requests();
    r = unpack_response(rsp_held);
    if (r.symbols != 1 || r.pb_count != 1 || r.pad_bits != 12160)
      fail($sformatf("early stop gave %s", response_text(r)));
    wait_frames();

    // no demand, and a loop over all 64 symbols at 16/21
    send_request(0, 99, 64, 2, 0);
    send_good(3, 2);
    send_request(3, 0, 64, 1, 3);
    wait_frames();

    // 64-symbol requests back to back
    send_good(3, 1);
    send_good(4, 1);
    send_request(3, 10, 64, 0, 2);
    send_request(0, 20, 64, 1, 0);
    send_request(4, 30, 64, 2, 1);
    send_request(1, 0, 64, 0, 1);
    send_request(0, 100, 64, 0, 1);
    send_request(0, 0, 64, 3, 1);
    wait_frames();

    // rejections and the next interval
    rsp_hold_next = 250;
    send_request(2, 70, 1, 0, 0);
    send_request(2, 40, 1, 0, 0);
    wait_frames();
    set_interval(2, 2);
    send_map(make_map(4, 0, 10, 1024, 0));
    send_map(make_map(5, 0, 10, 1024, 0));
    wait_maps();
    send_request(2, 10, 1, 1, 0);
    send_request(2, 40, 1, 1, 0);
    wait_frames();

    // a commit while a request is in the loop
    write_shadow(flat_table(100, 5000, 5000));
    apb_wait();
    send_request(4, 0, 1, 0, 0);
    while (!req_pending)
      step();
    commit_table(4, shadow);
    apb_wait();
    send_request(4, 0, 1, 0, 0);
    wait_frames();

    // largest demand at rate 1/2, then a full queue
    send_request(0, 0, 64, 0, 255);
    send_request(0, 36, 64, 0, 255);
    send_request(0, 50, 64, 0, 255);
    wait_requests();
    stuck_ports[0] = 1;
    r = unpack_response(rsp_held);
    if (r.status != STATUS_QUEUE_FULL)
      fail($sformatf("third large frame gave %s", response_text(r)));
    wait_frames();
    check_status("after the requests");
    clear_status(8'h80);
    check_status("after STATUS_CLEAR");
  endtask

  // a core reset with a beat, a request and a tone-map load held across it
  task automatic reset_with_held_accesses();
    drive_in_reset = 1;
    step();
    rst_n = 0;
    step(3);
    send_good(0, 1);
    send_request(0, 3, 1, 0, 1);
    send_map(make_map(0, 0, 10, 1024, 0));
    step(41);
    rst_n = 1;
    while (!core_running)
      step();
    drive_in_reset = 0;
    wait_segments();
    wait_requests();
    wait_maps();
    if (ready_delay[0] < 0 || ready_delay[1] < 0 || ready_delay[2] < 0)
      fail($sformatf("readies did not rise after reset (cycles %0d %0d %0d)", ready_delay[0], ready_delay[1], ready_delay[2]));
    $display("readies rose %0d, %0d and %0d cycles after rst_n, credit pulses began %0d cycles after it",
             ready_delay[0], ready_delay[1], ready_delay[2], credit_start);
  endtask

  task automatic restart_after_reset();
    full_load_setup(8'h0f);
    check_slot_free("after restart");
    for (int p = 0; p < 4; p++)
      start_traffic(p, 2, p % 3, 1, 4, 1, 2);
    wait_frames();
  endtask

  task automatic test_reset_segment();
    power_up();
    full_load_setup(8'h0f);
    for (int p = 1; p < 4; p++)
      start_traffic(p, 4, p % 3, 2, 6, 2, 2);
    step(4000);

    // the rest of the segment after the reset must not form a PB
    for (int p = 1; p < 4; p++)
      stop_traffic(p);
    send_good(0, 1);
    while (!(seg_busy && seg_now.port == 0 && seg_beat == 10))
      step();
    drive_in_reset = 1;
    rst_n = 0;
    step(3);
    send_request(0, 3, 1, 0, 1);
    send_map(make_map(0, 0, 10, 1024, 0));
    step(41);
    rst_n = 1;
    while (!core_running)
      step();
    drive_in_reset = 0;
    wait_segments();
    wait_requests();
    wait_maps();
    $display("readies rose %0d, %0d and %0d cycles after rst_n", ready_delay[0], ready_delay[1], ready_delay[2]);
    check_slot_free("after the reset");
    step(20);
    if (seg_slot_free !== 8'hff)
      fail($sformatf("seg_slot_free %h after the discarded remainder", seg_slot_free));
    check_status("after a reset in mid-segment");
    clear_status(8'hff);
    restart_after_reset();
    check_status("after the restart");
  endtask

  task automatic test_reset_apb_write();
    bit first_error;

    power_up();
    full_load_setup(8'h0f);
    write_shadow(flat_table(77, 1111, 2222));
    apb_wait();
    for (int p = 0; p < 4; p++)
      start_traffic(p, 4, p % 3, 2, 6, 2, 2);
    step(4000);

    // the reset falls just after the setup edge of a write
    fork
      begin
        apb_item_t item = apb_item(1, REG_HALF_CYCLE, 32'h55, "HALF_CYCLE cut by a core reset");
        item.expect_error = 1;
        apb_queue.push_back(item);
        apb_wait();
      end
      begin
        @(posedge apb_psel);
        @(posedge pclk);
        #1.0;
        rst_n = 0;
        #41.0;
        rst_n = 1;
      end
    join
    for (int p = 0; p < 4; p++)
      stop_traffic(p);

    // an access in the first pclk cycle after the reset
    begin
      apb_item_t item = apb_item(1, REG_HALF_CYCLE, 32'ha7, "HALF_CYCLE after a core reset");
      item.any_error = 1;
      apb_queue.push_back(item);
    end
    apb_wait();
    first_error = apb_error;
    $display("write in the first pclk cycle after the core reset: pslverr %0b", first_error);
    while (!core_running)
      step();
    shadow = '{default: 0};
    if (!first_error)
      shadow.half_cycle = 'ha7;
    step(1000);
    reg_check(REG_HALF_CYCLE, 32'(shadow.half_cycle), "HALF_CYCLE after the reset");
    reg_check(REG_CAPACITY0, 0, "CAPACITY0 after the reset");
    reg_check(REG_CAPACITY1, 0, "CAPACITY1 after the reset");
    apb_wait();
    step(2000);
    reg_check(REG_HALF_CYCLE, 32'(shadow.half_cycle), "HALF_CYCLE later");
    check_status("after a reset during a write");
    restart_after_reset();
    check_status("after the restart");
  endtask

  // a port without credit returns stops before a PB when fewer than R credits are free,
  // and in its pad when none are
  function automatic void check_credit_stop(input int port, input string where);
    int free = credit_returned[port] - flits_received[port];
    string place = $sformatf("port %0d %s: stopped after %0d flits", port, where, flits_received[port]);
    if (expected[port].size() > 0) begin
      expected_flit_t e = expected[port][0];
      if (e.pad && free != 0)
        fail($sformatf("%s in the pad of frame %0d with %0d credits free", place, e.frame_id, free));
      else if (!e.pad && !e.pb_start)
        fail($sformatf("%s inside a PB of frame %0d (flit %0d) with %0d credits free", place, e.frame_id, e.index, free));
      else if (e.pb_start && free >= RESERVE[e.rate])
        fail($sformatf("%s before a PB of frame %0d with %0d credits free, R is %0d", place, e.frame_id, free,
                       RESERVE[e.rate]));
    end else if (frames[port].size() > 0) begin
      frame_t f = frames[port][0];
      if (f.rsp.pb_count == 0 && free != 0)
        fail($sformatf("%s before the pad of frame %0d with %0d credits free", place, f.id, free));
      else if (f.rsp.pb_count > 0 && free >= RESERVE[f.rate])
        fail($sformatf("%s before frame %0d with %0d credits free, R is %0d", place, f.id, free, RESERVE[f.rate]));
    end
  endfunction

  // the port is taken as stopped once every credit is spent, or after 10,000 cycles without a flit,
  // which is longer than a PB takes from dispatch to its first flit
  task automatic wait_credit_stop(input int port, input string where);
    int sent = flits_received[port];
    longint last_flit_cycle = cycle;
    bit done = 0;
    while (!done) begin
      step();
      if (flits_received[port] != sent) begin
        sent = flits_received[port];
        last_flit_cycle = cycle;
      end
      if (credit_due[port] == 0 && flits_received[port] == credit_returned[port])
        done = cycle - last_flit_cycle >= 400;
      else
        done = cycle - last_flit_cycle >= 10000;
    end
    check_credit_stop(port, where);
  endtask

  task automatic spend_all_credits(input int port, input string where);
    mapper_stall[port] = 1;
    wait_credit_stop(port, where);
    if (expected[port].size() == 0)
      fail($sformatf("bench: port %0d %s: the frame ran out before the credits", port, where));
    mapper_stall[port] = 0;
  endtask

  // each port has its own depth; a frame of about 965 flits outlasts every depth
  task automatic credit_depths();
    int received;
    full_load_setup(8'hf0);
    for (int p = 0; p < PORTS; p++) begin
      int other = (p + 5) % PORTS;
      seg_auto[p] = 1;
      start_traffic(other, 2, 2, 2, 4, 2, 4);

      // from idle, with every credit back, the port sends its whole depth and stops
      while (outstanding(p) > 0 || credit_due[p] > 0 || drain_queue[p].size() > 0)
        step();
      received = flits_received[p];
      mapper_stall[p] = 1;
      send_request(p, pick_start(p), 4, 0, 5);
      spend_all_credits(p, "from idle");
      $display("port %0d: %0d flits from idle against a depth of %0d", p, flits_received[p] - received, mapper_depth[p]);

      // credits come back while the other port sends, then stop in mid-frame
      send_request(p, pick_start(p), 4, 0, 5);
      wait_requests();
      while (frames[p].size() > 0)
        step();
      while (expected[p].size() > mapper_depth[p] + 64)
        step();
      spend_all_credits(p, "in mid-frame");
      wait_frames();
    end
  endtask

  task automatic test_reset_credits();
    port_table_t t;
    mapper_depth = '{300, 259, 600, 270, 330, 513, 700, 400};
    power_up();
    full_load_setup(8'h0f);

    // port 4 waits for the map of its next interval, with both PBs in its stager slots
    t = flat_table(100, 10240, 10240);
    t.interval_count = 2;
    t.interval_end[0] = 49;
    t.interval_end[1] = 99;
    t.capacity[0][1] = 10240;
    t.capacity[1][1] = 10240;
    set_table(4, t);
    for (int s = 0; s < 2; s++) begin
      send_map(make_map(8 + s, 0, 10, 1024, 0));
      plan_map(make_map(8 + s, 1, 10, 1024, 0));
    end
    wait_maps();
    send_good(4, 2);
    send_request(4, 60, 2, 1, 2);
    for (int p = 0; p < 4; p++)
      start_traffic(p, 3, 0, 4, 8, 2, 4);

    // port 0 stops draining until it stops sending
    while (flits_received[0] == 0)
      step();
    mapper_stall[0] = 1;
    wait_credit_stop(0, "before the reset");
    for (int p = 0; p < 4; p++)
      stop_traffic(p);
    if (flits_received[4] != 0)
      fail($sformatf("port 4 sent %0d flits without the map of its frame's interval", flits_received[4]));
    if (seg_slot_free[4] !== 0)
      fail("seg_slot_free[4] is high while its frame waits for a map");
    expect_event(EVENT_FRAME_LATE);
    check_status("ports held before the reset");

    // the credits come back late, so any count left from before the reset shows at once
    credit_hold[0] = 1;
    mapper_stall[0] = 0;
    reset_with_held_accesses();
    set_table(0, flat_table(200, 10240, 10240));
    send_map(make_map(1, 0, 10, 1024, 0));
    wait_maps();
    send_request(0, 7, 1, 2, 0);
    wait_requests();
    step(800);
    if (flits_received[0] != 0)
      fail($sformatf("port 0 sent %0d flits before any credit came back", flits_received[0]));
    credit_hold[0] = 0;
    wait_frames();
    send_good(0, 2);
    send_request(0, 9, 2, 1, 2);
    wait_frames();
    clear_status(8'hff);
    restart_after_reset();
    check_status("after the restart");
    credit_depths();
    check_status("after the credit depths");
  endtask

  task automatic test_reset_apb();

    power_up();
    full_load_setup(8'h0f);
    write_shadow(flat_table(123, 4321, 1234));
    apb_wait();
    for (int p = 0; p < 4; p++)
      start_traffic(p, 4, p % 3, 2, 6, 2, 2);
    step(3000);

    // the APB reset falls in the access phase of a write
    fork
      begin
        reg_write(REG_CAPACITY0 + 12'd12, 32'h1a1a);
        apb_wait();
        if (!apb_aborted)
          fail("the write was not cut by the APB reset");
      end
      begin
        @(posedge apb_penable);
        #3.0;
        presetn = 0;
      end
    join
    #42.0;
    presetn = 1;

    // an access in the first pclk cycle after the reset
    reg_write(REG_CAPACITY0 + 12'd12, 32'h2b2b);
    apb_wait();
    shadow.capacity[0][3] = 'h2b2b;
    reg_check(REG_CAPACITY0 + 12'd12, 32'h2b2b, "CAPACITY0 3 after the APB reset");
    apb_wait();
    step(3000);
    reg_check(REG_CAPACITY0 + 12'd12, 32'h2b2b, "CAPACITY0 3 later");
    reg_check(REG_HALF_CYCLE, 32'd123, "HALF_CYCLE after the APB reset");
    reg_check(REG_CAPACITY1, 32'd1234, "CAPACITY1 after the APB reset");
    reg_check(REG_ID, ID_VALUE, "ID after the APB reset");
    apb_wait();
    wait_frames();
    check_status("after the APB reset");
  endtask

  // frames across several interval runs

  task automatic send_port_maps(input int port, input int interval, input int bits);
    for (int s = 0; s < 2; s++)
      send_map(make_map(2 * port + s, interval, 10, bits / 10, 0));
  endtask

  task automatic plan_port_maps(input int port, input int interval, input int bits);
    for (int s = 0; s < 2; s++)
      plan_map(make_map(2 * port + s, interval, 10, bits / 10, 0));
  endtask

  // the MAC loads a map as soon as its port-stream has a free slot
  task automatic load_when_free(input int port, input int interval, input int bits);
    int waited = 0;
    while (tm_slot_free[2 * port +: 2] != 2'b11 && waited < 20000) begin
      step();
      waited++;
    end
    if (tm_slot_free[2 * port +: 2] != 2'b11)
      fail($sformatf("port %0d: no free tone-map slot for interval %0d", port, interval));
    send_port_maps(port, interval, bits);
    wait_maps();
  endtask

  // a port is still once it has nothing left to send or no flit for the given cycles
  task automatic wait_port_still(input int port, input int quiet);
    int sent = flits_received[port];
    int idle = 0;
    while (idle < quiet && (outstanding(port) > 0 || expected[port].size() > 0)) begin
      step();
      if (flits_received[port] != sent) begin
        sent = flits_received[port];
        idle = 0;
      end else begin
        idle++;
      end
    end
  endtask

  function automatic port_table_t interval_table(input int half_cycle, input int interval_count,
                                                 input int ends[6], input int bits[6]);
    port_table_t t = '{default: 0};
    t.half_cycle = half_cycle;
    t.interval_count = interval_count;
    for (int j = 0; j < 6; j++) begin
      t.interval_end[j] = ends[j];
      t.capacity[0][j] = bits[j];
      t.capacity[1][j] = bits[j];
    end
    return t;
  endfunction

  function automatic void check_counts(input string where, input int pb_count, input int symbols, input int pad_bits);
    response_t r = unpack_response(rsp_held);
    if (r.status != STATUS_OK || r.pb_count != pb_count || r.symbols != symbols || r.pad_bits != pad_bits)
      fail($sformatf("%s: response %s, expected %0d PBs, %0d symbols, pad %0d", where, response_text(r),
                     pb_count, symbols, pad_bits));
  endfunction

  // port 6: PB 2 starts where interval 0's run ends, so it meets intervals 1 and 2 only
  task automatic run_end_pb();
    port_table_t t;
    int first_flit;

    t = interval_table(9, 3, '{2, 3, 8, 0, 0, 0}, '{4160, 200, 4160, 0, 0, 0});
    set_table(6, t);
    send_port_maps(6, 0, 4160);
    send_port_maps(6, 1, 200);
    plan_port_maps(6, 2, 4160);
    wait_maps();
    send_good(6, 3);
    first_flit = flits_received[6];
    send_request(6, 1, 4, 0, 5);
    wait_requests();
    check_counts("PB from the end of a run", 3, 4, 400);

    // PBs 0 and 1 fill symbols 1 and 2, and PB 2 waits for interval 2 without being late
    wait_port_still(6, 6000);
    if (flits_received[6] - first_flit != 2 * 130)
      fail($sformatf("port 6 sent %0d flits before interval 2's maps, expected %0d",
                     flits_received[6] - first_flit, 2 * 130));
    check_status("PB from the end of interval 0 waiting");

    // interval 2 is next now, so the wait turns late until its maps are loaded
    set_interval(6, 1);
    expect_event(EVENT_FRAME_LATE);
    load_when_free(6, 2, 4160);
    wait_frames(8'h40, 15000);
    if (flits_received[6] - first_flit != 2 * 130 + 139)
      fail($sformatf("port 6 sent %0d flits of the frame, expected %0d", flits_received[6] - first_flit,
                     2 * 130 + 139));
    check_status("after the PB from the end of interval 0");
    clear_status(9'h040);
  endtask

  // Port 7's map of interval 1 holds 200 bits a stream where the table says 4,160, so PB 3
  // needs a third run that the capacity unit did not count.
  task automatic mismatch_drop();
    port_table_t t;
    int first_flit;
    int prefix_flits = 3 * 86;  // each PB of 5,460 bits meets two stream-symbols, in 86 flits

    t = interval_table(9, 3, '{2, 3, 8, 0, 0, 0}, '{4160, 4160, 4160, 0, 0, 0});
    set_table(7, t);
    send_port_maps(7, 0, 4160);
    send_port_maps(7, 1, 200);
    plan_port_maps(7, 2, 4160);
    wait_maps();
    first_flit = flits_received[7];
    send_request(7, 1, 4, 1, 6);
    wait_requests();
    check_counts("PB over a short map", 6, 4, 520);
    send_good(7, 6);

    // PBs 0 to 2 fill symbols 1 and 2, then PB 3 waits late
    wait_port_still(7, 6000);
    if (flits_received[7] - first_flit != prefix_flits)
      fail($sformatf("port 7 sent %0d flits before the PB over the short map, expected %0d",
                     flits_received[7] - first_flit, prefix_flits));
    if (seg_slot_free[7] !== 0)
      fail("seg_slot_free[7] is high while PB 3 waits");
    expect_event(EVENT_FRAME_LATE);
    check_status("PB over a short map waiting");
    clear_status(9'h040);

    // one change leaves it waiting with no new event, the second drops it
    set_interval(7, 1);
    check_status("one change into the wait on port 7");
    drops_allowed[7] = 1;
    set_interval(7, 2);
    wait_dropped(7, 1);
    if (flits_received[7] - first_flit != prefix_flits + 1)
      fail($sformatf("port 7 sent %0d flits of the dropped frame, expected %0d and the closing flit",
                     flits_received[7] - first_flit, prefix_flits));
    check_status("PB over a short map dropped");
    clear_status(9'h100);
    clear_drops(8'h80);

    // the next frame is served
    load_when_free(7, 2, 4160);
    first_flit = flits_received[7];
    send_good(7, 1);
    send_request(7, 4, 1, 0, 1);
    wait_requests();
    check_counts("frame after the drop", 1, 1, 0);
    wait_frames(8'h80, 15000);
    if (flits_received[7] - first_flit != 130)
      fail($sformatf("port 7 sent %0d flits of the frame after the drop, expected 130",
                     flits_received[7] - first_flit));
    check_status("after the frame that follows the drop");
  endtask

  // port 1 has a PB over intervals 1, 0 and 1, port 2 one over intervals 0, 1 and 2
  task automatic test_three_runs();
    port_table_t t;
    int moves[4] = '{1, 2, 0, 1};

    mapper_depth[1] = 600;
    power_up();

    // two intervals, the first of one symbol at 500 bits a stream
    t = interval_table(3, 2, '{0, 2, 0, 0, 0, 0}, '{500, 4160, 0, 0, 0, 0});
    set_table(1, t);
    set_interval(1, 1);
    send_port_maps(1, 0, 500);
    send_port_maps(1, 1, 4160);
    wait_maps();
    send_good(1, 4);
    send_request(1, 1, 4, 1, 4);
    wait_requests();
    check_counts("two intervals", 4, 4, 4120);
    wait_frames(8'h02, 15000);

    // the port is served again
    send_good(1, 1);
    send_request(1, 1, 1, 1, 1);
    wait_requests();
    wait_frames(8'h02, 15000);
    check_status("after the frame over intervals 1, 0 and 1");

    // three intervals, the middle one a single symbol of 200 bits a stream
    t = interval_table(9, 3, '{2, 3, 8, 0, 0, 0}, '{4160, 200, 4160, 0, 0, 0});
    set_table(2, t);
    send_port_maps(2, 0, 4160);
    send_port_maps(2, 1, 200);
    plan_port_maps(2, 2, 4160);
    wait_maps();
    send_request(2, 1, 6, 1, 4);
    wait_requests();
    send_good(2, unpack_response(rsp_held).pb_count);

    // Each index change waits until the port has sent nothing for 6,000 cycles, longer than a PB
    // takes from dispatch to its first flit, so no map that the frame still needs is released.
    foreach (moves[k]) begin
      wait_port_still(2, 6000);
      set_interval(2, moves[k]);
      load_when_free(2, next_interval(moves[k], 3), moves[k] == 0 ? 200 : 4160);
    end
    wait_frames(8'h04, 15000);
    clear_status(9'h040);
    check_status("after the frame over intervals 0, 1 and 2");

    run_end_pb();
    mismatch_drop();
  endtask

  // six intervals, of which 2 to 5 hold no symbol of a half cycle of six
  task automatic test_empty_intervals();
    port_table_t t;
    response_t r;
    int first_flit;

    power_up();

    // a frame over symbols 4, 5 and 0 on port 3, then the same with two intervals on port 4
    for (int p = 3; p < 5; p++) begin
      t = interval_table(6, p == 3 ? 6 : 2, '{3, 6, 8, 12, 15, 19}, '{6{4160}});
      set_table(p, t);
      send_port_maps(p, 0, 4160);
      send_port_maps(p, 1, 4160);
      wait_maps();
      send_good(p, 3);
      first_flit = flits_received[p];
      send_request(p, 4, 3, 0, 3);
      wait_requests();
      check_counts($sformatf("%0d intervals", t.interval_count), 3, 3, 0);
      wait_frames(8'h01 << p, 15000);

      // each PB fills one symbol, 65 flits a stream
      if (flits_received[p] - first_flit != 3 * 2 * 65)
        fail($sformatf("port %0d: %0d flits in a frame of three whole symbols, expected %0d", p,
                       flits_received[p] - first_flit, 3 * 2 * 65));
    end

    // at interval 1 the next interval is 0
    t = interval_table(6, 6, '{3, 6, 8, 12, 15, 19}, '{6{4160}});
    set_table(5, t);
    send_port_maps(5, 1, 4160);
    wait_maps();
    set_interval(5, 1);
    load_when_free(5, 0, 4160);
    send_good(5, 1);
    send_request(5, 0, 2, 0, 1);
    wait_requests();
    r = unpack_response(rsp_held);
    if (r.status == STATUS_LATE)
      fail("port 5: a request for symbol 0 at interval 1 was LATE");
    wait_frames(8'h20, 15000);
    check_status("after the frames over empty intervals");
  endtask

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      ivl_now[p] = 0;
      ivl_target[p] = 0;
      seg_port_end[p] = 0;
    end
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    case (test_name)
      "power_up": watchdog_us = 200.0;
      "workload", "tone_maps", "tables", "reset_credits": watchdog_us = 600.0;
      default: watchdog_us = 400.0;
    endcase
  end

  initial begin
    #1.0;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: %s ran past %0.0f us", test_name, watchdog_us));
    $finish;
  end

  initial begin
    #0.5;
    case (test_name)
      "power_up": test_power_up();
      "workload": test_workload();
      "interleaved": test_interleaved();
      "segments": test_segments();
      "tone_maps": begin
        test_tone_maps();
        restart_core();
        test_tm_release();
      end
      "tables": begin
        test_tables();
        mapper_depth[1] = 600;
        restart_core();
        test_three_runs();
        test_empty_intervals();
      end
      "requests": test_requests();
      "reset_segment": test_reset_segment();
      "reset_apb_write": test_reset_apb_write();
      "reset_credits": test_reset_credits();
      "reset_apb": test_reset_apb();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    apb_wait();
    $display("%s: %0d frames, %0d responses, %0d flits, largest latency %0d, %0.1f us",
             test_name, frames_done, responses, flits_total, max_latency, $realtime / 1000.0);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d mismatches", errors);
    $finish;
  end

endmodule
