=====================================
Zoom range-Doppler refiner: interface
=====================================

This is what is seen at the ports and registers of ``rdr``. It is complete
enough to verify the block from. The arithmetic behind the refined
detections is in the specification.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 10 50

   * - Port
     - Dir
     - Edge
     - Clock
     - Function
   * - ``desc_valid``, ``desc_data[31:0]``
     - in
     - north
     - ``clk``
     - Coarse detection descriptor
   * - ``desc_ready``
     - out
     - north
     - ``clk``
     - Descriptor link ready
   * - ``patch_valid``, ``patch_data[63:0]``
     - in
     - north
     - ``clk``
     - Patch beat, two complex Q1.15 samples
   * - ``patch_ready``
     - out
     - north
     - ``clk``
     - Patch link ready
   * - ``refined_valid``, ``refined_data[63:0]``
     - out
     - south
     - ``clk``
     - Refined detection
   * - ``refined_ready``
     - in
     - south
     - ``clk``
     - Refined link ready
   * - ``fh_in_valid``, ``fh_in_data[255:0]``
     - in
     - west
     - ``clk``
     - Fronthaul IQ bus from the beamformer
   * - ``fh_out_valid``, ``fh_out_data[255:0]``
     - out
     - east
     - ``clk``
     - Fronthaul IQ bus, 2 cycles later
   * - ``reg_req``, ``reg_write``, ``reg_addr[11:0]``, ``reg_wdata[31:0]``
     - in
     - south
     - ``cfg_clk``
     - Register request
   * - ``reg_ack``, ``reg_rdata[31:0]``
     - out
     - south
     - ``cfg_clk``
     - Register acknowledge and read data
   * - ``clk``, ``rst_n``
     - in
     - south
     -
     - Compute clock (1.125 GHz, or 1.25 GHz in the speed grade) and its
       active-low reset
   * - ``cfg_clk``, ``cfg_rst_n``
     - in
     - south
     -
     - Configuration clock (200 MHz) and its active-low reset
   * - ``test_mode``, ``scan_en``
     - in
     - south
     -
     - Test mode (bypasses the reset synchronizers) and scan shift enable
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - south
     -
     - Scan chains; chain 15 is the configuration domain

Every input is registered right inside the block, and every output comes
from a flip-flop with at most a buffer in between. The one exception is
``refined_ready``, which drives the load enable of the output register and
the pop of the output queue in the same cycle.

In functional operation ``test_mode`` and ``scan_en`` are 0. ``scan_out`` is
0 in the RTL, before the chains are stitched.

Links
=====

``desc_``, ``patch_`` and ``refined_`` are valid/ready links. A transfer
takes place at a rising edge of ``clk`` at which both valid and ready are
high. Once the sender raises valid it holds valid and data until the
transfer. Ready may rise and fall at any time. ``desc_ready`` and
``patch_ready`` come from flip-flops, in front of skid buffers of two
entries, so a beat presented in the cycle ready falls is never lost.

Descriptor
----------

==========  ==================================================
Bits        Field
==========  ==================================================
31:16       tag, returned in each refined detection
15:8        Doppler centre ``D`` (unsigned, 2**24 phase units)
7:0         range centre ``R`` (unsigned, 2**24 phase units)
==========  ==================================================

The block holds up to two descriptors beyond the one in progress.

Patch
-----

A patch is 1024 beats, sent chirp by chirp, 16 beats to a chirp. Beat ``b``
holds chirp ``c = b >> 4`` and range samples ``2p`` and ``2p + 1`` with
``p = b & 15``. Bits 31:0 hold sample ``2p`` and bits 63:32 sample
``2p + 1``; in each, I is the upper 16 bits and Q the lower.

The ``n``-th descriptor after a reset belongs to the ``n``-th patch after
that reset. Descriptors and patches may arrive in any interleaving when
the two links are driven independently. A sender that offers them one after
the other may be at most two descriptors ahead of the patches, or two
patches ahead of the descriptors. The block holds two patches. A patch is
accepted into a free slot at up to one beat a cycle, and ``patch_ready``
falls when no slot is free.

Refined detections
------------------

Each confirmed target is one 64-bit word on ``refined_`` (format in the
specification, Refined detection). The order is that of the detections,
and within a detection that of the CLEAN iterations. Each word is sent
exactly once. ``refined_valid`` falls only after a transfer or in reset.
While the output queue (eight entries) is full, CFAR confirm waits, so a
detection may finish later but never loses a target.

