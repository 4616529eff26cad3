diff --git a/model/make_cases.py b/model/make_cases.py
index 0ce9a85..e32eb87 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -34,6 +34,10 @@ OP_LEARN = 0x12
 OP_RESET_AHEAD = 0x13
 OP_AXI_MODE = 0x14
 OP_CONVERGE = 0x15
+OP_SLIP = 0x16
+OP_LOSS_PROBE = 0x17
+OP_PROBE_CHECK = 0x18
+OP_SEEK = 0x19
 OP_END = 0x1F
 
 # expected response modes
@@ -304,6 +308,8 @@ class Scenario:
             del self.stream_q[self.fed:]
             if mask & RESET_STREAM_OFF:
                 self.stream_on = False
+        elif mask & RESET_AXI:
+            self.model.reset_axi()
         self.emit(OP_RESET, mask, por, core, axi)
 
     def reset_settled(self, mask):
@@ -736,6 +742,7 @@ def backpressure(width):
     result = measurements(sc)
     assert [m["SEQ"] for m in result] == [0, 1, 3]
     assert all(m["LAG"] in (60, 61) for m in result)
+    meas_lost(sc)
 
     # samples far too fast: both overrun flags, cleared one at a time
     start = len(sc.stream_i)
@@ -755,6 +762,114 @@ def backpressure(width):
     return sc
 
 
+# Clearing writes placed around losses, as (cycles of stream delay before the dwell, cycles from
+# the NCO update learned on the dwell before). The manual ties neither the loss nor the serving of
+# a write to a cycle that the bench sees, so the offsets span the cycles where the losses of the
+# 1.1 RTL fall, and the bench fails if they stop reaching both sides of the loss. A delay of one
+# cycle before each dwell moves the loss against the AXI clock, so that writes one offset apart
+# fall on consecutive core cycles.
+PROBE_PLAN = [(1, offset) for offset in range(-13, 0)]
+
+
+def meas_lost(sc):
+    """STATUS.MEAS_LOST and the lost count of release 1.1, from a lost measurement on."""
+    status = tm.REG_STATUS
+    assert sc.model.meas_lost == 1 and not sc.stream_on
+
+    # the core reset clears MEAS_LOST and the lost count; the stream goes on from the last
+    # sample waited for, since the accesses after it let the bench send a few more
+    sc.reset(RESET_CORE)
+    sc.emit(OP_SEEK, sc.fed)
+    sc.read(status)
+    sc.read(tm.REG_MEAS_COUNT)
+    blocks = 16 + 4 * len(PROBE_PLAN) + 12
+    sc.add_signal(tm.FRAME + tm.LAGS * blocks + 200, amplitude=40, doppler=4.4, delay=30.7)
+    sc.configure(dwell_m1=0, prod_shift=2, mag_shift=4)
+    sc.stream(True)
+    sc.advance(sc.mid(0))
+    sc.meas_ready(0)
+
+    # two measurements fill the output and holding registers, and none is lost
+    sc.advance(sc.mid(5))
+    sc.read(status)
+    sc.read(tm.REG_MEAS_COUNT)
+
+    # the third is lost: counted once, and MEAS_LOST set
+    sc.advance(sc.mid(9))
+    assert sc.model.meas_lost == 1
+    sc.read(tm.REG_MEAS_COUNT)
+    sc.read(status)
+
+    # writes that leave it: a 0 in its bit, the other flags' bits, no strobe on byte 0
+    sc.write(status, 0x0)
+    sc.read(status)
+    sc.write(status, 0xFFFFFFF7)
+    sc.read(status)
+    sc.write(status, 0x00000008, strobe=0xE)
+    sc.read(status)
+    sc.write(status, 0xFFFFFFFF, strobe=0xE)
+    sc.read(status)
+
+    # and the write that clears it, with the strobe of byte 0 alone
+    sc.write(status, 0x00000008, strobe=0x1)
+    sc.read(status)
+    assert sc.model.read(status)[0] == 0
+
+    # the next loss sets it again, and an AXI reset keeps it and the counts
+    sc.advance(sc.mid(13))
+    sc.read(tm.REG_MEAS_COUNT)
+    sc.read(status)
+    sc.reset(RESET_AXI)
+    sc.sync()
+    sc.read(status)
+    sc.read(tm.REG_MEAS_COUNT)
+    sc.emit(OP_LEARN, sc.origin + sc.header(12) - 1)
+    sc.write(status, 0xFFFFFFFF)
+    sc.read(status)
+
+    # One clearing write against each later loss, with a read of MEAS_COUNT taken with it. The
+    # model leaves the probe's write out, since whether it is served before, in or after the
+    # loss's cycle is what the bench judges: a read that has not yet counted the loss needs
+    # MEAS_LOST set afterwards, and one probe must show the loss counted with the flag still set.
+    # The write after each probe clears the flag for certain.
+    block = 16
+    for slip, offset in PROBE_PLAN:
+        if slip:
+            sc.emit(OP_SLIP, slip)
+        lost, formed = sc.model.meas_lost, sc.model.meas_formed
+        sc.emit(OP_LOSS_PROBE, sc.origin + sc.header(block) - 1, offset,
+                lost | (min(lost + 1, tm.LOST_MAX) << 16), formed | ((formed + 1) << 16))
+        sc.advance(sc.mid(block + 1))
+        assert sc.model.meas_lost == lost + 1 and sc.model.meas_formed == formed + 1
+        sc.emit(OP_LEARN, sc.origin + sc.header(block) - 1)
+        sc.write(status, 0x00000008)
+        sc.read(status)
+        sc.read(tm.REG_MEAS_COUNT)
+        block += 4
+    sc.emit(OP_PROBE_CHECK, len(PROBE_PLAN))
+
+    # losses go on: the formed count and the sequence numbers count them
+    sc.advance(sc.mid(block + 1))
+    sc.read(status)
+    sc.read(tm.REG_MEAS_COUNT)
+    sc.meas_ready(1)
+    sc.advance(sc.header(block + 4) + 180)
+    sc.read(tm.REG_MEAS_COUNT)
+    sc.read(status)
+    sc.stream(False)
+    result = measurements(sc)[3:]
+    lost = sc.model.meas_lost
+    assert [m["SEQ"] for m in result] == [0, 1, lost + 2], [m["SEQ"] for m in result]
+
+    # the power-on reset clears it and both counts
+    assert sc.model.read(status)[0] == tm.STATUS_MEAS_LOST
+    sc.reset(RESET_POR)
+    sc.sync()
+    sc.read(status)
+    sc.read(tm.REG_MEAS_COUNT)
+    sc.read(tm.REG_ID)
+
+
 def full_scale_window(partition, flip):
     """Corner samples that the partition's mixer turns into one phase."""
     n = np.arange(tm.FRAME)
