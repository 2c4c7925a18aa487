// Compaction: moves the bytes of an item to the front, in order
//
// The item is laid out at its largest, every header present and every group
// value in map order, and each byte that is sent carries its distance to the
// front. Level k moves a byte by 2^k when bit k of its distance is set. The
// distances never decrease along the item, so two bytes never meet at one
// place, and places that no byte reaches are zero. The item length is the
// largest layout less the absent bytes, the distance past the last value.
module pcc_compact
  import pcc_pkg::*;
#(
  localparam int MAP_BITS = 2 * GROUPS,
  localparam int ITEM_BYTES = RUN_RECORD_BYTES + 2 * MARKER_BYTES + MAP_BYTES + TAG_BYTES + MAP_BITS,
  localparam int SHIFT_BITS = $clog2(ITEM_BYTES),
  localparam int LENGTH_BITS = $clog2(ITEM_BYTES + 1),
  localparam int CHUNK_SLOTS = 16,
  localparam int SAMPLE_CHUNKS = (GROUPS + CHUNK_SLOTS - 1) / CHUNK_SLOTS,
  localparam int CHUNKS = 2 * SAMPLE_CHUNKS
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
  input  logic [(CHUNKS-1)*SHIFT_BITS-1:0] pack_chunk_part,
  input  logic [MAP_BITS*4-1:0]           pack_local_zeros,

  output logic [ITEM_BYTES*8-1:0]         compact_data,
  output logic [LENGTH_BITS-1:0]          compact_length,
  output logic                            compact_pad
);

  localparam int APPLY_BASE = RUN_RECORD_BYTES;
  localparam int SECOND_BASE = APPLY_BASE + MARKER_BYTES;
  localparam int RECORD_BASE = SECOND_BASE + MARKER_BYTES;
  localparam int VALUE_BASE = RECORD_BASE + MAP_BYTES + TAG_BYTES;
  localparam int CHUNK_LEVELS = $clog2(CHUNKS);
  localparam int HALF = 1 << (CHUNK_LEVELS - 1);
  localparam int LAST = SHIFT_BITS - 1;
  localparam int LAST_STEP = 1 << LAST;

  // chunk of a map bit and slot within the chunk
  function automatic int chunk_of(int v);
    return (v / GROUPS) * SAMPLE_CHUNKS + (v % GROUPS) / CHUNK_SLOTS;
  endfunction

  function automatic int slot_of(int v);
    return (v % GROUPS) % CHUNK_SLOTS;
  endfunction

  logic [MAP_BYTES*8-1:0] map_bytes;
  logic [SHIFT_BITS-1:0]  apply_shift;
  logic [SHIFT_BITS-1:0]  second_shift;
  logic [SHIFT_BITS-1:0]  record_shift;
  logic [SHIFT_BITS-1:0]  chunk_part [CHUNKS];
  logic [3:0]             local_zeros [MAP_BITS];
  logic [SHIFT_BITS-1:0]  chunk_carry [CHUNKS];
  logic [SHIFT_BITS-1:0]  value_shift [MAP_BITS];
  logic [SHIFT_BITS-1:0]  absent;
  logic [LENGTH_BITS-1:0] length;
  logic [7:0]             moved [ITEM_BYTES];

  assign map_bytes = (MAP_BYTES*8)'(pack_map);

  // header gaps
  assign apply_shift = pack_run ? '0 : SHIFT_BITS'(RUN_RECORD_BYTES);
  assign second_shift = apply_shift + (pack_mark_apply ? '0 : SHIFT_BITS'(MARKER_BYTES));
  assign record_shift = second_shift + (pack_mark_second ? '0 : SHIFT_BITS'(MARKER_BYTES));

  // clear map bits ahead of each value within its chunk
  always_comb begin
    for (int v = 0; v < MAP_BITS; v++) begin
      local_zeros[v] = pack_local_zeros[4*v +: 4];
      if (slot_of(v) == 1) begin
        local_zeros[v] = local_zeros[v] | 4'(!pack_map[v-1]);
      end
    end
  end

  // Distance of each group value: the last level of the packer's chunk
  // prefix, plus the clear bits ahead of the value within its chunk.
  always_comb begin
    chunk_part[0] = record_shift;
    for (int c = 1; c < CHUNKS; c++) begin
      chunk_part[c] = pack_chunk_part[(c-1)*SHIFT_BITS +: SHIFT_BITS];
    end
    for (int c = 0; c < CHUNKS; c++) begin
      chunk_carry[c] = (c >= HALF) ? chunk_part[HALF-1] : '0;
    end
    for (int v = 0; v < MAP_BITS; v++) begin
      value_shift[v] = chunk_part[chunk_of(v)] + chunk_carry[chunk_of(v)] + SHIFT_BITS'(local_zeros[v]);
    end
  end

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
        shift[APPLY_BASE + MARKER_BYTES - 1] = apply_shift;

        data[SECOND_BASE + MARKER_BYTES - 1] = pack_single ? MARK_SINGLE : MARK_APPLY_MID;
        sent[SECOND_BASE + MARKER_BYTES - 1] = pack_mark_second;
        shift[SECOND_BASE + MARKER_BYTES - 1] = second_shift;

        for (int j = 0; j < MAP_BYTES; j++) begin
          data[RECORD_BASE + j] = map_bytes[8*j +: 8];
          sent[RECORD_BASE + j] = pack_record;
          shift[RECORD_BASE + j] = record_shift;
        end
        for (int j = 0; j < TAG_BYTES; j++) begin
          data[RECORD_BASE + MAP_BYTES + j] = pack_stamp[8*j +: 8];
          sent[RECORD_BASE + MAP_BYTES + j] = pack_record;
          shift[RECORD_BASE + MAP_BYTES + j] = record_shift;
        end

        for (int v = 0; v < MAP_BITS; v++) begin
          data[VALUE_BASE + v] = pack_value[v*GROUP_BITS +: GROUP_BITS];
          sent[VALUE_BASE + v] = pack_map[v];
          shift[VALUE_BASE + v] = value_shift[v];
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

  // item length
  assign absent = value_shift[MAP_BITS-1] + SHIFT_BITS'(!pack_map[MAP_BITS-1]);
  assign length = pack_record ? LENGTH_BITS'(ITEM_BYTES) - LENGTH_BITS'(absent) : LENGTH_BITS'(VALUE_BASE - MAP_BYTES - TAG_BYTES) - LENGTH_BITS'(record_shift);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      compact_length <= '0;
      compact_pad <= 1'b0;
    end else begin
      compact_length <= length;
      compact_pad <= pack_pad;
    end
  end

endmodule
