`timescale 1ns/1ps

module bit_loader_tb;
  import frame_builder_pkg::*;

  logic                  clk = 1'b0;
  logic                  rst_n;
  logic                  scan_en;

  logic                  tm_valid;
  logic                  tm_ready;
  logic [127:0]          tm_data;
  logic                  tm_last;
  logic [3:0]            tm_stream;
  logic [2:0]            tm_interval;
  logic [15:0]           tm_slot_free;

  logic [23:0]           ivl_index;
  logic [7:0]            ivl_valid;
  logic [23:0]           ivl_current;

  logic                  map_valid;
  logic [63:0]           map_data;
  logic [2:0]            map_port;
  logic                  map_stream;
  logic                  map_sym_start;
  logic                  map_sym_end;
  logic [6:0]            map_count;
  logic [7:0]            map_credit;
  logic                  map_init;

  logic                  desc_valid;
  logic [2:0]            desc_port;
  logic [1:0]            desc_rate;
  logic [7:0]            desc_pb_count;
  logic [6:0]            desc_sym_count;
  logic [2:0]            desc_start_interval;
  logic [2:0]            desc_interval_count;
  logic [63:0]           desc_interval_step;
  logic [7:0]            desc_full;

  logic                  dispatch_valid;
  logic [LANE_BITS-1:0]  dispatch_lane;
  logic [2:0]            dispatch_port;
  logic [1:0]            dispatch_rate;

  logic [LANES-1:0]      lane_out_valid;
  logic [LANES-1:0][7:0] lane_out_data;
  logic [LANES-1:0][3:0] lane_out_count;
  logic [LANES-1:0]      lane_out_last;
  logic [LANES-1:0]      lane_out_ready;

  logic [3:0]            cap_query_stream;
  logic [2:0]            cap_query_interval;
  logic [14:0]           cap_query_bits;

  logic                  event_tm_length;
  logic                  event_tm_entry;
  logic                  event_tm_mismatch;
  logic [3:0]            event_tm_stream;
  logic                  event_frame_truncated;
  logic                  event_frame_late;

  always #0.5 clk = ~clk;

  bit_loader dut (.*);

  // models
  class pb_c;
    int      port;
    int      frame_number;
    longint  ready_at;
    bit      bits[$];
    int      beats[$];
  endclass

  class frame_c;
    int        port;
    int        number;
    int        pb_count;
    int        sym_count;
    int        start;
    int        interval_count;
    bit [63:0] step;
    pb_c       pbs[$];
    int        next_pb;
  endclass

  typedef struct {
    logic [63:0] data;
    int          count;
    bit          stream;
    bit          first;
    bit          last;
  } flit_t;

  longint    cycle;
  int        errors;
  flit_t     expected[PORTS][$];
  int        map_total[PORT_STREAMS][8];
  int        capacity[PORT_STREAMS][8];
  logic [3:0] entries[1024];
  int        entries_total;
  bit        entries_over;

  frame_c    waiting_frames[PORTS][$];
  frame_c    stager_frames[PORTS][$];
  pb_c       lane_queue[LANES][$];
  int        lane_beat[LANES];
  int        lane_position[LANES];
  logic [LANES-1:0] lane_shown_valid;
  logic [LANES-1:0] lane_shown_ready;

  int        credit_depth[PORTS];
  int        credit_owed[PORTS];
  int        credits_given[PORTS];
  int        flits_seen[PORTS];
  longint    credit_due[PORTS][$];
  int        credit_delay;
  int        credit_percent;
  bit        mapper_armed;

  bit        traffic_on;
  int        lane_gap_percent;
  int        lane_latency;
  int        dispatch_spacing;
  int        last_dispatch_port;
  longint    next_dispatch;
  longint    next_issue;
  int        frames_issued;

  int        count_tm_length;
  int        count_tm_entry;
  int        count_tm_mismatch;
  int        count_truncated;
  int        count_late;
  int        expected_truncated;
  int        last_mismatch_stream;

  longint    first_beat_cycle;
  longint    last_beat_cycle;
  longint    beats_taken;
  longint    bits_taken;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 25) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // capacity unit: answer two cycles after the query
  logic [14:0] capacity_stage;
  always @(posedge clk) begin
    capacity_stage <= 15'(capacity[cap_query_stream][cap_query_interval]);
    cap_query_bits <= capacity_stage;
  end

  // events
  always @(negedge clk) begin
    if (rst_n) begin
      if (event_tm_length) count_tm_length++;
      if (event_tm_entry) count_tm_entry++;
      if (event_tm_mismatch) begin
        count_tm_mismatch++;
        last_mismatch_stream = int'(event_tm_stream);
      end
      if (event_frame_truncated) count_truncated++;
      if (event_frame_late) count_late++;
    end
  end

  // reference model of one frame's flits
  function automatic void model_frame(frame_c frame);
    int    ss_total[$];
    bit    ss_stream[$];
    int    interval;
    int    index;
    int    remaining;
    bit    truncated;
    flit_t flit;

    interval = frame.start;
    for (int symbol = 0; symbol < frame.sym_count; symbol++) begin
      if (symbol > 0 && frame.step[symbol]) begin
        interval = (interval + 1 == frame.interval_count) ? 0 : interval + 1;
      end
      for (int stream = 0; stream < 2; stream++) begin
        int total = map_total[2 * frame.port + stream][interval];
        if (total < 0) begin
          fail($sformatf("model: port-stream %0d has no map for interval %0d", 2 * frame.port + stream, interval));
        end else if (total > 0) begin
          ss_total.push_back(total);
          ss_stream.push_back(1'(stream));
        end
      end
    end

    index = -1;
    remaining = 0;
    truncated = 1'b0;
    foreach (frame.pbs[number]) begin
      int position = 0;
      int length = frame.pbs[number].bits.size();
      while (position < length && !truncated) begin
        int take;
        if (remaining == 0) begin
          index++;
          if (index == ss_total.size()) begin
            truncated = 1'b1;
            break;
          end
          remaining = ss_total[index];
        end
        take = 64;
        if (remaining < take) take = remaining;
        if (length - position < take) take = length - position;
        flit.data = '0;
        for (int bit_index = 0; bit_index < take; bit_index++) begin
          flit.data[bit_index] = frame.pbs[number].bits[position + bit_index];
        end
        flit.count = take;
        flit.stream = ss_stream[index];
        flit.first = remaining == ss_total[index];
        flit.last = take == remaining;
        expected[frame.port].push_back(flit);
        position += take;
        remaining -= take;
      end
      if (truncated) break;
    end

    if (truncated) begin
      expected_truncated++;
    end else begin
      forever begin
        int take;
        if (remaining == 0) begin
          index++;
          if (index >= ss_total.size()) break;
          remaining = ss_total[index];
        end
        take = remaining < 64 ? remaining : 64;
        flit.data = '0;
        flit.count = take;
        flit.stream = ss_stream[index];
        flit.first = remaining == ss_total[index];
        flit.last = take == remaining;
        expected[frame.port].push_back(flit);
        remaining -= take;
      end
    end
  endfunction

  // tone maps
  function automatic void make_map(int permille, int over_permille);
    entries_total = 0;
    entries_over = 1'b0;
    for (int carrier = 0; carrier < 1024; carrier++) begin
      entries[carrier] = 4'd0;
      if (int'($urandom_range(999)) < permille) begin
        entries[carrier] = 4'($urandom_range(10, 1));
      end
      if (int'($urandom_range(999)) < over_permille) begin
        entries[carrier] = 4'($urandom_range(15, 11));
      end
      if (entries[carrier] > 4'd10) begin
        entries_over = 1'b1;
      end else begin
        entries_total += int'(entries[carrier]);
      end
    end
  endfunction

  task automatic tm_send(int stream, int interval, int beats, int last_beat);
    for (int beat = 0; beat < beats; beat++) begin
      @(negedge clk);
      tm_valid = 1'b1;
      tm_stream = 4'(stream);
      tm_interval = 3'(interval);
      tm_last = beat == last_beat;
      for (int entry = 0; entry < 32; entry++) begin
        tm_data[4*entry +: 4] = beat < 32 ? entries[32*beat + entry] : 4'($urandom_range(15));
      end
      while (!tm_ready) @(negedge clk);
    end
    @(negedge clk);
    tm_valid = 1'b0;
    tm_data = '0;
    tm_last = 1'b0;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // a whole load, and what the testbench then expects of the slots
  task automatic load_map(int stream, int interval, int permille);
    make_map(permille, 0);
    capacity[stream][interval] = entries_total;
    tm_send(stream, interval, 32, 31);
    wait_cycles(40);
    map_total[stream][interval] = entries_total;
  endtask

  function automatic int slot_of(int stream, int interval);
    for (int slot = 0; slot < 2; slot++) begin
      if (dut.u_store.slot_valid[stream][slot] && int'(dut.u_store.slot_tag[stream][slot]) == interval) begin
        return slot;
      end
    end
    return -1;
  endfunction

  function automatic void check_slot(int stream, int interval, int total);
    int slot = slot_of(stream, interval);
    if (slot < 0) begin
      fail($sformatf("port-stream %0d has no valid slot for interval %0d", stream, interval));
    end else if (int'(dut.u_store.slot_total[stream][slot]) != total) begin
      fail($sformatf("port-stream %0d interval %0d total %0d, expected %0d", stream, interval,
                     dut.u_store.slot_total[stream][slot], total));
    end
  endfunction

  function automatic void check_words(int stream, int slot);
    for (int word = 0; word < 16; word++) begin
      logic [255:0] stored;
      logic [255:0] sent;
      stored = slot == 0 ? dut.u_store.g_slot[0].u_sram.u_macro.mem[16*stream + word]
                         : dut.u_store.g_slot[1].u_sram.u_macro.mem[16*stream + word];
      for (int entry = 0; entry < 64; entry++) begin
        sent[4*entry +: 4] = entries[64*word + entry];
      end
      if (stored !== sent) begin
        fail($sformatf("port-stream %0d slot %0d word %0d differs from the load", stream, slot, word));
      end
    end
  endfunction

  // capacity unit and stager: descriptors, then PBs in dispatch order
  function automatic frame_c make_frame(int port, int pb_count, int sym_count, int start, int interval_count,
                                        bit [63:0] step, int bits_min, int bits_max, int small_beats);
    frame_c frame = new();
    frame.port = port;
    frame.pb_count = pb_count;
    frame.sym_count = sym_count;
    frame.start = start;
    frame.interval_count = interval_count;
    frame.step = step;
    for (int number = 0; number < pb_count; number++) begin
      pb_c pb = new();
      int length = int'($urandom_range(bits_max, bits_min));
      int left = length;
      pb.port = port;
      for (int bit_index = 0; bit_index < length; bit_index++) begin
        pb.bits.push_back(1'($urandom_range(1)));
      end
      while (left > 0) begin
        int count = (int'($urandom_range(99)) < small_beats) ? int'($urandom_range(8, 1)) : 8;
        if (count > left) count = left;
        pb.beats.push_back(count);
        left -= count;
      end
      frame.pbs.push_back(pb);
    end
    return frame;
  endfunction

  always @(negedge clk) begin
    desc_valid = 1'b0;
    if (rst_n && traffic_on && cycle >= next_issue) begin
      for (int offset = 0; offset < PORTS; offset++) begin
        automatic int port = (offsetting_port() + offset) % PORTS;
        if (waiting_frames[port].size() != 0 && !desc_full[port]) begin
          automatic frame_c frame = waiting_frames[port].pop_front();
          frame.number = frames_issued;
          frames_issued++;
          desc_valid = 1'b1;
          desc_port = 3'(port);
          desc_rate = 2'($urandom_range(2));
          desc_pb_count = 8'(frame.pb_count);
          desc_sym_count = 7'(frame.sym_count);
          desc_start_interval = 3'(frame.start);
          desc_interval_count = 3'(frame.interval_count);
          desc_interval_step = frame.step;
          model_frame(frame);
          if (frame.pb_count > 0) begin
            stager_frames[port].push_back(frame);
          end
          next_issue = cycle + 2 + longint'($urandom_range(20));
          break;
        end
      end
    end
  end

  function automatic int offsetting_port();
    return int'($urandom_range(PORTS - 1));
  endfunction

  always @(negedge clk) begin
    dispatch_valid = 1'b0;
    if (rst_n && traffic_on && cycle >= next_dispatch) begin
      for (int offset = 1; offset <= PORTS; offset++) begin
        automatic int port = (last_dispatch_port + offset) % PORTS;
        automatic int lane = lane_queue[0].size() < 4 ? 0 : (lane_queue[1].size() < 4 ? 1 : -1);
        if (lane < 0) break;
        if (stager_frames[port].size() != 0) begin
          automatic frame_c frame = stager_frames[port][0];
          automatic pb_c pb = frame.pbs[frame.next_pb];
          frame.next_pb++;
          if (frame.next_pb == frame.pb_count) void'(stager_frames[port].pop_front());
          pb.ready_at = cycle + longint'(lane_latency);
          lane_queue[lane].push_back(pb);
          dispatch_valid = 1'b1;
          dispatch_lane = LANE_BITS'(lane);
          dispatch_port = 3'(port);
          dispatch_rate = 2'($urandom_range(2));
          last_dispatch_port = port;
          next_dispatch = cycle + 1 + longint'($urandom_range(dispatch_spacing));
          break;
        end
      end
    end
  end

  // lanes: beats of the head PB, bits above the count are noise
  always @(negedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (rst_n && lane_shown_valid[lane] && lane_shown_ready[lane]) begin
        automatic pb_c pb = lane_queue[lane][0];
        automatic int count = pb.beats[lane_beat[lane]];
        beats_taken++;
        bits_taken += count;
        if (first_beat_cycle < 0) first_beat_cycle = cycle;
        last_beat_cycle = cycle;
        lane_position[lane] += count;
        lane_beat[lane]++;
        if (lane_beat[lane] == pb.beats.size()) begin
          void'(lane_queue[lane].pop_front());
          lane_beat[lane] = 0;
          lane_position[lane] = 0;
        end
        lane_out_valid[lane] = 1'b0;
      end
      if (rst_n && lane_queue[lane].size() != 0 && cycle >= lane_queue[lane][0].ready_at
          && (lane_out_valid[lane] || int'($urandom_range(99)) >= lane_gap_percent)) begin
        automatic pb_c pb = lane_queue[lane][0];
        automatic int count = pb.beats[lane_beat[lane]];
        lane_out_valid[lane] = 1'b1;
        lane_out_count[lane] = 4'(count);
        lane_out_last[lane] = lane_beat[lane] == pb.beats.size() - 1;
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
          lane_out_data[lane][bit_index] = bit_index < count ? pb.bits[lane_position[lane] + bit_index]
                                                            : 1'($urandom_range(1));
        end
      end else begin
        lane_out_valid[lane] = 1'b0;
      end
      lane_shown_valid[lane] = lane_out_valid[lane];
      lane_shown_ready[lane] = lane_out_ready[lane];
    end
  end

  // mapper: full depth after init, a credit back for each flit after a delay
  always @(negedge clk) begin
    if (!rst_n) begin
      map_credit = '0;
      mapper_armed = 1'b1;
    end else if (map_init) begin
      map_credit = '0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        if (mapper_armed) credit_owed[port] += credit_depth[port];
        while (credit_due[port].size() != 0 && credit_due[port][0] <= cycle) begin
          void'(credit_due[port].pop_front());
          credit_owed[port]++;
        end
        map_credit[port] = credit_owed[port] > 0 && int'($urandom_range(99)) < credit_percent;
        if (map_credit[port]) begin
          credit_owed[port]--;
          credits_given[port]++;
        end
      end
      mapper_armed = 1'b0;
    end
  end

  // outputs lag the reset by one edge, as every flop has a synchronous reset
  int reset_edges;
  always @(posedge clk) begin
    reset_edges <= rst_n ? 0 : reset_edges + 1;
  end

  always @(negedge clk) begin
    if (!rst_n) begin
      if (map_valid && reset_edges > 0) fail("map_valid high in reset");
    end else if (map_valid) begin
      automatic int port = int'(map_port);
      automatic flit_t flit;
      flits_seen[port]++;
      if (flits_seen[port] > credits_given[port]) begin
        fail($sformatf("port %0d flit %0d sent with no credit", port, flits_seen[port]));
      end
      credit_due[port].push_back(cycle + 1 + longint'($urandom_range(credit_delay)));
      if (map_count == 7'd0 || map_count > 7'd64) begin
        fail($sformatf("port %0d flit count %0d", port, map_count));
      end else if (map_count < 7'd64 && (map_data >> map_count) != 64'd0) begin
        fail($sformatf("port %0d flit has bits above its count", port));
      end
      if (expected[port].size() == 0) begin
        fail($sformatf("port %0d unexpected flit", port));
      end else begin
        flit = expected[port].pop_front();
        if (int'(map_count) != flit.count || map_stream != flit.stream || map_sym_start != flit.first
            || map_sym_end != flit.last || map_data != flit.data) begin
          fail($sformatf("port %0d flit %0d: got count %0d stream %0d start %0d end %0d data %h, expected %0d %0d %0d %0d %h",
                         port, flits_seen[port], map_count, map_stream, map_sym_start, map_sym_end, map_data,
                         flit.count, flit.stream, flit.first, flit.last, flit.data));
        end
      end
    end
  end

  task automatic reset_all();
    rst_n = 1'b0;
    traffic_on = 1'b0;
    tm_valid = 1'b0;
    tm_data = '0;
    tm_last = 1'b0;
    tm_stream = '0;
    tm_interval = '0;
    ivl_index = '0;
    ivl_valid = '0;
    desc_valid = 1'b0;
    dispatch_valid = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      expected[port].delete();
      waiting_frames[port].delete();
      stager_frames[port].delete();
      credit_due[port].delete();
      credit_owed[port] = 0;
      credits_given[port] = 0;
      flits_seen[port] = 0;
      credit_depth[port] = 64;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_queue[lane].delete();
      lane_beat[lane] = 0;
      lane_position[lane] = 0;
    end
    lane_out_valid = '0;
    lane_shown_valid = '0;
    for (int stream = 0; stream < PORT_STREAMS; stream++) begin
      for (int interval = 0; interval < 8; interval++) begin
        map_total[stream][interval] = -1;
        capacity[stream][interval] = 0;
      end
    end
    count_tm_length = 0;
    count_tm_entry = 0;
    count_tm_mismatch = 0;
    count_truncated = 0;
    count_late = 0;
    expected_truncated = 0;
    credit_delay = 4;
    credit_percent = 100;
    lane_gap_percent = 20;
    lane_latency = 30;
    dispatch_spacing = 10;
    last_dispatch_port = 0;
    next_dispatch = 0;
    next_issue = 0;
    first_beat_cycle = -1;
    frames_issued = 0;
    beats_taken = 0;
    bits_taken = 0;
    repeat (4) @(negedge clk);
    if (tm_ready || map_valid || !map_init || desc_full != 8'd0 || ivl_current != 24'd0
        || tm_slot_free != 16'hffff || lane_out_ready != '0) begin
      fail("outputs in reset");
    end
    rst_n = 1'b1;
    @(negedge clk);
    if (map_init) fail("map_init high after reset");
  endtask

  // true once every queue has drained
  function automatic bit all_done();
    for (int port = 0; port < PORTS; port++) begin
      if (expected[port].size() != 0 || waiting_frames[port].size() != 0 || stager_frames[port].size() != 0) return 1'b0;
    end
    return lane_queue[0].size() == 0 && lane_queue[1].size() == 0;
  endfunction

  task automatic run_until_done(int limit, string name);
    int waited = 0;
    traffic_on = 1'b1;
    while (!all_done() && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    wait_cycles(20);
    if (!all_done()) begin
      fail($sformatf("%s: traffic did not drain in %0d cycles", name, limit));
      for (int port = 0; port < PORTS; port++) begin
        $display("  port %0d: %0d flits expected, %0d frames waiting, %0d at the stager", port,
                 expected[port].size(), waiting_frames[port].size(), stager_frames[port].size());
      end
    end
    if (desc_full != 8'd0) fail($sformatf("%s: desc_full %b after the traffic", name, desc_full));
    traffic_on = 1'b0;
  endtask

  // every port-stream gets maps for intervals a and a+1 of n
  int port_intervals[PORTS];
  int port_first[PORTS];

  task automatic load_port_maps(int permille_min, int permille_max);
    for (int port = 0; port < PORTS; port++) begin
      port_intervals[port] = int'($urandom_range(6, 1));
      port_first[port] = int'($urandom_range(port_intervals[port] - 1));
      for (int stream = 2 * port; stream < 2 * port + 2; stream++) begin
        int permille = int'($urandom_range(permille_max, permille_min));
        if (int'($urandom_range(9)) == 0) permille = 0;
        load_map(stream, port_first[port], permille);
        if (port_intervals[port] > 1) begin
          load_map(stream, (port_first[port] + 1) % port_intervals[port], permille);
        end
      end
    end
  endtask

  function automatic frame_c random_frame(int port, int pb_max, int sym_max, int bits_min, int bits_max);
    int count = port_intervals[port];
    int start = port_first[port];
    bit [63:0] step = '0;
    int sym_count = int'($urandom_range(sym_max, 1));
    if (count > 1 && int'($urandom_range(1)) == 1) start = (start + 1) % count;
    if (count <= 2) begin
      step = {$urandom, $urandom};
    end else if (start == port_first[port] && sym_count > 1) begin
      step[$urandom_range(sym_count - 1, 1)] = 1'b1;
    end
    return make_frame(port, int'($urandom_range(100)) < 15 ? 0 : int'($urandom_range(pb_max, 1)),
                      sym_count, start, count, step, bits_min, bits_max, 30);
  endfunction

  task automatic test_tone_maps();
    int slot;
    $display("tone-map loads");
    reset_all();

    // plain load, then the stored words
    make_map(80, 0);
    capacity[3][2] = entries_total;
    tm_send(3, 2, 32, 31);
    wait_cycles(40);
    check_slot(3, 2, entries_total);
    slot = slot_of(3, 2);
    if (slot != 0) fail("first load not in slot 0");
    check_words(3, 0);
    if (cap_query_stream != 4'd3 || cap_query_interval != 3'd2) fail("capacity query names the wrong map");
    if (!tm_slot_free[3]) fail("slot free flag low with one slot left");

    make_map(200, 0);
    capacity[3][4] = entries_total;
    tm_send(3, 4, 32, 31);
    wait_cycles(40);
    check_slot(3, 4, entries_total);
    check_words(3, 1);
    if (tm_slot_free[3]) fail("slot free flag high with both slots valid");
    if (count_tm_mismatch != 0 || count_tm_length != 0 || count_tm_entry != 0) fail("events on good loads");

    // held while both slots are valid, released by an interval change of port 1
    make_map(50, 0);
    capacity[3][5] = entries_total;
    fork
      tm_send(3, 5, 32, 31);
      begin
        int low_cycles = 0;
        wait_cycles(5);
        for (int wait_cycle = 0; wait_cycle < 60; wait_cycle++) begin
          @(negedge clk);
          if (!tm_ready) low_cycles++;
        end
        if (low_cycles < 55) fail($sformatf("held load saw tm_ready high %0d cycles", 60 - low_cycles));
        if (slot_of(3, 2) != 0 || slot_of(3, 4) != 1) fail("held load changed a slot");
        ivl_index[5:3] = 3'd4;
        ivl_valid[1] = 1'b1;
        @(negedge clk);
        ivl_valid[1] = 1'b0;
        ivl_index[5:3] = 3'd2;
        wait_cycles(3);
        if (ivl_current[5:3] != 3'd4) fail("ivl_current did not follow the index");
        ivl_valid[1] = 1'b1;
        @(negedge clk);
        ivl_valid[1] = 1'b0;
      end
    join
    wait_cycles(40);
    // index 4 to 2 released the interval 4 map, then the held load took slot 1
    if (ivl_current[5:3] != 3'd2) fail("ivl_current did not follow the second index");
    if (slot_of(3, 4) >= 0) fail("interval change did not release the old map");
    check_slot(3, 2, capacity[3][2]);
    check_slot(3, 5, entries_total);
    if (slot_of(3, 5) != 1) fail("held load not in the released slot");

    // same index again changes nothing
    ivl_valid[1] = 1'b1;
    @(negedge clk);
    ivl_valid[1] = 1'b0;
    wait_cycles(3);
    if (slot_of(3, 2) != 0) fail("repeated index released a map");

    // a newer map with the same tag replaces the older one
    load_map(5, 1, 60);
    if (slot_of(5, 1) != 0) fail("first map of port-stream 5 not in slot 0");
    load_map(5, 1, 120);
    if (slot_of(5, 1) != 1) fail("replacing map not in slot 1");
    if (dut.u_store.slot_valid[5][0]) fail("replaced map still valid");
    check_slot(5, 1, map_total[5][1]);

    // short and long loads are dropped
    make_map(100, 0);
    tm_send(6, 0, 20, 19);
    wait_cycles(10);
    if (count_tm_length != 1) fail("short load not flagged");
    make_map(100, 0);
    tm_send(7, 0, 34, 33);
    wait_cycles(10);
    if (count_tm_length != 2) fail("long load not flagged");
    make_map(100, 0);
    tm_send(7, 0, 1, 0);
    wait_cycles(10);
    if (count_tm_length != 3) fail("one-beat load not flagged");
    if (dut.u_store.slot_valid[6] != 2'b00 || dut.u_store.slot_valid[7] != 2'b00) fail("dropped load left a valid slot");
    load_map(7, 3, 100);
    check_slot(7, 3, map_total[7][3]);
    if (slot_of(7, 3) != 0) fail("load after a dropped one not in slot 0");

    // entries above 10 count nothing
    make_map(100, 30);
    capacity[8][0] = entries_total;
    tm_send(8, 0, 32, 31);
    wait_cycles(40);
    if (!entries_over || count_tm_entry != 1) fail("entry above 10 not flagged");
    check_slot(8, 0, entries_total);

    // capacity differs
    make_map(100, 0);
    capacity[9][1] = entries_total + 3;
    tm_send(9, 1, 32, 31);
    wait_cycles(40);
    if (count_tm_mismatch != 1 || last_mismatch_stream != 9) fail("mismatch not flagged for port-stream 9");
    check_slot(9, 1, entries_total);
    if (count_tm_entry != 1 || count_tm_length != 3) fail("stray tone-map events");

    // back-to-back loads at full rate
    fork
      begin
        make_map(30, 0);
        capacity[10][0] = entries_total;
        tm_send(10, 0, 32, 31);
        map_total[10][0] = entries_total;
        make_map(30, 0);
        capacity[11][0] = entries_total;
        tm_send(11, 0, 32, 31);
        map_total[11][0] = entries_total;
      end
    join
    wait_cycles(40);
    check_slot(10, 0, map_total[10][0]);
    check_slot(11, 0, map_total[11][0]);
    check_words(11, 0);
    if (count_tm_mismatch != 1) fail("stray mismatch");
  endtask

  task automatic test_late_and_full();
    frame_c frame;
    $display("late map, queue full, pad-only frames");
    reset_all();
    port_intervals[2] = 2;
    port_first[2] = 0;

    // two frames of port 2 wait for maps that come later
    frame = make_frame(2, 2, 3, 0, 2, 64'b0110, 100, 400, 30);
    waiting_frames[2].push_back(frame);
    frame = make_frame(2, 0, 1, 1, 2, 64'b0, 0, 0, 0);
    waiting_frames[2].push_back(frame);
    frame = make_frame(2, 1, 2, 0, 2, 64'b0, 100, 200, 0);
    waiting_frames[2].push_back(frame);

    // the model needs the totals now, the loader gets them later
    begin
      logic [3:0] saved[4][1024];
      int         saved_total[4];
      int         saved_stream[4];
      int         saved_interval[4];
      saved_stream = '{4, 5, 4, 5};
      saved_interval = '{0, 0, 1, 1};
      for (int map = 0; map < 4; map++) begin
        make_map(map == 2 ? 0 : 10 + 15 * map, 0);
        saved[map] = entries;
        saved_total[map] = entries_total;
        map_total[saved_stream[map]][saved_interval[map]] = entries_total;
        capacity[saved_stream[map]][saved_interval[map]] = entries_total;
      end

      traffic_on = 1'b1;
      wait_cycles(150);
      if (desc_full[2] != 1'b1) fail("desc_full low with two frames queued");
      if (count_late != 1) fail($sformatf("frame_late raised %0d times while waiting", count_late));
      if (flits_seen[2] != 0) fail("flits sent with no map");

      for (int map = 0; map < 4; map++) begin
        entries = saved[map];
        tm_send(saved_stream[map], saved_interval[map], 32, 31);
        wait_cycles(60);
      end
    end
    run_until_done(20000, "late");
    if (count_late < 2) fail("frame_late not raised again for the second wait");
  endtask

  task automatic test_random(string name, int frames_per_port, int pb_max, int sym_max, int bits_min, int bits_max,
                             int permille_min, int permille_max, int depth_min, int depth_max);
    $display("%s", name);
    reset_all();
    for (int port = 0; port < PORTS; port++) begin
      credit_depth[port] = int'($urandom_range(depth_max, depth_min));
    end
    load_port_maps(permille_min, permille_max);
    for (int port = 0; port < PORTS; port++) begin
      for (int number = 0; number < frames_per_port; number++) begin
        waiting_frames[port].push_back(random_frame(port, pb_max, sym_max, bits_min, bits_max));
      end
    end
    run_until_done(400000, name);
    if (count_truncated != expected_truncated) begin
      fail($sformatf("%s: %0d truncation events, expected %0d", name, count_truncated, expected_truncated));
    end
    if (count_late != 0) fail($sformatf("%s: frame_late with all maps loaded", name));
    $display("  %0d frames, %0d truncated, %0d beats, %0d flits checked", frames_issued, expected_truncated, beats_taken,
             flits_seen.sum());
  endtask

  task automatic test_throughput();
    longint span;
    $display("throughput");
    reset_all();
    lane_gap_percent = 0;
    lane_latency = 0;
    dispatch_spacing = 0;
    credit_delay = 2;
    for (int port = 0; port < PORTS; port++) credit_depth[port] = 512;
    for (int port = 0; port < 2; port++) begin
      port_intervals[port] = 1;
      port_first[port] = 0;
      load_map(2 * port, 0, 400);
      load_map(2 * port + 1, 0, 400);
    end
    for (int number = 0; number < 3; number++) begin
      for (int port = 0; port < 2; port++) begin
        int symbols = (4 * 8320) / (map_total[2 * port][0] + map_total[2 * port + 1][0]) + 1;
        waiting_frames[port].push_back(make_frame(port, 4, symbols, 0, 1, '0, 8320, 8320, 0));
      end
    end
    run_until_done(200000, "throughput");
    span = last_beat_cycle - first_beat_cycle + 1;
    $display("  FIGURE loader_bits_per_cycle %0.2f (%0d bits in %0d cycles, pad included)",
             real'(bits_taken) / real'(span), bits_taken, span);
    if (real'(bits_taken) / real'(span) < 7.5) fail("loader slower than two lanes at rate 1/2");
  endtask

  task automatic test_reset_in_traffic();
    $display("reset in traffic");
    reset_all();
    for (int port = 0; port < PORTS; port++) credit_depth[port] = 2;
    load_port_maps(20, 60);
    for (int port = 0; port < PORTS; port++) begin
      waiting_frames[port].push_back(random_frame(port, 3, 3, 100, 500));
    end
    traffic_on = 1'b1;
    wait_cycles(300);
    if (flits_seen.sum() == 0) fail("no traffic before the reset");
    reset_all();
    load_map(0, 0, 20);
    load_map(1, 0, 20);
    port_intervals[0] = 1;
    port_first[0] = 0;
    waiting_frames[0].push_back(random_frame(0, 2, 2, 50, 300));
    run_until_done(20000, "after reset");
  endtask

  initial begin
    automatic int seed;
    errors = 0;
    cycle = 0;
    frames_issued = 0;
    scan_en = 1'b0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("seed %0d", seed);

    test_tone_maps();
    test_late_and_full();
    test_random("random traffic, small maps", 6, 4, 5, 8, 700, 2, 60, 1, 40);
    test_random("random traffic, padded frames", 5, 3, 4, 8, 300, 60, 200, 4, 80);
    test_random("random traffic, tight credits", 4, 3, 4, 30, 400, 5, 40, 1, 2);
    test_random("random traffic, long PBs", 3, 3, 6, 2000, 8320, 30, 300, 200, 400);
    test_throughput();
    test_reset_in_traffic();

    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "FAIL: watchdog");
  end

endmodule
