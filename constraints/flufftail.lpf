# OSCILLATOR
LOCATE COMP "clk25" SITE "P3";
IOBUF PORT "clk25" IO_TYPE=LVCMOS25 PULLMODE=NONE;
FREQUENCY PORT "clk25" 25 MHZ;

# CAMERA A
LOCATE COMP "cam0_clk" SITE "G2";
IOBUF PORT "cam0_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "cam0_clk" 200 MHZ;

LOCATE COMP "cam0_d[0]" SITE "J4";
LOCATE COMP "cam0_d[1]" SITE "K2";
IOBUF PORT "cam0_d[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "cam0_d[1]" IO_TYPE=LVDS DIFFRESISTOR=100;

LOCATE COMP "cam0_trig" SITE "K4";
IOBUF PORT "cam0_trig" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;

# CAMERA B
LOCATE COMP "cam1_clk" SITE "L20";
IOBUF PORT "cam1_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "cam1_clk" 200 MHZ;

LOCATE COMP "cam1_d[0]" SITE "L16";
LOCATE COMP "cam1_d[1]" SITE "N16";
IOBUF PORT "cam1_d[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "cam1_d[1]" IO_TYPE=LVDS DIFFRESISTOR=100;

LOCATE COMP "cam1_trig" SITE "N17";
IOBUF PORT "cam1_trig" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;

# SDRAM CHANNEL 0 COMMAND AND ADDRESS
LOCATE COMP "sdram0_clk" SITE "E7";
IOBUF PORT "sdram0_clk" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

