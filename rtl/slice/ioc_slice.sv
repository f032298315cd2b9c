// ---------------------------------------------------------------------------
// ioc_slice.sv : tracker slice partition
// ---------------------------------------------------------------------------
module ioc_slice
  import ioc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // Scan
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [SLICE_CHAINS-1:0]    scan_in,
  output logic [SLICE_CHAINS-1:0]    scan_out,

  // Link levels
  output logic                       slice_up,
  input  logic                       top_up,
  input  logic                       fab_up,

  // Line bus from the top
  input  logic                       in_valid,
  input  logic [ADDR_BITS-1:0]       in_addr,
  input  logic [TAG_BITS-1:0]        in_tag,
  input  logic [1:0]                 in_home,
  input  logic [LINE_BITS/8-1:0]     in_be,
  input  logic [LINE_BITS-1:0]       in_data,
  output logic                       in_credit,

  // Completions to the top
  output logic                       cpl_valid,
  output logic [TAG_BITS-1:0]        cpl_tag,
  input  logic                       cpl_credit,

  // Events to the core registers
  output logic [2:0]                 ev_stale,
  output logic                       ev_retry,
  output logic                       ev_combine,
  output logic                       ev_cnflt,

  // Snoop requests to the fabric
  output logic                       snp_valid,
  output logic [1:0]                 snp_kind,
  output logic [SOCKETS-1:0]         snp_mask,
  output logic [ADDR_BITS-1:0]       snp_addr,
  output logic [ENTRY_BITS-1:0]      snp_entry,
  input  logic                       snp_credit,

  // Snoop answers, one lane for each socket
  input  logic [SOCKETS-1:0]         rsp_valid,
  input  logic [2*SOCKETS-1:0]       rsp_kind,
  input  logic [ENTRY_BITS*SOCKETS-1:0] rsp_entry,

  // Forwarded data beats
  input  logic                       fwd_valid,
  input  logic [1:0]                 fwd_socket,
  input  logic [ENTRY_BITS-1:0]      fwd_entry,
  input  logic                       fwd_beat,
  input  logic [BEAT_BITS-1:0]       fwd_data,
  output logic                       fwd_credit,

  // Line writes to the home sockets
  output logic                       wr_valid,
  output logic [1:0]                 wr_home,
  output logic [ENTRY_BITS-1:0]      wr_entry,
  output logic [ADDR_BITS-1:0]       wr_addr,
  output logic                       wr_beat,
  output logic [BEAT_BITS/8-1:0]     wr_be,
  output logic [BEAT_BITS-1:0]       wr_data,
  output logic [SOCKETS-1:0]         wr_cnflt,
  input  logic                       wr_credit,

  // Write ordered at its home
  input  logic                       done_valid,
  input  logic [ENTRY_BITS-1:0]      done_entry,

  // Incoming snoops from the sockets
  input  logic                       isn_valid,
  input  logic [1:0]                 isn_socket,
  input  logic [ADDR_BITS-1:0]       isn_addr,
  input  logic [ID_BITS-1:0]         isn_id,
  output logic                       isn_credit,

  // Answers to incoming snoops
  output logic                       isr_valid,
  output logic [1:0]                 isr_socket,
  output logic [ID_BITS-1:0]         isr_id,
  output logic [1:0]                 isr_kind,
  input  logic                       isr_credit
);

  // Local reset register
  // The partition's reset input is sampled once here, so the port carries no
  // logic and the fan-out tree starts from a register.
  logic local_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end


  localparam int INDEX_BITS = $clog2(ENTRIES);
  localparam int ROW_BITS   = 6;

  // Response record fields
  localparam int RECORD_TAGS    = 0;
  localparam int RECORD_COUNT   = 32;
  localparam int RECORD_HOME    = 34;
  // Bits 37:36 are not written: no read used the retry count kept there
  localparam int RECORD_SPARE   = 36;
  localparam int RECORD_KINDS   = 38;

  // The wrappers hold 64 bank rows and 32 records
  if (2 * ENTRIES > 64) begin : g_entries_check
    $error("ENTRIES above 32 needs the 128x64 banks and the 64x64 record");
  end

  // ------------------------------------------------------------------------
  // Link levels and sampled inputs
  // ------------------------------------------------------------------------
  logic                          top_up_q;
  logic                          fab_up_q;
  logic                          top_enable;
  logic                          fabric_enable;
  logic [SOCKETS-1:0]            rsp_valid_q;
  logic [2*SOCKETS-1:0]          rsp_kind_q;
  logic [ENTRY_BITS*SOCKETS-1:0] rsp_entry_q;
  logic                          done_valid_q;
  logic [ENTRY_BITS-1:0]         done_entry_q;
  logic                          snp_credit_q;
  logic                          wr_credit_q;
  logic                          cpl_credit_q;
  logic                          isr_credit_q;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      slice_up     <= 1'b0;
      top_up_q     <= 1'b0;
      fab_up_q     <= 1'b0;
      rsp_valid_q  <= '0;
      rsp_kind_q   <= '0;
      rsp_entry_q  <= '0;
      done_valid_q <= 1'b0;
      done_entry_q <= '0;
      snp_credit_q <= 1'b0;
      wr_credit_q  <= 1'b0;
      cpl_credit_q <= 1'b0;
      isr_credit_q <= 1'b0;
    end else begin
      slice_up     <= 1'b1;
      top_up_q     <= top_up;
      fab_up_q     <= fab_up;
      rsp_valid_q  <= rsp_valid;
      rsp_kind_q   <= rsp_kind;
      rsp_entry_q  <= rsp_entry;
      done_valid_q <= done_valid;
      done_entry_q <= done_entry;
      snp_credit_q <= snp_credit;
      wr_credit_q  <= wr_credit;
      cpl_credit_q <= cpl_credit;
      isr_credit_q <= isr_credit;
    end
  end

  assign top_enable    = slice_up && top_up_q;
  assign fabric_enable = slice_up && fab_up_q;

  // Chains are stitched after synthesis
  logic unused_test;
  assign unused_test = ^{scan_in, test_mode};

  assign scan_out    = '0;

  // ------------------------------------------------------------------------
  // Units
  // ------------------------------------------------------------------------
  logic                          lookup_valid;
  logic [ADDR_BITS-1:0]          lookup_addr;
  logic                          lookup_accept;
  logic                          lookup_combine;
  logic [INDEX_BITS-1:0]         lookup_combine_entry;
  logic [INDEX_BITS-1:0]         lookup_alloc_entry;
  logic [1:0]                    lookup_tag_slot;

  logic                          write_beat;
  logic                          write_combine;
  logic [INDEX_BITS-1:0]         write_entry;
  logic [1:0]                    write_tag_slot;
  logic [TAG_BITS-1:0]           write_tag;
  logic [1:0]                    write_home;
  logic [BEAT_BITS/8-1:0]        write_be;
  logic [BEAT_BITS-1:0]          write_data;
  logic                          write_grant;
  logic                          write_record;
  logic                          write_done;

  logic                          check_valid;
  logic [ENTRY_BITS-1:0]         check_entry;
  logic [1:0]                    check_socket;
  logic                          check_accept;
  logic                          check_ready;
  logic                          check_stale;
  logic                          merge_valid;
  logic [ENTRY_BITS-1:0]         merge_entry;
  logic                          merge_beat;
  logic [BEAT_BITS-1:0]          merge_data;
  logic                          forward_stale;

  logic                          snoop_valid;
  logic [ADDR_BITS-1:0]          snoop_addr;
  logic [1:0]                    snoop_socket;
  logic                          snoop_hold;
  logic                          snoop_cnflt;

  logic [SOCKETS-1:0]            rsp_stale;
  logic                          close_hold;
  logic                          close_valid;
  logic                          close_write;
  logic [INDEX_BITS-1:0]         close_entry;
  logic [2*SOCKETS-1:0]          close_kinds;
  logic                          close_retry;

  logic [ENTRIES-1:0]            issue_request;
  logic                          issue_valid;
  logic [INDEX_BITS-1:0]         issue_entry;
  logic [1:0]                    issue_kind;
  logic [SOCKETS-1:0]            issue_mask;

  logic [ENTRIES-1:0]            commit_request;
  logic                          first_valid;
  logic [INDEX_BITS-1:0]         first_entry;
  logic                          second_valid;
  logic [INDEX_BITS-1:0]         second_entry;
  logic                          third_valid;
  logic [INDEX_BITS-1:0]         third_entry;
  logic [INDEX_BITS-1:0]         read_entry;
  logic [ADDR_BITS-1:0]          read_addr;
  logic [SOCKETS-1:0]            commit_cnflt;
  logic                          commit_merged;

  logic [ENTRIES-1:0]            complete_request;
  logic                          report_valid;
  logic [INDEX_BITS-1:0]         report_entry;
  logic                          complete_pick;
  logic [INDEX_BITS-1:0]         complete_pick_entry;
  logic                          complete_read;
  logic [INDEX_BITS-1:0]         complete_read_entry;
  logic                          released;
  logic [INDEX_BITS-1:0]         released_entry;
  logic [ENTRIES-1:0]            single_tag;
  logic                          free_valid;
  logic [INDEX_BITS-1:0]         free_entry;

  logic [LINE_BITS/8-1:0]        mask_read_data;
  logic [45:0]                   record_read_data;
  logic [BEAT_BITS-1:0]          bank_read_data;

  ioc_slice_ingress u_ingress (
    .clk                  (clk),
    .rst_n                (local_rst_n),
    .scan_en              (scan_en),
    .in_valid             (in_valid),
    .in_addr              (in_addr),
    .in_tag               (in_tag),
    .in_home              (in_home),
    .in_be                (in_be),
    .in_data              (in_data),
    .credit_enable        (top_enable),
    .in_credit            (in_credit),
    .lookup_valid         (lookup_valid),
    .lookup_addr          (lookup_addr),
    .lookup_accept        (lookup_accept),
    .lookup_combine       (lookup_combine),
    .lookup_combine_entry (lookup_combine_entry),
    .lookup_alloc_entry   (lookup_alloc_entry),
    .lookup_tag_slot      (lookup_tag_slot),
    .write_beat           (write_beat),
    .write_combine        (write_combine),
    .write_entry          (write_entry),
    .write_tag_slot       (write_tag_slot),
    .write_tag            (write_tag),
    .write_home           (write_home),
    .write_be             (write_be),
    .write_data           (write_data),
    .bank_free            (!merge_valid),
    .record_free          (!close_valid),
    .write_grant          (write_grant),
    .write_record         (write_record),
    .write_done           (write_done)
  );

  // A line whose beat 0 goes without its record needs the record port for
  // beat 1, so no close is picked for that cycle.
  assign close_hold = write_grant && !write_beat && !write_record;

  ioc_slice_forward u_forward (
    .clk           (clk),
    .rst_n         (local_rst_n),
    .scan_en       (scan_en),
    .fwd_valid     (fwd_valid),
    .fwd_socket    (fwd_socket),
    .fwd_entry     (fwd_entry),
    .fwd_beat      (fwd_beat),
    .fwd_data      (fwd_data),
    .credit_enable (fabric_enable),
    .fwd_credit    (fwd_credit),
    .check_valid   (check_valid),
    .check_entry   (check_entry),
    .check_socket  (check_socket),
    .check_accept  (check_accept),
    .check_stale   (check_stale),
    .merge_valid   (merge_valid),
    .merge_entry   (merge_entry),
    .merge_beat    (merge_beat),
    .merge_data    (merge_data),
    .stale         (forward_stale)
  );

  ioc_slice_incoming u_incoming (
    .clk           (clk),
    .rst_n         (local_rst_n),
    .scan_en       (scan_en),
    .isn_valid     (isn_valid),
    .isn_socket    (isn_socket),
    .isn_addr      (isn_addr),
    .isn_id        (isn_id),
    .credit_enable (fabric_enable),
    .isn_credit    (isn_credit),
    .lookup_valid  (snoop_valid),
    .lookup_addr   (snoop_addr),
    .lookup_socket (snoop_socket),
    .lookup_hold   (snoop_hold),
    .lookup_cnflt  (snoop_cnflt),
    .isr_credit_in (isr_credit_q),
    .isr_valid     (isr_valid),
    .isr_socket    (isr_socket),
    .isr_id        (isr_id),
    .isr_kind      (isr_kind),
    .cnflt_sent    (ev_cnflt)
  );

  ioc_slice_tracker u_tracker (
    .clk                  (clk),
    .rst_n                (local_rst_n),
    .scan_en              (scan_en),
    .lookup_valid         (lookup_valid),
    .lookup_addr          (lookup_addr),
    .lookup_accept        (lookup_accept),
    .lookup_combine       (lookup_combine),
    .lookup_combine_entry (lookup_combine_entry),
    .lookup_alloc_entry   (lookup_alloc_entry),
    .lookup_tag_slot      (lookup_tag_slot),
    .fill_done            (write_done),
    .fill_combine         (write_combine),
    .fill_entry           (write_entry),
    .fill_home            (write_home),
    .snoop_valid          (snoop_valid),
    .snoop_addr           (snoop_addr),
    .snoop_socket         (snoop_socket),
    .snoop_hold           (snoop_hold),
    .snoop_cnflt          (snoop_cnflt),
    .rsp_valid            (rsp_valid_q),
    .rsp_kind             (rsp_kind_q),
    .rsp_entry            (rsp_entry_q),
    .rsp_stale            (rsp_stale),
    .beat_valid           (check_valid),
    .beat_entry           (check_entry),
    .beat_socket          (check_socket),
    .beat_ready           (check_ready),
    .beat_stale           (check_stale),
    .beat_merged          (merge_valid),
    .merged_entry         (merge_entry),
    .close_hold           (close_hold),
    .close_valid          (close_valid),
    .close_write          (close_write),
    .close_entry          (close_entry),
    .close_kinds          (close_kinds),
    .close_retry          (close_retry),
    .issue_request        (issue_request),
    .issue_valid          (issue_valid),
    .issue_entry          (issue_entry),
    .issue_kind           (issue_kind),
    .issue_mask           (issue_mask),
    .commit_request       (commit_request),
    .commit_start         (first_valid),
    .commit_start_entry   (first_entry),
    .commit_read          (second_valid),
    .commit_read_entry    (second_entry),
    .commit_cnflt         (commit_cnflt),
    .commit_merged        (commit_merged),
    .commit_end           (third_valid),
    .commit_end_entry     (third_entry),
    .read_entry           (read_entry),
    .read_addr            (read_addr),
    .done_valid           (done_valid_q),
    .done_entry           (done_entry_q),
    .complete_request     (complete_request),
    .report_valid         (report_valid),
    .report_entry         (report_entry),
    .complete_pick        (complete_pick),
    .complete_pick_entry  (complete_pick_entry),
    .released             (released),
    .released_entry       (released_entry),
    .single_tag           (single_tag),
    .free_valid           (free_valid),
    .free_entry           (free_entry)
  );

  // The commit's address read goes ahead of the snoop issue's
  assign read_entry = second_valid ? second_entry : issue_entry;

  ioc_slice_issue u_issue (
    .clk            (clk),
    .rst_n          (local_rst_n),
    .scan_en        (scan_en),
    .request        (issue_request),
    .snp_credit_in  (snp_credit_q),
    .hold           (first_valid),
    .send_valid     (issue_valid),
    .send_entry     (issue_entry),
    .send_kind      (issue_kind),
    .send_mask      (issue_mask),
    .send_addr      (read_addr),
    .snp_valid      (snp_valid),
    .snp_kind       (snp_kind),
    .snp_mask       (snp_mask),
    .snp_addr       (snp_addr),
    .snp_entry      (snp_entry),
    .released       (released),
    .released_entry (released_entry)
  );

  ioc_slice_commit u_commit (
    .clk          (clk),
    .rst_n        (local_rst_n),
    .scan_en      (scan_en),
    .request      (commit_request),
    .wr_credit_in (wr_credit_q),
    .first_valid  (first_valid),
    .first_entry  (first_entry),
    .second_valid (second_valid),
    .second_entry (second_entry),
    .third_valid  (third_valid),
    .third_entry  (third_entry),
    .bank_data    (bank_read_data),
    .mask_data    (mask_read_data),
    .record_home  (record_read_data[RECORD_HOME +: 2]),
    .entry_addr   (read_addr),
    .entry_cnflt  (commit_cnflt),
    .entry_merged (commit_merged),
    .wr_valid     (wr_valid),
    .wr_home      (wr_home),
    .wr_entry     (wr_entry),
    .wr_addr      (wr_addr),
    .wr_beat      (wr_beat),
    .wr_be        (wr_be),
    .wr_data      (wr_data),
    .wr_cnflt     (wr_cnflt)
  );

  ioc_slice_complete u_complete (
    .clk            (clk),
    .rst_n          (local_rst_n),
    .request        (complete_request),
    .report_offered (done_valid_q),
    .report_valid   (report_valid),
    .report_entry   (report_entry),
    .pick           (complete_pick),
    .pick_entry     (complete_pick_entry),
    .read           (complete_read),
    .read_entry     (complete_read_entry),
    .read_grant     (!first_valid),
    .record_tags    (record_read_data[RECORD_TAGS +: TAG_BITS*TAGS_PER_LINE]),
    .record_count   (record_read_data[RECORD_COUNT +: 2]),
    .single_tag     (single_tag),
    .free_valid     (free_valid),
    .free_entry     (free_entry),
    .cpl_credit_in  (cpl_credit_q),
    .cpl_valid      (cpl_valid),
    .cpl_tag        (cpl_tag)
  );

  // ------------------------------------------------------------------------
  // Data banks
  // ------------------------------------------------------------------------
  logic                   bank_write;
  logic [ROW_BITS-1:0]    bank_write_row;
  logic [BEAT_BITS-1:0]   bank_write_data;
  logic [BEAT_BITS/8-1:0] bank_byte_mask;
  logic [BEAT_BITS-1:0]   bank_bit_mask;
  logic                   bank_read;
  logic [ROW_BITS-1:0]    bank_read_row;
  logic [BEAT_BITS/8-1:0] merge_dma_bytes;

  // A merge beat goes ahead of a fill beat. Its mask was read a cycle earlier,
  // so a combine beat written in between would be overwritten by the merge.
  assign merge_dma_bytes = merge_beat ? mask_read_data[LINE_BITS/8-1:BEAT_BITS/8]
                                      : mask_read_data[BEAT_BITS/8-1:0];

  assign bank_write      = merge_valid || write_grant;
  assign bank_write_row  = merge_valid ? ROW_BITS'({merge_entry[INDEX_BITS-1:0], merge_beat})
                                       : ROW_BITS'({write_entry, write_beat});
  assign bank_write_data = merge_valid ? merge_data : write_data;
  assign bank_byte_mask  = merge_valid ? ~merge_dma_bytes : write_be;

  always_comb begin
    for (int byte_index = 0; byte_index < BEAT_BITS / 8; byte_index++) begin
      bank_bit_mask[8*byte_index +: 8] = {8{bank_byte_mask[byte_index]}};
    end
  end

  assign bank_read     = first_valid || second_valid;
  assign bank_read_row = first_valid ? ROW_BITS'({first_entry, 1'b0})
                                     : ROW_BITS'({second_entry, 1'b1});

  ioc_ram_64x64 u_bank0 (
    .clk     (clk),
    .wr_en   (bank_write),
    .wr_addr (bank_write_row),
    .wr_data (bank_write_data[63:0]),
    .wr_mask (bank_bit_mask[63:0]),
    .rd_en   (bank_read),
    .rd_addr (bank_read_row),
    .rd_data (bank_read_data[63:0])
  );

  ioc_ram_64x64 u_bank1 (
    .clk     (clk),
    .wr_en   (bank_write),
    .wr_addr (bank_write_row),
    .wr_data (bank_write_data[127:64]),
    .wr_mask (bank_bit_mask[127:64]),
    .rd_en   (bank_read),
    .rd_addr (bank_read_row),
    .rd_data (bank_read_data[127:64])
  );

  ioc_ram_64x64 u_bank2 (
    .clk     (clk),
    .wr_en   (bank_write),
    .wr_addr (bank_write_row),
    .wr_data (bank_write_data[191:128]),
    .wr_mask (bank_bit_mask[191:128]),
    .rd_en   (bank_read),
    .rd_addr (bank_read_row),
    .rd_data (bank_read_data[191:128])
  );

  ioc_ram_64x64 u_bank3 (
    .clk     (clk),
    .wr_en   (bank_write),
    .wr_addr (bank_write_row),
    .wr_data (bank_write_data[255:192]),
    .wr_mask (bank_bit_mask[255:192]),
    .rd_en   (bank_read),
    .rd_addr (bank_read_row),
    .rd_data (bank_read_data[255:192])
  );

  // ------------------------------------------------------------------------
  // Byte-valid mask
  // ------------------------------------------------------------------------
  logic                   mask_write;
  logic [LINE_BITS/8-1:0] mask_write_data;
  logic [LINE_BITS/8-1:0] mask_write_mask;
  logic [LINE_BITS/8-1:0] mask_half;
  logic [LINE_BITS/8-1:0] mask_be;
  logic                   mask_read;
  logic [INDEX_BITS-1:0]  mask_read_row;

  // A fill sets its half of the row and a combine ORs into it
  assign mask_write      = write_grant;
  assign mask_half       = write_beat ? {{BEAT_BITS/8{1'b1}}, {BEAT_BITS/8{1'b0}}}
                                      : {{BEAT_BITS/8{1'b0}}, {BEAT_BITS/8{1'b1}}};
  assign mask_be         = {write_be, write_be} & mask_half;
  assign mask_write_data = write_combine ? mask_half : mask_be;
  assign mask_write_mask = write_combine ? mask_be : mask_half;

  // The commit owns the read port in its two read cycles
  assign check_accept  = check_ready && !bank_read;
  assign mask_read     = bank_read || (check_valid && check_accept);
  assign mask_read_row = first_valid  ? first_entry
                       : second_valid ? second_entry
                       : check_entry[INDEX_BITS-1:0];

  ioc_ram_64x64 u_mask (
    .clk     (clk),
    .wr_en   (mask_write),
    .wr_addr (ROW_BITS'(write_entry)),
    .wr_data (mask_write_data),
    .wr_mask (mask_write_mask),
    .rd_en   (mask_read),
    .rd_addr (ROW_BITS'(mask_read_row)),
    .rd_data (mask_read_data)
  );

  // ------------------------------------------------------------------------
  // Response record
  // ------------------------------------------------------------------------
  logic                   record_write;
  logic [INDEX_BITS-1:0]  record_write_row;
  logic [45:0]            record_write_data;
  logic [45:0]            record_write_mask;
  logic                   record_read;
  logic [INDEX_BITS-1:0]  record_read_row;

  // The tag slot is decoded into constant fields. Yosys reads a shifted
  // part-select here as a negative-offset select, which the simulator of
  // the mutant check evaluates wrongly.
  always_comb begin
    record_write_data = '0;
    record_write_mask = '0;
    if (close_valid) begin
      record_write_data[RECORD_KINDS +: 2*SOCKETS]  = close_kinds;
      record_write_mask[RECORD_KINDS +: 2*SOCKETS]  = '1;
    end else if (write_combine) begin
      for (int slot = 0; slot < TAGS_PER_LINE; slot++) begin
        if (write_tag_slot == 2'(slot)) begin
          record_write_data[RECORD_TAGS + TAG_BITS*slot +: TAG_BITS] = write_tag;
          record_write_mask[RECORD_TAGS + TAG_BITS*slot +: TAG_BITS] = '1;
        end
      end
      record_write_data[RECORD_COUNT +: 2] = write_tag_slot;
      record_write_mask[RECORD_COUNT +: 2] = '1;
    end else begin
      record_write_data[RECORD_TAGS +: TAG_BITS] = write_tag;
      record_write_data[RECORD_HOME +: 2]        = write_home;
      record_write_mask                          = '1;
    end
  end

  // A close owns the record port in its cycle even if a combine cancels it,
  // which keeps the cancel off the record write data.
  assign record_write     = close_write || write_record;
  assign record_write_row = close_valid ? close_entry : write_entry;
  assign record_read      = first_valid || complete_read;
  assign record_read_row  = first_valid ? first_entry : complete_read_entry;

  ioc_ram_32x46 u_record (
    .clk     (clk),
    .wr_en   (record_write),
    .wr_addr (5'(record_write_row)),
    .wr_data (record_write_data),
    .wr_mask (record_write_mask),
    .rd_en   (record_read),
    .rd_addr (5'(record_read_row)),
    .rd_data (record_read_data)
  );

  // Answer kinds are kept for inspection only, and bits 37:36 are spare
  logic unused_record;
  assign unused_record = ^record_read_data[45:RECORD_SPARE];

  // ------------------------------------------------------------------------
  // Events
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      ev_stale   <= '0;
      ev_retry   <= 1'b0;
      ev_combine <= 1'b0;
    end else begin
      ev_stale   <= 3'(rsp_stale[0]) + 3'(rsp_stale[1]) + 3'(rsp_stale[2])
                    + 3'(rsp_stale[3]) + 3'(forward_stale);
      ev_retry   <= close_retry;
      ev_combine <= lookup_accept && lookup_combine;
    end
  end

endmodule
