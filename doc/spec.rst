=================================================
Zoom range-Doppler refiner (rdr): specification
=================================================

The refiner ``rdr`` is one hard macro of the radio unit's sensing path on
ASAP7. It takes one coarse detection at a time from the FFT/CFAR block, with
its patch of 32 range samples by 64 chirps, computes a 16 by 16 fine map
around it by a direct chirp-z zoom (first over chirps, then over range), and
extracts up to eight targets from that map with a CLEAN loop. Each target is
confirmed against the ring mean of the final residual and sent south as a
refined detection. A 256-bit fronthaul bus crosses the block from west to
east through two register stages.

The ports, the register map, the link rules and the resets are specified in
the interface specification. This document specifies the
arithmetic, the units, the throughput, the clocking and the floorplan. The
Python reference model in ``model/`` follows this document bit for bit.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Unit
     - Module
     - Function
   * - Intake
     - ``rdr_intake``
     - Skid buffers of the descriptor and patch links, the descriptor queue
       (two entries), and the writes of patch beats into the free slot.
   * - Echo banks
     - 8 x ``sram_256x64``
     - Two slots of four banks. Slot 0 is banks E0 to E3, slot 1 is E4 to E7.
   * - Core
     - ``rdr_core``
     - Holds the sequencer, the zoom engine, the CLEAN engine and CFAR
       confirm, and owns the residual banks.
   * - Sequencer
     - ``rdr_seq``
     - Starts a detection, runs the passes, frees the slot.
   * - Zoom engine
     - ``rdr_zoom``, ``LANES`` x ``rdr_lane``, ``rdr_twiddle``
     - Chirp pass and range pass. Each lane has a 32-bit phase accumulator,
       a quarter-wave table lookup, a complex multiplier and 40-bit I and Q
       accumulators.
   * - Residual banks
     - 2 x ``sram_256x64``
     - R0 and R1: the intermediate result, then the fine map, ping-ponged.
   * - CLEAN engine
     - ``rdr_clean``
     - Peak coefficient, window term, subtraction, squared magnitude,
       running maximum, and the two window tables.
   * - CFAR confirm
     - ``rdr_cfar``
     - Ring mean around each extracted target, and the confirm decision.
   * - Output queue
     - ``rdr_outq``
     - Eight entries of refined detections, and the ``refined_`` output
       register.
   * - Registers
     - ``rdr_regs``, ``rdr_cfg_port``
     - Register file in the compute domain; the request/acknowledge port in
       the configuration domain and its crossing.
   * - Pass-through
     - ``rdr_passthru``
     - Two register stages from ``fh_in_`` to ``fh_out_``.
   * - Wrappers
     - ``sram_256x64``, ``clock_gate``, ``sync_2ff``, ``reset_sync``
     - The only modules that instantiate kit cells or macros.

``LANES`` (1 to 4) is a parameter of ``rdr``, and every unit is built at full
size for every value. It is 3, the value whose placed cell count, with the
clock tree, hold cells and port buffers in, comes nearest the planned 51,000
(50,524 against 56,355 with four lanes and about 45,800 with two), as the run
records show. Every value from 2 up meets the throughput target.

Number formats and operators
============================

Samples are complex, with I and Q as two's complement integers. A patch
sample is Q1.15 (16 bits each). The chirp-pass result is 16 bits each, the
range-pass result and every later map cell 24 bits each. The squared
magnitude of a cell, ``pow(z) = I*I + Q*Q``, is a 48-bit unsigned integer.

Rounding is half to even on a right shift. For an integer ``a`` and a shift
``s``:

- ``rhe(a, 0) = a``
- for ``s > 0``: ``q = floor(a / 2**s)`` and ``r = a - q * 2**s``; the result
  is ``q + 1`` if ``r > 2**(s-1)``, or if ``r == 2**(s-1)`` and ``q`` is odd,
  else ``q``.

``satN(x)`` clamps ``x`` to ``[-2**(N-1), 2**(N-1) - 1]``. Both act on I and
Q separately. Every intermediate sum below is exact: the 40-bit accumulators
cannot overflow for any input (the largest chirp-pass sum is below 2**38).

Twiddles
--------

The twiddle table holds a quarter wave of 256 entries::

    T[i] = round(32767 * sin(2 * pi * (i + 0.5) / 1024)),  i = 0 .. 255

(rounded to the nearest integer; no entry lies on a half). A 32-bit phase
``p`` is truncated to its top 10 bits ``u = p[31:22]``, with quadrant
``u[9:8]`` and index ``i = u[7:0]``:

