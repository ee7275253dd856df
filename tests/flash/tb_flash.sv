`timescale 1ns/1ps

// Boot model: one QSPI flash, a golden and an upgrade image, power cycles and PROGRAMN.
module tb_flash;

  // SIMULATION SCALE
  // One watchdog millisecond is two oscillator cycles, so the 30 s window
  // lasts 2.4 ms of simulated time. The flash times are shortened in the model.
  localparam int  LOG_ENTRIES     = 16;
  localparam int  CYCLES_PER_MS   = 2;
  localparam int  RECONFIG_CYCLES = 25000;
  localparam int  POLL_LIMIT      = 1_000_000;
  localparam real CLK25_HALF      = 20.001;            // 25 MHz with a 50 ppm offset
  localparam real MS              = 2.0 * CLK25_HALF * CYCLES_PER_MS;
  localparam int  GOLDEN_BYTES    = 4096;
  localparam int  UPGRADE_BYTES   = 5000;
  localparam int  SLOT            = 'h800000;
  localparam int  RECORD          = 'h7F0000;
  localparam int  LOG             = 'h7F1000;
  localparam real CONFIG_TIME     = 20000.0;           // bitstream load, shortened
  localparam real LOCK_TIME       = 5000.0;            // PLL lock after configuration
  localparam real WINDOW          = 30000 * MS;        // the 30 s confirmation window
  localparam real STAY            = 1.25 * WINDOW;     // long enough to see any second start

  // REGISTERS
  localparam logic [15:0] FLASH_CMD    = 16'h0600;
  localparam logic [15:0] FLASH_STATUS = 16'h0604;
  localparam logic [15:0] FLASH_ADDR   = 16'h0608;
  localparam logic [15:0] FLASH_CRC    = 16'h060C;
  localparam logic [15:0] FLASH_PAGE   = 16'h0700;
  localparam logic [15:0] CONFIRM      = 16'h0800;
  localparam logic [15:0] WATCHDOG     = 16'h0804;
  localparam logic [15:0] BOOT_STATUS  = 16'h0808;
  localparam logic [15:0] BOOT_VERSION = 16'h080C;
  localparam logic [15:0] BOOT_LENGTH  = 16'h0810;
  localparam logic [15:0] BOOT_CRC     = 16'h0814;
  localparam logic [15:0] BOOT_CTRL    = 16'h0818;
  localparam logic [31:0] CONFIRM_KEY  = 32'h434F_4E46;

  string test_name;
  int    failures = 0;
  int    checks = 0;

  // CLOCKS
  logic ctrl_clk = 1'b0;
  logic clk25 = 1'b0;

  always #10 ctrl_clk = !ctrl_clk;
  initial begin
    #7;
    forever #(CLK25_HALF) clk25 = !clk25;
  end

  // BOARD STATE
  int   image = -1;                 // -1 none, 0 golden, 1 upgrade
  logic config_golden = 1'b1;
  logic config_upgrade = 1'b1;
  logic rst_golden = 1'b1;
  logic rst_upgrade = 1'b1;
  logic power_good = 1'b0;
  bit   programn_connected = 1'b1;
  bit   pll_locks = 1'b1;
  bit   configuring = 1'b0;
  int   boots [2];
  int   blank_boots = 0;
  int   reconfigs = 0;
  realtime configured_at = 0;
  realtime programn_at = 0;

  // IMAGES
  logic [7:0]  golden_image [0:GOLDEN_BYTES-1];
  logic [7:0]  upgrade_image [0:UPGRADE_BYTES-1];
  logic [31:0] upgrade_crc_file [0:0];
  logic [31:0] upgrade_crc;

  // BUS
  logic        bus_req = 1'b0;
  logic        bus_write = 1'b0;
  logic [15:0] bus_addr = '0;
  logic [31:0] bus_wdata = '0;
  logic [31:0] golden_rdata, upgrade_rdata;
  wire  [31:0] bus_rdata = image == 0 ? golden_rdata : image == 1 ? upgrade_rdata : 32'd0;

  // FLASH PINS
  logic       golden_clk, golden_cs_n, upgrade_clk, upgrade_cs_n;
  logic [3:0] golden_out, golden_oe, upgrade_out, upgrade_oe;
  logic       golden_reconfig_n, upgrade_reconfig_n;
  logic       golden_fallback, golden_in_upgrade, upgrade_fallback, upgrade_in_upgrade;
  wire  [3:0] flash_d;
  wire        flash_clk  = image == 0 ? golden_clk : image == 1 ? upgrade_clk : 1'b0;
  wire        flash_cs_n = image == 0 ? golden_cs_n : image == 1 ? upgrade_cs_n : 1'b1;
  wire  [3:0] pin_out    = image == 0 ? golden_out : upgrade_out;
  wire  [3:0] pin_oe     = image == 0 ? golden_oe : image == 1 ? upgrade_oe : 4'b0000;
  wire        programn   = image == 0 ? golden_reconfig_n : image == 1 ? upgrade_reconfig_n : 1'b1;
  wire        led_fallback = image == 0 ? golden_fallback : image == 1 ? upgrade_fallback : 1'b0;
  wire        led_upgrade  = image == 0 ? golden_in_upgrade : image == 1 ? upgrade_in_upgrade : 1'b0;

  genvar g;
  generate
    for (g = 0; g < 4; g++) begin : pad
      assign flash_d[g] = pin_oe[g] ? pin_out[g] : 1'bz;
    end
  endgenerate

  qspi_flash #(.NAME("flash"), .PRELOAD("tests/cases/flash/golden_preload.hex"), .WATCH_END(RECORD)) flash (
    .sck(flash_clk), .cs_n(flash_cs_n), .dq(flash_d), .power_good
  );

  // The golden image in the field is the release 1.0 build. With
  // RELEASE_GOLDEN the golden unit is built from that commit's RTL, exported
  // and renamed by run_tests.sh, beside the tree's upgrade unit.
`ifdef RELEASE_GOLDEN
  release_flash_unit #(
