// ============================================================================
// ipr_sched.sv : command port, unit queues, scoreboard and issue
// ============================================================================

module ipr_sched
  import ipr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_port_rst_n,

  // Command port
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [63:0] cmd_data,

  // Residual unit order
  input  logic        ru_valid,
  input  logic [3:0]  ru_sid,
  output logic        ru_pop,

  // Issue
  output logic        iss_valid,
  input  logic        iss_ready,
  output unit_t       iss_unit,

  // Write-back done
  input  logic        wbd_valid,
  input  logic [3:0]  wbd_sid,
  input  logic [1:0]  wbd_comp,
  input  logic        wbd_ctu_end,
  input  logic        wbd_bank,

  // Status reply
  output logic        st_valid,
  input  logic        st_ready,
  output logic [63:0] st_data,
  output logic [3:0]  st_sid,

  // Residual errors
  input  logic        rerr_valid,
  input  logic [3:0]  rerr_sid,
  input  logic        rerr_early,
  input  logic        rerr_late,

  // Line swap control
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

  input  logic        filled_valid,
  input  logic [3:0]  filled_sid,
  input  logic        filled_bank,

  input  logic        drained_valid,
  input  logic [3:0]  drained_sid,
  input  logic        drained_bank,

  input  logic        flushed_valid,
  input  logic [3:0]  flushed_sid,

  input  logic        length_error_valid,
  input  logic [3:0]  length_error_sid
);

  // Queued unit command, without kind, stream and reserved bits
  typedef struct packed {
    logic [1:0]  comp;
    logic        edge_update;
    logic [1:0]  size;
    logic [3:0]  x4;
    logic [3:0]  y4;
    logic [5:0]  mode;
    logic        strong_enable;
    logic        ctu_start;
    logic        ctu_end;
    logic        corner_avail;
    logic [15:0] above_avail;
    logic [15:0] left_avail;
  } queued_t;

  // ==========================================================================
  // Command input
  // ==========================================================================
  logic        cmd_ready_q;
  logic        cmd_take;
  logic        pin_valid;
  logic [63:0] pin_data;
  logic        pin_move;
  logic        pin_valid_next;

  logic        dec_valid;
  logic [63:0] dec_data;
  logic        dec_done;
  logic        dec_valid_next;

  assign cmd_ready = cmd_ready_q & core_port_rst_n;
  assign cmd_take  = cmd_valid & cmd_ready;

  assign pin_move       = pin_valid & (~dec_valid | dec_done);
  assign pin_valid_next = cmd_take | (pin_valid & ~pin_move);
  assign dec_valid_next = pin_move | (dec_valid & ~dec_done);

  // Pin register
  always_ff @(posedge clk) begin
    if (cmd_take) pin_data <= cmd_data;
  end

  // Decode register
  always_ff @(posedge clk) begin
    if (pin_move) dec_data <= pin_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_ready_q <= 1'b0;
      pin_valid   <= 1'b0;
      dec_valid   <= 1'b0;
    end else begin
      cmd_ready_q <= ~(pin_valid_next & dec_valid_next);
      pin_valid   <= pin_valid_next;
      dec_valid   <= dec_valid_next;
    end
  end

  // ==========================================================================
  // Packet decode
  // ==========================================================================
  // Kind, stream and reserved bits are read from dec_data directly
  /* verilator lint_off UNUSEDSIGNAL */
  unit_cmd_t   unit_cmd;
  config_cmd_t config_cmd;
  status_cmd_t status_cmd;
  order_cmd_t  order_cmd;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]  dec_kind;
  logic [3:0]  dec_sid;

  assign unit_cmd   = unit_cmd_t'(dec_data);
  assign config_cmd = config_cmd_t'(dec_data);
  assign status_cmd = status_cmd_t'(dec_data);
  assign order_cmd  = order_cmd_t'(dec_data);
  assign dec_kind   = dec_data[63:62];
  assign dec_sid    = dec_data[61:58];

  // Stream configuration
  logic [15:0]      enabled;
  logic [15:0]      ctu64;
  logic [15:0][7:0] width_m1;
  logic [15:0][7:0] height_m1;

  // Queue state, entries indexed by stream and slot. The entries hold the
  // command inverted, because the kit flops have only QN and the issue read
  // then needs no inverter per bit.
  queued_t [31:0]      queue_entry_n;
  logic    [31:0]      queue_live;
  logic    [15:0]      queue_read;
  logic    [15:0]      queue_write;
  logic    [15:0][1:0] queue_count;

  // Scoreboard
  logic [15:0][2:0] busy;
  logic [15:0]      busy_any;

  // Window
  logic [15:0] quiet;
  logic [15:0] next_filled;
  logic [15:0] active_bank;
  logic [15:0] ctu_open;
  logic [15:0] status_address;
  logic [2:0]  status_bank0;
  logic [2:0]  status_bank1;
  logic        status_active;
  logic [15:0] start_seen;
  logic        order_error;

  logic is_unit;
  logic is_config;
  logic is_status;
  logic is_order;
  logic start_wait;
  logic unit_push;
  logic begin_valid;
  logic order_valid;
  logic same_geometry;
  logic stream_idle;
  logic start_valid;
  logic stop_valid;
  logic config_done;
  logic status_take;
  logic st_valid_q;

  assign is_unit     = dec_valid & (dec_kind == CMD_UNIT);
  assign is_config   = dec_valid & (dec_kind == CMD_CONFIG);
  assign is_status   = dec_valid & (dec_kind == CMD_STATUS);
  assign is_order    = dec_valid & (dec_kind == CMD_ORDER);

  // A start command waits while the request of the stream's previous one is
  // unwritten. The flag is never set for a disabled stream.
  assign start_wait  = unit_cmd.ctu_start & start_seen[dec_sid];
  assign unit_push   = is_unit & (queue_count[dec_sid] != 2'd2) & ~start_wait;
  assign begin_valid = unit_push & unit_cmd.ctu_start & enabled[dec_sid];
  assign order_valid = is_order & enabled[dec_sid];

  // ==========================================================================
  // Picture size
  // ==========================================================================
  // The last CTU address, (w + 1)(h + 1) - 1 = h(w + 1) + w, is formed one
  // height bit a cycle, most significant first, and w is added in a ninth
  // step. A configuration packet acts once the count reaches its end.
  logic [3:0]  size_step;
  logic [15:0] size_sum;
  logic        size_done;
  logic        size_final;
  logic [7:0]  config_height;
  logic        height_bit;
  logic [15:0] size_base;
  logic [15:0] size_addend;

  assign size_done   = (size_step == 4'd9);
  assign size_final  = (size_step == 4'd8);
  assign config_height = config_cmd.height_m1;
  assign height_bit    = config_height[3'd7 - size_step[2:0]];
  assign size_base   = size_final ? size_sum : {size_sum[14:0], 1'b0};
  assign size_addend = (size_final | height_bit) ? 16'(config_cmd.width_m1) : 16'd0;

  always_ff @(posedge clk) begin
    if (pin_move) begin
      size_step <= 4'd0;
      size_sum  <= 16'd0;
    end else if (!size_done) begin
      size_step <= size_step + 4'd1;
      size_sum  <= size_base + size_addend + {15'd0, ~size_final & height_bit};
    end
  end

  // ==========================================================================
  // Configuration
  // ==========================================================================
  logic config_enable;

  assign config_enable = config_cmd.enable;
  assign same_geometry = (config_cmd.ctu64 == ctu64[dec_sid])
                       & (config_cmd.width_m1 == width_m1[dec_sid])
                       & (config_cmd.height_m1 == height_m1[dec_sid]);
  assign stream_idle   = (queue_count[dec_sid] == 2'd0) & ~busy_any[dec_sid];

  // Registered for the packet at decode, which waits for the picture size
  // anyway. A geometry change disables the stream from the same packet.
  logic enable_ok;

  always_ff @(posedge clk) begin
    enable_ok <= quiet[dec_sid] & ~busy_any[dec_sid] & ~stop_valid & ~pin_move;
  end

  // A geometry change on a running stream disables it first and then
  // enables it through the ordinary path once its drains and flush are over.
  always_comb begin
    start_valid = 1'b0;
    stop_valid  = 1'b0;
    config_done = 1'b0;
    if (is_config) begin
      if (!config_enable) begin
        stop_valid  = enabled[dec_sid];
        config_done = 1'b1;
      end else if (enabled[dec_sid]) begin
        if (same_geometry) begin
          config_done = 1'b1;
        end else begin
          stop_valid = stream_idle;
        end
      end else if (size_done && enable_ok) begin
        start_valid = 1'b1;
        config_done = 1'b1;
      end
    end
  end

  // Status requests
  logic status_valid;

  assign status_valid = is_status & (~st_valid_q | st_ready);
  assign status_take  = status_valid;

  assign dec_done = unit_push | config_done | status_take | is_order;

  // Stream registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enabled <= '0;
    end else begin
      if (start_valid) enabled[dec_sid] <= 1'b1;
      if (stop_valid) enabled[dec_sid] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctu64     <= '0;
      width_m1  <= '0;
      height_m1 <= '0;
    end else if (start_valid) begin
      ctu64[dec_sid]     <= config_cmd.ctu64;
      width_m1[dec_sid]  <= config_cmd.width_m1;
      height_m1[dec_sid] <= config_cmd.height_m1;
    end
  end

  // ==========================================================================
  // Readiness per stream
  // ==========================================================================
  // Every stream's head is judged from registers, so the residual stream
  // only selects one bit and ru_pop stays short. Write-back of the same
  // stream and component releases in its own cycle, which keeps the loop.
  // A live unit belongs to the stream's current enable. A CTU that a
  // discarded end or a second start would leave open is closed first, once
  // the stream has nothing in flight, and that unit issues after the close.
  logic [15:0] ready;
  logic [15:0] close;
  logic        start_held;

  // A start command that waits in the decode register also closes its
  // stream's open CTU once the stream is empty. Its end command was lost,
  // and the request that the start waits for may wait on that CTU's drain.
  // A waiting command stays in the decode register, so dec_sid still names
  // its stream in the next cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_held <= 1'b0;
    end else begin
      start_held <= is_unit & start_wait;
    end
  end

  logic [15:0] head_live;
  logic [15:0] head_discard;
  logic [15:0] head_start;
  logic [15:0] head_end;
  logic [15:0][1:0] head_comp;

  for (genvar s = 0; s < 16; s++) begin : readiness
    logic [4:0] index;
    logic [1:0] comp;
    logic    live;
    logic    component_free;
    logic    window_ok;
    logic    settle;
    logic    written;
    logic    held;
    logic [3:0] busy_slot;

    assign index = {4'(s), queue_read[s]};
    assign comp  = ~queue_entry_n[index].comp;
    assign live  = queue_live[index];

    assign head_comp[s]    = comp;
    assign head_live[s]    = live;
    assign head_discard[s] = ~live | (comp == 2'd3);
    assign head_start[s]   = live & ~queue_entry_n[index].ctu_start;
    assign head_end[s]     = live & ~queue_entry_n[index].ctu_end;

    assign written        = wbd_valid & (wbd_sid == 4'(s)) & (wbd_comp == comp);
    assign busy_slot      = {1'b0, busy[s]};
    assign component_free = head_discard[s] | ~busy_slot[comp] | written;
    assign window_ok      = ~head_start[s] | next_filled[s];
    assign settle         = ctu_open[s] & (head_start[s] | (head_end[s] & head_discard[s]));

    assign held     = start_held & (dec_sid == 4'(s)) & ctu_open[s];
    assign close[s] = ((queue_count[s] != 2'd0) ? settle : held) & ~busy_any[s];

    assign ready[s] = (queue_count[s] != 2'd0)
                    & component_free
                    & window_ok
                    & ~settle;
  end

  // ==========================================================================
  // Issue stage
  // ==========================================================================
  logic    issue;
  logic    iss_valid_q;
  unit_t   iss_unit_q;
  unit_t   iss_unit_next;
  queued_t head;
  logic    issue_live;
  logic    issue_discard;
  logic    issue_start;
  logic    issue_end;
  logic    issue_bank;
  logic    issue_close;

  assign issue  = ru_valid & ready[ru_sid] & (~iss_valid_q | iss_ready);
  assign ru_pop = issue;

  // Head entry by one-hot select
  logic [31:0] head_select;

  for (genvar s = 0; s < 16; s++) begin : select
    assign head_select[2 * s]     = (ru_sid == 4'(s)) & ~queue_read[s];
    assign head_select[2 * s + 1] = (ru_sid == 4'(s)) & queue_read[s];
  end

  always_comb begin
    head = '0;
    for (int e = 0; e < 32; e++) begin
      head = head | (~queue_entry_n[e] & {$bits(queued_t){head_select[e]}});
    end
  end

  assign issue_live    = head_live[ru_sid];
  assign issue_discard = head_discard[ru_sid];
  assign issue_start   = head_start[ru_sid];
  assign issue_end     = head_end[ru_sid];
  assign issue_bank    = active_bank[ru_sid] ^ issue_start;
  assign issue_close   = issue_end & (ctu_open[ru_sid] | issue_start);

  // The queued fields keep the order of the descriptor. The end flag is
  // passed on only when it closes an open CTU.
  assign iss_unit_next = unit_t'({ru_sid,
                                  head.comp,
                                  head.edge_update,
                                  issue_discard,
                                  head[51:34],
                                  issue_close,
                                  head[32:0],
                                  issue_bank,
                                  ctu64[ru_sid]});

  always_ff @(posedge clk) begin
    if (issue) iss_unit_q <= iss_unit_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iss_valid_q <= 1'b0;
    end else begin
      iss_valid_q <= issue | (iss_valid_q & ~iss_ready);
    end
  end

  assign iss_valid = iss_valid_q;
  assign iss_unit  = iss_unit_q;

  // ==========================================================================
  // Unit queues and scoreboard
  // ==========================================================================
  queued_t push_entry;

  // Bits 57 to 3 of a unit command are the queued fields, in order
  assign push_entry = queued_t'(dec_data[57:3]);

  for (genvar s = 0; s < 16; s++) begin : stream
    logic push;
    logic pop;
    logic stop;

    assign push = unit_push & (dec_sid == 4'(s));
    assign pop  = issue & (ru_sid == 4'(s));
    assign stop = stop_valid & (dec_sid == 4'(s));

    for (genvar e = 0; e < 2; e++) begin : entry
      logic write;

      assign write = push & (queue_write[s] == 1'(e));

      always_ff @(posedge clk) begin
        if (write) queue_entry_n[2 * s + e] <= ~push_entry;
      end

      // A disable ends the life of every queued command
      always_ff @(posedge clk) begin
        if (write) begin
          queue_live[2 * s + e] <= enabled[s];
        end else if (stop) begin
          queue_live[2 * s + e] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_read[s]  <= 1'b0;
        queue_write[s] <= 1'b0;
        queue_count[s] <= 2'd0;
      end else begin
        if (push) queue_write[s] <= ~queue_write[s];
        if (pop) queue_read[s] <= ~queue_read[s];
        queue_count[s] <= queue_count[s] + 2'(push) - 2'(pop);
      end
    end

    // Scoreboard per component
    for (genvar c = 0; c < 3; c++) begin : component
      logic set;
      logic clear;

      assign set   = pop & ~head_discard[s] & (head_comp[s] == 2'(c));
      assign clear = wbd_valid & (wbd_sid == 4'(s)) & (wbd_comp == 2'(c));

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          busy[s][c] <= 1'b0;
        end else begin
          busy[s][c] <= set | (busy[s][c] & ~clear);
        end
      end
    end

    assign busy_any[s] = |busy[s];
  end

  // ==========================================================================
  // Windows
  // ==========================================================================
  logic head_error;

  ipr_window window (
    .clk                (clk),
    .rst_n              (rst_n),
    .enabled            (enabled),
    .ctu64              (ctu64),
    .width_m1           (width_m1),
    .start_valid        (start_valid),
    .start_sid          (dec_sid),
    .start_last         (size_sum),
    .stop_valid         (stop_valid),
    .stop_sid           (dec_sid),
    .quiet              (quiet),
    .order_valid        (order_valid),
    .order_sid          (dec_sid),
    .order_next         (order_cmd.next_address),
    .order_error        (order_error),
    .begin_valid        (begin_valid),
    .begin_sid          (dec_sid),
    .start_seen         (start_seen),
    .next_filled        (next_filled),
    .active_bank        (active_bank),
    .ctu_open           (ctu_open),
    .close_valid        (close),
    .issue_valid        (issue & issue_live),
    .issue_sid          (ru_sid),
    .issue_start        (issue_start),
    .issue_end          (issue_end),
    .issue_discard      (issue_discard),
    .wbd_valid          (wbd_valid),
    .wbd_sid            (wbd_sid),
    .wbd_ctu_end        (wbd_ctu_end),
    .wbd_bank           (wbd_bank),
    .status_sid         (dec_sid),
    .status_address     (status_address),
    .status_bank0       (status_bank0),
    .status_bank1       (status_bank1),
    .status_active      (status_active),
    .swap_lost          (swap_lost),
    .skip_busy          (skip_busy),
    .req_valid          (req_valid),
    .req_ready          (req_ready),
    .req_sid            (req_sid),
    .req_bank           (req_bank),
    .req_ctu64          (req_ctu64),
    .req_address        (req_address),
    .drn_valid          (drn_valid),
    .drn_ready          (drn_ready),
    .drn_sid            (drn_sid),
    .drn_bank           (drn_bank),
    .drn_ctu64          (drn_ctu64),
    .drn_address        (drn_address),
    .flush_valid        (flush_valid),
    .flush_ready        (flush_ready),
    .flush_sid          (flush_sid),
    .head_valid         (head_valid),
    .head_sid           (head_sid),
    .head_bank          (head_bank),
    .head_ctu64         (head_ctu64),
    .head_fill          (head_fill),
    .head_accept        (head_accept),
    .head_error         (head_error),
    .filled_valid       (filled_valid),
    .filled_sid         (filled_sid),
    .filled_bank        (filled_bank),
    .length_error_valid (length_error_valid),
    .length_error_sid   (length_error_sid),
    .drained_valid      (drained_valid),
    .drained_sid        (drained_sid),
    .drained_bank       (drained_bank),
    .flushed_valid      (flushed_valid),
    .flushed_sid        (flushed_sid)
  );

  // ==========================================================================
  // Sticky errors
  // ==========================================================================
  logic [15:0][ERR_W-1:0] errors;

  logic unit_bad_component;

  assign unit_bad_component = (unit_cmd.comp == 2'd3);

  for (genvar s = 0; s < 16; s++) begin : error
    logic [ERR_W-1:0] raised;
    logic             clear;
    logic             pushed;
    logic             ordered;
    logic             reported;

    assign pushed   = unit_push & (dec_sid == 4'(s));
    assign ordered  = is_order & (dec_sid == 4'(s));
    assign reported = rerr_valid & (rerr_sid == 4'(s));

    assign raised[ERR_DISABLED]   = (pushed | ordered) & ~enabled[s];
    assign raised[ERR_LAST_EARLY] = reported & rerr_early;
    assign raised[ERR_LAST_LATE]  = reported & rerr_late;
    assign raised[ERR_PACKET]     = (pushed & unit_bad_component) | (ordered & order_error);
    assign raised[ERR_FILL]       = (head_error & (head_sid == 4'(s)))
                                  | (length_error_valid & (length_error_sid == 4'(s)));

    // Errors raised in the cycle of a clearing reply stay for the next one
    assign clear = status_take & status_cmd.clear_errors & (dec_sid == 4'(s));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        errors[s] <= '0;
      end else if (clear) begin
        errors[s] <= raised;
      end else begin
        errors[s] <= errors[s] | raised;
      end
    end
  end

  // ==========================================================================
  // Status reply
  // ==========================================================================
  status_t     status_word;
  logic [63:0] st_data_q;
  logic [3:0]  st_sid_q;

  always_comb begin
    status_word.sid         = dec_sid;
    status_word.enabled     = enabled[dec_sid];
    status_word.ctu64       = ctu64[dec_sid];
    status_word.width_m1    = width_m1[dec_sid];
    status_word.height_m1   = height_m1[dec_sid];
    status_word.ctu_address = status_address;
    status_word.queued      = queue_count[dec_sid];
    status_word.bank0_state = status_bank0;
    status_word.bank1_state = status_bank1;
    status_word.active_bank = status_active;
    status_word.busy        = busy_any[dec_sid];
    status_word.errors      = errors[dec_sid];
    status_word.reserved    = '0;
  end

  always_ff @(posedge clk) begin
    if (status_take) begin
      st_data_q <= status_word;
      st_sid_q  <= dec_sid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_valid_q <= 1'b0;
    end else begin
      st_valid_q <= status_take | (st_valid_q & ~st_ready);
    end
  end

  assign st_valid = st_valid_q;
  assign st_data  = st_data_q;
  assign st_sid   = st_sid_q;

endmodule
