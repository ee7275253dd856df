`timescale 1ns/1ps
// Unit testbench of the PHY management registers and MDIO master against a clause 22 PHY responder.
module tb_mdio;

  // CLOCK AND RESET
  logic ctrl_clk = 1'b0;
  logic rst = 1'b1;

  always #10 ctrl_clk = ~ctrl_clk;

  // REGISTER FILE AND MASTER, WIRED AS IN THE TOP LEVEL
  logic        bus_req = 1'b0, bus_write = 1'b0, bus_ack;
  logic [15:0] bus_addr = '0;
  logic [31:0] bus_wdata = '0, bus_rdata;
  logic [31:0] mdio_command, mdio_status;
  logic        mdio_start, mdio_busy, mdio_out, mdio_oe, mdio_in, phy_hold_reset;
  logic [15:0] mdio_read_data;
  wire         eth_mdc, eth_rst_n;
  wire         eth_mdio;

  regbank registers (
    .clk(ctrl_clk), .rst,
    .bus_req, .bus_write, .bus_addr, .bus_wdata, .bus_ack, .bus_rdata,
    .frame_width(), .frame_height(), .half_deadline(), .compute_deadline(), .gate_deadline(),
    .mac_address(), .ip_address(), .udp_port(), .phy_hold_reset, .mdio_command, .mdio_start,
    .reset_request(), .size_in_use(21'd0), .table_refusals(16'd0),
    .global_status('0), .reset_counts('0), .sequencer_status('{default: '0}),
    .camera_status('{default: '{default: '0}}), .sdram_status('{default: '{default: '0}}),
    .sched_status('{default: '0}), .eth_status('{default: '0}), .mdio_status,
    .pyramid_overflow_set(2'b00), .rx_overflow_set(1'b0));

  mdio_master dut (
    .clk(ctrl_clk), .rst,
    .start(mdio_start), .write(mdio_command[10]), .phy_address(mdio_command[9:5]),
    .register_address(mdio_command[4:0]), .write_data(mdio_command[31:16]),
    .busy(mdio_busy), .read_data(mdio_read_data),
    .mdc(eth_mdc), .mdio_out, .mdio_oe, .mdio_in,
    .phy_hold_reset, .phy_reset_n(eth_rst_n));

  assign mdio_status = {mdio_read_data, 15'd0, mdio_busy || mdio_start};

  BB mdio_pad (.I(mdio_out), .T(!mdio_oe), .O(mdio_in), .B(eth_mdio));
  pullup (eth_mdio);

  localparam logic [15:0] MDIO_CMD    = 16'h0524;
  localparam logic [15:0] MDIO_STATUS = 16'h0528;
  localparam logic [15:0] PHY_CTRL    = 16'h052C;

  int errors = 0;
  int passed = 0;
  int failed = 0;

  task automatic error(input string text);
    errors++;
    $display("%t ERROR %s", $realtime, text);
  endtask

  task automatic finish_test(input string name, input int errors_before);
    if (errors == errors_before) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // BUS
  task automatic bus_access(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    @(negedge ctrl_clk);
    bus_req   = 1'b1;
    bus_write = write;
    bus_addr  = addr;
    bus_wdata = wdata;
    @(negedge ctrl_clk);
    bus_req = 1'b0;
    while (!bus_ack) @(negedge ctrl_clk);
    rdata = bus_rdata;
    // The bus crossing leaves at least four ctrl_clk cycles between accesses.
    repeat (3) @(negedge ctrl_clk);
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] value);
    logic [31:0] ignored;
    bus_access(1'b1, addr, value, ignored);
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] value);
    bus_access(1'b0, addr, '0, value);
  endtask

  function automatic logic [31:0] command(input logic write, input logic [4:0] phy, input logic [4:0] register,
                                          input logic [15:0] data);
    return {data, 4'd0, 1'b1, write, phy, register};
  endfunction

  // Polls MDIO_STATUS until busy is clear and returns the last status read.
  task automatic wait_idle(output logic [31:0] status);
    realtime give_up = $realtime + 100us;
    do reg_read(MDIO_STATUS, status);
    while (status[0] && $realtime < give_up);
    if (status[0]) error("MDIO_STATUS busy for more than 100 us");
  endtask

  // CLAUSE 22 PHY
  // Answers at PHY address 1 with data changed 280 ns after MDC rises,
  // close to the 300 ns that the standard allows.
  localparam logic [4:0] PHY_ADDRESS = 5'd1;
  localparam realtime PHY_DELAY = 280ns;

  logic [15:0] phy_registers [32];
  logic        phy_drive = 1'b0;
  logic        phy_bit = 1'b1;

  assign eth_mdio = phy_drive ? phy_bit : 1'bz;

  typedef struct {
    logic        write;
    logic [4:0]  phy;
    logic [4:0]  register;
    logic [15:0] data;
    logic [1:0]  turnaround;
  } frame_t;

  frame_t frames [$];

  task automatic sample(output logic value);
    @(posedge eth_mdc);
    value = eth_mdio;
  endtask

  initial begin
    for (int r = 0; r < 32; r++) phy_registers[r] = 16'(16'h1000 + r);
    forever begin
      int          ones = 0;
      logic        value;
      logic [1:0]  operation;
      frame_t      frame;

      // Preamble of at least 32 ones, then ST = 01.
      do begin
        sample(value);
        if (value === 1'b1) ones++;
        else if (value === 1'b0 && ones < 32) ones = 0;
      end while (!(value === 1'b0 && ones >= 32));
      sample(value);
      if (value !== 1'b1) begin
        error("start of frame is not 01");
        continue;
      end

      for (int i = 0; i < 2; i++) begin sample(value); operation = {operation[0], value}; end
      for (int i = 0; i < 5; i++) begin sample(value); frame.phy = {frame.phy[3:0], value}; end
      for (int i = 0; i < 5; i++) begin sample(value); frame.register = {frame.register[3:0], value}; end
      frame.write = operation == 2'b01;
      if (operation != 2'b01 && operation != 2'b10) error($sformatf("operation code %b", operation));

      if (frame.write) begin
        for (int i = 0; i < 2; i++) begin sample(value); frame.turnaround = {frame.turnaround[0], value}; end
        for (int i = 0; i < 16; i++) begin sample(value); frame.data = {frame.data[14:0], value}; end
        if (frame.phy == PHY_ADDRESS) phy_registers[frame.register] = frame.data;
      end else begin
        // First turnaround bit: the master must have released the line.
        sample(value);
        frame.turnaround = {value, 1'b0};
        if (mdio_oe) error("master drives MDIO in the first turnaround bit of a read");
        if (frame.phy == PHY_ADDRESS) begin
          frame.data = phy_registers[frame.register];
          #(PHY_DELAY) phy_drive = 1'b1;
          phy_bit = 1'b0;
          for (int i = 15; i >= 0; i--) begin
            @(posedge eth_mdc);
            if (mdio_oe) error("master drives MDIO while the PHY answers");
            #(PHY_DELAY) phy_bit = frame.data[i];
          end
          @(posedge eth_mdc);
          #(PHY_DELAY) phy_drive = 1'b0;
        end else begin
          frame.data = 16'hFFFF;
        end
      end
      frames.push_back(frame);
    end
  end

  // PAD TIMING
  // The standard asks for 10 ns of setup and hold at the PHY, and MDC high
  // and low for at least 160 ns with a period of at least 400 ns.
  realtime last_rise = -1us, last_fall = -1us, last_change = -1us;
  int      rises = 0;

  always @(posedge eth_mdc) begin
    if (mdio_oe && $realtime - last_change < 10ns)
      error($sformatf("MDIO setup %0.1f ns before MDC rises", $realtime - last_change));
    if ($realtime - last_fall < 160ns) error("MDC low for less than 160 ns");
    if ($realtime - last_rise < 400ns) error("MDC period below 400 ns");
    last_rise = $realtime;
    rises++;
  end

  always @(negedge eth_mdc) begin
    if ($realtime - last_rise < 160ns) error("MDC high for less than 160 ns");
    last_fall = $realtime;
  end

  always @(mdio_out or mdio_oe) begin
    if ($realtime - last_rise < 10ns && eth_mdc)
      error($sformatf("MDIO hold %0.1f ns after MDC rises", $realtime - last_rise));
    last_change = $realtime;
  end

  // Between accesses MDC is low and the line is released.
  always @(posedge ctrl_clk)
    if (!rst && !mdio_status[0] && (eth_mdc !== 1'b0 || mdio_oe !== 1'b0))
      error("MDC running or MDIO driven while MDIO_STATUS is not busy");

  // TESTS
  task automatic test_phy_reset(input realtime released);
    int errors_before = errors;
    logic [31:0] value;
    wait (eth_rst_n === 1'b1);
    if ($realtime - released < 10ms || $realtime - released > 10ms + 100ns)
      error($sformatf("eth_rst_n rose %0.3f us after the reset, expected 10 ms",
                      ($realtime - released) / 1us));
    reg_write(PHY_CTRL, 32'h1);
    reg_read(PHY_CTRL, value);
    if (value != 32'h1) error($sformatf("PHY_CTRL reads %08h", value));
    if (eth_rst_n !== 1'b0) error("eth_rst_n high with PHY_CTRL bit 0 set");
    reg_write(PHY_CTRL, 32'h0);
    if (eth_rst_n !== 1'b1) error("eth_rst_n low after PHY_CTRL bit 0 is cleared");
    finish_test("eth_rst_n low for 10 ms, then held by PHY_CTRL", errors_before);
  endtask

  task automatic test_write();
    int errors_before = errors;
    int rises_before = rises;
    logic [31:0] value;
    frames.delete();
    reg_write(MDIO_CMD, command(1'b1, PHY_ADDRESS, 5'd4, 16'hBEEF));
    reg_read(MDIO_STATUS, value);
    if (!value[0]) error("MDIO_STATUS not busy right after the start");
    reg_read(MDIO_CMD, value);
    if (value != 32'hBEEF_0424) error($sformatf("MDIO_CMD reads %08h, expected beef0424", value));
    wait_idle(value);
    if (rises - rises_before != 64) error($sformatf("%0d MDC cycles in a write, expected 64", rises - rises_before));
    if (frames.size() != 1) begin
      error($sformatf("%0d frames seen by the PHY", frames.size()));
    end else if (!frames[0].write || frames[0].phy != PHY_ADDRESS || frames[0].register != 5'd4
                 || frames[0].turnaround != 2'b10 || frames[0].data != 16'hBEEF) begin
      error($sformatf("write frame: write %b, PHY %0d, register %0d, turnaround %b, data %04h", frames[0].write,
                      frames[0].phy, frames[0].register, frames[0].turnaround, frames[0].data));
    end
    if (phy_registers[4] != 16'hBEEF) error("PHY register 4 not written");
    finish_test("MDIO write frame", errors_before);
  endtask

  task automatic test_read();
    int errors_before = errors;
    int rises_before = rises;
    logic [31:0] value;
    realtime started;
    frames.delete();
    phy_registers[2] = 16'h0141;
    reg_write(MDIO_CMD, command(1'b0, PHY_ADDRESS, 5'd2, 16'h0000));
    started = $realtime;
    wait (mdio_status[0] === 1'b0);
    // 64 MDC periods of 400 ns and the start
    if ($realtime - started > 25.6us || $realtime - started < 25.6us - 300ns)
      error($sformatf("read busy for %0.3f us after the write, expected 25.6 us", ($realtime - started) / 1us));
    wait_idle(value);
    if (value[31:16] != 16'h0141) error($sformatf("read data %04h, expected 0141", value[31:16]));
    if (rises - rises_before != 64) error($sformatf("%0d MDC cycles in a read, expected 64", rises - rises_before));
    if (frames.size() != 1 || frames[0].write || frames[0].register != 5'd2)
      error("read frame not seen by the PHY");
    // A write leaves the read data as it was.
    reg_write(MDIO_CMD, command(1'b1, PHY_ADDRESS, 5'd9, 16'h5A5A));
    wait_idle(value);
    if (value[31:16] != 16'h0141) error($sformatf("read data %04h after a write, expected 0141", value[31:16]));
    reg_write(MDIO_CMD, command(1'b0, PHY_ADDRESS, 5'd9, 16'h0000));
    wait_idle(value);
    if (value[31:16] != 16'h5A5A) error($sformatf("read back %04h, expected 5a5a", value[31:16]));
    finish_test("MDIO read frame and data", errors_before);
  endtask

  task automatic test_absent_phy();
    int errors_before = errors;
    logic [31:0] value;
    reg_write(MDIO_CMD, command(1'b0, 5'd7, 5'd1, 16'h0000));
    wait_idle(value);
    if (value[31:16] != 16'hFFFF) error($sformatf("read of an absent PHY gives %04h, expected ffff", value[31:16]));
    finish_test("read of an absent PHY returns ffff", errors_before);
  endtask

  task automatic test_command_while_busy();
    int errors_before = errors;
    int rises_before = rises;
    logic [31:0] value;
    frames.delete();
    reg_write(MDIO_CMD, command(1'b1, PHY_ADDRESS, 5'd5, 16'h1111));
    reg_write(MDIO_CMD, command(1'b1, PHY_ADDRESS, 5'd6, 16'h2222));
    reg_read(MDIO_CMD, value);
    if (value != 32'h1111_0425) error($sformatf("MDIO_CMD reads %08h after a dropped command", value));
    wait_idle(value);
    #(2us);
    if (rises - rises_before != 64 || frames.size() != 1)
      error($sformatf("%0d MDC cycles and %0d frames, expected one access", rises - rises_before, frames.size()));
    if (phy_registers[6] == 16'h2222) error("the dropped command reached the PHY");
    finish_test("command written while busy is dropped", errors_before);
  endtask

  initial begin
    realtime released;
    int errors_before = errors;
    repeat (20) @(negedge ctrl_clk);
    if (eth_rst_n !== 1'b0 || eth_mdc !== 1'b0 || eth_mdio !== 1'b1)
      error("PHY reset, MDC or MDIO not idle in reset");
    finish_test("outputs idle in reset", errors_before);
    rst = 1'b0;
    released = $realtime;
    repeat (4) @(negedge ctrl_clk);
    test_write();
    test_read();
    test_absent_phy();
    test_command_while_busy();
    test_phy_reset(released);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(20ms);
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
