# dpd abstract, written by make views (flow/abstract.tcl)
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO dpd
  FOREIGN dpd 0 0 ;
  CLASS BLOCK ;
  SIZE 254.826 BY 159.84 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  247.96 2.151 249.56 157.689 ;
        RECT  237.16 2.151 238.76 157.689 ;
        RECT  226.36 2.151 227.96 157.689 ;
        RECT  215.56 2.151 217.16 157.689 ;
        RECT  204.76 2.151 206.36 157.689 ;
        RECT  193.96 2.151 195.56 157.689 ;
        RECT  183.16 2.151 184.76 157.689 ;
        RECT  172.36 2.151 173.96 157.689 ;
        RECT  161.56 2.151 163.16 157.689 ;
        RECT  150.76 2.151 152.36 157.689 ;
        RECT  139.96 2.151 141.56 157.689 ;
        RECT  129.16 2.151 130.76 157.689 ;
        RECT  118.36 2.151 119.96 157.689 ;
        RECT  107.56 2.151 109.16 157.689 ;
        RECT  96.76 2.151 98.36 157.689 ;
        RECT  85.96 2.151 87.56 157.689 ;
        RECT  75.16 2.151 76.76 157.689 ;
        RECT  64.36 2.151 65.96 157.689 ;
        RECT  53.56 2.151 55.16 157.689 ;
        RECT  42.76 2.151 44.36 157.689 ;
        RECT  31.96 2.151 33.56 157.689 ;
        RECT  21.16 2.151 22.76 157.689 ;
        RECT  10.36 2.151 11.96 157.689 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  244.36 2.151 245.96 157.689 ;
        RECT  233.56 2.151 235.16 157.689 ;
        RECT  222.76 2.151 224.36 157.689 ;
        RECT  211.96 2.151 213.56 157.689 ;
        RECT  201.16 2.151 202.76 157.689 ;
        RECT  190.36 2.151 191.96 157.689 ;
        RECT  179.56 2.151 181.16 157.689 ;
        RECT  168.76 2.151 170.36 157.689 ;
        RECT  157.96 2.151 159.56 157.689 ;
        RECT  147.16 2.151 148.76 157.689 ;
        RECT  136.36 2.151 137.96 157.689 ;
        RECT  125.56 2.151 127.16 157.689 ;
        RECT  114.76 2.151 116.36 157.689 ;
        RECT  103.96 2.151 105.56 157.689 ;
        RECT  93.16 2.151 94.76 157.689 ;
        RECT  82.36 2.151 83.96 157.689 ;
        RECT  71.56 2.151 73.16 157.689 ;
        RECT  60.76 2.151 62.36 157.689 ;
        RECT  49.96 2.151 51.56 157.689 ;
        RECT  39.16 2.151 40.76 157.689 ;
        RECT  28.36 2.151 29.96 157.689 ;
        RECT  17.56 2.151 19.16 157.689 ;
        RECT  6.76 2.151 8.36 157.689 ;
    END
  END VSS
  PIN ahb_haddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.584 0 121.608 0.084 ;
    END
  END ahb_haddr[0]
  PIN ahb_haddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.2 0 121.224 0.084 ;
    END
  END ahb_haddr[1]
  PIN ahb_haddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.816 0 120.84 0.084 ;
    END
  END ahb_haddr[2]
  PIN ahb_haddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.384 0 120.408 0.084 ;
    END
  END ahb_haddr[3]
  PIN ahb_haddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120 0 120.024 0.084 ;
    END
  END ahb_haddr[4]
  PIN ahb_haddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.616 0 119.64 0.084 ;
    END
  END ahb_haddr[5]
  PIN ahb_haddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.184 0 119.208 0.084 ;
    END
  END ahb_haddr[6]
  PIN ahb_haddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.8 0 118.824 0.084 ;
    END
  END ahb_haddr[7]
  PIN ahb_haddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.416 0 118.44 0.084 ;
    END
  END ahb_haddr[8]
  PIN ahb_haddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.984 0 118.008 0.084 ;
    END
  END ahb_haddr[9]
  PIN ahb_haddr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.6 0 117.624 0.084 ;
    END
  END ahb_haddr[10]
  PIN ahb_haddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.216 0 117.24 0.084 ;
    END
  END ahb_haddr[11]
  PIN ahb_haddr[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.784 0 116.808 0.084 ;
    END
  END ahb_haddr[12]
  PIN ahb_haddr[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.4 0 116.424 0.084 ;
    END
  END ahb_haddr[13]
  PIN ahb_haddr[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.016 0 116.04 0.084 ;
    END
  END ahb_haddr[14]
  PIN ahb_haddr[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.632 0 115.656 0.084 ;
    END
  END ahb_haddr[15]
  PIN ahb_hrdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.616 0 101.64 0.084 ;
    END
  END ahb_hrdata[0]
  PIN ahb_hrdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.232 0 101.256 0.084 ;
    END
  END ahb_hrdata[1]
  PIN ahb_hrdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.8 0 100.824 0.084 ;
    END
  END ahb_hrdata[2]
  PIN ahb_hrdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.416 0 100.44 0.084 ;
    END
  END ahb_hrdata[3]
  PIN ahb_hrdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.032 0 100.056 0.084 ;
    END
  END ahb_hrdata[4]
  PIN ahb_hrdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.6 0 99.624 0.084 ;
    END
  END ahb_hrdata[5]
  PIN ahb_hrdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.216 0 99.24 0.084 ;
    END
  END ahb_hrdata[6]
  PIN ahb_hrdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.832 0 98.856 0.084 ;
    END
  END ahb_hrdata[7]
  PIN ahb_hrdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.4 0 98.424 0.084 ;
    END
  END ahb_hrdata[8]
  PIN ahb_hrdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.016 0 98.04 0.084 ;
    END
  END ahb_hrdata[9]
  PIN ahb_hrdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.632 0 97.656 0.084 ;
    END
  END ahb_hrdata[10]
  PIN ahb_hrdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.2 0 97.224 0.084 ;
    END
  END ahb_hrdata[11]
  PIN ahb_hrdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.816 0 96.84 0.084 ;
    END
  END ahb_hrdata[12]
  PIN ahb_hrdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.432 0 96.456 0.084 ;
    END
  END ahb_hrdata[13]
  PIN ahb_hrdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96 0 96.024 0.084 ;
    END
  END ahb_hrdata[14]
  PIN ahb_hrdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.616 0 95.64 0.084 ;
    END
  END ahb_hrdata[15]
  PIN ahb_hrdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.232 0 95.256 0.084 ;
    END
  END ahb_hrdata[16]
  PIN ahb_hrdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.848 0 94.872 0.084 ;
    END
  END ahb_hrdata[17]
  PIN ahb_hrdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.416 0 94.44 0.084 ;
    END
  END ahb_hrdata[18]
  PIN ahb_hrdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.032 0 94.056 0.084 ;
    END
  END ahb_hrdata[19]
  PIN ahb_hrdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.648 0 93.672 0.084 ;
    END
  END ahb_hrdata[20]
  PIN ahb_hrdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.216 0 93.24 0.084 ;
    END
  END ahb_hrdata[21]
  PIN ahb_hrdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.832 0 92.856 0.084 ;
    END
  END ahb_hrdata[22]
  PIN ahb_hrdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.448 0 92.472 0.084 ;
    END
  END ahb_hrdata[23]
  PIN ahb_hrdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.016 0 92.04 0.084 ;
    END
  END ahb_hrdata[24]
  PIN ahb_hrdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.632 0 91.656 0.084 ;
    END
  END ahb_hrdata[25]
  PIN ahb_hrdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.248 0 91.272 0.084 ;
    END
  END ahb_hrdata[26]
  PIN ahb_hrdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.816 0 90.84 0.084 ;
    END
  END ahb_hrdata[27]
  PIN ahb_hrdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.432 0 90.456 0.084 ;
    END
  END ahb_hrdata[28]
  PIN ahb_hrdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.048 0 90.072 0.084 ;
    END
  END ahb_hrdata[29]
  PIN ahb_hrdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.616 0 89.64 0.084 ;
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
        RECT  124.8 0 124.824 0.084 ;
    END
  END ahb_hready
  PIN ahb_hreadyout
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102 0 102.024 0.084 ;
    END
  END ahb_hreadyout
  PIN ahb_hresp
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.432 0 102.456 0.084 ;
    END
  END ahb_hresp
  PIN ahb_hsel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.416 0 124.44 0.084 ;
    END
  END ahb_hsel
  PIN ahb_hsize[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.6 0 123.624 0.084 ;
    END
  END ahb_hsize[0]
  PIN ahb_hsize[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.216 0 123.24 0.084 ;
    END
  END ahb_hsize[1]
  PIN ahb_hsize[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.784 0 122.808 0.084 ;
    END
  END ahb_hsize[2]
  PIN ahb_htrans[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.4 0 122.424 0.084 ;
    END
  END ahb_htrans[0]
  PIN ahb_htrans[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.016 0 122.04 0.084 ;
    END
  END ahb_htrans[1]
  PIN ahb_hwdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.2 0 115.224 0.084 ;
    END
  END ahb_hwdata[0]
  PIN ahb_hwdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.816 0 114.84 0.084 ;
    END
  END ahb_hwdata[1]
  PIN ahb_hwdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.432 0 114.456 0.084 ;
    END
  END ahb_hwdata[2]
  PIN ahb_hwdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114 0 114.024 0.084 ;
    END
  END ahb_hwdata[3]
  PIN ahb_hwdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.616 0 113.64 0.084 ;
    END
  END ahb_hwdata[4]
  PIN ahb_hwdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.232 0 113.256 0.084 ;
    END
  END ahb_hwdata[5]
  PIN ahb_hwdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.8 0 112.824 0.084 ;
    END
  END ahb_hwdata[6]
  PIN ahb_hwdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.416 0 112.44 0.084 ;
    END
  END ahb_hwdata[7]
  PIN ahb_hwdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.032 0 112.056 0.084 ;
    END
  END ahb_hwdata[8]
  PIN ahb_hwdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  111.6 0 111.624 0.084 ;
    END
  END ahb_hwdata[9]
  PIN ahb_hwdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  111.216 0 111.24 0.084 ;
    END
  END ahb_hwdata[10]
  PIN ahb_hwdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.832 0 110.856 0.084 ;
    END
  END ahb_hwdata[11]
  PIN ahb_hwdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.4 0 110.424 0.084 ;
    END
  END ahb_hwdata[12]
  PIN ahb_hwdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.016 0 110.04 0.084 ;
    END
  END ahb_hwdata[13]
  PIN ahb_hwdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  109.632 0 109.656 0.084 ;
    END
  END ahb_hwdata[14]
  PIN ahb_hwdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  109.2 0 109.224 0.084 ;
    END
  END ahb_hwdata[15]
  PIN ahb_hwdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108.816 0 108.84 0.084 ;
    END
  END ahb_hwdata[16]
  PIN ahb_hwdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108.432 0 108.456 0.084 ;
    END
  END ahb_hwdata[17]
  PIN ahb_hwdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108 0 108.024 0.084 ;
    END
  END ahb_hwdata[18]
  PIN ahb_hwdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.616 0 107.64 0.084 ;
    END
  END ahb_hwdata[19]
  PIN ahb_hwdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.232 0 107.256 0.084 ;
    END
  END ahb_hwdata[20]
  PIN ahb_hwdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.8 0 106.824 0.084 ;
    END
  END ahb_hwdata[21]
  PIN ahb_hwdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.416 0 106.44 0.084 ;
    END
  END ahb_hwdata[22]
  PIN ahb_hwdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.032 0 106.056 0.084 ;
    END
  END ahb_hwdata[23]
  PIN ahb_hwdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.6 0 105.624 0.084 ;
    END
  END ahb_hwdata[24]
  PIN ahb_hwdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.216 0 105.24 0.084 ;
    END
  END ahb_hwdata[25]
  PIN ahb_hwdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.832 0 104.856 0.084 ;
    END
  END ahb_hwdata[26]
  PIN ahb_hwdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.4 0 104.424 0.084 ;
    END
  END ahb_hwdata[27]
  PIN ahb_hwdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.016 0 104.04 0.084 ;
    END
  END ahb_hwdata[28]
  PIN ahb_hwdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.632 0 103.656 0.084 ;
    END
  END ahb_hwdata[29]
  PIN ahb_hwdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.2 0 103.224 0.084 ;
    END
  END ahb_hwdata[30]
  PIN ahb_hwdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.816 0 102.84 0.084 ;
    END
  END ahb_hwdata[31]
  PIN ahb_hwrite
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.984 0 124.008 0.084 ;
    END
  END ahb_hwrite
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.392 0 127.416 0.084 ;
    END
  END clk_core
  PIN clk_div4_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.856 0 131.88 0.084 ;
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
        RECT  0 88.704 0.07 88.736 ;
    END
  END fb_in_data[1]
  PIN fb_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 89.024 0.07 89.056 ;
    END
  END fb_in_data[2]
  PIN fb_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 89.344 0.07 89.376 ;
    END
  END fb_in_data[3]
  PIN fb_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 89.728 0.07 89.76 ;
    END
  END fb_in_data[4]
  PIN fb_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 90.048 0.07 90.08 ;
    END
  END fb_in_data[5]
  PIN fb_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 90.368 0.07 90.4 ;
    END
  END fb_in_data[6]
  PIN fb_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 90.752 0.07 90.784 ;
    END
  END fb_in_data[7]
  PIN fb_in_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 91.072 0.07 91.104 ;
    END
  END fb_in_data[8]
  PIN fb_in_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 91.456 0.07 91.488 ;
    END
  END fb_in_data[9]
  PIN fb_in_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 91.776 0.07 91.808 ;
    END
  END fb_in_data[10]
  PIN fb_in_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 92.096 0.07 92.128 ;
    END
  END fb_in_data[11]
  PIN fb_in_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 92.48 0.07 92.512 ;
    END
  END fb_in_data[12]
  PIN fb_in_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 92.8 0.07 92.832 ;
    END
  END fb_in_data[13]
  PIN fb_in_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 93.12 0.07 93.152 ;
    END
  END fb_in_data[14]
  PIN fb_in_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 93.504 0.07 93.536 ;
    END
  END fb_in_data[15]
  PIN fb_in_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 93.824 0.07 93.856 ;
    END
  END fb_in_data[16]
  PIN fb_in_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 94.208 0.07 94.24 ;
    END
  END fb_in_data[17]
  PIN fb_in_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 94.528 0.07 94.56 ;
    END
  END fb_in_data[18]
  PIN fb_in_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 94.848 0.07 94.88 ;
    END
  END fb_in_data[19]
  PIN fb_in_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 95.232 0.07 95.264 ;
    END
  END fb_in_data[20]
  PIN fb_in_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 95.552 0.07 95.584 ;
    END
  END fb_in_data[21]
  PIN fb_in_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 95.872 0.07 95.904 ;
    END
  END fb_in_data[22]
  PIN fb_in_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 96.256 0.07 96.288 ;
    END
  END fb_in_data[23]
  PIN fb_in_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 96.576 0.07 96.608 ;
    END
  END fb_in_data[24]
  PIN fb_in_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 96.96 0.07 96.992 ;
    END
  END fb_in_data[25]
  PIN fb_in_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 97.28 0.07 97.312 ;
    END
  END fb_in_data[26]
  PIN fb_in_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 97.6 0.07 97.632 ;
    END
  END fb_in_data[27]
  PIN fb_in_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 97.984 0.07 98.016 ;
    END
  END fb_in_data[28]
  PIN fb_in_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 98.304 0.07 98.336 ;
    END
  END fb_in_data[29]
  PIN fb_in_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 98.624 0.07 98.656 ;
    END
  END fb_in_data[30]
  PIN fb_in_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 99.008 0.07 99.04 ;
    END
  END fb_in_data[31]
  PIN fb_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 99.328 0.07 99.36 ;
    END
  END fb_in_valid
  PIN hclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  126.384 0 126.408 0.084 ;
    END
  END hclk
  PIN hresetn
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  125.184 0 125.208 0.084 ;
    END
  END hresetn
  PIN rst_core_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.888 0 129.912 0.084 ;
    END
  END rst_core_n
  PIN scan_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.4 0 128.424 0.084 ;
    END
  END scan_clk
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  133.824 0 133.848 0.084 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  149.568 0 149.592 0.084 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  148.56 0 148.584 0.084 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  147.6 0 147.624 0.084 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  146.592 0 146.616 0.084 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  145.632 0 145.656 0.084 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.624 0 144.648 0.084 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.664 0 143.688 0.084 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.656 0 142.68 0.084 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.696 0 141.72 0.084 ;
    END
  END scan_in[8]
  PIN scan_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.688 0 140.712 0.084 ;
    END
  END scan_in[9]
  PIN scan_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.728 0 139.752 0.084 ;
    END
  END scan_in[10]
  PIN scan_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138.72 0 138.744 0.084 ;
    END
  END scan_in[11]
  PIN scan_in[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.76 0 137.784 0.084 ;
    END
  END scan_in[12]
  PIN scan_in[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  136.752 0 136.776 0.084 ;
    END
  END scan_in[13]
  PIN scan_in[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  135.792 0 135.816 0.084 ;
    END
  END scan_in[14]
  PIN scan_in[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  134.832 0 134.856 0.084 ;
    END
  END scan_in[15]
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132.864 0 132.888 0.084 ;
    END
  END scan_mode
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  165.264 0 165.288 0.084 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  164.304 0 164.328 0.084 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  163.296 0 163.32 0.084 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  162.336 0 162.36 0.084 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  161.328 0 161.352 0.084 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  160.368 0 160.392 0.084 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  159.408 0 159.432 0.084 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  158.4 0 158.424 0.084 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  157.44 0 157.464 0.084 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  156.432 0 156.456 0.084 ;
    END
  END scan_out[9]
  PIN scan_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  155.472 0 155.496 0.084 ;
    END
  END scan_out[10]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  154.464 0 154.488 0.084 ;
    END
  END scan_out[11]
  PIN scan_out[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  153.504 0 153.528 0.084 ;
    END
  END scan_out[12]
  PIN scan_out[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  152.496 0 152.52 0.084 ;
    END
  END scan_out[13]
  PIN scan_out[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  151.536 0 151.56 0.084 ;
    END
  END scan_out[14]
  PIN scan_out[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  150.528 0 150.552 0.084 ;
    END
  END scan_out[15]
  PIN slot_strobe
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.896 0 130.92 0.084 ;
    END
  END slot_strobe
  PIN tx_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 99.712 0.07 99.744 ;
    END
  END tx_in_data[0]
  PIN tx_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 100.032 0.07 100.064 ;
    END
  END tx_in_data[1]
  PIN tx_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 100.352 0.07 100.384 ;
    END
  END tx_in_data[2]
  PIN tx_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 100.736 0.07 100.768 ;
    END
  END tx_in_data[3]
  PIN tx_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 101.056 0.07 101.088 ;
    END
  END tx_in_data[4]
  PIN tx_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 101.376 0.07 101.408 ;
    END
  END tx_in_data[5]
  PIN tx_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 101.76 0.07 101.792 ;
    END
  END tx_in_data[6]
  PIN tx_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 102.08 0.07 102.112 ;
    END
  END tx_in_data[7]
  PIN tx_in_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 102.464 0.07 102.496 ;
    END
  END tx_in_data[8]
  PIN tx_in_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 102.784 0.07 102.816 ;
    END
  END tx_in_data[9]
  PIN tx_in_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 103.104 0.07 103.136 ;
    END
  END tx_in_data[10]
  PIN tx_in_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 103.488 0.07 103.52 ;
    END
  END tx_in_data[11]
  PIN tx_in_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 103.808 0.07 103.84 ;
    END
  END tx_in_data[12]
  PIN tx_in_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 104.128 0.07 104.16 ;
    END
  END tx_in_data[13]
  PIN tx_in_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 104.512 0.07 104.544 ;
    END
  END tx_in_data[14]
  PIN tx_in_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 104.832 0.07 104.864 ;
    END
  END tx_in_data[15]
  PIN tx_in_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 105.216 0.07 105.248 ;
    END
  END tx_in_data[16]
  PIN tx_in_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 105.536 0.07 105.568 ;
    END
  END tx_in_data[17]
  PIN tx_in_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 105.856 0.07 105.888 ;
    END
  END tx_in_data[18]
  PIN tx_in_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 106.24 0.07 106.272 ;
    END
  END tx_in_data[19]
  PIN tx_in_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 106.56 0.07 106.592 ;
    END
  END tx_in_data[20]
  PIN tx_in_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 106.88 0.07 106.912 ;
    END
  END tx_in_data[21]
  PIN tx_in_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 107.264 0.07 107.296 ;
    END
  END tx_in_data[22]
  PIN tx_in_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 107.584 0.07 107.616 ;
    END
  END tx_in_data[23]
  PIN tx_in_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 107.968 0.07 108 ;
    END
  END tx_in_data[24]
  PIN tx_in_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 108.288 0.07 108.32 ;
    END
  END tx_in_data[25]
  PIN tx_in_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 108.608 0.07 108.64 ;
    END
  END tx_in_data[26]
  PIN tx_in_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 108.992 0.07 109.024 ;
    END
  END tx_in_data[27]
  PIN tx_in_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 109.312 0.07 109.344 ;
    END
  END tx_in_data[28]
  PIN tx_in_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 109.632 0.07 109.664 ;
    END
  END tx_in_data[29]
  PIN tx_in_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 110.016 0.07 110.048 ;
    END
  END tx_in_data[30]
  PIN tx_in_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 110.336 0.07 110.368 ;
    END
  END tx_in_data[31]
  PIN tx_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 110.72 0.07 110.752 ;
    END
  END tx_in_valid
  PIN tx_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  254.756 88.512 254.826 88.544 ;
    END
  END tx_out_data[0]
  PIN tx_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  254.756 89.216 254.826 89.248 ;
    END
  END tx_out_data[1]
  PIN tx_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  254.756 89.856 254.826 89.888 ;
    END
  END tx_out_data[2]
  PIN tx_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  254.756 90.56 254.826 90.592 ;
    END
  END tx_out_data[3]
  PIN tx_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  254.756 91.264 254.826 91.296 ;
    END
  END tx_out_data[4]
  PIN tx_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  254.756 91.968 254.826 92 ;
    END
  END tx_out_data[5]
  PIN tx_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  254.756 92.608 254.826 92.64 ;
    END
  END tx_out_data[6]
  PIN tx_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  254.756 93.312 254.826 93.344 ;
    END
  END tx_out_data[7]
  PIN tx_out_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  254.756 94.016 254.826 94.048 ;
    END
  END tx_out_data[8]
  PIN tx_out_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  254.756 94.72 254.826 94.752 ;
    END
  END tx_out_data[9]
  PIN tx_out_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  254.756 95.36 254.826 95.392 ;
    END
  END tx_out_data[10]
  PIN tx_out_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  254.756 96.064 254.826 96.096 ;
    END
  END tx_out_data[11]
  PIN tx_out_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  254.756 96.768 254.826 96.8 ;
    END
  END tx_out_data[12]
  PIN tx_out_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  254.756 97.472 254.826 97.504 ;
    END
  END tx_out_data[13]
  PIN tx_out_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  254.756 98.112 254.826 98.144 ;
    END
  END tx_out_data[14]
  PIN tx_out_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  254.756 98.816 254.826 98.848 ;
    END
  END tx_out_data[15]
  PIN tx_out_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  254.756 99.52 254.826 99.552 ;
    END
  END tx_out_data[16]
  PIN tx_out_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  254.756 100.224 254.826 100.256 ;
    END
  END tx_out_data[17]
  PIN tx_out_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  254.756 100.864 254.826 100.896 ;
    END
  END tx_out_data[18]
  PIN tx_out_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  254.756 101.568 254.826 101.6 ;
    END
  END tx_out_data[19]
  PIN tx_out_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  254.756 102.272 254.826 102.304 ;
    END
  END tx_out_data[20]
  PIN tx_out_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  254.756 102.976 254.826 103.008 ;
    END
  END tx_out_data[21]
  PIN tx_out_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  254.756 103.616 254.826 103.648 ;
    END
  END tx_out_data[22]
  PIN tx_out_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  254.756 104.32 254.826 104.352 ;
    END
  END tx_out_data[23]
  PIN tx_out_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  254.756 105.024 254.826 105.056 ;
    END
  END tx_out_data[24]
  PIN tx_out_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  254.756 105.728 254.826 105.76 ;
    END
  END tx_out_data[25]
  PIN tx_out_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  254.756 106.368 254.826 106.4 ;
    END
  END tx_out_data[26]
  PIN tx_out_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  254.756 107.072 254.826 107.104 ;
    END
  END tx_out_data[27]
  PIN tx_out_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  254.756 107.776 254.826 107.808 ;
    END
  END tx_out_data[28]
  PIN tx_out_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  254.756 108.48 254.826 108.512 ;
    END
  END tx_out_data[29]
  PIN tx_out_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  254.756 109.12 254.826 109.152 ;
    END
  END tx_out_data[30]
  PIN tx_out_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  254.756 109.824 254.826 109.856 ;
    END
  END tx_out_data[31]
  PIN tx_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  254.756 110.528 254.826 110.56 ;
    END
  END tx_out_valid
  OBS
    LAYER LVTN ;
     RECT  0 0 254.826 159.84 ;
    LAYER LVTP ;
     RECT  0 0 254.826 159.84 ;
    LAYER RVTN ;
     RECT  0 0 254.826 159.84 ;
    LAYER RVTP ;
     RECT  0 0 254.826 159.84 ;
    LAYER SLVTN ;
     RECT  0 0 254.826 159.84 ;
    LAYER SLVTP ;
     RECT  0 0 254.826 159.84 ;
    LAYER M1 ;
     RECT  0 0 254.826 159.84 ;
    LAYER M2 ;
     RECT  0 0 254.826 159.84 ;
    LAYER M3 ;
     RECT  0 0 254.826 159.84 ;
    LAYER M4 ;
     RECT  0 0 254.826 159.84 ;
    LAYER M5 ;
     RECT  0 0 254.826 159.84 ;
    LAYER M6 ;
     RECT  0 0 254.826 159.84 ;
    LAYER M7 ;
     RECT  0 0 254.826 159.84 ;
    LAYER M8 ;
     RECT  0 0 254.826 159.84 ;
    LAYER M9 ;
     RECT  0 0 254.826 159.84 ;
  END
END dpd
END LIBRARY
