diff --git a/model/README.rst b/model/README.rst
index e1504e7..0a19e6c 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -30,6 +30,8 @@ Function                                    Result
 ``accumulate(acc, i, q, first, last, d)``   one accumulation pass, write-first
 ``peak(noncoherent)``                       two largest lags and the window sum
 ``search(registers, beats)``                the whole search, results and status
+``first_power_clamp(result)``               pass and lag of the first clamped non-coherent sum
+``ident(copy_id)``                          IDENT with the layout revision 0x01
 ``block_cycles(N, butterflies, L)``         steady-state cycles of one block
 ``three_transform_cycles(butterflies, L)``  cycles of a block's three transforms
 ==========================================  ====================================================
@@ -217,6 +219,16 @@ the second block, as seen by a copy that passes the first marked beat on.
 The signal's delay lies outside the lags of the second block, so its peak
 is noise, and the generator fails if the two cases give the same results.
 
+``power_edge``, ``power_mid`` and ``power_below`` search the stream of
+``sat_noncoherent`` in three dumps. In the first two a single non-coherent
+sum clamps, of lag 511 and of lag 259, in the last pass (pass 104), and no
+coherent sum does. ``power_below`` has one block fewer per dump, and its
+peak sum stays below 2^24 with bit 23 set. In every case file word 13 holds
+the final BLOCKS in [15:0] and in [31:16] the BLOCKS value from which
+STATUS.POWER_SATURATED must show, 0 when no non-coherent sum clamps. Word 14
+holds STATUS [6:0], the lag of the first clamp of either kind in [15:7] and
+in [31:16] the BLOCKS value from which STATUS.SATURATED must show.
+
 8. Running
 ----------
 
diff --git a/model/acq_model.py b/model/acq_model.py
index 43035c3..70f23a0 100644
--- a/model/acq_model.py
+++ b/model/acq_model.py
@@ -35,6 +35,11 @@ LOAD_REFUSED = 0x08
 START_REFUSED = 0x10
 STOPPED = 0x20
 SATURATED = 0x40
+POWER_SATURATED = 0x80
+
+# IDENT
+IDENT_CODE = 0xAC01
+REVISION = 0x01
 
 
 # ---------------------------------------------------------------------------
@@ -434,11 +439,13 @@ class Accumulator:
                 for ci, cq, nc in zip(self.coherent_i, self.coherent_q, self.noncoherent)]
 
 
-def accumulate(accumulator, lag_i, lag_q, first_block, last_block, first_dump, clamped=None):
+def accumulate(accumulator, lag_i, lag_q, first_block, last_block, first_dump, clamped=None,
+               power_clamped=None):
     """One accumulation pass over lags 0..511; returns the count of saturated sums.
 
     clamped, a boolean array of 512, is set for each lag whose written sum
-    was clamped in this pass.
+    was clamped in this pass, and power_clamped for each lag whose written
+    non-coherent sum was.
     """
     lag_i = np.asarray(lag_i, dtype=np.int64)[:HALF]
     lag_q = np.asarray(lag_q, dtype=np.int64)[:HALF]
@@ -467,6 +474,8 @@ def accumulate(accumulator, lag_i, lag_q, first_block, last_block, first_dump, c
             accumulator.noncoherent = np.minimum(total, (1 << 24) - 1)
             saturated += int(np.count_nonzero(accumulator.noncoherent != total))
             clamped |= accumulator.noncoherent != total
+            if power_clamped is not None:
+                power_clamped |= accumulator.noncoherent != total
     return saturated
 
 
@@ -530,6 +539,7 @@ def search(config, beats, accumulator=None):
                   "input_peak": 0, "lag_peak": 0, "coherent_peak": 0}
     result = {"status": 0, "blocks_completed": 0, "accumulator": accumulator,
               "statistics": statistics, "beats_taken": 0, "clamped_passes": {},
+              "power_clamped_passes": {},
               "peak1_lag": 0, "peak1_value": 0, "peak2_lag": 0, "peak2_value": 0,
               "window_sum": 0}
     if not config.valid():
@@ -566,14 +576,18 @@ def search(config, beats, accumulator=None):
         coherent_index = block % config.coherent
         dump_index = block // config.coherent
         clamped = np.zeros(HALF, dtype=bool)
+        power_clamped = np.zeros(HALF, dtype=bool)
         statistics["accumulator_saturated"] += accumulate(
             accumulator, lag_i, lag_q,
             first_block=coherent_index == 0,
             last_block=coherent_index == config.coherent - 1,
             first_dump=dump_index == 0,
-            clamped=clamped)
+            clamped=clamped,
+            power_clamped=power_clamped)
         if clamped.any():
             result["clamped_passes"][block] = [int(lag) for lag in np.flatnonzero(clamped)]
