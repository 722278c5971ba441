Reset gate from the last synchronizer stage
===========================================

The reset gate flop of the port outputs was taken from the synchronizer's first stage, which the crossing
rule for a synchronizer forbids, so it now follows the last stage (the ports leave reset one cycle after
the logic). The line directory was also rewritten in two places that Icarus Verilog does not accept (a
declaration after use and a two-level variable select), with the same logic. The flow is that of run 06.

==================================  ==========  ==========
Figure                              Run 06      Run 08
==================================  ==========  ==========
synthesized cells                   59,596      59,600
setup WNS at placement (ps)         -16.6       -58.8
setup TNS at placement (ns)         -0.46       -13.3
setup WNS after global route (ps)   -37.5       -83.3
hold WNS, ideal clocks (ps)         13.4        13.9
placed cells, without taps          67,074      67,099
utilization                         52.0%       52.1%
==================================  ==========  ==========

The logic of the timed paths did not change, but placement moved enough to expose a path that run 06
had hidden::

    u_return.f2_valid$_SDFF_PP0_/QN -> u_line_dir.line_state_q[434]   -58.8 ps, 26 stages
    u_return.f2_valid$_SDFF_PP0_/QN -> u_data_w3_s1.u_macro/raddr_in  -46.1 ps, 24 stages

Both run from the F2 valid bit through the slot count that admits a beat or complete sector into F1, and
from the admission on to the sector's close in the directory and to the read address. Run 09 takes the
admission decision off these paths.
