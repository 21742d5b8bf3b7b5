// Sample FIFO from fe_clk to core_clk.
// Sixteen 8-bit entries in flops, with Gray-coded pointers that cross through two-flop
// synchronizers each way. The read side is show-ahead: rd_data is the oldest entry
// whenever empty is low, and rd_en pops it. A write that finds the FIFO full is dropped.
// While rd_clear is high the read side shows empty and pops every entry, one a cycle, so
// the pointers move only in Gray steps.
module sample_fifo (
  input  logic       wr_clk,
  input  logic       wr_rst_n,
  input  logic       wr_en,
  input  logic [7:0] wr_data,
  input  logic       rd_clk,
  input  logic       rd_rst_n,
  input  logic       rd_clear,
  input  logic       rd_en,
  output logic [7:0] rd_data,
  output logic       empty
);

  logic [7:0] entry [16];
  logic [4:0] wr_bin;
  logic [4:0] wr_gray;
  logic [4:0] rd_bin;
  logic [4:0] rd_gray;
  logic [4:0] rd_gray_at_wr;
  logic [4:0] wr_gray_at_rd;
  logic [4:0] wr_bin_next;
  logic [4:0] rd_bin_next;
  logic       full;
  logic       drained;
  logic       push;
  logic       pop;

  // write side
  assign full        = (wr_gray == {~rd_gray_at_wr[4:3], rd_gray_at_wr[2:0]});
  assign push        = wr_en & ~full;
  assign wr_bin_next = wr_bin + 5'd1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin  <= 5'd0;
      wr_gray <= 5'd0;
    end else if (push) begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (push) begin
      entry[wr_bin[3:0]] <= wr_data;
    end
  end

  // pointer synchronizers
  for (genvar b = 0; b < 5; b++) begin : gen_sync
    sync_bit u_rd_to_wr (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (rd_gray[b]),
      .q     (rd_gray_at_wr[b])
    );

    sync_bit u_wr_to_rd (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (wr_gray[b]),
      .q     (wr_gray_at_rd[b])
    );
  end

  // read side
  assign drained     = (rd_gray == wr_gray_at_rd);
  assign empty       = drained | rd_clear;
  assign pop         = (rd_en | rd_clear) & ~drained;
  assign rd_bin_next = rd_bin + 5'd1;
  assign rd_data     = entry[rd_bin[3:0]];

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin  <= 5'd0;
      rd_gray <= 5'd0;
    end else if (pop) begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

endmodule
