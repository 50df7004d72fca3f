==================
rdr: floorplan
==================

The block is a rectangle 1.5 times as tall as wide. Its ten memories stand
in three groups: the eight echo banks in two rows across the upper half, and
the residual banks R0 and R1 as a pair at the south centre. The intake sits
in a thin band along the north edge, where the descriptor and patch links
enter. The zoom engine, CLEAN and CFAR fill the band between the echo field
and the south edge, around R0 and R1, and the output queue and the
registers sit beside their pins on the south edge. The fronthaul bus crosses
from the west edge to the east edge over the echo field.

The numbers below are those of the default build (``LANES`` = 3). The
floorplan arithmetic recomputes them at every run from the frozen outline and
the synthesized netlist, and the floorplan check holds the placed layout to
them.

Outline
=======

The core was sized for a starting utilization of 53% over the cells of the
scan netlist and the ten memories. The cell area is measured on the
synthesized netlist, with every plain flip-flop counted at the size of its
scan twin. Taps, clock tree and repair buffers come on top.

The requirements' rectangle of 1.5:1 at 53% starting utilization is read as
the core's: the core is 133.920 um by 200.880 um (1.5:1 to within the
placement grids) and starts at 52.8%. The die adds a margin of 2.16 um on
every side, so it is 138.240 um by 205.200 um (28,367 um2), which is 1.484:1.

The outline is frozen at RTL freeze. The floorplan settings hold the core
size, so a later netlist changes the starting utilization but no longer the
outline. The section RTL freeze of the specification gives the derivation.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Cell area of the scan netlist
     - 7,177.5 um2
   * - Memory area (10 x 16.72 um x 42.0 um)
     - 7,022.4 um2
   * - Core area needed at 53%
     - 26,792 um2
   * - Core (width x height)
     - 133.920 um x 200.880 um
   * - Die, with 2.16 um on every side
     - 138.240 um x 205.200 um
   * - Starting utilization
     - 52.8%
   * - Utilization after placement
     - 54.1%

The core width is rounded up to a multiple of 0.432 um (310 x 0.432 um) and
its height to a multiple of 2.16 um (93 x 2.16 um). Memory corners lie on
the same grid, measured from the die origin. 0.432 um is the least common
multiple of the site width (0.054 um) and the M5 pitch (0.048 um), and 2.16
um that of the row height (0.27 um) and the M4 pitch (0.048 um). A memory
placed on this grid therefore abuts whole sites and rows, and its M4 pins
lie on M4 tracks in both R0 and MY.

Regions
=======

.. list-table::
   :header-rows: 1

   * - Band
     - From (um)
     - To (um)
     - Contents
   * - North
     - 192.24
     - 203.04
     - Intake: skid buffers, descriptor queue, patch writes
   * - Echo field
     - 99.36
     - 191.04
     - Echo banks E0 to E7 and their wrapper flip-flops in the channels;
       fronthaul pass-through at the west and east edges
   * - Zoom
     - 52.8
     - 99.36
     - Zoom lanes and twiddle tables, sequencer
   * - South
     - 2.16
     - 52.8
     - R0 and R1, CLEAN, CFAR, output queue, registers, register port

The north band was first 12% of the core height. The placer left it nearly
empty, since the intake is small, so it was cut to 5% and the height given
to the zoom band. The run records give the comparison.

Memories
========

Every memory pin is on the left edge of the macro, on M4. Each row of echo
banks is two mirrored pairs: the left macro of a pair is turned MY and the
right one stays R0, so that both pin edges face a shared channel. The
wrapper flip-flops of both memories and their hold buffers are placed in
that channel. Columns of standard cells run between the pairs and along the
west and east edges.