`else
  flash_unit #(
`endif
    .IMAGE(1'b0), .LOG_ENTRIES(LOG_ENTRIES), .CYCLES_PER_MS(CYCLES_PER_MS),
    .RECONFIG_CYCLES(RECONFIG_CYCLES), .POLL_LIMIT(POLL_LIMIT)
  ) golden (
    .ctrl_clk, .rst(rst_golden), .clk25, .config_rst(config_golden),
    .bus_req(bus_req && image == 0), .bus_write, .bus_addr, .bus_wdata, .bus_rdata(golden_rdata),
    .flash_clk(golden_clk), .flash_cs_n(golden_cs_n), .flash_d_out(golden_out), .flash_d_oe(golden_oe),
    .flash_d_in(flash_d), .reconfig_n(golden_reconfig_n),
    .status_fallback(golden_fallback), .status_upgrade(golden_in_upgrade)
  );

  flash_unit #(
    .IMAGE(1'b1), .LOG_ENTRIES(LOG_ENTRIES), .CYCLES_PER_MS(CYCLES_PER_MS),
    .RECONFIG_CYCLES(RECONFIG_CYCLES), .POLL_LIMIT(POLL_LIMIT)
  ) upgrade (
    .ctrl_clk, .rst(rst_upgrade), .clk25, .config_rst(config_upgrade),
    .bus_req(bus_req && image == 1), .bus_write, .bus_addr, .bus_wdata, .bus_rdata(upgrade_rdata),
    .flash_clk(upgrade_clk), .flash_cs_n(upgrade_cs_n), .flash_d_out(upgrade_out), .flash_d_oe(upgrade_oe),
    .flash_d_in(flash_d), .reconfig_n(upgrade_reconfig_n),
    .status_fallback(upgrade_fallback), .status_upgrade(upgrade_in_upgrade)
  );

  // CHECKS
  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("%t check failed: %s", $realtime, what);
    end
  endtask

  task automatic check_word(input logic [31:0] seen, input logic [31:0] expected, input string what);
    check(seen === expected, $sformatf("%s: read %h, expected %h", what, seen, expected));
  endtask

  function automatic string image_name(input int which);
    if (which == 0) return "golden";
    if (which == 1) return "upgrade";
    return "no";
  endfunction

  // FLASH CONTENT
  function automatic int last_trial();
    int last;
    last = -1;
    for (int e = 0; e < LOG_ENTRIES; e++)
      if (flash.peek(LOG + 2 * e) != 8'hFF) last = e;
    return last;
  endfunction

  function automatic bit trial_mark_set();
    int last;
    last = last_trial();
    return last >= 0 && flash.peek(LOG + 2 * last + 1) != 8'h00;
  endfunction

  function automatic bit golden_intact();
    for (int i = 0; i < GOLDEN_BYTES; i++)
      if (flash.peek(i) !== golden_image[i]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit slot_holds_upgrade();
    for (int i = 0; i < UPGRADE_BYTES; i++)
      if (flash.peek(SLOT + i) !== upgrade_image[i]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic [31:0] crc32(input int corrupt_at);
    logic [31:0] crc;
    logic [7:0]  value;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < UPGRADE_BYTES; i++) begin
      value = upgrade_image[i] ^ (i == corrupt_at ? 8'h10 : 8'h00);
      crc = crc ^ {24'd0, value};
      for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic logic [7:0] header_byte(input int index, input logic [31:0] verified);
    logic [31:0] word;
    case (index / 4)
      0: word = 32'h5242_5446;
      1: word = UPGRADE_BYTES;
      2: word = upgrade_crc;
      3: word = 32'h0000_0107;
      4: word = verified;
      default: word = 32'hFFFF_FFFF;
    endcase
    return word[8 * (index % 4) +: 8];
  endfunction

  // Writes an installed, verified upgrade straight into the flash, for tests
  // whose subject is not the installation itself.
  task automatic preinstall();
    for (int i = 0; i < UPGRADE_BYTES; i++) flash.poke(SLOT + i, upgrade_image[i]);
    for (int i = 0; i < 20; i++) flash.poke(RECORD + i, header_byte(i, 32'd0));
  endtask

  // BOARD
  task automatic start_image(input int which);
    image = which;
    boots[which]++;
    configured_at = $realtime;
    $display("%t board: %s image configured", $realtime, image_name(which));
    if (which == 0) config_golden = 1'b0;
    else            config_upgrade = 1'b0;
    if (pll_locks) begin
      #(LOCK_TIME);
      @(posedge ctrl_clk);
      #1;
      if (which == 0) rst_golden = 1'b0;
      else            rst_upgrade = 1'b0;
    end
  endtask

  task automatic configure(input int boot_address);
    configuring = 1'b1;
    image = -1;
    {config_golden, config_upgrade, rst_golden, rst_upgrade} = 4'b1111;
    #(CONFIG_TIME);
    if (!power_good) begin
      configuring = 1'b0;
      return;
    end
    if (boot_address == 0 && golden_intact()) begin
      start_image(0);
    end else if (boot_address == SLOT && slot_holds_upgrade()) begin
      start_image(1);
    end else begin
      blank_boots++;
      $display("%t board: no valid bitstream at %h, the device stays blank", $realtime, boot_address);
    end
    configuring = 1'b0;
  endtask

  int reconfig_from;

  initial forever begin
    @(negedge programn);
    programn_at = $realtime;
    if (programn_connected && !configuring) begin
      reconfig_from = image;
      reconfigs++;
      $display("%t board: PROGRAMN from the %s image", $realtime, image_name(reconfig_from));
      if (reconfig_from == 0)
        check(trial_mark_set(), "golden started the upgrade with the trial mark clear");
      configure(reconfig_from == 0 ? SLOT : 0);
    end
  end

  task automatic power_off();
    wait (!configuring);
    power_good = 1'b0;
    image = -1;
    {config_golden, config_upgrade, rst_golden, rst_upgrade} = 4'b1111;
    $display("%t board: power off", $realtime);
    #1;
  endtask

  task automatic power_on();
    #(10000.0);
    power_good = 1'b1;
    $display("%t board: power on", $realtime);
    configure(0);
  endtask

  task automatic power_cycle();
    power_off();
    power_on();
  endtask

  // HOST
  task automatic drive_write(input logic [15:0] address, input logic [31:0] data);
    bus_req = 1'b1;
    bus_write = 1'b1;
    bus_addr = address;
    bus_wdata = data;
    @(posedge ctrl_clk);
    #1;
    bus_req = 1'b0;
    bus_write = 1'b0;
  endtask

  task automatic drive_read(input logic [15:0] address, output logic [31:0] data);
    bus_req = 1'b1;
    bus_write = 1'b0;
    bus_addr = address;
    @(posedge ctrl_clk);
    #1;
    bus_req = 1'b0;
    data = bus_rdata;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    @(posedge ctrl_clk);
    #1;
    drive_write(address, data);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    @(posedge ctrl_clk);
    #1;
    drive_read(address, data);
  endtask

  task automatic wait_idle(output logic [31:0] status);
    realtime limit;
    limit = $realtime + 30_000_000.0;
    reg_read(FLASH_STATUS, status);
    while (status[0] && $realtime < limit) begin
      #(500.0);
      reg_read(FLASH_STATUS, status);
    end
    check(!status[0], "flash updater still busy after 30 ms");
  endtask

  task automatic command(input int code, input int address, output logic [31:0] status);
    reg_write(FLASH_ADDR, address);
    reg_write(FLASH_CMD, code);
    wait_idle(status);
  endtask

  task automatic erase_sector(input int address);
    logic [31:0] status;
    command(3, address, status);
    check_word(status, {24'd0, 4'd3, 4'b0000}, $sformatf("sector erase at %h", address));
  endtask

  task automatic erase_block(input int address);
    logic [31:0] status;
    command(4, address, status);
    check_word(status, {24'd0, 4'd4, 4'b0000}, $sformatf("block erase at %h", address));
  endtask

  task automatic fill_page(input int address, input int corrupt_at, input bit header);
    logic [31:0] word;
    int index;
    for (int k = 0; k < 64; k++) begin
      for (int b = 0; b < 4; b++) begin
        index = address - SLOT + 4 * k + b;
        if (header)
          word[8 * b +: 8] = header_byte(4 * k + b, 32'hFFFF_FFFF);
        else if (index < UPGRADE_BYTES)
          word[8 * b +: 8] = upgrade_image[index] ^ (index == corrupt_at ? 8'h10 : 8'h00);
        else
          word[8 * b +: 8] = 8'hFF;
      end
      reg_write(FLASH_PAGE + 16'(4 * k), word);
    end
  endtask

  // Installs the upgrade through the registers. Power is lost during the
  // program of page fail_page if it is not negative.
  task automatic install(input bit record_first, input int corrupt_at, input int fail_page,
                         output logic [31:0] verify_status);
    logic [31:0] status;
    verify_status = '0;
    if (record_first) erase_block(RECORD);
    for (int address = SLOT; address < SLOT + UPGRADE_BYTES; address += 4096) erase_sector(address);
    for (int page = 0; page * 256 < UPGRADE_BYTES; page++) begin
      fill_page(SLOT + 256 * page, corrupt_at, 1'b0);
      reg_write(FLASH_ADDR, SLOT + 256 * page);
      reg_write(FLASH_CMD, 2);
      if (page == fail_page) begin
        wait (flash.wip);
        #(3000.0);
        power_off();
        return;
      end
      wait_idle(status);
      check_word(status, {24'd0, 4'd2, 4'b0000}, $sformatf("program of slot page %0d", page));
    end
    if (!record_first) erase_block(RECORD);
    fill_page(RECORD, -1, 1'b1);
    command(2, RECORD, status);
    check_word(status, {24'd0, 4'd2, 4'b0000}, "program of the record header");
    command(5, 0, verify_status);
  endtask

  task automatic confirm(input bit expect_done);
    logic [31:0] word;
    realtime limit;
    reg_write(CONFIRM, CONFIRM_KEY);
    limit = $realtime + 100_000.0;
    reg_read(WATCHDOG, word);
    while (!word[1] && !word[2] && $realtime < limit) begin
      #(1000.0);
      reg_read(WATCHDOG, word);
    end
    if (expect_done) check(word[1] && !word[2], $sformatf("confirmation carried out, WATCHDOG %h", word));
    wait_idle(word);
  endtask

  // Waits until the image runs and its updater has gone idle.
  task automatic wait_image(input int which, input real timeout);
    realtime limit;
    logic [31:0] status;
    bit settled;
    limit = $realtime + timeout;
    settled = 1'b0;
    while (!settled && $realtime < limit) begin
      if (image == which && !configuring && !(which == 0 ? rst_golden : rst_upgrade)) begin
        reg_read(FLASH_STATUS, status);
        settled = !status[0] && image == which;
      end
      if (!settled) #(1000.0);
    end
    check(settled, $sformatf("%s image running", image_name(which)));
  endtask

  task automatic stays(input int which, input real duration);
    int previous;
    previous = reconfigs;
    #(duration);
    check(image == which && reconfigs == previous,
          $sformatf("%s image kept for %0.1f ms of simulated time", image_name(which), duration / 1e6));
  endtask

  task automatic expect_boot_status(input logic [31:0] expected, input string what);
    logic [31:0] word;
    reg_read(BOOT_STATUS, word);
    check_word(word, expected, {"BOOT_STATUS ", what});
  endtask

  function automatic logic [31:0] boot_word(input bit in_upgrade, input bit verified, input bit mark,
                                            input bit fallback, input int used);
    return {16'(LOG_ENTRIES - used), 10'd0, used == LOG_ENTRIES, fallback, mark, verified, 1'b1,
            in_upgrade};
  endfunction

  // TESTS
  task automatic expect_zero(input logic [15:0] address);
    logic [31:0] word;
    drive_read(address, word);
    check_word(word, 32'd0, $sformatf("register %h after reset", address));
  endtask

  task automatic test_regs_after_reset();
    logic [31:0] word;
    logic [31:0] previous;

    // golden, read in the first cycle after the reset ends, then every register
    pll_locks = 1'b0;
    power_on();
    check(golden_cs_n === 1'b1 && golden_oe === 4'b0000 && golden_clk === 1'b0 &&
          golden_reconfig_n === 1'b1 && golden_fallback === 1'b0,
          "flash pins, reconfig_n and LED idle and known while the PLL is unlocked");
    @(posedge ctrl_clk);
    #1;
    rst_golden = 1'b0;
    drive_read(FLASH_STATUS, word);
    check_word(word, 32'd0, "FLASH_STATUS in the first cycle after reset");
    expect_zero(FLASH_CMD);
    expect_zero(FLASH_ADDR);
    expect_zero(FLASH_CRC);
    expect_zero(FLASH_PAGE);
    expect_zero(FLASH_PAGE + 16'hFC);
    expect_zero(CONFIRM);
    expect_zero(WATCHDOG);
    expect_zero(BOOT_STATUS);
    expect_zero(BOOT_VERSION);
    expect_zero(BOOT_LENGTH);
    expect_zero(BOOT_CRC);
    expect_zero(BOOT_CTRL);
    expect_zero(16'h0610);
    expect_zero(16'h08FC);
    wait_image(0, 100_000.0);
    expect_boot_status({16'(LOG_ENTRIES), 16'd0}, "golden with an erased record");

    // upgrade, read in the first cycle after the reset ends
    preinstall();
    pll_locks = 1'b1;
    power_cycle();
    pll_locks = 1'b0;
    #(100_000.0);
    check(image == 1, "golden started the installed upgrade");
    @(posedge ctrl_clk);
    #1;
    rst_upgrade = 1'b0;
    pll_locks = 1'b1;
    drive_read(WATCHDOG, word);
    check_word(word, {16'd30000, 16'd1}, "WATCHDOG in the first cycle after reset");
    drive_read(BOOT_STATUS, word);
    check_word(word, 32'd1, "upgrade BOOT_STATUS after reset");
    wait_image(1, 100_000.0);
    expect_boot_status(boot_word(1'b1, 1'b1, 1'b1, 1'b0, 1), "upgrade after its first boot");

    // ctrl_clk reset alone during a quad read, then a write in its first cycle
    reg_write(FLASH_ADDR, SLOT);
    reg_write(FLASH_CMD, 1);
    #(2000.0);
    check(!flash_cs_n, "page read in progress when the reset comes");
    reg_read(WATCHDOG, previous);
    @(posedge ctrl_clk);
    #1;
    rst_upgrade = 1'b1;
    #(400.0);
    @(posedge ctrl_clk);
    #1;
    rst_upgrade = 1'b0;
    drive_write(FLASH_ADDR, SLOT + 256);
    reg_read(FLASH_ADDR, word);
    check_word(word, SLOT + 256, "FLASH_ADDR written in the first cycle after reset");
    reg_read(FLASH_PAGE + 16'h10, word);
    check_word(word, 32'd0, "page buffer after a reset in mid-read");
    #(2000.0);
    reg_read(WATCHDOG, word);
    check(word[0] && word[31:16] < previous[31:16] && previous[31:16] < 16'd30000,
          $sformatf("watchdog kept running through the ctrl_clk reset (%0d then %0d ms left)",
                    previous[31:16], word[31:16]));
    wait_idle(word);
    command(1, SLOT + 256, word);
    check_word(word, {24'd0, 4'd1, 4'b0000}, "page read after the reset");
    for (int k = 0; k < 64; k += 21) begin
      reg_read(FLASH_PAGE + 16'(4 * k), word);
      check_word(word, {upgrade_image[256 + 4 * k + 3], upgrade_image[256 + 4 * k + 2],
                        upgrade_image[256 + 4 * k + 1], upgrade_image[256 + 4 * k]},
                 $sformatf("slot page 1 word %0d", k));
    end
    confirm(1'b1);
  endtask

  task automatic test_refusal();
    logic [31:0] status, word;
    int sent;
    power_on();
    wait_image(0, 100_000.0);

    // golden range and bad codes, nothing may reach the flash
    sent = flash.commands;
    command(3, 'h000000, status);
    check_word(status, {24'd0, 4'd3, 4'b0010}, "sector erase at 0 refused");
    command(4, 'h7E0000, status);
    check_word(status, {24'd0, 4'd4, 4'b0010}, "block erase at 7E0000 refused");
    command(3, 'h7EFFFF, status);
    check_word(status, {24'd0, 4'd3, 4'b0010}, "sector erase at 7EFFFF refused");
    command(2, 'h7EFF00, status);
    check_word(status, {24'd0, 4'd2, 4'b0010}, "program at 7EFF00 refused");
    command(0, 'h800000, status);
    check_word(status, {24'd0, 4'd0, 4'b0010}, "command code 0 refused");
    command(6, 'h800000, status);
    check_word(status, {24'd0, 4'd6, 4'b0010}, "command code 6 refused");
    fill_page(RECORD, -1, 1'b1);
    reg_write(FLASH_PAGE + 16'h10, 32'hFFFF_FF7F);
    command(2, RECORD + 'h40, status);
    check_word(status, {24'd0, 4'd2, 4'b0010}, "program clearing a verified word bit refused");
    check(flash.commands == sent, $sformatf("%0d flash commands sent by refused commands",
                                            flash.commands - sent));

    // record block and slot are allowed
    erase_block(RECORD);
    reg_write(FLASH_PAGE + 16'h10, 32'hFFFF_FFFF);
    command(2, RECORD, status);
    check_word(status, {24'd0, 4'd2, 4'b0000}, "program of the record page with the verified word erased");
    erase_sector('h7F1000);

    // a command while busy is refused and the running one completes
    reg_write(FLASH_ADDR, 'hFF0000);
    reg_write(FLASH_CMD, 4);
    reg_write(FLASH_ADDR, SLOT);
    reg_write(FLASH_CMD, 1);
    reg_read(FLASH_STATUS, status);
    check_word(status, {24'd0, 4'd1, 4'b0011}, "read page refused while an erase runs");
    wait_idle(status);
    check(flash.erases == 3, $sformatf("block erase completed (%0d erases)", flash.erases));

    // the page buffer keeps what was written, and a read page replaces it
    reg_read(FLASH_PAGE + 16'h10, word);
    check_word(word, 32'hFFFF_FFFF, "page buffer word 4");
    command(1, 0, status);
    check_word(status, {24'd0, 4'd1, 4'b0000}, "read page of the golden image");
    reg_read(FLASH_PAGE + 16'h08, word);
    check_word(word, {golden_image[11], golden_image[10], golden_image[9], golden_image[8]},
               "golden word 2 read back through the page buffer");
  endtask

  task automatic test_interrupted(input bit reinstall);
    logic [31:0] status;
    if (reinstall) begin
      preinstall();
      flash.poke(LOG, 8'h00);
      flash.poke(LOG + 1, 8'h00);
    end
    power_on();
    wait_image(reinstall ? 1 : 0, 200_000.0);
    if (reinstall) confirm(1'b1);

    // the slot first, as in the installation order of the specification
    install(1'b0, -1, 9, status);
    check(flash.aborted == 1, "power lost during a page program");
    check(!slot_holds_upgrade(), "slot left partly programmed");
    power_on();
    if (reinstall) begin
      // golden still trusts the old record, writes a mark and starts a slot
      // that does not configure; the next power cycle must stay in golden
      #(200_000.0);
      check(blank_boots == 1, "the broken slot left the device blank");
      power_cycle();
      wait_image(0, 200_000.0);
      expect_boot_status(boot_word(1'b0, 1'b1, 1'b1, 1'b1, 3), "golden after the blank boot");
      check(led_fallback, "fallback LED");
    end else begin
      wait_image(0, 200_000.0);
      expect_boot_status({16'(LOG_ENTRIES), 16'd0}, "golden after the interrupted installation");
    end
    stays(0, STAY);
    power_cycle();
    wait_image(0, 200_000.0);
    stays(0, 1_000_000.0);
  endtask

  task automatic test_bad_crc();
    logic [31:0] status, word;
    power_on();
    wait_image(0, 100_000.0);
    install(1'b1, 1234, -1, status);
    check_word(status, {24'd0, 4'd5, 4'b0000}, "verify of a corrupted slot does not match");
    reg_read(FLASH_CRC, word);
    check_word(word, crc32(1234), "FLASH_CRC of the corrupted slot");
    check(word != upgrade_crc, "corrupted CRC differs from the record's");
    expect_boot_status({16'(LOG_ENTRIES), 16'b10}, "golden with an unverified record");
    check({flash.peek(RECORD + 19), flash.peek(RECORD + 18), flash.peek(RECORD + 17),
           flash.peek(RECORD + 16)} == 32'hFFFF_FFFF, "verified word left erased");
    reg_write(BOOT_CTRL, 1);
    stays(0, 200_000.0);
    check(last_trial() == -1, "no trial started");
    power_cycle();
    wait_image(0, 200_000.0);
    stays(0, STAY);
  endtask

  task automatic test_no_confirm();
    logic [31:0] status, word;
    realtime waited;
    power_on();
    wait_image(0, 100_000.0);
    install(1'b0, -1, -1, status);
    check_word(status, {24'd0, 4'd5, 4'b1000}, "verify matched");
    reg_read(FLASH_CRC, word);
    check_word(word, upgrade_crc, "FLASH_CRC equals the CRC from the image generator");
    expect_boot_status({16'(LOG_ENTRIES), 16'b110}, "golden with a verified record");

    // power cycle, golden starts the upgrade, nobody confirms
    power_cycle();
    wait_image(1, 200_000.0);
    check(led_upgrade, "upgrade LED");
    reg_read(WATCHDOG, word);
    check(word[0] && word[31:16] > 16'd29000, $sformatf("watchdog running, WATCHDOG %h", word));
    waited = configured_at;
    wait_image(0, 2.0 * WINDOW);
    check(programn_at - waited >= WINDOW && programn_at - waited < 30010 * MS,
          $sformatf("fallback after %0.1f s scaled", (programn_at - waited) / MS / 1000));
    expect_boot_status(boot_word(1'b0, 1'b1, 1'b1, 1'b1, 1), "golden after the fallback");
    check(led_fallback, "fallback LED");
    stays(0, STAY);

    // re-arm, start, and the upgrade's PLL never locks
    confirm(1'b1);
    expect_boot_status(boot_word(1'b0, 1'b1, 1'b0, 1'b1, 1), "golden re-armed");
    pll_locks = 1'b0;
    reg_write(BOOT_CTRL, 1);
    #(200_000.0);
    check(image == 1 && rst_upgrade, "upgrade configured with its PLL unlocked");
    pll_locks = 1'b1;
    wait_image(0, 2.0 * WINDOW);
    expect_boot_status(boot_word(1'b0, 1'b1, 1'b1, 1'b1, 2), "golden after the unlocked upgrade");
    stays(0, STAY);
    check(slot_holds_upgrade(), "slot intact");
  endtask

  task automatic test_slow_host();
    preinstall();
    power_on();
    wait_image(1, 200_000.0);
    #(5000 * MS);
    confirm(1'b1);
    expect_boot_status(boot_word(1'b1, 1'b1, 1'b0, 1'b0, 1), "upgrade confirmed");

    // the host takes 60 s at the next boot
    power_cycle();
    wait_image(1, 200_000.0);
    #(60000 * MS);
    check(image == 0, "a boot without confirmation within 30 s returns to golden");
    wait_image(0, 200_000.0);
    expect_boot_status(boot_word(1'b0, 1'b1, 1'b1, 1'b1, 2), "golden after the slow host");
    check(slot_holds_upgrade(), "slot intact");

    // re-arm from the golden image and start again
    confirm(1'b1);
    reg_write(BOOT_CTRL, 1);
    wait_image(1, 200_000.0);
    #(1000 * MS);
    confirm(1'b1);
    stays(1, 60000 * MS);
  endtask

  task automatic test_trial_mark_boots();
    logic [31:0] word;
    preinstall();
    power_on();
    wait_image(1, 200_000.0);
    confirm(1'b1);
    check(!trial_mark_set(), "mark cleared by the confirmation");

    // the second boot is confirmed again and keeps running
    power_cycle();
    wait_image(1, 200_000.0);
    check(last_trial() == 1, "golden wrote a fresh mark for the second boot");
    confirm(1'b1);
    stays(1, 60000 * MS);
    reg_read(WATCHDOG, word);
    check(word[2:0] == 3'b010, $sformatf("watchdog stopped and confirmed, WATCHDOG %h", word));

    // the third boot hangs
    power_cycle();
    wait_image(1, 200_000.0);
    wait_image(0, 2.0 * WINDOW);
    expect_boot_status(boot_word(1'b0, 1'b1, 1'b1, 1'b1, 3), "golden after the hang");
    stays(0, STAY);
    power_cycle();
    wait_image(0, 200_000.0);
    stays(0, STAY);
    check(boots[1] == 3, $sformatf("upgrade configured 3 times (%0d)", boots[1]));
  endtask

  task automatic test_confirm_queued();
    logic [31:0] status, word;
    preinstall();
    power_on();
    wait_image(1, 200_000.0);
    reg_write(FLASH_ADDR, 'hFF0000);
    reg_write(FLASH_CMD, 4);
    reg_write(CONFIRM, CONFIRM_KEY);
    reg_read(WATCHDOG, word);
    check(word[0] && !word[1], "confirmation waits for the erase");
    wait_idle(status);
    check_word(status, {24'd0, 4'd4, 4'b0000}, "erase completed");
    #(2000.0);
    reg_read(WATCHDOG, word);
    check(!word[0] && word[1], $sformatf("confirmed after the erase, WATCHDOG %h", word));
    stays(1, 60000 * MS);
  endtask

  task automatic test_log_full();
    preinstall();
    power_on();
    for (int boot = 1; boot <= LOG_ENTRIES; boot++) begin
      wait_image(1, 200_000.0);
      confirm(1'b1);
      if (boot < LOG_ENTRIES) power_cycle();
    end
    expect_boot_status(boot_word(1'b1, 1'b1, 1'b0, 1'b0, LOG_ENTRIES), "upgrade on the last log entry");
    power_cycle();
    wait_image(0, 200_000.0);
    expect_boot_status(boot_word(1'b0, 1'b1, 1'b0, 1'b0, LOG_ENTRIES), "golden with the log full");
    reg_write(BOOT_CTRL, 1);
    stays(0, STAY);
  endtask

  task automatic test_reconfig_pulse();
    realtime fell;
    preinstall();
    programn_connected = 1'b0;
    power_on();
    wait (!golden_reconfig_n);
    fell = $realtime;
    wait (golden_reconfig_n);
    check($realtime - fell > 999_000.0 && $realtime - fell < 1_001_000.0,
          $sformatf("golden start pulse %0.3f ms", ($realtime - fell) / 1e6));
    check(trial_mark_set(), "mark written before the pulse");
    confirm(1'b1);
    programn_connected = 1'b1;
    power_cycle();
    wait_image(1, 200_000.0);
    confirm(1'b1);
    programn_connected = 1'b0;
    reg_write(BOOT_CTRL, 2);
    wait (!upgrade_reconfig_n);
    fell = $realtime;
    wait (upgrade_reconfig_n);
    check($realtime - fell > 999_000.0 && $realtime - fell < 1_001_000.0,
          $sformatf("reload pulse %0.3f ms", ($realtime - fell) / 1e6));
    check(!trial_mark_set(), "reload leaves the mark as it was");
  endtask

  // Design review C1: the release 1.0 golden unit writes a fresh mark before
  // every start, so the upgrade must be confirmed on every boot. Three
  // power-ups are confirmed and each keeps the upgrade past the window, then
  // a boot without confirmation falls back and stays in golden.
  task automatic test_confirm_every_boot();
    logic [31:0] word;
    preinstall();
    for (int boot = 1; boot <= 3; boot++) begin
      if (boot == 1) power_on();
      else           power_cycle();
      wait_image(1, 200_000.0);
      check(last_trial() == boot - 1 && trial_mark_set(),
            $sformatf("golden wrote a fresh mark in entry %0d before boot %0d", boot - 1, boot));
      expect_boot_status(boot_word(1'b1, 1'b1, 1'b1, 1'b0, boot), $sformatf("upgrade at boot %0d, unconfirmed", boot));
      #(2000 * MS);
      confirm(1'b1);
      check(!trial_mark_set(), $sformatf("mark of boot %0d cleared by its confirmation", boot));
      expect_boot_status(boot_word(1'b1, 1'b1, 1'b0, 1'b0, boot), $sformatf("upgrade at boot %0d, confirmed", boot));
      stays(1, STAY);
      reg_read(WATCHDOG, word);
      check(word[2:0] == 3'b010, $sformatf("watchdog stopped and confirmed at boot %0d, WATCHDOG %h", boot, word));
    end

    // the fourth boot is not confirmed
    power_cycle();
    wait_image(1, 200_000.0);
    check(last_trial() == 3, "golden wrote a fresh mark for the fourth boot");
    wait_image(0, 2.0 * WINDOW);
    expect_boot_status(boot_word(1'b0, 1'b1, 1'b1, 1'b1, 4), "golden after the unconfirmed boot");
    check(led_fallback, "fallback LED");
    stays(0, STAY);
    power_cycle();
    wait_image(0, 200_000.0);
    stays(0, STAY);
    check(boots[1] == 4, $sformatf("upgrade configured 4 times (%0d)", boots[1]));
    check(slot_holds_upgrade(), "slot intact");
  endtask

  // MAIN
  initial begin
    boots[0] = 0;
    boots[1] = 0;
    $readmemh("tests/cases/flash/golden_preload.hex", golden_image);
    $readmemh("tests/cases/flash/upgrade_image.hex", upgrade_image);
    $readmemh("tests/cases/flash/upgrade_crc.hex", upgrade_crc_file);
    upgrade_crc = upgrade_crc_file[0];
    check(crc32(-1) === upgrade_crc, $sformatf("testbench CRC %h against the generator's %h",
                                               crc32(-1), upgrade_crc));
    if (!$value$plusargs("test=%s", test_name)) test_name = "none";
    $display("test %s", test_name);

    if (test_name == "flash_regs_after_reset") test_regs_after_reset();
    else if (test_name == "flash_updater_refusal") test_refusal();
    else if (test_name == "top_r11_boot_interrupted") test_interrupted(1'b0);
    else if (test_name == "top_r11_boot_interrupted_reinstall") test_interrupted(1'b1);
    else if (test_name == "top_r11_boot_bad_crc") test_bad_crc();
    else if (test_name == "top_r11_boot_no_confirm") test_no_confirm();
    else if (test_name == "top_r12_slow_host") test_slow_host();
    else if (test_name == "top_b_trial_mark_boots") test_trial_mark_boots();
    else if (test_name == "flash_confirm_queued") test_confirm_queued();
    else if (test_name == "flash_log_full") test_log_full();
    else if (test_name == "flash_reconfig_pulse") test_reconfig_pulse();
`ifdef RELEASE_GOLDEN
    else if (test_name == "top_c1_confirm_every_boot") test_confirm_every_boot();
`endif
    else check(1'b0, $sformatf("unknown test %s", test_name));

    // every test
    check(flash.protocol_errors == 0, $sformatf("%0d flash protocol errors", flash.protocol_errors));
    check(flash.watched_writes == 0, "program or erase in the golden range");
    check(golden_intact(), "golden image intact");

    if (failures == 0) $display("PASS %s (%0d checks)", test_name, checks);
    else               $display("FAIL %s (%0d of %0d checks failed)", test_name, failures, checks);
    $finish;
  end

  initial begin
    #(100_000_000.0);
    $display("FAIL %s (time-out at 100 ms of simulated time)", test_name);
    $finish;
  end

endmodule