+        if power_clamped.any():
+            result["power_clamped_passes"][block] = [int(lag) for lag in np.flatnonzero(power_clamped)]
         statistics["coherent_peak"] = max(statistics["coherent_peak"],
                                           int(np.max(np.abs(accumulator.coherent_i))),
                                           int(np.max(np.abs(accumulator.coherent_q))))
@@ -585,16 +599,29 @@ def search(config, beats, accumulator=None):
 
 
 def _saturated_flag(result):
-    """STATUS.SATURATED after the passes that the search finished."""
-    return SATURATED if result["clamped_passes"] else 0
+    """STATUS.SATURATED and POWER_SATURATED after the passes that the search finished."""
+    flags = SATURATED if result["clamped_passes"] else 0
+    if result["power_clamped_passes"]:
+        flags |= POWER_SATURATED
+    return flags
 
 
-def first_clamp(result):
+def first_clamp(result, passes="clamped_passes"):
     """(pass, lag) of the first clamped sum of a search, or None."""
-    if not result["clamped_passes"]:
+    if not result[passes]:
         return None
-    block = min(result["clamped_passes"])
-    return block, result["clamped_passes"][block][0]
+    block = min(result[passes])
+    return block, result[passes][block][0]
+
+
+def first_power_clamp(result):
+    """(pass, lag) of the first clamped non-coherent sum of a search, or None."""
+    return first_clamp(result, "power_clamped_passes")
+
+
+def ident(copy_id):
+    """IDENT of a copy: code, layout revision and the copy_id pins."""
+    return (IDENT_CODE << 16) | (REVISION << 8) | (copy_id & 3)
 
 
 # ---------------------------------------------------------------------------
diff --git a/model/make_cases.py b/model/make_cases.py
index 9a72b54..f4e0188 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -195,6 +195,13 @@ CASES = [
          stream_blocks=108, stream_of="sat_noncoherent"),
     Case("high_below", 1, 5, 42, 1, 61.38e6, 0.0, 404, 12.0, 0.0, 111,
          code_phase=3000, carrier_phase=0.785, stream_blocks=44, stream_of="saturate_high"),
+    Case("power_edge", 1, 5, 35, 3, 61.38e6, 0.0, 511, 12.0, 0.0, 115,
+         code_phase=3000, carrier_phase=3.927, stream_blocks=108, stream_of="sat_noncoherent"),
+    Case("power_mid", 1, 5, 35, 3, 61.38e6, 0.0, 511, 12.0, 0.0, 115,
+         code_phase=3000, carrier_phase=3.927, search_code_phase=2790,
+         stream_blocks=108, stream_of="sat_noncoherent"),
+    Case("power_below", 1, 5, 34, 3, 61.38e6, 0.0, 511, 12.0, 0.0, 115,
+         code_phase=3000, carrier_phase=3.927, stream_blocks=108, stream_of="sat_noncoherent"),
 ]
 
 # Cases of the saturation flag: which sums may clamp, the lag of the first
@@ -208,8 +215,14 @@ FLAG_CASES = {
     "sat_coherent_q":  {"coherent": True,  "noncoherent": False, "pass": 30, "lag": 265, "part": "Q"},
     "sat_edge":        {"coherent": True,  "noncoherent": False, "pass": 29, "lag": 511, "alone": True},
     "sat_mid":         {"coherent": True,  "noncoherent": False, "pass": 30, "lag": 259, "alone": True},
+    "power_edge":      {"coherent": False, "noncoherent": True,  "pass": 104, "lag": 511, "alone": True},
+    "power_mid":       {"coherent": False, "noncoherent": True,  "pass": 104, "lag": 259, "alone": True},
 }
 
+# A case just below a clamp of its non-coherent sums: its peak sum has bit
+# 23 set, so that a flag taken from that bit instead of the carry shows
+BELOW_CASES = ("power_below",)
+
 
 def after_marks(beats, count):
     """The beats that follow the count-th marked beat."""
@@ -248,11 +261,21 @@ def status_flags(result):
     return flags | (first[1] << 7) | ((first[0] + 1) << 16)
 
 
