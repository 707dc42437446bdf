# Outlines of the partitions for the channel measurement's test inputs, written by hand
VERSION 5.8 ;
MACRO wau_bank
  CLASS BLOCK ;
  SIZE 71 BY 174 ;
END wau_bank
MACRO wau_query
  CLASS BLOCK ;
  SIZE 55 BY 146 ;
END wau_query
END LIBRARY
