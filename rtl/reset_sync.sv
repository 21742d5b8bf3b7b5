// Reset synchronizer, asynchronous assert and two-flop release
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic meta;
  logic synced;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta   <= 1'b0;
      synced <= 1'b0;
    end else begin
      meta   <= 1'b1;
      synced <= meta;
    end
  end

  // In test mode the pin drives the reset so that shifting through these flops never resets logic
  assign rst_out_n = test_mode ? rst_in_n : synced;

endmodule
