// -----------------------------------------------------------------------------
// dsk_apb_bridge.sv
// APB3 slave and handshake, pclk domain
// -----------------------------------------------------------------------------

module dsk_apb_bridge (
  input  logic        pclk,
  input  logic        presetn,

  // paddr[1:0] is ignored because every register is word aligned, and no
  // register field lies above pwdata[13]. penable is not needed, because an
  // access is pending from psel until pready is driven.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic        req,
  output logic [11:2] req_addr,
  output logic        req_write,
  output logic [13:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_err,
  input  logic        core_in_reset,

  input  logic        irq_core,
  output logic        irq
);

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------

  logic ack_sync;
  logic core_busy;

  dsk_sync #(.WIDTH(1)) u_ack_sync (
    .clk (pclk),
    .d   (ack),
    .q   (ack_sync)
  );

  dsk_sync #(.WIDTH(1)) u_busy_sync (
    .clk (pclk),
    .d   (core_in_reset),
    .q   (core_busy)
  );

  dsk_sync #(.WIDTH(1)) u_irq_sync (
    .clk (pclk),
    .d   (irq_core),
    .q   (irq)
  );

  // ---------------------------------------------------------------------------
  // Access control
  // ---------------------------------------------------------------------------

  logic ack_seen;
  logic ack_rise;
  logic pending;
  logic start;
  logic refuse;
  logic complete;

  // Follows the synchronized ack in reset too, so leaving reset never makes a
  // rising edge
  always_ff @(posedge pclk) begin
    ack_seen <= ack_sync;
  end

  assign ack_rise = ack_sync & ~ack_seen;

  assign pending  = psel & ~pready & ~req;
  assign refuse   = pending & core_busy;
  assign start    = pending & ~core_busy & ~ack_sync;
  assign complete = req & ack_rise;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      req <= 1'b0;
    end else if (start) begin
      req <= 1'b1;
    end else if (complete) begin
      req <= 1'b0;
    end
  end

  // Held fields have no reset, so that an APB reset cannot change them while
  // the core samples them
  always_ff @(posedge pclk) begin
    if (start) begin
      req_addr  <= paddr[11:2];
      req_write <= pwrite;
      req_wdata <= pwdata[13:0];
    end
  end

  // ---------------------------------------------------------------------------
  // APB response
  // ---------------------------------------------------------------------------

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= '0;
    end else begin
      pready  <= complete | refuse;
      pslverr <= refuse | (complete & ack_err);
      if (complete) begin
        prdata <= ack_rdata;
      end
    end
  end

endmodule
