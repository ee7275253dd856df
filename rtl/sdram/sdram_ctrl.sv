// SDR SDRAM command scheduler with bank look-ahead, refresh and initialization.
module sdram_ctrl
  import fg_pkg::*;
#(
  parameter int INIT_WAIT        = 12500,  // 100 us power-up wait
  parameter int WARM_WAIT        = 16,     // settles a command cut short by a domain reset
  parameter int REFRESH_INTERVAL = 1700,   // 13.6 us, below 15.625 us with the longest wait added
  // cycles of 8 ns for the assumed figures listed in sim/sdram_model.sv
  parameter int T_RCD            = 2,      // 15 ns
  parameter int T_RP             = 2,      // 15 ns
  parameter int T_RAS            = 6,      // 42 ns
  parameter int T_RC             = 8,      // 60 ns
  parameter int T_RFC            = 9,      // 66 ns
  parameter int T_RRD            = 2,      // 14 ns
  parameter int T_WR             = 2,      // one clock plus 7 ns
  parameter int T_MRD            = 2,
  parameter int READ_TO_WRITE    = 5,      // last READ to first WRITE, leaves the bus idle for one clock
  parameter int READ_DELAY       = 7       // READ decision to data at dq_in, set by the read capture edge
) (
  input  logic              clk,
  input  logic              rst,           // domain reset
  input  logic              cold_rst,      // power-up reset only

  // REQUEST
  input  logic              req_valid,
  output logic              req_ready,
  input  logic [2:0]        req_port,
  input  logic              req_write,
  input  word_addr_t        req_addr,
  input  logic [9:0]        req_len,

  // WRITE DATA OF THE RUNNING BURST
  output logic [2:0]        burst_port,
  output logic [4:0]        burst_select,  // burst_port, one-hot
  output logic [4:0]        select_next,   // burst_select of the next cycle
  input  logic              wr_valid,
  input  logic [31:0]       wr_data,
  output logic              wr_take,
  output logic              wr_first,

  // READ RETURN
  output logic [4:0]        rd_valid,      // one-hot by port
  output logic [4:0]        rd_last,
  output logic              rd_first,
  output logic [31:0]       rd_data,

  output logic              init_done,

  // PHY
  // The pin levels start at their reset values, as the flops do after configuration.
  /* verilator lint_off PROCASSINIT */
  output logic              cke = 1'b0,
  output logic              cs_n = 1'b1,
  output logic              ras_n = 1'b1,
  output logic              cas_n = 1'b1,
  output logic              we_n = 1'b1,
  output logic [1:0]        ba = '0,
  output logic [11:0]       a = '0,
  output logic [3:0]        dqm = 4'hF,
  output logic [31:0]       dq_out,
  output logic              dq_oe = 1'b0,
  /* verilator lint_on PROCASSINIT */
  input  logic [31:0]       dq_in
);

  // {cs_n, ras_n, cas_n, we_n}
  localparam logic [3:0] CMD_INHIBIT = 4'b1111;
  localparam logic [3:0] CMD_NOP     = 4'b0111;
  localparam logic [3:0] CMD_ACTIVE  = 4'b0011;
  localparam logic [3:0] CMD_READ    = 4'b0101;
  localparam logic [3:0] CMD_WRITE   = 4'b0100;
  localparam logic [3:0] CMD_PRE     = 4'b0010;
  localparam logic [3:0] CMD_REFRESH = 4'b0001;
  localparam logic [3:0] CMD_MODE    = 4'b0000;

  // Burst length 1, sequential, CAS latency 3, programmed write bursts.
  // Every word is its own READ or WRITE, so a burst can pause for write
  // data or for a look-ahead command at any word.
  localparam logic [11:0] MODE_WORD = 12'h030;

  localparam int TIMER_BITS = 4;
  typedef logic [TIMER_BITS-1:0] timer_t;

  function automatic timer_t at_least(input timer_t now, input int cycles);
    timer_t wanted = timer_t'(cycles - 1);
    return now > wanted ? now : wanted;
  endfunction

  function automatic timer_t count_down(input timer_t now);
    return now == 0 ? timer_t'(0) : now - 1'b1;
  endfunction

  // INITIALIZATION STATE
  typedef enum logic [2:0] {S_WAIT, S_PRECHARGE, S_REFRESH1, S_REFRESH2, S_MODE, S_RUN} phase_t;

  phase_t       phase;
  logic [13:0]  wait_count;
  logic         warm;            // SDRAM already initialized, kept across a domain reset

  always_ff @(posedge clk or posedge cold_rst)
    if (cold_rst)             warm <= 1'b0;
    else if (phase == S_RUN)  warm <= 1'b1;

  // BANK STATE
  logic [3:0]   bank_open;
  logic [3:0][11:0] bank_row;
  timer_t       act_wait [4];    // until ACTIVE
  timer_t       rw_wait [4];     // until READ or WRITE
  timer_t       pre_wait [4];    // until PRECHARGE
  timer_t       rrd_wait;
  timer_t       write_wait;      // read to write turnaround
  logic         write_zero;      // write_wait is zero

  // REFRESH
  logic [10:0]  refresh_count;
  logic         refresh_due;

  // RUNNING BURST
  logic         cur_valid;
  logic [2:0]   cur_port;
  logic [4:0]   cur_select;
  logic         cur_write;
  // The plan reads these on idle cycles too, so they start at zero to keep
  // the bank and address pins defined before the first burst.
  /* verilator lint_off PROCASSINIT */
  logic [1:0]   cur_bank = '0;
  logic [11:0]  cur_row = '0;
  /* verilator lint_on PROCASSINIT */
  logic [8:0]   cur_col;
  logic [9:0]   cur_left;
  logic         cur_first;

  // NEXT REQUEST
  logic         next_valid;
  logic [2:0]   next_port;
  logic [4:0]   next_select;
  logic         next_write;
  logic [1:0]   next_bank;
  logic [11:0]  next_row;
  logic [8:0]   next_col;
  logic [9:0]   next_len;
  logic         next_fresh;      // next_* were already held last cycle

  // REGISTERED BANK FLAGS
  // Open and row-hit flags are registered from the bank state, so they lag
  // it by one cycle. A bank touched by the last command therefore waits one
  // cycle (touched), and the running burst waits one cycle after a reload
  // whose flags were not yet settled (cur_flags). ACTIVE to READ is two
  // cycles, so the wait costs nothing on a row just opened.
  logic         cur_open, cur_hit, cur_flags, next_open, next_hit;
  logic [3:0]   touched;
  logic         cur_last;        // cur_left is 1
  logic         cur_touched;     // touched[cur_bank]
  logic         cur_rw_zero;     // rw_wait[cur_bank] == 0

  // PLANNED COMMANDS
  // Every command other than READ and WRITE is chosen one cycle ahead into a
  // plan register and issued from it, so the bank state and timers load from
  // registers. The plan tests the timers for zero in the next cycle. A cycle
  // that issues a plan makes no new plan, which costs nothing because no two
  // of these commands may follow each other in consecutive cycles anyway
  // (tRP, tRRD and tRFC are all at least two clocks here). READ and WRITE
  // are decided in their own cycle and only where no plan is issued.
  typedef enum logic [2:0] {P_NONE, P_ACTIVE, P_PRE, P_PRE_ALL, P_REFRESH, P_MODE} plan_t;

  plan_t        plan, plan_next;
  logic [1:0]   plan_bank, plan_bank_next;
  logic [11:0]  plan_row, plan_row_next;
  logic         all_act_soon, all_pre_soon;
  logic [3:0]   act_soon, pre_soon;  // act_wait and pre_wait at most 1, registered

  always_comb begin
    all_act_soon = 1'b1;
    all_pre_soon = 1'b1;
    for (int b = 0; b < 4; b++) begin
      if (!act_soon[b]) all_act_soon = 1'b0;
      if (bank_open[b] && !pre_soon[b]) all_pre_soon = 1'b0;
    end
  end

  wire rrd_soon     = rrd_wait <= 1;
  logic run;                     // phase is S_RUN, from a flop of its own
  wire cur_free     = cur_valid && cur_flags && !cur_touched;
  wire ahead        = cur_valid && next_valid && next_fresh && next_bank != cur_bank &&
                      !touched[next_bank];

  always_comb begin
    plan_next      = P_NONE;
    plan_bank_next = cur_bank;
    plan_row_next  = cur_row;
    if (plan == P_NONE) begin
      case (phase)
        S_PRECHARGE: if (wait_count == 0) plan_next = P_PRE_ALL;
        S_REFRESH1, S_REFRESH2: if (all_act_soon) plan_next = P_REFRESH;
        S_MODE: if (all_act_soon) plan_next = P_MODE;
        S_RUN:
          // Refresh takes over even in mid-burst, which bounds its delay to a
          // few clocks. The burst reopens its row afterwards.
          if (refresh_due) begin
            if (bank_open != 0) begin
              if (all_pre_soon) plan_next = P_PRE_ALL;
            end else if (all_act_soon) begin
              plan_next = P_REFRESH;
            end
          end else if (cur_free && !cur_open && act_soon[cur_bank] && rrd_soon) begin
            plan_next = P_ACTIVE;
          end else if (cur_free && cur_open && !cur_hit && pre_soon[cur_bank]) begin
            plan_next = P_PRE;
          end else if (ahead && next_open && !next_hit && pre_soon[next_bank]) begin
            plan_next      = P_PRE;
            plan_bank_next = next_bank;
          end else if (ahead && !next_open && act_soon[next_bank] && rrd_soon) begin
            plan_next      = P_ACTIVE;
            plan_bank_next = next_bank;
            plan_row_next  = next_row;
          end
        default: ;
      endcase
    end
  end

  wire do_act     = plan == P_ACTIVE;
  wire do_pre_one = plan == P_PRE;
  wire do_pre_all = plan == P_PRE_ALL;
  wire do_refresh = plan == P_REFRESH;
  wire do_mode    = plan == P_MODE;

  // DATA
  // The terms of the data decision that come from the burst and timer state
  // are also kept ANDed in one flop (data_ready), loaded from their next
  // values, so the decision is formed from few flops.
  logic data_ready;              // run, no refresh due, cur_free, cur_rw_zero

  wire issue_data = plan == P_NONE && data_ready && cur_hit && (!cur_write || (wr_valid && write_zero));

  // The write take is formed from a kept AND of its flops and the burst's
  // word flag in the last LUT, because the take drives the stages' clock
  // enables and synthesis otherwise built it four LUTs deep behind the flag.
  (* keep *) wire write_ready = plan == P_NONE && data_ready && cur_hit && cur_write && write_zero;

  logic [3:0]  cmd;
  logic [1:0]  cmd_bank;
  logic [11:0] cmd_addr;

  always_comb begin
    cmd      = phase == S_WAIT ? CMD_INHIBIT : CMD_NOP;
    cmd_bank = plan_bank;
    cmd_addr = plan_row;
    case (plan)
      P_ACTIVE:  cmd = CMD_ACTIVE;
      P_PRE:     begin cmd = CMD_PRE; cmd_addr = 12'h000; end
      P_PRE_ALL: begin cmd = CMD_PRE; cmd_addr = 12'h400; end
      P_REFRESH: cmd = CMD_REFRESH;
      P_MODE:    begin cmd = CMD_MODE; cmd_bank = 2'd0; cmd_addr = MODE_WORD; end
      default:
        if (issue_data) begin
          cmd      = cur_write ? CMD_WRITE : CMD_READ;
          cmd_bank = cur_bank;
          cmd_addr = {3'b000, cur_col};
        end
    endcase
  end

  // BANK TIMERS
  // The ACTIVE and PRECHARGE timers are computed here so that their soon
  // flags can be registered from the values they load. The plan then reads
  // a flag flop per bank instead of comparing a timer picked by bank, which
  // was the longest path of the plan.
  timer_t act_wait_next [4];
  timer_t pre_wait_next [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      act_wait_next[b] = count_down(act_wait[b]);
      pre_wait_next[b] = count_down(pre_wait[b]);
      if (do_act && plan_bank == 2'(b)) begin
        act_wait_next[b] = timer_t'(T_RC - 1);
        pre_wait_next[b] = timer_t'(T_RAS - 1);
      end
      if (do_pre_all || (do_pre_one && plan_bank == 2'(b)))
        act_wait_next[b] = at_least(count_down(act_wait[b]), T_RP);
      if (do_refresh) act_wait_next[b] = timer_t'(T_RFC - 1);
      if (do_mode)    act_wait_next[b] = timer_t'(T_MRD - 1);
      if (issue_data && cur_write && cur_bank == 2'(b))
        pre_wait_next[b] = at_least(count_down(pre_wait[b]), T_WR);
    end
  end

  wire burst_done = issue_data && cur_last;
  wire reload     = next_valid && run && !cur_valid;

  // NEXT VALUES OF THE DATA-READY TERMS
  wire [1:0] cur_bank_next;
  wire run_next         = run || (phase == S_MODE && do_mode);
  wire refresh_set      = phase == S_RUN && refresh_count == 11'(REFRESH_INTERVAL - 1);
  wire refresh_due_next = (refresh_due || refresh_set) && !do_refresh;
  wire cur_valid_next   = reload || (cur_valid && !burst_done);
  wire cur_flags_next   = !reload || (next_fresh && !touched[next_bank]);
  wire cur_touched_next = ((do_act || do_pre_one) && plan_bank == cur_bank_next) || do_pre_all;
  wire cur_rw_zero_next = (do_act && plan_bank == cur_bank_next) ? (timer_t'(T_RCD - 1) == 0)
                                                                 : (rw_wait[cur_bank_next] <= 1);

  // The running burst's bank flags are registered for the bank it will
  // have, so the data decision reads no bank-indexed timer.
  assign cur_bank_next = reload ? next_bank : cur_bank;
  assign req_ready = !next_valid;
  assign burst_port = cur_port;
  assign burst_select = cur_select;
  assign select_next = reload ? next_select : cur_select;
  assign wr_take  = write_ready && wr_valid;
  assign wr_first = cur_first;

  // STATE UPDATE
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      phase         <= S_WAIT;
      wait_count    <= '0;
      bank_open     <= '0;
      rrd_wait      <= '0;
      write_wait    <= '0;
      write_zero    <= 1'b1;
      run           <= 1'b0;
      refresh_count <= '0;
      refresh_due   <= 1'b0;
      plan          <= P_NONE;
      cur_valid     <= 1'b0;
      next_valid    <= 1'b0;
      next_fresh    <= 1'b0;
      touched       <= '0;
      cur_touched   <= 1'b0;
      data_ready    <= 1'b0;
      cur_rw_zero   <= 1'b1;
      cur_open      <= 1'b0;
      cur_hit       <= 1'b0;
      cur_flags     <= 1'b0;
      next_open     <= 1'b0;
      next_hit      <= 1'b0;
      act_soon      <= '1;
      pre_soon      <= '1;
      for (int b = 0; b < 4; b++) begin
        act_wait[b] <= '0;
        rw_wait[b]  <= '0;
        pre_wait[b] <= '0;
      end
    end else begin
      // timers
      rrd_wait   <= count_down(rrd_wait);
      write_wait <= count_down(write_wait);
      write_zero <= !(issue_data && !cur_write) && write_wait <= 1;
      for (int b = 0; b < 4; b++) begin
        act_wait[b] <= act_wait_next[b];
        pre_wait[b] <= pre_wait_next[b];
        act_soon[b] <= act_wait_next[b] <= 1;
        pre_soon[b] <= pre_wait_next[b] <= 1;
        rw_wait[b]  <= count_down(rw_wait[b]);
      end

      // initialization
      case (phase)
        S_WAIT:
          if (wait_count == 14'((warm ? WARM_WAIT : INIT_WAIT) - 1)) begin
            phase      <= S_PRECHARGE;
            wait_count <= 14'(2);        // deselect then NOP with CKE high before the precharge
          end else begin
            wait_count <= wait_count + 1'b1;
          end
        S_PRECHARGE:
          if (wait_count != 0) wait_count <= wait_count - 1'b1;
          else if (do_pre_all) phase <= S_REFRESH1;
        S_REFRESH1: if (do_refresh) phase <= S_REFRESH2;
        S_REFRESH2: if (do_refresh) phase <= S_MODE;
        S_MODE:
          if (do_mode) begin
            phase <= S_RUN;
            run   <= 1'b1;
          end
        default: ;
      endcase

      // refresh timer
      if (phase == S_RUN) begin
        if (refresh_count == 11'(REFRESH_INTERVAL - 1)) begin
          refresh_count <= '0;
          refresh_due   <= 1'b1;
        end else begin
          refresh_count <= refresh_count + 1'b1;
        end
      end

      // command effects
      plan      <= plan_next;
      plan_bank <= plan_bank_next;
      plan_row  <= plan_row_next;
      if (do_act) begin
        bank_open[plan_bank] <= 1'b1;
        bank_row[plan_bank]  <= plan_row;
        rw_wait[plan_bank]   <= timer_t'(T_RCD - 1);
        rrd_wait             <= timer_t'(T_RRD - 1);
      end
      for (int b = 0; b < 4; b++)
        if (do_pre_all || (do_pre_one && plan_bank == 2'(b))) bank_open[b] <= 1'b0;
      if (do_refresh) refresh_due <= 1'b0;
      if (issue_data && !cur_write)
        write_wait <= timer_t'(READ_TO_WRITE - 1);

      // next request
      if (req_valid && req_ready) begin
        next_valid <= 1'b1;
        next_port  <= req_port;
        next_select <= 5'(1) << req_port;
        next_write <= req_write;
        next_bank  <= req_addr[10:9];
        next_row   <= req_addr[22:11];
        next_col   <= req_addr[8:0];
        next_len   <= req_len;
      end else if (reload) begin
        next_valid <= 1'b0;
      end
      next_fresh <= !(req_valid && req_ready);

      // burst progress
      if (reload) begin
        cur_valid <= 1'b1;
        cur_port  <= next_port;
        cur_select <= next_select;
        cur_write <= next_write;
        cur_bank  <= next_bank;
        cur_row   <= next_row;
        cur_col   <= next_col;
        cur_left  <= next_len;
        cur_last  <= next_len == 1;
        cur_first <= 1'b1;
      end else if (issue_data) begin
        cur_valid <= !burst_done;
        cur_col   <= cur_col + 1'b1;
        cur_left  <= cur_left - 1'b1;
        cur_last  <= cur_left == 2;
        cur_first <= 1'b0;
      end

      // bank flags
      for (int b = 0; b < 4; b++)
        touched[b] <= ((do_act || do_pre_one) && plan_bank == 2'(b)) || do_pre_all;
      cur_touched <= cur_touched_next;
      cur_rw_zero <= cur_rw_zero_next;
      data_ready  <= run_next && !refresh_due_next && cur_valid_next && cur_flags_next &&
                     !cur_touched_next && cur_rw_zero_next;
      next_open <= bank_open[next_bank];
      next_hit  <= bank_open[next_bank] && bank_row[next_bank] == next_row;
      if (reload) begin
        cur_flags <= next_fresh && !touched[next_bank];
        cur_open  <= next_open;
        cur_hit   <= next_hit;
      end else begin
        cur_flags <= 1'b1;
        cur_open  <= bank_open[cur_bank];
        cur_hit   <= bank_open[cur_bank] && bank_row[cur_bank] == cur_row;
      end
    end
  end

  assign init_done = run;

`ifndef SYNTHESIS
  always_ff @(posedge clk or posedge rst)
    if (!rst && data_ready != (run && !refresh_due && cur_free && cur_rw_zero))
      $error("DATA READY: the registered data-ready terms differ from their flops");
`endif

  // COMMAND OUTPUT
  // CKE is held low only through the power-up wait and stays high across a
  // domain reset, so a warm restart never enters power-down.
  always_ff @(posedge clk or posedge cold_rst)
    if (cold_rst)                                  cke <= 1'b0;
    else if (phase != S_WAIT || warm)              cke <= 1'b1;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      {cs_n, ras_n, cas_n, we_n} <= CMD_INHIBIT;
      ba     <= '0;
      a      <= '0;
      dqm    <= 4'hF;
      dq_oe  <= 1'b0;
    end else begin
      {cs_n, ras_n, cas_n, we_n} <= cmd;
      ba     <= cmd_bank;
      a      <= cmd_addr;
      dqm    <= phase == S_RUN ? 4'h0 : 4'hF;
      dq_oe  <= issue_data && cur_write;
    end
  end

  always_ff @(posedge clk)
    dq_out <= wr_data;

  // READ RETURN
  // A READ decided in cycle 0 is in the command register at edge 1 and on the
  // pins at edge 2. The PHY captures the pins at edge READ_DELAY - 1, which
  // for 7 is 32 ns after the pins, inside the read window of the I/O budget,
  // and dq_in follows a cycle later with rd_valid.
  // The last stage of the return pipe holds the port one-hot, so that every
  // read port's valid and last leave the channel straight from a flop.
  typedef struct packed {
    logic       valid;
    logic       first;
    logic       last;
    logic [2:0] port;
  } read_tag_t;

  read_tag_t read_pipe [READ_DELAY-1];
  read_tag_t read_in, read_near;

  assign read_in   = {issue_data && !cur_write, cur_first, cur_last, cur_port};
  assign read_near = read_pipe[READ_DELAY-2];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int i = 0; i < READ_DELAY - 1; i++) read_pipe[i] <= '0;
      rd_valid <= '0;
      rd_last  <= '0;
      rd_first <= 1'b0;
    end else begin
      read_pipe[0] <= read_in;
      for (int i = 1; i < READ_DELAY - 1; i++) read_pipe[i] <= read_pipe[i-1];
      rd_valid <= read_near.valid ? 5'(1) << read_near.port : 5'd0;
      rd_last  <= read_near.valid && read_near.last ? 5'(1) << read_near.port : 5'd0;
      rd_first <= read_near.valid && read_near.first;
    end
  end

  assign rd_data = dq_in;

endmodule
