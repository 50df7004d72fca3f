=======================
rdr: integration notes
=======================

These notes are for the engineer who places ``rdr`` in its parent. They give
the outline, the blockages, the pins, the clocks, the timing contract at the
ports, the resets, the supply, the scan chains and the Vt census of the
released layout, and they list what was not checked. The ports and their
behaviour are specified in the interface specification, the floorplan inside
the block in the floorplan chapter.

The released layout is the Vt-recovered one, ``build/flow/vt/final.def``,
made by ``make vt`` from the closed layout ``build/flow/final.def``. Its
hand-off views are in ``build/flow/vt/views/``:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - File
     - Contents
   * - ``rdr.lef``
     - Abstract: size, pins, supply pins and obstructions
   * - ``rdr.gds``
     - Layout, with the ten memories as black boxes (see What was not
       checked)
   * - ``rdr_slow.lib``, ``rdr_fast.lib``
     - Timing models at SS and FF, ``func`` mode
   * - ``rdr.v``, ``rdr.spef``, ``rdr.sdc``
     - Netlist, parasitics and the flow's written constraints, for timing
       the block flat

Figures and their runs
======================

Every measured figure below names the sign-off run that made it. There are
two:

.. list-table::
   :header-rows: 1
   :widths: 18 22 30 30

   * - Name used here
     - Configuration
     - Layout judged
     - Report
   * - closed sign-off
     - ``signoff/rdr.toml``
     - ``build/flow/final.def``, the closed layout of the second whole
       sign-off (``runs/signoff_whole.rst``, commit b557303)
     - ``build/signoff/rdr/report.json``, SIGNOFF PASS
   * - Vt sign-off
     - ``signoff/rdr_vt.toml``
     - ``build/flow/vt/final.def``, the second layout of the Vt recovery
       ECO (``runs/vt_recovery.rst``)
     - ``build/signoff/rdr_vt/report.json``, SIGNOFF PASS

Each report records the digest of the layout it judged, and both match the
files now in ``build/flow``. Neither run was a release run (``--release``);
the figures will be refreshed from the release run. A comment line
``.. figures: <run>`` in the source of this document stands before each
group of figures, for that refresh. Figures that are the same in both runs
are given once, from the Vt sign-off. Budgets, limits and settings are not
measured; they name the file that sets them.

Outline and placement
=====================

