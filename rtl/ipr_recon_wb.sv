// ============================================================================
// ipr_recon_wb.sv : edge capture and neighbor write-back words
// ============================================================================

module ipr_recon_wb (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        beat_valid,
  input  logic        beat_first,
  input  logic        beat_last,
  input  logic [6:0]  beat_index,
  input  logic [63:0] beat_samples,
  input  logic [3:0]  unit_sid,
  input  logic [1:0]  unit_comp,
  input  logic        unit_edge,
  input  logic [1:0]  unit_size,
  input  logic [3:0]  unit_x4,
  input  logic [3:0]  unit_y4,
  input  logic        unit_bank,
  input  logic        unit_ctu_end,
  input  logic [7:0]  unit_corner,
  input  logic [31:0] unit_keep,

  output logic        wb_above_valid,
  output logic [4:0]  wb_above_word,
  output logic [63:0] wb_above_data,
  output logic        wb_left_even_valid,
  output logic [4:0]  wb_left_even_group,
  output logic [63:0] wb_left_even_data,
  output logic        wb_left_odd_valid,
  output logic [4:0]  wb_left_odd_group,
  output logic [63:0] wb_left_odd_data,
  output logic [3:0]  wb_sid,
  output logic        wb_bank,
  output logic [1:0]  wb_comp,
  output logic        wb_last,
  output logic        wb_ctu_end
);

  // ==========================================================================
  // Beat position
  // ==========================================================================
  logic [7:0] sample [8];
  logic [4:0] above_base;
  logic [4:0] left_base;
  logic [4:0] above_first;
  logic [4:0] left_first;
  logic [1:0] slot;
  logic [4:0] row;
  logic       row_end;
  logic       bottom_row;
  logic       edge_column;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      sample[lane] = beat_samples[8*lane +: 8];
    end
  end

  // Word and group bases
  always_comb begin
    case (unit_comp)
      ipr_pkg::COMP_Y: begin
        above_base = ipr_pkg::ABOVE_BASE_Y;
        left_base  = ipr_pkg::LEFT_BASE_Y;
      end
      ipr_pkg::COMP_CB: begin
        above_base = ipr_pkg::ABOVE_BASE_CB;
        left_base  = ipr_pkg::LEFT_BASE_CB;
      end
      default: begin
        above_base = ipr_pkg::ABOVE_BASE_CR;
        left_base  = ipr_pkg::LEFT_BASE_CR;
      end
    endcase
  end

  assign above_first = above_base + {2'b00, unit_x4[3:1]};
  assign left_first  = left_base + {1'b0, unit_y4};

  // Beat position in units of 8 and more
  // slot is the word of an intra beat within its row, or the word of an
  // edge-update beat within the bottom row or the right column.
  always_comb begin
    case (unit_size)
      2'd1: begin
        slot        = 2'd0;
        row         = {2'b00, beat_index[2:0]};
        row_end     = 1'b1;
        bottom_row  = (beat_index[2:0] == 3'd7);
        edge_column = beat_index[0];
      end
      2'd2: begin
        slot        = {1'b0, beat_index[0]};
        row         = {1'b0, beat_index[4:1]};
        row_end     = beat_index[0];
        bottom_row  = (beat_index[4:1] == 4'd15);
        edge_column = beat_index[1];
      end
      default: begin
        slot        = beat_index[1:0];
        row         = beat_index[6:2];
        row_end     = (beat_index[1:0] == 2'd3);
        bottom_row  = (beat_index[6:2] == 5'd31);
        edge_column = beat_index[2];
      end
    endcase
  end

  // ==========================================================================
  // Edge capture
  // ==========================================================================
  // column_rows keeps rows 0 to 2 of the current left group, corner the
  // sample above the group.
  logic        size4;
  logic        intra_group_end;
  logic [7:0]  corner;
  logic [7:0]  corner_now;
  logic [7:0]  column_rows [3];

  assign size4           = (unit_size == 2'd0);
  assign intra_group_end = !size4 && row_end && (row[1:0] == 2'd3);
  assign corner_now      = beat_first ? unit_corner : corner;

  always_ff @(posedge clk) begin
    if (beat_valid && beat_first) begin
      corner <= unit_corner;
    end else if (beat_valid && !unit_edge && intra_group_end) begin
      corner <= sample[7];
    end else if (beat_valid && unit_edge && !size4 && edge_column) begin
      corner <= sample[7];
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && !unit_edge && size4 && !beat_index[0]) begin
      column_rows[0] <= sample[3];
      column_rows[1] <= sample[7];
    end else if (beat_valid && !unit_edge && !size4 && row_end && (row[1:0] != 2'd3)) begin
      column_rows[row[1:0]] <= sample[7];
    end
  end

  // ==========================================================================
  // Write-back words of this beat
  // ==========================================================================
  // A beat writes at most one above word and one group of each parity, so
  // every word leaves in the cycle after RC. Only the right-column beats of
  // an edge-update unit of 8 or more write two groups, and their first group
  // is even because such a unit starts at an even group.
  logic [63:0] merged;
  logic [31:0] new_half;
  logic        above_valid;
  logic [4:0]  above_word;
  logic [63:0] above_data;
  logic        left_valid;
  logic [4:0]  left_group;
  logic [39:0] left_data;
  logic        pair_valid;
  logic [39:0] pair_data;

  assign new_half = unit_edge ? beat_samples[31:0] : beat_samples[63:32];
  assign merged   = unit_x4[0] ? {new_half, unit_keep} : {unit_keep, new_half};

  always_comb begin
    above_valid = 1'b0;
    above_word  = above_first;
    above_data  = merged;
    left_valid  = 1'b0;
    left_group  = left_first;
    left_data   = {sample[7], sample[6], sample[5], sample[4], corner_now};
    pair_valid  = 1'b0;
    pair_data   = {sample[7], sample[6], sample[5], sample[4], sample[3]};

    if (size4 && !unit_edge) begin
      above_valid = beat_index[0];
      left_valid  = beat_index[0];
      left_data   = {sample[7], sample[3], column_rows[1], column_rows[0], corner};
    end else if (size4) begin
      above_valid = 1'b1;
      left_valid  = 1'b1;
    end else if (!unit_edge) begin
      above_valid = bottom_row;
      above_word  = above_first + {3'b000, slot};
      above_data  = beat_samples;
      left_valid  = intra_group_end;
      left_group  = left_first + {2'b00, row[4:2]};
      left_data   = {sample[7], column_rows[2], column_rows[1], column_rows[0], corner};
    end else begin
      above_valid = !edge_column;
      above_word  = above_first + {3'b000, slot};
      above_data  = beat_samples;
      left_valid  = edge_column;
      left_group  = left_first + {2'b00, slot, 1'b0};
      left_data   = {sample[3], sample[2], sample[1], sample[0], corner};
      pair_valid  = edge_column;
    end
  end

  // ==========================================================================
  // Output registers
  // ==========================================================================
  // The paired group is odd, and a single group goes to the port of its
  // parity. Both ports take the row address of the group.
  logic even_valid;
  logic odd_valid;

  assign even_valid = left_valid && !left_group[0];
  assign odd_valid  = pair_valid || (left_valid && left_group[0]);

  logic        out_above_valid;
  logic        out_even_valid;
  logic        out_odd_valid;
  logic        out_last;
  logic [4:0]  out_above_word;
  logic [63:0] out_above_data;
  logic [3:0]  out_even_group;
  logic [39:0] out_even_data;
  logic [3:0]  out_odd_group;
  logic [39:0] out_odd_data;
  logic [3:0]  out_sid;
  logic        out_bank;
  logic [1:0]  out_comp;
  logic        out_ctu_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_above_valid <= 1'b0;
      out_even_valid  <= 1'b0;
      out_odd_valid   <= 1'b0;
    end else begin
      out_above_valid <= beat_valid && above_valid;
      out_even_valid  <= beat_valid && even_valid;
      out_odd_valid   <= beat_valid && odd_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_last <= beat_valid && beat_last;
  end

  always_ff @(posedge clk) begin
    if (beat_valid && above_valid) begin
      out_above_word <= above_word;
      out_above_data <= above_data;
    end
    if (beat_valid && even_valid) begin
      out_even_group <= left_group[4:1];
      out_even_data  <= left_data;
    end
    if (beat_valid && odd_valid) begin
      out_odd_group <= left_group[4:1];
      out_odd_data  <= pair_valid ? pair_data : left_data;
    end
    if (beat_valid) begin
      out_sid     <= unit_sid;
      out_bank    <= unit_bank;
      out_comp    <= unit_comp;
      out_ctu_end <= unit_ctu_end;
    end
  end

  assign wb_above_valid     = out_above_valid;
  assign wb_above_word      = out_above_word;
  assign wb_above_data      = out_above_data;
  assign wb_left_even_valid = out_even_valid;
  assign wb_left_even_group = {out_even_group, 1'b0};
  assign wb_left_even_data  = {24'h000000, out_even_data};
  assign wb_left_odd_valid  = out_odd_valid;
  assign wb_left_odd_group  = {out_odd_group, 1'b1};
  assign wb_left_odd_data   = {24'h000000, out_odd_data};
  assign wb_sid             = out_sid;
  assign wb_bank            = out_bank;
  assign wb_comp            = out_comp;
  assign wb_last            = out_last;
  assign wb_ctu_end         = out_ctu_end;

endmodule
