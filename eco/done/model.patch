--- a/model/sie_model.py
+++ b/model/sie_model.py
@@ -38,7 +38,11 @@
 ERROR_START = 1 << 3
 ERROR_UNRESOLVED = 1 << 4
 
-ID_VALUE = 0x53494501
+ID_VALUE = 0x53494502
+
+STATUS_BUSY = 1 << 0
+STATUS_DONE = 1 << 2
+
 CRC32C_POLYNOMIAL = 0x82F63B78
 
 
@@ -268,6 +272,33 @@
     return SetOutcome(False, results)
 
 
+# STATUS between passes, as reads see it
+
+@dataclass
+class Status:
+    busy: bool = False
+    done: bool = False
+
+    def start(self):
+        # a START while busy is ignored and leaves DONE as it is
+        if self.busy:
+            return False
+        self.busy = True
+        self.done = False
+        return True
+
+    def end(self):
+        self.busy = False
+        self.done = True
+
+    def core_reset(self):
+        self.busy = False
+        self.done = False
+
+    def word(self):
+        return (STATUS_BUSY if self.busy else 0) | (STATUS_DONE if self.done else 0)
+
+
 # job list
 
 @dataclass
@@ -295,7 +326,7 @@
             last_pass = 1 | int(last.outcome.overflow) << 1
         return {
             "ID": ID_VALUE,
-            "STATUS": 0,
+            "STATUS": STATUS_DONE,
             "JOB": 0,
             "PASS_COUNT": len(self.passes),
             "CAPACITY": self.capacity,
@@ -446,6 +477,7 @@
     crowd_hash = key_hash(crowd[0])
     crowd_slice = slice_value(crowd_hash, SLICE_LEVELS)
     check("unresolved-result", set(job_list.results), set(others[:200]))
+    check("unresolved-status", job_list.registers()["STATUS"], STATUS_DONE)
     check("unresolved-register", job_list.registers()["UNRESOLVED"],
           Job(JOB_SET, 3, path_of(crowd_hash, 3), SLICE_LEVELS, crowd_slice).encode())
     trail = []
@@ -469,6 +501,25 @@
             expected.append((JOB_SET, 3, bits, sibling))
     check("overflow-trail", trail, expected)
 
+    # DONE from a job list's end to the next START taken or core reset; CLEAR,
+    # an AHB reset and reads do not reach this register
+    status = Status()
+    words = [status.word()]
+    status.start()
+    words.append(status.word())
+    check("status-start-busy", status.start(), False)
+    status.end()
+    words.append(status.word())
+    status.start()
+    words.append(status.word())
+    status.core_reset()
+    words.append(status.word())
+    status.start()
+    status.end()
+    status.core_reset()
+    words.append(status.word())
+    check("status-done", words, [0, STATUS_BUSY, STATUS_DONE, STATUS_BUSY, 0, 0])
+
     check("decisions", [decide(1, 128, 1), decide(1, 129, 1), decide(2, 129, 1),
                         decide(3, 5000, 1), decide(2, 0, 5), decide(3, 5, 0)],
           [JOB_SET, JOB_PARTITION, JOB_PARTITION, JOB_SET, JOB_NONE, JOB_NONE])
