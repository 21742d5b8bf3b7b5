// Tracking bus feedthrough, two trk_clk stages
module trk_feedthrough (
  input  logic         clk,
  input  logic [143:0] trk_in,
  output logic [143:0] trk_out
);

  logic [143:0] stage;

  always_ff @(posedge clk) begin
    stage   <= trk_in;
    trk_out <= stage;
  end

endmodule
