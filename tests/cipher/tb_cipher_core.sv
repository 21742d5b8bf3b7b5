// Known-answer test of the AES-128 core (FIPS 197, Appendix B and Appendix C.1).
module tb_cipher_core;

  logic         clk;
  logic         rst_n = 1'b0;
  logic         load = 1'b0;
  logic [127:0] key = '0;
  logic [127:0] text = '0;
  logic         busy;
  logic         last;
  logic [127:0] state;
  int           passed = 0;
  int           failed = 0;

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  cipher_core dut (
    .clk   (clk),
    .rst_n (rst_n),
    .load  (load),
    .key   (key),
    .text  (text),
    .busy  (busy),
    .last  (last),
    .state (state)
  );

  // one block from load to ciphertext
  task automatic encrypt(input string name, input logic [127:0] cipher_key, input logic [127:0] plain,
                         input logic [127:0] expected);
    int cycles;
    @(negedge clk);
    load = 1'b1;
    key = cipher_key;
    text = plain;
    @(negedge clk);
    load = 1'b0;
    key = '0;
    text = '0;
    cycles = 0;
    while (!last && cycles < 100) begin
      @(negedge clk);
      cycles++;
    end
    @(negedge clk);
    if (state === expected && cycles == 19 && !busy) begin
      passed++;
      $display("PASS %s: %h in %0d cycles", name, state, cycles + 1);
    end else begin
      failed++;
      $display("FAIL %s: got %h in %0d cycles, expected %h in 20", name, state, cycles + 1, expected);
    end
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    encrypt("FIPS 197 Appendix C.1", 128'h000102030405060708090a0b0c0d0e0f,
            128'h00112233445566778899aabbccddeeff, 128'h69c4e0d86a7b0430d8cdb78070b4c55a);
    encrypt("FIPS 197 Appendix B", 128'h2b7e151628aed2a6abf7158809cf4f3c,
            128'h3243f6a8885a308d313198a2e0370734, 128'h3925841d02dc09fbdc118597196a0b32);
    encrypt("FIPS 197 Appendix C.1 again", 128'h000102030405060708090a0b0c0d0e0f,
            128'h00112233445566778899aabbccddeeff, 128'h69c4e0d86a7b0430d8cdb78070b4c55a);
    $display("cipher_core: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "cipher_core known answers failed");
    end
    $finish;
  end

endmodule
