// Register ring block: the rr_clk node and the core_clk engine behind it.
module cfe_regring #(
  parameter int NUM_GUESTS = 64
) (
  input  logic        clk,                 // core_clk
  input  logic        rst_n,               // core reset
  input  logic        ring_rst_in_core_n,
  input  logic        rr_clk,
  input  logic        ring_rst_n,
  input  logic        core_rst_in_ring_n,
  input  logic        scan_en,

  // RING PORTS
  input  logic [1:0]  rr_node_id,          // strap
  input  logic        rr_in_valid,
  output logic        rr_in_ready,
  input  logic [87:0] rr_in_data,
  output logic        rr_out_valid,
  input  logic        rr_out_ready,
  output logic [87:0] rr_out_data,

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

  // CROSSING
  logic        request_toggle;
  logic [83:0] request_hold;
  logic        response_toggle;
  logic [65:0] response_hold;
  logic        core_ready;

  // RR_CLK HALF
  cfe_ring_node u_node (
    .clk             (rr_clk),
    .rst_n           (ring_rst_n),
    .core_rst_n      (core_rst_in_ring_n),
    .scan_en         (scan_en),
    .node_id         (rr_node_id),
    .rr_in_valid     (rr_in_valid),
    .rr_in_ready     (rr_in_ready),
    .rr_in_data      (rr_in_data),
    .rr_out_valid    (rr_out_valid),
    .rr_out_ready    (rr_out_ready),
    .rr_out_data     (rr_out_data),
    .request_toggle  (request_toggle),
    .request_hold    (request_hold),
    .response_toggle (response_toggle),
    .response_hold   (response_hold),
    .core_ready      (core_ready)
  );

  // CORE_CLK HALF
  // The node's own reset is seen on core_clk two cycles after the node has
  // taken it, so the engine sets its response toggle only while the node is
  // held in reset and cannot load the answer.
  logic node_rst_in_core_n;

  cfe_sync2 u_node_rst_sync (
    .clk (clk),
    .d   (ring_rst_n),
    .q   (node_rst_in_core_n)
  );

  cfe_ring_engine #(
    .NUM_GUESTS (NUM_GUESTS)
  ) u_engine (
    .clk                  (clk),
    .rst_n                (rst_n),
    .ring_rst_n           (ring_rst_in_core_n),
    .node_rst_n           (node_rst_in_core_n),
    .scan_en              (scan_en),
    .request_toggle       (request_toggle),
    .request_operation    (request_hold[83:80]),
    .request_address      (request_hold[79:64]),
    .request_data         (request_hold[63:0]),
    .response_toggle      (response_toggle),
    .response_hold        (response_hold),
    .core_ready           (core_ready),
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
