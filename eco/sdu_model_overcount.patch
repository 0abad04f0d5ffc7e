--- a/model/sdu_model.py
+++ b/model/sdu_model.py
@@ -1,7 +1,7 @@
 """Lizardite-SDU reference model"""
 
 from collections import Counter as Multiset
-from dataclasses import dataclass
+from dataclasses import dataclass, field
 
 COUNT_MAX = (1 << 20) - 1
 COUNTERS = 2048
@@ -10,7 +10,7 @@
 ERROR_COUNT_MAX = (1 << 32) - 1
 
 IDLE, ARMED, FIRED, POISONED = 0, 1, 2, 3
-CODE_THRESHOLD, CODE_ECC = 0, 1
+CODE_THRESHOLD, CODE_ECC, CODE_OVERCOUNT = 0, 1, 2
 CLASS_ERROR = 3
 
 OP_ARM, OP_DISARM, OP_READ, OP_INJECT = 1, 2, 3, 4
@@ -126,6 +126,61 @@
     task: int
     index: int
     source: int
+    # every source that the fire can carry when the unit chooses the order of the updates
+    sources: tuple = ()
+
+
+@dataclass
+class Window:
+    """Updates of one counter from ingress ports since the last barrier."""
+    start: Counter
+    starts: frozenset
+    lanes: dict = field(default_factory=dict)
+    overcount: Fire = None
+    uncorrectable: Fire = None
+
+
+class OrderError(Exception):
+    """The order that the unit chooses decides a result that a case needs exactly."""
+
+
+def admission_outcomes(start, lanes):
+    """Every (state, count, source of an over-count) that an admission order of the lanes gives.
+
+    The unit keeps the order of each ingress port and interleaves the ports freely. Only a
+    counter that is fired, or armed without rearm, depends on that order.
+    """
+    if start.state == FIRED:
+        firsts = [next(((incr, source) for incr, source in lane if incr), None) for lane in lanes]
+        if not any(firsts):
+            return {(FIRED, start.count, None)}
+        return {(POISONED, min(start.count + incr, COUNT_MAX), source) for incr, source in filter(None, firsts)}
+    total = start.count + sum(incr for lane in lanes for incr, _ in lane)
+    if total < start.threshold:
+        return {(ARMED, total, None)}
+    memo = {}
+
+    # Walk the interleavings up to the fire, then the fired counter takes the first non-zero increment
+    def visit(positions, count):
+        if positions in memo:
+            return memo[positions]
+        results = set()
+        for number, lane in enumerate(lanes):
+            position = positions[number]
+            if position == len(lane):
+                continue
+            incr = lane[position][0]
+            following = positions[:number] + (position + 1,) + positions[number + 1:]
+            if count + incr < start.threshold:
+                results |= visit(following, count + incr)
+                continue
+            fired = Counter(count=min(count + incr, COUNT_MAX), state=FIRED)
+            rest = [lane[position:] for lane, position in zip(lanes, following)]
+            results |= admission_outcomes(fired, rest)
+        memo[positions] = results
+        return results
+
+    return visit((0,) * len(lanes), start.count)
 
 
 class SduModel:
@@ -152,21 +207,49 @@
         self.pending_inject = {}
         self.refires = []
         self.fires = []
+        self.windows = {}
+        self.alternatives = {}
+        self.retired_offsets = []
+        self.errlog_wanted = 0
+        self.count_choices = None
+        self.errlog_sources = None
 
     # Counter updates
 
-    def update(self, index, incr, source, settle=True):
+    def update(self, index, incr, source, settle=True, port=None):
         """Apply one notification; return the fires that it causes.
 
         With settle=False a rearmed counter fires once and its re-fire waits in
         the re-fire queue, behind updates that the partition had already admitted.
+        With a port, the update joins the updates of its counter from other ports
+        since the last barrier, which the unit may admit in another order.
         """
+        fires = []
+        if port is None:
+            self._close(index)
+        if not self._touch(index, source, fires):
+            self._join(index, port, incr, source)
+            fires += self._merge(index, incr, source, settle)
+        elif index not in self.windows:
+            self._join(index, port, incr, source)
+            self.windows[index].uncorrectable = fires[-1]
+            fires[-1].sources = (source,)
+        if port is None:
+            self._close(index)
+        return fires
+
+    def _merge(self, index, incr, source, settle):
         counter = self.counters[index]
         fires = []
-        if self._touch(index, source, fires):
-            return fires
         if counter.state == POISONED:
             return fires
