// Five-port burst arbiter of one SDRAM channel, with traffic counters.
module sdram_arbiter
  import fg_pkg::*;
#(
  parameter int HOST_SHARE = 16          // the host gets at least one burst in this many
) (
  input  logic              clk,
  input  logic              rst,

  // PORTS: 0 own pyramid, 1 mirrored pyramid, 2 engine reads, 3 result ring, 4 host
  input  logic [4:0]        cmd_valid,
  output logic [4:0]        cmd_ready,
  input  mem_cmd_t          cmd [5],
  input  logic [4:0]        wr_valid,
  output logic [4:0]        wr_ready,
  input  logic [31:0]       wr_data [5],
  output logic [4:0]        rd_valid,
  output logic [4:0]        rd_last,
  output logic [31:0]       rd_data,

  // CONTROLLER
  output logic              req_valid,
  input  logic              req_ready,
  output logic [2:0]        req_port,
  output logic              req_write,
  output word_addr_t        req_addr,
  output logic [9:0]        req_len,
  input  logic [2:0]        burst_port,
  input  logic [4:0]        burst_select,
  input  logic [4:0]        select_next,   // burst_select of the next cycle
  output logic              burst_wr_valid,
  output logic [31:0]       burst_wr_data,
  input  logic              wr_take,
  input  logic              wr_first,
  input  logic [4:0]        ctrl_rd_valid,
  input  logic [4:0]        ctrl_rd_last,
  input  logic              ctrl_rd_first,
  input  logic [31:0]       ctrl_rd_data,

  // COUNTERS
  input  logic              window_start,
  input  logic              window_end,
  output logic [31:0]       port_words [5],
  output logic [31:0]       window_words [5],
  output logic [31:0]       window_cycles,
  output logic [15:0]       host_latency_window,
  output logic [15:0]       host_latency_max
);

  localparam int HOST = 4;

  // COMMAND STAGE
  // Each port's command lands in a holding register, and the port is ready
  // while that register is empty. The ready leaves a flop of its own that the
  // reset clears, with no gate behind it, because a reset gate made the reset
  // flop a logic input of every client across the die. The ready therefore
  // rises at the first edge after the release. A port passes at most one
  // command every other clock, which its bursts of one word or more never
  // need, because the controller holds the next request besides the running
  // one.
  // cmd_take is kept as a net, so that a port's valid meets its held flag in
  // one LUT with the take, the held flag and the ready; without it ABC folded
  // the take into three levels behind cmd_valid once the controller took a
  // reset copy of its own (channel boundary check of make sdram-test).
  logic [4:0] held_valid, held_next;
  (* keep *) logic [4:0] cmd_take;
  mem_cmd_t   held [5];

  assign held_next = (held_valid & ~cmd_take) | (cmd_valid & cmd_ready);

  always_ff @(posedge clk)
    for (int p = 0; p < 5; p++)
      if (!held_valid[p]) held[p] <= cmd[p];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      held_valid <= '0;
      cmd_ready  <= '0;
    end else begin
      held_valid <= held_next;
      cmd_ready  <= ~held_next;
    end

  // GRANT
  // Fixed priority in port order, except that a waiting host wins once the
  // other ports have had HOST_SHARE - 1 bursts since its last grant. The
  // pick goes straight into the controller's next-request register.
  logic [3:0] others_since_host;
  logic       host_boost;
  logic [2:0] pick;
  mem_cmd_t   picked;

  assign host_boost = held_valid[HOST] && others_since_host >= 4'(HOST_SHARE - 1);

  always_comb begin
    pick = 3'd0;
    if (host_boost)
      pick = 3'(HOST);
    else
      for (int p = 4; p >= 0; p--)
        if (held_valid[p]) pick = 3'(p);
  end

  assign picked    = held[pick];
  assign req_valid = held_valid != 0;
  assign req_port  = pick;
  assign req_write = picked.write;
  assign req_addr  = picked.addr;
  assign req_len   = picked.len;

  always_comb begin
    cmd_take = '0;
    if (req_valid && req_ready) cmd_take[pick] = 1'b1;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      others_since_host <= '0;
    else if (req_valid && req_ready)
      if (pick == 3'(HOST))       others_since_host <= '0;
      else if (held_valid[HOST])  others_since_host <= others_since_host + 1'b1;

  // WRITE DATA STAGE
  // Two words per port. A burst drains its own port's stage one word a
  // clock, and a word that arrives before its burst starts waits there for
  // it. The port is ready while the stage is not full, a flop that already
  // counts this clock's word in and word out, so a client that offers a word
  // every clock passes one every clock.
  //
  // The ready is the stage's only full flag (full is its inverse). The reset
  // clears it, so the stage reads as full and empty at once in the first
  // cycle after the release, and "full" is kept only while a word is held.
  // No burst can take a word in that cycle, because the controller leaves
  // its reset with precharge and refresh.
  logic [4:0]  stage_any, stage_both, stage_head, stage_tail, wr_push, wr_pop, both_next;
  logic [31:0] stage [5][2];
  logic [31:0] head_data [5];

  assign stage_both = ~wr_ready;
  assign wr_push    = wr_valid & wr_ready;
  assign wr_pop     = wr_take ? burst_select : 5'd0;
  assign both_next  = ~wr_pop & stage_any & (wr_valid | stage_both);

  // The free word at the tail takes the port's data whether valid or not, so
  // that the valid reaches only the stage's flags.
  always_ff @(posedge clk)
    for (int p = 0; p < 5; p++)
      if (wr_ready[p]) stage[p][stage_tail[p]] <= wr_data[p];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stage_any  <= '0;
      stage_head <= '0;
      stage_tail <= '0;
      wr_ready   <= '0;
    end else begin
      wr_ready <= ~both_next;
      for (int p = 0; p < 5; p++) begin
        case ({wr_push[p], wr_pop[p]})
          2'b10:   stage_any[p] <= 1'b1;
          2'b01:   stage_any[p] <= stage_both[p];
          default: ;
        endcase
        if (wr_push[p]) stage_tail[p] <= !stage_tail[p];
        if (wr_pop[p])  stage_head[p] <= !stage_head[p];
      end
    end

  always_comb
    for (int p = 0; p < 5; p++) head_data[p] = stage[p][stage_head[p]];

  // BURST WORD FLAG
  // Whether the running burst's stage holds a word is registered against
  // next cycle's port select, so the controller's WRITE decision starts from
  // flops next to it and not from a select across the arbiter. One flop keeps
  // what is left after this cycle's take and one per port this cycle's push,
  // so that a port's valid meets a flop within one level. A take only comes
  // with a word in the stage, so a push beside it always leaves one.
  //
  // The kept flag is formed for both outcomes of the take, and the take
  // selects between them in the last LUT (wr_pop is burst_select under a take
  // and zero without one, so the function is the same). The flag feeds the
  // controller's take, and a take that first had to pass the port stages
  // made a loop between the controller and the stages that was the worst or
  // second worst sys_clk path on all four seeds of the release 2.1 run of
  // 16d8640 (slack 0.40 to 0.65 ns). The nets are kept so that synthesis
  // does not fold the take back into the stages.
  logic       burst_kept;
  logic [4:0] burst_pushed;

  (* keep *) wire kept_if_take = |(select_next & ((burst_select & stage_both) | (~burst_select & stage_any)));
  (* keep *) wire kept_if_idle = |(select_next & stage_any);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      burst_kept   <= 1'b0;
      burst_pushed <= '0;
    end else begin
      burst_kept   <= wr_take ? kept_if_take : kept_if_idle;
      burst_pushed <= select_next & wr_push;
    end

  assign burst_wr_valid = burst_kept || burst_pushed != 0;
  assign burst_wr_data  = head_data[burst_port];

`ifndef SYNTHESIS
  always_ff @(posedge clk or posedge rst)
    if (!rst && burst_wr_valid != |(stage_any & burst_select))
      $error("BURST WORD: the burst's word flag differs from its port's stage");
`endif

  // READ RETURN
  assign rd_valid = ctrl_rd_valid;
  assign rd_last  = ctrl_rd_last;
  assign rd_data  = ctrl_rd_data;

  // WORD COUNTERS
  // Counted one cycle late from registered strobes, to keep the adders off
  // the command decision path. The window edges come from one synchronizer
  // for both channels and reach some 200 flops here, so each channel
  // registers them on entry, and its window opens and closes a clock later.
  logic        window_open, window_start_q, window_end_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      window_start_q <= 1'b0;
      window_end_q   <= 1'b0;
    end else begin
      window_start_q <= window_start;
      window_end_q   <= window_end;
    end

  logic [31:0] window_count [5];
  logic [4:0]  moved;

  always_ff @(posedge clk or posedge rst)
    if (rst) moved <= '0;
    else     moved <= wr_pop | ctrl_rd_valid;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      window_open   <= 1'b0;
      window_cycles <= '0;
      for (int p = 0; p < 5; p++) begin
        port_words[p]   <= '0;
        window_words[p] <= '0;
        window_count[p] <= '0;
      end
    end else begin
      for (int p = 0; p < 5; p++) begin
        if (moved[p]) begin
          port_words[p]   <= port_words[p] + 1'b1;
          window_count[p] <= window_count[p] + 1'b1;
        end
        if (window_start_q) window_count[p] <= '0;
        if (window_end_q && window_open) window_words[p] <= window_count[p];
      end
      if (window_start_q)    window_open <= 1'b1;
      else if (window_end_q) window_open <= 1'b0;
    end
  end

  logic [31:0] window_age;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      window_age <= '0;
    end else begin
      window_age <= window_start_q ? 32'd1 : window_age + 1'b1;
      if (window_end_q && window_open) window_cycles <= window_age;
    end

  // HOST LATENCY
  // One age counter per host command, from its first cycle in the holding
  // register to its first data word. A command that waits at the port for
  // the register is not counted, because the port waits for the host's own
  // previous command there. Commands finish in order, so the ages form a queue. The
  // pop comes a cycle after the word moved, when the age equals the latency,
  // and the maximum is taken a cycle later still. The push is registered and
  // its age starts at one, because the holding register's valid fanned out to
  // the clears of all four ages in one cycle. No first word moves within two
  // cycles of its command entering the register, so no pop meets a push.
  logic        host_pending;               // a host command has waited at least one cycle
  logic [15:0] host_age [4];
  logic [3:0]  host_age_used;
  logic [1:0]  age_head, age_tail;
  logic [15:0] host_latency_run;
  logic        host_push;                  // a host command entered the register last cycle
  logic        host_pop;                   // first word moved last cycle
  logic        latency_valid;
  logic [15:0] latency;

  always_ff @(posedge clk or posedge rst)
    if (rst) host_pop <= 1'b0;
    else     host_pop <= (wr_pop[HOST] && wr_first) || (ctrl_rd_valid[HOST] && ctrl_rd_first);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      host_pending        <= 1'b0;
      host_push           <= 1'b0;
      host_age_used       <= '0;
      age_head            <= '0;
      age_tail            <= '0;
      host_latency_run    <= '0;
      host_latency_window <= '0;
      host_latency_max    <= '0;
      latency_valid       <= 1'b0;
      latency             <= '0;
    end else begin
      host_pending <= held_valid[HOST] && !cmd_take[HOST];
      host_push    <= held_valid[HOST] && !host_pending;

      for (int i = 0; i < 4; i++)
        if (host_age_used[i] && host_age[i] != 16'hFFFF) host_age[i] <= host_age[i] + 1'b1;

      if (host_push) begin
        host_age[age_tail]      <= 16'd1;
        host_age_used[age_tail] <= 1'b1;
        age_tail                <= age_tail + 1'b1;
      end

      latency_valid <= host_pop;
      if (host_pop) begin
        latency                 <= host_age[age_head];
        host_age_used[age_head] <= 1'b0;
        age_head                <= age_head + 1'b1;
      end
      if (latency_valid) begin
        if (latency > host_latency_max) host_latency_max <= latency;
        if (latency > host_latency_run && window_open) host_latency_run <= latency;
      end

      if (window_start_q) host_latency_run <= '0;
      if (window_end_q && window_open) host_latency_window <= host_latency_run;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk or posedge rst)
    if (!rst && host_pop && !host_age_used[age_head])
      $error("HOST AGE: a host command's first word moved before its age was pushed");
`endif

endmodule
