`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 8192;
  localparam int MIN_WINDOW = 32;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  // both resets deasserted through shift, as the scan protocol requires
  logic         rst_n = 1'b1;
  logic         presetn = 1'b1;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  // functional inputs held low
  logic         seg_tvalid = 1'b0;
  logic [127:0] seg_tdata = '0;
  logic         seg_tlast = 1'b0;
  logic [26:0]  seg_tuser = '0;
  logic         tm_valid = 1'b0;
  logic [127:0] tm_data = '0;
  logic         tm_last = 1'b0;
  logic [3:0]   tm_stream = '0;
  logic [2:0]   tm_interval = '0;
  logic         req_valid = 1'b0;
  logic [63:0]  req_data = '0;
  logic         rsp_ready = 1'b0;
  logic [7:0]   map_credit = '0;
  logic [23:0]  ivl_index = '0;
  logic [7:0]   ivl_valid = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;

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

  frame_builder dut (.*);

  always #5 clk = ~clk;
  always #5 pclk = ~pclk;

  // per chain: length, inversion, clock (0 clk, 1 pclk)
  logic [31:0] chain_table [0:3*CHAINS-1];
  logic [CHAINS-1:0] sent [0:MAX_CYCLES-1];
  logic [CHAINS-1:0] seen [0:MAX_CYCLES-1];

  string table_file;
  int cycles;
  int longest;
  int seed;
  int failures;

  function automatic int mismatches(int chain, int delay, int invert);
    int count;
    count = 0;
    for (int k = delay; k < cycles; k++)
      if (seen[k][chain] !== (sent[k - delay][chain] ^ invert[0]))
        count++;
    return count;
  endfunction

  task automatic judge(int chain);
    int length;
    int invert;
    int errors;
    int unknown;
    int found;
    length = chain_table[3*chain];
    invert = chain_table[3*chain + 1];
    errors = mismatches(chain, length, invert);
    unknown = 0;
    for (int k = length; k < cycles; k++)
      if (seen[k][chain] === 1'bx || seen[k][chain] === 1'bz)
        unknown++;
    if (errors == 0) begin
      $display("scan_shift: chain %0d on %0s: %0d bits delivered after %0d shifts, %0s, pass",
               chain, chain_table[3*chain + 2] ? "pclk" : "clk", cycles - length, length,
               invert ? "inverted" : "true");
      return;
    end
    failures++;

    // where the pattern comes out, if anywhere
    found = 0;
    for (int delay = 1; delay + MIN_WINDOW <= cycles && !found; delay++)
      for (int polarity = 0; polarity < 2 && !found; polarity++)
        if (mismatches(chain, delay, polarity) == 0) begin
          $display("scan_shift: FAIL chain %0d: %0d of %0d bits wrong (%0d unknown); the pattern comes out %0s after %0d shifts, not %0s after %0d",
                   chain, errors, cycles - length, unknown, polarity ? "inverted" : "true", delay,
                   invert ? "inverted" : "true", length);
          found = 1;
        end
    if (!found)
      $display("scan_shift: FAIL chain %0d: %0d of %0d bits wrong (%0d unknown); the pattern does not come out at any length",
               chain, errors, cycles - length, unknown);
  endtask

  initial begin
    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("scan_shift: FAIL no +chains=FILE");
      $finish;
    end
    for (int i = 0; i < 3*CHAINS; i++)
      chain_table[i] = 'x;
    $readmemh(table_file, chain_table);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_table[3*chain]) || chain_table[3*chain] == 0) begin
        $display("scan_shift: FAIL no length for chain %0d in %s", chain, table_file);
        $finish;
      end
      if (chain_table[3*chain] > longest)
        longest = chain_table[3*chain];
    end

    // every chain gets a window of fresh bits longer than itself
    cycles = 2*longest + MIN_WINDOW;
    if (cycles > MAX_CYCLES) begin
      $display("scan_shift: FAIL chain of %0d flip-flops exceeds the bench's %0d cycles", longest, MAX_CYCLES);
      $finish;
    end
    $display("scan_shift: shifting %0d cycles, longest chain %0d", cycles, longest);

    seed = 7;
    #2;
    for (int k = 0; k < cycles; k++) begin
      seen[k] = scan_out;
      scan_in = $random(seed);
      sent[k] = scan_in;
      @(posedge clk);
      #2;
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      judge(chain);
    if (failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
