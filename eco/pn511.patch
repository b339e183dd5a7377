diff -ruN base/design.json src/design.json
--- base/design.json	2026-12-25 10:49:43.538225715 +0000
+++ src/design.json	2026-12-25 11:31:52.819079390 +0000
@@ -70,9 +70,9 @@
     "plusargs": [
       "+case=workload",
       "+case=move",
-      "+case=placement",
+      "+case=placement,echo",
       "+case=move_reset",
-      "+case=registers,spacing,resets",
+      "+case=registers,spacing,resets,pn_drop",
       "+case=resets +verilator+rand+reset+2 +verilator+seed+3",
       "+test=reset_min +verilator+rand+reset+2 +verilator+seed+1",
       "+test=reset_min +verilator+rand+reset+1",
diff -ruN base/model/check_model.py src/model/check_model.py
--- base/model/check_model.py	2026-12-25 10:49:43.529543777 +0000
+++ src/model/check_model.py	2026-12-25 11:31:52.819637895 +0000
@@ -12,6 +12,9 @@
 
 failures = []
 
+# ATSC A/53 Part 2, RF/Transmission System Characteristics, data field sync (PN511)
+STANDARD_PN511_START = "0000 0001 0111 1111 1100 1010 1010 1110"
+
 
 def check(condition, label):
     print(f"{'ok  ' if condition else 'FAIL'} {label}")
@@ -20,16 +23,18 @@
 
 
 def pn_sequence():
-    register = [0, 1, 0, 0, 0, 0, 0, 0, 0]
+    register = [0, 0, 0, 0, 0, 0, 0, 1, 0]
     values = []
     for _ in range(1022):
         values.append(1 if register[0] else -1)
-        entering = register[0] ^ register[2] ^ register[3] ^ register[5] ^ register[6] ^ register[8]
+        entering = register[0] ^ register[1] ^ register[3] ^ register[4] ^ register[6] ^ register[7]
         register = register[1:] + [entering]
     return np.array(values)
 
 
 def pn_checks():
+    typed = np.array([1 if bit == "1" else -1 for bit in STANDARD_PN511_START.replace(" ", "")])
+    check(np.array_equal(model.PN511[:32], typed), "PN511 begins with the standard's 32 values")
     reference = pn_sequence()
     check(np.array_equal(model.PN511, reference[:511]), "PN511 matches the shift register of the specification")
     check(np.array_equal(reference[:511], reference[511:]), "PN511 repeats after 511 steps")
diff -ruN base/model/dfe_model.py src/model/dfe_model.py
--- base/model/dfe_model.py	2026-12-25 10:49:43.529616683 +0000
+++ src/model/dfe_model.py	2026-12-25 10:55:07.217984706 +0000
@@ -88,11 +88,11 @@
 
 
 def pn511():
-    state = 0b0_1000_0000
+    state = 0b0_0000_0010
     bits = []
     for _ in range(511):
         bits.append((state >> 8) & 1)
-        feedback = (state >> 8) ^ (state >> 6) ^ (state >> 5) ^ (state >> 3) ^ (state >> 2) ^ state
+        feedback = (state >> 8) ^ (state >> 7) ^ (state >> 5) ^ (state >> 4) ^ (state >> 2) ^ (state >> 1)
         state = ((state << 1) | (feedback & 1)) & 0x1FF
     return np.array([1 if bit else -1 for bit in bits], dtype=np.int64)
 
diff -ruN base/model/make_cases.py src/model/make_cases.py
--- base/model/make_cases.py	2026-12-25 10:49:43.529682457 +0000
+++ src/model/make_cases.py	2026-12-25 11:56:40.259842380 +0000
@@ -24,6 +24,11 @@
 COVERED_ECHOES = {1: 0.08, 3: -0.03, -40: 0.06, 150: 0.07, 400: -0.04}
 MOVE_ECHOES = {1: 0.03, -300: 0.03, 150: 0.03, 1500: 0.12}
 PLACEMENT_ECHOES = {-190: 0.04, 50: 0.08, 100: 0.14, 180: 0.146, 188: 0.12, 300: 0.06}
+ECHO_ECHOES = {-700: 0.35, 2600: 0.45, 2630: 0.3}
+DROP_ECHOES = {1000: 0.3}
+
+# PN511 symbol of the pn_drop case that comes too soon
+DROP_INDEX = 200
 
 DATAPATH_REGISTERS = (CONTROL, MU_FF, MU_FB, ERASE)
 
@@ -91,6 +96,7 @@
         self.axi_free = 0
         self.axi_windows = {}
         self.test_end = None
+        self.lags = []
 
     def add(self, cycle, kind, address=0, data=0, truth=None):
         assert cycle not in self.used, cycle
@@ -313,7 +319,7 @@
     commit_two = 1040 + 21 * SEGMENT + model.COMMIT_DISTANCE
     length = commit_two + 230
     # seed chosen so that the first estimate's strongest uncovered lag is the echo at 1,500
-    stream = Stream(10, MOVE_ECHOES, length, phase, field_segments=(first_field, second_field))
+    stream = Stream(46, MOVE_ECHOES, length, phase, field_segments=(first_field, second_field))
     timeline = Timeline(stream)
 
     # small steps while the echo at 1,500 is uncovered, since its ISI would make the adaptation drift
@@ -375,7 +381,7 @@
     commit_one = first_flag + model.COMMIT_DISTANCE
     commit_two = second_flag + model.COMMIT_DISTANCE
     length = commit_two + 400
-    stream = Stream(67, PLACEMENT_ECHOES, length, phase, field_segments=(first_field, second_field),
+    stream = Stream(66, PLACEMENT_ECHOES, length, phase, field_segments=(first_field, second_field),
                     pn_level=8.3, flag_lead=lead, onset=4000)
     timeline = Timeline(stream)
 
@@ -745,6 +751,67 @@
     return timeline
 
 
+def case_echo(clusters):
+    # A commit moves one cluster, so both post-echoes lie within the taps of one feedback cluster and the pre-echo
+    # takes the second commit. Adaptation is off, so the symbols do not depend on the placement and a wrong move
+    # shows only in the offsets that the bench reads after the end.
+    phase = (-1040) % SEGMENT
+    flags = (1040, 1040 + 21 * SEGMENT)
+    commit_two = flags[1] + model.COMMIT_DISTANCE
+    stream = Stream(12, ECHO_ECHOES, commit_two + 5, phase, field_segments=(2, 23))
+    timeline = Timeline(stream)
+    timeline.lags = sorted(ECHO_ECHOES)
+
+    # MOVE_MIN goes one below the weaker of the two peaks that the commits move for (the strongest post-echo in the
+    # first estimate, the pre-echo in the second), so an estimate that comes out scaled down leaves an echo uncovered.
+    lags = np.arange(model.ESTIMATE_FIRST, model.ESTIMATE_FIRST + model.ESTIMATE_LAGS)
+    peaks = []
+    for flag, lag in zip(flags, (max(ECHO_ECHOES, key=ECHO_ECHOES.get), min(ECHO_ECHOES))):
+        estimate = model.estimate(stream.samples[flag - model.CAPTURE_BEFORE:flag + model.CAPTURE_AFTER + 1])
+        peaks.append(int(estimate[lags == lag][0]))
+    move_min = min(peaks) - 1
+
+    timeline.write(CONTROL, 4)
+    timeline.write(MOVE_MIN, move_min)
+    timeline.settle(40)
+    timeline.samples(commit_two + 5)
+    timeline.end()
+    return timeline
+
+
+def case_pn_drop(clusters):
+    # One PN511 symbol of the field sync comes 5 cycles after the sample before it and is dropped, so every later
+    # sample is numbered one lower. The main peak splits between lags 0 and -1, and the echo at 1,000 shows
+    # at lag 999, so the placement moves a feedback cluster to 991.
+    phase = (-1040) % SEGMENT
+    flag = 1040
+    commit = flag + model.COMMIT_DISTANCE
+    length = commit + 1 + 240
+    stream = Stream(13, DROP_ECHOES, length, phase, field_segments=(2,))
+    timeline = Timeline(stream)
+
+    kept = np.delete(stream.samples, flag + PN_START + DROP_INDEX)
+    estimate = model.estimate(kept[flag - model.CAPTURE_BEFORE:flag + model.CAPTURE_AFTER + 1])
+    lags = np.arange(model.ESTIMATE_FIRST, model.ESTIMATE_FIRST + model.ESTIMATE_LAGS)
+    assert estimate[lags == -1] > estimate[lags == 0] > estimate[lags == 1]
+    assert estimate[lags == 999] > 2 * estimate[lags == 1000]
+
+    timeline.samples(flag + PN_START + DROP_INDEX)
+    timeline.now -= model.SPACING - 5
+    timeline.samples(1, model.SPACING - 5)
+    timeline.samples(commit + 41 - stream.position)
+    timeline.read(MOVES)
+    timeline.read(PENDING)
+    for f in range(clusters):
+        timeline.read(FB_OFFSET + 4 * f)
+    timeline.samples(length - stream.position)
+    timeline.idle(100)
+    timeline.read(DROPPED)
+    timeline.read(SYNC_IGNORED)
+    timeline.end()
+    return timeline
+
+
 # rst_n falls once in every cycle from the one after the start is sampled to the one after the first element
 ABORT_OFFSETS = range(1, 259)
 
@@ -792,6 +859,8 @@
     ("mbist", case_mbist),
     ("mbist_move", case_mbist_move),
     ("mbist_abort", case_mbist_abort),
+    ("echo", case_echo),
+    ("pn_drop", case_pn_drop),
 ]
 
 
@@ -804,6 +873,29 @@
     return errors / len(wanted), power, len(wanted)
 
 
+def covering(lag, pre_first, feedback_first):
+    spans = [(first, model.PRE_TAPS) for first in pre_first]
+    spans += [(first, model.FEEDBACK_TAPS) for first in feedback_first]
+    return any(first <= lag < first + taps for first, taps in spans)
+
+
+def check_lags(name, lags, run, clusters):
+    """Every echo lag for the bench must be uncovered after reset and covered at the end of the case."""
+    problems = []
+    start = model.Equalizer(clusters)
+    equalizer = run.equalizer
+    for lag in lags:
+        if model.CURSOR_FIRST <= lag < model.CURSOR_FIRST + model.CURSOR_TAPS:
+            problems.append(f"echo lag {lag} lies in the cursor cluster")
+        if covering(lag, start.pre_first, start.feedback_first):
+            problems.append(f"echo lag {lag} is covered after reset")
+        if not covering(lag, equalizer.pre_first, equalizer.feedback_first):
+            problems.append(f"echo lag {lag} is not covered at the end")
+    for problem in problems:
+        print(f"{name}: {problem}", file=sys.stderr)
+    return not problems
+
+
 def build(name, maker, clusters):
     timeline = maker(clusters)
     events = timeline.ordered()
@@ -813,13 +905,14 @@
             windows[id(event)] = timeline.axi_windows[id(event)]
     run = CheckedRun(clusters, windows).replay(events)
     good = check_margins(name, events, run, windows)
+    good = check_lags(name, timeline.lags, run, clusters) and good
     for number, event in enumerate(events):
         if event.kind == READ:
             event.data = run.reads[number]
-    return events, run, good
+    return events, run, good, timeline.lags
 
 
-def write_case(folder, events, run):
+def write_case(folder, events, run, lags):
     os.makedirs(folder, exist_ok=True)
     lines = []
     previous = 0
@@ -842,6 +935,14 @@
     with open(os.path.join(folder, "count.hex"), "w") as handle:
         handle.write(f"{len(events):08x}\n{len(run.symbols):08x}\n")
 
+    # echo lags that the bench checks against the offsets at the end
+    path = os.path.join(folder, "lags.hex")
+    if lags:
+        with open(path, "w") as handle:
+            handle.write("".join(f"{lag & 0xFFFFFFFF:08x}\n" for lag in lags))
+    elif os.path.exists(path):
+        os.remove(path)
+
 
 def main():
     parser = argparse.ArgumentParser(description=__doc__)
@@ -856,9 +957,9 @@
     for name, maker in CASES:
         if arguments.only and name not in arguments.only:
             continue
-        events, run, fine = build(name, maker, arguments.clusters)
+        events, run, fine, lags = build(name, maker, arguments.clusters)
         good = good and fine
-        write_case(os.path.join(arguments.out, name), events, run)
+        write_case(os.path.join(arguments.out, name), events, run, lags)
         cycles = events[-1].cycle + events[-1].data
         total += cycles
         if arguments.quiet:
diff -ruN base/rtl/dfe_estimator.sv src/rtl/dfe_estimator.sv
--- base/rtl/dfe_estimator.sv	2026-12-25 10:49:43.528235316 +0000
+++ src/rtl/dfe_estimator.sv	2026-12-25 10:49:43.556579606 +0000
@@ -182,7 +182,7 @@
           step_count <= step_count + 2'd1;
           stream_count <= '0;
           buffer_slot <= pass_slot;
-          pn_register <= 9'b0_1000_0000;
+          pn_register <= 9'b0_0000_0010;
           if (step_count == 2'd0) begin
             fetch_word <= pass_word + 10'd1;
           end else if (step_count == 2'd1) begin
@@ -194,7 +194,7 @@
 
         CORRELATOR_STREAM: begin
           stream_count <= stream_count + 10'd1;
-          pn_register <= {pn_register[7:0], pn_register[8] ^ pn_register[6] ^ pn_register[5] ^ pn_register[3] ^ pn_register[2] ^ pn_register[0]};
+          pn_register <= {pn_register[7:0], pn_register[8] ^ pn_register[7] ^ pn_register[5] ^ pn_register[4] ^ pn_register[2] ^ pn_register[1]};
           if (buffer_slot == 3'd5) begin
             buffer_slot <= '0;
             fetch_word <= fetch_word + 10'd1;
diff -ruN base/tb/dfe_tb.sv src/tb/dfe_tb.sv
--- base/tb/dfe_tb.sv	2026-12-25 10:49:43.529823340 +0000
+++ src/tb/dfe_tb.sv	2026-12-25 11:18:38.259729628 +0000
@@ -1,6 +1,6 @@
 `timescale 1ns / 1ps
 
-// Top-level testbench of dfe: replays a reference-model case (+case=NAME) or runs a reset test (+test=NAME)
+// Top-level testbench of dfe: replays a reference-model case (+case=NAME, +cases=DIR) or runs a reset test (+test=NAME)
 module dfe_tb;
 
   localparam int EVENTS = 524288;
@@ -9,6 +9,9 @@
   localparam longint WATCHDOG_RESET_MIN = 24000;
   localparam longint WATCHDOG_SWEEP = 40000;
   localparam int CHAIN_GAP = 24;
+  localparam int PRE_CLUSTERS = 2;
+  localparam int PRE_TAPS = 16;
+  localparam int FEEDBACK_TAPS = 64;
 
   localparam int KIND_SAMPLE = 0;
   localparam int KIND_WRITE = 1;
@@ -87,6 +90,7 @@
   longint      cycle_now = START_CYCLE;
   longint      watchdog_cycle = 1000;
   string       case_name = "";
+  string       case_folder = "tests/cases/";
   string       test_name = "";
   bit          replaying = 0;
   bit          registers_ready = 0;
@@ -471,6 +475,9 @@
     rst_n = 0;
     aresetn = 0;
     void'($value$plusargs("case=%s", case_name));
+    void'($value$plusargs("cases=%s", case_folder));
+    if (case_folder.len() > 0 && case_folder[case_folder.len() - 1] != "/")
+      case_folder = {case_folder, "/"};
     void'($value$plusargs("test=%s", test_name));
     if (case_name != "")
       run_case();
@@ -504,10 +511,13 @@
     string folder;
     int file;
     longint event_cycle;
-    folder = {"tests/cases/", name, "/"};
+    folder = {case_folder, name, "/"};
     file = $fopen({folder, "count.hex"}, "r");
+    // $finish takes effect at the end of the time step, so the run waits after a failure rather than reach its
+    // pass line
     if (file == 0) begin
       fail({"no case ", folder});
+      wait_cycles(1);
       return;
     end
     $fclose(file);
@@ -566,6 +576,68 @@
     if (!u_axi.idle())
       fail("AXI transfers still running at the end");
     $display("%0d symbols, %0d AXI transfers, %0d cycles", u_monitor.matched, u_axi.finished, cycle_now - case_base);
+    check_echo_lags(folder);
+  endtask
+
+  // A case with lags.hex lists echo lags that the automatic placement must have covered by its end. Each offset is
+  // read back and every listed lag must lie within the taps of a pre-echo or feedback cluster.
+  task automatic check_echo_lags(input string folder);
+    int file;
+    logic [31:0] word;
+    int lags [$];
+    int feedback_first [$];
+    int pre_first [PRE_CLUSTERS];
+    int matched;
+    string holder;
+    string offsets;
+    logic [31:0] data;
+    file = $fopen({folder, "lags.hex"}, "r");
+    if (file == 0)
+      return;
+    while ($fscanf(file, "%h", word) == 1)
+      lags.push_back(int'(word));
+    $fclose(file);
+    if (lags.size() == 0) begin
+      fail({folder, "lags.hex holds no lag"});
+      wait_cycles(1);
+    end
+
+    watchdog_cycle = cycle_now + 1000;
+    read_register(ID, data);
+    clusters = int'(data[15:8]);
+    for (int cluster = 0; cluster < clusters; cluster++) begin
+      read_register(FB_OFFSET + 12'(4 * cluster), data);
+      feedback_first.push_back(int'(data));
+    end
+    for (int cluster = 0; cluster < PRE_CLUSTERS; cluster++) begin
+      read_register(PRE_OFFSET + 12'(4 * cluster), data);
+      pre_first[cluster] = int'(data);
+    end
+    offsets = "";
+    foreach (feedback_first[cluster])
+      offsets = {offsets, $sformatf("feedback %0d at %0d, ", cluster, feedback_first[cluster])};
+    foreach (pre_first[cluster])
+      offsets = {offsets, $sformatf("pre-echo %0d at %0d, ", cluster, pre_first[cluster])};
+    $display("offsets: %s", offsets.substr(0, offsets.len() - 3));
+
+    matched = 0;
+    foreach (lags[index]) begin
+      holder = "";
+      foreach (feedback_first[cluster])
+        if (lags[index] >= feedback_first[cluster] && lags[index] < feedback_first[cluster] + FEEDBACK_TAPS)
+          holder = $sformatf("feedback cluster %0d from lag %0d", cluster, feedback_first[cluster]);
+      foreach (pre_first[cluster])
+        if (lags[index] >= pre_first[cluster] && lags[index] < pre_first[cluster] + PRE_TAPS)
+          holder = $sformatf("pre-echo cluster %0d from lag %0d", cluster, pre_first[cluster]);
+      if (holder != "")
+        matched++;
+      $display("echo lag %0d: %s", lags[index], holder == "" ? "no cluster" : holder);
+    end
+    $display("FIGURE echo_lags_matched %0d", matched);
+    if (matched < lags.size()) begin
+      fail($sformatf("%0d of %0d echo lags lie under a cluster", matched, lags.size()));
+      wait_cycles(1);
+    end
   endtask
 
   task automatic finish_run(input bit throughput);
diff -ruN base/tests/cases/README.rst src/tests/cases/README.rst
--- base/tests/cases/README.rst	2026-12-25 10:49:43.530261471 +0000
+++ src/tests/cases/README.rst	2026-12-25 11:56:55.537639524 +0000
@@ -11,7 +11,9 @@
 in 832-symbol segments with their segment syncs, and each field sync segment
 carries PN511. It passes through a fixed multipath channel with a little noise
 and is rounded to 10 bits. The seeds are fixed, so the files only change when
-the model or the generator changes.
+the model or the generator changes. A case whose placement the testbench
+checks also holds ``lags.hex``, with one echo lag a line as a 32-bit two's
+complement word.
 
 .. list-table::
    :header-rows: 1
@@ -107,6 +109,30 @@
        ``MBIST_STATUS`` reads zero, and of two samples 5 cycles apart the
        second is counted in ``DROPPED``, so the datapath runs again. After
        the last reset 1,100 samples give the symbols from reset.
+   * - ``echo``
+     - Two taken field syncs and their two commit points at 11 cycles a
+       sample, over a pre-echo at lag -700 and post-echoes at 2,600 and
+       2,630, none of them covered after reset. Adaptation is off
+       (``CONTROL`` is 4), so the symbols do not depend on the placement. A
+       commit moves one cluster, so the post-echoes lie within the taps of one
+       feedback cluster: the first commit moves feedback cluster 0 to 2,592
+       and the second moves pre-echo cluster 1 to -704. Before the stream
+       ``MOVE_MIN`` is set one below the weaker of the two peaks that the
+       commits move for (``M(2600) = 529`` in the first estimate,
+       ``M(-700) = 453`` in the second), so at 452 an estimate that comes
+       out scaled down leaves an echo uncovered. ``lags.hex`` lists
+       the three lags. After the end the testbench reads every offset, prints
+       ``FIGURE echo_lags_matched`` (the lags that lie within the taps of a
+       cluster) and fails when any lag is left out.
+   * - ``pn_drop``
+     - One commit point at 11 cycles a sample over an echo at lag 1,000.
+       PN511 symbol 200 of the taken field sync is offered 5 cycles after the
+       sample before it and is dropped, so every later sample is numbered one
+       lower. The main peak of the estimate splits into ``M(0) = 460`` and
+       ``M(-1) = 807`` (1,281 at lag 0 without the drop) and the echo shows
+       at lag 999, so the automatic placement moves feedback cluster 0 to
+       991. ``MOVES``, ``PENDING`` and the offsets are read after the commit,
+       and ``DROPPED`` and ``SYNC_IGNORED`` at the end.
 
 A case may not start, end or sample a self-test near a point that the
 model cannot time. The generator fails if a sample, an AXI transfer or a
@@ -117,7 +143,9 @@
 Bench runs
 ----------
 
-The runs are listed in ``design.json``. A list of cases separated by
+The runs are listed in ``design.json``. The testbench reads the cases from
+``tests/cases/`` under the folder that it runs in, or from the folder given
+by ``+cases=DIR/``. A list of cases separated by
 commas is replayed in one run, with both resets pulsed between cases as at
 power-up. Every run also checks ``mbist_done`` and ``mbist_fail``: low
 after ``rst_n`` and during a test, ``mbist_done`` high and ``mbist_fail``
