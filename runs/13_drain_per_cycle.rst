Drain of a line per cycle and reset on clock edges
==================================================

Partial writes that need fills were delivered at 231 sectors per 1,000 cycles over lines of one written sector and
654 over lines of four, against 1,000. The drain took four cycles a line and read the byte-valid words in a cycle with
no beat in F1. A read flag per line now tells whether those words must be read. A line whose sectors were each
written once with a partial mask is classified from its sector states in the cycle in which it is due, and a line
stays in the directory while its miss entry is live, so rule 2 is a per-line check. The reset synchronizer gained two
plain flops, so the logic and the port gates enter and leave reset at clock edges.

The first placement of the new drain gave -55.4 ps on the miss-table lookup into the sector states, two stages
longer than in run 09. A beat closes only a WANTED sector, which no other update touches, so the beat's close is now
tested first in the sector-state update and the lookup reaches the flops through the last stage. The columns below
are run 09, the drain change with the reset change (commit "Case 5 of the second review"), and the same with the
beat's close first (commit "Case 3 follow-up"). Both new runs used three threads.

==================================  ==========  ==========  ==========
Figure                              Run 09      Drain       Close first
==================================  ==========  ==========  ==========
synthesized cells                   59,600      60,550      60,336
synthesized area (um2)              12,022.6    12,067.6    12,058.1
setup WNS at placement (ps)         -39.2       -55.4       -28.6
setup TNS at placement (ns)         -2.57       -6.65       -1.08
setup WNS after global route (ps)   -85.3       -84.3       -60.7
hold WNS, ideal clocks (ps)         9.8         9.2         9.9
placed cells, without taps          67,464      68,150      67,852
of which buffers                    18,577      18,680      18,227
SLVT share                          4.4%        6.7%        5.6%
cell area (um2)                     9,665.1     9,702.4     9,692.4
utilization                         52.1%       52.3%       52.2%
global route usage, overflow        16.4%, 0    16.6%, 0    16.5%, 0
==================================  ==========  ==========  ==========

The worst paths left with the beat's close first::

    u_return.lookup_id[1]$_DFF_P_/QN -> u_line_dir.front_valid_q            -28.6 ps, 23 stages,   1 endpoint
    u_line_dir.drain_line[0]$_DFF_P_/QN -> u_line_dir.line_state_q[240]     -25.9 ps, 22 stages, 192 endpoints

The second is the new drain: the front line's flags and age decide the classification that updates the sector states.
Placement stays within 5% of the period, as the plan requires at this stage. The synthesized size grew by 736 cells
(1.2%) over run 09. The flow was run only through detailed placement, and the global-route figures are estimates before
repair.
