--- a/model/mrx_model.py	2026-12-20 20:33:25.362299104 +0000
+++ b/model/mrx_model.py	2026-12-20 20:34:03.596545301 +0000
@@ -308,6 +308,7 @@
         self.first_tti = True
         self.phase = WAITING
         self.current = None
+        self.closed = False
         self.current_id = 0
         self.next = None
         self.symbol = 0
@@ -387,6 +388,7 @@
             self._copy_point()
         self.phase = RUNNING
         self.current_id = tti & 0xFF
+        self.closed = False
         self.tti_count = (self.tti_count + 1) & 0xFFFF
         self.counters["tti_number"] = self.tti_count
         self.slot = 0
@@ -691,6 +693,11 @@
         target = self.sets[self.tti_count & 1]
         if target["state"] in ("WRITING", "FULL") and target["tti"] == self.tti_count:
             target["context"]["terms"][slot] = terms
+            # The slot-2 terms close a full TTI, so its set turns FULL here and the TTI is
+            # no longer the one in progress. A TTI cut before slot 2 waits for ds_tti_first.
+            if slot == 2 and target["state"] == "WRITING":
+                target["state"] = "FULL"
+                self.closed = True
 
     # -----------------------------------------------------------------------
     # Canceller
@@ -763,7 +770,8 @@
     # BIST
     # -----------------------------------------------------------------------
     def bist(self):
-        dropped = 1 if (self.current is not None and self.phase == RUNNING) else 0
+        dropped = 1 if (self.current is not None and self.phase == RUNNING
+                        and not self.closed) else 0
         dropped += sum(1 for buffer_set in self.sets if buffer_set["state"] in ("FULL", "READING"))
         self.counters["drop"] = min(0xFFFF, self.counters["drop"] + dropped)
         self.flags["bist_drop"] = 1
