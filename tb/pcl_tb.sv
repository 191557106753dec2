module pcl_tb;
  import pcl_model_pkg::*;

  // CLOCKS
  real clk_period = 11.428;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  int cycle = 0;
  int pclk_cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 11.428;
    end
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    forever begin
      #10.0;
      pclk = ~pclk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge pclk) begin
    pclk_cycle <= pclk_cycle + 1;
  end

  // DUT PORTS
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic test_mode = 1'b0;
  logic [3:0] hdr_valid = '0;
  wire [3:0] hdr_ready;
  logic [3:0] hdr_first = '0;
  logic [3:0] hdr_last = '0;
  logic [127:0] hdr_data [STREAMS] = '{default: '0};
  logic [2:0] hdr_tenant [STREAMS] = '{default: '0};
  logic [7:0] hdr_l3_offset [STREAMS] = '{default: '0};
  logic [7:0] hdr_l4_offset [STREAMS] = '{default: '0};
  logic [7:0] hdr_tag [STREAMS] = '{default: '0};
  wire res_valid;
  wire [31:0] res_data;
  wire [9:0] res_tag;
  logic [255:0] pbw_in_data = '0;
  logic [31:0] pbw_in_ctrl = '0;
  wire [255:0] pbw_out_data;
  wire [31:0] pbw_out_ctrl;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [7:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [5:0] scan_out;

  pcl_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .scan_en        (1'b0),
    .test_mode      (test_mode),
    .scan_in        (6'd0),
    .scan_out       (scan_out),
    .hdr0_valid     (hdr_valid[0]),
    .hdr0_ready     (hdr_ready[0]),
    .hdr0_data      (hdr_data[0]),
    .hdr0_first     (hdr_first[0]),
    .hdr0_last      (hdr_last[0]),
    .hdr0_tenant    (hdr_tenant[0]),
    .hdr0_l3_offset (hdr_l3_offset[0]),
    .hdr0_l4_offset (hdr_l4_offset[0]),
    .hdr0_tag       (hdr_tag[0]),
    .hdr1_valid     (hdr_valid[1]),
    .hdr1_ready     (hdr_ready[1]),
    .hdr1_data      (hdr_data[1]),
    .hdr1_first     (hdr_first[1]),
    .hdr1_last      (hdr_last[1]),
    .hdr1_tenant    (hdr_tenant[1]),
    .hdr1_l3_offset (hdr_l3_offset[1]),
    .hdr1_l4_offset (hdr_l4_offset[1]),
    .hdr1_tag       (hdr_tag[1]),
    .hdr2_valid     (hdr_valid[2]),
    .hdr2_ready     (hdr_ready[2]),
    .hdr2_data      (hdr_data[2]),
    .hdr2_first     (hdr_first[2]),
    .hdr2_last      (hdr_last[2]),
    .hdr2_tenant    (hdr_tenant[2]),
    .hdr2_l3_offset (hdr_l3_offset[2]),
    .hdr2_l4_offset (hdr_l4_offset[2]),
    .hdr2_tag       (hdr_tag[2]),
    .hdr3_valid     (hdr_valid[3]),
    .hdr3_ready     (hdr_ready[3]),
    .hdr3_data      (hdr_data[3]),
    .hdr3_first     (hdr_first[3]),
    .hdr3_last      (hdr_last[3]),
    .hdr3_tenant    (hdr_tenant[3]),
    .hdr3_l3_offset (hdr_l3_offset[3]),
    .hdr3_l4_offset (hdr_l4_offset[3]),
    .hdr3_tag       (hdr_tag[3]),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_tag        (res_tag),
    .pbw_in_data    (pbw_in_data),
    .pbw_in_ctrl    (pbw_in_ctrl),
    .pbw_out_data   (pbw_out_data),
    .pbw_out_ctrl   (pbw_out_ctrl),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr)
  );

  // BENCH STATE
  string test_name = "workload";
  pcl_random rng = null;
  pcl_model model = null;
  int errors = 0;
  int watchdog_limit = 200000;

  // Core reset as driven at the port: asserted at the negedge of core_assert,
  // released at the negedge of core_release. The top acts two cycles later,
  // the partitions four cycles later.
  int core_assert = 0;
  int core_release = 0;
  bit core_low = 1'b1;
  bit apb_low = 1'b1;
  bit apb_busy = 1'b0;
  int apb_cycle = 0;
  bit [3:0] presetn_at_edge = 4'hF;   // presetn at the last four pclk edges, newest in bit 0
  bit ready_check = 1'b1;

  // frame phase and write activity
  bit phase_known = 1'b0;
  int phase_origin = 0;
  bit quiet = 1'b1;

  // scoreboard
  pcl_expect expected [$];
  int result_check_from = 2;
  int results_checked = 0;
  int max_latency = -1;
  int latency_keys = 0;
  int late_keys = 0;
  int measure_from = -1;
  int measure_to = -1;
  int measure_count = 0;
  int rate_last [STREAMS] = '{default: -1};
  bit [7:0] alignment_seen [STREAMS] = '{default: '0};
  int bank_results [2] = '{default: 0};
  int error_results = 0;

  // stream drivers
  pcl_job jobs [STREAMS][$];
  pcl_job current [STREAMS] = '{default: null};
  int beat_index [STREAMS] = '{default: 0};
  int gap_left [STREAMS] = '{default: 0};
  pcl_framer framer [STREAMS] = '{default: null};
  int next_tag [STREAMS] = '{default: 0};
  bit ready_before [STREAMS] = '{default: 1'b0};
  bit pend_valid [STREAMS] = '{default: 1'b0};
  bit pend_exact [STREAMS] = '{default: 1'b0};
  int pend_accept [STREAMS] = '{default: 0};
  int pend_launch [STREAMS] = '{default: -1};
  int last_accept [STREAMS] = '{default: -1};
  int keys_made = 0;
  int keys_dropped = 0;

  // automatic traffic
  pcl_profile traffic_profiles [$];
  int traffic_left [STREAMS] = '{default: 0};
  int traffic_beats_low = 2;
  int traffic_beats_high = 8;
  int traffic_gap_high = 0;
  int traffic_split_percent = 0;

  // tables and banks
  pcl_profile key_source [TENANTS] = '{default: null};
  pcl_transition transitions [TENANTS][$];
  int bank_base [TENANTS] = '{default: 0};
  int write_ok_cycle [TENANTS] = '{default: 0};

  // packet-buffer bus
  int bus_mode = 0;
  int bus_density = 0;
  int bus_burst_left = 0;
  int bus_idle_left = 0;
  int bus_check_from = 32'h7FFF_FFFF;
  bit bus_ring_valid [8] = '{default: 1'b0};
  logic [255:0] bus_ring_data [8] = '{default: '0};
  logic [31:0] bus_ring_ctrl [8] = '{default: '0};
  int bus_sent [int];
  int bus_sequence = 1;
  int bus_words = 0;
  int bus_words_in_reset = 0;
  int bus_latency_min = 32'h7FFF_FFFF;
  int bus_latency_max = -1;

  // figures printed at the end
  bit print_lookup_latency = 1'b0;
  bit print_bus_latency = 1'b0;
  int keys_per_kcycle = -1;

  // FAILURES
  function void fail(input string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function void note(input string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // Cycle c lies between core_assert + from and core_release + to.
  function bit core_window(input int c, input int from, input int to);
    if (c < core_assert + from) begin
      return 1'b0;
    end
    if (core_low) begin
      return 1'b1;
    end
    return c <= core_release + to;
  endfunction

  // FRAME PHASE
  function void learn_phase(input int launch, input int stream);
    if (phase_known) begin
      if (frame_phase(launch, phase_origin) != 2 * stream) begin
        fail($sformatf("stream %0d launch at cycle %0d is in frame phase %0d, expected %0d", stream, launch,
                       frame_phase(launch, phase_origin), 2 * stream));
      end
      return;
    end
    phase_origin = ((launch - 2 * stream) % FRAME + FRAME) % FRAME;
    phase_known = 1'b1;
    foreach (expected[k]) begin
      if (expected[k].launch < 0) begin
        expected[k].launch = first_launch(expected[k].accept_cycle, expected[k].key.stream, phase_origin);
      end
    end
    for (int s = 0; s < STREAMS; s++) begin
      if (pend_valid[s] && pend_launch[s] < 0) begin
        pend_launch[s] = first_launch(pend_accept[s], s, phase_origin);
      end
    end
  endfunction

  // BANK TRACKING
  function int bank_now(input int tenant);
    if (transitions[tenant].size() == 0) begin
      return bank_base[tenant];
    end
    return transitions[tenant][$].new_bank;
  endfunction

  function void bank_options(input int tenant, input int launch, output int first_bank, output int second_bank,
                             output pcl_transition window);
    int bank;
    bank = bank_base[tenant];
    window = null;
    foreach (transitions[tenant][k]) begin
      if (launch < transitions[tenant][k].from_cycle) begin
        first_bank = bank;
        second_bank = bank;
        return;
      end
      if (launch <= transitions[tenant][k].confirm_cycle) begin
        first_bank = transitions[tenant][k].old_bank;
        second_bank = transitions[tenant][k].new_bank;
        window = transitions[tenant][k];
        return;
      end
      bank = transitions[tenant][k].new_bank;
    end
    first_bank = bank;
    second_bank = bank;
  endfunction

  // After a reset that may have cut a swap short, ACTIVE tells what happened.
  function void resolve_bank(input int tenant, input int actual);
    pcl_transition last;
    if (transitions[tenant].size() == 0) begin
      if (bank_base[tenant] != actual) begin
        fail($sformatf("bank_sel[%0d] is %0d, expected %0d", tenant, actual, bank_base[tenant]));
      end
      return;
    end
    last = transitions[tenant][$];
    if (last.confirm_cycle == 32'h7FFF_FFFF) begin
      if (actual == last.new_bank) begin
        last.confirm_cycle = cycle;
      end
      else begin
        last.new_bank = actual;
        last.confirm_cycle = last.from_cycle;
      end
    end
    else if (actual != last.new_bank) begin
      fail($sformatf("bank_sel[%0d] is %0d, expected %0d", tenant, actual, last.new_bank));
    end
    model.bank_sel[tenant] = actual[0];
  endfunction

  function void clear_banks();
    for (int t = 0; t < TENANTS; t++) begin
      transitions[t].delete();
      bank_base[t] = 0;
      write_ok_cycle[t] = 0;
    end
    model.reset_banks();
  endfunction

  // SCOREBOARD
  // Keys that could still be due after the reset reached the top are gone.
  function void drop_after(input int cutoff);
    for (int k = expected.size() - 1; k >= 0; k--) begin
      if (expected[k].latest() > cutoff) begin
        keys_dropped++;
        expected.delete(k);
      end
    end
  endfunction

  function void judge(pcl_expect item);
    pcl_key key;
    pcl_transition window;
    int launch;
    int nominal;
    int latency;
    int first_bank;
    int second_bank;
    int bank;
    int rule;
    int action;
    int want_rule;
    int want_action;
    bit on_time;
    key = item.key;
    launch = cycle - RESULT_AFTER_LAUNCH;

    // timing
    if (item.launch >= 0) begin
      on_time = (launch == item.launch) || (item.late_allowed && launch == item.launch + FRAME);
    end
    else begin
      on_time = (launch > item.accept_cycle) && (launch <= item.accept_cycle + FRAME + (item.late_allowed ? FRAME : 0));
    end
    if (!on_time) begin
      fail($sformatf("stream %0d tag %0d: result at cycle %0d, last beat at %0d, launch expected at %0d%s", key.stream,
                     key.tag, cycle, item.accept_cycle, item.launch, item.late_allowed ? " or one frame later" : ""));
    end
    learn_phase(launch, key.stream);
    nominal = first_launch(item.accept_cycle, key.stream, phase_origin);
    latency = cycle - item.accept_cycle;
    if (launch == nominal) begin
      if (latency > LATENCY_LIMIT) begin
        fail($sformatf("stream %0d tag %0d: latency %0d cycles", key.stream, key.tag, latency));
      end
      if (latency > max_latency) begin
        max_latency = latency;
      end
      latency_keys++;
    end
    else begin
      late_keys++;
    end
    if (item.group == 1) begin
      if (rate_last[key.stream] >= 0 && launch != rate_last[key.stream] + FRAME) begin
        fail($sformatf("stream %0d: 8-beat headers launched at %0d and %0d, not one frame apart", key.stream,
                       rate_last[key.stream], launch));
      end
      rate_last[key.stream] = launch;
    end
    if (cycle >= measure_from && cycle < measure_to) begin
      measure_count++;
    end

    // fields
    bank = int'(res_data[25]);
    rule = int'(res_data[23:16]);
    action = int'(res_data[15:0]);
    if (res_data[31:29] != 3'd0) begin
      fail($sformatf("stream %0d tag %0d: res_data[31:29] = %0d", key.stream, key.tag, res_data[31:29]));
    end
    if (int'(res_data[28:26]) != key.tenant) begin
      fail($sformatf("stream %0d tag %0d: tenant %0d, expected %0d", key.stream, key.tag, res_data[28:26], key.tenant));
    end
    if (res_data[24] != key.error) begin
      fail($sformatf("stream %0d tag %0d: error flag %0d, expected %0d (%0d beats, l3 %0d, l4 %0d)", key.stream, key.tag,
                     res_data[24], key.error, key.beats, key.l3_offset, key.l4_offset));
    end
    bank_options(key.tenant, launch, first_bank, second_bank, window);
    if (bank != first_bank && bank != second_bank) begin
      fail($sformatf("stream %0d tag %0d tenant %0d: bank %0d, expected %0d (launch %0d)", key.stream, key.tag,
                     key.tenant, bank, first_bank, launch));
    end
    else if (window != null && window.old_bank != window.new_bank) begin
      if (bank == window.new_bank) begin
        if (launch < window.first_new) begin
          window.first_new = launch;
        end
      end
      else if (launch > window.last_old) begin
        window.last_old = launch;
      end
      if (window.last_old > window.first_new) begin
        fail($sformatf("tenant %0d: key launched at %0d used the old bank after one launched at %0d used the new",
                       key.tenant, window.last_old, window.first_new));
      end
    end
    bank_results[bank]++;
    if (key.error) begin
      error_results++;
      if (action != 0) begin
        fail($sformatf("stream %0d tag %0d: error key with action %04h", key.stream, key.tag, action));
      end
    end
    else if (!model.lookup(key, bank, want_rule, want_action)) begin
      fail($sformatf("stream %0d tag %0d: bench key reaches an unloaded word (%s)", key.stream, key.tag, model.missing));
    end
    else if (rule != want_rule || action != want_action) begin
      fail($sformatf("stream %0d tag %0d tenant %0d bank %0d: rule %0d action %04h, expected rule %0d action %04h",
                     key.stream, key.tag, key.tenant, bank, rule, action, want_rule, want_action));
    end
    results_checked++;
  endfunction

  function void monitor_results();
    int stream;
    int tag;
    int found;
    pcl_expect item;
    for (int k = expected.size() - 1; k >= 0; k--) begin
      if (cycle > expected[k].latest()) begin
        fail($sformatf("stream %0d tag %0d: no result (last beat at %0d)", expected[k].key.stream, expected[k].key.tag,
                       expected[k].accept_cycle));
        expected.delete(k);
      end
    end
    if (cycle < result_check_from || res_valid !== 1'b1) begin
      return;
    end
    stream = int'(res_tag[9:8]);
    tag = int'(res_tag[7:0]);
    if (core_window(cycle, 2, 2)) begin
      fail($sformatf("res_valid high during core reset (tag %03h)", res_tag));
      return;
    end
    found = -1;
    foreach (expected[k]) begin
      if (found < 0 && expected[k].key.stream == stream && expected[k].key.tag == tag) begin
        found = k;
      end
    end
    if (found < 0) begin
      fail($sformatf("unexpected result: stream %0d tag %0d data %08h", stream, tag, res_data));
      return;
    end
    item = expected[found];
    expected.delete(found);
    judge(item);
  endfunction

  // HEADER READY
  function void check_ready();
    bit want;
    if (!ready_check) begin
      return;
    end
    for (int s = 0; s < STREAMS; s++) begin
      if (core_window(cycle, 4, 4)) begin
        if (hdr_ready[s] !== 1'b0) begin
          fail($sformatf("hdr%0d_ready high during core reset", s));
        end
        ready_before[s] = 1'b0;
        continue;
      end
      if (!core_low && cycle == core_release + 5 && hdr_ready[s] !== 1'b1) begin
        fail($sformatf("hdr%0d_ready low in the second cycle after the partition's release", s));
      end
      if (pend_valid[s]) begin
        if (pend_launch[s] >= 0 ? cycle > pend_launch[s] + FRAME : cycle > pend_accept[s] + 2 * FRAME) begin
          pend_valid[s] = 1'b0;
        end
      end
      if (hdr_ready[s] && !ready_before[s] && pend_valid[s] && cycle > pend_accept[s] && !core_window(cycle, 0, 4)) begin
        learn_phase(cycle, s);
      end
      if (phase_known && quiet && !core_window(cycle, 0, 24) && !(pend_valid[s] && !pend_exact[s])) begin
        want = 1'b1;
        if (pend_valid[s] && cycle > pend_accept[s] && cycle < pend_launch[s]) begin
          want = 1'b0;
        end
        if (hdr_ready[s] !== want) begin
          fail($sformatf("hdr%0d_ready is %0b, expected %0b (last beat at %0d, launch at %0d)", s, hdr_ready[s], want,
                         pend_accept[s], pend_launch[s]));
        end
      end
      ready_before[s] = hdr_ready[s];
    end
  endfunction

  // STREAM DRIVERS
  function int take_tag(input int stream);
    int tag;
    tag = next_tag[stream];
    next_tag[stream] = (next_tag[stream] + 1) % 256;
    return tag;
  endfunction

  function void fill_job(pcl_job job, input int beats);
    job.beats = beats;
    for (int b = 0; b < beats; b++) begin
      job.data[b] = rng.next128();
      job.first[b] = (b == 0);
      job.last[b] = (b == beats - 1);
      job.gap[b] = 0;
    end
  endfunction

  function pcl_job key_job(input int stream, pcl_profile profile, input int beats);
    pcl_job job;
    pcl_key key;
    int usable;
    int l3_offset;
    int l4_offset;
    int tries;
    job = new();
    key = new();
    profile.make_chunks(rng, key);
    usable = (16 * beats < WINDOW_BYTES) ? 16 * beats : WINDOW_BYTES;
    tries = 0;
    do begin
      l3_offset = rng.range(0, usable - 20);
      l4_offset = rng.range(0, usable - 4);
      tries++;
    end while (fields_overlap(l3_offset, l4_offset) && tries < 100);
    fill_job(job, beats);
    place_chunks(key, l3_offset, l4_offset, job.data);
    job.tenant = profile.tenant;
    job.l3_offset = l3_offset;
    job.l4_offset = l4_offset;
    job.tag = take_tag(stream);
    return job;
  endfunction

  // A header of a given shape. Chunks that fall inside it fit the profile.
  function pcl_job shaped_job(input int stream, pcl_profile profile, input int beats, input int l3_offset,
                              input int l4_offset);
    pcl_job job;
    pcl_key key;
    job = new();
    key = new();
    fill_job(job, beats);
    if (profile != null) begin
      profile.make_chunks(rng, key);
      place_chunks(key, l3_offset, l4_offset, job.data);
      job.tenant = profile.tenant;
    end
    else begin
      job.tenant = rng.range(0, TENANTS - 1);
    end
    job.l3_offset = l3_offset;
    job.l4_offset = l4_offset;
    job.tag = take_tag(stream);
    return job;
  endfunction

  function pcl_job traffic_job(input int stream);
    pcl_job job;
    int beats;
    if (traffic_profiles.size() == 0) begin
      job = shaped_job(stream, null, 1, rng.range(0, 255), rng.range(0, 255));
    end
    else begin
      beats = rng.range(traffic_beats_low, traffic_beats_high);
      job = key_job(stream, traffic_profiles[rng.range(0, traffic_profiles.size() - 1)], beats);
    end
    job.gap[0] = rng.range(0, traffic_gap_high);
    for (int b = 1; b < job.beats; b++) begin
      if (rng.chance(traffic_split_percent)) begin
        job.gap[b] = rng.range(1, 2);
      end
    end
    return job;
  endfunction

  function void idle_stream(input int s);
    hdr_valid[s] = 1'b0;
    hdr_first[s] = rng.chance(50);
    hdr_last[s] = rng.chance(50);
    hdr_tenant[s] = 3'(rng.next());
    hdr_tag[s] = 8'(rng.next());
  endfunction

  function void accept_beat(input int s, pcl_job job);
    pcl_key key;
    pcl_expect item;
    key = framer[s].accept(hdr_data[s], hdr_first[s], hdr_last[s], int'(hdr_tenant[s]), int'(hdr_l3_offset[s]),
                           int'(hdr_l4_offset[s]), int'(hdr_tag[s]));
    if (key == null) begin
      return;
    end
    key.stream = s;
    if (core_window(cycle, 0, 4)) begin
      keys_dropped++;
      return;
    end
    item = new();
    item.key = key;
    item.accept_cycle = cycle;
    item.late_allowed = !quiet;
    item.group = job.group;
    if (phase_known) begin
      item.launch = first_launch(cycle, s, phase_origin);
      alignment_seen[s][item.launch - cycle - 1] = 1'b1;
    end
    pend_valid[s] = 1'b1;
    pend_accept[s] = cycle;
    pend_launch[s] = item.launch;
    pend_exact[s] = phase_known && quiet;
    expected.push_back(item);
    keys_made++;
  endfunction

  function void drive_stream(input int s);
    pcl_job job;
    int b;
    if (current[s] == null && jobs[s].size() == 0 && traffic_left[s] > 0) begin
      jobs[s].push_back(traffic_job(s));
      traffic_left[s]--;
    end
    if (current[s] == null && jobs[s].size() > 0) begin
      current[s] = jobs[s].pop_front();
      beat_index[s] = 0;
      gap_left[s] = current[s].gap[0];
    end
    job = current[s];
    if (job == null || gap_left[s] > 0) begin
      if (gap_left[s] > 0) begin
        gap_left[s]--;
      end
      idle_stream(s);
      return;
    end

    // present the beat, with noise on first-beat fields of later beats
    b = beat_index[s];
    hdr_valid[s] = 1'b1;
    hdr_data[s] = job.data[b];
    hdr_first[s] = job.first[b];
    hdr_last[s] = job.last[b];
    hdr_tenant[s] = job.first[b] ? 3'(job.tenant) : 3'(rng.next());
    hdr_l3_offset[s] = job.first[b] ? 8'(job.l3_offset) : 8'(rng.next());
    hdr_l4_offset[s] = job.first[b] ? 8'(job.l4_offset) : 8'(rng.next());
    hdr_tag[s] = job.first[b] ? 8'(job.tag) : 8'(rng.next());
    if (hdr_ready[s] !== 1'b1) begin
      return;
    end

    accept_beat(s, job);
    last_accept[s] = cycle;
    beat_index[s]++;
    if (beat_index[s] == job.beats) begin
      current[s] = null;
    end
    else begin
      gap_left[s] = job.gap[beat_index[s]];
    end
  endfunction

  function bit streams_idle();
    for (int s = 0; s < STREAMS; s++) begin
      if (current[s] != null || jobs[s].size() > 0 || traffic_left[s] > 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // PACKET-BUFFER BUS
  function void bus_step();
    int slot;
    int source;
    int id;
    int latency;
    bit send;
    logic [255:0] data;
    logic [31:0] ctrl;
    source = (cycle + 8 - BUS_STAGES) % 8;
    slot = cycle % 8;

    // words leaving at the east edge
    if (cycle - BUS_STAGES >= bus_check_from) begin
      if (pbw_out_ctrl[0] !== bus_ring_valid[source]) begin
        fail($sformatf("pbw_out_ctrl[0] is %0b, word valid sent %0d cycles earlier was %0b", pbw_out_ctrl[0],
                       BUS_STAGES, bus_ring_valid[source]));
      end
      else if (bus_ring_valid[source]) begin
        if (pbw_out_data !== bus_ring_data[source] || pbw_out_ctrl !== bus_ring_ctrl[source]) begin
          fail($sformatf("bus word %0d corrupted at the east edge", bus_ring_data[source][31:0]));
        end
      end
    end
    if (pbw_out_ctrl[0] === 1'b1 && cycle >= bus_check_from) begin
      id = int'(pbw_out_data[31:0]);
      if (bus_sent.exists(id)) begin
        latency = cycle - bus_sent[id];
        bus_sent.delete(id);
        bus_words++;
        if (latency < bus_latency_min) begin
          bus_latency_min = latency;
        end
        if (latency > bus_latency_max) begin
          bus_latency_max = latency;
        end
      end
    end

    // next word at the west edge
    case (bus_mode)
      1: send = rng.chance(bus_density);
      2: begin
        send = (bus_idle_left == 0);
        bus_idle_left = send ? rng.range(1, 3) : bus_idle_left - 1;
      end
      3: begin
        if (bus_burst_left == 0 && bus_idle_left == 0) begin
          bus_burst_left = rng.range(4, 12);
          bus_idle_left = rng.range(1, 3);
        end
        send = (bus_burst_left > 0);
        if (send) begin
          bus_burst_left--;
        end
        else begin
          bus_idle_left--;
        end
      end
      default: send = 1'b0;
    endcase
    for (int k = 0; k < 8; k++) begin
      data[32 * k +: 32] = rng.next();
    end
    ctrl = rng.next();
    ctrl[0] = send;
    if (send) begin
      data[31:0] = 32'(bus_sequence);
      bus_sent[bus_sequence] = cycle;
      bus_sequence++;
      if (core_window(cycle, 0, 4) || apb_low) begin
        bus_words_in_reset++;
      end
    end
    pbw_in_data = data;
    pbw_in_ctrl = ctrl;
    bus_ring_valid[slot] = send;
    bus_ring_data[slot] = data;
    bus_ring_ctrl[slot] = ctrl;
  endfunction

  // CYCLE STEP
  // Outputs are read and inputs driven at the falling edge of clk, so every
  // value is stable around the rising edge in RTL and zero-delay netlists.
  always @(negedge clk) begin
    if (cycle > watchdog_limit) begin
      $display("BENCH FAIL watchdog: cycle %0d", cycle);
      $finish;
    end
    if (model != null) begin
      if (cycle == core_assert + 2) begin
        drop_after(core_assert + 1);
        phase_known = 1'b0;
      end
      if (cycle == core_assert + 4) begin
        for (int s = 0; s < STREAMS; s++) begin
          framer[s].clear();
          pend_valid[s] = 1'b0;
        end
      end
      monitor_results();
      check_ready();
      for (int s = 0; s < STREAMS; s++) begin
        drive_stream(s);
      end
      bus_step();
    end
  end

  // APB READY IN RESET
  // Read 1 ns before each rising edge of pclk. The APB block is in reset from
  // the second edge after presetn falls, or at once in test mode, and
  // apb_pready stays low then and in the first cycle after the release.
  always @(negedge pclk) begin
    #9;
    presetn_at_edge = {presetn_at_edge[2:0], presetn};
    if (test_mode ? presetn_at_edge[1:0] != 2'b11 : presetn_at_edge[3:2] != 2'b11) begin
      if (apb_pready !== 1'b0) begin
        fail($sformatf("apb_pready high at pclk edge %0d with the APB block in reset (test_mode %0b)", pclk_cycle + 1,
                       test_mode));
      end
    end
  end

  // APB MASTER
  task automatic apb_transfer(input bit write, input bit [7:0] address, input bit [31:0] wdata, input bit at_edge,
                              output bit [31:0] rdata, output bit error);
    int waits;
    if (!at_edge) begin
      @(negedge pclk);
    end
    apb_busy = 1'b1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    #1;
    waits = 0;
    while (apb_pready !== 1'b1 && waits <= 32) begin
      waits++;
      @(negedge pclk);
      #1;
    end
    if (apb_pready !== 1'b1) begin
      fail("apb_pready stayed low for 32 cycles of an access phase");
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    apb_cycle = cycle;
    @(posedge pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_busy = 1'b0;
  endtask

  task automatic apb_write(input bit [7:0] address, input bit [31:0] wdata, output bit error);
    bit [31:0] unused;
    apb_transfer(1'b1, address, wdata, 1'b0, unused, error);
  endtask

  task automatic apb_read(input bit [7:0] address, output bit [31:0] rdata, output bit error);
    apb_transfer(1'b0, address, 32'd0, 1'b0, rdata, error);
  endtask

  task automatic write_register(input bit [7:0] address, input bit [31:0] wdata);
    bit error;
    apb_write(address, wdata, error);
    if (error) begin
      fail($sformatf("pslverr on write to %02h", address));
    end
  endtask

  task automatic read_register(input bit [7:0] address, output bit [31:0] rdata);
    bit error;
    apb_read(address, rdata, error);
    if (error) begin
      fail($sformatf("pslverr on read of %02h", address));
    end
  endtask

  // COMMANDS
  function void note_push(input bit [31:0] cmd, input bit [63:0] data);
    pcl_transition swap;
    int old_bank;
    int tenant;
    tenant = int'(cmd[26:24]);
    quiet = 1'b0;
    foreach (expected[k]) begin
      expected[k].late_allowed = 1'b1;
    end
    for (int s = 0; s < STREAMS; s++) begin
      pend_exact[s] = 1'b0;
    end
    if (cmd[31:30] == OP_SWAP) begin
      old_bank = bank_now(tenant);
      swap = new(apb_cycle - 1, old_bank, int'(cmd[28]));
      transitions[tenant].push_back(swap);
    end
    model.apply(cmd, data);
  endfunction

  task automatic wait_room();
    bit [31:0] status;
    for (int k = 0; k < 4000; k++) begin
      read_register(ADDR_STATUS, status);
      if (!status[1]) begin
        return;
      end
    end
    fail("command FIFO stays full");
  endtask

  task automatic push_command(input bit [31:0] cmd, input bit [63:0] data);
    bit error;
    int tenant;
    tenant = int'(cmd[26:24]);
    while (cycle < write_ok_cycle[tenant]) begin
      @(negedge pclk);
    end
    wait_room();
    if (cmd[31:30] == OP_WRITE) begin
      write_register(ADDR_DATA0, data[31:0]);
      write_register(ADDR_DATA1, data[63:32]);
    end
    apb_write(ADDR_CMD, cmd, error);
    if (error) begin
      fail($sformatf("command %08h refused", cmd));
      return;
    end
    note_push(cmd, data);
  endtask

  task automatic push_swap(input int tenant, input int bank);
    push_command(command_word(OP_SWAP, bank, tenant, 0, 0), 64'd0);
  endtask

  task automatic confirm_swap(input int tenant);
    bit [31:0] active;
    int target;
    target = bank_now(tenant);
    for (int k = 0; k < 2000; k++) begin
      read_register(ADDR_ACTIVE, active);
      if (int'(active[tenant]) == target) begin
        transitions[tenant][$].confirm_cycle = cycle;
        write_ok_cycle[tenant] = cycle + 40;
        return;
      end
    end
    fail($sformatf("swap of tenant %0d to bank %0d never shows in ACTIVE", tenant, target));
  endtask

  task automatic wait_quiet();
    bit [31:0] status;
    for (int k = 0; k < 4000; k++) begin
      read_register(ADDR_STATUS, status);
      if (status[2]) begin
        quiet = 1'b1;
        return;
      end
    end
    fail("command FIFO never drains");
  endtask

  task automatic read_lost(output int lost);
    bit [31:0] value;
    read_register(ADDR_LOST, value);
    lost = int'(value[7:0]);
  endtask

  task automatic read_active(output bit [7:0] active);
    bit [31:0] value;
    read_register(ADDR_ACTIVE, value);
    active = value[7:0];
  endtask

  function pcl_profile new_profile(input int tenant);
    pcl_profile profile;
    profile = new(tenant);
    if (key_source[tenant] == null) begin
      profile.make_high(rng);
      key_source[tenant] = profile;
    end
    else begin
      profile.copy_high(key_source[tenant]);
    end
    profile.make_tables(rng);
    return profile;
  endfunction

  task automatic push_profile(pcl_profile profile);
    foreach (profile.cmd[k]) begin
      push_command(profile.cmd[k], profile.data[k]);
    end
  endtask

  // A field-table word that every key of the tenant reads goes last, so a
  // swap pushed right behind it shows whether the swap waited for it.
  task automatic push_profile_shared_last(pcl_profile profile);
    int shared;
    int table_index;
    shared = -1;
    foreach (profile.cmd[k]) begin
      table_index = int'(profile.cmd[k][20:16]);
      if (shared < 0 && profile.cmd[k][31:30] == OP_WRITE && table_index < CHUNKS
          && profile.high[table_index].size() == 1) begin
        shared = k;
      end
    end
    foreach (profile.cmd[k]) begin
      if (k != shared) begin
        push_command(profile.cmd[k], profile.data[k]);
      end
    end
    if (shared >= 0) begin
      push_command(profile.cmd[shared], profile.data[shared]);
    end
  endtask

  // Tables go to the shadow bank, which a swap then makes active.
  task automatic load_tenant(input int tenant, output pcl_profile profile);
    int bank;
    bank = bank_now(tenant) ? 0 : 1;
    profile = new_profile(tenant);
    push_profile(profile);
    push_swap(tenant, bank);
    confirm_swap(tenant);
  endtask

  // RESETS
  task automatic assert_core();
    rst_n = 1'b0;
    core_assert = cycle;
    core_low = 1'b1;
  endtask

  task automatic release_core();
    rst_n = 1'b1;
    core_release = cycle;
    core_low = 1'b0;
  endtask

  task automatic core_reset(input int length);
    @(negedge clk);
    assert_core();
    repeat (length) @(posedge clk);
    @(negedge clk);
    release_core();
  endtask

  task automatic apb_reset(input int length);
    @(negedge pclk);
    presetn = 1'b0;
    apb_low = 1'b1;
    repeat (length) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    apb_low = 1'b0;
  endtask

  // Both low together for clk_cycles rising edges of clk and pclk_cycles of pclk.
  task automatic both_reset(input int clk_cycles, input int pclk_cycles, input bit core_first);
    int clk_start;
    int pclk_start;
    @(negedge clk);
    assert_core();
    while (apb_busy) begin
      @(negedge pclk);
    end
    @(negedge pclk);
    presetn = 1'b0;
    apb_low = 1'b1;
    clk_start = cycle;
    pclk_start = pclk_cycle;
    @(negedge clk);
    while (cycle - clk_start < clk_cycles || pclk_cycle - pclk_start < pclk_cycles) begin
      @(negedge clk);
    end
    if (core_first) begin
      release_core();
      @(negedge pclk);
      presetn = 1'b1;
      apb_low = 1'b0;
    end
    else begin
      @(negedge pclk);
      presetn = 1'b1;
      apb_low = 1'b0;
      @(negedge clk);
      release_core();
    end
    clear_banks();
    quiet = 1'b1;
  endtask

  // First reset, from whatever state the simulator starts in.
  task automatic initial_reset(input int clk_cycles);
    while (cycle < clk_cycles || pclk_cycle < 8) begin
      @(negedge clk);
    end
    release_core();
    bus_check_from = cycle;
    @(negedge pclk);
    presetn = 1'b1;
    apb_low = 1'b0;
    clear_banks();
    repeat (24) @(negedge clk);
  endtask

  task automatic settle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_idle();
    int start;
    start = cycle;
    while (!streams_idle()) begin
      @(negedge clk);
      if (cycle - start > 40000) begin
        fail("header streams never drain");
        return;
      end
    end
  endtask

  task automatic wait_drained();
    wait_idle();
    while (expected.size() > 0) begin
      @(negedge clk);
    end
    settle(4);
  endtask

  task automatic start_traffic(input int keys, input int beats_low, input int beats_high, input int gap_high,
                               input int split_percent);
    traffic_beats_low = beats_low;
    traffic_beats_high = beats_high;
    traffic_gap_high = gap_high;
    traffic_split_percent = split_percent;
    for (int s = 0; s < STREAMS; s++) begin
      traffic_left[s] = keys;
    end
  endtask

  task automatic stop_traffic();
    for (int s = 0; s < STREAMS; s++) begin
      traffic_left[s] = 0;
    end
  endtask

  task automatic check_status(input bit [2:0] want, input string where);
    bit [31:0] status;
    read_register(ADDR_STATUS, status);
    if (status[2:0] != want) begin
      fail($sformatf("%s: STATUS[2:0] = %03b, expected %03b", where, status[2:0], want));
    end
  endtask

  // Both resets leave bank 0 active everywhere, an empty FIFO and LOST at 0.
  task automatic check_clean(input string where);
    bit [7:0] active;
    int lost;
    read_active(active);
    read_lost(lost);
    if (active != 8'd0) begin
      fail($sformatf("%s: ACTIVE = %02h after both resets", where, active));
    end
    if (lost != 0) begin
      fail($sformatf("%s: LOST = %0d after both resets", where, lost));
    end
    check_status(3'b100, where);
  endtask

  // RESET EDGES
  // A one-beat header with its fields past its end, so the result carries the
  // error flag and action 0 whatever the tables hold.
  function pcl_job error_job(input int stream);
    return shaped_job(stream, null, 1, rng.range(0, 255), rng.range(200, 255));
  endfunction

  // For a start that no reset of both domains has cleared.
  task automatic take_banks();
    bit [7:0] active;
    read_active(active);
    for (int t = 0; t < TENANTS; t++) begin
      transitions[t].delete();
      bank_base[t] = int'(active[t]);
      model.bank_sel[t] = active[t];
    end
  endtask

  // Called at the release of rst_n. A beat held there is taken in the second
  // cycle after the partition's release, 4 cycles later.
  task automatic check_held_beats(input string where);
    bit held [STREAMS];
    int release_cycle;
    int count;
    release_cycle = core_release;
    count = 0;
    for (int s = 0; s < STREAMS; s++) begin
      held[s] = hdr_valid[s];
    end
    while (cycle < release_cycle + 6) begin
      @(negedge clk);
    end
    for (int s = 0; s < STREAMS; s++) begin
      if (held[s]) begin
        count++;
        if (last_accept[s] != release_cycle + 5) begin
          fail($sformatf("%s: beat held on stream %0d at the release taken in cycle %0d, expected %0d", where, s,
                         last_accept[s], release_cycle + 5));
        end
      end
    end
    note($sformatf("%s: %0d beats held at the release", where, count));
  endtask

  // An APB write that starts in the first pclk cycle after presetn rose waits
  // for the block and is then performed.
  task automatic first_cycle_write(input bit [7:0] address, input string where);
    bit [31:0] marker;
    bit [31:0] value;
    bit error;
    marker = rng.next();
    apb_transfer(1'b1, address, marker, 1'b1, value, error);
    if (error) begin
      fail($sformatf("%s: write to %02h in the first cycle after presetn rose answered pslverr", where, address));
    end
    read_register(address, value);
    if (value != marker) begin
      fail($sformatf("%s: write to %02h in the first cycle after presetn rose was lost (read %08h)", where, address,
                     value));
    end
  endtask

  // A swap written in the first pclk cycle after rst_n rose is either refused
  // and dropped, or taken and executed.
  task automatic first_cycle_swap(input int tenant, input string where);
    bit [31:0] cmd;
    bit [31:0] value;
    bit [7:0] active;
    bit error;
    bit executed;
    int lost_before;
    int lost;
    int target;
    read_lost(lost_before);
    read_active(active);
    target = 1 - int'(active[tenant]);
    cmd = command_word(OP_SWAP, target, tenant, 0, 0);
    core_reset(16);
    apb_transfer(1'b1, ADDR_CMD, cmd, 1'b0, value, error);
    if (!error) begin
      note_push(cmd, 64'd0);
    end
    settle(40);
    read_active(active);
    read_lost(lost);
    executed = int'(active[tenant]) == target;
    note($sformatf("%s: swap in the first cycle after rst_n rose, pslverr %0b, executed %0b", where, error, executed));
    if (error == executed) begin
      fail($sformatf("%s: swap after rst_n rose with pslverr %0b was executed %0b", where, error, executed));
    end
    if (lost != lost_before) begin
      fail($sformatf("%s: LOST moved from %0d to %0d", where, lost_before, lost));
    end
    if (!error) begin
      resolve_bank(tenant, int'(active[tenant]));
    end
    check_status(3'b100, where);
    quiet = 1'b1;
  endtask

  // TEST: WORKLOAD
  task automatic test_workload();
    pcl_profile profile;
    int first_tenant;
    int second_tenant;
    watchdog_limit = 40000;
    initial_reset(20);
    bus_mode = 1;
    bus_density = 50;
    first_tenant = rng.range(0, TENANTS - 1);
    second_tenant = (first_tenant + rng.range(1, TENANTS - 1)) % TENANTS;
    load_tenant(first_tenant, profile);
    traffic_profiles.push_back(profile);
    load_tenant(second_tenant, profile);
    traffic_profiles.push_back(profile);
    wait_quiet();

    // full rate on every stream, then measure whole frames
    start_traffic(160, 2, 8, 0, 0);
    while (!phase_known) begin
      @(negedge clk);
    end
    settle(24 * FRAME);
    while (frame_phase(cycle, phase_origin) != 0) begin
      @(negedge clk);
    end
    measure_from = cycle;
    measure_to = cycle + 100 * FRAME;
    while (cycle < measure_to) begin
      @(negedge clk);
    end
    keys_per_kcycle = measure_count * 1000 / (measure_to - measure_from);
    if (keys_per_kcycle < 1000 * STREAMS / FRAME) begin
      fail($sformatf("%0d results in %0d cycles at full rate", measure_count, measure_to - measure_from));
    end
    wait_drained();
    print_lookup_latency = 1'b1;
    print_bus_latency = 1'b1;
  endtask

  // TEST: ALIGNMENT
  task automatic test_alignment();
    pcl_profile profile;
    pcl_job job;
    int beats;
    watchdog_limit = 40000;
    initial_reset(20);
    bus_mode = 1;
    bus_density = 25;
    load_tenant(rng.range(0, TENANTS - 1), profile);
    wait_quiet();

    // every alignment of the last beat to the launch slot, 1 to 8 beats
    for (int s = 0; s < STREAMS; s++) begin
      for (int k = 0; k < 64; k++) begin
        beats = rng.range(1, 8);
        if (beats == 1) begin
          job = shaped_job(s, profile, 1, rng.range(0, 40), rng.range(0, 12));
        end
        else begin
          job = key_job(s, profile, beats);
        end
        job.gap[0] = rng.range(0, 15);
        for (int b = 1; b < beats; b++) begin
          job.gap[b] = rng.chance(15) ? rng.range(1, 2) : 0;
        end
        jobs[s].push_back(job);
      end
    end
    wait_idle();
    for (int s = 0; s < STREAMS; s++) begin
      if (alignment_seen[s] != 8'hFF) begin
        fail($sformatf("stream %0d: alignments seen %08b", s, alignment_seen[s]));
      end
    end

    // single-beat headers back to back, each waiting a frame behind the last
    for (int s = 0; s < STREAMS; s++) begin
      for (int k = 0; k < 24; k++) begin
        job = shaped_job(s, null, 1, rng.range(0, 255), rng.range(0, 255));
        jobs[s].push_back(job);
      end
    end
    wait_idle();

    // 8-beat headers at full rate
    for (int s = 0; s < STREAMS; s++) begin
      rate_last[s] = -1;
      for (int k = 0; k < 24; k++) begin
        job = key_job(s, profile, 8);
        job.group = 1;
        jobs[s].push_back(job);
      end
    end
    wait_idle();

    // an abandoned header, the header that abandons it, then beats outside a header
    for (int s = 0; s < STREAMS; s++) begin
      for (int k = 0; k < 8; k++) begin
        job = key_job(s, profile, rng.range(2, 4));
        job.last[job.beats - 1] = 1'b0;
        jobs[s].push_back(job);
        job = key_job(s, profile, rng.range(2, 8));
        job.gap[0] = rng.range(0, 3);
        jobs[s].push_back(job);
        job = new();
        fill_job(job, rng.range(1, 3));
        job.first[0] = 1'b0;
        job.gap[0] = rng.range(0, 2);
        jobs[s].push_back(job);
      end
    end
    wait_drained();
    print_lookup_latency = 1'b1;
  endtask

  // TEST: REBUILD
  task automatic test_rebuild();
    pcl_profile active_profile;
    pcl_profile shadow_profile;
    bit [31:0] status;
    bit [7:0] active;
    bit error;
    int tenant;
    int other;
    watchdog_limit = 40000;
    initial_reset(20);
    bus_mode = 1;
    bus_density = 30;
    tenant = rng.range(0, TENANTS - 1);
    other = (tenant + rng.range(1, TENANTS - 1)) % TENANTS;
    load_tenant(tenant, active_profile);
    wait_quiet();
    traffic_profiles.push_back(active_profile);
    start_traffic(100000, 2, 8, 2, 10);

    // rebuild bank 0 under traffic, swap right behind the last write
    shadow_profile = new_profile(tenant);
    bank_results[0] = 0;
    bank_results[1] = 0;
    push_profile_shared_last(shadow_profile);
    if (bank_results[0] != 0) begin
      fail("a lookup used the shadow bank while it was rebuilt");
    end
    if (bank_results[1] < 100) begin
      fail($sformatf("only %0d lookups ran during the rebuild", bank_results[1]));
    end
    push_swap(tenant, 0);
    confirm_swap(tenant);
    settle(20 * FRAME);
    if (bank_results[0] < 20) begin
      fail($sformatf("only %0d lookups used the rebuilt bank", bank_results[0]));
    end
    wait_quiet();

    // A full FIFO refuses the fifth command, which must leave no trace. The
    // four writes put an unchanged word back into the old bank.
    write_register(ADDR_DATA0, active_profile.data[0][31:0]);
    write_register(ADDR_DATA1, active_profile.data[0][63:32]);
    for (int k = 0; k < 4; k++) begin
      apb_write(ADDR_CMD, active_profile.cmd[0], error);
      if (error) begin
        fail("command refused with room in the FIFO");
      end
      else begin
        note_push(active_profile.cmd[0], active_profile.data[0]);
      end
    end
    read_register(ADDR_STATUS, status);
    if (!status[1]) begin
      fail("STATUS does not show the FIFO full after four commands");
    end
    apb_write(ADDR_CMD, command_word(OP_SWAP, 1, other, 0, 0), error);
    if (!error) begin
      fail("command accepted into a full FIFO");
    end
    wait_quiet();
    read_active(active);
    if (active[other] != 1'b0) begin
      fail("the refused swap was executed");
    end
    push_swap(tenant, 1);
    confirm_swap(tenant);
    settle(20 * FRAME);
    stop_traffic();
    wait_drained();
  endtask

  // TEST: CORE RESET
  task automatic test_core_reset();
    pcl_profile active_profile;
    pcl_profile shadow_profile;
    bit [7:0] active;
    int tenant;
    int lost_before;
    int lost;
    int first_beats;
    int later_beats;
    watchdog_limit = 40000;
    initial_reset(20);
    bus_mode = 1;
    bus_density = 30;
    tenant = rng.range(0, TENANTS - 1);
    load_tenant(tenant, active_profile);
    wait_quiet();
    traffic_profiles.push_back(active_profile);
    start_traffic(100000, 2, 8, 3, 10);

    // mid-header and mid-traffic
    first_beats = 0;
    later_beats = 0;
    for (int round = 0; round < 3; round++) begin
      settle(rng.range(40, 80));
      while (!(current[0] != null && beat_index[0] > 0 && beat_index[0] < current[0].beats)) begin
        @(negedge clk);
      end
      core_reset(rng.range(16, 22));
      for (int s = 0; s < STREAMS; s++) begin
        if (hdr_valid[s] && hdr_first[s]) begin
          first_beats++;
        end
        if (hdr_valid[s] && !hdr_first[s]) begin
          later_beats++;
        end
      end
      settle(60);
      read_active(active);
      if (active[tenant] != 1'b1) begin
        fail("bank_sel lost by a core reset alone");
      end
    end
    if (first_beats == 0 || later_beats == 0) begin
      fail($sformatf("reset release never met a waiting first beat (%0d) and a later beat (%0d)", first_beats,
                     later_beats));
    end

    // three writes and a swap cut short by a reset
    read_lost(lost_before);
    shadow_profile = new_profile(tenant);
    for (int k = 0; k < 3; k++) begin
      push_command(shadow_profile.cmd[k], shadow_profile.data[k]);
    end
    push_swap(tenant, 0);
    core_reset(16);
    settle(40);
    read_lost(lost);
    read_active(active);
    lost = (lost - lost_before + 256) % 256;
    note($sformatf("core reset behind four commands: LOST +%0d, ACTIVE %02h", lost, active));
    if (lost < 3 || lost > 4) begin
      fail($sformatf("LOST grew by %0d, expected 3 or 4", lost));
    end
    if (active[tenant] != 1'b1) begin
      fail("the swap cut short by the reset was executed");
    end
    resolve_bank(tenant, int'(active[tenant]));
    check_status(3'b100, "after core reset");
    quiet = 1'b1;

    // software repeats the lot
    push_profile(shadow_profile);
    push_swap(tenant, 0);
    confirm_swap(tenant);
    wait_quiet();

    // a swap that was done is repeated after a reset
    read_lost(lost_before);
    core_reset(16);
    settle(40);
    read_lost(lost);
    if (lost != lost_before) begin
      fail("LOST counted with an empty FIFO");
    end
    push_swap(tenant, 0);
    wait_quiet();
    settle(40);
    read_active(active);
    if (active[tenant] != 1'b0) begin
      fail("repeating a swap moved the bank");
    end
    transitions[tenant][$].confirm_cycle = cycle;
    settle(20 * FRAME);
    stop_traffic();
    wait_drained();
  endtask

  // TEST: APB RESET
  task automatic test_apb_reset();
    pcl_profile active_profile;
    pcl_profile shadow_profile;
    bit [31:0] value;
    bit [31:0] marker;
    bit [7:0] active;
    bit error;
    bit first_error;
    int tenant;
    int other;
    int lost_before;
    int lost;
    bit [7:0] bad_address [6] = '{8'h18, 8'h1C, 8'h40, 8'hFC, 8'h03, 8'h09};
    bit [7:0] read_only [3] = '{ADDR_STATUS, ADDR_LOST, ADDR_ACTIVE};
    bit [31:0] bad_command [4];
    watchdog_limit = 40000;
    initial_reset(20);
    bus_mode = 1;
    bus_density = 30;
    tenant = rng.range(0, TENANTS - 1);
    other = (tenant + rng.range(1, TENANTS - 1)) % TENANTS;
    load_tenant(tenant, active_profile);
    wait_quiet();
    traffic_profiles.push_back(active_profile);
    start_traffic(100000, 2, 8, 2, 10);

    // APB reset alone in mid-traffic, then an access in the first cycle
    settle(50);
    @(negedge pclk);
    presetn = 1'b0;
    apb_low = 1'b1;
    repeat (rng.range(8, 12)) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    apb_low = 1'b0;
    marker = rng.next();
    apb_transfer(1'b1, ADDR_DATA0, marker, 1'b1, value, first_error);
    read_register(ADDR_DATA0, value);
    if (first_error) begin
      fail("write in the first cycle after presetn rose answered pslverr");
    end
    else if (value != marker) begin
      fail($sformatf("write in the first cycle after presetn rose was lost without pslverr (read %08h)", value));
    end
    read_register(ADDR_DATA1, value);
    if (value != 32'd0) begin
      fail($sformatf("CMD_DATA1 reads %08h after the APB reset", value));
    end

    // register map
    marker = rng.next();
    write_register(ADDR_DATA0, marker);
    write_register(ADDR_DATA1, ~marker);
    read_register(ADDR_DATA0, value);
    if (value != marker) begin
      fail($sformatf("CMD_DATA0 reads %08h, written %08h", value, marker));
    end
    read_register(ADDR_DATA1, value);
    if (value != ~marker) begin
      fail($sformatf("CMD_DATA1 reads %08h, written %08h", value, ~marker));
    end
    read_register(ADDR_CMD, value);
    if (value != 32'd0) begin
      fail($sformatf("CMD reads %08h", value));
    end
    read_lost(lost_before);

    // read-only registers ignore writes, and unlisted bits read 0
    foreach (read_only[k]) begin
      apb_write(read_only[k], 32'hFFFF_FFFF, error);
      if (error) begin
        fail($sformatf("pslverr on a write to read-only %02h", read_only[k]));
      end
    end
    read_register(ADDR_STATUS, value);
    if (value != 32'd4) begin
      fail($sformatf("STATUS reads %08h when idle", value));
    end
    read_register(ADDR_LOST, value);
    if (value != 32'(lost_before)) begin
      fail($sformatf("LOST reads %08h, expected %08h", value, lost_before));
    end
    read_register(ADDR_ACTIVE, value);
    if (value != 32'(1 << tenant)) begin
      fail($sformatf("ACTIVE reads %08h, expected %08h", value, 32'(1 << tenant)));
    end
    foreach (bad_address[k]) begin
      apb_read(bad_address[k], value, error);
      if (!error || value != 32'd0) begin
        fail($sformatf("read of %02h: data %08h pslverr %0b", bad_address[k], value, error));
      end
      apb_write(bad_address[k], rng.next(), error);
      if (!error) begin
        fail($sformatf("write to %02h without pslverr", bad_address[k]));
      end
    end
    bad_command[0] = command_word(2'b00, 1, other, 0, 0);
    bad_command[1] = command_word(2'b11, 1, other, 0, 0);
    bad_command[2] = command_word(OP_WRITE, 0, other, 26, 0);
    bad_command[3] = command_word(OP_WRITE, 0, other, 31, 0);
    foreach (bad_command[k]) begin
      apb_write(ADDR_CMD, bad_command[k], error);
      if (!error) begin
        fail($sformatf("illegal command %08h accepted", bad_command[k]));
      end
      check_status(3'b100, "after an illegal command");
    end
    settle(40);
    read_active(active);
    read_lost(lost);
    if (active != 8'(1 << tenant) || lost != lost_before) begin
      fail($sformatf("illegal commands changed ACTIVE to %02h or LOST to %0d", active, lost));
    end

    // APB reset behind a burst of commands
    shadow_profile = new_profile(tenant);
    for (int k = 0; k < 3; k++) begin
      push_command(shadow_profile.cmd[k], shadow_profile.data[k]);
    end
    push_swap(tenant, 0);
    apb_reset(8);
    settle(40);
    read_lost(lost);
    read_active(active);
    lost = (lost - lost_before + 256) % 256;
    note($sformatf("APB reset behind four commands: LOST +%0d, ACTIVE %02h", lost, active));
    if (lost < 2 || lost > 4) begin
      fail($sformatf("LOST grew by %0d, expected 2 to 4", lost));
    end
    if ((active[tenant] == 1'b0) != (lost == 0)) begin
      fail($sformatf("swap executed %0b with LOST +%0d", active[tenant] == 1'b0, lost));
    end
    resolve_bank(tenant, int'(active[tenant]));
    check_status(3'b100, "after APB reset");
    quiet = 1'b1;

    // new contents, so a stale write or swap replayed now shows in the lookups
    shadow_profile = new_profile(tenant);
    push_profile(shadow_profile);
    push_swap(tenant, 0);
    confirm_swap(tenant);
    wait_quiet();
    settle(30 * FRAME);
    read_active(active);
    if (active[tenant] != 1'b0) begin
      fail("a stale swap was replayed");
    end

    // core reset alone refuses commands
    read_lost(lost_before);
    fork
      core_reset(30);
      begin
        repeat (8) @(negedge pclk);
        apb_write(ADDR_CMD, command_word(OP_SWAP, 1, other, 0, 0), error);
        if (!error) begin
          fail("command accepted while the core side is in reset");
        end
        read_register(ADDR_STATUS, value);
        if (!value[0]) begin
          fail("STATUS[0] low while the core side is in reset");
        end
      end
    join
    settle(40);
    check_status(3'b100, "after core reset");
    read_active(active);
    read_lost(lost);
    if (active[other] != 1'b0 || lost != lost_before) begin
      fail($sformatf("refused command left ACTIVE %02h LOST %0d", active, lost));
    end
    push_swap(other, 1);
    confirm_swap(other);
    push_swap(other, 0);
    confirm_swap(other);
    settle(10 * FRAME);
    stop_traffic();
    wait_drained();
  endtask

  // TEST: BOTH RESETS
  task automatic test_both_reset();
    pcl_profile profile;
    int lost;
    int tenant;
    watchdog_limit = 40000;
    initial_reset(16);
    bus_mode = 1;
    bus_density = 30;
    check_clean("from the start state");
    for (int round = 0; round < 4; round++) begin
      start_traffic(100000, 1, 1, 2, 0);
      for (int k = 0; k < 3; k++) begin
        tenant = rng.range(0, TENANTS - 1);
        push_swap(tenant, 1 - bank_now(tenant));
        confirm_swap(tenant);
      end

      // leave LOST non-zero and commands queued
      for (int k = 0; k < 2; k++) begin
        push_command(command_word(OP_WRITE, 0, rng.range(0, 7), rng.range(0, 23), rng.range(0, 15)), rng.next64());
      end
      core_reset(16);
      settle(30);
      read_lost(lost);
      if (lost == 0) begin
        fail("core reset behind queued commands left LOST at 0");
      end
      for (int k = 0; k < 3; k++) begin
        push_command(command_word(OP_WRITE, 0, rng.range(0, 7), rng.range(0, 23), rng.range(0, 15)), rng.next64());
      end
      push_swap(rng.range(0, 7), 1);
      settle(rng.range(0, 7));
      both_reset(16, 8, rng.chance(50));
      settle(30);
      check_clean($sformatf("round %0d", round));
      stop_traffic();
      wait_drained();
    end

    // normal traffic afterwards
    load_tenant(rng.range(0, TENANTS - 1), profile);
    wait_quiet();
    traffic_profiles.push_back(profile);
    start_traffic(60, 2, 8, 2, 0);
    wait_drained();
  endtask

  // TEST: CROSSING
  // One swap, optionally behind a queued partition write, with a reset of
  // the given kind asserted offset edges after the swap's CMD setup phase.
  task automatic crossing_step(input int kind, input int offset, input int tenant, input int queued,
                               inout int executed_count, inout int lost_count);
    bit [31:0] value;
    bit [31:0] cmd;
    bit [7:0] active;
    bit error;
    int start_bank;
    int target;
    int lost_before;
    int lost;
    bit executed;
    read_active(active);
    start_bank = int'(active[tenant]);
    if (start_bank != bank_now(tenant)) begin
      fail($sformatf("tenant %0d: ACTIVE shows bank %0d, expected %0d (replayed command)", tenant, start_bank,
                     bank_now(tenant)));
      resolve_bank(tenant, start_bank);
    end
    read_lost(lost_before);
    target = 1 - start_bank;
    for (int k = 0; k < queued; k++) begin
      push_command(command_word(OP_WRITE, 0, tenant, rng.range(0, PART_TABLES - 1), rng.range(0, 15)), rng.next64());
    end
    cmd = command_word(OP_SWAP, target, tenant, 0, 0);
    @(negedge pclk);
    fork
      begin
        apb_transfer(1'b1, ADDR_CMD, cmd, 1'b1, value, error);
        if (!error) begin
          note_push(cmd, 64'd0);
        end
      end
      begin
        case (kind)
          0: begin
            repeat (offset) @(negedge clk);
            assert_core();
            repeat (16) @(posedge clk);
            @(negedge clk);
            release_core();
          end
          1: begin
            repeat (offset) @(negedge pclk);
            presetn = 1'b0;
            apb_low = 1'b1;
            repeat (8) @(posedge pclk);
            @(negedge pclk);
            presetn = 1'b1;
            apb_low = 1'b0;
          end
          default: begin
            repeat (offset) @(negedge clk);
            both_reset(16, 8, offset % 2 == 0);
          end
        endcase
      end
    join
    settle(40);
    read_active(active);
    read_lost(lost);
    check_status(3'b100, $sformatf("reset kind %0d at offset %0d", kind, offset));
    if (kind == 2) begin
      if (active != 8'd0 || lost != 0) begin
        fail($sformatf("both resets at offset %0d: ACTIVE %02h LOST %0d", offset, active, lost));
      end
      return;
    end

    // executed once, or counted once with everything queued behind it
    lost = (lost - lost_before + 256) % 256;
    executed = int'(active[tenant]) == target;
    if (error) begin
      if (executed || lost > queued) begin
        fail($sformatf("refused command at offset %0d: executed %0b, LOST +%0d", offset, executed, lost));
      end
    end
    else if (lost > queued + 1 || executed != (lost == 0)) begin
      fail($sformatf("reset kind %0d at offset %0d, %0d queued: swap executed %0b, LOST +%0d", kind, offset, queued,
                     executed, lost));
    end
    if (executed) begin
      executed_count++;
    end
    else if (!error) begin
      lost_count++;
    end
    resolve_bank(tenant, int'(active[tenant]));
    quiet = 1'b1;
    settle(20);
  endtask

  task automatic test_crossing();
    int tenant;
    int executed_count;
    int lost_count;
    string kind_name [3] = '{"core", "APB", "both"};
    // kind, write queued ahead, first offset, last offset, step
    int sweep [5][5] = '{'{0, 0, 0, 14, 1}, '{1, 0, 2, 8, 1}, '{2, 0, 0, 14, 1}, '{0, 1, 0, 60, 4},
                         '{1, 1, 2, 38, 3}};
    watchdog_limit = 40000;
    initial_reset(20);
    bus_mode = 1;
    bus_density = 20;
    tenant = rng.range(0, TENANTS - 1);
    foreach (sweep[k]) begin
      executed_count = 0;
      lost_count = 0;
      for (int offset = sweep[k][2]; offset <= sweep[k][3]; offset += sweep[k][4]) begin
        crossing_step(sweep[k][0], offset, tenant, sweep[k][1], executed_count, lost_count);
      end
      note($sformatf("%s reset across a swap, %0d write queued: %0d executed, %0d discarded", kind_name[sweep[k][0]],
                     sweep[k][1], executed_count, lost_count));
      if (sweep[k][0] != 2 && !(sweep[k][0] == 1 && sweep[k][1] == 0) && (executed_count == 0 || lost_count == 0)) begin
        fail("reset offsets did not span the crossing");
      end
    end
  endtask

  // TEST: BUS
  task automatic test_bus();
    watchdog_limit = 40000;
    initial_reset(20);
    bus_mode = 2;
    settle(150);
    bus_mode = 3;
    settle(150);
    bus_mode = 1;
    bus_density = 60;
    settle(60);
    core_reset(rng.range(16, 20));
    settle(40);
    bus_mode = 2;
    apb_reset(rng.range(8, 10));
    settle(40);
    bus_mode = 3;
    both_reset(16, 8, rng.chance(50));
    settle(40);
    bus_mode = 1;
    core_reset(16);
    settle(20);
    bus_mode = 0;
    settle(20);
    if (bus_words_in_reset < 20) begin
      fail($sformatf("only %0d bus words crossed during resets", bus_words_in_reset));
    end
    print_bus_latency = 1'b1;
  endtask

  // TEST: WINDOW
  task automatic test_window();
    pcl_profile profile;
    pcl_job job;
    int pick;
    int shape [30][3] = '{'{4, 44, 0}, '{4, 45, 0}, '{4, 0, 60}, '{4, 0, 61}, '{8, 76, 48}, '{8, 77, 48},
                          '{8, 0, 92}, '{8, 0, 93}, '{6, 76, 56}, '{2, 12, 0}, '{2, 13, 0}, '{2, 0, 28},
                          '{2, 0, 29}, '{3, 28, 0}, '{3, 29, 0}, '{3, 0, 44}, '{3, 0, 45}, '{1, 0, 0},
                          '{1, 0, 12}, '{6, 236, 0}, '{6, 240, 10}, '{6, 255, 0}, '{6, 0, 252}, '{6, 0, 255},
                          '{4, 250, 60}, '{10, 44, 0}, '{12, 0, 60}, '{4, 100, 0}, '{4, 0, 100}, '{7, 0, 0}};
    watchdog_limit = 40000;
    initial_reset(20);
    bus_mode = 1;
    bus_density = 20;
    load_tenant(rng.range(0, TENANTS - 1), profile);
    wait_quiet();

    // beats, l3 offset and l4 offset at, past and well past the edges
    for (int pass = 0; pass < 3; pass++) begin
      for (int s = 0; s < STREAMS; s++) begin
        for (int k = 0; k < 30; k++) begin
          pick = (k + 7 * s + 11 * pass) % 30;
          job = shaped_job(s, profile, shape[pick][0], shape[pick][1], shape[pick][2]);
          job.gap[0] = rng.range(0, 6);
          jobs[s].push_back(job);
        end
      end
    end
    wait_drained();
    if (error_results < 4 * 3 * 10) begin
      fail($sformatf("only %0d error results", error_results));
    end
    print_lookup_latency = 1'b1;
  endtask

  // TEST: TAGS
  task automatic test_tags();
    pcl_profile profile;
    pcl_job job;
    int tag;
    int beats;
    watchdog_limit = 40000;
    initial_reset(20);
    bus_mode = 1;
    bus_density = 20;
    load_tenant(rng.range(0, TENANTS - 1), profile);
    wait_quiet();

    // the same tag on all four streams in the same frame
    for (int k = 0; k < 48; k++) begin
      case (k)
        0: tag = 0;
        1: tag = 255;
        2: tag = 128;
        3: tag = 127;
        4: tag = 8'h5A;
        5: tag = 8'hA5;
        default: tag = rng.range(0, 255);
      endcase
      beats = rng.range(2, 8);
      for (int s = 0; s < STREAMS; s++) begin
        job = key_job(s, profile, beats);
        job.tag = tag;
        jobs[s].push_back(job);
      end
      wait_idle();
      settle(rng.range(0, 3));
    end
    wait_drained();
    print_lookup_latency = 1'b1;
  endtask

  // RANDOM START
  // Runs with +verilator+rand+reset+2 start every register and memory at
  // random. Both pins start high, because a synchronizer output that starts
  // at 0 gives the simulator no falling edge, and a register with a gated
  // clock would then keep its start value through the reset. Nothing is judged
  // before the reset that defines it.
  task automatic random_start();
    rst_n = 1'b1;
    presetn = 1'b1;
    core_low = 1'b0;
    apb_low = 1'b0;
    core_assert = -1000;
    core_release = -1000;
    result_check_from = 32'h7FFF_FFFF;
    bus_check_from = 0;
    bus_mode = 1;
    bus_density = 30;
    while (cycle < 3 || pclk_cycle < 3) begin
      @(negedge clk);
    end
  endtask

  // TEST: RESETS ALONE FROM A RANDOM START
  task automatic test_start_alone();
    pcl_profile profile;
    bit [31:0] value;
    bit [7:0] active;
    bit error;
    int tenant;
    watchdog_limit = 40000;
    random_start();

    // presetn alone for exactly 8 pclk edges, then a write in the first cycle
    apb_reset(8);
    first_cycle_write(ADDR_DATA1, "presetn from a random start");
    read_register(ADDR_DATA0, value);
    if (value != 32'd0) begin
      fail($sformatf("CMD_DATA0 reads %08h after the APB reset", value));
    end

    // rst_n alone for exactly 16 clk edges on a core side that never had a reset
    fork
      core_reset(16);
      begin
        wait (core_low);
        result_check_from = core_assert + 2;
        repeat (3) @(negedge pclk);
        apb_write(ADDR_CMD, command_word(OP_SWAP, 1, 0, 0, 0), error);
        if (!error) begin
          fail("command accepted while the core side is in reset");
        end
        take_banks();
      end
      begin
        while (!core_low || cycle < core_assert + 5) begin
          @(negedge clk);
        end
        for (int s = 0; s < STREAMS; s++) begin
          jobs[s].push_back(error_job(s));
        end
        while (core_low) begin
          @(negedge clk);
        end
        check_held_beats("rst_n from a random start");
      end
    join
    settle(40);
    check_status(3'b100, "after rst_n from a random start");

    // tables and traffic, then each reset alone in mid-traffic
    tenant = rng.range(0, TENANTS - 1);
    load_tenant(tenant, profile);
    wait_quiet();
    traffic_profiles.push_back(profile);
    start_traffic(100000, 2, 8, 2, 10);
    settle(rng.range(40, 80));
    first_cycle_swap((tenant + rng.range(1, TENANTS - 1)) % TENANTS, "rst_n in mid-traffic");
    settle(rng.range(40, 80));
    apb_reset(8);
    first_cycle_write(ADDR_DATA0, "presetn in mid-traffic");
    read_register(ADDR_DATA1, value);
    if (value != 32'd0) begin
      fail($sformatf("CMD_DATA1 reads %08h after the APB reset", value));
    end
    settle(20 * FRAME);

    // both together for their minimum under one-beat headers that need no tables
    traffic_profiles.delete();
    start_traffic(100000, 1, 1, 2, 0);
    settle(40);
    fork
      begin
        both_reset(16, 8, 1'b1);
        first_cycle_write(ADDR_DATA0, "both resets in mid-traffic");
      end
      begin
        while (!core_low) begin
          @(negedge clk);
        end
        while (core_low) begin
          @(negedge clk);
        end
        check_held_beats("both resets in mid-traffic");
      end
    join
    settle(30);
    check_clean("both resets in mid-traffic");
    stop_traffic();
    wait_drained();
    read_active(active);
    if (active != 8'd0) begin
      fail($sformatf("ACTIVE = %02h at the end", active));
    end
  endtask

  // TEST: BOTH RESETS FROM A RANDOM START, AND TEST MODE
  task automatic test_start_both();
    pcl_profile profile;
    bit [31:0] value;
    bit error;
    int waits;
    watchdog_limit = 40000;
    random_start();

    // 16 clk and 8 pclk edges together, with a beat held on every stream
    fork
      begin
        both_reset(16, 8, 1'b1);
        first_cycle_write(ADDR_DATA0, "both from a random start");
        read_register(ADDR_DATA1, value);
        if (value != 32'd0) begin
          fail($sformatf("CMD_DATA1 reads %08h after both resets", value));
        end
      end
      begin
        wait (core_low);
        result_check_from = core_assert + 2;
        while (cycle < core_assert + 5) begin
          @(negedge clk);
        end
        for (int s = 0; s < STREAMS; s++) begin
          jobs[s].push_back(error_job(s));
        end
        wait (!core_low);
        check_held_beats("both from a random start");
      end
    join
    check_clean("both from a random start");
    load_tenant(rng.range(0, TENANTS - 1), profile);
    wait_quiet();
    traffic_profiles.push_back(profile);
    start_traffic(40, 2, 8, 2, 0);
    wait_drained();

    // TEST MODE
    // The synchronizers are bypassed, so each block is in reset exactly while
    // its pin is low. No headers are sent, because every clock gate is held
    // open and the interface defines no traffic then.
    ready_check = 1'b0;
    @(negedge clk);
    test_mode = 1'b1;
    settle(8);

    // presetn falls in the last cycle of a read, with apb_pready high
    @(negedge pclk);
    apb_busy = 1'b1;
    apb_psel = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr = ADDR_STATUS;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    do begin
      @(negedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 8);
    if (apb_pready !== 1'b1) begin
      fail("apb_pready never rose in test mode");
    end
    presetn = 1'b0;
    apb_low = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_busy = 1'b0;
    repeat (8) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    apb_low = 1'b0;
    apb_transfer(1'b0, ADDR_STATUS, 32'd0, 1'b1, value, error);
    if (error || value != 32'd4) begin
      fail($sformatf("STATUS read in the first cycle after presetn in test mode: %08h pslverr %0b", value, error));
    end

    // rst_n for 16 edges, with hdr_ready read after every falling edge
    fork
      core_reset(16);
      begin
        @(negedge clk);
        #1;
        while (core_low) begin
          if (hdr_ready !== 4'b0000) begin
            fail($sformatf("hdr_ready %04b with rst_n low in test mode", hdr_ready));
          end
          @(negedge clk);
          #1;
        end
        if (hdr_ready !== 4'b0000) begin
          fail($sformatf("hdr_ready %04b in the cycle of the release in test mode", hdr_ready));
        end
        @(negedge clk);
        #1;
        if (hdr_ready !== 4'b1111) begin
          fail($sformatf("hdr_ready %04b one cycle after the release in test mode", hdr_ready));
        end
      end
    join
    settle(8);
    test_mode = 1'b0;
    ready_check = 1'b1;
    check_status(3'b100, "after test mode");

    // the tables and banks are kept, so lookups go on as before
    start_traffic(40, 2, 8, 2, 0);
    wait_drained();
  endtask

  // MAIN
  initial begin
    int seed;
    bit [63:0] mix;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    mix = 64'(seed);
    for (int n = 0; n < test_name.len(); n++) begin
      mix = mix * 64'd31 + 64'(test_name[n]);
    end
    rng = new(mix);
    for (int s = 0; s < STREAMS; s++) begin
      framer[s] = new();
    end
    model = new();
    note($sformatf("test %s seed %0d clk period %0.3f ns", test_name, seed, clk_period));
    case (test_name)
      "workload": test_workload();
      "alignment": test_alignment();
      "rebuild": test_rebuild();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "both_reset": test_both_reset();
      "crossing": test_crossing();
      "bus": test_bus();
      "window": test_window();
      "tags": test_tags();
      "start_alone": test_start_alone();
      "start_both": test_start_both();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_drained();

    // figures
    note($sformatf("%0d keys, %0d results checked, %0d dropped by resets, %0d met a write frame, %0d bus words",
                   keys_made, results_checked, keys_dropped, late_keys, bus_words));
    if (keys_per_kcycle >= 0) begin
      $display("FIGURE keys_per_kcycle %0d", keys_per_kcycle);
    end
    if (print_lookup_latency) begin
      if (latency_keys == 0) begin
        fail("no key measured for lookup_latency");
      end
      $display("FIGURE lookup_latency %0d", max_latency);
    end
    if (print_bus_latency) begin
      if (bus_words == 0) begin
        fail("no bus word measured");
      end
      else if (bus_latency_min != BUS_STAGES || bus_latency_max != BUS_STAGES) begin
        fail($sformatf("bus latency %0d to %0d cycles", bus_latency_min, bus_latency_max));
      end
      $display("FIGURE bus_latency %0d", bus_latency_max != BUS_STAGES ? bus_latency_max : bus_latency_min);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
