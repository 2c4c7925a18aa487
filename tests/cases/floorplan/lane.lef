VERSION 5.8 ;
BUSBITCHARS "[]" ;
MACRO pcc_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 70.88 BY 40.0 ;
  PIN probe_data[0]
    DIRECTION INPUT ;
    PORT
      LAYER M5 ;
        RECT 9.988 39.916 10.012 40.000 ;
    END
  END probe_data[0]
  PIN probe_data[1]
    DIRECTION INPUT ;
    PORT
      LAYER M5 ;
        RECT 24.988 39.916 25.012 40.000 ;
    END
  END probe_data[1]
  PIN probe_data[2]
    DIRECTION INPUT ;
    PORT
      LAYER M5 ;
        RECT 39.988 39.916 40.012 40.000 ;
    END
  END probe_data[2]
  PIN probe_data[3]
    DIRECTION INPUT ;
    PORT
      LAYER M5 ;
        RECT 54.988 39.916 55.012 40.000 ;
    END
  END probe_data[3]
  PIN scan_in[0]
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.988 0.070 2.012 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    PORT
      LAYER M4 ;
        RECT 0.000 19.988 0.070 20.012 ;
    END
  END scan_out[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT 0.000 2.988 0.070 3.012 ;
    END
  END scan_in[1]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    PORT
      LAYER M4 ;
        RECT 0.000 20.988 0.070 21.012 ;
    END
  END scan_out[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT 0.000 3.988 0.070 4.012 ;
    END
  END scan_in[2]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    PORT
      LAYER M4 ;
        RECT 0.000 21.988 0.070 22.012 ;
    END
  END scan_out[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.988 0.070 5.012 ;
    END
  END scan_in[3]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    PORT
      LAYER M4 ;
        RECT 0.000 22.988 0.070 23.012 ;
    END
  END scan_out[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT 0.000 5.988 0.070 6.012 ;
    END
  END scan_in[4]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    PORT
      LAYER M4 ;
        RECT 0.000 23.988 0.070 24.012 ;
    END
  END scan_out[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT 0.000 6.988 0.070 7.012 ;
    END
  END scan_in[5]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    PORT
      LAYER M4 ;
        RECT 0.000 24.988 0.070 25.012 ;
    END
  END scan_out[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT 0.000 7.988 0.070 8.012 ;
    END
  END scan_in[6]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    PORT
      LAYER M4 ;
        RECT 0.000 25.988 0.070 26.012 ;
    END
  END scan_out[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT 0.000 8.988 0.070 9.012 ;
    END
  END scan_in[7]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    PORT
      LAYER M4 ;
        RECT 0.000 26.988 0.070 27.012 ;
    END
  END scan_out[7]
  OBS
    LAYER M1 ;
      RECT 0 0 70.88 40.0 ;
  END
END pcc_lane
END LIBRARY
