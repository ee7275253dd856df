LOCATE COMP "cam0_clk" SITE "G2";
IOBUF PORT "cam0_clk" IO_TYPE=LVDS;
LOCATE COMP "cam0_d[0]" SITE "K2";
IOBUF PORT "cam0_d[0]" IO_TYPE=LVDS;
LOCATE COMP "cam0_d[1]" SITE "K4";
IOBUF PORT "cam0_d[1]" IO_TYPE=LVDS;
LOCATE COMP "clk25" SITE "J4";
IOBUF PORT "clk25" IO_TYPE=LVCMOS25;
LOCATE COMP "reset_n" SITE "L4";
IOBUF PORT "reset_n" IO_TYPE=LVCMOS25;
LOCATE COMP "status" SITE "L5";
IOBUF PORT "status" IO_TYPE=LVCMOS25;
FREQUENCY PORT "cam0_clk" 200 MHZ;
FREQUENCY PORT "clk25" 50 MHZ;
