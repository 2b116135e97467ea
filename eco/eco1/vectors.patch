diff --git a/scripts/gen_vectors.py b/scripts/gen_vectors.py
index 512aa51..97f5161 100644
--- a/scripts/gen_vectors.py
+++ b/scripts/gen_vectors.py
@@ -6,6 +6,7 @@ import copy
 import json
 import math
 import pathlib
+import random
 import sys
 from concurrent.futures import ProcessPoolExecutor
 
@@ -590,6 +591,151 @@ def write_step_run(table):
     return [f"{name}_cln_p0.hex", f"{name}_cln_p0_odd.hex", f"{name}_step.hex", f"{name}_power.hex"]
 
 
+# -----------------------------------------------------------------------------
+# Step trim hold
+# -----------------------------------------------------------------------------
+# Feedback words alone, in segments, with the feedback idle while the
+# testbench writes CTRL and reads STEP between them. Every port starts a
+# window with loud words, the hold is set and a burst follows, det_enable is
+# set during the hold, and the hold falls with each window part filled. The
+# words after it complete the window to a mean of exactly TRIM_HI, so no step
+# falls, while a single held word taken, or a trim that drops the means of
+# the windows completed during the hold but takes the burst into its sums,
+# lowers every port's step. The last windows have means on either side of
+# both thresholds, one error power unit away, where a wrong square or sum
+# moves the step.
+HOLD_RUN = {
+    "name":      "trim_hold",
+    "registers": {"TRIM_CFG": "0x00000927", "TRIM_HI": "0x00000400", "TRIM_LO": "0x00000040"},
+    "seed":      2101,
+    "segments":  [
+        (0, [(256, "quiet"), (256, "loud"), (256, "middle"), (256, "quiet")]),
+        (0, [(32, "loud"), (80, "loud"), (128, "loud"), (176, "loud")]),
+        (model.CTRL_TRIM_HOLD, [(360, "burst"), (312, "burst"), (264, "burst"), (472, "burst")]),
+        (model.CTRL_TRIM_HOLD | model.CTRL_DET_ENABLE, [(64, "burst")] * 4),
+        (model.CTRL_DET_ENABLE, [(224, "at_high"), (176, "at_high"), (128, "at_high"), (80, "at_high")]),
+        (model.CTRL_DET_ENABLE, [(256, "quiet"), (256, "loud"), (256, "middle"), (256, "quiet")]),
+        (model.CTRL_DET_ENABLE, [(256, "over_high"), (256, "at_low"), (256, "under_low"), (256, "at_high")]),
+    ],
+}
+HOLD_LEVELS = {"quiet": (0, 400), "middle": (1000, 1400), "loud": (2200, 2600), "burst": (3600, 4400)}
+HOLD_SEGMENT = 2
+HOLD_RELEASE = 4
+
+# error power of each magnitude, and the smallest magnitude of each power
+HOLD_POWERS = [(error * error) >> 12 for error in range(8192)]
+HOLD_ERRORS = {power: error for error, power in reversed(list(enumerate(HOLD_POWERS)))}
+
+
+def window_total(kind, values):
+    """Sum of a window of 256 words whose mean is one unit from a threshold."""
+    high = values["TRIM_HI"]
+    low = values["TRIM_LO"]
+    return {"at_high": (high << 8) + 255, "over_high": (high + 1) << 8,
+            "at_low": low << 8, "under_low": (low << 8) - 1}[kind]
+
+
+def exact_errors(count, total, rng):
+    """count error magnitudes whose powers add up to total exactly.
+
+    Two magnitudes below 2,048 close the sum, since every power up to 1,023
+    belongs to one of them.
+    """
+    level = math.sqrt(4096 * total / count)
+    for _ in range(1000):
+        errors = [int(level * (0.8 + 0.4 * rng.random())) for _ in range(count - 2)]
+        rest = total - sum(HOLD_POWERS[error] for error in errors)
+        if 0 <= rest <= 2046:
+            first = min(rest, 1023)
+            errors += [HOLD_ERRORS[first], HOLD_ERRORS[rest - first]]
+            rng.shuffle(errors)
+            return errors
+    raise SystemExit(f"trim_hold: no {count} errors give a power sum of {total}")
+
+
+def hold_words(run, values):
+    """Feedback words of each segment, the ports taking turns.
+
+    A window piece completes the port's window, as the model's trim holds
+    it, to the sum of its kind.
+    """
+    rng = random.Random(run["seed"])
+    trim = model.StepTrim(values["TRIM_CFG"], values["TRIM_HI"], values["TRIM_LO"])
+    segments = []
+    for flags, ports in run["segments"]:
+        trim.hold = bool(flags & model.CTRL_TRIM_HOLD)
+        queues = []
+        for port, (count, kind) in enumerate(ports):
+            if kind in HOLD_LEVELS:
+                low, high = HOLD_LEVELS[kind]
+                errors = [low + int(rng.random() * (high - low + 1)) for _ in range(count)]
+            else:
+                if trim.hold or trim.counts[port] + count != model.FEEDBACK_WINDOW:
+                    raise SystemExit(f"trim_hold: {count} words leave port {port}'s window open")
+                errors = exact_errors(count, window_total(kind, values) - trim.sums[port], rng)
+            errors = [-error if rng.random() < 0.5 else error for error in errors]
+            queues.append([port << 14 | (error & 0x3FFF) for error in errors])
+        words = []
+        while any(queues):
+            for queue in queues:
+                if queue:
+                    words.append(queue.pop(0))
+        for word in words:
+            trim.feedback(word)
+        segments.append((flags, words))
+    return segments
+
+
+def hold_steps(segments, values, mode):
+    """STEP of every port after each segment.
+
+    mode "hold" is the specification, "taken" a trim that takes the held
+    words and drops the means of the windows completed during the hold, and
+    "ignored" a trim without the hold.
+    """
+    trim = model.StepTrim(values["TRIM_CFG"], values["TRIM_HI"], values["TRIM_LO"])
+    trim.steps = [model.TRIM_CFG_RESET & 0xF] * 4
+    enabled = False
+    results = []
+    for flags, words in segments:
+        if flags & model.CTRL_DET_ENABLE and not enabled:
+            trim.start()
+        enabled = bool(flags & model.CTRL_DET_ENABLE)
+        held = bool(flags & model.CTRL_TRIM_HOLD)
+        trim.hold = held and mode == "hold"
+        for word in words:
+            steps = list(trim.steps)
+            trim.feedback(word)
+            if held and mode == "taken":
+                trim.steps = steps
+        results.append(list(trim.steps))
+    return results
+
+
+def write_hold_run():
+    run = HOLD_RUN
+    name = run["name"]
+    values = registers(run)
+    segments = hold_words(run, values)
+    steps = hold_steps(segments, values, "hold")
+    taken = hold_steps(segments, values, "taken")
+    ignored = hold_steps(segments, values, "ignored")
+    if any(a == b for a, b in zip(steps[HOLD_SEGMENT], ignored[HOLD_SEGMENT])):
+        raise SystemExit(f"{name}: a trim without the hold gives a port the model's step after the hold's burst")
+    if any(a == b for a, b in zip(steps[HOLD_RELEASE], taken[HOLD_RELEASE])):
+        raise SystemExit(f"{name}: a trim that takes the held words into its sums gives a port the model's step "
+                         f"after the hold falls")
+    if steps[HOLD_SEGMENT + 1] != [values["TRIM_CFG"] & 0xF] * 4:
+        raise SystemExit(f"{name}: det_enable during the hold gives steps {steps[HOLD_SEGMENT + 1]}")
+
+    rows = [values["TRIM_CFG"], values["TRIM_HI"], values["TRIM_LO"], len(segments)]
+    for (flags, words), after in zip(segments, steps):
+        rows += [flags, len(words)] + words
+        rows.append(sum(step << 4 * port for port, step in enumerate(after)))
+    write_hex(CASES / f"{name}.hex", rows, 8, TOP_HEADER)
+    return [f"{name}.hex"]
+
+
 # -----------------------------------------------------------------------------
 # Lane bench runs
 # -----------------------------------------------------------------------------
