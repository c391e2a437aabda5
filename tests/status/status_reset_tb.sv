// ============================================================================
// status_reset_tb.sv : status reply after core reset and disable
// ============================================================================

`timescale 1ns / 1ps

module status_reset_tb;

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
  // Packet words
  // --------------------------------------------------------------------------
  localparam int NEVER_ENABLED = 5;
  localparam int STREAM        = 9;
  localparam bit CTU64         = 1'b1;
  localparam int WIDTH_M1      = 3;
  localparam int HEIGHT_M1     = 2;

  localparam logic [2:0] EMPTY     = 3'd0;
  localparam logic [2:0] REQUESTED = 3'd1;
  localparam logic [2:0] FILLED    = 3'd3;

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

  // DC 4x4 luma unit at the CTU origin that both starts and ends the CTU
  function automatic logic [63:0] unit_word(int sid);
    logic [63:0] word;
    word        = '0;
    word[63:62] = 2'd0;
    word[61:58] = 4'(sid);
    word[44:39] = 6'd1;
    word[37]    = 1'b1;
    word[36]    = 1'b1;
    return word;
  endfunction

  function automatic logic [63:0] status_word(int sid, bit enabled, bit ctu64, int width_m1, int height_m1,
                                              int ctu_address, logic [2:0] bank0, logic [2:0] bank1,
                                              bit active_bank);
    logic [63:0] word;
    word        = '0;
    word[63:60] = 4'(sid);
    word[59]    = enabled;
    word[58]    = ctu64;
    word[57:50] = 8'(width_m1);
    word[49:42] = 8'(height_m1);
    word[41:26] = 16'(ctu_address);
    word[23:21] = bank0;
    word[20:18] = bank1;
    word[17]    = active_bank;
    return word;
  endfunction

  function automatic logic [63:0] reset_word(int sid);
    return status_word(sid, 1'b0, 1'b0, 0, 0, 0, EMPTY, EMPTY, 1'b1);
  endfunction

  // --------------------------------------------------------------------------
  // Failure reporting
  // --------------------------------------------------------------------------
  int errors = 0;
  int checks = 0;

  function automatic void fail(string message);
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    errors++;
  endfunction

  function automatic string fields(logic [63:0] word);
    string geometry;
    string state;
    geometry = $sformatf("sid %0d enabled %0d ctu64 %0d width_m1 %0d height_m1 %0d ctu_address %0d",
                         word[63:60], word[59], word[58], word[57:50], word[49:42], word[41:26]);
    state    = $sformatf("queued %0d bank0 %0d bank1 %0d active_bank %0d busy %0d errors %b reserved %h",
                         word[25:24], word[23:21], word[20:18], word[17], word[16], word[15:11], word[10:0]);
    return {geometry, " ", state};
  endfunction

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS: %0d status replies checked", checks);
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors in %0d checks", errors, checks);
      $fatal(1, "status_reset_tb failed");
    end
  endtask

  initial begin
    #200000.0;
    fail("run did not end within 200 us");
    finish_bench();
  end

  // --------------------------------------------------------------------------
  // Output port
  // --------------------------------------------------------------------------
  logic [63:0] replies [$];
  int          unit_beats = 0;

  always @(posedge core_clk) begin
    if (core_rst_n && rec_valid && rec_ready) begin
      if (rec_tag[7]) begin
        if (rec_tag[6:4] !== 3'b100 || rec_tag[3:0] !== rec_data[63:60]) begin
          fail($sformatf("status reply tag %h for stream %0d", rec_tag, rec_data[63:60]));
        end
        replies.push_back(rec_data);
      end else begin
        unit_beats++;
        if (rec_data !== {8{8'h80}}) begin
          fail($sformatf("unit beat %0d is %h, expected every sample 128", unit_beats, rec_data));
        end
        if (rec_tag !== {1'b0, unit_beats == 2, 2'd0, 4'(STREAM)}) begin
          fail($sformatf("unit beat %0d has tag %h", unit_beats, rec_tag));
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Fabric
  // --------------------------------------------------------------------------
  // Every fill request is answered in order with a fill of zeros, but only
  // while fills are released, so a bank can be read while it is requested.
  logic [63:0] owed [$];
  logic [63:0] fill_header;
  bit          fill_release = 1'b0;
  bit          swo_open     = 1'b0;
  logic [63:0] swo_header;
  int          fill_left    = 0;
  int          requests     = 0;
  int          fills        = 0;
  int          drains       = 0;

  always @(posedge fab_clk) begin
    if (fab_rst_n && swo_valid && swo_ready) begin
      if (!swo_open) begin
        swo_header = swo_data;
      end
      swo_open = !swo_last;
      if (swo_last && !swo_abort) begin
        case (swo_header[63:60])
          4'd1: begin
            requests++;
            owed.push_back(swo_header);
          end
          4'd2: begin
            drains++;
          end
          default: begin
            fail($sformatf("packet of kind %0d on swo_", swo_header[63:60]));
          end
        endcase
      end
    end

    // Fill driver
    if (swi_valid && swi_ready) begin
      fill_left--;
      if (fill_left == 0) begin
        fills++;
      end
    end
    if (fill_left == 0 && fill_release && owed.size() > 0) begin
      fill_header = owed.pop_front();
      fill_left   = fill_header[54] ? 33 : 17;
      swi_data   <= {4'd3, fill_header[59:0]};
    end else if (swi_valid && swi_ready) begin
      swi_data   <= '0;
    end
    swi_valid <= (fill_left > 0);
    swi_last  <= (fill_left == 1);
  end

  // --------------------------------------------------------------------------
  // Command and residual ports
  // --------------------------------------------------------------------------
  // Inputs change on the falling edge, where each ready already holds the
  // value that the next rising edge samples.
  task automatic send_command(logic [63:0] word);
    @(negedge core_clk);
    cmd_data  = word;
    cmd_valid = 1'b1;
    while (cmd_ready !== 1'b1) begin
      @(negedge core_clk);
    end
    @(negedge core_clk);
    cmd_valid = 1'b0;
  endtask

  task automatic send_residual(int sid, int beats);
    for (int beat = 0; beat < beats; beat++) begin
      @(negedge core_clk);
      res_sid   = 4'(sid);
      res_data  = '0;
      res_last  = (beat == beats - 1);
      res_valid = 1'b1;
      while (res_ready !== 1'b1) begin
        @(negedge core_clk);
      end
    end
    @(negedge core_clk);
    res_valid = 1'b0;
    res_last  = 1'b0;
  endtask

  task automatic wait_for(string what, ref int count, input int target);
    int cycles;
    cycles = 0;
    while (count < target && cycles < 20000) begin
      @(posedge core_clk);
      cycles++;
    end
    if (count < target) begin
      fail($sformatf("%s: %0d of %0d after %0d core cycles", what, count, target, cycles));
      finish_bench();
    end
  endtask

  task automatic settle();
    repeat (200) begin
      @(posedge core_clk);
    end
  endtask

  // The request is offered before it can be taken, so after a reset it
  // goes in the first cycle that cmd_ready allows.
  task automatic check_status(string label, int sid, logic [63:0] expected);
    int          cycles;
    logic [63:0] reply;
    replies.delete();
    send_command(status_request(sid));
    cycles = 0;
    while (replies.size() == 0 && cycles < 1000) begin
      @(posedge core_clk);
      cycles++;
    end
    checks++;
    if (replies.size() == 0) begin
      fail($sformatf("%s: no status reply of stream %0d", label, sid));
      return;
    end
    reply = replies.pop_front();
    if (reply !== expected) begin
      fail($sformatf("%s: status of stream %0d is %h, expected %h", label, sid, reply, expected));
      $display("  got      %s", fields(reply));
      $display("  expected %s", fields(expected));
    end else begin
      $display("%s: stream %0d status %h", label, sid, reply);
    end
  endtask

  task automatic assert_reset(bit with_fabric);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    if (with_fabric) begin
      fab_rst_n = 1'b0;
    end
  endtask

  task automatic release_reset();
    #(RESET_LENGTH);
    fab_rst_n = 1'b1;
    #(RESET_LENGTH / 4.0);
    core_rst_n = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    assert_reset(1'b1);
    fork
      release_reset();
      check_status("after power-up reset", NEVER_ENABLED, reset_word(NEVER_ENABLED));
    join

    // Bank 0 requested and held unfilled
    send_command(config_word(STREAM, 1'b1, CTU64, WIDTH_M1, HEIGHT_M1));
    wait_for("request of CTU 0", requests, 1);
    settle();
    check_status("enabled, CTU 0 requested", STREAM,
                 status_word(STREAM, 1'b1, CTU64, WIDTH_M1, HEIGHT_M1, 0, REQUESTED, EMPTY, 1'b1));

    // CTU 0 in one unit, so its start issues into bank 0 and it drains
    fill_release = 1'b1;
    wait_for("fill of CTU 0", fills, 1);
    send_command(unit_word(STREAM));
    send_residual(STREAM, 2);
    wait_for("unit beats", unit_beats, 2);
    wait_for("drain of CTU 0", drains, 1);
    wait_for("fill of CTU 1", fills, 2);
    settle();
    check_status("CTU 0 drained, CTU 1 filled", STREAM,
                 status_word(STREAM, 1'b1, CTU64, WIDTH_M1, HEIGHT_M1, 0, EMPTY, FILLED, 1'b0));

    // A disable packet with zero geometry must not touch the geometry
    send_command(config_word(STREAM, 1'b0, 1'b0, 0, 0));
    settle();
    check_status("disabled", STREAM,
                 status_word(STREAM, 1'b0, CTU64, WIDTH_M1, HEIGHT_M1, 0, EMPTY, EMPTY, 1'b0));

    // Core reset alone, the fabric keeps running
    assert_reset(1'b0);
    fork
      release_reset();
      check_status("after core reset", STREAM, reset_word(STREAM));
    join
    check_status("after core reset", NEVER_ENABLED, reset_word(NEVER_ENABLED));

    if (requests != 2 || fills != 2 || drains != 1) begin
      fail($sformatf("%0d requests, %0d fills and %0d drains, expected 2, 2 and 1", requests, fills, drains));
    end
    finish_bench();
  end

endmodule
