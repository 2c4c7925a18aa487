// Aligner: appends each item to the stream and completes 512-bit words
//
// The residue holds the bytes of the word in progress. Each item is shifted
// to the residue length and merged with it into a three-word window, and up
// to two complete words leave per cycle. A flush pads the window to the end
// of a word. When that completes a third word, the word is kept in the
// residue as full (length 64) and leaves in the next cycle, ahead of the next
// item, which then starts a new word.
module pcc_align
  import pcc_pkg::*;
#(
  localparam int MAP_BITS = 2 * GROUPS,
  localparam int ITEM_BYTES = RUN_RECORD_BYTES + 2 * MARKER_BYTES + MAP_BYTES + TAG_BYTES + MAP_BITS,
  localparam int LENGTH_BITS = $clog2(ITEM_BYTES + 1)
)
(
  input  logic                     clock,
  input  logic                     reset_n,

  input  logic [ITEM_BYTES*8-1:0]  compact_data,
  input  logic [LENGTH_BITS-1:0]   compact_length,
  input  logic                     compact_pad,

  output logic [1:0]               align_count,
  output logic [WORD_BITS-1:0]     align_word0,
  output logic [WORD_BITS-1:0]     align_word1
);

  localparam int WINDOW_WORDS = 3;
  localparam int WINDOW_BITS = WINDOW_WORDS * WORD_BITS;
  localparam int OFFSET_BITS = $clog2(WORD_BYTES + 1);
  localparam int END_BITS = 9;

  logic [WORD_BITS-1:0]   residue;
  logic [OFFSET_BITS-1:0] residue_length;
  logic [WORD_BITS-1:0]   residue_keep;
  logic [WINDOW_BITS-1:0] placed [OFFSET_BITS+1];
  logic [WINDOW_BITS-1:0] window;

  logic [END_BITS-1:0] end_offset;
  logic [END_BITS-1:0] pad_end;
  logic                pad_now;
  logic [2:0]          complete;
  logic [1:0]          out_count;

  // item at the residue length
  always_comb begin
    placed[0] = WINDOW_BITS'(compact_data);
    for (int k = 0; k < OFFSET_BITS; k++) begin
      placed[k+1] = residue_length[k] ? placed[k] << (8 << k) : placed[k];
    end
  end

  always_comb begin
    for (int b = 0; b < WORD_BYTES; b++) begin
      residue_keep[8*b +: 8] = (OFFSET_BITS'(b) < residue_length) ? 8'hFF : 8'h00;
    end
  end

  assign window = placed[OFFSET_BITS] | WINDOW_BITS'(residue & residue_keep);

  // Words completed. An item holds at most two markers, because applies are
  // many cycles apart, so an item and its pad end within the window even
  // from a full residue.
  assign end_offset = END_BITS'(residue_length) + END_BITS'(compact_length);
  assign pad_now = compact_pad && (end_offset[5:0] != 6'd0);
  assign pad_end = end_offset + END_BITS'(MARKER_BYTES + WORD_BYTES - 1);
  assign complete = pad_now ? 3'(pad_end >> 6) : 3'(end_offset >> 6);
  assign out_count = (complete >= 3'd2) ? 2'd2 : complete[1:0];

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      residue_length <= '0;
      align_count <= '0;
    end else begin
      if (complete >= 3'd3) begin
        residue_length <= OFFSET_BITS'(WORD_BYTES);
      end else if (pad_now) begin
        residue_length <= '0;
      end else begin
        residue_length <= OFFSET_BITS'(end_offset - END_BITS'(WORD_BYTES * out_count));
      end
      align_count <= out_count;
    end
  end

  always_ff @(posedge clock) begin
    residue <= window[WORD_BITS*out_count +: WORD_BITS];
    align_word0 <= window[0 +: WORD_BITS];
    align_word1 <= window[WORD_BITS +: WORD_BITS];
  end

endmodule
