=======================
rdr: integration notes
=======================

``rdr`` is a hard macro for ASAP7 at 1.125 GHz, with a pin-compatible speed
grade at 1.25 GHz (Speed grade, at the end). These notes give what the
engineer who places it in its parent needs, and they list what was not
checked. The ports and their behaviour are specified in the interface
specification, the floorplan inside the block in the floorplan chapter.

The released layout is the Vt-recovered one, ``build/flow/vt/final.def``,
made by ``make vt`` from the closed layout ``build/flow/final.def``. Its
hand-off views are built by ``make handoff`` into ``build/handoff/``. The LEF
and both Liberty models are also committed under ``views/``, and the rebuilt
check of the release run of the Vt-recovered layout holds the committed
copies equal to the rebuilt ones.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Contents
   * - ``rdr.lef``
     - Abstract with size, pins, supply pins and obstructions (also
       ``views/rdr.lef``)
   * - ``rdr.gds``
     - Layout, with the ten memories as black boxes (see What was not
       checked)
   * - ``rdr_slow.lib``, ``rdr_fast.lib``
     - Timing models at SS and FF in ``func`` mode (also under ``views/``)
   * - ``rdr.v``, ``rdr.spef``
     - Netlist and the extraction that sign-off makes, for timing the block
       flat
   * - ``rdr_func.sdc``, ``rdr_shift.sdc``
     - The block's constraints in ``func`` and ``shift`` mode, resolved
   * - ``vt_census.txt``
     - Vt census before and after the ECO, with the stage's slack and
       leakage, the spare cells counted apart
   * - ``spare_map.txt``
     - The spare cells of the layout (instance, cell, position,
       orientation), written by the floorplan check as it holds them to
       their plan

The two SDC files are ``constraints/rdr.sdc`` as the timer wrote it for each
mode on the released layout. Every value is a number (times in ps, loads in
fF), and no script is sourced, so any SDC reader takes them. The port budgets
are referenced to the clock pin of the port register whose arrival lies
nearest the mean (``-reference_pin``), one register for ``clk`` and one for
``cfg_clk``. The files differ only in the clock periods, the bounds that
follow them, the case analysis of ``test_mode`` and ``scan_en`` and the scan
budgets (Scan). Note that ``set_driving_cell`` names the kit's SS buffer
library (``asap7sc7p5t_INVBUF_RVT_SS_nldm_211120``) at every corner, so a
timer at TT or FF must load that library as well.

Figures and their runs
======================

Every measured figure below names the run that made it. Both sign-off runs
of the 1.125 GHz configuration are those of release 1.2 (commit 5cdf208, run
record Release runs), made at the release bars (``--release``) on a clean
clone. Their figures equal those of releases 1.1 and 1.0, on the same
layout:

.. list-table::
   :header-rows: 1
   :widths: 20 18 32 30

   * - Name used here
     - Configuration
     - Layout judged
     - Report
   * - release run of the closed layout
     - ``signoff/rdr.toml``
     - ``build/flow/final.def``, the closed layout with its scan chains
       reordered by clock leaf (run record Scan order by clock leaf)
     - ``build/signoff/rdr/report.json``, SIGNOFF PASS, 29 checks passed
   * - release run of the Vt-recovered layout
     - ``signoff/rdr_vt.toml``
     - ``build/flow/vt/final.def``, the third layout of the run record Vt
       recovery ECO
     - ``build/signoff/rdr_vt/report.json``, SIGNOFF PASS, 31 checks passed

Each report records the digests of the files it judged, and those of the
constraints match the files now in the checkout. The layouts and models of
those runs are release 1.2's; release 1.9 lays out every macro again, with
the same pins, abstract and constraints, and its measured figures are in
Release 1.9, at the end.
Figures that are the same in both runs are given once, from the release run
of the Vt-recovered layout. Figures from other commands name the command.
Budgets, limits and settings are not measured and name the file that sets
them.

Outline and placement
=====================

