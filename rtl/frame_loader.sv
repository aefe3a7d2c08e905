module frame_loader
  import frame_builder_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic                                desc_valid,
  input  logic [2:0]                          desc_port,
  input  logic [1:0]                          desc_rate,
  input  logic [7:0]                          desc_pb_count,
  input  logic [6:0]                          desc_sym_count,
  input  logic [2:0]                          desc_start_interval,
  input  logic [2:0]                          desc_interval_count,
  input  logic [63:1]                         desc_interval_step,
  output logic [PORTS-1:0]                    desc_full,

  input  logic                                dispatch_valid,
  input  logic [2:0]                          dispatch_port,
  output logic [PORTS-1:0]                    dispatch_open,

  input  logic                                pb_waiting,
  input  logic [2:0]                          pb_port,
  input  logic                                beat_valid,
  input  logic [7:0]                          beat_data,
  input  logic [3:0]                          beat_count,
  input  logic                                beat_last,
  output logic                                beat_pop,
  output logic                                beat_shift,
  output logic [2:0]                          beat_shift_size,
  output logic                                pb_done,

  input  logic [PORT_STREAMS-1:0][1:0]        slot_valid,
  input  logic [PORT_STREAMS-1:0][1:0][2:0]   slot_tag,
  input  logic [PORT_STREAMS-1:0][1:0][13:0]  slot_total,
  input  logic [3*PORTS-1:0]                  ivl_current,

  input  logic [PORTS-1:0][10:0]              credit_count,
  input  logic [PORTS-1:0]                    credit_ready,
  input  logic                                packer_idle,

  output logic                                chunk_valid,
  output logic [7:0]                          chunk_bits,
  output logic [6:0]                          chunk_size,
  output logic [2:0]                          chunk_port,
  output logic                                chunk_stream,
  output logic                                chunk_first,
  output logic                                chunk_sym_end,
  output logic                                chunk_close,
  input  logic                                chunk_accept,

  output logic                                event_frame_truncated,
  output logic                                event_frame_late,
  output logic [PORTS-1:0]                    event_frame_dropped
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] NEXT = 3'd1;
  localparam logic [2:0] LOOK = 3'd2;
  localparam logic [2:0] MOVE = 3'd3;
  localparam logic [2:0] DROP = 3'd4;
  localparam logic [2:0] CLOSE = 3'd5;

  // A PB meets at most the 128 stream-symbols of a 64-symbol frame, so it
  // sends at most ceil(C / 64) + 127 flits. Two more cover flits of the
  // port's previous frame that may still be in the packer when the port opens.
  function automatic logic [11:0] reservation(logic [1:0] rate);
    case (rate)
      RATE_16_21: return 12'd215;
      RATE_16_18: return 12'd203;
      default:    return 12'd259;
    endcase
  endfunction

  function automatic logic [13:0] coded_bits(logic [1:0] rate);
    case (rate)
      RATE_16_21: return 14'(CODED_BITS_16_21);
      RATE_16_18: return 14'(CODED_BITS_16_18);
      default:    return 14'(CODED_BITS_1_2);
    endcase
  endfunction

  // current frame of each port
  logic [PORTS-1:0]             active;
  logic [PORTS-1:0]             dropping;
  logic [PORTS-1:0]             lost;
  logic [PORTS-1:0][7:0]        pbs_left;
  logic [PORTS-1:0][5:0]        syms_after;
  logic [PORTS-1:0][2:0]        interval;
  logic [PORTS-1:0][2:0]        interval_count;
  logic [PORTS-1:0]             stream;
  logic [PORTS-1:0]             fresh;
  logic [PORTS-1:0][13:0]       ss_left;
  logic [PORTS-1:0][62:0]       step;
  logic [PORTS-1:0][1:0]        rate;

  // queued frame of each port
  logic [PORTS-1:0]             queued;
  logic [PORTS-1:0][7:0]        queued_pb_count;
  logic [PORTS-1:0][5:0]        queued_syms_after;
  logic [PORTS-1:0][2:0]        queued_interval;
  logic [PORTS-1:0][2:0]        queued_interval_count;
  logic [PORTS-1:0][62:0]       queued_step;
  logic [PORTS-1:0][1:0]        queued_rate;

  logic [PORTS-1:0]             finish_here;
  logic [PORTS-1:0]             take_queued;
  logic [PORTS-1:0]             desc_current;
  logic [PORTS-1:0]             desc_queue;
  logic [PORTS-1:0]             active_next;
  logic [PORTS-1:0]             queued_next;
  logic [62:0]                  desc_step_kept;

  // dispatch gate and credit reservations
  logic [PORTS-1:0][7:0]        undispatched;
  logic [PORTS-1:0][11:0]       reserved;
  logic [PORTS-1:0][3:0]        reserved_pbs;
  logic [PORTS-1:0]             reserve;
  logic [PORTS-1:0]             release_pb;
  logic [PORTS-1:0]             credit_enough;

  // reach of each port's next PB
  logic [PORTS-1:0][2:0]        interval_after;
  logic [PORTS-1:0][2:0]        interval_later;
  logic [PORTS-1:0]             symbol_done;
  logic [PORTS-1:0]             reach_ok;
  logic [PORTS-1:0]             reach_late;
  logic [PORTS-1:0]             reach_stale;
  logic [PORTS-1:0]             truncating;
  logic [PORTS-1:0][2:0]        pad_interval;
  logic [PORTS-1:0]             pad_stream;
  logic [PORTS-1:0]             pad_map;
  logic [PORTS-1:0]             at_end;

  // waits for a map
  logic [PORTS-1:0]             work_here;
  logic [PORTS-1:0]             busy_port;
  logic [PORTS-1:0]             waiting;
  logic [PORTS-1:0]             waiting_next;
  logic [PORTS-1:0][1:0]        wait_changes;
  logic [PORTS-1:0][7:0]        wait_ticks;
  logic [PORTS-1:0]             wait_drop;
  logic [PORTS-1:0]             ivl_change;
  logic [3*PORTS-1:0]           ivl_last;
  logic [15:0]                  prescaler;
  logic                         tick;

  // frame being worked on
  logic [2:0]                   phase;
  logic [2:0]                   work_port;
  logic                         work_pad;
  logic [7:0]                   work_pbs_left;
  logic [5:0]                   work_syms_after;
  logic [2:0]                   work_interval;
  logic                         work_stream;
  logic                         work_fresh;
  logic [13:0]                  work_ss_left;
  logic                         work_first;
  logic                         work_lost;

  logic [2:0]                   phase_next;
  logic                         work_pad_next;
  logic [7:0]                   work_pbs_left_next;
  logic [5:0]                   work_syms_after_next;
  logic [2:0]                   work_interval_next;
  logic                         work_stream_next;
  logic                         work_fresh_next;
  logic [13:0]                  work_ss_left_next;
  logic                         work_first_next;
  logic                         work_lost_next;

  logic                         stall;
  logic                         produce;
  logic                         writeback;
  logic                         finish;
  logic                         step_shift;
  logic                         truncated;
  logic                         look_drop;
  logic [7:0]                   bits_next;
  logic [6:0]                   size_next;
  logic                         sym_end_next;
  logic                         close_next;

  // job choice
  logic [PORTS-1:0]             pad_ready;
  logic [PORTS-1:0]             pad_ready_next;
  logic [PORTS-1:0]             mark_ready;
  logic [PORTS-1:0]             mark_ready_next;
  logic                         pad_found;
  logic [2:0]                   pad_port;
  logic                         pick_go;
  logic [2:0]                   pick_port;

  // stream-symbol lookup
  logic [3:0]                   look_stream;
  logic                         look_hit0;
  logic                         look_hit1;
  logic                         look_found;
  logic [13:0]                  look_total;

  // cutting a beat at the stream-symbol end
  logic                         ss_small;
  logic                         ss_short;
  logic                         ss_ends;
  logic                         pad_ends;
  logic [3:0]                   take_size;
  logic [7:0]                   take_mask;

  assign stall = chunk_valid & ~chunk_accept;

  // the stream-symbol that a pause in the pad waits for
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      interval_after[port] = (interval[port] + 3'd1 == interval_count[port]) ? 3'd0 : interval[port] + 3'd1;
      interval_later[port] = (interval_after[port] + 3'd1 == interval_count[port]) ? 3'd0
                           : interval_after[port] + 3'd1;
      pad_interval[port] = (fresh[port] || !stream[port] || !step[port][0]) ? interval[port] : interval_after[port];
      pad_stream[port] = fresh[port] ? stream[port] : !stream[port];
      pad_map[port] = (slot_valid[2 * port + int'(pad_stream[port])][0]
                       && slot_tag[2 * port + int'(pad_stream[port])][0] == pad_interval[port])
                    || (slot_valid[2 * port + int'(pad_stream[port])][1]
                       && slot_tag[2 * port + int'(pad_stream[port])][1] == pad_interval[port]);
      at_end[port] = !fresh[port] && stream[port] && syms_after[port] == 6'd0;
      symbol_done[port] = !fresh[port] && stream[port] && ss_left[port] == 14'd0 && syms_after[port] != 6'd0;
      truncating[port] = at_end[port] && ss_left[port] == 14'd0 && pbs_left[port] != 8'd0;
    end
  end

  // port states for the gate, the pads and the waits
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      work_here[port] = phase != IDLE && work_port == 3'(port);
      credit_enough[port] = {2'b00, credit_count[port]} >= {1'b0, reserved[port]} + {1'b0, reservation(rate[port])};
      pad_ready_next[port] = active[port] && !dropping[port] && !work_here[port] && pbs_left[port] == 8'd0
                           && ((ss_left[port] == 14'd0 && at_end[port])
                               || (credit_ready[port] && (ss_left[port] != 14'd0 || pad_map[port])));
      mark_ready_next[port] = active[port] && lost[port] && !work_here[port] && pbs_left[port] == 8'd0
                            && credit_ready[port];
      waiting_next[port] = active[port] && !dropping[port] && !work_here[port]
                         && ((undispatched[port] != 8'd0 && !truncating[port] && reach_late[port])
                             || (pbs_left[port] == 8'd0 && ss_left[port] == 14'd0 && !at_end[port] && !pad_map[port]));
      ivl_change[port] = ivl_current[3 * port +: 3] != ivl_last[3 * port +: 3];
    end
  end

  always_comb begin
    pad_found = 1'b0;
    pad_port = '0;
    for (int port = PORTS - 1; port >= 0; port--) begin
      if (pad_ready[port] || mark_ready[port]) begin
        pad_found = 1'b1;
        pad_port = 3'(port);
      end
    end
  end

  // a ready pad or drop mark goes first, then the next PB in dispatch order
  assign pick_port = pad_found ? pad_port : pb_port;
  assign pick_go = pad_found || (pb_waiting && active[pb_port]);

  assign look_stream = {work_port, work_stream};
  assign look_hit0 = slot_valid[look_stream][0] && slot_tag[look_stream][0] == work_interval;
  assign look_hit1 = slot_valid[look_stream][1] && slot_tag[look_stream][1] == work_interval;
  assign look_found = look_hit0 | look_hit1;
  assign look_total = look_hit0 ? slot_total[look_stream][0] : slot_total[look_stream][1];

  assign ss_small = work_ss_left[13:4] == 10'd0;
  assign ss_short = ss_small && work_ss_left[3:0] < beat_count;
  assign ss_ends = ss_small && work_ss_left[3:0] <= beat_count;
  assign pad_ends = work_ss_left <= 14'd64;
  assign take_size = ss_short ? work_ss_left[3:0] : beat_count;
  assign beat_shift_size = work_ss_left[2:0];

  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      take_mask[bit_index] = 4'(bit_index) < take_size;
    end
  end

  // job steps
  always_comb begin
    phase_next = phase;
    work_pad_next = work_pad;
    work_pbs_left_next = work_pbs_left;
    work_syms_after_next = work_syms_after;
    work_interval_next = work_interval;
    work_stream_next = work_stream;
    work_fresh_next = work_fresh;
    work_ss_left_next = work_ss_left;
    work_first_next = work_first;
    work_lost_next = work_lost;
    produce = 1'b0;
    writeback = 1'b0;
    finish = 1'b0;
    step_shift = 1'b0;
    truncated = 1'b0;
    look_drop = 1'b0;
    beat_pop = 1'b0;
    beat_shift = 1'b0;
    pb_done = 1'b0;
    bits_next = beat_data & take_mask;
    size_next = 7'(take_size);
    sym_end_next = ss_ends;
    close_next = ss_ends | (!ss_short & beat_last);

    if (!stall) begin
      if (phase == IDLE) begin
        if (pick_go) begin
          work_pbs_left_next = pbs_left[pick_port];
          work_syms_after_next = syms_after[pick_port];
          work_interval_next = interval[pick_port];
          work_stream_next = stream[pick_port];
          work_fresh_next = fresh[pick_port];
          work_ss_left_next = ss_left[pick_port];
          work_pad_next = pbs_left[pick_port] == 8'd0;
          work_first_next = 1'b0;
          work_lost_next = lost[pick_port];
          if (lost[pick_port] && pbs_left[pick_port] == 8'd0) begin
            work_stream_next = 1'b0;
            phase_next = CLOSE;
          end else if (dropping[pick_port]) begin
            phase_next = DROP;
          end else if (ss_left[pick_port] == 14'd0) begin
            phase_next = NEXT;
          end else begin
            phase_next = MOVE;
          end
        end
      end else if (phase == NEXT) begin
        // with PB bits, the next stream-symbol is looked up only once a beat is here
        if (work_pad || beat_valid) begin
          if (work_fresh) begin
            work_fresh_next = 1'b0;
            phase_next = LOOK;
          end else if (!work_stream) begin
            work_stream_next = 1'b1;
            phase_next = LOOK;
          end else if (work_syms_after != 6'd0) begin
            work_stream_next = 1'b0;
            work_syms_after_next = work_syms_after - 6'd1;
            if (step[work_port][0]) begin
              work_interval_next = (work_interval + 3'd1 == interval_count[work_port]) ? 3'd0 : work_interval + 3'd1;
            end
            step_shift = 1'b1;
            phase_next = LOOK;
          end else if (work_pad) begin
            finish = 1'b1;
            phase_next = IDLE;
          end else begin
            truncated = 1'b1;
            phase_next = DROP;
          end
        end
      end else if (phase == LOOK) begin
        if (look_found) begin
          work_ss_left_next = look_total;
          work_first_next = 1'b1;
          phase_next = (look_total == 14'd0) ? NEXT : MOVE;
        end else if (work_pad) begin
          // the pad keeps its place and looks the stream-symbol up again
          writeback = 1'b1;
          work_fresh_next = 1'b1;
          phase_next = IDLE;
        end else begin
          // a PB never waits for a map in a lane
          look_drop = 1'b1;
          work_lost_next = 1'b1;
          phase_next = DROP;
        end
      end else if (phase == MOVE) begin
        if (work_pad) begin
          // a pad flit goes out only when the packer holds nothing, so the
          // port's credit flag is exact
          if (!chunk_valid && packer_idle) begin
            if (credit_ready[work_port]) begin
              produce = 1'b1;
              bits_next = '0;
              size_next = pad_ends ? work_ss_left[6:0] : 7'd64;
              sym_end_next = pad_ends;
              close_next = pad_ends;
              work_ss_left_next = pad_ends ? 14'd0 : work_ss_left - 14'd64;
              work_first_next = 1'b0;
              if (pad_ends) begin
                phase_next = NEXT;
              end
            end else begin
              // a stream-symbol not yet begun is looked up again on return
              writeback = 1'b1;
              if (work_first) begin
                work_fresh_next = 1'b1;
                work_ss_left_next = '0;
              end
              phase_next = IDLE;
            end
          end
        end else if (beat_valid) begin
          produce = 1'b1;
          beat_pop = !ss_short;
          beat_shift = ss_short;
          work_ss_left_next = ss_ends ? 14'd0 : work_ss_left - 14'(beat_count);
          work_first_next = 1'b0;
          if (!ss_short && beat_last) begin
            pb_done = 1'b1;
            work_pbs_left_next = work_pbs_left - 8'd1;
            if (work_pbs_left == 8'd1) begin
              work_pad_next = 1'b1;
              phase_next = ss_ends ? NEXT : MOVE;
            end else begin
              writeback = 1'b1;
              phase_next = IDLE;
            end
          end else if (ss_ends) begin
            phase_next = NEXT;
          end
        end
      end else if (phase == DROP) begin
        if (beat_valid) begin
          beat_pop = 1'b1;
          if (beat_last) begin
            pb_done = 1'b1;
            work_pbs_left_next = work_pbs_left - 8'd1;
            if (work_pbs_left == 8'd1 && work_lost) begin
              work_stream_next = 1'b0;
              work_first_next = 1'b0;
              phase_next = CLOSE;
            end else begin
              finish = work_pbs_left == 8'd1;
              writeback = work_pbs_left != 8'd1;
              phase_next = IDLE;
            end
          end
        end
      end else begin
        // a dropped frame ends with an empty flit that closes its stream-symbol
        if (!chunk_valid && packer_idle) begin
          if (credit_ready[work_port]) begin
            produce = 1'b1;
            bits_next = '0;
            size_next = '0;
            sym_end_next = 1'b1;
            close_next = 1'b1;
            finish = 1'b1;
          end else begin
            writeback = 1'b1;
          end
          phase_next = IDLE;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      work_port <= '0;
      work_pad <= 1'b0;
      work_pbs_left <= '0;
      work_syms_after <= '0;
      work_interval <= '0;
      work_stream <= 1'b0;
      work_fresh <= 1'b0;
      work_ss_left <= '0;
      work_first <= 1'b0;
      work_lost <= 1'b0;
      chunk_valid <= 1'b0;
      event_frame_truncated <= 1'b0;
    end else begin
      phase <= phase_next;
      if (phase == IDLE && !stall) begin
        work_port <= pick_port;
      end
      work_pad <= work_pad_next;
      work_pbs_left <= work_pbs_left_next;
      work_syms_after <= work_syms_after_next;
      work_interval <= work_interval_next;
      work_stream <= work_stream_next;
      work_fresh <= work_fresh_next;
      work_ss_left <= work_ss_left_next;
      work_first <= work_first_next;
      work_lost <= work_lost_next;
      if (!stall) begin
        chunk_valid <= produce;
      end
      event_frame_truncated <= truncated;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall && produce) begin
      chunk_bits <= bits_next;
      chunk_size <= size_next;
      chunk_port <= work_port;
      chunk_stream <= work_stream;
      chunk_first <= work_first;
      chunk_sym_end <= sym_end_next;
      chunk_close <= close_next;
    end
  end

  // waits for a map and dropped frames
  assign tick = &prescaler;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      busy_port[port] = work_here[port] || (phase == IDLE && !stall && pick_go && pick_port == 3'(port));
      wait_drop[port] = waiting[port] && !busy_port[port]
                      && (wait_changes[port] == 2'd2 || (wait_ticks[port] == 8'hFF && tick));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prescaler <= '0;
      ivl_last <= '0;
      waiting <= '0;
      pad_ready <= '0;
      mark_ready <= '0;
      wait_changes <= '0;
      wait_ticks <= '0;
      event_frame_late <= 1'b0;
      event_frame_dropped <= '0;
    end else begin
      prescaler <= prescaler + 16'd1;
      ivl_last <= ivl_current;
      waiting <= waiting_next;
      pad_ready <= pad_ready_next;
      mark_ready <= mark_ready_next;
      event_frame_late <= |(waiting_next & ~waiting);
      for (int port = 0; port < PORTS; port++) begin
        event_frame_dropped[port] <= wait_drop[port] || (look_drop && work_port == 3'(port));
        if (!waiting[port]) begin
          wait_changes[port] <= '0;
          wait_ticks[port] <= '0;
        end else begin
          if (ivl_change[port] && wait_changes[port] != 2'd2) begin
            wait_changes[port] <= wait_changes[port] + 2'd1;
          end
          if (tick && wait_ticks[port] != 8'hFF) begin
            wait_ticks[port] <= wait_ticks[port] + 8'd1;
          end
        end
      end
    end
  end

  // descriptor queue
  always_comb begin
    for (int step_index = 0; step_index < 63; step_index++) begin
      desc_step_kept[step_index] = desc_interval_step[step_index + 1] && 7'(step_index + 1) < desc_sym_count;
    end
    for (int port = 0; port < PORTS; port++) begin
      finish_here[port] = finish && work_port == 3'(port);
      take_queued[port] = finish_here[port] && queued[port];
      desc_current[port] = desc_valid && desc_port == 3'(port)
                         && (!active[port] || (finish_here[port] && !queued[port]));
      desc_queue[port] = desc_valid && desc_port == 3'(port) && !desc_current[port];
      active_next[port] = take_queued[port] || desc_current[port] || (active[port] && !finish_here[port]);
      queued_next[port] = desc_queue[port] || (queued[port] && !take_queued[port]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= '0;
      queued <= '0;
      desc_full <= '0;
      dropping <= '0;
      lost <= '0;
      pbs_left <= '0;
    end else begin
      active <= active_next;
      queued <= queued_next;
      desc_full <= active_next & queued_next;
      for (int port = 0; port < PORTS; port++) begin
        if (take_queued[port]) begin
          dropping[port] <= 1'b0;
          lost[port] <= 1'b0;
          pbs_left[port] <= queued_pb_count[port];
        end else if (desc_current[port]) begin
          dropping[port] <= 1'b0;
          lost[port] <= 1'b0;
          pbs_left[port] <= desc_pb_count;
        end else if (writeback && work_port == 3'(port)) begin
          dropping[port] <= phase == DROP || phase == CLOSE;
          lost[port] <= work_lost_next;
          pbs_left[port] <= work_pbs_left_next;
        end else if (wait_drop[port]) begin
          dropping[port] <= 1'b1;
          lost[port] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      if (take_queued[port]) begin
        syms_after[port] <= queued_syms_after[port];
        interval[port] <= queued_interval[port];
        interval_count[port] <= queued_interval_count[port];
        stream[port] <= 1'b0;
        fresh[port] <= 1'b1;
        ss_left[port] <= '0;
        step[port] <= queued_step[port];
        rate[port] <= queued_rate[port];
      end else if (desc_current[port]) begin
        syms_after[port] <= 6'(desc_sym_count - 7'd1);
        interval[port] <= desc_start_interval;
        interval_count[port] <= desc_interval_count;
        stream[port] <= 1'b0;
        fresh[port] <= 1'b1;
        ss_left[port] <= '0;
        step[port] <= desc_step_kept;
        rate[port] <= desc_rate;
      end else if (writeback && work_port == 3'(port)) begin
        syms_after[port] <= work_syms_after_next;
        interval[port] <= work_interval_next;
        stream[port] <= work_stream_next;
        fresh[port] <= work_fresh_next;
        ss_left[port] <= work_ss_left_next;
      end else if (step_shift && work_port == 3'(port)) begin
        step[port] <= step[port] >> 1;
      end

      if (desc_queue[port]) begin
        queued_pb_count[port] <= desc_pb_count;
        queued_syms_after[port] <= 6'(desc_sym_count - 7'd1);
        queued_interval[port] <= desc_start_interval;
        queued_interval_count[port] <= desc_interval_count;
        queued_step[port] <= desc_step_kept;
        queued_rate[port] <= desc_rate;
      end
    end
  end

  // reach of each port's next PB, one port a cycle
  // A place at the end of a symbol is scanned from the start of the next
  // one, so that the run it ends is not counted as the first of two. A run
  // so reached is not late while its interval lies beyond the port's next.
  logic [2:0]                   scan_port;
  logic                         scan_skip;
  logic                         scan_turn;
  logic [62:0]                  scan_step;
  logic [62:0]                  scan_rest;
  logic                         scan_has1;
  logic                         scan_has2;
  logic [5:0]                   scan_first;
  logic [5:0]                   scan_second;

  logic                         s0_valid;
  logic [2:0]                   s0_port;
  logic [62:0]                  s0_step;
  logic [5:0]                   s0_syms_after;
  logic [2:0]                   s0_interval;
  logic [2:0]                   s0_after;
  logic [2:0]                   s0_current;
  logic [2:0]                   s0_count;
  logic                         s0_turn;
  logic                         s0_stream;
  logic                         s0_fresh;
  logic [13:0]                  s0_ss_left;
  logic [1:0]                   s0_rate;
  logic [3:0]                   s0_inflight;

  logic                         s1_valid;
  logic [2:0]                   s1_port;
  logic [2:0]                   s1_interval;
  logic [2:0]                   s1_after;
  logic [2:0]                   s1_current;
  logic [2:0]                   s1_count;
  logic [2:0]                   s1_current_after;
  logic                         s1_turn;
  logic                         s1_few_intervals;
  logic                         s1_stream;
  logic                         s1_fresh;
  logic [13:0]                  s1_ss_left;
  logic [5:0]                   s1_n1;
  logic [5:0]                   s1_n2;
  logic                         s1_has1;
  logic                         s1_has2;
  logic [1:0]                   s1_rate;
  logic [3:0]                   s1_inflight;

  logic                         s2_valid;
  logic [2:0]                   s2_port;
  logic                         s2_stream;
  logic                         s2_fresh;
  logic [13:0]                  s2_ss_left;
  logic [5:0]                   s2_n1;
  logic [5:0]                   s2_n2;
  logic                         s2_has1;
  logic                         s2_has2;
  logic [1:0][13:0]             s2_here_total;
  logic [14:0]                  s2_here_sum;
  logic [14:0]                  s2_after_sum;
  logic                         s2_here_loaded;
  logic                         s2_after_loaded;
  logic                         s2_here_due;
  logic                         s2_after_due;
  logic                         s2_few_intervals;
  logic [1:0]                   s2_rate;
  logic [3:0]                   s2_inflight;

  logic                         s3_valid;
  logic [2:0]                   s3_port;
  logic                         s3_here_needed;
  logic                         s3_here_loaded;
  logic                         s3_after_loaded;
  logic                         s3_here_due;
  logic                         s3_after_due;
  logic                         s3_few_intervals;
  logic                         s3_alone;
  logic                         s3_has1;
  logic                         s3_has2;
  logic [14:0]                  s3_left;
  logic [20:0]                  s3_here_product;
  logic [20:0]                  s3_after_product;
  logic [17:0]                  s3_need;
  logic [20:0]                  s3_bits_here;
  logic [21:0]                  s3_bits_both;

  logic [1:0][1:0]              s1_here_hit;
  logic [1:0][1:0]              s1_after_hit;
  logic [1:0][13:0]             s1_here_total;
  logic [1:0][13:0]             s1_after_total;
  logic [14:0]                  s2_left;
  logic                         s3_fits_here;
  logic                         s3_fits_both;
  logic                         s3_ok;
  logic                         s3_late;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      reach_stale[port] = work_here[port] || take_queued[port] || desc_current[port]
                        || (dispatch_valid && dispatch_port == 3'(port));
    end
  end

  assign scan_skip = symbol_done[scan_port];
  assign scan_turn = scan_skip && step[scan_port][0];

  // symbols left in the current interval and in the next one
  assign scan_step = s0_step;
  assign scan_rest = scan_step & (scan_step - 63'd1);
  assign scan_has1 = scan_step != '0;
  assign scan_has2 = scan_rest != '0;

  always_comb begin
    scan_first = '0;
    scan_second = '0;
    for (int index = 62; index >= 0; index--) begin
      if (scan_step[index]) begin
        scan_first = 6'(index);
      end
      if (scan_rest[index]) begin
        scan_second = 6'(index);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_port <= '0;
      s0_valid <= 1'b0;
      s1_valid <= 1'b0;
    end else begin
      scan_port <= scan_port + 3'd1;
      s0_valid <= !reach_stale[scan_port];
      s1_valid <= s0_valid && !reach_stale[s0_port];
    end
  end

  always_ff @(posedge clk) begin
    s0_port <= scan_port;
    s0_step <= scan_skip ? step[scan_port] >> 1 : step[scan_port];
    s0_syms_after <= scan_skip ? syms_after[scan_port] - 6'd1 : syms_after[scan_port];
    s0_interval <= scan_turn ? interval_after[scan_port] : interval[scan_port];
    s0_after <= scan_turn ? interval_later[scan_port] : interval_after[scan_port];
    s0_current <= ivl_current[3 * scan_port +: 3];
    s0_count <= interval_count[scan_port];
    s0_turn <= scan_turn;
    s0_stream <= stream[scan_port] && !scan_skip;
    s0_fresh <= fresh[scan_port] || scan_skip;
    s0_ss_left <= ss_left[scan_port];
    s0_rate <= rate[scan_port];
    s0_inflight <= reserved_pbs[scan_port];
  end

  always_ff @(posedge clk) begin
    s1_port <= s0_port;
    s1_interval <= s0_interval;
    s1_after <= s0_after;
    s1_current <= s0_current;
    s1_count <= s0_count;
    s1_turn <= s0_turn;
    s1_few_intervals <= s0_count <= 3'd2;
    s1_stream <= s0_stream;
    s1_fresh <= s0_fresh;
    s1_ss_left <= s0_ss_left;
    s1_n1 <= scan_has1 ? scan_first : s0_syms_after;
    s1_n2 <= !scan_has1 ? 6'd0 : scan_has2 ? scan_second - scan_first : s0_syms_after - scan_first;
    s1_has1 <= scan_has1;
    s1_has2 <= scan_has2;
    s1_rate <= s0_rate;
    s1_inflight <= s0_inflight;
  end

  assign s1_current_after = ({1'b0, s1_current} + 4'd1 >= {1'b0, s1_count}) ? 3'd0 : s1_current + 3'd1;

  // map totals of both intervals
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      for (int slot = 0; slot < 2; slot++) begin
        s1_here_hit[s][slot] = slot_valid[2 * s1_port + s][slot] && slot_tag[2 * s1_port + s][slot] == s1_interval;
        s1_after_hit[s][slot] = slot_valid[2 * s1_port + s][slot] && slot_tag[2 * s1_port + s][slot] == s1_after;
      end
      s1_here_total[s] = s1_here_hit[s][0] ? slot_total[2 * s1_port + s][0]
                       : s1_here_hit[s][1] ? slot_total[2 * s1_port + s][1] : 14'd0;
      s1_after_total[s] = s1_after_hit[s][0] ? slot_total[2 * s1_port + s][0]
                        : s1_after_hit[s][1] ? slot_total[2 * s1_port + s][1] : 14'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid && !reach_stale[s1_port];
    end
  end

  always_ff @(posedge clk) begin
    s2_port <= s1_port;
    s2_stream <= s1_stream;
    s2_fresh <= s1_fresh;
    s2_ss_left <= s1_ss_left;
    s2_n1 <= s1_n1;
    s2_n2 <= s1_n2;
    s2_has1 <= s1_has1;
    s2_has2 <= s1_has2;
    s2_rate <= s1_rate;
    s2_inflight <= s1_inflight;
    s2_here_loaded <= |s1_here_hit[0] && |s1_here_hit[1];
    s2_after_loaded <= |s1_after_hit[0] && |s1_after_hit[1];
    s2_here_due <= !s1_turn || s1_interval == s1_current || s1_interval == s1_current_after;
    s2_after_due <= s1_after == s1_current || s1_after == s1_current_after;
    s2_few_intervals <= s1_few_intervals;
    for (int s = 0; s < STREAMS; s++) begin
      s2_here_total[s] <= s1_here_total[s];
    end
    s2_here_sum <= {1'b0, s1_here_total[0]} + {1'b0, s1_here_total[1]};
    s2_after_sum <= {1'b0, s1_after_total[0]} + {1'b0, s1_after_total[1]};
  end

  // bits to the end of each interval, and the bits the next PB needs
  always_comb begin
    s2_left = s2_fresh ? {1'b0, s2_here_total[int'(s2_stream)]} : {1'b0, s2_ss_left};
    if (!s2_stream) begin
      s2_left = s2_left + {1'b0, s2_here_total[1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid && !reach_stale[s2_port];
    end
  end

  always_ff @(posedge clk) begin
    s3_port <= s2_port;
    s3_here_needed <= s2_fresh || !s2_stream || s2_ss_left != 14'd0 || s2_n1 != 6'd0 || !s2_has1;
    s3_here_loaded <= s2_here_loaded;
    s3_after_loaded <= s2_after_loaded;
    s3_here_due <= s2_here_due;
    s3_after_due <= s2_after_due;
    s3_few_intervals <= s2_few_intervals;
    s3_alone <= s2_inflight == 4'd0;
    s3_has1 <= s2_has1;
    s3_has2 <= s2_has2;
    s3_left <= s2_left;
    s3_here_product <= 21'(s2_n1) * 21'(s2_here_sum);
    s3_after_product <= 21'(s2_n2) * 21'(s2_after_sum);
    s3_need <= 18'({1'b0, s2_inflight} + 5'd1) * 18'(coded_bits(s2_rate));
  end

  assign s3_bits_here = 21'(s3_left) + s3_here_product;
  assign s3_bits_both = 22'(s3_bits_here) + 22'(s3_after_product);

  assign s3_fits_here = {3'd0, s3_need} <= s3_bits_here;
  assign s3_fits_both = {4'd0, s3_need} <= s3_bits_both;
  // With two intervals in use a third run is the first one again. With more,
  // a PB with none of its port in the lanes that needs a third run, both
  // maps loaded, can never be loaded, so its wait is late. Only map totals
  // unlike the capacities lead there.
  assign s3_ok = (!s3_here_needed || s3_here_loaded)
               && (!s3_has1 || s3_fits_here
                   || (s3_after_loaded && (!s3_has2 || s3_few_intervals || s3_fits_both)));
  assign s3_late = (s3_here_needed && !s3_here_loaded && s3_here_due)
                 || (s3_has1 && !s3_fits_here && !s3_after_loaded && s3_after_due)
                 || (s3_here_loaded && s3_after_loaded && s3_has2 && !s3_few_intervals
                     && !s3_fits_both && s3_alone);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reach_ok <= '0;
      reach_late <= '0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        if (take_queued[port] || desc_current[port]) begin
          reach_ok[port] <= 1'b0;
          reach_late[port] <= 1'b0;
        end else if (reach_stale[port]) begin
          reach_ok[port] <= 1'b0;
        end else if (s3_valid && s3_port == 3'(port)) begin
          reach_ok[port] <= s3_ok;
          reach_late[port] <= s3_late;
        end
      end
    end
  end

  // dispatch gate: a port opens for the PBs of its current frame only, with
  // the credits of a whole PB reserved and the maps ahead loaded
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      reserve[port] = dispatch_valid && dispatch_port == 3'(port) && !dropping[port] && !truncating[port];
      release_pb[port] = pb_done && work_port == 3'(port) && reserved_pbs[port] != 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      undispatched <= '0;
      reserved <= '0;
      reserved_pbs <= '0;
      dispatch_open <= '0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        if (take_queued[port]) begin
          undispatched[port] <= queued_pb_count[port];
        end else if (desc_current[port]) begin
          undispatched[port] <= desc_pb_count;
        end else if (dispatch_valid && dispatch_port == 3'(port) && undispatched[port] != 8'd0) begin
          undispatched[port] <= undispatched[port] - 8'd1;
        end

        if (reserve[port] && !release_pb[port]) begin
          reserved[port] <= reserved[port] + reservation(rate[port]);
          reserved_pbs[port] <= reserved_pbs[port] + 4'd1;
        end else if (!reserve[port] && release_pb[port]) begin
          reserved[port] <= reserved[port] - reservation(rate[port]);
          reserved_pbs[port] <= reserved_pbs[port] - 4'd1;
        end

        dispatch_open[port] <= active[port] && !work_here[port] && undispatched[port] != 8'd0
                            && (dropping[port] || truncating[port] || (credit_enough[port] && reach_ok[port]));
      end
    end
  end

endmodule
