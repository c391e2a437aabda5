// ============================================================================
// ipr_pred_lane.sv : one predictor lane, select and interpolate
// ============================================================================

module ipr_pred_lane
  import ipr_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                      clk,

  // Beat sequencing
  input  logic                      seq_load,
  input  logic                      seq_step,
  input  logic signed [11:0]        step_delta,
  input  logic signed [11:0]        init_acc,
  input  logic [1:0]                load_size,
  input  logic                      load_vertical,
  input  logic [1:0]                step_column,
  input  logic [4:0]                step_row,

  // Current beat in PS
  input  logic [32:0][7:0]          bank_even,
  input  logic [32:0][7:0]          bank_odd,
  input  logic [65:0][7:0]          broadcast,
  input  logic [7:0]                left_sample,
  input  logic [1:0]                ps_size,
  input  logic [1:0]                ps_class,
  input  logic                      ps_vertical,
  input  logic                      ps_edge,
  input  logic [13:0]               planar_base,
  input  logic [4:0]                planar_weight,
  input  logic [13:0]               dc_inner,
  input  logic [13:0]               dc_side,
  input  logic [13:0]               dc_corner,
  input  logic                      ps_release,

  // PI
  input  logic                      pi_valid,
  input  logic                      pi_planar,
  output logic [7:0]                pred
);

  localparam logic [1:0] CLASS_EDGE_HV = 2'd1;
  localparam logic [1:0] CLASS_DC      = 2'd2;
  localparam logic [1:0] CLASS_PLANAR  = 2'd3;

  localparam logic [4:0] LANE_X  = 5'(LANE);
  localparam logic [4:0] LANE_X4 = 5'(LANE % 4);
  localparam logic [4:0] LANE_Y4 = 5'(LANE / 4);

  // --------------------------------------------------------------------------
  // Lane state of the beat in PS
  // --------------------------------------------------------------------------
  // The accumulator holds (t + 1) * angle for angular modes, where t is the
  // row or column that sets the projection. It advances by a delta that all
  // lanes share, so no lane multiplies in the beat loop.
  //
  // Samples a and b of an angular beat sit in adjacent slots, so a is taken
  // from one bank of even or odd slots and b from the other.

  logic signed [11:0] acc;
  logic               odd_first;

  logic signed [11:0] acc_step;
  logic [4:0]         c_load;
  logic [4:0]         c_step;
  logic [6:0]         slot_load;
  logic [6:0]         slot_step;
  logic [6:0]         slot_next;
  logic [4:0]         x_next;
  logic [4:0]         y_next;
  logic               vertical_next;
  logic [5:0]         index_even_next;
  logic [5:0]         index_odd_next;

  // Slot of ref[c + (accumulator >> 5) + 1]. Negative positions wrap to
  // slots 33 to 63.
  function automatic logic [6:0] ref_slot(input logic [4:0] c, input logic signed [7:0] shift);
    logic signed [7:0] position;
    logic [6:0]        slot;

    position = 8'(c) + shift + 8'sd1;
    if (position[7]) begin
      slot = {1'b0, position[5:0]};
    end else begin
      slot = position[6:0];
    end
    return slot;
  endfunction

  // First beat of a unit and next beat of the current one. Both are formed
  // in full, so that the late beat release only picks between them.
  always_comb begin
    logic [4:0] x_load;
    logic [4:0] y_load;
    logic [4:0] x_step;
    logic [4:0] y_step;

    if (load_size == 2'd0) begin
      x_load = LANE_X4;
      y_load = LANE_Y4;
    end else begin
      x_load = LANE_X;
      y_load = 5'd0;
    end
    c_load = load_vertical ? x_load : y_load;

    if (ps_size == 2'd0) begin
      x_step = LANE_X4;
      y_step = {step_row[4:1], LANE_Y4[0]};
    end else begin
      x_step = {step_column, LANE_X[2:0]};
      y_step = step_row;
    end
    c_step = ps_vertical ? x_step : y_step;

    acc_step  = acc + step_delta;
    slot_load = ref_slot(c_load, 8'(init_acc >>> 5));
    slot_step = ref_slot(c_step, 8'(acc_step >>> 5));
    slot_next = seq_load ? slot_load : slot_step;

    x_next        = seq_load ? x_load : x_step;
    y_next        = seq_load ? y_load : y_step;
    vertical_next = seq_load ? load_vertical : ps_vertical;

    index_even_next = 6'((slot_next + 7'd1) >> 1);
    index_odd_next  = slot_next[6:1];
  end

  // Position terms of the next beat, so that PS starts from flops
  logic [5:0] top_slot;
  logic       x_zero;
  logic       y_zero;
  logic       c_zero;

  always_ff @(posedge clk) begin
    if (seq_load || seq_step) begin
      acc        <= seq_load ? init_acc : acc_step;
      odd_first  <= slot_next[0];
      top_slot   <= vertical_next ? 6'(x_next) + 6'd1 : 6'd63 - 6'(x_next);
      x_zero     <= x_next == 5'd0;
      y_zero     <= y_next == 5'd0;
      c_zero     <= (vertical_next ? x_next : y_next) == 5'd0;
    end
  end

  // --------------------------------------------------------------------------
  // PS: select and operands
  // --------------------------------------------------------------------------
  // Every mode is formed as base + weight * (b - s), shifted right by 5, or
  // by 6 for planar. Angular modes use 32a + 16 + f(b - a), and planar takes
  // its base, which holds the left and both corner terms, from the shared
  // logic. The DC edge filters use a weight of 8 and the horizontal and
  // vertical edge filter a weight of 16.

  logic [7:0]         even_sample;
  logic [7:0]         odd_sample;
  logic [7:0]         pair_a;
  logic [7:0]         pair_b;
  logic [7:0]         top_sample;
  logic [13:0]        base;
  logic [4:0]         weight;
  logic [7:0]         sample_b;
  logic [7:0]         sample_s;
  logic signed [8:0]  difference;

  // The three low index bits are held once per pair of sample bits, so that
  // each copy drives a quarter of their select legs and is placed beside
  // them. The high bits drive far fewer legs and are held once. The keep
  // attribute stops synthesis from merging the copies back into one.
  logic [5:3] index_even_high;
  logic [5:3] index_odd_high;

  always_ff @(posedge clk) begin
    if (seq_load || seq_step) begin
      index_even_high <= index_even_next[5:3];
      index_odd_high  <= index_odd_next[5:3];
    end
  end

  for (genvar pair = 0; pair < 4; pair++) begin : g_bit_pair
    logic [2:0] index_even_low;
    logic [2:0] index_odd_low;

    (* keep *)
    always_ff @(posedge clk) begin
      if (seq_load || seq_step) begin
        index_even_low <= index_even_next[2:0];
        index_odd_low  <= index_odd_next[2:0];
      end
    end

    assign even_sample[2 * pair +: 2] = bank_even[{index_even_high, index_even_low}][2 * pair +: 2];
    assign odd_sample[2 * pair +: 2]  = bank_odd[{index_odd_high, index_odd_low}][2 * pair +: 2];
  end

  assign pair_a      = odd_first ? odd_sample : even_sample;
  assign pair_b      = odd_first ? even_sample : odd_sample;

  // Top sample x: slot x + 1 for planar and DC, slot 63 - x for mode 10
  assign top_sample = broadcast[top_slot];

  always_comb begin
    case (ps_class)
      CLASS_PLANAR: begin
        base     = planar_base;
        weight   = planar_weight;
        sample_b = top_sample;
        sample_s = broadcast[65];
      end
      CLASS_DC: begin
        if (ps_edge && x_zero && y_zero) begin
          base     = dc_corner;
          weight   = 5'd8;
          sample_b = top_sample;
          sample_s = left_sample;
        end else if (ps_edge && x_zero) begin
          base     = dc_side;
          weight   = 5'd8;
          sample_b = left_sample;
          sample_s = 8'd0;
        end else if (ps_edge && y_zero) begin
          base     = dc_side;
          weight   = 5'd8;
          sample_b = top_sample;
          sample_s = 8'd0;
        end else begin
          base     = dc_inner;
          weight   = 5'd0;
          sample_b = top_sample;
          sample_s = 8'd0;
        end
      end
      default: begin
        // The edge filter of modes 10 and 26 is a + ((b - corner) >> 1).
        if (ps_class == CLASS_EDGE_HV && ps_edge && c_zero) begin
          base     = {1'b0, pair_a, 5'd0};
          weight   = 5'd16;
          sample_b = ps_vertical ? left_sample : top_sample;
          sample_s = broadcast[0];
        end else begin
          base     = {1'b0, pair_a, 5'd16};
          weight   = acc[4:0];
          sample_b = pair_b;
          sample_s = pair_a;
        end
      end
    endcase

    difference = 9'(sample_b) - 9'(sample_s);
  end

  // --------------------------------------------------------------------------
  // PS to PI register
  // --------------------------------------------------------------------------

  logic [13:0]        pi_base;
  logic [4:0]         pi_weight;
  logic signed [8:0]  pi_difference;

  always_ff @(posedge clk) begin
    if (ps_release) begin
      pi_base       <= base;
      pi_weight     <= weight;
      pi_difference <= difference;
    end
  end

  // --------------------------------------------------------------------------
  // PI: weighted sum and clip
  // --------------------------------------------------------------------------

  logic signed [14:0] product;
  logic signed [15:0] total;
  logic signed [10:0] quotient;
  logic [7:0]         clipped;

  always_comb begin
    product  = $signed({1'b0, pi_weight}) * pi_difference;
    total    = $signed({2'b00, pi_base}) + 16'(product);
    quotient = pi_planar ? 11'(total >>> 6) : 11'(total >>> 5);
    if (quotient[10]) begin
      clipped = 8'd0;
    end else if (quotient[9:8] != 2'd0) begin
      clipped = 8'd255;
    end else begin
      clipped = quotient[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (pi_valid) begin
      pred <= clipped;
    end
  end

endmodule
