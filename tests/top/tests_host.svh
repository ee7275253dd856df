// ARP, ICMP echo and result repeats at the top level, included in tb_top.

  // STATIONS
  // The host of the session, and a second station on the same segment that
  // never opens a session. Answers go to whoever asked.
  localparam logic [47:0] OTHER_STATION_MAC = 48'h02_00_00_00_00_07;
  localparam logic [31:0] OTHER_STATION_IP  = 32'hC0A8_014D;      // 192.168.1.77
  localparam logic [31:0] NOT_BOARD_IP      = 32'hC0A8_0133;      // 192.168.1.51
  localparam int          ANSWER_WAIT_NS    = 40000;

  bit network_run = 1'b0;

  function automatic bit choose_host(input string name);
    if (name != "top_host_arp_icmp") return 1'b0;
    custom_body = 1'b1;
    network_run = 1'b1;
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

  /* verilator lint_off UNUSEDSIGNAL */
  task automatic body_host(input string name);
  /* verilator lint_on UNUSEDSIGNAL */
    if (network_run) arp_and_echo();
  endtask
