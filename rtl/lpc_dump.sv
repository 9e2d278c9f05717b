// Dump and sweep sequencer, clutter store and dump stream output.
// A dump reads and clears one word per bank in every cycle, 1,024 beats in the reverse of the
// sequencer's order, and the sweep after a core reset runs the same ops with no beats sent. The one
// cell of gates 0 to 15 in each beat is written into the clutter store in a capture dump and has the
// stored cell subtracted in later dumps. Every dump stage advances on dump_advance alone, so the A1
// respin can hold the stream by moving one input of u_dump_advance_gate.
module lpc_dump (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,

  input  logic         dump_start,
  input  logic         dump_capture,

  output logic         dump_read,
  output logic [39:0]  dump_addr,
  output logic         dump_advance,
  output logic         bank_advance,
  input  logic [127:0] dump_real,
  input  logic [127:0] dump_imag,
  input  logic [3:0]   bank_overflow,

  output logic         dump_busy,

  input  logic         clear_overflow,
  output logic         sweeping,
  output logic         dump_running,
  output logic         clutter_valid,
  output logic         overflow_sticky,
  output logic [15:0]  dump_count,

  output logic [255:0] m_dump_tdata,
  output logic         m_dump_tlast,
  output logic         m_dump_tvalid,
  input  logic         m_dump_tready
);

  logic        dumping;
  logic        reading;
  logic        sweep_request;
  logic        capture;
  logic        subtract;
  logic        start;
  logic        finish;
  logic        advance_permit;
  logic        dump_clock_enable;
  logic        dump_clk;
  logic        tvalid_q;
  logic        tlast_q;

  // kept cells for the respin
  // The buffered TREADY is read only from revision A1 on, so A0 leaves its output open.
  /* verilator lint_off UNUSEDSIGNAL */
  logic        tready_buffered;
  /* verilator lint_on UNUSEDSIGNAL */

  lpc_keep_buf u_tready_buf (
    .a (m_dump_tready),
    .x (tready_buffered)
  );

  lpc_keep_tie #(
    .HIGH (1'b1)
  ) u_dump_advance_tie (
    .x (advance_permit)
  );

  lpc_keep_and2 u_dump_advance_gate (
    .a (dumping),
    .b (advance_permit),
    .x (dump_advance)
  );

  // pipeline enables
  assign bank_advance = ~dumping | dump_advance | core_reset;
  assign dump_clock_enable = dump_advance | core_reset;

  lpc_clock_gate u_dump_clock_gate (
    .clk         (clk),
    .enable      (dump_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (dump_clk)
  );

  // dump and sweep control
  assign start = dump_start & ~dumping;

  always_ff @(posedge clk) begin
    sweep_request <= core_reset;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      dumping <= 1'b1;
      sweeping <= 1'b1;
    end else if (start) begin
      dumping <= 1'b1;
    end else if (finish) begin
      dumping <= 1'b0;
      sweeping <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      capture <= 1'b0;
      subtract <= 1'b0;
    end else if (start) begin
      capture <= dump_capture;
      subtract <= ~dump_capture & clutter_valid;
    end
  end

  // read sequencer
  logic [9:0] read_index;
  logic       last_read;

  assign last_read = &read_index;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      reading <= 1'b0;
    end else if (sweep_request | start) begin
      reading <= 1'b1;
    end else if (dump_advance & last_read) begin
      reading <= 1'b0;
    end
  end

  always_ff @(posedge dump_clk) begin
    if (core_reset) begin
      read_index <= '0;
    end else if (reading) begin
      read_index <= read_index + 10'd1;
    end
  end

  // bank addresses
  // Beat j reads type and lag ~j[9:4] in every bank, and bank b reads gate-in-bank j[3:0] + 4b.
  logic [5:0] pair_index;

  assign pair_index = ~read_index[9:4];
  assign dump_read = reading;

  for (genvar b = 0; b < 4; b++) begin : g_bank_addr
    assign dump_addr[10*b +: 10] = {pair_index, read_index[3:2] + 2'(b), read_index[1:0]};
  end

  // clutter address of the beat
  // The one gate below 16 in beat j is 4 * j[1:0] + b, in bank b = -j[3:2] mod 4.
  logic [9:0] clutter_addr_0;

  assign clutter_addr_0 = {pair_index, read_index[1:0], 2'd0 - read_index[3:2]};

  // op tracking, bank read in cycle t to bank data in t+3
  logic       valid_1;
  logic       valid_2;
  logic       valid_3;
  logic       last_1;
  logic       last_2;
  logic       last_3;
  logic [9:0] clutter_addr_1;
  logic [9:0] clutter_addr_2;
  logic [9:0] clutter_addr_3;

  always_ff @(posedge dump_clk) begin
    if (core_reset) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
    end else begin
      valid_1 <= reading;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
    end
  end

  always_ff @(posedge dump_clk) begin
    last_1 <= last_read;
    last_2 <= last_1;
    last_3 <= last_2;
    clutter_addr_1 <= clutter_addr_0;
    clutter_addr_2 <= clutter_addr_1;
    clutter_addr_3 <= clutter_addr_2;
  end

  // bank data and clutter read registers, t+4
  // Both are plain captures: the bank data has crossed the channel, and the clutter store's
  // clock-to-output leaves no time for logic in front of its register.
  logic         valid_a;
  logic         last_a;
  logic [9:0]   clutter_addr_a;
  logic [255:0] beat_a;
  logic [63:0]  clutter_a;
  logic [63:0]  clutter_read_data;

  always_ff @(posedge dump_clk) begin
    if (core_reset) begin
      valid_a <= 1'b0;
    end else begin
      valid_a <= valid_3;
    end
  end

  // The sweep ends when its last op has passed the bank, and a dump when its last beat is taken.
  assign finish = dump_advance & (tlast_q | (sweeping & valid_a & last_a));

  always_ff @(posedge dump_clk) begin
    last_a <= last_3;
    clutter_addr_a <= clutter_addr_3;
    clutter_a <= clutter_read_data;
  end

  for (genvar b = 0; b < 4; b++) begin : g_beat_a
    always_ff @(posedge dump_clk) begin
      beat_a[64*b +: 32] <= dump_real[32*b +: 32];
      beat_a[64*b+32 +: 32] <= dump_imag[32*b +: 32];
    end
  end

  // clutter store
  // A capture dump writes the cell at t+4, and a subtracting dump reads it at t+2, so the data
  // lands with the bank data at t+4.
  logic [1:0]  clutter_lane;
  logic [63:0] clutter_cell;
  logic        clutter_enable;
  logic        clutter_write;
  logic [9:0]  clutter_addr;

  assign clutter_lane = clutter_addr_a[1:0];
  assign clutter_cell = beat_a[64*clutter_lane +: 64];
  assign clutter_write = dump_advance & valid_a & capture;
  assign clutter_enable = clutter_write | (dump_advance & valid_2 & subtract);
  assign clutter_addr = capture ? clutter_addr_a : clutter_addr_2;

  lpc_sram_1p u_clutter_store (
    .clk          (clk),
    .enable       (clutter_enable),
    .write_enable (clutter_write),
    .addr         (clutter_addr),
    .write_data   (clutter_cell),
    .read_data    (clutter_read_data)
  );

  // clutter subtraction, per rail modulo 2^32
  logic [31:0] corrected_real;
  logic [31:0] corrected_imag;

  assign corrected_real = clutter_cell[31:0] - clutter_a[31:0];
  assign corrected_imag = clutter_cell[63:32] - clutter_a[63:32];

  // output register, t+5
  for (genvar b = 0; b < 4; b++) begin : g_tdata
    always_ff @(posedge dump_clk) begin
      if (subtract & (clutter_lane == 2'(b))) begin
        m_dump_tdata[64*b +: 64] <= {corrected_imag, corrected_real};
      end else begin
        m_dump_tdata[64*b +: 64] <= beat_a[64*b +: 64];
      end
    end
  end

  always_ff @(posedge dump_clk) begin
    if (core_reset) begin
      tvalid_q <= 1'b0;
      tlast_q <= 1'b0;
    end else begin
      tvalid_q <= valid_a & ~sweeping;
      tlast_q <= valid_a & last_a & ~sweeping;
    end
  end

  // TVALID is gated by core_reset, so it drops one cycle before its register clears.
  assign m_dump_tvalid = tvalid_q & ~core_reset;
  assign m_dump_tlast = tlast_q;

  // status
  assign dump_busy = dumping | dump_start | core_reset;
  assign dump_running = dumping & ~sweeping;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      clutter_valid <= 1'b0;
    end else if (finish & capture) begin
      clutter_valid <= 1'b1;
    end
  end

  // DUMPS
  // The incremented count is registered ahead of its use, so the carry chain stays off
  // dump_advance, whose fan-out is held to the A1 budget. Dump ends are over 1,000 cycles apart,
  // so the register holds the current count plus one whenever a dump ends.
  logic [15:0] dump_count_next;

  always_ff @(posedge clk) begin
    dump_count_next <= dump_count + 16'd1;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      dump_count <= '0;
    end else if (finish & ~sweeping) begin
      dump_count <= dump_count_next;
    end
  end

  // overflow sticky bit, set wins over clear
  always_ff @(posedge clk) begin
    if (core_reset) begin
      overflow_sticky <= 1'b0;
    end else if (|bank_overflow) begin
      overflow_sticky <= 1'b1;
    end else if (clear_overflow) begin
      overflow_sticky <= 1'b0;
    end
  end

endmodule