================  ==================
quadrant          ``sn(u)``
================  ==================
0                 ``T[i]``
1                 ``T[255 - i]``
2                 ``-T[i]``
3                 ``-T[255 - i]``
================  ==================

and ``cs(u) = sn((u + 256) mod 1024)``. The twiddle is
``w(p) = cs(u) - j sn(u)``, and the product of a sample ``x = xi + j xq``
with it is::

    re = xi * cs + xq * sn
    im = xq * cs - xi * sn

There is no interpolation. The half-step offset in ``T`` places each of the
1024 table phases at the centre of its phase interval.

Phase plan
----------

All phase arithmetic is modulo ``2**32``. Each of the 16 bins of a pass has a
frequency ``F`` carried to 33 bits, from the pass's centre and step with the
step read as a signed 32-bit value (chirp pass and range pass below). Its low
32 bits are the bin's frequency word ``f = F mod 2**32``. The phase of each
output starts about the centre of the aperture, from ``F``, so that all the
bins of a pass share one phase reference and a target on a fine cell gives a
real, zero-phase response at every cell of the map:

- chirp pass (64 chirps): ``start(F) = floor(-63 * F / 2) mod 2**32``
- range pass (32 samples): ``start(F) = floor(-31 * F / 2) mod 2**32``

and the phase at step ``n`` is ``start(F) + n * f``. ``F`` is read as an
unsigned 33-bit value; any integer equal to it modulo ``2**33`` gives the same
start, so the reference is that of the unwrapped frequency however the grid
lies about half the sample rate (``f`` near ``2**31``).

Chirp pass
----------

The descriptor carries the Doppler centre ``D`` (``desc_data[15:8]``) and the
range centre ``R`` (``desc_data[7:0]``), both in units of ``2**24`` phase per
step. For fine Doppler bin ``k`` (0 to 15), with ``ZSTEP_D`` read as signed::

    Fk = (D * 2**24 + (k - 8) * ZSTEP_D) mod 2**33,  fk = Fk mod 2**32

For range sample ``r`` (0 to 31) and chirp ``c`` (0 to 63), with the patch
sample ``x[r][c]``::

    A[r][k] = sum over c of x[r][c] * w(start(Fk) + c * fk)
    Y[r][k] = sat16(rhe(A[r][k], SHIFT_C))

Range pass
----------

For fine range bin ``m`` (0 to 15), with ``ZSTEP_R`` read as signed::

    Gm = (R * 2**24 + (m - 8) * ZSTEP_R) mod 2**33,  gm = Gm mod 2**32
    B[m][k] = sum over r of Y[r][k] * w(start(Gm) + r * gm)
    Z[m][k] = sat24(rhe(B[m][k], SHIFT_R))

The 32 range samples of a patch are taken as the fast-time samples of the
coarse range cell, so the range pass is a zoom in fine range. A target with
a fast-time frequency of ``nu`` (phase per sample, in units of ``2**32``) and
a slow-time frequency of ``mu`` peaks at the cell whose ``gm`` and ``fk`` are
nearest to them.

Peak search
-----------

The peak of a map is the cell with the largest ``pow``. Of several equal
cells, the one with the lowest address ``16 * m + k`` is the peak. This holds
for the range pass and for every CLEAN iteration, for every value of
``LANES`` and whatever the order in which cells reach the running maximum.

CLEAN
-----

``N = min(ITER, 8)`` iterations at most. Iteration ``i`` (from 0) takes the
peak ``P`` at ``(m0, k0)`` of the current map, with ``pw = pow(P)``:

1. If ``pw < FLOOR * 2**16`` the loop ends, and ``P`` is not a target.
2. Target ``i`` is recorded as ``(m0, k0, pw)``.
3. The peak coefficient is ``c = sat24(rhe(GAIN * P, 15))``, with ``GAIN``
   signed Q1.15.
4. Every cell ``(m, k)`` of the map is replaced by::

       dm = (m - m0) mod 32,  dk = (k - k0) mod 32
       wp = sat16(rhe(WIN_R[dm] * WIN_D[dk], 15))
       Z'[m][k] = sat24(rhe(Z[m][k] * 2**15 - c * wp, 15))

   so each result is rounded and saturated once, before it is written and
   before its ``pow`` enters the running maximum.
5. The peak of the new map is the next ``P``.

The window tables hold signed Q1.15 entries, indexed by the 5-bit two's
complement difference. The final residual ``F`` is the map after the last
subtraction, or the range-pass map if no subtraction ran.

