VERSION 5.8 ;
MACRO level_case_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 5.4 BY 5.4 ;
END level_case_lane
END LIBRARY
