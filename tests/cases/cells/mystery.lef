VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO MYSTERYx1_ASAP7_75t_R
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 0.162 BY 0.27 ;
  SYMMETRY X Y ;
  SITE asap7sc7p5t ;
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END Y
END MYSTERYx1_ASAP7_75t_R

END LIBRARY
