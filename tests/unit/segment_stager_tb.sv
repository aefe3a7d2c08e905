module segment_stager_tb;
  import frame_builder_pkg::*;

  localparam int SEGMENTS = 1500;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 seg_tvalid = 1'b0;
  logic                 seg_tready;
  logic [127:0]         seg_tdata = '0;
  logic                 seg_tlast = 1'b0;
  logic [26:0]          seg_tuser = '0;
  logic [7:0]           seg_slot_free;
  logic                 desc_valid = 1'b0;
  logic [2:0]           desc_port = '0;
  logic [1:0]           desc_rate = '0;
  logic [7:0]           desc_pb_count = '0;
  logic [LANES-1:0]     lane_wr_valid;
  logic [63:0]          lane_wr_data;
  logic                 lane_wr_first;
  logic                 lane_wr_last;
  logic [1:0]           lane_wr_rate;
  logic [LANES-1:0]     lane_slot_free = '0;
  logic                 dispatch_valid;
  logic [LANE_BITS-1:0] dispatch_lane;
  logic [2:0]           dispatch_port;
  logic [1:0]           dispatch_rate;
  logic                 event_seg_discard;
  logic                 event_seg_overrun;

  segment_stager dut (.*);

  always #500ps clk = !clk;

  int errors = 0;
  int cycle = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors > 20) begin
      $fatal(1, "too many errors");
    end
  endtask

  // bytewise crc, independent of the design's matrix
  function automatic logic [31:0] crc32_bytes(input logic [7:0] bytes[], input int count);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    for (int n = 0; n < count; n++) begin
      crc = crc ^ {24'h0, bytes[n]};
      for (int k = 0; k < 8; k++) begin
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
      end
    end
    return ~crc;
  endfunction

  typedef struct {
    logic [23:0]  header;
    logic [127:0] beats[32];
  } segment_t;

  typedef struct {
    int         count;
    logic [1:0] rate;
  } descriptor_t;

  // reference state
  segment_t    complete[PORTS][$];
  descriptor_t queue[PORTS][$];
  int          busy[PORTS];
  logic [7:0]  sequence_number[PORTS];
  int          eligible_since[PORTS];
  int          last_served;
  int          last_finish;
  int          lane0_free_since;

  // ingest reference
  logic         pipe_valid[2];
  logic [127:0] pipe_data[2];
  logic         pipe_last[2];
  logic [26:0]  pipe_user[2];
  bit           ref_in_segment;
  bit           ref_drop;
  int           ref_port;
  int           ref_beat;
  segment_t     ref_segment;
  logic [7:0]   expect_slot_free;

  // pb being received
  bit          pb_open;
  int          pb_lane;
  int          pb_port;
  int          pb_word;
  bit          pb_gap;
  logic [63:0] pb_expect[65];

  // lane sinks
  int         lane_occupancy[LANES];
  logic [LANES-1:0] lane_free_stage;
  bit         lane_block[LANES];

  // statistics
  int pb_count = 0;
  int pb_gaps = 0;
  int lane_used[LANES];
  int discards = 0;
  int overruns = 0;
  int contested = 0;

  function automatic bit model_eligible(input int port);
    return (queue[port].size() > 0) && (complete[port].size() > 0);
  endfunction

  task automatic model_reset();
    for (int p = 0; p < PORTS; p++) begin
      complete[p].delete();
      queue[p].delete();
      busy[p] = 0;
      sequence_number[p] = 8'd0;
      eligible_since[p] = -1;
    end
    last_served = PORTS - 1;
    last_finish = cycle;
    pipe_valid[0] = 1'b0;
    pipe_valid[1] = 1'b0;
    ref_in_segment = 1'b0;
    pb_open = 1'b0;
    expect_slot_free = 8'h00;
  endtask

  function automatic void build_pb(input segment_t segment, input logic [7:0] sequence_value);
    logic [7:0] bytes[] = new[520];
    logic [31:0] crc;
    bytes[0] = segment.header[7:0];
    bytes[1] = segment.header[15:8];
    bytes[2] = segment.header[23:16];
    bytes[3] = sequence_value;
    for (int b = 0; b < 32; b++) begin
      for (int i = 0; i < 16; i++) begin
        bytes[4 + 16 * b + i] = segment.beats[b][8 * i +: 8];
      end
    end
    crc = crc32_bytes(bytes, 516);
    for (int i = 0; i < 4; i++) begin
      bytes[516 + i] = crc[8 * i +: 8];
    end
    for (int w = 0; w < 65; w++) begin
      for (int i = 0; i < 8; i++) begin
        pb_expect[w][8 * i +: 8] = bytes[8 * w + i];
      end
    end
  endfunction

  // one beat as the design sees it, one cycle after capture
  function automatic void model_beat(input logic [127:0] data, input logic last, input logic [26:0] user,
                                     output bit discard, output bit overrun);
    discard = 1'b0;
    overrun = 1'b0;
    if (!ref_in_segment) begin
      ref_port = int'(user[26:24]);
      ref_beat = 0;
      ref_drop = (busy[ref_port] == 2);
      overrun = ref_drop;
      ref_segment.header = user[23:0];
      if (!ref_drop) begin
        busy[ref_port]++;
      end
    end
    if (!ref_drop) begin
      ref_segment.beats[ref_beat] = data;
      if (last && ref_beat == 31) begin
        complete[ref_port].push_back(ref_segment);
      end else if (last || ref_beat == 31) begin
        discard = 1'b1;
        ref_drop = 1'b1;
        busy[ref_port]--;
      end
    end
    ref_beat++;
    ref_in_segment = !last;
  endfunction

  // checker, reads the values before the edge
  always @(posedge clk) begin
    bit discard;
    bit overrun;
    logic [7:0] slot_free_now;
    cycle++;
    if (!rst_n) begin
      model_reset();
      for (int l = 0; l < LANES; l++) begin
        lane_occupancy[l] = 0;
      end
      if (seg_tready !== 1'b0) begin
        fail("seg_tready high in reset");
      end
      if (!previous_rst_n && (lane_wr_valid != '0 || dispatch_valid || event_seg_discard || event_seg_overrun)) begin
        fail("output pulse in reset");
      end
    end else begin
      if (seg_slot_free !== expect_slot_free) begin
        fail($sformatf("seg_slot_free %h, expected %h", seg_slot_free, expect_slot_free));
      end

      discard = 1'b0;
      overrun = 1'b0;
      if (pipe_valid[1]) begin
        model_beat(pipe_data[1], pipe_last[1], pipe_user[1], discard, overrun);
      end
      if (event_seg_discard !== discard) begin
        fail($sformatf("event_seg_discard %b, expected %b", event_seg_discard, discard));
      end
      if (event_seg_overrun !== overrun) begin
        fail($sformatf("event_seg_overrun %b, expected %b", event_seg_overrun, overrun));
      end
      discards += int'(discard);
      overruns += int'(overrun);

      // lane words
      if ($countones(lane_wr_valid) > 1) begin
        fail("two lanes written at once");
      end
      if (dispatch_valid && !(lane_wr_valid != '0 && lane_wr_first)) begin
        fail("dispatch without first word");
      end
      if (pb_open && lane_wr_valid == '0) begin
        pb_gap = 1'b1;
      end
      if (lane_wr_valid != '0) begin
        int lane;
        lane = (lane_wr_valid[0]) ? 0 : 1;
        if (lane_wr_first) begin
          if (pb_open) begin
            fail("first word inside a pb");
          end
          if (!dispatch_valid || int'(dispatch_lane) != lane) begin
            fail("dispatch report missing or on the wrong lane");
          end
          pb_open = 1'b1;
          pb_lane = lane;
          pb_port = int'(dispatch_port);
          pb_word = 0;
          pb_gap = 1'b0;
          lane_used[lane]++;
          if (lane_occupancy[lane] >= 2) begin
            fail("pb written into a full lane");
          end
          if (lane == 1 && lane0_free_since >= 0 && lane0_free_since + 2 <= last_finish) begin
            fail("lane 1 chosen while lane 0 was free");
          end
          if (complete[pb_port].size() == 0 || queue[pb_port].size() == 0) begin
            fail($sformatf("pb for port %0d without a complete slot and a descriptor", pb_port));
            pb_open = 1'b0;
          end else begin
            if (dispatch_rate !== queue[pb_port][0].rate || lane_wr_rate !== queue[pb_port][0].rate) begin
              fail("rate differs from the head descriptor");
            end
            for (int k = 1; k < PORTS; k++) begin
              int other;
              other = (last_served + k) % PORTS;
              if (other == pb_port) begin
                break;
              end
              if (eligible_since[other] >= 0 && eligible_since[other] + 3 <= last_finish) begin
                fail($sformatf("round robin skipped port %0d for port %0d", other, pb_port));
              end
            end
            for (int p = 0; p < PORTS; p++) begin
              if (p != pb_port && model_eligible(p)) begin
                contested++;
                break;
              end
            end
            build_pb(complete[pb_port].pop_front(), sequence_number[pb_port]);
            sequence_number[pb_port]++;
            last_served = pb_port;
          end
        end
        if (pb_open) begin
          if (lane != pb_lane) begin
            fail("pb moved to another lane");
          end
          if (lane_wr_data !== pb_expect[pb_word]) begin
            fail($sformatf("port %0d word %0d is %h, expected %h", pb_port, pb_word, lane_wr_data, pb_expect[pb_word]));
          end
          if (lane_wr_last !== (pb_word == 64)) begin
            fail($sformatf("lane_wr_last %b on word %0d", lane_wr_last, pb_word));
          end
          if (pb_word > 0 && lane_wr_first) begin
            fail("lane_wr_first after word 0");
          end
          pb_word++;
          if (lane_wr_last) begin
            pb_open = 1'b0;
            pb_count++;
            pb_gaps += int'(pb_gap);
            busy[pb_port]--;
            queue[pb_port][0].count--;
            if (queue[pb_port][0].count == 0) begin
              void'(queue[pb_port].pop_front());
            end
            last_finish = cycle;
          end
        end
      end

      // eligibility history for the round robin check
      for (int p = 0; p < PORTS; p++) begin
        if (!model_eligible(p)) begin
          eligible_since[p] = -1;
        end else if (eligible_since[p] < 0) begin
          eligible_since[p] = cycle;
        end
      end

      for (int p = 0; p < PORTS; p++) begin
        slot_free_now[p] = (busy[p] < 2);
      end
      expect_slot_free = slot_free_now;

      // beats taken at this edge
      pipe_valid[1] = pipe_valid[0];
      pipe_data[1] = pipe_data[0];
      pipe_last[1] = pipe_last[0];
      pipe_user[1] = pipe_user[0];
      pipe_valid[0] = seg_tvalid && seg_tready;
      pipe_data[0] = seg_tdata;
      pipe_last[0] = seg_tlast;
      pipe_user[0] = seg_tuser;

      // descriptors taken at this edge
      if (desc_valid && desc_pb_count != 8'd0) begin
        if (queue[desc_port].size() >= 2) begin
          fail("testbench sent a third descriptor");
        end
        queue[desc_port].push_back('{count: int'(desc_pb_count), rate: desc_rate});
      end
    end
  end

  // lane sinks, each lowers slot_free two edges after it takes the last word
  always @(posedge clk) begin
    if (!rst_n) begin
      lane_free_stage <= '0;
      lane_slot_free <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (lane_wr_valid[l] && lane_wr_last) begin
          lane_occupancy[l]++;
        end else if (lane_occupancy[l] > 0 && $urandom_range(0, 59) == 0) begin
          lane_occupancy[l]--;
        end
        if ($urandom_range(0, 199) == 0) begin
          lane_block[l] = !lane_block[l];
        end
        lane_free_stage[l] <= (lane_occupancy[l] < 2) && !lane_block[l];
      end
      lane_slot_free <= lane_free_stage;
    end
  end

  always @(posedge clk) begin
    if (!rst_n || !lane_slot_free[0]) begin
      lane0_free_since = -1;
    end else if (lane0_free_since < 0) begin
      lane0_free_since = cycle;
    end
  end

  // descriptor source, some timed to meet the retirement of the head descriptor
  bit descriptors_on = 1'b1;
  int source_word = 0;
  int source_port = 0;
  int retire_pushes = 0;

  always @(posedge clk) begin
    int port;
    bit send;
    desc_valid <= 1'b0;
    send = 1'b0;
    port = $urandom_range(0, PORTS - 1);
    if (lane_wr_valid != '0) begin
      if (lane_wr_first) begin
        source_word = 0;
        source_port = int'(dispatch_port);
      end else begin
        source_word++;
      end
      if (source_word == 62 && queue[source_port].size() == 1 && queue[source_port][0].count == 1) begin
        port = source_port;
        send = 1'b1;
        retire_pushes++;
      end
    end
    if (rst_n && descriptors_on && (send || $urandom_range(0, 49) == 0)) begin
      if (queue[port].size() < 2 && !(desc_valid && int'(desc_port) == port)) begin
        desc_valid <= 1'b1;
        desc_port <= 3'(port);
        desc_rate <= 2'($urandom_range(0, 2));
        desc_pb_count <= ($urandom_range(0, 5) == 0 && !send) ? 8'd0 : 8'($urandom_range(1, 4));
      end
    end
  end

  // segment source
  int segments_sent = 0;
  int beat_index = 0;
  int beat_total = 0;
  int segment_port = 0;
  bit source_on = 1'b1;
  bit source_busy = 1'b0;

  task automatic start_segment();
    int kind;
    kind = $urandom_range(0, 99);
    segment_port = $urandom_range(0, PORTS - 1);
    if (kind < 70) begin
      for (int tries = 0; tries < 8 && !seg_slot_free[segment_port]; tries++) begin
        segment_port = $urandom_range(0, PORTS - 1);
      end
    end
    if (kind < 80) begin
      beat_total = 32;
    end else if (kind < 90) begin
      beat_total = $urandom_range(1, 31);
    end else begin
      beat_total = $urandom_range(33, 40);
    end
    beat_index = 0;
  endtask

  always @(posedge clk) begin
    if (seg_tvalid && seg_tready) begin
      if (seg_tlast) begin
        segments_sent++;
        source_busy = 1'b0;
      end else begin
        beat_index++;
      end
    end
    if (!seg_tvalid || seg_tready) begin
      if (!source_busy && source_on && $urandom_range(0, 3) != 0) begin
        start_segment();
        source_busy = 1'b1;
      end
      if (source_busy && $urandom_range(0, 4) != 0) begin
        seg_tvalid <= 1'b1;
        seg_tdata <= {$urandom(), $urandom(), $urandom(), $urandom()};
        seg_tlast <= (beat_index == beat_total - 1);
        if (beat_index == 0) begin
          seg_tuser <= {3'(segment_port), 24'($urandom())};
        end else begin
          seg_tuser <= 27'($urandom());
        end
      end else begin
        seg_tvalid <= 1'b0;
      end
    end
  end

  // resets change at the falling edge, so the beat on the port is held through them
  task automatic pulse_reset(input int cycles);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  int first_after_reset = 0;
  logic previous_rst_n = 1'b0;

  always @(posedge clk) begin
    if (rst_n && !previous_rst_n && seg_tvalid && seg_tready) begin
      first_after_reset++;
    end
    previous_rst_n <= rst_n;
  end

  initial begin
    #1ms;
    $fatal(1, "FAIL, the run did not finish");
  end

  initial begin
    automatic logic [7:0] check[] = new[9];
    for (int i = 0; i < 9; i++) begin
      check[i] = 8'h31 + 8'(i);
    end
    if (crc32_bytes(check, 9) !== 32'hCBF43926) begin
      $fatal(1, "reference crc fails its check value");
    end

    repeat (5) @(negedge clk);
    rst_n = 1'b1;

    // traffic with a reset in mid-segment during a pb
    wait (segments_sent >= SEGMENTS / 3);
    @(negedge clk);
    while (!(pb_open && seg_tvalid && beat_index >= 8 && beat_index < 20)) begin
      @(negedge clk);
    end
    pulse_reset(4);

    // a reset between segments, the next segment starts in the first cycle after it
    wait (segments_sent >= 2 * SEGMENTS / 3);
    @(negedge clk);
    while (!(seg_tvalid && beat_index == 0 && beat_total == 32 && pb_open)) begin
      @(negedge clk);
    end
    pulse_reset(3);

    wait (segments_sent >= SEGMENTS);
    source_on = 1'b0;

    // drain
    repeat (20000) begin
      @(posedge clk);
    end
    descriptors_on = 1'b0;
    repeat (2000) @(posedge clk);

    for (int p = 0; p < PORTS; p++) begin
      if (model_eligible(p)) begin
        fail($sformatf("port %0d still eligible at the end", p));
      end
    end
    if (pb_count < 300 || pb_gaps == 0 || discards < 20 || overruns < 5 || lane_used[1] < 20 || contested < 50 || retire_pushes < 5 || first_after_reset < 2) begin
      fail("traffic did not reach every case");
    end
    $display("pbs %0d (with gaps %0d, lane 0 %0d, lane 1 %0d), discards %0d, overruns %0d, contested %0d, pushes at retirement %0d, beats after reset %0d",
             pb_count, pb_gaps, lane_used[0], lane_used[1], discards, overruns, contested, retire_pushes, first_after_reset);
    if (errors != 0) begin
      $fatal(1, "FAIL with %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