.. figures: Vt sign-off (signoff/rdr_vt.toml) -- placement check; the closed sign-off gives the same

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Source
   * - Die (the macro's size)
     - 138.240 um x 205.200 um, 28,366.8 um2
     - ``SIZE`` of ``rdr.lef``; Vt sign-off, placement
   * - Origin
     - the lower left corner of the die (``FOREIGN rdr 0 0``)
     - ``rdr.lef``
   * - Core
     - 133.920 um x 200.880 um, 26,901.8 um2, from (2.160, 2.160) to
       (136.080, 203.040)
     - Vt sign-off, placement; ``flow/floorplan.json``
   * - Margin between core and die
     - 2.16 um on every side
     - ``flow/floorplan.json``
   * - Class, orientation
     - ``CLASS BLOCK``; no ``SYMMETRY`` is declared, so place it in
       orientation N only
     - ``rdr.lef``
   * - Utilization (cells, taps, memories over the core)
     - 55.1%
     - Vt sign-off, placement

The pin plan assumes orientation N: the descriptor and patch links enter on
the north edge, the refined detections, registers, clocks, resets and scan
leave on the south edge, and the fronthaul bus enters on the west edge and
leaves on the east edge.

The block has no cell or row in its 2.16 um margin, and its supply grid
reaches at most 0.03 um into it (``build/flow/vt/final.def``); signal wires
may run in it, and every signal pin lies in it.

Keep-out around the block
-------------------------

Leave a placement keep-out of 1.08 um along all four edges of the die. It is
the margin that the block itself leaves at the pin edges of its own
memories, and every edge of ``rdr`` carries pins: it keeps the parent's rows,
their M1 and M2 rails and their taps off the place where the parent's wires
land on the pins. The parent's rows that end at the keep-out need their own
end caps and taps within the kit's 30 um. Nothing else is needed by the
block: its cells stand at least 2.16 um and its supply shapes at least
2.13 um inside its edge. This is a recommendation; no design rule check
across the boundary, with parent shapes around the block, has been run.

Routing blockages
=================

The abstract obstructs the whole die on M1 to M9 and on the Vt implant
layers (LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP). On M5, M6 and M9 the pins,
which lie inside that obstruction, are the only shapes that the parent may
connect to.

.. figures: Vt sign-off (signoff/rdr_vt.toml) -- routing check; the closed sign-off gives the same

.. list-table::
   :header-rows: 1
   :widths: 12 48 18 22

   * - Layer
     - Inside the block
     - In ``rdr.lef``
     - The parent over the block
   * - M1
     - Cell pins and supply rails; no routed wire (0 um of signal wire)
     - obstructed
     - nothing
   * - M2 to M7
     - Signals (``flow/floorplan.json``: M2 to M7; clocks M4 to M7), M2
       rails, M5 to M7 supply straps, the signal pins on M5 and M6
     - obstructed; signal pins on M5 and M6
     - nothing but wires to the pins
   * - M8
     - Supply mesh only; 0 um of signal wire
     - obstructed
     - nothing
   * - M9
     - Supply mesh only; its vertical straps are the supply pins
     - obstructed; the supply pins
     - its supply, on the supply pins only (Power)
   * - above M9 (V9, Pad)
     - nothing; 0 nets above M9
     - not obstructed
     - free, as far as the block goes

The routing check of the Vt sign-off finds 0 nets above M7 and 0 above M9,
with 0 um of signal wire on M1, M8 and M9. Parent signals therefore go around
the block; the fronthaul bus crosses it inside, on its own pins.

Pins
====

Signal pins are on M5 on the north and south edges and on M6 on the west
and east edges. M5 is vertical and M6 horizontal in the kit, so a parent wire
meets each pin on its own track, straight from outside. Each pin's outer end
lies on the die edge and its centre on a track of its layer.

.. include:: pins.rst

Notes on the plan:

- The ``clk`` pin stands alone at the middle of the south edge, under the
  channel between R0 and R1, where the block's clock tree starts. ``rst_n``
  and ``cfg_clk`` are the pins nearest to it on either side.
- ``scan_in[i]`` and ``scan_out[i]`` of each chain are neighbours: chains 0
  to 7 at the west end of the south edge, chains 8 to 15 at the east end.
- The fronthaul bus crosses the block from west to east in two register
  stages. Bit ``i`` of ``fh_in_data`` and bit ``i`` of ``fh_out_data`` are at
  one height, on one M6 track, and so are ``fh_in_valid`` and
  ``fh_out_valid``. The sender on the west and the receiver on the east can
  therefore route the bus straight, and a neighbour with the same heights can
  abut the block. ``fh_out_`` lags ``fh_in_`` by two cycles of ``clk``.

The pin table is made by ``make pin-table`` and compared with the layout by
``make pin-table-check``, which also feeds the generator damaged copies of
the abstract and of the floorplan settings and requires it to reject each.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin (south edge, M5)
     - Period, ``func``
     - Period, ``shift``
   * - ``clk``
     - x = 69.036 um
     - 0.889 ns (1.125 GHz)
     - 10 ns
   * - ``cfg_clk``
     - x = 93.516 um
     - 5.0 ns (200 MHz)
     - 10 ns

The periods and the uncertainty (25 ps for setup, 8 ps for hold) are those
of ``constraints/rdr.sdc``.

Insertion delay and spread
--------------------------

The insertion delay is the mean clock arrival at the port registers (the
registers on paths to and from ports), measured from the clock pin. The
spread is the largest distance of any port register from that mean.

.. figures: Vt sign-off (signoff/rdr_vt.toml) -- clocks check; the closed sign-off gives the same to the last digit

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion delay
     - Spread at the port registers
     - Limit of the spread
     - Run
   * - ``clk``
     - SS
     - 232.3 ps
     - 16.9 ps (818 port registers)
     - 44.45 ps (5% of the period)
     - Vt sign-off
   * - ``clk``
     - TT
     - 172.6 ps
     - 14.3 ps
     - 44.45 ps
     - Vt sign-off
   * - ``clk``
     - FF
     - 139.2 ps
     - 13.2 ps
     - 44.45 ps
     - Vt sign-off
   * - ``cfg_clk``
     - SS
     - 62.4 ps
     - 0.83 ps (79 port registers)
     - 250 ps
     - Vt sign-off
   * - ``cfg_clk``
     - TT
     - 45.9 ps
     - 0.76 ps
     - 250 ps
     - Vt sign-off
   * - ``cfg_clk``
     - FF
     - 36.7 ps
     - 0.72 ps
     - 250 ps
     - Vt sign-off

In ``shift`` mode the arrivals are the same and the limit of the spread is
0.5 ns. The trees reach 9,229 clock pins, the 9,219 registers and the ten
memories; the report's clock skew figure is 29.0 ps, and the clock slew at
TT is at most 30.7 ps, against 60 ps allowed (all Vt sign-off). No script of
the project repeats these clock figures; they are the sign-off command's
alone.

Balancing the parent's tree
---------------------------

The port budgets below count from the mean arrival at the port registers,
not from the clock pin. Balance the parent's tree so that the parent's
registers that talk to the block are clocked when the block's port
registers are: treat the ``clk`` pin as a sink with an insertion delay of
232.3 ps at SS, 172.6 ps at TT and 139.2 ps at FF (Vt sign-off). Both
timing models carry the tree as clock-tree-path arcs on ``clk`` and
``cfg_clk``, so a parent clock tree tool that reads them balances to the
block by itself. Any difference between the parent's arrival and the block's
mean comes straight off a budget: a late parent clock takes from the setup
side of the input budgets and the hold side of the output budgets, an early
one from the hold side of the inputs and the setup side of the outputs. The
16.9 ps spread inside the block is covered by the block's own sign-off and
need not be budgeted again.

The configuration clock
-----------------------

``cfg_clk`` is asynchronous to ``clk`` and needs no phase relation to it.
The only paths between the two domains are inside the block, through the
register port's two-flop synchronizers, and are bounded there
(``constraints/rdr.sdc``). The parent builds the ``cfg_clk`` tree on its own,
balanced to the 62.4 ps (SS, Vt sign-off) of the block's configuration port
registers, and declares the two clocks asynchronous for anything of its own.
Both clocks must run throughout a reset (Resets).

Timing contract at the ports
============================

The budgets are those of ``constraints/rdr.sdc``, held by the limits of
``signoff/rdr.limits.toml``. An input budget is the latest time after the
reference (the mean arrival of the port's clock at the block's port
registers) at which the parent may present new data at the pin, and the
earliest at which it may change it. An output budget is the time that the
parent keeps for itself after the pin, its own setup included; its minimum
of 0 means that the block's output may change from the reference on, and
the parent's capture must hold against that.

.. list-table::
   :header-rows: 1
   :widths: 36 10 18 18 18

   * - Ports
     - Clock
     - Input, max / min
     - Output, max / min
     - The block's part
   * - ``desc_valid``, ``desc_data``, ``patch_valid``, ``patch_data``
     - ``clk``
     - 355 / 0 ps
     -
     - 534 ps
   * - ``desc_ready``, ``patch_ready``
     - ``clk``
     -
     - 355 / 0 ps
     - 534 ps
   * - ``refined_ready``
     - ``clk``
     - 445 / 0 ps
     -
     - 444 ps
   * - ``refined_valid``, ``refined_data``
     - ``clk``
     -
     - 445 / 0 ps
     - 444 ps
   * - ``fh_in_valid``, ``fh_in_data``
     - ``clk``
     - 400 / 0 ps
     -
     - 489 ps
   * - ``fh_out_valid``, ``fh_out_data``
     - ``clk``
     -
     - 445 / 0 ps
     - 444 ps
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``cfg_clk``
     - 2,250 / 0 ps
     -
     - 2,750 ps
   * - ``reg_ack``, ``reg_rdata``
     - ``cfg_clk``
     -
     - 2,250 / 0 ps
     - 2,750 ps
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 20% of the period: 177.8 / 0 ps in ``func``, 2,000 / 0 ps in
       ``shift``
     - the same
     - the rest
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``cfg_clk``
     - 20% of the period: 1,000 / 0 ps in ``func``, 2,000 / 0 ps in
       ``shift``
     - the same
     - the rest
   * - ``rst_n``, ``cfg_rst_n``
     - none
     - asynchronous; the wire to the first synchronizer stage is bounded
       to one period of its clock, hold is not checked
     -
     -
   * - ``test_mode``, ``scan_en``
     - none
     - constant in each mode (case analysis): 0 in ``func``, 1 in ``shift``
     -
     -

The block's part is the period less the budget; the block's setup, clock
uncertainty and 5% derates come out of it. ``refined_ready`` is the one input
that is not registered right inside the block: it drives the load enable of
the output register and the pop of the output queue in the same cycle.

Drivers and loads
-----------------

The budgets hold for the driver and load that the block was signed off with
(``constraints/rdr.sdc``, ``signoff/rdr.limits.toml``): every input,
``clk`` and ``cfg_clk`` included, driven by a ``BUFx2_ASAP7_75t_R``, and
every output loaded with 5 fF. A parent that drives a pin more weakly, or
loads an output with more than 5 fF of wire and pins, must time that port
with its own driver and load through the models, which take both from the
parent.

Slack at the ports
------------------

The reports give the worst path of each kind, not the slack of each port
group, so a slack per group is not measured. The worst paths that touch
ports:

.. figures: Vt sign-off (signoff/rdr_vt.toml) -- slack check; the closed sign-off gives the same

.. list-table::
   :header-rows: 1
   :widths: 22 12 30 36

   * - Check
     - Slack
     - Path
     - Run
   * - Output setup, ``func``, SS
     - +171.6 ps
     - ``u_passthru.out_data[50]`` to ``fh_out_data[50]``
     - Vt sign-off
   * - Setup, ``func``, TT and FF (worst of all paths)
     - +195.6 ps, +239.4 ps
     - ``refined_ready`` to ``u_outq.refined_data[6]``
     - Vt sign-off
   * - Hold, ``func`` and ``shift``, FF (worst of all paths)
     - +4.8 ps
     - ``fh_in_data[183]`` to ``u_passthru.mid_data[183]``
     - Vt sign-off
   * - Output hold, FF
     - +38.8 ps
     - ``u_outq.refined_data[42]`` to ``refined_data[42]``
     - Vt sign-off

The hold margin of the fronthaul inputs is the smallest in the block: data
on ``fh_in_`` must not change before the reference, as the minimum budget of
0 says, with no more than 4.8 ps to spare at FF (Vt sign-off).

Slack by mode and corner over all paths (ns):

.. figures: Vt sign-off (signoff/rdr_vt.toml) -- slack check; the closed sign-off differs only in setup, func, SS: +0.021

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
     - Run
   * - ``func``
     - +0.022
     - +0.196
     - +0.239
     - +0.025
     - +0.014
     - +0.005
     - Vt sign-off
   * - ``shift``
     - +7.539
     - +7.599
     - +7.634
     - +0.025
     - +0.014
     - +0.005
     - Vt sign-off

Timing models
-------------

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Corner
     - Supply, temperature
     - Model
     - Made from
   * - SS
     - 0.63 V, 100 C
     - ``rdr_slow.lib``
     - the Vt-recovered layout and its parasitics, ``func`` mode, the kit's
       SS cell libraries
   * - TT
     - 0.7 V
     - none
     - see below
   * - FF
     - 0.77 V, 0 C
     - ``rdr_fast.lib``
     - as SS, with the kit's FF cell libraries

The models hold setup and hold arcs at the inputs, clock-to-output arcs,
the clock-tree-path arcs of both clocks, and the minimum pulse width and
period. They are extracted in ``func`` mode with ``constraints/rdr.sdc``
less its driving cells (``flow/views.tcl``, ``flow/vt.mk``), so ``test_mode``
and ``scan_en`` have no arcs, and ``shift`` mode is not in them. The
extraction leaves out path exceptions given with ``-through`` or ``-to``, as
it warns in ``build/flow/vt/views/slow.log``, so a model may be tighter than
the block. Both corners read the memory's typical-only view (derated by
10%) and the kit's one set of RC rules.

