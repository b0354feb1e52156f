// March C- sequencer for the memories of one engine or of the gap tracker.
module mbist_ctrl #(
  parameter MACROS = 5
) (
  input                     clk,
  input                     rst,
  input                     enable,
  input                     start,

  // MEMORY COLLARS
  output reg                bist_ce,
  output reg                bist_we,
  output reg [7:0]          bist_addr,
  output reg [MACROS-1:0]   bist_data,     // one copy for each macro
  output reg                bist_check,
  output reg                bist_expect,
  output reg                bist_clear,
  input      [MACROS-1:0]   bist_fail,
  input      [8*MACROS-1:0] bist_fail_addr,

  // RESULTS
  output reg                busy,
  output reg                done,
  output     [MACROS-1:0]   result_pass,
  output     [8*MACROS-1:0] result_fail_addr
);

  // March C- elements: up w0, up (r0 w1), up (r1 w0), down (r0 w1),
  // down (r1 w0), up r0. Ten operations per word.
  localparam LAST_ELEMENT = 3'd5;

  reg [2:0] element;
  reg [7:0] address;
  reg       second_op;
  reg       start_seen;
  reg       draining;
  reg [1:0] drain_count;

  wire       two_ops = (element != 3'd0) & (element != LAST_ELEMENT);
  wire       descending = (element == 3'd3) | (element == 3'd4);
  wire       op_is_read = (element != 3'd0) & ~second_op;
  wire       read_value = (element == 3'd2) | (element == 3'd4);
  wire       write_value = (element == 3'd1) | (element == 3'd3);
  wire       op_value = op_is_read ? read_value : write_value;
  wire       element_op_last = ~two_ops | second_op;
  wire [7:0] last_address = descending ? 8'd0 : 8'd255;
  wire       element_last = element_op_last & (address == last_address);
  wire       session_last = element_last & (element == LAST_ELEMENT);

  // START
  always @(posedge clk) begin
    if (rst) begin
      start_seen <= 1'b0;
    end else begin
      start_seen <= start;
    end
  end

  // SEQUENCE
  always @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      draining <= 1'b0;
      drain_count <= 2'd0;
      element <= 3'd0;
      address <= 8'd0;
      second_op <= 1'b0;
    end else if (~enable) begin
      busy <= 1'b0;
      draining <= 1'b0;
    end else if (start_seen & ~busy) begin
      busy <= 1'b1;
      done <= 1'b0;
      draining <= 1'b0;
      element <= 3'd0;
      address <= 8'd0;
      second_op <= 1'b0;
    end else if (busy & draining) begin
      // The last compare lands two edges after the last read, or three
      // when a collar registers its mismatch before the fail flag.
      drain_count <= drain_count + 2'd1;
      if (drain_count == 2'd3) begin
        busy <= 1'b0;
        done <= 1'b1;
        draining <= 1'b0;
      end
    end else if (busy) begin
      if (session_last) begin
        draining <= 1'b1;
        drain_count <= 2'd0;
      end else if (element_last) begin
        element <= element + 3'd1;
        second_op <= 1'b0;
        address <= (element == 3'd2 | element == 3'd3) ? 8'd255 : 8'd0;
      end else if (two_ops & ~second_op) begin
        second_op <= 1'b1;
      end else begin
        second_op <= 1'b0;
        address <= descending ? address - 8'd1 : address + 8'd1;
      end
    end
  end

  // COLLAR DRIVE
  // Every collar input comes straight from a flop, because the pins are
  // spread over the macros of a whole engine. The data bit fans out to every
  // data pin of a macro, up to 128, so each macro gets its own copy of it; one
  // flop for all of them drove about 530 pins across the engine and missed the
  // period by 0.52 ns in bist at the slow corner.
  always @(posedge clk) begin
    if (rst) begin
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
      bist_addr <= 8'd0;
      bist_data <= {MACROS{1'b0}};
      bist_clear <= 1'b1;               // collars have no reset of their own
      bist_check <= 1'b0;
      bist_expect <= 1'b0;
    end else begin
      bist_ce <= busy & ~draining;
      bist_we <= busy & ~draining & ~op_is_read;
      bist_addr <= address;
      bist_data <= {MACROS{op_value}};  // expected value on a read
      bist_clear <= start_seen & ~busy;
      bist_check <= bist_ce & ~bist_we;
      bist_expect <= bist_data[0];
    end
  end

  // RESULTS
  genvar m;
  generate
    for (m = 0; m < MACROS; m = m + 1) begin : result
      assign result_pass[m] = done & ~bist_fail[m];
      assign result_fail_addr[8*m+7:8*m] = (done & bist_fail[m]) ? bist_fail_addr[8*m+7:8*m] : 8'd0;
    end
  endgenerate

endmodule
