// ---------------------------------------------------------------------------
// ioc_socket_model.sv : four sockets, their homes and link checks
// ---------------------------------------------------------------------------
package ioc_socket_pkg;
  import ioc_pkg::*;
  import ioc_tb_pkg::*;
  import ioc_ref_model_pkg::*;

  // A forwarded beat counts as waiting at the head of the agent's fwd buffer
  // from this many cycles after it was sent, which covers the input register
  // and the buffer write with two cycles to spare
  localparam int FORWARD_SETTLE = 5;

  // Fewest cycles from the last REL of an entry on snp to its first
  // completion on cpl_
  localparam int REL_CPL_MARGIN = 6;

  typedef enum int {
    REQUEST_QUEUED,
    REQUEST_ISSUED,
    REQUEST_PAIRING,
    REQUEST_AT_HOME
  } request_state_t;

  typedef struct {
    line_addr_t     line;
    int             id;
    request_state_t state;
    longint         start;
    longint         issued;
    longint         ready;
    bit             timed;
    bit             read;
  } request_t;

  typedef struct {
    line_addr_t line;
    int         id;
    longint     due;
    int         kind;
  } answer_t;

  typedef struct {
    int         id;
    bit         beat;
    beat_data_t data;
    longint     due;
    line_addr_t line;
  } beat_t;

  // A forwarded beat on its way through the agent's fwd buffer, with the
  // slice from bits 7:6 of its id
  typedef struct {
    longint sent;
    int     slice;
  } forwarded_t;

  typedef struct {
    line_addr_t line;
    bit         beat;
    beat_mask_t mask;
    beat_data_t data;
    logic [3:0] cnflt;
    longint     due;
  } home_beat_t;

  // What a wr credit pulse returns: an initial grant or an ordered beat
  typedef struct {
    bit         ordered;
    bit         beat;
    line_addr_t line;
  } wr_credit_t;

  // A socket that holds a line modified, and whether it is staged for the
  // agent. earlier counts the line's DMA writes ordered before the write
  // that merged the staged data.
  typedef struct {
    int         socket;
    bit         staged;
    bit         written;
    int         id;
    line_data_t data;
    bit         other;
    int         earlier;
  } holder_t;

  typedef struct {
    line_mask_t mask;
    logic [3:0] cnflt;
    longint     at;
  } packet_t;

  // What the ports have shown of the line's active entry
  typedef struct {
    int         id;
    longint     snooped;
    longint     written;
    bit         ordered;
    longint     ordered_at;
    int         answers_due;
    int         beats_due;
    int         retries;
    logic [3:0] retry_due;
  } line_state_t;

  // A line write ordered at its home. Its entry holds DMA writes of the line
  // numbered above after and at most upto, and owes a REL to the ports in
  // rel_due when it merged an FWDM.
  typedef struct {
    int         id;
    int         after;
    int         upto;
    bit         forwarded;
    logic [3:0] rel_due;
    longint     rel_last;
  } entry_write_t;

  // ------------------------------------------------------------------------
  // Behaviour of one socket
  // ------------------------------------------------------------------------
  class socket_config;
    int snp_credits;
    int wr_credits;
    int isr_credits;
    int answer_min;
    int answer_max;
    int beat_min;
    int beat_max;
    int gap_min;
    int gap_max;
    int apply_min;
    int apply_max;
    int request_min;
    int request_max;
    bit hold_writes;
    bit hold_credits;
    bit hold_snp_credits;
    bit beats_reversed;
    bit hold_answers;
    bit isn_stall;
    int reserved_answers;

    function new();
      snp_credits      = 16;
      wr_credits       = 16;
      isr_credits      = 16;
      answer_min       = 1;
      answer_max       = 64;
      beat_min         = 1;
      beat_max         = 4;
      gap_min          = -1;
      gap_max          = -1;
      apply_min        = 1;
      apply_max        = 4;
      request_min      = 2;
      request_max      = 8;
      hold_writes      = 1'b0;
      hold_credits     = 1'b0;
      hold_snp_credits = 1'b0;
      beats_reversed   = 1'b0;
      hold_answers     = 1'b0;
      isn_stall        = 1'b0;
      reserved_answers = 0;
    endfunction
  endclass

  class ioc_sockets;

    ioc_ref_model  model;
    socket_config  config_of [SOCKETS];
    bit            trace;

    // ----------------------------------------------------------------------
    // Link state of each port
    // ----------------------------------------------------------------------
    bit        in_reset [SOCKETS];
    longint    release_at [SOCKETS];
    bit        peer_up [SOCKETS];
    bit        link_seen [SOCKETS];
    longint    link_at [SOCKETS];
    longint    peer_at [SOCKETS];
    bit        grants_checked [SOCKETS];
    longint    ignore_until;

    // Credits the agent holds for its channels, as the bench counts them
    int        snp_count [SOCKETS];
    int        wr_count [SOCKETS];
    int        isr_count [SOCKETS];

    // Credits the socket holds for its own channels, and the initial
    // grant still to come in consecutive cycles
    int        rsp_count [SOCKETS];
    int        fwd_count [SOCKETS];
    int        isn_count [SOCKETS];
    int        first_left [SOCKETS][3];
    longint    first_last [SOCKETS][3];

    // Forwarded beats not yet credited back, oldest first, and how many
    // beats of other ports to the same slice have passed each port's oldest
    forwarded_t forwarded [SOCKETS][$];
    longint     fwd_returned_at [SOCKETS];
    int         fwd_passed [SOCKETS];
    int         fwd_passed_max;

    // Credit pulses still to send
    int        snp_grants [SOCKETS];
    int        wr_grants [SOCKETS];
    int        isr_grants [SOCKETS];

    // What each wr credit pulse still to send returns
    wr_credit_t wr_pulses [SOCKETS][$];

    // Work queues
    answer_t    answers [SOCKETS][$];
    beat_t      beats [SOCKETS][$];
    home_beat_t home_queue [SOCKETS][$];
    request_t   requests [SOCKETS][$];
    int         next_request_id [SOCKETS];

    // Beat 0 of the line that the home is ordering
    home_beat_t staged_beat [SOCKETS];

    // Lines
    line_data_t  memory [line_addr_t];
    holder_t     holders [line_addr_t];
    line_state_t states [line_addr_t];
    int          tokens [line_addr_t][SOCKETS];
    logic [3:0]  sharers [line_addr_t];
    line_data_t  shared_data [line_addr_t];
    packet_t     packets [line_addr_t][$];
    logic [1:0]  isr_kind_of [line_addr_t];

    // Lines whose INV answers wait until the bench lets them go
    bit          held_lines [line_addr_t];

    // Cycle of the last REL of each line, and the lines that the last core
    // reset took back after their homes had the merged write, with the
    // number of the line's writes ordered before that write
    longint      released_at [line_addr_t];
    int          reclaimed [line_addr_t];

    // Line writes ordered at the homes since the last core reset, and the
    // line's accepted writes when its entry's first wr beat left
    entry_write_t entry_writes [line_addr_t][$];
    int           accepted_by_write [line_addr_t];

    // REL to completion spacing over the run
    int          margin_min;
    longint      margin_judged;
    longint      margin_loose;

    // Totals
    longint inv_count;
    longint rel_count;
    longint ret_count;
    longint cnflt_count;
    longint fwdm_count;
    longint request_count;
    longint stale_count;
    longint reserved_count;
    longint retry_count;
    longint held_count;
    longint paired_count;
    longint excused_count;
    longint shared_count;
    longint slowest_answer;

    // Lines whose INV or first wr beat the ports showed this cycle
    line_addr_t snooped_now [$];
    line_addr_t written_now [$];

    // Second wr beats whose credits the homes return this cycle
    line_addr_t closed_now [$];
    int         closed_home_now [$];

    function new(ioc_ref_model reference_model);
      model = reference_model;
      foreach (config_of[socket]) config_of[socket] = new();
      for (int socket = 0; socket < SOCKETS; socket++) begin
        in_reset[socket]        = 1'b1;
        release_at[socket]      = -1;
        peer_up[socket]         = 1'b0;
        peer_at[socket]         = 0;
        next_request_id[socket] = 0;
      end
      ignore_until  = 0;
      margin_min    = 1 << 30;
      margin_judged = 0;
      margin_loose  = 0;
      clear_links();
      clear_totals();
    endfunction

    function void clear_totals();
      inv_count      = 0;
      rel_count      = 0;
      ret_count      = 0;
      cnflt_count    = 0;
      fwdm_count     = 0;
      request_count  = 0;
      stale_count    = 0;
      reserved_count = 0;
      retry_count    = 0;
      held_count     = 0;
      paired_count   = 0;
      excused_count  = 0;
      shared_count   = 0;
      slowest_answer = 0;
      fwd_passed_max = 0;
    endfunction

    function void clear_links();
      for (int socket = 0; socket < SOCKETS; socket++) begin
        link_seen[socket]     = 1'b0;
        link_at[socket]       = 0;
        grants_checked[socket] = 1'b0;
        snp_count[socket]     = 0;
        wr_count[socket]      = 0;
        isr_count[socket]     = 0;
        rsp_count[socket]     = 0;
        fwd_count[socket]     = 0;
        isn_count[socket]     = 0;
        for (int channel = 0; channel < 3; channel++) begin
          first_left[socket][channel] = AGENT_CREDITS[channel];
          first_last[socket][channel] = 0;
        end
        forwarded[socket].delete();
        fwd_returned_at[socket] = 0;
        fwd_passed[socket]      = 0;
        snp_grants[socket]    = 0;
        wr_grants[socket]     = 0;
        isr_grants[socket]    = 0;
        wr_pulses[socket].delete();
        answers[socket].delete();
        beats[socket].delete();
        home_queue[socket].delete();
        requests[socket].delete();
      end
    endfunction

    // ----------------------------------------------------------------------
    // Line views
    // ----------------------------------------------------------------------
    function line_data_t home_value(line_addr_t line);
      if (memory.exists(line)) return memory[line];
      return first_image(line);
    endfunction

    function line_data_t current_value(line_addr_t line);
      holder_t holder;
      if (holders.exists(line)) begin
        holder = holders[line];
        if (!holder.written) return holder.data;
      end
      return home_value(line);
    endfunction

    function bit staged_line(line_addr_t line);
      holder_t holder;
      if (!holders.exists(line)) return 1'b0;
      holder = holders[line];
      return holder.staged;
    endfunction

    function bit shared_copy_differs(line_addr_t line, line_data_t written);
      logic [3:0] mask;
      mask = sharers[line];
      return mask != '0 && shared_data[line] != written;
    endfunction

    function bit other_staged(line_addr_t line);
      holder_t holder;
      if (!holders.exists(line)) return 1'b0;
      holder = holders[line];
      return holder.other;
    endfunction

    function int holder_of(line_addr_t line);
      if (!holders.exists(line)) return -1;
      return holders[line].socket;
    endfunction

    // A socket holds the line modified before any test traffic
    function void give_line(int socket, line_addr_t line, line_data_t data);
      holders[line] = '{socket: socket, staged: 1'b0, written: 1'b0, id: 0, data: data, other: 1'b0, earlier: 0};
      model.socket_write(line, '1, data);
    endfunction

    // The socket holds the line staged for the hub's other agent
    function void give_staged(int socket, line_addr_t line, line_data_t data);
      holders[line] = '{socket: socket, staged: 1'b1, written: 1'b0, id: -1, data: data, other: 1'b1, earlier: 0};
      model.socket_write(line, '1, data);
    endfunction

    // REL from the other agent: its write of the staged data is at the home
    function void other_release(line_addr_t line);
      if (!holders.exists(line) || !holders[line].other) begin
        fail($sformatf("bench: line %s is not staged for the other agent", hex_line(line)));
        return;
      end
      memory[line] = holders[line].data;
      holders.delete(line);
    endfunction

    // Associative arrays are read only behind an exists() of their own,
    // because the simulator may evaluate both sides of && and insert a key
    function bit held_for_other(int socket, line_addr_t line);
      holder_t holder;
      if (!holders.exists(line)) return 1'b0;
      holder = holders[line];
      return holder.other && holder.socket == socket;
    endfunction

    function bit staged_here(int socket, line_addr_t line);
      holder_t holder;
      if (!holders.exists(line)) return 1'b0;
      holder = holders[line];
      return holder.socket == socket && holder.staged && !holder.other;
    endfunction

    function line_state_t state_of(line_addr_t line);
      if (!states.exists(line)) begin
        states[line] = '{id: -1, snooped: 0, written: -1, ordered: 1'b1, ordered_at: 0, answers_due: 0, beats_due: 0,
                        retries: 0, retry_due: '0};
      end
      return states[line];
    endfunction

    function int active_id(line_addr_t line);
      line_state_t state;
      if (!states.exists(line)) return -1;
      state = states[line];
      if (state.ordered) return -1;
      return state.id;
    endfunction

    function int token_count(line_addr_t line, int socket);
      if (!tokens.exists(line)) return 0;
      return tokens[line][socket];
    endfunction

    // ----------------------------------------------------------------------
    // Requests of the sockets themselves
    // ----------------------------------------------------------------------
    // A timed request meets no contention, so its answer must leave within
    // nine cycles of its arrival
    function bit request(int socket, line_addr_t line, longint start, bit timed = 1'b0, bit read = 1'b0);
      request_t item;
      if (holder_of(line) == socket && !holders[line].staged) return 1'b0;
      foreach (requests[socket][index]) begin
        if (requests[socket][index].line == line) return 1'b0;
      end
      item.line           = line;
      item.id             = 0;
      item.state          = REQUEST_QUEUED;
      item.start          = start;
      item.issued         = 0;
      item.ready          = 0;
      item.timed          = timed;
      item.read           = read;
      requests[socket].push_back(item);
      return 1'b1;
    endfunction

    function int retries_of(line_addr_t line);
      if (!states.exists(line)) return 0;
      return states[line].retries;
    endfunction

    function bit request_at_home(int socket, line_addr_t line);
      foreach (requests[socket][index]) begin
        if (requests[socket][index].line == line && requests[socket][index].state == REQUEST_AT_HOME) return 1'b1;
      end
      return 1'b0;
    endfunction

    // Requests of the line that wait at their homes are served now
    function void serve_now(line_addr_t line);
      for (int socket = 0; socket < SOCKETS; socket++) begin
        foreach (requests[socket][index]) begin
          if (requests[socket][index].line == line && requests[socket][index].state == REQUEST_AT_HOME) requests[socket][index].ready = cycle;
        end
      end
    endfunction

    function int free_request_id(int socket);
      for (int tries = 0; tries < 256; tries++) begin
        int id;
        bit used;
        id = next_request_id[socket];
        next_request_id[socket] = (next_request_id[socket] + 1) % 256;
        used = 1'b0;
        foreach (requests[socket][index]) begin
          if (requests[socket][index].state != REQUEST_QUEUED && requests[socket][index].id == id) used = 1'b1;
        end
        if (!used) return id;
      end
      return -1;
    endfunction

    // The request is served at the home: the socket takes the line and
    // changes a few bytes of it
    function void finish_request(int socket, line_addr_t line, bit read);
      line_data_t value;
      line_mask_t mask;
      line_data_t data;
      value = current_value(line);
      if (trace) note($sformatf("socket %0d: request for line %s served (read %0d)", socket, hex_line(line), read));
      if (!model.is_unknown(line) && value != model.value(line)) begin
        fail($sformatf("socket %0d read line %s, which differs from the latest value in bytes 0x%016h", socket, hex_line(line),
                       differing_bytes(value, model.value(line))));
      end

      // A read leaves a shared copy, and a modified holder writes the line back
      if (read) begin
        if (holders.exists(line)) begin
          memory[line] = holders[line].data;
          holders.delete(line);
        end
        if (!sharers.exists(line)) sharers[line] = '0;
        sharers[line][socket] = 1'b1;
        shared_data[line]     = value;
        shared_count++;
        return;
      end
      sharers.delete(line);
      mask = '0;
      for (int count = rng.range(1, 8); count > 0; count--) mask[rng.range(0, LINE_BITS / 8 - 1)] = 1'b1;
      data = rng.line();
      value = merge_bytes(value, mask, data);
      holders[line] = '{socket: socket, staged: 1'b0, written: 1'b0, id: 0, data: value, other: 1'b0, earlier: 0};
      model.socket_write(line, mask, data);
    endfunction

    // ----------------------------------------------------------------------
    // Core reset, which is a link reset
    // ----------------------------------------------------------------------
    // Outputs before ignore_until still come from before the reset
    function void link_reset(longint ignore_until_cycle);
      line_addr_t lost [$];
      ignore_until = ignore_until_cycle;
      for (int socket = 0; socket < SOCKETS; socket++) begin
        in_reset[socket]   = 1'b1;
        release_at[socket] = -1;
        foreach (home_queue[socket][index]) lost.push_back(home_queue[socket][index].line);
        foreach (requests[socket][index]) lost.push_back(requests[socket][index].line);
      end
      foreach (states[line]) begin
        if (!states[line].ordered) lost.push_back(line);
      end
      foreach (holders[line]) begin
        if (holders[line].staged && !holders[line].other && !holders[line].written) lost.push_back(line);
      end
      foreach (lost[index]) model.forget(lost[index]);
      sharers.delete();

      // Every line staged for the agent goes back to its socket as a RET
      // would, so a completed write whose REL has not arrived loses its bytes
      reclaimed.delete();
      foreach (holders[line]) begin
        if (holders[line].other || !holders[line].staged) continue;
        if (holders[line].written) begin
          reclaimed[line] = holders[line].earlier;
          if (model.completed_after(line, holders[line].earlier)) begin
            fail($sformatf("line %s: a DMA write completed on cpl_, but its REL had not reached socket %0d at the core reset, which takes the staged line back and loses the write",
                           hex_line(line), holders[line].socket));
          end
          model.taken_back(line, holders[line].data);
        end
        holders[line].staged  = 1'b0;
        holders[line].written = 1'b0;
      end
      states.delete();
      tokens.delete();
      clear_links();
    endfunction

    // Write number of a line that the last core reset took back
    function bit reclaimed_write(line_addr_t line, int number);
      if (!reclaimed.exists(line)) return 1'b0;
      return number > reclaimed[line];
    endfunction

    function void release_socket(int socket, longint at);
      release_at[socket] = at;
    endfunction

    // ----------------------------------------------------------------------
    // Agent credits returned to a socket
    // ----------------------------------------------------------------------
    function void take_credit(int socket, int channel, logic pulse, ref int count);
      if (pulse !== 1'b1) return;
      if (cycle < ignore_until) return;
      if (!peer_up[socket]) begin
        fail($sformatf("port %0d: %s credit returned while skt%0d_peer_up is low", socket, CHANNEL_NAME[channel], socket));
        return;
      end
      if (cycle < peer_at[socket] + 2) begin
        fail($sformatf("port %0d: %s credit in the cycle in which skt%0d_peer_up rose, before the agent can have seen it",
                       socket, CHANNEL_NAME[channel], socket));
      end
      if (first_left[socket][channel] > 0) begin
        if (first_left[socket][channel] < AGENT_CREDITS[channel] && first_last[socket][channel] != cycle - 1) begin
          fail($sformatf("port %0d: initial %s credits not granted in consecutive cycles (%0d of %0d, then a gap of %0d cycles)",
                         socket, CHANNEL_NAME[channel], AGENT_CREDITS[channel] - first_left[socket][channel], AGENT_CREDITS[channel],
                         cycle - first_last[socket][channel] - 1));
        end
        first_left[socket][channel]--;
        first_last[socket][channel] = cycle;
      end
      count++;
      if (count > AGENT_CREDITS[channel]) begin
        fail($sformatf("port %0d: agent granted %0d %s credits, more than its %0d", socket, count, CHANNEL_NAME[channel], AGENT_CREDITS[channel]));
      end
    endfunction

    // A returned fwd credit stands for the port's oldest beat leaving the
    // agent's buffer towards its slice, which takes beats round robin
    // between ports. A port whose oldest beat has surely reached the head of
    // its buffer (FORWARD_SETTLE cycles after it was sent and after the
    // port's last return) may see at most one beat of each other port go to
    // its slice first.
    function void forward_returned(int socket);
      forwarded_t left;
      if (forwarded[socket].size() == 0) begin
        fail($sformatf("port %0d: fwd credit returned with no forwarded beat in the agent", socket));
        return;
      end
      left = forwarded[socket].pop_front();
      for (int other = 0; other < SOCKETS; other++) begin
        forwarded_t waiting;
        if (other == socket || forwarded[other].size() == 0) continue;
        waiting = forwarded[other][0];
        if (waiting.slice != left.slice) continue;
        if (cycle < waiting.sent + FORWARD_SETTLE || cycle < fwd_returned_at[other] + 2) continue;
        fwd_passed[other]++;
        if (fwd_passed[other] > fwd_passed_max) fwd_passed_max = fwd_passed[other];
        if (fwd_passed[other] > SOCKETS - 1) begin
          fail($sformatf("port %0d: fwd beat for slice %0d, sent at cycle %0d, passed over by %0d beats of other ports to the slice (last from port %0d)",
                         other, waiting.slice, waiting.sent, fwd_passed[other], socket));
        end
      end
      fwd_passed[socket]      = 0;
      fwd_returned_at[socket] = cycle;
    endfunction

    function void spend_credit(int socket, string channel, ref int count);
      if (count <= 0) begin
        fail($sformatf("port %0d: %s transfer without a credit", socket, channel));
        return;
      end
      count--;
    endfunction

    // ----------------------------------------------------------------------
    // One cycle of all four sockets
    // ----------------------------------------------------------------------
    // outputs holds the agent's outputs sampled at this edge. inputs holds
    // what the sockets drive now, and is replaced with what they drive next.
    function void step(input port_out_t outputs [SOCKETS], inout port_in_t inputs [SOCKETS]);
      port_in_t next [SOCKETS];
      snooped_now.delete();
      written_now.delete();
      closed_now.delete();
      closed_home_now.delete();

      for (int socket = 0; socket < SOCKETS; socket++) begin
        next[socket] = '0;
        if (in_reset[socket] && release_at[socket] >= 0 && cycle >= release_at[socket]) begin
          in_reset[socket] = 1'b0;
        end
      end

      if (cycle >= ignore_until) check_broadcast(outputs);

      for (int socket = 0; socket < SOCKETS; socket++) begin
        if (in_reset[socket]) begin
          check_quiet(socket, outputs[socket]);
          continue;
        end
        receive(socket, outputs[socket], inputs[socket]);
      end

      for (int socket = 0; socket < SOCKETS; socket++) begin
        if (in_reset[socket]) continue;
        serve_home(socket);
      end

      for (int socket = 0; socket < SOCKETS; socket++) begin
        if (in_reset[socket]) continue;
        advance_requests(socket);
        send(socket, outputs[socket], next[socket]);
      end

      for (int socket = 0; socket < SOCKETS; socket++) begin
        if (!peer_up[socket] && !in_reset[socket]) peer_at[socket] = cycle;
        peer_up[socket]      = !in_reset[socket];
        next[socket].peer_up = peer_up[socket];
        check_initial_grants(socket);
      end
      inputs = next;
    endfunction

    // Every initial credit arrives within 40 cycles of both levels being up
    function void check_initial_grants(int socket);
      longint due;
      if (grants_checked[socket] || !link_seen[socket] || !peer_up[socket]) return;
      due = (link_at[socket] > peer_at[socket] ? link_at[socket] : peer_at[socket]) + 40;
      if (cycle < due) return;
      grants_checked[socket] = 1'b1;
      for (int channel = 0; channel < 3; channel++) begin
        if (first_left[socket][channel] != 0) begin
          fail($sformatf("port %0d: %0d of %0d initial %s credits granted after the link came up", socket,
                         AGENT_CREDITS[channel] - first_left[socket][channel], AGENT_CREDITS[channel], CHANNEL_NAME[channel]));
        end
      end
    endfunction

    // Nothing may move on a port while its socket end is in reset
    function void check_quiet(int socket, port_out_t port);
      if (cycle < ignore_until) return;
      if (port.snp_valid === 1'b1 || port.wr_valid === 1'b1 || port.isr_valid === 1'b1) begin
        fail($sformatf("port %0d: transfer (snp %b, wr %b, isr %b) while the socket end is in reset and has granted no credit",
                       socket, port.snp_valid, port.wr_valid, port.isr_valid));
      end
      if (!peer_up[socket] && (port.rsp_credit === 1'b1 || port.fwd_credit === 1'b1 || port.isn_credit === 1'b1)) begin
        fail($sformatf("port %0d: credit returned (rsp %b, fwd %b, isn %b) while skt%0d_peer_up is low",
                       socket, port.rsp_credit, port.fwd_credit, port.isn_credit, socket));
      end
    endfunction

    // ----------------------------------------------------------------------
    // INV broadcast
    // ----------------------------------------------------------------------
    // The broadcast itself is asserted in the bench's top
    function void check_broadcast(input port_out_t outputs [SOCKETS]);
      for (int socket = 0; socket < SOCKETS; socket++) begin
        if (outputs[socket].snp_valid !== 1'b1 || outputs[socket].snp_kind != SNP_INV) return;
      end
      snooped(outputs[0].snp_addr, int'(outputs[0].snp_id));
    endfunction

    // The line's active entry, as the ports show it
    function void snooped(line_addr_t line, int id);
      line_state_t state;
      state = state_of(line);
      inv_count++;
      snooped_now.push_back(line);
      if (model.pending_writes(line) == 0) begin
        fail($sformatf("INV id 0x%02h for line %s, which has no DMA write outstanding", id, hex_line(line)));
      end
      if (2'(id >> 6) != slice_of(line)) begin
        fail($sformatf("INV id 0x%02h for line %s comes from slice %0d, but the line's address selects slice %0d", id,
                       hex_line(line), id >> 6, slice_of(line)));
      end
      if (!state.ordered && state.id != id) begin
        fail($sformatf("INV id 0x%02h for line %s while entry 0x%02h of the line is active", id, hex_line(line), state.id));
      end
      if (!state.ordered && state.written >= 0) begin
        fail($sformatf("INV id 0x%02h for line %s after its write began", id, hex_line(line)));
      end
      if (!state.ordered && state.id == id) begin
        retry_count++;
        state.retries++;
      end
      state.retry_due = '0;
      if (state.ordered) begin
        if (staged_line(line) && !other_staged(line)) begin
          fail($sformatf("INV id 0x%02h for line %s before the REL of the previous write to socket %0d",
                         id, hex_line(line), holders[line].socket));
        end
        state.id        = id;
        state.snooped   = cycle;
        state.written   = -1;
        state.ordered   = 1'b0;
        state.retries   = 0;
      end
      state.answers_due += SOCKETS;
      states[line] = state;
    endfunction

    // ----------------------------------------------------------------------
    // Agent to socket traffic
    // ----------------------------------------------------------------------
    function void receive(int socket, port_out_t port, port_in_t driven);
      // Credits that the agent saw at the last rising edge
      if (driven.snp_credit === 1'b1) snp_count[socket]++;
      if (driven.wr_credit === 1'b1) wr_count[socket]++;
      if (driven.isr_credit === 1'b1) isr_count[socket]++;

      // Credits from the agent for the socket's channels
      take_credit(socket, 0, port.rsp_credit, rsp_count[socket]);
      if (port.fwd_credit === 1'b1 && cycle >= ignore_until && peer_up[socket] && first_left[socket][1] == 0) forward_returned(socket);
      take_credit(socket, 1, port.fwd_credit, fwd_count[socket]);
      take_credit(socket, 2, port.isn_credit, isn_count[socket]);

      if (port.link_up === 1'b1) begin
        if (!link_seen[socket]) begin
          grant_initial(socket);
          link_at[socket] = cycle;
        end
        link_seen[socket] = 1'b1;
      end
      else if (link_seen[socket] && cycle >= ignore_until) begin
        fail($sformatf("port %0d: skt%0d_link_up fell without a core reset", socket, socket));
        link_seen[socket] = 1'b0;
      end

      if (port.snp_valid === 1'b1) begin
        spend_credit(socket, "snp", snp_count[socket]);
        snp_grants[socket]++;
        receive_snoop(socket, port.snp_kind, port.snp_addr, int'(port.snp_id));
      end
      if (port.wr_valid === 1'b1) begin
        if (port.wr_beat == 1'b0 && wr_count[socket] < 2) begin
          fail($sformatf("port %0d: wr packet of line %s started with %0d credit, not two", socket, hex_line(port.wr_addr), wr_count[socket]));
        end
        spend_credit(socket, "wr", wr_count[socket]);
        receive_beat(socket, port);
      end
      if (port.isr_valid === 1'b1) begin
        spend_credit(socket, "isr", isr_count[socket]);
        isr_grants[socket]++;
        receive_answer(socket, int'(port.isr_id), port.isr_kind);
      end
    endfunction

    function void receive_snoop(int socket, logic [1:0] kind, line_addr_t line, int id);
      answer_t job;
      if (trace) note($sformatf("port %0d: snp kind %0d id 0x%02h line %s", socket, kind, id, hex_line(line)));
      case (kind)
        SNP_INV: begin
          if (staged_here(socket, line)) begin
            fail($sformatf("port %0d: INV id 0x%02h for line %s, which the socket still holds staged for FWDM id 0x%02h (no REL or RET ahead of it)",
                           socket, id, hex_line(line), holders[line].id));
          end
          job.line = line;
          job.id   = id;
          job.due  = cycle + rng.range(config_of[socket].answer_min, config_of[socket].answer_max);
          job.kind = -1;
          answers[socket].push_back(job);
        end
        SNP_REL, SNP_RET: begin
          string name;
          name = kind == SNP_REL ? "REL" : "RET";
          if (!holders.exists(line) || holders[line].socket != socket || !holders[line].staged) begin
            fail($sformatf("port %0d: %s for line %s id 0x%02h, which the socket has not staged", socket, name, hex_line(line), id));
            return;
          end
          if (holders[line].other) begin
            fail($sformatf("port %0d: %s for line %s id 0x%02h, which the socket holds staged for the other agent", socket, name, hex_line(line), id));
            return;
          end
          if (holders[line].id != id) begin
            fail($sformatf("port %0d: %s for line %s carries id 0x%02h, the FWDM answered id 0x%02h", socket, name, hex_line(line), id, holders[line].id));
          end
          if (kind == SNP_REL) begin
            rel_count++;
            released_at[line] = cycle;
            release_entry(socket, line, id);
            if (!holders[line].written) begin
              fail($sformatf("port %0d: REL for line %s before its home has the merged line, so the socket's data is lost", socket, hex_line(line)));
            end
            holders.delete(line);
          end
          else begin
            ret_count++;
            if (holders[line].written) begin
              fail($sformatf("port %0d: RET for line %s after its write reached the home", socket, hex_line(line)));
            end
            holders[line].staged = 1'b0;
          end
        end
        default: ;
      endcase
    endfunction

    function void receive_beat(int socket, port_out_t port);
      home_beat_t item;
      item.line  = port.wr_addr;
      item.beat  = port.wr_beat;
      item.mask  = port.wr_be;
      item.data  = port.wr_data;
      item.cnflt = port.wr_cnflt;
      item.due   = cycle + rng.range(config_of[socket].apply_min, config_of[socket].apply_max);
      if (item.beat == 1'b0) begin
        begin_write(socket, item.line, item.cnflt);
        packets[item.line].push_back('{mask: {32'h0, item.mask}, cnflt: item.cnflt, at: cycle});
      end
      else if (packets.exists(item.line)) begin
        packet_t last;
        last = packets[item.line].pop_back();
        last.mask[63:32] = item.mask;
        packets[item.line].push_back(last);
      end
      home_queue[socket].push_back(item);
    endfunction

    // The write may leave only when every socket has answered the last INV
    // and every forwarded beat has been sent
    function void begin_write(int socket, line_addr_t line, logic [3:0] cnflt);
      line_state_t state;
      logic [1:0]  home;
      state = state_of(line);
      if (!model.has_home(line, home)) begin
        fail($sformatf("port %0d: write to line %s, which has no DMA write outstanding", socket, hex_line(line)));
        return;
      end
      if (home != 2'(socket)) begin
        fail($sformatf("port %0d: write to line %s, whose home is socket %0d", socket, hex_line(line), home));
      end
      if (state.ordered) begin
        fail($sformatf("port %0d: write to line %s without an INV of its entry", socket, hex_line(line)));
        return;
      end
      if (state.written >= 0) begin
        fail($sformatf("port %0d: second write of line %s by entry 0x%02h", socket, hex_line(line), state.id));
      end
      if (state.answers_due != 0 || state.beats_due != 0) begin
        fail($sformatf("port %0d: write of line %s while %0d answers and %0d forwarded beats were not yet sent",
                       socket, hex_line(line), state.answers_due, state.beats_due));
      end
      if (state.retry_due != '0) begin
        fail($sformatf("port %0d: write of line %s by entry 0x%02h although sockets %b answered its INV CNFLT without being answered CNFLT first; the entry must retry",
                       socket, hex_line(line), state.id, state.retry_due));
      end

      // Every CNFLT that the agent answered on the line must be named
      for (int other = 0; other < SOCKETS; other++) begin
        foreach (requests[other][index]) begin
          if (requests[other][index].line == line && requests[other][index].state == REQUEST_PAIRING && !cnflt[other]) begin
            fail($sformatf("port %0d: wr_cnflt %b of line %s lacks socket %0d, whose incoming snoop id 0x%02h was answered CNFLT",
                           socket, cnflt, hex_line(line), other, requests[other][index].id));
          end
        end
      end
      if (trace) note($sformatf("port %0d: wr line %s cnflt %b", socket, hex_line(line), cnflt));
      state.written = cycle;
      states[line]  = state;
      written_now.push_back(line);
      accepted_by_write[line] = model.accepted[line];
    endfunction

    function void receive_answer(int socket, int id, logic [1:0] kind);
      int          found;
      line_state_t state;
      if (trace) note($sformatf("port %0d: isr id 0x%02h kind %0d", socket, id, kind));
      found = -1;
      foreach (requests[socket][index]) begin
        if (requests[socket][index].state == REQUEST_ISSUED && requests[socket][index].id == id) found = index;
      end
      if (found < 0) begin
        fail($sformatf("port %0d: isr id 0x%02h answers no incoming snoop", socket, id));
        return;
      end
      begin
        request_t item;
        item  = requests[socket][found];
        state = state_of(item.line);

        // One slice answers its snoops in their order of arrival
        foreach (requests[socket][index]) begin
          if (requests[socket][index].state == REQUEST_ISSUED && requests[socket][index].issued < item.issued &&
              slice_hash(requests[socket][index].line) == slice_hash(item.line)) begin
            line_state_t older;
            older = state_of(requests[socket][index].line);
            fail($sformatf("port %0d: isr id 0x%02h (line %s, snoop sent at cycle %0d) overtook id 0x%02h (line %s, sent at %0d) of slice %0d; the older line's entry 0x%02h sent INV at %0d, first wr beat at %0d, ordered %0d at %0d",
                           socket, id, hex_line(item.line), item.issued, requests[socket][index].id, hex_line(requests[socket][index].line),
                           requests[socket][index].issued, slice_hash(item.line), older.id, older.snooped, older.written, older.ordered, older.ordered_at));
          end
        end
        isr_kind_of[item.line] = kind;
        if (cycle - item.issued > slowest_answer) slowest_answer = cycle - item.issued;
        if (item.timed && cycle - item.issued > 10) begin
          fail($sformatf("port %0d: isr for line %s left %0d cycles after the snoop arrived, more than 9", socket,
                         hex_line(item.line), cycle - item.issued - 1));
        end
        if (state.written >= 0 && state.written < item.issued && (!state.ordered || state.ordered_at > item.issued)) held_count++;

        // Held from the first wr beat until the home has ordered the write
        if (state.written >= 0 && state.written < item.issued && !(state.ordered && state.ordered_at <= cycle - 1)) begin
          fail($sformatf("port %0d: isr %0d for line %s, sent while its write was leaving (first beat at cycle %0d, snoop at %0d) and answered before the home ordered it",
                         socket, kind, hex_line(item.line), state.written, item.issued));
        end
        case (kind)
          KIND_I: begin
            if (!state.ordered && state.snooped <= item.issued) begin
              fail($sformatf("port %0d: isr I for line %s, whose entry 0x%02h issued its INV at cycle %0d, before the snoop at %0d, and has not been ordered",
                             socket, hex_line(item.line), state.id, state.snooped, item.issued));
            end
            if (token_count(item.line, socket) != 0) begin
              fail($sformatf("port %0d: isr I for line %s although a write named this socket in wr_cnflt", socket, hex_line(item.line)));
            end
            item.state = REQUEST_AT_HOME;
            item.ready = cycle + rng.range(config_of[socket].request_min, config_of[socket].request_max);
          end
          KIND_CNFLT: begin
            cnflt_count++;
            if (token_count(item.line, socket) != 0) begin
              tokens[item.line][socket]--;
              item.state = REQUEST_AT_HOME;
              item.ready = cycle + rng.range(config_of[socket].request_min, config_of[socket].request_max);
            end
            else item.state = REQUEST_PAIRING;
          end
          default: ;
        endcase
        requests[socket][found] = item;
      end
    endfunction

    // ----------------------------------------------------------------------
    // Home memory
    // ----------------------------------------------------------------------
    // One beat a cycle is ordered, in arrival order, and its credit returned
    function void serve_home(int socket);
      home_beat_t item;
      if (!config_of[socket].hold_writes && home_queue[socket].size() != 0 &&
          home_queue[socket][0].due <= cycle) begin
        item = home_queue[socket].pop_front();
        wr_grants[socket]++;
        wr_pulses[socket].push_back('{ordered: 1'b1, beat: item.beat, line: item.line});
        if (item.beat == 1'b0) staged_beat[socket] = item;
        else order_line(socket, staged_beat[socket], item);
      end
    endfunction

    function void order_line(int socket, home_beat_t low, home_beat_t high);
      line_addr_t  line;
      line_mask_t  mask;
      line_data_t  data;
      line_data_t  written;
      line_mask_t  wrong;
      line_state_t state;
      int          taken;
      int          earlier;
      line  = high.line;
      mask  = {high.mask, low.mask};
      data  = {high.data, low.data};
      state = state_of(line);

      if (holder_of(line) >= 0 && !staged_line(line)) begin
        fail($sformatf("home %0d: line %s written while socket %0d holds it modified", socket, hex_line(line), holders[line].socket));
      end
      if (staged_line(line) && mask != '1) begin
        fail($sformatf("home %0d: line %s written with be 0x%016h although socket %0d forwarded it modified",
                       socket, hex_line(line), mask, holders[line].socket));
      end

      written = merge_bytes(home_value(line), mask, data);
      if (sharers.exists(line) && shared_data.exists(line) && shared_copy_differs(line, written)) begin
        fail($sformatf("home %0d: line %s written while sockets %b still hold a shared copy of the old data", socket, hex_line(line), sharers[line]));
      end
      earlier = model.committed_writes(line);
      taken = model.home_write(line, written, wrong);
      if (taken == 0) begin
        fail($sformatf("home %0d: line %s written with wrong data in bytes 0x%016h (be 0x%016h, %0d DMA writes pending)",
                       socket, hex_line(line), wrong, mask, model.pending_writes(line)));
      end
      memory[line] = written;
      if (taken != 0) record_entry(line, state.id, earlier);
      if (staged_line(line)) begin
        holders[line].written = 1'b1;
        holders[line].earlier = earlier;
      end

      state.ordered    = 1'b1;
      state.ordered_at = cycle;
      states[line]     = state;

      for (int other = 0; other < SOCKETS; other++) begin
        if (low.cnflt[other]) pair_write(other, line);
      end
    endfunction

    // ----------------------------------------------------------------------
    // REL to completion margin
    // ----------------------------------------------------------------------
    // Which DMA writes the entry held is known from the data up to writes
    // that change nothing, so the entry's range runs from the writes that
    // the home had for certain to the most that it can have. Writes taken
    // after the first wr beat left cannot have joined the entry.
    function void record_entry(line_addr_t line, int id, int earlier);
      entry_write_t entry;
      entry.id        = id;
      entry.after     = earlier;
      entry.upto      = model.reached[line];
      if (accepted_by_write.exists(line) && accepted_by_write[line] < entry.upto) entry.upto = accepted_by_write[line];
      entry.forwarded = staged_line(line) && !other_staged(line);
      entry.rel_due   = entry.forwarded ? 4'(1 << holders[line].socket) : 4'b0;
      entry.rel_last  = -1;
      entry_writes[line].push_back(entry);
    endfunction

    // A REL carries the snp_id of its entry's INV
    function void release_entry(int socket, line_addr_t line, int id);
      if (!entry_writes.exists(line)) return;
      foreach (entry_writes[line][index]) begin
        if (entry_writes[line][index].id == id && entry_writes[line][index].rel_due[socket]) begin
          entry_writes[line][index].rel_due[socket] = 1'b0;
          entry_writes[line][index].rel_last        = cycle;
          return;
        end
      end
    endfunction

    function void forget_entries();
      entry_writes.delete();
      accepted_by_write.delete();
    endfunction

    // Judge the completion of a line's write number, offered on cpl_ from
    // cycle offered. Where the data leave the write's entry open, the entry
    // that allows the completion earliest is taken. A REL that a port in
    // reset could not take is left to the core reset's own check.
    function bit judge_margin(line_addr_t line, int number, int tag, longint offered, output string why);
      int     candidates;
      bit     free;
      longint spacing;
      int     entry_id;
      longint rel_at;
      why        = "";
      candidates = 0;
      free       = 1'b0;
      spacing    = -(1 << 30);
      entry_id   = -1;
      rel_at     = -1;
      if (entry_writes.exists(line)) begin
        foreach (entry_writes[line][index]) begin
          entry_write_t entry;
          bit           lost;
          entry = entry_writes[line][index];
          if (number <= entry.after || number > entry.upto) continue;
          candidates++;
          lost = 1'b0;
          for (int socket = 0; socket < SOCKETS; socket++) begin
            if (entry.rel_due[socket] && in_reset[socket]) lost = 1'b1;
          end
          if (!entry.forwarded || lost) free = 1'b1;
          else if (entry.rel_due != '0) begin
            if (rel_at < 0) entry_id = entry.id;
          end
          else if (offered - entry.rel_last > spacing) begin
            spacing  = offered - entry.rel_last;
            entry_id = entry.id;
            rel_at   = entry.rel_last;
          end
        end
      end

      if (candidates == 0) begin
        why = $sformatf("line %s: completion of tag %0d (write %0d of the line) belongs to no line write that its home has ordered",
                        hex_line(line), tag, number);
        return 1'b0;
      end
      if (candidates > 1) margin_loose++;
      if (free) return 1'b1;
      if (rel_at < 0) begin
        why = $sformatf("line %s: completion of tag %0d offered on cpl_ in cycle %0d before entry 0x%02h sent its REL on snp; an entry with an FWDM answer completes only after its REL",
                        hex_line(line), tag, offered, entry_id);
        return 1'b0;
      end
      if (candidates == 1) begin
        margin_judged++;
        if (spacing < margin_min) margin_min = int'(spacing);
      end
      if (spacing < REL_CPL_MARGIN) begin
        why = $sformatf("line %s: completion of tag %0d offered on cpl_ in cycle %0d, %0d cycles after the last REL of entry 0x%02h left on snp in cycle %0d; at least %0d are required",
                        hex_line(line), tag, offered, spacing, entry_id, rel_at, REL_CPL_MARGIN);
        return 1'b0;
      end
      return 1'b1;
    endfunction

    // A write that names a socket in wr_cnflt releases its waiting request
    function void pair_write(int socket, line_addr_t line);
      int found;
      found = -1;
      foreach (requests[socket][index]) begin
        if (requests[socket][index].line == line && requests[socket][index].state inside {REQUEST_ISSUED, REQUEST_PAIRING}) found = index;
      end
      if (found < 0) begin
        fail($sformatf("wr_cnflt of line %s names socket %0d, which has no incoming snoop of the line outstanding", hex_line(line), socket));
        return;
      end
      paired_count++;
      if (requests[socket][found].state == REQUEST_PAIRING) begin
        requests[socket][found].state = REQUEST_AT_HOME;
        requests[socket][found].ready = cycle + rng.range(config_of[socket].request_min, config_of[socket].request_max);
      end
      else begin
        if (!tokens.exists(line)) tokens[line] = '{default: 0};
        tokens[line][socket]++;
      end
    endfunction

    function void advance_requests(int socket);
      for (int index = 0; index < requests[socket].size(); index++) begin
        request_t item;
        item = requests[socket][index];
        if (item.state == REQUEST_AT_HOME && item.ready <= cycle && !staged_line(item.line)) begin
          finish_request(socket, item.line, item.read);
          requests[socket].delete(index);
          index--;
        end
      end
    endfunction

    // ----------------------------------------------------------------------
    // Socket to agent traffic
    // ----------------------------------------------------------------------
    function void send(int socket, port_out_t port, ref port_in_t next);
      // Credit pulses, one a cycle on each wire, once the agent's level is up
      if (link_seen[socket] && !config_of[socket].hold_credits) begin
        if (snp_grants[socket] > 0 && !config_of[socket].hold_snp_credits) begin
          next.snp_credit = 1'b1;
          snp_grants[socket]--;
        end
        if (wr_grants[socket] > 0) begin
          wr_credit_t pulse;
          next.wr_credit = 1'b1;
          wr_grants[socket]--;
          pulse = wr_pulses[socket].pop_front();
          if (pulse.ordered && pulse.beat) begin
            closed_now.push_back(pulse.line);
            closed_home_now.push_back(socket);
          end
        end
        if (isr_grants[socket] > 0) begin
          next.isr_credit = 1'b1;
          isr_grants[socket]--;
        end
      end

      send_answer(socket, next);
      send_beat(socket, next);
      send_request(socket, next);
    endfunction

    function void grant_initial(int socket);
      snp_grants[socket] += config_of[socket].snp_credits;
      wr_grants[socket]  += config_of[socket].wr_credits;
      repeat (config_of[socket].wr_credits) wr_pulses[socket].push_back('{ordered: 1'b0, beat: 1'b0, line: '0});
      isr_grants[socket] += config_of[socket].isr_credits;
    endfunction

    function void send_answer(int socket, ref port_in_t next);
      int      chosen;
      answer_t job;
      int      kind;
      if (rsp_count[socket] == 0) return;
      chosen = -1;
      if (config_of[socket].hold_answers) return;
      foreach (answers[socket][index]) begin
        if (answers[socket][index].kind < 0 && held_for_other(socket, answers[socket][index].line)) continue;
        if (answers[socket][index].kind < 0 && held_lines.exists(answers[socket][index].line)) continue;
        if (answers[socket][index].due <= cycle && (chosen < 0 || answers[socket][index].due < answers[socket][chosen].due)) chosen = index;
      end
      if (chosen < 0) return;
      job = answers[socket][chosen];
      answers[socket].delete(chosen);
      rsp_count[socket]--;

      kind = job.kind;
      if (kind < 0) kind = snoop_answer(socket, job.line, job.id);
      if (trace) note($sformatf("port %0d: rsp id 0x%02h kind %0d line %s", socket, job.id, kind, hex_line(job.line)));
      next.rsp_valid = 1'b1;
      next.rsp_id    = 8'(job.id);
      next.rsp_kind  = 2'(kind);
    endfunction

    // The answer to an INV is chosen when it is sent
    function int snoop_answer(int socket, line_addr_t line, int id);
      line_state_t state;
      state = state_of(line);
      if (state.answers_due > 0) state.answers_due--;
      states[line] = state;
      if (sharers.exists(line)) sharers[line][socket] = 1'b0;
      foreach (requests[socket][index]) begin
        if (requests[socket][index].line == line &&
            (requests[socket][index].state != REQUEST_QUEUED || requests[socket][index].start <= cycle)) begin
          if (requests[socket][index].state == REQUEST_PAIRING) excused_count++;

          // A request that the agent never saw, or answered I, was not
          // answered CNFLT by this entry, so the answer cannot excuse it
          if (requests[socket][index].state inside {REQUEST_QUEUED, REQUEST_AT_HOME}) begin
            state.retry_due[socket] = 1'b1;
            states[line] = state;
          end
          return KIND_CNFLT;
        end
      end
      if (holder_of(line) == socket) begin
        beat_t first;
        beat_t second;
        holders[line].staged = 1'b1;
        holders[line].id     = id;
        fwdm_count++;
        first.id    = id;
        first.line  = line;
        first.beat  = config_of[socket].beats_reversed;
        first.due   = cycle + rng.range(config_of[socket].beat_min, config_of[socket].beat_max);
        second      = first;
        second.beat = !first.beat;
        if (config_of[socket].gap_min >= 0) second.due = first.due + rng.range(config_of[socket].gap_min, config_of[socket].gap_max);
        else second.due = first.due + rng.range(1, 1 + config_of[socket].beat_max - config_of[socket].beat_min);
        first.data  = first.beat ? holders[line].data[511:256] : holders[line].data[255:0];
        second.data = second.beat ? holders[line].data[511:256] : holders[line].data[255:0];
        queue_beat(socket, first);
        queue_beat(socket, second);
        state = state_of(line);
        state.beats_due += 2;
        states[line]     = state;
        return KIND_FWDM;
      end
      if (config_of[socket].reserved_answers > 0) begin
        config_of[socket].reserved_answers--;
        reserved_count++;
        return 3;
      end
      return KIND_I;
    endfunction

    function void queue_beat(int socket, beat_t item);
      int position;
      position = beats[socket].size();
      while (position > 0 && beats[socket][position - 1].due > item.due) position--;
      beats[socket].insert(position, item);
    endfunction

    function void send_beat(int socket, ref port_in_t next);
      beat_t item;
      if (fwd_count[socket] == 0 || beats[socket].size() == 0 || beats[socket][0].due > cycle) return;
      item = beats[socket].pop_front();
      fwd_count[socket]--;
      forwarded[socket].push_back('{sent: cycle, slice: (item.id >> 6) & 3});
      next.fwd_valid = 1'b1;
      next.fwd_id    = 8'(item.id);
      next.fwd_beat  = item.beat;
      next.fwd_data  = item.data;
      if (states.exists(item.line)) begin
        if (states[item.line].beats_due > 0) states[item.line].beats_due--;
      end
    endfunction

    function void send_request(int socket, ref port_in_t next);
      if (isn_count[socket] == 0 || config_of[socket].isn_stall) return;
      foreach (requests[socket][index]) begin
        if (requests[socket][index].state == REQUEST_QUEUED && requests[socket][index].start <= cycle) begin
          int id;
          id = free_request_id(socket);
          if (id < 0) return;
          requests[socket][index].id     = id;
          requests[socket][index].state  = REQUEST_ISSUED;
          requests[socket][index].issued = cycle;
          isn_count[socket]--;
          request_count++;
          if (trace) note($sformatf("port %0d: isn id 0x%02h line %s", socket, id, hex_line(requests[socket][index].line)));
          next.isn_valid = 1'b1;
          next.isn_addr  = requests[socket][index].line;
          next.isn_id    = 8'(id);
          return;
        end
      end
    endfunction

    // ----------------------------------------------------------------------
    // Injected faults
    // ----------------------------------------------------------------------
    // An answer or beat whose id names no entry that waits for it
    function void inject_answer(int socket, int id, int kind, int delay = 0);
      answer_t job;
      job.line = '0;
      job.id   = id;
      job.due  = cycle + delay;
      job.kind = kind;
      answers[socket].push_back(job);
      stale_count++;
    endfunction

    function void inject_beat(int socket, int id, bit beat);
      beat_t item;
      item.id   = id;
      item.beat = beat;
      item.data = rng.line();
      item.due  = cycle;
      item.line = '1;
      queue_beat(socket, item);
      stale_count++;
    endfunction

    // ----------------------------------------------------------------------
    // Quiet and final checks
    // ----------------------------------------------------------------------
    function bit quiet();
      for (int socket = 0; socket < SOCKETS; socket++) begin
        if (answers[socket].size() != 0 || beats[socket].size() != 0 || home_queue[socket].size() != 0) return 1'b0;
        if (requests[socket].size() != 0) return 1'b0;
      end
      foreach (holders[line]) begin
        if (holders[line].staged && !holders[line].other) return 1'b0;
      end
      return 1'b1;
    endfunction

    function void report_busy();
      for (int socket = 0; socket < SOCKETS; socket++) begin
        note($sformatf("socket %0d: %0d answers, %0d beats, %0d home beats, %0d requests queued; credits snp %0d wr %0d isr %0d rsp %0d fwd %0d isn %0d",
                       socket, answers[socket].size(), beats[socket].size(), home_queue[socket].size(), requests[socket].size(),
                       snp_count[socket], wr_count[socket], isr_count[socket], rsp_count[socket], fwd_count[socket], isn_count[socket]));
        foreach (requests[socket][index]) begin
          note($sformatf("  request id 0x%02h line %s state %s", requests[socket][index].id, hex_line(requests[socket][index].line),
                         requests[socket][index].state.name()));
        end
      end
      foreach (holders[line]) begin
        if (holders[line].staged) note($sformatf("  line %s staged at socket %0d", hex_line(line), holders[line].socket));
      end
    endfunction

    function void final_check();
      int compared;
      compared = 0;
      for (int socket = 0; socket < SOCKETS; socket++) begin
        if (in_reset[socket]) continue;
        if (rsp_count[socket] != AGENT_CREDITS[0] || fwd_count[socket] != AGENT_CREDITS[1] || isn_count[socket] != AGENT_CREDITS[2]) begin
          fail($sformatf("port %0d: the agent holds back credits when idle (rsp %0d of %0d, fwd %0d of %0d, isn %0d of %0d)", socket,
                         rsp_count[socket], AGENT_CREDITS[0], fwd_count[socket], AGENT_CREDITS[1], isn_count[socket], AGENT_CREDITS[2]));
        end
      end
      foreach (tokens[line]) begin
        for (int socket = 0; socket < SOCKETS; socket++) begin
          if (tokens[line][socket] != 0) fail($sformatf("wr_cnflt of line %s named socket %0d, which was never answered CNFLT", hex_line(line), socket));
        end
      end
      foreach (model.image[line]) begin
        if (model.is_unknown(line)) continue;
        if (!model.all_written(line)) begin
          fail($sformatf("line %s: %0d DMA writes never reached the home", hex_line(line), model.pending_writes(line)));
          continue;
        end
        if (current_value(line) != model.image[line]) begin
          fail($sformatf("line %s: final image differs from the reference model in bytes 0x%016h", hex_line(line),
                         differing_bytes(current_value(line), model.image[line])));
        end
        compared++;
      end
      note($sformatf("final images of %0d lines match the reference model", compared));
    endfunction

  endclass

endpackage