Fronthaul pass-through
----------------------

``fh_out_valid`` equals ``fh_in_valid`` of two cycles before, in every cycle,
through either reset. When it is high, ``fh_out_data`` equals the
``fh_in_data`` of two cycles before; when it is low, ``fh_out_data`` holds
the last word sent with valid. No reset touches the pass-through.

Register port
=============

The register port runs on ``cfg_clk``. A transfer is a four-phase handshake:

1. The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
   ``reg_wdata``, and holds all four until it sees ``reg_ack`` high.
2. The block raises ``reg_ack`` once the access is done. For a read,
   ``reg_rdata`` is valid from then on and holds until the next read is
   acknowledged.
3. The requester drops ``reg_req``.
4. The block drops ``reg_ack``. The requester may raise ``reg_req`` again
   once it sees ``reg_ack`` low.

``reg_addr`` is a word address. A read or write of an unused address is
acknowledged with no effect, and reads 0. Unused bits read 0 and ignore
writes. Software must write 0 to them, because a later release can give
them a meaning. Bit 1 of ``CTRL``, unused in the releases before 1.6,
arms the stop on saturation from release 1.6 on. Reads have no side
effects.

Outside resets, an access other than a held write (below) is acknowledged
by the 8th rising edge of ``cfg_clk`` after ``reg_req`` rises, and
``reg_ack`` falls by the 2nd after ``reg_req`` falls.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 12 16 8 16 48

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``HOLD``: when 1, no new detection starts; one that is
       running finishes. Bit 1 ``SAT_STOP``, release 1.6: when 1, a
       saturation sets ``HOLD`` (Stop on saturation, below)
   * - 0x001
     - ``STATUS``
     - RO
     - 0x1
     - bit 0 ``IDLE`` (no detection running), bits 2:1 slot 1 and slot 0
       full (holding a whole patch; patches fill slot 0 first after a
       reset, then alternate), bits 4:3 descriptors held (0 to 2), bits 8:5 entries in the
       output queue (0 to 8). Bit 9 ``SAT``, release 1.6: 1 while any bit
       of the register ``SAT`` is 1
   * - 0x002
     - ``COUNT``
     - RO
     - 0
     - bits 15:0 detections finished, bits 31:16 refined detections sent,
       both since reset, wrapping
   * - 0x003
     - ``SAT``
     - R, W1C
     - 0
     - release 1.3: bit 0 ``CHIRP``, bit 1 ``RANGE``, bit 2 ``CLEAN``, each
       set by a saturation (specification, Saturation status) and cleared
       by a write of 1; unused in release 1.2, where it reads 0
   * - 0x010
     - ``ZSTEP_D``
     - RW, held
     - 0x0080_0000
     - fine Doppler step (phase units per chirp, signed)
   * - 0x011
     - ``ZSTEP_R``
     - RW, held
     - 0x0100_0000
     - fine range step (phase units per sample, signed)
   * - 0x012
     - ``SHIFT``
     - RW, held
     - 0x0000_0C14
     - bits 4:0 ``SHIFT_C``, bits 12:8 ``SHIFT_R``
   * - 0x013
     - ``GAIN``
     - RW, held
     - 0x4000
     - bits 15:0 loop gain, signed Q1.15
   * - 0x014
     - ``FLOOR``
     - RW, held
     - 0
     - bits 31:0, CLEAN stops when the peak power is below ``FLOOR * 2**16``
   * - 0x015
     - ``ITER``
     - RW, held
     - 8
     - bits 3:0, CLEAN iterations; values above 8 act as 8
   * - 0x016
     - ``CFAR_SCALE``
     - RW, held
     - 0x0400
     - bits 15:0, unsigned UQ8.8
   * - 0x040 to 0x05F
     - ``WIN_R[0..31]``
     - RW, held
     - 0
     - bits 15:0, range window, signed Q1.15, indexed by ``m - m0``
   * - 0x060 to 0x07F
     - ``WIN_D[0..31]``
     - RW, held
     - 0
     - bits 15:0, Doppler window, signed Q1.15, indexed by ``k - k0``

Held writes
-----------

The registers marked held are the detection parameters. A detection uses the
values that they hold when it starts, for its whole length. A write to one of
them is therefore held, with its acknowledge, while a detection runs, and is
performed once ``STATUS.IDLE`` is 1. While such a write waits, no detection
starts. Reads of any register, and writes of ``CTRL`` and ``SAT``, act at
once, also while a detection runs. Like every access, they hold off the start
of a detection only for the two ``clk`` cycles in which the register block
decodes them.

