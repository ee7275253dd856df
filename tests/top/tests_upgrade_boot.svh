// Boot and install of the upgrade image, and the golden image after it, included in tb_top.

// The scaling forces a net inside the flash unit, which the netlist build
// lacks, so the netlist bench runs none of these tests.
`ifndef NETLIST

  // SIMULATION SCALE
  // One watchdog millisecond is two oscillator cycles, as in the flash unit
  // bench, so the 30 s window lasts 2.4 ms. The watchdog is configured at
  // time 0, leaves its reset at the third oscillator edge and pulls
  // reconfig_n two edges after its last millisecond step.
  localparam int      WATCHDOG_CYCLES_PER_MS = 2;
  localparam realtime WATCHDOG_WINDOW        = 30000 * WATCHDOG_CYCLES_PER_MS * 40ns;
  localparam realtime WATCHDOG_PULL          = 20ns + (3 + 2 * 30000 + 1) * 40ns;
  localparam logic [31:0] CONFIRM_KEY        = 32'h434F_4E46;

  // SUCCESSOR IMAGE
  // Two pages, the second one partly filled, with its own made-up bytes.
  localparam int          SUCCESSOR_BYTES   = 300;
  localparam logic [31:0] SUCCESSOR_VERSION = 32'h0000_0108;
  localparam int          FLIPPED_BYTE      = 150;

  bit upgrade_boot_run = 1'b0;
  bit watchdog_scaled = 1'b0;
  bit install_watch = 1'b0;

  function automatic bit choose_upgrade_boot(input string name);
    case (name)
      "top_upgrade_boot_confirmed", "top_upgrade_boot_timeout", "top_upgrade_install": watchdog_scaled = 1'b1;
      "top_golden_after_install_good", "top_golden_after_install_bad_crc", "top_golden_after_cut_program",
      "top_golden_after_cut_header": ;
      default: return 1'b0;
    endcase
    custom_body = 1'b1;
    upgrade_boot_run = 1'b1;
    invert_checks = $test$plusargs("invert_checks");
    return 1'b1;
  endfunction

  // WATCHDOG PRESCALER
  // The oscillator count of one millisecond is a parameter inside the image
  // that the testbench cannot set, so after every millisecond step the
  // prescaler is moved to two cycles before its end. A forced flop keeps its
  // value after the release until its next clock edge.
  initial begin
    #(1ns);
    if (watchdog_scaled)
      forever begin
        @(posedge clk25);
        #(1ns);
        if (dut.flash.watchdog.prescale < 15'(25000 - WATCHDOG_CYCLES_PER_MS)) begin
          force dut.flash.watchdog.prescale = 15'(25000 - WATCHDOG_CYCLES_PER_MS);
          @(negedge clk25);
          release dut.flash.watchdog.prescale;
        end
      end
  end

  realtime reconfig_pulled_at = -1.0;

  initial forever begin
    @(negedge reconfig_n);
    if (reconfig_pulled_at < 0.0) reconfig_pulled_at = $realtime;
  end

  // SUCCESSOR BYTES AND RECORD
  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [7:0] data);
    crc = crc ^ {24'd0, data};
    for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    return crc;
  endfunction

  // A flipped index changes one bit of that byte, as a bad copy would.
  function automatic logic [7:0] successor_byte(input int index, input int flipped_at);
    return (8'(index * 57 + 3) ^ 8'(index >> 6)) ^ (index == flipped_at ? 8'h04 : 8'h00);
  endfunction

  function automatic logic [31:0] successor_crc(input int flipped_at);
    logic [31:0] crc = 32'hFFFF_FFFF;
    for (int i = 0; i < SUCCESSOR_BYTES; i++) crc = crc_step(crc, successor_byte(i, flipped_at));
    return ~crc;
  endfunction

  function automatic logic [7:0] successor_record_byte(input int index, input logic [31:0] verified);
    logic [31:0] word;
    case (index / 4)
      0: word = 32'h5242_5446;
      1: word = SUCCESSOR_BYTES;
      2: word = successor_crc(-1);
      3: word = SUCCESSOR_VERSION;
      4: word = verified;
      default: word = 32'hFFFF_FFFF;
    endcase
    return word[8 * (index % 4) +: 8];
  endfunction

  function automatic bit successor_in_slot(input int flipped_at);
    for (int i = 0; i < SUCCESSOR_BYTES; i++)
      if (flash.peek(FLASH_SLOT + i) !== successor_byte(i, flipped_at)) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit successor_record_is(input logic [31:0] verified);
    for (int i = 0; i < 20; i++) if (flash.peek(FLASH_RECORD + i) !== successor_record_byte(i, verified)) return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic [31:0] flash_word(input int address);
    return {flash.peek(address + 3), flash.peek(address + 2), flash.peek(address + 1), flash.peek(address)};
  endfunction

  // CHECKS
  // Every check of this group goes through these two tasks. With
  // +invert_checks each one fails where it would pass, which shows every
  // check failing once (the run must then report as many errors as checks).
  int boot_checks = 0;
  bit invert_checks = 1'b0;

  task automatic expect_true(input bit condition, input string what);
    boot_checks++;
    if (condition == invert_checks) error(what);
  endtask

  task automatic expect_field(input logic [31:0] value, input logic [31:0] expected, input string what);
    boot_checks++;
    if ((value === expected) == invert_checks)
      error($sformatf("%s: reads %08h, expected %08h", what, value, expected));
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_register(address, value);
    expect_field(value, expected, what);
  endtask

  // An updater command and its FLASH_STATUS at the end
  task automatic updater_command(input int code, input int address, input logic [3:0] flags, input string what);
    host_write(REG_FLASH_ADDR, address);
    host_write(REG_FLASH_CMD, code);
    wait_flash_idle(20ms, what);
    expect_read(REG_FLASH_STATUS, {24'd0, 4'(code), flags}, {what, ", FLASH_STATUS"});
  endtask

  // Golden pulls reconfig_n within a microsecond of its updater going idle
  // after a start, so the count 50 us after idle is final.
  task automatic expect_pulls(input int pulls, input string what);
    wait_flash_idle(20ms, what);
    #(50us);
    expect_field(reconfig_pulses, pulls, {what, ", pulls of reconfig_n"});
  endtask

  // BOOT_STATUS of the upgrade image, with bit 0 set
  function automatic logic [31:0] upgrade_status(input bit valid, input bit verified, input bit mark, input int used);
    return boot_word(valid, verified, mark, 1'b0, used) | 32'h1;
  endfunction

  // The watchdog takes its first millisecond step at the fifth oscillator
  // edge (180 ns). The register is read somewhere between the request and
  // the response, from a snapshot that is up to about ten oscillator cycles
  // (five milliseconds) older.
  function automatic int watchdog_left(input realtime at);
    return 30000 - int'($floor((at - 100ns) / (WATCHDOG_CYCLES_PER_MS * 40ns)));
  endfunction

  task automatic expect_counting(input string what);
    logic [31:0] value;
    int latest, earliest;
    latest = watchdog_left($realtime) + 5;
    read_register(REG_WATCHDOG, value);
    earliest = watchdog_left($realtime);
    expect_field(32'(value[15:0]), 32'h0001, {what, ", WATCHDOG bits 15:0 (running, not confirmed)"});
    expect_true(int'(value[31:16]) <= latest && int'(value[31:16]) >= earliest,
                $sformatf("%s: WATCHDOG time left %0d ms, expected %0d to %0d ms", what, value[31:16], earliest,
                          latest));
  endtask

  // UPGRADE BENCH
  // The flash as golden leaves it when it starts the upgrade: the golden
  // image, a verified record, the slot and the start mark of trial 0.
  task automatic write_started_upgrade();
    write_golden();
    write_upgrade(-1, 32'd0);
    flash.poke(FLASH_LOG, 8'h00);
  endtask

  task automatic expect_upgrade_boot(input string what);
    logic [31:0] value;
    read_register(REG_VERSION, value);
    expect_true(value[16], $sformatf("%s: VERSION %08h does not read as the upgrade image", what, value));
    wait_flash_idle(1ms, what);
    expect_read(REG_BOOT_STATUS, upgrade_status(1, 1, 1, 1), {what, ", BOOT_STATUS"});
    expect_read(REG_BOOT_LENGTH, UPGRADE_BYTES, {what, ", BOOT_LENGTH"});
    expect_counting(what);
  endtask

  logic [15:0] watchdog_stopped_ms;

  task automatic confirm_boot(input string what);
    logic [31:0] value;
    host_write(REG_CONFIRM, CONFIRM_KEY);
    wait_flash_idle(1ms, what);
    #(5us);
    read_register(REG_WATCHDOG, value);
    watchdog_stopped_ms = value[31:16];
    expect_field(32'(value[15:0]), 32'h0002, {what, ", WATCHDOG bits 15:0 (stopped, confirmed)"});
    expect_true(int'(value[31:16]) >= watchdog_left($realtime),
                $sformatf("%s: WATCHDOG time left %0d ms after the stop, below the count now", what, value[31:16]));
    expect_field(32'(log_entry(0)), 32'h0000, {what, ", trial log entry 0 (confirmation, start)"});
    expect_read(REG_BOOT_STATUS, upgrade_status(1, 1, 0, 1), {what, ", BOOT_STATUS"});
  endtask

  // The host confirms within the window, and the image runs on past it.
  task automatic upgrade_boot_confirmed();
    logic [31:0] stopped;
    write_started_upgrade();
    wait_ready();
    expect_upgrade_boot("boot");
    confirm_boot("confirmation");
    expect_true($realtime < WATCHDOG_WINDOW,
                $sformatf("confirmation at %.1f us, after the window of %.1f us", $realtime / 1us, WATCHDOG_WINDOW / 1us));
    read_register(REG_WATCHDOG, stopped);

    watchdog_at = 1.25 * WATCHDOG_WINDOW + 1ms;
    #(1.25 * WATCHDOG_WINDOW - $realtime);
    expect_field(reconfig_pulses, 0, "pulls of reconfig_n by 1.25 windows");
    expect_true(reconfig_n === 1'b1, "reconfig_n not released after the window");
    expect_read(REG_WATCHDOG, stopped, "WATCHDOG after the window");
    expect_true(upgrade_intact(), "slot or record changed by the confirmed boot");
  endtask

  // Without a confirmation the watchdog pulls reconfig_n at the end of the
  // window, with the mark still set and nothing erased.
  task automatic upgrade_boot_timeout();
    write_started_upgrade();
    wait_ready();
    expect_upgrade_boot("boot");
    #(500us);
    expect_counting("500 us later");

    watchdog_at = WATCHDOG_WINDOW + 1ms;
    while (reconfig_pulses == 0 && $realtime < WATCHDOG_WINDOW + 100us) #(1us);
    expect_field(reconfig_pulses, 1, "pulls of reconfig_n by the end of the window");
    expect_true(reconfig_pulled_at >= WATCHDOG_PULL && reconfig_pulled_at < WATCHDOG_PULL + 1ns,
                $sformatf("reconfig_n pulled at %.3f us, expected at %.3f us", reconfig_pulled_at / 1us,
                          WATCHDOG_PULL / 1us));
    #(20us);
    expect_true(reconfig_n === 1'b0, "reconfig_n released within 20 us of the pull");
    expect_read(REG_WATCHDOG, 32'h0000_0000, "WATCHDOG after the time-out");
    expect_field(32'(log_entry(0)), 32'hFF00, "trial log entry 0 after the time-out (confirmation, start)");
    expect_true(upgrade_intact(), "slot or record changed by the time-out");
    expect_field(flash.programs + flash.erases, 0, "programs and erases by the upgrade without a confirmation");
  endtask

  // INSTALL
  // The testbench keeps its own copy of the page buffer, so a page fill
  // writes only the words that change.
  logic [31:0] buffer_words [64];
  bit   [63:0] buffer_known = '0;

  task automatic buffer_write(input int k, input logic [31:0] word);
    if (buffer_known[k] && buffer_words[k] === word) return;
    host_write(REG_FLASH_PAGE + 16'(4 * k), word);
    buffer_words[k] = word;
    buffer_known[k] = 1'b1;
  endtask

  task automatic fill_successor_page(input int address, input int flipped_at);
    for (int k = 0; k < 64; k++) begin
      logic [31:0] word;
      for (int b = 0; b < 4; b++) begin
        int index = address - FLASH_SLOT + 4 * k + b;
        word[8 * b +: 8] = index < SUCCESSOR_BYTES ? successor_byte(index, flipped_at) : 8'hFF;
      end
      buffer_write(k, word);
    end
  endtask

  task automatic fill_successor_record();
    for (int k = 0; k < 64; k++) begin
      logic [31:0] word;
      for (int b = 0; b < 4; b++) word[8 * b +: 8] = successor_record_byte(4 * k + b, 32'hFFFF_FFFF);
      buffer_write(k, word);
    end
  endtask

  // Read page fills the whole buffer from the flash.
  task automatic read_back_page(input int address, input int flipped_at, input string what);
    logic [31:0] word;
    int mismatches = 0;
    updater_command(1, address, 4'b0000, what);
    for (int k = 0; k < 64; k++) begin
      read_register(REG_FLASH_PAGE + 16'(4 * k), word);
      for (int b = 0; b < 4; b++) begin
        int index = address - FLASH_SLOT + 4 * k + b;
        if (word[8 * b +: 8] !== (index < SUCCESSOR_BYTES ? successor_byte(index, flipped_at) : 8'hFF)) mismatches++;
      end
      buffer_words[k] = word;
      buffer_known[k] = 1'b1;
    end
    expect_field(mismatches, 0, {what, ", page buffer bytes that differ from the slot"});
  endtask

  // A power loss in the middle of a page program is a save of the flash
  // while the model programs byte cut_byte of the page. The install then
  // goes on in this run.
  task automatic program_with_cut(input int address, input int cut_byte, input string tag, input string what);
    int programs = flash.programs;
    host_write(REG_FLASH_ADDR, address);
    host_write(REG_FLASH_CMD, 2);
    watchdog_at = $realtime + 1ms;
    wait (flash.programs != programs);
    #((cut_byte + 0.25) * flash.T_PP / 256.0 * 1ns);
    flash.save(tag);
    expect_true(flash.saved_busy, $sformatf("%s: no program running at the save", what));
    wait_flash_idle(1ms, what);
    expect_read(REG_FLASH_STATUS, {24'd0, 4'd2, 4'b0000}, {what, ", FLASH_STATUS"});
  endtask

  // No slot byte may change while the record says verified, which is why
  // the record goes first.
  initial forever begin
    @(flash.programs or flash.erases);
    if (install_watch && flash.operation_address >= FLASH_SLOT)
      expect_true(flash_word(FLASH_RECORD + 16) != 32'd0,
                  $sformatf("%s at %06h while the record says verified", flash.operation, flash.operation_address));
  end

  // The specification's order: record block, slot, header with the verified
  // word erased, verify. A verify between the record erase and the header
  // finds no record, and a flipped byte fails the verify. With cuts, the
  // flash is saved in the middle of the second slot page and in the middle
  // of the header.
  task automatic install_successor(input int flipped_at, input bit cuts, input string what);
    bit good = flipped_at < 0;
    updater_command(4, FLASH_RECORD, 4'b0000, {what, ", erase of the record block"});
    expect_field(flash_word(FLASH_RECORD), 32'hFFFF_FFFF, {what, ", record magic after the erase"});
    expect_field(flash_word(FLASH_RECORD + 16), 32'hFFFF_FFFF, {what, ", verified word after the erase"});
    expect_field(32'(log_entry(0)), 32'hFFFF, {what, ", trial log entry 0 after the erase"});
    updater_command(5, 0, 4'b0100, {what, ", verify without a record"});

    updater_command(3, FLASH_SLOT, 4'b0000, {what, ", erase of the slot sector"});
    for (int page = 0; page < (SUCCESSOR_BYTES + 255) / 256; page++) begin
      fill_successor_page(FLASH_SLOT + 256 * page, flipped_at);
      if (cuts && page == 1)
        program_with_cut(FLASH_SLOT + 256 * page, 20, "cut_program", {what, ", program of slot page 1"});
      else
        updater_command(2, FLASH_SLOT + 256 * page, 4'b0000, $sformatf("%s, program of slot page %0d", what, page));
    end
    expect_true(successor_in_slot(flipped_at), {what, ": slot does not hold the bytes sent"});
    read_back_page(FLASH_SLOT, flipped_at, {what, ", read of slot page 0"});

    fill_successor_record();
    if (cuts)
      program_with_cut(FLASH_RECORD, 10, "cut_header", {what, ", program of the header"});
    else
      updater_command(2, FLASH_RECORD, 4'b0000, {what, ", program of the header"});
    expect_true(successor_record_is(32'hFFFF_FFFF), {what, ": header not as sent, with the verified word erased"});

    updater_command(5, 0, good ? 4'b1000 : 4'b0000, {what, ", verify"});
    expect_read(REG_FLASH_CRC, successor_crc(flipped_at), {what, ", FLASH_CRC"});
    expect_field(flash_word(FLASH_RECORD + 16), good ? 32'd0 : 32'hFFFF_FFFF, {what, ", verified word in the flash"});
    expect_read(REG_BOOT_STATUS, upgrade_status(1, good, 0, 0), {what, ", BOOT_STATUS after the verify"});
    expect_read(REG_BOOT_LENGTH, SUCCESSOR_BYTES, {what, ", BOOT_LENGTH"});
    expect_read(REG_BOOT_CRC, successor_crc(-1), {what, ", BOOT_CRC"});
    expect_read(REG_BOOT_VERSION, SUCCESSOR_VERSION, {what, ", BOOT_VERSION"});
  endtask

  // Refusals leave the flash alone: nothing is sent for a write into the
  // golden range or for a record page that would clear the verified word.
  task automatic refused_writes();
    int sent = flash.commands;
    updater_command(2, 32'h000100, 4'b0010, "program in the golden image");
    updater_command(3, 32'h7EF000, 4'b0010, "sector erase at the end of the golden image");
    updater_command(4, 32'h000000, 4'b0010, "block erase of the golden image");
    buffer_write(4, 32'h0000_0000);
    updater_command(2, FLASH_RECORD, 4'b0010, "record program that clears the verified word");
    expect_field(flash.commands - sent, 0, "flash commands sent for refused commands");
  endtask

  // With the record block erased there is no trial to confirm, so a
  // confirmation fails and the stopped watchdog stays stopped.
  task automatic confirm_without_trial();
    logic [31:0] value;
    int programs = flash.programs;
    host_write(REG_CONFIRM, CONFIRM_KEY);
    wait_flash_idle(1ms, "confirmation without a trial");
    read_register(REG_WATCHDOG, value);
    expect_field(value, {watchdog_stopped_ms, 16'h0006}, "confirmation without a trial, WATCHDOG");
    expect_field(flash.programs - programs, 0, "programs for a confirmation without a trial");
  endtask

  task automatic upgrade_install();
    write_started_upgrade();
    wait_ready();
    expect_upgrade_boot("boot");
    confirm_boot("confirmation before the install");
    refused_writes();
    install_watch = 1'b1;

    install_successor(-1, 1'b0, "install");
    expect_true(successor_in_slot(-1) && successor_record_is(32'd0), "flash after the install");
    flash.save("install_good");

    install_successor(FLIPPED_BYTE, 1'b0, "install with a flipped byte");
    expect_true(successor_record_is(32'hFFFF_FFFF), "record after the failed verify");
    flash.save("install_bad_crc");

    install_successor(-1, 1'b1, "install with cuts");
    expect_true(successor_in_slot(-1) && successor_record_is(32'd0), "flash after the install with cuts");
    expect_field(flash.watched_writes, 0, "programs and erases below 0x7F0000");

    confirm_without_trial();

    // The host sends the board back to golden, which starts the successor.
    host_write(REG_BOOT_CTRL, 32'h2);
    wait_flash_idle(1ms, "reload");
    #(5us);
    expect_field(reconfig_pulses, 1, "pulls of reconfig_n after the reload command");
    expect_field(32'(log_entry(0)), 32'hFFFF, "trial log entry 0 after the reload");
  endtask

  // GOLDEN BENCH
  // A power cycle after the upgrade's run: the release 1.0 image boots from
  // the flash that the upgrade image saved.
  task automatic golden_after(input string name);
    if (flash.loaded_bytes <= 0) begin
      error("no flash saved by the upgrade image was loaded (+flash_load)");
      return;
    end
    wait_ready();
    wait_flash_idle(20ms, "boot");
    case (name)
      "top_golden_after_install_good": begin
        expect_pulls(1, "boot after the install");
        expect_field(32'(log_entry(0)), 32'hFF00, "trial log entry 0 after the start (confirmation, start)");
        expect_field(32'(log_entry(1)), 32'hFFFF, "trial log entry 1 after the start");
        expect_read(REG_BOOT_STATUS, boot_word(1, 1, 1, 0, 1), "BOOT_STATUS after the start");
        expect_read(REG_BOOT_LENGTH, SUCCESSOR_BYTES, "BOOT_LENGTH");
        expect_read(REG_BOOT_CRC, successor_crc(-1), "BOOT_CRC");
        expect_read(REG_BOOT_VERSION, SUCCESSOR_VERSION, "BOOT_VERSION");
        expect_true(successor_in_slot(-1), "slot does not hold the installed image");
      end
      "top_golden_after_install_bad_crc": begin
        expect_read(REG_BOOT_STATUS, boot_word(1, 0, 0, 0, 0), "BOOT_STATUS after the failed verify");
        expect_read(REG_BOOT_CRC, successor_crc(-1), "BOOT_CRC");
        expect_pulls(0, "boot after the failed verify");
      end
      "top_golden_after_cut_program": begin
        expect_read(REG_BOOT_STATUS, boot_word(0, 0, 0, 0, 0), "BOOT_STATUS after the cut in the slot");
        expect_true(flash.peek(FLASH_SLOT + 256) == successor_byte(256, -1)
                    && flash.peek(FLASH_SLOT + 299) == 8'hFF, "slot page 1 not cut in the middle");
        expect_pulls(0, "boot after the cut in the slot");
      end
      default: begin
        expect_read(REG_BOOT_STATUS, boot_word(1, 0, 0, 0, 0), "BOOT_STATUS after the cut in the header");
        expect_field(flash_word(FLASH_RECORD + 12), 32'hFFFF_FFFF, "record version word after the cut");
        expect_pulls(0, "boot after the cut in the header");
      end
    endcase
  endtask

  task automatic body_upgrade_boot(input string name);
    bit golden_test;
    if (!upgrade_boot_run) return;
    golden_test = name.substr(0, 10) == "top_golden_";
    if (golden_test && IMAGE) begin
      error($sformatf("%s runs on the golden image bench", name));
      return;
    end
    if (!golden_test && !IMAGE) begin
      error($sformatf("%s runs on the upgrade image bench", name));
      return;
    end
    watchdog_at = 3ms;
    case (name)
      "top_upgrade_boot_confirmed": upgrade_boot_confirmed();
      "top_upgrade_boot_timeout":   upgrade_boot_timeout();
      "top_upgrade_install":        upgrade_install();
      default:                      golden_after(name);
    endcase
    expect_field(flash.protocol_errors, 0, "flash model protocol errors");
    expect_true(golden_intact(), "golden image changed in the flash");
    $display("boot: %0d pulls of reconfig_n, %0d flash commands, %0d programs, %0d erases, %0d checks",
             reconfig_pulses, flash.commands, flash.programs, flash.erases, boot_checks);
  endtask
`else
  function automatic bit choose_upgrade_boot(input string name);
    return 1'b0;
  endfunction
  task automatic body_upgrade_boot(input string name);
  endtask
`endif