.. list-table:: Outline, placement check of both release runs
   :header-rows: 1

   * - Quantity
     - Value
     - Source
   * - Die (the macro's size)
     - 138.240 um x 205.200 um, 28,366.8 um2
     - ``SIZE`` of ``rdr.lef``, placement check
   * - Origin
     - the lower left corner of the die (``FOREIGN rdr 0 0``)
     - ``rdr.lef``
   * - Core
     - 133.920 um x 200.880 um, 26,901.8 um2, from (2.160, 2.160) to
       (136.080, 203.040)
     - placement check, ``flow/floorplan.json``
   * - Margin between core and die
     - 2.16 um on every side
     - ``flow/floorplan.json``
   * - Class, orientation
     - ``CLASS BLOCK``. No ``SYMMETRY`` is declared, so place it in
       orientation N only.
     - ``rdr.lef``
   * - Utilization (cells, taps, memories over the core)
     - 54.9%
     - placement check

The pin plan assumes orientation N: the descriptor and patch links enter on
the north edge, the refined detections, registers, clocks, resets and scan
leave on the south edge, and the fronthaul bus enters on the west edge and
leaves on the east edge.

The block has no cell or row in its 2.16 um margin, and its supply grid
reaches at most 0.03 um into it (``build/flow/vt/final.def``). Signal wires
may run in it, and every signal pin lies in it.

Keep-out around the block
-------------------------

Leave a placement keep-out of 1.08 um along all four edges of the die. It is
the margin that the block itself leaves at the pin edges of its own
memories, and every edge of ``rdr`` carries pins. It keeps the parent's rows,
their M1 and M2 rails and their taps off the place where the parent's wires
land on the pins. The parent's rows that end at the keep-out need their own
end caps and taps within the kit's 30 um. Nothing else is needed by the
block, whose cells stand at least 2.16 um and whose supply shapes stand at
least 2.13 um inside its edge. This is a recommendation. No design rule check
across the boundary, with parent shapes around the block, has been run.

Routing blockages
=================

The abstract obstructs the whole die on M1 to M9 and on the Vt implant
layers (LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP). On M5, M6 and M9 the pins,
which lie inside that obstruction, are the only shapes that the parent may
connect to.

.. list-table:: Layers, routing check of both release runs
   :header-rows: 1
   :widths: 12 48 18 22

   * - Layer
     - Inside the block
     - In ``rdr.lef``
     - The parent over the block
   * - M1
     - Cell pins and supply rails, no routed wire (0 um of signal wire)
     - obstructed
     - nothing
   * - M2 to M7
     - Signals (``flow/floorplan.json``: M2 to M7, clocks M4 to M7), M2
       rails, M5 to M7 supply straps, the signal pins on M5 and M6
     - obstructed, with signal pins on M5 and M6
     - nothing but wires to the pins
   * - M8
     - Supply mesh only, 0 um of signal wire
     - obstructed
     - nothing
   * - M9
     - Supply mesh only, whose vertical straps are the supply pins
     - obstructed, with the supply pins
     - its supply, on the supply pins only (Power)
   * - above M9 (V9, Pad)
     - nothing (0 nets above M9)
     - not obstructed
     - free, as far as the block goes

The routing check finds 0 nets above M7 and 0 above M9, with 0 um of signal
wire on M1, M8 and M9. Parent signals therefore go around the block. The
fronthaul bus crosses it inside, on its own pins.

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

The pin table is made from the committed LEF by ``make pin-table`` and
compared with the layout by ``make pin-table-check``, which also feeds the
generator damaged copies of the abstract and of the floorplan settings and
requires it to reject each.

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
spread is the largest distance of any port register from that mean. The
release run of the closed layout gives the same figures to the last digit.

.. list-table:: Clocks check, release run of the Vt-recovered layout
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion delay
     - Spread at the port registers
     - Limit of the spread
   * - ``clk``
     - SS
     - 233.2 ps
     - 17.6 ps (818 port registers)
     - 44.45 ps (5% of the period)
   * - ``clk``
     - TT
     - 173.3 ps
     - 15.3 ps
     - 44.45 ps
   * - ``clk``
     - FF
     - 139.7 ps
     - 14.1 ps
     - 44.45 ps
   * - ``cfg_clk``
     - SS
     - 62.4 ps
     - 0.81 ps (79 port registers)
     - 250 ps
   * - ``cfg_clk``
     - TT
     - 45.9 ps
     - 0.75 ps
     - 250 ps
   * - ``cfg_clk``
     - FF
     - 36.7 ps
     - 0.72 ps
     - 250 ps

In ``shift`` mode the arrivals are the same and the limit of the spread is
0.5 ns. The trees reach 9,229 clock pins, the 9,219 registers and the ten
memories. The report's clock skew figure is 30.5 ps, and the clock slew at
TT is at most 30.5 ps against 60 ps allowed. No script of the project
repeats these clock figures, which are the sign-off command's alone.

Balancing the parent's tree
---------------------------

The port budgets below count from the mean arrival at the port registers,
not from the clock pin. Balance the parent's tree so that the parent's
registers that talk to the block are clocked when the block's port
registers are. Treat the ``clk`` pin as a sink with an insertion delay of
233.2 ps at SS, 173.3 ps at TT and 139.7 ps at FF (release run of the
Vt-recovered layout). Both timing models carry the tree as clock-tree-path
arcs on ``clk`` and ``cfg_clk``, so a parent clock tree tool that reads them
balances to the block by itself. Any difference between the parent's arrival
and the block's mean comes straight off a budget. A late parent clock takes
from the setup side of the input budgets and the hold side of the output
budgets, an early one from the hold side of the inputs and the setup side of
the outputs. The 17.6 ps spread inside the block is covered by the block's
own sign-off and need not be budgeted again.

The configuration clock
-----------------------

``cfg_clk`` is asynchronous to ``clk`` and needs no phase relation to it.
The only paths between the two domains are inside the block, through the
register port's two-flop synchronizers, and are bounded there
(``constraints/rdr.sdc``). The parent builds the ``cfg_clk`` tree on its own,
balanced to the 62.4 ps (SS, release run of the Vt-recovered layout) of the
block's configuration port registers, and declares the two clocks
asynchronous for anything of its own. Both clocks must run throughout a reset
(Resets).

Timing contract at the ports
============================

The budgets are those of ``constraints/rdr.sdc``, held by the limits of
``signoff/rdr.limits.toml``. An input budget is the latest time after the
reference (the mean arrival of the port's clock at the block's port
registers) at which the parent may present new data at the pin, and the
earliest at which it may change it. An output budget is the time that the
parent keeps for itself after the pin, its own setup included. Its minimum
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
     - 20% of the period, 177.8 / 0 ps in ``func`` and 2,000 / 0 ps in
       ``shift``
     - the same
     - the rest
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``cfg_clk``
     - 20% of the period, 1,000 / 0 ps in ``func`` and 2,000 / 0 ps in
       ``shift``
     - the same
     - the rest
   * - ``rst_n``, ``cfg_rst_n``
     - none
     - asynchronous. The wire to the first synchronizer stage is bounded
       to one period of its clock, and hold is not checked.
     -
     -
   * - ``test_mode``, ``scan_en``
     - none
     - constant in each mode (case analysis), 0 in ``func`` and 1 in
       ``shift``
     -
     -

The block's part is the period less the budget, and the block's setup, clock
uncertainty and 5% derates come out of it. ``refined_ready`` is the one input
that is not registered right inside the block. It drives the load enable of
the output register and the pop of the output queue in the same cycle.

Drivers and loads
-----------------

The budgets hold for the driver and load that the block was signed off with
(``constraints/rdr.sdc``, ``signoff/rdr.limits.toml``). Every input, ``clk``
and ``cfg_clk`` included, is driven by a ``BUFx2_ASAP7_75t_R``, and every
output is loaded with 5 fF. A parent that drives a pin more weakly, or loads
an output with more than 5 fF of wire and pins, must time that port with its
own driver and load through the models, which take both from the parent.

Slack at the ports
------------------

Sign-off reports the worst path of each kind, not the slack of each port
group. The worst paths that touch ports:

.. list-table:: Slack check, release run of the Vt-recovered layout
   :header-rows: 1
   :widths: 34 16 50

   * - Check
     - Slack
     - Path
   * - Output setup, ``func``, SS
     - +141.3 ps
     - ``u_passthru.out_data[41]`` to ``fh_out_data[41]``
   * - Setup, ``func``, TT (worst of all paths)
     - +190.6 ps
     - ``patch_valid`` to ``u_intake.patch_skid[1][52]``
   * - Setup, ``func``, FF (worst of all paths)
     - +239.9 ps
     - ``refined_ready`` to ``u_outq.refined_data[6]``
   * - Hold, ``func`` and ``shift``, FF (worst of all paths)
     - +5.8 ps
     - ``fh_in_data[169]`` to ``u_passthru.mid_data[169]``
   * - Output hold, ``func`` and ``shift``, FF
     - +42.3 ps
     - ``u_outq.refined_data[4]`` to ``scan_out[0]``

The release run of the closed layout gives the same paths and slacks, except
that its output hold at FF is +38.9 ps on the same path, because the ECO
swapped cells on that path (Vt census and leakage).

The hold margin of the fronthaul inputs is the smallest in the block. Data
on ``fh_in_`` must not change before the reference, as the minimum budget of
0 says, and has no more than 5.8 ps to spare at FF. The block meets the
minimum input budgets of 0 with hold delay cells behind the input pins,
counted by ``python3 scripts/count_hold_cells.py build/flow/vt/final.v``:

.. list-table:: Hold delay cells of the released netlist
   :header-rows: 1

   * - Group
     - Cells
   * - Fronthaul inputs
     - 433
   * - Descriptor and patch link inputs
     - 153
   * - Register port inputs
     - 45
   * - Scan inputs
     - 17
   * - Fronthaul outputs
     - 1
   * - Inside the block (memory inputs, scan chains, register to register)
     - 1,044
   * - Total
     - 1,693

The specification's Timing plan, Hold repair, gives the cause of each group,
and the run record Scan order by clock leaf how the scan chains' cells were
cut from 1,284 to 204. The cells at the inputs follow from the budgets and
are sized for a parent that changes the data no earlier than the reference.

Slack by mode and corner over all paths (ns), release run of the
Vt-recovered layout:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - ``func``
     - +0.019
     - +0.191
     - +0.240
     - +0.028
     - +0.016
     - +0.006
   * - ``shift``
     - +7.544
     - +7.602
     - +7.636
     - +0.028
     - +0.016
     - +0.006

The release run of the closed layout gives the same figures, with a worst
setup slack in ``func`` at SS of +18.7 ps against +19.0 ps.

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

Each model holds setup and hold constraints at the inputs, clock-to-output
arcs, the clock-tree-path arcs of both clocks, and the minimum pulse width
and period. It is made in ``func`` mode from ``constraints/rdr.sdc`` less
its driving cells (``flow/views.tcl``, ``flow/backend.mk``), so
``test_mode`` and ``scan_en`` have no arcs and ``shift`` mode is not in it.
Path exceptions given with ``-through`` or ``-to`` are left out, as the
model writer's log warns. Both corners read the memory's typical-only view,
derated by 10%.

Each corner is timed on two extractions: the router's, and sign-off's,
which the views stage makes again with OpenRCX (``flow/rcx.tcl``). On each,
the model writer makes a model, and the block is timed flat with its full
constraints for the arrivals of the two reference registers and for the
setup and hold constraint of each input port.
``scripts/adjust_model.py`` then makes the hand-off model from the two. The
first comment lines of each Liberty file give the terms that it applied.

- The clock-to-output arcs carry the block's 5% derates: the late arc is
  scaled by 1.05 and the early arc by 0.95. The writer derates the setup
  and hold constraints, but not these arcs.
- The arcs of each clock carry the difference between the block's reference
  register and the derated mean arrival (table below). The late term is the
  register's late arrival less 1.05 of the mean, the early term 0.95 of the
  mean less its early arrival. Setup constraints and late clock-to-output
  arcs are increased by them, hold constraints are increased and early
  clock-to-output arcs decreased.
- Each setup and hold table of an input port is offset by its slew term:
  flat timing at the constraints' driving cells (``BUFx2`` on every input,
  the clock ports included) gives the constraint, counted as the writer
  counts it, and the table is shifted so that it takes that value at those
  two slews. The writer carries one slew a pin, the larger of rise and
  fall, so it overstates a constraint where a path's two slews differ. On
  release 1.9's layouts the term is -6.2 to -6.4 ps at SS (-2.4 ps at FF)
  on the compact derivative's ``desc_valid`` setup tables, -1.7 ps at SS on
  the spin's, and at most 0.09 ps in magnitude on every other table of every
  macro (``rdr_slow.terms.json`` and ``rdr_fast.terms.json`` of the views
  stage, development build of 65bcd3a). Away from those slews the tables keep the writer's slopes, so a
  parent that drives an input with far slower edges than ``BUFx2`` should
  allow for that.
