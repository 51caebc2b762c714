// APB registers and the configuration and status crossings between pclk and clk.
module apb_regs (
  input  logic        pclk,
  input  logic        rst_apb_n,
  input  logic        core_rst_apb_n,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        apb_rst_core_n,
  output logic        enable,
  output logic        set_request,
  output logic [10:0] active_width,
  output logic [10:0] active_height,
  output logic [15:0] active_lambda,
  output logic [23:0] lambda_digits,    // radix-4 Booth digits 0 to 7 of active_lambda
  output logic [7:0]  generation,
  output logic        error_clear,
  input  logic        set_take,
  input  logic        status_running,
  input  logic        status_idle,
  input  logic        err_depth,
  input  logic        err_last,
  input  logic [4:0]  ctu_column,
  input  logic [4:0]  ctu_row
);

  // Register map, word addresses
  localparam logic [9:0] ADDR_CTRL          = 10'd0;
  localparam logic [9:0] ADDR_COMMIT        = 10'd1;
  localparam logic [9:0] ADDR_PIC_SIZE      = 10'd2;
  localparam logic [9:0] ADDR_LAMBDA        = 10'd3;
  localparam logic [9:0] ADDR_STATUS        = 10'd4;
  localparam logic [9:0] ADDR_ACTIVE_SIZE   = 10'd5;
  localparam logic [9:0] ADDR_ACTIVE_LAMBDA = 10'd6;
  localparam logic [9:0] ADDR_ID            = 10'd7;

  localparam logic [31:0] ID_VALUE = 32'h4B4D_0120;

  // Sizes are kept in units of 8 samples
  localparam logic [7:0]  DEFAULT_WIDTH  = 8'd240;
  localparam logic [7:0]  DEFAULT_HEIGHT = 8'd135;
  localparam logic [15:0] DEFAULT_LAMBDA = 16'd64;

  // Radix-4 Booth digits 0 to 7 of lambda, three bits each ({negative, two, one}). Digit 8 of an
  // unsigned 16-bit value is lambda[15] itself, so it has no register of its own.
  function automatic logic [23:0] booth_digits(input logic [15:0] value);
    logic [16:0] bits;
    logic [2:0]  group;
    bits = {value, 1'b0};
    for (int digit = 0; digit < 8; digit++) begin
      group = bits[2 * digit +: 3];
      booth_digits[3 * digit] = group[1] ^ group[0];
      booth_digits[3 * digit + 1] = (group == 3'b011) | (group == 3'b100);
      booth_digits[3 * digit + 2] = group[2] & ~(group[1] & group[0]);
    end
  endfunction

  // Registers read across the domains
  logic        commit_ack_q;
  logic        status_toggle_q;
  logic [53:0] held_status_q;

  // ===========================================================================
  // PCLK DOMAIN
  // ===========================================================================

  // The core reset reaches this domain asserted at once, so it is taken
  // through a synchronizer on pclk. While its output is low, the pclk side of
  // both handshakes clears on the clock edge, which cancels a pending commit
  // and blanks the status snapshot, and COMMIT writes are refused. No
  // register of this domain is then cleared at once by the core reset, and
  // the read data loads only from registers of its own reset. The
  // synchronizer's clear is held inactive, so that presetn alone leaves its
  // two flip-flops as they are.
  logic core_run_q;

  sync_bit u_core_run_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (core_rst_apb_n),
    .q     (core_run_q)
  );

  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;

  logic        ctrl_enable_q;
  logic [7:0]  pending_width_q;
  logic [7:0]  pending_height_q;
  logic [15:0] pending_lambda_q;

  logic [7:0]  held_width_q;
  logic [7:0]  held_height_q;
  logic [15:0] held_lambda_q;
  logic        held_clear_q;

  logic        commit_request_q;
  logic        commit_ack_apb;     // clk-side acknowledge, synchronized
  logic        commit_pending;

  logic        status_toggle_apb;  // clk-side status toggle, synchronized
  logic        status_ack_q;
  logic        status_capture;
  logic [53:0] snapshot_q;

  // Address decode
  logic [9:0]  word_address;
  logic [10:0] write_width;
  logic [10:0] write_height;
  logic        size_in_range;
  logic        listed;
  logic        writable;
  logic        access_error;
  logic [31:0] read_value;

  assign word_address = paddr[11:2];
  assign write_width = pwdata[10:0];
  assign write_height = pwdata[26:16];
  assign size_in_range = (write_width >= 11'd8) & (write_width <= 11'd1920) & (write_height >= 11'd8) & (write_height <= 11'd1088);

  // Snapshot fields
  logic        snapshot_running;
  logic        snapshot_idle;
  logic        snapshot_err_depth;
  logic        snapshot_err_last;
  logic [7:0]  snapshot_generation;
  logic [4:0]  snapshot_column;
  logic [4:0]  snapshot_row;
  logic [7:0]  snapshot_width;
  logic [7:0]  snapshot_height;
  logic [15:0] snapshot_lambda;

  assign {snapshot_lambda, snapshot_height, snapshot_width, snapshot_row, snapshot_column, snapshot_generation, snapshot_err_last, snapshot_err_depth, snapshot_idle, snapshot_running} = snapshot_q;

  always_comb begin
    listed = 1'b1;
    writable = 1'b0;
    read_value = '0;
    case (word_address)
      ADDR_CTRL: begin
        writable = 1'b1;
        read_value[0] = ctrl_enable_q;
      end
      ADDR_COMMIT: begin
        writable = core_run_q;
        read_value[0] = commit_pending;
      end
      ADDR_PIC_SIZE: begin
        writable = size_in_range;
        read_value[10:3] = pending_width_q;
        read_value[26:19] = pending_height_q;
      end
      ADDR_LAMBDA: begin
        writable = 1'b1;
        read_value[15:0] = pending_lambda_q;
      end
      ADDR_STATUS: begin
        read_value[0] = snapshot_running;
        read_value[1] = snapshot_idle;
        read_value[4] = snapshot_err_depth;
        read_value[5] = snapshot_err_last;
        read_value[15:8] = snapshot_generation;
        read_value[20:16] = snapshot_column;
        read_value[25:21] = snapshot_row;
      end
      ADDR_ACTIVE_SIZE: begin
        read_value[10:3] = snapshot_width;
        read_value[26:19] = snapshot_height;
      end
      ADDR_ACTIVE_LAMBDA: begin
        read_value[15:0] = snapshot_lambda;
      end
      ADDR_ID: begin
        read_value = ID_VALUE;
      end
      default: begin
        listed = 1'b0;
      end
    endcase
  end

  assign access_error = ~listed | (pwrite & ~writable);

  // APB response
  // The response is computed on the edge that first sees psel with pready
  // low, so pready rises in the first cycle of the access phase. A write takes
  // effect on the transfer edge that follows.
  logic respond;
  logic transfer;
  logic write_fire;

  assign respond = psel & ~pready_q;
  assign transfer = psel & penable & pready_q;
  assign write_fire = transfer & pwrite & ~pslverr_q;

  always_ff @(posedge pclk or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= '0;
    end else begin
      pready_q <= respond;
      pslverr_q <= respond & access_error;
      if (respond) begin
        prdata_q <= (pwrite | access_error) ? '0 : read_value;
      end
    end
  end

  // Writable registers
  always_ff @(posedge pclk or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      ctrl_enable_q <= 1'b0;
      pending_width_q <= DEFAULT_WIDTH;
      pending_height_q <= DEFAULT_HEIGHT;
      pending_lambda_q <= DEFAULT_LAMBDA;
    end else if (write_fire) begin
      if (word_address == ADDR_CTRL) begin
        ctrl_enable_q <= pwdata[0];
      end
      if (word_address == ADDR_PIC_SIZE) begin
        pending_width_q <= pwdata[10:3];
        pending_height_q <= pwdata[26:19];
      end
      if (word_address == ADDR_LAMBDA) begin
        pending_lambda_q <= pwdata[15:0];
      end
    end
  end

  // Commit request
  // The request is a four-phase handshake. It stays up until the acknowledge
  // returns, and a new commit waits until both are low again. A reset of
  // either side then only lowers levels, which the other side sees through
  // its own synchronizer, so a set is never taken twice or in part.
  logic commit_fire;

  assign commit_pending = commit_request_q | commit_ack_apb;
  assign commit_fire = write_fire & (word_address == ADDR_COMMIT) & pwdata[0] & ~commit_pending & core_run_q;

  always_ff @(posedge pclk or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      commit_request_q <= 1'b0;
    end else if (!core_run_q) begin
      commit_request_q <= 1'b0;
    end else if (commit_fire) begin
      commit_request_q <= 1'b1;
    end else if (commit_ack_apb) begin
      commit_request_q <= 1'b0;
    end
  end

  // The held set has no reset, because the clk side reads it while the
  // request is up and a reset must not change it under that capture.
  always_ff @(posedge pclk) begin
    if (commit_fire) begin
      held_width_q <= pending_width_q;
      held_height_q <= pending_height_q;
      held_lambda_q <= pending_lambda_q;
      held_clear_q <= pwdata[1];
    end
  end

  // Status snapshot capture
  assign status_capture = status_toggle_apb ^ status_ack_q;

  always_ff @(posedge pclk or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      status_ack_q <= 1'b0;
      snapshot_q <= '0;
    end else if (!core_run_q) begin
      status_ack_q <= 1'b0;
      snapshot_q <= '0;
    end else if (status_capture) begin
      status_ack_q <= ~status_ack_q;
      snapshot_q <= held_status_q;
    end
  end

  assign prdata = prdata_q;
  assign pready = pready_q;
  assign pslverr = pslverr_q;

  // ===========================================================================
  // CLK DOMAIN
  // ===========================================================================

  logic        enable_core;
  logic        commit_request_core;  // pclk-side request, synchronized
  logic        take;

  logic [7:0]  active_width_q;
  logic [7:0]  active_height_q;
  logic [15:0] active_lambda_q;
  logic [23:0] lambda_digits_q;
  logic [7:0]  generation_q;
  logic        error_clear_q;

  logic        status_ack_core;      // pclk-side status acknowledge, synchronized
  logic        status_send;
  logic [53:0] status_word;

  // Commit acknowledge
  assign set_request = commit_request_core & ~commit_ack_q;
  assign take = set_take & set_request;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      commit_ack_q <= 1'b0;
    end else if (take) begin
      commit_ack_q <= 1'b1;
    end else if (!commit_request_core) begin
      commit_ack_q <= 1'b0;
    end
  end

  // Active configuration
  // The Booth digits load with lambda, on the take and at the core reset, so that stage 1 of the
  // compare multiplies without recoding lambda in the same cycle.
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      active_width_q <= DEFAULT_WIDTH;
      active_height_q <= DEFAULT_HEIGHT;
      active_lambda_q <= DEFAULT_LAMBDA;
      lambda_digits_q <= booth_digits(DEFAULT_LAMBDA);
      generation_q <= '0;
      error_clear_q <= 1'b0;
    end else begin
      error_clear_q <= take & held_clear_q;
      if (take) begin
        active_width_q <= held_width_q;
        active_height_q <= held_height_q;
        active_lambda_q <= held_lambda_q;
        lambda_digits_q <= booth_digits(held_lambda_q);
        generation_q <= generation_q + 8'd1;
      end
    end
  end

  // Status snapshot send
  // A new word is held whenever the pclk side has acknowledged the last one.
  assign status_word = {active_lambda_q, active_height_q, active_width_q, ctu_row, ctu_column, generation_q, err_last, err_depth, status_idle, status_running};
  assign status_send = ~(status_toggle_q ^ status_ack_core);

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      status_toggle_q <= 1'b0;
    end else if (status_send) begin
      status_toggle_q <= ~status_toggle_q;
    end
  end

  // No reset, for the same reason as the held set.
  always_ff @(posedge clk) begin
    if (status_send) begin
      held_status_q <= status_word;
    end
  end

  assign active_width = {active_width_q, 3'b000};
  assign active_height = {active_height_q, 3'b000};
  assign active_lambda = active_lambda_q;
  assign lambda_digits = lambda_digits_q;
  assign generation = generation_q;
  assign error_clear = error_clear_q;

  // ===========================================================================
  // SYNCHRONIZERS
  // ===========================================================================

  sync_bit u_enable_sync (
    .clk   (clk),
    .rst_n (rst_core_n),
    .d     (ctrl_enable_q),
    .q     (enable_core)
  );

  sync_bit u_commit_request_sync (
    .clk   (clk),
    .rst_n (rst_core_n),
    .d     (commit_request_q),
    .q     (commit_request_core)
  );

  sync_bit u_commit_ack_sync (
    .clk   (pclk),
    .rst_n (rst_apb_n),
    .d     (commit_ack_q),
    .q     (commit_ack_apb)
  );

  sync_bit u_status_toggle_sync (
    .clk   (pclk),
    .rst_n (rst_apb_n),
    .d     (status_toggle_q),
    .q     (status_toggle_apb)
  );

  sync_bit u_status_ack_sync (
    .clk   (clk),
    .rst_n (rst_core_n),
    .d     (status_ack_q),
    .q     (status_ack_core)
  );

  assign enable = enable_core;

endmodule
