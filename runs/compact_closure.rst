===============================
Compact derivative, closure
===============================

After the trial placement (Compact derivative, trial placement) the rest of
the flow ran on the same floorplan, with the release's clock tree, routing,
ECO, fill and Vt recovery stages and settings, on 8 threads. The layout
closed on its first route. Figures of the sign-off runs are on sign-off's
own extraction; those of the flow stages on the router's.

Scan enable fan-out
===================

The first clock tree stage failed the floorplan check: one net of the scan
enable tree drove 65 pins, over the 64 that the check allows::

   FAIL scan_en has no buffer tree: a net of it drives 65 pins

Setup repair after the tree had removed a buffer of the tree and hung its
29 loads on the net that drove it, which then drove 65 pins. The flow now splits such a net
after design and setup repair (``split_scan_enable`` in
``flow/backend.tcl``): the east-most leaves over the limit move to a new
buffer at their centre. In the derivative it moved 2 loads::

   scan enable: 65 loads on net375, 2 moved to a new buffer

The release's and the speed grade's clock tree stages were run again with
the changed script and gave byte-equal databases, and both grades'
saturation-status ECOs, whose stage digests include the script, gave the
same DEFs as before.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS (ps)
     - Cells
     - Utilization
   * - Placement
     - +54.9
     - -8.3 (before the tree)
     - 47,783
     - 71.7%
   * - Clock tree
     - +15.4
     - +5.1
     - 49,771
     - 72.6%
   * - Global route, repaired
     - +20.0
     - +10.1
     - 49,868
     - 72.7%
   * - Final (router's extraction)
     - +28.6
     - +22.2 at SS, +5.1 at FF
     - 49,876
     - 72.7%

The route stage's global route left one gcell edge one track over its
adjusted capacity, in the middle column beside E5 (x 55.3 um, y 86.6 um), and
the detailed route ended with 0 violations. Hold repair added 1,305 delay
cells, 735 of them on memory inputs and 268 on scan joints.

Sign-off
========

``signoff run signoff/rdr_compact.toml`` on the closed layout (first run
failed only on the missing record row; the run with ``--record`` gave
SIGNOFF PASS, 28 passed) and ``make GRADE=compact vt-signoff`` on the
Vt-recovered layout (30 passed; record failed because the row did not exist
yet when the run started, and rebuilt had failed in the run before on the
uncommitted views). The release run gives the verdicts of both at the
release bars (release record, Release 1.4).

.. list-table::
   :header-rows: 1

   * - Figure
     - Closed
     - Vt-recovered
   * - Setup slack, func, SS / TT / FF
     - +36.2 / +213.8 / +256.9 ps
     - +37.4 / +213.8 / +256.9 ps
   * - Hold slack, func, SS / TT / FF
     - +19.4 / +12.0 / +5.2 ps
     - +19.4 / +12.0 / +5.2 ps
   * - Setup slack, shift, SS
     - +7,509.5 ps
     - +7,509.5 ps
   * - Port registers against the mean, ``clk``, SS
     - 9.9 ps (limit 44.45 ps, 5% of the period)
     - 9.9 ps
   * - Mean clock arrival, ``clk``, SS / FF
     - 243.9 / 146.0 ps
     - 243.9 / 146.0 ps
   * - Static IR drop, VSS / VDD
     - 1.075% / 0.925%
     - 1.071% / 0.924%
   * - Power on the workload, TT
     - 66.71 mW
     - 66.60 mW
   * - Leakage, TT
     - 1.366 mW
     - 1.352 mW
   * - Die, utilization (sign-off)
     - 21,686 um2, 72.7%
     - 21,686 um2, 72.7%
   * - Throughput
     - 17,690 cycles
     - 17,690 cycles

The IR drop is 1.07%, not the 1.5% that the plan scaled from the cell
region. The worst points are clock buffers near the east edge of the echo
field, as in the release (1.011%), and the grid is the release's, so the
denser cells raised the drop by only 6%.

Vt recovery
===========

.. list-table::
   :header-rows: 1

   * - Census
     - Cells
     - LVT
     - RVT
     - SLVT
   * - Closed
     - 49,876
     - 17,707
     - 27,921 (56.0%)
     - 4,248 (8.5%)
   * - Vt-recovered
     - 49,876
     - 13,813
     - 33,030 (66.2%)
     - 3,033 (6.1%)

5,109 cells were swapped, 572 of them port cells. No slack fell at any
corner in either mode, and setup at SS rose by 1.2 ps.

Key paths
=========

``make GRADE=compact key-paths`` on the closed layout, against the release
(router's extraction):

.. list-table::
   :header-rows: 1

   * - Path
     - Release
     - Compact
   * - Echo read, memory to ``u_core.echo_data``, setup SS
     - +365.1 ps
     - +286.9 ps
   * - Sample broadcast, ``u_core.echo_data`` to the lanes, setup SS
     - +422.4 ps
     - +371.9 ps
   * - Residual read, setup SS
     - +583.4 ps
     - +582.0 ps
   * - ``fh_in_`` to the pass-through, hold FF
     - +7.4 ps
     - +5.1 ps
   * - Memory inputs, hold FF
     - +10.5 ps
     - +15.4 ps

The sample broadcast lost 50 ps to the longer reach from the echo field to
the zoom band and keeps 372 ps. The block's worst setup paths stay in the
lanes and CLEAN (``u_core.u_zoom`` +28.6 ps, ``u_core.u_clean`` +41.1 ps at
SS on the router's extraction).

Clock tree
==========

The root buffer ``clkbuf_0_clk`` sits at the ``clk`` pin (59.8, 2.2 um).
Its one load, the trunk buffer ``clkbuf_leaf_0_clk``, stands at (62.0,
76.1 um), in the residual pair's channel line and inside the zoom band, and
branches from there to six buffers in the echo field and the zoom band.

Timing models
=============

``make GRADE=compact read-views`` and ``read-views-closed`` held both
layouts' models to flat timing without the common-path credit (run record
Timing models, section Reference without the credit). Every check but the
fronthaul inputs' lies within -0.2 to +0.6 ps; those miss the 1 ps bound on
the optimistic side:

.. list-table::
   :header-rows: 1

   * - Layout
     - Check
     - Model (ps)
     - Flat, router / sign-off (ps)
     - Model less flat (ps)
   * - Vt-recovered
     - ``fh_in`` hold, SS
     - +22.5
     - +22.6 / +20.5
     - +2.0
   * - Vt-recovered
     - ``fh_in`` hold, FF
     - +6.2
     - +6.6 / +4.8
     - +1.4
   * - Closed
     - ``fh_in`` setup, SS
     - +154.7
     - +152.5 (lesser)
     - +2.2
   * - Closed
     - ``fh_in`` hold, FF
     - +6.2
     - +4.8 (lesser)
     - +1.4

The writer's unadjusted model fails on all 40 checks and the model with the
credit folded in on 22, as the self-tests require.

The worst hold path at SS on sign-off's extraction starts at
``fh_in_data[166]``, whose net runs 38 um from the pin to its first buffer
(``rebuffer4508``, left there by placement's setup repair) before the
pass-through register. Term by term against the model's path, +1.77 ps of
the +1.99 ps lie in the delay of the input port itself (14.81 ps flat,
driving the routed net, against 16.58 ps in the parent, driving the model's
lumped pin capacitance, with a slew of 34.4 ps against 36.9 ps) and +0.22 ps
in the reference terms. In the released ECO layout the worst ``fh_in``
ports have short port nets, and the same check reads +0.2 ps. The derivative
has 74 ports whose first or last buffer lies over 20 um from the pin, the
released ECO layout 70.

One fix was tried: with a setting ``PORT_BUFFER_REACH`` of 10 um, the clock
tree stage counted a port's buffer farther than that from its pin as none
and put a port buffer at the pin. The stage then started setup repair at
-26.7 ps and failed its supply check on one cell cut off
from ``VDD``::

   [ERROR PSM-0069] Check connectivity failed on VDD.

The change was reverted and the layout rebuilt to the signed-off DEF (same
digest). The miss stays listed (``compact-read-views`` in the pending
list), with the models handed off as they are.

Checked and not checked
=======================

- Own checks on the closed layout (``make GRADE=compact own-checks``): Vt
  census, floorplan check (starting 69.8%, routed 72.0%, 0 faults),
  four-state and scan shift simulations with their self-tests, pin order
  against the released LEF with its self-test: passed. The four-state and
  scan shift simulations of the Vt-recovered netlist (``make GRADE=compact
  vt-sims``): passed.
- The release-bar verdicts are from the release run (release record,
  Release 1.4).
- DRC is sampled by the sign-off command (47 of 234 windows), with no
  antenna rules and no LVS deck, as for the release.
