// ---------------------------------------------------------------------------
// ioc_slice_issue.sv : snoop request issue to the fabric
// ---------------------------------------------------------------------------
module ioc_slice_issue
  import ioc_pkg::*;
#(
  parameter int INDEX_BITS = $clog2(ENTRIES)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Entries with an INV, RET or REL to send
  input  logic [ENTRIES-1:0]      request,
  input  logic                    snp_credit_in,
  input  logic                    hold,

  // Picked entry, one cycle after the pick
  output logic                    send_valid,
  output logic [INDEX_BITS-1:0]   send_entry,
  input  logic [1:0]              send_kind,
  input  logic [SOCKETS-1:0]      send_mask,
  input  logic [ADDR_BITS-1:0]    send_addr,

  // Snoop requests to the fabric
  output logic                    snp_valid,
  output logic [1:0]              snp_kind,
  output logic [SOCKETS-1:0]      snp_mask,
  output logic [ADDR_BITS-1:0]    snp_addr,
  output logic [ENTRY_BITS-1:0]   snp_entry,

  // REL that has left on its ports
  output logic                    released,
  output logic [INDEX_BITS-1:0]   released_entry
);

  localparam int COUNT_BITS   = $clog2(SLICE_SNP_DEPTH + 1);
  localparam int POINTER_BITS = $clog2(SLICE_SNP_DEPTH);

  logic [ENTRIES-1:0]         grant;
  logic [ENTRIES-1:0]         waiting;
  logic                       any;
  logic                       pick;
  logic [INDEX_BITS-1:0]      grant_entry;
  logic [COUNT_BITS-1:0]      snp_count;
  logic                       addr_clk;
  logic [SLICE_SNP_DEPTH-1:0] sent_rel;
  logic [INDEX_BITS-1:0]      sent_entry [SLICE_SNP_DEPTH];
  logic [POINTER_BITS-1:0]    sent_write;
  logic [POINTER_BITS-1:0]    sent_read;

  // ------------------------------------------------------------------------
  // Pick, skipping the entry already in the send stage
  // ------------------------------------------------------------------------
  always_comb begin
    waiting = request;
    if (send_valid) begin
      waiting[send_entry] = 1'b0;
    end
  end

  ioc_slice_arbiter #(
    .WIDTH (ENTRIES)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (waiting),
    .advance (pick),
    .grant   (grant),
    .any     (any)
  );

  // No pick while the commit is in its first read stage, because its second
  // stage takes the one address read port in the cycle of this send stage.
  assign pick = any && snp_count != '0 && !hold;

  always_comb begin
    grant_entry = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (grant[entry]) begin
        grant_entry = grant_entry | INDEX_BITS'(entry);
      end
    end
  end

  ioc_slice_counter #(
    .CREDITS (SLICE_SNP_DEPTH)
  ) u_snp_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .credit    (snp_credit_in),
    .taken     (COUNT_BITS'(pick)),
    .available (snp_count)
  );

  // ------------------------------------------------------------------------
  // Send stage and output registers
  // ------------------------------------------------------------------------
  ioc_clock_gate u_addr_gate (
    .clk       (clk),
    .enable    (send_valid),
    .scan_en   (scan_en),
    .gated_clk (addr_clk)
  );

  always_ff @(posedge addr_clk) begin
    snp_addr <= send_addr;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_valid <= 1'b0;
      send_entry <= '0;
      snp_valid  <= 1'b0;
      snp_kind   <= SNP_INV;
      snp_mask   <= '0;
      snp_entry  <= '0;
    end else begin
      send_valid <= pick;
      if (pick) begin
        send_entry <= grant_entry;
      end
      snp_valid <= send_valid;
      if (send_valid) begin
        snp_kind  <= send_kind;
        snp_mask  <= send_mask;
        snp_entry <= ENTRY_BITS'(send_entry);
      end
    end
  end

  // ------------------------------------------------------------------------
  // Snoops in the fabric, in credit order
  // ------------------------------------------------------------------------
  // The fabric grants snoops in order. Past its initial grant each credit
  // stands for the oldest granted snoop not yet counted, and reaches this
  // input no earlier than that snoop reaches its ports, two cycles after its
  // grant. The queue starts with a plain slot for each initial credit, so
  // every credit pops one slot, and a REL popped by its credit has left on
  // every port it goes to.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_rel   <= '0;
      sent_write <= '0;
      sent_read  <= '0;
    end else begin
      if (snp_valid) begin
        sent_rel[sent_write] <= snp_kind == SNP_REL;
        sent_write           <= advance(sent_write);
      end
      if (snp_credit_in) begin
        sent_read <= advance(sent_read);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (snp_valid) begin
      sent_entry[sent_write] <= snp_entry[INDEX_BITS-1:0];
    end
  end

  assign released       = snp_credit_in && sent_rel[sent_read];
  assign released_entry = sent_entry[sent_read];

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(SLICE_SNP_DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

endmodule
