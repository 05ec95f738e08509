VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bloom_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 90072 100440 ) ;
COMPONENTS 4 ;
    - u_counter fakeram_256x64 + FIXED ( 1080 50000 ) FS ;
    - u_index fakeram_256x64 + FIXED ( 10000 60000 ) N ;
    - u_late DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 52000 ) N ;
    - u_edge INVx1_ASAP7_75t_R + PLACED ( 40000 5000 ) N ;
END COMPONENTS
PINS 2 ;
    - probe_valid + NET probe_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -100 ) ( 24 100 )
        + PLACED ( 20000 100340 ) N ;
    - hit_valid + NET hit_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -18 0 ) ( 18 100 )
        + PLACED ( 5000 0 ) N ;
END PINS
NETS 2 ;
    - probe_valid ( PIN probe_valid ) ( u_late D ) + USE SIGNAL ;
    - hit_valid ( PIN hit_valid ) ( u_edge Y ) + USE SIGNAL ;
END NETS
END DESIGN
