VERSION 5.8 ;
MACRO pcc
  CLASS BLOCK ;
  SIZE 10 BY 4 ;
END pcc
