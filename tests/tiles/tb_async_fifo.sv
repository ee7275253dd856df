`timescale 1ns/1ps

// One FIFO between two free-running clocks, with random traffic and resets of
// each side alone and of both. Words carry {flush epoch, sequence number}.
module fifo_check #(
  parameter realtime WR_HALF = 4.0,
  parameter realtime RD_HALF = 4.45,
  parameter int      DEPTH   = 16,
  parameter bit      OUTPUT_REG = 1'b0,
  parameter int      SEED    = 1
) (
  output int errors,
  output int reads,
  output logic done
);

  logic wr_clk = 0, rd_clk = 0;
  logic wr_rst = 0, rd_rst = 0;
  logic wr_valid, wr_ready, wr_flush;
  logic rd_valid, rd_ready, rd_flush;
  logic [31:0] wr_data, rd_data;
  logic [$clog2(DEPTH):0] wr_count;

  always #(WR_HALF) wr_clk = ~wr_clk;
  always #(RD_HALF) rd_clk = ~rd_clk;

  async_fifo #(.WIDTH(32), .DEPTH(DEPTH), .OUTPUT_REG(OUTPUT_REG)) dut (.*);

  // WRITER
  logic [7:0]  wr_epoch = 0;
  logic [23:0] wr_seq = 0;
  logic        wr_flush_q = 1;
  bit          writing = 1;
  int          state = SEED;

  assign wr_data = {wr_epoch, wr_seq};

  always @(posedge wr_clk) begin
    wr_flush_q <= wr_flush;
    if (wr_flush && !wr_flush_q) begin
      wr_epoch <= wr_epoch + 1;
      wr_seq <= 0;
    end else if (wr_valid && wr_ready) begin
      wr_seq <= wr_seq + 1;
    end
    if (wr_rst && wr_ready) begin
      $error("write side accepts while in reset");
      errors++;
    end
  end

  always @(negedge wr_clk) wr_valid <= writing && ($unsigned($random(state)) % 4 != 0);

  // READER
  logic [7:0]  exp_epoch = 0;
  logic [23:0] exp_seq = 0;
  bit          fresh = 1;
  int          rstate = SEED + 7;

  always @(negedge rd_clk) rd_ready <= ($unsigned($random(rstate)) % 3 != 0);

  always @(posedge rd_clk) begin
    if (rd_flush) fresh = 1;
    if (rd_rst && rd_valid) begin
      $error("read side offers data while in reset");
      errors++;
    end
    if (rd_valid && rd_ready) begin
      reads++;
      if (fresh) begin
        if (rd_data[23:0] != 0 || (reads > 1 && rd_data[31:24] <= exp_epoch)) begin
          $error("first word after a flush is %h, last epoch %0d", rd_data, exp_epoch);
          errors++;
        end
      end else if (rd_data != {exp_epoch, exp_seq}) begin
        $error("read %h, expected %h", rd_data, {exp_epoch, exp_seq});
        errors++;
      end
      exp_epoch = rd_data[31:24];
      exp_seq = rd_data[23:0] + 1;
      fresh = 0;
    end
  end

  // RESETS
  task automatic pulse_reset(input bit write_side, input bit read_side, input int ns);
    fork
      if (write_side) begin @(posedge wr_clk); #0.3 wr_rst = 1; #(ns) wr_rst = 0; end
      if (read_side)  begin @(posedge rd_clk); #0.7 rd_rst = 1; #(ns) rd_rst = 0; end
    join
  endtask

  initial begin
    errors = 0; reads = 0; done = 0;
    #1 wr_rst = 1; rd_rst = 1;
    #100 wr_rst = 0; rd_rst = 0;
    repeat (4) begin
      #3000 pulse_reset(1, 0, 40);
      #3000 pulse_reset(0, 1, 40);
      #3000 pulse_reset(1, 1, 25);
      #3000 pulse_reset(0, 1, 3);
    end
    #3000 writing = 0;
    #2000;
    if ({exp_epoch, exp_seq} != wr_data) begin
      $error("drain ended at %h, writer at %h", {exp_epoch, exp_seq}, wr_data);
      errors++;
    end
    if (wr_epoch < 16) begin
      $error("only %0d flushes seen on the write side", wr_epoch);
      errors++;
    end
    done = 1;
  end

endmodule

module tb_async_fifo;

  localparam int RUNS = 5;

  int errors [RUNS], reads [RUNS];
  logic done [RUNS];

  fifo_check #(.WR_HALF(4.0),  .RD_HALF(4.45), .DEPTH(16), .SEED(1)) faster_writer (errors[0], reads[0], done[0]);
  fifo_check #(.WR_HALF(6.1),  .RD_HALF(3.3),  .DEPTH(4),  .SEED(2)) faster_reader (errors[1], reads[1], done[1]);
  fifo_check #(.WR_HALF(3.33), .RD_HALF(3.33), .DEPTH(512), .SEED(3)) same_rate (errors[2], reads[2], done[2]);

  // OUTPUT REGISTER, AS THE RESULT FIFO USES IT
  fifo_check #(.WR_HALF(4.44), .RD_HALF(4.0), .DEPTH(512), .OUTPUT_REG(1), .SEED(4))
    registered_result_rates (errors[3], reads[3], done[3]);
  fifo_check #(.WR_HALF(6.1), .RD_HALF(3.3), .DEPTH(4), .OUTPUT_REG(1), .SEED(5))
    registered_faster_reader (errors[4], reads[4], done[4]);

  initial begin
    int passed = 0, failed = 0;
    wait (done[0] && done[1] && done[2] && done[3] && done[4]);
    for (int i = 0; i < RUNS; i++) begin
      if (errors[i] == 0 && reads[i] > 1000) passed++; else failed++;
      $display("%s fifo %0d: %0d words read, %0d errors, 16 resets", errors[i] == 0 && reads[i] > 1000 ? "PASS" : "FAIL",
               i, reads[i], errors[i]);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
