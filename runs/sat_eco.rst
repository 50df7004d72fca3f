=======================
Saturation-status ECO
=======================

Release 1.3 adds the register ``SAT`` to both released macros by a
functional ECO on their Vt-recovered databases (ECO document,
Saturation-status ECO). The runs below built it, each from the same start
and with 8 threads; each failure is kept with its cause and fix. Timing
figures marked "router" come from the flow's own extraction of the layout
read from its DEF, "sign-off" figures from the sign-off command's.

.. image:: sat_eco.png
   :width: 480

The picture (``make sat-picture``, ``scripts/eco_picture.py`` on
``build/flow/sat/final.def`` with ``new_cells.txt``) marks each added cell of the 1.125 GHz layout by a
magenta square over the released layout. The added logic lies between the
register block (south-east), CLEAN's window term and cell pipeline (west of
the middle), and the zoom's rounding stage and the two residual memories
(middle, south).

Netlist step on the new synthesis as it comes
=============================================

The router's netlist update was first given the patched RTL's synthesis
as it comes, with plain flip-flops and no chains. It took every scan
flip-flop for a changed register and changed their kind: of 438,743 cells
9,983 went and 9,299 came, the 772 others among them being the chains' hold
buffers and scan enable buffers, and 18,064 nets had other pins. The scan
chains and their hold repair would have been lost.

Fix: ``scripts/eco_target.py`` writes the netlist that the layout is to
take, with every standing flip-flop in its layout cell, its scan input from
the chain order and every scan output on its chain's end. On it the update
changed only the logic of the edit: 0 cells went, 72 came (8 flip-flops, 64
gates), 225 nets had other pins, after it proved 5,787 nets of the layout
equal to nets of the new synthesis.

First routes: shorts under the scan flip-flops, and open nets
=============================================================

The first scratch route of the changed nets left 4 shorts on M2, each at a
new ``SDFHx1``: scan flip-flops have pins and blockages on M2, and the held
wires of standing nets ran over the free sites where they were placed.
Fix: standing nets with a wire within 20 nm of a new cell's M1 or M2 shapes
are displaced and rerouted with the changed nets (5 such nets here; at
40 nm there were 49). The route was then clean.

The extraction of that layout then stopped on 4 open nets
(``clknet_mem_res03768``, the clock of residual memory 0, and three scan
enable nets): the update had connected new flip-flops to them for a while,
dropped their wires, and the ECO had then moved those pins to a clock leaf
and to a scan enable net of its own choice, so the nets came back with
their old pins and no wires. Fix: such nets take the start's wires back
(``restored_nets.txt``, 6 at 1.125 GHz and 10 at 1.25 GHz) and are not
rerouted.

Slack lost on long branches
===========================

With the update's places, the first complete layout missed setup at SS by
41.5 ps (router). The update puts a new cell near some pin of its nets, and
standing nets then carried long branches to it::

    lost_ps  endpoint                              before_ps  after_ps  from
    -104.65  u_regs.field[3]/D                        433.92    329.27  u_regs.op_addr[11]
     -90.95  u_core.u_clean.gq_part[1][0][2]/D        428.66    337.71  u_core.u_clean.peak_q[0]
     -77.85  u_core.u_clean.gq_part[0][0][12]/D       108.98     31.13  u_core.u_clean.peak_q[6]

Fix: each new cell goes to the mean of the drivers of its inputs and the
loads of its output, repeated until chains of new cells settle, before
legalization. Setup at SS came back to +2.8 ps (router), with CLEAN's
``wpp_lo[12]`` the worst: its path from the window registers ``wr`` and
``wd`` lost 16 ps to the new ``WIN_R``/``WIN_D`` comparison, whose gates
load those registers' outputs. Second fix: a new load on a standing net
whose setup slack at SS is under 40 ps gets a buffer beside the net's
driver (15 buffers at 1.125 GHz, 19 at 1.25 GHz). The loss on ``wpp_lo[12]``
fell to 9.5 ps, and setup at SS to +8.3 ps on the router's extraction.

The start's own DEF, read back and extracted the same way, times 1.7 ps
worse at SS (+10.6 ps) than the SPEF that the Vt recovery ECO wrote from
its database (+12.3 ps), since that extraction saw the router's patches.
The slack comparison therefore takes the start through the same path as
the ECO's layout (``build/flow/sat/start``).

