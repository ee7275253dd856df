`timescale 1ns/1ps
// Host side of the host protocol over the RGMII host model: requests, retries and result packets.
module host_agent
  import top_tb_pkg::*;
(
  output logic       eth_rxc,
  output logic       eth_rx_ctl,
  output logic [3:0] eth_rxd,
  input  logic       eth_txc,
  input  logic       eth_tx_ctl,
  input  logic [3:0] eth_txd
);

  rgmii_host phy (.eth_rxc, .eth_rx_ctl, .eth_rxd, .eth_txc, .eth_tx_ctl, .eth_txd);

  // SETTINGS AND COUNTS
  // The host rules repeat a request after 10 ms without a response. The
  // testbench repeats after 200 us to keep runs short, which the protocol
  // allows because a repeat is replayed or dropped, never executed twice.
  int  response_timeout_ns = 200000;
  int  max_attempts = 5;
  int  drop_responses = 0;          // responses to ignore, to force a retry
  int  errors = 0;
  int  retries = 0;
  bit  last_failed = 1'b0;
  logic [15:0] sequence_number = 16'd1;
  logic [15:0] session = 16'd0;
  logic [7:0]  epoch = 8'd0;
  bit  epoch_known = 1'b0;

  result_t records [$];

  task automatic error(input string message);
    errors++;
    $display("%t host ERROR: %s", $realtime, message);
  endtask

  // REQUEST LOCK
  // One request is outstanding at a time, as the protocol allows.
  bit busy = 1'b0;

  task automatic acquire();
    while (busy) #(100ns);
    busy = 1'b1;
  endtask

  // PROTOCOL ENCODING
  `include "host_protocol.svh"

  // RECEIVE
  // Every UDP payload from the board is sorted into responses and result
  // packets. Responses wait in a queue for the requester.
  octets_t responses [$];
  octets_t result_copies [$];           // every result packet as it arrived, when log_results is set
  realtime result_copy_at [$];
  bit      log_results = 1'b0;
  octets_t other_frames [$];            // frames other than datagrams to the host port, while keep_other_frames is set
  bit      keep_other_frames = 1'b0;

  initial forever begin
    octets_t frame, payload;
    phy.next_frame(1000000, frame);
    if (frame.size() == 0) continue;
    if (!udp_payload(frame, payload)) begin
      if (keep_other_frames) other_frames.push_back(frame);
      continue;
    end
    if (is_result(payload)) begin
      if (log_results) begin
        result_copies.push_back(payload);
        result_copy_at.push_back($realtime);
      end
      take_result(payload);
    end else
      responses.push_back(payload);
  end

  function automatic bit udp_payload(input octets_t frame, output octets_t payload);
    int length;
    payload = {};
    if (frame.size() < 42) return 1'b0;
    if ({frame[12], frame[13]} != 16'h0800 || frame[23] != 8'd17) return 1'b0;
    if ({frame[36], frame[37]} != phy.host_port) begin
      $display("%t host: UDP datagram to port %0d ignored", $realtime, {frame[36], frame[37]});
      return 1'b0;
    end
    length = int'({frame[38], frame[39]}) - 8;
    if (length < 0 || 42 + length > frame.size()) begin
      $display("%t host: UDP length %0d does not fit the frame", $realtime, length);
      return 1'b0;
    end
    for (int i = 0; i < length; i++) payload.push_back(frame[42 + i]);
    return 1'b1;
  endfunction

  // TRANSACTIONS
  // One process sends every request and waits for its response, repeating it
  // with the same sequence number after a time-out. A dropped response is
  // discarded here as if the network had lost it. The callers only queue
  // their request, so the sending code exists once in the simulator.
  octets_t pending_request;
  octets_t pending_response;
  bit      pending_ok;
  int      requests_queued = 0;
  int      requests_done = 0;

  task automatic transact(input octets_t request, output octets_t response, output bit ok);
    int ticket;
    pending_request = request;
    requests_queued++;
    ticket = requests_queued;
    // This task is inlined at each of its callers, and a wait on the
    // caller's own ticket would give Verilator a trigger per caller to
    // evaluate in every time step. All callers share the one on requests_done.
    while (requests_done != ticket) @(requests_done);
    response = pending_response;
    ok = pending_ok;
    sequence_number++;
  endtask

  initial forever begin
    int attempts;
    realtime give_up;
    octets_t response;
    bit ok;
    wait (requests_queued > requests_done);
    attempts = 0;
    ok = 1'b0;
    response = {};
    while (attempts < max_attempts && !ok) begin
      attempts++;
      if (attempts > 1) retries++;
      phy.send_frame(phy.udp_frame(pending_request, 1'b1));
      give_up = $realtime + response_timeout_ns * 1ns;
      while ($realtime < give_up && !ok) begin
        if (responses.size() == 0) begin
          #(200ns);
          continue;
        end
        response = responses.pop_front();
        if (!answers(pending_request, response)) continue;
        if (drop_responses > 0) begin
          drop_responses--;
          $display("%t host: response to sequence %0d dropped", $realtime, sequence_number);
          continue;
        end
        ok = 1'b1;
      end
    end
    if (!ok) error($sformatf("no response to sequence %0d after %0d attempts", sequence_number, attempts));
    pending_response = response;
    pending_ok = ok;
    requests_done++;
  end

  // A MEM_READ sent by a caller that already holds the request lock, so that
  // no other request can go between its own ones.
  task automatic mem_read_held(input logic [7:0] channel, input int address, input logic [15:0] count);
    octets_t request, response;
    bit ok;
    request = request_header(OP_MEM_READ, channel == 8'd0 ? 8'h01 : 8'h02, count, 32'(address));
    transact(request, response, ok);
    last_failed = !(ok && response_ok(response));
  endtask

  // FRAMES OUTSIDE THE HOST PROTOCOL
  // One frame is sent between requests, and the board's first frame that is
  // no datagram to the host port is taken within the time-out, or none.
  task automatic exchange_frame(input octets_t frame, input int timeout_ns, output octets_t reply);
    realtime give_up;
    acquire();
    other_frames.delete();
    keep_other_frames = 1'b1;
    phy.send_frame(frame);
    give_up = $realtime + timeout_ns * 1ns;
    while (other_frames.size() == 0 && $realtime < give_up) #(100ns);
    reply = {};
    if (other_frames.size() != 0) reply = other_frames.pop_front();
    keep_other_frames = 1'b0;
    busy = 1'b0;
  endtask

  // A new host life numbers its requests from 0 again. Its quiet time is
  // shortened from 1 s to 50 us, which is still longer than any request of
  // the earlier life stays in this network or in the receive FIFO.
  task automatic restart();
    #(50us);
    sequence_number = 16'd0;
    responses.delete();
  endtask

endmodule
