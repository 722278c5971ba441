Reworked RTL
============

The RTL after its timing rework (the W1 compare split with forwarding, the drain classification
registered, the return lookups after the pin registers, and a reset flop of its own for the port gates)
was taken through the unchanged flow.

==================================  ==========  ==========
Figure                              Run 03      Run 04
==================================  ==========  ==========
synthesized cells                   58,882      63,432
synthesized flops                   10,797      11,122
setup WNS at placement (ps)         -153.9      -34.4
setup TNS at placement (ns)         -214.5      -0.047
failing endpoints                   2,322       4
setup WNS after global route (ps)   -187.3      -30.0
hold WNS, ideal clocks (ps)         10.0        10.6
global route wirelength (mm)        621.8       653.2
global route usage, overflow        17.1%, 0    18.0%, 0
cell area (um2)                     9,842.2     10,227.0
utilization                         52.8%       54.2%
==================================  ==========  ==========

Three of the four failing endpoints are the status outputs, which fall with rst_n through the reset
synchronizer's port gate. The gate flop stands beside rst_n at the west end of the south edge, and the
status pins stood at its east end, so the gate's signal crossed the die in 14 stages::

    rst_n -> u_reset_sync.gate_q$_DFF_PN1_/QN -> stat_ecc_uncorrectable   -34.4 ps against 443.9 ps

The fourth is u_return.lookup_id to the directory's line state (-1.6 ps, 21 stages), which timing repair
will take.

The placed utilization of 54.2% already exceeds the 54% target before the clock tree and hold buffers,
and scripts/check_floorplan.tcl fails on it. With the expected clock tree, hold buffers (4 to 6% of cell
area) and timing repair, the routed cell area comes to about 10,900 um2, so a 54% outline needs a core of
about 205.7 x 137.2 um (3,810 sites by 508 rows), against 200.9 x 133.9 um now.
