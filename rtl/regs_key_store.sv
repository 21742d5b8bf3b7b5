// Key staging, commit and the sixteen satellite keys.
// Four staged words each carry a valid bit. A commit with all four valid loads the
// satellite's key register through its own clock gate in the following cycle, and marks
// the key committed and not yet used. The cipher reports the first chunk that latches it.
module regs_key_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   stage_write,
  input  logic [31:0]  wdata,
  input  logic         commit_request,
  input  logic [3:0]   commit_sat,
  output logic         key_error_set,
  input  logic [3:0]   key_sat,
  output logic [127:0] key,
  input  logic         key_used,
  input  logic [3:0]   key_used_sat,
  input  logic [15:0]  key_used_snap,
  input  logic [3:0]   status_sat,
  output logic [31:0]  key_status
);

  logic [31:0]  stage [4];
  logic [3:0]   stage_clk;
  logic [3:0]   stage_valid;
  logic         commit_ok;
  logic [15:0]  commit_load;
  logic [15:0]  key_clk;
  logic [127:0] key_reg [16];
  logic [15:0]  committed;
  logic [15:0]  used;
  logic [15:0]  first_use;
  logic [15:0]  first_use_clk;
  logic [15:0]  used_snap [16];

  // staged words
  for (genvar w = 0; w < 4; w++) begin : gen_stage
    clock_gate u_gate (
      .clk     (clk),
      .en      (stage_write[w]),
      .scan_en (scan_en),
      .gclk    (stage_clk[w])
    );

    logic [31:0] word;

    always_ff @(posedge stage_clk[w]) begin
      word <= wdata;
    end

    assign stage[w] = word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 4'b0000;
    end else if (commit_request) begin
      stage_valid <= 4'b0000;
    end else begin
      stage_valid <= stage_valid | stage_write;
    end
  end

  // commit
  assign commit_ok     = commit_request & (&stage_valid);
  assign key_error_set = commit_request & ~(&stage_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_load <= 16'h0000;
    end else begin
      commit_load <= commit_ok ? (16'h0001 << commit_sat) : 16'h0000;
    end
  end

  // key registers and status
  for (genvar s = 0; s < 16; s++) begin : gen_key
    // open in reset, as in the register file
    clock_gate u_gate_key (
      .clk     (clk),
      .en      (commit_load[s] | ~rst_n),
      .scan_en (scan_en),
      .gclk    (key_clk[s])
    );

    logic [127:0] value;

    always_ff @(posedge key_clk[s] or negedge rst_n) begin
      if (!rst_n) begin
        value <= 128'd0;
      end else begin
        value <= {stage[0], stage[1], stage[2], stage[3]};
      end
    end

    assign key_reg[s] = value;

    // A commit in the same cycle as a use wins, because that use latched the old key.
    assign first_use[s] = key_used & (key_used_sat == 4'(s)) & committed[s] & ~used[s] & ~commit_load[s];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        committed[s] <= 1'b0;
        used[s]      <= 1'b0;
      end else if (commit_load[s]) begin
        committed[s] <= 1'b1;
        used[s]      <= 1'b0;
      end else if (first_use[s]) begin
        used[s] <= 1'b1;
      end
    end

    clock_gate u_gate_snap (
      .clk     (clk),
      .en      (first_use[s] | ~rst_n),
      .scan_en (scan_en),
      .gclk    (first_use_clk[s])
    );

    logic [15:0] snap;

    always_ff @(posedge first_use_clk[s] or negedge rst_n) begin
      if (!rst_n) begin
        snap <= 16'h0000;
      end else begin
        snap <= key_used_snap;
      end
    end

    assign used_snap[s] = snap;
  end

  // reads
  assign key        = key_reg[key_sat];
  assign key_status = {committed[status_sat], used[status_sat], 14'd0, used_snap[status_sat]};

endmodule
