// Packet-buffer write bus crossing the slice in two core clock stages.
module pbuf_pipe (
  input          clk,
  input  [511:0] in_data,
  input  [31:0]  in_side,
  output [511:0] out_data,
  output [31:0]  out_side
);

  reg [543:0] south_stage;              // placed at the south end of the corridor
  reg [543:0] north_stage;              // placed at the north end of the corridor

  always @(posedge clk) begin
    south_stage <= {in_side, in_data};
    north_stage <= south_stage;
  end

  assign out_data = north_stage[511:0];
  assign out_side = north_stage[543:512];

endmodule
