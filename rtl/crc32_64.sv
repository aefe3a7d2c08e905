module crc32_64 (
  input  logic [31:0] crc_in,
  input  logic [63:0] data_in,
  output logic [31:0] crc_out
);

  // reflected crc-32, data bit 0 first
  function automatic logic [31:0] advance(input logic [31:0] crc, input logic [63:0] data);
    logic [31:0] state;
    state = crc;
    for (int i = 0; i < 64; i++) begin
      state = (state >> 1) ^ ({32{state[0] ^ data[i]}} & 32'hEDB88320);
    end
    return state;
  endfunction

  // row of the update matrix over {data, crc}
  function automatic logic [95:0] row(input logic [4:0] bit_index);
    logic [95:0] unit;
    logic [95:0] mask;
    logic [31:0] column;
    mask = '0;
    for (int j = 0; j < 96; j++) begin
      unit = '0;
      unit[j] = 1'b1;
      column = advance(unit[31:0], unit[95:32]);
      mask[j] = column[bit_index];
    end
    return mask;
  endfunction

  // the functions only build constants, so every output bit becomes one balanced xor tree
  for (genvar i = 0; i < 32; i++) begin : g_bit
    localparam logic [95:0] ROW = row(5'(i));
    assign crc_out[i] = ^({data_in, crc_in} & ROW);
  end

endmodule