diff --git a/model/test_model.py b/model/test_model.py
index 988b56c..71878b7 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -123,6 +123,129 @@ def check_predictor():
         raise AssertionError("predictor after a gap gave %s" % (result,))
 
 
+def check_status_flags():
+    """STATUS[3:1] cycle by cycle: set, write 1 to clear with axi_wstrb[0], an event in the
+    cycle of the clearing write leaves its flag set, writing 0 leaves it."""
+    lost = tm.STATUS_MEAS_LOST
+    flags = tm.StatusFlags()
+    steps = [
+        # events, write data, write strobe, flags after
+        (lost, 0, 0, lost),
+        (0, 0, 0, lost),
+        (0, 0x00000000, 0xF, lost),
+        (0, 0xFFFFFFF7, 0xF, lost),
+        (0, 0x00000008, 0xE, lost),
+        (0, 0xFFFFFFFF, 0xE, lost),
+        (0, 0x00000008, 0x1, 0),
+        (lost, 0x00000008, 0xF, lost),
+        (0, 0x00000008, 0xF, 0),
+        (0, 0x00000008, 0xF, 0),
+        (tm.STATUS_SAMPLE_OVERRUN | lost, 0, 0, tm.STATUS_SAMPLE_OVERRUN | lost),
+        (0, 0x00000002, 0x1, lost),
+        (tm.STATUS_BLOCK_OVERRUN, 0x0000000E, 0x1, tm.STATUS_BLOCK_OVERRUN),
+        (lost, 0x0000000E, 0x1, lost),
+        (0, 0xFFFFFFFF, 0x1, 0),
+    ]
+    for index, (events, data, strobe, expected) in enumerate(steps):
+        if flags.cycle(events, data, strobe) != expected:
+            raise AssertionError("STATUS flags step %d gave %x, expected %x" % (index, flags.value, expected))
+    flags.cycle(lost)
+    flags.reset_axi()
+    if flags.value != lost:
+        raise AssertionError("axi_rst_n changed the STATUS flags")
+    flags.reset_core()
+    if flags.value != 0:
+        raise AssertionError("rst_n left STATUS flags set")
+
+
+def status(tracker):
+    return tracker.read(tm.REG_STATUS)[0]
+
+
+def check_lost_count():
+    """MEAS_COUNT[31:16] stops at 65,535 with MEAS_LOST set on every loss, [15:0] wraps,
+    and only a core reset clears the count and the flag."""
+    tracker = tm.Tracker()
+    tracker.meas_ready = 0
+    tracker.forming = [(0, word) for word in range(3)]
+    tracker.deliver()
+    if tracker.meas_lost != 1 or status(tracker) != tm.STATUS_MEAS_LOST or len(tracker.queue) != 2:
+        raise AssertionError("one loss: count %d, STATUS %x" % (tracker.meas_lost, status(tracker)))
+    if tracker.meas_count() != 1 << 16:
+        raise AssertionError("one loss: MEAS_COUNT %08x" % tracker.meas_count())
+    tracker.write(tm.REG_STATUS, 0x00000000)
+    tracker.write(tm.REG_STATUS, 0x00000008, strobe=0xE)
+    if status(tracker) != tm.STATUS_MEAS_LOST:
+        raise AssertionError("a write of 0 or without strobe 0 cleared MEAS_LOST")
+    tracker.write(tm.REG_STATUS, 0x00000008, strobe=0x1)
+    if status(tracker) != 0:
+        raise AssertionError("the clearing write left MEAS_LOST set")
+
+    # a loss in the cycle of the clearing write leaves it set
+    tracker.lose_measurement(write_data=0x8, write_strobe=0xF)
+    if tracker.meas_lost != 2 or status(tracker) != tm.STATUS_MEAS_LOST:
+        raise AssertionError("a loss in the cycle of the clearing write: STATUS %x" % status(tracker))
+
+    # up to the saturation and past it
+    tracker.forming = [(0, word) for word in range(tm.LOST_MAX - 3)]
+    tracker.deliver()
+    if tracker.meas_lost != tm.LOST_MAX - 1:
+        raise AssertionError("count %d short of saturation" % tracker.meas_lost)
+    tracker.write(tm.REG_STATUS, 0x8)
+    tracker.forming = [(0, 0)]
+    tracker.deliver()
+    if tracker.meas_count() >> 16 != 65535 or status(tracker) != tm.STATUS_MEAS_LOST:
+        raise AssertionError("the 65,535th loss: MEAS_COUNT %08x" % tracker.meas_count())
+    for _ in range(3):
+        tracker.write(tm.REG_STATUS, 0x8)
+        if status(tracker) != 0:
+            raise AssertionError("MEAS_LOST not cleared at saturation")
+        tracker.forming = [(0, 0), (0, 0)]
+        tracker.deliver()
+        if tracker.meas_count() >> 16 != 65535 or status(tracker) != tm.STATUS_MEAS_LOST:
+            raise AssertionError("a loss past saturation: MEAS_COUNT %08x, STATUS %x"
+                                 % (tracker.meas_count(), status(tracker)))
+    tracker.lose_measurement(write_data=0x8, write_strobe=0x1)
+    if tracker.meas_count() >> 16 != 65535 or status(tracker) != tm.STATUS_MEAS_LOST:
+        raise AssertionError("a loss past saturation in the cycle of the clearing write")
+
+    # the formed count wraps
+    tracker.meas_formed = 65537
+    if tracker.meas_count() != 0xFFFF0001:
+        raise AssertionError("MEAS_COUNT %08x with 65,537 formed" % tracker.meas_count())
+
+    # an AXI reset keeps both, a core reset clears both
+    tracker.reset_axi()
+    if tracker.meas_count() != 0xFFFF0001 or status(tracker) != tm.STATUS_MEAS_LOST:
+        raise AssertionError("axi_rst_n changed MEAS_COUNT or MEAS_LOST")
+    tracker.reset_core()
+    if tracker.meas_count() != 0 or status(tracker) != 0:
+        raise AssertionError("rst_n left MEAS_COUNT %08x, STATUS %x" % (tracker.meas_count(), status(tracker)))
+
+
+def check_sequence_with_losses():
+    """Lost measurements use their sequence numbers, modulo 1,024, and the formed count."""
+    tracker = tm.Tracker()
+    tracker.meas_ready = 0
+    dwells = 1030
+    for block in range(dwells):
+        tracker.finish_dwell(block)
+        tracker.deliver()
+    if tracker.meas_lost != dwells - 2 or tracker.meas_count() != ((dwells - 2) << 16) | dwells:
+        raise AssertionError("after %d dwells: MEAS_COUNT %08x" % (dwells, tracker.meas_count()))
+    tracker.meas_ready = 1
+    tracker.delivered.extend(tracker.queue)
+    tracker.queue = []
+    tracker.finish_dwell(dwells)
+    tracker.deliver()
+    seqs = [tm.unpack_measurement(word)["SEQ"] for word in tracker.delivered]
+    if seqs != [0, 1, dwells % 1024]:
+        raise AssertionError("sequence numbers %s" % seqs)
+    blocks = [tm.unpack_measurement(word)["BLOCK"] for word in tracker.delivered]
+    if blocks != [0, 1, dwells]:
+        raise AssertionError("blocks %s" % blocks)
+
+
 def main():
     rng = np.random.default_rng(5)
     failures = 0
