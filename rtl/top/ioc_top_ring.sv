// ---------------------------------------------------------------------------
// ioc_top_ring.sv : register ring interface in the ring clock domain
// ---------------------------------------------------------------------------
module ioc_top_ring (
  input  logic        ring_clk,
  input  logic        rst_n,

  // Ring
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  input  logic        ring_in_last,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  output logic        ring_out_last,

  // Access to the core registers
  output logic        request,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [15:0] request_write_data,
  input  logic        core_acknowledge,
  input  logic        core_bad_address,
  input  logic [31:0] core_read_data,
  input  logic        core_up
);

  localparam logic [1:0] OP_READ  = 2'd1;
  localparam logic [1:0] OP_WRITE = 2'd2;

  localparam logic [1:0] STATUS_OK          = 2'd0;
  localparam logic [1:0] STATUS_CORE_RESET  = 2'd1;
  localparam logic [1:0] STATUS_BAD_ADDRESS = 2'd2;
  localparam logic [1:0] STATUS_BUSY        = 2'd3;

  // A forwarded word waits at most four cycles behind one inserted answer,
  // however many are queued, so packets that keep the two-cycle gap fill at
  // most three entries. The fourth lets a header be taken only with room for
  // its data word as well.
  localparam int FIFO_DEPTH = 4;

  // When a request arrives, an agent holds at most twelve ring cycles of
  // answers: four owed by the ring master, four kept back by the agent before
  // it on the ring and four of its own register access. An answer takes three
  // or four cycles, so five entries hold these and the new one.
  localparam int ANSWER_DEPTH = 5;

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    LAUNCH,
    WAIT,
    CHECK,
    RESPOND
  } access_state_t;

  typedef enum logic [1:0] {
    FORWARD,
    RESPONSE,
    ANSWER
  } source_t;

  typedef struct packed {
    logic        last;
    logic [31:0] data;
  } word_t;

  // A stream answer keeps the request fields that it returns
  typedef struct packed {
    logic [1:0]  op;
    logic        bad_address;
    logic [22:0] fields;
  } answer_t;

  // Input stage
  logic        in_valid;
  logic [31:0] in_data;
  logic        in_last;
  logic        at_header;
  logic        packet_kept;

  logic        header;
  logic        is_response;
  logic [1:0]  op;
  logic [3:0]  hop;
  logic        take;
  logic        slot_load;
  logic        answer_now;

  // Forwarding buffer
  word_t       fifo [FIFO_DEPTH];
  word_t       fifo_head;
  logic [1:0]  fifo_write_pointer;
  logic [1:0]  fifo_read_pointer;
  logic [2:0]  fifo_count;
  logic [2:0]  fifo_left;
  logic        fifo_fresh;
  logic        push;
  word_t       push_word;
  logic        pop;

  // Answer queue
  answer_t     answers [ANSWER_DEPTH];
  answer_t     answer_entry;
  answer_t     answer_head;
  logic [2:0]  answer_write_pointer;
  logic [2:0]  answer_read_pointer;
  logic [2:0]  answer_count;
  logic        answer_push;
  logic        answer_pop;

  // Access slot
  access_state_t state;
  logic [28:0] slot_header;
  logic [1:0]  status;
  logic [31:0] read_data;
  logic [1:0]  check_count;
  logic [1:0]  settle_count;
  logic        acknowledge_synced;
  logic        core_up_synced;

  // Output stage
  logic        in_packet;
  source_t     source;
  logic [1:0]  gap;
  logic        boundary;
  logic        insert_ok;
  logic        response_ready;
  logic        response_send;
  logic        response_done;
  word_t       response_header;
  logic [31:0] response_data;
  word_t       answer_header;

  // ---------------------------------------------------------------------------
  // Input stage and packet parse
  // ---------------------------------------------------------------------------
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_data  <= '0;
      in_last  <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
      in_data  <= ring_in_data;
      in_last  <= ring_in_last;
    end
  end

  assign header      = in_valid && at_header;
  assign is_response = in_data[31];
  assign op          = in_data[30:29];
  assign hop         = in_data[28:25];
  assign take        = header && !is_response && (hop == 4'd0);

  // A taken read, or a taken write with its data word to follow, uses the
  // access slot. Every other taken request is answered from the answer queue.
  assign slot_load  = take && (state == IDLE) && ((op == OP_READ) || ((op == OP_WRITE) && !in_last));
  assign answer_now = take && !slot_load;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      at_header   <= 1'b1;
      packet_kept <= 1'b0;
    end else begin
      if (in_valid) begin
        at_header <= in_last;
      end
      if (header) begin
        packet_kept <= push;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Forwarding buffer
  // ---------------------------------------------------------------------------
  // Entries still held after this cycle's pop
  assign fifo_left = fifo_count - {2'b00, pop};

  // A packet whose header finds no room for two words is dropped whole. Only
  // traffic that breaks the two-cycle gap gets here.
  always_comb begin
    push           = 1'b0;
    push_word.last = in_last;
    push_word.data = in_data;
    if (header && !take) begin
      push = (fifo_left <= 3'(FIFO_DEPTH - 2));
      if (!is_response) begin
        push_word.data[28:25] = hop - 4'd1;
      end
    end else if (in_valid && !at_header) begin
      push = packet_kept && (fifo_left != 3'(FIFO_DEPTH));
    end
  end

  always_ff @(posedge ring_clk) begin
    if (push) begin
      fifo[fifo_write_pointer] <= push_word;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      fifo_write_pointer <= '0;
      fifo_read_pointer  <= '0;
      fifo_count         <= '0;
      fifo_fresh         <= 1'b0;
    end else begin
      if (push) begin
        fifo_write_pointer <= fifo_write_pointer + 2'd1;
      end
      if (pop) begin
        fifo_read_pointer <= fifo_read_pointer + 2'd1;
      end
      fifo_count <= fifo_left + {2'b00, push};
      fifo_fresh <= push && (fifo_left == 3'd0);
    end
  end

  // ---------------------------------------------------------------------------
  // Answer queue
  // ---------------------------------------------------------------------------
  // A request that finds the queue full is not answered. Only a ring master
  // that owes more idle cycles than allowed gets here.
  assign answer_push = answer_now && (answer_count != 3'(ANSWER_DEPTH));

  assign answer_entry.op          = op;
  assign answer_entry.bad_address = (state == IDLE);
  assign answer_entry.fields      = in_data[22:0];

  always_ff @(posedge ring_clk) begin
    if (answer_push) begin
      answers[answer_write_pointer] <= answer_entry;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      answer_write_pointer <= '0;
      answer_read_pointer  <= '0;
      answer_count         <= '0;
    end else begin
      if (answer_push) begin
        answer_write_pointer <= (answer_write_pointer == 3'(ANSWER_DEPTH - 1)) ? 3'd0 : answer_write_pointer + 3'd1;
      end
      if (answer_pop) begin
        answer_read_pointer <= (answer_read_pointer == 3'(ANSWER_DEPTH - 1)) ? 3'd0 : answer_read_pointer + 3'd1;
      end
      answer_count <= answer_count + {2'b00, answer_push} - {2'b00, answer_pop};
    end
  end

  // ---------------------------------------------------------------------------
  // Core handshake
  // ---------------------------------------------------------------------------
  ioc_sync u_acknowledge_sync (
    .clk      (ring_clk),
    .rst_n    (rst_n),
    .data_in  (core_acknowledge),
    .data_out (acknowledge_synced)
  );

  ioc_sync u_core_up_sync (
    .clk      (ring_clk),
    .rst_n    (rst_n),
    .data_in  (core_up),
    .data_out (core_up_synced)
  );

  // The header is kept without its resp and status fields
  assign request_write   = slot_header[28];
  assign request_address = slot_header[15:0];

  always_ff @(posedge ring_clk) begin
    if (slot_load) begin
      slot_header <= {in_data[30:25], in_data[22:0]};
    end
    if ((state == DATA) && in_valid && !at_header) begin
      request_write_data <= in_data[15:0];
    end
  end

  // The synchronizers read low for two cycles after a ring reset, so no
  // access starts before the third cycle.
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      settle_count <= 2'd0;
    end else if (settle_count != 2'd3) begin
      settle_count <= settle_count + 2'd1;
    end
  end

  // The request stays high for three cycles after the acknowledge is seen.
  // A core reset that cleared the read data before it was captured shows on
  // core_up within that window, and core_up stays low while the request is
  // high, so a short reset is not missed.
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      request     <= 1'b0;
      status      <= STATUS_OK;
      read_data   <= '0;
      check_count <= 2'd0;
    end else begin
      case (state)
        IDLE: begin
          if (slot_load && (op == OP_READ)) begin
            state <= LAUNCH;
          end else if (slot_load) begin
            state <= DATA;
          end
        end

        DATA: begin
          if (in_valid && !at_header) begin
            state <= LAUNCH;
          end
        end

        LAUNCH: begin
          if (settle_count == 2'd3) begin
            if (!core_up_synced) begin
              status <= STATUS_CORE_RESET;
              state  <= RESPOND;
            end else if (!acknowledge_synced) begin
              request <= 1'b1;
              state   <= WAIT;
            end
          end
        end

        WAIT: begin
          if (!core_up_synced) begin
            status  <= STATUS_CORE_RESET;
            request <= 1'b0;
            state   <= RESPOND;
          end else if (acknowledge_synced) begin
            status      <= core_bad_address ? STATUS_BAD_ADDRESS : STATUS_OK;
            read_data   <= core_read_data;
            check_count <= 2'd0;
            state       <= CHECK;
          end
        end

        CHECK: begin
          if (!core_up_synced) begin
            status  <= STATUS_CORE_RESET;
            request <= 1'b0;
            state   <= RESPOND;
          end else if (check_count == 2'd2) begin
            request <= 1'b0;
            state   <= RESPOND;
          end else begin
            check_count <= check_count + 2'd1;
          end
        end

        RESPOND: begin
          if (response_done) begin
            status <= STATUS_OK;
            state  <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Output stage
  // ---------------------------------------------------------------------------
  assign response_ready       = (state == RESPOND);
  assign response_header.last = (slot_header[28:27] != OP_READ);
  assign response_header.data = {1'b1, slot_header[28:23], status, slot_header[22:0]};
  assign response_data        = (status == STATUS_OK) ? read_data : 32'd0;

  assign answer_head        = answers[answer_read_pointer];
  assign answer_header.last = (answer_head.op != OP_READ);
  assign answer_header.data = {1'b1, answer_head.op, 4'd0,
                               answer_head.bad_address ? STATUS_BAD_ADDRESS : STATUS_BUSY,
                               answer_head.fields};

  assign fifo_head = fifo[fifo_read_pointer];

  // A response or answer goes out only between packets, and only while no
  // forwarded word has been kept waiting. One inserted ahead of a word that
  // arrived in the previous cycle delays it by four cycles at most, and no
  // later insertion adds to that delay.
  assign boundary  = !in_packet && (gap == 2'd0);
  assign insert_ok = boundary && ((fifo_count == 3'd0) || fifo_fresh);

  assign response_send = insert_ok && response_ready;
  assign answer_pop    = insert_ok && !response_ready && (answer_count != 3'd0);

  assign pop = (fifo_count != 3'd0) &&
               (in_packet ? (source == FORWARD) : (boundary && !response_send && !answer_pop));

  assign response_done = (in_packet && (source == RESPONSE)) || (response_send && response_header.last);

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
      ring_out_last  <= 1'b0;
      in_packet      <= 1'b0;
      source         <= FORWARD;
      gap            <= 2'd0;
    end else begin
      ring_out_valid <= 1'b0;
      if (gap != 2'd0) begin
        gap <= gap - 2'd1;
      end
      if (in_packet && (source != FORWARD)) begin
        ring_out_valid <= 1'b1;
        ring_out_data  <= (source == RESPONSE) ? response_data : 32'd0;
        ring_out_last  <= 1'b1;
        in_packet      <= 1'b0;
        gap            <= 2'd2;
      end else if (response_send) begin
        ring_out_valid <= 1'b1;
        ring_out_data  <= response_header.data;
        ring_out_last  <= response_header.last;
        in_packet      <= !response_header.last;
        source         <= RESPONSE;
        if (response_header.last) begin
          gap <= 2'd2;
        end
      end else if (answer_pop) begin
        ring_out_valid <= 1'b1;
        ring_out_data  <= answer_header.data;
        ring_out_last  <= answer_header.last;
        in_packet      <= !answer_header.last;
        source         <= ANSWER;
        if (answer_header.last) begin
          gap <= 2'd2;
        end
      end else if (pop) begin
        ring_out_valid <= 1'b1;
        ring_out_data  <= fifo_head.data;
        ring_out_last  <= fifo_head.last;
        in_packet      <= !fifo_head.last;
        source         <= FORWARD;
        if (fifo_head.last) begin
          gap <= 2'd2;
        end
      end
    end
  end

endmodule
