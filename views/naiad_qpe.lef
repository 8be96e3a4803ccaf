# naiad_qpe abstract, written by make handoff (flow/scripts/handoff_abstract.tcl and scripts/handoff_lef.py) from the routed top
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO naiad_qpe
  FOREIGN naiad_qpe 0 0 ;
  CLASS BLOCK ;
  SIZE 338.58 BY 169.29 ;
  PIN apb_paddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.384 169.206 144.408 169.29 ;
    END
  END apb_paddr[0]
  PIN apb_paddr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.424 169.206 143.448 169.29 ;
    END
  END apb_paddr[10]
  PIN apb_paddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  143.36 169.221 143.392 169.29 ;
    END
  END apb_paddr[11]
  PIN apb_paddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  144.384 169.221 144.416 169.29 ;
    END
  END apb_paddr[1]
  PIN apb_paddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  145.632 169.206 145.656 169.29 ;
    END
  END apb_paddr[2]
  PIN apb_paddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  145.536 169.206 145.56 169.29 ;
    END
  END apb_paddr[3]
  PIN apb_paddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.864 169.206 144.888 169.29 ;
    END
  END apb_paddr[4]
  PIN apb_paddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  144.768 169.221 144.8 169.29 ;
    END
  END apb_paddr[5]
  PIN apb_paddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144 169.206 144.024 169.29 ;
    END
  END apb_paddr[6]
  PIN apb_paddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.904 169.206 143.928 169.29 ;
    END
  END apb_paddr[7]
  PIN apb_paddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.52 169.206 143.544 169.29 ;
    END
  END apb_paddr[8]
  PIN apb_paddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  143.488 169.221 143.52 169.29 ;
    END
  END apb_paddr[9]
  PIN apb_penable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  145.056 169.206 145.08 169.29 ;
    END
  END apb_penable
  PIN apb_prdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  144.896 169.221 144.928 169.29 ;
    END
  END apb_prdata[0]
  PIN apb_prdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  141.184 169.221 141.216 169.29 ;
    END
  END apb_prdata[10]
  PIN apb_prdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.12 169.206 141.144 169.29 ;
    END
  END apb_prdata[11]
  PIN apb_prdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.504 169.206 141.528 169.29 ;
    END
  END apb_prdata[12]
  PIN apb_prdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  141.696 169.221 141.728 169.29 ;
    END
  END apb_prdata[13]
  PIN apb_prdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.792 169.206 141.816 169.29 ;
    END
  END apb_prdata[14]
  PIN apb_prdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.464 169.206 142.488 169.29 ;
    END
  END apb_prdata[15]
  PIN apb_prdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  137.088 169.221 137.12 169.29 ;
    END
  END apb_prdata[16]
  PIN apb_prdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.472 169.206 137.496 169.29 ;
    END
  END apb_prdata[17]
  PIN apb_prdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  136.512 169.206 136.536 169.29 ;
    END
  END apb_prdata[18]
  PIN apb_prdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  134.784 169.206 134.808 169.29 ;
    END
  END apb_prdata[19]
  PIN apb_prdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  145.28 169.221 145.312 169.29 ;
    END
  END apb_prdata[1]
  PIN apb_prdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  132.992 169.221 133.024 169.29 ;
    END
  END apb_prdata[20]
  PIN apb_prdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132.384 169.206 132.408 169.29 ;
    END
  END apb_prdata[21]
  PIN apb_prdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.808 169.206 131.832 169.29 ;
    END
  END apb_prdata[22]
  PIN apb_prdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  133.344 169.206 133.368 169.29 ;
    END
  END apb_prdata[23]
  PIN apb_prdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.848 169.206 130.872 169.29 ;
    END
  END apb_prdata[24]
  PIN apb_prdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  132.096 169.221 132.128 169.29 ;
    END
  END apb_prdata[25]
  PIN apb_prdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  131.584 169.221 131.616 169.29 ;
    END
  END apb_prdata[26]
  PIN apb_prdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.616 169.206 131.64 169.29 ;
    END
  END apb_prdata[27]
  PIN apb_prdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.136 169.206 131.16 169.29 ;
    END
  END apb_prdata[28]
  PIN apb_prdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  131.712 169.221 131.744 169.29 ;
    END
  END apb_prdata[29]
  PIN apb_prdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  145.152 169.206 145.176 169.29 ;
    END
  END apb_prdata[2]
  PIN apb_prdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.944 169.206 130.968 169.29 ;
    END
  END apb_prdata[30]
  PIN apb_prdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  133.632 169.221 133.664 169.29 ;
    END
  END apb_prdata[31]
  PIN apb_prdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.96 169.206 144.984 169.29 ;
    END
  END apb_prdata[3]
  PIN apb_prdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  145.024 169.221 145.056 169.29 ;
    END
  END apb_prdata[4]
  PIN apb_prdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  144.512 169.221 144.544 169.29 ;
    END
  END apb_prdata[5]
  PIN apb_prdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  145.536 169.221 145.568 169.29 ;
    END
  END apb_prdata[6]
  PIN apb_prdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  145.664 169.221 145.696 169.29 ;
    END
  END apb_prdata[7]
  PIN apb_prdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  138.496 169.221 138.528 169.29 ;
    END
  END apb_prdata[8]
  PIN apb_prdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.408 169.206 141.432 169.29 ;
    END
  END apb_prdata[9]
  PIN apb_pready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.176 169.206 142.2 169.29 ;
    END
  END apb_pready
  PIN apb_psel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  145.152 169.221 145.184 169.29 ;
    END
  END apb_psel
  PIN apb_pslverr
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  145.344 169.206 145.368 169.29 ;
    END
  END apb_pslverr
  PIN apb_pstrb[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  145.408 169.221 145.44 169.29 ;
    END
  END apb_pstrb[0]
  PIN apb_pstrb[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  143.872 169.221 143.904 169.29 ;
    END
  END apb_pstrb[1]
  PIN apb_pstrb[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.616 169.206 143.64 169.29 ;
    END
  END apb_pstrb[2]
  PIN apb_pstrb[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  143.616 169.221 143.648 169.29 ;
    END
  END apb_pstrb[3]
  PIN apb_pwdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  146.88 169.206 146.904 169.29 ;
    END
  END apb_pwdata[0]
  PIN apb_pwdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.848 169.206 142.872 169.29 ;
    END
  END apb_pwdata[10]
  PIN apb_pwdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  142.848 169.221 142.88 169.29 ;
    END
  END apb_pwdata[11]
  PIN apb_pwdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.04 169.206 143.064 169.29 ;
    END
  END apb_pwdata[12]
  PIN apb_pwdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.136 169.206 143.16 169.29 ;
    END
  END apb_pwdata[13]
  PIN apb_pwdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.328 169.206 143.352 169.29 ;
    END
  END apb_pwdata[14]
  PIN apb_pwdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.48 169.206 144.504 169.29 ;
    END
  END apb_pwdata[15]
  PIN apb_pwdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  137.472 169.221 137.504 169.29 ;
    END
  END apb_pwdata[16]
  PIN apb_pwdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.568 169.206 137.592 169.29 ;
    END
  END apb_pwdata[17]
  PIN apb_pwdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  137.216 169.221 137.248 169.29 ;
    END
  END apb_pwdata[18]
  PIN apb_pwdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  135.936 169.206 135.96 169.29 ;
    END
  END apb_pwdata[19]
  PIN apb_pwdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  147.36 169.206 147.384 169.29 ;
    END
  END apb_pwdata[1]
  PIN apb_pwdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  135.264 169.206 135.288 169.29 ;
    END
  END apb_pwdata[20]
  PIN apb_pwdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  135.072 169.206 135.096 169.29 ;
    END
  END apb_pwdata[21]
  PIN apb_pwdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  135.168 169.206 135.192 169.29 ;
    END
  END apb_pwdata[22]
  PIN apb_pwdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  135.296 169.221 135.328 169.29 ;
    END
  END apb_pwdata[23]
  PIN apb_pwdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  134.656 169.221 134.688 169.29 ;
    END
  END apb_pwdata[24]
  PIN apb_pwdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  134.688 169.206 134.712 169.29 ;
    END
  END apb_pwdata[25]
  PIN apb_pwdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  135.808 169.221 135.84 169.29 ;
    END
  END apb_pwdata[26]
  PIN apb_pwdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  134.496 169.206 134.52 169.29 ;
    END
  END apb_pwdata[27]
  PIN apb_pwdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  134.592 169.206 134.616 169.29 ;
    END
  END apb_pwdata[28]
  PIN apb_pwdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  134.528 169.221 134.56 169.29 ;
    END
  END apb_pwdata[29]
  PIN apb_pwdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  147.456 169.221 147.488 169.29 ;
    END
  END apb_pwdata[2]
  PIN apb_pwdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  136.448 169.221 136.48 169.29 ;
    END
  END apb_pwdata[30]
  PIN apb_pwdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  136.96 169.221 136.992 169.29 ;
    END
  END apb_pwdata[31]
  PIN apb_pwdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  147.264 169.206 147.288 169.29 ;
    END
  END apb_pwdata[3]
  PIN apb_pwdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  147.168 169.206 147.192 169.29 ;
    END
  END apb_pwdata[4]
  PIN apb_pwdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  147.2 169.221 147.232 169.29 ;
    END
  END apb_pwdata[5]
  PIN apb_pwdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  147.456 169.206 147.48 169.29 ;
    END
  END apb_pwdata[6]
  PIN apb_pwdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  147.328 169.221 147.36 169.29 ;
    END
  END apb_pwdata[7]
  PIN apb_pwdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.752 169.206 142.776 169.29 ;
    END
  END apb_pwdata[8]
  PIN apb_pwdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.944 169.206 142.968 169.29 ;
    END
  END apb_pwdata[9]
  PIN apb_pwrite
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  145.248 169.206 145.272 169.29 ;
    END
  END apb_pwrite
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  156.288 169.206 156.312 169.29 ;
    END
  END clk_core
  PIN m_axis_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  338.496 31.68 338.58 31.704 ;
    END
  END m_axis_tdata[0]
  PIN m_axis_tdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  338.511 37.504 338.58 37.536 ;
    END
  END m_axis_tdata[10]
  PIN m_axis_tdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  338.511 35.072 338.58 35.104 ;
    END
  END m_axis_tdata[11]
  PIN m_axis_tdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  338.496 14.688 338.58 14.712 ;
    END
  END m_axis_tdata[12]
  PIN m_axis_tdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  338.496 13.056 338.58 13.08 ;
    END
  END m_axis_tdata[13]
  PIN m_axis_tdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  338.496 18.336 338.58 18.36 ;
    END
  END m_axis_tdata[14]
  PIN m_axis_tdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  338.511 17.28 338.58 17.312 ;
    END
  END m_axis_tdata[15]
  PIN m_axis_tdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  338.511 36.096 338.58 36.128 ;
    END
  END m_axis_tdata[16]
  PIN m_axis_tdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  338.496 25.824 338.58 25.848 ;
    END
  END m_axis_tdata[17]
  PIN m_axis_tdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  338.511 22.272 338.58 22.304 ;
    END
  END m_axis_tdata[18]
  PIN m_axis_tdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  338.496 40.128 338.58 40.152 ;
    END
  END m_axis_tdata[19]
  PIN m_axis_tdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  338.511 19.968 338.58 20 ;
    END
  END m_axis_tdata[1]
  PIN m_axis_tdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  338.496 16.608 338.58 16.632 ;
    END
  END m_axis_tdata[20]
  PIN m_axis_tdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  338.496 41.184 338.58 41.208 ;
    END
  END m_axis_tdata[21]
  PIN m_axis_tdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  338.496 40.896 338.58 40.92 ;
    END
  END m_axis_tdata[22]
  PIN m_axis_tdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  338.496 24 338.58 24.024 ;
    END
  END m_axis_tdata[23]
  PIN m_axis_tdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  338.511 41.088 338.58 41.12 ;
    END
  END m_axis_tdata[24]
  PIN m_axis_tdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  338.511 36.48 338.58 36.512 ;
    END
  END m_axis_tdata[25]
  PIN m_axis_tdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  338.511 13.056 338.58 13.088 ;
    END
  END m_axis_tdata[26]
  PIN m_axis_tdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  338.496 20.736 338.58 20.76 ;
    END
  END m_axis_tdata[27]
  PIN m_axis_tdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  338.496 41.088 338.58 41.112 ;
    END
  END m_axis_tdata[28]
  PIN m_axis_tdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  338.496 13.44 338.58 13.464 ;
    END
  END m_axis_tdata[29]
  PIN m_axis_tdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  338.511 28.8 338.58 28.832 ;
    END
  END m_axis_tdata[2]
  PIN m_axis_tdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  338.496 38.208 338.58 38.232 ;
    END
  END m_axis_tdata[30]
  PIN m_axis_tdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  338.496 33.216 338.58 33.24 ;
    END
  END m_axis_tdata[31]
  PIN m_axis_tdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  338.511 29.056 338.58 29.088 ;
    END
  END m_axis_tdata[3]
  PIN m_axis_tdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  338.496 35.424 338.58 35.448 ;
    END
  END m_axis_tdata[4]
  PIN m_axis_tdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  338.496 12.96 338.58 12.984 ;
    END
  END m_axis_tdata[5]
  PIN m_axis_tdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  338.511 39.552 338.58 39.584 ;
    END
  END m_axis_tdata[6]
  PIN m_axis_tdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  338.511 26.112 338.58 26.144 ;
    END
  END m_axis_tdata[7]
  PIN m_axis_tdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  338.511 38.784 338.58 38.816 ;
    END
  END m_axis_tdata[8]
  PIN m_axis_tdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  338.496 36.672 338.58 36.696 ;
    END
  END m_axis_tdata[9]
  PIN m_axis_tkeep[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  338.511 34.176 338.58 34.208 ;
    END
  END m_axis_tkeep[0]
  PIN m_axis_tkeep[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  338.511 15.104 338.58 15.136 ;
    END
  END m_axis_tkeep[1]
  PIN m_axis_tkeep[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  338.511 15.36 338.58 15.392 ;
    END
  END m_axis_tkeep[2]
  PIN m_axis_tkeep[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  338.511 34.688 338.58 34.72 ;
    END
  END m_axis_tkeep[3]
  PIN m_axis_tlast
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  338.511 11.392 338.58 11.424 ;
    END
  END m_axis_tlast
  PIN m_axis_tready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  338.496 20.256 338.58 20.28 ;
    END
  END m_axis_tready
  PIN m_axis_tuser[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  338.511 12.544 338.58 12.576 ;
    END
  END m_axis_tuser[0]
  PIN m_axis_tuser[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  338.496 25.248 338.58 25.272 ;
    END
  END m_axis_tuser[10]
  PIN m_axis_tuser[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  338.511 27.008 338.58 27.04 ;
    END
  END m_axis_tuser[11]
  PIN m_axis_tuser[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  338.511 23.424 338.58 23.456 ;
    END
  END m_axis_tuser[12]
  PIN m_axis_tuser[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  338.511 30.848 338.58 30.88 ;
    END
  END m_axis_tuser[13]
  PIN m_axis_tuser[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  338.511 30.336 338.58 30.368 ;
    END
  END m_axis_tuser[14]
  PIN m_axis_tuser[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  338.496 24.384 338.58 24.408 ;
    END
  END m_axis_tuser[15]
  PIN m_axis_tuser[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  338.496 11.616 338.58 11.64 ;
    END
  END m_axis_tuser[1]
  PIN m_axis_tuser[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  338.496 10.656 338.58 10.68 ;
    END
  END m_axis_tuser[2]
  PIN m_axis_tuser[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  338.496 15.36 338.58 15.384 ;
    END
  END m_axis_tuser[3]
  PIN m_axis_tuser[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  338.511 17.152 338.58 17.184 ;
    END
  END m_axis_tuser[4]
  PIN m_axis_tuser[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  338.511 18.688 338.58 18.72 ;
    END
  END m_axis_tuser[5]
  PIN m_axis_tuser[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  338.496 16.032 338.58 16.056 ;
    END
  END m_axis_tuser[6]
  PIN m_axis_tuser[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  338.496 23.328 338.58 23.352 ;
    END
  END m_axis_tuser[7]
  PIN m_axis_tuser[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  338.511 27.904 338.58 27.936 ;
    END
  END m_axis_tuser[8]
  PIN m_axis_tuser[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  338.496 29.76 338.58 29.784 ;
    END
  END m_axis_tuser[9]
  PIN m_axis_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  338.496 10.464 338.58 10.488 ;
    END
  END m_axis_tvalid
  PIN pclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  156.096 169.206 156.12 169.29 ;
    END
  END pclk
  PIN pm_sw_off_ack
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  149.568 169.206 149.592 169.29 ;
    END
  END pm_sw_off_ack
  PIN pm_sw_off_req
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  151.68 169.206 151.704 169.29 ;
    END
  END pm_sw_off_req
  PIN presetn
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  142.72 169.221 142.752 169.29 ;
    END
  END presetn
  PIN rst_core_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  158.496 169.206 158.52 169.29 ;
    END
  END rst_core_n
  PIN s_axis_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 133.536 0.084 133.56 ;
    END
  END s_axis_tdata[0]
  PIN s_axis_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 133.504 0.069 133.536 ;
    END
  END s_axis_tdata[10]
  PIN s_axis_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 133.44 0.084 133.464 ;
    END
  END s_axis_tdata[11]
  PIN s_axis_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 133.376 0.069 133.408 ;
    END
  END s_axis_tdata[12]
  PIN s_axis_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 133.344 0.084 133.368 ;
    END
  END s_axis_tdata[13]
  PIN s_axis_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 133.248 0.069 133.28 ;
    END
  END s_axis_tdata[14]
  PIN s_axis_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 133.248 0.084 133.272 ;
    END
  END s_axis_tdata[15]
  PIN s_axis_tdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 133.152 0.084 133.176 ;
    END
  END s_axis_tdata[16]
  PIN s_axis_tdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 133.12 0.069 133.152 ;
    END
  END s_axis_tdata[17]
  PIN s_axis_tdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 133.056 0.084 133.08 ;
    END
  END s_axis_tdata[18]
  PIN s_axis_tdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 132.992 0.069 133.024 ;
    END
  END s_axis_tdata[19]
  PIN s_axis_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 132.96 0.084 132.984 ;
    END
  END s_axis_tdata[1]
  PIN s_axis_tdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 132.864 0.069 132.896 ;
    END
  END s_axis_tdata[20]
  PIN s_axis_tdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 132.864 0.084 132.888 ;
    END
  END s_axis_tdata[21]
  PIN s_axis_tdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 132.768 0.084 132.792 ;
    END
  END s_axis_tdata[22]
  PIN s_axis_tdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 132.736 0.069 132.768 ;
    END
  END s_axis_tdata[23]
  PIN s_axis_tdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 132.672 0.084 132.696 ;
    END
  END s_axis_tdata[24]
  PIN s_axis_tdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 132.608 0.069 132.64 ;
    END
  END s_axis_tdata[25]
  PIN s_axis_tdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 132.576 0.084 132.6 ;
    END
  END s_axis_tdata[26]
  PIN s_axis_tdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 132.48 0.069 132.512 ;
    END
  END s_axis_tdata[27]
  PIN s_axis_tdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 132.48 0.084 132.504 ;
    END
  END s_axis_tdata[28]
  PIN s_axis_tdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 132.384 0.084 132.408 ;
    END
  END s_axis_tdata[29]
  PIN s_axis_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 132.352 0.069 132.384 ;
    END
  END s_axis_tdata[2]
  PIN s_axis_tdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 132.288 0.084 132.312 ;
    END
  END s_axis_tdata[30]
  PIN s_axis_tdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 132.224 0.069 132.256 ;
    END
  END s_axis_tdata[31]
  PIN s_axis_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 132.192 0.084 132.216 ;
    END
  END s_axis_tdata[3]
  PIN s_axis_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 132.096 0.069 132.128 ;
    END
  END s_axis_tdata[4]
  PIN s_axis_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 132.096 0.084 132.12 ;
    END
  END s_axis_tdata[5]
  PIN s_axis_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 132 0.084 132.024 ;
    END
  END s_axis_tdata[6]
  PIN s_axis_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 131.968 0.069 132 ;
    END
  END s_axis_tdata[7]
  PIN s_axis_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 131.904 0.084 131.928 ;
    END
  END s_axis_tdata[8]
  PIN s_axis_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 131.84 0.069 131.872 ;
    END
  END s_axis_tdata[9]
  PIN s_axis_tkeep[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 131.808 0.084 131.832 ;
    END
  END s_axis_tkeep[0]
  PIN s_axis_tkeep[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 131.712 0.069 131.744 ;
    END
  END s_axis_tkeep[1]
  PIN s_axis_tkeep[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 131.712 0.084 131.736 ;
    END
  END s_axis_tkeep[2]
  PIN s_axis_tkeep[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 131.616 0.084 131.64 ;
    END
  END s_axis_tkeep[3]
  PIN s_axis_tlast
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 131.584 0.069 131.616 ;
    END
  END s_axis_tlast
  PIN s_axis_tready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 131.52 0.084 131.544 ;
    END
  END s_axis_tready
  PIN s_axis_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 131.456 0.069 131.488 ;
    END
  END s_axis_tvalid
  PIN scan_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  156.16 0 156.192 0.069 ;
    END
  END scan_clk
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  138.112 0 138.144 0.069 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  158.336 0 158.368 0.069 ;
    END
  END scan_in[0]
  PIN scan_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  158.304 0 158.328 0.084 ;
    END
  END scan_in[10]
  PIN scan_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  158.464 0 158.496 0.069 ;
    END
  END scan_in[11]
  PIN scan_in[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.456 0 123.48 0.084 ;
    END
  END scan_in[12]
  PIN scan_in[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.984 0 130.008 0.084 ;
    END
  END scan_in[13]
  PIN scan_in[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.64 0 140.664 0.084 ;
    END
  END scan_in[14]
  PIN scan_in[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  147.552 0 147.576 0.084 ;
    END
  END scan_in[15]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  158.208 0 158.24 0.069 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  158.208 0 158.232 0.084 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  158.112 0 158.136 0.084 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  158.08 0 158.112 0.069 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  158.016 0 158.04 0.084 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  157.952 0 157.984 0.069 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  157.92 0 157.944 0.084 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  157.824 0 157.856 0.069 ;
    END
  END scan_in[8]
  PIN scan_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  158.4 0 158.424 0.084 ;
    END
  END scan_in[9]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  157.44 0 157.472 0.069 ;
    END
  END scan_out[0]
  PIN scan_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  157.184 0 157.216 0.069 ;
    END
  END scan_out[10]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  157.344 0 157.368 0.084 ;
    END
  END scan_out[11]
  PIN scan_out[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.736 0 128.76 0.084 ;
    END
  END scan_out[12]
  PIN scan_out[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  133.888 0 133.92 0.069 ;
    END
  END scan_out[13]
  PIN scan_out[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.672 0 144.696 0.084 ;
    END
  END scan_out[14]
  PIN scan_out[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  158.496 0 158.52 0.084 ;
    END
  END scan_out[15]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  157.44 0 157.464 0.084 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  157.248 0 157.272 0.084 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  157.312 0 157.344 0.069 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  157.536 0 157.56 0.084 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  157.568 0 157.6 0.069 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  157.632 0 157.656 0.084 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  157.696 0 157.728 0.069 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  157.728 0 157.752 0.084 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  157.824 0 157.848 0.084 ;
    END
  END scan_out[9]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  157.056 0 157.08 0.084 ;
    END
  END test_mode
  PIN VDD_AO
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  4.280 4.280 5.280 165.010 ;
        RECT  7.680 2.280 9.280 167.010 ;
        RECT  17.680 2.280 19.280 167.010 ;
        RECT  27.680 2.280 29.280 167.010 ;
        RECT  37.680 2.280 39.280 167.010 ;
        RECT  47.680 2.280 49.280 167.010 ;
        RECT  57.680 2.280 59.280 167.010 ;
        RECT  67.680 2.280 69.280 167.010 ;
        RECT  77.680 2.280 79.280 167.010 ;
        RECT  87.680 2.280 89.280 167.010 ;
        RECT  97.680 2.280 99.280 167.010 ;
        RECT  107.680 2.280 109.280 167.010 ;
        RECT  117.680 2.280 119.280 167.010 ;
        RECT  127.680 2.280 129.280 167.010 ;
        RECT  137.680 2.280 139.280 167.010 ;
        RECT  147.680 2.280 149.280 167.010 ;
        RECT  157.680 2.280 159.280 5.280 ;
        RECT  157.680 163.766 159.280 167.010 ;
        RECT  167.680 2.280 169.280 5.280 ;
        RECT  167.680 163.766 169.280 167.010 ;
        RECT  177.680 2.280 179.280 5.280 ;
        RECT  177.680 163.766 179.280 167.010 ;
        RECT  187.680 2.280 189.280 5.280 ;
        RECT  187.680 163.766 189.280 167.010 ;
        RECT  197.680 2.280 199.280 5.280 ;
        RECT  197.680 163.766 199.280 167.010 ;
        RECT  207.680 2.280 209.280 5.280 ;
        RECT  207.680 163.766 209.280 167.010 ;
        RECT  217.680 2.280 219.280 5.280 ;
        RECT  217.680 163.766 219.280 167.010 ;
        RECT  227.680 2.280 229.280 5.280 ;
        RECT  227.680 163.766 229.280 167.010 ;
        RECT  237.680 2.280 239.280 5.280 ;
        RECT  237.680 163.766 239.280 167.010 ;
        RECT  247.680 2.280 249.280 5.280 ;
        RECT  247.680 163.766 249.280 167.010 ;
        RECT  257.680 2.280 259.280 5.280 ;
        RECT  257.680 163.766 259.280 167.010 ;
        RECT  267.680 2.280 269.280 5.280 ;
        RECT  267.680 163.766 269.280 167.010 ;
        RECT  277.680 2.280 279.280 5.280 ;
        RECT  277.680 163.766 279.280 167.010 ;
        RECT  287.680 2.280 289.280 5.280 ;
        RECT  287.680 163.766 289.280 167.010 ;
        RECT  297.680 2.280 299.280 5.280 ;
        RECT  297.680 163.766 299.280 167.010 ;
        RECT  307.680 2.280 309.280 5.280 ;
        RECT  307.680 163.766 309.280 167.010 ;
        RECT  317.680 2.280 319.280 167.010 ;
        RECT  327.680 2.280 329.280 167.010 ;
        RECT  333.300 4.280 334.300 165.010 ;
      LAYER M8 ;
        RECT  4.280 4.280 334.300 5.280 ;
        RECT  4.280 7.680 149.280 9.280 ;
        RECT  4.280 17.680 149.280 19.280 ;
        RECT  4.280 27.680 149.280 29.280 ;
        RECT  4.280 37.680 149.280 39.280 ;
        RECT  4.280 47.680 149.280 49.280 ;
        RECT  4.280 57.680 149.280 59.280 ;
        RECT  4.280 67.680 149.280 69.280 ;
        RECT  4.280 77.680 149.280 79.280 ;
        RECT  4.280 87.680 149.280 89.280 ;
        RECT  4.280 97.680 149.280 99.280 ;
        RECT  4.280 107.680 149.280 109.280 ;
        RECT  4.280 117.680 149.280 119.280 ;
        RECT  4.280 127.680 149.280 129.280 ;
        RECT  4.280 137.680 149.280 139.280 ;
        RECT  4.280 147.680 149.280 149.280 ;
        RECT  4.280 157.680 149.280 159.280 ;
        RECT  4.280 164.010 334.300 165.010 ;
        RECT  317.680 7.680 334.300 9.280 ;
        RECT  317.680 17.680 334.300 19.280 ;
        RECT  317.680 27.680 334.300 29.280 ;
        RECT  317.680 37.680 334.300 39.280 ;
        RECT  317.680 47.680 334.300 49.280 ;
        RECT  317.680 57.680 334.300 59.280 ;
        RECT  317.680 67.680 334.300 69.280 ;
        RECT  317.680 77.680 334.300 79.280 ;
        RECT  317.680 87.680 334.300 89.280 ;
        RECT  317.680 97.680 334.300 99.280 ;
        RECT  317.680 107.680 334.300 109.280 ;
        RECT  317.680 117.680 334.300 119.280 ;
        RECT  317.680 127.680 334.300 129.280 ;
        RECT  317.680 137.680 334.300 139.280 ;
        RECT  317.680 147.680 334.300 149.280 ;
        RECT  317.680 157.680 334.300 159.280 ;
    END
  END VDD_AO
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  2.280 2.280 3.280 167.010 ;
        RECT  12.680 2.280 14.280 167.010 ;
        RECT  22.680 2.280 24.280 167.010 ;
        RECT  32.680 2.280 34.280 167.010 ;
        RECT  42.680 2.280 44.280 167.010 ;
        RECT  52.680 2.280 54.280 167.010 ;
        RECT  62.680 2.280 64.280 167.010 ;
        RECT  72.680 2.280 74.280 167.010 ;
        RECT  82.680 2.280 84.280 167.010 ;
        RECT  92.680 2.280 94.280 167.010 ;
        RECT  102.680 2.280 104.280 167.010 ;
        RECT  112.680 2.280 114.280 167.010 ;
        RECT  122.680 2.280 124.280 167.010 ;
        RECT  132.680 2.280 134.280 167.010 ;
        RECT  142.680 2.280 144.280 167.010 ;
        RECT  152.680 2.280 154.280 167.010 ;
        RECT  160.752 12.536 162.352 154.136 ;
        RECT  162.680 2.280 164.280 5.236 ;
        RECT  162.680 163.766 164.280 167.010 ;
        RECT  170.752 12.536 172.352 154.136 ;
        RECT  172.680 2.280 174.280 5.236 ;
        RECT  172.680 163.766 174.280 167.010 ;
        RECT  180.752 12.536 182.352 154.136 ;
        RECT  182.680 2.280 184.280 5.236 ;
        RECT  182.680 163.766 184.280 167.010 ;
        RECT  190.752 12.536 192.352 154.136 ;
        RECT  192.680 2.280 194.280 5.236 ;
        RECT  192.680 163.766 194.280 167.010 ;
        RECT  200.752 12.536 202.352 154.136 ;
        RECT  202.680 2.280 204.280 5.236 ;
        RECT  202.680 163.766 204.280 167.010 ;
        RECT  210.752 12.536 212.352 154.136 ;
        RECT  212.680 2.280 214.280 5.236 ;
        RECT  212.680 163.766 214.280 167.010 ;
        RECT  220.752 12.536 222.352 154.136 ;
        RECT  222.680 2.280 224.280 5.236 ;
        RECT  222.680 163.766 224.280 167.010 ;
        RECT  230.752 12.536 232.352 154.136 ;
        RECT  232.680 2.280 234.280 5.236 ;
        RECT  232.680 163.766 234.280 167.010 ;
        RECT  240.752 12.536 242.352 154.136 ;
        RECT  242.680 2.280 244.280 5.236 ;
        RECT  242.680 163.766 244.280 167.010 ;
        RECT  250.752 12.536 252.352 154.136 ;
        RECT  252.680 2.280 254.280 5.236 ;
        RECT  252.680 163.766 254.280 167.010 ;
        RECT  260.752 12.536 262.352 154.136 ;
        RECT  262.680 2.280 264.280 5.236 ;
        RECT  262.680 163.766 264.280 167.010 ;
        RECT  270.752 12.536 272.352 154.136 ;
        RECT  272.680 2.280 274.280 5.236 ;
        RECT  272.680 163.766 274.280 167.010 ;
        RECT  280.752 12.536 282.352 154.136 ;
        RECT  282.680 2.280 284.280 5.236 ;
        RECT  282.680 163.766 284.280 167.010 ;
        RECT  290.752 12.536 292.352 154.136 ;
        RECT  292.680 2.280 294.280 5.236 ;
        RECT  292.680 163.766 294.280 167.010 ;
        RECT  300.752 12.536 302.352 154.136 ;
        RECT  302.680 2.280 304.280 5.236 ;
        RECT  302.680 163.766 304.280 167.010 ;
        RECT  310.752 12.536 312.352 154.136 ;
        RECT  312.680 2.280 314.280 5.236 ;
        RECT  312.680 163.766 314.280 167.010 ;
        RECT  322.680 2.280 324.280 167.010 ;
        RECT  335.300 2.280 336.300 167.010 ;
      LAYER M8 ;
        RECT  2.280 2.280 336.300 3.280 ;
        RECT  2.280 12.680 154.280 14.280 ;
        RECT  2.280 22.680 154.280 24.280 ;
        RECT  2.280 32.680 154.280 34.280 ;
        RECT  2.280 42.680 154.280 44.280 ;
        RECT  2.280 52.680 154.280 54.280 ;
        RECT  2.280 62.680 154.280 64.280 ;
        RECT  2.280 72.680 154.280 74.280 ;
        RECT  2.280 82.680 154.280 84.280 ;
        RECT  2.280 92.680 154.280 94.280 ;
        RECT  2.280 102.680 154.280 104.280 ;
        RECT  2.280 112.680 154.280 114.280 ;
        RECT  2.280 122.680 154.280 124.280 ;
        RECT  2.280 132.680 154.280 134.280 ;
        RECT  2.280 142.680 154.280 144.280 ;
        RECT  2.280 152.680 154.280 154.280 ;
        RECT  2.280 166.010 336.300 167.010 ;
        RECT  154.280 12.680 162.208 14.136 ;
        RECT  154.280 22.680 162.208 24.136 ;
        RECT  154.280 32.680 162.208 34.136 ;
        RECT  154.280 42.680 162.208 44.136 ;
        RECT  154.280 52.680 162.208 54.136 ;
        RECT  154.280 62.680 162.208 64.136 ;
        RECT  154.280 72.680 162.208 74.136 ;
        RECT  154.280 82.680 162.208 84.136 ;
        RECT  154.280 92.680 162.208 94.136 ;
        RECT  154.280 102.680 162.208 104.136 ;
        RECT  154.280 112.680 162.208 114.136 ;
        RECT  154.280 122.680 162.208 124.136 ;
        RECT  154.280 132.680 162.208 134.136 ;
        RECT  154.280 142.680 162.208 144.136 ;
        RECT  154.280 152.680 162.208 154.136 ;
        RECT  160.752 12.536 312.352 14.136 ;
        RECT  160.752 22.536 312.352 24.136 ;
        RECT  160.752 32.536 312.352 34.136 ;
        RECT  160.752 42.536 312.352 44.136 ;
        RECT  160.752 52.536 312.352 54.136 ;
        RECT  160.752 62.536 312.352 64.136 ;
        RECT  160.752 72.536 312.352 74.136 ;
        RECT  160.752 82.536 312.352 84.136 ;
        RECT  160.752 92.536 312.352 94.136 ;
        RECT  160.752 102.536 312.352 104.136 ;
        RECT  160.752 112.536 312.352 114.136 ;
        RECT  160.752 122.536 312.352 124.136 ;
        RECT  160.752 132.536 312.352 134.136 ;
        RECT  160.752 142.536 312.352 144.136 ;
        RECT  160.752 152.536 312.352 154.136 ;
        RECT  310.896 12.680 322.528 14.136 ;
        RECT  310.896 22.680 322.528 24.136 ;
        RECT  310.896 32.680 322.528 34.136 ;
        RECT  310.896 42.680 322.528 44.136 ;
        RECT  310.896 52.680 322.528 54.136 ;
        RECT  310.896 62.680 322.528 64.136 ;
        RECT  310.896 72.680 322.528 74.136 ;
        RECT  310.896 82.680 322.528 84.136 ;
        RECT  310.896 92.680 322.528 94.136 ;
        RECT  310.896 102.680 322.528 104.136 ;
        RECT  310.896 112.680 322.528 114.136 ;
        RECT  310.896 122.680 322.528 124.136 ;
        RECT  310.896 132.680 322.528 134.136 ;
        RECT  310.896 142.680 322.528 144.136 ;
        RECT  310.896 152.680 322.528 154.136 ;
        RECT  322.528 12.680 336.300 14.280 ;
        RECT  322.528 22.680 336.300 24.280 ;
        RECT  322.528 32.680 336.300 34.280 ;
        RECT  322.528 42.680 336.300 44.280 ;
        RECT  322.528 52.680 336.300 54.280 ;
        RECT  322.528 62.680 336.300 64.280 ;
        RECT  322.528 72.680 336.300 74.280 ;
        RECT  322.528 82.680 336.300 84.280 ;
        RECT  322.528 92.680 336.300 94.280 ;
        RECT  322.528 102.680 336.300 104.280 ;
        RECT  322.528 112.680 336.300 114.280 ;
        RECT  322.528 122.680 336.300 124.280 ;
        RECT  322.528 132.680 336.300 134.280 ;
        RECT  322.528 142.680 336.300 144.280 ;
        RECT  322.528 152.680 336.300 154.280 ;
    END
  END VSS
  PIN VDD_SW
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  165.752 7.536 167.352 159.136 ;
        RECT  175.752 7.536 177.352 159.136 ;
        RECT  185.752 7.536 187.352 159.136 ;
        RECT  195.752 7.536 197.352 159.136 ;
        RECT  205.752 7.536 207.352 159.136 ;
        RECT  215.752 7.536 217.352 159.136 ;
        RECT  225.752 7.536 227.352 159.136 ;
        RECT  235.752 7.536 237.352 159.136 ;
        RECT  245.752 7.536 247.352 159.136 ;
        RECT  255.752 7.536 257.352 159.136 ;
        RECT  265.752 7.536 267.352 159.136 ;
        RECT  275.752 7.536 277.352 159.136 ;
        RECT  285.752 7.536 287.352 159.136 ;
        RECT  295.752 7.536 297.352 159.136 ;
        RECT  305.752 7.536 307.352 159.136 ;
      LAYER M8 ;
        RECT  163.480 7.536 309.824 9.136 ;
        RECT  163.480 17.536 309.824 19.136 ;
        RECT  163.480 27.536 309.824 29.136 ;
        RECT  163.480 37.536 309.824 39.136 ;
        RECT  163.480 47.536 309.824 49.136 ;
        RECT  163.480 57.536 309.824 59.136 ;
        RECT  163.480 67.536 309.824 69.136 ;
        RECT  163.480 77.536 309.824 79.136 ;
        RECT  163.480 87.536 309.824 89.136 ;
        RECT  163.480 97.536 309.824 99.136 ;
        RECT  163.480 107.536 309.824 109.136 ;
        RECT  163.480 117.536 309.824 119.136 ;
        RECT  163.480 127.536 309.824 129.136 ;
        RECT  163.480 137.536 309.824 139.136 ;
        RECT  163.480 147.536 309.824 149.136 ;
        RECT  163.480 157.536 309.824 159.136 ;
    END
  END VDD_SW
  OBS
    LAYER LVTN ;
     RECT  0 0 338.58 169.29 ;
    LAYER LVTP ;
     RECT  0 0 338.58 169.29 ;
    LAYER RVTN ;
     RECT  0 0 338.58 169.29 ;
    LAYER RVTP ;
     RECT  0 0 338.58 169.29 ;
    LAYER SLVTN ;
     RECT  0 0 338.58 169.29 ;
    LAYER SLVTP ;
     RECT  0 0 338.58 169.29 ;
    LAYER M1 ;
     RECT  0 0 338.58 169.29 ;
    LAYER M2 ;
     RECT  0 0 338.58 169.29 ;
    LAYER M3 ;
     RECT  0 0 338.58 169.29 ;
    LAYER M4 ;
     RECT  0 0 338.58 169.29 ;
    LAYER M5 ;
     RECT  0 0 338.58 169.29 ;
    LAYER M6 ;
     RECT  0 0 338.58 169.29 ;
    LAYER M7 ;
     RECT  0 0 338.58 169.29 ;
  END
END naiad_qpe
END LIBRARY
