.. Written by make pin-list (flow/pin_list.py) from the routed layout; do not edit.
.. 6_final.def SHA-256 f47d22b45f738ebcfd2f4dc16ef8419cc37838af407452627581010173a1a373
.. 6_final.v SHA-256 21dba83d399c535dd4d84424b319d0b6d4fb986ec6ca3bf17fbf5e91d734d528

Campobasso-DPD pin list
=======================

The block dpd_h3 is 245.862 x 155.520 um and has 230 signal pins and the supply pins VDD and VSS. Coordinates are in um from the lower-left corner of the die, and each gives the centre of the pin shape. A supply pin is a set of straps over the whole block, one row per strap.

Pin groups
----------

.. pin groups start

A row stands for a whole bus where its bits lie in order on one edge and layer. From gives the position of the highest bit along the edge and To that of the lowest. The position is y on the west and east edges, and x on the south edge and for the supply straps.

.. csv-table::
   :header: "Pins", "Direction", "Edge", "Layer", "Count", "From (um)", "To (um)"
   :widths: auto

   "tx_in_valid","input","west","M6","1","y 106.448",""
   "tx_in_data[31:0]","input","west","M6","32","y 106.128","y 97.488"
   "fb_in_valid","input","west","M6","1","y 97.232",""
   "fb_in_data[31:0]","input","west","M6","32","y 96.976","y 88.336"
   "tx_out_valid","output","east","M6","1","y 106.256",""
   "tx_out_data[31:0]","output","east","M6","32","y 105.744","y 88.464"
   "ahb_hrdata[31:0]","output","south","M5","32","x 89.196","x 100.092"
   "ahb_hreadyout","output","south","M5","1","x 100.428",""
   "ahb_hresp","output","south","M5","1","x 100.764",""
   "ahb_hwdata[31:0]","input","south","M5","32","x 101.148","x 111.996"
   "ahb_haddr[15:0]","input","south","M5","16","x 112.332","x 117.612"
   "ahb_htrans[1:0]","input","south","M5","2","x 117.948","x 118.284"
   "ahb_hsize[2:0]","input","south","M5","3","x 118.668","x 119.340"
   "ahb_hwrite","input","south","M5","1","x 119.724",""
   "ahb_hsel","input","south","M5","1","x 120.060",""
   "ahb_hready","input","south","M5","1","x 120.396",""
   "hresetn","input","south","M5","1","x 120.780",""
   "hclk","input","south","M5","1","x 121.932",""
   "clk_core","input","south","M5","1","x 122.940",""
   "scan_clk","input","south","M5","1","x 123.948",""
   "rst_core_n","input","south","M5","1","x 125.340",""
   "slot_strobe","input","south","M5","1","x 126.204",""
   "clk_div4_out","output","south","M5","1","x 127.068",""
   "scan_mode","input","south","M5","1","x 127.932",""
   "scan_en","input","south","M5","1","x 128.796",""
   "scan_in[15:0]","input","south","M5","16","x 129.660","x 142.620"
   "scan_out[15:0]","output","south","M5","16","x 143.484","x 156.396"
   "VSS (22 straps)","inout","over the block","M9","22","x 7.560","x 234.360"
   "VDD (22 straps)","inout","over the block","M9","22","x 11.160","x 237.960"

.. pin groups end

Every pin
---------

