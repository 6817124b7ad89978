Function revision and STATUS[1] latencies in the model for release 1.2

diff --git a/model/kunene_model.py b/model/kunene_model.py
index 129f06f..17ca65f 100644
--- a/model/kunene_model.py
+++ b/model/kunene_model.py
@@ -2,9 +2,11 @@
 # Kunene-RTI reference model
 
 import argparse
+import math
 import os
 import sys
 from dataclasses import dataclass
+from fractions import Fraction
 
 CORE_ID = 5
 LANES_PER_WARP = 32
@@ -570,6 +572,81 @@ def run(launches, triangles, nodes, cull_mode, table, core_id=CORE_ID, events=No
     return Outcome(results, tests, hits, records_hit, events or {})
 
 
+# Register view
+
+ID_BLOCK = 0x4B52
+
+# Function revision of each release
+# Release 1.2 adds STATUS[1] and is the first to change the function.
+FUNCTION_REVISION = {"1.0": (1, 0), "1.1": (1, 0), "1.2": (1, 1)}
+RELEASE = "1.2"
+
+
+def id_value(revision):
+    major, minor = revision
+    return (ID_BLOCK << 16) | (major << 8) | minor
+
+
+@dataclass
+class IdleLatency:
+    core_period_ns: Fraction
+    fabric_period_ns: Fraction
+    core_edges: int
+    core_earliest_ns: Fraction
+    core_latest_ns: Fraction
+    first_load_edge: int
+    settled_load_edge: int
+    response_gap_edges: int
+    write_gap_edges: int
+
+    @property
+    def first_load_ns(self):
+        return self.first_load_edge * self.fabric_period_ns
+
+    @property
+    def settled_load_ns(self):
+        return self.settled_load_edge * self.fabric_period_ns
+
+    @property
+    def response_gap_ns(self):
+        return self.response_gap_edges * self.fabric_period_ns
+
+    @property
+    def extra_wait_ns(self):
+        return max(0, self.response_gap_edges - self.write_gap_edges) * self.fabric_period_ns
+
+
+def idle_latency(core_period_ns, fabric_period_ns):
+    # Time STATUS[1] from the fabric edge at which a CTRL write changes dispatch_enable.
+    # The chain is the same for a clear, which lets the flag rise once nothing is in flight,
+    # and for a set, which lowers it. A sample that lands on the edge of its input may take
+    # either value, so it counts as taken for the earliest figures and as missed for the latest.
+    core = Fraction(str(core_period_ns))
+    fabric = Fraction(str(fabric_period_ns))
+
+    # Count the enable synchronizer and idle_state on core_clk
+    core_edges = 3
+    core_earliest = (core_edges - 1) * core
+    core_latest = core_edges * core
+
+    # Count u_idle_sync and the read data register on s_axi_aclk
+    # Both ends are fabric edges, so the first sample is the first fabric edge at or after
+    # the core edge (earliest) or strictly after it (latest).
+    first_load = math.ceil(core_earliest / fabric) + 2
+    settled_load = math.floor(core_latest / fabric) + 3
+
+    # Relate the set's write edge to the write responses
+    # The set's response is taken no sooner than one fabric edge after its write edge, and a poll
+    # read accepted with or after the clear's response loads its data one fabric edge later.
+    # The register file takes its next write only after a response, so two write responses are
+    # at least three fabric edges apart.
+    response_gap = settled_load - 2
+    write_gap = 3
+
+    return IdleLatency(core, fabric, core_edges, core_earliest, core_latest, first_load,
+                       settled_load, response_gap, write_gap)
+
+
 # Case files
 
 META_FIELDS = ("n_launch", "n_tri", "n_node", "n_result", "cull_mode", "n_tests",
diff --git a/model/test_model.py b/model/test_model.py
index 7bbc0e6..568da7c 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -2,10 +2,12 @@
 
 import os
 import random
+import re
 import shutil
 import struct
 import subprocess
 import sys
+from fractions import Fraction
 
 import numpy as np
 import pytest
@@ -452,6 +454,90 @@ def test_producer_faults_are_rejected(table):
         model.run(rays + relaunch + other, tris, stalled, 0, table)
 
 
+# Register view
+
+def test_id_by_function_revision():
+    assert model.id_value(model.FUNCTION_REVISION["1.0"]) == 0x4B520100
+    assert model.id_value(model.FUNCTION_REVISION["1.1"]) == 0x4B520100
+    assert model.id_value(model.FUNCTION_REVISION["1.2"]) == 0x4B520101
+
+
+def test_id_matches_rtl():
+    with open(os.path.join(ROOT, "rtl", "axi_regs.sv")) as handle:
+        found = re.search(r"ID_VALUE = 32'h([0-9A-Fa-f_]+);", handle.read())
+    assert found, "no ID_VALUE in rtl/axi_regs.sv"
+    rtl_id = int(found.group(1).replace("_", ""), 16)
+    assert rtl_id == model.id_value(model.FUNCTION_REVISION[model.RELEASE])
+
+
+def test_idle_latency_at_design_clocks():
+    latency = model.idle_latency(1.0, 2.0)
+    assert latency.core_edges == 3
+    assert (latency.core_earliest_ns, latency.core_latest_ns) == (2, 3)
+    assert (latency.first_load_edge, latency.first_load_ns) == (3, 6)
+    assert (latency.settled_load_edge, latency.settled_load_ns) == (4, 8)
+    assert (latency.response_gap_edges, latency.response_gap_ns) == (2, 4)
+    assert latency.extra_wait_ns == 0
+
+
+def test_idle_latency_with_slow_core():
+    latency = model.idle_latency(2.5, 2.0)
+    assert (latency.core_earliest_ns, latency.core_latest_ns) == (5, Fraction(15, 2))
+    assert (latency.first_load_edge, latency.first_load_ns) == (5, 10)
+    assert (latency.settled_load_edge, latency.settled_load_ns) == (6, 12)
+    assert latency.response_gap_edges == 4
+    assert latency.extra_wait_ns == 2
+
+
+def simulate_idle_flag(core, fabric, offset, on_edge_taken):
+    # Step the flops from CTRL to the read data register through the edges of both clocks,
+    # after a write that changes dispatch_enable at time 0. Return the time at which
+    # idle_state changes and the fabric edges whose read loads show the new value.
+    horizon = 8 * (core + fabric)
+    core_edges = {offset + k * core for k in range(int(horizon / core) + 1)}
+    fabric_edges = {k * fabric for k in range(int(horizon / fabric) + 1)}
+    enable_sync = [0, 0]
+    idle_state = 0
+    idle_sync = [0, 0]
+    idle_time = None
+    shown = []
+    for time in sorted(core_edges | fabric_edges):
+        new_idle_state = idle_state
+        if time in core_edges:
+            taken = time > 0 or on_edge_taken
+            new_idle_state = enable_sync[1]
+            enable_sync = [1 if taken else 0, enable_sync[0]]
+            if new_idle_state and idle_time is None:
+                idle_time = time
+        if time in fabric_edges and time > 0:
+            landed = new_idle_state != idle_state
+            sample = new_idle_state if landed and on_edge_taken else idle_state
+            if idle_sync[1]:
+                shown.append(int(time / fabric))
+            idle_sync = [sample, idle_sync[0]]
+        idle_state = new_idle_state
+    return idle_time, shown
+
+
+@pytest.mark.parametrize("core, fabric", [(1, 2), (Fraction(5, 2), 2), (Fraction(4, 3), 2),
+                                          (1, 4), (Fraction(3, 4), 2)])
+def test_idle_latency_matches_edge_simulation(core, fabric):
+    core, fabric = Fraction(core), Fraction(fabric)
+    offsets = {core * k / 64 for k in range(64)}
+    offsets |= {(m * fabric - j * core) % core for m in range(8) for j in (2, 3)}
+    times = []
+    first = []
+    for offset in sorted(offsets):
+        for on_edge_taken in (False, True):
+            idle_time, shown = simulate_idle_flag(core, fabric, offset, on_edge_taken)
+            times.append(idle_time)
+            first.append(shown[0])
+            assert shown == list(range(shown[0], shown[0] + len(shown)))
+    latency = model.idle_latency(core, fabric)
+    assert (min(times), max(times)) == (latency.core_earliest_ns, latency.core_latest_ns)
+    assert (min(first), max(first)) == (latency.first_load_edge, latency.settled_load_edge)
+
+
 # Generated cases
 
 def test_every_case_is_present():
