.. Written by make pin-list (flow/pin_list.py) from the routed layout; do not edit.
.. 6_final.def SHA-256 dd37615edc906a9499063bbbdd7a23b3acb0d86f6850a0d59402e5567a008eab
.. 6_final.v SHA-256 0e535fee837bc0089156dc1c98878d91a85f932c048d9f2ff160d6cae7716c4f

Campobasso-DPD pin list
=======================

The block dpd is 263.844 x 177.120 um and has 230 signal pins and the supply pins VDD and VSS. Coordinates are in um from the lower-left corner of the die, and each gives the centre of the pin shape. A supply pin is a set of straps over the whole block, one row per strap.

Pin groups
----------

.. pin groups start

A row stands for a whole bus where its bits lie in order on one edge and layer. From gives the position of the highest bit along the edge and To that of the lowest. The position is y on the west and east edges, and x on the south edge and for the supply straps.

.. csv-table::
   :header: "Pins", "Direction", "Edge", "Layer", "Count", "From (um)", "To (um)"
   :widths: auto

   "tx_in_valid","input","west","M6","1","y 127.888",""
   "tx_in_data[31:0]","input","west","M6","32","y 127.248","y 108.496"
   "fb_in_valid","input","west","M6","1","y 107.856",""
   "fb_in_data[31:0]","input","west","M6","32","y 107.280","y 88.464"
   "tx_out_valid","output","east","M6","1","y 127.568",""
   "tx_out_data[31:0]","output","east","M6","32","y 126.352","y 88.784"
   "ahb_hrdata[31:0]","output","south","M5","32","x 89.244","x 103.212"
   "ahb_hreadyout","output","south","M5","1","x 103.644",""
   "ahb_hresp","output","south","M5","1","x 104.076",""
   "ahb_hwdata[31:0]","input","south","M5","32","x 104.556","x 118.476"
   "ahb_haddr[15:0]","input","south","M5","16","x 118.908","x 125.676"
   "ahb_htrans[1:0]","input","south","M5","2","x 126.108","x 126.540"
   "ahb_hsize[2:0]","input","south","M5","3","x 127.020","x 127.884"
   "ahb_hwrite","input","south","M5","1","x 128.364",""
   "ahb_hsel","input","south","M5","1","x 128.796",""
   "ahb_hready","input","south","M5","1","x 129.228",""
   "hresetn","input","south","M5","1","x 129.708",""
   "hclk","input","south","M5","1","x 130.908",""
   "clk_core","input","south","M5","1","x 131.916",""
   "scan_clk","input","south","M5","1","x 132.924",""
   "rst_core_n","input","south","M5","1","x 134.460",""
   "slot_strobe","input","south","M5","1","x 135.564",""
   "clk_div4_out","output","south","M5","1","x 136.668",""
   "scan_mode","input","south","M5","1","x 137.772",""
   "scan_en","input","south","M5","1","x 138.876",""
   "scan_in[15:0]","input","south","M5","16","x 139.980","x 156.588"
   "scan_out[15:0]","output","south","M5","16","x 157.692","x 174.252"
   "VSS (24 straps)","inout","over the block","M9","24","x 7.560","x 255.960"
   "VDD (24 straps)","inout","over the block","M9","24","x 11.160","x 259.560"

.. pin groups end

Every pin
---------