.. csv-table::
   :header: "Pin", "Direction", "Edge", "Layer", "x (um)", "y (um)", "Width (um)", "Height (um)"
   :widths: auto

   "tx_in_valid","input","west","M6","0.035","106.448","0.070","0.032"
   "tx_in_data[31]","input","west","M6","0.035","106.128","0.070","0.032"
   "tx_in_data[30]","input","west","M6","0.035","105.872","0.070","0.032"
   "tx_in_data[29]","input","west","M6","0.035","105.616","0.070","0.032"
   "tx_in_data[28]","input","west","M6","0.035","105.296","0.070","0.032"
   "tx_in_data[27]","input","west","M6","0.035","105.040","0.070","0.032"
   "tx_in_data[26]","input","west","M6","0.035","104.720","0.070","0.032"
   "tx_in_data[25]","input","west","M6","0.035","104.464","0.070","0.032"
   "tx_in_data[24]","input","west","M6","0.035","104.208","0.070","0.032"
   "tx_in_data[23]","input","west","M6","0.035","103.888","0.070","0.032"
   "tx_in_data[22]","input","west","M6","0.035","103.632","0.070","0.032"
   "tx_in_data[21]","input","west","M6","0.035","103.376","0.070","0.032"
   "tx_in_data[20]","input","west","M6","0.035","103.056","0.070","0.032"
   "tx_in_data[19]","input","west","M6","0.035","102.800","0.070","0.032"
   "tx_in_data[18]","input","west","M6","0.035","102.544","0.070","0.032"
   "tx_in_data[17]","input","west","M6","0.035","102.224","0.070","0.032"
   "tx_in_data[16]","input","west","M6","0.035","101.968","0.070","0.032"
   "tx_in_data[15]","input","west","M6","0.035","101.712","0.070","0.032"
   "tx_in_data[14]","input","west","M6","0.035","101.392","0.070","0.032"
   "tx_in_data[13]","input","west","M6","0.035","101.136","0.070","0.032"
   "tx_in_data[12]","input","west","M6","0.035","100.880","0.070","0.032"
   "tx_in_data[11]","input","west","M6","0.035","100.560","0.070","0.032"
   "tx_in_data[10]","input","west","M6","0.035","100.304","0.070","0.032"
   "tx_in_data[9]","input","west","M6","0.035","99.984","0.070","0.032"
   "tx_in_data[8]","input","west","M6","0.035","99.728","0.070","0.032"
   "tx_in_data[7]","input","west","M6","0.035","99.472","0.070","0.032"
   "tx_in_data[6]","input","west","M6","0.035","99.152","0.070","0.032"
   "tx_in_data[5]","input","west","M6","0.035","98.896","0.070","0.032"
   "tx_in_data[4]","input","west","M6","0.035","98.640","0.070","0.032"
   "tx_in_data[3]","input","west","M6","0.035","98.320","0.070","0.032"
   "tx_in_data[2]","input","west","M6","0.035","98.064","0.070","0.032"
   "tx_in_data[1]","input","west","M6","0.035","97.808","0.070","0.032"
   "tx_in_data[0]","input","west","M6","0.035","97.488","0.070","0.032"
   "fb_in_valid","input","west","M6","0.035","97.232","0.070","0.032"
   "fb_in_data[31]","input","west","M6","0.035","96.976","0.070","0.032"
   "fb_in_data[30]","input","west","M6","0.035","96.656","0.070","0.032"
   "fb_in_data[29]","input","west","M6","0.035","96.400","0.070","0.032"
   "fb_in_data[28]","input","west","M6","0.035","96.144","0.070","0.032"
   "fb_in_data[27]","input","west","M6","0.035","95.824","0.070","0.032"
   "fb_in_data[26]","input","west","M6","0.035","95.568","0.070","0.032"
   "fb_in_data[25]","input","west","M6","0.035","95.248","0.070","0.032"
   "fb_in_data[24]","input","west","M6","0.035","94.992","0.070","0.032"
   "fb_in_data[23]","input","west","M6","0.035","94.736","0.070","0.032"
   "fb_in_data[22]","input","west","M6","0.035","94.416","0.070","0.032"
   "fb_in_data[21]","input","west","M6","0.035","94.160","0.070","0.032"
   "fb_in_data[20]","input","west","M6","0.035","93.904","0.070","0.032"
   "fb_in_data[19]","input","west","M6","0.035","93.584","0.070","0.032"
   "fb_in_data[18]","input","west","M6","0.035","93.328","0.070","0.032"
   "fb_in_data[17]","input","west","M6","0.035","93.072","0.070","0.032"
   "fb_in_data[16]","input","west","M6","0.035","92.752","0.070","0.032"
   "fb_in_data[15]","input","west","M6","0.035","92.496","0.070","0.032"
   "fb_in_data[14]","input","west","M6","0.035","92.240","0.070","0.032"
   "fb_in_data[13]","input","west","M6","0.035","91.920","0.070","0.032"
   "fb_in_data[12]","input","west","M6","0.035","91.664","0.070","0.032"
   "fb_in_data[11]","input","west","M6","0.035","91.408","0.070","0.032"
   "fb_in_data[10]","input","west","M6","0.035","91.088","0.070","0.032"
   "fb_in_data[9]","input","west","M6","0.035","90.832","0.070","0.032"
   "fb_in_data[8]","input","west","M6","0.035","90.576","0.070","0.032"
   "fb_in_data[7]","input","west","M6","0.035","90.256","0.070","0.032"
   "fb_in_data[6]","input","west","M6","0.035","90.000","0.070","0.032"
   "fb_in_data[5]","input","west","M6","0.035","89.680","0.070","0.032"
   "fb_in_data[4]","input","west","M6","0.035","89.424","0.070","0.032"
   "fb_in_data[3]","input","west","M6","0.035","89.168","0.070","0.032"
   "fb_in_data[2]","input","west","M6","0.035","88.848","0.070","0.032"
   "fb_in_data[1]","input","west","M6","0.035","88.592","0.070","0.032"
   "fb_in_data[0]","input","west","M6","0.035","88.336","0.070","0.032"
   "tx_out_valid","output","east","M6","245.827","106.256","0.070","0.032"
   "tx_out_data[31]","output","east","M6","245.827","105.744","0.070","0.032"
   "tx_out_data[30]","output","east","M6","245.827","105.168","0.070","0.032"
   "tx_out_data[29]","output","east","M6","245.827","104.592","0.070","0.032"
   "tx_out_data[28]","output","east","M6","245.827","104.080","0.070","0.032"
   "tx_out_data[27]","output","east","M6","245.827","103.504","0.070","0.032"
   "tx_out_data[26]","output","east","M6","245.827","102.928","0.070","0.032"
   "tx_out_data[25]","output","east","M6","245.827","102.352","0.070","0.032"
   "tx_out_data[24]","output","east","M6","245.827","101.840","0.070","0.032"
   "tx_out_data[23]","output","east","M6","245.827","101.264","0.070","0.032"
   "tx_out_data[22]","output","east","M6","245.827","100.688","0.070","0.032"
   "tx_out_data[21]","output","east","M6","245.827","100.176","0.070","0.032"
   "tx_out_data[20]","output","east","M6","245.827","99.600","0.070","0.032"
   "tx_out_data[19]","output","east","M6","245.827","99.024","0.070","0.032"
   "tx_out_data[18]","output","east","M6","245.827","98.512","0.070","0.032"
   "tx_out_data[17]","output","east","M6","245.827","97.936","0.070","0.032"
   "tx_out_data[16]","output","east","M6","245.827","97.360","0.070","0.032"
   "tx_out_data[15]","output","east","M6","245.827","96.784","0.070","0.032"
   "tx_out_data[14]","output","east","M6","245.827","96.272","0.070","0.032"
   "tx_out_data[13]","output","east","M6","245.827","95.696","0.070","0.032"
   "tx_out_data[12]","output","east","M6","245.827","95.120","0.070","0.032"
   "tx_out_data[11]","output","east","M6","245.827","94.608","0.070","0.032"
   "tx_out_data[10]","output","east","M6","245.827","94.032","0.070","0.032"
   "tx_out_data[9]","output","east","M6","245.827","93.456","0.070","0.032"
   "tx_out_data[8]","output","east","M6","245.827","92.880","0.070","0.032"
   "tx_out_data[7]","output","east","M6","245.827","92.368","0.070","0.032"
   "tx_out_data[6]","output","east","M6","245.827","91.792","0.070","0.032"
   "tx_out_data[5]","output","east","M6","245.827","91.216","0.070","0.032"
   "tx_out_data[4]","output","east","M6","245.827","90.704","0.070","0.032"
   "tx_out_data[3]","output","east","M6","245.827","90.128","0.070","0.032"
   "tx_out_data[2]","output","east","M6","245.827","89.552","0.070","0.032"
   "tx_out_data[1]","output","east","M6","245.827","89.040","0.070","0.032"
   "tx_out_data[0]","output","east","M6","245.827","88.464","0.070","0.032"
   "ahb_hrdata[31]","output","south","M5","89.196","0.042","0.024","0.084"
   "ahb_hrdata[30]","output","south","M5","89.580","0.042","0.024","0.084"
   "ahb_hrdata[29]","output","south","M5","89.916","0.042","0.024","0.084"
   "ahb_hrdata[28]","output","south","M5","90.252","0.042","0.024","0.084"
   "ahb_hrdata[27]","output","south","M5","90.636","0.042","0.024","0.084"
   "ahb_hrdata[26]","output","south","M5","90.972","0.042","0.024","0.084"
   "ahb_hrdata[25]","output","south","M5","91.308","0.042","0.024","0.084"
   "ahb_hrdata[24]","output","south","M5","91.692","0.042","0.024","0.084"
   "ahb_hrdata[23]","output","south","M5","92.028","0.042","0.024","0.084"
   "ahb_hrdata[22]","output","south","M5","92.364","0.042","0.024","0.084"
   "ahb_hrdata[21]","output","south","M5","92.700","0.042","0.024","0.084"
   "ahb_hrdata[20]","output","south","M5","93.084","0.042","0.024","0.084"
   "ahb_hrdata[19]","output","south","M5","93.420","0.042","0.024","0.084"
   "ahb_hrdata[18]","output","south","M5","93.756","0.042","0.024","0.084"
   "ahb_hrdata[17]","output","south","M5","94.140","0.042","0.024","0.084"
   "ahb_hrdata[16]","output","south","M5","94.476","0.042","0.024","0.084"
   "ahb_hrdata[15]","output","south","M5","94.812","0.042","0.024","0.084"
   "ahb_hrdata[14]","output","south","M5","95.196","0.042","0.024","0.084"
   "ahb_hrdata[13]","output","south","M5","95.532","0.042","0.024","0.084"
   "ahb_hrdata[12]","output","south","M5","95.868","0.042","0.024","0.084"
   "ahb_hrdata[11]","output","south","M5","96.204","0.042","0.024","0.084"
   "ahb_hrdata[10]","output","south","M5","96.588","0.042","0.024","0.084"
   "ahb_hrdata[9]","output","south","M5","96.924","0.042","0.024","0.084"
   "ahb_hrdata[8]","output","south","M5","97.260","0.042","0.024","0.084"
   "ahb_hrdata[7]","output","south","M5","97.644","0.042","0.024","0.084"
   "ahb_hrdata[6]","output","south","M5","97.980","0.042","0.024","0.084"
   "ahb_hrdata[5]","output","south","M5","98.316","0.042","0.024","0.084"
   "ahb_hrdata[4]","output","south","M5","98.700","0.042","0.024","0.084"
   "ahb_hrdata[3]","output","south","M5","99.036","0.042","0.024","0.084"
   "ahb_hrdata[2]","output","south","M5","99.372","0.042","0.024","0.084"
   "ahb_hrdata[1]","output","south","M5","99.708","0.042","0.024","0.084"
   "ahb_hrdata[0]","output","south","M5","100.092","0.042","0.024","0.084"
   "ahb_hreadyout","output","south","M5","100.428","0.042","0.024","0.084"
   "ahb_hresp","output","south","M5","100.764","0.042","0.024","0.084"
   "ahb_hwdata[31]","input","south","M5","101.148","0.042","0.024","0.084"
   "ahb_hwdata[30]","input","south","M5","101.484","0.042","0.024","0.084"
   "ahb_hwdata[29]","input","south","M5","101.820","0.042","0.024","0.084"
   "ahb_hwdata[28]","input","south","M5","102.204","0.042","0.024","0.084"
   "ahb_hwdata[27]","input","south","M5","102.540","0.042","0.024","0.084"
   "ahb_hwdata[26]","input","south","M5","102.876","0.042","0.024","0.084"
   "ahb_hwdata[25]","input","south","M5","103.212","0.042","0.024","0.084"
   "ahb_hwdata[24]","input","south","M5","103.596","0.042","0.024","0.084"
   "ahb_hwdata[23]","input","south","M5","103.932","0.042","0.024","0.084"
   "ahb_hwdata[22]","input","south","M5","104.268","0.042","0.024","0.084"
   "ahb_hwdata[21]","input","south","M5","104.652","0.042","0.024","0.084"
   "ahb_hwdata[20]","input","south","M5","104.988","0.042","0.024","0.084"
   "ahb_hwdata[19]","input","south","M5","105.324","0.042","0.024","0.084"
   "ahb_hwdata[18]","input","south","M5","105.708","0.042","0.024","0.084"
   "ahb_hwdata[17]","input","south","M5","106.044","0.042","0.024","0.084"
   "ahb_hwdata[16]","input","south","M5","106.380","0.042","0.024","0.084"
   "ahb_hwdata[15]","input","south","M5","106.716","0.042","0.024","0.084"
   "ahb_hwdata[14]","input","south","M5","107.100","0.042","0.024","0.084"
   "ahb_hwdata[13]","input","south","M5","107.436","0.042","0.024","0.084"
   "ahb_hwdata[12]","input","south","M5","107.772","0.042","0.024","0.084"
   "ahb_hwdata[11]","input","south","M5","108.156","0.042","0.024","0.084"
   "ahb_hwdata[10]","input","south","M5","108.492","0.042","0.024","0.084"
   "ahb_hwdata[9]","input","south","M5","108.828","0.042","0.024","0.084"
   "ahb_hwdata[8]","input","south","M5","109.212","0.042","0.024","0.084"
   "ahb_hwdata[7]","input","south","M5","109.548","0.042","0.024","0.084"
   "ahb_hwdata[6]","input","south","M5","109.884","0.042","0.024","0.084"
   "ahb_hwdata[5]","input","south","M5","110.220","0.042","0.024","0.084"
   "ahb_hwdata[4]","input","south","M5","110.604","0.042","0.024","0.084"
   "ahb_hwdata[3]","input","south","M5","110.940","0.042","0.024","0.084"
   "ahb_hwdata[2]","input","south","M5","111.276","0.042","0.024","0.084"
   "ahb_hwdata[1]","input","south","M5","111.660","0.042","0.024","0.084"
   "ahb_hwdata[0]","input","south","M5","111.996","0.042","0.024","0.084"
   "ahb_haddr[15]","input","south","M5","112.332","0.042","0.024","0.084"
   "ahb_haddr[14]","input","south","M5","112.716","0.042","0.024","0.084"
   "ahb_haddr[13]","input","south","M5","113.052","0.042","0.024","0.084"
   "ahb_haddr[12]","input","south","M5","113.388","0.042","0.024","0.084"
   "ahb_haddr[11]","input","south","M5","113.724","0.042","0.024","0.084"
   "ahb_haddr[10]","input","south","M5","114.108","0.042","0.024","0.084"
   "ahb_haddr[9]","input","south","M5","114.444","0.042","0.024","0.084"
   "ahb_haddr[8]","input","south","M5","114.780","0.042","0.024","0.084"
   "ahb_haddr[7]","input","south","M5","115.164","0.042","0.024","0.084"
   "ahb_haddr[6]","input","south","M5","115.500","0.042","0.024","0.084"
   "ahb_haddr[5]","input","south","M5","115.836","0.042","0.024","0.084"
   "ahb_haddr[4]","input","south","M5","116.220","0.042","0.024","0.084"
   "ahb_haddr[3]","input","south","M5","116.556","0.042","0.024","0.084"
   "ahb_haddr[2]","input","south","M5","116.892","0.042","0.024","0.084"
   "ahb_haddr[1]","input","south","M5","117.228","0.042","0.024","0.084"
   "ahb_haddr[0]","input","south","M5","117.612","0.042","0.024","0.084"
   "ahb_htrans[1]","input","south","M5","117.948","0.042","0.024","0.084"
   "ahb_htrans[0]","input","south","M5","118.284","0.042","0.024","0.084"
   "ahb_hsize[2]","input","south","M5","118.668","0.042","0.024","0.084"
   "ahb_hsize[1]","input","south","M5","119.004","0.042","0.024","0.084"
   "ahb_hsize[0]","input","south","M5","119.340","0.042","0.024","0.084"
   "ahb_hwrite","input","south","M5","119.724","0.042","0.024","0.084"
   "ahb_hsel","input","south","M5","120.060","0.042","0.024","0.084"
   "ahb_hready","input","south","M5","120.396","0.042","0.024","0.084"
   "hresetn","input","south","M5","120.780","0.042","0.024","0.084"
   "hclk","input","south","M5","121.932","0.042","0.024","0.084"
   "clk_core","input","south","M5","122.940","0.042","0.024","0.084"
   "scan_clk","input","south","M5","123.948","0.042","0.024","0.084"
   "rst_core_n","input","south","M5","125.340","0.042","0.024","0.084"
   "slot_strobe","input","south","M5","126.204","0.042","0.024","0.084"
   "clk_div4_out","output","south","M5","127.068","0.042","0.024","0.084"
   "scan_mode","input","south","M5","127.932","0.042","0.024","0.084"
   "scan_en","input","south","M5","128.796","0.042","0.024","0.084"
   "scan_in[15]","input","south","M5","129.660","0.042","0.024","0.084"
   "scan_in[14]","input","south","M5","130.524","0.042","0.024","0.084"
   "scan_in[13]","input","south","M5","131.388","0.042","0.024","0.084"
   "scan_in[12]","input","south","M5","132.252","0.042","0.024","0.084"
   "scan_in[11]","input","south","M5","133.116","0.042","0.024","0.084"
   "scan_in[10]","input","south","M5","133.980","0.042","0.024","0.084"
   "scan_in[9]","input","south","M5","134.844","0.042","0.024","0.084"
   "scan_in[8]","input","south","M5","135.708","0.042","0.024","0.084"
   "scan_in[7]","input","south","M5","136.572","0.042","0.024","0.084"
   "scan_in[6]","input","south","M5","137.436","0.042","0.024","0.084"
   "scan_in[5]","input","south","M5","138.300","0.042","0.024","0.084"
   "scan_in[4]","input","south","M5","139.164","0.042","0.024","0.084"
   "scan_in[3]","input","south","M5","140.028","0.042","0.024","0.084"
   "scan_in[2]","input","south","M5","140.892","0.042","0.024","0.084"
   "scan_in[1]","input","south","M5","141.756","0.042","0.024","0.084"
   "scan_in[0]","input","south","M5","142.620","0.042","0.024","0.084"
   "scan_out[15]","output","south","M5","143.484","0.042","0.024","0.084"
   "scan_out[14]","output","south","M5","144.348","0.042","0.024","0.084"
   "scan_out[13]","output","south","M5","145.164","0.042","0.024","0.084"
   "scan_out[12]","output","south","M5","146.028","0.042","0.024","0.084"
   "scan_out[11]","output","south","M5","146.892","0.042","0.024","0.084"
   "scan_out[10]","output","south","M5","147.756","0.042","0.024","0.084"
   "scan_out[9]","output","south","M5","148.620","0.042","0.024","0.084"
   "scan_out[8]","output","south","M5","149.484","0.042","0.024","0.084"
   "scan_out[7]","output","south","M5","150.348","0.042","0.024","0.084"
   "scan_out[6]","output","south","M5","151.212","0.042","0.024","0.084"
   "scan_out[5]","output","south","M5","152.076","0.042","0.024","0.084"
   "scan_out[4]","output","south","M5","152.940","0.042","0.024","0.084"
   "scan_out[3]","output","south","M5","153.804","0.042","0.024","0.084"
   "scan_out[2]","output","south","M5","154.668","0.042","0.024","0.084"
   "scan_out[1]","output","south","M5","155.532","0.042","0.024","0.084"
   "scan_out[0]","output","south","M5","156.396","0.042","0.024","0.084"
   "VSS","inout","over the block","M9","7.560","77.760","1.600","151.218"
   "VDD","inout","over the block","M9","11.160","77.760","1.600","151.218"
   "VSS","inout","over the block","M9","18.360","77.760","1.600","151.218"
   "VDD","inout","over the block","M9","21.960","77.760","1.600","151.218"
   "VSS","inout","over the block","M9","29.160","77.760","1.600","151.218"
   "VDD","inout","over the block","M9","32.760","77.760","1.600","151.218"
   "VSS","inout","over the block","M9","39.960","77.760","1.600","151.218"
   "VDD","inout","over the block","M9","43.560","77.760","1.600","151.218"
   "VSS","inout","over the block","M9","50.760","77.760","1.600","151.218"
   "VDD","inout","over the block","M9","54.360","77.760","1.600","151.218"
   "VSS","inout","over the block","M9","61.560","77.760","1.600","151.218"
   "VDD","inout","over the block","M9","65.160","77.760","1.600","151.218"
   "VSS","inout","over the block","M9","72.360","77.760","1.600","151.218"
   "VDD","inout","over the block","M9","75.960","77.760","1.600","151.218"
   "VSS","inout","over the block","M9","83.160","77.760","1.600","151.218"
   "VDD","inout","over the block","M9","86.760","77.760","1.600","151.218"
   "VSS","inout","over the block","M9","93.960","77.760","1.600","151.218"
   "VDD","inout","over the block","M9","97.560","77.760","1.600","151.218"
   "VSS","inout","over the block","M9","104.760","77.760","1.600","151.218"
   "VDD","inout","over the block","M9","108.360","77.760","1.600","151.218"
   "VSS","inout","over the block","M9","115.560","77.760","1.600","151.218"
   "VDD","inout","over the block","M9","119.160","77.760","1.600","151.218"
   "VSS","inout","over the block","M9","126.360","77.760","1.600","151.218"
   "VDD","inout","over the block","M9","129.960","77.760","1.600","151.218"
   "VSS","inout","over the block","M9","137.160","77.760","1.600","151.218"
   "VDD","inout","over the block","M9","140.760","77.760","1.600","151.218"
   "VSS","inout","over the block","M9","147.960","77.760","1.600","151.218"
   "VDD","inout","over the block","M9","151.560","77.760","1.600","151.218"
   "VSS","inout","over the block","M9","158.760","77.760","1.600","151.218"
   "VDD","inout","over the block","M9","162.360","77.760","1.600","151.218"
   "VSS","inout","over the block","M9","169.560","77.760","1.600","151.218"
   "VDD","inout","over the block","M9","173.160","77.760","1.600","151.218"
   "VSS","inout","over the block","M9","180.360","77.760","1.600","151.218"
   "VDD","inout","over the block","M9","183.960","77.760","1.600","151.218"
   "VSS","inout","over the block","M9","191.160","77.760","1.600","151.218"
   "VDD","inout","over the block","M9","194.760","77.760","1.600","151.218"
   "VSS","inout","over the block","M9","201.960","77.760","1.600","151.218"
   "VDD","inout","over the block","M9","205.560","77.760","1.600","151.218"
   "VSS","inout","over the block","M9","212.760","77.760","1.600","151.218"
   "VDD","inout","over the block","M9","216.360","77.760","1.600","151.218"
   "VSS","inout","over the block","M9","223.560","77.760","1.600","151.218"
   "VDD","inout","over the block","M9","227.160","77.760","1.600","151.218"
   "VSS","inout","over the block","M9","234.360","77.760","1.600","151.218"
   "VDD","inout","over the block","M9","237.960","77.760","1.600","151.218"