+        if counter.state == FIRED and incr:
+            fire = Fire(CODE_OVERCOUNT, CLASS_ERROR, counter.task, index, source)
+            self._fire(fire, fires)
+            self.windows[index].overcount = fire
+            counter.count = min(counter.count + incr, COUNT_MAX)
+            counter.state = POISONED
+            return fires
         if counter.state in (IDLE, FIRED):
             counter.count = min(counter.count + incr, COUNT_MAX)
             return fires
@@ -187,6 +270,78 @@
             counter.state = FIRED
         return fires
 
+    # Order of updates from several ports
+    # The model applies updates in the order of the case. Where the unit may admit
+    # them in another order, each counter keeps the (state, count, offset) triples
+    # that some order gives, offset being its error fires less the model's.
+
+    def _join(self, index, port, incr, source):
+        window = self.windows.get(index)
+        if window is None:
+            counter = self.counters[index]
+            start = Counter(count=counter.count, threshold=counter.threshold, rearm=counter.rearm,
+                            state=counter.state)
+            starts = self.alternatives.get(index, {(counter.state, counter.count, 0)})
+            window = self.windows[index] = Window(start, starts)
+
+        # The first update of each port may be the one that read the uncorrectable word
+        uncorrectable = window.uncorrectable
+        if uncorrectable and port not in window.lanes:
+            uncorrectable.sources = tuple(sorted(set(uncorrectable.sources) | {source}))
+        window.lanes.setdefault(port, []).append((incr, source))
+
+    def _close(self, index):
+        window = self.windows.pop(index, None)
+        if window is None:
+            return
+        counter = self.counters[index]
+        lanes = [window.lanes[port] for port in sorted(window.lanes, key=str)]
+        total = sum(incr for lane in lanes for incr, _ in lane)
+        logged = window.overcount is not None
+        results = set()
+        sources = set()
+        for state, count, offset in window.starts:
+            if state == IDLE:
+                results.add((IDLE, min(count + total, COUNT_MAX), offset))
+            elif state == POISONED:
+                results.add((POISONED, count, offset))
+            elif state == ARMED and window.start.rearm:
+                assert (state, count, offset) == (window.start.state, window.start.count, 0)
+                results.add((counter.state, counter.count, 0))
+            else:
+                start = Counter(count=count, threshold=window.start.threshold, state=state)
+                for final, final_count, source in admission_outcomes(start, lanes):
+                    results.add((final, final_count, offset + (source is not None) - logged))
+                    if source is not None:
+                        sources.add(source)
+        assert (counter.state, counter.count, 0) in results
+        if logged and len(sources) > 1:
+            window.overcount.sources = tuple(sorted(sources))
+        if len(results) > 1:
+            self.alternatives[index] = frozenset(results)
+        else:
+            self.alternatives.pop(index, None)
+
+    def _retire(self, index):
+        """Keep the error fires that the order left open when a counter starts afresh."""
+        offsets = frozenset(offset for _, _, offset in self.alternatives.pop(index, ()))
+        if len(offsets) > 1:
+            self.retired_offsets.append(offsets)
+
+    def barrier(self):
+        """Every update sent so far is admitted ahead of every later one."""
+        for index in list(self.windows):
+            self._close(index)
+
+    def error_offsets(self):
+        """Every difference between the error fires of some order and those of the model, all updates admitted."""
+        self.barrier()
+        sums = {0}
+        groups = [frozenset(offset for _, _, offset in group) for group in self.alternatives.values()]
+        for offsets in groups + self.retired_offsets:
+            sums = {total + offset for total in sums for offset in offsets}
+        return sums
+
     def settle_refires(self):
         """Run the queued re-fires, each an update of increment 0 with its fire's source."""
         fires = []
@@ -200,6 +355,7 @@
         self.fires.append(fire)
         if fire.cls == CLASS_ERROR:
             self.error_count = min(self.error_count + 1, ERROR_COUNT_MAX)
+            self.errlog_wanted += 1
             if len(self.errlog) < ERRLOG_DEPTH:
                 self.errlog.append(fire)
         else:
@@ -219,6 +375,7 @@
         if status != "double":
             return False
         counter.clear(POISONED)
+        self._retire(index)
         self._fire(Fire(CODE_ECC, CLASS_ERROR, 0, index, source), fires)
         return True
 
@@ -245,6 +402,7 @@
         """Run a CNT_COMMAND; return pslverr."""
         counter = self.counters[index]
         fires = []
+        self._close(index)
         if op == OP_ARM:
             threshold = self.config & COUNT_MAX
             cls = self.config >> 30 & 3
