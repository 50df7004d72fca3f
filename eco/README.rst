================
Vt recovery ECO
================

The Vt recovery ECO starts from the routed, signed-off layout
(``build/flow/final.odb`` with its extracted SPEF) and swaps LVT and SLVT
logic cells that have the slack for it to their RVT twins, which have the
same footprint and pins. Flip-flops, clock gates, latches, every cell on
a clock net, the port buffers that the layout holds at their pins and the
spare cells keep their flavour. The cells that set the ports' timing (the
fan-in of every output and the cells on input port nets) are candidates
like any other, since both modes are timed, and are counted apart. No cell
moves and no wire changes, so the stage writes a new database, DEF, netlist
and SPEF, and the GDS and views are made again from them; the frozen
layout's own stages and outputs are left as they are.

How it works
============

The stage times both modes at SS, FF and TT, each on two extractions of
the routed layout: the router's own (``final.spef``) and sign-off's (the
OpenRCX extraction with the kit's via resistances that the views stage
writes, ``build/flow/views/rcx.spef``). The two order the near-critical
endpoints differently. Judged on the router's extraction alone, release
1.5's recovery of the 1.125 GHz grade lost 0.21 ps of setup slack at SS by
sign-off's, on an endpoint that lay above the floor of the router's
extraction (run record, Vt recovery on both extractions).

Every mode, corner and extraction gets a setup and a hold floor: the
start's worst slack plus a guard (30 ps for setup, 10 ps for hold). No
endpoint may fall below its floor, and an endpoint that already lies below
it may not lose any slack.

The swaps go in passes. Each pass takes every candidate whose worst slack
is at least the pass's threshold (300 ps down to 50 ps), swaps them all, and
times the design again. Where a path now breaks its rule on either
extraction, the swaps of that pass on the path are undone, or, where none
lies on it, the swaps on cells that share a net with it (the timer carries
the worst slew of a cell's inputs to its output, so a slower side input
slows the path too). Timing is repeated until no path breaks its rule. A
cell undone in one pass can be tried again in a later one. The stage stops
with an error if the worst setup or hold slack of any mode, corner and
extraction ends below its start.

Running
=======

.. list-table::
   :header-rows: 1

   * - Command
     - Does
   * - ``make vt``
     - the ECO stage, into ``build/flow/vt/`` (about 90 s at 8 threads)
   * - ``make vt-gds``
     - the GDS, merged as the flow merges it
   * - ``make vt-views``
     - LEF, Liberty at SS and FF, netlist, SPEF, SDC and GDS in
       ``build/flow/vt/views/``
   * - ``make vt-check``
     - census and slack against the start: RVT at least 35%, SLVT at most
       28% before and after, no mode's or corner's setup or hold slack lower
       on either extraction
   * - ``make vt-signoff``
     - the whole sign-off of the ECO's layout into ``build/signoff/rdr_vt``,
       then ``vt-check`` on the sign-off figures of both layouts

``VT_PASSES``, ``VT_SETUP_GUARD`` and ``VT_HOLD_GUARD`` set the thresholds
and guards, in ps. ``build/flow/vt/reports/`` holds the stage's summary
(``vt_recovery.txt``), power at TT, slack before and after on each
extraction (``slack_*.json`` and ``slack_*_signoff.json``), and the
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

=========================
Saturation-status ECO
=========================

Release 1.3 adds the register ``SAT`` (specification, Saturation status) to
both released macros as a functional ECO on their Vt-recovered databases,
``build/flow/vt/final.odb`` and ``build/flow_1250/vt/final.odb``. Release
1.2's RTL, bench, model, generator, cases, constraints, flow scripts and
sign-off configurations are left as they are, so make still rebuilds
release 1.2 exactly.

The patches
===========

``eco/sat_rtl.patch`` is the RTL change and ``eco/sat_bench.patch`` the
model, generator, bench and unit bench change. ``make sat-tree`` copies the
checkout's tracked files to ``build/sat_tree``, applies both patches and
runs the patched generator there, so the checkout's ``tests/cases`` stays as
the released generator writes it. The ECO's design descriptions
(``designs/rdr_sat.json``, ``designs/rdr_1250_sat.json``) name the copy's
RTL, bench and cases.

How it works
============

The stage runs in the router's Tcl, from ``flow/sat.mk``, in the grade's
build folder (``build/flow/sat``, ``build/flow_1250/sat``):

#. The patched RTL is synthesized with the release's script, constraints
   and grade settings (``synth.v``).
#. ``scripts/eco_target.py`` writes the netlist that the layout is brought
   to: the new synthesis, with every flip-flop that the layout has in the
   layout's cell and with the scan input that its chain gives it, and every
   scan output on its chain's end. The eight new flip-flops become scan
   flip-flops with an open scan input.
