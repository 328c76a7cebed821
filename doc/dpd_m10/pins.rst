.. Written by make pin-list (flow/pin_list.py) from the routed layout; do not edit.
.. 6_final.def SHA-256 c13bf7fdd726c2e7462b8308737b752a2c78f047338574281420734bd34baf62
.. 6_final.v SHA-256 5a1dfce10dcdb8ee46722c2f2b1cb036b527326a1f4aafd633101cc53e371e75

Campobasso-DPD pin list
=======================

The block dpd_m10 is 254.826 x 159.840 um and has 230 signal pins and the supply pins VDD and VSS. Coordinates are in um from the lower-left corner of the die, and each gives the centre of the pin shape. A supply pin is a set of straps over the whole block, one row per strap.

Pin groups
----------

.. pin groups start

A row stands for a whole bus where its bits lie in order on one edge and layer. From gives the position of the highest bit along the edge and To that of the lowest. The position is y on the west and east edges, and x on the south edge and for the supply straps.

.. csv-table::
   :header: "Pins", "Direction", "Edge", "Layer", "Count", "From (um)", "To (um)"
   :widths: auto

   "tx_in_valid","input","west","M6","1","y 110.736",""
   "tx_in_data[31:0]","input","west","M6","32","y 110.352","y 99.728"
   "fb_in_valid","input","west","M6","1","y 99.344",""
   "fb_in_data[31:0]","input","west","M6","32","y 99.024","y 88.336"
   "tx_out_valid","output","east","M6","1","y 110.544",""
   "tx_out_data[31:0]","output","east","M6","32","y 109.840","y 88.528"
   "ahb_hrdata[31:0]","output","south","M5","32","x 89.244","x 101.628"
   "ahb_hreadyout","output","south","M5","1","x 102.012",""
   "ahb_hresp","output","south","M5","1","x 102.444",""
   "ahb_hwdata[31:0]","input","south","M5","32","x 102.828","x 115.212"
   "ahb_haddr[15:0]","input","south","M5","16","x 115.644","x 121.596"
   "ahb_htrans[1:0]","input","south","M5","2","x 122.028","x 122.412"
   "ahb_hsize[2:0]","input","south","M5","3","x 122.796","x 123.612"
   "ahb_hwrite","input","south","M5","1","x 123.996",""
   "ahb_hsel","input","south","M5","1","x 124.428",""
   "ahb_hready","input","south","M5","1","x 124.812",""
   "hresetn","input","south","M5","1","x 125.196",""
   "hclk","input","south","M5","1","x 126.396",""
   "clk_core","input","south","M5","1","x 127.404",""
   "scan_clk","input","south","M5","1","x 128.412",""
   "rst_core_n","input","south","M5","1","x 129.900",""
   "slot_strobe","input","south","M5","1","x 130.908",""
   "clk_div4_out","output","south","M5","1","x 131.868",""
   "scan_mode","input","south","M5","1","x 132.876",""
   "scan_en","input","south","M5","1","x 133.836",""
   "scan_in[15:0]","input","south","M5","16","x 134.844","x 149.580"
   "scan_out[15:0]","output","south","M5","16","x 150.540","x 165.276"
   "VSS (23 straps)","inout","over the block","M9","23","x 7.560","x 245.160"
   "VDD (23 straps)","inout","over the block","M9","23","x 11.160","x 248.760"

.. pin groups end

Every pin
---------