@@ -258,15 +416,21 @@
             counter.cls = cls
             counter.rearm = self.control & 1
             counter.state = ARMED
+            self._retire(index)
             return 0
         if op == OP_DISARM:
             if self._touch(index, 0, fires):
                 return 0
             counter.state = IDLE
+            if index in self.alternatives:
+                self.alternatives[index] = frozenset((IDLE, count, offset)
+                                                     for _, count, offset in self.alternatives[index])
             return 0
         if op == OP_READ:
             self._touch(index, 0, fires)
             self.count_reg = counter.count | counter.state << 20 | counter.rearm << 22
+            triples = self.alternatives.get(index, [(counter.state, counter.count, 0)])
+            self.count_choices = sorted({count | state << 20 | counter.rearm << 22 for state, count, _ in triples})
             self.settings_reg = counter.threshold | counter.task << 20 | counter.cls << 30
             return 0
         if op == OP_INJECT:
@@ -322,8 +486,12 @@
         if addr == ERRLOG_POP:
             if not self.errlog:
                 return 0, 0
+            if self.error_offsets() != {0}:
+                raise OrderError("the error log is read while the order of updates decides what it holds")
             fire = self.errlog.pop(0)
+            self.errlog_wanted = len(self.errlog)
             self.errlog_source = fire.source
+            self.errlog_sources = list(fire.sources) or [fire.source]
             return 0, 1 << 31 | fire.code << 21 | fire.task << 11 | fire.index
         if addr == ERRLOG_SOURCE:
             return 0, self.errlog_source
@@ -335,6 +503,21 @@
 
     # Views for the expected results
 
+    def read_choices(self, addr):
+        """Every value that a read may return where the order of updates decides it, else None."""
+        addr &= 0xFFC
+        choices = None
+        if addr == CNT_COUNT:
+            choices = self.count_choices
+        elif addr == ERRLOG_SOURCE:
+            choices = self.errlog_sources
+        elif addr == ERRLOG_LEVEL:
+            choices = sorted({min(max(self.errlog_wanted + offset, 0), ERRLOG_DEPTH) for offset in self.error_offsets()})
+        elif addr == ERROR_COUNT:
+            choices = sorted({min(max(self.error_count + offset, 0), ERROR_COUNT_MAX)
+                              for offset in self.error_offsets()})
+        return choices if choices and len(choices) > 1 else None
+
     def counter_registers(self, index):
         """CNT_COUNT and CNT_SETTINGS that a read command of this counter gives."""
         counter = self.counters[index]
@@ -402,6 +585,104 @@
     assert fires[0].cls == CLASS_ERROR and model.counters[6].state == POISONED
     assert model.apb_read(ERRLOG_POP)[1] == 1 << 31 | 1 << 21 | 6
     assert model.apb_read(ERRLOG_SOURCE)[1] == 0xABCD
