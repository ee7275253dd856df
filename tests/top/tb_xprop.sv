`timescale 1ns/1ps
// Four-state run of the image from configuration through the SDRAM initialization and one host memory write.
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
  wire         reconfig_pin;
  tri1         reconfig_n;                // open drain, pulled up on the board
  logic [3:0]  eth_txd;
  wire         eth_mdio;
  wire  [3:0]  flash_d;

  // Camera clocks and lanes stay low, as with no camera connected.
  flufftail_top #(.IMAGE(1'b1)) dut (
    .clk25, .press_trigger, .status_led,
    .cam0_clk(1'b0), .cam0_d(2'b00), .cam0_trig, .cam1_clk(1'b0), .cam1_d(2'b00), .cam1_trig,
    .sdram0_clk, .sdram0_cke, .sdram0_cs_n, .sdram0_ras_n, .sdram0_cas_n, .sdram0_we_n, .sdram0_ba,
    .sdram0_a, .sdram0_dqm, .sdram0_dq,
    .sdram1_clk, .sdram1_cke, .sdram1_cs_n, .sdram1_ras_n, .sdram1_cas_n, .sdram1_we_n, .sdram1_ba,
    .sdram1_a, .sdram1_dqm, .sdram1_dq,
    .eth_rxc, .eth_rx_ctl, .eth_rxd, .eth_txc, .eth_tx_ctl, .eth_txd, .eth_mdc, .eth_mdio, .eth_rst_n,
    .eth_int_n, .flash_cs_n, .flash_d, .reconfig_n(reconfig_pin));

  // The pull-up sits on its own net, because a pull on the port net itself is
  // lost where Icarus joins it to the image's output variable.
  assign reconfig_n = reconfig_pin;

  always #20 clk25 = ~clk25;
  always #4 eth_rxc = ~eth_rxc;

  // RESULTS
  int      errors = 0;
  int      checks = 0;
  int      samples = 0;
  int      released_samples = 0;          // periodic samples with every PLL domain out of reset
  realtime release_time = 0.0;
  bit      released = 1'b0;
  bit      locked_seen = 1'b0;
  bit [1:0] initialized = 2'b00;          // a MODE REGISTER SET has reached the channel's pins
  bit [1:0] driving = 2'b00;              // DQ driven at the last check
  int      write_samples [2] = '{0, 0};   // checks with DQ driven under a WRITE command
  int      releases [2] = '{0, 0};        // DQ released after a write
  int      frames_sent = 0;
  int      transmit_cycles = 0;           // eth_txc rising edges with eth_tx_ctl high
  int      trigger_pulses = 0;

  task automatic report(input string message);
    errors++;
    if (errors <= 40) $display("%t ERROR: %s", $realtime, message);
  endtask

  // An output that is unknown or floating is an error. The bidirectional
  // pins may float, but never carry an unknown level.
  `define KNOWN(pin) if ($isunknown(pin)) report($sformatf("%s unknown (%b)", `"pin`", pin));
  `define NOT_X(pin) if ($countbits(pin, 1'bx) != 0) report($sformatf("%s driven unknown (%b)", `"pin`", pin));
  `define IDLE(pin, level) if (pin !== level) report($sformatf("%s not idle before lock (%b)", `"pin`", pin));

  wire [63:0] control_pins = {status_led, cam0_trig, cam1_trig,
                              sdram0_clk, sdram0_cke, sdram0_cs_n, sdram0_ras_n, sdram0_cas_n, sdram0_we_n,
                              sdram0_ba, sdram0_a, sdram0_dqm,
                              sdram1_clk, sdram1_cke, sdram1_cs_n, sdram1_ras_n, sdram1_cas_n, sdram1_we_n,
                              sdram1_ba, sdram1_a, sdram1_dqm,
                              eth_txc, eth_tx_ctl, eth_txd, eth_mdc, eth_rst_n, flash_cs_n, reconfig_n};
  wire [68:0] bidirectional_pins = {sdram0_dq, sdram1_dq, flash_d, eth_mdio};

  // EVERY OUTPUT KNOWN
  task automatic check_known();
    `KNOWN(status_led)
    `KNOWN(cam0_trig)
    `KNOWN(cam1_trig)
    `KNOWN(sdram0_clk)
    `KNOWN(sdram0_cke)
    `KNOWN(sdram0_cs_n)
    `KNOWN(sdram0_ras_n)
    `KNOWN(sdram0_cas_n)
    `KNOWN(sdram0_we_n)
    `KNOWN(sdram0_ba)
    `KNOWN(sdram0_a)
    `KNOWN(sdram0_dqm)
    `KNOWN(sdram1_clk)
    `KNOWN(sdram1_cke)
    `KNOWN(sdram1_cs_n)
    `KNOWN(sdram1_ras_n)
    `KNOWN(sdram1_cas_n)
    `KNOWN(sdram1_we_n)
    `KNOWN(sdram1_ba)
    `KNOWN(sdram1_a)
    `KNOWN(sdram1_dqm)
    `KNOWN(eth_txc)
    `KNOWN(eth_tx_ctl)
    `KNOWN(eth_txd)
    `KNOWN(eth_mdc)
    `KNOWN(eth_rst_n)
    `KNOWN(flash_cs_n)
    `KNOWN(reconfig_n)
    `NOT_X(sdram0_dq)
    `NOT_X(sdram1_dq)
    `NOT_X(flash_d)
    `NOT_X(eth_mdio)
  endtask

  // IDLE LEVELS UNTIL LOCK
  task automatic check_idle();
    `IDLE(sdram0_cke, 1'b0)
    `IDLE(sdram1_cke, 1'b0)
    `IDLE(sdram0_cs_n, 1'b1)
    `IDLE(sdram1_cs_n, 1'b1)
    `IDLE(eth_txc, 1'b0)
    `IDLE(eth_rst_n, 1'b0)
    `IDLE(flash_cs_n, 1'b1)
    `IDLE(reconfig_n, 1'b1)
    `IDLE(cam0_trig, 1'b0)
    `IDLE(cam1_trig, 1'b0)
  endtask

  // DATA PINS DRIVEN ONLY UNDER A WRITE
  // The command and data pad registers load on the same sys_clk edge, and the
  // controller writes bursts of one word, so DQ may be driven only while the
  // command pins show WRITE with CKE high. Each return to high impedance after
  // a write counts as a release.
  task automatic check_data_release();
    logic [4:0]  command [2];
    logic [31:0] data [2];
    command[0] = {sdram0_cke, sdram0_cs_n, sdram0_ras_n, sdram0_cas_n, sdram0_we_n};
    command[1] = {sdram1_cke, sdram1_cs_n, sdram1_ras_n, sdram1_cas_n, sdram1_we_n};
    data[0] = sdram0_dq;
    data[1] = sdram1_dq;
    for (int c = 0; c < 2; c++) begin
      if (command[c] === 5'b10000) initialized[c] = 1'b1;
      if (data[c] === {32{1'bz}}) begin
        if (driving[c]) releases[c]++;
        driving[c] = 1'b0;
      end else begin
        if (command[c] !== 5'b10100)
          report($sformatf("sdram%0d_dq driven without a WRITE command (%h)", c, data[c]));
        else if (!$isunknown(data[c]))
          write_samples[c]++;
        if ($countbits(data[c], 1'bz) != 0)
          report($sformatf("sdram%0d_dq driven in part (%h)", c, data[c]));
        driving[c] = 1'b1;
      end
    end
  endtask

  // CHECKS ON EVERY PIN CHANGE
  // Each change of an output is checked 1 ps later, so an unknown level that
  // lasts 1 ps is caught. The whole-bus tests are cheap, and the pin-by-pin
  // check then names the culprit.
  task automatic check_pins();
    if (dut.locked === 1'b1) locked_seen = 1'b1;
    if ($isunknown(control_pins) || $countbits(bidirectional_pins, 1'bx) != 0) check_known();
    check_data_release();
    if (!locked_seen) check_idle();
    checks++;
  endtask

  always @(control_pins or bidirectional_pins) begin
    #(1ps);
    check_pins();
  end

  // PERIODIC SAMPLES
  // A pin that never changes raises no event, so every pin is also sampled
  // each 10 ns from the end of configuration. Reset release is the moment the
  // last of the three PLL domain resets falls after lock.
  initial begin
    #(0.5ns);
    forever begin
      if (!released && locked_seen && dut.rst_ctrl === 1'b0 && dut.rst_sys === 1'b0 &&
          dut.rst_engine === 1'b0) begin
        released = 1'b1;
        release_time = $realtime;
        $display("%t reset released", $realtime);
      end
      check_pins();
      samples++;
      if (released) released_samples++;
      #(10ns);
    end
  end

  always @(posedge cam0_trig) trigger_pulses++;

  // HOST REQUESTS
  // Requests go in as the PHY delivers them in RGMII-ID mode: each nibble is
  // set up 2 ns before its eth_rxc edge. UDP checksum 0 is accepted, so only
  // the IPv4 header checksum and the FCS are computed.
  logic [7:0] frame [0:127];
  int         frame_length;

  task automatic put_byte(input logic [7:0] value);
    frame[frame_length] = value;
    frame_length++;
  endtask

  task automatic put_word(input logic [31:0] value);
    for (int i = 3; i >= 0; i--) put_byte(value[8*i +: 8]);
  endtask

  task automatic build_request(input logic [7:0] opcode, input logic [7:0] flags, input logic [15:0] number,
                               input logic [31:0] address, input int words);
    int          udp_length;
    logic [31:0] sum;
    logic [31:0] crc;
    udp_length = 8 + 16 + 4 * words;
    frame_length = 0;

    // Ethernet, board MAC and host MAC
    put_word(32'h0200_0000); put_byte(8'h00); put_byte(8'h01);
    put_word(32'h0200_0000); put_byte(8'h00); put_byte(8'h02);
    put_byte(8'h08); put_byte(8'h00);

    // IPv4, host 192.168.1.10 to board 192.168.1.50
    put_word({16'h4500, 16'(20 + udp_length)});
    put_word(32'h0000_4000);
    put_word(32'h4011_0000);
    put_word(32'hC0A8_010A);
    put_word(32'hC0A8_0132);
    sum = 0;
    for (int i = 14; i < 34; i += 2) sum += {frame[i], frame[i + 1]};
    sum = (sum & 32'hFFFF) + (sum >> 16);
    sum = (sum & 32'hFFFF) + (sum >> 16);
    frame[24] = ~sum[15:8];
    frame[25] = ~sum[7:0];

    // UDP to port 18247
    put_word({16'd50000, 16'h4747});
    put_word({16'(udp_length), 16'h0000});

    // Request header and payload
    put_word({16'h4647, 16'h0001});
    put_word({number, opcode, flags});
    put_word({16'(words), 16'h0000});
    put_word(address);
    for (int w = 0; w < words; w++) put_word(32'hA5C3_0F00 + w);

    while (frame_length < 60) put_byte(8'h00);
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < frame_length; i++) begin
      crc ^= {24'd0, frame[i]};
      for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    crc = ~crc;
    for (int i = 0; i < 4; i++) put_byte(crc[8*i +: 8]);
  endtask

  task automatic send_byte(input logic [7:0] value);
    @(negedge eth_rxc);
    #(2ns);
    eth_rx_ctl = 1'b1;
    eth_rxd = value[3:0];
    @(posedge eth_rxc);
    #(2ns);
    eth_rxd = value[7:4];
  endtask

  task automatic send_frame();
    repeat (7) send_byte(8'h55);
    send_byte(8'hD5);
    for (int i = 0; i < frame_length; i++) send_byte(frame[i]);
    @(negedge eth_rxc);
    #(2ns);
    eth_rx_ctl = 1'b0;
    eth_rxd = 4'h0;
    repeat (12) @(posedge eth_rxc);
    frames_sent++;
  endtask

  always @(posedge eth_txc) if (eth_tx_ctl === 1'b1) transmit_cycles++;

  // SEQUENCE
  initial begin
    while (dut.locked !== 1'b1 && $realtime < 20us) #(40ns);
    if (dut.locked !== 1'b1) report("PLLs not locked by 20 us");
    else $display("%t PLLs locked", $realtime);

    // A press trigger with no camera runs the camera trigger pulse once.
    #(80us);
    press_trigger = 1'b1;
    #(200ns);
    press_trigger = 1'b0;
    #(11us);
    if (trigger_pulses != 1) report($sformatf("%0d camera trigger pulses for one press", trigger_pulses));

    // The SDRAM power-up wait is 100 us, so both channels initialize here.
    while (initialized != 2'b11 && $realtime < 120us) #(40ns);
    if (initialized != 2'b11) report("SDRAM initialization not seen on both channels by 120 us");
    else $display("%t MODE REGISTER SET on both channels", $realtime);
    #(2us);

    // One session and one write of four words to both channels. The response
    // to each request leaves on the transmit pins.
    build_request(8'h01, 8'h00, 16'd0, 32'd0, 0);
    send_frame();
    #(3us);
    build_request(8'h04, 8'h03, 16'd1, 32'h0000_0200, 4);
    send_frame();
    while ((write_samples[0] == 0 || write_samples[1] == 0 || driving != 2'b00) && $realtime < 140us) #(40ns);
    #(2us);
    for (int c = 0; c < 2; c++) begin
      if (write_samples[c] == 0) report($sformatf("no write data on channel %0d", c));
      if (releases[c] == 0) report($sformatf("DQ of channel %0d not released after the write", c));
    end
    if (driving != 2'b00) report("DQ still driven at the end of the run");
    if (transmit_cycles == 0) report("no response on the transmit pins");

    if (!released) report("PLL domain resets never released");
    $display("reset released at %0.1f ns, %0d samples after release", release_time, released_samples);
    $display("%0d requests sent, %0d transmit cycles with eth_tx_ctl high", frames_sent, transmit_cycles);
    $display("write data seen in %0d and %0d checks, DQ released %0d and %0d times (channels 0 and 1)",
             write_samples[0], write_samples[1], releases[0], releases[1]);
    $display("%0d samples, %0d checks, %0d errors", samples, checks, errors);
    if (errors == 0) $display("PASS: top_xprop_reset");
    else             $display("FAIL: top_xprop_reset");
    $finish;
  end

endmodule
