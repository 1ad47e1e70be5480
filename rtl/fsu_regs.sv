module fsu_regs (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        mbist_req,
  input  logic        mbist_ack,
  input  logic        snap_req,
  input  logic [46:0] snap_data,
  output logic        snap_ack,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clamp_event,
  input  logic        mismatch_event,
  input  logic        fill_cmd_event,
  input  logic        mbist_active,
  input  logic        swap_pending,
  input  logic        path_empty
);

  localparam logic [31:0] BLOCK_ID = 32'h4653_5501;
  localparam logic [3:0] LANES = 4'(fsu_pkg::LANES_DEFAULT);

  localparam logic [7:0] ADDR_SCRATCH = 8'h01;
  localparam logic [7:0] ADDR_MBIST_CTRL = 8'h02;
  localparam logic [3:0] CORE_ERR_STATUS = 4'h0;
  localparam logic [3:0] CORE_CLAMP_COUNT = 4'h1;
  localparam logic [3:0] CORE_STATE = 4'h2;

  // register port side
  logic        ack_q;
  logic        access_idle;
  logic        start_access;
  logic        core_addr;
  logic        start_local;
  logic        start_core;
  logic        core_done;
  logic        start_write;
  logic [31:0] local_rdata;
  logic [31:0] scratch;
  logic        core_busy;
  logic        core_dropped;
  logic        core_req;
  logic [3:0]  core_addr_q;
  logic        core_write_q;
  logic [2:0]  core_wdata_q;
  logic        core_ack_sync;

  // mbist requester and result copy
  logic        mbist_want;
  logic        mbist_ack_sync;
  logic        mbist_pending;
  logic        mbist_waiting;
  logic        mbist_raise;
  logic        mbist_done;
  logic [7:0]  result_run;
  logic [38:0] result_fail;
  logic        snap_req_sync;
  logic        snap_copy;

  // core side
  logic        core_req_sync;
  logic        core_access;
  logic        core_loaded;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic [31:0] core_read_value;
  logic [2:0]  err_status;
  logic [15:0] clamp_count;
  logic        err_write;
  logic        clamp_write;

  // synchronizers into reg_clk
  fsu_sync u_core_ack_sync (
    .clk (reg_clk),
    .d   (core_ack),
    .q   (core_ack_sync)
  );

  fsu_sync u_mbist_ack_sync (
    .clk (reg_clk),
    .d   (mbist_ack),
    .q   (mbist_ack_sync)
  );

  fsu_sync u_snap_req_sync (
    .clk (reg_clk),
    .d   (snap_req),
    .q   (snap_req_sync)
  );

  // the acknowledge falls with the reset
  assign reg_ack = ack_q & reg_rst_n;

  // access decode
  assign access_idle = ~ack_q & ~core_busy;
  assign start_access = reg_req & access_idle;
  assign core_addr = reg_addr[7:4] == 4'h1;
  assign start_local = start_access & ~core_addr;
  assign start_core = start_access & core_addr & ~core_ack_sync;
  assign core_done = core_busy & core_req & core_ack_sync;
  assign start_write = start_local & reg_write & (reg_addr == ADDR_MBIST_CTRL) & reg_wdata[0];

  always_comb begin
    case (reg_addr)
      8'h00: local_rdata = BLOCK_ID;
      8'h01: local_rdata = scratch;
      8'h02: local_rdata = {16'd0, result_run, 6'd0, mbist_done, mbist_pending};
      8'h03: local_rdata = result_fail[31:0];
      8'h04: local_rdata = {25'd0, result_fail[38:32]};
      default: local_rdata = 32'd0;
    endcase
  end

  // handshake with the requester
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      ack_q <= 1'b0;
      reg_rdata <= 32'd0;
      core_busy <= 1'b0;
      core_dropped <= 1'b0;
      core_req <= 1'b0;
      scratch <= 32'd0;
    end else begin
      if (ack_q) begin
        ack_q <= reg_req;
      end else begin
        ack_q <= start_local | (core_done & reg_req & ~core_dropped);
      end
      if (start_local) begin
        reg_rdata <= local_rdata;
      end else if (core_done) begin
        reg_rdata <= core_rdata;
      end
      if (start_core) begin
        core_busy <= 1'b1;
      end else if (core_done) begin
        core_busy <= 1'b0;
      end

      // a core access whose request falls before its acknowledge completes without one
      if (start_core) begin
        core_dropped <= 1'b0;
      end else if (core_busy & ~reg_req) begin
        core_dropped <= 1'b1;
      end
      core_req <= core_busy & ~core_done;
      if (start_local & reg_write & (reg_addr == ADDR_SCRATCH)) begin
        scratch <= reg_wdata;
      end
    end
  end

  // held for the core from before the request rises until the acknowledge is seen
  always_ff @(posedge reg_clk) begin
    if (start_core) begin
      core_addr_q <= reg_addr[3:0];
      core_write_q <= reg_write;
      core_wdata_q <= reg_wdata[2:0];
    end
  end

  // mbist start request, a level held until the core acknowledges it
  assign mbist_pending = mbist_want | mbist_req | mbist_ack_sync;
  assign mbist_waiting = mbist_want | (mbist_req & ~mbist_ack_sync);
  assign mbist_raise = mbist_want & ~mbist_req & ~mbist_ack_sync;
  assign snap_copy = snap_req_sync & ~snap_ack;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      mbist_want <= 1'b0;
      mbist_req <= 1'b0;
      mbist_done <= 1'b0;
      result_run <= 8'd0;
      result_fail <= 39'd0;
    end else begin
      if (start_write & ~(mbist_req & ~mbist_ack_sync)) begin
        mbist_want <= 1'b1;
      end else if (mbist_raise) begin
        mbist_want <= 1'b0;
      end
      if (mbist_req) begin
        mbist_req <= ~mbist_ack_sync;
      end else begin
        mbist_req <= mbist_raise;
      end
      // once the acknowledge has been seen, every transfer is of this reader's run or a later one
      if (start_write) begin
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

  // a transfer that arrives during the reset completes without a copy
  always_ff @(posedge reg_clk) begin
    snap_ack <= snap_req_sync;
  end

  // core side
  fsu_sync u_core_req_sync (
    .clk (clk),
    .d   (core_req),
    .q   (core_req_sync)
  );

  // an access that arrives during the core reset waits for its end
  assign core_access = core_req_sync & ~core_ack & ~core_loaded & rst_n;
  assign err_write = core_access & core_write_q & (core_addr_q == CORE_ERR_STATUS);
  assign clamp_write = core_access & core_write_q & (core_addr_q == CORE_CLAMP_COUNT);

  always_comb begin
    case (core_addr_q)
      CORE_ERR_STATUS: core_read_value = {29'd0, err_status};
      CORE_CLAMP_COUNT: core_read_value = {16'd0, clamp_count};
      CORE_STATE: core_read_value = {24'd0, LANES, 1'b0, path_empty, swap_pending, mbist_active};
      default: core_read_value = 32'd0;
    endcase
  end

  // read data is loaded a cycle before the acknowledge rises
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_loaded <= 1'b0;
      core_ack <= 1'b0;
    end else begin
      core_loaded <= core_access;
      core_ack <= core_req_sync & (core_ack | core_loaded);
    end
  end

  logic rdata_clk;

  fsu_clock_gate u_gate_rdata (
    .clk     (clk),
    .en      (core_access),
    .test_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    core_rdata <= core_read_value;
  end

  // sticky errors, an event in the cycle of a clearing write stays set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_status <= 3'd0;
    end else if (err_write) begin
      err_status <= (err_status & ~core_wdata_q) | {fill_cmd_event, mismatch_event, clamp_event};
    end else begin
      err_status <= err_status | {fill_cmd_event, mismatch_event, clamp_event};
    end
  end

  // saturating clamp count, a write clears it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clamp_count <= 16'd0;
    end else if (clamp_write) begin
      clamp_count <= 16'd0;
    end else if (clamp_event & (clamp_count != 16'hffff)) begin
      clamp_count <= clamp_count + 16'd1;
    end
  end

endmodule
