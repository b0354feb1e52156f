// Register ring node with the ring-local registers and the command handshake.
module reg_ring #(
  parameter ENGINES = 7
) (
  input              clk,
  input              rst,

  // RING
  input              ring_in_valid,
  input      [31:0]  ring_in_data,
  output reg         ring_out_valid,
  output reg [31:0]  ring_out_data,

  // COMMAND TO THE CORE
  output reg         cmd_req,
  output reg [3:0]   cmd_op,
  output reg [15:0]  cmd_operand,
  output reg [127:0] cmd_data,
  input              cmd_ack,
  input      [31:0]  cmd_read_data,

  // CORE STATUS LEVELS
  input              core_in_reset,
  input              core_initializing,
  input              core_tables_valid,
  input              core_quiesced,
  input              core_mbist_busy,
  input              core_mbist_done,
  input              core_mbist_fail
);

  localparam ADDR_ID        = 16'h0000;
  localparam ADDR_STATUS    = 16'h0001;
  localparam ADDR_ERR_CLEAR = 16'h0002;
  localparam ADDR_WDATA0    = 16'h0004;
  localparam ADDR_WDATA1    = 16'h0005;
  localparam ADDR_WDATA2    = 16'h0006;
  localparam ADDR_WDATA3    = 16'h0007;
  localparam ADDR_COMMAND   = 16'h0008;
  localparam ADDR_RDATA     = 16'h0009;

  localparam OP_READ_CORE   = 4'd3;

  // SYNCHRONIZERS
  wire ack_seen;
  wire [6:0] core_status;

  sync_2ff ack_sync (
    .clk(clk),
    .rst(rst),
    .d(cmd_ack),
    .q(ack_seen)
  );

  sync_2ff status_sync_0 (.clk(clk), .rst(rst), .d(core_in_reset),     .q(core_status[0]));
  sync_2ff status_sync_1 (.clk(clk), .rst(rst), .d(core_initializing), .q(core_status[1]));
  sync_2ff status_sync_2 (.clk(clk), .rst(rst), .d(core_tables_valid), .q(core_status[2]));
  sync_2ff status_sync_3 (.clk(clk), .rst(rst), .d(core_quiesced),     .q(core_status[3]));
  sync_2ff status_sync_4 (.clk(clk), .rst(rst), .d(core_mbist_busy),   .q(core_status[4]));
  sync_2ff status_sync_5 (.clk(clk), .rst(rst), .d(core_mbist_done),   .q(core_status[5]));
  sync_2ff status_sync_6 (.clk(clk), .rst(rst), .d(core_mbist_fail),   .q(core_status[6]));

  // INPUT STAGE
  reg        in_valid;
  reg [31:0] in_data;
  reg        in_is_data;

  wire in_is_header = in_valid & ~in_is_data;

  always @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_is_data <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
      in_is_data <= in_is_header;
    end
  end

  always @(posedge clk) begin
    in_data <= ring_in_data;
  end

  // HEADER DECODE
  // The data beat is checked at the ring input while its header sits in
  // the input stage, so that a broken frame is never served.
  wire        header_read = in_data[31];
  wire        header_done = in_data[30];
  wire [5:0]  header_hop = in_data[29:24];
  wire [15:0] header_address = in_data[15:0];

  wire frame_whole = in_is_header & ring_in_valid;
  wire frame_broken = in_is_header & ~ring_in_valid;
  wire frame_open = frame_whole & ~header_done;
  wire frame_ours = frame_open & (header_hop == 6'd0);
  wire frame_passing = frame_open & (header_hop != 6'd0);

  reg        serve_read;
  reg        serve_write;
  reg [15:0] serve_address;

  always @(posedge clk) begin
    if (rst) begin
      serve_read <= 1'b0;
      serve_write <= 1'b0;
    end else begin
      serve_read <= frame_ours & header_read;
      serve_write <= frame_ours & ~header_read;
    end
  end

  always @(posedge clk) begin
    serve_address <= header_address;
  end

  wire write_strobe = serve_write & in_is_data;

  // LOCAL REGISTERS
  reg [127:0] wdata;
  reg [31:0]  rdata;
  reg         frame_error;
  reg         overrun;
  reg         cmd_busy;
  reg         cmd_acked;

  wire command_write = write_strobe & (serve_address == ADDR_COMMAND);
  wire command_issue = command_write & ~cmd_busy;
  wire clear_write = write_strobe & (serve_address == ADDR_ERR_CLEAR);

  always @(posedge clk) begin
    if (rst) begin
      wdata <= 128'd0;
    end else if (write_strobe) begin
      case (serve_address)
        ADDR_WDATA0: wdata[31:0] <= in_data;
        ADDR_WDATA1: wdata[63:32] <= in_data;
        ADDR_WDATA2: wdata[95:64] <= in_data;
        ADDR_WDATA3: wdata[127:96] <= in_data;
        default: wdata <= wdata;
      endcase
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      frame_error <= 1'b0;
      overrun <= 1'b0;
    end else begin
      if (frame_broken) begin
        frame_error <= 1'b1;
      end else if (clear_write & in_data[8]) begin
        frame_error <= 1'b0;
      end
      if (command_write & cmd_busy) begin
        overrun <= 1'b1;
      end else if (clear_write & in_data[9]) begin
        overrun <= 1'b0;
      end
    end
  end

  // COMMAND HANDSHAKE
  // The request waits for a low acknowledge, because a ring reset can end
  // a command whose acknowledge has not yet fallen in the core.
  always @(posedge clk) begin
    if (rst) begin
      cmd_busy <= 1'b0;
      cmd_req <= 1'b0;
      cmd_acked <= 1'b0;
      rdata <= 32'd0;
    end else if (command_issue) begin
      cmd_busy <= 1'b1;
    end else if (cmd_req) begin
      if (ack_seen) begin
        cmd_req <= 1'b0;
        cmd_acked <= 1'b1;
        if (cmd_op == OP_READ_CORE) begin
          rdata <= cmd_read_data;
        end
      end
    end else if (cmd_acked) begin
      if (~ack_seen) begin
        cmd_acked <= 1'b0;
        cmd_busy <= 1'b0;
      end
    end else if (cmd_busy & ~ack_seen) begin
      cmd_req <= 1'b1;
    end
  end

  // Held command fields have no reset, so that a ring reset cannot change
  // them under a request that the core has already seen.
  always @(posedge clk) begin
    if (command_issue) begin
      cmd_op <= in_data[31:28];
      cmd_operand <= in_data[15:0];
      cmd_data <= wdata;
    end
  end

  // READ MUX
  wire [31:0] status_word = {22'd0, overrun, frame_error, core_status, cmd_busy};
  reg  [31:0] read_value;

  always @(*) begin
    case (serve_address)
      ADDR_ID:     read_value = 32'hB0D7_0000 + ENGINES;
      ADDR_STATUS: read_value = status_word;
      ADDR_WDATA0: read_value = wdata[31:0];
      ADDR_WDATA1: read_value = wdata[63:32];
      ADDR_WDATA2: read_value = wdata[95:64];
      ADDR_WDATA3: read_value = wdata[127:96];
      ADDR_RDATA:  read_value = rdata;
      default:     read_value = 32'd0;
    endcase
  end

  // OUTPUT STAGE
  always @(posedge clk) begin
    if (rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= in_valid;
    end
  end

  always @(posedge clk) begin
    if (frame_ours) begin
      ring_out_data <= {in_data[31], 1'b1, in_data[29:0]};
    end else if (frame_passing) begin
      ring_out_data <= {in_data[31:30], header_hop - 6'd1, in_data[23:0]};
    end else if (serve_read & in_is_data) begin
      ring_out_data <= read_value;
    end else begin
      ring_out_data <= in_data;
    end
  end

endmodule
