SRAM input flip-flops of port 0, flops_tt_100c (written by input_flops.py)
* ---------------------------------------------------------------
* flops_tt_100c.sp   Written by input_flops.py, do not edit
* ---------------------------------------------------------------

.lib "/opt/pdk/sky130A/libs.tech/ngspice/sky130.lib.spice" tt
.include "/opt/pdk/sky130A/libs.ref/sky130_sram_macros/spice/sky130_sram_1kbyte_1rw1r_8x1024_8.spice"
.temp 100

* clock driver and every flip-flop on clk_buf0
Xcontrol csb web clk vdd s_en w_en p_en_bar wl_en clk_buf vdd 0 control_logic_rw
Xrow d0 hold hold hold hold hold hold q0 q1 q2 q3 q4 q5 q6 clk_buf vdd 0 row_addr_dff
Xcol hold hold hold q7 q8 q9 clk_buf vdd 0 col_addr_dff
Xmask hold q10 clk_buf vdd 0 wmask_dff
Xdata hold hold hold hold hold hold hold hold q11 q12 q13 q14 q15 q16 q17 q18 clk_buf vdd 0 data_dff
Cwire clk_buf 0 63.9f
Cq0 q0 0 5.0f
Cq1 q1 0 5.0f
Cq2 q2 0 5.0f
Cq3 q3 0 5.0f
Cq4 q4 0 5.0f
Cq5 q5 0 5.0f
Cq6 q6 0 5.0f
Cq7 q7 0 5.0f
Cq8 q8 0 5.0f
Cq9 q9 0 5.0f
Cq10 q10 0 5.0f
Cq11 q11 0 5.0f
Cq12 q12 0 5.0f
Cq13 q13 0 5.0f
Cq14 q14 0 5.0f
Cq15 q15 0 5.0f
Cq16 q16 0 5.0f
Cq17 q17 0 5.0f
Cq18 q18 0 5.0f

