===============================
Compact derivative, closure
===============================

After the trial placement (Compact derivative, trial placement) the rest of
the flow ran on the same floorplan, with the release's clock tree, routing,
ECO, fill and Vt recovery stages and settings, on 8 threads. The first
layout closed on its first route and signed off, but its timing models read
the fronthaul inputs up to 2.2 ps optimistic. The second layout moves the
port buffers that placement left away from their pins to the pins, and is
the released one. Figures of the sign-off runs are on sign-off's own
extraction, those of the flow stages on the router's.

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

First layout
============

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS (ps)
     - Cells
   * - Placement
     - +54.9
     - -8.3 (before the tree)
     - 47,783
   * - Clock tree
     - +15.4
     - +5.1
     - 49,771
   * - Global route, repaired
     - +20.0
     - +10.1
     - 49,868
   * - Final
     - +28.6
     - +22.2 at SS, +5.1 at FF
     - 49,876

The global route left one gcell edge one track over its adjusted capacity,
and the detailed route ended with 0 violations. Sign-off gave SIGNOFF PASS
on the closed layout (28 passed, run with ``--record``, setup +36.2 ps at
SS, hold +5.2 ps at FF, IR drop 1.075%), and the Vt-recovered layout passed
30 checks, failing only record and rebuilt before the row and the views were
committed.

The read-back (``make GRADE=compact read-views`` and ``read-views-closed``)
held both layouts' models within -0.2 to +0.6 ps of flat timing without the
common-path credit, except the fronthaul inputs:

.. list-table::
   :header-rows: 1

   * - Layout
     - Check
     - Model (ps)
     - Flat, lesser (ps)
     - Model less flat (ps)
   * - Vt-recovered
     - ``fh_in`` hold, SS
     - +22.5
     - +20.5
     - +2.0
   * - Vt-recovered
     - ``fh_in`` hold, FF
     - +6.2
     - +4.8
     - +1.4
   * - Closed
     - ``fh_in`` setup, SS
     - +154.7
     - +152.5
     - +2.2
   * - Closed
     - ``fh_in`` hold, FF
     - +6.2
     - +4.8
     - +1.4

