// Self-checking top-level testbench of linen_cfe, one run per +test= name.

// The level's top, and the path to linen_cfe inside it for the probes that
// make sim builds (dut.u_cfe under linen_cfe_g64)
`ifndef CFE_TOP
`define CFE_TOP linen_cfe
`endif
`ifndef CFE_CORE
`define CFE_CORE dut
`endif

module linen_cfe_tb;

  // CONSTANTS
  localparam logic [3:0] CAUSE_NONE     = 4'd0;
  localparam logic [3:0] CAUSE_OPCODE   = 4'd1;
  localparam logic [3:0] CAUSE_RESERVED = 4'd2;
  localparam logic [3:0] CAUSE_STREAM   = 4'd3;
  localparam logic [3:0] CAUSE_DOMAIN   = 4'd4;
  localparam logic [3:0] CAUSE_FETCH    = 4'd5;
  localparam logic [3:0] CAUSE_TAIL     = 4'd6;

  localparam logic [3:0] OP_READ  = 4'h1;
  localparam logic [3:0] OP_WRITE = 4'h2;

  localparam logic [1:0] STATUS_OK        = 2'd0;
  localparam logic [1:0] STATUS_ERROR     = 2'd1;
  localparam logic [1:0] STATUS_NOT_READY = 2'd2;
  localparam logic [1:0] STATUS_REFUSED   = 2'd3;

  localparam logic [15:0] ADDR_NODE_STATUS = 16'h3000;
  localparam logic [15:0] ADDR_NODE_INFO   = 16'h3001;

  // Guest count of the level, from the bench defines of its design file.
  // NODE_INFO must report exactly this count.
  localparam int NUM_GUESTS = `CFE_GUESTS;

  localparam logic [21:0] BASE_HIGH = 22'h2b_5a17;  // address bits [47:26] of every ring
  localparam int POOL_STREAMS = 16;
  localparam int POOL_DOMAINS = 8;

  // CLOCKS
  logic   core_clk;
  logic   rr_clk;
  logic   rst_core_n;
  logic   rst_ring_n;
  real    core_period_ns;
  real    ring_phase_ns;
  longint core_cycle;
  longint ring_cycle;

  initial begin
    core_clk = 1'b0;
    rr_clk = 1'b0;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    core_cycle = 0;
    ring_cycle = 0;
    core_period_ns = 0.9259;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    ring_phase_ns = 0.5 + 0.009 * real'($urandom_range(1000));
    fork
      forever #(core_period_ns / 2.0) core_clk = ~core_clk;
      begin
        #(ring_phase_ns);
        forever #5.0 rr_clk = ~rr_clk;
      end
    join_none
  end

  always @(posedge rr_clk)
    ring_cycle <= ring_cycle + 1;

  // DUT
  logic         db_valid;
  logic         db_ready;
  logic [5:0]   db_guest;
  logic [14:0]  db_tail;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [47:0]  axi_araddr;
  logic [4:0]   axi_arid;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [4:0]   axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic [1:0]   cmd_valid;
  logic         cmd_ready;
  logic [255:0] cmd_data;
  logic [11:0]  cmd_guest;
  logic         trap_valid;
  logic         trap_ready;
  logic [5:0]   trap_guest;
  logic [3:0]   trap_cause;
  logic         rr_in_valid;
  logic         rr_in_ready;
  logic [87:0]  rr_in_data;
  logic         rr_out_valid;
  logic         rr_out_ready;
  logic [87:0]  rr_out_data;
  logic [1:0]   rr_node_id;
  logic         scan_en;
  logic         scan_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  `CFE_TOP dut (
    .core_clk     (core_clk),
    .rst_core_n   (rst_core_n),
    .rr_clk       (rr_clk),
    .rst_ring_n   (rst_ring_n),
    .db_valid     (db_valid),
    .db_ready     (db_ready),
    .db_guest     (db_guest),
    .db_tail      (db_tail),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_araddr   (axi_araddr),
    .axi_arid     (axi_arid),
    .axi_arlen    (axi_arlen),
    .axi_arsize   (axi_arsize),
    .axi_arburst  (axi_arburst),
    .axi_arcache  (axi_arcache),
    .axi_arprot   (axi_arprot),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rid      (axi_rid),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rlast    (axi_rlast),
    .cmd_valid    (cmd_valid),
    .cmd_ready    (cmd_ready),
    .cmd_data     (cmd_data),
    .cmd_guest    (cmd_guest),
    .trap_valid   (trap_valid),
    .trap_ready   (trap_ready),
    .trap_guest   (trap_guest),
    .trap_cause   (trap_cause),
    .rr_in_valid  (rr_in_valid),
    .rr_in_ready  (rr_in_ready),
    .rr_in_data   (rr_in_data),
    .rr_out_valid (rr_out_valid),
    .rr_out_ready (rr_out_ready),
    .rr_out_data  (rr_out_data),
    .rr_node_id   (rr_node_id),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // FABRIC AND RING HOST
  int          fabric_latency_min;
  int          fabric_latency_max;
  int          fabric_arready_percent;
  logic [63:0] fabric_slow_guests;
  logic [31:0] fabric_slow_ids;
  int          fabric_slow_latency;
  logic        fabric_hold;
  int          ring_foreign_percent;
  int          ring_out_ready_percent;
  int          ring_timeout;

  cfe_tb_axi_fabric u_fabric (
    .clk             (core_clk),
    .rst_n           (rst_core_n),
    .arvalid         (axi_arvalid),
    .arready         (axi_arready),
    .araddr          (axi_araddr),
    .arid            (axi_arid),
    .arlen           (axi_arlen),
    .arsize          (axi_arsize),
    .arburst         (axi_arburst),
    .arcache         (axi_arcache),
    .arprot          (axi_arprot),
    .rvalid          (axi_rvalid),
    .rready          (axi_rready),
    .rid             (axi_rid),
    .rdata           (axi_rdata),
    .rresp           (axi_rresp),
    .rlast           (axi_rlast),
    .latency_min     (fabric_latency_min),
    .latency_max     (fabric_latency_max),
    .arready_percent (fabric_arready_percent),
    .slow_guests     (fabric_slow_guests),
    .slow_ids        (fabric_slow_ids),
    .slow_latency    (fabric_slow_latency),
    .hold            (fabric_hold)
  );

  cfe_tb_ring_host u_ring (
    .clk               (rr_clk),
    .rst_n             (rst_ring_n),
    .node_id           (rr_node_id),
    .in_valid          (rr_in_valid),
    .in_ready          (rr_in_ready),
    .in_data           (rr_in_data),
    .out_valid         (rr_out_valid),
    .out_ready         (rr_out_ready),
    .out_data          (rr_out_data),
    .foreign_percent   (ring_foreign_percent),
    .out_ready_percent (ring_out_ready_percent),
    .timeout_cycles    (ring_timeout)
  );

  // RUN STATE
  string  test_name;
  longint watchdog_cycles;
  int     core_phase;          // 0 before any reset, 1 in reset, 2 clearing, 3 running
  longint core_phase_age;
  longint commands_left;
  int     traps_seen;
  int     exp_doorbells_dropped;
  int     exp_beats_dropped;
  int     cmd_ready_mode;      // 0 high, 1 random, 2 long stretches low, 3 held low
  int     cmd_ready_percent;
  int     trap_ready_mode;
  int     trap_ready_percent;
  int     stretch_count;
  int     trap_stretch_count;
  logic   auto_handle;         // traps go to the hypervisor task
  logic   handler_busy;
  int     trap_work [$];
  logic [20:0] db_queue [$];
  logic   db_first_cycle;      // hold a doorbell from the first cycle after reset
  longint leave_count_window;
  logic   counting;
  longint last_leave_cycle;
  logic   pair_watch;          // every transfer must carry two commands
  longint pair_first_cycle;
  longint pair_last_cycle;
  logic   db_burst;            // db_ready must stay high while doorbells wait
  longint db_last_cycle;       // core cycle of the last doorbell transfer
  int     db_transfers;
  int     ar_watch_guest;      // AR handshakes of this guest go to ar_log
  longint ar_log [$];
  logic   race_on;             // control request racing a trap handshake
  logic   race_stream;         // one doorbell a cycle to disabled guests
  int     race_stream_count;
  logic [15:0] race_address;
  longint race_request_edge;   // core cycle at which the request entered the node
  longint race_low_edge;       // first edge that sees db_ready low under the stream
  longint trap_pulse_edge;     // trap_ready_mode 4: the one handshake edge
  longint last_trap_edge;
  logic [9:0] trap_order [$];  // guest and cause of each coming handshake, in trap order
  longint first_order_edge;

  // MODEL CASES
  logic [95:0]  case_bitmaps   [0:255];
  logic [175:0] case_commands  [0:1023];
  logic [63:0]  case_doorbells [0:1023];
  logic [231:0] case_ring      [0:1023];
  logic [3:0]   model_cause    [64][64];   // expected cause by guest and ring index
  logic         model_check;

  function automatic logic model_entry_known(input logic [14:0] index);
    return model_check && index < 15'd64;
  endfunction

  // PER GUEST STATE
  logic        g_enabled          [64];
  logic        g_stopped          [64];   // trap taken at the port, not yet resumed
  logic [3:0]  g_trap_cause       [64];
  longint      g_trap_cycle       [64];
  logic        g_resuming         [64];
  logic [14:0] g_tail             [64];   // tail held by the design
  logic [14:0] g_posted           [64];   // tail of the last doorbell queued
  logic [14:0] g_next             [64];   // next ring index expected at cmd_
  logic [14:0] g_fetch            [64];   // next ring index expected on AR
  logic        g_fetch_partial    [64];
  logic [47:0] g_base             [64];
  logic [3:0]  g_size_code        [64];
  logic [7:0]  g_generation       [64];
  logic        g_busy             [64];   // no traffic while a control access or handler runs
  logic        g_tail_trap        [64];   // a TAIL trap is due at the port
  logic [14:0] g_tail_trap_value  [64];
  logic [14:0] g_tail_trap_head   [64];
  int          g_reads            [64];   // reads between AR and R handshakes
  longint      g_disabled_cycle   [64];
  longint      g_last_beat        [64];
  logic        g_traffic          [64];   // guest takes part in random traffic
  logic        g_race             [64];   // an out-of-range doorbell races a command trap

  logic [5:0]  id_guest [32];
  logic        id_valid [32];

  // OWNERSHIP SHADOW
  logic [63:0] stream_owner   [2048];
  logic [63:0] stream_next    [2048];
  logic        stream_pending [2048];
  logic [63:0] stream_flipped [2048];
  longint      stream_changed [2048];
  logic [63:0] domain_owner   [1024];
  logic [63:0] domain_next    [1024];
  logic        domain_pending [1024];
  logic [63:0] domain_flipped [1024];
  longint      domain_changed [1024];

  // FAILURE
  function automatic void fail(input string reason);
    $display("BENCH FAIL %s at core cycle %0d (%0t): %s", test_name, core_cycle, $realtime, reason);
    $finish;
  endfunction

  function automatic void note(input string text);
    $display("note %s: %s", test_name, text);
  endfunction

  // ADDRESSES
  function automatic int ring_entries(input int g);
    return 1 << g_size_code[g];
  endfunction

  function automatic logic [14:0] ring_mask(input int g);
    return 15'((1 << g_size_code[g]) - 1);
  endfunction

  function automatic logic [47:0] entry_address(input int g, input logic [14:0] index);
    return g_base[g] | (48'(index & ring_mask(g)) << 4);
  endfunction

  function automatic logic [14:0] pair_of(input int g, input logic [14:0] index);
    return (index & ring_mask(g)) >> 1;
  endfunction

  function automatic logic [47:0] make_base(input int g, input int size_code);
    logic [19:0] offset;
    offset = 20'($urandom) & ~20'((1 << (size_code + 4)) - 1);
    return {BASE_HIGH, 6'(g), offset};
  endfunction

  // VERDICT
  function automatic logic [3:0] fixed_cause(input logic [127:0] command, input logic [1:0] fetch_response);
    if (fetch_response != 2'b00)
      return CAUSE_FETCH;
    if (command[7:0] < 8'h01 || command[7:0] > 8'h06)
      return CAUSE_OPCODE;
    if (command[15:8] != 8'd0 || command[31:27] != 5'd0 || command[63:42] != 22'd0)
      return CAUSE_RESERVED;
    return CAUSE_NONE;
  endfunction

  function automatic logic stream_may_own(input int g, input int s);
    return stream_owner[s][g] || (stream_pending[s] && stream_next[s][g]);
  endfunction

  // A row that changed after the command was written may have been looked up
  // either way, since the trap port can lag the lookup by a long time.
  function automatic logic stream_may_lack(input int g, input int s, input longint written);
    return !stream_owner[s][g] || (stream_pending[s] && !stream_next[s][g])
           || (stream_flipped[s][g] && stream_changed[s] >= written);
  endfunction

  function automatic logic domain_may_own(input int g, input int d);
    return domain_owner[d][g] || (domain_pending[d] && domain_next[d][g]);
  endfunction

  function automatic logic domain_may_lack(input int g, input int d, input longint written);
    return !domain_owner[d][g] || (domain_pending[d] && !domain_next[d][g])
           || (domain_flipped[d][g] && domain_changed[d] >= written);
  endfunction

  function automatic logic [127:0] command_at(input int g, input logic [14:0] index);
    return u_fabric.peek(entry_address(g, index));
  endfunction

  function automatic logic [1:0] fetch_response_at(input int g, input logic [14:0] index);
    return u_fabric.poisoned(entry_address(g, index));
  endfunction

  longint written_cycle [longint unsigned];  // by entry address, when the bench wrote it

  task automatic store_command(input int g, input logic [14:0] index, input logic [127:0] command);
    u_fabric.store(entry_address(g, index), command);
    written_cycle[longint'(entry_address(g, index) >> 4)] = core_cycle;
  endtask

  function automatic longint written_at(input int g, input logic [14:0] index);
    longint unsigned key = longint'(entry_address(g, index) >> 4);
    if (written_cycle.exists(key))
      return written_cycle[key];
    return 0;
  endfunction

  // The command at index may leave at cmd_ under some order of the bitmap writes in flight.
  function automatic logic may_leave(input int g, input logic [14:0] index);
    logic [127:0] command = command_at(g, index);
    if (fixed_cause(command, fetch_response_at(g, index)) != CAUSE_NONE)
      return 1'b0;
    return stream_may_own(g, int'(command[26:16])) && domain_may_own(g, int'(command[41:32]));
  endfunction

  // The command at index may trap with cause.
  function automatic logic may_trap(input int g, input logic [14:0] index, input logic [3:0] cause);
    logic [127:0] command = command_at(g, index);
    logic [3:0]   fixed = fixed_cause(command, fetch_response_at(g, index));
    int s = int'(command[26:16]);
    int d = int'(command[41:32]);
    longint written = written_at(g, index);
    if (fixed != CAUSE_NONE)
      return cause == fixed;
    if (cause == CAUSE_STREAM)
      return stream_may_lack(g, s, written);
    if (cause == CAUSE_DOMAIN)
      return stream_may_own(g, s) && domain_may_lack(g, d, written);
    return 1'b0;
  endfunction

  // Every command from next to tail leaves for certain.
  function automatic logic guest_clean(input int g);
    logic [14:0] index = g_next[g];
    while (index != g_posted[g]) begin
      if (may_trap(g, index, CAUSE_STREAM) || may_trap(g, index, CAUSE_DOMAIN) || !may_leave(g, index))
        return 1'b0;
      index++;
    end
    return 1'b1;
  endfunction

  // COMMANDS
  function automatic int pick_stream(input int g, input logic owned);
    int s;
    for (int tries = 0; tries < 64; tries++) begin
      s = owned ? int'($urandom_range(POOL_STREAMS - 1)) : int'($urandom_range(2047));
      if (stream_owner[s][g] == owned && !stream_pending[s])
        return s;
    end
    return -1;
  endfunction

  function automatic int pick_domain(input int g, input logic owned);
    int d;
    for (int tries = 0; tries < 64; tries++) begin
      d = owned ? int'($urandom_range(POOL_DOMAINS - 1)) : int'($urandom_range(1023));
      if (domain_owner[d][g] == owned && !domain_pending[d])
        return d;
    end
    return -1;
  endfunction

  // Kinds: 0 legal, 1 opcode, 2 reserved, 3 stream, 4 domain, 5 opcode and
  // reserved, 6 reserved and stream, 7 stream and domain.
  function automatic logic [127:0] make_command(input int g, input logic [14:0] index, input int kind);
    logic [127:0] command;
    int s;
    int d;
    int field;
    command = '0;
    command[7:0] = 8'(1 + $urandom_range(5));
    s = pick_stream(g, 1'b1);
    d = pick_domain(g, 1'b1);
    if (s < 0 || d < 0)
      return '0;
    if (kind == 3 || kind == 6 || kind == 7)
      s = pick_stream(g, 1'b0);
    if (kind == 4 || kind == 7)
      d = pick_domain(g, 1'b0);
    if (s < 0 || d < 0)
      return '0;
    command[26:16] = 11'(s);
    command[41:32] = 10'(d);
    if (kind == 1 || kind == 5)
      command[7:0] = ($urandom_range(1) == 0) ? 8'h00 : 8'(7 + $urandom_range(248));
    if (kind == 2 || kind == 5 || kind == 6) begin
      field = int'($urandom_range(2));
      if (field == 0)
        command[8 + $urandom_range(7)] = 1'b1;
      else if (field == 1)
        command[27 + $urandom_range(4)] = 1'b1;
      else
        command[42 + $urandom_range(21)] = 1'b1;
    end
    command[127:64] = {g_generation[g], 2'b00, 6'(g), 1'b0, index, $urandom};
    return command;
  endfunction

  // Writes count commands after the last posted tail and queues the doorbell.
  // A kind of 8 poisons the first aligned pair of the batch with an error response.
  task automatic post(input int g, input int count, input int kind_first);
    logic [14:0] index;
    logic [127:0] command;
    int kind;
    for (int k = 0; k < count; k++) begin
      index = g_posted[g] + 15'(k);
      kind = (k == 0 && kind_first < 8) ? kind_first : 0;
      command = make_command(g, index, kind);
      if (command == '0)
        command = make_command(g, index, 0);
      if (command == '0)
        fail($sformatf("guest %0d owns nothing in the pools", g));
      store_command(g, index, command);
      if (index[0] == 1'b0) begin
        if (kind_first == 8 && k + 1 < count && k < 2)
          u_fabric.set_poison(entry_address(g, index), ($urandom_range(1) == 0) ? 2'b10 : 2'b11);
        else
          u_fabric.set_poison(entry_address(g, index), 2'b00);
      end
    end
    g_posted[g] = g_posted[g] + 15'(count);
    db_queue.push_back({6'(g), g_posted[g]});
  endtask

  task automatic post_raw_doorbell(input int g, input logic [14:0] tail);
    db_queue.push_back({6'(g), tail});
  endtask

  // Waits until guest g can take count more commands and still keep the one
  // free entry of the traffic. Writing past it would replace a command that
  // the guest has not yet sent, and the checks would expect the new one.
  task automatic wait_room(input int g, input int count);
    while (int'(g_posted[g] - g_next[g]) + count > ring_entries(g) - 1)
      @(posedge core_clk);
  endtask

  // FETCH ORDER
  // While order_watch is set, each AR handshake is checked against the round
  // robin of the fetch pick: no guest between the last one read and this one
  // may still have commands to fetch. The first order_skip handshakes may
  // come from picks made before every guest had its doorbell, and the check
  // stops once fewer than eight guests wait, where the grant interval of a
  // guest can hide it from a pick.
  logic order_watch;
  int   order_last;
  int   order_skip;
  int   order_checked;

  function automatic logic fetch_waiting(input int g);
    return g_enabled[g] && !g_stopped[g] && g_fetch[g] != g_tail[g];
  endfunction

  function automatic void order_step(input int g);
    int waiting = 0;
    for (int c = 0; c < NUM_GUESTS; c++)
      if (fetch_waiting(c))
        waiting++;
    if (order_skip > 0) begin
      order_skip--;
    end else if (order_last >= 0 && waiting >= 8) begin
      for (int c = (order_last + 1) % NUM_GUESTS; c != g; c = (c + 1) % NUM_GUESTS)
        if (fetch_waiting(c))
          fail($sformatf("read of guest %0d after guest %0d, but guest %0d between them has commands to fetch",
                         g, order_last, c));
      order_checked++;
    end
    order_last = g;
  endfunction

  // MONITORS
  logic        cmd_held;
  logic [1:0]  cmd_held_valid;
  logic [255:0] cmd_held_data;
  logic [11:0] cmd_held_guest;
  logic        trap_held;
  logic [9:0]  trap_held_value;
  logic        ar_waiting;
  int          core_ready_wait;

  task automatic clear_core_model();
    for (int g = 0; g < 64; g++) begin
      g_enabled[g] = 1'b0;
      g_stopped[g] = 1'b0;
      g_trap_cause[g] = CAUSE_NONE;
      g_trap_cycle[g] = 0;
      g_resuming[g] = 1'b0;
      g_tail[g] = '0;
      g_posted[g] = '0;
      g_next[g] = '0;
      g_fetch[g] = '0;
      g_fetch_partial[g] = 1'b0;
      g_tail_trap[g] = 1'b0;
      g_tail_trap_value[g] = '0;
      g_tail_trap_head[g] = '0;
      g_reads[g] = 0;
      g_disabled_cycle[g] = -100000;
      g_last_beat[g] = 0;
      g_busy[g] = 1'b0;
      g_race[g] = 1'b0;
    end
    for (int i = 0; i < 32; i++)
      id_valid[i] = 1'b0;
    for (int s = 0; s < 2048; s++) begin
      stream_owner[s] = '0;
      stream_next[s] = '0;
      stream_pending[s] = 1'b0;
      stream_flipped[s] = '0;
      stream_changed[s] = core_cycle;
    end
    for (int d = 0; d < 1024; d++) begin
      domain_owner[d] = '0;
      domain_next[d] = '0;
      domain_pending[d] = 1'b0;
      domain_flipped[d] = '0;
      domain_changed[d] = core_cycle;
    end
    trap_work.delete();
    db_queue.delete();
    exp_doorbells_dropped = 0;
    exp_beats_dropped = 0;
`ifdef CFE_LATENCY_PROBE
    latency_reset();
`endif
  endtask

  initial begin
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    watchdog_cycles = 60000;
    core_phase = 0;
    core_phase_age = 0;
    commands_left = 0;
    traps_seen = 0;
    cmd_ready_mode = 0;
    cmd_ready_percent = 100;
    trap_ready_mode = 0;
    trap_ready_percent = 100;
    stretch_count = 0;
    trap_stretch_count = 0;
    auto_handle = 1'b1;
    handler_busy = 1'b0;
    db_first_cycle = 1'b0;
    leave_count_window = 0;
    counting = 1'b0;
    last_leave_cycle = 0;
    pair_watch = 1'b0;
    pair_first_cycle = -1;
    pair_last_cycle = -1;
    db_burst = 1'b0;
    db_last_cycle = 0;
    db_transfers = 0;
    ar_watch_guest = -1;
    order_watch = 1'b0;
    order_last = -1;
    order_skip = 0;
    order_checked = 0;
    race_on = 1'b0;
    race_stream = 1'b0;
    race_stream_count = 0;
    race_address = '0;
    race_request_edge = -1;
    race_low_edge = -1;
    trap_pulse_edge = -1;
    last_trap_edge = -1;
    first_order_edge = -1;
    cmd_held = 1'b0;
    cmd_held_valid = '0;
    cmd_held_data = '0;
    cmd_held_guest = '0;
    trap_held = 1'b0;
    trap_held_value = '0;
    ar_waiting = 1'b0;
    core_ready_wait = 320;
    for (int g = 0; g < 64; g++) begin
      g_base[g] = make_base(g, 14);
      g_size_code[g] = 4'd3;
      g_generation[g] = 8'(g);
      g_traffic[g] = 1'b0;
      id_guest[g % 32] = '0;
    end
    fabric_latency_min = 8;
    fabric_latency_max = 30;
    fabric_arready_percent = 100;
    fabric_slow_guests = '0;
    fabric_slow_ids = '0;
    fabric_slow_latency = 200;
    fabric_hold = 1'b0;
    ring_foreign_percent = 0;
    ring_out_ready_percent = 100;
    ring_timeout = 3000;
    db_valid = 1'b0;
    db_guest = '0;
    db_tail = '0;
    cmd_ready = 1'b0;
    trap_ready = 1'b0;
    rr_node_id = 2'd2;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    clear_core_model();
  end

`ifdef CFE_LATENCY_PROBE
  // BUFFER TO PIN LATENCY
  // The buffer read is taken from the command buffer's dispatch port inside
  // the design, so this section is built by make sim alone. Sign-off runs the
  // bench on flattened netlists, where no such name exists. A read counts in
  // the cycle in which the bank's data leaves the buffer (stage 0), and a
  // command counts at the pins in the cycle of its transfer at cmd_ or
  // trap_. Reads are keyed by guest and ring index, and a later read of the
  // same key replaces an earlier one that was discarded.
  localparam int LATENCY_LIMIT = 8;
  localparam int CONFLICT_WINDOW = 8;     // cycles before a read in which a conflicting pair delays it
  localparam int CMD_DRAIN_WINDOW = 32;   // output queue drain after a held cmd_ transfer
  localparam int TRAP_DRAIN_WINDOW = 64;  // one trap a cycle from the 64-entry trap queue

  longint latency_read [int];
  logic   latency_near_conflict [int];
  longint latency_conflict_cycle;
  longint latency_write_cycle;
  longint latency_cmd_hold_cycle;
  longint latency_trap_hold_cycle;
  logic   latency_write_open;
  longint latency_cmd_max;
  longint latency_trap_max;
  longint latency_commands;
  longint latency_traps;
  longint latency_skip_conflict;
  longint latency_skip_write;
  longint latency_skip_pressure;
  longint latency_lost;

  initial begin
    latency_conflict_cycle = -1000;
    latency_write_cycle = -1000;
    latency_cmd_hold_cycle = -1000;
    latency_trap_hold_cycle = -1000;
    latency_write_open = 1'b0;
    latency_cmd_max = 0;
    latency_trap_max = 0;
    latency_commands = 0;
    latency_traps = 0;
    latency_skip_conflict = 0;
    latency_skip_write = 0;
    latency_skip_pressure = 0;
    latency_lost = 0;
  end

  function automatic int latency_key(input logic [5:0] g, input logic [14:0] index);
    return int'(g) * 32768 + int'(index);
  endfunction

  // Same stream bank at another row, or same domain bank at another row. A
  // command that traps in decode reads no bank, but it is counted here as
  // well, which only widens the exclusion.
  function automatic logic pair_conflicts(input logic [127:0] older, input logic [127:0] younger);
    return (older[18:16] == younger[18:16] && older[26:19] != younger[26:19])
        || (older[33:32] == younger[33:32] && older[41:34] != younger[41:34]);
  endfunction

  // Own ownership writes, seen on the ring ports from request to response.
  // The node runs one own request at a time, so any own response ends one.
  always @(posedge rr_clk) begin
    if (rr_out_valid && rr_out_ready && rr_out_data[87:84] == 4'ha && rr_out_data[81:80] == rr_node_id)
      latency_write_open = 1'b0;
    if (rr_in_valid && rr_in_ready && rr_in_data[87:84] == 4'h2 && rr_in_data[81:80] == rr_node_id
        && rr_in_data[79:64] < 16'h0c00)
      latency_write_open = 1'b1;
  end

  task automatic latency_note_read(input logic [5:0] g, input logic [14:0] index, input longint cycle);
    int key = latency_key(g, index);
    if (latency_read.exists(key))
      latency_lost++;
    latency_read[key] = cycle;
    latency_near_conflict[key] = latency_conflict_cycle >= cycle - CONFLICT_WINDOW;
  endtask

  task automatic monitor_latency();
    logic [5:0]  g;
    logic [14:0] index;
    longint      cycle;
    if (latency_write_open)
      latency_write_cycle = core_cycle;
    if (cmd_valid[0] && !cmd_ready)
      latency_cmd_hold_cycle = core_cycle;
    if (trap_valid && !trap_ready)
      latency_trap_hold_cycle = core_cycle;
    if (!`CFE_CORE.u_cmdbuf.dispatch_valid)
      return;
    g = `CFE_CORE.u_cmdbuf.dispatch_guest;
    index = `CFE_CORE.u_cmdbuf.dispatch_index;
    cycle = core_cycle + 1;
    if (`CFE_CORE.u_cmdbuf.dispatch_count == 2'd2 && pair_conflicts(command_at(g, index), command_at(g, index + 15'd1)))
      latency_conflict_cycle = cycle;
    latency_note_read(g, index, cycle);
    if (`CFE_CORE.u_cmdbuf.dispatch_count == 2'd2)
      latency_note_read(g, index + 15'd1, cycle);
  endtask

  // Every command outside the exclusions, validated or trapped, is held to
  // the limit by an assertion here. The figure also goes to
  // scripts/check_latency.py.
  task automatic latency_at_pins(input logic [5:0] g, input logic [14:0] index, input logic trapped,
                                 input logic ambiguous);
    int     key = latency_key(g, index);
    longint read_cycle;
    longint cycles;
    if (ambiguous) begin
      latency_skip_write++;
      return;
    end
    if (!latency_read.exists(key))
      fail($sformatf("guest %0d index %0d at the %s port without a read from its command buffer",
                     g, index, trapped ? "trap" : "cmd"));
    read_cycle = latency_read[key];
    cycles = core_cycle - read_cycle;
    if (latency_near_conflict[key])
      latency_skip_conflict++;
    else if (latency_write_cycle >= read_cycle - CONFLICT_WINDOW)
      latency_skip_write++;
    else if (latency_cmd_hold_cycle >= read_cycle - CMD_DRAIN_WINDOW
             || (trapped && latency_trap_hold_cycle >= read_cycle - TRAP_DRAIN_WINDOW))
      latency_skip_pressure++;
    else begin
      buffer_to_pins: assert (cycles <= LATENCY_LIMIT)
        else $error("guest %0d index %0d reached %s %0d cycles after its buffer read in cycle %0d, above %0d",
                    g, index, trapped ? "trap_" : "cmd_", cycles, read_cycle, LATENCY_LIMIT);
      if (trapped) begin
        latency_traps++;
        if (cycles > latency_trap_max)
          latency_trap_max = cycles;
      end else begin
        latency_commands++;
        if (cycles > latency_cmd_max)
          latency_cmd_max = cycles;
      end
    end
    latency_read.delete(key);
    latency_near_conflict.delete(key);
  endtask

  task automatic latency_reset();
    latency_lost += latency_read.size();
    latency_read.delete();
    latency_near_conflict.delete();
  endtask

  task automatic latency_report();
    latency_lost += latency_read.size();
    note($sformatf("buffer to pin: %0d validated, at most %0d cycles to cmd_; %0d trapped, at most %0d cycles to trap_",
                   latency_commands, latency_cmd_max, latency_traps, latency_trap_max));
    note($sformatf("buffer to pin: left out %0d after a bank conflict, %0d near an ownership write, %0d after back-pressure; %0d reads discarded or lost to a reset",
                   latency_skip_conflict, latency_skip_write, latency_skip_pressure, latency_lost));
    $display("FIGURE buffer_to_pin_max_cycles %0d", latency_cmd_max > latency_trap_max ? latency_cmd_max : latency_trap_max);
    $display("FIGURE buffer_to_pin_commands %0d", latency_commands + latency_traps);
  endtask

  // DESIGN STATE CHECKS
  // Like the latency probe, these read guest and trap state inside the
  // design, so make sim alone builds them. They sample at the falling edge,
  // after every register of the rising edge has settled, and are idle until
  // the core has been through a reset.
  localparam int OUTPUT_CREDITS = 22;

  logic        probe_armed    [NUM_GUESTS];   // stopped by a command trap, record written
  logic [14:0] probe_index    [NUM_GUESTS];
  logic [4:0]  probe_pipeline [NUM_GUESTS];
  logic        probe_stopped  [NUM_GUESTS];
  int          probe_pipeline_max;

  initial begin
    probe_pipeline_max = 0;
    for (int g = 0; g < NUM_GUESTS; g++) begin
      probe_armed[g] = 1'b0;
      probe_index[g] = '0;
      probe_pipeline[g] = '0;
      probe_stopped[g] = 1'b0;
    end
  end

  function automatic logic probe_on();
    return core_phase >= 2;
  endfunction

  always @(negedge core_clk) begin
    logic [4:0] pipeline;
    logic       stopped;
    logic       recorded;
    int         change;
    if (!probe_on()) begin
      for (int g = 0; g < NUM_GUESTS; g++) begin
        probe_armed[g] = 1'b0;
        probe_pipeline[g] = '0;
        probe_stopped[g] = 1'b0;
      end
    end else begin
      for (int g = 0; g < NUM_GUESTS; g++) begin
        pipeline = `CFE_CORE.u_guest.in_pipeline[g];
        stopped = `CFE_CORE.u_guest.stopped[g];

        // In-pipeline count: at most the output credits, and it moves by at
        // most two up (one pair) or five down (two leaves, two discards and
        // the trapping command), so a wrap of the five bits shows.
        change = int'(pipeline) - int'(probe_pipeline[g]);
        pipeline_never_wraps: assert (int'(pipeline) <= OUTPUT_CREDITS && change >= -5 && change <= 2)
          else $error("guest %0d in-pipeline count went from %0d to %0d (output credits %0d)",
                      g, probe_pipeline[g], pipeline, OUTPUT_CREDITS);
        if (int'(pipeline) > probe_pipeline_max)
          probe_pipeline_max = int'(pipeline);

        // Head at the trapping command once the older commands have left
        if (probe_armed[g] && probe_stopped[g] && !stopped)
          probe_armed[g] = 1'b0;
        recorded = `CFE_CORE.u_trap.record_valid && int'(`CFE_CORE.u_trap.record_guest) == g
                   && `CFE_CORE.u_trap.record_cause != CAUSE_TAIL;
        if (recorded) begin
          probe_armed[g] = 1'b1;
          probe_index[g] = `CFE_CORE.u_trap.record_index;
        end
        if (probe_armed[g] && pipeline == 5'd0 && (recorded || probe_pipeline[g] != 5'd0))
          head_at_trap_index: assert (`CFE_CORE.u_guest.head_ptr[g] == probe_index[g])
            else $error("guest %0d: head %0d when its in-pipeline count reached zero, trap record index %0d",
                        g, `CFE_CORE.u_guest.head_ptr[g], probe_index[g]);

        probe_pipeline[g] = pipeline;
        probe_stopped[g] = stopped;
      end
    end
  end

  // No beat fills a slot of a guest that is disabled or stopped
  for (genvar g = 0; g < NUM_GUESTS; g++) begin : g_slot_check
    always @(negedge core_clk)
      if (probe_on())
        no_fill_when_not_running: assert (`CFE_CORE.u_guest.g_guest[g].slot_valid_q == 8'd0
                                          || (`CFE_CORE.u_guest.enabled[g] && !`CFE_CORE.u_guest.stopped[g]))
          else $error("guest %0d: slot valid bits %b while enabled %b and stopped %b", g,
                      `CFE_CORE.u_guest.g_guest[g].slot_valid_q, `CFE_CORE.u_guest.enabled[g], `CFE_CORE.u_guest.stopped[g]);
  end
`endif

  // CORE DOMAIN MONITOR
  // All checks of the core side run here in a fixed order at each edge, on
  // the values that the design drove before the edge.
  always @(posedge core_clk) begin
    core_cycle = core_cycle + 1;
    if (core_cycle > watchdog_cycles)
      fail($sformatf("watchdog: run longer than %0d cycles", watchdog_cycles));

    // RESET PHASES
    if (!rst_core_n) begin
      if (core_phase != 1) begin
        core_phase = 1;
        core_phase_age = 0;
      end
    end else if (core_phase == 1) begin
      core_phase = 2;
      core_phase_age = 0;
    end
    core_phase_age++;

    if (core_phase == 1 && core_phase_age > 4) begin
      if (db_ready || axi_arvalid || axi_rready || cmd_valid != 2'b00 || trap_valid)
        fail($sformatf("port active in core reset: db_ready %b arvalid %b rready %b cmd_valid %b trap_valid %b",
                       db_ready, axi_arvalid, axi_rready, cmd_valid, trap_valid));
    end
    if (core_phase == 2) begin
      if (axi_arvalid || cmd_valid != 2'b00 || trap_valid)
        fail("arvalid, cmd_valid or trap_valid high while the bitmaps clear");
      if (db_ready) begin
        if (core_phase_age < 256)
          fail($sformatf("db_ready rose %0d cycles after reset, before the 256-cycle bitmap clear", core_phase_age));
        core_phase = 3;
        core_phase_age = 0;
      end else if (core_phase_age > core_ready_wait) begin
        fail($sformatf("db_ready still low %0d cycles after reset", core_phase_age));
      end
    end

    // A doorbell is judged before the commands that leave at the same edge,
    // since the design may count either first.
    if (core_phase == 3) begin
      drive_doorbell();
      monitor_ar();
      monitor_r();
      monitor_cmd();
      monitor_trap();
`ifdef CFE_LATENCY_PROBE
      monitor_latency();
`endif
    end else begin
      cmd_held = 1'b0;
      trap_held = 1'b0;
      ar_waiting = 1'b0;
      if (db_first_cycle && rst_core_n && db_queue.size() != 0) begin
        db_valid <= 1'b1;
        db_guest <= db_queue[0][20:15];
        db_tail <= db_queue[0][14:0];
      end else begin
        db_valid <= 1'b0;
      end
    end
    drive_ready();
  end

  // AR MONITOR
  task automatic monitor_ar();
    logic [5:0]  g;
    logic [14:0] pair;
    logic [14:0] f;
    logic [14:0] available;
    logic        first_offer;
    first_offer = axi_arvalid && !ar_waiting;
    ar_waiting = axi_arvalid && !axi_arready;
    if (!axi_arvalid)
      return;
    g = axi_araddr[25:20];
    if (axi_araddr[47:26] != BASE_HIGH)
      fail($sformatf("AR address %h outside every ring", axi_araddr));
    if (first_offer) begin
      if (!g_enabled[g] && core_cycle - g_disabled_cycle[g] > 40)
        fail($sformatf("AR for guest %0d, which is disabled", g));
      if (g_stopped[g] && !g_resuming[g] && core_cycle - g_trap_cycle[g] > 40)
        fail($sformatf("AR for guest %0d, which is stopped", g));
    end
    if (!axi_arready)
      return;
    if ((axi_araddr & ~48'((1 << (g_size_code[g] + 4)) - 1)) != g_base[g])
      fail($sformatf("AR address %h outside the ring of guest %0d (base %h, %0d entries)",
                     axi_araddr, g, g_base[g], ring_entries(g)));
    if (int'(g) == ar_watch_guest)
      ar_log.push_back(core_cycle);
    if (order_watch)
      order_step(int'(g));
    id_guest[axi_arid] = g;
    id_valid[axi_arid] = 1'b1;
    g_reads[g]++;
    if (!g_enabled[g])
      return;
    pair = 15'(axi_araddr[19:5]) & (ring_mask(g) >> 1);
    f = g_fetch[g];
    if (g_fetch_partial[g] && pair == pair_of(g, f - 15'd2)) begin
      g_fetch_partial[g] = 1'b0;
    end else if (pair == pair_of(g, f)) begin
      available = g_tail[g] - f;
      if (available == 15'd0 || available > 15'(ring_entries(g)))
        fail($sformatf("AR for guest %0d index %0d, beyond tail %0d", g, f, g_tail[g]));
      if (f[0] || available == 15'd1) begin
        g_fetch[g] = f + 15'd1;
        g_fetch_partial[g] = 1'b0;
      end else begin
        g_fetch[g] = f + 15'd2;
        g_fetch_partial[g] = 1'b1;
      end
    end else begin
      fail($sformatf("AR for guest %0d pair %0d (address %h), expected the pair of index %0d",
                     g, pair, axi_araddr, f));
    end
  endtask

  // R MONITOR
  task automatic monitor_r();
    logic [5:0] g;
    if (!(axi_rvalid && axi_rready))
      return;
    if (!axi_rlast)
      fail("beat without rlast");
    if (!id_valid[axi_rid]) begin
      exp_beats_dropped++;
      return;
    end
    g = id_guest[axi_rid];
    id_valid[axi_rid] = 1'b0;
    g_reads[g]--;
    g_last_beat[g] = core_cycle;
  endtask

  // COMMAND SINK
  task automatic command_left(input logic [5:0] g, input logic [127:0] data);
    logic [127:0] expected;
    if (int'(g) >= NUM_GUESTS)
      fail($sformatf("command of guest %0d, at or above NUM_GUESTS", g));
    if (g_next[g] == g_tail[g])
      fail($sformatf("command %h of guest %0d left beyond its tail %0d", data, g, g_tail[g]));
    expected = command_at(g, g_next[g]);
    if (data != expected)
      fail($sformatf("guest %0d index %0d: command %h left, expected %h", g, g_next[g], data, expected));
    if (!may_leave(g, g_next[g]))
      fail($sformatf("guest %0d index %0d: illegal command %h left (cause %0d)",
                     g, g_next[g], data, fixed_cause(data, fetch_response_at(g, g_next[g]))));
    if (model_entry_known(g_next[g]) && model_cause[g][g_next[g][5:0]] != CAUSE_NONE)
      fail($sformatf("guest %0d index %0d left, the model expects cause %0d", g, g_next[g], model_cause[g][g_next[g][5:0]]));
`ifdef CFE_LATENCY_PROBE
    latency_at_pins(g, g_next[g], 1'b0, 1'b0);
`endif
    g_next[g]++;
    commands_left++;
    last_leave_cycle = core_cycle;
  endtask

  task automatic monitor_cmd();
    if (cmd_held) begin
      if (cmd_valid != cmd_held_valid
          || cmd_data[127:0] != cmd_held_data[127:0] || cmd_guest[5:0] != cmd_held_guest[5:0]
          || (cmd_held_valid[1] && (cmd_data[255:128] != cmd_held_data[255:128] || cmd_guest[11:6] != cmd_held_guest[11:6])))
        fail("cmd_ outputs changed while cmd_ready was low");
    end
    if (cmd_valid[1] && !cmd_valid[0])
      fail("cmd_valid[1] without cmd_valid[0]");
    if (cmd_valid[0] && cmd_ready) begin
      command_left(cmd_guest[5:0], cmd_data[127:0]);
      if (cmd_valid[1])
        command_left(cmd_guest[11:6], cmd_data[255:128]);
      if (counting)
        leave_count_window += cmd_valid[1] ? 2 : 1;
      if (pair_watch) begin
        if (!cmd_valid[1])
          fail($sformatf("single command of guest %0d left while buffered pairs wait", cmd_guest[5:0]));
        if (pair_first_cycle < 0)
          pair_first_cycle = core_cycle;
        pair_last_cycle = core_cycle;
      end
    end
    cmd_held = cmd_valid[0] && !cmd_ready;
    cmd_held_valid = cmd_valid;
    cmd_held_data = cmd_data;
    cmd_held_guest = cmd_guest;
  endtask

  // TRAP SINK
  task automatic trap_taken(input logic [5:0] g, input logic [3:0] cause);
    logic [14:0] index;
    logic        found;
    if (int'(g) >= NUM_GUESTS)
      fail($sformatf("trap of guest %0d, at or above NUM_GUESTS", g));
    if (g_stopped[g])
      fail($sformatf("second trap of guest %0d (cause %0d) before resume", g, cause));
    if (cause == CAUSE_TAIL) begin
      if (!g_tail_trap[g])
        fail($sformatf("TAIL trap of guest %0d without an out-of-range doorbell", g));
      g_tail_trap[g] = 1'b0;
    end else begin
      // A command trap that wins the race drops the doorbell, which is counted
      if (g_tail_trap[g] && g_race[g]) begin
        g_tail_trap[g] = 1'b0;
        exp_doorbells_dropped++;
      end
      if (g_tail_trap[g])
        fail($sformatf("trap cause %0d of guest %0d, expected TAIL", cause, g));
      // The trapping command is the first at or after the next expected one
      // that can trap with this cause, and every command before it can leave.
      index = g_next[g];
      found = 1'b0;
      while (index != g_tail[g] && !found) begin
        if (may_trap(g, index, cause))
          found = 1'b1;
        else if (!may_leave(g, index))
          break;
        else
          index++;
      end
      if (!found)
        fail($sformatf("trap of guest %0d with cause %0d, but no pending command from index %0d to tail %0d can trap so",
                       g, cause, g_next[g], g_tail[g]));
`ifdef CFE_LATENCY_PROBE
      // A trap under an ownership write in flight may belong to an older
      // command than the first that may trap, so it is left out.
      latency_at_pins(g, index, 1'b1, may_leave(g, index));
`endif
    end
    g_stopped[g] = 1'b1;
    g_trap_cause[g] = cause;
    g_trap_cycle[g] = core_cycle;
    traps_seen++;
    if (auto_handle)
      trap_work.push_back(int'(g));
  endtask

  task automatic monitor_trap();
    if (trap_held && (!trap_valid || {trap_guest, trap_cause} != trap_held_value))
      fail("trap_ outputs changed while trap_ready was low");
    if (trap_valid && trap_ready) begin
      last_trap_edge = core_cycle;
      if (trap_order.size() != 0) begin
        if ({trap_guest, trap_cause} != trap_order[0])
          fail($sformatf("trap of guest %0d cause %0d at the port, expected guest %0d cause %0d in trap order",
                         trap_guest, trap_cause, trap_order[0][9:4], trap_order[0][3:0]));
        void'(trap_order.pop_front());
        if (first_order_edge < 0)
          first_order_edge = core_cycle;
      end
      trap_taken(trap_guest, trap_cause);
    end
    trap_held = trap_valid && !trap_ready;
    trap_held_value = {trap_guest, trap_cause};
  endtask

  // DOORBELL DRIVER
  task automatic doorbell_accepted(input logic [5:0] g, input logic [14:0] tail);
    logic [14:0] d_new;
    logic [14:0] d_old;
    if (int'(g) >= NUM_GUESTS) begin
      exp_doorbells_dropped++;
      return;
    end
    if (!g_enabled[g])
      return;
    d_new = tail - g_next[g];
    d_old = g_tail[g] - g_next[g];
    if (d_old <= d_new && int'(d_new) <= ring_entries(g)) begin
      g_tail[g] = tail;
    end else if (g_stopped[g]) begin
      exp_doorbells_dropped++;
    end else if (g_tail_trap[g]) begin
      exp_doorbells_dropped++;
    end else begin
      g_tail_trap[g] = 1'b1;
      g_tail_trap_value[g] = tail;
      g_tail_trap_head[g] = g_next[g];
    end
  endtask

  task automatic drive_doorbell();
    if (race_on && race_low_edge < 0 && db_valid && !db_ready)
      race_low_edge = core_cycle;
    if (db_burst && db_valid && !db_ready)
      fail($sformatf("db_ready low under back-to-back doorbells of different guests (guest %0d waiting)", db_guest));
    if (db_valid && db_ready) begin
      doorbell_accepted(db_guest, db_tail);
      void'(db_queue.pop_front());
      db_first_cycle = 1'b0;
      db_last_cycle = core_cycle;
      db_transfers++;
    end
    if (db_queue.size() != 0) begin
      db_valid <= 1'b1;
      db_guest <= db_queue[0][20:15];
      db_tail <= db_queue[0][14:0];
    end else begin
      db_valid <= 1'b0;
    end
  endtask

  // READY PATTERNS
  task automatic drive_ready();
    logic next_cmd_ready;
    logic next_trap_ready;
    case (cmd_ready_mode)
      0: next_cmd_ready = 1'b1;
      1: next_cmd_ready = int'($urandom_range(99)) < cmd_ready_percent;
      2: begin
        if (stretch_count == 0)
          stretch_count = ($urandom_range(3) == 0) ? -int'(100 + $urandom_range(300)) : int'(20 + $urandom_range(200));
        if (stretch_count > 0) begin
          stretch_count--;
          next_cmd_ready = int'($urandom_range(99)) < cmd_ready_percent;
        end else begin
          stretch_count++;
          next_cmd_ready = 1'b0;
        end
      end
      default: next_cmd_ready = 1'b0;
    endcase
    case (trap_ready_mode)
      0: next_trap_ready = 1'b1;
      1: next_trap_ready = int'($urandom_range(99)) < trap_ready_percent;
      2: begin
        if (trap_stretch_count == 0)
          trap_stretch_count = ($urandom_range(1) == 0) ? -int'(200 + $urandom_range(600)) : int'(20 + $urandom_range(100));
        if (trap_stretch_count > 0) begin
          trap_stretch_count--;
          next_trap_ready = 1'b1;
        end else begin
          trap_stretch_count++;
          next_trap_ready = 1'b0;
        end
      end
      4: next_trap_ready = core_cycle == trap_pulse_edge - 1;
      default: next_trap_ready = 1'b0;
    endcase
    cmd_ready <= next_cmd_ready;
    trap_ready <= next_trap_ready;
  endtask

  // WAITS
  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(posedge rr_clk);
  endtask

  task automatic wait_core_ready();
    while (core_phase != 3)
      @(posedge core_clk);
  endtask

  // RING ACCESSES
  task automatic ring_access(input logic [3:0] op, input logic [15:0] address, input logic [63:0] data,
                             output logic [1:0] status, output logic [63:0] read_data);
    logic delivered;
    u_ring.access(op, address, data, status, read_data, delivered);
    if (!delivered)
      fail($sformatf("ring request %h to %h lost", op, address));
  endtask

  task automatic ring_read(input logic [15:0] address, output logic [63:0] data);
    logic [1:0] status;
    ring_access(OP_READ, address, '0, status, data);
    if (status != STATUS_OK)
      fail($sformatf("ring read of %h answered status %0d", address, status));
  endtask

  task automatic ring_expect(input logic [3:0] op, input logic [15:0] address, input logic [63:0] data,
                             input logic [1:0] expected);
    logic [1:0]  status;
    logic [63:0] read_data;
    ring_access(op, address, data, status, read_data);
    if (status != expected)
      fail($sformatf("ring op %h to %h data %h answered status %0d, expected %0d", op, address, data, status, expected));
    if (status != STATUS_OK && read_data != 64'd0)
      fail($sformatf("ring op %h to %h answered status %0d with data %h", op, address, status, read_data));
  endtask

  task automatic bitmap_write(input logic domain, input int id, input logic [63:0] value);
    logic [1:0]  status;
    logic [63:0] read_data;
    if (domain) begin
      domain_next[id] = value;
      domain_pending[id] = 1'b1;
    end else begin
      stream_next[id] = value;
      stream_pending[id] = 1'b1;
    end
    ring_access(OP_WRITE, domain ? 16'h0800 + 16'(id) : 16'(id), value, status, read_data);
    if (status != STATUS_OK)
      fail($sformatf("bitmap write %0d/%0d answered status %0d", domain, id, status));
    if (domain) begin
      domain_flipped[id] = domain_owner[id] ^ value;
      domain_owner[id] = value;
      domain_pending[id] = 1'b0;
      domain_changed[id] = core_cycle;
    end else begin
      stream_flipped[id] = stream_owner[id] ^ value;
      stream_owner[id] = value;
      stream_pending[id] = 1'b0;
      stream_changed[id] = core_cycle;
    end
  endtask

  // The pools: stream s and domain d of the pools are owned by most guests of mask.
  task automatic grant_pools(input logic [63:0] mask);
    logic [63:0] value;
    for (int s = 0; s < POOL_STREAMS; s++) begin
      value = '0;
      for (int g = 0; g < 64; g++)
        value[g] = mask[g] && ((g * 7 + s * 3) % 5 != 0);
      bitmap_write(1'b0, s, value);
    end
    for (int d = 0; d < POOL_DOMAINS; d++) begin
      value = '0;
      for (int g = 0; g < 64; g++)
        value[g] = mask[g] && ((g * 5 + d * 3) % 7 != 0);
      bitmap_write(1'b1, d, value);
    end
  endtask

  // GUEST CONTROL
  task automatic write_base(input int g, input int size_code, input logic [47:0] base);
    logic [1:0]  status;
    logic [63:0] read_data;
    ring_access(OP_WRITE, 16'h1000 + 16'(4 * g), {12'd0, 4'(size_code), base}, status, read_data);
    if (status != STATUS_OK)
      fail($sformatf("ring base write of guest %0d answered status %0d", g, status));
    g_size_code[g] = 4'(size_code);
    g_base[g] = base & ~48'((1 << (size_code + 4)) - 1);
  endtask

  task automatic control(input int g, input int op, output logic [1:0] status);
    logic [63:0] read_data;
    logic        was_stopped;
    g_busy[g] = 1'b1;
    was_stopped = g_stopped[g];
    if (op == 3) begin
      // Resume acts before its response crosses back, and the guest can trap
      // again by then, so the bench treats it as resumed until refused.
      g_resuming[g] = 1'b1;
      g_stopped[g] = 1'b0;
      g_fetch[g] = g_next[g];
      g_fetch_partial[g] = 1'b0;
    end
    ring_access(OP_WRITE, 16'h1003 + 16'(4 * g), 64'(op), status, read_data);
    if (status != STATUS_OK && status != STATUS_REFUSED)
      fail($sformatf("guest control %0d of guest %0d answered status %0d", op, g, status));
    if (op == 3 && status == STATUS_REFUSED)
      g_stopped[g] = was_stopped;
    if (status == STATUS_OK) begin
      case (op)
        1: begin
          g_enabled[g] = 1'b1;
          g_stopped[g] = 1'b0;
          g_tail[g] = '0;
          g_posted[g] = '0;
          g_next[g] = '0;
          g_fetch[g] = '0;
          g_fetch_partial[g] = 1'b0;
          g_tail_trap[g] = 1'b0;
          g_generation[g] = g_generation[g] + 8'd64;
        end
        2: begin
          g_enabled[g] = 1'b0;
          g_disabled_cycle[g] = core_cycle;
        end
        default: ;
      endcase
    end
    g_resuming[g] = 1'b0;
    g_busy[g] = 1'b0;
  endtask

  task automatic control_expect(input int g, input int op, input logic [1:0] expected);
    logic [1:0] status;
    control(g, op, status);
    if (status != expected)
      fail($sformatf("guest control %0d of guest %0d answered status %0d, expected %0d", op, g, status, expected));
  endtask

  task automatic head_write(input int g, input logic [14:0] head, input logic [1:0] expected);
    logic [1:0]  status;
    logic [63:0] read_data;
    ring_access(OP_WRITE, 16'h1001 + 16'(4 * g), 64'(head), status, read_data);
    if (status != expected)
      fail($sformatf("head write %0d of guest %0d answered status %0d, expected %0d", head, g, status, expected));
    if (status == STATUS_OK)
      g_next[g] = head;
  endtask

  task automatic setup_guest(input int g, input int size_code);
    write_base(g, size_code, make_base(g, size_code));
    control_expect(g, 1, STATUS_OK);
  endtask

  task automatic read_status(input int g, output logic [63:0] word);
    ring_read(16'h1002 + 16'(4 * g), word);
  endtask

  // Polls GUEST_STATUS until the guest has no read outstanding and nothing
  // in the pipeline.
  task automatic wait_drained(input int g, output logic [63:0] word);
    for (int tries = 0; tries < 60; tries++) begin
      read_status(g, word);
      if (!word[2] && word[15:12] == 4'd0 && word[20:16] == 5'd0)
        return;
      wait_core(30);
    end
    fail($sformatf("guest %0d still draining: status %h", g, word));
  endtask

  task automatic check_node_status(input logic exact);
    logic [63:0] word;
    ring_read(ADDR_NODE_STATUS, word);
    if (!word[0])
      fail("NODE_STATUS ready bit low in operation");
    if (exact) begin
      if (int'(word[47:32]) != exp_doorbells_dropped || word[8] != (exp_doorbells_dropped != 0))
        fail($sformatf("NODE_STATUS %h: dropped doorbells %0d, expected %0d", word, word[47:32], exp_doorbells_dropped));
      if (int'(word[31:16]) != exp_beats_dropped || word[9] != (exp_beats_dropped != 0))
        fail($sformatf("NODE_STATUS %h: dropped beats %0d, expected %0d", word, word[31:16], exp_beats_dropped));
    end
  endtask

  // TRAP HANDLER
  // Reads the record back and checks it, then skips the command (mode 0),
  // repairs it (1) or leaves it to be fetched again (2), and resumes.
  int handler_repair_percent;

  task automatic handle_trap(input int g, input int mode, input logic do_resume);
    logic [63:0]  status_word;
    logic [63:0]  pointers;
    logic [63:0]  info;
    logic [63:0]  low;
    logic [63:0]  high;
    logic [127:0] command;
    logic [3:0]   cause;
    logic [1:0]   status;
    g_busy[g] = 1'b1;
    cause = g_trap_cause[g];
    wait_drained(g, status_word);
    if (status_word[0] != g_enabled[g] || !status_word[1] || status_word[7:4] != cause || status_word[3]
        || (cause != CAUSE_TAIL && status_word[11:8] != 4'd0) || status_word[15:12] != 4'd0 || status_word[20:16] != 5'd0)
      fail($sformatf("GUEST_STATUS %h of trapped guest %0d (cause %0d)", status_word, g, cause));
    ring_read(16'h1001 + 16'(4 * g), pointers);
    if (pointers[14:0] != g_next[g] || pointers[30:16] != g_tail[g])
      fail($sformatf("RING_POINTERS %h of trapped guest %0d, expected head %0d tail %0d", pointers, g, g_next[g], g_tail[g]));
    ring_read(16'h2002 + 16'(4 * g), info);
    if (!info[63] || info[19:16] != cause)
      fail($sformatf("TRAP_INFO %h of guest %0d, expected a valid record with cause %0d", info, g, cause));
    if (cause == CAUSE_TAIL) begin
      if (info[34:20] != g_tail_trap_value[g] || (info[14:0] - g_tail_trap_head[g]) > (g_next[g] - g_tail_trap_head[g]))
        fail($sformatf("TRAP_INFO %h of guest %0d: rejected tail %0d and head from %0d to %0d expected",
                       info, g, g_tail_trap_value[g], g_tail_trap_head[g], g_next[g]));
    end else begin
      if (info[14:0] != g_next[g])
        fail($sformatf("TRAP_INFO %h of guest %0d: index %0d, expected %0d", info, g, info[14:0], g_next[g]));
      if (!may_trap(g, g_next[g], cause))
        fail($sformatf("guest %0d index %0d cannot trap with cause %0d", g, g_next[g], cause));
      if (model_entry_known(g_next[g]) && model_cause[g][g_next[g][5:0]] != cause)
        fail($sformatf("guest %0d index %0d trapped with cause %0d, the model expects %0d",
                       g, g_next[g], cause, model_cause[g][g_next[g][5:0]]));
      if (cause != CAUSE_FETCH) begin
        ring_read(16'h2000 + 16'(4 * g), low);
        ring_read(16'h2001 + 16'(4 * g), high);
        command = command_at(g, g_next[g]);
        if ({high, low} != command)
          fail($sformatf("trap record command %h of guest %0d, expected %h", {high, low}, g, command));
      end
    end
    if (g_enabled[g] && do_resume) begin
      if (cause != CAUSE_TAIL && mode != 2) begin
        if (mode == 1) begin
          command = make_command(g, g_next[g], 0);
          store_command(g, g_next[g], command);
          u_fabric.set_poison(entry_address(g, g_next[g]), 2'b00);
        end else begin
          head_write(g, g_next[g] + 15'd1, STATUS_OK);
        end
      end
      control(g, 3, status);
      if (status != STATUS_OK)
        fail($sformatf("resume of drained guest %0d refused", g));
    end
    g_busy[g] = 1'b0;
  endtask

  // The handler process is the only caller of handle_trap, because Verilator
  // copies a task with timing into every call site. Other callers queue a
  // request and wait for its sequence number.
  int handler_requested;
  int handler_done;

  task automatic handler_loop();
    int entry;
    forever begin
      while (trap_work.size() == 0)
        @(posedge core_clk);
      handler_busy = 1'b1;
      entry = trap_work.pop_front();
      if (entry < 64)
        entry = entry | ((int'($urandom_range(99)) < handler_repair_percent ? 1 : 0) << 8) | (1 << 12);
      handle_trap(entry & 63, (entry >> 8) & 3, entry[12]);
      if (entry[6])
        handler_done++;
      handler_busy = 1'b0;
    end
  endtask

  task automatic handle_now(input int g, input int mode, input logic do_resume);
    int ticket;
    handler_requested++;
    ticket = handler_requested;
    trap_work.push_back(g | 64 | (mode << 8) | (int'(do_resume) << 12));
    while (handler_done < ticket)
      @(posedge core_clk);
  endtask

  // TRAFFIC
  // Each cycle one guest of the traffic set may get a batch of commands. An
  // illegal command is placed now and then, and out-of-range doorbells go only
  // to guests that cannot stop for another reason.
  int traffic_illegal_per_mille;  // of batches
  int traffic_bad_doorbell_per_mille;
  int traffic_batch_max;
  int traffic_target;           // pending commands kept per guest
  logic traffic_on;

  task automatic traffic_step();
    int g;
    int pending;
    int room;
    int count;
    int kind;
    logic [14:0] bad_tail;
    if (db_queue.size() >= 2)
      return;
    g = int'($urandom_range(NUM_GUESTS - 1));
    if (!g_traffic[g] || !g_enabled[g] || g_busy[g])
      return;
    // One entry stays free, so that writing an even index never changes the
    // error response of a pair whose odd command from the last lap still waits.
    pending = int'(g_posted[g] - g_next[g]);
    room = ring_entries(g) - pending - 1;
    if (!g_stopped[g] && !g_tail_trap[g] && int'($urandom_range(999)) < traffic_bad_doorbell_per_mille
        && g_posted[g] == g_tail[g] && guest_clean(g)) begin
      if ($urandom_range(1) == 0 && g_posted[g] != g_next[g])
        bad_tail = g_posted[g] - 15'(1 + $urandom_range(int'(g_posted[g] - g_next[g]) - 1));
      else
        bad_tail = g_posted[g] + 15'(ring_entries(g) + 1 + $urandom_range(5));
      post_raw_doorbell(g, bad_tail);
      return;
    end
    if (room <= 0 || pending >= traffic_target)
      return;
    count = 1 + int'($urandom_range(traffic_batch_max - 1));
    if (count > room)
      count = room;
    kind = 0;
    if (int'($urandom_range(999)) < traffic_illegal_per_mille)
      kind = 1 + int'($urandom_range(7));
    post(g, count, kind);
  endtask

  task automatic traffic_loop();
    forever begin
      @(posedge core_clk);
      if (traffic_on && core_phase == 3)
        traffic_step();
    end
  endtask

  // Waits until every enabled guest has delivered up to its tail and every trap is handled.
  function automatic logic traffic_busy();
    if (trap_work.size() != 0 || handler_busy || db_queue.size() != 0)
      return 1'b1;
    for (int g = 0; g < NUM_GUESTS; g++)
      if (g_enabled[g] && (g_next[g] != g_posted[g] || g_tail_trap[g]) || g_busy[g])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void report_stuck(input int limit);
    for (int g = 0; g < NUM_GUESTS; g++)
      if (g_enabled[g] && (g_next[g] != g_posted[g] || g_tail_trap[g] || g_stopped[g]))
        note($sformatf("guest %0d: next %0d tail %0d posted %0d stopped %0d reads %0d",
                       g, g_next[g], g_tail[g], g_posted[g], g_stopped[g], g_reads[g]));
    u_fabric.report();
    fail($sformatf("traffic did not drain in %0d cycles (handler queue %0d)", limit, trap_work.size()));
  endfunction

  task automatic drain(input int limit);
    int waited = 0;
    while (traffic_busy()) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit)
        report_stuck(limit);
    end
  endtask

  // RESETS
  task automatic reset_both(input real length_ns);
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    clear_core_model();
    #(length_ns);
    rst_ring_n = 1'b1;
    rst_core_n = 1'b1;
  endtask

  task automatic core_reset(input real length_ns);
    @(negedge core_clk);
    rst_core_n = 1'b0;
    clear_core_model();
    #(length_ns);
    rst_core_n = 1'b1;
  endtask

  task automatic ring_reset(input real length_ns);
    @(negedge rr_clk);
    rst_ring_n = 1'b0;
    #(length_ns);
    rst_ring_n = 1'b1;
  endtask

  // Reads NODE_INFO, retrying while the core still clears.
  task automatic bring_up();
    logic [1:0]  status;
    logic [63:0] word;
    wait_core_ready();
    for (int tries = 0; tries < 50; tries++) begin
      ring_access(OP_READ, ADDR_NODE_INFO, '0, status, word);
      if (status == STATUS_OK)
        break;
      if (status != STATUS_NOT_READY)
        fail($sformatf("NODE_INFO answered status %0d", status));
      wait_ring(4);
    end
    if (status != STATUS_OK)
      fail("NODE_INFO still not ready");
    if (word != 64'(NUM_GUESTS))
      fail($sformatf("NODE_INFO %h, expected %0d guests for this level", word, NUM_GUESTS));
    check_node_status(1'b1);
  endtask

  task automatic start(input real reset_ns);
    reset_both(reset_ns);
    bring_up();
  endtask

  // Enables guests of mask with random ring sizes from low to high size code.
  task automatic setup_many(input logic [63:0] mask, input int size_low, input int size_high);
    logic [63:0] word;
    for (int g = 0; g < NUM_GUESTS; g++) begin
      if (mask[g]) begin
        if (g_enabled[g]) begin
          control_expect(g, 2, STATUS_OK);
          wait_drained(g, word);
        end
        setup_guest(g, size_low + int'($urandom_range(size_high - size_low)));
        g_traffic[g] = 1'b1;
      end
    end
  endtask

  // Guests spread over every group of eight, since much of the guest logic is
  // replicated per guest: first, first + stride, and so on below NUM_GUESTS.
  function automatic logic [63:0] guest_spread(input int first, input int stride);
    logic [63:0] mask = '0;
    for (int g = first; g < NUM_GUESTS; g += stride)
      mask[g] = 1'b1;
    return mask;
  endfunction

  // Every guest of the run reads back exactly: a quiet, enabled guest has
  // fetched and delivered up to its tail and shows nothing else.
  task automatic audit_guests(input logic [63:0] mask);
    logic [63:0] word;
    for (int g = 0; g < NUM_GUESTS; g++) begin
      if (mask[g] && g_enabled[g] && !g_stopped[g]) begin
        ring_read(16'h1001 + 16'(4 * g), word);
        if (word != {17'd0, g_tail[g], 1'b0, g_tail[g], 1'b0, g_next[g]})
          fail($sformatf("RING_POINTERS %h of quiet guest %0d, expected head %0d and tail and fetch %0d", word, g, g_next[g], g_tail[g]));
        read_status(g, word);
        if (word != 64'd1)
          fail($sformatf("GUEST_STATUS %h of quiet guest %0d, expected enabled only", word, g));
      end
    end
  endtask

  function automatic logic [63:0] guest_range(input int first, input int count);
    logic [63:0] mask = '0;
    for (int g = first; g < first + count && g < NUM_GUESTS; g++)
      mask[g] = 1'b1;
    return mask;
  endfunction

  task automatic finish_pass();
    $display("run %s: %0d commands left, %0d traps, %0d core cycles", test_name, commands_left, traps_seen, core_cycle);
`ifdef CFE_LATENCY_PROBE
    latency_report();
    note($sformatf("highest in-pipeline count of a guest: %0d", probe_pipeline_max));
`endif
    $display("BENCH PASS");
    $finish;
  endtask

  // RUNS
  task automatic load_cases();
    for (int i = 0; i < 256; i++)
      case_bitmaps[i] = {16'hffff, 80'd0};
    for (int i = 0; i < 1024; i++) begin
      case_commands[i] = {8'hff, 168'd0};
      case_doorbells[i] = {8'hff, 56'd0};
      case_ring[i] = {8'hff, 224'd0};
    end
    $readmemh("tests/cases/trap_bitmaps.hex", case_bitmaps);
    $readmemh("tests/cases/trap_commands.hex", case_commands);
    $readmemh("tests/cases/doorbells.hex", case_doorbells);
    $readmemh("tests/cases/ring_sequence.hex", case_ring);
    if (case_bitmaps[0][95:80] == 16'hffff || case_commands[0][175:168] == 8'hff
        || case_doorbells[0][63:56] == 8'hff || case_ring[0][231:224] == 8'hff)
      fail("a case file under tests/cases is missing or empty");
  endtask

  // WORKLOAD
  task automatic run_workload();
    logic [63:0] active;
    logic [63:0] word;
    logic [63:0] flip;
    int g;
    longint start_cycle;
    rr_node_id = 2'd2;
    // The ring work after the window runs on rr_clk, so the run takes more
    // core cycles at a shorter core_clk period: 70,000 ran out at 888.9 ps.
    // The checks after the reset take about 35,000 more.
    watchdog_cycles = 150000;
    fabric_latency_min = 6;
    fabric_latency_max = 40;
    fabric_arready_percent = 90;
    ring_foreign_percent = 10;
    ring_out_ready_percent = 90;
    cmd_ready_mode = 1;
    cmd_ready_percent = 92;
    trap_ready_mode = 1;
    trap_ready_percent = 80;
    traffic_illegal_per_mille = 2;
    traffic_bad_doorbell_per_mille = 1;
    traffic_batch_max = 8;
    traffic_target = 24;
    start(100.0);
    active = guest_spread(0, 1);
    grant_pools(active);
    traffic_on = 1'b1;
    start_cycle = core_cycle;
    $display("FIGURE workload_start_ns %0d", longint'($realtime));
    setup_many(active, 3, 7);

    // Ring work under traffic: an ownership change, a guest restarted, status reads.
    wait_core(1500);
    flip = 64'h0000_0000_0f0f_0f0f;
    bitmap_write(1'b0, 5, stream_owner[5] ^ flip);
    bitmap_write(1'b1, 2, domain_owner[2] ^ flip);
    for (int i = 0; i < 4; i++) begin
      g = 7 + 17 * i;
      g_traffic[g] = 1'b0;
      wait_core(100);
      if (!g_stopped[g] && !g_busy[g] && trap_work.size() == 0 && guest_clean(g)) begin
        control_expect(g, 2, STATUS_OK);
        read_status(g, word);
        if (word[0])
          fail($sformatf("GUEST_STATUS %h of guest %0d after disable", word, g));
        wait_drained(g, word);
        control_expect(g, 1, STATUS_OK);
      end
      g_traffic[g] = 1'b1;
    end
    for (int i = 0; i < 4; i++) begin
      read_status(i * 8, word);
      if (word[0] != g_enabled[i * 8])
        fail($sformatf("GUEST_STATUS %h of guest %0d: enabled bit wrong", word, i * 8));
    end
    bitmap_write(1'b0, 5, stream_owner[5] ^ flip);
    bitmap_write(1'b1, 2, domain_owner[2] ^ flip);

    while (core_cycle < start_cycle + 24000)
      @(posedge core_clk);
    traffic_on = 1'b0;
    drain(20000);
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    audit_guests(active);
    check_node_status(1'b1);
    if (commands_left < 10000)
      fail($sformatf("only %0d commands left in the workload", commands_left));
    doorbell_burst(active);
    for (int s = 0; s < 8; s++)
      bitmap_write(1'b0, s, stream_owner[s] | active);
    for (int d = 0; d < 4; d++)
      bitmap_write(1'b1, d, domain_owner[d] | active);
    fabric_latency_min = 10;
    fabric_latency_max = 10;
    for (int g = 0; g < NUM_GUESTS; g++)
      if (active[g] && g_enabled[g] && !g_stopped[g])
        held_beats(g);
    fetch_order(active);
    trap_queue_fill();
    disable_all(active);
    reset_readback();
    high_heads(44);
    bitmap_rows(44);
    finish_pass();
  endtask

  // Four commands for every guest while the fabric takes no read, so that
  // all of them wait together, then the reads are let through and checked
  // against the round robin (see order_step).
  task automatic fetch_order(input logic [63:0] mask);
    cmd_ready_mode = 0;
    fabric_arready_percent = 0;
    wait_core(2);
    for (int g = 0; g < NUM_GUESTS; g++)
      if (mask[g] && g_enabled[g] && !g_stopped[g] && guest_clean(g))
        post(g, 4, 0);
    while (db_queue.size() != 0)
      @(posedge core_clk);
    wait_core(30);
    order_last = -1;
    order_skip = 8;
    order_checked = 0;
    order_watch = 1'b1;
    fabric_arready_percent = 100;
    drain(3000);
    order_watch = 1'b0;
    if (order_checked < NUM_GUESTS)
      fail($sformatf("only %0d reads checked against the fetch round robin, expected at least %0d", order_checked, NUM_GUESTS));
    note($sformatf("fetch order: %0d reads in round robin order", order_checked));
  endtask

  // A core reset after the trap queue fill, when every guest is disabled and
  // stopped with non-zero pointers. Every guest must read back all zeros.
  task automatic reset_readback();
    logic [63:0] word;
    core_reset(80.0);
    bring_up();
    for (int g = 0; g < NUM_GUESTS; g++) begin
      read_status(g, word);
      if (word != 64'd0)
        fail($sformatf("GUEST_STATUS %h of guest %0d after a core reset, expected zero", word, g));
      ring_read(16'h1001 + 16'(4 * g), word);
      if (word != 64'd0)
        fail($sformatf("RING_POINTERS %h of guest %0d after a core reset, expected zero", word, g));
    end
  endtask

  // Every guest gets a 16,384-entry ring and a doorbell to 16,383. No bitmap
  // row is granted since the reset, so its first command traps and stops it,
  // and a head write then sets the head to 16,383 (bits 0 to 13 set). One
  // guest is then resumed, and bitmap_rows takes its head across 16,384.
  localparam logic [14:0] HIGH_HEAD = 15'h3fff;

  task automatic high_heads(input int resumed_guest);
    logic [63:0] word;
    auto_handle = 1'b0;
    cmd_ready_mode = 0;
    trap_ready_mode = 0;
    fabric_arready_percent = 100;
    for (int g = 0; g < NUM_GUESTS; g++) begin
      setup_guest(g, 14);
      post_raw_doorbell(g, HIGH_HEAD);
      g_posted[g] = HIGH_HEAD;
    end
    for (int g = 0; g < NUM_GUESTS; g++) begin
      wait_stopped(g, 2000);
      head_write(g, HIGH_HEAD, STATUS_OK);
      ring_read(16'h1001 + 16'(4 * g), word);
      if (word[30:0] != {HIGH_HEAD, 1'b0, HIGH_HEAD})
        fail($sformatf("RING_POINTERS %h of guest %0d, expected head and tail %0d", word, g, HIGH_HEAD));
    end
    control_expect(resumed_guest, 3, STATUS_OK);
  endtask

  // Row 0 of every stream and domain bank is granted to guest g alone, and
  // then each row that differs from it in one row address bit to every other
  // guest. A row address bit stuck either way in a bank would make two of
  // these rows one, and g's commands on row 0 would trap.
  task automatic bitmap_rows(input int g);
    logic [63:0] others;
    others = ~(64'd1 << g);
    for (int b = 0; b < 8; b++)
      bitmap_write(1'b0, b, 64'd1 << g);
    for (int b = 0; b < 4; b++)
      bitmap_write(1'b1, b, 64'd1 << g);
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      for (int b = 0; b < 8; b++)
        bitmap_write(1'b0, b + (8 << bit_index), others);
      for (int b = 0; b < 4; b++)
        bitmap_write(1'b1, b + (4 << bit_index), others);
    end
    for (int b = 0; b < 8; b++)
      post_on(g, 2, b, b % 4);
    drain(2000);
    if (g_next[g] != HIGH_HEAD + 15'd16)
      fail($sformatf("guest %0d ended at index %0d on the bitmap rows, expected %0d", g, g_next[g], HIGH_HEAD + 15'd16));
  endtask

  // Every guest traps once while trap_ready is held low, in an order that
  // steps through the guest IDs by 37 and through six causes. The first trap
  // goes straight to the port registers and the rest wait in the trap queue,
  // which then holds NUM_GUESTS - 1 entries. That is its fullest, since a
  // guest traps at most once until it is resumed. The doorbells are further
  // apart than any two causes' trap latencies differ, so the trap order is the
  // doorbell order. Once trap_ready rises the port must pass one trap a cycle
  // in that order.
  localparam int FILL_SPACING = 48;

  task automatic trap_queue_fill();
    logic [63:0] word;
    logic [14:0] index;
    logic [3:0]  cause;
    int          g;
    int          first;
    int          last;
    int          waited;
    auto_handle = 1'b0;
    cmd_ready_mode = 0;
    trap_ready_mode = 3;
    trap_order.delete();
    first_order_edge = -1;
    wait_core(4);
    if (trap_valid)
      fail("trap_valid high before the trap queue fill");

    // one trap a guest
    for (int i = 0; i < NUM_GUESTS; i++) begin
      g = (37 * i + 5) % NUM_GUESTS;
      if (i == 0)
        first = g;
      last = g;
      if (!g_enabled[g] || g_stopped[g] || g_next[g] != g_posted[g] || g_tail[g] != g_posted[g])
        fail($sformatf("guest %0d not enabled and quiet before the trap queue fill", g));
      index = g_posted[g];
      case (i % 6)
        0: begin cause = CAUSE_OPCODE;   post(g, 1, 1); end
        1: begin cause = CAUSE_RESERVED; post(g, 1, 2); end
        2: begin cause = CAUSE_STREAM;   post(g, 1, 3); end
        3: begin cause = CAUSE_DOMAIN;   post(g, 1, 4); end
        4: begin
          cause = CAUSE_FETCH;
          post(g, 1, 0);
          u_fabric.set_poison(entry_address(g, index), 2'b10);
        end
        default: begin
          cause = CAUSE_TAIL;
          post_raw_doorbell(g, index + 15'(ring_entries(g) + 1));
        end
      endcase
      if (cause != CAUSE_TAIL && (!may_trap(g, index, cause) || may_leave(g, index)))
        fail($sformatf("guest %0d index %0d: the fill's command cannot trap with cause %0d", g, index, cause));
      trap_order.push_back({6'(g), cause});
      wait_core(FILL_SPACING);
    end

    // queue full, port held
    wait_core(FILL_SPACING);
    if (!trap_valid || trap_guest != 6'(first))
      fail($sformatf("trap port shows valid %b guest %0d with every guest trapped, expected guest %0d", trap_valid, trap_guest, first));
    read_status(last, word);
    if (!word[1] || !word[3] || word[7:4] != trap_order[NUM_GUESTS - 1][3:0])
      fail($sformatf("GUEST_STATUS %h of guest %0d, the last to trap: expected stopped with its record waiting", word, last));

    // release
    trap_ready_mode = 0;
    waited = 0;
    while (trap_order.size() != 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > NUM_GUESTS + 40)
        fail($sformatf("%0d of %0d traps still held %0d cycles after trap_ready rose", trap_order.size(), NUM_GUESTS, waited));
    end
    if (last_trap_edge - first_order_edge != NUM_GUESTS - 1)
      fail($sformatf("%0d traps left the full queue over %0d cycles, expected one a cycle",
                     NUM_GUESTS, last_trap_edge - first_order_edge + 1));
    note($sformatf("trap queue fill: %0d traps held with trap_ready low, %0d of them queued, then passed in trap order one a cycle",
                   NUM_GUESTS, NUM_GUESTS - 1));

    // records of the last 16 guests read back
    for (g = NUM_GUESTS - 16; g < NUM_GUESTS; g++)
      handle_now(g, 0, 1'b0);
    auto_handle = 1'b1;
  endtask

  // With the output empty, the beats of four reads of one guest are held in
  // the fabric and returned back to back in ring order. Its eight commands,
  // whose neighbours use different banks, must leave as four pairs in four
  // cycles.
  task automatic held_beats(input int g);
    logic [127:0] command;
    logic [14:0]  index;
    int           waited;
    if (g_next[g][0]) begin
      post(g, 1, 0);
      drain(400);
    end
    fabric_hold = 1'b1;
    for (int k = 0; k < 8; k++) begin
      index = g_posted[g] + 15'(k);
      command = '0;
      command[7:0] = 8'(1 + k % 6);
      command[26:16] = 11'(k);
      command[41:32] = 10'(k % 4);
      command[127:64] = {g_generation[g], 2'b00, 6'(g), 1'b0, index, $urandom};
      store_command(g, index, command);
      u_fabric.set_poison(entry_address(g, index), 2'b00);
    end
    g_posted[g] = g_posted[g] + 15'd8;
    db_queue.push_back({6'(g), g_posted[g]});
    waited = 0;
    while (g_reads[g] != 4) begin
      @(posedge core_clk);
      waited++;
      if (waited > 200)
        fail($sformatf("guest %0d has %0d reads in flight, expected four", g, g_reads[g]));
    end
    wait_core(12);
    pair_first_cycle = -1;
    pair_watch = 1'b1;
    fabric_hold = 1'b0;
    waited = 0;
    while (g_next[g] != g_posted[g]) begin
      @(posedge core_clk);
      waited++;
      if (waited > 200)
        fail($sformatf("guest %0d delivered up to %0d of %0d after the held beats", g, g_next[g], g_posted[g]));
    end
    pair_watch = 1'b0;
    if (pair_last_cycle - pair_first_cycle + 1 != 4)
      fail($sformatf("guest %0d: 8 commands of four back-to-back beats took %0d cycles at the output, expected 4",
                     g, pair_last_cycle - pair_first_cycle + 1));
    drain(400);
  endtask

  // One doorbell of every guest back to back, with no control request or
  // tail trap waiting, so none of them may wait at the port.
  task automatic doorbell_burst(input logic [63:0] mask);
    cmd_ready_mode = 0;
    ring_foreign_percent = 0;
    ring_out_ready_percent = 100;
    for (int g = 0; g < NUM_GUESTS; g++)
      if (mask[g] && g_enabled[g] && !g_stopped[g] && guest_clean(g))
        post(g, 1 + g % 4, 0);
    db_burst = 1'b1;
    while (db_queue.size() != 0)
      @(posedge core_clk);
    wait_core(2);
    db_burst = 1'b0;
    drain(2000);
    audit_guests(mask);
  endtask

  // Every guest is disabled and then rung: none may fetch, and each reads
  // back disabled with nothing in flight.
  task automatic disable_all(input logic [63:0] mask);
    logic [63:0] word;
    for (int g = 0; g < NUM_GUESTS; g++)
      if (mask[g] && g_enabled[g])
        control_expect(g, 2, STATUS_OK);
    for (int g = 0; g < NUM_GUESTS; g++)
      if (mask[g])
        post(g, 2, 0);
    while (db_queue.size() != 0)
      @(posedge core_clk);
    wait_core(100);
    for (int g = 0; g < NUM_GUESTS; g++) begin
      if (mask[g]) begin
        read_status(g, word);
        if (word != {56'd0, g_stopped[g] ? g_trap_cause[g] : CAUSE_NONE, 2'b00, g_stopped[g], 1'b0})
          fail($sformatf("GUEST_STATUS %h of guest %0d after disable, expected disabled with nothing in flight", word, g));
      end
    end
    check_node_status(1'b1);
  endtask

  // PEAK AND CONFLICT
  logic feeder_on;
  logic feeder_conflict;
  logic feeder_grouped;  // even and odd feeder guests on rows 0 and 1 of bank 0

  function automatic int throughput_guest(input int i);
    int step = NUM_GUESTS / 16;
    return i * step + (feeder_conflict ? step - 1 : i % step);
  endfunction

  function automatic int throughput_group(input int g);
    return (g / (NUM_GUESTS / 16)) % 2;
  endfunction

  function automatic logic [127:0] throughput_command(input int g, input logic [14:0] index);
    logic [127:0] command = '0;
    int i = int'(index);
    command[7:0] = 8'(1 + i % 6);
    if (feeder_grouped) begin
      command[26:16] = 11'(8 * throughput_group(g));
      command[41:32] = 10'(4 * throughput_group(g));
    end else if (feeder_conflict) begin
      command[26:16] = 11'(8 * (i % 2));
      command[41:32] = 10'(4 * (i % 2));
    end else begin
      command[26:16] = 11'(i % 8);
      command[41:32] = 10'(i % 4);
    end
    command[127:64] = {g_generation[g], 2'b00, 6'(g), 1'b0, index, $urandom};
    return command;
  endfunction

  task automatic feeder_loop();
    int count;
    forever begin
      @(posedge core_clk);
      if (feeder_on && db_queue.size() < 2) begin
        for (int i = 0; i < 16; i++) begin
          int g = throughput_guest(i);
          if (g_enabled[g] && !g_busy[g] && int'(g_posted[g] - g_next[g]) <= ring_entries(g) - 128) begin
            count = 64;
            for (int k = 0; k < count; k++)
              store_command(g, g_posted[g] + 15'(k), throughput_command(g, g_posted[g] + 15'(k)));
            g_posted[g] = g_posted[g] + 15'(count);
            db_queue.push_back({6'(g), g_posted[g]});
            break;
          end
        end
      end
    end
  endtask

  // Ownership writes under full traffic to the stream and domain banks that
  // every lookup reads: rows 0 and 1 get their own values again, and the
  // other rows of those banks get random words.
  task automatic bank_writes(input logic [63:0] row_0, input logic [63:0] row_1);
    for (int i = 0; i < 8; i++) begin
      bitmap_write(1'b0, 8 * (i % 4), (i % 4 == 0) ? row_0 : (i % 4 == 1) ? row_1 : {$urandom, $urandom});
      bitmap_write(1'b1, 4 * (i % 4), (i % 4 == 0) ? row_0 : (i % 4 == 1) ? row_1 : {$urandom, $urandom});
    end
  endtask

  // The even feeder guests own only row 0 of stream bank 0 and domain bank 0,
  // and the odd ones only row 1, and their pairs take turns at those banks.
  // A lane let through to a bank in the cycle of a write to it would see the
  // word of the bank's last read, the other group's row, and trap a legal
  // command.
  task automatic grouped_writes(input logic [63:0] mask);
    logic [63:0] even_guests;
    logic [63:0] odd_guests;
    feeder_on = 1'b0;
    drain(5000);
    even_guests = '0;
    odd_guests = '0;
    for (int g = 0; g < NUM_GUESTS; g++) begin
      even_guests[g] = mask[g] && throughput_group(g) == 0;
      odd_guests[g] = mask[g] && throughput_group(g) == 1;
    end
    bitmap_write(1'b0, 0, even_guests);
    bitmap_write(1'b0, 8, odd_guests);
    bitmap_write(1'b1, 0, even_guests);
    bitmap_write(1'b1, 4, odd_guests);
    feeder_grouped = 1'b1;
    feeder_on = 1'b1;
    wait_core(200);
    bank_writes(even_guests, odd_guests);
    feeder_on = 1'b0;
  endtask

  // PEAK RATE UNDER DOORBELLS
  // The 16 guests of the peak run each start with 128 commands on a ring of
  // 1,024, and every 16 cycles a guest with fewer than 200 pending gets 128
  // more and a doorbell. The guests drain at the same rate, so their doorbells
  // come in bursts on consecutive cycles, about once every 1,000 cycles. The
  // rate is counted in windows of 1,000 cycles after a warm-up, and each
  // window must reach the peak figure's limit. A doorbell may only move its
  // own guest's picks, because every other guest has commands to send.
  // Without ring traffic the run is the same for every seed, so one tick in
  // each window is made a cycle longer. The bursts then meet the guests'
  // round of picks at each of its 16 phases within 16 windows.
  localparam int TOP_UP_STREAM_EVEN = 0;      // stream bank 0, domain bank 0
  localparam int TOP_UP_DOMAIN_EVEN = 0;
  localparam int TOP_UP_STREAM_ODD = 2047;    // stream bank 7, domain bank 3
  localparam int TOP_UP_DOMAIN_ODD = 1023;
  localparam int TOP_UP_TICK = 16;
  localparam int TOP_UP_BELOW = 200;
  localparam int TOP_UP_COUNT = 128;
  localparam int TOP_UP_LOW = 64;
  localparam int TOP_UP_WARM = 3000;
  localparam int TOP_UP_WINDOW = 1000;
  localparam int TOP_UP_WINDOWS = 40;

  task automatic top_up_guests();
    int g;
    for (int i = 0; i < 16; i++) begin
      g = throughput_guest(i);
      if (int'(g_posted[g] - g_next[g]) < TOP_UP_BELOW)
        post_on(g, TOP_UP_COUNT, TOP_UP_STREAM_EVEN, TOP_UP_DOMAIN_EVEN, TOP_UP_STREAM_ODD, TOP_UP_DOMAIN_ODD);
    end
  endtask

  task automatic top_up_windows();
    longint counts [TOP_UP_WINDOWS];
    longint mark;
    longint seen_doorbell;
    int     next_tick;
    int     window;
    int     back_to_back;
    int     short_windows;
    longint lowest;
    longint highest;
    int     g;
    for (int i = 0; i < 16; i++)
      post_on(throughput_guest(i), TOP_UP_COUNT, TOP_UP_STREAM_EVEN, TOP_UP_DOMAIN_EVEN,
              TOP_UP_STREAM_ODD, TOP_UP_DOMAIN_ODD);
    leave_count_window = 0;
    counting = 1'b1;
    mark = 0;
    seen_doorbell = db_last_cycle;
    back_to_back = 0;
    next_tick = TOP_UP_TICK;
    for (int cycle = 1; cycle <= TOP_UP_WARM + TOP_UP_WINDOWS * TOP_UP_WINDOW; cycle++) begin
      @(posedge core_clk);
      if (cycle == next_tick) begin
        top_up_guests();
        next_tick += TOP_UP_TICK;
      end
      if (db_last_cycle != seen_doorbell) begin
        if (db_last_cycle == seen_doorbell + 1)
          back_to_back++;
        seen_doorbell = db_last_cycle;
      end
      if (cycle == TOP_UP_WARM)
        mark = leave_count_window;
      if (cycle > TOP_UP_WARM) begin
        for (int i = 0; i < 16; i++) begin
          g = throughput_guest(i);
          if (int'(g_tail[g] - g_next[g]) < TOP_UP_LOW)
            fail($sformatf("guest %0d down to %0d pending commands under the doorbells", g, g_tail[g] - g_next[g]));
        end
        if ((cycle - TOP_UP_WARM) % TOP_UP_WINDOW == 0) begin
          window = (cycle - TOP_UP_WARM) / TOP_UP_WINDOW - 1;
          counts[window] = leave_count_window - mark;
          mark = leave_count_window;
          next_tick++;
        end
      end
    end
    counting = 1'b0;

    short_windows = 0;
    lowest = counts[0];
    highest = counts[0];
    for (int w = 0; w < TOP_UP_WINDOWS; w++) begin
      if (counts[w] < lowest)
        lowest = counts[w];
      if (counts[w] > highest)
        highest = counts[w];
      if (counts[w] < 2000) begin
        short_windows++;
        note($sformatf("window %0d, %0d to %0d cycles after the first doorbells: %0d commands", w,
                       TOP_UP_WARM + w * TOP_UP_WINDOW, TOP_UP_WARM + (w + 1) * TOP_UP_WINDOW, counts[w]));
      end
    end
    note($sformatf("%0d windows of %0d cycles under %0d doorbells, %0d of them in the cycle after another: %0d to %0d commands",
                   TOP_UP_WINDOWS, TOP_UP_WINDOW, db_transfers, back_to_back, lowest, highest));
    if (back_to_back == 0)
      fail("no two doorbells came on consecutive cycles");
    if (short_windows != 0)
      fail($sformatf("%0d of %0d windows below the specification's 2000 commands in 1000 cycles, lowest %0d",
                     short_windows, TOP_UP_WINDOWS, lowest));
  endtask

  task automatic run_throughput(input logic conflict, input logic top_ups, input logic last);
    logic [63:0] active;
    longint rate;
    rr_node_id = conflict ? 2'd3 : 2'd1;
    watchdog_cycles = core_cycle + (top_ups ? 60000 : 20000);
    fabric_latency_min = 20;
    fabric_latency_max = 20;
    fabric_arready_percent = 100;
    cmd_ready_mode = 0;
    trap_ready_mode = 0;
    feeder_conflict = conflict;
    start(100.0);
    active = '0;
    for (int i = 0; i < 16; i++)
      active[throughput_guest(i)] = 1'b1;
    if (conflict) begin
      bitmap_write(1'b0, 0, active);
      bitmap_write(1'b0, 8, active);
      bitmap_write(1'b1, 0, active);
      bitmap_write(1'b1, 4, active);
    end else if (top_ups) begin
      bitmap_write(1'b0, TOP_UP_STREAM_EVEN, active);
      bitmap_write(1'b0, TOP_UP_STREAM_ODD, active);
      bitmap_write(1'b1, TOP_UP_DOMAIN_EVEN, active);
      bitmap_write(1'b1, TOP_UP_DOMAIN_ODD, active);
    end else begin
      for (int s = 0; s < 8; s++)
        bitmap_write(1'b0, s, active);
      for (int d = 0; d < 4; d++)
        bitmap_write(1'b1, d, active);
    end
    if (top_ups) begin
      for (int i = 0; i < 16; i++)
        setup_guest(throughput_guest(i), 10);
      top_up_windows();
    end else begin
      feeder_on = 1'b1;
      for (int i = 0; i < 16; i++)
        setup_guest(throughput_guest(i), 8);
      wait_core(400);
      for (int i = 0; i < 16; i++)
        if (int'(g_tail[throughput_guest(i)] - g_next[throughput_guest(i)]) < 64)
          fail($sformatf("guest %0d has too few commands pending at the start of the window", throughput_guest(i)));
      leave_count_window = 0;
      counting = 1'b1;
      wait_core(1000);
      counting = 1'b0;
      rate = leave_count_window;
      if (conflict)
        $display("FIGURE conflict_cmds_per_kcycle %0d", rate);
      else
        $display("FIGURE peak_cmds_per_kcycle %0d", rate);
      if (rate < (conflict ? 1000 : 2000))
        fail($sformatf("%0d commands in 1000 cycles, below the specification's %0d", rate, conflict ? 1000 : 2000));
    end
    if (conflict) begin
      bank_writes(active, active);
      grouped_writes(active);
    end
    feeder_on = 1'b0;
    drain(5000);
    audit_guests(active);
    check_node_status(1'b1);
    if (last)
      finish_pass();
  endtask

  // TRAPS
  // Commands, bitmaps and expected causes come from the reference model. The
  // hypervisor skips every trapped command, so every line either leaves or
  // traps with the model's cause.
  task automatic run_traps();
    logic [175:0] line;
    logic [95:0]  setup;
    logic [63:0]  word;
    logic [63:0]  guests;
    logic [3:0]   sv_cause;
    logic [1:0]   response;
    int           g;
    int           expected_traps;
    int           lines;
    rr_node_id = 2'd0;
    watchdog_cycles = 60000;
    fabric_latency_min = 4;
    fabric_latency_max = 30;
    fabric_arready_percent = 80;
    ring_foreign_percent = 5;
    cmd_ready_mode = 1;
    cmd_ready_percent = 85;
    trap_ready_mode = 3;
    auto_handle = 1'b1;
    handler_repair_percent = 0;
    load_cases();
    start(100.0);

    // bitmaps
    for (int i = 0; i < 256 && case_bitmaps[i][95:80] == 16'h0001; i++) begin
      setup = case_bitmaps[i];
      bitmap_write(setup[79:64] >= 16'h0800, int'(setup[79:64] >= 16'h0800 ? setup[79:64] - 16'h0800 : setup[79:64]), setup[63:0]);
    end

    // rings
    guests = '0;
    expected_traps = 0;
    lines = 0;
    for (int i = 0; i < 1024 && case_commands[i][175:168] == 8'h01; i++) begin
      line = case_commands[i];
      g = int'(line[167:160]);
      if (!guests[g]) begin
        guests[g] = 1'b1;
        setup_guest(g, int'(line[135:132]));
      end
      store_command(g, line[158:144], line[127:0]);
      if (line[144] == 1'b0)
        u_fabric.set_poison(entry_address(g, line[158:144]), line[136] ? (line[137] ? 2'b11 : 2'b10) : 2'b00);
      model_cause[g][line[149:144]] = line[143:140];
      if (line[143:140] != CAUSE_NONE)
        expected_traps++;
      lines++;
    end
    model_check = 1'b1;

    // The bench's own verdict must agree with the model on every line.
    for (int i = 0; i < lines; i++) begin
      line = case_commands[i];
      g = int'(line[167:160]);
      response = fetch_response_at(g, line[158:144]);
      sv_cause = fixed_cause(line[127:0], response);
      if (sv_cause == CAUSE_NONE && !stream_owner[line[26:16]][g])
        sv_cause = CAUSE_STREAM;
      else if (sv_cause == CAUSE_NONE && !domain_owner[line[41:32]][g])
        sv_cause = CAUSE_DOMAIN;
      if (sv_cause != line[143:140])
        fail($sformatf("bench verdict %0d and model cause %0d differ for guest %0d index %0d", sv_cause, line[143:140], g, line[158:144]));
    end

    for (int h = 0; h < 64; h++) begin
      if (guests[h]) begin
        g_posted[h] = '0;
        for (int i = 0; i < lines; i++)
          if (int'(case_commands[i][167:160]) == h)
            g_posted[h]++;
        db_queue.push_back({6'(h), g_posted[h]});
      end
    end

    // Many guests trap while trap_ready is held low. The records wait at the
    // port, so resume is refused and the status shows the waiting record.
    wait_core(1200);
    for (int h = 0; h < 64; h++) begin
      if (guests[h]) begin
        read_status(h, word);
        if (word[1]) begin
          if (!word[3])
            fail($sformatf("GUEST_STATUS %h of guest %0d: stopped with no trap record waiting", word, h));
          control_expect(h, 3, STATUS_REFUSED);
          break;
        end
      end
    end
    trap_ready_mode = 1;
    trap_ready_percent = 30;
    wait_core(600);
    trap_ready_mode = 2;
    drain(30000);
    if (traps_seen != expected_traps)
      fail($sformatf("%0d traps, the model expects %0d", traps_seen, expected_traps));
    model_check = 1'b0;

    // TAIL traps: a doorbell backwards and one beyond the ring.
    trap_ready_mode = 0;
    for (int h = 0; h < 64; h++) begin
      if (guests[h]) begin
        post(h, 3, 0);
        wait_core(60);
        post_raw_doorbell(h, (h % 2 == 0) ? g_posted[h] - 15'd2 : g_posted[h] + 15'(ring_entries(h) + 1));
        drain(4000);
      end
    end
    if (traps_seen != expected_traps + $countones(guests))
      fail($sformatf("%0d traps after the TAIL doorbells, expected %0d", traps_seen, expected_traps + $countones(guests)));
    check_node_status(1'b1);
    grant_pools(guest_range(0, NUM_GUESTS));
    fetch_error_slots(41);
    fetch_error_slots(18);
    fetch_error_slots(2);
    fetch_error_slots(17);
    fetch_error_slots(35);
    check_node_status(1'b1);
    finish_pass();
  endtask

  // Single-command reads of a ring of eight, so that each beat fills one
  // slot: the first lap has error responses on the even slots, the second on
  // the odd ones. Every slot thus takes an error beat after a clean one and a
  // clean beat after an error one. Each FETCH trap is skipped by a head write.
  task automatic fetch_error_slots(input int g);
    logic [63:0] word;
    logic [14:0] index;
    logic        error;
    auto_handle = 1'b0;
    trap_ready_mode = 0;
    if (g_enabled[g]) begin
      control_expect(g, 2, STATUS_OK);
      wait_drained(g, word);
    end
    setup_guest(g, 3);
    for (int lap = 0; lap < 2; lap++) begin
      for (int k = 0; k < 8; k++) begin
        index = g_posted[g];
        error = (k % 2) == lap;
        store_command(g, index, make_command(g, index, 0));
        u_fabric.set_poison(entry_address(g, index & ~15'd1), error ? ((k % 4 < 2) ? 2'b10 : 2'b11) : 2'b00);
        g_posted[g] = index + 15'd1;
        db_queue.push_back({6'(g), g_posted[g]});
        if (error) begin
          wait_stopped(g, 400);
          head_write(g, index + 15'd1, STATUS_OK);
          control_expect(g, 3, STATUS_OK);
        end else begin
          drain(400);
        end
      end
    end
    drain(400);
  endtask

  // POINTERS
  task automatic wait_stopped(input int g, input int limit);
    for (int t = 0; t < limit; t++) begin
      if (g_stopped[g])
        return;
      @(posedge core_clk);
    end
    fail($sformatf("guest %0d did not trap within %0d cycles", g, limit));
  endtask

  // Each scenario of the model starts at head 0 with cmd_ready held low, so
  // the head cannot move while its doorbells are judged.
  task automatic doorbell_scenarios(input int g);
    logic [63:0]  line;
    logic [14:0]  h0;
    logic [14:0]  tail;
    logic [14:0]  tail_before;
    int           dropped_before;
    int           scenario_dropped;
    int           k;
    int           scenarios;
    logic [63:0]  word;
    scenarios = 0;
    scenario_dropped = 0;
    for (int i = 0; i < 1024 && case_doorbells[i][63:56] != 8'hff; i++) begin
      line = case_doorbells[i];
      case (line[63:56])
        8'h01: begin
          k = int'(line[55:40]);
          h0 = line[38:24];
          cmd_ready_mode = 0;
          if (g_enabled[g]) begin
            control_expect(g, 2, STATUS_OK);
            wait_drained(g, word);
          end
          setup_guest(g, k);
          if (h0 != 15'd0)
            fail("doorbell scenarios start at head 0, since a head write cannot move the head back");
          for (int j = 0; j < ring_entries(g); j++)
            store_command(g, h0 + 15'(j), make_command(g, h0 + 15'(j), 0));
          cmd_ready_mode = 3;
          scenario_dropped = exp_doorbells_dropped;
          scenarios++;
        end
        8'h02: begin
          tail = line[54:40];
          tail_before = g_tail[g];
          dropped_before = exp_doorbells_dropped;
          post_raw_doorbell(g, tail);
          while (db_queue.size() != 0)
            @(posedge core_clk);
          wait_core(12);
          case (line[25:24])
            2'd0: if (g_tail[g] != tail)
              fail($sformatf("doorbell %0d of the model is accepted, the bench rejected it", tail));
            2'd1: if (!(g_tail_trap[g] || g_stopped[g]) || g_tail[g] != tail_before)
              fail($sformatf("doorbell %0d should trap TAIL", tail));
            default: if (exp_doorbells_dropped != dropped_before + 1 || g_tail[g] != tail_before)
              fail($sformatf("doorbell %0d should be dropped", tail));
          endcase
        end
        8'h03: begin
          if (g_tail[g] != line[54:40])
            fail($sformatf("scenario %0d ends at tail %0d, the model says %0d", scenarios, g_tail[g], line[54:40]));
          if (exp_doorbells_dropped - scenario_dropped != int'(line[23:8]))
            fail($sformatf("scenario %0d dropped %0d doorbells, the model says %0d", scenarios,
                           exp_doorbells_dropped - scenario_dropped, line[23:8]));
          g_posted[g] = g_tail[g];
          cmd_ready_mode = 0;
          if (line[39:24] != 16'hffff) begin
            wait_stopped(g, 600);
            if (g_tail_trap_value[g] != line[38:24])
              fail($sformatf("scenario %0d: first rejected tail %0d, the model says %0d", scenarios, g_tail_trap_value[g], line[38:24]));
            handle_now(g, 0, 1'b1);
          end
          drain(3000);
          check_node_status(1'b1);
        end
        default: fail($sformatf("doorbell case line %0d has kind %h", i, line[63:56]));
      endcase
    end
    if (scenarios == 0)
      fail("no doorbell scenarios");
  endtask

  // The head of a 16,384-entry ring is skipped forward to 32,764 in two steps,
  // each a doorbell to the target while the fabric takes no read, a TAIL trap,
  // and a head write. Doorbells then cross the wrap of the 15-bit count.
  task automatic wrap_case(input int g);
    logic [14:0] target;
    setup_guest(g, 14);
    for (int j = 0; j < 8; j++)
      store_command(g, 15'(j), make_command(g, 15'(j), 0));
    for (int step = 0; step < 2; step++) begin
      target = (step == 0) ? 15'd16384 : 15'd32764;
      fabric_arready_percent = 0;
      post_raw_doorbell(g, target);
      g_posted[g] = target;
      wait_core(30);
      post_raw_doorbell(g, target + 15'd16385);
      wait_stopped(g, 400);
      fabric_arready_percent = 100;
      handle_now(g, 0, 1'b0);
      head_write(g, target, STATUS_OK);
      control_expect(g, 3, STATUS_OK);
    end
    audit_guests(guest_range(0, NUM_GUESTS));
    post(g, 6, 0);
    drain(800);
    post(g, 3, 0);
    post(g, 5, 0);
    drain(800);
    if (g_next[g] != 15'd10)
      fail($sformatf("guest %0d ended at index %0d after the wrap, expected 10", g, g_next[g]));
  endtask

  // Guest a has slots 1 to 7 full and slot 0 free with cmd_ready low; its
  // next read may fill slot 0 only.
  task automatic refill_case(input int a);
    cmd_ready_mode = 0;
    for (int g = a; g < a + 4; g++)
      setup_guest(g, 5);
    cmd_ready_mode = 3;
    post(a, 1, 0);
    wait_core(60);
    for (int g = a + 1; g < a + 4; g++)
      post(g, 32, 0);
    wait_core(250);
    post(a, 7, 0);
    wait_core(150);
    post(a, 2, 0);
    wait_core(150);
    cmd_ready_mode = 0;
    drain(3000);
  endtask

  // One guest alone, on commands whose neighbours use different banks. Its
  // output queue and its eight slots fill while cmd_ready is low; once it
  // rises, every transfer carries two commands until all 30 have left.
  task automatic pair_case(input int g);
    logic [63:0]  word;
    logic [127:0] command;
    int           waited;
    for (int s = 0; s < 8; s++)
      bitmap_write(1'b0, s, stream_owner[s] | (64'd1 << g));
    for (int d = 0; d < 4; d++)
      bitmap_write(1'b1, d, domain_owner[d] | (64'd1 << g));
    setup_guest(g, 5);
    cmd_ready_mode = 3;
    for (int k = 0; k < 30; k++) begin
      command = '0;
      command[7:0] = 8'(1 + k % 6);
      command[26:16] = 11'(k % 8);
      command[41:32] = 10'(k % 4);
      command[127:64] = {g_generation[g], 2'b00, 6'(g), 1'b0, 15'(k), $urandom};
      store_command(g, 15'(k), command);
      u_fabric.set_poison(entry_address(g, 15'(k)), 2'b00);
    end
    g_posted[g] = 15'd30;
    db_queue.push_back({6'(g), g_posted[g]});
    wait_core(300);
    read_status(g, word);
    if (word[11:8] != 4'd8 || word[15:12] != 4'd0 || word[20:16] != 5'(30 - 8))
      fail($sformatf("GUEST_STATUS %h of guest %0d with cmd_ready low: expected 8 buffered and 22 in the pipeline", word, g));
    pair_first_cycle = -1;
    pair_watch = 1'b1;
    cmd_ready_mode = 0;
    waited = 0;
    while (g_next[g] != 15'd30) begin
      @(posedge core_clk);
      waited++;
      if (waited > 200)
        fail($sformatf("guest %0d delivered %0d of 30 buffered commands", g, g_next[g]));
    end
    pair_watch = 1'b0;
    note($sformatf("30 buffered commands left in %0d cycles", pair_last_cycle - pair_first_cycle + 1));
    if (pair_last_cycle - pair_first_cycle + 1 != 15)
      fail($sformatf("30 buffered commands took %0d cycles at the output, expected 15", pair_last_cycle - pair_first_cycle + 1));
    drain(400);

  endtask

  // Fetch timing of a lone guest on an idle block, from the block
  // specification: the grant comes 5 cycles after the doorbell's transfer and
  // its read 4 cycles after the grant, a picked guest waits 4 cycles for its
  // next grant, and a doorbell holds its guest out of the pick in the third
  // and fourth cycles after its transfer.
  localparam int DOORBELL_TO_GRANT = 5;
  localparam int GRANT_TO_AR = 4;
  localparam int GRANT_INTERVAL = 4;
  localparam int DOORBELL_HOLD_FIRST = 3;
  localparam int DOORBELL_HOLD_LAST = 4;

  // Reads outstanding of one guest
  // The four reads of doorbell_timing are held at the fabric. GUEST_STATUS
  // must show them exactly, with all eight slots reserved, and again after
  // one beat is let through and its two commands have left. The hold is
  // dropped for one cycle from a falling edge, so exactly one beat passes.
  task automatic held_read_status(input int g);
    logic [63:0] word;
    logic [14:0] next;
    int          waited;
    waited = 0;
    while (g_reads[g] != 4 && waited < 100) begin
      @(posedge core_clk);
      waited++;
    end
    if (g_reads[g] != 4)
      fail($sformatf("guest %0d has %0d reads at the fabric, expected 4", g, g_reads[g]));
    read_status(g, word);
    if (word != {43'd0, 5'd0, 4'd4, 4'd8, 4'd0, 4'b0001})
      fail($sformatf("GUEST_STATUS %h of guest %0d with four reads held, expected 4 reads and occupancy 8", word, g));

    next = g_next[g];
    @(negedge core_clk);
    fabric_hold = 1'b0;
    @(negedge core_clk);
    fabric_hold = 1'b1;
    waited = 0;
    while (g_next[g] != next + 15'd2 && waited < 100) begin
      @(posedge core_clk);
      waited++;
    end
    if (g_reads[g] != 3 || g_next[g] != next + 15'd2)
      fail($sformatf("guest %0d: %0d reads held and %0d commands left after one beat", g, g_reads[g], g_next[g] - next));
    read_status(g, word);
    if (word != {43'd0, 5'd0, 4'd3, 4'd6, 4'd0, 4'b0001})
      fail($sformatf("GUEST_STATUS %h of guest %0d with three reads held, expected 3 reads and occupancy 6", word, g));
    fabric_hold = 1'b0;
  endtask

  // Every guest in turn gets a doorbell for four commands and, 6 cycles
  // later, one for four more. The second doorbell's hold falls on the cycle
  // in which the guest could take its second grant, so that grant moves two
  // cycles later. Each AR handshake of the guest must come at the predicted
  // cycle.
  task automatic doorbell_timing();
    logic [63:0] word;
    longint      doorbell_at [2];
    logic [14:0] tail_at [2];
    longint      expected [$];
    longint      last_grant;
    logic [14:0] fetch;
    logic [14:0] seen_tail;
    logic        held;
    int          transfers;
    string       got;
    string       wanted;
    fabric_latency_min = 12;
    fabric_latency_max = 12;
    fabric_arready_percent = 100;
    cmd_ready_mode = 0;
    for (int g = 0; g < NUM_GUESTS; g++) begin
      setup_guest(g, 4);
      ar_log.delete();
      ar_watch_guest = g;
      fabric_hold = 1'b1;
      for (int k = 0; k < 2; k++) begin
        @(negedge core_clk);
        while (k == 1 && core_cycle < doorbell_at[0] + 4)
          @(negedge core_clk);
        transfers = db_transfers;
        post(g, 4, 0);
        while (db_transfers == transfers)
          @(negedge core_clk);
        doorbell_at[k] = db_last_cycle;
        tail_at[k] = g_posted[g];
      end
      if (doorbell_at[1] - doorbell_at[0] != 6)
        fail($sformatf("guest %0d: second doorbell %0d cycles after the first, the case needs 6",
                       g, doorbell_at[1] - doorbell_at[0]));
      held_read_status(g);
      drain(600);
      ar_watch_guest = -1;
      read_status(g, word);
      if (word != 64'd1)
        fail($sformatf("GUEST_STATUS %h of guest %0d after its reads returned, expected enabled only", word, g));

      // predicted grants
      expected.delete();
      fetch = '0;
      last_grant = -1000;
      for (longint c = doorbell_at[0]; c < doorbell_at[0] + 60; c++) begin
        seen_tail = fetch;
        held = 1'b0;
        for (int k = 0; k < 2; k++) begin
          if (c >= doorbell_at[k] + DOORBELL_TO_GRANT)
            seen_tail = tail_at[k];
          if (c == doorbell_at[k] + DOORBELL_HOLD_FIRST || c == doorbell_at[k] + DOORBELL_HOLD_LAST)
            held = 1'b1;
        end
        if (seen_tail != fetch && c >= last_grant + GRANT_INTERVAL && !held) begin
          expected.push_back(c + GRANT_TO_AR);
          fetch = fetch + ((!fetch[0] && seen_tail - fetch >= 15'd2) ? 15'd2 : 15'd1);
          last_grant = c;
        end
      end

      got = "";
      wanted = "";
      foreach (ar_log[i])
        got = {got, $sformatf(" %0d", ar_log[i] - doorbell_at[0])};
      foreach (expected[i])
        wanted = {wanted, $sformatf(" %0d", expected[i] - doorbell_at[0])};
      if (got != wanted)
        fail($sformatf("guest %0d: AR handshakes at cycles%s after the first doorbell, expected%s", g, got, wanted));
      control_expect(g, 2, STATUS_OK);
    end
    note($sformatf("doorbell to AR on an idle block: %0d cycles for each of %0d guests, reads at%s with a second doorbell 6 cycles later",
                   DOORBELL_TO_GRANT + GRANT_TO_AR, NUM_GUESTS, wanted));
  endtask

  // GUESTS 48 TO 63
  // With 64 guests each of them sets up a ring, reads its table entry back
  // and delivers commands on a stream and a domain that only guests 48 to 63
  // own. Guest 63 then traps on a stream row and on a domain row that grant
  // every guest but it, while guest 62 passes on both. With 48 guests the
  // same IDs lie at or above NUM_GUESTS, so each doorbell is dropped and
  // counted and each ring access returns the error status with zero data.
  localparam int HIGH_STREAM = 1500;   // stream bank 4, and bank 5 for the row that lacks guest 63
  localparam int HIGH_DOMAIN = 700;    // domain bank 0, and bank 1 for the row that lacks guest 63

  // A second stream and domain, when given, go to the commands at odd ring
  // indices.
  task automatic post_on(input int g, input int count, input int stream, input int domain,
                         input int odd_stream = -1, input int odd_domain = -1);
    logic [127:0] command;
    logic [14:0]  index;
    for (int k = 0; k < count; k++) begin
      index = g_posted[g] + 15'(k);
      command = '0;
      command[7:0] = 8'(1 + int'(index) % 6);
      command[26:16] = 11'((index[0] && odd_stream >= 0) ? odd_stream : stream);
      command[41:32] = 10'((index[0] && odd_domain >= 0) ? odd_domain : domain);
      command[127:64] = {g_generation[g], 2'b00, 6'(g), 1'b0, index, $urandom};
      store_command(g, index, command);
      u_fabric.set_poison(entry_address(g, index), 2'b00);
    end
    g_posted[g] = g_posted[g] + 15'(count);
    db_queue.push_back({6'(g), g_posted[g]});
  endtask

  task automatic high_guests();
    logic [63:0] word;
    logic [47:0] base;
    int          size_code;
    if (NUM_GUESTS == 64) begin
      bitmap_write(1'b0, HIGH_STREAM, guest_range(48, 16));
      bitmap_write(1'b1, HIGH_DOMAIN, guest_range(48, 16));
      bitmap_write(1'b0, HIGH_STREAM + 1, ~(64'd1 << 63));
      bitmap_write(1'b1, HIGH_DOMAIN + 1, ~(64'd1 << 63));
      for (int g = 48; g < 64; g++) begin
        size_code = 4 + g % 4;
        base = make_base(g, size_code);
        write_base(g, size_code, base);
        ring_read(16'h1000 + 16'(4 * g), word);
        if (word != {12'd0, 4'(size_code), base})
          fail($sformatf("RING_BASE %h of guest %0d, written %h", word, g, {12'd0, 4'(size_code), base}));
        control_expect(g, 1, STATUS_OK);
        post_on(g, 1 + g % 5, HIGH_STREAM, HIGH_DOMAIN);
      end
      drain(2000);
      audit_guests(guest_range(48, 16));

      // column 63 missing
      post_on(62, 2, HIGH_STREAM + 1, HIGH_DOMAIN + 1);
      post_on(63, 1, HIGH_STREAM + 1, HIGH_DOMAIN);
      wait_stopped(63, 400);
      if (g_trap_cause[63] != CAUSE_STREAM)
        fail($sformatf("guest 63 on a stream row without its bit trapped with cause %0d", g_trap_cause[63]));
      handle_now(63, 0, 1'b1);
      post_on(63, 1, HIGH_STREAM, HIGH_DOMAIN + 1);
      wait_stopped(63, 400);
      if (g_trap_cause[63] != CAUSE_DOMAIN)
        fail($sformatf("guest 63 on a domain row without its bit trapped with cause %0d", g_trap_cause[63]));
      handle_now(63, 0, 1'b1);
      post_on(63, 2, HIGH_STREAM, HIGH_DOMAIN);
      drain(1000);
      if (g_next[62] != g_posted[62] || g_next[63] != g_posted[63])
        fail("guests 62 and 63 did not deliver every command after the column 63 traps");

      // Each traps on the first of 15 commands while younger ones sit in its
      // slots and some are not yet fetched. Nothing may be fetched for it
      // after the stop, so the handler must find no slot reserved. The four
      // fabric latencies move the stop over the four cycles between two
      // fetch picks of the guest.
      for (int g = 48; g < 64; g++) begin
        for (int latency = 4; latency < 8; latency++) begin
          fabric_latency_min = latency;
          fabric_latency_max = latency;
          post(g, 15, 1);
          wait_stopped(g, 400);
          handle_now(g, 0, 1'b1);
          drain(1000);
        end
      end
    end else begin
      for (int g = NUM_GUESTS; g < 64; g++) begin
        post_raw_doorbell(g, 15'(1 + g % 7));
        case (g % 4)
          0: ring_expect(OP_READ, 16'h1000 + 16'(4 * g), '0, STATUS_ERROR);
          1: ring_expect(OP_WRITE, 16'h1000 + 16'(4 * g), {12'd0, 4'd5, make_base(g, 5)}, STATUS_ERROR);
          2: ring_expect(OP_READ, 16'h1001 + 16'(4 * g), '0, STATUS_ERROR);
          default: ring_expect(OP_READ, 16'h1002 + 16'(4 * g), '0, STATUS_ERROR);
        endcase
        if (g % 2 == 1)
          ring_expect(OP_WRITE, 16'h1003 + 16'(4 * g), 64'd1, STATUS_ERROR);
        else
          ring_expect(OP_READ, 16'h2000 + 16'(4 * g) + 16'(g % 3), '0, STATUS_ERROR);
      end
      drain(200);
    end
  endtask

  task automatic run_pointers();
    longint latency;
    int g;
    rr_node_id = 2'd1;
    // About 108,000 cycles at 925.9 ps with the stop sweep of guests 48 to 63
    watchdog_cycles = 130000;
    auto_handle = 1'b0;
    load_cases();
    start(100.0);
    grant_pools(guest_range(0, NUM_GUESTS));
    doorbell_timing();
    fabric_latency_min = 4;
    fabric_latency_max = 24;
    fabric_arready_percent = 100;

    doorbell_scenarios(9);

    // smallest ring, odd tails, wrap
    g = 10;
    setup_guest(g, 3);
    for (int i = 0; i < 12; i++) begin
      post(g, 1 + 2 * (i % 4), 0);
      drain(600);
    end
    post(g, 8, 0);
    drain(600);

    // latency of a lone command from its beat to the pins
    post(g, 1, 0);
    drain(400);
    latency = last_leave_cycle - g_last_beat[g];
    note($sformatf("beat to cmd_ latency of a lone command: %0d cycles", latency));
    if (latency > 14 || latency < 1)
      fail($sformatf("lone command took %0d cycles from its beat to the pins", latency));

    // larger rings: wrap with odd batches, the largest ring
    g = 11;
    setup_guest(g, 10);
    while (int'(g_posted[g]) < 1100) begin
      post(g, 37 + 2 * int'($urandom_range(20)), 0);
      drain(1500);
    end
    g = 12;
    setup_guest(g, 14);
    post(g, 5, 0);
    post(g, 7, 0);
    drain(800);

    wrap_case(41);

    // base with low bits set; the fetch must ignore them
    g = 13;
    write_base(g, 5, make_base(g, 5) | 48'h1f3);
    control_expect(g, 1, STATUS_OK);
    post(g, 9, 0);
    drain(800);

    refill_case(14);
    pair_case(20);

    high_guests();
    check_node_status(1'b1);

    // beats with a free ARID while idle
    wait_core(50);
    u_fabric.inject_beat(5'd3);
    u_fabric.inject_beat(5'd17);
    u_fabric.inject_beat(5'd31);
    wait_core(60);
    check_node_status(1'b1);
    ring_expect(OP_WRITE, ADDR_NODE_STATUS, 64'd1, STATUS_OK);
    exp_doorbells_dropped = 0;
    exp_beats_dropped = 0;
    check_node_status(1'b1);
    finish_pass();
  endtask

  // RING
  // The register sequence of the model runs on a quiet design; a write that
  // the model expects to succeed is mirrored into the bench's guest state.
  task automatic apply_write(input logic [15:0] address, input logic [63:0] data);
    int g = int'(address[7:2]);
    case (address[1:0])
      2'd0: begin
        g_size_code[g] = data[51:48];
        g_base[g] = data[47:0] & ~48'((1 << (data[51:48] + 4)) - 1);
      end
      2'd1: g_next[g] = data[14:0];
      default: begin
        case (data[1:0])
          2'd1: begin
            g_enabled[g] = 1'b1;
            g_stopped[g] = 1'b0;
            g_tail[g] = '0;
            g_posted[g] = '0;
            g_next[g] = '0;
            g_fetch[g] = '0;
            g_fetch_partial[g] = 1'b0;
            g_generation[g] = g_generation[g] + 8'd64;
          end
          2'd2: begin
            g_enabled[g] = 1'b0;
            g_disabled_cycle[g] = core_cycle;
          end
          2'd3: g_stopped[g] = 1'b0;
          default: ;
        endcase
      end
    endcase
  endtask

  task automatic play_ring_sequence();
    logic [231:0] line;
    logic [3:0]   op;
    logic [3:0]   flags;
    logic [1:0]   expected_status;
    logic [15:0]  address;
    logic [63:0]  data;
    logic [63:0]  expected;
    logic [63:0]  mask;
    logic [1:0]   status;
    logic [63:0]  read_data;
    int           g;
    int           played;
    played = 0;
    for (int i = 0; i < 1024 && case_ring[i][231:224] != 8'hff; i++) begin
      line = case_ring[i];
      op = line[223:220];
      flags = line[219:216];
      expected_status = line[215:214];
      g = int'(line[213:208]);
      address = line[207:192];
      data = line[191:128];
      expected = line[127:64];
      mask = line[63:0];
      case (line[231:224])
        8'h01: begin
          if (flags[0] && int'(address[7:2]) >= NUM_GUESTS) begin
            expected_status = STATUS_ERROR;
            expected = '0;
            mask = '1;
          end
          if (flags[1])
            expected = 64'(NUM_GUESTS);
          if (op == OP_WRITE && expected_status == STATUS_OK && address[15:8] == 8'h10) begin
            if (address[1:0] == 2'd3 && data[1:0] == 2'd3) begin
              g_resuming[address[7:2]] = 1'b1;
              g_fetch[address[7:2]] = g_next[address[7:2]];
              g_fetch_partial[address[7:2]] = 1'b0;
            end
          end
          ring_access(op, address, data, status, read_data);
          g_resuming[address[7:2]] = 1'b0;
          if (status != expected_status)
            fail($sformatf("ring line %0d: op %h address %h data %h answered status %0d, the model expects %0d",
                           i, op, address, data, status, expected_status));
          if ((read_data & mask) != (expected & mask))
            fail($sformatf("ring line %0d: op %h address %h read %h, the model expects %h under mask %h",
                           i, op, address, read_data, expected, mask));
          if (op == OP_WRITE && status == STATUS_OK && address[15:8] == 8'h10)
            apply_write(address, data);
          played++;
        end
        8'h02: begin
          if (data[14:0] - g_posted[g] <= 15'(ring_entries(g)) && data[14:0] != g_posted[g])
            post(g, int'(data[14:0] - g_posted[g]), 0);
          else
            post_raw_doorbell(g, data[14:0]);
          while (db_queue.size() != 0)
            @(posedge core_clk);
        end
        8'h03: begin
          drain(3000);
          wait_core(40);
        end
        8'h04: begin
          wait_stopped(g, 1000);
          if (g_trap_cause[g] != data[3:0])
            fail($sformatf("ring line %0d: guest %0d trapped with cause %0d, the model expects %0d", i, g, g_trap_cause[g], data[3:0]));
        end
        8'h05: trap_ready_mode = int'(data[1:0]);
        8'h06: begin
          // trap expected at the port later: wait until the design shows it waiting
          wait_core(int'(data[15:0]));
        end
        default: fail($sformatf("ring case line %0d has kind %h", i, line[231:224]));
      endcase
    end
    if (played == 0)
      fail("no ring accesses in the ring sequence");
  endtask

  task automatic run_ring();
    int          tickets [4];
    logic [87:0] packet;
    logic        delivered;
    logic [63:0] active;
    logic [63:0] owners;
    rr_node_id = 2'd3;
    watchdog_cycles = 40000;
    ring_foreign_percent = 30;
    ring_out_ready_percent = 60;
    auto_handle = 1'b0;
    load_cases();
    start(100.0);
    grant_pools(guest_range(0, NUM_GUESTS));

    play_ring_sequence();

    // back-to-back requests and unknown op codes for this node
    tickets[0] = u_ring.queue_request({OP_READ, 2'b00, rr_node_id, ADDR_NODE_INFO, 64'd0});
    tickets[1] = u_ring.queue_request({OP_READ, 2'b00, rr_node_id, ADDR_NODE_STATUS, 64'd0});
    tickets[2] = u_ring.queue_request({4'h3, 2'b00, rr_node_id, ADDR_NODE_INFO, 64'd0});
    tickets[3] = u_ring.queue_request({4'h0, 2'b00, rr_node_id, 16'h1002, 64'd0});
    for (int i = 0; i < 4; i++) begin
      while (!u_ring.answered(tickets[i]))
        @(posedge rr_clk);
      u_ring.collect(tickets[i], packet, delivered);
      if (!delivered)
        fail($sformatf("raw request %0d lost", i));
      if (packet[83:82] != (i < 2 ? STATUS_OK : STATUS_ERROR))
        fail($sformatf("raw request %0d answered %h", i, packet));
      if (i == 0 && packet[63:0] != 64'(NUM_GUESTS))
        fail($sformatf("NODE_INFO read back to back answered %h", packet));
    end

    // ownership revoked under traffic: after the write's response no command
    // of the revoked guests on that stream may leave
    active = guest_range(20, 4);
    bitmap_write(1'b0, 100, active);
    bitmap_write(1'b1, 50, active);
    for (int g = 20; g < 24; g++)
      setup_guest(g, 6);
    cmd_ready_mode = 1;
    cmd_ready_percent = 40;
    for (int round = 0; round < 2; round++) begin
      for (int g = 20; g < 24; g++) begin
        for (int k = 0; k < 40; k++) begin
          logic [127:0] command = '0;
          command[7:0] = 8'(1 + k % 6);
          command[26:16] = 11'd100;
          command[41:32] = 10'd50;
          command[127:64] = {g_generation[g], 2'b00, 6'(g), 1'b0, g_posted[g] + 15'(k), $urandom};
          store_command(g, g_posted[g] + 15'(k), command);
          u_fabric.set_poison(entry_address(g, g_posted[g] + 15'(k)), 2'b00);
        end
        g_posted[g] = g_posted[g] + 15'd40;
        db_queue.push_back({6'(g), g_posted[g]});
      end
      wait_core(120);
      owners = active & ~(round == 0 ? 64'h0000_0000_0030_0000 : 64'h0000_0000_00c0_0000);
      bitmap_write(1'b0, 100, owners);
      wait_core(300);
      cmd_ready_mode = 0;
      for (int g = 20; g < 24; g++) begin
        if (!owners[g] && g_next[g] != g_posted[g])
          wait_stopped(g, 2000);
      end
      bitmap_write(1'b0, 100, active);
      for (int g = 20; g < 24; g++)
        if (g_stopped[g])
          handle_now(g, 2, 1'b1);
      drain(4000);
      cmd_ready_mode = 1;
    end
    cmd_ready_mode = 0;
    check_node_status(1'b1);
    if (u_ring.forwarded < 20)
      fail($sformatf("only %0d packets of other nodes forwarded", u_ring.forwarded));
    finish_pass();
  endtask

  // REENABLE
  task automatic run_reenable();
    logic [63:0] word;
    int wait_count;
    rr_node_id = 2'd0;
    watchdog_cycles = 40000;
    fabric_latency_min = 6;
    fabric_latency_max = 30;
    auto_handle = 1'b0;
    start(100.0);
    grant_pools(guest_range(0, 8) | (64'd1 << 31));

    // commands of the old ring still in the output queue
    setup_guest(1, 5);
    cmd_ready_mode = 3;
    post(1, 20, 0);
    wait_core(150);
    control_expect(1, 2, STATUS_OK);
    read_status(1, word);
    if (word[0] || !word[2] || word[20:16] == 5'd0)
      fail($sformatf("GUEST_STATUS %h after disable with commands queued: expected disabled and draining", word));
    control_expect(1, 1, STATUS_REFUSED);
    cmd_ready_mode = 0;
    wait_drained(1, word);
    control_expect(1, 1, STATUS_OK);
    post(1, 10, 0);
    drain(1000);

    // disable with eight single-command reads in flight
    setup_guest(2, 5);
    fabric_slow_latency = 700;
    fabric_slow_guests = 64'h4;
    for (int i = 0; i < 8; i++) begin
      post(2, 1, 0);
      wait_core(8);
    end
    wait_core(60);
    if (g_reads[2] != 8)
      fail($sformatf("guest 2 has %0d reads in flight, expected eight single-command reads", g_reads[2]));
    read_status(2, word);
    if (word[15:12] != 4'd8 || !word[0])
      fail($sformatf("GUEST_STATUS %h: expected enabled with eight reads outstanding", word));
    control_expect(2, 2, STATUS_OK);
    read_status(2, word);
    if (word[0] || !word[2] || word[15:12] != 4'd8)
      fail($sformatf("GUEST_STATUS %h after disable: expected disabled, draining, eight reads", word));
    control_expect(2, 1, STATUS_REFUSED);
    control_expect(2, 3, STATUS_REFUSED);
    wait_count = 0;
    while (g_reads[2] != 0) begin
      @(posedge core_clk);
      wait_count++;
      if (wait_count > 2000)
        fail("slow reads never returned");
    end
    fabric_slow_guests = '0;
    wait_drained(2, word);
    if (word[15:12] != 4'd0 || word[20:16] != 5'd0 || word[0])
      fail($sformatf("GUEST_STATUS %h after the stale beats", word));
    control_expect(2, 1, STATUS_OK);
    post(2, 6, 0);
    drain(1000);
    check_node_status(1'b1);

    // enable refused while the trap record waits at the port
    setup_guest(3, 5);
    trap_ready_mode = 3;
    post(3, 2, 1);
    wait_core(120);
    read_status(3, word);
    if (!word[1] || !word[3] || word[7:4] != CAUSE_OPCODE)
      fail($sformatf("GUEST_STATUS %h: expected stopped with an OPCODE record waiting", word));
    control_expect(3, 2, STATUS_OK);
    control_expect(3, 1, STATUS_REFUSED);
    control_expect(3, 3, STATUS_REFUSED);
    trap_ready_mode = 0;
    wait_stopped(3, 200);
    wait_drained(3, word);
    control_expect(3, 1, STATUS_OK);
    post(3, 4, 0);
    drain(1000);

    // restart of an enabled, drained guest; writes refused while it runs
    setup_guest(4, 4);
    post(4, 10, 0);
    drain(1000);
    control_expect(4, 1, STATUS_OK);
    post(4, 5, 0);
    drain(1000);
    ring_expect(OP_WRITE, 16'h1000 + 16'(4 * 4), {12'd0, 4'd5, make_base(4, 5)}, STATUS_REFUSED);
    head_write(4, 15'd3, STATUS_REFUSED);
    control_expect(4, 3, STATUS_REFUSED);
    post(4, 3, 0);
    drain(1000);

    // head write while disabled: only forward and not past tail
    control_expect(4, 2, STATUS_OK);
    wait_drained(4, word);
    head_write(4, g_tail[4] + 15'd1, STATUS_REFUSED);
    head_write(4, g_tail[4] - 15'd1, STATUS_REFUSED);
    head_write(4, g_tail[4], STATUS_OK);
    ring_expect(OP_WRITE, 16'h1000 + 16'(4 * 4), {12'd0, 4'd2, make_base(4, 5)}, STATUS_ERROR);
    ring_expect(OP_WRITE, 16'h1000 + 16'(4 * 4), {12'd0, 4'd15, make_base(4, 5)}, STATUS_ERROR);
    setup_guest(4, 3);
    post(4, 8, 0);
    drain(1000);
    check_node_status(1'b1);

    // head write while older commands wait at the output (protocol model B2)
    setup_guest(5, 4);
    cmd_ready_mode = 3;
    post(5, 2, 0);
    post(5, 2, 1);
    wait_stopped(5, 400);
    head_write(5, 15'd3, STATUS_REFUSED);
    ring_read(16'h1001 + 16'(4 * 5), word);
    if (word[14:0] != 15'd0 || word[30:16] != 15'd4)
      fail($sformatf("RING_POINTERS %h of guest 5 with two commands queued, expected head 0 and tail 4", word));
    cmd_ready_mode = 0;
    handle_now(5, 2, 1'b0);
    head_write(5, 15'd3, STATUS_OK);
    control_expect(5, 3, STATUS_OK);
    drain(1000);
    if (g_next[5] != 15'd4)
      fail($sformatf("guest 5 ended at index %0d after B2, expected 4", g_next[5]));

    resume_refetch(31);

    tail_race(6);
    control_race(7);
    check_node_status(1'b1);
    finish_pass();
  endtask

  // Resume alone must restart fetch at the head. The guest traps on its
  // first command only after every pair of the batch has been read, so its
  // fetch pointer stands past the head when the resume arrives. The
  // specification gives no bound from resume to fetch. The pick stages put
  // the read at the AR port a few cycles after the guest is written, and
  // that write comes before the response leaves the core, so the bench
  // allows RESUME_FETCH_CYCLES from the OK response.
  localparam int RESUME_FETCH_CYCLES = 16;

  task automatic resume_refetch(input int g);
    longint      answered;
    longint      delay [2];
    fabric_latency_min = 30;
    fabric_latency_max = 30;
    cmd_ready_mode = 0;
    trap_ready_mode = 0;
    setup_guest(g, 4);

    // skip the trapping command (round 0) or fetch it again (round 1)
    for (int round = 0; round < 2; round++) begin
      ar_log.delete();
      ar_watch_guest = g;
      post(g, 6, 1);
      wait_stopped(g, 400);
      if (ar_log.size() != 3)
        fail($sformatf("guest %0d trapped after %0d of its 3 reads, expected all 3 first", g, ar_log.size()));
      handle_now(g, 2, 1'b0);
      if (round == 0)
        head_write(g, g_next[g] + 15'd1, STATUS_OK);

      ar_log.delete();
      control_expect(g, 3, STATUS_OK);
      answered = core_cycle;
      while (ar_log.size() == 0 && core_cycle < answered + RESUME_FETCH_CYCLES)
        @(posedge core_clk);
      if (ar_log.size() == 0)
        fail($sformatf("no read of guest %0d within %0d cycles of its resume (round %0d, head %0d, tail %0d)",
                       g, RESUME_FETCH_CYCLES, round, g_next[g], g_tail[g]));
      delay[round] = ar_log[0] - answered;
      ar_watch_guest = -1;

      if (round == 1) begin
        wait_stopped(g, 400);
        if (g_trap_cause[g] != CAUSE_OPCODE)
          fail($sformatf("guest %0d trapped again with cause %0d, expected OPCODE", g, g_trap_cause[g]));
        handle_now(g, 0, 1'b1);
      end
      drain(1000);
    end
    note($sformatf("resume refetch: guest %0d read at %0d and %0d cycles from the OK response", g, delay[0], delay[1]));
  endtask

  // An enable against the trap handshake that takes the guest's record.
  // Stage 1 of a control request taken in cycle T samples the guest in the
  // first cycle from T + 1 in which doorbell stages 2 and 3 are empty. Under
  // one doorbell a cycle, the doorbell due in stage 1 at T + 1 waits there,
  // the next fills the skid, and db_ready is low from L = T + 2, while the
  // stages are first empty in T + 3 = L + 1. Bit 3 of GUEST_STATUS clears one cycle after
  // the handshake, so the enable must be accepted exactly when the handshake
  // edge comes before the first edge that sees db_ready low. The first trial
  // takes no handshake and measures L from the request's entry at the node.
  // The crossing moves L by a cycle with the clocks' phase, so each later
  // trial aims from the last measurement, first at the edge before L and at
  // L itself until both have been hit, then from 2 cycles before to 1 after.
  localparam int RACE_TRIALS_MIN = 9;
  localparam int RACE_TRIALS_MAX = 30;

  always @(negedge core_clk)
    if (race_stream)
      while (db_queue.size() < 4) begin
        db_queue.push_back({6'(NUM_GUESTS - 4 + race_stream_count % 4), 15'(race_stream_count)});
        race_stream_count++;
      end

  always @(posedge rr_clk)
    if (race_on && race_request_edge < 0 && rr_in_valid && rr_in_ready && rr_in_data[87:84] == OP_WRITE
        && rr_in_data[81:80] == rr_node_id && rr_in_data[79:64] == race_address)
      race_request_edge = core_cycle;

  task automatic control_race(input int g);
    logic [1:0] status;
    logic [1:0] expected;
    longint     offset;
    longint     distance;
    longint     target;
    int         trial;
    int         waited;
    int         seen [int];
    string      summary;
    fabric_latency_min = 10;
    fabric_latency_max = 10;
    cmd_ready_mode = 0;
    trap_ready_mode = 0;
    race_address = 16'h1003 + 16'(4 * g);
    setup_guest(g, 4);
    offset = 0;
    trial = 0;
    while (trial < RACE_TRIALS_MIN || (trial < RACE_TRIALS_MAX && !(seen.exists(-1) && seen.exists(0)))) begin
      // record waiting at the trap port
      trap_ready_mode = 3;
      post(g, 1, 1);
      waited = 0;
      while (!(trap_valid && trap_guest == 6'(g)) && waited < 300) begin
        @(posedge core_clk);
        waited++;
      end
      if (!(trap_valid && trap_guest == 6'(g)))
        fail($sformatf("race trial %0d: no trap of guest %0d at the port", trial, g));

      // enable under the doorbell stream
      race_request_edge = -1;
      race_low_edge = -1;
      trap_pulse_edge = -1;
      last_trap_edge = -1;
      race_stream = 1'b1;
      wait_core(6);
      race_on = 1'b1;
      trap_ready_mode = 4;
      if (!seen.exists(-1))
        target = offset - 1;
      else if (!seen.exists(0))
        target = offset;
      else
        target = offset + longint'(trial % 4) - 2;
      if (trial > 0)
        fork
          begin
            while (race_request_edge < 0)
              @(negedge core_clk);
            trap_pulse_edge = race_request_edge + target;
          end
        join_none
      control(g, 1, status);
      race_on = 1'b0;
      race_stream = 1'b0;
      trap_ready_mode = 0;
      if (race_request_edge < 0 || race_low_edge < 0)
        fail($sformatf("race trial %0d: request entry at %0d, db_ready never low under the doorbell stream",
                       trial, race_request_edge));

      offset = race_low_edge - race_request_edge;
      if (offset < 8)
        fail($sformatf("db_ready fell %0d cycles after the request entered the node", offset));
      if (trial == 0) begin
        expected = STATUS_REFUSED;
      end else begin
        if (last_trap_edge < 0)
          fail($sformatf("race trial %0d: no trap handshake at edge %0d", trial, trap_pulse_edge));
        distance = last_trap_edge - race_low_edge;
        expected = (distance < 0) ? STATUS_OK : STATUS_REFUSED;
        seen[int'(distance)] = seen.exists(int'(distance)) ? seen[int'(distance)] + 1 : 1;
      end
      if (status != expected)
        fail($sformatf("race trial %0d: enable of guest %0d answered %0d, expected %0d (handshake edge %0d, db_ready low from edge %0d)",
                       trial, g, status, expected, last_trap_edge, race_low_edge));

      // leave the guest enabled and quiet
      if (status != STATUS_OK) begin
        wait_stopped(g, 200);
        wait_core(4);
        control_expect(g, 1, STATUS_OK);
      end
      drain(400);
      trial++;
    end
    if (!seen.exists(-1) || !seen.exists(0))
      fail($sformatf("in %0d trials the trap handshake never fell on the edge before db_ready fell, or on it", trial));
    summary = "";
    foreach (seen[d])
      summary = {summary, $sformatf(" %0d:%0d", d, seen[d])};
    note($sformatf("enable against the trap handshake in %0d trials, by handshake edge from the first that sees db_ready low:%s",
                   trial, summary));
  endtask

  // An out-of-range doorbell against a command trap of the same guest,
  // stepped one cycle at a time across the edge that registers the trap.
  // Exactly one trap may come out of each pair, and the command of a tail
  // stop traps again after resume.
  task automatic tail_race(input int g);
    longint start_cycle;
    int     trap_delay;
    int     command_wins;
    int     dropped_before;
    auto_handle = 1'b1;
    handler_repair_percent = 0;
    fabric_latency_min = 10;
    fabric_latency_max = 10;
    setup_guest(g, 4);
    start_cycle = core_cycle;
    post(g, 2, 1);
    wait_stopped(g, 400);
    trap_delay = int'(g_trap_cycle[g] - start_cycle);
    drain(2000);
    command_wins = 0;
    for (int offset = trap_delay - 16; offset <= trap_delay; offset++) begin
      dropped_before = exp_doorbells_dropped;
      start_cycle = core_cycle;
      post(g, 2, 1);
      while (core_cycle < start_cycle + offset)
        @(posedge core_clk);
      g_race[g] = 1'b1;
      post_raw_doorbell(g, g_posted[g] + 15'(ring_entries(g) + 1));
      drain(3000);
      g_race[g] = 1'b0;
      if (exp_doorbells_dropped != dropped_before)
        command_wins++;
    end
    note($sformatf("tail race: trap %0d cycles after the doorbell, command trap first in %0d of 17 steps",
                   trap_delay, command_wins));
    auto_handle = 1'b0;
  endtask

  // BACKPRESSURE
  task automatic run_backpressure();
    logic [63:0] active;
    longint start_cycle;
    rr_node_id = 2'd1;
    watchdog_cycles = 50000;
    fabric_latency_min = 5;
    fabric_latency_max = 60;
    fabric_slow_ids = 32'h0000_0c03;
    fabric_slow_latency = 300;
    fabric_arready_percent = 60;
    ring_foreign_percent = 20;
    ring_out_ready_percent = 50;
    cmd_ready_mode = 2;
    cmd_ready_percent = 80;
    trap_ready_mode = 2;
    traffic_illegal_per_mille = 6;
    traffic_bad_doorbell_per_mille = 2;
    traffic_batch_max = 8;
    traffic_target = 32;
    start(100.0);
    active = guest_spread(1, 2);
    grant_pools(active);
    traffic_on = 1'b1;
    start_cycle = core_cycle;
    setup_many(active, 3, 6);
    while (core_cycle < start_cycle + 14000)
      @(posedge core_clk);
    traffic_on = 1'b0;
    cmd_ready_mode = 1;
    trap_ready_mode = 1;
    drain(12000);
    pipeline_fill(1);
    audit_guests(active);
    check_node_status(1'b1);
    finish_pass();
  endtask

  // One guest alone with cmd_ready held low: eight commands wait in its
  // slots and the output credits hold the rest, so its in-pipeline count
  // reaches the credits.
  task automatic pipeline_fill(input int g);
    logic [63:0] word;
    fabric_slow_ids = '0;
    fabric_latency_min = 10;
    fabric_latency_max = 20;
    fabric_arready_percent = 100;
    control_expect(g, 2, STATUS_OK);
    wait_drained(g, word);
    setup_guest(g, 5);
    cmd_ready_mode = 3;
    post(g, 30, 0);
    wait_core(300);
    read_status(g, word);
    if (word[11:8] != 4'd8 || word[15:12] != 4'd0 || word[20:16] != 5'd22)
      fail($sformatf("GUEST_STATUS %h of guest %0d with cmd_ready low: expected 8 buffered and 22 in the pipeline", word, g));
    cmd_ready_mode = 1;
    drain(2000);
  endtask

  // RESETS
  // Traffic without illegal commands, so that any trap fails the run and no
  // handler uses the ring across a reset.
  task automatic quiet_traffic(input logic [63:0] active);
    cmd_ready_mode = 1;
    cmd_ready_percent = 85;
    trap_ready_mode = 0;
    traffic_illegal_per_mille = 0;
    traffic_bad_doorbell_per_mille = 0;
    traffic_batch_max = 6;
    traffic_target = 16;
    grant_pools(active);
    traffic_on = 1'b1;
    setup_many(active, 3, 6);
  endtask

  task automatic stop_traffic();
    traffic_on = 1'b0;
    while (db_queue.size() != 0)
      @(posedge core_clk);
  endtask

  // A core reset of length_ns in mid-traffic, with commands waiting in the
  // output queue and a trap record waiting at the port; none of them may come
  // out afterwards. A doorbell is held from the first cycle after the reset
  // ends and a ring read is answered NOT_READY.
  task automatic core_reset_in_traffic(input real length_ns, input int trap_guest_id);
    logic [1:0]  status;
    logic [63:0] word;
    logic        delivered;
    stop_traffic();
    trap_ready_mode = 3;
    wait_room(trap_guest_id, 2);
    post(trap_guest_id, 2, 1);
    wait_core(40);
    cmd_ready_mode = 3;
    wait_core(120);
    fork
      begin
        wait_core(3);
        u_ring.access(OP_READ, ADDR_NODE_STATUS, '0, status, word, delivered);
        if (!delivered || (status != STATUS_NOT_READY && status != STATUS_ERROR && status != STATUS_OK))
          fail($sformatf("ring read across a core reset answered %0d (delivered %b)", status, delivered));
      end
    join_none
    core_reset(length_ns);
    db_queue.push_back({6'd0, 15'd1});
    db_first_cycle = 1'b1;
    u_ring.access(OP_READ, ADDR_NODE_INFO, '0, status, word, delivered);
    if (!delivered || status != STATUS_NOT_READY)
      fail($sformatf("ring read right after a core reset answered status %0d, expected NOT_READY", status));
    bring_up();
    while (db_queue.size() != 0)
      @(posedge core_clk);
    cmd_ready_mode = 1;
    trap_ready_mode = 0;
    for (int g = trap_guest_id - 2; g <= trap_guest_id; g++) begin
      read_status(g, word);
      if (word != 64'd0)
        fail($sformatf("GUEST_STATUS %h of guest %0d after a core reset", word, g));
      ring_read(16'h1001 + 16'(4 * g), word);
      if (word != 64'd0)
        fail($sformatf("RING_POINTERS %h of guest %0d after a core reset", word, g));
    end
  endtask

  // Commands on bitmap rows not written since the core reset trap, in
  // several banks; each row is granted in turn and the command retried.
  task automatic cleared_rows(input int g);
    int streams [3] = '{5, 10, 15};
    int domains [3] = '{2, 7, 2};
    logic [127:0] command;
    logic [14:0]  index;
    setup_guest(g, 4);
    for (int i = 0; i < 3; i++) begin
      index = g_posted[g];
      command = '0;
      command[7:0] = 8'(2 + i);
      command[26:16] = 11'(streams[i]);
      command[41:32] = 10'(domains[i]);
      command[127:64] = {g_generation[g], 2'b00, 6'(g), 1'b0, index, 32'h5151};
      store_command(g, index, command);
      u_fabric.set_poison(entry_address(g, index), 2'b00);
      g_posted[g] = index + 15'd1;
      db_queue.push_back({6'(g), g_posted[g]});
      wait_stopped(g, 400);
      if (g_trap_cause[g] != CAUSE_STREAM)
        fail($sformatf("command on cleared stream row %0d trapped with cause %0d", streams[i], g_trap_cause[g]));
      bitmap_write(1'b0, streams[i], 64'(1) << g);
      if (!domain_owner[domains[i]][g]) begin
        handle_now(g, 2, 1'b1);
        wait_stopped(g, 400);
        if (g_trap_cause[g] != CAUSE_DOMAIN)
          fail($sformatf("command on cleared domain row %0d trapped with cause %0d", domains[i], g_trap_cause[g]));
        bitmap_write(1'b1, domains[i], 64'(1) << g);
      end
      handle_now(g, 2, 1'b1);
      drain(600);
    end
  endtask

  // Core cycles from the node taking an own request to its response at the
  // ring output, the span over which the reset runs step a reset.
  task automatic crossing_length(input logic [15:0] address, input logic [63:0] data, output int cycles,
                                 input logic [3:0] op = OP_WRITE);
    int          ticket;
    longint      taken_cycle;
    logic [87:0] packet;
    logic        delivered;
    string       access;
    access = (op == OP_WRITE) ? "write to" : "read of";
    ticket = u_ring.queue_request({op, 2'b00, rr_node_id, address, data});
    while (u_ring.own_in_flight() == 0)
      @(posedge core_clk);
    taken_cycle = core_cycle;
    while (!u_ring.answered(ticket))
      @(posedge core_clk);
    cycles = int'(core_cycle - taken_cycle);
    u_ring.collect(ticket, packet, delivered);
    if (!delivered || packet[83:82] != STATUS_OK)
      fail($sformatf("ring %s %h answered %h", access, address, packet));
    note($sformatf("a ring %s %h is answered %0d core cycles after the node takes it", access, address, cycles));
  endtask

  task automatic run_reset_core();
    logic [63:0]  active;
    logic [1:0]   status;
    logic [63:0]  word;
    logic         delivered;
    int           crossing;
    rr_node_id = 2'd2;
    watchdog_cycles = 180000;
    auto_handle = 1'b0;
    start(100.0);
    active = guest_spread(3, 5);
    quiet_traffic(active);
    wait_core(2000);
    core_reset_in_traffic(200.0, 13);
    cleared_rows(0);

    // minimum length in mid-traffic
    quiet_traffic(active);
    wait_core(1500);
    core_reset_in_traffic(80.0, 13);

    // core reset stepped cycle by cycle across the crossing of one ring request
    crossing_length(16'h0001, '1, crossing);
    for (int offset = 0; offset <= crossing; offset++) begin
      note($sformatf("core reset %0d cycles after a bitmap write entered the node", offset));
      fork
        begin
          logic [1:0]  step_status;
          logic [63:0] step_word;
          logic        step_delivered;
          u_ring.access(OP_WRITE, 16'h0001, '1, step_status, step_word, step_delivered);
          if (!step_delivered || step_status == STATUS_REFUSED)
            fail($sformatf("bitmap write across a core reset at offset %0d answered %0d", offset, step_status));
        end
      join_none
      while (u_ring.own_in_flight() == 0)
        @(posedge core_clk);
      wait_core(offset);
      core_reset(80.0);
      wait_core_ready();
      wait_ring(8);
      u_ring.access(OP_READ, ADDR_NODE_INFO, '0, status, word, delivered);
      if (!delivered || status != STATUS_OK || word != 64'(NUM_GUESTS))
        fail($sformatf("NODE_INFO after a core reset at offset %0d answered %0d %h", offset, status, word));
    end
    check_node_status(1'b1);

    // core reset stepped across the crossing of a read's answer
    response_steps();
    check_node_status(1'b1);
    finish_pass();
  endtask

  task automatic run_reset_ring();
    logic [63:0] active;
    logic [1:0]  status;
    logic [63:0] word;
    logic        delivered;
    longint      left_before;
    int          crossing;
    rr_node_id = 2'd1;
    watchdog_cycles = 40000;
    auto_handle = 1'b0;
    ring_foreign_percent = 20;
    start(100.0);
    active = guest_spread(4, 5);
    quiet_traffic(active);
    wait_core(1500);

    // ring reset alone in mid-traffic; the core keeps delivering
    for (int round = 0; round < 2; round++) begin
      fork
        begin
          logic [1:0]  lost_status;
          logic [63:0] lost_word;
          logic        lost_delivered;
          u_ring.access(OP_READ, 16'h1002, '0, lost_status, lost_word, lost_delivered);
        end
      join_none
      wait_ring(2);
      left_before = commands_left;
      ring_reset(round == 0 ? 300.0 : 80.0);
      if (commands_left == left_before)
        fail("no command left while the ring domain was in reset");
      u_ring.access(OP_READ, ADDR_NODE_INFO, '0, status, word, delivered);
      if (!delivered || status != STATUS_OK || word != 64'(NUM_GUESTS))
        fail($sformatf("NODE_INFO right after a ring reset answered %0d %h", status, word));
      wait_core(500);
    end

    // Ring reset stepped in steps of two core cycles, about a fifth of an
    // rr_clk cycle, across the crossing of a bitmap write. The write
    // repeats the row's value, and a phantom write of zeros to stream 0 would
    // make the traffic trap.
    crossing_length(16'h0001, stream_owner[1], crossing);
    for (int offset = 0; offset <= crossing + 1; offset += 2) begin
      fork
        begin
          logic [1:0]  step_status;
          logic [63:0] step_word;
          logic        step_delivered;
          u_ring.access(OP_WRITE, 16'h0001, stream_owner[1], step_status, step_word, step_delivered);
          if (step_delivered && step_status != STATUS_OK)
            fail($sformatf("bitmap write across a ring reset at offset %0d answered %0d", offset, step_status));
        end
      join_none
      while (u_ring.own_in_flight() == 0)
        @(posedge core_clk);
      wait_core(offset);
      ring_reset(80.0);
      wait_ring(4);
      u_ring.access(OP_READ, ADDR_NODE_INFO, '0, status, word, delivered);
      if (!delivered || status != STATUS_OK || word != 64'(NUM_GUESTS))
        fail($sformatf("NODE_INFO after a ring reset at offset %0d answered %0d %h", offset, status, word));
      wait_core(150);
    end
    stop_traffic();
    cmd_ready_mode = 0;
    drain(3000);
    check_node_status(1'b1);
    finish_pass();
  endtask

`ifdef CFE_LATENCY_PROBE
  // RESPONSE CROSSING
  // The node may load the held response word in any rr_clk cycle from the
  // toggle's edge at its synchroniser input until it takes that edge, so the
  // word must not move in that time. Each core edge is read at the falling
  // edge after it, and the node's take at the rr_clk edge itself, on the
  // values from before that edge.
  logic        response_primed;
  logic        response_open;
  logic        response_toggle_last;
  logic [65:0] response_word;
  longint      response_flip_cycle;
  int          response_edges;

  initial begin
    response_primed = 1'b0;
    response_open = 1'b0;
    response_edges = 0;
  end

  always @(negedge core_clk) begin
    logic        toggle;
    logic [65:0] word;
    toggle = `CFE_CORE.u_regring.u_node.response_toggle;
    word = `CFE_CORE.u_regring.u_node.response_hold;
    if (response_open)
      response_hold_steady: assert (word == response_word)
        else $error("held response went from %h to %h at core cycle %0d, %0d cycles after its toggle edge, before the node took the edge",
                    response_word, word, core_cycle, core_cycle - response_flip_cycle);
    if (response_primed && toggle != response_toggle_last) begin
      response_open = 1'b1;
      response_word = word;
      response_flip_cycle = core_cycle;
    end
    response_toggle_last = toggle;
    response_primed = 1'b1;
  end

  always @(posedge rr_clk) begin
    if (response_open && `CFE_CORE.u_regring.u_node.response_toggle_sync != `CFE_CORE.u_regring.u_node.response_seen) begin
      response_open = 1'b0;
      if (`CFE_CORE.u_regring.u_node.response_arrived)
        response_edges++;
    end
  end

`endif

  // A core reset stepped over each core cycle of the crossing of a RING_BASE
  // read, from the node taking the request to the response at rr_out, which
  // covers the engine's answer and the node's load of it. Each answer must be
  // ERROR with zero data or the register's word with OK.
  task automatic response_steps();
    logic [47:0] base;
    logic [63:0] expected;
    logic [63:0] word;
    logic [15:0] address;
    int          crossing;
    int          answers;
    int          answers_ok;
    int          answers_error;
    start(100.0);
    address = 16'h1000 + 16'(4 * 5);
    base = make_base(5, 5);
    expected = {12'd0, 4'd5, base};
    write_base(5, 5, base);
    ring_read(address, word);
    if (word != expected)
      fail($sformatf("RING_BASE %h of guest 5, expected %h", word, expected));
    crossing_length(address, '0, crossing, OP_READ);

    answers = 0;
    answers_ok = 0;
    answers_error = 0;
    for (int offset = 0; offset <= crossing; offset++) begin
      fork
        begin
          logic [1:0]  step_status;
          logic [63:0] step_word;
          logic        step_delivered;
          u_ring.access(OP_READ, address, '0, step_status, step_word, step_delivered);
          if (!step_delivered)
            fail($sformatf("RING_BASE read across a core reset at offset %0d lost", offset));
          if (step_status == STATUS_OK && step_word == expected)
            answers_ok++;
          else if (step_status == STATUS_ERROR && step_word == 64'd0)
            answers_error++;
          else
            fail($sformatf("RING_BASE read across a core reset at offset %0d answered status %0d with %h, expected ERROR with zero or OK with %h",
                           offset, step_status, step_word, expected));
          answers++;
        end
      join_none
      while (u_ring.own_in_flight() == 0)
        @(posedge core_clk);
      wait_core(offset);
      core_reset(80.0);
      while (answers <= offset)
        @(posedge rr_clk);
      bring_up();
      write_base(5, 5, base);
    end
    note($sformatf("core reset at each of %0d core cycles of a read crossing: %0d answered OK, %0d ERROR",
                   crossing + 1, answers_ok, answers_error));
    if (answers_ok == 0 || answers_error == 0)
      fail("the stepped resets did not span the answer of the read");
`ifdef CFE_LATENCY_PROBE
    if (response_edges == 0)
      fail("the held response check saw the node take no answer");
    note($sformatf("held response word steady up to the node's load of each of %0d answers", response_edges));
`endif
  endtask

`ifdef CFE_LATENCY_PROBE
  // SHIFT
  // Each clock gate is watched from inside the design, so this part is built
  // by make sim alone, like the latency probe. The RTL has no chains, so the
  // only sign of shift is the gated clocks. The shift is taken with the core
  // out of reset and idle, where nearly every functional enable is low, and
  // the state it leaves is cleared by the reset that follows.
  int    gate_count;
  int    gate_edges;
  int    gate_misses;
  string gate_first_miss;

  initial begin
    gate_count = 0;
    gate_edges = 0;
    gate_misses = 0;
    gate_first_miss = "";
  end

  // The design's assertions are off from the shift until its reset ends,
  // because open gates load registers that hold invariants in operation.
  task automatic scan_shift();
    wait_core(50);
    core_phase = 0;
    $assertoff(0, dut);
    @(negedge core_clk);
    scan_en = 1'b1;
    wait_ring(4);
    @(negedge core_clk);
    scan_en = 1'b0;
    @(negedge core_clk);
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    clear_core_model();
    #80.0;
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    wait_core(4);
    $asserton(0, dut);
    bring_up();
    if (gate_count == 0)
      fail("no clock gate was watched in shift");
    if (gate_misses != 0)
      fail($sformatf("%0d of %0d gated clock edges missing in shift, first at %s",
                     gate_misses, gate_edges, gate_first_miss));
    note($sformatf("shift: %0d clock gates, every one of %0d gated edges present", gate_count, gate_edges));
  endtask
`endif

  // SCAN MODE RESETS
  // The ready outputs are flops that reset with their domain, so they show
  // at which edge a reset pin reaches its domain. Every level is read at the
  // falling edge after the rising edge that counts.
  task automatic after_core_edges(input int edges);
    repeat (edges) @(posedge core_clk);
    @(negedge core_clk);
  endtask

  task automatic after_ring_edges(input int edges);
    repeat (edges) @(posedge rr_clk);
    @(negedge rr_clk);
  endtask

  task automatic expect_core_ready(input logic level, input string step);
    if (axi_rready !== level)
      fail($sformatf("axi_rready %b, expected %b, %s", axi_rready, level, step));
    if (!level && db_ready !== 1'b0)
      fail($sformatf("db_ready high, %s", step));
  endtask

  task automatic expect_ring_ready(input logic level, input string step);
    if (rr_in_ready !== level)
      fail($sformatf("rr_in_ready %b, expected %b, %s", rr_in_ready, level, step));
  endtask

  // Both pins are low whenever scan_mode changes, and have been for longer
  // than the synchronisers take, so the domain resets do not glitch.
  task automatic set_scan_mode(input logic level);
    if (rst_core_n || rst_ring_n)
      fail("scan_mode changed with a reset pin high");
    @(negedge core_clk);
    scan_mode = level;
  endtask

  task automatic scan_mode_resets();
    logic [1:0]  status;
    logic [63:0] word;
    logic        delivered;
    int          ticket;
    logic [87:0] packet;
    stop_traffic();
    cmd_ready_mode = 0;
    trap_ready_mode = 0;
    drain(3000);
    wait_core(100);
    expect_core_ready(1'b1, "with the core running");
    expect_ring_ready(1'b1, "with the ring idle");

    // Functional mode
    // Each pin passes two synchroniser stages, so its domain cannot see it at
    // the first edge, and must by the fourth.
    @(negedge core_clk);
    rst_core_n = 1'b0;
    clear_core_model();
    after_core_edges(1);
    expect_core_ready(1'b1, "one core_clk edge after rst_core_n fell in functional mode");
    after_core_edges(3);
    expect_core_ready(1'b0, "four core_clk edges after rst_core_n fell in functional mode");

    @(negedge rr_clk);
    rst_ring_n = 1'b0;
    after_ring_edges(1);
    expect_ring_ready(1'b1, "one rr_clk edge after rst_ring_n fell in functional mode");
    after_ring_edges(3);
    expect_ring_ready(1'b0, "four rr_clk edges after rst_ring_n fell in functional mode");
    #80.0;

    // Scan mode, release
    // The pins replace the synchronised resets, so each ready output follows
    // its pin at the first edge of its own clock.
    set_scan_mode(1'b1);
    wait_core(4);
    @(negedge core_clk);
    rst_core_n = 1'b1;
    after_core_edges(1);
    expect_core_ready(1'b1, "one core_clk edge after rst_core_n rose in scan mode");

    @(negedge rr_clk);
    rst_ring_n = 1'b1;
    after_ring_edges(1);
    expect_ring_ready(1'b1, "one rr_clk edge after rst_ring_n rose in scan mode");

    bring_up();
    wait_core(100);

    // Scan mode, core assertion
    // The pin falls while an own request waits at rr_in. In scan mode the
    // ring side sees the core reset at once, so the request never starts to
    // cross and is answered NOT_READY. Through the synchroniser it would be
    // sent and then aborted with ERROR.
    if (!u_ring.idle())
      fail("ring host busy before the scan mode request");
    ticket = u_ring.queue_request({OP_READ, 2'b00, rr_node_id, ADDR_NODE_INFO, 64'd0});
    wait (rr_in_valid);
    #0.1;
    if (!rr_in_ready)
      fail("rr_in_ready low in front of the scan mode request");
    rst_core_n = 1'b0;
    clear_core_model();
    after_core_edges(1);
    expect_core_ready(1'b0, "one core_clk edge after rst_core_n fell in scan mode");
    while (!u_ring.answered(ticket))
      @(posedge rr_clk);
    u_ring.collect(ticket, packet, delivered);
    if (!delivered || packet[83:82] != STATUS_NOT_READY)
      fail($sformatf("own request taken just after rst_core_n fell in scan mode answered %0d (delivered %b), expected NOT_READY",
                     packet[83:82], delivered));
    #80.0;
    @(negedge core_clk);
    rst_core_n = 1'b1;
    after_core_edges(1);
    expect_core_ready(1'b1, "one core_clk edge after rst_core_n rose again in scan mode");
    bring_up();

    // Scan mode, ring assertion
    @(negedge rr_clk);
    rst_ring_n = 1'b0;
    after_ring_edges(1);
    expect_ring_ready(1'b0, "one rr_clk edge after rst_ring_n fell in scan mode");
    #80.0;
    @(negedge rr_clk);
    rst_ring_n = 1'b1;
    after_ring_edges(1);
    expect_ring_ready(1'b1, "one rr_clk edge after rst_ring_n rose again in scan mode");
    wait_ring(4);
    ring_access(OP_READ, ADDR_NODE_INFO, '0, status, word);
    if (status != STATUS_OK || word != 64'(NUM_GUESTS))
      fail($sformatf("NODE_INFO after a ring reset in scan mode answered %0d %h", status, word));
`ifdef CFE_LATENCY_PROBE
    scan_shift();
`endif

    // Back to functional mode through a reset of both
    @(negedge core_clk);
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    clear_core_model();
    #80.0;
    set_scan_mode(1'b0);
    wait_core(4);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    bring_up();
    note("reset pins checked at the first edge in scan mode and synchronised in functional mode, in both directions");
  endtask

  task automatic run_reset_both();
    logic [63:0] active;
    rr_node_id = 2'd3;
    watchdog_cycles = 40000;
    auto_handle = 1'b0;
    start(80.0);
    active = guest_spread(0, 6);
    quiet_traffic(active);
    wait_core(1200);

    // both together at the minimum length, with the output queue and the trap
    // port holding work
    stop_traffic();
    trap_ready_mode = 3;
    wait_room(12, 2);
    post(12, 2, 2);
    wait_core(40);
    cmd_ready_mode = 3;
    wait_core(120);
    reset_both(80.0);
    cmd_ready_mode = 1;
    trap_ready_mode = 0;
    bring_up();
    quiet_traffic(active);
    wait_core(1000);

    // both asserted, core released first, then ring first
    for (int order = 0; order < 2; order++) begin
      stop_traffic();
      @(negedge core_clk);
      rst_core_n = 1'b0;
      rst_ring_n = 1'b0;
      clear_core_model();
      #80.0;
      if (order == 0) begin
        rst_core_n = 1'b1;
        #37.0;
        rst_ring_n = 1'b1;
      end else begin
        rst_ring_n = 1'b1;
        #53.0;
        rst_core_n = 1'b1;
      end
      bring_up();
      quiet_traffic(active);
      wait_core(800);
    end

    // each alone at the minimum length
    stop_traffic();
    core_reset(80.0);
    bring_up();
    quiet_traffic(active);
    wait_core(600);
    ring_reset(80.0);
    wait_core(600);

    // The pool's domain rows written again with their own value under
    // traffic. A lane granted in the cycle of a write to its bank would read
    // an undefined word, which this run's random start makes a wrong verdict.
    cmd_ready_mode = 0;
    for (int i = 0; i < 4 * POOL_DOMAINS; i++)
      bitmap_write(1'b1, i % POOL_DOMAINS, domain_owner[i % POOL_DOMAINS]);
    stop_traffic();
    cmd_ready_mode = 0;
    drain(3000);
    check_node_status(1'b1);

    scan_mode_resets();
    check_node_status(1'b1);
    finish_pass();
  endtask

  // Each reset alone from the random start, both together with a transfer
  // offered at every input from the first cycle after they end, and both
  // together in each core cycle of a register crossing.
  task automatic run_reset_steps();
    logic [63:0]  active;
    logic [1:0]   status;
    logic [63:0]  word;
    logic         delivered;
    logic [47:0]  base;
    int           crossing;
    rr_node_id = 2'd0;
    watchdog_cycles = 90000;
    auto_handle = 1'b0;
    active = guest_spread(2, 7);

    // Core alone, with the ring domain left in its random start state: the
    // ring pin rises before the first rr_clk edge. The ring then resets alone
    // while the core clears its bitmaps, when the core answers every request
    // NOT_READY, so nothing from the ring's random state reaches the guests.
    rst_ring_n = 1'b1;
    #80.0;
    rst_core_n = 1'b1;
    wait_core(60);
    if (core_phase != 2)
      fail($sformatf("core in phase %0d after its first reset, expected the bitmap clear", core_phase));
    ring_reset(80.0);
    if (core_phase != 2)
      fail("the bitmap clear ended before the ring reset did");
    bring_up();
    quiet_traffic(active);
    wait_core(800);
    stop_traffic();
    cmd_ready_mode = 0;
    drain(3000);
    audit_guests(active);

    // Both together, with a doorbell, a beat and a ring request offered from
    // the first cycle after the release. The beat finds no read outstanding,
    // so it is dropped and counted. The doorbell names guest 63, which is
    // disabled after the reset, or at or above NUM_GUESTS with 48 guests and
    // then dropped and counted too. The request is answered NOT_READY.
    @(negedge core_clk);
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    clear_core_model();
    db_queue.push_back({6'd63, 15'd7});
    db_first_cycle = 1'b1;
    #80.0;
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    u_fabric.inject_beat(5'd9);
    exp_beats_dropped = 1;
    u_ring.access(OP_READ, ADDR_NODE_INFO, '0, status, word, delivered);
    if (!delivered || status != STATUS_NOT_READY)
      fail($sformatf("ring read in the first cycle after both resets answered %0d (delivered %b), expected NOT_READY",
                     status, delivered));
    bring_up();
    if (db_first_cycle)
      fail("doorbell held from the first cycle after both resets was never taken");

    base = make_base(5, 5);
    crossing_length(16'h1000 + 16'(4 * 5), {12'd0, 4'd5, base}, crossing);

    // Both together in each core cycle of the crossing. The write may be
    // performed before the reset or lost, but never after the release, when
    // RING_BASE of the guest must read 0.
    for (int offset = 0; offset <= crossing; offset++) begin
      fork
        begin
          logic [1:0]  step_status;
          logic [63:0] step_word;
          logic        step_delivered;
          u_ring.access(OP_WRITE, 16'h1000 + 16'(4 * 5), {12'd0, 4'd5, base}, step_status, step_word, step_delivered);
          if (step_delivered && step_status != STATUS_OK && step_status != STATUS_ERROR)
            fail($sformatf("ring base write across both resets at offset %0d answered %0d", offset, step_status));
        end
      join_none
      while (u_ring.own_in_flight() == 0)
        @(posedge core_clk);
      wait_core(offset);
      reset_both(80.0);
      bring_up();
      ring_read(16'h1000 + 16'(4 * 5), word);
      if (word != 64'd0)
        fail($sformatf("RING_BASE %h of guest 5 after both resets at offset %0d: the write was performed after the release",
                       word, offset));
    end
    note($sformatf("both resets stepped over %0d core cycles of a crossing", crossing + 1));

    quiet_traffic(active);
    wait_core(800);
    stop_traffic();
    cmd_ready_mode = 0;
    drain(3000);
    audit_guests(active);
    check_node_status(1'b1);
    finish_pass();
  endtask

  // MAIN
  // One initial block a run, so that each compiles as its own coroutine.
  initial begin
    model_check = 1'b0;
    feeder_on = 1'b0;
    feeder_conflict = 1'b0;
    feeder_grouped = 1'b0;
    traffic_on = 1'b0;
    traffic_illegal_per_mille = 0;
    traffic_bad_doorbell_per_mille = 0;
    traffic_batch_max = 4;
    traffic_target = 16;
    handler_repair_percent = 50;
    handler_requested = 0;
    handler_done = 0;
    #0.1;
    $display("run %s with core_clk period %0.4f ns, %0d guests expected", test_name, core_period_ns, NUM_GUESTS);
    if (NUM_GUESTS < 48 || NUM_GUESTS > 64)
      fail($sformatf("CFE_GUESTS %0d outside 48 to 64", NUM_GUESTS));
    if (!(test_name inside {"workload", "peak", "conflict", "traps", "pointers", "ring", "reenable",
                            "backpressure", "reset_core", "reset_ring", "reset_both", "reset_steps"}))
      fail($sformatf("unknown test %s", test_name));
    fork
      handler_loop();
      traffic_loop();
      feeder_loop();
    join_none
  end

  initial begin #0.2; if (test_name == "workload") run_workload(); end
  initial begin #0.2; if (test_name == "peak") begin run_throughput(1'b0, 1'b0, 1'b0); run_throughput(1'b0, 1'b1, 1'b1); end end
  initial begin #0.2; if (test_name == "conflict") run_throughput(1'b1, 1'b0, 1'b1); end
  initial begin #0.2; if (test_name == "traps") run_traps(); end
  initial begin #0.2; if (test_name == "pointers") run_pointers(); end
  initial begin #0.2; if (test_name == "ring") run_ring(); end
  initial begin #0.2; if (test_name == "reenable") run_reenable(); end
  initial begin #0.2; if (test_name == "backpressure") run_backpressure(); end
  initial begin #0.2; if (test_name == "reset_core") run_reset_core(); end
  initial begin #0.2; if (test_name == "reset_ring") run_reset_ring(); end
  initial begin #0.2; if (test_name == "reset_both") run_reset_both(); end
  initial begin #0.2; if (test_name == "reset_steps") run_reset_steps(); end

endmodule

`ifdef CFE_LATENCY_PROBE
// Bound into every clock gate. While scan_en is high at a rising edge, the
// gated clock must rise with that edge. The pin is read at the bench, not at
// the gate, so a gate wired to the wrong test enable is caught as well.
module cfe_tb_gate_watch (
  input logic clk,
  input logic gated_clk
);

  logic armed = 1'b0;
  logic pulsed = 1'b0;
  logic counted = 1'b0;

  always @(posedge gated_clk)
    pulsed = 1'b1;

  always @(posedge clk)
    armed = linen_cfe_tb.scan_en;

  always @(negedge clk) begin
    if (armed) begin
      if (!counted)
        linen_cfe_tb.gate_count++;
      counted = 1'b1;
      linen_cfe_tb.gate_edges++;
      if (!pulsed) begin
        if (linen_cfe_tb.gate_misses == 0)
          linen_cfe_tb.gate_first_miss = $sformatf("%m");
        linen_cfe_tb.gate_misses++;
      end
    end
    armed = 1'b0;
    pulsed = 1'b0;
  end

endmodule

bind cfe_clkgate cfe_tb_gate_watch u_gate_watch (
  .clk       (clk),
  .gated_clk (gated_clk)
);
`endif