There is no TT model. TT is covered by the block's own flat sign-off at TT,
in both modes and against the same budgets (table above). A parent that signs
off at TT times the block flat there, with ``rdr.v``, ``rdr.spef`` and the
kit's TT libraries; the SS and FF models have not been shown to bound TT.

Resets
======

``rst_n`` resets the compute domain and ``cfg_rst_n`` the configuration side
of the register port. Both are active low and asynchronous; each enters
only the first stage of its reset synchronizer, which asserts and releases
on its own clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Also resets
   * - ``rst_n``
     - 32 cycles of ``clk`` (28.4 ns)
     - the upstream sender of ``desc_`` and ``patch_``
   * - ``cfg_rst_n``
     - 6 cycles of ``cfg_clk`` (30 ns)
     - the requester on the register port, which holds ``reg_req`` low
       while it is asserted

The lengths and effects are those of the interface specification. The
rules for the parent:

- Order: none is required. Either reset may be asserted and released at any
  time relative to the clocks, alone or with the other, in either order of
  release, provided it stays low for its minimum length.
- Both clocks run throughout a reset; do not stop or gate ``clk`` or
  ``cfg_clk`` while either reset is low.
- ``rst_n`` must also reset the upstream sender of ``desc_`` and ``patch_``
  (the FFT/CFAR block), which restarts after it with a descriptor and the
  first beat of a patch. A sender left in mid-patch would splice every later
  patch (design review, R6). Give the sender the same reset as the block.
