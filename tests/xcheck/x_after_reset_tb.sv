`timescale 1ns/1ps

module x_after_reset_tb;

  localparam int RESET_PCLK_PERIODS = 5;
  localparam int PCLK_CYCLES_AFTER = 300;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;

  // data inputs stay unknown while their valid is low
  logic         seg_tvalid = 1'b0;
  logic [127:0] seg_tdata = 'x;
  logic         seg_tlast = 1'bx;
  logic [26:0]  seg_tuser = 'x;
  logic         tm_valid = 1'b0;
  logic [127:0] tm_data = 'x;
  logic         tm_last = 1'bx;
  logic [3:0]   tm_stream = 'x;
  logic [2:0]   tm_interval = 'x;
  logic         req_valid = 1'b0;
  logic [63:0]  req_data = 'x;
  logic         rsp_ready = 1'b0;
  logic [7:0]   map_credit = '0;
  logic [23:0]  ivl_index = 'x;
  logic [7:0]   ivl_valid = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'bx;
  logic [11:0]  apb_paddr = 'x;
  logic [31:0]  apb_pwdata = 'x;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = 'x;

  wire          seg_tready;
  wire  [7:0]   seg_slot_free;
  wire          tm_ready;
  wire  [15:0]  tm_slot_free;
  wire          req_ready;
  wire          rsp_valid;
  wire  [63:0]  rsp_data;
  wire          map_valid;
  wire  [63:0]  map_data;
  wire  [2:0]   map_port;
  wire          map_stream;
  wire          map_sym_start;
  wire          map_sym_end;
  wire  [6:0]   map_count;
  wire          map_init;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire  [15:0]  scan_out;

  frame_builder dut (.*);

  // clocks
  // pclk edges fall between clk edges, as in the bench
  always #0.5 clk = ~clk;
  initial begin
    #3.7;
    forever #5 pclk = ~pclk;
  end

  int failures = 0;
  int checked = 0;
  bit released = 1'b0;
  bit reading = 1'b0;

  string unknown_names [$];
  int unknown_cycles [$];

  task automatic expect_known(string name, logic [127:0] value);
    int index;
    if ($isunknown(value)) begin
      failures++;
      index = -1;
      foreach (unknown_names[i])
        if (unknown_names[i] == name)
          index = i;
      if (index < 0) begin
        $display("x_after_reset: FAIL %s unknown at %0t ps", name, $time);
        unknown_names.push_back(name);
        unknown_cycles.push_back(0);
        index = unknown_names.size() - 1;
      end
      unknown_cycles[index]++;
    end
  endtask

  // every clk cycle after release
  always @(negedge clk) begin
    if (released) begin
      checked++;
      expect_known("seg_tready", seg_tready);
      expect_known("seg_slot_free", seg_slot_free);
      expect_known("tm_ready", tm_ready);
      expect_known("tm_slot_free", tm_slot_free);
      expect_known("req_ready", req_ready);
      expect_known("rsp_valid", rsp_valid);
      expect_known("map_valid", map_valid);
      expect_known("map_init", map_init);
      expect_known("apb_pready", apb_pready);
      expect_known("apb_pslverr", apb_pslverr);
      expect_known("scan_out", scan_out);
      if (rsp_valid === 1'b1)
        expect_known("rsp_data", rsp_data);
      if (map_valid === 1'b1) begin
        expect_known("map_data", map_data);
        expect_known("map_port", map_port);
        expect_known("map_stream", map_stream);
        expect_known("map_sym_start", map_sym_start);
        expect_known("map_sym_end", map_sym_end);
        expect_known("map_count", map_count);
      end
      if (reading && apb_pready === 1'b1)
        expect_known("apb_prdata", apb_prdata);
    end
  end

  task automatic apb_read(logic [11:0] address);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    reading = 1'b1;
    @(negedge pclk);
    apb_penable = 1'b1;
    for (int wait_cycles = 0; wait_cycles < 50; wait_cycles++) begin
      @(posedge pclk);
      if (apb_pready === 1'b1)
        break;
    end
    if (apb_pready !== 1'b1) begin
      failures++;
      $display("x_after_reset: FAIL read of %h not completed in 50 pclk cycles", address);
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'bx;
    apb_paddr = 'x;
    reading = 1'b0;
  endtask

  initial begin
    // both resets from time zero, clocks running
    repeat (RESET_PCLK_PERIODS) @(posedge pclk);
    @(negedge pclk);
    rst_n = 1'b1;
    presetn = 1'b1;
    released = 1'b1;
    $display("x_after_reset: resets released at %0t ps after %0d pclk periods", $time, RESET_PCLK_PERIODS);

    repeat (PCLK_CYCLES_AFTER / 2) @(posedge pclk);
    apb_read(12'h000);
    apb_read(12'h004);
    repeat (PCLK_CYCLES_AFTER / 2) @(posedge pclk);

    $display("x_after_reset: %0d clk cycles checked after release", checked);
    foreach (unknown_names[i])
      $display("x_after_reset: FAIL %s unknown in %0d of them", unknown_names[i], unknown_cycles[i]);
    if (failures == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL %0d unknown values", failures);
    $finish;
  end

endmodule
