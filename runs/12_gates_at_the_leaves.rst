Clock gates at the leaves
=========================

The first pass missed the 350 ps insertion limit at SS by 73 ps (run 11). This run rebuilt the tree on
the placed database of the same RTL and floorplan (run 09, rebuilt in ``make signoff`` on a clean
checkout of ``ac45ae0``) and took it through repair and global routing on four threads, with the flow
scripts of ``ccee41c``. Insertion and skew are from ``scripts/check_clock.tcl`` and a trace of the
latest clock path, at SS, over all 10,727 sinks, without OCV.

Cause
-----

The latest sinks of the old tree were behind a cloned clock gate. Their clock passed the trunk from the
south-west pin (95 ps), four levels of the tree with three of the tree builder's delay buffers, a leaf
buffer, two balancing buffers, the gate, and then a two-level subtree that the tree builder built under
every gated net::

    clkbuf_leaf_39_clk/Y (BUFx8_ASAP7_75t_SL)                            330.8
    clkpad_88/Y (BUFx4_ASAP7_75t_SL)                                      354.8
    clkpad_426/Y (BUFx4_ASAP7_75t_SL)                                     378.7
    u_line_dir.gen_line[1].u_gate_line.u_icg/GCLK (ICGx2_ASAP7_75t_L)     397.8
    clkbuf_0_u_line_dir.gen_line[1].line_clk/Y (BUFx12_ASAP7_75t_SL)      421.0
    clkbuf_2_0__f_u_line_dir.gen_line[1].line_clk/Y (BUFx12_ASAP7_75t_SL) 445.8

(times with the 5% late derate). The gated branches were thus two or three stages deeper than the
ungated registers, the tree builder delayed the ungated tree by four buffers (85 ps) to meet them, and
the balancing step then raised every group to the latest.

Fix
---

Each clock gate is now cloned down to the leaves: one gate for each group of at most 24 registers in a
20 um tile, sized by its load (ICGx2, x3 or x5, SLVT), standing at the middle of its registers and
driving them directly. The tree builder is run on the clock net alone, so a gated net gets no subtree
and each gate is one more sink of the tree. Balancing now works on leaf groups (the clock pins that one
tree buffer drives, or one gate's clock pin), with buffers put between the group and its driver, so
that delaying one group no longer delays the groups under the same driver. There are 611 gates (111 in
the netlist and 500 clones) in place of 211.

Results
-------

=============================================  ============  ============
Figure                                         Old tree      Gates at the leaves
=============================================  ============  ============
groups before balancing, with derate (ps)      n/a           279.3 to 333.9
after the tree and repair: earliest (ps)       350.3         296.2
after the tree and repair: latest (ps)         425.0         323.7
at global route: insertion, SS (ps)            423.3         324.0
at global route: skew, SS (ps)                 73.9          26.7
at global route: clock transition, SS (ps)     45.4          51.2
at global route: insertion, TT and FF (ps)     325.1, 270.4  248.8, 209.9
at global route: skew, TT and FF (ps)          55.0, 44.0    23.2, 24.8
clock buffers, gates and balancing buffers     2,355         1,949
hold buffers at global route                   7,142         5,225
hold buffers, share of cell area               4.89%         3.70%
cells without taps at global route             78,147        75,386
cell area at global route (um2)                10,789.1      10,500.8
setup at SS after repair at global route (ps)  -13.2         -12.6
hold at FF after repair at global route (ps)   -5.1          +1.2
=============================================  ============  ============

The old tree's column is the first pass in ``make signoff`` (the same flow scripts but the tree). Both
global routes ended with a design repair after hold repair and no setup repair after it, which is
where the 13 ps of setup were lost. The global route script now routes clock nets on M4 to M7 and
repairs setup once more after that design repair (``4e1edec``); neither was in this run.

The old tree's TT and FF figures are those of run 11, on the same database. Not checked here: the tree after
detailed routing and extraction.
