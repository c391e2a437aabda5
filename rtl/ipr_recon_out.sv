// ============================================================================
// ipr_recon_out.sv : output FIFO, status replies and output credit
// ============================================================================

module ipr_recon_out #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_port_rst_n,

  input  logic        ps_release,
  input  logic        ps_output,
  output logic        rc_credit_ok,

  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  input  logic [7:0]  beat_tag,

  input  logic        st_valid,
  output logic        st_ready,
  input  logic [63:0] st_data,
  input  logic [3:0]  st_sid,

  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [63:0] rec_data,
  output logic [7:0]  rec_tag
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  localparam logic [COUNT_W-1:0] COUNT_FULL = COUNT_W'(DEPTH);
  localparam logic [COUNT_W-1:0] COUNT_TWO  = COUNT_W'(2);

  // ==========================================================================
  // Credit
  // ==========================================================================
  // A slot is in use from the release of an intra beat at PS, or from the
  // acceptance of a status reply, until the word leaves on the rec_ port.
  logic               credit_q;
  logic               st_ready_q;
  logic               intra_release;
  logic               st_accept;
  logic               rec_pop;
  logic [COUNT_W-1:0] used;
  logic [COUNT_W-1:0] used_kept;
  logic [COUNT_W-1:0] used_popped;
  logic [COUNT_W-1:0] used_next;

  // rec_ready arrives late in the cycle, so the count and both flags are
  // formed for either outcome of the pop and rec_pop only picks one.
  assign intra_release = ps_release && ps_output;
  assign st_accept     = st_valid && st_ready_q;
  assign used_kept     = used + COUNT_W'(intra_release) + COUNT_W'(st_accept);
  assign used_popped   = used_kept - COUNT_W'(1);
  assign used_next     = rec_pop ? used_popped : used_kept;

  // ==========================================================================
  // Status reply
  // ==========================================================================
  // A reply is taken while two slots are free. Credit is withheld while a
  // reply waits, so that slots drain to two free even under back-pressure.
  // A reply is written in the first cycle without a unit beat at RC. Credit is
  // withheld for one cycle after the reply is taken, so that a gap reaches RC
  // within the pipeline latency even during a long unit.
  logic        hold_valid;
  logic        hold_valid_next;
  logic        hold_write;
  logic        gap_done;
  logic        gap_done_next;
  logic [63:0] hold_data;
  logic [3:0]  hold_sid;
  logic        credit_kept;
  logic        credit_popped;
  logic        room_kept;
  logic        room_popped;

  assign hold_write      = hold_valid && !beat_valid;
  assign hold_valid_next = st_accept || (hold_valid && !hold_write);
  assign gap_done_next   = !st_accept && (gap_done || (hold_valid && !intra_release));

  assign credit_kept   = used_kept < COUNT_FULL;
  assign credit_popped = used_popped < COUNT_FULL;
  assign room_kept     = used_kept <= (COUNT_FULL - COUNT_TWO);
  assign room_popped   = used_popped <= (COUNT_FULL - COUNT_TWO);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      gap_done   <= 1'b0;
      used       <= '0;
      credit_q   <= 1'b0;
      st_ready_q <= 1'b0;
    end else begin
      hold_valid <= hold_valid_next;
      gap_done   <= gap_done_next;
      used       <= used_next;
      credit_q   <= (rec_pop ? credit_popped : credit_kept) && !(hold_valid_next && !gap_done_next)
                    && !(st_valid && !st_ready_q);
      st_ready_q <= !hold_valid_next && (rec_pop ? room_popped : room_kept);
    end
  end

  always_ff @(posedge clk) begin
    if (st_accept) begin
      hold_data <= st_data;
      hold_sid  <= st_sid;
    end
  end

  assign rc_credit_ok = credit_q;
  assign st_ready     = st_ready_q;

  // ==========================================================================
  // Output FIFO
  // ==========================================================================
  // The FIFO head is the output register of the rec_ port.
  logic        fifo_valid;
  logic [71:0] fifo_head;
  logic [71:0] fifo_push_data;

  assign fifo_push_data = beat_valid ? {beat_tag, beat_data} : {2'b11, 2'b00, hold_sid, hold_data};

  ipr_fifo #(
    .WIDTH (72),
    .DEPTH (DEPTH)
  ) beat_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (beat_valid || hold_write),
    .push_data (fifo_push_data),
    .pop       (rec_pop),
    .valid     (fifo_valid),
    .head      (fifo_head),
    /* verilator lint_off PINCONNECTEMPTY */
    .count     ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  assign rec_valid = fifo_valid & core_port_rst_n;
  assign rec_pop   = rec_valid & rec_ready;
  assign rec_data  = fifo_head[63:0];
  assign rec_tag   = fifo_head[71:64];

endmodule
