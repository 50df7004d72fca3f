=========================================
Metal-only ECO: stop on saturation
=========================================

Release 1.6 adds ``CTRL.SAT_STOP`` and ``STATUS.SAT`` to the register
block of the three released macros by a metal-only ECO on spare cells (ECO
document, Metal-only ECO: stop on saturation). The stage was built and
proved on development copies of the release 1.5 layouts in
``build/stop_eco_dev`` (the saturation-status ECO layouts of both grades and
the derivative's Vt-recovered layout), since the release 1.5.1 layouts were
being rebuilt at the time. The final ECO then ran on the release 1.5.1
layouts by make (section Release 1.5.1 layouts), and every figure of the
tables below came out the same there.

Each line's run was ``make stop-points stop stop-equiv stop-check
stop-handoff`` with ``FLOW_BUILD`` on the line's copy, on three cores with
three threads. A line takes about 10 minutes, of which the ECO stage, the
route and the extraction take about 2.

Results
=======

.. list-table::
   :header-rows: 1

   * - Check
     - 1.125 GHz
     - 1.25 GHz
     - compact
   * - compare points that the start lacks
     - the four of the change
     - the four of the change
     - the four of the change
   * - spares taken (gates and the flip-flop)
     - 13
     - 16
     - 16
   * - delay cells for hold
     - 0
     - 0
     - 0
   * - router violations, first try
     - 0
     - 0
     - 0
   * - nets rerouted (new, standing, tie)
     - 36 (12, 16, 8)
     - 40 (15, 17, 8)
     - 43 (15, 17, 11)
   * - instances that differ from the start, fill included
     - 0 of 434,189
     - 0 of 430,102
     - 0 of 210,959
   * - equivalence with the patched synthesis
     - proved
     - proved
     - proved
   * - layers that differ
     - M1 to M6, V1 to V5
     - M1 to M7, V1 to V6
     - M1 to M7, V1 to V6
   * - LEF size and pins against the start's
     - equal
     - equal
     - equal
   * - four-state check and scan shift of the ECO's netlist
     - pass, 9,301 flip-flops in 16 chains
     - pass, 9,301 flip-flops in 16 chains
     - pass, 9,289 flip-flops in 16 chains

The equivalence check pairs every register by name and compares it from
the first frame (mode strict), with ``scan_en`` held at 0. It took 7 s on
each line::

    candidate: 82 spare flip-flops, spare_x5y1_ff0 named u_regs.sat_stop$_DFF_P_
    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict, register by register

The simulations of the ECO netlists joined ``make stop-check`` after the
first runs. On the 1.25 GHz and derivative copies they were run by the
same make targets (``xcheck-netlist``, ``scan-check``) by hand, with the
same netlist and chains.

On the starts the same check ended with exit 1 and listed
``u_cfg_port.read_hold[1]``, ``u_cfg_port.read_hold[9]``, ``u_regs.hold``
and ``u_regs.sat_stop`` (data), the points that the stage requires.

Sign-off's own checks ran on each copy, one run at a time, with ``-D
line=`` on the line's copy and ``--only frozen,goals,equiv,slack,routing``
(``frozen,goals,equiv`` and then ``slack,routing`` on the 1.125 GHz copy):

.. list-table::
   :header-rows: 1

   * - Check
     - 1.125 GHz
     - 1.25 GHz
     - compact
   * - ``frozen`` (base layers, ports, pins, pin order, outline, clock
       tree)
     - pass
     - pass
     - pass
   * - ``equiv`` (against the patched synthesis)
     - pass
     - pass
     - pass
   * - ``slack``, worst setup at SS and hold at FF of the whole block
     - pass, +21.4 ps and +5.1 ps
     - pass, +22.8 ps and +3.5 ps
     - pass, +25.3 ps and +7.4 ps
   * - ``routing``
     - pass
     - pass
     - pass
   * - ECO goals: cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - ECO goal: nets rerouted (at most 60)
     - 36
     - 40
     - 43

Once the bench patch was in, ``--only lock,design,bench`` on the
1.125 GHz configuration passed all twelve runs of the top-level bench on
the patched copy, the stop run among them (16 of 16 items, 17,690 cycles a
detection). ``--only gatesim`` then ran the same twelve runs on the patched
synthesis and on the 1.125 GHz ECO netlist, and all 24 passed in 509 s.

Each run ended with ``SIGNOFF FAIL`` (or ``PARTIAL``) only because the
locked goals on the bench's cycles and the die area take figures from
checks that ``--only`` left out. The block's worst paths are those of the
starts, away from the change.

Release 1.5.1 layouts
=====================

On a build folder emptied by a change of machine, the three lines were
rebuilt from commit fd39adc's files, side by side on five cores each with
8 threads: ``make gds views vt-gds vt-views sat sat-gds sat-views
sat-handoff`` (the derivative without the ``sat`` targets), then ``make
stop stop-gds stop-views stop-handoff``, from 18:13 to 18:25. The starts'
DEFs equal release 1.5.1's by SHA-256 (``build/flow/sat/final.def``
ff93af03..., ``build/flow_1250/sat/final.def`` 3c729e8e...,
``build/flow_compact/vt/final.def`` 4c042dfd...). The ECO layouts' DEF
digests are 8262fedd... (1.125 GHz), aa6793ed... (1.25 GHz) and
59b9f173... (compact).

