# ==========================================================================
# view.lef -- outline of the partition in the faulty floorplan
# ==========================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO bis_view
  CLASS BLOCK ;
  SIZE 200.16 BY 100.00 ;
END bis_view

END LIBRARY
