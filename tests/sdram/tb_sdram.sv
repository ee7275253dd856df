`timescale 1ns/1ps

package tb_sdram_pkg;
  import fg_pkg::*;

  logic [31:0] ref_mem [int];            // what each address must hold
  bit          unknown [int];            // cut short by a reset, either value allowed
  int          errors = 0;

  localparam int PRELOAD_FIRST_LINE = 6144;
  localparam int PRELOAD_LINES      = 128;

  function automatic logic [31:0] preload_value(input int address);
    return 32'(address) * 32'h9E3779B1 ^ 32'h5A5A0F0F;
  endfunction

  function automatic logic [31:0] expected(input int address);
    if (ref_mem.exists(address)) return ref_mem[address];
    return 32'h0;
  endfunction

  // PORT MODES
  typedef enum int {IDLE, RANDOM, SATURATE, PACED, TILES, SCRIPT} mode_t;
endpackage

// Traffic source and checker of one arbiter port.
module port_driver
  import fg_pkg::*;
  import tb_sdram_pkg::*;
#(
  parameter int PORT = 0,
  parameter int SEED = 1
) (
  input  logic        clk,
  input  logic        rst,
  input  mode_t       mode,
  input  real         pace,              // words per cycle in PACED mode
  input  logic        inject,            // present inject_cmd as the reset ends
  input  mem_cmd_t    inject_cmd,
  output logic        cmd_valid,
  input  logic        cmd_ready,
  output mem_cmd_t    cmd,
  output logic        wr_valid,
  input  logic        wr_ready,
  output logic [31:0] wr_data,
  input  logic        rd_valid,
  input  logic        rd_last,
  input  logic [31:0] rd_data,
  output int          bursts,
  output int          words,
  output int          outstanding
);

  int          state = SEED;
  longint      cycle = 0;
  logic [31:0] write_queue [$];
  int          write_addr_queue [$];
  int          read_queue [$];             // expected addresses, -1 after the last word
  logic [31:0] read_value_queue [$];       // expected words, taken when the command is accepted
  real         credit = 0.0;
  int          tile_line = PRELOAD_FIRST_LINE, tile_rows_left = 0, tile_column = 0, tile_words = 0;
  int          pace_step = 0;
  mem_cmd_t    script [$];                 // commands of SCRIPT mode, in order

  function automatic int rnd(input int range);
    return int'($unsigned($random(state)) % range);
  endfunction

  function automatic mem_cmd_t make_command();
    mem_cmd_t c;
    int line, column, length;
    if (mode == SCRIPT) return script.pop_front();
    c.write = 1'b0;
    unique case (PORT)
      0: begin                             // own pyramid lines, G0 then G1 and G2
        c.write = 1'b1;
        if (mode == PACED) begin
          length = pace_step % 4 == 3 ? 100 : (pace_step % 2 == 1 ? 200 : 400);
          pace_step++;
        end else begin
          length = rnd(3) == 0 ? 400 : 1 + rnd(200);
        end
        line = rnd(2) == 0 ? rnd(1024) : 2048 + rnd(512);
        column = 0;
      end
      1: begin                             // mirrored G1 and G2
        c.write = 1'b1;
        length = mode == PACED ? (pace_step % 2 == 0 ? 200 : 100) : 1 + rnd(200);
        pace_step++;
        line = 2048 + 1024 + rnd(512);
        column = 0;
      end
      2: begin                             // tile rows from the preloaded lines
        if (tile_rows_left == 0) begin
          tile_rows_left = mode == TILES ? 64 : 1 + rnd(64);
          tile_line = PRELOAD_FIRST_LINE + rnd(PRELOAD_LINES - 64);
          tile_words = mode == TILES ? 32 : 4 + 4 * rnd(8);
          tile_column = rnd(512 - tile_words);
        end
        line = tile_line;
        column = tile_column;
        length = tile_words;
        tile_line++;
        tile_rows_left--;
      end
      3: begin                             // result ring records
        c.write = 1'b1;
        line = 9216 + rnd(192);
        column = 8 * rnd(64);
        length = 8;
      end
      default: begin                       // host reads and writes in the job tables
        c.write = rnd(2) == 0;
        line = 8192 + rnd(16);
        length = 1 + rnd(64);
        column = rnd(512 - length);
      end
    endcase
    c.addr = word_addr_t'(line * 512 + column);
    c.len = 10'(length);
    return c;
  endfunction

  function automatic bit want_command();
    unique case (mode)
      IDLE:     return 0;
      RANDOM:   return rnd(PORT < 2 ? 2048 : 64) == 0;
      PACED:    return credit >= 0.0;
      SCRIPT:   return script.size() != 0;
      default:  return 1;
    endcase
  endfunction

  task automatic accept(input mem_cmd_t c);
    int address;
    bursts++;
    for (int i = 0; i < int'(c.len); i++) begin
      address = int'(c.addr) + i;
      if (c.write) begin
        logic [31:0] value;
        value = $random(state);
        ref_mem[address] = value;
        unknown.delete(address);
        write_queue.push_back(value);
        write_addr_queue.push_back(address);
      end else begin
        read_queue.push_back(address);
        read_value_queue.push_back(expected(address));
      end
    end
    if (!c.write) read_queue.push_back(-1);
    if (mode == PACED) credit -= real'(c.len);
  endtask

  // A reset drops every accepted burst. Words still queued may or may not
  // have reached the SDRAM, and so may words already taken by the port,
  // because the channel can hold a taken word until its burst runs. A taken
  // word that the SDRAM does not hold when the reset comes is uncertain.
  longint recent_write [int];
  bit     in_reset = 0;

  task automatic flush();
    foreach (write_addr_queue[i]) unknown[write_addr_queue[i]] = 1;
    foreach (recent_write[address])
      if (tb_sdram.memory.peek(address) !== ref_mem[address]) unknown[address] = 1;
    write_queue.delete();
    write_addr_queue.delete();
    read_queue.delete();
    read_value_queue.delete();
  endtask

  always @(posedge clk) begin
    cycle++;
    if (rst) begin
      if (cmd_ready) begin
        $error("port %0d: command accepted in reset", PORT);
        errors++;
      end
      if (!in_reset) flush();
      in_reset = 1;
      cmd_valid <= inject;
      cmd       <= inject_cmd;
      wr_valid  <= 1'b0;
    end else begin
      in_reset = 0;
      if (mode == PACED) credit += pace;

      // write data
      if (wr_valid && wr_ready) begin
        if (write_queue.size() == 0) begin
          $error("port %0d: write data taken beyond the burst", PORT);
          errors++;
        end else begin
          void'(write_queue.pop_front());
          recent_write[write_addr_queue[0]] = cycle;
          void'(write_addr_queue.pop_front());
          words++;
        end
      end

      // read data
      if (rd_valid) begin
        int address;
        words++;
        if (read_queue.size() == 0 || read_queue[0] < 0) begin
          $error("port %0d: read word without a request", PORT);
          errors++;
        end else begin
          logic [31:0] value;
          address = read_queue.pop_front();
          value = read_value_queue.pop_front();
          if (!unknown.exists(address) && rd_data !== value) begin
            $error("port %0d: read %h at %06h, expected %h", PORT, rd_data, address, value);
            errors++;
          end
          if (rd_last != (read_queue[0] < 0)) begin
            $error("port %0d: rd_last %b at %06h", PORT, rd_last, address);
            errors++;
          end
          if (read_queue[0] < 0) void'(read_queue.pop_front());
        end
      end

      // commands
      if (cmd_valid && cmd_ready) accept(cmd);
      if (!cmd_valid || cmd_ready) begin
        if (want_command()) begin
          cmd_valid <= 1'b1;
          cmd <= make_command();
        end else begin
          cmd_valid <= 1'b0;
        end
      end

      wr_valid <= write_queue.size() != 0 && !(PORT == 4 && rnd(4) == 0);
      wr_data  <= write_queue.size() != 0 ? write_queue[0] : 32'hx;
    end
  end

  assign outstanding = write_queue.size() + read_queue.size();

  initial begin
    cmd_valid = 0;
    wr_valid = 0;
    bursts = 0;
    words = 0;
  end

endmodule

module tb_sdram;
  import fg_pkg::*;
  import tb_sdram_pkg::*;

  // CLOCKS
  // sdram_pad_clk lags sys_clk by 2.5 ns, the phase of the clock plan.
  // clock_on low stops both clocks low, as a stopped oscillator does.
  logic clk = 0, pad_clk = 0, clock_on = 1;
  always #4.0 clk = clock_on ? ~clk : 1'b0;
  always @(clk) pad_clk <= #2.5 clk;

  logic rst = 1, cold_rst = 1;

  // DUT
  logic [4:0]  cmd_valid, cmd_ready, wr_valid, wr_ready, rd_valid, rd_last;
  mem_cmd_t    cmd [5];
  logic [31:0] wr_data [5], rd_data;
  logic        init_done, window_start = 0, window_end = 0;
  logic [31:0] port_words [5], window_words [5], window_cycles;
  logic [15:0] host_latency_window, host_latency_max;

  logic        cke, cs_n, ras_n, cas_n, we_n, dq_oe;
  logic [1:0]  ba;
  logic [11:0] a;
  logic [3:0]  dqm;
  logic [31:0] dq_out, dq_in;

  logic        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [11:0] sdram_a;
  logic [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;

  sdram_channel dut (
    .clk, .rst, .rst_ctrl(rst), .cold_rst,
    .cmd_valid, .cmd_ready, .cmd, .wr_valid, .wr_ready, .wr_data, .rd_valid, .rd_last, .rd_data,
    .init_done, .window_start, .window_end, .port_words, .window_words, .window_cycles,
    .host_latency_window, .host_latency_max,
    .sdram_cke(cke), .sdram_cs_n(cs_n), .sdram_ras_n(ras_n), .sdram_cas_n(cas_n), .sdram_we_n(we_n),
    .sdram_ba(ba), .sdram_a(a), .sdram_dqm(dqm), .sdram_dq_out(dq_out), .sdram_dq_oe(dq_oe),
    .sdram_dq_in(dq_in));

  sdram_phy phy (
    .clk, .pad_clk, .rst(cold_rst),
    .cke, .cs_n, .ras_n, .cas_n, .we_n, .ba, .a, .dqm, .dq_out, .dq_oe, .dq_in,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq);

  // The DQ net has no Z in this simulator, so the release is read at the tristate registers.
  logic [31:0] dq_released;
  for (genvar i = 0; i < 32; i++) begin : g_release
    assign dq_released[i] = phy.g_dq[i].tristate;
  end

  sdram_model #(.NAME("sdram0")) memory (
    .clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n), .cas_n(sdram_cas_n),
    .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm), .dq(sdram_dq));

  // PORTS
  mode_t    mode [5];
  real      pace [5];
  logic     inject [5];
  mem_cmd_t inject_cmd;
  int    bursts [5], words [5], outstanding [5];

  for (genvar p = 0; p < 5; p++) begin : g_port
    port_driver #(.PORT(p), .SEED(p * 7919 + 13)) driver (
      .clk, .rst, .mode(mode[p]), .pace(pace[p]), .inject(inject[p]), .inject_cmd,
      .cmd_valid(cmd_valid[p]), .cmd_ready(cmd_ready[p]), .cmd(cmd[p]),
      .wr_valid(wr_valid[p]), .wr_ready(wr_ready[p]), .wr_data(wr_data[p]),
      .rd_valid(rd_valid[p]), .rd_last(rd_last[p]), .rd_data(rd_data),
      .bursts(bursts[p]), .words(words[p]), .outstanding(outstanding[p]));
  end

  // HELPERS
  task automatic set_modes(input mode_t m0, m1, m2, m3, m4);
    mode[0] = m0; mode[1] = m1; mode[2] = m2; mode[3] = m3; mode[4] = m4;
  endtask

  task automatic drain();
    set_modes(IDLE, IDLE, IDLE, IDLE, IDLE);
    repeat (20) @(posedge clk);
    wait (outstanding[0] + outstanding[1] + outstanding[2] + outstanding[3] + outstanding[4] == 0 &&
          cmd_valid == 0);
    repeat (20) @(posedge clk);
  endtask

  int passed = 0, failed = 0;

  task automatic check(input string name, input bit ok, input string detail);
    if (ok) passed++; else failed++;
    $display("%s %s: %s", ok ? "PASS" : "FAIL", name, detail);
  endtask

  function automatic int model_words();
    return memory.read_count + memory.write_count;
  endfunction

  // PRELOAD
  initial begin
    int fd;
    string file;
    if (!$value$plusargs("preload=%s", file)) file = "sdram_preload.hex";
    fd = $fopen(file, "w");
    $fdisplay(fd, "// tile source lines, written by tb_sdram");
    $fdisplay(fd, "@%06h", PRELOAD_FIRST_LINE * 512);
    for (int i = 0; i < PRELOAD_LINES * 512; i++) begin
      ref_mem[PRELOAD_FIRST_LINE * 512 + i] = preload_value(PRELOAD_FIRST_LINE * 512 + i);
      $fdisplay(fd, "%08h", preload_value(PRELOAD_FIRST_LINE * 512 + i));
    end
    $fclose(fd);
    memory.preload(file);
  end

  // SEQUENCE
  initial begin
    int start_words, total, host_bursts, all_bursts, start_bursts [5], start_refreshes, refreshes;
    real efficiency;
    bit accepted;

    set_modes(IDLE, IDLE, IDLE, IDLE, IDLE);
    for (int p = 0; p < 5; p++) begin
      pace[p] = 0.0;
      inject[p] = 1'b0;
    end
    repeat (10) @(posedge clk);
    cold_rst <= 0;
    rst <= 0;

    // initialization
    wait (init_done);
    check("init", memory.fail_count == 0 && $realtime > 100000.0,
          $sformatf("ready at %.1f us, %0d model errors", $realtime / 1000.0, memory.fail_count));

    // read capture edge
    // The host port writes 64 words, reads them as one burst, writes them
    // again straight after the reads, and reads them as 64 single words. The
    // model drives each word at the pins only inside the I/O budget's read
    // window, so a capture at another edge reads a neighbouring or inverted
    // word, and it fails a write burst that meets the read data on the pins.
    begin
      mem_cmd_t c;
      int start_errors, start_words;
      start_errors = errors;
      start_words = words[4];
      c.addr = word_addr_t'(32'h300200);
      c.len = 10'd64;
      c.write = 1'b1;
      g_port[4].driver.script.push_back(c);
      c.write = 1'b0;
      g_port[4].driver.script.push_back(c);
      c.write = 1'b1;
      g_port[4].driver.script.push_back(c);
      for (int i = 0; i < 64; i++) begin
        c.addr = word_addr_t'(32'h300200 + i);
        c.len = 10'd1;
        c.write = 1'b0;
        g_port[4].driver.script.push_back(c);
      end
      set_modes(IDLE, IDLE, IDLE, IDLE, SCRIPT);
      while (g_port[4].driver.script.size() != 0) @(posedge clk);
      drain();
      check("read capture", errors == start_errors && words[4] - start_words == 256 && memory.fail_count == 0,
            $sformatf("%0d of 128 words read back wrong, %0d words moved (256), %0d model errors",
                      errors - start_errors, words[4] - start_words, memory.fail_count));
    end

    // random traffic on all ports
    set_modes(RANDOM, RANDOM, RANDOM, RANDOM, RANDOM);
    repeat (40000) @(posedge clk);
    drain();
    check("random", errors == 0 && memory.fail_count == 0,
          $sformatf("bursts %0d %0d %0d %0d %0d, %0d errors, %0d model errors",
                    bursts[0], bursts[1], bursts[2], bursts[3], bursts[4], errors, memory.fail_count));

    // efficiency on pyramid line writes and tile row reads
    pace[0] = 400.0 / 2025.0 + 200.0 / 4050.0 + 100.0 / 8100.0;
    pace[1] = 200.0 / 4050.0 + 100.0 / 8100.0;
    set_modes(PACED, PACED, SATURATE, IDLE, IDLE);
    repeat (2000) @(posedge clk);
    start_words = model_words();
    repeat (60000) @(posedge clk);
    total = model_words() - start_words;
    efficiency = real'(total) / 60000.0;
    drain();
    check("efficiency", efficiency >= 0.70 && errors == 0 && memory.fail_count == 0,
          $sformatf("%.1f%% of 60000 cycles carry data (%0d words), target 70%%", 100.0 * efficiency, total));

    // look-ahead: back-to-back 32-word tile rows from consecutive lines
    set_modes(IDLE, IDLE, TILES, IDLE, IDLE);
    repeat (500) @(posedge clk);
    start_words = model_words();
    repeat (20000) @(posedge clk);
    total = model_words() - start_words;
    efficiency = real'(total) / 20000.0;
    drain();
    check("look-ahead", efficiency >= 0.90 && errors == 0,
          $sformatf("%.1f%% of 20000 cycles carry data on 32-word rows, 90%% needs the next row opened early",
                    100.0 * efficiency));

    // host share with every port saturated, and refresh under that load
    for (int p = 0; p < 5; p++) start_bursts[p] = bursts[p];
    start_refreshes = memory.refresh_count;
    window_start <= 1;
    @(posedge clk);
    window_start <= 0;
    set_modes(SATURATE, SATURATE, SATURATE, SATURATE, SATURATE);
    repeat (60000) @(posedge clk);
    window_end <= 1;
    @(posedge clk);
    window_end <= 0;
    refreshes = memory.refresh_count - start_refreshes;
    host_bursts = bursts[4] - start_bursts[4];
    all_bursts = 0;
    for (int p = 0; p < 5; p++) all_bursts += bursts[p] - start_bursts[p];
    drain();
    check("host share", host_bursts * 16 >= all_bursts - 16 && errors == 0 && memory.fail_count == 0,
          $sformatf("host %0d of %0d bursts, worst host latency %0d cycles in the window",
                    host_bursts, all_bursts, host_latency_window));
    check("refresh under load", refreshes >= 60000 / 1700 - 1 && memory.fail_count == 0,
          $sformatf("%0d refreshes in 60000 saturated cycles, none late", refreshes));
    $display("port words in the window: %0d %0d %0d %0d %0d over %0d cycles",
             window_words[0], window_words[1], window_words[2], window_words[3], window_words[4],
             window_cycles);

    // sys_clk reset alone in mid-traffic, then an access in the first ready cycle after it
    for (int round = 0; round < 3; round++) begin
      mem_cmd_t c;
      int port, ready_edges;
      port = round == 0 ? 0 : (round == 1 ? 2 : 4);
      c.write = port != 2;
      c.addr = word_addr_t'(port == 0 ? 700 * 512 : (port == 2 ? (PRELOAD_FIRST_LINE + 5) * 512 + 33 : 8200 * 512 + 17));
      c.len = port == 0 ? 10'd400 : 10'd4;
      if (port == 0)      set_modes(IDLE, RANDOM, SATURATE, RANDOM, RANDOM);
      else if (port == 2) set_modes(RANDOM, RANDOM, IDLE, RANDOM, RANDOM);
      else                set_modes(IDLE, IDLE, IDLE, IDLE, IDLE);
      // Reset edges are placed 1 ns after the clock so that the testbench
      // and the design see them at the same clock edge.
      repeat (1000 + 777 * round) @(posedge clk);
      #1 rst = 1;
      inject_cmd = c;
      repeat (39) @(posedge clk);
      inject[port] = 1'b1;
      @(posedge clk);
      #1 rst = 0;
      inject[port] = 1'b0;
      // The ready leaves a flop that the reset clears, so it rises at the
      // first edge after the release, and the waiting command must be taken
      // in that first ready cycle.
      ready_edges = 0;
      #0.1;
      while (!cmd_ready[port] && ready_edges < 4) begin
        @(posedge clk);
        #0.1 ready_edges++;
      end
      accepted = cmd_valid[port] && cmd_ready[port] && ready_edges <= 1;
      check($sformatf("reset %0d", round), accepted,
            $sformatf("port %0d %s accepted in the first ready cycle, %0d edge(s) after the release", port,
                      c.write ? "write" : "read", ready_edges));
      set_modes(RANDOM, RANDOM, SATURATE, RANDOM, RANDOM);
    end
    repeat (5000) @(posedge clk);
    drain();
    // read back the first-cycle write with the rest of the host area
    set_modes(IDLE, IDLE, IDLE, IDLE, RANDOM);
    repeat (5000) @(posedge clk);
    drain();
    check("reset traffic", errors == 0 && memory.fail_count == 0,
          $sformatf("%0d errors, %0d model errors", errors, memory.fail_count));

    // final contents
    begin
      int mismatches = 0, compared = 0;
      foreach (ref_mem[address])
        if (!unknown.exists(address)) begin
          compared++;
          if (memory.peek(address) !== ref_mem[address]) begin
            if (mismatches < 5) $error("contents at %06h: %h, expected %h", address, memory.peek(address), ref_mem[address]);
            mismatches++;
          end
        end
      check("contents", mismatches == 0, $sformatf("%0d words compared, %0d differ, %0d uncertain after resets",
                                                  compared, mismatches, unknown.num()));
    end
    check("model", memory.fail_count == 0, $sformatf("%0d timing or protocol errors, %0d refreshes",
                                                    memory.fail_count, memory.refresh_count));

    // global reset with the clock stopped in a write burst
    // The pins must reach their idle levels from the reset alone, with no
    // clock edge. The model is not consulted after this point, because the
    // stopped clock breaks its refresh rule.
    begin
      string busy_pins, idle_pins;
      set_modes(SATURATE, IDLE, IDLE, IDLE, IDLE);
      wait (sdram_cke === 1'b1 && sdram_cs_n === 1'b0 && dq_released === 32'h0 && sdram_dqm === 4'h0);
      @(negedge clk);
      clock_on = 0;
      #20;
      busy_pins = $sformatf("cke %b cs_n %b ras_n %b cas_n %b we_n %b dqm %h dq released %h", sdram_cke,
                            sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_dqm, dq_released);
      cold_rst = 1;
      rst = 1;
      #1;
      idle_pins = $sformatf("cke %b cs_n %b ras_n %b cas_n %b we_n %b dqm %h dq released %h", sdram_cke,
                            sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_dqm, dq_released);
      check("stopped-clock reset",
            sdram_cke === 1'b0 && {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} === 4'b1111 &&
            sdram_dqm === 4'hF && dq_released === 32'hFFFF_FFFF,
            $sformatf("stopped in a write (%s), 1 ns after the reset: %s", busy_pins, idle_pins));
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #200ms;
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