.. image:: stop_eco.png
   :width: 400

The 1.125 GHz ECO layout with the 13 spare cells that the change took in
magenta, beside the register block, drawn by ``make stop-picture`` from
``build/flow/stop/final.def``, as release 1.8 lays the line out again from
the mended RTL (run record Zoom phase reference); its ECO again took 13
spares.

``make stop-check`` then passed on each line. Its reports
(``build/flow*/stop/reports``) give the same spares, counts and slacks,
before and after, by both extractions, as every table in this record: 13,
16 and 16 spares, 36, 40 and 43 nets rerouted, no delay cell, 11 layers
changed in the 1.125 GHz layout (M1 to M6, V1 to V5) and 13 in the others
(M1 to M7, V1 to V6), none of them a base layer, the scan shift through
all 16 chains and the four-state check passing. Each ECO LEF equals the
released LEF of its line but for the first line's stamp.

Whole sign-off of each ECO layout, one configuration per clone of the
checkout, all three side by side at 5 jobs, with ``--record`` (which
sign-off refuses together with ``--release``):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup at SS
     - Hold at FF
     - Power, TT
   * - ``signoff/rdr_stop.toml``
     - SIGNOFF PASS, 30 passed
     - +22.277 ps
     - +5.101 ps
     - 66.504 mW
   * - ``signoff/rdr_1250_stop.toml``
     - SIGNOFF PASS, 30 passed
     - +22.775 ps
     - +3.497 ps
     - 73.609 mW
   * - ``signoff/rdr_compact_stop.toml``
     - SIGNOFF PASS, 30 passed
     - +25.332 ps
     - +7.407 ps
     - 66.765 mW

The ``record`` check had no row to judge in these runs, which wrote the
rows (``runs/signoff.csv``); ``antenna``, ``levels`` and ``faults`` do not
apply. Hold at FF came out above the starts' (+4.941 ps and +3.083 ps in
release 1.5.1) on both grades, by 0.16 ps and 0.41 ps. The worst hold
paths of the ECO layouts are scan joints, ``u_echo5.wdata_q[58]`` to the
scan input of lane 1's ``xi[7]`` at 1.125 GHz and ``scan_in[10]`` to that
of a CLEAN window register at 1.25 GHz, in ``func`` and ``shift`` alike
(``build/signoff/rdr*_stop/report.json``). The whole release run is in the
release record.

Spares taken
============

Each spare is the nearest free one of its master to the mean of the pins
that it connects. The farthest load is the distance from the spare to the
farthest pin that its output drives.

1.125 GHz:

