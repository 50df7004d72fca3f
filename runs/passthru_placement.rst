====================================================================
Pass-through registers at the edges: the compact derivative's models
====================================================================

The fault
=========

Release 1.8's release run (commit 733ce14) signed off all thirteen
configurations, but the compact derivative's three read-backs (closed,
Vt-recovered, stop ECO) failed in one port group, ``fh_out`` setup: the
models' worst slack was 152.3 to 154.3 ps below the lesser flat slack at SS
(-57.8 ps against +96.5 ps), about 80 ps at FF, all at
``fh_out_data[148]``. ``make release`` ended with exit 2.

That bit's stage-2 register, ``u_passthru.out_data[148]``, stood at
(57.3, 7.6) um, 120 um below its pins at y = 130.3 um. It was the tail of
scan chain 7 (``build/flow_compact/scan_chains.txt``), and the incremental
placement after the stitching drew it to the chain's ``scan_out`` pin on the
south edge. The bit then ran about 280 um, through four repair buffers and
inverters, to its port buffer. On that route the model writer's late
clock-to-output arc lay 87 ps above its early arc at FF, where the two arcs
of every other output lie 8 to 11 ps apart.

Nothing held the pass-through registers to the margins that the
architecture gives them (stage 1 west, stage 2 east). The floorplan check
below, run on release 1.8's placed layouts, finds in every line most of
them astray:

.. list-table::
   :header-rows: 1

   * - Line
     - Registers astray (of 514)
     - Farthest from its pins' height
   * - 1.125 GHz
     - 500
     - 83.9 um (``mid_data[4]``)
   * - 1.25 GHz
     - 473
     - 141.8 um (``mid_data[181]``)
   * - Compact
     - 494
     - 135.1 um (``mid_data[171]``)
   * - Spin
     - 492
     - 68.7 um (``out_data[48]``)

The mend
========

``flow/passthru_place.tcl`` (commit 4b6691e) places the 514 registers
before anything else: stage 1 in the west margin, stage 2 in the east
margin, each in the core row nearest its bit's pins, 1.296 um inside the
core edge or at the nearest free site of that row (taps and spare cells
stand in some). It finds stage 1 as the flip-flop whose ``D`` is an
``fh_in_`` pin's net and stage 2 as the one whose ``QN`` reaches an
``fh_out_`` pin through inverters and buffers, and stops if a pin reaches
other than one register or two registers want one row. The registers are
held ``FIRM`` through the first global placement, the scan stitching and
the incremental placement, then released for legalization and repair
(floorplan, Pass-through registers).

The floorplan check holds each pass-through register in its margin within
2.16 um of its pins' height. Its self-test moves one register to
(57.348, 7.56) um, where release 1.8 had it, and one into an echo channel;
both are caught. The check fails on release 1.8's placed layouts of all
four lines (the table above) and passes on the new ones.

New layouts
===========

Every line is laid out again through its whole chain, as ``make release``
builds it. Development build of 502548f's sources, router's timing of the
closed layout (``reports/final.summary.txt``, ``reports/place.summary.txt``):

.. list-table::
   :header-rows: 1

   * - Line
     - Placed: setup SS (release 1.8)
     - Routed: setup SS / hold FF (release 1.8)
     - Farthest register from its pins' height, routed
   * - 1.125 GHz
     - +55.3 ps (+53.4)
     - +30.2 / +6.3 ps (+17.0 / +5.8)
     - 0.65 um
   * - 1.25 GHz
     - +60.2 ps (+51.5)
     - +44.5 / +7.5 ps (+13.5 / +5.2)
     - 1.42 um
   * - Compact
     - +47.9 ps (+54.4)
     - +10.2 / +7.4 ps (+12.2 / +6.2)
     - 1.19 um
   * - Spin
     - +59.3 ps (+54.6)
     - +18.4 / +5.2 ps (+30.9 / +5.1)
     - 1.78 um

No pass-through register ends a scan chain in any line. Every LEF is
byte-equal to the committed one.

Two later stages of the chain stopped on the new layouts and were mended in
the flow, for every line:

- The 1.125 GHz line's Vt recovery ended with its worst SS setup path
  0.002 ps below its start (30.224 to 30.222 ps), so ``make handoff``
  stopped on the census and slack comparison. The swap that slowed it lay
  more than two cell levels from the path, and the search for swaps to
  undo found none (31 paths). That search now widens to four levels in
  every line, as the spin's has since release 1.7 (commit bd06191). The
  compact derivative's recovered layout changes with it; the spin's is
  byte-equal.
- The speed grade's saturation-status ECO stopped in the router: one new
  cell's input had no access point, every track to it taken by standing
  nets that the ECO route holds fixed (DRT-0073). The ECO route now
  releases the standing nets within 0.3 um of such a pin and tries again
  (commit fe80338); the speed grade's second try released 24 nets and
  routed clean.

A third stage failed only at sign-off. The speed grade's metal-only stop
ECO missed setup at SS by 4.2 ps (``u_regs.field[2]`` to
``u_cfg_port.read_hold[9]``; the router's timing read -36.5 ps against
+96.9 ps on the start). The AO22 in front of ``read_hold[9]`` came last of
the three gates in front of moved D pins, found the two AO22 spares within
14 um taken by the gates of ``read_hold[1]`` and ``u_regs.hold``, and took
one 22.2 um away, so the D net grew from 0.6 to 5.4 fF. The ECO's own
estimate, +49.6 ps, reads the start's parasitics for the changed nets and
did not see it. After the flip-flop, the gates in front of moved D pins now
take their spares first, the capture with the least setup slack on the
start first (commit b7a43b4): ``read_hold[9]``'s AO22 lies 13.5 um away,
the router reads -8.3 ps and sign-off +14.7 ps. The other two lines' stop
ECOs take other spares too and sign off (+34.1 and +16.9 ps at SS).

