// Output queue: holds completed words until the top's FIFO takes them
//
// The aligner delivers up to two words per pclk2 cycle, which land in two
// consecutive entries of a circular buffer, and one word per cycle leaves
// for the FIFO while it has room. Every entry has its own clock gate. Two
// consecutive entries differ in parity except across the wrap of an odd
// depth, so even and odd entries each take one shared bus, and only entry 0
// of an odd depth has a bus of its own.
module pcc_lane_queue
  import pcc_pkg::*;
(
  input  logic                         clock,
  input  logic                         reset_n,
  input  logic                         scan_en,

  input  logic [1:0]                   align_count,
  input  logic [WORD_BITS-1:0]         align_word0,
  input  logic [WORD_BITS-1:0]         align_word1,

  output logic                         fifo_valid,
  output logic [WORD_BITS-1:0]         fifo_data,
  input  logic                         fifo_ready,
  output logic [QUEUE_COUNT_BITS-1:0]  queue_count,
  output logic                         queue_overflow
);

  localparam int INDEX_BITS = $clog2(QUEUE_WORDS);
  localparam logic [INDEX_BITS-1:0] LAST = INDEX_BITS'(QUEUE_WORDS - 1);

  logic [INDEX_BITS-1:0]       write_index;
  logic [INDEX_BITS-1:0]       write_next;
  logic [QUEUE_WORDS-1:0]      read_hot;
  logic [QUEUE_COUNT_BITS-1:0] count;
  logic                        read;
  logic [QUEUE_COUNT_BITS-1:0] room;
  logic [1:0]                  stored;

  logic [WORD_BITS-1:0] bus_even;
  logic [WORD_BITS-1:0] bus_odd;
  logic [WORD_BITS-1:0] bus_first;
  logic [QUEUE_WORDS-1:0] entry_enable;
  logic [QUEUE_WORDS-1:0] entry_clock;
  logic [WORD_BITS-1:0] entry [QUEUE_WORDS];
  logic [WORD_BITS-1:0] head;

  // space and words taken
  assign read = fifo_ready && (count != '0);
  assign room = QUEUE_COUNT_BITS'(QUEUE_WORDS) - count + QUEUE_COUNT_BITS'(read);
  assign stored = (QUEUE_COUNT_BITS'(align_count) > room) ? 2'(room) : align_count;
  assign write_next = (write_index == LAST) ? '0 : write_index + 1'b1;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      write_index <= '0;
      read_hot <= QUEUE_WORDS'(1);
      count <= '0;
      fifo_valid <= 1'b0;
      queue_overflow <= 1'b0;
    end else begin
      if (stored == 2'd1) begin
        write_index <= write_next;
      end else if (stored == 2'd2) begin
        write_index <= (write_next == LAST) ? '0 : write_next + 1'b1;
      end
      if (read) begin
        read_hot <= {read_hot[QUEUE_WORDS-2:0], read_hot[QUEUE_WORDS-1]};
      end
      count <= count + QUEUE_COUNT_BITS'(stored) - QUEUE_COUNT_BITS'(read);
      fifo_valid <= read;
      queue_overflow <= align_count != stored;
    end
  end

  assign queue_count = count;

  // write buses
  assign bus_even = write_index[0] ? align_word1 : align_word0;
  assign bus_odd = write_index[0] ? align_word0 : align_word1;
  assign bus_first = (write_index == LAST) ? align_word1 : align_word0;

  // entries
  for (genvar p = 0; p < QUEUE_WORDS; p++) begin : g_entry
    assign entry_enable[p] = (stored != 2'd0 && write_index == INDEX_BITS'(p)) || (stored == 2'd2 && write_next == INDEX_BITS'(p));

    pcc_clock_gate u_gate (
      .clock       (clock),
      .enable      (entry_enable[p]),
      .test_enable (scan_en),
      .gated_clock (entry_clock[p])
    );

    logic [WORD_BITS-1:0] word;

    if (p == 0 && QUEUE_WORDS % 2 == 1) begin : g_first
      always_ff @(posedge entry_clock[p]) begin
        word <= bus_first;
      end
    end else if (p % 2 == 0) begin : g_even
      always_ff @(posedge entry_clock[p]) begin
        word <= bus_even;
      end
    end else begin : g_odd
      always_ff @(posedge entry_clock[p]) begin
        word <= bus_odd;
      end
    end

    assign entry[p] = word;
  end

  // word to the FIFO, read with a one-hot pointer
  always_comb begin
    head = '0;
    for (int p = 0; p < QUEUE_WORDS; p++) begin
      head = head | (entry[p] & {WORD_BITS{read_hot[p]}});
    end
  end

  always_ff @(posedge clock) begin
    fifo_data <= head;
  end

endmodule