+def blocks_and_power(result):
+    """BLOCKS at the end, and in [31:16] the BLOCKS value from which
+    STATUS.POWER_SATURATED must show, 0 without a clamped non-coherent sum.
+    """
+    first = model.first_power_clamp(result)
+    if first is None:
+        return result["blocks_completed"]
+    return result["blocks_completed"] | ((first[0] + 1) << 16)
+
+
 def case_files(case):
     registers, beats, result = build(case)
     words = [registers[name] for name in model.REGISTER_ORDER]
     words += [len(beats), result["peak1_lag"], result["peak1_value"], result["peak2_lag"],
-              result["peak2_value"], result["window_sum"], result["blocks_completed"],
+              result["peak2_value"], result["window_sum"], blocks_and_power(result),
               status_flags(result)]
     header = "// {}: {}\n".format(case.name, GENERATED)
     configuration = header + "".join("{:08x}\n".format(w & 0xFFFFFFFF) for w in words)
@@ -275,7 +298,7 @@ def check_case(case, result):
     faults = []
     statistics = result["statistics"]
     noncoherent = result["accumulator"].noncoherent
-    if result["status"] & ~model.SATURATED != model.DONE:
+    if result["status"] & ~(model.SATURATED | model.POWER_SATURATED) != model.DONE:
         faults.append("search did not finish")
     if (case.search_code == case.code and case.search_code_phase == case.code_phase
             and not case.passed_marks and result["peak1_lag"] != case.delay):
@@ -296,6 +319,10 @@ def check_case(case, result):
             faults.append("coherent sums of the peak lag do not saturate upwards")
     elif case.name not in FLAG_CASES and statistics["accumulator_saturated"]:
         faults.append("unexpected saturation")
+    if case.name in BELOW_CASES and not int(np.max(noncoherent)) >> 23:
+        faults.append("peak non-coherent sum below 2^23")
+    if bool(result["status"] & model.POWER_SATURATED) != bool(result["power_clamped_passes"]):
+        faults.append("POWER_SATURATED differs from the non-coherent clamps")
     faults += check_flag_case(case, result)
     return faults
 
@@ -311,13 +338,14 @@ def check_flag_case(case, result):
 
     # only the last block of a later dump can clamp a non-coherent sum
     coherent = (case.registers(case.search_code)["CONFIG"] >> 8) & 0xFF
-    noncoherent_passes = [block for block in result["clamped_passes"]
-                          if block % coherent == coherent - 1 and block >= coherent]
+    noncoherent_passes = list(result["power_clamped_passes"])
+    if any(block % coherent != coherent - 1 or block < coherent for block in noncoherent_passes):
+        faults.append("non-coherent sum clamped outside the last block of a later dump")
     coherent_peak = result["statistics"]["coherent_peak"]
     if claim["coherent"] != (coherent_peak >= (1 << 19) - 1):
         faults.append("coherent sums {} clamp".format("do not" if claim["coherent"] else "also"))
-    if claim["noncoherent"] and not noncoherent_passes:
-        faults.append("non-coherent sums do not clamp")
+    if claim["noncoherent"] != bool(noncoherent_passes):
+        faults.append("non-coherent sums {} clamp".format("do not" if claim["noncoherent"] else "also"))
     if not result["status"] & model.SATURATED:
         faults.append("SATURATED not set")
     if "pass" in claim and (first is None or first[0] != claim["pass"]):
diff --git a/model/test_model.py b/model/test_model.py
index f81890c..380b6fe 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -510,6 +510,33 @@ def test_noncoherent_clamps_only_in_later_dumps():
     assert exact.noncoherent[0] == (1 << 24) - 1
 
 
+def test_power_clamps_are_the_noncoherent_ones():
+    zero = np.zeros(512, dtype=np.int64)
+    lags = np.zeros(512, dtype=np.int64)
+    lags[7] = 30000
+    accumulator = model.Accumulator([(1 << 19) - 1] * 512, [0] * 512, [0] * 512)
+    clamped = np.zeros(512, dtype=bool)
+    power = np.zeros(512, dtype=bool)
+
+    # a coherent clamp in the last block of a later dump sets the coherent flag alone
+    model.accumulate(accumulator, lags, zero, False, True, False, clamped, power)
+    assert list(np.flatnonzero(clamped)) == [7] and not power.any()
+    assert accumulator.noncoherent[7] == 2047 ** 2
+
+    # a stored sum near full makes lag 7's sum leave 24 bits, and only that one
+    clamped[:] = False
+    accumulator.noncoherent[7] = (1 << 24) - 100
+    model.accumulate(accumulator, zero, zero, False, True, False, clamped, power)
+    assert list(np.flatnonzero(power)) == [7]
+    assert list(np.flatnonzero(clamped)) == [7]
+
+
+def test_ident():
+    assert model.ident(0) == 0xAC01_0100
+    assert model.ident(3) == 0xAC01_0103
+    assert model.ident(6) == 0xAC01_0102
+
+
 def flag_case(name):
     case = next(case for case in make_cases.CASES if case.name == name)
     return make_cases.build(case)
