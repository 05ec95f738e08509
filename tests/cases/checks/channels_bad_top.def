VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN classifier ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 620000 280000 ) ;
COMPONENTS 8 ;
    - u_bank0 bloom_bank + FIXED ( 10000 150000 ) N ;
    - u_bank1 bloom_bank + FIXED ( 124392 150000 ) N ;
    - u_bank2 bloom_bank + FIXED ( 400000 150000 ) N ;
    - u_bank3 bloom_bank + FIXED ( 505392 150000 ) N ;
    - u_bank4 bloom_bank + FIXED ( 505392 10000 ) FS ;
    - u_bank5 bloom_bank + FIXED ( 400000 10000 ) FS ;
    - u_bank6 bloom_bank + FIXED ( 124392 10000 ) FS ;
    - u_bank7 bloom_bank + FIXED ( 10000 10000 ) FS ;
END COMPONENTS
END DESIGN