#. ``flow/sat_eco.tcl`` takes the filler out and updates the netlist
   (``tools/eco_netlist.tcl``). The update pairs registers, memories and
   ports by name, proves which nets already carry the new signals, and adds
   gates only for the rest, so the changed registers' fan-in cones come in
   as the few gates that the layout lacks rather than as whole copies.
#. Each new cell is placed at the mean of the drivers of its inputs and the
   loads of its output, repeated until chains of new cells settle. A new
   load on a standing net whose setup slack at SS is under 40 ps (on the
   start's own parasitics) gets a buffer beside the net's driver. Start
   cells are locked while the new cells are legalized into free sites, and
   the stage stops if any start cell moved.
#. Each new flip-flop hangs on the free-running clock's leaf whose driver
   is nearest (the tree is not rebuilt), takes the scan enable net of the
   nearest standing flip-flop, and goes into that flip-flop's chain right
   after it. The joint from the new flip-flop to the next gets a delay cell
   (``HB1xp67``), because the next flip-flop can sit on a later leaf, a gated
   one too: without it the grade's first ECO layout met hold on such a
   joint by only 2.4 ps at FF. ``scan_order.txt`` and ``scan_chains.txt``
   give the new order.
#. Cells that the change leaves without a load are removed (none so far).
#. The nets to route are the new nets, the standing nets whose pins
   changed, and the standing nets with a wire within 20 nm of a new cell's
   M1 or M2 shapes (scan flip-flops have pins and blockages on M2). Standing
   nets that the update rewired for a while and left with their old pins get
   the start's wires back.
#. ``flow/sat_route.tcl`` routes them in a scratch session opened from the
   DEF, in which every other routed net is turned into special wiring, so
   that the router routes around it and never rewires it. Where a try leaves
   violations, the standing nets within 0.3 um of them are released and
   routed again with the changed nets, up to three tries.
   ``scripts/def_splice.py`` puts the routed nets' wiring into the patched
   DEF.
#. ``flow/sat_finish.tcl`` reads the spliced DEF, fills, writes the
   database, DEF and netlist, and extracts.
#. ``flow/sat_timing.tcl`` times every endpoint in both modes at SS, TT and
   FF, on the start (read from its DEF and extracted the same way, so that
   both sides see one extraction) and on the ECO's layout, and lists the
   endpoints that the change reaches: the fan-out of every new cell and of
   the driver of every rerouted net, and what the flip-flops on a rerouted
   clock net launch and capture. ``scripts/eco_slack.py`` lists every
   endpoint that lost slack with its slack before and after, and fails on
   one that nothing of the change reaches or on a negative slack.

The counts
==========

The goals of the ECO's sign-off configurations come from the netlist step
and the plan, and were set before the first sign-off run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivation
     - 1.125 GHz
     - 1.25 GHz
   * - cells moved
     - start cells are locked
     - 0
     - 0
   * - cells removed
     - the update removes none, and the dead-cell sweep finds none
     - 0
     - 0
   * - cells added
     - 8 flip-flops, the update's gates (64 and 69) and 8 delay cells on
       the scan joints, plus at most one buffer for each tight standing net
       that gains a load (15 and 19 such nets), with room for 20 more
     - at most 120
     - at most 130
   * - nets rerouted
     - the update's nets with other pins (225 and 232), three scan joint
       nets and a clock leaf and a scan enable net for each new flip-flop
       (40),
       two nets for each buffer, and up to 20 displaced or released nets
     - at most 310
     - at most 330

Running
=======

.. list-table::
   :header-rows: 1

   * - Command
     - Does
   * - ``make sat-tree``
     - the patched copy of the checkout
   * - ``make sat``
     - the ECO's layout, its timing and its chains (about 4 minutes)
   * - ``make sat-handoff``
     - GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC by mode, chain
       order and census in ``build/handoff_sat`` (``build/handoff_1250_sat``)
   * - ``make sat-check``
     - census, LEF against ``views/rdr.lef``, slack against the start, and
       the four-state and scan shift simulations of the ECO's netlist
   * - ``make sat-signoff``
     - the whole sign-off of ``signoff/rdr_sat.toml``
       (``signoff/rdr_1250_sat.toml`` with ``GRADE=1250``)
   * - ``make sat-read-views``
     - the read-back of the ECO layout's models
   * - ``make sat-credit-study``
     - the models against flat timing with and without the outputs'
       common-path credit, and a copy with the credit folded in (a study,
       not part of the release)

=====================================
Metal-only ECO: stop on saturation
=====================================

Release 1.6 adds ``CTRL.SAT_STOP`` (bit 1) and ``STATUS.SAT`` (bit 9) to
the register block of all three released macros by a metal-only ECO. Each
line's released layout is its start:

.. list-table::
   :header-rows: 1

   * - Line
     - Start
     - ECO's build folder
   * - 1.125 GHz
     - saturation-status ECO layout, ``build/flow/sat``
     - ``build/flow/stop``
   * - 1.25 GHz
     - saturation-status ECO layout, ``build/flow_1250/sat``
     - ``build/flow_1250/stop``
   * - compact derivative
     - Vt-recovered layout, ``build/flow_compact/vt``
     - ``build/flow_compact/stop``

Every cell keeps its master, Vt, place and orientation, fill included. The
new logic runs on spare cells of the floorplan's sets (Floorplan, section
Spare cells), and only metal and via layers change.

