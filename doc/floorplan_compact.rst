==============================
rdr_compact: floorplan
==============================

The compact derivative is the 1.125 GHz block of release 1.3 with the
saturation-status register, laid out anew at a starting utilization of 70%
for a parent that places two refiners at production density. Its netlist,
constraints, port budgets, clocks, modes and Vt rules are the release's. Only
the outline, the floorplan settings and what the layout flow builds from them
differ. The memories keep their arrangement and orientations, and the data
flow still runs from north to south, as in the floorplan of the release
(rdr: floorplan).

The floorplan settings are ``flow/floorplan_compact.json``. The floorplan
arithmetic, the floorplan, pin and grid scripts and the floorplan check are
those of the release, so the figures below are recomputed at every run from
the settings and the netlist. ``make GRADE=compact`` builds the derivative.

Outline
=======

The cell area is measured on the synthesized netlist of the patched RTL, with
every plain flip-flop counted at the size of its scan twin. Taps, clock tree
and repair buffers come on top.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Cell area of the scan netlist
     - 7,215.1 um2
   * - Memory area (10 x 16.72 um x 42.0 um)
     - 7,022.4 um2
   * - Core area needed at 70%
     - 20,339 um2
   * - Core (width x height)
     - 116.640 um x 174.960 um (270 x 0.432 um by 81 x 2.16 um)
   * - Die, with 2.16 um on every side
     - 120.960 um x 179.280 um = 21,686 um2
   * - Starting utilization
     - 69.8%
   * - Area outside the memories
     - 13,385 um2, of which the scan netlist fills 54%

The core is rounded to the same grids as the release's (0.432 um across,
2.16 um up), and the settings freeze it. The next larger core on those grids
with a ratio of 1.5 (280 sites by 84 grid steps of 2.16 um) would make a die
of 23,272 um2, over the specification's die area of 21,700 um2, so this is
the only outline that the limit admits. The floorplan check holds the starting
utilization between 69% and 71%.

Area of the units
-----------------

The netlist is flat, so ``scripts/unit_area.py`` gives each register to the
unit in its name and shares each logic cell among the units whose register
or memory inputs it feeds. These areas size the bands below.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cell area (um2)
     - Registers
   * - Zoom engine (``u_core.u_zoom``)
     - 2,667.8
     - 2,716
   * - CLEAN (``u_core.u_clean``), window tables included
     - 2,324.8
     - 2,772
   * - CFAR (``u_core.u_cfar``)
     - 743.0
     - 888
   * - Output queue (``u_outq``)
     - 276.4
     - 586
   * - Registers (``u_regs``)
     - 229.4
     - 284
   * - Echo bank wrappers (eight)
     - 228.5
     - 592
   * - Intake (``u_intake``)
     - 215.8
     - 377
   * - Pass-through (``u_passthru``)
     - 199.1
     - 514
   * - Core control, sequencer, register port, residual wrappers, resets
     - 274.3
     - 492
   * - Port drivers only
     - 44.5
     - 0

Bands
=====

Height
------

The three rows of memories take 3 x 42 um = 126 um of the 174.96 um core.
The 48.96 um left goes to the north band, the gap between the echo rows and
the zoom band. The residual pair sits on the south edge of the core, so the
south band is the two strips beside it.

.. list-table::
   :header-rows: 1

   * - Band
     - From (um)
     - To (um)
     - Height (um)
     - Contents
   * - North
     - 167.28
     - 177.12
     - 9.84
     - Intake, descriptor and patch pins
   * - Echo field
     - 79.92
     - 167.28
     - 87.36
     - Echo banks E0 to E7 in two rows 3.36 um apart, their wrappers in the
       pin channels, the pass-through near the west and east edges
   * - Zoom
     - 44.16
     - 79.92
     - 35.76
     - Zoom lanes and twiddle tables, sequencer
   * - South
     - 2.16
     - 44.16
     - 42.0
     - R0 and R1 with their pin channel, and beside them CLEAN, CFAR, the
       output queue, the registers and the register port