@@ -529,6 +556,26 @@ def test_search_flag_and_first_clamp():
     assert again["clamped_passes"] == clamped["clamped_passes"]
     _, _, noise = flag_case("b1c_delay")
     assert noise["status"] == model.DONE and not noise["clamped_passes"]
+    assert not clamped["power_clamped_passes"] and not noise["power_clamped_passes"]
+    assert make_cases.blocks_and_power(clamped) == 44
+
+
+def test_power_flag_and_first_power_clamp():
+    _, _, below = flag_case("power_below")
+    _, _, edge = flag_case("power_edge")
+    _, _, middle = flag_case("power_mid")
+    _, _, both = flag_case("saturate")
+    assert below["status"] == model.DONE and model.first_power_clamp(below) is None
+    assert make_cases.blocks_and_power(below) == 102
+    for result, lag in ((edge, 511), (middle, 259)):
+        assert result["status"] == model.DONE | model.SATURATED | model.POWER_SATURATED
+        assert result["clamped_passes"] == result["power_clamped_passes"] == {104: [lag]}
+        assert make_cases.blocks_and_power(result) == 105 | (105 << 16)
+        assert make_cases.status_flags(result) == 0x42 | (lag << 7) | (105 << 16)
+
+    # in saturate the coherent sums clamp long before the non-coherent one
+    assert both["status"] == model.DONE | model.SATURATED | model.POWER_SATURATED
+    assert model.first_clamp(both)[0] < model.first_power_clamp(both)[0] == 87
 
 
 def test_flag_outlives_a_framing_error():
@@ -538,6 +585,13 @@ def test_flag_outlives_a_framing_error():
     result = model.search(registers, broken)
     assert result["status"] == model.BLOCK_ERROR | model.SATURATED
     assert result["blocks_completed"] == 43
+
+    # a search cut before its last block never takes the non-coherent clamp
+    registers, beats, _ = flag_case("power_edge")
+    broken = list(beats)
+    broken[104 * 1280] &= ~(1 << 32)
+    result = model.search(registers, broken)
+    assert result["status"] == model.BLOCK_ERROR and result["blocks_completed"] == 104
     broken = list(beats)
     broken[42 * 1280] &= ~(1 << 32)
     assert model.search(registers, broken)["status"] == model.BLOCK_ERROR
diff --git a/tb/acq_quad_tb.sv b/tb/acq_quad_tb.sv
index deeab1c..ee0a1f4 100644
--- a/tb/acq_quad_tb.sv
+++ b/tb/acq_quad_tb.sv
@@ -8,7 +8,7 @@ module acq_quad_tb;
   // Constants
   // =========================================================================
   localparam int COPIES      = 4;
-  localparam int BEAT_LIMIT  = 65536;
+  localparam int BEAT_LIMIT  = 262144;
   localparam int QUEUE_SIZE  = 64;
   localparam int ERROR_LIMIT = 20;
   localparam int CROSSING    = 3 * COPIES;
