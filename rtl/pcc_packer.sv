// Packer: record headers, run count and compaction steering for one item
//
// An item can hold, in stream order, a run record, an apply marker (0x01), a
// second marker (0x02, or 0x03 ahead of a single-sample record), one data
// record and a flush. The packer decides which of these are sent, folds idle
// windows into the run count, and gives every byte of the item its distance
// to the front, which is the number of absent bytes ahead of it. For group
// values that is a prefix count of clear map bits over chunks of eight slots
// of a sample, seeded with the header gap. The packer runs that prefix but
// for its last level, and gives the count within each chunk; the compaction
// adds the rest.
module pcc_packer
  import pcc_pkg::*;
#(
  localparam int MAP_BITS = 2 * GROUPS,
  localparam int ITEM_BYTES = RUN_RECORD_BYTES + 2 * MARKER_BYTES + MAP_BYTES + TAG_BYTES + MAP_BITS,
  localparam int SHIFT_BITS = $clog2(ITEM_BYTES),
  localparam int SAMPLE_CHUNKS = (GROUPS + 7) / 8,
  localparam int CHUNKS = 2 * SAMPLE_CHUNKS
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
  output logic [SHIFT_BITS-1:0]           pack_apply_shift,
  output logic [SHIFT_BITS-1:0]           pack_second_shift,
  output logic [SHIFT_BITS-1:0]           pack_record_shift,
  output logic [CHUNKS*SHIFT_BITS-1:0]    pack_chunk_part,
  output logic [MAP_BITS*3-1:0]           pack_local_zeros
);

  localparam int CHUNK_LEVELS = $clog2(CHUNKS);

  // first map bit and size of a chunk
  function automatic int chunk_first(int c);
    return (c / SAMPLE_CHUNKS) * GROUPS + (c % SAMPLE_CHUNKS) * 8;
  endfunction

  function automatic int chunk_size(int c);
    return (GROUPS - (c % SAMPLE_CHUNKS) * 8 < 8) ? GROUPS - (c % SAMPLE_CHUNKS) * 8 : 8;
  endfunction
  localparam logic [31:0] RUN_LIMIT = 32'hFFFF_FFFF;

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

  logic [3:0] chunk_zeros [CHUNKS];
  logic [2:0] local_zeros [MAP_BITS];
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

  // header gaps
  assign apply_shift = run_send ? '0 : SHIFT_BITS'(RUN_RECORD_BYTES);
  assign second_shift = apply_shift + (item_mark_apply ? '0 : SHIFT_BITS'(MARKER_BYTES));
  assign record_shift = second_shift + (second_on ? '0 : SHIFT_BITS'(MARKER_BYTES));

  // clear map bits per chunk
  always_comb begin
    for (int c = 0; c < CHUNKS; c++) begin
      chunk_zeros[c] = '0;
      for (int k = 0; k < chunk_size(c); k++) begin
        local_zeros[chunk_first(c) + k] = 3'(chunk_zeros[c]);
        chunk_zeros[c] = chunk_zeros[c] + 4'(!map[chunk_first(c) + k]);
      end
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
    pack_apply_shift <= apply_shift;
    pack_second_shift <= second_shift;
    pack_record_shift <= record_shift;
    for (int c = 0; c < CHUNKS; c++) begin
      pack_chunk_part[c*SHIFT_BITS +: SHIFT_BITS] <= chunk_scan[CHUNK_LEVELS-1][c];
    end
    for (int v = 0; v < MAP_BITS; v++) begin
      pack_local_zeros[3*v +: 3] <= local_zeros[v];
    end
  end

endmodule