The patches
===========

``eco/stop_rtl.patch`` is the RTL change and ``eco/stop_bench.patch`` the
bench change. ``make stop-tree`` copies the checkout's tracked files to
``build/stop_tree`` and applies both saturation-status patches and then
both stop patches, as ``make sat-tree`` does. The design descriptions
``designs/rdr_stop.json``, ``designs/rdr_1250_stop.json`` and
``designs/rdr_compact_stop.json`` name the copy's RTL, bench and cases.

The change
==========

SAT_STOP is written from ``op_wdata[1]`` when a write to ``F_CTRL`` is
performed and cleared by the compute reset. HOLD is set in every cycle in
which SAT_STOP's next value is 1 and a SAT bit is 1, ahead of a write of
CTRL. Reads of ``F_CTRL`` return SAT_STOP in bit 1, and reads of
``F_STATUS`` the OR of SAT in bit 9. Rule M1 (SAT_STOP's next value, not
its register) was taken for all three lines from the endpoint timing of the
run record Stop on saturation, endpoint timing.

How it works
============

The stage runs from ``flow/stop.mk`` on the start named by ``STOP_START``
(the line's released layout by default) into ``STOP_BUILD``:

#. The patched copy is synthesized with the release's script, constraints
   and grade settings (``synth.v``). This netlist is the reference of the
   equivalence checks.
#. The equivalence check of the start's netlist against it, registers
   paired by name and the first spare flip-flop standing for SAT_STOP,
   must list exactly the four compare points of the change: the D of
   ``u_regs.hold``, of ``u_cfg_port.read_hold[1]`` and ``[9]`` (the capture
   of ``acc_rdata``) and of the new register (``points.txt``).
#. ``scripts/stop_nets.py`` simulates the start's netlist over every value
   of the registers that the terms read (the reset synchronizer, ``field``,
   ``op_write``, ``op_wdata[1]``, ``acc_done``, SAT and those behind the D
   of ``acc_done``, whose next state is the perform decode outside reset)
   and lists the nets that carry each term in each polarity. It writes the
   new logic in spare masters over those nets (``logic.v``) and the plan of
   gates and pins that the next step connects (``plan.txt``).
#. ``flow/stop_eco.tcl`` places each gate at the mean of the pins that it
   connects and takes the nearest free spare of its master, the spare
   flip-flop first. A gate in front of a moved D pin sits between the old D
   net's driver and the flip-flop alone. Of several nets that carry a term,
   the one whose driver has the most setup slack is taken. The inputs that
   a gate needs are cut from their tie nets, the gate is connected, and the
   D pins of HOLD and the two captures move to the new nets. Setup at SS
   and hold at FF of the four endpoints are estimated from the pins' places
   (``reports/estimate.txt``). An endpoint under the hold margin (5 ps)
   would take a free spare ``HB1xp67`` in front of it, never a design cell.
   The stage stops if any instance was added, removed, moved, turned or
   changed its master.
#. The changed nets are the new nets and the nets whose pins changed: the
   old D nets, the standing nets that gain a load, SAT_STOP's QN net and
   the tie nets that lose one. Their wires go, and ``flow/sat_route.tcl``
   routes them in a scratch session with every other wire held as special
   wiring, as in the saturation-status ECO. ``scripts/def_splice.py`` puts
   their wiring into the held DEF, and ``flow/sat_finish.tcl`` writes the
   database, DEF, netlist and SPEF without placing fill, since no cell
   moved.

No design cell is left without a load: the old D nets still drive the new
OR gates. A design cell that a later change leaves dead stays in place and
is listed in the ECO's record.

The new logic
=============

Synthesis of the new logic onto the spare masters alone gave 22 gates with
four of them (an inverter, an OAI22 and two NAND2) on the write select's
path into HOLD, against the two of rule M1. The logic is therefore written
at gate level:

.. list-table::
   :header-rows: 1

   * - Output
     - Gates
   * - SAT_STOP's D
     - AOI22 with the hold-or-write select (keep, 0 in reset or in a write
       of CTRL) and SAT_STOP's QN in one term, and keep's complement and
       the complement of ``op_wdata[1]`` outside reset in the other
   * - OR of SAT
     - NOR2 of SAT[0] and SAT[1], NAND2 with SAT[2]'s complement
   * - HOLD's D
     - AO22 of SAT_STOP's D and the OR of SAT, with the old D on both
       inputs of the other term
   * - Capture of bit 1
     - AO22 of the ``F_CTRL`` decode (two NAND2 and a NOR2 over the field
       bits) and ``acc_done`` AND SAT_STOP (NOR2 of their complements), with
       the old D on both inputs of the other term
   * - Capture of bit 9
     - AO22 of ``acc_done`` AND the ``F_STATUS`` decode and the OR of SAT,
       with the old D on both inputs of the other term

A net that already carries a decode replaces its gates. The write select
thus crosses the AOI22 and the AO22 on its way to HOLD, and each capture
takes one AO22 in front of its D.

The new register is a spare ``SDFHx1`` on ``clk``. It keeps its clock leaf,
scan enable and place in its chain, and since it has only QN, the logic
reads SAT_STOP inverted. In shift mode it shifts as any flip-flop of its
chain.

The counts
==========

The goals of the sign-off configurations come from the ECO's own plan and
were set before the first sign-off run. The measured columns are from the
development copies of the release 1.5 layouts; the release 1.5.1 layouts
gave the same counts, in the whole sign-off runs and in the release 1.6
run (release record, Release 1.6).

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivation
     - 1.125 GHz
     - 1.25 GHz
     - compact
   * - cells added, removed, moved, resized
     - every gate is a spare where it stands
     - 0
     - 0
     - 0
   * - spares taken
     - the plan's gates and the flip-flop
     - 13
     - 16
     - 16
   * - new nets
     - one for each gate, at most 16 gates (both decodes built, no net
       for the hold-or-write select's complement) and 2 delay cells
     - 12
     - 15
     - 15
   * - standing nets with a new load
     - the nets of the plan's terms (at most 14), the three old D nets
       and SAT_STOP's QN
     - 16
     - 17
     - 17
   * - tie nets with a load less
     - at most the four of each set that gives a spare, four sets on every
       copy
     - 8
     - 8
     - 11
   * - nets rerouted
     - the sum (at most 18 + 18 + 16 = 52), and up to 8 standing nets that
       a second or third route try releases beside a violation
     - 36
     - 40
     - 43
   * - goal for nets rerouted
     -
     - at most 60
     - at most 60
     - at most 60

Running
=======

.. list-table::
   :header-rows: 1

   * - Command
     - Does
   * - ``make stop-tree``
     - the patched copy of the checkout
   * - ``make stop-timing``
     - setup at SS of the endpoints that the change reaches, on the start,
       by both extractions
   * - ``make stop-points``
     - the compare points that the start's netlist lacks
   * - ``make stop``
     - the ECO's layout (about 2 minutes)
   * - ``make stop-equiv``
     - the equivalence check of the ECO's netlist against the patched
       synthesis
   * - ``make stop-check``
     - the cell check against the start and its self-test, the LEF's size
       and pins against the start's, the layer comparison and its
       self-test, the four endpoints' setup at SS and hold at FF before
       and after, by both extractions, and the four-state and scan shift
       simulations of the ECO's netlist through the start's chains
   * - ``make stop-handoff``
     - GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC by mode, census
       and the spare map with the used spares marked, in
       ``build/handoff_stop`` (``build/handoff_1250_stop``,
       ``build/handoff_compact_stop``)

``GRADE=1250`` and ``GRADE=compact`` run the other lines. A run on copies
of the layouts names their line folder with ``FLOW_BUILD``, so that the
start, the floorplan DEF and the ECO's folder all lie there, and its
hand-off with ``STOP_HANDOFF``, for example
``make stop-check FLOW_BUILD=build/stop_eco_dev/flow
STOP_HANDOFF=build/stop_eco_dev/handoff_stop``.

The layer comparison (``scripts/compare_gds_layers.py``) compares the
ECO's GDS with the start's for every layer and datatype: the top cell by
the XOR of its merged shapes and by its texts, every other cell by its
shape set, and the top cell's instances, whose layers count as changed
where one is added, removed or moved. It fails where a layer that is
neither metal nor via differs, by the names of the kit's layer map, and
must fail on a copy with one shape more on the gate layer.

The hand-off's constraints are the start's, since the netlist's ports,
clocks and tree are unchanged.

Sign-off
========

``signoff/rdr_stop.toml``, ``signoff/rdr_1250_stop.toml`` and
``signoff/rdr_compact_stop.toml`` include each line's locked limits and
take the ECO's synthesis as ``files.synth``. Their ``[frozen]`` table
starts from the released layout's DEF and keeps the base layers, ports,
pins, pin order, outline and clock tree. The goals hold cells added,
removed, moved and resized at 0 and the rerouted nets to the bound above.
The line's build folder is the variable ``line``, so a run on copies takes
``-D line=FOLDER``.
