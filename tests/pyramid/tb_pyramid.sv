`timescale 1ns/1ps
// Pyramid builder testbench: FIFO stream in, both memory ports and the events checked against files.
module tb_pyramid;
  import fg_pkg::*;

  parameter bit HALF = 1'b1;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #4 clk = ~clk;

  // DUT
  logic [10:0] cfg_width, cfg_height;
  logic        fifo_valid, fifo_ready, between_lines;
  logic        fifo_draining = 1'b0;    // the stream source never drains
  logic [35:0] fifo_data;
  logic        accept, slot, frame_close;
  logic        frame_begin, line_valid, last_line, bad_line_valid;
  logic [15:0] frame_number, line_number;
  logic [1:0]  line_verdict;
  logic [9:0]  bad_line_number;
  logic        lost_valid;
  logic [2:0]  lost_levels;
  logic [9:0]  lost_line;
  logic        own_cmd_valid, own_cmd_ready, own_wd_valid, own_wd_ready;
  logic        mirror_cmd_valid, mirror_cmd_ready, mirror_wd_valid, mirror_wd_ready;
  mem_cmd_t    own_cmd, mirror_cmd;
  logic [31:0] own_wd_data, mirror_wd_data;

  pyramid_builder #(.HALF(HALF)) dut (.*);

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 20)
      $display("%t ERROR %s", $realtime, message);
  endtask

  // STIMULUS
  logic [35:0] stream [$];
  int          mark_at [$];           // stream positions of a close or a size change
  string       mark_kind [$];         // "close", "height" or "width"
  int          mark_size [$];         // the new cfg_height or cfg_width
  int          released = 0;          // words offered so far may reach this position
  int          valid_percent = 60;
  int          ready_percent = 60;
  bit          long_stall = 1'b0;
  logic        decision_accept [$];
  logic        decision_slot [$];

  // A word stays on the FIFO output until taken
  int head = 0;

  always @(posedge clk)
    if (rst)
      fifo_valid <= 1'b0;
    else if (!fifo_valid || fifo_ready) begin
      if (fifo_valid) head <= head + 1;
      fifo_valid <= released > head + (fifo_valid ? 1 : 0) && $urandom_range(99) < valid_percent;
    end

  always_comb
    if (head < stream.size()) fifo_data = stream[head];
    else fifo_data = '0;

  always @(posedge clk) begin
    own_cmd_ready <= !long_stall && $urandom_range(99) < ready_percent;
    own_wd_ready <= !long_stall && $urandom_range(99) < ready_percent;
    mirror_cmd_ready <= $urandom_range(99) < ready_percent;
    mirror_wd_ready <= $urandom_range(99) < ready_percent;
  end

  // The sequencer keeps the next frame's decision ready
  always_comb
    if (decision_accept.size() > 0) begin
      accept = decision_accept[0];
      slot = decision_slot[0];
    end else begin
      accept = 1'b0;
      slot = 1'b0;
    end

  // OBSERVED
  string own_seen [$];
  string mirror_seen [$];
  string events_seen [$];

  always @(posedge clk) begin
    if (own_cmd_valid && own_cmd_ready)
      own_seen.push_back($sformatf("C %06x %03x", own_cmd.addr, own_cmd.len));
    if (own_wd_valid && own_wd_ready)
      own_seen.push_back($sformatf("D %08x", own_wd_data));
    if (mirror_cmd_valid && mirror_cmd_ready)
      mirror_seen.push_back($sformatf("C %06x %03x", mirror_cmd.addr, mirror_cmd.len));
    if (mirror_wd_valid && mirror_wd_ready)
      mirror_seen.push_back($sformatf("D %08x", mirror_wd_data));
    if (frame_begin) begin
      events_seen.push_back($sformatf("B %04x", frame_number));
      void'(decision_accept.pop_front());
      void'(decision_slot.pop_front());
    end
    if (line_valid)
      events_seen.push_back($sformatf("L %04x %0d", line_number, line_verdict));
    if (frame_close)
      events_seen.push_back("K 0000");
    if (bad_line_valid)
      events_seen.push_back($sformatf("X %04x %0d", bad_line_number, lost_levels));
    if (last_line)
      events_seen.push_back("E 0000");
    if ((frame_begin + line_valid + bad_line_valid + last_line) > 1)
      fail("two events in one cycle");
    if (bad_line_valid && !lost_valid)
      fail("bad line without its bad-line mark");
  end

  // Valid must never wait for ready, and must hold its word until taken
  mem_cmd_t    own_cmd_held;
  logic [31:0] own_data_held;
  logic        own_cmd_pending = 1'b0, own_data_pending = 1'b0;
  always @(posedge clk) begin
    if (own_cmd_pending && (!own_cmd_valid || own_cmd != own_cmd_held))
      fail("own command changed before it was taken");
    if (own_data_pending && (!own_wd_valid || own_wd_data != own_data_held))
      fail("own write data changed before it was taken");
    own_cmd_pending <= own_cmd_valid && !own_cmd_ready;
    own_cmd_held <= own_cmd;
    own_data_pending <= own_wd_valid && !own_wd_ready;
    own_data_held <= own_wd_data;
  end

  // FILES
  string lines [$];

  task automatic read_lines(input string path);
    int file;
    string text;
    lines.delete();
    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"cannot open ", path});
      return;
    end
    while ($fgets(text, file) > 0) begin
      if (text.len() > 0 && text[text.len() - 1] == "\n")
        text = text.substr(0, text.len() - 2);
      if (text.len() > 0)
        lines.push_back(text);
    end
    $fclose(file);
  endtask

  task automatic compare(input string what, input string want [$], input string got [$]);
    int shown;
    shown = 0;
    for (int i = 0; i < want.size() || i < got.size(); i++) begin
      string w, g;
      w = "(nothing)";
      g = "(nothing)";
      if (i < want.size()) w = want[i];
      if (i < got.size()) g = got[i];
      if (w != g && shown < 5) begin
        fail($sformatf("%s entry %0d: got '%s', want '%s'", what, i, g, w));
        shown++;
      end else if (w != g)
        errors++;
    end
    $display("%s: %0d entries expected, %0d seen", what, want.size(), got.size());
  endtask

  // RUN
  string base;

  initial begin
    int number;
    if (!$value$plusargs("case=%s", base)) base = "short";
    if ($value$plusargs("width=%d", number)) cfg_width = 11'(number);
    else cfg_width = 11'd128;
    if ($value$plusargs("height=%d", number)) cfg_height = 11'(number);
    else cfg_height = 11'd32;
    if ($value$plusargs("valid=%d", number)) valid_percent = number;
    if ($value$plusargs("ready=%d", number)) ready_percent = number;
    if ($value$plusargs("seed=%d", number)) void'($urandom(number));

    read_lines({base, ".fifo"});
    foreach (lines[i]) begin
      logic [35:0] word;
      int          size;
      if (lines[i] == "close") begin
        mark_at.push_back(stream.size());
        mark_kind.push_back("close");
        mark_size.push_back(0);
      end else if (lines[i].substr(0, 5) == "height") begin
        if ($sscanf(lines[i], "height %d", size) != 1 || size <= 0 || size > 2047)
          fail({"unparsed height change: ", lines[i]});
        mark_at.push_back(stream.size());
        mark_kind.push_back("height");
        mark_size.push_back(size);
      end else if (lines[i].substr(0, 4) == "width") begin
        if ($sscanf(lines[i], "width %d", size) != 1 || size <= 0 || size > 2047 || size % 16 != 0)
          fail({"unparsed width change: ", lines[i]});
        mark_at.push_back(stream.size());
        mark_kind.push_back("width");
        mark_size.push_back(size);
      end else if ($sscanf(lines[i], "%h", word) != 1)
        fail("unparsed FIFO word");
      else
        stream.push_back(word);
    end
    mark_at.push_back(stream.size());
    mark_kind.push_back("close");
    mark_size.push_back(0);
    read_lines({base, ".decisions"});
    foreach (lines[i]) begin
      int a, s;
      if ($sscanf(lines[i], "%d %d", a, s) != 2) fail("unparsed decision");
      decision_accept.push_back(a[0]);
      decision_slot.push_back(s[0]);
    end

    frame_close = 1'b0;
    repeat (4) @(posedge clk);
    rst <= 1'b0;

    // A stall of the own port long enough to back the FIFO up
    fork
      begin
        repeat (3000) @(posedge clk);
        long_stall = 1'b1;
        repeat (2000) @(posedge clk);
        long_stall = 1'b0;
      end
    join_none

    // Each close or size change waits until the words before it are
    // taken and built. A size change also waits for the builder to be
    // between lines, so that the last header has been judged.
    foreach (mark_at[i]) begin
      released = mark_at[i];
      wait (head == released);
      repeat (2000) @(posedge clk);
      if (mark_kind[i] == "close") begin
        @(posedge clk) frame_close <= 1'b1;
        @(posedge clk) frame_close <= 1'b0;
      end else begin
        wait (between_lines);
        if (mark_kind[i] == "height")
          @(posedge clk) cfg_height <= 11'(mark_size[i]);
        else
          @(posedge clk) cfg_width <= 11'(mark_size[i]);
      end
    end
    repeat (2000) @(posedge clk);

    read_lines({base, ".own"});
    compare("own port", lines, own_seen);
    read_lines({base, ".mirror"});
    compare("mirror port", lines, mirror_seen);
    read_lines({base, ".events"});
    compare("events", lines, events_seen);
    finish_test();
  end

  task automatic finish_test();
    if (errors == 0)
      $display("PASS %s", base);
    else
      $display("FAIL %s (%0d errors)", base, errors);
    $finish;
  endtask

  initial begin
    #50ms;
    fail("time-out");
    finish_test();
  end

endmodule
