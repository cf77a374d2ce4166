`timescale 1ns/1ps

module scan_chain_check #(
  parameter integer INDEX = 0,
  parameter integer CYCLES = 8192
) (
  input  wire clock,
  output reg  scan_in,
  input  wire scan_out,
  input  wire finish
);

  reg [8*24-1:0] name;
  integer expected_length;
  integer expected_parity;
  reg [CYCLES-1:0] sent;
  reg [CYCLES-1:0] seen;
  reg [31:0] lfsr;
  integer cycle;
  integer length;
  integer parity;
  integer mismatches;
  integer n;
  reg passed;

  initial begin
    if (!$value$plusargs($sformatf("name%0d=%%s", INDEX), name)) name = "unnamed";
    if (!$value$plusargs($sformatf("length%0d=%%d", INDEX), expected_length)) expected_length = -1;
    if (!$value$plusargs($sformatf("parity%0d=%%d", INDEX), expected_parity)) expected_parity = -1;
    lfsr = 32'hACE1_2468 ^ (32'h9E37_79B9 * (INDEX + 1));
    scan_in = 1'b0;
    cycle = 0;
    passed = 1'b0;
  end

  // sample what the last edge shifted out, then drive the next bit
  always @(negedge clock) begin
    if (cycle < CYCLES) begin
      seen[cycle] = scan_out;
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      scan_in = lfsr[0];
      sent[cycle] = lfsr[0];
      cycle = cycle + 1;
    end
  end

  // The chain's length is the one delay at which everything seen is what was sent, inverted or not as
  // the chain's parity. Its first bits are the chain's start state, which does not count.
  function integer wrong_bits(input integer delay, input integer invert, input integer limit);
    integer m;
    integer count;
    begin
      count = 0;
      for (m = delay; m < cycle && count < limit; m = m + 1)
        if (seen[m] !== (sent[m - delay] ^ invert[0])) count = count + 1;
      wrong_bits = count;
    end
  endfunction

  always @(posedge finish) begin
    length = -1;
    parity = -1;
    for (n = 0; n + 64 <= cycle && length < 0; n = n + 1) begin
      if (wrong_bits(n, 0, 1) == 0) begin
        length = n;
        parity = 0;
      end else if (wrong_bits(n, 1, 1) == 0) begin
        length = n;
        parity = 1;
      end
    end
    mismatches = 0;
    if (expected_length >= 0 && expected_length + 64 <= cycle)
      mismatches = wrong_bits(expected_length, expected_parity, cycle);
    passed = length >= 0 && length == expected_length && parity == expected_parity && mismatches == 0;
    $display("chain %0s: length %0d (expected %0d), parity %0d (expected %0d), %0d of %0d bits wrong at the expected length: %0s",
             name, length, expected_length, parity, expected_parity, mismatches,
             (expected_length >= 0) ? cycle - expected_length : 0, passed ? "ok" : "FAILED");
  end

endmodule