@@ -133,6 +256,10 @@ def main():
         print("width %d: transform within %.2f units of numpy" % (width, worst))
     check_interpolation()
     check_predictor()
+    check_status_flags()
+    check_lost_count()
+    check_sequence_with_losses()
+    print("STATUS flags, lost count and sequence numbers as in release 1.1")
     if failures:
         print("MODEL TEST FAIL")
         return 1
diff --git a/model/tracker_model.py b/model/tracker_model.py
index 66715d4..0fc8478 100644
--- a/model/tracker_model.py
+++ b/model/tracker_model.py
@@ -35,6 +35,15 @@ MAP_END = 0x8000
 OKAY = 0
 SLVERR = 2
 
+# STATUS[3:1], set by their events and cleared by a write with axi_wstrb[0] and a 1 in the bit
+STATUS_SAMPLE_OVERRUN = 1 << 1
+STATUS_BLOCK_OVERRUN = 1 << 2
+STATUS_MEAS_LOST = 1 << 3
+STATUS_FLAGS = STATUS_SAMPLE_OVERRUN | STATUS_BLOCK_OVERRUN | STATUS_MEAS_LOST
+
+# MEAS_COUNT[31:16] stops here and holds until a core reset; [15:0] wraps
+LOST_MAX = 65535
+
 # sample positions, counted from the block's completion, after which the
 # broadcast has finished and the measurement has been formed at 21 cycles a sample
 BROADCAST_DONE = 126
