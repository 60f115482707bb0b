package d2d_pkg;

  // beat and flit geometry
  localparam int BEAT_BITS = 256;
  localparam int BEAT_BYTES = 32;
  localparam int LINK_BEATS = 8;
  localparam int HALF_BEATS = 4;

  // link modes
  localparam logic [1:0] MODE_RAW = 2'd0;
  localparam logic [1:0] MODE_RETRY_256 = 2'd1;
  localparam logic [1:0] MODE_RETRY_68 = 2'd2;

  // first-half header kinds
  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_IDLE = 2'd1;
  localparam logic [1:0] KIND_INIT = 2'd2;
  localparam logic [1:0] KIND_MODE = 2'd3;

  // protocol header value reserved for padding
  localparam logic [15:0] PAD_MARKER = 16'hFFFF;

  // CRC-16, polynomial x^16 + x^12 + x^5 + 1, preset to all ones
  localparam logic [15:0] CRC_POLY = 16'h1021;
  localparam logic [15:0] CRC_INIT = 16'hFFFF;

  // retry window and timers, in lclk cycles
  localparam int WINDOW = 32;
  localparam int REPLAY_TIMEOUT = 256;
  localparam int NAK_TIMEOUT = 128;
  localparam int IDLE_WAIT = 16;
  localparam int IDLE_KEEPALIVE = 64;

  // queue sizes, in 256-bit beats
  localparam int QUEUE_BEATS = 64;

  // configuration register addresses
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_MODE = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_CRC_ERRORS = 8'h03;
  localparam logic [7:0] REG_SEQ_ERRORS = 8'h04;
  localparam logic [7:0] REG_REPLAYS = 8'h05;
  localparam logic [7:0] REG_RESTARTS = 8'h06;
  localparam logic [7:0] REG_QUEUE_DROPS = 8'h07;
  localparam logic [7:0] REG_FAR_INFO = 8'h08;

  // CRC over the first byte_count bytes of a beat, byte 0 first, each byte most significant bit first
  function automatic logic [15:0] crc16_bytes(input logic [15:0] crc_in, input logic [255:0] data, input int byte_count);
    logic [15:0] crc;
    crc = crc_in;
    for (int index = 0; index < byte_count; index++) begin
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        if (crc[15] ^ data[8 * index + bit_index]) begin
          crc = {crc[14:0], 1'b0} ^ CRC_POLY;
        end
        else begin
          crc = {crc[14:0], 1'b0};
        end
      end
    end
    return crc;
  endfunction

endpackage
