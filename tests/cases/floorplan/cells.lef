VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

LAYER M1
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 0.018 ;
END M1

LAYER V1
  TYPE CUT ;
END V1

LAYER M2
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.018 ;
END M2

LAYER V2
  TYPE CUT ;
END V2

LAYER M3
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 0.018 ;
END M3

LAYER V3
  TYPE CUT ;
END V3

LAYER M4
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.024 ;
END M4

LAYER V4
  TYPE CUT ;
END V4

LAYER M5
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 0.024 ;
END M5

LAYER V5
  TYPE CUT ;
END V5

LAYER M6
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.032 ;
END M6

VIA VIA56 DEFAULT
  LAYER M5 ;
    RECT -0.012 -0.027 0.012 0.027 ;
  LAYER V5 ;
    RECT -0.012 -0.016 0.012 0.016 ;
  LAYER M6 ;
    RECT -0.023 -0.016 0.023 0.016 ;
END VIA56

SITE coresite
  CLASS CORE ;
  SIZE 0.1 BY 0.5 ;
END coresite

MACRO SDFHx1_TEST
  CLASS CORE ;
  SIZE 1.0 BY 0.5 ;
  SITE coresite ;
  PIN D
    DIRECTION INPUT ;
  END D
  PIN SE
    DIRECTION INPUT ;
  END SE
  PIN SI
    DIRECTION INPUT ;
  END SI
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN QN
    DIRECTION OUTPUT ;
  END QN
END SDFHx1_TEST

MACRO BUFx2_TEST
  CLASS CORE ;
  SIZE 0.3 BY 0.5 ;
  SITE coresite ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END BUFx2_TEST

MACRO TAPCELL_TEST
  CLASS CORE WELLTAP ;
  SIZE 0.1 BY 0.5 ;
  SITE coresite ;
END TAPCELL_TEST

END LIBRARY
