===========
Run records
===========

Each run that decided something has a record of its own beside this table.
Timing is at the slow corner (SS, 0.63 V, 100 C) in func mode, with ideal
clocks, 5% derates and 25 ps of setup uncertainty, on placement parasitics.
Overflow is that of a global route of the placed design. Runs past the clock
tree are timed with the built tree, and routed runs by sign-off on its own
extraction, with hold at FF. Their overflow counts gcell edges over the
router's adjusted capacity, and DRC the router's violations.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Die (um2)
     - Cell area (um2)
   * - `Side columns <floorplan_columns.rst>`_
     - floorplan arithmetic (failed)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 6,229 (synthesis)
   * - `North band 12% <north_band.rst>`_
     - placement
     - +28.8
     - 0
     - -6.4
     - 10
     - n/a
     - 27,075
     - 6,656
   * - `North band 5% <north_band.rst>`_, LANES = 2
     - placement
     - +25.2
     - 0
     - -6.5
     - 6
     - n/a
     - 27,075
     - 6,630
   * - `Setup margin <setup_margin.rst>`_, LANES = 2
     - placement
     - +52.8
     - 0
     - -6.5
     - 9
     - n/a
     - 27,075
     - 6,685
   * - `LANES = 3 <lanes.rst>`_
     - placement
     - +27.0
     - 0
     - +2.6
     - 8
     - n/a
     - 28,367
     - 7,424
   * - `LANES = 4 <lanes.rst>`_
     - placement
     - +25.1
     - 0
     - -6.0
     - 19
     - n/a
     - 29,994
     - 8,144
   * - `Default, LANES = 4 <default_lanes4.rst>`_
     - placement
     - +54.7
     - 0
     - -5.9
     - 22
     - n/a
     - 29,994
     - 8,167
   * - `Early sign-off <early_signoff.rst>`_
     - placement, constraints judged
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 27,075
     - 6,630
   * - `Memory clock <memory_clock.rst>`_, LANES = 2
     - clock tree
     - +15.5
     - 0
     - +5.6
     - n/a
     - n/a
     - 26,527
     - 6,865
   * - `Clock trunk to the centre <clock_trunk.rst>`_ (failed)
     - clock tree
     - -21.2
     - -21.2
     - +5.0
     - n/a
     - n/a
     - 29,994
     - 8,777
   * - `Routed layout <route_signoff.rst>`_
     - routed, filled, GDS and views
     - +19.9
     - 0
     - +3.1
     - 27
     - 0
     - 29,994
     - 8,467
   * - `Lane count at the routed layout <lanes_routed.rst>`_, LANES = 3
     - routed, filled (flow's timing)
     - +34.2
     - 0
     - +6.3
     - n/a
     - 0
     - 28,367
     - n/a
   * - `First whole sign-off <signoff_whole.rst>`_, LANES = 4 (failed)
     - whole sign-off
     - +19.9
     - 0
     - +3.1
     - 27
     - 231 (deck)
     - 29,994
     - 8,468
   * - `Second whole sign-off <signoff_whole.rst>`_, LANES = 3, M6 and M7 straps
     - whole sign-off, SIGNOFF PASS
     - +20.9
     - 0
     - +4.8
     - 12
     - 0
     - 28,367
     - 7,648
   * - `Vt recovery ECO <vt_recovery.rst>`_
     - routed, ECO, SIGNOFF PASS
     - +21.5
     - 0
     - +4.8
     - n/a
     - 0
     - 28,367
     - 7,648
   * - `Scan order by clock leaf <scan_order.rst>`_, release bars
     - whole sign-off, SIGNOFF PASS
     - +18.7
     - 0
     - +5.8
     - 12
     - 0
     - 28,367
     - 7,584
   * - `Vt recovery ECO <vt_recovery.rst>`_, both modes timed, release bars
     - routed, ECO, SIGNOFF PASS
     - +19.0
     - 0
     - +5.8
     - n/a
     - 0
     - 28,367
     - 7,584
   * - `Release runs <release.rst>`_, release 1.0, clean clones of f64cc35 and 7dd1234, both configurations
     - whole sign-off at the release bars, SIGNOFF PASS twice
     - +18.7, +19.0
     - 0
     - +5.8
     - 12
     - 0
     - 28,367
     - 7,584
   * - `Release runs <release.rst>`_, release 1.2, clean clone of 5cdf208, 1.125 GHz configurations
     - whole sign-off at the release bars, SIGNOFF PASS, read-back within the bound
     - +18.7, +19.0
     - 0
     - +5.8
     - 12
     - 0
     - 28,367
     - 7,584
   * - `Release runs <release.rst>`_, release 1.2, clean clone of 5cdf208, speed grade configurations
     - whole sign-off at the release bars, SIGNOFF PASS, read-back within the bound
     - +18.6, +18.6
     - 0
     - +3.9
     - n/a
     - 0
     - 28,367
     - 7,701
   * - `Release runs <release.rst>`_, release 1.1, clean clone of 7220dfa, both configurations
     - whole sign-off at the release bars, SIGNOFF PASS, read-back within the bound
     - +18.7, +19.0
     - 0
     - +5.8
     - 12
     - 0
     - 28,367
     - 7,584
   * - `Timing models <timing_models.rst>`_, views of the released layout
     - views and read-back, models within the bound
     - +19.0
     - 0
     - +5.8
     - n/a
     - 0
     - 28,367
     - 7,584
   * - `Speed grade <speed_grade.rst>`_, trial placement of the released RTL at 0.800 ns
     - placement
     - +52.1
     - 0
     - -2.2
     - 0
     - n/a
     - 28,367
     - 7,511
   * - `Speed grade <speed_grade.rst>`_, first layout
     - sign-off's timing groups, failed (reset ports without buffers)
     - +18.1
     - 0
     - +3.7
     - n/a
     - 0
     - 28,367
     - n/a
   * - `Speed grade <speed_grade.rst>`_, second layout
     - whole sign-off, failed (no record row); Vt ECO SIGNOFF PASS; read-back failed (1.1 and 1.2 ps over)
     - +21.4
     - 0
     - +4.0
     - n/a
     - 0
     - 28,367
     - 7,716
   * - `Speed grade <speed_grade.rst>`_, third layout (clock roots and port buffers at their pins)
     - closed layout: whole sign-off failed on a stale GDS, then DRC and LVS passed on the GDS merged again; Vt ECO SIGNOFF PASS; read-back within the bound
     - +18.6
     - 0
     - +3.9
     - n/a
     - 0
     - 28,367
     - 7,701
   * - `Saturation-status ECO <sat_eco.rst>`_, netlist step on the plain synthesis
     - netlist update only (failed: 9,983 cells went, the chains' hold buffers among them)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 28,367
     - n/a
   * - `Saturation-status ECO <sat_eco.rst>`_, first layouts at 1.125 GHz
     - scratch route with 4 shorts, then clean; extraction stopped on 4 open nets; then setup -41.5 ps (router)
     - -41.5 (router)
     - n/a
     - +6.4 (router)
     - n/a
     - 4, then 0
     - 28,367
     - n/a
   * - `Saturation-status ECO <sat_eco.rst>`_, 1.125 GHz, first sign-off
     - whole sign-off failed on frozen (sinks not excepted), rebuilt (LEF pin order) and record (excepted endpoints)
     - +17.8
     - 0
     - +6.1
     - n/a
     - 0
     - 28,367
     - 7,594
   * - `Saturation-status ECO <sat_eco.rst>`_, 1.25 GHz, first sign-off
     - whole sign-off failed on record (no row); hold +2.4 ps on a new scan joint
     - +18.0
     - 0
     - +2.4
     - n/a
     - 0
     - 28,367
     - 7,712
   * - `Saturation-status ECO <sat_eco.rst>`_, both grades with delay cells on the scan joints
     - SIGNOFF PASS (rdr-sat, rdr_1250-sat), recorded; ``sat-check`` passed; read-back within the bound at 1.125 GHz, 3 of 40 checks 25.1 to 25.6 ps under it at 1.25 GHz
     - +17.8 / +18.0
     - 0
     - +5.9 / +3.8
     - n/a
     - 0
     - 28,367
     - 7,595 / 7,712
   * - `Saturation-status ECO <sat_eco.rst>`_, credit study (both grades)
     - models timed against flat timing with and without the outputs' common-path credit: -0.3 to +0.6 ps without it; the credit folded in passes the bound but reads up to 25.7 ps over flat timing without it, so not adopted
     - +17.8 / +18.0
     - 0
     - +5.9 / +3.8
     - n/a
     - 0
     - 28,367
     - 7,595 / 7,712
   * - `Compact derivative, trial placement <compact_trial.rst>`_
     - global route after placement, 270 x 81 outline at 69.8%: 3 gcells one track over, no gcell over 100% in the map; flow continued
     - +53.6
     - 0
     - -8.3
     - 3
     - n/a
     - 21,686
     - 7,455
   * - `Compact derivative, closure <compact_closure.rst>`_, first layout
     - closed layout SIGNOFF PASS (recorded); Vt-recovered layout 30 passed, record and rebuilt failed on the row and views not yet committed; read-back ``fh_in`` up to 2.2 ps over the bound
     - +36.2 / +37.4
     - 0
     - +5.2
     - 1
     - 0
     - 21,686
     - 7,672
   * - `Compact derivative, closure <compact_closure.rst>`_, attempt 1: second port buffers at the pins (reverted)
     - clock tree stage failed its supply check, setup repair ended at -4.2 ps; reverted, layout rebuilt to the signed-off DEF
     - -4.2 (clock tree)
     - n/a
     - n/a
     - n/a
     - n/a
     - 21,686
     - n/a
   * - `Compact derivative, closure <compact_closure.rst>`_, attempt 2: port buffers moved to the pins (released)
     - SIGNOFF PASS closed (29 passed) and Vt-recovered (31 passed); read-back within -0.2 to +0.6 ps on both
     - +26.5 / +28.1
     - 0
     - +8.0
     - 4
     - 0
     - 21,686
     - 7,657
   * - `Tape-out spin <spin.rst>`_, placement and global route of the three lines
     - placement; judged before the clock tree
     - +56.3, +53.5, +53.5
     - 0
     - +2.0, -6.4, -7.4 (before the tree)
     - 2, 1, 10
     - n/a
     - 28,367; 28,367; 21,686
     - 7,547; 7,674; 7,588
   * - `Tape-out spin <spin.rst>`_, first sign-off runs
     - electrical failed on the reset ports' buffers (speed grade, derivative); the ECO layout missed hold by 4.4 ps; one run killed for memory
     - n/a
     - n/a
     - -4.4 (ECO layout)
     - n/a
     - 0
     - n/a
     - n/a
   * - `Tape-out spin <spin.rst>`_, record runs of the released layouts
     - slack, power, placement, routing and size passed on all five; rows renewed
     - +21.6, +21.4, +22.8, +22.8, +25.0
     - 0
     - +3.0, +4.9, +3.8, +3.1, +5.9
     - n/a
     - 0
     - 28,367; 21,686
     - 7,774 to 7,927
   * - `Vt recovery <vt_recovery.rst>`_, fourth layout, floors on both extractions, timing checks of the 1.125 GHz and 1.25 GHz Vt-recovered layouts
     - sign-off's timing checks passed on both; census check at zero tolerance passed against the closed layouts
     - +22.3, +22.8
     - 0
     - +5.0, +3.8
     - n/a
     - 0
     - 28,367
     - n/a
   * - `Release runs <release.rst>`_, release 1.5.1, clean clone of 228b54b, all eight configurations
     - SIGNOFF PASS on all eight, make release exit 0, 5,582 s
     - +21.6 to +25.3
     - 0
     - +3.0 to +7.4
     - n/a
     - 0
     - 28,367; 21,686
     - 7,774 to 7,927
   * - `Stop on saturation, endpoint timing <stop_timing.rst>`_, the changed endpoints on the three released layouts, both extractions
     - static timing of the starts; rule M1 taken for all three lines
     - +160.9 (least changed endpoint)
     - 0
     - +27.2 (least changed endpoint)
     - n/a
     - n/a
     - 28,367; 21,686
     - n/a
   * - `Metal-only ECO <stop_eco.rst>`_, development copies of release 1.5's layouts
     - frozen, equiv, slack, routing and the ECO goals passed on all three; 13, 16 and 16 spares, 36, 40 and 43 nets
     - +21.4, +22.8, +25.3
     - 0
     - +5.1, +3.5, +7.4
     - n/a
     - 0
     - 28,367; 21,686
     - n/a
   * - `Metal-only ECO <stop_eco.rst>`_, release 1.5.1 layouts, whole sign-off with ``--record``
     - SIGNOFF PASS on all three (30 passed); metal and via layers only changed
     - +22.3, +22.8, +25.3
     - 0
     - +5.1, +3.5, +7.4
     - n/a
     - 0
     - 28,367; 21,686
     - 7,785; 7,927; 7,806
   * - `Release runs <release.rst>`_, release 1.6, clean clone of b8e35ee, all eleven configurations
     - SIGNOFF PASS on all eleven, make release exit 0, 6,881 s
     - +21.6 to +25.3
     - 0
     - +3.0 to +7.4
     - n/a
     - 0
     - 28,367; 21,686
     - 7,774 to 7,927
   * - `Low-power spin <lp_spin.rst>`_, trial with the memory gates alone
     - scan trace stopped at a CKINV link, then routed; sign-off power and IR ERROR on the workload run's name, 25 passed
     - +23.1 (router)
     - 0
     - +6.6 (router)
     - 0
     - 0
     - 28,367
     - 7,773
   * - `Low-power spin <lp_spin.rst>`_, released spin with the unit gates, whole sign-off with ``--record``
     - first Vt recovery lost 0.002 ps at TT; second SIGNOFF PASS on both (28 and 30 passed), 35.50 mW
     - +26.4
     - 0
     - +2.5
     - 2
     - 0
     - 28,367
     - 7,766
   * - `Release runs <release.rst>`_, release 1.7, clean clone of 03455bf, all thirteen configurations
     - SIGNOFF PASS on all thirteen, read-backs within bound; make release exit 2 in its last step (power by unit), 7,740 s
     - +21.6 to +26.4
     - 0
     - +2.5 to +7.4
     - n/a
     - 0
     - 28,367; 21,686
     - 7,766 to 7,927
   * - `Release runs <release.rst>`_, release 1.7, clean clone of 6af7987, beside make ci (failed)
     - speed grade's closed sign-off FAIL: routing check's OpenROAD killed out of memory; run stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `Release runs <release.rst>`_, release 1.7, clean clone of 6af7987, alone (failed)
     - 1.125 GHz closed sign-off FAIL: routing check's OpenROAD killed out of memory; run stopped; release now three streams at 5 jobs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `Zoom phase reference <phase_reference.rst>`_, development build of the mended sources, all four lines
     - every chain routed and its ECOs made; the speed grade's stop ECO stopped once on the equivalence script (fixed)
     - +12.2 to +30.9 (router)
     - 0
     - +5.1 to +6.2 (router)
     - 0
     - 0
     - 28,367; 21,686
     - 7,775 to 7,915
   * - `Release runs <release.rst>`_, release 1.8, clean clone of 9e129e0, all thirteen configurations
     - record check FAIL in ten (excepted endpoints moved by four), compact read-backs FAIL at one output; exit 2, 9,725 s
     - +20.2 to +38.7
     - 0
     - +1.7 to +5.4
     - n/a
     - 0
     - 28,367; 21,686
     - 7,775 to 7,915
   * - `Release runs <release.rst>`_, release 1.8, clean clone of 733ce14, all thirteen configurations
     - SIGNOFF PASS on all thirteen; compact read-backs FAIL at one output, the rest within bound; exit 2, 9,394 s
     - +20.2 to +38.7
     - 0
     - +1.7 to +5.4
     - n/a
     - 0
     - 28,367; 21,686
     - 7,775 to 7,915

   * - `Pass-through registers at the edges <passthru_placement.rst>`_, development build of 65bcd3a's sources, all four lines
     - every chain routed and its ECOs made; the 1.125 GHz Vt recovery and the speed grade's saturation ECO route stopped once each (fixed); compact read-backs -0.6 to +0.7 ps with the slew term
     - +10.2 to +44.5 (router)
     - 0
     - +5.2 to +7.5 (router)
     - 0
     - 0
     - 28,367; 21,686
     - 7,747 to 7,966
   * - `Release runs <release.rst>`_, release 1.9, clean clone of e6126c3
     - 1.125 GHz and 1.25 GHz closed SIGNOFF PASS; compact closed SIGNOFF FAIL in the rtl check alone (partial-product registers without partners); stopped after 1 h 12 min
     - +16.9 to +51.8
     - 0
     - +3.9 to +5.8
     - n/a
     - 0
     - 28,367; 21,686
     - 7,828 to 7,966
   * - `Release runs <release.rst>`_, release 1.9, clean clone of d050b7b, all thirteen configurations
     - SIGNOFF PASS on all thirteen; every read-back within the bound (-0.6 to +0.7 ps); exit 0, 11,025 s
     - +14.7 to +51.8
     - 0
     - +3.9 to +6.2
     - n/a
     - 0
     - 28,367; 21,686
     - 7,747 to 7,976

The pictures are drawn by ``make picture`` from the placed DEF.
``place_lanes3.png`` is the latest placement, with the default
``LANES`` = 3, and ``route_lanes3.png`` the same design routed, drawn at
half the resolution from the final DEF. ``route_release.png`` is the
released, Vt-recovered layout with its wires, drawn by ``make vt-picture``,
which also draws ``layout_release.png`` for the README by
``scripts/layout_picture.py``: the die and core outlines, the memories, the
logic cells by Vt flavour, the M8 and M9 straps and the signal pins by
edge, without signal wires. ``place_lanes4.png`` is the last
with four lanes, ``place_lanes2.png`` the last with two, and
``place_lanes2_north12.png`` the one before the north band was cut.

Stage run times
===============

Each stage runs on 8 threads pinned to 8 cores. The times were taken with
``LANES`` = 2 from a clean build folder, as CI does. With four lanes,
synthesis took 5.8 s, the floorplan 1.4 s, placement 13.3 s, the
congestion estimate 1.8 s and the equivalence check 15.8 s.

.. list-table::
   :header-rows: 1

   * - Make target
     - Wall time
     - Peak memory
   * - ``synth``
     - 6.9 s
     - 0.5 GB
   * - ``floorplan`` (arithmetic, grid, pins, scan swap)
     - 1.1 s
     - 0.3 GB
   * - ``place`` (two global placements, stitching, repair)
     - 12.7 s
     - 0.7 GB
   * - ``congestion``
     - 1.2 s
     - 0.5 GB
   * - ``check-flow``
     - 1.5 s
     - 0.3 GB
   * - ``check-floorplan`` (with its self-test)
     - 11 s
     - 0.4 GB
   * - ``equiv``
     - 11.7 s
     - 1.3 GB
   * - ``early``
     - 81.8 s
     - 0.8 GB
   * - ``ci`` in all
     - 2 min 7 s
     -

A run of ``make ci`` on a fresh clone with four lanes took 2 min 45 s: 6.1 s
of synthesis, 1.2 s of floorplan, 13.1 s of placement, 19.7 s of
equivalence and 105 s of early sign-off, which then failed as its record
describes.
