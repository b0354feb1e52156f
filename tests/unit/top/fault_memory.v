// Behavioural single-port memory with one injectable stuck-at bit.
module fault_memory #(
  parameter WORDS = 256,
  parameter BITS = 128,
  parameter ADDR_BITS = 8
) (
  input                      clk,
  input                      ce_in,
  input                      we_in,
  input      [ADDR_BITS-1:0] addr_in,
  input      [BITS-1:0]      wd_in,
  output reg [BITS-1:0]      rd_out
);

  reg [BITS-1:0] word [0:WORDS-1];

  // FAULT CONTROL
  // Set from the testbench by hierarchical assignment.
  reg                 stuck_enable = 1'b0;
  reg [ADDR_BITS-1:0] stuck_address = 0;
  reg [15:0]          stuck_bit = 0;
  reg                 stuck_value = 1'b0;

  reg [BITS-1:0] read_word;

  always @(posedge clk) begin
    if (ce_in & we_in) begin
      word[addr_in] <= wd_in;
    end
  end

  // Read data is undefined after a cycle without an enabled read.
  always @(posedge clk) begin
    if (ce_in & ~we_in) begin
      read_word = word[addr_in];
      if (stuck_enable && addr_in == stuck_address) begin
        read_word[stuck_bit] = stuck_value;
      end
      rd_out <= read_word;
    end else begin
      rd_out <= {BITS{1'bx}};
    end
  end

endmodule
