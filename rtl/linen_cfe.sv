// Guest command fetch and validation front end of one IOMMU.
module linen_cfe #(
  parameter int NUM_GUESTS     = 48,    // nearest the planned 50,000 cells in the allowed 48 to 64
  parameter int OUTPUT_CREDITS = 22
) (
  // CLOCKS AND RESETS
  input  logic         core_clk,
  input  logic         rst_core_n,
  input  logic         rr_clk,
  input  logic         rst_ring_n,

  // DOORBELL
  input  logic         db_valid,
  output logic         db_ready,
  input  logic [5:0]   db_guest,
  input  logic [14:0]  db_tail,

  // AXI4 READ MASTER
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [47:0]  axi_araddr,
  output logic [4:0]   axi_arid,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic [3:0]   axi_arcache,
  output logic [2:0]   axi_arprot,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [4:0]   axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  // COMMAND OUTPUT
  output logic [1:0]   cmd_valid,
  input  logic         cmd_ready,
  output logic [255:0] cmd_data,
  output logic [11:0]  cmd_guest,

  // TRAP PORT
  output logic         trap_valid,
  input  logic         trap_ready,
  output logic [5:0]   trap_guest,
  output logic [3:0]   trap_cause,

  // REGISTER RING
  input  logic         rr_in_valid,
  output logic         rr_in_ready,
  input  logic [87:0]  rr_in_data,
  output logic         rr_out_valid,
  input  logic         rr_out_ready,
  output logic [87:0]  rr_out_data,
  input  logic [1:0]   rr_node_id,

  // SCAN
  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,       // stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // Tied low until the flow stitches the chains
  assign scan_out = '0;

  // RESET SYNCHRONISERS
  logic core_rst_n;          // core reset in core_clk
  logic ring_rst_n;          // ring reset in rr_clk
  logic core_rst_in_ring_n;  // core reset seen in rr_clk
  logic ring_rst_in_core_n;  // ring reset seen in core_clk

  cfe_rst_sync u_core_rst_sync (
    .clk         (core_clk),
    .rst_async_n (rst_core_n),
    .scan_mode   (scan_mode),
    .rst_sync_n  (core_rst_n)
  );

  cfe_rst_sync u_ring_rst_sync (
    .clk         (rr_clk),
    .rst_async_n (rst_ring_n),
    .scan_mode   (scan_mode),
    .rst_sync_n  (ring_rst_n)
  );

  cfe_rst_sync u_core_rst_to_ring (
    .clk         (rr_clk),
    .rst_async_n (rst_core_n),
    .scan_mode   (scan_mode),
    .rst_sync_n  (core_rst_in_ring_n)
  );

  cfe_rst_sync u_ring_rst_to_core (
    .clk         (core_clk),
    .rst_async_n (rst_ring_n),
    .scan_mode   (scan_mode),
    .rst_sync_n  (ring_rst_in_core_n)
  );

  // FETCH PICK TO FETCH ENGINE
  logic                  pick_valid;
  logic [5:0]            pick_guest;
  logic [14:0]           pick_index;
  logic [1:0]            pick_count;
  logic [1:0]            pick_epoch;
  logic                  fetch_ready;
  logic                  table_claim_next;

  // RETURNING BEATS
  logic                  fill_valid;
  logic [5:0]            fill_guest;
  logic [2:0]            fill_slot;
  logic [1:0]            fill_count;
  logic                  fill_error;
  logic [255:0]          fill_data;
  logic                  read_done_valid;
  logic [5:0]            read_done_guest;
  logic [127:0]          guest_epoch;

  // DISPATCH
  logic [NUM_GUESTS-1:0] dispatch_eligible;
  logic [NUM_GUESTS-1:0] dispatch_pair;
  logic [NUM_GUESTS-1:0] dispatch_grant;
  logic                  dispatch_valid;
  logic [5:0]            dispatch_guest;
  logic [1:0]            dispatch_count;
  logic [14:0]           dispatch_index;
  logic [1:0]            credit_return;

  // LANES
  logic [1:0]   lane_valid;
  logic         lane_ready;
  logic [127:0] lane_command_0;
  logic [127:0] lane_command_1;
  logic [5:0]   lane_guest;
  logic [14:0]  lane_index_0;
  logic [14:0]  lane_index_1;
  logic [1:0]   lane_fetch_error;

  // DECODE TO LOOKUP
  logic         decode_valid_0;
  logic [10:0]  decode_stream_0;
  logic [9:0]   decode_domain_0;
  logic [3:0]   decode_cause_0;
  logic         decode_valid_1;
  logic [10:0]  decode_stream_1;
  logic [9:0]   decode_domain_1;
  logic [3:0]   decode_cause_1;
  logic         decode_conflict;
  logic         decode_conflict_next;
  logic         decode_conflict_unused;
  logic         decode_conflict_next_unused;
  logic [1:0]   decode_grant;

  // VERDICTS
  logic [1:0]   verdict_valid;
  logic [127:0] verdict_command_0;
  logic [127:0] verdict_command_1;
  logic [5:0]   verdict_guest;
  logic [14:0]  verdict_index_0;
  logic [14:0]  verdict_index_1;
  logic [3:0]   verdict_cause_0;
  logic [3:0]   verdict_cause_1;

  // RETIRE TO GUEST STATE
  logic [1:0]   leave_valid;
  logic [NUM_GUESTS-1:0] leave_select_0;
  logic [NUM_GUESTS-1:0] leave_select_1;
  logic [1:0]   discard_valid;
  logic [NUM_GUESTS-1:0] discard_select;
  logic         stop_valid;
  logic [5:0]   stop_guest;
  logic [NUM_GUESTS-1:0] stop_select;
  logic [3:0]   stop_cause;
  logic [14:0]  stop_index;
  logic [63:0]  guest_stopped;

  // TRAPS
  logic         command_trap_valid;
  logic [5:0]   command_trap_guest;
  logic [3:0]   command_trap_cause;
  logic [127:0] command_trap_command;
  logic [14:0]  command_trap_index;
  logic         tail_trap_valid;
  logic         tail_trap_ready;
  logic [5:0]   tail_trap_guest;
  logic [14:0]  tail_trap_tail;
  logic [14:0]  tail_trap_index;
  logic         trap_taken_valid;
  logic [5:0]   trap_taken_guest;

  // BITMAP WRITES
  logic         bitmap_write_valid;
  logic         bitmap_write_ready;
  logic         bitmap_write_domain;
  logic [10:0]  bitmap_write_id;
  logic [63:0]  bitmap_write_data;
  logic         bitmap_write_done;
  logic         bitmap_write_ack;
  logic         bitmap_clear_done;

  // RING TABLE
  logic         table_read_valid;
  logic [5:0]   table_read_guest;
  logic [63:0]  table_read_data;
  logic         table_request_valid;
  logic         table_request_ready;
  logic         table_request_write;
  logic [5:0]   table_request_guest;
  logic [63:0]  table_request_data;
  logic         table_response_valid;
  logic [63:0]  table_response_data;

  // GUEST CONTROL AND STATUS
  logic         control_valid;
  logic         control_ready;
  logic [2:0]   control_op;
  logic [5:0]   control_guest;
  logic [14:0]  control_head;
  logic         control_done;
  logic [1:0]   control_status;
  logic [5:0]   status_guest;
  logic [63:0]  status_word;
  logic [63:0]  pointers_word;
  logic [63:0]  guest_enabled;
  logic         doorbell_dropped;
  logic         size_write_valid;
  logic [5:0]   size_write_guest;
  logic [3:0]   size_write_code;
  logic         beat_dropped;

  // TRAP LOG READS
  logic         log_read_valid;
  logic         log_read_ready;
  logic [5:0]   log_read_guest;
  logic [1:0]   log_read_word;
  logic         log_read_data_valid;
  logic [63:0]  log_read_data;
  logic         log_clear_valid;
  logic [5:0]   log_clear_guest;

  // GUEST STATE AND FETCH PICK
  cfe_guest #(
    .NUM_GUESTS (NUM_GUESTS)
  ) u_guest (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .db_valid          (db_valid),
    .db_ready          (db_ready),
    .db_guest          (db_guest),
    .db_tail           (db_tail),
    .bitmap_clear_done (bitmap_clear_done),
    .table_claim_next  (table_claim_next),
    .fetch_ready       (fetch_ready),
    .pick_valid        (pick_valid),
    .pick_guest        (pick_guest),
    .pick_index        (pick_index),
    .pick_count        (pick_count),
    .pick_epoch        (pick_epoch),
    .fill_valid        (fill_valid),
    .fill_guest        (fill_guest),
    .fill_slot         (fill_slot),
    .fill_count        (fill_count),
    .read_done_valid   (read_done_valid),
    .read_done_guest   (read_done_guest),
    .guest_epoch       (guest_epoch),
    .dispatch_eligible (dispatch_eligible),
    .dispatch_pair     (dispatch_pair),
    .dispatch_grant    (dispatch_grant),
    .dispatch_valid    (dispatch_valid),
    .dispatch_guest    (dispatch_guest),
    .dispatch_count    (dispatch_count),
    .dispatch_index    (dispatch_index),
    .leave_valid       (leave_valid),
    .leave_select_0    (leave_select_0),
    .leave_select_1    (leave_select_1),
    .discard_valid     (discard_valid),
    .discard_select    (discard_select),
    .stop_valid        (stop_valid),
    .stop_guest        (stop_guest),
    .stop_select       (stop_select),
    .stop_cause        (stop_cause),
    .stop_index        (stop_index),
    .guest_stopped     (guest_stopped),
    .tail_trap_valid   (tail_trap_valid),
    .tail_trap_ready   (tail_trap_ready),
    .tail_trap_guest   (tail_trap_guest),
    .tail_trap_tail    (tail_trap_tail),
    .tail_trap_index   (tail_trap_index),
    .trap_taken_valid  (trap_taken_valid),
    .trap_taken_guest  (trap_taken_guest),
    .size_write_valid  (size_write_valid),
    .size_write_guest  (size_write_guest),
    .size_write_code   (size_write_code),
    .control_valid     (control_valid),
    .control_ready     (control_ready),
    .control_op        (control_op),
    .control_guest     (control_guest),
    .control_head      (control_head),
    .control_done      (control_done),
    .control_status    (control_status),
    .status_guest      (status_guest),
    .status_word       (status_word),
    .pointers_word     (pointers_word),
    .guest_enabled     (guest_enabled),
    .doorbell_dropped  (doorbell_dropped)
  );

  // FETCH ENGINE
  cfe_fetch u_fetch (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .pick_valid       (pick_valid),
    .pick_guest       (pick_guest),
    .pick_index       (pick_index),
    .pick_count       (pick_count),
    .pick_epoch       (pick_epoch),
    .fetch_ready      (fetch_ready),
    .table_read_valid (table_read_valid),
    .table_read_guest (table_read_guest),
    .table_read_data  (table_read_data),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_arid         (axi_arid),
    .axi_arlen        (axi_arlen),
    .axi_arsize       (axi_arsize),
    .axi_arburst      (axi_arburst),
    .axi_arcache      (axi_arcache),
    .axi_arprot       (axi_arprot),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rid          (axi_rid),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rlast        (axi_rlast),
    .guest_epoch      (guest_epoch),
    .fill_valid       (fill_valid),
    .fill_guest       (fill_guest),
    .fill_slot        (fill_slot),
    .fill_count       (fill_count),
    .fill_error       (fill_error),
    .fill_data        (fill_data),
    .read_done_valid  (read_done_valid),
    .read_done_guest  (read_done_guest),
    .beat_dropped     (beat_dropped)
  );

  // COMMAND BUFFERS
  cfe_cmdbuf #(
    .NUM_GUESTS (NUM_GUESTS)
  ) u_cmdbuf (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .fill_valid       (fill_valid),
    .fill_guest       (fill_guest),
    .fill_slot        (fill_slot),
    .fill_count       (fill_count),
    .fill_error       (fill_error),
    .fill_data        (fill_data),
    .dispatch_valid   (dispatch_valid),
    .dispatch_guest   (dispatch_guest),
    .dispatch_count   (dispatch_count),
    .dispatch_index   (dispatch_index),
    .lane_valid       (lane_valid),
    .lane_ready       (lane_ready),
    .lane_command_0   (lane_command_0),
    .lane_command_1   (lane_command_1),
    .lane_guest       (lane_guest),
    .lane_index_0     (lane_index_0),
    .lane_index_1     (lane_index_1),
    .lane_fetch_error (lane_fetch_error)
  );

  // DISPATCH PICK
  cfe_dispatch #(
    .NUM_GUESTS     (NUM_GUESTS),
    .OUTPUT_CREDITS (OUTPUT_CREDITS)
  ) u_dispatch (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .dispatch_eligible (dispatch_eligible),
    .dispatch_pair     (dispatch_pair),
    .dispatch_grant    (dispatch_grant),
    .dispatch_valid    (dispatch_valid),
    .dispatch_guest    (dispatch_guest),
    .dispatch_count    (dispatch_count),
    .lane_valid        (lane_valid),
    .lane_ready        (lane_ready),
    .credit_return     (credit_return)
  );

  // DECODE LANES
  cfe_decode u_decode_0 (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .lane_valid           (lane_valid[0]),
    .lane_ready           (lane_ready),
    .lane_command         (lane_command_0[63:0]),
    .lane_fetch_error     (lane_fetch_error[0]),
    .peer_valid           (1'b0),
    .peer_command         (64'd0),
    .peer_fetch_error     (1'b0),
    .decode_grant         (decode_grant[0]),
    .decode_valid         (decode_valid_0),
    .decode_stream        (decode_stream_0),
    .decode_domain        (decode_domain_0),
    .decode_cause         (decode_cause_0),
    .decode_conflict      (decode_conflict_unused),
    .decode_conflict_next (decode_conflict_next_unused)
  );

  cfe_decode u_decode_1 (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .lane_valid           (lane_valid[1]),
    .lane_ready           (lane_ready),
    .lane_command         (lane_command_1[63:0]),
    .lane_fetch_error     (lane_fetch_error[1]),
    .peer_valid           (lane_valid[0]),
    .peer_command         (lane_command_0[63:0]),
    .peer_fetch_error     (lane_fetch_error[0]),
    .decode_grant         (decode_grant[1]),
    .decode_valid         (decode_valid_1),
    .decode_stream        (decode_stream_1),
    .decode_domain        (decode_domain_1),
    .decode_cause         (decode_cause_1),
    .decode_conflict      (decode_conflict),
    .decode_conflict_next (decode_conflict_next)
  );

  // BANK LOOKUP AND VERDICT
  cfe_lookup #(
    .NUM_GUESTS (NUM_GUESTS)
  ) u_lookup (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .lane_valid          (lane_valid),
    .lane_ready          (lane_ready),
    .lane_command_0      (lane_command_0),
    .lane_command_1      (lane_command_1),
    .lane_guest          (lane_guest),
    .lane_index_0        (lane_index_0),
    .lane_index_1        (lane_index_1),
    .decode_valid_0      (decode_valid_0),
    .decode_stream_0     (decode_stream_0),
    .decode_domain_0     (decode_domain_0),
    .decode_cause_0      (decode_cause_0),
    .decode_valid_1      (decode_valid_1),
    .decode_stream_1     (decode_stream_1),
    .decode_domain_1     (decode_domain_1),
    .decode_cause_1      (decode_cause_1),
    .decode_conflict     (decode_conflict),
    .decode_conflict_next (decode_conflict_next),
    .decode_grant        (decode_grant),
    .bitmap_write_valid  (bitmap_write_valid),
    .bitmap_write_ready  (bitmap_write_ready),
    .bitmap_write_domain (bitmap_write_domain),
    .bitmap_write_id     (bitmap_write_id),
    .bitmap_write_data   (bitmap_write_data),
    .bitmap_write_done   (bitmap_write_done),
    .bitmap_clear_done   (bitmap_clear_done),
    .verdict_valid       (verdict_valid),
    .verdict_command_0   (verdict_command_0),
    .verdict_command_1   (verdict_command_1),
    .verdict_guest       (verdict_guest),
    .verdict_index_0     (verdict_index_0),
    .verdict_index_1     (verdict_index_1),
    .verdict_cause_0     (verdict_cause_0),
    .verdict_cause_1     (verdict_cause_1)
  );

  // RETIRE AND COMMAND OUTPUT
  cfe_retire #(
    .NUM_GUESTS     (NUM_GUESTS),
    .OUTPUT_CREDITS (OUTPUT_CREDITS)
  ) u_retire (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .verdict_valid        (verdict_valid),
    .verdict_command_0    (verdict_command_0),
    .verdict_command_1    (verdict_command_1),
    .verdict_guest        (verdict_guest),
    .verdict_index_0      (verdict_index_0),
    .verdict_index_1      (verdict_index_1),
    .verdict_cause_0      (verdict_cause_0),
    .verdict_cause_1      (verdict_cause_1),
    .guest_stopped        (guest_stopped),
    .tail_trap_valid      (tail_trap_valid),
    .tail_trap_guest      (tail_trap_guest),
    .stop_valid           (stop_valid),
    .stop_guest           (stop_guest),
    .stop_select          (stop_select),
    .stop_cause           (stop_cause),
    .stop_index           (stop_index),
    .leave_valid          (leave_valid),
    .leave_select_0       (leave_select_0),
    .leave_select_1       (leave_select_1),
    .discard_valid        (discard_valid),
    .discard_select       (discard_select),
    .credit_return        (credit_return),
    .command_trap_valid   (command_trap_valid),
    .command_trap_guest   (command_trap_guest),
    .command_trap_cause   (command_trap_cause),
    .command_trap_command (command_trap_command),
    .command_trap_index   (command_trap_index),
    .bitmap_write_done    (bitmap_write_done),
    .bitmap_write_ack     (bitmap_write_ack),
    .cmd_valid            (cmd_valid),
    .cmd_ready            (cmd_ready),
    .cmd_data             (cmd_data),
    .cmd_guest            (cmd_guest)
  );

  // TRAP LOG AND TRAP PORT
  cfe_trap u_trap (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .command_trap_valid   (command_trap_valid),
    .command_trap_guest   (command_trap_guest),
    .command_trap_cause   (command_trap_cause),
    .command_trap_command (command_trap_command),
    .command_trap_index   (command_trap_index),
    .tail_trap_valid      (tail_trap_valid),
    .tail_trap_ready      (tail_trap_ready),
    .tail_trap_guest      (tail_trap_guest),
    .tail_trap_tail       (tail_trap_tail),
    .tail_trap_index      (tail_trap_index),
    .trap_taken_valid     (trap_taken_valid),
    .trap_taken_guest     (trap_taken_guest),
    .log_read_valid       (log_read_valid),
    .log_read_ready       (log_read_ready),
    .log_read_guest       (log_read_guest),
    .log_read_word        (log_read_word),
    .log_read_data_valid  (log_read_data_valid),
    .log_read_data        (log_read_data),
    .log_clear_valid      (log_clear_valid),
    .log_clear_guest      (log_clear_guest),
    .trap_valid           (trap_valid),
    .trap_ready           (trap_ready),
    .trap_guest           (trap_guest),
    .trap_cause           (trap_cause)
  );

  // RING TABLE
  cfe_ringtab u_ringtab (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .table_read_valid     (table_read_valid),
    .table_read_guest     (table_read_guest),
    .table_read_data      (table_read_data),
    .table_claim_next     (table_claim_next),
    .table_request_valid  (table_request_valid),
    .table_request_ready  (table_request_ready),
    .table_request_write  (table_request_write),
    .table_request_guest  (table_request_guest),
    .table_request_data   (table_request_data),
    .table_response_valid (table_response_valid),
    .table_response_data  (table_response_data)
  );

  // REGISTER RING NODE
  cfe_regring #(
    .NUM_GUESTS (NUM_GUESTS)
  ) u_regring (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .ring_rst_in_core_n   (ring_rst_in_core_n),
    .rr_clk               (rr_clk),
    .ring_rst_n           (ring_rst_n),
    .core_rst_in_ring_n   (core_rst_in_ring_n),
    .scan_en              (scan_en),
    .rr_in_valid          (rr_in_valid),
    .rr_in_ready          (rr_in_ready),
    .rr_in_data           (rr_in_data),
    .rr_out_valid         (rr_out_valid),
    .rr_out_ready         (rr_out_ready),
    .rr_out_data          (rr_out_data),
    .rr_node_id           (rr_node_id),
    .bitmap_write_valid   (bitmap_write_valid),
    .bitmap_write_ready   (bitmap_write_ready),
    .bitmap_write_domain  (bitmap_write_domain),
    .bitmap_write_id      (bitmap_write_id),
    .bitmap_write_data    (bitmap_write_data),
    .bitmap_write_ack     (bitmap_write_ack),
    .bitmap_clear_done    (bitmap_clear_done),
    .table_request_valid  (table_request_valid),
    .table_request_ready  (table_request_ready),
    .table_request_write  (table_request_write),
    .table_request_guest  (table_request_guest),
    .table_request_data   (table_request_data),
    .table_response_valid (table_response_valid),
    .table_response_data  (table_response_data),
    .size_write_valid     (size_write_valid),
    .size_write_guest     (size_write_guest),
    .size_write_code      (size_write_code),
    .control_valid        (control_valid),
    .control_ready        (control_ready),
    .control_op           (control_op),
    .control_guest        (control_guest),
    .control_head         (control_head),
    .control_done         (control_done),
    .control_status       (control_status),
    .status_guest         (status_guest),
    .status_word          (status_word),
    .pointers_word        (pointers_word),
    .guest_enabled        (guest_enabled),
    .log_read_valid       (log_read_valid),
    .log_read_ready       (log_read_ready),
    .log_read_guest       (log_read_guest),
    .log_read_word        (log_read_word),
    .log_read_data_valid  (log_read_data_valid),
    .log_read_data        (log_read_data),
    .log_clear_valid      (log_clear_valid),
    .log_clear_guest      (log_clear_guest),
    .doorbell_dropped     (doorbell_dropped),
    .beat_dropped         (beat_dropped)
  );

endmodule
