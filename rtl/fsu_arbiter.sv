module fsu_arbiter #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // window head
  input  logic        head_valid,
  input  logic        head_two_slot,
  input  logic [8:0]  head_need0,
  input  logic [8:0]  head_need1,
  input  logic [8:0]  head_word0_from_kept1,
  input  logic [8:0]  head_word1_from_kept1,
  input  logic [17:0] head_row,
  input  logic [11:0] head_col_word0,
  input  logic [11:0] head_col_word1,
  input  logic [20:0] head_line_word0,
  input  logic [20:0] head_line_word1,
  input  logic [2:0]  head_col_odd,
  input  logic [2:0]  head_row_odd,
  input  logic [2:0]  head_line_odd,
  input  logic [23:0] head_col_frac,
  input  logic [23:0] head_row_frac,
  input  logic [23:0] head_line_frac,
  output logic        pop,

  // fill commands
  input  logic        fill_valid,
  // bit 0 marks the odd texel, which every word write carries
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] fill_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [63:0] fill_data,
  output logic        fill_done,
  output logic [23:0] col_origin,
  output logic [23:0] row_origin,
  output logic        swap,

  // plane bank requests
  output logic [5:0]  bank_req_en,
  output logic [5:0]  bank_req_write,
  output logic [47:0] bank_req_addr,
  output logic [63:0] bank_req_wdata,

  // line requests
  output logic [2:0]  line_rd_en,
  output logic [20:0] line_rd_addr,
  output logic [2:0]  line_wr_en,
  output logic [6:0]  line_wr_addr,
  output logic [63:0] line_wr_data,

  // grant for the gather
  output logic        grant_valid,
  output logic        grant_last,
  output logic [8:0]  grant_need0,
  output logic [8:0]  grant_need1,
  output logic [8:0]  grant_word0_from_kept1,
  output logic [8:0]  grant_word1_from_kept1,
  output logic [20:0] grant_line_word0,
  output logic [2:0]  grant_col_odd,
  output logic [2:0]  grant_row_odd,
  output logic [2:0]  grant_line_odd,
  output logic [23:0] grant_col_frac,
  output logic [23:0] grant_row_frac,
  output logic [23:0] grant_line_frac
);

  localparam logic [1:0] KIND_PLANE = 2'd0;
  localparam logic [1:0] KIND_LINE = 2'd1;
  localparam logic [1:0] KIND_SWAP = 2'd2;
  localparam logic [1:0] KIND_NONE = 2'd3;

  // fill command decode
  logic [1:0] command;
  logic [1:0] term;
  logic [1:0] fill_kind;
  logic [2:0] fill_bank;

  assign command = fill_addr[15:14];
  assign term = fill_addr[13:12];
  assign fill_bank = {term, 1'b0} + {2'd0, fill_addr[8]};

  // a swap ignores its term; term 3 of a plane or line beat is reserved
  always_comb begin
    case (command)
      2'd0: fill_kind = KIND_PLANE;
      2'd1: fill_kind = KIND_LINE;
      2'd2: fill_kind = KIND_SWAP;
      default: fill_kind = KIND_NONE;
    endcase
    if (~command[1] & (term == 2'd3)) begin
      fill_kind = KIND_NONE;
    end
  end

  // line words are written as they arrive
  for (genvar t = 0; t < 3; t++) begin : gen_line_write
    assign line_wr_en[t] = fill_valid && (fill_kind == KIND_LINE) && (term == t[1:0]);
  end
  assign line_wr_addr = fill_addr[7:1];
  assign line_wr_data = fill_data;

  // fill command queue
  logic [2:0]  queue_count;
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [3:0][1:0] queue_kind;
  logic [3:0][2:0] queue_bank;
  logic [3:0][6:0] queue_addr;
  logic [3:0][63:0] queue_data;
  logic [1:0]  head_kind;
  logic [2:0]  head_bank;
  logic [6:0]  head_addr;
  logic [63:0] head_data;
  logic        queue_pop;
  logic        head_plane;
  logic        plane_written;

  assign head_kind = queue_kind[queue_read];
  assign head_bank = queue_bank[queue_read];
  assign head_addr = queue_addr[queue_read];
  assign head_data = queue_data[queue_read];
  assign head_plane = (queue_count != 3'd0) && (head_kind == KIND_PLANE);
  assign queue_pop = (queue_count != 3'd0) && (!head_plane || plane_written);
  assign fill_done = queue_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 3'd0;
      queue_write <= 2'd0;
      queue_read <= 2'd0;
    end else begin
      if (fill_valid && !queue_pop) begin
        queue_count <= queue_count + 3'd1;
      end else if (queue_pop && !fill_valid) begin
        queue_count <= queue_count - 3'd1;
      end
      if (fill_valid) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
    end
  end

  // queue entries, loaded on a fill beat
  for (genvar entry = 0; entry < 4; entry++) begin : gen_queue_entry
    logic       entry_load;
    logic [1:0] entry_clk;

    assign entry_load = fill_valid && (queue_write == entry[1:0]);

    for (genvar part = 0; part < 2; part++) begin : gen_entry_gate
      fsu_clock_gate u_gate_entry (
        .clk     (clk),
        .en      (entry_load),
        .test_en (scan_en),
        .gclk    (entry_clk[part])
      );
    end

    always_ff @(posedge entry_clk[0]) begin
      queue_kind[entry] <= fill_kind;
      queue_bank[entry] <= fill_bank;
      queue_addr[entry] <= {fill_addr[11:9], fill_addr[4:1]};
      queue_data[entry][63:48] <= fill_data[63:48];
    end

    always_ff @(posedge entry_clk[1]) begin
      queue_data[entry][47:0] <= fill_data[47:0];
    end
  end

  // swap: the window is empty when it reaches the head
  logic current_buffer;

  assign swap = (queue_count != 3'd0) && (head_kind == KIND_SWAP);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_buffer <= 1'b0;
      col_origin <= 24'd0;
      row_origin <= 24'd0;
    end else if (swap) begin
      current_buffer <= !current_buffer;
      for (int t = 0; t < 3; t++) begin
        col_origin[8*t +: 8] <= head_data[16*t +: 8];
        row_origin[8*t +: 8] <= head_data[16*t+8 +: 8];
      end
    end
  end

  // plane write wait
  logic [3:0] wait_count;
  logic       wait_expired;

  assign wait_expired = (wait_count == 4'd8);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= 4'd0;
    end else if (!head_plane || plane_written) begin
      wait_count <= 4'd0;
    end else begin
      wait_count <= wait_count + 4'd1;
    end
  end

  // grant
  logic first_done;
  logic first_pending;
  logic lane_busy;
  logic grant;
  logic grant_first;
  logic grant_second;

  assign first_pending = head_two_slot && !first_done;
  assign grant = head_valid && !wait_expired && !lane_busy;
  assign grant_first = grant && first_pending;
  assign grant_second = grant && !grant_first;
  assign pop = grant_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_done <= 1'b0;
    end else if (grant_first) begin
      first_done <= 1'b1;
    end else if (grant_second) begin
      first_done <= 1'b0;
    end
  end

  // with two lanes a sample holds the lanes for two cycles
  if (LANES == 2) begin : gen_lane_gap
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_busy <= 1'b0;
      end else begin
        lane_busy <= grant_second;
      end
    end
  end else begin : gen_no_lane_gap
    assign lane_busy = 1'b0;
  end

  // reads in this cycle: the first slot takes word 0 of a bank that needs both
  // The word select does not wait for the grant, to keep the grant out of the address path.
  logic [8:0] read_now;
  logic [8:0] read_word1;

  for (genvar bank = 0; bank < 9; bank++) begin : gen_read
    assign read_now[bank] = grant && (first_pending ? (head_need0[bank] && head_need1[bank]) : (head_need0[bank] || head_need1[bank]));
    assign read_word1[bank] = !first_pending && head_need1[bank];
  end

  // request registers
  logic [63:0] wdata_q;

  logic [5:0] write_now;

  for (genvar bank = 0; bank < 6; bank++) begin : gen_bank_request
    localparam int TERM = bank / 2;
    logic       en_q;
    logic       write_q;
    logic [7:0] addr_q;

    assign write_now[bank] = head_plane && (head_bank == bank[2:0]) && !read_now[bank];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        en_q <= 1'b0;
        write_q <= 1'b0;
      end else begin
        en_q <= read_now[bank] || write_now[bank];
        write_q <= write_now[bank];
      end
    end

    always_ff @(posedge clk) begin
      if (!read_now[bank]) begin
        addr_q <= {!current_buffer, head_addr};
      end else if (read_word1[bank]) begin
        addr_q <= {current_buffer, head_row[3*bank +: 3], head_col_word1[4*TERM +: 4]};
      end else begin
        addr_q <= {current_buffer, head_row[3*bank +: 3], head_col_word0[4*TERM +: 4]};
      end
    end

    assign bank_req_en[bank] = en_q;
    assign bank_req_write[bank] = write_q;
    assign bank_req_addr[8*bank +: 8] = addr_q;
  end

  assign plane_written = |write_now;

  // write data, held while no fill command waits
  logic queue_busy;
  logic wdata_clk;

  assign queue_busy = (queue_count != 3'd0);

  fsu_clock_gate u_gate_wdata (
    .clk     (clk),
    .en      (queue_busy),
    .test_en (scan_en),
    .gclk    (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    wdata_q <= head_data;
  end

  assign bank_req_wdata = wdata_q;

  for (genvar t = 0; t < 3; t++) begin : gen_line_request
    logic       en_q;
    logic [6:0] addr_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        en_q <= 1'b0;
      end else begin
        en_q <= read_now[6+t];
      end
    end

    always_ff @(posedge clk) begin
      if (read_word1[6+t]) begin
        addr_q <= head_line_word1[7*t +: 7];
      end else begin
        addr_q <= head_line_word0[7*t +: 7];
      end
    end

    assign line_rd_en[t] = en_q;
    assign line_rd_addr[7*t +: 7] = addr_q;
  end

  // grant token
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      grant_last <= 1'b0;
    end else begin
      grant_valid <= grant;
      grant_last <= grant_second;
    end
  end

  always_ff @(posedge clk) begin
    grant_need0 <= head_need0;
    grant_need1 <= head_need1;
    grant_word0_from_kept1 <= head_word0_from_kept1;
    grant_word1_from_kept1 <= head_word1_from_kept1;
    grant_line_word0 <= head_line_word0;
    grant_col_odd <= head_col_odd;
    grant_row_odd <= head_row_odd;
    grant_line_odd <= head_line_odd;
    grant_col_frac <= head_col_frac;
    grant_row_frac <= head_row_frac;
    grant_line_frac <= head_line_frac;
  end

endmodule
