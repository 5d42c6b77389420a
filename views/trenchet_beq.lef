# Trenchet-BEQ abstract, written by flow/views.tcl with OpenROAD write_abstract_lef. Do not edit.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO trenchet_beq
  FOREIGN trenchet_beq 0 0 ;
  CLASS BLOCK ;
  SIZE 261.792 BY 163.62 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.856 0 131.88 0.3 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132.336 0 132.36 0.3 ;
    END
  END core_rst_n
  PIN ctl_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.136 0 113.16 0.3 ;
    END
  END ctl_in_data[0]
  PIN ctl_in_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.936 0 117.96 0.3 ;
    END
  END ctl_in_data[10]
  PIN ctl_in_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.416 0 118.44 0.3 ;
    END
  END ctl_in_data[11]
  PIN ctl_in_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.896 0 118.92 0.3 ;
    END
  END ctl_in_data[12]
  PIN ctl_in_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.376 0 119.4 0.3 ;
    END
  END ctl_in_data[13]
  PIN ctl_in_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.856 0 119.88 0.3 ;
    END
  END ctl_in_data[14]
  PIN ctl_in_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.336 0 120.36 0.3 ;
    END
  END ctl_in_data[15]
  PIN ctl_in_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.816 0 120.84 0.3 ;
    END
  END ctl_in_data[16]
  PIN ctl_in_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.296 0 121.32 0.3 ;
    END
  END ctl_in_data[17]
  PIN ctl_in_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.776 0 121.8 0.3 ;
    END
  END ctl_in_data[18]
  PIN ctl_in_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.736 0 122.76 0.3 ;
    END
  END ctl_in_data[19]
  PIN ctl_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.616 0 113.64 0.3 ;
    END
  END ctl_in_data[1]
  PIN ctl_in_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.696 0 123.72 0.3 ;
    END
  END ctl_in_data[20]
  PIN ctl_in_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.176 0 124.2 0.3 ;
    END
  END ctl_in_data[21]
  PIN ctl_in_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.656 0 124.68 0.3 ;
    END
  END ctl_in_data[22]
  PIN ctl_in_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  125.136 0 125.16 0.3 ;
    END
  END ctl_in_data[23]
  PIN ctl_in_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  125.616 0 125.64 0.3 ;
    END
  END ctl_in_data[24]
  PIN ctl_in_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  126.096 0 126.12 0.3 ;
    END
  END ctl_in_data[25]
  PIN ctl_in_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  126.576 0 126.6 0.3 ;
    END
  END ctl_in_data[26]
  PIN ctl_in_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.056 0 127.08 0.3 ;
    END
  END ctl_in_data[27]
  PIN ctl_in_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.536 0 127.56 0.3 ;
    END
  END ctl_in_data[28]
  PIN ctl_in_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.016 0 128.04 0.3 ;
    END
  END ctl_in_data[29]
  PIN ctl_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.096 0 114.12 0.3 ;
    END
  END ctl_in_data[2]
  PIN ctl_in_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.496 0 128.52 0.3 ;
    END
  END ctl_in_data[30]
  PIN ctl_in_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.976 0 129 0.3 ;
    END
  END ctl_in_data[31]
  PIN ctl_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.576 0 114.6 0.3 ;
    END
  END ctl_in_data[3]
  PIN ctl_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.056 0 115.08 0.3 ;
    END
  END ctl_in_data[4]
  PIN ctl_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.536 0 115.56 0.3 ;
    END
  END ctl_in_data[5]
  PIN ctl_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.016 0 116.04 0.3 ;
    END
  END ctl_in_data[6]
  PIN ctl_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.496 0 116.52 0.3 ;
    END
  END ctl_in_data[7]
  PIN ctl_in_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.976 0 117 0.3 ;
    END
  END ctl_in_data[8]
  PIN ctl_in_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.456 0 117.48 0.3 ;
    END
  END ctl_in_data[9]
  PIN ctl_in_last
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.656 0 112.68 0.3 ;
    END
  END ctl_in_last
  PIN ctl_in_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.456 0 129.48 0.3 ;
    END
  END ctl_in_ready
  PIN ctl_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.176 0 112.2 0.3 ;
    END
  END ctl_in_valid
  PIN ctl_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  134.736 0 134.76 0.3 ;
    END
  END ctl_out_data[0]
  PIN ctl_out_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.496 0 140.52 0.3 ;
    END
  END ctl_out_data[10]
  PIN ctl_out_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.976 0 141 0.3 ;
    END
  END ctl_out_data[11]
  PIN ctl_out_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.456 0 141.48 0.3 ;
    END
  END ctl_out_data[12]
  PIN ctl_out_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.936 0 141.96 0.3 ;
    END
  END ctl_out_data[13]
  PIN ctl_out_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.416 0 142.44 0.3 ;
    END
  END ctl_out_data[14]
  PIN ctl_out_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.896 0 142.92 0.3 ;
    END
  END ctl_out_data[15]
  PIN ctl_out_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.376 0 143.4 0.3 ;
    END
  END ctl_out_data[16]
  PIN ctl_out_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.856 0 143.88 0.3 ;
    END
  END ctl_out_data[17]
  PIN ctl_out_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.336 0 144.36 0.3 ;
    END
  END ctl_out_data[18]
  PIN ctl_out_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.816 0 144.84 0.3 ;
    END
  END ctl_out_data[19]
  PIN ctl_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  135.216 0 135.24 0.3 ;
    END
  END ctl_out_data[1]
  PIN ctl_out_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  145.296 0 145.32 0.3 ;
    END
  END ctl_out_data[20]
  PIN ctl_out_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  145.776 0 145.8 0.3 ;
    END
  END ctl_out_data[21]
  PIN ctl_out_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  146.256 0 146.28 0.3 ;
    END
  END ctl_out_data[22]
  PIN ctl_out_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  146.736 0 146.76 0.3 ;
    END
  END ctl_out_data[23]
  PIN ctl_out_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  147.216 0 147.24 0.3 ;
    END
  END ctl_out_data[24]
  PIN ctl_out_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  147.696 0 147.72 0.3 ;
    END
  END ctl_out_data[25]
  PIN ctl_out_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  148.176 0 148.2 0.3 ;
    END
  END ctl_out_data[26]
  PIN ctl_out_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  148.656 0 148.68 0.3 ;
    END
  END ctl_out_data[27]
  PIN ctl_out_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  149.136 0 149.16 0.3 ;
    END
  END ctl_out_data[28]
  PIN ctl_out_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  149.616 0 149.64 0.3 ;
    END
  END ctl_out_data[29]
  PIN ctl_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  135.696 0 135.72 0.3 ;
    END
  END ctl_out_data[2]
  PIN ctl_out_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  150.096 0 150.12 0.3 ;
    END
  END ctl_out_data[30]
  PIN ctl_out_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  150.576 0 150.6 0.3 ;
    END
  END ctl_out_data[31]
  PIN ctl_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  136.176 0 136.2 0.3 ;
    END
  END ctl_out_data[3]
  PIN ctl_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  136.656 0 136.68 0.3 ;
    END
  END ctl_out_data[4]
  PIN ctl_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.136 0 137.16 0.3 ;
    END
  END ctl_out_data[5]
  PIN ctl_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.616 0 137.64 0.3 ;
    END
  END ctl_out_data[6]
  PIN ctl_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138.576 0 138.6 0.3 ;
    END
  END ctl_out_data[7]
  PIN ctl_out_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.536 0 139.56 0.3 ;
    END
  END ctl_out_data[8]
  PIN ctl_out_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.016 0 140.04 0.3 ;
    END
  END ctl_out_data[9]
  PIN ctl_out_last
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  134.256 0 134.28 0.3 ;
    END
  END ctl_out_last
  PIN ctl_out_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  151.056 0 151.08 0.3 ;
    END
  END ctl_out_ready
  PIN ctl_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  133.776 0 133.8 0.3 ;
    END
  END ctl_out_valid
  PIN fab_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.936 0 129.96 0.3 ;
    END
  END fab_clk
  PIN fab_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.416 0 130.44 0.3 ;
    END
  END fab_rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132.816 0 132.84 0.3 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.224 0 10.248 0.3 ;
    END
  END scan_in[0]
  PIN scan_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  170.496 0 170.52 0.3 ;
    END
  END scan_in[10]
  PIN scan_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  186.48 0 186.504 0.3 ;
    END
  END scan_in[11]
  PIN scan_in[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  202.512 0 202.536 0.3 ;
    END
  END scan_in[12]
  PIN scan_in[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  218.544 0 218.568 0.3 ;
    END
  END scan_in[13]
  PIN scan_in[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  234.576 0 234.6 0.3 ;
    END
  END scan_in[14]
  PIN scan_in[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  250.608 0 250.632 0.3 ;
    END
  END scan_in[15]
  PIN scan_in[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.896 0 130.92 0.3 ;
    END
  END scan_in[16]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.256 0 26.28 0.3 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.288 0 42.312 0.3 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.32 0 58.344 0.3 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.352 0 74.376 0.3 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.336 0 90.36 0.3 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.368 0 106.392 0.3 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.4 0 122.424 0.3 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138.432 0 138.456 0.3 ;
    END
  END scan_in[8]
  PIN scan_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  154.464 0 154.488 0.3 ;
    END
  END scan_in[9]
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  133.296 0 133.32 0.3 ;
    END
  END scan_mode
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.184 0 11.208 0.3 ;
    END
  END scan_out[0]
  PIN scan_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  171.456 0 171.48 0.3 ;
    END
  END scan_out[10]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  187.44 0 187.464 0.3 ;
    END
  END scan_out[11]
  PIN scan_out[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  203.472 0 203.496 0.3 ;
    END
  END scan_out[12]
  PIN scan_out[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  219.504 0 219.528 0.3 ;
    END
  END scan_out[13]
  PIN scan_out[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  235.536 0 235.56 0.3 ;
    END
  END scan_out[14]
  PIN scan_out[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  251.568 0 251.592 0.3 ;
    END
  END scan_out[15]
  PIN scan_out[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.376 0 131.4 0.3 ;
    END
  END scan_out[16]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.216 0 27.24 0.3 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.248 0 43.272 0.3 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.28 0 59.304 0.3 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.312 0 75.336 0.3 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.296 0 91.32 0.3 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.328 0 107.352 0.3 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.36 0 123.384 0.3 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.392 0 139.416 0.3 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  155.424 0 155.448 0.3 ;
    END
  END scan_out[9]
  PIN smp_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 7.536 0.3 7.56 ;
    END
  END smp_data[0]
  PIN smp_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 17.616 0.3 17.64 ;
    END
  END smp_data[10]
  PIN smp_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 18.624 0.3 18.648 ;
    END
  END smp_data[11]
  PIN smp_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 19.632 0.3 19.656 ;
    END
  END smp_data[12]
  PIN smp_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 20.64 0.3 20.664 ;
    END
  END smp_data[13]
  PIN smp_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 21.648 0.3 21.672 ;
    END
  END smp_data[14]
  PIN smp_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 22.656 0.3 22.68 ;
    END
  END smp_data[15]
  PIN smp_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 23.664 0.3 23.688 ;
    END
  END smp_data[16]
  PIN smp_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 24.672 0.3 24.696 ;
    END
  END smp_data[17]
  PIN smp_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 25.68 0.3 25.704 ;
    END
  END smp_data[18]
  PIN smp_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 26.688 0.3 26.712 ;
    END
  END smp_data[19]
  PIN smp_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 8.544 0.3 8.568 ;
    END
  END smp_data[1]
  PIN smp_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 27.696 0.3 27.72 ;
    END
  END smp_data[20]
  PIN smp_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 28.704 0.3 28.728 ;
    END
  END smp_data[21]
  PIN smp_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 29.712 0.3 29.736 ;
    END
  END smp_data[22]
  PIN smp_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 30.72 0.3 30.744 ;
    END
  END smp_data[23]
  PIN smp_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 31.728 0.3 31.752 ;
    END
  END smp_data[24]
  PIN smp_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 32.736 0.3 32.76 ;
    END
  END smp_data[25]
  PIN smp_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 33.744 0.3 33.768 ;
    END
  END smp_data[26]
  PIN smp_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 34.752 0.3 34.776 ;
    END
  END smp_data[27]
  PIN smp_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 35.76 0.3 35.784 ;
    END
  END smp_data[28]
  PIN smp_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 36.768 0.3 36.792 ;
    END
  END smp_data[29]
  PIN smp_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 9.552 0.3 9.576 ;
    END
  END smp_data[2]
  PIN smp_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 37.776 0.3 37.8 ;
    END
  END smp_data[30]
  PIN smp_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 38.784 0.3 38.808 ;
    END
  END smp_data[31]
  PIN smp_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 39.792 0.3 39.816 ;
    END
  END smp_data[32]
  PIN smp_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 40.8 0.3 40.824 ;
    END
  END smp_data[33]
  PIN smp_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.808 0.3 41.832 ;
    END
  END smp_data[34]
  PIN smp_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42.816 0.3 42.84 ;
    END
  END smp_data[35]
  PIN smp_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.824 0.3 43.848 ;
    END
  END smp_data[36]
  PIN smp_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.832 0.3 44.856 ;
    END
  END smp_data[37]
  PIN smp_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.84 0.3 45.864 ;
    END
  END smp_data[38]
  PIN smp_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 46.848 0.3 46.872 ;
    END
  END smp_data[39]
  PIN smp_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 10.56 0.3 10.584 ;
    END
  END smp_data[3]
  PIN smp_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 47.856 0.3 47.88 ;
    END
  END smp_data[40]
  PIN smp_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48.864 0.3 48.888 ;
    END
  END smp_data[41]
  PIN smp_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 49.872 0.3 49.896 ;
    END
  END smp_data[42]
  PIN smp_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.88 0.3 50.904 ;
    END
  END smp_data[43]
  PIN smp_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.888 0.3 51.912 ;
    END
  END smp_data[44]
  PIN smp_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.896 0.3 52.92 ;
    END
  END smp_data[45]
  PIN smp_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.904 0.3 53.928 ;
    END
  END smp_data[46]
  PIN smp_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.912 0.3 54.936 ;
    END
  END smp_data[47]
  PIN smp_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.92 0.3 55.944 ;
    END
  END smp_data[48]
  PIN smp_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.928 0.3 56.952 ;
    END
  END smp_data[49]
  PIN smp_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 11.568 0.3 11.592 ;
    END
  END smp_data[4]
  PIN smp_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.936 0.3 57.96 ;
    END
  END smp_data[50]
  PIN smp_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.944 0.3 58.968 ;
    END
  END smp_data[51]
  PIN smp_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.952 0.3 59.976 ;
    END
  END smp_data[52]
  PIN smp_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.96 0.3 60.984 ;
    END
  END smp_data[53]
  PIN smp_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.968 0.3 61.992 ;
    END
  END smp_data[54]
  PIN smp_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.976 0.3 63 ;
    END
  END smp_data[55]
  PIN smp_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.984 0.3 64.008 ;
    END
  END smp_data[56]
  PIN smp_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 64.992 0.3 65.016 ;
    END
  END smp_data[57]
  PIN smp_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 66 0.3 66.024 ;
    END
  END smp_data[58]
  PIN smp_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.008 0.3 67.032 ;
    END
  END smp_data[59]
  PIN smp_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 12.576 0.3 12.6 ;
    END
  END smp_data[5]
  PIN smp_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.016 0.3 68.04 ;
    END
  END smp_data[60]
  PIN smp_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.024 0.3 69.048 ;
    END
  END smp_data[61]
  PIN smp_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.032 0.3 70.056 ;
    END
  END smp_data[62]
  PIN smp_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.04 0.3 71.064 ;
    END
  END smp_data[63]
  PIN smp_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 13.584 0.3 13.608 ;
    END
  END smp_data[6]
  PIN smp_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.592 0.3 14.616 ;
    END
  END smp_data[7]
  PIN smp_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 15.6 0.3 15.624 ;
    END
  END smp_data[8]
  PIN smp_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 16.608 0.3 16.632 ;
    END
  END smp_data[9]
  PIN smp_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 6.528 0.3 6.552 ;
    END
  END smp_valid
  PIN sym_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.492 9.936 261.792 9.96 ;
    END
  END sym_data[0]
  PIN sym_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.492 30.576 261.792 30.6 ;
    END
  END sym_data[10]
  PIN sym_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.492 32.64 261.792 32.664 ;
    END
  END sym_data[11]
  PIN sym_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.492 34.704 261.792 34.728 ;
    END
  END sym_data[12]
  PIN sym_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.492 36.768 261.792 36.792 ;
    END
  END sym_data[13]
  PIN sym_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.492 38.832 261.792 38.856 ;
    END
  END sym_data[14]
  PIN sym_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.492 40.896 261.792 40.92 ;
    END
  END sym_data[15]
  PIN sym_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.492 42.96 261.792 42.984 ;
    END
  END sym_data[16]
  PIN sym_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.492 45.024 261.792 45.048 ;
    END
  END sym_data[17]
  PIN sym_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.492 47.088 261.792 47.112 ;
    END
  END sym_data[18]
  PIN sym_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.492 49.152 261.792 49.176 ;
    END
  END sym_data[19]
  PIN sym_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.492 12 261.792 12.024 ;
    END
  END sym_data[1]
  PIN sym_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.492 51.216 261.792 51.24 ;
    END
  END sym_data[20]
  PIN sym_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.492 53.28 261.792 53.304 ;
    END
  END sym_data[21]
  PIN sym_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.492 55.344 261.792 55.368 ;
    END
  END sym_data[22]
  PIN sym_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.492 57.408 261.792 57.432 ;
    END
  END sym_data[23]
  PIN sym_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.492 59.472 261.792 59.496 ;
    END
  END sym_data[24]
  PIN sym_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.492 61.536 261.792 61.56 ;
    END
  END sym_data[25]
  PIN sym_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.492 63.6 261.792 63.624 ;
    END
  END sym_data[26]
  PIN sym_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.492 65.664 261.792 65.688 ;
    END
  END sym_data[27]
  PIN sym_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.492 67.728 261.792 67.752 ;
    END
  END sym_data[28]
  PIN sym_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.492 69.792 261.792 69.816 ;
    END
  END sym_data[29]
  PIN sym_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.492 14.064 261.792 14.088 ;
    END
  END sym_data[2]
  PIN sym_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.492 71.856 261.792 71.88 ;
    END
  END sym_data[30]
  PIN sym_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.492 73.92 261.792 73.944 ;
    END
  END sym_data[31]
  PIN sym_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.492 75.984 261.792 76.008 ;
    END
  END sym_data[32]
  PIN sym_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.492 78.048 261.792 78.072 ;
    END
  END sym_data[33]
  PIN sym_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.492 80.112 261.792 80.136 ;
    END
  END sym_data[34]
  PIN sym_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.492 82.176 261.792 82.2 ;
    END
  END sym_data[35]
  PIN sym_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.492 84.24 261.792 84.264 ;
    END
  END sym_data[36]
  PIN sym_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.492 86.304 261.792 86.328 ;
    END
  END sym_data[37]
  PIN sym_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.492 88.368 261.792 88.392 ;
    END
  END sym_data[38]
  PIN sym_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.492 90.432 261.792 90.456 ;
    END
  END sym_data[39]
  PIN sym_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.492 16.128 261.792 16.152 ;
    END
  END sym_data[3]
  PIN sym_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.492 18.192 261.792 18.216 ;
    END
  END sym_data[4]
  PIN sym_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.492 20.256 261.792 20.28 ;
    END
  END sym_data[5]
  PIN sym_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.492 22.32 261.792 22.344 ;
    END
  END sym_data[6]
  PIN sym_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.492 24.384 261.792 24.408 ;
    END
  END sym_data[7]
  PIN sym_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.492 26.448 261.792 26.472 ;
    END
  END sym_data[8]
  PIN sym_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.492 28.512 261.792 28.536 ;
    END
  END sym_data[9]
  PIN sym_onu[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.492 92.496 261.792 92.52 ;
    END
  END sym_onu[0]
  PIN sym_onu[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.492 94.56 261.792 94.584 ;
    END
  END sym_onu[1]
  PIN sym_onu[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.492 96.624 261.792 96.648 ;
    END
  END sym_onu[2]
  PIN sym_onu[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.492 98.688 261.792 98.712 ;
    END
  END sym_onu[3]
  PIN sym_onu[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.492 100.752 261.792 100.776 ;
    END
  END sym_onu[4]
  PIN sym_onu[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.492 102.816 261.792 102.84 ;
    END
  END sym_onu[5]
  PIN sym_onu[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.492 104.88 261.792 104.904 ;
    END
  END sym_onu[6]
  PIN sym_onu[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.492 106.944 261.792 106.968 ;
    END
  END sym_onu[7]
  PIN sym_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  261.492 7.872 261.792 7.896 ;
    END
  END sym_valid
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  254.02 2.66 254.82 160.96 ;
        RECT  249.02 2.66 249.82 160.96 ;
        RECT  244.02 2.66 244.82 160.96 ;
        RECT  239.02 2.66 239.82 160.96 ;
        RECT  234.02 2.66 234.82 160.96 ;
        RECT  229.02 2.66 229.82 160.96 ;
        RECT  224.02 2.66 224.82 160.96 ;
        RECT  219.02 2.66 219.82 160.96 ;
        RECT  214.02 2.66 214.82 160.929 ;
        RECT  209.02 2.66 209.82 160.929 ;
        RECT  204.02 2.66 204.82 160.929 ;
        RECT  199.02 2.66 199.82 160.929 ;
        RECT  194.02 2.66 194.82 160.929 ;
        RECT  189.02 2.66 189.82 160.929 ;
        RECT  184.02 2.66 184.82 160.929 ;
        RECT  179.02 2.66 179.82 160.929 ;
        RECT  174.02 2.66 174.82 160.96 ;
        RECT  169.02 2.66 169.82 160.929 ;
        RECT  164.02 2.66 164.82 160.929 ;
        RECT  159.02 2.66 159.82 160.929 ;
        RECT  154.02 2.66 154.82 160.929 ;
        RECT  149.02 2.66 149.82 160.929 ;
        RECT  144.02 2.66 144.82 160.929 ;
        RECT  139.02 2.66 139.82 160.929 ;
        RECT  134.02 2.66 134.82 160.929 ;
        RECT  129.02 2.66 129.82 160.96 ;
        RECT  124.02 2.66 124.82 160.929 ;
        RECT  119.02 2.66 119.82 160.929 ;
        RECT  114.02 2.66 114.82 160.96 ;
        RECT  109.02 2.66 109.82 160.96 ;
        RECT  104.02 2.66 104.82 160.929 ;
        RECT  99.02 2.66 99.82 160.929 ;
        RECT  94.02 2.66 94.82 160.929 ;
        RECT  89.02 2.66 89.82 160.929 ;
        RECT  84.02 2.66 84.82 160.96 ;
        RECT  79.02 2.66 79.82 160.96 ;
        RECT  74.02 2.66 74.82 160.929 ;
        RECT  69.02 2.66 69.82 160.929 ;
        RECT  64.02 2.66 64.82 160.929 ;
        RECT  59.02 2.66 59.82 160.929 ;
        RECT  54.02 2.66 54.82 160.96 ;
        RECT  49.02 2.66 49.82 160.929 ;
        RECT  44.02 2.66 44.82 160.929 ;
        RECT  39.02 2.66 39.82 160.929 ;
        RECT  34.02 2.66 34.82 160.929 ;
        RECT  29.02 2.66 29.82 160.96 ;
        RECT  24.02 2.66 24.82 160.96 ;
        RECT  19.02 2.66 19.82 160.929 ;
        RECT  14.02 2.66 14.82 160.929 ;
        RECT  9.02 2.66 9.82 160.929 ;
        RECT  4.02 2.66 4.82 160.929 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  255.62 2.691 256.42 160.929 ;
        RECT  250.62 2.691 251.42 160.929 ;
        RECT  245.62 2.691 246.42 160.929 ;
        RECT  240.62 2.691 241.42 160.929 ;
        RECT  235.62 2.691 236.42 160.929 ;
        RECT  230.62 2.691 231.42 160.929 ;
        RECT  225.62 2.691 226.42 160.929 ;
        RECT  220.62 2.691 221.42 160.929 ;
        RECT  215.62 2.691 216.42 160.929 ;
        RECT  210.62 2.691 211.42 160.929 ;
        RECT  205.62 2.691 206.42 160.929 ;
        RECT  200.62 2.691 201.42 160.929 ;
        RECT  195.62 2.691 196.42 160.929 ;
        RECT  190.62 2.691 191.42 160.929 ;
        RECT  185.62 2.691 186.42 160.929 ;
        RECT  180.62 2.691 181.42 160.929 ;
        RECT  175.62 2.691 176.42 160.929 ;
        RECT  170.62 2.691 171.42 160.929 ;
        RECT  165.62 2.691 166.42 160.929 ;
        RECT  160.62 2.691 161.42 160.929 ;
        RECT  155.62 2.691 156.42 160.929 ;
        RECT  150.62 2.691 151.42 160.929 ;
        RECT  145.62 2.691 146.42 160.929 ;
        RECT  140.62 2.691 141.42 160.929 ;
        RECT  135.62 2.691 136.42 160.929 ;
        RECT  130.62 2.691 131.42 160.929 ;
        RECT  125.62 2.691 126.42 160.929 ;
        RECT  120.62 2.691 121.42 160.929 ;
        RECT  115.62 2.691 116.42 160.929 ;
        RECT  110.62 2.691 111.42 160.929 ;
        RECT  105.62 2.691 106.42 160.929 ;
        RECT  100.62 2.691 101.42 160.929 ;
        RECT  95.62 2.691 96.42 160.929 ;
        RECT  90.62 2.691 91.42 160.929 ;
        RECT  85.62 2.691 86.42 160.929 ;
        RECT  80.62 2.691 81.42 160.929 ;
        RECT  75.62 2.691 76.42 160.929 ;
        RECT  70.62 2.691 71.42 160.929 ;
        RECT  65.62 2.691 66.42 160.929 ;
        RECT  60.62 2.691 61.42 160.929 ;
        RECT  55.62 2.691 56.42 160.929 ;
        RECT  50.62 2.691 51.42 160.929 ;
        RECT  45.62 2.691 46.42 160.929 ;
        RECT  40.62 2.691 41.42 160.929 ;
        RECT  35.62 2.691 36.42 160.929 ;
        RECT  30.62 2.691 31.42 160.929 ;
        RECT  25.62 2.691 26.42 160.929 ;
        RECT  20.62 2.691 21.42 160.929 ;
        RECT  15.62 2.691 16.42 160.929 ;
        RECT  10.62 2.691 11.42 160.929 ;
        RECT  5.62 2.691 6.42 160.929 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  0 0 261.792 162.509 ;
    LAYER LVTP ;
     RECT  0 0 261.792 162.509 ;
    LAYER RVTN ;
     RECT  0 0 261.792 162.509 ;
    LAYER RVTP ;
     RECT  0 0 261.792 162.509 ;
    LAYER SLVTN ;
     RECT  0 0 261.792 162.509 ;
    LAYER SLVTP ;
     RECT  0 0 261.792 162.509 ;
    LAYER M1 ;
     RECT  0 0 261.792 162.509 ;
    LAYER M2 ;
     RECT  0 0 261.792 162.509 ;
    LAYER M3 ;
     RECT  0 0 261.792 162.509 ;
    LAYER M4 ;
     RECT  0 0 261.792 162.509 ;
    LAYER M5 ;
     RECT  0 0 261.792 162.509 ;
    LAYER M6 ;
     RECT  0 0 261.792 162.509 ;
    LAYER M7 ;
     RECT  0 0 261.792 162.509 ;
    LAYER M8 ;
     RECT  0 0 261.792 162.509 ;
    LAYER M9 ;
     RECT  0 0 261.792 162.509 ;
  END
END trenchet_beq
END LIBRARY
