// Iterative AES-128 encryption (FIPS 197) at two cycles a round. A load
// applies the first AddRoundKey to the input block. In the first cycle of a
// round every state byte goes through its S-box in place, and so does the
// rotated last word of the round key. In the second cycle the rows are
// shifted, the columns mixed (not in round 10) and the next round key, which
// is expanded from the previous one in the same cycle, is added. The state
// holds the ciphertext from the edge at which `last` is high until the next
// load.
module cipher_core (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         load,
  input  logic [127:0] key,
  input  logic [127:0] text,
  output logic         busy,
  output logic         last,
  output logic [127:0] state
);

  logic         phase;
  logic [3:0]   round;
  logic [127:0] round_key;
  logic [31:0]  key_word_sub;

  // round control
  assign last = busy && phase && (round == 4'd10);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      phase <= 1'b0;
      round <= 4'd1;
    end else if (load) begin
      busy <= 1'b1;
      phase <= 1'b0;
      round <= 4'd1;
    end else if (busy) begin
      phase <= !phase;
      if (phase) begin
        round <= round + 4'd1;
      end
      if (last) begin
        busy <= 1'b0;
      end
    end
  end

  // SubBytes
  logic [127:0] state_sub;

  for (genvar n = 0; n < 16; n++) begin : g_state_sbox
    cipher_sbox u_sbox (
      .in  (state[8*n +: 8]),
      .out (state_sub[8*n +: 8])
    );
  end

  // SubWord(RotWord(w3)) for the next round key
  logic [31:0] key_word_rot;
  logic [31:0] key_word_rot_sub;

  assign key_word_rot = {round_key[23:0], round_key[31:24]};

  for (genvar n = 0; n < 4; n++) begin : g_key_sbox
    cipher_sbox u_sbox (
      .in  (key_word_rot[8*n +: 8]),
      .out (key_word_rot_sub[8*n +: 8])
    );
  end

  // key expansion
  logic [7:0]   rcon;
  logic [31:0]  temp;
  logic [127:0] next_key;

  always_comb begin
    case (round)
      4'd1: rcon = 8'h01;
      4'd2: rcon = 8'h02;
      4'd3: rcon = 8'h04;
      4'd4: rcon = 8'h08;
      4'd5: rcon = 8'h10;
      4'd6: rcon = 8'h20;
      4'd7: rcon = 8'h40;
      4'd8: rcon = 8'h80;
      4'd9: rcon = 8'h1b;
      default: rcon = 8'h36;
    endcase
  end

  assign temp = key_word_sub ^ {rcon, 24'd0};
  assign next_key[127:96] = round_key[127:96] ^ temp;
  assign next_key[95:64] = round_key[95:64] ^ next_key[127:96];
  assign next_key[63:32] = round_key[63:32] ^ next_key[95:64];
  assign next_key[31:0] = round_key[31:0] ^ next_key[63:32];

  // ShiftRows: byte r + 4c takes byte r + 4((c + r) mod 4), byte 0 in bits 127:120
  logic [127:0] shifted;

  for (genvar c = 0; c < 4; c++) begin : g_shift_column
    for (genvar r = 0; r < 4; r++) begin : g_shift_row
      assign shifted[127 - 8*(r + 4*c) -: 8] = state[127 - 8*(r + 4*((c + r) % 4)) -: 8];
    end
  end

  // MixColumns
  function automatic logic [7:0] xtime(input logic [7:0] a);
    xtime = {a[6:0], 1'b0} ^ (a[7] ? 8'h1b : 8'h00);
  endfunction

  function automatic logic [31:0] mix_column(input logic [31:0] column);
    logic [7:0] a0;
    logic [7:0] a1;
    logic [7:0] a2;
    logic [7:0] a3;
    a0 = column[31:24];
    a1 = column[23:16];
    a2 = column[15:8];
    a3 = column[7:0];
    mix_column[31:24] = xtime(a0) ^ xtime(a1) ^ a1 ^ a2 ^ a3;
    mix_column[23:16] = a0 ^ xtime(a1) ^ xtime(a2) ^ a2 ^ a3;
    mix_column[15:8] = a0 ^ a1 ^ xtime(a2) ^ xtime(a3) ^ a3;
    mix_column[7:0] = xtime(a0) ^ a0 ^ a1 ^ a2 ^ xtime(a3);
  endfunction

  logic [127:0] mixed;

  for (genvar c = 0; c < 4; c++) begin : g_mix
    assign mixed[127 - 32*c -: 32] = mix_column(shifted[127 - 32*c -: 32]);
  end

  // state and key registers
  always_ff @(posedge clk) begin
    if (load) begin
      state <= text ^ key;
      round_key <= key;
    end else if (busy && !phase) begin
      state <= state_sub;
      key_word_sub <= key_word_rot_sub;
    end else if (busy) begin
      state <= ((round == 4'd10) ? shifted : mixed) ^ next_key;
      round_key <= next_key;
    end
  end

endmodule
