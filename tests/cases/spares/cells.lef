VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

SITE asap7sc7p5t
  CLASS CORE ;
  SIZE 0.054 BY 0.270 ;
END asap7sc7p5t

MACRO INVx2_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.216 BY 0.270 ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END Y
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
  END VSS
END INVx2_ASAP7_75t_L

MACRO INVx2_ASAP7_75t_SL
  CLASS CORE ;
  SIZE 0.216 BY 0.270 ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END Y
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
  END VSS
END INVx2_ASAP7_75t_SL

MACRO BUFx2_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.270 BY 0.270 ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END Y
END BUFx2_ASAP7_75t_L

MACRO NAND2x1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.324 BY 0.270 ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A
  PIN B
    DIRECTION INPUT ;
    USE SIGNAL ;
  END B
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END Y
END NAND2x1_ASAP7_75t_L

MACRO NOR2x1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.324 BY 0.270 ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A
  PIN B
    DIRECTION INPUT ;
    USE SIGNAL ;
  END B
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END Y
END NOR2x1_ASAP7_75t_L

MACRO AOI22x1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.540 BY 0.270 ;
  PIN A1
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A1
  PIN A2
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A2
  PIN B1
    DIRECTION INPUT ;
    USE SIGNAL ;
  END B1
  PIN B2
    DIRECTION INPUT ;
    USE SIGNAL ;
  END B2
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END Y
END AOI22x1_ASAP7_75t_L

MACRO OAI22x1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.540 BY 0.270 ;
  PIN A1
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A1
  PIN A2
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A2
  PIN B1
    DIRECTION INPUT ;
    USE SIGNAL ;
  END B1
  PIN B2
    DIRECTION INPUT ;
    USE SIGNAL ;
  END B2
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END Y
END OAI22x1_ASAP7_75t_L

MACRO AO22x1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.486 BY 0.270 ;
  PIN A1
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A1
  PIN A2
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A2
  PIN B1
    DIRECTION INPUT ;
    USE SIGNAL ;
  END B1
  PIN B2
    DIRECTION INPUT ;
    USE SIGNAL ;
  END B2
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END Y
END AO22x1_ASAP7_75t_L

MACRO XOR2x1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.648 BY 0.270 ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A
  PIN B
    DIRECTION INPUT ;
    USE SIGNAL ;
  END B
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END Y
END XOR2x1_ASAP7_75t_L

MACRO DFFHQNx1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 1.080 BY 0.270 ;
  PIN CLK
    DIRECTION INPUT ;
    USE CLOCK ;
  END CLK
  PIN D
    DIRECTION INPUT ;
    USE SIGNAL ;
  END D
  PIN QN
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END QN
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
  END VSS
END DFFHQNx1_ASAP7_75t_L

MACRO TIELOx1_ASAP7_75t_L
  CLASS CORE TIELOW ;
  SIZE 0.162 BY 0.270 ;
  PIN L
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END L
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
  END VSS
END TIELOx1_ASAP7_75t_L

END LIBRARY
