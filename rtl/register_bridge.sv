module register_bridge
  import frame_builder_pkg::*;
(
  input  logic                                    pclk,
  input  logic                                    presetn,
  input  logic                                    clk,
  input  logic                                    rst_n,

  input  logic                                    apb_psel,
  input  logic                                    apb_penable,
  input  logic                                    apb_pwrite,
  // verilator lint_off UNUSEDSIGNAL
  // address bits [1:0] and data bits above every register field are ignored
  input  logic [11:0]                             apb_paddr,
  input  logic [31:0]                             apb_pwdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]                             apb_prdata,
  output logic                                    apb_pready,
  output logic                                    apb_pslverr,

  output logic                                    cfg_commit_valid,
  output logic [2:0]                              cfg_commit_port,
  input  logic                                    cfg_commit_done,
  output logic [7:0]                              cfg_half_cycle,
  output logic [2:0]                              cfg_interval_count,
  output logic [INTERVALS-1:0][7:0]               cfg_interval_end,
  output logic [STREAMS-1:0][INTERVALS-1:0][14:0] cfg_capacity,

  input  logic [23:0]                             ivl_current,
  input  logic                                    event_seg_discard,
  input  logic                                    event_seg_overrun,
  input  logic                                    event_tm_length,
  input  logic                                    event_tm_entry,
  input  logic                                    event_tm_mismatch,
  input  logic [3:0]                              event_tm_stream,
  input  logic                                    event_frame_truncated,
  input  logic                                    event_frame_late,
  input  logic                                    event_req_rejected,
  input  logic [7:0]                              event_frame_dropped
);

  // word addresses
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_STATUS = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS_CLEAR = 10'h002;
  localparam logic [9:0] ADDRESS_SEG_DISCARDS = 10'h003;
  localparam logic [9:0] ADDRESS_TM_MISMATCH = 10'h004;
  localparam logic [9:0] ADDRESS_IVL_CURRENT = 10'h005;
  localparam logic [9:0] ADDRESS_FRAME_DROPS = 10'h006;
  localparam logic [9:0] ADDRESS_HALF_CYCLE = 10'h008;
  localparam logic [9:0] ADDRESS_INTERVAL_COUNT = 10'h009;
  localparam logic [9:0] ADDRESS_INTERVAL_END = 10'h00A;
  localparam logic [9:0] ADDRESS_CAPACITY0 = 10'h010;
  localparam logic [9:0] ADDRESS_CAPACITY1 = 10'h016;
  localparam logic [9:0] ADDRESS_COMMIT = 10'h01C;

  localparam logic [31:0] ID_VALUE = 32'h46420001;

  // pclk side

  logic        bus_select;
  logic        bus_enable;
  logic        bus_write;
  logic [9:0]  bus_address;
  logic [14:0] bus_wdata;
  logic        request;
  logic        served;
  logic        setup;
  logic        start;
  logic        acknowledge;
  logic        acknowledge_seen;
  logic        core_running;
  logic [31:0] response_data;
  logic        response_error;

  synchronizer u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  synchronizer u_core_reset_sync (
    .clk (pclk),
    .d   (rst_n),
    .q   (core_running)
  );

  // An access is started from its setup phase or, when that phase fell in
  // reset, from its access phase, so an access right after reset is served.
  // An access that begins while the core is in reset waits for it to end.
  assign setup = bus_select & ~bus_enable;
  assign start = ~request & ~acknowledge_seen & core_running & bus_select & (setup | ~served);

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      bus_select <= 1'b0;
      bus_enable <= 1'b0;
    end else begin
      bus_select <= apb_psel;
      bus_enable <= apb_penable;
    end
  end

  // The master holds the access until PREADY, and the request never outlives
  // the access, so the clk side samples these only while they are stable.
  always_ff @(posedge pclk) begin
    bus_write <= apb_pwrite;
    bus_address <= apb_paddr[11:2];
    bus_wdata <= apb_pwdata[14:0];
  end

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      request <= 1'b0;
      served <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      if (apb_pready) begin
        served <= 1'b1;
      end else if (setup | ~bus_select) begin
        served <= 1'b0;
      end

      // a core reset drops the request, and the access ends with an error
      if (start) begin
        request <= 1'b1;
      end else if (request & ~core_running) begin
        request <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata <= '0;
      end else if (request & acknowledge_seen) begin
        request <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= response_error;
        apb_prdata <= response_data;
      end
    end
  end

  // clk side

  typedef enum logic [1:0] {
    IDLE,
    PERFORM,
    COMMIT_WAIT,
    ACKNOWLEDGE
  } handshake_state_t;

  handshake_state_t state;
  logic             request_seen;
  logic             armed;
  logic             still_requested;
  logic             access_write;
  logic [9:0]       access_address;
  logic [14:0]      access_wdata;

  synchronizer u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  // the request is taken only after it was seen low, so nothing runs twice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!request_seen) begin
      armed <= 1'b1;
    end else if (state == IDLE) begin
      armed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && armed && request_seen) begin
      access_write <= bus_write;
      access_address <= bus_address;
      access_wdata <= bus_wdata;
    end
  end

  // register decode
  logic [31:0] read_value;
  logic        mapped;
  logic        read_only;
  logic        error;
  logic        write_strobe;
  logic        commit_write;

  logic [8:0]             status;
  logic [7:0]             frame_drops;
  logic [15:0]            seg_discards;
  logic [PORT_STREAMS-1:0] tm_mismatch;

  always_comb begin
    read_value = '0;
    mapped = 1'b1;
    read_only = 1'b0;
    case (access_address)
      ADDRESS_ID: begin
        read_value = ID_VALUE;
        read_only = 1'b1;
      end
      ADDRESS_STATUS: begin
        read_value = {23'd0, status};
        read_only = 1'b1;
      end
      ADDRESS_STATUS_CLEAR: begin
      end
      ADDRESS_SEG_DISCARDS: begin
        read_value = {16'd0, seg_discards};
        read_only = 1'b1;
      end
      ADDRESS_TM_MISMATCH: begin
        read_value = {16'd0, tm_mismatch};
        read_only = 1'b1;
      end
      ADDRESS_IVL_CURRENT: begin
        read_value = {8'd0, ivl_current};
        read_only = 1'b1;
      end
      ADDRESS_FRAME_DROPS: begin
        read_value = {24'd0, frame_drops};
      end
      ADDRESS_HALF_CYCLE: begin
        read_value = {24'd0, cfg_half_cycle};
      end
      ADDRESS_INTERVAL_COUNT: begin
        read_value = {29'd0, cfg_interval_count};
      end
      ADDRESS_COMMIT: begin
      end
      default: begin
        mapped = 1'b0;
        for (int j = 0; j < INTERVALS; j++) begin
          if (access_address == ADDRESS_INTERVAL_END + 10'(j)) begin
            read_value = {24'd0, cfg_interval_end[j]};
            mapped = 1'b1;
          end
          if (access_address == ADDRESS_CAPACITY0 + 10'(j)) begin
            read_value = {17'd0, cfg_capacity[0][j]};
            mapped = 1'b1;
          end
          if (access_address == ADDRESS_CAPACITY1 + 10'(j)) begin
            read_value = {17'd0, cfg_capacity[1][j]};
            mapped = 1'b1;
          end
        end
      end
    endcase
  end

  assign error = ~mapped | (access_write & read_only);
  assign write_strobe = (state == PERFORM) & access_write & ~error;
  assign commit_write = access_write & (access_address == ADDRESS_COMMIT);

  // a request dropped before the answer gets none, so its next access is not
  // mistaken for this one
  assign still_requested = ~armed & request_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      cfg_commit_valid <= 1'b0;
    end else begin
      cfg_commit_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (armed & request_seen) begin
            state <= PERFORM;
          end
        end
        PERFORM: begin
          if (commit_write) begin
            cfg_commit_valid <= 1'b1;
            state <= COMMIT_WAIT;
          end else if (still_requested) begin
            acknowledge <= 1'b1;
            state <= ACKNOWLEDGE;
          end else begin
            state <= IDLE;
          end
        end
        COMMIT_WAIT: begin
          if (cfg_commit_done && still_requested) begin
            acknowledge <= 1'b1;
            state <= ACKNOWLEDGE;
          end else if (cfg_commit_done) begin
            state <= IDLE;
          end
        end
        ACKNOWLEDGE: begin
          if (!request_seen) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // answer held for the pclk side while the acknowledge is high
  always_ff @(posedge clk) begin
    if (state == PERFORM) begin
      response_data <= read_value;
      response_error <= error;
    end
  end

  // shadow table
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_half_cycle <= '0;
      cfg_interval_count <= '0;
      cfg_interval_end <= '0;
      cfg_capacity <= '0;
      cfg_commit_port <= '0;
    end else if (write_strobe) begin
      if (access_address == ADDRESS_HALF_CYCLE) begin
        cfg_half_cycle <= access_wdata[7:0];
      end
      if (access_address == ADDRESS_INTERVAL_COUNT) begin
        cfg_interval_count <= access_wdata[2:0];
      end
      for (int j = 0; j < INTERVALS; j++) begin
        if (access_address == ADDRESS_INTERVAL_END + 10'(j)) begin
          cfg_interval_end[j] <= access_wdata[7:0];
        end
        if (access_address == ADDRESS_CAPACITY0 + 10'(j)) begin
          cfg_capacity[0][j] <= access_wdata[14:0];
        end
        if (access_address == ADDRESS_CAPACITY1 + 10'(j)) begin
          cfg_capacity[1][j] <= access_wdata[14:0];
        end
      end
      if (access_address == ADDRESS_COMMIT) begin
        cfg_commit_port <= access_wdata[2:0];
      end
    end
  end

  // status, an event in the cycle of a clear stays set
  logic       status_clear;
  logic       drops_clear;
  logic [8:0] status_events;
  logic [1:0] discard_events;
  logic [16:0] discard_sum;

  assign status_clear = write_strobe & (access_address == ADDRESS_STATUS_CLEAR);
  assign drops_clear = write_strobe & (access_address == ADDRESS_FRAME_DROPS);
  assign status_events = {|event_frame_dropped, event_req_rejected, event_frame_late, event_frame_truncated, event_tm_mismatch,
                          event_tm_entry, event_tm_length, event_seg_overrun, event_seg_discard};
  assign discard_events = {1'b0, event_seg_discard} + {1'b0, event_seg_overrun};
  assign discard_sum = {1'b0, seg_discards} + {15'd0, discard_events};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= '0;
      seg_discards <= '0;
      tm_mismatch <= '0;
      frame_drops <= '0;
    end else begin
      if (status_clear) begin
        status <= (status & ~access_wdata[8:0]) | status_events;
      end else begin
        status <= status | status_events;
      end

      seg_discards <= discard_sum[16] ? 16'hFFFF : discard_sum[15:0];

      for (int stream = 0; stream < PORT_STREAMS; stream++) begin
        if (event_tm_mismatch && event_tm_stream == 4'(stream)) begin
          tm_mismatch[stream] <= 1'b1;
        end else if (status_clear && access_wdata[4]) begin
          tm_mismatch[stream] <= 1'b0;
        end
      end

      for (int port = 0; port < PORTS; port++) begin
        if (event_frame_dropped[port]) begin
          frame_drops[port] <= 1'b1;
        end else if (drops_clear && access_wdata[port]) begin
          frame_drops[port] <= 1'b0;
        end
      end
    end
  end

endmodule