.. csv-table::
   :header: "Pin", "Direction", "Edge", "Layer", "x (um)", "y (um)", "Width (um)", "Height (um)"
   :widths: auto

   "tx_in_valid","input","west","M6","0.035","110.736","0.070","0.032"
   "tx_in_data[31]","input","west","M6","0.035","110.352","0.070","0.032"
   "tx_in_data[30]","input","west","M6","0.035","110.032","0.070","0.032"
   "tx_in_data[29]","input","west","M6","0.035","109.648","0.070","0.032"
   "tx_in_data[28]","input","west","M6","0.035","109.328","0.070","0.032"
   "tx_in_data[27]","input","west","M6","0.035","109.008","0.070","0.032"
   "tx_in_data[26]","input","west","M6","0.035","108.624","0.070","0.032"
   "tx_in_data[25]","input","west","M6","0.035","108.304","0.070","0.032"
   "tx_in_data[24]","input","west","M6","0.035","107.984","0.070","0.032"
   "tx_in_data[23]","input","west","M6","0.035","107.600","0.070","0.032"
   "tx_in_data[22]","input","west","M6","0.035","107.280","0.070","0.032"
   "tx_in_data[21]","input","west","M6","0.035","106.896","0.070","0.032"
   "tx_in_data[20]","input","west","M6","0.035","106.576","0.070","0.032"
   "tx_in_data[19]","input","west","M6","0.035","106.256","0.070","0.032"
   "tx_in_data[18]","input","west","M6","0.035","105.872","0.070","0.032"
   "tx_in_data[17]","input","west","M6","0.035","105.552","0.070","0.032"
   "tx_in_data[16]","input","west","M6","0.035","105.232","0.070","0.032"
   "tx_in_data[15]","input","west","M6","0.035","104.848","0.070","0.032"
   "tx_in_data[14]","input","west","M6","0.035","104.528","0.070","0.032"
   "tx_in_data[13]","input","west","M6","0.035","104.144","0.070","0.032"
   "tx_in_data[12]","input","west","M6","0.035","103.824","0.070","0.032"
   "tx_in_data[11]","input","west","M6","0.035","103.504","0.070","0.032"
   "tx_in_data[10]","input","west","M6","0.035","103.120","0.070","0.032"
   "tx_in_data[9]","input","west","M6","0.035","102.800","0.070","0.032"
   "tx_in_data[8]","input","west","M6","0.035","102.480","0.070","0.032"
   "tx_in_data[7]","input","west","M6","0.035","102.096","0.070","0.032"
   "tx_in_data[6]","input","west","M6","0.035","101.776","0.070","0.032"
   "tx_in_data[5]","input","west","M6","0.035","101.392","0.070","0.032"
   "tx_in_data[4]","input","west","M6","0.035","101.072","0.070","0.032"
   "tx_in_data[3]","input","west","M6","0.035","100.752","0.070","0.032"
   "tx_in_data[2]","input","west","M6","0.035","100.368","0.070","0.032"
   "tx_in_data[1]","input","west","M6","0.035","100.048","0.070","0.032"
   "tx_in_data[0]","input","west","M6","0.035","99.728","0.070","0.032"
   "fb_in_valid","input","west","M6","0.035","99.344","0.070","0.032"
   "fb_in_data[31]","input","west","M6","0.035","99.024","0.070","0.032"
   "fb_in_data[30]","input","west","M6","0.035","98.640","0.070","0.032"
   "fb_in_data[29]","input","west","M6","0.035","98.320","0.070","0.032"
   "fb_in_data[28]","input","west","M6","0.035","98.000","0.070","0.032"
   "fb_in_data[27]","input","west","M6","0.035","97.616","0.070","0.032"
   "fb_in_data[26]","input","west","M6","0.035","97.296","0.070","0.032"
   "fb_in_data[25]","input","west","M6","0.035","96.976","0.070","0.032"
   "fb_in_data[24]","input","west","M6","0.035","96.592","0.070","0.032"
   "fb_in_data[23]","input","west","M6","0.035","96.272","0.070","0.032"
   "fb_in_data[22]","input","west","M6","0.035","95.888","0.070","0.032"
   "fb_in_data[21]","input","west","M6","0.035","95.568","0.070","0.032"
   "fb_in_data[20]","input","west","M6","0.035","95.248","0.070","0.032"
   "fb_in_data[19]","input","west","M6","0.035","94.864","0.070","0.032"
   "fb_in_data[18]","input","west","M6","0.035","94.544","0.070","0.032"
   "fb_in_data[17]","input","west","M6","0.035","94.224","0.070","0.032"
   "fb_in_data[16]","input","west","M6","0.035","93.840","0.070","0.032"
   "fb_in_data[15]","input","west","M6","0.035","93.520","0.070","0.032"
   "fb_in_data[14]","input","west","M6","0.035","93.136","0.070","0.032"
   "fb_in_data[13]","input","west","M6","0.035","92.816","0.070","0.032"
   "fb_in_data[12]","input","west","M6","0.035","92.496","0.070","0.032"
   "fb_in_data[11]","input","west","M6","0.035","92.112","0.070","0.032"
   "fb_in_data[10]","input","west","M6","0.035","91.792","0.070","0.032"
   "fb_in_data[9]","input","west","M6","0.035","91.472","0.070","0.032"
   "fb_in_data[8]","input","west","M6","0.035","91.088","0.070","0.032"
   "fb_in_data[7]","input","west","M6","0.035","90.768","0.070","0.032"
   "fb_in_data[6]","input","west","M6","0.035","90.384","0.070","0.032"
   "fb_in_data[5]","input","west","M6","0.035","90.064","0.070","0.032"
   "fb_in_data[4]","input","west","M6","0.035","89.744","0.070","0.032"
   "fb_in_data[3]","input","west","M6","0.035","89.360","0.070","0.032"
   "fb_in_data[2]","input","west","M6","0.035","89.040","0.070","0.032"
   "fb_in_data[1]","input","west","M6","0.035","88.720","0.070","0.032"
   "fb_in_data[0]","input","west","M6","0.035","88.336","0.070","0.032"
   "tx_out_valid","output","east","M6","254.791","110.544","0.070","0.032"
   "tx_out_data[31]","output","east","M6","254.791","109.840","0.070","0.032"
   "tx_out_data[30]","output","east","M6","254.791","109.136","0.070","0.032"
   "tx_out_data[29]","output","east","M6","254.791","108.496","0.070","0.032"
   "tx_out_data[28]","output","east","M6","254.791","107.792","0.070","0.032"
   "tx_out_data[27]","output","east","M6","254.791","107.088","0.070","0.032"
   "tx_out_data[26]","output","east","M6","254.791","106.384","0.070","0.032"
   "tx_out_data[25]","output","east","M6","254.791","105.744","0.070","0.032"
   "tx_out_data[24]","output","east","M6","254.791","105.040","0.070","0.032"
   "tx_out_data[23]","output","east","M6","254.791","104.336","0.070","0.032"
   "tx_out_data[22]","output","east","M6","254.791","103.632","0.070","0.032"
   "tx_out_data[21]","output","east","M6","254.791","102.992","0.070","0.032"
   "tx_out_data[20]","output","east","M6","254.791","102.288","0.070","0.032"
   "tx_out_data[19]","output","east","M6","254.791","101.584","0.070","0.032"
   "tx_out_data[18]","output","east","M6","254.791","100.880","0.070","0.032"
   "tx_out_data[17]","output","east","M6","254.791","100.240","0.070","0.032"
   "tx_out_data[16]","output","east","M6","254.791","99.536","0.070","0.032"
   "tx_out_data[15]","output","east","M6","254.791","98.832","0.070","0.032"
   "tx_out_data[14]","output","east","M6","254.791","98.128","0.070","0.032"
   "tx_out_data[13]","output","east","M6","254.791","97.488","0.070","0.032"
   "tx_out_data[12]","output","east","M6","254.791","96.784","0.070","0.032"
   "tx_out_data[11]","output","east","M6","254.791","96.080","0.070","0.032"
   "tx_out_data[10]","output","east","M6","254.791","95.376","0.070","0.032"
   "tx_out_data[9]","output","east","M6","254.791","94.736","0.070","0.032"
   "tx_out_data[8]","output","east","M6","254.791","94.032","0.070","0.032"
   "tx_out_data[7]","output","east","M6","254.791","93.328","0.070","0.032"
   "tx_out_data[6]","output","east","M6","254.791","92.624","0.070","0.032"
   "tx_out_data[5]","output","east","M6","254.791","91.984","0.070","0.032"
   "tx_out_data[4]","output","east","M6","254.791","91.280","0.070","0.032"
   "tx_out_data[3]","output","east","M6","254.791","90.576","0.070","0.032"
   "tx_out_data[2]","output","east","M6","254.791","89.872","0.070","0.032"
   "tx_out_data[1]","output","east","M6","254.791","89.232","0.070","0.032"
   "tx_out_data[0]","output","east","M6","254.791","88.528","0.070","0.032"
   "ahb_hrdata[31]","output","south","M5","89.244","0.042","0.024","0.084"
   "ahb_hrdata[30]","output","south","M5","89.628","0.042","0.024","0.084"
   "ahb_hrdata[29]","output","south","M5","90.060","0.042","0.024","0.084"
   "ahb_hrdata[28]","output","south","M5","90.444","0.042","0.024","0.084"
   "ahb_hrdata[27]","output","south","M5","90.828","0.042","0.024","0.084"
   "ahb_hrdata[26]","output","south","M5","91.260","0.042","0.024","0.084"
   "ahb_hrdata[25]","output","south","M5","91.644","0.042","0.024","0.084"
   "ahb_hrdata[24]","output","south","M5","92.028","0.042","0.024","0.084"
   "ahb_hrdata[23]","output","south","M5","92.460","0.042","0.024","0.084"
   "ahb_hrdata[22]","output","south","M5","92.844","0.042","0.024","0.084"
   "ahb_hrdata[21]","output","south","M5","93.228","0.042","0.024","0.084"
   "ahb_hrdata[20]","output","south","M5","93.660","0.042","0.024","0.084"
   "ahb_hrdata[19]","output","south","M5","94.044","0.042","0.024","0.084"
   "ahb_hrdata[18]","output","south","M5","94.428","0.042","0.024","0.084"
   "ahb_hrdata[17]","output","south","M5","94.860","0.042","0.024","0.084"
   "ahb_hrdata[16]","output","south","M5","95.244","0.042","0.024","0.084"
   "ahb_hrdata[15]","output","south","M5","95.628","0.042","0.024","0.084"
   "ahb_hrdata[14]","output","south","M5","96.012","0.042","0.024","0.084"
   "ahb_hrdata[13]","output","south","M5","96.444","0.042","0.024","0.084"
   "ahb_hrdata[12]","output","south","M5","96.828","0.042","0.024","0.084"
   "ahb_hrdata[11]","output","south","M5","97.212","0.042","0.024","0.084"
   "ahb_hrdata[10]","output","south","M5","97.644","0.042","0.024","0.084"
   "ahb_hrdata[9]","output","south","M5","98.028","0.042","0.024","0.084"
   "ahb_hrdata[8]","output","south","M5","98.412","0.042","0.024","0.084"
   "ahb_hrdata[7]","output","south","M5","98.844","0.042","0.024","0.084"
   "ahb_hrdata[6]","output","south","M5","99.228","0.042","0.024","0.084"
   "ahb_hrdata[5]","output","south","M5","99.612","0.042","0.024","0.084"
   "ahb_hrdata[4]","output","south","M5","100.044","0.042","0.024","0.084"
   "ahb_hrdata[3]","output","south","M5","100.428","0.042","0.024","0.084"
   "ahb_hrdata[2]","output","south","M5","100.812","0.042","0.024","0.084"
   "ahb_hrdata[1]","output","south","M5","101.244","0.042","0.024","0.084"
   "ahb_hrdata[0]","output","south","M5","101.628","0.042","0.024","0.084"
   "ahb_hreadyout","output","south","M5","102.012","0.042","0.024","0.084"
   "ahb_hresp","output","south","M5","102.444","0.042","0.024","0.084"
   "ahb_hwdata[31]","input","south","M5","102.828","0.042","0.024","0.084"
   "ahb_hwdata[30]","input","south","M5","103.212","0.042","0.024","0.084"
   "ahb_hwdata[29]","input","south","M5","103.644","0.042","0.024","0.084"
   "ahb_hwdata[28]","input","south","M5","104.028","0.042","0.024","0.084"
   "ahb_hwdata[27]","input","south","M5","104.412","0.042","0.024","0.084"
   "ahb_hwdata[26]","input","south","M5","104.844","0.042","0.024","0.084"
   "ahb_hwdata[25]","input","south","M5","105.228","0.042","0.024","0.084"
   "ahb_hwdata[24]","input","south","M5","105.612","0.042","0.024","0.084"
   "ahb_hwdata[23]","input","south","M5","106.044","0.042","0.024","0.084"
   "ahb_hwdata[22]","input","south","M5","106.428","0.042","0.024","0.084"
   "ahb_hwdata[21]","input","south","M5","106.812","0.042","0.024","0.084"
   "ahb_hwdata[20]","input","south","M5","107.244","0.042","0.024","0.084"
   "ahb_hwdata[19]","input","south","M5","107.628","0.042","0.024","0.084"
   "ahb_hwdata[18]","input","south","M5","108.012","0.042","0.024","0.084"
   "ahb_hwdata[17]","input","south","M5","108.444","0.042","0.024","0.084"
   "ahb_hwdata[16]","input","south","M5","108.828","0.042","0.024","0.084"
   "ahb_hwdata[15]","input","south","M5","109.212","0.042","0.024","0.084"
   "ahb_hwdata[14]","input","south","M5","109.644","0.042","0.024","0.084"
   "ahb_hwdata[13]","input","south","M5","110.028","0.042","0.024","0.084"
   "ahb_hwdata[12]","input","south","M5","110.412","0.042","0.024","0.084"
   "ahb_hwdata[11]","input","south","M5","110.844","0.042","0.024","0.084"
   "ahb_hwdata[10]","input","south","M5","111.228","0.042","0.024","0.084"
   "ahb_hwdata[9]","input","south","M5","111.612","0.042","0.024","0.084"
   "ahb_hwdata[8]","input","south","M5","112.044","0.042","0.024","0.084"
   "ahb_hwdata[7]","input","south","M5","112.428","0.042","0.024","0.084"
   "ahb_hwdata[6]","input","south","M5","112.812","0.042","0.024","0.084"
   "ahb_hwdata[5]","input","south","M5","113.244","0.042","0.024","0.084"
   "ahb_hwdata[4]","input","south","M5","113.628","0.042","0.024","0.084"
   "ahb_hwdata[3]","input","south","M5","114.012","0.042","0.024","0.084"
   "ahb_hwdata[2]","input","south","M5","114.444","0.042","0.024","0.084"
   "ahb_hwdata[1]","input","south","M5","114.828","0.042","0.024","0.084"
   "ahb_hwdata[0]","input","south","M5","115.212","0.042","0.024","0.084"
   "ahb_haddr[15]","input","south","M5","115.644","0.042","0.024","0.084"
   "ahb_haddr[14]","input","south","M5","116.028","0.042","0.024","0.084"
   "ahb_haddr[13]","input","south","M5","116.412","0.042","0.024","0.084"
   "ahb_haddr[12]","input","south","M5","116.796","0.042","0.024","0.084"
   "ahb_haddr[11]","input","south","M5","117.228","0.042","0.024","0.084"
   "ahb_haddr[10]","input","south","M5","117.612","0.042","0.024","0.084"
   "ahb_haddr[9]","input","south","M5","117.996","0.042","0.024","0.084"
   "ahb_haddr[8]","input","south","M5","118.428","0.042","0.024","0.084"
   "ahb_haddr[7]","input","south","M5","118.812","0.042","0.024","0.084"
   "ahb_haddr[6]","input","south","M5","119.196","0.042","0.024","0.084"
   "ahb_haddr[5]","input","south","M5","119.628","0.042","0.024","0.084"
   "ahb_haddr[4]","input","south","M5","120.012","0.042","0.024","0.084"
   "ahb_haddr[3]","input","south","M5","120.396","0.042","0.024","0.084"
   "ahb_haddr[2]","input","south","M5","120.828","0.042","0.024","0.084"
   "ahb_haddr[1]","input","south","M5","121.212","0.042","0.024","0.084"
   "ahb_haddr[0]","input","south","M5","121.596","0.042","0.024","0.084"
   "ahb_htrans[1]","input","south","M5","122.028","0.042","0.024","0.084"
   "ahb_htrans[0]","input","south","M5","122.412","0.042","0.024","0.084"
   "ahb_hsize[2]","input","south","M5","122.796","0.042","0.024","0.084"
   "ahb_hsize[1]","input","south","M5","123.228","0.042","0.024","0.084"
   "ahb_hsize[0]","input","south","M5","123.612","0.042","0.024","0.084"
   "ahb_hwrite","input","south","M5","123.996","0.042","0.024","0.084"
   "ahb_hsel","input","south","M5","124.428","0.042","0.024","0.084"
   "ahb_hready","input","south","M5","124.812","0.042","0.024","0.084"
   "hresetn","input","south","M5","125.196","0.042","0.024","0.084"
   "hclk","input","south","M5","126.396","0.042","0.024","0.084"
   "clk_core","input","south","M5","127.404","0.042","0.024","0.084"
   "scan_clk","input","south","M5","128.412","0.042","0.024","0.084"
   "rst_core_n","input","south","M5","129.900","0.042","0.024","0.084"
   "slot_strobe","input","south","M5","130.908","0.042","0.024","0.084"
   "clk_div4_out","output","south","M5","131.868","0.042","0.024","0.084"
   "scan_mode","input","south","M5","132.876","0.042","0.024","0.084"
   "scan_en","input","south","M5","133.836","0.042","0.024","0.084"
   "scan_in[15]","input","south","M5","134.844","0.042","0.024","0.084"
   "scan_in[14]","input","south","M5","135.804","0.042","0.024","0.084"
   "scan_in[13]","input","south","M5","136.764","0.042","0.024","0.084"
   "scan_in[12]","input","south","M5","137.772","0.042","0.024","0.084"
   "scan_in[11]","input","south","M5","138.732","0.042","0.024","0.084"
   "scan_in[10]","input","south","M5","139.740","0.042","0.024","0.084"
   "scan_in[9]","input","south","M5","140.700","0.042","0.024","0.084"
   "scan_in[8]","input","south","M5","141.708","0.042","0.024","0.084"
   "scan_in[7]","input","south","M5","142.668","0.042","0.024","0.084"
   "scan_in[6]","input","south","M5","143.676","0.042","0.024","0.084"
   "scan_in[5]","input","south","M5","144.636","0.042","0.024","0.084"
   "scan_in[4]","input","south","M5","145.644","0.042","0.024","0.084"
   "scan_in[3]","input","south","M5","146.604","0.042","0.024","0.084"
   "scan_in[2]","input","south","M5","147.612","0.042","0.024","0.084"
   "scan_in[1]","input","south","M5","148.572","0.042","0.024","0.084"
   "scan_in[0]","input","south","M5","149.580","0.042","0.024","0.084"
   "scan_out[15]","output","south","M5","150.540","0.042","0.024","0.084"
   "scan_out[14]","output","south","M5","151.548","0.042","0.024","0.084"
   "scan_out[13]","output","south","M5","152.508","0.042","0.024","0.084"
   "scan_out[12]","output","south","M5","153.516","0.042","0.024","0.084"
   "scan_out[11]","output","south","M5","154.476","0.042","0.024","0.084"
   "scan_out[10]","output","south","M5","155.484","0.042","0.024","0.084"
   "scan_out[9]","output","south","M5","156.444","0.042","0.024","0.084"
   "scan_out[8]","output","south","M5","157.452","0.042","0.024","0.084"
   "scan_out[7]","output","south","M5","158.412","0.042","0.024","0.084"
   "scan_out[6]","output","south","M5","159.420","0.042","0.024","0.084"
   "scan_out[5]","output","south","M5","160.380","0.042","0.024","0.084"
   "scan_out[4]","output","south","M5","161.340","0.042","0.024","0.084"
   "scan_out[3]","output","south","M5","162.348","0.042","0.024","0.084"
   "scan_out[2]","output","south","M5","163.308","0.042","0.024","0.084"
   "scan_out[1]","output","south","M5","164.316","0.042","0.024","0.084"
   "scan_out[0]","output","south","M5","165.276","0.042","0.024","0.084"
   "VSS","inout","over the block","M9","7.560","79.920","1.600","155.538"
   "VDD","inout","over the block","M9","11.160","79.920","1.600","155.538"
   "VSS","inout","over the block","M9","18.360","79.920","1.600","155.538"
   "VDD","inout","over the block","M9","21.960","79.920","1.600","155.538"
   "VSS","inout","over the block","M9","29.160","79.920","1.600","155.538"
   "VDD","inout","over the block","M9","32.760","79.920","1.600","155.538"
   "VSS","inout","over the block","M9","39.960","79.920","1.600","155.538"
   "VDD","inout","over the block","M9","43.560","79.920","1.600","155.538"
   "VSS","inout","over the block","M9","50.760","79.920","1.600","155.538"
   "VDD","inout","over the block","M9","54.360","79.920","1.600","155.538"
   "VSS","inout","over the block","M9","61.560","79.920","1.600","155.538"
   "VDD","inout","over the block","M9","65.160","79.920","1.600","155.538"
   "VSS","inout","over the block","M9","72.360","79.920","1.600","155.538"
   "VDD","inout","over the block","M9","75.960","79.920","1.600","155.538"
   "VSS","inout","over the block","M9","83.160","79.920","1.600","155.538"
   "VDD","inout","over the block","M9","86.760","79.920","1.600","155.538"
   "VSS","inout","over the block","M9","93.960","79.920","1.600","155.538"
   "VDD","inout","over the block","M9","97.560","79.920","1.600","155.538"
   "VSS","inout","over the block","M9","104.760","79.920","1.600","155.538"
   "VDD","inout","over the block","M9","108.360","79.920","1.600","155.538"
   "VSS","inout","over the block","M9","115.560","79.920","1.600","155.538"
   "VDD","inout","over the block","M9","119.160","79.920","1.600","155.538"
   "VSS","inout","over the block","M9","126.360","79.920","1.600","155.538"
   "VDD","inout","over the block","M9","129.960","79.920","1.600","155.538"
   "VSS","inout","over the block","M9","137.160","79.920","1.600","155.538"
   "VDD","inout","over the block","M9","140.760","79.920","1.600","155.538"
   "VSS","inout","over the block","M9","147.960","79.920","1.600","155.538"
   "VDD","inout","over the block","M9","151.560","79.920","1.600","155.538"
   "VSS","inout","over the block","M9","158.760","79.920","1.600","155.538"
   "VDD","inout","over the block","M9","162.360","79.920","1.600","155.538"
   "VSS","inout","over the block","M9","169.560","79.920","1.600","155.538"
   "VDD","inout","over the block","M9","173.160","79.920","1.600","155.538"
   "VSS","inout","over the block","M9","180.360","79.920","1.600","155.538"
   "VDD","inout","over the block","M9","183.960","79.920","1.600","155.538"
   "VSS","inout","over the block","M9","191.160","79.920","1.600","155.538"
   "VDD","inout","over the block","M9","194.760","79.920","1.600","155.538"
   "VSS","inout","over the block","M9","201.960","79.920","1.600","155.538"
   "VDD","inout","over the block","M9","205.560","79.920","1.600","155.538"
   "VSS","inout","over the block","M9","212.760","79.920","1.600","155.538"
   "VDD","inout","over the block","M9","216.360","79.920","1.600","155.538"
   "VSS","inout","over the block","M9","223.560","79.920","1.600","155.538"
   "VDD","inout","over the block","M9","227.160","79.920","1.600","155.538"
   "VSS","inout","over the block","M9","234.360","79.920","1.600","155.538"
   "VDD","inout","over the block","M9","237.960","79.920","1.600","155.538"
   "VSS","inout","over the block","M9","245.160","79.920","1.600","155.538"
   "VDD","inout","over the block","M9","248.760","79.920","1.600","155.538"
