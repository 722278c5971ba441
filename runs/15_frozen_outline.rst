Frozen RTL on the frozen outline
================================

The RTL frozen at ``b3de2c5`` was built with ``make global-route`` on eight threads on the outline fixed from the first
full pass (die 208.98 x 139.32 um), with the clock gates at the leaves of the tree (run 12), the balancing that adds one
buffer a group in each pass, the fixed scan stitching, clock nets on M4 to M7, global routing that keeps half of M2 and
40% of M3 free, and a setup repair after the last design repair (flow scripts of ``75e5b30``). Detailed routing was
started afterwards and had not ended when this record was written.

The first tree on this outline ended its groups between 333 and 390 ps at SS with derate, against 278 to 353 ps before
balancing: buffers put in a chain ahead of a register file's own clock buffer drove the file's 25 fF clock pin, and a
chain's last buffer, which drives the whole group, was slower than the 20 ps step. Balancing now adds one buffer a
group in each pass and times the tree again, and a clock gate or a register file buffer is delayed at its input. The
groups then ended between 328.1 and 353.7 ps.

Placement
---------

The placement picture in the README is of this run. ``make check-floorplan`` passes every target (aspect 1.500:1, 16
chains over 10,707 scan flops, five plain flops in the reset synchronizer, pins, keep-outs, layers).

==================================  ===========  ===========
Figure                              Run 13       Run 15
==================================  ===========  ===========
core (um)                           200.88 x     205.74 x
                                    133.92       137.16
placed cells, without taps          67,852       67,819
of which buffers                    18,227       18,210
cell area (um2)                     9,692.4      9,684.7
utilization                         52.2%        49.8%
SLVT share                          5.6%         5.6%
setup WNS at placement (ps)         -28.6        -21.5
setup TNS at placement (ns)         -1.08        -0.18
hold WNS, ideal clocks (ps)         9.9          10.2
==================================  ===========  ===========

The worst placement path is now the new drain's classification, ``u_line_dir.drain_line[0]`` to
``u_line_dir.complete_line_address[13]``, -21.5 ps over 19 stages.

Clock tree and global route
---------------------------

=====================================  ============  ============
Point                                  SS            FF
=====================================  ============  ============
after the tree and repair: setup (ps)  8.7           189.0
after the tree and repair: hold (ps)   15.2          2.7
global route, before repair: setup     -39.7         184.9
global route, before repair: hold      6.9           -5.4
after the last repair: setup (ps)      5.6           188.1
after the last repair: TNS (ns)        0             0
after the last repair: hold (ps)       16.3          3.4
=====================================  ============  ============

Own checks on the global-routed database, estimated parasitics, without OCV:

======  ===============  =========  =====================
Corner  Insertion (ps)   Skew (ps)  Clock transition (ps)
======  ===============  =========  =====================
SS      338.2            27.3       56.8
TT      263.4            26.1       40.9
FF      223.1            26.3       33.6
======  ===============  =========  =====================

76,331 cells in 10,584.9 um², 5,124 hold buffers (3.60% of cell area), SLVT 9.12% of cells, utilization 53.0%. Global
routing ended with no overflow at 26.1% usage (M2 48.7%, M3 42.2%, M4 35.6%, M5 13.6%, M6 16.6%, M7 0.9%) with the new
adjustments.

Stage times, in seconds: synthesis 249, grid 125, global placement 801, tree and repair 736, global routing and repair
1,235.

Misses and open items
---------------------

- 64 pins are over the 90 ps slew limit after the last setup repair, 11 of them inputs of the tree's leaf buffers
  (worst ``clkbuf_leaf_26_clk/A`` at 106.4 ps, data pins up to 104.3 ps). The last setup repair runs after the last
  design repair, and the tree's upper nets are not repaired after global routing.
- Insertion at SS is 338.2 ps, 11.8 ps inside the limit on estimated clock wires.
- Not run: detailed routing to the end, fill, the final database and GDS, extraction, the scan flush of a final
  netlist and ``signoff run`` on a routed layout.
