`timescale 1ns/1ps
// Behavioural PLL: output clocks from the measured CLKI period, dividers and static phase.

// Registers start at their power-up value, as the cell does after configuration
/* verilator lint_off PROCASSINIT */
module EHXPLLL #(
  parameter integer CLKI_DIV = 1,
  parameter integer CLKFB_DIV = 1,
  parameter integer CLKOP_DIV = 8,
  parameter integer CLKOS_DIV = 8,
  parameter integer CLKOS2_DIV = 8,
  parameter integer CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter integer CLKOP_CPHASE = 0,
  parameter integer CLKOS_CPHASE = 0,
  parameter integer CLKOS2_CPHASE = 0,
  parameter integer CLKOS3_CPHASE = 0,
  parameter integer CLKOP_FPHASE = 0,
  parameter integer CLKOS_FPHASE = 0,
  parameter integer CLKOS2_FPHASE = 0,
  parameter integer CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter CLKOP_TRIM_POL = "RISING",
  parameter integer CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL = "RISING",
  parameter integer CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter PLL_LOCK_MODE = 0,
  parameter PLL_LOCK_DELAY = 200,
  parameter STDBY_ENABLE = "DISABLED",
  parameter REFIN_RESET = "DISABLED",
  parameter SYNC_ENABLE = "DISABLED",
  parameter INT_LOCK_STICKY = "ENABLED",
  parameter DPHASE_SOURCE = "DISABLED",
  parameter PLLRST_ENA = "DISABLED",
  parameter INTFB_WAKE = "DISABLED"
) (
  input  wire CLKI,
  input  wire CLKFB,
  input  wire PHASESEL1,
  input  wire PHASESEL0,
  input  wire PHASEDIR,
  input  wire PHASESTEP,
  input  wire PHASELOADREG,
  input  wire STDBY,
  input  wire PLLWAKESYNC,
  input  wire RST,
  input  wire ENCLKOP,
  input  wire ENCLKOS,
  input  wire ENCLKOS2,
  input  wire ENCLKOS3,
  output reg  CLKOP = 1'b0,
  output reg  CLKOS = 1'b0,
  output reg  CLKOS2 = 1'b0,
  output reg  CLKOS3 = 1'b0,
  output wire LOCK,
  output wire INTLOCK,
  output wire REFCLK,
  output wire CLKINTFB
);

  // Only feedback from CLKOP is modelled: VCO = CLKI * CLKFB_DIV * CLKOP_DIV / CLKI_DIV.
  localparam integer LOCK_EDGES = 64;

  real    input_period = 0.0;
  real    last_edge = -1.0;
  integer edges = 0;
  reg     running = 1'b0;
  reg     locked = 1'b0;
  event   start;

  initial
    if (FEEDBK_PATH != "CLKOP")
      $display("EHXPLLL model: only FEEDBK_PATH \"CLKOP\" is modelled");

  // INPUT MEASUREMENT
  always @(posedge CLKI or posedge RST)
    if (RST) begin
      edges = 0;
      locked = 1'b0;
      running = 1'b0;
      last_edge = -1.0;
    end else begin
      if (last_edge >= 0.0)
        input_period = $realtime - last_edge;
      last_edge = $realtime;
      if (edges < LOCK_EDGES)
        edges = edges + 1;
      if (edges == 4 && !running) begin
        running = 1'b1;
        ->start;
      end
      if (edges == LOCK_EDGES)
        locked = 1'b1;
    end

  // A missing input clock for four periods drops LOCK and stops the outputs
  initial forever begin
    #(input_period > 0.0 ? input_period : 10.0);
    if (last_edge >= 0.0 && input_period > 0.0 && $realtime - last_edge > 4.0 * input_period) begin
      locked = 1'b0;
      running = 1'b0;
      edges = 0;
      last_edge = -1.0;
    end
  end

  function automatic real vco_period();
    return input_period * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV);
  endfunction

  function automatic real phase_delay(input integer div, input integer cphase, input integer fphase);
    return (cphase - (div - 1) + fphase / 8.0) * vco_period();
  endfunction

  // OUTPUT CLOCKS
  task automatic run_output(input integer index, input integer div, input integer cphase,
                            input integer fphase);
    real edge_time;
    forever begin
      if (!running) @(start);
      edge_time = $realtime + phase_delay(div, cphase, fphase);
      while (running) begin
        if (edge_time > $realtime) #(edge_time - $realtime);
        case (index)
          0: CLKOP = ~CLKOP;
          1: CLKOS = ~CLKOS;
          2: CLKOS2 = ~CLKOS2;
          default: CLKOS3 = ~CLKOS3;
        endcase
        edge_time = edge_time + vco_period() * div / 2.0;
      end
      case (index)
        0: CLKOP = 1'b0;
        1: CLKOS = 1'b0;
        2: CLKOS2 = 1'b0;
        default: CLKOS3 = 1'b0;
      endcase
    end
  endtask

  initial if (CLKOP_ENABLE == "ENABLED") run_output(0, CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE);
  initial if (CLKOS_ENABLE == "ENABLED") run_output(1, CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE);
  initial if (CLKOS2_ENABLE == "ENABLED") run_output(2, CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE);
  initial if (CLKOS3_ENABLE == "ENABLED") run_output(3, CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE);

  assign LOCK = locked;
  assign INTLOCK = locked;
  assign REFCLK = CLKI;
  assign CLKINTFB = 1'b0;

endmodule
