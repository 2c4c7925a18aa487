// Lane stream checker: egress words against the reference model
package pcc_check_pkg;
  import pcc_pkg::*;
  import pcc_model_pkg::*;

  typedef enum int {EVENT_FLUSH, EVENT_APPLY} event_kind_e;

  localparam int MAX_HYPOTHESES = 512;

  // An apply or a flush whose sample boundary the lane chooses. It lies
  // between first and last, both sample counts of the lane.
  class lane_event;
    int id;
    event_kind_e kind;
    select_t selects [GROUPS];
    longint first;
    longint last;
    bit optional;
    bit cancelled;

    function bit covers(longint boundary);
      return !cancelled && boundary >= first && (last < 0 || boundary <= last);
    endfunction
  endclass

  class snapshot;
    longint boundary;
    pcc_lane_model state;
  endclass

  // One way the lane may have placed its events, with the model run to match
  class hypothesis;
    pcc_lane_model model;
    longint next_sample;
    bit boundary_done;
    pcc_lane_model before_events;
    lane_event assigned [$];
    longint assigned_at [$];
    bit assigned_second [$];
    snapshot snapshots [$];

    function bit has(lane_event item);
      foreach (assigned[index])
        if (assigned[index] == item)
          return 1;
      return 0;
    endfunction

  endclass

  class lane_checker;
    int index;
    lane_sample_t samples [$];
    bit [31:0] steps [$];
    longint sample_base;
    byte unsigned egress_bytes [$];
    longint egress_base;
    hypothesis hyps [$];
    lane_event events [$];
    int next_event_id;
    int errors;
    bit failed;
    bit lossy;
    longint lost_words;
    longint words_checked;
    longint marker_count [4];
    longint run_records;
    longint data_records;
    longint run_before_marker;
    bit last_was_run;
    int parse_state;
    int parse_left;
    int parse_map_bits;
    bit [MAP_BITS-1:0] parse_map;
    int parse_field;
    bit [31:0] parse_count;
    string label;

    function new(int lane_index, string epoch_label);
      hypothesis first = new();
      index = lane_index;
      label = epoch_label;
      first.model = new();
      first.next_sample = 0;
      first.boundary_done = 0;
      hyps.push_back(first);
      sample_base = 0;
      egress_base = 0;
      next_event_id = 0;
      errors = 0;
      failed = 0;
      lossy = 0;
      lost_words = 0;
      words_checked = 0;
      foreach (marker_count[kind])
        marker_count[kind] = 0;
      run_records = 0;
      data_records = 0;
      run_before_marker = 0;
      last_was_run = 0;
      parse_state = 0;
      parse_left = MAP_BYTES;
      parse_map = '0;
      parse_field = 0;
      parse_count = 0;
    endfunction

    function longint sample_count();
      return sample_base + samples.size();
    endfunction

    function longint egress_length();
      return egress_base + egress_bytes.size();
    endfunction

    // bytes that the first hypothesis has made
    function longint model_length();
      if (hyps.size() == 0)
        return egress_length();
      return hyps[0].model.length();
    endfunction

    function void fail(string message);
      errors++;
      failed = 1;
      if (errors <= 4)
        $display("BENCH FAIL: %s lane %0d: %s", label, index, message);
    endfunction

    // samples

    function void take(lane_sample_t data, bit [31:0] step);
      samples.push_back(data);
      steps.push_back(step);
      foreach (hyps[position])
        advance(hyps[position]);
      trim();
    endfunction

    function void at_boundary(hypothesis item);
      longint boundary = item.next_sample;
      bit wanted = 0;
      bit any = 0;
      foreach (events[position])
        if (!item.has(events[position]) && events[position].covers(boundary))
          wanted = 1;
      if (wanted) begin
        snapshot mark = new();
        mark.boundary = boundary;
        mark.state = item.model.copy(0);
        item.snapshots.push_back(mark);
      end
      foreach (item.assigned_at[position])
        if (item.assigned_at[position] == boundary)
          any = 1;
      item.before_events = null;
      if (any)
        item.before_events = item.model.copy(0);

      // flushes act ahead of an apply at the same boundary
      foreach (item.assigned[position])
        if (item.assigned_at[position] == boundary && item.assigned[position].kind == EVENT_FLUSH)
          item.model.flush();
      foreach (item.assigned[position])
        if (item.assigned_at[position] == boundary && item.assigned[position].kind == EVENT_APPLY)
          item.model.apply(item.assigned[position].selects, item.assigned_second[position]);
      item.boundary_done = 1;
    endfunction

    function void advance(hypothesis item);
      forever begin
        if (!item.boundary_done)
          at_boundary(item);
        if (item.next_sample >= sample_count())
          break;
        item.model.take(samples[item.next_sample - sample_base], steps[item.next_sample - sample_base]);
        item.next_sample++;
        item.boundary_done = 0;
      end
    endfunction

    // events

    function lane_event open_event(event_kind_e kind, select_t selects [GROUPS], bit optional);
      lane_event item = new();
      item.id = next_event_id++;
      item.kind = kind;
      item.selects = selects;
      item.first = sample_count();
      item.last = -1;
      item.optional = optional;
      item.cancelled = 0;

      // with words lost the bench places events itself, at the current boundary
      if (lossy) begin
        item.last = item.first;
        if (kind == EVENT_FLUSH)
          hyps[0].model.flush();
        else
          hyps[0].model.apply(selects, 0);
        return item;
      end
      events.push_back(item);
      foreach (hyps[position]) begin
        snapshot mark = new();
        int last_mark = hyps[position].snapshots.size() - 1;
        advance(hyps[position]);
        if (last_mark >= 0 && hyps[position].snapshots[last_mark].boundary == hyps[position].next_sample)
          continue;
        mark.boundary = hyps[position].next_sample;
        mark.state = (hyps[position].before_events != null) ? hyps[position].before_events.copy(0)
                                                             : hyps[position].model.copy(0);
        hyps[position].snapshots.push_back(mark);
      end
      return item;
    endfunction

    function void close_event(lane_event item);
      if (item.last < 0)
        item.last = sample_count();
    endfunction

    function void cancel_event(lane_event item);
      item.cancelled = 1;
      item.last = item.first;
    endfunction

    function void make_optional(lane_event item);
      item.optional = 1;
    endfunction

    // Children of item with one more event placed at a boundary whose state
    // had made no more than limit bytes.
    function void branch(hypothesis item, longint limit, bit forced_only, ref hypothesis children [$]);
      foreach (events[position]) begin
        lane_event candidate = events[position];
        if (candidate.cancelled || item.has(candidate))
          continue;
        if (forced_only && (candidate.optional || candidate.last < 0))
          continue;
        foreach (item.snapshots[mark]) begin
          snapshot base = item.snapshots[mark];
          int variants;
          if (!candidate.covers(base.boundary) || base.state.length() > limit)
            continue;
          variants = (candidate.kind == EVENT_APPLY && base.state.held) ? 2 : 1;
          for (int variant = 0; variant < variants; variant++) begin
            hypothesis child = new();
            child.model = base.state.copy(0);
            child.next_sample = base.boundary;
            child.boundary_done = 0;
            child.assigned = item.assigned;
            child.assigned_at = item.assigned_at;
            child.assigned_second = item.assigned_second;
            child.assigned.push_back(candidate);
            child.assigned_at.push_back(base.boundary);
            child.assigned_second.push_back(variant == 1);
            foreach (item.snapshots[other])
              if (item.snapshots[other].boundary < base.boundary)
                child.snapshots.push_back(item.snapshots[other]);
            advance(child);
            children.push_back(child);
          end
        end
      end
    endfunction

    // First byte in [from, to) where item differs from the egress, or
    // where item has nothing more; to when all agree.
    function longint first_difference(hypothesis item, longint from, longint to);
      pcc_lane_model model = item.model;
      for (longint position = from; position < to; position++) begin
        if (position < model.out_base)
          continue;
        if (position < egress_base) begin
          fail($sformatf("byte %0d is needed again after it was dropped", position));
          return position;
        end
        if (position >= model.length())
          return position;
        if (model.byte_at(position) != egress_bytes[position - egress_base])
          return position;
      end
      return to;
    endfunction

    // Keeps item if it matches the egress up to to, else tries its children.
    // A child is followed further only if it matches further than its parent
    // and more than a record header past the start of its own bytes. A
    // wrong boundary fails within the zero map of its marker, so the search
    // stays small when several events are open. The header is counted from
    // the child's start and not from the parent's failure, because the
    // parent can fail inside the map that the child's marker replaces, and
    // a further event can act right behind that marker (a flush that closes
    // the next sample alone).
    function void settle(hypothesis item, longint from, longint to, int depth, longint floor,
                         ref hypothesis kept [$]);
      longint difference = first_difference(item, from, to);
      hypothesis children [$];
      if (difference >= to) begin
        kept.push_back(item);
        return;
      end
      if (depth > 4 || difference <= floor)
        return;
      branch(item, difference, 0, children);
      foreach (children[position]) begin
        longint start = children[position].model.out_base;
        longint header_end = start + MAP_BYTES + TAG_BYTES;
        settle(children[position], start, to, depth + 1, (header_end > difference) ? header_end : difference, kept);
      end
    endfunction

    function void report_mismatch(hypothesis best, longint from);
      longint difference = first_difference(best, from, from + WORD_BYTES);
      string expected = "";
      string actual = "";
      for (longint position = from + WORD_BYTES - 1; position >= from; position--) begin
        actual = {actual, $sformatf("%02h", egress_bytes[position - egress_base])};
        if (position >= best.model.out_base && position < best.model.length())
          expected = {expected, $sformatf("%02h", best.model.byte_at(position))};
        else
          expected = {expected, "--"};
      end
      fail($sformatf("word %0d differs from byte %0d (%0d hypotheses)\n  expected %s\n  actual   %s",
                     from / WORD_BYTES, difference - from, hyps.size(), expected, actual));
    endfunction

    // words

    function void word(word_t data);
      longint from = egress_length();
      hypothesis kept [$];
      if (failed)
        return;
      words_checked++;
      if (lossy) begin
        lossy_word(data);
        return;
      end
      for (int k = 0; k < WORD_BYTES; k++)
        egress_bytes.push_back(data[8*k +: 8]);
      parse(data);
      foreach (hyps[position])
        settle(hyps[position], from, from + WORD_BYTES, 0, -1, kept);
      if (kept.size() == 0) begin
        report_mismatch(hyps[0], from);
        return;
      end
      hyps = kept;
      if (hyps.size() > MAX_HYPOTHESES)
        fail($sformatf("%0d ways to place the open events", hyps.size()));
      trim();
    endfunction

    // After an overflow, words completed while the queue was full are lost.
    function void lossy_word(word_t data);
      pcc_lane_model model = hyps[0].model;
      while (model.word_ready()) begin
        word_t expected = model.pop_word();
        if (expected == data)
          return;
        lost_words++;
      end
      fail($sformatf("word %0d matches no word that the model made", words_checked - 1));
    endfunction

    // The events that must have happened are placed, and every byte that
    // the model has made must have left at the egress.
    function void drained();
      hypothesis kept [$];
      if (failed)
        return;
      if (lossy) begin
        while (hyps[0].model.word_ready()) begin
          void'(hyps[0].model.pop_word());
          lost_words++;
        end
        if (hyps[0].model.out.size() != 0)
          fail($sformatf("%0d bytes made after the last whole word", hyps[0].model.out.size()));
        return;
      end
      // each round places one more event that must have happened
      begin
        hypothesis open [$] = hyps;
        for (int round = 0; round < 4 && open.size() > 0; round++) begin
          hypothesis next [$];
          foreach (open[position]) begin
            hypothesis children [$];
            if (!missing_event(open[position])) begin
              if (open[position].model.length() == egress_length())
                kept.push_back(open[position]);
              continue;
            end
            branch(open[position], longint'(64'h7FFF_FFFF_FFFF_FFFF), 1, children);
            foreach (children[child])
              settle(children[child], children[child].model.out_base, egress_length(), 0, -1, next);
          end
          open = next;
        end
      end
      if (kept.size() == 0) begin
        foreach (events[position])
          $display("  event %0d: %s between samples %0d and %0d%s", events[position].id,
                   events[position].kind == EVENT_FLUSH ? "flush" : "apply", events[position].first,
                   events[position].last, events[position].optional ? ", optional" : "");
        fail($sformatf("at the drain point the model has made %0d bytes and the egress carried %0d",
                       model_length(), egress_length()));
        return;
      end
      hyps.delete();
      hyps.push_back(kept[0]);
      hyps[0].snapshots.delete();
      hyps[0].before_events = null;
      hyps[0].assigned.delete();
      hyps[0].assigned_at.delete();
      hyps[0].assigned_second.delete();
      begin
        lane_event open [$];
        foreach (events[position])
          if (events[position].last < 0)
            open.push_back(events[position]);
        events = open;
      end
      trim();
    endfunction

    function bit missing_event(hypothesis item);
      foreach (events[position])
        if (!events[position].cancelled && !events[position].optional && events[position].last >= 0
            && !item.has(events[position]))
          return 1;
      return 0;
    endfunction

    // Drops samples and bytes that no hypothesis can look at again.
    function void trim();
      longint keep_sample = sample_count();
      longint keep_byte = egress_length();
      foreach (hyps[position]) begin
        if (hyps[position].next_sample < keep_sample)
          keep_sample = hyps[position].next_sample;
        foreach (hyps[position].snapshots[mark]) begin
          if (hyps[position].snapshots[mark].boundary < keep_sample)
            keep_sample = hyps[position].snapshots[mark].boundary;
          if (hyps[position].snapshots[mark].state.out_base < keep_byte)
            keep_byte = hyps[position].snapshots[mark].state.out_base;
        end

        // An event opened later at this boundary is placed from the state
        // before the events already there, so the bytes after it stay.
        if (hyps[position].before_events != null && hyps[position].before_events.length() < keep_byte)
          keep_byte = hyps[position].before_events.length();
      end
      while (sample_base < keep_sample) begin
        void'(samples.pop_front());
        void'(steps.pop_front());
        sample_base++;
      end
      if (!lossy) begin
        while (egress_base < keep_byte && egress_bytes.size() > 0) begin
          void'(egress_bytes.pop_front());
          egress_base++;
        end
        foreach (hyps[position])
          hyps[position].model.trim(egress_length());
      end
    endfunction

    // Record parser over the egress bytes, for the counts in the log.
    function void parse(word_t data);
      for (int k = 0; k < WORD_BYTES; k++) begin
        bit [7:0] value = data[8*k +: 8];
        case (parse_state)
          0: begin
            for (int b = 0; b < 8; b++)
              if (8*(MAP_BYTES - parse_left) + b < MAP_BITS)
                parse_map[8*(MAP_BYTES - parse_left) + b] = value[b];
            parse_left--;
            if (parse_left == 0) begin
              parse_state = 1;
              parse_left = 4;
              parse_count = 0;
            end
          end
          1: begin
            parse_count[8*(4 - parse_left) +: 8] = value;
            parse_left--;
            if (parse_left == 0) begin
              if (parse_map != '0) begin
                parse_state = 2;
                parse_left = $countones(parse_map);
                data_records++;
                last_was_run = 0;
              end else if (parse_count != 0) begin
                run_records++;
                last_was_run = 1;
                parse_state = 0;
                parse_left = MAP_BYTES;
                parse_map = '0;
              end else begin
                parse_state = 3;
              end
              if (parse_state == 2 && parse_left == 0) begin
                parse_state = 0;
                parse_left = MAP_BYTES;
                parse_map = '0;
              end
            end
          end
          2: begin
            parse_left--;
            if (parse_left == 0) begin
              parse_state = 0;
              parse_left = MAP_BYTES;
              parse_map = '0;
            end
          end
          3: begin
            if (value <= 3)
              marker_count[value]++;
            if (last_was_run && value != MARK_PAD)
              run_before_marker++;
            last_was_run = 0;
            parse_state = (value == MARK_PAD) ? 4 : 0;
            parse_left = MAP_BYTES;
            parse_map = '0;
          end
          4: ;
          default: ;
        endcase
      end
      if (parse_state == 4) begin
        parse_state = 0;
        parse_left = MAP_BYTES;
        parse_map = '0;
      end
    endfunction
  endclass

endpackage
