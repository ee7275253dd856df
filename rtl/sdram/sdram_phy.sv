// SDRAM pad side: command, address, mask and data registers in the I/O cells.
module sdram_phy (
  input  logic        clk,              // sys_clk
  input  logic        pad_clk,          // sdram_pad_clk, phase-shifted copy of sys_clk
  input  logic        rst,              // global reset, asserted at once, released on clk

  // CONTROLLER SIDE
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [11:0] a,
  input  logic [3:0]  dqm,
  input  logic [31:0] dq_out,
  input  logic        dq_oe,
  output logic [31:0] dq_in,

  // PADS
  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [11:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq
);

  // CLOCK PIN
  ODDRX1F clock_out (.SCLK(pad_clk), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sdram_clk));

  // LOCAL RESET COPIES
  // Each pad takes the reset from a flop of its own, set at once with rst and
  // released a clock after it, so that the release is timed on a short net
  // by the pad and not on one net to both banks of the channel. The set
  // needs no clock edge, so the pins still go idle with the oscillator
  // stopped.
  localparam int CONTROL_BITS = 1 + 4 + 2 + 12 + 4;
  localparam int PADS = CONTROL_BITS + 32;

  logic [PADS-1:0] pad_rst;

  for (genvar i = 0; i < PADS; i++) begin : g_pad_reset
    /* verilator lint_off PROCASSINIT */
    (* keep *) logic copy = 1'b1;
    /* verilator lint_on PROCASSINIT */

    (* keep *) always_ff @(posedge clk or posedge rst)
      if (rst) copy <= 1'b1;
      else     copy <= 1'b0;

    assign pad_rst[i] = copy;
  end

  // COMMAND, ADDRESS AND MASKS
  // Each register starts at the level that the controller drives in reset
  // (CKE low, command inhibit, data masked), so the pins are idle from the end
  // of configuration. A bit that starts high needs the preset register. The
  // global reset sets the same levels through CD or PD without a clock edge,
  // because it also asserts when the oscillator has stopped.
  localparam logic [CONTROL_BITS-1:0] CONTROL_IDLE = {1'b0, 4'b1111, 2'b00, 12'h000, 4'hF};

  logic [CONTROL_BITS-1:0] control_in, control_pad;

  assign control_in = {cke, cs_n, ras_n, cas_n, we_n, ba, a, dqm};
  assign {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm} =
    control_pad;

  for (genvar i = 0; i < CONTROL_BITS; i++) begin : g_control
    if (CONTROL_IDLE[i]) begin : g_high
      OFS1P3BX control_reg (.D(control_in[i]), .SP(1'b1), .SCLK(clk), .PD(pad_rst[i]), .Q(control_pad[i]));
    end else begin : g_low
      OFS1P3DX control_reg (.D(control_in[i]), .SP(1'b1), .SCLK(clk), .CD(pad_rst[i]), .Q(control_pad[i]));
    end
  end

  // DATA
  // Each bit has its own tristate register so that it sits in the I/O cell.
  // The tristate register is a preset type, so the pad stays released from
  // configuration until the controller asserts dq_oe for a write, and again
  // at once on the global reset. The three registers of a pin share the
  // I/O cell's one set/reset net, so all of them take the reset.
  logic [31:0] dq_captured;

  for (genvar i = 0; i < 32; i++) begin : g_dq
    logic out_bit, tristate, pad_in;

    wire pin_rst = pad_rst[CONTROL_BITS + i];

    OFS1P3DX data_reg (.D(dq_out[i]), .SP(1'b1), .SCLK(clk), .CD(pin_rst), .Q(out_bit));
    OFS1P3BX tristate_reg (.D(!dq_oe), .SP(1'b1), .SCLK(clk), .PD(pin_rst), .Q(tristate));
    BB pad (.I(out_bit), .T(tristate), .O(pad_in), .B(sdram_dq[i]));
    IFS1P3DX capture_reg (.D(pad_in), .SP(1'b1), .SCLK(clk), .CD(pin_rst), .Q(dq_captured[i]));
  end

  always_ff @(posedge clk)
    dq_in <= dq_captured;

endmodule
