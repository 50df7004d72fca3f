==========================
Speed grade at 1.25 GHz
==========================

The speed grade ``rdr_1250`` is the release's block at 0.800 ns in place of
0.889 ns, pin-compatible with it, with its port budgets at the release's
share of the cycle (specification, Speed grade). Its plan foresaw two setup
misses in the released structure: the link inputs (``patch_valid`` to the
intake's skid enables, 438.6 ps from the pin at 1.125 GHz, run record Timing
models), about 29 ps short at a 320 ps budget, and CLEAN's window term times
the peak coefficient (780.1 ps of logic, run record Setup margin), about
36 ps short with ideal clocks. The plan was to read the worst paths of a
trial layout of the released RTL before changing anything.

Every layout below is built by ``make GRADE=1250`` with 8 threads, from the
released RTL with the grade's define ``RDR_1250`` (which no RTL file tests)
and the constraints' grade table (``RDR_GRADE=1250``). Slack is at SS in
``func`` mode; "router" figures are the flow's own extraction, "sign-off"
figures the sign-off command's.

Trial placement of the released RTL
===================================

Synthesis for 0.800 ns gave 45,892 cells (44,439 at 0.889 ns), 11.9% of them
SLVT (7.8%) and 50.6% RVT, and estimated the clock missed by 4 ps before
layout. Placement with its setup repair (30 ps of margin) then met the clock
with ideal clocks:

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial placement at 0.800 ns
   * - WNS / TNS, ideal clocks
     - +52.1 / 0 ps
   * - Hold WNS, ideal clocks
     - -2.2 ps
   * - Placed cells
     - 48,262
   * - Cell area
     - 7,510.7 um2 (utilization 54.6%)
   * - Overflow, global route of the placed design
     - 0 gcell edges (``make GRADE=1250 congestion``)

Slack by unit (ps), from ``build/flow_1250/reports/place.units.txt``::

    u_core.u_zoom    5412 endpoints   +52.1
    u_core.u_clean   5524 endpoints   +53.6
    u_core.u_cfar    1776 endpoints   +56.5
    u_regs            562 endpoints   +82.9
    u_intake          754 endpoints   +98.1
    ports             373 endpoints  +151.0
    all others                        over +170

Neither foreseen path was the worst of its unit. Synthesis at the shorter
clock mapped both faster (more SLVT, other adder structures), so the plan's
figures, taken from the release's netlist, no longer held. Nothing was
changed before the rest of the flow.

First layout: reset ports without buffers
=========================================

The trial went on through the tree, routing and fill. Router: setup +11.6 ps
at SS, hold +5.3 ps at FF. The sign-off command's timing groups
(``--only timing``, excerpt ``runs/signoff/rdr_1250_trial.txt``) passed
slack (+18.1 ps setup, +3.7 ps hold), clocks, constraints and exceptions,
and failed one item::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 2 ports meet logic with no buffer or pad between: cfg_rst_n, rst_n

Cause: after the tree, setup missed by 7.8 ps on two endpoints, and the
setup repair, which had found nothing to do at 0.889 ns, removed 584
buffers on its way to +13 ps, the two reset ports' buffers among them. Fix
(``flow/backend.tcl``): where setup misses, the port buffers are held
(``set_dont_touch``) while setup repair runs and freed again for hold
repair. Where setup meets, the repair runs exactly as before, and the
release's final DEF stayed byte-equal to release 1.1's.

Second layout: sign-off and the Vt recovery ECO
===============================================

Router: setup +15.0 ps at SS, hold +5.4 ps at FF, 50,418 placed cells. The
whole sign-off run (``signoff/rdr_1250.toml``, excerpt
``runs/signoff/rdr_1250_first.txt``) passed every check but one: ``record``
had no row for ``rdr_1250``. Setup +21.4 ps at SS, hold +4.0 ps at FF,
73.19 mW on the workload, IR drop 1.338%.

The Vt recovery ECO at its release settings lost 0.001 ps on the worst SS
setup path (15.045 to 15.044 ps), which the census check caught: the stage
undoes swaps only where an endpoint loses more than 0.01 ps. The grade's
stage now undoes them on any loss (``VT_LOSS_PS`` = 0); the release keeps
0.01 ps, with which it was built, and its Vt-recovered DEF stayed byte-equal.
The ECO then swapped the grade to 59.5% RVT and 5.8% SLVT with no slack lost,
and its sign-off run (``signoff/rdr_1250_vt.toml`` with ``--record``) gave
SIGNOFF PASS, 30 checks, with ``rebuilt`` and ``frozen`` among them.

The read-back of its views failed the two-sided bound on two of 40 checks::

    FAIL SS link_in hold_ps: model 28.8 ps above the flat 27.6 ps by 1.1 ps (at most 1.0)
    FAIL SS reg_in setup_ps: model 2576.9 ps above the flat 2575.8 ps by 1.2 ps (at most 1.0)

