Status pins beside the reset
============================

Run 04 missed on the status outputs, whose port gate is driven from the reset synchronizer beside rst_n
at the west end of the south edge while the status pins stood at its east end. The two status pins were
moved next to rst_n. Their flops in the north band are then further from the pins, but that clocked path
has the same 443.9 ps and needs no gate crossing.

==================================  ==========  ==========
Figure                              Run 04      Run 05
==================================  ==========  ==========
setup WNS at placement (ps)         -34.4       -21.4
setup TNS at placement (ns)         -0.047      -1.18
failing endpoints                   4           181
setup WNS after global route (ps)   -30.0       -38.3
hold WNS, ideal clocks (ps)         10.6        12.0
global route wirelength (mm)        653.2       651.2
global route usage, overflow        18.0%, 0    18.0%, 0
cell area (um2)                     10,227.0    10,217.3
utilization                         54.2%       54.2%
==================================  ==========  ==========

The status paths now pass. The remaining misses all end in the directory's line state, from the return
path's lookup id, and moved with the placement from 1 to 181 endpoints::

    u_return.lookup_id[0]$_DFF_P_/QN -> u_line_dir.line_state_q[403]$_SDFFE_PP0P_/D   -21.4 ps, 23 stages

No timing repair runs before this report, so the path is left to the repair after the clock tree, or to
a register between the lookup and the directory.

Checks on this database: make early passes lock, placement (taps), sdc, constrained and exceptions in
both modes. make ci-flow passes on the stitched database (52.9% utilization there). make check-floorplan
on the detailed placement fails on utilization alone (54.2% against 54%). It failed, as it must, on a
copy with u_data_w2_s0 turned to R0 (orientation, channel, keep-out and lane pin checks) and with
MAX_ROUTING_LAYER = M8.