The north band holds the intake (215.8 um2) in 116.64 um x 9.84 um = 1,148
um2, under a fifth of it, since the released layout showed that the placer
leaves a taller band nearly empty. The gap between the echo rows is the
smallest that the grid allows (3.36 um, because 42 um is not a multiple of
2.16 um), and the zoom band gets the rest.

The zoom band is 116.64 um x 35.76 um = 4,171 um2 (released: 6,235 um2), less
0.54 um halos along the memories above and below it. The south strips beside
R0 and R1 are 35.42 um and 35.55 um wide, 2,981 um2 together before halos.
CLEAN, CFAR, the output queue, the registers and the register port come to
3,651 um2, so they do not fit beside R0 and R1 even before the tree and the
repair buffers. The placement density limit (below) makes the overflow go
up: CLEAN's window and peak logic spills into the zoom band, and the zoom
lanes that do not fit there go into the columns and channels of the lower
echo row, next to the banks that they read.

.. list-table::
   :header-rows: 1

   * - Region
     - Room after halos (um2)
     - Units planned there (um2)
   * - Zoom band
     - 4,045
     - Zoom engine 2,667.8, sequencer 23.6, spill of CLEAN
   * - South strips
     - 2,900
     - CLEAN 2,324.8, CFAR 743.0, output queue 276.4, registers 229.4,
       register port 77.6 (together 3,651)
   * - Residual pin channel
     - 423
     - Residual wrappers 79.8 and their hold buffers, clock entry
   * - Echo field, columns, channels and gap
     - 3,760
     - Echo wrappers 228.5, pass-through 199.1, spill of the zoom lanes
   * - North band
     - 1,148
     - Intake 215.8

Width
-----

.. list-table::
   :header-rows: 1

   * - Spacing
     - Value
   * - Pin channel between the macros of a pair
     - 12.224 um
   * - Channel between R0 and R1
     - 12.224 um
   * - Columns beside and between the echo pairs
     - 8.208 um (west), 8.336 um (middle), 8.768 um (east)

Four echo banks take 66.88 um of the 116.64 um width, and the two pin
channels 24.45 um, which leaves 25.31 um for the three columns. The pin
channels keep the release's width, because each holds the wrapper registers
of two banks (148 flip-flops and about 300 hold buffers) and the M4 wires to
the 278 signal pins of the two banks. The columns fall from about 14 um to about 8.3 um, so the
floorplan settings allow columns down to 8 um. A column row is 8.2 um - 2 x
0.54 um = 7.1 um long, enough for a tap at each end and cells between.

Memories
========

.. list-table::
   :header-rows: 1

   * - Memory
     - Instance
     - Lower left (um)
     - Orientation
   * - E0
     - ``u_echo0``
     - 10.368, 125.280
     - MY
   * - E1
     - ``u_echo1``
     - 39.312, 125.280
     - R0
   * - E2
     - ``u_echo2``
     - 64.368, 125.280
     - MY
   * - E3
     - ``u_echo3``
     - 93.312, 125.280
     - R0
   * - E4
     - ``u_echo4``
     - 10.368, 79.920
     - MY
   * - E5
     - ``u_echo5``
     - 39.312, 79.920
     - R0
   * - E6
     - ``u_echo6``
     - 64.368, 79.920
     - MY
   * - E7
     - ``u_echo7``
     - 93.312, 79.920
     - R0
   * - R0
     - ``u_res0``
     - 37.584, 2.160
     - MY
   * - R1
     - ``u_res1``
     - 66.528, 2.160
     - R0

As in the release, the left macro of each pair is turned MY so that both pin
edges face the shared channel, and every corner lies on the 0.432 um by
2.16 um grid. Rows stop 1.08 um short of a memory's pin edge and 0.54 um
short of its other edges.

Placement density
=================

The placer's target density stays at the release's 0.65. The scan netlist fills
about 58% of the rows' room (13,385 um2 less about 880 um2 of halos), so 0.65 lets the placer
spread the south half's excess over the lower echo row without packing any
region to the full 70%, which keeps the cells' pin density, and with it the
local routing demand, near the released layout's.

Pins
====