The scratch route with these places left 7 violations at one new AND3 cell
after three router calls (DRT-9910, "more nets than tracks"). Fix: the
standing nets within 0.3 um of a violation are released and routed with the
changed nets on the next try (7 at 1.125 GHz, 14 at 1.25 GHz); the second
try was clean in both grades.

Slack against the start
=======================

``scripts/eco_slack.py`` compares every endpoint in both modes at SS, TT
and FF. Of about 40,000 endpoints that lost more than 0.01 ps, the first
version of the comparison found 26,022 with no part of the change on them,
the worst the zoom's ``step[2]`` to the echo banks' address (8.1 ps). Their
paths hold no rerouted net, but the net ``step[2]`` drives rose from 8.36 to
9.10 fF: the new wires beside it couple to it. The comparison now also
traces the nets whose capacitance the new wires changed (``spef_changed.py``
on the two extractions, 6,570 nets) and what the flip-flops on such a clock
net launch and capture, and calls those endpoints "beside". With that, no
endpoint lost slack without a part of the change on it.

First sign-off runs
===================

``signoff/rdr_sat.toml`` on the 1.125 GHz layout: every check passed but
three. ``frozen`` failed on the eight new flip-flops as added clock sinks,
which were not yet listed under ``except``. ``rebuilt`` failed on the LEF:
the abstract written from the layout read back from DEF lists the supply
pins first, and its first line names the ECO; ``scripts/lef_pin_order.py``
now puts the pins in the released abstract's order, the ECO layout's LEF
equals ``views/rdr.lef`` but for its first line (checked by ``make
sat-check``), and the configuration holds only the two Liberty models by
``[[rebuilt]]``. ``record`` failed on ``excepted_endpoints`` (3,450 against
3,434 recorded): the eight new flip-flops have the compute reset, whose
paths from ``rst_n`` stand under the two reset exceptions, and the check
reports any widening of what the exceptions cover. The record is kept by a
configuration's name, and the last row of a name is the one read, so a
configuration named ``rdr`` cannot pass beside release 1.2's: the ECO
configurations are named ``rdr-sat`` and ``rdr_1250-sat``, the design
``rdr`` in its variant ``sat``, and record their figures in rows of their
own.

``signoff/rdr_1250_sat.toml`` on the 1.25 GHz layout: every check passed
but ``record`` (no row yet). Its worst hold at FF was 2.4 ps, on a new scan
joint: ``u_core.u_zoom.sat_range`` on a free-running clock leaf feeding
the scan input of ``u_core.u_clean.win_d[23][7]``, whose gated leaf is
27 ps later. Fix: every new scan joint gets a delay cell (``HB1xp67``).

Read-back of the ECO layouts' models
====================================

``make sat-read-views`` on the working checkout, against the sign-off runs
above. At 1.125 GHz the models lie within -12.9 to +0.5 ps of the lesser
flat slack, inside the bound (-20 to +1 ps). At 1.25 GHz three checks fail::

    FAIL SS refined_out setup_ps: model 158.4 ps below the flat 183.9 ps by 25.6 ps (at most 20.0)
    FAIL SS refined_out hold_ps: model 48.0 ps below the flat 73.1 ps by 25.1 ps (at most 20.0)
    FAIL SS scan_out hold_ps: model 55.1 ps below the flat 80.4 ps by 25.2 ps (at most 20.0)

.. list-table::
   :header-rows: 1

   * - ``refined_out`` setup at SS (ps)
     - model
     - flat, router's extraction
     - flat, sign-off's extraction
     - model less the lesser flat
   * - release 1.2 (Vt-recovered)
     - +159.4
     - +184.6
     - +175.9
     - -16.6
   * - release 1.3 (ECO)
     - +158.4
     - +183.9
     - +188.3
     - -25.6

The model and the router's flat timing barely moved; the router's flat
timing already lay 25.2 ps over the model in release 1.2, and the check
passed only because sign-off's extraction read less. The analysis recorded
first blamed a change of the constraints' reference register from
``u_passthru.out_data[24]`` to ``out_data[10]``; those are the references of
the flow's resolved constraints (``final_func.sdc``), which the flow picks
with two corners loaded. The read-back times one corner in a session, and
each session picks its own reference: the credit study below names the
right ones.

Credit study
============

