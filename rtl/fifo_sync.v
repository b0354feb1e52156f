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

  reg [WIDTH-1:0]      store [0:DEPTH-1];
  reg [COUNT_BITS-1:0] write_index;
  reg [COUNT_BITS-1:0] read_index;
  reg [COUNT_BITS-1:0] fill;

  wire do_push = push & ~full;
  wire do_pop = pop & ~empty;

  assign empty = (fill == 0);
  assign full = (fill == DEPTH);
  assign count = fill;
  assign head_data = store[read_index];

  // POINTERS
  always @(posedge clk) begin
    if (rst) begin
      write_index <= 0;
      read_index <= 0;
      fill <= 0;
    end else begin
      if (do_push) begin
        write_index <= (write_index == DEPTH - 1) ? 0 : write_index + 1'b1;
      end
      if (do_pop) begin
        read_index <= (read_index == DEPTH - 1) ? 0 : read_index + 1'b1;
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
