=============
Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it. A second reading of the plan added R10 to
R14. Each row gives the failing case, its severity, the fix or the reason for
none, and the test or run that covers it. The status of each test is in the
README and in the pending list.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A registered ``refined_ready`` lets the queue see ready a cycle late,
       so a rising edge sends a detection twice and a falling edge loses one.
     - serious
     - ``refined_ready`` drives the output register's load enable and the
       queue pop directly. The input links give a registered ready in front
       of a two-entry skid buffer.
     - Bench run ``test=stalls`` (random ready and valid gaps, every word
       once and in order); placed timing of the ``refined_ready`` paths.
   * - R2
     - A chirp-z over FFT range bins transforms the range profile instead of
       zooming it, so off-grid targets all peak on one or two cells.
     - serious
     - No change to the zoom, which the requirements fix. The specification
       takes the 32 range samples as the fast-time samples of the coarse
       range cell, where the range pass is a fine-range zoom.
     - Model test, fine position: targets at fractional positions are found
       within one fine cell.
   * - R3
     - A parameter write in mid-detection splits one map between the old
       and the new settings.
     - serious
     - Writes to detection parameters are held, with their acknowledge,
       until the sequencer is idle, and no detection starts while one waits.
     - Bench run ``test=held``.
   * - R4
     - A reset edge reaching synchronous-reset logic asynchronously lets a
       port accept a transfer that the reset then drops, and can stop the
       fronthaul.
     - serious
     - Reset synchronizers assert and release on their clock. Ready and
       acknowledge registers are cleared a cycle before the logic behind
       them and released a cycle after. The pass-through has no reset.
     - Bench runs ``test=reset_compute`` and ``test=reset_config``, and the
       fronthaul monitor in every run.
   * - R5
     - A compute reset while the acknowledge crosses clears the read data,
       and a configuration reset clears the held address and data under a
       write in progress.
     - serious
     - Held address, write data and read data have no reset. An access that
       meets a compute reset is performed again after it, and reads have no
       side effects. After a configuration reset a new request waits for the
       acknowledge to be seen low.
     - Bench run ``test=reset_sweep`` (each reset in each cycle of a
       transfer, from a random start state).
   * - R6
     - A compute reset in mid-patch leaves the upstream sender in the middle
       of a patch, so every later patch is spliced.
     - serious
     - ``rst_n`` also resets the upstream sender of ``desc_`` and
       ``patch_``, as the interface specification states.
     - The bench's upstream model follows the rule in every reset run, and
       detections after the reset match the model.
   * - R7
     - A stage budget that ignores the scan flip-flop misses setup at SS by
       86 to 120 ps and leaves no slack for the Vt swap.
     - serious
     - About 710 ps of logic per stage with LVT flip-flops, and about 25% of
       slack on paths meant for the RVT swap.
     - Placed timing at SS with scan flip-flops, clock gates, OCV and
       uncertainty, in the run records; routed at the release bars, the
       worst stage keeps +18.7 ps (run record Scan order by clock leaf), so
       the 25% slack for the RVT swap was not reached.
   * - R8
     - A flip-flop beside an SRAM pin gives 39 to 55 ps of hold at FF
       against the 58 ps needed.
     - minor
     - Delay cells after the wrapper's input flip-flops, on the channel
       side, counted in the placed cell count.
     - Hold at FF after routing, which sign-off at the release bars finds
       met on every path (+5.8 ps worst); the timing plan's Hold repair
       counts 706 delay cells on the 740 memory inputs.
   * - R9
     - 130 by 195 um starts at 53.9%, not 53%.
     - minor
     - The outline is computed from the measured area at 53%, snapped to
       sites and rows, and fixed at RTL freeze.
     - The floorplan check reports the starting utilization.
   * - R10
     - With the phase counted from the first chirp, a target on a fine cell
       leaves a neighbour at 0.637 and -88.6 degrees, so the real window
       subtraction leaves 0.89 there and CLEAN extracts a false target.
     - serious
     - Each output's phase starts about the aperture centre (-31.5 steps in
       the chirp pass, -15.5 in the range pass), from the bin's frequency
       carried to 33 bits with the step read as signed, so that the 16 bins
       of a pass share one phase reference where the grid crosses half the
       sample rate.
     - Model test, aperture centre: six targets on fine cells, four on grids
       that cross half the sample rate, leave at most 1% of the peak on every
       cell after one iteration; the check fails with the phase counted from
       zero and with the reference taken from the wrapped 32-bit word. Bench
       case ``nyquist``: one refined word for each of four such targets.
   * - R11
     - Software that rewrites a group of parameters under traffic lets
       detections start between the writes and run with mixed settings.
     - serious
     - ``CTRL.HOLD`` stops new detections and ``STATUS.IDLE`` shows when
       none runs. The interface specification gives the procedure.
     - Bench run ``test=held``, group procedure.
   * - R12
     - A configuration reset during a held write lets a second write reuse
       the shared address and data registers while the first still waits.
     - serious
     - The compute side cancels a held write when its synchronized request
       falls. The minimum configuration reset (6 cycles of ``cfg_clk``)
       makes that level always seen.
     - Bench runs ``test=reset_config`` and ``test=reset_sweep``.
   * - R13
     - CLEAN's subtraction can leave 24 bits, and keeping the low bits turns
       a large negative cell into a large positive one.
     - serious
     - Each CLEAN result is rounded half to even and saturated to 24 bits
       once, before the write and before its power.
     - Model test and bench case ``overflow``.
   * - R14
     - Equal peaks are resolved by arrival order, which differs between the
       range pass, CLEAN and the lane count.
     - minor
     - The lowest address ``16 m + k`` wins a tie, in every pass and for
       every lane count.
     - Model test and bench case ``tie`` (saturated equal peaks).