.. list-table::
   :header-rows: 1

   * - Memory
     - Instance
     - Lower left (um)
     - Orientation
   * - E0
     - ``u_echo0``
     - 15.984, 149.040
     - MY
   * - E1
     - ``u_echo1``
     - 44.928, 149.040
     - R0
   * - E2
     - ``u_echo2``
     - 76.032, 149.040
     - MY
   * - E3
     - ``u_echo3``
     - 104.976, 149.040
     - R0
   * - E4
     - ``u_echo4``
     - 15.984, 99.360
     - MY
   * - E5
     - ``u_echo5``
     - 44.928, 99.360
     - R0
   * - E6
     - ``u_echo6``
     - 76.032, 99.360
     - MY
   * - E7
     - ``u_echo7``
     - 104.976, 99.360
     - R0
   * - R0
     - ``u_res0``
     - 46.224, 10.800
     - MY
   * - R1
     - ``u_res1``
     - 75.168, 10.800
     - R0

Slot 0 (E0 to E3) is the upper row and slot 1 (E4 to E7) the lower row.
The flow finds the memories by their master and instance names and places
each in its slot, so no instance list is typed in by hand.

.. list-table::
   :header-rows: 1

   * - Spacing
     - Value
   * - Pin channel between the macros of a pair
     - 12.224 um
   * - Channel between R0 and R1
     - 12.224 um
   * - Columns beside and between the pairs
     - 13.824 um (west), 14.384 um (middle), 14.384 um (east)
   * - Gap between the two rows of echo banks
     - 7.68 um
   * - R0 and R1 above the south edge of the core
     - 8.64 um

Keep-outs
---------

Rows stop 1.08 um short of the left and right edges of every memory and 0.54
um short of its top and bottom edges. The margin on the pin edge leaves room
for the M4 wires that reach the pins. A pin channel therefore holds 12.224
um - 2 x 1.08 um = 10.06 um of rows. Every row piece, also in the channels,
begins and ends with a tap cell, and taps repeat at most 25 um apart, so
every cell lies within the 30 um that the kit allows.

In the four-lane layout the pin channels were 24% to 62% full after
placement, taps included. The hold buffers of the memory inputs, about 150
for each memory, took about 6% more of a channel.

Memory clocks of the low-power spin
-----------------------------------

The clock tree stage builds the register tree without the memories and then
hangs each memory on it beside its own wrapper registers. In the released
lines each macro pin gets a BUFx4 of its own, placed at the pin (3.0 um to
the west of the macro edge, or 1.5 um to the east) and fed from the tree two
levels above the leaf buffer of the wrapper's ``ce_q`` register.

In the low-power spin the macro pin stays on its wrapper's clock gate
(ICGx1), through the same BUFx4 at the pin, and the gate is placed beside
that buffer, on the side away from the macro. An x1 gate driving the 25 fF
pin itself would be slower than the buffer (about 66 ps at FF and 141 ps at
SS, against 33 ps and 80 ps) and its slew at SS, 291 ps, would be beyond
the 227 ps that the macro's view is characterized for. Behind the gate, the
buffer keeps the pin's slew where the release has it. The gate's clock input
is fed from the tree three levels above the ``ce_q`` leaf, one level above
the released buffer, to make up for the gate's own delay, so that the
memory's clock arrives where the release has it and the hold margin of the
memory inputs stays. The stage stops if a macro pin is driven by anything
but its own gate, and ``scripts/check_mem_clock.py`` checks the same in the
netlist after the tree and on the final netlists.

On the routed layouts (router's extraction, ``make memory-clock`` with
``MEMORY_CLOCK_STAGE=final``, run record Low-power spin):

.. list-table::
   :header-rows: 1

   * - Figure, over the ten memories
     - Release 1.6
     - Spin
   * - Clock arrival at the macro pin, FF
     - 121.8 to 129.9 ps
     - 110.9 to 123.9 ps
   * - Clock arrival at the macro pin, SS
     - 240.9 to 252.4 ps
     - 220.5 to 237.1 ps
   * - Clock slew at the macro pin, FF / SS
     - 30.9 to 32.0 / 63.5 to 64.9 ps
     - 30.8 to 31.9 / 63.4 to 64.8 ps
   * - Least hold slack into a memory input, FF
     - 11.7 ps
     - 12.9 ps
   * - Least setup slack into a memory input, SS
     - 547.0 ps
     - 524.0 ps

