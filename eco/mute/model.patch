diff -ru a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -33,6 +33,14 @@
 ``Ingress``                         the grid banks, slot banks and feed
                                     decisions
 ``run(beats, periods, ...)``        a whole run, as the test cases use it
+``mute_port(samples, changes)``     one converter port's samples with MUTE
+                                    changes at given sample boundaries
+``mute_lag_range(held)``            fewest and most samples after a MUTE
+                                    write's BVALID that keep the old setting,
+                                    with the converter clock held for
+                                    ``held`` periods before
+``mute_bound(above)``               the most such samples with the FIFO
+                                    ``above`` words over its start level
 ==================================  ============================================
 
 Samples at these interfaces are 32-bit integers with Q in bits 31:16 and I in
@@ -64,6 +72,16 @@
 Missed symbols         a beam with part of its symbol and a beam with none both
                        miss it, the late words are dropped, the next symbols
                        are fed, and a full grid bank holds a word back
+Mute port              muted samples are whole zero words, and the port gives
+                       every sample once, muted or not
+Mute bound             over every write and converter phase, 3 or 4 samples
+                       follow the old setting after BVALID, and the most is
+                       ``MUTE_BOUND``, which the bench's ``MUTE_BOUND`` equals
+Mute above start       each held converter period adds one old sample, up to
+                       7 or 8 at four words above the start level, a fourth
+                       held word overflows the FIFO at some phases and a fifth
+                       at all, and the bench's ``MUTE_FEWEST``, ``FIFO_WORDS``
+                       and ``HELD_WORDS`` agree
 =====================  ========================================================
 
 The rotator's worst error over 20,000 random inputs was 4.7 LSB, from the
diff -ru a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -3,6 +3,7 @@
 import math
 import os
 import random
+import re
 import sys
 
 import numpy as np
@@ -243,9 +244,78 @@
     assert abs(measured - expected) < 0.03, (measured, expected)
 
 
+def test_mute_port():
+    generator = random.Random(11)
+    samples = [generator.getrandbits(32) | 1 for _ in range(200)]
+    changes = [(20, True), (57, False), (58, True), (130, False)]
+    result = model.mute_port(samples, changes)
+    assert len(result) == len(samples)
+    for index, (sample, port) in enumerate(zip(samples, result)):
+        muted = (20 <= index < 57) or (58 <= index < 130)
+        assert port == (0 if muted else sample), index
+    assert model.mute_port(samples, []) == samples
+    assert model.mute_port(samples, [], muted=True) == [0] * len(samples)
+    assert model.mute_register(0x1234_56A5) == 0xA5
+
+
+def test_mute_bound():
+    fewest, most = model.mute_lag_range()
+    assert (fewest, most) == (3, model.MUTE_BOUND), (fewest, most)
+    assert model.MUTE_BOUND < model.FIFO_WORDS
+
+    # the bench holds the port to the same bound
+    assert bench_constant("MUTE_BOUND") == model.MUTE_BOUND, "bench bound differs from the model's"
+
+    # the start level leaves four words between a write and its read
+    writes, reads = model.fifo_reads(0, 4.5, 16)
+    for time, read in zip(writes, reads):
+        assert 3 * model.SAMPLE_CYCLES < read - time < 4 * model.SAMPLE_CYCLES
+
+
+def bench_constant(name):
+    bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tb", "umnak_tb.sv")
+    with open(bench) as text:
+        match = re.search(r"localparam int %s = (\d+);" % name, text.read())
+    assert match, "bench has no " + name
+    return int(match.group(1))
+
+
+def test_mute_above_start():
+    for above in range(5):
+        fewest, most = model.mute_lag_range(above)
+        assert (fewest, most) == (3 + above, model.mute_bound(above)), (above, fewest, most)
+    assert model.mute_bound(4) == model.FIFO_WORDS
+
+    # three held words never overflow, a fourth does at some phases and a
+    # fifth at every one
+    overflows = []
+    for held in (3, 4):
+        count = 0
+        for write_phase in range(model.SAMPLE_CYCLES):
+            for step in range(model.SAMPLE_CYCLES):
+                try:
+                    model.fifo_reads(write_phase, step + 0.5, 64, held)
+                except model.Unspecified:
+                    count += 1
+        overflows.append(count)
+    assert overflows[0] == 0 and 0 < overflows[1] < model.SAMPLE_CYCLES ** 2, overflows
+    try:
+        model.mute_lag_range(5)
+    except model.Unspecified:
+        pass
+    else:
+        raise AssertionError("no overflow with five held words")
+
+    # the bench's figures for its run above the start level
+    assert bench_constant("MUTE_FEWEST") == model.mute_lag_range()[0]
+    assert bench_constant("FIFO_WORDS") == model.FIFO_WORDS
+    assert 0 < bench_constant("HELD_WORDS") <= 3
+
+
 TESTS = [test_single_bin, test_constant, test_cordic, test_feed_order, test_unit_impulse_filter,
          test_framing_keeps_place,
-         test_missed_symbols, test_delay_follows_rate]
+         test_missed_symbols, test_delay_follows_rate, test_mute_port, test_mute_bound,
+         test_mute_above_start]
 
 
 if __name__ == "__main__":
