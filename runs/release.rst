============
Release runs
============

Release 1.3
===========

Release 1.3 is commit db2aefb. It adds the saturation-status register to
both grades by the functional ECO on their Vt-recovered layouts (run record
Saturation-status ECO). ``make release`` and then ``make handoff`` ran on a
fresh clone of that commit, with an empty build folder (a link to a new
folder under ``/var/cache``), an empty ``HOME`` and the lock folder beside
the clone, from 18:27 to 20:25. ``make ci`` ran beside it on a second
fresh clone of db2aefb, with 7 threads on the other cores, and passed in
919 s.

The released macros are the ECO layouts (``build/flow/sat``,
``build/flow_1250/sat``), with their hand-off in ``build/handoff_sat`` and
``build/handoff_1250_sat``. Pins, outline, placement of every standing cell
and the clock tree are those of release 1.2, and both ECO abstracts equal
``views/rdr.lef`` but for their first line. The RTL, model, generator and
bench changes are patches in ``eco/`` that make applies to a copy of the
checkout (``build/sat_tree``), so make still rebuilds release 1.2 exactly
(ECO document, Saturation-status ECO; design review E1 to E5).

Changes
-------

- The register ``SAT`` at 0x003 (bits ``CHIRP``, ``RANGE``, ``CLEAN``),
  sticky and cleared by a write of 1 at once, set only by results that the
  specification forms. The five flags and ``SAT`` run on the free-running
  clock with the compute reset (``eco/sat_rtl.patch``).
- The model, generator and bench changes in ``eco/sat_bench.patch``: the
  expected ``SAT`` of every case, the cases ``saturation`` and ``formed``, a
  run ``+test=saturation`` with clears, partial clears, resets and a clear
  during a detection, and the set-and-clear collision cycle by cycle in the
  register block's unit bench. The locked bench and the checkout's cases are
  unchanged, and ``make sat-tree`` applies the patches to a copy.
- The functional ECO (``make sat``, ``flow/sat*.tcl``). The patched RTL is
  synthesized with the release's settings and the router's netlist update
  brings the layout to it. The new cells are placed by their drivers and
  loads with every start cell locked, new loads on tight nets get buffers,
  and the new flip-flops go on existing clock leaves and into the nearest
  chain with a delay cell on each joint. The changed nets are routed with
  all other wiring held as special wiring, then spliced and filled, and the
  slack of every endpoint is compared with the start.
- Sign-off configurations ``signoff/rdr_sat.toml`` and
  ``signoff/rdr_1250_sat.toml`` with the locked limits, a ``[frozen]``
  table from the Vt-recovered DEF and the ECO's own goals. They are named
  ``rdr-sat`` and ``rdr_1250-sat``, the design ``rdr`` in its variant
  ``sat``, because the record check keeps one row for each name and the
  ECO widens what the reset exceptions cover by the new flip-flops (3,434 to
  3,450 endpoints), so one name cannot pass for both releases.
- ``make signoff``, ``release``, ``handoff`` and ``ci`` cover the ECO of both
  grades.

Verdicts
--------

Release 1.2's four configurations and the two ECO configurations, at the
release bars::

    SIGNOFF PASS rdr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rdr: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS rdr-sat: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS rdr_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rdr_1250: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS rdr_1250-sat: 31 passed; not applicable: antenna, levels, faults

In order: the 1.125 GHz closed, Vt-recovered and ECO layouts
(``signoff/rdr.toml``, ``rdr_vt.toml``, ``rdr_sat.toml``), then the speed
grade's (``rdr_1250.toml``, ``rdr_1250_vt.toml``, ``rdr_1250_sat.toml``).
In each ECO run ``frozen`` found the ports, pins, pin order, outline,
placement and clock tree unchanged but the eight new sinks, ``goals`` held
cells moved and removed at 0, cells added at 95 (104) and nets rerouted at
270 (287) within their bounds, ``rebuilt`` found both Liberty models built
in the clone equal to the committed ones, and the bench, coverage and
mutants ran on the patched copy. ``make sat-check`` passed for both grades:
census, LEF equal to ``views/rdr.lef`` but for its first line, no endpoint
losing slack without a part of the change on it, and the four-state and
scan shift simulations of the ECO netlists (9,219 flip-flops in 16 chains).
The project's own checks and census checks of release 1.2's layouts
passed as before.

Read-backs: 1.125 GHz Vt-recovered -14.4 to +0.5 ps, 1.125 GHz ECO -12.9
to +0.5 ps, 1.25 GHz Vt-recovered -16.6 to +0.6 ps, 1.25 GHz ECO
-25.6 to +0.6 ps, failing its bound on three checks at SS (``refined_out`` setup and hold, ``scan_out`` hold; pending ``sat-read-views-1250``, run record Saturation-status ECO), so ``make release`` ended with exit 2 after every sign-off run had passed.

Release 1.2 is unchanged
------------------------

Digests (SHA-256, first 16 digits) of the clone's build, against release
1.2's clean-clone build:

.. list-table::
   :header-rows: 1

   * - File
     - Release 1.2 (5cdf208)
     - Release 1.3 (db2aefb)
   * - ``build/flow/synth.v``
     - d2a39e41eac7df7c
     - d2a39e41eac7df7c
   * - ``build/flow/final.def``
     - 339b4c84ad1dd9dd
     - 339b4c84ad1dd9dd
   * - ``build/flow/vt/final.def``
     - 679a3d6ae2b72af1
     - 679a3d6ae2b72af1
   * - ``build/flow_1250/synth.v``
     - 4d7d3a6e40754277
     - 4d7d3a6e40754277
   * - ``build/flow_1250/final.def``
     - 404ef551403f9113
     - 404ef551403f9113
   * - ``build/flow_1250/vt/final.def``
     - e8942a7d36442f81
     - e8942a7d36442f81

The ECO layouts
---------------

