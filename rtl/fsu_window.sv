module fsu_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [47:0] in_coords,
  input  logic [23:0] col_origin,
  input  logic [23:0] row_origin,
  input  logic        forget,

  input  logic        pop,
  output logic        head_valid,
  output logic        head_two_slot,
  output logic [8:0]  head_need0,
  output logic [8:0]  head_need1,
  output logic [8:0]  head_word0_from_kept1,
  output logic [8:0]  head_word1_from_kept1,
  output logic [17:0] head_row,
  output logic [11:0] head_col_word0,
  output logic [11:0] head_col_word1,
  output logic [20:0] head_line_word0,
  output logic [20:0] head_line_word1,
  output logic [2:0]  head_col_odd,
  output logic [2:0]  head_row_odd,
  output logic [2:0]  head_line_odd,
  output logic [23:0] head_col_frac,
  output logic [23:0] head_row_frac,
  output logic [23:0] head_line_frac
);

  // axis of each term, two bits a term from term 0 up (x 0, y 1, z 2)
  localparam logic [5:0] COL_AXIS = 6'b01_00_00;
  localparam logic [5:0] ROW_AXIS = 6'b10_10_01;
  localparam logic [5:0] LINE_AXIS = 6'b00_01_10;

  // axis decode, combinational
  logic [17:0] decode_row;
  logic [11:0] decode_col_word0;
  logic [11:0] decode_col_word1;
  logic [20:0] decode_line_word0;
  logic [20:0] decode_line_word1;
  logic [2:0]  decode_col_odd;
  logic [2:0]  decode_row_odd;
  logic [2:0]  decode_line_odd;
  logic [23:0] decode_col_frac;
  logic [23:0] decode_row_frac;
  logic [23:0] decode_line_frac;

  // decode stage register
  logic        decoded_valid;
  logic [17:0] row;
  logic [11:0] col_word0;
  logic [11:0] col_word1;
  logic [20:0] line_word0;
  logic [20:0] line_word1;
  logic [2:0]  col_odd;
  logic [2:0]  row_odd;
  logic [2:0]  line_odd;
  logic [23:0] col_frac;
  logic [23:0] row_frac;
  logic [23:0] line_frac;

  // words of the previous sample
  logic        prev_valid;
  logic [17:0] prev_row;
  logic [11:0] prev_col_word0;
  logic [11:0] prev_col_word1;
  logic [11:0] prev_col_below;
  logic [20:0] prev_line_word0;
  logic [20:0] prev_line_word1;
  logic [20:0] prev_line_below;
  logic [2:0]  prev_col_odd;
  logic [2:0]  prev_line_odd;

  // kept-word flags
  logic [8:0] need0;
  logic [8:0] need1;
  logic [8:0] word0_from_kept1;
  logic [8:0] word1_from_kept1;
  logic       two_slot;

  for (genvar t = 0; t < 3; t++) begin : gen_term
    logic [7:0]  col_int;
    logic [7:0]  col_fraction;
    logic [7:0]  row_int;
    logic [7:0]  row_fraction;
    logic [7:0]  line_int;
    logic [7:0]  line_fraction;
    logic [8:0]  col_diff;
    logic [8:0]  row_diff;
    logic        col_low;
    logic        col_high;
    logic        row_low;
    logic        row_high;
    logic        line_high;
    logic [4:0]  col_first;
    logic [3:0]  row_first;
    logic [7:0]  line_first;

    assign col_int = in_coords[16 * int'(COL_AXIS[2 * t +: 2]) + 8 +: 8];
    assign col_fraction = in_coords[16 * int'(COL_AXIS[2 * t +: 2]) +: 8];
    assign row_int = in_coords[16 * int'(ROW_AXIS[2 * t +: 2]) + 8 +: 8];
    assign row_fraction = in_coords[16 * int'(ROW_AXIS[2 * t +: 2]) +: 8];
    assign line_int = in_coords[16 * int'(LINE_AXIS[2 * t +: 2]) + 8 +: 8];
    assign line_fraction = in_coords[16 * int'(LINE_AXIS[2 * t +: 2]) +: 8];

    // axis decode and clamp
    assign col_diff = {1'b0, col_int} - {1'b0, col_origin[8*t +: 8]};
    assign row_diff = {1'b0, row_int} - {1'b0, row_origin[8*t +: 8]};
    assign col_low = col_diff[8];
    assign row_low = row_diff[8];
    assign col_high = !col_low && (col_diff[7:0] > 8'd30);
    assign row_high = !row_low && (row_diff[7:0] > 8'd14);
    assign line_high = (line_int == 8'd255);

    assign col_first = col_low ? 5'd0 : (col_high ? 5'd30 : col_diff[4:0]);
    assign row_first = row_low ? 4'd0 : (row_high ? 4'd14 : row_diff[3:0]);
    assign line_first = line_high ? 8'd254 : line_int;
    assign decode_col_frac[8*t +: 8] = col_low ? 8'd0 : (col_high ? 8'd255 : col_fraction);
    assign decode_row_frac[8*t +: 8] = row_low ? 8'd0 : (row_high ? 8'd255 : row_fraction);
    assign decode_line_frac[8*t +: 8] = line_high ? 8'd255 : line_fraction;

    // word addresses
    assign decode_col_odd[t] = col_first[0];
    assign decode_row_odd[t] = row_first[0];
    assign decode_line_odd[t] = line_first[0];
    assign decode_col_word0[4*t +: 4] = col_first[4:1];
    assign decode_col_word1[4*t +: 4] = col_first[4:1] + 4'd1;
    assign decode_row[6*t +: 3] = row_first[3:1] + {2'd0, row_first[0]};
    assign decode_row[6*t+3 +: 3] = row_first[3:1];
    assign decode_line_word0[7*t +: 7] = line_first[7:1];
    assign decode_line_word1[7*t +: 7] = line_first[7:1] + 7'd1;
  end

  // decode stage
  // The clamp and the kept-word compare do not fit one cycle together, so the decoded words are
  // registered here and compared in the next cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decoded_valid <= 1'b0;
    end else begin
      decoded_valid <= in_valid;
    end
  end

  logic [2:0] decode_clk;

  for (genvar part = 0; part < 3; part++) begin : gen_decode_gate
    fsu_clock_gate u_gate_decode (
      .clk     (clk),
      .en      (in_valid),
      .test_en (scan_en),
      .gclk    (decode_clk[part])
    );
  end

  always_ff @(posedge decode_clk[0]) begin
    row <= decode_row;
    col_word0 <= decode_col_word0;
    col_word1 <= decode_col_word1;
    line_word0 <= decode_line_word0;
  end

  always_ff @(posedge decode_clk[1]) begin
    line_word1 <= decode_line_word1;
    col_odd <= decode_col_odd;
    row_odd <= decode_row_odd;
    line_odd <= decode_line_odd;
    col_frac <= decode_col_frac;
  end

  always_ff @(posedge decode_clk[2]) begin
    row_frac <= decode_row_frac;
    line_frac <= decode_line_frac;
  end

  for (genvar t = 0; t < 3; t++) begin : gen_compare
    logic        col_same;
    logic        col_after;
    logic        col_before;
    logic        line_same;
    logic        line_after;
    logic        line_before;
    logic [1:0]  row_same;
    logic        line_reused;

    // compare with the previous sample's words
    assign col_same = (col_word0[4*t +: 4] == prev_col_word0[4*t +: 4]);
    assign col_after = prev_col_odd[t] && (col_word0[4*t +: 4] == prev_col_word1[4*t +: 4]);
    assign col_before = (col_word0[4*t +: 4] == prev_col_below[4*t +: 4]);
    assign line_same = (line_word0[7*t +: 7] == prev_line_word0[7*t +: 7]);
    assign line_after = prev_line_odd[t] && (line_word0[7*t +: 7] == prev_line_word1[7*t +: 7]);
    assign line_before = (line_word0[7*t +: 7] == prev_line_below[7*t +: 7]);

    for (genvar half = 0; half < 2; half++) begin : gen_bank
      logic word0_kept;
      logic word1_kept;

      assign row_same[half] = prev_valid && (row[6*t+3*half +: 3] == prev_row[6*t+3*half +: 3]);
      assign word0_kept = row_same[half] && (col_same || col_after);
      assign word1_kept = row_same[half] && (col_before || (col_same && prev_col_odd[t]));
      assign need0[2*t+half] = !word0_kept;
      assign need1[2*t+half] = col_odd[t] && !word1_kept;
      assign word0_from_kept1[2*t+half] = !col_same;
      assign word1_from_kept1[2*t+half] = col_same;
    end

    assign line_reused = prev_valid;
    assign need0[6+t] = !(line_reused && (line_same || line_after));
    assign need1[6+t] = line_odd[t] && !(line_reused && (line_before || (line_same && prev_line_odd[t])));
    assign word0_from_kept1[6+t] = !line_same;
    assign word1_from_kept1[6+t] = line_same;
  end

  assign two_slot = |(need0 & need1);

  // previous sample
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prev_valid <= 1'b0;
    end else if (forget) begin
      prev_valid <= 1'b0;
    end else if (decoded_valid) begin
      prev_valid <= 1'b1;
    end
  end

  logic [1:0] prev_clk;

  for (genvar part = 0; part < 2; part++) begin : gen_prev_gate
    fsu_clock_gate u_gate_prev (
      .clk     (clk),
      .en      (decoded_valid),
      .test_en (scan_en),
      .gclk    (prev_clk[part])
    );
  end

  always_ff @(posedge prev_clk[0]) begin
    prev_row <= row;
    prev_col_word0 <= col_word0;
    prev_col_word1 <= col_word1;
    prev_col_odd <= col_odd;
    prev_line_odd <= line_odd;
    for (int t = 0; t < 3; t++) begin
      prev_col_below[4*t +: 4] <= col_word0[4*t +: 4] - 4'd1;
    end
  end

  always_ff @(posedge prev_clk[1]) begin
    prev_line_word0 <= line_word0;
    prev_line_word1 <= line_word1;
    for (int t = 0; t < 3; t++) begin
      prev_line_below[7*t +: 7] <= line_word0[7*t +: 7] - 7'd1;
    end
  end

  // entries
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [2:0]  read_pointer_next;
  logic [3:0]  count;

  logic [7:0] two_slot_q;
  logic [7:0][8:0] need0_q;
  logic [7:0][8:0] need1_q;
  logic [7:0][8:0] word0_from_kept1_q;
  logic [7:0][8:0] word1_from_kept1_q;
  logic [7:0][17:0] row_q;
  logic [7:0][11:0] col_word0_q;
  logic [7:0][11:0] col_word1_q;
  logic [7:0][20:0] line_word0_q;
  logic [7:0][20:0] line_word1_q;
  logic [7:0][2:0] col_odd_q;
  logic [7:0][2:0] row_odd_q;
  logic [7:0][2:0] line_odd_q;
  logic [7:0][23:0] col_frac_q;
  logic [7:0][23:0] row_frac_q;
  logic [7:0][23:0] line_frac_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      read_pointer_next <= 3'd1;
      count <= 4'd0;
    end else begin
      if (decoded_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer_next;
        read_pointer_next <= read_pointer_next + 3'd1;
      end
      if (decoded_valid && !pop) begin
        count <= count + 4'd1;
      end else if (pop && !decoded_valid) begin
        count <= count - 4'd1;
      end
    end
  end

  // entries, four gates each
  for (genvar entry = 0; entry < 8; entry++) begin : gen_entry
    logic       entry_load;
    logic [3:0] entry_clk;

    assign entry_load = decoded_valid && (write_pointer == entry[2:0]);

    for (genvar part = 0; part < 4; part++) begin : gen_entry_gate
      fsu_clock_gate u_gate_entry (
        .clk     (clk),
        .en      (entry_load),
        .test_en (scan_en),
        .gclk    (entry_clk[part])
      );
    end

    always_ff @(posedge entry_clk[0]) begin
      two_slot_q[entry] <= two_slot;
      need0_q[entry] <= need0;
      need1_q[entry] <= need1;
      word0_from_kept1_q[entry] <= word0_from_kept1;
      word1_from_kept1_q[entry] <= word1_from_kept1;
      row_q[entry] <= row;
    end

    always_ff @(posedge entry_clk[1]) begin
      col_word0_q[entry] <= col_word0;
      col_word1_q[entry] <= col_word1;
      line_word0_q[entry] <= line_word0;
      col_odd_q[entry] <= col_odd;
      row_odd_q[entry] <= row_odd;
      line_odd_q[entry] <= line_odd;
    end

    always_ff @(posedge entry_clk[2]) begin
      line_word1_q[entry] <= line_word1;
      col_frac_q[entry] <= col_frac;
    end

    always_ff @(posedge entry_clk[3]) begin
      row_frac_q[entry] <= row_frac;
      line_frac_q[entry] <= line_frac;
    end
  end

  // head control register
  // The grant logic reads the head's slot and read flags from this register rather than through the
  // pointer multiplexer. An entry written into an empty window, or behind the last entry as it
  // leaves, is taken directly.
  logic       head_valid_q;
  logic       head_two_slot_q;
  logic [8:0] head_need0_q;
  logic [8:0] head_need1_q;
  logic       head_from_entry;

  assign head_from_entry = (count == 4'd0) || ((count == 4'd1) && pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
    end else begin
      head_valid_q <= decoded_valid || !head_from_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_entry) begin
      head_two_slot_q <= two_slot;
      head_need0_q <= need0;
      head_need1_q <= need1;
    end else if (pop) begin
      head_two_slot_q <= two_slot_q[read_pointer_next];
      head_need0_q <= need0_q[read_pointer_next];
      head_need1_q <= need1_q[read_pointer_next];
    end
  end

  // head entry
  assign head_valid = head_valid_q;
  assign head_two_slot = head_two_slot_q;
  assign head_need0 = head_need0_q;
  assign head_need1 = head_need1_q;
  assign head_word0_from_kept1 = word0_from_kept1_q[read_pointer];
  assign head_word1_from_kept1 = word1_from_kept1_q[read_pointer];
  assign head_row = row_q[read_pointer];
  assign head_col_word0 = col_word0_q[read_pointer];
  assign head_col_word1 = col_word1_q[read_pointer];
  assign head_line_word0 = line_word0_q[read_pointer];
  assign head_line_word1 = line_word1_q[read_pointer];
  assign head_col_odd = col_odd_q[read_pointer];
  assign head_row_odd = row_odd_q[read_pointer];
  assign head_line_odd = line_odd_q[read_pointer];
  assign head_col_frac = col_frac_q[read_pointer];
  assign head_row_frac = row_frac_q[read_pointer];
  assign head_line_frac = line_frac_q[read_pointer];

endmodule
