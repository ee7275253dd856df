`timescale 1ns/1ps
// Input delay line, 128 taps of 25 ps, moved one tap per MOVE pulse.

// Registers start at their power-up value, as the cell does after configuration
/* verilator lint_off PROCASSINIT */
module DELAYF #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  wire A,
  input  wire LOADN,
  input  wire MOVE,
  input  wire DIRECTION,
  output wire Z,
  output wire CFLAG
);

  localparam real TAP_NS = 0.025;

  integer tap = DEL_VALUE;
  reg     delayed = 1'b0;

  // TAP CONTROL
  // LOADN low returns to DEL_VALUE; a tap moves on the falling edge of MOVE,
  // DIRECTION 0 adds delay, and the count stops at either end.
  always @(negedge LOADN or negedge MOVE)
    if (!LOADN)
      tap <= DEL_VALUE;
    else if (!DIRECTION && tap < 127)
      tap <= tap + 1;
    else if (DIRECTION && tap > 0)
      tap <= tap - 1;

  assign CFLAG = (!DIRECTION && tap == 127) || (DIRECTION && tap == 0);

  // TRANSPORT DELAY
  // Edges are queued with their due time so that pulses shorter than the
  // delay pass; a due time never moves before the previous one.
  real    due  [$];
  reg     level[$];
  event   queued;

  always @(A) begin
    real when;
    when = $realtime + tap * TAP_NS;
    if (due.size() > 0 && when < due[due.size()-1])
      when = due[due.size()-1];
    due.push_back(when);
    level.push_back(A);
    ->queued;
  end

  initial forever begin
    if (due.size() == 0)
      @(queued);
    else begin
      /* verilator lint_off ZERODLY */
      if (due[0] > $realtime)
        #(due[0] - $realtime);
      /* verilator lint_on ZERODLY */
      delayed = level[0];
      void'(due.pop_front());
      void'(level.pop_front());
    end
  end

  assign Z = delayed;

endmodule
