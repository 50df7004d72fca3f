==================
North band height
==================

The first placement of the complete RTL gave the intake a north band of 12%
of the core height (23.8 um). The picture shows that band almost empty
(``place_lanes2_north12.png``): the intake has 754 endpoints and the placer
pulled them towards the echo banks they write. Meanwhile the zoom band,
29.3 um tall, held the densest logic, and the lanes and CLEAN spread around
R0 and R1.

The band was cut to 5% (10.8 um), which raised the echo field by 13 um and
gave that height to the zoom band. Outline, utilization and memory pairs
stayed as they were.

.. list-table::
   :header-rows: 1

   * - Figure
     - North 12%
     - North 5%
   * - Zoom band height
     - 29.28 um
     - 42.24 um
   * - Placed WNS / TNS
     - +28.8 / 0 ps
     - +25.2 / 0 ps
   * - WNS after global route
     - +21.2 ps
     - +22.7 ps
   * - Wire length (global route)
     - 402,549 um
     - 382,578 um
   * - Overflow (all on M6)
     - 10
     - 6
   * - Tightest global-route tile
     - 93%
     - 92%

The placed slack moved by 3.6 ps, which is within the noise of a placement
draw; the wire length fell by 5% and the overflow with it, so the smaller
band was kept.

Worst paths at placement (LANES = 2)::

    u_zoom lane 1: u_twiddle.sn[8] -> xi_sn_hi[22]   809.6 ps   slack +25.2
    u_clean:       zn_i[0] -> ii_hi[16]              808.3 ps   slack +26.3
    u_zoom lane 1: u_twiddle.cs[2] -> xq_cs_lo[23]   806.7 ps   slack +27.7

Slack by unit (ps, worst / total negative)::

    u_core.u_zoom    4100 endpoints   +28.5 / 0
    u_core.u_clean   5524 endpoints   +25.5 / 0
    u_core.u_cfar    1776 endpoints   +31.5 / 0
    u_outq, u_regs, u_intake, u_passthru, memories: over +100

The lane's partial products and CLEAN's squared magnitude each spend about
780 ps of logic in one stage, with 3% of the period to spare before the
clock tree. None of the three has the 25% of slack that a later swap to
RVT would need.