CFAR confirm
------------

For each recorded target, in the order of ``i``, the ring is the set of cells
``(m, k)`` of ``F`` with ``max(|m - m0|, |k - k0|) == 2`` that lie inside the
16 by 16 map. There are 16 such cells in the middle of the map and at least 5
at a corner. With ``q = pow(F[m][k]) >> 16`` (32 bits), ``S`` the sum of
``q`` over the ring and ``n`` the number of ring cells, the target is
confirmed when::

    256 * n * (pw >> 16)  >  CFAR_SCALE * S

with ``pw`` the power recorded for the target when it was extracted, and
``CFAR_SCALE`` unsigned UQ8.8. This is the comparison of the peak power
with the scaled ring mean, with no division.

Refined detection
-----------------

Each confirmed target leaves as one 64-bit word, in the order of ``i``, after
all targets of the previous detection:

==========  ======================================
Bits        Field
==========  ======================================
63:48       descriptor tag (``desc_data[31:16]``)
47:44       ``m0``
43:40       ``k0``
39:37       iteration index ``i``
36:0        ``pw[47:11]``
==========  ======================================

A detection with no confirmed target sends nothing.

Saturation status
-----------------

Release 1.3 records every saturation of a formed result in the register
``SAT``, so that software can tell a clipped map from a strong target. A bit
is set by each saturating result of any detection and stays set until
software clears it:

===  =========  =============================================================
Bit  Name       Set when
===  =========  =============================================================
0    ``CHIRP``  ``sat16`` clips ``Y[r][k]`` (I or Q), ``k`` 0 to 15
1    ``RANGE``  ``sat24`` clips ``Z[m][k]`` (I or Q), ``m`` and ``k`` 0 to 15
2    ``CLEAN``  in an iteration that subtracts, ``c``, a ``wp`` or a ``Z'``
                clips
===  =========  =============================================================

Only results that this chapter forms count. With ``LANES`` = 3 the zoom also
rounds bins 16 and 17 of each pass and drops them, and their saturation is
not recorded. An iteration subtracts when its peak is at or above the floor
and fewer than ``N`` targets are recorded, so ``ITER`` = 0 or a loop that
ends on the floor records nothing for ``c``. ``c`` clips only for ``GAIN`` =
0x8000 (-1.0) with a component of ``P`` at ``-2**23``, and ``wp`` only when
``WIN_R[dm]`` and ``WIN_D[dk]`` are both 0x8000. A detection that saturates
nothing leaves ``SAT`` as it was.

By the time ``STATUS.IDLE`` reads 1 after a detection, ``SAT`` holds that
detection's saturations. Read during a detection, it may or may not show
them yet. The register's access, clear and reset rules are in the interface
specification (Registers, Requests on one resource, Resets).

Release 1.6 adds a stop on saturation to the ECO layouts of the three lines.
While ``CTRL.SAT_STOP`` is 1 and any bit of ``SAT`` is 1, ``CTRL.HOLD`` is
set in every cycle. The detection that saturated runs to its end and sends
its targets, and no other detection starts until software has cleared
``SAT`` and then ``HOLD``. ``STATUS.SAT`` shows whether any bit of ``SAT``
is 1, so that the poll of ``STATUS`` that waits for ``IDLE`` also shows the
saturation.

Software arms the stop with ``SAT_STOP`` = 1 and ``HOLD`` = 0, after it has
cleared ``SAT``. When a poll finds ``STATUS.SAT`` and ``STATUS.IDLE`` both
at 1, the detection that saturated has ended and no other has started.
Software then reads ``SAT`` and the parameters, and writes new values of
``GAIN``, ``SHIFT`` or the windows as needed. These held writes are
performed at once, because no detection runs. To resume, it clears ``SAT``
by writing back the value read, and then writes ``CTRL`` with ``HOLD`` = 0,
and ``SAT_STOP`` = 1 to keep the stop armed. A write of ``HOLD`` = 0 while a
bit of ``SAT`` is still 1 leaves ``HOLD`` at 1. A write of 0 to ``CTRL``
disarms the stop and resumes at once, with ``SAT`` left as it is.

The stop keeps the saturating detection's ``SAT`` bits apart from those of
later detections, and lets software change the parameters that it ran with
before another detection uses them. It does not keep the map. The residual
banks and the output queue cannot be read from the register port, and the
next detection overwrites the banks. While the stop holds, descriptors and
patches fill the intake as they do under any ``HOLD``, and then
``desc_ready`` and ``patch_ready`` stay low. The exact rules of the stop are
in the interface specification (Stop on saturation, Requests on one
resource).

