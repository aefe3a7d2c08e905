`timescale 1ns / 1ps

module register_bridge_tb;

  import frame_builder_pkg::*;

  logic pclk = 1'b0;
  logic clk = 1'b0;
  logic presetn = 1'b0;
  logic rst_n = 1'b0;

  logic                                    apb_psel = 1'b0;
  logic                                    apb_penable = 1'b0;
  logic                                    apb_pwrite = 1'b0;
  logic [11:0]                             apb_paddr = '0;
  logic [31:0]                             apb_pwdata = '0;
  logic [31:0]                             apb_prdata;
  logic                                    apb_pready;
  logic                                    apb_pslverr;
  logic                                    cfg_commit_valid;
  logic [2:0]                              cfg_commit_port;
  logic                                    cfg_commit_done = 1'b0;
  logic [7:0]                              cfg_half_cycle;
  logic [2:0]                              cfg_interval_count;
  logic [INTERVALS-1:0][7:0]               cfg_interval_end;
  logic [STREAMS-1:0][INTERVALS-1:0][14:0] cfg_capacity;
  logic [23:0]                             ivl_current = 24'h5A3C71;
  logic                                    event_seg_discard = 1'b0;
  logic                                    event_seg_overrun = 1'b0;
  logic                                    event_tm_length = 1'b0;
  logic                                    event_tm_entry = 1'b0;
  logic                                    event_tm_mismatch = 1'b0;
  logic [3:0]                              event_tm_stream = '0;
  logic                                    event_frame_truncated = 1'b0;
  logic                                    event_frame_late = 1'b0;
  logic                                    event_req_rejected = 1'b0;

  register_bridge dut (.*);

  int seed = 1;
  int errors = 0;
  int accesses = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR at %0t: %s", $time, message);
  endtask

  function automatic int random_range(input int low, input int high);
    return low + int'({$random(seed)} % (high - low + 1));
  endfunction

  // clocks with a random phase between them
  int clk_phase;
  int pclk_phase;

  initial begin
    if ($value$plusargs("seed=%d", seed)) $display("seed %0d", seed);
    clk_phase = random_range(0, 999);
    pclk_phase = random_range(0, 9999);
    #(clk_phase * 1ps);
    forever #0.5 clk = ~clk;
  end

  initial begin
    #1;
    #(pclk_phase * 1ps);
    forever #5 pclk = ~pclk;
  end

  // core side: commits answered after a delay
  int commits = 0;
  int commit_delay = 5;
  int commit_port_seen = -1;
  logic commit_busy = 1'b0;

  always @(posedge clk) begin
    if (cfg_commit_valid) begin
      commits++;
      commit_port_seen = cfg_commit_port;
      if (commit_busy) fail("second commit before the copy");
      commit_busy = 1'b1;
      fork
        begin
          repeat (commit_delay) @(posedge clk);
          #0.1;
          if (rst_n) cfg_commit_done = 1'b1;
          @(posedge clk);
          #0.1;
          cfg_commit_done = 1'b0;
          commit_busy = 1'b0;
        end
      join_none
    end
  end

  // APB protocol checks
  logic pready_before = 1'b0;
  logic presetn_before = 1'b0;

  always @(posedge pclk) begin
    if (apb_pready && !(apb_psel && apb_penable)) fail("pready outside an access phase");
    if (apb_pready && pready_before) fail("pready held for two cycles");
    if (!presetn_before && (apb_pready || apb_pslverr)) fail("pready in APB reset");
    pready_before = apb_pready;
    presetn_before = presetn;
  end

  // APB master
  logic [31:0] read_data;
  logic        read_error;
  logic        aborted;
  int          access_cycles;

  task automatic apb(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    aborted = 1'b0;
    access_cycles = 0;
    forever begin
      @(posedge pclk);
      access_cycles++;
      if (!presetn) begin
        aborted = 1'b1;
        break;
      end
      if (apb_pready) begin
        read_data = apb_prdata;
        read_error = apb_pslverr;
        break;
      end
      if (access_cycles > 2000) begin
        fail("access never completed");
        break;
      end
    end
    #1;
    accesses++;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_paddr = 12'($random(seed));
    apb_pwdata = $random(seed);
    apb_pwrite = 1'($random(seed));
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic error);
    apb(1'b1, address, data);
    if (aborted) fail("write aborted");
    if (read_error !== error) fail($sformatf("write %h error %b, expected %b", address, read_error, error));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] data, input logic error);
    apb(1'b0, address, 32'hDEADBEEF);
    if (aborted) fail("read aborted");
    if (read_error !== error) fail($sformatf("read %h error %b, expected %b", address, read_error, error));
    if (read_data !== data) fail($sformatf("read %h gave %h, expected %h", address, read_data, data));
  endtask

  task automatic pulse(input int which, input int stream);
    @(posedge clk);
    #0.1;
    event_tm_stream = 4'(stream);
    case (which)
      0: event_seg_discard = 1'b1;
      1: event_seg_overrun = 1'b1;
      2: event_tm_length = 1'b1;
      3: event_tm_entry = 1'b1;
      4: event_tm_mismatch = 1'b1;
      5: event_frame_truncated = 1'b1;
      6: event_frame_late = 1'b1;
      default: event_req_rejected = 1'b1;
    endcase
    @(posedge clk);
    #0.1;
    {event_seg_discard, event_seg_overrun, event_tm_length, event_tm_entry, event_tm_mismatch,
     event_frame_truncated, event_frame_late, event_req_rejected} = '0;
  endtask

  task automatic core_reset(input int length);
    @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(input int length);
    @(posedge pclk);
    #0.1;
    presetn = 1'b0;
    repeat (length) @(posedge pclk);
    #0.1;
    presetn = 1'b1;
  endtask

  // shadow model
  logic [31:0] shadow [32];

  function automatic logic [31:0] field_mask(input int word);
    if (word == 8 || (word >= 10 && word <= 15)) return 32'hFF;
    if (word == 9) return 32'h7;
    if (word >= 16 && word <= 27) return 32'h7FFF;
    return 32'h0;
  endfunction

  task automatic check_outputs();
    if (cfg_half_cycle !== shadow[8][7:0]) fail("cfg_half_cycle");
    if (cfg_interval_count !== shadow[9][2:0]) fail("cfg_interval_count");
    for (int j = 0; j < INTERVALS; j++) begin
      if (cfg_interval_end[j] !== shadow[10 + j][7:0]) fail($sformatf("cfg_interval_end %0d", j));
    end
    for (int j = 0; j < INTERVALS; j++) begin
      if (cfg_capacity[0][j] !== shadow[16 + j][14:0]) fail($sformatf("cfg_capacity 0 %0d", j));
      if (cfg_capacity[1][j] !== shadow[22 + j][14:0]) fail($sformatf("cfg_capacity 1 %0d", j));
    end
  endtask

  task automatic clear_model();
    for (int word = 0; word < 32; word++) shadow[word] = '0;
  endtask

  int commits_before;
  int reset_errors = 0;
  int reset_completions = 0;
  int reset_aborts = 0;
  logic [31:0] value;
  logic [11:0] address;

  initial begin
    clear_model();

    // both resets, then the first access in the first cycle after them
    repeat (6) @(posedge pclk);
    fork
      apb_reset(1);
      core_reset(3);
    join
    if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== '0) fail("APB outputs after reset");
    if (cfg_commit_valid !== 1'b0 || cfg_half_cycle !== '0) fail("core outputs after reset");
    read_expect(12'h000, 32'h46420001, 1'b0);

    // ID, unused bits and ignored address bits
    read_expect(12'h003, 32'h46420001, 1'b0);
    read_expect(12'h014, {8'd0, ivl_current}, 1'b0);

    // shadow registers
    for (int round = 0; round < 3; round++) begin
      for (int word = 8; word < 28; word++) begin
        value = $random(seed);
        write_expect(12'(4 * word), value, 1'b0);
        shadow[word] = value & field_mask(word);
      end
      for (int word = 8; word < 28; word++) read_expect(12'(4 * word), shadow[word], 1'b0);
      check_outputs();
    end

    // errors: read-only writes, unmapped addresses, write-only reads
    for (int word = 0; word <= 5; word++) begin
      if (word != 2) write_expect(12'(4 * word), 32'hFFFFFFFF, 1'b1);
    end
    read_expect(12'h000, 32'h46420001, 1'b0);
    read_expect(12'h00C, 32'h0, 1'b0);
    read_expect(12'h010, 32'h0, 1'b0);
    read_expect(12'h004, 32'h0, 1'b0);
    for (int k = 0; k < 40; k++) begin
      address = (k < 4) ? 12'(4 * (6 + (k % 2))) : 12'(random_range(29, 1023) * 4);
      if (k >= 4 && k < 8) address = 12'(4 * (29 + k));
      read_expect(address, 32'h0, 1'b1);
      write_expect(address, $random(seed), 1'b1);
    end
    read_expect(12'h008, 32'h0, 1'b0);
    read_expect(12'h070, 32'h0, 1'b0);
    for (int word = 8; word < 28; word++) read_expect(12'(4 * word), shadow[word], 1'b0);
    if (commits != 0) fail("commit from a read");

    // status events, each sticky until cleared
    for (int which = 0; which < 8; which++) begin
      pulse(which, which + 3);
      read_expect(12'h004, 32'(1 << which), 1'b0);
      write_expect(12'h008, 32'(~(1 << which)), 1'b0);
      read_expect(12'h004, 32'(1 << which), 1'b0);
      write_expect(12'h008, 32'(1 << which), 1'b0);
      read_expect(12'h004, 32'h0, 1'b0);
    end
    read_expect(12'h010, 32'h0, 1'b0);
    for (int stream = 0; stream < PORT_STREAMS; stream += 5) pulse(4, stream);
    read_expect(12'h010, 32'h8421, 1'b0);
    write_expect(12'h008, 32'h0000_00EF, 1'b0);
    read_expect(12'h010, 32'h8421, 1'b0);
    read_expect(12'h004, 32'h10, 1'b0);
    write_expect(12'h008, 32'h10, 1'b0);
    read_expect(12'h010, 32'h0, 1'b0);

    // an event in the cycle of a clear is kept
    fork
      write_expect(12'h008, 32'h40, 1'b0);
      begin
        @(negedge clk);
        while (!dut.status_clear) @(negedge clk);
        event_frame_late = 1'b1;
        @(negedge clk);
        event_frame_late = 1'b0;
      end
    join
    read_expect(12'h004, 32'h40, 1'b0);
    write_expect(12'h008, 32'h40, 1'b0);
    read_expect(12'h004, 32'h0, 1'b0);

    // discard counter, both events in one cycle count twice, then saturation
    read_expect(12'h00C, 32'd2, 1'b0);
    @(posedge clk);
    #0.1;
    event_seg_discard = 1'b1;
    event_seg_overrun = 1'b1;
    repeat (3) @(posedge clk);
    #0.1;
    event_seg_overrun = 1'b0;
    repeat (2) @(posedge clk);
    #0.1;
    event_seg_discard = 1'b0;
    read_expect(12'h00C, 32'd10, 1'b0);
    write_expect(12'h008, 32'hFF, 1'b0);
    @(posedge clk);
    #0.1;
    event_seg_discard = 1'b1;
    event_seg_overrun = 1'b1;
    repeat (32760) @(posedge clk);
    #0.1;
    event_seg_overrun = 1'b0;
    read_expect(12'h00C, 32'hFFFF, 1'b0);
    event_seg_discard = 1'b0;
    read_expect(12'h00C, 32'hFFFF, 1'b0);
    read_expect(12'h004, 32'h3, 1'b0);

    // commit completes only after the copy
    for (int port = 0; port < PORTS; port++) begin
      commit_delay = random_range(1, 150);
      commits_before = commits;
      write_expect(12'h070, 32'(port) | 32'hFFFFFFF8, 1'b0);
      if (commits != commits_before + 1 || commit_port_seen != port) fail("commit not issued once");
      if (commit_busy) fail("commit access ended commits_before the copy");
    end
    read_expect(12'h070, 32'h0, 1'b0);

    // a core reset during a write, then an access in the first cycle after it
    commit_delay = 5;
    commits_before = commits;
    fork
      apb(1'b1, 12'h070, 32'd3);
      begin
        @(posedge pclk);
        core_reset(50);
      end
    join
    if (!read_error) fail("write across a core reset without PSLVERR");
    if (commits != commits_before) fail("commit performed across a core reset");
    clear_model();
    fork
      write_expect(12'h020, 32'h77, 1'b0);
      begin
        repeat (300) @(posedge clk);
        if (commits != commits_before) fail("dropped write performed after the core reset");
      end
    join
    shadow[8] = 32'h77;
    check_outputs();

    // an access that begins in a core reset waits for its end
    commits_before = commits;
    fork
      core_reset(120);
      begin
        repeat (3) @(posedge pclk);
        write_expect(12'h070, 32'd4, 1'b0);
        if (rst_n !== 1'b1) fail("access answered during the core reset");
      end
    join
    if (commits != commits_before + 1 || commit_port_seen != 4) fail("commit from inside the core reset");
    clear_model();

    // core resets at random points of writes, each performed at most once
    for (int k = 0; k < 30; k++) begin
      commit_delay = random_range(1, 20);
      commits_before = commits;
      fork
        apb(1'b1, 12'h070, 32'd5);
        begin
          repeat (random_range(0, 80)) @(posedge clk);
          core_reset(random_range(41, 90));
        end
      join
      repeat (200) @(posedge clk);
      clear_model();
      if (commits > commits_before + 1) fail("commit performed twice across a core reset");
      if (!read_error && commits != commits_before + 1) fail("commit answered without being performed");
      if (read_error) reset_errors++;
      else reset_completions++;
      commits_before = commits;
      write_expect(12'h070, 32'd6, 1'b0);
      if (commits != commits_before + 1) fail("commit after a core reset not performed once");
    end

    // an APB reset during a write, the core completes it or ignores it
    for (int k = 0; k < 30; k++) begin
      commit_delay = (k % 2 == 0) ? random_range(100, 400) : random_range(1, 10);
      commits_before = commits;
      value = $random(seed);
      fork
        apb(1'b1, 12'h070, 32'd2);
        begin
          repeat (random_range(1, 6)) @(posedge pclk);
          apb_reset(random_range(4, 8));
        end
      join
      if (aborted) reset_aborts++;
      write_expect(12'h024, value, 1'b0);
      shadow[9] = value & 32'h7;
      read_expect(12'h024, shadow[9], 1'b0);
      repeat (500) @(posedge clk);
      if (commits > commits_before + 1) fail("commit performed twice across an APB reset");
      if (commit_busy) fail("commit still open");
    end

    // random accesses
    for (int k = 0; k < 300; k++) begin
      int word;
      word = random_range(8, 27);
      if (random_range(0, 1) == 0) begin
        value = $random(seed);
        write_expect(12'(4 * word), value, 1'b0);
        shadow[word] = value & field_mask(word);
      end else begin
        read_expect(12'(4 * word), shadow[word], 1'b0);
      end
    end
    check_outputs();

    $display("accesses %0d, commits %0d, core reset outcomes %0d errors and %0d completions, %0d APB aborts",
             accesses, commits, reset_errors, reset_completions, reset_aborts);
    if (reset_errors == 0 || reset_completions == 0 || reset_aborts < 10) fail("reset cases not reached");
    if (errors != 0) $fatal(1, "FAIL register_bridge_tb, %0d errors", errors);
    $display("PASS register_bridge_tb");
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "FAIL register_bridge_tb, timeout");
  end

endmodule
