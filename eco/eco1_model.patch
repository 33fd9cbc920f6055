diff -ruN a/model/acl_model.py b/model/acl_model.py
--- a/model/acl_model.py
+++ b/model/acl_model.py
@@ -20,6 +20,18 @@
 WRITE_CODE = 1
 WRITE_ACTION = 2
 
+INGRESS_ENTRIES = 16
+STATUS_COUNTERS = 8
+COUNTER_MASK = (1 << 32) - 1
+
+KEYS = 0
+HITS = 1
+MISSES = 2
+WRITES = 3
+DISPATCH_STALLS = 4
+CYCLES = 5
+KEY_DROPS = 6
+
 ACTION_MASK = (1 << 39) - 1
 
 
@@ -476,3 +488,61 @@
     assert (result.hit, result.rule) == expected, \
         "key %012x: merge gives %s, AND gives %s" % (key, (result.hit, result.rule), expected)
     return result
+
+
+# ----------------------------------------------------------------------------
+# Key port and status counters
+# ----------------------------------------------------------------------------
+
+ACCEPTED = "accepted"
+DROPPED = "dropped"
+IGNORED = "ignored"
+
+
+class KeyPort:
+    """Ingress FIFO admission, with status counters 0 (keys) and 6 (key_drops).
+
+    A key sampled at edge n finds room when fewer than 16 keys wait at edge n,
+    or when one of them leaves at edge n + 1 and the new key takes its place.
+    """
+
+    def __init__(self):
+        self.waiting = 0
+        self.counters = [0] * STATUS_COUNTERS
+
+    def core_reset(self):
+        self.waiting = 0
+        self.counters = [0] * STATUS_COUNTERS
+
+    def count(self, counter):
+        self.counters[counter] = (self.counters[counter] + 1) & COUNTER_MASK
+
+    def edge(self, offered, leaving, in_reset=False):
+        """One edge: a key offered or not, and whether a key leaves at the next.
+
+        A key that leaves with none waiting is a caller's error. Returns the
+        offered key's outcome, or None.
+        """
+        if in_reset:
+            self.waiting = 0
+            return IGNORED if offered else None
+        if leaving and self.waiting == 0:
+            raise ValueError("a key leaves an empty ingress FIFO")
+        outcome = None
+        if offered:
+            if self.waiting < INGRESS_ENTRIES or leaving:
+                outcome = ACCEPTED
+                self.count(KEYS)
+                self.waiting += 1
+            else:
+                outcome = DROPPED
+                self.count(KEY_DROPS)
+        if leaving:
+            self.waiting -= 1
+        return outcome
+
+    def read_status(self, counter):
+        """A status read; counter 7 is reserved and reads 0."""
+        if counter == KEY_DROPS + 1:
+            return 0
+        return self.counters[counter]
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -151,5 +151,49 @@
             gen_cases.check_config(case)
 
 
+# The leaving-key test was seen to fail on a scratch model that dropped a key
+# arriving as one leaves.
+class KeyPortTest(unittest.TestCase):
+
+    def full_port(self):
+        port = model.KeyPort()
+        for _ in range(model.INGRESS_ENTRIES):
+            self.assertEqual(port.edge(True, False), model.ACCEPTED)
+        return port
+
+    def test_full_fifo_drops_and_counts(self):
+        port = self.full_port()
+        for _ in range(5):
+            self.assertEqual(port.edge(True, False), model.DROPPED)
+        self.assertEqual(port.read_status(model.KEYS), 16)
+        self.assertEqual(port.read_status(model.KEY_DROPS), 5)
+
+    def test_key_takes_a_leaving_place(self):
+        port = self.full_port()
+        self.assertEqual(port.edge(True, True), model.ACCEPTED)
+        self.assertEqual(port.edge(True, False), model.DROPPED)
+        self.assertEqual(port.read_status(model.KEYS), 17)
+        self.assertEqual(port.read_status(model.KEY_DROPS), 1)
+
+    def test_keys_in_reset_are_not_counted(self):
+        port = self.full_port()
+        port.edge(True, False)
+        port.core_reset()
+        self.assertEqual(port.edge(True, False, in_reset=True), model.IGNORED)
+        self.assertEqual(port.edge(True, False), model.ACCEPTED)
+        self.assertEqual([port.read_status(counter) for counter in (model.KEYS, model.KEY_DROPS)], [1, 0])
+
+    def test_drops_wrap_and_counter_7_reads_0(self):
+        port = self.full_port()
+        port.counters[model.KEY_DROPS] = model.COUNTER_MASK
+        port.edge(True, False)
+        self.assertEqual(port.read_status(model.KEY_DROPS), 0)
+        self.assertEqual(port.read_status(model.KEY_DROPS + 1), 0)
+
+    def test_leaving_an_empty_fifo_fails(self):
+        with self.assertRaises(ValueError):
+            model.KeyPort().edge(False, True)
+
+
 if __name__ == "__main__":
     unittest.main()