The macro is clocked 6 to 11 ps earlier at FF than in the release, and its
inputs keep their hold margin. The read paths out of the memories keep over
400 ps of setup slack at SS (key paths, run record Low-power spin).

Pins
====

Signal pins use M5 on the north and south edges and M6 on the west and
east edges. Each pin shape lies inside the die, with its outer end on the
edge, and every pin centre is on a track of its layer.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
     - Pitch
   * - North
     - ``desc_``, ``patch_``
     - 100
     - M5
     - 1.296 um over the full width
   * - South, west of R0
     - ``scan_in``/``scan_out`` 0 to 7, ``refined_``, ``test_mode``,
       ``scan_en``, ``rst_n``
     - 85
     - M5
     - 0.48 um
   * - South, between R0 and R1
     - ``clk``
     - 1
     - M5
     - One pin, at 69.036 um
   * - South, east of R1
     - ``cfg_clk``, ``cfg_rst_n``, ``reg_``, ``scan_in``/``scan_out`` 8 to
       15
     - 97
     - M5
     - 0.432 um
   * - West
     - ``fh_in_``
     - 257
     - M6
     - 0.32 um, from 104.208 um to 186.128 um
   * - East
     - ``fh_out_``
     - 257
     - M6
     - 0.32 um, at the same heights as the west edge

Bit i of ``fh_in_data`` lies at exactly the height of bit i of
``fh_out_data``, and ``fh_in_valid`` opposite ``fh_out_valid``, so each
bit crosses the block on one track. The 257 pins of an edge span
256 x 0.32 um = 81.92 um, inside the echo field.

The ``clk`` pin sits at the middle of the south edge, at the centre of the
channel between R0 and R1, so that the clock enters up that channel and the
tree starts near the centre of its sinks. The other south pins keep their
places west of R0 and east of R1, with ``rst_n`` and ``cfg_clk`` nearest the
residual pair.

Pass-through registers
======================

The two register stages of the fronthaul pass-through stand at the edges:
stage 1 (``u_passthru.mid_*``) in the west margin and stage 2
(``u_passthru.out_*``) in the east margin, each register in the core row
nearest its bit's pins, 1.296 um inside the core edge or at the nearest free
site of that row where a tap or a spare cell stands there. Each bit thus
spends its input budget at the west edge and its output budget at the east
edge, and crosses the field once, from stage 1 to stage 2.

The placement stage puts the 514 registers there before anything else is
placed (``flow/passthru_place.tcl``), finding stage 1 as the flip-flop whose
``D`` is an ``fh_in_`` pin's net and stage 2 as the flip-flop whose ``QN``
reaches an ``fh_out_`` pin through inverters and buffers. They stay fixed
through the first global placement, the scan stitching and the incremental
placement, and are released before legalization and repair, which move a
register by a few rows at most. Left to the placer, a register follows its
scan neighbours, and one at a chain's end is drawn to that chain's pin on
the south edge. The floorplan check holds every pass-through register in its
margin within 2.16 um of its pins' height.

Routing layers
==============

Signals are routed on M2 to M7 and clocks on M4 to M7. M8 and M9 carry
only the supply mesh.

The fronthaul bus needs 257 horizontal tracks across the echo field, where
M4 and below are blocked by the memories. The field is 191.04 um - 99.36 um
= 91.68 um tall, which gives 91.68 / 0.064 = 1,432 M6 tracks, so the bus
takes 257 / 1,432 = 18% of them.

The route does not report its usage or overflow per layer, so the figures
here are the routing estimate at the end of placement of the current
three-lane build. It rates the most congested 5% of the routing grid at
0.759 horizontally and 0.740 vertically, and the most congested 1% at 0.963
of the target. The last completed route of the three-lane layout ended with
no violations.

