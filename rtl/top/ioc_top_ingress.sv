// ---------------------------------------------------------------------------
// ioc_top_ingress.sv : DMA line pool, slice hash and line bus
// ---------------------------------------------------------------------------
module ioc_top_ingress
  import ioc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       top_up,

  // DMA port
  input  logic                       dma_valid,
  output logic                       dma_ready,
  input  logic [ADDR_BITS-1:0]       dma_addr,
  input  logic [TAG_BITS-1:0]        dma_tag,
  input  logic [LINE_BITS/8-1:0]     dma_be,
  input  logic [LINE_BITS-1:0]       dma_data,

  // Home selection from the HOME register
  input  logic [3:0]                 home_shift,
  input  logic                       home_fixed_enable,
  input  logic [1:0]                 home_fixed,

  // Line bus to the slices
  output logic [SLICES-1:0]          bus_valid,
  output logic [ADDR_BITS-1:0]       bus_addr,
  output logic [TAG_BITS-1:0]        bus_tag,
  output logic [1:0]                 bus_home,
  output logic [LINE_BITS/8-1:0]     bus_be,
  output logic [LINE_BITS-1:0]       bus_data,
  input  logic [SLICES-1:0]          bus_credit,

  output logic                       line_accepted
);

  // A run of eight lines to one slice, as page-aligned streams make, keeps
  // three slices busy at a third of a line a cycle each, and about nine lines
  // of those three wait here at one line a cycle. One more entry covers the
  // cycle from the port to the slice queues.
  localparam int DEPTH      = 11;
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  typedef struct packed {
    logic [ADDR_BITS-1:0]   addr;
    logic [TAG_BITS-1:0]    tag;
    logic [1:0]             home;
    logic [LINE_BITS/8-1:0] be;
    logic [LINE_BITS-1:0]   data;
  } line_t;

  line_t                   entry [DEPTH];
  logic [DEPTH-1:0]        free;
  logic [DEPTH-1:0]        fill;
  logic [DEPTH-1:0]        free_pushed;
  logic [DEPTH-1:0]        free_kept;
  logic [DEPTH-1:0]        free_next;
  logic [DEPTH-1:0]        fill_next;

  logic                    push;
  logic [1:0]              push_home;
  logic [INDEX_BITS-1:0]   fill_index;
  logic                    enqueue;
  logic [1:0]              enqueue_slice;
  logic [INDEX_BITS-1:0]   enqueue_index;
  logic [DEPTH-1:0]        head_next [SLICES];
  logic [SLICES-1:0]       eligible_next;
  logic [SLICES-1:0]       after_last;
  logic [SLICES-1:0]       preferred;
  logic [SLICES-1:0]       candidates;
  logic [SLICES-1:0]       pick_next;
  logic [DEPTH-1:0]        sent_next;
  logic [SLICES-1:0]       pick;
  logic [DEPTH-1:0]        sent;
  logic                    pop;
  line_t                   sent_line;
  logic                    bus_clk;

  function automatic logic [DEPTH-1:0] lowest(input logic [DEPTH-1:0] vacant);
    lowest = '0;
    for (int index = DEPTH - 1; index >= 0; index--) begin
      if (vacant[index]) begin
        lowest = DEPTH'(1) << index;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Line pool
  // ---------------------------------------------------------------------------
  // Every line waits in one entry of a shared pool. The port writes straight
  // into the entry that fill names, so dma_ready must already allow for the
  // transfer of its last cycle.
  assign push = dma_valid && dma_ready;

  // HOME may change only while no write is in flight, so the home is taken
  // at the port and kept with the line, out of the path to the line bus.
  assign push_home = home_fixed_enable ? home_fixed : 2'(dma_addr >> home_shift);

  always_comb begin
    fill_index = '0;
    for (int index = 0; index < DEPTH; index++) begin
      if (fill[index]) begin
        fill_index = fill_index | INDEX_BITS'(index);
      end
    end
  end

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic  entry_clk;
    line_t stored;

    // The entry that fill names is free, so it may load whatever the port
    // holds. Leaving dma_valid out of the enable keeps the port's late input
    // off the clock-gate copies along the strip.
    ioc_clock_gate u_gate (
      .clk       (clk),
      .enable    (dma_ready && fill[index]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored.addr <= dma_addr;
      stored.tag  <= dma_tag;
      stored.home <= push_home;
      stored.be   <= dma_be;
      stored.data <= dma_data;
    end

    assign entry[index] = stored;
  end

  // Free entries and the next one to fill. Both outcomes of the port's
  // transfer are prepared, and push only selects between them, because
  // dma_valid arrives late in the cycle.
  assign free_pushed = (free & ~fill) | sent;
  assign free_kept   = free | sent;
  assign free_next   = push ? free_pushed : free_kept;
  assign fill_next   = push ? lowest(free_pushed) : lowest(free_kept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free          <= '1;
      fill          <= DEPTH'(1);
      dma_ready     <= 1'b0;
      line_accepted <= 1'b0;
    end else begin
      free          <= free_next;
      fill          <= fill_next;
      dma_ready     <= top_up && (push ? (free_pushed != '0) : (free_kept != '0));
      line_accepted <= push;
    end
  end

  // The slice queues take a line one cycle after the port, from registers,
  // because the slice hash and the queue updates do not fit behind the port's
  // input delay.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enqueue <= 1'b0;
    end else begin
      enqueue <= push;
    end
  end

  always_ff @(posedge clk) begin
    enqueue_slice <= slice_hash(dma_addr);
    enqueue_index <= fill_index;
  end

  // ---------------------------------------------------------------------------
  // Order of each slice
  // ---------------------------------------------------------------------------
  // Lines of one slice leave in the order taken, so writes to one line stay
  // in order. Lines of different slices pass each other.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_order
    logic [INDEX_BITS-1:0] queue [DEPTH];
    logic [INDEX_BITS-1:0] read_pointer;
    logic [INDEX_BITS-1:0] next_pointer;
    logic [INDEX_BITS-1:0] write_pointer;
    logic [COUNT_BITS-1:0] waiting;
    logic [COUNT_BITS-1:0] waiting_next;
    logic [DEPTH-1:0]      oldest;
    logic [DEPTH-1:0]      oldest_next;
    logic [2:0]            credit;
    logic [2:0]            credit_next;
    logic                  added;
    logic                  taken;

    assign added        = enqueue && (enqueue_slice == 2'(slice));
    assign taken        = pick[slice];
    assign next_pointer = (read_pointer == INDEX_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
    assign waiting_next = waiting + COUNT_BITS'(added) - COUNT_BITS'(taken);
    assign credit_next  = credit + {2'b00, bus_credit[slice]} - {2'b00, taken};

    // The oldest line is kept decoded, so that the choice of the line to
    // send does not pass through the queue read.
    always_comb begin
      oldest_next = oldest;
      if (taken && waiting > COUNT_BITS'(1)) begin
        oldest_next = DEPTH'(1) << queue[next_pointer];
      end else if (added && (waiting == '0 || taken)) begin
        oldest_next = DEPTH'(1) << enqueue_index;
      end
    end

    always_ff @(posedge clk) begin
      if (added) begin
        queue[write_pointer] <= enqueue_index;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_pointer  <= '0;
        write_pointer <= '0;
        waiting       <= '0;
        oldest        <= '0;
        credit        <= 3'd0;
      end else begin
        if (added) begin
          write_pointer <= (write_pointer == INDEX_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
        end
        if (taken) begin
          read_pointer <= next_pointer;
        end
        waiting <= waiting_next;
        oldest  <= oldest_next;
        credit  <= credit_next;
      end
    end

    assign head_next[slice]     = oldest_next;
    assign eligible_next[slice] = (waiting_next != '0) && (credit_next != 3'd0);
  end

  // ---------------------------------------------------------------------------
  // Dispatch
  // ---------------------------------------------------------------------------
  // The choice for the next cycle is made from the next state of the queues
  // and credits and held in pick and sent, so that the select of the wide
  // line mux starts at a register. Round robin over the slices whose oldest
  // line has a credit, starting after the slice last served.
  assign preferred  = eligible_next & after_last;
  assign candidates = (preferred != '0) ? preferred : eligible_next;

  always_comb begin
    pick_next = '0;
    for (int slice = SLICES - 1; slice >= 0; slice--) begin
      if (candidates[slice]) begin
        pick_next = SLICES'(1) << slice;
      end
    end
  end

  always_comb begin
    sent_next = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (pick_next[slice]) begin
        sent_next = sent_next | head_next[slice];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick       <= '0;
      sent       <= '0;
      after_last <= '0;
    end else begin
      pick <= pick_next;
      sent <= sent_next;
      if (pick_next != '0) begin
        after_last <= ~((pick_next << 1) - 1'b1);
      end
    end
  end

  assign pop = pick != '0;

  always_comb begin
    sent_line = '0;
    for (int index = 0; index < DEPTH; index++) begin
      if (sent[index]) begin
        sent_line = sent_line | entry[index];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Line bus
  // ---------------------------------------------------------------------------
  ioc_clock_gate u_bus_gate (
    .clk       (clk),
    .enable    (pop),
    .scan_en   (scan_en),
    .gated_clk (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    bus_addr <= sent_line.addr;
    bus_tag  <= sent_line.tag;
    bus_home <= sent_line.home;
    bus_be   <= sent_line.be;
    bus_data <= sent_line.data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= '0;
    end else begin
      bus_valid <= pick;
    end
  end

endmodule