@@ -562,6 +562,9 @@ module acq_quad_tb;
 
   task automatic register_read(input int copy, input logic [7:0] address, output logic [31:0] value);
     register_read_payload(copy, address, 32'h0, value);
+    if (address == STATUS) begin
+      check_power(copy, value);
+    end
   endtask
 
   task automatic expect_register(input int copy, input logic [7:0] address, input logic [31:0] expected,
@@ -743,6 +746,23 @@ module acq_quad_tb;
     end
   endfunction
 
+  // POWER_SATURATED in every STATUS read: word 13 of the copy's case gives
+  // in [31:16] the BLOCKS value from which it must show, 0 if it never may
+  function automatic void check_power(input int copy, input logic [31:0] status);
+    int from;
+    int blocks;
+    logic must;
+    logic may;
+    from   = (case_names[copy] == "") ? 0 : int'(expected[copy][13][31:16]);
+    blocks = int'(status[31:16]);
+    must   = from != 0 && blocks >= from;
+    may    = from != 0 && blocks >= from - 1;
+    if (status[7] !== must && !(may && status[7] === 1'b1)) begin
+      fail($sformatf("copy %0d %s: STATUS %h with BLOCKS %0d, POWER_SATURATED expected %s", copy,
+                     case_names[copy], status, blocks, must ? "set" : (may ? "either" : "clear")));
+    end
+  endfunction
+
   task automatic wait_search_end(input int copy, input int limit, output logic [31:0] status);
     int start;
     start  = cycle;
@@ -766,7 +786,7 @@ module acq_quad_tb;
     for (int i = 8; i < 13; i++) begin
       finished[copy][i] = expected[copy][i];
     end
-    if (status !== {expected[copy][13][15:0], 9'b0, expected[copy][14][6:0]}) begin
+    if (status !== {expected[copy][13][15:0], 8'b0, expected[copy][13][31:16] != 16'd0, expected[copy][14][6:0]}) begin
       fail($sformatf("copy %0d %s: STATUS %h, expected blocks %0d flags %h", copy, case_names[copy],
                      status, expected[copy][13], expected[copy][14]));
     end
@@ -777,8 +797,10 @@ module acq_quad_tb;
     expect_register(copy, WINDOW_SUM,  expected[copy][12], {case_names[copy], " WINDOW_SUM"});
   endtask
 
+  localparam logic [7:0] REVISION = 8'h01;
+
   task automatic check_reset_values(input int copy);
-    expect_register(copy, IDENT,  {16'hAC01, 14'b0, 2'(copy)}, "IDENT");
+    expect_register(copy, IDENT,  {16'hAC01, REVISION, 6'b0, 2'(copy)}, "IDENT");
     expect_register(copy, CONFIG, CONFIG_RESET, "CONFIG after reset");
     expect_register(copy, STATUS, 32'h0, "STATUS after reset");
     for (int i = 2; i < 8; i++) begin
@@ -950,7 +972,7 @@ module acq_quad_tb;
       expect_register(c, DOPPLER_STEP,  32'h1000_0001 * (c + 1), "addressed write");
       expect_register(c, CODE_PHASE,    32'(100 + c), "addressed write");
       expect_register(c, DOPPLER_PHASE, 32'h2468_ACE0, "broadcast write");
-      expect_register(c, IDENT,         {16'hAC01, 14'b0, 2'(c)}, "IDENT");
+      expect_register(c, IDENT,         {16'hAC01, REVISION, 6'b0, 2'(c)}, "IDENT");
       register_read_payload(c, DOPPLER_STEP, 32'hA55A_C33C, value);
       if (value !== 32'h1000_0001 * (c + 1)) begin
         fail($sformatf("copy %0d: read with a payload gave %h", c, value));
@@ -1201,6 +1223,47 @@ module acq_quad_tb;
     $display("bench: copy %0d clamped its coherent sums, the others did not", clamping);
   endtask
 
+  // One copy (+power_clamping, default 1) clamps the non-coherent sum of
+  // lag 511 in the last of 105 blocks and sets both flags. The copy two
+  // places on clamps coherent sums alone in 32 blocks, and the other two
+  // stop one block a dump short of a clamp, with bit 23 of their peak sum
+  // set. Each reads its own flags.
+  task automatic test_power_one();
+    int clamping;
+    logic power;
+    watchdog_cycles = cycle + 1300000;
+    if (!$value$plusargs("power_clamping=%d", clamping) || clamping < 0 || clamping >= COPIES) begin
+      clamping = 1;
+    end
+    load_table();
+    for (int c = 0; c < COPIES; c++) begin
+      if (c == clamping) begin
+        load_case(c, "power_edge");
+      end else if (c == (clamping + 2) % COPIES) begin
+        load_case(c, "sat_coherent_i");
+      end else begin
+        load_case(c, "power_below");
+      end
+      case_streams[c] = "sat_noncoherent";
+      power = expected[c][13][31:16] != 16'd0;
+      if (power !== (c == clamping)) begin
+        fail($sformatf("copy %0d: case %s has POWER_SATURATED %b", c, case_names[c], power));
+      end
+    end
+    load_stream(clamping);
+    for (int c = 0; c < COPIES; c++) begin
+      configure(c);
+    end
+    start_all();
+    source_begin();
+    for (int c = 0; c < COPIES; c++) begin
+      check_results(c, 1200000);
+    end
+    drain_stream();
+    $display("bench: copy %0d clamped its non-coherent sum, copy %0d coherent sums alone", clamping,
+             (clamping + 2) % COPIES);
+  endtask
+
   // coherent sums clamp at 2^19 - 1 over 44 blocks
   task automatic test_saturate();
     watchdog_cycles = 1000000;
@@ -1575,8 +1638,11 @@ module acq_quad_tb;
         test_saturate();
         reset_again();
         test_saturate_one();
+        reset_again();
+        test_power_one();
       end
       "saturate_one":      test_saturate_one();
+      "power_one":         test_power_one();
       "registers":         test_registers();
       "stop_each":         test_stop_each();
       "reset_search":      test_reset_search();
diff --git a/tb/acq_tb.sv b/tb/acq_tb.sv
index c7c662e..234ee5d 100644
--- a/tb/acq_tb.sv
+++ b/tb/acq_tb.sv
@@ -255,7 +255,7 @@ module acq_tb;
   int          exact_checked = 0;
 
   // cycles at which marked beats left on the east side
-  int          first_send [1024];
+  int          first_send [4096];
   int          first_sends = 0;
 
   // cycles at which the first and last beats of block 0 left
@@ -292,7 +292,7 @@ module acq_tb;
 
     if (east_send) begin
       beats_sent <= beats_sent + 1;
-      if (e_smp_first === 1'b1 && first_sends < 1024) begin
+      if (e_smp_first === 1'b1 && first_sends < 4096) begin
         first_send[first_sends] <= cycle;
         first_sends <= first_sends + 1;
       end
@@ -676,8 +676,10 @@ module acq_tb;
       register_write(rewritten, value ^ 32'h1234_5678);
     end
     register_write(CONTROL, CLEAR);
-    flag_kept = 1'b0;
-    flag_from = -1;
+    flag_kept  = 1'b0;
+    flag_from  = -1;
+    power_kept = 1'b0;
+    power_from = -1;
     if (rewritten != CONTROL) begin
       register_write(rewritten, value);
     end
@@ -720,8 +722,13 @@ module acq_tb;
   logic flag_kept = 1'b0;
   int   flag_from = -1;
 
-  function automatic logic [31:0] status_of(input int blocks, input logic saturated, input logic [5:0] flags);
-    return {16'(blocks), 9'b0, saturated, flags};
+  // POWER_SATURATED alike, from word 13 of the case
+  logic power_kept = 1'b0;
+  int   power_from = -1;
+
+  function automatic logic [31:0] status_of(input int blocks, input logic saturated, input logic [5:0] flags,
+                                            input logic power = 1'b0);
+    return {16'(blocks), 8'b0, power, saturated, flags};
   endfunction
 
   function automatic void check_flag(input logic [31:0] status, input string what);
@@ -737,6 +744,19 @@ module acq_tb;
       fail($sformatf("%s: STATUS %h with BLOCKS %0d, SATURATED expected %s", what, status, blocks,
                      must ? "set" : (may ? "either" : "clear")));
     end
+
+    from = (power_from >= 0) ? power_from : int'(case_words[13][31:16]);
+    must = power_kept || (from != 0 && blocks >= from);
+    may  = power_kept || (from != 0 && blocks >= from - 1);
+    if (status[7] !== must && !(may && status[7] === 1'b1)) begin
+      fail($sformatf("%s: STATUS %h with BLOCKS %0d, POWER_SATURATED expected %s", what, status, blocks,
+                     must ? "set" : (may ? "either" : "clear")));
+    end
+  endfunction
+
+  // the model's POWER_SATURATED at the end of the case's search
+  function automatic logic case_power();
+    return case_words[13][31:16] != 16'd0;
   endfunction
 
   task automatic wait_search_end(input int limit);
@@ -787,7 +807,7 @@ module acq_tb;
 
   task automatic check_results(input logic [5:0] extra_flags);
     logic [31:0] status;
-    status = {case_words[13][15:0], 9'b0, case_words[14][6:0] | {1'b0, extra_flags}};
+    status = {case_words[13][15:0], 8'b0, case_power(), case_words[14][6:0] | {1'b0, extra_flags}};
     expect_register(STATUS, status, {case_name, " STATUS"});
     for (int i = 0; i < 5; i++) begin
       results_kept[i] = case_words[8 + i][31:0];
@@ -821,8 +841,10 @@ module acq_tb;
     drain_stream(1'b0);
   endtask
 
+  localparam logic [7:0] REVISION = 8'h01;
+
   task automatic check_reset_values();
-    expect_register(IDENT,  {16'hAC01, 14'b0, copy_id}, "IDENT");
+    expect_register(IDENT,  {16'hAC01, REVISION, 6'b0, copy_id}, "IDENT");
     expect_register(CONFIG, CONFIG_RESET, "CONFIG after reset");
     expect_register(STATUS, 32'h0, "STATUS after reset");
   endtask
@@ -1005,7 +1027,7 @@ module acq_tb;
                      lead_take_cycle - write_end_cycle, offset));
     end
 
-    expect_register(STATUS, {case_words[13][15:0], 9'b0, case_words[14][6:0]},
+    expect_register(STATUS, {case_words[13][15:0], 8'b0, case_power(), case_words[14][6:0]},
                     $sformatf("marked beat at START + %0d STATUS", offset));
     for (int i = 0; i < 5; i++) begin
       register_read(PEAK1_LAG + 8'(i), found[i]);
@@ -2109,6 +2131,140 @@ module acq_tb;
     stop_at_pass_end(1'b0);
   endtask
 
+  // =========================================================================
+  // Power saturation flag
+  // =========================================================================
+  localparam string CASE_POWER_EDGE = "power_edge";
+  localparam string CASE_POWER_MID  = "power_mid";
+
+  // The only clamp of both cases is a non-coherent sum in the last pass,
+  // which no marked beat of a later block follows. The pass is timed from
+  // its own block's marked beat plus one block period.
+  function automatic int last_clamp_shown();
+    int pass;
+    int lag;
+    int mark;
+    pass = int'(case_words[14][31:16]) - 1;
+    lag  = int'(case_words[14][15:7]);
+    mark = 2 * block_mark(pass) - block_mark(pass - 1);
+    return mark + pass_offset - LAG_CYCLES * (511 - lag);
+  endfunction
+
+  // CLEAR one cycle before, in and one cycle after the cycle from which
+  // STATUS shows the clamp of lag 511. Both flags take it, and a CLEAR in
+  // the same cycle loses.
+  task automatic test_power_clear();
+    logic [31:0] status;
+    logic [31:0] results [5];
+    logic        kept;
+    int          blocks;
+    int          shown;
+
+    load_table();
+    for (int offset = -1; offset <= 1; offset++) begin
+      timed_search(CASE_POWER_EDGE);
+      blocks = int'(case_words[13][15:0]);
+      wait_block_mark(blocks - 1);
+      shown = last_clamp_shown();
+      write_control_at(shown - CLEAR_DELAY + offset, CLEAR);
+      kept = offset <= 0;
+      if (!kept) begin
+        flag_from  = 0;
+        power_from = 0;
+      end
+      read_status_shown(shown + 40, status);
+      if (status[7:6] !== {kept, kept}) begin
+        fail($sformatf("CLEAR %0d cycles from the non-coherent clamp: STATUS %h", offset, status));
+      end
+      $display("bench: CLEAR %0d cycles from the non-coherent clamp leaves STATUS %h", offset, status);
+      wait_search_end(200000);
+      expect_register(STATUS, status_of(blocks, kept, DONE, kept), {case_name, " STATUS after the CLEAR"});
+      for (int i = 0; i < 5; i++) begin
+        results[i] = case_words[8 + i][31:0];
+      end
+      expect_results(results, case_name);
+      drain_stream(1'b1);
+    end
+  endtask
+
+  // STOP one cycle before and in the cycle that writes the only clamped lag
+  // of the last pass (lag 259), in the middle of the pass. Both flags are
+  // set exactly when the lag was written before the STOP. A START keeps
+  // them and a CLEAR clears both.
+  task automatic test_power_stop();
+    logic [31:0] status;
+    logic        flag;
+    int          pass;
+    int          shown;
+
+    load_table();
+    for (int offset = -1; offset <= 0; offset++) begin
+      timed_search(CASE_POWER_MID);
+      pass = int'(case_words[14][31:16]) - 1;
+      wait_block_mark(pass);
+      shown = last_clamp_shown();
+      flag  = offset >= 0;
+      write_control_at(shown - STOP_DELAY + offset, STOP);
+      running = 1'b0;
+      repeat (2) @(negedge clk);
+      register_read(STATUS, status);
+      if (status !== status_of(pass, flag, STOPPED, flag)) begin
+        fail($sformatf("STOP %0d cycles from the non-coherent clamp's write: STATUS %h", offset, status));
+      end
+      $display("bench: STOP %0d cycles from the non-coherent clamp's write leaves STATUS %h", offset, status);
+      drain_stream(1'b1);
+      expect_register(STATUS, status, "STATUS after the STOP, idle");
+
+      if (flag) begin
+        register_write(CONTROL, START);
+        flag_kept  = 1'b1;
+        power_kept = 1'b1;
+        expect_register(STATUS, status_of(0, 1'b1, STOPPED | BUSY, 1'b1), "START after a non-coherent clamp");
+        register_write(CONTROL, STOP);
+        repeat (2) @(negedge clk);
+        expect_register(STATUS, status_of(0, 1'b1, STOPPED, 1'b1), "STOP before block 0");
+        register_write(CONTROL, CLEAR);
+        flag_kept  = 1'b0;
+        power_kept = 1'b0;
+        expect_register(STATUS, 32'h0, "CLEAR of both flags");
+      end
+    end
+  endtask
+
+  // A reset of one cycle around the edge that writes lag 259, after which
+  // STATUS must read 0. rst_n low in cycle r resets the logic at the edge
+  // that ends cycle r + 2.
+  task automatic test_power_reset();
+    int shown;
+
+    load_table();
+    for (int offset = -1; offset <= 1; offset++) begin
+      timed_search(CASE_POWER_MID);
+      wait_block_mark(int'(case_words[14][31:16]) - 1);
+      shown = last_clamp_shown() - 4 + offset;
+      while (cycle < shown) begin
+        @(negedge clk);
+      end
+      rst_n = 1'b0;
+      @(negedge clk);
+      rst_n   = 1'b1;
+      running = 1'b0;
+      drain_stream(1'b1);
+      check_reset_values();
+      $display("bench: reset %0d cycles from the non-coherent clamp's write leaves STATUS 0", offset);
+    end
+  endtask
+
+  // The run goes on from a reset, as for SATURATED
+  task automatic test_power_flag();
+    reset_again();
+    test_power_clear();
+    reset_again();
+    test_power_stop();
+    reset_again();
+    test_power_reset();
+  endtask
+
   // =========================================================================
   // Main sequence
   // =========================================================================
@@ -2134,7 +2290,8 @@ module acq_tb;
       copy_id = 2'(id);
     end
     case (test)
-      "saturate":         watchdog_cycles = 13000000;
+      "saturate":         watchdog_cycles = 20000000;
+      "power_flag":       watchdog_cycles = 10000000;
       "sat_coherent":     watchdog_cycles = 2000000;
       "sat_noncoherent":  watchdog_cycles = 2500000;
       "sat_clear":        watchdog_cycles = 2000000;
@@ -2169,7 +2326,9 @@ module acq_tb;
       "saturate":     begin
         test_saturate();
         test_saturation_flag();
+        test_power_flag();
       end
+      "power_flag":      test_power_flag();
       "sat_coherent":    test_sat_coherent();
       "sat_noncoherent": test_sat_noncoherent();
       "sat_clear":       test_sat_clear();
diff --git a/tests/cases/power_below.cfg.hex b/tests/cases/power_below.cfg.hex
new file mode 100644
index 0000000..b4cb65f
--- /dev/null
+++ b/tests/cases/power_below.cfg.hex
@@ -0,0 +1,16 @@
+// power_below: generated by model/make_cases.py, do not edit
+0003220b
+00000000
+00000000
+d5555555
+00000bb8
+101f0761
+000015ff
+00021c00
+000001ff
+00f6bdc2
+000001fe
+000161cd
+00ff8199
+00000066
+00000002
diff --git a/tests/cases/power_edge.cfg.hex b/tests/cases/power_edge.cfg.hex
new file mode 100644
index 0000000..902d912
--- /dev/null
+++ b/tests/cases/power_edge.cfg.hex
@@ -0,0 +1,16 @@
+// power_edge: generated by model/make_cases.py, do not edit
+0003230b
+00000000
+00000000
+d5555555
+00000bb8
+101f0761
+000015ff
+00021c00
+000001ff
+00ffffff
+000001fe
+00017826
+01093f86
+00690069
+0069ffc2
diff --git a/tests/cases/power_mid.cfg.hex b/tests/cases/power_mid.cfg.hex
new file mode 100644
index 0000000..3cc8b5a
--- /dev/null
+++ b/tests/cases/power_mid.cfg.hex
@@ -0,0 +1,16 @@
+// power_mid: generated by model/make_cases.py, do not edit
+0003230b
+00000000
+00000000
+d5555555
+00000ae6
+101f0761
+000015ff
+00021c00
+00000103
+00ffffff
+00000104
+0001975f
+0109a58a
+00690069
+006981c2
diff --git a/tests/cases/sat_noncoherent.cfg.hex b/tests/cases/sat_noncoherent.cfg.hex
index 8f651e0..625256f 100644
--- a/tests/cases/sat_noncoherent.cfg.hex
+++ b/tests/cases/sat_noncoherent.cfg.hex
@@ -12,5 +12,5 @@ d5555555
 0000001e
 00016acc
 010a8cba
-0000006c
+006c006c
 006c0fc2
diff --git a/tests/cases/saturate.cfg.hex b/tests/cases/saturate.cfg.hex
index 189d3e8..8da13c8 100644
--- a/tests/cases/saturate.cfg.hex
+++ b/tests/cases/saturate.cfg.hex
@@ -12,5 +12,5 @@ d5555555
 0000004e
 0001b529
 010a2f4d
-00000058
+00580058
 002b26c2
