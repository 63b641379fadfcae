// -----------------------------------------------------------------------------
// xcheck_tb.sv
// Control outputs known after reset
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module xcheck_tb;

  import dsk_pkg::*;

  // Run length, in core clock cycles
  localparam int RESET_CYCLES  = 8;
  localparam int SETTLE_CYCLES = 24;
  localparam int CHECK_CYCLES  = 200;

  logic              clk = 1'b0;
  logic              pclk = 1'b0;
  logic              rst_n = 1'b0;
  logic              presetn = 1'b0;
  logic [LANE_W-1:0] lane = '0;

  logic [191:0]      cell_data;
  logic [23:0]       cell_par;
  logic [TAG_W-1:0]  cell_tag;
  logic              cell_vld;
  logic              cell_sop;
  logic              cell_err;
  logic [31:0]       prdata;
  logic              pready;
  logic              pslverr;
  logic              irq;
  logic [9:0]        scan_out;

  int                failures = 0;
  bit                checking = 1'b0;

  // Clocks
  always #3.6165 clk = ~clk;
  always #10.0 pclk = ~pclk;

  dsk_top u_top (
    .clk       (clk),
    .rst_n     (rst_n),
    .rx0_lane0 (lane), .rx0_lane1 (lane), .rx0_lane2 (lane), .rx0_lane3 (lane),
    .rx1_lane0 (lane), .rx1_lane1 (lane), .rx1_lane2 (lane), .rx1_lane3 (lane),
    .rx2_lane0 (lane), .rx2_lane1 (lane), .rx2_lane2 (lane), .rx2_lane3 (lane),
    .rx3_lane0 (lane), .rx3_lane1 (lane), .rx3_lane2 (lane), .rx3_lane3 (lane),
    .cell_data (cell_data),
    .cell_par  (cell_par),
    .cell_tag  (cell_tag),
    .cell_vld  (cell_vld),
    .cell_sop  (cell_sop),
    .cell_err  (cell_err),
    .pclk      (pclk),
    .presetn   (presetn),
    .paddr     (12'h000),
    .psel      (1'b0),
    .penable   (1'b0),
    .pwrite    (1'b0),
    .pwdata    (32'h0),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .irq       (irq),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (10'h000),
    .scan_out  (scan_out)
  );

  // Icarus returns 1 from $isunknown of a concatenation even when every bit
  // is known, so the reduction XOR is compared with x instead.
  function automatic bit unknown(input logic [15:0] value);
    return (^value) === 1'bx;
  endfunction

  // Checks on both clocks once the resets have settled
  task automatic check(input string domain);
    if (unknown({cell_vld, cell_sop, cell_err})) begin
      failures++;
      if (failures <= 5)
        $display("xcheck: %t %s cell_vld=%b cell_sop=%b cell_err=%b",
                 $realtime, domain, cell_vld, cell_sop, cell_err);
    end
    if (unknown({pready, pslverr, irq})) begin
      failures++;
      if (failures <= 5)
        $display("xcheck: %t %s pready=%b pslverr=%b irq=%b",
                 $realtime, domain, pready, pslverr, irq);
    end
    if (unknown(scan_out)) begin
      failures++;
      if (failures <= 5)
        $display("xcheck: %t %s scan_out=%b", $realtime, domain, scan_out);
    end
  endtask

  always @(negedge clk) if (checking) check("clk");
  always @(negedge pclk) if (checking) check("pclk");

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
    @(negedge pclk) presetn = 1'b1;

    repeat (SETTLE_CYCLES) @(posedge clk);
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk);
    checking = 1'b0;

    if (failures == 0)
      $display("XCHECK PASS: control outputs known for %0d cycles after reset", CHECK_CYCLES);
    else
      $display("XCHECK FAIL: %0d samples with X or Z on a control output", failures);
    $finish;
  end

endmodule
