`timescale 1ns/100fs

module reset_windows_tb;

  localparam logic [7:0] ADDR_ID           = 8'h00;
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
  localparam real SEND_PULSE = 0.5;
  localparam real FIFO_PULSE = 0.15;
  localparam real DOUBLE_PULSE = 0.1;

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
  wire        send_toggle = ~`PCC_SEND_TOGGLE ;
  wire        send_seen = ~`PCC_SEND_SEEN ;
  wire [3:0]  wr_bin = ~`PCC_WR_BIN ;
  wire [3:0]  wr_gray = ~`PCC_WR_GRAY ;
  wire [3:0]  rd_bin = ~`PCC_RD_BIN ;
  wire [3:0]  rd_gray = ~`PCC_RD_GRAY ;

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
  realtime rise_time = -1.0;
  realtime core_edge = -1.0;
  realtime core_edge_before = -1.0;
  realtime core_after = -1.0;
  realtime adc_after = -1.0;
  realtime reg_after = -1.0;
  realtime pll_after = -1.0;

  always @(posedge clk_core) begin
    core_edge_before = core_edge;
    core_edge = $realtime;
    if (fall_time >= 0.0 && core_after < 0.0) core_after = $realtime;
  end

  always @(posedge clk_adc) if (fall_time >= 0.0 && adc_after < 0.0) adc_after = $realtime;
  always @(posedge clk_reg) if (fall_time >= 0.0 && reg_after < 0.0) reg_after = $realtime;
  always @(posedge clk_pll) if (fall_time >= 0.0 && pll_after < 0.0) pll_after = $realtime;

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
  realtime     core_before = -1.0;

  task automatic pulse_reset(input string name, input realtime edge_time, input realtime width);
    #(edge_time - LEAD - $realtime);
    fall_time = $realtime;
    core_before = core_edge;
    draws_before = pcc_window::draws;
    if (name == "rst_core_n") rst_core_n = 1'b0;
    else rst_reg_n = 1'b0;
    #(width);
    rise_time = $realtime;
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
          $sformatf("fall at %0.4f ns after %0d draws, next clk_core, clk_adc, clk_reg %0.1f, %0.1f, %0.1f ps later",
                    fall_time, draws_before, clear_core * 1000.0, clear_adc * 1000.0, clear_reg * 1000.0));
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
    if (expect_mem[0] != 0 || expect_mem[6] != 1)
      $fatal(1, "reset-windows: case %s must be a listen-mode case whose first sweep decides", case_name);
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
    pulse_reset("rst_core_n", target, PULSE);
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
      pulse_reset("rst_reg_n", target, PULSE);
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

  // clk_reg edges where clk_adc, and so clk_core in listen mode, is far from the reset's window
  function automatic real adc_distance(realtime t);
    real first = 0.3 + ADC_HALF;
    real last = first + ADC_PERIOD * $floor((t - first) / ADC_PERIOD);
    return t - last < last + ADC_PERIOD - t ? t - last : last + ADC_PERIOD - t;
  endfunction

  task automatic wait_clear_reg_edge();
    do @(posedge clk_reg); while (adc_distance($realtime) < 0.4);
  endtask

  // register port, checked in the middle of every clk_reg cycle
  localparam logic [31:0] ID_VALUE = 32'h5043_4360;

  bit      port_watch = 1'b0;
  int      acks = 0;
  realtime last_ack_edge = -1.0;
  int      port_faults = 0;
  bit      part_with_ack = 1'b0;
  bit      data_without_ack = 1'b0;
  string   port_values = "";

  function automatic void port_fault(string text);
    port_faults++;
    $display("reset-windows: port   %s", text);
    if (port_faults <= 3) port_values = port_values == "" ? text : {port_values, ", ", text};
  endfunction

  always @(negedge clk_reg) begin
    if (reg_ack) last_ack_edge = $realtime - REG_PERIOD / 2;
    if (port_watch && reg_ack) begin
      acks++;
      if (reg_rdata != ID_VALUE) begin
        part_with_ack = 1'b1;
        port_fault($sformatf("0x%08x with reg_ack at %0.1f ns", reg_rdata, last_ack_edge));
      end
    end else if (port_watch && reg_rdata != '0) begin
      data_without_ack = 1'b1;
      port_fault($sformatf("0x%08x without reg_ack at %0.1f ns", reg_rdata, $realtime - REG_PERIOD / 2));
    end
  end

  function automatic string reset_phase(realtime t);
    return t < fall_time ? "before the reset" : t < rise_time ? "at the reset" : "after the reset";
  endfunction

  // register reset at the clk_reg edge that takes a read of ID
  task automatic scenario_read();
    realtime take_edge, target, first_ack;
    logic [31:0] data;
    int      waited, first_acks, fd;
    string   ack_text, faults;

    power_up_reset();
    if (reference_file == "") begin
      wait_clear_reg_edge();
    end else begin
      fd = $fopen(reference_file, "r");
      if (fd == 0 || $fscanf(fd, "%f", take_edge) != 1) $fatal(1, "reset-windows: cannot read %s", reference_file);
      $fclose(fd);
      target = take_edge + edge_offset * REG_PERIOD;
      fork
        pulse_reset("rst_reg_n", target, PULSE);
      join_none
      #(take_edge - REG_PERIOD - $realtime);
    end

    // the request is held until the acknowledge, as the port requires
    port_watch = 1'b1;
    #1;
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = ADDR_ID;
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (!reg_ack && waited < 30);
    first_ack = reg_ack ? $realtime - REG_PERIOD / 2 : -1.0;
    @(posedge clk_reg);
    #1;
    reg_req = 1'b0;
    reg_addr = '0;

    if (reference_file == "") begin
      repeat (4) @(posedge clk_reg);
      check("reference", first_ack > 0.0 && acks == 1 && port_faults == 0 && pcc_window::draws == 0,
            $sformatf("read of ID taken at the clk_reg edge at %0.4f ns, %0d acknowledges, %0d port faults, %0d draws",
                      first_ack, acks, port_faults, pcc_window::draws));
      fd = $fopen(record_file, "w");
      $fdisplay(fd, "%0.4f", first_ack);
      $fclose(fd);
      return;
    end

    wait (rise_time >= 0.0);
    check_clearance(1'b1);
    repeat (10) @(posedge clk_reg);
    first_acks = acks;
    reg_read(ADDR_ID, data);
    repeat (2) @(posedge clk_reg);
    port_watch = 1'b0;

    ack_text = first_acks == 0 ? "not acknowledged" :
               first_acks > 1 ? $sformatf("acknowledged %0d times", first_acks) :
               {"acknowledged ", reset_phase(first_ack)};
    $display("reset-windows: read   first acknowledge at %0.1f ns, reset from %0.4f to %0.4f ns", first_ack,
             fall_time, rise_time);
    check("ack", first_acks == 1, ack_text);
    faults = part_with_ack && data_without_ack ? "part of ID with reg_ack and data without it" :
             part_with_ack ? "part of ID with reg_ack" : "data without reg_ack";
    if (port_faults > 3) port_values = $sformatf("%s and %0d more", port_values, port_faults - 3);
    check("read_data", port_faults == 0, port_faults == 0 ? "ID whole" : {faults, " (", port_values, ")"});
    check("second_read", data == ID_VALUE,
          data == ID_VALUE ? "second read ID whole" : $sformatf("second read 0x%08x", data));
  endtask

  // register reset at the clk_reg edge that sends a THRESHOLD write
  localparam config_t SEND_CONFIG = '{threshold: 12'h07F, peak_floor: 28'h400, fold: 3'd0, mode: 1'b0};

  realtime toggle_edge = -1.0;
  logic    toggle_seen = 1'b0;

  always @(posedge clk_reg) begin
    #0.001;
    if (send_toggle != toggle_seen) toggle_edge = $realtime - 0.001;
    toggle_seen = send_toggle;
  end

  // the core's configuration at every clk_core edge while watched
  bit      config_watch = 1'b0;
  realtime config_start = -1.0;
  config_t config_last;
  string   config_labels = "";
  string   config_changes = "";
  int      config_mixes = 0;

  function automatic string field_faults(config_t c, config_t a, config_t b);
    string text = "";
    if (c.threshold != a.threshold && c.threshold != b.threshold)
      text = {text, $sformatf(" THRESHOLD 0x%03x", c.threshold)};
    if (c.peak_floor != a.peak_floor && c.peak_floor != b.peak_floor)
      text = {text, $sformatf(" PEAK_FLOOR 0x%07x", c.peak_floor)};
    if (c.fold != a.fold && c.fold != b.fold) text = {text, $sformatf(" FOLD %0d", c.fold)};
    if (c.mode != a.mode && c.mode != b.mode) text = {text, $sformatf(" MODE %0d", c.mode)};
    return text;
  endfunction

  function automatic void follow_config(bit first);
    config_t seen = core_config();
    string   label, faults;
    if (!first && seen == config_last) return;
    faults = field_faults(seen, RESET_CONFIG, SEND_CONFIG);
    label = seen == RESET_CONFIG ? "old" : seen == SEND_CONFIG ? "new" : faults == "" ? "whole fields" : "mixed";
    if (faults != "") config_mixes++;
    config_labels = first ? label : {config_labels, ", ", label};
    if (!first)
      config_changes = {config_changes, config_changes == "" ? "" : ", ", faults == "" ? label : faults.substr(1,
                        faults.len() - 1), $sformatf(" from %0.1f ns", $realtime - config_start)};
    $display("reset-windows: core   %s at %0.4f ns", config_text(seen), $realtime);
    config_last = seen;
  endfunction

  always @(posedge clk_core) begin
    #0.001;
    if (config_watch) follow_config(1'b0);
  end

  task automatic scenario_send();
    realtime send_edge, target, write_ack, started;
    config_t seen, expected;
    string   kept;
    int      fd;

    power_up_reset();
    check("probe", core_config() == RESET_CONFIG, $sformatf("core holds %s after reset", config_text(core_config())));
    if (reference_file != "") begin
      fd = $fopen(reference_file, "r");
      if (fd == 0 || $fscanf(fd, "%f", send_edge) != 1) $fatal(1, "reset-windows: cannot read %s", reference_file);
      $fclose(fd);
      target = send_edge + edge_offset * REG_PERIOD;
      fork
        pulse_reset("rst_reg_n", target, SEND_PULSE);
      join_none
      fork
        begin
          #(target - LEAD - $realtime);
          config_watch = 1'b1;
          config_start = $realtime;
          follow_config(1'b1);
        end
      join_none
    end
    wait_clear_reg_edge();
    started = $realtime;
    reg_write(ADDR_THRESHOLD, 32'(SEND_CONFIG.threshold));
    write_ack = last_ack_edge;

    if (reference_file == "") begin
      repeat (20) @(posedge clk_reg);
      check("reference", toggle_edge > started && core_config() == SEND_CONFIG && pcc_window::draws == 0,
            $sformatf("send at the clk_reg edge at %0.4f ns, write taken at %0.4f ns, core holds %s, %0d draws",
                      toggle_edge, write_ack, config_text(core_config()), pcc_window::draws));
      fd = $fopen(record_file, "w");
      $fdisplay(fd, "%0.4f", toggle_edge);
      $fclose(fd);
      return;
    end

    wait (rise_time >= 0.0);
    check_clearance(1'b1);
    repeat (40) @(posedge clk_reg);
    config_watch = 1'b0;
    #0.1;
    seen = core_config();

    // a write that the register side takes after its reset is the configuration that remains
    expected = last_ack_edge >= rise_time ? SEND_CONFIG : RESET_CONFIG;
    $display("reset-windows: read   write acknowledged at %0.1f ns, %s", last_ack_edge, reset_phase(last_ack_edge));
    check("fields", config_mixes == 0,
          config_changes == "" ? config_labels : {config_labels, " (", config_changes, ")"});
    kept = expected == RESET_CONFIG ? "reset configuration" : "written configuration";
    check("reset_config", seen == expected, seen == expected ? {kept, " 40 clk_reg cycles after the reset"} :
          $sformatf("%s against %s", config_text(seen), config_text(expected)));
  endtask

  // two register resets, the second at the clk_core edge that loads a THRESHOLD write
  realtime seen_edge = -1.0;
  logic    seen_last = 1'b0;

  always @(posedge clk_core) begin
    #0.001;
    if (send_seen != seen_last) seen_edge = $realtime - 0.001;
    seen_last = send_seen;
  end

  function automatic realtime next_adc_edge(realtime t);
    real first = 0.3 + ADC_HALF;
    return first + ADC_PERIOD * ($floor((t - first) / ADC_PERIOD) + 1.0);
  endfunction

  task automatic scenario_double();
    realtime send_edge, first_core, first_fall, load_edge, edge_before, edge_after, target, started;
    realtime recorded_send, recorded_fall;
    config_t seen;
    string   taken;
    int      fd;

    power_up_reset();
    check("probe", core_config() == RESET_CONFIG, $sformatf("core holds %s after reset", config_text(core_config())));

    // the send must leave room for the first pulse before the next clk_core edge
    do @(posedge clk_reg);
    while (next_adc_edge($realtime) - $realtime < 1.2 || next_adc_edge($realtime) - $realtime > 1.8);
    started = $realtime;
    fork
      reg_write(ADDR_THRESHOLD, 32'(SEND_CONFIG.threshold));
    join_none
    wait (toggle_edge > started);
    send_edge = toggle_edge;
    first_core = next_adc_edge(send_edge + pcc_window::WIDTH);
    first_fall = clear_time(first_core - 0.6);
    if (first_fall > first_core - CLEARANCE)
      $fatal(1, "reset-windows: no room for the first reset between %0.4f and %0.4f ns", send_edge, first_core);

    if (reference_file != "") begin
      fd = $fopen(reference_file, "r");
      if (fd == 0 || $fscanf(fd, "%f %f %f %f %f", recorded_send, recorded_fall, edge_before, load_edge,
                             edge_after) != 5)
        $fatal(1, "reset-windows: cannot read %s", reference_file);
      $fclose(fd);
      if (send_edge - recorded_send > 0.0005 || recorded_send - send_edge > 0.0005 ||
          first_fall - recorded_fall > 0.0005 || recorded_fall - first_fall > 0.0005)
        $fatal(1, "reset-windows: send at %0.4f ns and first reset at %0.4f ns differ from the reference", send_edge,
               first_fall);
    end

    // first reset
    #(first_fall - $realtime);
    if (reference_file != "") begin
      config_watch = 1'b1;
      config_start = $realtime;
      follow_config(1'b1);
    end
    rst_reg_n = 1'b0;
    #(DOUBLE_PULSE) rst_reg_n = 1'b1;

    if (reference_file == "") begin
      wait (seen_edge > first_fall);
      load_edge = seen_edge;
      edge_before = core_edge_before;
      @(posedge clk_core);
      edge_after = $realtime;
      #0.1;
      seen = core_config();
      taken = seen == SEND_CONFIG ? "core took the write" : seen == RESET_CONFIG ? "load masked" :
              config_text(seen);
      check("reference", edge_before > first_fall && (seen == SEND_CONFIG || seen == RESET_CONFIG) &&
            pcc_window::draws == 0,
            $sformatf("send at %0.4f ns, first fall at %0.4f ns, load edge at %0.4f ns (%0.4f, %0.4f), %s, %0d draws",
                      send_edge, first_fall, load_edge, edge_before, edge_after, taken, pcc_window::draws));
      fd = $fopen(record_file, "w");
      $fdisplay(fd, "%0.4f %0.4f %0.4f %0.4f %0.4f", send_edge, first_fall, edge_before, load_edge, edge_after);
      $fclose(fd);
      return;
    end

    // second reset
    target = edge_offset < 0 ? edge_before : edge_offset > 0 ? edge_after : load_edge;
    pulse_reset("rst_reg_n", target, DOUBLE_PULSE);
    check_clearance(1'b0);
    repeat (60) @(posedge clk_reg);
    config_watch = 1'b0;
    #0.1;
    seen = core_config();

    check("fields", config_mixes == 0,
          config_changes == "" ? config_labels : {config_labels, " (", config_changes, ")"});
    check("reset_config", seen == RESET_CONFIG, seen == RESET_CONFIG ?
          "reset configuration 60 clk_reg cycles after the second reset" :
          $sformatf("%s against %s", config_text(seen), config_text(RESET_CONFIG)));
  endtask

  // core reset at full rate at the clk_adc edge of a FIFO write
  localparam realtime FIFO_START = 1500.0;
  localparam realtime FIFO_LEAD_IN = 2000.0;
  localparam realtime FIFO_TRAFFIC = 3000.0;

  string   fifo_case = "full_code09";
  realtime drain_time = 500.0;

  // each pointer, write side 0 and read side 1, as binary and Gray value, sampled after every edge of its clocks
  bit         pointer_watch = 1'b0;
  logic [7:0] pointer_value [2];
  int         pointer_steps [2];
  realtime    pointer_cleared [2];
  string      pointer_fault [2];
  int         pointer_others [2];

  function automatic void follow_pointer(int side, logic [3:0] bin, logic [3:0] gray);
    logic [7:0] value = {bin, gray};
    logic [3:0] last = pointer_value[side][7:4];
    string      text;
    if (value == pointer_value[side]) return;
    if (bin == last + 4'd1 && gray == (bin ^ (bin >> 1))) begin
      pointer_steps[side]++;
    end else if (value == '0) begin
      pointer_steps[side] = 0;
      pointer_cleared[side] = $realtime;
      pointer_fault[side] = "";
    end else begin
      text = $sformatf("%s pointer 0x%h gray 0x%h after 0x%h gray 0x%h at %0.4f ns", side ? "read" : "write", bin,
                       gray, last, pointer_value[side][3:0], $realtime);
      $display("reset-windows: pointer %s", text);
      pointer_others[side]++;
      if (pointer_fault[side] == "") pointer_fault[side] = text;
    end
    pointer_value[side] = value;
  endfunction

  // read pointer changes only at clk_core edges, which come from clk_pll or clk_adc
  always @(posedge clk_adc) begin
    #0.001;
    if (pointer_watch) begin
      follow_pointer(0, wr_bin, wr_gray);
      follow_pointer(1, rd_bin, rd_gray);
    end
  end

  always @(posedge clk_pll) begin
    #0.001;
    if (pointer_watch) follow_pointer(1, rd_bin, rd_gray);
  end

  task automatic scenario_fifo();
    realtime pick_edge, target, stop_time;
    logic [31:0] status;
    logic [3:0]  last_write;
    int          polls, fd;

    case_name = fifo_case;
    load_case();
    power_up_reset();
    reg_write(ADDR_CTRL, 32'h3);
    polls = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      polls++;
    end while (!status[4] && polls < 20);
    check("full_rate", status[4] && $realtime < FIFO_START,
          $sformatf("STATUS.FULL_RATE %0d after %0d reads at %0.1f ns", status[4], polls, $realtime));

    // traffic starts at a fixed time, so the write side is the same in every run up to the reset
    if ($realtime < FIFO_START) #(FIFO_START - $realtime);
    foreach (pointer_value[i]) begin
      pointer_value[i] = i ? {rd_bin, rd_gray} : {wr_bin, wr_gray};
      pointer_steps[i] = 0;
      pointer_cleared[i] = $realtime;
      pointer_fault[i] = "";
      pointer_others[i] = 0;
    end
    pointer_watch = 1'b1;
    restart_request = 1'b1;
    traffic = 1'b1;

    if (reference_file == "") begin
      // a write from 10 to 11, so no pointer wraps near the reset
      #(FIFO_LEAD_IN);
      do begin
        last_write = wr_bin;
        @(posedge clk_adc);
        #0.001;
      end while (!(last_write == 4'd10 && wr_bin == 4'd11));
      pick_edge = $realtime - 0.001;
      fd = $fopen(record_file, "w");
      $fdisplay(fd, "%0.4f", pick_edge);
      $fclose(fd);
    end else begin
      fd = $fopen(reference_file, "r");
      if (fd == 0 || $fscanf(fd, "%f", pick_edge) != 1) $fatal(1, "reset-windows: cannot read %s", reference_file);
      $fclose(fd);
      target = pick_edge + edge_offset * ADC_PERIOD;
      fork
        pulse_reset("rst_core_n", target, FIFO_PULSE);
      join_none
      wait (fall_time >= 0.0);
      $display("reset-windows: edges  pointers 0x%h and 0x%h at the fall after %0d draws", wr_bin, rd_bin,
               pcc_window::draws);
      wait (core_after >= 0.0 && pll_after >= 0.0);
      $display("reset-windows: edges  fall at %0.4f ns, clk_core %0.1f ps before, %0.1f after, clk_pll %0.1f after",
               fall_time, (fall_time - core_before) * 1000.0, (core_after - fall_time) * 1000.0,
               (pll_after - fall_time) * 1000.0);
    end

    stop_time = pick_edge + FIFO_TRAFFIC;
    #(stop_time - $realtime);
    traffic = 1'b0;
    if (drain_time > 0.0) #(drain_time);
    pointer_watch = 1'b0;

    $display("reset-windows: words  written %0d, read %0d after the last clears at %0.4f and %0.4f ns",
             pointer_steps[0], pointer_steps[1], pointer_cleared[0], pointer_cleared[1]);
    if (reference_file == "") begin
      check("reference", pointer_steps[0] == pointer_steps[1] && pointer_steps[0] > 1000 &&
            pointer_value[0] == pointer_value[1] && pointer_others[0] + pointer_others[1] == 0,
            $sformatf("write from 10 to 11 at the clk_adc edge at %0.4f ns, %0d words, %0d draws", pick_edge,
                      pointer_steps[0], pcc_window::draws));
      return;
    end
    check("clears", pointer_cleared[0] > fall_time && pointer_cleared[1] > fall_time,
          $sformatf("write pointer cleared %0.1f ps and read pointer %0.1f ps after the fall",
                    (pointer_cleared[0] - fall_time) * 1000.0, (pointer_cleared[1] - fall_time) * 1000.0));
    check("pointers", pointer_fault[0] == "" && pointer_fault[1] == "",
          pointer_fault[0] != "" ? pointer_fault[0] : pointer_fault[1] != "" ? pointer_fault[1] :
          $sformatf("steps of one after the clears, %0d other values before them",
                    pointer_others[0] + pointer_others[1]));
    check("counts", pointer_steps[0] == pointer_steps[1] && pointer_value[0] == pointer_value[1],
          pointer_steps[0] == pointer_steps[1] && pointer_value[0] == pointer_value[1] ?
          $sformatf("equal (%0d words written and read)", pointer_steps[0]) :
          $sformatf("unequal (written %0d, read %0d, pointers 0x%h and 0x%h)", pointer_steps[0],
                    pointer_steps[1], pointer_value[0][7:4], pointer_value[1][7:4]));
  endtask

  string scenario = "sweep";

  initial begin
    void'($value$plusargs("scenario=%s", scenario));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("record=%s", record_file));
    void'($value$plusargs("reference=%s", reference_file));
    void'($value$plusargs("edge=%d", edge_offset));
    void'($value$plusargs("fifo_case=%s", fifo_case));
    void'($value$plusargs("drain=%f", drain_time));
    if (record_file == "" && reference_file == "") $fatal(1, "reset-windows: give +record or +reference");
    pcc_window::quiet = $test$plusargs("quiet");

    if (scenario == "sweep") scenario_sweep();
    else if (scenario == "config") scenario_config();
    else if (scenario == "read") scenario_read();
    else if (scenario == "send") scenario_send();
    else if (scenario == "double") scenario_double();
    else if (scenario == "fifo") scenario_fifo();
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
