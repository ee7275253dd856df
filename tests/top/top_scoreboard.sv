`timescale 1ns/1ps
// Result record scoreboard, matched by sheet and job number against the model's records.
module top_scoreboard
  import top_tb_pkg::*;
;

  // EXPECTED RECORDS
  // Keyed by {sheet, job}. The end-of-sheet record of a sheet is kept apart.
  record_t expected [longint];
  record_t expected_end [int];
  bit      end_mask_bad_lines [int];
  record_t received [longint];
  bit      received_end [int];
  record_t received_end_words [int];
  realtime first_time [int];
  realtime last_job_time [int];
  realtime end_time [int];
  bit [7:0] word_mask [longint];      // words compared, for records whose other words are unspecified

  int errors = 0;
  int records_taken = 0;

  function automatic longint key(input int sheet, input int job);
    return (longint'(sheet) << 16) | longint'(job);
  endfunction

  function automatic string words_text(input record_t words);
    string text = "";
    for (int i = 0; i < 8; i++) text = {text, $sformatf(" %08h", words[i])};
    return text;
  endfunction

  task automatic error(input string message);
    errors++;
    if (errors <= 40) $display("%t scoreboard ERROR: %s", $realtime, message);
    if (errors == 40) $display("scoreboard: further errors are counted only");
  endtask

  // Records file of the model: eight hex words a line, end-of-sheet last.
  task automatic load(input int sheet, input string path);
    int fd, count, line;
    record_t words;
    string text;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      error($sformatf("cannot open %s", path));
      return;
    end
    line = 0;
    while ($fgets(text, fd) != 0) begin
      line++;
      if (text.len() < 2) continue;
      count = $sscanf(text, "%h %h %h %h %h %h %h %h", words[0], words[1], words[2], words[3],
                      words[4], words[5], words[6], words[7]);
      if (count != 8) begin
        error($sformatf("%s line %0d: unparsed", path, line));
        continue;
      end
      if (words[0][31:30] == 2'd2)
        expected_end[sheet] = words;
      else
        expected[key(sheet, int'(words[0][15:0]))] = words;
    end
    $fclose(fd);
    if (!expected_end.exists(sheet)) error($sformatf("%s has no end-of-sheet record", path));
  endtask

  function automatic int expected_jobs(input int sheet);
    int count = 0;
    foreach (expected[k]) if (int'(k >> 16) == sheet) count++;
    return count;
  endfunction

  // ADJUSTMENTS FOR RUNS THAT DIFFER FROM THE MODEL'S SCENARIO
  // Jobs from `limit` on are not run because the table's count was lowered.
  task automatic limit_jobs(input int sheet, input int limit);
    longint keys [$];
    foreach (expected[k]) if (int'(k >> 16) == sheet && int'(k[15:0]) >= limit) keys.push_back(k);
    foreach (keys[i]) expected.delete(keys[i]);
    if (expected_end.exists(sheet)) expected_end[sheet][1][15:0] = 16'(limit);
  endtask

  // A half closed uninspected: its jobs report UNINSPECTED with zero words.
  // The bad-line count of that half is left unchecked, because the model has
  // no rule for lines of a half that was never completed.
  int job_half [int];

  task automatic mark_uninspected(input int sheet, input int half, input logic [7:0] state);
    foreach (expected[k])
      if (int'(k >> 16) == sheet && job_half.exists(int'(k[15:0]))
          && job_half[int'(k[15:0])] == half) begin
        record_t words;
        words = '0;
        words[0] = {expected[k][0][31:30], 6'd0, 8'h03, expected[k][0][15:0]};
        expected[k] = words;
      end
    if (expected_end.exists(sheet)) begin
      expected_end[sheet][2][8 * half +: 8] = state;
      end_mask_bad_lines[sheet] = 1'b1;
    end
  endtask

  // RECORDS FROM THE BOARD
  task automatic take(input int sheet, input record_t words);
    longint k;
    int job;
    records_taken++;
    if (!first_time.exists(sheet)) first_time[sheet] = $realtime;
    if (words[0][31:30] == 2'd2) begin
      check_end(sheet, words);
      return;
    end
    last_job_time[sheet] = $realtime;
    job = int'(words[0][15:0]);
    k = key(sheet, job);
    if (received.exists(k)) begin
      if (received[k] != words)
        error($sformatf("sheet %0d job %0d: second record differs from the first:%s", sheet, job,
                        words_text(words)));
      return;
    end
    received[k] = words;
    if (!expected.exists(k)) begin
      error($sformatf("sheet %0d job %0d: record not expected:%s", sheet, job, words_text(words)));
      return;
    end
    for (int w = 0; w < 8; w++)
      if (words[w] !== expected[k][w] && !(word_mask.exists(k) && !word_mask[k][w]))
        error($sformatf("sheet %0d job %0d word %0d: expected %08h, got %08h", sheet, job, w,
                        expected[k][w], words[w]));
  endtask

  task automatic check_end(input int sheet, input record_t words);
    record_t want;
    if (received_end.exists(sheet)) return;       // repeats until acknowledged
    received_end[sheet] = 1'b1;
    received_end_words[sheet] = words;
    end_time[sheet] = $realtime;
    if (int'(words[0][15:0]) != sheet)
      error($sformatf("end-of-sheet record of sheet %0d carries sheet %0d", sheet, words[0][15:0]));
    if (!expected_end.exists(sheet)) begin
      error($sformatf("end-of-sheet record of sheet %0d not expected:%s", sheet, words_text(words)));
      return;
    end
    want = expected_end[sheet];
    if (end_mask_bad_lines.exists(sheet)) begin
      want[3] = words[3];
    end
    for (int w = 0; w < 8; w++)
      if (words[w] !== want[w])
        error($sformatf("sheet %0d end-of-sheet word %0d: expected %08h, got %08h", sheet, w,
                        want[w], words[w]));
  endtask

  function automatic bit sheet_done(input int sheet);
    return received_end.exists(sheet);
  endfunction

  // MISSING RECORDS
  task automatic finish(input int triggered_sheets);
    for (int s = 0; s < triggered_sheets; s++) begin
      foreach (expected[k])
        if (int'(k >> 16) == s && !received.exists(k))
          error($sformatf("sheet %0d job %0d: record missing, expected:%s", s, int'(k[15:0]),
                          words_text(expected[k])));
      if (!received_end.exists(s)) error($sformatf("sheet %0d: end-of-sheet record missing", s));
    end
    foreach (received[k])
      if (int'(k >> 16) >= triggered_sheets)
        error($sformatf("record for sheet %0d job %0d, which was never triggered", int'(k >> 16),
                        int'(k[15:0])));
  endtask

endmodule
