// Compaction: moves the bytes of an item to the front, in order
//
// The item is laid out at its largest, every header present and every group
// value in map order, and each byte that is sent carries its distance to the
// front. Level k moves a byte by 2^k when bit k of its distance is set. The
// distances never decrease along the item, so two bytes never meet at one
// place, and places that no byte reaches are zero.
module pcc_compact
  import pcc_pkg::*;
#(
  localparam int MAP_BITS = 2 * GROUPS,
  localparam int ITEM_BYTES = RUN_RECORD_BYTES + 2 * MARKER_BYTES + MAP_BYTES + TAG_BYTES + MAP_BITS,
  localparam int SHIFT_BITS = $clog2(ITEM_BYTES),
  localparam int LENGTH_BITS = $clog2(ITEM_BYTES + 1)
)
(
  input  logic                            clock,
  input  logic                            reset_n,

  input  logic                            pack_run,
  input  logic                            pack_mark_apply,
  input  logic                            pack_mark_second,
  input  logic                            pack_single,
  input  logic                            pack_record,
  input  logic                            pack_pad,
  input  logic [31:0]                     pack_count,
  input  logic [31:0]                     pack_stamp,
  input  logic [MAP_BITS-1:0]             pack_map,
  input  logic [MAP_BITS*GROUP_BITS-1:0]  pack_value,
  input  logic [SHIFT_BITS-1:0]           pack_apply_shift,
  input  logic [SHIFT_BITS-1:0]           pack_second_shift,
  input  logic [SHIFT_BITS-1:0]           pack_record_shift,
  input  logic [MAP_BITS*SHIFT_BITS-1:0]  pack_value_shift,
  input  logic [LENGTH_BITS-1:0]          pack_length,

  output logic [ITEM_BYTES*8-1:0]         compact_data,
  output logic [LENGTH_BITS-1:0]          compact_length,
  output logic                            compact_pad
);

  localparam int APPLY_BASE = RUN_RECORD_BYTES;
  localparam int SECOND_BASE = APPLY_BASE + MARKER_BYTES;
  localparam int RECORD_BASE = SECOND_BASE + MARKER_BYTES;
  localparam int VALUE_BASE = RECORD_BASE + MAP_BYTES + TAG_BYTES;

  logic [MAP_BYTES*8-1:0] map_bytes;
  logic [7:0]             moved [ITEM_BYTES];

  assign map_bytes = (MAP_BYTES*8)'(pack_map);

  for (genvar k = 0; k < SHIFT_BITS; k++) begin : g_level
    logic [7:0]            data [ITEM_BYTES];
    logic                  sent [ITEM_BYTES];
    logic [SHIFT_BITS-1:0] shift [ITEM_BYTES];

    if (k == 0) begin : g_layout
      // item at its largest
      always_comb begin
        for (int j = 0; j < ITEM_BYTES; j++) begin
          data[j] = '0;
          sent[j] = 1'b0;
          shift[j] = '0;
        end

        for (int j = 0; j < TAG_BYTES; j++) begin
          data[MAP_BYTES + j] = pack_count[8*j +: 8];
          sent[MAP_BYTES + j] = pack_run;
        end

        data[APPLY_BASE + MARKER_BYTES - 1] = MARK_APPLY;
        sent[APPLY_BASE + MARKER_BYTES - 1] = pack_mark_apply;
        shift[APPLY_BASE + MARKER_BYTES - 1] = pack_apply_shift;

        data[SECOND_BASE + MARKER_BYTES - 1] = pack_single ? MARK_SINGLE : MARK_APPLY_MID;
        sent[SECOND_BASE + MARKER_BYTES - 1] = pack_mark_second;
        shift[SECOND_BASE + MARKER_BYTES - 1] = pack_second_shift;

        for (int j = 0; j < MAP_BYTES; j++) begin
          data[RECORD_BASE + j] = map_bytes[8*j +: 8];
          sent[RECORD_BASE + j] = pack_record;
          shift[RECORD_BASE + j] = pack_record_shift;
        end
        for (int j = 0; j < TAG_BYTES; j++) begin
          data[RECORD_BASE + MAP_BYTES + j] = pack_stamp[8*j +: 8];
          sent[RECORD_BASE + MAP_BYTES + j] = pack_record;
          shift[RECORD_BASE + MAP_BYTES + j] = pack_record_shift;
        end

        for (int v = 0; v < MAP_BITS; v++) begin
          data[VALUE_BASE + v] = pack_value[v*GROUP_BITS +: GROUP_BITS];
          sent[VALUE_BASE + v] = pack_map[v];
          shift[VALUE_BASE + v] = pack_value_shift[v*SHIFT_BITS +: SHIFT_BITS];
        end
      end
    end else begin : g_move
      // move by 2^(k-1) where that distance bit is set
      localparam int STEP = 1 << (k - 1);
      logic stay [ITEM_BYTES];
      logic move [ITEM_BYTES];

      always_comb begin
        for (int j = 0; j < ITEM_BYTES; j++) begin
          stay[j] = g_level[k-1].sent[j] && !g_level[k-1].shift[j][k-1];
          move[j] = 1'b0;
          if (j + STEP < ITEM_BYTES) begin
            move[j] = g_level[k-1].sent[j + STEP] && g_level[k-1].shift[j + STEP][k-1];
          end
        end
      end

      always_comb begin
        for (int j = 0; j < ITEM_BYTES; j++) begin
          data[j] = stay[j] ? g_level[k-1].data[j] : '0;
          shift[j] = stay[j] ? g_level[k-1].shift[j] : '0;
          sent[j] = stay[j] || move[j];
          if (j + STEP < ITEM_BYTES) begin
            data[j] = data[j] | (move[j] ? g_level[k-1].data[j + STEP] : '0);
            shift[j] = shift[j] | (move[j] ? g_level[k-1].shift[j + STEP] : '0);
          end
        end
      end
    end
  end

  // last level moves data only
  localparam int LAST = SHIFT_BITS - 1;
  localparam int LAST_STEP = 1 << LAST;

  always_comb begin
    for (int j = 0; j < ITEM_BYTES; j++) begin
      moved[j] = (g_level[LAST].sent[j] && !g_level[LAST].shift[j][LAST]) ? g_level[LAST].data[j] : '0;
      if (j + LAST_STEP < ITEM_BYTES) begin
        if (g_level[LAST].sent[j + LAST_STEP] && g_level[LAST].shift[j + LAST_STEP][LAST]) begin
          moved[j] = g_level[LAST].data[j + LAST_STEP];
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int j = 0; j < ITEM_BYTES; j++) begin
      compact_data[8*j +: 8] <= moved[j];
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      compact_length <= '0;
      compact_pad <= 1'b0;
    end else begin
      compact_length <= pack_length;
      compact_pad <= pack_pad;
    end
  end

endmodule
