diff -ruN a/tb/Makefile b/tb/Makefile
--- a/tb/Makefile
+++ b/tb/Makefile
@@ -25,7 +25,8 @@
 	"+test=registers +seed=7 +verilator+rand+reset+2 +verilator+seed+7" \
 	"+test=cases +cases=fractional,edge,nyquist,floor,saturation +seed=8" \
 	"+test=cases +cases=tie,overflow,none,threshold,formed +seed=9 +desc_late" \
-	"+test=saturation +seed=10"
+	"+test=saturation +seed=10" \
+	"+test=stop +seed=11"
 
 # the same switches as the sign-off build
 $(BUILD)/obj/bench: $(SOURCES)
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -71,6 +71,9 @@
      - Cases ``saturation`` and ``formed`` one detection at a time, each
        released once the one before has ended and ``SAT`` has been read,
        with the clears, writes and resets listed under Saturation status.
+   * - ``+test=stop +seed=N``
+     - Case ``saturation`` with ``SAT_STOP`` set, with the writes, clears
+       and resets listed under Stop on saturation.
 
 The R numbers are rows of the design review.
 
@@ -89,7 +92,8 @@
   rising edge of ``clk`` after ``rst_n`` falls to the 3rd after it rises, and
   each ready has been high by the 8th. ``reg_ack`` is low over the same edges
   of ``cfg_clk`` around ``cfg_rst_n``.
-- ``SAT`` reads as described under Saturation status wherever it is read.
+- ``SAT``, ``STATUS`` bit 9 and ``CTRL`` read as described under
+  Saturation status and Stop on saturation wherever they are read.
 - ``reg_ack`` rises only while ``reg_req`` is high and falls only while it is
   low. ``reg_rdata`` changes only when a read is acknowledged, across either
   reset too.
@@ -220,6 +224,147 @@
 during such a write must start before its transfer ends, and starts must be
 off for no longer in a write of ``SAT`` than in a read.
 
