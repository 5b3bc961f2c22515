SRAM macro read, tt 1.80 V 100 C, with wire loads (written by make_decks.py)
* ---------------------------------------------------------------
* read_tt_100c_loads.sp   Written by make_decks.py, do not edit
* ---------------------------------------------------------------

* The transient starts from the bitcell states below with every
* other node at 0 V (uic), and the supply is up at time 0. A DC
* operating point of the whole macro held at these states did not
* finish in 15 minutes. The first clock edge is 2 ns later.

* models and macro; the bitcell files are written into the run
* directory by make_decks.py --bitcells and must come first
.include "bitcell_cells.spice"
.lib "/opt/pdk/sky130A/libs.tech/ngspice/sky130.lib.spice" tt
.include "bitcell_models.spice"
.include "/opt/pdk/sky130A/libs.ref/sky130_sram_macros/spice/sky130_sram_1kbyte_1rw1r_8x1024_8.spice"
.include "bitcells_ic.spice"
.include "wire_loads.spice"

.param supply=1.80
.temp 100
.options klu method=gear

* macro
Xsram din0_7 din0_6 din0_5 din0_4 din0_3 din0_2 din0_1 din0_0 addr0_9 addr0_8 addr0_7 addr0_6 addr0_5 addr0_4 addr0_3 addr0_2 addr0_1 addr0_0 addr1_9 addr1_8 addr1_7 addr1_6 addr1_5 addr1_4 addr1_3 addr1_2 addr1_1 addr1_0 csb0 csb1 web0 clk0 clk1 wmask0_0 dout0_7 dout0_6 dout0_5 dout0_4 dout0_3 dout0_2 dout0_1 dout0_0 dout1_7 dout1_6 dout1_5 dout1_4 dout1_3 dout1_2 dout1_1 dout1_0 vdd 0 sky130_sram_1kbyte_1rw1r_8x1024_8
Vsupply vdd 0 1.80

* clocks
Vclk0 clk0 0 PWL(0.0000n 0 1.9800n 0 2.0200n 1.8 5.9800n 1.8 6.0200n 0 9.9800n 0 10.0200n 1.8 13.9800n 1.8 14.0200n 0 17.9800n 0 18.0200n 1.8 21.9800n 1.8 22.0200n 0 25.9800n 0 26.0200n 1.8 29.9800n 1.8 30.0200n 0 33.9800n 0 34.0200n 1.8 37.9800n 1.8 38.0200n 0 41.9800n 0 42.0200n 1.8 45.9800n 1.8 46.0200n 0 49.9800n 0 50.0200n 1.8 53.9800n 1.8 54.0200n 0 57.9800n 0 58.0200n 1.8 61.9800n 1.8 62.0200n 0)
Vclk1 clk1 0 PWL(0.0000n 0 1.9800n 0 2.0200n 1.8 5.9800n 1.8 6.0200n 0 9.9800n 0 10.0200n 1.8 13.9800n 1.8 14.0200n 0 17.9800n 0 18.0200n 1.8 21.9800n 1.8 22.0200n 0 25.9800n 0 26.0200n 1.8 29.9800n 1.8 30.0200n 0 33.9800n 0 34.0200n 1.8 37.9800n 1.8 38.0200n 0 41.9800n 0 42.0200n 1.8 45.9800n 1.8 46.0200n 0 49.9800n 0 50.0200n 1.8 53.9800n 1.8 54.0200n 0 57.9800n 0 58.0200n 1.8 61.9800n 1.8 62.0200n 0)

