# A partition input whose diode stands 4.6 um aside and is joined through
# Metal3, so that the pin's Metal2 reaches the gate without it: diode joins
# must fail it
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN diode_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 2 ;
    - input_diode_1 sg13g2_antennanp + FIRM ( 14400 11340 ) N ;
    - gate_1 sg13g2_buf_1 + PLACED ( 10080 30240 ) N ;
END COMPONENTS
PINS 1 ;
    - in0 + NET in0 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -400 ) ( 100 400 )
        + FIXED ( 10560 400 ) N ;
END PINS
NETS 1 ;
    - in0 ( PIN in0 ) ( input_diode_1 A ) ( gate_1 A ) + USE SIGNAL
      + ROUTED Metal2 ( 10560 420 0 ) ( * 32280 )
      NEW Metal3 ( 10560 12000 ) ( 15120 * )
      NEW Metal2 ( 10560 12000 ) Via2_YX
      NEW Metal2 ( 15120 12000 ) Via2_YX
      NEW Metal1 ( 15120 12000 ) Via1_YY
      NEW Metal1 ( 10560 32280 ) Via1_XY ;
END NETS
END DESIGN