Power grid
==========

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Width
     - Pitch
   * - M1, M2
     - Rails on the row boundaries
     - 0.018 um
     - 0.54 um
   * - M5
     - Vertical straps, VDD and VSS 0.072 um apart
     - 0.12 um
     - 5.4 um
   * - M6
     - Horizontal straps, VDD and VSS 0.096 um apart
     - 0.288 um
     - 10.8 um
   * - M7
     - Vertical straps, VDD and VSS 0.096 um apart
     - 0.544 um
     - 10.8 um
   * - M8
     - Horizontal mesh, VDD and VSS 1.0 um apart
     - 1.6 um
     - 10.8 um
   * - M9
     - Vertical mesh, VDD and VSS 1.0 um apart; the block's supply pins
     - 1.6 um
     - 10.8 um

The rails join the M5 straps through via stacks, and each layer from M5 up
joins the next where their straps cross. A stack from M5 straight to M8
would merge its M6 landings into a bar 1.54 um tall, over the 0.64 um that
M6 allows, so M6 and M7 carry straps of their own, narrower than that limit.
They take about 6% of the M6 tracks and 11% of the M7 tracks. The vias from
M6 up are placed at a cut pitch of 0.078 um (V6) and 0.114 um (V7, V8),
because the default via arrays break the spacing rules of V6 to V8. The M5
straps also run over the memories and pick up their horizontal M4 supply
rails, at least three strap pairs for each macro. The block's supply pins
are its M9 straps, fed along their length by the grid above.

IR drop estimate
----------------

This is an estimate for the four-lane layout, not a result of the power-grid
analysis. The block draws about 72 mW at the slow corner after placement
(activity 0.1, no clock tree yet, 44% of it in the memories). Taking 90 mW
with the clock tree, at 0.7 V that is 129 mA, or 0.53 mA for each 10.8 um
mesh cell. The drop from the M9 straps to the M1 rails then adds up to about
3 mV: 0.5 mV in the M8 to M5 stacks, 1.4 mV along the M5 straps between two
M8 straps, 0.6 mV in the M2 to M5 stacks, and 0.2 mV along the rails between
two straps. That is about 0.4% of the supply, against the 2.5% allowed, and
leaves the rest to the grid above the block. The static power-grid analysis
of the sign-off command measured a drop of 1.02% on the four-lane layout
with the earlier grid, in which via stacks joined the M5 straps straight to
the M8 mesh.

Spare cells
===========

Every layout of the three lines carries sets of spare cells, so that a
later fix can be made in metal and vias only. The sets are placed in the
floorplan stage (``flow/spares.tcl``), after the memories, the taps, the
power grid and the pins and before global placement. Placement, the clock
tree, repair, routing and fill then work around them.

The set
-------

A set holds 19 cells of the LVT flavour that the layout stages use for
logic, flip-flops and tie cells. They stay LVT after the Vt recovery.

.. list-table::
   :header-rows: 1

   * - Master
     - Count
     - Width (um)
     - Use
   * - ``INVx2_ASAP7_75t_L``
     - 2
     - 0.216
     - Polarity fixes, or a logic one for another spare while its input
       stays tied low
   * - ``BUFx2_ASAP7_75t_L``
     - 2
     - 0.270
     - Restoring a slow edge on a long fix wire, splitting a load
   * - ``NAND2x1_ASAP7_75t_L``
     - 2
     - 0.324
     - Gating a signal with an enable, any function with the others
   * - ``NOR2x1_ASAP7_75t_L``
     - 2
     - 0.324
     - As the NAND2, for the other polarity
   * - ``AOI22x1_ASAP7_75t_L``
     - 1
     - 0.540
     - An AND-OR term in one stage
   * - ``OAI22x1_ASAP7_75t_L``
     - 1
     - 0.540
     - An OR-AND term in one stage
   * - ``XOR2x1_ASAP7_75t_L``
     - 1
     - 0.648
     - Inverting under control, comparing two bits
   * - ``XNOR2x1_ASAP7_75t_L``
     - 1
     - 0.648
     - As the XOR2, for the other polarity
   * - ``AO22x1_ASAP7_75t_L``
     - 1
     - 0.486
     - A 2:1 select, with an inverter for the select
   * - ``HB1xp67_ASAP7_75t_L``
     - 1
     - 0.216
     - Hold fix on a new path
   * - ``SDFHx1_ASAP7_75t_L``
     - 1
     - 1.350
     - A new register or pipeline stage
   * - ``TIELOx1_ASAP7_75t_L``
     - 4
     - 0.162
     - Ties the inputs of the set low