Memories
========

All ten memories are ``fakeram_256x64`` (256 words of 64 bits, one port,
16.72 um by 42.0 um) behind the wrapper ``sram_256x64``. The wrapper
registers the enable, write enable, address and write data, so read data
appear at the macro's output two cycles after the request is presented to
the wrapper. Every user registers the read data before any arithmetic.

.. list-table::
   :header-rows: 1

   * - Memory
     - Contents
     - Word layout
   * - Echo bank ``4s + j`` (slot ``s``)
     - chirps ``16j`` to ``16j + 15`` of the patch in slot ``s``
     - address ``{c[3:0], p}``; bits 31:0 range bin ``2p``, 63:32 bin
       ``2p + 1``; each sample I in the upper half, Q in the lower
   * - R0 after the chirp pass
     - ``Y``
     - address ``{r, k[3:1]}``; bits 31:0 ``k`` even, 63:32 ``k`` odd;
       each sample I in the upper half, Q in the lower
   * - R1 after the range pass, then R0 and R1 in turn
     - the fine map ``Z``
     - address ``{m, k}``; I in bits 47:24, Q in 23:0, 63:48 zero

The range pass reads R0 and writes R1. CLEAN iteration ``i`` reads R1 and
writes R0 when ``i`` is even, and the reverse when ``i`` is odd. CFAR reads
the bank that holds ``F``.

Sequencing and throughput
=========================

A detection starts when the head descriptor's slot holds its whole patch, no
detection is running, ``CTRL.HOLD`` is clear and no held register write
waits. Its settings are bound for its whole length, because writes to them
are held until the sequencer is idle (interface specification, Held writes). The slot is freed
when the chirp pass has read it, so the intake can fill it while the rest of
the detection runs.

The chirp pass runs the lanes over adjacent fine Doppler bins of one range
sample. Each cycle one echo word is read and its sample is broadcast to all
lanes. The range pass runs the lanes over adjacent fine range bins of one
Doppler bin. Each lane accumulator loads the first product of an output group
in place of adding, so there is no bubble between groups.

.. list-table::
   :header-rows: 1

   * - Phase
     - Cycles for L lanes
     - L = 2
     - L = 3
   * - Chirp pass
     - 32 x ceil(16/L) x 64
     - 16,384
     - 12,288
   * - Range pass
     - 16 x ceil(16/L) x 32
     - 4,096
     - 3,072
   * - CLEAN, 8 iterations
     - 8 x (256 + at most 16)
     - at most 2,176
     - at most 2,176
   * - CFAR confirm
     - at most 8 x 24
     - at most 192
     - at most 192
   * - Pass changes and drain
     - at most 400
     - at most 400
     - at most 400
   * - Total
     -
     - at most 23,248
     - at most 18,128

The target is at most 23,500 cycles per detection with 8 iterations,
measured as the mean interval between the ends of successive detections
with patches offered back to back and ``refined_ready`` high.

CLEAN timing rules
------------------

- The running maximum's compare and select is a single-cycle loop.
- From the cycle a residual-bank read is presented to the wrapper to the
  cycle the updated ``pow`` of that cell enters the running maximum takes at
  most 12 cycles.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - ``clk``
     - ``clk``
     - 0.889 ns (1.125 GHz)
     - everything but the configuration side of the register port
   * - ``cfg_clk``
     - ``cfg_clk``
     - 5.0 ns (200 MHz)
     - ``rdr_cfg_port``'s configuration side, asynchronous to ``clk``

Each domain has an active-low reset (``rst_n``, ``cfg_rst_n``), synchronized
by a ``reset_sync`` that asserts and releases on its clock. All other
flip-flops take its output as a synchronous reset, because the kit's scan
flip-flops have no asynchronous reset. The lengths and effects of the resets
are in the interface specification.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 0.889 ns, ``cfg_clk`` 5.0 ns
   * - ``shift``
     - 1
     - 1
     - both 10 ns

Scan is full: every flip-flop but those of the reset synchronizers is a scan
flip-flop. There are 16 chains, ``scan_in[15:0]`` to ``scan_out[15:0]``,
declared in the RTL with the outputs tied low until the chains are stitched
after placement. Chain 15 holds the configuration domain alone; chains 0 to
14 are balanced over the compute domain. In ``test_mode`` the reset
synchronizers are bypassed. Clock gating uses ``clock_gate`` (an ICG cell
whose test enable is ``scan_en``) on each lane, the CLEAN and CFAR
datapaths, the window tables, the output queue and each pass-through stage.