* inputs
Vaddr0_0 addr0_0 0 PWL(0.0000n 0 8.9800n 0 9.0200n 1.8 16.9800n 1.8 17.0200n 0 24.9800n 0 25.0200n 1.8 32.9800n 1.8 33.0200n 0 40.9800n 0 41.0200n 1.8 48.9800n 1.8 49.0200n 0)
Vaddr1_0 addr1_0 0 PWL(0.0000n 1.8 24.9800n 1.8 25.0200n 0 32.9800n 0 33.0200n 1.8 40.9800n 1.8 41.0200n 0 48.9800n 0 49.0200n 1.8)
Vaddr0_1 addr0_1 0 PWL(0.0000n 0 8.9800n 0 9.0200n 1.8 16.9800n 1.8 17.0200n 0 24.9800n 0 25.0200n 1.8 32.9800n 1.8 33.0200n 0 40.9800n 0 41.0200n 1.8 48.9800n 1.8 49.0200n 0)
Vaddr1_1 addr1_1 0 PWL(0.0000n 1.8 24.9800n 1.8 25.0200n 0 32.9800n 0 33.0200n 1.8 40.9800n 1.8 41.0200n 0 48.9800n 0 49.0200n 1.8)
Vaddr0_2 addr0_2 0 PWL(0.0000n 0 8.9800n 0 9.0200n 1.8 16.9800n 1.8 17.0200n 0 24.9800n 0 25.0200n 1.8 32.9800n 1.8 33.0200n 0 40.9800n 0 41.0200n 1.8 48.9800n 1.8 49.0200n 0)
Vaddr1_2 addr1_2 0 PWL(0.0000n 1.8 24.9800n 1.8 25.0200n 0 32.9800n 0 33.0200n 1.8 40.9800n 1.8 41.0200n 0 48.9800n 0 49.0200n 1.8)
Vaddr0_3 addr0_3 0 PWL(0.0000n 0 8.9800n 0 9.0200n 1.8 16.9800n 1.8 17.0200n 0 24.9800n 0 25.0200n 1.8 32.9800n 1.8 33.0200n 0 40.9800n 0 41.0200n 1.8 48.9800n 1.8 49.0200n 0)
Vaddr1_3 addr1_3 0 PWL(0.0000n 1.8 24.9800n 1.8 25.0200n 0 32.9800n 0 33.0200n 1.8 40.9800n 1.8 41.0200n 0 48.9800n 0 49.0200n 1.8)
Vaddr0_4 addr0_4 0 PWL(0.0000n 0 8.9800n 0 9.0200n 1.8 16.9800n 1.8 17.0200n 0 24.9800n 0 25.0200n 1.8 32.9800n 1.8 33.0200n 0 40.9800n 0 41.0200n 1.8 48.9800n 1.8 49.0200n 0)
Vaddr1_4 addr1_4 0 PWL(0.0000n 1.8 24.9800n 1.8 25.0200n 0 32.9800n 0 33.0200n 1.8 40.9800n 1.8 41.0200n 0 48.9800n 0 49.0200n 1.8)
Vaddr0_5 addr0_5 0 PWL(0.0000n 0 8.9800n 0 9.0200n 1.8 16.9800n 1.8 17.0200n 0 24.9800n 0 25.0200n 1.8 32.9800n 1.8 33.0200n 0 40.9800n 0 41.0200n 1.8 48.9800n 1.8 49.0200n 0)
Vaddr1_5 addr1_5 0 PWL(0.0000n 1.8 24.9800n 1.8 25.0200n 0 32.9800n 0 33.0200n 1.8 40.9800n 1.8 41.0200n 0 48.9800n 0 49.0200n 1.8)
Vaddr0_6 addr0_6 0 PWL(0.0000n 0 8.9800n 0 9.0200n 1.8 16.9800n 1.8 17.0200n 0 24.9800n 0 25.0200n 1.8 32.9800n 1.8 33.0200n 0 40.9800n 0 41.0200n 1.8 48.9800n 1.8 49.0200n 0)
Vaddr1_6 addr1_6 0 PWL(0.0000n 1.8 24.9800n 1.8 25.0200n 0 32.9800n 0 33.0200n 1.8 40.9800n 1.8 41.0200n 0 48.9800n 0 49.0200n 1.8)
Vaddr0_7 addr0_7 0 PWL(0.0000n 0 8.9800n 0 9.0200n 1.8 16.9800n 1.8 17.0200n 0 24.9800n 0 25.0200n 1.8 32.9800n 1.8 33.0200n 0 40.9800n 0 41.0200n 1.8 48.9800n 1.8 49.0200n 0)
Vaddr1_7 addr1_7 0 PWL(0.0000n 1.8 24.9800n 1.8 25.0200n 0 32.9800n 0 33.0200n 1.8 40.9800n 1.8 41.0200n 0 48.9800n 0 49.0200n 1.8)
Vaddr0_8 addr0_8 0 PWL(0.0000n 0 8.9800n 0 9.0200n 1.8 16.9800n 1.8 17.0200n 0 24.9800n 0 25.0200n 1.8 32.9800n 1.8 33.0200n 0 40.9800n 0 41.0200n 1.8 48.9800n 1.8 49.0200n 0)
Vaddr1_8 addr1_8 0 PWL(0.0000n 1.8 24.9800n 1.8 25.0200n 0 32.9800n 0 33.0200n 1.8 40.9800n 1.8 41.0200n 0 48.9800n 0 49.0200n 1.8)
Vaddr0_9 addr0_9 0 PWL(0.0000n 0 8.9800n 0 9.0200n 1.8 16.9800n 1.8 17.0200n 0 24.9800n 0 25.0200n 1.8 32.9800n 1.8 33.0200n 0 40.9800n 0 41.0200n 1.8 48.9800n 1.8 49.0200n 0)
Vaddr1_9 addr1_9 0 PWL(0.0000n 1.8 24.9800n 1.8 25.0200n 0 32.9800n 0 33.0200n 1.8 40.9800n 1.8 41.0200n 0 48.9800n 0 49.0200n 1.8)
Vdin0_0 din0_0 0 PWL(0.0000n 0 8.9800n 0 9.0200n 1.8 16.9800n 1.8 17.0200n 0)
Vdin0_1 din0_1 0 PWL(0.0000n 1.8 8.9800n 1.8 9.0200n 0 16.9800n 0 17.0200n 1.8)
Vdin0_2 din0_2 0 PWL(0.0000n 0 8.9800n 0 9.0200n 1.8 16.9800n 1.8 17.0200n 0)
Vdin0_3 din0_3 0 PWL(0.0000n 1.8 8.9800n 1.8 9.0200n 0 16.9800n 0 17.0200n 1.8)
Vdin0_4 din0_4 0 PWL(0.0000n 0 8.9800n 0 9.0200n 1.8 16.9800n 1.8 17.0200n 0)
Vdin0_5 din0_5 0 PWL(0.0000n 1.8 8.9800n 1.8 9.0200n 0 16.9800n 0 17.0200n 1.8)
Vdin0_6 din0_6 0 PWL(0.0000n 0 8.9800n 0 9.0200n 1.8 16.9800n 1.8 17.0200n 0)
Vdin0_7 din0_7 0 PWL(0.0000n 1.8 8.9800n 1.8 9.0200n 0 16.9800n 0 17.0200n 1.8)
Vcsb0 csb0 0 PWL(0.0000n 1.8 8.9800n 1.8 9.0200n 0)
Vcsb1 csb1 0 PWL(0.0000n 1.8 24.9800n 1.8 25.0200n 0)
Vweb0 web0 0 PWL(0.0000n 1.8 8.9800n 1.8 9.0200n 0 24.9800n 0 25.0200n 1.8)
Vwmask0_0 wmask0_0 0 PWL(0.0000n 0 8.9800n 0 9.0200n 1.8 24.9800n 1.8 25.0200n 0)