A set takes 7.344 um of row, or 7.344 um x 0.27 um = 1.983 um2. The
masters with an ``xp`` or ``x1p`` drive (such as ``NAND2xp5`` or
``INVxp33``) are left out because synthesis and every layout stage bar
them, so no released path has been timed through one. The delay cell
``HB1xp67`` is the one exception. It is kept because a hold fix on a new
path needs a delay cell, and the saturation-status ECO used the same
master for the hold of its new scan joints.

The set stands as two runs near the centroid of the row area of its tile:
the inverters, buffers, NAND2, NOR2, AOI22 and OAI22 (3.348 um), then
XOR2, XNOR2, AO22, HB1, the flip-flop and the tie cells (3.996 um). Each
run takes the free sites nearest the centroid in the nearest row that has
room, centred on the centroid as far as the taps and the tile allow, so the
two runs share one row in most tiles (66 of 82 sets in the release grade,
43 of 70 in the derivative). The cells are named
``spare_x<col>y<row>_<kind><n>``, for example ``spare_x3y0_nand1`` or
``spare_x3y0_ff0``.

Tiles and count
---------------

The core is cut into squares of 17.28 um from its lower left corner, which
is 40 x 0.432 um across and 8 x 2.16 um up, so tile edges fall on the
grids of the outline. A tile gets a set when at least a quarter of its
area within the core lies in standard-cell rows. The rows already stop at
the memories' keep-outs, so tiles covered by a memory fall short. A tile
that falls short but holds row area farther than 17.28 um (Manhattan) from
every set gets a set as well.

The added area is given in points of the core's free area, which is the
core area less the ten memories (10 x 16.72 um x 42.0 um = 7,022.4 um2).
The starting utilization is that of the floorplan arithmetic, the cells of
the scan netlist and the memories over the core area. That figure is taken from the
synthesized netlist and does not count the spares. The last column adds
them.

.. list-table::
   :header-rows: 1

   * - Line
     - Core (um)
     - Tiles
     - Sets
     - Spare area
     - Free area
     - Starting utilization
   * - ``rdr``, ``rdr_1250``
     - 133.92 x 200.88
     - 8 x 12
     - 82, all by row area
     - 162.6 um2
     - 19,879.5 um2, +0.82 points
     - 52.8% and 53.3%, with spares 53.4% and 53.9%
   * - ``rdr_compact``
     - 116.64 x 174.96
     - 7 x 11
     - 70 (66 by row area, 4 for reach)
     - 138.8 um2
     - 13,384.9 um2, +1.04 points
     - 69.8%, with spares 70.4%

The derivative's starting utilization stays within the 69% to 71% that the
floorplan check holds it to, with or without the spares. Its four sets for
reach stand in tiles mostly covered by memories: two east of R1 (``x4y0``,
``x4y1``) and two in the echo field (``x2y6``, ``x5y6``). The counts come
from the first floorplan runs of each line, which write the plan to
``spares.txt`` in the build folder.

On the first release-grade layout with spares, the floorplan check found
every placed cell within 17.1 um to 17.7 um of a spare of each kind of the
first run and within 20.4 um to 20.8 um for the kinds of the second,
against a bound of 23.058 um. The bound is the farthest row point from a
set centre (19.061 um), plus the larger of half a set's width and the
farthest spare from its own set's centre (3.781 um), plus the check's
sample step of 0.216 um. The derivative's bound is 27.017 um, since one of
its sets for reach has its runs 7.3 um apart.

