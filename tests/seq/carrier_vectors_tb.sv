// Carrier removal against one vector case of the reference model (+case=DIR).
`timescale 1ns / 1ps
module carrier_vectors_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        fifo_empty = 1'b1;
  logic        fifo_rd_en;
  logic [7:0]  fifo_data = 8'd0;
  logic        arm = 1'b0;
  logic [31:0] carrier_step = 32'd0;
  logic [3:0]  qshift = 4'd0;
  logic        dec_valid;
  logic [7:0]  dec_sample;
  logic        sample_seen;

  carrier dut (.*);

  always #5 clk = !clk;

  string    directory;
  int       errors = 0;
  logic [7:0] inputs [$];
  logic [7:0] outputs [$];
  int       received = 0;

  function automatic void read_hex(string path, ref logic [7:0] values [$]);
    int file;
    int value;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL carrier_vectors_tb: cannot open %s", path);
      $fatal(1);
    end
    while ($fscanf(file, "%h", value) == 1) begin
      values.push_back(8'(value));
    end
    $fclose(file);
  endfunction

  function automatic int read_number(string path, bit hex);
    int file;
    int value;
    int count;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL carrier_vectors_tb: cannot open %s", path);
      $fatal(1);
    end
    count = hex ? $fscanf(file, "%h", value) : $fscanf(file, "%d", value);
    $fclose(file);
    if (count != 1) begin
      $display("FAIL carrier_vectors_tb: no number in %s", path);
      $fatal(1);
    end
    return value;
  endfunction

  always @(posedge clk) begin
    if (rst_n && dec_valid && !arm) begin
      if (received >= outputs.size()) begin
        $display("ERROR: output %0d beyond the %0d expected", received, outputs.size());
        errors++;
      end else if (dec_sample !== outputs[received]) begin
        if (errors < 10) begin
          $display("ERROR: output %0d is %02h, expected %02h", received, dec_sample, outputs[received]);
        end
        errors++;
      end
      received++;
    end
  end

  initial begin
    if (!$value$plusargs("case=%s", directory)) begin
      $display("FAIL carrier_vectors_tb: no +case=DIR");
      $fatal(1);
    end
    read_hex({directory, "/input.hex"}, inputs);
    read_hex({directory, "/output.hex"}, outputs);
    carrier_step = 32'(read_number({directory, "/step.hex"}, 1'b1));
    qshift = 4'(read_number({directory, "/qshift.txt"}, 1'b0));
    if (inputs.size() == 0 || outputs.size() != inputs.size() / 4) begin
      $display("FAIL carrier_vectors_tb: %0d inputs and %0d outputs", inputs.size(), outputs.size());
      $fatal(1);
    end

    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // stale samples ahead of the arm must not show
    repeat (7) begin
      @(posedge clk);
      #1;
      fifo_empty = 1'b0;
      fifo_data = 8'($urandom);
    end
    arm = 1'b1;
    fifo_data = inputs[0];
    @(posedge clk);
    #1;
    arm = 1'b0;

    // the rest with gaps as the FIFO would show them
    for (int n = 1; n < inputs.size(); n++) begin
      while ($urandom % 5 < 2) begin
        fifo_empty = 1'b1;
        @(posedge clk);
        #1;
      end
      fifo_empty = 1'b0;
      fifo_data = inputs[n];
      @(posedge clk);
      #1;
    end
    fifo_empty = 1'b1;
    repeat (20) @(posedge clk);

    if (received != outputs.size()) begin
      $display("ERROR: %0d outputs, expected %0d", received, outputs.size());
      errors++;
    end
    if (errors == 0) begin
      $display("PASS carrier_vectors_tb %s: %0d outputs", directory, received);
    end else begin
      $display("FAIL carrier_vectors_tb %s: %0d errors", directory, errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