.. list-table::
   :header-rows: 1

   * - Spare
     - Master
     - Use
     - Farthest load (um)
   * - ``spare_x5y1_ff0``
     - SDFHx1
     - SAT_STOP
     - 21.1
   * - ``spare_x5y2_aoi0``
     - AOI22x1
     - SAT_STOP's D
     - 21.1
   * - ``spare_x5y1_nand0``
     - NAND2x1
     - OR of SAT
     - 21.2
   * - ``spare_x5y2_nor0``
     - NOR2x1
     - OR of SAT
     - 18.1
   * - ``spare_x5y2_nand0``
     - NAND2x1
     - field decode
     - 18.3
   * - ``spare_x5y2_nand1``
     - NAND2x1
     - field decode
     - 18.0
   * - ``spare_x5y1_nor0``
     - NOR2x1
     - field decode
     - 23.2
   * - ``spare_x5y1_nor1``
     - NOR2x1
     - acc_done and SAT_STOP
     - 23.6
   * - ``spare_x6y1_nor0``
     - NOR2x1
     - acc_done and F_STATUS
     - 12.0
   * - ``spare_x5y2_inv1``
     - INVx2
     - op_wdata[1] outside reset, inverted
     - 2.2
   * - ``spare_x5y2_ao0``
     - AO22x1
     - HOLD's D
     - 7.8
   * - ``spare_x5y0_ao0``
     - AO22x1
     - capture of bit 1
     - 10.8
   * - ``spare_x5y1_ao0``
     - AO22x1
     - capture of bit 9
     - 15.3

1.25 GHz:

.. list-table::
   :header-rows: 1

   * - Spare
     - Master
     - Use
     - Farthest load (um)
   * - ``spare_x5y2_ff0``
     - SDFHx1
     - SAT_STOP
     - 21.7
   * - ``spare_x5y2_aoi0``
     - AOI22x1
     - SAT_STOP's D
     - 3.5
   * - ``spare_x5y2_nand0``
     - NAND2x1
     - OR of SAT
     - 40.0
   * - ``spare_x5y2_nand1``
     - NAND2x1
     - field decode
     - 18.5
   * - ``spare_x5y2_nor0``
     - NOR2x1
     - OR of SAT
     - 0.6
   * - ``spare_x5y3_nand0``
     - NAND2x1
     - field decode
     - 20.1
   * - ``spare_x5y2_nor1``
     - NOR2x1
     - field decode
     - 20.4
   * - ``spare_x5y1_nor0``
     - NOR2x1
     - acc_done and SAT_STOP
     - 3.1
   * - ``spare_x5y3_nand1``
     - NAND2x1
     - field decode
     - 0.6
   * - ``spare_x5y3_nor1``
     - NOR2x1
     - field decode
     - 17.3
   * - ``spare_x5y1_nor1``
     - NOR2x1
     - acc_done and F_STATUS
     - 23.6
   * - ``spare_x5y2_inv0``
     - INVx2
     - op_wdata[1] outside reset, inverted
     - 2.4
   * - ``spare_x5y2_ao0``
     - AO22x1
     - HOLD's D
     - 8.8
   * - ``spare_x5y1_ao0``
     - AO22x1
     - capture of bit 1
     - 8.0
   * - ``spare_x5y2_inv1``
     - INVx2
     - field decode
     - 19.4
   * - ``spare_x5y0_ao0``
     - AO22x1
     - capture of bit 9
     - 19.7

compact:

