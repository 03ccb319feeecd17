# Small image for the flash image test, on the oscillator pin and one bank 0 pin

LOCATE COMP "oscillator" SITE "A12";
IOBUF PORT "oscillator" IO_TYPE=LVCMOS33;
FREQUENCY PORT "oscillator" 125 MHz;

LOCATE COMP "accept_led" SITE "D9";
IOBUF PORT "accept_led" IO_TYPE=LVCMOS33;