Timing plan
===========

At the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 25 ps of setup
uncertainty, a stage between scan flip-flops has about 710 ps of logic with
LVT flip-flops, or 680 ps with RVT. Paths meant for the later swap to RVT need
about 25% slack, because RVT cells are 23 to 36% slower than LVT at SS.

- Each lane multiplier is split over two stages, the partial products being
  registered before the final add. The 40-bit accumulate is a lane's only
  loop.
- The twiddle lookup takes two stages after the phase accumulator.
- The broadcast sample and the peak coefficient are registered once for each
  lane, so that no net fans out across the die in one cycle.
- SRAM read data are registered before any arithmetic (about 240 ps of read
  with the 10% derate of its typical-only view).
- SRAM inputs need 50 ps of hold. They are driven from the wrapper's
  flip-flops in the macro's pin channel, and hold repair adds delay cells on
  the channel side (740 to 1,500 cells, counted in the placed cell count).

Hold repair
-----------

Hold repair inserts delay cells (``HB1xp67`` to ``HB4xp67``) wherever a path
is shorter than the capture register's hold time, 8 ps of clock uncertainty
and the flow's hold margin (5 ps after the tree, 10 ps after routing)
require, with the early derate of 5% on the data and the late one on the
capture clock. The closed layout of the release run
holds 1,693 of them. ``scripts/count_hold_cells.py`` counts them on the final
netlist by the interface they serve, tracing each cell through buffers back
to its driver and on to its loads.

.. list-table::
   :header-rows: 1
   :widths: 34 10 14 42

   * - Group
     - Cells
     - Pins served
     - Cause
   * - Fronthaul inputs
     - 433
     - 257
     - input budget
   * - Descriptor and patch link inputs
     - 153
     - 98
     - input budget
   * - Register port inputs
     - 45
     - 46
     - input budget
   * - Scan inputs
     - 17
     - 16
     - input budget
   * - Fronthaul outputs
     - 1
     - 1
     - output budget
   * - Memory inputs
     - 706
     - 740
     - the memory's hold
   * - Scan chains
     - 204
     - 858 hops between leaves
     - clock skew
   * - Register to register
     - 134
     -
     - clock skew

The input budgets let the parent change an input at the mean clock arrival
of the port registers (a minimum input delay of 0), and a port register can
be clocked up to 14.1 ps after that mean at FF. The only delay between a
pin and its register is the port buffer and a short wire, so nearly every
input needs one or two delay cells at FF. These cells follow from the
budgets and belong to the block's part of the contract.

The memory's timing view asks for 50 ps of hold on every input at every
corner, and the wrapper registers stand next to the pins in the pin
channel, so nearly every one of the 74 inputs of a memory takes a cell. They follow from the
memory's view.

The scan chains are ordered by location when they are stitched after
placement and reordered by clock leaf once the tree stands, so that a chain
visits the flops of one leaf in a row. Before the reorder, 3,681 hops joined
flops on two leaves and the chains took 1,284 delay cells. A hop within a
leaf needs none, because the leaf has almost no skew. The remaining 204 cells
sit on hops between leaves and, with the 134 register-to-register cells, on
short paths across the skew between leaves at FF.

The plan's 740 to 1,500 cells (one or two for each memory input) counted the
memory inputs alone. They take 706, and the port budgets add 649 more.

Speed grade
===========

The speed grade ``rdr_1250`` is a second implementation of the same block
for a faster grade of the radio unit, pin-compatible with the release, so
that the parent can take either macro in the same place. Everything in this
specification and in the interface specification holds for it, with the
differences below.

Choosing the grade
------------------

The grade's design description (``designs/rdr_1250.json``) defines
``RDR_1250``, and its synthesis reads the RTL with that define. Without the
define every file elaborates exactly as released. No RTL file tests the
define today: the trial layout of the released RTL at 800 ps closed every
path by synthesis, placement and sizing (run record Speed grade), so the
grade's RTL equals the release's and no parameter follows the define. A
later change for the grade alone goes under the define, carried by a
parameter whose default follows it, and through the cycle table and the
CLEAN timing rules above. The bench holds one ``rdr`` with its default
parameters in both grades. ``make GRADE=1250`` builds the grade.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Release
     - Speed grade
   * - ``clk``
     - 0.889 ns (1.125 GHz)
     - 0.800 ns (1.25 GHz)
   * - ``cfg_clk``
     - 5.0 ns (200 MHz)
     - 5.0 ns (200 MHz)
   * - both, ``shift`` mode
     - 10 ns
     - 10 ns

