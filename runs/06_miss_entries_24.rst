Miss table of 24 entries
========================

The RTL with MISS_ENTRIES set to 24 was taken through the flow of run 05, unchanged.

==================================  ==========  ==========
Figure                              Run 05      Run 06
==================================  ==========  ==========
synthesized cells                   63,432      59,596
synthesized cell area (um2)         8,344       7,889
synthesized flops                   11,122      10,690
setup WNS at placement (ps)         -21.4       -16.6
setup TNS at placement (ns)         -1.18       -0.46
failing endpoints                   181         73
setup WNS after global route (ps)   -38.3       -37.5
hold WNS, ideal clocks (ps)         12.0        13.4
pins over the slew limit            0           1 (0.16 ps)
global route wirelength (mm)        651.2       589.5
global route usage, overflow        18.0%, 0    16.1%, 0
cell area (um2)                     10,217.3    9,636.7
utilization                         54.2%       52.0%
==================================  ==========  ==========

Every failing endpoint is still the directory's line state, reached from the return path's lookup id::

    u_return.lookup_id[8]$_DFF_P_/QN -> u_line_dir.line_state_q   -16.6 ps, 23 stages

make check-floorplan passes on this database, with 16 chains closed over 10,687 scan flops, and make
early passes lock, placement (taps), sdc, constrained and exceptions in both modes. The placed
utilization of 52.0% leaves about two points for the clock tree, hold buffers and timing repair before
the 54% target, so the outline is still to be fixed from the first routed pass.
