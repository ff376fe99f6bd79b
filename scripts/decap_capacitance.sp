Kit decap cells: capacitance and leakage at the typical corner
.lib cornerMOSlv.lib mos_tt
.include sg13g2_stdcell.spice
.temp 25

Vd4 vdd4 0 dc 1.2 ac 1
X4 vdd4 0 sg13g2_decap_4
Vd8 vdd8 0 dc 1.2 ac 1
X8 vdd8 0 sg13g2_decap_8

.control
ac dec 1 1e6 1e6
let c4 = -imag(i(Vd4)) / (2 * pi * 1e6)
let c8 = -imag(i(Vd8)) / (2 * pi * 1e6)
print c4 c8
op
let l4 = -i(Vd4) * 1.2
let l8 = -i(Vd8) * 1.2
print l4 l8
.endc
.end
