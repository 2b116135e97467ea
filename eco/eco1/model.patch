diff --git a/model/test_model.py b/model/test_model.py
index 2c7fd84..89e4622 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -215,6 +215,50 @@ def test_tone_pair_keeps_channel():
     assert overtaken > 0
 
 
+# -----------------------------------------------------------------------------
+# Step trim
+# -----------------------------------------------------------------------------
+def feedback_word(port, error):
+    return port << 14 | (error & 0x3FFF)
+
+
+def test_trim_hold_resumes_window():
+    loud = feedback_word(1, 2400)
+    quiet = feedback_word(1, -300)
+    burst = feedback_word(1, -8192)
+    plain = model.StepTrim(0x925)
+    held = model.StepTrim(0x925)
+
+    # a loud window lowers the step, and the next one starts loud
+    for _ in range(356):
+        plain.feedback(loud)
+        held.feedback(loud)
+    assert held.steps == [5, 4, 5, 5]
+
+    # held words are not taken, and det_enable still sets the step
+    held.hold = True
+    for _ in range(400):
+        held.feedback(burst)
+    held.start()
+    assert held.counts == [0, 100, 0, 0]
+    assert held.steps == [5] * 4
+
+    # the window resumes with the quiet words
+    held.hold = False
+    plain.start()
+    for _ in range(156):
+        plain.feedback(quiet)
+        held.feedback(quiet)
+    assert plain.steps == held.steps == [5] * 4
+    assert held.counts == [0] * 4 and held.sums == [0] * 4
+
+    # taking the held words instead lowers the step
+    taken = model.StepTrim(0x925)
+    for word in [loud] * 100 + [burst] * 100 + [quiet] * 56:
+        taken.feedback(word)
+    assert taken.steps == [5, 4, 5, 5]
+
+
 # -----------------------------------------------------------------------------
 # Plain run
 # -----------------------------------------------------------------------------
diff --git a/model/uic_model.py b/model/uic_model.py
index 1400c9a..f0820ba 100644
--- a/model/uic_model.py
+++ b/model/uic_model.py
@@ -45,6 +45,10 @@ TRIM_HI_RESET    = 0x00000400
 TRIM_LO_RESET    = 0x00000040
 DC_SHIFT_RESET   = 10
 
+# CTRL fields
+CTRL_DET_ENABLE  = 1 << 0
+CTRL_TRIM_HOLD   = 1 << 2
+
 
 # -----------------------------------------------------------------------------
 # Fixed-point helpers
@@ -767,8 +771,16 @@ class StepTrim:
         self.steps = [self.initial] * 4
         self.sums = [0] * 4
         self.counts = [0] * 4
+        self.hold = False
 
+    def start(self):
+        self.steps = [self.initial] * 4
+
+    # CTRL.trim_hold keeps every sum and word count as it is, so a window
+    # resumes where it stopped and no held word enters it.
     def feedback(self, word):
+        if self.hold:
+            return
         port = word >> 14 & 3
         error = wrap(word, 14)
         self.sums[port] += (error * error) >> 12
@@ -817,6 +829,7 @@ class Detector:
 
     def start(self):
         self.first = [True] * 4
+        self.trim.start()
 
     def settings_words(self, port, assigned, cleared):
         step = self.trim.steps[port]
