====================================
Compact derivative, trial placement
====================================

The derivative's outline admits no fallback: the die-area limit of 21,700
um2 fits only the 270-site by 81-row core (rdr_compact: floorplan, section
Outline). The floorplan chapter predicted that the routing demand over
capacity would rise by about 22% over the released layout's, to about 1.17
of the target in the most congested 1% of the grid. The first layout was
therefore a placement and global route of the patched netlist in that
outline, with the chapter's halos, channels and density, before any later
stage was run on it.

Run
===

``make GRADE=compact place congestion congestion-map`` with the settings of
commit d073f41 (8 threads), and the same targets on the release for
comparison, on the patched netlist (44,794 cells, equal byte for
byte to the saturation-status ECO's synthesis). Timing is at SS in func
mode with the scan flip-flops and clock gates in, ideal clocks, the 5%
derates and 25 ps of setup uncertainty, on placement parasitics; after the
global route, on its parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release (commit 6cc07ae's build)
     - Compact trial
   * - Starting utilization
     - 52.8%
     - 69.8%
   * - Utilization after placement
     - 54.1%
     - 71.7%
   * - Routing estimate, top 1% of the grid
     - 0.963
     - 1.071
   * - Routing estimate, top 5% (horizontal, vertical)
     - 0.759, 0.740
     - 0.821, 0.923
   * - Estimated wire length
     - 317,655 um
     - 351,199 um
   * - Global route, gcells over capacity
     - 0 (16.4% of all tracks used)
     - 3 (one on M4, two on M6; 24.7% used)
   * - Congestion map, top 1% / top 5% of gcells
     - 94.4% / 91.4%
     - 97.1% / 94.1%
   * - WNS after placement / after global route
     - +62.6 ps / +57.6 ps (TNS 0)
     - +54.9 ps / +53.6 ps (TNS 0)

The routing estimate rose by 11% in its most congested 1%, half the
predicted 22%. The prediction assumed that wire length falls with the
square root of the cells' room. It rose instead by 11%, because the south
half holds more cells than its room at the placer's density and spills
them into the lower echo row, so the nets of CLEAN and the lanes get longer.
Demand rose and capacity fell at about the same places, over the memories,
where only M5 to M7 remain.

The three overflowed gcells lie at the lower left corner of E5 (x 39.3 to
40.5 um, y 76.4 to 78.7 um) and in the pin channel of E4 and E5 at y 86.6
um, one track over each. Their nets are fronthaul input bits, the E5
wrapper's buses and lane nets that turn the corner from the channel into the
zoom band.

.. image:: compact_congestion.png
   :width: 240

.. image:: release_congestion.png
   :width: 277

Congestion maps after placement (``make congestion-map``), the derivative
on the left and the release on the right, at the same scale: usage of each
gcell in percent of its capacity, from dark blue (0) through green (75) and
yellow (90) to red (100), memories in white. The stripes over the memories
are the M5 to M7 tracks that remain there.

.. image:: compact_place.png
   :width: 240

The placement picture shows cells spread evenly at the 0.65 density limit,
with the lower echo row's columns and channels as full as the zoom band.

Decision
========

Overflow was three gcells at one track each, timing met with 53.6 ps to
spare, and the map has no gcell over 100%. The rest of the flow was built on
this floorplan unchanged. The route stage's own global route, after clock
tree and repair, left one gcell edge one track over its adjusted capacity
(with free tracks under the full capacity), and the detailed route ended
with no violations. The routed layout's figures are in Compact derivative,
closure.

Checked and not checked
=======================

- The floorplan check passed on the placed design (starting utilization
  69.8%, placed 70.9%). After the clock tree it first failed on one scan
  enable net with 65 loads, which design repair had merged from two; the
  flow now splits such a net (see Compact derivative, closure).
- No other halo, channel or density setting was tried, since the first one
  met the gate.
- The congestion map is the open global router's, on the placed DEF with the
  flow's layers and adjustment; the router's own global route in the flow
  gave the overflow figures above.
