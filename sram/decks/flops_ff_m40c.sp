SRAM input flip-flops of port 0, flops_ff_m40c (written by input_flops.py)
* ---------------------------------------------------------------
* flops_ff_m40c.sp   Written by input_flops.py, do not edit
* ---------------------------------------------------------------

.lib "/opt/pdk/sky130A/libs.tech/ngspice/sky130.lib.spice" ff
.include "/opt/pdk/sky130A/libs.ref/sky130_sram_macros/spice/sky130_sram_1kbyte_1rw1r_8x1024_8.spice"
.temp -40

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

Vsupply vdd 0 1.95
Vhold hold 0 0
Vcsb csb 0 0
Vweb web 0 1.95
Vclk clk 0 PWL(0.0000n 0 1.9800n 0 2.0200n 1.95 3.9800n 1.95 4.0200n 0 5.9800n 0 6.0200n 1.95 7.9800n 1.95 8.0200n 0 9.9800n 0 10.0200n 1.95 11.9800n 1.95 12.0200n 0 13.9800n 0 14.0200n 1.95 15.9800n 1.95 16.0200n 0 17.9800n 0 18.0200n 1.95 19.9800n 1.95 20.0200n 0 21.9800n 0 22.0200n 1.95 23.9800n 1.95 24.0200n 0 25.9800n 0 26.0200n 1.95 27.9800n 1.95 28.0200n 0 29.9800n 0 30.0200n 1.95 31.9800n 1.95 32.0200n 0 33.9800n 0 34.0200n 1.95 35.9800n 1.95 36.0200n 0 37.9800n 0 38.0200n 1.95 39.9800n 1.95 40.0200n 0 41.9800n 0 42.0200n 1.95 43.9800n 1.95 44.0200n 0 45.9800n 0 46.0200n 1.95 47.9800n 1.95 48.0200n 0 49.9800n 0 50.0200n 1.95 51.9800n 1.95 52.0200n 0 53.9800n 0 54.0200n 1.95 55.9800n 1.95 56.0200n 0 57.9800n 0 58.0200n 1.95 59.9800n 1.95 60.0200n 0 61.9800n 0 62.0200n 1.95 63.9800n 1.95 64.0200n 0 65.9800n 0 66.0200n 1.95 67.9800n 1.95 68.0200n 0 69.9800n 0 70.0200n 1.95 71.9800n 1.95 72.0200n 0 73.9800n 0 74.0200n 1.95 75.9800n 1.95 76.0200n 0 77.9800n 0 78.0200n 1.95 79.9800n 1.95 80.0200n 0 81.9800n 0 82.0200n 1.95 83.9800n 1.95 84.0200n 0 85.9800n 0 86.0200n 1.95 87.9800n 1.95 88.0200n 0 89.9800n 0 90.0200n 1.95 91.9800n 1.95 92.0200n 0 93.9800n 0 94.0200n 1.95 95.9800n 1.95 96.0200n 0 97.9800n 0 98.0200n 1.95 99.9800n 1.95 100.0200n 0 101.9800n 0 102.0200n 1.95 103.9800n 1.95 104.0200n 0 105.9800n 0 106.0200n 1.95 107.9800n 1.95 108.0200n 0 109.9800n 0 110.0200n 1.95 111.9800n 1.95 112.0200n 0 113.9800n 0 114.0200n 1.95 115.9800n 1.95 116.0200n 0 117.9800n 0 118.0200n 1.95 119.9800n 1.95 120.0200n 0 121.9800n 0 122.0200n 1.95 123.9800n 1.95 124.0200n 0 125.9800n 0 126.0200n 1.95 127.9800n 1.95 128.0200n 0 129.9800n 0 130.0200n 1.95 131.9800n 1.95 132.0200n 0 133.9800n 0 134.0200n 1.95 135.9800n 1.95 136.0200n 0 137.9800n 0 138.0200n 1.95 139.9800n 1.95 140.0200n 0 141.9800n 0 142.0200n 1.95 143.9800n 1.95 144.0200n 0 145.9800n 0 146.0200n 1.95 147.9800n 1.95 148.0200n 0 149.9800n 0 150.0200n 1.95 151.9800n 1.95 152.0200n 0 153.9800n 0 154.0200n 1.95 155.9800n 1.95 156.0200n 0 157.9800n 0 158.0200n 1.95 159.9800n 1.95 160.0200n 0 161.9800n 0 162.0200n 1.95 163.9800n 1.95 164.0200n 0 165.9800n 0 166.0200n 1.95 167.9800n 1.95 168.0200n 0 169.9800n 0 170.0200n 1.95 171.9800n 1.95 172.0200n 0 173.9800n 0 174.0200n 1.95 175.9800n 1.95 176.0200n 0 177.9800n 0 178.0200n 1.95 179.9800n 1.95 180.0200n 0 181.9800n 0 182.0200n 1.95 183.9800n 1.95 184.0200n 0 185.9800n 0 186.0200n 1.95 187.9800n 1.95 188.0200n 0 189.9800n 0 190.0200n 1.95 191.9800n 1.95 192.0200n 0 193.9800n 0 194.0200n 1.95 195.9800n 1.95 196.0200n 0 197.9800n 0 198.0200n 1.95 199.9800n 1.95 200.0200n 0)
Vd0 d0 0 PWL(0.0000n 0 5.3800n 0 5.4200n 1.95 9.4050n 1.95 9.4450n 0 13.4300n 0 13.4700n 1.95 17.4550n 1.95 17.4950n 0 21.4800n 0 21.5200n 1.95 25.5050n 1.95 25.5450n 0 29.5300n 0 29.5700n 1.95 33.5550n 1.95 33.5950n 0 37.5800n 0 37.6200n 1.95 41.6050n 1.95 41.6450n 0 45.6300n 0 45.6700n 1.95 49.6550n 1.95 49.6950n 0 53.6800n 0 53.7200n 1.95 57.7050n 1.95 57.7450n 0 61.7300n 0 61.7700n 1.95 65.7550n 1.95 65.7950n 0 69.7800n 0 69.8200n 1.95 73.8050n 1.95 73.8450n 0 77.8300n 0 77.8700n 1.95 81.8550n 1.95 81.8950n 0 85.8800n 0 85.9200n 1.95 89.9050n 1.95 89.9450n 0 93.9300n 0 93.9700n 1.95 97.9550n 1.95 97.9950n 0 101.9800n 0 102.0200n 1.95 106.0050n 1.95 106.0450n 0 110.0300n 0 110.0700n 1.95 114.0550n 1.95 114.0950n 0 118.0800n 0 118.1200n 1.95 122.1050n 1.95 122.1450n 0 126.1300n 0 126.1700n 1.95 130.1550n 1.95 130.1950n 0 134.1800n 0 134.2200n 1.95 138.2050n 1.95 138.2450n 0 142.2300n 0 142.2700n 1.95 146.2550n 1.95 146.2950n 0 150.2800n 0 150.3200n 1.95 154.3050n 1.95 154.3450n 0 158.3300n 0 158.3700n 1.95 162.3550n 1.95 162.3950n 0 166.3800n 0 166.4200n 1.95 170.4050n 1.95 170.4450n 0 174.4300n 0 174.4700n 1.95 178.4550n 1.95 178.4950n 0 182.4800n 0 182.5200n 1.95 186.5050n 1.95 186.5450n 0 190.5300n 0 190.5700n 1.95 194.5550n 1.95 194.5950n 0 198.5800n 0 198.6200n 1.95)

.control
set num_threads=1
set wr_singlescale
set wr_vecnames
tran 0.005n 202.000n 0 0.01n
wrdata flops_ff_m40c.dat v(clk) v(clk_buf) v(d0) v(q0)
echo flops_ff_m40c finished
.endc
.end
