// Self-checking top-level testbench of pcs_rx
`timescale 1ns/1ps

module pcs_rx_tb;
  import pcs_rx_tb_pkg::*;

  // Top registers (node 0)
  localparam int AM_ROWS = 8'h00;
  localparam int COMMIT = 8'h01;
  localparam int STATUS = 8'h02;
  localparam int DESKEW_ERRORS = 8'h03;
  localparam int LANES_UP_0 = 8'h04;
  localparam int LANES_UP_1 = 8'h05;
  localparam int INGRESS = 8'h08;
  localparam int EGRESS = 8'h10;
  localparam int MIDDLE = 8'h18;

  // Partition registers (node 1 + g)
  localparam int LANE_AM_ROWS = 8'h00;
  localparam int LANE_CONTROL = 8'h01;
  localparam int LANE_COMMIT = 8'h02;
  localparam int LANE_STATUS = 8'h03;
  localparam int LANE_INFO = 8'h04;
  localparam int LOCK_LOSSES = 8'h08;

  localparam int SHORT_ROWS = 16;
  localparam int MAX_SKEW_BITS = 4780;
  localparam real FAST_PPM = 2000.0;
  localparam int TIMING_ROWS = 48;
  localparam real LOCK_LATENCY_NS = 60.0;
  localparam int LATEST_VALID_MARKER = 3;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [7:0] lane_clk;
  logic [7:0] lane_rst_n = '0;
  logic [159:0] serdes_data [8];
  logic [7:0] ring_in;
  logic [7:0] ring_out;
  logic [1279:0] cw_data;
  logic cw_valid;
  logic cw_start;
  logic cw_am;
  logic [1027:0] fec_data = '0;
  logic [3:0] fec_valid = '0;
  logic [3:0] fec_am = '0;
  logic [1055:0] mac_data;
  logic [15:0] mac_valid;
  logic scan_en = 1'b0;
  logic [89:0] scan_in = '0;
  logic [89:0] scan_out;

  pcs_rx dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .lane_clk_0(lane_clk[0]),
    .lane_clk_1(lane_clk[1]),
    .lane_clk_2(lane_clk[2]),
    .lane_clk_3(lane_clk[3]),
    .lane_clk_4(lane_clk[4]),
    .lane_clk_5(lane_clk[5]),
    .lane_clk_6(lane_clk[6]),
    .lane_clk_7(lane_clk[7]),
    .lane_rst_n_0(lane_rst_n[0]),
    .lane_rst_n_1(lane_rst_n[1]),
    .lane_rst_n_2(lane_rst_n[2]),
    .lane_rst_n_3(lane_rst_n[3]),
    .lane_rst_n_4(lane_rst_n[4]),
    .lane_rst_n_5(lane_rst_n[5]),
    .lane_rst_n_6(lane_rst_n[6]),
    .lane_rst_n_7(lane_rst_n[7]),
    .serdes_data_0(serdes_data[0]),
    .serdes_data_1(serdes_data[1]),
    .serdes_data_2(serdes_data[2]),
    .serdes_data_3(serdes_data[3]),
    .serdes_data_4(serdes_data[4]),
    .serdes_data_5(serdes_data[5]),
    .serdes_data_6(serdes_data[6]),
    .serdes_data_7(serdes_data[7]),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .cw_data(cw_data),
    .cw_valid(cw_valid),
    .cw_start(cw_start),
    .cw_am(cw_am),
    .fec_data(fec_data),
    .fec_valid(fec_valid),
    .fec_am(fec_am),
    .mac_data(mac_data),
    .mac_valid(mac_valid),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  for (genvar g = 0; g < 8; g++) begin : gen_serdes
    serdes_lane #(.INDEX(g)) u_serdes (
      .lane_clk(lane_clk[g]),
      .serdes_data(serdes_data[g])
    );
  end

  ring_master u_ring (
    .ring_clk(ring_clk),
    .ring_in(ring_in),
    .ring_out(ring_out)
  );

  line_source source;
  row_checker rows;
  mac_checker mac;
  fec_decoder decoder;
  clos_setting clos;

  string test_name;
  string then_name;
  real core_period_ns = 0.94118;
  int seed = 1;
  int lane_of [LANES];
  int offset_sense = 0;

  // Clocks
  bit clocks_running = 0;

  initial begin
    real phase;
    longint edge_count = 0;
    wait (clocks_running);
    phase = $realtime;
    forever begin
      #(phase + (edge_count + 1) * core_period_ns / 2.0 - $realtime);
      edge_count++;
      core_clk = ~core_clk;
    end
  end

  initial begin
    wait (clocks_running);
    #($urandom_range(9999) / 1000.0);
    forever begin
      #5.0;
      ring_clk = ~ring_clk;
    end
  end

  // Output monitor and decoder, 100 ps after each core edge
  longint core_cycle = 0;
  bit monitor_on = 0;
  bit rows_forbidden = 0;
  int reset_age = -1;
  int release_age = 0;
  longint gap = 0;
  longint longest_gap = 0;
  longint window_rows = 0;

  initial begin
    forever begin
      @(posedge core_clk);
      #0.1;
      core_cycle++;
      if (monitor_on)
        monitor();
      drive_fec();
    end
  end

  task automatic monitor();
    int valid_count;
    if (!core_rst_n) begin
      reset_age++;
      release_age = 0;
    end
    else begin
      reset_age = -1;
      release_age++;
    end

    if ($isunknown(cw_valid) || $isunknown(mac_valid))
      fail("cw_valid or mac_valid is unknown");
    if (reset_age >= 4 && (cw_valid || mac_valid != 0))
      fail("cw_valid or mac_valid high while the core is in reset");
    if (reset_age == 4) begin
      mac.flush();
      rows.running = 0;
    end

    // Rows
    if (cw_valid) begin
      longint w;
      if ($isunknown({cw_data, cw_start, cw_am}))
        fail("cw_data, cw_start or cw_am unknown while cw_valid is high");
      if (rows_forbidden)
        fail("cw_valid high while it must stay low");
      w = rows.check(cw_data, cw_start, cw_am);
      decoder.take_row(cw_data, w, cw_am, rows.tolerated != 0, core_cycle);
      if (gap > longest_gap)
        longest_gap = gap;
      gap = 0;
      window_rows++;
    end
    else begin
      gap++;
    end

    // MAC blocks
    valid_count = 0;
    while (valid_count < 16 && mac_valid[valid_count])
      valid_count++;
    if (mac_valid != 0 && mac_valid != 16'hFFFF)
      fail($sformatf("mac_valid is %h, neither all ones nor all zeros", mac_valid));
    for (int j = 0; j < valid_count; j++)
      if ($isunknown(mac_data[66 * j +: 66]))
        fail($sformatf("mac_data block %0d unknown while valid", j));
    if (core_rst_n) begin
      for (int j = 0; j < valid_count; j++)
        mac.take(mac_data[66 * j +: 66]);
      mac.check_progress(core_cycle, 400);
    end
  endtask

  task automatic drive_fec();
    bit [1027:0] data;
    bit [3:0] valid;
    bit [3:0] am;
    if (decoder == null)
      return;
    decoder.transfer(core_cycle, core_rst_n && monitor_on, release_age > 4, data, valid, am);
    fec_data = data;
    fec_valid = valid;
    fec_am = am;
  endtask

  // Helpers
  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  function automatic real period_ns();
    return source.period_words * lane_period_ns;
  endfunction

  int early_partition = 0;

  task automatic spread_skew(input int max_bits, input bit worst_corner);
    int base = $urandom_range(39);
    int order [LANES];
    for (int lane = 0; lane < LANES; lane++) begin
      order[lane] = lane;
      source.delay_bits[lane] = base + $urandom_range(max_bits);
    end
    if (worst_corner) begin
      int late_partition;
      early_partition = $urandom_range(PARTITIONS - 1);
      late_partition = (early_partition + 1 + $urandom_range(PARTITIONS - 2)) % PARTITIONS;
      source.delay_bits[source.slot_lane[early_partition][$urandom_range(3)]] = base;
      source.delay_bits[source.slot_lane[late_partition][$urandom_range(3)]] = base + max_bits;
    end
  endtask

  task automatic new_line_layout();
    source.shuffle_lanes();
    for (int g = 0; g < PARTITIONS; g++)
      source.boundary[g] = $urandom_range(159);
  endtask

  task automatic start_clocks(input bit same_phase);
    real ppm = same_phase ? 0.0 : ($urandom_range(200) - 100.0);
    lane_period_ns = 1.50588 / (1.0 + ppm * 1.0e-6);
    for (int g = 0; g < PARTITIONS; g++) begin
      lane_phase_ns[g] = same_phase ? 3.0 : 3.0 + $urandom_range(1505) / 1000.0;
      lane_clock_stopped[g] = 0;
    end
    $display("lane clocks %0.6f ns (%0.0f ppm against nominal), core %0.5f ns", lane_period_ns, ppm,
             core_period_ns);
    clocks_running = 1;
    lanes_running = 1;
  endtask

  task automatic power_up();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    lane_rst_n = '0;
    #80;
    monitor_on = 1;
    #20;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    lane_rst_n = '1;
    #60;
  endtask

  task automatic configure_period(input int value);
    for (int g = 0; g < PARTITIONS; g++) begin
      u_ring.queue_write(1 + g, LANE_AM_ROWS, value);
      u_ring.queue_write(1 + g, LANE_COMMIT, 1);
    end
    u_ring.queue_write(0, AM_ROWS, value);
    u_ring.queue_write(0, COMMIT, 1);
    u_ring.finish_writes();
  endtask

  task automatic lanes_up(output bit [31:0] up);
    int low;
    int high;
    int low_tag;
    int high_tag;
    bit done;
    bit dropped;
    u_ring.post(0, 0, LANES_UP_0, 0, low_tag);
    u_ring.post(0, 0, LANES_UP_1, 0, high_tag);
    u_ring.collect(low_tag, done, low, dropped);
    u_ring.collect(high_tag, done, high, dropped);
    up = {16'(high), 16'(low)};
  endtask

  task automatic wait_lanes_up(input bit [31:0] wanted, input real timeout_ns);
    bit [31:0] up;
    real limit = $realtime + timeout_ns;
    forever begin
      lanes_up(up);
      if ((up & wanted) == wanted)
        return;
      if ($realtime > limit)
        fail($sformatf("lanes not up after %0.0f ns: LANES_UP %h, wanted %h", timeout_ns, up, wanted));
    end
  endtask

  task automatic wait_lanes_down(input bit [31:0] wanted, input real timeout_ns, input string what);
    bit [31:0] up;
    real limit = $realtime + timeout_ns;
    forever begin
      lanes_up(up);
      if ((up & wanted) == 0)
        return;
      if ($realtime > limit)
        fail($sformatf("%s: lanes %h still up after %0.0f ns", what, up & wanted, timeout_ns));
    end
  endtask

  task automatic expect_lock_loss_counts(input int counts [LANES]);
    for (int p = 0; p < LANES; p++)
      u_ring.queue_expect(1 + p / 4, LOCK_LOSSES + p % 4, 16'hFFFF, counts[p]);
    u_ring.finish_expects();
  endtask

  // Counts of the lanes in mask must read count, all other lanes 0
  task automatic expect_lock_losses(input bit [31:0] mask, input int count);
    int counts [LANES];
    for (int p = 0; p < LANES; p++)
      counts[p] = mask[p] ? count : 0;
    expect_lock_loss_counts(counts);
  endtask

  // Lane numbers and offsets as software reads them; offsets may count either way round
  task automatic read_lane_map(output int reported_offset [LANES]);
    int value [LANES];
    int tags [LANES];
    for (int attempt = 0; attempt < 20; attempt++) begin
      bit all_valid = 1;
      for (int p = 0; p < LANES; p++)
        u_ring.post(0, 1 + p / 4, LANE_INFO + p % 4, 0, tags[p]);
      for (int p = 0; p < LANES; p++) begin
        bit done;
        bit dropped;
        u_ring.collect(tags[p], done, value[p], dropped);
        if (!done)
          fail("LANE register read not done");
        if (!value[p][0] || !value[p][12])
          all_valid = 0;
      end
      if (all_valid)
        break;
      #(period_ns() / 2);
    end
    for (int p = 0; p < LANES; p++) begin
      int g = p / 4;
      int k = p % 4;
      int lane = (value[p] >> 7) & 31;
      if (!value[p][0] || !value[p][12])
        fail($sformatf("partition %0d lane %0d: LANE reads %h, not locked with a valid number", g, k, value[p]));
      if (lane != source.lane_at(g, k))
        fail($sformatf("partition %0d lane %0d reports lane number %0d, the line carries %0d", g, k, lane,
                       source.lane_at(g, k)));
      check_offset(p, value[p]);
      lane_of[p] = lane;
      reported_offset[p] = (value[p] >> 1) & 63;
    end
  endtask

  function automatic void check_offset(input int p, input int value);
    int g = p / 4;
    int k = p % 4;
    int offset = (value >> 1) & 63;
    int sent = source.offset_at(g, k);
    if (offset > 39)
      fail($sformatf("partition %0d lane %0d reports offset %0d", g, k, offset));
    if (offset_sense == 0)
      offset_sense = (offset == sent) ? 1 : (offset == (40 - sent) % 40) ? 2 : 3;
    if ((offset_sense == 1 && offset != sent) || (offset_sense == 2 && offset != (40 - sent) % 40) ||
        offset_sense == 3)
      fail($sformatf("partition %0d lane %0d reports offset %0d, marker starts at word bit %0d", g, k,
                     offset, sent));
  endfunction

  // Lock and offset of every lane, read once, without waiting for the lane numbers
  task automatic read_offsets(output int reported_offset [LANES]);
    int tags [LANES];
    for (int p = 0; p < LANES; p++)
      u_ring.post(0, 1 + p / 4, LANE_INFO + p % 4, 0, tags[p]);
    for (int p = 0; p < LANES; p++) begin
      bit done;
      bit dropped;
      int value;
      u_ring.collect(tags[p], done, value, dropped);
      if (!done)
        fail("LANE register read not done");
      if (!value[0])
        fail($sformatf("partition %0d lane %0d: LANE reads %h with its lane up", p / 4, p % 4, value));
      check_offset(p, value);
      reported_offset[p] = (value >> 1) & 63;
    end
  endtask

  task automatic commit_map(input int map [LANES], input int rotate);
    clos.route(map, rotate);
    for (int i = 0; i < 8; i++) begin
      u_ring.queue_write(0, INGRESS + i, clos.ingress[i]);
      u_ring.queue_write(0, EGRESS + i, clos.egress[i]);
    end
    for (int m = 0; m < 4; m++) begin
      u_ring.queue_write(0, MIDDLE + 2 * m, clos.middle[m][0]);
      u_ring.queue_write(0, MIDDLE + 2 * m + 1, clos.middle[m][1]);
    end
    u_ring.queue_write(0, COMMIT, 1);
    u_ring.finish_writes();
  endtask

  task automatic wait_rows(input int count, input real timeout_ns, input string what);
    longint target = rows.checked + count;
    real limit = $realtime + timeout_ns;
    while (rows.checked < target) begin
      if ($realtime > limit)
        fail($sformatf("%s: %0d rows within %0.0f ns, wanted %0d", what, count - (target - rows.checked),
                       timeout_ns, count));
      wait_core(16);
    end
  endtask

  task automatic expect_quiet(input real duration_ns, input string what);
    longint rows_before = rows.checked;
    #(duration_ns);
    if (rows.checked != rows_before)
      fail($sformatf("%s: %0d rows while cw_valid must be low", what, rows.checked - rows_before));
  endtask

  task automatic clear_status();
    u_ring.write(0, STATUS, 16'h000C);
  endtask

  task automatic bring_up();
    int offsets [LANES];
    power_up();
    configure_period(SHORT_ROWS);
    wait_lanes_up('1, 12 * period_ns());
    read_lane_map(offsets);
    commit_map(lane_of, 0);
    wait_rows(400, 8 * period_ns(), "rows after the first map commit");
    clear_status();
    reset_traffic_stats();
  endtask

  task automatic reset_traffic_stats();
    longest_gap = 0;
    gap = 0;
  endtask

  task automatic expect_steady(input string what, input int restarts_before);
    if (rows.restarts != restarts_before)
      fail($sformatf("%s: rows restarted %0d times", what, rows.restarts - restarts_before));
    if (longest_gap > 6)
      fail($sformatf("%s: cw_valid low for %0d cycles in a row", what, longest_gap));
  endtask

  task automatic check_lanes_locked(input int skip_partition);
    for (int g = 0; g < PARTITIONS; g++) begin
      if (g == skip_partition)
        continue;
      u_ring.queue_expect(1 + g, LANE_STATUS, 16'h0F0F, 16'h0F0F);
      for (int k = 0; k < 4; k++)
        u_ring.queue_expect(1 + g, LOCK_LOSSES + k, 16'hFFFF, 0);
    end
    u_ring.finish_expects();
  endtask

  task automatic clear_lock_losses();
    for (int g = 0; g < PARTITIONS; g++)
      for (int k = 0; k < 4; k++)
        u_ring.queue_write(1 + g, LOCK_LOSSES + k, 0);
    u_ring.finish_writes();
  endtask

  task automatic read_value(input int node, input int address, output int value);
    u_ring.read(node, address, value);
  endtask

  // Run 1
  task automatic test_workload();
    longint start_cycle;
    longint start_rows;
    int errors_before;
    int errors_after;
    int restarts;
    real rate;
    bring_up();
    read_value(0, DESKEW_ERRORS, errors_before);
    restarts = rows.restarts;
    reset_traffic_stats();
    wait_core(200);
    start_cycle = core_cycle;
    start_rows = window_rows;
    wait_core(8000);
    rate = 100.0 * (window_rows - start_rows) / (core_cycle - start_cycle);
    expect_steady("workload", restarts);
    read_value(0, DESKEW_ERRORS, errors_after);
    if (errors_after != errors_before)
      fail("DESKEW_ERRORS counted in steady traffic");
    u_ring.expect_value(0, STATUS, 16'h001F, 16'h0013);
    if (mac.judged < 20000)
      fail($sformatf("only %0d MAC blocks judged", mac.judged));
    $display("rows checked %0d, MAC blocks checked %0d (%0d judged), MAC restarts %0d", rows.checked,
             mac.checked, mac.judged, mac.restarts);
    $display("FIGURE row_rate_pct %0.3f", rate);
  endtask

  // Run 2
  // Shift that puts a copy of the common bytes at another offset of the same half as the marker's
  function automatic int fake_shift_at(int g, int k, int step);
    int sent = source.offset_at(g, k);
    int reported = (offset_sense == 1) ? sent : (40 - sent) % 40;
    int fake_reported = 20 * (reported / 20) + (reported % 20 + step) % 20;
    int fake_sent = (offset_sense == 1) ? fake_reported : (40 - fake_reported) % 40;
    return (fake_sent - sent + 40) % 40;
  endfunction

  // Two copies after the reset, half a period and one and a half periods after the first
  // marker that a lane can find
  task automatic place_fake_markers();
    for (int g = 0; g < PARTITIONS; g++)
      for (int k = 0; k < 4; k++) begin
        int lane = source.lane_at(g, k);
        longint now_word = longint'(($realtime - lane_phase_ns[g]) / lane_period_ns) - source.delay_bits[lane] / 40;
        longint first_marker = ((now_word + 16) / source.period_words + 1) * source.period_words;
        for (int f = 0; f < 2; f++) begin
          source.fake_word[lane][f] = first_marker + f * source.period_words + source.period_words / 2;
          source.fake_shift[lane][f] = fake_shift_at(g, k, (f == 0) ? 14 : 7);
        end
      end
  endtask

  task automatic test_offsets();
    bit seen [LANES][40];
    int offsets [LANES];
    power_up();
    configure_period(SHORT_ROWS);
    for (int p = 0; p < LANES; p++)
      for (int o = 0; o < 40; o++)
        seen[p][o] = 0;

    // Every PCS lane of every partition takes each offset once
    for (int step = 0; step < 40; step++) begin
      real release_time;
      real limit;
      bit [31:0] up;
      real sample_time;
      lane_rst_n = '0;
      new_line_layout();
      for (int g = 0; g < PARTITIONS; g++)
        for (int k = 0; k < 4; k++)
          source.place_lane(g, k, (step + 10 * k + 3 * g) % 40, $urandom_range(115));
      for (int lane = 0; lane < LANES; lane++)
        source.fake_word[lane] = '{-1, -1};

      // In lane reset, one partition shows its lanes unlocked with no valid lane number
      #40;
      u_ring.queue_expect(1 + step % 8, LANE_STATUS, 16'h000F, 0);
      u_ring.queue_expect(1 + step % 8, LANE_INFO + step % 4, 16'h1001, 0);
      u_ring.finish_expects();
      lane_rst_n = '1;
      release_time = $realtime;
      if (step % 2 == 1)
        place_fake_markers();

      // Lock within ceil(40/20) + 1 marker periods of the first marker, four of the reset release.
      // The fake markers may cost a lock machine two more periods.
      limit = release_time + (step % 2 == 1 ? 6 : 4) * period_ns() + 100.0;
      forever begin
        sample_time = $realtime;
        lanes_up(up);
        if (up == '1)
          break;
        if (sample_time > limit)
          fail($sformatf("offset step %0d: lanes %h still down %0.0f ns after the lane reset", step, ~up,
                         sample_time - release_time));
      end
      if (step % 8 == 0)
        $display("offset step %0d: all lanes up within %0.0f ns (%0.2f marker periods)", step,
                 $realtime - release_time, ($realtime - release_time) / period_ns());

      // Offsets of all lanes on every step, so that each lane reports each of the 40 offsets. Lane numbers
      // are read on every fourth step, while a copy of the common bytes in every period must not move a
      // locked lane's offset.
      if (step % 4 == 0 || step == 39) begin
        if (step > 0)
          for (int p = 0; p < LANES; p++)
            source.fake_every_shift[source.lane_at(p / 4, p % 4)] = fake_shift_at(p / 4, p % 4, 11);
        read_lane_map(offsets);
        for (int lane = 0; lane < LANES; lane++)
          source.fake_every_shift[lane] = -1;
      end
      else begin
        read_offsets(offsets);
      end
      for (int p = 0; p < LANES; p++)
        seen[p][source.offset_at(p / 4, p % 4)] = 1;
    end

    for (int p = 0; p < LANES; p++)
      for (int o = 0; o < 40; o++)
        if (!seen[p][o])
          fail($sformatf("offset %0d never seen on partition %0d lane %0d", o, p / 4, p % 4));
    $display("all 40 offsets locked and reported on every PCS lane, offset field %s", offset_sense == 1 ?
             "counts the marker's first bit in the word" : "counts back from the word end");
  endtask

  // Run 3
  task automatic test_skew();
    int errors;
    int offsets [LANES];
    int restarts;
    real lock_order [PARTITIONS];
    spread_skew(MAX_SKEW_BITS, 1);
    power_up();
    lane_rst_n = '0;
    configure_period(SHORT_ROWS);

    // Lanes released in random order, so they lock in random order
    for (int g = 0; g < PARTITIONS; g++)
      lock_order[g] = $urandom_range(int'(period_ns()));
    for (int step = 0; step < 8; step++) begin
      int next = 0;
      for (int g = 1; g < PARTITIONS; g++)
        if (lock_order[g] < lock_order[next])
          next = g;
      lane_rst_n[next] = 1'b1;
      lock_order[next] = 1.0e9;
      #(period_ns() / 8);
    end
    wait_lanes_up('1, 12 * period_ns());
    read_lane_map(offsets);
    commit_map(lane_of, 0);
    wait_rows(1500, 10 * period_ns(), "rows with 180 ns of skew");
    clear_status();
    $display("180 ns skew: %0d rows checked", rows.checked);

    // The earliest lane's SerDes clock runs fast until its deskew FIFO overflows
    u_ring.write(0, DESKEW_ERRORS, 0);
    restarts = rows.restarts;
    reset_traffic_stats();
    begin
      real fast_start = $realtime;
      real fast_time;
      int errors_again;
      lane_offset_ppm[early_partition] = FAST_PPM;
      forever begin
        read_value(0, DESKEW_ERRORS, errors);
        if (errors != 0)
          break;
        if ($realtime > fast_start + 40000.0)
          fail($sformatf("partition %0d clock %0.0f ppm fast for 40 us and no DESKEW_ERRORS", early_partition,
                         FAST_PPM));
      end
      fast_time = $realtime - fast_start;
      wait_core(40);
      if (rows.restarts == restarts && longest_gap < 40 && gap < 40)
        fail("cw_valid stayed up through a deskew FIFO overflow");
      $display("partition %0d clock %0.0f ppm fast: deskew FIFO overflow after %0.0f ns, DESKEW_ERRORS %0d",
               early_partition, FAST_PPM, fast_time, errors);

      // As long slow again takes the skew back to where it was, then the clocks are equal
      lane_offset_ppm[early_partition] = -FAST_PPM;
      #(fast_time);
      lane_offset_ppm[early_partition] = 0.0;
      restarts = rows.restarts;
      wait_rows(1500, 16 * period_ns(), "rows after the lane clocks were equal again");
      read_value(0, DESKEW_ERRORS, errors);
      #(2 * period_ns());
      read_value(0, DESKEW_ERRORS, errors_again);
      if (errors_again != errors)
        fail($sformatf("DESKEW_ERRORS still counting with equal lane clocks (%0d, then %0d)", errors, errors_again));
      reset_traffic_stats();
      restarts = rows.restarts;
      #(2 * period_ns());
      expect_steady("equal lane clocks after an overflow", restarts);
      u_ring.expect_value(0, STATUS, 16'h0007, 16'h0003);
    end

    // Beyond the FIFO: 136 words is out of reach both ways round a 272-word period
    lane_rst_n = '0;
    for (int lane = 0; lane < LANES; lane++)
      source.delay_bits[lane] = 20 + $urandom_range(1000);
    source.delay_bits[$urandom_range(LANES - 1)] = 20 + 136 * 40;
    u_ring.write(0, DESKEW_ERRORS, 0);
    #30;
    rows_forbidden = 1;
    lane_rst_n = '1;
    wait_lanes_up('1, 12 * period_ns());
    #(6 * period_ns());
    read_value(0, DESKEW_ERRORS, errors);
    if (errors == 0)
      fail("skew beyond the FIFO counted no DESKEW_ERRORS");
    u_ring.expect_value(0, STATUS, 16'h0002, 16'h0000);
    rows_forbidden = 0;
    $display("skew beyond the FIFO: DESKEW_ERRORS %0d, cw_valid low", errors);

    // Back inside
    lane_rst_n = '0;
    spread_skew(MAX_SKEW_BITS, 1);
    #30;
    lane_rst_n = '1;
    restarts = rows.restarts;
    wait_rows(1500, 16 * period_ns(), "rows after the skew came back inside the FIFO");
    u_ring.write(0, DESKEW_ERRORS, 0);
    u_ring.expect_value(0, DESKEW_ERRORS, 16'hFFFF, 0);
    u_ring.expect_value(0, STATUS, 16'h0007, 16'h0003);
  endtask

  // Run 4
  task automatic test_lane_reset();
    int victim = $urandom_range(7);
    int other = (victim + 1 + $urandom_range(6)) % 8;
    int restarts;
    int value;
    int tag;
    bit done;
    bit dropped;
    real stop_time;
    bring_up();
    clear_lock_losses();
    u_ring.write(0, DESKEW_ERRORS, 0);

    // Lane reset alone in mid-traffic
    restarts = rows.restarts;
    wait_core($urandom_range(300));
    lane_rst_n[victim] = 1'b0;
    #12;
    lane_rst_n[victim] = 1'b1;

    // Ring access to the partition in the first ring cycle after the release
    @(posedge ring_clk);
    #1;
    u_ring.post(0, 1 + victim, LANE_STATUS, 0, tag);
    u_ring.collect(tag, done, value, dropped);
    if (!done || (value & 16'h000F) != 0)
      fail($sformatf("partition %0d STATUS right after its lane reset reads %h (done %0d)", victim, value, done));
    wait_core(64);
    if (gap < 40)
      fail("cw_valid stayed up through a lane reset");
    check_lanes_locked(victim);
    wait_rows(1500, 16 * period_ns(), "rows after a lane reset");
    if (rows.restarts == restarts)
      fail("rows did not restart at a marker row after a lane reset");
    u_ring.expect_value(1 + victim, LANE_STATUS, 16'h0F0F, 16'h0F0F);
    u_ring.expect_value(0, DESKEW_ERRORS, 16'hFFFF, 0);
    $display("lane reset of partition %0d: relocked and recovered", victim);

    // Lane clock paused with its data held back: 5 lane cycles is under the monitor's 16 core cycles, 12 is over
    begin
      int paused = 0;
      int latest [PARTITIONS];
      for (int g = 0; g < PARTITIONS; g++) begin
        latest[g] = 0;
        for (int k = 0; k < 4; k++)
          if (source.delay_bits[source.slot_lane[g][k]] > latest[g])
            latest[g] = source.delay_bits[source.slot_lane[g][k]];
        if (latest[g] < latest[paused])
          paused = g;
      end
      lane_clock_holds_data[paused] = 1;

      restarts = rows.restarts;
      wait_core($urandom_range(300));
      reset_traffic_stats();
      lane_clock_stopped[paused] = 1;
      #(5 * lane_period_ns);
      lane_clock_stopped[paused] = 0;
      #(2 * period_ns());
      if (rows.restarts != restarts || longest_gap > 40)
        fail($sformatf("partition %0d lane clock paused for 5 cycles: rows restarted %0d times, gap of %0d cycles",
                       paused, rows.restarts - restarts, longest_gap));
      u_ring.expect_value(1 + paused, LANE_STATUS, 16'h0F0F, 16'h0F0F);

      wait_core($urandom_range(300));
      reset_traffic_stats();
      lane_clock_stopped[paused] = 1;
      #(12 * lane_period_ns);
      lane_clock_stopped[paused] = 0;
      wait_rows(800, 16 * period_ns(), "rows after a lane clock paused for 12 cycles");
      if (longest_gap < 100)
        fail($sformatf("partition %0d lane clock paused for 12 cycles: lanes kept up, longest gap %0d cycles", paused,
                       longest_gap));
      u_ring.expect_value(1 + paused, LANE_STATUS, 16'h0F0F, 16'h0F0F);
      u_ring.expect_value(0, DESKEW_ERRORS, 16'hFFFF, 0);
      $display("lane clock of partition %0d paused: 5 cycles kept its lanes up, 12 took them down", paused);
    end

    // Lane clock stopped in mid-traffic
    wait_core($urandom_range(300));
    reset_traffic_stats();
    lane_clock_stopped[other] = 1;
    stop_time = $realtime;
    begin
      longint last = rows.checked;
      longint stopped_cycle = core_cycle;
      while (core_cycle < stopped_cycle + 34) begin
        wait_core(1);
        if (rows.checked != last && core_cycle > stopped_cycle + 32)
          fail("rows still valid 32 core cycles after a lane clock stopped");
        last = rows.checked;
      end
    end
    rows_forbidden = 1;
    #300;
    begin
      bit [31:0] up;
      lanes_up(up);
      if (up[4 * other +: 4] != 4'h0)
        fail($sformatf("partition %0d lanes still up with its lane clock stopped", other));
      u_ring.expect_value(1 + other, LANE_STATUS, 16'h0F00, 16'h0000);
    end
    rows_forbidden = 0;
    lane_clock_stopped[other] = 0;
    wait_rows(1500, 24 * period_ns(), "rows after a stopped lane clock restarted");
    u_ring.expect_value(1 + other, LANE_STATUS, 16'h0F0F, 16'h0F0F);
    $display("stopped lane clock of partition %0d: lanes down, recovered", other);

    // Lane reset while the lane clock is stopped
    lane_clock_stopped[victim] = 1;
    #100;
    rows_forbidden = 1;
    lane_rst_n[victim] = 1'b0;
    #40;
    lane_rst_n[victim] = 1'b1;
    #100;
    rows_forbidden = 0;
    lane_clock_stopped[victim] = 0;
    wait_rows(1500, 24 * period_ns(), "rows after a lane reset given with the lane clock stopped");
    u_ring.expect_value(1 + victim, LANE_STATUS, 16'h0F0F, 16'h0F0F);
    $display("lane reset of partition %0d with its clock stopped: relocked, recovered", victim);
  endtask

  // Run 5
  task automatic test_core_reset();
    int restarts;
    longint mac_restarts;

    // Lanes within three words of each other, so all their marker words pass the lane FIFOs together
    spread_skew(120, 0);
    bring_up();
    clear_lock_losses();
    u_ring.write(0, DESKEW_ERRORS, 0);
    wait_core($urandom_range(500));

    // Reset while the decoder holds a marker pair, released as flow 0 starts returning it
    while (!(decoder.collected == 1 && decoder.pair_first))
      wait_core(1);
    // Flow 1 two cycles behind: with the drift of 4 that is the interface's bound of 8 blocks
    decoder.flow_lag = 2;
    while (decoder.collected != 0)
      wait_core(1);
    core_rst_n = 1'b0;
    wait_core(decoder.delay - 2);
    core_rst_n = 1'b1;
    mac_restarts = mac.restarts;
    wait_core(100);
    decoder.flow_lag = 0;

    // Lock kept, no rows and no commit until software commits
    rows_forbidden = 1;
    wait_lanes_up('1, 0);
    check_lanes_locked(-1);
    #(3 * period_ns());
    u_ring.expect_value(0, STATUS, 16'h0011, 16'h0000);
    rows_forbidden = 0;
    restarts = rows.restarts;
    u_ring.write(0, COMMIT, 1);
    wait_rows(1500, 8 * period_ns(), "rows after the commit that follows a core reset");
    u_ring.expect_value(0, STATUS, 16'h0013, 16'h0013);
    wait_core(300);
    if (mac.restarts == mac_restarts)
      fail("MAC stream did not restart after the core reset");
    $display("core reset: lock kept, rows back after one commit, MAC restarts %0d", mac.restarts);

    // Short core resets on a marker row, while marker words still sit in the lane FIFOs, each committed at once
    for (int delay = 0; delay < 3; delay++) begin
      @(posedge core_clk iff (cw_valid && cw_am));
      wait_core(2 * delay);
      core_rst_n = 1'b0;
      wait_core(6);
      core_rst_n = 1'b1;
      u_ring.write(0, COMMIT, 1);
      restarts = rows.restarts;
      wait_rows(400, 6 * period_ns(), "rows after a core reset on a marker row");
      if (rows.restarts == restarts)
        fail("rows after a core reset did not restart at a marker row");
    end
    check_lanes_locked(-1);
    u_ring.expect_value(0, DESKEW_ERRORS, 16'hFFFF, 0);
    u_ring.expect_value(0, STATUS, 16'h0017, 16'h0013);
    $display("core resets on marker rows: only new words in order after each, no deskew errors");
  endtask

  // Run 6
  task automatic test_ring_reset();
    int restarts;
    int victim = $urandom_range(7);
    bring_up();
    restarts = rows.restarts;
    reset_traffic_stats();

    // Short pulse then a long one, traffic unchanged
    for (int pulse = 0; pulse < 2; pulse++) begin
      @(posedge ring_clk);
      #3;
      ring_rst_n = 1'b0;
      #(pulse == 0 ? 20 : 1000);
      ring_rst_n = 1'b1;
      #(2 * period_ns());
      expect_steady(pulse == 0 ? "short ring reset" : "long ring reset", restarts);
      u_ring.expect_value(0, AM_ROWS, 16'hFFFF, 4096);
      u_ring.expect_value(0, INGRESS, 16'hFFFF, 16'h00E4);
      u_ring.expect_value(0, MIDDLE + 1, 16'hFFFF, 16'h01F5);
      u_ring.expect_value(0, STATUS, 16'h0013, 16'h0013);
      u_ring.expect_value(1 + victim, LANE_AM_ROWS, 16'hFFFF, 4096);
      u_ring.expect_value(1 + victim, LANE_CONTROL, 16'hFFFF, 16'h000F);
      check_lanes_locked(-1);
    end

    // Ring access starting k cycles after the release: dropped whole, or served
    for (int k = 1; k <= 4; k++) begin
      int tag;
      bit done;
      bit dropped;
      int value;
      @(posedge ring_clk);
      #3;
      ring_rst_n = 1'b0;
      u_ring.allow_drops = 1;
      #30;
      @(posedge ring_clk);
      #3;
      ring_rst_n = 1'b1;
      repeat (k - 1) @(posedge ring_clk);
      #0.5;
      u_ring.post(0, 1 + victim, LANE_AM_ROWS, 0, tag);
      u_ring.collect(tag, done, value, dropped);
      repeat (6) @(posedge ring_clk);
      u_ring.allow_drops = 0;
      if (!dropped && (!done || value != 4096))
        fail($sformatf("ring read %0d cycles after a ring reset came back damaged (done %0d, %h)", k, done,
                       value));
      if (k >= 3 && dropped)
        fail($sformatf("ring read entering %0d cycles after the ring reset release was dropped", k));
    end
    expect_steady("ring resets", restarts);

    // Partition settings committed while its lane is in reset take effect at the release
    lane_rst_n[victim] = 1'b0;
    u_ring.write(1 + victim, LANE_AM_ROWS, SHORT_ROWS);
    u_ring.write(1 + victim, LANE_CONTROL, 16'h0007);
    u_ring.write(1 + victim, LANE_COMMIT, 1);
    #100;
    lane_rst_n[victim] = 1'b1;
    #(5 * period_ns());
    u_ring.expect_value(1 + victim, LANE_STATUS, 16'h000F, 16'h0007);
    u_ring.write(1 + victim, LANE_CONTROL, 16'h000F);
    u_ring.write(1 + victim, LANE_COMMIT, 1);
    wait_rows(1500, 16 * period_ns(), "rows after the partition settings were committed in lane reset");
    u_ring.expect_value(1 + victim, LANE_STATUS, 16'h000F, 16'h000F);
    $display("ring resets: traffic and lock unchanged; partition %0d settings applied after its lane reset",
             victim);
  endtask

  // Run 7
  task automatic test_relock();
    int offsets [LANES];
    int identity [LANES];
    int slipped = $urandom_range(7);
    bit identity_map = 1;
    power_up();

    // Power-up: rows only after a commit of the right map
    rows_forbidden = 1;
    configure_period(SHORT_ROWS);
    wait_lanes_up('1, 12 * period_ns());
    #(3 * period_ns());
    read_lane_map(offsets);
    for (int p = 0; p < LANES; p++)
      if (lane_of[p] != p)
        identity_map = 0;
    if (identity_map)
      fail("line layout came out as the identity map");
    u_ring.expect_value(0, STATUS, 16'h0017, 16'h0016);
    rows_forbidden = 0;
    commit_map(lane_of, 0);
    wait_rows(800, 8 * period_ns(), "rows after the right map was committed");
    clear_status();
    u_ring.expect_value(0, STATUS, 16'h001F, 16'h0013);

    // SerDes lane slips by one bit: its PCS lanes move round by one output
    clear_lock_losses();
    for (int m = 0; m < 4; m++)
      rows.tolerated[source.slot_lane[slipped][m]] = 1'b1;
    source.boundary[slipped] += 1;
    for (int cycle = 0; gap < 200; cycle++) begin
      if (cycle > 12 * source.period_words)
        fail("cw_valid still high long after a SerDes slip");
      wait_core(1);
    end
    rows_forbidden = 1;
    #(12 * period_ns());
    u_ring.expect_value(0, STATUS, 16'h0007, 16'h0006);
    read_lane_map(offsets);
    expect_lock_losses(32'hF << (4 * slipped), 1);
    rows_forbidden = 0;
    commit_map(lane_of, 0);
    wait_rows(800, 8 * period_ns(), "rows after the slipped lanes' map was committed");
    clear_status();
    u_ring.expect_value(0, STATUS, 16'h0007, 16'h0003);

    // A write clears its own counter only
    begin
      int cleared = $urandom_range(3);
      u_ring.write(1 + slipped, LOCK_LOSSES + cleared, 16'hFFFF);
      expect_lock_losses((32'hF << (4 * slipped)) & ~(32'h1 << (4 * slipped + cleared)), 1);
    end

    // A ring reset clears the counters left, and the lanes run on
    begin
      int restarts = rows.restarts;
      reset_traffic_stats();
      @(posedge ring_clk);
      #3;
      ring_rst_n = 1'b0;
      #100;
      ring_rst_n = 1'b1;
      #(period_ns());
      expect_lock_losses(0, 0);
      expect_steady("ring reset with lock losses counted", restarts);
    end
    $display("slip on SerDes lane %0d: relocked rotated, rows back after the new map (%0d rows had the slip)",
             slipped, rows.tolerated_rows);
  endtask

  // Run 8
  task automatic test_commit();
    int restarts;
    int wrong [LANES];
    int a;
    int b;
    longint last;
    bring_up();
    restarts = rows.restarts;
    reset_traffic_stats();

    // Same permutation, other middle switches, committed anywhere in a period
    for (int rotate = 1; rotate <= 3; rotate++) begin
      wait_core($urandom_range(500));
      commit_map(lane_of, rotate);
      #(2 * period_ns());
    end
    expect_steady("map commits in mid-traffic", restarts);
    u_ring.expect_value(0, STATUS, 16'h0007, 16'h0003);

    // A wrong permutation drops cw_valid on the first marker row that uses it
    wrong = lane_of;
    a = $urandom_range(31);
    b = (a + 1 + $urandom_range(30)) % 32;
    wrong[a] = lane_of[b];
    wrong[b] = lane_of[a];
    commit_map(wrong, 0);
    #(3 * period_ns());
    last = rows.last_word;
    if ((last + 1) % source.period_words != 0)
      fail($sformatf("cw_valid fell after row %0d, not rows_before a marker row", last));
    u_ring.expect_value(0, STATUS, 16'h0007, 16'h0006);
    commit_map(lane_of, 2);
    wait_rows(800, 8 * period_ns(), "rows after the right map was committed again");
    clear_status();
    u_ring.expect_value(0, STATUS, 16'h0007, 16'h0003);
    $display("map commits in mid-traffic: %0d rows checked, none mixed", rows.checked);
  endtask

  // Run 14
  // Every SerDes lane carries its own PCS lanes in physical order, so the lane-number check
  // would pass on the switch settings as they leave reset.
  task automatic test_reset_map();
    int offsets [LANES];
    int restarts;
    for (int g = 0; g < PARTITIONS; g++) begin
      for (int m = 0; m < 4; m++)
        source.slot_lane[g][m] = 4 * g + m;
      source.boundary[g] = 4 * $urandom_range(39);
    end
    spread_skew(MAX_SKEW_BITS, 0);
    power_up();
    rows_forbidden = 1;

    // Partitions committed to the short period, the top's period staged only
    for (int g = 0; g < PARTITIONS; g++) begin
      u_ring.queue_write(1 + g, LANE_AM_ROWS, SHORT_ROWS);
      u_ring.queue_write(1 + g, LANE_COMMIT, 1);
    end
    u_ring.queue_write(0, AM_ROWS, SHORT_ROWS);
    u_ring.finish_writes();
    wait_lanes_up('1, 12 * period_ns());
    read_lane_map(offsets);
    for (int p = 0; p < LANES; p++)
      if (lane_of[p] != p)
        fail($sformatf("physical lane %0d reports lane number %0d in a line in physical order", p, lane_of[p]));

    // No commit, no rows. The core still holds the service period, so deskew has not armed either.
    #(4 * period_ns());
    u_ring.expect_value(0, AM_ROWS, 16'hFFFF, SHORT_ROWS);
    u_ring.expect_value(0, STATUS, 16'h0017, 16'h0000);
    rows_forbidden = 0;

    // One commit with the switch registers never written
    u_ring.write(0, COMMIT, 1);
    wait_rows(800, 10 * period_ns(), "rows after a commit of the switch settings left at reset");
    restarts = rows.restarts;
    reset_traffic_stats();
    #(2 * period_ns());
    expect_steady("identity map from the reset values", restarts);
    u_ring.expect_value(0, STATUS, 16'h0017, 16'h0013);
    $display("lanes in physical order: no rows before the commit, rows in order after one commit of the reset settings");
  endtask

  // Run 9
  task automatic test_marker_errors();
    int restarts;
    int offsets [LANES];
    source.marker_error_pct = 5;
    bring_up();
    clear_lock_losses();
    u_ring.write(0, DESKEW_ERRORS, 0);
    restarts = rows.restarts;
    reset_traffic_stats();
    #(10 * period_ns());
    expect_steady("marker bit errors", restarts);
    u_ring.expect_value(0, DESKEW_ERRORS, 16'hFFFF, 0);
    check_lanes_locked(-1);
    read_lane_map(offsets);
    u_ring.expect_value(0, STATUS, 16'h0007, 16'h0003);
    $display("marker bit errors: no restart, lane numbers right, %0d rows checked", rows.checked);

    // Unique-byte errors, a different byte of UM0 to UM5 on each lane in each phase
    source.marker_error_pct = 0;
    restarts = rows.restarts;
    reset_traffic_stats();

    // Single-bit errors, every bit of every unique byte at least once, under a forged code
    for (int phase = 0; phase < 3; phase++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        int pick = (lane + LANES * phase) % 48;
        source.unique_error_byte[lane] = pick % 6;
        source.unique_error_mask[lane] = 8'h01 << (pick / 6);
        source.forged_code[lane] = 8'((lane + 1 + $urandom_range(30)) % LANES);
      end
      #(3 * period_ns());
      read_lane_map(offsets);
      u_ring.expect_value(0, STATUS, 16'h0007, 16'h0003);
    end
    for (int lane = 0; lane < LANES; lane++)
      source.unique_error_byte[lane] = -1;
    expect_steady("unique-byte errors", restarts);
    check_lanes_locked(-1);
    $display("unique-byte errors on UM0 to UM5 across the lanes: lane numbers kept, lane check neither passed nor failed");

    // Missed markers on one lane of each partition: runs of up to three keep the lock, the run of four loses it
    begin
      bit [31:0] pattern = 32'b1_1110_1110_1110_1101;
      bit [31:0] planned = '0;
      int chosen = $urandom_range(3);
      for (int g = 0; g < PARTITIONS; g++) begin
        int k = (g + chosen) % 4;
        planned[4 * g + k] = 1'b1;
        source.missed_plan[source.lane_at(g, k)] = pattern;
      end
      source.plan_period = source.next_period() + 1;
      restarts = rows.restarts;
      reset_traffic_stats();
      while (source.next_period() <= source.plan_period + 12)
        #(period_ns() / 8);
      #(period_ns() / 4);
      expect_steady("runs of up to three missed markers", restarts);
      begin
        bit [31:0] up;
        lanes_up(up);
        if (up != '1)
          fail($sformatf("LANES_UP %h after runs of up to three missed markers", up));
      end
      for (int p = 0; p < LANES; p++)
        if (planned[p])
          u_ring.queue_expect(1 + p / 4, LOCK_LOSSES + p % 4, 16'hFFFF, 0);
      u_ring.finish_expects();
      wait_lanes_down(planned, 8 * period_ns(), "lanes that missed four markers in a row");
      #50;
      rows_forbidden = 1;
      expect_lock_losses(planned, 1);
      wait_lanes_up('1, 5 * period_ns() + 100.0);
      rows_forbidden = 0;
      wait_rows(800, 8 * period_ns(), "rows after the markers came back");
      expect_lock_losses(planned, 1);
      u_ring.expect_value(0, DESKEW_ERRORS, 16'hFFFF, 0);
      for (int lane = 0; lane < LANES; lane++)
        source.missed_plan[lane] = '0;
      $display("missed markers on lanes %h: three in a row kept the lock, four lost it once, relocked", planned);
    end

    // One marker with a forged code, self-consistent, on one lane of each partition. The lane numbers
    // must hold, and the top's lane-number check must fail on that marker row.
    begin
      int chosen = $urandom_range(3);
      int tags [PARTITIONS];
      int lanes [PARTITIONS];
      for (int g = 0; g < PARTITIONS; g++) begin
        int lane;
        lanes[g] = (g + chosen) % 4;
        lane = source.lane_at(g, lanes[g]);
        source.forged_plan[lane] = 1'b1;
        source.forged_plan_code[lane] = 8'((lane + 1 + $urandom_range(30)) % LANES);
      end
      source.plan_period = source.next_period() + 1;
      while (source.next_period() <= source.plan_period + 2) begin
        for (int g = 0; g < PARTITIONS; g++)
          u_ring.post(0, 1 + g, LANE_INFO + lanes[g], 0, tags[g]);
        for (int g = 0; g < PARTITIONS; g++) begin
          bit done;
          bit dropped;
          int value;
          int number;
          u_ring.collect(tags[g], done, value, dropped);
          number = (value >> 7) & 31;
          if (value[12] && number != source.lane_at(g, lanes[g]))
            fail($sformatf("partition %0d lane %0d took lane number %0d from a single marker, the line carries %0d", g,
                           lanes[g], number, source.lane_at(g, lanes[g])));
        end
      end
      #(period_ns());
      for (int lane = 0; lane < LANES; lane++)
        source.forged_plan[lane] = 1'b0;
      read_lane_map(offsets);
      rows_forbidden = 1;
      u_ring.expect_value(0, STATUS, 16'h0007, 16'h0006);
      $display("a single forged marker: lane numbers kept, the top's lane-number check failed");
    end
  endtask

  // Run 13
  // Missed-marker plan of 28 periods from a pattern seed: runs of one to three missed
  // markers, each followed by one or two received ones. The state is a xorshift of its own,
  // so one round can be replayed from its pattern seed alone.
  localparam int DROP_PLAN_PERIODS = 28;
  localparam int DROP_ROUNDS = 6;

  function automatic bit [31:0] drop_plan(input int unsigned pattern_seed);
    bit [31:0] plan = '0;
    int unsigned state = pattern_seed * 32'h9E3779B9 + 32'h6A09E667;
    int position = state % 2;
    while (position < DROP_PLAN_PERIODS) begin
      int run;
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      run = 1 + state % 3;
      for (int q = position; q < position + run && q < DROP_PLAN_PERIODS; q++)
        plan[q] = 1'b1;
      position += run + 1 + ((state >> 8) % 3 == 0 ? 1 : 0);
    end
    return plan;
  endfunction

  function automatic int longest_run(input bit [31:0] plan);
    int best = 0;
    int now = 0;
    for (int q = 0; q < 32; q++) begin
      now = plan[q] ? now + 1 : 0;
      if (now > best)
        best = now;
    end
    return best;
  endfunction

  // Rounds 0 and 1 drop the same markers on all 32 lanes, round 0 the densest plan
  // (three missed, one received), later rounds a plan of its own on each lane. The lanes
  // run at the full 180 ns of skew.
  // +drop_plan=<hex> replaces round 0's plan without the run-length guard, so that a
  // plan with a run of four can be seen to fail the lock-loss check.
  task automatic test_marker_drop_all();
    int restarts;
    int offsets [LANES];
    bit [31:0] up;
    bit [31:0] plans [LANES];
    bit [31:0] dense_plan = 32'h0777_7777;
    bit forced = $value$plusargs("drop_plan=%h", dense_plan);
    spread_skew(MAX_SKEW_BITS, 1);
    bring_up();
    clear_lock_losses();
    u_ring.write(0, DESKEW_ERRORS, 0);
    restarts = rows.restarts;
    reset_traffic_stats();

    for (int round = 0; round < DROP_ROUNDS; round++) begin
      int unsigned round_seed = seed * 1000 + round;
      int losses [LANES];
      int tags [LANES];
      int missed = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (round == 0)
          source.missed_plan[lane] = dense_plan;
        else if (round == 1)
          source.missed_plan[lane] = drop_plan(round_seed);
        else
          source.missed_plan[lane] = drop_plan(round_seed * 64 + lane);
        plans[lane] = source.missed_plan[lane];
        if (!(forced && round == 0) && longest_run(source.missed_plan[lane]) > 3)
          fail($sformatf("drop round %0d: lane %0d plan %h has a run of more than three", round, lane,
                         source.missed_plan[lane]));
        missed += $countones(source.missed_plan[lane]);
      end

      // Every lane sees each planned period, and one received marker after it
      source.plan_period = source.next_period() + 1;
      while (source.next_period() <= source.plan_period + DROP_PLAN_PERIODS + 1)
        #(period_ns() / 8);
      #(period_ns());
      for (int lane = 0; lane < LANES; lane++)
        source.missed_plan[lane] = '0;

      for (int p = 0; p < LANES; p++)
        u_ring.post(0, 1 + p / 4, LOCK_LOSSES + p % 4, 0, tags[p]);
      for (int p = 0; p < LANES; p++) begin
        bit done;
        bit dropped;
        u_ring.collect(tags[p], done, losses[p], dropped);
        if (!done)
          fail("LOCK_LOSSES read not done");
      end
      for (int p = 0; p < LANES; p++)
        if (losses[p] != 0)
          fail($sformatf("drop round %0d (pattern seed %0d): partition %0d lane %0d (PCS lane %0d) counts %0d lock losses, its plan %h",
                         round, round_seed, p / 4, p % 4, source.lane_at(p / 4, p % 4), losses[p],
                         plans[source.lane_at(p / 4, p % 4)]));
      lanes_up(up);
      if (up != '1)
        fail($sformatf("drop round %0d: LANES_UP %h", round, up));
      expect_steady($sformatf("drop round %0d", round), restarts);
      $display("drop round %0d (pattern seed %0d): %0d markers missed over 32 lanes, no lock loss, %0d rows checked",
               round, round_seed, missed, rows.checked);
    end

    u_ring.expect_value(0, DESKEW_ERRORS, 16'hFFFF, 0);
    u_ring.expect_value(0, STATUS, 16'h0007, 16'h0003);
    check_lanes_locked(-1);
    read_lane_map(offsets);
    if (mac.judged < 20000)
      fail($sformatf("only %0d MAC blocks judged", mac.judged));
    $display("markers dropped on all 32 lanes in runs of up to three: %0d rounds, no lock loss, %0d rows and %0d MAC blocks checked",
             DROP_ROUNDS, rows.checked, mac.checked);
  endtask

  // Partition settings staged and committed on every partition while the lanes run
  task automatic commit_while_running();
    int chosen = $urandom_range(3);
    int disabled_lane [PARTITIONS];
    bit [31:0] disabled = '0;
    int counts [LANES];
    bit [31:0] up;
    int restarts;
    real limit = 4 * period_ns() + 100.0;
    for (int g = 0; g < PARTITIONS; g++) begin
      disabled_lane[g] = (g + chosen) % 4;
      disabled[4 * g + disabled_lane[g]] = 1'b1;
    end
    clear_lock_losses();

    // Staged values stay in the ring nodes until a commit
    restarts = rows.restarts;
    reset_traffic_stats();
    for (int g = 0; g < PARTITIONS; g++) begin
      u_ring.queue_write(1 + g, LANE_AM_ROWS, SHORT_ROWS + 1);
      u_ring.queue_write(1 + g, LANE_CONTROL, 16'h000F & ~(16'h1 << disabled_lane[g]));
    end
    u_ring.finish_writes();
    #(5 * period_ns());
    expect_steady("partition AM_ROWS and CONTROL staged without a commit", restarts);
    lanes_up(up);
    if (up != '1)
      fail($sformatf("LANES_UP %h with partition settings staged but not committed", up));
    for (int g = 0; g < PARTITIONS; g++) begin
      u_ring.queue_expect(1 + g, LANE_STATUS, 16'h0F0F, 16'h0F0F);
      u_ring.queue_expect(1 + g, LANE_AM_ROWS, 16'hFFFF, SHORT_ROWS + 1);
    end
    u_ring.finish_expects();
    expect_lock_losses('0, 0);

    // AM_ROWS 17 against a line of 16: every partition misses its markers and unlocks
    for (int g = 0; g < PARTITIONS; g++) begin
      u_ring.queue_write(1 + g, LANE_CONTROL, 16'h000F);
      u_ring.queue_write(1 + g, LANE_COMMIT, 1);
    end
    u_ring.finish_writes();
    wait_lanes_down('1, 10 * period_ns(), "partitions committed to AM_ROWS 17");
    #50;
    rows_forbidden = 1;
    #(2 * period_ns());
    lanes_up(up);
    if (up != '0)
      fail($sformatf("LANES_UP %h with every partition at AM_ROWS 17", up));
    for (int g = 0; g < PARTITIONS; g++)
      u_ring.queue_expect(1 + g, LANE_STATUS, 16'h0F0F, 16'h0F00);
    u_ring.finish_expects();
    expect_lock_losses('1, 1);

    // Back to 16: relock within four marker periods of the commit
    for (int g = 0; g < PARTITIONS; g++) begin
      u_ring.queue_write(1 + g, LANE_AM_ROWS, SHORT_ROWS);
      u_ring.queue_write(1 + g, LANE_COMMIT, 1);
    end
    u_ring.finish_writes();
    wait_lanes_up('1, limit);
    rows_forbidden = 0;
    wait_rows(400, 8 * period_ns(), "rows after partition AM_ROWS was committed back to 16");
    $display("every partition: AM_ROWS 17 staged changed nothing, committed it unlocked, 16 relocked");

    // A staged search disable alone changes nothing either
    restarts = rows.restarts;
    reset_traffic_stats();
    for (int g = 0; g < PARTITIONS; g++)
      u_ring.queue_write(1 + g, LANE_CONTROL, 16'h000F & ~(16'h1 << disabled_lane[g]));
    u_ring.finish_writes();
    #(2 * period_ns());
    expect_steady("search disable staged without a commit", restarts);
    lanes_up(up);
    if (up != '1)
      fail($sformatf("LANES_UP %h with a search disable staged but not committed", up));

    // Committed, it unlocks those lanes alone and counts one more loss on each
    for (int g = 0; g < PARTITIONS; g++)
      u_ring.queue_write(1 + g, LANE_COMMIT, 1);
    u_ring.finish_writes();
    wait_lanes_down(disabled, 10 * period_ns(), "lanes with their search disabled");
    #50;
    rows_forbidden = 1;
    #(period_ns());
    lanes_up(up);
    if (up != ~disabled)
      fail($sformatf("LANES_UP %h with one lane of each partition disabled", up));
    for (int g = 0; g < PARTITIONS; g++) begin
      u_ring.queue_expect(1 + g, LANE_STATUS, 16'h0F0F, 16'h0F0F & ~(16'h1 << disabled_lane[g]));
      for (int k = 0; k < 4; k++)
        u_ring.queue_expect(1 + g, LANE_INFO + k, 16'h0001, (k == disabled_lane[g]) ? 0 : 1);
    end
    u_ring.finish_expects();
    for (int p = 0; p < LANES; p++)
      counts[p] = disabled[p] ? 2 : 1;
    expect_lock_loss_counts(counts);

    // A disable committed again, with the lanes already unlocked, counts nothing
    for (int g = 0; g < PARTITIONS; g++)
      u_ring.queue_write(1 + g, LANE_COMMIT, 1);
    u_ring.finish_writes();
    #(period_ns());
    expect_lock_loss_counts(counts);

    // Writes elsewhere leave the counters, a write of any value clears its own
    for (int g = 0; g < PARTITIONS; g++)
      for (int address = LANE_INFO; address < LOCK_LOSSES + 8; address++)
        if (address < LOCK_LOSSES || address >= LOCK_LOSSES + 4)
          u_ring.queue_write(1 + g, address, $urandom_range(16'hFFFF));
    u_ring.finish_writes();
    expect_lock_loss_counts(counts);
    for (int g = 0; g < PARTITIONS; g++) begin
      int data [PARTITIONS] = '{16'h0000, 16'hFFFF, 16'h0001, 16'h8000, 16'h0002, 16'h5A5A, 16'h7FFE, 16'h0100};
      int k = (g % 2 == 0) ? disabled_lane[g] : (disabled_lane[g] + 1 + g / 2) % 4;
      u_ring.queue_write(1 + g, LOCK_LOSSES + k, data[g]);
      counts[4 * g + k] = 0;
    end
    u_ring.finish_writes();
    expect_lock_loss_counts(counts);

    // Search enabled again: the disabled lanes relock and rows return
    for (int g = 0; g < PARTITIONS; g++) begin
      u_ring.queue_write(1 + g, LANE_CONTROL, 16'h000F);
      u_ring.queue_write(1 + g, LANE_COMMIT, 1);
    end
    u_ring.finish_writes();
    wait_lanes_up('1, limit);
    rows_forbidden = 0;
    wait_rows(400, 8 * period_ns(), "rows after the search was enabled again");
    expect_lock_loss_counts(counts);
    $display("one lane of each partition: search disable staged changed nothing, committed it unlocked and counted once");
    clear_lock_losses();
    clear_status();
  endtask

  // Run 10
  task automatic test_period();
    int restarts;
    power_up();
    u_ring.expect_value(0, AM_ROWS, 16'hFFFF, 4096);
    u_ring.write(0, AM_ROWS, 15);
    u_ring.expect_value(0, AM_ROWS, 16'hFFFF, 4096);
    u_ring.expect_value(0, STATUS, 16'h0008, 16'h0008);
    u_ring.write(0, STATUS, 16'h0008);
    u_ring.expect_value(0, STATUS, 16'h0008, 16'h0000);
    u_ring.write(0, AM_ROWS, 0);
    u_ring.expect_value(0, AM_ROWS, 16'hFFFF, 4096);
    u_ring.expect_value(0, STATUS, 16'h0008, 16'h0008);
    for (int g = 0; g < PARTITIONS; g++) begin
      u_ring.write(1 + g, LANE_AM_ROWS, 15);
      u_ring.expect_value(1 + g, LANE_AM_ROWS, 16'hFFFF, 4096);
      u_ring.expect_value(1 + g, LANE_STATUS, 16'h0010, 16'h0010);
      u_ring.write(1 + g, LANE_STATUS, 16'h0010);
      u_ring.expect_value(1 + g, LANE_STATUS, 16'h0010, 16'h0000);
    end
    u_ring.write(0, AM_ROWS, 8191);
    u_ring.expect_value(0, AM_ROWS, 16'hFFFF, 8191);
    u_ring.write(0, AM_ROWS, 17);
    u_ring.expect_value(0, AM_ROWS, 16'hFFFF, 17);
    clear_status();

    // The shortest legal period carries traffic
    configure_period(SHORT_ROWS);
    u_ring.expect_value(0, AM_ROWS, 16'hFFFF, SHORT_ROWS);
    u_ring.expect_value(3, LANE_AM_ROWS, 16'hFFFF, SHORT_ROWS);
    u_ring.expect_value(0, STATUS, 16'h0008, 16'h0000);
    begin
      int offsets [LANES];
      wait_lanes_up('1, 12 * period_ns());
      read_lane_map(offsets);
    end
    commit_map(lane_of, 0);
    wait_rows(800, 8 * period_ns(), "rows at AM_ROWS = 16");
    clear_status();
    commit_while_running();

    // Refused writes and commits leave traffic alone
    restarts = rows.restarts;
    reset_traffic_stats();
    u_ring.write(0, AM_ROWS, 15);
    u_ring.write(0, COMMIT, 1);
    for (int g = 0; g < PARTITIONS; g++) begin
      u_ring.write(1 + g, LANE_AM_ROWS, 15);
      u_ring.write(1 + g, LANE_COMMIT, 1);
    end
    #(3 * period_ns());
    expect_steady("refused AM_ROWS", restarts);
    u_ring.expect_value(0, AM_ROWS, 16'hFFFF, SHORT_ROWS);
    u_ring.expect_value(0, STATUS, 16'h000F, 16'h000B);
    for (int g = 0; g < PARTITIONS; g++)
      u_ring.expect_value(1 + g, LANE_STATUS, 16'h001F, 16'h001F);
    $display("AM_ROWS 16 accepted and carried, 15 and 0 refused with the status bits set");

    // Commits of unchanged settings cost no lock
    expect_lock_losses(0, 0);
  endtask

  // Run 11
  task automatic test_ring();
    int unused_addresses [8] = '{8'h06, 8'h07, 8'h20, 8'h21, 8'h40, 8'h7F, 8'h80, 8'hFF};
    int values [$];
    int tags [$];
    int value;
    int tag;
    bit done;
    bit dropped;
    power_up();

    // Reset values on every node
    u_ring.queue_expect(0, AM_ROWS, 16'hFFFF, 4096);
    u_ring.queue_expect(0, COMMIT, 16'hFFFF, 0);
    u_ring.queue_expect(0, STATUS, 16'hFFFF, 0);
    u_ring.queue_expect(0, DESKEW_ERRORS, 16'hFFFF, 0);
    u_ring.queue_expect(0, LANES_UP_0, 16'hFFFF, 0);
    u_ring.queue_expect(0, LANES_UP_1, 16'hFFFF, 0);
    for (int i = 0; i < 8; i++) begin
      u_ring.queue_expect(0, INGRESS + i, 16'hFFFF, 16'h00E4);
      u_ring.queue_expect(0, EGRESS + i, 16'hFFFF, 16'h00E4);
    end
    for (int m = 0; m < 4; m++) begin
      u_ring.queue_expect(0, MIDDLE + 2 * m, 16'hFFFF, 16'h4688);
      u_ring.queue_expect(0, MIDDLE + 2 * m + 1, 16'hFFFF, 16'h01F5);
    end
    foreach (unused_addresses[i])
      u_ring.queue_expect(0, unused_addresses[i], 16'hFFFF, 0);
    for (int g = 0; g < PARTITIONS; g++) begin
      u_ring.queue_expect(1 + g, LANE_AM_ROWS, 16'hFFFF, 4096);
      u_ring.queue_expect(1 + g, LANE_CONTROL, 16'hFFFF, 16'h000F);
      u_ring.queue_expect(1 + g, LANE_COMMIT, 16'hFFFF, 0);
      u_ring.queue_expect(1 + g, LANE_STATUS, 16'hFFFF, 16'h0F00);
      for (int k = 0; k < 4; k++) begin
        u_ring.queue_expect(1 + g, LANE_INFO + k, 16'h1001, 0);
        u_ring.queue_expect(1 + g, LOCK_LOSSES + k, 16'hFFFF, 0);
      end
      u_ring.queue_expect(1 + g, 8'h0C, 16'hFFFF, 0);
      u_ring.queue_expect(1 + g, 8'h7F, 16'hFFFF, 0);
    end

    u_ring.finish_expects();

    // Writes and reads back to back, data flits with bit 7 set
    for (int i = 0; i < 8; i++) begin
      u_ring.queue_write(0, INGRESS + i, 16'h0080 + 16'(i * 13));
      u_ring.queue_write(0, EGRESS + i, 16'h00C5 ^ 16'(i));
    end
    for (int m = 0; m < 4; m++) begin
      u_ring.queue_write(0, MIDDLE + 2 * m, 16'h7FFF - 16'(m));
      u_ring.queue_write(0, MIDDLE + 2 * m + 1, 16'h0180 + 16'(m));
    end
    u_ring.queue_write(0, AM_ROWS, 16'h1F85);
    for (int g = 0; g < PARTITIONS; g++) begin
      u_ring.queue_write(1 + g, LANE_AM_ROWS, 16'h0080 + 16'(g));
      u_ring.queue_write(1 + g, LANE_CONTROL, 16'(g % 16));
    end
    u_ring.finish_writes();
    for (int i = 0; i < 8; i++) begin
      u_ring.queue_expect(0, INGRESS + i, 16'hFFFF, 16'h0080 + 16'(i * 13));
      u_ring.queue_expect(0, EGRESS + i, 16'hFFFF, 16'h00C5 ^ 16'(i));
    end
    for (int m = 0; m < 4; m++) begin
      u_ring.queue_expect(0, MIDDLE + 2 * m, 16'hFFFF, 16'h7FFF - 16'(m));
      u_ring.queue_expect(0, MIDDLE + 2 * m + 1, 16'hFFFF, 16'h0180 + 16'(m));
    end
    u_ring.queue_expect(0, AM_ROWS, 16'hFFFF, 16'h1F85);
    for (int g = 0; g < PARTITIONS; g++) begin
      u_ring.queue_expect(1 + g, LANE_AM_ROWS, 16'hFFFF, 16'h0080 + 16'(g));
      u_ring.queue_expect(1 + g, LANE_CONTROL, 16'hFFFF, 16'(g % 16));
    end

    u_ring.finish_expects();

    // A write and a read of one register in consecutive frames
    for (int g = 0; g <= PARTITIONS; g++) begin
      int address = (g == 0) ? EGRESS + 3 : LANE_CONTROL;
      int data = (g == 0) ? 16'h001B : 16'(15 - g);
      u_ring.post(1, g, address, data, tag);
      tags.push_back(tag);
      u_ring.post(0, g, address, 0, tag);
      tags.push_back(tag);
      values.push_back(data);
    end
    for (int i = 0; i < tags.size(); i++) begin
      u_ring.collect(tags[i], done, value, dropped);
      if (!done)
        fail("back-to-back ring frame not done");
      if (i % 2 == 1 && value != values[i / 2])
        fail($sformatf("read right after a write of node %0d reads %h, written %h", i / 2, value, values[i / 2]));
    end

    // Read-only registers ignore writes, counters clear on any write, unused addresses ignore writes
    u_ring.write(0, LANES_UP_0, 16'hFFFF);
    u_ring.expect_value(0, LANES_UP_0, 16'hFFFF, 0);
    u_ring.write(0, DESKEW_ERRORS, 16'h1234);
    u_ring.expect_value(0, DESKEW_ERRORS, 16'hFFFF, 0);
    u_ring.write(0, 8'h06, 16'hBEEF);
    u_ring.expect_value(0, 8'h06, 16'hFFFF, 0);
    u_ring.write(0, STATUS, 16'hFFE0);
    u_ring.expect_value(0, STATUS, 16'hFFFF, 0);
    for (int g = 0; g < PARTITIONS; g++) begin
      u_ring.write(1 + g, LANE_INFO + g % 4, 16'h1FFF);
      u_ring.expect_value(1 + g, LANE_INFO + g % 4, 16'h1001, 0);
      u_ring.write(1 + g, LOCK_LOSSES + g % 4, 16'h00FF);
      u_ring.expect_value(1 + g, LOCK_LOSSES + g % 4, 16'hFFFF, 0);
      u_ring.write(1 + g, 8'h0E, 16'h5555);
      u_ring.expect_value(1 + g, 8'h0E, 16'hFFFF, 0);
    end

    // Commit toggles, a write of 0 takes no commit
    for (int node = 0; node <= PARTITIONS; node++) begin
      int address = (node == 0) ? COMMIT : LANE_COMMIT;
      u_ring.write(node, address, 0);
      u_ring.expect_value(node, address, 16'h0001, 0);
      u_ring.write(node, address, 1);
      u_ring.expect_value(node, address, 16'h0001, 1);
      u_ring.write(node, address, 16'hFFFF);
      u_ring.expect_value(node, address, 16'h0001, 0);
    end

    // Frames to missing nodes come back not done, and the ring goes on
    for (int node = 9; node < 16; node++) begin
      u_ring.post(node % 2, node, 8'h01, 16'h00A5, tag);
      u_ring.collect(tag, done, value, dropped);
      if (done)
        fail($sformatf("frame to missing node %0d came back done", node));
    end

    // Back to the real settings: traffic and status registers in service
    begin
      int offsets [LANES];
      bit [31:0] up;
      for (int g = 0; g < PARTITIONS; g++)
        u_ring.queue_write(1 + g, LANE_CONTROL, 16'h000F);
      u_ring.finish_writes();
      configure_period(SHORT_ROWS);
      wait_lanes_up('1, 12 * period_ns());
      read_lane_map(offsets);
      commit_map(lane_of, 0);
      wait_rows(400, 8 * period_ns(), "rows after the ring test");
      clear_status();
      u_ring.expect_value(0, STATUS, 16'h001F, 16'h0013);
      for (int g = 0; g < PARTITIONS; g++)
        u_ring.expect_value(1 + g, LANE_STATUS, 16'h0F1F, 16'h0F0F);
    end
    $display("ring: %0d frames, every register per its access type", u_ring.sent_frames);
  endtask

  // Run 12
  bit [1279:0] model_rows [MODEL_LINES];
  bit [67:0] model_mac [16 * MODEL_LINES];
  bit [15:0] model_config [3 * 256];

  // The lists may start rows_before the first row and block we get, so we align on those
  task automatic test_model();
    int row_count = 0;
    int mac_count = 0;
    int config_count = 0;
    int row_index = -1;
    int mac_index = -1;
    real replay_end;
    for (int i = 0; i < MODEL_LINES; i++) begin
      model_serdes[i] = '1;
      model_rows[i] = '1;
    end
    for (int i = 0; i < 16 * MODEL_LINES; i++)
      model_mac[i] = '1;
    for (int i = 0; i < 3 * 256; i++)
      model_config[i] = '1;
    $readmemh("tests/cases/model_serdes.hex", model_serdes);
    $readmemh("tests/cases/model_rows.hex", model_rows);
    $readmemh("tests/cases/model_mac.hex", model_mac);
    $readmemh("tests/cases/model_config.hex", model_config);
    while (replay_lines < MODEL_LINES && model_serdes[replay_lines] != '1)
      replay_lines++;
    while (row_count < MODEL_LINES && model_rows[row_count] != '1)
      row_count++;
    while (mac_count < 16 * MODEL_LINES && model_mac[mac_count] != '1)
      mac_count++;
    while (config_count < 3 * 256 && model_config[config_count] != '1)
      config_count++;
    if (replay_lines == 0 || row_count == 0 || mac_count == 0 || config_count == 0 || config_count % 3 != 0)
      fail("model vector files under tests/cases missing, empty or malformed");
    $display("model vectors: %0d SerDes cycles, %0d rows, %0d MAC blocks, %0d ring writes", replay_lines,
             row_count, mac_count, config_count / 3);

    power_up();
    monitor_on = 0;
    configure_period(SHORT_ROWS);
    wait_lanes_up('1, 12 * period_ns());
    for (int i = 0; i < config_count; i += 3)
      u_ring.queue_write(int'(model_config[i]), int'(model_config[i + 1]), int'(model_config[i + 2]));
    u_ring.finish_writes();
    replay_end = replay_lines * lane_period_ns + 3000.0;

    while (row_index < row_count || mac_index < mac_count) begin
      @(posedge core_clk);
      #0.1;
      if ($realtime > replay_end)
        fail($sformatf("model replay ended at row %0d of %0d and MAC block %0d of %0d", row_index, row_count,
                       mac_index, mac_count));
      if ($isunknown(cw_valid) || $isunknown(mac_valid))
        fail("cw_valid or mac_valid is unknown");
      if (cw_valid && row_index < row_count) begin
        if ($isunknown({cw_data, cw_start, cw_am}))
          fail("cw_data unknown while cw_valid is high");
        if (row_index < 0) begin
          if (!cw_am)
            fail("first valid row is not a marker row");
          for (int i = 0; i < row_count && row_index < 0; i++)
            if (model_rows[i] == cw_data)
              row_index = i;
          if (row_index < 0)
            fail("first row matches no row of model_rows.hex");
          $display("first row is line %0d of model_rows.hex", row_index);
        end
        if (cw_data != model_rows[row_index])
          fail($sformatf("row %0d differs from line %0d of model_rows.hex", core_cycle, row_index));
        decoder.take_row(cw_data, row_index, cw_am, 0, core_cycle);
        row_index++;
      end
      for (int j = 0; j < 16; j++)
        if (mac_valid[j] && mac_index < mac_count) begin
          bit [65:0] block = mac_data[66 * j +: 66];
          if ($isunknown(block))
            fail("mac_data unknown while valid");
          if (mac_index < 0) begin
            for (int i = 0; i < mac_count && mac_index < 0; i++)
              if (model_mac[i][65:0] == block)
                mac_index = i;
            if (mac_index < 0)
              fail("first MAC block matches no line of model_mac.hex");
            $display("first MAC block is line %0d of model_mac.hex", mac_index);
          end
          if (block != model_mac[mac_index][65:0])
            fail($sformatf("MAC block differs from line %0d of model_mac.hex", mac_index));
          mac_index++;
        end
    end
    $display("model replay: rows and MAC blocks match to the ends of both lists");
  endtask

  // Tests that follow another in the same run (+then=)

  // ring_rst_n low across exactly cycles ring_clk edges, released 3 ns after the last
  task automatic pulse_ring_reset(input int cycles);
    @(posedge ring_clk);
    #3;
    ring_rst_n = 1'b0;
    repeat (cycles) @(posedge ring_clk);
    #3;
    ring_rst_n = 1'b1;
  endtask

  // Bench state that a first test may leave behind
  task automatic restore_bench();
    rows_forbidden = 0;
    rows.tolerated = '0;
    u_ring.allow_drops = 0;
    u_ring.whole_drops = 0;
    for (int g = 0; g < PARTITIONS; g++) begin
      lane_clock_stopped[g] = 0;
      lane_clock_holds_data[g] = 0;
      lane_offset_ppm[g] = 0.0;
    end
  endtask

  // A lock loss counted on every lane, then ring resets of two and three cycles with every lane locked,
  // and a search disable committed just before a ring reset
  task automatic test_ring_reset_short();
    int part = $urandom_range(PARTITIONS - 1);
    bit [31:0] lanes = 32'hF << (4 * part);
    int first_offset = part + 4;
    power_up();
    configure_period(SHORT_ROWS);
    wait_lanes_up(lanes, 12 * period_ns());

    for (int cycles = 2; cycles <= 3; cycles++) begin
      int tags [4];

      // AM_ROWS is written again because the ring reset put the staged value back to 4096
      u_ring.queue_write(1 + part, LANE_AM_ROWS, SHORT_ROWS);
      u_ring.queue_write(1 + part, LANE_CONTROL, 16'h0000);
      u_ring.queue_write(1 + part, LANE_COMMIT, 1);
      u_ring.finish_writes();
      #(period_ns());
      u_ring.write(1 + part, LANE_CONTROL, 16'h000F);
      u_ring.write(1 + part, LANE_COMMIT, 1);
      wait_lanes_up(lanes, 6 * period_ns());
      for (int k = 0; k < 4; k++)
        u_ring.queue_expect(1 + part, LOCK_LOSSES + k, 16'hFFFF, 1);
      u_ring.finish_expects();

      pulse_ring_reset(cycles);
      repeat (3) @(posedge ring_clk);
      #0.5;
      for (int k = 0; k < 4; k++)
        u_ring.post(0, 1 + part, LOCK_LOSSES + k, 0, tags[k]);
      for (int k = 0; k < 4; k++) begin
        bit done;
        bit dropped;
        int value;
        u_ring.collect(tags[k], done, value, dropped);
        if (!done || value != 0)
          fail($sformatf("partition %0d LOCK_LOSSES_%0d reads %0d right after a ring reset of %0d cycles (done %0d), expected 0",
                         part, k, value, cycles, done));
      end

      #(period_ns());
      u_ring.queue_expect(1 + part, LANE_STATUS, 16'h0F0F, 16'h0F0F);
      for (int k = 0; k < 4; k++)
        u_ring.queue_expect(1 + part, LOCK_LOSSES + k, 16'hFFFF, 0);
      u_ring.finish_expects();
    end

    // A search disable posted d ring cycles before a ring reset of 2 cycles, from an offset at which
    // the reset cuts the commit up to the first at which the lanes take it. Taken or cut, it leaves
    // no lock loss counted. The first offset must be cut, or the sweep would start past the boundary.
    u_ring.allow_drops = 1;
    u_ring.allow_cuts = 1;
    for (int d = first_offset; ; d++) begin
      int tag;
      int status_tag;
      bit done;
      bit dropped;
      int value;
      u_ring.queue_write(1 + part, LANE_AM_ROWS, SHORT_ROWS);
      u_ring.queue_write(1 + part, LANE_CONTROL, 16'h0000);
      u_ring.finish_writes();
      @(posedge ring_clk);
      #0.5;
      u_ring.post(1, 1 + part, LANE_COMMIT, 1, tag);
      repeat (d - 1) @(posedge ring_clk);
      pulse_ring_reset(2);
      repeat (3) @(posedge ring_clk);
      #0.5;
      u_ring.post(0, 1 + part, LANE_STATUS, 0, status_tag);
      for (int k = 0; k < 4; k++)
        u_ring.queue_expect(1 + part, LOCK_LOSSES + k, 16'hFFFF, 0);
      u_ring.collect(tag, done, value, dropped);
      u_ring.collect(status_tag, done, value, dropped);
      u_ring.finish_expects();
      if (!done || ((value & 16'h000F) != 0 && (value & 16'h000F) != 16'h000F))
        fail($sformatf("partition %0d STATUS reads %h after a search disable of every lane (done %0d)", part, value,
                       done));
      if ((value & 16'h000F) == 0) begin
        if (d == first_offset)
          fail($sformatf("partition %0d took a search disable posted %0d ring cycles before a ring reset", part, d));
        break;
      end
      if (d == first_offset + 8)
        fail($sformatf("partition %0d cut a search disable posted %0d ring cycles before a ring reset", part, d));
    end
    u_ring.allow_drops = 0;
    u_ring.allow_cuts = 0;
    $display("partition %0d: lock losses of four lanes cleared by ring resets of 2 and 3 cycles, none left by a disable before one",
             part);
  endtask

  // Back-to-back frames to the absent node 9 across a ring reset release. Each frame's
  // second flit is the header of a commit write to node 0 (C0 01 01 00) or to a partition
  // (Cg 02 01 00), so a node that loses the frame boundary commits.
  task automatic test_ring_frame_reset();
    int restarts;
    bring_up();
    restarts = rows.restarts;
    reset_traffic_stats();
    u_ring.allow_drops = 1;
    u_ring.whole_drops = 1;

    for (int variant = 0; variant < 2; variant++) begin
      for (int cycles = 3; cycles <= 5; cycles++)
        for (int step = 0; step < 3; step++) begin
          int start = (step + 1) % 3;
          int second = (variant == 0) ? 8'hC0 : 8'hC1 + $urandom_range(7);
          int data = (variant == 0) ? 16'h0101 : 16'h0102;
          int tags [4];
          int passed = 0;

          // Frames on ring_in from the cycle after edge start, edge 0 being the last one in reset
          @(posedge ring_clk);
          #3;
          ring_rst_n = 1'b0;
          repeat (cycles - 1) @(posedge ring_clk);
          #2;
          if (start == 0)
            for (int f = 0; f < 4; f++)
              u_ring.post(1, 9, second, data, tags[f]);
          @(posedge ring_clk);
          #3;
          ring_rst_n = 1'b1;
          if (start == 2) begin
            @(posedge ring_clk);
            #2;
          end
          if (start != 0)
            for (int f = 0; f < 4; f++)
              u_ring.post(1, 9, second, data, tags[f]);

          for (int f = 0; f < 4; f++) begin
            bit done;
            bit dropped;
            int echo;
            u_ring.collect(tags[f], done, echo, dropped);
            if (done)
              fail($sformatf("frame %0d of C9 %h %h %h 00 after a ring reset of %0d cycles came back done", f, second,
                             data & 8'hFF, data >> 8, cycles));
            if (f == 3 && dropped)
              fail($sformatf("last frame of C9 %h after a ring reset of %0d cycles was dropped", second, cycles));
            passed += !dropped;
          end
          if (variant == 0 && cycles == 3 && step == 0)
            $display("frames from the cycle after edge 1 of the release: %0d of 4 passed", passed);
        end

      // A commit of the reset settings fails the lane-number check or unlocks a partition
      #(4 * period_ns());
      u_ring.expect_value(0, STATUS, 16'h0017, 16'h0013);
      for (int g = 0; g < PARTITIONS; g++)
        u_ring.queue_expect(1 + g, LANE_STATUS, 16'h0F0F, 16'h0F0F);
      u_ring.finish_expects();
      expect_steady(variant == 0 ? "frames C9 C0 01 01 00 across ring resets" : "frames C9 Cg 02 01 00 across ring resets",
                    restarts);
      u_ring.queue_expect(0, COMMIT, 16'hFFFF, 0);
      for (int g = 0; g < PARTITIONS; g++)
        u_ring.queue_expect(1 + g, LANE_COMMIT, 16'hFFFF, 0);
      u_ring.finish_expects();
      if (u_ring.broken_frames != 0)
        fail($sformatf("%0d faults at ring_out, first: %s", u_ring.broken_frames, u_ring.first_broken));
    end
    u_ring.allow_drops = 0;
    u_ring.whole_drops = 0;
    $display("frames to node 9 across ring resets of 3 to 5 cycles: dropped or passed whole, nothing committed");
  endtask

  // A SerDes word boundary slip of 4 bits moves each PCS lane of the partition by one bit
  task automatic test_serdes_slip_check();
    int slipped = $urandom_range(PARTITIONS - 1);
    int restarts;
    source.opposite_pad_bit7 = 1;
    if (source.boundary[slipped] < 4)
      source.boundary[slipped] += 4;
    bring_up();

    restarts = rows.restarts;
    for (int m = 0; m < 4; m++)
      rows.tolerated[source.slot_lane[slipped][m]] = 1'b1;
    source.boundary[slipped] -= 4;
    for (int cycle = 0; gap < 200; cycle++) begin
      if (cycle > 12 * source.period_words)
        fail("cw_valid still high long after a 4-bit SerDes slip");
      wait_core(1);
    end
    wait_lanes_up('1, 12 * period_ns());
    u_ring.expect_value(0, STATUS, 16'h0004, 16'h0000);
    wait_rows(400, 12 * period_ns(), "rows after a 4-bit SerDes slip, with no commit");
    if (rows.restarts == restarts)
      fail("rows did not restart at a marker row after a 4-bit SerDes slip");
    u_ring.expect_value(0, STATUS, 16'h0007, 16'h0003);
    source.opposite_pad_bit7 = 0;
    $display("4-bit slip on SerDes lane %0d: no check failure, rows back without a commit", slipped);
  endtask

  // Every partition's register at address under mask
  task automatic expect_partitions(input int address, input int mask, input int value);
    for (int g = 0; g < PARTITIONS; g++)
      u_ring.queue_expect(1 + g, address, mask, value);
    u_ring.finish_expects();
  endtask

  // LANES_UP reads exactly wanted
  task automatic expect_lanes_up(input bit [31:0] wanted, input string what);
    bit [31:0] up;
    lanes_up(up);
    if (up != wanted)
      fail($sformatf("%s: LANES_UP %h, expected %h", what, up, wanted));
  endtask

  // Every lane in wanted seen down at least once, not necessarily at the same time
  task automatic wait_lanes_dropped(input bit [31:0] wanted, input real timeout_ns, input string what);
    bit [31:0] up;
    bit [31:0] seen_down = 0;
    real limit = $realtime + timeout_ns;
    forever begin
      lanes_up(up);
      seen_down |= ~up & wanted;
      if (seen_down == wanted)
        return;
      if ($realtime > limit)
        fail($sformatf("%s: lanes %h never went down within %0.0f ns", what, wanted & ~seen_down, timeout_ns));
    end
  endtask

  // Partition settings committed before a ring reset come back after a lane reset and a lane clock stop,
  // and return to 4096 and 0xF after a ring reset given together with a core reset
  task automatic test_ring_reset_settings();
    bit [31:0] running = 32'h77777777;
    power_up();
    for (int g = 0; g < PARTITIONS; g++)
      u_ring.queue_write(1 + g, LANE_CONTROL, 16'h0007);
    configure_period(SHORT_ROWS);
    wait_lanes_up(running, 12 * period_ns());
    pulse_ring_reset(4 + $urandom_range(3));
    #100;
    expect_partitions(LANE_STATUS, 16'h0F0F, 16'h0F07);

    // Lane clocks stopped with their data held back
    for (int step = 0; step < 2; step++) begin
      string what = (step == 0) ? "lane reset inside a lane clock pause" : "lane clock stop";
      for (int g = 0; g < PARTITIONS; g++) begin
        lane_clock_holds_data[g] = 1;
        lane_clock_stopped[g] = 1;
      end

      // The pause of 5 lane cycles is under the clock monitor's 16 core cycles, so only the
      // core domain's record of the reset can reset the lanes.
      if (step == 0) begin
        #1;
        lane_rst_n = '0;
        #4;
        lane_rst_n = '1;
        #(5 * lane_period_ns - 5);
      end
      else begin
        wait_core(60);
      end
      for (int g = 0; g < PARTITIONS; g++) begin
        lane_clock_stopped[g] = 0;
        lane_clock_holds_data[g] = 0;
      end

      // Lanes 0 to 2 go down, then relock on the committed settings, and lane 3 stays off
      wait_lanes_dropped(running, 2 * period_ns(), what);
      wait_lanes_up(running, 8 * period_ns());
      #(2 * period_ns());
      expect_lanes_up(running, what);
    end

    // Both resets together. The lane domains keep their copy until the lane reset that follows,
    // which copies 4096 and 0xF, and no lane can lock on the line's period of 16.
    rows_forbidden = 1;
    @(posedge ring_clk);
    #3;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (8) @(posedge ring_clk);
    #3;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #100;
    expect_lanes_up(running, "ring and core resets together");

    lane_rst_n = '0;
    #12;
    lane_rst_n = '1;
    begin
      real limit = $realtime + 4 * period_ns();
      while ($realtime < limit)
        expect_partitions(LANE_STATUS, 16'h000F, 0);
    end
    u_ring.expect_value(0, STATUS, 16'h0011, 0);
    rows_forbidden = 0;
    $display("every partition: AM_ROWS 16 and CONTROL 7 kept through a ring reset, 4096 and 0xF after ring and core resets together");
  endtask

  // Clean markers at a period of rows
  task automatic clean_markers_at(input int rows);
    source.am_rows = rows;
    source.period_words = rows * PAIR_ROWS;
    source.marker_error_pct = 0;
    source.plan_period = -1;
    source.opposite_pad_bit7 = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      source.markers_stopped[lane] = 0;
      source.unique_error_byte[lane] = -1;
      source.fake_word[lane] = '{-1, -1};
      source.fake_every_shift[lane] = -1;
    end
  endtask

  // Every lane locked between its third and fourth marker after a lane reset release, and after a
  // search enable, each placed half a period before a marker. Rounds with bit offsets from 21 to 39
  // and from 1 to 19 put each lane's marker in both offset groups, whichever way the offset counts.
  // A search that kept its first group for two periods would lock a lane on its fourth marker.
  task automatic test_lock_periods();
    real period;
    int high_half [4];
    clean_markers_at(TIMING_ROWS);
    period = period_ns();
    power_up();
    for (int g = 0; g < PARTITIONS; g++) begin
      u_ring.queue_write(1 + g, LANE_AM_ROWS, TIMING_ROWS);
      u_ring.queue_write(1 + g, LANE_COMMIT, 1);
    end
    u_ring.finish_writes();

    for (int round = 0; round < 4; round++) begin
      bit by_enable = round >= 2;
      string what = by_enable ? "search enable" : "lane reset release";
      longint first_period;
      real first_marker;
      real start_time;
      real latest_third = 0.0;
      real earliest_fourth = 1.0e12;
      int tags [PARTITIONS];
      int offsets [LANES];

      // Lanes held off while their markers move
      if (by_enable) begin
        for (int g = 0; g < PARTITIONS; g++) begin
          u_ring.queue_write(1 + g, LANE_CONTROL, 16'h0000);
          u_ring.queue_write(1 + g, LANE_COMMIT, 1);
        end
        u_ring.finish_writes();
      end
      else begin
        lane_rst_n = '0;
      end
      for (int g = 0; g < PARTITIONS; g++)
        for (int k = 0; k < 4; k++)
          source.place_lane(g, k, (round % 2 == 0 ? 21 : 1) + $urandom_range(18), $urandom_range(3));
      if (by_enable) begin
        for (int g = 0; g < PARTITIONS; g++)
          u_ring.queue_write(1 + g, LANE_CONTROL, 16'h000F);
        u_ring.finish_writes();
      end
      #100;

      // The first marker that every lane can find, half a period after the start. The eight commits
      // reach their partitions from about 65 to 485 ns after they are posted, so they are posted
      // 275 ns earlier than a lane reset release would be.
      first_period = source.next_period();
      forever begin
        first_marker = 1.0e12;
        for (int g = 0; g < PARTITIONS; g++)
          for (int k = 0; k < 4; k++)
            if (source.marker_time(g, k, first_period) < first_marker)
              first_marker = source.marker_time(g, k, first_period);
        start_time = first_marker - period / 2 - (by_enable ? 275.0 : 0.0);
        if (start_time > $realtime + 10.0)
          break;
        first_period++;
      end
      #(start_time - $realtime);
      if (by_enable) begin
        for (int g = 0; g < PARTITIONS; g++)
          u_ring.queue_write(1 + g, LANE_COMMIT, 1);
        u_ring.finish_writes();
      end
      else begin
        lane_rst_n = '1;
      end

      // One STATUS read per partition, all inside the gap between the third and fourth markers.
      // The eight reads take about 510 ns from the first post to the last return.
      for (int g = 0; g < PARTITIONS; g++)
        for (int k = 0; k < 4; k++) begin
          if (source.marker_time(g, k, first_period + 2) > latest_third)
            latest_third = source.marker_time(g, k, first_period + 2);
          if (source.marker_time(g, k, first_period + 3) < earliest_fourth)
            earliest_fourth = source.marker_time(g, k, first_period + 3);
        end
      #((latest_third + earliest_fourth) / 2 - 255.0 - $realtime);
      if ($realtime < latest_third + LOCK_LATENCY_NS || $realtime + 510.0 > earliest_fourth)
        fail($sformatf("lock period round %0d: STATUS reads at %0.0f ns do not fit between markers at %0.0f and %0.0f ns",
                       round, $realtime, latest_third, earliest_fourth));
      for (int g = 0; g < PARTITIONS; g++)
        u_ring.post(0, 1 + g, LANE_STATUS, 0, tags[g]);
      for (int g = 0; g < PARTITIONS; g++) begin
        bit done;
        bit dropped;
        int value;
        u_ring.collect(tags[g], done, value, dropped);
        if (!done)
          fail("partition STATUS read not done");
        if ((value & 16'h000F) != 16'h000F)
          fail($sformatf("partition %0d lanes %b not locked between the third and fourth marker after a %s",
                         g, ~value[3:0], what));
      end

      wait_lanes_up('1, 2 * period);
      read_offsets(offsets);
      high_half[round] = 0;
      for (int p = 0; p < LANES; p++)
        high_half[round] += offsets[p] >= 20;
    end
    $display("lane reset release and search enable: all 32 lanes locked by their third marker, %0d, %0d, %0d and %0d lanes at offsets 20 to 39",
             high_half[0], high_half[1], high_half[2], high_half[3]);
  endtask

  // LANE_<k> bit 12 through a lock and a relock of one partition after lane resets, read back to
  // back on its four lanes. The relock follows a lock on the same codes, so a code kept from before
  // the lock would show as an early valid bit. A read shows the lane as it was between its post,
  // less LOCK_LATENCY_NS for the lane pipeline and the synchronisers, and its return.
  task automatic test_lane_number_timing();
    int part = $urandom_range(PARTITIONS - 1);

    clean_markers_at(TIMING_ROWS);
    power_up();
    u_ring.write(1 + part, LANE_AM_ROWS, TIMING_ROWS);
    u_ring.write(1 + part, LANE_COMMIT, 1);

    for (int round = 0; round < 2; round++) begin
      longint lock_period [4];
      real unlocked_post [4];
      int between_reads [4];
      int valid_marker [4];
      real posted [4];
      int tags [4];
      real release_time;
      int lanes_done = 0;

      // Reads start inside the lane reset
      lane_rst_n[part] = 1'b0;
      #100;
      for (int k = 0; k < 4; k++) begin
        lock_period[k] = -1;
        unlocked_post[k] = -1.0;
        between_reads[k] = 0;
        valid_marker[k] = -1;
        posted[k] = $realtime;
        u_ring.post(0, 1 + part, LANE_INFO + k, 0, tags[k]);
      end
      #100;
      lane_rst_n[part] = 1'b1;
      release_time = $realtime;

      while (lanes_done < 4) begin
        for (int k = 0; k < 4; k++) begin
          bit done;
          bit dropped;
          int value;
          real returned;
          longint after_lock;
          u_ring.collect(tags[k], done, value, dropped);
          returned = $realtime;
          if (!done)
            fail($sformatf("partition %0d LANE_%0d read not done", part, k));

          // Unlocked
          if (!value[0]) begin
            if (value[12])
              fail($sformatf("partition %0d LANE_%0d reads %h, lane number valid with the lane unlocked", part, k,
                             value));
            if (lock_period[k] >= 0)
              fail($sformatf("partition %0d LANE_%0d unlocked again after locking at marker %0d", part, k,
                             lock_period[k]));
            if (returned > release_time + 6 * period_ns())
              fail($sformatf("partition %0d LANE_%0d not locked %0.0f ns after the lane reset", part, k,
                             returned - release_time));
            unlocked_post[k] = posted[k];
          end

          // The locking marker is the last to start before the first locked read returned. It can't
          // start before the last unlocked read was posted, unless the marker times are wrong.
          else if (lock_period[k] < 0) begin
            lock_period[k] = longint'($floor((returned - source.marker_time(part, k, 0)) / period_ns()));
            if (unlocked_post[k] < 0.0 ||
                source.marker_time(part, k, lock_period[k]) < unlocked_post[k] - LOCK_LATENCY_NS)
              fail($sformatf("partition %0d LANE_%0d locked between %0.0f and %0.0f ns, at no marker", part, k,
                             unlocked_post[k], returned));
          end

          // Locked, after_lock markers since the locking one
          if (value[0]) begin
            real first_after = source.marker_time(part, k, lock_period[k] + 1);
            real second_after = source.marker_time(part, k, lock_period[k] + 2);
            after_lock = longint'($floor((returned - source.marker_time(part, k, lock_period[k])) / period_ns()));
            if (value[12] && returned < second_after)
              fail($sformatf("partition %0d LANE_%0d: lane number valid at marker %0d after lock, before the second",
                             part, k, after_lock));
            if (!value[12] && valid_marker[k] >= 0)
              fail($sformatf("partition %0d LANE_%0d: lane number valid cleared at marker %0d after lock", part, k,
                             after_lock));
            if (!value[12] && posted[k] - LOCK_LATENCY_NS >
                              source.marker_time(part, k, lock_period[k] + LATEST_VALID_MARKER))
              fail($sformatf("partition %0d LANE_%0d: lane number still not valid at marker %0d after lock", part,
                             k, after_lock));
            if (!value[12] && posted[k] - LOCK_LATENCY_NS > first_after && returned < second_after)
              between_reads[k]++;
            if (value[12] && valid_marker[k] < 0) begin
              if (((value >> 7) & 31) != source.lane_at(part, k))
                fail($sformatf("partition %0d LANE_%0d reports lane number %0d, the line carries %0d", part, k,
                               (value >> 7) & 31, source.lane_at(part, k)));
              if (between_reads[k] == 0)
                fail($sformatf("partition %0d LANE_%0d: no read between the first and second marker after lock",
                               part, k));
              valid_marker[k] = after_lock;
              lanes_done++;
            end
          end

          posted[k] = $realtime;
          u_ring.post(0, 1 + part, LANE_INFO + k, 0, tags[k]);
        end
      end
      for (int k = 0; k < 4; k++) begin
        bit done;
        bit dropped;
        int value;
        u_ring.collect(tags[k], done, value, dropped);
      end
      $display("partition %0d, %0s: lane number valid first read %0d, %0d, %0d and %0d markers after lock, clear in %0d, %0d, %0d and %0d reads between the first and second",
               part, round == 0 ? "lock" : "relock", valid_marker[0], valid_marker[1], valid_marker[2],
               valid_marker[3], between_reads[0], between_reads[1], between_reads[2], between_reads[3]);
    end
  endtask

  // AM_ROWS above 8191 refused by node 0 and by a partition
  task automatic test_am_rows_range();
    int refused [4] = '{8192, 9000, 16383, 65535};
    int part = $urandom_range(PARTITIONS - 1);
    power_up();
    u_ring.write(0, AM_ROWS, 8191);
    u_ring.write(1 + part, LANE_AM_ROWS, 8191);
    u_ring.queue_expect(0, AM_ROWS, 16'hFFFF, 8191);
    u_ring.queue_expect(1 + part, LANE_AM_ROWS, 16'hFFFF, 8191);
    u_ring.queue_expect(0, STATUS, 16'h0008, 0);
    u_ring.queue_expect(1 + part, LANE_STATUS, 16'h0010, 0);
    u_ring.finish_expects();
    u_ring.write(0, AM_ROWS, SHORT_ROWS + 1);
    u_ring.write(1 + part, LANE_AM_ROWS, SHORT_ROWS + 1);

    foreach (refused[i]) begin
      u_ring.write(0, AM_ROWS, refused[i]);
      u_ring.queue_expect(0, AM_ROWS, 16'hFFFF, SHORT_ROWS + 1);
      u_ring.queue_expect(0, STATUS, 16'h0008, 16'h0008);
      u_ring.finish_expects();
      u_ring.write(1 + part, LANE_AM_ROWS, refused[i]);
      u_ring.queue_expect(1 + part, LANE_AM_ROWS, 16'hFFFF, SHORT_ROWS + 1);
      u_ring.queue_expect(1 + part, LANE_STATUS, 16'h0010, 16'h0010);
      u_ring.finish_expects();
      u_ring.queue_write(0, STATUS, 16'h0008);
      u_ring.queue_write(1 + part, LANE_STATUS, 16'h0010);
      u_ring.finish_writes();
      u_ring.queue_expect(0, STATUS, 16'h0008, 0);
      u_ring.queue_expect(1 + part, LANE_STATUS, 16'h0010, 0);
      u_ring.finish_expects();
    end
    $display("AM_ROWS 8191 accepted, 8192 to 65535 refused by node 0 and partition %0d", part);
  endtask

  // Sequencer
  initial begin
    real watchdog_ns = 200000.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed + test_name.len() * 7919 + test_name.getc(0) * 131));
    $display("test %s, seed %0d", test_name, seed);

    source = new();
    shared_source = source;
    source.am_rows = SHORT_ROWS;
    source.period_words = SHORT_ROWS * PAIR_ROWS;
    rows = new(source);
    mac = new(source);
    decoder = new(source, mac);
    clos = new();
    new_line_layout();
    spread_skew(MAX_SKEW_BITS, 0);

    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: %s still running at %0.0f ns", test_name, watchdog_ns));
      end
    join_none

    replay_mode = test_name == "model";
    start_clocks(replay_mode);
    case (test_name)
      "workload": test_workload();
      "offsets": test_offsets();
      "skew": test_skew();
      "lane_reset": test_lane_reset();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "relock": test_relock();
      "commit": test_commit();
      "reset_map": test_reset_map();
      "marker_errors": test_marker_errors();
      "marker_drop_all": test_marker_drop_all();
      "period": test_period();
      "ring": test_ring();
      "model": test_model();
      "ring_reset_short": test_ring_reset_short();
      "ring_frame_reset": test_ring_frame_reset();
      "serdes_slip_check": test_serdes_slip_check();
      "ring_reset_settings": test_ring_reset_settings();
      "am_rows_range": test_am_rows_range();
      "lane_number_timing": test_lane_number_timing();
      "lock_periods": test_lock_periods();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // A second test in the same run, from a new power-up
    // The bench has at most twelve runs, so a short test can host another.
    if ($value$plusargs("then=%s", then_name)) begin
      $display("then test %s", then_name);
      restore_bench();
      case (then_name)
        "marker_drop_all": test_marker_drop_all();
        "reset_map": test_reset_map();
        "ring_reset_short": test_ring_reset_short();
        "ring_frame_reset": test_ring_frame_reset();
        "serdes_slip_check": test_serdes_slip_check();
        "ring_reset_settings": test_ring_reset_settings();
        "am_rows_range": test_am_rows_range();
        "lane_number_timing": test_lane_number_timing();
        "lock_periods": test_lock_periods();
        default: fail($sformatf("unknown test %s after %s", then_name, test_name));
      endcase
    end
    $display("FIGURE cycles %0d", core_cycle);
    $display("BENCH PASS");
    $finish;
  end
endmodule
