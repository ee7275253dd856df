`timescale 1ns/1ps
// Unit testbench of the Ethernet bridge against the RGMII host model, a register model and two memory models.
module tb_eth #(
  parameter int REPEAT_CYCLES = 25000       // 200 us between end packet repeats; 250000 is the 2 ms
);

  import fg_pkg::*;

  typedef logic [7:0] octets_t [$];

  // CLOCKS AND RESETS
  // sys_clk runs 200 ppm slow against the PHY clock.
  logic sys_clk = 1'b0;
  logic rst = 1'b1;
  logic rst_global = 1'b1;
  logic rx_rst = 1'b1;

  always #(4.0008) sys_clk = ~sys_clk;

  wire       eth_rxc, eth_rx_ctl, eth_txc, eth_tx_ctl;
  wire [3:0] eth_rxd, eth_txd;

  rgmii_host host (.eth_rxc, .eth_rx_ctl, .eth_rxd, .eth_txc, .eth_tx_ctl, .eth_txd);

  // DUT
  logic        reg_req_valid, reg_req_ready, reg_req_write, reg_resp_valid;
  logic [15:0] reg_req_addr;
  logic [31:0] reg_req_wdata, reg_resp_rdata;
  logic [1:0]  host_cmd_valid, host_cmd_ready, host_wr_valid, host_wr_ready, host_rd_valid, host_rd_last;
  mem_cmd_t    host_cmd;
  logic [31:0] host_wr_data;
  logic [1:0][31:0] host_rd_data;
  logic        ring_cmd_valid, ring_cmd_ready, ring_wr_valid, ring_wr_ready;
  mem_cmd_t    ring_cmd;
  logic [31:0] ring_wr_data;
  logic        res_valid = 1'b0, res_ready, res_last = 1'b0;
  logic        res_flush = 1'b0;     // the result FIFO's read side flushing, as on an engine_clk reset
  logic [31:0] res_word = '0;
  logic        sheet_sent;
  logic [31:0] rx_frames, rx_errors, rx_drops, tx_frames, busy_drops, records_sent, ring_writes;
  logic        rx_overflow_seen, rx_clock_present;
  logic [1:0]  table_live = 2'b00;
  logic [15:0] table_refusals;

  eth_bridge #(.RESULT_REPEAT(REPEAT_CYCLES)) dut (
    .sys_clk, .rst, .rst_protocol(rst), .rst_results(rst), .rst_global, .rx_rst,
    .eth_rxc, .eth_rx_ctl, .eth_rxd, .eth_txc, .eth_tx_ctl, .eth_txd,
    .reg_req_valid, .reg_req_ready, .reg_req_write, .reg_req_addr, .reg_req_wdata,
    .reg_resp_valid, .reg_resp_rdata,
    .host_cmd_valid, .host_cmd_ready, .host_cmd, .host_wr_valid, .host_wr_ready, .host_wr_data,
    .host_rd_valid, .host_rd_data, .host_rd_last,
    .ring_cmd_valid, .ring_cmd_ready, .ring_cmd, .ring_wr_valid, .ring_wr_ready, .ring_wr_data,
    .res_valid, .res_ready, .res_word, .res_last, .res_flush, .sheet_sent,
    .mac_address(48'h02_00_00_00_00_01), .ip_address(32'hC0A8_0132), .udp_port(16'd18247),
    .rx_frames, .rx_errors, .rx_drops, .rx_overflow_seen, .tx_frames, .rx_clock_present,
    .busy_drops, .records_sent, .ring_writes, .table_live, .table_refusals);

  // REGISTER MODEL
  // One access at a time, answered after reg_latency cycles.
  logic [31:0] registers [int];
  int          register_writes [int];
  int          reg_latency = 12;
  int          reg_countdown = -1;
  logic        reg_pending_write;
  logic [15:0] reg_pending_addr;
  logic [31:0] reg_pending_data;

  assign reg_req_ready = reg_countdown < 0 && !rst;

  always @(posedge sys_clk) begin
    reg_resp_valid <= 1'b0;
    if (rst) begin
      reg_countdown <= -1;
    end else if (reg_req_valid && reg_req_ready) begin
      reg_pending_write <= reg_req_write;
      reg_pending_addr  <= reg_req_addr;
      reg_pending_data  <= reg_req_wdata;
      reg_countdown     <= reg_latency;
    end else if (reg_countdown == 0) begin
      reg_countdown  <= -1;
      reg_resp_valid <= 1'b1;
      if (reg_pending_write) begin
        // RESET_CTRL bit 2 resets sys_clk a few cycles after the write.
        if (reg_pending_addr == 16'h000C && reg_pending_data[2]) fork sys_reset(30); join_none
        registers[reg_pending_addr] = reg_pending_data;
        register_writes[reg_pending_addr] = register_writes.exists(reg_pending_addr)
                                          ? register_writes[reg_pending_addr] + 1 : 1;
        reg_resp_rdata <= '0;
      end else begin
        reg_resp_rdata <= registers.exists(reg_pending_addr) ? registers[reg_pending_addr] : 32'h0;
      end
    end else if (reg_countdown > 0) begin
      reg_countdown <= reg_countdown - 1;
    end
  end

  // MEMORY MODELS
  // Each channel keeps its words in an associative array. Ports accept with
  // pseudo-random stalls and return read data after a fixed latency.
  logic [31:0] memory [2][int];
  logic [31:0] stall_seed = 32'd7;
  logic [1:0]  stall;

  always @(posedge sys_clk) begin
    stall_seed <= stall_seed * 32'd1103515245 + 32'd12345;
    stall      <= {stall_seed[22:21] == 2'b00, stall_seed[20:19] == 2'b00};
  end

  // State that the ready signals depend on changes only through
  // nonblocking assignments, so the DUT samples it race-free.
  for (genvar c = 0; c < 2; c++) begin : g_channel
    logic       write_busy, read_busy;
    word_addr_t write_addr, read_addr;
    int         write_left, read_left, read_wait;

    assign host_cmd_ready[c] = !rst && !write_busy && !read_busy && !stall[c];
    assign host_wr_ready[c]  = !rst && write_busy && !stall[c];

    always @(posedge sys_clk) begin
      host_rd_valid[c] <= 1'b0;
      host_rd_last[c]  <= 1'b0;
      if (rst) begin
        write_busy <= 1'b0;
        read_busy  <= 1'b0;
      end else begin
        if (host_cmd_valid[c] && host_cmd_ready[c]) begin
          if (host_cmd.write) begin
            write_busy <= 1'b1;
            write_addr <= host_cmd.addr;
            write_left <= int'(host_cmd.len);
          end else begin
            read_busy <= 1'b1;
            read_addr <= host_cmd.addr;
            read_left <= int'(host_cmd.len);
            read_wait <= 10;
          end
        end
        if (host_wr_valid[c] && host_wr_ready[c]) begin
          memory[c][int'(write_addr)] = host_wr_data;
          write_addr <= write_addr + 1'b1;
          write_left <= write_left - 1;
          if (write_left == 1) write_busy <= 1'b0;
        end
        if (read_busy) begin
          if (read_wait > 0) begin
            read_wait <= read_wait - 1;
          end else begin
            host_rd_valid[c] <= 1'b1;
            host_rd_data[c]  <= memory[c].exists(int'(read_addr)) ? memory[c][int'(read_addr)]
                                                                  : 32'hDEAD_0000 | 32'(read_addr[15:0]);
            host_rd_last[c]  <= read_left == 1;
            read_addr <= read_addr + 1'b1;
            read_left <= read_left - 1;
            if (read_left == 1) read_busy <= 1'b0;
          end
        end
      end
    end
  end

  // Ring writes on channel A
  logic       ring_busy;
  word_addr_t ring_addr;
  int         ring_left;
  int         ring_stall_cycles = 0;     // holds the ring port off, to fill the packet buffers

  assign ring_cmd_ready = !rst && !ring_busy && ring_stall_cycles == 0;
  assign ring_wr_ready  = !rst && ring_busy;

  always @(posedge sys_clk) begin
    if (ring_stall_cycles > 0) ring_stall_cycles <= ring_stall_cycles - 1;
    if (rst) begin
      ring_busy <= 1'b0;
    end else if (ring_cmd_valid && ring_cmd_ready) begin
      ring_busy <= 1'b1;
      ring_addr <= ring_cmd.addr;
      ring_left <= int'(ring_cmd.len);
    end else if (ring_wr_valid && ring_wr_ready) begin
      memory[0][int'(ring_addr)] = ring_wr_data;
      ring_addr <= ring_addr + 1'b1;
      ring_left <= ring_left - 1;
      if (ring_left == 1) ring_busy <= 1'b0;
    end
  end

  // RESET CONTROLLER
  int sys_resets = 0;

  task automatic sys_reset(input int cycles);
    repeat (3) @(negedge sys_clk);
    sys_resets++;
    rst <= 1'b1;
    repeat (cycles) @(negedge sys_clk);
    rst <= 1'b0;
  endtask

  // The top level releases the bridge's sys_clk reset several cycles after
  // the global reset, through the control domain and its own synchronizer.
  task automatic release_global_reset();
    rst_global <= 1'b0;
    repeat (8) @(negedge sys_clk);
    rst <= 1'b0;
  endtask

  // The result port's ready leaves out the record start, because no sheet
  // is open only between records.
  always @(posedge sys_clk)
    if (!rst && !dut.core.results.sheet_open && !dut.core.results.record_start)
      host.fail("no sheet open in the middle of a record");

  // SHEET_SENT COUNT
  int sheets_sent = 0;
  always @(posedge sys_clk) if (sheet_sent) sheets_sent++;

  // RESULT SOURCE
  logic [31:0] expected_records [int][$];

  // Inputs change at the falling edge, so the rising edge always samples settled values.
  task automatic push_record(input int sheet, input logic [31:0] words [8]);
    for (int w = 0; w < 8; w++) begin
      @(negedge sys_clk);
      res_valid <= 1'b1;
      res_word  <= words[w];
      res_last  <= w == 7;
      #1;
      while (!res_ready) begin
        @(negedge sys_clk);
        #1;
      end
      @(posedge sys_clk);
      expected_records[sheet].push_back(words[w]);
    end
    @(negedge sys_clk);
    res_valid <= 1'b0;
    res_last  <= 1'b0;
  endtask

  // The first words of a record only, which the packer takes and the host
  // must never see, then a flush of the result FIFO's read side as an
  // engine_clk reset makes it (no word offered while it lasts).
  task automatic push_cut_record(input logic [31:0] words [8], input int count);
    for (int w = 0; w < count; w++) begin
      @(negedge sys_clk);
      res_valid <= 1'b1;
      res_word  <= words[w];
      res_last  <= 1'b0;
      #1;
      while (!res_ready) begin
        @(negedge sys_clk);
        #1;
      end
      @(posedge sys_clk);
    end
    @(negedge sys_clk);
    res_valid <= 1'b0;
    repeat (2) @(negedge sys_clk);
    res_flush <= 1'b1;
    repeat (6) @(negedge sys_clk);
    res_flush <= 1'b0;
    repeat (2) @(negedge sys_clk);
  endtask

  task automatic push_sheet(input int sheet, input int jobs, input int gap_cycles);
    logic [31:0] words [8];
    for (int j = 0; j < jobs; j++) begin
      for (int w = 0; w < 8; w++) words[w] = {8'(sheet), 8'(j), 8'(w), 8'hA5 ^ 8'(j * 3 + w)};
      words[0] = {2'b00, 6'd0, 8'd0, 16'(j)};
      push_record(sheet, words);
      if (j == jobs / 2) repeat (gap_cycles) @(posedge sys_clk);
    end
    words = '{default: 32'h0};
    words[0] = {2'b10, 14'd0, 16'(sheet)};
    words[1] = {16'd0, 16'(jobs)};
    push_record(sheet, words);
  endtask

  function automatic void write_expected(input int sheet, input string path);
    int handle = $fopen(path, "w");
    for (int r = 0; r < expected_records[sheet].size() / 8; r++) begin
      string line = "";
      for (int w = 0; w < 8; w++)
        line = {line, (w == 0) ? "" : " ", $sformatf("%08x", expected_records[sheet][8 * r + w])};
      $fdisplay(handle, "%s", line);
    end
    $fclose(handle);
  endfunction

  // BOARD REQUESTS FROM SCRIPTS
  int reset_baseline = 0;

  task automatic push_case_sheet(input int sheet, input int records);
    logic [31:0] words [8];
    for (int j = 0; j < records - 1; j++) begin
      for (int w = 0; w < 8; w++) words[w] = {8'(sheet), 8'(j), 8'(w), 8'h3C};
      words[0] = {16'd0, 16'(j)};
      push_record(sheet, words);
    end
    words = '{default: 32'h0};
    words[0] = {2'b10, 14'd0, 16'(sheet)};
    words[1] = {16'd0, 16'(records - 1)};
    push_record(sheet, words);
  endtask

  initial forever begin
    string command;
    string argument;
    int first, second;
    wait (host.board_busy);
    command = host.board_request;
    if (command == "global_reset") begin
      @(negedge sys_clk);
      rst_global <= 1'b1;
      rst <= 1'b1;
      rx_rst <= 1'b1;
      repeat (20) @(negedge sys_clk);
      rx_rst <= 1'b0;
      repeat (60) @(negedge sys_clk);
      release_global_reset();
      registers.delete();
      register_writes.delete();
      expected_records.delete();
      host.response_lengths.delete();
      host.response_bytes.delete();
      host.packet_bytes.delete();
      host.sheet_end_index.delete();
      host.push_log.delete();
      #(20us);
      reset_baseline = sys_resets;
    end else if ($sscanf(command, "sheet %d %d", first, second) == 2) begin
      push_case_sheet(first, second);
    end else if (command == "reset_after_commit") begin
      // Protocol state 4 is EXECUTE, the first cycle after the commit.
      wait (int'(dut.core.protocol.state) == 4);
      sys_reset(30);
    end else if ($sscanf(command, "expect_reset %d", first) == 1) begin
      realtime give_up = $realtime + first * 1000.0;
      while (sys_resets == reset_baseline && $realtime < give_up) #(100ns);
      if (sys_resets == reset_baseline) host.fail("no sys_clk reset");
      reset_baseline = sys_resets;
    end else if ($sscanf(command, "no_reset %d", first) == 1) begin
      #(first * 1us);
      if (sys_resets != reset_baseline) host.fail("unexpected sys_clk reset");
      reset_baseline = sys_resets;
    end else if (command == "wait_reset_release") begin
      wait (!rst);
      @(posedge sys_clk);
    end else begin
      host.fail({"board request not understood: ", command});
    end
    host.board_busy = 1'b0;
  end

  // CHECKING
  int    passed = 0;
  int    failed = 0;
  string out_dir = "build/eth";
  string cases_dir = "tests/cases/eth";

  task automatic finish_test(input string name, input int errors_before, input bit ok);
    if (ok && host.errors == errors_before) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // Request helpers built on the host model
  function automatic octets_t reg_write_body(input logic [15:0] addr, input logic [31:0] value);
    return host.request_bytes(8'h03, 8'h00, 16'd1, {16'd0, addr}, '{value});
  endfunction

  function automatic octets_t reg_read_body(input logic [15:0] addr);
    return host.request_bytes(8'h02, 8'h00, 16'd1, {16'd0, addr}, '{});
  endfunction

  function automatic octets_t mem_body(input logic [7:0] opcode, input logic [7:0] select,
                                       input int count, input int addr, input logic [31:0] words [$]);
    return host.request_bytes(opcode, select, 16'(count), 32'(addr), words);
  endfunction

  // TESTS
  task automatic test_arp();
    int errors_before = host.errors;
    octets_t frame;
    bit ok;
    host.send_frame(host.arp_request(32'hC0A8_0132));
    host.next_other_frame(20000, frame);
    ok = frame.size() >= 42 && host.get16(frame, 12) == 16'h0806 && host.get16(frame, 20) == 16'h0002
      && host.get48(frame, 0) == host.host_mac && host.get48(frame, 22) == 48'h02_00_00_00_00_01
      && host.get32(frame, 28) == 32'hC0A8_0132 && host.get32(frame, 38) == host.host_ip;
    // A request for another address is not answered.
    host.send_frame(host.arp_request(32'hC0A8_0133));
    host.next_other_frame(20000, frame);
    ok &= frame.size() == 0;
    finish_test("arp", errors_before, ok);
  endtask

  task automatic test_ping();
    int errors_before = host.errors;
    int sizes [6] = '{0, 100, 512, 513, 1000, 1472};
    octets_t frame;
    octets_t request;
    bit ok = 1'b1;
    foreach (sizes[n]) begin
      request = host.echo_request(16'h4242, 16'(n), sizes[n]);
      host.send_frame(request);
      host.next_other_frame(40000, frame);
      if (!(frame.size() >= 14 + 20 + 8 + sizes[n] && frame[23] == 8'd1 && frame[34] == 8'd0
            && host.ones_sum(frame, 14, 20, 0) == 16'hFFFF
            && host.ones_sum(frame, 34, 8 + sizes[n], 0) == 16'hFFFF)) begin
        $display("ping: no good reply to %0d data bytes (%0d bytes back)", sizes[n], frame.size());
        ok = 1'b0;
        continue;
      end
      for (int i = 38; i < 42 + sizes[n]; i++)
        if (frame[i] != request[i]) begin
          $display("ping: %0d data bytes, byte %0d is %02x, sent %02x", sizes[n], i, frame[i], request[i]);
          ok = 1'b0;
          break;
        end
    end

    // One byte more is a giant.
    host.send_frame(host.echo_request(16'h4242, 16'd9, 1473));
    host.next_other_frame(40000, frame);
    ok &= frame.size() == 0;
    finish_test("ping", errors_before, ok);
  endtask

  task automatic test_registers();
    int errors_before = host.errors;
    octets_t response;
    bit ok;
    host.open_session(16'd1);
    host.request(reg_write_body(16'h0010, 32'h1234_5678), 8'h00, response);
    host.request(reg_read_body(16'h0010), 8'h00, response);
    ok = response.size() == 20 && host.get16(response, 8) == 16'd1 && host.get32(response, 16) == 32'h1234_5678;
    host.request(reg_read_body(16'h0524), 8'h00, response);
    ok &= response.size() == 20 && host.get32(response, 16) == 32'h0;
    // Checks in their order: opcode, length, address.
    host.request(host.request_bytes(8'h09, 8'h00, 16'd1, 32'h3, '{}), 8'h02, response);
    host.request(host.request_bytes(8'h02, 8'h00, 16'd2, 32'h3, '{}), 8'h03, response);
    host.request(host.request_bytes(8'h02, 8'h00, 16'd1, 32'h3, '{}), 8'h04, response);
    ok &= response.size() == 16 && host.get16(response, 8) == 16'd0;
    finish_test("register read and write", errors_before, ok);
  endtask

  task automatic test_first_epoch();
    int errors_before = host.errors;
    octets_t response;
    host.request(reg_read_body(16'h0010), 8'h00, response);
    finish_test("responses before any domain reset carry epoch 0", errors_before,
                response.size() == 20 && response[11] == 8'd0);
  endtask

  task automatic test_memory();
    int errors_before = host.errors;
    octets_t response;
    logic [31:0] words [$];
    bit ok = 1'b1;
    for (int i = 0; i < 200; i++) words.push_back(32'hC0DE_0000 + 32'(i * 17));
    // Both channels, then channel B alone, then a read back from each.
    host.request(mem_body(8'h04, 8'h03, 200, 32'h300100, words), 8'h00, response);
    for (int i = 0; i < 200; i++)
      ok &= memory[0].exists(32'h300100 + i) && memory[0][32'h300100 + i] == words[i]
         && memory[1].exists(32'h300100 + i) && memory[1][32'h300100 + i] == words[i];
    words.delete();
    for (int i = 0; i < 16; i++) words.push_back(32'hB0B0_0000 + 32'(i));
    host.request(mem_body(8'h04, 8'h02, 16, 32'h400000, words), 8'h00, response);
    for (int i = 0; i < 16; i++)
      ok &= memory[1][32'h400000 + i] == words[i] && !memory[0].exists(32'h400000 + i);
    host.request(mem_body(8'h05, 8'h02, 16, 32'h400000, '{}), 8'h00, response);
    ok &= response.size() == 16 + 64 && host.get16(response, 8) == 16'd16;
    for (int i = 0; i < 16 && ok; i++) ok &= host.get32(response, 16 + 4 * i) == words[i];
    host.request(mem_body(8'h05, 8'h01, 256, 32'h300100, '{}), 8'h00, response);
    ok &= response.size() == 16 + 1024;
    for (int i = 0; i < 256 && ok; i++)
      ok &= host.get32(response, 16 + 4 * i) == (i < 200 ? 32'hC0DE_0000 + 32'(i * 17)
                                                           : 32'hDEAD_0000 | 32'(16'h0100 + i));
    // A run that crosses a line slot is refused.
    host.request(mem_body(8'h05, 8'h01, 16, 32'h3001F8, '{}), 8'h04, response);
    host.request(mem_body(8'h05, 8'h03, 16, 32'h300000, '{}), 8'h04, response);
    finish_test("memory write to both channels and read back", errors_before, ok);
  endtask

  // A write into a live job table buffer is refused whole on both channels
  // and counted, after the address checks. Reads, the other buffer and
  // writes once the buffer is free are served, and a repeat replays the
  // refusal without counting it again.
  task automatic test_table_live();
    int errors_before = host.errors;
    octets_t response;
    logic [31:0] words [$];
    bit ok = 1'b1;
    for (int i = 0; i < 16; i++) words.push_back(32'h7AB1_0000 + 32'(i));
    table_live <= 2'b01;
    repeat (4) @(posedge sys_clk);
    host.request(mem_body(8'h04, 8'h03, 16, 32'h410100, words), 8'h08, response);
    for (int i = 0; i < 16; i++)
      ok &= !memory[0].exists(32'h410100 + i) && !memory[1].exists(32'h410100 + i);
    ok &= response.size() == 16 && table_refusals == 16'd1;
    host.drop_responses = 1;
    host.request(mem_body(8'h04, 8'h01, 16, 32'h400200, words), 8'h08, response);
    ok &= table_refusals == 16'd2 && !memory[0].exists(32'h400200);
    host.request(mem_body(8'h04, 8'h01, 16, 32'h4001F8, words), 8'h04, response);
    host.request(mem_body(8'h05, 8'h01, 16, 32'h410100, '{}), 8'h00, response);
    ok &= response.size() == 16 + 64 && table_refusals == 16'd2;
    host.request(mem_body(8'h04, 8'h02, 16, 32'h43FFF0, words), 8'h00, response);
    for (int i = 0; i < 16; i++) ok &= memory[1][32'h43FFF0 + i] == words[i];
    table_live <= 2'b10;
    repeat (4) @(posedge sys_clk);
    host.request(mem_body(8'h04, 8'h03, 16, 32'h410100, words), 8'h00, response);
    for (int i = 0; i < 16; i++)
      ok &= memory[0][32'h410100 + i] == words[i] && memory[1][32'h410100 + i] == words[i];
    host.request(mem_body(8'h04, 8'h01, 16, 32'h420000, words), 8'h08, response);
    host.request(mem_body(8'h04, 8'h01, 16, 32'h440000, words), 8'h00, response);
    ok &= table_refusals == 16'd3 && !memory[0].exists(32'h420000);
    table_live <= 2'b00;
    finish_test("job table writes into a live buffer refused with TABLE_LIVE", errors_before, ok);
  endtask

  task automatic test_duplicate();
    int errors_before = host.errors;
    int writes_before;
    octets_t request;
    octets_t response;
    octets_t second;
    bit ok;
    writes_before = register_writes.exists(16'h0010) ? register_writes[16'h0010] : 0;
    // The first response is lost, the host repeats the request, and the
    // stored response answers it without a second register write.
    host.drop_responses = 1;
    host.request(reg_write_body(16'h0010, 32'hCAFE_0001), 8'h00, response);
    ok = response.size() == 16 && register_writes[16'h0010] == writes_before + 1;
    // A request sent twice at once gets two equal responses and one write.
    request = host.stamp(reg_write_body(16'h0010, 32'hCAFE_0002));
    host.send_frame(host.udp_frame(request, 1'b1));
    host.transact(request, response);
    host.last_request = request;
    host.await_response(8'h00);
    second = host.last_response;
    ok &= response.size() == 16 && second.size() == 16 && response == second;
    ok &= register_writes[16'h0010] == writes_before + 2 && registers[16'h0010] == 32'hCAFE_0002;
    // An older sequence number is dropped without an answer.
    request[5] = request[5] - 8'd3;
    host.send_frame(host.udp_frame(request, 1'b1));
    #(30us);
    ok &= host.response_lengths.size() == 0;
    finish_test("duplicate request answered from the stored response", errors_before, ok);
  endtask

  task automatic test_sys_reset();
    int errors_before = host.errors;
    int writes_before;
    int resets_before;
    logic [7:0] epoch_before;
    octets_t request;
    octets_t response;
    bit ok;
    writes_before = register_writes.exists(16'h0020) ? register_writes[16'h0020] : 0;
    epoch_before = host.epoch;
    // The register access is slow, and sys_clk is reset while it waits.
    reg_latency = 3000;
    request = host.stamp(reg_write_body(16'h0020, 32'h5EED_0001));
    fork
      host.transact(request, response);
      begin
        #(10us);
        sys_reset(40);
      end
    join
    reg_latency = 12;
    ok = response.size() == 16 && (response[10] == 8'h05 || response[10] == 8'h00)
      && response[11] == epoch_before + 8'd1;
    ok &= (register_writes.exists(16'h0020) ? register_writes[16'h0020] : 0) <= writes_before + 1;
    // The next request is served.
    host.request(reg_read_body(16'h0010), 8'h00, response);
    ok &= response.size() == 20 && response[11] == epoch_before + 8'd1;
    // A host-requested sys_clk reset is written to RESET_CTRL after its
    // response has left. The lost response is answered again by replay,
    // without a second write or reset.
    epoch_before = response[11];
    resets_before = sys_resets;
    host.drop_responses = 1;
    host.request(reg_write_body(16'h000C, 32'h0000_0004), 8'h00, response);
    ok &= sys_resets == resets_before + 1 && response[11] == epoch_before + 8'd1;
    ok &= register_writes.exists(16'h000C) && register_writes[16'h000C] == 1;
    finish_test("sys_clk reset between request and response", errors_before, ok);
  endtask

  task automatic test_session();
    int errors_before = host.errors;
    octets_t response;
    octets_t old_request;
    bit ok;
    old_request = host.stamp(reg_read_body(16'h0010));
    // A restarted host opens session 2 from sequence 1.
    host.next_sequence = 16'd1;
    host.open_session(16'd2);
    host.request(reg_read_body(16'h0010), 8'h00, response);
    ok = response.size() == 20 && host.get32(response, 16) == 32'hCAFE_0002;
    // A request of the earlier session is refused.
    host.transact(old_request, response);
    ok &= response.size() == 16 && response[10] == 8'h01;
    finish_test("session opened by a restarted host", errors_before, ok);
  endtask

  task automatic test_bad_fcs();
    int errors_before = host.errors;
    int rx_errors_before = rx_errors;
    octets_t frame;
    octets_t response;
    frame = host.udp_frame(host.stamp(reg_read_body(16'h0010)), 1'b1);
    frame[frame.size() - 1] ^= 8'h01;
    host.send_frame(frame);
    #(40us);
    finish_test("frame with a bad FCS dropped", errors_before,
                host.response_lengths.size() == 0 && rx_errors == rx_errors_before + 1);
    host.next_sequence--;
  endtask

  task automatic test_results();
    int errors_before = host.errors;
    bit ok;
    // Sheet 0 streams slowly and loses packet 0, sheet 1 follows at once.
    host.packet_drops[host.packet_key(0, 0)] = 1'b1;
    push_sheet(0, 45, 2000);
    push_sheet(1, 70, 0);
    write_expected(0, {out_dir, "/expected_sheet0.hex"});
    write_expected(1, {out_dir, "/expected_sheet1.hex"});
    for (int sheet = 0; sheet <= 1; sheet++) begin
      host.collect_sheet(sheet, 2000);
      host.write_records(sheet, $sformatf("%s/records_sheet%0d.out", out_dir, sheet));
      host.compare_files($sformatf("%s/records_sheet%0d.out", out_dir, sheet),
                         $sformatf("%s/expected_sheet%0d.hex", out_dir, sheet));
    end
    ok = sheets_sent == 2;
    finish_test("two sheets with a lost packet recovered by RESULT_RESEND", errors_before, ok);
  endtask

  task automatic test_ack();
    int errors_before = host.errors;
    int repeats;
    bit ok;
    // End packets repeat until acknowledged.
    repeats = host.end_repeats;
    #(500us);
    ok = host.end_repeats >= repeats + 4;
    host.ack_sheet(0);
    host.ack_sheet(1);
    #(50us);
    repeats = host.end_repeats;
    #(500us);
    ok &= host.end_repeats == repeats;
    finish_test("RESULT_ACK stops the end-of-sheet repeats", errors_before, ok);
  endtask

  // The result port refuses while sys_clk is in reset and takes a record
  // offered in the first cycle after the reset ends.
  task automatic test_reset_port();
    int errors_before = host.errors;
    int ready_in_reset = 0;
    bit first_taken;
    logic [31:0] words [8];
    @(negedge sys_clk);
    rst <= 1'b1;
    res_valid <= 1'b1;
    res_word <= 32'h0000_0100;
    res_last <= 1'b0;
    repeat (40) begin
      @(negedge sys_clk);
      if (res_ready) ready_in_reset++;
    end
    rst <= 1'b0;
    #1;
    first_taken = res_ready;
    @(posedge sys_clk);
    expected_records[2].push_back(32'h0000_0100);
    for (int w = 1; w < 8; w++) begin
      @(negedge sys_clk);
      res_word <= 32'(w);
      res_last <= w == 7;
      #1;
      while (!res_ready) begin
        @(negedge sys_clk);
        #1;
      end
      @(posedge sys_clk);
      expected_records[2].push_back(32'(w));
    end
    @(negedge sys_clk);
    res_valid <= 1'b0;
    res_last <= 1'b0;
    words = '{default: 32'h0};
    words[0] = {2'b10, 14'd0, 16'd2};
    push_record(2, words);
    write_expected(2, {out_dir, "/expected_sheet2.hex"});
    host.collect_sheet(2, 2000);
    host.write_records(2, {out_dir, "/records_sheet2.out"});
    host.compare_files({out_dir, "/records_sheet2.out"}, {out_dir, "/expected_sheet2.hex"});
    finish_test("result port refuses in reset and takes the first cycle after it", errors_before,
                ready_in_reset == 0 && first_taken);
  endtask

  task automatic test_script();
    int errors_before = host.errors;
    host.run_script({cases_dir, "/registers.txt"});
    finish_test("scripted requests", errors_before, registers[16'h0030] == 32'h0BAD_F00D);
  endtask

  // CLAIM DURING A REPEAT
  // A second host model only listens on the transmit pins and keeps every
  // frame, so that each repeated end packet can be compared with the first
  // copy of its sheet's end packet.
  rgmii_host listener (.eth_rxc(), .eth_rx_ctl(), .eth_rxd(), .eth_txc, .eth_tx_ctl, .eth_txd);

  function automatic bit result_payload(input octets_t frame, output octets_t payload);
    payload = {};
    if (frame.size() < 42 || {frame[12], frame[13]} != 16'h0800 || frame[23] != 8'd17) return 1'b0;
    if ({frame[36], frame[37]} != host.host_port) return 1'b0;
    for (int i = 42; i < 34 + int'({frame[38], frame[39]}); i++) payload.push_back(frame[i]);
    return payload.size() >= 16 && {payload[0], payload[1]} == 16'h4647
        && (payload[6] == 8'h40 || payload[6] == 8'h41);
  endfunction

  // The first word of a new sheet is offered k cycles after the repeat tick
  // (cycle T). With only the claimed entry due, the drain chooses its repeat
  // in T + 1 or T + 2 and reaches D_REPEAT three cycles later. Offsets from
  // T - 3 to T + 100 cover a claim before the choice, in the cycles before
  // the claim block is registered, and while the header and records are
  // read. The two sheets after each are acknowledged, so the next new sheet
  // again claims the only entry that is due.
  int claim_offsets [] = '{-3, -2, -1, 0, 1, 2, 3, 4, 5, 6, 8, 12, 24, 40, 60, 100};

  task automatic fill_acked(input int sheet);
    push_sheet(sheet, 1, 0);
    host.collect_sheet(sheet, 2000);
    host.ack_sheet(sheet);
  endtask

  task automatic test_claim_repeat();
    int errors_before = host.errors;
    int sheet, copies, repeats_checked, overlaps;
    octets_t frame, payload;
    octets_t originals [int];
    bit ok = 1'b1;

    do listener.next_frame(0, frame); while (frame.size() != 0);
    sheet = int'(dut.core.results.sheet_count);
    push_sheet(sheet, 1, 0);
    host.collect_sheet(sheet, 2000);
    fill_acked(sheet + 1);
    fill_acked(sheet + 2);
    sheet += 3;
    overlaps = 0;

    foreach (claim_offsets[i]) begin
      bit overlap = 1'b0;
      @(negedge sys_clk);
      while (int'(dut.core.results.repeat_timer) != REPEAT_CYCLES - 5) @(negedge sys_clk);
      repeat (claim_offsets[i] + 4) @(negedge sys_clk);
      fork
        push_sheet(sheet, 2, 0);
        repeat (12) begin
          @(posedge sys_clk);
          if (dut.core.results.claim && int'(dut.core.results.drain) >= 9) overlap = 1'b1;
        end
      join
      if (overlap) overlaps++;
      write_expected(sheet, $sformatf("%s/expected_sheet%0d.hex", out_dir, sheet));
      host.collect_sheet(sheet, 2000);
      host.write_records(sheet, $sformatf("%s/records_sheet%0d.out", out_dir, sheet));
      host.compare_files($sformatf("%s/records_sheet%0d.out", out_dir, sheet),
                         $sformatf("%s/expected_sheet%0d.hex", out_dir, sheet));
      fill_acked(sheet + 1);
      fill_acked(sheet + 2);
      sheet += 3;
    end
    host.ack_sheet(sheet - 3);
    #(20us);

    // Repeats are compared with the first copy, except for REPEAT and the epoch.
    copies = 0;
    repeats_checked = 0;
    forever begin
      bit same;
      int number;
      listener.next_frame(0, frame);
      if (frame.size() == 0) break;
      if (!result_payload(frame, payload) || payload[6] != 8'h41) continue;
      copies++;
      number = int'({payload[4], payload[5]});
      if (!payload[7][0]) begin
        if (!originals.exists(number)) originals[number] = payload;
        continue;
      end
      repeats_checked++;
      if (!originals.exists(number)) begin
        host.fail($sformatf("repeated end packet of sheet %0d before its end packet", number));
        continue;
      end
      same = payload.size() == originals[number].size();
      for (int b = 0; b < payload.size() && same; b++)
        if (b != 11 && payload[b] != (originals[number][b] ^ (b == 7 ? 8'h01 : 8'h00))) same = 1'b0;
      if (!same) host.fail($sformatf("repeated end packet of sheet %0d differs from its end packet", number));
    end
    $display("claim during a repeat: %0d of %0d offsets met the repeat, %0d end packets, %0d repeats compared",
             overlaps, claim_offsets.size(), copies, repeats_checked);
    ok = overlaps >= 8 && repeats_checked >= claim_offsets.size() / 2;
    finish_test("new sheet claims an entry while its old end packet is repeated", errors_before, ok);
  endtask

  // REPEAT ORDER
  // Three unacknowledged sheets fill entries 0, 1 and 2, so each tick makes
  // all three due at once, and every burst of repeats must send them oldest
  // first. Listening starts and ends half a period from a tick, so each
  // burst is seen whole.
  task automatic test_repeat_order();
    int errors_before = host.errors;
    int first;
    int order [$];
    int expected [$];
    octets_t frame, payload;

    first = int'(dut.core.results.sheet_count);
    while (first % 3 != 0) begin
      fill_acked(first);
      first++;
    end
    for (int sheet = first; sheet < first + 3; sheet++) begin
      push_sheet(sheet, 1, 0);
      host.collect_sheet(sheet, 2000);
    end

    @(negedge sys_clk);
    while (int'(dut.core.results.repeat_timer) != REPEAT_CYCLES / 2) @(negedge sys_clk);
    do listener.next_frame(0, frame); while (frame.size() != 0);
    repeat (2 * REPEAT_CYCLES) @(negedge sys_clk);

    forever begin
      int number;
      listener.next_frame(0, frame);
      if (frame.size() == 0) break;
      if (!result_payload(frame, payload) || payload[6] != 8'h41 || !payload[7][0]) continue;
      number = int'({payload[4], payload[5]});
      if (number >= first && number < first + 3) order.push_back(number - first);
    end
    expected = '{0, 1, 2, 0, 1, 2};
    $display("repeat order: sheets %0d to %0d in entries 0 to 2, repeats by age rank %p", first, first + 2, order);
    for (int sheet = first; sheet < first + 3; sheet++) host.ack_sheet(sheet);
    finish_test("repeats of three due sheets sent oldest first", errors_before, order == expected);
  endtask

  // LOOKUP ORDER AND REPLAY
  // Two RESULT_RESEND datagrams reach the receive FIFO back to back and are
  // answered one at a time in the order they came. After the sheet has left
  // the ring, a repeat of the last one is replayed from the stored response,
  // a new lookup of the same packet gets NO_SHEET, and a repeat of the one
  // before it is dropped as old.
  function automatic bit same_packet(input octets_t response, input octets_t packet);
    if (response.size() != 16 + packet.size() || response[10] != 8'h00) return 1'b0;
    for (int b = 0; b < packet.size(); b++)
      if (b != 11 && response[16 + b] != packet[b]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic take_response(input int timeout_ns, output octets_t response);
    realtime give_up = $realtime + timeout_ns * 1.0;
    response = {};
    while (host.response_lengths.size() == 0 && $realtime < give_up) #(100ns);
    if (host.response_lengths.size() == 0) return;
    repeat (host.response_lengths.pop_front()) response.push_back(host.response_bytes.pop_front());
  endtask

  task automatic test_lookup_order();
    int errors_before = host.errors;
    int sheet;
    octets_t first, second, response, answer;
    octets_t packets [2];
    bit ok;

    host.response_lengths.delete();
    host.response_bytes.delete();
    sheet = int'(dut.core.results.sheet_count);
    push_sheet(sheet, 40, 0);
    host.collect_sheet(sheet, 2000);
    packets[0] = host.packet_bytes[host.packet_key(sheet, 0)];
    packets[1] = host.packet_bytes[host.packet_key(sheet, 1)];

    first  = host.stamp(host.request_bytes(8'h06, 8'h00, 16'd0, {16'(sheet), 16'd1}, '{}));
    second = host.stamp(host.request_bytes(8'h06, 8'h00, 16'd0, {16'(sheet), 16'd0}, '{}));
    host.send_frame(host.udp_frame(first, 1'b1));
    host.send_frame(host.udp_frame(second, 1'b1));
    take_response(100000, response);
    take_response(100000, answer);
    ok = host.answers(first, response) && same_packet(response, packets[1])
      && host.answers(second, answer) && same_packet(answer, packets[0]);

    // Three sheets without requests take the ring from the sheet.
    for (int s = sheet + 1; s <= sheet + 3; s++) begin
      realtime give_up = $realtime + 2ms;
      push_sheet(s, 1, 0);
      while (!host.sheet_end_index.exists(s) && $realtime < give_up) #(1us);
    end
    ok &= int'(dut.core.results.entry_sheet[sheet % 3]) == sheet + 3;

    host.send_frame(host.udp_frame(second, 1'b1));
    take_response(100000, response);
    ok &= host.answers(second, response) && same_packet(response, packets[0]);
    host.request(host.request_bytes(8'h06, 8'h00, 16'd0, {16'(sheet), 16'd0}, '{}), 8'h06, response);
    ok &= response.size() == 16;
    host.send_frame(host.udp_frame(first, 1'b1));
    take_response(30000, response);
    ok &= response.size() == 0;

    for (int s = sheet + 1; s <= sheet + 3; s++) host.ack_sheet(s);
    finish_test("lookups answered in arrival order, a replay from the stored response after the sheet left",
                errors_before, ok);
  endtask

  // RESULT PORT BACK-PRESSURE
  // With the ring port held off, the drain keeps its first sealed packet and
  // the packer fills the other two buffers, then refuses the first word of
  // record 97. Nothing is lost once the ring opens.
  task automatic test_result_backpressure();
    int errors_before = host.errors;
    int sheet, taken_words, refused_cycles;
    bit ok;

    sheet = int'(dut.core.results.sheet_count);
    @(negedge sys_clk);
    ring_stall_cycles = 40000;
    fork
      push_sheet(sheet, 120, 0);
      begin
        refused_cycles = 0;
        while (refused_cycles < 2000 && ring_stall_cycles > 0) begin
          @(posedge sys_clk);
          refused_cycles = (res_valid && !res_ready) ? refused_cycles + 1 : 0;
        end
        taken_words = expected_records.exists(sheet) ? expected_records[sheet].size() : 0;
        while (ring_stall_cycles > 1) begin
          @(posedge sys_clk);
          if (res_valid && res_ready) refused_cycles = 0;
        end
      end
    join
    write_expected(sheet, $sformatf("%s/expected_sheet%0d.hex", out_dir, sheet));
    host.collect_sheet(sheet, 2000);
    host.write_records(sheet, $sformatf("%s/records_sheet%0d.out", out_dir, sheet));
    host.compare_files($sformatf("%s/records_sheet%0d.out", out_dir, sheet),
                       $sformatf("%s/expected_sheet%0d.hex", out_dir, sheet));
    host.ack_sheet(sheet);
    $display("result port back-pressure: %0d words taken before the refusal, still refused when the ring opened: %0d",
             taken_words, refused_cycles > 0);
    ok = taken_words == 96 * 8 && refused_cycles > 0;
    finish_test("result port refuses with three packets waiting for the ring and loses nothing", errors_before, ok);
  endtask

  // PARTIAL RECORDS
  // A job record cut after four words and an end-of-sheet record cut after
  // two, each followed by a flush and then sent whole: the host gets every
  // record once, whole and in order.
  task automatic test_partial_record();
    int errors_before = host.errors;
    int sheet, sent_before;
    logic [31:0] words [8];
    bit ok;

    sheet = int'(dut.core.results.sheet_count);
    sent_before = sheets_sent;
    for (int j = 0; j < 5; j++) begin
      for (int w = 0; w < 8; w++) words[w] = {8'(sheet), 8'(j), 8'(w), 8'h5A ^ 8'(j * 5 + w)};
      words[0] = {2'b00, 6'd0, 8'd0, 16'(j)};
      if (j == 3) push_cut_record(words, 4);
      push_record(sheet, words);
    end
    words = '{default: 32'h0};
    words[0] = {2'b10, 14'd0, 16'(sheet)};
    words[1] = {16'd0, 16'd5};
    push_cut_record(words, 2);
    push_record(sheet, words);
    write_expected(sheet, $sformatf("%s/expected_sheet%0d.hex", out_dir, sheet));
    host.collect_sheet(sheet, 2000);
    host.write_records(sheet, $sformatf("%s/records_sheet%0d.out", out_dir, sheet));
    host.compare_files($sformatf("%s/records_sheet%0d.out", out_dir, sheet),
                       $sformatf("%s/expected_sheet%0d.hex", out_dir, sheet));
    host.ack_sheet(sheet);
    ok = sheets_sent == sent_before + 1;
    finish_test("records cut by a result FIFO flush are dropped and sent whole after it", errors_before, ok);
  endtask

  string directed_dir;

  task automatic run_directed(input string directory);
    int list = $fopen({directory, "/directed_cases.list"}, "r");
    string name;
    if (list == 0) begin
      $display("FAIL cannot open %s/directed_cases.list", directory);
      failed++;
      return;
    end
    while ($fscanf(list, "%s", name) == 1) begin
      int errors_before = host.errors;
      host.run_script({directory, "/", name, ".txt"});
      finish_test({"directed case ", name}, errors_before, 1'b1);
    end
    $fclose(list);
  endtask

  initial begin
    void'($value$plusargs("out=%s", out_dir));
    void'($value$plusargs("cases=%s", cases_dir));
    host.out_dir = out_dir;
    #(100ns);
    rx_rst = 1'b0;
    #(500ns);
    @(negedge sys_clk);
    release_global_reset();
    #(2us);
    host.start_protocol();

    if ($value$plusargs("directed=%s", directed_dir)) begin
      run_directed(directed_dir);
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end

    test_arp();
    test_ping();
    test_registers();
    test_first_epoch();
    test_memory();
    test_table_live();
    test_duplicate();
    test_sys_reset();
    test_session();
    test_bad_fcs();
    test_results();
    test_ack();
    test_reset_port();
    test_script();
    test_claim_repeat();
    test_repeat_order();
    test_lookup_order();
    test_result_backpressure();
    test_partial_record();

    if (host.gap_errors != 0 || host.fcs_errors != 0) begin
      $display("FAIL board frames: %0d short gaps, %0d bad frames", host.gap_errors, host.fcs_errors);
      failed++;
    end
    $display("frames: %0d received by the board, %0d errors, %0d sent, %0d busy drops", rx_frames,
             rx_errors, tx_frames, busy_drops);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    int limit_ms = 20;
    void'($value$plusargs("limit_ms=%d", limit_ms));
    #(limit_ms * 1ms);
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
