// ---------------------------------------------------------------------------
// illite_ioc_tb.sv : self-checking top-level testbench
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module illite_ioc_tb;
  import ioc_pkg::*;
  import ioc_tb_pkg::*;
  import ioc_ref_model_pkg::*;
  import ioc_socket_pkg::*;

  localparam logic [1:0]  RING_READ    = 2'd1;
  localparam logic [1:0]  RING_WRITE   = 2'd2;
  localparam logic [1:0]  STATUS_OK    = 2'd0;
  localparam logic [1:0]  STATUS_RESET = 2'd1;
  localparam logic [1:0]  STATUS_BAD   = 2'd2;
  localparam logic [1:0]  STATUS_BUSY  = 2'd3;

  localparam logic [15:0] REG_ID          = 16'h00;
  localparam logic [15:0] REG_HOME        = 16'h04;
  localparam logic [15:0] REG_ERROR       = 16'h08;
  localparam logic [15:0] REG_LINES       = 16'h0C;
  localparam logic [15:0] REG_COMPLETIONS = 16'h10;
  localparam logic [15:0] REG_RETRIES     = 16'h14;
  localparam logic [15:0] REG_CONFLICTS   = 16'h18;
  localparam logic [15:0] REG_COMBINES    = 16'h1C;
  localparam logic [31:0] ID_VALUE        = 32'h10C0_0001;
  localparam logic [31:0] HOME_FIELDS     = 32'h0000_070F;

  // ------------------------------------------------------------------------
  // Clocks and resets
  // ------------------------------------------------------------------------
  logic   clk            = 1'b0;
  logic   ring_clk       = 1'b0;
  logic   rst_n          = 1'b0;
  logic   ring_rst_n     = 1'b0;
  real    period_ns      = 1.176;
  real    ring_period_ns = 10.0;
  string  test_name      = "workload";
  longint seed           = 1;
  int     max_errors     = 1;
  longint cycle_limit    = 30000;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // The ring clock is asynchronous, so its edges drift against clk
  initial begin
    #3.3;
    forever begin
      #(ring_period_ns / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // ------------------------------------------------------------------------
  // Design under test
  // ------------------------------------------------------------------------
  logic                  dma_valid = 1'b0;
  logic                  dma_ready;
  line_addr_t            dma_addr = '0;
  logic [7:0]            dma_tag = '0;
  line_mask_t            dma_be = '0;
  line_data_t            dma_data = '0;
  logic                  cpl_valid;
  logic                  cpl_ready = 1'b0;
  logic [7:0]            cpl_tag;
  logic                  ring_in_valid = 1'b0;
  logic [31:0]           ring_in_data = '0;
  logic                  ring_in_last = 1'b0;
  logic                  ring_out_valid;
  logic [31:0]           ring_out_data;
  logic                  ring_out_last;
  logic [SCAN_PORTS-1:0] scan_out;
  port_out_t             port_out [SOCKETS];
  port_in_t              port_in [SOCKETS] = '{default: '0};

  illite_ioc dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         ({SCAN_PORTS{1'b0}}),
    .scan_out        (scan_out),
    .dma_valid       (dma_valid),
    .dma_ready       (dma_ready),
    .dma_addr        (dma_addr),
    .dma_tag         (dma_tag),
    .dma_be          (dma_be),
    .dma_data        (dma_data),
    .cpl_valid       (cpl_valid),
    .cpl_ready       (cpl_ready),
    .cpl_tag         (cpl_tag),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_in_last    (ring_in_last),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .ring_out_last   (ring_out_last),
    // Socket link port 0
    .skt0_link_up    (port_out[0].link_up),
    .skt0_peer_up    (port_in[0].peer_up),
    .skt0_snp_valid  (port_out[0].snp_valid),
    .skt0_snp_kind   (port_out[0].snp_kind),
    .skt0_snp_addr   (port_out[0].snp_addr),
    .skt0_snp_id     (port_out[0].snp_id),
    .skt0_snp_credit (port_in[0].snp_credit),
    .skt0_rsp_valid  (port_in[0].rsp_valid),
    .skt0_rsp_id     (port_in[0].rsp_id),
    .skt0_rsp_kind   (port_in[0].rsp_kind),
    .skt0_rsp_credit (port_out[0].rsp_credit),
    .skt0_fwd_valid  (port_in[0].fwd_valid),
    .skt0_fwd_id     (port_in[0].fwd_id),
    .skt0_fwd_beat   (port_in[0].fwd_beat),
    .skt0_fwd_data   (port_in[0].fwd_data),
    .skt0_fwd_credit (port_out[0].fwd_credit),
    .skt0_wr_valid   (port_out[0].wr_valid),
    .skt0_wr_addr    (port_out[0].wr_addr),
    .skt0_wr_beat    (port_out[0].wr_beat),
    .skt0_wr_be      (port_out[0].wr_be),
    .skt0_wr_data    (port_out[0].wr_data),
    .skt0_wr_cnflt   (port_out[0].wr_cnflt),
    .skt0_wr_credit  (port_in[0].wr_credit),
    .skt0_isn_valid  (port_in[0].isn_valid),
    .skt0_isn_addr   (port_in[0].isn_addr),
    .skt0_isn_id     (port_in[0].isn_id),
    .skt0_isn_credit (port_out[0].isn_credit),
    .skt0_isr_valid  (port_out[0].isr_valid),
    .skt0_isr_id     (port_out[0].isr_id),
    .skt0_isr_kind   (port_out[0].isr_kind),
    .skt0_isr_credit (port_in[0].isr_credit),

    // Socket link port 1
    .skt1_link_up    (port_out[1].link_up),
    .skt1_peer_up    (port_in[1].peer_up),
    .skt1_snp_valid  (port_out[1].snp_valid),
    .skt1_snp_kind   (port_out[1].snp_kind),
    .skt1_snp_addr   (port_out[1].snp_addr),
    .skt1_snp_id     (port_out[1].snp_id),
    .skt1_snp_credit (port_in[1].snp_credit),
    .skt1_rsp_valid  (port_in[1].rsp_valid),
    .skt1_rsp_id     (port_in[1].rsp_id),
    .skt1_rsp_kind   (port_in[1].rsp_kind),
    .skt1_rsp_credit (port_out[1].rsp_credit),
    .skt1_fwd_valid  (port_in[1].fwd_valid),
    .skt1_fwd_id     (port_in[1].fwd_id),
    .skt1_fwd_beat   (port_in[1].fwd_beat),
    .skt1_fwd_data   (port_in[1].fwd_data),
    .skt1_fwd_credit (port_out[1].fwd_credit),
    .skt1_wr_valid   (port_out[1].wr_valid),
    .skt1_wr_addr    (port_out[1].wr_addr),
    .skt1_wr_beat    (port_out[1].wr_beat),
    .skt1_wr_be      (port_out[1].wr_be),
    .skt1_wr_data    (port_out[1].wr_data),
    .skt1_wr_cnflt   (port_out[1].wr_cnflt),
    .skt1_wr_credit  (port_in[1].wr_credit),
    .skt1_isn_valid  (port_in[1].isn_valid),
    .skt1_isn_addr   (port_in[1].isn_addr),
    .skt1_isn_id     (port_in[1].isn_id),
    .skt1_isn_credit (port_out[1].isn_credit),
    .skt1_isr_valid  (port_out[1].isr_valid),
    .skt1_isr_id     (port_out[1].isr_id),
    .skt1_isr_kind   (port_out[1].isr_kind),
    .skt1_isr_credit (port_in[1].isr_credit),

    // Socket link port 2
    .skt2_link_up    (port_out[2].link_up),
    .skt2_peer_up    (port_in[2].peer_up),
    .skt2_snp_valid  (port_out[2].snp_valid),
    .skt2_snp_kind   (port_out[2].snp_kind),
    .skt2_snp_addr   (port_out[2].snp_addr),
    .skt2_snp_id     (port_out[2].snp_id),
    .skt2_snp_credit (port_in[2].snp_credit),
    .skt2_rsp_valid  (port_in[2].rsp_valid),
    .skt2_rsp_id     (port_in[2].rsp_id),
    .skt2_rsp_kind   (port_in[2].rsp_kind),
    .skt2_rsp_credit (port_out[2].rsp_credit),
    .skt2_fwd_valid  (port_in[2].fwd_valid),
    .skt2_fwd_id     (port_in[2].fwd_id),
    .skt2_fwd_beat   (port_in[2].fwd_beat),
    .skt2_fwd_data   (port_in[2].fwd_data),
    .skt2_fwd_credit (port_out[2].fwd_credit),
    .skt2_wr_valid   (port_out[2].wr_valid),
    .skt2_wr_addr    (port_out[2].wr_addr),
    .skt2_wr_beat    (port_out[2].wr_beat),
    .skt2_wr_be      (port_out[2].wr_be),
    .skt2_wr_data    (port_out[2].wr_data),
    .skt2_wr_cnflt   (port_out[2].wr_cnflt),
    .skt2_wr_credit  (port_in[2].wr_credit),
    .skt2_isn_valid  (port_in[2].isn_valid),
    .skt2_isn_addr   (port_in[2].isn_addr),
    .skt2_isn_id     (port_in[2].isn_id),
    .skt2_isn_credit (port_out[2].isn_credit),
    .skt2_isr_valid  (port_out[2].isr_valid),
    .skt2_isr_id     (port_out[2].isr_id),
    .skt2_isr_kind   (port_out[2].isr_kind),
    .skt2_isr_credit (port_in[2].isr_credit),

    // Socket link port 3
    .skt3_link_up    (port_out[3].link_up),
    .skt3_peer_up    (port_in[3].peer_up),
    .skt3_snp_valid  (port_out[3].snp_valid),
    .skt3_snp_kind   (port_out[3].snp_kind),
    .skt3_snp_addr   (port_out[3].snp_addr),
    .skt3_snp_id     (port_out[3].snp_id),
    .skt3_snp_credit (port_in[3].snp_credit),
    .skt3_rsp_valid  (port_in[3].rsp_valid),
    .skt3_rsp_id     (port_in[3].rsp_id),
    .skt3_rsp_kind   (port_in[3].rsp_kind),
    .skt3_rsp_credit (port_out[3].rsp_credit),
    .skt3_fwd_valid  (port_in[3].fwd_valid),
    .skt3_fwd_id     (port_in[3].fwd_id),
    .skt3_fwd_beat   (port_in[3].fwd_beat),
    .skt3_fwd_data   (port_in[3].fwd_data),
    .skt3_fwd_credit (port_out[3].fwd_credit),
    .skt3_wr_valid   (port_out[3].wr_valid),
    .skt3_wr_addr    (port_out[3].wr_addr),
    .skt3_wr_beat    (port_out[3].wr_beat),
    .skt3_wr_be      (port_out[3].wr_be),
    .skt3_wr_data    (port_out[3].wr_data),
    .skt3_wr_cnflt   (port_out[3].wr_cnflt),
    .skt3_wr_credit  (port_in[3].wr_credit),
    .skt3_isn_valid  (port_in[3].isn_valid),
    .skt3_isn_addr   (port_in[3].isn_addr),
    .skt3_isn_id     (port_in[3].isn_id),
    .skt3_isn_credit (port_out[3].isn_credit),
    .skt3_isr_valid  (port_out[3].isr_valid),
    .skt3_isr_id     (port_out[3].isr_id),
    .skt3_isr_kind   (port_out[3].isr_kind),
    .skt3_isr_credit (port_in[3].isr_credit)
  );

  // ------------------------------------------------------------------------
  // Models
  // ------------------------------------------------------------------------
  ioc_ref_model model = new();
  ioc_sockets   sockets = new(model);

  // ------------------------------------------------------------------------
  // Core reset tracking
  // ------------------------------------------------------------------------
  // A core reset is asserted through the synchronizer's clear and reaches a
  // partition's logic through two registers (the top's and the partition's
  // input), so outputs launched from the third rising edge after the fall are
  // 0. A ring reset passes one register. On release the synchronizer and the
  // registers hold the logic in reset for a few more edges. All are counted in
  // the bench's falling-edge steps, the first being the one after the change.
  localparam int RESET_ENTRY_EDGES = 4;
  localparam int RING_ENTRY_EDGES  = 3;
  localparam int RESET_EXIT_EDGES  = 4;

  int          low_edges              = 0;
  bit          model_reset_due        = 1'b0;
  int          high_edges             = 0;
  bit          core_quiet             = 1'b0;
  int          socket_delay [SOCKETS] = '{default: 2};
  logic [31:0] home_register          = '0;
  longint      reset_count            = 0;

  // ------------------------------------------------------------------------
  // DMA writes
  // ------------------------------------------------------------------------
  typedef struct {
    line_addr_t line;
    line_mask_t mask;
    line_data_t data;
    longint     not_before;
    int         label;
  } dma_item_t;

  dma_item_t dma_queue [$];
  dma_item_t dma_urgent [$];
  dma_item_t presented;
  bit        presenting        = 1'b0;
  int        presented_tag     = 0;
  int        next_tag          = 0;
  int        dma_gap_percent   = 0;
  int        cpl_ready_percent = 100;
  longint    accepted_total    = 0;
  longint    last_progress     = 0;

  // Completion cycle of each labelled write of a directed case
  int        tag_label [256]   = '{default: -1};
  longint    label_done [int];

  // First cycle of the completion now on cpl_
  longint    offered_at        = -1;
  int        offered_tag       = -1;

  // Last completion taken, and for each watched line the cycle in which its
  // home returned the credit of beat 1 and in which its last outstanding
  // write completed
  line_addr_t completed_line    = '0;
  longint     completed_at      = -1;
  line_addr_t closed_line       = '0;
  longint     closed_at         = -1;
  bit         watched [line_addr_t];
  longint     watched_closed [line_addr_t];
  longint     watched_done [line_addr_t];

  // Timed stimulus, fired when the ports show an event of a line
  typedef enum int {ON_INV, ON_WRITE, ON_ACCEPT} trigger_event_t;
  typedef enum int {DO_WRITE, DO_REQUEST, DO_READ, DO_STALE_BEAT, DO_SECOND_ANSWER, DO_RELEASE_ISN, DO_RETURN_WR,
                    DO_UNSTAGE} trigger_action_t;
  typedef struct {
    line_addr_t      line;
    trigger_event_t  on;
    int              delay;
    trigger_action_t action;
    int              socket;
    line_mask_t      mask;
    line_data_t      data;
    int              count;
    line_addr_t      target;
    int              label;
  } trigger_t;

  // Delayed actions of fired triggers that act on the sockets
  typedef struct {
    longint          due;
    trigger_action_t action;
    int              socket;
    line_addr_t      line;
  } deferred_t;
  deferred_t deferred [$];
  trigger_t triggers [$];

  function automatic void push_write(line_addr_t line, line_mask_t mask, line_data_t data, longint not_before = 0);
    dma_queue.push_back('{line: line, mask: mask, data: data, not_before: not_before, label: -1});
  endfunction

  function automatic void push_urgent(line_addr_t line, line_mask_t mask, line_data_t data, longint not_before, int label = -1);
    int position;
    position = dma_urgent.size();
    while (position > 0 && dma_urgent[position - 1].not_before > not_before) position--;
    dma_urgent.insert(position, '{line: line, mask: mask, data: data, not_before: not_before, label: label});
  endfunction

  function automatic void push_full(line_addr_t line);
    push_write(line, '1, rng.line());
  endfunction

  function automatic int free_tag();
    for (int tries = 0; tries < 256; tries++) begin
      int tag;
      tag = next_tag;
      next_tag = (next_tag + 1) % 256;
      if (!model.tag_busy(tag)) return tag;
    end
    return -1;
  endfunction

  // The transfer at the coming rising edge is decided now: the line driven
  // now is taken if dma_ready, launched at the last edge, is high
  function automatic void dma_step(bit lost);
    if (!presenting) begin
      bit take_urgent;
      bit take_normal;
      take_urgent = dma_urgent.size() != 0 && dma_urgent[0].not_before <= cycle;
      take_normal = !take_urgent && dma_queue.size() != 0 && dma_queue[0].not_before <= cycle &&
                    !(dma_gap_percent != 0 && rng.chance(dma_gap_percent));
      if (take_urgent || take_normal) begin
        int tag;
        tag = free_tag();
        if (tag >= 0) begin
          presented     = take_urgent ? dma_urgent.pop_front() : dma_queue.pop_front();
          presented_tag = tag;
          presenting    = 1'b1;
        end
      end
    end

    dma_valid = presenting;
    if (presenting) begin
      dma_addr = presented.line;
      dma_tag  = 8'(presented_tag);
      dma_be   = presented.mask;
      dma_data = presented.data;
    end

    if (presenting && dma_ready === 1'b1) begin
      if (!lost) begin
        model.dma_accept(presented_tag, presented.line, presented.mask, presented.data, home_of(presented.line, home_register));
        tag_label[presented_tag] = presented.label;
        accepted_total++;
        last_progress = cycle;
        fire(presented.line, ON_ACCEPT);
      end
      presenting = 1'b0;
    end
  endfunction

  function automatic void completion_step();
    string why;
    cpl_ready = rng.chance(cpl_ready_percent);
    if (cpl_valid !== 1'b1) offered_at = -1;
    else if (offered_at < 0 || offered_tag != int'(cpl_tag)) begin
      offered_at  = cycle;
      offered_tag = int'(cpl_tag);
    end
    if (cpl_valid === 1'b1 && cpl_ready) begin
      if (!model.complete(int'(cpl_tag), why)) fail(why);
      else begin
        if (!sockets.judge_margin(model.tags[int'(cpl_tag)].line, model.tags[int'(cpl_tag)].number, int'(cpl_tag), offered_at, why)) begin
          fail(why);
        end
        if (tag_label[int'(cpl_tag)] >= 0) label_done[tag_label[int'(cpl_tag)]] = cycle;
        completed_line = model.tags[int'(cpl_tag)].line;
        completed_at   = cycle;
        if (low_edges != 0 && sockets.reclaimed_write(completed_line, model.tags[int'(cpl_tag)].number)) begin
          fail($sformatf("line %s: completion of tag %0d taken after rst_n fell, but the reset had handed the staged line back to its socket and the write is lost",
                         hex_line(completed_line), cpl_tag));
        end
        if (watched.exists(completed_line)) begin
          if (model.line_done(completed_line)) watched_done[completed_line] = cycle;
        end
      end
      offered_at    = -1;
      last_progress = cycle;
    end
  endfunction

  // A trigger fires at the count-th event of its line
  function automatic void fire(line_addr_t line, trigger_event_t on);
    for (int index = 0; index < triggers.size(); index++) begin
      if (triggers[index].line == line && triggers[index].on == on) begin
        trigger_t item;
        if (triggers[index].count > 1) begin
          triggers[index].count--;
          continue;
        end
        item = triggers[index];
        triggers.delete(index);
        index--;
        case (item.action)
          DO_WRITE:         push_urgent(item.target, item.mask, item.data, cycle + item.delay, item.label);
          DO_REQUEST, DO_READ: begin
            if (item.label >= 0) deferred.push_back('{due: cycle + item.delay, action: item.action, socket: item.socket, line: item.target});
            else void'(sockets.request(item.socket, item.target, cycle + item.delay));
          end
          DO_STALE_BEAT:    sockets.inject_beat(item.socket, sockets.active_id(line), 1'b0);
          DO_SECOND_ANSWER: sockets.inject_answer(item.socket, sockets.active_id(line), KIND_I, item.delay);
          default:          deferred.push_back('{due: cycle + item.delay, action: item.action, socket: item.socket, line: item.target});
        endcase
      end
    end
  endfunction

  function automatic void run_deferred();
    for (int index = 0; index < deferred.size(); index++) begin
      if (deferred[index].due > cycle) continue;
      case (deferred[index].action)
        DO_RELEASE_ISN: sockets.config_of[deferred[index].socket].isn_stall = 1'b0;
        DO_RETURN_WR:   sockets.config_of[deferred[index].socket].hold_writes = 1'b0;
        DO_UNSTAGE:     sockets.other_release(deferred[index].line);
        DO_REQUEST, DO_READ: begin
          if (!sockets.request(deferred[index].socket, deferred[index].line, cycle, 1'b0, deferred[index].action == DO_READ)) begin
            fail($sformatf("case: socket %0d cannot request line %s, which it holds or already requests", deferred[index].socket,
                           hex_line(deferred[index].line)));
          end
        end
        default: ;
      endcase
      deferred.delete(index);
      index--;
    end
  endfunction

  function automatic void add_trigger(line_addr_t line, trigger_event_t on, int delay, trigger_action_t action, int socket,
                                      line_mask_t mask = '1, line_data_t data = '0);
    triggers.push_back('{line: line, on: on, delay: delay, action: action, socket: socket, mask: mask, data: data,
                         count: 1, target: line, label: -1});
  endfunction

  // ------------------------------------------------------------------------
  // Reset checks
  // ------------------------------------------------------------------------
  function automatic void check_core_quiet();
    if (!core_quiet) return;
    if (dma_ready !== 1'b0) fail("dma_ready is not 0 while the core is in reset");
    if (cpl_valid !== 1'b0) fail("cpl_valid is not 0 while the core is in reset");
    for (int socket = 0; socket < SOCKETS; socket++) begin
      port_out_t port;
      port = port_out[socket];
      if (port.link_up !== 1'b0) fail($sformatf("skt%0d_link_up is not 0 while the core is in reset", socket));
      if (port.snp_valid !== 1'b0 || port.wr_valid !== 1'b0 || port.isr_valid !== 1'b0) begin
        fail($sformatf("skt%0d valid (snp %b, wr %b, isr %b) while the core is in reset", socket, port.snp_valid, port.wr_valid, port.isr_valid));
      end
      if (port.rsp_credit !== 1'b0 || port.fwd_credit !== 1'b0 || port.isn_credit !== 1'b0) begin
        fail($sformatf("skt%0d credit (rsp %b, fwd %b, isn %b) while the core is in reset", socket, port.rsp_credit, port.fwd_credit, port.isn_credit));
      end
    end
  endfunction

  // ------------------------------------------------------------------------
  // Core clock process
  // ------------------------------------------------------------------------
  // The bench works on the falling edge: it sees the outputs of the last
  // rising edge and drives the inputs of the next one. Clock gates and
  // buffers in a netlist add steps to the rising edge, so nothing may
  // change there.
  bit finished = 1'b0;

  always @(negedge clk) begin
    port_in_t next [SOCKETS];
    cycle++;

    if (rst_n !== 1'b1) begin
      if (low_edges == 0) begin
        sockets.link_reset(cycle + RESET_ENTRY_EDGES - 1);
        sockets.clear_totals();
        model_reset_due = 1'b1;
        triggers.delete();
        deferred.delete();
        reset_count++;
      end
      low_edges++;
      high_edges = 0;
    end
    else begin
      if (low_edges != 0) begin
        for (int socket = 0; socket < SOCKETS; socket++) sockets.release_socket(socket, cycle + socket_delay[socket]);
        home_register = '0;
      end
      low_edges = 0;
      high_edges++;
    end
    core_quiet = low_edges >= RESET_ENTRY_EDGES || (reset_count != 0 && high_edges != 0 && high_edges <= RESET_EXIT_EDGES);
    check_core_quiet();

    run_deferred();
    next = port_in;
    sockets.step(port_out, next);
    port_in = next;
    foreach (sockets.snooped_now[index]) fire(sockets.snooped_now[index], ON_INV);
    foreach (sockets.written_now[index]) fire(sockets.written_now[index], ON_WRITE);

    // DMA transfers once rst_n is low are lost with the reset. cpl_ works on
    // until the reset reaches it, so the root port takes completions up to
    // the third rising edge after the fall (none at power-on), and the
    // writes in flight are dropped from the reference model only then.
    dma_step(low_edges != 0);
    if (low_edges == 0 || (reset_count > 1 && low_edges < RESET_ENTRY_EDGES)) completion_step();
    else begin
      cpl_ready  = 1'b0;
      offered_at = -1;
    end
    if (model_reset_due && (low_edges == 0 || low_edges >= RESET_ENTRY_EDGES - 1)) begin
      model.core_reset();
      sockets.forget_entries();
      model_reset_due = 1'b0;
    end
    model.lines_closed(sockets.closed_now, sockets.closed_home_now, cycle);
    foreach (sockets.closed_now[index]) begin
      if (watched.exists(sockets.closed_now[index])) begin
        closed_line = sockets.closed_now[index];
        closed_at   = cycle;
        watched_closed[closed_line] = cycle;
      end
    end

    if (cycle >= cycle_limit) fail($sformatf("watchdog: the run passed %0d cycles", cycle_limit));
    if (errors >= max_errors && !finished) stop_failed();
  end

  // ------------------------------------------------------------------------
  // Protocol assertions
  // ------------------------------------------------------------------------
  bit checking = 1'b0;

  wire [SOCKETS-1:0] inv_on_port;
  for (genvar socket = 0; socket < SOCKETS; socket++) begin : port_rules
    // $past of a continuously assigned copy of the port comes out wrong in
    // the simulator, so the rules name the port signals directly
    assign inv_on_port[socket] = port_out[socket].snp_valid && port_out[socket].snp_kind == SNP_INV;

    wr_beat_pair: assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1)
      port_out[socket].wr_valid && !port_out[socket].wr_beat |=>
        port_out[socket].wr_valid && port_out[socket].wr_beat &&
        port_out[socket].wr_addr == $past(port_out[socket].wr_addr) && port_out[socket].wr_cnflt == $past(port_out[socket].wr_cnflt))
      else $error("skt%0d: wr beat 0 of line 0x%012h not followed by its beat 1 in the next cycle", socket, $past(port_out[socket].wr_addr));

    wr_beat_order: assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1)
      port_out[socket].wr_valid && port_out[socket].wr_beat |-> $past(port_out[socket].wr_valid && !port_out[socket].wr_beat))
      else $error("skt%0d: wr beat 1 of line 0x%012h without beat 0 in the cycle before", socket, port_out[socket].wr_addr);

    snp_kind_legal: assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1)
      port_out[socket].snp_valid |-> port_out[socket].snp_kind != 2'd3)
      else $error("skt%0d: snoop of the reserved kind", socket);

    isr_kind_legal: assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1)
      port_out[socket].isr_valid |-> port_out[socket].isr_kind == KIND_I || port_out[socket].isr_kind == KIND_CNFLT)
      else $error("skt%0d: isr kind %0d; only I and CNFLT answer an incoming snoop", socket, port_out[socket].isr_kind);
  end

  inv_broadcast: assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1)
    |inv_on_port |-> &inv_on_port &&
                     port_out[1].snp_addr == port_out[0].snp_addr && port_out[1].snp_id == port_out[0].snp_id &&
                     port_out[2].snp_addr == port_out[0].snp_addr && port_out[2].snp_id == port_out[0].snp_id &&
                     port_out[3].snp_addr == port_out[0].snp_addr && port_out[3].snp_id == port_out[0].snp_id)
    else $error("INV on ports %b in one cycle, or with differing line or id", inv_on_port);

  function automatic void stop_failed();
    finished = 1'b1;
    $display("BENCH FAIL test=%s: %0d errors", test_name, errors);
    $finish;
  endfunction

  // ------------------------------------------------------------------------
  // Register ring
  // ------------------------------------------------------------------------
  typedef struct {
    int          count;
    logic [31:0] words [4];
    longint      start;
  } ring_packet_t;

  // Words of ring_out by the rising ring_clk edge that launched them
  typedef struct {
    longint      at;
    logic [31:0] data;
    logic        last;
  } ring_word_t;

  ring_packet_t ring_received [$];
  ring_packet_t ring_building;
  ring_word_t   ring_out_words [$];
  bit           ring_logging    = 1'b0;
  longint       ring_edges      = 0;
  bit           ring_assembling = 1'b0;
  longint       ring_cycle      = 0;
  longint       ring_last_end   = -10;
  int           ring_low_edges  = 0;
  int           ring_high_edges = 0;
  bit           ring_was_reset  = 1'b0;

  always @(posedge ring_clk) ring_edges++;

  always @(negedge ring_clk) begin
    bit ring_quiet;
    ring_cycle++;
    if (ring_rst_n !== 1'b1) begin
      ring_low_edges++;
      ring_high_edges = 0;
      ring_was_reset  = 1'b1;
      ring_assembling = 1'b0;
    end
    else begin
      ring_low_edges = 0;
      ring_high_edges++;
    end
    ring_quiet = ring_low_edges >= RING_ENTRY_EDGES || (ring_was_reset && ring_high_edges != 0 && ring_high_edges <= RESET_EXIT_EDGES);
    if (ring_quiet && ring_out_valid !== 1'b0) fail("ring_out_valid is not 0 while the ring interface is in reset");

    if (ring_rst_n === 1'b1 && ring_high_edges > RESET_EXIT_EDGES && ring_out_valid === 1'b1) begin
      if (!ring_assembling) begin
        if (ring_cycle < ring_last_end + 3) begin
          fail($sformatf("ring packet starts %0d ring cycles after the previous one ended; two idle cycles are needed",
                         ring_cycle - ring_last_end - 1));
        end
        ring_building.count = 0;
        ring_building.start = ring_cycle;
        ring_assembling = 1'b1;
      end
      if (ring_logging) ring_out_words.push_back('{at: ring_edges, data: ring_out_data, last: ring_out_last});
      if (ring_building.count < 4) ring_building.words[ring_building.count] = ring_out_data;
      ring_building.count++;
      if (ring_out_last === 1'b1) begin
        if (ring_building.count > 2) fail($sformatf("ring packet of %0d words", ring_building.count));
        ring_received.push_back(ring_building);
        ring_assembling = 1'b0;
        ring_last_end   = ring_cycle;
      end
    end
  end

  function automatic logic [31:0] ring_header(logic resp, logic [1:0] op, logic [3:0] hop, logic [1:0] status, logic [15:0] address);
    return {resp, op, hop, status, 7'd0, address};
  endfunction

  // Words are driven on falling edges, so each is taken at the next rising
  // edge, and two idle cycles follow
  task automatic ring_send(input logic [31:0] first, input logic [31:0] second, input int count);
    for (int word = 0; word < count; word++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data  = word == 0 ? first : second;
      ring_in_last  = word == count - 1;
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_last  = 1'b0;
    ring_in_data  = '0;
    @(negedge ring_clk);
  endtask

  task automatic ring_wait(input int limit, output ring_packet_t packet, output bit found);
    found = 1'b0;
    for (int waited = 0; waited < limit; waited++) begin
      if (ring_received.size() != 0) begin
        packet = ring_received.pop_front();
        found  = 1'b1;
        return;
      end
      @(negedge ring_clk);
    end
  endtask

  // Judge a response to a request with hop zero
  function automatic void check_response(logic [31:0] request, ring_packet_t packet, output logic [1:0] status, output logic [31:0] value);
    logic [31:0] header;
    header = packet.words[0];
    status = header[24:23];
    value  = packet.count > 1 ? packet.words[1] : '0;
    if (header[31] !== 1'b1 || header[30:25] !== request[30:25] || header[15:0] !== request[15:0]) begin
      fail($sformatf("ring response header 0x%08h does not answer request 0x%08h", header, request));
    end
    if (packet.count != (request[30:29] == RING_READ ? 2 : 1)) begin
      fail($sformatf("ring response to request 0x%08h has %0d words", request, packet.count));
    end
    if (request[30:29] == RING_READ && status != STATUS_OK && value !== '0) begin
      fail($sformatf("ring read answered status %0d carries data 0x%08h, not 0", status, value));
    end
  endfunction

  task automatic ring_access(input logic [1:0] op, input logic [15:0] address, input logic [31:0] data,
                             output logic [1:0] status, output logic [31:0] value);
    logic [31:0]  request;
    ring_packet_t packet;
    bit           found;
    request = ring_header(1'b0, op, 4'd0, 2'd0, address);
    ring_send(request, data, op == RING_WRITE ? 2 : 1);
    ring_wait(200, packet, found);
    status = STATUS_OK;
    value  = '0;
    if (!found) begin
      fail($sformatf("no ring response to request 0x%08h", request));
      return;
    end
    check_response(request, packet, status, value);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    logic [1:0] status;
    ring_access(RING_READ, address, '0, status, value);
    if (status != STATUS_OK) fail($sformatf("ring read of 0x%02h answered status %0d", address, status));
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [1:0]  status;
    logic [31:0] value;
    ring_access(RING_WRITE, address, data, status, value);
    if (status != STATUS_OK) fail($sformatf("ring write of 0x%02h answered status %0d", address, status));
    if (address == REG_HOME && status == STATUS_OK) home_register = data & HOME_FIELDS;
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected) fail($sformatf("register %s reads 0x%08h, expected 0x%08h", name, value, expected));
  endtask

  task automatic check_counters();
    expect_register(REG_LINES, 32'(model.lines_accepted), "LINES");
    expect_register(REG_COMPLETIONS, 32'(model.completions), "COMPLETIONS");
    expect_register(REG_RETRIES, 32'(sockets.inv_count - model.line_writes), "RETRIES");
    expect_register(REG_CONFLICTS, 32'(sockets.cnflt_count), "CONFLICTS");
    expect_register(REG_COMBINES, 32'(model.lines_accepted - model.line_writes), "COMBINES");
  endtask

  // ------------------------------------------------------------------------
  // Sequencing helpers
  // ------------------------------------------------------------------------
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Ring accesses see the core's level some ring cycles after rst_n rises
  task automatic wait_core_visible();
    repeat (8) @(posedge ring_clk);
  endtask

  task automatic wait_linked(input int limit);
    for (int waited = 0; waited < limit; waited++) begin
      bit linked;
      @(posedge clk);
      linked = dma_ready === 1'b1;
      for (int socket = 0; socket < SOCKETS; socket++) begin
        if (!sockets.link_seen[socket] || sockets.rsp_count[socket] != AGENT_CREDITS[0] ||
            sockets.fwd_count[socket] != AGENT_CREDITS[1] || sockets.isn_count[socket] != AGENT_CREDITS[2]) linked = 1'b0;
      end
      if (linked) return;
    end
    begin
      string counts;
      counts = "";
      for (int socket = 0; socket < SOCKETS; socket++) begin
        counts = {counts, $sformatf(" port %0d link %0d rsp %0d fwd %0d isn %0d;", socket, sockets.link_seen[socket],
                                    sockets.rsp_count[socket], sockets.fwd_count[socket], sockets.isn_count[socket])};
      end
      fail($sformatf("links not up with all credits %0d cycles after reset, dma_ready %b:%s", limit, dma_ready, counts));
    end
    sockets.report_busy();
  endtask

  function automatic bit all_done();
    return model.outstanding == 0 && dma_queue.size() == 0 && dma_urgent.size() == 0 && !presenting && sockets.quiet();
  endfunction

  // Wait until every accepted write has completed and the sockets are idle
  task automatic drain(input int limit);
    last_progress = cycle;
    while (!all_done()) begin
      @(posedge clk);
      if (cycle - last_progress > limit) begin
        fail($sformatf("no progress for %0d cycles: %0d writes outstanding, %0d queued", limit, model.outstanding,
                       dma_queue.size() + dma_urgent.size() + int'(presenting)));
        sockets.report_busy();
        for (int tag = 0; tag < 256; tag++) begin
          if (model.tag_busy(tag)) note($sformatf("  tag %0d outstanding, line %s", tag, hex_line(model.tags[tag].line)));
        end
        return;
      end
    end
    wait_cycles(8);
  endtask

  task automatic core_reset(input int low_cycles);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    wait_cycles(low_cycles);
    #(period_ns * 0.3);
    rst_n = 1'b1;
  endtask

  task automatic measure_rate(input longint warm, input longint span, input string figure);
    longint base;
    longint start;
    real    rate;
    base = accepted_total;
    while (accepted_total < base + warm) @(posedge clk);
    start = cycle;
    while (accepted_total < base + warm + span) @(posedge clk);
    rate = 100.0 * real'(span) / real'(cycle - start);
    $display("FIGURE %s %0.1f", figure, rate);
  endtask

  function automatic line_addr_t region(int number);
    return line_addr_t'(number) << 28;
  endfunction

  // Lines of a home under the reset interleave
  function automatic line_addr_t line_of_home(line_addr_t base, int home, int index);
    return base + line_addr_t'(4 * index + home);
  endfunction

  function automatic line_mask_t random_mask(bit allow_empty = 1'b0);
    line_mask_t mask;
    if (allow_empty && rng.chance(5)) return '0;
    case (rng.range(0, 7))
      0: mask = '1;
      1: mask = line_mask_t'(64'hFF) << (8 * rng.range(0, 7));
      2: mask = line_mask_t'(1) << rng.range(0, 63);
      3: mask = {32'h0, 32'hFFFF_FFFF};
      4: mask = {32'hFFFF_FFFF, 32'h0};
      5: mask = ~(line_mask_t'(1) << rng.range(0, 63));
      default: mask = {rng.next()};
    endcase
    if (mask == '0) mask = 64'h1;
    return mask;
  endfunction

  function automatic void set_answers(int low, int high);
    for (int socket = 0; socket < SOCKETS; socket++) begin
      sockets.config_of[socket].answer_min = low;
      sockets.config_of[socket].answer_max = high;
    end
  endfunction

  function automatic void set_beats(int low, int high);
    for (int socket = 0; socket < SOCKETS; socket++) begin
      sockets.config_of[socket].beat_min = low;
      sockets.config_of[socket].beat_max = high;
    end
  endfunction

  function automatic void set_apply(int low, int high);
    for (int socket = 0; socket < SOCKETS; socket++) begin
      sockets.config_of[socket].apply_min = low;
      sockets.config_of[socket].apply_max = high;
    end
  endfunction

  function automatic void set_requests(int low, int high);
    for (int socket = 0; socket < SOCKETS; socket++) begin
      sockets.config_of[socket].request_min = low;
      sockets.config_of[socket].request_max = high;
    end
  endfunction

  function automatic void push_streams(line_addr_t base, int streams, int count);
    for (int index = 0; index < count; index++) begin
      int stream;
      stream = index % streams;
      push_full(base + line_addr_t'(stream) * 46'h4_0123 + line_addr_t'(index / streams));
    end
  endfunction

  // ------------------------------------------------------------------------
  // Directed cases from tests/cases
  // ------------------------------------------------------------------------
  // tests/cases/index.txt names the case files that each run plays, one
  // "RUN FILE" pair a line. A case file holds one event a line, with lines
  // of the case numbered from 0, times in cycles from the case's start and
  // masks as 16 hex digits. Writes are numbered from 0 in the order of their
  // lines, including those of "on" lines.
  //   home SOCKET                  fixed home, set before the case starts
  //   hold SOCKET LINE             the socket holds the line modified
  //   staged SOCKET LINE           the socket holds it staged for the other agent
  //   answers MIN MAX              INV answer latency of every socket
  //   answer SOCKET MIN MAX        INV answer latency of one socket
  //   beats MIN MAX                first forwarded beat after the FWDM answer
  //   gap MIN MAX                  second forwarded beat after the first
  //   reversed SOCKET              the socket forwards beat 1 first
  //   apply MIN MAX                cycles until a home orders a wr beat
  //   requests MIN MAX             cycles until a home serves a request
  //   stall SOCKET                 the socket's isn waits for a release
  //   withhold SOCKET              the home keeps its wr credits until a return
  //   write TIME LINE MASK         DMA write
  //   request TIME SOCKET LINE     incoming snoop of an ownership request
  //   read TIME SOCKET LINE        incoming snoop of a read request
  //   on EVENT LINE N DELAY ACTION at DELAY cycles after the N-th EVENT (inv,
  //                                write for the first wr beat, accept) of
  //                                LINE: write LINE MASK, request SOCKET LINE,
  //                                read SOCKET LINE, release SOCKET, return
  //                                SOCKET, unstage LINE
  //   expect COUNT AT_LEAST        counts over the case: retries, combines,
  //   exact COUNT VALUE            cnflt, held, paired, fwdm, rel, ret,
  //                                excused, shared, stale (from ERROR)
  //   packet LINE BE CNFLT         next wr packet of the line, in order
  //   before WRITE WRITE           completion order of two writes
  int case_number = 0;

  function automatic longint case_count(string name);
    case (name)
      "retries":  return sockets.retry_count;
      "combines": return model.lines_accepted - model.line_writes;
      "cnflt":    return sockets.cnflt_count;
      "held":     return sockets.held_count;
      "paired":   return sockets.paired_count;
      "fwdm":     return sockets.fwdm_count;
      "rel":      return sockets.rel_count;
      "ret":      return sockets.ret_count;
      "excused":  return sockets.excused_count;
      "shared":   return sockets.shared_count;
      "stale":    return 0;
      default:    return -1;
    endcase
  endfunction

  function automatic logic [63:0] hex_word(string word);
    logic [63:0] value;
    value = '0;
    void'($sscanf(word, "%h", value));
    return value;
  endfunction

  function automatic void split_words(string text, ref string words [$]);
    string word;
    words.delete();
    word = "";
    for (int index = 0; index < text.len(); index++) begin
      if (text[index] == "#") break;
      if (text[index] == " " || text[index] == "\t" || text[index] == "\n" || text[index] == "\r") begin
        if (word.len() != 0) words.push_back(word);
        word = "";
      end
      else word = {word, string'(text[index])};
    end
    if (word.len() != 0) words.push_back(word);
  endfunction

  function automatic void restore_sockets();
    set_answers(1, 64);
    set_beats(1, 4);
    set_apply(1, 4);
    set_requests(2, 8);
    for (int socket = 0; socket < SOCKETS; socket++) begin
      sockets.config_of[socket].gap_min        = -1;
      sockets.config_of[socket].gap_max        = -1;
      sockets.config_of[socket].beats_reversed = 1'b0;
      sockets.config_of[socket].isn_stall      = 1'b0;
      sockets.config_of[socket].hold_writes    = 1'b0;
      sockets.config_of[socket].hold_answers   = 1'b0;
    end
  endfunction

  typedef struct {
    line_addr_t line;
    line_mask_t mask;
    logic [3:0] cnflt;
  } packet_expect_t;

  task automatic play_case(input string path);
    int             file;
    string          text;
    string          words [$];
    string          count_name [$];
    longint         count_value [$];
    bit             count_exact [$];
    longint         count_before [$];
    packet_expect_t packet_expect [$];
    int             order_first [$];
    int             order_second [$];
    line_addr_t     base;
    longint         start;
    int             labels;
    bit             fixed_home;
    bit             want_stale;
    logic [31:0]    stale_before;
    logic [31:0]    stale_after;
    string          lines [$];
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot read case file %s", path));
      return;
    end
    while ($fgets(text, file) != 0) lines.push_back(text);
    $fclose(file);
    base = region(15) + (line_addr_t'(case_number) << 12);
    case_number++;
    restore_sockets();

    // Settings that take ring accesses come before the case's clock starts
    fixed_home = 1'b0;
    want_stale = 1'b0;
    foreach (lines[number]) begin
      split_words(lines[number], words);
      if (words.size() == 2 && words[0] == "home") begin
        write_register(REG_HOME, 32'h100 | (32'(words[1].atoi()) << 9));
        fixed_home = 1'b1;
      end
      if (words.size() == 3 && (words[0] == "expect" || words[0] == "exact") && words[1] == "stale") want_stale = 1'b1;
    end
    if (want_stale) begin
      wait_core_visible();
      read_register(REG_ERROR, stale_before);
    end

    start  = cycle + 4;
    labels = 0;
    foreach (lines[number]) begin
      bit good;
      split_words(lines[number], words);
      if (words.size() == 0) continue;
      good = 1'b1;
      case (words[0])
        "home": good = words.size() == 2;
        "hold", "staged": begin
          good = words.size() == 3;
          if (good && words[0] == "hold") sockets.give_line(words[1].atoi(), base + line_addr_t'(words[2].atoi()), rng.line());
          if (good && words[0] == "staged") sockets.give_staged(words[1].atoi(), base + line_addr_t'(words[2].atoi()), rng.line());
        end
        "answers":  if (words.size() == 3) set_answers(words[1].atoi(), words[2].atoi()); else good = 0;
        "beats":    if (words.size() == 3) set_beats(words[1].atoi(), words[2].atoi()); else good = 0;
        "apply":    if (words.size() == 3) set_apply(words[1].atoi(), words[2].atoi()); else good = 0;
        "requests": if (words.size() == 3) set_requests(words[1].atoi(), words[2].atoi()); else good = 0;
        "answer": begin
          good = words.size() == 4;
          if (good) begin
            sockets.config_of[words[1].atoi()].answer_min = words[2].atoi();
            sockets.config_of[words[1].atoi()].answer_max = words[3].atoi();
          end
        end
        "gap": begin
          good = words.size() == 3;
          for (int socket = 0; good && socket < SOCKETS; socket++) begin
            sockets.config_of[socket].gap_min = words[1].atoi();
            sockets.config_of[socket].gap_max = words[2].atoi();
          end
        end
        "reversed": if (words.size() == 2) sockets.config_of[words[1].atoi()].beats_reversed = 1'b1; else good = 0;
        "stall":    if (words.size() == 2) sockets.config_of[words[1].atoi()].isn_stall = 1'b1; else good = 0;
        "withhold": if (words.size() == 2) sockets.config_of[words[1].atoi()].hold_writes = 1'b1; else good = 0;
        "write": begin
          good = words.size() == 4;
          if (good) begin
            push_urgent(base + line_addr_t'(words[2].atoi()), line_mask_t'(hex_word(words[3])), rng.line(), start + words[1].atoi(), labels);
            labels++;
          end
        end
        "request", "read": begin
          good = words.size() == 4;
          if (good && !sockets.request(words[2].atoi(), base + line_addr_t'(words[3].atoi()), start + words[1].atoi(), 1'b0, words[0] == "read")) begin
            fail($sformatf("%s: socket %s cannot request line %s", path, words[2], words[3]));
          end
        end
        "on": begin
          trigger_t item;
          good = words.size() >= 7;
          if (good) begin
            item.line   = base + line_addr_t'(words[2].atoi());
            item.count  = words[3].atoi();
            item.delay  = words[4].atoi();
            item.label  = labels;
            item.socket = 0;
            item.mask   = '1;
            item.data   = rng.line();
            item.target = item.line;
            case (words[1])
              "inv":    item.on = ON_INV;
              "write":  item.on = ON_WRITE;
              "accept": item.on = ON_ACCEPT;
              default:  good = 1'b0;
            endcase
            case (words[5])
              "write": begin
                item.action = DO_WRITE;
                item.target = base + line_addr_t'(words[6].atoi());
                good &= words.size() == 8;
                if (good) item.mask = line_mask_t'(hex_word(words[7]));
                labels++;
              end
              "request", "read": begin
                item.action = words[5] == "read" ? DO_READ : DO_REQUEST;
                good &= words.size() == 8;
                if (good) begin
                  item.socket = words[6].atoi();
                  item.target = base + line_addr_t'(words[7].atoi());
                end
              end
              "release": begin
                item.action = DO_RELEASE_ISN;
                item.socket = words[6].atoi();
              end
              "return": begin
                item.action = DO_RETURN_WR;
                item.socket = words[6].atoi();
              end
              "unstage": begin
                item.action = DO_UNSTAGE;
                item.target = base + line_addr_t'(words[6].atoi());
              end
              default: good = 1'b0;
            endcase
            if (good) triggers.push_back(item);
          end
        end
        "expect", "exact": begin
          good = words.size() == 3 && case_count(words[1]) >= 0;
          if (good) begin
            count_name.push_back(words[1]);
            count_value.push_back(words[2].atoi());
            count_exact.push_back(words[0] == "exact");
            count_before.push_back(case_count(words[1]));
          end
        end
        "packet": begin
          good = words.size() == 4;
          if (good) packet_expect.push_back('{line: base + line_addr_t'(words[1].atoi()), mask: line_mask_t'(hex_word(words[2])),
                                              cnflt: 4'(hex_word(words[3]))});
        end
        "before": begin
          good = words.size() == 3;
          if (good) begin
            order_first.push_back(words[1].atoi());
            order_second.push_back(words[2].atoi());
          end
        end
        default: good = 1'b0;
      endcase
      if (!good) fail($sformatf("%s: cannot read the line '%s'", path, lines[number]));
    end
    label_done.delete();
    drain(3000);
    if (triggers.size() != 0) fail($sformatf("%s: %0d events of the case never happened", path, triggers.size()));
    triggers.delete();

    // Counts over the case
    if (want_stale) begin
      wait_core_visible();
      read_register(REG_ERROR, stale_after);
    end
    foreach (count_name[index]) begin
      longint seen;
      if (count_name[index] == "stale") seen = longint'(stale_after[15:0]) - longint'(stale_before[15:0]);
      else seen = case_count(count_name[index]) - count_before[index];
      if (count_exact[index] && seen != count_value[index]) begin
        fail($sformatf("%s: %0d %s, expected exactly %0d", path, seen, count_name[index], count_value[index]));
      end
      if (!count_exact[index] && seen < count_value[index]) begin
        fail($sformatf("%s: %0d %s, expected at least %0d", path, seen, count_name[index], count_value[index]));
      end
    end

    // wr packets of each line, in order
    begin
      int position [line_addr_t];
      foreach (packet_expect[index]) begin
        line_addr_t line;
        int         found;
        line = packet_expect[index].line;
        if (!position.exists(line)) begin
          position[line] = 0;
          if (sockets.packets.exists(line)) begin
            while (position[line] < sockets.packets[line].size() && sockets.packets[line][position[line]].at < start) position[line]++;
          end
        end
        found = 0;
        if (sockets.packets.exists(line)) found = position[line] < sockets.packets[line].size();
        if (!found) fail($sformatf("%s: no wr packet for line %s with be 0x%016h", path, hex_line(line), packet_expect[index].mask));
        else if (sockets.packets[line][position[line]].mask !== packet_expect[index].mask ||
                 sockets.packets[line][position[line]].cnflt !== packet_expect[index].cnflt) begin
          fail($sformatf("%s: wr packet %0d of line %s has be 0x%016h wr_cnflt %b, expected be 0x%016h wr_cnflt %b", path,
                         position[line], hex_line(line), sockets.packets[line][position[line]].mask, sockets.packets[line][position[line]].cnflt,
                         packet_expect[index].mask, packet_expect[index].cnflt));
        end
        position[line]++;
      end
      foreach (position[line]) begin
        if (!sockets.packets.exists(line)) continue;
        if (position[line] < sockets.packets[line].size()) begin
          fail($sformatf("%s: %0d more wr packets of line %s than expected", path, sockets.packets[line].size() - position[line], hex_line(line)));
        end
      end
    end

    // Completion order
    foreach (order_first[index]) begin
      if (!label_done.exists(order_first[index]) || !label_done.exists(order_second[index])) begin
        fail($sformatf("%s: write %0d or %0d never completed", path, order_first[index], order_second[index]));
      end
      else if (label_done[order_first[index]] >= label_done[order_second[index]]) begin
        fail($sformatf("%s: write %0d completed at cycle %0d, not before write %0d at %0d", path, order_first[index],
                       label_done[order_first[index]], order_second[index], label_done[order_second[index]]));
      end
    end
    for (int tag = 0; tag < 256; tag++) tag_label[tag] = -1;
    if (fixed_home) write_register(REG_HOME, 32'h0);
    note($sformatf("case %s played", path));
    restore_sockets();
  endtask

  task automatic play_cases(input string run);
    int    file;
    string text;
    string owner;
    string path;
    file = $fopen("tests/cases/index.txt", "r");
    if (file == 0) begin
      fail("cannot read tests/cases/index.txt");
      return;
    end
    while ($fgets(text, file) != 0) begin
      if (text.len() == 0 || text[0] == "#") continue;
      if ($sscanf(text, "%s %s", owner, path) == 2 && owner == run) play_case(path);
    end
    $fclose(file);
  endtask

  // ------------------------------------------------------------------------
  // workload: sustained rate of interleaved sequential streams
  // ------------------------------------------------------------------------
  task automatic test_workload();
    set_answers(1, 64);
    push_streams(region(1), 4, 2400);
    measure_rate(300, 1600, "line_rate_pct");
    drain(2000);

    // Three streams whose lines hash alike, so that three lines in a row go
    // to one slice
    for (int index = 0; index < 900; index++) begin
      line_addr_t stream;
      stream = line_addr_t'(index % 3);
      push_full(region(14) + (stream << 20) + (stream << 22) + line_addr_t'(index / 3));
    end
    measure_rate(200, 600, "aligned_rate_pct");
    drain(2000);
    test_streams();
    expect_register(REG_LINES, 32'(model.lines_accepted), "LINES");
    expect_register(REG_COMPLETIONS, 32'(model.completions), "COMPLETIONS");
  endtask

  // ------------------------------------------------------------------------
  // streams: page-aligned sequential streams at one line a cycle
  // ------------------------------------------------------------------------
  localparam int STREAM_WARM_CYCLES     = 1500;
  localparam int STREAM_MEASURE_CYCLES  = 4000;
  localparam int ANSWER64_CYCLES        = 6000;
  localparam int ANSWER64_PLACEMENTS    = 6;

  // Placements come from their own source, so that every run that plays the
  // streams places them alike
  random_source placement;

  // Random 4 KB page as a line address
  function automatic line_addr_t random_page();
    line_addr_t line;
    line = line_addr_t'(placement.next());
    line[ADDR_BITS-1] = 1'b0;
    line[5:0]         = '0;
    return line;
  endfunction

  // Pages whose lines at every offset fall in one slice. The pages share
  // bits 19:0, which no stream carries out of, and their upper bits fold to
  // one slice.
  function automatic void same_slice_pages(int streams, int length, output line_addr_t pages [$]);
    line_addr_t low;
    logic [1:0] slice;
    pages.delete();
    low   = line_addr_t'(placement.next()) & 46'h7_FFC0;
    slice = 2'(placement.range(0, 3));
    for (int stream = 0; stream < streams; stream++) begin
      line_addr_t high;
      high = line_addr_t'(placement.next()) & ~46'hF_FFFF;
      high[ADDR_BITS-1] = 1'b0;
      high ^= line_addr_t'(slice_of(high) ^ slice) << 20;
      pages.push_back(high | low);
    end
    for (int offset = 0; offset < length; offset++) begin
      foreach (pages[stream]) begin
        if (slice_of(pages[stream] + line_addr_t'(offset)) != slice_of(pages[0] + line_addr_t'(offset))) begin
          fail($sformatf("streams: line %0d of page %s is not in the slice of the others", offset, hex_line(pages[stream])));
        end
      end
    end
  endfunction

  // Line k of every stream in turn, then line k+1, counted in lines taken
  // over a window of span cycles after the warm-up
  task automatic stream_rate(input line_addr_t pages [$], input int span, output longint taken);
    longint first;
    for (int index = 0; index < STREAM_WARM_CYCLES + span + 200; index++) begin
      push_full(pages[index % pages.size()] + line_addr_t'(index / pages.size()));
    end
    wait_cycles(STREAM_WARM_CYCLES);
    first = accepted_total;
    wait_cycles(span);
    taken = accepted_total - first;
    dma_queue.delete();
    drain(3000);
  endtask

  // The figure is printed before the verdict, so a slow run still reports it
  function automatic void judge_rate(string name, longint taken, int span);
    if (taken < span) fail($sformatf("%s: %0d lines taken in %0d cycles", name, taken, span));
  endfunction

  // Two placements of each stream count, and the figure of the slower
  task automatic test_streams();
    line_addr_t pages [$];
    longint     taken;
    longint     fewest;
    string      slowest;
    placement = new(64'(seed) ^ 64'h5354_5245_414D);
    cycle_limit += 7 * (STREAM_WARM_CYCLES + STREAM_MEASURE_CYCLES + 1000);
    cycle_limit += ANSWER64_PLACEMENTS * (STREAM_WARM_CYCLES + ANSWER64_CYCLES + 1000);
    set_answers(1, 64);
    set_apply(1, 2);
    cpl_ready_percent = 100;
    dma_gap_percent   = 0;
    for (int streams = 4; streams <= 16; streams *= 2) begin
      fewest = STREAM_MEASURE_CYCLES + 1;
      for (int round = 0; round < 2; round++) begin
        pages.delete();
        repeat (streams) pages.push_back(random_page());
        stream_rate(pages, STREAM_MEASURE_CYCLES, taken);
        if (taken < fewest) begin
          fewest  = taken;
          slowest = $sformatf("%0d streams, placement %0d", streams, round);
        end
      end
      $display("FIGURE stream%0d_rate_pct %0.1f", streams, 100.0 * real'(fewest) / real'(STREAM_MEASURE_CYCLES));
      judge_rate(slowest, fewest, STREAM_MEASURE_CYCLES);
    end
    same_slice_pages(8, (STREAM_WARM_CYCLES + STREAM_MEASURE_CYCLES + 200) / 8, pages);
    stream_rate(pages, STREAM_MEASURE_CYCLES, taken);
    $display("FIGURE slice_turn_rate_pct %0.1f", 100.0 * real'(taken) / real'(STREAM_MEASURE_CYCLES));
    judge_rate("8 streams in one slice a turn", taken, STREAM_MEASURE_CYCLES);

    // Every INV answered at exactly 64 cycles, 16 page-aligned streams. Two
    // decimals, because one line short of the window must not print 100.0.
    set_answers(64, 64);
    fewest = ANSWER64_CYCLES + 1;
    for (int round = 0; round < ANSWER64_PLACEMENTS; round++) begin
      pages.delete();
      repeat (16) pages.push_back(random_page());
      stream_rate(pages, ANSWER64_CYCLES, taken);
      note($sformatf("16 streams, answers at 64 cycles, placement %0d: %0.2f lines per 100 cycles", round,
                     100.0 * real'(taken) / real'(ANSWER64_CYCLES)));
      if (taken < fewest) begin
        fewest  = taken;
        slowest = $sformatf("16 streams, answers at 64 cycles, placement %0d", round);
      end
    end
    $display("FIGURE stream16_answer64_rate_pct %0.2f", 100.0 * real'(fewest) / real'(ANSWER64_CYCLES));
    judge_rate(slowest, fewest, ANSWER64_CYCLES);
    set_answers(1, 64);
    set_apply(1, 4);
  endtask

  // ------------------------------------------------------------------------
  // merge: partial writes over forwarded dirty lines (DR-3)
  // ------------------------------------------------------------------------
  task automatic test_merge();
    line_addr_t base;
    base = region(2);
    set_answers(1, 64);
    set_beats(0, 40);
    sockets.config_of[2].beats_reversed = 1'b1;
    sockets.config_of[3].beats_reversed = 1'b1;

    for (int index = 0; index < 192; index++) begin
      line_addr_t line;
      line = base + line_addr_t'(index);
      sockets.give_line((index / 4 + index) % SOCKETS, line, rng.line());
      push_write(line, random_mask(), rng.line());
      if (index % 5 == 0) push_write(line, random_mask(), rng.line());
      if (index % 7 == 0) push_full(line);
    end
    drain(3000);

    // Beats far behind their answer, and answers at the limit
    set_answers(60, 64);
    set_beats(30, 60);
    for (int index = 0; index < 32; index++) begin
      line_addr_t line;
      line = base + line_addr_t'(1024 + index);
      sockets.give_line(index % SOCKETS, line, rng.line());
      push_write(line, random_mask(), rng.line());
    end
    drain(3000);
    if (sockets.fwdm_count < 200) fail($sformatf("merge: only %0d FWDM answers were given", sockets.fwdm_count));
    note($sformatf("merge: a waiting fwd beat saw at most %0d beats of other ports go to its slice first", sockets.fwd_passed_max));
    check_counters();
  endtask

  // ------------------------------------------------------------------------
  // combine: writes to one line against the tally close and the merge (DR-4, DR-9)
  // ------------------------------------------------------------------------
  task automatic test_combine();
    line_addr_t base;
    longint     start;
    longint     first_accept;
    base = region(3);

    // Back-to-back writes to one line, some beyond the four tags of an entry
    set_answers(1, 64);
    for (int index = 0; index < 48; index++) begin
      line_addr_t line;
      line = base + line_addr_t'(index);
      if (index % 3 == 0) sockets.give_line(index % SOCKETS, line, rng.line());
      for (int count = 2 + index % 5; count > 0; count--) push_write(line, random_mask(1'b1), rng.line());
    end
    push_write(base + 46'd100, '0, rng.line());
    push_write(base + 46'd101, '0, rng.line());
    push_write(base + 46'd101, random_mask(), rng.line());
    drain(3000);

    // A second write timed across the closing answer: three sockets answer
    // after 8 cycles and the fourth after 20
    set_answers(8, 8);
    sockets.config_of[3].answer_min = 20;
    sockets.config_of[3].answer_max = 20;
    start = cycle;
    for (int offset = 0; offset < 32; offset++) begin
      line_addr_t line;
      line = base + line_addr_t'(256 + offset);
      add_trigger(line, ON_INV, 6 + offset, DO_WRITE, 0, random_mask(), rng.line());
      push_write(line, random_mask(), rng.line(), start + 6 * offset);
    end
    drain(3000);

    // A second write timed across the forwarded beats of a merge
    set_answers(8, 8);
    set_beats(6, 6);
    start = cycle;
    for (int offset = 0; offset < 32; offset++) begin
      line_addr_t line;
      line = base + line_addr_t'(512 + offset);
      sockets.give_line(1 + offset % 3, line, rng.line());
      add_trigger(line, ON_INV, 4 + offset, DO_WRITE, 0, random_mask(), rng.line());
      push_write(line, random_mask(), rng.line(), start + 6 * offset);
    end
    drain(3000);

    // Eight 8-byte records to one line among full-line writes
    set_answers(1, 64);
    set_beats(1, 4);
    first_accept = accepted_total;
    start = cycle;
    for (int record_line = 0; record_line < 16; record_line++) begin
      for (int record = 0; record < 8; record++) begin
        push_write(base + line_addr_t'(768 + record_line), line_mask_t'(64'hFF) << (8 * record), rng.line());
        push_full(base + line_addr_t'(1024 + 8 * record_line + record));
      end
    end
    while (accepted_total < first_accept + 256) @(posedge clk);
    $display("FIGURE record_rate_pct %0.1f", 100.0 * 256.0 / real'(cycle - start));
    drain(3000);

    // Every entry number, alone in its slice and behind a freed entry
    entry_rounds(base + 46'h10_0000);
    chain_sweep(base + 46'h30_0000);
    chain_timing(base + 46'h20_0000, 8);
    check_counters();
    if (model.lines_accepted - model.line_writes < 200) begin
      fail($sformatf("combine: only %0d writes were combined", model.lines_accepted - model.line_writes));
    end
  endtask

  // ------------------------------------------------------------------------
  // isnrace: incoming snoops against every entry state (DR-2)
  // ------------------------------------------------------------------------
  task automatic test_isnrace();
    line_addr_t base;
    longint     start;
    base = region(4);
    set_answers(4, 30);
    set_beats(1, 20);
    set_apply(6, 24);
    set_requests(2, 10);
    sockets.config_of[3].request_min = 20;
    sockets.config_of[3].request_max = 40;

    // Snoops at every distance from the write's acceptance
    start = cycle;
    for (int trial = 0; trial < 64; trial++) begin
      line_addr_t line;
      int         owner;
      int         requester;
      line = base + line_addr_t'(trial);
      owner = -1;
      if (trial % 2 == 0) begin
        owner = (trial / 2) % SOCKETS;
        sockets.give_line(owner, line, rng.line());
      end
      requester = owner < 0 ? trial % SOCKETS : (owner + 1 + (trial / 8) % 3) % SOCKETS;
      if (trial % 16 == 6) requester = owner;
      add_trigger(line, ON_ACCEPT, (trial * 3) % 96, DO_REQUEST, requester);
      push_write(line, random_mask(), rng.line(), start + 10 * trial);
    end
    drain(3000);

    // Snoops issued around the INV, so that both sides answer CNFLT
    start = cycle;
    for (int trial = 0; trial < 32; trial++) begin
      line_addr_t line;
      line = base + line_addr_t'(256 + trial);
      sockets.give_line(trial % SOCKETS, line, rng.line());
      add_trigger(line, ON_INV, trial % 8, DO_REQUEST, (trial + 1 + trial / 8) % SOCKETS);
      if (trial % 4 == 0) add_trigger(line, ON_INV, trial % 5, DO_REQUEST, (trial + 2) % SOCKETS);
      push_write(line, random_mask(), rng.line(), start + 12 * trial);
    end
    drain(3000);

    // Snoops answered I before the INV, whose requests are still outstanding
    // when the INV arrives, so the socket answers CNFLT and the entry retries
    set_requests(30, 40);
    start = cycle;
    for (int trial = 0; trial < 16; trial++) begin
      line_addr_t line;
      line = base + line_addr_t'(384 + trial);
      if (trial % 2 == 0) sockets.give_line(trial % SOCKETS, line, rng.line());
      void'(sockets.request((trial + 1) % SOCKETS, line, start + 12 * trial));
      push_write(line, random_mask(), rng.line(), start + 12 * trial + trial % 4);
    end
    drain(3000);
    set_requests(2, 10);
    sockets.config_of[3].request_min = 20;
    sockets.config_of[3].request_max = 40;

    // Snoops after the first wr beat are held until the home orders the line
    set_apply(20, 30);
    start = cycle;
    for (int trial = 0; trial < 24; trial++) begin
      line_addr_t line;
      line = base + line_addr_t'(512 + trial);
      if (trial % 2 == 0) sockets.give_line(trial % SOCKETS, line, rng.line());
      add_trigger(line, ON_WRITE, trial % 12, DO_REQUEST, (trial + 3) % SOCKETS);
      push_write(line, random_mask(), rng.line(), start + 12 * trial);
    end
    drain(3000);

    // Every port's isn buffer full at once: all four sockets request the
    // same eight lines of home 3 in each slice, whose INVs are out and held
    // unanswered, so every snoop must be answered CNFLT. Each socket asks for two lines of
    // a slice and then moves to the next slice, so queued snoops of different
    // slices follow one another in the agent's buffers.
    begin
      line_addr_t lines [SLICES][$];
      line_addr_t all [$];
      longint     waited;
      longint     answered;
      for (int slice = 0; slice < SLICES; slice++) begin
        slice_lines(base + 46'h800 + (line_addr_t'(slice) << 8), slice, 3, 8, lines[slice]);
        all = {all, lines[slice]};
      end
      hold_lines(all, 1'b1);
      foreach (all[index]) push_write(all[index], random_mask(), rng.line());
      wait_snooped(all, 400, "isnrace");
      answered = sockets.cnflt_count;
      for (int socket = 0; socket < SOCKETS; socket++) begin
        for (int index = 0; index < all.size(); index++) begin
          void'(sockets.request(socket, lines[(index / 2) % SLICES][(index / 8) * 2 + index % 2], cycle));
        end
      end
      waited = cycle;
      while (sockets.cnflt_count < answered + SOCKETS * all.size() && cycle - waited < 400) @(posedge clk);
      if (sockets.cnflt_count != answered + SOCKETS * all.size()) begin
        fail($sformatf("isnrace: %0d of %0d snoops against lines in SNOOP answered CNFLT", sockets.cnflt_count - answered,
                       SOCKETS * all.size()));
      end
      hold_lines(all, 1'b0);
      drain(3000);
    end

    // With nothing else going on, the answer leaves within nine cycles
    for (int trial = 0; trial < 16; trial++) begin
      void'(sockets.request(trial % SOCKETS, base + line_addr_t'(1024 + trial), cycle + 12 * trial, 1'b1));
    end
    drain(3000);

    hash_rounds();

    if (sockets.cnflt_count < 20 || sockets.held_count < 8 || sockets.paired_count < 20 || sockets.excused_count < 4 || sockets.retry_count < 4) begin
      fail($sformatf("isnrace: %0d CNFLT answers, %0d held snoops, %0d paired writes, %0d CNFLT both ways, %0d retries",
                     sockets.cnflt_count, sockets.held_count, sockets.paired_count, sockets.excused_count, sockets.retry_count));
    end
    note($sformatf("isnrace: %0d snoops, %0d CNFLT answers, %0d held, %0d paired writes, %0d CNFLT both ways, %0d retries, slowest answer %0d cycles",
                   sockets.request_count, sockets.cnflt_count, sockets.held_count, sockets.paired_count, sockets.excused_count,
                   sockets.retry_count, sockets.slowest_answer));
    check_counters();
  endtask

  // ------------------------------------------------------------------------
  // Slice hash of DMA lines against incoming snoops
  // ------------------------------------------------------------------------
  // Each line address bit is set in one line and clear in another, the other
  // bits random. The INV answers of these lines are held, so every entry
  // stays in SNOOP and a snoop of its line must be answered CNFLT. The snoop
  // reaches only the slice that its address selects, so a DMA line that a
  // wrong hash input sent to another slice is answered I.
  task automatic hash_rounds();
    longint first_count;
    first_count = sockets.cnflt_count;
    for (int round = 0; round < 2; round++) begin
      line_addr_t lines [$];
      longint     waited;
      int         settled;
      for (int position = round * ADDR_BITS / 2; position < (round + 1) * ADDR_BITS / 2; position++) begin
        line_addr_t line;
        do begin
          line = line_addr_t'(rng.next());
          line[position] = 1'b1;
        end while (sockets.states.exists(line) || sockets.states.exists(~line));
        lines.push_back(line);
        lines.push_back(~line);
      end
      hold_lines(lines, 1'b1);
      foreach (lines[index]) push_write(lines[index], random_mask(), rng.line());
      wait_taken(1000, "hash");
      wait_snooped(lines, 1000, "hash");

      // One snoop for each line, from the sockets in turn
      foreach (lines[index]) begin
        sockets.isr_kind_of.delete(lines[index]);
        void'(sockets.request((index + round) % SOCKETS, lines[index], cycle));
      end
      waited = cycle;
      do begin
        @(posedge clk);
        settled = 0;
        foreach (lines[index]) settled += sockets.isr_kind_of.exists(lines[index]);
      end while (settled < lines.size() && cycle - waited < 1000);
      foreach (lines[index]) begin
        if (!sockets.isr_kind_of.exists(lines[index])) begin
          fail($sformatf("hash: socket %0d's snoop of line %s was not answered within %0d cycles", (index + round) % SOCKETS,
                         hex_line(lines[index]), cycle - waited));
        end
        else if (sockets.isr_kind_of[lines[index]] == KIND_I) begin
          fail($sformatf("hash: socket %0d's snoop of line %s, which selects slice %0d, was answered I, not CNFLT, while INV id 0x%02h of the line was unanswered",
                         (index + round) % SOCKETS, hex_line(lines[index]), slice_of(lines[index]), sockets.active_id(lines[index])));
        end
      end
      hold_lines(lines, 1'b0);
      drain(3000);
    end
    note($sformatf("hash: %0d snoops of lines in SNOOP, each address bit set in one and clear in another, %0d answered CNFLT",
                   2 * ADDR_BITS, sockets.cnflt_count - first_count));
  endtask

  // ------------------------------------------------------------------------
  // wrhold: a home withholds its wr credits (DR-1)
  // ------------------------------------------------------------------------
  task automatic test_wrhold();
    line_addr_t base;
    line_addr_t flag;
    line_addr_t held [6];
    int         tag;
    base = region(5);
    flag = line_of_home(base + 46'h1000, 1, 0);
    set_answers(1, 30);
    sockets.config_of[0].hold_writes = 1'b1;

    for (int index = 0; index < 6; index++) begin
      held[index] = line_of_home(base, 0, index);
      if (index % 2 == 1) sockets.give_line(3, held[index], rng.line());
      push_write(held[index], random_mask(), rng.line());
      add_trigger(held[index], ON_ACCEPT, 20 + 40 * index, DO_REQUEST, 2);
    end
    for (int index = 0; index < 48; index++) begin
      push_full(line_of_home(base + 46'h2000, 1 + index % 3, index));
    end
    wait_cycles(400);
    for (int index = 0; index < 6; index++) begin
      if (model.pending_writes(held[index]) == 0) fail($sformatf("wrhold: line %s reached home 0 while it withheld its credits", hex_line(held[index])));
    end

    // The root port writes the flag only once the data write has completed
    sockets.config_of[0].hold_writes = 1'b0;
    tag = model.last_tag(held[0]);
    while (model.tag_busy(tag)) @(posedge clk);
    push_full(flag);
    while (!model.was_accepted(flag) || model.tag_busy(model.last_tag(flag))) @(posedge clk);
    void'(sockets.request(2, flag, cycle));
    wait_cycles(20);
    void'(sockets.request(2, held[0], cycle));
    void'(sockets.request(1, held[2], cycle));
    drain(3000);
    if (sockets.paired_count + sockets.held_count == 0) fail("wrhold: no incoming snoop met a withheld write");

    // Homes that return the last wr credits of one slice's packets in the
    // same cycle, so that the fabric has two or more done reports for the
    // slice at once. Every group must complete in order of its homes.
    begin
      logic [3:0] groups [7] = '{4'b1111, 4'b0011, 4'b0110, 4'b1100, 4'b1001, 4'b0101, 4'b1010};
      line_addr_t lines [$];
      int         next_line [SOCKETS];
      set_apply(1, 1);
      model.order_checks = 1'b1;
      for (int slice = 0; slice < SLICES; slice++) begin
        line_addr_t home_lines [SOCKETS][$];
        for (int home = 0; home < SOCKETS; home++) begin
          slice_lines(base + 46'h4000 + (line_addr_t'(slice) << 10), slice, home, 7, lines);
          home_lines[home] = lines;
        end
        foreach (groups[group]) begin
          longint waited;
          longint checked;
          for (int home = 0; home < SOCKETS; home++) sockets.config_of[home].hold_writes = groups[group][home];
          for (int home = 0; home < SOCKETS; home++) begin
            if (groups[group][home]) push_full(home_lines[home][group]);
          end
          waited = cycle;
          while (cycle - waited < 300) begin
            bit ready;
            @(posedge clk);
            ready = 1'b1;
            for (int home = 0; home < SOCKETS; home++) begin
              if (groups[group][home] && sockets.home_queue[home].size() != 2) ready = 1'b0;
            end
            if (ready) break;
          end
          if (cycle - waited >= 300) fail($sformatf("wrhold: the wr packets of slice %0d for homes %b never reached their homes", slice, groups[group]));
          checked = model.groups_checked;
          for (int home = 0; home < SOCKETS; home++) sockets.config_of[home].hold_writes = 1'b0;
          drain(1000);
          if (model.groups_checked != checked + 1) begin
            fail($sformatf("wrhold: slice %0d, homes %b: no group of second wr credits returned in one cycle was checked", slice, groups[group]));
          end
        end
      end
      model.order_checks = 1'b0;
      set_apply(6, 24);
      note($sformatf("wrhold: %0d groups of entries closed in one cycle completed in order of their homes", model.groups_checked));
    end

    // Four packets of one slice held at every home and let go together. The
    // homes then close two of the slice's packets a cycle, and the slice
    // returns one completion a cycle, so closed packets wait on every port.
    set_apply(1, 1);
    for (int slice = 0; slice < SLICES; slice++) begin
      line_addr_t home_lines [$];
      longint     waited;
      bit         ready;
      for (int home = 0; home < SOCKETS; home++) begin
        sockets.config_of[home].hold_writes = 1'b1;
        slice_lines(base + 46'hC000 + (line_addr_t'(slice) << 10), slice, home, 4, home_lines);
        foreach (home_lines[index]) push_full(home_lines[index]);
      end
      waited = cycle;
      ready  = 1'b0;
      while (!ready && cycle - waited < 400) begin
        @(posedge clk);
        ready = 1'b1;
        for (int home = 0; home < SOCKETS; home++) begin
          if (sockets.home_queue[home].size() != 8) ready = 1'b0;
        end
      end
      if (!ready) fail($sformatf("wrhold: the four packets of slice %0d for each home never reached their homes", slice));
      for (int home = 0; home < SOCKETS; home++) sockets.config_of[home].hold_writes = 1'b0;
      drain(1000);
    end
    set_apply(6, 24);

    // An incoming snoop held in each slice, and snoops from every port to
    // other lines of the slice waiting behind it
    for (int slice = 0; slice < SLICES; slice++) begin
      line_addr_t held_line [$];
      line_addr_t others [$];
      longint     waited;
      slice_lines(base + 46'h8000 + (line_addr_t'(slice) << 10), slice, 0, 1, held_line);
      slice_lines(base + 46'h8200 + (line_addr_t'(slice) << 10), slice, -1, 20, others);
      sockets.config_of[0].hold_writes = 1'b1;
      push_full(held_line[0]);
      waited = cycle;
      while (!write_began(held_line[0]) && cycle - waited < 300) @(posedge clk);
      void'(sockets.request(1, held_line[0], cycle));
      wait_cycles(12);
      foreach (others[index]) void'(sockets.request(index % SOCKETS, others[index], cycle + index / SOCKETS));
      wait_cycles(150);
      sockets.config_of[0].hold_writes = 1'b0;
      drain(2000);
    end
    check_counters();
  endtask

  // ------------------------------------------------------------------------
  // retry: CNFLT answers that retry the INV, with RET and then REL
  // ------------------------------------------------------------------------
  task automatic test_retry();
    line_addr_t base;
    longint     start;
    base = region(6);
    set_answers(2, 20);
    set_beats(1, 8);
    set_requests(40, 60);
    start = cycle;
    for (int trial = 0; trial < 24; trial++) begin
      line_addr_t line;
      line = base + line_addr_t'(trial);
      sockets.give_line(trial % SOCKETS, line, rng.line());
      void'(sockets.request((trial + 1) % SOCKETS, line, start + 20 * trial));
      if (trial % 3 == 0) void'(sockets.request((trial + 2) % SOCKETS, line, start + 20 * trial + 10));
      push_write(line, random_mask(), rng.line(), start + 20 * trial + 6);
    end
    drain(4000);
    if (sockets.ret_count == 0 || sockets.rel_count == 0) begin
      fail($sformatf("retry: the run gave %0d RET and %0d REL", sockets.ret_count, sockets.rel_count));
    end
    cnflt_rounds(base + 46'h10_0000);
    check_counters();
  endtask

  // ------------------------------------------------------------------------
  // core_reset: a core reset alone in mid-traffic (DR-5, DR-12)
  // ------------------------------------------------------------------------
  task automatic mixed_traffic(line_addr_t base, int count, int owned_percent, int request_percent);
    for (int index = 0; index < count; index++) begin
      line_addr_t line;
      line = base + line_addr_t'(index);
      if (rng.chance(owned_percent)) sockets.give_line(rng.range(0, 3), line, rng.line());
      if (rng.chance(request_percent)) add_trigger(line, ON_ACCEPT, rng.range(0, 80), DO_REQUEST, rng.range(0, 3));
      push_write(line, random_mask(), rng.line());
    end
  endtask

  // A ring read whose core access is under way when rst_n falls must end
  // with status CORE_RESET, or with the right data if it finished first
  task automatic read_across_reset(input int ring_cycles_before, input int low_cycles, input bit must_fail);
    logic [31:0]  request;
    ring_packet_t packet;
    bit           found;
    logic [1:0]   status;
    logic [31:0]  value;
    request = ring_header(1'b0, RING_READ, 4'd0, 2'd0, REG_ID);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = request;
    ring_in_last  = 1'b1;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_last  = 1'b0;
    repeat (ring_cycles_before) @(negedge ring_clk);
    fork
      core_reset(low_cycles);
      begin
        ring_wait(100, packet, found);
        if (!found) fail("no ring response to a read across a core reset");
        else begin
          check_response(request, packet, status, value);
          if (must_fail && status != STATUS_RESET) fail($sformatf("ring read in flight at a core reset answered status %0d", status));
          if (status == STATUS_OK && value !== ID_VALUE) fail($sformatf("ring read across a core reset returned 0x%08h as good data", value));
          if (status != STATUS_OK && status != STATUS_RESET) fail($sformatf("ring read across a core reset answered status %0d", status));
        end
      end
    join
  endtask

  task automatic test_core_reset();
    logic [1:0]  status;
    logic [31:0] value;
    line_addr_t  base;
    base = region(7);
    set_answers(1, 64);
    set_beats(1, 10);
    write_register(REG_HOME, 32'h1);

    // Reset in mid-traffic, with a ring read in flight
    mixed_traffic(base, 400, 30, 15);
    while (accepted_total < 150) @(posedge clk);
    read_across_reset(0, 300, 1'b1);

    // A ring access while the core is held in reset
    fork
      core_reset(400);
      begin
        wait_cycles(40);
        ring_access(RING_READ, REG_LINES, '0, status, value);
        if (status != STATUS_RESET) fail($sformatf("ring read during a core reset answered status %0d", status));
      end
    join
    // The DMA write and the incoming snoop waiting at the ports go first
    void'(sockets.request(2, base + 46'h4000, cycle + 2));
    wait_linked(400);
    wait_core_visible();
    expect_register(REG_HOME, 32'h0, "HOME after a core reset");
    drain(3000);

    // Stale answers: ids that name no entry, and beats with no FWDM
    sockets.inject_answer(1, {2'd1, 6'd63}, KIND_I);
    sockets.inject_answer(2, {2'd0, 6'd0}, KIND_FWDM);
    sockets.inject_beat(2, {2'd0, 6'd0}, 1'b0);
    sockets.inject_beat(2, {2'd0, 6'd0}, 1'b1);
    sockets.inject_answer(3, {2'd3, 6'd5}, KIND_CNFLT);
    wait_cycles(50);
    mixed_traffic(base + 46'h1000, 200, 20, 10);
    for (int index = 0; index < 8; index++) begin
      line_addr_t line;
      line = base + 46'h1000 + line_addr_t'(index * 7);
      if (sockets.holder_of(line) < 0) begin
        add_trigger(line, ON_INV, 0, DO_STALE_BEAT, index % SOCKETS);
      end
    end
    drain(3000);
    wait_core_visible();
    expect_register(REG_ERROR, 32'(sockets.stale_count), "ERROR after stale answers");
    check_counters();
    write_register(REG_ERROR, 32'h0000_FFFF);
    expect_register(REG_ERROR, 32'h0, "ERROR after clearing");

    // Second reset while a read is further along
    mixed_traffic(base + 46'h2000, 300, 30, 15);
    wait_cycles(150);
    read_across_reset(2, 120, 1'b0);
    wait_linked(400);
    wait_core_visible();
    mixed_traffic(base + 46'h3000, 100, 30, 15);
    drain(3000);

    // Third reset with an idle core, the read nearly done
    read_across_reset(4, 60, 1'b0);
    wait_linked(400);
    mixed_traffic(base + 46'h5000, 100, 30, 15);
    drain(3000);

    reset_between_beats(base + 46'h6000);
    wait_core_visible();
    expect_register(REG_ERROR, 32'h0, "ERROR after a reset between forwarded beats");
    check_counters();

    completed_across_reset(base + 46'h10000);
  endtask

  function automatic bit one_beat_sent(line_addr_t line);
    line_state_t state;
    if (!sockets.states.exists(line)) return 1'b0;
    state = sockets.states[line];
    return !state.ordered && state.beats_due == 1;
  endfunction

  // Fourth reset while every entry of every slice holds an FWDM with one of
  // its two beats written. The lines offered from the first cycle after the
  // reset must be tallied from a clean state: each entry waits for both
  // beats of its own FWDM before its write leaves.
  task automatic reset_between_beats(input line_addr_t base);
    line_addr_t lines [SLICES][$];
    longint     waited;
    bit         ready;
    set_answers(1, 8);
    set_beats(1, 4);
    for (int socket = 0; socket < SOCKETS; socket++) begin
      sockets.config_of[socket].gap_min = 2000;
      sockets.config_of[socket].gap_max = 2000;
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      slice_lines(base + (line_addr_t'(slice) << 10), slice, -1, ENTRIES, lines[slice]);
      foreach (lines[slice][index]) begin
        sockets.give_line((slice + index) % SOCKETS, lines[slice][index], rng.line());
        push_write(lines[slice][index], random_mask(), rng.line());
      end
    end

    waited = cycle;
    do begin
      @(posedge clk);
      ready = dma_queue.size() == 0 && !presenting;
      for (int slice = 0; slice < SLICES; slice++) begin
        foreach (lines[slice][index]) begin
          if (!one_beat_sent(lines[slice][index])) ready = 1'b0;
        end
      end
    end while (!ready && cycle - waited < 1500);
    if (!ready) fail("core_reset: the FWDM lines never all had exactly one forwarded beat sent");

    // Past the fabric's stages, so that each first beat is merged
    wait_cycles(24);
    note($sformatf("core_reset: reset while %0d lines wait for their second forwarded beat", SLICES * ENTRIES));
    core_reset(20);

    // Fresh lines of every slice, each forwarded modified, offered from the
    // first cycle after the reset, with the second beat well behind the first
    for (int socket = 0; socket < SOCKETS; socket++) begin
      sockets.config_of[socket].gap_min = 12;
      sockets.config_of[socket].gap_max = 40;
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      slice_lines(base + 46'h8000 + (line_addr_t'(slice) << 10), slice, -1, ENTRIES + 8, lines[slice]);
    end
    for (int index = 0; index < ENTRIES + 8; index++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        sockets.give_line((slice + index + 1) % SOCKETS, lines[slice][index], rng.line());
        push_urgent(lines[slice][index], random_mask(), rng.line(), cycle);
      end
    end
    drain(3000);
    if (sockets.fwdm_count < SLICES * (ENTRIES + 8)) begin
      fail($sformatf("core_reset: %0d FWDM answers after the reset between beats, expected %0d", sockets.fwdm_count, SLICES * (ENTRIES + 8)));
    end
    for (int socket = 0; socket < SOCKETS; socket++) begin
      sockets.config_of[socket].gap_min = -1;
      sockets.config_of[socket].gap_max = -1;
    end
    set_beats(1, 10);
    set_answers(1, 64);
  endtask

  // ------------------------------------------------------------------------
  // Completed writes across a core reset
  // ------------------------------------------------------------------------
  // A reset takes every staged line back to its socket, so a line whose
  // write has completed must have had its REL by then. The socket model
  // fails the run at the reset otherwise, and completion_step for the
  // completions that cpl_ still passes after the fall.

  // rst_n falls after the rising edge that is offset edges after this one
  task automatic reset_after_edge(input int offset, input int low_cycles);
    wait_cycles(offset);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    dma_queue.delete();
    wait_cycles(low_cycles);
    #(period_ns * 0.3);
    rst_n = 1'b1;
  endtask

  // Stops at the rising edge that takes the credit of beat 1 of a watched
  // line, or the last outstanding completion of one
  task automatic wait_watched(input bit on_credit, input int limit, output line_addr_t line, output bit found);
    found = 1'b0;
    line  = '0;
    for (int waited = 0; waited < limit && !found; waited++) begin
      @(posedge clk);
      if (on_credit && closed_at == cycle) begin
        found = 1'b1;
        line  = closed_line;
      end
      if (!on_credit && completed_at == cycle && watched_done.exists(completed_line)) begin
        if (watched_done[completed_line] == cycle) begin
          found = 1'b1;
          line  = completed_line;
        end
      end
    end
  endtask

  function automatic void watch_none();
    watched.delete();
    watched_closed.delete();
    watched_done.delete();
  endfunction

  // Fresh lines, most held modified by a socket and some written twice
  function automatic void owned_burst(line_addr_t base, int count);
    watch_none();
    for (int index = 0; index < count; index++) begin
      line_addr_t line;
      line = base + line_addr_t'(index);
      if (rng.chance(70)) begin
        sockets.give_line(rng.range(0, 3), line, rng.line());
        watched[line] = 1'b1;
      end
      push_write(line, random_mask(), rng.line());
      if (rng.chance(25)) push_write(line, random_mask(), rng.line());
    end
  endfunction

  // Cycles from the credit of beat 1 of each forwarded line to its REL and
  // to its last completion, without a reset. window is the widest span from
  // the credit to the later of the two.
  task automatic rel_timing(input line_addr_t base, output int window);
    int rel_low;
    int rel_high;
    int done_low;
    int done_high;
    int measured;
    owned_burst(base, 96);
    drain(3000);
    rel_low   = 1 << 30;
    rel_high  = -(1 << 30);
    done_low  = 1 << 30;
    done_high = -(1 << 30);
    window    = 0;
    measured  = 0;
    foreach (watched[line]) begin
      int to_rel;
      int to_done;
      if (!watched_closed.exists(line) || !watched_done.exists(line) || !sockets.released_at.exists(line)) begin
        fail($sformatf("core_reset: forwarded line %s has no credit of beat 1, completion or REL", hex_line(line)));
        continue;
      end
      to_rel  = int'(sockets.released_at[line] - watched_closed[line]);
      to_done = int'(watched_done[line] - watched_closed[line]);
      if (to_rel < rel_low) rel_low = to_rel;
      if (to_rel > rel_high) rel_high = to_rel;
      if (to_done < done_low) done_low = to_done;
      if (to_done > done_high) done_high = to_done;
      if (to_rel > window) window = to_rel;
      if (to_done > window) window = to_done;
      measured++;
    end
    note($sformatf("core_reset: %0d forwarded lines, REL %0d to %0d and last completion %0d to %0d cycles after the credit of beat 1",
                   measured, rel_low, rel_high, done_low, done_high));
  endtask

  task automatic reset_after_event(input bit on_credit, input int offset, input string what);
    line_addr_t line;
    bit         found;
    wait_watched(on_credit, 1500, line, found);
    if (!found) fail($sformatf("core_reset: no forwarded line reached its %s (%s)", on_credit ? "credit" : "completion", what));
    else reset_after_edge(offset, 6);
    wait_linked(400);
  endtask

  // The reported case: two writes combined into one entry on a line of home
  // 0 that socket 3 holds, and rst_n falling after the last completion
  task automatic rel_cycle_exact(input line_addr_t line);
    longint     invs;
    longint     answers;
    line_addr_t done;
    bit         found;
    watch_none();
    invs    = sockets.inv_count;
    answers = sockets.fwdm_count;
    sockets.give_line(3, line, rng.line());
    watched[line] = 1'b1;
    push_write(line, random_mask(), rng.line());
    push_write(line, random_mask(), rng.line());
    wait_watched(1'b0, 1000, done, found);
    if (!found) fail($sformatf("core_reset: line %s never completed", hex_line(line)));
    else if (sockets.inv_count != invs + 1 || sockets.fwdm_count != answers + 1) begin
      fail($sformatf("core_reset: the two writes of line %s took %0d INVs and %0d FWDM answers, not one each", hex_line(line),
                     sockets.inv_count - invs, sockets.fwdm_count - answers));
    end
    else begin
      if (watched_closed.exists(line)) begin
        note($sformatf("core_reset: line %s had the credit of beat 1 in cycle %0d and its last completion in cycle %0d", hex_line(line),
                       watched_closed[line], cycle));
      end
      reset_after_edge(0, 6);
    end
    wait_linked(400);
  endtask

  // Socket 3 withholds its snp credits until port 3 holds none, so the REL
  // of its forwarded line waits in the agent. Answers come after 40 cycles
  // or more, by which time the burst's INVs have used up the port's credits.
  task automatic rel_starved(input line_addr_t base, input int offset);
    longint starved_at;
    longint released;
    watch_none();
    set_answers(40, 48);
    sockets.config_of[3].hold_snp_credits = 1'b1;
    sockets.give_line(3, base, rng.line());
    watched[base] = 1'b1;
    push_write(base, random_mask(), rng.line());
    for (int index = 1; index < 24; index++) push_full(base + line_addr_t'(index));
    starved_at = -1;
    released   = -1;
    fork
      begin
        // A reset ends the hold, so the socket grants its initial credits
        for (int waited = 0; waited < 400 && rst_n === 1'b1; waited++) begin
          @(posedge clk);
          if (starved_at < 0 && rst_n === 1'b1 && sockets.link_seen[3] && sockets.snp_count[3] == 0) starved_at = cycle;
        end
        sockets.config_of[3].hold_snp_credits = 1'b0;
        released = cycle;
      end
      reset_after_event(1'b0, offset, $sformatf("port 3 without snp credits, offset %0d", offset));
    join
    set_answers(1, 24);

    // The run is void unless the port ran dry before the line completed
    if (!watched_done.exists(base)) return;
    if (starved_at < 0 || starved_at > watched_done[base]) begin
      fail($sformatf("core_reset: port 3 still held snp credits when line %s completed", hex_line(base)));
    end
    if (sockets.released_at.exists(base)) begin
      if (sockets.released_at[base] < released) fail($sformatf("core_reset: the REL of line %s did not wait for a snp credit", hex_line(base)));
    end
  endtask

  task automatic completed_across_reset(input line_addr_t base);
    int window;
    int last_offset;
    int starved_offsets [7] = '{0, 1, 2, 5, 10, 50, 200};
    set_answers(1, 24);
    note("core_reset: reset after the last completion of two combined writes");
    rel_cycle_exact(base);
    drain(3000);

    // Resets from the credit of beat 1 to past the later of REL and
    // completion, so that rst_n also falls just before a REL leaves
    rel_timing(base + 46'h100, window);
    last_offset = window + 3 > 12 ? window + 3 : 12;
    if (last_offset > 64) last_offset = 64;
    note($sformatf("core_reset: resets 0 to %0d cycles after the credit of beat 1 of a forwarded line", last_offset));
    for (int offset = 0; offset <= last_offset; offset++) begin
      for (int round = 0; round < 3; round++) begin
        owned_burst(base + 46'h1000 + line_addr_t'(64 * (3 * offset + round)), 16);
        reset_after_event(1'b1, offset, $sformatf("offset %0d", offset));
      end
    end
    drain(3000);

    note("core_reset: resets after a completion while port 3 has no snp credit");
    foreach (starved_offsets[index]) begin
      rel_starved(base + 46'h8000 + line_addr_t'(64 * index), starved_offsets[index]);
    end
    watch_none();
    drain(3000);
    set_answers(1, 64);
  endtask

  // ------------------------------------------------------------------------
  // ring_reset: a ring reset alone in mid-traffic
  // ------------------------------------------------------------------------
  task automatic test_ring_reset();
    line_addr_t base;
    base = region(8);
    set_answers(1, 64);
    write_register(REG_HOME, 32'h2);
    mixed_traffic(base, 600, 20, 10);
    while (accepted_total < 100) @(posedge clk);

    // A read in flight when the ring reset begins is never answered
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = ring_header(1'b0, RING_READ, 4'd0, 2'd0, REG_ID);
    ring_in_last  = 1'b1;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_last  = 1'b0;
    @(posedge ring_clk);
    #1.0;
    ring_rst_n = 1'b0;
    repeat (2) @(posedge ring_clk);

    // A packet sent into the ring interface in reset is ignored
    ring_send(ring_header(1'b0, RING_READ, 4'd0, 2'd0, REG_LINES), '0, 1);
    repeat (3) @(posedge ring_clk);
    #1.0;
    ring_rst_n = 1'b1;
    ring_received.delete();

    // Words are taken from the fifth ring edge after the release. A packet
    // that arrives at the second edge is neither taken nor forwarded, and
    // the read that arrives at the fifth is the first access.
    @(posedge ring_clk);
    ring_send(ring_header(1'b0, RING_READ, 4'd1, 2'd0, REG_ID), '0, 1);
    expect_register(REG_HOME, 32'h2, "HOME after a ring reset");
    drain(3000);
    check_counters();
    write_register(REG_HOME, 32'h0);
    if (ring_received.size() != 0) fail($sformatf("%0d ring packets arrived unasked", ring_received.size()));
  endtask

  // ------------------------------------------------------------------------
  // credits: credits held at zero, the fewest credits, link levels (DR-5)
  // ------------------------------------------------------------------------
  task automatic test_credits();
    line_addr_t base;
    base = region(9);
    set_answers(1, 40);

    // No credit from any socket: nothing may leave on snp, wr or isr
    for (int socket = 0; socket < SOCKETS; socket++) sockets.config_of[socket].hold_credits = 1'b1;
    core_reset(10);
    wait_cycles(10);
    mixed_traffic(base, 80, 30, 20);
    wait_cycles(300);
    if (model.completions != 0) fail("credits: a write completed although no socket granted a credit");
    if (model.lines_accepted == 0) fail("credits: no line was taken while the sockets held their credits back");
    for (int socket = 0; socket < SOCKETS; socket++) sockets.config_of[socket].hold_credits = 1'b0;
    drain(3000);

    // The fewest credits that a socket may grant
    for (int socket = 0; socket < SOCKETS; socket++) begin
      sockets.config_of[socket].snp_credits = 4;
      sockets.config_of[socket].wr_credits  = 4;
      sockets.config_of[socket].isr_credits = 4;
    end
    core_reset(10);
    wait_linked(400);
    mixed_traffic(base + 46'h1000, 200, 30, 15);
    drain(3000);

    // Sockets leave reset before the agent
    socket_delay = '{default: 0};
    core_reset(10);
    mixed_traffic(base + 46'h2000, 100, 30, 15);
    drain(3000);

    // Sockets leave reset after the agent, each at its own time
    socket_delay = '{60, 5, 90, 30};
    core_reset(10);
    mixed_traffic(base + 46'h3000, 100, 30, 15);
    drain(3000);
    socket_delay = '{default: 2};
    wait_core_visible();
    check_counters();
  endtask

  // ------------------------------------------------------------------------
  // registers: every register, bad address, busy, hops, RW1C
  // ------------------------------------------------------------------------
  // A request that is not read or write, or a write without its data word,
  // is answered bad address with a header alone
  task automatic expect_bad(input logic [31:0] request, input int words, input string what);
    ring_packet_t packet;
    bit           found;
    ring_send(request, 32'h5555_AAAA, words);
    ring_wait(200, packet, found);
    if (!found) fail($sformatf("no ring response to %s", what));
    else if (packet.words[0] !== {1'b1, request[30:25], STATUS_BAD, packet.words[0][22:16], request[15:0]} || packet.count != 1) begin
      fail($sformatf("%s answered 0x%08h (%0d words), not bad address with a header alone", what, packet.words[0], packet.count));
    end
  endtask

  // A packet for another agent leaves three ring cycles after it arrived
  task automatic expect_forwarded(input logic [31:0] header, input logic [31:0] data, input int words, input logic [31:0] expected);
    ring_packet_t packet;
    bit           found;
    longint       sent;
    sent = ring_cycle + 1;
    ring_send(header, data, words);
    ring_wait(100, packet, found);
    if (!found || packet.count != words || packet.words[0] !== expected || (words == 2 && packet.words[1] !== data)) begin
      fail($sformatf("packet 0x%08h for another agent came out as 0x%08h 0x%08h (%0d words)", header,
                     packet.words[0], packet.words[1], packet.count));
    end
    else if (packet.start - sent > 4) begin
      fail($sformatf("packet 0x%08h for another agent left %0d ring cycles after it arrived", header, packet.start - sent - 1));
    end
  endtask

  task automatic test_registers();
    logic [1:0]   status;
    logic [31:0]  value;
    line_addr_t   base;
    ring_packet_t packet;
    bit           found;
    logic [31:0]  request;
    longint       taken_second;
    base = region(10);

    // Reset values
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_HOME, 32'h0, "HOME");
    expect_register(REG_ERROR, 32'h0, "ERROR");
    expect_register(REG_LINES, 32'h0, "LINES");
    expect_register(REG_COMPLETIONS, 32'h0, "COMPLETIONS");
    expect_register(REG_RETRIES, 32'h0, "RETRIES");
    expect_register(REG_CONFLICTS, 32'h0, "CONFLICTS");
    expect_register(REG_COMBINES, 32'h0, "COMBINES");

    // Bad addresses and malformed requests
    for (int index = 0; index < 4; index++) begin
      logic [15:0] address;
      address = index == 0 ? 16'h20 : index == 1 ? 16'h02 : index == 2 ? 16'h100 : 16'hFFFC;
      ring_access(RING_READ, address, '0, status, value);
      if (status != STATUS_BAD) fail($sformatf("read of 0x%04h answered status %0d, not bad address", address, status));
    end
    ring_access(RING_WRITE, 16'h24, 32'h1234_5678, status, value);
    if (status != STATUS_BAD) fail($sformatf("write of 0x0024 answered status %0d, not bad address", status));
    expect_bad(ring_header(1'b0, 2'd0, 4'd0, 2'd0, REG_ID), 1, "a request with op 0");
    expect_bad(ring_header(1'b0, 2'd3, 4'd0, 2'd0, REG_HOME), 2, "a request with op 3");
    expect_bad(ring_header(1'b0, RING_WRITE, 4'd0, 2'd0, REG_HOME), 1, "a write without its data word");
    expect_register(REG_HOME, 32'h0, "HOME after a write without data");

    // Read-only registers ignore writes and answer OK
    ring_access(RING_WRITE, REG_LINES, 32'h1234_5678, status, value);
    if (status != STATUS_OK) fail($sformatf("write of LINES answered status %0d, not OK", status));
    expect_register(REG_LINES, 32'h0, "LINES after a write");
    ring_access(RING_WRITE, REG_ID, 32'h0, status, value);
    if (status != STATUS_OK) fail($sformatf("write of ID answered status %0d, not OK", status));
    expect_register(REG_ID, ID_VALUE, "ID after a write");

    // HOME selects the home socket
    write_register(REG_HOME, 32'h2);
    expect_register(REG_HOME, 32'h2, "HOME");
    for (int index = 0; index < 32; index++) push_full(base + line_addr_t'(index));
    drain(2000);
    write_register(REG_HOME, 32'h0000_0700);
    expect_register(REG_HOME, 32'h0000_0700, "HOME");
    for (int index = 0; index < 16; index++) push_full(base + line_addr_t'(64 + index));
    drain(2000);
    write_register(REG_HOME, 32'hFFFF_FFFF);
    expect_register(REG_HOME, HOME_FIELDS, "HOME after writing all ones");
    write_register(REG_HOME, 32'h0);

    // Events for the counters and the error status
    set_requests(40, 60);
    for (int index = 0; index < 8; index++) begin
      line_addr_t line;
      line = base + line_addr_t'(128 + index);
      sockets.give_line(index % SOCKETS, line, rng.line());
      void'(sockets.request((index + 1) % SOCKETS, line, cycle + 4 * index));
      push_write(line, random_mask(), rng.line(), cycle + 4 * index + 6);
      push_write(line, random_mask(), rng.line(), cycle + 4 * index + 6);
    end
    drain(3000);
    set_requests(2, 8);
    mixed_traffic(base + 46'h1000, 64, 30, 20);
    drain(3000);

    // Dropped answers: no entry, a second answer to one INV, a beat with no FWDM
    sockets.inject_answer(0, {2'd2, 6'd62}, KIND_I);
    sockets.inject_beat(3, {2'd1, 6'd61}, 1'b1);
    set_answers(4, 4);
    sockets.config_of[2].answer_min = 20;
    sockets.config_of[2].answer_max = 20;
    for (int index = 0; index < 4; index++) begin
      line_addr_t line;
      line = base + line_addr_t'(192 + index);
      add_trigger(line, ON_INV, 8, DO_SECOND_ANSWER, index == 2 ? 0 : index);
      push_full(line);
    end
    drain(3000);
    set_answers(1, 64);
    check_counters();
    expect_register(REG_ERROR, 32'(sockets.stale_count), "ERROR");

    // An answer of the reserved kind is taken as I. Whether it also adds to
    // STALE is not settled yet, so both counts are accepted.
    sockets.config_of[1].reserved_answers = 1;
    for (int index = 0; index < 8; index++) push_full(base + line_addr_t'(256 + index));
    drain(3000);
    if (sockets.reserved_count == 0) fail("registers: no answer of the reserved kind was sent");
    read_register(REG_ERROR, value);
    if (value !== 32'(sockets.stale_count) && value !== 32'(sockets.stale_count + sockets.reserved_count)) begin
      fail($sformatf("register ERROR reads 0x%08h after %0d dropped answers and %0d of the reserved kind", value,
                     sockets.stale_count, sockets.reserved_count));
    end

    // RW1C
    write_register(REG_ERROR, 32'h0);
    expect_register(REG_ERROR, value, "ERROR after writing 0");
    write_register(REG_ERROR, 32'h0000_0001);
    expect_register(REG_ERROR, value & ~32'h1, "ERROR after clearing bit 0");
    write_register(REG_ERROR, 32'hFFFF_FFFF);
    expect_register(REG_ERROR, 32'h0, "ERROR after clearing the count");

    // Busy from the cycle a request is taken until its response has left
    begin
      ring_packet_t first_answer;
      ring_packet_t second_answer;
      bit           have_first;
      bit           have_second;
      request = ring_header(1'b0, RING_READ, 4'd0, 2'd0, REG_ID);
      ring_send(request, '0, 1);
      taken_second = ring_cycle + 2;
      ring_send(ring_header(1'b0, RING_READ, 4'd0, 2'd0, REG_HOME), '0, 1);
      have_first  = 1'b0;
      have_second = 1'b0;
      for (int answer = 0; answer < 2; answer++) begin
        ring_wait(200, packet, found);
        if (!found) break;
        if (packet.words[0][15:0] == REG_ID) begin
          first_answer = packet;
          have_first   = 1'b1;
        end
        else begin
          second_answer = packet;
          have_second   = 1'b1;
        end
      end
      if (!have_first || !have_second) fail("no ring response to one of two back-to-back requests");
      else begin
        check_response(request, first_answer, status, value);
        if (status != STATUS_OK || value !== ID_VALUE) fail($sformatf("first of two requests answered status %0d value 0x%08h", status, value));
        check_response(ring_header(1'b0, RING_READ, 4'd0, 2'd0, REG_HOME), second_answer, status, value);
        if (taken_second + 1 < first_answer.start && status != STATUS_BUSY) begin
          fail($sformatf("request taken at ring cycle %0d, before the response to another left at %0d, answered status %0d, not busy",
                         taken_second, first_answer.start, status));
        end
        if (taken_second > first_answer.start + first_answer.count + 1 && status != STATUS_OK) begin
          fail($sformatf("request taken at ring cycle %0d, after the response to another left at %0d, answered status %0d",
                         taken_second, first_answer.start, status));
        end
      end
    end

    // Packets for other agents pass with hop lowered, responses unchanged
    expect_forwarded(ring_header(1'b0, RING_READ, 4'd2, 2'd0, REG_LINES), '0, 1, ring_header(1'b0, RING_READ, 4'd1, 2'd0, REG_LINES));
    expect_forwarded(ring_header(1'b0, RING_WRITE, 4'd1, 2'd0, REG_HOME), 32'hCAFE_F00D, 2, ring_header(1'b0, RING_WRITE, 4'd0, 2'd0, REG_HOME));
    expect_forwarded(ring_header(1'b1, RING_READ, 4'd3, STATUS_RESET, REG_COMBINES), 32'h0BAD_0BAD, 2,
                     ring_header(1'b1, RING_READ, 4'd3, STATUS_RESET, REG_COMBINES));
    expect_forwarded(ring_header(1'b1, RING_WRITE, 4'd0, STATUS_OK, REG_HOME), '0, 1, ring_header(1'b1, RING_WRITE, 4'd0, STATUS_OK, REG_HOME));
    expect_register(REG_HOME, 32'h0, "HOME after a write for another agent");

    // The agent's own response goes out between forwarded packets
    request = ring_header(1'b0, RING_READ, 4'd0, 2'd0, REG_ID);
    ring_send(request, '0, 1);
    ring_send(ring_header(1'b0, RING_WRITE, 4'd1, 2'd0, REG_ERROR), 32'h1111_2222, 2);
    ring_send(ring_header(1'b0, RING_READ, 4'd4, 2'd0, REG_ERROR), '0, 1);
    for (int answer = 0; answer < 3; answer++) begin
      ring_wait(200, packet, found);
      if (!found) begin
        fail("a response or a forwarded packet was lost");
        break;
      end
      if (packet.words[0][31]) begin
        check_response(request, packet, status, value);
        if (status != STATUS_OK || value !== ID_VALUE) fail($sformatf("read beside forwarded packets answered status %0d value 0x%08h", status, value));
      end
      else if (packet.words[0][30:29] == RING_WRITE) begin
        if (packet.count != 2 || packet.words[0] !== ring_header(1'b0, RING_WRITE, 4'd0, 2'd0, REG_ERROR) || packet.words[1] !== 32'h1111_2222) begin
          fail($sformatf("forwarded write came out as 0x%08h 0x%08h (%0d words)", packet.words[0], packet.words[1], packet.count));
        end
      end
      else if (packet.count != 1 || packet.words[0] !== ring_header(1'b0, RING_READ, 4'd3, 2'd0, REG_ERROR)) begin
        fail($sformatf("forwarded read came out as 0x%08h (%0d words)", packet.words[0], packet.count));
      end
    end
    check_counters();
  endtask

  // ------------------------------------------------------------------------
  // ring_forward: forwarded packets beside the agent's own answers
  // ------------------------------------------------------------------------
  // Idle ring cycles after each request to the agent in the dense stream.
  // A read's answer is a word longer than its request and the ring has no
  // back-pressure, so the master leaves one idle cycle more than the two
  // between packets.
  localparam int          RING_REQUEST_GAP   = 3;
  // Forwarding latency in ring cycles: alone, and with one answer inserted
  // ahead of the word
  localparam int          RING_LATENCY_PLAIN = 3;
  localparam int          RING_LATENCY_LIMIT = 7;
  localparam logic [15:0] REG_NONE           = 16'h40;

  typedef struct {
    bit          valid;
    logic [31:0] data;
    logic        last;
  } ring_slot_t;

  // Packet with the edge of each word
  typedef struct {
    logic [31:0] words [2];
    longint      at [2];
    int          count;
  } ring_timed_t;

  ring_slot_t ring_slots [$];
  int         ring_serial      = 0;
  int         ring_request_gap = RING_REQUEST_GAP;

  function automatic void ring_idle(int count);
    repeat (count) ring_slots.push_back('{valid: 1'b0, data: '0, last: 1'b0});
  endfunction

  function automatic void ring_packet(logic [31:0] header, logic [31:0] data, int count, int idle);
    ring_slots.push_back('{valid: 1'b1, data: header, last: count == 1});
    if (count == 2) ring_slots.push_back('{valid: 1'b1, data: data, last: 1'b1});
    ring_idle(idle);
  endfunction

  // A packet of another agent carries its serial number in the address
  // field, so each can be told apart. A hop of 0 draws one.
  function automatic void ring_other(bit response, int count, int hop, int idle);
    logic [1:0]  op;
    logic [1:0]  status;
    logic [31:0] header;
    op     = (count == 2) == response ? RING_READ : RING_WRITE;
    status = response ? 2'(rng.range(0, 3)) : 2'd0;
    if (hop == 0) hop = rng.range(1, 15);
    header = {response, op, 4'(hop), status, 7'(rng.range(0, 127)), 16'(ring_serial)};
    ring_packet(header, {4'h5, 12'(ring_serial), 16'hFFFF}, count, idle);
    ring_serial++;
  endfunction

  function automatic void ring_own(logic [1:0] op, logic [15:0] address, int idle);
    ring_packet(ring_header(1'b0, op, 4'd0, 2'd0, address), 32'h0, op == RING_WRITE ? 2 : 1, idle);
  endfunction

  // Drive one slot a ring cycle. A word is noted by the rising edge that
  // starts its cycle on ring_in, as ring_out words are by the edge that
  // launches them, so a forwarded word leaves RING_LATENCY_PLAIN edges later.
  task automatic ring_play(output ring_word_t sent [$]);
    sent.delete();
    foreach (ring_slots[index]) begin
      @(negedge ring_clk);
      ring_in_valid = ring_slots[index].valid;
      ring_in_data  = ring_slots[index].data;
      ring_in_last  = ring_slots[index].last;
      if (ring_slots[index].valid) sent.push_back('{at: ring_edges, data: ring_slots[index].data, last: ring_slots[index].last});
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    ring_in_last  = 1'b0;
    ring_slots.delete();
  endtask

  function automatic void ring_group(string name, ring_word_t words [$], bit whole, output ring_timed_t packets [$]);
    ring_timed_t building;
    packets.delete();
    building.count = 0;
    foreach (words[index]) begin
      if (building.count < 2) begin
        building.words[building.count] = words[index].data;
        building.at[building.count]    = words[index].at;
      end
      if (whole && building.count != 0 && words[index].at != words[index - 1].at + 1) begin
        fail($sformatf("%s: %0d idle ring cycles between words %0d and %0d of packet 0x%08h on ring_out", name,
                       words[index].at - words[index - 1].at - 1, building.count - 1, building.count, building.words[0]));
      end
      building.count++;
      if (words[index].last) begin
        packets.push_back(building);
        building.count = 0;
      end
    end
    if (building.count != 0) fail($sformatf("%s: packet 0x%08h on ring_out has no last word", name, building.words[0]));
  endfunction

  function automatic logic [31:0] ring_register_value(logic [15:0] address);
    return address == REG_ID ? ID_VALUE : home_register;
  endfunction

  // Every forwarded packet leaves ring_out once, whole, unaltered but for
  // the hop and in order, and every request to the agent is answered. The
  // latency is bounded by limit unless it is negative.
  function automatic void ring_score(string name, ring_word_t sent [$], ring_word_t seen [$], int limit, output int worst);
    ring_timed_t inputs [$];
    ring_timed_t outputs [$];
    ring_timed_t expected [$];
    ring_timed_t requests [$];
    ring_timed_t answers [$];
    int          answer_of [$];
    int          next;
    int          words_checked;
    worst         = 0;
    words_checked = 0;
    ring_group(name, sent, 1'b0, inputs);
    ring_group(name, seen, 1'b1, outputs);

    // Expected forwarded packets and the requests to the agent
    foreach (inputs[index]) begin
      ring_timed_t packet;
      packet = inputs[index];
      if (!packet.words[0][31] && packet.words[0][28:25] == 4'd0) requests.push_back(packet);
      else begin
        if (!packet.words[0][31]) packet.words[0][28:25] = packet.words[0][28:25] - 4'd1;
        expected.push_back(packet);
      end
    end

    // Forwarded packets in order; the agent's answers have resp set and hop 0
    next = 0;
    foreach (outputs[index]) begin
      ring_timed_t packet;
      int          found;
      packet = outputs[index];
      if (packet.words[0][31] && packet.words[0][28:25] == 4'd0) begin
        answers.push_back(packet);
        continue;
      end
      found = -1;
      for (int position = next; position < expected.size(); position++) begin
        if (expected[position].words[0] === packet.words[0]) begin
          found = position;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("%s: ring_out packet 0x%08h (%0d words) in ring cycle %0d is no forwarded packet, or is out of order or repeated",
                       name, packet.words[0], packet.count, packet.at[0]));
        continue;
      end
      for (int position = next; position < found; position++) begin
        fail($sformatf("%s: packet 0x%08h of another agent, on ring_in in ring cycle %0d, never left ring_out in its place", name,
                       expected[position].words[0], expected[position].at[0]));
      end
      next = found + 1;
      if (packet.count != expected[found].count || (packet.count == 2 && packet.words[1] !== expected[found].words[1])) begin
        fail($sformatf("%s: packet 0x%08h of another agent left as %0d words (second 0x%08h), sent as %0d (0x%08h)", name,
                       packet.words[0], packet.count, packet.words[1], expected[found].count, expected[found].words[1]));
      end
      for (int word = 0; word < packet.count && word < expected[found].count; word++) begin
        int latency;
        latency = int'(packet.at[word] - expected[found].at[word]);
        words_checked++;
        if (latency > worst) worst = latency;
        if (limit >= 0 && latency > limit) begin
          fail($sformatf("%s: word %0d of packet 0x%08h left ring_out %0d ring cycles after it arrived, more than %0d", name, word,
                         packet.words[0], latency, limit));
        end
      end
    end
    for (int position = next; position < expected.size(); position++) begin
      fail($sformatf("%s: packet 0x%08h of another agent, on ring_in in ring cycle %0d, never left ring_out", name, expected[position].words[0],
                     expected[position].at[0]));
    end
    if (words_checked == 0 && expected.size() != 0) fail($sformatf("%s: no forwarded word was timed", name));

    // Each answer goes to the oldest request of its operation and address
    // that it can follow, because the order of the answers is free
    if (answers.size() != requests.size()) fail($sformatf("%s: %0d requests to the agent, %0d answers", name, requests.size(), answers.size()));
    foreach (requests[index]) answer_of.push_back(-1);
    foreach (answers[index]) begin
      int matched;
      matched = -1;
      foreach (requests[position]) begin
        if (answer_of[position] < 0 && requests[position].words[0][30:29] == answers[index].words[0][30:29] &&
            requests[position].words[0][15:0] == answers[index].words[0][15:0] &&
            requests[position].at[requests[position].count - 1] < answers[index].at[0]) begin
          matched = position;
          break;
        end
      end
      if (matched < 0) fail($sformatf("%s: answer 0x%08h in ring cycle %0d follows no request to the agent", name, answers[index].words[0],
                                      answers[index].at[0]));
      else answer_of[matched] = index;
    end

    foreach (requests[index]) begin
      ring_timed_t request;
      ring_timed_t answer;
      logic [1:0]  status;
      longint      taken;
      bit          quiet;
      request = requests[index];
      taken   = request.at[request.count - 1] + 1;
      if (answer_of[index] < 0) begin
        fail($sformatf("%s: request 0x%08h to the agent, taken in ring cycle %0d, was never answered", name, request.words[0], taken));
        continue;
      end
      answer = answers[answer_of[index]];
      status = answer.words[0][24:23];
      if (answer.words[0][30:25] !== request.words[0][30:25]) begin
        fail($sformatf("%s: answer 0x%08h does not carry the op and hop of request 0x%08h", name, answer.words[0], request.words[0]));
      end
      if (answer.count != (request.words[0][30:29] == RING_READ ? 2 : 1)) begin
        fail($sformatf("%s: answer 0x%08h to request 0x%08h has %0d words", name, answer.words[0], request.words[0], answer.count));
      end
      else if (request.words[0][30:29] == RING_READ) begin
        logic [31:0] value;
        value = status == STATUS_OK ? ring_register_value(request.words[0][15:0]) : 32'h0;
        if (answer.words[1] !== value) begin
          fail($sformatf("%s: read of 0x%02h answered status %0d with data 0x%08h, not 0x%08h", name, request.words[0][15:0], status,
                         answer.words[1], value));
        end
      end
      if (status != STATUS_BUSY && status != (request.words[0][15:0] == REG_NONE ? STATUS_BAD : STATUS_OK)) begin
        fail($sformatf("%s: request 0x%08h answered status %0d", name, request.words[0], status));
      end

      // Busy while another request is answered, not once every earlier
      // answer has left
      quiet = 1'b1;
      foreach (requests[other]) begin
        ring_timed_t earlier;
        longint      earlier_taken;
        if (other == index || answer_of[other] < 0) continue;
        earlier       = answers[answer_of[other]];
        earlier_taken = requests[other].at[requests[other].count - 1] + 1;
        if (earlier_taken >= taken) continue;
        if (earlier.at[0] + longint'(earlier.count) + 1 >= taken) quiet = 1'b0;
        if (earlier.words[0][24:23] != STATUS_BUSY && taken + 1 < earlier.at[0] && status != STATUS_BUSY) begin
          fail($sformatf("%s: request 0x%08h taken in ring cycle %0d, before the answer to request 0x%08h left at %0d, answered status %0d, not busy",
                         name, request.words[0], taken, requests[other].words[0], earlier.at[0], status));
        end
      end
      if (quiet && status == STATUS_BUSY) begin
        fail($sformatf("%s: request 0x%08h taken in ring cycle %0d, with no other answer pending, answered busy", name, request.words[0], taken));
      end
    end
    note($sformatf("%s: %0d forwarded packets, %0d requests to the agent, worst forwarding latency %0d ring cycles", name,
                   expected.size(), requests.size(), worst));
  endfunction

  // Play the slots, let ring_out settle and judge what left
  task automatic ring_segment(input string name, input int limit, output int worst);
    ring_word_t sent [$];
    ring_out_words.delete();
    ring_logging = 1'b1;
    ring_play(sent);
    repeat (40) @(negedge ring_clk);
    ring_logging = 1'b0;
    ring_score(name, sent, ring_out_words, limit, worst);
    ring_out_words.delete();
    ring_received.delete();
  endtask

  task automatic test_ring_forward();
    int worst_plain;
    int worst_burst;
    int worst_dense;
    void'($value$plusargs("ring_request_gap=%d", ring_request_gap));
    ring_received.delete();

    // Other agents' packets alone
    for (int index = 0; index < 16; index++) ring_other(index % 3 == 1, 1 + index % 2, 0, 2 + index % 3);
    ring_idle(4);
    ring_segment("ring_forward plain", RING_LATENCY_PLAIN, worst_plain);

    // Four reads to the agent two idle cycles apart, then a packet of
    // another agent: first one word of hop 1, then longer packets
    for (int round = 0; round < 6; round++) begin
      ring_idle(round);
      ring_own(RING_READ, REG_ID, 2);
      repeat (3) ring_own(RING_READ, REG_HOME, 2);
      case (round)
        0, 1, 2: ring_other(1'b0, 1, 1, 2);
        3:       ring_other(1'b0, 2, 1, 2);
        default: ring_other(1'b1, 2, 0, 2);
      endcase
      if (round >= 4) repeat (4) ring_other(round == 5, 2, 0, 2);
      ring_idle(30);
    end
    ring_segment("ring_forward burst", -1, worst_burst);

    // Two-word packets of other agents two idle cycles apart, with a read
    // to the agent in place of every ninth
    for (int round = 0; round < 3; round++) begin
      for (int index = 0; index < 81; index++) begin
        if (index % 9 == 3 * round + 2) ring_own(RING_READ, index % 27 < 9 ? REG_ID : index % 27 < 18 ? REG_HOME : REG_NONE, ring_request_gap);
        else ring_other(round == 0 ? 1'b0 : round == 1 ? 1'b1 : rng.chance(50), 2, 0, 2);
      end
      ring_idle(30);
    end
    ring_segment("ring_forward dense", RING_LATENCY_LIMIT, worst_dense);

    $display("FIGURE ring_latency_cycles %0d", worst_plain > worst_dense ? worst_plain : worst_dense);
    $display("FIGURE ring_burst_latency_cycles %0d", worst_burst);
  endtask

  // ------------------------------------------------------------------------
  // random: random line addresses, then mixed random traffic
  // ------------------------------------------------------------------------
  task automatic test_random();
    line_addr_t base;
    set_answers(1, 64);
    for (int index = 0; index < 1800; index++) push_full(line_addr_t'({rng.next(), rng.next()}));
    measure_rate(300, 1200, "random_rate_pct");
    drain(3000);

    base = region(11);
    set_beats(1, 30);
    set_apply(1, 10);
    set_requests(2, 30);
    for (int socket = 0; socket < SOCKETS; socket++) sockets.config_of[socket].beats_reversed = socket % 2;
    cpl_ready_percent = 70;
    dma_gap_percent = 10;
    for (int index = 0; index < 1200; index++) begin
      line_addr_t line;
      line = base + line_addr_t'(rng.range(0, 47));
      if (sockets.holder_of(line) < 0 && model.pending_writes(line) == 0 && rng.chance(30)) begin
        sockets.give_line(rng.range(0, 3), line, rng.line());
      end
      if (rng.chance(15)) add_trigger(line, ON_ACCEPT, rng.range(0, 80), DO_REQUEST, rng.range(0, 3));
      push_write(line, random_mask(1'b1), rng.line());
    end
    drain(4000);
    cpl_ready_percent = 100;
    dma_gap_percent = 0;
    check_counters();
  endtask

  // ------------------------------------------------------------------------
  // onehome: one home socket, then every answer at 64 cycles
  // ------------------------------------------------------------------------
  task automatic test_onehome();
    set_answers(1, 64);
    write_register(REG_HOME, 32'h0000_0500);
    push_streams(region(12), 4, 1200);
    measure_rate(200, 800, "onehome_rate_pct");
    drain(3000);
    write_register(REG_HOME, 32'h0);

    set_answers(64, 64);
    push_streams(region(13), 4, 1600);
    measure_rate(400, 900, "answer64_rate_pct");
    drain(3000);
  endtask

  // ------------------------------------------------------------------------
  // Slice entries after a run
  // ------------------------------------------------------------------------
  // Fresh lines of one slice, and of one home under the reset interleave
  function automatic void slice_lines(line_addr_t base, int slice, int home, int count, output line_addr_t lines [$]);
    lines.delete();
    for (line_addr_t line = base; lines.size() < count; line++) begin
      if (slice_hash(line) == 2'(slice) && (home < 0 || line[1:0] == 2'(home))) lines.push_back(line);
    end
  endfunction

  function automatic bit write_began(line_addr_t line);
    line_state_t state;
    if (!sockets.states.exists(line)) return 1'b0;
    state = sockets.states[line];
    return !state.ordered && state.written >= 0;
  endfunction

  function automatic int snooped_lines(line_addr_t lines [$]);
    int count;
    count = 0;
    foreach (lines[index]) begin
      if (sockets.active_id(lines[index]) >= 0) count++;
    end
    return count;
  endfunction

  // With every answer held, each slice takes exactly ENTRIES new lines into
  // SNOOP, and one more waits. Two rounds, so that an entry that the first
  // round used and never freed is missed in the second.
  task automatic check_entries();
    line_addr_t lines [SLICES][$];
    int         seen [SLICES];
    int         last_total;
    longint     stable_since;
    longint     base_total;
    for (int round = 0; round < 2; round++) begin
      for (int slice = 0; slice < SLICES; slice++) slice_lines(region(16) + (line_addr_t'(round) << 16), slice, -1, ENTRIES + 1, lines[slice]);
      for (int socket = 0; socket < SOCKETS; socket++) sockets.config_of[socket].hold_answers = 1'b1;
      base_total = accepted_total;
      for (int index = 0; index <= ENTRIES; index++) begin
        for (int slice = 0; slice < SLICES; slice++) push_full(lines[slice][index]);
      end
      last_total   = -1;
      stable_since = cycle;
      while (cycle - stable_since < 64 && cycle < cycle_limit) begin
        int total;
        wait_cycles(8);
        total = 0;
        foreach (lines[slice]) total += snooped_lines(lines[slice]);
        if (total != last_total || accepted_total < base_total + SLICES * (ENTRIES + 1)) begin
          last_total   = total;
          stable_since = cycle;
        end
      end
      for (int slice = 0; slice < SLICES; slice++) begin
        seen[slice] = snooped_lines(lines[slice]);
        if (seen[slice] != ENTRIES) begin
          fail($sformatf("entries: slice %0d took %0d of %0d new lines into SNOOP with every answer held, not %0d (round %0d)",
                         slice, seen[slice], ENTRIES + 1, ENTRIES, round));
        end
      end
      for (int socket = 0; socket < SOCKETS; socket++) sockets.config_of[socket].hold_answers = 1'b0;
      drain(3000);
    end
  endtask

  // ------------------------------------------------------------------------
  // Every entry number
  // ------------------------------------------------------------------------
  // Entry number of a line's active entry, from the snp_id of its INV
  function automatic int entry_of(line_addr_t line);
    int id;
    id = sockets.active_id(line);
    return id < 0 ? -1 : id % 64;
  endfunction

  function automatic bit line_open(line_addr_t line);
    for (int tag = 0; tag < 256; tag++) begin
      if (model.tags[tag].busy && model.tags[tag].line == line) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void hold_lines(line_addr_t lines [$], bit hold);
    foreach (lines[index]) begin
      if (hold) sockets.held_lines[lines[index]] = 1'b1;
      else sockets.held_lines.delete(lines[index]);
    end
  endfunction

  task automatic wait_taken(input int limit, input string what);
    longint waited;
    waited = cycle;
    while (dma_queue.size() != 0 || dma_urgent.size() != 0 || presenting || triggers.size() != 0) begin
      if (cycle - waited >= limit) begin
        fail($sformatf("%s: writes still queued after %0d cycles", what, limit));
        return;
      end
      @(posedge clk);
    end
    wait_cycles(8);
  endtask

  task automatic wait_snooped(input line_addr_t lines [$], input int limit, input string what);
    longint waited;
    waited = cycle;
    while (snooped_lines(lines) != lines.size()) begin
      if (cycle - waited >= limit) begin
        fail($sformatf("%s: %0d of %0d lines showed their INV within %0d cycles", what, snooped_lines(lines), lines.size(), limit));
        return;
      end
      @(posedge clk);
    end
  endtask

  task automatic wait_closed(input line_addr_t lines [$], input int limit, input string what);
    longint waited;
    waited = cycle;
    foreach (lines[index]) begin
      while (line_open(lines[index])) begin
        if (cycle - waited >= limit) begin
          fail($sformatf("%s: a write to line %s never completed", what, hex_line(lines[index])));
          sockets.report_busy();
          return;
        end
        @(posedge clk);
      end
    end
  endtask

  // ENTRIES fresh lines of each slice, each with its answers held, so that
  // every entry of every slice is taken and stays in SNOOP
  task automatic take_every_entry(input line_addr_t base, output line_addr_t lines [SLICES][$], output line_addr_t all [$]);
    all.delete();
    for (int slice = 0; slice < SLICES; slice++) begin
      slice_lines(base + (line_addr_t'(slice) << 12), slice, -1, ENTRIES, lines[slice]);
      foreach (lines[slice][index]) all.push_back(lines[slice][index]);
    end
    hold_lines(all, 1'b1);
    for (int index = 0; index < ENTRIES; index++) begin
      for (int slice = 0; slice < SLICES; slice++) push_full(lines[slice][index]);
    end
    wait_taken(1000, "entries");
    wait_snooped(all, 1000, "entries");
  endtask

  // One entry of each slice is left alone in its tracker in each round, so
  // that the rounds cover every entry number. Before that, the entries of
  // the round hold one, two or three tags, by entry number.
  task automatic entry_rounds(input line_addr_t base);
    for (int round = 0; round < ENTRIES / SLICES; round++) begin
      line_addr_t lines [SLICES][$];
      line_addr_t all [$];
      line_addr_t released [$];
      line_addr_t kept [$];
      take_every_entry(base + (line_addr_t'(round) << 16), lines, all);

      for (int slice = 0; slice < SLICES; slice++) begin
        foreach (lines[slice][index]) begin
          int entry;
          entry = entry_of(lines[slice][index]);
          repeat ((entry + round) % 4 == 3 ? 0 : (entry + round) % 4) push_write(lines[slice][index], random_mask(), rng.line());
          if (entry == SLICES * round + slice) kept.push_back(lines[slice][index]);
          else released.push_back(lines[slice][index]);
        end
      end
      if (kept.size() != SLICES) fail($sformatf("entries: %0d of %0d slices showed entry %0d to %0d in snp_id", kept.size(), SLICES,
                                                SLICES * round, SLICES * round + SLICES - 1));
      wait_taken(1000, "entries");
      hold_lines(released, 1'b0);
      wait_closed(released, 2000, "entries");

      // Four more writes fill the tags of the entry left and chain a new
      // entry behind it
      foreach (kept[index]) repeat (4) push_write(kept[index], random_mask(), rng.line());
      wait_taken(1000, "entries");
      hold_lines(kept, 1'b0);
      drain(1000);
    end
  endtask

  // A write chained behind an entry that is freed near the cycle in which
  // the write's fill ends. The delay after the entry's first wr beat is
  // swept over a window that holds that cycle. Each pass frees eight more
  // entries of the full tracker, so that the chained entries of the passes
  // cover four bands of entry numbers.
  task automatic chain_timing(input line_addr_t base, input int window);
    line_addr_t lines [SLICES][$];
    line_addr_t all [$];
    take_every_entry(base, lines, all);
    set_answers(2, 2);
    set_apply(2, 2);
    for (int pass = 0; pass < 4; pass++) begin
      line_addr_t released [$];
      line_addr_t trials [SLICES][$];
      for (int slice = 0; slice < SLICES; slice++) begin
        foreach (lines[slice][index]) begin
          int entry;
          entry = entry_of(lines[slice][index]);
          if (entry >= ENTRIES - 5 - 8 * pass + slice && sockets.held_lines.exists(lines[slice][index])) released.push_back(lines[slice][index]);
        end
        slice_lines(base + (line_addr_t'(pass + 1) << 16) + (line_addr_t'(slice) << 12), slice, -1, window, trials[slice]);
      end
      hold_lines(released, 1'b0);
      wait_closed(released, 2000, "chain");

      for (int delay = 0; delay < window; delay++) begin
        line_addr_t trial [$];
        for (int slice = 0; slice < SLICES; slice++) begin
          trial.push_back(trials[slice][delay]);
          add_trigger(trials[slice][delay], ON_WRITE, delay, DO_WRITE, 0, random_mask(), rng.line());
          push_full(trials[slice][delay]);
        end
        wait_taken(1000, "chain");
        wait_closed(trial, 1000, $sformatf("chain, write %0d cycles after the first wr beat", delay));
      end
    end
    hold_lines(all, 1'b0);
    drain(1000);
    set_answers(1, 64);
    set_apply(1, 4);
  endtask

  // A write chained behind a head with four tags, first behind the lowest
  // entry with the entries below the chained one taken, then behind the
  // highest entry with all others taken. The other entries hold lines
  // whose answers wait, so the chained entry can only start when its own
  // head is freed. Each slice takes every fourth chained entry number, so
  // that the four slices together cover them all.
  task automatic chain_sweep(input line_addr_t base);
    line_addr_t pool [SLICES][$];
    line_addr_t lines [SLICES][$];
    line_addr_t all [$];
    line_addr_t heads [SLICES];
    line_addr_t fillers [$];
    line_addr_t by_entry [SLICES][ENTRIES];
    int         first [SLICES];
    set_answers(2, 2);

    // Behind the lowest entry
    for (int slice = 0; slice < SLICES; slice++) begin
      slice_lines(base + (line_addr_t'(slice) << 12), slice, -1, 2 * ENTRIES, pool[slice]);
      first[slice] = slice == 0 ? SLICES : slice;
      heads[slice] = pool[slice].pop_front();
      sockets.held_lines[heads[slice]] = 1'b1;
      repeat (TAGS_PER_LINE) push_write(heads[slice], random_mask(), rng.line());
      for (int entry = 1; entry < first[slice]; entry++) fillers.push_back(pool[slice].pop_front());
    end
    hold_lines(fillers, 1'b1);
    foreach (fillers[index]) push_full(fillers[index]);
    wait_taken(1000, "chain sweep");
    for (int step = 0; step < ENTRIES / SLICES; step++) begin
      line_addr_t chained_heads [$];
      for (int slice = 0; slice < SLICES; slice++) begin
        if (first[slice] + SLICES * step >= ENTRIES) continue;
        chained_heads.push_back(heads[slice]);
        push_write(heads[slice], random_mask(), rng.line());
      end
      wait_taken(1000, "chain sweep");
      hold_lines(chained_heads, 1'b0);
      wait_closed(chained_heads, 1000, $sformatf("chain sweep, step %0d behind the lowest entry", step));

      // New head first, so that it takes the lowest entry again, then four
      // fillers up to the next chained entry
      for (int slice = 0; slice < SLICES; slice++) begin
        if (first[slice] + SLICES * (step + 1) >= ENTRIES) continue;
        heads[slice] = pool[slice].pop_front();
        sockets.held_lines[heads[slice]] = 1'b1;
        push_full(heads[slice]);
        repeat (SLICES) begin
          fillers.push_back(pool[slice].pop_front());
          sockets.held_lines[fillers[$]] = 1'b1;
          push_full(fillers[$]);
        end
        repeat (TAGS_PER_LINE - 1) push_write(heads[slice], random_mask(), rng.line());
      end
      wait_taken(1000, "chain sweep");
    end
    hold_lines(fillers, 1'b0);
    drain(1000);

    // Behind the highest entry
    take_every_entry(base + 46'h8000, lines, all);
    for (int slice = 0; slice < SLICES; slice++) begin
      foreach (lines[slice][index]) by_entry[slice][entry_of(lines[slice][index])] = lines[slice][index];
      heads[slice] = by_entry[slice][ENTRIES - 1];
      slice_lines(base + 46'h10000 + (line_addr_t'(slice) << 12), slice, -1, 2 * ENTRIES / SLICES, pool[slice]);
      repeat (TAGS_PER_LINE - 1) push_write(heads[slice], random_mask(), rng.line());
    end
    wait_taken(1000, "chain sweep");
    for (int step = 0; step < ENTRIES / SLICES; step++) begin
      line_addr_t released [$];
      line_addr_t chained_heads [$];
      for (int slice = 0; slice < SLICES; slice++) begin
        if (slice + SLICES * step >= ENTRIES - 1) continue;
        released.push_back(by_entry[slice][slice + SLICES * step]);
        chained_heads.push_back(heads[slice]);
      end
      hold_lines(released, 1'b0);
      wait_closed(released, 1000, "chain sweep");
      foreach (chained_heads[index]) push_write(chained_heads[index], random_mask(), rng.line());
      wait_taken(1000, "chain sweep");
      hold_lines(chained_heads, 1'b0);
      wait_closed(chained_heads, 1000, $sformatf("chain sweep, step %0d behind the highest entry", step));

      // Filler first, so that the new head takes the highest entry again
      for (int slice = 0; slice < SLICES; slice++) begin
        if (slice + SLICES * (step + 1) >= ENTRIES - 1) continue;
        fillers.push_back(pool[slice].pop_front());
        heads[slice] = pool[slice].pop_front();
        sockets.held_lines[fillers[$]] = 1'b1;
        sockets.held_lines[heads[slice]] = 1'b1;
        push_full(fillers[$]);
        repeat (TAGS_PER_LINE) push_write(heads[slice], random_mask(), rng.line());
      end
      wait_taken(1000, "chain sweep");
    end
    hold_lines(fillers, 1'b0);
    hold_lines(all, 1'b0);
    drain(1000);
    set_answers(1, 64);
  endtask

  // Every entry meets a CNFLT from each socket in turn, from a socket whose
  // own request it answered I before its INV, so every entry must retry
  task automatic cnflt_rounds(input line_addr_t base);
    set_requests(4000, 4000);
    for (int round = 0; round < SOCKETS; round++) begin
      line_addr_t lines [SLICES][$];
      line_addr_t all [$];
      longint     waited;
      bit         answered;
      for (int slice = 0; slice < SLICES; slice++) begin
        slice_lines(base + (line_addr_t'(round) << 16) + (line_addr_t'(slice) << 12), slice, -1, ENTRIES, lines[slice]);
        foreach (lines[slice][index]) begin
          all.push_back(lines[slice][index]);
          void'(sockets.request((index + round) % SOCKETS, lines[slice][index], cycle));
        end
      end
      hold_lines(all, 1'b1);

      // Every request answered I before its line has an entry
      waited = cycle;
      do begin
        @(posedge clk);
        answered = 1'b1;
        foreach (lines[slice]) begin
          foreach (lines[slice][index]) begin
            if (!sockets.request_at_home((index + round) % SOCKETS, lines[slice][index])) answered = 1'b0;
          end
        end
      end while (!answered && cycle - waited < 1000);
      if (!answered) fail("cnflt: the incoming snoops were not all answered I");

      for (int index = 0; index < ENTRIES; index++) begin
        for (int slice = 0; slice < SLICES; slice++) push_write(lines[slice][index], random_mask(), rng.line());
      end
      wait_taken(1000, "cnflt");
      wait_snooped(all, 1000, "cnflt");
      hold_lines(all, 1'b0);

      // The requests are served once every entry has sent its INV again
      waited = cycle;
      foreach (all[index]) begin
        while (sockets.retries_of(all[index]) == 0 && cycle - waited < 2000) @(posedge clk);
        if (sockets.retries_of(all[index]) == 0) begin
          fail($sformatf("cnflt: entry 0x%02h of line %s never sent its INV again after a CNFLT that it had not excused",
                         sockets.active_id(all[index]), hex_line(all[index])));
          break;
        end
      end
      foreach (all[index]) sockets.serve_now(all[index]);
      drain(2000);
    end
    set_requests(2, 8);
  endtask

  // ------------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------------
  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    sockets.trace = $test$plusargs("trace");
    rng = new(64'(seed) ^ mix(64'(test_name.len())) ^ 64'(test_name.getc(0)) << 8 ^ 64'(test_name.getc(1)));

    // Power-on reset of both domains
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_cycles(24);
    #(period_ns * 0.3);
    ring_rst_n = 1'b1;
    rst_n = 1'b1;
    checking = 1'b1;
    wait_linked(400);

    case (test_name)
      "workload":   test_workload();
      "merge":      test_merge();
      "combine":    test_combine();
      "isnrace":    test_isnrace();
      "wrhold":     test_wrhold();
      "retry":      test_retry();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "credits":    test_credits();
      "registers":  begin
        test_registers();
        test_ring_forward();
      end
      "ring_forward": test_ring_forward();
      "streams":    test_streams();
      "random":     test_random();
      "onehome":    test_onehome();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    play_cases(test_name);

    drain(3000);
    check_entries();
    sockets.final_check();
    if (ring_received.size() != 0) fail($sformatf("%0d ring packets arrived unasked", ring_received.size()));
    if (sockets.margin_judged != 0) begin
      note($sformatf("%0d completions of forwarded entries judged against their REL, %0d more whose entry the data left open",
                     sockets.margin_judged, sockets.margin_loose));
      $display("FIGURE rel_cpl_margin_cycles %0d", sockets.margin_min);
    end
    $display("FIGURE cycles %0d", cycle);
    // $finish ends the run only once this process blocks, so the pass line
    // must not follow a failure
    if (errors != 0) stop_failed();
    else begin
      finished = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
