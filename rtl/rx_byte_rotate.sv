module rx_byte_rotate (
  input  logic [255:0] data,
  input  logic [4:0]   amount,
  output logic [255:0] rotated
);

  // lane i of the result is lane (i - amount) mod 32 of the input
  logic [255:0] stage [6];

  assign stage[0] = data;

  for (genvar level = 0; level < 5; level++) begin : gen_level
    localparam int SHIFT = 8 << level;
    assign stage[level + 1] = amount[level] ? {stage[level][255 - SHIFT:0], stage[level][255:256 - SHIFT]} : stage[level];
  end

  assign rotated = stage[5];

endmodule
