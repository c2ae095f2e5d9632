# bucket_engine abstract, written by make handoff from the final layout
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO bucket_engine
  FOREIGN bucket_engine 0 0 ;
  CLASS BLOCK ;
  SIZE 108.918 BY 423.36 ;
  PIN bk_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.834 254.688 108.918 254.712 ;
    END
  END bk_data[0]
  PIN bk_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.834 254.784 108.918 254.808 ;
    END
  END bk_data[10]
  PIN bk_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.834 254.88 108.918 254.904 ;
    END
  END bk_data[11]
  PIN bk_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.834 256.512 108.918 256.536 ;
    END
  END bk_data[12]
  PIN bk_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.834 254.976 108.918 255 ;
    END
  END bk_data[13]
  PIN bk_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.834 256.128 108.918 256.152 ;
    END
  END bk_data[14]
  PIN bk_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.834 255.072 108.918 255.096 ;
    END
  END bk_data[15]
  PIN bk_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.834 255.168 108.918 255.192 ;
    END
  END bk_data[16]
  PIN bk_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.834 255.264 108.918 255.288 ;
    END
  END bk_data[17]
  PIN bk_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.834 255.36 108.918 255.384 ;
    END
  END bk_data[18]
  PIN bk_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.834 255.456 108.918 255.48 ;
    END
  END bk_data[19]
  PIN bk_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.834 255.552 108.918 255.576 ;
    END
  END bk_data[1]
  PIN bk_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.834 258.24 108.918 258.264 ;
    END
  END bk_data[20]
  PIN bk_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.834 255.648 108.918 255.672 ;
    END
  END bk_data[21]
  PIN bk_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.834 255.744 108.918 255.768 ;
    END
  END bk_data[22]
  PIN bk_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.834 255.84 108.918 255.864 ;
    END
  END bk_data[23]
  PIN bk_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.834 255.936 108.918 255.96 ;
    END
  END bk_data[24]
  PIN bk_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.834 256.032 108.918 256.056 ;
    END
  END bk_data[25]
  PIN bk_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.834 257.376 108.918 257.4 ;
    END
  END bk_data[26]
  PIN bk_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.834 256.224 108.918 256.248 ;
    END
  END bk_data[27]
  PIN bk_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.834 256.32 108.918 256.344 ;
    END
  END bk_data[28]
  PIN bk_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.834 256.416 108.918 256.44 ;
    END
  END bk_data[29]
  PIN bk_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.834 256.608 108.918 256.632 ;
    END
  END bk_data[2]
  PIN bk_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.834 256.704 108.918 256.728 ;
    END
  END bk_data[30]
  PIN bk_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.834 256.8 108.918 256.824 ;
    END
  END bk_data[31]
  PIN bk_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.834 256.992 108.918 257.016 ;
    END
  END bk_data[32]
  PIN bk_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.834 256.896 108.918 256.92 ;
    END
  END bk_data[33]
  PIN bk_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.834 257.088 108.918 257.112 ;
    END
  END bk_data[34]
  PIN bk_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.834 257.184 108.918 257.208 ;
    END
  END bk_data[35]
  PIN bk_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.834 257.664 108.918 257.688 ;
    END
  END bk_data[36]
  PIN bk_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.834 257.28 108.918 257.304 ;
    END
  END bk_data[37]
  PIN bk_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.834 257.472 108.918 257.496 ;
    END
  END bk_data[38]
  PIN bk_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.834 257.568 108.918 257.592 ;
    END
  END bk_data[39]
  PIN bk_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.834 257.76 108.918 257.784 ;
    END
  END bk_data[3]
  PIN bk_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.834 257.856 108.918 257.88 ;
    END
  END bk_data[40]
  PIN bk_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.834 257.952 108.918 257.976 ;
    END
  END bk_data[41]
  PIN bk_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.834 258.048 108.918 258.072 ;
    END
  END bk_data[42]
  PIN bk_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.834 258.144 108.918 258.168 ;
    END
  END bk_data[43]
  PIN bk_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.834 258.336 108.918 258.36 ;
    END
  END bk_data[44]
  PIN bk_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.834 258.432 108.918 258.456 ;
    END
  END bk_data[45]
  PIN bk_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.834 258.528 108.918 258.552 ;
    END
  END bk_data[46]
  PIN bk_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.834 258.624 108.918 258.648 ;
    END
  END bk_data[47]
  PIN bk_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.834 258.816 108.918 258.84 ;
    END
  END bk_data[48]
  PIN bk_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.834 258.72 108.918 258.744 ;
    END
  END bk_data[49]
  PIN bk_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.834 258.912 108.918 258.936 ;
    END
  END bk_data[4]
  PIN bk_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.834 259.008 108.918 259.032 ;
    END
  END bk_data[50]
  PIN bk_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.834 259.104 108.918 259.128 ;
    END
  END bk_data[51]
  PIN bk_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.834 259.2 108.918 259.224 ;
    END
  END bk_data[52]
  PIN bk_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.834 259.296 108.918 259.32 ;
    END
  END bk_data[53]
  PIN bk_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.834 259.584 108.918 259.608 ;
    END
  END bk_data[54]
  PIN bk_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.834 259.488 108.918 259.512 ;
    END
  END bk_data[55]
  PIN bk_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.834 259.392 108.918 259.416 ;
    END
  END bk_data[56]
  PIN bk_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.834 259.68 108.918 259.704 ;
    END
  END bk_data[57]
  PIN bk_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.834 259.776 108.918 259.8 ;
    END
  END bk_data[58]
  PIN bk_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.834 259.872 108.918 259.896 ;
    END
  END bk_data[59]
  PIN bk_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.834 259.968 108.918 259.992 ;
    END
  END bk_data[5]
  PIN bk_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.834 260.064 108.918 260.088 ;
    END
  END bk_data[60]
  PIN bk_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.834 260.16 108.918 260.184 ;
    END
  END bk_data[61]
  PIN bk_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.834 260.256 108.918 260.28 ;
    END
  END bk_data[62]
  PIN bk_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.834 260.352 108.918 260.376 ;
    END
  END bk_data[63]
  PIN bk_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.834 260.448 108.918 260.472 ;
    END
  END bk_data[6]
  PIN bk_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.834 260.544 108.918 260.568 ;
    END
  END bk_data[7]
  PIN bk_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.834 260.64 108.918 260.664 ;
    END
  END bk_data[8]
  PIN bk_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.834 260.736 108.918 260.76 ;
    END
  END bk_data[9]
  PIN bk_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.834 260.832 108.918 260.856 ;
    END
  END bk_ready
  PIN bk_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  108.834 287.712 108.918 287.736 ;
    END
  END bk_valid
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 280.656 0.084 280.68 ;
    END
  END clk
  PIN pt_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 277.92 0.084 277.944 ;
    END
  END pt_data[0]
  PIN pt_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 275.424 0.084 275.448 ;
    END
  END pt_data[10]
  PIN pt_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 273.792 0.084 273.816 ;
    END
  END pt_data[11]
  PIN pt_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 272.736 0.084 272.76 ;
    END
  END pt_data[12]
  PIN pt_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 273.12 0.084 273.144 ;
    END
  END pt_data[13]
  PIN pt_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 273.024 0.084 273.048 ;
    END
  END pt_data[14]
  PIN pt_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 273.696 0.084 273.72 ;
    END
  END pt_data[15]
  PIN pt_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 275.712 0.084 275.736 ;
    END
  END pt_data[16]
  PIN pt_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 273.504 0.084 273.528 ;
    END
  END pt_data[17]
  PIN pt_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 272.256 0.084 272.28 ;
    END
  END pt_data[18]
  PIN pt_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 273.216 0.084 273.24 ;
    END
  END pt_data[19]
  PIN pt_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 280.32 0.084 280.344 ;
    END
  END pt_data[1]
  PIN pt_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 274.752 0.084 274.776 ;
    END
  END pt_data[20]
  PIN pt_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 275.232 0.084 275.256 ;
    END
  END pt_data[21]
  PIN pt_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 275.808 0.084 275.832 ;
    END
  END pt_data[22]
  PIN pt_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 278.4 0.084 278.424 ;
    END
  END pt_data[23]
  PIN pt_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 277.248 0.084 277.272 ;
    END
  END pt_data[24]
  PIN pt_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 276.768 0.084 276.792 ;
    END
  END pt_data[25]
  PIN pt_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 279.744 0.084 279.768 ;
    END
  END pt_data[26]
  PIN pt_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 275.616 0.084 275.64 ;
    END
  END pt_data[27]
  PIN pt_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 274.944 0.084 274.968 ;
    END
  END pt_data[28]
  PIN pt_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 272.64 0.084 272.664 ;
    END
  END pt_data[29]
  PIN pt_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 280.8 0.084 280.824 ;
    END
  END pt_data[2]
  PIN pt_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 273.6 0.084 273.624 ;
    END
  END pt_data[30]
  PIN pt_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 273.888 0.084 273.912 ;
    END
  END pt_data[31]
  PIN pt_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 275.904 0.084 275.928 ;
    END
  END pt_data[32]
  PIN pt_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 274.368 0.084 274.392 ;
    END
  END pt_data[33]
  PIN pt_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 274.56 0.084 274.584 ;
    END
  END pt_data[34]
  PIN pt_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 272.544 0.084 272.568 ;
    END
  END pt_data[35]
  PIN pt_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 275.52 0.084 275.544 ;
    END
  END pt_data[36]
  PIN pt_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 277.056 0.084 277.08 ;
    END
  END pt_data[37]
  PIN pt_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 272.064 0.084 272.088 ;
    END
  END pt_data[38]
  PIN pt_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 275.328 0.084 275.352 ;
    END
  END pt_data[39]
  PIN pt_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 281.088 0.084 281.112 ;
    END
  END pt_data[3]
  PIN pt_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 276.864 0.084 276.888 ;
    END
  END pt_data[40]
  PIN pt_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 276.096 0.084 276.12 ;
    END
  END pt_data[41]
  PIN pt_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 277.824 0.084 277.848 ;
    END
  END pt_data[42]
  PIN pt_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 278.784 0.084 278.808 ;
    END
  END pt_data[43]
  PIN pt_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 279.168 0.084 279.192 ;
    END
  END pt_data[44]
  PIN pt_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 280.128 0.084 280.152 ;
    END
  END pt_data[45]
  PIN pt_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 280.704 0.084 280.728 ;
    END
  END pt_data[46]
  PIN pt_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 281.952 0.084 281.976 ;
    END
  END pt_data[47]
  PIN pt_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 273.408 0.084 273.432 ;
    END
  END pt_data[48]
  PIN pt_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 278.976 0.084 279 ;
    END
  END pt_data[49]
  PIN pt_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 281.376 0.084 281.4 ;
    END
  END pt_data[4]
  PIN pt_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 278.112 0.084 278.136 ;
    END
  END pt_data[50]
  PIN pt_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 277.152 0.084 277.176 ;
    END
  END pt_data[51]
  PIN pt_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 278.016 0.084 278.04 ;
    END
  END pt_data[52]
  PIN pt_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 280.032 0.084 280.056 ;
    END
  END pt_data[53]
  PIN pt_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 276.48 0.084 276.504 ;
    END
  END pt_data[54]
  PIN pt_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 276.192 0.084 276.216 ;
    END
  END pt_data[55]
  PIN pt_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 272.448 0.084 272.472 ;
    END
  END pt_data[56]
  PIN pt_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 272.16 0.084 272.184 ;
    END
  END pt_data[57]
  PIN pt_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 272.352 0.084 272.376 ;
    END
  END pt_data[58]
  PIN pt_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 276.576 0.084 276.6 ;
    END
  END pt_data[59]
  PIN pt_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 279.264 0.084 279.288 ;
    END
  END pt_data[5]
  PIN pt_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 276.384 0.084 276.408 ;
    END
  END pt_data[60]
  PIN pt_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 274.272 0.084 274.296 ;
    END
  END pt_data[61]
  PIN pt_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 279.552 0.084 279.576 ;
    END
  END pt_data[62]
  PIN pt_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 280.608 0.084 280.632 ;
    END
  END pt_data[63]
  PIN pt_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 279.072 0.084 279.096 ;
    END
  END pt_data[6]
  PIN pt_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 277.344 0.084 277.368 ;
    END
  END pt_data[7]
  PIN pt_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 274.656 0.084 274.68 ;
    END
  END pt_data[8]
  PIN pt_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 273.984 0.084 274.008 ;
    END
  END pt_data[9]
  PIN pt_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 285.6 0.084 285.624 ;
    END
  END pt_ready
  PIN pt_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 283.296 0.084 283.32 ;
    END
  END pt_valid
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.608 423.276 16.632 423.36 ;
    END
  END ring_clk
  PIN ring_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.256 423.276 20.28 423.36 ;
    END
  END ring_in_data[0]
  PIN ring_in_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.536 423.276 13.56 423.36 ;
    END
  END ring_in_data[10]
  PIN ring_in_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.016 423.276 14.04 423.36 ;
    END
  END ring_in_data[11]
  PIN ring_in_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.92 423.276 13.944 423.36 ;
    END
  END ring_in_data[12]
  PIN ring_in_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.728 423.276 13.752 423.36 ;
    END
  END ring_in_data[13]
  PIN ring_in_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.824 423.276 13.848 423.36 ;
    END
  END ring_in_data[14]
  PIN ring_in_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.44 423.276 13.464 423.36 ;
    END
  END ring_in_data[15]
  PIN ring_in_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.008 423.276 19.032 423.36 ;
    END
  END ring_in_data[16]
  PIN ring_in_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.76 423.276 17.784 423.36 ;
    END
  END ring_in_data[17]
  PIN ring_in_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.8 423.276 16.824 423.36 ;
    END
  END ring_in_data[18]
  PIN ring_in_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.952 423.276 17.976 423.36 ;
    END
  END ring_in_data[19]
  PIN ring_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.16 423.276 20.184 423.36 ;
    END
  END ring_in_data[1]
  PIN ring_in_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.048 423.276 18.072 423.36 ;
    END
  END ring_in_data[20]
  PIN ring_in_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.144 423.276 18.168 423.36 ;
    END
  END ring_in_data[21]
  PIN ring_in_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.24 423.276 18.264 423.36 ;
    END
  END ring_in_data[22]
  PIN ring_in_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.392 423.276 19.416 423.36 ;
    END
  END ring_in_data[23]
  PIN ring_in_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.488 423.276 19.512 423.36 ;
    END
  END ring_in_data[24]
  PIN ring_in_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.896 423.276 16.92 423.36 ;
    END
  END ring_in_data[25]
  PIN ring_in_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.088 423.276 17.112 423.36 ;
    END
  END ring_in_data[26]
  PIN ring_in_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.992 423.276 17.016 423.36 ;
    END
  END ring_in_data[27]
  PIN ring_in_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.472 423.276 17.496 423.36 ;
    END
  END ring_in_data[28]
  PIN ring_in_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.376 423.276 17.4 423.36 ;
    END
  END ring_in_data[29]
  PIN ring_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.448 423.276 20.472 423.36 ;
    END
  END ring_in_data[2]
  PIN ring_in_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.184 423.276 17.208 423.36 ;
    END
  END ring_in_data[30]
  PIN ring_in_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.568 423.276 17.592 423.36 ;
    END
  END ring_in_data[31]
  PIN ring_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.64 423.276 20.664 423.36 ;
    END
  END ring_in_data[3]
  PIN ring_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.544 423.276 20.568 423.36 ;
    END
  END ring_in_data[4]
  PIN ring_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.776 423.276 19.8 423.36 ;
    END
  END ring_in_data[5]
  PIN ring_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.912 423.276 18.936 423.36 ;
    END
  END ring_in_data[6]
  PIN ring_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.4 423.276 14.424 423.36 ;
    END
  END ring_in_data[7]
  PIN ring_in_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.112 423.276 14.136 423.36 ;
    END
  END ring_in_data[8]
  PIN ring_in_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.632 423.276 13.656 423.36 ;
    END
  END ring_in_data[9]
  PIN ring_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.28 423.276 17.304 423.36 ;
    END
  END ring_in_valid
  PIN ring_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.256 0 20.28 0.084 ;
    END
  END ring_out_data[0]
  PIN ring_out_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.536 0 13.56 0.084 ;
    END
  END ring_out_data[10]
  PIN ring_out_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.016 0 14.04 0.084 ;
    END
  END ring_out_data[11]
  PIN ring_out_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.92 0 13.944 0.084 ;
    END
  END ring_out_data[12]
  PIN ring_out_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.728 0 13.752 0.084 ;
    END
  END ring_out_data[13]
  PIN ring_out_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.824 0 13.848 0.084 ;
    END
  END ring_out_data[14]
  PIN ring_out_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.44 0 13.464 0.084 ;
    END
  END ring_out_data[15]
  PIN ring_out_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.008 0 19.032 0.084 ;
    END
  END ring_out_data[16]
  PIN ring_out_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.76 0 17.784 0.084 ;
    END
  END ring_out_data[17]
  PIN ring_out_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.8 0 16.824 0.084 ;
    END
  END ring_out_data[18]
  PIN ring_out_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.952 0 17.976 0.084 ;
    END
  END ring_out_data[19]
  PIN ring_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.16 0 20.184 0.084 ;
    END
  END ring_out_data[1]
  PIN ring_out_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.048 0 18.072 0.084 ;
    END
  END ring_out_data[20]
  PIN ring_out_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.144 0 18.168 0.084 ;
    END
  END ring_out_data[21]
  PIN ring_out_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.24 0 18.264 0.084 ;
    END
  END ring_out_data[22]
  PIN ring_out_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.392 0 19.416 0.084 ;
    END
  END ring_out_data[23]
  PIN ring_out_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.488 0 19.512 0.084 ;
    END
  END ring_out_data[24]
  PIN ring_out_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.896 0 16.92 0.084 ;
    END
  END ring_out_data[25]
  PIN ring_out_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.088 0 17.112 0.084 ;
    END
  END ring_out_data[26]
  PIN ring_out_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.992 0 17.016 0.084 ;
    END
  END ring_out_data[27]
  PIN ring_out_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.472 0 17.496 0.084 ;
    END
  END ring_out_data[28]
  PIN ring_out_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.376 0 17.4 0.084 ;
    END
  END ring_out_data[29]
  PIN ring_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.448 0 20.472 0.084 ;
    END
  END ring_out_data[2]
  PIN ring_out_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.184 0 17.208 0.084 ;
    END
  END ring_out_data[30]
  PIN ring_out_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.568 0 17.592 0.084 ;
    END
  END ring_out_data[31]
  PIN ring_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.64 0 20.664 0.084 ;
    END
  END ring_out_data[3]
  PIN ring_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.544 0 20.568 0.084 ;
    END
  END ring_out_data[4]
  PIN ring_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.776 0 19.8 0.084 ;
    END
  END ring_out_data[5]
  PIN ring_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.912 0 18.936 0.084 ;
    END
  END ring_out_data[6]
  PIN ring_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.4 0 14.424 0.084 ;
    END
  END ring_out_data[7]
  PIN ring_out_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.112 0 14.136 0.084 ;
    END
  END ring_out_data[8]
  PIN ring_out_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.632 0 13.656 0.084 ;
    END
  END ring_out_data[9]
  PIN ring_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.28 0 17.304 0.084 ;
    END
  END ring_out_valid
  PIN ring_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.664 423.276 17.688 423.36 ;
    END
  END ring_rst_n
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 306.24 0.084 306.264 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.384 423.276 60.408 423.36 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108.096 423.276 108.12 423.36 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108 423.276 108.024 423.36 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.904 423.276 107.928 423.36 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.808 423.276 107.832 423.36 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.712 423.276 107.736 423.36 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.616 423.276 107.64 423.36 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.848 423.276 106.872 423.36 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  0.768 423.276 0.792 423.36 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108.096 0 108.12 0.084 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108 0 108.024 0.084 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.904 0 107.928 0.084 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.808 0 107.832 0.084 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.712 0 107.736 0.084 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.616 0 107.64 0.084 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.848 0 106.872 0.084 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  0.768 0 0.792 0.084 ;
    END
  END scan_out[7]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.704 423.276 16.728 423.36 ;
    END
  END test_mode
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  93.66 423.32 95.26 423.36 ;
        RECT  93.66 0 95.26 0.04 ;
        RECT  93.66 0 95.26 423.36 ;
        RECT  72.06 423.32 73.66 423.36 ;
        RECT  72.06 0 73.66 0.04 ;
        RECT  72.06 0 73.66 423.36 ;
        RECT  50.46 423.32 52.06 423.36 ;
        RECT  50.46 0 52.06 0.04 ;
        RECT  50.46 0 52.06 423.36 ;
        RECT  28.86 423.32 30.46 423.36 ;
        RECT  28.86 0 30.46 0.04 ;
        RECT  28.86 0 30.46 423.36 ;
        RECT  7.26 423.32 8.86 423.36 ;
        RECT  7.26 0 8.86 0.04 ;
        RECT  7.26 0 8.86 423.36 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  90.46 423.32 92.06 423.36 ;
        RECT  90.46 0 92.06 0.04 ;
        RECT  90.46 0 92.06 423.36 ;
        RECT  68.86 423.32 70.46 423.36 ;
        RECT  68.86 0 70.46 0.04 ;
        RECT  68.86 0 70.46 423.36 ;
        RECT  47.26 423.32 48.86 423.36 ;
        RECT  47.26 0 48.86 0.04 ;
        RECT  47.26 0 48.86 423.36 ;
        RECT  25.66 423.32 27.26 423.36 ;
        RECT  25.66 0 27.26 0.04 ;
        RECT  25.66 0 27.26 423.36 ;
        RECT  4.06 423.32 5.66 423.36 ;
        RECT  4.06 0 5.66 0.04 ;
        RECT  4.06 0 5.66 423.36 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
     RECT  0 0 108.918 423.36 ;
    LAYER LVTP ;
     RECT  0 0 108.918 423.36 ;
    LAYER RVTN ;
     RECT  0 0 108.918 423.36 ;
    LAYER RVTP ;
     RECT  0 0 108.918 423.36 ;
    LAYER SLVTN ;
     RECT  0 0 108.918 423.36 ;
    LAYER SLVTP ;
     RECT  0 0 108.918 423.36 ;
    LAYER M1 ;
     RECT  0 0 108.918 423.36 ;
    LAYER M2 ;
     RECT  0 0 108.918 423.36 ;
    LAYER M3 ;
     RECT  0 0 108.918 423.36 ;
    LAYER M4 ;
     RECT  0 0 108.918 423.36 ;
    LAYER M5 ;
     RECT  0 0 108.918 423.36 ;
    LAYER M6 ;
     RECT  0 0 108.918 423.36 ;
    LAYER M7 ;
     RECT  0 0 108.918 423.36 ;
    LAYER M8 ;
     RECT  0 0 108.918 423.36 ;
    LAYER M9 ;
     RECT  0 0 108.918 423.36 ;
  END
END bucket_engine
END LIBRARY
