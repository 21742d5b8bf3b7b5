// Result queue and registered valid/ready output port
module result_port (
  input  logic        clk,
  input  logic        srst_n,
  input  logic        push_valid,
  output logic        push_ready,
  input  logic [63:0] push_data,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data
);

  logic [63:0] entry [4];
  logic [1:0]  wr_ptr;
  logic [1:0]  rd_ptr;
  logic [2:0]  count;
  logic        push;
  logic        pop;

  assign push_ready = ~count[2];
  assign push       = push_valid & push_ready;
  assign pop        = (count != 3'd0) & (~res_valid | res_ready);

  // queue pointers, synchronous reset
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      wr_ptr <= 2'd0;
      rd_ptr <= 2'd0;
      count  <= 3'd0;
    end else begin
      if (push) begin
        wr_ptr <= wr_ptr + 2'd1;
      end
      if (pop) begin
        rd_ptr <= rd_ptr + 2'd1;
      end
      if (push & ~pop) begin
        count <= count + 3'd1;
      end else if (pop & ~push) begin
        count <= count - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[wr_ptr] <= push_data;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      res_valid <= 1'b0;
    end else if (pop) begin
      res_valid <= 1'b1;
    end else if (res_ready) begin
      res_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      res_data <= entry[rd_ptr];
    end
  end

endmodule
