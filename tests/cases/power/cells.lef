VERSION 5.8 ;
PROPERTYDEFINITIONS
  MACRO width INTEGER ;
END PROPERTYDEFINITIONS
MACRO BUFx2_ASAP7_75t_R
  CLASS CORE ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END BUFx2_ASAP7_75t_R
MACRO BUFx2_ASAP7_75t_L
  CLASS CORE ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END BUFx2_ASAP7_75t_L
MACRO ICGx2_ASAP7_75t_L
  CLASS CORE ;
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN ENA
    DIRECTION INPUT ;
  END ENA
  PIN GCLK
    DIRECTION OUTPUT ;
  END GCLK
END ICGx2_ASAP7_75t_L
MACRO DFFHQNx1_ASAP7_75t_R
  CLASS CORE ;
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN D
    DIRECTION INPUT ;
  END D
  PIN QN
    DIRECTION OUTPUT ;
  END QN
END DFFHQNx1_ASAP7_75t_R
MACRO NAND2xp5_ASAP7_75t_SL
  CLASS CORE ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN B
    DIRECTION INPUT ;
  END B
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END NAND2xp5_ASAP7_75t_SL
MACRO FILLER_ASAP7_75t_R
  CLASS CORE SPACER ;
END FILLER_ASAP7_75t_R
MACRO fakeram_256x128
  PROPERTY width 128 ;
  CLASS BLOCK ;
  PIN clk
    DIRECTION INPUT ;
  END clk
  PIN rd_out[0]
    DIRECTION OUTPUT ;
  END rd_out[0]
END fakeram_256x128
END LIBRARY
