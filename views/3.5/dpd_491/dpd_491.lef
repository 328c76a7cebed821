# dpd_491 abstract, written by make views (flow/abstract.tcl)
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO dpd_491
  FOREIGN dpd_491 0 0 ;
  CLASS BLOCK ;
  SIZE 259.362 BY 168.48 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  255.16 2.151 256.76 166.329 ;
        RECT  249.76 2.151 251.36 166.329 ;
        RECT  244.36 2.151 245.96 166.329 ;
        RECT  238.96 2.151 240.56 166.329 ;
        RECT  233.56 2.151 235.16 166.329 ;
        RECT  228.16 2.151 229.76 166.329 ;
        RECT  222.76 2.151 224.36 166.329 ;
        RECT  217.36 2.151 218.96 166.329 ;
        RECT  211.96 2.151 213.56 166.329 ;
        RECT  206.56 2.151 208.16 166.329 ;
        RECT  201.16 2.151 202.76 166.329 ;
        RECT  195.76 2.151 197.36 166.329 ;
        RECT  190.36 2.151 191.96 166.329 ;
        RECT  184.96 2.151 186.56 166.329 ;
        RECT  179.56 2.151 181.16 166.329 ;
        RECT  174.16 2.151 175.76 166.329 ;
        RECT  168.76 2.151 170.36 166.329 ;
        RECT  163.36 2.151 164.96 166.329 ;
        RECT  157.96 2.151 159.56 166.329 ;
        RECT  152.56 2.151 154.16 166.329 ;
        RECT  147.16 2.151 148.76 166.329 ;
        RECT  141.76 2.151 143.36 166.329 ;
        RECT  136.36 2.151 137.96 166.329 ;
        RECT  130.96 2.151 132.56 166.329 ;
        RECT  125.56 2.151 127.16 166.329 ;
        RECT  120.16 2.151 121.76 166.329 ;
        RECT  114.76 2.151 116.36 166.329 ;
        RECT  109.36 2.151 110.96 166.329 ;
        RECT  103.96 2.151 105.56 166.329 ;
        RECT  98.56 2.151 100.16 166.329 ;
        RECT  93.16 2.151 94.76 166.329 ;
        RECT  87.76 2.151 89.36 166.329 ;
        RECT  82.36 2.151 83.96 166.329 ;
        RECT  76.96 2.151 78.56 166.329 ;
        RECT  71.56 2.151 73.16 166.329 ;
        RECT  66.16 2.151 67.76 166.329 ;
        RECT  60.76 2.151 62.36 166.329 ;
        RECT  55.36 2.151 56.96 166.329 ;
        RECT  49.96 2.151 51.56 166.329 ;
        RECT  44.56 2.151 46.16 166.329 ;
        RECT  39.16 2.151 40.76 166.329 ;
        RECT  33.76 2.151 35.36 166.329 ;
        RECT  28.36 2.151 29.96 166.329 ;
        RECT  22.96 2.151 24.56 166.329 ;
        RECT  17.56 2.151 19.16 166.329 ;
        RECT  12.16 2.151 13.76 166.329 ;
        RECT  6.76 2.151 8.36 166.329 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  252.46 2.151 254.06 166.329 ;
        RECT  247.06 2.151 248.66 166.329 ;
        RECT  241.66 2.151 243.26 166.329 ;
        RECT  236.26 2.151 237.86 166.329 ;
        RECT  230.86 2.151 232.46 166.329 ;
        RECT  225.46 2.151 227.06 166.329 ;
        RECT  220.06 2.151 221.66 166.329 ;
        RECT  214.66 2.151 216.26 166.329 ;
        RECT  209.26 2.151 210.86 166.329 ;
        RECT  203.86 2.151 205.46 166.329 ;
        RECT  198.46 2.151 200.06 166.329 ;
        RECT  193.06 2.151 194.66 166.329 ;
        RECT  187.66 2.151 189.26 166.329 ;
        RECT  182.26 2.151 183.86 166.329 ;
        RECT  176.86 2.151 178.46 166.329 ;
        RECT  171.46 2.151 173.06 166.329 ;
        RECT  166.06 2.151 167.66 166.329 ;
        RECT  160.66 2.151 162.26 166.329 ;
        RECT  155.26 2.151 156.86 166.329 ;
        RECT  149.86 2.151 151.46 166.329 ;
        RECT  144.46 2.151 146.06 166.329 ;
        RECT  139.06 2.151 140.66 166.329 ;
        RECT  133.66 2.151 135.26 166.329 ;
        RECT  128.26 2.151 129.86 166.329 ;
        RECT  122.86 2.151 124.46 166.329 ;
        RECT  117.46 2.151 119.06 166.329 ;
        RECT  112.06 2.151 113.66 166.329 ;
        RECT  106.66 2.151 108.26 166.329 ;
        RECT  101.26 2.151 102.86 166.329 ;
        RECT  95.86 2.151 97.46 166.329 ;
        RECT  90.46 2.151 92.06 166.329 ;
        RECT  85.06 2.151 86.66 166.329 ;
        RECT  79.66 2.151 81.26 166.329 ;
        RECT  74.26 2.151 75.86 166.329 ;
        RECT  68.86 2.151 70.46 166.329 ;
        RECT  63.46 2.151 65.06 166.329 ;
        RECT  58.06 2.151 59.66 166.329 ;
        RECT  52.66 2.151 54.26 166.329 ;
        RECT  47.26 2.151 48.86 166.329 ;
        RECT  41.86 2.151 43.46 166.329 ;
        RECT  36.46 2.151 38.06 166.329 ;
        RECT  31.06 2.151 32.66 166.329 ;
        RECT  25.66 2.151 27.26 166.329 ;
        RECT  20.26 2.151 21.86 166.329 ;
        RECT  14.86 2.151 16.46 166.329 ;
        RECT  9.46 2.151 11.06 166.329 ;
        RECT  4.06 2.151 5.66 166.329 ;
    END
  END VSS
  PIN ahb_haddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.648 0 123.672 0.084 ;
    END
  END ahb_haddr[0]
  PIN ahb_haddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.216 0 123.24 0.084 ;
    END
  END ahb_haddr[1]
  PIN ahb_haddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.784 0 122.808 0.084 ;
    END
  END ahb_haddr[2]
  PIN ahb_haddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.352 0 122.376 0.084 ;
    END
  END ahb_haddr[3]
  PIN ahb_haddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.92 0 121.944 0.084 ;
    END
  END ahb_haddr[4]
  PIN ahb_haddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.536 0 121.56 0.084 ;
    END
  END ahb_haddr[5]
  PIN ahb_haddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.104 0 121.128 0.084 ;
    END
  END ahb_haddr[6]
  PIN ahb_haddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.672 0 120.696 0.084 ;
    END
  END ahb_haddr[7]
  PIN ahb_haddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.24 0 120.264 0.084 ;
    END
  END ahb_haddr[8]
  PIN ahb_haddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.808 0 119.832 0.084 ;
    END
  END ahb_haddr[9]
  PIN ahb_haddr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.376 0 119.4 0.084 ;
    END
  END ahb_haddr[10]
  PIN ahb_haddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.944 0 118.968 0.084 ;
    END
  END ahb_haddr[11]
  PIN ahb_haddr[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.56 0 118.584 0.084 ;
    END
  END ahb_haddr[12]
  PIN ahb_haddr[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.128 0 118.152 0.084 ;
    END
  END ahb_haddr[13]
  PIN ahb_haddr[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.696 0 117.72 0.084 ;
    END
  END ahb_haddr[14]
  PIN ahb_haddr[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.264 0 117.288 0.084 ;
    END
  END ahb_haddr[15]
  PIN ahb_hrdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.384 0 102.408 0.084 ;
    END
  END ahb_hrdata[0]
  PIN ahb_hrdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102 0 102.024 0.084 ;
    END
  END ahb_hrdata[1]
  PIN ahb_hrdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.568 0 101.592 0.084 ;
    END
  END ahb_hrdata[2]
  PIN ahb_hrdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.136 0 101.16 0.084 ;
    END
  END ahb_hrdata[3]
  PIN ahb_hrdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.704 0 100.728 0.084 ;
    END
  END ahb_hrdata[4]
  PIN ahb_hrdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.272 0 100.296 0.084 ;
    END
  END ahb_hrdata[5]
  PIN ahb_hrdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.84 0 99.864 0.084 ;
    END
  END ahb_hrdata[6]
  PIN ahb_hrdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.408 0 99.432 0.084 ;
    END
  END ahb_hrdata[7]
  PIN ahb_hrdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.024 0 99.048 0.084 ;
    END
  END ahb_hrdata[8]
  PIN ahb_hrdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.592 0 98.616 0.084 ;
    END
  END ahb_hrdata[9]
  PIN ahb_hrdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.16 0 98.184 0.084 ;
    END
  END ahb_hrdata[10]
  PIN ahb_hrdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.728 0 97.752 0.084 ;
    END
  END ahb_hrdata[11]
  PIN ahb_hrdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.296 0 97.32 0.084 ;
    END
  END ahb_hrdata[12]
  PIN ahb_hrdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.864 0 96.888 0.084 ;
    END
  END ahb_hrdata[13]
  PIN ahb_hrdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.48 0 96.504 0.084 ;
    END
  END ahb_hrdata[14]
  PIN ahb_hrdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.048 0 96.072 0.084 ;
    END
  END ahb_hrdata[15]
  PIN ahb_hrdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.616 0 95.64 0.084 ;
    END
  END ahb_hrdata[16]
  PIN ahb_hrdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.184 0 95.208 0.084 ;
    END
  END ahb_hrdata[17]
  PIN ahb_hrdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.752 0 94.776 0.084 ;
    END
  END ahb_hrdata[18]
  PIN ahb_hrdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.32 0 94.344 0.084 ;
    END
  END ahb_hrdata[19]
  PIN ahb_hrdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.888 0 93.912 0.084 ;
    END
  END ahb_hrdata[20]
  PIN ahb_hrdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.504 0 93.528 0.084 ;
    END
  END ahb_hrdata[21]
  PIN ahb_hrdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.072 0 93.096 0.084 ;
    END
  END ahb_hrdata[22]
  PIN ahb_hrdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.64 0 92.664 0.084 ;
    END
  END ahb_hrdata[23]
  PIN ahb_hrdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.208 0 92.232 0.084 ;
    END
  END ahb_hrdata[24]
  PIN ahb_hrdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.776 0 91.8 0.084 ;
    END
  END ahb_hrdata[25]
  PIN ahb_hrdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.344 0 91.368 0.084 ;
    END
  END ahb_hrdata[26]
  PIN ahb_hrdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.96 0 90.984 0.084 ;
    END
  END ahb_hrdata[27]
  PIN ahb_hrdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.528 0 90.552 0.084 ;
    END
  END ahb_hrdata[28]
  PIN ahb_hrdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.096 0 90.12 0.084 ;
    END
  END ahb_hrdata[29]
  PIN ahb_hrdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.664 0 89.688 0.084 ;
    END
  END ahb_hrdata[30]
  PIN ahb_hrdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.232 0 89.256 0.084 ;
    END
  END ahb_hrdata[31]
  PIN ahb_hready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.056 0 127.08 0.084 ;
    END
  END ahb_hready
  PIN ahb_hreadyout
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.816 0 102.84 0.084 ;
    END
  END ahb_hreadyout
  PIN ahb_hresp
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.248 0 103.272 0.084 ;
    END
  END ahb_hresp
  PIN ahb_hsel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  126.624 0 126.648 0.084 ;
    END
  END ahb_hsel
  PIN ahb_hsize[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  125.76 0 125.784 0.084 ;
    END
  END ahb_hsize[0]
  PIN ahb_hsize[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  125.328 0 125.352 0.084 ;
    END
  END ahb_hsize[1]
  PIN ahb_hsize[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.896 0 124.92 0.084 ;
    END
  END ahb_hsize[2]
  PIN ahb_htrans[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.464 0 124.488 0.084 ;
    END
  END ahb_htrans[0]
  PIN ahb_htrans[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.08 0 124.104 0.084 ;
    END
  END ahb_htrans[1]
  PIN ahb_hwdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.832 0 116.856 0.084 ;
    END
  END ahb_hwdata[0]
  PIN ahb_hwdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.4 0 116.424 0.084 ;
    END
  END ahb_hwdata[1]
  PIN ahb_hwdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.016 0 116.04 0.084 ;
    END
  END ahb_hwdata[2]
  PIN ahb_hwdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.584 0 115.608 0.084 ;
    END
  END ahb_hwdata[3]
  PIN ahb_hwdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.152 0 115.176 0.084 ;
    END
  END ahb_hwdata[4]
  PIN ahb_hwdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.72 0 114.744 0.084 ;
    END
  END ahb_hwdata[5]
  PIN ahb_hwdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.288 0 114.312 0.084 ;
    END
  END ahb_hwdata[6]
  PIN ahb_hwdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.856 0 113.88 0.084 ;
    END
  END ahb_hwdata[7]
  PIN ahb_hwdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.424 0 113.448 0.084 ;
    END
  END ahb_hwdata[8]
  PIN ahb_hwdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.04 0 113.064 0.084 ;
    END
  END ahb_hwdata[9]
  PIN ahb_hwdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.608 0 112.632 0.084 ;
    END
  END ahb_hwdata[10]
  PIN ahb_hwdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.176 0 112.2 0.084 ;
    END
  END ahb_hwdata[11]
  PIN ahb_hwdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  111.744 0 111.768 0.084 ;
    END
  END ahb_hwdata[12]
  PIN ahb_hwdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  111.312 0 111.336 0.084 ;
    END
  END ahb_hwdata[13]
  PIN ahb_hwdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.88 0 110.904 0.084 ;
    END
  END ahb_hwdata[14]
  PIN ahb_hwdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.496 0 110.52 0.084 ;
    END
  END ahb_hwdata[15]
  PIN ahb_hwdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.064 0 110.088 0.084 ;
    END
  END ahb_hwdata[16]
  PIN ahb_hwdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  109.632 0 109.656 0.084 ;
    END
  END ahb_hwdata[17]
  PIN ahb_hwdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  109.2 0 109.224 0.084 ;
    END
  END ahb_hwdata[18]
  PIN ahb_hwdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108.768 0 108.792 0.084 ;
    END
  END ahb_hwdata[19]
  PIN ahb_hwdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108.336 0 108.36 0.084 ;
    END
  END ahb_hwdata[20]
  PIN ahb_hwdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.904 0 107.928 0.084 ;
    END
  END ahb_hwdata[21]
  PIN ahb_hwdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.52 0 107.544 0.084 ;
    END
  END ahb_hwdata[22]
  PIN ahb_hwdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.088 0 107.112 0.084 ;
    END
  END ahb_hwdata[23]
  PIN ahb_hwdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.656 0 106.68 0.084 ;
    END
  END ahb_hwdata[24]
  PIN ahb_hwdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.224 0 106.248 0.084 ;
    END
  END ahb_hwdata[25]
  PIN ahb_hwdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.792 0 105.816 0.084 ;
    END
  END ahb_hwdata[26]
  PIN ahb_hwdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.36 0 105.384 0.084 ;
    END
  END ahb_hwdata[27]
  PIN ahb_hwdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.928 0 104.952 0.084 ;
    END
  END ahb_hwdata[28]
  PIN ahb_hwdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.544 0 104.568 0.084 ;
    END
  END ahb_hwdata[29]
  PIN ahb_hwdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.112 0 104.136 0.084 ;
    END
  END ahb_hwdata[30]
  PIN ahb_hwdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.68 0 103.704 0.084 ;
    END
  END ahb_hwdata[31]
  PIN ahb_hwrite
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  126.192 0 126.216 0.084 ;
    END
  END ahb_hwrite
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.648 0 129.672 0.084 ;
    END
  END clk_core
  PIN clk_div4_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  134.304 0 134.328 0.084 ;
    END
  END clk_div4_out
  PIN fb_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 88.384 0.07 88.416 ;
    END
  END fb_in_data[0]
  PIN fb_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 88.896 0.07 88.928 ;
    END
  END fb_in_data[1]
  PIN fb_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 89.344 0.07 89.376 ;
    END
  END fb_in_data[2]
  PIN fb_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 89.792 0.07 89.824 ;
    END
  END fb_in_data[3]
  PIN fb_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 90.304 0.07 90.336 ;
    END
  END fb_in_data[4]
  PIN fb_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 90.752 0.07 90.784 ;
    END
  END fb_in_data[5]
  PIN fb_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 91.264 0.07 91.296 ;
    END
  END fb_in_data[6]
  PIN fb_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 91.712 0.07 91.744 ;
    END
  END fb_in_data[7]
  PIN fb_in_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 92.224 0.07 92.256 ;
    END
  END fb_in_data[8]
  PIN fb_in_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 92.672 0.07 92.704 ;
    END
  END fb_in_data[9]
  PIN fb_in_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 93.12 0.07 93.152 ;
    END
  END fb_in_data[10]
  PIN fb_in_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 93.632 0.07 93.664 ;
    END
  END fb_in_data[11]
  PIN fb_in_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 94.08 0.07 94.112 ;
    END
  END fb_in_data[12]
  PIN fb_in_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 94.592 0.07 94.624 ;
    END
  END fb_in_data[13]
  PIN fb_in_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 95.04 0.07 95.072 ;
    END
  END fb_in_data[14]
  PIN fb_in_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 95.552 0.07 95.584 ;
    END
  END fb_in_data[15]
  PIN fb_in_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 96 0.07 96.032 ;
    END
  END fb_in_data[16]
  PIN fb_in_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 96.448 0.07 96.48 ;
    END
  END fb_in_data[17]
  PIN fb_in_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 96.96 0.07 96.992 ;
    END
  END fb_in_data[18]
  PIN fb_in_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 97.408 0.07 97.44 ;
    END
  END fb_in_data[19]
  PIN fb_in_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 97.92 0.07 97.952 ;
    END
  END fb_in_data[20]
  PIN fb_in_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 98.368 0.07 98.4 ;
    END
  END fb_in_data[21]
  PIN fb_in_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 98.816 0.07 98.848 ;
    END
  END fb_in_data[22]
  PIN fb_in_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 99.328 0.07 99.36 ;
    END
  END fb_in_data[23]
  PIN fb_in_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 99.776 0.07 99.808 ;
    END
  END fb_in_data[24]
  PIN fb_in_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 100.288 0.07 100.32 ;
    END
  END fb_in_data[25]
  PIN fb_in_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 100.736 0.07 100.768 ;
    END
  END fb_in_data[26]
  PIN fb_in_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 101.248 0.07 101.28 ;
    END
  END fb_in_data[27]
  PIN fb_in_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 101.696 0.07 101.728 ;
    END
  END fb_in_data[28]
  PIN fb_in_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 102.144 0.07 102.176 ;
    END
  END fb_in_data[29]
  PIN fb_in_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 102.656 0.07 102.688 ;
    END
  END fb_in_data[30]
  PIN fb_in_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 103.104 0.07 103.136 ;
    END
  END fb_in_data[31]
  PIN fb_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 103.616 0.07 103.648 ;
    END
  END fb_in_valid
  PIN hclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.688 0 128.712 0.084 ;
    END
  END hclk
  PIN hresetn
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.44 0 127.464 0.084 ;
    END
  END hresetn
  PIN rst_core_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132.192 0 132.216 0.084 ;
    END
  END rst_core_n
  PIN scan_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.656 0 130.68 0.084 ;
    END
  END scan_clk
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  136.368 0 136.392 0.084 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  153.072 0 153.096 0.084 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  152.016 0 152.04 0.084 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  151.008 0 151.032 0.084 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  149.952 0 149.976 0.084 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  148.896 0 148.92 0.084 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  147.84 0 147.864 0.084 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  146.832 0 146.856 0.084 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  145.776 0 145.8 0.084 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.72 0 144.744 0.084 ;
    END
  END scan_in[8]
  PIN scan_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.664 0 143.688 0.084 ;
    END
  END scan_in[9]
  PIN scan_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.656 0 142.68 0.084 ;
    END
  END scan_in[10]
  PIN scan_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.6 0 141.624 0.084 ;
    END
  END scan_in[11]
  PIN scan_in[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.544 0 140.568 0.084 ;
    END
  END scan_in[12]
  PIN scan_in[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.488 0 139.512 0.084 ;
    END
  END scan_in[13]
  PIN scan_in[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138.48 0 138.504 0.084 ;
    END
  END scan_in[14]
  PIN scan_in[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.424 0 137.448 0.084 ;
    END
  END scan_in[15]
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  135.312 0 135.336 0.084 ;
    END
  END scan_mode
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  169.776 0 169.8 0.084 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  168.72 0 168.744 0.084 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  167.712 0 167.736 0.084 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  166.656 0 166.68 0.084 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  165.6 0 165.624 0.084 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  164.544 0 164.568 0.084 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  163.536 0 163.56 0.084 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  162.48 0 162.504 0.084 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  161.424 0 161.448 0.084 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  160.368 0 160.392 0.084 ;
    END
  END scan_out[9]
  PIN scan_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  159.36 0 159.384 0.084 ;
    END
  END scan_out[10]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  158.304 0 158.328 0.084 ;
    END
  END scan_out[11]
  PIN scan_out[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  157.248 0 157.272 0.084 ;
    END
  END scan_out[12]
  PIN scan_out[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  156.192 0 156.216 0.084 ;
    END
  END scan_out[13]
  PIN scan_out[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  155.184 0 155.208 0.084 ;
    END
  END scan_out[14]
  PIN scan_out[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  154.128 0 154.152 0.084 ;
    END
  END scan_out[15]
  PIN slot_strobe
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  133.248 0 133.272 0.084 ;
    END
  END slot_strobe
  PIN tx_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 104.064 0.07 104.096 ;
    END
  END tx_in_data[0]
  PIN tx_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 104.576 0.07 104.608 ;
    END
  END tx_in_data[1]
  PIN tx_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 105.024 0.07 105.056 ;
    END
  END tx_in_data[2]
  PIN tx_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 105.472 0.07 105.504 ;
    END
  END tx_in_data[3]
  PIN tx_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 105.984 0.07 106.016 ;
    END
  END tx_in_data[4]
  PIN tx_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 106.432 0.07 106.464 ;
    END
  END tx_in_data[5]
  PIN tx_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 106.944 0.07 106.976 ;
    END
  END tx_in_data[6]
  PIN tx_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 107.392 0.07 107.424 ;
    END
  END tx_in_data[7]
  PIN tx_in_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 107.84 0.07 107.872 ;
    END
  END tx_in_data[8]
  PIN tx_in_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 108.352 0.07 108.384 ;
    END
  END tx_in_data[9]
  PIN tx_in_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 108.8 0.07 108.832 ;
    END
  END tx_in_data[10]
  PIN tx_in_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 109.312 0.07 109.344 ;
    END
  END tx_in_data[11]
  PIN tx_in_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 109.76 0.07 109.792 ;
    END
  END tx_in_data[12]
  PIN tx_in_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 110.272 0.07 110.304 ;
    END
  END tx_in_data[13]
  PIN tx_in_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 110.72 0.07 110.752 ;
    END
  END tx_in_data[14]
  PIN tx_in_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 111.168 0.07 111.2 ;
    END
  END tx_in_data[15]
  PIN tx_in_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 111.68 0.07 111.712 ;
    END
  END tx_in_data[16]
  PIN tx_in_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 112.128 0.07 112.16 ;
    END
  END tx_in_data[17]
  PIN tx_in_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 112.64 0.07 112.672 ;
    END
  END tx_in_data[18]
  PIN tx_in_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 113.088 0.07 113.12 ;
    END
  END tx_in_data[19]
  PIN tx_in_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 113.6 0.07 113.632 ;
    END
  END tx_in_data[20]
  PIN tx_in_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 114.048 0.07 114.08 ;
    END
  END tx_in_data[21]
  PIN tx_in_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 114.496 0.07 114.528 ;
    END
  END tx_in_data[22]
  PIN tx_in_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 115.008 0.07 115.04 ;
    END
  END tx_in_data[23]
  PIN tx_in_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 115.456 0.07 115.488 ;
    END
  END tx_in_data[24]
  PIN tx_in_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 115.968 0.07 116 ;
    END
  END tx_in_data[25]
  PIN tx_in_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 116.416 0.07 116.448 ;
    END
  END tx_in_data[26]
  PIN tx_in_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 116.864 0.07 116.896 ;
    END
  END tx_in_data[27]
  PIN tx_in_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 117.376 0.07 117.408 ;
    END
  END tx_in_data[28]
  PIN tx_in_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 117.824 0.07 117.856 ;
    END
  END tx_in_data[29]
  PIN tx_in_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 118.336 0.07 118.368 ;
    END
  END tx_in_data[30]
  PIN tx_in_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 118.784 0.07 118.816 ;
    END
  END tx_in_data[31]
  PIN tx_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 119.296 0.07 119.328 ;
    END
  END tx_in_valid
  PIN tx_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  259.292 88.64 259.362 88.672 ;
    END
  END tx_out_data[0]
  PIN tx_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  259.292 89.6 259.362 89.632 ;
    END
  END tx_out_data[1]
  PIN tx_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  259.292 90.56 259.362 90.592 ;
    END
  END tx_out_data[2]
  PIN tx_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  259.292 91.456 259.362 91.488 ;
    END
  END tx_out_data[3]
  PIN tx_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  259.292 92.416 259.362 92.448 ;
    END
  END tx_out_data[4]
  PIN tx_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  259.292 93.376 259.362 93.408 ;
    END
  END tx_out_data[5]
  PIN tx_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  259.292 94.336 259.362 94.368 ;
    END
  END tx_out_data[6]
  PIN tx_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  259.292 95.296 259.362 95.328 ;
    END
  END tx_out_data[7]
  PIN tx_out_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  259.292 96.256 259.362 96.288 ;
    END
  END tx_out_data[8]
  PIN tx_out_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  259.292 97.152 259.362 97.184 ;
    END
  END tx_out_data[9]
  PIN tx_out_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  259.292 98.112 259.362 98.144 ;
    END
  END tx_out_data[10]
  PIN tx_out_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  259.292 99.072 259.362 99.104 ;
    END
  END tx_out_data[11]
  PIN tx_out_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  259.292 100.032 259.362 100.064 ;
    END
  END tx_out_data[12]
  PIN tx_out_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  259.292 100.992 259.362 101.024 ;
    END
  END tx_out_data[13]
  PIN tx_out_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  259.292 101.952 259.362 101.984 ;
    END
  END tx_out_data[14]
  PIN tx_out_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  259.292 102.912 259.362 102.944 ;
    END
  END tx_out_data[15]
  PIN tx_out_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  259.292 103.808 259.362 103.84 ;
    END
  END tx_out_data[16]
  PIN tx_out_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  259.292 104.768 259.362 104.8 ;
    END
  END tx_out_data[17]
  PIN tx_out_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  259.292 105.728 259.362 105.76 ;
    END
  END tx_out_data[18]
  PIN tx_out_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  259.292 106.688 259.362 106.72 ;
    END
  END tx_out_data[19]
  PIN tx_out_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  259.292 107.648 259.362 107.68 ;
    END
  END tx_out_data[20]
  PIN tx_out_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  259.292 108.608 259.362 108.64 ;
    END
  END tx_out_data[21]
  PIN tx_out_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  259.292 109.504 259.362 109.536 ;
    END
  END tx_out_data[22]
  PIN tx_out_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  259.292 110.464 259.362 110.496 ;
    END
  END tx_out_data[23]
  PIN tx_out_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  259.292 111.424 259.362 111.456 ;
    END
  END tx_out_data[24]
  PIN tx_out_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  259.292 112.384 259.362 112.416 ;
    END
  END tx_out_data[25]
  PIN tx_out_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  259.292 113.344 259.362 113.376 ;
    END
  END tx_out_data[26]
  PIN tx_out_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  259.292 114.304 259.362 114.336 ;
    END
  END tx_out_data[27]
  PIN tx_out_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  259.292 115.2 259.362 115.232 ;
    END
  END tx_out_data[28]
  PIN tx_out_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  259.292 116.16 259.362 116.192 ;
    END
  END tx_out_data[29]
  PIN tx_out_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  259.292 117.12 259.362 117.152 ;
    END
  END tx_out_data[30]
  PIN tx_out_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  259.292 118.08 259.362 118.112 ;
    END
  END tx_out_data[31]
  PIN tx_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  259.292 119.04 259.362 119.072 ;
    END
  END tx_out_valid
  OBS
    LAYER LVTN ;
     RECT  0 0 259.362 168.48 ;
    LAYER LVTP ;
     RECT  0 0 259.362 168.48 ;
    LAYER RVTN ;
     RECT  0 0 259.362 168.48 ;
    LAYER RVTP ;
     RECT  0 0 259.362 168.48 ;
    LAYER SLVTN ;
     RECT  0 0 259.362 168.48 ;
    LAYER SLVTP ;
     RECT  0 0 259.362 168.48 ;
    LAYER M1 ;
     RECT  0 0 259.362 168.48 ;
    LAYER M2 ;
     RECT  0 0 259.362 168.48 ;
    LAYER M3 ;
     RECT  0 0 259.362 168.48 ;
    LAYER M4 ;
     RECT  0 0 259.362 168.48 ;
    LAYER M5 ;
     RECT  0 0 259.362 168.48 ;
    LAYER M6 ;
     RECT  0 0 259.362 168.48 ;
    LAYER M7 ;
     RECT  0 0 259.362 168.48 ;
    LAYER M8 ;
     RECT  0 0 259.362 168.48 ;
    LAYER M9 ;
     RECT  0 0 259.362 168.48 ;
  END
END dpd_491
END LIBRARY