Setup at SS (0.63 V, 100 C) with 5% OCV and 25 ps of setup uncertainty;
hold at FF and TT with 8 ps. The modes, scan chains and clock gates are the
release's.

Port budgets
------------

Each interface keeps its share of the cycle. Minimum delays are 0 in both
grades, counted from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Release (ps)
     - Speed grade (ps)
     - Share of the cycle
   * - ``desc_``, ``patch_``
     - 355
     - 320
     - 40%
   * - ``refined_``
     - 445
     - 400
     - 50%
   * - ``fh_in_``
     - 400
     - 360
     - 45%
   * - ``fh_out_``
     - 445
     - 400
     - 50%
   * - ``reg_`` (on ``cfg_clk``)
     - 2,250
     - 2,250
     - 45% of ``cfg_clk``

The constraints carry both grades' values in one table, chosen by
``RDR_GRADE``; the sign-off configurations of the grade set it.

Latency and throughput
----------------------

No latency inside the block changes. The cycle table above holds as it
stands, the running maximum's compare and select stays a single-cycle loop,
and a residual-bank read reaches the running maximum in 10 cycles, within
the 12 that the CLEAN timing rules allow. The pass-through keeps its 2
cycles. A detection with 8 iterations takes 17,698 cycles in both grades,
whatever its data, 284 cycles for each iteration (15,710 with ``ITER`` of 1):
14.16 us at 0.800 ns against 15.73 us at 0.889 ns. That is the spacing of
successive detections' ends with patches offered back to back,
``refined_ready`` high and ``LANES`` of 3.

Timing plan
-----------

With the fixed costs of a stage unchanged (clock to output, setup, 25 ps of
uncertainty) and the 5% late derate on the logic, a stage between scan
flip-flops at SS has about 625 ps of logic with LVT flip-flops at 0.800 ns,
or 595 ps with RVT, against 710 ps and 680 ps in the release. At the release's
structure the plan foresaw two misses: the link inputs (``patch_valid`` to
the intake's skid enables, 438.6 ps from the pin at 1.125 GHz, run record
Timing models), which at a 320 ps budget leave about 409 ps for the path,
and CLEAN's window term times the peak coefficient (``wp`` to
``cw_i_part``, 780.1 ps of logic with ideal clocks, run record Setup
margin). Synthesized for 0.800 ns, both paths came out shorter and met
(341.2 ps from the pin and 720.9 ps of logic on the grade's closed layout,
router's extraction, run record Speed grade), so no pipeline stage was
added.

Memory inputs keep the release's hold rule and wrapper registers. The
grade's closed layout holds 1,432 delay cells (``make GRADE=1250
own-checks``, ``scripts/count_hold_cells.py``): 717 on memory inputs, 381 on
port inputs, 1 on a fronthaul output, 217 on scan hops between leaves and
116 register to register, against 1,693 in the release. The causes are those of Hold
repair above.

Power
-----

Each active SRAM is taken at 1.67 mW, the release's 1.5 mW scaled by
1.25/1.125. The block's static IR drop stays within 2.5% on each rail for
the grade's workload activity. The integration notes give the grade's
drop and the share left to the parent.

Low-power spin
==============

