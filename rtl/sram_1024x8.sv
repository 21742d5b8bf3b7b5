// 1024 x 8 two-port SRAM with registered read data
module sram_1024x8 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        wr_en,
  input  logic        rd0_en,
  input  logic [9:0]  addr0,
  input  logic [7:0]  wdata0,
  output logic [7:0]  rdata0,
  input  logic        rd1_en,
  input  logic [9:0]  addr1,
  output logic [7:0]  rdata1
);

  logic        csb0;
  logic        web0;
  logic        csb1;
  logic [7:0]  dout0;
  logic [7:0]  dout1;
  logic        rd0_pending;
  logic        rd1_pending;

  // chip selects, held inactive in test mode
  assign csb0 = test_mode | ~(wr_en | rd0_en);
  assign web0 = ~wr_en;
  assign csb1 = test_mode | ~rd1_en;

  sky130_sram_1kbyte_1rw1r_8x1024_8 u_sram (
    .clk0   (clk),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (1'b1),
    .addr0  (addr0),
    .din0   (wdata0),
    .dout0  (dout0),
    .clk1   (clk),
    .csb1   (csb1),
    .addr1  (addr1),
    .dout1  (dout1)
  );

  // read pending flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd0_pending <= 1'b0;
      rd1_pending <= 1'b0;
    end else begin
      rd0_pending <= rd0_en & ~wr_en & ~test_mode;
      rd1_pending <= rd1_en & ~test_mode;
    end
  end

  // read data registers
  always_ff @(posedge clk) begin
    if (rd0_pending) begin
      rdata0 <= dout0;
    end
  end

  always_ff @(posedge clk) begin
    if (rd1_pending) begin
      rdata1 <= dout1;
    end
  end

endmodule
