=============================
Default build with four lanes
=============================

``LANES`` is now 4 by default, the value whose placed cell count comes
nearest the planned 51,000. The flow rebuilt every stage from the new RTL
with no change of settings: the outline grew to 141.696 um x 211.68 um at
52.5% starting utilization, and the memory slots, keep-outs and pin plan
moved with it (``place_lanes4.png``).

.. list-table::
   :header-rows: 1

   * - Figure
     - LANES = 2
     - LANES = 4
   * - Cells after synthesis
     - 39,720
     - 49,687
   * - Placed cells
     - 41,904
     - 52,363
   * - Cell area after placement
     - 6,685 um2
     - 8,167 um2
   * - Utilization after placement
     - 54.1%
     - 53.9%
   * - Placed WNS / TNS
     - +52.8 / 0 ps
     - +54.7 / 0 ps
   * - WNS after global route
     - +49.6 ps
     - +49.2 ps
   * - Hold WNS (ideal clocks)
     - -6.5 ps
     - -5.9 ps
   * - Overflow (global route)
     - 9
     - 22 (20 on M6, 2 on M4)
   * - Scan chains 0 to 14 / chain 15
     - 564 to 565 / 82
     - 652 to 653 / 82

Slack by unit (ps, worst / total negative)::

    u_core.u_zoom    6724 endpoints   +54.7 / 0
    u_core.u_cfar    1776 endpoints   +58.2 / 0
    u_core.u_clean   5524 endpoints   +63.6 / 0
    u_intake          754 endpoints  +129.1 / 0
    u_regs            562 endpoints  +149.1 / 0
    u_outq           1172 endpoints  +173.7 / 0
    ports             373 endpoints  +120.7 / 0
    memories and their wrappers       over +290

Worst paths::

    u_zoom lane 0: xq_cs_hi[15] -> im[32]           779.9 ps   slack +54.7
    u_cfar:        ... -> verdict                   777.8 ps   slack +58.2
    u_clean:       wp -> cw_i_part[1][0][19]        766.4 ps   slack +63.6

The lane's final add of its partial products, CFAR's confirm compare and
CLEAN's window-term product each spend 770 to 780 ps of the 864 ps left
after uncertainty. They meet the clock with about 6% to spare, not the 25%
that a later swap to RVT would need. The placed netlist was proved equal to
the RTL, and the floorplan check passed with no fault.