+
+    # Over-count of a fired counter: one error fire, the increment added, settings kept, state poisoned
+    model.apb_write(CNT_INDEX, 22)
+    model.apb_write(CNT_CONFIG, 4 | 33 << 20 | 2 << 30)
+    model.apb_write(CNT_CONTROL, 0)
+    model.apb_write(CNT_COMMAND, OP_ARM)
+    assert len(model.update(22, 6, 7)) == 1
+    assert model.update(22, 0, 8) == [] and model.counters[22].count == 6
+    fires = model.update(22, 1, 9) + model.update(22, 5, 10)
+    assert [(f.code, f.cls, f.task, f.index, f.source) for f in fires] == [(CODE_OVERCOUNT, CLASS_ERROR, 33, 22, 9)]
+    assert model.counters[22].data() == 7 | 4 << 20 | 33 << 40 | 2 << 50 | POISONED << 53
+    assert model.apb_read(ERRLOG_POP)[1] == 1 << 31 | 2 << 21 | 33 << 11 | 22
+    assert model.apb_read(ERRLOG_SOURCE)[1] == 9
+
+    # Disarm of an over-counted counter keeps its fields
+    model.apb_write(CNT_COMMAND, OP_DISARM)
+    assert model.update(22, 3, 11) == [] and model.counters[22].data() == 10 | 4 << 20 | 33 << 40 | 2 << 50
+
+    # Over-count that saturates
+    model.apb_write(CNT_INDEX, 26)
+    model.apb_write(CNT_CONFIG, 0xFFFF0 | 34 << 20 | 1 << 30)
+    model.apb_write(CNT_COMMAND, OP_ARM)
+    model.update(26, 0xFFFF8, 12)
+    assert len(model.update(26, 0x10, 13)) == 1 and model.counters[26].count == COUNT_MAX
+    assert model.counters[26].state == POISONED and model.counters[26].threshold == 0xFFFF0
+
+    # Ports meet on a fired counter: each first non-zero update of a port can over-count
+    model.apb_write(CNT_INDEX, 30)
+    model.apb_write(CNT_CONFIG, 3 | 35 << 20)
+    model.apb_write(CNT_COMMAND, OP_ARM)
+    model.update(30, 3, 14, port=0)
+    model.barrier()
+    errors = model.error_count
+    for port, incr, source in ((0, 0, 15), (0, 2, 16), (1, 5, 17), (2, 0, 18), (0, 4, 19)):
+        model.update(30, incr, source, port=port)
+    model.barrier()
+    assert model.error_count == errors + 1 and model.alternatives[30] == {(POISONED, 5, 0), (POISONED, 8, 0)}
+    model.apb_write(CNT_COMMAND, OP_READ)
+    assert model.read_choices(CNT_COUNT) == [POISONED << 20 | 5, POISONED << 20 | 8]
+    while model.apb_read(ERRLOG_POP)[1] & 0x7FF != 30:
+        pass
+    assert model.read_choices(ERRLOG_SOURCE) == [16, 17]
+
+    # Ports meet on an armed counter: the fire can come early or late in the updates
+    model.apb_write(CNT_INDEX, 34)
+    model.apb_write(CNT_CONFIG, 1 | 35 << 20)
+    model.apb_write(CNT_COMMAND, OP_ARM)
+    for port, incr, source in ((0, 1, 20), (0, 2, 21), (1, 3, 22)):
+        model.update(34, incr, source, port=port)
+    model.barrier()
+    assert {count for _, count, _ in model.alternatives[34]} == {3, 4}
+    assert model.errlog[-1].sources == (20, 21, 22)
+
+    # Ports meet where the order decides whether an over-count happens at all
+    model.apb_write(CNT_INDEX, 38)
+    model.apb_write(CNT_CONFIG, 5 | 35 << 20)
+    model.apb_write(CNT_COMMAND, OP_ARM)
+    model.update(38, 3, 23, port=0)
+    model.barrier()
+    for port, incr, source in ((0, 2, 24), (1, 1, 25)):
+        model.update(38, incr, source, port=port)
+    model.barrier()
+    assert model.alternatives[38] == {(POISONED, 6, 0), (FIRED, 6, -1)}
+    count = model.error_count
+    assert model.read_choices(ERROR_COUNT) == [count - 1, count]
+    model.update(38, 1, 26, port=2)
+    model.barrier()
+    assert model.alternatives[38] == {(POISONED, 6, 0), (POISONED, 7, 0)} and model.read_choices(ERROR_COUNT) is None
+    model.apb_write(CNT_INDEX, 42)
+    model.apb_write(CNT_COMMAND, OP_ARM)
+    model.update(42, 3, 27, port=0)
+    model.barrier()
+    for port, incr, source in ((0, 2, 28), (1, 1, 29)):
+        model.update(42, incr, source, port=port)
+    model.apb_write(CNT_COMMAND, OP_ARM)
+    assert model.retired_offsets == [{-1, 0}] and model.read_choices(ERROR_COUNT) == [count, count + 1]
+    try:
+        model.apb_read(ERRLOG_POP)
+        raise AssertionError("a log read that the order decides went unnoticed")
+    except OrderError:
+        pass
+
+    # Ports meet on a fired counter whose word has two bits in error: one code-1 fire, from the first of any port
+    model = SduModel()
+    model.apb_write(CNT_INDEX, 46)
+    model.apb_write(CNT_CONFIG, 2 | 36 << 20)
+    model.apb_write(CNT_COMMAND, OP_ARM)
+    model.update(46, 2, 30, port=0)
+    model.barrier()
+    model.apb_write(CNT_CONTROL, 4 << 8 | 1 << 14 | 9 << 16 | 1 << 22)
+    model.apb_write(CNT_COMMAND, OP_INJECT)
+    model.evict_partition(2)
+    for port, incr, source in ((1, 0, 31), (1, 3, 32), (2, 5, 33), (3, 1, 34)):
+        model.update(46, incr, source, port=port)
+    model.barrier()
+    assert model.error_count == 1 and model.counters[46].data() == POISONED << 53
+    assert model.apb_read(ERRLOG_POP)[1] == 1 << 31 | 1 << 21 | 46
+    assert model.read_choices(ERRLOG_SOURCE) == [31, 33, 34]
     print("sdu_model self-test passed")
 
 
