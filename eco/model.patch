diff --git a/model/make_cases.py b/model/make_cases.py
index e32eb87..f58abaa 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -38,6 +38,7 @@ OP_SLIP = 0x16
 OP_LOSS_PROBE = 0x17
 OP_PROBE_CHECK = 0x18
 OP_SEEK = 0x19
+OP_SAT_PROBE = 0x1A
 OP_END = 0x1F
 
 # expected response modes
@@ -675,6 +676,7 @@ def reset_sweep(width):
 
 def saturation(width):
     sc = Scenario("saturation", width, seed=17)
+    status = tm.REG_STATUS
 
     # strong dwells of 16 blocks on the boundaries between partitions 0 and 1,
     # 1 and 2, and 2 and 3, so saturated cells tie across each merge
@@ -683,10 +685,66 @@ def saturation(width):
     sc.add_signal(2560, amplitude=100, doppler=8.0, delay=100.3, noise=4.0)
     sc.load_code()
     sc.configure(dwell_m1=15, prod_shift=0, mag_shift=6)
+    sc.read(tm.REG_ID)
+    sc.read(status)
     sc.stream(True)
     sc.advance(sc.mid(8))
     sc.read(tm.REG_MEAS_COUNT)
+    sc.read(status)
+
+    # the first saturated measurement, delivered, sets PEAK_SAT
+    sc.advance(sc.mid(16))
+    assert sc.model.read(status)[0] == tm.STATUS_PEAK_SAT
+    sc.read(status)
+    sc.read(tm.REG_MEAS_COUNT)
+
+    # writes that leave it: a 0 in its bit, the other flags' bits, no strobe on byte 0, bit 4 written
+    # to the other registers and to words outside the register region
+    sc.write(status, 0x0)
+    sc.read(status)
+    sc.write(status, 0xFFFFFFEF)
+    sc.read(status)
+    sc.write(status, 0x00000010, strobe=0xE)
+    sc.read(status)
+    sc.write(status, 0xFFFFFFFF, strobe=0xE)
+    sc.read(status)
+    sc.write(tm.REG_CONTROL, sc.model.control | 0x10)
+    sc.write(tm.REG_DWELL, sc.model.dwell | 0x10)
+    sc.write(tm.REG_SCALE, sc.model.scale | 0x10)
+    sc.write(tm.REG_SEGMENT, sc.model.segment | 0x10)
+    sc.write(tm.REG_ID, 0x00000010)
+    sc.write(tm.REG_MEAS_COUNT, 0x00000010)
+    for address in UNMAPPED_WRITES:
+        sc.write(address, 0xFFFFFFFF)
+    sc.read(status)
+    for address in (tm.REG_CONTROL, tm.REG_DWELL, tm.REG_SCALE, tm.REG_SEGMENT):
+        sc.read(address)
+
+    # every word outside the register region reads 0 with SLVERR while PEAK_SAT is set
+    for address in UNMAPPED_READS:
+        sc.read(address)
+    sc.read(tm.REG_ID)
+    sc.read(status)
+
+    # and the write that clears it, with the strobe of byte 0 alone
+    sc.advance(sc.mid(18))
+    sc.read(status)
+    sc.write(status, 0x00000010, strobe=0x1)
+    sc.read(status)
+    assert sc.model.read(status)[0] == 0
+
+    # the second measurement sets it again; the third is formed between a read of STATUS and the
+    # clearing write, so it is cleared with the second and shows only in its bit 116
+    sc.advance(sc.mid(33))
+    sc.read(status)
+    sc.advance(sc.mid(35))
+    sc.read(status)
+    sc.advance(sc.mid(52))
+    sc.read(status)
+    assert sc.model.read(status)[0] == tm.STATUS_PEAK_SAT
     sc.advance(sc.header(53) + 180)
+    sc.write(status, 0x00000010)
+    sc.read(status)
     sc.read(tm.REG_MEAS_COUNT)
     sc.stream(False)
     result = measurements(sc)
@@ -696,9 +754,130 @@ def saturation(width):
         assert m["PEAK_SAT"] == 1 and m["LAG_FLAG"] == 1 and m["BIN_FLAG"] == 1
         assert m["LAG_OFFSET"] == 0 and m["BIN_OFFSET"] == 0 and m["DWELL_M1"] == 15
     assert (sc.model.cells == tm.CELL_MAX).sum() > 1
