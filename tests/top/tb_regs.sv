// Register port handshake, register map and key commit, with reg_clk and core_clk unrelated
`timescale 1ns / 1ps
module tb_regs;

  logic         reg_clk = 1'b0;
  logic         core_clk = 1'b0;
  logic         reg_side_rst_n = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         reg_in_reset = 1'b1;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [9:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         run;
  logic [3:0]   qshift;
  logic [15:0]  sat_enable;
  logic [31:0]  carrier_step;
  logic [5:0]   doppler_first;
  logic [4:0]   doppler_count_m1;
  logic [7:0]   thr_pilot;
  logic [7:0]   thr_data;
  logic [3:0]   key_sat = '0;
  logic [127:0] key;
  logic [3:0]   delay_sat = '0;
  logic [6:0]   delay_ms;
  logic [12:0]  delay_chip;
  logic         key_used = 1'b0;
  logic [3:0]   key_used_sat = '0;
  logic [15:0]  key_used_snap = '0;
  logic         fe_lost_set = 1'b0;
  logic         capturing = 1'b1;
  logic         searching = 1'b0;
  logic         search_half = 1'b1;
  logic         capture_half = 1'b0;
  logic [15:0]  snapshot_count = 16'h1234;
  logic [15:0]  hyp_cycles_max = 16'h2905;
  logic [15:0]  hyp_count = 16'h0077;
  logic [47:0]  search_tag = 48'hBEEF_0123_4567;
  int           errors = 0;
  int           checks = 0;
  logic [31:0]  value;
  real          core_half = 4.8875;

  // unrelated clocks, the core period drifts with the seed
  always #10 reg_clk = ~reg_clk;
  always #(core_half) core_clk = ~core_clk;

  regs #(
    .LANES (2)
  ) u_dut (
    .reg_clk          (reg_clk),
    .reg_side_rst_n   (reg_side_rst_n),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .reg_in_reset     (reg_in_reset),
    .scan_en          (1'b0),
    .run              (run),
    .qshift           (qshift),
    .sat_enable       (sat_enable),
    .carrier_step     (carrier_step),
    .doppler_first    (doppler_first),
    .doppler_count_m1 (doppler_count_m1),
    .thr_pilot        (thr_pilot),
    .thr_data         (thr_data),
    .key_sat          (key_sat),
    .key              (key),
    .delay_sat        (delay_sat),
    .delay_ms         (delay_ms),
    .delay_chip       (delay_chip),
    .key_used         (key_used),
    .key_used_sat     (key_used_sat),
    .key_used_snap    (key_used_snap),
    .fe_lost_set      (fe_lost_set),
    .capturing        (capturing),
    .searching        (searching),
    .search_half      (search_half),
    .capture_half     (capture_half),
    .snapshot_count   (snapshot_count),
    .hyp_cycles_max   (hyp_cycles_max),
    .hyp_count        (hyp_count),
    .search_tag       (search_tag)
  );

  task automatic check(input logic [127:0] got, input logic [127:0] want, input string what);
    checks++;
    if (got !== want) begin
      $display("FAIL %s: got %h want %h", what, got, want);
      errors++;
    end
  endtask

  // four-phase host, inputs driven from the falling edge
  task automatic transfer(input logic we, input logic [9:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata);
    int wait_cycles;
    logic [31:0] previous;
    @(negedge reg_clk);
    previous = reg_rdata;
    reg_we    <= we;
    reg_addr  <= addr;
    reg_wdata <= wdata;
    reg_req   <= 1'b1;
    wait_cycles = 0;
    do begin
      @(posedge reg_clk);
      #1;
      wait_cycles++;
      if (!reg_ack && reg_rdata !== previous) begin
        $display("FAIL reg_rdata moved before reg_ack");
        errors++;
      end
    end while (!reg_ack && wait_cycles < 40);
    if (!reg_ack) begin
      $display("FAIL no acknowledge for address %h", addr);
      errors++;
    end
    // valid from the first edge with reg_ack high
    rdata = reg_rdata;
    // read data must stay put while the acknowledge is high
    @(posedge reg_clk);
    #1;
    if (!we && reg_rdata !== rdata) begin
      $display("FAIL reg_rdata moved while reg_ack was high");
      errors++;
    end
    @(negedge reg_clk);
    reg_req <= 1'b0;
    wait_cycles = 0;
    do begin
      @(posedge reg_clk);
      #1;
      wait_cycles++;
    end while (reg_ack && wait_cycles < 40);
    if (reg_ack) begin
      $display("FAIL acknowledge stuck for address %h", addr);
      errors++;
    end
  endtask

  task automatic write_reg(input logic [9:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    transfer(1'b1, addr, wdata, unused);
  endtask

  task automatic read_reg(input logic [9:0] addr, output logic [31:0] rdata);
    transfer(1'b0, addr, 32'h0, rdata);
  endtask

  task automatic stage_key(input logic [127:0] k, input logic [3:0] words);
    for (int w = 0; w < 4; w++) begin
      if (words[w]) begin
        write_reg(10'h008 + 10'(w), k[127 - 32 * w -: 32]);
      end
    end
  endtask

  initial begin
    logic [31:0] held_value;
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    core_half = 4.8875 + 0.0137 * (seed % 7);
    #3.3;
    repeat (4) @(posedge reg_clk);
    core_rst_n      <= 1'b1;
    reg_in_reset    <= 1'b0;
    reg_side_rst_n  <= 1'b1;
    repeat (2) @(posedge reg_clk);

    // reset values and read-only registers
    read_reg(10'h000, value);
    check(value, 32'hACE6_0102, "ID");
    read_reg(10'h001, value);
    check(value, 32'h0000_0600, "CTRL reset");
    read_reg(10'h006, value);
    check(value, 32'h0000_4044, "THRESHOLD reset");
    read_reg(10'h005, value);
    check(value, 32'h0, "DOPPLER reset");
    read_reg(10'h002, value);
    check(value, 32'h0000_1100, "STATUS live bits");
    read_reg(10'h00C, value);
    check(value, 32'h0000_1234, "SNAPSHOT");
    read_reg(10'h00D, value);
    check(value, 32'h0077_2905, "HYP_CYCLES");
    read_reg(10'h00E, value);
    check(value, 32'h0123_4567, "TAG_LO");
    read_reg(10'h00F, value);
    check(value, 32'h0000_BEEF, "TAG_HI");
    read_reg(10'h3FF, value);
    check(value, 32'h0, "unused address");
    read_reg(10'h010, value);
    check(value, 32'h0, "KEY_STATUS0 reset");

    // writes and read-back
    write_reg(10'h001, 32'hFFFF_F3F1);
    check({run, qshift}, {1'b1, 4'h3}, "CTRL fields");
    read_reg(10'h001, value);
    check(value, 32'h0000_0301, "CTRL read");
    write_reg(10'h003, 32'hFFFF_A5C3);
    read_reg(10'h003, value);
    check(value, 32'h0000_A5C3, "SAT_ENABLE read");
    check(sat_enable, 16'hA5C3, "sat_enable");
    write_reg(10'h004, 32'h1357_9BDF);
    read_reg(10'h004, value);
    check(value, 32'h1357_9BDF, "CARRIER_STEP read");
    write_reg(10'h005, 32'hFFFF_FFF9);
    read_reg(10'h005, value);
    check(value, 32'h0000_1F39, "DOPPLER read");
    check({doppler_count_m1, doppler_first}, {5'h1F, 6'h39}, "doppler fields");
    write_reg(10'h006, 32'h1234_5678);
    read_reg(10'h006, value);
    check(value, 32'h0000_5678, "THRESHOLD read");
    check({thr_data, thr_pilot}, 16'h5678, "threshold fields");
    write_reg(10'h000, 32'h0);
    read_reg(10'h000, value);
    check(value, 32'hACE6_0102, "ID after write");
    for (int s = 0; s < 16; s += 5) begin
      write_reg(10'h020 + 10'(s), {9'h0, 7'(s * 9 + 1), 3'h7, 13'(s * 311 + 5)});
    end
    for (int s = 0; s < 16; s += 5) begin
      read_reg(10'h020 + 10'(s), value);
      check(value, {9'h0, 7'(s * 9 + 1), 3'h0, 13'(s * 311 + 5)}, "DELAY read");
      delay_sat = 4'(s);
      #1;
      check({delay_ms, delay_chip}, {7'(s * 9 + 1), 13'(s * 311 + 5)}, "delay output");
    end
    read_reg(10'h021, value);
    check(value, 32'h0, "DELAY1 untouched");

    // reg_rdata holds through a write
    read_reg(10'h003, value);
    held_value = reg_rdata;
    write_reg(10'h003, 32'h0000_0F0F);
    check(reg_rdata, held_value, "reg_rdata held over a write");

    // complete commit
    stage_key(128'h0011_2233_4455_6677_8899_AABB_CCDD_EEFF, 4'b1111);
    write_reg(10'h007, 32'h0000_0005);
    key_sat = 4'd5;
    #1;
    check(key, 128'h0011_2233_4455_6677_8899_AABB_CCDD_EEFF, "key 5 committed");
    key_sat = 4'd4;
    #1;
    check(key, 128'h0, "key 4 untouched");
    read_reg(10'h015, value);
    check(value, 32'h8000_0000, "KEY_STATUS5 committed");
    read_reg(10'h002, value);
    check(value[1:0], 2'b00, "no key_error after a full commit");
    read_reg(10'h008, value);
    check(value, 32'h0, "KEY_STAGE0 reads 0");

    // incomplete commit leaves the key and sets key_error
    stage_key(128'hFFFF_EEEE_DDDD_CCCC_BBBB_AAAA_9999_8888, 4'b1011);
    write_reg(10'h007, 32'h0000_0005);
    key_sat = 4'd5;
    #1;
    check(key, 128'h0011_2233_4455_6677_8899_AABB_CCDD_EEFF, "key 5 kept after incomplete commit");
    read_reg(10'h002, value);
    check(value[1:0], 2'b10, "key_error set");

    // valid bits were cleared, so the missing word alone is not enough
    stage_key(128'hFFFF_EEEE_DDDD_CCCC_BBBB_AAAA_9999_8888, 4'b0100);
    write_reg(10'h007, 32'h0000_0005);
    key_sat = 4'd5;
    #1;
    check(key, 128'h0011_2233_4455_6677_8899_AABB_CCDD_EEFF, "valid bits cleared by a failed commit");

    // W1C, and an event beats a clear
    @(negedge core_clk);
    fe_lost_set <= 1'b1;
    @(negedge core_clk);
    fe_lost_set <= 1'b0;
    read_reg(10'h002, value);
    check(value[1:0], 2'b11, "both sticky bits");
    write_reg(10'h002, 32'h0000_0002);
    read_reg(10'h002, value);
    check(value[1:0], 2'b01, "key_error cleared alone");
    write_reg(10'h002, 32'hFFFF_FFFC);
    read_reg(10'h002, value);
    check(value[1:0], 2'b01, "write of 0 keeps fe_lost");
    fork
      write_reg(10'h002, 32'h0000_0001);
      begin
        wait (u_dut.write_status);
        @(negedge core_clk);
        check(u_dut.write_status, 1'b1, "clear cycle found");
        fe_lost_set <= 1'b1;
        @(negedge core_clk);
        fe_lost_set <= 1'b0;
      end
    join
    read_reg(10'h002, value);
    check(value[1:0], 2'b01, "event in the clear cycle wins");
    write_reg(10'h002, 32'h0000_0001);
    read_reg(10'h002, value);
    check(value[1:0], 2'b00, "fe_lost cleared");

    // first use of a commit, then a recommit clears used
    @(negedge core_clk);
    key_used      <= 1'b1;
    key_used_sat  <= 4'd5;
    key_used_snap <= 16'h00A7;
    @(negedge core_clk);
    key_used_snap <= 16'h00A8;
    @(negedge core_clk);
    key_used      <= 1'b0;
    read_reg(10'h015, value);
    check(value, 32'hC000_00A7, "KEY_STATUS5 first use");
    @(negedge core_clk);
    key_used      <= 1'b1;
    key_used_sat  <= 4'd9;
    @(negedge core_clk);
    key_used      <= 1'b0;
    read_reg(10'h019, value);
    check(value, 32'h0, "use of an uncommitted key");
    stage_key(128'hFFFF_EEEE_DDDD_CCCC_BBBB_AAAA_9999_8888, 4'b1111);
    write_reg(10'h007, 32'hFFFF_FFF5);
    read_reg(10'h015, value);
    check(value, 32'h8000_00A7, "recommit clears used");
    key_sat = 4'd5;
    #1;
    check(key, 128'hFFFF_EEEE_DDDD_CCCC_BBBB_AAAA_9999_8888, "key 5 recommitted");

    // a write that a core reset interrupts is performed after the reset
    @(negedge reg_clk);
    reg_we    <= 1'b1;
    reg_addr  <= 10'h003;
    reg_wdata <= 32'h0000_7E57;
    reg_req   <= 1'b1;
    @(negedge reg_clk);
    core_rst_n      <= 1'b0;
    reg_in_reset    <= 1'b1;
    reg_side_rst_n  <= 1'b0;
    repeat (10) @(negedge reg_clk);
    check(reg_ack, 1'b0, "no acknowledge in reset");
    check(sat_enable, 16'h0, "SAT_ENABLE cleared by the core reset");
    core_rst_n      <= 1'b1;
    reg_in_reset    <= 1'b0;
    reg_side_rst_n  <= 1'b1;
    wait (reg_ack);
    check(sat_enable, 16'h7E57, "interrupted write performed");
    key_sat = 4'd5;
    #1;
    check(key, 128'h0, "keys cleared by the core reset");
    @(negedge reg_clk);
    reg_req <= 1'b0;
    wait (!reg_ack);

    // a register-port reset leaves the registers alone
    @(negedge reg_clk);
    reg_side_rst_n  <= 1'b0;
    reg_in_reset    <= 1'b1;
    repeat (10) @(negedge reg_clk);
    reg_side_rst_n  <= 1'b1;
    reg_in_reset    <= 1'b0;
    @(negedge reg_clk);
    read_reg(10'h003, value);
    check(value, 32'h0000_7E57, "SAT_ENABLE kept over a register-port reset");

    if (errors == 0) begin
      $display("tb_regs: %0d checks", checks);
      $display("tb_regs: 1 passed, 0 failed");
    end else begin
      $display("tb_regs: %0d checks, %0d errors", checks, errors);
      $display("tb_regs: 0 passed, 1 failed");
    end
    $finish;
  end

endmodule