Wiring
------

Gates and tie cells are held (dont touch). Every gate input and the
flip-flop's D are tied low, at most 8 inputs to a tie cell. A set has 30
such inputs, so its four tie cells take 8, 8, 8 and 6. Gate outputs are
left open.

``TIELOx1`` has no ``max_capacitance`` or ``max_fanout`` in its Liberty,
so the library sets no limit. The limit of 8 is the project's. It keeps a
tie net inside its own set, a few microns long, and small enough that
cutting one of its pins in a fix leaves a short net with few loads.

The spare flip-flop is clocked from ``clk``, its scan enable is on
``scan_en``, and it is stitched into the 16 scan chains by placement like
every flip-flop, so it is tested by scan. In functional mode it holds a
constant 0. It is not held in the floorplan, because the clock tree builder
stops on a held sink. It is held from the clock tree stage's repair on.
Every repair, the Vt recovery and the ECOs leave ``spare_*`` cells alone by
name. There is no spare flip-flop on ``cfg_clk``.

The floorplan check recomputes the planned sets from the tile rule and
finds each present, complete, fixed and unchanged, with its inputs tied and
its outputs open. It holds the farthest distance from a placed standard
cell to the nearest spare of each kind to the bound above. Its self-test
removes each set in turn, and on the first layouts with spares it caught
all 82 (70 in the derivative). ``make handoff`` writes a map of the
spares.

A metal-only fix
----------------

A fix takes a spare as follows:

- The tie connection of the inputs it needs is cut. The tie net keeps its
  other loads.
- The net to be changed is cut at its load, and wires run from the driver
  to the spare and from the spare back to the load, in metal and vias only.
- For the spare flip-flop, D is freed from the tie and takes the new data.
  The flip-flop stays on its chain, clocked from ``clk``.

Inputs left tied low do not block a NOR2, an XOR2 or an XNOR2, an unused
AND term of the AOI22 or AO22, or one input of each OR term of the OAI22.
A NAND2 needs a signal on both inputs, or the two joined. An INVx2 of the
set gives a logic one where a fix needs it.

The fix adds a wire from the driver to the spare and another back to the
load. With the set up to 17.28 um from each end, the detour is up to 34.56
um, not 17.28 um. Where the nearest set is as far as the check's bound,
the detour is up to 46.1 um (54.0 um in the derivative).

Cost of a spare
---------------

The cost of one spare was measured with the router's static timing at SS by
``flow/spare_cost.tcl`` (part ``cost``). It builds a small netlist in
which a ``DFFHQNx1`` launches into a ``NAND2x1`` driver, whose net feeds a
capture ``DFFHQNx1`` and one more ``NAND2x1`` input. One copy is wired
straight, with the loads next to the driver. In every other copy the net
runs through a spare placed half the detour away. The wires are estimated
from the placement with the flow's wire parasitics (the platform's RC
settings and ``stage_parasitics``), and the late derate of 5% on cells and
nets is that of the constraints. The clock is ideal. The cost is the setup
slack lost against the straight copy, on the slowest input of the spare
and the worse edge.

The driver is an x1 gate because 69% to 72% of the stages on the 200
worst paths of the release 1.4 layouts are x1. Their median input slew is
31 ps to 34 ps in the three lines. At the spare's input the slew is 38 ps
to 55 ps with the set halfway and 58 ps to 75 ps at a detour of 34.56 um.

