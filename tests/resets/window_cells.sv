`timescale 1ns/1ps

package pcc_window;

  // setup plus hold of DFFASRHQNx1_ASAP7_75t_R on D at SS, 80 ps on data and clock
  localparam realtime WIDTH = 0.056;

  localparam int PLL = 0;
  localparam int ADC = 1;
  localparam int REG = 2;

  // the testbench counts open_ticks up WIDTH before each rising edge of a source clock, with the
  // source's bit in open_sources, and close_ticks one time step before it; a cell takes the close
  // sample, or a random one of the two samples where they differ
  int unsigned open_ticks = 0;
  int unsigned close_ticks = 0;
  bit [2:0]    open_sources = '0;
  int          edge_source = PLL;
  int unsigned draws = 0;
  bit          quiet = 1'b0;

endpackage

`define PCC_WINDOW_INPUT(signal) \
  logic [2:0] opened = '0; \
  logic       closed = 1'b0; \
 \
  always @(pcc_window::open_ticks) \
    opened <= opened & ~pcc_window::open_sources | {3{signal}} & pcc_window::open_sources; \
 \
  always @(pcc_window::close_ticks) closed <= signal; \
 \
  function automatic logic taken(); \
    logic value = closed; \
    logic other = opened[pcc_window::edge_source]; \
    if (other != closed) begin \
      pcc_window::draws++; \
      if ($urandom() % 2 == 1) value = other; \
      if (!pcc_window::quiet) \
        $display("window: %0.4f ns %m took %0d, %0d before and %0d after a change in the window", $realtime, \
                 value, other, closed); \
    end \
    return value; \
  endfunction

module pcc_window_flop (
  input  logic clk,
  input  logic d,
  input  logic set_n,
  input  logic reset_n,
  output logic qn
);

  logic next;
  logic state = 1'b0;

  // while a reset is held the edge would take the reset value, so a release is windowed like data
  assign next = !set_n ? 1'b1 : !reset_n ? 1'b0 : d;

  `PCC_WINDOW_INPUT(next)

  always @(posedge clk or negedge set_n or negedge reset_n) begin
    if (!set_n) begin
      state <= 1'b1;
    end else if (!reset_n) begin
      state <= 1'b0;
    end else begin
      state <= taken();
    end
  end

  assign qn = !state;

endmodule

// the gated clock is set in the same process as the latch, so it never shows the open latch's value
// for part of a time step
module pcc_window_gate (
  input  logic clk,
  input  logic enable,
  output logic gclk
);

  logic open = 1'b0;
  logic high = 1'b0;

  `PCC_WINDOW_INPUT(enable)

  always @(clk or enable) begin
    if (!clk) begin
      open = enable;
    end else if (!high) begin
      open = taken();
    end
    high = clk;
    gclk = clk && open;
  end

endmodule

`define PCC_WINDOW_DFF(name) \
  module name (output QN, input CLK, D); \
    pcc_window_flop u_flop (.clk(CLK), .d(D), .set_n(1'b1), .reset_n(1'b1), .qn(QN)); \
  endmodule

`define PCC_WINDOW_DFFASR(name) \
  module name (output QN, input CLK, D, RESETN, SETN); \
    pcc_window_flop u_flop (.clk(CLK), .d(D), .set_n(SETN), .reset_n(RESETN), .qn(QN)); \
  endmodule

// scan flops: the scan input is windowed like data, through the same next state
`define PCC_WINDOW_SDF(name) \
  module name (output QN, input CLK, D, SE, SI); \
    pcc_window_flop u_flop (.clk(CLK), .d(SE ? SI : D), .set_n(1'b1), .reset_n(1'b1), .qn(QN)); \
  endmodule

`define PCC_WINDOW_ICG(name) \
  module name (output GCLK, input CLK, ENA, SE); \
    pcc_window_gate u_gate (.clk(CLK), .enable(ENA || SE), .gclk(GCLK)); \
  endmodule

// flops
`PCC_WINDOW_DFF(DFFHQNx1_ASAP7_75t_R)
`PCC_WINDOW_DFF(DFFHQNx1_ASAP7_75t_L)
`PCC_WINDOW_DFF(DFFHQNx1_ASAP7_75t_SL)
`PCC_WINDOW_DFF(DFFHQNx2_ASAP7_75t_R)
`PCC_WINDOW_DFF(DFFHQNx2_ASAP7_75t_L)
`PCC_WINDOW_DFF(DFFHQNx2_ASAP7_75t_SL)
`PCC_WINDOW_DFF(DFFHQNx3_ASAP7_75t_R)
`PCC_WINDOW_DFF(DFFHQNx3_ASAP7_75t_L)
`PCC_WINDOW_DFF(DFFHQNx3_ASAP7_75t_SL)

// flops with asynchronous set and reset
`PCC_WINDOW_DFFASR(DFFASRHQNx1_ASAP7_75t_R)
`PCC_WINDOW_DFFASR(DFFASRHQNx1_ASAP7_75t_L)
`PCC_WINDOW_DFFASR(DFFASRHQNx1_ASAP7_75t_SL)

// scan flops
`PCC_WINDOW_SDF(SDFHx1_ASAP7_75t_R)
`PCC_WINDOW_SDF(SDFHx1_ASAP7_75t_L)
`PCC_WINDOW_SDF(SDFHx1_ASAP7_75t_SL)
`PCC_WINDOW_SDF(SDFHx2_ASAP7_75t_R)
`PCC_WINDOW_SDF(SDFHx2_ASAP7_75t_L)
`PCC_WINDOW_SDF(SDFHx2_ASAP7_75t_SL)
`PCC_WINDOW_SDF(SDFHx3_ASAP7_75t_R)
`PCC_WINDOW_SDF(SDFHx3_ASAP7_75t_L)
`PCC_WINDOW_SDF(SDFHx3_ASAP7_75t_SL)
`PCC_WINDOW_SDF(SDFHx4_ASAP7_75t_R)
`PCC_WINDOW_SDF(SDFHx4_ASAP7_75t_L)
`PCC_WINDOW_SDF(SDFHx4_ASAP7_75t_SL)

// clock gates
`PCC_WINDOW_ICG(ICGx1_ASAP7_75t_R)
`PCC_WINDOW_ICG(ICGx1_ASAP7_75t_L)
`PCC_WINDOW_ICG(ICGx1_ASAP7_75t_SL)
`PCC_WINDOW_ICG(ICGx2_ASAP7_75t_R)
`PCC_WINDOW_ICG(ICGx2_ASAP7_75t_L)
`PCC_WINDOW_ICG(ICGx2_ASAP7_75t_SL)
`PCC_WINDOW_ICG(ICGx3_ASAP7_75t_R)
`PCC_WINDOW_ICG(ICGx3_ASAP7_75t_L)
`PCC_WINDOW_ICG(ICGx3_ASAP7_75t_SL)
`PCC_WINDOW_ICG(ICGx5_ASAP7_75t_R)
`PCC_WINDOW_ICG(ICGx5_ASAP7_75t_L)
`PCC_WINDOW_ICG(ICGx5_ASAP7_75t_SL)
`PCC_WINDOW_ICG(ICGx8DC_ASAP7_75t_R)
`PCC_WINDOW_ICG(ICGx8DC_ASAP7_75t_L)
`PCC_WINDOW_ICG(ICGx8DC_ASAP7_75t_SL)
