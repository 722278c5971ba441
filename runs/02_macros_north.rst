Register files moved north
==========================

Run 01 left the south band full and the north band half empty, so the two rows of register files were
moved 6.48 um north of the middle (three steps of their 2.16 um grid, MACRO_SHIFT_Y). The RTL, synthesis
and every other setting are those of run 01; the synthesized database is bit for bit the same.

==================================  ==========  ==========
Figure                              Run 01      Run 02
==================================  ==========  ==========
setup WNS at placement (ps)         -236.1      -232.3
setup TNS at placement (ns)         -292.7      -243.0
setup WNS after global route (ps)   -271.4      -245.4
failing endpoints                   1,702       1,701
hold WNS, ideal clocks (ps)         13.9        12.7
global route wirelength (mm)        614.2       581.9
global route usage, overflow        17.1%, 0    16.1%, 0
cell area (um2)                     9,287.8     9,212.0
utilization                         50.7%       50.4%
==================================  ==========  ==========

Wirelength fell by 5% and TNS by 17%. The worst slack barely moved, because it is set by logic depth
in the directory and miss table (30 stages), which no placement recovers. The shift is kept.
