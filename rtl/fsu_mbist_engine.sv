module fsu_mbist_engine (
  input  logic       clk,
  input  logic       scan_en,
  input  logic       rst_n,
  input  logic       start,
  output logic       busy,
  output logic       done,
  output logic       mbist_sel,
  output logic       mbist_clear,
  output logic       mbist_en,
  output logic       mbist_write,
  output logic [7:0] mbist_addr,
  output logic       mbist_invert,
  output logic [1:0] mbist_bg
);

  // idle cycles between the last operation and done: wrapper register,
  // macro access and compare, so done rises after the last fail flag update
  localparam int DRAIN_CYCLES = 3;

  logic [2:0] element;
  logic       second_op;
  logic [1:0] drain_count;
  logic       word_done;
  logic       descending;
  logic       last_word;
  logic       element_done;
  logic       run_done;
  logic [2:0] next_element;
  logic       next_second_op;
  logic [7:0] next_addr;
  logic       next_write;
  logic       next_invert;

  // march C- elements 0 to 5, with a read then a write in elements 1 to 4
  assign word_done    = (element == 3'd0) | (element == 3'd5) | second_op;
  assign descending   = (element == 3'd3) | (element == 3'd4);
  assign last_word    = descending ? (mbist_addr == 8'd0) : (mbist_addr == 8'd255);
  assign element_done = word_done & last_word;
  assign run_done     = element_done & (element == 3'd5) & (mbist_bg == 2'd3);

  assign next_second_op = ~word_done;

  always_comb begin
    next_element = element;
    if (element_done) begin
      next_element = (element == 3'd5) ? 3'd0 : element + 3'd1;
    end
  end

  always_comb begin
    next_addr = mbist_addr;
    if (element_done) begin
      next_addr = ((next_element == 3'd3) | (next_element == 3'd4)) ? 8'd255 : 8'd0;
    end else if (word_done) begin
      next_addr = descending ? mbist_addr - 8'd1 : mbist_addr + 8'd1;
    end
  end

  assign next_write = (next_element == 3'd0) | next_second_op;

  always_comb begin
    case (next_element)
      3'd1, 3'd3: next_invert = next_second_op;
      3'd2, 3'd4: next_invert = ~next_second_op;
      default:    next_invert = 1'b0;
    endcase
  end

  // control, with clear held during reset so that no fail flag stays unknown
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      done        <= 1'b0;
      mbist_sel   <= 1'b0;
      mbist_clear <= 1'b1;
      mbist_en    <= 1'b0;
      drain_count <= 2'd0;
    end else if (!busy) begin
      mbist_clear <= 1'b0;
      if (start) begin
        busy        <= 1'b1;
        done        <= 1'b0;
        mbist_sel   <= 1'b1;
        mbist_clear <= 1'b1;
        mbist_en    <= 1'b1;
      end
    end else begin
      mbist_clear <= 1'b0;
      if (mbist_en) begin
        if (run_done) begin
          mbist_en    <= 1'b0;
          drain_count <= 2'(DRAIN_CYCLES - 1);
        end
      end else if (drain_count != 2'd0) begin
        drain_count <= drain_count - 2'd1;
      end else begin
        busy      <= 1'b0;
        done      <= 1'b1;
        mbist_sel <= 1'b0;
      end
    end
  end

  // operation sequence
  // The sequence is back at its idle values when the last operation is issued, so outside a run only a
  // reset needs its clock, and mbist_clear is high from the first edge of every reset.
  logic sequence_clk;

  fsu_clock_gate u_gate_sequence (
    .clk     (clk),
    .en      (mbist_en | mbist_clear),
    .test_en (scan_en),
    .gclk    (sequence_clk)
  );

  always_ff @(posedge sequence_clk) begin
    if (!busy) begin
      element      <= 3'd0;
      second_op    <= 1'b0;
      mbist_addr   <= 8'd0;
      mbist_bg     <= 2'd0;
      mbist_write  <= 1'b1;
      mbist_invert <= 1'b0;
    end else begin
      element      <= next_element;
      second_op    <= next_second_op;
      mbist_addr   <= next_addr;
      mbist_bg     <= (element_done & (element == 3'd5)) ? mbist_bg + 2'd1 : mbist_bg;
      mbist_write  <= next_write;
      mbist_invert <= next_invert;
    end
  end

endmodule