``make GRADE=1250 sat-credit-study`` and ``make sat-credit-study`` on the
working checkout at commit 90f0fb1, against the sign-off runs of both ECO
configurations made again with ``--only timing`` (setup and hold figures
equal to the recorded whole runs', and the read-back repeated -25.6 to
+0.6 and -12.9 to +0.5 ps on them). For
each corner and extraction the layout is timed flat twice, with the
common-path credit and without it (``VIEW_CRPR`` = off in
``flow/read_views.tcl``), and the credit of each output's worst setup and
hold path is written. ``scripts/fold_credit.py`` folds the smaller credit
of the two extractions into a copy of the hand-off model: each output's
late clock-to-output arcs shorter by its setup credit, its early arcs longer
by its hold credit. The read-back's comparison then times both models
against both flat timings (``build/credit_study_1250/study.txt``, copied
to ``runs/credit_study_1250.txt``, and ``runs/credit_study.txt`` at
1.125 GHz).

The constraints count each port budget from the register whose arrival is
nearest the mean of all the clock's registers, picked again in each
one-corner session, and flat timing takes the common-path credit between an
output's register and that register. Inputs take none. At SS on sign-off's
extraction (OpenRCX's, which the views stage makes again), release 1.2's
1.25 GHz layout took ``u_passthru.out_data[44]``, whose credit to the
output queue's registers is 12.1 ps; the ECO layout takes
``u_outq.g_entry[2].word[0]``, inside the output queue, whose credit to the
registers of ``refined_valid``, ``refined_data`` and the last flip-flops of
chains 0 to 4 is 25.3 ps. On the router's extraction both layouts take a
register of the output queue (``g_entry[5].word[41]``, then
``g_entry[6].word[5]``), with 25.2 and 25.5 ps. The credits of the 373
outputs at SS on sign-off's extraction after the ECO: 12.1 ps on 268, 25.3
ps on 70, 6.9 ps on 24 (``cfg_clk``), 11.9 ps on 10, 18.1 ps on 1.
Release 1.2's references and credits come from the same flat runs at SS
(``flow/read_views.tcl`` with ``VIEW_CREDIT``) on ``build/flow_1250/vt``,
its router SPEF and ``views/rcx.spef``, started by hand with the study's
settings; no make target repeats them.

The term-by-term account (``scripts/path_terms.py``) of the worst
``refined_out`` hold path at SS puts the whole difference in that credit:
model less flat -25.06 ps, of which reconvergence -25.46, clock driver
+0.50, remainder -0.10 ps.

.. list-table:: Model slack less the lesser flat slack, 40 checks at SS and FF (ps)
   :header-rows: 1

   * - Model
     - Flat timing
     - 1.25 GHz
     - 1.125 GHz
   * - hand-off model (credit left out)
     - with the credit (the read-back)
     - -25.6 to +0.6, 3 checks outside
     - -12.9 to +0.5
   * - hand-off model (credit left out)
     - without the credit (a parent's view)
     - -0.3 to +0.6
     - -0.3 to +0.5
   * - credit folded in
     - with the credit
     - -0.3 to +0.6
     - -2.4 to +0.5
   * - credit folded in
     - without the credit
     - +0.1 to +25.7, 20 checks above by more than 1 ps
     - +0.1 to +12.2

Excerpt of ``study.txt`` at 1.25 GHz, SS, the model with the credit folded
in against flat timing without it::

    group        ports  setup model    flat 1    flat 2    diff   hold model    flat 1    flat 2    diff
    link_out         2       +187.1    +175.0    +183.8   +12.1       +122.2    +114.4    +110.0   +12.2
    refined_out     65       +183.7    +158.5    +163.0   +25.2        +73.3     +47.6     +48.3   +25.7
    fh_out         257        +96.4     +84.3     +88.7   +12.1        +84.8     +73.7     +72.8   +12.0
    scan_out        16       +332.8    +320.6    +329.6   +12.2        +80.4     +54.9     +55.6   +25.5

Decision. Folding the credit would pass the bound, but no register of a
parent shares the block's clock path below its clock pin, so a parent
timed with such a model would be promised up to 25.7 ps of hold and 25.2 ps
of setup slack on the outputs that it does not have; the models are held
never to promise that (release 1.1). The hand-off models therefore keep the
credit out. Timed as a parent sees them, they lie within -0.3 to +0.6 ps of
the block at both grades. The read-back's bound is left as it is, and its
three checks at 1.25 GHz stay a listed miss (``sat-read-views-1250`` in
``signoff/pending``): the flat timing that it compares with depends on
which register lies nearest the mean arrival in each session, not on the
model.
