// Behavioural single-port SRAM array with an optional stuck bit.
module memory_model #(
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

  reg [BITS-1:0] array [0:WORDS-1];

  // STUCK BIT
  // +stuck_macro=TEXT picks every instance whose path contains TEXT, and
  // +stuck_address, +stuck_bit and +stuck_value place the fault.
  reg     stuck = 1'b0;
  integer stuck_address = 0;
  integer stuck_bit = 0;
  integer stuck_value = 0;

  function automatic bit contains(input string text, input string part);
    for (int start = 0; start + part.len() <= text.len(); start++) begin
      if (text.substr(start, start + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    string macro;
    if ($value$plusargs("stuck_macro=%s", macro) && contains($sformatf("%m"), macro)) begin
      stuck = 1'b1;
      void'($value$plusargs("stuck_address=%d", stuck_address));
      void'($value$plusargs("stuck_bit=%d", stuck_bit));
      void'($value$plusargs("stuck_value=%d", stuck_value));
      $display("memory_model: %m has bit %0d of word %0d stuck at %0d", stuck_bit, stuck_address, stuck_value);
    end
  end

  // ACCESS
  // Read data holds while the macro is not enabled. An unknown control or
  // address while enabled makes the whole array unknown, as the kit's model does.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && ^{we_in, addr_in} !== 1'bx) begin
      if (we_in) begin
        array[addr_in] <= wd_in;
      end else begin
        rd_out <= array[addr_in];
      end
      if (stuck && addr_in == stuck_address) begin
        if (we_in) begin
          array[addr_in][stuck_bit] <= stuck_value[0];
        end else begin
          rd_out[stuck_bit] <= stuck_value[0];
        end
      end
    end else if (ce_in !== 1'b0) begin
      for (int word = 0; word < WORDS; word++) begin
        array[word] <= {BITS{1'bx}};
      end
      rd_out <= {BITS{1'bx}};
    end
  end

endmodule
