F1 admission decided a cycle ahead
==================================

A beat or a complete sector enters F1 only while the five slots from F3 to the l2_wr register can hold
it and the item in F2. That test read the current occupancy, so every path from F1 to the directory
began at the F2 valid bit (run 08). The test is now registered: at each edge it is made on next-state
counts, since items enter the group only from F2 and the direct path and leave it only by a bank
transfer. The decision is the same in every cycle; a private copy of the RTL that compared both forms
in every cycle found no difference over ten of the eleven bench runs (all but config), and every bench run passes with
the same cycle counts.

==================================  ==========  ==========
Figure                              Run 08      Run 09
==================================  ==========  ==========
synthesized cells                   59,600      59,600
synthesized area (um2)              n/a         12,022.6
setup WNS at placement (ps)         -58.8       -39.2
setup TNS at placement (ns)         -13.3       -2.57
setup WNS after global route (ps)   -83.3       -85.3
setup TNS after global route (ns)   -28.0       -18.5
hold WNS, ideal clocks (ps)         13.9        9.8
placed cells, without taps          67,099      67,464
of which buffers                    18,391      18,577
SLVT share                          4.7%        4.4%
cell area (um2)                     9,643.0     9,665.1
utilization                         52.1%       52.1%
global route usage, overflow        n/a         16.4%, 0
==================================  ==========  ==========

The worst paths left::

    u_return.lookup_id[0]$_DFF_P_/QN -> u_line_dir.line_state_q[364]              -39.2 ps, 24 stages
    u_return.lookup_id[0]$_DFF_P_/QN -> u_line_buffer.u_data_w0_s0.u_macro/raddr   -25.3 ps, 21 stages
    u_line_buffer.w2_line[0]$_DFF_P_/QN -> u_line_dir.queue_line_q[228]             -9.6 ps, 24 stages

The first two start at the registered miss-entry id of the skid head, go through the 64-way lookup of
the entry's line index, and end at the sector's close and the read address. Registering the looked-up
line index with the beat would remove the lookup from both, and is the next RTL change if the routed
pass confirms them. The global-route estimate (-85.3 ps) is before any timing repair; placement, at
-39.2 ps, is within 5% of the period as the plan requires at this stage.
