# dpd_h3 abstract, written by make views (flow/abstract.tcl)
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO dpd_h3
  FOREIGN dpd_h3 0 0 ;
  CLASS BLOCK ;
  SIZE 245.862 BY 155.52 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  237.16 2.151 238.76 153.369 ;
        RECT  226.36 2.151 227.96 153.369 ;
        RECT  215.56 2.151 217.16 153.369 ;
        RECT  204.76 2.151 206.36 153.369 ;
        RECT  193.96 2.151 195.56 153.369 ;
        RECT  183.16 2.151 184.76 153.369 ;
        RECT  172.36 2.151 173.96 153.369 ;
        RECT  161.56 2.151 163.16 153.369 ;
        RECT  150.76 2.151 152.36 153.369 ;
        RECT  139.96 2.151 141.56 153.369 ;
        RECT  129.16 2.151 130.76 153.369 ;
        RECT  118.36 2.151 119.96 153.369 ;
        RECT  107.56 2.151 109.16 153.369 ;
        RECT  96.76 2.151 98.36 153.369 ;
        RECT  85.96 2.151 87.56 153.369 ;
        RECT  75.16 2.151 76.76 153.369 ;
        RECT  64.36 2.151 65.96 153.369 ;
        RECT  53.56 2.151 55.16 153.369 ;
        RECT  42.76 2.151 44.36 153.369 ;
        RECT  31.96 2.151 33.56 153.369 ;
        RECT  21.16 2.151 22.76 153.369 ;
        RECT  10.36 2.151 11.96 153.369 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  233.56 2.151 235.16 153.369 ;
        RECT  222.76 2.151 224.36 153.369 ;
        RECT  211.96 2.151 213.56 153.369 ;
        RECT  201.16 2.151 202.76 153.369 ;
        RECT  190.36 2.151 191.96 153.369 ;
        RECT  179.56 2.151 181.16 153.369 ;
        RECT  168.76 2.151 170.36 153.369 ;
        RECT  157.96 2.151 159.56 153.369 ;
        RECT  147.16 2.151 148.76 153.369 ;
        RECT  136.36 2.151 137.96 153.369 ;
        RECT  125.56 2.151 127.16 153.369 ;
        RECT  114.76 2.151 116.36 153.369 ;
        RECT  103.96 2.151 105.56 153.369 ;
        RECT  93.16 2.151 94.76 153.369 ;
        RECT  82.36 2.151 83.96 153.369 ;
        RECT  71.56 2.151 73.16 153.369 ;
        RECT  60.76 2.151 62.36 153.369 ;
        RECT  49.96 2.151 51.56 153.369 ;
        RECT  39.16 2.151 40.76 153.369 ;
        RECT  28.36 2.151 29.96 153.369 ;
        RECT  17.56 2.151 19.16 153.369 ;
        RECT  6.76 2.151 8.36 153.369 ;
    END
  END VSS
  PIN ahb_haddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.6 0 117.624 0.084 ;
    END
  END ahb_haddr[0]
  PIN ahb_haddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.216 0 117.24 0.084 ;
    END
  END ahb_haddr[1]
  PIN ahb_haddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.88 0 116.904 0.084 ;
    END
  END ahb_haddr[2]
  PIN ahb_haddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.544 0 116.568 0.084 ;
    END
  END ahb_haddr[3]
  PIN ahb_haddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.208 0 116.232 0.084 ;
    END
  END ahb_haddr[4]
  PIN ahb_haddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.824 0 115.848 0.084 ;
    END
  END ahb_haddr[5]
  PIN ahb_haddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.488 0 115.512 0.084 ;
    END
  END ahb_haddr[6]
  PIN ahb_haddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.152 0 115.176 0.084 ;
    END
  END ahb_haddr[7]
  PIN ahb_haddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.768 0 114.792 0.084 ;
    END
  END ahb_haddr[8]
  PIN ahb_haddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.432 0 114.456 0.084 ;
    END
  END ahb_haddr[9]
  PIN ahb_haddr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.096 0 114.12 0.084 ;
    END
  END ahb_haddr[10]
  PIN ahb_haddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.712 0 113.736 0.084 ;
    END
  END ahb_haddr[11]
  PIN ahb_haddr[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.376 0 113.4 0.084 ;
    END
  END ahb_haddr[12]
  PIN ahb_haddr[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.04 0 113.064 0.084 ;
    END
  END ahb_haddr[13]
  PIN ahb_haddr[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.704 0 112.728 0.084 ;
    END
  END ahb_haddr[14]
  PIN ahb_haddr[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.32 0 112.344 0.084 ;
    END
  END ahb_haddr[15]
  PIN ahb_hrdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.08 0 100.104 0.084 ;
    END
  END ahb_hrdata[0]
  PIN ahb_hrdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.696 0 99.72 0.084 ;
    END
  END ahb_hrdata[1]
  PIN ahb_hrdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.36 0 99.384 0.084 ;
    END
  END ahb_hrdata[2]
  PIN ahb_hrdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.024 0 99.048 0.084 ;
    END
  END ahb_hrdata[3]
  PIN ahb_hrdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.688 0 98.712 0.084 ;
    END
  END ahb_hrdata[4]
  PIN ahb_hrdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.304 0 98.328 0.084 ;
    END
  END ahb_hrdata[5]
  PIN ahb_hrdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.968 0 97.992 0.084 ;
    END
  END ahb_hrdata[6]
  PIN ahb_hrdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.632 0 97.656 0.084 ;
    END
  END ahb_hrdata[7]
  PIN ahb_hrdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.248 0 97.272 0.084 ;
    END
  END ahb_hrdata[8]
  PIN ahb_hrdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.912 0 96.936 0.084 ;
    END
  END ahb_hrdata[9]
  PIN ahb_hrdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.576 0 96.6 0.084 ;
    END
  END ahb_hrdata[10]
  PIN ahb_hrdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.192 0 96.216 0.084 ;
    END
  END ahb_hrdata[11]
  PIN ahb_hrdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.856 0 95.88 0.084 ;
    END
  END ahb_hrdata[12]
  PIN ahb_hrdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.52 0 95.544 0.084 ;
    END
  END ahb_hrdata[13]
  PIN ahb_hrdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.184 0 95.208 0.084 ;
    END
  END ahb_hrdata[14]
  PIN ahb_hrdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.8 0 94.824 0.084 ;
    END
  END ahb_hrdata[15]
  PIN ahb_hrdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.464 0 94.488 0.084 ;
    END
  END ahb_hrdata[16]
  PIN ahb_hrdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.128 0 94.152 0.084 ;
    END
  END ahb_hrdata[17]
  PIN ahb_hrdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.744 0 93.768 0.084 ;
    END
  END ahb_hrdata[18]
  PIN ahb_hrdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.408 0 93.432 0.084 ;
    END
  END ahb_hrdata[19]
  PIN ahb_hrdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.072 0 93.096 0.084 ;
    END
  END ahb_hrdata[20]
  PIN ahb_hrdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.688 0 92.712 0.084 ;
    END
  END ahb_hrdata[21]
  PIN ahb_hrdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.352 0 92.376 0.084 ;
    END
  END ahb_hrdata[22]
  PIN ahb_hrdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.016 0 92.04 0.084 ;
    END
  END ahb_hrdata[23]
  PIN ahb_hrdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.68 0 91.704 0.084 ;
    END
  END ahb_hrdata[24]
  PIN ahb_hrdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.296 0 91.32 0.084 ;
    END
  END ahb_hrdata[25]
  PIN ahb_hrdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.96 0 90.984 0.084 ;
    END
  END ahb_hrdata[26]
  PIN ahb_hrdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.624 0 90.648 0.084 ;
    END
  END ahb_hrdata[27]
  PIN ahb_hrdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.24 0 90.264 0.084 ;
    END
  END ahb_hrdata[28]
  PIN ahb_hrdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.904 0 89.928 0.084 ;
    END
  END ahb_hrdata[29]
  PIN ahb_hrdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.568 0 89.592 0.084 ;
    END
  END ahb_hrdata[30]
  PIN ahb_hrdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.184 0 89.208 0.084 ;
    END
  END ahb_hrdata[31]
  PIN ahb_hready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.384 0 120.408 0.084 ;
    END
  END ahb_hready
  PIN ahb_hreadyout
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.416 0 100.44 0.084 ;
    END
  END ahb_hreadyout
  PIN ahb_hresp
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.752 0 100.776 0.084 ;
    END
  END ahb_hresp
  PIN ahb_hsel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.048 0 120.072 0.084 ;
    END
  END ahb_hsel
  PIN ahb_hsize[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.328 0 119.352 0.084 ;
    END
  END ahb_hsize[0]
  PIN ahb_hsize[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.992 0 119.016 0.084 ;
    END
  END ahb_hsize[1]
  PIN ahb_hsize[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.656 0 118.68 0.084 ;
    END
  END ahb_hsize[2]
  PIN ahb_htrans[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.272 0 118.296 0.084 ;
    END
  END ahb_htrans[0]
  PIN ahb_htrans[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.936 0 117.96 0.084 ;
    END
  END ahb_htrans[1]
  PIN ahb_hwdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  111.984 0 112.008 0.084 ;
    END
  END ahb_hwdata[0]
  PIN ahb_hwdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  111.648 0 111.672 0.084 ;
    END
  END ahb_hwdata[1]
  PIN ahb_hwdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  111.264 0 111.288 0.084 ;
    END
  END ahb_hwdata[2]
  PIN ahb_hwdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.928 0 110.952 0.084 ;
    END
  END ahb_hwdata[3]
  PIN ahb_hwdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.592 0 110.616 0.084 ;
    END
  END ahb_hwdata[4]
  PIN ahb_hwdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.208 0 110.232 0.084 ;
    END
  END ahb_hwdata[5]
  PIN ahb_hwdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  109.872 0 109.896 0.084 ;
    END
  END ahb_hwdata[6]
  PIN ahb_hwdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  109.536 0 109.56 0.084 ;
    END
  END ahb_hwdata[7]
  PIN ahb_hwdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  109.2 0 109.224 0.084 ;
    END
  END ahb_hwdata[8]
  PIN ahb_hwdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108.816 0 108.84 0.084 ;
    END
  END ahb_hwdata[9]
  PIN ahb_hwdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108.48 0 108.504 0.084 ;
    END
  END ahb_hwdata[10]
  PIN ahb_hwdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108.144 0 108.168 0.084 ;
    END
  END ahb_hwdata[11]
  PIN ahb_hwdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.76 0 107.784 0.084 ;
    END
  END ahb_hwdata[12]
  PIN ahb_hwdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.424 0 107.448 0.084 ;
    END
  END ahb_hwdata[13]
  PIN ahb_hwdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.088 0 107.112 0.084 ;
    END
  END ahb_hwdata[14]
  PIN ahb_hwdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.704 0 106.728 0.084 ;
    END
  END ahb_hwdata[15]
  PIN ahb_hwdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.368 0 106.392 0.084 ;
    END
  END ahb_hwdata[16]
  PIN ahb_hwdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.032 0 106.056 0.084 ;
    END
  END ahb_hwdata[17]
  PIN ahb_hwdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.696 0 105.72 0.084 ;
    END
  END ahb_hwdata[18]
  PIN ahb_hwdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.312 0 105.336 0.084 ;
    END
  END ahb_hwdata[19]
  PIN ahb_hwdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.976 0 105 0.084 ;
    END
  END ahb_hwdata[20]
  PIN ahb_hwdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.64 0 104.664 0.084 ;
    END
  END ahb_hwdata[21]
  PIN ahb_hwdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.256 0 104.28 0.084 ;
    END
  END ahb_hwdata[22]
  PIN ahb_hwdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.92 0 103.944 0.084 ;
    END
  END ahb_hwdata[23]
  PIN ahb_hwdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.584 0 103.608 0.084 ;
    END
  END ahb_hwdata[24]
  PIN ahb_hwdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.2 0 103.224 0.084 ;
    END
  END ahb_hwdata[25]
  PIN ahb_hwdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.864 0 102.888 0.084 ;
    END
  END ahb_hwdata[26]
  PIN ahb_hwdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.528 0 102.552 0.084 ;
    END
  END ahb_hwdata[27]
  PIN ahb_hwdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.192 0 102.216 0.084 ;
    END
  END ahb_hwdata[28]
  PIN ahb_hwdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.808 0 101.832 0.084 ;
    END
  END ahb_hwdata[29]
  PIN ahb_hwdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.472 0 101.496 0.084 ;
    END
  END ahb_hwdata[30]
  PIN ahb_hwdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.136 0 101.16 0.084 ;
    END
  END ahb_hwdata[31]
  PIN ahb_hwrite
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.712 0 119.736 0.084 ;
    END
  END ahb_hwrite
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.928 0 122.952 0.084 ;
    END
  END clk_core
  PIN clk_div4_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.056 0 127.08 0.084 ;
    END
  END clk_div4_out
  PIN fb_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 88.32 0.07 88.352 ;
    END
  END fb_in_data[0]
  PIN fb_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 88.576 0.07 88.608 ;
    END
  END fb_in_data[1]
  PIN fb_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 88.832 0.07 88.864 ;
    END
  END fb_in_data[2]
  PIN fb_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 89.152 0.07 89.184 ;
    END
  END fb_in_data[3]
  PIN fb_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 89.408 0.07 89.44 ;
    END
  END fb_in_data[4]
  PIN fb_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 89.664 0.07 89.696 ;
    END
  END fb_in_data[5]
  PIN fb_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 89.984 0.07 90.016 ;
    END
  END fb_in_data[6]
  PIN fb_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 90.24 0.07 90.272 ;
    END
  END fb_in_data[7]
  PIN fb_in_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 90.56 0.07 90.592 ;
    END
  END fb_in_data[8]
  PIN fb_in_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 90.816 0.07 90.848 ;
    END
  END fb_in_data[9]
  PIN fb_in_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 91.072 0.07 91.104 ;
    END
  END fb_in_data[10]
  PIN fb_in_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 91.392 0.07 91.424 ;
    END
  END fb_in_data[11]
  PIN fb_in_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 91.648 0.07 91.68 ;
    END
  END fb_in_data[12]
  PIN fb_in_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 91.904 0.07 91.936 ;
    END
  END fb_in_data[13]
  PIN fb_in_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 92.224 0.07 92.256 ;
    END
  END fb_in_data[14]
  PIN fb_in_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 92.48 0.07 92.512 ;
    END
  END fb_in_data[15]
  PIN fb_in_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 92.736 0.07 92.768 ;
    END
  END fb_in_data[16]
  PIN fb_in_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 93.056 0.07 93.088 ;
    END
  END fb_in_data[17]
  PIN fb_in_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 93.312 0.07 93.344 ;
    END
  END fb_in_data[18]
  PIN fb_in_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 93.568 0.07 93.6 ;
    END
  END fb_in_data[19]
  PIN fb_in_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 93.888 0.07 93.92 ;
    END
  END fb_in_data[20]
  PIN fb_in_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 94.144 0.07 94.176 ;
    END
  END fb_in_data[21]
  PIN fb_in_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 94.4 0.07 94.432 ;
    END
  END fb_in_data[22]
  PIN fb_in_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 94.72 0.07 94.752 ;
    END
  END fb_in_data[23]
  PIN fb_in_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 94.976 0.07 95.008 ;
    END
  END fb_in_data[24]
  PIN fb_in_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 95.232 0.07 95.264 ;
    END
  END fb_in_data[25]
  PIN fb_in_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 95.552 0.07 95.584 ;
    END
  END fb_in_data[26]
  PIN fb_in_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 95.808 0.07 95.84 ;
    END
  END fb_in_data[27]
  PIN fb_in_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 96.128 0.07 96.16 ;
    END
  END fb_in_data[28]
  PIN fb_in_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 96.384 0.07 96.416 ;
    END
  END fb_in_data[29]
  PIN fb_in_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 96.64 0.07 96.672 ;
    END
  END fb_in_data[30]
  PIN fb_in_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 96.96 0.07 96.992 ;
    END
  END fb_in_data[31]
  PIN fb_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 97.216 0.07 97.248 ;
    END
  END fb_in_valid
  PIN hclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.92 0 121.944 0.084 ;
    END
  END hclk
  PIN hresetn
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.768 0 120.792 0.084 ;
    END
  END hresetn
  PIN rst_core_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  125.328 0 125.352 0.084 ;
    END
  END rst_core_n
  PIN scan_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.936 0 123.96 0.084 ;
    END
  END scan_clk
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.784 0 128.808 0.084 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.608 0 142.632 0.084 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.744 0 141.768 0.084 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.88 0 140.904 0.084 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.016 0 140.04 0.084 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.152 0 139.176 0.084 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138.288 0 138.312 0.084 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.424 0 137.448 0.084 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  136.56 0 136.584 0.084 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  135.696 0 135.72 0.084 ;
    END
  END scan_in[8]
  PIN scan_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  134.832 0 134.856 0.084 ;
    END
  END scan_in[9]
  PIN scan_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  133.968 0 133.992 0.084 ;
    END
  END scan_in[10]
  PIN scan_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  133.104 0 133.128 0.084 ;
    END
  END scan_in[11]
  PIN scan_in[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132.24 0 132.264 0.084 ;
    END
  END scan_in[12]
  PIN scan_in[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.376 0 131.4 0.084 ;
    END
  END scan_in[13]
  PIN scan_in[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.512 0 130.536 0.084 ;
    END
  END scan_in[14]
  PIN scan_in[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.648 0 129.672 0.084 ;
    END
  END scan_in[15]
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.92 0 127.944 0.084 ;
    END
  END scan_mode
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  156.384 0 156.408 0.084 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  155.52 0 155.544 0.084 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  154.656 0 154.68 0.084 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  153.792 0 153.816 0.084 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  152.928 0 152.952 0.084 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  152.064 0 152.088 0.084 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  151.2 0 151.224 0.084 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  150.336 0 150.36 0.084 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  149.472 0 149.496 0.084 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  148.608 0 148.632 0.084 ;
    END
  END scan_out[9]
  PIN scan_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  147.744 0 147.768 0.084 ;
    END
  END scan_out[10]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  146.88 0 146.904 0.084 ;
    END
  END scan_out[11]
  PIN scan_out[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  146.016 0 146.04 0.084 ;
    END
  END scan_out[12]
  PIN scan_out[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  145.152 0 145.176 0.084 ;
    END
  END scan_out[13]
  PIN scan_out[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.336 0 144.36 0.084 ;
    END
  END scan_out[14]
  PIN scan_out[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.472 0 143.496 0.084 ;
    END
  END scan_out[15]
  PIN slot_strobe
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  126.192 0 126.216 0.084 ;
    END
  END slot_strobe
  PIN tx_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 97.472 0.07 97.504 ;
    END
  END tx_in_data[0]
  PIN tx_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 97.792 0.07 97.824 ;
    END
  END tx_in_data[1]
  PIN tx_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 98.048 0.07 98.08 ;
    END
  END tx_in_data[2]
  PIN tx_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 98.304 0.07 98.336 ;
    END
  END tx_in_data[3]
  PIN tx_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 98.624 0.07 98.656 ;
    END
  END tx_in_data[4]
  PIN tx_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 98.88 0.07 98.912 ;
    END
  END tx_in_data[5]
  PIN tx_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 99.136 0.07 99.168 ;
    END
  END tx_in_data[6]
  PIN tx_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 99.456 0.07 99.488 ;
    END
  END tx_in_data[7]
  PIN tx_in_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 99.712 0.07 99.744 ;
    END
  END tx_in_data[8]
  PIN tx_in_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 99.968 0.07 100 ;
    END
  END tx_in_data[9]
  PIN tx_in_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 100.288 0.07 100.32 ;
    END
  END tx_in_data[10]
  PIN tx_in_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 100.544 0.07 100.576 ;
    END
  END tx_in_data[11]
  PIN tx_in_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 100.864 0.07 100.896 ;
    END
  END tx_in_data[12]
  PIN tx_in_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 101.12 0.07 101.152 ;
    END
  END tx_in_data[13]
  PIN tx_in_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 101.376 0.07 101.408 ;
    END
  END tx_in_data[14]
  PIN tx_in_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 101.696 0.07 101.728 ;
    END
  END tx_in_data[15]
  PIN tx_in_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 101.952 0.07 101.984 ;
    END
  END tx_in_data[16]
  PIN tx_in_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 102.208 0.07 102.24 ;
    END
  END tx_in_data[17]
  PIN tx_in_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 102.528 0.07 102.56 ;
    END
  END tx_in_data[18]
  PIN tx_in_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 102.784 0.07 102.816 ;
    END
  END tx_in_data[19]
  PIN tx_in_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 103.04 0.07 103.072 ;
    END
  END tx_in_data[20]
  PIN tx_in_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 103.36 0.07 103.392 ;
    END
  END tx_in_data[21]
  PIN tx_in_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 103.616 0.07 103.648 ;
    END
  END tx_in_data[22]
  PIN tx_in_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 103.872 0.07 103.904 ;
    END
  END tx_in_data[23]
  PIN tx_in_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 104.192 0.07 104.224 ;
    END
  END tx_in_data[24]
  PIN tx_in_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 104.448 0.07 104.48 ;
    END
  END tx_in_data[25]
  PIN tx_in_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 104.704 0.07 104.736 ;
    END
  END tx_in_data[26]
  PIN tx_in_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 105.024 0.07 105.056 ;
    END
  END tx_in_data[27]
  PIN tx_in_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 105.28 0.07 105.312 ;
    END
  END tx_in_data[28]
  PIN tx_in_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 105.6 0.07 105.632 ;
    END
  END tx_in_data[29]
  PIN tx_in_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 105.856 0.07 105.888 ;
    END
  END tx_in_data[30]
  PIN tx_in_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 106.112 0.07 106.144 ;
    END
  END tx_in_data[31]
  PIN tx_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 106.432 0.07 106.464 ;
    END
  END tx_in_valid
  PIN tx_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  245.792 88.448 245.862 88.48 ;
    END
  END tx_out_data[0]
  PIN tx_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  245.792 89.024 245.862 89.056 ;
    END
  END tx_out_data[1]
  PIN tx_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  245.792 89.536 245.862 89.568 ;
    END
  END tx_out_data[2]
  PIN tx_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  245.792 90.112 245.862 90.144 ;
    END
  END tx_out_data[3]
  PIN tx_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  245.792 90.688 245.862 90.72 ;
    END
  END tx_out_data[4]
  PIN tx_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  245.792 91.2 245.862 91.232 ;
    END
  END tx_out_data[5]
  PIN tx_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  245.792 91.776 245.862 91.808 ;
    END
  END tx_out_data[6]
  PIN tx_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  245.792 92.352 245.862 92.384 ;
    END
  END tx_out_data[7]
  PIN tx_out_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  245.792 92.864 245.862 92.896 ;
    END
  END tx_out_data[8]
  PIN tx_out_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  245.792 93.44 245.862 93.472 ;
    END
  END tx_out_data[9]
  PIN tx_out_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  245.792 94.016 245.862 94.048 ;
    END
  END tx_out_data[10]
  PIN tx_out_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  245.792 94.592 245.862 94.624 ;
    END
  END tx_out_data[11]
  PIN tx_out_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  245.792 95.104 245.862 95.136 ;
    END
  END tx_out_data[12]
  PIN tx_out_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  245.792 95.68 245.862 95.712 ;
    END
  END tx_out_data[13]
  PIN tx_out_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  245.792 96.256 245.862 96.288 ;
    END
  END tx_out_data[14]
  PIN tx_out_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  245.792 96.768 245.862 96.8 ;
    END
  END tx_out_data[15]
  PIN tx_out_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  245.792 97.344 245.862 97.376 ;
    END
  END tx_out_data[16]
  PIN tx_out_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  245.792 97.92 245.862 97.952 ;
    END
  END tx_out_data[17]
  PIN tx_out_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  245.792 98.496 245.862 98.528 ;
    END
  END tx_out_data[18]
  PIN tx_out_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  245.792 99.008 245.862 99.04 ;
    END
  END tx_out_data[19]
  PIN tx_out_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  245.792 99.584 245.862 99.616 ;
    END
  END tx_out_data[20]
  PIN tx_out_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  245.792 100.16 245.862 100.192 ;
    END
  END tx_out_data[21]
  PIN tx_out_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  245.792 100.672 245.862 100.704 ;
    END
  END tx_out_data[22]
  PIN tx_out_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  245.792 101.248 245.862 101.28 ;
    END
  END tx_out_data[23]
  PIN tx_out_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  245.792 101.824 245.862 101.856 ;
    END
  END tx_out_data[24]
  PIN tx_out_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  245.792 102.336 245.862 102.368 ;
    END
  END tx_out_data[25]
  PIN tx_out_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  245.792 102.912 245.862 102.944 ;
    END
  END tx_out_data[26]
  PIN tx_out_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  245.792 103.488 245.862 103.52 ;
    END
  END tx_out_data[27]
  PIN tx_out_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  245.792 104.064 245.862 104.096 ;
    END
  END tx_out_data[28]
  PIN tx_out_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  245.792 104.576 245.862 104.608 ;
    END
  END tx_out_data[29]
  PIN tx_out_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  245.792 105.152 245.862 105.184 ;
    END
  END tx_out_data[30]
  PIN tx_out_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  245.792 105.728 245.862 105.76 ;
    END
  END tx_out_data[31]
  PIN tx_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  245.792 106.24 245.862 106.272 ;
    END
  END tx_out_valid
  OBS
    LAYER LVTN ;
     RECT  0 0 245.862 155.52 ;
    LAYER LVTP ;
     RECT  0 0 245.862 155.52 ;
    LAYER RVTN ;
     RECT  0 0 245.862 155.52 ;
    LAYER RVTP ;
     RECT  0 0 245.862 155.52 ;
    LAYER SLVTN ;
     RECT  0 0 245.862 155.52 ;
    LAYER SLVTP ;
     RECT  0 0 245.862 155.52 ;
    LAYER M1 ;
     RECT  0 0 245.862 155.52 ;
    LAYER M2 ;
     RECT  0 0 245.862 155.52 ;
    LAYER M3 ;
     RECT  0 0 245.862 155.52 ;
    LAYER M4 ;
     RECT  0 0 245.862 155.52 ;
    LAYER M5 ;
     RECT  0 0 245.862 155.52 ;
    LAYER M6 ;
     RECT  0 0 245.862 155.52 ;
    LAYER M7 ;
     RECT  0 0 245.862 155.52 ;
    LAYER M8 ;
     RECT  0 0 245.862 155.52 ;
    LAYER M9 ;
     RECT  0 0 245.862 155.52 ;
  END
END dpd_h3
END LIBRARY
