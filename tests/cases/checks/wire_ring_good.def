# Hand-written test case for scripts/wire_rings.py: the nets of
# wire_ring_bad.def with each ring left open (one via fewer or a shorter wire),
# one flop pin reached once, and overlapping, repeated and crossing wire that
# closes no ring.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wire_ring_good ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;

VIAS 1 ;
    - via23_rule + VIARULE M3_M2 + CUTSIZE 18 18 + LAYERS M2 V2 M3 + CUTSPACING 18 18 + ENCLOSURE 5 0 0 5 + ROWCOL 1 1 ;
END VIAS

COMPONENTS 2 ;
    - u_flop SDFHx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 1080 2160 ) N ;
END COMPONENTS

PINS 4 ;
    - in_a + NET ring_wire + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -40 ) ( 9 40 )
        + PLACED ( 3000 2000 ) N ;
    - in_b + NET ring_overlap + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -40 ) ( 9 40 )
        + PLACED ( 6000 2000 ) N ;
    - in_c + NET ring_pin + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M2 ( -40 -9 ) ( 40 9 )
        + PLACED ( 2700 1449 ) N ;
    - in_d + NET clean_tree + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M2 ( -40 -9 ) ( 40 9 )
        + PLACED ( 5000 5000 ) N ;
END PINS

NETS 5 ;
    - ring_wire ( PIN in_a ) + USE SIGNAL
      + ROUTED M3 ( 3000 2000 ) ( * 3000 )
      NEW M3 ( 3000 3000 ) ( * 4000 )
      NEW M3 ( 4000 3000 ) ( * 4000 )
      NEW M2 ( 3000 3000 ) ( 4000 * )
      NEW M2 ( 3000 4000 ) ( 4000 * )
      NEW M2 ( 3000 3000 ) VIA23
      NEW M2 ( 4000 3000 ) VIA23
      NEW M2 ( 4000 3000 ) VIA23
      NEW M2 ( 3000 4000 ) VIA23 ;
    - ring_overlap ( PIN in_b ) + USE SIGNAL
      + ROUTED M3 ( 6000 2000 ) ( * 3000 ) VIA23
      NEW M2 ( 6000 3000 ) ( 6600 * )
      NEW M2 ( 6400 3000 ) ( 7000 * )
      NEW M2 ( 6200 3000 ) via23_rule ( * 3400 ) VIA23 ( 6800 * ) VIA23 ( * 3000 ) ;
    - ring_pin ( PIN in_c ) ( u_flop SE ) + USE SIGNAL
      + ROUTED M1 ( 1305 1125 ) VIA12 ( 1500 * ) VIA23 ( * 1449 ) VIA23 ( 2700 * )
      NEW M2 ( 2100 1449 ) VIA23 ( * 1300 ) ;
    - clean_tree ( PIN in_d ) + USE SIGNAL
      + ROUTED M2 ( 5000 5000 ) ( 6000 * )
      NEW M2 ( 5500 5000 ) ( * 5400 )
      NEW M2 ( 5800 4800 ) ( * 5200 ) ;
    - ring_bridge ( u_flop2 SE ) + USE SIGNAL
      + ROUTED M1 ( 1305 2230 ) ( 1800 * ) ;
END NETS

END DESIGN
