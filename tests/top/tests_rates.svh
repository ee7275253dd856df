// Full-rate runs at the top level, included in tb_top.

  // REGISTERS
  localparam logic [15:0] REG_SHEET_ERRORS     = 16'h011C;
  localparam logic [15:0] REG_TRIGGER_OVERRUNS = 16'h0120;
  localparam logic [15:0] REG_SDRAM_A          = 16'h0300;
  localparam logic [15:0] REG_SDRAM_B          = 16'h0340;
  localparam logic [15:0] SDRAM_PORT_WORDS     = 16'h0004;
  localparam logic [15:0] SDRAM_WINDOW_WORDS   = 16'h0018;
  localparam logic [15:0] SDRAM_HOST_LATENCY   = 16'h002C;
  localparam logic [15:0] SDRAM_WINDOW_CYCLES  = 16'h0030;
  localparam logic [15:0] REG_JOBS_DONE        = 16'h0408;
  localparam logic [15:0] REG_JOBS_ABORTED     = 16'h040C;
  localparam logic [15:0] CAM_GOOD_LINES       = 16'h0008;
  localparam logic [15:0] CAM_LINES_DROPPED    = 16'h001C;

  localparam real SYS_NS         = 8.0;
  localparam int  SCRATCH_BASE   = 32'h3F0000;   // top of the point-list area, unused by the scenarios

  // The host gets at least one burst in sixteen. A host command can wait for
  // the burst in progress and 15 more, each at most a G0 line (400 words)
  // with 16 cycles for its row change and turnaround, plus the refreshes due
  // meanwhile, so its first word moves within 7,000 sys_clk cycles (56 us).
  localparam int  HOST_LATENCY_BOUND = 7000;

  string port_names [5] = '{"own", "mirror", "engine", "ring", "host"};

  // SETTINGS
  bit rate_run = 1'b0;
  bit latency_run = 1'b0;

  function automatic bit choose_rates(input string name);
    case (name)
      // The same run on two short sheets, with deadlines derived from the
      // scenario, keeps the checks of the full-length runs in CI.
      "top_rate_short": begin
        sheet_total = 2;
        custom_body = 1'b1;
        rate_run = 1'b1;
        return 1'b1;
      end
      "top_rate_even": begin
        scenario = "rate_even";
        sheet_total = 3;
      end
      "top_rate_one_sided": begin
        scenario = "rate_one_sided";
        sheet_total = 3;
      end
      // Host traffic in sheet 0's window while sheet 1's frame is written.
      "top_r2_host_latency": begin
        scenario = "rate_even";
        sheet_total = 2;
        latency_run = 1'b1;
      end
      default: return 1'b0;
    endcase
    default_deadlines = 1'b1;
    custom_body = 1'b1;
    rate_run = 1'b1;
    return 1'b1;
  endfunction

  // FIGURES OF EACH SHEET
  // Keyed by sheet, and by 10 sheet + 5 channel + port for the port counts.
  logic [31:0] rate_window_words [int];
  logic [31:0] rate_window_cycles [int];
  logic [31:0] rate_host_latency [int];
  int          rate_host_reads [int];
  int          rate_ring_reads [int];

  function automatic logic [15:0] channel_base(input int channel);
    return channel == 0 ? REG_SDRAM_A : REG_SDRAM_B;
  endfunction

  // Once the end packet of a sheet is on the wire, its window has closed
  // and the next one has not, so the WINDOW registers hold this sheet.
  task automatic rate_watch_sheet(input int sheet);
    realtime give_up;
    logic [31:0] value;
    wait (last_line.exists(sheet));
    give_up = last_line[sheet] + gate_ns * 1ns + 1ms;
    while (!host.end_packet_at.exists(sheet) && $realtime < give_up) #(1us);
    if (!host.end_packet_at.exists(sheet)) begin
      error($sformatf("sheet %0d: no end packet by %.1f us", sheet, give_up / 1us));
      return;
    end
    #(5us);
    for (int c = 0; c < 2; c++) begin
      for (int p = 0; p < 5; p++) begin
        read_register(channel_base(c) + SDRAM_WINDOW_WORDS + 16'(4 * p), value);
        rate_window_words[10 * sheet + 5 * c + p] = value;
      end
      read_register(channel_base(c) + SDRAM_WINDOW_CYCLES, value);
      rate_window_cycles[2 * sheet + c] = value;
      read_register(channel_base(c) + SDRAM_HOST_LATENCY, value);
      rate_host_latency[2 * sheet + c] = value;
    end
    give_up = $realtime + 30ms;
    while (rate_held_sheet.exists(sheet) && !rate_claim_taken.exists(sheet + 1) && $realtime < give_up) #(1us);
    host.ack_sheet(16'(sheet));
  endtask

  // RESULT PACKETS READ AGAIN
  // A resent packet must hold the records of its first copy.
  task automatic resend_and_compare(input int sheet, input int index);
    top_tb_pkg::octets_t request, response, packet;
    top_tb_pkg::record_t words;
    bit ok;
    int count;
    host.acquire();
    request = host.request_header(8'h06, 8'h00, 16'd0, {16'(sheet), 16'(index)});
    host.transact(request, response, ok);
    host.last_failed = !(ok && host.response_ok(response));
    host.busy = 1'b0;
    if (host.last_failed) begin
      error($sformatf("resend of sheet %0d packet %0d failed", sheet, index));
      return;
    end
    for (int i = 16; i < response.size(); i++) packet.push_back(response[i]);
    count = packet.size() >= 16 ? int'(host.get16(packet, 8)) : 0;
    if (!host.is_result(packet) || int'(host.get16(packet, 4)) != sheet || int'(host.get16(packet, 12)) != index
        || packet.size() != 16 + 32 * count) begin
      error($sformatf("resend of sheet %0d packet %0d returned no such packet", sheet, index));
      return;
    end
    for (int r = 0; r < count; r++) begin
      longint k;
      for (int w = 0; w < 8; w++) words[w] = host.get32(packet, 16 + 32 * r + 4 * w);
      if (words[0][31:30] == 2'd2) continue;
      k = scoreboard.key(sheet, int'(words[0][15:0]));
      if (!scoreboard.received.exists(k))
        error($sformatf("resent packet %0d of sheet %0d holds job %0d, never pushed", index, sheet, words[0][15:0]));
      else if (scoreboard.received[k] != words)
        error($sformatf("resent packet %0d of sheet %0d: job %0d differs from its first copy", index, sheet,
                        words[0][15:0]));
    end
    rate_ring_reads[sheet + 1]++;
  endtask

  // HOST TRAFFIC OF THE RATE RUNS
  // In every compute window the host reads memory from both channels and
  // asks the ring again for packets of the sheet before, 160 times a window
  // at most.
  task automatic rate_host_traffic();
    logic [31:0] back [$];
    for (int s = 0; s < sheets; s++) begin
      int count = 0;
      realtime stop;
      wait (last_line.exists(s));
      rate_host_reads[s] = 0;
      rate_ring_reads[s] = 0;
      stop = last_line[s] + 10ms;
      #(compute_ns / 80.0 * 1ns);
      while ($realtime < stop && !host.end_packet_at.exists(s)) begin
        int first = image_start[count % image_start.size()];
        host.mem_read(8'(count % 2), first, 64, back);
        if (back.size() != 64) error($sformatf("sheet %0d: host read of %06h returned %0d words", s, first, back.size()));
        foreach (back[w])
          if (back[w] !== image_word(first + w)) begin
            error($sformatf("channel %0d read %06h in the window of sheet %0d: expected %08h, got %08h", count % 2,
                            first + w, s, image_word(first + w), back[w]));
            break;
          end
        rate_host_reads[s]++;
        if (s > 0 && host.end_index.exists(s - 1)) resend_and_compare(s - 1, count % (host.end_index[s - 1] + 1));
        count++;
        #(compute_ns / 160.0 * 1ns);
      end
    end
  endtask

  // HOST TRAFFIC OF R2
  // Writes, read-backs and image reads on both channels, back to back, from
  // 100 us to 8 ms into sheet 0's window, so they overlap the start of
  // sheet 1's frame at 3.8 ms. The host port's word counts must equal the
  // words the host moved, and its worst latency must stay in the bound.
  int          r2_words [2];
  logic [31:0] r2_port_before [2], r2_port_after [2];
  realtime     r2_worst_request = 0;
  realtime     r2_traffic_start, r2_traffic_end;

  task automatic r2_host_traffic();
    logic [31:0] words [$];
    logic [31:0] back [$];
    realtime stop, started;
    int round = 0;
    foreach (image[a])
      if (a >= SCRATCH_BASE && a < SCRATCH_BASE + 32'h10000) begin
        error($sformatf("scratch word %06h is used by the scenario", a));
        return;
      end
    wait (last_line.exists(0));
    #(50us);
    for (int c = 0; c < 2; c++) read_register(channel_base(c) + SDRAM_PORT_WORDS + 16'(4 * 4), r2_port_before[c]);
    r2_words = '{0, 0};
    stop = last_line[0] + 8ms;
    #(50us);
    r2_traffic_start = $realtime;
    while ($realtime < stop) begin
      int channel = round % 2;
      int address = SCRATCH_BASE + 512 * (round % 128);
      int first = image_start[round % image_start.size()];
      words.delete();
      for (int i = 0; i < 128; i++) words.push_back(32'(round * 32'h9E3779B1 + i * 32'h01000193));

      started = $realtime;
      host.mem_write(channel == 0 ? 2'b01 : 2'b10, address, words);
      if (host.last_failed) error($sformatf("host write to channel %0d at %06h failed", channel, address));
      if ($realtime - started > r2_worst_request) r2_worst_request = $realtime - started;

      started = $realtime;
      host.mem_read(8'(channel), address, 128, back);
      if ($realtime - started > r2_worst_request) r2_worst_request = $realtime - started;
      if (back != words) error($sformatf("channel %0d read-back of %06h differs from the words written", channel, address));

      started = $realtime;
      host.mem_read(8'(channel), first, 128, back);
      if ($realtime - started > r2_worst_request) r2_worst_request = $realtime - started;
      foreach (back[w])
        if (back[w] !== image_word(first + w)) begin
          error($sformatf("channel %0d read %06h during the window: expected %08h, got %08h", channel, first + w,
                          image_word(first + w), back[w]));
          break;
        end
      r2_words[channel] += 3 * 128;
      round++;
    end
    r2_traffic_end = $realtime;
    for (int c = 0; c < 2; c++) read_register(channel_base(c) + SDRAM_PORT_WORDS + 16'(4 * 4), r2_port_after[c]);
    $display("r2: %0d rounds of write, read-back and image read from %.1f to %.1f us after the last line, worst request %.1f us",
             round, (r2_traffic_start - last_line[0]) / 1us, (r2_traffic_end - last_line[0]) / 1us,
             r2_worst_request / 1us);
  endtask

  task automatic r2_check();
    for (int c = 0; c < 2; c++) begin
      logic [31:0] moved, window, latency;
      moved = r2_port_after[c] - r2_port_before[c];
      window = rate_window_words.exists(5 * c + 4) ? rate_window_words[5 * c + 4] : 32'hFFFFFFFF;
      latency = rate_host_latency.exists(c) ? rate_host_latency[c] : 32'hFFFFFFFF;
      $display("r2 channel %s: host moved %0d words, PORT_WORDS 4 rose by %0d, WINDOW_WORDS 4 of sheet 0 is %0d, HOST_LATENCY window %0d cycles (%.2f us), since reset %0d, bound %0d",
               c == 0 ? "A" : "B", r2_words[c], moved, window, latency[15:0], latency[15:0] * SYS_NS / 1000.0,
               latency[31:16], HOST_LATENCY_BOUND);
      if (moved != 32'(r2_words[c]))
        error($sformatf("channel %0d: PORT_WORDS of the host port rose by %0d for %0d words moved", c, moved, r2_words[c]));
      if (window != 32'(r2_words[c]))
        error($sformatf("channel %0d: WINDOW_WORDS of the host port reads %0d for %0d words moved in the window", c,
                        window, r2_words[c]));
      if (latency[15:0] == 16'd0 || int'(latency[15:0]) > HOST_LATENCY_BOUND)
        error($sformatf("channel %0d: worst host latency in the window %0d cycles, bound %0d", c, latency[15:0],
                        HOST_LATENCY_BOUND));
    end
    if (rate_window_cycles.exists(0) && last_line[0] + rate_window_cycles[0] * SYS_NS * 1ns < r2_traffic_end)
      error("the host traffic outlasted sheet 0's compute window, so the window counts do not hold all of it");
  endtask

  // EVALUATIONS
  // A search evaluates every step up to its last one done, and the step in
  // which no candidate won. A region reports its own count.
  function automatic longint sheet_evaluations(input int sheet);
    longint total = 0;
    foreach (scoreboard.received[k]) begin
      logic [1:0]  kind;
      logic [3:0]  status, last_step;
      logic [15:0] job;
      int steps, fine_steps, descriptor;
      if (int'(k >> 16) != sheet) continue;
      kind = scoreboard.received[k][0][31:30];
      status = scoreboard.received[k][0][19:16];
      job = scoreboard.received[k][0][15:0];
      last_step = scoreboard.received[k][7][3:0];
      if (kind == 2'd1) begin
        total += longint'(scoreboard.received[k][1][23:0]);
        continue;
      end
      descriptor = int'(image_word(32'h400000 + 9 + 8 * int'(job))[22:0]);
      steps = int'(last_step) + (status == 4'd1 ? 1 : 0);
      if (steps > 6) steps = 6;
      fine_steps = steps - 2;
      if (steps >= 1) total += 81 * longint'(image_word(descriptor + 6)[31:23]);
      if (steps >= 2) total += 25 * longint'(image_word(descriptor + 3)[31:23]);
      if (steps >= 3) total += 9 * longint'(fine_steps) * longint'(image_word(descriptor)[31:23]);
    end
    return total;
  endfunction

  function automatic bit sheet_matched(input int sheet);
    foreach (scoreboard.expected[k])
      if (int'(k >> 16) == sheet && (!scoreboard.received.exists(k) || scoreboard.received[k] != scoreboard.expected[k]))
        return 1'b0;
    return scoreboard.received_end.exists(sheet);
  endfunction

  // REPORT
  task automatic rate_report();
    logic [31:0] value;
    for (int s = 0; s < sheets; s++) begin
      real record_ms, end_ms;
      record_ms = scoreboard.last_job_time.exists(s) ? (scoreboard.last_job_time[s] - last_line[s]) / 1ms : -1.0;
      end_ms = host.end_packet_at.exists(s) ? (host.end_packet_at[s] - last_line[s]) / 1ms : -1.0;
      $display("rate sheet %0d: last line to last job record %.3f ms (%.3f ms), to end packet %.3f ms (%.3f ms), evaluations %0d, records match the model: %s, host reads %0d, ring reads %0d",
               s, record_ms, compute_ns / 1.0e6, end_ms, gate_ns / 1.0e6, sheet_evaluations(s),
               sheet_matched(s) ? "yes" : "no",
               rate_host_reads.exists(s) ? rate_host_reads[s] : 0, rate_ring_reads.exists(s) ? rate_ring_reads[s] : 0);
      if (record_ms < 0.0 || record_ms > gate_ns / 1.0e6)
        error($sformatf("sheet %0d: last job record not on the wire by the gate deadline", s));
      for (int c = 0; c < 2; c++) begin
        string line;
        longint total = 0;
        if (!rate_window_cycles.exists(2 * s + c)) continue;
        line = $sformatf("rate sheet %0d channel %s: window %.3f ms, words", s, c == 0 ? "A" : "B",
                         rate_window_cycles[2 * s + c] * SYS_NS / 1.0e6);
        for (int p = 0; p < 5; p++) begin
          line = {line, $sformatf(" %s %0d", port_names[p], rate_window_words[10 * s + 5 * c + p])};
          total += longint'(rate_window_words[10 * s + 5 * c + p]);
        end
        $display("%s, %.3f Mbyte in all, engine reads %.3f Mbyte, bus %.1f%% of the window, host latency %0d cycles",
                 line, total * 4.0 / 1.0e6, rate_window_words[10 * s + 5 * c + 2] * 4.0 / 1.0e6,
                 100.0 * total / (rate_window_cycles[2 * s + c] == 0 ? 1.0 : real'(rate_window_cycles[2 * s + c])),
                 rate_host_latency[2 * s + c][15:0]);
        if (rate_window_cycles[2 * s + c] == 0 || rate_window_cycles[2 * s + c] * SYS_NS > compute_ns)
          error($sformatf("sheet %0d channel %0d: compute window of %0d cycles, empty or longer than the compute deadline", s,
                          c, rate_window_cycles[2 * s + c]));
      end
    end

    // board counts
    read_register(REG_SHEET_ERRORS, value);
    $display("rate: SHEET_ERRORS %08h", value);
    if (value != 0) error($sformatf("SHEET_ERRORS reads %08h", value));
    read_register(REG_TRIGGER_OVERRUNS, value);
    if (value[15:0] != 0) error($sformatf("TRIGGER_OVERRUNS reads %0d", value[15:0]));
    read_register(REG_JOBS_ABORTED, value);
    if (value != 0) error($sformatf("JOBS_ABORTED reads %0d", value));
    read_register(REG_JOBS_DONE, value);
    $display("rate: JOBS_DONE %0d", value);
    if (value != 32'(sheets * job_count)) error($sformatf("JOBS_DONE reads %0d, expected %0d", value, sheets * job_count));
    for (int c = 0; c < 2; c++) begin
      read_register(channel_base(c), value);
      if (value[2]) error($sformatf("channel %0d reports a pyramid write overflow", c));
      read_register((c == 0 ? REG_CAM_A : REG_CAM_B) + CAM_GOOD_LINES, value);
      if (value != 32'(sheets * frame_height))
        error($sformatf("camera %0d GOOD_LINES reads %0d, expected %0d", c, value, sheets * frame_height));
      read_register((c == 0 ? REG_CAM_A : REG_CAM_B) + CAM_LINES_DROPPED, value);
      if (value != 0) error($sformatf("camera %0d LINES_DROPPED reads %0d", c, value));
    end
  endtask

  // CLAIM BEHIND A REPEAT
  // The host holds back the acknowledgement of sheet k - 1, so its end
  // packet is repeated every 2 ms, and the press of sheet k is moved so that
  // sheet k's first record claims its ring entry while such a repeat waits
  // for the transmitter. The move is aimed from the delay between sheet
  // k - 1's press and its first record, in steps of 80 ns. It is earlier
  // than the period wherever the half deadline allows (at most one repeat
  // period, 2 ms), so at full size no period is lengthened. A replayed
  // MEM_READ response of 256 words (8.8 us on the wire, no SDRAM access, so
  // its delay is known) starts 1 us before the repeat is chosen and holds
  // the repeat back, which widens the aim. Sheet k + 1 is aimed in the same
  // way while no claim has yet waited behind a repeat frame.
  localparam int  RATE_REPEAT_CYCLES = 250000;   // sys_clk cycles between repeat ticks, as in the image
  localparam int  RATE_DRAIN_SETTLE  = 9;        // drain_t encoding of D_SETTLE in eth_results
  localparam int  RATE_GRANT_RESPONSE = 0;       // grant_t encoding in eth_core
  localparam real RATE_REPLAY_LEAD_NS = 1000.0;  // replayed response start before the repeat choice
  localparam int  RATE_RESPONSE_BYTES = 8 + 42 + 16 + 1024 + 4 + 12;

  bit      rate_claim_met = 1'b0;               // a claim waited while a repeat frame left
  // Sheets whose acknowledgement waits for the next sheet's claim. One entry
  // per sheet: at full size sheet k + 1 is pressed before sheet k's end
  // packet, so a single held sheet number would be overwritten before sheet
  // k's acknowledgement reads it, and sheet k + 1's aim would find no repeat.
  bit      rate_held_sheet [int];
  realtime rate_claim_at [int];                 // first offer of a sheet's first record, by the bridge's count
  realtime rate_claim_taken [int];
  int      rate_claim_wait [int];               // cycles a claim was held while a repeat was busy
  bit      rate_claim_behind [int];             // a repeat frame left while the claim was held
  realtime rate_choice_at [$];                  // repeats chosen, first settle cycle
  realtime rate_aimed_choice [int];
  realtime rate_response_at = 0;
  int      rate_aimed [$];

`ifndef NETLIST
  int rate_drain_last = 0;

  always @(posedge dut.sys_clk)
    if (rate_run && !dut.rst_packer) begin
      int count, drain;
      bit held;
      count = int'(dut.bridge.core.results.sheet_count);
      drain = int'(dut.bridge.core.results.drain);
      if (drain == RATE_DRAIN_SETTLE && rate_drain_last != RATE_DRAIN_SETTLE) rate_choice_at.push_back($realtime);
      rate_drain_last = drain;
      if (dut.bridge.core.tx_start && int'(dut.bridge.core.grant) == RATE_GRANT_RESPONSE) rate_response_at = $realtime;
      if (dut.bridge.core.results.claim) begin
        if (!rate_claim_at.exists(count)) rate_claim_at[count] = $realtime;
        held = !dut.bridge.core.results.res_ready && dut.bridge.core.results.repeat_busy;
        if (held) rate_claim_wait[count] = rate_claim_wait.exists(count) ? rate_claim_wait[count] + 1 : 1;
        if (held && dut.bridge.core.results.packet_sent && dut.bridge.core.results.sending_repeat) begin
          rate_claim_behind[count] = 1'b1;
          rate_claim_met = 1'b1;
        end
        if (dut.bridge.core.results.take && !rate_claim_taken.exists(count)) rate_claim_taken[count] = $realtime;
      end
    end

  // A MEM_READ is executed once, then its datagram is sent again twice. The
  // first replay measures the delay to its response, and the second is
  // timed by it. The stale responses are discarded by the next request.
  task automatic rate_replay_before(input realtime choice);
    top_tb_pkg::octets_t request, response;
    bit ok;
    realtime sent, delay;
    if ($realtime < choice - 300us) #(choice - 300us - $realtime);
    host.acquire();
    request = host.request_header(8'h05, 8'h02, 16'd256, 32'd0);
    host.transact(request, response, ok);
    if (!ok || !host.response_ok(response)) begin
      error("the MEM_READ ahead of the aimed repeat failed");
      host.busy = 1'b0;
      return;
    end
    rate_response_at = 0;
    sent = $realtime;
    host.phy.send_frame(host.phy.udp_frame(request, 1'b1));
    while (rate_response_at == 0 && $realtime < sent + 100us) #(8ns);
    delay = rate_response_at - sent;
    if (rate_response_at == 0 || choice - RATE_REPLAY_LEAD_NS * 1ns - delay < $realtime + 12us) begin
      error("no replayed response, or no time left to place one ahead of the aimed repeat");
      host.busy = 1'b0;
      return;
    end
    #(choice - RATE_REPLAY_LEAD_NS * 1ns - delay - $realtime);
    host.phy.send_frame(host.phy.udp_frame(request, 1'b1));
    #(40us);
    $display("replayed response %.1f ns after its datagram, the aimed one started %.1f ns before the expected choice",
             delay, choice - rate_response_at);
    host.busy = 1'b0;
  endtask

  // Returns the press time of sheet k, nominal if no aim is possible.
  task automatic rate_aim_press(input int k, input realtime nominal, output realtime press_at);
    realtime latency, earliest, first_choice, window, aim, candidate;
    int timer, records;
    press_at = nominal;
    while (!rate_claim_at.exists(k - 1) && $realtime < nominal + RATE_REPEAT_CYCLES * 8ns) #(100ns);
    if (!rate_claim_at.exists(k - 1)) begin
      $display("claim aim: sheet %0d's first record not offered by %t, sheet %0d pressed as planned", k - 1,
               $realtime, k);
      return;
    end
    latency = rate_claim_at[k - 1] - trigger_time[k - 1];
    records = job_count % 32 + 1;
    window = RATE_RESPONSE_BYTES * 8ns - RATE_REPLAY_LEAD_NS * 1ns + (8 + 42 + 16 + 32 * records + 4) * 8ns;
    aim = window / 2;

    @(posedge dut.sys_clk);
    timer = int'(dut.bridge.core.results.repeat_timer);
    first_choice = $realtime + (RATE_REPEAT_CYCLES - 1 - timer + 3) * 8ns;
    earliest = trigger_time[k - 1] + (half_ns + 20000.0) * 1ns;
    if (earliest < $realtime + 400us) earliest = $realtime + 400us;

    // latest choice whose press is not after the nominal one, else the first after it
    candidate = first_choice;
    while (candidate + aim - latency < earliest) candidate = candidate + RATE_REPEAT_CYCLES * 8ns;
    if (candidate + aim - latency <= nominal) begin
      while (candidate + RATE_REPEAT_CYCLES * 8ns + aim - latency <= nominal)
        candidate = candidate + RATE_REPEAT_CYCLES * 8ns;
    end
    press_at = trigger_time[k - 1] + 80ns * $floor((candidate + aim - latency - trigger_time[k - 1]) / 80ns + 0.5);
    rate_aimed_choice[k] = candidate;
    rate_aimed.push_back(k);
    $display("claim aim: sheet %0d's first record came %.1f ns after its press; sheet %0d pressed %.3f us after sheet %0d (period %.3f us) for a repeat choice at %t, aim %.1f ns after it",
             k - 1, latency, k, (press_at - trigger_time[k - 1]) / 1us, k - 1, period_ns / 1000.0, candidate, aim);
    fork
      rate_replay_before(candidate);
    join_none
  endtask
`else
  task automatic rate_aim_press(input int k, input realtime nominal, output realtime press_at);
    press_at = nominal;
  endtask
`endif

  task automatic rate_claim_report();
    foreach (rate_aimed[i]) begin
      int k = rate_aimed[i];
      realtime chosen = 0;
      foreach (rate_choice_at[c]) if (rate_choice_at[c] <= (rate_claim_at.exists(k) ? rate_claim_at[k] : 0)) chosen = rate_choice_at[c];
      $display("claim of sheet %0d: first offered %.1f ns after the last repeat choice before it (aimed at %t), held %0d cycles while a repeat was busy, a repeat frame left meanwhile: %s",
               k, rate_claim_at.exists(k) ? (rate_claim_at[k] - chosen) / 1ns : -1.0, rate_aimed_choice[k],
               rate_claim_wait.exists(k) ? rate_claim_wait[k] : 0, rate_claim_behind.exists(k) ? "yes" : "no");
    end
    if (!rate_claim_met) error("no new sheet's first record waited while a repeat frame of the sheet before left");
  endtask

  // RUN
  // Presses 20 ms apart, each sheet's results watched and acknowledged as
  // they end, with host traffic in every window.
  task automatic rate_presses();
    wait_cameras_trained();
    for (int s = 0; s < sheets; s++) begin
      realtime next;
      if (s + 1 < sheets && !rate_claim_met) rate_held_sheet[s] = 1'b1;
      run_sheet(s);
      next = trigger_time[s] + period_ns * 1ns;
      if (s + 1 < sheets && !rate_claim_met) rate_aim_press(s + 1, next, next);
      if (s + 1 < sheets && $realtime < next) #(next - $realtime);
    end
  endtask

  task automatic body_rates(input string name);
    if (!rate_run) return;
    $display("%s: %0d sheets of scenario %s, one every %.1f ms", name, sheet_total, scenario, period_ns / 1.0e6);
    prepare(scenario);
    expect_sheets(sheet_total);
    watchdog_at = watchdog_at + 8ms;
    fork
      rate_presses();
      for (int s = 0; s < sheets; s++) rate_watch_sheet(s);
      if (latency_run) r2_host_traffic();
      else             rate_host_traffic();
    join
    rate_report();
    rate_claim_report();
    if (latency_run) r2_check();
  endtask
