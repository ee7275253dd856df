// Review cases at the top level, included in tb_top.

  // Each test sets its case and runs in the custom flow of tests_resets.svh.
  function automatic bit choose_review(input string name);
    case (name)
      // R4: the last packet of camera A's frame of sheet 0 is lost. The half
      // closes at its deadline with state 3 and sheet 1 matches the model.
      "top_r4_lost_last_line": lose_last_line = 1'b1;
      // Case a: camera B sends no frame for sheet 0 while its clock runs.
      "top_a_half_without_sof": flow_silent[1][0] = 1'b1;
      // Case a: camera B is unplugged, its clock stopped, through sheets 0 to
      // 2, and plugged in again 0.6 ms before sheet 3's trigger.
      "top_a_unplugged_camera": begin
        flow_sheets = 4;
        unplug_camera_b = 1'b1;
        for (int s = 0; s < 3; s++) flow_silent[1][s] = 1'b1;
      end
      // Case c: camera A's clock stops for 30 us in the middle of line 12 of
      // sheet 0's frame, and the rest of that frame is lost.
      "top_c_clock_loss_midline": cut_line = 12;
      // Case d: at half A's right edge a candidate with blanked points would
      // beat every eligible one in the first step of job 0, and job 1 has no
      // eligible candidate there (scenario edge). Both sheets bit-exact.
      "top_d_blanked_candidate": flow_scenario = "edge";
      // A CRC-bad copy of line 14 arrives between lines 14 and 15 of camera
      // A's sheet 0 (scenario bad_pairs). No G0 line is lost, but G1 line 7
      // and G2 line 3 are, and the jobs on them are DAMAGED as in the model.
      "top_bad_line_levels": flow_scenario = "bad_pairs";
      // Case S7: sheet 3's first record claims ring entry 0 while the 2 ms
      // repeat of sheet 0's end packet is pushed from that entry. Every copy
      // of an end packet must equal the first, and sheet 3 must be intact.
      "top_s7_claim_during_repeat": begin
        flow_sheets = 4;
        claim_repeat = 1'b1;
      end
      default: return 1'b0;
    endcase
    custom_body = 1'b1;
    return 1'b1;
  endfunction

  function automatic void review_error(input string message);
    errors++;
    $display("%t ERROR: %s", $realtime, message);
  endfunction

  // CLAIM DURING A REPEAT
  // Sheets 1 and 2 are acknowledged as their end packets arrive, so that
  // only entry 0 is due at a repeat tick. The host then holds its requests,
  // which keeps sheet 0 unacknowledged, until the repeat of entry 0 that the
  // claim is aimed at has been chosen. Sheet 3 has sheet 1's frames and job
  // table, so its first record reaches the packer about as long after its
  // trigger as sheet 1's did (within about 1 us). Its press is moved, in
  // steps of 80 ns from sheet 1's, to offer that record 2.5 us after the
  // repeat is chosen. A MEM_READ response of 256 words (8.8 us on the wire),
  // which goes ahead of result packets, is timed to start 4 us before the
  // choice, so the repeat waits for the transmitter and the offer falls
  // before its frame starts.
  localparam int DRAIN_SETTLE = 9;        // drain_t encoding of D_SETTLE to D_REPEAT
  localparam int DRAIN_REPEAT = 11;
  localparam int GRANT_RESPONSE = 0;      // grant_t encoding in eth_core
  localparam int GRANT_RESULT = 1;
  localparam int REPEAT_PERIOD = 250000;  // sys_clk cycles, as in the image

  bit      claim_repeat = 1'b0;
  realtime claim_offered [int];           // first offer of a sheet's first record, by the bridge's sheet count
  realtime repeat_began [$];              // entry 0's repeats, at their first settle cycle
  realtime repeat_predicted = 0;
  realtime response_began = 0;
  realtime overlap_at = 0;
  int      overlap_cycles = 0;            // from the repeat's first settle cycle to the offer

  always @(posedge dut.sys_clk)
    if (claim_repeat && !dut.rst_packer) begin
      int drain, sheet;
      drain = int'(dut.bridge.core.results.drain);
      sheet = int'(dut.bridge.core.results.sheet_count);
      if (drain == DRAIN_SETTLE && dut.bridge.core.results.repeat_entry == 2'd0) repeat_began.push_back($realtime);
      if (dut.bridge.core.tx_start && int'(dut.bridge.core.grant) == GRANT_RESPONSE) response_began = $realtime;
      if (dut.bridge.core.results.claim && !claim_offered.exists(sheet)) claim_offered[sheet] = $realtime;
      if (dut.bridge.core.results.claim && overlap_at == 0 && drain >= DRAIN_SETTLE && drain <= DRAIN_REPEAT
          && dut.bridge.core.results.claim_entry == dut.bridge.core.results.repeat_entry
          && !(dut.bridge.core.tx_busy && int'(dut.bridge.core.grant) == GRANT_RESULT)
          && repeat_began.size() != 0) begin
        overlap_at = $realtime;
        overlap_cycles = int'(($realtime - repeat_began[$]) / 8ns);
      end
    end

  initial begin
    realtime latency, decision, press_at, read_sent, read_latency;
    int      timer;
    wait (claim_repeat);
    host.log_results = 1'b1;
    while (!host.end_index.exists(1)) #(1us);
    host.ack_sheet(16'd1);
    while (!trigger_time.exists(2) || !claim_offered.exists(1)) #(100ns);
    latency = claim_offered[1] - trigger_time[1];

    // The repeat timer runs from the sys_clk release. Its last count is
    // followed by the tick, the due bit, the choice of the oldest entry and
    // the first settle cycle, one cycle each.
    @(posedge dut.sys_clk);
    timer = int'(dut.bridge.core.results.repeat_timer);
    decision = $realtime + (REPEAT_PERIOD - 1 - timer + 3) * 8ns;
    while (decision + 2.5us - latency < trigger_time[2] + period_ns * 1ns)
      decision = decision + REPEAT_PERIOD * 8ns;
    press_at = trigger_time[1] + 80ns * $floor((decision + 2.5us - latency - trigger_time[1]) / 80ns + 0.5);
    repeat_predicted = decision;
    period_ns = (press_at - trigger_time[2]) / 1ns;
    watchdog_at = watchdog_at + 3ms;
    $display("sheet 1's first record offered %.1f ns after its trigger; sheet 3 pressed %.1f us after sheet 2, aimed at the repeat expected at %t",
             latency, period_ns / 1000.0, decision);

    while (!host.end_index.exists(2)) #(1us);
    host.ack_sheet(16'd2);
    while (host.busy) #(100ns);
    host.busy = 1'b1;

    // One read measures the time from its request to its response.
    response_began = 0;
    read_sent = $realtime;
    host.mem_read_held(8'd1, 0, 16'd256);
    read_latency = response_began - read_sent;
    if (response_began == 0 || decision - 4us - read_latency < $realtime + 1us) begin
      review_error("no MEM_READ response, or no time left to aim one at the repeat");
    end else begin
      #(decision - 4us - read_latency - $realtime);
      response_began = 0;
      read_sent = $realtime;
      host.mem_read_held(8'd1, 0, 16'd256);
      while ((repeat_began.size() == 0 || repeat_began[$] < decision - 1us) && $realtime < decision + 100us)
        #(100ns);
      $display("MEM_READ response %.1f ns after its request; the aimed one started %.1f ns before the repeat was chosen",
               read_latency, repeat_began[$] - response_began);
    end
    host.busy = 1'b0;
  end

  // A repeat is compared with the first copy of its sheet's end packet,
  // except for the REPEAT flag and the epoch.
  function automatic void check_claim_repeat();
    int originals [int];
    int repeats [int];
    if (overlap_at == 0) begin
      review_error("sheet 3's first record was never offered between the choice of a repeat of entry 0 and its frame");
      if (claim_offered.exists(3) && claim_offered.exists(1) && repeat_began.size() != 0)
        $display("sheet 3's first record offered %.1f ns after its trigger (sheet 1's %.1f ns) and %.1f ns after the repeat began",
                 (claim_offered[3] - trigger_time[3]) / 1ns, (claim_offered[1] - trigger_time[1]) / 1ns,
                 (claim_offered[3] - repeat_began[$]) / 1ns);
    end
    else
      $display("sheet 3's first record offered %0d sys_clk cycles after a repeat of entry 0 began and before its frame (expected at %t, began at %t)",
               overlap_cycles, repeat_predicted, overlap_at - overlap_cycles * 8ns);
    foreach (host.result_copies[i]) begin
      top_tb_pkg::octets_t copy;
      int sheet;
      bit same;
      copy = host.result_copies[i];
      if (copy[6] != 8'h41) continue;
      sheet = int'({copy[4], copy[5]});
      if (!copy[7][0]) begin
        if (!originals.exists(sheet)) originals[sheet] = i;
        continue;
      end
      repeats[sheet] = repeats.exists(sheet) ? repeats[sheet] + 1 : 1;
      if (!originals.exists(sheet)) begin
        review_error($sformatf("a repeated end packet of sheet %0d came before its end packet", sheet));
        continue;
      end
      same = copy.size() == host.result_copies[originals[sheet]].size();
      for (int b = 0; b < copy.size() && same; b++)
        if (b != 11 && copy[b] != (host.result_copies[originals[sheet]][b] ^ (b == 7 ? 8'h01 : 8'h00))) same = 1'b0;
      if (!same) review_error($sformatf("repeat %0d of sheet %0d's end packet differs from its end packet", repeats[sheet],
                                        sheet));
    end
    if (!repeats.exists(0)) review_error("sheet 0's end packet was never repeated");
    foreach (repeats[s]) $display("sheet %0d: %0d repeats of the end packet, each compared with the first copy", s,
                                  repeats[s]);
    if (!originals.exists(3)) review_error("no end packet of sheet 3");
  endfunction

  function automatic void check_review_outcome();
    string missing;
    if (claim_repeat) check_claim_repeat();
    if (lose_last_line) begin
      missing = lines_missing(0, 1, frame_height);
      $display("lines of sheet 0's frame that never reached builder A:%s", missing);
      if (missing != $sformatf(" %0d", frame_height - 1))
        review_error("builder A did not get every line of sheet 0 but the last");
    end
    if (cut_line >= 0) begin
      $display("lines of sheet 0's frame that never reached builder A:%s", lines_missing(0, 1, frame_height));
      if (line_verdict[0].exists((1 << 16) | cut_line))
        review_error($sformatf("cut line %0d reached the builder", cut_line));
      for (int y = 0; y < cut_line; y++)
        if (!line_verdict[0].exists((1 << 16) | y) || line_verdict[0][(1 << 16) | y] != 0)
          review_error($sformatf("line %0d before the cut did not reach the builder good", y));
      flow_expect_value("camera A CLOCK_LOSSES", REG_CAM_A + CAM_CLOCK_LOSSES, 32'd1);
    end
    if (flow_silent[1].size() != 0)
      flow_expect_value("camera B CLOCK_LOSSES", REG_CAM_B + CAM_CLOCK_LOSSES, unplug_camera_b ? 32'd1 : 32'd0);
  endfunction

  // The custom flow of tests_resets.svh runs these tests.
  /* verilator lint_off UNUSEDSIGNAL */
  task automatic body_review(input string name);
  endtask
  /* verilator lint_on UNUSEDSIGNAL */