Speed grade
===========

The plan of the 1.25 GHz speed grade was reviewed the same way before its
layout work. Its rows join the table above in meaning; the runs that cover
them are in the run record Speed grade and the release record.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With the link inputs' budget at 320 ps, the released intake path
       (``patch_valid`` to the skid enables, 438.6 ps from the pin at
       1.125 GHz) has about 409 ps once the fixed costs (clock spread,
       setup, uncertainty) are taken, and misses setup at SS by about
       29 ps; the fixed cost does not shrink with the period.
     - serious
     - No RTL change was needed. Synthesized for 0.800 ns, the path takes
       341.2 ps from the pin on the grade's closed layout (router's
       extraction), and the link inputs meet setup at SS with +59.9 ps.
       Registering the link inputs at the north edge stays the fallback.
     - Placed and routed timing of the link inputs at SS (``make
       GRADE=1250 port-slack``; the read-back's flat timing on sign-off's
       extraction); the locked bench's stall and reset runs in the grade's
       sign-off runs.
   * - S2
     - A parameter that selects the grade with the released default leaves
       sign-off simulating, covering, mutating and proving the released RTL
       against the grade's netlist; a wrapper top with the override breaks
       the bench's single ``rdr`` instance.
     - serious
     - The grade is chosen by the define ``RDR_1250`` in its own design
       description and synthesis. Without it every file elaborates as
       released; today no RTL file tests it, since the grade's RTL equals
       the release's (specification, Speed grade).
     - The grade's sign-off design, bench, coverage, mutants and
       equivalence checks (``signoff/rdr_1250.toml``); the release's
       synthesized netlist and final DEF compared with release 1.1's by
       digest (run record Release runs).
   * - S3
     - At 800 ps the dynamic power rises by 889/800 to about 71 to 73 mW
       and the block's IR drop to about 1.12%; a parent grid built for the
       release's share would carry 8 to 11% more current.
     - moderate
     - The grade's limits take 1.67 mW for each SRAM, and the integration
       notes give the grade's own drop and the parent's share.
     - The grade's sign-off power and IR checks; the integration notes'
       IR table for both grades.


Saturation-status ECO
=====================

The plan of release 1.3's functional ECO (the register ``SAT``, added to
both released layouts) was reviewed the same way before its RTL and scripts
were written. Rows E1 to E5.

