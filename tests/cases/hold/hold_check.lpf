# Pins of the hold check design

# clock, bank 0
LOCATE COMP "clock" SITE "A12";
IOBUF PORT "clock" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clock" 125 MHz;

# data in and out, bank 0
LOCATE COMP "data" SITE "B4";
IOBUF PORT "data" IO_TYPE=LVCMOS33;
LOCATE COMP "early" SITE "A4";
IOBUF PORT "early" IO_TYPE=LVCMOS33;
LOCATE COMP "late" SITE "D5";
IOBUF PORT "late" IO_TYPE=LVCMOS33;

# delayed copy of the clock
FREQUENCY NET "delayed_clock[3]" 125 MHz;
