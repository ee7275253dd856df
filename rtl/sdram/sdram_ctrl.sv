// SDR SDRAM command scheduler with bank look-ahead, refresh and initialization.
module sdram_ctrl
  import fg_pkg::*;
#(
  parameter int INIT_WAIT        = 12500,  // 100 us power-up wait
  parameter int WARM_WAIT        = 16,     // settles a command cut short by a domain reset
  parameter int REFRESH_INTERVAL = 1700,   // 13.6 us, below 15.625 us with the longest wait added
  parameter int T_RCD            = 2,
  parameter int T_RP             = 2,
  parameter int T_RAS            = 6,
  parameter int T_RC             = 8,
  parameter int T_RFC            = 9,
  parameter int T_RRD            = 2,
  parameter int T_WR             = 2,
  parameter int T_MRD            = 2,
  parameter int READ_TO_WRITE    = 5,      // last READ to first WRITE, leaves the bus idle for one clock
  parameter int READ_DELAY       = 6       // READ decision to data at dq_in, set by the pad clock phase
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
  input  logic              wr_valid,
  input  logic [31:0]       wr_data,
  output logic              wr_take,
  output logic              wr_first,

  // READ RETURN
  output logic              rd_valid,
  output logic [31:0]       rd_data,
  output logic              rd_first,
  output logic              rd_last,
  output logic [2:0]        rd_port,

  output logic              init_done,

  // PHY
  output logic              cke,
  output logic              cs_n,
  output logic              ras_n,
  output logic              cas_n,
  output logic              we_n,
  output logic [1:0]        ba,
  output logic [11:0]       a,
  output logic [3:0]        dqm,
  output logic [31:0]       dq_out,
  output logic              dq_oe,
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
  logic [11:0]  bank_row [4];
  timer_t       act_wait [4];    // until ACTIVE
  timer_t       rw_wait [4];     // until READ or WRITE
  timer_t       pre_wait [4];    // until PRECHARGE
  timer_t       rrd_wait;
  timer_t       write_wait;      // read to write turnaround

  // REFRESH
  logic [10:0]  refresh_count;
  logic         refresh_due;

  // RUNNING BURST
  logic         cur_valid;
  logic [2:0]   cur_port;
  logic         cur_write;
  logic [1:0]   cur_bank;
  logic [11:0]  cur_row;
  logic [8:0]   cur_col;
  logic [9:0]   cur_left;
  logic         cur_first;

  // NEXT REQUEST
  wire  [1:0]   next_bank = req_addr[10:9];
  wire  [11:0]  next_row  = req_addr[22:11];

  // DECISION
  logic [3:0]   cmd;
  logic [1:0]   cmd_bank;
  logic [11:0]  cmd_addr;
  logic         issue_data;
  logic         all_act_ready, all_pre_ready;

  always_comb begin
    all_act_ready = 1'b1;
    all_pre_ready = 1'b1;
    for (int b = 0; b < 4; b++) begin
      if (act_wait[b] != 0) all_act_ready = 1'b0;
      if (bank_open[b] && pre_wait[b] != 0) all_pre_ready = 1'b0;
    end
  end

  wire cur_hit      = bank_open[cur_bank] && bank_row[cur_bank] == cur_row;
  wire cur_data_ok  = cur_hit && rw_wait[cur_bank] == 0 &&
                      (!cur_write || (wr_valid && write_wait == 0));
  wire cur_act_ok   = !bank_open[cur_bank] && act_wait[cur_bank] == 0 && rrd_wait == 0;
  wire cur_pre_ok   = bank_open[cur_bank] && !cur_hit && pre_wait[cur_bank] == 0;

  wire ahead        = cur_valid && req_valid && next_bank != cur_bank;
  wire ahead_pre_ok = ahead && bank_open[next_bank] && bank_row[next_bank] != next_row &&
                      pre_wait[next_bank] == 0;
  wire ahead_act_ok = ahead && !bank_open[next_bank] && act_wait[next_bank] == 0 && rrd_wait == 0;

  always_comb begin
    cmd        = CMD_NOP;
    cmd_bank   = cur_bank;
    cmd_addr   = '0;
    issue_data = 1'b0;

    case (phase)
      S_WAIT:
        cmd = CMD_INHIBIT;
      S_PRECHARGE:
        if (wait_count == 0) begin
          cmd = CMD_PRE;
          cmd_addr[10] = 1'b1;
        end
      S_REFRESH1, S_REFRESH2:
        if (all_act_ready) cmd = CMD_REFRESH;
      S_MODE:
        if (all_act_ready) begin
          cmd = CMD_MODE;
          cmd_bank = 2'd0;
          cmd_addr = MODE_WORD;
        end
      S_RUN:
        // Refresh takes over even in mid-burst, which bounds its delay to a
        // few clocks. The burst reopens its row afterwards.
        if (refresh_due) begin
          if (bank_open != 0) begin
            if (all_pre_ready) begin
              cmd = CMD_PRE;
              cmd_addr[10] = 1'b1;
            end
          end else if (all_act_ready) begin
            cmd = CMD_REFRESH;
          end
        end else if (cur_valid && cur_act_ok) begin
          cmd = CMD_ACTIVE;
          cmd_addr = cur_row;
        end else if (cur_valid && cur_pre_ok) begin
          cmd = CMD_PRE;
        end else if (ahead_pre_ok) begin
          cmd = CMD_PRE;
          cmd_bank = next_bank;
        end else if (ahead_act_ok) begin
          cmd = CMD_ACTIVE;
          cmd_bank = next_bank;
          cmd_addr = next_row;
        end else if (cur_valid && cur_data_ok) begin
          cmd = cur_write ? CMD_WRITE : CMD_READ;
          cmd_addr = {3'b000, cur_col};
          issue_data = 1'b1;
        end
      default: ;
    endcase
  end

  wire burst_done = issue_data && cur_left == 1;
  assign req_ready = phase == S_RUN && (!cur_valid || burst_done);
  assign burst_port = cur_port;
  assign wr_take  = issue_data && cur_write;
  assign wr_first = cur_first;

  // STATE UPDATE
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      phase         <= S_WAIT;
      wait_count    <= '0;
      bank_open     <= '0;
      rrd_wait      <= '0;
      write_wait    <= '0;
      refresh_count <= '0;
      refresh_due   <= 1'b0;
      cur_valid     <= 1'b0;
      for (int b = 0; b < 4; b++) begin
        act_wait[b] <= '0;
        rw_wait[b]  <= '0;
        pre_wait[b] <= '0;
      end
    end else begin
      // timers
      rrd_wait   <= count_down(rrd_wait);
      write_wait <= count_down(write_wait);
      for (int b = 0; b < 4; b++) begin
        act_wait[b] <= count_down(act_wait[b]);
        rw_wait[b]  <= count_down(rw_wait[b]);
        pre_wait[b] <= count_down(pre_wait[b]);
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
          else                 phase <= S_REFRESH1;
        S_REFRESH1: if (cmd == CMD_REFRESH) phase <= S_REFRESH2;
        S_REFRESH2: if (cmd == CMD_REFRESH) phase <= S_MODE;
        S_MODE:     if (cmd == CMD_MODE)    phase <= S_RUN;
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
      case (cmd)
        CMD_ACTIVE: begin
          bank_open[cmd_bank] <= 1'b1;
          bank_row[cmd_bank]  <= cmd_addr;
          act_wait[cmd_bank]  <= timer_t'(T_RC - 1);
          rw_wait[cmd_bank]   <= timer_t'(T_RCD - 1);
          pre_wait[cmd_bank]  <= timer_t'(T_RAS - 1);
          rrd_wait            <= timer_t'(T_RRD - 1);
        end
        CMD_PRE:
          for (int b = 0; b < 4; b++)
            if (cmd_addr[10] || cmd_bank == 2'(b)) begin
              bank_open[b] <= 1'b0;
              act_wait[b]  <= at_least(count_down(act_wait[b]), T_RP);
            end
        CMD_REFRESH: begin
          refresh_due <= 1'b0;
          for (int b = 0; b < 4; b++) act_wait[b] <= timer_t'(T_RFC - 1);
        end
        CMD_MODE:
          for (int b = 0; b < 4; b++) act_wait[b] <= timer_t'(T_MRD - 1);
        CMD_READ:
          write_wait <= timer_t'(READ_TO_WRITE - 1);
        CMD_WRITE:
          pre_wait[cmd_bank] <= at_least(count_down(pre_wait[cmd_bank]), T_WR);
        default: ;
      endcase

      // burst progress
      if (req_valid && req_ready) begin
        cur_valid <= 1'b1;
        cur_port  <= req_port;
        cur_write <= req_write;
        cur_bank  <= req_addr[10:9];
        cur_row   <= req_addr[22:11];
        cur_col   <= req_addr[8:0];
        cur_left  <= req_len;
        cur_first <= 1'b1;
      end else if (issue_data) begin
        cur_valid <= !burst_done;
        cur_col   <= cur_col + 1'b1;
        cur_left  <= cur_left - 1'b1;
        cur_first <= 1'b0;
      end
    end
  end

  assign init_done = phase == S_RUN;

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
  typedef struct packed {
    logic       valid;
    logic       first;
    logic       last;
    logic [2:0] port;
  } read_tag_t;

  read_tag_t read_pipe [READ_DELAY];
  read_tag_t read_in, read_out;

  assign read_in  = {issue_data && !cur_write, cur_first, cur_left == 1, cur_port};
  assign read_out = read_pipe[READ_DELAY-1];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int i = 0; i < READ_DELAY; i++) read_pipe[i] <= '0;
    end else begin
      read_pipe[0] <= read_in;
      for (int i = 1; i < READ_DELAY; i++) read_pipe[i] <= read_pipe[i-1];
    end
  end

  assign rd_valid = read_out.valid;
  assign rd_first = read_out.first;
  assign rd_last  = read_out.last;
  assign rd_port  = read_out.port;
  assign rd_data  = dq_in;

endmodule
