// Show-ahead synchronous FIFO built from flops.
module fifo_sync #(
  parameter WIDTH = 8,
  parameter DEPTH = 4,
  parameter COUNT_BITS = 3
) (
  input                   clk,
  input                   rst,
  input                   push,
  input  [WIDTH-1:0]      push_data,
  input                   pop,
  output [WIDTH-1:0]      head_data,
  output                  empty,
  output                  full,
  output [COUNT_BITS-1:0] count
);

  localparam INDEX_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam [31:0] LAST_WORD = DEPTH - 1;
  localparam [31:0] FULL_WORD = DEPTH;
  localparam [INDEX_BITS-1:0] LAST_INDEX = LAST_WORD[INDEX_BITS-1:0];
  localparam [COUNT_BITS-1:0] FULL_COUNT = FULL_WORD[COUNT_BITS-1:0];

  reg [WIDTH-1:0]      store [0:DEPTH-1];
  reg [INDEX_BITS-1:0] write_index;
  reg [INDEX_BITS-1:0] read_index;
  reg [COUNT_BITS-1:0] fill;

  wire do_push = push & ~full;
  wire do_pop = pop & ~empty;

  assign empty = (fill == {COUNT_BITS{1'b0}});
  assign full = (fill == FULL_COUNT);
  assign count = fill;
  assign head_data = store[read_index];

  // POINTERS
  always @(posedge clk) begin
    if (rst) begin
      write_index <= {INDEX_BITS{1'b0}};
      read_index <= {INDEX_BITS{1'b0}};
      fill <= {COUNT_BITS{1'b0}};
    end else begin
      if (do_push) begin
        write_index <= (write_index == LAST_INDEX) ? {INDEX_BITS{1'b0}} : write_index + 1'b1;
      end
      if (do_pop) begin
        read_index <= (read_index == LAST_INDEX) ? {INDEX_BITS{1'b0}} : read_index + 1'b1;
      end
      if (do_push & ~do_pop) begin
        fill <= fill + 1'b1;
      end else if (do_pop & ~do_push) begin
        fill <= fill - 1'b1;
      end
    end
  end

  // STORAGE
  always @(posedge clk) begin
    if (do_push) begin
      store[write_index] <= push_data;
    end
  end

endmodule