diff -ru a/model/umnak_model.py b/model/umnak_model.py
--- a/model/umnak_model.py
+++ b/model/umnak_model.py
@@ -569,3 +569,115 @@
         "accepted": accepted,
         "left": len(beats) - position,
     }
+
+
+# Beam mute (beam mute ECO)
+
+MUTE_ADDRESS = 0x0024
+MUTE_BITS = 0xFF
+
+# Converter port timing behind the bridge, in core cycles. The MUTE register
+# and the bridge's acknowledge change on the same core edge, and the AXI side
+# sees the acknowledge on its next edge, two core cycles later, where BVALID
+# rises. The bit then passes the two stages of u_mute, so the first word
+# written with it is written on the third core edge after the register's.
+MUTE_RESPONSE_CYCLES = 2
+MUTE_STAGE_CYCLES = 3
+SAMPLE_CYCLES = 9
+FIFO_WORDS = 8
+FIFO_START_LEVEL = 2
+FIFO_SYNC_STAGES = 2
+HOLD_AFTER_READS = 4
+
+# Largest number of samples that the port gives with the old setting after
+# BVALID, while the FIFO runs at its start level (mute_lag_range). Each word
+# above that level adds one (mute_bound), and no fill exceeds the FIFO's depth.
+MUTE_BOUND = 4
+
+
+def mute_register(value):
+    """MUTE after a write of value; a core reset clears it."""
+    return value & MUTE_BITS
+
+
+def mute_port(samples, changes, muted=False):
+    """Samples of one converter port under mute changes.
+
+    changes lists (boundary, muted) in order, where boundary is the index of
+    the first sample that follows the new setting. A muted sample is a zero
+    word, and the port gives exactly as many samples as without mute.
+    """
+    result = []
+    position = 0
+    for index, sample in enumerate(samples):
+        while position < len(changes) and changes[position][0] <= index:
+            muted = changes[position][1]
+            position += 1
+        result.append(0 if muted else sample)
+    return result
+
+
+def fifo_reads(write_phase, dac_phase, words, held=0):
+    """Converter edges (in core cycles) that read words 0, 1, ... of the FIFO.
+
+    Words are written on core edges write_phase + 9 k. The converter clock's
+    rising edges come at dac_phase + 9 j, between core edges. The read side
+    sees the write pointer through its two synchronizer stages and starts
+    once it sees the start level. A clock held for held whole periods after
+    the fourth read leaves the FIFO that many words above its start level.
+    """
+    writes = [write_phase + SAMPLE_CYCLES * k for k in range(words)]
+    reads = []
+    edge = dac_phase
+    while len(reads) < words:
+        if len(reads) == HOLD_AFTER_READS:
+            edge += held * SAMPLE_CYCLES
+            held = 0
+        sampled = edge - FIFO_SYNC_STAGES * SAMPLE_CYCLES
+        seen = sum(1 for time in writes if time < sampled)
+        level = seen - len(reads)
+        if (reads and level > 0) or (not reads and level >= FIFO_START_LEVEL):
+            reads.append(edge)
+        elif reads:
+            raise Unspecified("underflow with a steady write side")
+        edge += SAMPLE_CYCLES
+
+    # The write side sees a read two core edges late, and a write that finds
+    # every word taken overflows.
+    for index, time in enumerate(writes):
+        seen = sum(1 for read in reads if read < time - FIFO_SYNC_STAGES)
+        if index - seen >= FIFO_WORDS:
+            raise Unspecified("overflow with a held converter clock")
+    return writes, reads
+
+
+def mute_lag(write_phase, dac_phase, register_edge, words=64, held=0):
+    """Samples at the port after BVALID that still follow the old setting."""
+    writes, reads = fifo_reads(write_phase, dac_phase, words, held)
+    response = register_edge + MUTE_RESPONSE_CYCLES
+    first_new = register_edge + MUTE_STAGE_CYCLES
+    return sum(1 for time, read in zip(writes, reads) if time < first_new and read > response)
+
+
+def mute_bound(above):
+    """Most old samples after BVALID with the FIFO standing above words over
+    its start level."""
+    return min(MUTE_BOUND + above, FIFO_WORDS)
+
+
+def mute_lag_range(held=0):
+    """Fewest and most old samples after BVALID over every phase that the
+    held clock leaves without an overflow."""
+    lags = []
+    for write_phase in range(SAMPLE_CYCLES):
+        for step in range(SAMPLE_CYCLES):
+            dac_phase = step + 0.5
+            try:
+                fifo_reads(write_phase, dac_phase, 64, held)
+            except Unspecified:
+                continue
+            for register_edge in range(200, 200 + 2 * SAMPLE_CYCLES):
+                lags.append(mute_lag(write_phase, dac_phase, register_edge, held=held))
+    if not lags:
+        raise Unspecified("overflow at every phase")
+    return min(lags), max(lags)
