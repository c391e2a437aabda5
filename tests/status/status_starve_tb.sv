// ============================================================================
// status_starve_tb.sv : status reply under rec_ready back-pressure
// ============================================================================

`timescale 1ns / 1ps

module status_starve_tb;

  // --------------------------------------------------------------------------
  // Clocks, resets and ports
  // --------------------------------------------------------------------------
  localparam real CORE_PERIOD  = 0.84175;
  localparam real FAB_PERIOD   = 1.6667;
  localparam real RESET_LENGTH = 40.0;

  logic         core_clk   = 1'b0;
  logic         fab_clk    = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fab_rst_n  = 1'b0;

  logic         cmd_valid  = 1'b0;
  logic         cmd_ready;
  logic [63:0]  cmd_data   = '0;

  logic         res_valid  = 1'b0;
  logic         res_ready;
  logic [127:0] res_data   = '0;
  logic [3:0]   res_sid    = '0;
  logic         res_last   = 1'b0;

  logic         rec_valid;
  logic         rec_ready  = 1'b1;
  logic [63:0]  rec_data;
  logic [7:0]   rec_tag;

  logic         swi_valid  = 1'b0;
  logic         swi_ready;
  logic [63:0]  swi_data   = '0;
  logic         swi_last   = 1'b0;

  logic         swo_valid;
  logic         swo_ready  = 1'b1;
  logic [63:0]  swo_data;
  logic         swo_last;
  logic         swo_abort;

  logic [19:0]  scan_out;

  ipr dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .fab_clk    (fab_clk),
    .fab_rst_n  (fab_rst_n),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .cmd_data   (cmd_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .res_sid    (res_sid),
    .res_last   (res_last),
    .rec_valid  (rec_valid),
    .rec_ready  (rec_ready),
    .rec_data   (rec_data),
    .rec_tag    (rec_tag),
    .swi_valid  (swi_valid),
    .swi_ready  (swi_ready),
    .swi_data   (swi_data),
    .swi_last   (swi_last),
    .swo_valid  (swo_valid),
    .swo_ready  (swo_ready),
    .swo_data   (swo_data),
    .swo_last   (swo_last),
    .swo_abort  (swo_abort),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (20'd0),
    .scan_out   (scan_out)
  );

  initial begin
    forever begin
      #(CORE_PERIOD / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #0.31;
    forever begin
      #(FAB_PERIOD / 2.0);
      fab_clk = ~fab_clk;
    end
  end

  // --------------------------------------------------------------------------
  // Test figures
  // --------------------------------------------------------------------------
  localparam int STREAM        = 3;
  localparam int OTHER_STREAM  = 12;
  localparam bit CTU64         = 1'b1;
  localparam int WIDTH_M1      = 1;
  localparam int HEIGHT_M1     = 0;

  localparam int LUMA          = 0;
  localparam int CB            = 1;
  localparam int CR            = 2;
  localparam int LUMA_BEATS    = 128;
  localparam int CHROMA_BEATS  = 32;
  localparam int UNIT_BEATS    = LUMA_BEATS + 2 * CHROMA_BEATS;

  localparam int BEATS_BEFORE  = 8;
  localparam int REPLY_BEATS   = 14;
  localparam int READY_CYCLES  = 64;
  localparam int WAIT_CYCLES   = 20000;

  // --------------------------------------------------------------------------
  // Packet words
  // --------------------------------------------------------------------------
  function automatic logic [63:0] config_word(int sid, bit enable, bit ctu64, int width_m1, int height_m1);
    logic [63:0] word;
    word        = '0;
    word[63:62] = 2'd1;
    word[61:58] = 4'(sid);
    word[57]    = enable;
    word[56]    = ctu64;
    word[55:48] = 8'(width_m1);
    word[47:40] = 8'(height_m1);
    return word;
  endfunction

  function automatic logic [63:0] status_request(int sid);
    logic [63:0] word;
    word        = '0;
    word[63:62] = 2'd2;
    word[61:58] = 4'(sid);
    return word;
  endfunction

  // DC unit at the CTU origin with no neighbor available, so every sample is 128
  function automatic logic [63:0] unit_word(int sid, int comp, int log2_size, bit ctu_start);
    logic [63:0] word;
    word        = '0;
    word[63:62] = 2'd0;
    word[61:58] = 4'(sid);
    word[57:56] = 2'(comp);
    word[54:53] = 2'(log2_size - 2);
    word[44:39] = 6'd1;
    word[37]    = ctu_start;
    return word;
  endfunction

  // --------------------------------------------------------------------------
  // Failure reporting
  // --------------------------------------------------------------------------
  int errors = 0;

  function automatic void fail(string message);
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    errors++;
  endfunction

  string figures = "";

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS:%s", figures);
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors,%s", errors, figures);
      $fatal(1, "status_starve_tb failed");
    end
  endtask

  initial begin
    #200000.0;
    fail("run did not end within 200 us");
    finish_bench();
  end

  // --------------------------------------------------------------------------
  // Back-pressure
  // --------------------------------------------------------------------------
  bit toggle_ready = 1'b0;

  always @(negedge core_clk) begin
    rec_ready <= toggle_ready ? !rec_ready : 1'b1;
  end

  // --------------------------------------------------------------------------
  // Command port monitor
  // --------------------------------------------------------------------------
  longint cycle = 0;
  int     asked_sid   [$];
  longint asked_cycle [$];
  int     asked_beats [$];
  int     unit_beats  = 0;

  always @(posedge core_clk) begin
    cycle++;
    if (core_rst_n && cmd_valid && cmd_ready && cmd_data[63:62] == 2'd2) begin
      asked_sid.push_back(int'(cmd_data[61:58]));
      asked_cycle.push_back(cycle);
      asked_beats.push_back(unit_beats);
    end
  end

  // --------------------------------------------------------------------------
  // Output port
  // --------------------------------------------------------------------------
  // Each reply is paired with the oldest request still open, and the unit
  // beats and cycles between the two are kept for the checks.
  int     replies       = 0;
  int     reply_beats   [$];
  longint reply_cycles  [$];

  function automatic logic [7:0] unit_tag(int beat);
    int comp;
    int last;
    if (beat < LUMA_BEATS) begin
      comp = LUMA;
      last = LUMA_BEATS - 1;
    end else if (beat < LUMA_BEATS + CHROMA_BEATS) begin
      comp = CB;
      last = LUMA_BEATS + CHROMA_BEATS - 1;
    end else begin
      comp = CR;
      last = UNIT_BEATS - 1;
    end
    return {1'b0, beat == last, 2'(comp), 4'(STREAM)};
  endfunction

  always @(posedge core_clk) begin
    if (core_rst_n && rec_valid && rec_ready) begin
      if (rec_tag[7]) begin
        check_reply(rec_tag, rec_data);
      end else begin
        if (rec_data !== {8{8'h80}}) begin
          fail($sformatf("unit beat %0d is %h, expected every sample 128", unit_beats, rec_data));
        end
        if (rec_tag !== unit_tag(unit_beats)) begin
          fail($sformatf("unit beat %0d has tag %h, expected %h", unit_beats, rec_tag, unit_tag(unit_beats)));
        end
        unit_beats++;
      end
    end
  end

  function automatic void check_reply(logic [7:0] tag, logic [63:0] data);
    int     sid;
    int     beats;
    longint cycles;
    replies++;
    if (asked_sid.size() == 0) begin
      fail($sformatf("status reply %h with tag %h and no open request", data, tag));
      return;
    end
    sid    = asked_sid.pop_front();
    beats  = unit_beats - asked_beats.pop_front();
    cycles = cycle - asked_cycle.pop_front();
    reply_beats.push_back(beats);
    reply_cycles.push_back(cycles);
    $display("status reply of stream %0d after %0d cycles and %0d unit beats", sid, cycles, beats);

    if (tag !== {1'b1, 1'b1, 2'd0, 4'(sid)}) begin
      fail($sformatf("status reply of stream %0d has tag %h", sid, tag));
    end
    if (data[63:60] !== 4'(sid)) begin
      fail($sformatf("status reply of stream %0d names stream %0d", sid, data[63:60]));
    end
    if (sid == STREAM && data[59:42] !== {1'b1, CTU64, 8'(WIDTH_M1), 8'(HEIGHT_M1)}) begin
      fail($sformatf("status reply of stream %0d has geometry %h", sid, data[59:42]));
    end
    if (data[10:0] !== '0) begin
      fail($sformatf("status reply of stream %0d has reserved bits %h", sid, data[10:0]));
    end
    if (beats > REPLY_BEATS) begin
      fail($sformatf("status reply of stream %0d left behind %0d unit beats, at most %0d allowed",
                     sid, beats, REPLY_BEATS));
    end
  endfunction

  // --------------------------------------------------------------------------
  // Fabric
  // --------------------------------------------------------------------------
  // Every fill request is answered in order with a fill of zeros. The model
  // forgets its requests while fab_rst_n is low, as the fabric must.
  logic [63:0] owed [$];
  logic [63:0] fill_header;
  bit          swo_open  = 1'b0;
  logic [63:0] swo_header;
  int          fill_left = 0;
  int          fills     = 0;

  always @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      owed.delete();
      swo_open  = 1'b0;
      fill_left = 0;
      swi_valid <= 1'b0;
      swi_last  <= 1'b0;
      swi_data  <= '0;
    end else begin

      // Requests and drains
      if (swo_valid && swo_ready) begin
        if (!swo_open) begin
          swo_header = swo_data;
        end
        swo_open = !swo_last;
        if (swo_last && !swo_abort && swo_header[63:60] == 4'd1) begin
          owed.push_back(swo_header);
        end
      end

      // Fill driver
      if (swi_valid && swi_ready) begin
        fill_left--;
        if (fill_left == 0) begin
          fills++;
        end
      end
      if (fill_left == 0 && owed.size() > 0) begin
        fill_header = owed.pop_front();
        fill_left   = fill_header[54] ? 33 : 17;
        swi_data   <= {4'd3, fill_header[59:0]};
      end else if (swi_valid && swi_ready) begin
        swi_data   <= '0;
      end
      swi_valid <= (fill_left > 0);
      swi_last  <= (fill_left == 1);
    end
  end

  // --------------------------------------------------------------------------
  // Command and residual ports
  // --------------------------------------------------------------------------
  // Inputs change on the falling edge, where each ready already holds the
  // value that the next rising edge samples.
  task automatic send_commands(logic [63:0] words [$]);
    foreach (words[i]) begin
      @(negedge core_clk);
      cmd_data  = words[i];
      cmd_valid = 1'b1;
      while (cmd_ready !== 1'b1) begin
        @(negedge core_clk);
      end
      @(posedge core_clk);
    end
    @(negedge core_clk);
    cmd_valid = 1'b0;
  endtask

  // Units follow each other without a gap on res_valid
  task automatic send_residuals(int unit_lengths [$]);
    foreach (unit_lengths[unit]) begin
      for (int beat = 0; beat < unit_lengths[unit]; beat++) begin
        @(negedge core_clk);
        res_sid   = 4'(STREAM);
        res_data  = '0;
        res_last  = (beat == unit_lengths[unit] - 1);
        res_valid = 1'b1;
        while (res_ready !== 1'b1) begin
          @(negedge core_clk);
        end
        @(posedge core_clk);
      end
    end
    @(negedge core_clk);
    res_valid = 1'b0;
    res_last  = 1'b0;
  endtask

  task automatic wait_for(string what, ref int count, input int target);
    int cycles;
    cycles = 0;
    while (count < target && cycles < WAIT_CYCLES) begin
      @(posedge core_clk);
      cycles++;
    end
    if (count < target) begin
      fail($sformatf("%s: %0d of %0d after %0d core cycles", what, count, target, cycles));
      finish_bench();
    end
  endtask

  // --------------------------------------------------------------------------
  // Case set-up
  // --------------------------------------------------------------------------
  task automatic reset_both();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    fab_rst_n  = 1'b0;
    #(RESET_LENGTH);
    fab_rst_n  = 1'b1;
    #(RESET_LENGTH / 4.0);
    core_rst_n = 1'b1;
    unit_beats = 0;
    replies    = 0;
    fills      = 0;
    asked_sid.delete();
    asked_cycle.delete();
    asked_beats.delete();
    reply_beats.delete();
    reply_cycles.delete();
  endtask

  // Stream 3 enabled with CTU 0 filled, then three units under back-pressure
  // until the luma unit has its first beats out.
  task automatic start_units();
    logic [63:0] units [$];
    int          lengths [$];

    reset_both();
    send_commands('{config_word(STREAM, 1'b1, CTU64, WIDTH_M1, HEIGHT_M1)});
    wait_for("fill of CTU 0", fills, 1);
    toggle_ready = 1'b1;

    units   = '{unit_word(STREAM, LUMA, 5, 1'b1), unit_word(STREAM, CB, 4, 1'b0), unit_word(STREAM, CR, 4, 1'b0)};
    lengths = '{LUMA_BEATS, CHROMA_BEATS, CHROMA_BEATS};
    fork
      send_residuals(lengths);
    join_none
    send_commands(units);
    wait_for("first luma beats", unit_beats, BEATS_BEFORE);
    if (unit_beats >= LUMA_BEATS) begin
      fail($sformatf("luma unit already out (%0d beats) before the status request", unit_beats));
    end
  endtask

  task automatic finish_units(string label);
    wait_for({label, ": unit beats"}, unit_beats, UNIT_BEATS);
    repeat (200) begin
      @(posedge core_clk);
    end
    if (unit_beats != UNIT_BEATS) begin
      fail($sformatf("%s: %0d unit beats, expected %0d", label, unit_beats, UNIT_BEATS));
    end
    if (asked_sid.size() != 0) begin
      fail($sformatf("%s: %0d status requests without a reply", label, asked_sid.size()));
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  int     expected_replies;
  longint last_take;
  longint ready_back;

  initial begin

    // Case 1: one request
    start_units();
    send_commands('{status_request(STREAM)});
    expected_replies = 1;
    wait_for("case 1: status reply", replies, expected_replies);
    finish_units("case 1");
    if (reply_beats.size() == 1) begin
      figures = {figures, $sformatf(" case 1 reply after %0d beats, %0d cycles;",
                                    reply_beats[0], reply_cycles[0])};
    end

    // Case 2: requests in a row
    // The third word fills the port register behind the second request, so
    // cmd_ready stays low for as long as the second request waits.
    start_units();
    send_commands('{status_request(STREAM), status_request(OTHER_STREAM), status_request(STREAM)});
    last_take = asked_cycle.size() > 0 ? asked_cycle[asked_cycle.size() - 1] : cycle;
    while (cmd_ready !== 1'b1 && cycle - last_take < WAIT_CYCLES) begin
      @(posedge core_clk);
    end
    ready_back = cycle - last_take;
    if (ready_back > READY_CYCLES) begin
      fail($sformatf("case 2: cmd_ready low for %0d cycles after the third word, at most %0d allowed",
                     ready_back, READY_CYCLES));
    end
    if (unit_beats >= UNIT_BEATS) begin
      fail("case 2: cmd_ready rose only after every unit beat had left");
    end
    expected_replies = 3;
    wait_for("case 2: status replies", replies, expected_replies);
    finish_units("case 2");
    if (reply_beats.size() == 3) begin
      figures = {figures, $sformatf(" case 2 replies after %0d, %0d and %0d beats, %0d, %0d and %0d cycles, cmd_ready high %0d cycles after the third word",
                                    reply_beats[0], reply_beats[1], reply_beats[2],
                                    reply_cycles[0], reply_cycles[1], reply_cycles[2], ready_back)};
    end

    finish_bench();
  end

endmodule