@@ -308,6 +317,31 @@ def measure(cells, block, carrier, code_phase, dwell_m1, seq):
     }
 
 
+class StatusFlags:
+    """STATUS[3:1] over core cycles.
+
+    In each cycle a flag is set by its event and cleared by a write to STATUS with axi_wstrb[0]
+    high and a 1 in its bit, served in that cycle. An event in the cycle of the clearing write
+    leaves its flag set, and writing 0 to a bit leaves it as it is. rst_n and por_n clear the
+    flags, and axi_rst_n leaves them as they are.
+    """
+
+    def __init__(self):
+        self.value = 0
+
+    def reset_core(self):
+        self.value = 0
+
+    def reset_axi(self):
+        pass
+
+    def cycle(self, events=0, data=0, strobe=0):
+        """One core cycle with the given events and, with strobe not 0, the write served in it."""
+        clear = data & STATUS_FLAGS if strobe & 1 else 0
+        self.value = ((self.value & ~clear) | (events & STATUS_FLAGS)) & STATUS_FLAGS
+        return self.value
+
+
 class Tracker:
     """The tracker seen from its ports, one block at a time."""
 
@@ -328,8 +362,7 @@ class Tracker:
         self.dwell = 0
         self.scale = SCALE_RESET
         self.segment = 0
