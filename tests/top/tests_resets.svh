// Resets of one domain at the top level, included in tb_top.

  // RESET DOMAINS
  localparam int DOMAIN_CAMERA_A = 0;
  localparam int DOMAIN_CAMERA_B = 1;
  localparam int DOMAIN_SYS      = 2;
  localparam int DOMAIN_ENGINE   = 3;
  localparam int DOMAIN_GLOBAL   = 4;
  localparam int DOMAINS         = 5;

  string   domain_name [DOMAINS] = '{"camera A", "camera B", "sys_clk", "engine_clk", "global"};
  realtime domain_asserted [DOMAINS];
  realtime domain_released [DOMAINS];
  int      domain_resets [DOMAINS];
  int      domain_releases [DOMAINS];
  int      camera_bytes_left [2];           // bytes of the camera's queue when its reset began
  int      camera_bytes_at_sys_reset = 0;   // both cameras, at the last sys_clk reset
  bit      probes_on = 1'b0;

  function automatic bit domain_in_reset(input int domain);
    case (domain)
      DOMAIN_CAMERA_A: return dut.cam_resetting[0];
      DOMAIN_CAMERA_B: return dut.cam_resetting[1];
      DOMAIN_SYS:      return dut.rst_sys;
      DOMAIN_ENGINE:   return dut.rst_engine;
      default:         return !dut.locked;
    endcase
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic void domain_edge(input int domain, input bit asserted);
    if (asserted) begin
      domain_asserted[domain] = $realtime;
      domain_resets[domain]++;
    end else begin
      domain_released[domain] = $realtime;
      domain_releases[domain]++;
    end
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  always @(posedge dut.cam_resetting[0]) begin
    domain_edge(DOMAIN_CAMERA_A, 1'b1);
    camera_bytes_left[0] = cam_a.bytes.size();
  end
  always @(posedge dut.cam_resetting[1]) begin
    domain_edge(DOMAIN_CAMERA_B, 1'b1);
    camera_bytes_left[1] = cam_b.bytes.size();
  end
  always @(posedge dut.rst_sys) camera_bytes_at_sys_reset = cam_a.bytes.size() + cam_b.bytes.size();
  always @(negedge dut.cam_resetting[0]) domain_edge(DOMAIN_CAMERA_A, 1'b0);
  always @(negedge dut.cam_resetting[1]) domain_edge(DOMAIN_CAMERA_B, 1'b0);
  always @(posedge dut.rst_sys)          domain_edge(DOMAIN_SYS, 1'b1);
  always @(negedge dut.rst_sys)          domain_edge(DOMAIN_SYS, 1'b0);
  always @(posedge dut.rst_engine)       domain_edge(DOMAIN_ENGINE, 1'b1);
  always @(negedge dut.rst_engine)       domain_edge(DOMAIN_ENGINE, 1'b0);
  always @(negedge dut.locked)           domain_edge(DOMAIN_GLOBAL, 1'b1);
  always @(posedge dut.locked)           domain_edge(DOMAIN_GLOBAL, 1'b0);

  // LINES TAKEN BY THE BUILDERS
  // Header words at each pixel FIFO read port, keyed {frame, line}.
  int line_verdict [2][int];

  always @(posedge dut.sys_clk)
    for (int h = 0; h < 2; h++)
      if (dut.fifo_valid[h] && dut.fifo_ready[h] && dut.fifo_data[h][35:34] == 2'b01)
        line_verdict[h][int'({dut.fifo_data[h][15:0], dut.fifo_data[h][31:16]})] = int'(dut.fifo_data[h][33:32]);

  function automatic string lines_missing(input bit half, input int frame, input int height);
    string text = "";
    for (int y = 0; y < height; y++)
      if (!line_verdict[half].exists((frame << 16) | y)) text = {text, $sformatf(" %0d", y)};
    return text;
  endfunction

  // PORT PROBES
  // Every handshake at a domain boundary is sampled on its own clock. A port
  // is in reset while the logic on its own side is, or the far side has been
  // for five edges of this clock. The far side's reset reaches a FIFO side
  // through the far side's ask flop, the two-flop flag and this side's hold
  // flop (async_fifo, READ SIDE FLUSH), at most one far clock period and
  // three edges of this clock, and every clock pair here is within 1.25 of
  // each other's period. A transfer in those edges is counted apart as
  // accepted into a flush and lost, and listed in the test's log; a record
  // that the packer took part of then is dropped at the flush.
  // The in-reset rule is checked from time zero in every test, power-up
  // included. +plant_port=N makes port N show a transfer on every edge in
  // reset, to see its check fail.
  localparam int PORTS = 51;
  localparam int RULE_TRANSFER = 0;      // no transfer in reset
  localparam int RULE_READY    = 1;      // ready low in reset
  localparam int RULE_VALID    = 2;      // valid low in reset (reads as empty or idle)

  string   port_name [PORTS];
  int      port_rule [PORTS];
  bit [4:0] port_far_delay [PORTS];
  bit      port_held [PORTS];
  int      port_violations [PORTS];
  int      port_flush_transfers [PORTS];
  int      port_releases [PORTS];
  bit      port_waiting [PORTS];
  int      port_wait_cycles [PORTS];
  int      port_first_ready [PORTS];     // edges from the last release to the first ready
  bit      port_first_taken [PORTS];     // a transfer in that edge
  int      port_after [PORTS];           // transfers since the last release
  int      port_first_word [PORTS];      // data word of the first transfer after the release, if sampled
  bit      port_first_word_seen [PORTS];
  int      port_first_cycle [PORTS];     // releases with a transfer taken in the first ready edge
  bit      port_first_required [PORTS];  // the test fails if such a release never came
  longint  port_edges [PORTS];           // edges sampled over the whole run
  longint  port_reset_edges [PORTS];     // of which in reset, where the rule was checked
  bit      port_quiet [PORTS];           // out of reset, nothing held, awaited or released
  int      plant_port = -1;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic void port_check(input int index, input bit near_reset, input bit far_reset, input bit valid,
                                     input bit ready, input logic [3:0] tag);
    bit far_seen, in_reset, transfer;
    far_seen = far_reset && port_far_delay[index] == 5'b11111;
    port_far_delay[index] = {port_far_delay[index][3:0], far_reset};
    in_reset = near_reset || far_seen;
    port_edges[index]++;
    // A flop set asynchronously by a reset that is high from time zero sees
    // no reset edge in this two-state simulation and takes its value only
    // at its first clock edge, so each port's first edge is not checked.
    if (port_edges[index] == 1) return;
    if (in_reset && index == plant_port) begin
      valid = 1'b1;
      ready = 1'b1;
    end
    transfer = valid && ready;
    if (in_reset) begin
      bit broken;
      port_reset_edges[index]++;
      case (port_rule[index])
        RULE_READY: broken = ready;
        RULE_VALID: broken = valid;
        default:    broken = transfer;
      endcase
      if (broken) begin
        port_violations[index]++;
        errors++;
        if (port_violations[index] <= 3)
          $display("%t ERROR: %s: %s in reset", $realtime, port_name[index],
                   port_rule[index] == RULE_READY ? "ready high" :
                   port_rule[index] == RULE_VALID ? "valid high" : "transfer accepted");
      end
      port_held[index] = 1'b1;
      port_waiting[index] = 1'b0;
      return;
    end
    if (!probes_on) begin
      port_held[index] = 1'b0;
      return;
    end
    if (far_reset && transfer) begin
      port_flush_transfers[index]++;
      if (port_flush_transfers[index] <= 3)
        $display("%t %s: transfer accepted while the far side's reset was still crossing", $realtime,
                 port_name[index]);
    end
    if (port_held[index]) begin
      port_held[index] = 1'b0;
      port_releases[index]++;
      port_waiting[index] = 1'b1;
      port_wait_cycles[index] = 0;
      port_after[index] = 0;
      port_first_taken[index] = 1'b0;
      port_first_word_seen[index] = 1'b0;
    end
    if (port_waiting[index]) begin
      if (ready) begin
        port_first_ready[index] = port_wait_cycles[index];
        port_first_taken[index] = transfer;
        port_waiting[index] = 1'b0;
        if (transfer) port_first_cycle[index]++;
      end else
        port_wait_cycles[index]++;
    end
    if (transfer && port_releases[index] != 0) begin
      if (port_after[index] == 0) begin
        port_first_word[index] = int'(tag);
        port_first_word_seen[index] = 1'b1;
      end
      port_after[index]++;
    end
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // QUIET EDGES
  // Almost every edge of a long run finds its port out of reset with
  // nothing held, awaited or released since the preparation, and then
  // port_check would only count it. Such an edge is counted here without the
  // rules, and any reset on either side takes the port back to port_check.
  function automatic void port_sample(input int index, input bit near_reset, input bit far_reset, input bit valid,
                                      input bit ready, input logic [3:0] tag);
    if (port_quiet[index] && !near_reset && !far_reset) begin
      port_edges[index]++;
      return;
    end
    port_check(index, near_reset, far_reset, valid, ready, tag);
    port_quiet[index] = port_far_delay[index] == '0 && !port_held[index] && !port_waiting[index]
                        && port_releases[index] == 0;
  endfunction

  localparam logic [1:0] PIXEL_FLUSHED = 2'd2;

  // camera word clock and pixel FIFO
  always @(posedge dut.word_clk[0])
    port_sample(0, dut.g_half[0].link.link_rst, 1'b0, dut.g_half[0].link.fifo_wr_en, 1'b1, '0);
  always @(posedge dut.word_clk[1])
    port_sample(1, dut.g_half[1].link.link_rst, 1'b0, dut.g_half[1].link.fifo_wr_en, 1'b1, '0);
  always @(posedge dut.sys_clk) begin
    port_sample(2, dut.g_half[0].link.fifo.read_state == PIXEL_FLUSHED || dut.rst_builder[0], 1'b0,
                dut.fifo_valid[0], dut.fifo_ready[0], dut.fifo_data[0][35:32]);
    port_sample(3, dut.g_half[1].link.fifo.read_state == PIXEL_FLUSHED || dut.rst_builder[1], 1'b0,
                dut.fifo_valid[1], dut.fifo_ready[1], dut.fifo_data[1][35:32]);
  end

  // SDRAM ports: five command and write-data streams and the read data of each channel
  for (genvar c = 0; c < 2; c++) begin : g_sdram_probe
    for (genvar p = 0; p < 5; p++) begin : g_port
      always @(posedge dut.sys_clk) begin
        port_sample(4 + 5 * c + p, dut.rst_channel[c], 1'b0, dut.mem_cmd_valid[c][p],
                    dut.mem_cmd_ready[c][p], '0);
        port_sample(14 + 5 * c + p, dut.rst_channel[c], 1'b0, dut.mem_wr_valid[c][p],
                    dut.mem_wr_ready[c][p], '0);
      end
    end
    always @(posedge dut.sys_clk)
      port_sample(24 + c, dut.rst_channel[c], 1'b0, |dut.mem_rd_valid[c], 1'b1, '0);
  end

  // result FIFO
  always @(posedge dut.engine_clk)
    port_sample(26, dut.rst_results_engine || dut.rst_sched, dut.rst_results_sys, dut.result_valid,
                dut.result_ready, '0);
  always @(posedge dut.sys_clk)
    port_sample(27, dut.rst_results_sys || dut.rst_bridge, dut.rst_results_engine, dut.res_valid,
                dut.res_ready, '0);

  // tile distribution crossings
  for (genvar c = 0; c < 2; c++) begin : g_tile_probe
    always @(posedge dut.engine_clk) begin
      port_sample(28 + c, dut.rst_tiles_engine, dut.rst_tiles_sys, dut.tiles.req_wr_valid[c],
                  dut.tiles.req_wr_ready[c], '0);
      port_sample(34 + c, dut.rst_tiles_engine, dut.rst_tiles_sys, dut.tiles.ret_rd_valid[c],
                  dut.tiles.ret_rd_ready[c], '0);
    end
    always @(posedge dut.sys_clk) begin
      port_sample(30 + c, dut.rst_tiles_sys, dut.rst_tiles_engine, dut.tiles.req_rd_valid[c],
                  dut.tiles.req_rd_ready[c], '0);
      port_sample(32 + c, dut.rst_tiles_sys, dut.rst_tiles_engine, dut.tiles.ret_wr_valid[c],
                  dut.tiles.g_channel[c].return_fifo.wr_ready, '0);
    end
  end

  // host receive FIFO
  always @(posedge dut.bridge.core.eth_rx_clk)
    port_sample(36, dut.bridge.core.rx_rst, dut.bridge.core.rst, dut.bridge.core.rx_fifo_valid,
                dut.bridge.core.rx_fifo_ready, '0);
  always @(posedge dut.sys_clk)
    port_sample(37, dut.bridge.core.rst, dut.bridge.core.rx_rst, dut.bridge.core.frame_in_valid,
                dut.bridge.core.frame_in_ready, '0);

  // engine_clk: load requests, tile words, operations and the sheet start
  always @(posedge dut.engine_clk) begin
    port_sample(38, dut.rst_tiles_engine || dut.rst_sched, 1'b0, dut.load_req_valid, dut.load_req_ready, '0);
    port_sample(39, dut.rst_tiles_engine, 1'b0, |dut.engine_load_valid, 1'b1, '0);
    port_sample(48, dut.rst_sched, 1'b0, dut.sched_start, 1'b1, '0);
  end
  for (genvar e = 0; e < 8; e++) begin : g_engine_probe
    always @(posedge dut.engine_clk)
      port_sample(40 + e, dut.rst_engine_unit[e] || dut.rst_sched, 1'b0, dut.op_valid[e], dut.op_ready[e], '0);
  end

  // register bus: the bridge's request in sys_clk and the bus in ctrl_clk,
  // which also carries every MDIO and flash access
  always @(posedge dut.sys_clk)
    port_sample(49, dut.rst_sys, 1'b0, dut.reg_req_valid, dut.reg_req_ready, '0);
  always @(posedge dut.ctrl_clk)
    port_sample(50, dut.rst_ctrl, 1'b0, dut.bus_req, 1'b1, '0);

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      port_rule[p] = RULE_TRANSFER;
      port_far_delay[p] = '0;
      port_held[p] = 1'b0;
      port_quiet[p] = 1'b0;
    end
    port_name[0] = "camera A pixel FIFO write";
    port_name[1] = "camera B pixel FIFO write";
    port_name[2] = "camera A pixel FIFO read";
    port_name[3] = "camera B pixel FIFO read";
    for (int c = 0; c < 2; c++)
      for (int p = 0; p < 5; p++) begin
        port_name[4 + 5 * c + p] = $sformatf("SDRAM %0d port %0d command", c, p);
        port_name[14 + 5 * c + p] = $sformatf("SDRAM %0d port %0d write data", c, p);
        port_rule[4 + 5 * c + p] = RULE_READY;
        port_rule[14 + 5 * c + p] = RULE_READY;
      end
    port_name[24] = "SDRAM 0 read data";
    port_name[25] = "SDRAM 1 read data";
    port_name[26] = "result FIFO write";
    port_name[27] = "result FIFO read";
    port_name[28] = "tile request FIFO 0 write";
    port_name[29] = "tile request FIFO 1 write";
    port_name[30] = "tile request FIFO 0 read";
    port_name[31] = "tile request FIFO 1 read";
    port_name[32] = "tile return FIFO 0 write";
    port_name[33] = "tile return FIFO 1 write";
    port_name[34] = "tile return FIFO 0 read";
    port_name[35] = "tile return FIFO 1 read";
    port_name[36] = "host receive FIFO write";
    port_name[37] = "host receive FIFO read";
    port_name[38] = "load requests";
    port_name[39] = "engine tile loads";
    for (int e = 0; e < 8; e++) port_name[40 + e] = $sformatf("engine %0d operations", e);
    port_name[48] = "scheduler start";
    port_name[49] = "register request";
    port_name[50] = "register bus";
    port_rule[2] = RULE_VALID;
    port_rule[3] = RULE_VALID;
    port_rule[24] = RULE_VALID;
    port_rule[25] = RULE_VALID;
    port_rule[26] = RULE_READY;
    port_rule[27] = RULE_VALID;
    for (int c = 0; c < 2; c++) begin
      port_rule[28 + c] = RULE_READY;
      port_rule[30 + c] = RULE_VALID;
      port_rule[34 + c] = RULE_VALID;
    end
    port_rule[36] = RULE_READY;
    port_rule[37] = RULE_VALID;
    port_rule[38] = RULE_READY;
    port_rule[39] = RULE_VALID;
    for (int e = 0; e < 8; e++) port_rule[40 + e] = RULE_READY;
    port_rule[48] = RULE_VALID;
    port_rule[49] = RULE_READY;
    port_rule[50] = RULE_VALID;
    void'($value$plusargs("plant_port=%d", plant_port));
    if (plant_port >= 0) $display("planted fault: %s shows a transfer on every edge in reset", port_name[plant_port]);
  end

  // Resets are counted from the end of the preparation, with every domain
  // out of reset, and the port probes start there. Power-up is the
  // four-state run's subject.
  task automatic mark_domains();
    for (int d = 0; d < DOMAINS; d++) begin
      domain_resets[d] = 0;
      domain_releases[d] = 0;
      if (domain_in_reset(d)) error($sformatf("%s in reset after the preparation", domain_name[d]));
    end
    for (int p = 0; p < PORTS; p++) begin
      port_releases[p] = 0;
      port_waiting[p] = 1'b0;
      port_after[p] = 0;
      port_flush_transfers[p] = 0;
      port_first_cycle[p] = 0;
    end
    probes_on = 1'b1;
  endtask

  // Ports behind each domain. Port 3 of channel 1 and the write data of the
  // engine-read ports carry nothing by design.
  function automatic bit port_of(input int port, input int domain);
    case (domain)
      DOMAIN_CAMERA_A: return port == 0 || port == 2;
      DOMAIN_CAMERA_B: return port == 1 || port == 3;
      DOMAIN_SYS:      return (port >= 2 && port <= 37 || port == 49) && port != 12 && port != 13 && port != 16
                              && port != 21 && port != 22;
      DOMAIN_ENGINE:   return port >= 26 && port <= 48 && port != 36 && port != 37;
      default:         return port != 12 && port != 13 && port != 16 && port != 21 && port != 22;
    endcase
  endfunction

  // Every port of the domain must have been released, have shown ready and
  // carried a transfer since. The first ready edge and whether a transfer
  // was waiting in it are printed for the run record.
  task automatic check_ports(input int domain);
    for (int p = 0; p < PORTS; p++) begin
      if (!port_of(p, domain)) continue;
      $display("port %-28s releases %0d, first ready %0d edges after the release%s, %0d in the first ready edge, %0d transfers after, %0d into a flush",
               port_name[p], port_releases[p], port_first_ready[p],
               port_first_taken[p] ? " with a transfer taken" : "", port_first_cycle[p], port_after[p],
               port_flush_transfers[p]);
      // The short scenario's seven jobs leave engines 4 to 7 idle in most runs.
      if (p >= 44 && p <= 47 && port_after[p] == 0) continue;
      if (port_releases[p] == 0) error($sformatf("%s: no release of the %s reset seen", port_name[p],
                                                 domain_name[domain]));
      else if (port_waiting[p]) error($sformatf("%s: never ready after the %s reset", port_name[p],
                                               domain_name[domain]));
      else if (port_after[p] == 0) error($sformatf("%s: no transfer after the %s reset", port_name[p],
                                                   domain_name[domain]));
    end
    for (int p = 0; p < PORTS; p++)
      if (port_first_required[p] && port_first_cycle[p] == 0)
        error($sformatf("%s: no transfer in the first ready edge after any release", port_name[p]));
  endtask

  // Edges in reset per port over the whole run, so that a check that never
  // met its reset shows. Power-up puts every port through its reset once.
  function automatic void report_port_probes();
    int unchecked = 0;
    for (int p = 0; p < PORTS; p++) begin
      $display("probe %-28s %0d of %0d edges in reset, %0d violations", port_name[p], port_reset_edges[p],
               port_edges[p], port_violations[p]);
      if (port_reset_edges[p] == 0) unchecked++;
    end
    if (unchecked != 0) begin
      errors++;
      $display("ERROR: %0d ports were never probed in reset", unchecked);
    end
  endfunction

  // RESULT FIFO RECORDS
  // Job records entering the result FIFO, keyed {sheet, job}, with the time
  // their first word was taken.
  realtime result_entered [longint];
  int      result_word_index = 0;

  // End-of-sheet records are timed apart, by sheet on the engine side and by
  // sheet tag at the bridge.
  realtime end_first_word [int];
  realtime end_last_word [int];
  realtime end_read [int];
  bit      end_writing = 1'b0;
  bit      end_reading = 1'b0;
  int      read_word_index = 0;

  realtime sheet_first_word [int];
  realtime table_word_at [int];         // last job table word to the scheduler, by sheet

  always @(posedge dut.engine_clk)
    if (dut.sched_data_valid && !sheet_first_word.exists(int'(dut.sched_sheet)))
      table_word_at[int'(dut.sched_sheet)] = $realtime;

  always @(posedge dut.engine_clk)
    if (dut.result_valid && dut.result_ready) begin
      if (!sheet_first_word.exists(int'(dut.sched_sheet))) sheet_first_word[int'(dut.sched_sheet)] = $realtime;
      if (result_word_index == 0 && dut.result_word[31:30] != 2'd2)
        result_entered[(longint'(dut.sched_sheet) << 16) | longint'(dut.result_word[15:0])] = $realtime;
      if (result_word_index == 0 && dut.result_word[31:30] == 2'd2) begin
        end_first_word[int'(dut.sched_sheet)] = $realtime;
        end_writing = 1'b1;
      end
      if (dut.result_last && end_writing) begin
        end_last_word[int'(dut.sched_sheet)] = $realtime;
        end_writing = 1'b0;
      end
      result_word_index = dut.result_last ? 0 : result_word_index + 1;
    end

  always @(posedge dut.sys_clk)
    if (dut.rst_results_sys) begin
      read_word_index = 0;
      end_reading = 1'b0;
    end else if (dut.res_valid && dut.res_ready) begin
      if (read_word_index == 0) end_reading = dut.res_word[31:30] == 2'd2;
      if (dut.res_last && end_reading) end_read[int'(dut.res_tag)] = $realtime;
      read_word_index = dut.res_last ? 0 : read_word_index + 1;
    end

  function automatic int records_entered(input int sheet, input realtime cutoff);
    int count = 0;
    foreach (result_entered[k]) if (int'(k >> 16) == sheet && result_entered[k] < cutoff) count++;
    return count;
  endfunction

  // Load requests and their load_done pulses, for the replay after a reset.
  // An engine_clk reset drops the loads of the scheduler that was reset, so
  // they are counted from its release on.
  int loads_requested = 0;
  int loads_done = 0;

  always @(posedge dut.engine_clk) begin
    if (dut.rst_sched) begin
      loads_requested = 0;
      loads_done = 0;
    end
    if (dut.load_req_valid && dut.load_req_ready) loads_requested++;
    if (dut.load_done_valid) loads_done++;
  end

  function automatic bit loads_pending();
    return dut.tiles.pending_count[0] != 0 || dut.tiles.pending_count[1] != 0;
  endfunction

  bit reset_during_load = 1'b0;
  always @(posedge dut.rst_engine or posedge dut.rst_sys)
    if ($realtime > 50us && loads_pending()) reset_during_load = 1'b1;

  // TILE LOADS HELD
  // Each channel retires its requests in the order it accepted them, so a
  // queue of their kinds per channel tells how many tile loads are pending.
  // Only the engine_clk tests keep it. The stretches with a tile load pending
  // are timed, and the longest one begun while stretch_watch is set is kept.
  bit      held_tile [2][$];
  int      tiles_held = 0;
  bit      stretch_watch = 1'b0;
  bit      stretch_open = 1'b0;
  bit      stretch_watched = 1'b0;
  realtime stretch_from = 0;
  realtime longest_from = 0;
  realtime longest_length = 0;
  int      tiles_held_at_reset = 0;
  realtime reset_stretch_from = 0;
  int      records_at_reset = 0;              // of the running sheet, before a repeat overwrites their times

  always @(posedge dut.engine_clk)
    if (reset_domain == DOMAIN_ENGINE) begin
      tiles_held = 0;
      for (int c = 0; c < 2; c++) begin
        if (dut.tiles.engine_rst) held_tile[c].delete();
        else begin
          if (dut.tiles.retire[c] && held_tile[c].size() != 0) void'(held_tile[c].pop_front());
          if (dut.tiles.accept_channel[c]) held_tile[c].push_back(dut.tiles.incoming.kind == fg_pkg::LOAD_TILE);
        end
        foreach (held_tile[c][i]) tiles_held += int'(held_tile[c][i]);
      end

      if (tiles_held != 0 && !stretch_open) begin
        stretch_open = 1'b1;
        stretch_watched = stretch_watch;
        stretch_from = $realtime;
      end else if (tiles_held == 0 && stretch_open) begin
        stretch_open = 1'b0;
        if (stretch_watched && $realtime - stretch_from > longest_length) begin
          longest_from = stretch_from;
          longest_length = $realtime - stretch_from;
        end
      end
    end

  always @(posedge dut.rst_engine)
    if (reset_domain == DOMAIN_ENGINE) begin
      tiles_held_at_reset = tiles_held;
      reset_stretch_from = stretch_open ? stretch_from : -1.0;
      records_at_reset = records_entered(int'(dut.sched_sheet), $realtime);
    end

  // LOAD_SCHED DELIVERIES
  // The scheduler's LOAD_SCHED requests and the words it takes come in the
  // same order, so each word belongs to the oldest request not yet complete.
  // A descriptor is the 12-word request, and the sheet's n-th descriptor is
  // keyed {sheet, n}. A sys_clk reset cuts a delivery where the engine side
  // of the tile return crossings starts to flush, which clears the staging
  // behind them. The word already in the delivery register still arrives, so
  // the words taken are counted at the flush's second engine_clk edge.
  localparam int DESCRIPTOR_WORDS = 12;

  int      sched_request_words [$];
  int      sched_words_taken = 0;
  int      descriptor_index = 0;
  realtime descriptor_first [longint];
  realtime descriptor_last [longint];
  bit      descriptor_probe_on = 1'b1;
  bit      return_flushing = 1'b0;
  int      return_flush_edges = 0;
  realtime return_flush_at = 0;
  int      cut_words = -1;              // descriptor words taken at the last flush, -1 for none
  longint  cut_descriptor = 0;

  function automatic longint descriptor_key(input int sheet);
    return (longint'(sheet) << 16) | longint'(descriptor_index);
  endfunction

  always @(posedge dut.engine_clk)
    if (descriptor_probe_on) begin
      if (dut.scheduler.sched_data_valid && sched_request_words.size() != 0) begin
        if (sched_request_words[0] == DESCRIPTOR_WORDS) begin
          if (sched_words_taken == 0) descriptor_first[descriptor_key(int'(dut.sched_sheet))] = $realtime;
          if (sched_words_taken == DESCRIPTOR_WORDS - 1)
            descriptor_last[descriptor_key(int'(dut.sched_sheet))] = $realtime;
        end
        sched_words_taken++;
        if (sched_words_taken == sched_request_words[0]) begin
          if (sched_request_words[0] == DESCRIPTOR_WORDS) descriptor_index++;
          void'(sched_request_words.pop_front());
          sched_words_taken = 0;
        end
      end
      if (dut.scheduler.load_req_valid && dut.scheduler.load_req_ready
          && dut.scheduler.load_req.kind == fg_pkg::LOAD_SCHED) begin
        if (dut.scheduler.load_req.words == 10'd1) descriptor_index = 0;    // the job count opens a sheet
        sched_request_words.push_back(int'(dut.scheduler.load_req.words) * int'(dut.scheduler.load_req.lines));
      end

      // cut at the return flush
      if (dut.tiles.g_channel[0].return_fifo.rd_flush || dut.tiles.g_channel[1].return_fifo.rd_flush) begin
        if (!return_flushing) begin
          return_flush_at = $realtime;
          return_flush_edges = 0;
        end
        return_flushing = 1'b1;
        return_flush_edges++;
        if (return_flush_edges == 2) begin
          cut_words = sched_request_words.size() != 0 && sched_request_words[0] == DESCRIPTOR_WORDS ?
                      sched_words_taken : -1;
          cut_descriptor = descriptor_key(int'(dut.sched_sheet));
        end
      end else
        return_flushing = 1'b0;
    end

  // TEST SETTINGS
  // A task with delays is inlined at every call in the Verilator build, so
  // every custom test of this file and of tests_review.svh runs through the
  // one flow below and differs only in these settings and in its checks.
  string flow_scenario = "short";
  int    flow_sheets = 2;
  int    flow_phases = 1;                 // a global reset starts a second phase from power-up
  int    reset_domain = -1;               // domain reset during the test
  bit    reset_on_records = 1'b0;         // sys_clk reset once records of sheet 0 are in the result path
  bit    flow_silent [2][int];            // camera sends no frame for that sheet
  bit    unplug_camera_b = 1'b0;          // camera B's clock stopped for sheets 0 to 2
  bit    lose_last_line = 1'b0;           // camera A's last packet of sheet 0 left out
  int    cut_line = -1;                   // camera A's clock stops in this line of sheet 0
  bit    first_cycle_host = 1'b0;         // a host request taken in the first eth_rxc edge after the release
  bit    first_cycle_camera = 1'b0;       // a line's lock pattern from the first word clock edge after the release
  bit    lose_end_record = 1'b0;          // sys_clk reset with sheet 1's end-of-sheet record in the result FIFO
  bit    hold_records = 1'b0;             // sys_clk reset just before sheet 1's records, which wait for it
  bit    cut_end_record = 1'b0;           // the reset comes while sheet 1's end-of-sheet record is being written
  bit    cut_load_sched = 1'b0;           // the reset comes while a descriptor is delivered to the scheduler
  bit    reset_in_frame = 1'b0;           // sys_clk reset a third into sheet 0's frame
  bit    first_cycle_return = 1'b0;       // a word at each tile return FIFO's first write edge after the release

  function automatic bit choose_resets(input string name);
    case (name)
      "top_r6_camera_a_reset":    reset_domain = DOMAIN_CAMERA_A;
      "top_r6_camera_b_reset":    reset_domain = DOMAIN_CAMERA_B;
      "top_r7_engine_reset":      reset_domain = DOMAIN_ENGINE;
      "top_r7_sys_reset_loads":   reset_domain = DOMAIN_SYS;
      "top_r7_sys_reset_results": begin
        reset_domain = DOMAIN_SYS;
        reset_on_records = 1'b1;
      end
      "top_global_reset": begin
        reset_domain = DOMAIN_GLOBAL;
        flow_phases = 2;
      end
      "top_r7_rebuilt_end_record": begin
        reset_domain = DOMAIN_SYS;
        lose_end_record = 1'b1;
        flow_scenario = "rebuilt";
        flow_sheets = 3;
        for (int camera = 0; camera < 2; camera++) begin
          flow_silent[camera][0] = 1'b1;
          flow_silent[camera][1] = 1'b1;
        end
      end
      "top_first_cycle_camera_a": begin
        reset_domain = DOMAIN_CAMERA_A;
        first_cycle_camera = 1'b1;
      end
      "top_first_cycle_camera_b": begin
        reset_domain = DOMAIN_CAMERA_B;
        first_cycle_camera = 1'b1;
      end
      "top_r7_cut_end_record": begin
        reset_domain = DOMAIN_SYS;
        lose_end_record = 1'b1;
        cut_end_record = 1'b1;
        flow_scenario = "rebuilt";
        flow_sheets = 3;
        for (int camera = 0; camera < 2; camera++) begin
          flow_silent[camera][0] = 1'b1;
          flow_silent[camera][1] = 1'b1;
        end
      end
      "top_first_cycle_results": begin
        reset_domain = DOMAIN_SYS;
        hold_records = 1'b1;
        flow_scenario = "silent";
        flow_sheets = 3;
        for (int camera = 0; camera < 2; camera++) begin
          flow_silent[camera][0] = 1'b1;
          flow_silent[camera][1] = 1'b1;
        end
        port_first_required[26] = 1'b1;
      end
      "top_first_cycle_sys": begin
        reset_domain = DOMAIN_SYS;
        first_cycle_host = 1'b1;
      end
      "top_r7_cut_load_sched": begin
        reset_domain = DOMAIN_SYS;
        cut_load_sched = 1'b1;
        flow_sheets = 4;
      end
      "top_first_cycle_global": begin
        reset_domain = DOMAIN_GLOBAL;
        flow_phases = 2;
        first_cycle_host = 1'b1;
      end
      "top_first_cycle_sys_camera": begin
        reset_domain = DOMAIN_SYS;
        reset_in_frame = 1'b1;
        first_cycle_camera = 1'b1;
      end
      "top_first_cycle_tile_return": begin
        reset_domain = DOMAIN_ENGINE;
        first_cycle_return = 1'b1;
        port_first_required[32] = 1'b1;
        port_first_required[33] = 1'b1;
      end
      default: return 1'b0;
    endcase
    custom_body = 1'b1;
    return 1'b1;
  endfunction

  // RESET REQUESTS
  // The request's first byte on eth_rx_ctl is kept, because nothing else is
  // sent until its response has arrived.
  realtime request_frame_at = 0;

  task automatic request_reset(input int domain);
    $display("%t requesting a %s reset through RESET_CTRL", $realtime, domain_name[domain]);
    host.reg_write(REG_RESET_CTRL, 32'(1) << domain);
    request_frame_at = rx_ctl_rise;
    if (host.last_failed) error($sformatf("RESET_CTRL write for the %s reset failed", domain_name[domain]));
  endtask

  /* verilator lint_off UNUSEDSIGNAL */
  task automatic wait_domain_reset(input int domain, input int count = 1);
    realtime give_up;
    give_up = $realtime + 200us;
    while (domain_releases[domain] < count && $realtime < give_up) #(100ns);
    if (domain_releases[domain] < count)
      error($sformatf("%s reset not seen asserted and released", domain_name[domain]));
    else
      $display("%s reset from %t to %t", domain_name[domain], domain_asserted[domain], domain_released[domain]);
  endtask
  /* verilator lint_on UNUSEDSIGNAL */

  // Each other domain must have stayed out of reset. A sys_clk reset also
  // takes both cameras' pixel FIFOs through their joint handshake.
  function automatic void check_alone(input int domain);
    for (int d = 0; d < DOMAIN_GLOBAL; d++) begin
      if (d == domain) continue;
      if (domain == DOMAIN_SYS && (d == DOMAIN_CAMERA_A || d == DOMAIN_CAMERA_B)) continue;
      if (domain_resets[d] != 0) begin
        errors++;
        $display("%t ERROR: %s reset asserted %0d times during the %s reset test", $realtime, domain_name[d],
                 domain_resets[d], domain_name[domain]);
      end
    end
  endfunction

  // REGISTERS AFTER THE TEST
  localparam logic [15:0] ADDR_SHEET_COUNT  = 16'h0114;
  localparam logic [15:0] ADDR_FRAME_WIDTH  = 16'h0100;
  localparam logic [15:0] ADDR_JOBS_DONE    = 16'h0408;
  localparam logic [15:0] ADDR_RECORDS_SENT = 16'h0428;
  logic [31:0] flow_values [logic [15:0]];

  task automatic flow_read_values(input logic [15:0] addresses [$]);
    foreach (addresses[i]) begin
      logic [31:0] value;
      read_register(addresses[i], value);
      flow_values[addresses[i]] = value;
    end
  endtask

  function automatic void flow_expect_value(input string name, input logic [15:0] address, input logic [31:0] value);
    if (flow_values[address] !== value) begin
      errors++;
      $display("%t ERROR: %s reads %08h, expected %08h", $realtime, name, flow_values[address], value);
    end
  endfunction

  // HOST PORT ACCESS
  // A short run is written to both channels and read back, in G0 line slots
  // beyond the short frames.
  task automatic host_memory_access();
    logic [31:0] words [$];
    logic [31:0] back [$];
    int address = 32'h03E800;
    for (int i = 0; i < 16; i++) words.push_back(32'hC0DE_0000 + 32'(i));
    host.mem_write(2'b11, address, words);
    for (int c = 0; c < 2; c++) begin
      host.mem_read(8'(c), address, 16, back);
      if (back.size() != 16 || back != words)
        error($sformatf("channel %0d host read-back after the reset differs", c));
    end
  endtask

  // GLOBAL RESET
  // Outputs must be idle while the global reset is asserted. eth_txc must not
  // rise, since falling to low is how it stops, and the other control pins
  // are sampled every 100 ns from 200 ns after the assertion, through the
  // stop and the relock.
  int      txc_edges_unlocked = 0;
  realtime txc_first_unlocked = 0;
  bit      idle_checked = 1'b0;
  int      idle_faults = 0;

  always @(posedge eth_txc)
    if (probes_on && !dut.locked) begin
      if (txc_edges_unlocked == 0) txc_first_unlocked = $realtime;
      txc_edges_unlocked++;
    end

  always @(negedge dut.locked) begin
    #(200ns);
    while (probes_on && !dut.locked) begin
      automatic string bad = "";
      if (sdram0_cke !== 1'b0 || sdram1_cke !== 1'b0) bad = {bad, " SDRAM cke"};
      if (sdram0_cs_n !== 1'b1 || sdram1_cs_n !== 1'b1) bad = {bad, " SDRAM cs_n"};
      if (eth_rst_n !== 1'b0) bad = {bad, " eth_rst_n"};
      if (flash_cs_n !== 1'b1) bad = {bad, " flash_cs_n"};
      if (dut.flash_reconfig_n !== 1'b1) bad = {bad, " reconfig_n"};
      if (cam0_trig !== 1'b0 || cam1_trig !== 1'b0) bad = {bad, " camera triggers"};
      if (bad != "") begin
        idle_faults++;
        if (idle_faults <= 3) begin
          errors++;
          $display("%t ERROR: not idle while the global reset is asserted:%s", $realtime, bad);
        end
      end
      idle_checked = 1'b1;
      #(100ns);
    end
  end

  // What the scoreboard, the host agent and the sheet times hold of sheets
  // before a global reset, whose numbering starts again.
  function automatic void flow_forget();
    scoreboard.expected.delete();
    scoreboard.expected_end.delete();
    scoreboard.end_mask_bad_lines.delete();
    scoreboard.received.delete();
    scoreboard.received_end.delete();
    scoreboard.first_time.delete();
    scoreboard.last_job_time.delete();
    scoreboard.end_time.delete();
    host.seen_packet.delete();
    host.end_index.delete();
    host.end_copies.delete();
    host.first_packet_at.delete();
    host.end_packet_at.delete();
    last_line.delete();
    trigger_time.delete();
  endfunction

  // SHEETS
  // A camera marked silent for a sheet sends no frame, and its half hands
  // off at the half deadline. A sheet beyond the scenario's two reuses the
  // frames and records of the sheet two before it, which has the same slot
  // and job table buffer, with its own number in the end-of-sheet record,
  // unless the scenario has records of its own for it.
  function automatic int vector_sheet(input int sheet);
    int fd;
    if (sheet < 2) return sheet;
    fd = $fopen($sformatf("%s/records_sheet%0d.hex", vector_dir, sheet), "r");
    if (fd == 0) return sheet % 2;
    $fclose(fd);
    return sheet;
  endfunction

  task automatic expect_flow_sheets(input int count);
    expect_sheets(count > 2 ? 2 : count);
    sheets = count;
    watchdog_at = watchdog_at + (count > 2 ? count - 2 : 0) * period_ns * 1ns;
    for (int s = 2; s < count; s++) begin
      scoreboard.load(s, $sformatf("%s/records_sheet%0d.hex", vector_dir, vector_sheet(s)));
      scoreboard.expected_end[s][0][15:0] = 16'(s);
    end
  endtask

  task automatic send_flow_frame(input int camera, input int sheet);
    string path;
    realtime give_up;
    if (flow_silent[camera].exists(sheet)) return;
    path = $sformatf("%s/cam%0d_sheet%0d.hex", vector_dir, camera, vector_sheet(sheet));
    give_up = $realtime + 20us;
    while ((camera == 0 ? cam0_trig : cam1_trig) !== 1'b1 && $realtime < give_up) #(20ns);
    #(CAMERA_LATENCY * 1ns);
    if (camera == 0) begin
      cam_a.load_hex(path);
      cam_a.wait_sent();
    end else begin
      cam_b.load_hex(path);
      cam_b.wait_sent();
    end
  endtask

  task automatic run_flow_sheets(input int count, input bit with_results);
    wait_cameras_trained();
    if (unplug_camera_b) begin
      fork
        cam_b.stop_clock(3 * period_ns + 20000.0, 1'b1);
      join_none
      wait (cam_b.stopped);
      #(5us);
    end
    // The measuring reset must not meet sheet 0's frame.
    if (cut_load_sched) wait (aim_resets != 0);
    for (int s = 0; s < count; s++) begin
      realtime start;
      if (unplug_camera_b && s == 3) begin
        wait (!cam_b.stopped);
        $display("%t camera B plugged in again", $realtime);
        #(600us);
      end
      start = $realtime;
      press(s);
      fork
        send_flow_frame(0, s);
        send_flow_frame(1, s);
      join
      if (flow_silent[0].exists(s) || flow_silent[1].exists(s)) begin
        if ($realtime < trigger_time[s] + half_ns * 1ns) #(trigger_time[s] + half_ns * 1ns - $realtime);
        last_line[s] = trigger_time[s] + half_ns * 1ns;
      end else
        last_line[s] = $realtime;
      if (s + 1 < count && $realtime < start + period_ns * 1ns) #(start + period_ns * 1ns - $realtime);
    end
    if (with_results)
      for (int s = 0; s < count; s++)
        if (lose_end_record && s == 1) wait_rebuilt_end(s);
        else wait_results(s);
  endtask

  // Sheets of a silent half are uninspected with state 2, no frame by the
  // half deadline.
  task automatic expect_outcomes();
    for (int h = 0; h < 2; h++)
      foreach (flow_silent[h][s])
        if (!(lose_end_record && s == 1)) scoreboard.mark_uninspected(s, h, 8'd2);
    if (reset_domain == DOMAIN_CAMERA_A || reset_domain == DOMAIN_CAMERA_B)
      scoreboard.mark_uninspected(0, reset_domain, 8'd3);
    // The reset clears each builder's bind of its frame, so neither half of
    // sheet 0 completes and both close at the half deadline as incomplete.
    if (reset_in_frame)
      for (int h = 0; h < 2; h++) scoreboard.mark_uninspected(0, h, 8'd3);
    if (lose_last_line) scoreboard.mark_uninspected(0, 0, 8'd3);
    if (cut_line >= 0) scoreboard.mark_uninspected(0, 0, 8'd1);
  endtask

  // EVENTS DURING THE SHEETS
  realtime reset_requested_at = 0;
  int      engine_reset_sheet = 0;
  int      engine_records_before = 0;

  task automatic flow_inject(input int phase);
    int frame_bytes, packet;
    frame_bytes = frame_height * (frame_width + 20);
    packet = frame_width + 16;
    if (reset_domain == DOMAIN_CAMERA_A || reset_domain == DOMAIN_CAMERA_B) begin
      // Camera A is reset a quarter into its frame, camera B halfway.
      wait ((reset_domain == 0 ? cam_a.bytes.size() : cam_b.bytes.size()) > 1000);
      wait ((reset_domain == 0 ? cam_a.bytes.size() : cam_b.bytes.size()) < frame_bytes * (3 - reset_domain) / 4);
    end else if (reset_domain == DOMAIN_SYS && reset_in_frame) begin
      // A third into camera A's frame, camera B being about as far.
      wait (cam_a.bytes.size() > 1000);
      wait (cam_a.bytes.size() < frame_bytes * 2 / 3);
    end else if (reset_domain == DOMAIN_SYS && reset_on_records) begin
      wait (last_line.exists(0));
      wait (records_entered(0, $realtime + 1ns) >= 2);
    end else if (reset_domain == DOMAIN_ENGINE) begin
      // Records already sent must come again identical, so one has gone first.
      wait (last_line.exists(0));
      wait (dut.sched_busy && records_entered(int'(dut.sched_sheet), $realtime + 1ns) >= 1);
      aim_engine_reset();
      engine_reset_sheet = int'(dut.sched_sheet);
      engine_records_before = records_entered(engine_reset_sheet, $realtime + 1ns);
    end else if (lose_end_record || hold_records || cut_load_sched) begin
      aimed_sys_reset();
      return;
    end else if (reset_domain >= DOMAIN_SYS && phase == 0) begin
      wait (last_line.exists(0));
      wait (dut.sched_busy && loads_pending());
    end
    if (first_cycle_host && phase == 0)
      fork
        host_first_cycle(reset_domain == DOMAIN_GLOBAL);
      join_none
    // A sys_clk reset takes both links through the pixel FIFO handshake.
    if (first_cycle_camera && reset_domain != DOMAIN_CAMERA_B)
      fork
        camera_first_cycle(0);
      join_none
    if (first_cycle_camera && reset_domain != DOMAIN_CAMERA_A)
      fork
        camera_first_cycle(1);
      join_none
    if (first_cycle_return)
      for (int c = 0; c < 2; c++)
        fork
          automatic int channel = c;
          return_first_cycle(channel);
        join_none
    if (reset_domain == DOMAIN_GLOBAL && phase == 0) begin
      // The SDRAM models' 15.6 us refresh interval rule is suspended until
      // the controller has initialized again, because the global reset runs
      // the 100 us power-up wait. The host loads the memory again after it.
      sdram_a.gap_reported = 1'b1;
      sdram_b.gap_reported = 1'b1;
      $display("%t oscillator stopped for 4 us", $realtime);
      clk25_stopped = 1'b1;
      #(4us);
      clk25_stopped = 1'b0;
    end else if (reset_domain >= 0 && reset_domain < DOMAIN_GLOBAL) begin
      reset_requested_at = $realtime;
      request_reset(reset_domain);
      wait_domain_reset(reset_domain);
      $display("reset began %.3f us after the request", (domain_asserted[reset_domain] - reset_requested_at) / 1000.0);
      if (reset_on_records) expect_lost_records();
    end
    if (lose_last_line) begin
      // The stream ends with the last packet, four idle bytes and twelve of tail.
      wait (cam_a.bytes.size() > packet + 16);
      for (int i = 0; i < packet; i++) cam_a.bytes[cam_a.bytes.size() - 16 - packet + i] = 8'h5A;
    end
    if (cut_line >= 0) begin
      int left_at_cut;
      wait (cam_a.bytes.size() > 1000);
      left_at_cut = cam_a.bytes.size() - (16 + cut_line * (frame_width + 20) + packet / 2);
      wait (cam_a.bytes.size() <= left_at_cut);
      cam_a.stop_clock(30000.0, 1'b1);
    end
  endtask

  // ENGINE_CLK RESET IN A TILE LOAD
  // The reset begins about 1.65 us after the request's first byte, which is
  // longer than most tile loads of the short scenario and than many gaps
  // between them. The request is therefore timed from sheet 0. Its tile
  // loads after its first record are watched, and the reset is aimed at the
  // middle of the longest stretch with one pending, at the same time after
  // sheet 1's trigger. This relies on sheet 1's loads following sheet 0's,
  // so the press period is a multiple of the refresh interval, and a reset
  // that finds no tile load held fails the test.
  localparam realtime ENGINE_RESET_LATENCY = 1650ns;
  realtime engine_aim = 0;
  real     engine_aim_offset_ns = 0.0;      // +engine_aim_offset_ns moves the aim, to see the checks fail

  task automatic aim_engine_reset();
    realtime send_at;
    void'($value$plusargs("engine_aim_offset_ns=%f", engine_aim_offset_ns));
    stretch_watch = 1'b1;
    while (dut.sched_busy) @(posedge dut.sys_clk);
    stretch_watch = 1'b0;
    $display("%t sheet 0: longest stretch with a tile load pending %.1f ns, from %.3f us after its trigger",
             $realtime, longest_length, (longest_from - trigger_time[0]) / 1000.0);
    if (longest_length < 1us) begin
      error("sheet 0 had no stretch of 1 us with a tile load pending after its first record");
      return;
    end

    while (!trigger_time.exists(1)) @(posedge dut.sys_clk);
    engine_aim = trigger_time[1] + (longest_from - trigger_time[0]) + longest_length / 2.0
                 + engine_aim_offset_ns * 1ns;
    send_at = engine_aim - ENGINE_RESET_LATENCY;
    if (send_at < $realtime + 1us || host.busy) begin
      error("no time left to aim the engine_clk reset in sheet 1");
      return;
    end
    #(send_at - $realtime);
  endtask

  // Records of sheet 0 that entered the result FIFO before the release are
  // lost with the FIFO or with the bridge's open packet, since a short sheet
  // never fills a packet. The bridge counts them in word 4 of the sheet's
  // end-of-sheet record, with RESULTS_LOST.
  localparam logic [15:0] ADDR_RESULTS_LOST = 16'h0430;
  longint lost_keys [$];

  function automatic void expect_lost_records(input int sheet = 0);
    foreach (scoreboard.expected[k])
      if (int'(k >> 16) == sheet && result_entered.exists(k) && result_entered[k] < domain_released[DOMAIN_SYS])
        lost_keys.push_back(k);
    $display("records of sheet %0d that entered the result FIFO before the release: %0d", sheet, lost_keys.size());
    foreach (lost_keys[i]) scoreboard.expected.delete(lost_keys[i]);
    if (lost_keys.size() != 0 || sheet == 0) scoreboard.expected_end[sheet][4] = 32'h4000_0000 | 32'(lost_keys.size());
  endfunction

  // HOST REQUEST IN THE FIRST RECEIVE CYCLE
  // The receive path leaves reset at the second eth_rxc edge after rst_sys,
  // which falls at the second sys_clk edge after the ctrl_clk flop sys_hold.
  // The request is driven so that its first byte reaches the receive
  // registers of rgmii_rx at the first eth_rxc edge after their release. The
  // delay from eth_rx_ctl to those registers is measured on the frames of
  // the preparation.
  localparam logic [31:0] FIRST_CYCLE_SCRATCH = 32'hF125_7C1C;

  realtime rx_ctl_rise = 0;
  realtime rx_path_delay = 0;
  realtime sys_edge_at = 0, sys_period = 0;
  realtime rxc_edge_at = 0, rxc_period = 0;
  bit      host_first_done = 1'b0;

  always @(posedge eth_rx_ctl) rx_ctl_rise = $realtime;
  always @(posedge dut.bridge.rgmii_receive.rx_dv)
    if (!probes_on && rx_ctl_rise > 0) rx_path_delay = $realtime - rx_ctl_rise;
  always @(posedge dut.sys_clk) begin
    if (sys_edge_at > 0) sys_period = $realtime - sys_edge_at;
    sys_edge_at = $realtime;
  end
  always @(posedge eth_rxc) begin
    if (rxc_edge_at > 0) rxc_period = $realtime - rxc_edge_at;
    rxc_edge_at = $realtime;
  end

  // A shift moves the request or the camera's lock pattern by whole cycles,
  // to show that the checks fail when it misses the first cycle.
  int first_cycle_shift = 0;

  task automatic host_first_cycle(input bit open);
    top_tb_pkg::octets_t request, response;
    realtime hold_fall, sys_release, rx_release, first_edge, drive_at, give_up;
    bit answered;

    void'($value$plusargs("first_cycle_shift=%d", first_cycle_shift));
    wait (dut.clocks.sys_hold);
    while (host.busy && dut.clocks.sys_hold) #(1ns);
    if (!dut.clocks.sys_hold) begin
      error("the host was busy for the whole sys_clk reset, so no request could wait for its release");
      return;
    end
    host.busy = 1'b1;
    if (open) begin
      host.session = host.session + 16'd1;
      if (host.session == 16'd0) host.session = 16'd1;
      request = host.request_header(8'h01, 8'h00, 16'd0, 32'h0);
    end else begin
      request = host.request_header(8'h03, 8'h00, 16'd1, {16'h0000, REG_SCRATCH});
      host.put32(request, FIRST_CYCLE_SCRATCH);
    end

    wait (!dut.clocks.sys_hold);
    hold_fall = $realtime;
    sys_release = sys_edge_at;
    while (sys_release <= hold_fall) sys_release += sys_period;
    sys_release += sys_period;
    rx_release = rxc_edge_at;
    while (rx_release <= sys_release) rx_release += rxc_period;
    rx_release += rxc_period;
    first_edge = rx_release + rxc_period;
    drive_at = first_edge - rx_path_delay + first_cycle_shift * rxc_period;
    if (rx_path_delay <= 0 || drive_at < $realtime + 0.5ns) begin
      error($sformatf("first-cycle request: no time left to drive it (receive path delay %.3f ns)",
                      rx_path_delay));
      host.busy = 1'b0;
      return;
    end
    #(drive_at - 1ns - $realtime);
    fork
      host.phy.send_frame(host.phy.udp_frame(request, 1'b1));
      begin
        #(rx_release - 1ns - $realtime);
        if (dut.bridge.rgmii_receive.rise_bits[4] !== 1'b0)
          error("a byte of the request was offered to the receive registers while they were still in reset");
        @(negedge dut.rst_eth_rx);
        if ($realtime != rx_release)
          error($sformatf("receive path released at %.3f ns, expected at %.3f ns", $realtime, rx_release));
        @(posedge eth_rxc);
        #(1ns);
        $display("%t first eth_rxc edge after the receive path's release: rx_dv %b, byte %02h", $realtime,
                 dut.bridge.rgmii_receive.rx_dv, dut.bridge.rgmii_receive.rx_data);
        if (dut.bridge.rgmii_receive.rx_dv !== 1'b1 || dut.bridge.rgmii_receive.rx_data !== 8'h55)
          error("the request's first byte was not taken in the first eth_rxc edge after the release");
      end
    join

    give_up = $realtime + 300us;
    answered = 1'b0;
    while (!answered && $realtime < give_up) begin
      if (host.responses.size() == 0) begin
        #(200ns);
        continue;
      end
      response = host.responses.pop_front();
      answered = host.answers(request, response);
    end
    if (!answered) error("no response to the request sent in the first receive cycle");
    else if (!host.response_ok(response)) error("the request sent in the first receive cycle failed");
    else begin
      host_first_done = 1'b1;
      $display("%t the request of the first receive cycle was answered", $realtime);
    end
    host.sequence_number++;
    host.busy = 1'b0;
  endtask

  // LINE LOCK IN THE FIRST WORD CLOCK CYCLE
  // A word clock edge is a rising edge of the camera clock, and the receiver
  // takes at each edge the four bits per lane that the gearing sampled at
  // the four clock edges before the previous word edge. Bits are counted by
  // the clock edge at their middle, and a tap delay past half a bit moves
  // each sample to the bit before. The receiver's link reset falls at the
  // second word edge after link_hold, which follows the pixel FIFO's hold a
  // ctrl_clk edge later. When the hold falls, the camera's queue is rewritten
  // so that two idle bytes and the sync word of the next line start in the
  // first word that the receiver takes after its release, with zero bytes
  // before them so that no earlier bit can complete the pattern.
  longint  camera_edges [2];
  realtime camera_edge_at [2];
  longint  camera_pop_edge [2];
  realtime word_edge_at [2];
  longint  word_edge_index [2];
  realtime word_period [2];
  realtime ctrl_edge_at = 0, ctrl_period = 0;
  int      first_line_key [2] = '{-1, -1};
  bit      camera_first_done [2];

  always @(cam0_clk) begin
    camera_edges[0]++;
    camera_edge_at[0] = $realtime;
  end
  always @(cam1_clk) begin
    camera_edges[1]++;
    camera_edge_at[1] = $realtime;
  end
  always @(cam_a.bytes_sent)
    camera_pop_edge[0] = camera_edge_at[0] == $realtime ? camera_edges[0] : camera_edges[0] + 1;
  always @(cam_b.bytes_sent)
    camera_pop_edge[1] = camera_edge_at[1] == $realtime ? camera_edges[1] : camera_edges[1] + 1;
  for (genvar h = 0; h < 2; h++) begin : g_word_edges
    always @(posedge dut.word_clk[h]) begin
      if (word_edge_at[h] > 0) word_period[h] = $realtime - word_edge_at[h];
      word_edge_at[h] = $realtime;
      word_edge_index[h] = camera_edge_at[h] == $realtime ? camera_edges[h] : camera_edges[h] + 1;
    end
  end
  always @(posedge dut.ctrl_clk) begin
    if (ctrl_edge_at > 0) ctrl_period = $realtime - ctrl_edge_at;
    ctrl_edge_at = $realtime;
  end

  function automatic bit camera_locked(input int h);
    return h == 0 ? dut.g_half[0].link.receiver.locked : dut.g_half[1].link.receiver.locked;
  endfunction

  task automatic camera_first_cycle(input int h);
    realtime hold_fall, link_fall, release_edge, bit_ns, delay_ns;
    longint release_index, pop_edge, first_bit, last_bit;
    int shift, pops, sync_at, edges, depth, start_bit;
    logic [7:0] old_bytes [$];
    logic [7:0] new_bytes [$];

    wait (h == 0 ? dut.g_half[0].link.hold : dut.g_half[1].link.hold);
    wait (!(h == 0 ? dut.g_half[0].link.hold : dut.g_half[1].link.hold));
    hold_fall = $realtime;
    #(0.01ns);

    // release edge and the samples of the first word after it
    link_fall = hold_fall + ctrl_period;
    release_edge = word_edge_at[h];
    release_index = word_edge_index[h];
    while (release_edge <= link_fall) begin
      release_edge += word_period[h];
      release_index += 4;
    end
    release_edge += word_period[h];
    release_index += 4;
    bit_ns = word_period[h] / 4.0;
    delay_ns = (h == 0 ? dut.g_half[0].link.lane1_tap : dut.g_half[1].link.lane1_tap) * 0.025;
    shift = int'($ceil((delay_ns - bit_ns / 2.0) / bit_ns));
    first_bit = release_index - 4 - longint'(shift);
    last_bit = release_index - 1 - longint'(shift);

    // the byte popped at edge P carries the bits of edges P + 1 to P + 4
    pop_edge = camera_pop_edge[h];
    pops = 1;
    while (pop_edge + 4 * pops + 1 < first_bit) pops++;
    void'($value$plusargs("first_cycle_shift=%d", first_cycle_shift));
    pops += first_cycle_shift;
    if (pops < 1 || pop_edge + 4 * (longint'(pops) - longint'(first_cycle_shift)) + 1 > last_bit
        || (h == 0 ? cam_a.bytes.size() : cam_b.bytes.size()) == 0) begin
      error($sformatf("camera %s: no byte boundary in the first word after the release", h == 0 ? "A" : "B"));
      return;
    end

    old_bytes = h == 0 ? cam_a.bytes : cam_b.bytes;
    sync_at = -1;
    for (int i = 0; i + 3 < old_bytes.size() && sync_at < 0; i++)
      if (old_bytes[i] == 8'hF0 && old_bytes[i + 1] == 8'h0F && old_bytes[i + 2] == 8'hC3 && old_bytes[i + 3] == 8'hA5)
        sync_at = i;
    if (sync_at < 0 || sync_at + 8 > old_bytes.size()) begin
      error($sformatf("camera %s: no line left in the frame for the first cycle after the release",
                      h == 0 ? "A" : "B"));
      return;
    end
    for (int i = 0; i < pops - 1; i++) new_bytes.push_back(8'h00);
    new_bytes.push_back(8'h5A);
    new_bytes.push_back(8'h5A);
    for (int i = sync_at; i < old_bytes.size(); i++) new_bytes.push_back(old_bytes[i]);
    if (h == 0) cam_a.bytes = new_bytes;
    else        cam_b.bytes = new_bytes;
    first_line_key[h] = int'({old_bytes[sync_at + 5], old_bytes[sync_at + 4], old_bytes[sync_at + 7],
                              old_bytes[sync_at + 6]});
    $display("%t camera %s: lock pattern of frame %0d line %0d placed after %0d zero bytes, release expected at %.3f ns",
             $realtime, h == 0 ? "A" : "B", first_line_key[h] >> 16, first_line_key[h] & 32'hFFFF, pops - 1,
             release_edge);

    // The lock comes at the word edge after the one that completes the
    // pattern, so its edge and offset give the pattern's first bit.
    wait (!(h == 0 ? dut.g_half[0].link.link_rst : dut.g_half[1].link.link_rst));
    if ($realtime > release_edge + bit_ns / 2.0 || $realtime < release_edge - bit_ns / 2.0)
      error($sformatf("camera %s: link reset released at %.3f ns, expected at %.3f ns", h == 0 ? "A" : "B",
                      $realtime, release_edge));
    edges = 0;
    while (!camera_locked(h) && edges < 40) begin
      @(posedge dut.word_clk[h]);
      edges++;
      #(0.01ns);
    end
    depth = h == 0 ? int'(dut.g_half[0].link.receiver.depth[1]) : int'(dut.g_half[1].link.receiver.depth[1]);
    start_bit = 4 * (edges - 2) - 24 - depth;
    $display("%t camera %s: locked at word edge %0d after the release, pattern from bit %0d of the history",
             $realtime, h == 0 ? "A" : "B", edges, start_bit);
    if (!camera_locked(h)) error($sformatf("camera %s: no lock within 40 word clocks of the release", h == 0 ? "A" : "B"));
    else if (start_bit < 0 || start_bit > 3)
      error($sformatf("camera %s: the lock pattern began at bit %0d after the release, not in its first word",
                      h == 0 ? "A" : "B", start_bit));
    else camera_first_done[h] = 1'b1;
  endtask

  // TILE RETURN WORD IN THE FIRST WRITE CYCLE
  // The fetch marks every burst in flight for dropping when a crossing
  // flushes and issues none until both have, so after an engine_clk reset no
  // fetched word can be waiting when the return FIFO's write side opens. The
  // bench forces the fetch's ret_valid in the first edge the write side shows
  // ready, so that the FIFO takes the fetch's output word, which carries the
  // tag of a load from before the reset. The engine side must read that word
  // and drop it by its generation.
  int               return_first_driven [2];
  int               return_first_fetched [2];
  tile_pkg::fetch_word_t return_first_word [2];
  bit               return_first_pending [2];
  int               return_first_read [2];
  int               return_stale_drops [2];
  bit               return_watch = 1'b0;

  function automatic bit return_write_flush(input int c);
    return c == 0 ? dut.tiles.g_channel[0].return_fifo.wr_flush : dut.tiles.g_channel[1].return_fifo.wr_flush;
  endfunction

  function automatic bit return_ready(input int c);
    return c == 0 ? dut.tiles.g_channel[0].return_fifo.wr_ready : dut.tiles.g_channel[1].return_fifo.wr_ready;
  endfunction

  task automatic return_first_cycle(input int c);
    bit flushed;
    wait (dut.rst_tiles_engine);
    return_watch = 1'b1;
    flushed = 1'b0;
    forever begin
      @(posedge dut.sys_clk);
      #(0.1ns);
      if (return_write_flush(c)) flushed = 1'b1;
      else if (flushed && !dut.rst_tiles_engine && !dut.rst_tiles_sys && return_ready(c)) break;
    end
    if (dut.tiles.ret_wr_valid[c]) begin
      return_first_fetched[c]++;
      $display("%t tile return FIFO %0d: the fetch offers a word in the first write edge", $realtime, c);
      return;
    end
    if (c == 0) force dut.tiles.g_channel[0].fetch.ret_valid = 1'b1;
    else        force dut.tiles.g_channel[1].fetch.ret_valid = 1'b1;
    #(0.1ns);
    return_first_word[c] = dut.tiles.ret_wr_data[c];
    return_first_pending[c] = 1'b1;
    @(posedge dut.sys_clk);
    #(0.1ns);
    if (c == 0) release dut.tiles.g_channel[0].fetch.ret_valid;
    else        release dut.tiles.g_channel[1].fetch.ret_valid;
    return_first_driven[c]++;
    $display("%t tile return FIFO %0d: the fetch's word (kind %0d, generation %02h, engine %0d) taken in the first write edge by a forced valid",
             $realtime, c, return_first_word[c].kind, return_first_word[c].gen, return_first_word[c].engine);
  endtask

  // The first word read after the release must be the one driven, and the
  // stale words dropped after the release are counted.
  for (genvar c = 0; c < 2; c++) begin : g_return_watch
    always @(posedge dut.engine_clk) begin
      if (return_watch && !dut.rst_tiles_engine && dut.tiles.ret_rd_valid[c] && dut.tiles.ret_rd_ready[c]
          && return_first_pending[c]) begin
        return_first_pending[c] = 1'b0;
        if (dut.tiles.ret_rd_data[c] == return_first_word[c]) return_first_read[c]++;
        else $display("%t tile return FIFO %0d: first word read after the release is not the one driven", $realtime,
                      c);
      end
      if (return_watch && !dut.rst_tiles_engine && dut.tiles.take[c] && dut.tiles.head_stale[c])
        return_stale_drops[c]++;
    end
  end

  function automatic void check_return_first_cycle();
    for (int c = 0; c < 2; c++) begin
      $display("tile return FIFO %0d: %0d words forced and %0d fetched in the first write edge, %0d read back first, %0d stale words dropped after the release",
               c, return_first_driven[c], return_first_fetched[c], return_first_read[c], return_stale_drops[c]);
      if (return_first_read[c] != return_first_driven[c]) begin
        errors++;
        $display("ERROR: tile return FIFO %0d: %0d words taken in the first write edge, %0d read as the first word",
                 c, return_first_driven[c], return_first_read[c]);
      end
      if (return_stale_drops[c] < return_first_driven[c]) begin
        errors++;
        $display("ERROR: tile return FIFO %0d: the word taken in the first write edge was not dropped as stale", c);
      end
    end
  endfunction

  // AIMED SYS_CLK RESETS
  // A first sys_clk reset before sheet 0 gives the time from a request's
  // first byte on eth_rx_ctl to the reset. Sheet 0 gives the time from its
  // trigger to the moment aimed at in sheet 1, and the request in sheet 1 is
  // sent so that its reset asserts at that moment. Presses are a multiple of
  // 80 ns apart, and requests are sent a multiple of 40 ns after the measuring
  // one, because every PLL clock and the host's receive clock repeat their
  // phases over these periods. Both sheets have no frame, so the scheduler's
  // records depend only on the job table loads, which can meet a refresh.
  //
  // To lose sheet 1's end-of-sheet record, the reset asserts after its last
  // word has entered the result FIFO and at least an edge before the bridge
  // takes that word, since the bridge leaves ready low at once but the
  // FIFO's read side takes its reset an edge later. To cut the record, it asserts a third of the way from its first to
  // its last word, early enough for the write side to refuse the rest of
  // it before its last word, across the 40 ns steps. To hold sheet 1's records, it asserts 200 ns before their first word,
  // so that the write side refuses them before any is written, and the
  // scheduler waits with a word at the write side until the flush ends.
  //
  // To cut a descriptor's delivery, the return crossings' flush begins
  // halfway between the first and the last word that the scheduler takes of
  // sheet 0's first descriptor, in sheet 2, which has the same job table and
  // frames. The flush follows the reset by the delay that the measuring reset
  // shows. The delivery lasts about 12 engine_clk cycles, so the 40 ns steps
  // suffice.
  real     aim_offset_ns;
  realtime aim_latency = 0;

  // The SDRAM controllers refresh on a count from their reset, so the press
  // period is made a multiple of the refresh interval, which is a multiple
  // of 80 ns.
  function automatic real refresh_ns();
    return real'(dut.g_channel[0].channel.ctrl.REFRESH_INTERVAL) * 8.0;
  endfunction
  int      aim_resets = 0;
  int      aim_sheet = 1;
  realtime flush_latency = 0;

  task automatic aimed_sys_reset();
    realtime to_aim, aim, send_at, step_start [2], step_latency [2], shift, best;
    int steps;
    // Sheet 1's end-of-sheet record enters the result FIFO about 65 ns later
    // after its trigger than sheet 0's, so the cut aimed from sheet 0's
    // times is moved on by 30 ns to land inside the record.
    aim_offset_ns = cut_end_record ? 30.0 : lose_end_record || cut_load_sched ? 0.0 : -200.0;
    aim_sheet = cut_load_sched ? 2 : 1;
    void'($value$plusargs("aim_offset_ns=%f", aim_offset_ns));
    wait (probes_on);
    #(5us);
    request_reset(DOMAIN_SYS);
    wait_domain_reset(DOMAIN_SYS, 1);
    aim_resets = 1;
    step_start[0] = request_frame_at;
    step_latency[0] = domain_asserted[DOMAIN_SYS] - request_frame_at;
    aim_latency = step_latency[0];
    $display("reset latency from the request's first byte: %.3f ns", aim_latency);
    if (cut_load_sched) begin
      flush_latency = return_flush_at - domain_asserted[DOMAIN_SYS];
      $display("tile return flush %.1f ns after the reset", flush_latency);
      if (flush_latency <= 0) error("no tile return flush seen after the measuring reset");
    end

    // The lost record's window is about 20 ns wide, so a second request
    // phase is found whose reset falls 20 ns off the first one's in the
    // 40 ns period. Requests start on eth_rxc edges, 8 ns apart.
    steps = 1;
    if (lose_end_record && !cut_end_record)
      for (int phase = 1; phase < 5 && steps == 1; phase++) begin
        #(10us);
        send_at = step_start[0] + $ceil(($realtime + 1us - step_start[0]) / 40.0) * 40.0 + 8.0 * phase;
        #(send_at - 1ns - $realtime);
        request_reset(DOMAIN_SYS);
        aim_resets++;
        wait_domain_reset(DOMAIN_SYS, aim_resets);
        shift = domain_asserted[DOMAIN_SYS] - step_start[0] - step_latency[0];
        shift = shift - 40.0 * $floor(shift / 40.0);
        if (shift > 10.0 && shift < 30.0) begin
          step_start[1] = request_frame_at;
          step_latency[1] = domain_asserted[DOMAIN_SYS] - request_frame_at;
          steps = 2;
        end
      end

    // The record is lost cleanly between its last write and the edge before
    // the bridge takes its last word, which sheet 0 gives. The waits on the
    // time tables poll at sys_clk edges, because a wait on an associative
    // array is a trigger that Verilator evaluates in every time step of
    // every test. The aim below uses only the times recorded in the tables.
    if (lose_end_record)
      while (!(end_read.exists(0) && trigger_time.exists(1))) @(posedge dut.sys_clk);
    else if (cut_load_sched)
      while (!(descriptor_last.exists(0) && trigger_time.exists(aim_sheet))) @(posedge dut.sys_clk);
    else
      while (!(sheet_first_word.exists(0) && trigger_time.exists(1))) @(posedge dut.sys_clk);
    to_aim = (cut_end_record ? end_first_word[0] + (end_last_word[0] - end_first_word[0]) / 3.0 :
              lose_end_record ? end_last_word[0] + (end_read[0] - 8.0 - end_last_word[0]) / 2.0 :
              cut_load_sched ? (descriptor_first[0] + descriptor_last[0]) / 2.0 - flush_latency :
              sheet_first_word[0]) - trigger_time[0];
    aim = trigger_time[aim_sheet] + to_aim + aim_offset_ns * 1ns;
    send_at = 0;
    best = 1.0e9;
    for (int step = 0; step < steps; step++) begin
      realtime candidate;
      candidate = step_start[step] + $ceil((aim - step_latency[step] - step_start[step]) / 40.0) * 40.0;
      for (int k = -1; k <= 0; k++) begin
        realtime at = candidate + 40.0 * k;
        realtime miss = at + step_latency[step] - aim;
        if (miss < 0) miss = -miss;
        if ((lose_end_record && !cut_end_record || cut_load_sched ? miss : at + step_latency[step] - aim) >= 0
            && miss < best) begin
          best = miss;
          send_at = at;
        end
      end
    end
    $display("aim %.1f ns after sheet %0d's trigger, %0d request phases, expected within %.1f ns of it",
             aim - trigger_time[aim_sheet], aim_sheet, steps, best);
    if (send_at < $realtime + 1us || host.busy) begin
      error($sformatf("no time left to aim the sys_clk reset in sheet %0d", aim_sheet));
      return;
    end
    #(send_at - 1ns - $realtime);
    request_reset(DOMAIN_SYS);
    aim_resets++;
    if (request_frame_at != send_at)
      error($sformatf("the reset request started at %.3f ns instead of %.3f ns", request_frame_at, send_at));
    wait_domain_reset(DOMAIN_SYS, aim_resets);

    if (lose_end_record) begin
      if (!end_first_word.exists(1) || !end_last_word.exists(1))
        error("the reset came before sheet 1's end-of-sheet record entered the result FIFO");
      else
        $display("sys_clk reset %.1f ns after sheet 1's end-of-sheet record began to enter the result FIFO, %.1f ns after its last word (sheet 0: last word taken %.1f ns after it entered)",
                 domain_asserted[DOMAIN_SYS] - end_first_word[1], domain_asserted[DOMAIN_SYS] - end_last_word[1],
                 end_read[0] - end_last_word[0]);
      if (cut_end_record && end_last_word.exists(1) && !(end_first_word[1] < domain_asserted[DOMAIN_SYS]
                                                         && end_last_word[1] > domain_released[DOMAIN_SYS]))
        error("the reset did not cut sheet 1's end-of-sheet record across the flush");
      if (end_read.exists(1) && end_read[1] < domain_asserted[DOMAIN_SYS])
        error($sformatf("the bridge read all of sheet 1's end-of-sheet record %.1f ns before the reset",
                        domain_asserted[DOMAIN_SYS] - end_read[1]));
    end else if (cut_load_sched) begin
      descriptor_probe_on = 1'b0;
      check_load_cut_aim();
    end else begin
      $display("sheet 0: last job table word %.1f ns before its first record word",
               sheet_first_word[0] - table_word_at[0]);
      while (!sheet_first_word.exists(1)) @(posedge dut.sys_clk);
      $display("sheet 1's first record word entered the result FIFO %.1f ns after the sys_clk reset began and %.1f ns after it ended (aimed at %.1f ns before)",
               sheet_first_word[1] - domain_asserted[DOMAIN_SYS], sheet_first_word[1] - domain_released[DOMAIN_SYS],
               -aim_offset_ns);
      if (sheet_first_word[1] < domain_released[DOMAIN_SYS])
        error("sheet 1's first record entered the result FIFO before the sys_clk reset ended");
    end
  endtask

  // The test fails when the reset missed every descriptor, so that a timing
  // change cannot turn it into a pass that tests nothing. Records of sheet 2
  // that entered the result FIFO before the release are lost and counted.
  task automatic check_load_cut_aim();
    realtime asserted = domain_asserted[DOMAIN_SYS];
    longint  first_key = longint'(aim_sheet) << 16;
    int      sheet = int'(cut_descriptor >> 16);
    if (descriptor_first.exists(first_key))
      $display("sys_clk reset %.1f ns and tile return flush %.1f ns after sheet %0d's first descriptor began to reach the scheduler (sheet 0: %.1f ns from its first word to its last, from its trigger sheet %0d's began %.1f ns after sheet 0's)",
               asserted - descriptor_first[first_key], return_flush_at - descriptor_first[first_key], aim_sheet,
               descriptor_last[0] - descriptor_first[0], aim_sheet,
               (descriptor_first[first_key] - trigger_time[aim_sheet]) - (descriptor_first[0] - trigger_time[0]));
    if (return_flush_at < asserted || cut_words <= 0) begin
      string why;
      if (return_flush_at < asserted) why = "no flush after the reset";
      else if (cut_words == 0)        why = "a descriptor was requested, none of its words taken";
      else                            why = "no descriptor was on its way";
      error({"the tile return flush cut no descriptor's delivery to the scheduler (", why, ")"});
      return;
    end
    $display("tile return flush with %0d of the %0d words of sheet %0d's descriptor %0d taken by the scheduler",
             cut_words, DESCRIPTOR_WORDS, sheet, int'(cut_descriptor[15:0]));
    if (sheet != aim_sheet) error($sformatf("the cut descriptor belongs to sheet %0d, not sheet %0d", sheet, aim_sheet));
    if (!end_read.exists(aim_sheet - 1) || end_read[aim_sheet - 1] > asserted)
      error($sformatf("sheet %0d's end-of-sheet record had not left the result FIFO when the reset began", aim_sheet - 1));
    expect_lost_records(aim_sheet);
  endtask

  // The rebuilt record leaves when sheet 2's first record reaches the bridge.
  task automatic wait_rebuilt_end(input int sheet);
    realtime give_up;
    give_up = last_line[sheet + 1] + gate_ns * 1ns + 1ms;
    while (!host.end_index.exists(sheet) && $realtime < give_up) #(1us);
    if (!host.end_index.exists(sheet)) return;
    host.ack_sheet(16'(sheet));
  endtask

  // Records held by the flush are all sent, none lost. RECORDS_SENT counts
  // sheets 1 and 2 from the second reset.
  function automatic void check_held_outcome();
    if (flow_values[REG_RESET_COUNT] != counts_before + (32'(aim_resets) << 16)) begin
      errors++;
      $display("ERROR: RESET_COUNT %08h, expected %08h (%0d sys_clk resets)", flow_values[REG_RESET_COUNT],
               counts_before + (32'(aim_resets) << 16), aim_resets);
    end
    check_alone(DOMAIN_SYS);
    if (host.epoch != flow_epoch_before + 8'(aim_resets)) begin
      errors++;
      $display("ERROR: epoch %0d after %0d sys_clk resets, expected %0d", host.epoch, aim_resets,
               flow_epoch_before + 8'(aim_resets));
    end
    flow_expect_value("JOBS_DONE", ADDR_JOBS_DONE, 32'd21);
    flow_expect_value("RECORDS_SENT", ADDR_RECORDS_SENT, 32'd16);
    flow_expect_value("RESULTS_LOST", ADDR_RESULTS_LOST, 32'h0);
    if (host.lost_flags != lost_flags_before) begin
      errors++;
      $display("ERROR: an end packet has LOST set, but no record was lost");
    end
  endfunction

  // Every load request still gets exactly one load_done, and every job of
  // sheets 2 and 3 ends as the model has it, less the records lost in the
  // result path. RECORDS_SENT counts sheets 2 and 3 from the aimed reset.
  function automatic void check_load_cut_outcome();
    if (flow_values[REG_RESET_COUNT] != counts_before + (32'(aim_resets) << 16)) begin
      errors++;
      $display("ERROR: RESET_COUNT %08h, expected %08h (%0d sys_clk resets)", flow_values[REG_RESET_COUNT],
               counts_before + (32'(aim_resets) << 16), aim_resets);
    end
    check_alone(DOMAIN_SYS);
    if (host.epoch != flow_epoch_before + 8'(aim_resets)) begin
      errors++;
      $display("ERROR: epoch %0d after %0d sys_clk resets, expected %0d", host.epoch, aim_resets,
               flow_epoch_before + 8'(aim_resets));
    end
    flow_expect_value("JOBS_DONE", ADDR_JOBS_DONE, 32'd28);
    flow_expect_value("RECORDS_SENT", ADDR_RECORDS_SENT, 32'd16 - 32'(lost_keys.size()));
    flow_expect_value("RESULTS_LOST", ADDR_RESULTS_LOST, 32'(lost_keys.size()));
    if (lost_keys.size() == 0 && host.lost_flags != lost_flags_before) begin
      errors++;
      $display("ERROR: an end packet has LOST set, but no record was lost");
    end
    if (!reset_during_load) begin
      errors++;
      $display("ERROR: no tile load was pending when the sys_clk reset began");
    end
    if (loads_done != loads_requested) begin
      errors++;
      $display("ERROR: %0d load requests and %0d load_done pulses", loads_requested, loads_done);
    end
  endfunction

  // The end packet of the rebuilt record has LOST set on every copy and
  // leaves before sheet 2's first packet. Sheet 1 has no gate time of its
  // own, so the time check leaves it out.
  function automatic void check_rebuilt_outcome();
    if (flow_values[REG_RESET_COUNT] != counts_before + (32'(aim_resets) << 16)) begin
      errors++;
      $display("ERROR: RESET_COUNT %08h, expected %08h (%0d sys_clk resets)", flow_values[REG_RESET_COUNT],
               counts_before + (32'(aim_resets) << 16), aim_resets);
    end
    check_alone(DOMAIN_SYS);
    if (host.epoch != flow_epoch_before + 8'(aim_resets)) begin
      errors++;
      $display("ERROR: epoch %0d after %0d sys_clk resets, expected %0d", host.epoch, aim_resets,
               flow_epoch_before + 8'(aim_resets));
    end
    flow_expect_value("JOBS_DONE", ADDR_JOBS_DONE, 32'd21);
    flow_expect_value("RECORDS_SENT", ADDR_RECORDS_SENT, 32'd9);
    flow_expect_value("RESULTS_LOST", ADDR_RESULTS_LOST, 32'h0001_0000);
    if (!host.end_copies.exists(1) || host.lost_flags - lost_flags_before != host.end_copies[1]) begin
      errors++;
      $display("ERROR: %0d end packets with LOST set, expected every copy of sheet 1's end packet (%0d) and no other",
               host.lost_flags - lost_flags_before, host.end_copies.exists(1) ? host.end_copies[1] : 0);
    end
    if (host.end_packet_at.exists(1) && host.first_packet_at.exists(2)) begin
      $display("sheet 1's rebuilt end packet %.1f us before sheet 2's first packet",
               (host.first_packet_at[2] - host.end_packet_at[1]) / 1000.0);
      if (host.end_packet_at[1] > host.first_packet_at[2]) begin
        errors++;
        $display("ERROR: sheet 1's end packet came after sheet 2's first packet");
      end
    end
    last_line.delete(1);
  endfunction

  // CHECKS AFTER THE SHEETS
  logic [31:0] counts_before;
  logic [7:0]  flow_epoch_before;
  int          lost_flags_before;

  function automatic void check_reset_outcome();
    if (reset_domain < 0 || reset_domain == DOMAIN_GLOBAL) return;
    if (flow_values[REG_RESET_COUNT] != counts_before + (32'(1) << (8 * reset_domain))) begin
      errors++;
      $display("%t ERROR: RESET_COUNT %08h after the %s reset, expected %08h", $realtime,
               flow_values[REG_RESET_COUNT], domain_name[reset_domain],
               counts_before + (32'(1) << (8 * reset_domain)));
    end
    check_alone(reset_domain);
    case (reset_domain)
      DOMAIN_CAMERA_A, DOMAIN_CAMERA_B: begin
        $display("camera %s had %0d bytes of sheet 0's frame left when its reset began",
                 reset_domain == 0 ? "A" : "B", camera_bytes_left[reset_domain]);
        if (camera_bytes_left[reset_domain] == 0) begin
          errors++;
          $display("ERROR: the camera reset came after the frame of sheet 0 had ended");
        end
        flow_expect_value("CLOCK_LOSSES", (reset_domain == 0 ? REG_CAM_A : REG_CAM_B) + CAM_CLOCK_LOSSES, 32'd0);
        $display("lines of sheet 0's frame that never reached builder %s:%s", reset_domain == 0 ? "A" : "B",
                 lines_missing(1'(reset_domain), 1, frame_height));
        if (port_first_word_seen[2 + reset_domain] && port_first_word[2 + reset_domain][3:2] != 2'b01) begin
          errors++;
          $display("ERROR: the first word read from the camera's pixel FIFO after the reset is no line header");
        end
      end
      DOMAIN_ENGINE: begin
        // The job counters live in engine_clk and count from the reset on:
        // the restarted sheet and the one after it, seven jobs each.
        $display("engine_clk reset in sheet %0d with %0d of its records in the result path, %0d records repeated",
                 engine_reset_sheet, engine_records_before,
                 scoreboard.records_taken - 16);
        flow_expect_value("JOBS_DONE", ADDR_JOBS_DONE, 32'(7 * (2 - engine_reset_sheet)));
        $display("engine_clk reset %.1f ns off its aim, %.1f ns into a stretch with %0d tile loads pending",
                 domain_asserted[DOMAIN_ENGINE] - engine_aim,
                 reset_stretch_from < 0 ? 0.0 : domain_asserted[DOMAIN_ENGINE] - reset_stretch_from,
                 tiles_held_at_reset);
        if (tiles_held_at_reset == 0) begin
          errors++;
          $display("ERROR: no tile load was held by the tile distribution when the engine_clk reset began");
        end
        if (records_at_reset == 0) begin
          errors++;
          $display("ERROR: no record of sheet %0d had entered the result FIFO when the engine_clk reset began",
                   engine_reset_sheet);
        end
      end
      default: begin
        if (host.epoch != flow_epoch_before + 8'd1) begin
          errors++;
          $display("ERROR: epoch %0d after the sys_clk reset, expected %0d", host.epoch, flow_epoch_before + 8'd1);
        end
        // The job counters live in engine_clk, so a sys_clk reset leaves them
        // counting every job of both sheets, lost records included.
        flow_expect_value("JOBS_DONE", ADDR_JOBS_DONE, 32'd14);
        // RECORDS_SENT lives in sys_clk and counts from the reset.
        flow_expect_value("RECORDS_SENT", ADDR_RECORDS_SENT, 32'd16 - 32'(lost_keys.size()));
        if (reset_in_frame) begin
          $display("the sys_clk reset began with %0d bytes of sheet 0's frames still to send", camera_bytes_at_sys_reset);
          if (camera_bytes_at_sys_reset == 0) begin
            errors++;
            $display("ERROR: the sys_clk reset came after sheet 0's frames had ended");
          end
          for (int h = 0; h < 2; h++)
            $display("lines of sheet 0's frame that never reached builder %s:%s", h == 0 ? "A" : "B",
                     lines_missing(1'(h), 1, frame_height));
        end
        if (reset_on_records) begin
          flow_expect_value("RESULTS_LOST", ADDR_RESULTS_LOST, 32'(lost_keys.size()));
          if (lost_keys.size() == 0) begin
            errors++;
            $display("ERROR: no record of sheet 0 was in the result path when the sys_clk reset began");
          end
          if (!host.end_copies.exists(0) || host.lost_flags - lost_flags_before != host.end_copies[0]) begin
            errors++;
            $display("ERROR: %0d end packets with LOST set, expected every copy of sheet 0's end packet (%0d) and no other",
                     host.lost_flags - lost_flags_before, host.end_copies.exists(0) ? host.end_copies[0] : 0);
          end
        end else begin
          if (lost_keys.size() != 0) begin
            errors++;
            $display("ERROR: %0d records of sheet 0 entered the result FIFO before the reset", lost_keys.size());
          end
          if (host.lost_flags != lost_flags_before) begin
            errors++;
            $display("ERROR: an end packet has LOST set, but no record was lost");
          end
        end
      end
    endcase
    if (reset_domain == DOMAIN_SYS || reset_domain == DOMAIN_ENGINE) begin
      if (!reset_during_load && !reset_on_records && !reset_in_frame) begin
        errors++;
        $display("ERROR: no tile load was pending when the %s reset began", domain_name[reset_domain]);
      end
      if (loads_done != loads_requested) begin
        errors++;
        $display("ERROR: %0d load requests and %0d load_done pulses", loads_requested, loads_done);
      end
    end
  endfunction

  function automatic void check_global_outcome();
    if (reset_domain != DOMAIN_GLOBAL) return;
    if (domain_resets[DOMAIN_GLOBAL] != 1) begin
      errors++;
      $display("ERROR: the PLLs lost lock %0d times, expected once", domain_resets[DOMAIN_GLOBAL]);
    end
    if (!idle_checked) begin
      errors++;
      $display("ERROR: the outputs were not sampled while the global reset was asserted");
    end
    if (txc_edges_unlocked != 0) begin
      errors++;
      $display("ERROR: eth_txc rose %0d times while the global reset was asserted, first at %.3f us",
               txc_edges_unlocked, txc_first_unlocked / 1000.0);
    end
  endfunction

  // THE FLOW
  task automatic custom_flow();
    logic [15:0] after [$];
    if (reset_domain >= 0) set_drift();
    for (int phase = 0; phase < flow_phases; phase++) begin
      if (phase == 1) begin
        // Back from power-up: a new session, registers at their reset values.
        flow_forget();
        wait_ready();
        sdram_a.gap_reported = 1'b0;
        sdram_b.gap_reported = 1'b0;
        if (host.epoch != 8'd0) error($sformatf("epoch %0d after the global reset, expected 0", host.epoch));
        after = '{REG_SCRATCH, REG_RESET_COUNT, ADDR_SHEET_COUNT, ADDR_FRAME_WIDTH};
        flow_read_values(after);
      end
      prepare(flow_scenario);
      if (lose_end_record || hold_records || cut_load_sched || reset_domain == DOMAIN_ENGINE)
        period_ns = $ceil(period_ns / refresh_ns()) * refresh_ns();
      if (phase == 0 && reset_domain == DOMAIN_GLOBAL) host.reg_write(REG_SCRATCH, 32'h5A5A_0001);
      if (phase == 0) mark_domains();
      expect_flow_sheets(flow_sheets);
      expect_outcomes();
      read_register(REG_RESET_COUNT, counts_before);
      flow_epoch_before = host.epoch;
      lost_flags_before = host.lost_flags;
      watchdog_at = watchdog_at + 2ms + (unplug_camera_b ? 1ms : 0);
      fork
        run_flow_sheets(phase + 1 < flow_phases ? 1 : flow_sheets, phase + 1 == flow_phases);
        flow_inject(phase);
      join
      if (reset_on_records) begin
        foreach (lost_keys[i])
          if (scoreboard.received.exists(lost_keys[i]))
            error($sformatf("record of job %0d, lost in the reset, reached the host", int'(lost_keys[i][15:0])));
      end else if (reset_domain == DOMAIN_SYS && !cut_load_sched)
        foreach (result_entered[k])
          if (int'(k >> 16) == 0 && result_entered[k] < domain_asserted[DOMAIN_SYS]) lost_keys.push_back(k);
      if (phase + 1 < flow_phases && scoreboard.records_taken != 0)
        error($sformatf("%0d records of the interrupted sheet reached the host", scoreboard.records_taken));
    end
    if (first_cycle_host && !host_first_done) error("no request was answered from the first receive cycle");
    if (first_cycle_camera)
      for (int h = 0; h < 2; h++) begin
        if (reset_domain != DOMAIN_SYS && reset_domain != h) continue;
        if (!camera_first_done[h])
          error($sformatf("camera %s: no line locked from the first word clock cycle after the %s reset",
                          h == 0 ? "A" : "B", domain_name[reset_domain]));
        else if (!line_verdict[h].exists(first_line_key[h]))
          error($sformatf("line %0d of frame %0d, locked in the first cycle, never reached builder %s",
                          first_line_key[h] & 32'hFFFF, first_line_key[h] >> 16, h == 0 ? "A" : "B"));
        else if (line_verdict[h][first_line_key[h]] != 0)
          error($sformatf("line %0d of frame %0d, locked in the first cycle, reached builder %s with verdict %0d",
                          first_line_key[h] & 32'hFFFF, first_line_key[h] >> 16, h == 0 ? "A" : "B",
                          line_verdict[h][first_line_key[h]]));
        else $display("line %0d of frame %0d, locked in the first cycle after the %s reset, reached builder %s good",
                      first_line_key[h] & 32'hFFFF, first_line_key[h] >> 16, domain_name[reset_domain],
                      h == 0 ? "A" : "B");
      end
    if (first_cycle_return) check_return_first_cycle();
    if (first_cycle_host && reset_domain == DOMAIN_SYS) begin
      after = '{REG_SCRATCH};
      flow_read_values(after);
      flow_expect_value("SCRATCH written in the first receive cycle", REG_SCRATCH, FIRST_CYCLE_SCRATCH);
    end
    if (flow_phases == 2) begin
      flow_expect_value("SCRATCH", REG_SCRATCH, 32'h0);
      flow_expect_value("RESET_COUNT", REG_RESET_COUNT, 32'h0);
      flow_expect_value("SHEET_COUNT", ADDR_SHEET_COUNT, 32'h0);
      flow_expect_value("FRAME_WIDTH", ADDR_FRAME_WIDTH, 32'd1600);
    end
    host_memory_access();
    after = '{REG_RESET_COUNT, ADDR_JOBS_DONE, ADDR_RECORDS_SENT, ADDR_RESULTS_LOST, REG_CAM_A + CAM_CLOCK_LOSSES,
              REG_CAM_B + CAM_CLOCK_LOSSES};
    flow_read_values(after);
    if (lose_end_record) check_rebuilt_outcome();
    else if (hold_records) check_held_outcome();
    else if (cut_load_sched) check_load_cut_outcome();
    else check_reset_outcome();
    check_global_outcome();
    check_review_outcome();
    if (reset_domain >= 0) check_ports(reset_domain);
  endtask

  task automatic body_resets(input string name);
    if (choose_resets(name) || choose_review(name)) custom_flow();
  endtask