The term table (``scripts/path_terms.py``) put the gap on the ports'
drivers, which the block's own timing derates and a parent of the model
does not: ``reg_wdata[6]`` carried a clock driver term of +1.33 ps on
``cfg_clk`` (0.3 to 0.45 ps in release 1.1), and ``desc_valid`` a data
driver term of about +0.8 ps. Both came from the layout. The tree builder
had put the ``cfg_clk`` root buffer 21.4 um from its pin, where the
release's stands 0.5 um away, so the pin net carried 4.89 fF in place of
2.45 fF (17.6 ps of drive in place of 9.3). Setup repair had moved the
``desc_valid`` port buffer 23 um from its pin (3.40 fF on the pin net).

Fix: a root buffer more than 5 um from its clock pin now goes to the pin
(``flow/cts.tcl``), and setup repair, where setup misses, also holds the port
buffers in place (``flow/backend.tcl``). The release's roots lie 0.6 and
0.5 um from their pins, so its layout stayed byte-equal.

Third layout: the grade as built by make
========================================

Router: setup +12.8 ps at SS, hold +5.3 ps at FF, 50,398 placed cells
(``make GRADE=1250 final``). Port groups (``make GRADE=1250 port-slack``,
router, ps):

.. list-table::
   :header-rows: 1

   * - Group
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - Link inputs
     - +59.9
     - +28.3
     - +237.8
     - +5.3
   * - Link outputs
     - +205.5
     - +133.8
     - +329.9
     - +66.4
   * - ``refined_ready``
     - +114.9
     - +56.8
     - +231.7
     - +19.3
   * - Refined outputs
     - +182.9
     - +60.3
     - +277.5
     - +27.6
   * - Fronthaul inputs
     - +139.7
     - +24.4
     - +260.5
     - +5.3
   * - Fronthaul outputs
     - +118.3
     - +104.0
     - +242.4
     - +47.9
   * - Register port inputs
     - +2,580.2
     - +36.5
     - +2,654.5
     - +9.9
   * - Register port outputs
     - +2,544.4
     - +114.3
     - +2,634.5
     - +53.1

The two foreseen paths, router, SS:

- Link inputs (review row S1): ``patch_valid`` to ``u_intake.room[11]``,
  341.2 ps from the pin, slack +59.9 ps; the pin's port buffer now stands
  at the pin, and the path crosses to the intake's registers inside the
  block. The read-back's flat timing on sign-off's extraction gives the
  group +61.7 ps.
- CLEAN (``wp[10]`` to ``cw_i_part[0][1][18]``): 720.9 ps of logic, slack
  +16.1 ps. The worst units are CLEAN (+12.8 ps), the lanes (+13.2 ps) and
  CFAR (+14.1 ps).

So no pipeline stage was added, and the grade's RTL is the release's. The
Vt recovery ECO gave 57.0% RVT and 6.1% SLVT, and the read-back of its views
(on a sign-off run of the parasitics and clocks groups) passed: model slack
from 16.6 ps below to 0.6 ps above the lesser flat slack on all 40 checks,
and the writer's unadjusted model failed all 40. The LEF equals
``views/rdr.lef``.

Sign-off of this layout in the working checkout:

- Closed layout, ``signoff/rdr_1250.toml --record`` (excerpt
  ``runs/signoff/rdr_1250_stale_gds.txt``): SIGNOFF FAIL on ``drc`` and
  ``lvs`` alone, which found 234,490 cells and 732,633 shapes of the
  database missing from the GDS. The GDS was the second layout's: the
  layout had been remade with ``make GRADE=1250 final``, which does not
  merge the GDS, and a later ``make`` took the DEF, which only the
  database's rule writes, as unchanged. The rules that read the DEF,
  netlist, SPEF or SDC now also name the database (``flow/backend.mk``,
  ``flow/vt.mk``). Every other check passed: setup +18.6 ps at SS, hold
  +3.9 ps at FF (``fh_in_data[204]``), 73.11 mW, IR drop 1.291%. Its
  figures were written to ``runs/signoff.csv``.
- The same layout's GDS, merged again: ``--only drc,lvs`` passed both
  (``runs/signoff/rdr_1250_gds.txt``).
- Vt-recovered layout, ``signoff/rdr_1250_vt.toml`` (excerpt
  ``runs/signoff/rdr_1250_vt.txt``): SIGNOFF PASS, 31 checks, with
  ``rebuilt`` (3 of 3), ``frozen`` (24 of 24, cells resized only) and
  ``record`` (16 of 16) among them. Setup +18.6 ps at SS, hold +3.9 ps at
  FF, 73.07 mW, IR drop 1.289%. ``make GRADE=1250 vt-check`` on the two
  reports: no slack lost, RVT 57.0%, SLVT 6.1%, leakage at TT 1.3567 to
  1.3526 mW. ``make GRADE=1250 read-views`` on this run: within -16.6 to
  +0.6 ps, and the self-tests failed as they must.

The release record has the runs of both of the grade's configurations from
a clean clone.

What was not tried or checked
=============================

- Registering the link inputs at the north edge (the review's fix for S1)
  was not built, since the path met by 59.9 ps without it.
- The grade's 12.8 ps at SS (router) is 1.6% of the period, less than the
  release's 2.1%; no run tried for more.
- The root-buffer rule moves only the first buffer of each clock; the
  tree below it was not rebalanced after the move, and the clocks check of
  the sign-off run judges its spread.
