// Sheet sequencing at the top level: every sheet ends with one record, included in tb_top.

// The flow reads and forces nets inside the RTL, which the netlist build does not have.
`ifndef NETLIST

  // REGISTERS
  localparam logic [15:0] SEQ_SHEET_COUNT      = 16'h0114;
  localparam logic [15:0] SEQ_SHEET_ERRORS     = 16'h011C;
  localparam logic [15:0] SEQ_TRIGGER_OVERRUNS = 16'h0120;
  localparam logic [15:0] SEQ_JOBS_ABORTED     = 16'h040C;

  // ABORT-TO-END BOUND
  // The specification's abort-to-end time at the largest load (section
  // Sheet records). It is timed from the sequencer's abort to the end
  // packet's arrival at the host, which is later than the packet's leaving
  // the MAC by its own length on the wire.
  localparam realtime SEQ_ABORT_END_BOUND = 1500us;
  real seq_bound_us = 0.0;                 // +abort_end_bound_us replaces the bound, to see the check fail

  // TESTS
  // Every test of this group runs through seq_flow, because the Verilator
  // build inlines each call of a task with delays.
  localparam int SEQ_NONE          = 0;
  localparam int SEQ_HANDOFFS      = 1;    // sheets 1 to 3 handed off while sheet 0 drains its abort
  localparam int SEQ_WAITING_REUSE = 2;    // trigger 3 while sheet 1 waits
  localparam int SEQ_ENGINE_RESET  = 3;    // engine_clk resets held past a trigger and past a compute deadline
  localparam int SEQ_BAD_LINES     = 4;    // sheet 1 waits past the end of sheet 2's frame
  localparam int SEQ_REUSE_DAMAGED = 5;    // sheet 0 running at trigger 2
  localparam int SEQ_ABORT_BOUND   = 6;    // abort with loads and operations in flight

  int    seq_case = SEQ_NONE;
  string seq_scenario = "seq_tiles";
  int    seq_sheets = 3;
  bit    seq_full = 1'b0;                  // the abort bound at full size
  bit    seq_silent [int];                 // sheets without a frame from either camera
  real   seq_gap_ns [int];                 // press to the next press, where not the period
  real   seq_silent_half_ns = 20000.0;     // half deadline written after sheet 1's frame

  function automatic bit choose_sheets(input string name);
    case (name)
      "top_seq_three_handoffs_abort": begin
        seq_case = SEQ_HANDOFFS;
        seq_scenario = "seq_handoffs";
        seq_sheets = 4;
        seq_silent[2] = 1'b1;
        seq_silent[3] = 1'b1;
        seq_gap_ns[2] = seq_silent_half_ns + 10000.0;
      end
      "top_seq_waiting_reuse": begin
        seq_case = SEQ_WAITING_REUSE;
        seq_scenario = "seq_reuse";
        seq_sheets = 4;
      end
      "top_seq_engine_reset_trigger": begin
        seq_case = SEQ_ENGINE_RESET;
        seq_scenario = "seq_lines";
        seq_sheets = 4;
      end
      // The same resets, the first one aimed into sheet 0's second record
      // after its first word entered the result FIFO, so the reset cuts a
      // record: every record at the host must still be whole and match.
      "top_seq_engine_reset_mid_record": begin
        seq_case = SEQ_ENGINE_RESET;
        seq_scenario = "seq_lines";
        seq_sheets = 4;
        seq_cut_aim = 1'b1;
      end
      "top_seq_bad_lines_handoff": begin
        seq_case = SEQ_BAD_LINES;
        seq_scenario = "seq_lines";
        seq_sheets = 3;
      end
      "top_seq_reuse_damaged": begin
        seq_case = SEQ_REUSE_DAMAGED;
        seq_scenario = "seq_tiles";
        seq_sheets = 3;
      end
      "top_seq_abort_bound": begin
        seq_case = SEQ_ABORT_BOUND;
        seq_scenario = "seq_bound";
        seq_sheets = 1;
      end
      "top_seq_abort_bound_full": begin
        seq_case = SEQ_ABORT_BOUND;
        seq_scenario = "seq_one_sided";
        seq_sheets = 1;
        seq_full = 1'b1;
        default_deadlines = 1'b1;
      end
      default: return 1'b0;
    endcase
    custom_body = 1'b1;
    return 1'b1;
  endfunction

  // PROBES
  // Starts, aborts and ends of each sheet, and the ABORTED job records that
  // enter the result FIFO since the sheet's last start. A restart repeats a
  // sheet from its first job, so its count starts again.
  realtime seq_start_at [int];
  realtime seq_done_at [int];
  realtime seq_abort_at [int];
  realtime seq_first_record_at [int];
  int      seq_aborted_entered [int];
  int      seq_starts [int];
  int      seq_word_index = 0;
  int      seq_cut_records = 0;           // records being written when an engine_clk reset came
  bit      seq_cut_aim = 1'b0;            // aim the first engine_clk reset inside a record
  int      seq_records_seen = 0;          // records of any sheet that entered the result FIFO
  bit      seq_mixed [int];               // running sheet aborted: each job OK or ABORTED
  int      seq_abort_sheet = -1;
  int      seq_pending_at_abort [2];
  int      seq_busy_at_abort = 0;
  realtime seq_last_op_at = 0;

  always @(posedge dut.engine_clk)
    if (seq_case != SEQ_NONE) begin
      automatic int sheet = int'(dut.sched_sheet);
      if (dut.sched_start) begin
        if (!seq_start_at.exists(sheet)) seq_start_at[sheet] = $realtime;
        seq_starts[sheet] = seq_starts.exists(sheet) ? seq_starts[sheet] + 1 : 1;
        seq_aborted_entered[sheet] = 0;
        if (seq_mixed.exists(sheet)) scoreboard.expected_end[sheet][1][31:16] = 16'd0;
      end
      if (dut.sched_done) seq_done_at[sheet] = $realtime;
      if (dut.rst_sched) begin
        if (seq_word_index != 0) begin
          seq_cut_records++;
          $display("%t engine_clk reset after word %0d of a record of sheet %0d", $realtime, seq_word_index, sheet);
        end
        seq_word_index = 0;
      end else if (dut.result_valid && dut.result_ready) begin
        if (seq_word_index == 0 && dut.result_word[31:30] != 2'd2) begin
          if (!seq_first_record_at.exists(sheet)) seq_first_record_at[sheet] = $realtime;
          if (dut.result_word[19:16] == 4'd2) begin
            seq_aborted_entered[sheet]++;
            if (seq_mixed.exists(sheet))
              scoreboard.expected_end[sheet][1][31:16] = 16'(seq_aborted_entered[sheet]);
          end
        end
        if (dut.result_last) seq_records_seen++;
        seq_word_index = dut.result_last ? 0 : seq_word_index + 1;
      end
      if (|(dut.op_valid & dut.op_ready)) seq_last_op_at = $realtime;
    end

  always @(posedge dut.ctrl_clk)
    if (seq_case != SEQ_NONE && dut.sequencer.sched_abort) begin
      automatic int sheet = int'(dut.sequencer.sched_sheet);
      if (!seq_abort_at.exists(sheet)) begin
        seq_abort_at[sheet] = $realtime;
        if (sheet == seq_abort_sheet) begin
          for (int c = 0; c < 2; c++) seq_pending_at_abort[c] = int'(dut.tiles.pending_count[c]);
          seq_busy_at_abort = $countones(dut.ctx_busy);
        end
      end
    end

  // ENGINE_CLK RESET HOLD
  // The request goes through RESET_CTRL, and the hold is stretched by
  // forcing the request net, so the domain stays in one reset for as long
  // as the test needs. The sequencer sees the reset through its synchronizer.
  realtime seq_hold_from [$];
  realtime seq_hold_to [$];

  task automatic seq_engine_assert();
    force dut.engine_reset_req = 1'b1;
    host.reg_write(REG_RESET_CTRL, 32'h8);
    wait (dut.rst_engine);
    seq_hold_from.push_back(domain_asserted[DOMAIN_ENGINE]);
    $display("%t engine_clk reset asserted at %.3f us", $realtime, domain_asserted[DOMAIN_ENGINE] / 1us);
  endtask

  task automatic seq_engine_release();
    release dut.engine_reset_req;
    wait (!dut.rst_engine);
    seq_hold_to.push_back($realtime);
    $display("%t engine_clk reset released", $realtime);
  endtask

  // EXPECTED RECORDS
  // A sheet aborted while it runs ends each job either with the model's
  // record or ABORTED, which depends on timing. Its job records are compared
  // after the run, and the aborted count of its end-of-sheet record follows
  // the ABORTED records that entered the result FIFO.
  top_tb_pkg::record_t seq_model [longint];

  function automatic void seq_expect_mixed(input int sheet);
    seq_mixed[sheet] = 1'b1;
    foreach (scoreboard.expected[k])
      if (int'(k >> 16) == sheet) begin
        seq_model[k] = scoreboard.expected[k];
        scoreboard.word_mask[k] = 8'h00;
      end
    scoreboard.expected_end[sheet][1][31:16] = 16'd0;
  endfunction

  // Restarted past its compute deadline and aborted at once: every job ends
  // ABORTED, compared in word 0 only, as for any ABORTED record.
  function automatic void seq_expect_aborted(input int sheet);
    int aborted = 0;
    foreach (scoreboard.expected[k])
      if (int'(k >> 16) == sheet) begin
        scoreboard.expected[k][0][23:16] = 8'h02;
        scoreboard.word_mask[k] = 8'h01;
        aborted++;
      end
    scoreboard.expected_end[sheet][1][31:16] = 16'(aborted);
  endfunction

  task automatic seq_expect_sheets();
    sheets = seq_sheets;
    for (int s = 0; s < seq_sheets; s++) begin
      scoreboard.load(s, $sformatf("%s/records_sheet%0d.hex", vector_dir, s));
      // A waiting sheet ended without running writes only word 0 of its
      // ABORTED records, which the model writes with zero words after it.
      foreach (scoreboard.expected[k])
        if (int'(k >> 16) == s && scoreboard.expected[k][0][19:16] == 4'd2) scoreboard.word_mask[k] = 8'h01;
    end
    foreach (seq_silent[s]) begin
      scoreboard.mark_uninspected(s, 0, 8'd2);
      scoreboard.mark_uninspected(s, 1, 8'd2);
    end
    case (seq_case)
      SEQ_HANDOFFS, SEQ_REUSE_DAMAGED, SEQ_ABORT_BOUND: seq_expect_mixed(0);
      SEQ_ENGINE_RESET: seq_expect_aborted(3);
      default: ;
    endcase
  endtask

  // SHEETS
  // Presses are one period apart unless a gap is set, the frames from the
  // scenario's own files. A sheet without a frame closes at its half deadline.
  task automatic seq_run_sheets();
    wait_cameras_trained();
    for (int s = 0; s < seq_sheets; s++) begin
      realtime start;
      real gap;
      start = $realtime;
      gap = seq_gap_ns.exists(s) ? seq_gap_ns[s] : period_ns;
      press(s);
      if (seq_silent.exists(s)) begin
        #(seq_silent_half_ns * 1ns);
        last_line[s] = $realtime;
      end else begin
        fork
          send_frame(0, s);
          send_frame(1, s);
        join
        last_line[s] = $realtime;
      end
      if (s + 1 < seq_sheets && $realtime < start + gap * 1ns) #(start + gap * 1ns - $realtime);
    end
    for (int s = 0; s < seq_sheets; s++) wait_results(s);
  endtask

  // EVENTS
  bit seq_aimed = 1'b0;                    // the test's event came where it was aimed

  task automatic seq_wait_sheet_done(input int sheet);
    wait (seq_done_at.exists(sheet));
    if (last_line.exists(sheet + 1)) error($sformatf("sheet %0d ended after sheet %0d's hand-off", sheet, sheet + 1));
  endtask

  task automatic seq_events();
    case (seq_case)
      // Sheet 0 runs at trigger 2, which aborts it. Sheets 1 and 2 wait
      // behind its drain, trigger 3 ends sheet 1 without running, and sheet
      // 3's halves close while both entries are still taken. Sheets 2 and 3
      // have no frame and a short half deadline, because sheet 0's drain
      // lasts about one and a half frames.
      SEQ_HANDOFFS: begin
        logic [31:0] status;
        wait (last_line.exists(1));
        // Both halves of sheet 1 must have closed before the half deadline
        // is cut, or it would close them incomplete.
        status = 32'h800;
        while (status[11] && !trigger_time.exists(2)) read_register(REG_STATUS, status);
        host.reg_write(REG_HALF_DEADLINE, 32'($rtoi(seq_silent_half_ns / CTRL_NS)));
        if (trigger_time.exists(2)) error($sformatf("the half deadline was written after trigger 2 (STATUS %08h)", status));
        wait (trigger_time.exists(2));
        if (!dut.sched_busy || int'(dut.sched_sheet) != 0) error("sheet 0 was not running at trigger 2");
        wait (last_line.exists(3));
        seq_aimed = !seq_done_at.exists(0);
        $display("%t halves of sheet 3 closed, sheet 0 %s", $realtime,
                 seq_aimed ? "still draining" : $sformatf("ended at %.3f us", seq_done_at[0] / 1us));
        if (!seq_aimed) error("sheet 0 had ended before sheet 3's halves closed, so no hand-off found both entries taken");
      end

      // Sheet 0 ends, then the engine_clk domain is held in reset from
      // before sheet 1's hand-off to just after trigger 3.
      SEQ_WAITING_REUSE: begin
        seq_wait_sheet_done(0);
        seq_engine_assert();
        wait (trigger_time.exists(3));
        #(10us);
        seq_aimed = last_line.exists(1) && !seq_start_at.exists(1) && seq_hold_from[0] < last_line[1];
        seq_engine_release();
        if (!seq_aimed) error("sheet 1 was not handed off in the reset and waiting at trigger 3");
      end

      // Sheet 1's halves close in the reset, which lasts until sheet 2's
      // frame has ended, so sheet 1 starts after that frame's bad-line count.
      SEQ_BAD_LINES: begin
        seq_wait_sheet_done(0);
        seq_engine_assert();
        wait (last_line.exists(2));
        #(5us);
        seq_engine_release();
        wait (seq_start_at.exists(1));
        seq_aimed = seq_start_at[1] > last_line[2] && seq_hold_from[0] < last_line[1];
        $display("%t sheet 1 started, %.3f us after the end of sheet 2's frame", $realtime,
                 (seq_start_at[1] - last_line[2]) / 1us);
        if (!seq_aimed) error("sheet 1 was not handed off in the reset or started before the end of sheet 2's frame");
      end

      // Sheet 0 is reset after its first record and held past trigger 1 and
      // sheet 1's hand-off, within its compute deadline, so it starts again.
      // Sheet 3 is reset as it starts, before any record, and held past its
      // compute deadline, so it is restarted and aborted at once.
      SEQ_ENGINE_RESET: begin
        wait (seq_first_record_at.exists(0));
        if (seq_cut_aim) begin
          // the request takes a ctrl_clk edge and the reset copies an
          // engine_clk edge, so asking after word 2 of a record lands the
          // reset after word 4, when the packer already holds words of it
          // (+seq_cut_word=N asks after word N - 1 instead). Asked after
          // word 0, the whole cut record is still in the FIFO and no
          // partial record reaches the packer.
          int ask_word = 3;
          void'($value$plusargs("seq_cut_word=%d", ask_word));
          while (!(seq_records_seen >= 2 && seq_word_index == ask_word)) @(posedge dut.engine_clk);
        end else begin
          #(1us);
          while (dut.result_valid || seq_word_index != 0) @(posedge dut.engine_clk);
        end
        seq_engine_assert();
        wait (last_line.exists(1));
        #(10us);
        seq_engine_release();
        if (!(seq_hold_from[0] < trigger_time[1] && !seq_start_at.exists(1)))
          error("sheet 0 was not reset before trigger 1, or sheet 1 started in the reset");
        wait (seq_start_at.exists(3));
        seq_engine_assert();
        #(last_line[3] + compute_ns * 1ns + 10us - $realtime);
        seq_engine_release();
        // Sheet 3's first packet comes after its compute deadline by design,
        // so the bench's time check holds every sheet to the gate instead.
        compute_ns = gate_ns;
        seq_aimed = !seq_first_record_at.exists(3) || seq_first_record_at[3] > seq_hold_to[1];
        if (!seq_aimed) error("a record of sheet 3 entered the result FIFO before its engine_clk reset");
      end

      // Trigger 2 comes while sheet 0 runs, after some of its jobs ended.
      SEQ_REUSE_DAMAGED: begin
        wait (trigger_time.exists(2));
        seq_aimed = dut.sched_busy && int'(dut.sched_sheet) == 0;
        if (!seq_aimed) error("sheet 0 was not running at trigger 2");
      end

      // The compute deadline is cut to one cycle while several tile loads
      // wait on channel A and an engine has just taken an operation.
      SEQ_ABORT_BOUND: begin
        realtime give_up;
        wait (seq_start_at.exists(0));
        #(seq_full ? 1ms : 20us);
        give_up = $realtime + 2ms;
        while (!(int'(dut.tiles.pending_count[0]) >= 4 && $realtime - seq_last_op_at < 100ns) && $realtime < give_up)
          @(posedge dut.engine_clk);
        host.reg_write(REG_COMPUTE_DEADLINE, 32'd1);
        wait (seq_abort_at.exists(0));
        seq_aimed = seq_pending_at_abort[0] >= 2 && seq_busy_at_abort >= 1;
        $display("%t abort of sheet 0: %0d and %0d tile loads pending on channels A and B, %0d contexts busy",
                 seq_abort_at[0], seq_pending_at_abort[0], seq_pending_at_abort[1], seq_busy_at_abort);
        if (!seq_aimed) error("the abort found fewer than two tile loads pending on channel A or no engine context busy");
      end
      default: ;
    endcase
  endtask

  // CHECKS AFTER THE SHEETS
  task automatic seq_read_expect(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    read_register(address, value);
    if (value != expected) error($sformatf("%s reads %08h, expected %08h", name, value, expected));
  endtask

  // Each ABORTED record of a mixed sheet is checked in word 0: its job, its
  // type and status 2, with DAMAGED set after a slot-reuse abort. Any other
  // record must be the model's. The ABORTED records received must be those
  // that the end-of-sheet record counts.
  task automatic seq_check_mixed(input int sheet, input bit reuse);
    int aborted = 0, kept = 0, kept_damaged = 0;
    foreach (seq_model[k]) begin
      top_tb_pkg::record_t got, want;
      if (int'(k >> 16) != sheet || !scoreboard.received.exists(k)) continue;
      got = scoreboard.received[k];
      want = seq_model[k];
      if (got[0][19:16] == 4'd2) begin
        aborted++;
        if (got[0][31:30] != want[0][31:30] || got[0][29:21] != '0 || (reuse && !got[0][20]))
          error($sformatf("sheet %0d job %0d: ABORTED record word 0 %08h, expected type %0d%s", sheet,
                          int'(k[15:0]), got[0], want[0][31:30], reuse ? " and DAMAGED set" : ""));
      end else begin
        kept++;
        if (want[0][20]) kept_damaged++;
        for (int w = 0; w < 8; w++)
          if (got[w] !== want[w])
            error($sformatf("sheet %0d job %0d word %0d: expected %08h, got %08h", sheet, int'(k[15:0]), w,
                            want[w], got[w]));
      end
    end
    $display("sheet %0d: %0d jobs ended with their own record (%0d DAMAGED), %0d ABORTED, %0d ABORTED records entered the result FIFO",
             sheet, kept, kept_damaged, aborted, seq_aborted_entered.exists(sheet) ? seq_aborted_entered[sheet] : 0);
    if (!seq_aborted_entered.exists(sheet) || aborted != seq_aborted_entered[sheet])
      error($sformatf("sheet %0d: %0d ABORTED records received, the end-of-sheet record was expected to count %0d",
                      sheet, aborted, seq_aborted_entered.exists(sheet) ? seq_aborted_entered[sheet] : -1));
    if (aborted == 0) error($sformatf("sheet %0d: no job ended ABORTED", sheet));
    if (seq_case == SEQ_REUSE_DAMAGED && (kept_damaged == 0 || kept_damaged == kept))
      error($sformatf("sheet %0d: the jobs ended before the abort do not include both a DAMAGED and a clean one", sheet));
  endtask

  // Every sheet has exactly one end-of-sheet record, not counting the
  // repeats of its packet, and the end packets come in trigger order, each
  // sheet's records after the end of the sheet before.
  // +seq_plant_late_end=S takes sheet S's end packets as if they came last,
  // to see the order check fail.
  task automatic seq_check_order();
    int ends [int];
    int order [$];
    int late = -1;
    top_tb_pkg::octets_t copies [$];
    void'($value$plusargs("seq_plant_late_end=%d", late));
    foreach (host.result_copies[i])
      if (int'({host.result_copies[i][4], host.result_copies[i][5]}) != late) copies.push_back(host.result_copies[i]);
    foreach (host.result_copies[i])
      if (int'({host.result_copies[i][4], host.result_copies[i][5]}) == late) copies.push_back(host.result_copies[i]);
    foreach (copies[i]) begin
      top_tb_pkg::octets_t packet;
      int sheet;
      packet = copies[i];
      if (packet[6] != 8'h41 || packet[7][0]) continue;
      sheet = int'({packet[4], packet[5]});
      ends[sheet] = ends.exists(sheet) ? ends[sheet] + 1 : 1;
      if (ends[sheet] == 1) order.push_back(sheet);
    end
    for (int s = 0; s < seq_sheets; s++)
      if (!ends.exists(s) || ends[s] != 1)
        error($sformatf("sheet %0d: %0d end packets other than repeats, expected exactly one", s,
                        ends.exists(s) ? ends[s] : 0));
    foreach (ends[s]) if (s >= seq_sheets) error($sformatf("end packet of sheet %0d, which was never triggered", s));
    foreach (order[i])
      if (order[i] != i) begin
        error($sformatf("end packets in the order %p, expected trigger order", order));
        break;
      end
    for (int s = 1; s < seq_sheets; s++)
      if (host.first_packet_at.exists(s) && host.end_packet_at.exists(s - 1)
          && host.first_packet_at[s] < host.end_packet_at[s - 1])
        error($sformatf("the first packet of sheet %0d came before the end packet of sheet %0d", s, s - 1));
  endtask

  function automatic int seq_aborted_total();
    int total = 0;
    foreach (seq_aborted_entered[s]) total += seq_aborted_entered[s];
    return total;
  endfunction

  task automatic seq_checks();
    seq_check_order();
    if (seq_cut_aim) begin
      if (seq_cut_records == 0)
        error("no record was being written into the result FIFO when the first engine_clk reset came, where the test aims inside one");
    end else if (seq_cut_records != 0)
      error($sformatf("%0d records were being written into the result FIFO when an engine_clk reset came, where the test aims between records",
                      seq_cut_records));
    foreach (seq_mixed[s]) seq_check_mixed(s, seq_case != SEQ_ABORT_BOUND);
    for (int s = 0; s < seq_sheets; s++)
      $display("sheet %0d: trigger %.3f us, last line %.3f us, start %.3f us, abort %.3f us, done %.3f us, end packet %.3f us",
               s, trigger_time[s] / 1us, last_line.exists(s) ? last_line[s] / 1us : -1.0,
               seq_start_at.exists(s) ? seq_start_at[s] / 1us : -1.0, seq_abort_at.exists(s) ? seq_abort_at[s] / 1us : -1.0,
               seq_done_at.exists(s) ? seq_done_at[s] / 1us : -1.0,
               host.end_packet_at.exists(s) ? host.end_packet_at[s] / 1us : -1.0);

    // counters
    seq_read_expect(SEQ_SHEET_COUNT, {16'(seq_sheets - 1), 16'(seq_sheets)}, "SHEET_COUNT");
    seq_read_expect(SEQ_TRIGGER_OVERRUNS, 32'd0, "TRIGGER_OVERRUNS");
    if (seq_case == SEQ_ENGINE_RESET && (!seq_starts.exists(0) || seq_starts[0] != 2))
      error($sformatf("sheet 0 started %0d times, expected once again after its engine_clk reset",
                      seq_starts.exists(0) ? seq_starts[0] : 0));
    case (seq_case)
      SEQ_HANDOFFS:      seq_read_expect(SEQ_SHEET_ERRORS, 32'd2, "SHEET_ERRORS");
      SEQ_BAD_LINES:     seq_read_expect(SEQ_SHEET_ERRORS, 32'd0, "SHEET_ERRORS");
      default:           seq_read_expect(SEQ_SHEET_ERRORS, 32'd1, "SHEET_ERRORS");
    endcase
    if (seq_case == SEQ_HANDOFFS || seq_case == SEQ_REUSE_DAMAGED || seq_case == SEQ_ABORT_BOUND)
      seq_read_expect(SEQ_JOBS_ABORTED, 32'(seq_aborted_total()), "JOBS_ABORTED");

    // abort-to-end time
    if (seq_case == SEQ_ABORT_BOUND) begin
      if (!seq_abort_at.exists(0) || !host.end_packet_at.exists(0) || !seq_done_at.exists(0))
        error("no abort, scheduler done or end packet of sheet 0 to time");
      else begin
        realtime to_end, bound;
        bound = $value$plusargs("abort_end_bound_us=%f", seq_bound_us) ? seq_bound_us * 1us : SEQ_ABORT_END_BOUND;
        to_end = host.end_packet_at[0] - seq_abort_at[0];
        $display("abort to end: scheduler done %.3f us (%0d engine_clk cycles), end packet on the host's pins %.3f us, bound %.3f us",
                 (seq_done_at[0] - seq_abort_at[0]) / 1us, $rtoi((seq_done_at[0] - seq_abort_at[0]) / ENGINE_NS),
                 to_end / 1us, bound / 1us);
        if (to_end > bound) error("the end packet came later after the abort than the bound allows");
      end
    end
  endtask

  // THE FLOW
  task automatic seq_flow();
    prepare(seq_scenario);
    // Presses come one frame and 20 us apart, so each trigger finds both
    // halves of the sheet before closed. Deadlines are long enough that only
    // the test's own aborts end a sheet early.
    case (seq_case)
      SEQ_HANDOFFS, SEQ_REUSE_DAMAGED: period_ns = (frame_width + 20) * 10.0 * frame_height + 20000.0;
      SEQ_WAITING_REUSE, SEQ_ENGINE_RESET, SEQ_BAD_LINES: period_ns = 150000.0;
      default: ;
    endcase
    if (seq_case != SEQ_ABORT_BOUND) begin
      compute_ns = 2.0e6;
      gate_ns = 4.0e6;
      write_deadlines();
    end
    mark_domains();
    seq_expect_sheets();
    if (seq_case == SEQ_ABORT_BOUND) seq_abort_sheet = 0;
    host.log_results = 1'b1;
    watchdog_at = $realtime + seq_sheets * period_ns * 1ns + gate_ns * 1ns + 2ms;

    fork
      seq_run_sheets();
      seq_events();
    join

    seq_checks();
  endtask

  task automatic body_sheets(input string name);
    if (choose_sheets(name)) seq_flow();
  endtask

`else
  function automatic bit choose_sheets(input string name);
    return 1'b0;
  endfunction
  task automatic body_sheets(input string name);
  endtask
`endif