-        self.sample_overrun = 0
-        self.block_overrun = 0
+        self.flags = StatusFlags()
         self.window_i = []
         self.window_q = []
         self.sample_count = 0
@@ -351,6 +384,10 @@ class Tracker:
         self.busy_until = 0
         self.last_kind = None
 
+    def reset_axi(self):
+        """axi_rst_n resets the AXI domain alone: configuration, counters and flags are kept."""
+        self.flags.reset_axi()
+
     # samples and blocks
     def sample(self, sample_i, sample_q):
         self.window_i.append(int(sample_i))
@@ -438,7 +475,15 @@ class Tracker:
             elif len(self.queue) < 2:
                 self.queue.append(word)
             else:
-                self.meas_lost += 1
+                self.lose_measurement()
+
+    def lose_measurement(self, write_data=0, write_strobe=0):
+        """A measurement that finds the output and holding registers full. It is counted in
+        MEAS_COUNT[31:16], which stops at 65,535, and sets STATUS.MEAS_LOST, also once the count
+        has stopped. A clearing write to STATUS served in the same cycle, given by write_data and
+        write_strobe, leaves the flag set."""
+        self.meas_lost = min(self.meas_lost + 1, LOST_MAX)
+        self.flags.cycle(events=STATUS_MEAS_LOST, data=write_data, strobe=write_strobe)
 
     def set_meas_ready(self, level):
         for formed, _ in self.forming:
@@ -470,11 +515,7 @@ class Tracker:
         elif address == REG_SEGMENT:
             self.segment = merge(self.segment, 0x3)
         elif address == REG_STATUS:
-            clear = data & mask
-            if clear & 2:
-                self.sample_overrun = 0
-            if clear & 4:
-                self.block_overrun = 0
+            self.flags.cycle(data=data, strobe=strobe)
         elif address in (REG_ID, REG_BLOCK_COUNT, REG_HELD_COUNT, REG_MEAS_COUNT,
                          REG_MAP_COUNT, REG_CARRIER, REG_CODE_PHASE):
             pass
@@ -486,6 +527,10 @@ class Tracker:
             return SLVERR
         return OKAY
 
+    def meas_count(self):
+        """MEAS_COUNT: [15:0] measurements formed, wrapping, [31:16] lost, up to 65,535."""
+        return (self.meas_formed & 0xFFFF) | (min(self.meas_lost, LOST_MAX) << 16)
+
     def code_word(self, segment, bin_):
         re = int(self.code_re[segment, bin_]) & 0xFFFF
         im = int(self.code_im[segment, bin_]) & 0xFFFF
@@ -504,6 +549,10 @@ class Tracker:
         for done in self.map_blocks:
             if abs(done + BROADCAST_DONE - now) < 12:
                 raise ValueError("MAP_COUNT read too close to a broadcast end")
+        if address == REG_STATUS and not self.meas_ready:
+            for done in self.meas_times:
+                if abs(done - now) < 12:
+                    raise ValueError("STATUS read too close to a measurement that can be lost")
         if address in (REG_MEAS_COUNT, REG_CARRIER, REG_CODE_PHASE):
             for done in self.meas_times:
                 if abs(done - now) < 12:
@@ -522,13 +571,13 @@ class Tracker:
             return self.segment, OKAY
         if address == REG_STATUS:
             held = int(bool(self.control & 1) and not self.in_dwell and now >= self.busy_until)
-            return held | (self.sample_overrun << 1) | (self.block_overrun << 2), OKAY
+            return held | self.flags.value, OKAY
         if address == REG_BLOCK_COUNT:
             return self.block_count & 0xFFFF, OKAY
         if address == REG_HELD_COUNT:
             return self.held_count & 0xFFFF, OKAY
         if address == REG_MEAS_COUNT:
-            return (self.meas_formed & 0xFFFF) | ((self.meas_lost & 0xFFFF) << 16), OKAY
+            return self.meas_count(), OKAY
         if address == REG_MAP_COUNT:
             return broadcast & 0xFFFF, OKAY
         if address == REG_CARRIER:
