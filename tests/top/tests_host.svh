// ARP, ICMP echo and result repeats at the top level, included in tb_top.

  // STATIONS
  // The host of the session, and a second station on the same segment that
  // never opens a session. Answers go to whoever asked.
  localparam logic [47:0] OTHER_STATION_MAC = 48'h02_00_00_00_00_07;
  localparam logic [31:0] OTHER_STATION_IP  = 32'hC0A8_014D;      // 192.168.1.77
  localparam logic [31:0] NOT_BOARD_IP      = 32'hC0A8_0133;      // 192.168.1.51
  localparam int          ANSWER_WAIT_NS    = 40000;

  bit network_run = 1'b0;
  bit repeat_run = 1'b0;

  function automatic bit choose_host(input string name);
    case (name)
      "top_host_arp_icmp":     network_run = 1'b1;
      "top_host_repeat_order": repeat_run = 1'b1;
      default:                 return 1'b0;
    endcase
    custom_body = 1'b1;
    return 1'b1;
  endfunction

  function automatic top_tb_pkg::octets_t echo_data(input int length, input int seed);
    top_tb_pkg::octets_t data;
    for (int i = 0; i < length; i++) data.push_back(8'(i * 13 + seed));
    return data;
  endfunction

  // One request and the answer that the standards require, byte for byte.
  task automatic expect_answer(input top_tb_pkg::octets_t request, input top_tb_pkg::octets_t expected,
                               input string what);
    top_tb_pkg::octets_t reply;
    int faults;
    host.exchange_frame(request, ANSWER_WAIT_NS, reply);
    if (reply.size() == 0) begin
      error($sformatf("%s: no answer within %0d us", what, ANSWER_WAIT_NS / 1000));
      return;
    end
    faults = host.phy.compare_frame(reply, expected, what);
    if (faults != 0) error($sformatf("%s: %0d bytes differ from the answer that the standards require", what, faults));
    else $display("%t %s: answer of %0d bytes as required", $realtime, what, reply.size());
  endtask

  task automatic expect_silence(input top_tb_pkg::octets_t request, input string what);
    top_tb_pkg::octets_t reply;
    host.exchange_frame(request, ANSWER_WAIT_NS, reply);
    if (reply.size() != 0) error($sformatf("%s: answered with a frame of %0d bytes", what, reply.size()));
    else $display("%t %s: no answer, as required", $realtime, what);
  endtask

  task automatic echo_case(input logic [47:0] mac, input logic [31:0] ip, input logic [15:0] identifier,
                           input logic [15:0] echo_sequence, input int length, input string what);
    top_tb_pkg::octets_t data;
    data = echo_data(length, int'(identifier));
    expect_answer(host.phy.echo_request_from(mac, ip, host.phy.board_ip, identifier, echo_sequence, data),
                  host.phy.echo_reply_expected(mac, ip, identifier, echo_sequence, data), what);
  endtask

  // TEST
  task automatic arp_and_echo();
    top_tb_pkg::octets_t packet;
    logic [47:0] host_mac;
    logic [31:0] host_ip, value;
    int frames_before;

    wait_ready();
    watchdog_at = $realtime + 2ms;
    host_mac = host.phy.host_mac;
    host_ip = host.phy.host_ip;

    // ARP, RFC 826
    expect_answer(host.phy.arp_request_from(host_mac, host_ip, host.phy.board_ip),
                  host.phy.arp_reply_expected(host_mac, host_ip), "ARP request from the host");
    expect_answer(host.phy.arp_request_from(OTHER_STATION_MAC, OTHER_STATION_IP, host.phy.board_ip),
                  host.phy.arp_reply_expected(OTHER_STATION_MAC, OTHER_STATION_IP),
                  "ARP request from a station without a session");
    expect_silence(host.phy.arp_request_from(host_mac, host_ip, NOT_BOARD_IP), "ARP request for another address");
    expect_silence(host.phy.finish_frame(host.phy.arp_frame(16'h0002, host_mac, host_ip, host.phy.board_mac,
                                                            host.phy.board_ip, host.phy.board_mac)),
                   "ARP reply sent to the board");

    // ICMP echo, RFC 792 in IPv4, RFC 791
    echo_case(host_mac, host_ip, 16'h4242, 16'd7, 56, "echo request of 56 bytes from the host");
    echo_case(host_mac, host_ip, 16'hBEEF, 16'hFFFF, 33, "echo request of 33 bytes, odd length");
    // The answer's ICMP words other than its checksum sum to 0xFFFF, so the
    // checksum of RFC 792 is 0x0000 and not the other zero, 0xFFFF.
    echo_case(host_mac, host_ip, 16'hFFFF, 16'h0000, 0, "echo request without data, answer checksum 0x0000");
    echo_case(host_mac, host_ip, 16'h0001, 16'd2, 512, "echo request of 512 bytes");
    echo_case(OTHER_STATION_MAC, OTHER_STATION_IP, 16'h0C0D, 16'd1, 56, "echo request from a station without a session");
    expect_silence(host.phy.echo_request_from(host_mac, host_ip, NOT_BOARD_IP, 16'h4242, 16'd8, echo_data(56, 1)),
                   "echo request for another address");
    packet = host.phy.ipv4_packet(host_mac, host_ip, host.phy.board_mac, host.phy.board_ip, 16'h1234, 16'h0000,
                                  8'd1, host.phy.icmp_message(8'd8, 16'h4242, 16'd9, echo_data(56, 2)));
    packet[25] = packet[25] ^ 8'h01;
    expect_silence(host.phy.finish_frame(packet), "echo request with a bad IPv4 header checksum");

    // The host protocol goes on as before.
    frames_before = host.phy.frames_received;
    host.reg_write(REG_SCRATCH, 32'hA5A5_0F0F);
    read_register(REG_SCRATCH, value);
    if (value != 32'hA5A5_0F0F) error($sformatf("SCRATCH reads %08h after the ARP and echo exchanges", value));
    if (host.phy.frames_received != frames_before + 2)
      error($sformatf("%0d frames from the board for two requests", host.phy.frames_received - frames_before));
  endtask

  // END PACKET REPEATS
  // Two short sheets end and stay unacknowledged. Every 2 ms round of
  // repeats must send them oldest first, and each round after both have
  // ended must hold both. A round is the repeats within 100 us of its first.
  localparam int REPEAT_ROUNDS = 2;

  task automatic repeat_order();
    realtime give_up, round_at, both_ended;
    int round_sheets [$];
    int full_rounds, rounds;

    prepare("short");
    expect_sheets(2);
    host.log_results = 1'b1;
    wait_cameras_trained();
    for (int s = 0; s < 2; s++) begin
      realtime start = $realtime;
      run_sheet(s);
      if (s == 0 && $realtime < start + period_ns * 1ns) #(start + period_ns * 1ns - $realtime);
    end
    give_up = last_line[1] + gate_ns * 1ns + 50us;
    while (!(host.end_index.exists(0) && host.end_index.exists(1)) && $realtime < give_up) #(1us);
    if (!(host.end_index.exists(0) && host.end_index.exists(1))) begin
      error("the end packets of sheets 0 and 1 did not arrive");
      return;
    end
    both_ended = $realtime;
    watchdog_at = $realtime + REPEAT_ROUNDS * 2ms + 2ms;
    give_up = $realtime + REPEAT_ROUNDS * 2ms + 500us;
    while (host.end_copies[1] < REPEAT_ROUNDS + 1 && $realtime < give_up) #(10us);
    #(100us);

    rounds = 0;
    full_rounds = 0;
    round_at = -1.0;
    for (int i = 0; i <= host.result_copies.size(); i++) begin
      bit repeat_copy;
      repeat_copy = i < host.result_copies.size() && host.result_copies[i][6] == 8'h41
                    && host.result_copies[i][7][0];
      if (i == host.result_copies.size() || (repeat_copy && host.result_copy_at[i] > round_at + 100us)) begin
        if (round_sheets.size() != 0) begin
          string order = "";
          rounds++;
          foreach (round_sheets[k]) order = {order, $sformatf(" %0d", round_sheets[k])};
          $display("repeat round at %.3f us: sheets%s", round_at / 1000.0, order);
          for (int k = 1; k < round_sheets.size(); k++)
            if (round_sheets[k] <= round_sheets[k - 1])
              error($sformatf("repeat round at %.3f us sends sheets%s, not oldest first", round_at / 1000.0, order));
          if (round_at > both_ended) begin
            if (round_sheets.size() == 2) full_rounds++;
            else error($sformatf("repeat round at %.3f us after both sheets ended sends sheets%s", round_at / 1000.0, order));
          end
        end
        round_sheets.delete();
        if (i < host.result_copies.size()) round_at = host.result_copy_at[i];
      end
      if (repeat_copy) round_sheets.push_back(int'(host.get16(host.result_copies[i], 4)));
    end
    if (full_rounds < REPEAT_ROUNDS)
      error($sformatf("%0d repeat rounds with both sheets, expected at least %0d", full_rounds, REPEAT_ROUNDS));
    host.ack_sheet(16'd0);
    host.ack_sheet(16'd1);
  endtask

  /* verilator lint_off UNUSEDSIGNAL */
  task automatic body_host(input string name);
  /* verilator lint_on UNUSEDSIGNAL */
    if (network_run) arp_and_echo();
    if (repeat_run) repeat_order();
  endtask
