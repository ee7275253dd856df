// Register bus crossing from the bridge in sys_clk to the register file in ctrl_clk.
module reg_cdc (
  input  logic        sys_clk,
  input  logic        sys_rst,
  input  logic        req_valid,
  output logic        req_ready,
  input  logic        req_write,
  input  logic [15:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic        resp_valid,
  output logic [31:0] resp_rdata,

  input  logic        ctrl_clk,
  input  logic        ctrl_rst,
  output logic        bus_req,
  output logic        bus_write,
  output logic [15:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_ack,
  input  logic [31:0] bus_rdata
);

  // The request fields and the read data are held stable while their toggle
  // crosses, so they are sampled in the other domain without synchronizers.
  // The toggles have no reset, so a reset of one side never fakes an edge.
  /* verilator lint_off PROCASSINIT */
  logic        req_toggle = 1'b0;
  logic        ack_toggle = 1'b0;
  logic        req_seen_ctrl = 1'b0;
  logic        ack_seen_sys = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic        req_sync;
  logic        ack_sync;
  logic        pending;
  logic        req_write_hold;
  logic [15:0] req_addr_hold;
  logic [31:0] req_wdata_hold;
  logic [31:0] rdata_hold;

  // SYS SIDE
  assign req_ready = !pending && !sys_rst;

  always_ff @(posedge sys_clk) begin
    if (req_valid && req_ready) begin
      req_write_hold <= req_write;
      req_addr_hold  <= req_addr;
      req_wdata_hold <= req_wdata;
      req_toggle     <= ~req_toggle;
    end
    ack_seen_sys <= ack_sync;
  end

  sync_bits ack_cross (.clk(sys_clk), .in(ack_toggle), .out(ack_sync));

  always_ff @(posedge sys_clk) begin
    if (sys_rst) begin
      pending    <= 1'b0;
      resp_valid <= 1'b0;
      resp_rdata <= '0;
    end else begin
      resp_valid <= 1'b0;
      if (req_valid && req_ready)
        pending <= 1'b1;
      else if (pending && ack_sync != ack_seen_sys) begin
        pending    <= 1'b0;
        resp_valid <= 1'b1;
        resp_rdata <= rdata_hold;
      end
    end
  end

  // CTRL SIDE
  sync_bits req_cross (.clk(ctrl_clk), .in(req_toggle), .out(req_sync));

  always_ff @(posedge ctrl_clk) begin
    req_seen_ctrl <= req_sync;
    if (ctrl_rst) begin
      bus_req <= 1'b0;
    end else begin
      bus_req <= req_sync != req_seen_ctrl;
      if (req_sync != req_seen_ctrl) begin
        bus_write <= req_write_hold;
        bus_addr  <= req_addr_hold;
        bus_wdata <= req_wdata_hold;
      end
    end
    if (bus_ack) begin
      rdata_hold <= bus_rdata;
      ack_toggle <= ~ack_toggle;
    end
  end

endmodule
