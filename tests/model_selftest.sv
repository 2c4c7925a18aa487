// Self-test of the reference model against words worked out apart from it
module model_selftest;
  import pcc_pkg::*;
  import pcc_model_pkg::*;

  pcc_model model;
  probe_sample_t probe;
  int errors;
  int checked;

  function automatic void set_group(int lane, int group, bit [7:0] value);
    probe[LANE_NETS*lane + GROUP_BITS*group +: GROUP_BITS] = value;
  endfunction

  function automatic void selects_with(int slot, int group, output select_t selects [GROUPS]);
    foreach (selects[index])
      selects[index] = select_t'(index);
    selects[slot] = select_t'(group);
  endfunction

  // One expected word per line: lane, number, 64 bytes (HH or HH*N).
  task automatic check_file(string path);
    int file;
    string line;
    word_t made [LANES][$];
    file = $fopen(path, "r");
    if (file == 0) begin
      $error("cannot open %s", path);
      errors++;
      return;
    end
    foreach (made[lane])
      while (model.word_ready(lane))
        made[lane].push_back(model.pop_word(lane));
    while ($fgets(line, file) > 0) begin
      int lane;
      int number;
      int count;
      int position;
      bit [7:0] expected [$];
      string token;
      position = 0;
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n")
        continue;
      count = $sscanf(line, "%d %d", lane, number);
      if (count != 2) begin
        $error("unreadable line in %s: %s", path, line);
        errors++;
        continue;
      end
      // skip the two numbers
      for (int field = 0; field < 2; field++) begin
        while (position < line.len() && line[position] == " ")
          position++;
        while (position < line.len() && line[position] != " ")
          position++;
      end
      while (position < line.len()) begin
        int star;
        int repeat_count;
        bit [7:0] value;
        while (position < line.len() && (line[position] == " " || line[position] == "\n"))
          position++;
        if (position >= line.len())
          break;
        token = "";
        while (position < line.len() && line[position] != " " && line[position] != "\n") begin
          token = {token, string'(line[position])};
          position++;
        end
        star = -1;
        for (int k = 0; k < token.len(); k++)
          if (token[k] == "*")
            star = k;
        if (star < 0) begin
          value = 8'(token.atohex());
          repeat_count = 1;
        end else begin
          value = 8'(token.substr(0, star - 1).atohex());
          repeat_count = token.substr(star + 1, token.len() - 1).atoi();
        end
        repeat (repeat_count)
          expected.push_back(value);
      end
      if (expected.size() != WORD_BYTES) begin
        $error("lane %0d word %0d in %s has %0d bytes", lane, number, path, expected.size());
        errors++;
        continue;
      end
      checked++;
      if (number >= made[lane].size()) begin
        $error("lane %0d word %0d: the model made only %0d words", lane, number, made[lane].size());
        errors++;
        continue;
      end
      for (int k = 0; k < WORD_BYTES; k++)
        if (made[lane][number][8*k +: 8] != expected[k]) begin
          $error("lane %0d word %0d byte %0d: model %02h, expected %02h", lane, number, k,
                 made[lane][number][8*k +: 8], expected[k]);
          errors++;
        end
    end
    $fclose(file);
    foreach (made[lane, number])
      if (!(lane == 0 && number < 9) && !(lane == 1 && number < 1)) begin
        $error("lane %0d word %0d made but not expected", lane, number);
        errors++;
      end
  endtask

  // frames worked out by hand
  task automatic check_ring();
    bit [31:0] read_lane2 = 32'h6820_0000;
    bit [31:0] read_hop6 = 32'hC800_0000;
    if (ring_target(read_lane2) != 3) begin
      $error("hop 3 read answered by node %0d", ring_target(read_lane2));
      errors++;
    end
    if (ring_passed(read_hop6) != 32'h2800_0000) begin
      $error("hop 6 read left the ring as %08h", ring_passed(read_hop6));
      errors++;
    end
    if (ring_passed(32'h5000_1234) != 32'h5000_1234) begin
      $error("a response was changed on its way");
      errors++;
    end
    if (ring_response(REG_ID, ST_DONE, ID_VALUE) != 32'h1000_50CC) begin
      $error("ID response is %08h", ring_response(REG_ID, ST_DONE, ID_VALUE));
      errors++;
    end
  endtask

  initial begin
    string case_file;
    select_t selects [GROUPS];
    errors = 0;
    checked = 0;
    probe = '0;
    model = new();
    if (!$value$plusargs("case=%s", case_file))
      case_file = $sformatf("tests/cases/model_words_%0d.txt", GROUPS);

    // steps 0 to 3, lanes 0 and 1
    model.set_enable(4'b0011);
    model.take(probe);
    model.take(probe);
    set_group(0, 0, 8'h5A);
    set_group(1, 5, 8'hC3);
    model.take(probe);
    model.take(probe);

    // steps 4 to 9, lane 1 disabled
    model.set_enable(4'b0001);
    set_group(0, 1, 8'h33);
    model.take(probe);
    set_group(0, 1, 8'h34);
    set_group(0, GROUPS - 1, 8'h80);
    repeat (5)
      model.take(probe);

    // apply between windows: slot 0 takes group 2
    selects_with(0, 2, selects);
    model.apply(0, selects, 0);
    model.set_enable(4'b0011);
    set_group(1, 6, 8'h01);
    model.take(probe);
    model.take(probe);
    model.set_enable(4'b0001);
    model.flush(1);

    // step 12 held at a flush
    set_group(0, 2, 8'h11);
    model.take(probe);
    model.flush(0);

    // apply with a partner: marker 0x02
    model.take(probe);
    selects_with(0, 0, selects);
    model.apply(0, selects, 1);
    repeat (3)
      model.take(probe);
    model.flush(0);

    // apply with no partner: single-sample record, then marker 0x01
    model.take(probe);
    selects_with(1, 3, selects);
    model.apply(0, selects, 0);
    set_group(0, 3, 8'h77);
    model.take(probe);
    model.take(probe);

    // run count saturation
    model.lane[0].set_run_count(32'hFFFF_FFFE);
    repeat (4)
      model.take(probe);
    model.flush(0);

    check_file(case_file);
    check_ring();
    if (checked != 10) begin
      $error("%0d words checked, 10 expected", checked);
      errors++;
    end
    if (errors == 0)
      $display("MODEL PASS: %0d words at GROUPS = %0d", checked, GROUPS);
    else
      $display("MODEL FAIL: %0d errors", errors);
    $finish;
  end
endmodule