.. list-table:: Slack lost through one spare at SS (ps), by detour
   :header-rows: 1

   * - Spare
     - 0 um
     - 17.28 um
     - 34.56 um
     - 45.47 um
     - 48.67 um
   * - INVx2
     - -3.6
     - 15.7
     - 36.6
     - 49.1
     - 52.5
   * - BUFx2
     - 14.6
     - 35.4
     - 55.4
     - 67.8
     - 71.0
   * - NAND2x1
     - 11.3
     - 33.9
     - 54.3
     - 68.6
     - 72.8
   * - NOR2x1
     - 8.2
     - 33.5
     - 56.6
     - 71.9
     - 76.2
   * - AOI22x1
     - 15.8
     - 35.7
     - 55.8
     - 69.8
     - 73.8
   * - OAI22x1
     - 15.7
     - 35.8
     - 55.9
     - 70.0
     - 74.0
   * - XOR2x1
     - 33.8
     - 54.6
     - 74.2
     - 86.7
     - 90.5
   * - XNOR2x1
     - 33.6
     - 51.7
     - 68.9
     - 80.0
     - 83.3
   * - AO22x1
     - 27.7
     - 54.0
     - 75.2
     - 88.8
     - 93.0
   * - HB1xp67
     - 27.1
     - 54.2
     - 79.5
     - 96.5
     - 101.5

The table holds for both grades. The runs with the release grade's clock
(0.889 ns) and the speed grade's (0.800 ns) gave the same figures, since
library, corner, derate and wires are the same. Each micron of detour
adds 1.1 ps to 1.5 ps, because the driver and the spare each drive half of
the extra wire at x1 strength. The wire's resistance adds little. At 0 um
the set stands beside the path, and an INVx2 there gains 3.6 ps because it
takes the load off the x1 driver. An INVx1 driver raises the NAND2 figures
to 40.6 ps and 60.9 ps at 17.28 um and 34.56 um, and a BUFx4 driver gives
42.3 ps and 55.4 ps. AO22 at 34.56 um lies between 64.4 ps and 75.2 ps over
these drivers, HB1 between 70.7 ps and 80.0 ps.

A metal-only fix through one spare therefore needs 76 ps of setup slack at
SS on the path it changes, with the set up to 17.28 um from each end and
any logic gate of the set, and 80 ps with the delay cell. A NAND2 or NOR2
with the set halfway needs 34 ps. The last two columns were measured for
detours of twice an earlier form of the check's bound. At the present
bound (a detour of 46.1 um, 54.0 um in the derivative) the slowest logic
gate needs about 90 ps (about 100 ps in the derivative), from the rise of
1.1 ps to 1.5 ps per micron.

Slack of the units
------------------

The table gives the worst setup slack at SS of each unit, over the
endpoints captured by its registers (or memories) on each clock. It was
taken by ``flow/spare_cost.tcl`` (part ``units``) on the release 1.4
layouts: the saturation-status ECO layouts of both grades and the
derivative's Vt-recovered layout, with the router's extraction and the
functional constraints. These layouts carry no spare sets yet. The router's
extraction puts their worst slack at 8.3 ps, 8.9 ps and 19.5 ps, about 9
ps below the release's sign-off figures (+17.8 ps, +18.0 ps and +28.1 ps).

A fix in a unit marked "any" fits through any gate of the set within the
reach of a tile (80 ps). "Near" takes a set close to the path or a simple
gate: a NAND2 halfway needs 34 ps, an inverter 16 ps. "No" is below 34 ps,
where a fix through a spare will not close on the unit's worst path.
Other paths of the same unit can have more slack, so a fix is always timed
on its own path.

