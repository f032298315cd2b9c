// ---------------------------------------------------------------------------
// ioc_slice_tracker.sv : entry table, address CAM and answer tally
// ---------------------------------------------------------------------------
module ioc_slice_tracker
  import ioc_pkg::*;
#(
  parameter int INDEX_BITS = $clog2(ENTRIES)
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // DMA lookup
  input  logic                          lookup_valid,
  input  logic [ADDR_BITS-1:0]          lookup_addr,
  output logic                          lookup_accept,
  output logic                          lookup_combine,
  output logic [INDEX_BITS-1:0]         lookup_combine_entry,
  output logic [INDEX_BITS-1:0]         lookup_alloc_entry,
  output logic [1:0]                    lookup_tag_slot,

  // Fill or combine writes finished
  input  logic                          fill_done,
  input  logic                          fill_combine,
  input  logic [INDEX_BITS-1:0]         fill_entry,
  input  logic [1:0]                    fill_home,

  // Incoming snoop lookup
  input  logic                          snoop_valid,
  input  logic [ADDR_BITS-1:0]          snoop_addr,
  input  logic [1:0]                    snoop_socket,
  output logic                          snoop_hold,
  output logic                          snoop_cnflt,

  // Answers to the INV
  input  logic [SOCKETS-1:0]            rsp_valid,
  input  logic [2*SOCKETS-1:0]          rsp_kind,
  input  logic [ENTRY_BITS*SOCKETS-1:0] rsp_entry,
  output logic [SOCKETS-1:0]            rsp_stale,

  // Forwarded beats
  input  logic                          beat_valid,
  input  logic [ENTRY_BITS-1:0]         beat_entry,
  input  logic [1:0]                    beat_socket,
  output logic                          beat_ready,
  output logic                          beat_stale,
  input  logic                          beat_merged,
  input  logic [ENTRY_BITS-1:0]         merged_entry,

  // Tally close and its record write
  input  logic                          close_hold,
  output logic                          close_valid,
  output logic                          close_write,
  output logic [INDEX_BITS-1:0]         close_entry,
  output logic [2*SOCKETS-1:0]          close_kinds,
  output logic                          close_retry,

  // Snoop issue
  output logic [ENTRIES-1:0]            issue_request,
  input  logic                          issue_valid,
  input  logic [INDEX_BITS-1:0]         issue_entry,
  output logic [1:0]                    issue_kind,
  output logic [SOCKETS-1:0]            issue_mask,

  // Commit
  output logic [ENTRIES-1:0]            commit_request,
  input  logic                          commit_start,
  input  logic [INDEX_BITS-1:0]         commit_start_entry,
  input  logic                          commit_read,
  input  logic [INDEX_BITS-1:0]         commit_read_entry,
  output logic [SOCKETS-1:0]            commit_cnflt,
  output logic                          commit_merged,
  input  logic                          commit_end,
  input  logic [INDEX_BITS-1:0]         commit_end_entry,

  // Line address of one entry, for the snoop issue or the commit
  input  logic [INDEX_BITS-1:0]         read_entry,
  output logic [ADDR_BITS-1:0]          read_addr,

  // Write ordered at the home
  input  logic                          done_valid,
  input  logic [ENTRY_BITS-1:0]         done_entry,

  // Completions and release
  output logic [ENTRIES-1:0]            complete_request,
  output logic                          report_valid,
  output logic [INDEX_BITS-1:0]         report_entry,
  input  logic                          complete_pick,
  input  logic [INDEX_BITS-1:0]         complete_pick_entry,
  input  logic                          released,
  input  logic [INDEX_BITS-1:0]         released_entry,
  output logic [ENTRIES-1:0]            single_tag,
  input  logic                          free_valid,
  input  logic [INDEX_BITS-1:0]         free_entry
);

  localparam int LEVELS = $clog2(ENTRIES);

  // ------------------------------------------------------------------------
  // Entry states
  // ------------------------------------------------------------------------
  typedef enum logic [2:0] {
    FREE   = 3'd0,
    FILL   = 3'd1,
    WAIT   = 3'd2,
    SNOOP  = 3'd3,
    COMMIT = 3'd4,
    DONE   = 3'd5
  } entry_state_t;

  entry_state_t            state           [ENTRIES];
  logic [ADDR_BITS-1:0]    addr            [ENTRIES];
  logic [INDEX_BITS-1:0]   pred            [ENTRIES];
  logic [1:0]              home            [ENTRIES];
  logic [1:0]              tag_count       [ENTRIES];
  logic [3:0]              beats           [ENTRIES];
  logic [SOCKETS-1:0]      answered        [ENTRIES];
  logic [SOCKETS-1:0]      fwdm            [ENTRIES];
  logic [SOCKETS-1:0]      cnflt_received  [ENTRIES];
  logic [SOCKETS-1:0]      cnflt_answered  [ENTRIES];
  logic [SOCKETS-1:0]      cnflt_excused   [ENTRIES];
  logic [ENTRIES-1:0]      youngest;
  logic [ENTRIES-1:0]      blocked;
  logic [ENTRIES-1:0]      combine_pending;
  logic [ENTRIES-1:0]      inv_request;
  logic [ENTRIES-1:0]      ret_request;
  logic [ENTRIES-1:0]      rel_request;
  logic [ENTRIES-1:0]      inv_issued;
  logic [ENTRIES-1:0]      inv_open;
  logic [ENTRIES-1:0]      wr_started;
  logic [ENTRIES-1:0]      reported;
  logic [ENTRIES-1:0]      cpl_request;
  logic [ENTRIES-1:0]      reportable;
  logic [ENTRIES-1:0]      merged;

  // ------------------------------------------------------------------------
  // Event decodes
  // ------------------------------------------------------------------------
  function automatic logic [ENTRIES-1:0] decode(input logic valid, input logic [ENTRY_BITS-1:0] index);
    logic [ENTRIES-1:0] onehot;
    onehot = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      onehot[entry] = valid && index == ENTRY_BITS'(entry);
    end
    return onehot;
  endfunction

  function automatic logic [INDEX_BITS-1:0] encode(input logic [ENTRIES-1:0] onehot);
    logic [INDEX_BITS-1:0] index;
    index = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (onehot[entry]) begin
        index = index | INDEX_BITS'(entry);
      end
    end
    return index;
  endfunction

  // Two beats for every FWDM answer
  function automatic logic [3:0] expected_beats(input logic [SOCKETS-1:0] sockets);
    logic [3:0] total;
    total = '0;
    for (int socket = 0; socket < SOCKETS; socket++) begin
      total = total + {2'b00, sockets[socket], 1'b0};
    end
    return total;
  endfunction

  logic [ENTRIES-1:0] fill_hot;
  logic [ENTRIES-1:0] free_hot;
  logic [ENTRIES-1:0] merged_hot;
  logic [ENTRIES-1:0] issue_hot;
  logic [ENTRIES-1:0] commit_start_hot;
  logic [ENTRIES-1:0] commit_read_hot;
  logic [ENTRIES-1:0] read_hot;
  logic [ENTRIES-1:0] commit_end_hot;
  logic [ENTRIES-1:0] done_hot;
  logic [ENTRIES-1:0] complete_hot;
  logic [ENTRIES-1:0] released_hot;
  logic [ENTRIES-1:0] unblock;

  assign fill_hot         = decode(fill_done, ENTRY_BITS'(fill_entry));
  assign free_hot         = decode(free_valid, ENTRY_BITS'(free_entry));
  assign merged_hot       = decode(beat_merged, merged_entry);
  assign issue_hot        = decode(issue_valid, ENTRY_BITS'(issue_entry));
  assign commit_start_hot = decode(commit_start, ENTRY_BITS'(commit_start_entry));
  assign commit_read_hot  = decode(1'b1, ENTRY_BITS'(commit_read_entry));
  assign read_hot         = decode(1'b1, ENTRY_BITS'(read_entry));
  assign commit_end_hot   = decode(commit_end, ENTRY_BITS'(commit_end_entry));
  assign done_hot         = decode(done_valid, done_entry);
  assign complete_hot     = decode(complete_pick, ENTRY_BITS'(complete_pick_entry));
  assign released_hot     = decode(released, ENTRY_BITS'(released_entry));

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      unblock[entry] = free_valid && state[entry] != FREE && blocked[entry] && pred[entry] == free_entry;
    end
  end

  // ------------------------------------------------------------------------
  // DMA lookup
  // ------------------------------------------------------------------------
  logic [ENTRIES-1:0] live;
  logic [ENTRIES-1:0] lookup_match;
  logic [ENTRIES-1:0] tail_match;
  logic [ENTRIES-1:0] combinable;
  logic [ENTRIES-1:0] free_vector;
  logic [ENTRIES-1:0] free_lower;
  logic [ENTRIES-1:0] alloc_pick;
  logic [ENTRIES-1:0] alloc_hot;
  logic [ENTRIES-1:0] alloc_slot;
  logic [ENTRIES-1:0] superseded;
  logic               any_free;
  logic [ENTRIES-1:0] combine_hot;
  logic [ENTRIES-1:0] closing_hot;
  logic               line_held;

  // An entry freed in this cycle no longer matches and can be allocated again
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      live[entry]         = state[entry] != FREE && !free_hot[entry];
      lookup_match[entry] = live[entry] && addr[entry] == lookup_addr;
      tail_match[entry]   = lookup_match[entry] && youngest[entry];
      combinable[entry]   = tail_match[entry]
                            && (state[entry] == FILL || state[entry] == WAIT || state[entry] == SNOOP)
                            && tag_count[entry] != 2'd3
                            && !closing_hot[entry];
      free_vector[entry]  = state[entry] == FREE || free_hot[entry];
    end
  end

  always_comb begin
    free_lower = free_vector;
    for (int level = 0; level < LEVELS; level++) begin
      free_lower = free_lower | (free_lower << (1 << level));
    end
  end

  assign alloc_pick      = free_vector & ~(free_lower << 1);
  assign any_free        = free_vector != '0;
  assign line_held       = tail_match != '0;
  assign lookup_combine  = combinable != '0;
  assign lookup_accept   = lookup_valid && (lookup_combine || any_free);
  assign lookup_combine_entry = encode(combinable);
  assign lookup_alloc_entry   = encode(alloc_pick);
  assign alloc_hot       = (lookup_valid && !lookup_combine) ? alloc_pick : '0;
  assign alloc_slot      = lookup_valid ? alloc_pick : '0;
  assign combine_hot     = lookup_valid ? combinable : '0;

  // The youngest entry of the line hands over when it cannot take the write
  assign superseded      = (lookup_valid && any_free) ? tail_match & ~combinable : '0;

  always_comb begin
    lookup_tag_slot = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (combinable[entry]) begin
        lookup_tag_slot = lookup_tag_slot | (tag_count[entry] + 2'd1);
      end
    end
  end

  // Address registers, written into the next free entry on every lookup
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_addr
    logic                 addr_clk;
    logic [ADDR_BITS-1:0] line_addr;

    ioc_clock_gate u_gate (
      .clk       (clk),
      .enable    (lookup_valid && alloc_pick[entry]),
      .scan_en   (scan_en),
      .gated_clk (addr_clk)
    );

    always_ff @(posedge addr_clk) begin
      line_addr <= lookup_addr;
    end

    assign addr[entry] = line_addr;
  end

  // ------------------------------------------------------------------------
  // Incoming snoop lookup against the active entry of the line
  // ------------------------------------------------------------------------
  logic [ENTRIES-1:0] snoop_match;
  logic [ENTRIES-1:0] cnflt_hot;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      snoop_match[entry] = snoop_valid && live[entry]
                           && (state[entry] == SNOOP || state[entry] == COMMIT || state[entry] == DONE)
                           && addr[entry] == snoop_addr;
      cnflt_hot[entry]   = snoop_match[entry] && inv_issued[entry] && !wr_started[entry];
    end
  end

  assign snoop_hold  = (snoop_match & wr_started) != '0;
  assign snoop_cnflt = cnflt_hot != '0;

  // ------------------------------------------------------------------------
  // Answer lanes
  // ------------------------------------------------------------------------
  logic [SOCKETS-1:0] accept [ENTRIES];
  logic [SOCKETS-1:0] lane_fwdm;
  logic [SOCKETS-1:0] lane_cnflt;

  always_comb begin
    rsp_stale = rsp_valid;
    for (int socket = 0; socket < SOCKETS; socket++) begin
      lane_fwdm[socket]  = rsp_kind[2*socket +: 2] == KIND_FWDM;
      lane_cnflt[socket] = rsp_kind[2*socket +: 2] == KIND_CNFLT;
    end
    for (int entry = 0; entry < ENTRIES; entry++) begin
      for (int socket = 0; socket < SOCKETS; socket++) begin
        accept[entry][socket] = rsp_valid[socket]
                                && rsp_entry[ENTRY_BITS*socket +: ENTRY_BITS] == ENTRY_BITS'(entry)
                                && inv_open[entry] && !answered[entry][socket];
        if (accept[entry][socket]) begin
          rsp_stale[socket] = 1'b0;
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Forwarded beat check, including an FWDM answer taken in this cycle
  // ------------------------------------------------------------------------
  logic [ENTRIES-1:0] beat_hot;
  logic [ENTRIES-1:0] beat_owner;

  assign beat_hot = decode(beat_valid, beat_entry);

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      beat_owner[entry] = beat_hot[entry] && inv_open[entry]
                          && (fwdm[entry][beat_socket]
                              || (accept[entry][beat_socket] && lane_fwdm[beat_socket]));
    end
  end

  assign beat_ready = (beat_owner & ~combine_pending) != '0;
  assign beat_stale = beat_valid && beat_owner == '0;

  // ------------------------------------------------------------------------
  // Tally close, one entry a cycle
  // ------------------------------------------------------------------------
  logic [ENTRIES-1:0]    close_ready;
  logic [ENTRIES-1:0]    close_grant;
  logic [ENTRIES-1:0]    close_lower;
  logic                  close_any;
  logic [ENTRIES-1:0]    retry_vector;
  logic [ENTRIES-1:0]    close_hot;
  logic                  close_abort;
  logic [SOCKETS-1:0]    closing_fwdm;
  logic [SOCKETS-1:0]    closing_cnflt;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      close_ready[entry]  = inv_open[entry] && answered[entry] == '1
                            && beats[entry] == expected_beats(fwdm[entry])
                            && !combine_pending[entry] && !closing_hot[entry];
      retry_vector[entry] = (cnflt_received[entry] & ~cnflt_excused[entry]) != '0;
    end
  end

  // Lowest entry first: closes run at one a cycle, well above the rate at
  // which tallies fill, so no entry waits long.
  always_comb begin
    close_lower = close_ready;
    for (int level = 0; level < LEVELS; level++) begin
      close_lower = close_lower | (close_lower << (1 << level));
    end
  end

  assign close_grant = close_ready & ~(close_lower << 1);
  assign close_any   = close_ready != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_valid <= 1'b0;
      close_entry <= '0;
    end else begin
      close_valid <= close_any && !close_hold;
      if (close_any && !close_hold) begin
        close_entry <= encode(close_grant);
      end
    end
  end

  // A combine decided in the pick cycle holds the close back
  assign closing_hot = decode(close_valid, ENTRY_BITS'(close_entry));
  assign close_abort = (closing_hot & combine_pending) != '0;
  assign close_hot   = close_abort ? '0 : closing_hot;
  assign close_write = close_valid && !close_abort;
  assign close_retry = close_write && (closing_hot & retry_vector) != '0;

  always_comb begin
    closing_fwdm    = '0;
    closing_cnflt   = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (closing_hot[entry]) begin
        closing_fwdm    = closing_fwdm | fwdm[entry];
        closing_cnflt   = closing_cnflt | cnflt_received[entry];
      end
    end
    for (int socket = 0; socket < SOCKETS; socket++) begin
      close_kinds[2*socket +: 2] = closing_fwdm[socket]  ? KIND_FWDM
                                 : closing_cnflt[socket] ? KIND_CNFLT
                                 : KIND_I;
    end
  end

  // ------------------------------------------------------------------------
  // Issue, commit and completion requests
  // ------------------------------------------------------------------------
  logic [ENTRIES-1:0] issue_ret;
  logic [ENTRIES-1:0] issue_rel;
  logic [ENTRIES-1:0] issue_inv;

  assign issue_request    = inv_request | ret_request | rel_request;
  assign complete_request = cpl_request;

  // A report accepted in this cycle, offered to the completion stage before
  // it sets its request. An entry with a REL to send is not offered, because
  // its completions wait until the REL has left on its ports.
  assign report_valid = (done_hot & reportable & ~merged) != '0;
  assign report_entry = INDEX_BITS'(done_entry);

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      reportable[entry] = state[entry] == DONE && !reported[entry];
      merged[entry]     = fwdm[entry] != '0;
      single_tag[entry] = tag_count[entry] == 2'd0;
    end
  end

  // ------------------------------------------------------------------------
  // Commit order
  // ------------------------------------------------------------------------
  // Lines of one home arrive in runs, and a line waiting in the fabric for a
  // busy home holds up the slice's later lines to idle homes. The commit
  // therefore prefers a line for another home than the line last read out.
  // The request is registered off the tally close, so the pick starts from
  // flops. It lags the pick by a cycle, which is harmless because no commit
  // starts in the cycle after another.
  logic [ENTRIES-1:0] commit_waiting;
  logic [ENTRIES-1:0] commit_other;
  logic [1:0]         read_home;
  logic [1:0]         last_home;

  always_comb begin
    read_home = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (commit_read_hot[entry]) begin
        read_home = read_home | home[entry];
      end
    end
    if (!commit_read) begin
      read_home = last_home;
    end
  end

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      commit_waiting[entry] = (state[entry] == COMMIT && !wr_started[entry])
                              || (close_hot[entry] && !retry_vector[entry]);
      commit_other[entry]   = commit_waiting[entry] && home[entry] != read_home;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_request <= '0;
      last_home      <= '0;
    end else begin
      commit_request <= (commit_other != '0) ? commit_other : commit_waiting;
      last_home      <= read_home;
    end
  end

  // RET goes ahead of the INV that follows it
  assign issue_ret = issue_hot & ret_request;
  assign issue_rel = issue_hot & ~ret_request & rel_request;
  assign issue_inv = issue_hot & ~ret_request & ~rel_request;

  always_comb begin
    read_addr     = '0;
    issue_mask    = '0;
    commit_cnflt  = '0;
    commit_merged = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (read_hot[entry]) begin
        read_addr = read_addr | addr[entry];
      end
      if (issue_hot[entry]) begin
        issue_mask = issue_mask | fwdm[entry];
      end
      if (commit_read_hot[entry]) begin
        commit_cnflt  = commit_cnflt | cnflt_answered[entry];
        commit_merged = commit_merged | (fwdm[entry] != '0);
      end
    end
    if (issue_ret != '0) begin
      issue_kind = SNP_RET;
    end else if (issue_rel != '0) begin
      issue_kind = SNP_REL;
    end else begin
      issue_kind = SNP_INV;
      issue_mask = '1;
    end
  end

  // ------------------------------------------------------------------------
  // Entry registers
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        state[entry]          <= FREE;
        pred[entry]           <= '0;
        home[entry]           <= '0;
        tag_count[entry]      <= '0;
        beats[entry]          <= '0;
        answered[entry]       <= '0;
        fwdm[entry]           <= '0;
        cnflt_received[entry] <= '0;
        cnflt_answered[entry] <= '0;
        cnflt_excused[entry]  <= '0;
      end
      youngest        <= '0;
      blocked         <= '0;
      combine_pending <= '0;
      inv_request     <= '0;
      ret_request     <= '0;
      rel_request     <= '0;
      inv_issued      <= '0;
      inv_open        <= '0;
      wr_started      <= '0;
      reported        <= '0;
      cpl_request     <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin

        // Release, ahead of an allocation of the same entry
        if (free_hot[entry]) begin
          state[entry]      <= FREE;
          youngest[entry]   <= 1'b0;
          inv_issued[entry] <= 1'b0;
        end

        // Allocation. Fields other than the state are written into the picked
        // free entry on every lookup, so the combine decision stays off their
        // enables. A free entry ignores them.
        if (alloc_slot[entry]) begin
          pred[entry]            <= encode(tail_match);
          tag_count[entry]       <= '0;
          cnflt_answered[entry]  <= '0;
          cnflt_excused[entry]   <= '0;
          youngest[entry]        <= 1'b1;
          blocked[entry]         <= line_held;
          combine_pending[entry] <= 1'b0;
          inv_issued[entry]      <= 1'b0;
          wr_started[entry]      <= 1'b0;
          reported[entry]        <= 1'b0;
        end
        if (alloc_hot[entry]) begin
          state[entry] <= FILL;
        end

        // A newer entry of the line takes over as youngest
        if (superseded[entry]) begin
          youngest[entry] <= 1'b0;
        end

        // Combine
        if (combine_hot[entry]) begin
          tag_count[entry]       <= tag_count[entry] + 2'd1;
          combine_pending[entry] <= 1'b1;
        end else if (fill_hot[entry] && fill_combine) begin
          combine_pending[entry] <= 1'b0;
        end

        // End of fill, and release from the chain
        if (unblock[entry]) begin
          blocked[entry] <= 1'b0;
        end
        if (fill_hot[entry] && !fill_combine && state[entry] == FILL) begin
          home[entry] <= fill_home;
          if (blocked[entry] && !unblock[entry]) begin
            state[entry] <= WAIT;
          end else begin
            state[entry]       <= SNOOP;
            inv_request[entry] <= 1'b1;
          end
        end
        if (state[entry] == WAIT && unblock[entry]) begin
          state[entry]       <= SNOOP;
          inv_request[entry] <= 1'b1;
        end

        // Snoop issue
        if (issue_ret[entry]) begin
          ret_request[entry] <= 1'b0;
        end
        if (issue_rel[entry]) begin
          rel_request[entry] <= 1'b0;
        end
        if (issue_inv[entry]) begin
          inv_request[entry]    <= 1'b0;
          inv_issued[entry]     <= 1'b1;
          inv_open[entry]       <= 1'b1;
          answered[entry]       <= '0;
          fwdm[entry]           <= '0;
          cnflt_received[entry] <= '0;
          cnflt_excused[entry]  <= cnflt_answered[entry];
          beats[entry]          <= '0;
        end

        // Tally
        if (inv_open[entry]) begin
          for (int socket = 0; socket < SOCKETS; socket++) begin
            if (accept[entry][socket]) begin
              answered[entry][socket] <= 1'b1;
              if (lane_fwdm[socket]) begin
                fwdm[entry][socket] <= 1'b1;
              end
              if (lane_cnflt[socket]) begin
                cnflt_received[entry][socket] <= 1'b1;
              end
            end
          end
          if (merged_hot[entry]) begin
            beats[entry] <= beats[entry] + 4'd1;
          end
        end
        if (cnflt_hot[entry]) begin
          cnflt_answered[entry][snoop_socket] <= 1'b1;
        end

        // Close with commit or retry
        if (close_hot[entry]) begin
          inv_open[entry] <= 1'b0;
          if (retry_vector[entry]) begin
            inv_request[entry] <= 1'b1;
            ret_request[entry] <= fwdm[entry] != '0;
          end else begin
            state[entry] <= COMMIT;
          end
        end

        // Commit
        if (commit_start_hot[entry]) begin
          wr_started[entry] <= 1'b1;
        end
        if (commit_end_hot[entry]) begin
          state[entry] <= DONE;
        end

        // Write ordered at the home. An entry with a REL requests its
        // completions only once the REL has left on its ports, so that a
        // core reset cannot take back a write that has completed.
        if (done_hot[entry] && reportable[entry]) begin
          reported[entry]    <= 1'b1;
          cpl_request[entry] <= !merged[entry];
          rel_request[entry] <= merged[entry];
        end
        if (released_hot[entry]) begin
          cpl_request[entry] <= 1'b1;
        end
        if (complete_hot[entry]) begin
          cpl_request[entry] <= 1'b0;
        end

      end
    end
  end

endmodule
