Bitcell latch models against the kit's, tt 1.80 V 100 C (written by make_decks.py)
* ---------------------------------------------------------------
* models_tt_100c.sp   Written by make_decks.py, do not edit
* ---------------------------------------------------------------

.include "bitcell_cells.spice"
.lib "/opt/pdk/sky130A/libs.tech/ngspice/sky130.lib.spice" tt
.include "bitcell_models.spice"

.temp 100
Vsupply vdd 0 1.80
Vgate gate 0 0
Egatebar gatebar 0 vdd gate 1

Vkit0 vdd kit0 0
Xkit0 kit0 gate 0 0 sky130_fd_pr__special_nfet_latch W=0.21 L=0.15 m=1
Vshared0 vdd shared0 0
Xshared0 shared0 gate 0 0 bitcell_nfet W=0.21 L=0.15 m=1
Vkit1 vdd kit1 0
Xkit1 kit1 gate 0 0 sky130_fd_pr__special_nfet_latch W=0.21 L=0.08 m=1
Vshared1 vdd shared1 0
Xshared1 shared1 gate 0 0 bitcell_nfet W=0.21 L=0.08 m=1
Vkit2 kit2 0 0
Xkit2 kit2 gatebar vdd vdd sky130_fd_pr__special_pfet_latch W=0.14 L=0.15 m=1
Vshared2 shared2 0 0
Xshared2 shared2 gatebar vdd vdd bitcell_pfet W=0.14 L=0.15 m=1
Vkit3 kit3 0 0
Xkit3 kit3 gatebar vdd vdd sky130_fd_pr__special_pfet_latch W=0.14 L=0.08 m=1
Vshared3 shared3 0 0
Xshared3 shared3 gatebar vdd vdd bitcell_pfet W=0.14 L=0.08 m=1

.control
set wr_singlescale
set wr_vecnames
dc vgate 0 1.80 0.05
wrdata models_tt_100c.dat i(vkit0) i(vshared0) i(vkit1) i(vshared1) i(vkit2) i(vshared2) i(vkit3) i(vshared3)
echo models_tt_100c finished
.endc
.end