- ``cfg_rst_n`` must also reset the register requester.
- ``desc_ready``, ``patch_ready`` and ``refined_valid`` are low from the 4th
  rising edge of ``clk`` after ``rst_n`` falls until at least the 4th after it
  rises; ready rises by the 8th. ``reg_ack`` is low from the 4th rising edge
  of ``cfg_clk`` after ``cfg_rst_n`` falls.
- No reset touches the fronthaul pass-through. It carries ``fh_in_`` to
  ``fh_out_`` through either reset; after power-up its two stages hold
  unknown values until two edges of ``clk`` have passed with ``fh_in_valid``
  driven.
- In ``constraints/rdr.sdc`` the wire from each reset pin to its synchronizer
  is bounded to one period of its clock (0.889 ns and 5 ns in ``func``, 10 ns
  in ``shift``), with no hold check.

Test mode: with ``test_mode`` at 1 the reset synchronizers are bypassed, so
each reset acts on its domain at once and the tester drives it directly.
``test_mode`` and ``scan_en`` are 0 in functional operation.

Power
=====

Supply pins
-----------

The supply pins are ``VDD`` and ``VSS``, vertical straps on M9 (table
Supply pins, in Pins). They are the top of the block's grid: 1.6 um wide,
10.8 um apart, ``VSS`` at x = 4.860 + 10.8 k um (k = 0 to 12) and ``VDD`` at
x = 7.460 + 10.8 k um (k = 0 to 11) from the block's origin, so that each
``VDD`` strap lies 1.0 um east of a ``VSS`` strap, all from y = 2.151 um to
203.049 um. In the
grid settings (``flow/floorplan.json``, ``flow/pdn.tcl``) this is the M9 mesh
at a pitch of 10.8 um with an offset of 2.7 um from the core's corner. Below
it the block has an M8 mesh at the same pitch, M5 to M7 straps and M1 and M2
rails (floorplan chapter, Power grid).

