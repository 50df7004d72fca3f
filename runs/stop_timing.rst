=====================================
Stop on saturation: endpoint timing
=====================================

Release 1.6 adds ``CTRL.SAT_STOP`` and ``STATUS.SAT`` to the register block
by a metal-only ECO on spare cells. Before the change was drawn, every
endpoint that it reaches was timed at SS in func mode on the released
layouts, by the router's extraction (``final.spef``) and by sign-off's
(``views/rcx.spef``, made by ``flow/rcx.tcl``). The figures below are from
development copies of the release 1.5 layouts in ``build/stop_eco_dev``
(the saturation-status ECO layouts of both grades and the derivative's
Vt-recovered layout). ``make stop-timing`` repeats them on any line's
start.

The endpoints
=============

``flow/stop_timing.tcl`` times these endpoints:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Why
   * - ``u_regs.hold`` D
     - HOLD's next value takes the stop term
   * - ``u_cfg_port.read_hold[1]`` D
     - captures ``acc_rdata[1]``, which takes SAT_STOP for ``F_CTRL``
   * - ``u_cfg_port.read_hold[9]`` D
     - captures ``acc_rdata[9]``, which takes the OR of SAT for
       ``F_STATUS``
   * - D of the three spare flip-flops nearest the centroid of the register
       block
     - one of them becomes SAT_STOP and takes the write select's path

A spare flip-flop's D is tied low and has no path. For the run, each of the
three takes the net of HOLD's D in the timing session alone, after the
other endpoints have been timed, so that its figure is the write select's
path as HOLD sees it, with the spare's own clock arrival and setup time.
That net's wires are then estimated from placement.

The sources of the write select are the registers ``field``, ``op_write``
and ``op_wdata[1]``, those of the perform decode (``busy``, ``decoded``,
``held``, ``quiet``, ``status[0]``, the port's ``cross_ack`` and request
synchronizer) and the reset synchronizer, whose output gates every
register of the block.

Results
=======

Worst setup slack at SS in ps, router's extraction / sign-off's. The last
column is the worst over the write select's sources. ``op_wdata[1]``
reaches no endpoint yet; its flip-flop's output arrives by 376.8 ps at the
latest, against a required time of 976 ps or more at every endpoint.

.. list-table::
   :header-rows: 1

   * - Line
     - Endpoint
     - Worst slack
     - From ``field``
     - From the perform decode
     - From the reset
   * - ``rdr``
     - HOLD
     - 277.1 / 285.7
     - 479.4 / 483.8
     - 324.3 / 330.4
     - 277.1 / 285.7
   * -
     - ``read_hold[1]``
     - 238.8 / 249.5
     - 238.8 / 249.5
     - no path
     - no path
   * -
     - ``read_hold[9]``
     - 283.8 / 281.3
     - 283.8 / 281.3
     - no path
     - no path
   * -
     - ``spare_x5y2_ff0`` (14.1 um), ``x5y1`` (14.7 um), ``x6y2`` (29.0 um)
     - 257.3 / 265.2 or more
     - 445.1 / 449.4 or more
     - 304.5 / 309.9 or more
     - 257.3 / 265.2 or more
   * - ``rdr_1250``
     - HOLD
     - 229.7 / 237.6
     - 469.8 / 473.0
     - 306.9 / 312.5
     - 229.7 / 237.6
   * -
     - ``read_hold[1]``
     - 173.3 / 185.6
     - 173.3 / 185.6
     - no path
     - no path
   * -
     - ``read_hold[9]``
     - 160.9 / 167.7
     - 160.9 / 167.7
     - no path
     - no path
   * -
     - ``spare_x5y2_ff0`` (15.0 um), ``x5y3`` (22.6 um), ``x5y1`` (26.1 um)
     - 214.0 / 221.6 or more
     - 434.7 / 437.8 or more
     - 291.2 / 296.5 or more
     - 214.0 / 221.6 or more
   * - ``rdr_compact``
     - HOLD
     - 358.2 / 360.7
     - 469.5 / 472.9
     - 358.2 / 360.7
     - 379.1 / 384.3
   * -
     - ``read_hold[1]``
     - 167.9 / 176.7
     - 167.9 / 176.7
     - no path
     - no path
   * -
     - ``read_hold[9]``
     - 245.2 / 256.0
     - 245.2 / 256.0
     - no path
     - no path
   * -
     - ``spare_x3y1_ff0`` (14.3 um), ``x3y2`` (19.2 um), ``x4y1`` (20.0 um)
     - 340.8 / 345.4 or more
     - 437.6 / 442.1 or more
     - 340.8 / 345.4 or more
     - 362.6 / 368.9 or more

The worst slack from ``op_write`` is 353.0 ps (the speed grade, into a
spare flip-flop). The worst path into HOLD's D is the reset's in both grades: the reset
synchronizer's output runs through three buffers to the gate that holds
HOLD's value outside a write, which the write select joins there.

Decision on rule M1
===================

Under rule M1 SAT_STOP's next value sets HOLD, so the write select reaches
HOLD's D through the select of that next value and an OR into HOLD's
present D: two spare gates beyond the path that stands today. The spare
flip-flop's D takes the first of them. A spare gate within 17.28 um of each
end costs about 76 ps at SS (Floorplan, section Spare cells), so the path
into HOLD needs 152 ps and the one into the spare flip-flop 76 ps, with two
gates allowed there too to leave room for a reset term.

Every line carries them on both extractions. The least margin is the speed
grade's, 214.0 ps into a spare flip-flop (62 ps over two gates) and
229.7 ps into HOLD (78 ps over two gates). The read captures take one spare
OR in front of their D, which leaves 85 ps or more of the 160.9 ps at the
speed grade's ``read_hold[9]``, while the new read terms start from
registers with about 600 ps to spare. Rule M1 is therefore taken for all
three lines, and no fallback is needed.

These figures are from release 1.5's layouts. ``make stop-check`` timed
the same endpoints again on the release 1.5.1 layouts, the ECO's starts
(``build/flow*/stop/reports/start_*.txt``), and gave every figure above
unchanged to the 0.1 ps shown, so the decision stands for them.

After the ECO
=============

On the same copies, and on the release 1.5.1 layouts with the same
figures, the routed ECO kept 125.5 ps or more of setup at SS
into HOLD and 200.2 ps or more into SAT_STOP's D, so rule M1 stands. The
read captures lost 95 ps to 129 ps, more than the one gate counted above,
because the new field decode loads the nets of their own worst paths. The
least slack of a changed path is 39.4 ps by the router's extraction
(54.8 ps by sign-off's), at the derivative's capture of bit 1 (ECO run
record, Timing).
