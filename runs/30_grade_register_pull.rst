1.2 GHz grade: register pull for the lookup ID
==============================================

Runs 28 and 29 ended global routing on paths from ``u_return.lookup_id[8]`` to the skid buffer's clock gate enables at
the west edge. The placed database shows why they are long. Bits 7 to 11 of the register are captured at the north
edge, beside the L2 read return pins that feed them, about 90 um from every cell they drive, and each drives a single
buffer chain that runs down to the compare logic near y = 37 um:

.. code-block:: text

    u_return.lookup_id[8]   (141.5, 129.1)  SDFHx1
      place34265            (143.2, 128.7)  BUFx10, 1 load
      place34264            (143.8,  74.8)  BUFx10, 6 loads
        _059610_            (145.7,  41.6)  OA211x2
        place34262          (169.2,  39.3)  BUFx10
        ...

Bits 0 to 6 sit within a few micrometres of their first loads. The other edge of the path is fixed by the function: the
enable is a register's compare that ends at a clock gate one stage ahead of its registers (review row R23).

Fix
---

``flow/pull.tcl``, run by the repair stage for the registers named in ``PULL_REGISTERS``, moves each register, with
its chain of single-load buffers, to the middle of the cells where its fanout first branches, before the stage's
buffering and legalization. The grade names the five upper bits (``GRADE_PLACE`` in ``grade/grade.mk``). The run
named them by two quoted glob patterns, which the make command line passed down to the synthesis flow's own make, where
the space split them and synthesis stopped in CI's clean clone; they are now given as a register and a list of bits. A0 and B0
name none, and A0's repair and detailed placement databases came out byte-identical to run 28's with the script in
place.

.. code-block:: text

    register pull: u_return.lookup_id\[10\]$_DFF_P_ and 2 buffers from 143.4 129.9 to 146.0 38.9, beside 2 loads
    register pull: u_return.lookup_id\[11\]$_DFF_P_ and 2 buffers from 135.5 136.5 to 145.0 41.4, beside 2 loads
    register pull: u_return.lookup_id\[7\]$_DFF_P_ and 2 buffers from 142.1 128.6 to 144.1 36.0, beside 4 loads
    register pull: u_return.lookup_id\[8\]$_DFF_P_ and 2 buffers from 141.5 129.1 to 157.2 36.9, beside 6 loads
    register pull: u_return.lookup_id\[9\]$_DFF_P_ and 2 buffers from 137.8 129.3 to 145.2 39.8, beside 2 loads

A first version took out every buffer of the registers' fanout trees with ``remove_buffers`` and moved each register to
the middle of the cells that they had driven, up to 1,034 loads. The repair stage then buffered those nets from one
point, and placement read -355.9 ps (TNS -730.3 ns), every worst path starting at the lookup ID. It was dropped.

Result
------

The run started from run 28's global placement, with every other setting as run 28. Slacks are the flow's own at SS.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Stage
     - Run 28 setup (ps)
     - Run 28 TNS (ps)
     - Pull setup (ps)
     - Pull TNS (ps)
     - Run 28 hold SS / FF (ps)
     - Pull hold SS / FF (ps)
   * - placement
     - -77.7
     - -98,533.5
     - -77.7
     - -93,273.6
     - +3.8
     - +3.8
   * - tree, end
     - -4.3
     - -53.3
     - +8.9
     - 0
     - -14.2 / -19.3
     - -17.0 / -21.9
   * - global route, end
     - -18.8
     - -155.9
     - -16.5
     - -695.3
     - +26.1 / +6.0
     - +28.7 / +6.1

At placement the lookup ID's paths to the line directory's state registers went from -62.6 to -37.5 ps (270 to 89
failing endpoints), and those to the miss table's entries left the list of failing groups. The tree stage ended with
setup met, and its useful skew needed only four of the gate's clones. At the end of global routing no clock gate enable
is among the 20 worst endpoints. The worst are now 20 state registers of the line directory fed from
``u_line_dir.front_stamp_q[6]``, at -10.3 to -16.5 ps. That flop lies at (76.1, 112.6) and its path runs to the state
registers at x = 21 um, y = 45 um. The balancing pass of the tree gave its clock a padding buffer (``clkpad_92``), so it
launches at 361.0 ps, late in the tree. In run 28 the same group read -5.3 ps, so the result of global routing still
moves with changes elsewhere. SLVT ended at 10.0%, and hold repair added 1,252 buffers at the tree and 109 at global
route, against 2,209 and 4 in run 28.

The pull removed the cause of the paths that it was written for, and the remaining gap at global route was a launch
register clocked late by the balancing pass. This layout was not routed. Run 28's grade, built without the pull, then
met setup at sign-off with +10.3 ps at SS once routed, its extracted wires reading 28.6 ps better than global routing.
The pull was therefore taken out of the flow again, so that the grade's settings stay those that sign-off judged.
