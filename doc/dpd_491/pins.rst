.. Written by make pin-list (flow/pin_list.py) from the routed layout; do not edit.
.. 6_final.def SHA-256 95dd8c0e137a91a222cbfe9c11116c5f2a38975f262cbbe7871952e26669d55f
.. 6_final.v SHA-256 452954d2cc11a15ef6e74ae66349c07b4384133f58365e396388644628820349

Campobasso-DPD pin list
=======================

The block dpd_491 is 259.362 x 168.480 um and has 230 signal pins and the supply pins VDD and VSS. Coordinates are in um from the lower-left corner of the die, and each gives the centre of the pin shape. A supply pin is a set of straps over the whole block, one row per strap.

Pin groups
----------

.. pin groups start

A row stands for a whole bus where its bits lie in order on one edge and layer. From gives the position of the highest bit along the edge and To that of the lowest. The position is y on the west and east edges, and x on the south edge and for the supply straps.

.. csv-table::
   :header: "Pins", "Direction", "Edge", "Layer", "Count", "From (um)", "To (um)"
   :widths: auto

   "tx_in_valid","input","west","M6","1","y 119.312",""
   "tx_in_data[31:0]","input","west","M6","32","y 118.800","y 104.080"
   "fb_in_valid","input","west","M6","1","y 103.632",""
   "fb_in_data[31:0]","input","west","M6","32","y 103.120","y 88.400"
   "tx_out_valid","output","east","M6","1","y 119.056",""
   "tx_out_data[31:0]","output","east","M6","32","y 118.096","y 88.656"
   "ahb_hrdata[31:0]","output","south","M5","32","x 89.244","x 102.396"
   "ahb_hreadyout","output","south","M5","1","x 102.828",""
   "ahb_hresp","output","south","M5","1","x 103.260",""
   "ahb_hwdata[31:0]","input","south","M5","32","x 103.692","x 116.844"
   "ahb_haddr[15:0]","input","south","M5","16","x 117.276","x 123.660"
   "ahb_htrans[1:0]","input","south","M5","2","x 124.092","x 124.476"
   "ahb_hsize[2:0]","input","south","M5","3","x 124.908","x 125.772"
   "ahb_hwrite","input","south","M5","1","x 126.204",""
   "ahb_hsel","input","south","M5","1","x 126.636",""
   "ahb_hready","input","south","M5","1","x 127.068",""
   "hresetn","input","south","M5","1","x 127.452",""
   "hclk","input","south","M5","1","x 128.700",""
   "clk_core","input","south","M5","1","x 129.660",""
   "scan_clk","input","south","M5","1","x 130.668",""
   "rst_core_n","input","south","M5","1","x 132.204",""
   "slot_strobe","input","south","M5","1","x 133.260",""
   "clk_div4_out","output","south","M5","1","x 134.316",""
   "scan_mode","input","south","M5","1","x 135.324",""
   "scan_en","input","south","M5","1","x 136.380",""
   "scan_in[15:0]","input","south","M5","16","x 137.436","x 153.084"
   "scan_out[15:0]","output","south","M5","16","x 154.140","x 169.788"
   "VSS (47 straps)","inout","over the block","M9","47","x 4.860","x 253.260"
   "VDD (47 straps)","inout","over the block","M9","47","x 7.560","x 255.960"

.. pin groups end

Every pin
---------

