FREQUENCY PORT "link_clk_in" 300 MHZ;
FREQUENCY PORT "est_clk" 92.16 MHZ;
FREQUENCY PORT "ctl_clk" 61.44 MHZ;

LOCATE COMP "link_clk_in" SITE "R7";
IOBUF PORT "link_clk_in" IO_TYPE=LVDS;
LOCATE COMP "link_frame" SITE "P5";
IOBUF PORT "link_frame" IO_TYPE=LVDS;
LOCATE COMP "link_data[0]" SITE "R6";
LOCATE COMP "link_data[1]" SITE "R4";
LOCATE COMP "link_data[2]" SITE "U4";
LOCATE COMP "link_data[3]" SITE "P2";
LOCATE COMP "link_data[4]" SITE "N1";
LOCATE COMP "link_data[5]" SITE "R1";
LOCATE COMP "link_data[6]" SITE "T1";
LOCATE COMP "link_data[7]" SITE "Y7";
LOCATE COMP "link_data[8]" SITE "Y4";
LOCATE COMP "link_data[9]" SITE "AB5";
IOBUF PORT "link_data[0]" IO_TYPE=LVDS;
IOBUF PORT "link_data[1]" IO_TYPE=LVDS;
IOBUF PORT "link_data[2]" IO_TYPE=LVDS;
IOBUF PORT "link_data[3]" IO_TYPE=LVDS;
IOBUF PORT "link_data[4]" IO_TYPE=LVDS;
IOBUF PORT "link_data[5]" IO_TYPE=LVDS;
IOBUF PORT "link_data[6]" IO_TYPE=LVDS;
IOBUF PORT "link_data[7]" IO_TYPE=LVDS;
IOBUF PORT "link_data[8]" IO_TYPE=LVDS;
IOBUF PORT "link_data[9]" IO_TYPE=LVDS;

LOCATE COMP "est_clk" SITE "P28";
IOBUF PORT "est_clk" IO_TYPE=LVCMOS25;
LOCATE COMP "ctl_clk" SITE "R26";
IOBUF PORT "ctl_clk" IO_TYPE=LVCMOS25;
LOCATE COMP "board_reset_n" SITE "D29";
IOBUF PORT "board_reset_n" IO_TYPE=LVCMOS25;
LOCATE COMP "dfr_parity" SITE "E29";
IOBUF PORT "dfr_parity" IO_TYPE=LVCMOS25;
LOCATE COMP "stat_parity" SITE "F29";
IOBUF PORT "stat_parity" IO_TYPE=LVCMOS25;
LOCATE COMP "link_up" SITE "F28";
IOBUF PORT "link_up" IO_TYPE=LVCMOS25;
