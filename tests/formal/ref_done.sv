// ============================================================================
// ref_done.sv : done count of the reference builder, proof harness
// ============================================================================

// ----------------------------------------------------------------------------
// Checks bound into the reference builder
// ----------------------------------------------------------------------------
// The count of units whose words are all in never reaches 2, so its bit 1
// stays 0, and the copies of the step counter hold the step in every cycle
// after reset. The neighbor memory rules sit here beside the count of units
// still collecting words: a unit starts only while fu_ready is high, and
// each started unit gives one fw_done in a later cycle.
module ref_done_props (
  input logic       clk,
  input logic       rst_n,
  input logic       fu_start,
  input logic       fu_ready,
  input logic       fw_done,
  input logic [1:0] done_count,
  input logic [1:0] step,
  input logic [1:0] step_filter,
  input logic [1:0] step_dc_top,
  input logic [1:0] step_dc_left
);

  logic [2:0] collecting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collecting <= 3'd0;
    end else begin
      collecting <= collecting + 3'(fu_start) - 3'(fw_done);
    end
  end

  always_comb begin
    if (fu_start) begin
      assume (fu_ready);
    end
    if (fw_done) begin
      assume (collecting != 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!done_count[1]);
      assert (step_filter == step && step_dc_top == step && step_dc_left == step);
    end
  end

endmodule

// ----------------------------------------------------------------------------
// Harness
// ----------------------------------------------------------------------------
// Word data, indices, unit fields and rb_ready are free. The reset is applied
// in the first cycle from an arbitrary state, which covers every later reset
// as well.
module ref_done_env
  import ipr_pkg::*;
(
  input logic             clk,
  input logic             rst_n,
  input logic             fu_start,
  input unit_t            fu_unit,
  input logic [2:0]       fw_valid,
  input logic [2:0][3:0]  fw_index,
  input logic [2:0][63:0] fw_data,
  input logic             fw_done,
  input logic             rb_ready
);

  logic             fu_ready;
  logic             rb_valid;
  unit_wb_t         rb_unit;
  logic [65:0][7:0] rb_ref;
  logic [13:0]      rb_dc_sum;
  logic [13:0]      rb_dc_carry;
  logic             started = 1'b0;

  ipr_ref_build dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .fu_start    (fu_start),
    .fu_unit     (fu_unit),
    .fu_ready    (fu_ready),
    .fw_valid    (fw_valid),
    .fw_index    (fw_index),
    .fw_data     (fw_data),
    .fw_done     (fw_done),
    .rb_valid    (rb_valid),
    .rb_ready    (rb_ready),
    .rb_unit     (rb_unit),
    .rb_ref      (rb_ref),
    .rb_dc_sum   (rb_dc_sum),
    .rb_dc_carry (rb_dc_carry)
  );

  bind ipr_ref_build ref_done_props props (
    .clk          (clk),
    .rst_n        (rst_n),
    .fu_start     (fu_start),
    .fu_ready     (fu_ready),
    .fw_done      (fw_done),
    .done_count   (done_count),
    .step         (step),
    .step_filter  (step_filter),
    .step_dc_top  (step_dc_top),
    .step_dc_left (step_dc_left)
  );

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    assume (rst_n == started);
    if (!rst_n) begin
      assume (!fu_start && !fw_done);
    end
  end

endmodule
