`timescale 1ns/1ps

// Behavioural 128 Mbit QSPI NOR flash (SPI mode 0) with busy times, preload, save and load files and power loss.
module qspi_flash #(
  parameter string NAME       = "flash",
  parameter string PRELOAD    = "",
  // assumed typical times, shortened 100 times: 0.7 ms, 45 ms, 150 ms
  parameter real   T_PP       = 7000.0,
  parameter real   T_SE       = 450000.0,
  parameter real   T_BE       = 1500000.0,
  parameter real   T_SHSL     = 50.0,
  parameter real   T_SCK_MIN  = 9.6,            // 104 MHz
  parameter int    WATCH_END  = 0               // program and erase below this address are counted
) (
  input  wire       sck,
  input  wire       cs_n,
  inout  wire [3:0] dq,
  input  wire       power_good
);

  localparam int SIZE = 1 << 24;

  // MEMORY
  // Cells hold the inverse of the stored byte, so the array starts erased
  // without a 16 Mbyte initialization loop.
  bit [7:0] cleared [0:SIZE-1];

  function automatic logic [7:0] peek(input int address);
    return ~cleared[address & (SIZE - 1)];
  endfunction

  task automatic poke(input int address, input logic [7:0] value);
    cleared[address & (SIZE - 1)] = ~value;
  endtask

  // STATUS AND COUNTERS
  bit     powered = 1'b1;
  bit     wip = 1'b0;
  bit     wel = 1'b0;
  int     epoch = 0;
  int     protocol_errors = 0;
  int     commands = 0;
  int     programs = 0;
  int     erases = 0;
  int     watched_writes = 0;
  int     aborted = 0;

  task automatic protocol_error(input string what);
    protocol_errors++;
    $display("%t %s: protocol error: %s", $realtime, NAME, what);
  endtask

  // PRELOAD
  int preloaded_bytes = 0;

  // "@address" sets a byte address, other tokens are hex bytes, "//" starts a comment.
  task automatic preload(input string file);
    int fd, address, value, count;
    string token;
    fd = $fopen(file, "r");
    if (fd == 0) begin
      protocol_error($sformatf("cannot open preload file %s", file));
      return;
    end
    address = 0;
    count = 0;
    while ($fscanf(fd, "%s", token) == 1) begin
      if (token.len() >= 2 && token.substr(0, 1) == "//") begin
        void'($fgets(token, fd));
      end else if (token[0] == "@") begin
        void'($sscanf(token.substr(1, token.len() - 1), "%h", address));
      end else if ($sscanf(token, "%h", value) == 1 && value >= 0 && value <= 255) begin
        poke(address, value[7:0]);
        address++;
        count++;
      end else begin
        protocol_error($sformatf("unparsed token '%s' in %s", token, file));
      end
    end
    $fclose(fd);
    preloaded_bytes = count;
    $display("%s: preloaded %0d bytes from %s", NAME, count, file);
  endtask

  // SAVE AND LOAD
  // +NAME_load=FILE starts the run from a file written by save, in place of
  // the preload, and +NAME_save=PREFIX names the files that save writes
  // (PREFIX, the tag, ".hex"). A saved file lists the bytes that are not
  // erased, in the preload format, so every other byte reads 0xFF after a
  // load. A save while a program or erase runs writes what a power loss at
  // that moment would leave.
  string save_prefix = "";
  int    loaded_bytes = -1;              // -1 without a load
  bit    saved_busy = 1'b0;              // the last save came while a program or erase ran

  int          loss_first = 0;           // bytes that a power loss now would half change
  int          loss_count = 0;
  bit          loss_erase = 1'b0;
  logic [7:0]  loss_bits = 8'h00;        // bits a program would clear

  initial begin
    string file;
    if ($value$plusargs({NAME, "_save=%s"}, file)) save_prefix = file;
    if ($value$plusargs({NAME, "_load=%s"}, file)) begin
      preload(file);
      loaded_bytes = preloaded_bytes;
    end else if (PRELOAD != "") begin
      preload(PRELOAD);
    end
  end

  function automatic logic [7:0] saved_byte(input int address);
    logic [7:0] value = cleared[address];
    if (address >= loss_first && address < loss_first + loss_count)
      value = loss_erase ? 8'h00 : value | loss_bits;
    return ~value;
  endfunction

  task automatic save(input string tag);
    int fd, run_end, run_length, written;
    string file;
    if (save_prefix == "") begin
      protocol_error($sformatf("save %s without +%s_save", tag, NAME));
      return;
    end
    file = {save_prefix, tag, ".hex"};
    fd = $fopen(file, "w");
    if (fd == 0) begin
      protocol_error($sformatf("cannot write %s", file));
      return;
    end
    saved_busy = wip;
    written = 0;
    run_end = -1;
    run_length = 0;
    for (int address = 0; address < SIZE; address++) begin
      logic [7:0] value = saved_byte(address);
      if (value == 8'hFF) continue;
      if (address != run_end) begin
        $fwrite(fd, "\n@%06h", address);
        run_length = 0;
      end else if (run_length % 16 == 0) begin
        $fwrite(fd, "\n");
      end
      $fwrite(fd, " %02h", value);
      run_end = address + 1;
      run_length++;
      written++;
    end
    $fwrite(fd, "\n");
    $fclose(fd);
    $display("%t %s: saved %0d bytes to %s%s", $realtime, NAME, written, file, saved_busy ? ", cut during " : "",
             saved_busy ? operation : "");
  endtask

  // SERIAL INTERFACE
  logic [3:0] out_value = 4'b0000;
  logic [3:0] out_enable = 4'b0000;
  int         bit_count;
  logic [7:0] opcode;
  logic [23:0] address;
  logic [7:0] data_shift;
  logic [7:0] page_data [256];
  int         data_bytes;
  bit         accepted;
  realtime    cs_high_time = 0;
  realtime    sck_rise_time = 0;

  genvar g;
  generate
    for (g = 0; g < 4; g++) begin : drive
      assign dq[g] = out_enable[g] ? out_value[g] : 1'bz;
    end
  endgenerate

  always @(negedge cs_n) begin
    if (powered) begin
      if ($realtime - cs_high_time < T_SHSL)
        protocol_error($sformatf("CS high for only %0.1f ns", $realtime - cs_high_time));
      if (sck !== 1'b0) protocol_error("SCK not low when CS falls");
      bit_count  = 0;
      opcode     = 8'h00;
      address    = '0;
      data_bytes = 0;
      accepted   = 1'b1;
      commands++;
    end
  end

  always @(posedge sck) begin
    if (powered && cs_n === 1'b0) begin
      if (bit_count > 0 && $realtime - sck_rise_time < T_SCK_MIN)
        protocol_error("SCK too fast");
      sck_rise_time = $realtime;
      bit_count++;
      if (bit_count <= 8) begin
        opcode = {opcode[6:0], dq[0]};
        if (bit_count == 8) begin
          if (wip && opcode != 8'h05) begin
            protocol_error($sformatf("command %h while busy", opcode));
            accepted = 1'b0;
          end else if (!known(opcode)) begin
            protocol_error($sformatf("unknown command %h", opcode));
            accepted = 1'b0;
          end
        end
      end else if (bit_count <= 32 && addressed(opcode)) begin
        address = {address[22:0], dq[0]};
      end else if (opcode == 8'h02) begin
        data_shift = {data_shift[6:0], dq[0]};
        if ((bit_count - 32) % 8 == 0) begin
          page_data[data_bytes % 256] = data_shift;
          data_bytes++;
        end
      end
    end
  end

  // Outputs change at SCK falling, so the host samples them at the next rising edge.
  always @(negedge sck) begin
    logic [7:0] value;
    if (powered && cs_n === 1'b0 && accepted) begin
      case (opcode)
        8'h05: if (bit_count >= 8) begin
          value = {6'd0, wel, wip};
          out_enable = 4'b0010;
          out_value[1] = value[7 - (bit_count - 8) % 8];
        end
        8'h9F: if (bit_count >= 8) begin
          value = jedec_byte((bit_count - 8) / 8);
          out_enable = 4'b0010;
          out_value[1] = value[7 - (bit_count - 8) % 8];
        end
        8'h03: if (bit_count >= 32) begin
          value = peek(int'(address) + (bit_count - 32) / 8);
          out_enable = 4'b0010;
          out_value[1] = value[7 - (bit_count - 32) % 8];
        end
        8'h0B: if (bit_count >= 40) begin
          value = peek(int'(address) + (bit_count - 40) / 8);
          out_enable = 4'b0010;
          out_value[1] = value[7 - (bit_count - 40) % 8];
        end
        8'h6B: if (bit_count >= 40) begin
          value = peek(int'(address) + (bit_count - 40) / 2);
          out_enable = 4'b1111;
          out_value = (bit_count - 40) % 2 == 0 ? value[7:4] : value[3:0];
        end
        default: ;
      endcase
    end
  end

  function automatic bit known(input logic [7:0] code);
    case (code)
      8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h0B, 8'h20, 8'h6B, 8'h9F, 8'hD8: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic bit addressed(input logic [7:0] code);
    case (code)
      8'h02, 8'h03, 8'h0B, 8'h20, 8'h6B, 8'hD8: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic logic [7:0] jedec_byte(input int index);
    case (index % 3)
      0: return 8'hEF;
      1: return 8'h40;
      default: return 8'h18;
    endcase
  endfunction

  // COMMAND EXECUTION
  // A write command runs only if CS rises on a byte boundary, as in the
  // usual NOR parts.
  event       start_program, start_erase;
  string      operation = "";
  int         operation_address;
  int         operation_size;
  int         operation_bytes;
  logic [7:0] operation_data [256];

  always @(posedge cs_n) begin
    cs_high_time = $realtime;
    out_enable = 4'b0000;
    if (powered && accepted && bit_count > 0) begin
      case (opcode)
        8'h06: if (bit_count == 8) wel = 1'b1;
        8'h04: if (bit_count == 8) wel = 1'b0;
        8'h02: begin
          if (!wel) protocol_error("page program without write enable");
          else if (bit_count >= 40 && bit_count % 8 == 0) begin
            operation_address = int'(address);
            operation_bytes = data_bytes > 256 ? 256 : data_bytes;
            for (int i = 0; i < 256; i++) operation_data[i] = page_data[i];
            operation = "page program";
            watch(int'(address));
            programs++;
            wip = 1'b1;
            -> start_program;
          end
        end
        8'h20, 8'hD8: begin
          if (!wel) protocol_error("erase without write enable");
          else if (bit_count == 32) begin
            operation_size = opcode == 8'h20 ? 4096 : 65536;
            operation_address = int'(address) & ~(operation_size - 1);
            operation = opcode == 8'h20 ? "sector erase" : "block erase";
            watch(operation_address);
            erases++;
            wip = 1'b1;
            -> start_erase;
          end
        end
        default: ;
      endcase
    end
  end

  task automatic watch(input int first);
    if (first < WATCH_END) begin
      watched_writes++;
      $display("%t %s: write at %h below %h", $realtime, NAME, first, WATCH_END);
    end
  endtask

  // Bytes are programmed one after another over T_PP. Power loss leaves the
  // later bytes untouched and the byte in progress half programmed.
  always begin : programmer
    int my_epoch, page_base, offset;
    @(start_program);
    my_epoch = epoch;
    page_base = operation_address & ~255;
    for (int i = 0; i < operation_bytes; i++) begin
      offset = ((operation_address & 255) + i) % 256;
      loss_first = page_base + offset;
      loss_count = 1;
      loss_erase = 1'b0;
      loss_bits  = ~operation_data[i] & 8'hF0;
      #(T_PP / operation_bytes / 2);
      loss_count = 0;
      if (epoch != my_epoch) begin
        cleared[page_base + offset] = cleared[page_base + offset] | (~operation_data[i] & 8'hF0);
        break;
      end
      #(T_PP / operation_bytes / 2);
      if (epoch != my_epoch) break;
      cleared[page_base + offset] = cleared[page_base + offset] | ~operation_data[i];
    end
    if (epoch == my_epoch) begin
      wip = 1'b0;
      wel = 1'b0;
    end
  end

  // Erase walks the area in 64 pieces. Power loss leaves the pieces not yet
  // reached as they were and the piece in progress half erased.
  always begin : eraser
    int my_epoch, piece;
    realtime half_step;
    @(start_erase);
    my_epoch = epoch;
    piece = operation_size / 64;
    half_step = (operation_size == 4096 ? T_SE : T_BE) / 128;
    for (int k = 0; k < 64; k++) begin
      loss_first = operation_address + k * piece;
      loss_count = piece / 2;
      loss_erase = 1'b1;
      #(half_step);
      loss_count = 0;
      if (epoch != my_epoch) begin
        for (int i = 0; i < piece / 2; i++) cleared[operation_address + k * piece + i] = 8'h00;
        break;
      end
      #(half_step);
      if (epoch != my_epoch) break;
      for (int i = 0; i < piece; i++) cleared[operation_address + k * piece + i] = 8'h00;
    end
    if (epoch == my_epoch) begin
      wip = 1'b0;
      wel = 1'b0;
    end
  end

  // POWER
  always @(negedge power_good) begin
    powered = 1'b0;
    if (wip) begin
      aborted++;
      $display("%t %s: power lost during %s at %h", $realtime, NAME, operation, operation_address);
    end
    epoch++;
    wip = 1'b0;
    wel = 1'b0;
    out_enable = 4'b0000;
    accepted = 1'b0;
  end

  always @(posedge power_good) powered = 1'b1;

endmodule
