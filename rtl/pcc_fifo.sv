// Lane FIFO in eight register files side by side, one 512-bit word per
// address, written straight from the lane on the top's pclk2. On pclk4 the
// read side keeps a two-word prefetch full on its own: it reads as soon as a
// word is present and the prefetch has room, counting the word that the
// merger pops in this cycle, so one lane alone drains at one word per pclk4
// cycle. A read lands in the prefetch on the second pclk4 edge after it is
// issued.
module pcc_fifo
  import pcc_pkg::*;
(
  // write side, top pclk2
  input  logic                    clock_write,
  input  logic                    reset_write_n,
  input  logic                    fifo_valid,
  input  logic [WORD_BITS-1:0]    fifo_data,
  output logic                    fifo_ready,
  output logic [FIFO_ADDR_BITS:0] write_pointer,

  // read side, pclk4
  input  logic                    clock_read,
  input  logic                    reset_read_n,
  input  logic                    scan_en,
  output logic                    head_valid,
  output logic [WORD_BITS-1:0]    head_data,
  input  logic                    head_pop,
  output logic [FIFO_ADDR_BITS:0] read_pointer
);

  localparam int POINTER_BITS = FIFO_ADDR_BITS + 1;
  localparam int COLUMN_BITS = WORD_BITS / SRAMS_PER_LANE;

  logic [POINTER_BITS-1:0] write_next;
  logic [POINTER_BITS-1:0] used_next;
  logic                    word_present;
  logic                    issue;
  logic                    read_in_flight;
  logic                    second_valid;
  logic                    load_head;
  logic                    load_second;

  // write pointer and room for two words
  assign write_next = write_pointer + POINTER_BITS'(fifo_valid);
  assign used_next = write_next - read_pointer;

  always_ff @(posedge clock_write) begin
    if (!reset_write_n) begin
      write_pointer <= '0;
      fifo_ready <= 1'b0;
    end else begin
      write_pointer <= write_next;
      fifo_ready <= used_next <= POINTER_BITS'(FIFO_WORDS - 2);
    end
  end

  // read issue
  assign word_present = write_pointer != read_pointer;
  assign issue = word_present && (head_pop || (!second_valid && !(head_valid && read_in_flight)));

  // prefetch control
  assign load_head = (read_in_flight && (!head_valid || (head_pop && !second_valid))) || (head_pop && second_valid);
  assign load_second = read_in_flight && head_valid && !head_pop;

  always_ff @(posedge clock_read) begin
    if (!reset_read_n) begin
      read_pointer <= '0;
      read_in_flight <= 1'b0;
      head_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      read_pointer <= read_pointer + POINTER_BITS'(issue);
      read_in_flight <= issue;
      head_valid <= read_in_flight || second_valid || (head_valid && !head_pop);
      second_valid <= (second_valid && !head_pop) || load_second;
    end
  end

  // one SRAM and its share of the prefetch per column
  for (genvar column = 0; column < SRAMS_PER_LANE; column++) begin : g_column
    logic [COLUMN_BITS-1:0] read_data;
    logic [COLUMN_BITS-1:0] head_part;
    logic [COLUMN_BITS-1:0] second_data;
    logic                   head_clock;
    logic                   second_clock;

    pcc_sram_128x64 u_sram (
      .write_clock   (clock_write),
      .write_enable  (fifo_valid),
      .write_address (write_pointer[FIFO_ADDR_BITS-1:0]),
      .write_data    (fifo_data[column*COLUMN_BITS +: COLUMN_BITS]),
      .read_clock    (clock_read),
      .read_enable   (issue),
      .read_address  (read_pointer[FIFO_ADDR_BITS-1:0]),
      .read_data     (read_data)
    );

    pcc_clock_gate u_head_gate (
      .clock       (clock_read),
      .enable      (load_head),
      .test_enable (scan_en),
      .gated_clock (head_clock)
    );

    pcc_clock_gate u_second_gate (
      .clock       (clock_read),
      .enable      (load_second),
      .test_enable (scan_en),
      .gated_clock (second_clock)
    );

    always_ff @(posedge head_clock) begin
      head_part <= second_valid ? second_data : read_data;
    end

    always_ff @(posedge second_clock) begin
      second_data <= read_data;
    end

    assign head_data[column*COLUMN_BITS +: COLUMN_BITS] = head_part;
  end

endmodule
