module fsu_fill_dist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         fill_valid,
  input  logic [15:0]  fill_addr,
  input  logic [127:0] fill_data,
  output logic         fill_ready,
  input  logic         hold,
  input  logic         samples_drained,
  input  logic         fill_credit,
  output logic         block,
  output logic         slice_fill_valid,
  output logic [15:0]  slice_fill_addr,
  output logic [255:0] slice_fill_data,
  output logic [47:0]  origins,
  output logic         swap_pending,
  output logic         line_hold,
  output logic         idle,
  output logic         fill_cmd_event
);

  localparam logic [1:0] CMD_LINE = 2'd1;
  localparam logic [1:0] CMD_SWAP = 2'd2;
  localparam logic [1:0] CMD_RESERVED = 2'd3;
  localparam logic [1:0] TERM_RESERVED = 2'd3;
  localparam logic [2:0] SLICE_DEPTH = 3'd4;

  // port
  logic         open_q;
  logic         ready_q;
  logic         ready_d;
  logic         accept;
  logic         accept_swap;

  // two-entry beat queue
  logic [15:0]  entry0_addr;
  logic [127:0] entry0_data;
  logic [15:0]  entry1_addr;
  logic [127:0] entry1_data;
  logic [1:0]   count;
  logic [1:0]   count_next;
  logic         head_valid;
  logic         pop;
  logic         entry0_load;

  // head decode
  logic [1:0]   head_cmd;
  logic [1:0]   head_term;
  logic         head_odd;
  logic         head_reserved;
  logic         head_swap;
  logic         head_texel;

  // commands to the slices
  logic [2:0]   credits;
  logic         credits_full;
  logic         send_texel;
  logic         send_swap;
  logic         send;
  logic [127:0] even_beat;
  logic [255:0] texel_words;

  // line words on their way to the slices
  logic         fill_line;
  logic         entry0_line;
  logic         entry1_line;
  logic         entry0_line_next;
  logic         entry1_line_next;
  logic         queue_line_next;

  // swap
  logic         swap_active;
  logic         swap_sent;
  logic         swap_done;
  logic         swap_active_next;

  assign fill_ready = ready_q & rst_n;
  assign accept = fill_valid & fill_ready;
  assign accept_swap = accept & (fill_addr[15:14] == CMD_SWAP);

  assign head_valid = count != 2'd0;
  assign head_cmd = entry0_addr[15:14];
  assign head_term = entry0_addr[13:12];
  assign head_odd = entry0_addr[0];
  assign head_reserved = (head_cmd == CMD_RESERVED) | (~head_cmd[1] & (head_term == TERM_RESERVED));
  assign head_swap = head_cmd == CMD_SWAP;
  assign head_texel = ~head_cmd[1] & ~head_reserved;

  assign credits_full = credits == SLICE_DEPTH;
  assign send_texel = head_valid & head_texel & head_odd & (credits != 3'd0);

  // a swap leaves once every earlier sample has left the windows and every earlier fill is written
  assign send_swap = head_valid & head_swap & ~swap_sent & samples_drained & credits_full;
  assign send = send_texel | send_swap;
  assign pop = head_valid & (head_reserved | (head_texel & ~head_odd) | send);

  assign swap_done = swap_sent & credits_full;
  assign swap_active_next = (swap_active & ~swap_done) | accept_swap;
  assign block = swap_active_next | hold;

  assign count_next = count + {1'b0, accept} - {1'b0, pop};
  assign ready_d = open_q & ~block & (count_next != 2'd2);

  // port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= 1'b0;
      ready_q <= 1'b0;
      count <= 2'd0;
    end else begin
      open_q <= 1'b1;
      ready_q <= ready_d;
      count <= count_next;
    end
  end

  // beat queue
  assign entry0_load = pop | ~head_valid;

  always_ff @(posedge clk) begin
    if (entry0_load) begin
      if (count == 2'd2) begin
        entry0_addr <= entry1_addr;
        entry0_data <= entry1_data;
      end else begin
        entry0_addr <= fill_addr;
        entry0_data <= fill_data;
      end
    end
    if (accept) begin
      entry1_addr <= fill_addr;
      entry1_data <= fill_data;
    end
  end

  // the last even beat waits for its odd partner
  logic [1:0] even_clk;

  for (genvar half = 0; half < 2; half++) begin : gen_even_gate
    fsu_clock_gate u_gate_even (
      .clk     (clk),
      .en      (~rst_n | (head_valid & head_texel & ~head_odd)),
      .test_en (scan_en),
      .gclk    (even_clk[half])
    );

    always_ff @(posedge even_clk[half]) begin
      even_beat[64*half +: 64] <= rst_n ? entry0_data[64*half +: 64] : 64'd0;
    end
  end

  // slice p takes components 4p to 4p+3 of both texels
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      texel_words[64*p +: 32] = even_beat[32*p +: 32];
      texel_words[64*p+32 +: 32] = entry0_data[32*p +: 32];
    end
  end

  // fill broadcast register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_fill_valid <= 1'b0;
      credits <= SLICE_DEPTH;
      fill_cmd_event <= 1'b0;
    end else begin
      slice_fill_valid <= send;
      credits <= credits - {2'd0, send} + {2'd0, fill_credit};
      fill_cmd_event <= head_valid & head_reserved;
    end
  end

  // The broadcast loads whenever the head may leave: an odd texel beat or a swap. A load without a
  // send goes out with slice_fill_valid low, and the slices ignore it.
  logic       broadcast_en;
  logic       address_clk;
  logic [3:0] slice_clk;

  assign broadcast_en = head_valid & (head_odd | head_swap);

  fsu_clock_gate u_gate_address (
    .clk     (clk),
    .en      (broadcast_en),
    .test_en (scan_en),
    .gclk    (address_clk)
  );

  always_ff @(posedge address_clk) begin
    slice_fill_addr <= entry0_addr;
  end

  for (genvar p = 0; p < 4; p++) begin : gen_slice_gate
    fsu_clock_gate u_gate_data (
      .clk     (clk),
      .en      (broadcast_en),
      .test_en (scan_en),
      .gclk    (slice_clk[p])
    );

    always_ff @(posedge slice_clk[p]) begin
      slice_fill_data[64*p +: 64] <= head_swap ? {16'd0, entry0_data[47:0]} : texel_words[64*p +: 64];
    end
  end

  // swap state and the top's copy of the origins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_active <= 1'b0;
      swap_sent <= 1'b0;
      origins <= 48'd0;
    end else begin
      swap_active <= swap_active_next;
      if (send_swap) begin
        swap_sent <= 1'b1;
        origins <= entry0_data[47:0];
      end else if (swap_done) begin
        swap_sent <= 1'b0;
      end
    end
  end

  // A line word is written in place two cycles after it is sent, well ahead of the line read of any
  // sample sent with it or later. While its beat waits here for a fill credit, new samples wait too,
  // since those accepted after the beat must see the new word.
  function automatic logic is_line_write(input logic [15:0] addr);
    return (addr[15:14] == CMD_LINE) & (addr[13:12] != TERM_RESERVED) & addr[0];
  endfunction

  assign fill_line = is_line_write(fill_addr);
  assign entry0_line = is_line_write(entry0_addr);
  assign entry1_line = is_line_write(entry1_addr);
  assign entry0_line_next = entry0_load ? ((count == 2'd2) ? entry1_line : fill_line) : entry0_line;
  assign entry1_line_next = accept ? fill_line : entry1_line;
  assign queue_line_next = ((count_next != 2'd0) & entry0_line_next) | ((count_next == 2'd2) & entry1_line_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_hold <= 1'b0;
    end else begin
      line_hold <= queue_line_next;
    end
  end

  assign swap_pending = swap_active;
  assign idle = ~head_valid & ~slice_fill_valid & credits_full & ~swap_active;

endmodule
