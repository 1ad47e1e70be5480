module fsu_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        scan_mode,
  output logic        mbist_req,
  input  logic        mbist_ack,
  input  logic        snap_req,
  input  logic [46:0] snap_data,
  output logic        snap_ack
);

  // controller states
  localparam logic [3:0] EXIT2_DR = 4'h0;
  localparam logic [3:0] EXIT1_DR = 4'h1;
  localparam logic [3:0] SHIFT_DR = 4'h2;
  localparam logic [3:0] PAUSE_DR = 4'h3;
  localparam logic [3:0] SELECT_IR = 4'h4;
  localparam logic [3:0] UPDATE_DR = 4'h5;
  localparam logic [3:0] CAPTURE_DR = 4'h6;
  localparam logic [3:0] SELECT_DR = 4'h7;
  localparam logic [3:0] EXIT2_IR = 4'h8;
  localparam logic [3:0] EXIT1_IR = 4'h9;
  localparam logic [3:0] SHIFT_IR = 4'ha;
  localparam logic [3:0] PAUSE_IR = 4'hb;
  localparam logic [3:0] IDLE = 4'hc;
  localparam logic [3:0] UPDATE_IR = 4'hd;
  localparam logic [3:0] CAPTURE_IR = 4'he;
  localparam logic [3:0] RESET = 4'hf;

  localparam logic [3:0] IR_CAPTURE = 4'b0001;
  localparam logic [3:0] IR_IDCODE = 4'b0010;
  localparam logic [3:0] IR_MBIST_START = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_SCAN_MODE = 4'b1010;
  localparam logic [31:0] IDCODE = 32'h0f5c_0001;

  logic [3:0]  state;
  logic [3:0]  state_next;
  logic [3:0]  ir_shift;
  logic [3:0]  ir;
  logic [47:0] dr;
  logic [47:0] dr_shifted;
  logic [47:0] dr_capture;
  logic        tdo_next;

  // mbist requester and result copy
  logic        start_update;
  logic        mbist_want;
  logic        mbist_ack_sync;
  logic        mbist_pending;
  logic        mbist_waiting;
  logic        mbist_raise;
  logic        test_reset;
  logic        mbist_done;
  logic [7:0]  result_run;
  logic [38:0] result_fail;
  logic        snap_req_sync;
  logic        snap_copy;

  // state machine
  always_comb begin
    case (state)
      RESET: state_next = tms ? RESET : IDLE;
      IDLE: state_next = tms ? SELECT_DR : IDLE;
      SELECT_DR: state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR : IDLE;
      SELECT_IR: state_next = tms ? RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: state_next = tms ? SELECT_DR : IDLE;
      default: state_next = RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir <= IR_IDCODE;
    end else if (state == RESET) begin
      ir <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      ir <= ir_shift;
    end
  end

  // data registers share one shift register, entered at the selected length
  always_comb begin
    case (ir)
      IR_IDCODE: dr_capture = {16'd0, IDCODE};
      IR_MBIST_START: dr_capture = {47'd0, mbist_pending};
      IR_MBIST_STATUS: dr_capture = {result_run, result_fail, mbist_done};
      IR_SCAN_MODE: dr_capture = {47'd0, scan_mode};
      default: dr_capture = 48'd0;
    endcase
  end

  always_comb begin
    dr_shifted = {tdi, dr[47:1]};
    case (ir)
      IR_IDCODE: dr_shifted[31] = tdi;
      IR_MBIST_STATUS: dr_shifted[47] = tdi;
      default: dr_shifted[0] = tdi;
    endcase
  end

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      dr <= dr_capture;
    end else if (state == SHIFT_DR) begin
      dr <= dr_shifted;
    end
  end

  // update stage, on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      scan_mode <= 1'b0;
      start_update <= 1'b0;
    end else begin
      if (state == RESET) begin
        scan_mode <= 1'b0;
      end else if ((state == UPDATE_DR) & (ir == IR_SCAN_MODE)) begin
        scan_mode <= dr[0];
      end
      start_update <= (state == UPDATE_DR) & (ir == IR_MBIST_START) & dr[0];
    end
  end

  // test data out
  always_comb begin
    if (state == SHIFT_IR) begin
      tdo_next = ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo_next = dr[0];
    end else begin
      tdo_next = 1'b0;
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else begin
      tdo <= tdo_next;
    end
  end

  // mbist start request and result copy
  fsu_sync u_mbist_ack_sync (
    .clk (tck),
    .d   (mbist_ack),
    .q   (mbist_ack_sync)
  );

  fsu_sync u_snap_req_sync (
    .clk (tck),
    .d   (snap_req),
    .q   (snap_req_sync)
  );

  // test-logic-reset withdraws a request that the core has not taken, as trst_n does
  assign test_reset = (state == RESET) | (state_next == RESET);

  assign mbist_pending = mbist_want | mbist_req | mbist_ack_sync;
  assign mbist_waiting = mbist_want | (mbist_req & ~mbist_ack_sync);
  assign mbist_raise = mbist_want & ~mbist_req & ~mbist_ack_sync;
  assign snap_copy = snap_req_sync & ~snap_ack;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_want <= 1'b0;
      mbist_req <= 1'b0;
      mbist_done <= 1'b0;
      result_run <= 8'd0;
      result_fail <= 39'd0;
    end else begin
      if (test_reset) begin
        mbist_want <= 1'b0;
      end else if (start_update & ~(mbist_req & ~mbist_ack_sync)) begin
        mbist_want <= 1'b1;
      end else if (mbist_raise) begin
        mbist_want <= 1'b0;
      end
      if (test_reset) begin
        mbist_req <= 1'b0;
      end else if (mbist_req) begin
        mbist_req <= ~mbist_ack_sync;
      end else begin
        mbist_req <= mbist_raise;
      end

      // once the acknowledge has been seen, every transfer is of this reader's run or a later one
      if (start_update) begin
        mbist_done <= 1'b0;
      end else if (snap_copy & ~mbist_waiting) begin
        mbist_done <= 1'b1;
      end
      if (snap_copy) begin
        result_run <= snap_data[46:39];
        result_fail <= snap_data[38:0];
      end
    end
  end

  // a transfer in flight at test reset completes without a copy
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      snap_ack <= 1'b1;
    end else begin
      snap_ack <= snap_req_sync;
    end
  end

endmodule
