# ==========================================================================
# top.def -- partitions 60 um apart
# ==========================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN odell_bis ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 200000 ) ;
COMPONENTS 4 ;
    - u_view0 bis_view + FIXED ( 10080 30240 ) N ;
    - u_view1 bis_view + FIXED ( 270240 30240 ) N ;
    - u_view2 bis_view + FIXED ( 530400 30240 ) N ;
    - u_view3 bis_view + FIXED ( 790560 30240 ) N ;
END COMPONENTS
END DESIGN
