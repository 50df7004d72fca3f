=====================
Low-power spin layout
=====================

The low-power spin ``rdr_lp`` of release 1.7 is the 1.125 GHz block with
each memory clocked through a gate enabled by its wrapper's registered
enable ``ce_q`` (specification, Memory wrapper and Low-power spin). It was
laid out twice from synthesis with the 1.125 GHz floorplan, constraints and
settings (``make GRADE=lp``, 8 threads): a trial with the memory gates
alone, and the released layout with the unit clock gates that the trial's
power by unit called for. Release 1.6's 1.125 GHz layout (the stop ECO's)
and its own sign-off power check are the baseline, rebuilt from release
1.6's commit in a clone of its own, with every digest equal to release
1.6's.

Trial layout
============

The first placement stopped in the scan order step: ``chain 13 does not run
from scan_in[13] to scan_out[13]``. Placement repair had buffered one chain
link with a ``CKINVDCx20`` pair, a cell that the chain trace did not know.
The trace of the floorplan check, the scan shift check and the clock tree
stage's chain walk now take ``CKINV`` cells as inverters. No released
layout has one in a chain, and the released lines' placement and clock
tree databases stayed byte-equal.

.. list-table::
   :header-rows: 1

   * - Stage (router's timing)
     - Setup WNS, SS
     - Hold WNS, FF
     - Cells
   * - Placement, ideal clocks
     - +53.0 ps
     - +3.1 ps
     - 48,767
   * - Clock tree, repaired
     - +16.9 ps
     - +5.5 ps
     - 50,862
   * - Routed, final
     - +23.1 ps
     - +6.6 ps
     - 49,419 (census)

The global route after placement had no overflow (top 1% of gcells at
94.4% of capacity), and the router left no violation. The memory clock
check passed on the clock tree's netlist and on the final one.

Its first sign-off run (1,702 s, 25 checks passed) failed only the power
and IR checks: ``power.workload is plusargs, or one of the bench's runs:
test=workload,cases_dir=cases, ...``. The locked limits name the workload
run ``test=workload``, and the spin's bench took its cases folder as an
argument, which became part of the run's name. The spin's copy of the bench
now reads its own cases by default, and its workload run has no argument.
The power check then gave 37.891 mW, and the IR check passed.

Memory clock structure
======================

Each memory gate's clock input hangs on the register tree three levels
above the leaf of the wrapper's ``ce_q``, and the gate drives a BUFx4 at the
macro pin (floorplan chapter, Memory clocks of the low-power spin).
``make GRADE=lp memory-clock`` reads, for each corner in a session of its
own, the clock arrival and slew at each macro pin and at the gate's clock
input, and the worst slack into the macro's inputs. Release 1.6's figures
are from its closed layout, which the stop ECO did not change.

.. list-table::
   :header-rows: 1

   * - Figure, over the ten memories
     - Release 1.6, routed
     - Spin, after the tree
     - Spin, routed
   * - Macro pin clock arrival, FF
     - 121.8 to 129.9 ps
     - 117.1 to 133.2 ps
     - 110.9 to 123.9 ps
   * - Macro pin clock slew, FF / SS
     - 30.9 to 32.0 / 63.5 to 64.9 ps
     - 30.9 to 32.3 / 63.7 to 65.2 ps
     - 30.8 to 31.9 / 63.4 to 64.8 ps
   * - Gate clock input arrival, FF
     - no gate
     - 77.1 to 92.6 ps
     - 71.2 to 83.9 ps
   * - Least hold slack into a memory input, FF
     - 11.7 ps
     - 14.4 ps
     - 12.9 ps
   * - Least setup slack into a memory input, SS
     - 547.0 ps
     - 506.0 ps
     - 524.0 ps

From the gate's clock input to the macro pin takes 39.5 to 41 ps at FF
(gate, buffer and wires, routed), and the level that the gate hangs higher
takes about as much off, so the macro is clocked 6 to 11 ps earlier than in
the release and its inputs keep their hold margin. The slew at the pin is
the released buffer's.

The released clock tree stage was run once on the spin's placement
(``make GRADE=lp lp-cts-selftest``). It cut every macro pin off its gate and
hung it on the free tree, and the memory clock check failed on all ten:

::

  FAIL u_echo0.u_mem: clock pin reaches the clk port through 5 buffers from clkbuf_mem_echo04438, not u_echo0.u_mem_gate.u_icg/GCLK
  memory clock check FAIL: 0 of 10 memories on their own gates (build/flow_lp/selftest_cts/cts.v)

Key paths after the clock tree, before routing, on the placement estimate
(``make key-paths-cts``):

.. list-table::
   :header-rows: 1

   * - Path
     - Release 1.6
     - Released spin
   * - Echo read into the core, setup at SS
     - +385.2 ps
     - +324.9 ps
   * - Sample broadcast to the lanes, setup at SS
     - +450.2 ps
     - +441.8 ps
   * - Residual read, setup at SS
     - +572.0 ps
     - +614.6 ps
   * - Fronthaul input hold, FF
     - +11.5 ps
     - +15.8 ps
   * - Memory input hold, FF
     - +14.2 ps
     - +14.4 ps

Key paths of the routed layouts, router's extraction (``make key-paths``):

.. list-table::
   :header-rows: 1

   * - Path
     - Trial
     - Released spin
   * - Echo read into the core, setup at SS
     - +431.9 ps
     - +344.5 ps
   * - Sample broadcast to the lanes, setup at SS
     - +449.2 ps
     - +463.4 ps
   * - Residual read, setup at SS
     - +614.0 ps
     - +610.0 ps
   * - Fronthaul input hold, FF
     - +6.6 ps
     - +6.0 ps
   * - Memory input hold, FF
     - +13.1 ps
     - +12.9 ps

The echo read lost 87 ps in the released spin, because ``echo_data`` is now
clocked through its own gate. It keeps over 340 ps.

Power by unit
=============

``make GRADE=lp unit-power`` sums sign-off's ``power/instances.tsv`` by unit
of the final netlist (``scripts/unit_power.py``) for release 1.6's layout
and the spin's, on the same workload run at TT. With the power check's
activity, each unit also gets its idle bound: the internal power of its
free-running flip-flops in the clock edges on which their output does not
change, the most that a new gate could save. The script fails on an
instance that it cannot place in a unit, and its self-test sees that fail
on a table with one instance added.

The trial, with the memory gates alone, at 37.891 mW (dev power run of
``signoff/rdr_lp.toml``):

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.6
     - Trial
     - Trial's idle bound
   * - Memories (macros)
     - 46.606 mW
     - 19.582 mW
     - 0
   * - Memory wrappers
     - 1.189 mW
     - 0.236 mW
     - 0.014 mW
   * - Clock network
     - 3.788 mW
     - 3.204 mW
     - 0
   * - ``u_core.u_zoom``
     - 9.745 mW
     - 9.759 mW
     - 1.091 mW
   * - ``u_intake``
     - 0.607 mW
     - 0.594 mW
     - 0.510 mW
   * - ``u_regs``
     - 0.400 mW
     - 0.401 mW
     - 0.400 mW
   * - ``u_core`` (own)
     - 0.386 mW
     - 0.374 mW
     - 0.226 mW
   * - ``u_core.u_clean``
     - 1.134 mW
     - 1.123 mW
     - 0.049 mW
   * - ``u_core.u_cfar``
     - 0.122 mW
     - 0.123 mW
     - 0.107 mW
   * - ``u_outq``
     - 0.106 mW
     - 0.106 mW
     - 0.100 mW
   * - Logic, all but the macros
     - 19.898 mW
     - 18.309 mW
     -

Four units had a bound of 0.2 mW or more, so each got gates over its
free-running registers (specification, Low-power spin, Unit clock gates).
The others stayed as they were: CLEAN, CFAR, the output queue and the
fronthaul already gate their data registers, and the rest hold a few
counters and status bits. The gates' enables are the registers' own load
conditions or the valid of the data they take. The locked bench with its
twelve runs, the core and periphery unit benches with their planted
mutants, and the wrapper's unit bench passed on the changed RTL before it
was laid out.

Closure
=======

The released spin is the second layout, with the unit gates.

.. list-table::
   :header-rows: 1

   * - Stage (router's timing)
     - Setup WNS, SS
     - Hold WNS, FF
     - Cells
   * - Placement, ideal clocks
     - +52.0 ps
     - +0.9 ps
     - 47,933
   * - Clock tree, repaired
     - +20.6 ps
     - +5.1 ps
     - 50,790
   * - Routed, final
     - +19.7 ps
     - +5.1 ps
     - 49,393 (census)

The global route after placement had 2 overflowing gcell edges (top 1% of
gcells at 94.3%), and the router left no violation.

The first Vt recovery of this layout failed the census check: its worst TT
setup path lost 0.002 ps (178.823 to 178.821 ps). The stage had undone the
swaps within two levels of cells around every path that lost slack, and 41
paths kept a loss with no swapped cell that near. In the spin, the search
now widens once to four levels before it gives up (``VT_NEAR_DEPTH``). The
released lines keep two levels, and their Vt-recovered DEF stayed
byte-equal. The second recovery lost no slack at any mode and corner:

::

  census     cells     lvt     rvt    slvt   rvt %  slvt %  spares
  before     49393   19887   27191    2315    55.0     4.7    1558
  after      49393   17970   29246    2177    59.2     4.4    1558
  leakage (mW)                    1.3432    1.3412

Both configurations were signed off at the normal bars with ``--record``,
each in a clone of its own commit (``signoff/rdr_lp.toml`` on the closed
layout, 1,968 s at 4 jobs; ``signoff/rdr_lp_vt.toml`` on the Vt-recovered
one, 1,980 s), and both read their views back within the bound
(``make GRADE=lp read-views-closed read-views``, -0.2 to +0.6 ps on each):

::

  SIGNOFF PASS rdr_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS rdr_lp: 30 passed; not applicable: antenna, levels, faults, record
  figures: power_mw=35.496 setup_slack_ns=0.026373 hold_slack_ns=0.002502 ir_drop_pct=0.9411

.. list-table::
   :header-rows: 1

   * - Figure, sign-off's extraction
     - Release 1.6
     - Spin, closed
     - Spin, Vt-recovered
   * - Setup slack at SS / hold slack at FF, both modes
     - +22.3 / +5.1 ps
     - +26.4 / +2.5 ps
     - +26.4 / +2.5 ps
   * - Power on the workload, TT
     - 66.504 mW
     - 35.515 mW
     - 35.496 mW
   * - Static IR drop, worst rail
     - 0.890%
     - 0.941%
     - 0.941%
   * - Mean ``clk`` arrival at the port registers, SS / FF
     - 241.3 / 144.1 ps
     - 252.8 / 150.6 ps
     - 252.8 / 150.6 ps
   * - Port register skew
     - 9.0 ps
     - 20.6 ps
     - 20.6 ps

The least hold slack, +2.5 ps at FF in both modes, is the input path from
``desc_data[2]`` to a descriptor skid entry, which is now clocked through
its own gate: its clock arrives 22 ps after that of the port register
against which the input budget is set. On the router's extraction the
layout's least hold slack was 5.1 ps, above the 5 ps margin of the hold
repair, so the repair did not reach this path; sign-off's extraction reads
it at least 2.6 ps lower. It is a port path, which the models carry to the parent.
The mutant draw left two survivors, both in logic that the spin's gates do
not touch.

Power by unit of the released spin against release 1.6 (``make GRADE=lp
unit-power``, from the Vt-recovered layout's run above and release 1.6's
own sign-off power check; idle bounds of the spin):

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.6
     - Spin
     - Change
     - Spin's idle bound
   * - ``u_core.u_zoom``
     - 9.745 mW
     - 8.796 mW
     - -0.949 mW
     - 0.146 mW
   * - ``u_core.u_clean``
     - 1.134 mW
     - 1.099 mW
     - -0.035 mW
     - 0.049 mW
   * - ``u_passthru``
     - 1.523 mW
     - 1.534 mW
     - +0.011 mW
     - 0.002 mW
   * - ``u_intake``
     - 0.607 mW
     - 0.212 mW
     - -0.395 mW
     - 0.067 mW
   * - ``u_regs``
     - 0.400 mW
     - 0.037 mW
     - -0.363 mW
     - 0.032 mW
   * - ``u_core`` (own)
     - 0.386 mW
     - 0.261 mW
     - -0.124 mW
     - 0.008 mW
   * - ``u_core.u_cfar``, ``u_outq``, ``u_core.u_seq``, ``u_cfg_port``, resets, top
     - 0.370 mW
     - 0.372 mW
     - +0.002 mW
     - 0.349 mW
   * - Memory wrappers
     - 1.189 mW
     - 0.229 mW
     - -0.960 mW
     - 0.014 mW
   * - Memory clock gates
     - none
     - 0.008 mW
     - +0.008 mW
     - 0
   * - Clock network
     - 3.788 mW
     - 2.639 mW
     - -1.149 mW
     - 0
   * - Port buffers
     - 0.638 mW
     - 0.607 mW
     - -0.032 mW
     - 0
   * - Spare cells
     - 0.117 mW
     - 0.117 mW
     - 0
     - 0.116 mW
   * - Logic, all but the memories
     - 19.898 mW
     - 15.912 mW
     - -3.986 mW
     -
   * - Memories (macros, with 1.5 mW each)
     - 46.606 mW
     - 19.584 mW
     - -27.022 mW
     -
   * - Total
     - 66.504 mW
     - 35.496 mW
     - -31.008 mW
     -

::

  memory clock edges per detection (17690 cycles)
    before: 176900 (u_echo0 17690, ..., u_res1 17690)
    after: 18960 (u_echo0 1494, ..., u_echo7 1494, u_res0 4826, u_res1 2183)
    memory saving for f = 0: 0.000 mW
    memory saving for f = 0.1: 2.702 mW
    memory saving for f = 1: 27.022 mW

An echo bank is clocked in 8.4% of the cycles, R0 in 27.3% and R1 in 12.3%.
No unit's idle bound is now 0.2 mW or more. The spare cells' bound is that
of the unused spare flip-flops, which must stay on the clock to be taken by
a metal-only ECO.

The release run on a fresh clone of 03455bf (release record, Release 1.7)
rebuilt both spin layouts with the same digests and gave the same verdicts
and figures, and its ``make GRADE=lp unit-power`` the table above.

.. image:: layout_lp.png
   :width: 400

The spin as release 1.8 lays it out again from the mended RTL (run record
Zoom phase reference), drawn by ``make GRADE=lp vt-picture``
(``build/flow_lp/vt/layout.png``): outlines, memories, cells by Vt
flavour, spare cells, the M8 and M9 straps and the pins by edge. Its
floorplan, pins and spares are the 1.125 GHz line's.

What was not checked
====================

- Every power figure is an estimate. The memory's typical view charges
  1.345 pJ on every clock edge with no condition on ``ce_in``, so the
  memory saving is the model's charge for the idle edges that the gates
  remove. A real deselected edge that costs a fraction f of an access saves
  f times that.
- The gates' enables were not proven unused where they are 0. The bench,
  the unit benches and sign-off's equivalence of the netlist with the spin's
  RTL cover them; the equivalence check compares the netlist with the gated
  RTL, not with release 1.6's RTL.
- The activity has no cell delays, so glitch power is left out.
