VERSION 5.8 ;
MACRO tabouret_bcr
  CLASS BLOCK ;
  SIZE 100 BY 50 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER Metal3 ;
        RECT 0.000 10.000 1.000 10.300 ;
    END
  END clk_core
  PIN trig_flag[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.000 20.960 1.000 21.260 ;
    END
  END trig_flag[0]
END tabouret_bcr
END LIBRARY
