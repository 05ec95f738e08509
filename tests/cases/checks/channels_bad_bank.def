VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bloom_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 5400 ) ;
COMPONENTS 10 ;
    - u_gate0 ICGx8DC_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_gate1 ICGx8DC_ASAP7_75t_R + PLACED ( 1080 1350 ) N ;
    - u_gate2 ICGx8DC_ASAP7_75t_R + PLACED ( 1080 1620 ) N ;
    - u_gate3 ICGx8DC_ASAP7_75t_R + PLACED ( 1080 1890 ) N ;
    - u_gate4 ICGx8DC_ASAP7_75t_R + PLACED ( 1080 2160 ) N ;
    - u_gate5 ICGx8DC_ASAP7_75t_R + PLACED ( 1080 2430 ) N ;
    - u_gate6 ICGx8DC_ASAP7_75t_R + PLACED ( 1080 2700 ) N ;
    - u_gate7 ICGx8DC_ASAP7_75t_R + PLACED ( 1080 2970 ) N ;
    - u_gate8 ICGx8DC_ASAP7_75t_R + PLACED ( 1080 3240 ) N ;
    - u_gate9 ICGx8DC_ASAP7_75t_R + PLACED ( 1080 3510 ) N ;
END COMPONENTS
END DESIGN
