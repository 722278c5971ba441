Hold at FF: the repair stage against sign-off
=============================================

In run 33 the grade's repair stage ended its last round at +4.7 ps of hold at FF, and sign-off read +1.3 ps on the
same layout, on input paths from ``l2_rd_data`` into ``u_return.gen_port[1].entry_second_q``. Runs 28 and 31 had shown
the same gap of 3.6 to 3.9 ps. B0's stage and sign-off agreed within 0.1 ps. To find the cause, run 33's final
databases of the grade and of B0 were timed in openroad with sign-off's own SPEF, in three ways:

- as the repair stage reads them: both corners in one session, the SDC read, then the SPEF;
- both corners, with the SPEF read ahead of the SDC;
- one corner alone, SPEF first, as sign-off reads them.

.. list-table:: Worst slack in func mode (ps), run 33's layouts
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Reading
     - Grade, hold FF
     - Grade, hold SS
     - Grade, input setup SS
     - B0, hold FF
     - B0, hold SS
     - B0, input setup SS
   * - the stage's order
     - +4.71
     - +24.43
     - +10.72
     - +3.00
     - +18.40
     - +15.08
   * - both corners, SPEF first
     - +1.04
     - +20.09
     - +15.49
     - +3.00
     - +18.40
     - +13.76
   * - one corner, SPEF first (sign-off)
     - +1.26
     - +21.13
     - +16.60
     - +2.92
     - +18.40
     - +14.04

Sign-off's report gives +1.3 ps for the grade and +2.9 ps for B0 at FF. Paths between registers read the same in all
three ways, to the hundredth of a ps: the extraction, the derates, the Liberty tables and the clock arrivals at the
capturing registers agree. Only paths from the ports differ.

Cause
-----

The port budgets count from the mean clock arrival. ``at_mean_arrival`` puts in each input and output delay the
register whose clock arrival is nearest the mean at every loaded corner, as a ``-reference_pin``, and it ranks the
registers when the SDC is read. The stage read the SDC before the SPEF, so the ranking saw the clock tree without its
wires. Its pick, ``u_return.gen_port[1].entry_second_q[163]$_DFF_P_/CLK``, arrives at FF 3.45 ps after sign-off's,
``u_line_dir.gen_line[17].tag_q[17]$_DFF_P_/CLK``, once the wires are annotated, and every input launched that much
later. The same path in both reports:

.. code-block:: text

    repair stage  182.4235 v input external delay      (reference entry_second_q[163], early arrival at FF)
                  211.9640 v input40605/Y
                  4.7132 slack
    sign-off      0.1790   v input external delay      (reference tag_q[17], ns)
                  0.2085   v input40605/Y
                  0.0013   slack

Input slew (5.35 ps at the port), each cell's and net's delay, the capture clock (192.27 ps at the flop) and the
library hold time (6.12 ps) are equal in both. The gap is the launch alone. In B0 the stage's pick happened to lie near sign-off's, which is why B0
had shown no gap.

With the SPEF read first, one register still serves both corners in the stage, while sign-off picks one at each
corner alone. On the grade the two-corner pick launched the FF inputs 0.22 ps earlier than sign-off's (hold reads
worse), and on B0 0.12 ps later (hold reads better), although the grade's pick lies within 0.03 ps of each corner's
mean: the early and late arrivals of two registers spread differently. This part of the gap stays, at a few tenths of a
ps.

Wires changed by the last routing pass
--------------------------------------

The stage's own extraction and sign-off's give the same slack: the stage's last timing part read +4.7 ps on its
SPEF, and the stage's order on sign-off's SPEF +4.71 ps. The extraction adds nothing to the gap. Within the grade's
repair round, hold repair left no pin under its 6 ps margin on the estimates for the changed nets, and the routed and
extracted round read +4.7 ps in the stage's terms: the nets that the round routed again took 1.3 ps. They are the
nets joined where round 2 took 2,055 hold buffers out and the 146 new cells' nets. In B0's trial on run 19's layout,
routing took 0.7 ps.

Fix
---

``flow/eco.tcl`` reads the constraints after the parasitics when ``ECO_SDC_ON_WIRES=1``, which B0 and the grade set,
in the repair and timing parts of every round. A0 keeps its released order, because its databases are frozen and the
setting would change its repairs. The timing part writes the register that the port budgets count from and its
offset from each corner's mean into the report. The stage's hold margin for B0 and the grade is 8 ps: the 6 ps that
the top's flat timing needs, the 1.3 ps that rerouted nets took, and the 0.2 ps of the two-corner pick.
``ECO_HOLD_TARGET=6`` makes a round that ends under 6 ps at either corner, in either reading of the test controls,
count as a miss, so that another round follows while rounds are left.

Own check
---------

``make check-hold`` times a routed level at SS, TT and FF in both modes on sign-off's own SPEF, with the SDC read
after it, and fails when any hold slack is under ``HOLD_FLOOR``. ``make signoff`` runs it with 6 ps for B0 and the
grade, after their sign-off runs. On run 33's B0 it failed:

.. code-block:: text

    pass  hold in mode func at SS: 18.40 ps at u_ingress.first_q[282]$_DFF_P_/SI (at least 6.0 ps)
    pass  hold in mode shift at SS: 18.40 ps at u_ingress.first_q[282]$_DFF_P_/SI (at least 6.0 ps)
    pass  hold in mode func at TT: 8.70 ps at u_miss_table.gen_entry[20].line_address_q[13]$_DFF_P_/SI (at least 6.0 ps)
    pass  hold in mode shift at TT: 8.70 ps at u_miss_table.gen_entry[20].line_address_q[13]$_DFF_P_/SI (at least 6.0 ps)
    FAIL  hold in mode func at FF: 2.92 ps at u_ingress.second_q[291]$_DFF_P_/D, under 6.0 ps
    FAIL  hold in mode shift at FF: 2.92 ps at u_ingress.second_q[291]$_DFF_P_/D, under 6.0 ps

These are sign-off's figures for that layout (``hold_slack_func_FF_ns`` 0.002916, SS 0.018396, TT 0.008704, and the
same in shift). A first version of the check read the kit's Liberty views and gave 3.18 ps in shift at FF and
22.78 ps at SS: with the test enable held at 1, OpenSTA passes no clock through the clock gates in those views,
and the registers behind them went untimed in shift. Sign-off reads views without the gates' enable conditions, so
the check reads sign-off's copies from its output folder wherever it wrote one.
