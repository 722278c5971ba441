RTL in rework
=============

The RTL was taken again while its timing rework was under way (the return lookups already behind the pin
registers, the directory's drain decisions not yet registered). Two flow changes entered at the same
time. repair_design runs with a slew margin of 10%, because run 02 left 5 pins up to 2.3 ps over the
90 ps limit after detailed placement moved cells. The synthesis settings and scripts were split from
the settings of the own stages, so that a floorplan change no longer redoes synthesis.

==================================  ==========  ==========
Figure                              Run 02      Run 03
==================================  ==========  ==========
synthesized flops                   10,360      10,797
setup WNS at placement (ps)         -232.3      -153.9
setup TNS at placement (ns)         -243.0      -214.5
failing endpoints                   1,701       2,322
hold WNS, ideal clocks (ps)         12.7        10.0
pins over the slew limit            5           0
global route wirelength (mm)        581.9       621.8
global route usage, overflow        16.1%, 0    17.1%, 0
cell area (um2)                     9,212.0     9,842.2
utilization                         50.4%       52.8%
==================================  ==========  ==========

Every failing path starts at u_return.lookup_id. The worst runs through the miss table's 32-way lookup
by entry id, a line compare and the directory's queue update in 29 stages::

    u_return.lookup_id[4]$_DFF_P_/QN -> u_line_dir.line_queued_q[21]$_SDFFE_PP0P_/D   -153.9 ps

The lookup result goes back to the RTL to be registered before it reaches the directory.
