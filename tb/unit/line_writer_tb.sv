// Stream writer unit testbench
`timescale 1ns/1ps

module line_writer_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #0.5 clk = ~clk;

  // Writer ports
  logic [127:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tuser;
  logic         s_axis_tlast;
  logic         s_axis_tready;
  logic [3:0]   wr_valid;
  logic [7:0]   wr_bank;
  logic [31:0]  wr_addr;
  logic [511:0] wr_data;
  logic [3:0]   ctl_step;
  logic [3:0]   ctl_rd_set;
  logic [15:0]  ctl_rd_row;
  logic [7:0]   ctl_rd_slot;
  logic [3:0]   ctl_rd_void;
  logic         frame_start;
  logic [31:0]  frame_count;
  logic         ev_overrun;
  logic         ev_abandoned;
  logic         ev_line_err;
  logic         row_start;
  logic [3:0]   row_idx;
  logic [1:0]   row_frame;
  logic         frame_abandon;
  logic [1:0]   abandon_frame;

  line_writer dut (.*);

  // Stream beats waiting to be sent
  typedef struct {
    logic [127:0] data;
    bit           user;
    bit           last;
    int           gap;
  } beat_t;

  beat_t beats [$];
  int    gap_left;

  // Writes the stream model expects, in order
  typedef struct {
    int           part;
    int           bank_low;
    int           addr;
    logic [127:0] data;
    int           frame;
    int           row;
    int           line;
    int           word;
  } write_t;

  write_t expect_writes [$];

  // Stream model
  bit    m_in_frame;
  int    m_line;
  int    m_word;
  bit    m_long_drop;
  int    m_frame;
  int    m_line_errors;
  int    m_abandons;
  int    m_frame_starts;
  int    m_abandon_slot [$];
  int    line_length [int];
  int    line5_cycle [int];
  int    row_last_cycle [int];
  int    row_first_cycle [int];

  // Strip bank tags: what each word holds and when it was written
  int    tag_frame [2][8][256];
  int    tag_row   [2][8][256];
  int    tag_line  [2][8][256];
  int    tag_word  [2][8][256];
  int    tag_cycle [2][8][256];
  int    row_set   [int];

  // Lane side
  bit    in_row;
  int    step_index;
  int    read_set;
  int    read_row;
  int    read_slot;
  int    read_frame;
  int    last_started_set;
  int    last_step_cycle;
  int    last_void_cycle;
  int    row_start_cycle [$];
  int    row_start_key [$];

  // Rows the lanes read in each set, and words lost before their row was read
  int    set_key [2];
  int    set_steps [2];
  int    set_step_cycle [2][512];
  bit    started [int];
  bit    overwritten [int];

  // Counters
  int    cycle;
  int    errors;
  int    steps;
  int    rows_started;
  int    dut_line_errors;
  int    dut_abandons;
  int    dut_overruns;
  int    dut_frame_starts;
  int    stall_cycles;
  int    long_step_gaps;
  int    written_words;
  int    void_steps;
  int    recent [4][4];
  int    max_row_finish;
  int    max_trail;
  int    shared_writes;
  int    closest_reuse;

  function automatic int row_key(input int frame, input int row);
    return frame * 16 + row;
  endfunction

  function automatic int line_key(input int frame, input int line);
    return frame * 128 + line;
  endfunction

  // Find the last step that reads word w of line y of a row
  function automatic int last_read(input int y, input int w);
    int t;
    t = -1;
    for (int c = 0; c < 32; c++) begin
      int j;
      j = w + 4 - 8 * c;
      if ((j >= 0) && (j < 16) && (128 * (c / 8) + 16 * y + j > t)) begin
        t = 128 * (c / 8) + 16 * y + j;
      end
    end
    return t;
  endfunction

  // Run the stream rules on one accepted beat
  task automatic model_beat(input logic [127:0] data, input bit user, input bit last);
    write_t w;
    int b;
    if (user) begin
      if (m_in_frame) begin
        m_abandons++;
        m_abandon_slot.push_back(m_frame % 4);
      end
      m_frame++;
      m_frame_starts++;
      m_in_frame = 1;
      m_line = 0;
      m_word = 0;
      m_long_drop = 0;
    end else if (!m_in_frame || m_long_drop) begin
      m_line_errors++;
      if (last) begin
        m_long_drop = 0;
      end
      return;
    end
    if ((m_line % 8 == 0) && (m_word == 0)) begin
      row_first_cycle[row_key(m_frame, m_line / 8)] = cycle;
    end
    b = (m_word + m_word / 8) % 8;
    w.part = b / 2;
    w.bank_low = b % 2;
    w.addr = 32 * (m_line % 8) + m_word / 8;
    w.data = data;
    w.frame = m_frame;
    w.row = m_line / 8;
    w.line = m_line;
    w.word = m_word;
    expect_writes.push_back(w);
    if ((m_line % 8 == 5) && (m_word == 0)) begin
      line5_cycle[row_key(m_frame, m_line / 8)] = cycle;
    end
    if (last || (m_word == 255)) begin
      if (m_word != 255) begin
        m_line_errors++;
      end
      if (!last) begin
        m_long_drop = 1;
      end
      line_length[line_key(m_frame, m_line)] = m_word + 1;
      if (m_line % 8 == 7) begin
        row_last_cycle[row_key(m_frame, m_line / 8)] = cycle;
      end
      m_line++;
      m_word = 0;
      if (m_line == 128) begin
        m_in_frame = 0;
      end
    end else begin
      m_word++;
    end
  endtask

  // Queue stream beats
  task automatic push_beat(input bit user, input bit last, input int gap);
    beat_t t;
    t.data = {$urandom, $urandom, $urandom, $urandom};
    t.user = user;
    t.last = last;
    t.gap = gap;
    beats.push_back(t);
  endtask

  task automatic push_line(input int count, input bit user, input bit last, input int gap);
    for (int n = 0; n < count; n++) begin
      push_beat(user && (n == 0), last && (n == count - 1), (n == 0) ? gap : 0);
    end
  endtask

  task automatic push_frame(input int lines, input int gap);
    for (int y = 0; y < lines; y++) begin
      push_line(256, y == 0, 1, gap);
    end
  endtask

  // Drive the stream between edges
  always @(negedge clk) begin
    if (beats.size() == 0) begin
      s_axis_tvalid <= 1'b0;
    end else if (gap_left > 0) begin
      s_axis_tvalid <= 1'b0;
      gap_left--;
    end else begin
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= beats[0].data;
      s_axis_tuser <= beats[0].user;
      s_axis_tlast <= beats[0].last;
    end
  end

  // Check the word that lane i reads at step t
  task automatic check_read(input int lane, input int t);
    int n;
    int y;
    int j;
    int w;
    int b;
    int a;
    int length;
    n = t / 128;
    y = (t / 16) % 8;
    j = t % 16;
    w = 8 * (lane + 8 * n) - 4 + j;
    if ((w < 0) || (w > 255)) begin
      return;
    end
    b = (w + w / 8) % 8;
    a = 32 * y + w / 8;
    if (line_length.exists(line_key(read_frame, 8 * read_row + y))) begin
      length = line_length[line_key(read_frame, 8 * read_row + y)];
      if (w >= length) begin
        return;
      end
    end
    if ((tag_frame[read_set][b][a] != read_frame) || (tag_row[read_set][b][a] != read_row) ||
        (tag_line[read_set][b][a] != 8 * read_row + y) || (tag_word[read_set][b][a] != w) ||
        (tag_cycle[read_set][b][a] >= cycle)) begin
      $display("ERROR cycle %0d: step %0d lane %0d reads frame %0d row %0d line %0d word %0d before it is written (holds frame %0d row %0d line %0d word %0d)",
               cycle, t, lane, read_frame, read_row, 8 * read_row + y, w,
               tag_frame[read_set][b][a], tag_row[read_set][b][a], tag_line[read_set][b][a], tag_word[read_set][b][a]);
      errors++;
    end
  endtask

  // Watch the writer every cycle
  always @(posedge clk) begin
    int hits;
    cycle = cycle + 1;

    // reset keeps the stream refused, and nothing else is judged before it has acted
    if (!rst_n) begin
      if (s_axis_tready) begin
        $display("ERROR cycle %0d: tready high in reset", cycle);
        errors++;
      end
    end else begin

      // accepted beats
      if (s_axis_tvalid && !s_axis_tready && rst_n) begin
        stall_cycles++;
      end
      if (s_axis_tvalid && s_axis_tready) begin
        model_beat(s_axis_tdata, s_axis_tuser, s_axis_tlast);
        void'(beats.pop_front());
        if (beats.size() > 0) begin
          gap_left = beats[0].gap;
        end
      end

      // steps
      if (ctl_step != 4'b0000) begin
        if ((ctl_step != 4'b1111) || (ctl_rd_set != {4{ctl_rd_set[0]}}) || (ctl_rd_void != {4{ctl_rd_void[0]}}) ||
            (ctl_rd_row != {4{ctl_rd_row[3:0]}}) || (ctl_rd_slot != {4{ctl_rd_slot[1:0]}})) begin
          $display("ERROR cycle %0d: partition copies of the step differ", cycle);
          errors++;
        end
        if (cycle - last_step_cycle < 4) begin
          $display("ERROR cycle %0d: steps %0d cycles apart", cycle, cycle - last_step_cycle);
          errors++;
        end
        if ((cycle - last_step_cycle > 4) && (rows_started > 1)) begin
          long_step_gaps++;
        end
        if (ctl_rd_void[0] && (last_void_cycle > 0) && (cycle - last_void_cycle != 4)) begin
          $display("ERROR cycle %0d: closed row steps %0d cycles apart", cycle, cycle - last_void_cycle);
          errors++;
        end
        if (ctl_rd_void[0]) begin
          void_steps++;
          last_void_cycle = cycle;
        end else begin
          last_void_cycle = 0;
        end
        last_step_cycle = cycle;
        steps++;
        if (row_start) begin
          if (in_row) begin
            $display("ERROR cycle %0d: row started at step %0d of the previous row", cycle, step_index);
            errors++;
          end
          if (ctl_rd_set[0] == last_started_set) begin
            $display("ERROR cycle %0d: two rows started in set %0d", cycle, ctl_rd_set[0]);
            errors++;
          end
          if ((row_idx != ctl_rd_row[3:0]) || (row_frame != ctl_rd_slot[1:0])) begin
            $display("ERROR cycle %0d: row start names row %0d frame %0d", cycle, row_idx, row_frame);
            errors++;
          end
          rows_started++;
          last_started_set = ctl_rd_set[0];
          in_row = 1;
          step_index = 0;
          read_set = ctl_rd_set[0];
          read_row = ctl_rd_row[3:0];
          read_slot = ctl_rd_slot[1:0];
          // the newest frame with this slot whose row went to this set
          read_frame = -1;
          for (int f = m_frame; (f > 0) && (f > m_frame - 8); f--) begin
            if ((f % 4 == read_slot) && row_set.exists(row_key(f, read_row)) && (row_set[row_key(f, read_row)] == read_set) && (read_frame < 0)) begin
              read_frame = f;
            end
          end
          row_start_cycle.push_back(cycle);
          row_start_key.push_back(row_key(read_frame, read_row));
          if (overwritten.exists(row_key(read_frame, read_row))) begin
            $display("ERROR cycle %0d: frame %0d row %0d started after a word of it was overwritten", cycle, read_frame, read_row);
            errors++;
          end
          if (row_first_cycle.exists(row_key(read_frame, read_row)) &&
              (cycle - row_first_cycle[row_key(read_frame, read_row)] > max_trail)) begin
            max_trail = cycle - row_first_cycle[row_key(read_frame, read_row)];
          end
          started[row_key(read_frame, read_row)] = 1;
          set_key[read_set] = row_key(read_frame, read_row);
        end else begin
          if (!in_row) begin
            $display("ERROR cycle %0d: step outside a row", cycle);
            errors++;
          end
          step_index++;
          if ((ctl_rd_set[0] != read_set) || (ctl_rd_row[3:0] != read_row) || (ctl_rd_slot[1:0] != read_slot)) begin
            $display("ERROR cycle %0d: row changed in mid-row", cycle);
            errors++;
          end
        end
        if (!ctl_rd_void[0]) begin
          for (int i = 0; i < 8; i++) begin
            check_read(i, step_index);
          end
        end
        set_step_cycle[read_set][step_index] = cycle;
        set_steps[read_set] = step_index + 1;
        if (step_index == 511) begin
          in_row = 0;
          if (row_last_cycle.exists(row_key(read_frame, read_row)) && !ctl_rd_void[0]) begin
            if (cycle - row_last_cycle[row_key(read_frame, read_row)] > max_row_finish) begin
              max_row_finish = cycle - row_last_cycle[row_key(read_frame, read_row)];
            end
          end
        end
      end else if (row_start) begin
        $display("ERROR cycle %0d: row start without a step", cycle);
        errors++;
      end

      // writes
      hits = 0;
      for (int p = 0; p < 4; p++) begin
        for (int k = 3; k > 0; k--) begin
          recent[p][k] = recent[p][k-1];
        end
        recent[p][0] = wr_valid[p];
        if (recent[p][0] + recent[p][1] + recent[p][2] + recent[p][3] > 2) begin
          $display("ERROR cycle %0d: partition %0d got three words in four cycles", cycle, p);
          errors++;
        end
        if (wr_valid[p]) begin
          write_t w;
          int s;
          int b;
          int a;
          hits++;
          if (expect_writes.size() == 0) begin
            $display("ERROR cycle %0d: unexpected write to partition %0d", cycle, p);
            errors++;
          end else begin
            w = expect_writes.pop_front();
            s = wr_bank[2*p+1];
            b = 2 * p + wr_bank[2*p];
            a = wr_addr[8*p +: 8];
            if ((w.part != p) || (w.bank_low != wr_bank[2*p]) || (w.addr != a) || (w.data != wr_data[128*p +: 128])) begin
              $display("ERROR cycle %0d: line %0d word %0d went to partition %0d bank %0d address %0d, expected partition %0d bank %0d address %0d",
                       cycle, w.line, w.word, p, wr_bank[2*p +: 2], a, w.part, w.bank_low, w.addr);
              errors++;
            end
            if (row_set.exists(row_key(w.frame, w.row)) && (row_set[row_key(w.frame, w.row)] != s)) begin
              $display("ERROR cycle %0d: frame %0d row %0d switched set", cycle, w.frame, w.row);
              errors++;
            end
            row_set[row_key(w.frame, w.row)] = s;
            // line y waits for step 384 + 16y + 17 of the row read in its set, or its end
            if ((w.word == 0) && (set_key[s] >= 0) && (set_key[s] != row_key(w.frame, w.row)) &&
                (set_steps[s] < 512) && (set_steps[s] < 402 + 16 * (w.line % 8))) begin
              $display("ERROR cycle %0d: line %0d of frame %0d started in set %0d after %0d steps of the row read there",
                       cycle, w.line, w.frame, s, set_steps[s]);
              errors++;
            end
            // a step seen here reaches its bank seven cycles later and a write two, and the
            // read goes first when both meet, so a word may be replaced five cycles after the
            // step of its last read
            if (tag_frame[s][b][a] >= 0) begin
              int old_key;
              int t_last;
              old_key = row_key(tag_frame[s][b][a], tag_row[s][b][a]);
              t_last = last_read(tag_line[s][b][a] % 8, tag_word[s][b][a]);
              if (old_key == set_key[s]) begin
                if (set_steps[s] <= t_last) begin
                  $display("ERROR cycle %0d: line %0d word %0d of frame %0d overwritten before its last read at step %0d, the lanes are at step %0d",
                           cycle, tag_line[s][b][a], tag_word[s][b][a], tag_frame[s][b][a], t_last, set_steps[s]);
                  errors++;
                end else if (cycle - set_step_cycle[s][t_last] < 5) begin
                  $display("ERROR cycle %0d: line %0d word %0d of frame %0d overwritten %0d cycles after the step of its last read",
                           cycle, tag_line[s][b][a], tag_word[s][b][a], tag_frame[s][b][a], cycle - set_step_cycle[s][t_last]);
                  errors++;
                end else if (cycle - set_step_cycle[s][t_last] < closest_reuse) begin
                  closest_reuse = cycle - set_step_cycle[s][t_last];
                end
                if (set_steps[s] < 512) begin
                  shared_writes++;
                end
              end else if (!started.exists(old_key)) begin
                overwritten[old_key] = 1;
              end
            end
            tag_frame[s][b][a] = w.frame;
            tag_row[s][b][a] = w.row;
            tag_line[s][b][a] = w.line;
            tag_word[s][b][a] = w.word;
            tag_cycle[s][b][a] = cycle;
            written_words++;
          end
        end
      end
      if (hits > 1) begin
        $display("ERROR cycle %0d: %0d writes in one cycle", cycle, hits);
        errors++;
      end

      // events
      if (ev_line_err) begin
        dut_line_errors++;
      end
      if (ev_overrun) begin
        dut_overruns++;
      end
      if (frame_start) begin
        dut_frame_starts++;
      end
      if (ev_abandoned != frame_abandon) begin
        $display("ERROR cycle %0d: abandon event and pulse differ", cycle);
        errors++;
      end
      if (frame_abandon) begin
        dut_abandons++;
        if (m_abandon_slot.size() == 0) begin
          $display("ERROR cycle %0d: frame %0d abandoned unexpectedly", cycle, abandon_frame);
          errors++;
        end else if (m_abandon_slot.pop_front() != abandon_frame) begin
          $display("ERROR cycle %0d: abandoned frame slot %0d is wrong", cycle, abandon_frame);
          errors++;
        end
      end
    end
  end

  // Wait until the stream is sent and the lanes have finished
  task automatic drain(input string name);
    int quiet;
    int limit;
    quiet = 0;
    limit = 0;
    while ((beats.size() != 0) || (quiet < 40)) begin
      @(posedge clk);
      limit++;
      if ((ctl_step != 0) || in_row || (beats.size() != 0)) begin
        quiet = 0;
      end else begin
        quiet++;
      end
      if (limit > 400000) begin
        $display("ERROR %s: writer never drained", name);
        errors++;
        break;
      end
    end
    if (expect_writes.size() != 0) begin
      $display("ERROR %s: %0d expected writes missing", name, expect_writes.size());
      errors++;
    end
  endtask

  // Compare the event counts with the model
  task automatic check_events(input string name);
    if (dut_line_errors != m_line_errors) begin
      $display("ERROR %s: %0d line errors, model %0d", name, dut_line_errors, m_line_errors);
      errors++;
    end
    if (dut_abandons != m_abandons) begin
      $display("ERROR %s: %0d abandoned frames, model %0d", name, dut_abandons, m_abandons);
      errors++;
    end
    if ((dut_frame_starts != m_frame_starts) || (frame_count != m_frame_starts)) begin
      $display("ERROR %s: %0d frame starts, count %0d, model %0d", name, dut_frame_starts, frame_count, m_frame_starts);
      errors++;
    end
    $display("line_writer_tb: %s done at cycle %0d, %0d words, %0d rows, %0d steps, %0d line errors, %0d abandoned, %0d overrun cycles, %0d stall cycles, errors %0d",
             name, cycle, written_words, rows_started, steps, dut_line_errors, dut_abandons, dut_overruns, stall_cycles, errors);
  endtask

  // Reset the writer and the models together
  task automatic reset_all();
    @(negedge clk);
    rst_n = 1'b0;
    beats.delete();
    gap_left = 0;
    repeat (6) @(negedge clk);
    m_in_frame = 0;
    m_line = 0;
    m_word = 0;
    m_long_drop = 0;
    m_abandon_slot.delete();
    expect_writes.delete();
    in_row = 0;
    m_frame_starts = 0;
    dut_frame_starts = 0;
    // frame numbers restart at 1 in the writer
    m_frame = 4 * (m_frame / 4 + 1);
    last_started_set = -1;
    last_step_cycle = 0;
    last_void_cycle = 0;
    set_key[0] = -1;
    set_key[1] = -1;
  endtask

  initial begin
    int count_before;
    int first_key;
    int set_before;
    int offset;
    bit offset_fixed;
    int overruns_before;
    int shared_before;

    errors = 0;
    cycle = 0;
    m_frame = 0;
    last_started_set = -1;
    set_key[0] = -1;
    set_key[1] = -1;
    closest_reuse = 1000000;
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tdata = '0;
    for (int s = 0; s < 2; s++) begin
      for (int b = 0; b < 8; b++) begin
        for (int a = 0; a < 256; a++) begin
          tag_frame[s][b][a] = -1;
        end
      end
    end
    repeat (5) @(negedge clk);

    // Full rate: three frames, the first beat in the first cycle after reset
    $display("line_writer_tb: full rate, three frames");
    push_frame(128, 0);
    push_frame(128, 0);
    push_frame(128, 0);
    @(negedge clk);
    rst_n = 1'b1;
    #0.1;
    if (!(s_axis_tvalid && s_axis_tready && s_axis_tuser)) begin
      $display("ERROR first beat after reset not accepted");
      errors++;
    end
    drain("full rate");
    check_events("full rate");
    if ((stall_cycles != 0) || (dut_overruns != 0)) begin
      $display("ERROR full rate stalled %0d cycles", stall_cycles);
      errors++;
    end
    if (long_step_gaps != 0) begin
      $display("ERROR full rate: %0d steps waited after the first row", long_step_gaps);
      errors++;
    end
    if (rows_started != 48) begin
      $display("ERROR full rate: %0d rows started", rows_started);
      errors++;
    end
    offset_fixed = 0;
    for (int r = 1; r < row_start_cycle.size(); r++) begin
      if (!line5_cycle.exists(row_start_key[r])) begin
        continue;
      end
      if (!offset_fixed) begin
        offset = row_start_cycle[r] - line5_cycle[row_start_key[r]];
        offset_fixed = 1;
      end else if (row_start_cycle[r] - line5_cycle[row_start_key[r]] != offset) begin
        $display("ERROR full rate: row %0d starts %0d cycles after its line 5, not %0d", r,
                 row_start_cycle[r] - line5_cycle[row_start_key[r]], offset);
        errors++;
      end
    end
    $display("line_writer_tb: row start minus line 5 start is %0d cycles for every row after the first", offset);
    $display("line_writer_tb: last step of a row at most %0d cycles after its last line pair", max_row_finish);
    if (max_row_finish > 2048) begin
      $display("ERROR full rate: a row ends %0d cycles after its last line pair", max_row_finish);
      errors++;
    end

    // Stream pauses: 150 idle cycles after line 5 of each row, then 80 before every line
    $display("line_writer_tb: stream pauses");
    long_step_gaps = 0;
    for (int y = 0; y < 128; y++) begin
      push_line(256, y == 0, 1, (y % 8 == 6) ? 150 : 0);
    end
    for (int y = 0; y < 128; y++) begin
      push_line(256, y == 0, 1, 80);
    end
    drain("pauses");
    check_events("pauses");
    if (long_step_gaps == 0) begin
      $display("ERROR pauses: the steps never waited");
      errors++;
    end
    $display("line_writer_tb: pauses held the steps %0d times", long_step_gaps);

    // Overrun: lines of 64 beats fill rows four times faster than the lanes read them
    $display("line_writer_tb: overrun with short lines");
    count_before = dut_overruns;
    for (int y = 0; y < 128; y++) begin
      push_line(64, y == 0, 1, 0);
    end
    drain("overrun");
    check_events("overrun");
    if (dut_overruns == count_before) begin
      $display("ERROR overrun: never reported");
      errors++;
    end

    // One-beat lines, which restart the stripe at bank 0 every cycle
    $display("line_writer_tb: one-beat lines");
    for (int y = 0; y < 128; y++) begin
      push_line(1, y == 0, 1, 0);
    end
    drain("one-beat lines");
    check_events("one-beat lines");

    // Short and long lines, and beats outside a frame
    $display("line_writer_tb: short, long and stray beats");
    push_line(5, 0, 1, 3);
    for (int y = 0; y < 128; y++) begin
      if (y % 11 == 3) begin
        push_line(100 + y, y == 0, 1, 0);
      end else if (y % 13 == 5) begin
        push_line(300, y == 0, 1, 0);
      end else if (y % 17 == 8) begin
        push_line(256, y == 0, 0, 0);
        push_line(20, 0, 1, 0);
      end else begin
        push_line(256, y == 0, 1, 0);
      end
    end
    push_line(7, 0, 1, 0);
    push_frame(128, 0);
    drain("short and long lines");
    check_events("short and long lines");

    // Frame starts in mid-frame: before and after the lanes start the row
    $display("line_writer_tb: frame starts in mid-frame");
    count_before = dut_abandons;
    for (int y = 0; y < 72; y++) begin
      push_line(256, y == 0, 1, 0);
    end
    push_line(40, 0, 0, 0);
    for (int y = 0; y < 45; y++) begin
      push_line(256, y == 0, 1, 0);
    end
    push_line(130, 0, 0, 0);
    push_frame(128, 0);
    drain("mid-frame starts");
    check_events("mid-frame starts");
    if (dut_abandons != count_before + 2) begin
      $display("ERROR mid-frame starts: %0d frames abandoned", dut_abandons - count_before);
      errors++;
    end
    if (void_steps == 0) begin
      $display("ERROR mid-frame starts: no started row was closed");
      errors++;
    end
    $display("line_writer_tb: %0d steps of closed rows", void_steps);

    // A frame start while row 0 waits for its first step drops it and reuses its set
    $display("line_writer_tb: frame start before the lanes start a row");
    push_line(30, 1, 0, 0);
    push_frame(128, 0);
    drain("dropped row");
    check_events("dropped row");
    set_before = row_set[row_key(m_frame - 1, 0)];
    if (row_set[row_key(m_frame, 0)] != set_before) begin
      $display("ERROR dropped row: its set was not reused");
      errors++;
    end

    // Frame start just after the lanes start row 5, then two frames at full rate
    $display("line_writer_tb: closed row, then full rate");
    count_before = stall_cycles;
    overruns_before = dut_overruns;
    max_trail = 0;
    for (int y = 0; y < 45; y++) begin
      push_line(256, y == 0, 1, 0);
    end
    push_line(130, 0, 0, 0);
    push_frame(128, 0);
    push_frame(128, 0);
    drain("closed row");
    check_events("closed row");
    if (dut_overruns != overruns_before) begin
      $display("ERROR closed row: the writer waited %0d cycles for the lanes", dut_overruns - overruns_before);
      errors++;
    end
    $display("line_writer_tb: closed row: rows started up to %0d cycles after their first word, %0d stall cycles",
             max_trail, stall_cycles - count_before);

    // Lanes held back: the first row starts 2,200 cycles late, so the writer runs more than a
    // row ahead and writes into the set being read, line by line behind the lanes
    $display("line_writer_tb: lanes held back");
    count_before = stall_cycles;
    overruns_before = dut_overruns;
    shared_before = shared_writes;
    max_trail = 0;
    force dut.gate_q = 1'b0;
    push_frame(128, 0);
    push_frame(128, 0);
    repeat (2200) @(negedge clk);
    release dut.gate_q;
    drain("held lanes");
    check_events("held lanes");
    if ((stall_cycles != count_before) || (dut_overruns != overruns_before)) begin
      $display("ERROR held lanes: the writer stalled %0d cycles", stall_cycles - count_before);
      errors++;
    end
    if (max_trail <= 2048) begin
      $display("ERROR held lanes: the lanes trailed by %0d cycles only", max_trail);
      errors++;
    end
    if (shared_writes == shared_before) begin
      $display("ERROR held lanes: no word was written into a set while its row was read");
      errors++;
    end
    $display("line_writer_tb: held lanes: rows started up to %0d cycles after their first word, %0d words written behind the lanes",
             max_trail, shared_writes - shared_before);

    // Lanes held back 3,000 cycles: the writer must wait for them line by line
    $display("line_writer_tb: lanes held back too long");
    overruns_before = dut_overruns;
    shared_before = shared_writes;
    max_trail = 0;
    force dut.gate_q = 1'b0;
    push_frame(128, 0);
    push_frame(128, 0);
    repeat (3000) @(negedge clk);
    release dut.gate_q;
    drain("late lanes");
    check_events("late lanes");
    if (dut_overruns == overruns_before) begin
      $display("ERROR late lanes: the writer never waited");
      errors++;
    end
    if (shared_writes == shared_before) begin
      $display("ERROR late lanes: no word was written into a set while its row was read");
      errors++;
    end
    $display("line_writer_tb: late lanes: rows started up to %0d cycles after their first word, %0d overrun cycles, %0d words written behind the lanes",
             max_trail, dut_overruns - overruns_before, shared_writes - shared_before);
    $display("line_writer_tb: closest reuse of a word %0d cycles after the step of its last read", closest_reuse);

    // Core reset in mid-frame, then a frame from the first cycle after it
    $display("line_writer_tb: reset in mid-frame");
    for (int y = 0; y < 50; y++) begin
      push_line(256, y == 0, 1, 0);
    end
    repeat (9000) @(negedge clk);
    reset_all();
    push_frame(128, 0);
    @(negedge clk);
    rst_n = 1'b1;
    #0.1;
    if (!(s_axis_tvalid && s_axis_tready && s_axis_tuser)) begin
      $display("ERROR first beat after the reset not accepted");
      errors++;
    end
    drain("after reset");
    check_events("after reset");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
