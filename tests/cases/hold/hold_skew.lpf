FREQUENCY PORT "clk" 100 MHZ;
LOCATE COMP "clk" SITE "B3";
LOCATE COMP "d[0]" SITE "A18";
LOCATE COMP "d[1]" SITE "C18";
LOCATE COMP "d[2]" SITE "D18";
LOCATE COMP "q[0]" SITE "C19";
LOCATE COMP "q[1]" SITE "D19";
LOCATE COMP "q[2]" SITE "E19";
IOBUF PORT "clk" IO_TYPE=LVCMOS33;
IOBUF PORT "d[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "d[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "d[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "q[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "q[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "q[2]" IO_TYPE=LVCMOS33;
