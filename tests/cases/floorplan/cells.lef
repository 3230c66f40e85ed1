VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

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
