// Lappet-PDAF register probe testbench
`timescale 1ns/1ps

module pdaf_top_probe_tb;

  // Run the top-level bench as it is, with its scripts and port checks
  pdaf_tb bench ();

  localparam int PARTS = 4;
  localparam int LANES = 8;
  localparam int ROW_STEPS = 512;
  localparam int WINDOW_STEPS = 128;

  // Window labels as the lane's inputs give them with the window's last step
  typedef struct packed {
    logic [6:0] point;
    logic [1:0] slot;
    logic       void_flag;
  } label_t;

  // Minimum search taps, one entry per partition copy
  logic [PARTS-1:0] search_rst_n;
  logic [PARTS-1:0] search_start;
  logic [1:0]       search_valid [PARTS];
  logic [13:0]      search_point [PARTS];
  logic [3:0]       search_slot [PARTS];
  logic [1:0]       search_void [PARTS];
  logic [PARTS-1:0] search_lane_q;
  logic [6:0]       search_res_point_q [PARTS];
  logic [1:0]       search_res_slot_q [PARTS];
  logic [PARTS-1:0] search_res_void_q;

  `define PROBE_SEARCH(index, part) \
    assign search_rst_n[index] = bench.dut.part.u_min_search.rst_n; \
    assign search_start[index] = bench.dut.part.u_min_search.start; \
    assign search_valid[index] = bench.dut.part.u_min_search.sums_valid; \
    assign search_point[index] = bench.dut.part.u_min_search.sums_point; \
    assign search_slot[index] = bench.dut.part.u_min_search.sums_slot; \
    assign search_void[index] = bench.dut.part.u_min_search.sums_void; \
    assign search_lane_q[index] = bench.dut.part.u_min_search.lane_q; \
    assign search_res_point_q[index] = bench.dut.part.u_min_search.res_point_q; \
    assign search_res_slot_q[index] = bench.dut.part.u_min_search.res_slot_q; \
    assign search_res_void_q[index] = bench.dut.part.u_min_search.res_void_q;

  `PROBE_SEARCH(0, u_part_nw)
  `PROBE_SEARCH(1, u_part_ne)
  `PROBE_SEARCH(2, u_part_sw)
  `PROBE_SEARCH(3, u_part_se)

  // Lane taps, global lane 2p + l
  logic [LANES-1:0] lane_rst_n;
  logic [LANES-1:0] lane_step;
  logic [3:0]       lane_rd_row [LANES];
  logic [1:0]       lane_rd_slot [LANES];
  logic [LANES-1:0] lane_rd_void;
  logic [LANES-1:0] lane_last_diff_q;
  logic [767:0]     lane_sums [LANES];
  logic [6:0]       lane_sums_point_q [LANES];
  logic [1:0]       lane_sums_slot_q [LANES];
  logic [LANES-1:0] lane_sums_void_q;
  logic [LANES-1:0] lane_sums_void;

  `define PROBE_LANE(index, part, lane) \
    assign lane_rst_n[index] = bench.dut.part.g_lane[lane].u_lane.rst_n; \
    assign lane_step[index] = bench.dut.part.g_lane[lane].u_lane.step; \
    assign lane_rd_row[index] = bench.dut.part.g_lane[lane].u_lane.rd_row; \
    assign lane_rd_slot[index] = bench.dut.part.g_lane[lane].u_lane.rd_slot; \
    assign lane_rd_void[index] = bench.dut.part.g_lane[lane].u_lane.rd_void; \
    assign lane_last_diff_q[index] = bench.dut.part.g_lane[lane].u_lane.last_diff_q; \
    assign lane_sums[index] = bench.dut.part.g_lane[lane].u_lane.sums; \
    assign lane_sums_point_q[index] = bench.dut.part.g_lane[lane].u_lane.sums_point_q; \
    assign lane_sums_slot_q[index] = bench.dut.part.g_lane[lane].u_lane.sums_slot_q; \
    assign lane_sums_void_q[index] = bench.dut.part.g_lane[lane].u_lane.sums_void_q; \
    assign lane_sums_void[index] = bench.dut.part.u_min_search.sums_void[lane];

  `PROBE_LANE(0, u_part_nw, 0)
  `PROBE_LANE(1, u_part_nw, 1)
  `PROBE_LANE(2, u_part_ne, 0)
  `PROBE_LANE(3, u_part_ne, 1)
  `PROBE_LANE(4, u_part_sw, 0)
  `PROBE_LANE(5, u_part_sw, 1)
  `PROBE_LANE(6, u_part_se, 0)
  `PROBE_LANE(7, u_part_se, 1)

  // Strip bank taps, one entry per partition copy
  logic [PARTS-1:0] banks_rst_n;
  logic [1:0]       banks_rp_valid [PARTS];
  logic [3:0]       banks_rp_bank [PARTS];
  logic [3:0]       banks_re_q [PARTS];
  logic [PARTS-1:0] banks_write_valid;
  logic [1:0]       banks_write_bank [PARTS];
  logic [PARTS-1:0] banks_write_go;

  `define PROBE_BANKS(index, part) \
    assign banks_rst_n[index] = bench.dut.part.u_strip_banks.rst_n; \
    assign banks_rp_valid[index] = bench.dut.part.u_strip_banks.rp_valid; \
    assign banks_rp_bank[index] = bench.dut.part.u_strip_banks.rp_bank; \
    assign banks_re_q[index] = bench.dut.part.u_strip_banks.bank_re_q; \
    assign banks_write_valid[index] = bench.dut.part.u_strip_banks.write_valid; \
    assign banks_write_bank[index] = bench.dut.part.u_strip_banks.write_bank; \
    assign banks_write_go[index] = bench.dut.part.u_strip_banks.write_go;

  `PROBE_BANKS(0, u_part_nw)
  `PROBE_BANKS(1, u_part_ne)
  `PROBE_BANKS(2, u_part_sw)
  `PROBE_BANKS(3, u_part_se)

  `undef PROBE_SEARCH
  `undef PROBE_LANE
  `undef PROBE_BANKS

  // Writer taps: the registers of the step label block
  logic        writer_rst_n;
  logic        writer_fire;
  logic [3:0]  writer_rd_set_q;
  logic [3:0]  writer_rd_void_q;
  logic [15:0] writer_rd_row;
  logic [7:0]  writer_rd_slot;
  logic [3:0]  writer_row_idx_q;
  logic [1:0]  writer_row_frame_q;

  assign writer_rst_n = bench.dut.u_line_writer.rst_n;
  assign writer_fire = bench.dut.u_line_writer.fire;
  assign writer_rd_set_q = bench.dut.u_line_writer.ctl_rd_set_q;
  assign writer_rd_void_q = bench.dut.u_line_writer.ctl_rd_void_q;
  assign writer_rd_row = bench.dut.u_line_writer.ctl_rd_row;
  assign writer_rd_slot = bench.dut.u_line_writer.ctl_rd_slot;
  assign writer_row_idx_q = bench.dut.u_line_writer.row_idx_q;
  assign writer_row_frame_q = bench.dut.u_line_writer.row_frame_q;

  function automatic string part_name(input int part);
    case (part)
      0: return "u_part_nw";
      1: return "u_part_ne";
      2: return "u_part_sw";
      default: return "u_part_se";
    endcase
  endfunction

  function automatic string lane_name(input int lane);
    return $sformatf("%s.g_lane[%0d].u_lane", part_name(lane / 2), lane % 2);
  endfunction

  int probe_errors = 0;

  // Report through the top-level bench, so that its verdict counts the probes
  task automatic probe_fail(input string message);
    probe_errors++;
    bench.fail({"probe: ", message});
  endtask

  // Minimum search: the result registers load on a start edge, from the
  // lane that is picked (lane 0 first), and hold on every other edge

  bit          search_armed [PARTS];
  bit          search_due [PARTS];
  bit          search_loaded [PARTS];
  logic        search_want_lane [PARTS];
  logic [6:0]  search_want_point [PARTS];
  logic [1:0]  search_want_slot [PARTS];
  logic        search_want_void [PARTS];
  logic [10:0] search_held [PARTS];
  int          search_loads [PARTS];
  int          search_void_loads [PARTS];
  int          search_holds [PARTS];

  initial begin
    for (int part = 0; part < PARTS; part++) begin
      search_armed[part] = 1'b0;
      search_due[part] = 1'b0;
      search_loaded[part] = 1'b0;
      search_loads[part] = 0;
      search_void_loads[part] = 0;
      search_holds[part] = 0;
    end
  end

  task automatic check_search(input int part);
    logic [10:0] now;
    logic        lane;
    now = {search_lane_q[part], search_res_point_q[part], search_res_slot_q[part], search_res_void_q[part]};

    // judge nothing before a reset has reached the unit
    if (!search_armed[part]) begin
      search_armed[part] = !search_rst_n[part];
      return;
    end

    // compare the edge just passed
    if (search_due[part]) begin
      if (search_lane_q[part] !== search_want_lane[part])
        probe_fail($sformatf("%s.u_min_search.lane_q %b after a start, picked lane %b",
                             part_name(part), search_lane_q[part], search_want_lane[part]));
      if (search_res_point_q[part] !== search_want_point[part])
        probe_fail($sformatf("%s.u_min_search.res_point_q %0d after a start, lane %b gives point %0d",
                             part_name(part), search_res_point_q[part], search_want_lane[part],
                             search_want_point[part]));
      if (search_res_slot_q[part] !== search_want_slot[part])
        probe_fail($sformatf("%s.u_min_search.res_slot_q %0d after a start, lane %b gives slot %0d",
                             part_name(part), search_res_slot_q[part], search_want_lane[part],
                             search_want_slot[part]));
      if (search_res_void_q[part] !== search_want_void[part])
        probe_fail($sformatf("%s.u_min_search.res_void_q %b after a start, lane %b gives void %b",
                             part_name(part), search_res_void_q[part], search_want_lane[part],
                             search_want_void[part]));
      search_loads[part]++;
      if (search_want_void[part])
        search_void_loads[part]++;
      search_loaded[part] = 1'b1;
    end
    else if (search_loaded[part]) begin
      if (now !== search_held[part])
        probe_fail($sformatf("%s.u_min_search result registers changed with start low: lane_q %b point %0d slot %0d void %b, held lane_q %b point %0d slot %0d void %b",
                             part_name(part), now[10], now[9:3], now[2:1], now[0], search_held[part][10],
                             search_held[part][9:3], search_held[part][2:1], search_held[part][0]));
      search_holds[part]++;
    end
    search_held[part] = now;

    // note what the coming edge must load
    search_due[part] = search_start[part];
    if (search_start[part]) begin
      lane = !search_valid[part][0];
      search_want_lane[part] = lane;
      search_want_point[part] = search_point[part][7*lane +: 7];
      search_want_slot[part] = search_slot[part][2*lane +: 2];
      search_want_void[part] = search_void[part][lane];
    end
  endtask

  // Lane snapshot: a row is 512 steps and window n ends with step 128n + 127.
  // The window's labels are those that come with that step: point 8r + 2n + l,
  // the row's history slot, and void when the row is closed by an abandoned
  // frame by then. The snapshot takes them when last_diff_q is high and holds
  // them, and its sums, until the next one.

  bit           lane_armed [LANES];
  int           lane_steps [LANES];
  label_t       lane_labels [LANES][$];
  bit           lane_due [LANES];
  label_t       lane_want [LANES];
  bit           lane_known [LANES];
  logic [777:0] lane_held [LANES];
  int           lane_loads [LANES];
  int           lane_void_loads [LANES];
  int           lane_holds [LANES];

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_armed[lane] = 1'b0;
      lane_steps[lane] = 0;
      lane_due[lane] = 1'b0;
      lane_known[lane] = 1'b0;
      lane_loads[lane] = 0;
      lane_void_loads[lane] = 0;
      lane_holds[lane] = 0;
    end
  end

  task automatic check_lane(input int lane);
    logic [777:0] now;
    label_t label;
    now = {lane_sums[lane], lane_sums_point_q[lane], lane_sums_slot_q[lane], lane_sums_void_q[lane]};

    // judge nothing before a reset has reached the lane
    if (!lane_armed[lane]) begin
      lane_armed[lane] = !lane_rst_n[lane];
      return;
    end

    // compare the edge just passed
    if (lane_due[lane]) begin
      if (lane_sums_point_q[lane] !== lane_want[lane].point)
        probe_fail($sformatf("%s.sums_point_q %0d after a snapshot, window ended as point %0d",
                             lane_name(lane), lane_sums_point_q[lane], lane_want[lane].point));
      if (lane_sums_slot_q[lane] !== lane_want[lane].slot)
        probe_fail($sformatf("%s.sums_slot_q %0d after a snapshot, window ended with slot %0d",
                             lane_name(lane), lane_sums_slot_q[lane], lane_want[lane].slot));
      if (lane_sums_void_q[lane] !== lane_want[lane].void_flag)
        probe_fail($sformatf("%s.sums_void_q %b after a snapshot of point %0d, window ended with void %b",
                             lane_name(lane), lane_sums_void_q[lane], lane_want[lane].point,
                             lane_want[lane].void_flag));
      if (lane_sums_void[lane] !== lane_want[lane].void_flag)
        probe_fail($sformatf("%s sums_void %b at the minimum search after a snapshot of point %0d, window ended with void %b",
                             lane_name(lane), lane_sums_void[lane], lane_want[lane].point,
                             lane_want[lane].void_flag));
      lane_loads[lane]++;
      if (lane_want[lane].void_flag)
        lane_void_loads[lane]++;
      lane_known[lane] = 1'b1;
    end
    else if (lane_known[lane]) begin
      if (now !== lane_held[lane])
        probe_fail($sformatf("%s snapshot changed with last_diff_q low: point %0d slot %0d void %b, held point %0d slot %0d void %b, sums %s",
                             lane_name(lane), now[9:3], now[2:1], now[0], lane_held[lane][9:3],
                             lane_held[lane][2:1], lane_held[lane][0],
                             now[777:10] === lane_held[lane][777:10] ? "held" : "changed"));
      lane_holds[lane]++;
    end
    lane_held[lane] = now;

    // note what the coming edge does
    lane_due[lane] = lane_last_diff_q[lane];
    if (lane_last_diff_q[lane]) begin
      if (lane_labels[lane].size() == 0) begin
        probe_fail($sformatf("%s snapshot with no window ended", lane_name(lane)));
        lane_due[lane] = 1'b0;
      end
      else begin
        lane_want[lane] = lane_labels[lane].pop_front();
      end
    end
    if (!lane_rst_n[lane]) begin
      lane_steps[lane] = 0;
      lane_labels[lane].delete();
    end
    else if (lane_step[lane]) begin
      if (lane_steps[lane] % WINDOW_STEPS == WINDOW_STEPS - 1) begin
        label.point = {lane_rd_row[lane], 2'(lane_steps[lane] / WINDOW_STEPS), 1'(lane % 2)};
        label.slot = lane_rd_slot[lane];
        label.void_flag = lane_rd_void[lane];
        lane_labels[lane].push_back(label);
      end
      lane_steps[lane] = (lane_steps[lane] + 1) % ROW_STEPS;
    end
  endtask

  // Writer: the step label registers keep their reset value, zero, from the
  // reset edge until the first step loads them

  bit writer_reset_edge = 1'b0;
  bit writer_fire_edge = 1'b0;
  bit writer_holding = 1'b0;
  int writer_resets = 0;
  int writer_held_cycles = 0;
  int writer_first_loads = 0;

  task automatic check_writer();
    string where;
    if (writer_reset_edge || (writer_holding && !writer_fire_edge)) begin
      where = writer_reset_edge ? "in reset" : "after reset release, before the first step";
      if (writer_row_frame_q !== 2'b00)
        probe_fail($sformatf("u_line_writer.row_frame_q %b %s, reset value 00", writer_row_frame_q, where));
      if (writer_row_idx_q !== 4'd0)
        probe_fail($sformatf("u_line_writer.row_idx_q %0d %s, reset value 0", writer_row_idx_q, where));
      if (writer_rd_set_q !== 4'd0)
        probe_fail($sformatf("u_line_writer.ctl_rd_set_q %b %s, reset value 0000", writer_rd_set_q, where));
      if (writer_rd_void_q !== 4'd0)
        probe_fail($sformatf("u_line_writer.ctl_rd_void_q %b %s, reset value 0000", writer_rd_void_q, where));
      if (writer_rd_row !== 16'd0)
        probe_fail($sformatf("u_line_writer.ctl_rd_row_q 0x%04h %s, reset value 0", writer_rd_row, where));
      if (writer_rd_slot !== 8'd0)
        probe_fail($sformatf("u_line_writer.ctl_rd_slot_q 0x%02h %s, reset value 0", writer_rd_slot, where));
      if (writer_reset_edge)
        writer_resets++;
      else
        writer_held_cycles++;
      writer_holding = 1'b1;
    end
    else if (writer_holding) begin
      writer_holding = 1'b0;
      writer_first_loads++;
    end
    writer_reset_edge = !writer_rst_n;
    writer_fire_edge = writer_fire;
  endtask

  // Strip banks: a bank's read enable rises for the cycle after a valid read
  // port asks for that bank, and only then. A write is held back exactly when
  // a valid port reads the write's bank.

  bit         banks_armed [PARTS];
  logic [3:0] banks_want_re [PARTS];
  logic [3:0] banks_want_other [PARTS];
  int         banks_reads [PARTS][4];
  int         banks_idle [PARTS][4];
  int         banks_writes [PARTS];
  int         banks_held [PARTS];
  int         banks_re_errors [PARTS];
  int         banks_hold_errors [PARTS];

  initial begin
    for (int part = 0; part < PARTS; part++) begin
      banks_armed[part] = 1'b0;
      banks_writes[part] = 0;
      banks_held[part] = 0;
      banks_re_errors[part] = 0;
      banks_hold_errors[part] = 0;
      for (int bank = 0; bank < 4; bank++) begin
        banks_reads[part][bank] = 0;
        banks_idle[part][bank] = 0;
      end
    end
  end

  task automatic check_banks(input int part);
    logic [3:0] hit;
    logic       busy;

    // judge nothing before a reset has reached the banks
    if (!banks_armed[part]) begin
      banks_armed[part] = !banks_rst_n[part];
      banks_want_re[part] = 4'b0000;
      banks_want_other[part] = 4'b0000;
      return;
    end

    // compare the read enables loaded at the edge just passed
    for (int bank = 0; bank < 4; bank++) begin
      if (banks_re_q[part][bank] !== banks_want_re[part][bank]) begin
        banks_re_errors[part]++;
        probe_fail($sformatf("%s.u_strip_banks.bank_re_q[%0d] %b, the cycle before %s",
                             part_name(part), bank, banks_re_q[part][bank],
                             banks_want_re[part][bank] ? "a valid port read this bank"
                                                       : "no valid port read this bank"));
      end
      if (banks_want_re[part][bank])
        banks_reads[part][bank]++;
      else if (banks_want_other[part][bank])
        banks_idle[part][bank]++;
    end

    // decode the read ports as the bank compare must
    hit = 4'b0000;
    for (int port = 0; port < 2; port++) begin
      if (banks_rp_valid[part][port] === 1'b1)
        hit[banks_rp_bank[part][2*port +: 2]] = 1'b1;
    end
    busy = banks_rst_n[part] && (hit != 4'b0000);

    // check the write hold in this cycle
    if (banks_rst_n[part] && banks_write_valid[part]) begin
      if (banks_write_go[part] !== !hit[banks_write_bank[part]]) begin
        banks_hold_errors[part]++;
        probe_fail($sformatf("%s.u_strip_banks write to bank %0d %s, with read ports valid %b banks %0d and %0d",
                             part_name(part), banks_write_bank[part],
                             banks_write_go[part] ? "let go" : "held back", banks_rp_valid[part],
                             banks_rp_bank[part][1:0], banks_rp_bank[part][3:2]));
      end
      banks_writes[part]++;
      if (!banks_write_go[part])
        banks_held[part]++;
    end

    // note what the coming edge must load
    banks_want_re[part] = banks_rst_n[part] ? hit : 4'b0000;
    banks_want_other[part] = busy ? ~hit : 4'b0000;
  endtask

  // Sample at the falling edge, as the top-level bench does
  always @(negedge bench.core_clk) begin
    for (int part = 0; part < PARTS; part++)
      check_search(part);
    for (int part = 0; part < PARTS; part++)
      check_banks(part);
    for (int lane = 0; lane < LANES; lane++)
      check_lane(lane);
    check_writer();
  end

  // Judge the probes when the top-level bench ends its run. Every check must
  // have seen its events, void windows included, or it proved nothing.
  final begin
    int empty;
    empty = 0;
    for (int part = 0; part < PARTS; part++) begin
      $display("probe: %s.u_min_search %0d result loads (%0d void), %0d edges held",
               part_name(part), search_loads[part], search_void_loads[part], search_holds[part]);
      if (search_loads[part] == 0 || search_void_loads[part] == 0 || search_holds[part] == 0) begin
        $display("ERROR probe: %s.u_min_search result check saw %0d loads, %0d void loads and %0d held edges, and needs one of each",
                 part_name(part), search_loads[part], search_void_loads[part], search_holds[part]);
        empty++;
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      $display("probe: %s %0d snapshots (%0d void), %0d edges held", lane_name(lane), lane_loads[lane],
               lane_void_loads[lane], lane_holds[lane]);
      if (lane_loads[lane] == 0 || lane_void_loads[lane] == 0 || lane_holds[lane] == 0) begin
        $display("ERROR probe: %s snapshot check saw %0d snapshots, %0d void ones and %0d held edges, and needs one of each",
                 lane_name(lane), lane_loads[lane], lane_void_loads[lane], lane_holds[lane]);
        empty++;
      end
    end
    for (int part = 0; part < PARTS; part++) begin
      $display("probe: %s.u_strip_banks reads by bank %0d %0d %0d %0d, idle beside another read %0d %0d %0d %0d, %0d writes offered (%0d held), %0d read enable errors, %0d write hold errors",
               part_name(part), banks_reads[part][0], banks_reads[part][1], banks_reads[part][2],
               banks_reads[part][3], banks_idle[part][0], banks_idle[part][1], banks_idle[part][2],
               banks_idle[part][3], banks_writes[part], banks_held[part], banks_re_errors[part],
               banks_hold_errors[part]);
      for (int bank = 0; bank < 4; bank++) begin
        if (banks_reads[part][bank] == 0 || banks_idle[part][bank] == 0) begin
          $display("ERROR probe: %s.u_strip_banks read enable check of bank %0d saw %0d reads and %0d idle cycles beside another read, and needs one of each",
                   part_name(part), bank, banks_reads[part][bank], banks_idle[part][bank]);
          empty++;
        end
      end
      if (banks_writes[part] == 0 || banks_held[part] == 0) begin
        $display("ERROR probe: %s.u_strip_banks write hold check saw %0d writes and %0d held, and needs one of each",
                 part_name(part), banks_writes[part], banks_held[part]);
        empty++;
      end
    end
    $display("probe: u_line_writer %0d reset edges, %0d cycles held after release, %0d first steps",
             writer_resets, writer_held_cycles, writer_first_loads);
    if (writer_resets == 0 || writer_held_cycles == 0 || writer_first_loads == 0) begin
      $display("ERROR probe: u_line_writer reset value check saw %0d reset edges, %0d held cycles and %0d first steps, and needs one of each",
               writer_resets, writer_held_cycles, writer_first_loads);
      empty++;
    end
    if (probe_errors == 0 && empty == 0 && bench.errors == 0) begin
      $display("probe: every check passed");
      $display("BENCH PASS");
    end
    else begin
      $display("probe: %0d probe errors, %0d checks with no events, %0d bench errors in all", probe_errors,
               empty, bench.errors);
      $display("BENCH FAIL");
    end
  end

endmodule