The parent lands on these straps and nowhere else: its M9 straps run over
them at their x, and it may drop vias from the layer above M9 onto them.
Place the block so that its straps fall on the parent's M9 grid: with a
parent grid of the same 10.8 um pitch, the block's x origin is a parent
``VSS`` strap's centre less 4.860 um. The abstract obstructs M9 everywhere
else on the die, also over the 2.151 um between each strap's end and the
north and south edges, where the layout itself has no M9; a parent strap
carried across the edge onto a pin crosses that obstruction in the abstract
only.

The supply is 0.7 V at TT (the IR figures below: 7.09 mV is 1.013%), 0.63 V
at SS and 0.77 V at FF (the models).

Static IR drop
--------------

The static drop is computed at the power on the workload at TT, with ideal
supplies at the block's M9 supply pins, with 1.5 mW for each memory
(``signoff/rdr.limits.toml``) on the memory's typical-only view. It is an
estimate.

.. figures: Vt sign-off (signoff/rdr_vt.toml) -- ir check, VSS and VDD
.. figures: closed sign-off (signoff/rdr.toml) -- ir check, VSS

.. list-table::
   :header-rows: 1

   * - Rail
     - Drop in the block
     - Where
     - Left for the parent of the 2.5%
     - Run
   * - ``VSS``
     - 1.012% (7.08 mV)
     - at ``clkbuf_0__009871_``, (103.194, 110.7) um
     - 1.48% (10.4 mV)
     - Vt sign-off
   * - ``VDD``
     - 0.897% (6.28 mV)
     - at ``clkbuf_0__009871_``, (103.194, 110.97) um
     - 1.60% (11.2 mV)
     - Vt sign-off
   * - ``VSS``
     - 1.013% (7.09 mV)
     - the same place
     - 1.48%
     - closed sign-off