Vsupply vdd 0 1.8
Vhold hold 0 0
Vcsb csb 0 0
Vweb web 0 1.8
Vclk clk 0 PWL(0.0000n 0 1.9800n 0 2.0200n 1.8 3.9800n 1.8 4.0200n 0 5.9800n 0 6.0200n 1.8 7.9800n 1.8 8.0200n 0 9.9800n 0 10.0200n 1.8 11.9800n 1.8 12.0200n 0 13.9800n 0 14.0200n 1.8 15.9800n 1.8 16.0200n 0 17.9800n 0 18.0200n 1.8 19.9800n 1.8 20.0200n 0 21.9800n 0 22.0200n 1.8 23.9800n 1.8 24.0200n 0 25.9800n 0 26.0200n 1.8 27.9800n 1.8 28.0200n 0 29.9800n 0 30.0200n 1.8 31.9800n 1.8 32.0200n 0 33.9800n 0 34.0200n 1.8 35.9800n 1.8 36.0200n 0 37.9800n 0 38.0200n 1.8 39.9800n 1.8 40.0200n 0 41.9800n 0 42.0200n 1.8 43.9800n 1.8 44.0200n 0 45.9800n 0 46.0200n 1.8 47.9800n 1.8 48.0200n 0 49.9800n 0 50.0200n 1.8 51.9800n 1.8 52.0200n 0 53.9800n 0 54.0200n 1.8 55.9800n 1.8 56.0200n 0 57.9800n 0 58.0200n 1.8 59.9800n 1.8 60.0200n 0 61.9800n 0 62.0200n 1.8 63.9800n 1.8 64.0200n 0 65.9800n 0 66.0200n 1.8 67.9800n 1.8 68.0200n 0 69.9800n 0 70.0200n 1.8 71.9800n 1.8 72.0200n 0 73.9800n 0 74.0200n 1.8 75.9800n 1.8 76.0200n 0 77.9800n 0 78.0200n 1.8 79.9800n 1.8 80.0200n 0 81.9800n 0 82.0200n 1.8 83.9800n 1.8 84.0200n 0 85.9800n 0 86.0200n 1.8 87.9800n 1.8 88.0200n 0 89.9800n 0 90.0200n 1.8 91.9800n 1.8 92.0200n 0 93.9800n 0 94.0200n 1.8 95.9800n 1.8 96.0200n 0 97.9800n 0 98.0200n 1.8 99.9800n 1.8 100.0200n 0 101.9800n 0 102.0200n 1.8 103.9800n 1.8 104.0200n 0 105.9800n 0 106.0200n 1.8 107.9800n 1.8 108.0200n 0 109.9800n 0 110.0200n 1.8 111.9800n 1.8 112.0200n 0 113.9800n 0 114.0200n 1.8 115.9800n 1.8 116.0200n 0 117.9800n 0 118.0200n 1.8 119.9800n 1.8 120.0200n 0 121.9800n 0 122.0200n 1.8 123.9800n 1.8 124.0200n 0 125.9800n 0 126.0200n 1.8 127.9800n 1.8 128.0200n 0 129.9800n 0 130.0200n 1.8 131.9800n 1.8 132.0200n 0 133.9800n 0 134.0200n 1.8 135.9800n 1.8 136.0200n 0 137.9800n 0 138.0200n 1.8 139.9800n 1.8 140.0200n 0 141.9800n 0 142.0200n 1.8 143.9800n 1.8 144.0200n 0 145.9800n 0 146.0200n 1.8 147.9800n 1.8 148.0200n 0 149.9800n 0 150.0200n 1.8 151.9800n 1.8 152.0200n 0 153.9800n 0 154.0200n 1.8 155.9800n 1.8 156.0200n 0 157.9800n 0 158.0200n 1.8 159.9800n 1.8 160.0200n 0 161.9800n 0 162.0200n 1.8 163.9800n 1.8 164.0200n 0 165.9800n 0 166.0200n 1.8 167.9800n 1.8 168.0200n 0 169.9800n 0 170.0200n 1.8 171.9800n 1.8 172.0200n 0 173.9800n 0 174.0200n 1.8 175.9800n 1.8 176.0200n 0 177.9800n 0 178.0200n 1.8 179.9800n 1.8 180.0200n 0 181.9800n 0 182.0200n 1.8 183.9800n 1.8 184.0200n 0 185.9800n 0 186.0200n 1.8 187.9800n 1.8 188.0200n 0 189.9800n 0 190.0200n 1.8 191.9800n 1.8 192.0200n 0 193.9800n 0 194.0200n 1.8 195.9800n 1.8 196.0200n 0 197.9800n 0 198.0200n 1.8 199.9800n 1.8 200.0200n 0)
Vd0 d0 0 PWL(0.0000n 0 5.3800n 0 5.4200n 1.8 9.4050n 1.8 9.4450n 0 13.4300n 0 13.4700n 1.8 17.4550n 1.8 17.4950n 0 21.4800n 0 21.5200n 1.8 25.5050n 1.8 25.5450n 0 29.5300n 0 29.5700n 1.8 33.5550n 1.8 33.5950n 0 37.5800n 0 37.6200n 1.8 41.6050n 1.8 41.6450n 0 45.6300n 0 45.6700n 1.8 49.6550n 1.8 49.6950n 0 53.6800n 0 53.7200n 1.8 57.7050n 1.8 57.7450n 0 61.7300n 0 61.7700n 1.8 65.7550n 1.8 65.7950n 0 69.7800n 0 69.8200n 1.8 73.8050n 1.8 73.8450n 0 77.8300n 0 77.8700n 1.8 81.8550n 1.8 81.8950n 0 85.8800n 0 85.9200n 1.8 89.9050n 1.8 89.9450n 0 93.9300n 0 93.9700n 1.8 97.9550n 1.8 97.9950n 0 101.9800n 0 102.0200n 1.8 106.0050n 1.8 106.0450n 0 110.0300n 0 110.0700n 1.8 114.0550n 1.8 114.0950n 0 118.0800n 0 118.1200n 1.8 122.1050n 1.8 122.1450n 0 126.1300n 0 126.1700n 1.8 130.1550n 1.8 130.1950n 0 134.1800n 0 134.2200n 1.8 138.2050n 1.8 138.2450n 0 142.2300n 0 142.2700n 1.8 146.2550n 1.8 146.2950n 0 150.2800n 0 150.3200n 1.8 154.3050n 1.8 154.3450n 0 158.3300n 0 158.3700n 1.8 162.3550n 1.8 162.3950n 0 166.3800n 0 166.4200n 1.8 170.4050n 1.8 170.4450n 0 174.4300n 0 174.4700n 1.8 178.4550n 1.8 178.4950n 0 182.4800n 0 182.5200n 1.8 186.5050n 1.8 186.5450n 0 190.5300n 0 190.5700n 1.8 194.5550n 1.8 194.5950n 0 198.5800n 0 198.6200n 1.8)

.control
set num_threads=1
set wr_singlescale
set wr_vecnames
tran 0.005n 202.000n 0 0.01n
wrdata flops_tt_100c.dat v(clk) v(clk_buf) v(d0) v(q0)
echo flops_tt_100c finished
.endc
.end
