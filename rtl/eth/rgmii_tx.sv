// RGMII transmit through ODDRX1F, clock edge-aligned with the data.
module rgmii_tx (
  input  logic       clk,          // sys_clk
  input  logic       rst,
  input  logic       tx_en,
  input  logic [7:0] tx_data,
  output logic       eth_txc,
  output logic       eth_tx_ctl,
  output logic [3:0] eth_txd
);

  logic [5:0] rise_bits, fall_bits;
  logic [5:0] pins;
  logic       clock_run;

  // Hold eth_txc low while in reset, so the PHY sees a stopped clock.
  always_ff @(posedge clk or posedge rst)
    if (rst) clock_run <= 1'b0;
    else     clock_run <= 1'b1;

  assign rise_bits = {clock_run, tx_en, tx_data[3:0]};
  assign fall_bits = {1'b0,      tx_en, tx_data[7:4]};

  for (genvar i = 0; i < 6; i++) begin : g_drive
    ODDRX1F drive (.SCLK(clk), .RST(rst), .D0(rise_bits[i]), .D1(fall_bits[i]), .Q(pins[i]));
  end

  assign eth_txd    = pins[3:0];
  assign eth_tx_ctl = pins[4];
  assign eth_txc    = pins[5];

endmodule
