// ---------------------------------------------------------------------------
// ioc_slice_complete.sv : completions and release of finished entries
// ---------------------------------------------------------------------------
module ioc_slice_complete
  import ioc_pkg::*;
#(
  parameter int INDEX_BITS = $clog2(ENTRIES)
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // Entries whose write is ordered at the home
  input  logic [ENTRIES-1:0]      request,
  input  logic                    report_offered,
  input  logic                    report_valid,
  input  logic [INDEX_BITS-1:0]   report_entry,
  output logic                    pick,
  output logic [INDEX_BITS-1:0]   pick_entry,

  // Record read of the picked entry
  output logic                    read,
  output logic [INDEX_BITS-1:0]   read_entry,
  input  logic                    read_grant,
  input  logic [TAG_BITS*TAGS_PER_LINE-1:0] record_tags,
  input  logic [1:0]              record_count,

  // Release
  input  logic [ENTRIES-1:0]      single_tag,
  output logic                    free_valid,
  output logic [INDEX_BITS-1:0]   free_entry,

  // Completions to the top
  input  logic                    cpl_credit_in,
  output logic                    cpl_valid,
  output logic [TAG_BITS-1:0]     cpl_tag
);

  localparam int COUNT_BITS = $clog2(SLICE_CPL_DEPTH + 1);

  logic [ENTRIES-1:0]     grant;
  logic                   any;
  logic [INDEX_BITS-1:0]  grant_entry;
  logic                   read_valid;
  logic [INDEX_BITS-1:0]  read_pending;
  logic                   read_issue;
  logic                   read_direct;
  logic                   loading;
  logic [INDEX_BITS-1:0]  load_entry;
  logic                   load_single;
  logic                   holding;
  logic [INDEX_BITS-1:0]  hold_entry;
  logic [TAG_BITS*TAGS_PER_LINE-1:0] hold_tags;
  logic [1:0]             hold_last;
  logic [1:0]             hold_next;
  logic                   hold_sent;
  logic                   active;
  logic [INDEX_BITS-1:0]  active_entry;
  logic [TAG_BITS*TAGS_PER_LINE-1:0] active_tags;
  logic [1:0]             active_last;
  logic [1:0]             active_next;
  logic                   active_sent;
  logic [TAG_BITS-1:0]    active_tag;
  logic                   send;
  logic                   finish;
  logic                   hold_free;
  logic [COUNT_BITS-1:0]  cpl_count;

  // ------------------------------------------------------------------------
  // Pick stage
  // ------------------------------------------------------------------------
  // A report that finds no request waiting is picked in its own cycle,
  // without a turn through the arbiter.
  ioc_slice_arbiter #(
    .WIDTH (ENTRIES)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (request),
    .advance (pick),
    .grant   (grant),
    .any     (any)
  );

  assign pick       = (any || report_valid) && (!read_valid || read_issue);
  assign pick_entry = any ? grant_entry : report_entry;

  always_comb begin
    grant_entry = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (grant[entry]) begin
        grant_entry = grant_entry | INDEX_BITS'(entry);
      end
    end
  end

  // ------------------------------------------------------------------------
  // Record read, issued once the send stage will be free
  // ------------------------------------------------------------------------
  // A report picked in its own cycle also reads the record in that cycle when
  // the port and the send stage are free. That read is addressed from the
  // report registers alone and is loaded only for a report that counts.
  assign hold_free   = !active || finish;
  assign read_issue  = read_valid && read_grant && hold_free;
  assign read_direct = !read_valid && !any && read_grant && hold_free;
  assign read        = read_issue || (read_direct && report_offered);
  assign read_entry  = read_valid ? read_pending : report_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid   <= 1'b0;
      read_pending <= '0;
      loading      <= 1'b0;
      load_entry   <= '0;
      load_single  <= 1'b0;
    end else begin
      loading <= read_issue || (read_direct && report_valid);
      if (read) begin
        load_entry  <= read_entry;
        load_single <= single_tag[read_entry];
      end
      if (pick && !read_direct) begin
        read_valid   <= 1'b1;
        read_pending <= pick_entry;
      end else if (read_issue) begin
        read_valid <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Send stage, one tag a cycle from the record as it is read
  // ------------------------------------------------------------------------
  assign active       = loading || holding;
  assign active_entry = loading ? load_entry   : hold_entry;
  assign active_tags  = loading ? record_tags  : hold_tags;
  assign active_last  = loading ? record_count : hold_last;
  assign active_next  = loading ? 2'd0         : hold_next;
  assign active_sent  = loading ? 1'b0         : hold_sent;

  always_comb begin
    active_tag = '0;
    for (int slot = 0; slot < TAGS_PER_LINE; slot++) begin
      if (active_next == 2'(slot)) begin
        active_tag = active_tags[TAG_BITS*slot +: TAG_BITS];
      end
    end
  end

  // The tag count of an entry being loaded comes from the tracker, not from
  // the record, so that the finish and the next read stay off the record's
  // read data.
  assign send   = active && !active_sent && cpl_count != '0;
  assign finish = holding ? hold_sent || (send && hold_next == hold_last)
                          : loading && send && load_single;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holding    <= 1'b0;
      hold_entry <= '0;
      hold_tags  <= '0;
      hold_last  <= '0;
      hold_next  <= '0;
      hold_sent  <= 1'b0;
      cpl_valid  <= 1'b0;
      cpl_tag    <= '0;
      free_valid <= 1'b0;
      free_entry <= '0;
    end else begin
      cpl_valid  <= send;
      free_valid <= finish;
      if (send) begin
        cpl_tag <= active_tag;
      end
      if (finish) begin
        free_entry <= active_entry;
      end
      holding    <= active && !finish;
      hold_entry <= active_entry;
      hold_tags  <= active_tags;
      hold_last  <= active_last;
      hold_next  <= active_next + 2'(send);
      hold_sent  <= active_sent || (send && active_next == active_last);
    end
  end

  ioc_slice_counter #(
    .CREDITS (SLICE_CPL_DEPTH)
  ) u_cpl_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .credit    (cpl_credit_in),
    .taken     (COUNT_BITS'(send)),
    .available (cpl_count)
  );

endmodule
