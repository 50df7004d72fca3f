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

Release 1.2
===========

Release 1.2 is commit 5cdf208. It adds the speed grade at 1.25 GHz
(run record Speed grade) beside the release at 1.125 GHz, whose RTL,
layouts and committed views are those of release 1.1. ``make release`` and
then ``make handoff`` ran on a fresh clone of that commit, with an empty
build folder (a link to a new folder under ``/var/cache``), an empty
``HOME`` and the lock folder beside the clone, from 12:07 to 13:09.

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

Release 1.1
===========

This was the release until release 1.2. Release 1.1 is commit 7220dfa. It changes the timing views and their
read-back (run record Timing models); the RTL, the layout and the sign-off
configurations are those of release 1.0. ``make release`` and then ``make
handoff`` ran on a fresh clone of that commit, with an empty build folder
(a link to a new folder under ``/var/cache``), an empty ``HOME`` and the
lock folder beside the clone, from 08:01 to 08:33.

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
