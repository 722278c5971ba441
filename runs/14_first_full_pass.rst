First full pass
===============

``make signoff`` was started on a clean checkout of ``ac45ae0`` (the RTL of run 09, the first tree, design repair
after hold repair at global route) with eight threads. It repeated run 11 through global routing, cell for cell, and
ran detailed routing for three iterations. Routing converged too slowly to finish in the time left, so the run was
stopped in its fourth iteration. There is no routed database, GDS or sign-off run from this pass. Its global-routed
area fixed the outline at RTL freeze (specification, "Floorplan").

Stage times, in seconds, while other jobs shared the machine: synthesis 273, grid 133, global placement 932, repair
60, tree and repair 1,026, global routing and repair 1,331.

Global route
------------

=====================================  ============  ============
Point                                  SS            FF
=====================================  ============  ============
before repair: setup (ps)              -38.8         168.0
before repair: hold (ps)               -1.2          -26.2
after the last repair: setup (ps)      -13.2         177.1
after the last repair: TNS (ns)        -0.075        0
after the last repair: hold (ps)       9.8           -5.1
=====================================  ============  ============

The design repair that now follows hold repair fixed the 71 slew violations left by timing repair but cost 19 ps of
setup, which no setup repair won back (run 11 ended at +6.0 ps without it). The inputs of some of the tree's leaf buffers
still read up to 99 ps of slew, against 90 ps, because the tree's nets were routed on M2 and M3 as well. Both are
mended in the global route script of ``4e1edec``.

No overflow, 24.7% usage (M2 44.1%, M3 37.9%, M4 30.1%, M5 10.1%, M6 15.3%, M7 1.0%), 647,425 um of wire. Own
checks on the global-routed database: 78,147 cells in 10,789.1 um², 7,142 hold buffers (4.89% of cell area), SLVT
7.78% of cells, utilization 56.3%, insertion 423.3 ps and skew 73.9 ps at SS with 45.4 ps of clock transition.

Detailed route
--------------

==========  ============  ==============
Iteration   Minutes       Markers after
==========  ============  ==============
1           44.5          28,608
2           61.0          5,421
3           45.1          4,583
==========  ============  ==============

Markers by kind and layer after the third iteration, from the router's own table::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0      0     69      0     21      0      2      0
    EOL                  0    265      0     43      0     34      0      0      0      0
    Metal Spacing       18    211      0    401      0     24      0      6      0      2
    Recheck              7    236      0    157      0      9      0      0      0      0
    Short                0    188      2   1367      1     13      0      0      0      0
    eolKeepOut           0   1221      0    125      0    159      0      0      0      0

Nine tenths of the markers lie on M2 and M3, and they fell by only 15% in the third iteration, while the global route
had left M5 to M7 nearly empty. The global router now keeps half of M2 and 40% of M3 free (adjustments 0.5 and 0.4,
0.25 above), and the frozen outline holds the same content at 53.7% in place of 56.3%. The marker positions were not read:
the router writes its report only every tenth iteration.

Also found in this pass
-----------------------

- The scan flush of the stitched netlist showed a second driver on every ``scan_out`` bit: stitching left the output
  buffers of the synthesized tie-low in place, on a net that the written Verilog names as the port. Stitching now
  removes them (``make scan-flush`` passes all 16 chains of 668 flops on a netlist stitched by the fixed script).
- Insertion at SS missed 350 ps by 73 ps. Run 12 took the clock gates to the leaves of the tree.

Not run: detailed routing to the end, fill, the final database, GDS, extraction, the layout picture of the routed
block, ``make check-routed`` on a routed layout, the scan flush of a final netlist, and ``signoff run`` on a routed
layout.