- The model of each extraction is taken onto the same index values, and
  the worse value of the two stands in every table.

.. list-table:: Reference terms in the models (ps)
   :header-rows: 1

   * - Corner, extraction
     - ``clk`` late
     - ``clk`` early
     - ``cfg_clk`` late
     - ``cfg_clk`` early
   * - SS, router's
     - +6.05
     - +7.19
     - +3.27
     - +2.53
   * - SS, sign-off's
     - +8.65
     - +8.65
     - +2.92
     - +2.92
   * - FF, router's
     - +3.38
     - +5.02
     - +1.43
     - +1.12
   * - FF, sign-off's
     - +4.33
     - +4.33
     - +1.29
     - +1.28

The models therefore assume a parent that clocks its registers at the
block's ports at the mean arrival given in Insertion delay and spread, 5% late
where it launches into the block and 5% early where it captures from it.
They already carry the block's own 5% derates, so the parent must not derate
the ``rdr`` cell again (for example ``set_timing_derate -cell_delay
-early 1.0`` and ``-late 1.0`` on ``[get_lib_cells rdr_slow/rdr]``, and the
same with ``-cell_check``). The parent's driver on each input and its load
on each output come from the parent (Drivers and loads). The models leave
out the common-path credit that flat timing takes between a port register
and the reference register, because no register of the parent shares the
block's clock path below the pin, so the outputs read 3 to 14 ps less slack
through the models than flat.

``make read-views`` reads the hand-off views back (``flow/read_views.tcl``,
``scripts/view_wrapper.py``, ``scripts/compare_views.py``,
``scripts/path_terms.py``) into ``build/readback/``. The LEF is
138.24 um x 205.2 um with ``VDD`` and ``VSS`` on M9. Each model has arcs on
25 of its 27 signal pins and buses, all but ``test_mode`` and ``scan_en``.
Each port group is timed through each model, in a parent of one block
clocked as above at the mean arrivals that the sign-off run measured, and
flat on the router's extraction and on the sign-off run's own. The model's
slack must be no more than 1 ps above the lesser flat slack and no more than
20 ps below it; the writer's unadjusted model fails that bound on all 40
checks.

.. list-table:: Model slack less the lesser flat slack, make read-views after the release run of release 1.1 (ps)
   :header-rows: 1

   * - Ports
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - inputs of ``clk`` (links, ``refined_ready``, fronthaul, scan)
     - +0.4
     - +0.4 to +0.5
     - +0.2 to +0.3
     - +0.1 to +0.2
   * - outputs of ``clk``
     - -11.1 to -14.4
     - -11.0 to -14.0
     - -6.1 to -7.0
     - -5.8 to -6.1
   * - ``reg_in``
     - +0.5
     - +0.4
     - +0.3
     - +0.1
   * - ``reg_out``
     - -11.6
     - -11.5
     - -4.6
     - -3.0

The scan groups also hold ``scan_in[15]`` and ``scan_out[15]`` on
``cfg_clk`` and are counted with ``clk``. The +0.2 to +0.5 ps on the inputs
is the clock port's driver, which the block's timing derates and the
read-back's parent does not. The run record Timing models accounts for each
term on the worst paths.

A parent may instead time the block flat, with ``rdr.v`` and ``rdr.spef``
(the extraction that sign-off makes) in place of a model, and the block's
derates and exceptions from ``rdr_func.sdc``. That gives the common-path
credit back, and it is the way to time the block at TT.

There is no TT model. TT is covered by the block's own flat sign-off at TT,
in both modes and against the same budgets (table above). The SS and FF
models have not been shown to bound TT.

Resets
======

``rst_n`` resets the compute domain and ``cfg_rst_n`` the configuration side
of the register port. Both are active low and asynchronous. Each enters only
the first stage of its reset synchronizer, which asserts and releases on its
own clock.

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
- Both clocks run throughout a reset. Do not stop or gate ``clk`` or
  ``cfg_clk`` while either reset is low.
- Either clock may be stopped and restarted while both resets are high. Its
  domain keeps its state and resumes with it.
- ``rst_n`` must also reset the upstream sender of ``desc_`` and ``patch_``
  (the FFT/CFAR block), which restarts after it with a descriptor and the
  first beat of a patch. A sender left in mid-patch would splice every later
  patch (design review, R6). Give the sender the same reset as the block.
- ``cfg_rst_n`` must also reset the register requester.
- ``desc_ready``, ``patch_ready`` and ``refined_valid`` are low from the 4th
  rising edge of ``clk`` after ``rst_n`` falls until at least the 4th after it
  rises, and ready rises by the 8th. ``reg_ack`` is low from the 4th rising
  edge of ``cfg_clk`` after ``cfg_rst_n`` falls.
- No reset touches the fronthaul pass-through. It carries ``fh_in_`` to
  ``fh_out_`` through either reset. After power-up its two stages hold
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
203.049 um. In the grid settings (``flow/floorplan.json``, ``flow/pdn.tcl``)
this is the M9 mesh at a pitch of 10.8 um with an offset of 2.7 um from the
core's corner. Below it the block has an M8 mesh at the same pitch, M5 to M7
straps and M1 and M2 rails (floorplan chapter, Power grid).

The parent lands on these straps and nowhere else. Its M9 straps run over
them at their x, and it may drop vias from the layer above M9 onto them.
Place the block so that its straps fall on the parent's M9 grid. With a
parent grid of the same 10.8 um pitch, the block's x origin is a parent
``VSS`` strap's centre less 4.860 um. The abstract obstructs M9 everywhere
else on the die, also over the 2.151 um between each strap's end and the
north and south edges, where the layout itself has no M9. A parent strap
carried across the edge onto a pin crosses that obstruction in the abstract
only.

The supply is 0.7 V at TT (in the IR figures below, 7.08 mV is 1.011%),
0.63 V at SS and 0.77 V at FF (the models).

Static IR drop
--------------

The static drop is computed at the power on the workload at TT, with ideal
supplies at the block's M9 supply pins, with 1.5 mW for each memory
(``signoff/rdr.limits.toml``) on the memory's typical-only view. It is an
estimate.

.. list-table:: IR check of the release runs
   :header-rows: 1

   * - Rail
     - Layout
     - Drop in the block
     - Where
     - Left for the parent of the 2.5%
   * - ``VSS``
     - Vt-recovered
     - 1.011% (7.08 mV)
     - at ``clkbuf_0__009871_``, (103.194, 110.7) um
     - 1.48% (10.4 mV)
   * - ``VDD``
     - Vt-recovered
     - 0.897% (6.28 mV)
     - at ``clkbuf_0__009871_``, (103.194, 110.97) um
     - 1.60% (11.2 mV)
   * - ``VSS``
     - closed
     - 1.012% (7.085 mV)
     - the same place
     - 1.48%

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
70,038.8 ns. The figures are estimates, because the memories are on their
typical-only view with 1.5 mW added for each, and glitch power is left out.

.. list-table:: Power check of the release runs
   :header-rows: 1

   * - Part
     - Vt-recovered layout
     - Closed layout
   * - Total
     - 65.62 mW
     - 65.69 mW
   * - Memories (ten)
     - 46.60 mW
     - 46.60 mW
   * - Sequential
     - 9.09 mW
     - 9.09 mW
   * - Combinational
     - 6.59 mW
     - 6.67 mW
   * - Clock
     - 3.34 mW
     - 3.34 mW
   * - Internal, switching, leakage
     - 41.77, 7.51, 1.342 mW
     - 41.83, 7.52, 1.347 mW
   * - Energy of the workload
     - 4,596 nJ
     - 4,601 nJ

The internal, switching and leakage parts add up to 50.6 mW. The other
15.0 mW of the total matches the 1.5 mW added for each of the ten memories.
At 0.7 V the total of the Vt-recovered layout is a mean current of about
94 mA.

Scan
====

Scan is full: every flip-flop but the eight of the two reset synchronizers
is a scan flip-flop. ``scan_in[i]`` feeds chain ``i`` and ``scan_out[i]`` ends
it.

.. list-table:: Chains of the released netlist, make scan-check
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

