=============
Timing models
=============

Release 1.0's read-back found both Liberty models optimistic against the
block's flat timing on every port group, at SS and FF, for setup and hold:
by 6.5 ps (setup) and 7.7 ps (hold) on the inputs of ``clk`` at SS, and by
16 to 21 ps on its outputs. The layout is that of release 1.0 throughout
this record; only the views stage and the read-back changed.

The figures below come from ``make handoff`` and ``make read-views`` on the
released layout at commit 3061e35, with the release run of the Vt-recovered
layout (release 1.0) as the source of sign-off's extraction and mean clock
arrivals. "Writer's model" is the model as the router's
``write_timing_model`` makes it, the way release 1.0 was made.

Cause
=====

The read-back reports the worst input and output path of each clock through
the model and flat (``build/readback/paths_*.txt``), and
``scripts/path_terms.py`` splits each difference into terms
(``build/readback/terms.txt``). The worst output of ``clk`` at SS, flat on
the router's extraction::

    2.47   24.10    9.34    9.34 ^ clk (in)
          39.70    0.91  261.99 ^ u_passthru.out_data[41]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
   5.23   86.10   58.47  532.82 ^ port_buffer3709/Y (HB1xp67_ASAP7_75t_SL)
          86.11    0.75  533.57 ^ fh_out_data[41] (out)
          34.76    0.44 1103.34 ^ u_core.u_zoom.rb_i[7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                  11.31 1089.65   clock reconvergence pessimism
                -445.00  644.65   output external delay
                          111.08   slack (MET)

and through the writer's model in a parent clocked at the derated mean
arrival (233.18 ps, 0.95 of it for capture)::

   2.47   23.71    9.04    9.04 ^ clk (in)
   5.23   85.96  499.49  508.53 ^ u_block/fh_out_data[41] (rdr)
                -223.48  640.52   output external delay
                          131.99   slack (MET)

From the clock pin to the port the block takes 524.23 ps flat and the arc
gives 499.49 ps, which is 524.23 / 1.05. The writer derates the setup and
hold constraints at the inputs, but not the clock-to-output arcs: a model
written without the constraints' derates has the same clock-to-output and
clock-tree-path tables, and setup and hold tables 9 to 37 ps smaller.

The worst input of ``clk`` at SS, flat::

          40.91    0.60  250.90 ^ u_core.u_zoom.rb_i[7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                 355.00  605.90 ^ input external delay
          21.46    0.04 1044.53 v u_intake.patch_skid[1][52]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
   1.86   19.75    6.37  895.37 ^ clk (in)
          36.34    0.95 1109.47 ^ u_intake.patch_skid[1][52]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                 -15.27 1069.19   library setup time
                          24.67   slack (MET)

and through the writer's model::

                 599.84  599.84 ^ input external delay
   0.62   11.26    2.27  602.11 ^ patch_valid (in)
   1.86   19.59    6.80  895.80 ^ clk (in)
                -237.56  633.25   library setup time
                          31.14   slack (MET)

Flat, the data are launched at the reference register's late arrival
(250.90 ps) plus the 355 ps budget; the parent launches at 1.05 of the mean
(244.84 ps). The arc itself matches the block: the data path from the pin (438.63 ps
less 2.37 ps at the port) less the capture clock from the pin (214.10 ps),
plus 15.27 ps of setup, is 237.43 ps, against the model's 237.56 ps. The reference register is the
register nearest the mean, but its early and late arrivals (214.34 ps and
250.90 ps) lie further apart than the 5% derates alone would put them,
because the early and late analyses also differ in slew and in the pins'
capacitance along the tree (2.47 fF late, 1.86 fF early at the clock port).

Term by term, model slack less flat slack, writer's model, router's
extraction:

.. list-table::
   :header-rows: 1

   * - Path, SS
     - Port
     - Difference
     - Reference
     - Reconvergence
     - Clock driver
     - Derate
     - Remainder
   * - ``clk`` input, setup
     - ``patch_valid``
     - +6.47
     - +6.06
     - 0
     - +0.43
     - 0
     - -0.02
   * - ``clk`` input, hold
     - ``scan_in[7]``
     - +7.66
     - +7.18
     - 0
     - +0.30
     - 0
     - +0.18
   * - ``clk`` output, setup
     - ``fh_out_data[41]``
     - +20.91
     - +7.18
     - -11.31
     - +0.30
     - +24.96
     - -0.22
   * - ``clk`` output, hold
     - ``refined_data[43]``
     - +11.44
     - +6.06
     - -11.31
     - +0.43
     - +16.35
     - -0.09
   * - ``cfg_clk`` input, setup
     - ``reg_wdata[2]``
     - +3.73
     - +3.29
     - 0
     - +0.43
     - 0
     - +0.01
   * - ``cfg_clk`` input, hold
     - ``reg_wdata[5]``
     - +2.95
     - +2.51
     - 0
     - +0.29
     - 0
     - +0.15
   * - ``cfg_clk`` output, setup
     - ``reg_rdata[18]``
     - +2.51
     - +2.51
     - -11.83
     - +0.29
     - +11.62
     - -0.08
   * - ``cfg_clk`` output, hold
     - ``reg_rdata[8]``
     - +0.86
     - +3.29
     - -11.83
     - +0.43
     - +9.04
     - -0.07

All in ps; a positive term makes the model optimistic. At FF the same
paths (``refined_ready`` for the worst setup input, ``scan_out[15]`` for
the worst hold output of ``cfg_clk``) give reference terms of 1.1 to 5.0 ps,
derate terms of 5.0 to 13.7 ps, reconvergence of -3.3 to -6.1 ps and
remainders within 0.3 ps.

Reference
  the block's budgets count from its reference register, late for data in
  and early for data out; the parent counts from the derated mean.
Reconvergence
  flat timing credits the common clock path of the launching register and
  the reference register (to ``clkbuf_leaf_0_clk``). A parent's capture
  register shares no clock path with the block below its pin.
Clock driver
  both time the clock port through a ``BUFx2_ASAP7_75t_R``, derated inside
  the block and not in the read-back's parent.
Derate
  the part of the clock-to-output delay that the derates add flat, which
  the writer leaves out.
Remainder
  the arcs' slew and load interpolation and the data port's boundary.

Extraction is a term of its own. The flat slack on sign-off's extraction
less that on the router's lies between -7.6 ps (``fh_in`` hold, SS) and
+11.4 ps (``refined_out`` hold, SS) over the port groups, and the reference
register differs between the two. The router's extractor gives the same
timing with or without via resistances, and sign-off extracts with OpenRCX.

Fix
===

The views stage (``flow/views.tcl``, ``flow/backend.mk``) now times each
corner in four sessions of one corner each. It extracts the layout again as
sign-off does (``flow/rcx.tcl``, OpenRCX with the kit's rules and via
resistances; the SPEF equals sign-off's but for its date line), writes the
writer's model on each extraction, and times the block flat on each, with
its full constraints, for the two reference registers' arrivals and the mean
arrivals. ``scripts/adjust_model.py`` then:

- scales each late clock-to-output arc by 1.05 and each early one by 0.95,
  the constraints' derates of cells and nets (it stops if the two differ, or
  if a memory launches an output, since the memory takes 1.10);
- adds the reference terms, with the late term = late arrival of the
  reference register less 1.05 of the mean, and the early term = 0.95 of
  the mean less its early arrival. Setup constraints take the late term,
  hold constraints the early term, late clock-to-output arcs the early term,
  and early clock-to-output arcs lose the late term. The mean is that of
  sign-off's extraction, which the parent is given;
- merges the two extractions' models value by value, the worse of each,
  with the router's tables taken onto the index values of sign-off's.

The hand-off SPEF (``rdr.spef``) is now the extraction made again as
sign-off makes it, in place of the router's.

.. list-table:: Reference terms folded into the models (ps)
   :header-rows: 1

   * - Corner, extraction
     - ``clk`` late
     - ``clk`` early
     - ``cfg_clk`` late
     - ``cfg_clk`` early
   * - SS, router
     - +6.05
     - +7.19
     - +3.27
     - +2.53
   * - SS, sign-off
     - +8.65
     - +8.65
     - +2.92
     - +2.92
   * - FF, router
     - +3.38
     - +5.02
     - +1.43
     - +1.12
   * - FF, sign-off
     - +4.33
     - +4.33
     - +1.29
     - +1.28

The reconvergence credit is left out of the models, since no parent
register shares the block's clock path. It keeps the outputs' model slack
11 to 14 ps under the flat slack at SS and 3 to 7 ps at FF.

Read-back
=========

``make read-views`` now times each port group flat on both extractions (the
router's ``final.spef`` and the sign-off run's own SPEF) and holds the
model's slack to at most 1 ps above the lesser of the two flat slacks and
at most 20 ps below it, for setup and hold at SS and FF. It also reads back
the writer's model of the router's extraction, which must fail that bound.

.. list-table:: Model slack less the lesser flat slack of the two extractions (ps)
   :header-rows: 1

   * - Ports
     - Model
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - inputs of ``clk``
     - writer's
     - +6.5
     - +7.7 to +15.3
     - +3.6 to +3.7
     - +5.2 to +8.6
   * - inputs of ``clk``
     - adjusted
     - +0.4
     - +0.4 to +0.5
     - +0.2 to +0.3
     - +0.1 to +0.2
   * - outputs of ``clk``
     - writer's
     - +16.3 to +20.9
     - +11.4 to +16.8
     - +10.4 to +12.9
     - +6.8 to +8.5
   * - outputs of ``clk``
     - adjusted
     - -11.1 to -14.4
     - -11.0 to -14.0
     - -6.1 to -7.0
     - -5.8 to -6.1
   * - ``reg_in``
     - writer's
     - +3.7
     - +4.2
     - +1.7
     - +1.8
   * - ``reg_in``
     - adjusted
     - +0.5
     - +0.4
     - +0.3
     - +0.1
   * - ``reg_out``
     - writer's
     - +2.5
     - +1.1
     - +2.6
     - +3.4
   * - ``reg_out``
     - adjusted
     - -11.6
     - -11.5
     - -4.6
     - -3.0

The inputs and outputs of ``clk`` are the link, refined, fronthaul and scan
groups, with chain 15 (on ``cfg_clk``) counted in the scan groups. The
writer's model equals release 1.0's model line for line, its first line
aside. Against the router's extraction alone, as release 1.0's read-back
compared it, it gave +6.5 and +7.7 ps on the inputs at SS; sign-off's
extraction has up to 7.6 ps less hold on ``fh_in``, hence +15.3 ps there.

After the fix the models lie between -14.4 and
+0.5 ps of the lesser flat slack on all 40 checks, and the writer's model
fails the bound on all 40 (``build/readback/compare_writer.txt``). A LEF of
the wrong size and a model with 100 ps more hold are caught as before. The
committed models were rebuilt (``make update-views``) and the LEF did not
change.

What remains
============

- The inputs keep +0.2 to +0.5 ps over the flat slack, the clock-driver
  term: the read-back's parent does not derate its own driver.
- Against the router's extraction alone the models lie between -14.4 and
  +0.5 ps of the flat slack. Against sign-off's extraction alone, the
  outputs' model slack lies up to
  24.2 ps below the flat slack (``refined_out`` setup and hold, ``scan_out``
  hold, at SS), where that extraction gives 10 to 11 ps more than the
  router's.
- The clock-tree-path arcs stay as the writer makes them, without derates.
  A parent's timing does not use them.
- ``shift`` mode and TT have no model, as before.

Reference without the credit
============================

Release 1.3's read-back held each model to flat timing that took the
common-path credit between an output's register and the constraints'
reference register. Each one-corner session picks that register anew, so at
1.25 GHz the check moved by over 10 ps after the saturation-status ECO with
no change of the model, and three checks missed the 20 ps bound (run record
Saturation-status ECO, section Credit study). A parent gets no such credit.

The read-back's reference is now the block's flat timing without the
credit (the timer's common-path pessimism removal off), on both extractions,
and the credited flat slack is printed beside it (column ``credited`` of
``compare.txt``) and not judged. The bound is derived from what the models
leave out against that reference:

.. list-table::
   :header-rows: 1

   * - Term
     - Left out of the model
     - Size
   * - Clock driver
     - The read-back's parent does not derate the ``BUFx2`` that drives the
       clock port; the block does.
     - +0.2 to +0.5 ps (model optimistic)
   * - Remainder
     - The arcs' slew and load interpolation and the data port's boundary.
     - within 0.3 ps either way
   * - Extractions
     - The model takes the worse value of the two extractions, arc by arc,
       which at the worst arc is the lesser of the two flat slacks.
     - none beyond the remainder

So the model's slack must lie within 1 ps of the reference, above and below
(``READBACK_ABOVE_PS`` and ``READBACK_BELOW_PS`` in ``flow/vt.mk``), in
place of the 1 ps above and 20 ps below against the credited flat slack.
The reference, extraction, derate and reconvergence terms of the term tables
above stay as they were, since those tables are still made from the
credited flat paths.

Every read-back (``make read-views``, ``read-views-closed`` and
``sat-read-views``) also reads back a copy of the model with the credit
folded in (``scripts/fold_credit.py``), which must fail the bound on the
side of the model being above the flat slack, beside the writer's
unadjusted model, a LEF of the wrong size and a model with 100 ps more hold.

First runs, on the saturation-status ECO layouts with their release 1.3
views and sign-off runs:

.. list-table::
   :header-rows: 1

   * - Layout
     - Model less reference (ps)
     - Writer's model fails
     - Credit folded in fails
   * - 1.125 GHz ECO
     - -0.3 to +0.5
     - 37 of 40 checks
     - 20 of 40 checks
   * - 1.25 GHz ECO
     - -0.3 to +0.6
     - 39 of 40 checks
     - 20 of 40 checks

   * - Compact, Vt-recovered
     - -0.2 to +0.6
     - 40 of 40 checks
     - 20 of 40 checks
   * - Compact, closed
     - -0.2 to +0.6
     - 40 of 40 checks
     - 20 of 40 checks

At 1.25 GHz the three checks that missed the earlier bound (``refined_out``
setup and hold, ``scan_out`` hold at SS) now lie within it, since the
credit that the reference register's pick moved is no longer part of the
reference.

The compact derivative's first layout missed the bound on the fronthaul
inputs by up to 1.2 ps on the optimistic side. The derivation above takes
the data port's boundary term from layouts where the worst port of each
group meets its buffer near the pin. In that layout the worst ``fh_in``
hold port drove a 38 um net to its first buffer, and the parent's driver,
loaded by the model's lumped pin capacitance, was 1.77 ps slower than the
flat driver into the routed net. Its released layout holds every port's
buffer within 10 um of the pin, and reads within the bound (run record
Compact derivative, closure). The term is part of the derivation only as
long as the port buffers stay at their pins. The runs on all eight layouts are in the release record
(Release 1.4).
