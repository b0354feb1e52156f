// Rescan queue of boundary jobs, searchable by the nodes the jobs name.
module rescan_queue #(
  parameter DEPTH = 32,
  parameter COUNT_BITS = 6
) (
  input                   clk,
  input                   rst,

  // QUEUE
  input                   push,
  input  [65:0]           push_data,
  input                   pop,
  output [65:0]           head_data,
  output                  empty,
  output [COUNT_BITS-1:0] count,

  // NODE SEARCH
  input  [7:0]            search_node,
  output                  search_hit,
  input  [7:0]            left_node,
  output                  left_hit,
  input  [7:0]            right_node,
  output                  right_hit
);

  reg [65:0]           store [0:DEPTH-1];
  reg [DEPTH-1:0]      held;
  reg [COUNT_BITS-2:0] write_index;
  reg [COUNT_BITS-2:0] read_index;
  reg [COUNT_BITS-1:0] fill;

  wire do_push = push & (fill != DEPTH);
  wire do_pop = pop & (fill != 0);

  assign empty = (fill == 0);
  assign count = fill;
  assign head_data = store[read_index];

  // POINTERS
  always @(posedge clk) begin
    if (rst) begin
      write_index <= 0;
      read_index <= 0;
      fill <= 0;
      held <= {DEPTH{1'b0}};
    end else begin
      if (do_push) begin
        write_index <= write_index + 1'b1;
        held[write_index] <= 1'b1;
      end
      if (do_pop) begin
        read_index <= read_index + 1'b1;
        held[read_index] <= 1'b0;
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

  // NODE SEARCH
  // An entry names its right node always and its left node only for a full window.
  reg [DEPTH-1:0] names_search;
  reg [DEPTH-1:0] names_left;
  reg [DEPTH-1:0] names_right;
  integer i;

  always @(*) begin
    for (i = 0; i < DEPTH; i = i + 1) begin
      names_search[i] = held[i] & ((store[i][7:0] == search_node) | (store[i][16] & (store[i][15:8] == search_node)));
      names_left[i] = held[i] & ((store[i][7:0] == left_node) | (store[i][16] & (store[i][15:8] == left_node)));
      names_right[i] = held[i] & ((store[i][7:0] == right_node) | (store[i][16] & (store[i][15:8] == right_node)));
    end
  end

  assign search_hit = |names_search;
  assign left_hit = |names_left;
  assign right_hit = |names_right;

endmodule
