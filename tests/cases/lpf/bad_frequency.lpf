LOCATE COMP "clk25" SITE "P3";
IOBUF PORT "clk25" IO_TYPE=LVCMOS25;
FREQUENCY PORT "clk25" 25 MHZ;

LOCATE COMP "cam0_clk" SITE "G2";
IOBUF PORT "cam0_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "cam0_clk" 100 MHZ;
LOCATE COMP "cam0_d[0]" SITE "J4";
LOCATE COMP "cam0_d[1]" SITE "K2";
IOBUF PORT "cam0_d[0]" IO_TYPE=LVDS;
IOBUF PORT "cam0_d[1]" IO_TYPE=LVDS;

LOCATE COMP "eth_rxc" SITE "D11";
IOBUF PORT "eth_rxc" IO_TYPE=LVCMOS33;
FREQUENCY PORT "eth_rxc" 125 MHZ;

LOCATE COMP "sdram1_dqm[0]" SITE "K16";
LOCATE COMP "sdram1_dqm[1]" SITE "K17";
LOCATE COMP "sdram1_dqm[2]" SITE "B20";
LOCATE COMP "sdram1_dqm[3]" SITE "C11";
IOBUF PORT "sdram1_dqm[0]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "sdram1_dqm[1]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "sdram1_dqm[2]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "sdram1_dqm[3]" IO_TYPE=LVCMOS33 DRIVE=8;

LOCATE COMP "flash_cs_n" SITE "R2";
IOBUF PORT "flash_cs_n" IO_TYPE=LVCMOS33;
