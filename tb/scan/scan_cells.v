// Sequential cells of the kit for shift simulation with Icarus
`timescale 1ns/1ps

// Clock buffers and gates from the kit models have zero delay, so every flop and latch
// output here moves 20 ps after its clock edge, and shift data cannot race a clock. The
// kit's own sequential models give the same result but take twice as long in Icarus.
`define SCAN_FLOP(name) \
module name (output reg QN, input D, SE, SI, CLK); \
  always @(posedge CLK) QN <= #0.02 ~(SE ? SI : D); \
endmodule

`define PLAIN_FLOP(name) \
module name (output reg QN, input D, CLK); \
  always @(posedge CLK) QN <= #0.02 ~D; \
endmodule

`define LOW_LATCH(name) \
module name (output reg Q, input D, CLK); \
  always @* if (!CLK) Q <= #0.02 D; \
endmodule

`define CLOCK_GATE(name) \
module name (output GCLK, input ENA, SE, CLK); \
  reg enable; \
  always @* if (!CLK) enable = ENA | SE; \
  assign GCLK = CLK & enable; \
endmodule

`SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`SCAN_FLOP(SDFHx4_ASAP7_75t_R)
`PLAIN_FLOP(DFFHQNx1_ASAP7_75t_R)
`PLAIN_FLOP(DFFHQNx2_ASAP7_75t_R)
`PLAIN_FLOP(DFFHQNx3_ASAP7_75t_R)
`LOW_LATCH(DLLx1_ASAP7_75t_R)
`LOW_LATCH(DLLx2_ASAP7_75t_R)
`LOW_LATCH(DLLx3_ASAP7_75t_R)
`CLOCK_GATE(ICGx1_ASAP7_75t_R)
`CLOCK_GATE(ICGx2_ASAP7_75t_R)
`CLOCK_GATE(ICGx3_ASAP7_75t_R)
`CLOCK_GATE(ICGx4_ASAP7_75t_R)
`CLOCK_GATE(ICGx5_ASAP7_75t_R)
