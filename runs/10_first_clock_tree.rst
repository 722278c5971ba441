First clock tree
================

The first trees were built on the placed database of the RTL of run 08 (the same floorplan and flow,
67,099 placed cells), with the register files' clock pins taken off the clock before the tree and given
a buffer each on the register tree after it. Insertion and skew are taken by ``scripts/check_clock.tcl``
at SS over all 10,726 sinks (10,690 flop clock pins and the 36 register file clock pins), with clock
wires estimated on M5 and without the constraints' OCV derates.

==========================================================  ==============  ==============  =========
Tree                                                        Earliest (ps)   Latest (ps)     Skew (ps)
==========================================================  ==============  ==============  =========
LVT buffers, tree builder alone                             349.0           474.4           125.4
LVT, the tree builder's 42 delay buffers removed            293.8           471.2           177.4
LVT, clock gates cloned, one a 50 um tile of registers      337.5           456.4           118.9
SLVT buffers, gates cloned                                  305.0           401.1           96.1
SLVT, gates cloned, groups balanced by timing               363.6           406.5           42.9
==========================================================  ==============  ==============  =========

The tree builder balances each clock gate's subtree on its own latency estimate. The gated groups
ended 100 ps or more apart, and the slowest ones were the wide gates, such as
``u_return.gen_port[1].u_gate_first`` over 576 flops across all four lanes. A single gate for such a
group stands far from most of its registers, and its subtree then carried two wire segments of about
80 ps each::

    clkbuf_2_3_0_u_return.gen_port[1].first_clk/Y   43.50  389.09
    clkbuf_leaf_34_u_return.gen_port[1].first_clk/Y 81.69  470.79
    u_return.first_q[559]$_DFF_P_/CLK                0.41  471.19

Three changes followed. Every clock gate whose registers fall into more than one 50 um tile is cloned,
one gate a tile with the same clock, enable and test enable, at the middle of its tile's registers. The
tree is built of SLVT buffers, because LVT ended at 474 ps. After the tree, each group of sinks (a
gate's, or the ungated tree's) whose latest arrival is early is delayed by BUFx4 buffers ahead of its
gate until it lies within one buffer of the latest group. Skew then met 80 ps, while insertion stayed
about 55 ps over 350 ps. The remaining insertion is the trunk: 94 ps from the south-west pin to the
tree's root at the middle of the die, and about 120 ps from there to the top-level leaves.

A register file clock pin loads 25 fF. Two pins on one BUFx8 leaf gave 82 ps of transition at SS, so
each pin gets a BUFx8 of its own, fed from the net above the nearest flop leaf.

Two faults of the first full tree stage, on the RTL of run 09, were found and mended before the run that
followed (run 11):

- The test controls were left free for setup repair too. ``scan_en`` reaches its 10,688 enable pins
  through a chain of about 35 buffers that design repair built at placement, about 700 ps long, so
  setup read -1,787 ps before repair and -412 ps after it, all on ``SE`` pins. Setup is now repaired in
  the functional mode, with ``scan_en`` and ``scan_mode`` at 0, and only design and hold repair see them
  free.
- A cloned gate's original instance kept its place while its sinks moved to the first tile, so
  ``u_merge.u_gate_f3_info.u_icg`` drove 16.8 fF over a long wire, with 129 ps of transition at its
  registers. Every gate, the original too, now stands at the middle of its tile.
