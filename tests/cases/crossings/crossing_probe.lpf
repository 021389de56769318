FREQUENCY PORT "clk_reg" 50 MHZ;
FREQUENCY PORT "clk_rxa" 150 MHZ;
FREQUENCY PORT "clk_core" 93.75 MHZ;

LOCATE COMP "clk_core" SITE "E17";
IOBUF PORT "clk_core" IO_TYPE=LVCMOS33;
LOCATE COMP "clk_reg" SITE "A18";
IOBUF PORT "clk_reg" IO_TYPE=LVCMOS33;
LOCATE COMP "clk_rxa" SITE "A19";
IOBUF PORT "clk_rxa" IO_TYPE=LVCMOS33;
LOCATE COMP "por_n" SITE "B19";
IOBUF PORT "por_n" IO_TYPE=LVCMOS33;
LOCATE COMP "seen[0]" SITE "D19";
IOBUF PORT "seen[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "seen[1]" SITE "E19";
IOBUF PORT "seen[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "seen[2]" SITE "F19";
IOBUF PORT "seen[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "seen[3]" SITE "A20";
IOBUF PORT "seen[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "err" SITE "C20";
IOBUF PORT "err" IO_TYPE=LVCMOS33;