.. list-table:: Worst setup slack at SS (ps) of the release 1.4 layouts
   :header-rows: 1

   * - Unit
     - Clock
     - ``rdr``
     - ``rdr_1250``
     - ``rdr_compact``
   * - Zoom lane 0 (``u_core.u_zoom.g_lane[0]``)
     - ``clk``
     - 10.6 no
     - 12.4 no
     - 26.5 no
   * - Zoom lane 1
     - ``clk``
     - 12.8 no
     - 12.0 no
     - 21.1 no
   * - Zoom lane 2
     - ``clk``
     - 13.0 no
     - 14.6 no
     - 19.5 no
   * - Zoom engine outside the lanes (``u_core.u_zoom``)
     - ``clk``
     - 53.9 near
     - 31.4 no
     - 60.7 near
   * - CLEAN (``u_core.u_clean``)
     - ``clk``
     - 8.3 no
     - 8.9 no
     - 24.4 no
   * - CFAR (``u_core.u_cfar``)
     - ``clk``
     - 12.0 no
     - 12.3 no
     - 23.8 no
   * - Sequencer (``u_core.u_seq``)
     - ``clk``
     - 176.0 any
     - 87.6 any
     - 216.8 any
   * - Core read registers (``u_core``)
     - ``clk``
     - 49.7 near
     - 89.2 any
     - 133.1 any
   * - Intake (``u_intake``)
     - ``clk``
     - 21.9 no
     - 57.5 near
     - 47.2 near
   * - Output queue (``u_outq``)
     - ``clk``
     - 100.3 any
     - 110.5 any
     - 95.4 any
   * - Pass-through (``u_passthru``)
     - ``clk``
     - 139.8 any
     - 134.3 any
     - 111.8 any
   * - Registers (``u_regs``)
     - ``clk``
     - 41.8 near
     - 42.8 near
     - 49.8 near
   * - Register port (``u_cfg_port``)
     - ``clk``
     - 198.7 any
     - 157.3 any
     - 160.9 any
   * - Register port
     - ``cfg_clk``
     - 674.7 any
     - 630.5 any
     - 698.1 any
   * - Echo wrappers (``u_echo0`` to ``u_echo7``)
     - ``clk``
     - 254.2 any
     - 152.9 any
     - 354.2 any
   * - Echo memories (inputs)
     - ``clk``
     - 564.3 any
     - 447.7 any
     - 553.5 any
   * - Residual wrappers (``u_res0``, ``u_res1``)
     - ``clk``
     - 309.4 any
     - 229.4 any
     - 180.1 any
   * - Residual memories (inputs)
     - ``clk``
     - 544.4 any
     - 436.3 any
     - 573.6 any
   * - Top-level registers (``rd_bank_d*``)
     - ``clk``
     - 637.8 any
     - 524.5 any
     - 633.8 any
   * - Reset synchronizers
     - ``clk``, ``cfg_clk``
     - 770.8, 4,883.9 any
     - 659.2, 4,883.8 any
     - 771.5, 4,885.1 any
   * - Output ports
     - ``clk``
     - 108.1 any
     - 96.3 any
     - 151.9 any
   * - Output ports
     - ``cfg_clk``
     - 2,539.3 any
     - 2,543.6 any
     - 2,500.0 any

The zoom lanes, CLEAN and CFAR hold the critical paths of every line and
about two thirds of the block's registers. A metal-only fix on their worst
paths cannot close through a spare in any line, and one elsewhere in them
needs its own path's slack to cover the cost table. The derivative's extra
6 ps to 16 ps in these units still falls short of a NAND2 halfway. The
registers in every line, the intake in the speed grade and the derivative,
the zoom engine's own logic in the release grade and the derivative, and
the core read registers in the release grade take a simple gate at a near
set. The sequencer, the output queue, the pass-through, the register port,
the wrappers, the memory inputs and the output ports leave room for any
gate of the set in every line.

Scan chains
===========

Every flip-flop but the eight of the two reset synchronizers becomes a scan
flip-flop after the floorplan, and the 16 chains are stitched after a first
global placement.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops
     - Order
   * - 0 to 14
     - ``clk``
     - 614 or 615 each, the 82 spare flip-flops among them
     - One vertical strip of the die each, west to east; up the west half
       of the strip and down the east half, so both ends are at the south
       edge
   * - 15
     - ``cfg_clk``
     - 82
     - The same up-and-down order over the configuration flip-flops

No chain ends on a flip-flop that samples data of the other clock, such as
the first stage of a synchronizer. ``scan_en`` reaches every scan enable
through a buffer tree built by the placement repair.