The 9,211 scan flip-flops are the 9,219 registers of the release runs less
the eight of the reset synchronizers. The chains are those of the layout
flow's chain list ``build/flow/scan_chains.txt``, reordered by clock leaf
with their heads, tails and lengths kept. ``make scan-check
SIM_NETLIST=build/flow/vt/final.v`` shifted every chain in simulation of the
released netlist, found the chains of the list with the inversions above,
and passed. This is not a sign-off check.

Shift mode (``constraints/rdr.sdc``, mode ``shift``, and ``rdr_shift.sdc``):

- ``test_mode`` = 1 and ``scan_en`` = 1, held by case analysis. Every clock
  gate is open and the reset synchronizers are bypassed.
- ``clk`` and ``cfg_clk`` both at 10 ns, with the same uncertainty and
  derates as ``func``.
- ``scan_in`` and ``scan_out`` have 20% of the period outside the block,
  2,000 ps for input and output (minimum 0), against the mean arrival of the
  chain's clock. The other ports keep their ``func`` budgets.
- The resets are bounded to 10 ns from the pin.

The block's shift-mode slack is in the table above. The models do not hold
``shift`` mode, so the parent times shift flat or relies on the block's
sign-off and the 2,000 ps budgets.

Vt census and leakage
=====================

The Vt recovery ECO swapped 3,121 logic cells of the closed layout to their
RVT twins in place, on the same wires. The stage timed ``func`` and
``shift`` at SS, TT and FF. No worst slack of either mode fell at any corner
in the two release runs, and the frozen check of the release run of the
Vt-recovered layout found 3,121 cells resized and none added, removed or
moved, with no change to the ports, logic, clock tree, pins or any layer
from M1 to M9. Of the 1,539 cells at the ports (the fan-in of every output
and the cells on input nets), 420 were candidates and 378 of them were
swapped (stage report ``build/flow/vt/reports/vt_recovery.txt``).

.. list-table:: Census, build/handoff/vt_census.txt (make handoff)
   :header-rows: 1

   * - Census
     - Cells
     - LVT
     - RVT
     - SLVT
     - RVT share
     - SLVT share
   * - Before the ECO (closed layout)
     - 49,127
     - 19,612
     - 27,097
     - 2,418
     - 55.2%
     - 4.9%
   * - After the ECO (released layout)
     - 49,127
     - 16,836
     - 30,218
     - 2,073
     - 61.5%
     - 4.2%

``scripts/compare_vt.py`` on the two release reports gives the same census
and no slack lost.

.. list-table::
   :header-rows: 1

   * - Figure at TT
     - Before
     - After
     - Run
   * - Leakage, sign-off
     - 1.3469 mW
     - 1.3421 mW
     - the two release runs
   * - Leakage, the stage's timer
     - 1.3411 mW
     - 1.3369 mW
     - Vt recovery stage
   * - of which the ten memories
     - 1.289 mW
     - 1.289 mW
     - Vt recovery stage
   * - of which the cells
     - 52.1 uW
     - 47.9 uW (8% less)
     - Vt recovery stage
   * - Power on the workload
     - 65.69 mW
     - 65.62 mW
     - the two release runs

The memories give almost all of the leakage, on their typical-only view,
and the swaps do not touch them.

Speed grade
===========

The speed grade ``rdr_1250`` is the same block at 1.25 GHz, for a faster
grade of the radio unit. It is pin-compatible with the release: the same
outline, pins, supply pins, keep-out, scan chains, resets and register
map, and the same RTL, so a parent can take either macro in the same place.
Its abstract, ``build/handoff_1250/rdr.lef``, equals ``views/rdr.lef``
byte for byte. What differs is the clock, the budgets, the clock tree's
insertion delay, the timing models, and power and IR drop. This section
gives those; everything else above holds for both grades.

The grade's layout is built by ``make GRADE=1250`` into
``build/flow_1250`` and its hand-off by ``make GRADE=1250 handoff-grade``
(or ``make handoff``, which builds both grades) into ``build/handoff_1250``,
with the same file names as the release's. Its LEF and Liberty models are
committed as ``views/rdr_1250.lef``, ``views/rdr_1250_slow.lib`` and
``views/rdr_1250_fast.lib``; the cell in them is ``rdr``, as in the
release's, so a parent loads one grade's models or the other's. Its SDC is
``constraints/rdr.sdc`` read with ``RDR_GRADE=1250``, and the hand-off SDC
files are resolved with the grade's numbers.

The figures below come from the grade's release runs (``signoff/rdr_1250.toml``
for the closed layout, ``signoff/rdr_1250_vt.toml`` for the Vt-recovered
one, which is the grade's released layout; run record Release runs).

Clocks of the grade
-------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, ``func``
     - Insertion delay SS / TT / FF
     - Spread at the port registers, SS
     - Limit of the spread
   * - ``clk``
     - 0.800 ns (1.25 GHz)
     - 241.3 / 178.0 / 142.4 ps
     - 14.3 ps (819 port registers)
     - 40 ps (5% of the period)
   * - ``cfg_clk``
     - 5.0 ns (200 MHz)
     - 65.6 / 48.6 / 39.0 ps
     - 1.6 ps (79 port registers)
     - 250 ps

The uncertainty (25 ps for setup, 8 ps for hold) and the ``shift`` mode's
10 ns are the release's. The ``clk`` insertion delay is 8.1 ps longer at SS
than the release's (233.2 ps), 4.7 ps at TT and 2.7 ps at FF. A parent
whose tree was balanced to the release's ``clk`` pin loses that much from
the budgets (a late parent clock from the setup side of the inputs and the
hold side of the outputs) unless it is balanced again to the grade's
figures. Both grades' models carry their trees as clock-tree-path arcs, so
a tree tool that reads the models balances to either.

Timing contract of the grade
----------------------------

Each interface keeps its share of the cycle (specification, Speed grade),
from the same reference: the mean arrival of the port's clock at the port
registers. Minimum delays are 0.

.. list-table::
   :header-rows: 1
   :widths: 36 10 18 18 18

   * - Ports
     - Clock
     - Input, max / min
     - Output, max / min
     - The block's part
   * - ``desc_``, ``patch_`` inputs
     - ``clk``
     - 320 / 0 ps
     -
     - 480 ps
   * - ``desc_ready``, ``patch_ready``
     - ``clk``
     -
     - 320 / 0 ps
     - 480 ps
   * - ``refined_ready``
     - ``clk``
     - 400 / 0 ps
     -
     - 400 ps
   * - ``refined_valid``, ``refined_data``
     - ``clk``
     -
     - 400 / 0 ps
     - 400 ps
   * - ``fh_in_valid``, ``fh_in_data``
     - ``clk``
     - 360 / 0 ps
     -
     - 440 ps
   * - ``fh_out_valid``, ``fh_out_data``
     - ``clk``
     -
     - 400 / 0 ps
     - 400 ps
   * - ``reg_`` ports
     - ``cfg_clk``
     - 2,250 / 0 ps
     - 2,250 / 0 ps
     - 2,750 ps
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 20% of the period, 160 / 0 ps in ``func``, 2,000 / 0 ps in ``shift``
     - the same
     - the rest

Drivers and loads are the release's (a ``BUFx2_ASAP7_75t_R`` on every
input, 5 fF on every output).

Slack of the grade
------------------

.. list-table:: Slack by mode and corner over all paths (ns), release run of the grade's Vt-recovered layout
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - ``func``
     - +0.019
     - +0.177
     - +0.235
     - +0.023
     - +0.014
     - +0.004
   * - ``shift``
     - +7.553
     - +7.607
     - +7.639
     - +0.023
     - +0.014
     - +0.004

The worst setup path at SS is inside CLEAN (``zn_q`` to ``qq_hi``); the
worst hold path at FF is again a fronthaul input (``fh_in_data[204]`` to
``u_passthru.mid_data[204]``), +3.9 ps, the grade's smallest margin, 1.9 ps
less than the release's. Data on ``fh_in_`` must not change before the
reference in either grade. The read-back's flat timing gives each port
group's slack on both extractions (``build/readback_1250/compare.txt``,
``make GRADE=1250 read-views``); the link inputs, the grade's first concern
in review (S1), keep +59.9 ps of setup at SS on the router's extraction and
+61.7 ps on sign-off's.

Timing models of the grade
--------------------------