+    assert sc.model.read(status)[0] == 0
+    peak_sat(sc)
     return sc
 
 
+# words outside the register region: every word after it up to 0x00FC, the aliases of ID and STATUS
+# on each higher address bit that leaves the code store and the map, and words near the top of
+# unmapped pages
+UNMAPPED_READS = ([address for address in range(0x0030, 0x0100, 4)]
+                  + [base | (1 << bit) for bit in (8, 9, 10, 11, 13, 15) for base in (tm.REG_ID, tm.REG_STATUS)]
+                  + [0x0FC0, 0x0FD4, 0x0FFC, 0x3FD4, 0xFFD4])
+UNMAPPED_WRITES = [0x0040, 0x0054, 0x0094, 0x0414, 0x2014, 0x8014]
+
+# Clearing writes of PEAK_SAT against saturated measurements, placed as the loss probes are.
+SAT_PROBE_PLAN = [(1, offset) for offset in range(-13, 0)]
+
+
+def peak_sat(sc):
+    """STATUS.PEAK_SAT of release 2.1 on dwells of one block: weak dwells never set it, strong
+    ones saturate their peak and set it whether the measurement leaves or is lost."""
+    status = tm.REG_STATUS
+    weak = dict(amplitude=40, doppler=4.4, delay=30.7)
+    strong = dict(amplitude=100, doppler=4.4, delay=30.7)
+
+    def dwells(*kinds):
+        # a dwell of one block every four, each block's window in its own stretch of signal
+        for kind in kinds:
+            sc.add_signal(4 * tm.LAGS, **kind)
+
+    def check(formed, saturated):
+        # the measurements formed since the reset, and whether the last one is saturated
+        model = sc.model
+        assert not model.forming and model.meas_formed == formed
+        assert (model.meas_times[-1] in model.saturated_times) == saturated
+
+    sc.reset(RESET_CORE)
+    sc.emit(OP_SEEK, sc.fed)
+    sc.read(status)
+    dwells(weak, weak, weak, weak, strong, strong)
+    sc.configure(dwell_m1=0, prod_shift=2, mag_shift=2)
+    sc.stream(True)
+
+    # an unsaturated measurement, delivered, leaves it clear
+    sc.advance(sc.mid(1))
+    check(1, False)
+    sc.read(status)
+    sc.meas_ready(0)
+
+    # two more fill the output and holding registers, and an unsaturated loss sets MEAS_LOST alone
+    sc.advance(sc.mid(13))
+    check(4, False)
+    assert sc.model.meas_lost == 1
+    sc.read(status)
+    sc.write(status, 0x00000008)
+    sc.read(status)
+
+    # a saturated loss sets both, and each bit clears alone
+    sc.advance(sc.mid(17))
+    assert sc.model.meas_lost == 2 and sc.model.saturated_times
+    sc.read(status)
+    sc.read(tm.REG_MEAS_COUNT)
+    sc.write(status, 0x00000010)
+    sc.read(status)
+    sc.write(status, 0x00000008)
+    sc.read(status)
+    sc.meas_ready(1)
+
+    # a saturated measurement, delivered, sets it; the clearing write's cycle is probed on each
+    # later one
+    sc.advance(sc.mid(21))
+    check(6, True)
+    sc.read(status)
+    sc.emit(OP_LEARN, sc.origin + sc.header(20) - 1)
+    sc.write(status, 0x00000010)
+    sc.read(status)
+    block = 24
+    for slip, offset in SAT_PROBE_PLAN:
+        dwells(strong)
+        if slip:
+            sc.emit(OP_SLIP, slip)
+        lost, formed = sc.model.meas_lost, sc.model.meas_formed
+        sc.emit(OP_SAT_PROBE, sc.origin + sc.header(block) - 1, offset, lost | (lost << 16),
+                formed | ((formed + 1) << 16))
+        sc.advance(sc.mid(block + 1))
+        check(block // 4 + 1, True)
+        sc.emit(OP_LEARN, sc.origin + sc.header(block) - 1)
+        sc.write(status, 0x00000010)
+        sc.read(status)
+        sc.read(tm.REG_MEAS_COUNT)
+        block += 4
+    sc.emit(OP_PROBE_CHECK, len(SAT_PROBE_PLAN))
+
+    # in traffic, an AXI reset keeps it and a core reset clears it
+    dwells(strong, weak)
+    sc.advance(sc.mid(block + 1))
+    check(block // 4 + 1, True)
+    sc.read(status)
+    sc.reset(RESET_AXI)
+    sc.sync()
+    sc.read(status)
+    sc.read(tm.REG_ID)
+    sc.advance(sc.mid(block + 2))
+    sc.reset(RESET_CORE)
+    sc.read(status)
+    sc.read(tm.REG_MEAS_COUNT)
+
+    # and so does a power-on reset
+    dwells(strong, weak)
+    sc.configure(dwell_m1=0, prod_shift=2, mag_shift=2)
+    sc.advance(sc.mid(1))
+    check(1, True)
+    sc.read(status)
+    sc.advance(sc.header(2))
+    sc.reset(RESET_POR)
+    sc.add_signal(200, **weak)
+    sc.sync()
+    sc.read(status)
+    sc.read(tm.REG_MEAS_COUNT)
+    sc.read(tm.REG_ID)
+    sc.advance(100)
+    sc.stream(False)
+    sc.read(status)
+
+
 def map_edges(width):
     sc = Scenario("map_edges", width, seed=18)
 
diff --git a/model/test_model.py b/model/test_model.py
index 71878b7..ab97707 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -223,6 +223,99 @@ def check_lost_count():
         raise AssertionError("rst_n left MEAS_COUNT %08x, STATUS %x" % (tracker.meas_count(), status(tracker)))
 
 
+def check_peak_sat():
+    """STATUS.PEAK_SAT of release 2.1: set as a saturated measurement is formed, delivered or
+    lost, under the clear and reset rules of STATUS[3:1], and the ID that tells release 2.1."""
+    sat = tm.STATUS_PEAK_SAT
+    lost = tm.STATUS_MEAS_LOST
+    flags = tm.StatusFlags()
+    steps = [
+        # events, write data, write strobe, flags after
+        (sat, 0, 0, sat),
+        (0, 0x00000000, 0xF, sat),
+        (0, 0xFFFFFFEF, 0xF, sat),
+        (0, 0x00000010, 0xE, sat),
+        (0, 0xFFFFFFFF, 0xE, sat),
+        (0, 0x00000010, 0x1, 0),
+        (sat, 0x00000010, 0x1, sat),
+        (sat | lost, 0x00000008, 0xF, sat | lost),
+        (0, 0x00000008, 0xF, sat),
+        (lost, 0x00000010, 0xF, lost),
+        (sat, 0x00000018, 0x1, sat),
+        (0, 0x00000018, 0x1, 0),
+    ]
+    for index, (events, data, strobe, expected) in enumerate(steps):
+        if flags.cycle(events, data, strobe) != expected:
+            raise AssertionError("PEAK_SAT step %d gave %x, expected %x" % (index, flags.value, expected))
+
+    saturated = tm.MEAS_PEAK_SAT | 1
+    plain = ((1 << 128) - 1) ^ tm.MEAS_PEAK_SAT
+    tracker = tm.Tracker()
+    if tracker.read(tm.REG_ID) != (0x0DD70002, tm.OKAY):
+        raise AssertionError("ID reads %08x" % tracker.read(tm.REG_ID)[0])
+
+    # delivered, unsaturated and saturated
+    tracker.forming = [(0, plain)]
+    tracker.deliver()
+    if status(tracker) != 0:
+        raise AssertionError("an unsaturated measurement set STATUS %x" % status(tracker))
+    tracker.forming = [(0, saturated)]
+    tracker.deliver()
+    if status(tracker) != sat or tracker.delivered != [plain, saturated]:
+        raise AssertionError("a delivered saturated measurement: STATUS %x" % status(tracker))
+
+    # unmapped words beside the register region and their aliases, while PEAK_SAT is set
+    for address in (0x0030, 0x0040, 0x0054, 0x0094, 0x0414, 0x0FD4, 0x0FFC):
+        if tracker.read(address) != (0, tm.SLVERR) or tracker.write(address, 0xFFFFFFFF) != tm.SLVERR:
+            raise AssertionError("access at %04x answered OKAY" % address)
+    if status(tracker) != sat:
+        raise AssertionError("a write outside the register region changed STATUS to %x" % status(tracker))
+
+    # a saturated measurement formed between a read of STATUS and its clear shows only in bit 116
+    tracker.write(tm.REG_STATUS, 0x10)
+    tracker.forming = [(0, saturated)]
+    tracker.deliver()
+    if status(tracker) != sat:
+        raise AssertionError("the second saturated measurement left STATUS %x" % status(tracker))
+    tracker.forming = [(0, saturated)]
+    tracker.deliver()
+    tracker.write(tm.REG_STATUS, 0x10)
+    if status(tracker) != 0 or not tracker.delivered[-1] & tm.MEAS_PEAK_SAT:
+        raise AssertionError("after the clear: STATUS %x" % status(tracker))
+
+    # lost, unsaturated and saturated
+    tracker.meas_ready = 0
+    tracker.forming = [(0, plain)] * 3
+    tracker.deliver()
+    if status(tracker) != lost:
+        raise AssertionError("an unsaturated loss gave STATUS %x" % status(tracker))
+    tracker.write(tm.REG_STATUS, 0x8)
+    tracker.forming = [(0, saturated)]
+    tracker.deliver()
+    if status(tracker) != sat | lost or tracker.meas_lost != 2:
+        raise AssertionError("a saturated loss gave STATUS %x" % status(tracker))
+
+    # an AXI reset keeps it, a core reset clears it
+    tracker.reset_axi()
+    if status(tracker) != sat | lost:
+        raise AssertionError("axi_rst_n changed STATUS to %x" % status(tracker))
+    tracker.reset_core()
+    if status(tracker) != 0:
+        raise AssertionError("rst_n left STATUS %x" % status(tracker))
+
+    # reads and clears too close to a saturated measurement are refused
+    tracker.saturated_times = [100]
+    for action in (lambda: tracker.read(tm.REG_STATUS, 95), lambda: tracker.write(tm.REG_STATUS, 0x10)):
+        tracker.sample_count = 92
+        try:
+            action()
+        except ValueError:
+            continue
+        raise AssertionError("an access 5 samples from a saturated measurement was taken")
+    tracker.read(tm.REG_STATUS, 80)
+    tracker.write(tm.REG_STATUS, 0x8)
+
+
 def check_sequence_with_losses():
     """Lost measurements use their sequence numbers, modulo 1,024, and the formed count."""
     tracker = tm.Tracker()
@@ -260,6 +353,8 @@ def main():
     check_lost_count()
     check_sequence_with_losses()
     print("STATUS flags, lost count and sequence numbers as in release 1.1")
+    check_peak_sat()
+    print("STATUS.PEAK_SAT and ID as in release 2.1")
     if failures:
         print("MODEL TEST FAIL")
         return 1
diff --git a/model/tracker_model.py b/model/tracker_model.py
index 0fc8478..7827d74 100644
--- a/model/tracker_model.py
+++ b/model/tracker_model.py
@@ -23,7 +23,7 @@ REG_MAP_COUNT = 0x0024
 REG_CARRIER = 0x0028
 REG_CODE_PHASE = 0x002C
 
-ID_VALUE = 0x0DD70001
+ID_VALUE = 0x0DD70002
 CONTROL_RESET = 0x00000A00
 SCALE_RESET = 0x00000807
 
@@ -35,11 +35,15 @@ MAP_END = 0x8000
 OKAY = 0
 SLVERR = 2
 
-# STATUS[3:1], set by their events and cleared by a write with axi_wstrb[0] and a 1 in the bit
+# STATUS[4:1], set by their events and cleared by a write with axi_wstrb[0] and a 1 in the bit
 STATUS_SAMPLE_OVERRUN = 1 << 1
 STATUS_BLOCK_OVERRUN = 1 << 2
 STATUS_MEAS_LOST = 1 << 3
-STATUS_FLAGS = STATUS_SAMPLE_OVERRUN | STATUS_BLOCK_OVERRUN | STATUS_MEAS_LOST
+STATUS_PEAK_SAT = 1 << 4
+STATUS_FLAGS = STATUS_SAMPLE_OVERRUN | STATUS_BLOCK_OVERRUN | STATUS_MEAS_LOST | STATUS_PEAK_SAT
+
+# measurement bit that sets STATUS.PEAK_SAT when the measurement is formed
+MEAS_PEAK_SAT = 1 << 116
 
 # MEAS_COUNT[31:16] stops here and holds until a core reset; [15:0] wraps
 LOST_MAX = 65535
@@ -318,7 +322,7 @@ def measure(cells, block, carrier, code_phase, dwell_m1, seq):
 
 
 class StatusFlags:
-    """STATUS[3:1] over core cycles.
+    """STATUS[4:1] over core cycles.
 
     In each cycle a flag is set by its event and cleared by a write to STATUS with axi_wstrb[0]
     high and a 1 in its bit, served in that cycle. An event in the cycle of the clearing write
@@ -370,6 +374,7 @@ class Tracker:
         self.held_count = 0
         self.map_blocks = []
         self.meas_times = []
+        self.saturated_times = []
         self.meas_formed = 0
         self.meas_lost = 0
         self.queue = []
@@ -458,6 +463,8 @@ class Tracker:
         fields["restart"] = restart
         self.meas_formed += 1
         self.meas_times.append(self.sample_count + MEAS_FORMED)
+        if fields["peak_sat"]:
+            self.saturated_times.append(self.sample_count + MEAS_FORMED)
         self.forming.append((self.sample_count + MEAS_FORMED, pack_measurement(fields)))
 
         aiding = (self.control >> 8) & 0xF
@@ -467,9 +474,12 @@ class Tracker:
         self.nco_words.append((number, next_carrier, code_freq, next_phase))
 
     def deliver(self, now=None):
-        """Offers the measurements formed by now at the output."""
+        """Offers the measurements formed by now at the output. A saturated one sets
+        STATUS.PEAK_SAT as it is formed, whether it then leaves or is lost."""
         while self.forming and (now is None or self.forming[0][0] <= now):
             _, word = self.forming.pop(0)
+            if word & MEAS_PEAK_SAT:
+                self.flags.cycle(events=STATUS_PEAK_SAT)
             if self.meas_ready and not self.queue:
                 self.delivered.append(word)
             elif len(self.queue) < 2:
@@ -515,6 +525,8 @@ class Tracker:
         elif address == REG_SEGMENT:
             self.segment = merge(self.segment, 0x3)
         elif address == REG_STATUS:
+            if strobe & 1 and data & STATUS_PEAK_SAT:
+                self.check_saturated_times(self.sample_count, "clearing write of STATUS")
             self.flags.cycle(data=data, strobe=strobe)
         elif address in (REG_ID, REG_BLOCK_COUNT, REG_HELD_COUNT, REG_MEAS_COUNT,
                          REG_MAP_COUNT, REG_CARRIER, REG_CODE_PHASE):
@@ -527,6 +539,12 @@ class Tracker:
             return SLVERR
         return OKAY
 
+    def check_saturated_times(self, now, what):
+        # a saturated measurement formed this close sets PEAK_SAT before or after the access
+        for done in self.saturated_times:
+            if abs(done - now) < 12:
+                raise ValueError("%s too close to a saturated measurement" % what)
+
     def meas_count(self):
         """MEAS_COUNT: [15:0] measurements formed, wrapping, [31:16] lost, up to 65,535."""
         return (self.meas_formed & 0xFFFF) | (min(self.meas_lost, LOST_MAX) << 16)
@@ -549,6 +567,8 @@ class Tracker:
         for done in self.map_blocks:
             if abs(done + BROADCAST_DONE - now) < 12:
                 raise ValueError("MAP_COUNT read too close to a broadcast end")
+        if address == REG_STATUS:
+            self.check_saturated_times(now, "STATUS read")
         if address == REG_STATUS and not self.meas_ready:
             for done in self.meas_times:
                 if abs(done - now) < 12:
