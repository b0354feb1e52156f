// Free list of the tracker's nodes: general piece nodes and reserved tail nodes.
module node_free_list #(
  parameter GENERAL = 242
) (
  input          clk,
  input          rst,
  input          clear,

  // ALLOCATION
  input          alloc_general,
  output [7:0]   general_node,
  output         general_ok,
  input          alloc_reserved,
  output [7:0]   reserved_node,
  output         reserved_ok,

  // RETURNS
  input          free_valid,
  input  [7:0]   free_node,
  input          drain,
  input  [255:0] drain_map,
  input  [8:0]   drain_count,

  // STATUS
  input  [7:0]   probe_node,
  output         probe_used,
  output [8:0]   general_used
);

  localparam RESERVED = 256 - GENERAL;

  reg [255:0] available;
  reg [8:0]   used_count;
  reg [7:0]   next_general;
  reg         next_general_ok;
  reg [7:0]   next_reserved;
  reg         next_reserved_ok;
  reg         general_taken;   // allocations are written into the map a cycle late
  reg [7:0]   general_taken_node;
  reg         reserved_taken;
  reg [7:0]   reserved_taken_node;

  // GENERAL SEARCH
  // The lowest free general node is found in two levels of sixteen and
  // registered, so an allocation uses the choice of the cycle before. The
  // choice is withheld for two cycles after an allocation, until the map
  // shows it.
  wire [255:0] general_free = available & {{RESERVED{1'b0}}, {GENERAL{1'b1}}};
  reg  [15:0]  group_any;
  reg  [3:0]   group_low [0:15];
  reg  [3:0]   first_group;
  reg          any_group;
  integer g;
  integer b;

  always @(*) begin
    for (g = 0; g < 16; g = g + 1) begin
      group_any[g] = |general_free[16*g +: 16];
      group_low[g] = 4'd0;
      for (b = 15; b >= 0; b = b - 1) begin
        if (general_free[16*g + b]) begin
          group_low[g] = b[3:0];
        end
      end
    end
    first_group = 4'd0;
    any_group = |group_any;
    for (g = 15; g >= 0; g = g - 1) begin
      if (group_any[g]) begin
        first_group = g[3:0];
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      next_general <= 8'd0;
      next_general_ok <= 1'b0;
    end else begin
      next_general <= {first_group, group_low[first_group]};
      next_general_ok <= any_group & ~alloc_general & ~general_taken;
    end
  end

  assign general_node = next_general;
  assign general_ok = next_general_ok;

  // RESERVED SEARCH
  reg [7:0] reserved_pick;
  integer r;

  always @(*) begin
    reserved_pick = 8'd0;
    for (r = RESERVED - 1; r >= 0; r = r - 1) begin
      if (available[GENERAL + r]) begin
        reserved_pick = GENERAL[7:0] + r[7:0];
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      next_reserved <= 8'd0;
      next_reserved_ok <= 1'b0;
    end else begin
      next_reserved <= reserved_pick;
      next_reserved_ok <= (|available[255:GENERAL]) & ~alloc_reserved & ~reserved_taken;
    end
  end

  assign reserved_node = next_reserved;
  assign reserved_ok = next_reserved_ok;

  // MAP UPDATE
  // A drain returns a whole map of nodes together with its count of general
  // nodes. The count of used nodes follows a cycle later, off the
  // sequencer's paths.
  reg        counted_alloc;
  reg        counted_return;
  reg [8:0]  counted_drain;

  always @(posedge clk) begin
    if (rst | clear) begin
      available <= {256{1'b1}};
      used_count <= 9'd0;
      general_taken <= 1'b0;
      reserved_taken <= 1'b0;
      counted_alloc <= 1'b0;
      counted_return <= 1'b0;
      counted_drain <= 9'd0;
    end else begin
      general_taken <= alloc_general;
      general_taken_node <= next_general;
      reserved_taken <= alloc_reserved;
      reserved_taken_node <= next_reserved;
      counted_alloc <= alloc_general;
      counted_return <= free_valid & (free_node < GENERAL);
      counted_drain <= drain ? drain_count : 9'd0;
      if (drain) begin
        available <= available | drain_map;
      end
      if (general_taken) begin
        available[general_taken_node] <= 1'b0;
      end
      if (reserved_taken) begin
        available[reserved_taken_node] <= 1'b0;
      end
      if (free_valid) begin
        available[free_node] <= 1'b1;
      end
      used_count <= used_count + {8'd0, counted_alloc} - {8'd0, counted_return} - counted_drain;
    end
  end

  assign probe_used = ~available[probe_node];
  assign general_used = used_count;

endmodule
