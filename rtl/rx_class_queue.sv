module rx_class_queue
  import d2d_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         link_clear,
  input  logic [1:0]   mode,

  input  logic         write_enable,
  input  logic [255:0] write_data,
  input  logic         c_write_enable,
  input  logic [31:0]  c_write_data,
  input  logic         flit_end,
  input  logic         half_commit,
  input  logic         half_restore,

  input  logic         read_enable,
  input  logic [5:0]   read_address,
  output logic         bypass_hit,
  output logic [255:0] read_data,
  input  logic [4:0]   c_read_slot,
  output logic [31:0]  c_read_data,

  input  logic         launch,
  input  logic         done,
  input  logic         done_abort,
  output logic [5:0]   start_address,
  output logic [4:0]   c_start_slot,
  output logic         empty
);

  // The third beat of a 68-byte flit holds only bytes 64-67 and is kept in registers beside
  // the regfiles. Its last byte often arrives in the link beat that also completes the second
  // beat, and the regfiles take one write per cycle.
  localparam int C_SLOTS = QUEUE_BEATS / 3;

  function automatic logic [4:0] next_slot(input logic [4:0] slot);
    return slot == 5'(C_SLOTS - 1) ? 5'd0 : slot + 5'd1;
  endfunction

  logic       short_flits;
  logic [6:0] flit_beats;

  assign short_flits = mode == MODE_RETRY_68;
  assign flit_beats = short_flits ? 7'd2 : 7'd8;

  // write side: written, saved at the last accepted half, committed up to the last whole flit
  logic [6:0] write_pointer;
  logic [6:0] saved_write_pointer;
  logic [6:0] flit_end_pointer;
  logic [6:0] commit_pointer;
  logic [4:0] c_write_slot;
  logic [4:0] saved_c_write_slot;
  logic [6:0] write_pointer_next;
  logic [4:0] c_write_slot_next;
  logic [6:0] flit_end_pointer_next;

  assign write_pointer_next = write_pointer + 7'(write_enable);
  assign c_write_slot_next = c_write_enable ? next_slot(c_write_slot) : c_write_slot;
  assign flit_end_pointer_next = flit_end ? write_pointer_next : flit_end_pointer;

  // the write side holds in every cycle without one of these inputs
  logic write_side_clk;

  clock_gate u_write_side_gate (
    .clk        (clk),
    .enable     (reset || link_clear || half_restore || half_commit || write_enable || c_write_enable || flit_end),
    .test_enable(scan_en),
    .gated_clk  (write_side_clk)
  );

  always_ff @(posedge write_side_clk) begin
    if (reset) begin
      write_pointer <= 7'd0;
      saved_write_pointer <= 7'd0;
      flit_end_pointer <= 7'd0;
      commit_pointer <= 7'd0;
      c_write_slot <= 5'd0;
      saved_c_write_slot <= 5'd0;
    end
    else if (link_clear) begin
      write_pointer <= commit_pointer;
      saved_write_pointer <= commit_pointer;
      flit_end_pointer <= commit_pointer;
      c_write_slot <= saved_c_write_slot;
    end
    else if (half_restore) begin
      write_pointer <= saved_write_pointer;
      flit_end_pointer <= commit_pointer;
      c_write_slot <= saved_c_write_slot;
    end
    else begin
      write_pointer <= write_pointer_next;
      flit_end_pointer <= flit_end_pointer_next;
      c_write_slot <= c_write_slot_next;
      if (half_commit) begin
        saved_write_pointer <= write_pointer_next;
        commit_pointer <= flit_end_pointer_next;
        saved_c_write_slot <= c_write_slot_next;
      end
    end
  end

  // read side: oldest flit not yet delivered, and where the next flit to start north begins
  logic [6:0] head_pointer;
  logic [6:0] start_pointer;
  logic [4:0] c_head_slot;
  logic [4:0] c_start;
  logic [6:0] start_address_now;
  logic [4:0] c_start_now;

  // an aborted flit is sent again from its first beat, and may start in the cycle of the abort
  assign start_address_now = (done && done_abort) ? head_pointer : start_pointer;
  assign c_start_now = (done && done_abort) ? c_head_slot : c_start;

  // The head moves only at the end of a flit. The start moves on a launch as well, which the
  // arbiter decides too late for a gate enable, so it stays on the clock.
  logic head_clk;

  clock_gate u_head_gate (
    .clk        (clk),
    .enable     (reset || done),
    .test_enable(scan_en),
    .gated_clk  (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (reset) begin
      head_pointer <= 7'd0;
      c_head_slot <= 5'd0;
    end
    else if (!done_abort) begin
      head_pointer <= head_pointer + flit_beats;
      if (short_flits) begin
        c_head_slot <= next_slot(c_head_slot);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      start_pointer <= 7'd0;
      c_start <= 5'd0;
    end
    else begin
      if (launch) begin
        start_pointer <= start_address_now + flit_beats;
        if (short_flits) begin
          c_start <= next_slot(c_start_now);
        end
      end
      else begin
        start_pointer <= start_address_now;
        c_start <= c_start_now;
      end
    end
  end

  assign start_address = start_address_now[5:0];
  assign c_start_slot = c_start_now;
  assign empty = head_pointer == write_pointer;

  // a read of the entry written in the same cycle takes the beat from the bypass instead, and
  // leaves the regfiles' read port idle
  logic memory_read;

  assign bypass_hit = read_enable && write_enable && read_address == write_pointer[5:0];
  assign memory_read = read_enable && !bypass_hit;

  // regfile slices, one per 8 bytes of the beat, with the write and read clocks gated apart
  for (genvar slice = 0; slice < 4; slice++) begin : gen_slice
    logic write_clk;
    logic read_clk;

    clock_gate u_write_gate (
      .clk        (clk),
      .enable     (write_enable),
      .test_enable(scan_en),
      .gated_clk  (write_clk)
    );

    clock_gate u_read_gate (
      .clk        (clk),
      .enable     (memory_read),
      .test_enable(scan_en),
      .gated_clk  (read_clk)
    );

    regfile_64x64 u_regfile (
      .write_clk    (write_clk),
      .write        (write_enable),
      .write_address(write_pointer[5:0]),
      .write_data   (write_data[64 * slice +: 64]),
      .read_clk     (read_clk),
      .read         (memory_read),
      .read_address (read_address),
      .read_data    (read_data[64 * slice +: 64])
    );
  end

  // third-beat store
  logic [31:0] c_store [C_SLOTS];

  for (genvar slot = 0; slot < C_SLOTS; slot++) begin : gen_c_slot
    logic        slot_clk;
    logic [31:0] value;

    clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (c_write_enable && c_write_slot == 5'(slot)),
      .test_enable(scan_en),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      value <= c_write_data;
    end

    assign c_store[slot] = value;
  end

  assign c_read_data = c_read_slot < 5'(C_SLOTS) ? c_store[c_read_slot] : 32'd0;

`ifndef SYNTHESIS
  // assertions wait for the first reset, so a four-state start stays quiet until it has acted
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset === 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

  // the room check at each flit header keeps writes off entries not yet delivered
  queue_no_overrun: assert property (@(posedge clk) disable iff (!reset_seen || reset) 7'(write_pointer - head_pointer) <= 7'(QUEUE_BEATS));
`endif

endmodule
