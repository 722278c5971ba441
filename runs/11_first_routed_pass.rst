First pass to routing
=====================

The RTL of run 09, with F1 admission decided a cycle ahead, was taken from synthesis through the tree
and global routing with ``make global-route BUILD=build/flow_full``, placement stages on six threads
and routing stages on eight, and detailed routing was then started with ``make gds``. The clock tree is
that of run 10, with its two faults mended. Slacks are at SS and FF with 5% OCV and the port budgets
read again over the built tree. Up to global routing the parasitics are estimated, with clock wires on
M5 until routing.

Detailed routing was stopped in its second iteration, for lack of time, so there is no routed
database, GDS or DRC count yet. Its first iteration took 26 minutes on eight threads and 22 GB::

    [INFO DRT-0199]   Number of violations = 28394.
    [INFO DRT-0267] cpu time = 03:20:52, elapsed time = 00:26:20, memory = 22007.30 (MB), peak = 23362.82 (MB)

Timing
------

=========================================  =========  ===========  ==========  ==========
Point                                      WNS (ps)   TNS (ns)     Hold SS     Hold FF
=========================================  =========  ===========  ==========  ==========
detailed placement, ideal clocks           -39.2      -2.57        9.8         n/a
after the tree, before repair              -257.1     -91.0        -57.2       -39.9
after the tree, after repair               6.8        0            11.0        -5.2
global route, before repair                -38.8      -3.20        -1.2        -26.2
global route, after design repair          -55.7      -8.63        -5.1        -15.1
global route, after timing repair          6.0        0            19.6        -2.3
=========================================  =========  ===========  ==========  ==========

Setup is repaired with a 5 ps margin and hold with 5 ps, at both corners. The worst setup path at global
route is still the directory's line state, now with 6.0 ps to spare::

    u_return.lookup_id[6]$_DFF_P_ -> u_line_dir.line_state_q[242]$_SDFFE_PP0P_   6.05 slack (MET)

Hold at FF ends 2.3 ps short on a register file input, after legalization moved cells that hold repair
had just placed::

    u_line_buffer.w2_data[0]$_DFF_P_ -> u_line_buffer.u_data_w0_s1.u_macro       -2.34 slack (VIOLATED)

Clock tree
----------

Figures from ``scripts/check_clock.tcl`` on the global-routed database, over all 10,727 sinks (36 of
them register file pins), with estimated parasitics and without OCV.

======  ===============  =============  =========  =====================
Corner  Insertion (ps)   Earliest (ps)  Skew (ps)  Clock transition (ps)
======  ===============  =============  =========  =====================
SS      423.3            349.4          73.9       45.4
TT      325.1            270.1          55.0       39.1
FF      270.4            226.4          44.0       37.3
======  ===============  =============  =========  =====================

The tree has 100 cloned clock gates beside the 111 of the netlist, and 431 balancing buffers. Skew was
42.9 ps right after balancing and grew to about 74 ps through the legalization of the repair stages,
which moves the balancing buffers off their gates. Insertion at SS misses 350 ps by 73 ps.

Cells and routing
-----------------

===================================  ============  ============  ============
Figure                               Placement     Tree          Global route
===================================  ============  ============  ============
cells, without taps and fill         67,464        77,071        78,095
cell area (um2)                      9,665.1       10,704.2      10,782.8
hold buffers, share of cell area     0             4.32%         4.90%
SLVT share of cells                  4.42%         7.75%         7.79%
utilization                          52.1%         56.3%         56.3%
===================================  ============  ============  ============

Global routing, signals and clock on M2 to M7 with the layers' capacity reduced by a quarter, ended with
no overflow at 24.7% usage and 647,425 um of wire. No antenna rule is broken, since the technology LEF
has none. The ten register file channels are 41.3% filled, with 637 hold buffers among their cells, so
B0's extra hold buffers have room beside the register file inputs.

Stage times, in seconds: synthesis 130, global placement 566, tree and repair 732, global routing and
repair 877, and the first iteration of detailed routing 1,580.

Misses and open items
---------------------

- Insertion at SS is 423 ps against 350 ps. The trunk from the south-west pin to the tree's root takes
  about 100 ps, and the cloned gates' subtrees about 60 ps below the gates.
- Utilization on the global-routed layout is 56.3% against 54%. The tree, the 100 cloned gates, the balancing
  buffers and 7,142 hold buffers added 1,118 um2 (11.6%) to the placed cell area, against the two
  points left at placement. The outline is to be fixed from this figure.
- 107 pins are over the 90 ps slew limit after timing repair at global route (worst 124.7 ps at
  ``wire29169/A``), since no design repair follows timing repair.
- Hold at FF is 2.3 ps short at global route.
- Not run: detailed routing to the end, fill, the final database and GDS, the picture of the routed
  block, extraction, ``make check-routed`` on a routed layout and ``signoff run``.
