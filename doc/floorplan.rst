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

The numbers below are those of the default build (``LANES`` = 4). The
floorplan arithmetic recomputes them from the synthesized netlist at every
run, and the floorplan check holds the placed layout to them.

Outline
=======

The core is sized for a starting utilization of 53% over the cells of the
scan netlist and the ten memories. The cell area is measured on the
synthesized netlist, with every plain flip-flop counted at the size of its
scan twin. Taps, clock tree and repair buffers come on top.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Cell area of the scan netlist
     - 7,938 um2
   * - Memory area (10 x 16.72 um x 42.0 um)
     - 7,022 um2
   * - Core area needed at 53%
     - 28,228 um2
   * - Core (width x height)
     - 137.376 um x 207.36 um
   * - Die, with 2.16 um on every side
     - 141.696 um x 211.68 um
   * - Starting utilization
     - 52.5%
   * - Utilization after placement
     - 53.9%

The core width is rounded up to a multiple of 0.432 um and its height to a
multiple of 2.16 um. Memory corners lie on the same grid, measured from the
die origin. 0.432 um is the least common multiple of the site width
(0.054 um) and the M5 pitch (0.048 um), and 2.16 um that of the row height
(0.27 um) and the M4 pitch (0.048 um). A memory placed on this grid therefore
abuts whole sites and rows, and its M4 pins lie on M4 tracks in both R0 and
MY.

Regions
=======

.. list-table::
   :header-rows: 1

   * - Band
     - From (um)
     - To (um)
     - Contents
   * - North
     - 198.72
     - 209.52
     - Intake: skid buffers, descriptor queue, patch writes
   * - Echo field
     - 105.84
     - 197.52
     - Echo banks E0 to E7 and their wrapper flip-flops in the channels;
       fronthaul pass-through at the west and east edges
   * - Zoom
     - 52.8
     - 105.84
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
     - 17.280, 155.520
     - MY
   * - E1
     - ``u_echo1``
     - 46.224, 155.520
     - R0
   * - E2
     - ``u_echo2``
     - 78.192, 155.520
     - MY
   * - E3
     - ``u_echo3``
     - 107.136, 155.520
     - R0
   * - E4
     - ``u_echo4``
     - 17.280, 105.840
     - MY
   * - E5
     - ``u_echo5``
     - 46.224, 105.840
     - R0
   * - E6
     - ``u_echo6``
     - 78.192, 105.840
     - MY
   * - E7
     - ``u_echo7``
     - 107.136, 105.840
     - R0
   * - R0
     - ``u_res0``
     - 47.952, 10.800
     - MY
   * - R1
     - ``u_res1``
     - 76.896, 10.800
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
   * - Columns beside and between the pairs
     - 15.12 um (west), 15.248 um (middle), 15.68 um (east)
   * - Gap between the two rows of echo banks
     - 7.68 um
   * - R0 and R1 above the south edge of the core
     - 8.64 um

Keep-outs
---------

Rows stop 1.08 um short of the left and right edges of every memory and
0.54 um short of its top and bottom edges. The margin on the pin edge leaves
room for the M4 wires that reach the pins. A pin channel therefore holds
10.06 um of rows. Every row piece, also in the channels, begins and ends
with a tap cell, and taps repeat at most 25 um apart, so every cell lies
within the 30 um that the kit allows.

After placement the pin channels are 24% to 62% full, taps included. The
hold buffers of the memory inputs, about 150 for each memory, take about
6% more of a channel.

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
     - 1.344 um over the full width
   * - South, west of R0
     - ``scan_in``/``scan_out`` 0 to 7, ``refined_``, ``test_mode``,
       ``scan_en``, ``rst_n``, ``clk``
     - 86
     - M5
     - 0.48 um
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
     - 0.32 um, from 110.672 um to 192.592 um
   * - East
     - ``fh_out_``
     - 257
     - M6
     - 0.32 um, at the same heights as the west edge

Bit i of ``fh_in_data`` lies at exactly the height of bit i of
``fh_out_data``, and ``fh_in_valid`` opposite ``fh_out_valid``, so each
bit crosses the block on one track. The clocks and resets sit next to the
residual pair, nearest the centre of the south edge.

Routing layers
==============

Signals are routed on M2 to M7 and clocks on M4 to M7. M8 and M9 carry
only the supply mesh.

The fronthaul bus needs 257 horizontal tracks across the echo field, where
M4 and below are blocked by the memories. The field is 91.68 um tall, which
gives 1,432 M6 tracks at the 0.064 um pitch, so the bus takes 18% of them.
The global route after placement used 24% of M6 and 22% of M4, with an
overflow of 20 on M6, 2 on M4 and none elsewhere.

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
because the default via arrays break the spacing rules of V6 to V8. The M5 straps also run over the memories and pick up
their horizontal M4 supply rails, at least three strap pairs for each macro.
The block's supply pins are its M9 straps, fed along their length by the
grid above.

IR drop estimate
----------------

This is an estimate, not a result of the power-grid analysis. The block
draws about 72 mW at the slow corner after placement (activity 0.1, no
clock tree yet, 44% of it in the memories). Taking 90 mW with the clock
tree, at 0.7 V that is 129 mA, or 0.53 mA for each 10.8 um mesh cell. The
drop from the M9 straps to the M1 rails then adds up to about 3 mV: 0.5 mV
in the M8 to M5 stacks, 1.4 mV along the M5 straps between two M8 straps,
0.6 mV in the M2 to M5 stacks, and 0.2 mV along the rails between two
straps. That is about 0.4% of the supply, against the 2.5% allowed, and
leaves the rest to the grid above the block.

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
     - 652 or 653 each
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