A second departure of the compact derivative's models
=====================================================

With the fronthaul outputs within 0.4 ps, the compact derivative's
closed-layout read-back (against the renewed sign-off run below) failed
in another group: ``link_in`` setup, 5.8 ps below flat slack at SS and
1.3 ps at FF, at ``desc_valid``. Both flat timings and the model were read
at identical conditions (a 10 ps slew at the pin, 20 ps at the clock pin,
no derates, router's extraction): the writer's setup constraint for
``desc_valid`` is 127.92 ps, flat timing's 122.05 ps. Of twelve input ports
compared that way, no other differs by more than 0.03 ps, among them the
intake's data inputs that the same clock branch captures, so the
difference lies in ``desc_valid``'s data path. That path runs through two
full adders (``FAx1``), whose sum output slews 103 ps rising and 84 ps
falling; with every pin of the path set to the larger of its rise and fall
slew, flat slack falls by 6.4 ps. The writer behaves as one that carries a
single slew for each pin. Without the router's extraction (estimated wires)
the two still differ, by 3.5 ps.

The models are therefore mended where they are written (commit 502548f).
The terms session of the views stage now also times the worst setup and
hold path from each edge of each input port at the constraints' driving
cells, and writes each constraint as the writer counts it, with the two
slews; ``scripts/adjust_model.py`` gives each input table, as a uniform
offset, the flat constraint less its own value at those slews (the slew
term), before the reference terms and the merge. A slew term over 20 ps
stops the run; each run shows a flat constraint 100 ps off caught.

On the compact derivative's closed layout the slew terms are -6.2 and
-6.1 ps at ``desc_valid``'s two setup tables (router's extraction; -6.3
and -6.1 ps on sign-off's) and at most 0.09 ps on the other 1,670 tables.
Its read-back then reads -0.6 to +0.7 ps. The read-back's self-test still
finds the writer's own model above flat timing.

The slew term is fitted at the constraints' operating point: away from it
the tables keep the writer's slopes, and the read-back, which drives the
model from the same cells, cannot tell how far those slopes are off. A
parent whose drivers give much slower edges than ``BUFx2`` takes that
residue.

The compact derivative's rtl check
==================================

The first release run of these layouts (e6126c3) failed the compact
derivative's sign-off in one check, rtl, on the closed and the
Vt-recovered layouts: 258 registers' next states differ from the RTL, all
fed by the split multipliers' partial-product registers of CLEAN and CFAR
(``u_core.u_clean.gi_part``, ``gq_part``, ``cw_i_part``, ``cw_q_part``,
``u_core.u_cfar.ring_part``), 498 of which had no partner. Synthesis names
the flip-flops of these two-dimensional arrays by three indices
(``ring_part[0][0][10]``), the check names the RTL's by two
(``ring_part[0][33]``); its pairing by behaviour finds all but 16 of them in
the 1.125 GHz netlist and found none in the compact derivative's new one.
The synthesized netlist is byte-equal to release 1.8's, whose rtl check
passed, and the check's equiv item proves the final netlist equal to it.
The three compact configurations now list those registers under
``[[retimed]]`` (commit d050b7b), as the check's help gives for registers
that synthesis renamed or moved; what they feed rests on the check's random
runs. On the development build's byte-equal netlist the check then passes
(7 of 7 items, 1,104 of 27,348 compare points on 20,000 random cycles), and
``make GRADE=compact equiv`` proves the placed netlist equal to the RTL.
The first release run was stopped there, after the 1.125 GHz and 1.25 GHz
closed layouts had passed, and the release was run again.

Sign-off record
===============

The new layouts move the record's figures (``runs/signoff.csv``): the
compact derivative's setup slack from +25.0 to +16.9 ps, its wire length
by 2.0%, and more. ``signoff run signoff/NAME.toml --only
placement,routing,power,timing --record`` renewed the layout and timing
figures of the nine recorded configurations on the development build of
the release sources, one copy of the project per configuration.

Release runs
============

The second release run, on a fresh clone of d050b7b, gave SIGNOFF PASS at
the release bars for all thirteen configurations, read every model back
within the bound and ended with exit 0 in 11,025 s; ``make handoff`` ended
with exit 0 (release record, Release 1.9). The compact derivative's
read-backs, which failed at ``fh_out_data[148]`` in release 1.8 (-152.3 to
-154.3 ps), read -0.6 to +0.7 ps (closed and Vt-recovered) and -0.4 to
+0.6 ps (stop ECO); the ``fh_out`` group lies within +0.4 ps at SS and FF.
Every line's macro is byte-equal to the development build's.

.. list-table::
   :header-rows: 1

   * - Released layout
     - Setup SS / hold FF (sign-off)
     - Models against flat timing
   * - 1.125 GHz, stop ECO
     - +34.1 / +5.7 ps
     - -0.2 to +0.7 ps
   * - 1.25 GHz, stop ECO
     - +14.7 / +3.9 ps
     - -0.3 to +0.7 ps
   * - Compact, stop ECO
     - +16.9 / +4.7 ps
     - -0.6 to +0.7 ps
   * - Spin, Vt-recovered
     - +26.9 / +6.2 ps
     - -0.3 to +0.5 ps
