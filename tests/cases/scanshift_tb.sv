// -----------------------------------------------------------------------------
// scanshift_tb.sv
// Shift through both scan chains of dsk_plane
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module scanshift_tb;

  // Chain lengths and polarity from the netlist trace
  localparam int LENGTH0 = `LENGTH0;
  localparam int LENGTH1 = `LENGTH1;
  localparam bit INVERT0 = `INVERT0;
  localparam bit INVERT1 = `INVERT1;

  // Stream: four periods of 0011, then pseudo-random bits
  localparam int PATTERN_BITS = 16;
  localparam int RANDOM_BITS  = 64;
  localparam int WINDOW       = PATTERN_BITS + RANDOM_BITS;
  localparam int LONGEST      = LENGTH0 > LENGTH1 ? LENGTH0 : LENGTH1;
  localparam int CYCLES       = LONGEST + WINDOW;
  localparam real PERIOD      = 40.0;

  logic        clk = 1'b0;
  logic [1:0]  scan_in = 2'b00;
  logic [1:0]  scan_out;
  logic [71:0] rd_data;
  logic [11:0] head_tag;
  logic        alarm, drop, head_vld, lead, lkp_hit, rd_err, rd_vld;

  dsk_plane dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .rx_lane0  (20'd0),
    .rx_lane1  (20'd0),
    .rx_lane2  (20'd0),
    .rx_lane3  (20'd0),
    .lkp_tag   (12'd0),
    .lkp_vld   (1'b0),
    .flush     (1'b0),
    .lkp_hit   (lkp_hit),
    .head_tag  (head_tag),
    .head_vld  (head_vld),
    .lead      (lead),
    .rd_req    (1'b0),
    .rd_data   (rd_data),
    .rd_vld    (rd_vld),
    .rd_err    (rd_err),
    .alarm     (alarm),
    .drop      (drop),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Stimulus streams
  logic stream [2][CYCLES];
  logic [14:0] lfsr;

  initial begin
    lfsr = 15'h4a5b;
    for (int k = 0; k < CYCLES; k++) begin
      if (k < PATTERN_BITS) begin
        stream[0][k] = k[1];
      end else begin
        stream[0][k] = lfsr[0];
        lfsr = {lfsr[13:0], lfsr[14] ^ lfsr[13]};
      end
      stream[1][k] = ~stream[0][k];
    end
  end

  // Shift
  int   length [2];
  bit   invert [2];
  int   errors [2];
  int   checked [2];
  logic expected;

  initial begin
    length[0] = LENGTH0;
    length[1] = LENGTH1;
    invert[0] = INVERT0;
    invert[1] = INVERT1;
    errors[0] = 0;
    errors[1] = 0;
    checked[0] = 0;
    checked[1] = 0;

    // Clock low first, so that the clock gate latches open
    #(PERIOD);

    // scan_out before edge k holds the bit driven for edge k - length
    for (int k = 0; k < CYCLES; k++) begin
      for (int c = 0; c < 2; c++) begin
        if (k >= length[c] && k < length[c] + WINDOW) begin
          expected = stream[c][k - length[c]] ^ invert[c];
          checked[c]++;
          if (scan_out[c] !== expected) begin
            if (errors[c] < 5)
              $display("scanshift: chain %0d cycle %0d scan_out %b, expected %b", c, k, scan_out[c], expected);
            errors[c]++;
          end
        end
      end
      scan_in[0] = stream[0][k];
      scan_in[1] = stream[1][k];
      #(PERIOD / 2) clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
    end

    for (int c = 0; c < 2; c++)
      $display("scanshift: chain %0d length %0d, %0d bits checked, %0d wrong", c, length[c], checked[c], errors[c]);

    if (checked[0] != WINDOW || checked[1] != WINDOW)
      $display("SCANSHIFT FAIL not every bit was checked");
    else if (errors[0] || errors[1])
      $display("SCANSHIFT FAIL %0d wrong bits on chain 0, %0d on chain 1", errors[0], errors[1]);
    else
      $display("SCANSHIFT PASS");
    $finish;
  end

endmodule

// -----------------------------------------------------------------------------
// Clock gate
// -----------------------------------------------------------------------------

// read_liberty leaves out integrated clock gates, so the cell is modelled
// here. The latch is open while CLK is low.
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);

  reg enable;

  always @*
    if (!CLK) enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
