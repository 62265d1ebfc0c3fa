VERSION 5.8 ;
MACRO lsq_bank
  FOREIGN lsq_bank 0 0 ;
  CLASS BLOCK ;
  SIZE 130.896 BY 112.32 ;
END lsq_bank
END LIBRARY
