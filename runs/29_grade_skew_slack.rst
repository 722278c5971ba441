1.2 GHz grade: useful skew at a wider slack
===========================================

The make flow's grade run of this session (run 28) ended global routing at -18.8 ps (TNS -155.9 ps) with the useful
skew at clock gates in its settings. Its seven worst endpoints are the enables of the ``u_ingress.u_gate_first`` clock
gate's clones, all from ``u_return.lookup_id[8]``, at -11.99 to -18.80 ps:

.. code-block:: text

    Startpoint: u_return.lookup_id[8]$_DFF_P_
    Endpoint: u_ingress.u_gate_first.u_icg_clone3
    ...
       343.85 ^ u_return.lookup_id[8]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      1089.80 v u_ingress.u_gate_first.u_icg_clone3/ENA (ICGx5_ASAP7_75t_SL)
      1116.14 ^ u_ingress.u_gate_first.u_icg_clone3/CLK (ICGx5_ASAP7_75t_SL)
       -35.13 1070.99   library setup time
       -18.80   slack (VIOLATED)

The tree stage had judged these enables on placement parasitics and found them passing, so it delayed only four of
the eight clones. Timed again on the tree stage's database, the clones read +7.9 to +26.5 ps there; at the end of
global routing they read -11.99 to -18.80 ps, 27 to 37 ps worse. On ``clone3`` the data path itself grew by 33 ps
(712.9 to 745.9 ps): the global route stage's slew repair put three more buffers on it, and its wires cross the die
from the north-east to the west edge and back up, about 330 um. The clock arrivals changed by less than 4 ps net.

Trial
-----

The tree stage's threshold for useful skew (``CTS_SKEW_SLACK``) went from 10 to 35 ps, to cover the measured gap, on
the same placed database and with every other setting as run 28. Slacks are the flow's own at SS.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Trial
     - Gates delayed
     - Tree, end (ps)
     - Global route, end (ps)
     - TNS at the end (ps)
     - Hold SS / FF at the end (ps)
   * - run 28, threshold 10 ps
     - 23
     - -4.3
     - -18.8
     - -155.9
     - +26.1 / +6.0
   * - threshold 35 ps
     - 49
     - -4.3
     - -32.7
     - -214.0
     - +28.0 / +7.6

The wider threshold delayed all eight clones, and they still ended global routing at -15.7 to -22.7 ps. The worst path
moved to the read address of the register file ``u_line_buffer.u_data_w0_s0`` from the same register, at -32.7 ps.
Delaying a gate also moves its registers later, and the global route's result moves with small changes upstream, so
clocking the gates later does not reach the cause, which is the path's length. The threshold stays at 10 ps.
