Miss-table size from placed counts
==================================

The miss table is the one size parameter of the block. The reworked RTL of run 04 was taken through
the same flow (that of run 04, status pins still on the south edge) at 24, 32 and 48 entries, with
MISS_ENTRIES set through the synthesis top parameters and nothing else changed. The cell count to come
near is the plan's 50,000 placed cells, without taps.

=============================  ==========  ==========  ==========
Figure                         24          32          48
=============================  ==========  ==========  ==========
synthesized cells              59,614      63,450      70,214
synthesized area (um2)         12,020.2    12,475.2    13,403.8
flops                          10,690      11,122      12,053
clock gates                    111         119         135
placed cells, without taps     67,056      71,898      79,613
of which buffers               18,269      20,066      21,778
placed cell area (um2)         9,640.5     10,227.0    11,350.0
utilization                    52.0%       54.2%       58.4%
setup WNS at placement (ps)    -6.3        -34.4       -93.5
setup TNS at placement (ns)    -0.020      -0.047      -64.4
=============================  ==========  ==========  ==========

Synthesized area includes the 18 register files (4,128 um2 by their Liberty). Each entry costs about
480 synthesized and 780 placed cells, so no setting in the accepted range reaches 50,000. MISS_ENTRIES
is set to 24, the nearest, which is also the only setting with placement slack near zero. The remaining
excess over the plan is mostly buffering: about 18,000 buffers are added by timing-driven placement and
design repair on the wide buses, which the plan's count did not include.

The 24-entry database here is not run 06: run 06 repeats it with the status pins moved and the reset
gate changed, and its figures are the ones quoted elsewhere.
