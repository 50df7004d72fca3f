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
     - 608 or 609 each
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