A held write may wait for a whole detection (about 23,000 cycles of ``clk``,
longer while ``refined_ready`` is low). To change a group of parameters
between two detections, software sets ``CTRL.HOLD``, reads ``STATUS`` until
``IDLE`` is 1, writes the group, and clears ``HOLD``. Without ``HOLD``, a
detection can start between two writes of the group and run with part old
and part new values.

Stop on saturation
------------------

Release 1.6 adds ``CTRL.SAT_STOP`` and ``STATUS.SAT`` to the ECO layouts of
the three lines (the 1.125 GHz block, the speed grade and the compact
derivative). In earlier releases both bits are unused and read 0. Their
use is described in the specification (Saturation status).

At every rising edge of ``clk``, ``HOLD`` is loaded with 1 if ``SAT_STOP``
reads 1 after the edge and any bit of ``SAT`` reads 1 before it. This takes
priority over a write of ``CTRL`` performed at the same edge, so a write of
``HOLD`` = 0 while the condition holds leaves ``HOLD`` at 1. Otherwise
``HOLD`` takes bit 0 of a write of ``CTRL`` and keeps its value between
writes.

The condition takes ``SAT_STOP`` as it will read after the edge, which is
the written bit 1 when a write of ``CTRL`` is performed at that edge. Taken
from the value before the edge, it would act one cycle late. In that cycle
``HOLD`` would already read 0 and the access would be past its decode, so a
waiting descriptor would start a detection.

The condition takes ``SAT`` as the register holds it, not a saturation on
its way to it, so ``HOLD`` is set one cycle after a saturation sets its
``SAT`` bit. That cycle always lies within the detection that saturated,
because the CLEAN loop's last decision and CFAR confirm follow every result
that can clip. With the stop armed, a detection can therefore start while a
bit of ``SAT`` is 1 only in the cycle of the write that arms it (below).

Requests on one resource
------------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - A held write, and a descriptor whose slot is full
     - The write is performed first; the detection starts after it.
   * - ``CTRL.HOLD`` set in the cycle a detection could start
     - Either order; the detection either starts or waits for ``HOLD`` to
       clear.
   * - A patch beat for a slot, and the chirp pass reading the other slot
     - Both proceed; the slots are separate banks.
   * - A refined detection pushed into a full output queue
     - CFAR confirm waits for a free entry.
   * - ``refined_ready`` in the cycle the output register is reloaded
     - The register takes the queue's head in the same cycle that the
       current word is taken; there is no gap.
   * - A write of 1 to a ``SAT`` bit, and a saturation that sets that bit,
       in the same cycle of ``clk``
     - The bit stays set, so no saturation is lost. Bits written with 0 keep
       their value in any case.
   * - A write of 1 to a ``SAT`` bit during a detection
     - The bit is cleared at once. Saturations of the same detection after
       the clear set it again.
   * - A write of ``CTRL`` = 0x2 (``SAT_STOP`` = 1, ``HOLD`` = 0) while a
       ``SAT`` bit is 1 and a descriptor waits, with ``HOLD`` at 1 before
     - ``HOLD`` stays 1 and ``SAT_STOP`` reads 1 from the cycle after the
       write. No detection starts.
   * - The same write with ``HOLD`` at 0 before
     - ``HOLD`` and ``SAT_STOP`` read 1 from the cycle after the write. A
       detection that could start in the cycle in which the write is
       performed may start in it, as with any write that sets ``HOLD``,
       and its saturations add to ``SAT``. A running detection finishes,
       and the descriptor after it waits.
   * - A write of ``CTRL`` with bit 1 set and bit 0 clear while
       ``SAT_STOP`` and a ``SAT`` bit are 1
     - ``HOLD`` stays 1. No detection starts.
   * - A write of ``CTRL`` = 0 while ``SAT_STOP`` and a ``SAT`` bit are 1
     - ``SAT_STOP`` and ``HOLD`` read 0 from the cycle after the write, and
       ``SAT`` keeps its bits. A waiting descriptor can start a detection
       from that cycle on.
   * - A write of 1 to the last ``SAT`` bit that is set, in the cycle in
       which a saturation sets another, while ``SAT_STOP`` is 1
     - ``SAT`` goes from the old bit to the new one with no cycle at 0, and
       ``HOLD`` stays 1.
   * - A saturation in the last CLEAN iteration of a detection while
       ``SAT_STOP`` is 1 and the next descriptor's slot is full
     - ``HOLD`` reads 1 before the detection ends. The detection finishes
       and sends its targets, and the next one waits for ``HOLD`` to
       clear.
   * - A compute reset while ``HOLD`` is held by the stop
     - ``SAT``, ``SAT_STOP`` and ``HOLD`` return to 0, and the descriptors
       are discarded. Detections after the reset start as usual.