.. list-table::
   :header-rows: 1

   * - File
     - 1.125 GHz
     - 1.25 GHz
   * - ``sat/synth.v``
     - 3969c0a4c79b3d65
     - a637df3a3739ebce
   * - ``sat/final.def``
     - cbfabb07be4e7dca (equal to the working checkout's)
     - c62b177a39dea599 (equal to the working checkout's)

``make release`` took 7,026 s (117 min) with 8 threads for each run: 3,589 s
for the 1.125 GHz configurations and 3,438 s for the speed grade's, each
with its two read-backs. ``make handoff`` then filled the four hand-off
folders (``build/handoff``, ``handoff_1250``, ``handoff_sat``,
``handoff_1250_sat``) in under a minute. Every file in them equals the
working checkout's, byte for byte, but for the date line of ``rdr.spef``.
Excerpts of the ECO runs are in ``runs/signoff/rdr_sat_release.txt`` and
``runs/signoff/rdr_1250_sat_release.txt``; release 1.2's four runs gave the
verdicts and figures of release 1.2.

Targets against results
-----------------------

Both ECO layouts against their limits, each beside its Vt-recovered start
of release 1.2. "ECO runs" are the sign-off runs of ``signoff/rdr_sat.toml``
and ``signoff/rdr_1250_sat.toml`` on the working checkout at commit 8ca7b34
(``runs/signoff/rdr_sat.txt``, ``rdr_1250_sat.txt``), which the release run
above repeated with setup, hold, cells, nets, power and IR drop equal. The
starts' figures come from the release runs of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 26 18 14 14 14 14

   * - Target
     - Limit
     - 1.125 GHz, start
     - 1.125 GHz, ECO
     - 1.25 GHz, start
     - 1.25 GHz, ECO
   * - Setup, SS, 5% OCV (``func``)
     - no negative slack
     - +19.0 ps
     - +17.8 ps
     - +18.6 ps
     - +18.0 ps
   * - Hold, every corner and mode
     - no negative slack
     - +5.8 ps (FF)
     - +5.9 ps (FF)
     - +3.9 ps (FF)
     - +3.8 ps (FF)
   * - Hold on ``fh_in_``, FF (router's extraction)
     - reported
     - +7.93 ps
     - +8.12 ps
     - +4.79 ps
     - +4.79 ps
   * - Start cells moved, removed
     - 0 (ECO goals)
     - n/a
     - 0, 0
     - n/a
     - 0, 0
   * - Cells added
     - at most 120 and 130 (ECO goals)
     - n/a
     - 95
     - n/a
     - 104
   * - Nets rerouted
     - at most 310 and 330 (ECO goals)
     - n/a
     - 270
     - n/a
     - 287
   * - Standing paths that lost slack
     - only where the change joins them
     - n/a
     - 14,082 joined, 25,920 beside new wires, 0 other
     - n/a
     - 16,789 joined, 22,177 beside, 0 other
   * - Throughput, 8 CLEAN iterations
     - at most 23,500 cycles per detection
     - 17,690
     - 17,690
     - 17,690
     - 17,690
   * - Placed cells
     - about 51,000
     - 49,127
     - 49,222
     - 50,398
     - 50,502
   * - SLVT share
     - at most 28% of cells
     - 4.2%
     - 4.2%
     - 6.1%
     - 6.1%
   * - RVT share
     - at least 35%
     - 61.5%
     - 61.6%
     - 57.0%
     - 57.0%
   * - Leakage at TT
     - recorded
     - 1.3421 mW
     - 1.3421 mW
     - 1.3526 mW
     - 1.3526 mW
   * - Power on the workload, TT
     - recorded
     - 65.62 mW (estimate)
     - 65.63 mW (estimate)
     - 73.07 mW (estimate)
     - 73.09 mW (estimate)
   * - Static IR drop
     - 2.5% per rail
     - 1.011% (estimate)
     - 1.011% (estimate)
     - 1.289% (estimate)
     - 1.289% (estimate)
   * - Clock at the port registers, SS
     - within 5% of the period of the mean
     - 233.2 ps latency
     - 233.3 ps latency
     - 241.3 ps
     - 241.4 ps
   * - Timing models
     - at most 1 ps above and 20 ps below the lesser flat slack
     - -14.4 to +0.5 ps
     - -12.9 to +0.5 ps, all 40 checks
     - -16.6 to +0.6 ps
     - -25.6 to +0.6 ps: 3 of 40 checks over the bound (refined_out, scan_out at SS), a listed miss; -0.3 to +0.6 ps against flat timing without the common-path credit
   * - Full scan, 16 chains
     - every flip-flop but the reset synchronizers
     - 9,211 scan flip-flops
     - 9,219, every chain shifts (``make sat-check``)
     - 9,211
     - 9,219, every chain shifts
   * - Four-state simulation
     - no control output unknown after reset
     - passed
     - passed (``make sat-check``)
     - passed
     - passed

Open at the release
-------------------

Three of the 80 checks of the ECO layouts' model read-back stay open as a
listed miss (``sat-read-views-1250`` in ``signoff/pending``). The 1.25 GHz
ECO layout's models read the outputs up to 25.6 ps below the lesser flat
slack at SS (``refined_out`` setup and hold, ``scan_out`` hold), against a
bound of 20 ps. They are pessimistic there, not optimistic.

The whole difference is the common-path credit that flat timing takes
between an output's register and the constraints' reference register. That
register is the one nearest the mean arrival, and each timing session picks
it anew. After the ECO it lies in the output queue at SS, with 25.3 ps of
credit to ``refined_out``'s registers (12.1 ps in release 1.2). A parent
gets no such credit. Timed without it, the models of both ECO layouts lie
within -0.3 to +0.6 ps of the block. Folded in, the credit would pass the
bound but promise a parent up to 25.7 ps of slack that it does not have, so
the models are handed off without it (``make sat-credit-study``; run record
Saturation-status ECO, Credit study). Nothing that sign-off judges is open.

Release 1.3 repeated on a new machine
-------------------------------------

The build machine was replaced after the release run, and its sign-off
command reports version 1.6d. ``make release`` and then ``make handoff``
ran again on a fresh clone of commit 90f0fb1 (release 1.3 with the credit
study's make target and the off-by-default options it sets in
``flow/read_views.tcl``), with an empty build folder under
``/var/cache``, an empty ``HOME`` and the lock folder beside the clone,
from 21:41 to 23:26 (6,259 s; ``make release`` 3,303 s for the 1.125 GHz
configurations and 2,912 s for the speed grade's). ``make ci`` ran beside
it on a second fresh clone with 7 threads on the other cores and passed in
809 s.

- The six configurations gave the verdicts above, word for word, SIGNOFF
  PASS at the release bars; ``sat-check`` passed for both grades.
- ``synth.v``, ``final.def`` and ``vt/final.def`` of both grades have
  release 1.2's digests above; the ECO layouts' ``sat/final.def`` have
  release 1.3's (cbfabb07be4e7dca, c62b177a39dea599).
- The ECO runs' setup and hold equal release 1.3's (+17.772 / +17.992 ps,
  +5.881 / +3.826 ps), with 3,450 and 3,446 excepted endpoints.
- The read-backs repeated release 1.3's: -14.4 to +0.5, -12.9 to +0.5,
  -16.6 to +0.6 and -25.6 to +0.6 ps, the last with the same three checks
  over the bound, so ``make release`` again ended with exit 2 after every
  sign-off run had passed.
- The ECO layouts' hand-off LEF and Liberty models equal those of the
  working checkout, where the credit study ran.

Checks at every landing
-----------------------

``make ci`` took 13 min 29 s on a clean clone of 90f0fb1 with both grades
and 7 threads, beside the repeated release run. It runs the sign-off
command's lock, design, bench, coverage and mutants checks, the model's own
test, the unit benches with their planted mutants, the flow through
placement with its stage checks, the pin table of the integration notes
against the committed LEF, the equivalence of the placed netlist with the
RTL, the sign-off command's early run on the placed DEF, the floorplan
check, and the four-state and scan shift simulations of the placed netlist.

For the speed grade it adds the lock, design and bench checks, the flow
through placement with the stage checks and their self-tests, the floorplan
check, the equivalence check and the early sign-off run. For the
saturation-status ECO it adds the patched copy (``make sat-tree``), the
copy's model test, case check and unit benches (``make sat-tests``), the
equivalence of the patched RTL's synthesis with the patched RTL for each
grade (``make sat-equiv``), and the lock, design and bench checks of both
ECO configurations. The ECO configurations' coverage and mutants run in
``make signoff`` and ``make release``, not in CI.

Known weaknesses
----------------

These stand at release 1.3. Each is in its run record or document.

Saturation-status ECO:

- The ECO's bench, coverage and mutants run on the patched copy, whose
  bench is the locked bench with the patch's additions. Survivors of the
  ECO's runs on the default draw are the release's listed ones. In extra
  draws one mutant of the new logic survives, the rounding bit of CLEAN's
  clip flag stuck at 1, which no input can reach. The clip decision only
  changes where the rounded quotient crosses a limit, and both limits'
  neighbours are odd, where the two roundings agree (bench README).
- The check that a clear of ``SAT`` holds off no start sees only the
  release's 400-cycle window. That ``SAT`` holds a detection's bits by the
  time ``STATUS.IDLE`` reads 1 is checked 40 to 50 cycles after that read.
- About 40,000 endpoints lost slack in each grade, up to 9.5 ps on CLEAN's
  ``wpp_lo`` from the new window comparison at 1.125 GHz. Of them 26,000
  and 22,000 lost it only through coupling to the new wires (``beside``),
  which the plan's rule (losses only where the change joins a path) did not
  foresee. No endpoint lost slack without a part of the change on it.
- The grade's hold at FF is +3.8 ps, 0.1 ps under release 1.2's.
- The netlist update reuses nets of the layout that it proves equal to the
  new synthesis, so the changed registers' cones come in as 64 and 69 gates
  rather than as whole copies, and standing nets gain loads (225 and 232
  nets). The equivalence and RTL checks of both ECO layouts passed.
- The read-back compares the models with flat timing whose output budgets
  count from the register nearest the mean arrival, picked anew in each
  session, and take the common-path credit to it. That credit, 6.9 to
  25.3 ps by output, moves with the pick, so a layout change that moves the
  mean can move the read-back by over 10 ps with no change of the model
  (run record Saturation-status ECO, Credit study).
- The ECO layouts' abstracts differ from ``views/rdr.lef`` in their first
  line, which names their rule. ``make sat-check`` therefore compares the
  rest, and the configurations hold only the Liberty models by the rebuilt
  check.

Speed grade:

- Hold at FF is +3.9 ps (``fh_in_data[204]``), 1.9 ps less than the
  release's, and setup at SS +18.6 ps, 2.3% of the period.
- The ``clk`` insertion delay is 241.3 ps at SS, 8.1 ps longer than the
  release's. A parent balanced to one grade loses that much of the budgets
  with the other unless balanced again (integration notes, Clocks of the
  grade).
- The block's IR drop leaves the parent 1.21% of the supply, against 1.48%
  with the release. A parent grid sized for the release does not serve the
  grade.
- The define ``RDR_1250`` selects no RTL difference, so the grade's bench,
  coverage, mutants and equivalence runs judge the released RTL with
  ``clk`` at 0.800 ns.
- The grade's Vt recovery ECO undoes swaps on any slack lost. The
  release's keeps the 0.01 ps with which it was built.
- The models' inputs keep up to 0.6 ps more slack than flat timing, the
  derate of the ports' drivers, which the clock roots and port buffers at
  the pins keep small. The outputs read up to 16.6 ps less.

Both grades:

- The timing models leave out the common-path credit that flat timing
  takes between the port registers and the reference register, so the
  outputs read 3 to 14 ps less slack through the models than flat. Against
  sign-off's extraction alone they read up to 24.2 ps less
  (``refined_out``, ``scan_out`` at SS). The inputs keep up to 0.5 ps more,
  the derate of the clock port's driver (run record Timing models).
- The clock tree is built from the clock pin at the middle of the south
  edge. A trunk to the core centre left the trees unbalanced against each
  other and missed setup by 21 ps, so it was dropped.
- Global routing ends with 12 gcell edges one track over the router's
  adjusted capacity. Detailed routing and DRC are clean.
- Skew and insertion delay at the port registers are the sign-off
  command's clocks figures. No script of the project's own repeats them.
- The hold cells on the port inputs (649) follow from the port budgets'
  minimum delay of 0 against the mean clock arrival. The worst hold slack,
  +5.8 ps at FF on ``fh_in_data``, is the block's smallest margin.
- The worst logic stages have under 3% of the period to spare at SS
  (+18.7 ps), not the 25% that the plan gives paths meant for the RVT
  swap.
- The ECO's 30 ps setup guard over the flow's extraction covers the gap to
  sign-off's extraction on the paths seen, not by proof.
- The sign-off command's DRC runs on a sample of the die's windows (59 of
  294), the kit has no antenna rules and no LVS deck, and LVS traces metal
  to the cells' pins without extracting devices. Power and IR drop rest on
  the memory's typical-only view, so they are estimates. The GDS holds the
  memories as black boxes.
- The sign-off check's draw leaves four mutants alive. Three are
  equivalences under the specifications, with their reasons in the bench
  README. ``det_count[7]`` stuck at 0 is killed by the register block's
  unit bench, which the sign-off check does not run.

Release 1.2
===========

Release 1.2 is commit 5cdf208. It adds the speed grade at 1.25 GHz
(run record Speed grade) beside the release at 1.125 GHz, whose RTL,
layouts and committed views are those of release 1.1. ``make release`` and
then ``make handoff`` ran on a fresh clone of that commit, with an empty
build folder (a link to a new folder under ``/var/cache``), an empty
``HOME`` and the lock folder beside the clone, from 12:07 to 13:09.

Changes
-------

- The speed grade at 1.25 GHz. ``make GRADE=1250`` builds it, and ``make
  signoff``, ``release``, ``handoff`` and ``ci`` take both grades. Its
  design description defines ``RDR_1250``, which no RTL file tests: the
  trial layout of the released RTL at 0.800 ns met every path, the link
  inputs and CLEAN's window product included, so no pipeline stage was
  added (run record Speed grade; design review S1 to S3).
- The constraints hold both grades' clock and budgets in one table, chosen
  by ``RDR_GRADE``.
- Setup repair holds the port buffers where setup misses, and the clock
  root buffers stand at their pins. Both leave the 1.125 GHz layout
  byte-equal.
- The rules that read the final DEF, netlist, SPEF or SDC also name the
  database, so that make remerges the GDS after a new layout.
- The integration notes give the grade's clocking, contract, models, power
  and IR drop with the parent's share for each grade.

Verdicts
--------

All four configurations gave SIGNOFF PASS at the release bars::

    SIGNOFF PASS rdr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rdr: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS rdr_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rdr_1250: 31 passed; not applicable: antenna, levels, faults

In order: the 1.125 GHz closed layout (``signoff/rdr.toml``) and
Vt-recovered layout (``signoff/rdr_vt.toml``), then the speed grade's
(``signoff/rdr_1250.toml``, ``signoff/rdr_1250_vt.toml``). In each
Vt-recovered run, ``rebuilt`` (3 of 3) found the LEF and both Liberty
models built in the clone equal to the committed ones, and ``frozen`` (24
of 24) found cells resized only. The census checks (``make vt-check``),
the project's own checks and both read-backs passed. Excerpts are in
``runs/signoff/rdr_release.txt``, ``runs/signoff/rdr_vt_release.txt``,
``runs/signoff/rdr_1250_release.txt`` and
``runs/signoff/rdr_1250_vt_release.txt``.

``make release`` took 3,712 s (62 min) with 8 threads for each run: 1,691 s for the
1.125 GHz configurations and 2,021 s for the speed grade's, each with its
read-back. ``make handoff`` then filled both grades' hand-off folders in
under a minute. Every file of ``build/handoff`` and ``build/handoff_1250``
equals the working checkout's, byte for byte, but for the date line of
``rdr.spef``.

The 1.125 GHz configuration is unchanged
----------------------------------------

Digests (SHA-256, first 16 digits) of the files in the clone's build
folder, against release 1.1's clean-clone build:

.. list-table::
   :header-rows: 1

   * - File
     - Release 1.1 (7220dfa)
     - Release 1.2 (5cdf208)
   * - ``build/flow/synth.v``
     - d2a39e41eac7df7c
     - d2a39e41eac7df7c
   * - ``build/flow/final.def``
     - 339b4c84ad1dd9dd
     - 339b4c84ad1dd9dd
   * - ``build/flow/vt/final.def``
     - 679a3d6ae2b72af1
     - 679a3d6ae2b72af1

Its sign-off figures equal release 1.1's but for the bench's wall time
(setup +18.7 and +19.0 ps at SS, hold +5.8 ps at FF, 65.69 and 65.62 mW),
its ``rebuilt`` check passed on the committed views, and its read-back
gave the same range, -14.4 to +0.5 ps.

The speed grade
---------------

The grade's synthesized netlist and both final DEFs equal the working
checkout's (``build/flow_1250/synth.v`` 4d7d3a6e40754277,
``final.def`` 404ef551403f9113, ``vt/final.def`` e8942a7d36442f81), and so
do its sign-off figures, which are those of the run record Speed grade's
third layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Closed layout
     - Vt-recovered layout
   * - Setup, ``func``, SS
     - +18.6 ps
     - +18.6 ps
   * - Hold, FF
     - +3.9 ps
     - +3.9 ps
   * - Placed cells, cell area
     - 50,398, 7,701.1 um2
     - the same
   * - Power on the workload, TT
     - 73.11 mW
     - 73.07 mW
   * - Leakage, TT
     - 1.3567 mW
     - 1.3526 mW
   * - Static IR drop (``VDD``, the worse rail)
     - 1.291%
     - 1.289%
   * - RVT / SLVT share (``make GRADE=1250 vt-check``)
     - 52.4% / 6.8%
     - 57.0% / 6.1%, no slack lost

The Vt recovery stage swapped 2,283 cells, 435 of them among the 547
candidates at the ports. The LEF in ``build/handoff_1250`` equals
``views/rdr.lef``.

Read-back
---------

Both read-backs passed, with their self-tests: the writer's unadjusted
model failed all 40 port group checks in each, and a LEF of the wrong size
and a model 100 ps off were caught. The 1.125 GHz models lie within -14.4
to +0.5 ps of the lesser flat slack, as in release 1.1
(``build/readback/compare.txt``); the speed grade's within -16.6 to
+0.6 ps (``build/readback_1250/compare.txt``):

.. list-table:: Speed grade, worst slack by port group, model / lesser flat (ps)
   :header-rows: 1

   * - Port group
     - Ports
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - ``link_in``
     - 98
     - +59.3 / +58.9
     - +28.2 / +27.7
     - +237.4 / +237.0
     - +5.2 / +5.0
   * - ``link_out``
     - 2
     - +177.4 / +189.2
     - +111.3 / +126.4
     - +316.2 / +322.8
     - +54.8 / +61.1
   * - ``refined_in``
     - 1
     - +114.4 / +113.9
     - +56.7 / +56.2
     - +231.3 / +230.9
     - +19.1 / +19.0
   * - ``refined_out``
     - 65
     - +159.4 / +175.9
     - +49.1 / +61.5
     - +267.1 / +273.8
     - +21.4 / +27.6
   * - ``fh_in``
     - 257
     - +136.9 / +136.4
     - +24.4 / +23.8
     - +260.4 / +259.8
     - +4.9 / +4.8
   * - ``fh_out``
     - 257
     - +86.3 / +98.1
     - +73.8 / +86.7
     - +225.5 / +232.0
     - +30.3 / +37.0
   * - ``reg_in``
     - 46
     - +2,580.6 / +2,580.2
     - +36.5 / +36.0
     - +2,654.8 / +2,654.6
     - +9.2 / +9.1
   * - ``reg_out``
     - 33
     - +2,537.8 / +2,544.4
     - +104.6 / +111.1
     - +2,631.3 / +2,634.5
     - +48.7 / +51.6
   * - ``scan_in``
     - 16
     - +399.1 / +398.7
     - +30.2 / +29.7
     - +509.2 / +508.9
     - +5.5 / +5.4
   * - ``scan_out``
     - 16
     - +323.2 / +334.6
     - +56.1 / +68.8
     - +472.3 / +482.0
     - +22.9 / +29.0

Targets against results
-----------------------

Both grades' closed and Vt-recovered layouts against their limits. The
Vt-recovered layouts are the starts of release 1.3's ECO. "Release runs"
are those of release 1.2, whose figures for the 1.125 GHz configurations
equal release 1.1's.

At 1.125 GHz
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 20 18 18 18

   * - Target
     - Limit
     - Closed layout
     - Released (Vt-recovered)
     - Run
   * - Setup, ``clk`` at 0.889 ns, SS, 5% OCV
     - no negative slack
     - +18.7 ps (func), +7.544 ns (shift)
     - +19.0 ps (func), +7.544 ns (shift)
     - release runs
   * - Hold, every corner and mode
     - no negative slack
     - +5.8 ps (FF)
     - +5.8 ps (FF)
     - release runs
   * - Throughput, 8 CLEAN iterations
     - at most 23,500 cycles per detection
     - 17,690
     - 17,690
     - bench ``+test=workload``, release runs
   * - Placed cells
     - about 51,000
     - 49,127
     - 49,127
     - release runs (placement)
   * - Hold delay cells
     - 740 to 1,500 planned for the memory inputs
     - 1,693, of them 706 on the memory inputs
     - the same
     - ``make own-checks``
   * - SLVT share
     - at most 28% of cells
     - 4.9%
     - 4.2%
     - ``make own-checks``, ``make vt-check``
   * - RVT share after the Vt recovery ECO
     - at least 35%, no timing lost
     - 55.2%
     - 61.5%, no slack lost in either mode at any corner
     - ``make vt-check`` on both release runs
   * - Leakage at TT
     - recorded
     - 1.3469 mW
     - 1.3421 mW
     - release runs
   * - Static IR drop, 1.5 mW for each SRAM
     - 2.5% per rail
     - 1.012% (estimate)
     - 1.011% (estimate)
     - release runs
   * - Power on the workload, TT
     - recorded
     - 65.69 mW (estimate)
     - 65.62 mW (estimate)
     - release runs
   * - Die area
     - at most 28,367 um2 (frozen die)
     - 28,366.8 um2, 1.484:1; core 133.920 x 200.880 um (1.5:1), 52.8% at the start, 54.9% routed
     - the same
     - release runs (goals, placement)
   * - Routing layers
     - signals M1 to M7, power M8 and M9
     - met; DRC and router violations 0
     - the same
     - release runs
   * - Clock at the port registers, SS
     - within 5% of the period of the mean
     - 17.6 ps from the mean, 233.2 ps latency
     - the same
     - release runs (clocks)
   * - Full scan, 16 chains
     - every flip-flop but the reset synchronizers
     - 9,211 scan flip-flops, every chain shifts
     - the same cells
     - ``make own-checks``

The requirements' 1.5:1 at 53% starting utilization is read as the core's
(133.920 um by 200.880 um, 52.8%), and the die, with its 2.16 um margin, is
1.484:1 (floorplan chapter).

Slack by mode and corner of the 1.125 GHz released layout (ns):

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

DRC finds 0 markers outside the rules that stock blocks break, LVS 0 opens,
shorts and port faults, and the router's checker 0 violations.

At 1.25 GHz
~~~~~~~~~~~

The speed grade's configurations are ``signoff/rdr_1250.toml`` and
``signoff/rdr_1250_vt.toml``.

.. list-table::
   :header-rows: 1
   :widths: 26 20 18 18 18

   * - Target
     - Limit
     - Closed layout
     - Released (Vt-recovered)
     - Run
   * - Setup, ``clk`` at 0.800 ns, SS, 5% OCV
     - no negative slack
     - +18.6 ps (func), +7.553 ns (shift)
     - +18.6 ps (func), +7.553 ns (shift)
     - release runs
   * - Hold, every corner and mode
     - no negative slack
     - +3.9 ps (FF)
     - +3.9 ps (FF)
     - release runs
   * - Port budgets at the release's share of the cycle
     - links 320, refined 400, ``fh_in_`` 360, ``fh_out_`` 400 ps, register port 2.25 ns
     - met; link inputs +59.9 ps at SS (router), +61.7 ps (sign-off's extraction)
     - met
     - release runs, ``make GRADE=1250 port-slack``, read-back
   * - Throughput, 8 CLEAN iterations
     - at most 23,500 cycles per detection
     - 17,690
     - 17,690
     - release runs (bench at 0.800 ns)
   * - Cells
     - at most 102,000 (ceiling); about 51,000
     - 50,398 placed
     - 50,398
     - release runs (placement)
   * - SLVT share
     - at most 28% of cells
     - 6.8%
     - 6.1%
     - ``make GRADE=1250 own-checks``, ``vt-check``
   * - RVT share after the Vt recovery ECO
     - at least 35%, no timing lost
     - 52.4%
     - 57.0%, no slack lost in either mode at any corner
     - ``make GRADE=1250 vt-check`` on both release runs
   * - Leakage at TT
     - recorded
     - 1.3567 mW
     - 1.3526 mW
     - release runs
   * - Static IR drop, 1.67 mW for each SRAM
     - 2.5% per rail
     - 1.291% (estimate)
     - 1.289% (estimate)
     - release runs
   * - Power on the workload, TT
     - recorded
     - 73.11 mW (estimate)
     - 73.07 mW (estimate)
     - release runs
   * - Die area, layers
     - at most 28,367 um2; signals M1 to M7, power M8 and M9
     - the release's die and pins, LEF equal to ``views/rdr.lef``; DRC and router violations 0
     - the same
     - release runs
   * - Clock at the port registers, SS
     - within 5% of the period of the mean
     - 14.3 ps from the mean, 241.3 ps latency
     - the same
     - release runs (clocks)
   * - Timing models
     - at most 1 ps above and 20 ps below the lesser flat slack
     - n/a
     - -16.6 to +0.6 ps, all 40 checks
     - ``make GRADE=1250 read-views``
   * - Full scan, 16 chains
     - every flip-flop but the reset synchronizers
     - 9,211 scan flip-flops, every chain shifts
     - the same cells
     - ``make GRADE=1250 own-checks``

Slack by mode and corner of the speed grade's released layout (ns):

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

Release 1.1
===========

This was the release until release 1.2. Release 1.1 is commit 7220dfa. It changes the timing views and their
read-back (run record Timing models); the RTL, the layout and the sign-off
configurations are those of release 1.0. ``make release`` and then ``make
handoff`` ran on a fresh clone of that commit, with an empty build folder
(a link to a new folder under ``/var/cache``), an empty ``HOME`` and the
lock folder beside the clone, from 08:01 to 08:33.

Changes
-------

- The timing models carry the terms that the model writer leaves out: the
  5% derates on the clock-to-output arcs, and the difference between the
  block's reference register and the derated mean arrival on every arc.
  Each corner is timed on the router's extraction and on sign-off's, made
  again with OpenRCX, and the model holds the worse of the two. Model slack
  lies between 14.4 ps below and 0.5 ps above the lesser of the two
  extractions' flat slack on every port group, at SS and FF, for setup and
  hold (run record Timing models).
- ``make read-views`` holds the models to that two-sided bound, against
  flat timing on both extractions, and fails the writer's own model.
- The hand-off SPEF is sign-off's extraction. The LEF is unchanged.
- The README's picture is drawn for its width by ``scripts/layout_picture.py``.
- The Vt recovery stage reruns when its inputs' content changes, not their
  dates.

Verdicts
--------

Both configurations gave SIGNOFF PASS at the release bars::

    SIGNOFF PASS rdr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rdr: 31 passed; not applicable: antenna, levels, faults

The first is the closed layout (``signoff/rdr.toml``), the second the
Vt-recovered layout (``signoff/rdr_vt.toml``), whose ``rebuilt`` check (3
of 3) found the LEF and both Liberty models built in the clone equal to the
committed ones, and whose ``frozen`` check (24 of 24) found 3,121 cells
resized and none added, removed or moved. The census check (``make
vt-check``) passed on the two reports, and so did the project's own checks
and the read-back. Excerpts are in ``runs/signoff/rdr_release_1.1.txt`` and
``runs/signoff/rdr_vt_release_1.1.txt``.

``make release`` took 1,869 s (31 min) with 8 threads for each run, and
``make handoff`` added under a minute.

Figures and files
-----------------

Every figure of the two sign-off reports equals that of release 1.0's
second run but for the bench's wall time: setup +18.7 ps (closed) and
+19.0 ps (released) in ``func`` at SS, hold +5.8 ps at FF, 49,127 placed
cells, 65.69 mW and 65.62 mW on the workload. Both layouts' DEFs equal the
working checkout's. Every file of ``build/handoff`` equals the working
checkout's, byte for byte, but for the date line of ``rdr.spef``, which is
now the extraction that sign-off makes, run again by ``flow/rcx.tcl``.

Read-back
---------

``make read-views`` (``build/readback/compare.txt``) found the LEF at
138.24 um by 205.2 um with ``VDD`` and ``VSS`` on M9, arcs on 25 of 27
signal pins and buses in both models, and every port group within the
bound: the model's slack less the lesser flat slack of the router's and
sign-off's extractions lies between -14.4 and +0.5 ps.

.. list-table:: Worst slack by port group, model / lesser flat (ps)
   :header-rows: 1

   * - Port group
     - Ports
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - ``link_in``
     - 98
     - +25.0 / +24.7
     - +42.1 / +41.6
     - +273.9 / +273.7
     - +6.3 / +6.2
   * - ``link_out``
     - 2
     - +230.9 / +242.4
     - +110.0 / +121.0
     - +364.5 / +370.7
     - +53.1 / +58.9
   * - ``refined_in``
     - 1
     - +106.6 / +106.2
     - +45.3 / +44.8
     - +235.6 / +235.3
     - +14.2 / +14.0
   * - ``refined_out``
     - 65
     - +197.0 / +211.4
     - +56.6 / +69.3
     - +308.7 / +315.0
     - +20.2 / +26.2
   * - ``fh_in``
     - 257
     - +141.4 / +141.0
     - +32.9 / +32.5
     - +319.5 / +319.2
     - +6.0 / +5.8
   * - ``fh_out``
     - 257
     - +100.0 / +111.1
     - +82.7 / +94.0
     - +253.3 / +259.5
     - +37.0 / +43.0
   * - ``reg_in``
     - 46
     - +2,576.2 / +2,575.7
     - +36.6 / +36.2
     - +2,653.5 / +2,653.2
     - +9.2 / +9.1
   * - ``reg_out``
     - 33
     - +2,528.8 / +2,540.4
     - +101.3 / +112.8
     - +2,628.0 / +2,632.6
     - +48.5 / +51.5
   * - ``scan_in``
     - 16
     - +480.5 / +480.1
     - +33.8 / +33.3
     - +582.8 / +582.5
     - +7.3 / +7.1
   * - ``scan_out``
     - 16
     - +395.1 / +406.5
     - +58.8 / +72.7
     - +549.1 / +556.1
     - +19.9 / +25.7

Its self-tests failed as they must: the writer's unadjusted model on all 40
checks (``build/readback/compare_writer.txt``), a LEF of the wrong size, and
a model with 100 ps more hold on ``fh_in``.

What was not checked is as for release 1.0 below, with the models' own
limits in the run record Timing models.

Release 1.0
===========

Release 1.0 is commit f64cc35. ``make release`` and then
``make handoff`` ran on a fresh clone of that commit, with an empty build
folder, an empty ``HOME`` and the lock folder beside the clone. ``make
release`` builds the layout from the RTL, runs the closed layout's sign-off
at the release bars with the project's own checks, builds the Vt recovery
ECO, its GDS and hand-off views, runs its sign-off at the release bars with
the census check, and reads the views back.

That run's read-back placed the parent's clock at the plain mean arrival
(Read-back of the views). The read-back was corrected afterwards, and the
two targets ran again on a clean clone of commit 7dd1234, which differs from
the release only in documents and in the read-back. Both runs gave the same
verdicts and the same files; the figures below are those of the second.

Changes
-------

- The scan chains are reordered by clock leaf once the tree stands, which
  cut the hold cells from 2,757 to 1,693 (run record Scan order by clock
  leaf). The specification's timing plan counts the rest by interface and
  gives their causes.
- The Vt recovery ECO times both modes at every corner with floors of its
  own, so that port cells are swapped where timing allows. 378 of the 420
  port candidates went to RVT (run record Vt recovery ECO).
- ``make handoff`` builds the hand-off views. The LEF and both Liberty
  models are committed under ``views/``, and the sign-off run holds them
  equal to the rebuilt ones. ``make read-views`` reads them back.
- ``make release`` runs both sign-off configurations at the release bars
  with the project's own checks and the read-back.
- The integration notes give the macro's outline, pins, clocks, timing
  contract, resets, supply, scan and Vt census for the chip integrator.
- Two mutants that the sign-off check leaves alive (``det_count[7]`` stuck
  at 0, and ``cross_ack`` stuck at 0 in the register port) are killed by
  the register block's unit bench.

Verdicts
--------

Both configurations gave SIGNOFF PASS at the release bars in both runs. The
closing lines of the closed layout's run::

    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rdr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The Vt-recovered layout's run, with ``rebuilt`` (3 of 3) and ``frozen`` (24
of 24: 3,121 cells resized, none added, removed or moved) among its checks::

    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rdr: 31 passed; not applicable: antenna, levels, faults

The census check (``make vt-check``) on the two reports then passed, with no
slack lost in either mode at any corner.

Excerpts of both outputs are in ``runs/signoff/rdr_release_1.0.txt`` and
``runs/signoff/rdr_vt_release_1.0.txt``.

``make release`` took 1,804 s (30 min) up to the read-back, with 8 threads
for each run, and ``make handoff`` ran at once after it, from 05:52 to
06:22 in all (the first run, on f64cc35, took 32 min). Every file of
``build/handoff`` equals, byte for byte, the one built in the working
checkout and in the first run, and so does the closed layout's DEF.

Figures
-------

Every figure of the two reports equals the one of the release-bar runs in
this checkout that the README reports, but for the bench's wall time, and
the record check found all recorded figures within 2% of
``runs/signoff.csv``. No figure moved, so the file was not renewed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Closed layout
     - Released layout
   * - Setup slack, func, SS / TT / FF (ps)
     - +18.7 / +190.6 / +239.9
     - +19.0 / +190.6 / +239.9
   * - Setup slack, shift, SS (ns)
     - +7.544
     - +7.544
   * - Hold slack, both modes, SS / TT / FF (ps)
     - +27.9 / +15.8 / +5.8
     - +27.9 / +15.8 / +5.8
   * - Placed cells, hold cells
     - 49,127, 1,693
     - 49,127, 1,693
   * - RVT and SLVT share
     - 55.2%, 4.9%
     - 61.5%, 4.2%
   * - Leakage at TT, power on the workload (estimates)
     - 1.3469 mW, 65.69 mW
     - 1.3421 mW, 65.62 mW
   * - Static IR drop (estimate)
     - 1.012%
     - 1.011%

Read-back of the views
----------------------

``make read-views`` read the hand-off views of the released layout once
more (``build/readback/compare.txt``):

- The LEF is 138.24 um by 205.2 um, the frozen die, with VDD and VSS as its
  only supply pins, both on M9, the grid's top layer.
- Every signal pin lies on the edge and layer of the interface
  specification: ``make pin-table-check`` holds the committed LEF to the
  pin plan, and the sign-off run's ``rebuilt`` check found the rebuilt LEF
  equal to the committed one.
- Both Liberty models load in the timer. 25 of the 27 signal pins and buses
  carry arcs or constraints; ``test_mode`` and ``scan_en`` carry none,
  because the models are of ``func`` mode, in which both are constant. Every
  input but the clocks and resets has a setup constraint, and every output a
  clock-to-output arc.
- Each port group, timed through the model in a parent of one block with
  the port budgets and the mean clock arrival of the sign-off run, against
  the block's flat timing on the flow's extraction.

The read-back of the first run, on f64cc35, placed the parent's clock at the
mean arrival itself, and found the models optimistic by up to 32.6 ps at SS and
19.5 ps at FF on the ``clk`` ports, setup and hold alike, within its bound of
35 ps. About 12 ps of that, on every group and on both sides, came from the
reference: the block's constraints count each budget from a reference
register whose arrival takes the 5% derates (late where data are launched
from it, early where they are captured), while the parent stood at the
plain mean. The read-back now derates the mean arrival the same way, and its
bound is 25 ps. In the second run, on 7dd1234, it gives:

.. list-table::
   :header-rows: 1

   * - Port group
     - Ports
     - Setup, SS: model / flat (ps)
     - Hold, SS: model / flat (ps)
     - Setup, FF: model / flat (ps)
     - Hold, FF: model / flat (ps)
   * - descriptor and patch inputs
     - 98
     - +31.1 / +24.7
     - +53.9 / +46.2
     - +277.3 / +273.7
     - +13.3 / +8.1
   * - descriptor and patch ready
     - 2
     - +262.9 / +244.3
     - +137.8 / +123.5
     - +383.6 / +372.0
     - +67.4 / +58.9
   * - refined_ready
     - 1
     - +112.7 / +106.2
     - +55.5 / +47.9
     - +238.9 / +235.3
     - +19.8 / +14.6
   * - refined outputs
     - 65
     - +227.8 / +211.4
     - +80.8 / +69.3
     - +325.5 / +315.7
     - +33.0 / +26.3
   * - fronthaul inputs
     - 257
     - +147.5 / +141.0
     - +47.7 / +40.1
     - +322.9 / +319.2
     - +14.4 / +9.3
   * - fronthaul outputs
     - 257
     - +132.0 / +111.1
     - +108.5 / +95.9
     - +272.0 / +259.5
     - +50.9 / +43.3
   * - register port inputs
     - 46
     - +2,579.4 / +2,575.7
     - +40.5 / +37.5
     - +2,654.9 / +2,653.2
     - +10.9 / +9.6
   * - register port outputs
     - 33
     - +2,542.9 / +2,540.4
     - +113.9 / +113.0
     - +2,635.2 / +2,634.0
     - +54.9 / +54.3
   * - scan inputs
     - 16
     - +486.6 / +480.1
     - +41.0 / +33.3
     - +586.2 / +582.5
     - +12.3 / +7.1
   * - scan outputs
     - 16
     - +425.9 / +406.5
     - +84.3 / +72.7
     - +566.4 / +556.6
     - +33.1 / +26.3

The models remain optimistic, on the inputs of ``clk`` by up to 7.7 ps at SS
and 5.2 ps at FF, on its outputs by up to 20.9 ps at SS and 12.5 ps at FF,
and on the register port by up to 3.7 ps. The outputs' larger gap fits a
clock-to-output arc that leaves out the late derate of the block's own
clock tree (about 12 ps at SS), but that cause was not confirmed. The
integration notes tell the parent to time the block flat with its netlist
and SPEF, or to hold these margins.

Hand-off
--------

``make handoff`` wrote ``build/handoff``:

.. list-table::
   :header-rows: 1

   * - File
     - Size
     - Contents
   * - ``rdr.gds``
     - 89.6 MB
     - layout, memories as black boxes
   * - ``rdr.lef``
     - 128 kB
     - abstract (committed as ``views/rdr.lef``)
   * - ``rdr_slow.lib``, ``rdr_fast.lib``
     - 2.1 MB each
     - timing models at SS and FF (committed under ``views/``)
   * - ``rdr.v``
     - 21.9 MB
     - routed netlist
   * - ``rdr.spef``
     - 54.2 MB
     - parasitics of the flow's extraction
   * - ``rdr_func.sdc``, ``rdr_shift.sdc``
     - 0.4 MB each
     - constraints of each mode, numbers resolved, no script sourced
   * - ``vt_census.txt``
     - 1 kB
     - Vt census before and after the ECO, slack per mode and corner and
       leakage at TT in the stage's timer

What was not checked
--------------------

- The models cover ``func`` mode at SS and FF only; ``shift`` mode and TT
  rest on the block's own sign-off.
- The flat timing of the read-back uses the flow's extraction, not
  sign-off's; their hold slack at FF on ``fh_in_data`` differs by 3.5 ps.
- The DRC sample, the kit's missing antenna rules and LVS deck, the
  memory's typical-only view and the memories as black boxes in the GDS
  stand as in the run record Whole sign-off runs.
