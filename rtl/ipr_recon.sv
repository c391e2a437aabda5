// ============================================================================
// ipr_recon.sv : reconstruction, neighbor write-back and output port
// ============================================================================

module ipr_recon
  import ipr_pkg::unit_wb_t;
#(
  parameter int RES_DEPTH = 20,
  parameter int OUT_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_port_rst_n,

  // Residual port
  input  logic         res_valid,
  output logic         res_ready,
  input  logic [127:0] res_data,
  input  logic [3:0]   res_sid,
  input  logic         res_last,

  // Output port
  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [63:0]  rec_data,
  output logic [7:0]   rec_tag,

  // Residual unit order
  output logic         ru_valid,
  output logic [3:0]   ru_sid,
  input  logic         ru_pop,

  // Release at PS
  output logic         rc_credit_ok,
  output logic         rc_res_ok,
  input  logic         ps_release,
  input  logic         ps_output,
  input  logic         ps_last,

  // Predicted beats at RC
  input  logic         pb_valid,
  input  logic [63:0]  pb_pred,
  input  logic         pb_first,
  input  logic         pb_last,
  input  logic [6:0]   pb_beat,
  // Mode, smoothing, availability, ctu_start and ctu64 are used before RC only.
  /* verilator lint_off UNUSEDSIGNAL */
  input  unit_wb_t     pb_unit,
  /* verilator lint_on UNUSEDSIGNAL */

  // Write-back
  output logic         wb_above_valid,
  output logic [4:0]   wb_above_word,
  output logic [63:0]  wb_above_data,
  output logic         wb_left_even_valid,
  output logic [4:0]   wb_left_even_group,
  output logic [63:0]  wb_left_even_data,
  output logic         wb_left_odd_valid,
  output logic [4:0]   wb_left_odd_group,
  output logic [63:0]  wb_left_odd_data,
  output logic [3:0]   wb_sid,
  output logic         wb_bank,
  output logic [1:0]   wb_comp,
  output logic         wb_last,
  output logic         wb_ctu_end,

  // Status reply
  input  logic         st_valid,
  output logic         st_ready,
  input  logic [63:0]  st_data,
  input  logic [3:0]   st_sid,

  // Residual errors
  output logic         rerr_valid,
  output logic [3:0]   rerr_sid,
  output logic         rerr_early,
  output logic         rerr_late
);

  // ==========================================================================
  // Residual side
  // ==========================================================================
  logic [71:0] beat_residual;
  logic        beat_early;
  logic        beat_late;

  ipr_recon_res #(
    .DEPTH (RES_DEPTH)
  ) residual (
    .clk              (clk),
    .rst_n            (rst_n),
    .core_port_rst_n  (core_port_rst_n),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_data         (res_data),
    .res_sid          (res_sid),
    .res_last         (res_last),
    .ru_valid         (ru_valid),
    .ru_sid           (ru_sid),
    .ru_pop           (ru_pop),
    .ps_release       (ps_release),
    .ps_last          (ps_last),
    .rc_res_ok        (rc_res_ok),
    .beat_valid       (pb_valid),
    .beat_last        (pb_last),
    .beat_residual    (beat_residual),
    .beat_early       (beat_early),
    .beat_late        (beat_late)
  );

  // ==========================================================================
  // Unit descriptor
  // ==========================================================================
  // pb_unit is valid with the first beat only, so the fields used by later
  // beats are kept. The merge word is kept as the half a 4x4 unit leaves.
  logic [3:0]  unit_sid;
  logic [1:0]  unit_comp;
  logic        unit_edge;
  logic        unit_discard;
  logic [1:0]  unit_size;
  logic [3:0]  unit_x4;
  logic [3:0]  unit_y4;
  logic        unit_bank;
  logic        unit_ctu_end;
  logic [31:0] unit_keep;

  logic [3:0]  current_sid;
  logic [1:0]  current_comp;
  logic        current_edge;
  logic        current_discard;
  logic [1:0]  current_size;
  logic [3:0]  current_x4;
  logic [3:0]  current_y4;
  logic        current_bank;
  logic        current_ctu_end;
  logic [31:0] current_keep;
  logic [31:0] first_keep;

  assign first_keep = pb_unit.unit.x4[0] ? pb_unit.merge_word[31:0] : pb_unit.merge_word[63:32];

  always_ff @(posedge clk) begin
    if (pb_valid && pb_first) begin
      unit_sid     <= pb_unit.unit.sid;
      unit_comp    <= pb_unit.unit.comp;
      unit_edge    <= pb_unit.unit.edge_update;
      unit_discard <= pb_unit.unit.discard;
      unit_size    <= pb_unit.unit.size;
      unit_x4      <= pb_unit.unit.x4;
      unit_y4      <= pb_unit.unit.y4;
      unit_bank    <= pb_unit.unit.bank;
      unit_ctu_end <= pb_unit.unit.ctu_end;
      unit_keep    <= first_keep;
    end
  end

  assign current_sid     = pb_first ? pb_unit.unit.sid : unit_sid;
  assign current_comp    = pb_first ? pb_unit.unit.comp : unit_comp;
  assign current_edge    = pb_first ? pb_unit.unit.edge_update : unit_edge;
  assign current_discard = pb_first ? pb_unit.unit.discard : unit_discard;
  assign current_size    = pb_first ? pb_unit.unit.size : unit_size;
  assign current_x4      = pb_first ? pb_unit.unit.x4 : unit_x4;
  assign current_y4      = pb_first ? pb_unit.unit.y4 : unit_y4;
  assign current_bank    = pb_first ? pb_unit.unit.bank : unit_bank;
  assign current_ctu_end = pb_first ? pb_unit.unit.ctu_end : unit_ctu_end;
  assign current_keep    = pb_first ? first_keep : unit_keep;

  // ==========================================================================
  // Add and clip
  // ==========================================================================
  // An edge-update beat carries samples, which pass the port saturation
  // unchanged and are taken from the low eight bits.
  logic [63:0] reconstructed;
  logic [63:0] edge_samples;
  logic [63:0] beat_samples;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      logic [9:0] sum;
      sum = {2'b00, pb_pred[8*lane +: 8]} + {beat_residual[9*lane + 8], beat_residual[9*lane +: 9]};
      if (sum[9]) begin
        reconstructed[8*lane +: 8] = 8'h00;
      end else if (sum[8]) begin
        reconstructed[8*lane +: 8] = 8'hff;
      end else begin
        reconstructed[8*lane +: 8] = sum[7:0];
      end
      edge_samples[8*lane +: 8] = beat_residual[9*lane +: 8];
    end
  end

  assign beat_samples = current_edge ? edge_samples : reconstructed;

  // ==========================================================================
  // Output port
  // ==========================================================================
  logic       output_valid;
  logic [7:0] output_tag;

  assign output_valid = pb_valid && !current_edge && !current_discard;
  assign output_tag   = {1'b0, pb_last, current_comp, current_sid};

  ipr_recon_out #(
    .DEPTH (OUT_DEPTH)
  ) outputs (
    .clk              (clk),
    .rst_n            (rst_n),
    .core_port_rst_n  (core_port_rst_n),
    .ps_release       (ps_release),
    .ps_output        (ps_output),
    .rc_credit_ok     (rc_credit_ok),
    .beat_valid       (output_valid),
    .beat_data        (reconstructed),
    .beat_tag         (output_tag),
    .st_valid         (st_valid),
    .st_ready         (st_ready),
    .st_data          (st_data),
    .st_sid           (st_sid),
    .rec_valid        (rec_valid),
    .rec_ready        (rec_ready),
    .rec_data         (rec_data),
    .rec_tag          (rec_tag)
  );

  // ==========================================================================
  // Write-back
  // ==========================================================================
  ipr_recon_wb writeback (
    .clk                (clk),
    .rst_n              (rst_n),
    .beat_valid         (pb_valid && !current_discard),
    .beat_first         (pb_first),
    .beat_last          (pb_last),
    .beat_index         (pb_beat),
    .beat_samples       (beat_samples),
    .unit_sid           (current_sid),
    .unit_comp          (current_comp),
    .unit_edge          (current_edge),
    .unit_size          (current_size),
    .unit_x4            (current_x4),
    .unit_y4            (current_y4),
    .unit_bank          (current_bank),
    .unit_ctu_end       (current_ctu_end),
    .unit_corner        (pb_unit.corner_out),
    .unit_keep          (current_keep),
    .wb_above_valid     (wb_above_valid),
    .wb_above_word      (wb_above_word),
    .wb_above_data      (wb_above_data),
    .wb_left_even_valid (wb_left_even_valid),
    .wb_left_even_group (wb_left_even_group),
    .wb_left_even_data  (wb_left_even_data),
    .wb_left_odd_valid  (wb_left_odd_valid),
    .wb_left_odd_group  (wb_left_odd_group),
    .wb_left_odd_data   (wb_left_odd_data),
    .wb_sid             (wb_sid),
    .wb_bank            (wb_bank),
    .wb_comp            (wb_comp),
    .wb_last            (wb_last),
    .wb_ctu_end         (wb_ctu_end)
  );

  // ==========================================================================
  // Residual errors
  // ==========================================================================
  // Errors are reported against the stream of the unit's command.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rerr_valid <= 1'b0;
    end else begin
      rerr_valid <= beat_early || beat_late;
    end
  end

  always_ff @(posedge clk) begin
    rerr_early <= beat_early;
    rerr_late  <= beat_late;
  end

  always_ff @(posedge clk) begin
    if (beat_early || beat_late) begin
      rerr_sid <= current_sid;
    end
  end

endmodule