+Stop on saturation
+==================
+
+``STATUS`` bit 9 must read 1 where a ``SAT`` bit must read 1, and 0 where
+none may. ``CTRL`` bit 1 reads as last written. ``HOLD`` must read 1 once
+``SAT_STOP`` has been 1 while a ``SAT`` bit must read 1, and may read 1 once
+it has been 1 while a bit may read 1, up to the next write of ``CTRL``. That
+write sets ``HOLD`` to its bit 0, or to 1 where its bit 1 is set and a
+``SAT`` bit must read 1. A clear of ``SAT`` leaves ``HOLD`` as it was.
+
+The run ``+test=stop`` takes case ``saturation`` with ``SAT_STOP`` set from
+its start. Where a detection must not start, its descriptor and whole patch
+wait, and ``COUNT`` and ``STATUS`` are read every 100 cycles of ``cfg_clk``
+for 30,000 cycles of ``clk``, which is longer than a detection, or for 3,000
+where the step repeats an earlier one. ``STATUS`` must show ``IDLE``, a
+descriptor held and a slot full, ``COUNT`` must not move, and no refined
+word of the detection may arrive.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 28 72
+
+   * - Detection
+     - Steps
+   * - before 0
+     - A write of 2 with ``SAT`` at 0 reads back 2.
+   * - 0 (``CHIRP``)
+     - Released with 1. ``CTRL`` reads 3 once 0 has ended, and 1 must not
+       start. A write of 2 reads back 3. ``cfg_rst_n`` alone leaves 3, read
+       in the first access after it. Four times, a write of 1 reads back 1
+       and a write of 2 after it reads back 3, with 1 kept waiting. A write
+       of 0 then reads back 0 and releases 1, with ``CHIRP`` still set.
+   * - 1 (``RANGE``)
+     - Ends with ``CTRL`` at 0 and ``SAT`` at 3.
+   * - 2 (``c`` clips)
+     - Its descriptor is sent and its patch held back. A write of 2 with
+       ``HOLD`` at 0 reads back 3, and 2 must not start once its patch is
+       in. A clear of ``SAT`` leaves ``CTRL`` at 3 and 2 waiting, and a
+       write of 0 releases it. Once ``SAT`` shows ``RANGE`` while 2 runs, a
+       write of 2 reads back 3 with ``STATUS`` still showing 2 running, and
+       3 must not start after it.
+   * - 3
+     - ``rst_n`` falls while the stop holds and patch 4 is being sent. The
+       first read after it, raised in the first ``cfg_clk`` cycle, gives
+       ``CTRL`` at 0, and ``SAT`` and ``STATUS`` bit 9 then read 0. The
+       sender restarts at detection 7, ``HOLD`` is set before patch 7 is
+       complete, and the lines of detections 0 to 7 are written again.
+   * - 7 (a ``Z'`` clips in its only CLEAN iteration)
+     - A write of 2 with ``SAT`` at 0 reads back 2 and releases 7, and
+       ``SAT`` reads 0 before its CLEAN loop. Patch 8 follows, and once 7
+       has ended ``CTRL`` reads 3 and 8 must not start.
+   * - 8 and 9 (``CLEAN``)
+     - The resume. A write of 2 reads back 3, a clear of ``CLEAN`` leaves
+       ``CTRL`` at 3 and the detection waiting, and a second write of 2
+       releases it. Its words must match the model's, and the stop must
+       hold again after it.
+
+In this run and in ``+test=saturation``, the last saturation of a
+detection comes 82 to 3,531 cycles before the register block sees its
+``det_done``, the fewest after a ``Z'`` that clips in the last CLEAN
+iteration. A read of ``CTRL`` followed by one of ``STATUS`` takes longer
+than 82 cycles, so the bench does not require ``HOLD`` to read 1 before the
+saturating detection ends. The unit bench requires it from the cycle after
+the saturation.
+
+The register block's unit bench keeps references of ``SAT_STOP`` and
+``HOLD`` beside that of ``SAT``. At an edge at which a write of ``CTRL`` is
+performed, ``SAT_STOP`` takes its bit 1. At every edge, ``HOLD`` takes 1 if
+``SAT_STOP`` after the edge and ``SAT`` before it are both nonzero, and
+otherwise bit 0 of such a write or its own value. Every read of ``CTRL``,
+``STATUS`` and ``SAT`` is compared with the references at the edge at which
+the port takes it, and ``start_allowed`` must be low in every cycle in
+which the reference's ``HOLD`` is 1. The stop test drives ``sat_set`` and
+the core stand-in's job as follows:
+
+- Each bit of ``SAT`` alone keeps a waiting job from starting and sets
+  ``STATUS`` bit 9. A clear of the bit leaves ``HOLD`` at 1, and a write of
+  2 then starts the job.
+- ``STATUS`` is read for each of the eight values of ``SAT``, and with a
+  saturation in each of the first ten cycles of the read.
+- The arming write with ``HOLD`` set before, for five patterns of ``SAT``,
+  with a job waiting.
+- The arming write with ``HOLD`` clear before, with a job arriving in each
+  of its first 12 cycles. The job may start no later than the edge at which
+  the write is performed. It must have started before that edge at least
+  once and waited at least once.
+- Writes of ``HOLD`` = 0, of ``SAT`` with 0 at the set bit and of ``GAIN``
+  while the stop holds. A write of 0 then starts the job and leaves
+  ``SAT``.
+- A write of 1 to the last set bit with a saturation in each of its first
+  eight cycles, for five pairs of bits. The new bit stays, ``CTRL`` reads
+  3, a write of 2 leaves it at 3 with the job waiting, and the saturation
+  must meet the clearing cycle at least once.
+- ``cfg_rst_n`` alone while the stop holds, with a read of ``CTRL`` in the
+  first cycle allowed after it, which gives 3.
+- ``rst_n`` alone while the stop holds, once with a read of ``CTRL`` raised
+  in the first ``cfg_clk`` cycle after it, which gives 0, and 40 times with
+  a write of 2 or a read of ``CTRL`` in flight. The write must be undone if
+  it was acknowledged before ``rst_n`` fell and in effect (``CTRL`` at 2)
+  if after it rose. ``SAT`` and ``STATUS`` bit 9 then read 0.
+
+The targets below of ``tests/periph/Makefile``, which its default target
+runs, each plant a mutant of the stop in a copy of ``rdr_regs.sv`` and pass
+only if ``tb_regs`` then fails with the message named. The runs of ``rdr_tb``
+that fail on the same mutants are listed too.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 22 26 26 26
+
+   * - Target
+     - Mutant
+     - ``tb_regs`` fails at
+     - ``rdr_tb`` fails in
+   * - ``mutant-stop-output``
+     - The condition takes ``SAT_STOP`` before the edge
+     - A start allowed while ``HOLD`` is set
+     - ``stop``, where 1 starts after a write of 1 and then 2
+   * - ``mutant-stop-priority``
+     - A write of ``CTRL`` wins over the condition
+     - A start allowed while ``HOLD`` is set
+     - ``stop``, where 1 starts after a write of 2
+   * - ``mutant-stop-stuck``
+     - ``SAT_STOP`` stuck at 0
+     - A read of ``CTRL``
+     - ``stop``, ``registers``, ``reset_sweep``
+   * - ``mutant-stop-reset``
+     - ``SAT_STOP`` kept by the compute reset
+     - A read of ``CTRL`` after ``rst_n``
+     - ``stop``, and ``registers`` and ``reset_sweep`` from their random
+       start
+   * - ``mutant-stop-hold``
+     - ``HOLD`` kept by the compute reset
+     - A read of ``CTRL`` after ``rst_n``
+     - ``stop``, and ``registers`` and ``reset_sweep`` from their random
+       start
+   * - ``mutant-stop-status``
+     - ``STATUS`` bit 9 stuck at 0
+     - A read of ``STATUS``
+     - ``stop``, ``saturation`` and both ``cases`` runs
+
 A random start state comes from ``+verilator+rand+reset+2
 +verilator+seed+N`` in a run's plusargs. The sign-off build uses
 ``--x-initial unique``, and the run's own seed overrides the
diff -ruN a/tb/rdr_tb.sv b/tb/rdr_tb.sv
--- a/tb/rdr_tb.sv
+++ b/tb/rdr_tb.sv
@@ -322,7 +322,7 @@
 
   function automatic logic [31:0] reg_mask(logic [11:0] addr);
     case (addr)
-      12'h000: return 32'h0000_0001;
+      12'h000: return 32'h0000_0003;
       12'h010, 12'h011, 12'h014: return 32'hffff_ffff;
       12'h012: return 32'h0000_1f1f;
       12'h013, 12'h016: return 32'h0000_ffff;
@@ -346,12 +346,31 @@
 
   logic [31:0] shadow [128];
 
+  // HOLD that SAT_STOP has set: it must read 1 once SAT_STOP has met a SAT
+  // bit that must be set, and may read 1 once it has met one that may be
+  bit hold_must = 1'b0;
+  bit hold_may = 1'b0;
+
   function automatic void shadow_reset();
     for (int a = 0; a < 128; a++) shadow[a] = reset_value(12'(a));
+    hold_must = 1'b0;
+    hold_may = 1'b0;
   endfunction
 
   function automatic void shadow_write(logic [11:0] addr, logic [31:0] data);
     if (is_rw(addr)) shadow[addr[6:0]] = data & reg_mask(addr);
+    if (addr == AddrCtrl) begin
+      hold_must = 1'b0;
+      hold_may = 1'b0;
+      stop_update();
+    end
+  endfunction
+
+  function automatic void stop_update();
+    if (shadow[0][1]) begin
+      if (sat_must() != 3'b000) hold_must = 1'b1;
+      if (sat_may() != 3'b000) hold_may = 1'b1;
+    end
   endfunction
 
   // SAT bit b must read 1 once a detection that sets it has ended, STATUS
@@ -451,7 +470,10 @@
     reg_xfer(1'b1, addr, data, unused, aborted);
     if (aborted) fail($sformatf("write of %h to 0x%03h was not acknowledged", data, addr));
     else shadow_write(addr, data);
-    if (!aborted && addr == AddrSat) sat_cleared(data[2:0]);
+    if (!aborted && addr == AddrSat) begin
+      stop_update();
+      sat_cleared(data[2:0]);
+    end
   endtask
 
   task automatic read_reg(logic [11:0] addr, output logic [31:0] data);
@@ -469,6 +491,10 @@
       check_sat(data);
       return;
     end
+    if (addr == AddrCtrl) begin
+      check_ctrl(data);
+      return;
+    end
     expected = is_rw(addr) ? shadow[addr[6:0]] : 32'h0;
     if (data !== expected)
       fail($sformatf("register 0x%03h reads %h, expected %h", addr, data, expected));
@@ -806,9 +832,13 @@
 
   task automatic read_status(output logic [31:0] data);
     read_reg(AddrStatus, data);
-    if (data[31:9] != 0 || data[4:3] > 2 || data[8:5] > 8)
+    if (data[31:10] != 0 || data[4:3] > 2 || data[8:5] > 8)
       fail($sformatf("STATUS reads %h: unused bits set or a count out of range", data));
     if (data[0] === 1'b1 && count_seen > sat_done) sat_done = count_seen;
+    if (data[9] !== 1'b1 && sat_must() != 3'b000)
+      fail($sformatf("STATUS reads %h with SAT bits %b set, expected bit 9 set", data, sat_must()));
+    if (data[9] !== 1'b0 && sat_may() == 3'b000)
+      fail($sformatf("STATUS reads %h with no SAT bit that may be set, expected bit 9 clear", data));
   endtask
 
   // returns once detection det (absolute) has started; late is set if it has also finished
@@ -891,6 +921,18 @@
     count_seen = det;
   endfunction
 
+  function automatic void check_ctrl(logic [31:0] data);
+    logic [1:0] must;
+    logic [1:0] may;
+    stop_update();
+    must = shadow[0][1:0] | {1'b0, hold_must};
+    may = shadow[0][1:0] | {1'b0, hold_may};
+    if (data[31:2] != 0 || (must & ~data[1:0]) != 0 || (data[1:0] & ~may) != 0) begin
+      if (must == may) fail($sformatf("CTRL reads %h, expected %h", data, must));
+      else fail($sformatf("CTRL reads %h, expected %h or %h", data, must, may));
+    end
+  endfunction
+
   function automatic void check_sat(logic [31:0] data);
     logic [2:0] must;
     logic [2:0] may;
@@ -999,7 +1041,8 @@
     end while (det_base + finished < n_run);
     repeat (40) @(negedge clk);
     read_status(status);
-    if (status !== 32'h1) fail($sformatf("case %s: STATUS reads %h after the last detection, expected 1", case_name, status));
+    if ((status & ~32'h200) !== 32'h1)
+      fail($sformatf("case %s: STATUS reads %h after the last detection, expected 1 with bit 9 as SAT gives it", case_name, status));
     read_count(finished, sent);
     if (det_base + finished != n_run || sent != ((sb_end - det_first[det_base]) & 16'hffff))
       fail($sformatf("case %s: COUNT reads %0d detections and %0d words since reset, expected %0d and %0d",
@@ -1048,6 +1091,7 @@
       "registers": test_registers();
       "cases": test_cases();
       "saturation": test_saturation();
+      "stop": test_stop();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
@@ -1332,7 +1376,7 @@
              first_data === 32'h0 ? "performed" : "cancelled");
   endtask
 
-  task automatic sat_case(string name, int first, int steps);
+  task automatic sat_open(string name, int first, int steps);
     load_case(name);
     if (n_det != steps) begin
       fail($sformatf("bench: case %s has %0d detections, the plan %0d", name, n_det, steps));
@@ -1357,7 +1401,10 @@
     sb_active = 1'b1;
     schedule_done = 1'b1;
     check_reg(AddrSat);
+  endtask
 
+  task automatic sat_case(string name, int first, int steps);
+    sat_open(name, first, steps);
     for (int det = 0; det < n_det; det++) begin
       apply_group(det);
       case (first + det)
@@ -1389,6 +1436,206 @@
     sat_case("formed", SatFirst, SatSteps - SatFirst);
   endtask
 
+  // stop on saturation, through case saturation
+
+  localparam int StopCoefficient = 2;
+  localparam int StopUpdate = 7;
+  localparam longint StopWindow = 30_000;
+  localparam longint StopShort = 3_000;
+
+  task automatic ctrl_expect(logic [31:0] value, string what);
+    logic [31:0] data;
+    read_reg(AddrCtrl, data);
+    if (data !== value) fail($sformatf("CTRL reads %h %s, expected %h", data, what, value));
+    else check_ctrl(data);
+  endtask
+
+  task automatic release_upto(int det);
+    desc_limit = det + 1;
+    patch_limit = det + 1;
+  endtask
+
+  // detection det waits with its descriptor and whole patch, and must not
+  // start for the given number of cycles
+  task automatic stop_holds(int det, longint cycles, string what);
+    int finished;
+    int sent;
+    logic [31:0] status;
+    longint window_end;
+    wait (desc_next > det && patches_sent > det);
+    window_end = cycle + cycles;
+    do begin
+      read_count(finished, sent);
+      read_status(status);
+      if (det_base + finished != det || status[0] !== 1'b1 || status[4:3] == 2'd0 || status[2:1] == 2'b00) begin
+        fail($sformatf("detection %0d started %s: COUNT shows %0d finished, STATUS reads %h", det, what,
+                       det_base + finished, status));
+        return;
+      end
+      repeat (100) @(negedge cfg_clk);
+    end while (cycle < window_end);
+    if (sb_next > det_first[det]) fail($sformatf("a refined word of detection %0d came %s", det, what));
+    check_reg(AddrSat);
+    check_reg(AddrCtrl);
+  endtask
+
+  task automatic test_stop();
+    bit late;
+    logic [31:0] data;
+    longint began;
+
+    sat_open("saturation", 0, SatFirst);
+
+    // armed with SAT at 0, HOLD stays 0
+    write_reg(AddrCtrl, 32'h2);
+    ctrl_expect(32'h2, "after SAT_STOP was set with SAT at 0");
+    read_status(data);
+
+    // CHIRP, set in the chirp pass of detection 0, stops detection 1
+    apply_group(0);
+    release_upto(1);
+    wait_started(0, late);
+    if (late) fail("bench: detection 0 ended before the register lines of detection 1 were written");
+    apply_group(1);
+    sat_finish(0);
+    ctrl_expect(32'h3, "after a detection that set CHIRP with SAT_STOP set");
+    stop_holds(1, StopWindow, "after a saturation with SAT_STOP set");
+
+    // a write of HOLD = 0 while the stop holds leaves HOLD at 1
+    write_reg(AddrCtrl, 32'h2);
+    ctrl_expect(32'h3, "after a write of 2 with CHIRP set");
+    stop_holds(1, StopShort, "after a write of 2 with CHIRP set");
+    write_reg(AddrCtrl, 32'h3);
+    ctrl_expect(32'h3, "after a write of 3 with CHIRP set");
+
+    // cfg_rst_n alone leaves SAT_STOP, HOLD and SAT, and the first read after it completes
+    config_reset_low();
+    first_read(AddrCtrl);
+    repeat (5) @(negedge cfg_clk);
+    config_reset_high();
+    wait (first_done);
+    if (first_aborted) fail("the first read after cfg_rst_n did not complete");
+    else if (first_data !== 32'h3) fail($sformatf("CTRL reads %h after cfg_rst_n alone, expected 3", first_data));
+    stop_holds(1, StopShort, "after cfg_rst_n alone");
+
+    // the arming write with HOLD set before, so that HOLD never reads 0
+    for (int trial = 0; trial < 4; trial++) begin
+      write_reg(AddrCtrl, 32'h1);
+      ctrl_expect(32'h1, "after a write of 1 with CHIRP set");
+      write_reg(AddrCtrl, 32'h2);
+      ctrl_expect(32'h3, "after a write of 2 that followed a write of 1, with CHIRP set");
+      stop_holds(1, trial == 3 ? StopWindow : StopShort, "after a write of 2 that followed a write of 1, with CHIRP set");
+    end
+
+    // SAT_STOP and HOLD cleared together release detection 1 with CHIRP still set
+    write_reg(AddrCtrl, 32'h0);
+    ctrl_expect(32'h0, "after a write of 0 while the stop held");
+    wait_started(1, late);
+    sat_finish(1);
+    ctrl_expect(32'h0, "after a detection that set RANGE with SAT_STOP clear");
+
+    // the arming write with HOLD clear before, while descriptor 2 waits for its patch
+    desc_limit = StopCoefficient + 1;
+    apply_group(StopCoefficient);
+    wait (desc_next > StopCoefficient);
+    repeat (200) @(negedge clk);
+    read_status(data);
+    if (data[0] !== 1'b1 || data[4:3] != 2'd1 || data[2:1] != 2'b00)
+      fail($sformatf("STATUS reads %h with descriptor 2 waiting for its patch, expected idle, one descriptor, no slot full", data));
+    write_reg(AddrCtrl, 32'h2);
+    ctrl_expect(32'h3, "after a write of 2 with HOLD clear before, CHIRP and RANGE set");
+    patch_limit = StopCoefficient + 1;
+    stop_holds(StopCoefficient, StopWindow, "after a write of 2 with HOLD clear before, CHIRP and RANGE set");
+
+    // a clear of SAT alone leaves HOLD set
+    write_reg(AddrSat, 32'h3);
+    check_reg(AddrSat);
+    ctrl_expect(32'h3, "after SAT was cleared while the stop held");
+    stop_holds(StopCoefficient, StopShort, "after SAT was cleared, before HOLD was written");
+
+    // the arming write during a detection, with HOLD clear before, RANGE set
+    // by the detection and the next patch arriving
+    write_reg(AddrCtrl, 32'h0);
+    wait_started(StopCoefficient, late);
+    if (late) fail("bench: detection 2 ended before SAT showed RANGE");
+    began = cycle;
+    do begin
+      repeat (20) @(negedge cfg_clk);
+      read_reg(AddrSat, data);
+      check_sat(data);
+    end while (data[1] !== 1'b1 && cycle - began < 20_000);
+    if (data[1] !== 1'b1) fail("bench: SAT did not show RANGE while detection 2 ran");
+    write_reg(AddrCtrl, 32'h2);
+    ctrl_expect(32'h3, "after a write of 2 during a detection that had set RANGE");
+    read_status(data);
+    if (data[0] !== 1'b0) fail("bench: detection 2 ended before SAT_STOP was set during it");
+    release_upto(StopCoefficient + 1);
+    apply_group(StopCoefficient + 1);
+    sat_finish(StopCoefficient);
+    ctrl_expect(32'h3, "after a detection that set RANGE and CLEAN with SAT_STOP set");
+    stop_holds(StopCoefficient + 1, StopWindow, "after a write of 2 during the detection before");
+
+    // rst_n alone while the stop holds and patch 4 arrives, and the first
+    // read after it. The sender restarts at detection 7.
+    release_upto(StopCoefficient + 2);
+    began = cycle;
+    wait (patch_next == StopCoefficient + 2 && beat_next >= 300 || cycle - began > 20_000);
+    if (patch_next != StopCoefficient + 2) fail("bench: patch 4 did not arrive while the stop held");
+    compute_reset_low();
+    sb_active = 1'b0;
+    restart_det = StopUpdate;
+    release_upto(StopUpdate);
+    repeat (31) @(negedge clk);
+    compute_reset_high();
+    sb_next = det_first[StopUpdate];
+    sb_active = 1'b1;
+    read_reg(AddrCtrl, data);
+    if (rq_raise_time - rst_rise_time > 5.0) fail("bench: the first read after rst_n was not raised in the first cfg_clk cycle");
+    if (data !== 32'h0) fail($sformatf("CTRL reads %h in the first read after rst_n, expected 0", data));
+    write_reg(AddrCtrl, 32'h1);
+    if (patches_sent > StopUpdate) fail("bench: a whole patch was sent before HOLD took effect after the reset");
+    sat_expect(3'h0, "after rst_n met the stop");
+    read_status(data);
+    if ((data & 32'h201) !== 32'h1) fail($sformatf("STATUS reads %h after rst_n, expected idle and bit 9 clear", data));
+
+    // a Z' clips in the only CLEAN iteration of detection 7, with the next descriptor and patch waiting
+    apply_upto(StopUpdate);
+    began = cycle;
+    write_reg(AddrCtrl, 32'h2);
+    ctrl_expect(32'h2, "after SAT_STOP was set with SAT at 0 after rst_n");
+    sat_expect(3'h0, "before the CLEAN loop of detection 7");
+    if (cycle - began >= CleanAfter) fail("bench: the reads before the CLEAN loop of detection 7 came too late");
+    wait_started(StopUpdate, late);
+    release_upto(StopUpdate + 1);
+    apply_group(StopUpdate + 1);
+    sat_finish(StopUpdate);
+    ctrl_expect(32'h3, "after a saturation in the only CLEAN iteration with SAT_STOP set");
+    stop_holds(StopUpdate + 1, StopWindow, "after a saturation in the last CLEAN iteration of the detection before");
+
+    // the resume: a write of HOLD = 0 first does nothing, then a clear of
+    // SAT and a write of HOLD = 0 release the next detection
+    for (int det = StopUpdate + 1; det < n_det; det++) begin
+      write_reg(AddrCtrl, 32'h2);
+      ctrl_expect(32'h3, "after a write of 2 with CLEAN set");
+      write_reg(AddrSat, 32'h4);
+      check_reg(AddrSat);
+      ctrl_expect(32'h3, "after CLEAN was cleared while the stop held");
+      stop_holds(det, StopShort, "after SAT was cleared, before HOLD was written");
+      write_reg(AddrCtrl, 32'h2);
+      wait_started(det, late);
+      if (det + 1 < n_det) begin
+        release_upto(det + 1);
+        apply_group(det + 1);
+      end
+      sat_finish(det);
+      ctrl_expect(32'h3, "after a detection that set CLEAN with SAT_STOP set");
+      if (det + 1 < n_det) stop_holds(det + 1, StopShort, "after a detection that set CLEAN with SAT_STOP set");
+    end
+    write_reg(AddrSat, 32'h4);
+    write_reg(AddrCtrl, 32'h0);
+    finish_case();
+  endtask
+
 
   // reset runs
 
diff -ruN a/tests/periph/Makefile b/tests/periph/Makefile
--- a/tests/periph/Makefile
+++ b/tests/periph/Makefile
@@ -112,3 +112,62 @@
 	@if grep -qx "BENCH PASS" $(CLEAR_MUT).log; then echo "mutant-clear: tb_regs printed BENCH PASS on the mutant"; exit 1; fi
 	grep "no detection started while a write of SAT was in its transfer" $(CLEAR_MUT).log
 	@echo "mutant-clear: killed"
+
+# mutants of the stop on saturation, each planted in a copy of rdr_regs.sv
+# (rtl/ is left alone): each target passes only if tb_regs fails on its
+# mutant with the line given
+STOP_MUTANTS := mutant-stop-output mutant-stop-priority mutant-stop-stuck mutant-stop-reset mutant-stop-hold \
+	mutant-stop-status
+
+.PHONY: $(STOP_MUTANTS)
+all: $(STOP_MUTANTS)
+
+# the condition takes SAT_STOP as it reads before the edge
+mutant-stop-output_FROM := end else if (stop_next \&\& sat != 3'd0) begin
+mutant-stop-output_TO := end else if (sat_stop \&\& sat != 3'd0) begin \/\/ mutant
+mutant-stop-output_LINE := stop test: start allowed while HOLD is set
+
+# a write of HOLD wins over the condition
+mutant-stop-priority_FROM := $(mutant-stop-output_FROM)
+mutant-stop-priority_TO := end else if (stop_next \&\& sat != 3'd0 \&\& !ctrl_write) begin \/\/ mutant
+mutant-stop-priority_LINE := stop test: start allowed while HOLD is set
+
+# SAT_STOP stuck at 0
+mutant-stop-stuck_FROM := sat_stop <= stop_next;
+mutant-stop-stuck_TO := sat_stop <= 1'b0; \/\/ mutant
+mutant-stop-stuck_LINE := stop test: CTRL read as 00000001, SAT_STOP 1
+
+# SAT_STOP kept by the compute reset
+mutant-stop-reset_FROM := sat_stop <= 1'b0;
+mutant-stop-reset_TO := sat_stop <= sat_stop; \/\/ mutant
+mutant-stop-reset_LINE := stop test: CTRL read as 0000000[23], SAT_STOP 0 and HOLD 0
+
+# HOLD kept by the compute reset
+mutant-stop-hold_FROM := hold <= 1'b0;
+mutant-stop-hold_TO := hold <= hold; \/\/ mutant
+mutant-stop-hold_LINE := stop test: CTRL read as 0000000[13], SAT_STOP . and HOLD 0
+
+# STATUS bit 9 stuck at 0
+mutant-stop-status_FROM := F_STATUS: acc_rdata = {22'd0, sat != 3'd0, status};
+mutant-stop-status_TO := F_STATUS: acc_rdata = {22'd0, 1'b0, status}; \/\/ mutant
+mutant-stop-status_LINE := stop test: STATUS read as [0-9a-f]*, bit 9 expected 1
+
+define stop_mutant
+$(1):
+	rm -rf $(BUILD)/$(1)
+	mkdir -p $(BUILD)/$(1)
+	sha256sum $(RTL)/rdr_regs.sv > $(BUILD)/$(1)/rtl.sha256
+	cp $(RTL)/rdr_regs.sv $(BUILD)/$(1)/rdr_regs.sv
+	sed -i "s/$$($(1)_FROM)/$$($(1)_TO)/" $(BUILD)/$(1)/rdr_regs.sv
+	grep -c "// mutant$$$$" $(BUILD)/$(1)/rdr_regs.sv | grep -qx 1
+	sha256sum -c --quiet $(BUILD)/$(1)/rtl.sha256
+	diff $(RTL)/rdr_regs.sv $(BUILD)/$(1)/rdr_regs.sv || true
+	$(VERILATOR) $(VFLAGS) --top-module tb_regs --Mdir $(BUILD)/$(1) -o tb_regs $(filter-out %/rdr_regs.sv,$(regs_SRC)) \
+		$(BUILD)/$(1)/rdr_regs.sv $(MODELS) tb_regs.sv
+	@if $(BUILD)/$(1)/tb_regs +verilator+seed+$(SEED) > $(BUILD)/$(1).log 2>&1; then echo "$(1): tb_regs passed on the mutant"; exit 1; fi
+	@if grep -qx "BENCH PASS" $(BUILD)/$(1).log; then echo "$(1): tb_regs printed BENCH PASS on the mutant"; exit 1; fi
+	grep "$$($(1)_LINE)" $(BUILD)/$(1).log
+	@echo "$(1): killed"
+endef
+
+$(foreach name,$(STOP_MUTANTS),$(eval $(call stop_mutant,$(name))))
diff -ruN a/tests/periph/tb_regs.sv b/tests/periph/tb_regs.sv
--- a/tests/periph/tb_regs.sv
+++ b/tests/periph/tb_regs.sv
@@ -152,7 +152,7 @@
 
   function automatic logic [31:0] field_mask(logic [11:0] addr);
     case (addr)
-      A_CTRL: return 32'h1;
+      A_CTRL: return 32'h3;
       A_ZSTEP_D: return 32'hffff_ffff;
       A_ZSTEP_R: return 32'hffff_ffff;
       A_SHIFT: return 32'h0000_1f1f;
@@ -401,6 +401,32 @@
     join
   endtask
 
+  // stop on saturation
+  task automatic sat_pulse(logic [2:0] bits);
+    @(negedge clk);
+    sat_set = bits;
+    @(negedge clk);
+    sat_set = 3'b000;
+    repeat (3) @(posedge clk);
+  endtask
+
+  task automatic no_start(int cycles, string what);
+    int starts_before;
+    starts_before = starts;
+    repeat (cycles) @(posedge clk);
+    if (starts != starts_before) begin
+      $fatal(1, "stop test: a detection started %0s", what);
+    end
+  endtask
+
+  task automatic stop_armed(logic [2:0] bits);
+    job_avail = 1'b0;
+    wait_idle();
+    write_reg(A_SAT, 32'h7);
+    write_reg(A_CTRL, 32'h2);
+    sat_pulse(bits);
+  endtask
+
   task automatic wait_idle();
     int waited;
     waited = 0;
@@ -570,12 +596,32 @@
   int          other_bit_meets = 0;
   int          set_after_clear = 0;
 
+  // CTRL reference, likewise: SAT_STOP takes the bit written, and HOLD takes
+  // 1 at every edge at which SAT_STOP after it and SAT before it are both
+  // set, ahead of a write of HOLD
+  logic        stop_model = 1'b0;
+  logic        hold_model = 1'b0;
+  int          reads_checked = 0;
+  int          status_sat_reads = 0;
+  int          held_cycles = 0;
+
   always @(posedge clk) begin
     logic [2:0] clear;
-    clear = (acc_done === 1'b1 && done_last === 1'b0 && acc_write === 1'b1 && acc_addr == A_SAT) ? acc_wdata[2:0] : 3'b000;
+    logic       performed;
+    logic       ctrl_write;
+    logic       stop_next;
+    performed = acc_done === 1'b1 && done_last === 1'b0;
+    clear = (performed && acc_write === 1'b1 && acc_addr == A_SAT) ? acc_wdata[2:0] : 3'b000;
+    ctrl_write = performed && acc_write === 1'b1 && acc_addr == A_CTRL;
     if (rst_last !== 1'b0) begin
       sat_model = 3'b000;
+      stop_model = 1'b0;
+      hold_model = 1'b0;
     end else begin
+      stop_next = ctrl_write ? acc_wdata[1] : stop_model;
+      if (stop_next && sat_model != 3'b000) hold_model = 1'b1;
+      else if (ctrl_write) hold_model = acc_wdata[0];
+      stop_model = stop_next;
       if (clear != 3'b000 && (clear & sat_set_last) != 3'b000) same_bit_meets++;
       if (clear != 3'b000 && (sat_set_last & ~clear) != 3'b000) other_bit_meets++;
       if (sat_edge == clear_edge + 1 && (sat_set_last & clear_last) != 3'b000) set_after_clear++;
@@ -584,6 +630,29 @@
         clear_last = clear;
       end
       sat_model = (sat_model & ~clear) | sat_set_last;
+
+      // a read as the crossing takes it at this edge
+      if (performed && acc_write === 1'b0 && rst === 1'b0) begin
+        if (acc_addr == A_CTRL && acc_rdata !== {30'd0, stop_model, hold_model}) begin
+          $fatal(1, "stop test: CTRL read as %h, SAT_STOP %b and HOLD %b expected with SAT %b", acc_rdata, stop_model, hold_model, sat_model);
+        end
+        if (acc_addr == A_STATUS && acc_rdata[9] !== (sat_model != 3'b000)) begin
+          $fatal(1, "stop test: STATUS read as %h, bit 9 expected %b with SAT %b", acc_rdata, sat_model != 3'b000, sat_model);
+        end
+        if (acc_addr == A_SAT && acc_rdata !== {29'd0, sat_model}) begin
+          $fatal(1, "stop test: SAT read as %h, expected %h", acc_rdata, sat_model);
+        end
+        if (acc_addr == A_STATUS && sat_model != 3'b000) status_sat_reads++;
+        reads_checked++;
+      end
+
+      // no start while HOLD is set
+      if (hold_model) begin
+        held_cycles++;
+        if (start_allowed !== 1'b0) begin
+          $fatal(1, "stop test: start allowed while HOLD is set (SAT_STOP %b, SAT %b)", stop_model, sat_model);
+        end
+      end
     end
     sat_set_last = sat_set;
     done_last = acc_done;
@@ -946,6 +1015,232 @@
       end
     end
 
+    // stop on saturation: every read is checked against the references, and
+    // a start against HOLD in every cycle
+    begin
+      logic [2:0] pairs [5][2] = '{'{3'h1, 3'h2}, '{3'h2, 3'h4}, '{3'h4, 3'h1}, '{3'h1, 3'h1}, '{3'h4, 3'h4}};
+      int starts_before;
+      int early;
+      int later;
+      int meets;
+      logic [2:0] bits;
+
+      // each SAT bit stops, and a clear of SAT with a write of HOLD = 0 resumes
+      det_len = 30;
+      stop_armed(3'b000);
+      expect_read(A_CTRL, 32'h2);
+      for (int b = 0; b < 3; b++) begin
+        sat_pulse(3'b001 << b);
+        job_avail = 1'b1;
+        no_start(200, $sformatf("with SAT_STOP set and SAT %b", 3'b001 << b));
+        expect_read(A_CTRL, 32'h3);
+        access(1'b0, A_STATUS, 32'h0, rdata);
+        if (rdata[9] !== 1'b1) begin
+          $fatal(1, "stop test: STATUS reads %h with SAT %b", rdata, 3'b001 << b);
+        end
+        write_reg(A_SAT, 32'h1 << b);
+        expect_read(A_CTRL, 32'h3);
+        no_start(200, "after SAT was cleared, before HOLD was written");
+        starts_before = starts;
+        write_reg(A_CTRL, 32'h2);
+        repeat (20) @(posedge clk);
+        if (starts == starts_before) begin
+          $fatal(1, "stop test: no detection started after SAT was cleared and HOLD written 0");
+        end
+        job_avail = 1'b0;
+        wait_idle();
+      end
+
+      // STATUS bit 9 for every value of SAT, and with a saturation walked over a read
+      for (int value = 0; value < 8; value++) begin
+        write_reg(A_SAT, 32'h7);
+        sat_pulse(3'(value));
+        expect_read(A_SAT, value);
+        access(1'b0, A_STATUS, 32'h0, rdata);
+        if (rdata[9] !== (value != 0)) begin
+          $fatal(1, "stop test: STATUS reads %h with SAT %h", rdata, value);
+        end
+      end
+      for (int offset = 0; offset < 10; offset++) begin
+        write_reg(A_SAT, 32'h7);
+        fork
+          access(1'b0, A_STATUS, 32'h0, rdata);
+          begin
+            do @(posedge clk); while (acc_valid !== 1'b1);
+            repeat (offset) @(posedge clk);
+            @(negedge clk);
+            sat_set = 3'(1 << (offset % 3));
+            @(negedge clk);
+            sat_set = 3'b000;
+          end
+        join
+      end
+
+      // the arming write with HOLD set before, a job waiting
+      foreach (pairs[p]) begin
+        job_avail = 1'b0;
+        wait_idle();
+        write_reg(A_SAT, 32'h7);
+        write_reg(A_CTRL, 32'h1);
+        sat_pulse(pairs[p][0] | pairs[p][1]);
+        job_avail = 1'b1;
+        expect_read(A_CTRL, 32'h1);
+        write_reg(A_CTRL, 32'h2);
+        expect_read(A_CTRL, 32'h3);
+        no_start(200, "after a write of 2 that followed HOLD, with a SAT bit set");
+      end
+
+      // the arming write with HOLD clear before, a job arriving in each cycle of it
+      early = 0;
+      later = 0;
+      for (int offset = 0; offset < 12; offset++) begin
+        job_avail = 1'b0;
+        wait_idle();
+        write_reg(A_SAT, 32'h7);
+        write_reg(A_CTRL, 32'h0);
+        sat_pulse(3'h2);
+        starts_before = starts;
+        fork
+          write_reg(A_CTRL, 32'h2);
+          begin
+            do @(posedge clk); while (acc_valid !== 1'b1);
+            repeat (offset) @(posedge clk);
+            @(negedge clk);
+            job_avail = 1'b1;
+          end
+        join
+        repeat (200) @(posedge clk);
+        if (starts - starts_before > 1) begin
+          $fatal(1, "stop test: %0d detections started after a write of 2 with HOLD clear before", starts - starts_before);
+        end
+        if (starts != starts_before) early++;
+        else later++;
+        expect_read(A_CTRL, 32'h3);
+      end
+      if (early == 0 || later == 0) begin
+        $fatal(1, "stop test: a job met the arming write %0d times before it took effect and %0d times after", early, later);
+      end
+      $display("tb_regs: a job arriving during the arming write started %0d times before it took effect, was held %0d times", early, later);
+
+      // a write of HOLD = 0, or of another register, while the stop holds
+      stop_armed(3'h4);
+      job_avail = 1'b1;
+      write_reg(A_CTRL, 32'h2);
+      expect_read(A_CTRL, 32'h3);
+      write_reg(A_SAT, 32'h3);
+      write_reg(A_GAIN, 32'h2222);
+      write_reg(A_CTRL, 32'h3);
+      write_reg(A_CTRL, 32'h2);
+      expect_read(A_CTRL, 32'h3);
+      no_start(200, "after writes of HOLD = 0 while the stop held");
+
+      // SAT_STOP and HOLD cleared together: HOLD takes 0 and SAT stays
+      starts_before = starts;
+      write_reg(A_CTRL, 32'h0);
+      repeat (20) @(posedge clk);
+      if (starts == starts_before) begin
+        $fatal(1, "stop test: no detection started after a write of 0 while the stop held");
+      end
+      expect_read(A_CTRL, 32'h0);
+      expect_read(A_SAT, 32'h4);
+
+      // a write of 1 to the last set bit meets a saturation of a bit
+      foreach (pairs[p]) begin
+        meets = 0;
+        for (int offset = 0; offset < 8; offset++) begin
+          int same_before;
+          int other_before;
+          stop_armed(pairs[p][0]);
+          job_avail = 1'b1;
+          same_before = same_bit_meets;
+          other_before = other_bit_meets;
+          fork
+            write_reg(A_SAT, 32'(pairs[p][0]));
+            begin
+              do @(posedge clk); while (acc_valid !== 1'b1);
+              repeat (offset) @(posedge clk);
+              @(negedge clk);
+              sat_set = pairs[p][1];
+              @(negedge clk);
+              sat_set = 3'b000;
+            end
+          join
+          repeat (3) @(posedge clk);
+          if (same_bit_meets != same_before || other_bit_meets != other_before) meets++;
+          bits = sat_model;
+          if (pairs[p][0] != pairs[p][1] && bits != pairs[p][1]) begin
+            $fatal(1, "stop test: SAT %b after a clear of %b met a saturation of %b", bits, pairs[p][0], pairs[p][1]);
+          end
+          expect_read(A_SAT, bits);
+          expect_read(A_CTRL, 32'h3);
+          write_reg(A_CTRL, 32'h2);
+          if (bits != 3'b000) begin
+            expect_read(A_CTRL, 32'h3);
+            no_start(100, $sformatf("after a write of HOLD = 0 with SAT %b", bits));
+          end
+          job_avail = 1'b0;
+        end
+        if (meets == 0) begin
+          $fatal(1, "stop test: a saturation of %b never met the clear of %b", pairs[p][1], pairs[p][0]);
+        end
+      end
+
+      // cfg_rst_n alone while the stop holds, and a read in the first cycle allowed after it
+      stop_armed(3'h1);
+      job_avail = 1'b1;
+      cfg_reset(6, 1'b1, A_CTRL);
+      finish_access(40);
+      if (cmd_rdata !== 32'h3) begin
+        $fatal(1, "stop test: CTRL reads %h in the first read after cfg_rst_n, expected 3", cmd_rdata);
+      end
+      expect_read(A_SAT, 32'h1);
+      no_start(100, "after cfg_rst_n alone while the stop held");
+
+      // rst_n alone while the stop holds, with no access and with one in flight
+      for (int offset = -1; offset < 40; offset++) begin
+        bit write;
+        realtime seen;
+        stop_armed(3'(1 << (offset + 1) % 3));
+        job_avail = 1'b1;
+        write = offset % 2 == 0;
+        if (offset >= 0) begin
+          issue(write, A_CTRL, 32'h2);
+          repeat (offset) @(posedge clk);
+          #0.17;
+        end
+        compute_reset(32);
+        if (offset < 0) begin
+          // the first access after the reset, raised in the first cfg_clk cycle
+          issue(1'b0, A_CTRL, 32'h0);
+          if ($realtime - rst_rise > 5.2) begin
+            $fatal(1, "stop test: the read after rst_n was raised %0.2f ns after it", $realtime - rst_rise);
+          end
+        end
+        finish_access(100);
+        seen = ack_time;
+        if (offset < 0 && cmd_rdata !== 32'h0) begin
+          $fatal(1, "stop test: CTRL reads %h in the first read after rst_n, expected 0", cmd_rdata);
+        end
+        if (offset >= 0 && !write && cmd_rdata !== 32'h3 && cmd_rdata !== 32'h0) begin
+          $fatal(1, "stop test: a read of CTRL across rst_n gives %h", cmd_rdata);
+        end
+        access(1'b0, A_CTRL, 32'h0, rdata);
+        if (offset >= 0 && write && (seen < rst_fall && rdata !== 32'h0 || seen > rst_rise && rdata !== 32'h2)) begin
+          $fatal(1, "stop test: CTRL reads %h after a write of 2 met rst_n", rdata);
+        end
+        expect_read(A_SAT, 32'h0);
+        access(1'b0, A_STATUS, 32'h0, rdata);
+        if (rdata[9] !== 1'b0) begin
+          $fatal(1, "stop test: STATUS reads %h after rst_n", rdata);
+        end
+      end
+      job_avail = 1'b0;
+      wait_idle();
+      write_reg(A_CTRL, 32'h0);
+      $display("tb_regs: stop checked in %0d reads (%0d of STATUS with SAT set), HOLD held starts off for %0d cycles",
+               reads_checked, status_sat_reads, held_cycles);
+    end
+
     // COUNT through 128 and 256 on both counters: det_done and sent pulsed
     // by the bench, in runs back to back and with gaps, read through the
     // port at each checkpoint and compared bit for bit
