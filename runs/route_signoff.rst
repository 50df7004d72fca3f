==========================
Routed layout at sign-off
==========================

These runs took the placed design through the clock tree, routing, fill and
the GDS merge (``make cts route eco final gds views``), and judged each result
with sign-off's ``slack``, ``electrical`` and ``clocks`` checks. Timing is
sign-off's, on its own extraction of the routed layout, one corner at a time.
Setup is at SS and hold at FF, the worst corners for each.

Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Setup SS (ps)
     - Hold FF (ps)
     - Electrical
     - Clocks
     - Placed cells
   * - ``LANES`` = 2, first route
     - +14.6
     - +3.0
     - 61 ports on logic
     - pass
     - 45,760
   * - ``LANES`` = 4, first route
     - +19.2
     - -2.3
     - scan enable slew
     - pass
     - 55,838
   * - port buffers, scan enable repair, global route hold margin 10 ps
     - +17.8
     - +4.2
     - pass
     - pass
     - about 56,400
   * - tree without a skew bound
     - +21.0
     - -0.4
     - pass
     - not run
     - 56,113
   * - global route hold margin 15 ps
     - +19.8
     - +2.8
     - pass
     - pass
     - 57,774
   * - hold repair on the extracted route, 3 ps margin
     - +19.9
     - +2.1
     - pass
     - pass
     - 56,122
   * - the same, 5 ps margin (flow)
     - +19.9
     - +3.1
     - pass
     - pass
     - 56,130

Placed cells leave out fill, taps and the memories. Every route ended with
no router violations, in five to seven passes. The skew bound of the first
runs was an option of the router's own, and was dropped to keep the stage
scripts to the open tool's commands. The tree then kept 24 ps of skew at
sign-off, and the port registers stayed within 15 ps of the mean arrival.

Ports on logic
--------------

Sign-off wants a buffer alone at each port that switches. The placed netlist
had 61 inputs and outputs on logic or registers::

   port  patch_data[10]  input  buffer hold4607/A  logic _70753_/B1
   port  reg_addr[0]     input  logic _48230_/B2
   port  scan_out[0]     output logic u_outq.refined_data[0]$_DFFE_PP_/QN

Most other inputs passed only because a hold buffer stood alone on them. The
clock tree stage now puts a buffer on every port whose net meets anything but
one buffer, before the tree is built: on an input it takes over all the
loads, on an output it drives the port alone. A register's pin counts as
logic there, so with four lanes that is 646 ports, most of which needed hold
delay anyway.

Scan enable slew
----------------

With four lanes, 63 scan enable pins in the pass-through saw up to 467 ps of
slew at SS against the 320 ps limit. The timer drops slews on nets held by
case analysis, so no repair saw them. The repairs of limits now free the mode
pins while they run and hold them again after.

Port hold
---------

The fronthaul and link inputs have a minimum input delay of 0 against the
register nearest the mean clock arrival, so each needs 20 to 50 ps of delay
at FF. The global route estimate read these paths up to 11 ps better than
extraction, and the constraints, read before any wire estimate, picked
another register than sign-off did::

   fh_in_data[200] to u_passthru.mid_data[200]    global routes   +7.9 ps
                                                   extracted       +3.7 ps

A margin of 15 ps on the global routes closed hold, for 1,650 more delay
cells. The flow now reads the constraints after the wires are estimated, and
repairs hold once more on the routed design's own extraction, with an
incremental route. With a 3 ps margin that took one delay cell for the two
ends at -0.8 ps, and sign-off read +2.1 ps at FF, 1.6 ps under the flow's
own reading. The margin is 5 ps since, which took nine delay cells.

Final layout
============

Sign-off reads, in both modes:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup func (ps)
     - Hold (ps)
   * - SS
     - +19.9
     - +7.5
   * - TT
     - +198.9
     - +7.6
   * - FF
     - +244.8
     - +3.1

Setup in shift mode has over 7.4 ns at every corner. The clock tree has a
latency of 254 ps at SS and 24 ps of skew, and the port registers lie within
15 ps of the mean arrival, against 44 ps allowed. The worst clock pin slew is
26 ps.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 141.696 um by 211.68 um (29,994 um2)
   * - Placed cells
     - 56,130, of which 2,535 hold cells, 646 port buffers and 567 clock buffers
   * - Cell area
     - 8,468 um2, 55.0% of the core with the memories
   * - Threshold mix
     - 20,891 LVT, 32,224 RVT, 3,015 SLVT
   * - Global route
     - 27 gcell edges one track over the adjusted capacity, none over the
       tracks there
   * - Router violations
     - 0, and 0 after the hold repair's incremental route
   * - Fill
     - 408,895 fill cells, 5,636 taps kept

Stage times
===========

Each stage ran on 8 threads pinned to 8 cores; the views on 4.

.. list-table::
   :header-rows: 1

   * - Make target
     - Wall time
     - Peak memory
   * - ``cts`` (port buffers, tree, repair)
     - 14.2 s
     - 1.4 GB
   * - ``route`` (global route, repair, detailed route, extraction)
     - 14.1 s
     - 2.0 GB
   * - ``eco`` (hold on extracted wires)
     - 3.8 s
     - 1.4 GB
   * - ``final`` (fill, extraction, reports)
     - 4.1 s
     - 1.2 GB
   * - ``gds``
     - 6.1 s
     - 0.5 GB
   * - ``views``
     - 7.0 s
     - 0.8 GB
   * - sign-off, three checks
     - about 11 min
     - 

Not checked
===========

Only the three checks above were run. The GDS has not been through the
design rule and layout checks, and routing, antenna, power and IR drop were
not judged. The memories' timing comes from their typical view, derated.