Every pin keeps its edge, its layer and its place in the order along its
edge as in the released LEF; only the spacing changes. The project's pin
order check (``scripts/check_pin_order.py``) holds the derivative's LEF to
the released one.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Span (um)
     - Pitch
   * - North
     - 100
     - M5
     - 3.420 to 117.468
     - 1.152 um
   * - South, west of R0
     - 85
     - M5
     - from 3.468
     - 0.384 um
   * - South, ``clk``
     - 1
     - M5
     - 60.396
     - Middle of the south edge (60.48), in the channel between R0 and R1
   * - South, east of R1
     - 97
     - M5
     - to 117.420
     - 0.336 um
   * - West, ``fh_in_``
     - 257
     - M6
     - 82.640 to 164.560
     - 0.32 um
   * - East, ``fh_out_``
     - 257
     - M6
     - 82.640 to 164.560
     - 0.32 um, bit for bit at the heights of the west edge

Port buffers
------------

Every signal port meets one buffer, as in the release. Placement's setup
repair can leave that buffer far from its pin, and in the first layout of
the derivative 74 ports had it over 20 um away, up to 91 um. A parent times
the wire between as the timing model's lumped pin load, which read the
fronthaul inputs up to 2.2 ps optimistic. The clock tree stage therefore
moves a port's buffer that lies over 10 um from its pin to the nearest free
site within 10 um of the pin and holds it there (``PORT_BUFFER_REACH``), as it
does the clock roots. Since release 1.5 every line does the same.

Spare cells
-----------

The derivative carries 70 spare sets of the release's kind (rdr: floorplan,
Spare cells): 66 in tiles with a quarter of their area in rows, and four for
reach, in tiles mostly covered by memories (``x4y0`` and ``x4y1`` east of
R1, ``x2y6`` and ``x5y6`` over the gap between the echo rows). They add
138.8 um2, so the start rises from 69.8% to 70.4%, inside the derivative's
window of 69% to 71%.

Fronthaul tracks
================

The echo field is 87.36 um tall (two rows of 42 um and the 3.36 um gap),
which gives 1,365 M6 tracks. Over the memories M6 is the only horizontal
signal layer. The grid's M6 straps cross the field eight times and take about
96 tracks (7%), which leaves 1,269. The bus takes 257 of them (20%, released
19%). A zoom lane that is placed in the echo columns crosses the field on the
same layer, so the global route's congestion over the echo field is judged
before detailed routing.

Power grid
==========

The layer plan and pitches are the release's: rails on M1 and M2, straps on
M5 (5.4 um), M6 and M7 (10.8 um), and the M8 and M9 mesh (10.8 um), with the
block's supply pins on M9. The straps are offset from the core's corner, so
they follow the new core. With the memories at the x positions above, every
memory lies under exactly three M5 strap pairs, which pick up its M4 supply
rails.

The memories keep their 1.5 mW each, while the cells' region shrinks from
19,880 um2 to 13,385 um2. The cells' power density therefore rises by about
1.49, and the released static drop of 1.011% at 1.125 GHz scales to about
1.5% of the supply, against the specification's 2.5%. The integration notes
give the parent the derivative's measured drop and only the rest.

Clock
=====

``clk`` enters at the middle of the south edge and runs up the channel
between R0 and R1, as in the release. The core's centre (58.32, 87.48) now
lies in the lower echo row, between E5 and E6, so the tree cannot branch
there. The root buffer stays at the pin, and the tree builder balances the
tree from it. Its first branches lie in the zoom band above the residual
pair, which the clock tree report of the derivative shows.

Congestion
==========

The memories keep their area and block M1 to M4, so the cells' room falls to
0.673 of the release's. Wire length falls by about the square root of that
(0.82), so demand over capacity rises by about 0.82 / 0.673 = 1.22. The
released routing estimate after placement rated its most congested 1% of the
grid at 0.963 of the target, which would become about 1.17. The first layout
of the derivative was therefore a trial placement and global route in this
outline, with these halos, channels and density, judged on its overflow and
timing before the rest of the flow was run. The run records give the result
(Compact derivative, trial placement).
