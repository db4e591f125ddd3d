`timescale 1ns/100fs

module reset_windows_tb;

  localparam logic [7:0] ADDR_CTRL         = 8'h04;
  localparam logic [7:0] ADDR_THRESHOLD    = 8'h08;
  localparam logic [7:0] ADDR_PEAK_FLOOR   = 8'h0C;
  localparam logic [7:0] ADDR_STATUS       = 8'h10;
  localparam logic [7:0] ADDR_RESULT       = 8'h14;
  localparam logic [7:0] ADDR_SCORE        = 8'h18;
  localparam logic [7:0] ADDR_SWEEPS       = 8'h1C;
  localparam logic [7:0] ADDR_SWEEP_CYCLES = 8'h20;

  localparam real PLL_HALF   = 0.4715;
  localparam real ADC_HALF   = 1.0015;
  localparam real ADC_PERIOD = 2.0 * ADC_HALF;
  localparam real REG_PERIOD = 10.0;
  localparam int  MEM_WORDS  = 1 << 18;

  // reset under test, LEAD before the edge
  localparam real LEAD  = 0.030;
  localparam real PULSE = 5.0;

  // configuration written against the reset values
  localparam logic [11:0] NEW_THRESHOLD  = 12'h2C8;
  localparam logic [27:0] NEW_PEAK_FLOOR = 28'h00CC3F0;
  localparam logic [2:0]  NEW_FOLD       = 3'd3;

  logic        clk_pll = 1'b0;
  logic        clk_adc = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_adc_n = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_reg_n = 1'b0;
  logic        adc_valid = 1'b0;
  logic [19:0] adc_data = '0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire         wake;
  wire  [7:0]  scan_out;

  pcc dut (
    .clk_adc    (clk_adc),
    .rst_adc_n  (rst_adc_n),
    .adc_valid  (adc_valid),
    .adc_data   (adc_data),
    .clk_pll    (clk_pll),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .rst_core_n (rst_core_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .wake       (wake),
    .scan_clk   (1'b0),
    .scan_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  // probes on the netlist's QN pins
  wire        clk_core = `PCC_CLK_CORE ;
  wire [11:0] core_threshold = ~`PCC_THRESHOLD ;
  wire [27:0] core_peak_floor = ~`PCC_PEAK_FLOOR ;
  wire [2:0]  core_fold = ~`PCC_FOLD ;
  wire        core_mode = ~`PCC_MODE ;

  int failures = 0;

  function automatic void check(string name, bit ok, string detail);
    if (!ok) failures++;
    $display("reset-windows: %-16s %s  %s", name, ok ? "pass" : "FAIL", detail);
  endfunction

  // clocks and the models' window ticks
  localparam real STEP = 0.0001;

  initial begin
    #(0.2 + PLL_HALF - pcc_window::WIDTH);
    forever begin
      pcc_window::open_sources[pcc_window::PLL] = 1'b1;
      pcc_window::open_ticks++;
      #(STEP) pcc_window::open_sources[pcc_window::PLL] = 1'b0;
      #(pcc_window::WIDTH - 2 * STEP) pcc_window::close_ticks++;
      #(STEP) pcc_window::edge_source = pcc_window::PLL;
      clk_pll = 1'b1;
      #(PLL_HALF) clk_pll = 1'b0;
      #(PLL_HALF - pcc_window::WIDTH);
    end
  end

  initial begin
    #(0.3 + ADC_HALF - pcc_window::WIDTH);
    forever begin
      pcc_window::open_sources[pcc_window::ADC] = 1'b1;
      pcc_window::open_ticks++;
      #(STEP) pcc_window::open_sources[pcc_window::ADC] = 1'b0;
      #(pcc_window::WIDTH - 2 * STEP) pcc_window::close_ticks++;
      #(STEP) pcc_window::edge_source = pcc_window::ADC;
      clk_adc = 1'b1;
      #(ADC_HALF) clk_adc = 1'b0;
      #(ADC_HALF - pcc_window::WIDTH);
    end
  end

  initial begin
    #(1.7 + REG_PERIOD / 2 - pcc_window::WIDTH);
    forever begin
      pcc_window::open_sources[pcc_window::REG] = 1'b1;
      pcc_window::open_ticks++;
      #(STEP) pcc_window::open_sources[pcc_window::REG] = 1'b0;
      #(pcc_window::WIDTH - 2 * STEP) pcc_window::close_ticks++;
      #(STEP) pcc_window::edge_source = pcc_window::REG;
      clk_reg = 1'b1;
      #(REG_PERIOD / 2) clk_reg = 1'b0;
      #(REG_PERIOD / 2 - pcc_window::WIDTH);
    end
  end

  // edges after the reset under test
  realtime fall_time = -1.0;
  realtime core_edge = -1.0;
  realtime core_edge_before = -1.0;
  realtime core_after = -1.0;
  realtime adc_after = -1.0;
  realtime reg_after = -1.0;

  always @(posedge clk_core) begin
    core_edge_before = core_edge;
    core_edge = $realtime;
    if (fall_time >= 0.0 && core_after < 0.0) core_after = $realtime;
  end

  always @(posedge clk_adc) if (fall_time >= 0.0 && adc_after < 0.0) adc_after = $realtime;
  always @(posedge clk_reg) if (fall_time >= 0.0 && reg_after < 0.0) reg_after = $realtime;

  // case
  string       case_dir = "tests/cases";
  string       case_name = "listen_code15";
  logic [31:0] adc_mem [MEM_WORDS];
  logic [31:0] expect_mem [9];
  int          case_length = 0;

  task automatic load_case();
    string adc_file = {case_dir, "/", case_name, ".adc.hex"};
    string expect_file = {case_dir, "/", case_name, ".expect.hex"};
    int fd;
    foreach (adc_mem[i]) adc_mem[i] = 32'hFFFF_FFFF;
    foreach (expect_mem[i]) expect_mem[i] = 32'hFFFF_FFFF;
    fd = $fopen(adc_file, "r");
    if (fd == 0) $fatal(1, "reset-windows: cannot open %s", adc_file);
    $fclose(fd);
    fd = $fopen(expect_file, "r");
    if (fd == 0) $fatal(1, "reset-windows: cannot open %s", expect_file);
    $fclose(fd);
    $readmemh(adc_file, adc_mem);
    $readmemh(expect_file, expect_mem);
    while (case_length < MEM_WORDS && adc_mem[case_length] != 32'hFFFF_FFFF) case_length++;
    if (expect_mem[8] == 32'hFFFF_FFFF) $fatal(1, "reset-windows: case %s is incomplete", case_name);
    if (expect_mem[0] != 0 || expect_mem[6] != 1)
      $fatal(1, "reset-windows: case %s must be a listen-mode case whose first sweep decides", case_name);
  endtask

  // adc player, the case in a loop
  bit traffic = 1'b0;
  bit restart_request = 1'b0;
  int restart_hold = 0;
  int play_index = 0;

  initial begin
    logic [31:0] word;
    forever begin
      @(posedge clk_adc);
      #0.2;
      if (restart_request) begin
        restart_request = 1'b0;
        restart_hold = 7;
        play_index = 0;
      end
      if (restart_hold > 0) begin
        restart_hold--;
        adc_valid = 1'b0;
        adc_data = '0;
      end else if (traffic) begin
        word = adc_mem[play_index];
        adc_valid = word[20];
        adc_data = word[19:0];
        play_index = (play_index + 1) % case_length;
      end else begin
        adc_valid = 1'b0;
        adc_data = '0;
      end
    end
  end

  // register port
  task automatic reg_xfer(input bit we, input logic [7:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    int waited = 0;
    @(posedge clk_reg);
    #1;
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    forever begin
      @(negedge clk_reg);
      if (reg_ack) break;
      waited++;
      if (waited > 16) $fatal(1, "reset-windows: no ack for address 0x%02x at %0.1f ns", addr, $realtime);
    end
    rdata = reg_rdata;
    @(posedge clk_reg);
    #1;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data);
    reg_xfer(1'b0, addr, '0, data);
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_xfer(1'b1, addr, data, unused);
  endtask

  // register snapshots
  typedef struct packed {
    logic [31:0] status;
    logic [31:0] result;
    logic [31:0] score;
    logic [31:0] sweeps;
    logic [31:0] cycles;
    logic        wake;
  } snapshot_t;

  function automatic string snapshot_text(snapshot_t s);
    return $sformatf("STATUS 0x%02x RESULT 0x%08x SCORE %0d SWEEPS %0d SWEEP_CYCLES %0d wake %0d", s.status, s.result,
                     s.score, s.sweeps, s.cycles, s.wake);
  endfunction

  // consistent read of the results
  task automatic take_snapshot(output snapshot_t s);
    logic [31:0] sweeps_again;
    forever begin
      reg_read(ADDR_SWEEPS, s.sweeps);
      reg_read(ADDR_SWEEP_CYCLES, s.cycles);
      reg_read(ADDR_STATUS, s.status);
      reg_read(ADDR_RESULT, s.result);
      reg_read(ADDR_SCORE, s.score);
      s.wake = wake;
      reg_read(ADDR_SWEEPS, sweeps_again);
      if (sweeps_again == s.sweeps) break;
    end
  endtask

  // resets
  // a release is placed clear of every clock's window, so the run up to the reset under test is the
  // same for every seed
  localparam real CLEARANCE = 0.1;

  function automatic realtime clear_time(realtime earliest);
    realtime t = earliest;
    real     first [3] = '{0.2 + PLL_HALF, 0.3 + ADC_HALF, 1.7 + REG_PERIOD / 2};
    real     period [3] = '{2.0 * PLL_HALF, ADC_PERIOD, REG_PERIOD};
    real     last;
    bit      clear;
    do begin
      clear = 1'b1;
      foreach (first[i]) begin
        last = first[i] + period[i] * $floor((t - first[i]) / period[i] + 1.0e-6);
        if (t - last < 0.01 || last + period[i] - t < CLEARANCE) clear = 1'b0;
      end
      if (!clear) t += 0.05;
    end while (!clear);
    return t;
  endfunction

  task automatic power_up_reset();
    repeat (20) @(posedge clk_reg);
    #(clear_time($realtime + 3.1) - $realtime) rst_core_n = 1'b1;
    #(clear_time($realtime + 2.3) - $realtime) rst_adc_n = 1'b1;
    #(clear_time($realtime + 1.9) - $realtime) rst_reg_n = 1'b1;
    repeat (4) @(posedge clk_reg);
  endtask

  // an edge of another clock in the window after the fall would add draws that the scenario does not
  // test, so the nearest edges are checked
  int unsigned draws_before;

  task automatic pulse_reset(input string name, input realtime edge_time);
    #(edge_time - LEAD - $realtime);
    fall_time = $realtime;
    draws_before = pcc_window::draws;
    if (name == "rst_core_n") rst_core_n = 1'b0;
    else rst_reg_n = 1'b0;
    #(PULSE);
    if (name == "rst_core_n") rst_core_n = 1'b1;
    else rst_reg_n = 1'b1;
  endtask

  task automatic check_clearance(input bit core_clocks);
    realtime clear_core, clear_adc, clear_reg;
    wait (core_after >= 0.0 && adc_after >= 0.0 && reg_after >= 0.0);
    clear_core = core_after - fall_time;
    clear_adc = adc_after - fall_time;
    clear_reg = reg_after - fall_time;
    check("clearance", draws_before == 0 && (core_clocks ? clear_core >= pcc_window::WIDTH && clear_adc >=
          pcc_window::WIDTH : clear_reg >= pcc_window::WIDTH),
          $sformatf({"reset falls at %0.4f ns after %0d draws, next edges of clk_core, clk_adc and clk_reg %0.1f,",
                     " %0.1f and %0.1f ps later"}, fall_time, draws_before, clear_core * 1000.0, clear_adc * 1000.0,
                    clear_reg * 1000.0));
  endtask

  // reference run
  string record_file = "";
  string reference_file = "";
  int    edge_offset = 0;

  // core reset at the clk_reg edge that takes a sweep
  bit        polling = 1'b0;
  bit        stop_polling = 1'b0;
  snapshot_t latest;
  snapshot_t previous;

  task automatic poll_sweeps();
    snapshot_t s;
    logic [31:0] sweeps;
    polling = 1'b1;
    take_snapshot(latest);
    previous = latest;
    while (!stop_polling) begin
      reg_read(ADDR_SWEEPS, sweeps);
      if (sweeps != latest.sweeps && !stop_polling) begin
        take_snapshot(s);
        previous = latest;
        latest = s;
      end
    end
    polling = 1'b0;
  endtask

  task automatic scenario_sweep();
    realtime wake_time, target;
    snapshot_t uncounted, counted, seen;
    int fd;

    load_case();
    power_up_reset();
    reg_write(ADDR_THRESHOLD, expect_mem[2]);
    reg_write(ADDR_PEAK_FLOOR, expect_mem[3]);
    reg_write(ADDR_CTRL, {25'd0, 3'(expect_mem[1] - 1), 2'd0, 1'b1, 1'b0});
    reg_write(ADDR_STATUS, 32'h3);
    restart_request = 1'b1;
    traffic = 1'b1;

    if (reference_file == "") begin
      fork
        poll_sweeps();
      join_none
      @(posedge wake);
      wake_time = $realtime;
      wait (latest.status[0]);
      stop_polling = 1'b1;
      wait (!polling);
      uncounted = previous;
      counted = latest;
      check("reference", counted.sweeps == uncounted.sweeps + 1 && !uncounted.status[0] &&
            counted.result == expect_mem[4] && counted.score == expect_mem[5] && pcc_window::draws == 0,
            $sformatf("wake rose at %0.4f ns, RESULT 0x%08x SCORE %0d against the case's 0x%08x %0d, %0d draws",
                      wake_time, counted.result, counted.score, expect_mem[4], expect_mem[5], pcc_window::draws));
      $display("reset-windows: before %s", snapshot_text(uncounted));
      $display("reset-windows: after  %s", snapshot_text(counted));
      fd = $fopen(record_file, "w");
      $fdisplay(fd, "%0.4f %h %h", wake_time, uncounted, counted);
      $fclose(fd);
      return;
    end

    fd = $fopen(reference_file, "r");
    if (fd == 0 || $fscanf(fd, "%f %h %h", wake_time, uncounted, counted) != 3)
      $fatal(1, "reset-windows: cannot read %s", reference_file);
    $fclose(fd);
    target = wake_time + edge_offset * REG_PERIOD;
    fork
      poll_sweeps();
    join_none
    pulse_reset("rst_core_n", target);
    stop_polling = 1'b1;
    wait (!polling);
    check_clearance(1'b1);
    repeat (30) @(posedge clk_reg);
    take_snapshot(seen);
    $display("reset-windows: read   %s", snapshot_text(seen));
    check("registers", seen == uncounted || seen == counted,
          seen == uncounted ? "sweep not counted" : seen == counted ? "sweep counted" :
          "a mix of the values before and after the sweep");
  endtask

  // register reset at the clk_core edge that loads a configuration
  typedef struct packed {
    logic [11:0] threshold;
    logic [27:0] peak_floor;
    logic [2:0]  fold;
    logic        mode;
  } config_t;

  function automatic config_t core_config();
    return '{threshold: core_threshold, peak_floor: core_peak_floor, fold: core_fold, mode: core_mode};
  endfunction

  function automatic string config_text(config_t c);
    return $sformatf("THRESHOLD 0x%03x PEAK_FLOOR 0x%07x FOLD %0d MODE %0d", c.threshold, c.peak_floor, c.fold,
                     c.mode);
  endfunction

  localparam config_t RESET_CONFIG = '{threshold: 12'h180, peak_floor: 28'h400, fold: 3'd0, mode: 1'b0};
  localparam config_t NEW_CONFIG = '{threshold: NEW_THRESHOLD, peak_floor: NEW_PEAK_FLOOR, fold: NEW_FOLD, mode: 1'b0};

  task automatic scenario_config();
    realtime load_edge, edge_before, edge_after, target;
    config_t old_config, new_config, seen;
    string   fields;
    bit      whole;
    int      fd;

    power_up_reset();
    check("probe", core_config() == RESET_CONFIG, $sformatf("core holds %s after reset", config_text(core_config())));

    // written during a core reset, so one send carries every field
    @(posedge clk_reg);
    #(clear_time($realtime + 3.1) - $realtime) rst_core_n = 1'b0;
    reg_write(ADDR_CTRL, {25'd0, NEW_FOLD, 2'd0, 1'b1, 1'b0});
    reg_write(ADDR_PEAK_FLOOR, 32'(NEW_PEAK_FLOOR));
    reg_write(ADDR_THRESHOLD, 32'(NEW_THRESHOLD));
    @(posedge clk_reg);
    #(clear_time($realtime + 3.1) - $realtime) rst_core_n = 1'b1;

    if (reference_file == "") begin
      old_config = core_config();
      forever begin
        @(posedge clk_core);
        #0.1;
        if (core_threshold != old_config.threshold) break;
        old_config = core_config();
      end
      load_edge = core_edge;
      edge_before = core_edge_before;
      new_config = core_config();
      @(posedge clk_core);
      edge_after = $realtime;
      check("reference", old_config == RESET_CONFIG && new_config == NEW_CONFIG && pcc_window::draws == 0,
            $sformatf("load at the clk_core edge at %0.4f ns (edges before and after %0.4f and %0.4f ns), %0d draws",
                      load_edge, edge_before, edge_after, pcc_window::draws));
      $display("reset-windows: old %s", config_text(old_config));
      $display("reset-windows: new %s", config_text(new_config));
      fd = $fopen(record_file, "w");
      $fdisplay(fd, "%0.4f %0.4f %0.4f %h %h", edge_before, load_edge, edge_after, old_config, new_config);
      $fclose(fd);
      return;
    end

    fd = $fopen(reference_file, "r");
    if (fd == 0 || $fscanf(fd, "%f %f %f %h %h", edge_before, load_edge, edge_after, old_config, new_config) != 5)
      $fatal(1, "reset-windows: cannot read %s", reference_file);
    $fclose(fd);
    target = edge_offset < 0 ? edge_before : edge_offset > 0 ? edge_after : load_edge;
    fork
      pulse_reset("rst_reg_n", target);
    join_none
    #(target - $realtime + 0.5);
    seen = core_config();
    fields = "";
    whole = 1'b1;
    if (seen.threshold != old_config.threshold && seen.threshold != new_config.threshold) begin
      whole = 1'b0;
      fields = {fields, " THRESHOLD"};
    end
    if (seen.peak_floor != old_config.peak_floor && seen.peak_floor != new_config.peak_floor) begin
      whole = 1'b0;
      fields = {fields, " PEAK_FLOOR"};
    end
    if (seen.fold != old_config.fold && seen.fold != new_config.fold) begin
      whole = 1'b0;
      fields = {fields, " FOLD"};
    end
    if (seen.mode != old_config.mode && seen.mode != new_config.mode) begin
      whole = 1'b0;
      fields = {fields, " MODE"};
    end
    $display("reset-windows: core   %s", config_text(seen));
    check("fields", whole,
          seen == old_config ? "old configuration" : seen == new_config ? "new configuration" :
          whole ? "whole fields, old and new" : {"mixed", fields});
    wait (rst_reg_n);
    check_clearance(1'b0);
    repeat (40) @(posedge clk_reg);
    seen = core_config();
    check("reset_config", seen == RESET_CONFIG,
          $sformatf("%s 40 clk_reg cycles after the register reset",
                    seen == RESET_CONFIG ? "reset configuration" : config_text(seen)));
  endtask

  string scenario = "sweep";

  initial begin
    void'($value$plusargs("scenario=%s", scenario));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("record=%s", record_file));
    void'($value$plusargs("reference=%s", reference_file));
    void'($value$plusargs("edge=%d", edge_offset));
    if (record_file == "" && reference_file == "") $fatal(1, "reset-windows: give +record or +reference");
    pcc_window::quiet = $test$plusargs("quiet");

    if (scenario == "sweep") scenario_sweep();
    else if (scenario == "config") scenario_config();
    else $fatal(1, "reset-windows: no scenario %s", scenario);

    $display("reset-windows: %0d draws", pcc_window::draws);
    $display("reset-windows: %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

  initial begin
    #100000.0;
    $display("reset-windows: FAIL, watchdog at 100 us");
    $finish;
  end

endmodule
