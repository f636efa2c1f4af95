# pdec_pins.csv : pin order of pdec
#
# Generator: make handoff, flow/write_views.tcl
# Layout:    build/pdec/orfs/results/asap7/pdec/feco/6_final.def, the final layout,
#            MD5 78b20de2a4be8842c708211903923e4d
# Committed as views/pdec_pins.csv; the sign-off run compares it with
# the build's copy ([[rebuilt]] of signoff/pdec.toml).
#
# One row a pin shape: port, direction, nearest die edge, layer and the
# shape's center in um from the die's south-west corner, block in R0.
port,direction,edge,layer,x_um,y_um
ahb_haddr[0],input,west,M4,0.042,10.092
ahb_haddr[10],input,west,M4,0.042,11.628
ahb_haddr[11],input,west,M4,0.042,11.724
ahb_haddr[12],input,west,M4,0.042,10.956
ahb_haddr[13],input,west,M4,0.042,11.052
ahb_haddr[14],input,west,M4,0.042,11.148
ahb_haddr[15],input,west,M4,0.042,11.244
ahb_haddr[1],input,west,M4,0.042,9.996
ahb_haddr[2],input,west,M4,0.042,10.764
ahb_haddr[3],input,west,M4,0.042,9.612
ahb_haddr[4],input,west,M4,0.042,10.860
ahb_haddr[5],input,west,M4,0.042,9.516
ahb_haddr[6],input,west,M4,0.042,12.012
ahb_haddr[7],input,west,M4,0.042,12.108
ahb_haddr[8],input,west,M4,0.042,12.204
ahb_haddr[9],input,west,M4,0.042,12.300
ahb_hburst[0],input,west,M4,0.042,108.108
ahb_hburst[1],input,west,M4,0.042,108.300
ahb_hburst[2],input,west,M4,0.042,108.492
ahb_hprot[0],input,west,M4,0.042,108.684
ahb_hprot[1],input,west,M4,0.042,108.876
ahb_hprot[2],input,west,M4,0.042,109.068
ahb_hprot[3],input,west,M4,0.042,109.260
ahb_hrdata[0],output,west,M4,0.042,9.420
ahb_hrdata[10],output,west,M4,0.042,9.324
ahb_hrdata[11],output,west,M4,0.042,9.900
ahb_hrdata[12],output,west,M4,0.042,9.228
ahb_hrdata[13],output,west,M4,0.042,9.804
ahb_hrdata[14],output,west,M4,0.042,11.820
ahb_hrdata[15],output,west,M4,0.042,9.132
ahb_hrdata[16],output,west,M4,0.042,12.396
ahb_hrdata[17],output,west,M4,0.042,9.036
ahb_hrdata[18],output,west,M4,0.042,8.940
ahb_hrdata[19],output,west,M4,0.042,10.188
ahb_hrdata[1],output,west,M4,0.042,9.708
ahb_hrdata[20],output,west,M4,0.042,8.844
ahb_hrdata[21],output,west,M4,0.042,10.476
ahb_hrdata[22],output,west,M4,0.042,11.340
ahb_hrdata[23],output,west,M4,0.042,11.916
ahb_hrdata[24],output,west,M4,0.042,10.284
ahb_hrdata[25],output,west,M4,0.042,10.572
ahb_hrdata[26],output,west,M4,0.042,8.748
ahb_hrdata[27],output,west,M4,0.042,8.652
ahb_hrdata[28],output,west,M4,0.042,11.436
ahb_hrdata[29],output,west,M4,0.042,8.556
ahb_hrdata[2],output,west,M4,0.042,10.380
ahb_hrdata[30],output,west,M4,0.042,8.460
ahb_hrdata[31],output,west,M4,0.042,8.364
ahb_hrdata[3],output,west,M4,0.042,8.268
ahb_hrdata[4],output,west,M4,0.042,8.172
ahb_hrdata[5],output,west,M4,0.042,11.532
ahb_hrdata[6],output,west,M4,0.042,8.076
ahb_hrdata[7],output,west,M4,0.042,7.980
ahb_hrdata[8],output,west,M4,0.042,7.884
ahb_hrdata[9],output,west,M4,0.042,7.788
ahb_hready,input,west,M4,0.042,7.692
ahb_hreadyout,output,west,M4,0.042,12.492
ahb_hresp,output,west,M4,0.042,10.668
ahb_hsel,input,west,M4,0.042,7.596
ahb_hsize[0],input,west,M4,0.042,12.588
ahb_hsize[1],input,west,M4,0.042,12.684
ahb_hsize[2],input,west,M4,0.042,12.780
ahb_htrans[0],input,west,M4,0.042,109.452
ahb_htrans[1],input,west,M4,0.042,7.500
ahb_hwdata[0],input,west,M4,0.042,31.980
ahb_hwdata[10],input,west,M4,0.042,109.644
ahb_hwdata[11],input,west,M4,0.042,109.836
ahb_hwdata[12],input,west,M4,0.042,110.028
ahb_hwdata[13],input,west,M4,0.042,110.220
ahb_hwdata[14],input,west,M4,0.042,110.412
ahb_hwdata[15],input,west,M4,0.042,110.604
ahb_hwdata[16],input,west,M4,0.042,34.764
ahb_hwdata[17],input,west,M4,0.042,34.860
ahb_hwdata[18],input,west,M4,0.042,35.148
ahb_hwdata[19],input,west,M4,0.042,36.108
ahb_hwdata[1],input,west,M4,0.042,32.076
ahb_hwdata[20],input,west,M4,0.042,36.972
ahb_hwdata[21],input,west,M4,0.042,37.164
ahb_hwdata[22],input,west,M4,0.042,37.932
ahb_hwdata[23],input,west,M4,0.042,38.028
ahb_hwdata[24],input,west,M4,0.042,38.220
ahb_hwdata[25],input,west,M4,0.042,38.124
ahb_hwdata[26],input,west,M4,0.042,110.796
ahb_hwdata[27],input,west,M4,0.042,110.988
ahb_hwdata[28],input,west,M4,0.042,111.180
ahb_hwdata[29],input,west,M4,0.042,111.372
ahb_hwdata[2],input,west,M4,0.042,32.940
ahb_hwdata[30],input,west,M4,0.042,111.564
ahb_hwdata[31],input,west,M4,0.042,111.756
ahb_hwdata[3],input,west,M4,0.042,33.132
ahb_hwdata[4],input,west,M4,0.042,33.228
ahb_hwdata[5],input,west,M4,0.042,33.420
ahb_hwdata[6],input,west,M4,0.042,33.324
ahb_hwdata[7],input,west,M4,0.042,35.916
ahb_hwdata[8],input,west,M4,0.042,36.012
ahb_hwdata[9],input,west,M4,0.042,36.204
ahb_hwrite,input,west,M4,0.042,12.876
clk,input,north,M5,255.468,128.158
hclk,input,west,M4,0.042,26.892
hresetn,input,west,M4,0.042,12.972
job_data[0],input,north,M5,208.428,128.158
job_data[10],input,north,M5,208.524,128.158
job_data[11],input,north,M5,208.620,128.158
job_data[12],input,north,M5,208.716,128.158
job_data[13],input,north,M5,208.812,128.158
job_data[14],input,north,M5,208.908,128.158
job_data[15],input,north,M5,209.004,128.158
job_data[16],input,north,M5,209.100,128.158
job_data[17],input,north,M5,209.196,128.158
job_data[18],input,north,M5,209.292,128.158
job_data[19],input,north,M5,209.388,128.158
job_data[1],input,north,M5,209.484,128.158
job_data[20],input,north,M5,209.580,128.158
job_data[21],input,north,M5,209.676,128.158
job_data[22],input,north,M5,209.772,128.158
job_data[23],input,north,M5,230.316,128.158
job_data[24],input,north,M5,209.868,128.158
job_data[25],input,north,M5,209.964,128.158
job_data[26],input,north,M5,210.060,128.158
job_data[27],input,north,M5,210.156,128.158
job_data[28],input,north,M5,210.252,128.158
job_data[29],input,north,M5,210.348,128.158
job_data[2],input,north,M5,210.444,128.158
job_data[30],input,north,M5,210.540,128.158
job_data[31],input,north,M5,210.636,128.158
job_data[32],input,north,M5,210.732,128.158
job_data[33],input,north,M5,210.828,128.158
job_data[34],input,north,M5,210.924,128.158
job_data[35],input,north,M5,211.020,128.158
job_data[36],input,north,M5,211.116,128.158
job_data[37],input,north,M5,211.212,128.158
job_data[38],input,north,M5,230.220,128.158
job_data[39],input,north,M5,229.452,128.158
job_data[3],input,north,M5,211.308,128.158
job_data[40],input,north,M5,211.404,128.158
job_data[41],input,north,M5,211.500,128.158
job_data[42],input,north,M5,211.596,128.158
job_data[43],input,north,M5,211.692,128.158
job_data[44],input,north,M5,211.788,128.158
job_data[45],input,north,M5,211.884,128.158
job_data[46],input,north,M5,211.980,128.158
job_data[47],input,north,M5,212.076,128.158
job_data[48],input,north,M5,212.172,128.158
job_data[49],input,north,M5,212.268,128.158
job_data[4],input,north,M5,212.364,128.158
job_data[50],input,north,M5,212.460,128.158
job_data[51],input,north,M5,212.556,128.158
job_data[52],input,north,M5,212.652,128.158
job_data[53],input,north,M5,212.748,128.158
job_data[54],input,north,M5,212.844,128.158
job_data[55],input,north,M5,212.940,128.158
job_data[56],input,north,M5,213.036,128.158
job_data[57],input,north,M5,213.132,128.158
job_data[58],input,north,M5,213.228,128.158
job_data[59],input,north,M5,213.324,128.158
job_data[5],input,north,M5,213.420,128.158
job_data[60],input,north,M5,213.516,128.158
job_data[61],input,north,M5,213.612,128.158
job_data[62],input,north,M5,213.708,128.158
job_data[63],input,north,M5,213.804,128.158
job_data[6],input,north,M5,213.900,128.158
job_data[7],input,north,M5,213.996,128.158
job_data[8],input,north,M5,214.092,128.158
job_data[9],input,north,M5,214.188,128.158
job_ready,output,north,M5,214.284,128.158
job_valid,input,north,M5,214.380,128.158
llr_data[0],input,north,M5,233.868,128.158
llr_data[10],input,north,M5,249.228,128.158
llr_data[11],input,north,M5,249.996,128.158
llr_data[12],input,north,M5,249.900,128.158
llr_data[13],input,north,M5,250.092,128.158
llr_data[14],input,north,M5,249.804,128.158
llr_data[15],input,north,M5,248.172,128.158
llr_data[16],input,north,M5,247.308,128.158
llr_data[17],input,north,M5,247.596,128.158
llr_data[18],input,north,M5,247.212,128.158
llr_data[19],input,north,M5,247.404,128.158
llr_data[1],input,north,M5,246.636,128.158
llr_data[20],input,north,M5,247.500,128.158
llr_data[21],input,north,M5,248.076,128.158
llr_data[22],input,north,M5,248.556,128.158
llr_data[23],input,north,M5,248.748,128.158
llr_data[24],input,north,M5,251.436,128.158
llr_data[25],input,north,M5,250.764,128.158
llr_data[26],input,north,M5,250.956,128.158
llr_data[27],input,north,M5,251.052,128.158
llr_data[28],input,north,M5,250.668,128.158
llr_data[29],input,north,M5,250.572,128.158
llr_data[2],input,north,M5,246.540,128.158
llr_data[30],input,north,M5,251.148,128.158
llr_data[31],input,north,M5,251.244,128.158
llr_data[32],input,north,M5,249.708,128.158
llr_data[33],input,north,M5,249.132,128.158
llr_data[34],input,north,M5,248.940,128.158
llr_data[35],input,north,M5,249.036,128.158
llr_data[36],input,north,M5,248.652,128.158
llr_data[37],input,north,M5,247.980,128.158
llr_data[38],input,north,M5,247.884,128.158
llr_data[39],input,north,M5,247.788,128.158
llr_data[3],input,north,M5,246.828,128.158
llr_data[40],input,north,M5,251.340,128.158
llr_data[41],input,north,M5,250.284,128.158
llr_data[42],input,north,M5,250.380,128.158
llr_data[43],input,north,M5,252.972,128.158
llr_data[44],input,north,M5,253.068,128.158
llr_data[45],input,north,M5,253.164,128.158
llr_data[46],input,north,M5,252.684,128.158
llr_data[47],input,north,M5,250.860,128.158
llr_data[48],input,north,M5,251.628,128.158
llr_data[49],input,north,M5,250.476,128.158
llr_data[4],input,north,M5,246.732,128.158
llr_data[50],input,north,M5,249.612,128.158
llr_data[51],input,north,M5,249.324,128.158
llr_data[52],input,north,M5,250.188,128.158
llr_data[53],input,north,M5,248.460,128.158
llr_data[54],input,north,M5,248.268,128.158
llr_data[55],input,north,M5,247.692,128.158
llr_data[56],input,north,M5,245.772,128.158
llr_data[57],input,north,M5,245.292,128.158
llr_data[58],input,north,M5,245.388,128.158
llr_data[59],input,north,M5,245.004,128.158
llr_data[5],input,north,M5,247.116,128.158
llr_data[60],input,north,M5,244.812,128.158
llr_data[61],input,north,M5,244.620,128.158
llr_data[62],input,north,M5,244.524,128.158
llr_data[63],input,north,M5,244.908,128.158
llr_data[6],input,north,M5,247.020,128.158
llr_data[7],input,north,M5,246.924,128.158
llr_data[8],input,north,M5,249.516,128.158
llr_data[9],input,north,M5,249.420,128.158
llr_ready,output,north,M5,232.428,128.158
llr_tag[0],input,north,M5,232.524,128.158
llr_tag[1],input,north,M5,232.620,128.158
llr_tag[2],input,north,M5,232.716,128.158
llr_tag[3],input,north,M5,232.812,128.158
llr_tag[4],input,north,M5,232.908,128.158
llr_tag[5],input,north,M5,233.004,128.158
llr_tag[6],input,north,M5,233.100,128.158
llr_tag[7],input,north,M5,233.196,128.158
llr_valid,input,north,M5,233.292,128.158
res_data[0],output,south,M5,257.484,0.042
res_data[10],output,south,M5,257.580,0.042
res_data[11],output,south,M5,257.676,0.042
res_data[12],output,south,M5,257.772,0.042
res_data[13],output,south,M5,257.868,0.042
res_data[14],output,south,M5,257.964,0.042
res_data[15],output,south,M5,258.060,0.042
res_data[16],output,south,M5,258.156,0.042
res_data[17],output,south,M5,258.252,0.042
res_data[18],output,south,M5,258.348,0.042
res_data[19],output,south,M5,258.444,0.042
res_data[1],output,south,M5,258.540,0.042
res_data[20],output,south,M5,258.636,0.042
res_data[21],output,south,M5,258.732,0.042
res_data[22],output,south,M5,258.828,0.042
res_data[23],output,south,M5,258.924,0.042
res_data[24],output,south,M5,259.020,0.042
res_data[25],output,south,M5,259.116,0.042
res_data[26],output,south,M5,259.212,0.042
res_data[27],output,south,M5,259.308,0.042
res_data[28],output,south,M5,259.404,0.042
res_data[29],output,south,M5,259.500,0.042
res_data[2],output,south,M5,259.596,0.042
res_data[30],output,south,M5,259.692,0.042
res_data[31],output,south,M5,259.788,0.042
res_data[3],output,south,M5,259.884,0.042
res_data[4],output,south,M5,259.980,0.042
res_data[5],output,south,M5,260.076,0.042
res_data[6],output,south,M5,260.172,0.042
res_data[7],output,south,M5,260.268,0.042
res_data[8],output,south,M5,260.364,0.042
res_data[9],output,south,M5,260.460,0.042
res_last,output,south,M5,260.556,0.042
res_ready,input,south,M5,260.652,0.042
res_valid,output,south,M5,260.748,0.042
rst_n,input,north,M5,255.564,128.158
scan_en,input,south,M5,307.788,0.042
scan_in[0],input,south,M5,307.884,0.042
scan_in[10],input,south,M5,307.980,0.042
scan_in[11],input,south,M5,308.076,0.042
scan_in[12],input,south,M5,308.172,0.042
scan_in[13],input,south,M5,308.268,0.042
scan_in[14],input,south,M5,308.364,0.042
scan_in[15],input,south,M5,409.356,0.042
scan_in[1],input,south,M5,409.452,0.042
scan_in[2],input,south,M5,409.548,0.042
scan_in[3],input,south,M5,409.644,0.042
scan_in[4],input,south,M5,409.740,0.042
scan_in[5],input,south,M5,409.836,0.042
scan_in[6],input,south,M5,409.932,0.042
scan_in[7],input,south,M5,410.028,0.042
scan_in[8],input,south,M5,410.124,0.042
scan_in[9],input,south,M5,410.220,0.042
scan_mode,input,south,M5,307.692,0.042
scan_out[0],output,south,M5,401.004,0.042
scan_out[10],output,south,M5,400.908,0.042
scan_out[11],output,south,M5,401.292,0.042
scan_out[12],output,south,M5,401.676,0.042
scan_out[13],output,south,M5,402.060,0.042
scan_out[14],output,south,M5,402.348,0.042
scan_out[15],output,south,M5,402.636,0.042
scan_out[1],output,south,M5,401.868,0.042
scan_out[2],output,south,M5,403.212,0.042
scan_out[3],output,south,M5,402.828,0.042
scan_out[4],output,south,M5,403.692,0.042
scan_out[5],output,south,M5,403.308,0.042
scan_out[6],output,south,M5,403.788,0.042
scan_out[7],output,south,M5,404.172,0.042
scan_out[8],output,south,M5,404.556,0.042
scan_out[9],output,south,M5,404.268,0.042
