// Boot, flash and PHY management at the top level, included in tb_top.

  // FLASH MAP AND REGISTERS
  localparam int          FLASH_RECORD    = 32'h7F0000;
  localparam int          FLASH_LOG       = 32'h7F1000;
  localparam int          FLASH_SLOT      = 32'h800000;
  localparam int          GOLDEN_BYTES    = 4096;
  localparam int          UPGRADE_BYTES   = 700;
  localparam int          LOG_ENTRIES     = 16;          // the testbench's trial log
  localparam logic [15:0] REG_VERSION     = 16'h0004;
  localparam logic [15:0] REG_FLASH_CMD   = 16'h0600;
  localparam logic [15:0] REG_FLASH_STATUS = 16'h0604;
  localparam logic [15:0] REG_FLASH_ADDR  = 16'h0608;
  localparam logic [15:0] REG_FLASH_CRC   = 16'h060C;
  localparam logic [15:0] REG_FLASH_PAGE  = 16'h0700;
  localparam logic [15:0] REG_CONFIRM     = 16'h0800;
  localparam logic [15:0] REG_WATCHDOG    = 16'h0804;
  localparam logic [15:0] REG_BOOT_STATUS = 16'h0808;
  localparam logic [15:0] REG_BOOT_VERSION = 16'h080C;
  localparam logic [15:0] REG_BOOT_LENGTH = 16'h0810;
  localparam logic [15:0] REG_BOOT_CRC    = 16'h0814;
  localparam logic [15:0] REG_BOOT_CTRL   = 16'h0818;
  localparam logic [31:0] UPGRADE_VERSION = 32'h0000_0107;

  bit boot_run = 1'b0;

  function automatic bit choose_boot(input string name);
    case (name)
      "top_r11_boot_golden", "top_b_trial_mark_boots", "top_r12_failed_upgrade", "top_flash_update_host": ;
      default: return 1'b0;
    endcase
    custom_body = 1'b1;
    boot_run = 1'b1;
    return 1'b1;
  endfunction

  // IMAGES
  // Made-up bytes stand for the bitstreams. Only their place in the flash
  // and the upgrade's CRC matter here.
  function automatic logic [7:0] golden_byte(input int index);
    return 8'(index * 13 + 7) ^ 8'(index >> 8);
  endfunction

  function automatic logic [7:0] upgrade_byte(input int index);
    return 8'(index * 29 + 101) ^ 8'(index >> 7);
  endfunction

  // The link's CRC-32, the one the verify command uses. A corrupt index flips
  // one bit of that byte, as a slot programmed with a bad byte would hold.
  function automatic logic [31:0] upgrade_crc(input int corrupt_at);
    logic [31:0] crc = 32'hFFFF_FFFF;
    for (int i = 0; i < UPGRADE_BYTES; i++) begin
      crc = crc ^ {24'd0, upgrade_byte(i) ^ (i == corrupt_at ? 8'h10 : 8'h00)};
      for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  // Boot record header, little-endian words from 0x7F0000.
  function automatic logic [7:0] record_byte(input int index, input logic [31:0] verified);
    logic [31:0] word;
    case (index / 4)
      0: word = 32'h5242_5446;
      1: word = UPGRADE_BYTES;
      2: word = upgrade_crc(-1);
      3: word = UPGRADE_VERSION;
      4: word = verified;
      default: word = 32'hFFFF_FFFF;
    endcase
    return word[8 * (index % 4) +: 8];
  endfunction

  // FLASH CONTENT
  task automatic write_golden();
    for (int i = 0; i < GOLDEN_BYTES; i++) flash.poke(i, golden_byte(i));
  endtask

  // An installed upgrade, put straight into the flash for tests whose subject
  // is the boot and not the installation.
  task automatic write_upgrade(input int corrupt_at, input logic [31:0] verified);
    for (int i = 0; i < UPGRADE_BYTES; i++) flash.poke(FLASH_SLOT + i, upgrade_byte(i) ^ (i == corrupt_at ? 8'h10 : 8'h00));
    for (int i = 0; i < 20; i++) flash.poke(FLASH_RECORD + i, record_byte(i, verified));
  endtask

  function automatic bit golden_intact();
    for (int i = 0; i < GOLDEN_BYTES; i++) if (flash.peek(i) !== golden_byte(i)) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit upgrade_intact();
    for (int i = 0; i < UPGRADE_BYTES; i++) if (flash.peek(FLASH_SLOT + i) !== upgrade_byte(i)) return 1'b0;
    for (int i = 0; i < 20; i++) if (flash.peek(FLASH_RECORD + i) !== record_byte(i, 32'd0)) return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic [15:0] log_entry(input int entry);
    return {flash.peek(FLASH_LOG + 2 * entry + 1), flash.peek(FLASH_LOG + 2 * entry)};
  endfunction

  // BOOT_STATUS from its fields
  function automatic logic [31:0] boot_word(input bit valid, input bit verified, input bit mark, input bit fallback,
                                            input int used);
    return {16'(LOG_ENTRIES - used), 10'd0, 1'b0, fallback, mark, verified, valid, 1'b0};
  endfunction

  // PROGRAMN
  // Each pull of reconfig_n is one start of the upgrade. The testbench does
  // not load the upgrade, so the golden image runs on until the next power
  // cycle, which stands for the upgrade's own run and its return.
  int reconfig_pulses = 0;

  initial forever begin
    @(negedge reconfig_n);
    if ($realtime < 1us) continue;
    reconfig_pulses++;
    $display("%t board: reconfig_n pulled low (%0d)", $realtime, reconfig_pulses);
  end

  // POWER
  // Power off stops the oscillator, which drops both PLLs' lock and so
  // asserts the global reset, and cuts the flash's supply. Power on runs
  // the bring-up of every test again.
  task automatic power_cycle();
    wait (reconfig_n === 1'b1);
    $display("%t board: power off", $realtime);
    flash_power = 1'b0;
    clk25_stopped = 1'b1;
    #(1us);
    sdram_power_off();
    #(19us);
    flash_power = 1'b1;
    clk25_stopped = 1'b0;
    $display("%t board: power on", $realtime);
    watchdog_at = $realtime + 3ms;
    wait_ready();
  endtask

  // The SDRAM models have no supply pin. Power off clears their
  // initialization state, so that they expect the power-up wait and the
  // initialization again, as real parts would.
  task automatic sdram_power_off();
    sdram_a.initialized = 1'b0;
    sdram_a.mode_ok = 1'b0;
    sdram_a.init_precharged = 1'b0;
    sdram_a.init_refreshes = 0;
    sdram_a.gap_reported = 1'b0;
    sdram_a.first_edge = -1.0;
    sdram_a.bank_open = '0;
    sdram_b.initialized = 1'b0;
    sdram_b.mode_ok = 1'b0;
    sdram_b.init_precharged = 1'b0;
    sdram_b.init_refreshes = 0;
    sdram_b.gap_reported = 1'b0;
    sdram_b.first_edge = -1.0;
    sdram_b.bank_open = '0;
  endtask

  // The flash unit is busy from the end of reset through the boot record
  // read and any start it decides on. It is idle once FLASH_STATUS bit 0 is low.
  task automatic wait_flash_idle(input realtime limit, input string what);
    logic [31:0] status;
    realtime give_up;
    give_up = $realtime + limit;
    watchdog_at = give_up + 1ms;
    status = 32'h1;
    while ($realtime < give_up) begin
      read_register(REG_FLASH_STATUS, status);
      if (!status[0]) break;
      #(10us);
    end
    if (status[0])
      error($sformatf("%s: flash updater still busy after %.1f ms, FLASH_STATUS %08h", what, limit / 1ms, status));
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected) error($sformatf("%s: register %04h reads %08h, expected %08h", what, address, value, expected));
  endtask

  // Golden pulls reconfig_n within a microsecond of the updater going idle
  // after a start, so 50 us without a pull show that it stays.
  task automatic expect_stay(input int pulses, input string what);
    #(50us);
    if (reconfig_pulses != pulses)
      error($sformatf("%s: %0d pulls of reconfig_n, expected %0d", what, reconfig_pulses, pulses));
  endtask

  task automatic expect_start(input int pulses, input int entry, input string what);
    realtime give_up;
    give_up = $realtime + 15ms;
    watchdog_at = give_up + 3ms;
    while (reconfig_pulses < pulses && $realtime < give_up) #(10us);
    if (reconfig_pulses != pulses) begin
      error($sformatf("%s: %0d pulls of reconfig_n, expected %0d", what, reconfig_pulses, pulses));
      return;
    end
    if (log_entry(entry) !== 16'hFF00)
      error($sformatf("%s: trial log entry %0d holds %04h (confirmation, start), expected a start mark only", what,
                      entry, log_entry(entry)));
    if (entry + 1 < LOG_ENTRIES && log_entry(entry + 1) !== 16'hFFFF)
      error($sformatf("%s: trial log entry %0d is not erased", what, entry + 1));
  endtask

  // HOST ACCESS TO THE FLASH UPDATER
  task automatic host_write(input logic [15:0] address, input logic [31:0] value);
    host.reg_write(address, value);
    if (host.last_failed) error($sformatf("register write %04h failed", address));
  endtask

  task automatic flash_command(input int code, input int address, input logic [31:0] expected_status,
                               input string what);
    logic [31:0] status;
    host_write(REG_FLASH_ADDR, address);
    host_write(REG_FLASH_CMD, code);
    wait_flash_idle(20ms, what);
    read_register(REG_FLASH_STATUS, status);
    if (status !== expected_status)
      error($sformatf("%s: FLASH_STATUS %08h, expected %08h", what, status, expected_status));
  endtask

  // Page buffer from the upgrade bytes, or the record header with the
  // verified word erased.
  task automatic fill_page(input int address);
    logic [31:0] word;
    for (int k = 0; k < 64; k++) begin
      for (int b = 0; b < 4; b++) begin
        int offset = address + 4 * k + b;
        if (address == FLASH_RECORD)
          word[8 * b +: 8] = record_byte(4 * k + b, 32'hFFFF_FFFF);
        else
          word[8 * b +: 8] = offset - FLASH_SLOT < UPGRADE_BYTES ? upgrade_byte(offset - FLASH_SLOT) : 8'hFF;
      end
      host_write(REG_FLASH_PAGE + 16'(4 * k), word);
    end
  endtask

  // TESTS
  // No usable upgrade: an erased record, a record whose slot was never
  // verified, and a slot whose CRC fails the verify command. Each boot
  // stays in golden and says why in BOOT_STATUS.
  task automatic boot_golden();
    logic [31:0] value;
    write_golden();
    wait_ready();
    wait_flash_idle(20ms, "boot with an erased record");
    expect_register(REG_BOOT_STATUS, boot_word(0, 0, 0, 0, 0), "boot with an erased record");
    read_register(REG_VERSION, value);
    if (value[16]) error($sformatf("VERSION %08h reads as the upgrade image", value));
    expect_stay(0, "boot with an erased record");
    if (status_led[3] !== 1'b0) error("LED 3 lit in golden without a fallback");

    write_upgrade(-1, 32'hFFFF_FFFF);
    power_cycle();
    wait_flash_idle(20ms, "boot with an unverified slot");
    expect_register(REG_BOOT_STATUS, boot_word(1, 0, 0, 0, 0), "boot with an unverified slot");
    expect_register(REG_BOOT_LENGTH, UPGRADE_BYTES, "boot with an unverified slot");
    expect_register(REG_BOOT_CRC, upgrade_crc(-1), "boot with an unverified slot");
    expect_register(REG_BOOT_VERSION, UPGRADE_VERSION, "boot with an unverified slot");
    expect_stay(0, "boot with an unverified slot");

    write_upgrade(300, 32'hFFFF_FFFF);
    flash_command(5, 0, {24'd0, 4'd5, 4'b0000}, "verify of a slot with a bad byte");
    expect_register(REG_FLASH_CRC, upgrade_crc(300), "verify of a slot with a bad byte");
    if (flash.peek(FLASH_RECORD + 16) !== 8'hFF) error("verified word programmed for a slot with a bad CRC");
    power_cycle();
    wait_flash_idle(20ms, "boot after a failed verify");
    expect_register(REG_BOOT_STATUS, boot_word(1, 0, 0, 0, 0), "boot after a failed verify");
    expect_stay(0, "boot after a failed verify");
  endtask

  // Rule b: golden writes a fresh mark before every start, a confirmed boot
  // clears it, and an unconfirmed one leaves it set so golden stays. The
  // testbench stands in for the upgrade: it programs the confirmation byte of
  // the entry, as the upgrade's CONFIRM does, or leaves it erased.
  task automatic trial_mark_boots();
    write_golden();
    write_upgrade(-1, 32'd0);
    wait_ready();
    expect_start(1, 0, "first power-up");
    expect_register(REG_BOOT_STATUS, boot_word(1, 1, 1, 0, 1), "first power-up, after the start");

    flash.poke(FLASH_LOG + 1, 8'h00);
    power_cycle();
    expect_start(2, 1, "second power-up, after a confirmed boot");
    expect_register(REG_BOOT_STATUS, boot_word(1, 1, 1, 0, 2), "second power-up, after the start");

    power_cycle();
    wait_flash_idle(20ms, "third power-up, after an unconfirmed boot");
    expect_register(REG_BOOT_STATUS, boot_word(1, 1, 1, 1, 2), "third power-up, after an unconfirmed boot");
    expect_stay(2, "third power-up, after an unconfirmed boot");
    if (log_entry(2) !== 16'hFFFF) error("golden wrote a third mark after an unconfirmed boot");
    if (!upgrade_intact()) error("slot or record changed by the boots");
  endtask

  // A started upgrade that never confirms (it hangs, or its PLL never locks)
  // returns to golden, which stays with the fallback shown and nothing
  // erased. The host then re-arms it with a confirmation written to golden
  // and a start command.
  task automatic failed_upgrade();
    logic [31:0] value;
    write_golden();
    write_upgrade(-1, 32'd0);
    wait_ready();
    expect_start(1, 0, "first power-up");

    power_cycle();
    wait_flash_idle(20ms, "return from the failed upgrade");
    expect_register(REG_BOOT_STATUS, boot_word(1, 1, 1, 1, 1), "return from the failed upgrade");
    expect_stay(1, "return from the failed upgrade");
    if (!upgrade_intact()) error("slot or record changed after the failed upgrade");

    host_write(REG_CONFIRM, 32'h434F_4E46);
    wait_flash_idle(20ms, "confirmation written to golden");
    read_register(REG_WATCHDOG, value);
    if (value[2:0] !== 3'b010) error($sformatf("WATCHDOG %08h after the confirmation to golden", value));
    if (log_entry(0) !== 16'h0000) error($sformatf("trial log entry 0 holds %04h after the confirmation", log_entry(0)));
    expect_register(REG_BOOT_STATUS, boot_word(1, 1, 0, 1, 1), "after the confirmation to golden");

    host_write(REG_BOOT_CTRL, 32'h1);
    expect_start(2, 1, "start command after the re-arm");
    if (!upgrade_intact()) error("slot or record changed by the re-arm");
  endtask

  // Installation through the host protocol in the order of the
  // specification: record block, slot, header with the verified word erased,
  // verify. A golden erase is refused on the way.
  task automatic flash_update_host();
    logic [31:0] value;
    int sent;
    write_golden();
    for (int i = 0; i < 256; i++) flash.poke(FLASH_SLOT + i, 8'h5A);
    wait_ready();
    wait_flash_idle(20ms, "boot");

    sent = flash.commands;
    flash_command(3, 32'h001000, {24'd0, 4'd3, 4'b0010}, "sector erase in the golden image");
    flash_command(4, 32'h7E0000, {24'd0, 4'd4, 4'b0010}, "block erase in the golden image");
    if (flash.commands != sent) error($sformatf("%0d flash commands sent for refused commands", flash.commands - sent));

    flash_command(4, FLASH_RECORD, {24'd0, 4'd4, 4'b0000}, "erase of the boot record block");
    for (int address = FLASH_SLOT; address < FLASH_SLOT + UPGRADE_BYTES; address += 4096)
      flash_command(3, address, {24'd0, 4'd3, 4'b0000}, "erase of a slot sector");
    for (int address = FLASH_SLOT; address < FLASH_SLOT + UPGRADE_BYTES; address += 256) begin
      fill_page(address);
      flash_command(2, address, {24'd0, 4'd2, 4'b0000}, $sformatf("program of slot page %06h", address));
    end
    fill_page(FLASH_RECORD);
    flash_command(2, FLASH_RECORD, {24'd0, 4'd2, 4'b0000}, "program of the record header");

    // read back through the page buffer
    for (int address = FLASH_SLOT; address < FLASH_SLOT + UPGRADE_BYTES; address += 256) begin
      flash_command(1, address, {24'd0, 4'd1, 4'b0000}, $sformatf("read of slot page %06h", address));
      for (int k = 0; k < 64; k++) begin
        logic [31:0] expected;
        for (int b = 0; b < 4; b++) begin
          int offset = address + 4 * k + b - FLASH_SLOT;
          expected[8 * b +: 8] = offset < UPGRADE_BYTES ? upgrade_byte(offset) : 8'hFF;
        end
        read_register(REG_FLASH_PAGE + 16'(4 * k), value);
        if (value !== expected) begin
          error($sformatf("slot page %06h word %0d reads %08h, expected %08h", address, k, value, expected));
          break;
        end
      end
    end

    flash_command(5, 0, {24'd0, 4'd5, 4'b1000}, "verify");
    expect_register(REG_FLASH_CRC, upgrade_crc(-1), "verify");
    wait_flash_idle(20ms, "record read after the verify");
    expect_register(REG_BOOT_STATUS, boot_word(1, 1, 0, 0, 0), "after the verify");
    expect_register(REG_BOOT_LENGTH, UPGRADE_BYTES, "after the verify");
    if (!upgrade_intact()) error("flash does not hold the installed upgrade and its verified record");
    if (!golden_intact()) error("golden image changed by the update");
    if (flash.watched_writes != 0) error($sformatf("%0d programs or erases below 0x7F0000", flash.watched_writes));
  endtask

  task automatic body_boot(input string name);
    if (!boot_run) return;
    if (IMAGE) begin
      error("the boot tests exercise the golden image's boot logic and run on the golden image bench (IMAGE 0)");
      return;
    end
    watchdog_at = 3ms;
    case (name)
      "top_r11_boot_golden":    boot_golden();
      "top_b_trial_mark_boots": trial_mark_boots();
      "top_r12_failed_upgrade": failed_upgrade();
      default:                  flash_update_host();
    endcase
    if (flash.protocol_errors != 0) error($sformatf("flash model saw %0d protocol errors", flash.protocol_errors));
    if (!golden_intact()) error("golden image changed in the flash");
    $display("boot: %0d pulls of reconfig_n, %0d flash commands, %0d programs, %0d erases", reconfig_pulses,
             flash.commands, flash.programs, flash.erases);
  endtask