@@ -935,6 +1081,7 @@ def main():
     written += write_saturate_run(table)
     written += write_split_run()
     written += write_step_run(table)
+    written += write_hold_run()
     written += write_lane_runs()
 
     for name in written:
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index dbfc79a..fcf0570 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -106,6 +106,7 @@ File                        Values    Contents
 ``nyquist_sat_assign.hex``  16        ``ASSIGN`` words, see section 3.6
 ``step_change_step.hex``    199       steady-state lengths and transients, see
                                       section 3.7
+``trim_hold.hex``           5,785     feedback segments and steps, see section 3.8
 ``suppression.txt``         --        model suppression, for information only
 ``lane_<run>_adc.hex``      clocks    lane input of clock i, see section 3.4
 ``lane_<run>_cln.hex``      clocks    lane outputs after edge i, see section 3.4
@@ -392,6 +393,69 @@ those streams equals an entry of its history and parity. On the model, the
 step taken one clock early differs from the accepted entry in the second
 pair of the transient, and two or more clocks early in its first pair.
 
+3.8 Step trim hold
+------------------
+
+Run ``wanted_channel`` starts by driving the step trim from ``trim_hold.hex``,
+with words that the generator defines itself, and its detector starts in
+segment 3 of that file. The words are sent in segments, one per clock with the
+ports in turn, and the feedback is idle between segments while the testbench
+writes ``CTRL`` and reads ``STEP`` of every port. The file starts with
+``TRIM_CFG`` (0x00000927: init 7, min 2, max 9), ``TRIM_HI`` (0x00000400) and
+``TRIM_LO`` (0x00000040), which the testbench writes first, and the number of
+segments. Each segment then holds the ``CTRL`` bits of the segment (bit 0
+``det_enable``, bit 2 ``trim_hold``, the other fields being the run's), the
+number of words N, the N feedback words, and the model's ``STEP`` of port p
+after them in bits [4p+3:4p].
+
+A word of a level has an error magnitude drawn evenly from the level's range
+and a random sign (Python's ``random.Random`` with seed 2101). The levels are
+quiet (0 to 400), middle (1,000 to 1,400), loud (2,200 to 2,600) and burst
+(3,600 to 4,400), whose mean error powers ``(err * err) >> 12`` are about 13,
+350, 1,400 and 3,900. The other words complete the port's window, as the
+model holds it, to an exact sum of error powers, and so to a mean one unit
+from a threshold:
+
+============= ============================= =======================
+Kind          Sum of the window             Step
+============= ============================= =======================
+``at_high``   256 ``TRIM_HI`` + 255         unchanged
+``over_high`` 256 (``TRIM_HI`` + 1)         falls
+``at_low``    256 ``TRIM_LO``               unchanged
+``under_low`` 256 ``TRIM_LO`` - 1           rises
+============= ============================= =======================
+
+Their magnitudes are drawn within 20% of the one whose power is the mean,
+and two magnitudes under 2,048 close the sum. The segments are listed below.
+
+======= ===================== ======================================================
+Segment ``CTRL`` bits         Words of ports 0, 1, 2 and 3
+======= ===================== ======================================================
+0       none                  256 quiet, 256 loud, 256 middle and 256 quiet
+1       none                  32, 80, 128 and 176 loud
+2       ``trim_hold``         360, 312, 264 and 472 burst
+3       ``trim_hold``,        64 burst each
+        ``det_enable``
+4       ``det_enable``        224, 176, 128 and 80 ``at_high``
+5       ``det_enable``        256 quiet, 256 loud, 256 middle and 256 quiet
+6       ``det_enable``        256 ``over_high``, ``at_low``, ``under_low`` and
+                              ``at_high``
+======= ===================== ======================================================
+
+Segment 0 moves every step but port 2's, and segment 1 starts a loud window on
+every port. The hold is set over a burst that would complete those windows and
+lower the steps, and ``det_enable`` rises during it, which sets every step to
+7. The hold falls with each window part filled, and segment 4 completes it to
+a mean of exactly ``TRIM_HI``, so no step falls, while a single burst word
+taken into the window would lower it. Segment 6 puts one window of each port
+one unit from a threshold, where a wrong error power or sum moves the step.
+The generator stops unless a trim without the hold gives every port another
+step after segment 2, a trim that takes the held words into its sums and
+drops the means of the windows completed during the hold gives every port
+another step after segment 4, and the steps after segment 3 all equal
+``TRIM_CFG.init``. It also stops when a window piece does not end its
+port's window.
+
 4. Model assumptions
 ====================
 
@@ -403,7 +467,12 @@ specification leaves room:
 * The refreshes of one port are taken 24 blocks apart for the later
   assignment.
 * The notch step written by the detector is ``TRIM_CFG.init`` of the run, since
-  no feedback words are modelled.
+  no feedback words are modelled. The feedback of ``wanted_channel``
+  (section 3.8) moves the steps, but that run assigns no channel.
+* In ``trim_hold.hex`` the trim starts from the reset step, 4 (the reset value
+  of ``TRIM_CFG.init``), with every sum and word count at 0, because no
+  feedback word reaches the top after the core reset before the first
+  segment.
 * A new ``PRED_CFG`` acts through the active setting loaded at edge a+1. The
   prediction is forced to 0, or released, from the pair sampled at edge a, and
   an update is taken only when the predictor is enabled in the clock after