The worst hold path at SS on sign-off's extraction starts at
``fh_in_data[166]``, whose net runs 38 um from the pin to its first buffer
(``rebuffer4508``, left there by placement's setup repair) before the
pass-through register. Term by term against the model's path, +1.77 ps of
the +1.99 ps lie in the delay of the input port itself (14.81 ps flat,
driving the routed net, against 16.58 ps in the parent, driving the model's
lumped pin capacitance) and +0.22 ps in the reference terms. The first
layout had 74 ports whose buffer lies over 20 um from the pin, the released
ECO layout 70, but there the worst port of each group has a short port net.

Fix attempts
============

Attempt 1 gave such a port a second buffer at its pin in the clock tree
stage. The stage's setup repair then took another course and ended at
-4.2 ps, and the supply check failed on one cell cut off from ``VDD``::

   [ERROR PSM-0069] Check connectivity failed on VDD.

It was reverted, and the layout rebuilt to the signed-off DEF (same digest).

Attempt 2 moves the port's own buffer, when placement left it over
``PORT_BUFFER_REACH`` (10 um) from its pin, to the pin, as the clock tree
stage already does for the clock roots, and holds it there
(``flow/cts.tcl``), so that the wire between the pin and the buffer's load
stands behind the buffer, inside the block. The Vt recovery leaves the held
cells alone (``flow/vt_recovery.tcl``); its first run stopped on them::

   [ERROR ODB-0368] Attempt to change master of dont_touch instance load_slew4478

The setting is off in the release and the speed grade, whose clock tree and
Vt stages were run again with the changed scripts and gave byte-equal
results. In the derivative 76 buffers moved, and no port's buffer now lies
over 9.1 um from its pin.

Released layout
===============

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS (ps)
     - Cells
     - Utilization
   * - Clock tree
     - +18.5
     - +5.1
     - 49,863
     - 72.6%
   * - Global route, repaired
     - +11.2
     - +10.0
     - 49,951
     - 72.7%
   * - Final
     - +19.5
     - +19.2 at SS, +7.7 at FF
     - 49,951
     - 72.7%

The route stage's global route left four gcell edges one track over their
adjusted capacity, with free tracks under the full capacity, and the
detailed route ended with 0 violations. Hold repair
added 1,343 delay cells.

Sign-off
--------

``signoff run signoff/rdr_compact.toml`` (SIGNOFF PASS, 29 passed, the
record row of the first layout within its tolerance) and ``make
GRADE=compact vt-signoff`` (SIGNOFF PASS, 31 passed, with rebuilt and
frozen). The release run gives the verdicts at the release bars (release
record, Release 1.4).

.. list-table::
   :header-rows: 1

   * - Figure
     - Closed
     - Vt-recovered
   * - Setup slack, func, SS / TT / FF
     - +26.5 / +187.2 / +243.1 ps
     - +28.1 / +187.3 / +243.1 ps
   * - Hold slack, func, SS / TT / FF
     - +18.2 / +14.9 / +8.0 ps
     - +24.5 / +14.9 / +8.0 ps
   * - Setup slack, shift, SS
     - +7,509.8 ps
     - +7,509.8 ps
   * - Port registers against the mean, ``clk``, SS
     - 12.5 ps (limit 44.45 ps, 5% of the period)
     - 12.5 ps
   * - Mean clock arrival, ``clk``, SS / FF
     - 243.7 / 145.5 ps
     - 243.7 / 145.5 ps
   * - Static IR drop, VSS / VDD
     - 1.059% / 0.941%
     - 1.056% / 0.940%
   * - Power on the workload, TT
     - 66.66 mW
     - 66.59 mW
   * - Leakage, TT
     - 1.348 mW
     - 1.344 mW
   * - Die, utilization (sign-off)
     - 21,686 um2, 72.6%
     - 21,686 um2, 72.6%
   * - Throughput
     - 17,690 cycles
     - 17,690 cycles

The IR drop is 1.06%, not the 1.5% that the plan scaled from the cell
region. The worst points are a clock buffer and a repair buffer near the
east edge of the echo field, as in the release (1.011%), and the grid is the
release's, so the denser cells raised the drop by only 5%.

Vt recovery
-----------

.. list-table::
   :header-rows: 1

   * - Census
     - Cells
     - LVT
     - RVT
     - SLVT
   * - Closed
     - 49,951
     - 19,990
     - 27,553 (55.2%)
     - 2,408 (4.8%)
   * - Vt-recovered
     - 49,951
     - 16,856
     - 30,947 (62.0%)
     - 2,148 (4.3%)

3,394 cells were swapped, 566 of them port cells. No slack fell at any
corner in either mode; setup at SS rose by 1.5 ps and hold at SS by 6.3 ps.

Key paths
---------

``make GRADE=compact key-paths`` on the closed layout, against the release
(router's extraction):

.. list-table::
   :header-rows: 1

   * - Path
     - Release
     - Compact
   * - Echo read, memory to ``u_core.echo_data``, setup SS
     - +365.1 ps
     - +289.8 ps
   * - Sample broadcast, ``u_core.echo_data`` to the lanes, setup SS
     - +422.4 ps
     - +387.1 ps
   * - Residual read, setup SS
     - +583.4 ps
     - +585.2 ps
   * - ``fh_in_`` to the pass-through, hold FF
     - +7.4 ps
     - +11.1 ps
   * - Memory inputs, hold FF
     - +10.5 ps
     - +15.9 ps

The sample broadcast lost 35 ps to the longer reach from the echo field to
the zoom band and keeps 387 ps. The worst setup paths stay in the lanes and
CLEAN.

Clock tree
----------

The root buffer ``clkbuf_0_clk`` sits at the ``clk`` pin, and its one
load, the trunk buffer ``clkbuf_leaf_0_clk``, stands in the residual pair's
channel line inside the zoom band (62.0, 76.1 um), from
where the tree branches into the echo field and the zoom band.

Timing models
-------------

Both layouts' models lie within -0.2 to +0.6 ps of flat timing without the
common-path credit on all 40 checks (``fh_in`` hold at SS +0.6 and +0.5 ps).
The writer's unadjusted model fails on 40 checks and the model with the
credit folded in on 20, as the self-tests require.

Checked and not checked
=======================

- Own checks on the closed layout (``make GRADE=compact own-checks``): Vt
  census, floorplan check (starting 69.8%, routed 71.9%, 0 faults),
  four-state and scan shift simulations with their self-tests, pin order
  against the released LEF with its self-test: passed. The four-state and
  scan shift simulations of the Vt-recovered netlist (``make GRADE=compact
  vt-sims``): passed.
- The record row in ``runs/signoff.csv`` is the first layout's; the second
  layout's figures lie within its tolerance, so it was not recorded again.
- The read-back used sign-off's extraction and mean arrivals of the runs
  above. The release-bar verdicts are from the release run.
- DRC is sampled by the sign-off command (47 of 234 windows), with no
  antenna rules and no LVS deck, as for the release.
