`timescale 1ns/1ps
// Camera transmitter model: two DDR lanes and a forwarded clock with offset, drift, skew and stops.
module camera_tx #(
  parameter real BIT_NS = 2.5         // 400 Mb/s per lane
) (
  output logic       clk_p,
  output logic [1:0] d_p
);

  // SETTINGS
  // Changed by the testbench through the tasks below or directly.
  real ppm = 0.0;                     // positive runs fast
  real drift_ppm = 0.0;               // sine amplitude on top of ppm
  real drift_period_us = 200.0;
  real skew_bits [2] = '{0.0, 0.0};   // lane delay behind the clock, in bit times
  real jitter_ns = 0.0;               // band around a data edge with random level
  int  lead_bits = 0;                 // extra idle bits at start, moves the word boundary

  logic [7:0] bytes [$];
  int         bytes_sent = 0;
  bit         stop_request = 1'b0;
  real        stop_ns = 0.0;
  bit         stop_flush = 1'b0;
  real        stop_shift_bits = 0.0;  // added to both lanes' skew while stopped
  bit         stopped = 1'b0;

  // One variable per lane, each written by its own process
  logic lane0_out = 1'b0;
  logic lane1_out = 1'b0;

  assign d_p = {lane1_out, lane0_out};

  initial clk_p = 1'b0;

  // TESTBENCH TASKS
  task automatic push(input logic [7:0] value);
    bytes.push_back(value);
  endtask

  task automatic push_idle(input int count);
    repeat (count) bytes.push_back(8'h5A);
  endtask

  task automatic load_hex(input string path);
    int file, value, status;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("camera_tx: cannot open %s", path);
      $fatal(1);
    end
    while (!$feof(file)) begin
      status = $fscanf(file, "%h\n", value);
      if (status == 1)
        bytes.push_back(8'(value));
      else begin
        $display("camera_tx: unparsed line in %s", path);
        $fatal(1);
      end
    end
    $fclose(file);
  endtask

  function automatic logic [31:0] crc32(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc ^ {24'd0, data};
    for (int i = 0; i < 8; i++)
      value = value[0] ? (value >> 1) ^ 32'hEDB88320 : value >> 1;
    return value;
  endfunction

  function automatic logic [7:0] pattern(input int frame, input int line, input int x);
    return 8'((x * 7 + line * 13 + frame * 29) & 255);
  endfunction

  // One line packet of the built-in pattern, followed by four idle bytes
  task automatic push_line(input int frame, input int line, input int width, input bit last);
    logic [7:0] packet [$];
    logic [31:0] crc;
    packet = '{8'hF0, 8'h0F, 8'hC3, 8'hA5,
               8'(frame), 8'(frame >> 8), 8'(line), 8'(line >> 8),
               8'(width), 8'(width >> 8), {7'd0, last}, 8'h00};
    for (int x = 0; x < width; x++)
      packet.push_back(pattern(frame, line, x));
    crc = 32'hFFFFFFFF;
    for (int i = 4; i < packet.size(); i++)
      crc = crc32(crc, packet[i]);
    crc = ~crc;
    for (int i = 0; i < 4; i++)
      packet.push_back(8'(crc >> (8 * i)));
    foreach (packet[i])
      bytes.push_back(packet[i]);
    push_idle(4);
  endtask

  task automatic push_frame(input int frame, input int width, input int height);
    for (int line = 0; line < height; line++)
      push_line(frame, line, width, line == height - 1);
  endtask

  // A shift steps both lanes' delay against the clock while it is stopped,
  // so the link comes back at another phase.
  task automatic stop_clock(input real duration_ns, input bit flush, input real shift_bits = 0.0);
    stop_ns = duration_ns;
    stop_flush = flush;
    stop_shift_bits = shift_bits;
    stop_request = 1'b1;
    wait (stopped);
    wait (!stopped);
  endtask

  task automatic wait_sent();
    wait (bytes.size() == 0);
  endtask

  // LANE OUTPUTS
  // Each lane edge is queued with its due time, so skew longer than a bit
  // and a random band around the edge both come out as on a real cable.
  real  lane_due   [2][$];
  logic lane_level [2][$];
  event lane_queued [2];
  logic lane_last  [2] = '{1'b0, 1'b0};

  task automatic drive_lane(input int lane, input logic level, input real when);
    if (level != lane_last[lane] && jitter_ns > 0.0) begin
      // random level from the start of the band, the edge lands inside it
      lane_due[lane].push_back(when - jitter_ns / 2.0);
      lane_level[lane].push_back(1'($urandom_range(1)));
      lane_due[lane].push_back(when - jitter_ns / 2.0 + jitter_ns * $urandom_range(1000) / 1000.0);
    end else
      lane_due[lane].push_back(when);
    lane_level[lane].push_back(level);
    lane_last[lane] = level;
    ->lane_queued[lane];
  endtask

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    initial forever begin
      if (lane_due[lane].size() == 0)
        @(lane_queued[lane]);
      else begin
        if (lane_due[lane][0] > $realtime)
          #(lane_due[lane][0] - $realtime);
        if (lane == 0) lane0_out = lane_level[lane][0];
        else           lane1_out = lane_level[lane][0];
        void'(lane_due[lane].pop_front());
        void'(lane_level[lane].pop_front());
      end
    end
  end

  // SERIALIZER
  // Bit k starts at bit_start and the clock edge sits in its middle. Every
  // time is kept as a real and waited for from the current time, so a
  // fraction of a ppm is not lost to rounding.
  real bit_start = 0.0;

  function automatic real bit_time();
    real offset;
    offset = ppm + drift_ppm * $sin(2.0 * 3.14159265358979 * $realtime / (drift_period_us * 1000.0));
    return BIT_NS / (1.0 + offset * 1.0e-6);
  endfunction

  task automatic send_bit(input logic lane1_bit, input logic lane0_bit);
    real period;
    period = bit_time();
    drive_lane(1, lane1_bit, bit_start + skew_bits[1] * period);
    drive_lane(0, lane0_bit, bit_start + skew_bits[0] * period);
    if (bit_start + period / 2.0 > $realtime)
      #(bit_start + period / 2.0 - $realtime);
    clk_p = ~clk_p;
    bit_start = bit_start + period;
  endtask

  initial begin
    logic [7:0] value;
    #1;
    bit_start = $realtime;
    for (int i = 0; i < lead_bits; i++)
      send_bit(i % 2 == 1, i % 2 == 0);
    forever begin
      if (stop_request) begin
        // The clock stops low after a whole byte
        stopped = 1'b1;
        if (clk_p) send_bit(lane_last[1], lane_last[0]);
        #(stop_ns);
        if (stop_flush) bytes.delete();
        foreach (skew_bits[lane]) skew_bits[lane] += stop_shift_bits;
        bit_start = $realtime;
        stop_request = 1'b0;
        stopped = 1'b0;
      end
      if (bytes.size() > 0) begin
        value = bytes.pop_front();
        bytes_sent++;
      end else
        value = 8'h5A;
      for (int i = 0; i < 4; i++)
        send_bit(value[7 - i], value[3 - i]);
    end
  end

endmodule