* output loads
Cload0_0 dout0_0 0 6.89f
Cload0_1 dout0_1 0 6.89f
Cload0_2 dout0_2 0 6.89f
Cload0_3 dout0_3 0 6.89f
Cload0_4 dout0_4 0 6.89f
Cload0_5 dout0_5 0 6.89f
Cload0_6 dout0_6 0 6.89f
Cload0_7 dout0_7 0 6.89f
Cload1_0 dout1_0 0 6.89f
Cload1_1 dout1_1 0 6.89f
Cload1_2 dout1_2 0 6.89f
Cload1_3 dout1_3 0 6.89f
Cload1_4 dout1_4 0 6.89f
Cload1_5 dout1_5 0 6.89f
Cload1_6 dout1_6 0 6.89f
Cload1_7 dout1_7 0 6.89f

.control
set num_threads=1
set wr_singlescale
set wr_vecnames
tran 0.02n 58.500n 0 0.1n uic
wrdata read_tt_100c_loads.dat v(dout0_0) v(dout0_1) v(dout0_2) v(dout0_3) v(dout0_4) v(dout0_5) v(dout0_6) v(dout0_7) v(dout1_0) v(dout1_1) v(dout1_2) v(dout1_3) v(dout1_4) v(dout1_5) v(dout1_6) v(dout1_7) v(clk0) v(clk1) v(xsram.clk_buf0) v(xsram.clk_buf1) v(xsram.s_en0) v(xsram.s_en1) v(xsram.w_en0) v(xsram.wl_en0) v(xsram.wl_en1) v(xsram.p_en_bar0) v(xsram.p_en_bar1)
rusage
echo read_tt_100c_loads finished
.endc
.end