The low-power spin ``rdr_lp`` is the 1.125 GHz block of release 1.6, with
the saturation status and the stop on saturation in its RTL, laid out anew
with gated clocks and a power goal of 45.0 mW on the workload at TT. Its
function, ports, registers, latency and throughput are release 1.6's, and
so are its pins, pin order, outline, floorplan, spare cells, port buffers,
scan chains, constraints and Vt recovery rule. ``make GRADE=lp`` builds it
from a patched copy of the RTL (the saturation-status and stop patches, then
the spin's own), so the released lines' files and netlists stay as they
are.

Memory clocks
-------------

Each memory's clock is gated by the wrapper's registered enable ``ce_q``
(Memory wrapper, below). The floorplan chapter gives the gates' place on
the clock tree.

Unit clock gates
----------------

Sign-off's power check of the spin with the memory gates alone was summed
by unit (``scripts/unit_power.py``), with each unit's idle bound: the
internal power of its free-running flip-flops in the clock edges on which
their output does not change, the most that a new gate could save. Every
unit whose bound was at least 0.2 mW got gates over its free-running
registers, each enabled by the register's own load condition or, for a
register that loaded in every cycle, by the valid of the data it takes.
All gates take ``scan_en`` as test enable.

.. list-table::
   :header-rows: 1
   :widths: 16 10 44 30

   * - Unit
     - Idle bound
     - Gated registers
     - Enable
   * - ``u_core.u_zoom``
     - 1.091 mW
     - pass settings (45 bits), base phase (32), phase preparation and
       lane setup (98), each stage of the result pipeline (90, 94, 90, 58),
       the even word (32) and the R0 and R1 write words (72 each)
     - the load conditions of the settings; the previous stage's valid; the
       next cycle's memory write enable
   * - ``u_intake``
     - 0.510 mW
     - each descriptor and patch skid entry (32, 32, 64, 64), the queue's
       head and tail (32 each), the echo write word and address (72)
     - the entry's push; the queue's fills; the patch pop
   * - ``u_regs``
     - 0.400 mW
     - access capture (45), decode (27), detection parameters (142),
       detection and sent counters (32), window read data (16)
     - the access start; the decode cycle; the reset or a parameter
       write; the reset or a count pulse; the access
   * - ``u_core``
     - 0.226 mW
     - echo read data (64), R0 and R1 read data (64, 48)
     - the read or write request two cycles earlier

Idle bounds are those of the spin with the memory gates alone, from the
power check's own activity (run record Low-power spin, Power by unit). No
other unit reached 0.2 mW. CLEAN, CFAR, the output queue and the
fronthaul already gate their data registers, and the rest hold a few
counters and status bits.

Power
-----

Power is sign-off's estimate on the workload run (``test=workload``, four
detections) at TT, over the whole run, in ``func``, with 1.5 mW added for
each memory, against the 1.125 GHz line laid out from the same RTL without
the gates. The goal is at most 45.0 mW. Figures of release 1.9's layouts
(release record, Release 1.9):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.125 GHz line
     - Spin
   * - Total
     - 65.98 mW
     - 35.05 mW
   * - Memories, with 1.5 mW each
     - 46.59 mW
     - 19.59 mW
   * - Memory clock gates
     - none
     - 0.008 mW
   * - Logic, all but the memories
     - 19.38 mW
     - 15.46 mW
   * - Clock network, in the logic
     - 3.58 mW
     - 2.42 mW
   * - Leakage, in the total
     - 1.345 mW
     - 1.346 mW
   * - Memory clock edges per detection, ten memories
     - 176,980
     - 18,968

The memory figure rests on the memory's typical view, which charges
1.345 pJ on every rise and every fall of its clock with no condition on
``ce_in``. An idle edge therefore costs as much as an access in the model,
and the whole 27.01 mW that the memories save is the charge of the 158,012
edges per detection that the gates remove. If a real deselected edge costs a
fraction f of an access, the memories save f times that: nothing for
f = 0, 2.70 mW for f = 0.1 and 27.01 mW for f = 1. The logic's 3.92 mW
saving does not rest on the memory model. The run record Low-power spin
gives the power of each unit.

RTL freeze
==========

The RTL is frozen with ``LANES`` = 3. From the freeze on, a change to the RTL
needs a reason from a report, a review or a failing test, written in its
commit. The outline is frozen with it:

.. list-table::
   :header-rows: 1

   * - Outline
     - Width
     - Height
     - Area
   * - Die
     - 138.240 um
     - 205.200 um
     - 28,367 um2
   * - Core
     - 133.920 um
     - 200.880 um
     - 26,902 um2

The core is sized from the three-lane scan netlist: 7,177.5 um2 of cells,
every flip-flop counted as its scan twin, and 7,022.4 um2 of memories,
14,199.9 um2 in all. At 53% that needs 26,792 um2, which at 1.5:1 is
133.65 um by 200.5 um. Rounded up to a multiple of 0.432 um in width and
2.16 um in height (the grids of the floorplan chapter), the core is
133.920 um by 200.880 um and starts at 52.8%. The die adds 2.16 um on every
side. The floorplan settings hold this core size, so a later netlist no
longer moves it.

Unit boundaries
===============

The top ``rdr`` instantiates the wrappers of all ten memories, the intake,
the core, the output queue, the registers and the pass-through, and joins
the echo banks' ports. All signals are in the ``clk`` domain, with the
synchronous reset ``rst`` (active high) from the compute ``reset_sync``.

Memory wrapper
--------------

