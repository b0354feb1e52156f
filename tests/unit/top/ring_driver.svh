// RING ACCESS
// Beats are driven on the falling edge and the node returns them two
// rising edges later, so each frame is sampled on the falling edges after.
int failures = 0;
bit drop_data_beat = 1'b0;             // next frame loses its data beat

task automatic check(input bit condition, input string what);
  if (!condition) begin
    failures++;
    $display("FAIL %0t %s", $time, what);
  end
endtask

task automatic ring_frame(input bit read, input bit done, input bit [5:0] hop,
                          input bit [15:0] address, input bit [31:0] data,
                          output bit [31:0] header_out, output bit [31:0] data_out);
  @(negedge ring_clk);
  ring_in_valid = 1'b1;
  ring_in_data = {read, done, hop, 8'h00, address};
  @(negedge ring_clk);
  ring_in_data = data;
  if (drop_data_beat) begin
    ring_in_valid = 1'b0;
    drop_data_beat = 1'b0;
  end
  @(negedge ring_clk);
  ring_in_valid = 1'b0;
  ring_in_data = 32'h0;
  check(ring_out_valid == 1'b1, "header beat leaves two cycles later");
  header_out = ring_out_data;
  @(negedge ring_clk);
  check(ring_out_valid == 1'b1, "data beat leaves two cycles later");
  data_out = ring_out_data;
endtask

task automatic ring_read(input bit [15:0] address, output bit [31:0] value);
  bit [31:0] header;
  ring_frame(1'b1, 1'b0, 6'd0, address, 32'h0, header, value);
  check(header[30] == 1'b1, $sformatf("read of %h is marked done", address));
endtask

task automatic ring_write(input bit [15:0] address, input bit [31:0] value);
  bit [31:0] header;
  bit [31:0] data;
  ring_frame(1'b0, 1'b0, 6'd0, address, value, header, data);
  check(header[30] == 1'b1, $sformatf("write of %h is marked done", address));
  check(data == value, "write data passes unchanged");
endtask

task automatic wait_command(input int limit);
  bit [31:0] status;
  int polls = 0;
  do begin
    ring_read(16'h0001, status);
    polls++;
  end while (status[0] && polls < limit);
  check(status[0] == 1'b0, "command completes");
endtask

task automatic core_command(input bit [3:0] op, input bit [15:0] operand);
  ring_write(16'h0008, {op, 12'h000, operand});
  wait_command(50);
endtask

task automatic core_read(input bit [15:0] address, output bit [31:0] value);
  core_command(4'd3, address);
  ring_read(16'h0009, value);
endtask

task automatic core_write(input bit [15:0] address, input bit [31:0] value);
  ring_write(16'h0004, value);
  core_command(4'd2, address);
endtask
