// Packer: record headers, run count and compaction steering for one item
//
// An item can hold, in stream order, a run record, an apply marker (0x01), a
// second marker (0x02, or 0x03 ahead of a single-sample record), one data
// record and a flush. The packer decides which of these are sent and folds
// idle windows into the run count. For the compaction it counts the clear map
// bits ahead of every group value, within chunks of sixteen slots and over
// the chunks, seeded with the header gap; the last level of that prefix is
// left to the compaction.
module pcc_packer
  import pcc_pkg::*;
#(
  localparam int MAP_BITS = 2 * GROUPS,
  localparam int ITEM_BYTES = RUN_RECORD_BYTES + 2 * MARKER_BYTES + MAP_BYTES + TAG_BYTES + MAP_BITS,
  localparam int SHIFT_BITS = $clog2(ITEM_BYTES),
  localparam int CHUNK_SLOTS = 16,
  localparam int SAMPLE_CHUNKS = (GROUPS + CHUNK_SLOTS - 1) / CHUNK_SLOTS,
  localparam int CHUNKS = 2 * SAMPLE_CHUNKS,
  localparam int TAIL = GROUPS - (SAMPLE_CHUNKS - 1) * CHUNK_SLOTS
)
(
  input  logic                            clock,
  input  logic                            reset_n,

  input  logic                            item_window,
  input  logic                            item_single,
  input  logic                            item_forced,
  input  logic                            item_mark_apply,
  input  logic                            item_mark_mid,
  input  logic                            item_apply,
  input  logic                            item_pad,
  input  logic                            item_changed,
  input  logic [31:0]                     item_stamp,
  input  logic [MAP_BITS-1:0]             item_toggle,
  input  logic [MAP_BITS*GROUP_BITS-1:0]  item_value,

  output logic                            pack_run,
  output logic                            pack_mark_apply,
  output logic                            pack_mark_second,
  output logic                            pack_single,
  output logic                            pack_record,
  output logic                            pack_pad,
  output logic [31:0]                     pack_count,
  output logic [31:0]                     pack_stamp,
  output logic [MAP_BITS-1:0]             pack_map,
  output logic [MAP_BITS*GROUP_BITS-1:0]  pack_value,
  output logic [(CHUNKS-1)*SHIFT_BITS-1:0] pack_chunk_part,
  output logic [MAP_BITS*4-1:0]           pack_local_zeros
);

  localparam int CHUNK_LEVELS = $clog2(CHUNKS);
  localparam int SLOT_LEVELS = $clog2(CHUNK_SLOTS);
  localparam logic [31:0] RUN_LIMIT = 32'hFFFF_FFFF;

  // first map bit and size of a chunk
  function automatic int chunk_first(int c);
    return (c / SAMPLE_CHUNKS) * GROUPS + (c % SAMPLE_CHUNKS) * CHUNK_SLOTS;
  endfunction

  function automatic int chunk_size(int c);
    return (c % SAMPLE_CHUNKS == SAMPLE_CHUNKS - 1) ? TAIL : CHUNK_SLOTS;
  endfunction

  function automatic int chunk_of(int v);
    return (v / GROUPS) * SAMPLE_CHUNKS + (v % GROUPS) / CHUNK_SLOTS;
  endfunction

  function automatic int slot_of(int v);
    return (v % GROUPS) % CHUNK_SLOTS;
  endfunction

  // Counts are registered at the width their largest value needs, so no
  // register bit is constant. Slot k of a chunk has at most k clear bits
  // ahead of it, and the compaction takes the first two slots from the map
  // itself. Prefix element c covers the elements from c with its low levels
  // cleared, up to c.
  function automatic int local_width(int k);
    return (k < 2) ? 0 : $clog2(k + 1);
  endfunction

  function automatic int part_width(int c);
    int largest;
    largest = 0;
    for (int e = (c >> (CHUNK_LEVELS - 1)) << (CHUNK_LEVELS - 1); e <= c; e++) begin
      largest += (e == 0) ? RUN_RECORD_BYTES + 2 * MARKER_BYTES : chunk_size(e - 1);
    end
    return $clog2(largest + 1);
  endfunction

  logic [GROUPS-1:0] map_first;
  logic [GROUPS-1:0] map_second;
  logic [MAP_BITS-1:0] map;
  logic changed;
  logic idle;
  logic record;
  logic second_on;

  logic [31:0] run_count;
  logic [31:0] run_total;
  logic run_pending;
  logic run_last;
  logic run_full;
  logic run_send;

  logic [SHIFT_BITS-1:0] apply_shift;
  logic [SHIFT_BITS-1:0] second_shift;
  logic [SHIFT_BITS-1:0] record_shift;

  logic [4:0] slot_scan [SLOT_LEVELS+1][CHUNKS][CHUNK_SLOTS];
  logic [4:0] chunk_zeros [CHUNKS];
  logic [SHIFT_BITS-1:0] chunk_scan [CHUNK_LEVELS][CHUNKS];

  // toggle map
  assign map_first = (item_single || item_forced) ? '1 : item_toggle[GROUPS-1:0];
  assign map_second = item_forced ? '1 : (item_single ? '0 : item_toggle[MAP_BITS-1:GROUPS]);
  assign map = {map_second, map_first};
  assign changed = item_forced || item_changed;
  assign idle = item_window && !changed;
  assign record = (item_window && changed) || item_single;
  assign second_on = item_mark_mid || item_single;

  // Idle run. Whether the count is nonzero and whether it is one below the
  // limit are kept in registers of their own, to keep the 32-bit compares
  // off the path to the compaction distances.
  assign run_total = run_count + 32'(idle);
  assign run_full = idle && run_last;
  assign run_send = run_full || ((run_pending || idle) && (record || item_pad || item_apply));

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      run_count <= '0;
      run_pending <= 1'b0;
      run_last <= 1'b0;
    end else begin
      run_count <= run_send ? '0 : run_total;
      run_pending <= !run_send && (run_pending || idle);
      run_last <= !run_send && (run_total == RUN_LIMIT - 32'd1);
    end
  end

  // header gaps, again in the compaction from the registered flags
  assign apply_shift = run_send ? '0 : SHIFT_BITS'(RUN_RECORD_BYTES);
  assign second_shift = apply_shift + (item_mark_apply ? '0 : SHIFT_BITS'(MARKER_BYTES));
  assign record_shift = second_shift + (second_on ? '0 : SHIFT_BITS'(MARKER_BYTES));

  // clear map bits, prefix within each chunk
  always_comb begin
    for (int c = 0; c < CHUNKS; c++) begin
      for (int k = 0; k < CHUNK_SLOTS; k++) begin
        slot_scan[0][c][k] = (k < chunk_size(c)) ? 5'(!map[chunk_first(c) + k]) : '0;
      end
      for (int l = 0; l < SLOT_LEVELS; l++) begin
        for (int k = 0; k < CHUNK_SLOTS; k++) begin
          if (((k >> l) & 1) == 1) begin
            slot_scan[l+1][c][k] = slot_scan[l][c][k] + slot_scan[l][c][((k >> l) << l) - 1];
          end else begin
            slot_scan[l+1][c][k] = slot_scan[l][c][k];
          end
        end
      end
      chunk_zeros[c] = slot_scan[SLOT_LEVELS][c][CHUNK_SLOTS-1];
    end
  end

  // Prefix over the chunks, seeded with the header gap: element c ends up
  // with the gap plus the clear bits of all chunks before chunk c.
  always_comb begin
    chunk_scan[0][0] = record_shift;
    for (int c = 1; c < CHUNKS; c++) begin
      chunk_scan[0][c] = SHIFT_BITS'(chunk_zeros[c-1]);
    end
    for (int l = 0; l < CHUNK_LEVELS - 1; l++) begin
      for (int c = 0; c < CHUNKS; c++) begin
        if (((c >> l) & 1) == 1) begin
          chunk_scan[l+1][c] = chunk_scan[l][c] + chunk_scan[l][((c >> l) << l) - 1];
        end else begin
          chunk_scan[l+1][c] = chunk_scan[l][c];
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      pack_run <= 1'b0;
      pack_mark_apply <= 1'b0;
      pack_mark_second <= 1'b0;
      pack_record <= 1'b0;
      pack_pad <= 1'b0;
      pack_map <= '0;
    end else begin
      pack_run <= run_send;
      pack_mark_apply <= item_mark_apply;
      pack_mark_second <= second_on;
      pack_record <= record;
      pack_pad <= item_pad;
      pack_map <= record ? map : '0;
    end
  end

  always_ff @(posedge clock) begin
    pack_single <= item_single;
    pack_count <= run_total;
    pack_stamp <= item_stamp;
    pack_value <= item_value;
  end

  // chunk prefix without its last level
  for (genvar c = 1; c < CHUNKS; c++) begin : g_part
    localparam int WIDTH = part_width(c);
    logic [WIDTH-1:0] part;

    always_ff @(posedge clock) begin
      part <= WIDTH'(chunk_scan[CHUNK_LEVELS-1][c]);
    end

    assign pack_chunk_part[(c-1)*SHIFT_BITS +: SHIFT_BITS] = SHIFT_BITS'(part);
  end

  // clear bits ahead of each slot within its chunk
  for (genvar v = 0; v < MAP_BITS; v++) begin : g_local
    localparam int WIDTH = local_width(slot_of(v));

    if (WIDTH > 0) begin : g_count
      logic [WIDTH-1:0] count;

      always_ff @(posedge clock) begin
        count <= WIDTH'(slot_scan[SLOT_LEVELS][chunk_of(v)][slot_of(v) - 1]);
      end

      assign pack_local_zeros[4*v +: 4] = 4'(count);
    end else begin : g_none
      assign pack_local_zeros[4*v +: 4] = '0;
    end
  end

endmodule