LOCATE COMP "sdram0_cke" SITE "D7";
LOCATE COMP "sdram0_cs_n" SITE "C6";
LOCATE COMP "sdram0_ras_n" SITE "C7";
LOCATE COMP "sdram0_cas_n" SITE "E8";
LOCATE COMP "sdram0_we_n" SITE "D8";
LOCATE COMP "sdram0_ba[0]" SITE "C8";
LOCATE COMP "sdram0_ba[1]" SITE "B8";
IOBUF PORT "sdram0_cke" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram0_cs_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram0_ras_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram0_cas_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram0_we_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram0_ba[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram0_ba[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

LOCATE COMP "sdram0_a[0]" SITE "A7";
LOCATE COMP "sdram0_a[1]" SITE "A8";
LOCATE COMP "sdram0_a[2]" SITE "D9";
LOCATE COMP "sdram0_a[3]" SITE "E9";
LOCATE COMP "sdram0_a[4]" SITE "C9";
LOCATE COMP "sdram0_a[5]" SITE "D10";
LOCATE COMP "sdram0_a[6]" SITE "E10";
LOCATE COMP "sdram0_a[7]" SITE "B9";
LOCATE COMP "sdram0_a[8]" SITE "C10";
LOCATE COMP "sdram0_a[9]" SITE "A9";
LOCATE COMP "sdram0_a[10]" SITE "B10";
LOCATE COMP "sdram0_a[11]" SITE "B11";
IOBUF PORT "sdram0_a[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram0_a[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram0_a[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram0_a[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram0_a[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram0_a[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram0_a[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram0_a[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram0_a[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram0_a[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram0_a[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram0_a[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

LOCATE COMP "sdram0_dqm[0]" SITE "A6";
LOCATE COMP "sdram0_dqm[1]" SITE "B6";
LOCATE COMP "sdram0_dqm[2]" SITE "E6";
LOCATE COMP "sdram0_dqm[3]" SITE "D6";
IOBUF PORT "sdram0_dqm[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram0_dqm[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram0_dqm[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram0_dqm[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# SDRAM CHANNEL 0 DATA
LOCATE COMP "sdram0_dq[0]" SITE "A4";
LOCATE COMP "sdram0_dq[1]" SITE "A5";
LOCATE COMP "sdram0_dq[2]" SITE "B5";
LOCATE COMP "sdram0_dq[3]" SITE "C5";
LOCATE COMP "sdram0_dq[4]" SITE "C4";
LOCATE COMP "sdram0_dq[5]" SITE "B4";
LOCATE COMP "sdram0_dq[6]" SITE "A3";
LOCATE COMP "sdram0_dq[7]" SITE "B3";
LOCATE COMP "sdram0_dq[8]" SITE "E4";
LOCATE COMP "sdram0_dq[9]" SITE "D5";
LOCATE COMP "sdram0_dq[10]" SITE "C3";
LOCATE COMP "sdram0_dq[11]" SITE "D3";
LOCATE COMP "sdram0_dq[12]" SITE "F4";
LOCATE COMP "sdram0_dq[13]" SITE "E3";
LOCATE COMP "sdram0_dq[14]" SITE "E5";
LOCATE COMP "sdram0_dq[15]" SITE "F5";
LOCATE COMP "sdram0_dq[16]" SITE "A2";
LOCATE COMP "sdram0_dq[17]" SITE "B1";
LOCATE COMP "sdram0_dq[18]" SITE "B2";
LOCATE COMP "sdram0_dq[19]" SITE "C2";
LOCATE COMP "sdram0_dq[20]" SITE "C1";
LOCATE COMP "sdram0_dq[21]" SITE "D1";
LOCATE COMP "sdram0_dq[22]" SITE "D2";
LOCATE COMP "sdram0_dq[23]" SITE "E1";
LOCATE COMP "sdram0_dq[24]" SITE "H4";
LOCATE COMP "sdram0_dq[25]" SITE "G5";
LOCATE COMP "sdram0_dq[26]" SITE "H5";
LOCATE COMP "sdram0_dq[27]" SITE "H3";
LOCATE COMP "sdram0_dq[28]" SITE "G3";
LOCATE COMP "sdram0_dq[29]" SITE "F3";
LOCATE COMP "sdram0_dq[30]" SITE "F2";
LOCATE COMP "sdram0_dq[31]" SITE "E2";
IOBUF PORT "sdram0_dq[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram0_dq[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram0_dq[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram0_dq[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram0_dq[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram0_dq[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram0_dq[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram0_dq[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram0_dq[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram0_dq[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram0_dq[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram0_dq[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram0_dq[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram0_dq[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram0_dq[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram0_dq[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram0_dq[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram0_dq[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram0_dq[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram0_dq[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram0_dq[20]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram0_dq[21]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram0_dq[22]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram0_dq[23]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram0_dq[24]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram0_dq[25]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram0_dq[26]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram0_dq[27]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram0_dq[28]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram0_dq[29]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram0_dq[30]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram0_dq[31]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# SDRAM CHANNEL 1 COMMAND AND ADDRESS
LOCATE COMP "sdram1_clk" SITE "C17";
IOBUF PORT "sdram1_clk" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

LOCATE COMP "sdram1_cke" SITE "A17";
LOCATE COMP "sdram1_cs_n" SITE "B18";
LOCATE COMP "sdram1_ras_n" SITE "A18";
LOCATE COMP "sdram1_cas_n" SITE "B19";
LOCATE COMP "sdram1_we_n" SITE "A19";
LOCATE COMP "sdram1_ba[0]" SITE "D16";
LOCATE COMP "sdram1_ba[1]" SITE "B17";
IOBUF PORT "sdram1_cke" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram1_cs_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram1_ras_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram1_cas_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram1_we_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram1_ba[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram1_ba[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

LOCATE COMP "sdram1_a[0]" SITE "A14";
LOCATE COMP "sdram1_a[1]" SITE "C14";
LOCATE COMP "sdram1_a[2]" SITE "D14";
LOCATE COMP "sdram1_a[3]" SITE "E14";
LOCATE COMP "sdram1_a[4]" SITE "A15";
LOCATE COMP "sdram1_a[5]" SITE "B15";
LOCATE COMP "sdram1_a[6]" SITE "C15";
LOCATE COMP "sdram1_a[7]" SITE "D15";
LOCATE COMP "sdram1_a[8]" SITE "E15";
LOCATE COMP "sdram1_a[9]" SITE "A16";
LOCATE COMP "sdram1_a[10]" SITE "B16";
LOCATE COMP "sdram1_a[11]" SITE "C16";
IOBUF PORT "sdram1_a[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram1_a[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram1_a[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram1_a[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram1_a[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram1_a[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram1_a[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram1_a[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram1_a[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram1_a[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram1_a[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram1_a[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

LOCATE COMP "sdram1_dqm[0]" SITE "K16";
LOCATE COMP "sdram1_dqm[1]" SITE "K17";
LOCATE COMP "sdram1_dqm[2]" SITE "B20";
LOCATE COMP "sdram1_dqm[3]" SITE "C11";
IOBUF PORT "sdram1_dqm[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram1_dqm[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram1_dqm[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram1_dqm[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# SDRAM CHANNEL 1 DATA
LOCATE COMP "sdram1_dq[0]" SITE "C18";
LOCATE COMP "sdram1_dq[1]" SITE "D17";
LOCATE COMP "sdram1_dq[2]" SITE "E16";
LOCATE COMP "sdram1_dq[3]" SITE "F16";
LOCATE COMP "sdram1_dq[4]" SITE "D18";
LOCATE COMP "sdram1_dq[5]" SITE "E17";
LOCATE COMP "sdram1_dq[6]" SITE "E18";
LOCATE COMP "sdram1_dq[7]" SITE "F18";
LOCATE COMP "sdram1_dq[8]" SITE "F17";
LOCATE COMP "sdram1_dq[9]" SITE "G18";
LOCATE COMP "sdram1_dq[10]" SITE "G16";
LOCATE COMP "sdram1_dq[11]" SITE "H16";
LOCATE COMP "sdram1_dq[12]" SITE "H18";
LOCATE COMP "sdram1_dq[13]" SITE "H17";
LOCATE COMP "sdram1_dq[14]" SITE "J17";
LOCATE COMP "sdram1_dq[15]" SITE "J16";
LOCATE COMP "sdram1_dq[16]" SITE "C20";
LOCATE COMP "sdram1_dq[17]" SITE "D19";
LOCATE COMP "sdram1_dq[18]" SITE "D20";
LOCATE COMP "sdram1_dq[19]" SITE "E19";
LOCATE COMP "sdram1_dq[20]" SITE "E20";
LOCATE COMP "sdram1_dq[21]" SITE "F19";
LOCATE COMP "sdram1_dq[22]" SITE "F20";
LOCATE COMP "sdram1_dq[23]" SITE "G20";
LOCATE COMP "sdram1_dq[24]" SITE "G19";
LOCATE COMP "sdram1_dq[25]" SITE "H20";
LOCATE COMP "sdram1_dq[26]" SITE "J18";
LOCATE COMP "sdram1_dq[27]" SITE "K18";
LOCATE COMP "sdram1_dq[28]" SITE "J19";
LOCATE COMP "sdram1_dq[29]" SITE "K19";
LOCATE COMP "sdram1_dq[30]" SITE "J20";
LOCATE COMP "sdram1_dq[31]" SITE "K20";
IOBUF PORT "sdram1_dq[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram1_dq[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram1_dq[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram1_dq[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram1_dq[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram1_dq[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram1_dq[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram1_dq[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram1_dq[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram1_dq[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram1_dq[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram1_dq[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram1_dq[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram1_dq[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram1_dq[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram1_dq[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram1_dq[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram1_dq[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram1_dq[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram1_dq[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram1_dq[20]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram1_dq[21]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram1_dq[22]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram1_dq[23]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram1_dq[24]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram1_dq[25]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram1_dq[26]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram1_dq[27]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram1_dq[28]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram1_dq[29]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram1_dq[30]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram1_dq[31]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# RGMII RECEIVE
LOCATE COMP "eth_rxc" SITE "D11";
IOBUF PORT "eth_rxc" IO_TYPE=LVCMOS33 PULLMODE=NONE;
FREQUENCY PORT "eth_rxc" 125 MHZ;

LOCATE COMP "eth_rx_ctl" SITE "E11";
LOCATE COMP "eth_rxd[0]" SITE "B12";
LOCATE COMP "eth_rxd[1]" SITE "C12";
LOCATE COMP "eth_rxd[2]" SITE "D12";
LOCATE COMP "eth_rxd[3]" SITE "E12";
IOBUF PORT "eth_rx_ctl" IO_TYPE=LVCMOS33 PULLMODE=NONE;
IOBUF PORT "eth_rxd[0]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
IOBUF PORT "eth_rxd[1]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
IOBUF PORT "eth_rxd[2]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
IOBUF PORT "eth_rxd[3]" IO_TYPE=LVCMOS33 PULLMODE=NONE;

# RGMII TRANSMIT
LOCATE COMP "eth_txc" SITE "A12";
LOCATE COMP "eth_tx_ctl" SITE "A13";
LOCATE COMP "eth_txd[0]" SITE "B13";
LOCATE COMP "eth_txd[1]" SITE "C13";
LOCATE COMP "eth_txd[2]" SITE "D13";
LOCATE COMP "eth_txd[3]" SITE "E13";
IOBUF PORT "eth_txc" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "eth_tx_ctl" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "eth_txd[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "eth_txd[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "eth_txd[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "eth_txd[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# PHY MANAGEMENT
LOCATE COMP "eth_mdc" SITE "R1";
LOCATE COMP "eth_mdio" SITE "T1";
LOCATE COMP "eth_int_n" SITE "U1";
LOCATE COMP "eth_rst_n" SITE "V1";
IOBUF PORT "eth_mdc" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
IOBUF PORT "eth_mdio" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW PULLMODE=UP;
IOBUF PORT "eth_int_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "eth_rst_n" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;

# CONFIGURATION FLASH
# The flash clock leaves through USRMCLK on the dedicated CCLK ball, so it has no port here.
LOCATE COMP "flash_cs_n" SITE "R2";
LOCATE COMP "flash_d[0]" SITE "W2";
LOCATE COMP "flash_d[1]" SITE "V2";
LOCATE COMP "flash_d[2]" SITE "Y2";
LOCATE COMP "flash_d[3]" SITE "W1";
IOBUF PORT "flash_cs_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "flash_d[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "flash_d[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "flash_d[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "flash_d[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;

# RECONFIGURATION
# Only ever pulled low, the board ties this ball to the PROGRAMN net.
LOCATE COMP "reconfig_n" SITE "T3";
IOBUF PORT "reconfig_n" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW OPENDRAIN=ON PULLMODE=UP;

# PRESS AND STATUS
LOCATE COMP "press_trigger" SITE "R16";
IOBUF PORT "press_trigger" IO_TYPE=LVCMOS25 PULLMODE=DOWN HYSTERESIS=ON;

LOCATE COMP "status_led[0]" SITE "M4";
LOCATE COMP "status_led[1]" SITE "N5";
LOCATE COMP "status_led[2]" SITE "N19";
LOCATE COMP "status_led[3]" SITE "N20";
IOBUF PORT "status_led[0]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF PORT "status_led[1]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF PORT "status_led[2]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF PORT "status_led[3]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
