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
  output logic              burst_wr_valid,
  output logic [31:0]       burst_wr_data,
  input  logic              wr_take,
  input  logic              wr_first,
  input  logic              ctrl_rd_valid,
  input  logic [31:0]       ctrl_rd_data,
  input  logic              ctrl_rd_first,
  input  logic              ctrl_rd_last,
  input  logic [2:0]        ctrl_rd_port,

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

  // GRANT
  // Fixed priority in port order, except that a waiting host wins once the
  // other ports have had HOST_SHARE - 1 bursts since its last grant. The
  // pick goes straight into the controller's next-request register.
  logic [3:0] others_since_host;
  logic       host_boost;
  logic [2:0] pick;
  mem_cmd_t   picked;

  assign host_boost = cmd_valid[HOST] && others_since_host >= 4'(HOST_SHARE - 1);

  always_comb begin
    pick = 3'd0;
    if (host_boost)
      pick = 3'(HOST);
    else
      for (int p = 4; p >= 0; p--)
        if (cmd_valid[p]) pick = 3'(p);
  end

  assign picked    = cmd[pick];
  assign req_valid = cmd_valid != 0 && !rst;
  assign req_port  = pick;
  assign req_write = picked.write;
  assign req_addr  = picked.addr;
  assign req_len   = picked.len;

  always_comb begin
    cmd_ready = '0;
    if (req_valid && req_ready) cmd_ready[pick] = 1'b1;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      others_since_host <= '0;
    else if (req_valid && req_ready)
      if (pick == 3'(HOST))      others_since_host <= '0;
      else if (cmd_valid[HOST])  others_since_host <= others_since_host + 1'b1;

  // DATA
  assign burst_wr_valid = |(wr_valid & burst_select);
  assign burst_wr_data  = wr_data[burst_port];

  assign wr_ready = wr_take ? burst_select : 5'd0;

  always_comb begin
    rd_valid = '0;
    rd_last  = '0;
    rd_valid[ctrl_rd_port] = ctrl_rd_valid;
    rd_last[ctrl_rd_port]  = ctrl_rd_valid && ctrl_rd_last;
  end

  assign rd_data = ctrl_rd_data;

  // WORD COUNTERS
  // Counted one cycle late from registered strobes, to keep the adders off
  // the command decision path.
  logic        window_open;
  logic [31:0] window_count [5];
  logic [4:0]  moved;

  always_ff @(posedge clk or posedge rst)
    if (rst) moved <= '0;
    else     moved <= wr_ready | rd_valid;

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
        if (window_start) window_count[p] <= '0;
        if (window_end && window_open) window_words[p] <= window_count[p];
      end
      if (window_start)    window_open <= 1'b1;
      else if (window_end) window_open <= 1'b0;
    end
  end

  logic [31:0] window_age;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      window_age <= '0;
    end else begin
      window_age <= window_start ? 32'd1 : window_age + 1'b1;
      if (window_end && window_open) window_cycles <= window_age;
    end

  // HOST LATENCY
  // One age counter per host command, from its first valid cycle to its
  // first data word. Commands finish in order, so the ages form a queue. The
  // pop comes a cycle after the word moved, when the age equals the latency,
  // and the maximum is taken a cycle later still.
  logic        host_pending;               // a host command has waited at least one cycle
  logic [15:0] host_age [4];
  logic [3:0]  host_age_used;
  logic [1:0]  age_head, age_tail;
  logic [15:0] host_latency_run;
  wire         host_push = cmd_valid[HOST] && !host_pending;
  logic        host_pop;                   // first word moved last cycle
  logic        latency_valid;
  logic [15:0] latency;

  always_ff @(posedge clk or posedge rst)
    if (rst) host_pop <= 1'b0;
    else     host_pop <= (wr_take && wr_first && burst_port == 3'(HOST)) ||
                         (ctrl_rd_valid && ctrl_rd_first && ctrl_rd_port == 3'(HOST));

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      host_pending        <= 1'b0;
      host_age_used       <= '0;
      age_head            <= '0;
      age_tail            <= '0;
      host_latency_run    <= '0;
      host_latency_window <= '0;
      host_latency_max    <= '0;
      latency_valid       <= 1'b0;
      latency             <= '0;
    end else begin
      host_pending <= cmd_valid[HOST] && !cmd_ready[HOST];

      for (int i = 0; i < 4; i++)
        if (host_age_used[i] && host_age[i] != 16'hFFFF) host_age[i] <= host_age[i] + 1'b1;

      if (host_push) begin
        host_age[age_tail]      <= 16'd0;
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

      if (window_start) host_latency_run <= '0;
      if (window_end && window_open) host_latency_window <= host_latency_run;
    end
  end

endmodule
