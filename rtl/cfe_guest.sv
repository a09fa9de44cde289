// Per-guest ring state with the doorbell port, guest control and the fetch pick.
module cfe_guest #(
  parameter int NUM_GUESTS = 64
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // DOORBELL
  input  logic                  db_valid,
  output logic                  db_ready,
  input  logic [5:0]            db_guest,
  input  logic [14:0]           db_tail,
  input  logic                  bitmap_clear_done,
  output logic                  doorbell_dropped,

  // FETCH PICK
  input  logic                  table_claim_next,
  input  logic                  fetch_ready,
  output logic                  pick_valid,
  output logic [5:0]            pick_guest,
  output logic [14:0]           pick_index,
  output logic [1:0]            pick_count,
  output logic [1:0]            pick_epoch,

  // RETURNING BEATS
  input  logic                  fill_valid,
  input  logic [5:0]            fill_guest,
  input  logic [2:0]            fill_slot,
  input  logic [1:0]            fill_count,
  input  logic                  read_done_valid,
  input  logic [5:0]            read_done_guest,
  output logic [127:0]          guest_epoch,

  // DISPATCH
  output logic [NUM_GUESTS-1:0] dispatch_eligible,
  output logic [NUM_GUESTS-1:0] dispatch_pair,
  input  logic [NUM_GUESTS-1:0] dispatch_grant,
  input  logic                  dispatch_valid,
  input  logic [5:0]            dispatch_guest,
  input  logic [1:0]            dispatch_count,
  output logic [14:0]           dispatch_index,

  // RETIRE
  input  logic [1:0]            leave_valid,
  input  logic [NUM_GUESTS-1:0] leave_select_0,
  input  logic [NUM_GUESTS-1:0] leave_select_1,
  input  logic [1:0]            discard_valid,
  input  logic [NUM_GUESTS-1:0] discard_select,   // both lanes carry one guest
  input  logic                  stop_valid,
  input  logic [5:0]            stop_guest,
  input  logic [NUM_GUESTS-1:0] stop_select,
  input  logic [3:0]            stop_cause,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [14:0]           stop_index,   // head reaches it by counting leaves
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [63:0]           guest_stopped,

  // TAIL TRAPS
  output logic                  tail_trap_valid,
  input  logic                  tail_trap_ready,
  output logic [5:0]            tail_trap_guest,
  output logic [14:0]           tail_trap_tail,
  output logic [14:0]           tail_trap_index,
  input  logic                  trap_taken_valid,
  input  logic [5:0]            trap_taken_guest,

  // RING SIZE COPY
  input  logic                  size_write_valid,
  input  logic [5:0]            size_write_guest,
  input  logic [3:0]            size_write_code,

  // CONTROL AND STATUS
  input  logic                  control_valid,
  output logic                  control_ready,
  input  logic [2:0]            control_op,
  input  logic [5:0]            control_guest,
  input  logic [14:0]           control_head,
  output logic                  control_done,
  output logic [1:0]            control_status,
  input  logic [5:0]            status_guest,
  output logic [63:0]           status_word,
  output logic [63:0]           pointers_word,
  output logic [63:0]           guest_enabled
);

  localparam logic [3:0] CAUSE_TAIL     = 4'd6;
  localparam logic [2:0] OP_ENABLE      = 3'd1;
  localparam logic [2:0] OP_DISABLE     = 3'd2;
  localparam logic [2:0] OP_RESUME      = 3'd3;
  localparam logic [2:0] OP_HEAD        = 3'd4;
  localparam logic [1:0] STATUS_OK      = 2'd0;
  localparam logic [1:0] STATUS_ERROR   = 2'd1;
  localparam logic [1:0] STATUS_REFUSED = 2'd3;

  // Guest ID to one-hot, decoded once for every per-guest event
  function automatic logic [NUM_GUESTS-1:0] decode_guest(input logic [5:0] id);
    logic [7:0] low;
    logic [7:0] high;
    low = 8'd1 << id[2:0];
    high = 8'd1 << id[5:3];
    for (int g = 0; g < NUM_GUESTS; g++)
      decode_guest[g] = high[g / 8] & low[g % 8];
  endfunction

  // PER-GUEST STATE
  logic [NUM_GUESTS-1:0][14:0] tail_ptr;
  logic [NUM_GUESTS-1:0][14:0] fetch_ptr;
  logic [NUM_GUESTS-1:0][14:0] dispatch_ptr;
  logic [NUM_GUESTS-1:0][2:0]  dispatch_first;   // first slot of the pick in stage A
  logic [NUM_GUESTS-1:0][14:0] head_ptr;
  logic [NUM_GUESTS-1:0][3:0]  ring_size;
  logic [NUM_GUESTS-1:0][3:0]  occupancy;
  logic [NUM_GUESTS-1:0][3:0]  cause;
  logic [NUM_GUESTS-1:0][1:0]  epoch;
  logic [NUM_GUESTS-1:0][3:0]  reads_out;
  logic [NUM_GUESTS-1:0][4:0]  in_pipeline;
  logic [NUM_GUESTS-1:0]       enabled;
  logic [NUM_GUESTS-1:0]       stopped;
  logic [NUM_GUESTS-1:0]       trap_waiting;

  // Registered pick inputs. A guest is held out of a pick for the cycles in
  // which its own earlier pick is still being written back, so these can be
  // formed from the registers alone.
  logic [NUM_GUESTS-1:0] fetch_eligible;
  logic [NUM_GUESTS-1:0] fetch_two;
  logic [NUM_GUESTS-1:0] dispatch_eligible_q;
  logic [NUM_GUESTS-1:0] dispatch_pair_q;

  // Control requests in flight
  logic        control_ready_q;
  logic        control_take;
  logic        c1_valid;
  logic        c1_advance;
  logic [5:0]  c1_guest;
  logic        c2_valid;
  logic [NUM_GUESTS-1:0] c2_select;   // one-hot guest, zero without a request

  // Pick mux stage
  logic                  select_valid;
  logic [NUM_GUESTS-1:0] select_grant;

  assign dispatch_eligible = dispatch_eligible_q;
  assign dispatch_pair = dispatch_pair_q;

  // DOORBELL LANDING AND SKID
  logic        db_main_valid;
  logic [5:0]  db_main_guest;
  logic [14:0] db_main_tail;
  logic        db_skid_valid;
  logic [5:0]  db_skid_guest;
  logic [14:0] db_skid_tail;
  logic [NUM_GUESTS-1:0] db_main_select;
  logic        db_ready_q;
  logic        db_take;
  logic        s1_advance;
  logic        db_skid_valid_next;

  assign db_ready = db_ready_q;
  assign db_take = db_valid & db_ready_q;

  always_comb begin
    db_skid_valid_next = db_skid_valid;
    if (db_skid_valid && s1_advance)
      db_skid_valid_next = 1'b0;
    else if (!db_skid_valid && db_take && db_main_valid && !s1_advance)
      db_skid_valid_next = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      db_main_valid <= 1'b0;
      db_skid_valid <= 1'b0;
      db_ready_q <= 1'b0;
    end else begin
      db_skid_valid <= db_skid_valid_next;
      db_ready_q <= bitmap_clear_done & ~db_skid_valid_next;
      if (db_skid_valid) begin
        if (s1_advance)
          db_main_valid <= 1'b1;
      end else if (db_take) begin
        if (!db_main_valid || s1_advance)
          db_main_valid <= 1'b1;
      end else if (s1_advance) begin
        db_main_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (db_skid_valid) begin
      if (s1_advance) begin
        db_main_guest <= db_skid_guest;
        db_main_select <= decode_guest(db_skid_guest);
        db_main_tail <= db_skid_tail;
      end
    end else if (db_take) begin
      if (!db_main_valid || s1_advance) begin
        db_main_guest <= db_guest;
        db_main_select <= decode_guest(db_guest);
        db_main_tail <= db_tail;
      end else begin
        db_skid_guest <= db_guest;
        db_skid_tail <= db_tail;
      end
    end
  end

  // DOORBELL READ PORT
  // Stage 1 reads its guest through a one-hot select registered with the
  // doorbell. Control requests read through the status select instead.
  logic [14:0] read_head;
  logic [14:0] read_tail;
  logic [3:0]  read_size;
  logic        read_enabled;

  always_comb begin
    read_head = '0;
    read_tail = '0;
    read_size = '0;
    read_enabled = 1'b0;
    for (int g = 0; g < NUM_GUESTS; g++) begin
      read_head = read_head | (head_ptr[g] & {15{db_main_select[g]}});
      read_tail = read_tail | (tail_ptr[g] & {15{db_main_select[g]}});
      read_size = read_size | (ring_size[g] & {4{db_main_select[g]}});
      read_enabled = read_enabled | (enabled[g] & db_main_select[g]);
    end
  end

  // DOORBELL STAGE 1: READ STATE
  // Control operations and doorbells are serialised. A control request holds
  // the doorbell in stage 1 and waits for stages 2 and 3 to drain, so the
  // state read here never meets a tail or size changed by a control write.
  logic        s2_valid;
  logic        s2_advance;
  logic [5:0]  s2_guest;
  logic        s3_valid;
  logic        s3_execute;
  logic [5:0]  s3_guest;
  logic        s1_in_range;

  assign s1_in_range = {1'b0, db_main_guest} < 7'(NUM_GUESTS);

  // A doorbell waits while another of its guest is in stage 2 or 3, so it
  // reads the tail that the earlier one wrote.
  assign s1_advance = db_main_valid & ~c1_valid & ~c2_valid
                    & (~s2_valid | s2_advance)
                    & ~(s2_valid & (s2_guest == db_main_guest))
                    & ~(s3_valid & (s3_guest == db_main_guest));

  // DOORBELL STAGE 2: RANGE CHECK
  logic        s2_in_range;
  logic        s2_enabled;
  logic [14:0] s2_tail;
  logic [14:0] s2_head;
  logic [14:0] s2_old_tail;
  logic [14:0] s2_new_distance;
  logic [14:0] s2_old_distance;
  logic [3:0]  s2_size;
  logic [15:0] s2_ring_entries;
  logic        s2_accept;
  logic        s2_clock;

  cfe_clkgate u_s2_gate (
    .clk         (clk),
    .enable      (s1_advance | s2_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (s2_clock)
  );

  always_ff @(posedge s2_clock) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_advance | (s2_valid & ~s2_advance);
      if (s1_advance) begin
        s2_guest <= db_main_guest;
        s2_tail <= db_main_tail;
        s2_head <= read_head;
        s2_old_tail <= read_tail;
        s2_size <= read_size;
        s2_in_range <= s1_in_range;
        s2_enabled <= read_enabled;
      end
    end
  end

  assign s2_advance = s2_valid & (~s3_valid | s3_execute);
  assign s2_new_distance = s2_tail - s2_head;
  assign s2_old_distance = s2_old_tail - s2_head;
  assign s2_ring_entries = 16'd1 << s2_size;
  assign s2_accept = (s2_old_distance <= s2_new_distance) & ({1'b0, s2_new_distance} <= s2_ring_entries);

  // DOORBELL STAGE 3: TAIL WRITE OR STOP
  logic                  s3_accept;
  logic                  s3_reject;
  logic                  s3_unknown;    // guest at or above NUM_GUESTS
  logic [14:0]           s3_tail;
  logic [14:0]           s3_head;
  logic                  s3_stopped;
  logic                  s3_tail_stop;
  logic                  s3_drop;
  logic [NUM_GUESTS-1:0] s3_select;     // s3_guest one-hot
  logic                  tail_trap_valid_q;
  logic                  s3_clock;

  cfe_clkgate u_s3_gate (
    .clk         (clk),
    .enable      (s2_advance | s3_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (s3_clock)
  );

  always_ff @(posedge s3_clock) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_advance | (s3_valid & ~s3_execute);
      if (s2_advance) begin
        s3_guest <= s2_guest;
        s3_select <= decode_guest(s2_guest);
        s3_tail <= s2_tail;
        s3_head <= s2_head;
        s3_unknown <= ~s2_in_range;
        s3_accept <= s2_in_range & s2_enabled & s2_accept;
        s3_reject <= s2_in_range & s2_enabled & ~s2_accept;
      end
    end
  end

  // A command trap of the same guest in this cycle wins over a tail stop,
  // and the doorbell is then dropped and counted.
  assign s3_stopped = (stop_valid & (stop_guest == s3_guest)) | (|(stopped & s3_select));
  // Stage 3 waits out a tail trap still at the trap port, so it never
  // depends on this cycle's tail_trap_ready.
  assign s3_execute = s3_valid & ~tail_trap_valid_q;
  assign s3_tail_stop = s3_execute & s3_reject & ~s3_stopped;
  assign s3_drop = s3_execute & (s3_unknown | (s3_reject & s3_stopped));

  // TAIL TRAP REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_trap_valid_q <= 1'b0;
      doorbell_dropped <= 1'b0;
    end else begin
      doorbell_dropped <= s3_drop;
      if (s3_tail_stop)
        tail_trap_valid_q <= 1'b1;
      else if (tail_trap_ready)
        tail_trap_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_tail_stop) begin
      tail_trap_guest <= s3_guest;
      tail_trap_tail <= s3_tail;
      tail_trap_index <= s3_head;
    end
  end

  assign tail_trap_valid = tail_trap_valid_q;

  // STATUS SELECT
  // The ring engine holds status_guest for several cycles, so the select is
  // registered first as one-hot. Each group of 16 guests is AND-ORed into a
  // registered part, and the parts are ORed into the words and the control
  // reads in the next cycle, so no single-cycle path carries both the select
  // fan-out and the select across the whole guest region. Groups of eight
  // would cost another 195 flops and grow the outline by a row pair. The
  // words show the select's guest two edges after the select is loaded.
  // While a control request waits, the select follows its guest, and stage 1
  // of the request reads through it.
  localparam int GROUP_SIZE = 16;
  localparam int NUM_GROUPS = (NUM_GUESTS + GROUP_SIZE - 1) / GROUP_SIZE;

  logic [5:0]                  status_source;
  logic [NUM_GUESTS-1:0]       status_select;
  logic [NUM_GUESTS-1:0][64:0] guest_view;    // fields of each guest in word order
  logic [NUM_GROUPS-1:0][64:0] group_view;
  logic [NUM_GROUPS-1:0][64:0] status_part;   // one registered part per group
  logic [64:0]                 status_view;
  logic                        status_enabled;
  logic                        status_stopped;
  logic                        status_waiting;
  logic [3:0]                  status_cause;
  logic [3:0]                  status_occupancy;
  logic [3:0]                  status_reads;
  logic [4:0]                  status_pipeline;
  logic [14:0]                 status_head;
  logic [14:0]                 status_tail;
  logic [14:0]                 status_fetch;

  assign status_source = control_take ? control_guest : (c1_valid ? c1_guest : status_guest);

  always_ff @(posedge clk) begin
    if (!rst_n)
      status_select <= '0;
    else
      status_select <= decode_guest(status_source);
  end

  // Group parts
  always_comb begin
    for (int g = 0; g < NUM_GUESTS; g++)
      guest_view[g] = {in_pipeline[g], reads_out[g], occupancy[g], cause[g], trap_waiting[g], stopped[g],
                       enabled[g], fetch_ptr[g], tail_ptr[g], head_ptr[g]};
  end

  always_comb begin
    group_view = '0;
    for (int g = 0; g < NUM_GUESTS; g++)
      group_view[g / GROUP_SIZE] = group_view[g / GROUP_SIZE] | (guest_view[g] & {65{status_select[g]}});
  end

  always_ff @(posedge clk)
    status_part <= group_view;

  // Merge and words
  always_comb begin
    status_view = '0;
    for (int k = 0; k < NUM_GROUPS; k++)
      status_view = status_view | status_part[k];
  end

  assign {status_pipeline, status_reads, status_occupancy, status_cause, status_waiting, status_stopped,
          status_enabled, status_fetch, status_tail, status_head} = status_view;

  always_ff @(posedge clk) begin
    status_word <= {43'd0, status_pipeline, status_reads, status_occupancy, status_cause, status_waiting,
                    (~status_enabled | status_stopped) & ((status_reads != 4'd0) | (status_pipeline != 5'd0)),
                    status_stopped, status_enabled};
    pointers_word <= {17'd0, status_fetch, 1'b0, status_tail, 1'b0, status_head};
  end

  // CONTROL REQUESTS
  // Stage 1 samples the guest into the status parts once the doorbell
  // stages, the pick mux stage and dispatch stage A are empty. It merges the
  // parts into the registered reads in the next cycle and decides in the
  // cycle after. The checked state cannot change from the sample to the
  // write in stage 2: no doorbell, pick or dispatch starts while a request
  // waits, so those stages stay empty, and a guest with nothing outstanding
  // has no event that could change it.
  logic        c1_valid_next;
  logic        c1_sample;
  logic        c1_read_now;   // parts hold the sample
  logic        c1_read;
  logic [2:0]  c1_op;
  logic [14:0] c1_head;
  logic        c1_guest_in_range;
  logic        c1_head_in_range;
  logic [14:0] c1_head_step;
  logic [14:0] c1_head_room;
  logic        c1_accept;
  logic [1:0]  c1_status;
  logic [14:0] c1_read_head;
  logic [14:0] c1_read_tail;
  logic        c1_read_enabled;
  logic        c1_read_stopped;
  logic        c1_read_quiet;
  logic        c1_read_idle;
  logic        c2_enable;
  logic        c2_disable;
  logic        c2_resume;
  logic        c2_head_write;
  logic [1:0]  c2_status;
  logic [14:0] c2_new_head;
  logic [14:0] c2_old_head;
  logic        control_clock;

  assign control_ready = control_ready_q;
  assign control_take = control_valid & control_ready_q;
  assign c1_sample = c1_valid & ~c1_read_now & ~c1_read & ~s2_valid & ~s3_valid & ~select_valid & ~dispatch_valid;
  assign c1_advance = c1_valid & c1_read;
  assign c1_valid_next = control_take | (c1_valid & ~c1_advance);

  // A head write moves head forward and never past tail.
  assign c1_head_step = c1_head - c1_read_head;
  assign c1_head_room = c1_read_tail - c1_read_head;
  assign c1_head_in_range = c1_head_step <= c1_head_room;
  assign c1_guest_in_range = {1'b0, c1_guest} < 7'(NUM_GUESTS);

  always_comb begin
    c1_accept = 1'b0;
    c1_status = STATUS_REFUSED;
    if (!c1_guest_in_range) begin
      c1_status = STATUS_ERROR;
    end else begin
      case (c1_op)
        OP_ENABLE:  c1_accept = c1_read_quiet;
        OP_DISABLE: c1_accept = 1'b1;
        OP_RESUME:  c1_accept = c1_read_enabled & c1_read_stopped & c1_read_quiet;
        OP_HEAD:    c1_accept = (c1_read_stopped | ~c1_read_enabled) & c1_read_idle & c1_head_in_range;
        default:    c1_status = STATUS_ERROR;
      endcase
      if (c1_accept)
        c1_status = STATUS_OK;
    end
  end

  cfe_clkgate u_control_gate (
    .clk         (clk),
    .enable      (control_take | c1_valid | c2_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clock)
  );

  always_ff @(posedge control_clock) begin
    if (!rst_n) begin
      c1_valid <= 1'b0;
      c1_read_now <= 1'b0;
      c1_read <= 1'b0;
      c2_valid <= 1'b0;
      c2_select <= '0;
      c2_new_head <= '0;
      c2_enable <= 1'b0;
      c2_disable <= 1'b0;
      c2_resume <= 1'b0;
      c2_head_write <= 1'b0;
    end else begin
      c1_valid <= c1_valid_next;
      c1_read_now <= c1_sample;
      c1_read <= c1_read_now;
      c2_valid <= c1_advance;
      c2_select <= decode_guest(c1_guest) & {NUM_GUESTS{c1_advance}};
      if (c1_advance)
        c2_new_head <= (c1_op == OP_ENABLE) ? '0 : c1_head;
      // Disabling a disabled guest is answered OK and changes nothing.
      c2_enable <= c1_advance & c1_accept & (c1_op == OP_ENABLE);
      c2_disable <= c1_advance & c1_accept & (c1_op == OP_DISABLE) & c1_read_enabled;
      c2_resume <= c1_advance & c1_accept & (c1_op == OP_RESUME);
      c2_head_write <= c1_advance & c1_accept & (c1_op == OP_HEAD);
    end
  end

  always_ff @(posedge control_clock) begin
    if (control_take) begin
      c1_op <= control_op;
      c1_guest <= control_guest;
      c1_head <= control_head;
    end
    if (c1_read_now) begin
      c1_read_head <= status_head;
      c1_read_tail <= status_tail;
      c1_read_enabled <= status_enabled;
      c1_read_stopped <= status_stopped;
      c1_read_quiet <= (status_reads == 4'd0) & (status_pipeline == 5'd0) & ~status_waiting;
      c1_read_idle <= status_pipeline == 5'd0;
    end
    if (c1_advance) begin
      c2_status <= c1_status;
      c2_old_head <= c1_read_head;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_ready_q <= 1'b0;
      control_done <= 1'b0;
      control_status <= STATUS_OK;
    end else begin
      control_ready_q <= ~(control_take | c1_valid | c2_valid);
      control_done <= c2_valid;
      if (c2_valid)
        control_status <= c2_status;
    end
  end

  // FETCH PICK
  // The pick and the occupancy update close in one cycle. The rest of the
  // pick is muxed from the registered grant in the next cycle.
  logic [NUM_GUESTS-1:0] fetch_grant;
  logic                  fetch_fire;
  logic [5:0]            reads_total;     // reads picked and not yet returned
  logic                  fetch_allowed;

  // The permission is registered here from next-cycle values, beside the
  // pick, and only fetch_ready joins it late. The claim register is a copy of
  // the ring table's own.
  logic table_claim;
  logic allowed_q;   // an ARID free, no claim and no control request

  assign fetch_allowed = fetch_ready & allowed_q;

  cfe_rr_pick #(
    .WIDTH (NUM_GUESTS)
  ) u_fetch_pick (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .request     (fetch_eligible),
    .enable      (fetch_allowed),
    .grant       (fetch_grant),
    /* verilator lint_off PINCONNECTEMPTY */
    .choice      (),
    .any_request (),
    /* verilator lint_on PINCONNECTEMPTY */
    .fire        (fetch_fire)
  );

  // Both outcomes of the count are formed ahead of the late fire.
  logic [5:0] reads_total_hold;
  logic [5:0] reads_total_add;

  assign reads_total_hold = reads_total - {5'd0, read_done_valid};
  assign reads_total_add = reads_total_hold + 6'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads_total <= '0;
      table_claim <= 1'b0;
      allowed_q <= 1'b0;
    end else begin
      reads_total <= fetch_fire ? reads_total_add : reads_total_hold;
      table_claim <= table_claim_next;
      allowed_q <= (fetch_fire ? (reads_total_add != 6'd32) : (reads_total_hold != 6'd32))
                 & ~table_claim_next & ~c1_valid_next;
    end
  end

  // PICK MUX STAGE
  // A table claim in this cycle takes the ring table port in the next one,
  // so the stage holds its grant for that cycle. Claims never come in two
  // cycles running, and a claim blocks the pick, so one entry is enough.
  // The picked guest keeps its count bit until the stage fires. Its epoch
  // is read here, and a guest that stopped since the grant has moved its
  // epoch by exactly one, which is taken back.
  logic        select_fire;
  logic        select_two;
  logic [1:0]  select_epoch;
  logic        select_running;
  logic [5:0]  select_guest;
  logic [14:0] select_index;
  logic        select_clock;
  logic        pick_clock;

  assign select_fire = select_valid & ~table_claim;

  cfe_clkgate u_select_gate (
    .clk         (clk),
    .enable      (fetch_fire | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (select_clock)
  );

  always_ff @(posedge select_clock) begin
    if (!rst_n)
      select_grant <= '0;
    else
      select_grant <= fetch_grant;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      select_valid <= 1'b0;
    else
      select_valid <= fetch_fire | (select_valid & table_claim);
  end

  always_comb begin
    select_guest = '0;
    select_index = '0;
    select_epoch = '0;
    select_two = |(select_grant & fetch_two);
    select_running = |(select_grant & enabled & ~stopped);
    for (int g = 0; g < NUM_GUESTS; g++) begin
      select_guest = select_guest | (6'(g) & {6{select_grant[g]}});
      select_index = select_index | (fetch_ptr[g] & {15{select_grant[g]}});
      select_epoch = select_epoch | (epoch[g] & {2{select_grant[g]}});
    end
  end

  cfe_clkgate u_pick_gate (
    .clk         (clk),
    .enable      (select_valid | pick_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (pick_clock)
  );

  always_ff @(posedge pick_clock) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= select_fire;
      if (select_fire) begin
        pick_guest <= select_guest;
        pick_index <= select_index;
        pick_count <= select_two ? 2'd2 : 2'd1;
        pick_epoch <= select_epoch - {1'b0, ~select_running};
      end
    end
  end

  // The picked guest's fetch pointer is written back with the pick register,
  // through one shared adder.
  logic [14:0] fetch_advanced;

  assign fetch_advanced = pick_index + {13'd0, pick_count};

  // DISPATCH POINTER (stage A)
  // The pointer is read by the registered grant and written back one cycle
  // later. A guest picked in two cycles running reads the value that is
  // still on its way back. The slot bits, which address the buffers, are
  // the slot counter that the pick has already advanced, less the count
  // taken. Each guest forms that difference from its own registers, so only
  // the one-hot select lies between the grant register and the buffers.
  logic [NUM_GUESTS-1:0] dispatch_grant_q;
  logic [2:0]            grant_slot;
  logic [14:3]           dispatch_read;
  logic                  dispatch_forward;
  logic                  writeback_valid;
  logic [5:0]            writeback_guest;
  logic [14:0]           writeback_index;

  always_ff @(posedge clk)
    dispatch_grant_q <= dispatch_grant;

  always_comb begin
    grant_slot = '0;
    dispatch_read = '0;
    for (int g = 0; g < NUM_GUESTS; g++) begin
      grant_slot = grant_slot | (dispatch_first[g] & {3{dispatch_grant_q[g]}});
      dispatch_read = dispatch_read | (dispatch_ptr[g][14:3] & {12{dispatch_grant_q[g]}});
    end
  end

  assign dispatch_forward = writeback_valid & (writeback_guest == dispatch_guest);
  assign dispatch_index = {dispatch_forward ? writeback_index[14:3] : dispatch_read, grant_slot};

  always_ff @(posedge clk) begin
    if (!rst_n)
      writeback_valid <= 1'b0;
    else
      writeback_valid <= dispatch_valid;
  end

  always_ff @(posedge clk) begin
    if (dispatch_valid) begin
      writeback_guest <= dispatch_guest;
      writeback_index <= dispatch_index + {13'd0, dispatch_count};
    end
  end

  // SHARED WRITE BUSES
  // Every guest's pointer loads from one bus through its own clock gate, and
  // the reset value comes through the same bus. The reset is registered here
  // and in each guest at one edge, so the guests leave reset one cycle after
  // the shared logic. Synthesis merges these copies into one flop.
  logic bus_rst_n;

  always_ff @(posedge clk)
    bus_rst_n <= rst_n;

  logic        clear_bus;   // bus_rst_n low or c2_enable
  logic [14:0] tail_bus;
  logic [14:0] fetch_bus;
  logic [14:0] dispatch_bus;
  logic [14:0] head_bus;
  logic [3:0]  size_bus;

  // The clear has its own register, loaded like bus_rst_n and c2_enable, so
  // that the bus select does not wait at the end of the merged reset's tree.
  always_ff @(posedge clk)
    clear_bus <= ~rst_n | (c1_advance & c1_accept & (c1_op == OP_ENABLE));

  assign tail_bus = clear_bus ? '0 : s3_tail;
  assign fetch_bus = clear_bus ? '0 : (c2_resume ? c2_old_head : fetch_advanced);
  assign dispatch_bus = clear_bus ? '0 : (c2_resume ? c2_old_head : writeback_index);
  // The head bus takes no clear. The new head resets with the unit, a cycle
  // ahead of bus_rst_n, and an enable loads it with zero, so it is already
  // zero whenever the bus must be.
  assign head_bus = c2_new_head;
  assign size_bus = bus_rst_n ? size_write_code : '0;

  // EVENT DECODE
  logic [NUM_GUESTS-1:0] pick_hit;
  logic [NUM_GUESTS-1:0] dispatch_hit;
  logic [NUM_GUESTS-1:0] fill_hit;
  logic [NUM_GUESTS-1:0] done_hit;
  logic [NUM_GUESTS-1:0] stop_hit;
  logic [NUM_GUESTS-1:0] doorbell_hit;
  logic [NUM_GUESTS-1:0] tail_reject_hit;
  logic [NUM_GUESTS-1:0] tail_stop_hit;
  logic [NUM_GUESTS-1:0] tail_write;
  logic [NUM_GUESTS-1:0] control_hit;
  logic [NUM_GUESTS-1:0] control_next;
  logic [NUM_GUESTS-1:0] taken_hit;
  logic [NUM_GUESTS-1:0] size_hit;
  logic [NUM_GUESTS-1:0] leave_hit_0;
  logic [NUM_GUESTS-1:0] leave_hit_1;
  logic [NUM_GUESTS-1:0] discard_hit_0;
  logic [NUM_GUESTS-1:0] discard_hit_1;

  assign pick_hit = decode_guest(pick_guest) & {NUM_GUESTS{pick_valid}};
  assign dispatch_hit = decode_guest(writeback_guest) & {NUM_GUESTS{writeback_valid}};
  assign fill_hit = decode_guest(fill_guest) & {NUM_GUESTS{fill_valid}};
  assign done_hit = decode_guest(read_done_guest) & {NUM_GUESTS{read_done_valid}};
  assign stop_hit = stop_select & {NUM_GUESTS{stop_valid}};
  assign doorbell_hit = (decode_guest(s2_guest) & {NUM_GUESTS{s2_valid}}) | (s3_select & {NUM_GUESTS{s3_valid}});
  // An out-of-range doorbell in stage 3, which will stop its guest unless a
  // command trap has already done so.
  assign tail_reject_hit = s3_select & {NUM_GUESTS{s3_valid & s3_reject}};
  // For the selected guest, s3_stopped reduces to that guest's own stop bit
  // and stop hit, so each guest reads those instead of the shared compare.
  assign tail_stop_hit = s3_select & ~stopped & ~stop_hit & {NUM_GUESTS{s3_execute & s3_reject}};
  assign tail_write = s3_select & {NUM_GUESTS{s3_execute & s3_accept}};
  assign control_hit = c2_select;
  assign control_next = decode_guest(c1_guest) & {NUM_GUESTS{c1_advance}};
  assign taken_hit = decode_guest(trap_taken_guest) & {NUM_GUESTS{trap_taken_valid}};
  assign size_hit = decode_guest(size_write_guest) & {NUM_GUESTS{size_write_valid}};
  assign leave_hit_0 = leave_select_0 & {NUM_GUESTS{leave_valid[0]}};
  assign leave_hit_1 = leave_select_1 & {NUM_GUESTS{leave_valid[1]}};
  assign discard_hit_0 = discard_select & {NUM_GUESTS{discard_valid[0]}};
  assign discard_hit_1 = discard_select & {NUM_GUESTS{discard_valid[1]}};

  // CHECKS ENABLE
  // Checks arm at the first reset and wait three cycles more, since a random
  // start can pulse the synchronised reset for one cycle before the real one.
  logic checks_on;   // assertions only
  let reset_counted = $past(checks_on, 3);
  initial checks_on = 1'b0;

  always @(posedge clk)
    if (!rst_n)
      checks_on <= 1'b1;

  // PER-GUEST UPDATE
  for (genvar g = 0; g < NUM_GUESTS; g++) begin : g_guest
    logic       guest_clock;
    logic       active;
    logic       fetch_pick;
    logic       fetch_issue;
    logic       dispatch_pick;
    logic       dispatch_two;
    logic       op_enable;
    logic       op_disable;
    logic       op_resume;
    logic       op_head;
    logic       clear_slots;
    logic       stop_take;
    logic       kill;
    logic       dispatch_kill;
    logic       running;
    logic [1:0] leave_count;
    logic [1:0] discard_count;
    logic [7:0] fill_bits;
    logic [7:0] dispatch_bits;
    logic [2:0] slot_back_1;
    logic [2:0] slot_back_2;
    logic [3:0] dispatch_taken;
    logic       taken_q;     // dispatched in the cycle before, slots not cleared since
    logic       took_two_q;
    logic [2:0] slot_1;
    logic [2:0] slot_2;
    logic [2:0] slot_3;
    logic [3:0] occupancy_next;
    logic [3:0] occupancy_left;
    logic [4:0] pipeline_base;
    logic [4:0] pipeline_next;
    logic [3:0] reads_base;
    logic [3:0] reads_up;
    logic       head_carry;
    logic [14:1] head_upper_up;
    logic       guest_rst_n;

    // State of this guest
    logic [14:0] tail_q;
    logic [14:0] fetch_q;
    logic [14:0] dispatch_q;
    logic [2:0]  dispatch_slot_q;  // low dispatch bits, advanced at the pick
    logic [14:0] head_q;
    logic [3:0]  size_q;
    logic [3:0]  occupancy_q;
    logic [7:0]  slot_valid_q;
    logic [3:0]  cause_q;
    logic [1:0]  epoch_q;
    logic [3:0]  reads_q;
    logic [4:0]  pipeline_q;
    logic        enabled_q;
    logic        stopped_q;
    logic        waiting_q;

    assign tail_ptr[g] = tail_q;
    assign fetch_ptr[g] = fetch_q;
    assign dispatch_ptr[g] = dispatch_q;
    assign dispatch_first[g] = took_two_q ? slot_back_2 : slot_back_1;
    assign head_ptr[g] = head_q;
    assign ring_size[g] = size_q;
    assign occupancy[g] = occupancy_q;
    assign cause[g] = cause_q;
    assign epoch[g] = epoch_q;
    assign reads_out[g] = reads_q;
    assign in_pipeline[g] = pipeline_q;
    assign enabled[g] = enabled_q;
    assign stopped[g] = stopped_q;
    assign trap_waiting[g] = waiting_q;

    always_ff @(posedge clk)
      guest_rst_n <= rst_n;

    // Events
    assign fetch_pick = fetch_grant[g];
    assign fetch_issue = select_fire & select_grant[g];
    assign dispatch_pick = dispatch_grant[g];
    assign dispatch_two = dispatch_pair_q[g];
    assign op_enable = control_hit[g] & c2_enable;
    assign op_disable = control_hit[g] & c2_disable;
    assign op_resume = control_hit[g] & c2_resume;
    assign op_head = control_hit[g] & c2_head_write;
    // A command trap that finds its guest already stopped by a tail trap at the
    // same edge stops nothing and is counted as a discard.
    assign stop_take = stop_hit[g] & ~stopped_q;
    assign clear_slots = op_enable | op_disable | op_resume | stop_take | tail_stop_hit[g];
    // A doorbell holds its guest out of the fetch pick while its tail is
    // checked and written, since the tail decides what that pick may take.
    // Dispatch takes only filled slots, which an accepted doorbell leaves as
    // they are, so only an out-of-range doorbell holds dispatch, from its
    // stage 3 until the stop shows in running. A dispatch in the cycle of
    // the stop is then handled as at a command trap in that cycle.
    assign kill = stop_hit[g] | doorbell_hit[g] | control_hit[g] | control_next[g];
    assign dispatch_kill = stop_hit[g] | tail_reject_hit[g] | control_hit[g] | control_next[g];
    assign running = enabled_q & ~stopped_q;

    assign leave_count = {1'b0, leave_hit_0[g]} + {1'b0, leave_hit_1[g]};
    assign discard_count = {1'b0, discard_hit_0[g]} + {1'b0, discard_hit_1[g]};

    // Slot masks
    // The beat's epoch was checked in the cycle before. A stop or disable in
    // that cycle has moved the epoch since, so a beat reaching a guest that
    // no longer runs is dropped here.
    assign slot_1 = dispatch_slot_q + 3'd1;
    assign slot_2 = dispatch_slot_q + 3'd2;
    assign slot_3 = dispatch_slot_q + 3'd3;
    assign fill_bits = ((8'd1 << fill_slot) | (((fill_count == 2'd2) ? 8'd2 : 8'd0) << fill_slot))
                     & {8{fill_hit[g] & running}};
    // A dispatch pick clears its slots, frees its occupancy and counts its
    // commands into the pipeline one cycle later, from registers, so that
    // only the slot counter and the eligibility follow the grant. The slots
    // lie just behind the slot counter, which the pick has already advanced.
    // Eligibility never reaches them in that cycle, since the counter needs
    // four picks to come round, and freeing the occupancy late only delays a
    // fetch pick.
    assign slot_back_1 = dispatch_slot_q - 3'd1;
    assign slot_back_2 = dispatch_slot_q - 3'd2;
    assign dispatch_bits = ((8'd1 << slot_back_1) | ((took_two_q ? 8'd1 : 8'd0) << slot_back_2))
                         & {8{taken_q}};
    assign dispatch_taken = took_two_q ? 4'd2 : 4'd1;

    // The occupancy update with the fetch grant closes in one cycle.
    assign occupancy_left = occupancy_q - (taken_q ? dispatch_taken : 4'd0);
    assign occupancy_next = fetch_pick ? occupancy_left + (fetch_two[g] ? 4'd2 : 4'd1) : occupancy_left;

    assign pipeline_base = pipeline_q - {3'd0, leave_count} - {3'd0, discard_count} - {4'd0, stop_hit[g]};
    assign pipeline_next = pipeline_base + (dispatch_grant_q[g] ? {1'b0, dispatch_taken} : 5'd0);
    assign reads_base = reads_q - {3'd0, done_hit[g]};
    assign reads_up = reads_base + 4'd1;

    // Clock gate on events known early in the cycle; a grant needs eligibility
    assign active = ~guest_rst_n | fetch_eligible[g] | dispatch_eligible_q[g] | fetch_issue | dispatch_grant_q[g]
                  | fill_hit[g] | done_hit[g] | stop_hit[g] | doorbell_hit[g] | control_hit[g] | taken_hit[g]
                  | (|leave_count) | (|discard_count);

    cfe_clkgate u_gate (
      .clk         (clk),
      .enable      (active),
      .test_enable (scan_en),
      .gated_clk   (guest_clock)
    );

    // Pointers and ring size
    logic tail_clock;
    logic fetch_clock;
    logic dispatch_clock;
    logic head_clock;
    logic size_clock;
    logic head_load;

    cfe_clkgate u_tail_gate (
      .clk         (clk),
      .enable      (~guest_rst_n | op_enable | tail_write[g]),
      .test_enable (scan_en),
      .gated_clk   (tail_clock)
    );

    cfe_clkgate u_fetch_gate (
      .clk         (clk),
      .enable      (~guest_rst_n | op_enable | op_resume | pick_hit[g]),
      .test_enable (scan_en),
      .gated_clk   (fetch_clock)
    );

    cfe_clkgate u_dispatch_gate (
      .clk         (clk),
      .enable      (~guest_rst_n | op_enable | op_resume | dispatch_hit[g]),
      .test_enable (scan_en),
      .gated_clk   (dispatch_clock)
    );

    cfe_clkgate u_head_gate (
      .clk         (clk),
      .enable      (head_load | (leave_count != 2'd0)),
      .test_enable (scan_en),
      .gated_clk   (head_clock)
    );

    cfe_clkgate u_size_gate (
      .clk         (clk),
      .enable      (~guest_rst_n | size_hit[g]),
      .test_enable (scan_en),
      .gated_clk   (size_clock)
    );

    // A head write or enable in the cycle of a leave of the same guest wins.
    // Head moves by up to two, so the upper bits take a carry from bit 0.
    assign head_load = ~guest_rst_n | op_enable | op_head;
    assign head_upper_up = head_q[14:1] + 14'd1;
    assign head_carry = leave_count[1] | (leave_count[0] & head_q[0]);

    always_ff @(posedge tail_clock)
      tail_q <= tail_bus;

    always_ff @(posedge fetch_clock)
      fetch_q <= fetch_bus;

    always_ff @(posedge dispatch_clock)
      dispatch_q <= dispatch_bus;

    always_ff @(posedge head_clock)
      head_q <= head_load ? head_bus : {head_carry ? head_upper_up : head_q[14:1], head_q[0] ^ leave_count[0]};

    always_ff @(posedge size_clock)
      size_q <= size_bus;

    // Slots, counters and flags
    always_ff @(posedge guest_clock) begin
      if (!guest_rst_n) begin
        dispatch_slot_q <= '0;
        occupancy_q <= '0;
        slot_valid_q <= '0;
        cause_q <= '0;
        epoch_q <= '0;
        reads_q <= '0;
        pipeline_q <= '0;
        enabled_q <= 1'b0;
        stopped_q <= 1'b0;
        waiting_q <= 1'b0;
      end else begin
        if (op_enable)
          dispatch_slot_q <= '0;
        else if (op_resume)
          dispatch_slot_q <= head_q[2:0];
        else if (dispatch_pick)
          dispatch_slot_q <= dispatch_two ? slot_2 : slot_1;

        // Slots
        if (clear_slots) begin
          occupancy_q <= '0;
          slot_valid_q <= '0;
        end else begin
          occupancy_q <= occupancy_next;
          slot_valid_q <= (slot_valid_q | fill_bits) & ~dispatch_bits;
        end

        // Counters
        reads_q <= fetch_issue ? reads_up : reads_base;
        pipeline_q <= pipeline_next;

        // Flags
        if (op_enable)
          enabled_q <= 1'b1;
        else if (op_disable)
          enabled_q <= 1'b0;

        if (op_enable || op_resume) begin
          stopped_q <= 1'b0;
          cause_q <= '0;
        end else if (stop_take) begin
          stopped_q <= 1'b1;
          cause_q <= stop_cause;
        end else if (tail_stop_hit[g]) begin
          stopped_q <= 1'b1;
          cause_q <= CAUSE_TAIL;
        end

        if (stop_take || tail_stop_hit[g] || op_disable)
          epoch_q <= epoch_q + 2'd1;

        if (stop_take || tail_stop_hit[g])
          waiting_q <= 1'b1;
        else if (taken_hit[g])
          waiting_q <= 1'b0;
      end
    end

    // Both eligibility bits are held inverted. The scan flop has only QN, so
    // each pick then reads its flop without an inverter in front.
    logic fetch_blocked_q;
    logic dispatch_blocked_q;

    assign fetch_eligible[g] = ~fetch_blocked_q;
    assign dispatch_eligible_q[g] = ~dispatch_blocked_q;

    // Pick inputs for the next cycle
    // A fill makes its slots eligible one cycle later, which keeps the beat
    // out of this cycle's eligibility. A guest picked now may be picked again
    // next cycle, from the slot after the commands it took. No guest is
    // offered to dispatch while a control request waits. The count bit of
    // the fetch pick is held while the guest is offered and while its pick
    // waits in the mux stage, so the stage reads the count that the pick
    // took. Without a pick it can only turn from one to two, so holding it
    // costs at most one single read.
    always_ff @(posedge clk) begin
      if (!guest_rst_n) begin
        fetch_blocked_q <= 1'b1;
        fetch_two[g] <= 1'b0;
        dispatch_blocked_q <= 1'b1;
        dispatch_pair_q[g] <= 1'b0;
        taken_q <= 1'b0;
        took_two_q <= 1'b0;
      end else begin
        taken_q <= dispatch_pick & ~clear_slots;
        took_two_q <= dispatch_two;
        fetch_blocked_q <= ~(~fetch_pick & ~(select_valid & select_grant[g]) & ~pick_hit[g] & ~kill
                             & running
                             & (tail_q != fetch_q)
                             & ~occupancy_q[3]);
        if (!fetch_eligible[g] && !(select_valid && select_grant[g]))
          fetch_two[g] <= ~fetch_q[0]
                        & (tail_q[14:1] != fetch_q[14:1])
                        & (occupancy_q <= 4'd6);
        dispatch_blocked_q <= ~(~dispatch_kill & running & ~c1_valid_next
                                & (dispatch_pick ? (dispatch_two ? slot_valid_q[slot_2] : slot_valid_q[slot_1])
                                                 : slot_valid_q[dispatch_slot_q]));
        dispatch_pair_q[g] <= dispatch_pick ? (dispatch_two ? slot_valid_q[slot_3] : slot_valid_q[slot_2])
                                            : slot_valid_q[slot_1];
      end
    end

    // Checks
    always_ff @(posedge clk) begin
      if (rst_n && checks_on) begin
        assert (!reset_counted || occupancy_q <= 4'd8)
          else $error("guest %0d occupancy %0d above eight", g, occupancy_q);
        assert (!reset_counted || (fill_bits & slot_valid_q) == 8'd0)
          else $error("guest %0d beat written over a valid slot", g);
        assert (!reset_counted || reads_q <= 4'd8)
          else $error("guest %0d reads outstanding %0d above eight", g, reads_q);
        assert (!reset_counted || !(done_hit[g] && !fetch_issue && reads_q == 4'd0))
          else $error("guest %0d reads outstanding below zero", g);
        assert (!reset_counted || !(fetch_issue && !done_hit[g] && reads_q == 4'd8))
          else $error("guest %0d reads outstanding above eight", g);
        assert (!reset_counted || !dispatch_pick || (slot_valid_q[dispatch_slot_q] && (!dispatch_two || slot_valid_q[slot_1])))
          else $error("guest %0d dispatched an empty slot", g);
        assert (!reset_counted || dispatch_grant_q[g] || dispatch_hit[g] || (dispatch_slot_q == dispatch_q[2:0]))
          else $error("guest %0d dispatch slot and pointer disagree", g);
        assert (!reset_counted || !dispatch_grant_q[g] || dispatch_first[g] == dispatch_slot_q - {1'b0, dispatch_count})
          else $error("guest %0d first slot and dispatch count disagree", g);
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!reset_counted || !(c2_valid && (pick_valid || writeback_valid)))
        else $error("pointer write-back in the cycle of a control operation");
      assert (!reset_counted || !(c2_valid && (s2_valid || s3_valid || c1_valid)))
        else $error("control operation overlaps a doorbell or another request");
      assert (!reset_counted || !(fetch_fire && select_valid && !select_fire))
        else $error("fetch pick while the pick mux stage holds");
      assert (!reset_counted || clear_bus == (~bus_rst_n | c2_enable))
        else $error("bus clear disagrees with reset and enable");
      assert (!reset_counted || !clear_bus || head_bus == '0)
        else $error("head bus not zero at a reset or enable");
      assert (!reset_counted || tail_stop_hit == (s3_select & {NUM_GUESTS{s3_tail_stop}}))
        else $error("tail stop of a guest disagrees with stage 3");
    end
  end

  // STATUS SELECT CHECKS
  // A copy of the select's guest ID picks that guest's fields by index, to
  // compare with the merged parts one cycle later. Control stage 1 must merge
  // the parts of its own guest, and by its decision the fields that it
  // checked must still hold.
  logic        check_select_valid;   // assertions only
  logic [5:0]  check_select_guest;   // assertions only
  logic [5:0]  check_view_guest;     // assertions only
  logic [64:0] check_view;           // assertions only
  logic        check_c1_known;       // assertions only

  always_ff @(posedge clk) begin
    check_select_valid <= rst_n;
    check_select_guest <= status_source;
    check_view_guest <= check_select_guest;
    if (check_select_valid && ({1'b0, check_select_guest} < 7'(NUM_GUESTS)))
      check_view <= guest_view[check_select_guest];
    else
      check_view <= '0;
  end

  assign check_c1_known = {1'b0, c1_guest} < 7'(NUM_GUESTS);

  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!reset_counted || status_view == check_view)
        else $error("status parts %h differ from guest %0d fields %h", status_view, check_view_guest, check_view);
      assert (!reset_counted || !c1_read_now || check_view_guest == c1_guest)
        else $error("control stage 1 read guest %0d for guest %0d", check_view_guest, c1_guest);
      assert (!reset_counted || !c1_advance || !check_c1_known
              || (c1_read_enabled == enabled[c1_guest] && c1_read_tail == tail_ptr[c1_guest]))
        else $error("guest %0d enable or tail changed under a control request", c1_guest);
      assert (!reset_counted || !c1_advance || !check_c1_known || !c1_read_idle
              || (c1_read_head == head_ptr[c1_guest] && c1_read_stopped == stopped[c1_guest]
                  && in_pipeline[c1_guest] == 5'd0))
        else $error("guest %0d head, stop or pipeline changed under a control request", c1_guest);
      assert (!reset_counted || !c1_advance || !check_c1_known || !c1_read_quiet
              || (reads_out[c1_guest] == 4'd0 && !trap_waiting[c1_guest]))
        else $error("guest %0d reads or trap record changed under a control request", c1_guest);
    end
  end

  // GUEST VECTORS
  always_comb begin
    guest_stopped = '0;
    guest_enabled = '0;
    guest_epoch = '0;
    guest_stopped[NUM_GUESTS-1:0] = stopped;
    guest_enabled[NUM_GUESTS-1:0] = enabled;
    for (int g = 0; g < NUM_GUESTS; g++)
      guest_epoch[2*g +: 2] = epoch[g];
  end

endmodule
