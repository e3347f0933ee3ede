VERSION 5.7 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

PROPERTYDEFINITIONS
  MACRO CatenaDesignType STRING ;
END PROPERTYDEFINITIONS

MACRO sg13g2_inv_1
  CLASS CORE ;
  SIZE 1.44 BY 3.78 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
  PIN VDD
    DIRECTION INOUT ;
  END VDD
  PIN VSS
    DIRECTION INOUT ;
  END VSS
END sg13g2_inv_1

MACRO sg13g2_buf_1
  CLASS CORE ;
  SIZE 1.92 BY 3.78 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN X
    DIRECTION OUTPUT ;
  END X
  PIN VDD
    DIRECTION INOUT ;
  END VDD
  PIN VSS
    DIRECTION INOUT ;
  END VSS
END sg13g2_buf_1

MACRO sg13g2_nand2_1
  CLASS CORE ;
  SIZE 1.92 BY 3.78 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN B
    DIRECTION INPUT ;
  END B
  PIN Y
    DIRECTION OUTPUT ;
  END Y
  PIN VDD
    DIRECTION INOUT ;
  END VDD
  PIN VSS
    DIRECTION INOUT ;
  END VSS
END sg13g2_nand2_1

MACRO sg13g2_dfrbpq_1
  CLASS CORE ;
  SIZE 12.96 BY 3.78 ;
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN D
    DIRECTION INPUT ;
  END D
  PIN RESET_B
    DIRECTION INPUT ;
  END RESET_B
  PIN Q
    DIRECTION OUTPUT ;
  END Q
  PIN VDD
    DIRECTION INOUT ;
  END VDD
  PIN VSS
    DIRECTION INOUT ;
  END VSS
END sg13g2_dfrbpq_1

MACRO sg13g2_sdfrbpq_1
  CLASS CORE ;
  SIZE 16.8 BY 3.78 ;
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN D
    DIRECTION INPUT ;
  END D
  PIN RESET_B
    DIRECTION INPUT ;
  END RESET_B
  PIN SCD
    DIRECTION INPUT ;
  END SCD
  PIN SCE
    DIRECTION INPUT ;
  END SCE
  PIN Q
    DIRECTION OUTPUT ;
  END Q
  PIN VDD
    DIRECTION INOUT ;
  END VDD
  PIN VSS
    DIRECTION INOUT ;
  END VSS
END sg13g2_sdfrbpq_1

MACRO sg13g2_tiehi
  CLASS CORE ;
  SIZE 1.92 BY 3.78 ;
  PIN L_HI
    DIRECTION OUTPUT ;
  END L_HI
  PIN VDD
    DIRECTION INOUT ;
  END VDD
  PIN VSS
    DIRECTION INOUT ;
  END VSS
END sg13g2_tiehi

MACRO sg13g2_tielo
  CLASS CORE ;
  SIZE 1.92 BY 3.78 ;
  PIN L_LO
    DIRECTION OUTPUT ;
  END L_LO
  PIN VDD
    DIRECTION INOUT ;
  END VDD
  PIN VSS
    DIRECTION INOUT ;
  END VSS
END sg13g2_tielo

MACRO sg13g2_slgcp_1
  CLASS CORE ;
  SIZE 8.16 BY 3.78 ;
  PIN GATE
    DIRECTION INPUT ;
  END GATE
  PIN SCE
    DIRECTION INPUT ;
  END SCE
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN GCLK
    DIRECTION OUTPUT ;
  END GCLK
  PIN VDD
    DIRECTION INOUT ;
  END VDD
  PIN VSS
    DIRECTION INOUT ;
  END VSS
END sg13g2_slgcp_1

MACRO sg13g2_dlygate4sd3_1
  CLASS CORE ;
  SIZE 4.32 BY 3.78 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN X
    DIRECTION OUTPUT ;
  END X
  PIN VDD
    DIRECTION INOUT ;
  END VDD
  PIN VSS
    DIRECTION INOUT ;
  END VSS
END sg13g2_dlygate4sd3_1

MACRO sg13g2_antennanp
  CLASS CORE ANTENNACELL ;
  SIZE 1.44 BY 3.78 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN VDD
    DIRECTION INOUT ;
  END VDD
  PIN VSS
    DIRECTION INOUT ;
  END VSS
END sg13g2_antennanp

MACRO sg13g2_fill_1
  CLASS CORE SPACER ;
  SIZE 0.48 BY 3.78 ;
  PIN VDD
    DIRECTION INOUT ;
  END VDD
  PIN VSS
    DIRECTION INOUT ;
  END VSS
END sg13g2_fill_1

MACRO RM_IHPSG13_1P_4x2_stub
  CLASS BLOCK ;
  SIZE 40 BY 30 ;
  PIN A_ADDR[1]
    DIRECTION INPUT ;
  END A_ADDR[1]
  PIN A_ADDR[0]
    DIRECTION INPUT ;
  END A_ADDR[0]
  PIN A_DIN[1]
    DIRECTION INPUT ;
  END A_DIN[1]
  PIN A_DIN[0]
    DIRECTION INPUT ;
  END A_DIN[0]
  PIN A_BIST_EN
    DIRECTION INPUT ;
  END A_BIST_EN
  PIN A_CLK
    DIRECTION INPUT ;
  END A_CLK
  PIN A_DOUT[1]
    DIRECTION OUTPUT ;
  END A_DOUT[1]
  PIN A_DOUT[0]
    DIRECTION OUTPUT ;
  END A_DOUT[0]
  PIN VDD!
    DIRECTION INOUT ;
  END VDD!
  PIN VSS!
    DIRECTION INOUT ;
  END VSS!
END RM_IHPSG13_1P_4x2_stub

END LIBRARY