.. csv-table::
   :header: "Pin", "Direction", "Edge", "Layer", "x (um)", "y (um)", "Width (um)", "Height (um)"
   :widths: auto

   "tx_in_valid","input","west","M6","0.035","119.312","0.070","0.032"
   "tx_in_data[31]","input","west","M6","0.035","118.800","0.070","0.032"
   "tx_in_data[30]","input","west","M6","0.035","118.352","0.070","0.032"
   "tx_in_data[29]","input","west","M6","0.035","117.840","0.070","0.032"
   "tx_in_data[28]","input","west","M6","0.035","117.392","0.070","0.032"
   "tx_in_data[27]","input","west","M6","0.035","116.880","0.070","0.032"
   "tx_in_data[26]","input","west","M6","0.035","116.432","0.070","0.032"
   "tx_in_data[25]","input","west","M6","0.035","115.984","0.070","0.032"
   "tx_in_data[24]","input","west","M6","0.035","115.472","0.070","0.032"
   "tx_in_data[23]","input","west","M6","0.035","115.024","0.070","0.032"
   "tx_in_data[22]","input","west","M6","0.035","114.512","0.070","0.032"
   "tx_in_data[21]","input","west","M6","0.035","114.064","0.070","0.032"
   "tx_in_data[20]","input","west","M6","0.035","113.616","0.070","0.032"
   "tx_in_data[19]","input","west","M6","0.035","113.104","0.070","0.032"
   "tx_in_data[18]","input","west","M6","0.035","112.656","0.070","0.032"
   "tx_in_data[17]","input","west","M6","0.035","112.144","0.070","0.032"
   "tx_in_data[16]","input","west","M6","0.035","111.696","0.070","0.032"
   "tx_in_data[15]","input","west","M6","0.035","111.184","0.070","0.032"
   "tx_in_data[14]","input","west","M6","0.035","110.736","0.070","0.032"
   "tx_in_data[13]","input","west","M6","0.035","110.288","0.070","0.032"
   "tx_in_data[12]","input","west","M6","0.035","109.776","0.070","0.032"
   "tx_in_data[11]","input","west","M6","0.035","109.328","0.070","0.032"
   "tx_in_data[10]","input","west","M6","0.035","108.816","0.070","0.032"
   "tx_in_data[9]","input","west","M6","0.035","108.368","0.070","0.032"
   "tx_in_data[8]","input","west","M6","0.035","107.856","0.070","0.032"
   "tx_in_data[7]","input","west","M6","0.035","107.408","0.070","0.032"
   "tx_in_data[6]","input","west","M6","0.035","106.960","0.070","0.032"
   "tx_in_data[5]","input","west","M6","0.035","106.448","0.070","0.032"
   "tx_in_data[4]","input","west","M6","0.035","106.000","0.070","0.032"
   "tx_in_data[3]","input","west","M6","0.035","105.488","0.070","0.032"
   "tx_in_data[2]","input","west","M6","0.035","105.040","0.070","0.032"
   "tx_in_data[1]","input","west","M6","0.035","104.592","0.070","0.032"
   "tx_in_data[0]","input","west","M6","0.035","104.080","0.070","0.032"
   "fb_in_valid","input","west","M6","0.035","103.632","0.070","0.032"
   "fb_in_data[31]","input","west","M6","0.035","103.120","0.070","0.032"
   "fb_in_data[30]","input","west","M6","0.035","102.672","0.070","0.032"
   "fb_in_data[29]","input","west","M6","0.035","102.160","0.070","0.032"
   "fb_in_data[28]","input","west","M6","0.035","101.712","0.070","0.032"
   "fb_in_data[27]","input","west","M6","0.035","101.264","0.070","0.032"
   "fb_in_data[26]","input","west","M6","0.035","100.752","0.070","0.032"
   "fb_in_data[25]","input","west","M6","0.035","100.304","0.070","0.032"
   "fb_in_data[24]","input","west","M6","0.035","99.792","0.070","0.032"
   "fb_in_data[23]","input","west","M6","0.035","99.344","0.070","0.032"
   "fb_in_data[22]","input","west","M6","0.035","98.832","0.070","0.032"
   "fb_in_data[21]","input","west","M6","0.035","98.384","0.070","0.032"
   "fb_in_data[20]","input","west","M6","0.035","97.936","0.070","0.032"
   "fb_in_data[19]","input","west","M6","0.035","97.424","0.070","0.032"
   "fb_in_data[18]","input","west","M6","0.035","96.976","0.070","0.032"
   "fb_in_data[17]","input","west","M6","0.035","96.464","0.070","0.032"
   "fb_in_data[16]","input","west","M6","0.035","96.016","0.070","0.032"
   "fb_in_data[15]","input","west","M6","0.035","95.568","0.070","0.032"
   "fb_in_data[14]","input","west","M6","0.035","95.056","0.070","0.032"
   "fb_in_data[13]","input","west","M6","0.035","94.608","0.070","0.032"
   "fb_in_data[12]","input","west","M6","0.035","94.096","0.070","0.032"
   "fb_in_data[11]","input","west","M6","0.035","93.648","0.070","0.032"
   "fb_in_data[10]","input","west","M6","0.035","93.136","0.070","0.032"
   "fb_in_data[9]","input","west","M6","0.035","92.688","0.070","0.032"
   "fb_in_data[8]","input","west","M6","0.035","92.240","0.070","0.032"
   "fb_in_data[7]","input","west","M6","0.035","91.728","0.070","0.032"
   "fb_in_data[6]","input","west","M6","0.035","91.280","0.070","0.032"
   "fb_in_data[5]","input","west","M6","0.035","90.768","0.070","0.032"
   "fb_in_data[4]","input","west","M6","0.035","90.320","0.070","0.032"
   "fb_in_data[3]","input","west","M6","0.035","89.808","0.070","0.032"
   "fb_in_data[2]","input","west","M6","0.035","89.360","0.070","0.032"
   "fb_in_data[1]","input","west","M6","0.035","88.912","0.070","0.032"
   "fb_in_data[0]","input","west","M6","0.035","88.400","0.070","0.032"
   "tx_out_valid","output","east","M6","259.327","119.056","0.070","0.032"
   "tx_out_data[31]","output","east","M6","259.327","118.096","0.070","0.032"
   "tx_out_data[30]","output","east","M6","259.327","117.136","0.070","0.032"
   "tx_out_data[29]","output","east","M6","259.327","116.176","0.070","0.032"
   "tx_out_data[28]","output","east","M6","259.327","115.216","0.070","0.032"
   "tx_out_data[27]","output","east","M6","259.327","114.320","0.070","0.032"
   "tx_out_data[26]","output","east","M6","259.327","113.360","0.070","0.032"
   "tx_out_data[25]","output","east","M6","259.327","112.400","0.070","0.032"
   "tx_out_data[24]","output","east","M6","259.327","111.440","0.070","0.032"
   "tx_out_data[23]","output","east","M6","259.327","110.480","0.070","0.032"
   "tx_out_data[22]","output","east","M6","259.327","109.520","0.070","0.032"
   "tx_out_data[21]","output","east","M6","259.327","108.624","0.070","0.032"
   "tx_out_data[20]","output","east","M6","259.327","107.664","0.070","0.032"
   "tx_out_data[19]","output","east","M6","259.327","106.704","0.070","0.032"
   "tx_out_data[18]","output","east","M6","259.327","105.744","0.070","0.032"
   "tx_out_data[17]","output","east","M6","259.327","104.784","0.070","0.032"
   "tx_out_data[16]","output","east","M6","259.327","103.824","0.070","0.032"
   "tx_out_data[15]","output","east","M6","259.327","102.928","0.070","0.032"
   "tx_out_data[14]","output","east","M6","259.327","101.968","0.070","0.032"
   "tx_out_data[13]","output","east","M6","259.327","101.008","0.070","0.032"
   "tx_out_data[12]","output","east","M6","259.327","100.048","0.070","0.032"
   "tx_out_data[11]","output","east","M6","259.327","99.088","0.070","0.032"
   "tx_out_data[10]","output","east","M6","259.327","98.128","0.070","0.032"
   "tx_out_data[9]","output","east","M6","259.327","97.168","0.070","0.032"
   "tx_out_data[8]","output","east","M6","259.327","96.272","0.070","0.032"
   "tx_out_data[7]","output","east","M6","259.327","95.312","0.070","0.032"
   "tx_out_data[6]","output","east","M6","259.327","94.352","0.070","0.032"
   "tx_out_data[5]","output","east","M6","259.327","93.392","0.070","0.032"
   "tx_out_data[4]","output","east","M6","259.327","92.432","0.070","0.032"
   "tx_out_data[3]","output","east","M6","259.327","91.472","0.070","0.032"
   "tx_out_data[2]","output","east","M6","259.327","90.576","0.070","0.032"
   "tx_out_data[1]","output","east","M6","259.327","89.616","0.070","0.032"
   "tx_out_data[0]","output","east","M6","259.327","88.656","0.070","0.032"
   "ahb_hrdata[31]","output","south","M5","89.244","0.042","0.024","0.084"
   "ahb_hrdata[30]","output","south","M5","89.676","0.042","0.024","0.084"
   "ahb_hrdata[29]","output","south","M5","90.108","0.042","0.024","0.084"
   "ahb_hrdata[28]","output","south","M5","90.540","0.042","0.024","0.084"
   "ahb_hrdata[27]","output","south","M5","90.972","0.042","0.024","0.084"
   "ahb_hrdata[26]","output","south","M5","91.356","0.042","0.024","0.084"
   "ahb_hrdata[25]","output","south","M5","91.788","0.042","0.024","0.084"
   "ahb_hrdata[24]","output","south","M5","92.220","0.042","0.024","0.084"
   "ahb_hrdata[23]","output","south","M5","92.652","0.042","0.024","0.084"
   "ahb_hrdata[22]","output","south","M5","93.084","0.042","0.024","0.084"
   "ahb_hrdata[21]","output","south","M5","93.516","0.042","0.024","0.084"
   "ahb_hrdata[20]","output","south","M5","93.900","0.042","0.024","0.084"
   "ahb_hrdata[19]","output","south","M5","94.332","0.042","0.024","0.084"
   "ahb_hrdata[18]","output","south","M5","94.764","0.042","0.024","0.084"
   "ahb_hrdata[17]","output","south","M5","95.196","0.042","0.024","0.084"
   "ahb_hrdata[16]","output","south","M5","95.628","0.042","0.024","0.084"
   "ahb_hrdata[15]","output","south","M5","96.060","0.042","0.024","0.084"
   "ahb_hrdata[14]","output","south","M5","96.492","0.042","0.024","0.084"
   "ahb_hrdata[13]","output","south","M5","96.876","0.042","0.024","0.084"
   "ahb_hrdata[12]","output","south","M5","97.308","0.042","0.024","0.084"
   "ahb_hrdata[11]","output","south","M5","97.740","0.042","0.024","0.084"
   "ahb_hrdata[10]","output","south","M5","98.172","0.042","0.024","0.084"
   "ahb_hrdata[9]","output","south","M5","98.604","0.042","0.024","0.084"
   "ahb_hrdata[8]","output","south","M5","99.036","0.042","0.024","0.084"
   "ahb_hrdata[7]","output","south","M5","99.420","0.042","0.024","0.084"
   "ahb_hrdata[6]","output","south","M5","99.852","0.042","0.024","0.084"
   "ahb_hrdata[5]","output","south","M5","100.284","0.042","0.024","0.084"
   "ahb_hrdata[4]","output","south","M5","100.716","0.042","0.024","0.084"
   "ahb_hrdata[3]","output","south","M5","101.148","0.042","0.024","0.084"
   "ahb_hrdata[2]","output","south","M5","101.580","0.042","0.024","0.084"
   "ahb_hrdata[1]","output","south","M5","102.012","0.042","0.024","0.084"
   "ahb_hrdata[0]","output","south","M5","102.396","0.042","0.024","0.084"
   "ahb_hreadyout","output","south","M5","102.828","0.042","0.024","0.084"
   "ahb_hresp","output","south","M5","103.260","0.042","0.024","0.084"
   "ahb_hwdata[31]","input","south","M5","103.692","0.042","0.024","0.084"
   "ahb_hwdata[30]","input","south","M5","104.124","0.042","0.024","0.084"
   "ahb_hwdata[29]","input","south","M5","104.556","0.042","0.024","0.084"
   "ahb_hwdata[28]","input","south","M5","104.940","0.042","0.024","0.084"
   "ahb_hwdata[27]","input","south","M5","105.372","0.042","0.024","0.084"
   "ahb_hwdata[26]","input","south","M5","105.804","0.042","0.024","0.084"
   "ahb_hwdata[25]","input","south","M5","106.236","0.042","0.024","0.084"
   "ahb_hwdata[24]","input","south","M5","106.668","0.042","0.024","0.084"
   "ahb_hwdata[23]","input","south","M5","107.100","0.042","0.024","0.084"
   "ahb_hwdata[22]","input","south","M5","107.532","0.042","0.024","0.084"
   "ahb_hwdata[21]","input","south","M5","107.916","0.042","0.024","0.084"
   "ahb_hwdata[20]","input","south","M5","108.348","0.042","0.024","0.084"
   "ahb_hwdata[19]","input","south","M5","108.780","0.042","0.024","0.084"
   "ahb_hwdata[18]","input","south","M5","109.212","0.042","0.024","0.084"
   "ahb_hwdata[17]","input","south","M5","109.644","0.042","0.024","0.084"
   "ahb_hwdata[16]","input","south","M5","110.076","0.042","0.024","0.084"
   "ahb_hwdata[15]","input","south","M5","110.508","0.042","0.024","0.084"
   "ahb_hwdata[14]","input","south","M5","110.892","0.042","0.024","0.084"
   "ahb_hwdata[13]","input","south","M5","111.324","0.042","0.024","0.084"
   "ahb_hwdata[12]","input","south","M5","111.756","0.042","0.024","0.084"
   "ahb_hwdata[11]","input","south","M5","112.188","0.042","0.024","0.084"
   "ahb_hwdata[10]","input","south","M5","112.620","0.042","0.024","0.084"
   "ahb_hwdata[9]","input","south","M5","113.052","0.042","0.024","0.084"
   "ahb_hwdata[8]","input","south","M5","113.436","0.042","0.024","0.084"
   "ahb_hwdata[7]","input","south","M5","113.868","0.042","0.024","0.084"
   "ahb_hwdata[6]","input","south","M5","114.300","0.042","0.024","0.084"
   "ahb_hwdata[5]","input","south","M5","114.732","0.042","0.024","0.084"
   "ahb_hwdata[4]","input","south","M5","115.164","0.042","0.024","0.084"
   "ahb_hwdata[3]","input","south","M5","115.596","0.042","0.024","0.084"
   "ahb_hwdata[2]","input","south","M5","116.028","0.042","0.024","0.084"
   "ahb_hwdata[1]","input","south","M5","116.412","0.042","0.024","0.084"
   "ahb_hwdata[0]","input","south","M5","116.844","0.042","0.024","0.084"
   "ahb_haddr[15]","input","south","M5","117.276","0.042","0.024","0.084"
   "ahb_haddr[14]","input","south","M5","117.708","0.042","0.024","0.084"
   "ahb_haddr[13]","input","south","M5","118.140","0.042","0.024","0.084"
   "ahb_haddr[12]","input","south","M5","118.572","0.042","0.024","0.084"
   "ahb_haddr[11]","input","south","M5","118.956","0.042","0.024","0.084"
   "ahb_haddr[10]","input","south","M5","119.388","0.042","0.024","0.084"
   "ahb_haddr[9]","input","south","M5","119.820","0.042","0.024","0.084"
   "ahb_haddr[8]","input","south","M5","120.252","0.042","0.024","0.084"
   "ahb_haddr[7]","input","south","M5","120.684","0.042","0.024","0.084"
   "ahb_haddr[6]","input","south","M5","121.116","0.042","0.024","0.084"
   "ahb_haddr[5]","input","south","M5","121.548","0.042","0.024","0.084"
   "ahb_haddr[4]","input","south","M5","121.932","0.042","0.024","0.084"
   "ahb_haddr[3]","input","south","M5","122.364","0.042","0.024","0.084"
   "ahb_haddr[2]","input","south","M5","122.796","0.042","0.024","0.084"
   "ahb_haddr[1]","input","south","M5","123.228","0.042","0.024","0.084"
   "ahb_haddr[0]","input","south","M5","123.660","0.042","0.024","0.084"
   "ahb_htrans[1]","input","south","M5","124.092","0.042","0.024","0.084"
   "ahb_htrans[0]","input","south","M5","124.476","0.042","0.024","0.084"
   "ahb_hsize[2]","input","south","M5","124.908","0.042","0.024","0.084"
   "ahb_hsize[1]","input","south","M5","125.340","0.042","0.024","0.084"
   "ahb_hsize[0]","input","south","M5","125.772","0.042","0.024","0.084"
   "ahb_hwrite","input","south","M5","126.204","0.042","0.024","0.084"
   "ahb_hsel","input","south","M5","126.636","0.042","0.024","0.084"
   "ahb_hready","input","south","M5","127.068","0.042","0.024","0.084"
   "hresetn","input","south","M5","127.452","0.042","0.024","0.084"
   "hclk","input","south","M5","128.700","0.042","0.024","0.084"
   "clk_core","input","south","M5","129.660","0.042","0.024","0.084"
   "scan_clk","input","south","M5","130.668","0.042","0.024","0.084"
   "rst_core_n","input","south","M5","132.204","0.042","0.024","0.084"
   "slot_strobe","input","south","M5","133.260","0.042","0.024","0.084"
   "clk_div4_out","output","south","M5","134.316","0.042","0.024","0.084"
   "scan_mode","input","south","M5","135.324","0.042","0.024","0.084"
   "scan_en","input","south","M5","136.380","0.042","0.024","0.084"
   "scan_in[15]","input","south","M5","137.436","0.042","0.024","0.084"
   "scan_in[14]","input","south","M5","138.492","0.042","0.024","0.084"
   "scan_in[13]","input","south","M5","139.500","0.042","0.024","0.084"
   "scan_in[12]","input","south","M5","140.556","0.042","0.024","0.084"
   "scan_in[11]","input","south","M5","141.612","0.042","0.024","0.084"
   "scan_in[10]","input","south","M5","142.668","0.042","0.024","0.084"
   "scan_in[9]","input","south","M5","143.676","0.042","0.024","0.084"
   "scan_in[8]","input","south","M5","144.732","0.042","0.024","0.084"
   "scan_in[7]","input","south","M5","145.788","0.042","0.024","0.084"
   "scan_in[6]","input","south","M5","146.844","0.042","0.024","0.084"
   "scan_in[5]","input","south","M5","147.852","0.042","0.024","0.084"
   "scan_in[4]","input","south","M5","148.908","0.042","0.024","0.084"
   "scan_in[3]","input","south","M5","149.964","0.042","0.024","0.084"
   "scan_in[2]","input","south","M5","151.020","0.042","0.024","0.084"
   "scan_in[1]","input","south","M5","152.028","0.042","0.024","0.084"
   "scan_in[0]","input","south","M5","153.084","0.042","0.024","0.084"
   "scan_out[15]","output","south","M5","154.140","0.042","0.024","0.084"
   "scan_out[14]","output","south","M5","155.196","0.042","0.024","0.084"
   "scan_out[13]","output","south","M5","156.204","0.042","0.024","0.084"
   "scan_out[12]","output","south","M5","157.260","0.042","0.024","0.084"
   "scan_out[11]","output","south","M5","158.316","0.042","0.024","0.084"
   "scan_out[10]","output","south","M5","159.372","0.042","0.024","0.084"
   "scan_out[9]","output","south","M5","160.380","0.042","0.024","0.084"
   "scan_out[8]","output","south","M5","161.436","0.042","0.024","0.084"
   "scan_out[7]","output","south","M5","162.492","0.042","0.024","0.084"
   "scan_out[6]","output","south","M5","163.548","0.042","0.024","0.084"
   "scan_out[5]","output","south","M5","164.556","0.042","0.024","0.084"
   "scan_out[4]","output","south","M5","165.612","0.042","0.024","0.084"
   "scan_out[3]","output","south","M5","166.668","0.042","0.024","0.084"
   "scan_out[2]","output","south","M5","167.724","0.042","0.024","0.084"
   "scan_out[1]","output","south","M5","168.732","0.042","0.024","0.084"
   "scan_out[0]","output","south","M5","169.788","0.042","0.024","0.084"
   "VSS","inout","over the block","M9","4.860","84.240","1.600","164.178"
   "VDD","inout","over the block","M9","7.560","84.240","1.600","164.178"
   "VSS","inout","over the block","M9","10.260","84.240","1.600","164.178"
   "VDD","inout","over the block","M9","12.960","84.240","1.600","164.178"
   "VSS","inout","over the block","M9","15.660","84.240","1.600","164.178"
   "VDD","inout","over the block","M9","18.360","84.240","1.600","164.178"
   "VSS","inout","over the block","M9","21.060","84.240","1.600","164.178"
   "VDD","inout","over the block","M9","23.760","84.240","1.600","164.178"
   "VSS","inout","over the block","M9","26.460","84.240","1.600","164.178"
   "VDD","inout","over the block","M9","29.160","84.240","1.600","164.178"
   "VSS","inout","over the block","M9","31.860","84.240","1.600","164.178"
   "VDD","inout","over the block","M9","34.560","84.240","1.600","164.178"
   "VSS","inout","over the block","M9","37.260","84.240","1.600","164.178"
   "VDD","inout","over the block","M9","39.960","84.240","1.600","164.178"
   "VSS","inout","over the block","M9","42.660","84.240","1.600","164.178"
   "VDD","inout","over the block","M9","45.360","84.240","1.600","164.178"
   "VSS","inout","over the block","M9","48.060","84.240","1.600","164.178"
   "VDD","inout","over the block","M9","50.760","84.240","1.600","164.178"
   "VSS","inout","over the block","M9","53.460","84.240","1.600","164.178"
   "VDD","inout","over the block","M9","56.160","84.240","1.600","164.178"
   "VSS","inout","over the block","M9","58.860","84.240","1.600","164.178"
   "VDD","inout","over the block","M9","61.560","84.240","1.600","164.178"
   "VSS","inout","over the block","M9","64.260","84.240","1.600","164.178"
   "VDD","inout","over the block","M9","66.960","84.240","1.600","164.178"
   "VSS","inout","over the block","M9","69.660","84.240","1.600","164.178"
   "VDD","inout","over the block","M9","72.360","84.240","1.600","164.178"
   "VSS","inout","over the block","M9","75.060","84.240","1.600","164.178"
   "VDD","inout","over the block","M9","77.760","84.240","1.600","164.178"
   "VSS","inout","over the block","M9","80.460","84.240","1.600","164.178"
   "VDD","inout","over the block","M9","83.160","84.240","1.600","164.178"
   "VSS","inout","over the block","M9","85.860","84.240","1.600","164.178"
   "VDD","inout","over the block","M9","88.560","84.240","1.600","164.178"
   "VSS","inout","over the block","M9","91.260","84.240","1.600","164.178"
   "VDD","inout","over the block","M9","93.960","84.240","1.600","164.178"
   "VSS","inout","over the block","M9","96.660","84.240","1.600","164.178"
   "VDD","inout","over the block","M9","99.360","84.240","1.600","164.178"
   "VSS","inout","over the block","M9","102.060","84.240","1.600","164.178"
   "VDD","inout","over the block","M9","104.760","84.240","1.600","164.178"
   "VSS","inout","over the block","M9","107.460","84.240","1.600","164.178"
   "VDD","inout","over the block","M9","110.160","84.240","1.600","164.178"
   "VSS","inout","over the block","M9","112.860","84.240","1.600","164.178"
   "VDD","inout","over the block","M9","115.560","84.240","1.600","164.178"
   "VSS","inout","over the block","M9","118.260","84.240","1.600","164.178"
   "VDD","inout","over the block","M9","120.960","84.240","1.600","164.178"
   "VSS","inout","over the block","M9","123.660","84.240","1.600","164.178"
   "VDD","inout","over the block","M9","126.360","84.240","1.600","164.178"
   "VSS","inout","over the block","M9","129.060","84.240","1.600","164.178"
   "VDD","inout","over the block","M9","131.760","84.240","1.600","164.178"
   "VSS","inout","over the block","M9","134.460","84.240","1.600","164.178"
   "VDD","inout","over the block","M9","137.160","84.240","1.600","164.178"
   "VSS","inout","over the block","M9","139.860","84.240","1.600","164.178"
   "VDD","inout","over the block","M9","142.560","84.240","1.600","164.178"
   "VSS","inout","over the block","M9","145.260","84.240","1.600","164.178"
   "VDD","inout","over the block","M9","147.960","84.240","1.600","164.178"
   "VSS","inout","over the block","M9","150.660","84.240","1.600","164.178"
   "VDD","inout","over the block","M9","153.360","84.240","1.600","164.178"
   "VSS","inout","over the block","M9","156.060","84.240","1.600","164.178"
   "VDD","inout","over the block","M9","158.760","84.240","1.600","164.178"
   "VSS","inout","over the block","M9","161.460","84.240","1.600","164.178"
   "VDD","inout","over the block","M9","164.160","84.240","1.600","164.178"
   "VSS","inout","over the block","M9","166.860","84.240","1.600","164.178"
   "VDD","inout","over the block","M9","169.560","84.240","1.600","164.178"
   "VSS","inout","over the block","M9","172.260","84.240","1.600","164.178"
   "VDD","inout","over the block","M9","174.960","84.240","1.600","164.178"
   "VSS","inout","over the block","M9","177.660","84.240","1.600","164.178"
   "VDD","inout","over the block","M9","180.360","84.240","1.600","164.178"
   "VSS","inout","over the block","M9","183.060","84.240","1.600","164.178"
   "VDD","inout","over the block","M9","185.760","84.240","1.600","164.178"
   "VSS","inout","over the block","M9","188.460","84.240","1.600","164.178"
   "VDD","inout","over the block","M9","191.160","84.240","1.600","164.178"
   "VSS","inout","over the block","M9","193.860","84.240","1.600","164.178"
   "VDD","inout","over the block","M9","196.560","84.240","1.600","164.178"
   "VSS","inout","over the block","M9","199.260","84.240","1.600","164.178"
   "VDD","inout","over the block","M9","201.960","84.240","1.600","164.178"
   "VSS","inout","over the block","M9","204.660","84.240","1.600","164.178"
   "VDD","inout","over the block","M9","207.360","84.240","1.600","164.178"
   "VSS","inout","over the block","M9","210.060","84.240","1.600","164.178"
   "VDD","inout","over the block","M9","212.760","84.240","1.600","164.178"
   "VSS","inout","over the block","M9","215.460","84.240","1.600","164.178"
   "VDD","inout","over the block","M9","218.160","84.240","1.600","164.178"
   "VSS","inout","over the block","M9","220.860","84.240","1.600","164.178"
   "VDD","inout","over the block","M9","223.560","84.240","1.600","164.178"
   "VSS","inout","over the block","M9","226.260","84.240","1.600","164.178"
   "VDD","inout","over the block","M9","228.960","84.240","1.600","164.178"
   "VSS","inout","over the block","M9","231.660","84.240","1.600","164.178"
   "VDD","inout","over the block","M9","234.360","84.240","1.600","164.178"
   "VSS","inout","over the block","M9","237.060","84.240","1.600","164.178"
   "VDD","inout","over the block","M9","239.760","84.240","1.600","164.178"
   "VSS","inout","over the block","M9","242.460","84.240","1.600","164.178"
   "VDD","inout","over the block","M9","245.160","84.240","1.600","164.178"
   "VSS","inout","over the block","M9","247.860","84.240","1.600","164.178"
   "VDD","inout","over the block","M9","250.560","84.240","1.600","164.178"
   "VSS","inout","over the block","M9","253.260","84.240","1.600","164.178"
   "VDD","inout","over the block","M9","255.960","84.240","1.600","164.178"
