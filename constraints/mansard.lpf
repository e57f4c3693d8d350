# BOARD OSCILLATOR
LOCATE COMP "clk25" SITE "W25";
IOBUF PORT "clk25" IO_TYPE=LVCMOS25 PULLMODE=NONE;
FREQUENCY PORT "clk25" 25 MHZ;

# CORE AND REGISTER CLOCKS
FREQUENCY NET "core_clk" 90 MHZ;
FREQUENCY NET "reg_clk" 50 MHZ;

# RECEIVE LINK
LOCATE COMP "rx_clk" SITE "H3";
IOBUF PORT "rx_clk" IO_TYPE=LVDS DIFFRESISTOR=100 PULLMODE=NONE;
FREQUENCY PORT "rx_clk" 300 MHZ;
FREQUENCY NET "rx_sclk" 150 MHZ;

LOCATE COMP "rx_data[0]" SITE "K2";
LOCATE COMP "rx_data[1]" SITE "L2";
LOCATE COMP "rx_data[2]" SITE "N1";
LOCATE COMP "rx_data[3]" SITE "P4";
LOCATE COMP "rx_data[4]" SITE "R4";
LOCATE COMP "rx_data[5]" SITE "V4";
LOCATE COMP "rx_data[6]" SITE "W4";
LOCATE COMP "rx_data[7]" SITE "T3";
IOBUF PORT "rx_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100 PULLMODE=NONE;
IOBUF PORT "rx_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100 PULLMODE=NONE;
IOBUF PORT "rx_data[2]" IO_TYPE=LVDS DIFFRESISTOR=100 PULLMODE=NONE;
IOBUF PORT "rx_data[3]" IO_TYPE=LVDS DIFFRESISTOR=100 PULLMODE=NONE;
IOBUF PORT "rx_data[4]" IO_TYPE=LVDS DIFFRESISTOR=100 PULLMODE=NONE;
IOBUF PORT "rx_data[5]" IO_TYPE=LVDS DIFFRESISTOR=100 PULLMODE=NONE;
IOBUF PORT "rx_data[6]" IO_TYPE=LVDS DIFFRESISTOR=100 PULLMODE=NONE;
IOBUF PORT "rx_data[7]" IO_TYPE=LVDS DIFFRESISTOR=100 PULLMODE=NONE;

# TRANSMIT LINK
FREQUENCY NET "tx_eclk" 300 MHZ;
FREQUENCY NET "tx_sclk" 150 MHZ;

LOCATE COMP "tx_clk" SITE "T24";
IOBUF PORT "tx_clk" IO_TYPE=LVDS;

LOCATE COMP "tx_data[0]" SITE "V23";
LOCATE COMP "tx_data[1]" SITE "W23";
LOCATE COMP "tx_data[2]" SITE "P25";
LOCATE COMP "tx_data[3]" SITE "V26";
IOBUF PORT "tx_data[0]" IO_TYPE=LVDS;
IOBUF PORT "tx_data[1]" IO_TYPE=LVDS;
IOBUF PORT "tx_data[2]" IO_TYPE=LVDS;
IOBUF PORT "tx_data[3]" IO_TYPE=LVDS;

# HOST PORT
LOCATE COMP "spi_sck" SITE "B13";
LOCATE COMP "spi_cs_n" SITE "B14";
LOCATE COMP "spi_mosi" SITE "A14";
LOCATE COMP "spi_miso" SITE "A15";
LOCATE COMP "irq_n" SITE "D16";
LOCATE COMP "reset_n" SITE "E16";
IOBUF PORT "spi_sck" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
IOBUF PORT "spi_cs_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "spi_mosi" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
IOBUF PORT "spi_miso" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "irq_n" IO_TYPE=LVCMOS33 OPENDRAIN=ON PULLMODE=UP;
IOBUF PORT "reset_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