The 2.5% is the limit of each rail (``signoff/rdr.limits.toml``). The drop
of the parent's grid, from its supplies to the block's M9 pins, adds to the
block's own, so the parent may take at most the rest: 1.48% of the supply on
``VSS`` and 1.60% on ``VDD`` (rounded down), or 1.48% on both if it budgets
the rails alike. Since the block's figure is an estimate, keep a margin
below that.

Power on the workload
---------------------

The workload is the bench run ``test=workload`` on the final netlist in
``func`` mode at TT, with ``clk`` at 0.889 ns and ``cfg_clk`` at 5 ns, over
70,038.8 ns. The figures are estimates: the memories are on their
typical-only view with 1.5 mW added for each, and glitch power is left out.

.. figures: Vt sign-off (signoff/rdr_vt.toml) -- power check, Vt column
.. figures: closed sign-off (signoff/rdr.toml) -- power check, closed column

.. list-table::
   :header-rows: 1

   * - Part
     - Vt sign-off
     - Closed sign-off
   * - Total
     - 65.61 mW
     - 65.68 mW
   * - Memories (ten)
     - 46.60 mW
     - 46.60 mW
   * - Sequential
     - 9.06 mW
     - 9.06 mW
   * - Combinational
     - 6.61 mW
     - 6.69 mW
   * - Clock
     - 3.33 mW
     - 3.33 mW
   * - Internal, switching, leakage
     - 41.78, 7.48, 1.342 mW
     - 41.83, 7.50, 1.347 mW
   * - Energy of the workload
     - 4,595 nJ
     - 4,600 nJ

The internal, switching and leakage parts add up to 50.6 mW; the other
15.0 mW of the total matches the 1.5 mW added for each of the ten memories.
At 0.7 V the total of the Vt sign-off is a mean current of about 94 mA.

Scan
====

Scan is full: every flip-flop but the eight of the two reset synchronizers
is a scan flip-flop. ``scan_in[i]`` feeds chain ``i`` and ``scan_out[i]`` ends
it.

.. figures: make own-checks on the closed layout (build/own-checks.log) -- chain lengths, clocks and inversions of build/flow/scan_chains.txt; not in either sign-off report

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops each
     - Inverting (scan_out is the inverse of what entered)
   * - 0, 2, 5, 7, 10, 12
     - ``clk``
     - 608
     - none
   * - 1, 3, 4, 6, 8, 9, 11, 13, 14
     - ``clk``
     - 609
     - all
   * - 15
     - ``cfg_clk``
     - 82
     - no

The 9,211 scan flip-flops are the 9,219 registers of the Vt sign-off less
the eight of the reset synchronizers. The chain lengths and inversions are
the layout flow's chain list of the closed layout, and ``make own-checks``
shifted every chain in simulation of the closed layout's final netlist. They
are not sign-off figures, and the shift was not simulated on the Vt-recovered
netlist; the ECO changed no logic there (the Vt sign-off's ``frozen`` check:
3,086 cells resized, no logic, port, pin or clock tree change).

Shift mode (``constraints/rdr.sdc``, mode ``shift``):

- ``test_mode`` = 1 and ``scan_en`` = 1, held by case analysis; every clock
  gate is open and the reset synchronizers are bypassed.
- ``clk`` and ``cfg_clk`` both at 10 ns, with the same uncertainty and
  derates as ``func``.
- ``scan_in`` and ``scan_out`` have 20% of the period outside the block,
  2,000 ps for input and output (minimum 0), against the mean arrival of the
  chain's clock; the other ports keep their ``func`` budgets.
- The resets are bounded to 10 ns from the pin.

The block's shift-mode slack is in the table above (Vt sign-off); the models
do not hold ``shift`` mode, so the parent times shift flat or relies on
that sign-off and the 2,000 ps budgets.

