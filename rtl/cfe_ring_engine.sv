// Core side of the register ring: performs one ring request at a time.
module cfe_ring_engine #(
  parameter int NUM_GUESTS = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,          // ring reset seen on core_clk
  input  logic        node_rst_n,          // ring node's own reset seen on core_clk
  input  logic        scan_en,

  // CROSSING FROM THE RING
  input  logic        request_toggle,      // rr_clk
  input  logic [3:0]  request_operation,   // rr_clk, held
  input  logic [15:0] request_address,     // rr_clk, held
  input  logic [63:0] request_data,        // rr_clk, held
  output logic        response_toggle,
  output logic [65:0] response_hold,       // {status, data}
  output logic        core_ready,

  // BITMAP WRITES
  output logic        bitmap_write_valid,
  input  logic        bitmap_write_ready,
  output logic        bitmap_write_domain,
  output logic [10:0] bitmap_write_id,
  output logic [63:0] bitmap_write_data,
  input  logic        bitmap_write_ack,
  input  logic        bitmap_clear_done,

  // RING TABLE
  output logic        table_request_valid,
  input  logic        table_request_ready,
  output logic        table_request_write,
  output logic [5:0]  table_request_guest,
  output logic [63:0] table_request_data,
  input  logic        table_response_valid,
  input  logic [63:0] table_response_data,
  output logic        size_write_valid,
  output logic [5:0]  size_write_guest,
  output logic [3:0]  size_write_code,

  // GUEST CONTROL AND STATUS
  output logic        control_valid,
  input  logic        control_ready,
  output logic [2:0]  control_op,
  output logic [5:0]  control_guest,
  output logic [14:0] control_head,
  input  logic        control_done,
  input  logic [1:0]  control_status,
  output logic [5:0]  status_guest,
  input  logic [63:0] status_word,
  input  logic [63:0] pointers_word,
  input  logic [63:0] guest_enabled,

  // TRAP LOG
  output logic        log_read_valid,
  input  logic        log_read_ready,
  output logic [5:0]  log_read_guest,
  output logic [1:0]  log_read_word,
  input  logic        log_read_data_valid,
  input  logic [63:0] log_read_data,
  output logic        log_clear_valid,
  output logic [5:0]  log_clear_guest,

  // NODE EVENTS
  input  logic        doorbell_dropped,
  input  logic        beat_dropped
);

  localparam logic [3:0] OP_WRITE = 4'h2;

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_ERROR = 2'd1;
  localparam logic [1:0] STATUS_NOT_READY = 2'd2;
  localparam logic [1:0] STATUS_REFUSED = 2'd3;

  localparam logic [2:0] CONTROL_ENABLE = 3'd1;
  localparam logic [2:0] CONTROL_RESUME = 3'd3;
  localparam logic [2:0] CONTROL_HEAD = 3'd4;

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_DECODE,
    STATE_EXECUTE,
    STATE_BITMAP_REQUEST,
    STATE_BITMAP_ACK,
    STATE_TABLE_REQUEST,
    STATE_TABLE_RESPONSE,
    STATE_CONTROL_REQUEST,
    STATE_CONTROL_DONE,
    STATE_STATUS_WAIT,
    STATE_LOG_REQUEST,
    STATE_LOG_RESPONSE
  } state_t;

  state_t state;
  state_t state_next;

  // REQUEST CROSSING
  logic request_toggle_sync;
  logic request_seen;
  logic request_pending;
  logic crossing_active;
  logic accept;

  cfe_sync2 u_request_sync (
    .clk (clk),
    .d   (request_toggle),
    .q   (request_toggle_sync)
  );

  assign crossing_active = rst_n & ring_rst_n;
  assign request_pending = request_toggle_sync != request_seen;
  assign accept = crossing_active & request_pending & (state == STATE_IDLE);

  // While either domain is in reset the seen copy tracks the synchroniser, so
  // no edge survives the reset and no request is performed from a stale toggle.
  always_ff @(posedge clk) begin
    if (!crossing_active | accept)
      request_seen <= request_toggle_sync;
  end

  logic        write_q;
  logic [15:0] address_q;
  logic [63:0] data_q;
  logic        request_clk;

  cfe_clkgate u_request_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    write_q <= request_operation == OP_WRITE;
    address_q <= request_address;
    data_q <= request_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      core_ready <= 1'b0;
    else
      core_ready <= bitmap_clear_done;
  end

  // ADDRESS DECODE
  logic [5:0] guest;
  logic [1:0] word;
  logic       guest_exists;
  logic       is_stream;
  logic       is_domain;
  logic       is_guest_block;
  logic       is_trap_block;
  logic       is_node_status;
  logic       is_node_info;
  logic [3:0] size_code;
  logic       size_legal;

  assign guest = address_q[7:2];
  assign word = address_q[1:0];
  assign guest_exists = {1'b0, guest} < 7'(NUM_GUESTS);
  assign is_stream = address_q[15:11] == 5'h00;
  assign is_domain = address_q[15:10] == 6'h02;
  assign is_guest_block = (address_q[15:8] == 8'h10) & guest_exists;
  assign is_trap_block = (address_q[15:8] == 8'h20) & guest_exists;
  assign is_node_status = address_q == 16'h3000;
  assign is_node_info = address_q == 16'h3001;
  assign size_code = data_q[51:48];
  assign size_legal = (size_code >= 4'd3) & (size_code <= 4'd14);

  // The enable bit of the addressed guest is taken a cycle ahead of its use,
  // since it comes through a 64-way select from the guest unit.
  logic guest_enabled_q;

  always_ff @(posedge clk) begin
    guest_enabled_q <= guest_enabled[guest];
  end

  // NODE STATUS
  logic        doorbell_sticky;
  logic        beat_sticky;
  logic [15:0] doorbell_count;
  logic [15:0] beat_count;
  logic        node_clear;
  logic [63:0] node_status_word;
  logic        counter_clk;

  assign node_clear = (state == STATE_EXECUTE) & bitmap_clear_done & is_node_status & write_q & data_q[0];
  assign node_status_word = {16'h0, doorbell_count, beat_count, 6'h0, beat_sticky, doorbell_sticky,
                             7'h0, bitmap_clear_done};

  cfe_clkgate u_counter_gate (
    .clk         (clk),
    .enable      (doorbell_dropped | beat_dropped | node_clear | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  // An event in the cycle of a clear is kept, so the clear loses nothing.
  always_ff @(posedge counter_clk) begin
    if (!rst_n | node_clear) begin
      doorbell_sticky <= doorbell_dropped;
      beat_sticky <= beat_dropped;
      doorbell_count <= {15'h0, doorbell_dropped};
      beat_count <= {15'h0, beat_dropped};
    end else begin
      if (doorbell_dropped) begin
        doorbell_sticky <= 1'b1;
        if (doorbell_count != 16'hffff)
          doorbell_count <= doorbell_count + 16'h1;
      end
      if (beat_dropped) begin
        beat_sticky <= 1'b1;
        if (beat_count != 16'hffff)
          beat_count <= beat_count + 16'h1;
      end
    end
  end

  // REQUEST SEQUENCE
  logic        finish;
  logic [1:0]  finish_status;
  logic [63:0] finish_data;
  logic        status_delay;

  always_comb begin
    state_next = state;
    finish = 1'b0;
    finish_status = STATUS_OK;
    finish_data = '0;

    case (state)
      STATE_IDLE: begin
        if (accept)
          state_next = STATE_DECODE;
      end

      STATE_DECODE: begin
        state_next = STATE_EXECUTE;
      end

      STATE_EXECUTE: begin
        if (!bitmap_clear_done) begin
          finish = 1'b1;
          finish_status = STATUS_NOT_READY;
        end else if (is_stream | is_domain) begin
          if (write_q) begin
            state_next = STATE_BITMAP_REQUEST;
          end else begin
            finish = 1'b1;
            finish_status = STATUS_ERROR;
          end
        end else if (is_guest_block) begin
          case (word)
            2'd0: begin
              if (!write_q) begin
                state_next = STATE_TABLE_REQUEST;
              end else if (!size_legal) begin
                finish = 1'b1;
                finish_status = STATUS_ERROR;
              end else if (guest_enabled_q) begin
                finish = 1'b1;
                finish_status = STATUS_REFUSED;
              end else begin
                state_next = STATE_TABLE_REQUEST;
              end
            end
            2'd1: begin
              if (write_q)
                state_next = STATE_CONTROL_REQUEST;
              else
                state_next = STATE_STATUS_WAIT;
            end
            2'd2: begin
              if (write_q) begin
                finish = 1'b1;
                finish_status = STATUS_ERROR;
              end else begin
                state_next = STATE_STATUS_WAIT;
              end
            end
            default: begin
              // A control write of zero names no operation and does nothing.
              if (write_q && data_q[1:0] != 2'd0)
                state_next = STATE_CONTROL_REQUEST;
              else
                finish = 1'b1;
            end
          endcase
        end else if (is_trap_block) begin
          if (write_q) begin
            finish = 1'b1;
            finish_status = STATUS_ERROR;
          end else begin
            state_next = STATE_LOG_REQUEST;
          end
        end else if (is_node_status) begin
          finish = 1'b1;
          finish_data = write_q ? 64'h0 : node_status_word;
        end else if (is_node_info && !write_q) begin
          finish = 1'b1;
          finish_data = 64'(NUM_GUESTS);
        end else begin
          finish = 1'b1;
          finish_status = STATUS_ERROR;
        end
      end

      STATE_BITMAP_REQUEST: begin
        if (bitmap_write_ready)
          state_next = STATE_BITMAP_ACK;
      end

      STATE_BITMAP_ACK: begin
        finish = bitmap_write_ack;
      end

      STATE_TABLE_REQUEST: begin
        if (table_request_ready)
          state_next = STATE_TABLE_RESPONSE;
      end

      STATE_TABLE_RESPONSE: begin
        finish = table_response_valid;
        finish_data = table_response_data;
      end

      // The guest unit may answer in the cycle that it takes the request.
      STATE_CONTROL_REQUEST: begin
        if (control_ready & control_done)
          finish = 1'b1;
        else if (control_ready)
          state_next = STATE_CONTROL_DONE;
        finish_status = control_status;
      end

      STATE_CONTROL_DONE: begin
        finish = control_done;
        finish_status = control_status;
      end

      // The guest unit's words show a new status_guest three edges after it
      // is loaded, in the second cycle of this state.
      STATE_STATUS_WAIT: begin
        finish = status_delay;
        finish_data = (word == 2'd1) ? pointers_word : status_word;
      end

      STATE_LOG_REQUEST: begin
        if (log_read_ready)
          state_next = STATE_LOG_RESPONSE;
      end

      STATE_LOG_RESPONSE: begin
        finish = log_read_data_valid;
        finish_data = log_read_data;
      end

      default: begin
        state_next = STATE_IDLE;
      end
    endcase

    if (finish)
      state_next = STATE_IDLE;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      status_delay <= 1'b0;
    end else begin
      state <= state_next;
      status_delay <= (state == STATE_STATUS_WAIT) & !status_delay;
    end
  end

  // RESPONSE CROSSING
  // A response whose ring side was reset meanwhile is dropped rather than sent.
  logic response_wanted;
  logic response_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      response_wanted <= 1'b0;
    else if (accept)
      response_wanted <= 1'b1;
    else if (finish | !ring_rst_n)
      response_wanted <= 1'b0;
  end

  // Neither the toggle nor the held answer changes at a core reset, since
  // the node may load the answer up to three rr_clk cycles after the toggle
  // flips and learns of a core reset only two rr_clk cycles after the pin.
  // A request that the core has not answered is answered ERROR by the
  // node's abort path instead. The toggle is set to zero only while the
  // node itself is held in reset, which gives it a known start. The answer
  // changes only with a toggle edge, so it takes no reset.
  always_ff @(posedge clk) begin
    if (!node_rst_n)
      response_toggle <= 1'b0;
    else if (finish & response_wanted)
      response_toggle <= !response_toggle;
  end

  cfe_clkgate u_response_gate (
    .clk         (clk),
    .enable      (finish & response_wanted),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_hold <= {finish_status, finish_data};
  end

  // UNIT REQUESTS
  assign bitmap_write_valid = state == STATE_BITMAP_REQUEST;
  assign bitmap_write_domain = address_q[11];
  assign bitmap_write_id = address_q[11] ? {1'b0, address_q[9:0]} : address_q[10:0];
  assign bitmap_write_data = data_q;

  assign table_request_valid = state == STATE_TABLE_REQUEST;
  assign table_request_write = write_q;
  assign table_request_guest = guest;
  assign table_request_data = {12'h0, data_q[51:0]};

  assign size_write_valid = table_request_valid & table_request_ready & write_q;
  assign size_write_guest = guest;
  assign size_write_code = size_code;

  assign control_valid = state == STATE_CONTROL_REQUEST;
  assign control_op = (word == 2'd1) ? CONTROL_HEAD : {1'b0, data_q[1:0]};
  assign control_guest = guest;
  assign control_head = data_q[14:0];
  assign status_guest = guest;

  // Enable and resume retire the guest's trap record in the cycle they are
  // granted, ahead of any trap that the restarted guest can raise.
  assign log_clear_valid = finish & ((state == STATE_CONTROL_REQUEST) | (state == STATE_CONTROL_DONE))
                           & (control_status == STATUS_OK)
                           & ((control_op == CONTROL_ENABLE) | (control_op == CONTROL_RESUME));
  assign log_clear_guest = guest;

  assign log_read_valid = state == STATE_LOG_REQUEST;
  assign log_read_guest = guest;
  assign log_read_word = word;

  // Checks arm at the first reset and wait three cycles more, since a random
  // start can pulse the synchronised reset for one cycle before the real one.
  logic checks_armed;                            // assertions only
  let reset_counted = $past(checks_armed, 3);
  initial checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      checks_armed <= 1'b1;
  end

  // ASSERTIONS
  logic accept_q;

  always_ff @(posedge clk) begin
    accept_q <= accept;
  end

  // The ring holds its toggle until the answer, so each toggle is taken once.
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed && ring_rst_n && accept_q)
      assert (!reset_counted || !request_pending) else $error("ring request taken twice");
  end

  // Status read age
  // A status read must not finish before the words have followed
  // status_guest. Enable changes only under a control request, which never
  // overlaps a status read, so the status word's enable bit must also match
  // the guest's own.
  localparam logic [1:0] STATUS_LATENCY = 2'd3;

  logic [1:0] status_age;   // assertions only

  always_ff @(posedge clk) begin
    if (accept)
      status_age <= 2'd0;
    else if (status_age != STATUS_LATENCY)
      status_age <= status_age + 2'd1;
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed && finish && state == STATE_STATUS_WAIT) begin
      assert (!reset_counted || status_age == STATUS_LATENCY)
        else $error("status read of guest %0d finished %0d cycles after its address", guest, status_age);
      assert (!reset_counted || word == 2'd1 || finish_data[0] == guest_enabled[guest])
        else $error("status word of guest %0d shows enable %0d against %0d", guest, finish_data[0], guest_enabled[guest]);
    end
  end

endmodule
