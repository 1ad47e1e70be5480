module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [63:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [63:0] wd_in;
  input             clk;
  input             ce_in;

  reg [63:0]        mem [0:255];
  reg               stuck_low;
  reg               stuck_high;
  reg               no_rise;
  reg               no_fall;
  reg [7:0]         coupling;
  reg [8*256-1:0]   name;
  reg [8*256-1:0]   path;
  reg [8*256-1:0]   text;
  integer           name_length;
  integer           i;
  integer           length;
  integer           c;

  // whether this instance's name contains the text of a fault plusarg
  function named;
    input [8*256-1:0] pattern;
    integer p;
    integer q;
    integer pattern_length;
    integer equal;
    begin
      named = 1'b0;
      pattern_length = 0;
      for (p = 0; p < 256; p = p + 1)
        if (pattern[8*p +: 8] != 8'd0) pattern_length = p + 1;
      for (p = 0; p + pattern_length <= name_length; p = p + 1) begin
        equal = 1;
        for (q = 0; q < pattern_length; q = q + 1)
          if (name[8*(p + q) +: 8] != pattern[8*q +: 8]) equal = 0;
        if (pattern_length > 0 && equal == 1) named = 1'b1;
      end
    end
  endfunction

  // faults of the instances whose names contain TEXT, all in word 5:
  //   +mbist_fault=TEXT           bit 0 reads as 0
  //   +mbist_sa1=TEXT             bit 7 reads as 1
  //   +mbist_rise=TEXT            bit 7 cannot change from 0 to 1
  //   +mbist_fall=TEXT            bit 7 cannot change from 1 to 0
  //   +mbist_cf_wWsS_low=TEXT     a write of W into bit 7 of word 4 sets bit 7 of word 5 to S
  //   +mbist_cf_wWsS_high=TEXT    the same from word 6
  // Bit 7 of every byte is 0 in all four MBIST backgrounds, so every coupling fault but w0s1_high
  // is seen by the reads of one march element alone.
  initial begin
    stuck_low = 1'b0;
    stuck_high = 1'b0;
    no_rise = 1'b0;
    no_fall = 1'b0;
    coupling = 8'd0;
    // a netlist names the macro as an escaped identifier (\u_bank/u_macro), so
    // backslashes are dropped and slashes read as dots
    $sformat(path, "%m");
    name = 0;
    length = 0;
    for (i = 0; i < 256; i = i + 1) begin
      if (path[8*i +: 8] == "/") begin
        name[8*length +: 8] = ".";
        length = length + 1;
      end else if (path[8*i +: 8] != "\\" && path[8*i +: 8] != " ") begin
        name[8*length +: 8] = path[8*i +: 8];
        length = length + 1;
      end
    end
    name_length = 0;
    for (i = 0; i < 256; i = i + 1)
      if (name[8*i +: 8] != 8'd0) name_length = i + 1;

    text = 0;
    if ($value$plusargs("mbist_fault=%s", text)) stuck_low = named(text);
    text = 0;
    if ($value$plusargs("mbist_sa1=%s", text)) stuck_high = named(text);
    text = 0;
    if ($value$plusargs("mbist_rise=%s", text)) no_rise = named(text);
    text = 0;
    if ($value$plusargs("mbist_fall=%s", text)) no_fall = named(text);
    text = 0;
    if ($value$plusargs("mbist_cf_w0s0_low=%s", text)) coupling[0] = named(text);
    text = 0;
    if ($value$plusargs("mbist_cf_w0s1_low=%s", text)) coupling[1] = named(text);
    text = 0;
    if ($value$plusargs("mbist_cf_w1s0_low=%s", text)) coupling[2] = named(text);
    text = 0;
    if ($value$plusargs("mbist_cf_w1s1_low=%s", text)) coupling[3] = named(text);
    text = 0;
    if ($value$plusargs("mbist_cf_w0s0_high=%s", text)) coupling[4] = named(text);
    text = 0;
    if ($value$plusargs("mbist_cf_w0s1_high=%s", text)) coupling[5] = named(text);
    text = 0;
    if ($value$plusargs("mbist_cf_w1s0_high=%s", text)) coupling[6] = named(text);
    text = 0;
    if ($value$plusargs("mbist_cf_w1s1_high=%s", text)) coupling[7] = named(text);

    if (stuck_low) $display("%m: bit 0 of word 5 stuck at 0 on reads");
    if (stuck_high) $display("%m: bit 7 of word 5 stuck at 1 on reads");
    if (no_rise) $display("%m: bit 7 of word 5 cannot rise");
    if (no_fall) $display("%m: bit 7 of word 5 cannot fall");
    for (c = 0; c < 8; c = c + 1)
      if (coupling[c])
        $display("%m: a write of %0d into bit 7 of word %0d sets bit 7 of word 5 to %0d", c / 2 % 2,
                 c < 4 ? 4 : 6, c % 2);
  end

  // a word as written into the array, with the transition faults of word 5
  function [63:0] stored;
    input [7:0] address;
    input [63:0] data;
    begin
      stored = data;
      if (address == 8'd5 && no_rise) stored[7] = data[7] & mem[5][7];
      if (address == 8'd5 && no_fall) stored[7] = data[7] | mem[5][7];
    end
  endfunction

  // a word as read, with the stuck-at faults of word 5
  function [63:0] fetched;
    input [7:0] address;
    begin
      fetched = mem[address];
      if (address == 8'd5 && stuck_low) fetched[0] = 1'b0;
      if (address == 8'd5 && stuck_high) fetched[7] = 1'b1;
    end
  endfunction

  // a write replaces the word, and a read returns the word before the edge
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= stored(addr_in, wd_in);
        for (c = 0; c < 8; c = c + 1)
          if (coupling[c] && addr_in == (c < 4 ? 8'd4 : 8'd6) && wd_in[7] == c[1])
            mem[5][7] <= c[0];
      end
      rd_out <= fetched(addr_in);
    end
  end

endmodule
