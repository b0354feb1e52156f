// Behavioural single-port SRAM array with optional stuck bits.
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

  // STUCK BITS
  // +stuck_macro=TEXT picks every instance whose path contains TEXT, and
  // +stuck_address, +stuck_bit and +stuck_value place the fault. Three more faults
  // can be placed by the same plusargs with 2, 3 or 4 after the name (+stuck_macro2=TEXT).
  //
  // +stuck_seed=N instead gives every instance one stuck bit, placed by a hash of N and
  // the macro's own path below dut, so that each macro fails at an address of its own.
  // The testbench computes the same hash, which must stay as it is here.
  localparam FAULTS = 4;

  reg     stuck [0:FAULTS-1];
  integer stuck_address [0:FAULTS-1];
  integer stuck_bit [0:FAULTS-1];
  integer stuck_value [0:FAULTS-1];

  function automatic bit contains(input string text, input string part);
    for (int start = 0; start + part.len() <= text.len(); start++) begin
      if (text.substr(start, start + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // The macro is the parent of this array. A netlist escapes its flattened name, so
  // backslashes and spaces are dropped to give the same text as the RTL. A netlist
  // flattened for simulation can also carry a u_ prefix on the first name below dut,
  // which no instance of the RTL has, so that prefix is dropped too.
  function automatic string macro_path(input string full);
    string text = "";
    int    first = 0;
    int    last = full.len();
    for (int position = 0; position + 5 <= full.len(); position++) begin
      if (first == 0 && full.substr(position, position + 4) == ".dut.") begin
        first = position + 5;
      end
    end
    for (int position = first; position < full.len(); position++) begin
      if (full[position] == ".") begin
        last = position;
      end
    end
    for (int position = first; position < last; position++) begin
      if (full[position] != "\\" && full[position] != " ") begin
        text = {text, full.substr(position, position)};
      end
    end
    if (text.len() > 2 && text.substr(0, 1) == "u_") begin
      text = text.substr(2, text.len() - 1);
    end
    return text;
  endfunction

  // FNV-1a, then a multiply and shifts so that the low bits depend on every character
  function automatic int unsigned path_hash(input string path, input int unsigned seed);
    int unsigned hash = 32'h811C_9DC5 ^ seed;
    for (int position = 0; position < path.len(); position++) begin
      hash = (hash ^ {24'd0, path[position]}) * 32'h0100_0193;
    end
    hash = hash ^ (hash >> 16);
    hash = hash * 32'h7FEB_352D;
    hash = hash ^ (hash >> 15);
    return hash;
  endfunction

  // No declarations inside the block, or %m names the block instead of this instance
  string       stuck_macro;
  string       suffix;
  int unsigned stuck_seed;
  int unsigned stuck_hash;

  initial begin
    for (int fault = 0; fault < FAULTS; fault++) begin
      stuck[fault] = 1'b0;
      stuck_address[fault] = 0;
      stuck_bit[fault] = 0;
      stuck_value[fault] = 0;
    end

    for (int fault = 0; fault < FAULTS; fault++) begin
      suffix = fault == 0 ? "" : $sformatf("%0d", fault + 1);
      if ($value$plusargs({"stuck_macro", suffix, "=%s"}, stuck_macro) && contains($sformatf("%m"), stuck_macro)) begin
        stuck[fault] = 1'b1;
        void'($value$plusargs({"stuck_address", suffix, "=%d"}, stuck_address[fault]));
        void'($value$plusargs({"stuck_bit", suffix, "=%d"}, stuck_bit[fault]));
        void'($value$plusargs({"stuck_value", suffix, "=%d"}, stuck_value[fault]));
        $display("memory_model: %m has bit %0d of word %0d stuck at %0d", stuck_bit[fault], stuck_address[fault],
                 stuck_value[fault]);
      end
    end

    if (!stuck[0] && $value$plusargs("stuck_seed=%d", stuck_seed)) begin
      stuck_hash = path_hash(macro_path($sformatf("%m")), stuck_seed);
      stuck[0] = 1'b1;
      stuck_address[0] = stuck_hash % WORDS;
      stuck_bit[0] = (stuck_hash >> 8) % BITS;
      stuck_value[0] = (stuck_hash >> 16) & 1;
      $display("memory_model: %m has bit %0d of word %0d stuck at %0d", stuck_bit[0], stuck_address[0], stuck_value[0]);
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
      for (int fault = 0; fault < FAULTS; fault++) begin
        if (stuck[fault] && addr_in == stuck_address[fault]) begin
          if (we_in) begin
            array[addr_in][stuck_bit[fault]] <= stuck_value[fault][0];
          end else begin
            rd_out[stuck_bit[fault]] <= stuck_value[fault][0];
          end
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