Vt census and leakage
=====================

The Vt recovery ECO swapped 3,086 logic cells of the closed layout to their
RVT twins in place, on the same wires, with no slack lost in either mode at
any corner (Vt sign-off, its ``frozen`` check and ``make vt-check``). The
numbers below are those of the run record
(``runs/vt_recovery.rst``); they will be refreshed from the release run.

.. figures: make vt-check of the Vt sign-off (make vt-signoff, scripts/compare_vt.py) -- census before, on build/flow/final.v
.. figures: make vt-check of the Vt sign-off (make vt-signoff, scripts/compare_vt.py) -- census after, on build/flow/vt/final.v

.. list-table::
   :header-rows: 1

   * - Census
     - Cells
     - LVT
     - RVT
     - SLVT
     - RVT share
     - SLVT share
     - Run
   * - Before the ECO (closed layout)
     - 50,200
     - 19,655
     - 28,096
     - 2,449
     - 56.0%
     - 4.9%
     - ``make vt-check``, Vt sign-off
   * - After the ECO (released layout)
     - 50,200
     - 16,948
     - 31,182
     - 2,070
     - 62.1%
     - 4.1%
     - ``make vt-check``, Vt sign-off

.. figures: closed sign-off (signoff/rdr.toml) -- leakage at TT and power on the workload, before
.. figures: Vt sign-off (signoff/rdr_vt.toml) -- leakage at TT and power on the workload, after
.. figures: Vt recovery stage (make vt, second layout; build/flow/vt/reports/vt_recovery.txt) -- leakage in the stage's timer, before and after, the memories' and the cells' parts

.. list-table::
   :header-rows: 1

   * - Figure at TT
     - Before
     - After
     - Run
   * - Leakage, sign-off
     - 1.3474 mW
     - 1.3423 mW
     - closed sign-off (before), Vt sign-off (after)
   * - Leakage, the stage's timer
     - 1.3416 mW
     - 1.3372 mW
     - Vt recovery stage
   * - of which the ten memories
     - 1.289 mW
     - 1.289 mW
     - Vt recovery stage
   * - of which the cells
     - 52.6 uW
     - 48.2 uW (8% less)
     - Vt recovery stage
   * - Power on the workload
     - 65.68 mW
     - 65.61 mW
     - closed sign-off (before), Vt sign-off (after)

The memories give almost all of the leakage, on their typical-only view,
and the swaps do not touch them.

What was not checked
====================

- The memory has a typical-only view. Its timing at SS and FF is the
  typical view derated by 10%, in the sign-off and in both models; the power
  and IR drop figures take it at TT with 1.5 mW added for each memory. They
  are estimates.
- DRC ran on a sample of the die's windows, 59 of 294, in both runs; the rest
  of the die was not checked by the deck. 32,472 markers in 14 rules that
  stock blocks break too were not judged (both runs).
- The kit has no antenna rules (the antenna check did not apply) and no LVS
  deck: LVS traced the GDS's metal and vias to the cells' pins, with no
  device extraction.
- The ten memories are black boxes in the GDS, with no layout; DRC and LVS
  took them as their LEF pins. The parent's GDS merge must supply their
  layout.
- The IR drop is static, with ideal supplies at the M9 pins. Dynamic drop
  and current density were not judged.
- One set of RC rules serves every corner, so the wire capacitance is the
  same at SS, TT and FF (47.81 pF, Vt sign-off).
- There is no TT model, and the models hold ``func`` mode only (Timing
  models).
- The capture cycle of a scan test (``test_mode`` = 1, ``scan_en`` = 0) is
  not a mode of the constraints and was not timed; neither was any switching
  of ``test_mode`` or ``scan_en``, which case analysis holds constant.
- The equivalence checks compared the layout with ``scan_en`` at 0 only, and
  did not compare ``scan_out``. The proof against the RTL left 1,267 of
  28,818 compare points to 20,000 random cycles (Vt sign-off).
- The scan shift was simulated on the closed layout's netlist only (Scan).
- Slack per port group is not measured (Slack at the ports).
- The keep-out is a recommendation; no check across the block's boundary with
  parent shapes has been run.
- The Vt recovery stage timed ``func`` mode only; the Vt sign-off judged both
  modes.
