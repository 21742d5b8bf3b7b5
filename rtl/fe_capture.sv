// Front-end pin capture, I on the rising edge and Q on the falling edge
module fe_capture (
  input  logic       fe_clk,
  input  logic       rst_n,
  input  logic       hold,
  input  logic [3:0] fe_data,
  output logic       sample_valid,
  output logic [7:0] sample
);

  logic [3:0] i_capture;
  logic [3:0] q_capture;

  // pin flops, nothing ahead of them
  always_ff @(posedge fe_clk) begin
    i_capture <= fe_data;
  end

  always_ff @(negedge fe_clk) begin
    q_capture <= fe_data;
  end

  // sample register, one pair a cycle
  always_ff @(posedge fe_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample       <= 8'h00;
    end else if (hold) begin
      sample_valid <= 1'b0;
      sample       <= 8'h00;
    end else begin
      sample_valid <= 1'b1;
      sample       <= {i_capture, q_capture};
    end
  end

endmodule
