# Pins of the hold-check image, on sites of the converter, link and reference pins
FREQUENCY PORT "ref_clk" 100.0 MHz;
FREQUENCY PORT "conv_dco" 300.0 MHz;

LOCATE COMP "ref_clk" SITE "C2";
IOBUF PORT "ref_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "conv_dco" SITE "N6";
IOBUF PORT "conv_dco" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "conv_lane" SITE "J6";
IOBUF PORT "conv_lane" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_clk" SITE "V23";
IOBUF PORT "link_clk" IO_TYPE=LVDS;
LOCATE COMP "status_led[0]" SITE "B17";
IOBUF PORT "status_led[0]" IO_TYPE=LVCMOS18;
LOCATE COMP "status_led[1]" SITE "C17";
IOBUF PORT "status_led[1]" IO_TYPE=LVCMOS18;