.. list-table::
   :header-rows: 1

   * - Spare
     - Master
     - Use
     - Farthest load (um)
   * - ``spare_x3y1_ff0``
     - SDFHx1
     - SAT_STOP
     - 25.7
   * - ``spare_x3y1_aoi0``
     - AOI22x1
     - SAT_STOP's D
     - 22.4
   * - ``spare_x3y2_nand1``
     - NAND2x1
     - OR of SAT
     - 23.9
   * - ``spare_x3y2_nand0``
     - NAND2x1
     - field decode
     - 19.1
   * - ``spare_x3y2_nor1``
     - NOR2x1
     - OR of SAT
     - 0.6
   * - ``spare_x3y1_nand1``
     - NAND2x1
     - field decode
     - 0.6
   * - ``spare_x3y1_nor1``
     - NOR2x1
     - field decode
     - 42.1
   * - ``spare_x4y1_nor0``
     - NOR2x1
     - acc_done and SAT_STOP
     - 17.6
   * - ``spare_x3y1_nand0``
     - NAND2x1
     - field decode
     - 20.7
   * - ``spare_x3y2_nor0``
     - NOR2x1
     - field decode
     - 18.8
   * - ``spare_x4y2_nor0``
     - NOR2x1
     - acc_done and F_STATUS
     - 3.1
   * - ``spare_x3y1_inv1``
     - INVx2
     - op_wdata[1] outside reset, inverted
     - 2.2
   * - ``spare_x3y2_ao0``
     - AO22x1
     - HOLD's D
     - 7.5
   * - ``spare_x4y0_ao0``
     - AO22x1
     - capture of bit 1
     - 7.1
   * - ``spare_x4y2_inv0``
     - INVx2
     - field decode
     - 1.7
   * - ``spare_x4y2_ao0``
     - AO22x1
     - capture of bit 9
     - 12.3

Timing
======

Before is the start, with the nearest spare flip-flop's D on the write
select's path in the timing session (run record Stop on saturation,
endpoint timing). Estimated is the ECO stage's figure with the new wires
estimated from the pins' places, on the router's parasitics of the start.
After is the routed ECO layout. Every figure is the worst over the
endpoint's paths, in func mode.

.. list-table:: Setup slack at SS and hold slack at FF (ps), router's extraction / sign-off's
   :header-rows: 1

   * - Line
     - Endpoint
     - Setup before
     - Setup estimated
     - Setup after
     - Hold before
     - Hold estimated
     - Hold after
   * - 1.125 GHz
     - HOLD
     - 277.1 / 285.7
     - 226.0
     - 177.7 / 188.8
     - 43.0 / 42.3
     - 33.8
     - 58.5 / 57.1
   * -
     - capture of bit 1
     - 238.8 / 249.5
     - 190.4
     - 140.3 / 152.7
     - 37.9 / 37.3
     - 37.7
     - 52.3 / 51.2
   * -
     - capture of bit 9
     - 283.8 / 281.3
     - 242.8
     - 185.1 / 185.9
     - 35.4 / 35.0
     - 41.4
     - 57.2 / 55.9
   * -
     - SAT_STOP
     - 257.5 / 265.2
     - 272.4
     - 245.0 / 256.8
     - 45.1 / 44.8
     - 29.2
     - 52.5 / 50.6
   * - 1.25 GHz
     - HOLD
     - 229.7 / 237.6
     - 173.2
     - 125.5 / 136.4
     - 55.0 / 53.8
     - 35.0
     - 49.4 / 47.3
   * -
     - capture of bit 1
     - 173.3 / 185.6
     - 123.2
     - 54.4 / 71.6
     - 27.7 / 27.2
     - 27.5
     - 41.7 / 40.5
   * -
     - capture of bit 9
     - 160.9 / 167.7
     - 115.8
     - 49.8 / 61.6
     - 37.5 / 37.2
     - 44.7
     - 60.1 / 58.8
   * -
     - SAT_STOP
     - 216.6 / 224.3
     - 226.1
     - 200.2 / 211.0
     - 56.6 / 55.7
     - 27.3
     - 37.7 / 36.0
   * - compact
     - HOLD
     - 358.2 / 360.7
     - 302.5
     - 194.2 / 205.2
     - 57.2 / 56.4
     - 31.1
     - 63.7 / 61.5
   * -
     - capture of bit 1
     - 167.9 / 176.7
     - 116.3
     - 39.4 / 54.8
     - 39.2 / 38.4
     - 27.3
     - 50.9 / 49.1
   * -
     - capture of bit 9
     - 245.2 / 256.0
     - 205.6
     - 139.8 / 157.0
     - 40.5 / 39.7
     - 39.4
     - 56.0 / 54.6
   * -
     - SAT_STOP
     - 342.7 / 346.4
     - 351.7
     - 236.7 / 249.7
     - 56.6 / 55.4
     - 29.2
     - 51.6 / 49.5

