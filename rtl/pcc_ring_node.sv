// Configuration ring node, one frame register between ring_in and ring_out.
// It takes a frame only while that register is empty, so a frame needs two
// cycles at best. We hold a request whose hop is 0 for one more cycle, in
// which the register file beside the node performs it, and send the response
// in its place. Other requests leave with the hop decreased by one, and
// responses and reserved frames leave unchanged.
module pcc_ring_node (
  input  logic        clock,
  input  logic        reset_n,

  // ring
  input  logic        in_valid,
  input  logic [31:0] in_data,
  output logic        in_ready,
  output logic        out_valid,
  output logic [31:0] out_data,
  input  logic        out_ready,

  // register access
  output logic        access_valid,
  output logic        access_write,
  output logic [6:0]  access_address,
  output logic [15:0] access_data,
  input  logic [1:0]  access_status,
  input  logic [15:0] access_result
);

  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_RESPONSE = 2'd2;

  logic [31:0] frame;
  logic        answering;
  logic [2:0]  in_hop;
  logic        in_request;
  logic        take;
  logic        answer_next;
  logic        valid_next;

  // incoming frame
  assign in_hop = in_data[31:29];
  assign in_request = (in_data[28:27] == OP_WRITE) || (in_data[28:27] == OP_READ);
  assign take = in_valid && in_ready;

  // slot state
  assign answer_next = take && in_request && (in_hop == 3'd0);
  assign valid_next = (take && !answer_next) || answering || (out_valid && !out_ready);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      in_ready <= 1'b0;
      answering <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      in_ready <= !answer_next && !valid_next;
      answering <= answer_next;
      out_valid <= valid_next;
    end
  end

  // frame register
  always_ff @(posedge clock) begin
    if (answering)
      frame <= {frame[31:29], OP_RESPONSE, frame[26:20], access_status, 2'b00, access_result};
    else if (take && in_request && (in_hop != 3'd0))
      frame <= {in_hop - 3'd1, in_data[28:0]};
    else if (take)
      frame <= in_data;
  end

  assign out_data = frame;

  // access to the register file
  assign access_valid = answering;
  assign access_write = frame[28:27] == OP_WRITE;
  assign access_address = frame[26:20];
  assign access_data = frame[15:0];

endmodule
