module flit_packer
  import frame_builder_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             chunk_valid,
  input  logic [7:0]       chunk_bits,
  input  logic [6:0]       chunk_size,
  input  logic [2:0]       chunk_port,
  input  logic             chunk_stream,
  input  logic             chunk_first,
  input  logic             chunk_sym_end,
  input  logic             chunk_close,
  output logic             chunk_accept,

  output logic             map_valid,
  output logic [63:0]      map_data,
  output logic [2:0]       map_port,
  output logic             map_stream,
  output logic             map_sym_start,
  output logic             map_sym_end,
  output logic [6:0]       map_count,
  input  logic [PORTS-1:0] map_credit,
  output logic             map_init,

  output logic [PORTS-1:0][10:0] credit_count,
  output logic [PORTS-1:0] credit_ready,
  output logic             idle
);

  // flit being filled
  logic [63:0]             flit;
  logic [5:0]              fill;
  logic                    flit_first;
  logic [2:0]              flit_port;
  logic                    flit_stream;
  logic                    overflow;
  logic                    overflow_sym_end;

  logic [6:0]              total;
  logic [71:0]             merged;
  logic                    reach_full;
  logic                    take;
  logic                    send;

  // credits
  logic [PORTS-1:0]        credit_return;
  logic [PORTS-1:0][10:0]  credit;
  logic [PORTS-1:0]        credit_ok;
  logic [2:0]              send_port;
  logic                    can_send;

  // Nothing is taken without a credit of the chunk's port, even when the
  // chunk would not end a flit, which keeps the credit check off the adder.
  assign send_port = overflow ? flit_port : chunk_port;
  assign can_send = credit_ok[send_port];
  assign chunk_accept = !overflow && can_send;
  assign credit_count = credit;
  assign credit_ready = credit_ok;
  assign idle = !overflow && fill == 6'd0;
  assign take = chunk_valid && chunk_accept;

  assign total = 7'(fill) + chunk_size;
  assign merged = {8'd0, flit} | (72'(chunk_bits) << fill);
  assign reach_full = total[6];
  assign send = (overflow && can_send) || (take && (reach_full || chunk_close));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit <= '0;
      fill <= '0;
      flit_first <= 1'b0;
      flit_port <= '0;
      flit_stream <= 1'b0;
      overflow <= 1'b0;
      overflow_sym_end <= 1'b0;
      map_valid <= 1'b0;
      map_data <= '0;
      map_port <= '0;
      map_stream <= 1'b0;
      map_sym_start <= 1'b0;
      map_sym_end <= 1'b0;
      map_count <= '0;
      map_init <= 1'b1;
    end else begin
      map_init <= 1'b0;
      map_valid <= send;

      // A chunk that ends a stream-symbol or PB and runs past 64 bits leaves
      // a remainder, which is sent alone in the next cycle.
      if (overflow) begin
        if (can_send) begin
          map_data <= flit;
          map_count <= 7'(fill);
          map_port <= flit_port;
          map_stream <= flit_stream;
          map_sym_start <= 1'b0;
          map_sym_end <= overflow_sym_end;
          flit <= '0;
          fill <= '0;
          overflow <= 1'b0;
        end
      end else if (take) begin
        flit_port <= chunk_port;
        flit_stream <= chunk_stream;
        map_port <= chunk_port;
        map_stream <= chunk_stream;
        if (reach_full) begin
          map_data <= merged[63:0];
          map_count <= 7'd64;
          map_sym_start <= flit_first | chunk_first;
          map_sym_end <= chunk_sym_end && total == 7'd64;
          flit <= {56'd0, merged[71:64]};
          fill <= total[5:0];
          flit_first <= 1'b0;
          overflow <= chunk_close && total != 7'd64;
          overflow_sym_end <= chunk_sym_end;
        end else if (chunk_close) begin
          map_data <= merged[63:0];
          map_count <= total;
          map_sym_start <= flit_first | chunk_first;
          map_sym_end <= chunk_sym_end;
          flit <= '0;
          fill <= '0;
          flit_first <= 1'b0;
        end else begin
          flit <= merged[63:0];
          fill <= total[5:0];
          flit_first <= flit_first | chunk_first;
        end
      end
    end
  end

  // credit counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
      credit <= '0;
      credit_ok <= '0;
    end else begin
      credit_return <= map_credit;
      for (int port = 0; port < PORTS; port++) begin
        if (credit_return[port] && !(send && send_port == 3'(port))) begin
          credit[port] <= credit[port] + 11'd1;
          credit_ok[port] <= 1'b1;
        end else if (!credit_return[port] && send && send_port == 3'(port)) begin
          credit[port] <= credit[port] - 11'd1;
          credit_ok[port] <= credit[port] != 11'd1;
        end
      end
    end
  end

endmodule
