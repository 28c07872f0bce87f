VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN antenna_probe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 520000 20000 ) ;
COMPONENTS 3 ;
- exposed sky130_fd_sc_hd__buf_1 + PLACED ( 10120 10880 ) N ;
- guarded sky130_fd_sc_hd__buf_1 + PLACED ( 10120 5440 ) N ;
- guard sky130_fd_sc_hd__diode_2 + PLACED ( 12000 5440 ) N ;
END COMPONENTS
NETS 2 ;
- long_exposed ( exposed A )
  + ROUTED met1 ( 10395 12050 ) L1M1_PR
    NEW met1 ( 10395 12050 ) ( 510395 12050 ) ;
- long_guarded ( guarded A ) ( guard DIODE )
  + ROUTED met1 ( 10395 6610 ) L1M1_PR
    NEW met1 ( 12460 6610 ) L1M1_PR
    NEW met1 ( 10395 6610 ) ( 510395 6610 ) ;
END NETS
END DESIGN
