module capacity_table
  import frame_builder_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,
  input  logic                                    load,
  input  logic [7:0]                              cfg_half_cycle,
  input  logic [2:0]                              cfg_interval_count,
  input  logic [INTERVALS-1:0][7:0]               cfg_interval_end,
  input  logic [STREAMS-1:0][INTERVALS-1:0][14:0] cfg_capacity,
  output logic [7:0]                              half_cycle,
  output logic [2:0]                              interval_count,
  output logic [INTERVALS-1:0][7:0]               interval_end,
  output logic [STREAMS-1:0][INTERVALS-1:0][14:0] capacity
);

  logic gclk;

  clock_gate u_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (load),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // the gate opens only for a commit, so every edge here takes the shadow table
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      half_cycle <= '0;
      interval_count <= '0;
      interval_end <= '0;
      capacity <= '0;
    end else begin
      half_cycle <= cfg_half_cycle;
      interval_count <= cfg_interval_count;
      interval_end <= cfg_interval_end;
      capacity <= cfg_capacity;
    end
  end

endmodule
