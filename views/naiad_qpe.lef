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
  SIZE 315.9 BY 157.95 ;
  PIN apb_paddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  142.592 157.881 142.624 157.95 ;
    END
  END apb_paddr[0]
  PIN apb_paddr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  142.208 157.881 142.24 157.95 ;
    END
  END apb_paddr[10]
  PIN apb_paddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.08 157.866 142.104 157.95 ;
    END
  END apb_paddr[11]
  PIN apb_paddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  142.72 157.881 142.752 157.95 ;
    END
  END apb_paddr[1]
  PIN apb_paddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.024 157.866 141.048 157.95 ;
    END
  END apb_paddr[2]
  PIN apb_paddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  140.928 157.881 140.96 157.95 ;
    END
  END apb_paddr[3]
  PIN apb_paddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  142.848 157.881 142.88 157.95 ;
    END
  END apb_paddr[4]
  PIN apb_paddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.848 157.866 142.872 157.95 ;
    END
  END apb_paddr[5]
  PIN apb_paddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  141.952 157.881 141.984 157.95 ;
    END
  END apb_paddr[6]
  PIN apb_paddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.888 157.866 141.912 157.95 ;
    END
  END apb_paddr[7]
  PIN apb_paddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  142.336 157.881 142.368 157.95 ;
    END
  END apb_paddr[8]
  PIN apb_paddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.272 157.866 142.296 157.95 ;
    END
  END apb_paddr[9]
  PIN apb_penable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  143.616 157.881 143.648 157.95 ;
    END
  END apb_penable
  PIN apb_prdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  141.184 157.881 141.216 157.95 ;
    END
  END apb_prdata[0]
  PIN apb_prdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.176 157.866 142.2 157.95 ;
    END
  END apb_prdata[10]
  PIN apb_prdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.408 157.866 141.432 157.95 ;
    END
  END apb_prdata[11]
  PIN apb_prdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.368 157.866 142.392 157.95 ;
    END
  END apb_prdata[12]
  PIN apb_prdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.6 157.866 141.624 157.95 ;
    END
  END apb_prdata[13]
  PIN apb_prdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.984 157.866 142.008 157.95 ;
    END
  END apb_prdata[14]
  PIN apb_prdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.696 157.866 141.72 157.95 ;
    END
  END apb_prdata[15]
  PIN apb_prdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.376 157.866 137.4 157.95 ;
    END
  END apb_prdata[16]
  PIN apb_prdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  136.128 157.866 136.152 157.95 ;
    END
  END apb_prdata[17]
  PIN apb_prdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.76 157.866 137.784 157.95 ;
    END
  END apb_prdata[18]
  PIN apb_prdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.568 157.866 137.592 157.95 ;
    END
  END apb_prdata[19]
  PIN apb_prdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.584 157.866 139.608 157.95 ;
    END
  END apb_prdata[1]
  PIN apb_prdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  133.632 157.866 133.656 157.95 ;
    END
  END apb_prdata[20]
  PIN apb_prdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  133.152 157.866 133.176 157.95 ;
    END
  END apb_prdata[21]
  PIN apb_prdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  132.48 157.881 132.512 157.95 ;
    END
  END apb_prdata[22]
  PIN apb_prdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  133.248 157.866 133.272 157.95 ;
    END
  END apb_prdata[23]
  PIN apb_prdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132.288 157.866 132.312 157.95 ;
    END
  END apb_prdata[24]
  PIN apb_prdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  133.728 157.866 133.752 157.95 ;
    END
  END apb_prdata[25]
  PIN apb_prdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  132.608 157.881 132.64 157.95 ;
    END
  END apb_prdata[26]
  PIN apb_prdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  133.12 157.881 133.152 157.95 ;
    END
  END apb_prdata[27]
  PIN apb_prdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  132.096 157.881 132.128 157.95 ;
    END
  END apb_prdata[28]
  PIN apb_prdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132.768 157.866 132.792 157.95 ;
    END
  END apb_prdata[29]
  PIN apb_prdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  142.08 157.881 142.112 157.95 ;
    END
  END apb_prdata[2]
  PIN apb_prdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132.192 157.866 132.216 157.95 ;
    END
  END apb_prdata[30]
  PIN apb_prdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  136.704 157.881 136.736 157.95 ;
    END
  END apb_prdata[31]
  PIN apb_prdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.68 157.866 139.704 157.95 ;
    END
  END apb_prdata[3]
  PIN apb_prdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.104 157.866 139.128 157.95 ;
    END
  END apb_prdata[4]
  PIN apb_prdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  140.032 157.881 140.064 157.95 ;
    END
  END apb_prdata[5]
  PIN apb_prdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  141.44 157.881 141.472 157.95 ;
    END
  END apb_prdata[6]
  PIN apb_prdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  141.696 157.881 141.728 157.95 ;
    END
  END apb_prdata[7]
  PIN apb_prdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138.72 157.866 138.744 157.95 ;
    END
  END apb_prdata[8]
  PIN apb_prdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.928 157.866 140.952 157.95 ;
    END
  END apb_prdata[9]
  PIN apb_pready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.504 157.866 141.528 157.95 ;
    END
  END apb_pready
  PIN apb_psel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.616 157.866 143.64 157.95 ;
    END
  END apb_psel
  PIN apb_pslverr
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.712 157.866 143.736 157.95 ;
    END
  END apb_pslverr
  PIN apb_pstrb[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.52 157.866 143.544 157.95 ;
    END
  END apb_pstrb[0]
  PIN apb_pstrb[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.328 157.866 143.352 157.95 ;
    END
  END apb_pstrb[1]
  PIN apb_pstrb[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.944 157.866 142.968 157.95 ;
    END
  END apb_pstrb[2]
  PIN apb_pstrb[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  142.976 157.881 143.008 157.95 ;
    END
  END apb_pstrb[3]
  PIN apb_pwdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.192 157.866 144.216 157.95 ;
    END
  END apb_pwdata[0]
  PIN apb_pwdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  143.36 157.881 143.392 157.95 ;
    END
  END apb_pwdata[10]
  PIN apb_pwdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.232 157.866 143.256 157.95 ;
    END
  END apb_pwdata[11]
  PIN apb_pwdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144 157.866 144.024 157.95 ;
    END
  END apb_pwdata[12]
  PIN apb_pwdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  144 157.881 144.032 157.95 ;
    END
  END apb_pwdata[13]
  PIN apb_pwdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.096 157.866 144.12 157.95 ;
    END
  END apb_pwdata[14]
  PIN apb_pwdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  145.152 157.881 145.184 157.95 ;
    END
  END apb_pwdata[15]
  PIN apb_pwdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.856 157.866 137.88 157.95 ;
    END
  END apb_pwdata[16]
  PIN apb_pwdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  136.224 157.866 136.248 157.95 ;
    END
  END apb_pwdata[17]
  PIN apb_pwdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.952 157.866 137.976 157.95 ;
    END
  END apb_pwdata[18]
  PIN apb_pwdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  137.856 157.881 137.888 157.95 ;
    END
  END apb_pwdata[19]
  PIN apb_pwdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  145.056 157.866 145.08 157.95 ;
    END
  END apb_pwdata[1]
  PIN apb_pwdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  135.168 157.866 135.192 157.95 ;
    END
  END apb_pwdata[20]
  PIN apb_pwdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  134.88 157.866 134.904 157.95 ;
    END
  END apb_pwdata[21]
  PIN apb_pwdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  134.784 157.866 134.808 157.95 ;
    END
  END apb_pwdata[22]
  PIN apb_pwdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  134.784 157.881 134.816 157.95 ;
    END
  END apb_pwdata[23]
  PIN apb_pwdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  135.04 157.881 135.072 157.95 ;
    END
  END apb_pwdata[24]
  PIN apb_pwdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  135.84 157.866 135.864 157.95 ;
    END
  END apb_pwdata[25]
  PIN apb_pwdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  134.912 157.881 134.944 157.95 ;
    END
  END apb_pwdata[26]
  PIN apb_pwdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  135.072 157.866 135.096 157.95 ;
    END
  END apb_pwdata[27]
  PIN apb_pwdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  134.976 157.866 135 157.95 ;
    END
  END apb_pwdata[28]
  PIN apb_pwdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  135.744 157.866 135.768 157.95 ;
    END
  END apb_pwdata[29]
  PIN apb_pwdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.672 157.866 144.696 157.95 ;
    END
  END apb_pwdata[2]
  PIN apb_pwdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  135.168 157.881 135.2 157.95 ;
    END
  END apb_pwdata[30]
  PIN apb_pwdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.28 157.866 137.304 157.95 ;
    END
  END apb_pwdata[31]
  PIN apb_pwdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  144.896 157.881 144.928 157.95 ;
    END
  END apb_pwdata[3]
  PIN apb_pwdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.864 157.866 144.888 157.95 ;
    END
  END apb_pwdata[4]
  PIN apb_pwdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  145.024 157.881 145.056 157.95 ;
    END
  END apb_pwdata[5]
  PIN apb_pwdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  145.152 157.866 145.176 157.95 ;
    END
  END apb_pwdata[6]
  PIN apb_pwdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.96 157.866 144.984 157.95 ;
    END
  END apb_pwdata[7]
  PIN apb_pwdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  143.232 157.881 143.264 157.95 ;
    END
  END apb_pwdata[8]
  PIN apb_pwdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.424 157.866 143.448 157.95 ;
    END
  END apb_pwdata[9]
  PIN apb_pwrite
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  143.488 157.881 143.52 157.95 ;
    END
  END apb_pwrite
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  155.904 157.881 155.936 157.95 ;
    END
  END clk_core
  PIN m_axis_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  315.831 11.776 315.9 11.808 ;
    END
  END m_axis_tdata[0]
  PIN m_axis_tdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  315.831 22.4 315.9 22.432 ;
    END
  END m_axis_tdata[10]
  PIN m_axis_tdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  315.831 22.528 315.9 22.56 ;
    END
  END m_axis_tdata[11]
  PIN m_axis_tdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  315.816 17.568 315.9 17.592 ;
    END
  END m_axis_tdata[12]
  PIN m_axis_tdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  315.816 17.184 315.9 17.208 ;
    END
  END m_axis_tdata[13]
  PIN m_axis_tdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  315.816 17.376 315.9 17.4 ;
    END
  END m_axis_tdata[14]
  PIN m_axis_tdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  315.831 17.28 315.9 17.312 ;
    END
  END m_axis_tdata[15]
  PIN m_axis_tdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  315.816 14.592 315.9 14.616 ;
    END
  END m_axis_tdata[16]
  PIN m_axis_tdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  315.816 15.264 315.9 15.288 ;
    END
  END m_axis_tdata[17]
  PIN m_axis_tdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  315.816 14.976 315.9 15 ;
    END
  END m_axis_tdata[18]
  PIN m_axis_tdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  315.816 14.784 315.9 14.808 ;
    END
  END m_axis_tdata[19]
  PIN m_axis_tdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  315.816 11.712 315.9 11.736 ;
    END
  END m_axis_tdata[1]
  PIN m_axis_tdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  315.816 18.912 315.9 18.936 ;
    END
  END m_axis_tdata[20]
  PIN m_axis_tdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  315.816 19.392 315.9 19.416 ;
    END
  END m_axis_tdata[21]
  PIN m_axis_tdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  315.816 19.104 315.9 19.128 ;
    END
  END m_axis_tdata[22]
  PIN m_axis_tdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  315.816 19.296 315.9 19.32 ;
    END
  END m_axis_tdata[23]
  PIN m_axis_tdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  315.816 20.736 315.9 20.76 ;
    END
  END m_axis_tdata[24]
  PIN m_axis_tdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  315.816 20.928 315.9 20.952 ;
    END
  END m_axis_tdata[25]
  PIN m_axis_tdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  315.816 21.216 315.9 21.24 ;
    END
  END m_axis_tdata[26]
  PIN m_axis_tdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  315.816 20.832 315.9 20.856 ;
    END
  END m_axis_tdata[27]
  PIN m_axis_tdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  315.816 12.768 315.9 12.792 ;
    END
  END m_axis_tdata[28]
  PIN m_axis_tdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  315.816 12.96 315.9 12.984 ;
    END
  END m_axis_tdata[29]
  PIN m_axis_tdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  315.816 11.808 315.9 11.832 ;
    END
  END m_axis_tdata[2]
  PIN m_axis_tdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  315.816 12.864 315.9 12.888 ;
    END
  END m_axis_tdata[30]
  PIN m_axis_tdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  315.816 13.152 315.9 13.176 ;
    END
  END m_axis_tdata[31]
  PIN m_axis_tdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  315.816 12 315.9 12.024 ;
    END
  END m_axis_tdata[3]
  PIN m_axis_tdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  315.816 11.52 315.9 11.544 ;
    END
  END m_axis_tdata[4]
  PIN m_axis_tdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  315.831 11.648 315.9 11.68 ;
    END
  END m_axis_tdata[5]
  PIN m_axis_tdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  315.831 11.52 315.9 11.552 ;
    END
  END m_axis_tdata[6]
  PIN m_axis_tdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  315.816 11.616 315.9 11.64 ;
    END
  END m_axis_tdata[7]
  PIN m_axis_tdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  315.816 22.464 315.9 22.488 ;
    END
  END m_axis_tdata[8]
  PIN m_axis_tdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  315.816 22.56 315.9 22.584 ;
    END
  END m_axis_tdata[9]
  PIN m_axis_tkeep[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  315.831 16 315.9 16.032 ;
    END
  END m_axis_tkeep[0]
  PIN m_axis_tkeep[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  315.831 16.128 315.9 16.16 ;
    END
  END m_axis_tkeep[1]
  PIN m_axis_tkeep[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  315.816 16.128 315.9 16.152 ;
    END
  END m_axis_tkeep[2]
  PIN m_axis_tkeep[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  315.816 15.84 315.9 15.864 ;
    END
  END m_axis_tkeep[3]
  PIN m_axis_tlast
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  315.831 90.112 315.9 90.144 ;
    END
  END m_axis_tlast
  PIN m_axis_tready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  315.831 84.736 315.9 84.768 ;
    END
  END m_axis_tready
  PIN m_axis_tuser[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  315.831 133.888 315.9 133.92 ;
    END
  END m_axis_tuser[0]
  PIN m_axis_tuser[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  315.816 137.28 315.9 137.304 ;
    END
  END m_axis_tuser[10]
  PIN m_axis_tuser[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  315.831 137.472 315.9 137.504 ;
    END
  END m_axis_tuser[11]
  PIN m_axis_tuser[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  315.831 137.344 315.9 137.376 ;
    END
  END m_axis_tuser[12]
  PIN m_axis_tuser[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  315.816 137.472 315.9 137.496 ;
    END
  END m_axis_tuser[13]
  PIN m_axis_tuser[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  315.816 106.176 315.9 106.2 ;
    END
  END m_axis_tuser[14]
  PIN m_axis_tuser[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  315.816 90.144 315.9 90.168 ;
    END
  END m_axis_tuser[15]
  PIN m_axis_tuser[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  315.816 134.016 315.9 134.04 ;
    END
  END m_axis_tuser[1]
  PIN m_axis_tuser[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  315.816 133.92 315.9 133.944 ;
    END
  END m_axis_tuser[2]
  PIN m_axis_tuser[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  315.816 46.464 315.9 46.488 ;
    END
  END m_axis_tuser[3]
  PIN m_axis_tuser[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  315.816 47.904 315.9 47.928 ;
    END
  END m_axis_tuser[4]
  PIN m_axis_tuser[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  315.816 47.616 315.9 47.64 ;
    END
  END m_axis_tuser[5]
  PIN m_axis_tuser[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  315.816 54.528 315.9 54.552 ;
    END
  END m_axis_tuser[6]
  PIN m_axis_tuser[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  315.816 53.952 315.9 53.976 ;
    END
  END m_axis_tuser[7]
  PIN m_axis_tuser[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  315.816 55.872 315.9 55.896 ;
    END
  END m_axis_tuser[8]
  PIN m_axis_tuser[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  315.816 55.776 315.9 55.8 ;
    END
  END m_axis_tuser[9]
  PIN m_axis_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  315.816 88.896 315.9 88.92 ;
    END
  END m_axis_tvalid
  PIN pclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  155.808 157.866 155.832 157.95 ;
    END
  END pclk
  PIN pm_sw_off_ack
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  148.32 157.866 148.344 157.95 ;
    END
  END pm_sw_off_ack
  PIN pm_sw_off_req
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  150.016 157.881 150.048 157.95 ;
    END
  END pm_sw_off_req
  PIN presetn
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.16 157.866 140.184 157.95 ;
    END
  END presetn
  PIN rst_core_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  158.496 157.866 158.52 157.95 ;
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
      LAYER M5 ;
        RECT  155.808 0 155.832 0.084 ;
    END
  END scan_clk
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  137.728 0 137.76 0.069 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  158.464 0 158.496 0.069 ;
    END
  END scan_in[0]
  PIN scan_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  158.4 0 158.424 0.084 ;
    END
  END scan_in[10]
  PIN scan_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  158.496 0 158.52 0.084 ;
    END
  END scan_in[11]
  PIN scan_in[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  126.048 0 126.072 0.084 ;
    END
  END scan_in[12]
  PIN scan_in[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.136 0 131.16 0.084 ;
    END
  END scan_in[13]
  PIN scan_in[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.352 0 140.376 0.084 ;
    END
  END scan_in[14]
  PIN scan_in[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  144.768 0 144.8 0.069 ;
    END
  END scan_in[15]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  158.336 0 158.368 0.069 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  158.304 0 158.328 0.084 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  158.208 0 158.24 0.069 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  158.208 0 158.232 0.084 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  158.112 0 158.136 0.084 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  158.08 0 158.112 0.069 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  158.016 0 158.04 0.084 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  157.952 0 157.984 0.069 ;
    END
  END scan_in[8]
  PIN scan_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  157.92 0 157.944 0.084 ;
    END
  END scan_in[9]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  157.44 0 157.464 0.084 ;
    END
  END scan_out[0]
  PIN scan_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  157.248 0 157.272 0.084 ;
    END
  END scan_out[10]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  157.312 0 157.344 0.069 ;
    END
  END scan_out[11]
  PIN scan_out[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.008 0 127.032 0.084 ;
    END
  END scan_out[12]
  PIN scan_out[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  133.824 0 133.848 0.084 ;
    END
  END scan_out[13]
  PIN scan_out[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.216 0 141.24 0.084 ;
    END
  END scan_out[14]
  PIN scan_out[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  147.648 0 147.672 0.084 ;
    END
  END scan_out[15]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  157.344 0 157.368 0.084 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  157.44 0 157.472 0.069 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  157.536 0 157.56 0.084 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  157.568 0 157.6 0.069 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  157.632 0 157.656 0.084 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  157.696 0 157.728 0.069 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  157.728 0 157.752 0.084 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  157.824 0 157.848 0.084 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  157.824 0 157.856 0.069 ;
    END
  END scan_out[9]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  156.768 0 156.792 0.084 ;
    END
  END test_mode
  PIN VDD_AO
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  4.280 4.280 5.280 153.670 ;
        RECT  7.680 2.280 9.280 155.670 ;
        RECT  17.680 2.280 19.280 155.670 ;
        RECT  27.680 2.280 29.280 155.670 ;
        RECT  37.680 2.280 39.280 155.670 ;
        RECT  47.680 2.280 49.280 155.670 ;
        RECT  57.680 2.280 59.280 155.670 ;
        RECT  67.680 2.280 69.280 155.670 ;
        RECT  77.680 2.280 79.280 155.670 ;
        RECT  87.680 2.280 89.280 155.670 ;
        RECT  97.680 2.280 99.280 155.670 ;
        RECT  107.680 2.280 109.280 155.670 ;
        RECT  117.680 2.280 119.280 155.670 ;
        RECT  127.680 2.280 129.280 155.670 ;
        RECT  137.680 2.280 139.280 155.670 ;
        RECT  147.680 2.280 149.280 155.670 ;
        RECT  157.680 2.280 159.280 5.280 ;
        RECT  157.680 147.680 159.280 155.670 ;
        RECT  167.680 2.280 169.280 5.280 ;
        RECT  167.680 149.186 169.280 155.670 ;
        RECT  177.680 2.280 179.280 5.280 ;
        RECT  177.680 149.186 179.280 155.670 ;
        RECT  187.680 2.280 189.280 5.280 ;
        RECT  187.680 149.186 189.280 155.670 ;
        RECT  197.680 2.280 199.280 5.280 ;
        RECT  197.680 149.186 199.280 155.670 ;
        RECT  207.680 2.280 209.280 5.280 ;
        RECT  207.680 149.186 209.280 155.670 ;
        RECT  217.680 2.280 219.280 5.280 ;
        RECT  217.680 149.186 219.280 155.670 ;
        RECT  227.680 2.280 229.280 5.280 ;
        RECT  227.680 149.186 229.280 155.670 ;
        RECT  237.680 2.280 239.280 5.280 ;
        RECT  237.680 149.186 239.280 155.670 ;
        RECT  247.680 2.280 249.280 5.280 ;
        RECT  247.680 149.186 249.280 155.670 ;
        RECT  257.680 2.280 259.280 5.280 ;
        RECT  257.680 149.186 259.280 155.670 ;
        RECT  267.680 2.280 269.280 5.280 ;
        RECT  267.680 149.186 269.280 155.670 ;
        RECT  277.680 2.280 279.280 5.280 ;
        RECT  277.680 149.186 279.280 155.670 ;
        RECT  287.680 2.280 289.280 5.280 ;
        RECT  287.680 149.186 289.280 155.670 ;
        RECT  297.680 2.280 299.280 155.670 ;
        RECT  310.620 4.280 311.620 153.670 ;
      LAYER M8 ;
        RECT  4.280 4.280 311.620 5.280 ;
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
        RECT  4.280 147.680 159.280 149.280 ;
        RECT  4.280 152.670 311.620 153.670 ;
        RECT  148.608 150.656 300.352 150.856 ;
        RECT  297.680 7.680 311.620 9.280 ;
        RECT  297.680 17.680 311.620 19.280 ;
        RECT  297.680 27.680 311.620 29.280 ;
        RECT  297.680 37.680 311.620 39.280 ;
        RECT  297.680 47.680 311.620 49.280 ;
        RECT  297.680 57.680 311.620 59.280 ;
        RECT  297.680 67.680 311.620 69.280 ;
        RECT  297.680 77.680 311.620 79.280 ;
        RECT  297.680 87.680 311.620 89.280 ;
        RECT  297.680 97.680 311.620 99.280 ;
        RECT  297.680 107.680 311.620 109.280 ;
        RECT  297.680 117.680 311.620 119.280 ;
        RECT  297.680 127.680 311.620 129.280 ;
        RECT  297.680 137.680 311.620 139.280 ;
        RECT  297.680 147.680 311.620 149.280 ;
    END
  END VDD_AO
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  2.280 2.280 3.280 155.670 ;
        RECT  12.680 2.280 14.280 155.670 ;
        RECT  22.680 2.280 24.280 155.670 ;
        RECT  32.680 2.280 34.280 155.670 ;
        RECT  42.680 2.280 44.280 155.670 ;
        RECT  52.680 2.280 54.280 155.670 ;
        RECT  62.680 2.280 64.280 155.670 ;
        RECT  72.680 2.280 74.280 155.670 ;
        RECT  82.680 2.280 84.280 155.670 ;
        RECT  92.680 2.280 94.280 155.670 ;
        RECT  102.680 2.280 104.280 155.670 ;
        RECT  112.680 2.280 114.280 155.670 ;
        RECT  122.680 2.280 124.280 155.670 ;
        RECT  132.680 2.280 134.280 155.670 ;
        RECT  142.680 2.280 144.280 155.670 ;
        RECT  152.680 2.280 154.280 155.670 ;
        RECT  160.752 12.536 162.352 144.136 ;
        RECT  162.680 2.280 164.280 5.236 ;
        RECT  162.680 149.186 164.280 155.670 ;
        RECT  170.752 12.536 172.352 144.136 ;
        RECT  172.680 2.280 174.280 5.236 ;
        RECT  172.680 149.186 174.280 155.670 ;
        RECT  180.752 12.536 182.352 144.136 ;
        RECT  182.680 2.280 184.280 5.236 ;
        RECT  182.680 149.186 184.280 155.670 ;
        RECT  190.752 12.536 192.352 144.136 ;
        RECT  192.680 2.280 194.280 5.236 ;
        RECT  192.680 149.186 194.280 155.670 ;
        RECT  200.752 12.536 202.352 144.136 ;
        RECT  202.680 2.280 204.280 5.236 ;
        RECT  202.680 149.186 204.280 155.670 ;
        RECT  210.752 12.536 212.352 144.136 ;
        RECT  212.680 2.280 214.280 5.236 ;
        RECT  212.680 149.186 214.280 155.670 ;
        RECT  220.752 12.536 222.352 144.136 ;
        RECT  222.680 2.280 224.280 5.236 ;
        RECT  222.680 149.186 224.280 155.670 ;
        RECT  230.752 12.536 232.352 144.136 ;
        RECT  232.680 2.280 234.280 5.236 ;
        RECT  232.680 149.186 234.280 155.670 ;
        RECT  240.752 12.536 242.352 144.136 ;
        RECT  242.680 2.280 244.280 5.236 ;
        RECT  242.680 149.186 244.280 155.670 ;
        RECT  250.752 12.536 252.352 144.136 ;
        RECT  252.680 2.280 254.280 5.236 ;
        RECT  252.680 149.186 254.280 155.670 ;
        RECT  260.752 12.536 262.352 144.136 ;
        RECT  262.680 2.280 264.280 5.236 ;
        RECT  262.680 149.186 264.280 155.670 ;
        RECT  270.752 12.536 272.352 144.136 ;
        RECT  272.680 2.280 274.280 5.236 ;
        RECT  272.680 149.186 274.280 155.670 ;
        RECT  280.752 12.536 282.352 144.136 ;
        RECT  282.680 2.280 284.280 5.236 ;
        RECT  282.680 149.186 284.280 155.670 ;
        RECT  290.752 12.536 292.352 144.136 ;
        RECT  292.680 2.280 294.280 5.236 ;
        RECT  292.680 149.186 294.280 155.670 ;
        RECT  302.680 2.280 304.280 155.670 ;
        RECT  312.620 2.280 313.620 155.670 ;
      LAYER M8 ;
        RECT  2.280 2.280 313.620 3.280 ;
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
        RECT  2.280 154.670 313.620 155.670 ;
        RECT  149.728 150.896 301.472 151.096 ;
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
        RECT  160.752 12.536 292.122 14.136 ;
        RECT  160.752 22.536 292.122 24.136 ;
        RECT  160.752 32.536 292.122 34.136 ;
        RECT  160.752 42.536 292.122 44.136 ;
        RECT  160.752 52.536 292.122 54.136 ;
        RECT  160.752 62.536 292.122 64.136 ;
        RECT  160.752 72.536 292.122 74.136 ;
        RECT  160.752 82.536 292.122 84.136 ;
        RECT  160.752 92.536 292.122 94.136 ;
        RECT  160.752 102.536 292.122 104.136 ;
        RECT  160.752 112.536 292.122 114.136 ;
        RECT  160.752 122.536 292.122 124.136 ;
        RECT  160.752 132.536 292.122 134.136 ;
        RECT  160.752 142.536 292.122 144.136 ;
        RECT  290.666 12.680 300.928 14.136 ;
        RECT  290.666 22.680 300.928 24.136 ;
        RECT  290.666 32.680 300.928 34.136 ;
        RECT  290.666 42.680 300.928 44.136 ;
        RECT  290.666 52.680 300.928 54.136 ;
        RECT  290.666 62.680 300.928 64.136 ;
        RECT  290.666 72.680 300.928 74.136 ;
        RECT  290.666 82.680 300.928 84.136 ;
        RECT  290.666 92.680 300.928 94.136 ;
        RECT  290.666 102.680 300.928 104.136 ;
        RECT  290.666 112.680 300.928 114.136 ;
        RECT  290.666 122.680 300.928 124.136 ;
        RECT  290.666 132.680 300.928 134.136 ;
        RECT  290.666 142.680 300.928 144.136 ;
        RECT  300.928 12.680 313.620 14.280 ;
        RECT  300.928 22.680 313.620 24.280 ;
        RECT  300.928 32.680 313.620 34.280 ;
        RECT  300.928 42.680 313.620 44.280 ;
        RECT  300.928 52.680 313.620 54.280 ;
        RECT  300.928 62.680 313.620 64.280 ;
        RECT  300.928 72.680 313.620 74.280 ;
        RECT  300.928 82.680 313.620 84.280 ;
        RECT  300.928 92.680 313.620 94.280 ;
        RECT  300.928 102.680 313.620 104.280 ;
        RECT  300.928 112.680 313.620 114.280 ;
        RECT  300.928 122.680 313.620 124.280 ;
        RECT  300.928 132.680 313.620 134.280 ;
        RECT  300.928 142.680 313.620 144.280 ;
    END
  END VSS
  PIN VDD_SW
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  165.752 7.536 167.352 139.136 ;
        RECT  175.752 7.536 177.352 139.136 ;
        RECT  185.752 7.536 187.352 139.136 ;
        RECT  195.752 7.536 197.352 139.136 ;
        RECT  205.752 7.536 207.352 139.136 ;
        RECT  215.752 7.536 217.352 139.136 ;
        RECT  225.752 7.536 227.352 139.136 ;
        RECT  235.752 7.536 237.352 139.136 ;
        RECT  245.752 7.536 247.352 139.136 ;
        RECT  255.752 7.536 257.352 139.136 ;
        RECT  265.752 7.536 267.352 139.136 ;
        RECT  275.752 7.536 277.352 139.136 ;
        RECT  285.752 7.536 287.352 139.136 ;
      LAYER M8 ;
        RECT  163.480 7.536 288.224 9.136 ;
        RECT  163.480 17.536 288.224 19.136 ;
        RECT  163.480 27.536 288.224 29.136 ;
        RECT  163.480 37.536 288.224 39.136 ;
        RECT  163.480 47.536 288.224 49.136 ;
        RECT  163.480 57.536 288.224 59.136 ;
        RECT  163.480 67.536 288.224 69.136 ;
        RECT  163.480 77.536 288.224 79.136 ;
        RECT  163.480 87.536 288.224 89.136 ;
        RECT  163.480 97.536 288.224 99.136 ;
        RECT  163.480 107.536 288.224 109.136 ;
        RECT  163.480 117.536 288.224 119.136 ;
        RECT  163.480 127.536 288.224 129.136 ;
        RECT  163.480 137.536 288.224 139.136 ;
    END
  END VDD_SW
  OBS
    LAYER LVTN ;
     RECT  0 0 315.9 157.95 ;
    LAYER LVTP ;
     RECT  0 0 315.9 157.95 ;
    LAYER RVTN ;
     RECT  0 0 315.9 157.95 ;
    LAYER RVTP ;
     RECT  0 0 315.9 157.95 ;
    LAYER SLVTN ;
     RECT  0 0 315.9 157.95 ;
    LAYER SLVTP ;
     RECT  0 0 315.9 157.95 ;
    LAYER M1 ;
     RECT  0 0 315.9 157.95 ;
    LAYER M2 ;
     RECT  0 0 315.9 157.95 ;
    LAYER M3 ;
     RECT  0 0 315.9 157.95 ;
    LAYER M4 ;
     RECT  0 0 315.9 157.95 ;
    LAYER M5 ;
     RECT  0 0 315.9 157.95 ;
    LAYER M6 ;
     RECT  0 0 315.9 157.95 ;
    LAYER M7 ;
     RECT  0 0 315.9 157.95 ;
  END
END naiad_qpe
END LIBRARY
