// Stall to the array. Each lane's fill is formed and compared in registers
// beside its FIFO, and the spine ORs the results into the stall register,
// three pclk stages after a FIFO write. The stall rises when an enabled lane
// asks and falls when every lane is below the release level with its queue
// under QUEUE_STALL. It is high from the reset synchronizer's output until
// the pclk logic has left reset.
module pcc_stall
  import pcc_pkg::*;
(
  input  logic                                clock_probe,
  input  logic                                clock_write,
  input  logic                                reset_sync_n,
  input  logic                                reset_probe_n,
  input  logic [LANES*(FIFO_ADDR_BITS+1)-1:0] write_pointer,
  input  logic [LANES-1:0]                    fifo_valid,
  input  logic [LANES*(FIFO_ADDR_BITS+1)-1:0] read_pointer,
  input  logic [LANES*QUEUE_COUNT_BITS-1:0]   queue_count,
  input  logic [LANES-1:0]                    lane_enable,
  input  logic [FILL_BITS-1:0]                threshold,
  input  logic [FILL_BITS-1:0]                release_level,
  output logic                                stall
);

  localparam int POINTER_BITS = FIFO_ADDR_BITS + 1;

  logic [LANES-1:0] lane_ask;
  logic [LANES-1:0] lane_quiet;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [QUEUE_COUNT_BITS-1:0] queue_words;
    logic [POINTER_BITS-1:0]     write_level;
    logic [POINTER_BITS-1:0]     fill;
    logic                        queue_high;

    // Queue count and the write pointer after this edge's write, both taken
    // on the lane's clock. The sums stay exact modulo the pointer range,
    // because a fill never exceeds FIFO_WORDS plus the queue depth.
    always_ff @(posedge clock_write) begin
      queue_words <= queue_count[lane*QUEUE_COUNT_BITS +: QUEUE_COUNT_BITS];
      write_level <= write_pointer[lane*POINTER_BITS +: POINTER_BITS] + POINTER_BITS'(fifo_valid[lane]) + POINTER_BITS'(queue_count[lane*QUEUE_COUNT_BITS +: QUEUE_COUNT_BITS]);
    end

    // fill
    always_ff @(posedge clock_probe) begin
      fill <= write_level - read_pointer[lane*POINTER_BITS +: POINTER_BITS];
    end

    // compare
    assign queue_high = queue_words >= QUEUE_COUNT_BITS'(QUEUE_STALL);

    always_ff @(posedge clock_probe) begin
      lane_ask[lane] <= lane_enable[lane] && ((FILL_BITS'(fill) >= threshold) || queue_high);
      lane_quiet[lane] <= (FILL_BITS'(fill) < release_level) && !queue_high;
    end
  end

  // stall register
  always_ff @(posedge clock_probe) begin
    stall <= !(reset_sync_n && reset_probe_n) || (|lane_ask) || (stall && !(&lane_quiet));
  end

endmodule
