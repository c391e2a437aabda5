// ============================================================================
// ipr_ref_build.sv : reference builder, stages RB1 to RB3
// ============================================================================

module ipr_ref_build
  import ipr_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // Neighbor memory
  input  logic             fu_start,
  input  unit_t            fu_unit,
  output logic             fu_ready,
  input  logic [2:0]       fw_valid,
  input  logic [2:0][3:0]  fw_index,
  input  logic [2:0][63:0] fw_data,
  input  logic             fw_done,

  // Predictor
  output logic             rb_valid,
  input  logic             rb_ready,
  output unit_wb_t         rb_unit,
  output logic [65:0][7:0] rb_ref,
  output logic [13:0]      rb_dc_sum,
  output logic [13:0]      rb_dc_carry
);

  // Fetched words cannot be held back, so every started unit needs a place
  // of its own: the word collection, the RB1 register and the RB2 register.
  // A unit that takes more than one RB2 step keeps RB1's register busy, so
  // it holds a second place from its start until its last step.
  localparam logic [2:0] UNIT_SLOTS      = 3'd3;
  localparam int         FILTER_WIDTH    = 17;
  localparam int         DC_STEP_SAMPLES = 16;

  // Smoothing applies to luma units of 8x8 and up, except DC, when the
  // mode is far enough from horizontal and vertical for the size.
  function automatic logic smoothing(input logic [5:0] mode, input logic [1:0] size, input logic [1:0] comp);
    logic [5:0] from_vertical;
    logic [5:0] from_horizontal;
    logic [5:0] distance;
    logic       enable;

    from_vertical   = mode >= 6'd26 ? mode - 6'd26 : 6'd26 - mode;
    from_horizontal = mode >= 6'd10 ? mode - 6'd10 : 6'd10 - mode;
    distance        = from_vertical < from_horizontal ? from_vertical : from_horizontal;

    case (size)
      2'd1:    enable = distance > 6'd7;
      2'd2:    enable = distance > 6'd1;
      2'd3:    enable = distance > 6'd0;
      default: enable = 1'b0;
    endcase
    return enable && comp == COMP_Y && mode != MODE_DC;
  endfunction

  // Last RB2 step: smoothing needs 2, 3 and 4 chunks for 8x8, 16x16 and
  // 32x32, and the DC sum 2 and 4 steps for 16x16 and 32x32.
  function automatic logic [1:0] last_step(input logic intra, input logic [5:0] mode, input logic [1:0] size,
                                          input logic [1:0] comp);
    logic [1:0] last;

    last = 2'd0;
    if (!intra) begin
      last = 2'd0;
    end else if (smoothing(mode, size, comp)) begin
      last = size;
    end else if (mode == MODE_DC && size == 2'd2) begin
      last = 2'd1;
    end else if (mode == MODE_DC && size == 2'd3) begin
      last = 2'd3;
    end
    return last;
  endfunction

  // --------------------------------------------------------------------------
  // Unit count and descriptor queue
  // --------------------------------------------------------------------------

  logic [1:0] unit_count;
  logic [1:0] unit_count_next;
  logic [1:0] long_count;
  logic [1:0] long_count_next;
  logic       rb_take;
  logic       start_intra;
  logic       start_long;
  logic       r1_long;
  logic       r1_move;

  logic       start_long_unit;
  logic [3:0] slots_kept;

  assign rb_take         = rb_valid && rb_ready;
  assign start_intra     = !fu_unit.edge_update && !fu_unit.discard;
  assign start_long_unit = last_step(start_intra, fu_unit.mode, fu_unit.size, fu_unit.comp) != 2'd0;
  assign start_long      = fu_start && start_long_unit;

  // Places still held in the next cycle without a start, so that the late
  // start and its length only pick the result of the slot check
  assign slots_kept = 4'(unit_count) + 4'(long_count) - 4'(rb_take) - 4'(r1_move && r1_long);

  always_comb begin
    unit_count_next = unit_count;
    if (fu_start && !rb_take) begin
      unit_count_next = unit_count + 2'd1;
    end else if (rb_take && !fu_start) begin
      unit_count_next = unit_count - 2'd1;
    end

    long_count_next = long_count;
    if (start_long && !(r1_move && r1_long)) begin
      long_count_next = long_count + 2'd1;
    end else if (r1_move && r1_long && !start_long) begin
      long_count_next = long_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unit_count <= 2'd0;
      long_count <= 2'd0;
      fu_ready   <= 1'b0;
    end else begin
      unit_count <= unit_count_next;
      long_count <= long_count_next;
      if (!fu_start) begin
        fu_ready <= slots_kept < 4'(UNIT_SLOTS);
      end else if (start_long_unit) begin
        fu_ready <= slots_kept + 4'd2 < 4'(UNIT_SLOTS);
      end else begin
        fu_ready <= slots_kept + 4'd1 < 4'(UNIT_SLOTS);
      end
    end
  end

  // The queue holds every started unit until RB1 takes it. The collection
  // works on the oldest unit whose words are still arriving, and RB1 on the
  // oldest unit whose words are all in.
  unit_t      queue [3];
  logic [1:0] queue_write;
  logic [1:0] queue_read;
  logic [1:0] collect_read;
  unit_t      head;
  logic [3:1] collect_x4;
  logic [3:0] collect_y4;
  logic       head_intra;

  assign collect_x4 = queue[collect_read].x4[3:1];
  assign collect_y4 = queue[collect_read].y4;
  assign head_intra = !head.edge_update && !head.discard;

  always_ff @(posedge clk) begin
    if (fu_start) begin
      queue[queue_write] <= fu_unit;
    end
  end

  // --------------------------------------------------------------------------
  // Stage control
  // --------------------------------------------------------------------------

  logic       r1_valid;
  logic       r2_valid;
  logic [1:0] done_count;
  logic       head_ready;
  logic       rb1_move;
  logic       r1_free;
  logic       r1_short;
  logic       direct;
  logic       take_direct;
  logic       r2_free;
  logic       step_go;
  logic       step_last;
  logic [1:0] r1_age;
  logic       r1_positive;
  logic       r1_smoothing;
  logic       strong_allowed;
  logic [1:0] step;
  logic [1:0] r1_last_step;

  // A 4x4 unit, which is never smoothed, and a unit without prediction
  // skip RB2 when its register is empty: RB3 then reads RB1's register.
  // This keeps a 4x4 unit at three cycles from its last word to the
  // broadcast register although RB1 only reads the collection's registers.
  assign direct      = r1_valid && !r2_valid && r1_short;
  assign take_direct = direct && rb_ready;
  assign r2_free     = !r2_valid || rb_take;
  assign step_go     = r1_valid && r2_free && !take_direct && !(r1_age != 2'd2 && strong_allowed);
  assign step_last   = step == r1_last_step;
  assign r1_move     = step_go && step_last;
  assign r1_long     = r1_last_step != 2'd0;
  assign r1_free     = !r1_valid || r1_move || take_direct;
  assign head_ready  = done_count != 2'd0;
  assign rb1_move    = head_ready && r1_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write  <= 2'd0;
      queue_read   <= 2'd0;
      collect_read <= 2'd0;
      done_count   <= 2'd0;
      r1_valid     <= 1'b0;
      r2_valid     <= 1'b0;
      r1_age       <= 2'd0;
    end else begin
      if (rb1_move) begin
        r1_age <= 2'd0;
      end else if (r1_age != 2'd2) begin
        r1_age <= r1_age + 2'd1;
      end
      if (fu_start) begin
        queue_write <= queue_write == 2'd2 ? 2'd0 : queue_write + 2'd1;
      end
      if (rb1_move) begin
        queue_read <= queue_read == 2'd2 ? 2'd0 : queue_read + 2'd1;
      end
      if (fw_done) begin
        collect_read <= collect_read == 2'd2 ? 2'd0 : collect_read + 2'd1;
      end
      if (fw_done && !rb1_move) begin
        done_count <= done_count + 2'd1;
      end else if (rb1_move && !fw_done) begin
        done_count <= done_count - 2'd1;
      end
      if (r1_free) begin
        r1_valid <= rb1_move;
      end
      if (r2_free) begin
        r2_valid <= r1_move;
      end
    end
  end

  // Step counter. Besides the stage control, the step selects the filter's
  // lanes and the DC operands, 264 four-way selects that the layout spreads
  // over the whole unit. Each of those groups reads a copy of its own, placed
  // beside its selects, and the keep attribute stops synthesis from merging
  // the copies back into one.
  logic [1:0] step_filter;
  logic [1:0] step_dc_top;
  logic [1:0] step_dc_left;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step         <= 2'd0;
      step_filter  <= 2'd0;
      step_dc_top  <= 2'd0;
      step_dc_left <= 2'd0;
    end else if (step_go) begin
      step         <= step_last ? 2'd0 : step + 2'd1;
      step_filter  <= step_last ? 2'd0 : step + 2'd1;
      step_dc_top  <= step_last ? 2'd0 : step + 2'd1;
      step_dc_left <= step_last ? 2'd0 : step + 2'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Head register
  // --------------------------------------------------------------------------
  // The head entry and its decoded controls are kept in a register, loaded
  // with the entry that the queue shows in the next cycle, including one
  // written in this cycle, so that RB1 starts from flops. Both candidates
  // are formed ahead of the late RB1 move, which then only picks one.
  typedef struct packed {
    unit_t       unit;
    logic        shift;
    logic [15:0] above_avail;
    logic [15:0] left_avail;
    logic        vertical;
    logic        positive;
  } head_t;

  function automatic head_t head_of(input unit_t unit);
    head_t       decoded;
    logic [15:0] mask;

    case (unit.size)
      2'd0:    mask = 16'h0003;
      2'd1:    mask = 16'h000f;
      2'd2:    mask = 16'h00ff;
      default: mask = 16'hffff;
    endcase

    decoded.unit        = unit;
    decoded.shift       = unit.size == 2'd0 && unit.x4[0];
    decoded.above_avail = unit.above_avail & mask;
    decoded.left_avail  = unit.left_avail & mask;
    decoded.vertical    = unit.mode < 6'd2 || unit.mode >= 6'd18;
    decoded.positive    = (unit.mode >= 6'd2 && unit.mode <= 6'd9) || unit.mode >= 6'd27;
    return decoded;
  endfunction

  logic [1:0] queue_following;
  head_t      head_stay;
  head_t      head_next;
  head_t      head_q;

  assign queue_following = queue_read == 2'd2 ? 2'd0 : queue_read + 2'd1;
  assign head_stay       = head_of(fu_start && queue_write == queue_read ? fu_unit : queue[queue_read]);
  assign head_next       = head_of(fu_start && queue_write == queue_following ? fu_unit : queue[queue_following]);

  (* keep *)
  always_ff @(posedge clk) begin
    head_q <= rb1_move ? head_next : head_stay;
  end

  assign head = head_q.unit;

  // Each availability bit also selects the 32 samples of its group at the
  // end of substitution. The scan of the substitution takes its own copy,
  // so that its long path starts beside it. Both registers carry the keep
  // attribute, because synthesis merges equal registers unless both do.
  logic [15:0] scan_above_avail;
  logic [15:0] scan_left_avail;

  (* keep *)
  always_ff @(posedge clk) begin
    scan_above_avail <= rb1_move ? head_next.above_avail : head_stay.above_avail;
    scan_left_avail  <= rb1_move ? head_next.left_avail : head_stay.left_avail;
  end

  // --------------------------------------------------------------------------
  // Word collection
  // --------------------------------------------------------------------------
  // Words are kept by their distance from the unit's first above word or
  // left group. Lane 0 carries above words, lanes 1 and 2 the left groups of
  // even and odd index.

  localparam int LANE_ABOVE = 0;
  localparam int LANE_EVEN  = 1;
  localparam int LANE_ODD   = 2;

  logic [3:0]        above_base;
  logic [3:0]        left_base;
  logic [7:0][63:0]  above_word;
  logic [15:0][31:0] left_word;
  logic [7:0]        corner_word;

  assign above_base = {1'b0, collect_x4[3:1]};
  assign left_base  = collect_y4;

  for (genvar k = 0; k < 8; k++) begin : g_above_word
    logic take;

    assign take = fw_valid[LANE_ABOVE] && fw_index[LANE_ABOVE] == above_base + 4'(k);

    always_ff @(posedge clk) begin
      if (take) begin
        above_word[k] <= fw_data[LANE_ABOVE];
      end
    end
  end

  for (genvar r = 0; r < 16; r++) begin : g_left_word
    logic [3:0]  group;
    logic        take;
    logic [31:0] data;

    assign group = left_base + 4'(r);

    always_comb begin
      if (group[0]) begin
        take = fw_valid[LANE_ODD] && fw_index[LANE_ODD] == group;
        data = fw_data[LANE_ODD][39:8];
      end else begin
        take = fw_valid[LANE_EVEN] && fw_index[LANE_EVEN] == group;
        data = fw_data[LANE_EVEN][39:8];
      end
    end

    always_ff @(posedge clk) begin
      if (take) begin
        left_word[r] <= data;
      end
    end
  end

  // Corner sample of the first left group
  logic [7:0] corner_data;

  assign corner_data = left_base[0] ? fw_data[LANE_ODD][7:0] : fw_data[LANE_EVEN][7:0];

  always_ff @(posedge clk) begin
    if (g_left_word[0].take) begin
      corner_word <= corner_data;
    end
  end

  // --------------------------------------------------------------------------
  // RB1: placement, substitution and window
  // --------------------------------------------------------------------------

  logic [63:0][7:0] above_line;
  logic [63:0][7:0] above_raw;
  logic [63:0][7:0] left_raw;
  logic [63:0][7:0] above_sub;
  logic [63:0][7:0] left_sub;
  logic [7:0]       corner_sub;
  logic             head_vertical;
  logic [7:0]       corner_out;

  assign above_line = above_word;
  assign left_raw   = left_word;

  // A 4x4 unit at x0 = 4 mod 8 starts in the middle of its first word.
  always_comb begin
    above_raw = above_line;
    if (head_q.shift) begin
      for (int j = 0; j < 8; j++) begin
        above_raw[j] = above_line[j + 4];
      end
    end
  end

  ipr_ref_subst u_subst (
    .above_raw        (above_raw),
    .left_raw         (left_raw),
    .corner_raw       (corner_word),
    .above_avail      (head_q.above_avail),
    .left_avail       (head_q.left_avail),
    .corner_avail     (head.corner_avail),
    .scan_above_avail (scan_above_avail),
    .scan_left_avail  (scan_left_avail),
    .above            (above_sub),
    .left             (left_sub),
    .corner           (corner_sub)
  );

  assign head_vertical = head_q.vertical;

  always_comb begin
    case (head.size)
      2'd0:    corner_out = above_raw[3];
      2'd1:    corner_out = above_raw[7];
      2'd2:    corner_out = above_raw[15];
      default: corner_out = above_raw[31];
    endcase
  end

  // Window: the corner at 0, main sample j at 1 + j, and above 34 either
  // the rest of the main reference for positive angles or side sample j at
  // 35 + j. Positive angles need no side samples, and the other modes need
  // no main samples beyond 33.
  logic             head_positive;
  logic [63:0][7:0] main_sub;
  logic [63:0][7:0] side_sub;
  logic [68:0][7:0] window;

  assign head_positive = head_q.positive;

  always_comb begin
    if (head_vertical) begin
      main_sub = above_sub;
      side_sub = left_sub;
    end else begin
      main_sub = left_sub;
      side_sub = above_sub;
    end

    window[0] = corner_sub;
    for (int k = 1; k < 35; k++) begin
      window[k] = main_sub[k - 1];
    end
    for (int k = 35; k < 65; k++) begin
      window[k] = head_positive ? main_sub[k - 1] : side_sub[k - 35];
    end
    for (int k = 65; k < 69; k++) begin
      window[k] = side_sub[k - 35];
    end
  end

  unit_wb_t         r1_unit;
  logic [68:0][7:0] r1_window;
  logic [7:0]       r1_main_far;
  logic [7:0]       r1_side_middle;
  logic [7:0]       r1_side_far;

  always_ff @(posedge clk) begin
    if (rb1_move) begin
      r1_unit.unit       <= head;
      r1_unit.merge_word <= above_word[0];
      r1_unit.corner_out <= corner_out;
      r1_last_step       <= last_step(head_intra, head.mode, head.size, head.comp);
      r1_short           <= !head_intra || head.size == 2'd0;
      r1_positive        <= head_positive;
      r1_smoothing       <= head_intra && smoothing(head.mode, head.size, head.comp);
    end
  end

  always_ff @(posedge clk) begin
    if (rb1_move && head_intra) begin
      r1_window      <= window;
      r1_main_far    <= main_sub[63];
      r1_side_middle <= side_sub[31];
      r1_side_far    <= side_sub[63];
    end
  end

  // --------------------------------------------------------------------------
  // RB2: smoothing and DC sum, one chunk a cycle
  // --------------------------------------------------------------------------
  // A unit stays in RB1's register for one step per chunk that it needs. The
  // first step copies the whole window into the RB2 register and later steps
  // overwrite the chunks that smoothing changes. The DC sum takes eight top
  // and eight left samples a step. Step 0 may run in the cycle in which RB3
  // hands the previous unit over, so two steps never delay the predictor.

  logic             r1_intra;
  logic             filter_enable;
  logic [1:0]       chunk;
  logic [FILTER_WIDTH-1:0][7:0] chunk_filtered;

  assign r1_intra    = !r1_unit.unit.edge_update && !r1_unit.unit.discard;

  assign filter_enable  = r1_smoothing;
  assign strong_allowed = r1_smoothing && r1_unit.unit.strong_enable && r1_unit.unit.size == 2'd3;

  // Ramp terms are formed for chunk 0 while the unit waits and then for
  // the chunk after the current step, so their inputs never wait for the
  // predictor's ready. Only the load enable does.
  logic       ramp_load;
  logic [1:0] ramp_chunk;

  assign ramp_load  = r1_valid && strong_allowed && (r1_age != 2'd2 || step_go);
  assign ramp_chunk = r1_age != 2'd2 ? 2'd0 : step + 2'd1;

  // An 8x8 unit needs chunks 0 and 2 only.
  assign chunk = r1_unit.unit.size == 2'd1 && step_filter == 2'd1 ? 2'd2 : step_filter;

  ipr_ref_filter #(
    .WIDTH (FILTER_WIDTH)
  ) u_filter (
    .clk            (clk),
    .chunk          (chunk),
    .ramp_load      (ramp_load),
    .ramp_chunk     (ramp_chunk),
    .size           (r1_unit.unit.size),
    .positive       (r1_positive),
    .filter_enable  (filter_enable),
    .strong_allowed (strong_allowed),
    .window         (r1_window),
    .main_far       (r1_main_far),
    .side_middle    (r1_side_middle),
    .side_far       (r1_side_far),
    .filtered       (chunk_filtered)
  );

  // DC operands of the step: top and left samples 8s to 8s + 7 below N,
  // unfiltered. The rounding term N joins in step 0.
  logic [DC_STEP_SAMPLES+1:0][13:0] dc_operand;
  logic [1:0][13:0]                 dc_partial;
  logic [1:0][13:0]                 r2_dc;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [4:0] index_top;
      logic [4:0] index_left;

      index_top  = {step_dc_top, 3'(i)};
      index_left = {step_dc_left, 3'(i)};
      dc_operand[i]     = 6'(index_top) < (6'd4 << r1_unit.unit.size) ? 14'(r1_window[1 + 32'(index_top)]) : 14'd0;
      dc_operand[8 + i] = 6'(index_left) < (6'd4 << r1_unit.unit.size) ? 14'(r1_window[35 + 32'(index_left)]) : 14'd0;
    end
    if (step_dc_left == 2'd0) begin
      dc_operand[DC_STEP_SAMPLES]     = 14'(6'd4 << r1_unit.unit.size);
      dc_operand[DC_STEP_SAMPLES + 1] = 14'd0;
    end else begin
      dc_operand[DC_STEP_SAMPLES]     = r2_dc[0];
      dc_operand[DC_STEP_SAMPLES + 1] = r2_dc[1];
    end
  end

  ipr_ref_csa #(
    .INPUTS  (DC_STEP_SAMPLES + 2),
    .OUTPUTS (2),
    .WIDTH   (14)
  ) u_dc_partial (
    .operand (dc_operand),
    .result  (dc_partial)
  );

  // Register writes of a step. Positions 0 to 16 always take the chunk
  // output, which is the window itself unless chunk 0 is smoothed.
  function automatic int chunk_of(input int position);
    if (position < 17) begin
      return 0;
    end else if (position < 34) begin
      return 1;
    end else if (position == 34) begin
      return 3;
    end else if (position < 52) begin
      return 2;
    end
    return 3;
  endfunction

  function automatic int lane_of(input int position);
    case (chunk_of(position))
      0:       return position;
      1:       return position - 17;
      2:       return position - 35;
      default: return position == 34 ? FILTER_WIDTH - 1 : position - 52;
    endcase
  endfunction

  logic [67:0][7:0] r2_window;

  for (genvar position = 0; position < 68; position++) begin : g_r2_window
    localparam int CHUNK = chunk_of(position);
    localparam int LANE  = lane_of(position);

    if (CHUNK == 0) begin : g_first
      always_ff @(posedge clk) begin
        if (step_go && r1_intra && step == 2'd0) begin
          r2_window[position] <= chunk_filtered[LANE];
        end
      end
    end else begin : g_later
      logic smoothed;

      assign smoothed = filter_enable && chunk == 2'(CHUNK);

      always_ff @(posedge clk) begin
        if (step_go && r1_intra && (step == 2'd0 || smoothed)) begin
          r2_window[position] <= smoothed ? chunk_filtered[LANE] : r1_window[position];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step_go && r1_intra && r1_unit.unit.mode == MODE_DC) begin
      r2_dc <= dc_partial;
    end
  end

  // --------------------------------------------------------------------------
  // RB3: broadcast reference and DC sum
  // --------------------------------------------------------------------------
  // Slot s holds ref[s] of the angular main reference. For negative angles
  // ref[s - 64] follows at s = 33 to 63 and ref[0] is repeated at 64, so a
  // and b are always in adjacent slots. Modes 10 and 26 take the side
  // samples of angle -32. Planar and DC find top sample x at slot x + 1,
  // left sample y at slot 63 - y and at 64 for y = 31, the top-right sample
  // at slot 0 and the bottom-left sample at 65.

  // Negative angles by magnitude (2, 5, 9, 13, 17, 21, 26, 32) and their
  // inverse angles
  localparam int ANGLE_CLASSES = 8;
  localparam int MAGNITUDE [ANGLE_CLASSES] = '{2, 5, 9, 13, 17, 21, 26, 32};
  localparam int INVERSE   [ANGLE_CLASSES] = '{4096, 1638, 910, 630, 482, 390, 315, 256};

  // Side sample that slot 64 - distance takes, where the distance is within
  // reach of the angle, and the identity of angle -32 elsewhere
  function automatic int projected(input int distance, input logic [2:0] angle_class);
    if (distance > MAGNITUDE[angle_class]) begin
      return distance - 1;
    end
    return ((distance * INVERSE[angle_class] + 128) >> 8) - 1;
  endfunction

  // Source of RB3: the RB2 register, or RB1's register for a unit that
  // skips RB2. Such a unit is a 4x4 unit, which reads only the corner, main
  // samples 0 to 7 and side samples 0 to 4, or a unit without prediction.
  // The descriptor at RB3 is kept in a register of its own, loaded with the
  // unit that RB3 will show in the next cycle, because rb_unit feeds the
  // predictor's lane start values in the same cycle.
  unit_wb_t         ref_unit;
  logic [67:0][7:0] ref_window;
  logic             r2_valid_next;

  assign r2_valid_next = r2_free ? r1_move : r2_valid;

  always_ff @(posedge clk) begin
    if (r1_move) begin
      ref_unit <= r1_unit;
    end else if (rb1_move && !r2_valid_next) begin
      ref_unit.unit       <= head;
      ref_unit.merge_word <= above_word[0];
      ref_unit.corner_out <= corner_out;
    end
  end

  always_comb begin
    ref_window = r2_window;
    if (!r2_valid) begin
      for (int k = 0; k < 9; k++) begin
        ref_window[k] = r1_window[k];
      end
      for (int k = 35; k < 40; k++) begin
        ref_window[k] = r1_window[k];
      end
    end
  end

  // DC sum of a 4x4 unit that skips RB2, with the rounding term 4
  logic [8:0][13:0] direct_operand;
  logic [1:0][13:0] direct_dc;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      direct_operand[i]     = 14'(r1_window[1 + i]);
      direct_operand[4 + i] = 14'(r1_window[35 + i]);
    end
    direct_operand[8] = 14'd4;
  end

  ipr_ref_csa #(
    .INPUTS  (9),
    .OUTPUTS (2),
    .WIDTH   (14)
  ) u_dc_direct (
    .operand (direct_operand),
    .result  (direct_dc)
  );

  logic       ref_planar_dc;
  logic       ref_positive;
  logic [2:0] ref_angle_class;

  assign ref_planar_dc = ref_unit.unit.mode < 6'd2;
  assign ref_positive  = (ref_unit.unit.mode >= 6'd2 && ref_unit.unit.mode <= 6'd9) || ref_unit.unit.mode >= 6'd27;

  always_comb begin
    case (ref_unit.unit.mode)
      6'd11, 6'd25: ref_angle_class = 3'd0;
      6'd12, 6'd24: ref_angle_class = 3'd1;
      6'd13, 6'd23: ref_angle_class = 3'd2;
      6'd14, 6'd22: ref_angle_class = 3'd3;
      6'd15, 6'd21: ref_angle_class = 3'd4;
      6'd16, 6'd20: ref_angle_class = 3'd5;
      6'd17, 6'd19: ref_angle_class = 3'd6;
      default:      ref_angle_class = 3'd7;
    endcase
  end

  logic [31:1][7:0] side_projected;

  for (genvar distance = 1; distance < 32; distance++) begin : g_projection
    logic [ANGLE_CLASSES-1:0][7:0] candidate;

    for (genvar angle_class = 0; angle_class < ANGLE_CLASSES; angle_class++) begin : g_class
      localparam int SOURCE = projected(distance, angle_class);
      assign candidate[angle_class] = ref_window[35 + SOURCE];
    end

    assign side_projected[distance] = candidate[ref_angle_class];
  end

  always_comb begin
    for (int s = 1; s < 33; s++) begin
      rb_ref[s] = ref_window[s];
    end

    for (int s = 33; s < 64; s++) begin
      if (ref_positive) begin
        rb_ref[s] = ref_window[s];
      end else begin
        rb_ref[s] = side_projected[64 - s];
      end
    end

    if (ref_positive) begin
      rb_ref[64] = ref_window[64];
    end else if (ref_planar_dc) begin
      rb_ref[64] = ref_window[66];
    end else begin
      rb_ref[64] = ref_window[0];
    end

    case (ref_unit.unit.size)
      2'd0: begin
        rb_ref[0]  = ref_planar_dc ? ref_window[5] : ref_window[0];
        rb_ref[65] = ref_window[39];
      end
      2'd1: begin
        rb_ref[0]  = ref_planar_dc ? ref_window[9] : ref_window[0];
        rb_ref[65] = ref_window[43];
      end
      2'd2: begin
        rb_ref[0]  = ref_planar_dc ? ref_window[17] : ref_window[0];
        rb_ref[65] = ref_window[51];
      end
      default: begin
        rb_ref[0]  = ref_planar_dc ? ref_window[33] : ref_window[0];
        rb_ref[65] = ref_window[67];
      end
    endcase
  end

  assign rb_valid    = r2_valid || direct;
  assign rb_unit     = ref_unit;
  assign rb_dc_sum   = r2_valid ? r2_dc[0] : direct_dc[0];
  assign rb_dc_carry = r2_valid ? r2_dc[1] : direct_dc[1];

endmodule
