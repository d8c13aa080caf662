VERSION 5.7 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO npc_case__inner_4
  CLASS CORE ;
  FOREIGN npc_case__inner_4 ;
  ORIGIN 0.000 0.000 ;
  SIZE 1.840 BY 2.720 ;
  SYMMETRY X Y R90 ;
  SITE unithd ;
END npc_case__inner_4

MACRO npc_case__edge_4
  CLASS CORE ;
  FOREIGN npc_case__edge_4 ;
  ORIGIN 0.000 0.000 ;
  SIZE 1.840 BY 2.720 ;
  SYMMETRY X Y R90 ;
  SITE unithd ;
END npc_case__edge_4

MACRO npc_case__fill_1
  CLASS CORE SPACER ;
  FOREIGN npc_case__fill_1 ;
  ORIGIN 0.000 0.000 ;
  SIZE 0.460 BY 2.720 ;
  SYMMETRY X Y R90 ;
  SITE unithd ;
END npc_case__fill_1

END LIBRARY
