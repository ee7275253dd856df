// Sheet numbering, half binding and deadlines in ctrl_clk.
module sheet_sequencer (
  input  logic        clk,
  input  logic        rst,

  input  logic        trigger,              // synchronized press trigger level
  output logic [1:0]  cam_trig,

  input  logic [31:0] half_deadline,        // ctrl_clk cycles after the trigger
  input  logic [31:0] compute_deadline,     // after the last line
  input  logic [31:0] gate_deadline,        // after the last line
  input  logic [10:0] frame_width,          // shadow registers
  input  logic [9:0]  frame_height,
  output logic [20:0] size_in_use,          // {width, height} taken at the last opening trigger

  // halves
  output logic [1:0]  accept,               // a new frame may bind to the open sheet
  output logic        slot,
  output logic [1:0]  release_frame,        // drop the rest of the bound frame
  input  logic [1:0]  frame_bound,          // pulses
  input  logic [1:0]  frame_complete,       // pulses
  input  logic [1:0]  clock_ok,
  input  logic [1:0]  camera_reset,         // RESET_CTRL camera resets, pulses
  input  logic [15:0] bad_lines [2],        // count of the completed frame, held with frame_complete

  // scheduler
  output logic        sched_start,
  output logic        sched_abort,
  output logic [15:0] sched_sheet,
  output logic        sched_buffer,
  output logic [7:0]  sched_state_a,
  output logic [7:0]  sched_state_b,
  output logic [15:0] sched_bad_a,
  output logic [15:0] sched_bad_b,
  output logic [20:0] sched_size,           // {width, height} of the sheet
  output logic        sched_abort_damaged,  // level, the abort is a slot reuse
  input  logic        sched_start_busy,     // the start toggle is in flight
  input  logic        sched_done,
  input  logic        engine_reset,         // engine_clk domain in reset, synchronized
  output logic        sched_restart,        // this start repeats the running sheet
  output logic [1:0]  buffer_live,          // job table buffers of sheets handed off and not done

  input  logic        sheet_sent,           // end-of-sheet packet left the MAC

  // status
  output logic        acquiring,            // a half of the last triggered sheet is open
  output logic [15:0] acquiring_sheet,      // last triggered sheet, 0xFFFF before the first
  output logic [15:0] sheet_count,
  output logic [15:0] computed_sheet,
  output logic [7:0]  last_state_a,
  output logic [7:0]  last_state_b,
  output logic [15:0] abort_count,
  output logic [15:0] late_count,
  output logic [15:0] overrun_count,
  output logic [15:0] refusal_count
);

  localparam logic [7:0] HALF_COMPLETE   = 8'd0;
  localparam logic [7:0] HALF_CLOCK_LOST = 8'd1;
  localparam logic [7:0] HALF_NO_FRAME   = 8'd2;
  localparam logic [7:0] HALF_INCOMPLETE = 8'd3;
  localparam int TRIG_PULSE = 500;          // 10 us

  // TRIGGER EDGE
  logic [3:0] trigger_shift;
  logic       trigger_edge;
  logic       trigger_refused;
  logic       trigger_accept;

  always_ff @(posedge clk) begin
    if (rst) trigger_shift <= '0;
    else     trigger_shift <= {trigger_shift[2:0], trigger};
  end

  // Accept a rising edge only after three equal samples, to reject glitches.
  assign trigger_edge = (trigger_shift == 4'b0111);

  /* verilator lint_off PROCASSINIT */
  logic [9:0] trig_count = '0;
  /* verilator lint_on PROCASSINIT */
  // The reset is asynchronous so that the triggers fall even while the
  // global reset holds ctrl_clk stopped.
  always_ff @(posedge clk or posedge rst) begin
    if (rst)                  trig_count <= '0;
    else if (trigger_accept)  trig_count <= 10'(TRIG_PULSE);
    else if (trig_count != 0) trig_count <= trig_count - 1'b1;
  end
  assign cam_trig = {2{trig_count != 0}};

  // ACQUISITION
  logic        acq_open;                    // a half is still open
  logic        acq_held;                    // the sheet is not handed off yet
  logic [15:0] acq_sheet;
  logic [20:0] acq_size;
  logic [1:0]  acq_closed;
  logic [1:0]  acq_bound;
  logic [1:0]  acq_reset;                   // a camera reset hit the bound frame
  logic [7:0]  acq_state [2];
  logic [15:0] acq_bad [2];                 // zero unless the half closed complete
  logic [31:0] acq_timer;
  logic        acq_handoff;
  logic [7:0]  handoff_state [2];
  logic [1:0]  arm;
  logic [1:0]  wait_valid;                  // entry 0 starts first

  wire half_timeout = acq_open && (acq_timer >= half_deadline);

  // Entries fill in order, so entry 1 taken means the queue is full. A
  // trigger that finds the previous sheet unable to leave is refused whole,
  // because its frame would overwrite a slot that a queued sheet still needs.
  assign trigger_refused = trigger_edge && acq_held && wait_valid[1];
  assign trigger_accept  = trigger_edge && !trigger_refused;

  always_ff @(posedge clk) begin
    if (rst) begin
      acq_open      <= 1'b0;
      acq_held      <= 1'b0;
      acq_sheet     <= 16'hFFFF;
      acq_size      <= {11'd1600, 10'd1000};
      acq_closed    <= '0;
      acq_bound     <= '0;
      acq_reset     <= '0;
      acq_state[0]  <= HALF_COMPLETE;
      acq_state[1]  <= HALF_COMPLETE;
      acq_bad[0]    <= '0;
      acq_bad[1]    <= '0;
      acq_timer     <= '0;
      accept        <= '0;
      arm           <= '0;
      release_frame <= '0;
      slot          <= 1'b0;
      overrun_count <= '0;
      refusal_count <= '0;
    end else begin
      release_frame <= '0;
      if (acq_open) acq_timer <= acq_timer + 1'b1;
      if (acq_handoff) acq_held <= 1'b0;
      if (trigger_refused) refusal_count <= refusal_count + 1'b1;

      // The slot settles for a few cycles before accept rises, so the two
      // never cross to sys_clk in the same cycle.
      arm <= {arm[0], 1'b0};
      if (arm[1] && !trigger_accept) accept <= ~acq_bound & ~acq_closed;

      if (trigger_accept) begin
        // overrun of the previous sheet
        if (acq_open && acq_closed != 2'b11) begin
          overrun_count <= overrun_count + 1'b1;
          for (int h = 0; h < 2; h++)
            if (!acq_closed[h]) release_frame[h] <= 1'b1;
        end
        acq_open     <= 1'b1;
        acq_held     <= 1'b1;
        acq_sheet    <= acq_sheet + 1'b1;
        acq_size     <= {frame_width, frame_height};
        acq_closed   <= '0;
        acq_bound    <= '0;
        acq_reset    <= '0;
        acq_timer    <= '0;
        slot         <= ~acq_sheet[0];
        accept       <= 2'b00;
        arm          <= 2'b11;
        acq_state[0] <= HALF_COMPLETE;
        acq_state[1] <= HALF_COMPLETE;
        acq_bad[0]   <= '0;
        acq_bad[1]   <= '0;
      end else if (acq_open) begin
        for (int h = 0; h < 2; h++) begin
          if (!acq_closed[h]) begin
            if (frame_bound[h] && !acq_bound[h]) begin
              acq_bound[h] <= 1'b1;
              accept[h]    <= 1'b0;
            end

            // A camera reset loses the rest of a bound frame, so the half
            // closes at its deadline even if the frame still ends whole.
            if (camera_reset[h] && (acq_bound[h] || frame_bound[h]))
              acq_reset[h] <= 1'b1;

            // The count comes from sys_clk unsynchronized. It is held from
            // before the completion toggle leaves until well after this take.
            if (acq_bound[h] && frame_complete[h] && !acq_reset[h] && !camera_reset[h]) begin
              acq_closed[h] <= 1'b1;
              acq_state[h]  <= HALF_COMPLETE;
              acq_bad[h]    <= bad_lines[h];
            end else if (acq_bound[h] && !clock_ok[h]) begin
              acq_closed[h]    <= 1'b1;
              acq_state[h]     <= HALF_CLOCK_LOST;
              release_frame[h] <= 1'b1;
              accept[h]        <= 1'b0;
            end else if (half_timeout) begin
              acq_closed[h]    <= 1'b1;
              acq_state[h]     <= acq_bound[h] ? HALF_INCOMPLETE : HALF_NO_FRAME;
              release_frame[h] <= 1'b1;
              accept[h]        <= 1'b0;
            end
          end
        end
        if (acq_closed == 2'b11) acq_open <= 1'b0;
      end
    end
  end

  // The hand-off fires once, in the first cycle in which both halves are seen
  // closed, or the next trigger has come, and a queue entry is free. A
  // trigger closes the halves still open with the states of their half
  // deadline. A sheet closed while the queue is full stays here, closed.
  assign acq_handoff = acq_held && !wait_valid[1] && (acq_closed == 2'b11 || trigger_accept);

  always_comb
    for (int h = 0; h < 2; h++)
      handoff_state[h] = acq_closed[h] ? acq_state[h] : acq_bound[h] ? HALF_INCOMPLETE : HALF_NO_FRAME;

  assign acquiring       = acq_open;
  assign acquiring_sheet = acq_sheet;
  assign size_in_use     = acq_size;

  // COMPUTE
  logic [15:0] wait_sheet [2];
  logic [7:0]  wait_state [2][2];
  logic [15:0] wait_bad [2][2];
  logic [20:0] wait_size [2];
  logic [31:0] wait_age [2];                // cycles since the hand-off
  logic [1:0]  wait_reuse;                  // trigger N + 2 seen while waiting
  logic        start_next;
  logic        run_valid;
  logic [31:0] run_timer;
  logic        run_aborted;
  logic        run_counted;                 // in SHEET_ERRORS already
  logic        run_reuse;                   // trigger N + 2 seen for the running sheet
  logic        run_end;                     // restarted only to be aborted
  logic        gate_valid;
  logic [31:0] gate_timer;
  logic        engine_reset_last;

  // SLOT REUSE ABORT
  // At trigger N + 2 sheet N is ended as at its compute deadline, because
  // sheet N + 2 writes slot N mod 2 from then on. acq_sheet still holds N + 1
  // in the trigger cycle, so any other sheet number, running or waiting, is
  // two or more behind. A waiting sheet is started and then aborted, so its
  // jobs report ABORTED and its end-of-sheet record follows. A running sheet
  // already aborted is not aborted again, but its later ABORTED records are
  // marked damaged as well.
  logic       seq_slot_reuse_abort;
  logic [1:0] reuse_waiting;
  assign seq_slot_reuse_abort = trigger_accept && run_valid && sched_sheet != acq_sheet;
  always_comb
    for (int i = 0; i < 2; i++)
      reuse_waiting[i] = trigger_accept && wait_valid[i] && wait_sheet[i] != acq_sheet;

  // Two sheets can wait while a third runs, and a fourth waits closed in
  // acquisition. The hand-off has priority over a start in the same cycle.
  assign start_next = wait_valid[0] && !run_valid && !acq_handoff && !engine_reset;

  // ABORT
  // abort_damaged is a start field, so it may not change while the start
  // toggle is in flight. A slot-reuse abort of a sheet that has just started
  // waits for the echo, a few cycles at most.
  logic abort_due, abort_damaged_next;
  assign abort_damaged_next = run_reuse || run_end && sched_abort_damaged;
  assign abort_due = run_valid && !run_aborted && (run_timer >= compute_deadline || run_reuse || run_end)
                  && !(sched_start_busy && abort_damaged_next != sched_abort_damaged);

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_valid     <= '0;
      wait_reuse     <= '0;
      for (int i = 0; i < 2; i++) begin
        wait_sheet[i]    <= '0;
        wait_state[i][0] <= '0;
        wait_state[i][1] <= '0;
        wait_bad[i][0]   <= '0;
        wait_bad[i][1]   <= '0;
        wait_size[i]     <= '0;
        wait_age[i]      <= '0;
      end
      run_valid      <= 1'b0;
      run_timer      <= '0;
      run_aborted    <= 1'b0;
      run_counted    <= 1'b0;
      run_reuse      <= 1'b0;
      run_end        <= 1'b0;
      gate_valid     <= 1'b0;
      gate_timer     <= '0;
      sched_start    <= 1'b0;
      sched_restart  <= 1'b0;
      engine_reset_last <= 1'b0;
      sched_abort    <= 1'b0;
      sched_abort_damaged <= 1'b0;
      sched_sheet    <= '0;
      sched_buffer   <= 1'b0;
      sched_state_a  <= '0;
      sched_state_b  <= '0;
      sched_bad_a    <= '0;
      sched_bad_b    <= '0;
      sched_size     <= {11'd1600, 10'd1000};
      buffer_live    <= '0;
      sheet_count    <= '0;
      computed_sheet <= '0;
      last_state_a   <= '0;
      last_state_b   <= '0;
      abort_count    <= '0;
      late_count     <= '0;
    end else begin
      sched_start <= 1'b0;
      sched_restart <= 1'b0;
      sched_abort <= 1'b0;
      engine_reset_last <= engine_reset;

      for (int i = 0; i < 2; i++) begin
        if (wait_valid[i])    wait_age[i]   <= wait_age[i] + 1'b1;
        if (reuse_waiting[i]) wait_reuse[i] <= 1'b1;
      end
      if (run_valid)  run_timer  <= run_timer + 1'b1;
      if (gate_valid) gate_timer <= gate_timer + 1'b1;

      if (seq_slot_reuse_abort) run_reuse <= 1'b1;

      // damaged from trigger N + 2 on, once no start is in flight
      if (run_valid && run_reuse && !sched_start_busy) sched_abort_damaged <= 1'b1;

      // hand-off into the first free entry
      if (acq_handoff) begin
        sheet_count  <= sheet_count + 1'b1;
        last_state_a <= handoff_state[0];
        last_state_b <= handoff_state[1];
        for (int i = 0; i < 2; i++)
          if (!wait_valid[i] && (i == 0 || wait_valid[0])) begin
            wait_valid[i]    <= 1'b1;
            wait_sheet[i]    <= acq_sheet;
            wait_state[i][0] <= handoff_state[0];
            wait_state[i][1] <= handoff_state[1];
            wait_bad[i][0]   <= acq_bad[0];
            wait_bad[i][1]   <= acq_bad[1];
            wait_size[i]     <= acq_size;
            wait_age[i]      <= '0;
            wait_reuse[i]    <= 1'b0;
          end
      end

      // start the next sheet once the scheduler is free and out of reset
      if (start_next) begin
        run_valid     <= 1'b1;
        run_aborted   <= 1'b0;
        run_counted   <= 1'b0;
        run_reuse     <= wait_reuse[0] || reuse_waiting[0];
        run_end       <= 1'b0;
        run_timer     <= wait_age[0];
        sched_start   <= 1'b1;
        sched_sheet   <= wait_sheet[0];
        sched_buffer  <= wait_sheet[0][0];
        sched_state_a <= wait_state[0][0];
        sched_state_b <= wait_state[0][1];
        sched_bad_a   <= wait_bad[0][0];
        sched_bad_b   <= wait_bad[0][1];
        sched_size    <= wait_size[0];
        sched_abort_damaged <= wait_reuse[0] || reuse_waiting[0];
        gate_valid    <= 1'b1;
        gate_timer    <= wait_age[0];

        wait_valid[0]    <= wait_valid[1];
        wait_sheet[0]    <= wait_sheet[1];
        wait_state[0][0] <= wait_state[1][0];
        wait_state[0][1] <= wait_state[1][1];
        wait_bad[0][0]   <= wait_bad[1][0];
        wait_bad[0][1]   <= wait_bad[1][1];
        wait_size[0]     <= wait_size[1];
        wait_age[0]      <= wait_age[1] + 1'b1;
        wait_reuse[0]    <= wait_reuse[1] || reuse_waiting[1];
        wait_valid[1]    <= 1'b0;
      end

      // A sheet is counted in SHEET_ERRORS once, also when a restart aborts
      // it again.
      if (run_valid && sched_done) begin
        run_valid      <= 1'b0;
        computed_sheet <= sched_sheet;
      end else if (abort_due) begin
        run_aborted <= 1'b1;
        run_counted <= 1'b1;
        sched_abort <= 1'b1;
        sched_abort_damaged <= abort_damaged_next;
        if (!run_counted) abort_count <= abort_count + 1'b1;
      end

      // After an engine_clk reset the running sheet starts again from its
      // first job. One past its compute deadline or already aborted is
      // started only to be aborted in the next cycle, so it still ends with
      // its record.
      if (run_valid && engine_reset_last && !engine_reset) begin
        sched_start   <= 1'b1;
        sched_restart <= 1'b1;
        if (run_aborted || run_reuse || run_timer >= compute_deadline) begin
          run_aborted <= 1'b0;
          run_end     <= 1'b1;
        end
      end

      if (gate_valid && sheet_sent) begin
        gate_valid <= 1'b0;
      end else if (gate_valid && gate_timer >= gate_deadline) begin
        gate_valid <= 1'b0;
        late_count <= late_count + 1'b1;
      end

      // LIVE JOB TABLE BUFFERS
      for (int b = 0; b < 2; b++)
        buffer_live[b] <= run_valid && sched_sheet[0] == 1'(b)
                       || wait_valid[0] && wait_sheet[0][0] == 1'(b)
                       || wait_valid[1] && wait_sheet[1][0] == 1'(b);
    end
  end

endmodule
