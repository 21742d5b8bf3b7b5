// Simulation model of the kit's two-input mux cell
module sky130_fd_sc_hd__mux2_4 (
  output wire X,
  input  wire A0,
  input  wire A1,
  input  wire S
);

  assign X = S ? A1 : A0;

endmodule
