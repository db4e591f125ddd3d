--- a/tb/pcc_tb.sv
+++ b/tb/pcc_tb.sv
@@ -295,6 +295,54 @@
   always @(posedge clk_adc) last_adc_rise = $realtime;
   always @(posedge clk_reg) last_reg_rise = $realtime;
 
+  real last_pll_rise = 0.0;
+
+  always @(posedge clk_pll) last_pll_rise = $realtime;
+
+  // short resets
+  // the specified minimum pulses: 0.10 ns on rst_adc_n and rst_reg_n, 0.15 ns on rst_core_n
+  localparam real PULSE_MIN_NS = 0.1;
+  localparam real CORE_PULSE_MIN_NS = 0.15;
+
+  int core_reset_sweeps = 0;
+  bit wake_watch = 1'b0;
+  bit wake_moved = 1'b0;
+
+  always @(wake) if (wake_watch) wake_moved = 1'b1;
+
+  function automatic real next_pll_rise(real t);
+    return last_pll_rise + pll_period * ($floor((t - last_pll_rise) / pll_period) + 1.0);
+  endfunction
+
+  // `offset` after a rising edge of clk_adc, clk_pll next rising `lead` later (any phase if negative)
+  task automatic adc_phase(string name, real offset, real lead, real tolerance = 0.004);
+    real t;
+    for (int cycles = 0; cycles < 2000; cycles++) begin
+      @(posedge clk_adc);
+      t = $realtime + offset;
+      if (lead < 0.0 || (next_pll_rise(t) - t >= lead - tolerance && next_pll_rise(t) - t <= lead + tolerance)) begin
+        #(offset);
+        return;
+      end
+    end
+    check({name, "_phase"}, 1'b0, $sformatf("clk_pll never rises %0.3f ns after the point", lead));
+  endtask
+
+  // `offset` from a rising edge of clk_reg, clk_adc next rising `lead` after it (any phase if negative)
+  task automatic reg_phase(string name, real offset, real lead);
+    real edge_at, adc_after;
+    for (int cycles = 0; cycles < 400; cycles++) begin
+      @(posedge clk_reg);
+      edge_at = $realtime + REG_PERIOD;
+      adc_after = last_adc_rise + ADC_PERIOD * ($floor((edge_at - last_adc_rise) / ADC_PERIOD) + 1.0) - edge_at;
+      if (lead < 0.0 || (adc_after >= lead - 0.25 && adc_after <= lead + 0.25)) begin
+        #(REG_PERIOD + offset);
+        return;
+      end
+    end
+    check({name, "_phase"}, 1'b0, $sformatf("clk_adc never rises %0.2f ns after clk_reg", lead));
+  endtask
+
   // register port
   task automatic reg_xfer(input bit we, input logic [7:0] addr, input logic [31:0] wdata,
                           output logic [31:0] rdata, input bit back_to_back = 1'b0);
@@ -342,6 +390,22 @@
     check(name, data == value, $sformatf("0x%02x reads 0x%08x, expected 0x%08x", addr, data, value));
   endtask
 
+  // ID to SWEEP_CYCLES
+  task automatic read_registers(output logic [31:0] values [9]);
+    foreach (values[i]) reg_read(8'(4 * i), values[i]);
+  endtask
+
+  function automatic string register_changes(logic [31:0] values [9], logic [31:0] expected [9], logic [8:0] compared,
+                                             logic [31:0] status_mask = 32'hFFFF_FFFF);
+    string text = "";
+    foreach (values[i]) begin
+      logic [31:0] mask = (i == 4) ? status_mask : 32'hFFFF_FFFF;
+      if (compared[i] && (values[i] & mask) != (expected[i] & mask))
+        text = {text, $sformatf(" 0x%02x reads 0x%08x, expected 0x%08x", 4 * i, values[i], expected[i])};
+    end
+    return text;
+  endfunction
+
   // timing helpers
   task automatic wait_ns(real ns);
     #(ns);
@@ -895,6 +959,7 @@
     check("adc_reset_registers", data == {25'd0, 3'(cur_fold - 1), 2'd0, cur_wake_en, cur_full},
           $sformatf("CTRL 0x%08x", data));
     expect_first_sweep(0, "adc_reset_after", t_release, 1'b0, 50.0, 1000.0);
+    short_adc_resets(0);
   endtask
 
   // core reset alone in mid-sweep; the port keeps and resends its configuration
@@ -965,12 +1030,14 @@
       check("core_reset_shortest", data[15:0] == 16'(sweeps_before) && status[1:0] == 2'b00 && !wake,
             $sformatf("SWEEPS %0d, %0d before, STATUS 0x%02x after rst_core_n low for two clk_reg cycles", data[15:0],
                       sweeps_before, status));
+      core_reset_sweeps = int'(data[15:0]);
       wait_full_rate(1'b1, "core_reset_shortest_full_rate");
     end
 
     configure_case(0);
     align(0);
     expect_first_sweep(0, "core_reset_after", restart_time, 1'b1);
+    short_core_resets(0);
   endtask
 
   // register reset alone; the core must return to the reset configuration
@@ -1026,6 +1093,186 @@
     repeat (16) @(posedge clk_reg);
     align(0);
     expect_first_sweep(0, "reg_reset_after", restart_time, 1'b1);
+    short_reg_resets(0);
+  endtask
+
+  // short ingress reset in mid-sweep, with the source running
+  task automatic short_adc_reset(int k, string name, real width, real offset, real lead, real tolerance = 0.004);
+    logic [31:0] earlier [9], later [9];
+    string changes;
+    int line;
+    real t_release;
+    wait_ns(2.0 * frame_ns(cur_fold) + 500.0);
+    read_registers(earlier);
+
+    adc_phase(name, offset, lead, tolerance);
+    wake_moved = 1'b0;
+    wake_watch = 1'b1;
+    rst_adc_n = 1'b0;
+    #(width) rst_adc_n = 1'b1;
+    t_release = $realtime;
+
+    // The ingress leaves reset at the second rising edge of clk_adc, so the word taken at the third is sample 0.
+    repeat (2) @(posedge clk_adc);
+    #0.5 line = (play_index + case_length[k] - 1) % case_length[k];
+
+    repeat (4) @(posedge clk_reg);
+    read_registers(later);
+    wake_watch = 1'b0;
+    changes = register_changes(later, earlier, 9'h1FF);
+    check({name, "_registers"}, changes == "" && !wake_moved,
+          $sformatf("wake %0d%s", wake, changes == "" ? ", registers kept" : changes));
+    expect_first_sweep(k, name, t_release, 1'b0, 50.0, 1000.0, 1'b0, line);
+  endtask
+
+  task automatic short_adc_resets(int k);
+    // The core side samples the write pointer again from the third rising edge of clk_core after the reset, and the
+    // write side clears it at the first rising edge of clk_adc after the fall. A pulse that starts just after a
+    // rising edge of clk_adc, with clk_pll rising just after its end, brings the first close to the second.
+    short_adc_reset(k, "adc_short_pointer_4ps", PULSE_MIN_NS, 0.002, PULSE_MIN_NS + 0.004, 0.0015);
+    short_adc_reset(k, "adc_short_pointer_11ps", PULSE_MIN_NS, 0.002, PULSE_MIN_NS + 0.011, 0.0015);
+    short_adc_reset(k, "adc_short_pointer_22ps", PULSE_MIN_NS, 0.002, PULSE_MIN_NS + 0.022, 0.0015);
+    short_adc_reset(k, "adc_short_core_cycle", pll_period, 1.0, -1.0);
+    short_adc_reset(k, "adc_short_reg_cycle", REG_PERIOD - 2.0 * PULSE_MIN_NS, 1.5, -1.0);
+  endtask
+
+  // short core reset with the result toggle high, a request in the first clk_reg cycle after it
+  task automatic short_core_reset(int k, string name, real width, bit from_reg, real offset, real lead, bit decided);
+    logic [31:0] earlier [9], later [9], data;
+    string changes;
+    int sweeps_before;
+    real t_release, t_switch;
+
+    // A sweep starts two frames after the last one ends, so the reset waits for one to be under way.
+    wait_ns(2.0 * frame_ns(cur_fold) + 500.0);
+    read_sweeps(sweeps_before);
+    check({name, "_toggle_high"}, (sweeps_before - core_reset_sweeps) % 2 == 1,
+          $sformatf("SWEEPS %0d, %0d at the last core reset", sweeps_before, core_reset_sweeps));
+    if (!decided) reg_write(ADDR_STATUS, 32'h1);
+    read_registers(earlier);
+    check({name, "_held"}, earlier[4] == {27'd0, cur_full, 3'd0, decided},
+          $sformatf("STATUS 0x%02x, %s", earlier[4], result_text(earlier[5])));
+
+    if (from_reg) reg_phase(name, offset, lead);
+    else adc_phase(name, offset, lead);
+    wake_moved = 1'b0;
+    wake_watch = 1'b1;
+    rst_core_n = 1'b0;
+    #(width) rst_core_n = 1'b1;
+    t_release = $realtime;
+    reg_read(ADDR_SWEEPS, data);
+    check({name, "_access"}, ack_wait == normal_ack_wait && data == earlier[7],
+          $sformatf("SWEEPS %0d, ack after %0d cycles", data, ack_wait));
+
+    // registers once the toggle's fall has crossed
+    repeat (4) @(posedge clk_reg);
+    read_registers(later);
+    wake_watch = 1'b0;
+    core_reset_sweeps = int'(later[7]);
+    check({name, "_no_event"}, later[7] == earlier[7] && later[4][1:0] == earlier[4][1:0] && !wake_moved,
+          $sformatf("SWEEPS %0d, %0d before, STATUS 0x%02x, 0x%02x before, wake %0d", later[7], earlier[7], later[4],
+                    earlier[4], wake));
+    changes = register_changes(later, earlier, 9'h16F);
+    check({name, "_registers"}, changes == "", changes == "" ? "kept" : changes);
+
+    // configuration resent, sweep in progress dropped
+    if (cur_full) wait_full_rate(1'b1, {name, "_full_rate"});
+    t_switch = $realtime;
+    expect_sweep_after_reset(k, name, t_release, t_switch);
+  endtask
+
+  // The first sweep after a reset at t0, restarted by t_switch. In listen mode a full-rate case keeps its code and
+  // PRF, because bits 9:0 hold the earlier sample of each pair.
+  task automatic expect_sweep_after_reset(int k, string name, real t0, real t_switch);
+    logic [31:0] result_before, score_before, expected;
+    int sweeps_before, cycles;
+    bit seen;
+    real t_seen, due;
+    wait_until(t0 + 200.0);
+    clear_status();
+    reg_read(ADDR_RESULT, result_before);
+    reg_read(ADDR_SCORE, score_before);
+    read_sweeps(sweeps_before);
+    wait_sweep(t_switch + 2.0 * frame_ns(cur_fold) + sweep_ns(sweep_cycles_expected(cur_full), cur_full) + 5000.0, name,
+               seen, t_seen);
+    if (!seen) return;
+    check_sweep_cycles({name, "_cycles"}, cycles);
+    due = 2.0 * frame_ns(cur_fold) + sweep_ns(cycles, cur_full);
+    check({name, "_time"}, t_seen >= t0 + due - 50.0 && t_seen <= t_switch + due + 1000.0,
+          $sformatf("done %0.0f ns after the reset, restart by %0.0f ns, two frames and the sweep %0.0f ns",
+                    t_seen - t0, t_switch - t0, due));
+    expected = case_result[k];
+    expected[31:21] = 11'(hypotheses(cur_full, expected[5]));
+    check_decision(k, name, MASK_CODE_PRF, 1'b0, result_before, score_before, case_decides[k], expected);
+  endtask
+
+  task automatic short_core_resets(int k);
+    short_core_reset(k, "core_short_decided", CORE_PULSE_MIN_NS, 1'b0, 0.2, PULSE_MIN_NS, 1'b1);
+    short_core_reset(k, "core_short_min", CORE_PULSE_MIN_NS, 1'b0, 1.3, 0.7, 1'b0);
+    short_core_reset(k, "core_short_core_cycle", pll_period, 1'b0, 1.9, 0.05, 1'b0);
+    short_core_reset(k, "core_short_reg_cycle", REG_PERIOD - 2.0 * CORE_PULSE_MIN_NS, 1'b1, PULSE_MIN_NS, -1.0, 1'b0);
+
+    // listen mode, the toggle still high after the switch
+    configure(1'b0, case_fold[k], case_threshold[k], case_floor[k]);
+    short_core_reset(k, "core_listen_min", CORE_PULSE_MIN_NS, 1'b0, 0.5, -1.0, 1'b0);
+    short_core_reset(k, "core_listen_core_cycle", ADC_PERIOD, 1'b0, 1.5, -1.0, 1'b0);
+    short_core_reset(k, "core_listen_reg_cycle", REG_PERIOD - 2.0 * CORE_PULSE_MIN_NS, 1'b1, -0.3, 0.5, 1'b0);
+  endtask
+
+  // short register reset at full rate, a decision held and every writable register away from its reset value
+  task automatic short_reg_reset(int k, string name, real width, real offset);
+    logic [31:0] values [9], expected [9], status;
+    string changes;
+    bit quiet;
+    configure(1'b1, 2, 32'hFFF, 32'h0FFF_FFFF);
+    wait_ns(2.0 * frame_ns(cur_fold) + 500.0);
+    read_registers(values);
+    check({name, "_held"}, values[4] == 32'h11 && values[5] != 32'h0 && values[6] != 32'h0 && values[7] != 32'h0 &&
+          values[8] != 32'h0 && wake, $sformatf("STATUS 0x%02x, %s, SWEEPS %0d, wake %0d", values[4],
+          result_text(values[5]), values[7], wake));
+
+    // The protocol checks sample rst_reg_n on clk_reg and cannot see a reset between two edges, so they rest
+    // until the first request after it is answered, and the checks below stand in.
+    reg_phase(name, offset, -1.0);
+    checks_on = 1'b0;
+    rst_reg_n = 1'b0;
+    #(width) rst_reg_n = 1'b1;
+    cur_full = 1'b0;
+    cur_fold = 1;
+    cur_wake_en = 1'b1;
+    fork
+      reg_read(ADDR_STATUS, status);
+      begin
+        quiet = 1'b1;
+        @(posedge clk_reg);
+        repeat (2) begin
+          @(negedge clk_reg);
+          if (reg_ack || wake) quiet = 1'b0;
+        end
+      end
+    join
+    checks_on = 1'b1;
+    check({name, "_quiet"}, quiet, "no ack and wake low from the first clk_reg edge to the release");
+    check({name, "_first_access"}, status == 32'h10 && ack_wait == normal_ack_wait + 1,
+          $sformatf("STATUS 0x%02x, ack after %0d cycles, %0d in the cycle after the release", status, ack_wait,
+                    normal_ack_wait + 1));
+
+    expected = '{32'h5043_4300 | n_corr, CTRL_RESET, THRESHOLD_RESET, PEAK_FLOOR_RESET, 32'h0, 32'h0, 32'h0, 32'h0,
+                 32'h0};
+    read_registers(values);
+    changes = register_changes(values, expected, 9'h1FF, 32'h3);
+    check({name, "_reset_values"}, changes == "", changes == "" ? "every register at its reset value" : changes);
+
+    // reset configuration in the core
+    wait_full_rate(1'b0, {name, "_listen"});
+    repeat (16) @(posedge clk_reg);
+    align(k);
+    expect_first_sweep(k, name, restart_time, 1'b1);
+  endtask
+
+  task automatic short_reg_resets(int k);
+    short_reg_reset(k, "reg_short_min", PULSE_MIN_NS, -PULSE_MIN_NS - 0.05);
+    short_reg_reset(k, "reg_short_reg_cycle", REG_PERIOD - 2.0 * PULSE_MIN_NS, PULSE_MIN_NS);
   endtask
 
   // a switch each way under traffic; the sweep in progress is dropped each time
