================
Vt recovery ECO
================

The Vt recovery ECO starts from the routed, signed-off layout
(``build/flow/final.odb`` with its extracted SPEF) and swaps LVT and SLVT
logic cells that have the slack for it to their RVT twins, which have the
same footprint and pins. Flip-flops, clock gates, latches, every cell on
a clock net, the fan-in of every output port and the cells on input port
nets keep their flavour. The stage times ``func`` mode only, and ``shift``
mode has its worst setup slack on the output ports' paths; keeping the port
cells also keeps the ports' timing in the views. No cell moves and no wire changes, so the
stage writes a new database, DEF, netlist and SPEF, and the GDS and views
are made again from them; the frozen layout's own stages and outputs are
left as they are.

How it works
============

The stage loads the SS, FF and TT corners on the routed parasitics in
``func`` mode. For each corner, setup and hold each get a floor: the start's
worst slack plus a guard (30 ps for setup, 10 ps for hold). No endpoint may
fall below its floor, and an endpoint that already lies below it may not
lose any slack.

The swaps go in passes. Each pass takes every candidate whose worst slack
is at least the pass's threshold (300 ps down to 50 ps), swaps them all, and
times the design again. Where a path now breaks its rule, the swaps of that
pass on the path are undone, or, where none lies on it, the swaps on cells
that share a net with it (the timer carries the worst slew of a cell's
inputs to its output, so a slower side input slows the path too). Timing is
repeated until no path breaks its rule. A cell undone in one pass can be
tried again in a later one. The stage stops with an error if the worst setup
or hold slack at any corner ends below its start.

Running
=======

.. list-table::
   :header-rows: 1

   * - Command
     - Does
   * - ``make vt``
     - the ECO stage, into ``build/flow/vt/`` (about 20 s)
   * - ``make vt-gds``
     - the GDS, merged as the flow merges it
   * - ``make vt-views``
     - LEF, Liberty at SS and FF, netlist, SPEF, SDC and GDS in
       ``build/flow/vt/views/``
   * - ``make vt-check``
     - census and slack against the start: RVT at least 35%, SLVT at most
       28% before and after, no corner's setup or hold slack lower
   * - ``make vt-signoff``
     - the whole sign-off of the ECO's layout into ``build/signoff/rdr_vt``,
       then ``vt-check`` on the sign-off figures of both layouts

``VT_PASSES``, ``VT_SETUP_GUARD`` and ``VT_HOLD_GUARD`` set the thresholds
and guards, in ps. ``build/flow/vt/reports/`` holds the stage's summary
(``vt_recovery.txt``), power at TT and slack before and after, and the
endpoints below their floor that lost slack with no swapped cell near them.

The stage names its start by absolute path, so it never remakes the frozen
layout; run it after ``make gds views``.

Sign-off
========

``signoff/rdr_vt.toml`` is the sign-off configuration of the ECO's layout.
It keeps the design's name, ``rdr``: the lock check then confirms that the
locked limits of that name are included, and the record check compares the
ECO's main figures with the recorded ones of the signed-off layout. Its
``[frozen]`` table takes the pre-ECO final DEF as the start and keeps the
ports, logic, clock tree, placement, pins, pin order, outline and the wires
and vias of M1 to M9. Only the cell masters may change.
