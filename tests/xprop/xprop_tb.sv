// ============================================================================
// xprop_tb.sv : unknown control outputs after reset, four-state
// ============================================================================

`timescale 1ns/1fs

module xprop_tb;

  localparam realtime CORE_HALF    = 0.420875;
  localparam realtime FAB_HALF     = 0.83335;
  localparam realtime FAB_OFFSET   = 0.3;
  localparam realtime RESET_LENGTH = 40.0;
  localparam realtime FAB_RELEASE  = 3.1;
  localparam int      IDLE_CYCLES  = 300;
  localparam int      WAIT_LIMIT   = 2000;
  localparam int      REPORT_LIMIT = 20;

  // --------------------------------------------------------------------------
  // Clocks and ports
  // --------------------------------------------------------------------------
  logic core_clk = 1'b0;
  logic fab_clk  = 1'b0;

  always #(CORE_HALF) core_clk = ~core_clk;

  initial begin
    #(FAB_OFFSET);
    forever #(FAB_HALF) fab_clk = ~fab_clk;
  end

  logic         core_rst_n = 1'b0;
  logic         fab_rst_n  = 1'b0;

  logic         cmd_valid  = 1'b0;
  logic         cmd_ready;
  logic [63:0]  cmd_data   = 'x;

  logic         res_valid  = 1'b0;
  logic         res_ready;
  logic [127:0] res_data   = 'x;
  logic [3:0]   res_sid    = 'x;
  logic         res_last   = 1'bx;

  logic         rec_valid;
  logic         rec_ready  = 1'b1;
  logic [63:0]  rec_data;
  logic [7:0]   rec_tag;

  logic         swi_valid  = 1'b0;
  logic         swi_ready;
  logic [63:0]  swi_data   = 'x;
  logic         swi_last   = 1'bx;

  logic         swo_valid;
  logic         swo_ready  = 1'b1;
  logic [63:0]  swo_data;
  logic         swo_last;
  logic         swo_abort;

  logic         scan_en    = 1'b0;
  logic         scan_mode  = 1'b0;
  logic [19:0]  scan_in    = '0;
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
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // --------------------------------------------------------------------------
  // Unknown checks
  // --------------------------------------------------------------------------
  // Outputs are sampled at the falling edge, where every zero-delay path has
  // settled and the value equals the one that the next rising edge transfers.
  // Each domain is checked from the release of its own reset pin.
  localparam int SIGNALS = 9;

  string   names [SIGNALS] = '{"cmd_ready", "res_ready", "rec_valid", "rec_tag",
                               "rec_data (status reply)", "swi_ready", "swo_valid",
                               "swo_last", "swo_abort"};
  int      unknown [SIGNALS];
  realtime first [SIGNALS];
  int      reported = 0;
  int      stalls   = 0;

  initial begin
    foreach (unknown[i]) unknown[i] = 0;
  end

  task automatic check(input int index, input logic [63:0] value);
    if (^value === 1'bx) begin
      if (unknown[index] == 0) first[index] = $realtime;
      unknown[index]++;
      reported++;
      if (reported <= REPORT_LIMIT) begin
        $display("FAIL: %s is unknown at %0.3f ns", names[index], $realtime);
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (core_rst_n) begin
      check(0, cmd_ready);
      check(1, res_ready);
      check(2, rec_valid);
      if (rec_valid === 1'b1) begin
        check(3, rec_tag);
        if (rec_tag[7] === 1'b1) check(4, rec_data);
      end
    end
  end

  always @(negedge fab_clk) begin
    if (fab_rst_n) begin
      check(5, swi_ready);
      check(6, swo_valid);
      check(7, swo_last);
      check(8, swo_abort);
    end
  end

  // --------------------------------------------------------------------------
  // Fabric side
  // --------------------------------------------------------------------------
  // Every fill request is answered with a fill packet of zeros, in order
  localparam int FILLS    = 0;
  localparam int DRAINS   = 1;
  localparam int STATUSES = 2;
  localparam int BEATS    = 3;

  int          seen [4] = '{0, 0, 0, 0};
  logic [63:0] requests [$];
  bit          swo_open = 1'b0;

  always @(negedge fab_clk) begin
    if (swo_valid === 1'b1 && swo_ready) begin
      if (!swo_open && swo_data[63:60] == 4'd1) requests.push_back(swo_data);
      if (!swo_open && swo_data[63:60] == 4'd2) seen[DRAINS]++;
      swo_open = (swo_last !== 1'b1);
    end
  end

  task automatic send_fill(input logic [63:0] request);
    int words;

    words = request[54] ? 32 : 16;
    for (int i = 0; i <= words; i++) begin
      @(posedge fab_clk);
      swi_valid <= 1'b1;
      swi_data  <= (i == 0) ? {4'd3, request[59:0]} : 64'd0;
      swi_last  <= (i == words);
      do @(negedge fab_clk); while (swi_ready !== 1'b1);
    end
    @(posedge fab_clk);
    swi_valid <= 1'b0;
    swi_data  <= 'x;
    swi_last  <= 1'bx;
    seen[FILLS]++;
  endtask

  initial begin
    @(posedge fab_rst_n);
    forever begin
      @(posedge fab_clk);
      if (requests.size() > 0) send_fill(requests.pop_front());
    end
  end

  // --------------------------------------------------------------------------
  // Output side
  // --------------------------------------------------------------------------
  always @(negedge core_clk) begin
    if (rec_valid === 1'b1 && rec_ready) begin
      if (rec_tag[7] === 1'b1) seen[STATUSES]++;
      else seen[BEATS]++;
    end
  end

  // --------------------------------------------------------------------------
  // Command and residual drivers
  // --------------------------------------------------------------------------
  task automatic send_command(input logic [63:0] word);
    int waited = 0;

    @(posedge core_clk);
    cmd_valid <= 1'b1;
    cmd_data  <= word;
    do begin
      @(negedge core_clk);
      waited++;
      if (waited > WAIT_LIMIT) finish_run("cmd_ready never rose");
    end while (cmd_ready !== 1'b1);
    @(posedge core_clk);
    cmd_valid <= 1'b0;
    cmd_data  <= 'x;
  endtask

  task automatic send_residual(input logic [3:0] sid, input int beats);
    int waited = 0;

    for (int i = 0; i < beats; i++) begin
      @(posedge core_clk);
      res_valid <= 1'b1;
      res_data  <= '0;
      res_sid   <= sid;
      res_last  <= (i == beats - 1);
      do begin
        @(negedge core_clk);
        waited++;
        if (waited > WAIT_LIMIT) finish_run("res_ready never rose");
      end while (res_ready !== 1'b1);
    end
    @(posedge core_clk);
    res_valid <= 1'b0;
    res_data  <= 'x;
    res_sid   <= 'x;
    res_last  <= 1'bx;
  endtask

  task automatic wait_for(input string what, input int kind, input int target);
    int waited = 0;

    while (seen[kind] < target) begin
      @(negedge core_clk);
      waited++;
      if (waited > WAIT_LIMIT) finish_run({"no ", what});
    end
  endtask

  task automatic finish_run(input string stall);
    if (stall != "") begin
      $display("FAIL: sequence stalled, %s, at %0.3f ns", stall, $realtime);
      stalls++;
    end
    foreach (unknown[i]) begin
      if (unknown[i] > 0) begin
        $display("FAIL: %s unknown in %0d samples, first at %0.3f ns", names[i], unknown[i], first[i]);
      end
    end
    if (reported == 0 && stalls == 0) begin
      $display("PASS: no unknown control output from reset release to %0.1f ns", $realtime);
    end else begin
      $display("FAIL: %0d unknown samples, %0d stalls", reported, stalls);
    end
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  // Stream 0 is enabled as a picture of one CTU of 64 and sends one 4x4 DC
  // unit without neighbors. Its status is asked for before the unit, after
  // it and after the drain.
  localparam logic [63:0] ENABLE = {2'd1, 4'd0, 1'b1, 1'b1, 8'd0, 8'd0, 40'd0};
  localparam logic [63:0] STATUS = {2'd2, 4'd0, 1'b0, 57'd0};
  localparam logic [63:0] UNIT   = {2'd0, 4'd0, 2'd0, 1'b0, 2'd0, 4'd0, 4'd0, 6'd1,
                                    1'b0, 1'b1, 1'b1, 1'b0, 16'd0, 16'd0, 3'd0};

  initial begin
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    #(FAB_RELEASE);
    fab_rst_n = 1'b1;

    repeat (IDLE_CYCLES) @(posedge core_clk);

    send_command(ENABLE);
    wait_for("fill of CTU 0", FILLS, 1);
    send_command(STATUS);
    wait_for("first status reply", STATUSES, 1);

    fork
      send_command(UNIT);
      send_residual(4'd0, 2);
    join
    wait_for("unit beats", BEATS, 2);
    send_command(STATUS);
    wait_for("second status reply", STATUSES, 2);
    wait_for("drain of CTU 0", DRAINS, 1);

    repeat (IDLE_CYCLES) @(posedge core_clk);
    send_command(STATUS);
    wait_for("third status reply", STATUSES, 3);

    repeat (IDLE_CYCLES) @(posedge core_clk);
    finish_run("");
  end

endmodule
