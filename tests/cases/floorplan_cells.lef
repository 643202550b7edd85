VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

SITE core
  CLASS CORE ;
  SIZE 1.0 BY 1.0 ;
END core

MACRO test_flop
  CLASS CORE ;
  SIZE 1.0 BY 1.0 ;
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN D
    DIRECTION INPUT ;
  END D
  PIN SE
    DIRECTION INPUT ;
  END SE
  PIN SI
    DIRECTION INPUT ;
  END SI
  PIN QN
    DIRECTION OUTPUT ;
  END QN
END test_flop

MACRO test_plain_flop
  CLASS CORE ;
  SIZE 1.0 BY 1.0 ;
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN D
    DIRECTION INPUT ;
  END D
  PIN QN
    DIRECTION OUTPUT ;
  END QN
END test_plain_flop

MACRO test_buffer
  CLASS CORE ;
  SIZE 1.0 BY 1.0 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END test_buffer

MACRO test_bank
  CLASS BLOCK ;
  SIZE 4.0 BY 8.0 ;
END test_bank

MACRO test_store
  CLASS BLOCK ;
  SIZE 4.0 BY 8.0 ;
END test_store

MACRO qau_slice
  CLASS BLOCK ;
  SIZE 40.0 BY 10.0 ;
  PIN scan_in[0]
    DIRECTION INPUT ;
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
  END scan_out[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
  END scan_in[1]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
  END scan_out[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
  END scan_in[2]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
  END scan_out[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
  END scan_in[3]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
  END scan_out[3]
  PIN core_clk
    DIRECTION INPUT ;
  END core_clk
END qau_slice

END LIBRARY
