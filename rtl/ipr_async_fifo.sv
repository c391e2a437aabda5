// ============================================================================
// ipr_async_fifo.sv : eight-word FIFO with Gray pointers
// ============================================================================

module ipr_async_fifo #(
  parameter int WIDTH = 66
) (
  // Write side
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_clear,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic [3:0]       write_used,

  // Read side
  input  logic             read_clk,
  input  logic             read_clear,
  input  logic             read_enable,
  output logic [WIDTH-1:0] read_data,
  output logic             read_empty
);

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] gray);
    logic [3:0] value;
    value[3] = gray[3];
    value[2] = gray[2] ^ value[3];
    value[1] = gray[1] ^ value[2];
    value[0] = gray[0] ^ value[1];
    return value;
  endfunction

  logic [WIDTH-1:0] memory [8];

  logic [3:0] write_pointer;
  logic [3:0] write_gray;
  logic [3:0] write_gray_synced;
  logic [3:0] write_pointer_next;

  logic [3:0] read_pointer;
  logic [3:0] read_gray;
  logic [3:0] read_gray_synced;
  logic [3:0] read_pointer_next;

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------
  // The link between the two sides clears both pointers only while neither
  // side is pushing or popping. The binary pointer also takes the write side
  // reset, because the mapped logic of its bit 0 keeps an unknown through the
  // link clear in four-state simulation. The Gray pointer crosses and has no
  // reset, to avoid a jump that the read side could take as a push.
  assign write_pointer_next = write_pointer + 4'd1;

  always_ff @(posedge write_clk) begin
    if (!write_rst_n || write_clear) begin
      write_pointer <= 4'd0;
    end else if (write_enable) begin
      write_pointer <= write_pointer_next;
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_gray <= 4'd0;
    end else if (write_enable) begin
      write_gray <= to_gray(write_pointer_next);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_enable) memory[write_pointer[2:0]] <= write_data;
  end

  ipr_sync #(
    .WIDTH (4)
  ) read_pointer_sync (
    .clk   (write_clk),
    .rst_n (1'b1),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  assign write_used = write_pointer - from_gray(read_gray_synced);

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------
  assign read_pointer_next = read_pointer + 4'd1;

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_pointer <= 4'd0;
      read_gray    <= 4'd0;
    end else if (read_enable) begin
      read_pointer <= read_pointer_next;
      read_gray    <= to_gray(read_pointer_next);
    end
  end

  ipr_sync #(
    .WIDTH (4)
  ) write_pointer_sync (
    .clk   (read_clk),
    .rst_n (1'b1),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  assign read_empty = (read_gray == write_gray_synced);
  assign read_data  = memory[read_pointer[2:0]];

endmodule
