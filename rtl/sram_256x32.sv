// 256 x 32 single-port SRAM with registered read data
module sram_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        wr_en,
  input  logic        rd_en,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic        csb0;
  logic        web0;
  logic [31:0] dout0;
  logic        rd_pending;

  // chip select, held inactive in test mode
  assign csb0 = test_mode | ~(wr_en | rd_en);
  assign web0 = ~wr_en;

  // port 1 tied off at the macro pins
  sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
    .clk0   (clk),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (4'hf),
    .addr0  (addr),
    .din0   (wdata),
    .dout0  (dout0),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (8'h00),
    .dout1  ()
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_pending <= 1'b0;
    end else begin
      rd_pending <= rd_en & ~wr_en & ~test_mode;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_pending) begin
      rdata <= dout0;
    end
  end

endmodule