``sram_256x64`` has ``clk``, ``ce``, ``we``, ``addr[7:0]``, ``wdata[63:0]``
and ``rdata[63:0]``. It registers ``ce``, ``we``, ``addr`` and ``wdata``
without reset and drives ``fakeram_256x64`` from those registers; ``rdata``
is the macro's output, valid two cycles after the request.

In the low-power spin ``rdr_lp`` (release 1.7) the wrapper also has
``scan_en`` and gates two clocks, each through a ``clock_gate`` whose test
enable is ``scan_en``:

- The enable register ``ce_q`` stays on the free ``clk``, so it falls again
  in the cycle after an access.
- The macro's ``clk`` is ``clk`` gated by ``ce_q`` (gate ``u_mem_gate``). The
  gate's latch is open while ``clk`` is low, so in ``func`` (``scan_en`` = 0)
  the macro sees the rising edge at the end of every cycle in which ``ce_q``
  is 1, and no other edge. A request presented with ``ce`` = 1 in cycle
  ``t`` sets ``ce_q`` in cycle ``t + 1``, the macro is clocked at the end of
  that cycle, and ``rdata`` holds the word in cycle ``t + 2``, as in the
  released lines.
- ``we_q``, ``addr_q`` and ``wdata_q`` are clocked by ``clk`` gated by ``ce``
  (gate ``u_reg_gate``): they load only at the end of a cycle in which ``ce``
  is 1 and hold otherwise. The macro reads them only when ``ce_q`` is 1,
  which is when they have just loaded.
- Between accesses the macro is not clocked, so ``rdata`` holds what the
  last access drove: after a read, the word read. In the released lines an
  idle edge, enabled but with ``ce_in`` = 0, made it undefined. Every user
  takes read data two cycles after its own request, so no user sees the
  difference.
- In ``shift`` (``scan_en`` = 1) both gates are open in every cycle, so the
  wrapper registers shift in their chains and the macro is clocked in every
  cycle, as in the released lines.

Echo banks
----------

For bank ``j`` (0 to 7) the top drives ``ce = wr_en[j] | (rd_ce & rd_bank == j)``,
``we = wr_en[j]`` and the address and data of whichever is active. The two
never meet on one bank, because the intake writes only a free slot and the
core reads only the slot of its detection. ``echo_rd_data`` is the output of
the bank that was read two cycles before, selected by a copy of ``rd_bank``
delayed by two cycles.

Core
----

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Signal
     - Dir
     - Meaning
   * - ``job_valid``, ``job_desc[31:0]``, ``job_slot``
     - in
     - The head descriptor and its slot, whose patch is complete
   * - ``job_take``
     - out
     - One-cycle pulse: the detection starts and the descriptor is popped
   * - ``slot_free``
     - out
     - One-cycle pulse: the chirp pass has read the job's slot
   * - ``start_allowed``
     - in
     - From the registers: ``HOLD`` is clear and no held write waits
   * - ``idle``, ``det_done``
     - out
     - No detection running; one-cycle pulse at the end of each detection
   * - ``echo_rd_ce``, ``echo_rd_bank[2:0]``, ``echo_rd_addr[7:0]``
     - out
     - Echo read request; ``echo_rd_bank = {slot, bank}``
   * - ``echo_rd_data[63:0]``
     - in
     - Echo read data, two cycles after the request
   * - ``res_ce[1:0]``, ``res_we[1:0]``, ``res_addr0[7:0]``,
       ``res_addr1[7:0]``, ``res_wdata0[63:0]``, ``res_wdata1[63:0]``
     - out
     - Ports of R0 and R1
   * - ``res_rdata0[63:0]``, ``res_rdata1[63:0]``
     - in
     - Read data of R0 and R1, two cycles after the request
   * - ``zstep_d[31:0]``, ``zstep_r[31:0]``, ``shift_c[4:0]``,
       ``shift_r[4:0]``, ``gain[15:0]``, ``floor_level[31:0]``,
       ``iter[3:0]``, ``cfar_scale[15:0]``
     - in
     - Detection parameters from the registers
   * - ``win_we``, ``win_sel``, ``win_idx[4:0]``, ``win_wdata[15:0]``
     - in
     - Window table write (``win_sel`` 0 for ``WIN_R``, 1 for ``WIN_D``)
   * - ``win_rdata[15:0]``
     - out
     - Entry ``win_idx`` of the table ``win_sel``, combinational
   * - ``tgt_valid``, ``tgt_data[63:0]``
     - out
     - A confirmed target for the output queue
   * - ``tgt_ready``
     - in
     - The output queue has a free entry
   * - ``scan_en``
     - in
     - Test enable of the core's clock gates
