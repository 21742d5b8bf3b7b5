// Simulation model of the kit's scan clock gate cell (latch open while CLK is low)
module sky130_fd_sc_hd__sdlclkp_4 (
  output wire GCLK,
  input  wire SCE,
  input  wire GATE,
  input  wire CLK
);

  reg enable;

  // verilator lint_off LATCH
  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end
  // verilator lint_on LATCH

  assign GCLK = CLK & enable;

endmodule