.. list-table::
   :header-rows: 1
   :widths: 6 36 10 26 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The register block holds every write whose field code lies above
       ``F_COUNT``. A clear of ``SAT`` issued at range-pass cycle 1,000
       waits about 4,400 cycles for ``STATUS.IDLE``, is acknowledged about
       4 us late, and erases the saturations of the range pass that came
       after software wrote.
     - serious
     - ``SAT`` takes the field code after ``F_WIN``, so no code moves, and
       the held-write rule excludes it. The interface specification names
       ``SAT`` beside ``CTRL`` as acting at once (Held writes).
     - The register block's unit bench: a ``SAT`` write during a detection,
       acknowledged with the usual latency and in effect; the top bench's
       clear in mid-detection (both from the ECO's bench patch).
   * - E2
     - With ``LANES`` = 3 the zoom rounds and saturates bins 16 and 17 and
       drops them, so a strong tone just beyond the fine grid would set
       ``CHIRP``. CLEAN's datapath runs on its gated clock after the loop
       stops, so ``ITER`` = 0 with ``GAIN`` = 0x8000 and a peak at
       ``-2**23`` forms a saturating coefficient that the specification
       never forms, and does so again in the next, quiet detection.
     - serious
     - Each set condition is taken on a formed value: the rounding stage
       by ``rc_valid & ~rc_bin[4]``, ``Z'`` by ``cell_pipe[6]``, ``c`` in
       closed form at the decision of an iteration that subtracts, ``wp``
       from the two window entries by ``cell_pipe[0]`` (specification,
       Saturation status).
     - Bench cases: a strong tone where bin 17 would lie in Doppler and in
       range (no bit), ``ITER`` = 0 with ``GAIN`` = 0x8000 and a ``-2**23``
       peak and then a quiet detection (no ``CLEAN`` bit), and a case for
       each saturation point; the model's expected ``SAT`` for every case.
   * - E3
     - A flag flip-flop on CLEAN's gated clock, which has no reset, ticks
       once as the compute reset arrives with a saturating cell in flight,
       then stays frozen through the reset: ``SAT.CLEAN`` reads 1 with no
       detection since, and every clear meets the stale flag.
     - serious
     - Every new flip-flop (five flags and ``SAT``) is on the free-running
       ``clk`` with the compute reset; values from the gated side are
       qualified by the reset ``clk``-domain pipeline flags.
     - Bench run with a compute reset during a saturating iteration, then
       ``SAT`` reads 0 and a clear works; the four-state simulation of each
       ECO netlist (``make sat-check``).
   * - E4
     - The router moves neighbouring nets and clock trunks whatever their
       wire type or dont_touch, so rerouting only the changed nets rewires
       others: more nets are rerouted than counted, and standing paths
       shift (the grade's hold on ``fh_in_`` has +3.9 ps).
     - serious
     - The changed nets are routed in a scratch session from the DEF in
       which every other routed net is special wiring, and only their
       wiring is spliced into the patched DEF. Standing nets that the new
       cells cover, or that the router finds beside a violation, are
       released by name and counted (ECO document, How it works).
     - The ECO configurations' ``[frozen]`` check with goals on cells
       moved, removed and added and nets rerouted; slack of every endpoint
       in both modes at SS, TT and FF against the start (``make
       sat-check``), with the endpoints that lost slack listed.
   * - E5
     - Cases that the patched generator writes into the checkout's
       ``tests/cases`` make the released generator's check, run by CI, fail
       on every new folder and on the rewritten index.
     - moderate
     - The ECO's cases are generated in the patched copy
       (``build/sat_tree``), and its design descriptions take the bench
       data from there; the checkout's cases stay as released.
     - CI's model check on the checkout (``make test-model``) and on the
       copy (``make sat-tests``); the ECO configurations' bench runs.

Compact derivative
==================

The plan of the compact derivative (release 1.4's block at 70% starting
utilization) was reviewed the same way before its floorplan was written.
Rows C1 to C7.

.. list-table::
   :header-rows: 1
   :widths: 6 36 10 26 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The plan offered the lanes 116.64 - 2 x 16.72 = 83.2 um beside R0
       and R1. That counts the pair's own pin channel (about 12 um, with the
       wrapper and read flip-flops, their delay cells, buses and the clock
       entry), which leaves 71.2 um in two strips before halos. Those strips
       must already hold CLEAN, CFAR, the output queue, the window tables
       and the register block (at least 1,676 flip-flops, 611 um2 before
       logic).
     - serious
     - The zoom keeps a full-width band between the lower echo row and the
       residual row (35.76 um), on its data flow, and what does not fit goes
       into the lower echo row's columns. The floorplan chapter derives
       every band and column from its units' areas after channels and halos
       (``scripts/unit_area.py``).
     - The derivative's floorplan chapter (Bands); the trial placement's
       picture and congestion map; the floorplan check on the placed and
       the routed design.
   * - C2
     - Congestion was scaled on the whole core (1.15). The memories keep
       their area, so the cells' room falls to 0.673, and demand over
       capacity rises by 0.82 / 0.673 = 1.22, which takes the released hot
       spot of 0.963 to about 1.17. The die-area limit admits only the 270
       x 81 outline, so a layout that cannot route there has no fallback.
     - serious
     - The plan states the 22% rise. The first layout was a trial placement
       and global route in the 270 x 81 outline, judged on its overflow,
       congestion map and timing before the rest of the flow ran on it. A
       miss after three well-founded attempts would be listed with its best
       figure.
     - Run record Compact derivative, trial placement (estimate 1.071 in
       the top 1%, 3 gcells one track over, WNS +53.6 ps); the sign-off
       goal on die area.
   * - C3
     - IR drop was scaled by the die ratio (1.31, to about 1.3%). The
       memories keep their area and 1.5 mW each, so the cells' power
       density rises by 1.49 and the drop to about 1.5%; a parent grid
       planned on 1.2% of share would reach 2.7%.
     - minor
     - Scaled by the cell-region ratio in the floorplan chapter (Power
       grid); the integration notes give the parent the measured drop and
       only the rest.
     - The derivative's sign-off IR check; the integration notes' table of
       the derivative.
   * - C4
     - The fronthaul's share of M6 tracks ignored the grid's M6 straps, and
       the field height held a gap that the height budget did not list.
       Over the memories M6 is the only horizontal signal layer, so a lane
       in the echo columns crosses the field on the bus's layer.
     - minor
     - The field is 2 x 42 um plus a 3.36 um gap, charged to the height
       budget; the bus takes 257 of the 1,269 M6 tracks that the straps
       leave (20%).
     - Congestion map over the echo field (trial placement); detailed route
       with no violations; sign-off DRC.
   * - C5
     - The plan said shorter wires help the echo read paths. The read data
       is registered beside each bank's pins, so that path does not change,
       and the sample broadcast to the lanes gets longer.
     - minor
     - Claim dropped; the broadcast is timed on the routed layout.
     - ``make GRADE=compact key-paths`` on the routed derivative (run record Compact
       derivative, closure).
   * - C6
     - The release's tree starts near the core's centre. In the derivative
       that point (58.32, 87.48) lies inside the lower echo row, between
       two banks.
     - minor
     - The root buffer stays at the ``clk`` pin, and the trunk runs up the
       residual pair's channel to its branch point in the zoom band.
     - The derivative's tree (run record Compact derivative, closure) and
       sign-off's port-register clock figures.
   * - C7
     - The plan's reason said the released cells fill about 40% of the area
       outside the memories; its own figure is 7,177.5 / 19,879.5 = 36%.
     - minor
     - Corrected to 36%.
     - None needed.

Tape-out spin
=============

The plan of release 1.5, which lays out all three lines again with spare
cells and with every port buffer at its pin, was reviewed the same way
before its first layout. Rows T1 to T5.

.. list-table::
   :header-rows: 1
   :widths: 6 36 10 26 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - On a database with 82 spare sets, the saturation-status ECO stops at
       its target netlist (82 flip-flops of the layout that the new
       synthesis lacks). Taught about spares, its netlist update removes
       the cells that its target lacks, and its dead-cell sweep destroys
       every spare gate, whose outputs are open: 1,230 cells removed
       against a goal of 0. With the gates held, the sweep stops on the
       first one. Two of the eight configurations could not be built.
     - serious
     - The ECO's target netlist takes the layout's spare cells unchanged,
       the sweep and the scan joints skip them, and the stage stops if a
       spare differs from the start. The ECO was run on the first spin
       database of the release grade before the rest was built on it.
     - The ECO configurations' ``[frozen]`` checks on the spin databases
       (0 moved, 0 removed, added and rerouted within 120/310 and
       130/330); the floorplan check's spare part on both ECO layouts.
   * - T2
     - A spare flip-flop with its clock tied low and held stops the scan
       stitch (no clock domain), fails the place stage's constraint check
       (an unclocked register pin for each of 82), fails the floorplan and
       scan checks, and stops the tree builder on a held sink.
     - serious
     - The spare flip-flop is clocked from ``clk``, its data tied low, not
       held until the tree is built, and stitched into the chains by
       placement like every flip-flop, so scan tests it. Later stages leave
       ``spare_*`` cells alone by name.
     - The place stage's constraint check; the floorplan and scan checks;
       the scan shift simulation through every chain on every layout.
   * - T3
     - A fix through a spare adds a wire to the spare and one back, up to
       about 35 um, not 17. The plan's set held masters that synthesis and
       every layout stage bar, so no released path was timed through one,
       and it had no delay cell, which a new scan joint needs for hold.
     - serious
     - The set takes x1 masters that the stages place and an ``HB1xp67``.
       The floorplan chapter gives the cost of one spare at SS by detour
       (76 ps of setup slack for any logic gate of the set up to 17.28 um
       from each end) and each unit's setup slack at SS against it.
     - Floorplan chapter, Spare cells (``make spare-study``); the
       floorplan check's reach figures on every layout.
   * - T4
     - With sets at tile centres, the farthest row site lies 17.8 um from
       a set in the release and 22.2 um in the derivative (between the echo
       rows), so a fixed reach rule of 17 um fails both layouts, and a rule
       loose enough to pass catches only 33 of 59 single-set removals.
     - moderate
     - Tiles whose rows lie out of reach get a set of their own (4 in the
       derivative). The bound is derived from the real set positions, and
       the check also finds every planned set present.
     - The floorplan check on every placed and routed layout, and its
       self-test, which removes every set in turn.
   * - T5
     - Figures of the plan: about 82 and 59 to 66 sets, not 90 and 70; the
       read-back miss is 1.6 ps above flat timing, 0.6 ps over the bound;
       moving 76 port buffers cost the derivative 9.7 ps of setup at SS,
       not a few picoseconds.
     - minor
     - Corrected in the plan. Each line's first spin layout was judged at
       placement and global route and against its released margins.
     - Run record Tape-out spin.

Stop on saturation
==================

The plan of release 1.6, which adds ``CTRL.SAT_STOP`` and ``STATUS.SAT``
to all three released layouts as a metal-only ECO on their spare cells, was
traced cycle by cycle through the register block before its scripts were
written. A saturation in the last CLEAN iteration was found to
set ``HOLD`` at least 6 cycles before the sequencer can return to idle, the
spare flip-flop to leave the 32-cycle compute reset through its D logic, and
the sets' kinds, counts and tie limits to suffice. Rows M1 to M4.

.. list-table::
   :header-rows: 1
   :widths: 6 36 10 26 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - ``HOLD`` = 1, ``SAT`` = 001, ``SAT_STOP`` = 0, a descriptor waits, and
       software writes ``CTRL`` = 0x2. With the condition taken from the
       register's output, ``HOLD`` takes 0 and ``SAT_STOP`` 1 in the
       perform cycle, and in the next cycle, past the access's decode,
       ``HOLD`` reads 0, so the sequencer starts a detection in the cycle in
       which the condition first sets ``HOLD``.
     - serious
     - The condition takes the value that ``SAT_STOP`` will have, written or
       held. The fallback (the condition from the cycle after ``SAT_STOP``
       reads 1, with the arming write 0x3 then 0x2) was to be chosen once for
       all three lines if the ``D`` of ``HOLD`` could not carry the extra
       spare gates; the endpoint timing of the released layouts showed it
       could, so the rule stands.
     - Bench cases of the arming write with ``HOLD`` set and clear, a
       ``SAT`` bit set and a descriptor waiting; the interface
       specification's row for it; run record Stop on saturation, endpoint
       timing.
   * - M2
     - ``vt-slack-rdr`` was open at release 1.5 (0.21 ps of setup lost at
       SS), and its cause lies in the cell masters of the Vt-recovered
       layout, which are base layers of the ECO's start. A metal-only ECO
       cannot undo a Vt swap.
     - moderate
     - The ECO starts from release 1.5.1's commit and layouts, whose Vt
       recovery holds its floors on sign-off's extraction as well and loses
       no slack at any mode and corner. The item is closed there, so release
       1.6 carries no Vt miss.
     - Release record, Release 1.5.1; run record Vt recovery, fourth layout.
   * - M3
     - The plan said that software could read the map's detections after a
       stop. The register port maps only the control, status, count,
       saturation, parameter and window registers; the residual banks and
       the output queue have no read path.
     - minor
     - The stop keeps the saturating detection's ``SAT`` bits and parameters
       for software to read and change before the next detection.
     - The specification, section Saturation status.
   * - M4
     - A driver that sets ``HOLD`` with ``CTRL`` = 0xFFFFFFFF and clears it
       with 0xFFFFFFFE, legal while unused bits ignore writes, leaves
       ``SAT_STOP`` at 1 on the ECO layout, and at the first saturation
       ``HOLD`` stays 1 against every later write of 0.
     - minor
     - The interface specification and the integration notes state that bit
       1 has a meaning from release 1.6 and that software must write 0 to
       unused bits.
     - The interface specification's register table; the integration notes.

Low-power spin
==============

The plan of release 1.7, a low-power spin of the 1.125 GHz block with each
memory's clock gated by its registered enable, was reviewed by tracing the
released clock tree stage, the memory's typical view and the power check's
settings through the change before its first layout. Rows P1 to P5.

.. list-table::
   :header-rows: 1
   :widths: 6 36 10 26 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The released clock tree stage cuts every macro's clock pin, which in
       the spin is the gate's output net, and hangs it on the free tree
       behind a buffer of its own. All ten memories are then clocked in
       every cycle again. The bench, the wrapper's unit bench and the
       equivalence check before the clock tree all pass, and the fault
       first shows in the power of a whole layout.
     - serious
     - In the spin the stage cuts and hangs the gate's clock input instead,
       leaves the macro pin on the gate's output behind a buffer at the pin,
       and stops if a macro pin is driven by anything but its own gate. A
       netlist check after the clock tree and on the final netlists finds
       each macro clocked through its own gate, whose enable is the signal
       on the macro's ``ce_in``, the wrapper's ``ce_q``. The released lines'
       stage result is unchanged.
     - ``scripts/check_mem_clock.py`` in the clock tree and finish stages
       and in ``make own-checks``; ``make lp-cts-selftest`` (the released
       stage on the spin's placement, all ten macros caught); sign-off's
       power check of both spin configurations; run record Low-power spin.
   * - P2
     - An x1 clock gate at the 25 fF macro pin is slower than the released
       BUFx4 (about 66 ps at FF and 141 ps at SS against 33 ps and 80 ps)
       and its slew at SS (291 ps) is beyond the 227 ps of the macro's
       characterization. Hung where the released buffer hangs, the memory
       is clocked about 32 ps later at FF, and the memory-input hold slack
       of +10.5 ps becomes about -22 ps.
     - moderate
     - The gate drives a BUFx4 at the macro pin and hangs one level higher
       on the register tree, so that the macro's clock arrives where the
       release has it.
     - ``make GRADE=lp memory-clock`` after the clock tree and on the routed
       layout (clock arrival and slew at each macro pin, hold into its
       inputs at FF); sign-off timing in both modes at SS, TT and FF; run
       record Low-power spin, Memory clock structure.
   * - P3
     - With only the 1.5 mW per SRAM fixed, a configuration that set the
       power check's workload to a stalls run or its corner to SS passes
       the power check's own tests and lowers ``power_mw`` below the goal
       with no design change.
     - moderate
     - The locked limits fix the workload run (``test=workload``), the mode
       (``func``) and the corner (TT), and power is taken over the whole
       run. The spin's workload run carries no folder argument, so that its
       name is the one that the limits give.
     - The lock check; sign-off's power check of both spin configurations.
   * - P4
     - The memory's typical view charges every clock edge as an access,
       with no condition on ``ce_in``, so the whole memory saving is the
       charge for idle edges. A comparison of totals alone shows only what
       the model assumes.
     - moderate
     - The documents give the memory clock edges per detection before and
       after, memory and logic power apart, and the memory saving for a
       deselected edge that costs a fraction f = 0, 0.1 and 1 of an access.
       The logic's own power must fall, and every power figure is marked an
       estimate.
     - ``make GRADE=lp unit-power`` on release 1.6's layout and the
       spin's; the specification, Low-power spin; run record Low-power
       spin, Power by unit.
   * - P5
     - The plan's figures mixed an earlier layout's 65.6 mW with release
       1.6's 66.50 mW, counted all 74 wrapper registers as gateable
       (``ce_q`` stays on the free clock) and put R0 at 44% where CFAR
       reads R1 after eight iterations.
     - minor
     - Corrected in the plan. Release 1.6's own sign-off power check is the
       baseline of every figure.
     - The power table of the run record Low-power spin, from release 1.6's
       sign-off power check.
