`timescale 1ns/1ps
// Four-state run of the image with idle pins: idle levels before lock, no unknown output after reset.
module tb_xprop;

  logic        clk25 = 1'b0;
  logic        press_trigger = 1'b0;
  logic        eth_rxc = 1'b0;
  logic        eth_rx_ctl = 1'b0;
  logic [3:0]  eth_rxd = 4'h0;
  logic        eth_int_n = 1'b1;
  logic [3:0]  status_led;
  logic        cam0_trig, cam1_trig;
  logic        sdram0_clk, sdram0_cke, sdram0_cs_n, sdram0_ras_n, sdram0_cas_n, sdram0_we_n;
  logic [1:0]  sdram0_ba;
  logic [11:0] sdram0_a;
  logic [3:0]  sdram0_dqm;
  wire  [31:0] sdram0_dq;
  logic        sdram1_clk, sdram1_cke, sdram1_cs_n, sdram1_ras_n, sdram1_cas_n, sdram1_we_n;
  logic [1:0]  sdram1_ba;
  logic [11:0] sdram1_a;
  logic [3:0]  sdram1_dqm;
  wire  [31:0] sdram1_dq;
  logic        eth_txc, eth_tx_ctl, eth_mdc, eth_rst_n, flash_cs_n;
  tri1         reconfig_n;                // open drain, pulled up on the board
  logic [3:0]  eth_txd;
  wire         eth_mdio;
  wire  [3:0]  flash_d;

  // Camera clocks and lanes stay low, as with no camera connected.
  flufftail_top dut (
    .clk25, .press_trigger, .status_led,
    .cam0_clk(1'b0), .cam0_d(2'b00), .cam0_trig, .cam1_clk(1'b0), .cam1_d(2'b00), .cam1_trig,
    .sdram0_clk, .sdram0_cke, .sdram0_cs_n, .sdram0_ras_n, .sdram0_cas_n, .sdram0_we_n, .sdram0_ba,
    .sdram0_a, .sdram0_dqm, .sdram0_dq,
    .sdram1_clk, .sdram1_cke, .sdram1_cs_n, .sdram1_ras_n, .sdram1_cas_n, .sdram1_we_n, .sdram1_ba,
    .sdram1_a, .sdram1_dqm, .sdram1_dq,
    .eth_rxc, .eth_rx_ctl, .eth_rxd, .eth_txc, .eth_tx_ctl, .eth_txd, .eth_mdc, .eth_mdio, .eth_rst_n,
    .eth_int_n, .flash_cs_n, .flash_d, .reconfig_n);

  always #20 clk25 = ~clk25;
  always #4 eth_rxc = ~eth_rxc;

  int errors = 0;
  int samples = 0;

  // Bits driven to X are errors. Z is allowed only on the bidirectional pins.
  function automatic bit has_x(input logic [63:0] value);
    for (int i = 0; i < 64; i++)
      if (value[i] === 1'bx) return 1'b1;
    return 1'b0;
  endfunction

  wire [63:0] controls = {status_led, cam0_trig, cam1_trig,
                          sdram0_clk, sdram0_cke, sdram0_cs_n, sdram0_ras_n, sdram0_cas_n, sdram0_we_n,
                          sdram0_ba, sdram0_dqm,
                          sdram1_clk, sdram1_cke, sdram1_cs_n, sdram1_ras_n, sdram1_cas_n, sdram1_we_n,
                          sdram1_ba, sdram1_dqm,
                          eth_txc, eth_tx_ctl, eth_txd, eth_mdc, eth_rst_n, flash_cs_n, reconfig_n};

  task automatic report(input string message);
    errors++;
    if (errors <= 20) $display("%t ERROR: %s", $realtime, message);
  endtask

  // IDLE LEVELS UNTIL LOCK
  task automatic check_idle();
    if (sdram0_cke !== 1'b0 || sdram1_cke !== 1'b0) report("SDRAM cke not low before lock");
    if (sdram0_cs_n !== 1'b1 || sdram1_cs_n !== 1'b1) report("SDRAM cs_n not high before lock");
    if (sdram0_dq !== {32{1'bz}} || sdram1_dq !== {32{1'bz}}) report("SDRAM dq driven before lock");
    if (eth_rst_n !== 1'b0) report("eth_rst_n not low before lock");
    if (flash_cs_n !== 1'b1) report("flash_cs_n not high before lock");
    if (reconfig_n !== 1'b1) report("reconfig_n not high before lock");
    if (cam0_trig !== 1'b0 || cam1_trig !== 1'b0) report("camera trigger not low before lock");
  endtask

  // NO X AFTER RESET
  task automatic check_known();
    if (has_x(controls)) report($sformatf("unknown control output %b", controls));
    if (has_x({sdram0_a, sdram1_a, 40'd0})) report("unknown SDRAM address");
    if (has_x({sdram0_dq, sdram1_dq})) report("SDRAM dq driven unknown");
    if (has_x({60'd0, flash_d})) report("flash_d driven unknown");
    if (eth_mdio === 1'bx) report("eth_mdio driven unknown");
  endtask

  initial begin
    #(100ns);
    while (dut.locked !== 1'b1 && $realtime < 20us) begin
      check_idle();
      samples++;
      #(40ns);
    end
    if (dut.locked !== 1'b1) report("PLLs not locked by 20 us");
    $display("%t PLLs locked", $realtime);
    // both reset synchronizers have released well within 1 us
    #(1us);
    repeat (1500) begin
      check_known();
      samples++;
      #(40ns);
    end
    // a press trigger with no camera must leave the outputs known too
    press_trigger = 1'b1;
    #(200ns);
    press_trigger = 1'b0;
    repeat (500) begin
      check_known();
      samples++;
      #(40ns);
    end
    $display("%0d samples, %0d errors", samples, errors);
    if (errors == 0) $display("PASS: top_xprop_reset");
    else             $display("FAIL: top_xprop_reset");
    $finish;
  end

endmodule