Resets
======

``rst_n`` resets the compute domain, ``cfg_rst_n`` the configuration side of
the register port. Each may be asserted and released at any time relative to
the clocks, alone or together with the other, provided it stays low for its
minimum length:

================  ======================================================
Reset             Minimum length
================  ======================================================
``rst_n``         32 cycles of ``clk`` (28.4 ns; 25.6 ns in the speed grade)
``cfg_rst_n``     6 cycles of ``cfg_clk`` (30 ns)
================  ======================================================

Both clocks run throughout a reset. ``rst_n`` also resets the upstream sender
of ``desc_`` and ``patch_``, which restarts after it with a descriptor and the
first beat of a patch. ``cfg_rst_n`` also resets the requester on the
register port, which holds ``reg_req`` low while it is asserted.

Compute reset alone
-------------------

- All registers return to their reset values, ``SAT`` to 0 with every
  saturation on its way to it. The descriptors, the patches, a detection in
  progress and the output queue are discarded.
- ``desc_ready``, ``patch_ready`` and ``refined_valid`` are low from the 4th
  rising edge of ``clk`` after ``rst_n`` falls, until at least the 4th rising
  edge after it rises. Ready rises by the 8th edge after ``rst_n`` rises,
  and a beat presented in the first cycle ready is high is taken. No
  transfer is accepted while the logic behind a port is in reset.
- The fronthaul pass-through is unaffected.
- A register access that meets the reset completes once the reset has ended.
  A read returns the register's value from just before the reset or its
  reset value, never a mix. A write whose acknowledge is seen after
  ``rst_n`` rises is in effect. A write acknowledged before ``rst_n`` falls
  is undone by the reset. One acknowledged while ``rst_n`` is low may end
  either way.

Configuration reset alone
-------------------------

- ``reg_ack`` is low from the 4th rising edge of ``cfg_clk`` after
  ``cfg_rst_n`` falls, until at least the 4th rising edge after it rises.
- No compute-domain register changes, ``SAT`` included. A held write that
  has not been performed when the reset reaches the compute side is cancelled. A write in
  flight is thus performed once or not at all.
- After the reset, the port takes a new request once the compute side's
  acknowledge of the old one is low. The first access after the reset,
  requested in the first cycle allowed, completes normally.
- ``reg_rdata`` is not changed by the reset. A read that completes before
  the reset reaches the port (by the 4th rising edge of ``cfg_clk`` after
  ``cfg_rst_n`` falls) still loads it, with an acknowledge that the
  requester, already in reset, does not see.

Both resets together
--------------------

Both sets of effects apply, in either order of release.

Test mode
=========

With ``test_mode`` at 1 the reset synchronizers are bypassed, so each reset
acts on its domain at once. With ``scan_en`` at 1 the flip-flops form 16
chains from ``scan_in`` to ``scan_out``, clocked by ``clk`` (chains 0 to 14)
and ``cfg_clk`` (chain 15), and every clock gate is open. The chains'
lengths and order are written by the layout flow with the netlist.

Speed grade
===========

The speed grade runs ``clk`` at 1.25 GHz (0.800 ns) in place of 1.125 GHz
(0.889 ns). Everything on this page holds for it unchanged and counts in
the same cycles: ports and pins, registers, link rules, held writes, reset
lengths in cycles, test mode, and the pass-through's 2 cycles. Only the
times that follow from the ``clk`` period shrink, such as the minimum
length of ``rst_n`` in ns. The port budgets of each grade are in the
specification (Speed grade) and the integration notes.

Low-power spin
==============

The low-power spin ``rdr_lp`` of release 1.7 has the ports, pins,
registers, link rules, held writes, stop on saturation, resets and test
mode of release 1.6's 1.125 GHz block, as this page gives them, with the
same latencies and 17,698 cycles per detection. Its memories are clocked
only in the cycles in which they are accessed, which is not seen at the
ports. In test mode every clock gate, the memories' included, is open while
``scan_en`` is 1, so the chains shift in every cycle. The chains' lengths
and order are the spin's own, written by its layout flow.
