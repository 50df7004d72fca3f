=========================
Repair with setup margin
=========================

With the lanes' partial products and CLEAN's squared magnitude at about
+25 ps before the clock tree, the tree's skew alone could take the slack
below zero. The placement repair had run with pin swaps and rebuilt logic
barred, and it stops once every endpoint meets the clock.

The repair now runs with pin swaps and logic rebuilding allowed and aims
at 30 ps of setup slack, about the skew expected at the flip-flops after
the tree. The outline and the netlist from synthesis are unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Placed WNS / TNS
     - +25.2 / 0 ps
     - +52.8 / 0 ps
   * - WNS after global route
     - +22.7 ps
     - +49.6 ps
   * - Hold WNS (ideal clocks)
     - -6.5 ps
     - -6.5 ps
   * - Cell area
     - 6,630 um2
     - 6,685 um2 (+0.8%)
   * - Placed cells
     - 41,903
     - 41,904
   * - Overflow (M6)
     - 6
     - 9
   * - Wire length (global route)
     - 382,578 um
     - 388,035 um

Slack by unit after the change (ps)::

    u_core.u_clean   5524 endpoints   +52.8
    u_core.u_zoom    4100 endpoints   +53.7
    u_core.u_cfar    1776 endpoints   +58.2
    u_regs            562 endpoints   +74.7
    all others                        over +100

The worst path is now CLEAN's window term times the peak coefficient::

    u_clean.wp[2] -> u_clean.cw_i_part[1][0][20]   780.1 ps   slack +52.8

The placed netlist was proved equal to the RTL again after the change.

A second idea was tried before this one and dropped: synthesis with a late
derate of 1.10 in place of 1.05. It added 0.5% of cell area and moved the
placed WNS by 1 ps (+26.2 ps), because the placement repair, not
synthesis, sets the slack that is left once every path meets the clock.
