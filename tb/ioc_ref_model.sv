// ---------------------------------------------------------------------------
// ioc_ref_model.sv : reference model of line images and completions
// ---------------------------------------------------------------------------
package ioc_ref_model_pkg;
  import ioc_pkg::*;
  import ioc_tb_pkg::*;

  typedef struct {
    line_mask_t mask;
    line_data_t data;
    logic [1:0] home;
  } dma_write_t;

  typedef struct {
    bit         busy;
    line_addr_t line;
    int         number;
    logic [1:0] home;
  } tag_state_t;

  // Entries of one slice whose second wr beats had their credits returned
  // in one cycle, by home port
  typedef struct {
    logic [3:0] homes;
    line_addr_t lines [SOCKETS];
    longint     closed_at;
    int         start;
    int         order [SOCKETS];
    int         seen;
    bit         mixed;
  } closed_group_t;

  class ioc_ref_model;

    // ----------------------------------------------------------------------
    // State of each line
    // ----------------------------------------------------------------------
    // image is the value that every agent of the system must see next: the
    // home memory, or the data of the socket that holds the line modified
    line_data_t image [line_addr_t];
    dma_write_t pending [line_addr_t][$];
    int         accepted [line_addr_t];
    int         committed [line_addr_t];
    int         reached [line_addr_t];
    bit         unknown [line_addr_t];
    int         last_tags [line_addr_t];
    int         completed [line_addr_t];

    tag_state_t tags [256];
    int         outstanding;

    // Completion order of entries closed together, grouped while
    // order_checks is set
    bit            order_checks;
    int            last_home [SLICES];
    closed_group_t groups [SLICES][$];
    longint        closed [line_addr_t];
    longint        groups_checked;

    // Totals for the event counters
    longint     lines_accepted;
    longint     completions;
    longint     line_writes;

    function new();
      outstanding    = 0;
      lines_accepted = 0;
      completions    = 0;
      line_writes    = 0;
      foreach (tags[tag]) tags[tag] = '{busy: 1'b0, line: '0, number: 0, home: '0};
      order_checks   = 1'b0;
      groups_checked = 0;
      clear_order();
    endfunction

    function line_data_t value(line_addr_t line);
      if (image.exists(line)) return image[line];
      return first_image(line);
    endfunction

    function bit is_unknown(line_addr_t line);
      return unknown.exists(line);
    endfunction

    function int pending_writes(line_addr_t line);
      if (!pending.exists(line)) return 0;
      return pending[line].size();
    endfunction

    function bit has_home(line_addr_t line, output logic [1:0] home);
      home = 2'd0;
      if (pending_writes(line) == 0) return 1'b0;
      home = pending[line][0].home;
      return 1'b1;
    endfunction

    // ----------------------------------------------------------------------
    // DMA write accepted at the port
    // ----------------------------------------------------------------------
    function void dma_accept(int tag, line_addr_t line, line_mask_t mask, line_data_t data, logic [1:0] home);
      dma_write_t write;
      if (tags[tag].busy) fail($sformatf("bench: tag %0d reused while outstanding", tag));
      if (!accepted.exists(line)) begin
        accepted[line]  = 0;
        committed[line] = 0;
      end
      if (!image.exists(line)) image[line] = first_image(line);
      accepted[line]++;
      write.mask = mask;
      write.data = data;
      write.home = home;
      pending[line].push_back(write);
      tags[tag] = '{busy: 1'b1, line: line, number: accepted[line], home: home};
      last_tags[line] = tag;
      outstanding++;
      lines_accepted++;
    endfunction

    // ----------------------------------------------------------------------
    // Line write ordered at the home
    // ----------------------------------------------------------------------
    // The home now holds written. It must equal the image with the oldest
    // pending DMA writes of the line applied in arrival order, at least one
    // of them. Writes that change nothing (all enables zero, or the bytes
    // already there) leave the count open between the first and the last
    // match, so committed is a lower bound and reached an upper one.
    // Returns how many writes were taken for certain, or 0 on a mismatch.
    function int home_write(line_addr_t line, line_data_t written, output line_mask_t wrong);
      line_data_t candidate;
      int         first;
      int         last;
      int         count;
      wrong = '0;
      count = pending_writes(line);
      if (count == 0) begin
        wrong = differing_bytes(written, value(line));
        return 0;
      end
      candidate = value(line);
      first = 0;
      last  = 0;
      for (int number = 0; number < count; number++) begin
        candidate = merge_bytes(candidate, pending[line][number].mask, pending[line][number].data);
        if (candidate == written) begin
          if (first == 0) first = number + 1;
          last = number + 1;
        end
      end
      if (first == 0) begin
        wrong = differing_bytes(written, candidate);
        return 0;
      end
      image[line] = written;
      reached[line] = committed[line] + last;
      committed[line] += first;
      for (int number = 0; number < first; number++) void'(pending[line].pop_front());
      line_writes++;
      return first;
    endfunction

    function bit all_written(line_addr_t line);
      if (!accepted.exists(line)) return 1'b1;
      return reached.exists(line) && reached[line] >= accepted[line];
    endfunction

    // A socket took the line and changed it
    function void socket_write(line_addr_t line, line_mask_t mask, line_data_t data);
      image[line] = merge_bytes(value(line), mask, data);
    endfunction

    // ----------------------------------------------------------------------
    // Completion returned at the port
    // ----------------------------------------------------------------------
    function bit complete(int tag, output string why);
      why = "";
      if (!tags[tag].busy) begin
        why = $sformatf("completion for tag %0d, which is not outstanding", tag);
        return 1'b0;
      end
      if (!reached.exists(tags[tag].line) || reached[tags[tag].line] < tags[tag].number) begin
        why = $sformatf("completion for tag %0d before line %s reached its home (write %0d of the line, %0d ordered)",
                        tag, hex_line(tags[tag].line), tags[tag].number, reached.exists(tags[tag].line) ? reached[tags[tag].line] : 0);
        return 1'b0;
      end
      tags[tag].busy = 1'b0;
      outstanding--;
      completions++;
      if (!completed.exists(tags[tag].line) || completed[tags[tag].line] < tags[tag].number) begin
        completed[tags[tag].line] = tags[tag].number;
      end
      return check_order(tags[tag].line, int'(tags[tag].home), why);
    endfunction

    // ----------------------------------------------------------------------
    // Completion order of entries closed together
    // ----------------------------------------------------------------------
    // Entries of one slice whose second wr credits return in one cycle
    // complete in round-robin order of their homes, from the port after the
    // home of the slice's last completion (port 0 after a core reset). A
    // group is left unchecked when an entry closed before it has not
    // completed at its first completion, or another entry completes inside
    // it.
    function void clear_order();
      foreach (last_home[slice]) begin
        last_home[slice] = SOCKETS - 1;
        groups[slice].delete();
      end
      closed.delete();
    endfunction

    // lines and homes name the second beats whose credits return in cycle at
    function void lines_closed(line_addr_t lines [$], int homes [$], longint at);
      closed_group_t group [SLICES];
      foreach (group[slice]) begin
        group[slice].homes     = '0;
        group[slice].closed_at = at;
        group[slice].start     = -1;
        group[slice].seen      = 0;
        group[slice].mixed     = 1'b0;
      end

      foreach (lines[index]) begin
        int slice;
        slice = int'(slice_hash(lines[index]));
        closed[lines[index]] = at;
        group[slice].homes[homes[index]] = 1'b1;
        group[slice].lines[homes[index]] = lines[index];
      end

      if (!order_checks) return;
      foreach (group[slice]) begin
        if ($countones(group[slice].homes) > 1) groups[slice].push_back(group[slice]);
      end
    endfunction

    function bit check_order(line_addr_t line, int home, output string why);
      int slice;
      bit first;
      why   = "";
      slice = int'(slice_hash(line));
      first = closed.exists(line);
      if (first) closed.delete(line);

      foreach (groups[slice][index]) begin
        closed_group_t group;
        group = groups[slice][index];
        if (group.homes[home] && group.lines[home] == line) begin
          if (first && group.seen == 0) begin
            group.start = (last_home[slice] + 1) % SOCKETS;
            foreach (closed[other]) begin
              if (int'(slice_hash(other)) == slice && closed[other] < group.closed_at) group.mixed = 1'b1;
            end
          end
          if (first) begin
            group.order[group.seen] = home;
            group.seen++;
          end
        end
        else if (group.seen != 0) group.mixed = 1'b1;
        groups[slice][index] = group;
      end
      last_home[slice] = home;

      for (int index = 0; index < groups[slice].size(); index++) begin
        closed_group_t group;
        string         seen_homes;
        string         due_homes;
        group = groups[slice][index];
        if (group.seen < $countones(group.homes)) continue;
        groups[slice].delete(index);
        index--;
        if (group.mixed) continue;

        groups_checked++;
        seen_homes = "";
        due_homes  = "";
        for (int count = 0; count < group.seen; count++) seen_homes = {seen_homes, $sformatf(" %0d", group.order[count])};
        for (int step = 0; step < SOCKETS; step++) begin
          if (group.homes[(group.start + step) % SOCKETS]) due_homes = {due_homes, $sformatf(" %0d", (group.start + step) % SOCKETS)};
        end
        if (seen_homes != due_homes) begin
          why = $sformatf("slice %0d: entries closed together in cycle %0d completed by homes%s, expected%s (first home due %0d)",
                          slice, group.closed_at, seen_homes, due_homes, group.start);
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // Some write of the line after its first count writes has completed
    function bit completed_after(line_addr_t line, int count);
      if (!completed.exists(line)) return 1'b0;
      return completed[line] > count;
    endfunction

    function int committed_writes(line_addr_t line);
      if (!committed.exists(line)) return 0;
      return committed[line];
    endfunction

    function bit line_done(line_addr_t line);
      foreach (tags[tag]) begin
        if (tags[tag].busy && tags[tag].line == line) return 1'b0;
      end
      return 1'b1;
    endfunction

    function bit was_accepted(line_addr_t line);
      return last_tags.exists(line);
    endfunction

    function int last_tag(line_addr_t line);
      if (!last_tags.exists(line)) return -1;
      return last_tags[line];
    endfunction

    function bit tag_busy(int tag);
      if (tag < 0) return 1'b0;
      return tags[tag].busy;
    endfunction

    // ----------------------------------------------------------------------
    // Core reset
    // ----------------------------------------------------------------------
    // Writes in flight are lost with the link, so their lines are no longer
    // predictable and their tags are never completed
    function void core_reset();
      foreach (pending[line]) begin
        if (!all_written(line)) unknown[line] = 1'b1;
        pending[line].delete();
        if (accepted.exists(line)) begin
          committed[line] = accepted[line];
          reached[line]   = accepted[line];
        end
      end
      foreach (tags[tag]) tags[tag].busy = 1'b0;
      clear_order();
      outstanding    = 0;
      lines_accepted = 0;
      completions    = 0;
      line_writes    = 0;
    endfunction

    function void forget(line_addr_t line);
      unknown[line] = 1'b1;
    endfunction

    // A socket took back the line that it had staged, with its own data
    function void taken_back(line_addr_t line, line_data_t data);
      image[line] = data;
    endfunction

  endclass

endpackage
