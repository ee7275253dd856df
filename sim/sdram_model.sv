`timescale 1ns/1ps

// Behavioural x32 SDR SDRAM (4 banks, 4,096 rows, 512 columns) that checks command timing.

// The timing figures are assumed, as no part is chosen yet. They are those of
// a typical 256 Mbit SDR SDRAM at the -7 speed grade, taken from the Micron
// data sheet "256Mb: x4, x8, x16 SDRAM", Electrical Specifications, AC
// Operating Conditions, column -7E (tRCD, tRP, tRC, tRFC, tRRD, tWR, tAC,
// tHZ). tRAS is taken as 42 ns, longer than that column's 37 ns.
// The refresh rule is 4,096 rows in 64 ms, as for a x32 part of 4,096 rows,
// and the power-up wait is the usual 100 us.
// The FPGA and board delays and tOH are the assumed figures of the I/O timing
// note, section SDRAM.
module sdram_model #(
  parameter string NAME       = "sdram",
  parameter int    CL         = 3,
  // ns unless marked
  parameter real   T_RCD      = 15.0,
  parameter real   T_RP       = 15.0,
  parameter real   T_RAS      = 42.0,
  parameter real   T_RC       = 60.0,
  parameter real   T_RFC      = 66.0,
  parameter real   T_RRD      = 14.0,
  parameter int    T_WR_CLK   = 2,
  parameter int    T_MRD_CLK  = 2,
  parameter real   T_REF_GAP  = 15625.0,   // 64 ms / 4,096 rows
  parameter real   T_INIT     = 100000.0,
  parameter real   T_AC       = 5.4,
  parameter real   T_OH       = 2.5,
  parameter real   T_HZ       = 5.4,
  // FPGA and board, ns
  parameter real   PAD_PHASE  = 2.5,       // clk pin behind the FPGA's launch edge
  parameter real   T_CO_MIN   = 2.5,       // FPGA output register to pad
  parameter real   T_CO_MAX   = 5.0,
  parameter real   TRACE_MIN  = 0.4,       // board trace, one way
  parameter real   TRACE_MAX  = 0.7
) (
  input  logic        clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [11:0] a,
  input  logic [3:0]  dqm,
  inout  wire  [31:0] dq
);

  // The model keeps its state in procedural variables updated with blocking
  // assignments, and drives read data through delayed assignments.
  /* verilator lint_off BLKSEQ */
  /* verilator lint_off PROCASSINIT */
  /* verilator lint_off ZERODLY */

  // MEMORY
  logic [31:0] mem [int];

  function automatic int word_address(input logic [11:0] row, input logic [1:0] bank,
                                      input logic [8:0] column);
    return int'({row, bank, column});
  endfunction

  function automatic logic [31:0] peek(input int address);
    return mem.exists(address) ? mem[address] : 32'h0;
  endfunction

  task automatic poke(input int address, input logic [31:0] value);
    mem[address] = value;
  endtask

  // Words in $readmemh style: "@address" sets the address, every other
  // token is a hex word at the next address. Lines starting with // are skipped.
  task automatic preload(input string file);
    int fd, address, value, count;
    string token;
    fd = $fopen(file, "r");
    if (fd == 0) begin
      $error("%s: cannot open %s", NAME, file);
      fail_count++;
      return;
    end
    address = 0;
    count = 0;
    while ($fscanf(fd, "%s", token) == 1) begin
      if (token.substr(0, 1) == "//") begin
        void'($fgets(token, fd));
      end else if (token[0] == "@") begin
        void'($sscanf(token.substr(1, token.len() - 1), "%h", address));
      end else if ($sscanf(token, "%h", value) == 1) begin
        mem[address] = value;
        address++;
        count++;
      end else begin
        $error("%s: unparsed token '%s' in %s", NAME, token, file);
        fail_count++;
      end
    end
    $fclose(fd);
    $display("%s: preloaded %0d words from %s", NAME, count, file);
  endtask

  task automatic dump(input string file, input int first, input int count);
    int fd;
    fd = $fopen(file, "w");
    $fdisplay(fd, "@%06h", first);
    for (int i = 0; i < count; i++) $fdisplay(fd, "%08h", peek(first + i));
    $fclose(fd);
  endtask

  // STATE
  int       fail_count = 0;
  int       act_count = 0, read_count = 0, write_count = 0, refresh_count = 0;
  longint   cycle = 0;

  logic [3:0]  bank_open = '0;
  logic [11:0] bank_row [4];
  realtime     last_act [4], last_pre [4];
  longint      last_write [4];
  realtime     last_act_any = -1.0e9, last_refresh = -1.0e9, first_edge = -1.0;
  longint      last_mode = -100;
  logic        initialized = 0, mode_ok = 0, gap_reported = 0;
  int          init_refreshes = 0;
  logic        init_precharged = 0;

  initial
    for (int b = 0; b < 4; b++) begin
      last_act[b] = -1.0e9;
      last_pre[b] = -1.0e9;
      last_write[b] = -100;
    end

  task automatic fail(input string message);
    $error("%s at %0t: %s", NAME, $realtime, message);
    fail_count++;
  endtask

  function automatic string ns(input realtime t);
    return $sformatf("%.1f ns", t);
  endfunction

  // READ DATA
  logic [31:0] dq_drive = '0;
  logic [3:0]  dq_enable = '0;
  logic [3:0]  dqm_history [8];

  for (genvar i = 0; i < 4; i++) begin : g_dq
    assign dq[8*i +: 8] = dq_enable[i] ? dq_drive[8*i +: 8] : 8'bz;
  end

  // Data for a READ at edge n leaves tAC after edge n + CL - 1 and holds
  // until tOH after edge n + CL. DQM at edge n + CL - 2 masks the word.
  //
  // The clk pin and the commands reach the SDRAM after the FPGA's output
  // delay and a board trace, and the data returns over another trace, so
  // dq is driven here as the FPGA pins see it. Each word is driven only
  // from its latest valid time to its earliest hold end, and as the inverted
  // word while it may still change, so that a capture outside the budget's
  // window takes a wrong word.
  localparam real EARLY = T_CO_MIN + 2 * TRACE_MIN;
  localparam real LATE  = T_CO_MAX + 2 * TRACE_MAX;

  typedef struct packed {
    logic [31:0] value;
    longint      due;
  } pending_read_t;

  pending_read_t pending [$];
  realtime       last_edge = 0.0;
  realtime       released = -1.0e9;       // end of the last read drive at the FPGA pins

  // Each word runs in a process of its own, which keeps its value and mask
  // to the end of its drive.
  task automatic drive_word(input logic [31:0] value, input logic [3:0] mask, input bit follows,
                            input realtime period);
    #(EARLY + T_OH);
    dq_drive  = ~value;
    dq_enable = ~mask;
    #(LATE + T_AC - EARLY - T_OH);
    dq_drive  = value;
    // A word that follows takes over the bus at this word's hold end.
    if (!follows) begin
      #(period + EARLY + T_OH - LATE - T_AC);
      dq_drive  = ~value;
      #(LATE + T_HZ - EARLY - T_OH);
      dq_enable = 4'b0000;
    end
  endtask

  task automatic drive_reads(input realtime now);
    logic [3:0] mask;
    bit follows;
    realtime period;
    period = now - last_edge;
    while (pending.size() != 0 && pending[0].due <= cycle) begin
      if (pending[0].due == cycle) begin
        mask = dqm_history[3'((cycle - 1) % 8)];
        follows = pending.size() > 1 && pending[1].due == cycle + 1;
        if (!follows) released = now + period + LATE + T_HZ;
        fork
          automatic logic [31:0] word = pending[0].value;
          automatic logic [3:0]  word_mask = mask;
          automatic bit          word_follows = follows;
          automatic realtime     word_period = period;
          drive_word(word, word_mask, word_follows, word_period);
        join_none
      end
      void'(pending.pop_front());
    end
  endtask

  // COMMANDS
  wire [3:0] command = {cs_n, ras_n, cas_n, we_n};

  always @(posedge clk) begin
    realtime now;
    now = $realtime;
    cycle++;
    if (first_edge < 0) first_edge = now;
    dqm_history[3'(cycle % 8)] = dqm;
    drive_reads(now);
    last_edge = now;

    if (initialized && !gap_reported && now - last_refresh > T_REF_GAP) begin
      fail($sformatf("no refresh for %s (limit %s)", ns(now - last_refresh), ns(T_REF_GAP)));
      gap_reported = 1;
    end

    if (cke === 1'b1 && cs_n === 1'b0) begin
      if ($isunknown({ras_n, cas_n, we_n}))
        fail("unknown command");
      else
        unique case (command)
          4'b0011: do_active(now);
          4'b0101: do_read_write(now, 1'b0);
          4'b0100: do_read_write(now, 1'b1);
          4'b0010: do_precharge(now);
          4'b0001: do_refresh(now);
          4'b0000: do_mode(now);
          4'b0110: fail("burst terminate is not used by this controller");
          default: ;
        endcase
    end else if (cke === 1'b0 && cs_n === 1'b0 && command != 4'b0111 && initialized) begin
      fail("command with CKE low after initialization");
    end else if ($isunknown(cke) && first_edge != now) begin
      fail("CKE unknown");
    end
  end

  task automatic do_active(input realtime now);
    logic [1:0] b;
    b = ba;
    act_count++;
    if (!initialized) fail("ACTIVE before initialization");
    if (bank_open[b]) fail($sformatf("ACTIVE to bank %0d, already open", b));
    if (now - last_pre[b] < T_RP) fail($sformatf("tRP: ACTIVE %s after PRECHARGE, bank %0d", ns(now - last_pre[b]), b));
    if (now - last_act[b] < T_RC) fail($sformatf("tRC: ACTIVE %s after ACTIVE, bank %0d", ns(now - last_act[b]), b));
    if (now - last_act_any < T_RRD) fail($sformatf("tRRD: ACTIVE %s after ACTIVE", ns(now - last_act_any)));
    if (now - last_refresh < T_RFC) fail($sformatf("tRFC: ACTIVE %s after REFRESH", ns(now - last_refresh)));
    if (cycle - last_mode < longint'(T_MRD_CLK)) fail("tMRD: ACTIVE too soon after MODE REGISTER SET");
    bank_open[b] = 1;
    bank_row[b] = a;
    last_act[b] = now;
    last_act_any = now;
  endtask

  task automatic do_read_write(input realtime now, input logic write);
    logic [1:0] b;
    int address;
    b = ba;
    if (!initialized || !mode_ok) fail("READ or WRITE before initialization");
    if (!bank_open[b]) begin
      fail($sformatf("%s to closed bank %0d", write ? "WRITE" : "READ", b));
      return;
    end
    if (now - last_act[b] < T_RCD) fail($sformatf("tRCD: %s %s after ACTIVE, bank %0d",
                                                  write ? "WRITE" : "READ", ns(now - last_act[b]), b));
    if (a[10]) fail("auto precharge is not used by this controller");
    address = word_address(bank_row[b], b, a[8:0]);
    if (write) begin
      write_count++;
      last_write[b] = cycle;
      // The FPGA drives the write data from its output delay after the launch edge.
      if (released > now - PAD_PHASE + T_CO_MIN)
        fail($sformatf("WRITE data driven at the FPGA pins %s before the read data is released",
                       ns(released - (now - PAD_PHASE + T_CO_MIN))));
      for (int i = 0; i < 4; i++)
        if (!dqm[i]) begin
          if ($isunknown(dq[8*i +: 8])) fail($sformatf("WRITE data byte %0d unknown", i));
          else begin
            logic [31:0] word;
            word = peek(address);
            word[8*i +: 8] = dq[8*i +: 8];
            mem[address] = word;
          end
        end
    end else begin
      pending_read_t entry;
      read_count++;
      entry.value = peek(address);
      entry.due = cycle + longint'(CL) - 1;
      pending.push_back(entry);
    end
  endtask

  task automatic close_bank(input int b, input realtime now);
    if (bank_open[b]) begin
      if (now - last_act[b] < T_RAS) fail($sformatf("tRAS: PRECHARGE %s after ACTIVE, bank %0d", ns(now - last_act[b]), b));
      if (cycle - last_write[b] < longint'(T_WR_CLK)) fail($sformatf("tWR: PRECHARGE %0d clocks after WRITE, bank %0d", cycle - last_write[b], b));
      last_pre[b] = now;
    end
    bank_open[b] = 0;
  endtask

  task automatic do_precharge(input realtime now);
    if (a[10]) begin
      for (int b = 0; b < 4; b++) close_bank(b, now);
      if (!initialized) begin
        if (now - first_edge < T_INIT) fail($sformatf("PRECHARGE ALL %s after power-up, before %s", ns(now - first_edge), ns(T_INIT)));
        init_precharged = 1;
        init_refreshes = 0;
      end
    end else begin
      close_bank(int'(ba), now);
    end
  endtask

  task automatic do_refresh(input realtime now);
    refresh_count++;
    if (bank_open != 0) fail("REFRESH with a bank open");
    for (int b = 0; b < 4; b++)
      if (now - last_pre[b] < T_RP) fail($sformatf("tRP: REFRESH %s after PRECHARGE", ns(now - last_pre[b])));
    if (now - last_refresh < T_RFC) fail($sformatf("tRFC: REFRESH %s after REFRESH", ns(now - last_refresh)));
    if (!initialized && !init_precharged) fail("REFRESH before the initial PRECHARGE ALL");
    if (initialized && now - last_refresh > T_REF_GAP && !gap_reported)
      fail($sformatf("refresh gap %s", ns(now - last_refresh)));
    gap_reported = 0;
    init_refreshes++;
    last_refresh = now;
  endtask

  task automatic do_mode(input realtime now);
    if (bank_open != 0) fail("MODE REGISTER SET with a bank open");
    if (now - last_refresh < T_RFC) fail("tRFC: MODE REGISTER SET too soon after REFRESH");
    for (int b = 0; b < 4; b++)
      if (now - last_pre[b] < T_RP) fail("tRP: MODE REGISTER SET too soon after PRECHARGE");
    if (!initialized && init_refreshes < 2) fail($sformatf("MODE REGISTER SET after %0d initial refreshes", init_refreshes));
    if (a[6:4] != 3'(CL)) fail($sformatf("CAS latency %0d programmed, model runs %0d", a[6:4], CL));
    if (a[2:0] != 3'b000) fail("burst length other than 1 is not modelled");
    if (a[3] || a[9]) fail("interleaved or single-write mode is not modelled");
    mode_ok = 1;
    initialized = 1;
    last_mode = cycle;
  endtask

  /* verilator lint_on ZERODLY */
  /* verilator lint_on PROCASSINIT */
  /* verilator lint_on BLKSEQ */

endmodule
