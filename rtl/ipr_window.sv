// ============================================================================
// ipr_window.sv : window bank states and line-swap packets
// ============================================================================

module ipr_window
  import ipr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Stream configuration
  input  logic [15:0] enabled,
  input  logic [15:0] ctu64,
  input  logic [15:0][7:0] width_m1,
  input  logic        start_valid,
  input  logic [3:0]  start_sid,
  input  logic [15:0] start_last,
  input  logic        stop_valid,
  input  logic [3:0]  stop_sid,
  output logic [15:0] quiet,

  // Decoding order
  input  logic        order_valid,
  input  logic [3:0]  order_sid,
  input  logic [15:0] order_next,
  output logic        order_error,
  input  logic        begin_valid,
  input  logic [3:0]  begin_sid,
  output logic [15:0] start_seen,

  // Issue
  output logic [15:0] next_filled,
  output logic [15:0] active_bank,
  output logic [15:0] ctu_open,
  input  logic [15:0] close_valid,
  input  logic        issue_valid,
  input  logic [3:0]  issue_sid,
  input  logic        issue_start,
  input  logic        issue_end,
  input  logic        issue_discard,

  // Write-back done
  input  logic        wbd_valid,
  input  logic [3:0]  wbd_sid,
  input  logic        wbd_ctu_end,
  input  logic        wbd_bank,

  // Status lookup
  input  logic [3:0]  status_sid,
  output logic [15:0] status_address,
  output logic [2:0]  status_bank0,
  output logic [2:0]  status_bank1,
  output logic        status_active,

  // Line swap
  input  logic        swap_lost,
  input  logic [15:0] skip_busy,

  output logic        req_valid,
  input  logic        req_ready,
  output logic [3:0]  req_sid,
  output logic        req_bank,
  output logic        req_ctu64,
  output logic [15:0] req_address,

  output logic        drn_valid,
  input  logic        drn_ready,
  output logic [3:0]  drn_sid,
  output logic        drn_bank,
  output logic        drn_ctu64,
  output logic [15:0] drn_address,

  output logic        flush_valid,
  input  logic        flush_ready,
  output logic [3:0]  flush_sid,

  input  logic        head_valid,
  input  logic [3:0]  head_sid,
  input  logic        head_bank,
  input  logic        head_ctu64,
  input  logic        head_fill,
  output logic        head_accept,
  output logic        head_error,

  input  logic        filled_valid,
  input  logic [3:0]  filled_sid,
  input  logic        filled_bank,

  input  logic        length_error_valid,
  input  logic [3:0]  length_error_sid,

  input  logic        drained_valid,
  input  logic [3:0]  drained_sid,
  input  logic        drained_bank,

  input  logic        flushed_valid,
  input  logic [3:0]  flushed_sid
);

  // Drain packet handed to the line swap, reported as draining
  localparam logic [2:0] BANK_SENT = 3'd6;

  // Request lost at a fabric reset, reported as empty
  localparam logic [2:0] BANK_LOST = 3'd7;

  localparam logic [1:0] FLUSH_NONE = 2'd0;
  localparam logic [1:0] FLUSH_SEND = 2'd1;
  localparam logic [1:0] FLUSH_WAIT = 2'd2;

  localparam logic [1:0] PACKET_DRAIN   = 2'd0;
  localparam logic [1:0] PACKET_REQUEST = 2'd1;
  localparam logic [1:0] PACKET_FLUSH   = 2'd2;

  // ==========================================================================
  // Stream state
  // ==========================================================================
  // Each bank keeps the address of its last request after its drain, since
  // the bank of the last request gives the raster successor of the next.
  // Only a request writes a bank's address.
  //
  // The address tables that are read by stream (bank_address_n, last_n and
  // next_address_n) hold their values inverted. The kit's flops have only
  // QN, so the one-hot reads then take the flop outputs without an
  // inverter per bit.
  logic [15:0][1:0][2:0]  bank_state;
  logic [15:0][1:0][15:0] bank_address_n;
  logic [15:0]            started;
  logic [15:0][15:0]      last_n;
  logic [15:0][1:0]       flush_state;

  // Order entry from the packet, and next entry for the pending request
  logic [15:0][15:0]      order_address;
  logic [15:0]            order_given;
  logic [15:0][15:0]      next_address_n;
  logic [15:0]            next_given;
  logic [15:0]            previous_wait;

  // ==========================================================================
  // Packet candidates per stream
  // ==========================================================================
  logic [15:0] want_drain;
  logic [15:0] want_request;
  logic [15:0] want_flush;
  logic [15:0] drain_bank;
  logic [15:0] request_bank;
  logic [15:0] request_new;

  for (genvar s = 0; s < 16; s++) begin : candidate
    logic       active;
    logic [2:0] active_state;
    logic [2:0] other_state;
    logic       other_ahead;
    logic       active_lost;
    logic       other_lost;
    logic [2:0] target_state;
    logic [2:0] behind_state;
    logic       behind_wait;
    logic       want_new;

    assign active       = active_bank[s];
    assign active_state = bank_state[s][active];
    assign other_state  = bank_state[s][~active];

    // The other bank is behind while it drains and ahead otherwise
    assign other_ahead = (other_state == BANK_REQUESTED)
                       | (other_state == BANK_FILLING)
                       | (other_state == BANK_FILLED)
                       | (other_state == BANK_LOST);

    // Oldest CTU first. A discarded unit that starts and ends a CTU drains
    // its bank at issue, and then waits for the CTU before it, whose end
    // unit may still be in flight.
    assign want_drain[s] = (other_state == BANK_DRAINING)
                         | ((active_state == BANK_DRAINING) & (other_state != BANK_ACTIVE));
    assign drain_bank[s] = (other_state == BANK_DRAINING) ? ~active : active;

    // Lost requests go again before any new one, the other bank first,
    // since the active bank is lost only when it was requested after it.
    assign active_lost = (active_state == BANK_LOST);
    assign other_lost  = (other_state == BANK_LOST);

    // A new request follows a start command into the bank after the last
    // request, and waits for the CTU before only where the request unit
    // found that it must
    assign target_state = other_ahead ? active_state : other_state;
    assign behind_state = other_ahead ? other_state : active_state;
    assign behind_wait  = previous_wait[s] & (behind_state != BANK_EMPTY);
    assign want_new     = start_seen[s] & (target_state == BANK_EMPTY) & ~behind_wait;

    assign want_request[s] = enabled[s] & (other_lost | active_lost | want_new);
    assign request_new[s]  = ~other_lost & ~active_lost;
    assign request_bank[s] = other_lost ? ~active : (active_lost | other_ahead) ? active : ~active;
    assign want_flush[s]   = (flush_state[s] == FLUSH_SEND);

    assign next_filled[s] = (other_state == BANK_FILLED);

    assign quiet[s] = (active_state != BANK_DRAINING)
                    & (active_state != BANK_SENT)
                    & (other_state != BANK_DRAINING)
                    & (other_state != BANK_SENT)
                    & (flush_state[s] == FLUSH_NONE)
                    & ~skip_busy[s];
  end

  // ==========================================================================
  // Packet selection
  // ==========================================================================
  // Drains go first, since requests wait on them, and flush markers last
  logic [15:0] pick_set;
  logic [1:0]  pick_kind;
  logic [3:0]  pick_sid;
  logic        pick_bank;
  logic        pick_new;
  logic        pick_any;

  always_comb begin
    if (|want_drain) begin
      pick_kind = PACKET_DRAIN;
      pick_set  = want_drain;
    end else if (|want_request) begin
      pick_kind = PACKET_REQUEST;
      pick_set  = want_request;
    end else begin
      pick_kind = PACKET_FLUSH;
      pick_set  = want_flush;
    end
  end

  always_comb begin
    pick_sid = 4'd0;
    for (int s = 15; s >= 0; s--) begin
      if (pick_set[s]) pick_sid = 4'(s);
    end
  end

  assign pick_any = |pick_set;

  always_comb begin
    if (pick_kind == PACKET_DRAIN) begin
      pick_bank = drain_bank[pick_sid];
      pick_new  = 1'b0;
    end else begin
      pick_bank = request_bank[pick_sid];
      pick_new  = (pick_kind == PACKET_REQUEST) & request_new[pick_sid];
    end
  end

  // ==========================================================================
  // Request unit
  // ==========================================================================
  // Three stages reload every cycle: the pick, the address and the wait
  // test. After a take all three idle for a cycle, so the next choice sees
  // the state that the take left. The addresses that a stage reads change
  // only at a take, so a later stage never sees them move.
  logic        stage_valid;
  logic [1:0]  stage_kind;
  logic [3:0]  stage_sid;
  logic        stage_bank;
  logic        stage_new;

  logic        check_valid;
  logic [1:0]  check_kind;
  logic [3:0]  check_sid;
  logic        check_bank;
  logic        check_new;
  logic [15:0] check_address;
  logic [15:0] check_previous;
  logic [7:0]  check_width_m1;

  logic        packet_valid;
  logic [1:0]  packet_kind;
  logic [3:0]  packet_sid;
  logic        packet_bank;
  logic        packet_new;
  logic [15:0] packet_address;
  logic        packet_take;

  assign packet_take = (req_valid & req_ready) | (drn_valid & drn_ready) | (flush_valid & flush_ready);

  always_ff @(posedge clk) begin
    stage_kind <= pick_kind;
    stage_sid  <= pick_sid;
    stage_bank <= pick_bank;
    stage_new  <= pick_new;
  end

  // Address of a drain or lost request from its bank, of a new request
  // from the next entry or as the raster successor of the last request
  logic [15:0]      stage_select;
  logic [1:0][15:0] look_address;
  logic [15:0]      look_last;
  logic [15:0]      look_next;
  logic [7:0]       look_width_m1;
  logic             look_started;
  logic             first_request;
  logic [15:0]      own_address;
  logic [15:0]      previous_address;
  logic [15:0]      raster_address;
  logic [15:0]      new_address;

  assign stage_select = 16'd1 << stage_sid;

  always_comb begin
    look_address  = '0;
    look_last     = '0;
    look_next     = '0;
    look_width_m1 = '0;
    look_started  = 1'b0;
    for (int s = 0; s < 16; s++) begin
      look_address  = look_address | (~bank_address_n[s] & {32{stage_select[s]}});
      look_last     = look_last | (~last_n[s] & {16{stage_select[s]}});
      look_next     = look_next | (~next_address_n[s] & {16{stage_select[s]}});
      look_width_m1 = look_width_m1 | (width_m1[s] & {8{stage_select[s]}});
      look_started  = look_started | (started[s] & stage_select[s]);
    end
  end

  // An enable writes no address, so bank 1 holds a stale one until its first
  // request. The only new request to bank 0 before the stream's first CTU
  // start is the enable's request, which takes CTU 0 as the raster successor
  // of the last CTU. Its wait test sees bank 1 empty and never waits.
  assign first_request    = ~look_started & ~stage_bank;
  assign own_address      = look_address[stage_bank];
  assign previous_address = look_address[~stage_bank];
  assign raster_address   = (first_request || previous_address == look_last) ? 16'd0 : previous_address + 16'd1;
  assign new_address      = next_given[stage_sid] ? look_next : raster_address;

  always_ff @(posedge clk) begin
    check_kind     <= stage_kind;
    check_sid      <= stage_sid;
    check_bank     <= stage_bank;
    check_new      <= stage_new;
    check_address  <= stage_new ? new_address : own_address;
    check_previous <= previous_address;
    check_width_m1 <= look_width_m1;
  end

  // The CTU before is the window's above CTU when the addresses differ by
  // the width, and its above-right CTU when they differ by one less, except
  // at column 1 of a picture two CTUs wide. Other differences of W - 1 come
  // only from a wrong order and cost a wait, never a wrong window.
  logic [15:0] step;
  logic        above_hit;
  logic        right_hit;
  logic        behind_busy;
  logic        must_wait;

  assign step        = check_address - check_previous;
  assign above_hit   = (step - 16'd1 == 16'(check_width_m1));
  assign right_hit   = (step == 16'(check_width_m1)) & ~((check_width_m1 == 8'd1) & check_address[0]);
  assign behind_busy = (bank_state[check_sid][~check_bank] != BANK_EMPTY);
  assign must_wait   = check_valid & check_new & (above_hit | right_hit) & behind_busy;

  always_ff @(posedge clk) begin
    packet_kind    <= check_kind;
    packet_sid     <= check_sid;
    packet_bank    <= check_bank;
    packet_new     <= check_new;
    packet_address <= check_address;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || swap_lost || packet_take) begin
      stage_valid  <= 1'b0;
      check_valid  <= 1'b0;
      packet_valid <= 1'b0;
    end else begin
      stage_valid  <= pick_any;
      check_valid  <= stage_valid;
      packet_valid <= check_valid & ~must_wait;
    end
  end

  assign req_valid   = packet_valid & (packet_kind == PACKET_REQUEST) & enabled[packet_sid];
  assign req_sid     = packet_sid;
  assign req_bank    = packet_bank;
  assign req_ctu64   = ctu64[packet_sid];
  assign req_address = packet_address;

  assign drn_valid   = packet_valid & (packet_kind == PACKET_DRAIN);
  assign drn_sid     = packet_sid;
  assign drn_bank    = packet_bank;
  assign drn_ctu64   = ctu64[packet_sid];
  assign drn_address = packet_address;

  assign flush_valid = packet_valid & (packet_kind == PACKET_FLUSH);
  assign flush_sid   = packet_sid;

  // ==========================================================================
  // Fill header check
  // ==========================================================================
  // The address is not compared. Fills of stale requests are dropped on the
  // fab side by count, and the fabric answers the others in request order.
  // The header stays in place while it is checked, so the lookup is
  // registered and head_valid comes a cycle after the header is loaded.
  logic            head_match_q;
  logic            head_enabled_q;
  logic [1:0][2:0] head_states;

  assign head_states = bank_state[head_sid];

  always_ff @(posedge clk) begin
    head_match_q   <= head_fill
                    & enabled[head_sid]
                    & (head_states[head_bank] == BANK_REQUESTED)
                    & (ctu64[head_sid] == head_ctu64);
    head_enabled_q <= enabled[head_sid];
  end

  assign head_accept = head_valid & head_match_q;
  assign head_error  = head_valid & ~head_match_q & head_enabled_q;

  // ==========================================================================
  // Status lookup
  // ==========================================================================
  logic [1:0][2:0]  status_states;
  logic [15:0]      status_select;
  logic [2:0]       status_code0;
  logic [2:0]       status_code1;

  assign status_states    = bank_state[status_sid];
  assign status_select    = 16'd1 << status_sid;
  assign status_active    = active_bank[status_sid];
  assign status_code0     = (status_states[0] == BANK_LOST) ? BANK_EMPTY : status_states[0];
  assign status_code1     = (status_states[1] == BANK_LOST) ? BANK_EMPTY : status_states[1];
  assign status_bank0     = (status_code0 == BANK_SENT) ? BANK_DRAINING : status_code0;
  assign status_bank1     = (status_code1 == BANK_SENT) ? BANK_DRAINING : status_code1;

  // Active bank's address, 0 before the first CTU start
  always_comb begin
    status_address = '0;
    for (int s = 0; s < 16; s++) begin
      for (int b = 0; b < 2; b++) begin
        status_address = status_address
                       | (~bank_address_n[s][b] & {16{status_select[s] & started[s] & (active_bank[s] == 1'(b))}});
      end
    end
  end

  // ==========================================================================
  // Order packet check
  // ==========================================================================
  // A packet outside the picture empties the entry, so the raster successor
  // is taken. A second packet before the start command replaces the first.
  logic [15:0] order_select;
  logic [15:0] order_last;
  logic        order_inside;

  assign order_select = 16'd1 << order_sid;

  always_comb begin
    order_last = '0;
    for (int s = 0; s < 16; s++) begin
      order_last = order_last | (~last_n[s] & {16{order_select[s]}});
    end
  end

  assign order_inside = (order_next <= order_last);
  assign order_error  = order_valid & (~order_inside | order_given[order_sid]);

  // ==========================================================================
  // State update per stream
  // ==========================================================================
  for (genvar s = 0; s < 16; s++) begin : stream
    logic start;
    logic stop;
    logic issued;
    logic switch_now;
    logic close;
    logic close_new;
    logic packet_here;
    logic request_here;
    logic fresh_here;
    logic flushed;
    logic ordered;
    logic begun;

    assign start       = start_valid & (start_sid == 4'(s));
    assign stop        = stop_valid & (stop_sid == 4'(s));
    assign issued      = issue_valid & (issue_sid == 4'(s));
    assign switch_now  = issued & issue_start;
    assign packet_here  = packet_take & (packet_sid == 4'(s));
    assign request_here = packet_here & (packet_kind == PACKET_REQUEST);
    assign fresh_here   = request_here & packet_new;
    assign flushed      = flushed_valid & (flushed_sid == 4'(s));
    assign ordered      = order_valid & (order_sid == 4'(s));
    assign begun        = begin_valid & (begin_sid == 4'(s));

    // A CTU left open by a discarded end or by a second start is closed
    // before that unit issues, once the stream has nothing in flight. A
    // discarded unit that both starts and ends a CTU closes it at issue.
    assign close     = close_valid[s];
    assign close_new = switch_now & issue_end & issue_discard;

    for (genvar b = 0; b < 2; b++) begin : bank
      logic [2:0] state_now;
      logic [2:0] state_next;
      logic       is_active;
      logic       switch_in;
      logic       close_here;
      logic       requested;
      logic       drain_sent;
      logic       head_take;
      logic       filled;
      logic       dropped;
      logic       drained;
      logic       ended;

      assign state_now  = bank_state[s][b];
      assign is_active  = (active_bank[s] == 1'(b));
      assign switch_in  = switch_now & ~is_active;
      assign close_here = close & is_active;
      assign requested  = request_here & (packet_bank == 1'(b));
      assign drain_sent = packet_here & (packet_kind == PACKET_DRAIN) & (packet_bank == 1'(b));
      assign head_take  = head_accept & (head_sid == 4'(s)) & (head_bank == 1'(b));
      assign filled     = filled_valid & (filled_sid == 4'(s)) & (filled_bank == 1'(b));
      assign dropped    = length_error_valid & (length_error_sid == 4'(s)) & (filled_bank == 1'(b));
      assign drained    = drained_valid & (drained_sid == 4'(s)) & (drained_bank == 1'(b));
      assign ended      = wbd_valid & wbd_ctu_end & (wbd_sid == 4'(s)) & (wbd_bank == 1'(b));

      always_comb begin
        state_next = state_now;
        case (state_now)
          BANK_EMPTY: begin
            if (requested) state_next = BANK_REQUESTED;
          end
          BANK_LOST: begin
            if (requested) state_next = BANK_REQUESTED;
          end
          BANK_REQUESTED: begin
            if (swap_lost) begin
              state_next = BANK_LOST;
            end else if (head_take) begin
              state_next = BANK_FILLING;
            end
          end
          BANK_FILLING: begin
            if (swap_lost) begin
              state_next = BANK_LOST;
            end else if (dropped) begin
              state_next = BANK_REQUESTED;
            end
          end
          BANK_FILLED: begin
            if (switch_in) state_next = close_new ? BANK_DRAINING : BANK_ACTIVE;
          end
          BANK_ACTIVE: begin
            if (ended | close_here) state_next = BANK_DRAINING;
          end
          BANK_DRAINING: begin
            if (drained) begin
              state_next = BANK_EMPTY;
            end else if (drain_sent) begin
              state_next = BANK_SENT;
            end
          end
          BANK_SENT: begin
            if (swap_lost) begin
              state_next = BANK_DRAINING;
            end else if (drained) begin
              state_next = BANK_EMPTY;
            end
          end
          default: begin
            state_next = BANK_EMPTY;
          end
        endcase

        // A disable keeps only the drains, which the fabric still expects
        if (stop && state_next != BANK_DRAINING && state_next != BANK_SENT) state_next = BANK_EMPTY;
        if (start) state_next = BANK_EMPTY;
      end

      // The fill completion comes late, through the SRAM arbitration behind
      // fill_ready, so it only picks between two states formed without it.
      logic fill_done;

      assign fill_done = (state_now == BANK_FILLING) & ~swap_lost & ~stop & ~start;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          bank_state[s][b] <= BANK_EMPTY;
        end else begin
          bank_state[s][b] <= (filled & fill_done) ? BANK_FILLED : state_next;
        end
      end

      // A lost request is written again with the same address
      always_ff @(posedge clk) begin
        if (requested) bank_address_n[s][b] <= ~packet_address;
      end
    end

    // Current bank and the open CTU
    // A unit issued in the cycle of a disable still switches, so that the
    // drain addresses stay consistent.
    always_ff @(posedge clk) begin
      if (!rst_n || start) begin
        active_bank[s] <= 1'b1;
        started[s]     <= 1'b0;
        ctu_open[s]    <= 1'b0;
      end else begin
        if (switch_now) active_bank[s] <= ~active_bank[s];
        if (switch_now) started[s] <= 1'b1;
        if (stop || close || (issued && issue_end)) begin
          ctu_open[s] <= 1'b0;
        end else if (switch_now) begin
          ctu_open[s] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (start) last_n[s] <= ~start_last;
    end

    // Order entries. A start command moves the order entry into the next
    // entry and allows one new request, and an enable allows CTU 0.
    always_ff @(posedge clk) begin
      if (!rst_n || stop || start) begin
        order_given[s] <= 1'b0;
      end else if (ordered) begin
        order_given[s] <= order_inside;
      end else if (begun) begin
        order_given[s] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (ordered) order_address[s] <= order_next;
    end

    always_ff @(posedge clk) begin
      if (!rst_n || stop || start) begin
        next_given[s] <= 1'b0;
      end else if (begun) begin
        next_given[s] <= order_given[s];
      end
    end

    always_ff @(posedge clk) begin
      if (begun) next_address_n[s] <= ~order_address[s];
    end

    always_ff @(posedge clk) begin
      if (!rst_n || stop) begin
        start_seen[s] <= 1'b0;
      end else if (start || begun) begin
        start_seen[s] <= 1'b1;
      end else if (fresh_here) begin
        start_seen[s] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || stop || start || fresh_here) begin
        previous_wait[s] <= 1'b0;
      end else if (must_wait && check_sid == 4'(s)) begin
        previous_wait[s] <= 1'b1;
      end
    end

    // Flush marker after a disable
    always_ff @(posedge clk) begin
      if (!rst_n || swap_lost) begin
        flush_state[s] <= FLUSH_NONE;
      end else if (stop) begin
        flush_state[s] <= FLUSH_SEND;
      end else if (packet_here && packet_kind == PACKET_FLUSH) begin
        flush_state[s] <= FLUSH_WAIT;
      end else if (flushed && flush_state[s] == FLUSH_WAIT) begin
        flush_state[s] <= FLUSH_NONE;
      end
    end
  end

endmodule
