VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 4000 ;
NETS 5 ;
    - clk_tag ( ff1 CLK ) ( buf1 Y ) + USE CLOCK
      + ROUTED M4 TAPERRULE CTS_NDR_0  ( 60 132396 ) ( 204 * )
      NEW M5 TAPERRULE CTS_NDR_0  ( 204 132300 ) ( * 132396 ) ;
    - clk_moved ( ff2 CLK ) ( buf2 Y ) + USE CLOCK
      + ROUTED M4 TAPERRULE CTS_NDR_1  ( 60 232396 ) ( 204 * ) ;
    - clk_extra ( ff3 CLK ) ( buf3 Y ) + USE CLOCK
      + ROUTED M4 TAPERRULE CTS_NDR_1  ( 60 332396 ) ( 204 * ) ;
    - clk_open ( ff4 CLK ) ( buf4 Y ) + USE CLOCK ;
    - data ( ff1 D ) ( and1 Y ) + USE SIGNAL
      + ROUTED M2 ( 10 10 ) ( 100 * ) ;
END NETS
END DESIGN