``views/rdr_1250_slow.lib`` and ``views/rdr_1250_fast.lib`` are made as the
release's (Timing models above): the writer's model on each extraction, the
clock-to-output derates and the reference terms folded in, and the worse of
the two extractions' values kept. The grade's read-back holds them to the
same two-sided bound against the block's flat timing, with the parent
clocked at the grade's mean arrivals: model slack from 16.6 ps below to
0.6 ps above the lesser flat slack on all 40 checks, with the writer's
unadjusted model failing all 40. As in the release, the outputs read up to
about 17 ps less slack through the models than flat, since the models leave
out the common-path credit, and the inputs keep up to 0.6 ps more, the
derate of the ports' drivers. The grade's clock root buffers and port
buffers stand at their pins (run record Speed grade); further from them, the
driver terms grew past the 1 ps allowance.

Power and IR drop of the grade
------------------------------

Power is on the workload (``test=workload``) at TT with ``clk`` at
0.800 ns and ``cfg_clk`` at 5 ns, with 1.67 mW for each memory
(``signoff/rdr_1250.limits.toml``), the release's 1.5 mW scaled by the
clock. The figures are estimates, for the same reasons as the release's.

.. list-table:: Power and IR checks, release runs of both grades' Vt-recovered layouts
   :header-rows: 1

   * - Figure
     - Release, 1.125 GHz
     - Speed grade, 1.25 GHz
   * - Power on the workload
     - 65.62 mW
     - 73.07 mW
   * - Mean current at 0.7 V
     - about 94 mA
     - about 104 mA
   * - Static IR drop, ``VDD``
     - 0.897% (6.28 mV)
     - 1.289% (9.02 mV)
   * - Static IR drop, ``VSS``
     - 1.011% (7.08 mV)
     - 1.193% (8.35 mV)
   * - Left for the parent of the 2.5%, ``VDD`` / ``VSS``
     - 1.60% / 1.48%
     - 1.21% / 1.30%
   * - Left for the parent, rails budgeted alike
     - 1.48%
     - 1.21%

The drop's worst point is at the same root buffer of a lane's gated clock
(``clkbuf_0__009871_``) in both grades. A parent grid sized for the
release's 1.48% leaves the grade over the 2.5% limit, since the grade draws
about 11% more current: size the parent's grid for the grade in use, or for
the grade's 1.21% to take either.

Vt census of the grade
----------------------

.. list-table:: Census, build/handoff_1250/vt_census.txt (make GRADE=1250 handoff-grade)
   :header-rows: 1

   * - Census
     - Cells
     - LVT
     - RVT
     - SLVT
     - RVT share
     - SLVT share
   * - Before the ECO (closed layout)
     - 50,398
     - 20,577
     - 26,421
     - 3,400
     - 52.4%
     - 6.8%
   * - After the ECO (released layout)
     - 50,398
     - 18,624
     - 28,704
     - 3,070
     - 57.0%
     - 6.1%

No worst slack of either mode fell at any corner between the grade's two
release runs (``make GRADE=1250 vt-check`` on their reports). Leakage at TT
fell from 1.3567 mW to 1.3526 mW, almost all of it the memories'.

Release 1.3: saturation status
==============================

Release 1.3 adds the register ``SAT`` at 0x003 (interface specification,
Registers; specification, Saturation status) to both grades by a functional
ECO on their released layouts. The released macros are now the ECO
layouts, ``build/flow/sat/final.def`` and ``build/flow_1250/sat/final.def``,
made by ``make sat`` and ``make GRADE=1250 sat`` from the Vt-recovered ones.
Their hand-off goes to ``build/handoff_sat`` and ``build/handoff_1250_sat``
(``make handoff`` builds it with the release's), with the file names of the
release's and two more: ``scan_order.txt``, the order of every chain, and
``vt_census.txt``, the census of the ECO's netlist. The Liberty models are
committed as ``views/rdr_sat_slow.lib``, ``views/rdr_sat_fast.lib``,
``views/rdr_1250_sat_slow.lib`` and ``views/rdr_1250_sat_fast.lib``.

Nothing at the boundary changes. Both grades' ECO abstracts equal
``views/rdr.lef`` line for line but for the first line, which names the rule
that made them, and the ports, pins, pin order, outline and every standing
cell's place are those of the Vt-recovered layouts (sign-off's frozen check).
The clock tree is not rebuilt: the eight new flip-flops hang on existing
leaves of ``clk``, and the mean arrival at the port registers is unchanged
(233.3 ps at SS at 1.125 GHz, 241.4 ps at 1.25 GHz, within 0.1 ps of
release 1.2's). A parent built for release 1.2 takes release
1.3 with no change but its netlist, GDS, SPEF and models.

Software use
------------

``SAT`` records that a result was clipped since software last cleared the
bit: ``CHIRP`` for the chirp pass (choose a larger ``SHIFT_C``), ``RANGE``
for the range pass (``SHIFT_R``), and ``CLEAN`` for the loop (``GAIN``, or
windows at -1.0). A detection's saturations are in ``SAT`` by the time
``STATUS.IDLE`` reads 1 after it. To read and clear the saturations of one
or more detections, software reads ``SAT`` and writes the value read back:
only the bits that were set are cleared, and a saturation that arrives in
the cycle of the clear keeps its bit. The write acts at once, also during a
detection, and is acknowledged with the usual latency of the register port.
The compute reset clears ``SAT``; the configuration reset alone leaves it.

Scan of the ECO layouts
-----------------------

The new flip-flops are scan flip-flops, each in the chain of the nearest
standing flip-flop right after it, with a delay cell on the joint to the
next one. At 1.125 GHz chains 6 and 8 are 611 and 615 long, at 1.25 GHz
chains 6, 8, 9 and 10 are 612, 610, 611 and 610 long; the order of every
chain is in ``scan_order.txt``. The scan shift of each ECO netlist is
simulated through every chain by ``make sat-check``.

Figures of the ECO layouts
--------------------------

From the sign-off runs of ``signoff/rdr_sat.toml`` (name ``rdr-sat``) and
``signoff/rdr_1250_sat.toml`` (``rdr_1250-sat``), which keep their own rows
in the record (run record Saturation-status ECO):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.125 GHz, release 1.2
     - 1.125 GHz, ECO
     - 1.25 GHz, release 1.2
     - 1.25 GHz, ECO
   * - Setup at SS
     - +19.0 ps
     - +17.8 ps
     - +18.6 ps
     - +18.0 ps
   * - Hold at FF
     - +5.8 ps
     - +5.9 ps
     - +3.9 ps
     - +3.8 ps
   * - Cells added, moved, removed
     - n/a
     - 95, 0, 0
     - n/a
     - 104, 0, 0
   * - Nets rerouted
     - n/a
     - 270
     - n/a
     - 287
   * - Leakage at TT
     - 1.3421 mW
     - 1.3421 mW
     - 1.3526 mW
     - 1.3526 mW
   * - Power on the workload, TT (estimate)
     - 65.62 mW
     - 65.63 mW
     - 73.07 mW
     - 73.09 mW
   * - Static IR drop (estimate)
     - 1.011%
     - 1.011%
     - 1.289%
     - 1.289%

Timing models of the ECO layouts
--------------------------------

The ECO layouts' models are written and adjusted as release 1.2's (Timing
models). The read-back (``make sat-read-views``) holds them to the block's
flat timing without the common-path credit between the block's registers,
since no register of the parent shares the block's clock path below its
clock pin. Both lie within -0.3 to +0.6 ps of it, against a bound of 1 ps
on either side (run record Timing models, section Reference without the
credit).

Flat timing with the credit, which release 1.3's read-back used as its
reference, gives the outputs up to 25.3 ps more slack at SS, depending on
which register each timing session picks as the reference of the port
budgets. A parent does not get that slack, and the models do not promise
it. A copy of the model with the credit folded in fails the read-back, as
it must.

Release 1.4: compact derivative
===============================

The compact derivative ``rdr_compact`` is the 1.125 GHz block with the
saturation-status register, laid out anew in a smaller outline (floorplan
chapter rdr_compact: floorplan) for a parent that places two refiners at
production density. Its function, register map, clocks, modes, port budgets,
drivers and loads, resets, scan chains (16, re-ordered by its own placement)
and Vt rules are those of the 1.125 GHz ECO layout, and everything above
holds for it except the figures of this section.

Its layout is built by ``make GRADE=compact`` into ``build/flow_compact``
and its hand-off by ``make GRADE=compact handoff-grade`` (or ``make
handoff``) into ``build/handoff_compact``, with the release's file names.
Its LEF and Liberty models are committed as ``views/rdr_compact.lef``,
``views/rdr_compact_slow.lib`` and ``views/rdr_compact_fast.lib``. The cell
in them is ``rdr``. The released macro is the Vt-recovered layout
(``build/flow_compact/vt``).

What differs for a parent
-------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - 1.125 GHz ECO layout
     - Compact derivative
   * - Die
     - 138.240 x 205.200 um (28,367 um2)
     - 120.960 x 179.280 um (21,686 um2)
   * - Core, starting utilization
     - 133.920 x 200.880 um, 52.8%
     - 116.640 x 174.960 um, 69.8%
   * - North pins (100, M5)
     - 1.296 um pitch over the full width
     - 1.152 um pitch, 3.420 to 117.468 um
   * - South pins (183, M5)
     - 0.48 um and 0.432 um pitch beside R0 and R1, ``clk`` at 69.036 um
     - 0.384 um and 0.336 um pitch beside R0 and R1, ``clk`` at 60.396 um
   * - West and east pins (257 each, M6)
     - 0.32 um pitch, 104.208 to 186.128 um
     - 0.32 um pitch, 82.640 to 164.560 um
   * - Pin sides and order
     - as in ``views/rdr.lef``
     - the same sides and order (pin order check)
   * - Mean ``clk`` arrival at the port registers, SS / FF
     - 233.3 / 139.8 ps
     - 243.7 / 145.5 ps
   * - Port registers against the mean, SS
     - 17.5 ps
     - 12.5 ps
   * - Static IR drop in the block, worst rail
     - 1.011% (``VSS``)
     - 1.056% (``VSS``)
   * - Left for the parent's grid of the 2.5%
     - 1.48%
     - 1.44%
   * - Power on the workload, TT (estimate)
     - 65.63 mW
     - 66.59 mW
   * - Port buffers
     - where placement left them (70 over 20 um from the pin)
     - within 10 um of the pin
   * - Timing models
     - ``views/rdr_sat_slow.lib``, ``views/rdr_sat_fast.lib``
     - ``views/rdr_compact_slow.lib``, ``views/rdr_compact_fast.lib``

The supply pins are the M9 straps at the release's pitch, over the smaller
die. The keep-out (1.08 um along every edge), the routing blockages (the
whole die on M1 to M9) and the layer rules are the release's. The figures
come from the sign-off runs of ``signoff/rdr_compact.toml`` and
``signoff/rdr_compact_vt.toml`` (both named ``rdr_compact``), on the layout
that the files of commit 5591ffb build (run record Compact derivative,
closure).
The pin positions are those of ``views/rdr_compact.lef``.

The derivative's models are read back as the ECO layouts' are (``make
GRADE=compact read-views``) and lie within -0.2 to +0.6 ps of flat timing
without the common-path credit on every port group. Every port's buffer
stands within 10 um of its pin, so a parent's driver sees the buffer's
input and a short wire, which the model's pin capacitance carries.

The derivative's setup slack at SS is +28.1 ps and its hold slack at FF
+8.0 ps (released ECO layout: +17.8 ps and +5.9 ps). By the router's
extraction its smallest hold margin on the fronthaul inputs is +11.1 ps at
FF (``fh_in_data[126]``) on the closed layout.

Release 1.5: tape-out spin
==========================

Release 1.5 lays out the three lines again for tape-out, with spare cells
and with every port buffer at its pin, and no other change. Function,
register map, ports, pins, outlines, clocks, modes, budgets, drivers and
loads are release 1.4's. Each line's LEF equals release 1.4's (``make
update-views`` left ``views/rdr.lef``, ``views/rdr_1250.lef`` and
``views/rdr_compact.lef`` unchanged), so the pin tables above hold. The
released macros are still the ECO layouts of both grades and the
derivative's Vt-recovered layout.

