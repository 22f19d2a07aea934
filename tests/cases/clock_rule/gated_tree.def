# ----------------------------------------------------------------------------
# gated_tree.def : gated clock tree with every clock net ruled
# ----------------------------------------------------------------------------
# Hand-written. The trace must find exactly four clock nets (clk,
# clock_root, clock_gated, clock_inverted) and four sinks. The enable flop's
# output, the buffered enable and the spare flop's output carry no rule and
# must stay outside the trace, so the check passes.
#
# expect: 4 clock nets from clk to 4 sinks, 4 with a rule

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gated_tree ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;

NONDEFAULTRULES 1 ;
    - clock_spacing
      + LAYER M1 WIDTH 18 SPACING 36
      + LAYER M2 WIDTH 18 SPACING 36
      + LAYER M3 WIDTH 18 SPACING 36
      + LAYER M4 WIDTH 24 SPACING 48
      + LAYER M5 WIDTH 24 SPACING 48
      + LAYER M6 WIDTH 32 SPACING 64
      + LAYER M7 WIDTH 32 SPACING 64
      + LAYER M8 WIDTH 40 SPACING 80
      + LAYER M9 WIDTH 40 SPACING 80
      + LAYER Pad WIDTH 40 SPACING 4000
    ;
END NONDEFAULTRULES

COMPONENTS 9 ;
    - root_buffer BUFx4_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - clock_gate ICGx1_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
    - leaf_inverter INVx2_ASAP7_75t_R + PLACED ( 8000 1080 ) N ;
    - enable_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 2000 2160 ) N ;
    - enable_buffer BUFx2_ASAP7_75t_R + PLACED ( 4000 2160 ) N ;
    - data_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 8000 2160 ) N ;
    - inverted_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 11000 2160 ) N ;
    - spare_flop SDFHx1_ASAP7_75t_R + PLACED ( 14000 2160 ) N ;
    - spare_tie TIELOx1_ASAP7_75t_R + PLACED ( 14000 3240 ) N ;
END COMPONENTS

PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 1200 ) N ;
    - enable + NET enable + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 2400 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PLACED ( 20000 2400 ) N ;
END PINS

NETS 10 ;
    - clk ( PIN clk ) ( root_buffer A ) + USE CLOCK + NONDEFAULTRULE clock_spacing
      + ROUTED M4 ( 0 1200 ) ( 2000 * )
      NEW M2 TAPER ( 2000 1200 ) VIA23 ;
    - clock_root ( root_buffer Y ) ( clock_gate CLK )
      ( enable_flop CLK )
      ( spare_flop CLK )
      + USE CLOCK
      + NONDEFAULTRULE
        clock_spacing
      + ROUTED M3 ( 2300 1200 ) ( * 2300 )
      NEW M4 ( 2300 2300 ) ( 14300 * )
      NEW M4 ( 5300 2300 ) ( * 1200 ) ;
    - clock_gated ( clock_gate GCLK ) ( leaf_inverter A ) ( data_flop CLK ) + USE CLOCK
      + NONDEFAULTRULE clock_spacing
      + ROUTED M3 ( 5600 1200 ) ( 8300 * ) ;
    - clock_inverted ( leaf_inverter Y ) ( inverted_flop CLK ) + USE CLOCK + NONDEFAULTRULE clock_spacing
      + ROUTED M2 ( 8300 1200 ) ( 11300 * ) ;
    - enable ( PIN enable ) ( enable_flop D ) + USE SIGNAL ;
    - enable_q ( enable_flop QN ) ( enable_buffer A ) ( data_flop D ) + USE SIGNAL ;
    - enable_buffered ( enable_buffer Y ) ( clock_gate ENA ) ( inverted_flop D ) + USE SIGNAL ;
    - data_out ( PIN data_out ) ( data_flop QN ) + USE SIGNAL ;
    - spare_low ( spare_tie L ) ( spare_flop D ) ( spare_flop SE ) ( spare_flop SI ) ( clock_gate SE ) + USE SIGNAL ;
    - spare_q ( spare_flop QN ) + USE SIGNAL ;
END NETS

END DESIGN
