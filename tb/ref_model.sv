`timescale 1ns/1ps

module ref_model;

  localparam int CLEAN = 0;
  localparam int CORRECTABLE = 1;
  localparam int UNCORRECTABLE = 2;

  typedef struct {
    logic [25:0]  line;
    int           class_number;
    logic [255:0] data;
    logic [31:0]  strobe;
    int           serial;
  } write_t;

  typedef struct {
    write_t       credited;
    int           other_serial;
  } twin_t;

  typedef struct {
    logic [7:0]   id;
    logic [25:0]  line;
    logic [255:0] data;
    logic [31:0]  unknown;
    logic [7:0]   bad;
  } read_t;

  logic [255:0] line_data [bit [25:0]];
  logic [31:0]  line_unknown [bit [25:0]];
  logic [15:0]  line_state [bit [25:0]];
  int           line_users [bit [25:0]];
  int           line_owner [bit [25:0]];

  write_t pending_writes [$];
  write_t stranded_writes [$];
  twin_t  twins [$];
  read_t  pending_reads [4][$];
  read_t  cut_off_reads [4][$];

  bit scrub_enabled = 0;
  int write_serial = 0;
  int corrected_lines = 0;
  int uncorrectable_lines = 0;
  int reads_checked = 0;
  int writes_checked = 0;
  int scrub_writes = 0;
  int cut_off_answers = 0;
  int error_count = 0;
  int errors_shown = 0;

  function automatic void fail(string message);
    error_count++;
    if (errors_shown < 40) begin
      errors_shown++;
      $display("ERROR %0.1f ns scoreboard: %s", $realtime, message);
    end
  endfunction

  // ecc code

  function automatic logic [7:0] column(int bit_number);
    int found;
    found = 0;
    for (int code = 255; code > 0; code--) begin
      if ($countones(8'(code)) == 3) begin
        if (found == bit_number)
          return 8'(code);
        found++;
      end
    end
    return 0;
  endfunction

  function automatic logic [7:0] check_bits(logic [31:0] data);
    logic [7:0] check;
    check = 0;
    for (int i = 0; i < 32; i++)
      if (data[i])
        check = check ^ column(i);
    return check;
  endfunction

  function automatic logic [39:0] encode(logic [31:0] data);
    return {check_bits(data), data};
  endfunction

  // line state

  // A wide conditional's array read was evaluated before its test, which would add the line with a
  // random default value, so the test comes first.
  function automatic logic [255:0] data_of(logic [25:0] line);
    if (line_data.exists(line))
      return line_data[line];
    return '0;
  endfunction

  function automatic logic [31:0] unknown_of(logic [25:0] line);
    return line_unknown.exists(line) ? line_unknown[line] : '0;
  endfunction

  function automatic logic [15:0] state_of(logic [25:0] line);
    return line_state.exists(line) ? line_state[line] : '0;
  endfunction

  function automatic bit stranded(logic [25:0] line);
    foreach (stranded_writes[i])
      if (stranded_writes[i].line == line)
        return 1;
    return 0;
  endfunction

  function automatic void clear_memory();
    line_data.delete();
    line_unknown.delete();
    line_state.delete();
    stranded_writes.delete();
    twins.delete();
  endfunction

  function automatic void inject(logic [25:0] line, int beat, int flips);
    logic [15:0] state;
    if (flips == 0)
      return;
    state = state_of(line);
    state[2 * beat +: 2] = flips == 1 ? 2'(CORRECTABLE) : 2'(UNCORRECTABLE);
    line_state[line] = state;
  endfunction

  // one write applied to a line image
  function automatic void apply(input write_t write, inout logic [255:0] data, inout logic [31:0] unknown,
                                inout logic [15:0] state, output logic [7:0] poison);
    bit full;
    full = write.strobe == 32'hffff_ffff;
    poison = 0;
    for (int k = 0; k < 8; k++) begin
      logic [3:0] lanes;
      lanes = write.strobe[4 * k +: 4];
      if (!full && lanes != 4'hf && state[2 * k +: 2] == 2'(UNCORRECTABLE)) begin
        poison[k] = 1;
        for (int b = 0; b < 4; b++)
          unknown[4 * k + b] = !lanes[b];
      end
      else begin
        state[2 * k +: 2] = 2'(CLEAN);
        for (int b = 0; b < 4; b++)
          if (lanes[b])
            unknown[4 * k + b] = 0;
      end
      for (int b = 0; b < 4; b++)
        if (lanes[b])
          data[32 * k + 8 * b +: 8] = write.data[32 * k + 8 * b +: 8];
    end
  endfunction

  function automatic int errors_of(logic [15:0] state, logic [7:0] poison);
    int result;
    result = CLEAN;
    for (int k = 0; k < 8; k++) begin
      if (state[2 * k +: 2] == 2'(UNCORRECTABLE) || poison[k])
        result = UNCORRECTABLE;
      else if (state[2 * k +: 2] == 2'(CORRECTABLE) && result == CLEAN)
        result = CORRECTABLE;
    end
    return result;
  endfunction

  function automatic void count(int outcome);
    if (outcome == CORRECTABLE)
      corrected_lines++;
    if (outcome == UNCORRECTABLE)
      uncorrectable_lines++;
  endfunction

  // fabric side

  function automatic void claim(logic [25:0] line, int class_number);
    if (line_users.exists(line) && line_users[line] > 0) begin
      line_users[line]++;
      if (line_owner[line] != class_number)
        line_owner[line] = -1;
    end
    else begin
      line_users[line] = 1;
      line_owner[line] = class_number;
    end
  endfunction

  function automatic void release_line(logic [25:0] line);
    if (line_users.exists(line) && line_users[line] > 0)
      line_users[line]--;
  endfunction

  function automatic bit usable(logic [25:0] line, int class_number);
    if (stranded(line))
      return 0;
    if (!line_users.exists(line) || line_users[line] == 0)
      return 1;
    return line_owner[line] == class_number;
  endfunction

  function automatic bit busy(logic [25:0] line);
    return line_users.exists(line) && line_users[line] > 0;
  endfunction

  function automatic void write_accepted(logic [25:0] line, int class_number, logic [255:0] data, logic [31:0] strobe);
    write_t write;
    write.line = line;
    write.class_number = class_number;
    write.data = data;
    write.strobe = strobe;
    write.serial = ++write_serial;
    pending_writes.push_back(write);
  endfunction

  function automatic void read_accepted(logic [25:0] line, int class_number, logic [7:0] id);
    read_t read;
    logic [255:0] data;
    logic [31:0] unknown;
    logic [15:0] state;
    logic [7:0] poison;
    logic [7:0] poisoned;
    bit foreign;
    data = data_of(line);
    unknown = unknown_of(line);
    state = state_of(line);
    poisoned = 0;
    foreign = 0;
    foreach (pending_writes[i]) begin
      if (pending_writes[i].line == line) begin
        if (pending_writes[i].class_number != class_number)
          foreign = 1;
        apply(pending_writes[i], data, unknown, state, poison);
        poisoned = poisoned | poison;
      end
    end
    read.id = id;
    read.line = line;
    read.data = data;
    read.unknown = foreign || stranded(line) ? 32'hffff_ffff : unknown;
    for (int k = 0; k < 8; k++)
      read.bad[k] = state[2 * k +: 2] == 2'(UNCORRECTABLE) || poisoned[k];
    count(errors_of(state, poisoned));
    pending_reads[class_number].push_back(read);
  endfunction

  function automatic int outstanding_reads();
    return pending_reads[0].size() + pending_reads[1].size() + pending_reads[2].size() + pending_reads[3].size();
  endfunction

  function automatic int outstanding_writes();
    return pending_writes.size();
  endfunction

  // the class whose next read carries the ID, else the class in bits 7:6 as the bench numbers its reads
  function automatic int class_of(logic [7:0] id);
    for (int c = 0; c < 4; c++) begin
      if (cut_off_reads[c].size() > 0 && cut_off_reads[c][0].id == id)
        return c;
      if (cut_off_reads[c].size() == 0 && pending_reads[c].size() > 0 && pending_reads[c][0].id == id)
        return c;
    end
    return id[7:6];
  endfunction

  // one 64-bit beat returned on fab_rdata
  function automatic void return_beat(logic [7:0] id, int beat, logic [63:0] data, bit last, bit error);
    int class_number;
    read_t read;
    bit cut_off;
    logic [7:0] expected_error;
    class_number = class_of(id);
    cut_off = cut_off_reads[class_number].size() > 0;
    if (!cut_off && pending_reads[class_number].size() == 0) begin
      fail($sformatf("read data with ID 0x%02h, but no read of class %0d is outstanding or cut off by a recent ctl reset", id, class_number));
      return;
    end
    read = cut_off ? cut_off_reads[class_number][0] : pending_reads[class_number][0];
    if (read.id != id) begin
      fail($sformatf("read data with ID 0x%02h, expected 0x%02h next in class %0d", id, read.id, class_number));
      return;
    end
    if (last != (beat == 3))
      fail($sformatf("fab_rdata_last %0d on beat %0d of ID 0x%02h", last, beat, id));
    expected_error = read.bad[2 * beat] || read.bad[2 * beat + 1];
    if (error != expected_error)
      fail($sformatf("fab_rdata_error %0d on beat %0d of line 0x%07h (ID 0x%02h), expected %0d", error, beat, read.line, id, expected_error));
    for (int b = 0; b < 8; b++) begin
      int lane;
      lane = 8 * beat + b;
      if (!read.unknown[lane] && !read.bad[lane / 4] && data[8 * b +: 8] != read.data[8 * lane +: 8]) begin
        fail($sformatf("read data of line 0x%07h (ID 0x%02h) beat %0d is 0x%016h, expected 0x%016h", read.line, id, beat, data, read.data[64 * beat +: 64]));
        break;
      end
    end
    if (beat == 3 && cut_off) begin
      void'(cut_off_reads[class_number].pop_front());
      cut_off_answers++;
    end
    else if (beat == 3) begin
      void'(pending_reads[class_number].pop_front());
      release_line(read.line);
      reads_checked++;
    end
  endfunction

  // resets

  function automatic void drop_writes();
    pending_writes.delete();
    stranded_writes.delete();
    twins.delete();
  endfunction

  // at a fab reset every queued write may already have its window, so it may land once or never
  function automatic void strand_writes();
    foreach (pending_writes[i])
      stranded_writes.push_back(pending_writes[i]);
    pending_writes.delete();
    twins.delete();
  endfunction

  function automatic void close_stranded_writes();
    stranded_writes.delete();
  endfunction

  function automatic void forget_reads();
    for (int c = 0; c < 4; c++) begin
      pending_reads[c].delete();
      cut_off_reads[c].delete();
    end
    line_users.delete();
    line_owner.delete();
  endfunction

  // a read discarded by a ctl reset may still come back once, whole and correct, if its line was being fetched
  function automatic void cut_off_all_reads();
    for (int c = 0; c < 4; c++) begin
      foreach (pending_reads[c][i])
        cut_off_reads[c].push_back(pending_reads[c][i]);
      pending_reads[c].delete();
    end
    line_users.delete();
    line_owner.delete();
  endfunction

  function automatic void close_cut_off_reads();
    for (int c = 0; c < 4; c++)
      cut_off_reads[c].delete();
  endfunction

  // lines written at the DFI

  function automatic bit agrees(logic [319:0] raw, logic [255:0] data, logic [31:0] unknown, logic [7:0] poison, output int wrong_beat);
    for (int k = 0; k < 8; k++) begin
      logic [39:0] beat;
      beat = raw[40 * k +: 40];
      wrong_beat = k;
      if (beat[39:32] != (check_bits(beat[31:0]) ^ (poison[k] ? 8'h03 : 8'h00)))
        return 0;
      for (int b = 0; b < 4; b++)
        if (!unknown[4 * k + b] && beat[8 * b +: 8] != data[32 * k + 8 * b +: 8])
          return 0;
    end
    return 1;
  endfunction

  function automatic bit same_effect(write_t first, write_t second);
    logic [255:0] data [2];
    logic [31:0] unknown [2];
    logic [15:0] state [2];
    logic [7:0] poison [2];
    for (int n = 0; n < 2; n++) begin
      data[n] = data_of(first.line);
      unknown[n] = unknown_of(first.line);
      state[n] = state_of(first.line);
      apply(n == 0 ? first : second, data[n], unknown[n], state[n], poison[n]);
    end
    return data[0] == data[1] && unknown[0] == unknown[1] && state[0] == state[1] && poison[0] == poison[1];
  endfunction

  // the oldest write of each class to the line that predicts raw, from pending or stranded writes
  function automatic bit land(ref write_t writes [$], input logic [25:0] line, input logic [319:0] raw,
                              input bit pending, output int first_wrong);
    logic [255:0] data;
    logic [31:0] unknown;
    logic [15:0] state;
    logic [7:0] poison;
    int wrong_beat;
    int outcome;
    bit seen [4];
    write_t write;
    first_wrong = -1;
    foreach (writes[i]) begin
      if (writes[i].line == line && !seen[writes[i].class_number]) begin
        seen[writes[i].class_number] = 1;
        data = data_of(line);
        unknown = unknown_of(line);
        state = state_of(line);
        outcome = writes[i].strobe == 32'hffff_ffff ? CLEAN : errors_of(state, 0);
        apply(writes[i], data, unknown, state, poison);
        if (agrees(raw, data, unknown, poison, wrong_beat)) begin
          write = writes[i];
          for (int n = twins.size() - 1; n >= 0; n--)
            if (twins[n].other_serial == write.serial || twins[n].credited.class_number == write.class_number)
              twins.delete(n);
          for (int j = i + 1; j < writes.size() && pending; j++) begin
            if (writes[j].line == line && writes[j].class_number != write.class_number &&
                !seen[writes[j].class_number] && same_effect(write, writes[j])) begin
              twin_t twin;
              twin.credited = write;
              twin.other_serial = writes[j].serial;
              twins.push_back(twin);
            end
            if (writes[j].line == line)
              seen[writes[j].class_number] = 1;
          end
          count(outcome);
          line_data[line] = data;
          line_unknown[line] = unknown;
          line_state[line] = state;
          writes.delete(i);
          release_line(line);
          writes_checked++;
          return 1;
        end
        if (first_wrong < 0)
          first_wrong = wrong_beat;
      end
    end
    return 0;
  endfunction

  // two writes with the same effect cannot be told apart when one lands, so the other may be the one that did
  function automatic bit swap_twin(logic [25:0] line);
    foreach (twins[n]) begin
      if (twins[n].credited.line == line) begin
        foreach (pending_writes[i]) begin
          if (pending_writes[i].serial == twins[n].other_serial) begin
            int place;
            pending_writes.delete(i);
            place = 0;
            while (place < pending_writes.size() && pending_writes[place].serial < twins[n].credited.serial)
              place++;
            pending_writes.insert(place, twins[n].credited);
            twins.delete(n);
            return 1;
          end
        end
      end
    end
    return 0;
  endfunction

  function automatic void dram_write(logic [25:0] line, logic [319:0] raw, logic [319:0] prior, bit early);
    int wrong_beat;
    int first_wrong;
    int stranded_wrong;
    stranded_wrong = -1;

    if (land(pending_writes, line, raw, 1, first_wrong))
      return;
    while (swap_twin(line))
      if (land(pending_writes, line, raw, 1, wrong_beat))
        return;

    if (scrub_enabled && errors_of(state_of(line), 0) == CORRECTABLE) begin
      if (agrees(raw, data_of(line), unknown_of(line), 0, wrong_beat)) begin
        line_state[line] = 0;
        scrub_writes++;
        return;
      end
    end

    // only a window whose ACT came within the allowance of a fab reset can carry a stranded write
    if (early && land(stranded_writes, line, raw, 0, stranded_wrong))
      return;
    if (first_wrong < 0)
      first_wrong = stranded_wrong;

    if (first_wrong >= 0)
      fail($sformatf("DRAM write of line 0x%07h beat %0d is 0x%010h, no pending write predicts it (prior 0x%010h)",
                     line, first_wrong, raw[40 * first_wrong +: 40], prior[40 * first_wrong +: 40]));
    else
      fail($sformatf("DRAM write of line 0x%07h with no write pending for it", line));
  endfunction

endmodule