Every changed path meets setup at SS and hold at FF on both extractions.
The write select's path into HOLD lost 97 ps to 164 ps of setup through
its two spares, against the 152 ps that rule M1 allowed for two gates, and
keeps 125.5 ps or more. SAT_STOP's D keeps 200.2 ps or more.

The read captures lost more than the one gate that the decision counted:
97 ps to 129 ps at bit 1 and 95 ps to 111 ps at bit 9. Their worst paths
start at the ``field`` registers, and the new field decode hangs a further
load and its wire on those same nets, so the old path was 80 ps and 92 ps
slower at the old D in the two captures traced (the derivative's bit 1 and
the speed grade's bit 1 in an earlier run), before the new AO22. The least slack is the
derivative's capture of bit 1 (39.4 ps by the router's extraction, 54.8 ps
by sign-off's) and the speed grade's capture of bit 9 (49.8 ps and
61.6 ps).

The estimate before routing lay 26 ps to 115 ps above the routed figures
(50 ps to 77 ps at the captures), so it serves to rank spares, not to sign
off a path. No endpoint came near the hold margin of 5 ps, so
the stage took no delay cell.

What failed on the way
======================

Synthesis onto the spare masters. A synthesis run of the new logic with
every master but the nine logic spares excluded gave 22 gates, with an
inverter, an OAI22 and two NAND2 on the write select's path into HOLD (four
spares where rule M1 allows two), and an inverter on HOLD's old D. The new
logic is therefore written at gate level by ``scripts/stop_nets.py``, with
each OR into an old D as an AO22 whose other term takes the old D on both
inputs.

Equivalence with the RTL. The flow's equivalence check of a netlist with
the RTL (``make equiv``'s) ran on the first ECO netlist for 245 s and ended
without an answer (exit 2): it found no relation between the registers and
named suspects far from the change. The netlist is instead compared with
the patched synthesis, registers paired by name. That check first left
three of the four points uncompared, because SAT_STOP had no partner, and
gave no answer while the other spare flip-flops had none. The spare that carries
SAT_STOP now takes the register's name in a copy, and the copy drives the
other spares' QN nets low after checking that only scan inputs read them,
through the chains' delay cells and buffers. One spare ends a chain on a
port buffer, which the first form of that check refused.

Finding the nets. The first query simulated the netlist from 512 random
register states. In the speed grade and the derivative it took the reset's
complement for the hold-or-write select, since no random state had
performed a write of CTRL. It now enumerates every value of the registers
that the terms read (19 registers and the reset port on each line), so
the match is exact.

Placement of the captures' OR gates. With the gates taken in order of the
pins already placed, the speed grade's OR for bit 9 took a spare 22.5 um
away and the capture kept 37.4 ps. Giving the captures' OR gates the
nearest spares first, least slack first, left 6.4 ps at bit 1. The stage
now places a gate in front of a moved D pin between the old D net's driver
and the flip-flop alone, and takes the net with the most setup slack where
several carry a term; the speed grade then kept 49.8 ps.

Self-tests. The LEF pin comparison's planted fault first edited nothing,
because the ``RECT`` pattern matched inside ``DIRECTION``. The timing
script's rewiring of a spare's D stopped in the derivative on the held
spare and its held tie net (ODB-0370, ODB-0372), and now releases both for
the change and holds them again.

Not checked
===========

- On the development copies, the whole sign-off: only ``frozen``,
  ``equiv``, ``slack``, ``routing`` and the goals ran there. The whole
  sign-off ran on the release 1.5.1 layouts (above).
- The delay cell path of the stage, which no line needed.