What changed for a parent
-------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.4
     - Release 1.5
   * - Spare cells
     - none
     - 82 sets of 19 cells in each grade (1,558 cells, 162.6 um2), 70 sets
       in the derivative (1,330 cells, 138.8 um2); ``spare_map.txt``
   * - Port buffers
     - the derivative's within 10 um of the pin, the grades' where
       placement left them (about 70 over 20 um)
     - every data port's buffer within 10 um of its pin in every line
       (farthest 9.5 um)
   * - Timing models
     - ``views/*.lib`` of release 1.4
     - rebuilt for the new layouts; same cell, pins and arcs, new values
   * - Setup / hold slack, 1.125 GHz ECO layout
     - +17.8 / +5.9 ps
     - +21.4 / +4.9 ps
   * - Setup / hold slack, 1.25 GHz ECO layout
     - +18.0 / +3.8 ps
     - +22.8 / +3.1 ps
   * - Setup / hold slack, derivative (Vt-recovered)
     - +28.1 / +8.0 ps
     - +25.3 / +7.4 ps
   * - Power on the workload, TT (1.125 GHz ECO layout / 1.25 GHz / derivative)
     - 65.63 / 73.09 / 66.59 mW
     - 66.50 / 73.60 / 66.76 mW
   * - Static IR drop in the block, worst rail (same order)
     - 1.011% / 1.289% / 1.056%
     - 0.890% / 1.230% / 1.049%
   * - Mean ``clk`` arrival at the port registers, SS / FF (same order)
     - 233.3 / 139.8 ps, grade 8.1 ps later at SS, 243.7 / 145.5 ps
     - 241.3 / 144.1 ps, 239.7 / 143.4 ps, 249.4 / 148.1 ps

Setup is at SS and hold at FF, from sign-off's own extraction. The figures
come from the release 1.5 run (release record, Release 1.5). A parent
balanced to release 1.4's insertion delay must move by the change of the
mean arrival, 8.0 ps later at SS for the 1.125 GHz ECO layout. The IR share
left to the parent's grid grows by the drop that the block no longer
takes. The spare cells
are LVT and switch only at the spare flip-flops' clock pins; their leakage
is part of the power figures. A parent that tiles two derivatives or places a
grade needs no change of its floorplan, grid or pin plan.

Release 1.5.1: Vt recovery
==========================

Release 1.5.1 changes the Vt recovery of all three lines and nothing else:
the recovery now holds its floors on sign-off's extraction as well as the
router's. Function, register map, ports, pins, outlines, clock trees,
closed layouts, spares and the saturation-status ECO's cells are release
1.5's, and every LEF equals release 1.5's. The Liberty models of both
grades' Vt-recovered and ECO layouts were rebuilt (same cell, pins and
arcs, new values); the derivative's came out unchanged.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.5
     - Release 1.5.1
   * - Setup / hold slack, 1.125 GHz ECO layout
     - +21.4 / +4.9 ps
     - +22.3 / +4.9 ps
   * - Setup / hold slack, 1.25 GHz ECO layout
     - +22.8 / +3.1 ps
     - +22.8 / +3.1 ps
   * - Setup / hold slack, derivative (Vt-recovered)
     - +25.3 / +7.4 ps
     - +25.3 / +7.4 ps
   * - Power on the workload, TT (1.125 GHz ECO layout / 1.25 GHz / derivative)
     - 66.50 / 73.60 / 66.76 mW
     - 66.50 / 73.61 / 66.76 mW
   * - RVT share of cells (same order)
     - 61.6% / 59.5% / 64.0%
     - 61.2% / 59.6% / 64.1%

The figures come from the release 1.5.1 run (release record, Release
1.5.1). Static IR drop, mean clock arrivals and port register skew are
release 1.5's to the stated digits, so a parent closed against release
1.5's models needs only the new models.

Release 1.6: stop on saturation
===============================

Release 1.6 adds ``CTRL.SAT_STOP`` and ``STATUS.SAT`` (interface
specification, Registers and Stop on saturation; specification, Saturation
status) to all three lines by a metal-only ECO on the spare cells of their
release 1.5.1 layouts. The released macros are now the ECO layouts
``build/flow/stop/final.def``, ``build/flow_1250/stop/final.def`` and
``build/flow_compact/stop/final.def``, made by ``make stop`` (with
``GRADE=1250`` and ``GRADE=compact``) from the 1.125 GHz and 1.25 GHz
saturation-status layouts and from the derivative's Vt-recovered layout.
Their hand-off goes to ``build/handoff_stop``, ``build/handoff_1250_stop``
and ``build/handoff_compact_stop`` (``make handoff`` builds it with the
others), with the release's file names, ``vt_census.txt`` and
``spare_map.txt``. The Liberty models are committed as
``views/rdr_stop_slow.lib``, ``views/rdr_stop_fast.lib``,
``views/rdr_1250_stop_slow.lib``, ``views/rdr_1250_stop_fast.lib``,
``views/rdr_compact_stop_slow.lib`` and ``views/rdr_compact_stop_fast.lib``.

What software sees
------------------

- ``CTRL`` bit 1, ``SAT_STOP``, read and write: when 1, a saturation that
  sets a bit of ``SAT`` also sets ``HOLD``, so no further detection starts
  until software clears the saturation or the stop. The condition takes
  priority over a write of ``HOLD`` = 0 in the same cycle.
- ``STATUS`` bit 9, ``SAT``, read only: 1 while any bit of ``SAT`` is 1.
- The compute reset returns ``SAT_STOP`` to 0, as it does ``HOLD`` and
  ``SAT``; the configuration reset alone leaves them.
- Both bits read 0 in every earlier release, where they are unused. A
  driver must write 0 to every unused bit: one that writes ``CTRL`` as
  0xFFFFFFFF to set ``HOLD`` and 0xFFFFFFFE to clear it arms the stop on a
  release 1.6 layout, and its first saturation then holds ``HOLD`` at 1
  against every later write of 0 (design review, row M4).
- Addresses, other bits, the register port's protocol and latency, and the
  detection's cycle count (17,698 cycles per detection) are unchanged.

What a parent sees
------------------

Nothing at the boundary changes. Each ECO layout's LEF equals its line's
released LEF (``views/rdr.lef``, ``views/rdr_1250.lef``,
``views/rdr_compact.lef``) but for the first line, which names the rule
that made it, so no new LEF is committed and the pin tables above hold.
Sign-off's frozen check found no change of base layers, ports, pins, pin
order, outline or clock tree against the start, and its goals no cell
added, removed, moved or resized. The census equals the start's, with the
spares that the change took marked in ``spare_map.txt`` (13 at 1.125 GHz,
16 in the others, of 1,558 in each grade and 1,330 in the derivative).

The change is in these mask layers only; no base layer and no layer above
those listed differs from release 1.5.1 (``make stop-check``, layer
comparison of each ECO GDS with its start):

.. list-table::
   :header-rows: 1

   * - Line
     - Layers that differ
     - Count
   * - 1.125 GHz
     - M1, M2, M3, M4, M5, M6; V1, V2, V3, V4, V5
     - 11
   * - 1.25 GHz
     - M1 to M7; V1 to V6
     - 13
   * - compact
     - M1 to M7; V1 to V6
     - 13

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.5.1
     - Release 1.6
   * - Setup / hold slack, 1.125 GHz
     - +22.3 / +4.9 ps
     - +22.3 / +5.1 ps
   * - Setup / hold slack, 1.25 GHz
     - +22.8 / +3.1 ps
     - +22.8 / +3.5 ps
   * - Setup / hold slack, derivative
     - +25.3 / +7.4 ps
     - +25.3 / +7.4 ps
   * - Power on the workload, TT (1.125 GHz / 1.25 GHz / derivative)
     - 66.50 / 73.61 / 66.76 mW
     - 66.50 / 73.61 / 66.76 mW
   * - Static IR drop in the block, worst rail (same order)
     - 0.890% / 1.230% / 1.049%
     - 0.890% / 1.230% / 1.049%
   * - Mean ``clk`` arrival at the port registers, SS / FF (same order)
     - 241.3 / 144.1 ps, 239.7 / 143.4 ps, 249.4 / 148.1 ps
     - 241.3 / 144.1 ps, 239.8 / 143.4 ps, 249.6 / 148.2 ps

Setup is at SS and hold at FF, from sign-off's own extraction, in both
modes. The release 1.6 figures come from the whole sign-off runs of
``signoff/rdr_stop.toml``, ``signoff/rdr_1250_stop.toml`` and
``signoff/rdr_compact_stop.toml`` on the ECO layouts (run record Metal-only
ECO, section Release 1.5.1 layouts), the release 1.5.1 figures from its
release run; the arrivals of release 1.5.1 are release 1.5's, as stated
above. The worst paths of the block stay away from the change: its least
setup slack on a changed path is 39.4 ps at SS (the derivative's capture of
``CTRL`` bit 1, router's extraction), and its least hold slack 36.0 ps at
FF (the 1.25 GHz ``SAT_STOP``, sign-off's extraction). A parent closed
against release 1.5.1's models takes the new models, netlist, GDS and SPEF,
and needs no change of its floorplan, grid, pin plan or clock balancing.

The release 1.6 run (release record, Release 1.6) gave the same verdicts
and figures on the same layouts, and read the ECO layouts' models back
within -0.3 to +0.6 ps (1.125 GHz), -0.2 to +0.6 ps (1.25 GHz) and -0.1 to
+0.8 ps (derivative) of flat timing without the common-path credit.

Release 1.7: low-power spin
===========================

Release 1.7 adds the low-power spin ``rdr_lp``, the 1.125 GHz block of
release 1.6 laid out anew with each memory clocked only in the cycles in
which it is accessed and with clock gates in four units (specification,
Low-power spin). The three released lines stay as they are. ``make
GRADE=lp`` builds the spin into ``build/flow_lp``, and its macro is the
Vt-recovered layout ``build/flow_lp/vt/final.def``. Its hand-off goes to
``build/handoff_lp`` (``make handoff`` builds it with the others), with the
release's file names, ``vt_census.txt`` and ``spare_map.txt``, and its
models are committed as ``views/rdr_lp_slow.lib`` and
``views/rdr_lp_fast.lib``.

What a parent sees
------------------

The pins and the abstract are release 1.6's: ``views/rdr_lp.lef`` equals
``views/rdr.lef`` byte for byte, so the pin tables above hold and a parent
can take either macro in the same place. Software sees no change: the
registers, the link rules and the 17,698 cycles per detection are the
1.125 GHz line's (interface specification, Low-power spin). The netlist,
GDS, SPEF and Liberty models are the spin's own, and so are the scan
chains' lengths and order; the 16 chains keep their ports and clocks.
The figures below are those of release 1.7's layouts (its release run on
03455bf); release 1.9's layouts replace them (Release 1.9).

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.6, 1.125 GHz
     - Spin
   * - Setup / hold slack, SS / FF, both modes
     - +22.3 / +5.1 ps
     - +26.4 / +2.5 ps
   * - Mean ``clk`` arrival at the port registers, SS / FF
     - 241.3 / 144.1 ps
     - 252.8 / 150.6 ps
   * - Port register skew
     - 9.0 ps
     - 20.6 ps
   * - Power on the workload, TT
     - 66.50 mW
     - 35.50 mW
   * - Of it the memories / the logic
     - 46.61 / 19.90 mW
     - 19.58 / 15.91 mW
   * - Static IR drop in the block, worst rail
     - 0.890%
     - 0.941%
   * - Vt census, RVT / SLVT
     - 61.2% / 4.9%
     - 59.2% / 4.4%

The clock arrives 11.5 ps later at SS and 6.5 ps later at FF than in
release 1.6, because the intake's skid entries and other port registers
are now clocked through gates, which puts a gate and a buffer level of the
tree in front of them. A parent balanced to release 1.6's models takes the spin's
models, whose clock arrival is part of every arc. The least hold slack,
+2.5 ps at FF, is on the descriptor inputs, which the spin's models carry;
the spin's models read back within -0.2 to +0.6 ps of flat timing.

The static drop of 0.941% leaves 1.559% of the 2.5% budget to the parent's
grid, against 1.610% with release 1.6. The power figures are estimates:
the memories' 19.58 mW rests on the memory's typical view, which charges an
idle clock edge as much as an access, and the gates remove 157,940 edges
per detection. If a real deselected edge costs a fraction f of an access,
the spin saves f x 27.02 mW in the memories (2.70 mW for f = 0.1) besides
the 3.99 mW in the logic, which does not rest on the memory model.

Release 1.8: phase reference
============================

Release 1.8 mends the zoom's phase reference (specification, Phase plan)
and lays out all four macros again from the mended RTL through their
builds: the 1.125 GHz block and the speed grade with the saturation-status
and the metal-only stop ECO, the compact derivative with the stop ECO, the
spin with its Vt recovery. Release 1.9 lays them out again (Release 1.9).

What software sees
------------------

A refined detection differs from every earlier release's where a pass's 16
fine frequencies lie on both sides of half the sample rate (with the reset
steps, a Doppler centre ``D`` from 125 to 131 or a range centre ``R`` from
121 to 135, and more values with wider steps), and in a detection that
saturates where they all lie above it (with the reset steps, a ``D`` from
132 or an ``R`` from 136). Where they lie on both sides, the block now
removes a target and its response; before, it could send false targets and
miss the true one. Where they all lie above, every result of the pass
changes sign, which the symmetric rounding hides while nothing saturates;
the 16-bit and 24-bit saturations are not symmetric, so a result that clips
now clips at the other end of its range, and the refined words, and
sometimes ``SAT``, differ. ``ZSTEP_D`` and ``ZSTEP_R`` are read as signed.
Registers, link rules and the 17,698 cycles per detection are unchanged.

What a parent sees
------------------

Each LEF equals its line's release 1.6 and 1.7 abstract, so the pin tables
and the keep-out hold. The GDS, netlists, SPEF, Liberty models, scan chain
order and spare map of all four macros were new; release 1.9's replace
them.

Release 1.9: pass-through registers at the edges
================================================

Release 1.9 places the fronthaul pass-through registers in the margins by
their pins (floorplan, Pass-through registers), mends two ECO stages that
the new layouts exposed, folds flat timing's input constraints into the
timing models (Timing models, the slew term), and lays out all four macros
again through their builds. The figures measured on release 1.9's layouts
are these; the other figures of these notes come from the runs they name,
on earlier releases' layouts.

What software sees
------------------

Nothing: the RTL, the registers, the link rules and the 17,698 cycles per
detection are release 1.8's.

What a parent sees
------------------

Each LEF equals its line's release 1.6 to 1.8 abstract, so the pin tables
and the keep-out hold. The GDS, netlists, SPEF, Liberty models, scan chain
order and spare map of all four macros are new. Each fronthaul bit's stage-1
register stands in the west margin and its stage-2 register in the east
margin, within 1.8 um of the bit's pins' height, so the input and output
budgets are spent at the edges. Figures of the release run of release 1.9
(release record, Release 1.9):

.. list-table::
   :header-rows: 1

   * - Item
     - 1.125 GHz
     - 1.25 GHz
     - Compact
     - Spin
   * - Setup / hold slack, SS / FF, both modes
     - +34.1 / +5.7 ps
     - +14.7 / +3.9 ps
     - +16.9 / +4.7 ps
     - +26.9 / +6.2 ps
   * - Mean ``clk`` arrival at the port registers, SS / FF
     - 246.8 / 148.7 ps
     - 234.7 / 140.1 ps
     - 237.7 / 141.6 ps
     - 243.7 / 145.5 ps
   * - Port register skew
     - 13.9 ps
     - 18.2 ps
     - 11.4 ps
     - 31.3 ps
   * - Static IR drop in the block, worst rail
     - 0.866%
     - 1.041%
     - 1.363%
     - 0.975%
   * - Power on the workload, TT
     - 65.98 mW
     - 73.76 mW
     - 66.43 mW
     - 35.05 mW
   * - Vt census, RVT / SLVT
     - 63.3% / 4.4%
     - 55.7% / 7.6%
     - 60.6% / 6.8%
     - 59.4% / 4.2%
   * - Models against flat timing
     - -0.2 to +0.7 ps
     - -0.3 to +0.7 ps
     - -0.6 to +0.7 ps
     - -0.3 to +0.5 ps

The timing models carry the slew term (Timing models). Their read-back
against flat timing lies within -0.6 to +0.7 ps in every port group of
every layout, the fronthaul outputs included.

What was not checked
====================

- The figures in this list come from the runs they name, on earlier
  releases' layouts; on release 1.9's only the figures of Release 1.9 and
  of the release record were measured.

- The block was not timed flat inside a parent. Inside the ECO layouts, the
  smallest hold margin at FF between two of the block's registers is
  7.2 ps at 1.125 GHz and 8.1 ps at 1.25 GHz, both on a scan joint, in
  ``func`` and ``shift`` alike (router's extraction,
  ``build/flow/sat/reports/endpoints_after.txt`` and the grade's, from
  the repeated release run). The sign-off command's notes on closing report
  a block's internal hold reading 4 to 6 ps worse in flat timing at its
  parent than alone; these margins stay above that, with 1.2 ps and 2.1 ps
  to spare. The fronthaul inputs' smaller margins (Timing contract) are
  port paths, which the models give the parent within 0.6 ps.
- The memory has a typical-only view. Its timing at SS and FF is the
  typical view derated by 10%, in the sign-off and in both models. The power
  and IR drop figures take it at TT with 1.5 mW added for each memory, and
  they are estimates.
- DRC ran on a sample of the die's windows, 59 of 294, in both release runs.
  The rest of the die was not checked by the deck. 32,854 markers in 14 rules
  that stock blocks break too were not judged (both runs).
- The kit has no antenna rules, so the antenna check did not apply, and no
  LVS deck. LVS traced the GDS's metal and vias to the cells' pins, with no
  device extraction.
- The ten memories are black boxes in the GDS, with no layout, and DRC and
  LVS took them as their LEF pins. The parent's GDS merge must supply their
  layout.
- The IR drop is static, with ideal supplies at the M9 pins. Dynamic drop
  and current density were not judged.
- One set of RC rules serves every corner, so the wire capacitance is the
  same at SS, TT and FF (48.76 pF, both release runs).
- The models are bounded against the lesser of the two extractions' flat
  slack without the common-path credit. Against sign-off's extraction alone
  the ECO layouts' model slack lies up to 8.8 ps below flat, and against
  the router's alone up to 5.8 ps, where the other extraction gives less
  slack (``make sat-read-views`` on release 1.3's layouts and sign-off runs). The
  clock-tree-path arcs are left without derates. There is no TT model, and
  the models hold ``func`` mode only (Timing models).
- The capture cycle of a scan test (``test_mode`` = 1, ``scan_en`` = 0) is
  not a mode of the constraints and was not timed. Neither was any switching
  of ``test_mode`` or ``scan_en``, which case analysis holds constant.
- The equivalence checks compared the layout with ``scan_en`` at 0 only, and
  did not compare ``scan_out``. The proof against the RTL left 1,267 of
  28,818 compare points to 20,000 random cycles (both release runs).
- The scan shift of the released netlist was simulated by ``make
  scan-check``, outside sign-off (Scan).
- Sign-off does not give a slack per port group. The read-back gives one on
  the router's extraction and on sign-off's, in ``func`` mode at SS and FF
  only (Timing models).
- The keep-out is a recommendation. No check across the block's boundary with
  parent shapes has been run.
- One metal-only fix through the spares has been made, release 1.6's, in
  the register block, where slack is ample. The cost of one spare at SS in
  the zoom lanes, CLEAN and CFAR, and each unit's slack against it, are
  estimates from the router's static timing on estimated wires (floorplan
  chapter, Spare cells); no fix has been drawn there.
- The ECO layouts of release 1.6 were judged as the layouts before them.
  Their bench, coverage and mutant runs take the patched copy
  (``build/stop_tree``), which carries both ECOs' RTL and bench additions.
- The ECO layouts were judged the same way. Their bench, coverage and
  mutant runs take the patched copy of the checkout (``build/sat_tree``),
  in which the locked bench carries the ECO's additions; the checkout's own
  bench and cases are release 1.2's.
- The compact derivative was judged the same way, with the same limits of
  the checks above (DRC on 47 of 234 windows). Its bench, coverage and
  mutant runs take the ECO's patched copy, as the ECO layouts' do. Since
  release 1.5 every line's port buffers stand within 10 um of their pins.
- The speed grade was judged the same way, with the same limits of the
  checks above: DRC on a sample of windows, no antenna or LVS deck, the
  memories' typical-only view (1.67 mW each), static IR drop, one set of RC
  rules, and models in ``func`` mode at SS and FF only. Its RTL is the
  release's, so its bench, coverage and mutant runs judge the same RTL with
  ``clk`` at 0.800 ns.