.. csv-table::
   :header: "Pin", "Direction", "Edge", "Layer", "x (um)", "y (um)", "Width (um)", "Height (um)"
   :widths: auto

   "tx_in_valid","input","west","M6","0.035","127.888","0.070","0.032"
   "tx_in_data[31]","input","west","M6","0.035","127.248","0.070","0.032"
   "tx_in_data[30]","input","west","M6","0.035","126.672","0.070","0.032"
   "tx_in_data[29]","input","west","M6","0.035","126.032","0.070","0.032"
   "tx_in_data[28]","input","west","M6","0.035","125.456","0.070","0.032"
   "tx_in_data[27]","input","west","M6","0.035","124.816","0.070","0.032"
   "tx_in_data[26]","input","west","M6","0.035","124.240","0.070","0.032"
   "tx_in_data[25]","input","west","M6","0.035","123.600","0.070","0.032"
   "tx_in_data[24]","input","west","M6","0.035","123.024","0.070","0.032"
   "tx_in_data[23]","input","west","M6","0.035","122.384","0.070","0.032"
   "tx_in_data[22]","input","west","M6","0.035","121.808","0.070","0.032"
   "tx_in_data[21]","input","west","M6","0.035","121.168","0.070","0.032"
   "tx_in_data[20]","input","west","M6","0.035","120.592","0.070","0.032"
   "tx_in_data[19]","input","west","M6","0.035","119.952","0.070","0.032"
   "tx_in_data[18]","input","west","M6","0.035","119.376","0.070","0.032"
   "tx_in_data[17]","input","west","M6","0.035","118.800","0.070","0.032"
   "tx_in_data[16]","input","west","M6","0.035","118.160","0.070","0.032"
   "tx_in_data[15]","input","west","M6","0.035","117.584","0.070","0.032"
   "tx_in_data[14]","input","west","M6","0.035","116.944","0.070","0.032"
   "tx_in_data[13]","input","west","M6","0.035","116.368","0.070","0.032"
   "tx_in_data[12]","input","west","M6","0.035","115.728","0.070","0.032"
   "tx_in_data[11]","input","west","M6","0.035","115.152","0.070","0.032"
   "tx_in_data[10]","input","west","M6","0.035","114.512","0.070","0.032"
   "tx_in_data[9]","input","west","M6","0.035","113.936","0.070","0.032"
   "tx_in_data[8]","input","west","M6","0.035","113.296","0.070","0.032"
   "tx_in_data[7]","input","west","M6","0.035","112.720","0.070","0.032"
   "tx_in_data[6]","input","west","M6","0.035","112.080","0.070","0.032"
   "tx_in_data[5]","input","west","M6","0.035","111.504","0.070","0.032"
   "tx_in_data[4]","input","west","M6","0.035","110.864","0.070","0.032"
   "tx_in_data[3]","input","west","M6","0.035","110.288","0.070","0.032"
   "tx_in_data[2]","input","west","M6","0.035","109.712","0.070","0.032"
   "tx_in_data[1]","input","west","M6","0.035","109.072","0.070","0.032"
   "tx_in_data[0]","input","west","M6","0.035","108.496","0.070","0.032"
   "fb_in_valid","input","west","M6","0.035","107.856","0.070","0.032"
   "fb_in_data[31]","input","west","M6","0.035","107.280","0.070","0.032"
   "fb_in_data[30]","input","west","M6","0.035","106.640","0.070","0.032"
   "fb_in_data[29]","input","west","M6","0.035","106.064","0.070","0.032"
   "fb_in_data[28]","input","west","M6","0.035","105.424","0.070","0.032"
   "fb_in_data[27]","input","west","M6","0.035","104.848","0.070","0.032"
   "fb_in_data[26]","input","west","M6","0.035","104.208","0.070","0.032"
   "fb_in_data[25]","input","west","M6","0.035","103.632","0.070","0.032"
   "fb_in_data[24]","input","west","M6","0.035","102.992","0.070","0.032"
   "fb_in_data[23]","input","west","M6","0.035","102.416","0.070","0.032"
   "fb_in_data[22]","input","west","M6","0.035","101.776","0.070","0.032"
   "fb_in_data[21]","input","west","M6","0.035","101.200","0.070","0.032"
   "fb_in_data[20]","input","west","M6","0.035","100.624","0.070","0.032"
   "fb_in_data[19]","input","west","M6","0.035","99.984","0.070","0.032"
   "fb_in_data[18]","input","west","M6","0.035","99.408","0.070","0.032"
   "fb_in_data[17]","input","west","M6","0.035","98.768","0.070","0.032"
   "fb_in_data[16]","input","west","M6","0.035","98.192","0.070","0.032"
   "fb_in_data[15]","input","west","M6","0.035","97.552","0.070","0.032"
   "fb_in_data[14]","input","west","M6","0.035","96.976","0.070","0.032"
   "fb_in_data[13]","input","west","M6","0.035","96.336","0.070","0.032"
   "fb_in_data[12]","input","west","M6","0.035","95.760","0.070","0.032"
   "fb_in_data[11]","input","west","M6","0.035","95.120","0.070","0.032"
   "fb_in_data[10]","input","west","M6","0.035","94.544","0.070","0.032"
   "fb_in_data[9]","input","west","M6","0.035","93.904","0.070","0.032"
   "fb_in_data[8]","input","west","M6","0.035","93.328","0.070","0.032"
   "fb_in_data[7]","input","west","M6","0.035","92.752","0.070","0.032"
   "fb_in_data[6]","input","west","M6","0.035","92.112","0.070","0.032"
   "fb_in_data[5]","input","west","M6","0.035","91.536","0.070","0.032"
   "fb_in_data[4]","input","west","M6","0.035","90.896","0.070","0.032"
   "fb_in_data[3]","input","west","M6","0.035","90.320","0.070","0.032"
   "fb_in_data[2]","input","west","M6","0.035","89.680","0.070","0.032"
   "fb_in_data[1]","input","west","M6","0.035","89.104","0.070","0.032"
   "fb_in_data[0]","input","west","M6","0.035","88.464","0.070","0.032"
   "tx_out_valid","output","east","M6","263.809","127.568","0.070","0.032"
   "tx_out_data[31]","output","east","M6","263.809","126.352","0.070","0.032"
   "tx_out_data[30]","output","east","M6","263.809","125.136","0.070","0.032"
   "tx_out_data[29]","output","east","M6","263.809","123.920","0.070","0.032"
   "tx_out_data[28]","output","east","M6","263.809","122.704","0.070","0.032"
   "tx_out_data[27]","output","east","M6","263.809","121.488","0.070","0.032"
   "tx_out_data[26]","output","east","M6","263.809","120.272","0.070","0.032"
   "tx_out_data[25]","output","east","M6","263.809","119.056","0.070","0.032"
   "tx_out_data[24]","output","east","M6","263.809","117.840","0.070","0.032"
   "tx_out_data[23]","output","east","M6","263.809","116.624","0.070","0.032"
   "tx_out_data[22]","output","east","M6","263.809","115.408","0.070","0.032"
   "tx_out_data[21]","output","east","M6","263.809","114.256","0.070","0.032"
   "tx_out_data[20]","output","east","M6","263.809","113.040","0.070","0.032"
   "tx_out_data[19]","output","east","M6","263.809","111.824","0.070","0.032"
   "tx_out_data[18]","output","east","M6","263.809","110.608","0.070","0.032"
   "tx_out_data[17]","output","east","M6","263.809","109.392","0.070","0.032"
   "tx_out_data[16]","output","east","M6","263.809","108.176","0.070","0.032"
   "tx_out_data[15]","output","east","M6","263.809","106.960","0.070","0.032"
   "tx_out_data[14]","output","east","M6","263.809","105.744","0.070","0.032"
   "tx_out_data[13]","output","east","M6","263.809","104.528","0.070","0.032"
   "tx_out_data[12]","output","east","M6","263.809","103.312","0.070","0.032"
   "tx_out_data[11]","output","east","M6","263.809","102.096","0.070","0.032"
   "tx_out_data[10]","output","east","M6","263.809","100.880","0.070","0.032"
   "tx_out_data[9]","output","east","M6","263.809","99.664","0.070","0.032"
   "tx_out_data[8]","output","east","M6","263.809","98.448","0.070","0.032"
   "tx_out_data[7]","output","east","M6","263.809","97.232","0.070","0.032"
   "tx_out_data[6]","output","east","M6","263.809","96.080","0.070","0.032"
   "tx_out_data[5]","output","east","M6","263.809","94.864","0.070","0.032"
   "tx_out_data[4]","output","east","M6","263.809","93.648","0.070","0.032"
   "tx_out_data[3]","output","east","M6","263.809","92.432","0.070","0.032"
   "tx_out_data[2]","output","east","M6","263.809","91.216","0.070","0.032"
   "tx_out_data[1]","output","east","M6","263.809","90.000","0.070","0.032"
   "tx_out_data[0]","output","east","M6","263.809","88.784","0.070","0.032"
   "ahb_hrdata[31]","output","south","M5","89.244","0.042","0.024","0.084"
   "ahb_hrdata[30]","output","south","M5","89.724","0.042","0.024","0.084"
   "ahb_hrdata[29]","output","south","M5","90.156","0.042","0.024","0.084"
   "ahb_hrdata[28]","output","south","M5","90.636","0.042","0.024","0.084"
   "ahb_hrdata[27]","output","south","M5","91.068","0.042","0.024","0.084"
   "ahb_hrdata[26]","output","south","M5","91.500","0.042","0.024","0.084"
   "ahb_hrdata[25]","output","south","M5","91.980","0.042","0.024","0.084"
   "ahb_hrdata[24]","output","south","M5","92.412","0.042","0.024","0.084"
   "ahb_hrdata[23]","output","south","M5","92.844","0.042","0.024","0.084"
   "ahb_hrdata[22]","output","south","M5","93.324","0.042","0.024","0.084"
   "ahb_hrdata[21]","output","south","M5","93.756","0.042","0.024","0.084"
   "ahb_hrdata[20]","output","south","M5","94.188","0.042","0.024","0.084"
   "ahb_hrdata[19]","output","south","M5","94.668","0.042","0.024","0.084"
   "ahb_hrdata[18]","output","south","M5","95.100","0.042","0.024","0.084"
   "ahb_hrdata[17]","output","south","M5","95.532","0.042","0.024","0.084"
   "ahb_hrdata[16]","output","south","M5","96.012","0.042","0.024","0.084"
   "ahb_hrdata[15]","output","south","M5","96.444","0.042","0.024","0.084"
   "ahb_hrdata[14]","output","south","M5","96.924","0.042","0.024","0.084"
   "ahb_hrdata[13]","output","south","M5","97.356","0.042","0.024","0.084"
   "ahb_hrdata[12]","output","south","M5","97.788","0.042","0.024","0.084"
   "ahb_hrdata[11]","output","south","M5","98.268","0.042","0.024","0.084"
   "ahb_hrdata[10]","output","south","M5","98.700","0.042","0.024","0.084"
   "ahb_hrdata[9]","output","south","M5","99.132","0.042","0.024","0.084"
   "ahb_hrdata[8]","output","south","M5","99.612","0.042","0.024","0.084"
   "ahb_hrdata[7]","output","south","M5","100.044","0.042","0.024","0.084"
   "ahb_hrdata[6]","output","south","M5","100.476","0.042","0.024","0.084"
   "ahb_hrdata[5]","output","south","M5","100.956","0.042","0.024","0.084"
   "ahb_hrdata[4]","output","south","M5","101.388","0.042","0.024","0.084"
   "ahb_hrdata[3]","output","south","M5","101.868","0.042","0.024","0.084"
   "ahb_hrdata[2]","output","south","M5","102.300","0.042","0.024","0.084"
   "ahb_hrdata[1]","output","south","M5","102.732","0.042","0.024","0.084"
   "ahb_hrdata[0]","output","south","M5","103.212","0.042","0.024","0.084"
   "ahb_hreadyout","output","south","M5","103.644","0.042","0.024","0.084"
   "ahb_hresp","output","south","M5","104.076","0.042","0.024","0.084"
   "ahb_hwdata[31]","input","south","M5","104.556","0.042","0.024","0.084"
   "ahb_hwdata[30]","input","south","M5","104.988","0.042","0.024","0.084"
   "ahb_hwdata[29]","input","south","M5","105.420","0.042","0.024","0.084"
   "ahb_hwdata[28]","input","south","M5","105.900","0.042","0.024","0.084"
   "ahb_hwdata[27]","input","south","M5","106.332","0.042","0.024","0.084"
   "ahb_hwdata[26]","input","south","M5","106.764","0.042","0.024","0.084"
   "ahb_hwdata[25]","input","south","M5","107.244","0.042","0.024","0.084"
   "ahb_hwdata[24]","input","south","M5","107.676","0.042","0.024","0.084"
   "ahb_hwdata[23]","input","south","M5","108.156","0.042","0.024","0.084"
   "ahb_hwdata[22]","input","south","M5","108.588","0.042","0.024","0.084"
   "ahb_hwdata[21]","input","south","M5","109.020","0.042","0.024","0.084"
   "ahb_hwdata[20]","input","south","M5","109.500","0.042","0.024","0.084"
   "ahb_hwdata[19]","input","south","M5","109.932","0.042","0.024","0.084"
   "ahb_hwdata[18]","input","south","M5","110.364","0.042","0.024","0.084"
   "ahb_hwdata[17]","input","south","M5","110.844","0.042","0.024","0.084"
   "ahb_hwdata[16]","input","south","M5","111.276","0.042","0.024","0.084"
   "ahb_hwdata[15]","input","south","M5","111.708","0.042","0.024","0.084"
   "ahb_hwdata[14]","input","south","M5","112.188","0.042","0.024","0.084"
   "ahb_hwdata[13]","input","south","M5","112.620","0.042","0.024","0.084"
   "ahb_hwdata[12]","input","south","M5","113.052","0.042","0.024","0.084"
   "ahb_hwdata[11]","input","south","M5","113.532","0.042","0.024","0.084"
   "ahb_hwdata[10]","input","south","M5","113.964","0.042","0.024","0.084"
   "ahb_hwdata[9]","input","south","M5","114.444","0.042","0.024","0.084"
   "ahb_hwdata[8]","input","south","M5","114.876","0.042","0.024","0.084"
   "ahb_hwdata[7]","input","south","M5","115.308","0.042","0.024","0.084"
   "ahb_hwdata[6]","input","south","M5","115.788","0.042","0.024","0.084"
   "ahb_hwdata[5]","input","south","M5","116.220","0.042","0.024","0.084"
   "ahb_hwdata[4]","input","south","M5","116.652","0.042","0.024","0.084"
   "ahb_hwdata[3]","input","south","M5","117.132","0.042","0.024","0.084"
   "ahb_hwdata[2]","input","south","M5","117.564","0.042","0.024","0.084"
   "ahb_hwdata[1]","input","south","M5","117.996","0.042","0.024","0.084"
   "ahb_hwdata[0]","input","south","M5","118.476","0.042","0.024","0.084"
   "ahb_haddr[15]","input","south","M5","118.908","0.042","0.024","0.084"
   "ahb_haddr[14]","input","south","M5","119.388","0.042","0.024","0.084"
   "ahb_haddr[13]","input","south","M5","119.820","0.042","0.024","0.084"
   "ahb_haddr[12]","input","south","M5","120.252","0.042","0.024","0.084"
   "ahb_haddr[11]","input","south","M5","120.732","0.042","0.024","0.084"
   "ahb_haddr[10]","input","south","M5","121.164","0.042","0.024","0.084"
   "ahb_haddr[9]","input","south","M5","121.596","0.042","0.024","0.084"
   "ahb_haddr[8]","input","south","M5","122.076","0.042","0.024","0.084"
   "ahb_haddr[7]","input","south","M5","122.508","0.042","0.024","0.084"
   "ahb_haddr[6]","input","south","M5","122.940","0.042","0.024","0.084"
   "ahb_haddr[5]","input","south","M5","123.420","0.042","0.024","0.084"
   "ahb_haddr[4]","input","south","M5","123.852","0.042","0.024","0.084"
   "ahb_haddr[3]","input","south","M5","124.284","0.042","0.024","0.084"
   "ahb_haddr[2]","input","south","M5","124.764","0.042","0.024","0.084"
   "ahb_haddr[1]","input","south","M5","125.196","0.042","0.024","0.084"
   "ahb_haddr[0]","input","south","M5","125.676","0.042","0.024","0.084"
   "ahb_htrans[1]","input","south","M5","126.108","0.042","0.024","0.084"
   "ahb_htrans[0]","input","south","M5","126.540","0.042","0.024","0.084"
   "ahb_hsize[2]","input","south","M5","127.020","0.042","0.024","0.084"
   "ahb_hsize[1]","input","south","M5","127.452","0.042","0.024","0.084"
   "ahb_hsize[0]","input","south","M5","127.884","0.042","0.024","0.084"
   "ahb_hwrite","input","south","M5","128.364","0.042","0.024","0.084"
   "ahb_hsel","input","south","M5","128.796","0.042","0.024","0.084"
   "ahb_hready","input","south","M5","129.228","0.042","0.024","0.084"
   "hresetn","input","south","M5","129.708","0.042","0.024","0.084"
   "hclk","input","south","M5","130.908","0.042","0.024","0.084"
   "clk_core","input","south","M5","131.916","0.042","0.024","0.084"
   "scan_clk","input","south","M5","132.924","0.042","0.024","0.084"
   "rst_core_n","input","south","M5","134.460","0.042","0.024","0.084"
   "slot_strobe","input","south","M5","135.564","0.042","0.024","0.084"
   "clk_div4_out","output","south","M5","136.668","0.042","0.024","0.084"
   "scan_mode","input","south","M5","137.772","0.042","0.024","0.084"
   "scan_en","input","south","M5","138.876","0.042","0.024","0.084"
   "scan_in[15]","input","south","M5","139.980","0.042","0.024","0.084"
   "scan_in[14]","input","south","M5","141.084","0.042","0.024","0.084"
   "scan_in[13]","input","south","M5","142.188","0.042","0.024","0.084"
   "scan_in[12]","input","south","M5","143.292","0.042","0.024","0.084"
   "scan_in[11]","input","south","M5","144.396","0.042","0.024","0.084"
   "scan_in[10]","input","south","M5","145.548","0.042","0.024","0.084"
   "scan_in[9]","input","south","M5","146.652","0.042","0.024","0.084"
   "scan_in[8]","input","south","M5","147.756","0.042","0.024","0.084"
   "scan_in[7]","input","south","M5","148.860","0.042","0.024","0.084"
   "scan_in[6]","input","south","M5","149.964","0.042","0.024","0.084"
   "scan_in[5]","input","south","M5","151.068","0.042","0.024","0.084"
   "scan_in[4]","input","south","M5","152.172","0.042","0.024","0.084"
   "scan_in[3]","input","south","M5","153.276","0.042","0.024","0.084"
   "scan_in[2]","input","south","M5","154.380","0.042","0.024","0.084"
   "scan_in[1]","input","south","M5","155.484","0.042","0.024","0.084"
   "scan_in[0]","input","south","M5","156.588","0.042","0.024","0.084"
   "scan_out[15]","output","south","M5","157.692","0.042","0.024","0.084"
   "scan_out[14]","output","south","M5","158.796","0.042","0.024","0.084"
   "scan_out[13]","output","south","M5","159.900","0.042","0.024","0.084"
   "scan_out[12]","output","south","M5","161.004","0.042","0.024","0.084"
   "scan_out[11]","output","south","M5","162.108","0.042","0.024","0.084"
   "scan_out[10]","output","south","M5","163.212","0.042","0.024","0.084"
   "scan_out[9]","output","south","M5","164.316","0.042","0.024","0.084"
   "scan_out[8]","output","south","M5","165.420","0.042","0.024","0.084"
   "scan_out[7]","output","south","M5","166.524","0.042","0.024","0.084"
   "scan_out[6]","output","south","M5","167.628","0.042","0.024","0.084"
   "scan_out[5]","output","south","M5","168.732","0.042","0.024","0.084"
   "scan_out[4]","output","south","M5","169.836","0.042","0.024","0.084"
   "scan_out[3]","output","south","M5","170.940","0.042","0.024","0.084"
   "scan_out[2]","output","south","M5","172.044","0.042","0.024","0.084"
   "scan_out[1]","output","south","M5","173.148","0.042","0.024","0.084"
   "scan_out[0]","output","south","M5","174.252","0.042","0.024","0.084"
   "VSS","inout","over the block","M9","7.560","88.560","1.600","172.818"
   "VDD","inout","over the block","M9","11.160","88.560","1.600","172.818"
   "VSS","inout","over the block","M9","18.360","88.560","1.600","172.818"
   "VDD","inout","over the block","M9","21.960","88.560","1.600","172.818"
   "VSS","inout","over the block","M9","29.160","88.560","1.600","172.818"
   "VDD","inout","over the block","M9","32.760","88.560","1.600","172.818"
   "VSS","inout","over the block","M9","39.960","88.560","1.600","172.818"
   "VDD","inout","over the block","M9","43.560","88.560","1.600","172.818"
   "VSS","inout","over the block","M9","50.760","88.560","1.600","172.818"
   "VDD","inout","over the block","M9","54.360","88.560","1.600","172.818"
   "VSS","inout","over the block","M9","61.560","88.560","1.600","172.818"
   "VDD","inout","over the block","M9","65.160","88.560","1.600","172.818"
   "VSS","inout","over the block","M9","72.360","88.560","1.600","172.818"
   "VDD","inout","over the block","M9","75.960","88.560","1.600","172.818"
   "VSS","inout","over the block","M9","83.160","88.560","1.600","172.818"
   "VDD","inout","over the block","M9","86.760","88.560","1.600","172.818"
   "VSS","inout","over the block","M9","93.960","88.560","1.600","172.818"
   "VDD","inout","over the block","M9","97.560","88.560","1.600","172.818"
   "VSS","inout","over the block","M9","104.760","88.560","1.600","172.818"
   "VDD","inout","over the block","M9","108.360","88.560","1.600","172.818"
   "VSS","inout","over the block","M9","115.560","88.560","1.600","172.818"
   "VDD","inout","over the block","M9","119.160","88.560","1.600","172.818"
   "VSS","inout","over the block","M9","126.360","88.560","1.600","172.818"
   "VDD","inout","over the block","M9","129.960","88.560","1.600","172.818"
   "VSS","inout","over the block","M9","137.160","88.560","1.600","172.818"
   "VDD","inout","over the block","M9","140.760","88.560","1.600","172.818"
   "VSS","inout","over the block","M9","147.960","88.560","1.600","172.818"
   "VDD","inout","over the block","M9","151.560","88.560","1.600","172.818"
   "VSS","inout","over the block","M9","158.760","88.560","1.600","172.818"
   "VDD","inout","over the block","M9","162.360","88.560","1.600","172.818"
   "VSS","inout","over the block","M9","169.560","88.560","1.600","172.818"
   "VDD","inout","over the block","M9","173.160","88.560","1.600","172.818"
   "VSS","inout","over the block","M9","180.360","88.560","1.600","172.818"
   "VDD","inout","over the block","M9","183.960","88.560","1.600","172.818"
   "VSS","inout","over the block","M9","191.160","88.560","1.600","172.818"
   "VDD","inout","over the block","M9","194.760","88.560","1.600","172.818"
   "VSS","inout","over the block","M9","201.960","88.560","1.600","172.818"
   "VDD","inout","over the block","M9","205.560","88.560","1.600","172.818"
   "VSS","inout","over the block","M9","212.760","88.560","1.600","172.818"
   "VDD","inout","over the block","M9","216.360","88.560","1.600","172.818"
   "VSS","inout","over the block","M9","223.560","88.560","1.600","172.818"
   "VDD","inout","over the block","M9","227.160","88.560","1.600","172.818"
   "VSS","inout","over the block","M9","234.360","88.560","1.600","172.818"
   "VDD","inout","over the block","M9","237.960","88.560","1.600","172.818"
   "VSS","inout","over the block","M9","245.160","88.560","1.600","172.818"
   "VDD","inout","over the block","M9","248.760","88.560","1.600","172.818"
   "VSS","inout","over the block","M9","255.960","88.560","1.600","172.818"
   "VDD","inout","over the block","M9","259.560","88.560","1.600","172.818"
