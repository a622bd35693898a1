// Lecce-PRU top-level testbench

module lecce_pru_tb #(
  parameter int LANES = 3
);
  import lecce_pru_model::*;
  import lecce_pru_pulses::*;

  localparam real SAMPLE_PERIOD = 25.0;
  localparam real REG_PERIOD = 100.0;
  localparam real SAMPLE_RESET_NS = 200.0;
  localparam real CORE_RESET_NS = 800.0;
  localparam real REG_RESET_NS = 800.0;
  localparam int RECENT_LIMIT = 9;
  localparam int RETURN_WINDOW = 8;
  localparam int STRAND_CYCLES = 400;
  localparam int ACCESS_LIMIT = 400;

  // Ports
  logic clk_core;
  logic clk_sample;
  logic clk_reg;
  logic rst_core_n;
  logic rst_sample_n;
  logic rst_reg_n;
  logic tb_valid;
  logic [105:0] tb_data;
  logic tb_ready;
  logic res_valid;
  logic [63:0] res_data;
  logic res_ready;
  logic rp_req;
  logic rp_write;
  logic [13:0] rp_addr;
  logic [31:0] rp_wdata;
  logic rp_ack;
  logic [31:0] rp_rdata;
  logic scan_en;
  logic scan_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // The sign-off simulates the block with its own default of three lanes. A build that defines
  // BENCH_LANES_OVERRIDE passes the bench's lane count to the block instead.
`ifdef BENCH_LANES_OVERRIDE
  localparam int BLOCK_LANES = LANES;
  lecce_pru #(.LANES(LANES)) dut (
`else
  localparam int BLOCK_LANES = 3;
  lecce_pru dut (
`endif
    .clk_sample(clk_sample),
    .rst_sample_n(rst_sample_n),
    .tb_valid(tb_valid),
    .tb_data(tb_data),
    .tb_ready(tb_ready),
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(res_ready),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .rp_req(rp_req),
    .rp_write(rp_write),
    .rp_addr(rp_addr),
    .rp_wdata(rp_wdata),
    .rp_ack(rp_ack),
    .rp_rdata(rp_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state
  string test_name;
  int seed;
  real core_period;
  bit failed;
  bit keep_going;
  int failures;
  bit checks_enabled;
  int lanes;
  pru_model model;
  pru_model planner;
  pulse_source stimulus;

  // With +keep_going the run lists up to 50 failures before it stops
  function automatic void fail(string reason);
    failures++;
    if (failures <= 50)
      $display("BENCH FAIL %s (at %0.3f ns)", reason, $realtime);
    failed = 1;
    if (!keep_going || failures >= 50)
      $finish;
  endfunction

  // Clocks

  real last_core_edge;
  real last_sample_edge;
  real last_reg_edge;

  task automatic run_clock_core(real phase);
    #(phase);
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
      last_core_edge = $realtime;
    end
  endtask

  task automatic run_clock_sample(real phase);
    #(phase);
    forever begin
      #(SAMPLE_PERIOD / 2.0);
      clk_sample = ~clk_sample;
      last_sample_edge = $realtime;
    end
  endtask

  task automatic run_clock_reg(real phase);
    #(phase);
    forever begin
      #(REG_PERIOD / 2.0);
      clk_reg = ~clk_reg;
      last_reg_edge = $realtime;
    end
  endtask

  // Move a reset edge at least 0.2 ns away from every clock edge, so that no edge races it
  task automatic step_off_edges();
    real now;
    for (int attempt = 0; attempt < 20; attempt++) begin
      now = $realtime;
      if (now - last_core_edge > 0.2 && last_core_edge + core_period / 2.0 - now > 0.2
          && now - last_sample_edge > 0.2 && last_sample_edge + SAMPLE_PERIOD / 2.0 - now > 0.2
          && now - last_reg_edge > 0.2 && last_reg_edge + REG_PERIOD / 2.0 - now > 0.2)
        return;
      #0.25;
    end
  endtask

  // Trigger link driver

  logic [105:0] offer_queue[$];
  bit offer_active;
  bit offer_accepted;
  int valid_gap_percent;

  function automatic logic [105:0] random_record();
    return 106'({$urandom, $urandom, $urandom, $urandom});
  endfunction

  always @(negedge clk_sample) begin
    if (offer_accepted) begin
      offer_active = 0;
      offer_accepted = 0;
    end
    if (!offer_active) begin
      tb_valid = 0;
      tb_data = random_record();
      if (offer_queue.size() > 0 && !(valid_gap_percent > 0 && $urandom_range(99) < valid_gap_percent)) begin
        tb_data = offer_queue.pop_front();
        tb_valid = 1;
        offer_active = 1;
      end
    end
  end

  function automatic void send(logic [105:0] record);
    offer_queue.push_back(record);
  endfunction

  task automatic wait_offered(string what);
    int cycles;
    cycles = 0;
    while (offer_queue.size() > 0 || offer_active) begin
      @(posedge clk_sample);
      cycles++;
      if (cycles > 200000) begin
        fail($sformatf("%s: records not accepted, tb_ready stuck low", what));
        return;
      end
    end
  endtask

  // Expected results

  typedef struct {
    logic [105:0] record;
    int serial;
    int group;
    int earliest;
    int shape_floor[2];
    int coefficient_floor;
  } expected_t;

  expected_t lane_queue[MAX_LANES][$];
  int lane_history[MAX_LANES][$];
  int recent_serials[$];
  int serial_cell[int];
  int serial_settled_before[int];
  int serial_bin_choice[int];
  bit serial_done[int];
  int next_serial;
  int group_count;
  int outstanding;
  int accepted_total;
  int lost_total;
  int taken_total;
  int taken_since_core_reset;
  int last_result_cycle;
  int alternative_bin[CELLS];
  bit alternative_used[CELLS];
  int earlier_bin_taken;
  int later_bin_taken;

  // Shape words rewritten while their cells run. Version v of a raced word holds value v mod 2.
  bit shape_racing[CELLS];
  int shape_race_index[CELLS];
  int unsigned shape_race_value[CELLS][2][2];
  int shape_race_started[CELLS][2];
  int shape_race_done[CELLS][2];
  int shape_race_seen[CELLS][2];
  int shape_race_steps;

  // Coefficient words rewritten while their cells run, in the same way
  bit coefficient_racing[CELLS];
  int coefficient_race_tap[CELLS];
  int coefficient_race_index[CELLS];
  int unsigned coefficient_race_value[CELLS][2];
  int coefficient_race_started[CELLS];
  int coefficient_race_done[CELLS];
  int coefficient_race_seen[CELLS];
  int coefficient_race_steps;
  bit coefficient_toggling;

  // Choice of settled bin by a record whose cell was still in flight, when the result tells the bins apart
  localparam int BIN_BEFORE = 1;
  localparam int BIN_AFTER = 2;

  function automatic void accept(logic [105:0] record);
    expected_t entry;
    int lane;
    int cell_number;
    accepted_total++;
    if (!rst_core_n) begin
      lost_total++;
      return;
    end
    lane = model.record_lane(record);
    cell_number = record_cell(record);
    entry.record = record;
    entry.serial = next_serial++;
    entry.group = 0;
    entry.earliest = -1;
    for (int bank = 0; bank < 2; bank++)
      entry.shape_floor[bank] = shape_racing[cell_number] ? shape_race_done[cell_number][bank] : 0;
    entry.coefficient_floor = coefficient_racing[cell_number] ? coefficient_race_done[cell_number] : 0;
    foreach (lane_history[lane][i])
      if (entry.earliest < 0 && serial_cell[lane_history[lane][i]] == cell_number && !serial_done[lane_history[lane][i]])
        entry.earliest = lane_history[lane][i];
    lane_history[lane].push_back(entry.serial);
    if (lane_history[lane].size() > RETURN_WINDOW)
      void'(lane_history[lane].pop_front());
    serial_cell[entry.serial] = cell_number;
    serial_done[entry.serial] = 0;
    lane_queue[lane].push_back(entry);
    outstanding++;
    recent_serials.push_back(entry.serial);
    if (recent_serials.size() > RECENT_LIMIT)
      void'(recent_serials.pop_front());
  endfunction

  // Drop a lost record and every later one of its reset group
  function automatic void drop_lost(int group, int first_serial);
    for (int lane = 0; lane < lanes; lane++)
      for (int i = lane_queue[lane].size() - 1; i >= 0; i--)
        if (lane_queue[lane][i].group == group && lane_queue[lane][i].serial >= first_serial) begin
          serial_done[lane_queue[lane][i].serial] = 1;
          lane_queue[lane].delete(i);
          outstanding--;
          lost_total++;
        end
  endfunction

  // Drop the newest records, which a sample reset must lose
  function automatic void drop_newest(int count);
    for (int lane = 0; lane < lanes; lane++)
      for (int i = lane_queue[lane].size() - 1; i >= 0; i--)
        if (lane_queue[lane][i].serial >= next_serial - count) begin
          serial_done[lane_queue[lane][i].serial] = 1;
          lane_queue[lane].delete(i);
          outstanding--;
          lost_total++;
        end
  endfunction

  // Keep the records of a group ahead of a delivered one
  function automatic void keep_earlier(int group, int serial);
    for (int lane = 0; lane < lanes; lane++)
      foreach (lane_queue[lane][i])
        if (lane_queue[lane][i].group == group && lane_queue[lane][i].serial < serial)
          lane_queue[lane][i].group = 0;
  endfunction

  function automatic int optional_count();
    int count;
    count = 0;
    for (int lane = 0; lane < lanes; lane++)
      foreach (lane_queue[lane][i])
        if (lane_queue[lane][i].group != 0)
          count++;
    return count;
  endfunction

  // Match a result of a raced cell against the versions of its two shape words that it may have read. A word
  // written before the record was accepted must be seen, and versions never go back within the cell.
  function automatic bit shape_race_match(expected_t head, int first_bin, result_t observed, inout result_t expected);
    int cell_number;
    int index;
    int unsigned kept[2];
    int version[2];
    int lowest[2];
    bit update;
    int next_bin;
    bit matched;
    result_t trial;

    cell_number = record_cell(head.record);
    index = shape_race_index[cell_number];
    for (int bank = 0; bank < 2; bank++) begin
      kept[bank] = model.shape[bank][index];
      lowest[bank] = head.shape_floor[bank] > shape_race_seen[cell_number][bank]
                     ? head.shape_floor[bank] : shape_race_seen[cell_number][bank];
    end

    // Try the lowest versions first, then one step up on either word
    matched = 0;
    for (int step = 0; step < 4 && !matched; step++) begin
      version[0] = lowest[0] + (step & 1);
      version[1] = lowest[1] + (step >> 1);
      if (version[0] > shape_race_started[cell_number][0] || version[1] > shape_race_started[cell_number][1])
        continue;
      for (int bank = 0; bank < 2; bank++)
        model.shape[bank][index] = shape_race_value[cell_number][bank][version[bank] % 2];
      trial = model.filter(head.record, first_bin, update, next_bin);
      if (step == 0)
        expected = trial;
      if (trial == observed) begin
        matched = 1;
        expected = trial;
        for (int bank = 0; bank < 2; bank++) begin
          if (version[bank] > shape_race_seen[cell_number][bank])
            shape_race_steps++;
          shape_race_seen[cell_number][bank] = version[bank];
        end
      end
    end

    for (int bank = 0; bank < 2; bank++)
      model.shape[bank][index] = kept[bank];
    return matched;
  endfunction

  // Match a result of a cell whose coefficient word is raced. The sums of one pass read the word once, and
  // the bin cannot move, so the result depends only on the version that the second pass read.
  function automatic bit coefficient_race_match(expected_t head, int first_bin, result_t observed, inout result_t expected);
    int cell_number;
    int tap;
    int index;
    int unsigned kept;
    int lowest;
    bit update;
    int next_bin;
    bit matched;
    result_t trial;

    cell_number = record_cell(head.record);
    tap = coefficient_race_tap[cell_number];
    index = coefficient_race_index[cell_number];
    kept = model.coefficient[tap][index];
    lowest = head.coefficient_floor > coefficient_race_seen[cell_number] ? head.coefficient_floor : coefficient_race_seen[cell_number];

    // Try the lowest version, then one step up
    matched = 0;
    for (int version = lowest; version <= lowest + 1 && version <= coefficient_race_started[cell_number] && !matched; version++) begin
      model.coefficient[tap][index] = coefficient_race_value[cell_number][version % 2];
      trial = model.filter(head.record, first_bin, update, next_bin);
      if (version == lowest)
        expected = trial;
      if (trial == observed) begin
        matched = 1;
        expected = trial;
        if (version > coefficient_race_seen[cell_number])
          coefficient_race_steps++;
        coefficient_race_seen[cell_number] = version;
      end
    end
    model.coefficient[tap][index] = kept;
    return matched;
  endfunction

  // Event completion times
  int tag_results[32];
  int completion_cycle[$];
  real completion_time[$];
  int core_cycle;

  function automatic void take_result(logic [63:0] word);
    result_t observed;
    result_t expected;
    result_t other;
    result_t later;
    expected_t head;
    int lane;
    int cell_number;
    int first_bin;
    int next_bin;
    int other_next;
    bit update;
    bit other_update;
    bit earlier_used;
    bit told_apart;

    observed = word;
    lane = model.lane_of(int'(observed.cell_number));

    // Find the record, skipping records that a sample reset may have lost
    forever begin
      if (lane_queue[lane].size() == 0) begin
        fail($sformatf("result %h for cell %0d tag %0d with no record outstanding in lane %0d",
                       word, observed.cell_number, observed.tag, lane));
        return;
      end
      head = lane_queue[lane][0];
      if (record_cell(head.record) == int'(observed.cell_number) && record_tag(head.record) == int'(observed.tag))
        break;
      if (head.group == 0) begin
        fail($sformatf("result for cell %0d tag %0d, expected cell %0d tag %0d next in lane %0d",
                       observed.cell_number, observed.tag, record_cell(head.record), record_tag(head.record), lane));
        return;
      end
      drop_lost(head.group, head.serial);
    end

    // Compute the expected word, trying the other legal settled bins. A record of a cell whose earlier records
    // were still in flight when it was accepted may read the bin from before any of their updates.
    cell_number = record_cell(head.record);
    first_bin = model.settled[cell_number];
    expected = model.filter(head.record, first_bin, update, next_bin);
    alternative_used[cell_number] = 0;
    later = expected;
    earlier_used = 0;
    told_apart = 0;
    if (head.earliest >= 0)
      for (int serial = head.earliest; serial < head.serial; serial++)
        if (serial_cell.exists(serial) && serial_cell[serial] == cell_number && serial_settled_before.exists(serial)
            && serial_settled_before[serial] != model.settled[cell_number]) begin
          other = model.filter(head.record, serial_settled_before[serial], other_update, other_next);
          if (other != later)
            told_apart = 1;
          if (!earlier_used && later != observed && other == observed) begin
            first_bin = serial_settled_before[serial];
            expected = other;
            update = other_update;
            next_bin = other_next;
            earlier_used = 1;
          end
        end
    if (told_apart && (earlier_used || later == observed)) begin
      serial_bin_choice[head.serial] = earlier_used ? BIN_BEFORE : BIN_AFTER;
      earlier_bin_taken += int'(earlier_used);
      later_bin_taken += int'(!earlier_used);
    end
    if (expected != observed && alternative_bin[cell_number] >= 0 && alternative_bin[cell_number] != first_bin) begin
      other = model.filter(head.record, alternative_bin[cell_number], other_update, other_next);
      if (other == observed) begin
        first_bin = alternative_bin[cell_number];
        expected = other;
        update = other_update;
        next_bin = other_next;
        alternative_used[cell_number] = 1;
      end
    end
    if (coefficient_racing[cell_number] && !coefficient_race_match(head, first_bin, observed, expected))
      $display("coefficient race: cell %0d tag %0d matches no legal version of its word (floor %0d, seen %0d, written %0d)",
               cell_number, record_tag(head.record), head.coefficient_floor, coefficient_race_seen[cell_number],
               coefficient_race_started[cell_number]);
    if (shape_racing[cell_number] && !shape_race_match(head, first_bin, observed, expected))
      $display("shape race: cell %0d tag %0d matches no legal version of its shape words (floor %0d/%0d, seen %0d/%0d, written %0d/%0d)",
               cell_number, record_tag(head.record), head.shape_floor[0], head.shape_floor[1],
               shape_race_seen[cell_number][0], shape_race_seen[cell_number][1],
               shape_race_started[cell_number][0], shape_race_started[cell_number][1]);
    if (model.missing_words > 0) begin
      fail($sformatf("testbench did not load the %s read for cell %0d", model.missing_note, cell_number));
      return;
    end
    if (expected != observed) begin
      fail($sformatf("result mismatch for cell %0d tag %0d (expected/observed):%s, expected %h, observed %h",
                     cell_number, record_tag(head.record), result_difference(expected, observed), expected, observed));
      next_bin = int'(observed.bin);
    end

    // Retire the record
    serial_settled_before[head.serial] = model.settled[cell_number];
    model.settled[cell_number] = update ? next_bin : first_bin;
    serial_done[head.serial] = 1;
    void'(lane_queue[lane].pop_front());
    outstanding--;
    if (head.group != 0)
      keep_earlier(head.group, head.serial);
    taken_total++;
    taken_since_core_reset++;
    last_result_cycle = core_cycle;
    tag_results[observed.tag]++;
    if (tag_results[observed.tag] == CELLS) begin
      tag_results[observed.tag] = 0;
      completion_cycle.push_back(core_cycle);
      completion_time.push_back($realtime);
    end
  endfunction

  // Trigger link monitor

  int core_fall_sample_edges;
  int sample_rise_edges;
  int core_rise_sample_edges;

  always @(posedge clk_sample) begin
    if (!rst_core_n)
      core_fall_sample_edges++;
    if (sample_rise_edges < 1000)
      sample_rise_edges++;
    if (core_rise_sample_edges < 1000)
      core_rise_sample_edges++;
    if (checks_enabled && tb_ready) begin
      if (!rst_sample_n)
        fail("tb_ready high during the sample reset");
      else if (!rst_core_n && core_fall_sample_edges > 3)
        fail($sformatf("tb_ready high %0d clk_sample edges into the core reset", core_fall_sample_edges));
      else if (sample_rise_edges <= 3)
        fail($sformatf("tb_ready high at clk_sample edge %0d after the sample reset pin rose", sample_rise_edges));
      else if (core_rise_sample_edges <= 3)
        fail($sformatf("tb_ready high at clk_sample edge %0d after the core reset pin rose", core_rise_sample_edges));
    end
    if (tb_valid && tb_ready) begin
      accept(tb_data);
      offer_accepted = 1;
    end
  end

  // Result link

  int ready_percent;
  int ready_low_cycles;
  bit result_waiting;
  logic [63:0] result_held;

  always @(negedge clk_core) begin
    if (ready_low_cycles > 0) begin
      ready_low_cycles--;
      res_ready = 0;
    end
    else if (ready_percent >= 100)
      res_ready = 1;
    else
      res_ready = $urandom_range(99) < ready_percent;
  end

  always @(posedge clk_core) begin
    core_cycle++;
    if (!rst_core_n) begin
      if (checks_enabled && res_valid)
        fail("res_valid high during the core reset");
      result_waiting = 0;
    end
    else begin
      if (checks_enabled && result_waiting) begin
        if (!res_valid)
          fail("res_valid fell before the word was taken");
        else if (res_data !== result_held)
          fail($sformatf("res_data changed from %h to %h while res_valid waited", result_held, res_data));
      end
      if (checks_enabled && res_valid && res_ready)
        take_result(res_data);
      result_waiting = res_valid && !res_ready;
      result_held = res_data;
    end
    if (checks_enabled && scan_out !== 8'h00)
      fail($sformatf("scan_out is %h in functional use", scan_out));
  end

  // Register port monitor

  bit previous_ack;
  bit previous_req;
  bit previous_write;
  logic [31:0] previous_rdata;
  bit reg_reset_seen;
  int core_fall_reg_edges;
  int core_rise_reg_edges;
  int reg_edges;
  int request_edge;
  int ack_edge;
  int reg_release_edge;

  always @(posedge clk_reg) begin
    reg_edges++;
    if (rp_req && !previous_req)
      request_edge = reg_edges;
    if (rp_ack && !previous_ack)
      ack_edge = reg_edges;
    if (!rst_core_n)
      core_fall_reg_edges++;
    if (core_rise_reg_edges < 1000)
      core_rise_reg_edges++;
    if (checks_enabled) begin
      if (!rst_reg_n) begin
        if (rp_ack)
          fail("rp_ack high during the register reset");
        if (rp_rdata !== 32'h0)
          fail("rp_rdata not 0 during the register reset");
      end
      else begin
        if (rp_ack && !previous_ack) begin
          if (!previous_req)
            fail("rp_ack rose with rp_req low");
          if (!rst_core_n && core_fall_reg_edges > 4)
            fail($sformatf("rp_ack rose %0d clk_reg edges into the core reset", core_fall_reg_edges - 1));
        end
        if (!rp_ack && previous_ack && previous_req && !reg_reset_seen && rst_core_n && core_rise_reg_edges > 10)
          fail("rp_ack fell while rp_req was high");
        if (rp_rdata !== previous_rdata && !reg_reset_seen && !(rp_ack && !previous_ack && !previous_write))
          fail($sformatf("rp_rdata changed from %h to %h outside a read acknowledge", previous_rdata, rp_rdata));
      end
    end
    previous_ack = rp_ack;
    previous_req = rp_req;
    previous_write = rp_write;
    previous_rdata = rp_rdata;
    reg_reset_seen = 0;
  end

  // Reset edges

  always @(negedge rst_sample_n) begin
    group_count++;
    for (int lane = 0; lane < lanes; lane++)
      foreach (lane_queue[lane][i])
        if (lane_queue[lane][i].serial inside {recent_serials})
          lane_queue[lane][i].group = group_count;
    recent_serials.delete();
    #0.01;
    if (checks_enabled && tb_ready)
      fail("tb_ready did not fall at once with rst_sample_n");
  end

  always @(posedge rst_sample_n)
    sample_rise_edges = 0;

  always @(negedge rst_core_n) begin
    for (int lane = 0; lane < lanes; lane++) begin
      foreach (lane_queue[lane][i]) begin
        serial_done[lane_queue[lane][i].serial] = 1;
        lost_total++;
      end
      lane_queue[lane].delete();
      lane_history[lane].delete();
    end
    recent_serials.delete();
    outstanding = 0;
    model.reset_registers();
    taken_since_core_reset = 0;
    core_fall_sample_edges = 0;
    core_fall_reg_edges = 0;
    result_waiting = 0;
    #0.01;
    if (checks_enabled && res_valid)
      fail("res_valid did not fall at once with rst_core_n");
  end

  always @(posedge rst_core_n) begin
    core_rise_sample_edges = 0;
    core_rise_reg_edges = 0;
  end

  always @(posedge rst_reg_n)
    reg_release_edge = reg_edges;

  always @(negedge rst_reg_n) begin
    reg_reset_seen = 1;
    #0.01;
    if (checks_enabled && (rp_ack || rp_rdata !== 32'h0))
      fail("rp_ack and rp_rdata not cleared at once by rst_reg_n");
  end

  // Register port

  // Accesses are queued for one server process, which keeps the timed code out of every caller
  typedef struct {
    bit write;
    logic [13:0] address;
    logic [31:0] data;
  } request_t;

  request_t request_queue[$];
  logic [31:0] reply_data[int];
  bit reply_during_core_reset[int];
  int requests_issued;
  int requests_done;
  bit background_stop;
  int register_accesses;

  task automatic serve_registers();
    request_t request;
    int cycles;
    forever begin
      @(negedge clk_reg);
      if (request_queue.size() == 0 || rp_ack)
        continue;

      // Raise the request
      request = request_queue.pop_front();
      rp_write = request.write;
      rp_addr = request.address;
      rp_wdata = request.data;
      rp_req = 1;
      cycles = 0;
      do begin
        @(negedge clk_reg);
        if (++cycles > ACCESS_LIMIT)
          fail($sformatf("no rp_ack for the %0s of %h", request.write ? "write" : "read", request.address));
      end while (!rp_ack);
      reply_data[requests_done + 1] = rp_rdata;
      reply_during_core_reset[requests_done + 1] = !rst_core_n;

      // Hold the request a few cycles, during which rp_ack must stay high
      repeat ($urandom_range(3))
        @(negedge clk_reg);

      // Lower the request and scramble the held fields
      rp_req = 0;
      rp_write = 1'($urandom);
      rp_addr = 14'($urandom);
      rp_wdata = $urandom;
      cycles = 0;
      while (rp_ack) begin
        @(negedge clk_reg);
        if (++cycles > ACCESS_LIMIT)
          fail($sformatf("rp_ack stuck high after the access to %h", request.address));
      end
      register_accesses++;
      requests_done++;
    end
  endtask

  // Wait for every result. Records that a reset may have lost are given up after a quiet time.
  string drain_name;
  int drain_requests;
  int drains_done;

  task automatic serve_drains();
    forever begin
      wait (drain_requests > drains_done);
      wait_offered(drain_name);
      last_result_cycle = core_cycle;
      while (outstanding > 0) begin
        @(posedge clk_core);
        if (core_cycle - last_result_cycle > STRAND_CYCLES) begin
          if (optional_count() == outstanding) begin
            for (int lane = 0; lane < lanes; lane++)
              while (lane_queue[lane].size() > 0)
                drop_lost(lane_queue[lane][0].group, lane_queue[lane][0].serial);
          end
          else begin
            fail($sformatf("%s: %0d results missing after %0d quiet core cycles", drain_name, outstanding, STRAND_CYCLES));
            last_result_cycle = core_cycle;
          end
        end
      end
      drains_done++;
    end
  endtask

  // Test steps, kept as class methods so that the simulator does not copy them into every caller.
  // Every loop that waits is one level deep: Verilator 5.046 loses assignments made inside a nested
  // waiting loop of a class method when it folds the variables read after the loop.
  class test_sequence;

    result_t last_planned;

    function new();
      next_tag = 0;
      planning = 0;
    endfunction

    // One access, noting whether it was acknowledged during a core reset
    task register_access(input bit write, input logic [13:0] address, input logic [31:0] data,
                         output logic [31:0] read_data, output bit during_core_reset);
      int ticket;
      request_t request;
      request.write = write;
      request.address = address;
      request.data = data;
      request_queue.push_back(request);
      ticket = ++requests_issued;
      wait (requests_done >= ticket);
      read_data = reply_data[ticket];
      during_core_reset = reply_during_core_reset[ticket];
      reply_data.delete(ticket);
      reply_during_core_reset.delete(ticket);
    endtask

    task wait_registers_idle();
      wait (requests_done == requests_issued);
    endtask

    function bit is_bank(logic [13:0] address);
      return address < 14'h1800;
    endfunction

    task register_write(logic [13:0] address, logic [31:0] data);
      logic [31:0] read_data;
      bit during_core_reset;
      register_access(1, address, data, read_data, during_core_reset);
      if (!during_core_reset || is_bank(address))
        model.write_register(address, data);
    endtask

    task register_read(logic [13:0] address, output logic [31:0] data);
      bit during_core_reset;
      register_access(0, address, 32'h0, data, during_core_reset);
    endtask

    task register_check(logic [13:0] address, logic [31:0] expected, string what);
      logic [31:0] data;
      register_read(address, data);
      if (data !== expected)
        fail($sformatf("%s: read %h from %h, expected %h", what, data, address, expected));
    endtask

    task check_model_register(logic [13:0] address, string what);
      register_check(address, model.read_register(address), what);
    endtask

    // Timing helpers

    task wait_core(int cycles);
      repeat (cycles) @(posedge clk_core);
    endtask

    task wait_sample(int cycles);
      repeat (cycles) @(posedge clk_sample);
    endtask

    task drain(string what);
      drain_name = what;
      drain_requests++;
      wait (drains_done == drain_requests);
    endtask

    // Check the counters once every result is out
    task check_counters(string what);
      register_check(ADDR_RECORDS, 32'(taken_since_core_reset), {what, ": records counter"});
      register_check(ADDR_RESULTS, 32'(taken_since_core_reset), {what, ": results counter"});
      register_check(ADDR_OCCUPANCY, 32'h0, {what, ": occupancy"});
    endtask

    // Read back and adopt the settled bins
    task check_settled(string what, int first_cell, int last_cell);
      logic [31:0] data;
      for (int cell_number = first_cell; cell_number <= last_cell; cell_number++) begin
        register_read(ADDR_SETTLED + 14'(cell_number), data);
        if (data !== 32'(model.settled[cell_number]))
          fail($sformatf("%s: settled bin of cell %0d reads %0d, model has %0d", what, cell_number, data, model.settled[cell_number]));
        model.settled[cell_number] = int'(data[2:0]);
      end
    endtask

    // Resets

    task pulse_resets(bit sample, bit core, bit register_port, real sample_ns, real core_ns, real reg_ns);
      step_off_edges();
      if (sample)
        rst_sample_n = 0;
      if (core)
        rst_core_n = 0;
      if (register_port)
        rst_reg_n = 0;
      fork
        if (sample) begin
          #(sample_ns);
          rst_sample_n = 1;
        end
        if (core) begin
          #(core_ns);
          rst_core_n = 1;
        end
        if (register_port) begin
          #(reg_ns);
          rst_reg_n = 1;
        end
      join
    endtask

    // Wait until a reset pin has been released by its own clock
    task wait_released(bit sample, bit core, bit register_port);
      if (sample)
        repeat (2) @(posedge clk_sample);
      if (core)
        repeat (2) @(posedge clk_core);
      if (register_port)
        repeat (2) @(posedge clk_reg);
    endtask

    // Planning of bank words and pedestals

    bit pedestal_used[CELLS][2];

    function void plan_start();
      planner = new(lanes);
      planner.coefficient = stimulus.coefficient_image;
      planner.shape = stimulus.shape_image;
      for (int tap = 0; tap < TAPS; tap++)
        for (int i = 0; i < BANK_WORDS; i++)
          planner.coefficient_loaded[tap][i] = 1;
      for (int bank = 0; bank < 2; bank++)
        for (int i = 0; i < SHAPE_WORDS; i++)
          planner.shape_loaded[bank][i] = 1;
      planner.settled = model.settled;
      for (int cell_number = 0; cell_number < CELLS; cell_number++) begin
        pedestal_used[cell_number][0] = 0;
        pedestal_used[cell_number][1] = 0;
      end
    endfunction

    function void plan_settings(int clip, int width, int minimum, bit loaded);
      planner.clip = clip;
      planner.width = width;
      planner.minimum = minimum;
      for (int cell_number = 0; cell_number < CELLS; cell_number++)
        for (int gain = 0; gain < 2; gain++)
          planner.pedestal[cell_number][gain] = loaded ? stimulus.pedestal_image[cell_number][gain] : 0;
    endfunction

    function void plan_records(logic [105:0] records[$]);
      foreach (records[i]) begin
        last_planned = planner.process(records[i]);
        pedestal_used[record_cell(records[i])][last_planned.gain] = 1;
      end
    endfunction

    task load_planned(string what);
      int words;
      int tap;
      int bank;
      int index;
      words = 0;
      for (int slot = 0; slot < TAPS * BANK_WORDS; slot++) begin
        tap = slot / BANK_WORDS;
        index = slot % BANK_WORDS;
        if (planner.coefficient_touched[tap][index]
            && !(model.coefficient_loaded[tap][index] && model.coefficient[tap][index] == stimulus.coefficient_image[tap][index])) begin
          register_write(coefficient_address(tap, index), stimulus.coefficient_image[tap][index]);
          words++;
        end
      end
      for (int slot = 0; slot < 2 * SHAPE_WORDS; slot++) begin
        bank = slot / SHAPE_WORDS;
        index = slot % SHAPE_WORDS;
        if (planner.shape_touched[bank][index]
            && !(model.shape_loaded[bank][index] && model.shape[bank][index] == stimulus.shape_image[bank][index])) begin
          register_write(shape_address(bank, index), stimulus.shape_image[bank][index]);
          words++;
        end
      end
      $display("%s: %0d bank words loaded", what, words);
    endtask

    task load_pedestals();
      int cell_number;
      int gain;
      for (int slot = 0; slot < 2 * CELLS; slot++) begin
        cell_number = slot / 2;
        gain = slot % 2;
        if (pedestal_used[cell_number][gain] && model.pedestal[cell_number][gain] != stimulus.pedestal_image[cell_number][gain])
          register_write(ADDR_PEDESTAL + 14'(slot), 32'(stimulus.pedestal_image[cell_number][gain]));
      end
    endtask

    task configure(int clip, int width, int minimum);
      register_write(ADDR_CLIP, 32'(clip));
      register_write(ADDR_WIDTH, 32'(width));
      register_write(ADDR_MINIMUM, 32'(minimum));
      load_pedestals();
    endtask

    // Test data

    int next_tag;

    function int new_tag();
      next_tag = (next_tag + 1) % 32;
      return next_tag;
    endfunction

    // One event of 32 records in cell order
    function void make_event(ref logic [105:0] records[$], input int tag, input real phase,
                             input int clip_percent, input int clip_cells);
      real amplitude;
      int draw;
      for (int cell_number = 0; cell_number < CELLS; cell_number++) begin
        draw = $urandom_range(99);
        if (((clip_cells >> cell_number) & 1) == 1 && $urandom_range(99) < clip_percent)
          amplitude = uniform(4200.0, 26000.0);
        else if (draw < 50)
          amplitude = uniform(0.0, 20.0);
        else if (draw < 90)
          amplitude = uniform(40.0, 2500.0);
        else
          amplitude = uniform(2500.0, 3400.0);
        records.push_back(stimulus.record(tag, cell_number, amplitude, phase + uniform(-0.015, 0.015)));
      end
    endfunction

    // Model self-check on hand-worked cases

    task check_model();
      pru_model sample;
      pru_model three_lanes;
      result_t result;
      int high[4];
      int low[4];
      sample = new(4);
      for (int tap = 0; tap < TAPS; tap++) begin
        sample.coefficient_loaded[tap][82] = 1;
        sample.coefficient_loaded[tap][83] = 1;
      end
      sample.coefficient[0][82] = {16'sd1000, -16'sd3000};
      sample.coefficient[1][82] = {16'sd2000, 16'sd1000};
      sample.coefficient[2][82] = {16'sd1500, 16'sd2000};
      sample.coefficient[3][82] = {16'sd500, 16'sd500};
      sample.coefficient[0][83] = {16'sd500, 16'sd0};
      sample.coefficient[1][83] = {16'sd1000, 16'sd0};
      sample.coefficient[2][83] = {16'sd1000, 16'sd0};
      sample.coefficient[3][83] = {16'sd500, 16'sd0};
      sample.shape[0][82] = {16'sd16000, 16'sd4000};
      sample.shape[1][82] = {16'sd4000, 16'sd12000};
      for (int bank = 0; bank < 2; bank++) begin
        sample.shape_loaded[bank][82] = 1;
        sample.shape_loaded[bank][83] = 1;
      end
      high = '{500, 800, 700, 500};
      low = '{0, 0, 0, 0};

      // Time inside the bin
      sample.pedestal[5][0] = 400;
      sample.settled[5] = 2;
      result = sample.process(make_record(9, 5, high, low));
      if (result != 64'h494a1df400080155 || sample.settled[5] != 2)
        fail($sformatf("model self-check 1 gives %h", result));

      // Bin width 1 moves to bin 3
      sample.width = 0;
      result = sample.process(make_record(9, 5, high, low));
      if (result != 64'h494bffff000000c3 || sample.settled[5] != 3)
        fail($sformatf("model self-check 2 gives %h", result));

      // Below the minimum amplitude
      sample.width = 4;
      sample.settled[5] = 2;
      sample.pedestal[5][0] = 600;
      sample.minimum = 100;
      result = sample.process(make_record(9, 5, high, low));
      if (result != 64'h4942a55f00000061 || sample.settled[5] != 2)
        fail($sformatf("model self-check 3 gives %h", result));

      // Negative amplitude rounds down
      sample.minimum = 1;
      sample.pedestal[5][0] = 400;
      high = '{300, 300, 300, 300};
      result = sample.process(make_record(9, 5, high, low));
      if (result != 64'h4942273c0000ff85 || sample.settled[5] != 2)
        fail($sformatf("model self-check 4 gives %h", result));
      if (sample.missing_words != 0)
        fail("model self-check read an unloaded word");

      // Lanes of both lane counts, and the coefficient layout, which is the same for both
      three_lanes = new(3);
      if (three_lanes.lane_of(31) != 1 || sample.lane_of(31) != 3)
        fail("model self-check of the lanes");
      if (coefficient_index(31, 1, 7) != 511 || coefficient_index(5, 0, 2) != 82 || coefficient_address(3, 511) != 14'h07ff
          || coefficient_address(1, 82) != 14'h0252 || coefficient_address(0, 0) != 14'h0000)
        fail("model self-check of the coefficient layout");
      foreach (sample.coefficient_touched[tap, i])
        if (sample.coefficient_touched[tap][i] != (i inside {82, 83}))
          fail($sformatf("model self-check read coefficient tap %0d index %0d", tap, i));
      three_lanes.write_register(14'h0252, 32'h0bad_cafe);
      three_lanes.write_register(14'h0a52, 32'hdead_beef);
      three_lanes.write_register(14'h0c00, 32'hdead_beef);
      three_lanes.write_register(14'h0fff, 32'hdead_beef);
      if (three_lanes.read_register(14'h0252) != 32'h0bad_cafe || three_lanes.read_register(14'h0052) != 0
          || three_lanes.read_register(14'h0a52) != 0 || three_lanes.read_register(14'h0c00) != 0
          || three_lanes.read_register(14'h0fff) != 0 || three_lanes.coefficient[1][82] != 32'h0bad_cafe
          || three_lanes.coefficient_loaded[0][0] || three_lanes.coefficient_loaded[3][511])
        fail("model self-check of the coefficient register range");

      // Shape layout, the same for both lane counts
      if (shape_index(31, 1, 7) != 511 || shape_index(5, 0, 2) != 82 || shape_address(1, 511) != 14'h13ff
          || shape_address(0, 82) != 14'h1052 || shape_address(1, 82) != 14'h1252)
        fail("model self-check of the shape layout");
      foreach (sample.shape_touched[bank, i])
        if (sample.shape_touched[bank][i] != (i inside {82, 83}))
          fail($sformatf("model self-check read shape bank %0d index %0d", bank, i));
      three_lanes.write_register(14'h1252, 32'h1234_5678);
      three_lanes.write_register(14'h1452, 32'hdead_beef);
      three_lanes.write_register(14'h1652, 32'hdead_beef);
      if (three_lanes.read_register(14'h1252) != 32'h1234_5678 || three_lanes.read_register(14'h1052) != 0
          || three_lanes.read_register(14'h1452) != 0 || three_lanes.read_register(14'h1652) != 0
          || three_lanes.shape[1][82] != 32'h1234_5678 || three_lanes.shape_loaded[0][82])
        fail("model self-check of the shape register range");
    endtask

    // Start-up

    task start_up(bit minimum_lengths);
      real release_time[3];
      if (minimum_lengths) begin
        release_time[0] = SAMPLE_RESET_NS;
        release_time[1] = CORE_RESET_NS;
        release_time[2] = REG_RESET_NS;
      end
      else
        for (int i = 0; i < 3; i++)
          release_time[i] = 1000.0 + uniform(0.0, 150.0);

      // Run the clocks with the resets released before asserting them. The synchronised reset nets start
      // low in a two-state simulator and would otherwise see no falling edge.
      #(450.0);
      step_off_edges();
      rst_sample_n = 0;
      rst_core_n = 0;
      rst_reg_n = 0;
      fork
        begin
          #(release_time[0]);
          rst_sample_n = 1;
        end
        begin
          #(release_time[1]);
          rst_core_n = 1;
        end
        begin
          #(release_time[2]);
          rst_reg_n = 1;
        end
      join
      wait_released(1, 1, 1);
      checks_enabled = 1;
      repeat (4) @(posedge clk_reg);
    endtask

    // Workload: sustained back-to-back events

    task test_workload();
      logic [105:0] records[$];
      int events;
      int first;
      int last;
      int shortest;
      int longest;
      real phase;
      real event_cycles;

      events = 42;
      for (int cell_number = 0; cell_number < CELLS; cell_number++)
        register_write(ADDR_SETTLED + 14'(cell_number), 32'd3);
      for (int event_index = 0; event_index < events; event_index++) begin
        phase = MIDDLE_START + uniform(-0.05, 0.05);
        make_event(records, event_index % 32, phase, 40, 32'h4020_2020);
      end
      plan_start();
      plan_settings(4000, 0, 20, 1);
      plan_records(records);
      configure(4000, 0, 20);
      load_planned("workload");

      // Run the events back to back
      $display("workload: sending %0d events at %0.1f ns", events, $realtime);
      for (int i = 0; i < 32; i++)
        tag_results[i] = 0;
      completion_cycle.delete();
      completion_time.delete();
      foreach (records[i])
        send(records[i]);
      drain("workload");
      if (completion_cycle.size() != events) begin
        fail($sformatf("workload: %0d of %0d events completed", completion_cycle.size(), events));
        return;
      end

      // Measure over 36 events after the first four. The last result of an event comes in a pattern that
      // repeats every three or four events, and 36 is a whole number of both.
      first = 3;
      last = first + 36;
      event_cycles = real'(completion_cycle[last] - completion_cycle[first]) / real'(last - first);
      shortest = completion_cycle[first + 1] - completion_cycle[first];
      longest = shortest;
      for (int i = first + 1; i < last; i++) begin
        shortest = completion_cycle[i + 1] - completion_cycle[i] < shortest ? completion_cycle[i + 1] - completion_cycle[i] : shortest;
        longest = completion_cycle[i + 1] - completion_cycle[i] > longest ? completion_cycle[i + 1] - completion_cycle[i] : longest;
      end
      $display("workload: events completed %0d to %0d core cycles apart", shortest, longest);
      $display("FIGURE event_cycles %0.2f", event_cycles);
      $display("FIGURE workload_start_ns %0.1f", completion_time[first]);
      $display("FIGURE workload_end_ns %0.1f", completion_time[last]);
      check_counters("workload");
      check_settled("workload", 0, CELLS - 1);
    endtask

    // Idle: clocks running, registers loaded, no records

    task test_idle();
      real start;
      for (int cell_number = 0; cell_number < CELLS; cell_number++)
        for (int gain = 0; gain < 2; gain++)
          pedestal_used[cell_number][gain] = 1;
      configure(4000, 0, 20);
      for (int cell_number = 0; cell_number < CELLS; cell_number += 3)
        register_write(ADDR_SETTLED + 14'(cell_number), 32'(cell_number % 8));
      wait_core(20);
      start = $realtime;
      $display("FIGURE idle_start_ns %0.1f", start);
      #(20000.0);
      $display("FIGURE idle_end_ns %0.1f", $realtime);
      if (!tb_ready)
        fail("idle: tb_ready low with an empty queue");
      if (res_valid)
        fail("idle: res_valid high with no records");
      check_counters("idle");
      check_model_register(ADDR_CLIP, "idle: clip");
    endtask

    // Scripted steps, run once against the planner and once against the block

    bit planning;
    logic [105:0] script_records[$];

    function logic [105:0] scripted(logic [105:0] generated);
      if (planning) begin
        script_records.push_back(generated);
        return generated;
      end
      return script_records.pop_front();
    endfunction

    task step_write(logic [13:0] address, logic [31:0] data);
      if (planning)
        planner.write_register(address, data);
      else
        register_write(address, data);
    endtask

    task step_send(logic [105:0] record);
      logic [105:0] one[$];
      if (planning) begin
        one.push_back(record);
        plan_records(one);
      end
      else
        send(record);
    endtask

    // Check while planning that a corner record reaches the limit that it was written for
    function void step_expect(bit reached, string what);
      if (planning && !reached)
        fail($sformatf("testbench: the %s case does not reach its limit (planned %h)", what, last_planned));
    endfunction

    task step_drain(string what);
      if (!planning)
        drain(what);
    endtask

    task step_configure(int clip, int width, int minimum);
      if (planning)
        plan_settings(clip, width, minimum, 1);
      else
        configure(clip, width, minimum);
    endtask

    // Traffic that settles in bin 0 under both the loaded and the reset settings
    function void make_early_event(ref logic [105:0] records[$], input int tag);
      make_event(records, tag, bin_start(0) - 0.2, 40, 32'h0100_0100);
    endfunction

    // Resets one at a time in mid-traffic

    task test_reset_traffic();
      logic [105:0] sample_phase[$];
      logic [105:0] core_phase[$];
      logic [105:0] reg_phase[$];
      logic [105:0] final_phase[$];
      logic [105:0] restart[$];
      logic [13:0] spare_address;
      int base;
      int cut_event;
      int lost_before;

      // Plan the traffic under both settings
      for (int event_index = 0; event_index < 6; event_index++)
        make_early_event(sample_phase, new_tag());
      for (int event_index = 0; event_index < 5; event_index++)
        make_early_event(core_phase, new_tag());
      for (int event_index = 0; event_index < 4; event_index++)
        make_early_event(reg_phase, new_tag());
      for (int event_index = 0; event_index < 2; event_index++)
        make_early_event(final_phase, new_tag());
      plan_start();
      plan_settings(4000, 0, 20, 1);
      plan_records(sample_phase);
      plan_records(core_phase);
      plan_records(reg_phase);
      plan_records(final_phase);
      plan_settings(4095, 4, 1, 0);
      plan_records(core_phase);
      configure(4000, 0, 20);
      load_planned("reset_traffic");

      // Sample reset, then the cut event again from cell 0 with a new tag
      $display("reset_traffic: sample reset in mid-traffic at %0.1f ns", $realtime);
      base = accepted_total;
      lost_before = lost_total;
      foreach (sample_phase[i])
        send(sample_phase[i]);
      wait (accepted_total >= base + 70);
      #(uniform(0.0, SAMPLE_PERIOD));
      cut_event = (accepted_total - base) / CELLS;
      pulse_resets(1, 0, 0, SAMPLE_RESET_NS + uniform(0.0, 100.0), 0.0, 0.0);
      offer_queue.delete();
      for (int cell_number = 0; cell_number < CELLS; cell_number++)
        restart.push_back({5'(new_tag()), sample_phase[cut_event * CELLS + cell_number][100:0]});
      foreach (restart[i])
        send(restart[i]);
      for (int i = (cut_event + 1) * CELLS; i < sample_phase.size(); i++)
        send(sample_phase[i]);
      drain("after the sample reset");
      $display("reset_traffic: %0d records lost by the sample reset", lost_total - lost_before);
      check_counters("after the sample reset");
      check_settled("after the sample reset", 0, CELLS - 1);

      // Core reset, with a bank write raised while it is asserted
      $display("reset_traffic: core reset in mid-traffic at %0.1f ns", $realtime);
      base = accepted_total;
      foreach (core_phase[i])
        send(core_phase[i]);
      wait (accepted_total >= base + 60);
      #(uniform(0.0, SAMPLE_PERIOD));
      spare_address = coefficient_address(TAPS - 1, coefficient_index(CELLS - 1, 1, 7));
      fork
        pulse_resets(0, 1, 0, 0.0, CORE_RESET_NS + uniform(0.0, 200.0), 0.0);
        begin
          #(150.0);
          register_write(spare_address, 32'h5a5a_0f0f);
        end
      join
      check_model_register(ADDR_CLIP, "after the core reset: clip");
      check_model_register(ADDR_MINIMUM, "after the core reset: minimum");
      drain("after the core reset");
      check_counters("after the core reset");
      check_settled("after the core reset", 0, CELLS - 1);
      check_model_register(spare_address, "bank word written across the core reset");
      configure(4000, 0, 20);

      // Register reset while accesses run beside the traffic
      $display("reset_traffic: register reset in mid-traffic at %0.1f ns", $realtime);
      base = accepted_total;
      foreach (reg_phase[i])
        send(reg_phase[i]);
      background_stop = 0;
      fork
        while (!background_stop) begin
          logic [13:0] address;
          address = coefficient_address($urandom_range(TAPS - 1), coefficient_index($urandom_range(CELLS - 1), 1, 7));
          register_write(address, $urandom);
          check_model_register(address, "bank word beside the register reset");
        end
      join_none
      wait (accepted_total >= base + 40);
      wait (rp_req);
      #(uniform(0.0, 700.0));
      pulse_resets(0, 0, 1, 0.0, 0.0, REG_RESET_NS + uniform(0.0, 100.0));
      wait (accepted_total >= base + 100);
      background_stop = 1;
      wait_registers_idle();
      drain("after the register reset");
      check_counters("after the register reset");

      // Check exact results again
      foreach (final_phase[i])
        send(final_phase[i]);
      drain("after the resets");
      check_counters("after the resets");
      check_settled("after the resets", 0, CELLS - 1);
    endtask

    // Resets at their minimum length, alone and together, swept over a record transfer

    task test_reset_minimum();
      logic [105:0] bursts[$];
      logic [105:0] follow[$];
      logic [13:0] spare_address;
      logic [31:0] spare_data;
      int trials;
      int kind;
      int first_cell;
      int base;
      real offset;
      bit sample;
      bit core;
      bit register_port;
      string name;
      int lost_before;
      int kind_records[6];
      int kind_lost[6];
      string kind_name[6];

      kind_name = '{"sample", "core", "register", "sample and core", "all three", "core and register"};
      for (int i = 0; i < 6; i++) begin
        kind_records[i] = 0;
        kind_lost[i] = 0;
      end

      // Traffic runs with the reset settings, which every core reset restores
      trials = 96;
      for (int trial = 0; trial < trials; trial++) begin
        first_cell = (3 * trial) % 29;
        for (int cell_number = first_cell; cell_number < first_cell + 3; cell_number++)
          bursts.push_back(stimulus.record(trial % 32, cell_number, uniform(50.0, 3000.0), bin_start(0) - 0.2));
        follow.push_back(stimulus.record((trial + 16) % 32, 31 - trial % 2, uniform(50.0, 3000.0), bin_start(0) - 0.2));
      end
      plan_start();
      plan_settings(4095, 4, 1, 0);
      plan_records(bursts);
      plan_records(follow);
      load_planned("reset_minimum");

      for (int trial = 0; trial < trials; trial++) begin
        kind = trial % 6;
        sample = kind inside {0, 3, 4};
        core = kind inside {1, 3, 4, 5};
        register_port = kind inside {2, 4, 5};
        name = {sample ? "sample " : "", core ? "core " : "", register_port ? "register " : ""};

        // Step record resets by under one core cycle across the crossing, and a register reset across the access
        offset = (kind == 2) ? real'(trial / 6) * 60.0 + uniform(0.0, 5.0) : real'(trial / 6) * 12.5 + uniform(0.0, 2.0);
        if (trial % 12 == 0)
          $display("reset_minimum: trial %0d of %0d at %0.1f ns", trial, trials, $realtime);

        // A register write in flight, then a burst of three records
        spare_address = ADDR_PEDESTAL + 14'(2 * (trial % 32) + 1);
        spare_data = 32'($urandom_range(4095));
        base = accepted_total;
        lost_before = lost_total;
        fork
          register_write(spare_address, spare_data);
          begin
            for (int i = 0; i < 3; i++)
              send(bursts[3 * trial + i]);
            wait (accepted_total > base || kind == 2);
            #(offset);
            pulse_resets(sample, core, register_port, SAMPLE_RESET_NS, CORE_RESET_NS, REG_RESET_NS);
            send(follow[trial]);
          end
        join

        // Every word that comes out is exact, and the counters agree with it
        drain({"after the ", name, "reset"});
        kind_records[kind] += accepted_total - base;
        kind_lost[kind] += lost_total - lost_before;
        check_counters({"after the ", name, "reset"});
        check_model_register(spare_address, {"register_port written across the ", name, "reset"});
        first_cell = (3 * trial) % 29;
        check_settled({"after the ", name, "reset"}, first_cell, first_cell + 2);
      end
      for (int i = 0; i < 6; i++)
        $display("reset_minimum: %-24s %0d records, %0d lost", kind_name[i], kind_records[i], kind_lost[i]);
    endtask

    // Back-pressure on both links with register loads beside the traffic

    task test_backpressure();
      logic [105:0] records[$];
      int events;
      int cycles;
      logic [31:0] queued;
      int waiting;

      events = 22;
      for (int cell_number = 0; cell_number < CELLS; cell_number++)
        register_write(ADDR_SETTLED + 14'(cell_number), 32'd3);
      for (int event_index = 0; event_index < events; event_index++)
        make_event(records, new_tag(), MIDDLE_START + uniform(-0.08, 0.08), 50, 32'h1111_1111);
      plan_start();
      plan_settings(4000, 0, 20, 1);
      plan_records(records);
      configure(4000, 0, 20);
      load_planned("backpressure");

      // Fill the record queue while the result link is held off
      $display("backpressure: queue fill at %0.1f ns", $realtime);
      valid_gap_percent = 20;
      ready_low_cycles = 1000000;
      foreach (records[i])
        send(records[i]);
      cycles = 0;
      while (cycles < 200 && (offer_queue.size() > 0 || offer_active)) begin
        @(posedge clk_sample);
        cycles = tb_ready ? 0 : cycles + 1;
      end
      if (cycles < 200)
        fail("backpressure: tb_ready stayed high with more records waiting than the queue holds");
      register_check(ADDR_OCCUPANCY, 32'd512, "backpressure: occupancy of a full queue");
      if (tb_ready)
        fail("backpressure: tb_ready rose with the queue full");

      // A sample reset must lose the records that wait in front of the full queue, and only those
      register_read(ADDR_RECORDS, queued);
      register_check(ADDR_RECORDS, queued, "backpressure: records counter of a full queue");
      waiting = accepted_total - int'(queued);
      if (waiting < 1 || waiting > 9)
        fail($sformatf("backpressure: %0d records accepted beyond the %0d written to the full queue", waiting, queued));
      drop_newest(waiting);
      pulse_resets(1, 0, 0, SAMPLE_RESET_NS + uniform(0.0, 50.0), 0.0, 0.0);
      keep_earlier(group_count, next_serial);
      $display("backpressure: sample reset with %0d records waiting at %0.1f ns", waiting, $realtime);

      // Random gaps on both links, with loads to words that the traffic does not read
      $display("backpressure: random stalls at %0.1f ns", $realtime);
      ready_low_cycles = 0;
      ready_percent = 55;
      background_stop = 0;
      fork
        while (!background_stop) begin
          int tap;
          int bank;
          int index;
          logic [13:0] address;
          tap = $urandom_range(TAPS - 1);
          index = $urandom_range(BANK_WORDS - 1);
          bank = $urandom_range(1);
          if ($urandom_range(1) == 1) begin
            address = coefficient_address(tap, index);
            if (!planner.coefficient_touched[tap][index]) begin
              register_write(address, $urandom);
              check_model_register(address, "backpressure: coefficient loaded beside traffic");
            end
            else
              register_write(address, stimulus.coefficient_image[tap][index]);
          end
          else begin
            address = shape_address(bank, index);
            if (!planner.shape_touched[bank][index]) begin
              register_write(address, $urandom);
              check_model_register(address, "backpressure: shape loaded beside traffic");
            end
            else
              register_write(address, stimulus.shape_image[bank][index]);
          end
        end
      join_none
      repeat (30) begin
        wait_core($urandom_range(300, 50));
        if ($urandom_range(3) == 0)
          ready_low_cycles = $urandom_range(400, 50);
      end
      wait_offered("backpressure");
      background_stop = 1;
      wait_registers_idle();
      ready_percent = 100;
      valid_gap_percent = 0;
      drain("backpressure");
      check_counters("backpressure");
      check_settled("backpressure", 0, CELLS - 1);
    endtask

    // Isolated records and events, amplitude and time limits

    function logic [105:0] level_record(int tag, int cell_number, int high_level, int low_level);
      int high[4];
      int low[4];
      for (int i = 0; i < 4; i++) begin
        high[i] = high_level;
        low[i] = low_level;
      end
      return make_record(tag, cell_number, high, low);
    endfunction

    function void override_filter(int cell_number, int gain, int a, int b);
      int a_taps[4];
      int b_taps[4];
      for (int tap = 0; tap < 4; tap++) begin
        a_taps[tap] = a;
        b_taps[tap] = b;
      end
      for (int bin = 0; bin < 8; bin++)
        stimulus.set_filter(cell_number, gain, bin, a_taps, b_taps);
    endfunction

    task corner_script();
      logic [105:0] burst[$];
      int gaps[4];
      int tag;

      step_configure(4000, 0, 20);

      // Isolated records after idle time (review item R1)
      for (int cell_number = 0; cell_number < CELLS; cell_number += 5) begin
        step_send(scripted(stimulus.record(new_tag(), cell_number, uniform(100.0, 3000.0), MIDDLE_START)));
        step_drain("isolated record");
        if (!planning)
          #(1500.0);
      end
      gaps = '{0, 1, 2, 3};
      foreach (gaps[g]) begin
        step_send(scripted(stimulus.record(new_tag(), 2 + g, uniform(100.0, 3000.0), MIDDLE_START)));
        if (!planning)
          wait_sample(gaps[g] + 1);
        step_send(scripted(stimulus.record(new_tag(), 6 + g, uniform(100.0, 3000.0), MIDDLE_START)));
        step_drain("two records after idle time");
      end

      // Isolated events and lanes left with one or two cells (review item R6)
      tag = new_tag();
      burst.delete();
      make_event(burst, tag, MIDDLE_START + 0.05, 0, 0);
      foreach (burst[i])
        step_send(scripted(burst[i]));
      step_drain("isolated event");
      gaps = '{200, 1000, 3000, 0};
      for (int event_index = 0; event_index < 3; event_index++) begin
        burst.delete();
        make_event(burst, new_tag(), MIDDLE_START - 0.05, 0, 0);
        foreach (burst[i])
          step_send(scripted(burst[i]));
        if (!planning) begin
          wait_offered("event after a gap");
          #(real'(gaps[event_index]));
        end
      end
      step_drain("events after gaps");
      step_send(scripted(stimulus.record(new_tag(), 0, 800.0, MIDDLE_START)));
      step_send(scripted(stimulus.record(new_tag(), 4, 800.0, MIDDLE_START)));
      step_send(scripted(stimulus.record(new_tag(), 9, 800.0, MIDDLE_START)));
      step_drain("lanes with one or two cells");

      // Zero, negative and small amplitudes (review item R3)
      stimulus.noise = 0;
      step_write(ADDR_SETTLED + 1, 32'd5);
      step_send(scripted(stimulus.record(new_tag(), 1, 0.0, MIDDLE_START)));
      step_expect(last_planned.amplitude == 0 && !last_planned.time_valid && last_planned.bin == 5, "zero amplitude");
      step_send(scripted(stimulus.record(new_tag(), 2, -300.0, MIDDLE_START)));
      step_expect($signed(last_planned.amplitude) < 0 && !last_planned.time_valid, "negative amplitude");
      step_send(scripted(stimulus.record(new_tag(), 3, 24.0, MIDDLE_START)));
      step_expect($signed(last_planned.amplitude) > 0 && $signed(last_planned.amplitude) < 20 && !last_planned.time_valid,
                  "amplitude below the minimum");
      step_drain("zero, negative and small amplitudes");
      step_write(ADDR_MINIMUM, 32'd0);
      step_send(scripted(stimulus.record(new_tag(), 1, 0.0, MIDDLE_START)));
      step_expect(last_planned.amplitude == 0 && !last_planned.time_valid, "zero amplitude with a minimum of 1");
      step_send(scripted(stimulus.record(new_tag(), 2, -3.0, MIDDLE_START)));
      step_drain("zero amplitude with a minimum of 1");
      step_write(ADDR_MINIMUM, 32'd20);
      stimulus.noise = 2;

      // Second amplitude below the minimum
      step_write(ADDR_SETTLED + 6, 32'd2);
      step_send(scripted(stimulus.record(new_tag(), 6, 2000.0, bin_start(5))));
      step_expect(last_planned.bin > 2 && !last_planned.time_valid && (!planning || planner.settled[6] == int'(last_planned.bin)),
                  "second amplitude below the minimum");
      step_drain("second amplitude below the minimum");
      step_send(scripted(stimulus.record(new_tag(), 6, 2000.0, bin_start(5))));
      step_drain("next record from the new bin");

      // Times beyond the outer bins, with a minimum of 1 for the tiny amplitudes of cells 10 and 11
      step_write(ADDR_MINIMUM, 32'd1);
      step_write(ADDR_SETTLED + 7, 32'd6);
      step_write(ADDR_SETTLED + 9, 32'd1);
      step_send(scripted(stimulus.record(new_tag(), 7, 1500.0, bin_start(7) + 1.5)));
      step_expect(last_planned.bin == 7 && last_planned.time_valid, "late time clamped to bin 7");
      step_send(scripted(stimulus.record(new_tag(), 9, 1500.0, bin_start(0) - 0.9)));
      step_expect(last_planned.bin == 0 && last_planned.time_valid, "early time clamped to bin 0");
      step_send(scripted(stimulus.record(new_tag(), 10, 1500.0, MIDDLE_START)));
      step_expect(last_planned.time_value == 16'sd32767 && last_planned.bin == 7, "positive time limit");
      step_send(scripted(stimulus.record(new_tag(), 11, 1500.0, MIDDLE_START)));
      step_expect(last_planned.time_value == -16'sd32767 && last_planned.bin == 0, "negative time limit");
      step_drain("times beyond the outer bins");
      step_write(ADDR_MINIMUM, 32'd20);

      // Amplitude limits, with saturated quality
      step_write(ADDR_PEDESTAL + 14'(2 * 13), 32'd4095);
      step_write(ADDR_PEDESTAL + 14'(2 * 12 + 1), 32'd0);
      step_send(scripted(level_record(new_tag(), 12, 4095, 4095)));
      step_expect(last_planned.amplitude == 16'h7fff && last_planned.saturated && last_planned.gain
                  && last_planned.quality == 16'hffff, "positive amplitude limit");
      step_send(scripted(level_record(new_tag(), 13, 0, 0)));
      step_expect(last_planned.amplitude == 16'h8000 && last_planned.saturated && !last_planned.time_valid,
                  "negative amplitude limit");
      step_drain("saturated amplitudes");

      // Minimum above 32767
      step_write(ADDR_MINIMUM, 32'd40000);
      step_send(scripted(level_record(new_tag(), 14, 3400, 500)));
      step_expect(last_planned.time_valid, "amplitude above a minimum of 40000");
      step_send(scripted(level_record(new_tag(), 14, 600, 500)));
      step_expect(!last_planned.time_valid && $signed(last_planned.amplitude) > 0, "amplitude below a minimum of 40000");
      step_drain("minimum above 32767");
      step_write(ADDR_MINIMUM, 32'd20);

      // Bin width and clip threshold limits
      step_write(ADDR_WIDTH, 32'd15);
      for (int cell_number = 16; cell_number < 20; cell_number++)
        step_send(scripted(stimulus.record(new_tag(), cell_number, 3000.0, bin_start(0) - 0.5)));
      step_drain("bin width 15");
      step_write(ADDR_WIDTH, 32'd2);
      for (int cell_number = 16; cell_number < 20; cell_number++)
        step_send(scripted(stimulus.record(new_tag(), cell_number, 3000.0, bin_start(7) + 0.5)));
      step_drain("bin width 2");
      step_write(ADDR_WIDTH, 32'd0);
      step_write(ADDR_CLIP, 32'd0);
      for (int cell_number = 20; cell_number < 24; cell_number++) begin
        step_send(scripted(stimulus.record(new_tag(), cell_number, 100.0, MIDDLE_START)));
        step_expect(last_planned.gain, "clip threshold 0");
      end
      step_drain("clip threshold 0");
      step_write(ADDR_CLIP, 32'd4000);
    endtask

    task test_corners();
      int a_taps[4];
      int b_taps[4];

      // Tiny amplitude weights with large time weights drive the time to its limits
      override_filter(10, 0, 2, 30000);
      override_filter(11, 0, 2, -30000);

      // Full-scale weights for the amplitude limits and the high minimum
      override_filter(12, 1, 32767, 0);
      override_filter(13, 0, 32767, 0);
      override_filter(14, 0, 16000, 0);

      // Bins above 2 of cell 6 give almost no amplitude
      a_taps = '{1, 1, 1, 1};
      b_taps = '{0, 0, 0, 0};
      for (int bin = 3; bin < 8; bin++)
        stimulus.set_filter(6, 0, bin, a_taps, b_taps);

      planning = 1;
      plan_start();
      corner_script();
      load_planned("corners");
      planning = 0;
      next_tag = 0;
      corner_script();
    endtask

    // Settled-bin writes from the register port against a lane update (review item R11)

    localparam int WRITTEN_FIRST = 0;
    localparam int LANE_LAST = 1;
    localparam int WRITTEN_LAST = 2;

    // One race between a settled-bin write and a record of the same cell, returning the legal outcome it gave
    task settled_trial(int cell_number, int written, real offset, bit below_minimum, output int outcome);
      logic [105:0] record;
      logic [31:0] data;
      int previous_bin;
      int old_next;
      int new_next;
      bit old_update;
      bit new_update;
      bit during_core_reset;

      // A record below the minimum amplitude makes no update from either bin, so the written bin must stay
      previous_bin = model.settled[cell_number];
      if (below_minimum) begin
        for (int attempt = 0; attempt < 20; attempt++) begin
          record = stimulus.record(new_tag(), cell_number, uniform(0.0, 20.0), bin_start(4));
          void'(model.filter(record, previous_bin, old_update, old_next));
          void'(model.filter(record, written, new_update, new_next));
          if (!old_update && !new_update)
            break;
        end
        if (old_update || new_update)
          fail($sformatf("testbench: no record of cell %0d stays below the minimum amplitude", cell_number));
      end
      else
        record = stimulus.record(new_tag(), cell_number, uniform(800.0, 3000.0), bin_start(4));

      // Start the write offset ns after the record
      alternative_bin[cell_number] = written;
      fork
        begin
          if (offset > 0.0)
            #(offset);
          register_access(1, ADDR_SETTLED + 14'(cell_number), 32'(written), data, during_core_reset);
        end
        begin
          if (offset < 0.0)
            #(-offset);
          send(record);
        end
      join
      drain("settled-bin race");
      alternative_bin[cell_number] = -1;

      // The result and the readback must be one of the legal pairs
      void'(model.filter(record, previous_bin, old_update, old_next));
      void'(model.filter(record, written, new_update, new_next));
      register_read(ADDR_SETTLED + 14'(cell_number), data);
      outcome = WRITTEN_FIRST;
      if (alternative_used[cell_number]) begin
        if (int'(data) != (new_update ? new_next : written))
          fail($sformatf("settled: cell %0d used the written bin %0d, then reads %0d, expected %0d (bin before the write %0d, which would move it to %0d)",
                         cell_number, written, data, new_update ? new_next : written, previous_bin, old_update ? old_next : previous_bin));
      end
      else if (old_update && int'(data) == old_next)
        outcome = LANE_LAST;
      else if (int'(data) == written)
        outcome = WRITTEN_LAST;
      else if (old_update)
        fail($sformatf("settled: cell %0d reads %0d, legal %0d or %0d", cell_number, data, written, old_next));
      else
        fail($sformatf("settled: cell %0d reads %0d after a record below the minimum, legal %0d only", cell_number, data, written));
      model.settled[cell_number] = int'(data[2:0]);

      // The next record starts from the value read back
      send(stimulus.record(new_tag(), cell_number, uniform(800.0, 3000.0), bin_start(4)));
      drain("record after the settled-bin race");
    endtask

    // One settled-bin read started offset ns after a record that moves the bin, returning 1 for the new bin
    task settled_read_trial(int cell_number, int written, real offset, output bit moved);
      logic [105:0] record;
      logic [31:0] data;
      int next_bin;
      bit update;

      register_write(ADDR_SETTLED + 14'(cell_number), 32'(written));
      for (int attempt = 0; attempt < 20; attempt++) begin
        record = stimulus.record(new_tag(), cell_number, uniform(800.0, 3000.0), bin_start(4));
        void'(model.filter(record, written, update, next_bin));
        if (update && next_bin != written)
          break;
      end
      if (!update || next_bin == written)
        fail($sformatf("testbench: no record moves cell %0d from bin %0d", cell_number, written));

      fork
        begin
          if (offset > 0.0)
            #(offset);
          register_read(ADDR_SETTLED + 14'(cell_number), data);
        end
        begin
          // Move the record anywhere in a clk_reg period, because a read can start on a clk_reg edge only
          #((offset < 0.0 ? -offset : 0.0) + uniform(0.0, REG_PERIOD));
          send(record);
        end
      join
      drain("settled-bin read");

      // Either value is allowed, nothing else
      moved = int'(data) == next_bin;
      if (int'(data) != written && !moved)
        fail($sformatf("settled: cell %0d reads %0d across its update from %0d to %0d", cell_number, data, written, next_bin));
    endtask

    // A cell sent again before its lane has updated the bin of its first record, behind records of a cell of the
    // same lane and of the other lanes. Returns the bin that the second record read.
    task returning_trial(int cell_number, int filler_cell, int same_lane, int other_lanes, output int choice);
      logic [105:0] first;
      logic [105:0] second;
      result_t old_result;
      result_t new_result;
      int from_bin;
      int moved_bin;
      int next_bin;
      int serial;
      bit update;
      string read_from;

      from_bin = $urandom_range(1) == 1 ? 0 : 7;
      register_write(ADDR_SETTLED + 14'(cell_number), 32'(from_bin));

      // The first record moves the bin, and the second gives another result from each bin
      update = 0;
      moved_bin = from_bin;
      for (int attempt = 0; attempt < 40 && !(update && moved_bin != from_bin); attempt++) begin
        first = stimulus.record(new_tag(), cell_number, uniform(1500.0, 3000.0), bin_start(from_bin == 0 ? 6 : 1) + uniform(-0.05, 0.05));
        void'(model.filter(first, from_bin, update, moved_bin));
      end
      if (!update || moved_bin == from_bin)
        fail($sformatf("testbench: no record moves cell %0d from bin %0d", cell_number, from_bin));
      for (int attempt = 0; attempt < 400; attempt++) begin
        second = stimulus.record(new_tag(), cell_number, uniform(20.0, 3000.0), uniform(bin_start(0) - 0.3, bin_start(7) + 0.3));
        old_result = model.filter(second, from_bin, update, next_bin);
        new_result = model.filter(second, moved_bin, update, next_bin);
        if (old_result != new_result)
          break;
      end
      if (old_result == new_result)
        fail($sformatf("testbench: no record of cell %0d tells bins %0d and %0d apart", cell_number, from_bin, moved_bin));

      serial = next_serial;
      send(first);
      for (int i = 0; i < same_lane || i < other_lanes; i++) begin
        if (i < other_lanes)
          send(stimulus.record(new_tag(), 6 + 5 * (i % 2), uniform(100.0, 3000.0), MIDDLE_START + uniform(-0.2, 0.2)));
        if (i < same_lane)
          send(stimulus.record(new_tag(), filler_cell, uniform(100.0, 3000.0), MIDDLE_START + uniform(-0.2, 0.2)));
      end
      send(second);
      drain("cell sent again");
      serial += 1 + same_lane + other_lanes;
      choice = serial_bin_choice.exists(serial) ? serial_bin_choice[serial] : 0;
      if (choice == BIN_BEFORE)
        read_from = "from before the update";
      else if (choice == BIN_AFTER)
        read_from = "from after the update";
      else
        read_from = "after its first record had finished";
      $display("settled: cell %0d sent again behind %0d records of its lane and %0d of others read the bin %s (%0d to %0d)",
               cell_number, same_lane, other_lanes, read_from, from_bin, moved_bin);
    endtask

    task test_settled();
      int cells[4];
      int outcome;
      int outcomes[3];
      real offset;
      real lane_offset;
      real written_offset;
      real old_offset;
      real new_offset;
      int reads_old;
      int reads_new;
      bit moved;
      int choices[3];

      cells = '{1, 6, 11, 16};
      plan_start();
      for (int slot = 0; slot < 4 * 8 * 4; slot++) begin
        int cell_number;
        int bin;
        int tap;
        cell_number = cells[slot / 32];
        bin = (slot / 4) % 8;
        tap = slot % 4;
        planner.coefficient_touched[tap][coefficient_index(cell_number, 0, bin)] = 1;
        if (tap < 2)
          planner.shape_touched[tap][shape_index(cell_number, 0, bin)] = 1;
        pedestal_used[cell_number][0] = 1;
      end
      configure(4000, 0, 20);
      load_planned("settled");

      // Sweep the write time coarsely
      outcomes = '{0, 0, 0};
      lane_offset = -1000.0;
      written_offset = 1000.0;
      for (int trial = 0; trial < 48; trial++) begin
        if (trial % 8 == 0)
          $display("settled: coarse trial %0d of 48 at %0.1f ns", trial, $realtime);
        offset = -700.0 + real'(trial) * 28.0 + uniform(0.0, 5.0);
        settled_trial(cells[trial % 4], (trial / 4) % 2 == 1 ? 0 : 7, offset, 0, outcome);
        outcomes[outcome]++;
        if (outcome == LANE_LAST && offset > lane_offset)
          lane_offset = offset;
        if (outcome == WRITTEN_LAST && offset < written_offset)
          written_offset = offset;
      end

      // Sweep finely where the written bin starts to win, which holds the same-cycle case
      if (lane_offset < -700.0 || written_offset > 700.0)
        fail("settled: the coarse sweep did not find where the written bin starts to win");
      $display("settled: fine sweep from %0.1f to %0.1f ns at %0.1f ns", lane_offset - 10.0, written_offset + 10.0, $realtime);
      for (int trial = 0; trial < 16; trial++) begin
        offset = lane_offset - 10.0 + (written_offset - lane_offset + 20.0) * real'(trial) / 15.0;
        settled_trial(cells[trial % 4], trial % 2 == 1 ? 0 : 7, offset, 0, outcome);
        outcomes[outcome]++;
      end
      $display("settled: %0d trials read the written bin, %0d kept the lane update, %0d kept the written bin",
               outcomes[WRITTEN_FIRST], outcomes[LANE_LAST], outcomes[WRITTEN_LAST]);

      // The same sweep with records below the minimum amplitude, which leave the written bin in place
      $display("settled: records below the minimum across the write at %0.1f ns", $realtime);
      outcomes = '{0, 0, 0};
      for (int trial = 0; trial < 16; trial++) begin
        offset = -700.0 + (written_offset + 720.0) * real'(trial) / 15.0;
        settled_trial(cells[trial % 4], trial % 2 == 1 ? 7 : 0, offset, 1, outcome);
        outcomes[outcome]++;
      end
      $display("settled: %0d records below the minimum read the written bin and %0d the bin before it, all kept the written bin",
               outcomes[WRITTEN_FIRST], outcomes[WRITTEN_LAST]);

      // Read the bin across the lane update (review item T17), coarsely and then at random around the change
      $display("settled: reads across the lane update at %0.1f ns", $realtime);
      reads_old = 0;
      reads_new = 0;
      old_offset = -1000.0;
      new_offset = 1000.0;
      for (int trial = 0; trial < 32; trial++) begin
        offset = -400.0 + real'(trial) * 30.0 + uniform(0.0, 5.0);
        settled_read_trial(cells[trial % 4], (trial / 4) % 2 == 1 ? 0 : 7, offset, moved);
        if (moved && offset < new_offset)
          new_offset = offset;
        if (!moved && offset > old_offset)
          old_offset = offset;
        reads_new += int'(moved);
        reads_old += int'(!moved);
      end
      if (old_offset < -500.0 || new_offset > 900.0)
        fail("settled: the coarse read sweep did not cross the lane update");
      if (old_offset > new_offset) begin
        offset = old_offset;
        old_offset = new_offset;
        new_offset = offset;
      end
      for (int trial = 0; trial < 40; trial++) begin
        offset = uniform(old_offset - 30.0, new_offset + 30.0);
        settled_read_trial(cells[trial % 4], trial % 2 == 1 ? 0 : 7, offset, moved);
        reads_new += int'(moved);
        reads_old += int'(!moved);
      end
      $display("settled: %0d reads gave the old bin, %0d the new bin", reads_old, reads_new);

      // Cells 1 and 16 share a lane, so each is the other's filler
      $display("settled: cells sent again before their lane has updated the bin at %0.1f ns", $realtime);
      choices = '{0, 0, 0};
      for (int trial = 0; trial < 12; trial++) begin
        returning_trial(trial % 2 == 0 ? 1 : 16, trial % 2 == 0 ? 16 : 1, trial / 2, 0, outcome);
        choices[outcome]++;
      end
      for (int trial = 0; trial < 6; trial++) begin
        returning_trial(trial % 2 == 0 ? 16 : 1, 0, 0, 1 + trial, outcome);
        choices[outcome]++;
      end
      $display("settled: %0d cells sent again read the bin from before the update, %0d from after it, %0d came after their first record finished",
               choices[BIN_BEFORE], choices[BIN_AFTER], choices[0]);
      if (choices[BIN_BEFORE] + choices[BIN_AFTER] == 0)
        fail("settled: no cell was sent again while its first record was in flight");
      check_settled("cells sent again", 0, CELLS - 1);
    endtask

    // Register map, reset values, access rules and counters

    task test_registers();
      logic [105:0] records[$];
      logic [13:0] unmapped[$];
      int walking[$];
      logic [13:0] bank_words[$];
      int key;

      // Reset values
      $display("registers: reset values at %0.1f ns", $realtime);
      if (rp_rdata !== 32'h0)
        fail("rp_rdata not 0 after the register reset");
      for (int i = 0; i < 64; i++)
        check_model_register(ADDR_PEDESTAL + 14'(i), "pedestal reset value");
      for (int i = 0; i < 32; i++)
        check_model_register(ADDR_SETTLED + 14'(i), "settled-bin reset value");
      register_check(ADDR_CLIP, 32'd4095, "clip reset value");
      register_check(ADDR_WIDTH, 32'd4, "bin width reset value");
      register_check(ADDR_MINIMUM, 32'd1, "minimum reset value");
      register_check(ADDR_RECORDS, 32'd0, "records counter reset value");
      register_check(ADDR_RESULTS, 32'd0, "results counter reset value");
      register_check(ADDR_OCCUPANCY, 32'd0, "occupancy reset value");

      // Field widths and the minimum of 1
      $display("registers: read and write at %0.1f ns", $realtime);
      for (int i = 0; i < 64; i++)
        register_write(ADDR_PEDESTAL + 14'(i), i % 3 == 0 ? 32'hffff_ffff : $urandom);
      for (int i = 0; i < 64; i++)
        check_model_register(ADDR_PEDESTAL + 14'(i), "pedestal");
      for (int i = 0; i < 32; i++)
        register_write(ADDR_SETTLED + 14'(i), i % 4 == 0 ? 32'hffff_fff8 | 32'(i) : $urandom);
      for (int i = 0; i < 32; i++)
        check_model_register(ADDR_SETTLED + 14'(i), "settled bin");
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        register_write(ADDR_MINIMUM, 32'h1 << bit_index);
        check_model_register(ADDR_MINIMUM, "minimum");
      end
      register_write(ADDR_MINIMUM, 32'h0);
      register_check(ADDR_MINIMUM, 32'd1, "minimum after a write of 0");
      register_write(ADDR_MINIMUM, 32'hffff_0000);
      register_check(ADDR_MINIMUM, 32'd1, "minimum after a write of 0 in its field");
      register_write(ADDR_MINIMUM, 32'hffff_ffff);
      check_model_register(ADDR_MINIMUM, "minimum all ones");
      register_write(ADDR_CLIP, 32'hffff_ffff);
      check_model_register(ADDR_CLIP, "clip all ones");
      register_write(ADDR_CLIP, 32'h0000_0a5c);
      check_model_register(ADDR_CLIP, "clip");
      register_write(ADDR_WIDTH, 32'hffff_fff3);
      check_model_register(ADDR_WIDTH, "bin width");

      // Read-only registers
      $display("registers: read-only registers at %0.1f ns", $realtime);
      register_write(ADDR_RECORDS, 32'h1234_5678);
      register_write(ADDR_RESULTS, 32'h1234_5678);
      register_write(ADDR_OCCUPANCY, 32'h0000_0155);
      register_check(ADDR_RECORDS, 32'd0, "records counter after a write");
      register_check(ADDR_RESULTS, 32'd0, "results counter after a write");
      register_check(ADDR_OCCUPANCY, 32'd0, "occupancy after a write");

      // Every coefficient word with a value of its own, so that any aliasing between taps, cells, gains or bins shows
      $display("registers: %0d distinct coefficient words at %0.1f ns", TAPS * BANK_WORDS, $realtime);
      key = $urandom_range(TAPS * BANK_WORDS - 1);
      for (int slot = 0; slot < TAPS * BANK_WORDS; slot++)
        register_write(14'(slot), {21'($urandom), 11'(slot ^ key)});
      register_write(shape_address(0, 5), 32'h0bad_1000);
      register_write(shape_address(1, 5), 32'h0bad_1001);
      register_write(shape_address(0, 'h105), 32'h0bad_1100);
      register_write(shape_address(1, 'h105), 32'h0bad_1101);

      // Unmapped addresses, some of which differ from a mapped word in one bit only
      $display("registers: unmapped addresses at %0.1f ns", $realtime);
      unmapped = '{14'h0800, 14'h0805, 14'h0a05, 14'h0c00, 14'h0e05, 14'h0fff, 14'h1400, 14'h1405, 14'h1505,
                   14'h1605, 14'h1705, 14'h17ff, 14'h1800, 14'h1fff, 14'h2063, 14'h2067, 14'h207f, 14'h2100,
                   14'h2860, 14'h3040, 14'h3fff};
      foreach (unmapped[i])
        register_write(unmapped[i], 32'hdead_beef);
      foreach (unmapped[i])
        register_check(unmapped[i], 32'h0, "unmapped address");
      check_model_register(shape_address(0, 5), "shape word beside an unmapped address");
      check_model_register(shape_address(1, 5), "shape word beside an unmapped address");
      check_model_register(shape_address(0, 'h105), "shape word beside an unmapped address");
      check_model_register(shape_address(1, 'h105), "shape word beside an unmapped address");
      check_model_register(ADDR_PEDESTAL, "pedestal after unmapped writes");
      check_model_register(ADDR_SETTLED, "settled bin after unmapped writes");
      check_model_register(ADDR_CLIP, "clip after unmapped writes");

      // Read every coefficient word back
      $display("registers: reading the coefficient words back at %0.1f ns", $realtime);
      for (int slot = 0; slot < TAPS * BANK_WORDS; slot++)
        check_model_register(14'(slot), "coefficient word");

      // Shape words on walking address bits
      $display("registers: shape words at %0.1f ns", $realtime);
      walking = '{0};
      for (int bit_index = 0; (1 << bit_index) < SHAPE_WORDS; bit_index++)
        walking.push_back(1 << bit_index);
      bank_words.delete();
      for (int bank = 0; bank < 2; bank++)
        foreach (walking[i])
          bank_words.push_back(shape_address(bank, walking[i]));
      foreach (bank_words[i])
        register_write(bank_words[i], $urandom);
      register_write(coefficient_address(TAPS - 1, BANK_WORDS - 1), 32'hffff_ffff);
      register_write(shape_address(1, SHAPE_WORDS - 1), 32'h8000_0001);
      foreach (bank_words[i])
        check_model_register(bank_words[i], "shape word");
      check_model_register(coefficient_address(TAPS - 1, BANK_WORDS - 1), "last coefficient word");
      check_model_register(shape_address(1, SHAPE_WORDS - 1), "last shape word");

      // Counters over a short stream
      $display("registers: counters at %0.1f ns", $realtime);
      for (int i = 0; i < 40; i++)
        records.push_back(stimulus.record(new_tag(), i % CELLS, uniform(0.0, 3000.0), bin_start(0) - 0.2));
      register_write(ADDR_CLIP, 32'd4095);
      register_write(ADDR_WIDTH, 32'd4);
      register_write(ADDR_MINIMUM, 32'd1);
      for (int cell_number = 0; cell_number < CELLS; cell_number++) begin
        register_write(ADDR_PEDESTAL + 14'(2 * cell_number), 32'd0);
        register_write(ADDR_PEDESTAL + 14'(2 * cell_number + 1), 32'd0);
        register_write(ADDR_SETTLED + 14'(cell_number), 32'd0);
      end
      plan_start();
      plan_settings(4095, 4, 1, 0);
      plan_records(records);
      load_planned("registers");

      // Read back the shape words that the stream reads
      for (int slot = 0; slot < 2 * SHAPE_WORDS; slot++)
        if (planner.shape_touched[slot / SHAPE_WORDS][slot % SHAPE_WORDS])
          check_model_register(shape_address(slot / SHAPE_WORDS, slot % SHAPE_WORDS), "shape word loaded for the stream");
      foreach (records[i])
        send(records[i]);
      drain("counter stream");
      check_counters("counter stream");
      shape_race();
      check_counters("shape race");

      // Register reset clears rp_rdata only
      register_check(ADDR_CLIP, 32'd4095, "clip before the register reset");
      pulse_resets(0, 0, 1, 0.0, 0.0, REG_RESET_NS);
      wait_released(0, 0, 1);
      if (rp_rdata !== 32'h0)
        fail("rp_rdata not 0 after the register reset");
      register_write(ADDR_CLIP, 32'd3000);
      if (rp_rdata !== 32'h0)
        fail("rp_rdata changed by a write");
      check_counters("after the register reset");

      // Cut a read with a register reset at three points before its acknowledge
      for (int delay = 0; delay < 3; delay++)
        held_read_across_reset(delay);

      // Core reset restores every register and keeps the banks
      $display("registers: core reset at %0.1f ns", $realtime);
      register_write(ADDR_WIDTH, 32'd9);
      register_write(ADDR_MINIMUM, 32'd777);
      register_write(ADDR_SETTLED + 14'd3, 32'd6);
      pulse_resets(0, 1, 0, 0.0, CORE_RESET_NS, 0.0);
      wait_released(0, 1, 0);
      register_check(ADDR_CLIP, 32'd4095, "clip after the core reset");
      register_check(ADDR_WIDTH, 32'd4, "bin width after the core reset");
      register_check(ADDR_MINIMUM, 32'd1, "minimum after the core reset");
      register_check(ADDR_SETTLED + 14'd3, 32'd0, "settled bin after the core reset");
      register_check(ADDR_PEDESTAL + 14'd7, 32'd0, "pedestal after the core reset");
      register_check(ADDR_RECORDS, 32'd0, "records counter after the core reset");
      register_check(ADDR_RESULTS, 32'd0, "results counter after the core reset");
      check_model_register(coefficient_address(TAPS - 1, BANK_WORDS - 1), "coefficient word after the core reset");
      check_model_register(shape_address(1, SHAPE_WORDS - 1), "shape word after the core reset");
    endtask

    // A read held through a register reset is taken again once the register side is running. The side
    // leaves reset at the second clk_reg edge after the pin rises, then takes two edges to clear its crossing
    // with the core and samples the request at the next one, so the acknowledge comes as many edges after
    // that fifth edge as an ordinary read takes from the edge that samples its request.
    localparam int HELD_REQUEST_EDGES = 5;

    task held_read_across_reset(int delay);
      logic [31:0] data;
      int latency;
      int expected;

      // Time an ordinary read of the same register
      register_check(ADDR_CLIP, model.read_register(ADDR_CLIP), "clip before a held read");
      latency = ack_edge - request_edge;

      // Hold the next read through the reset
      fork
        register_read(ADDR_CLIP, data);
        begin
          wait (rp_req);
          repeat (delay) @(posedge clk_reg);
          pulse_resets(0, 0, 1, 0.0, 0.0, REG_RESET_NS);
        end
      join
      expected = reg_release_edge + HELD_REQUEST_EDGES + latency;
      $display("registers: read cut by a register reset %0d edges in, acknowledged %0d clk_reg edges after the release",
               delay, ack_edge - reg_release_edge);
      if (ack_edge != expected)
        fail($sformatf("read held through the register reset acknowledged %0d clk_reg edges after rst_reg_n rose, expected %0d",
                       ack_edge - reg_release_edge, expected - reg_release_edge));
      if (data !== model.read_register(ADDR_CLIP))
        fail($sformatf("read held through the register reset returned %h, expected %h", data, model.read_register(ADDR_CLIP)));
    endtask

    // Shape words rewritten while the lanes read them

    localparam int RACE_BIN = 5;
    localparam int RACE_RECORDS = 1200;

    task shape_race();
      logic [105:0] records[$];
      int cells[$];
      int distinct;
      int writes;
      int cell_number;
      int bank;
      int unsigned image;
      int shape_sample[2];
      int delta[2];
      result_t outcome[4];
      bit update;
      int next_bin;

      // One cell in each lane, on a fixed bin. The minimum of 40000 keeps every bin where it is, so that the
      // shape words are the only freedom in the results.
      $display("registers: shape words rewritten beside traffic at %0.1f ns", $realtime);
      for (int lane = 0; lane < lanes; lane++)
        cells.push_back(lane + lanes * $urandom_range(2));
      for (int i = 0; i < RACE_RECORDS; i++)
        records.push_back(stimulus.record(new_tag(), cells[i % lanes], uniform(1200.0, 2400.0),
                                          bin_start(RACE_BIN) + uniform(-0.05, 0.05)));
      plan_start();
      plan_settings(4095, 4, 40000, 1);
      foreach (cells[i])
        planner.settled[cells[i]] = RACE_BIN;

      // The other version of each word moves the expected samples of its taps by different amounts
      delta = '{700, -1500};
      foreach (cells[i]) begin
        cell_number = cells[i];
        shape_race_index[cell_number] = shape_index(cell_number, 0, RACE_BIN);
        for (bank = 0; bank < 2; bank++) begin
          image = stimulus.shape_image[bank][shape_race_index[cell_number]];
          for (int half = 0; half < 2; half++)
            shape_sample[half] = clamp(int'($signed(image[16*half +: 16])) + delta[bank] * (half + 1), -32768, 32767);
          shape_race_value[cell_number][bank][0] = image;
          shape_race_value[cell_number][bank][1] = {shape_sample[1][15:0], shape_sample[0][15:0]};
          shape_race_started[cell_number][bank] = 0;
          shape_race_done[cell_number][bank] = 0;
          shape_race_seen[cell_number][bank] = 0;
        end
      end

      // Check that every record stays on high gain and count those whose four word versions give four results
      distinct = 0;
      foreach (records[i]) begin
        cell_number = record_cell(records[i]);
        for (int combination = 0; combination < 4; combination++) begin
          for (bank = 0; bank < 2; bank++)
            planner.shape[bank][shape_race_index[cell_number]] = shape_race_value[cell_number][bank][(combination >> bank) & 1];
          outcome[combination] = planner.filter(records[i], RACE_BIN, update, next_bin);
        end
        if (outcome[0].gain || update)
          fail($sformatf("testbench: raced record of cell %0d leaves high gain or bin %0d", cell_number, RACE_BIN));
        if (outcome[0] != outcome[1] && outcome[0] != outcome[2] && outcome[0] != outcome[3]
            && outcome[1] != outcome[2] && outcome[1] != outcome[3] && outcome[2] != outcome[3])
          distinct++;
        pedestal_used[cell_number][0] = 1;
      end
      $display("registers: %0d of %0d raced records tell all four word versions apart", distinct, records.size());
      if (distinct < records.size() / 2)
        fail("testbench: the raced shape words do not change most results");
      configure(4095, 4, 40000);
      foreach (cells[i])
        register_write(ADDR_SETTLED + 14'(cells[i]), 32'(RACE_BIN));
      load_planned("shape race");

      // Toggle a raced word at random while the records run
      foreach (cells[i])
        shape_racing[cells[i]] = 1;
      shape_race_steps = 0;
      writes = 0;
      background_stop = 0;
      fork
        while (!background_stop) begin
          int raced;
          int raced_bank;
          int version;
          logic [13:0] address;
          logic [31:0] word;
          logic [31:0] read_data;
          bit during_core_reset;
          raced = cells[$urandom_range(lanes - 1)];
          raced_bank = $urandom_range(1);
          version = ++shape_race_started[raced][raced_bank];
          address = shape_address(raced_bank, shape_race_index[raced]);
          word = shape_race_value[raced][raced_bank][version % 2];
          register_access(1, address, word, read_data, during_core_reset);
          model.write_register(address, word);
          shape_race_done[raced][raced_bank] = version;
          writes++;
        end
      join_none
      foreach (records[i])
        send(records[i]);
      wait_offered("shape race");
      wait (outstanding < 4 * lanes);
      background_stop = 1;
      wait_registers_idle();
      drain("shape race");
      foreach (cells[i])
        shape_racing[cells[i]] = 0;
      $display("registers: %0d shape words written beside %0d records, %0d version steps seen in the results",
               writes, records.size(), shape_race_steps);
      if (shape_race_steps == 0)
        fail("shape race: no result saw a rewritten shape word");

      // Read back the last version of every raced word
      foreach (cells[i])
        for (bank = 0; bank < 2; bank++)
          register_check(shape_address(bank, shape_race_index[cells[i]]),
                         shape_race_value[cells[i]][bank][shape_race_done[cells[i]][bank] % 2], "raced shape word");
    endtask

    // Coefficient words rewritten while the lanes read them

    localparam int HAMMER_BIN = 0;
    localparam int HAMMER_RECORDS = 1500;
    localparam int HAMMER_BUSY = 3;
    localparam int TOGGLE_RECORDS = 600;
    localparam int TOGGLE_WRITES = 5;
    localparam int AFTER_RECORDS = 60;

    // Draw a record of a hammered cell that stays on high gain in the hammered bin with a valid time, under
    // both versions of its word where a version is given
    function logic [105:0] hammer_record(int cell_number, int tap, bit toggled, int unsigned new_word);
      logic [105:0] record;
      result_t outcome[2];
      int unsigned kept;
      int index;
      bit update;
      int next_bin;
      bit good;
      index = coefficient_index(cell_number, 0, HAMMER_BIN);
      kept = planner.coefficient[tap][index];
      for (int attempt = 0; attempt < 20; attempt++) begin
        record = stimulus.record(new_tag(), cell_number, uniform(1200.0, 2400.0), bin_start(HAMMER_BIN) - 0.3 + uniform(-0.1, 0.1));
        good = 1;
        for (int version = 0; version < (toggled ? 2 : 1); version++) begin
          planner.coefficient[tap][index] = version == 0 ? kept : new_word;
          outcome[version] = planner.filter(record, HAMMER_BIN, update, next_bin);
          if (outcome[version].gain || int'(outcome[version].bin) != HAMMER_BIN || !outcome[version].time_valid)
            good = 0;
        end
        planner.coefficient[tap][index] = kept;
        if (good)
          return record;
      end
      fail($sformatf("testbench: no record of cell %0d stays in bin %0d", cell_number, HAMMER_BIN));
      return record;
    endfunction

    // The other version of a word moves a and b by amounts that change most results
    function int unsigned toggled_word(int unsigned word);
      int a;
      int b;
      a = int'($signed(word[31:16]));
      b = int'($signed(word[15:0]));
      a = clamp(a + a / 8 + (a < 0 ? -40 : 40), -32768, 32767);
      b = clamp(b + (b < 0 ? 900 : -900), -32768, 32767);
      return {a[15:0], b[15:0]};
    endfunction

    task test_coefficients();
      logic [105:0] records[$];
      int cells[$];
      int toggled_cell;
      int toggled_lane;
      int index;
      int writes;
      int busy_writes;
      int distinct;
      int base_taken;
      int unsigned new_word;
      logic [13:0] address;
      result_t outcome[2];
      bit update;
      int next_bin;

      // One cell in each lane, all on high gain in one bin, so that every pass of a lane reads the same word of
      // each macro
      for (int lane = 0; lane < lanes; lane++)
        cells.push_back(lane + lanes * $urandom_range(5));
      plan_start();
      plan_settings(4095, 0, 20, 1);
      foreach (cells[i]) begin
        planner.settled[cells[i]] = HAMMER_BIN;
        pedestal_used[cells[i]][0] = 1;
        for (int tap = 0; tap < TAPS; tap++)
          planner.coefficient_touched[tap][coefficient_index(cells[i], 0, HAMMER_BIN)] = 1;
        for (int bank = 0; bank < 2; bank++)
          planner.shape_touched[bank][shape_index(cells[i], 0, HAMMER_BIN)] = 1;
      end
      configure(4095, 0, 20);
      foreach (cells[i])
        register_write(ADDR_SETTLED + 14'(cells[i]), 32'(HAMMER_BIN));
      load_planned("coefficients");
      $display("coefficients: cells %0d, %0d and %0d in bin %0d", cells[0], cells[1], cells[2], HAMMER_BIN);

      for (int tap = 0; tap < TAPS; tap++) begin

        // Write the words that the lanes read with the values they hold, while the lanes read them
        records.delete();
        for (int i = 0; i < HAMMER_RECORDS; i++)
          records.push_back(hammer_record(cells[i % lanes], tap, 0, 0));
        $display("coefficients: macro %0d, its words rewritten with their own values beside %0d records at %0.1f ns",
                 tap, records.size(), $realtime);
        writes = 0;
        busy_writes = 0;
        base_taken = taken_total;
        background_stop = 0;
        fork
          begin
            wait (taken_total > base_taken);
            while (!background_stop) begin
              int lane;
              logic [13:0] hammered;
              bit busy;
              lane = writes % lanes;
              hammered = coefficient_address(tap, coefficient_index(cells[lane], 0, HAMMER_BIN));
              busy = lane_queue[lane].size() >= HAMMER_BUSY;
              register_write(hammered, stimulus.coefficient_image[tap][coefficient_index(cells[lane], 0, HAMMER_BIN)]);
              busy_writes += int'(busy && lane_queue[lane].size() >= HAMMER_BUSY);
              writes++;
            end
          end
        join_none
        foreach (records[i])
          send(records[i]);
        wait_offered("coefficient hammer");
        wait (outstanding < HAMMER_BUSY * lanes);
        background_stop = 1;
        wait_registers_idle();
        drain("coefficient hammer");
        $display("coefficients: macro %0d, %0d writes of words in use, %0d of them while the lane of the word was busy",
                 tap, writes, busy_writes);
        if (busy_writes < 20)
          fail($sformatf("coefficients: only %0d writes to macro %0d met a busy lane", busy_writes, tap));

        // Toggle the word of one cell to a new value and back, ending on the new value
        toggled_lane = tap % lanes;
        toggled_cell = cells[toggled_lane];
        index = coefficient_index(toggled_cell, 0, HAMMER_BIN);
        address = coefficient_address(tap, index);
        new_word = toggled_word(stimulus.coefficient_image[tap][index]);
        records.delete();
        distinct = 0;
        for (int i = 0; i < TOGGLE_RECORDS + AFTER_RECORDS; i++) begin
          records.push_back(hammer_record(cells[i % lanes], tap, cells[i % lanes] == toggled_cell, new_word));
          if (cells[i % lanes] == toggled_cell) begin
            outcome[0] = planner.filter(records[$], HAMMER_BIN, update, next_bin);
            planner.coefficient[tap][index] = new_word;
            outcome[1] = planner.filter(records[$], HAMMER_BIN, update, next_bin);
            planner.coefficient[tap][index] = stimulus.coefficient_image[tap][index];
            distinct += int'(outcome[0] != outcome[1]);
          end
        end
        if (distinct < (TOGGLE_RECORDS + AFTER_RECORDS) / lanes / 2)
          fail($sformatf("testbench: the new word of cell %0d changes only %0d results", toggled_cell, distinct));
        $display("coefficients: macro %0d, word of cell %0d toggled beside traffic at %0.1f ns", tap, toggled_cell, $realtime);
        coefficient_race_tap[toggled_cell] = tap;
        coefficient_race_index[toggled_cell] = index;
        coefficient_race_value[toggled_cell][0] = stimulus.coefficient_image[tap][index];
        coefficient_race_value[toggled_cell][1] = new_word;
        coefficient_race_started[toggled_cell] = 0;
        coefficient_race_done[toggled_cell] = 0;
        coefficient_race_seen[toggled_cell] = 0;
        coefficient_race_steps = 0;
        coefficient_racing[toggled_cell] = 1;
        base_taken = taken_total;
        coefficient_toggling = 1;
        fork
          begin
            wait (taken_total > base_taken);
            while (coefficient_race_done[toggled_cell] < TOGGLE_WRITES && lane_queue[toggled_lane].size() >= HAMMER_BUSY) begin
              int version;
              logic [31:0] word;
              logic [31:0] read_data;
              bit during_core_reset;
              version = ++coefficient_race_started[toggled_cell];
              word = coefficient_race_value[toggled_cell][version % 2];
              register_access(1, address, word, read_data, during_core_reset);
              model.write_register(address, word);
              coefficient_race_done[toggled_cell] = version;
              check_model_register(address, "coefficient word toggled beside traffic");
            end
            coefficient_toggling = 0;
          end
        join_none
        for (int i = 0; i < TOGGLE_RECORDS; i++)
          send(records[i]);
        wait_offered("coefficient toggle");
        wait (!coefficient_toggling);
        drain("coefficient toggle");
        coefficient_racing[toggled_cell] = 0;
        $display("coefficients: macro %0d, %0d writes of a new word beside %0d records, %0d version steps seen in the results",
                 tap, coefficient_race_done[toggled_cell], TOGGLE_RECORDS, coefficient_race_steps);
        if (coefficient_race_done[toggled_cell] != TOGGLE_WRITES)
          fail($sformatf("coefficients: only %0d of %0d toggles of macro %0d were written while its lane was busy",
                         coefficient_race_done[toggled_cell], TOGGLE_WRITES, tap));
        if (coefficient_race_steps == 0)
          fail($sformatf("coefficients: no result saw a rewritten word of macro %0d", tap));

        // Every later result uses the new word exactly, then the old word goes back in
        for (int i = TOGGLE_RECORDS; i < records.size(); i++)
          send(records[i]);
        drain("after the coefficient toggle");
        register_check(address, new_word, "new coefficient word after the traffic");
        register_write(address, stimulus.coefficient_image[tap][index]);
        foreach (cells[i])
          check_model_register(coefficient_address(tap, coefficient_index(cells[i], 0, HAMMER_BIN)), "hammered coefficient word");
      end
      check_counters("coefficients");
      check_settled("coefficients", 0, CELLS - 1);
    endtask

    // Coefficient words written and read back beside whole events, on every lane and tap

    localparam logic [13:0] PROBE_ADDRESS = 14'h0357;
    localparam logic [31:0] PROBE_WORD = 32'hfe57_2c66;
    localparam int TRAFFIC_WRITES = 300;
    localparam int TRAFFIC_READS = 64;
    localparam int TRAFFIC_BEHIND = 6;
    localparam int TRAFFIC_MINIMUM = 65535;

    // Macro whose word of each cell is rewritten, so that the cells of every lane cover every macro
    function int traffic_tap(int cell_number);
      return (cell_number / lanes) % TAPS;
    endfunction

    // One event in cell order that stays on high gain in bin 0 under both versions of each raced word
    function void make_traffic_event(ref logic [105:0] records[$], input int tag);
      logic [105:0] record;
      result_t outcome;
      int tap;
      int index;
      int highest;
      bit update;
      int next_bin;
      bit good;
      for (int cell_number = 0; cell_number < CELLS; cell_number++) begin
        tap = traffic_tap(cell_number);
        index = coefficient_index(cell_number, 0, 0);
        for (int attempt = 0; attempt < 20; attempt++) begin
          record = stimulus.record(tag, cell_number, uniform(200.0, 2400.0), bin_start(0) + uniform(-0.1, 0.1));
          highest = 0;
          for (int i = 0; i < 4; i++)
            highest = int'(record[12*i +: 12]) > highest ? int'(record[12*i +: 12]) : highest;
          good = highest <= 4094;
          for (int version = 0; version < 2; version++) begin
            planner.coefficient[tap][index] = coefficient_race_value[cell_number][version];
            outcome = planner.filter(record, 0, update, next_bin);
            if (outcome.gain || outcome.bin != 3'd0 || outcome.time_valid || update)
              good = 0;
          end
          planner.coefficient[tap][index] = coefficient_race_value[cell_number][0];
          if (good)
            break;
        end
        if (!good)
          fail($sformatf("testbench: no record of cell %0d stays on high gain in bin 0", cell_number));
        records.push_back(record);
      end
    endfunction

    // Cell of a record that the link took a few records ago
    function int cell_behind_link();
      return serial_cell[next_serial - 2 - $urandom_range(TRAFFIC_BEHIND - 2)];
    endfunction

    // Rewrite the raced word of a cell with its next version
    task write_raced(int cell_number);
      int version;
      logic [13:0] address;
      logic [31:0] word;
      logic [31:0] read_data;
      bit during_core_reset;
      address = coefficient_address(coefficient_race_tap[cell_number], coefficient_race_index[cell_number]);
      version = ++coefficient_race_started[cell_number];
      word = coefficient_race_value[cell_number][version % 2];
      register_access(1, address, word, read_data, during_core_reset);
      model.write_register(address, word);
      coefficient_race_done[cell_number] = version;
    endtask

    task test_coefficient_traffic();
      logic [105:0] records[$];
      logic [13:0] idle_words[$];
      logic [13:0] address;
      int cell_number;
      int tap;
      int lane;
      int index;
      int base_taken;
      int written[MAX_LANES][TAPS];
      int at_head;
      int rewrites;

      // Write and read back with the block idle, one word of each lane in each macro
      $display("coefficient_traffic: %0d lanes, words written and read back with the block idle at %0.1f ns", lanes, $realtime);
      register_write(PROBE_ADDRESS, PROBE_WORD);
      register_check(PROBE_ADDRESS, PROBE_WORD, "coefficient_traffic: word read back with the block idle");
      for (int slot = 0; slot < TAPS * lanes; slot++) begin
        cell_number = slot % lanes + lanes * $urandom_range((CELLS - 1 - slot % lanes) / lanes);
        index = coefficient_index(cell_number, $urandom_range(1), $urandom_range(7, 1));
        address = coefficient_address(slot / lanes, index);
        if (address == PROBE_ADDRESS)
          address = coefficient_address(slot / lanes, index ^ 1);
        idle_words.push_back(address);
        register_write(address, $urandom);
      end
      foreach (idle_words[i])
        check_model_register(idle_words[i], "coefficient_traffic: word read back with the block idle");
      check_model_register(PROBE_ADDRESS, "coefficient_traffic: word read back after other writes");

      // High gain and bin 0 for every record, so that every pass reads the words at index 16c
      for (cell_number = 0; cell_number < CELLS; cell_number++) begin
        tap = traffic_tap(cell_number);
        index = coefficient_index(cell_number, 0, 0);
        coefficient_race_tap[cell_number] = tap;
        coefficient_race_index[cell_number] = index;
        coefficient_race_value[cell_number][0] = stimulus.coefficient_image[tap][index];
        coefficient_race_value[cell_number][1] = toggled_word(stimulus.coefficient_image[tap][index]);
        coefficient_race_started[cell_number] = 0;
        coefficient_race_done[cell_number] = 0;
        coefficient_race_seen[cell_number] = 0;
      end
      plan_start();
      plan_settings(4095, 4, TRAFFIC_MINIMUM, 1);
      for (cell_number = 0; cell_number < CELLS; cell_number++) begin
        pedestal_used[cell_number][0] = 1;
        for (tap = 0; tap < TAPS; tap++)
          planner.coefficient_touched[tap][coefficient_index(cell_number, 0, 0)] = 1;
        for (int bank = 0; bank < 2; bank++)
          planner.shape_touched[bank][shape_index(cell_number, 0, 0)] = 1;
      end
      configure(4095, 4, TRAFFIC_MINIMUM);
      for (cell_number = 0; cell_number < CELLS; cell_number++)
        register_write(ADDR_SETTLED + 14'(cell_number), 32'd0);
      load_planned("coefficient_traffic");
      coefficient_race_steps = 0;
      for (cell_number = 0; cell_number < CELLS; cell_number++)
        coefficient_racing[cell_number] = 1;

      // Whole events back to back for as long as the accesses last
      $display("coefficient_traffic: events back to back from %0.1f ns", $realtime);
      base_taken = taken_total;
      background_stop = 0;
      fork
        while (!background_stop) begin
          if (offer_queue.size() < CELLS) begin
            records.delete();
            make_traffic_event(records, new_tag());
            foreach (records[i])
              send(records[i]);
          end
          @(posedge clk_sample);
        end
      join_none
      wait (taken_total > base_taken + CELLS);

      // Rewrite the word of a cell that has just passed the link, one write after another
      $display("coefficient_traffic: %0d writes beside the traffic from %0.1f ns", TRAFFIC_WRITES, $realtime);
      for (int i = 0; i < MAX_LANES * TAPS; i++)
        written[i / TAPS][i % TAPS] = 0;
      at_head = 0;
      for (int write = 0; write < TRAFFIC_WRITES; write++) begin
        cell_number = cell_behind_link();
        lane = model.lane_of(cell_number);
        if (lane_queue[lane].size() > 0 && record_cell(lane_queue[lane][0].record) == cell_number)
          at_head++;
        written[lane][coefficient_race_tap[cell_number]]++;
        write_raced(cell_number);
        if ((write + 1) % 50 == 0)
          $display("coefficient_traffic: %0d writes at %0.1f ns", write + 1, $realtime);
      end
      for (int i = 0; i < lanes * TAPS; i++)
        if (written[i / TAPS][i % TAPS] == 0)
          fail($sformatf("testbench: no write reached a word of lane %0d in macro %0d", i / TAPS, i % TAPS));
      $display("coefficient_traffic: %0d of the writes went to the cell whose result its lane gives next, %0d results so far",
               at_head, taken_total - base_taken);

      // Read words in use back, every other one right after a write of its own
      $display("coefficient_traffic: %0d reads beside the traffic from %0.1f ns", TRAFFIC_READS, $realtime);
      for (int read = 0; read < TRAFFIC_READS; read++) begin
        cell_number = cell_behind_link();
        if (read % 2 == 1)
          write_raced(cell_number);
        check_model_register(coefficient_address(coefficient_race_tap[cell_number], coefficient_race_index[cell_number]),
                             "coefficient_traffic: word read back beside the traffic");
      end

      // Stop the traffic and check every word at rest
      background_stop = 1;
      wait_offered("coefficient_traffic");
      drain("coefficient_traffic");
      for (cell_number = 0; cell_number < CELLS; cell_number++)
        coefficient_racing[cell_number] = 0;
      rewrites = 0;
      for (cell_number = 0; cell_number < CELLS; cell_number++)
        rewrites += coefficient_race_done[cell_number];
      $display("coefficient_traffic: %0d rewrites beside %0d results, %0d version steps seen in the results",
               rewrites, taken_total - base_taken, coefficient_race_steps);
      if (coefficient_race_steps < rewrites / 2)
        fail($sformatf("coefficient_traffic: the results saw only %0d of %0d rewrites", coefficient_race_steps, rewrites));
      for (cell_number = 0; cell_number < CELLS; cell_number++)
        check_model_register(coefficient_address(coefficient_race_tap[cell_number], coefficient_race_index[cell_number]),
                             "coefficient_traffic: rewritten word after the traffic");
      foreach (idle_words[i])
        check_model_register(idle_words[i], "coefficient_traffic: word written at idle, after the traffic");
      check_model_register(PROBE_ADDRESS, "coefficient_traffic: word written at idle, after the traffic");
      check_counters("coefficient_traffic");
      check_settled("coefficient_traffic", 0, CELLS - 1);
    endtask

    // Core resets stepped across bank writes (review item T13)

    localparam int BANK_RESET_FINE = 150;
    localparam int BANK_RESET_COARSE = 12;

    task test_bank_reset();
      logic [13:0] bank_words[$];
      logic [13:0] targets[$];
      logic [13:0] address;
      logic [31:0] data;
      logic [31:0] read_data;
      bit during_core_reset;
      int trials;
      int acknowledged_in_reset;
      int indices[3];
      real offset;

      // Write the word with every index bit set, the word with only the top one, and a random one, in every macro
      indices = '{BANK_WORDS - 1, BANK_WORDS / 2, $urandom_range(BANK_WORDS - 1)};
      foreach (indices[i])
        for (int tap = 0; tap < TAPS; tap++)
          targets.push_back(coefficient_address(tap, indices[i]));

      // Learn the last macro, and in the others the written words and the words one index bit away from them
      $display("bank_reset: reading the coefficient words at %0.1f ns", $realtime);
      for (int index = 0; index < BANK_WORDS; index++)
        bank_words.push_back(coefficient_address(TAPS - 1, index));
      for (int tap = 0; tap < TAPS - 1; tap++)
        foreach (indices[i]) begin
          bank_words.push_back(coefficient_address(tap, indices[i]));
          for (int bit_index = 0; (1 << bit_index) < BANK_WORDS; bit_index++)
            bank_words.push_back(coefficient_address(tap, indices[i] ^ (1 << bit_index)));
        end
      foreach (bank_words[i]) begin
        register_read(bank_words[i], data);
        model.write_register(bank_words[i], data);
      end

      // Step the reset finely over the first part of the access, where the core performs it, then coarsely
      trials = BANK_RESET_FINE + BANK_RESET_COARSE;
      acknowledged_in_reset = 0;
      for (int trial = 0; trial < trials; trial++) begin
        if (trial % 40 == 0)
          $display("bank_reset: trial %0d of %0d at %0.1f ns", trial, trials, $realtime);
        address = targets[trial % targets.size()];
        data = {16'(trial), 16'($urandom)};
        if (trial < BANK_RESET_FINE)
          offset = real'(trial) * 2.1 + uniform(0.0, 0.6);
        else
          offset = 315.0 + real'(trial - BANK_RESET_FINE) * 55.0 + uniform(0.0, 5.0);
        fork
          register_access(1, address, data, read_data, during_core_reset);
          begin
            @(posedge rp_req);
            #(offset);
            pulse_resets(0, 1, 0, 0.0, CORE_RESET_NS + uniform(0.0, 40.0), 0.0);
          end
        join
        model.write_register(address, data);
        acknowledged_in_reset += int'(during_core_reset);

        // A write cut by the reset is repeated, so the new word must be there
        register_check(address, data, $sformatf("bank word with a core reset %0.1f ns into its write", offset));
      end
      $display("bank_reset: %0d of %0d writes acknowledged in the core reset", acknowledged_in_reset, trials);

      // No other word may have changed
      $display("bank_reset: comparing the words at %0.1f ns", $realtime);
      foreach (bank_words[i])
        check_model_register(bank_words[i], "bank word beside writes cut by core resets");
    endtask

    // Full-range arithmetic and close shape matches

    // Cells 0 to 5 hold random words. Cells 6 to 11 filter on one anchor tap, with shapes that the samples
    // are made to follow. The other cells send samples at their pedestal, which leave them in bin 0, so that
    // every event holds all 32 cells in order. A cell that comes back sooner can read its settled bin before
    // its previous record has updated it.
    localparam int ARITHMETIC_CELLS = 12;
    localparam int RANDOM_CELLS = 6;
    localparam int ARITHMETIC_BATCHES = 8;
    localparam int BATCH_EVENTS = 20;

    int anchor_tap[CELLS][2];
    int batch_clip[$];
    int batch_width[$];
    int batch_minimum[$];
    int batch_bins[$];
    logic [105:0] arithmetic_records[$];

    function int random_between(int low, int high);
      return low + int'($urandom_range(high - low));
    endfunction

    // Draw a signed 16-bit value, with both end values more often than chance
    function int random_word();
      case ($urandom_range(15))
        0: return -32768;
        1: return 32767;
        default: return int'($signed(16'($urandom)));
      endcase
    endfunction

    // Small spreads keep the first amplitude near the minimum and the scaled time near the odd multiples of SA1
    function int random_spread();
      int spreads[9];
      spreads = '{1, 2, 4, 8, 16, 64, 256, 1024, 4095};
      return spreads[$urandom_range(8)];
    endfunction

    function int random_width();
      return $urandom_range(2) == 0 ? int'($urandom_range(15)) : int'($urandom_range(3));
    endfunction

    // A high minimum leaves few first amplitudes that select a bin, so it is drawn for one batch in four
    function int random_minimum();
      case ($urandom_range(7))
        0: return random_between(9, 16383);
        1: return random_between(16384, 65535);
        default: return random_between(1, 8);
      endcase
    endfunction

    function void randomize_cell(int cell_number);
      int a[4];
      int b[4];
      int shape_sample[4];
      for (int gain = 0; gain < 2; gain++)
        for (int bin = 0; bin < 8; bin++) begin
          for (int tap = 0; tap < 4; tap++) begin
            a[tap] = random_word();
            b[tap] = random_word();
            shape_sample[tap] = random_word();
          end
          stimulus.set_filter(cell_number, gain, bin, a, b);
          stimulus.set_shape(cell_number, gain, bin, shape_sample);
        end
    endfunction

    // The anchor shape sample is set near 2^26 / a, so that floor(A*g / 2^14) gives back the anchor sample
    function void match_cell(int cell_number);
      int a[4];
      int b[4];
      int shape_sample[4];
      int anchor;
      int weight;
      int reach;
      for (int gain = 0; gain < 2; gain++) begin
        anchor = $urandom_range(3);
        anchor_tap[cell_number][gain] = anchor;
        for (int bin = 0; bin < 8; bin++) begin
          weight = random_between(2100, 32767) * ($urandom_range(1) == 1 ? -1 : 1);
          reach = $urandom_range(2) == 0 ? 32767 : ($urandom_range(1) == 1 ? 8192 : 2048);
          for (int tap = 0; tap < 4; tap++) begin
            a[tap] = 0;
            b[tap] = 0;
            shape_sample[tap] = random_between(-reach, reach);
          end
          a[anchor] = weight;
          b[anchor] = random_word();
          shape_sample[anchor] = clamp((1 << 26) / weight + random_between(-24, 24), -32768, 32767);
          stimulus.set_filter(cell_number, gain, bin, a, b);
          stimulus.set_shape(cell_number, gain, bin, shape_sample);
        end
      end
    endfunction

    function int shape_of(int cell_number, int gain, int bin, int tap);
      int unsigned word;
      word = stimulus.shape_image[tap / 2][shape_index(cell_number, gain, bin)];
      return tap % 2 == 1 ? int'($signed(word[31:16])) : int'($signed(word[15:0]));
    endfunction

    // Put the differences x on the given gain, or return 0 when a sample leaves its range
    function bit arithmetic_record(int tag, int cell_number, int gain, int x[4], int clip, output logic [105:0] record);
      int chosen[4];
      int other[4];
      for (int i = 0; i < 4; i++) begin
        chosen[i] = planner.pedestal[cell_number][gain] + x[i];
        if (chosen[i] < 0 || chosen[i] > 4095 || (gain == 0 && chosen[i] >= clip))
          return 0;
        other[i] = $urandom_range(4095);
      end
      if (gain == 0)
        record = make_record(tag, cell_number, chosen, other);
      else begin
        other[$urandom_range(3)] = random_between(clip, 4095);
        record = make_record(tag, cell_number, other, chosen);
      end
      return 1;
    endfunction

    // Keep the high gain, whose words are enough for the sums, to save loading time
    function logic [105:0] random_arithmetic_record(int tag, int cell_number, int clip);
      logic [105:0] record;
      int spread;
      int pedestal;
      int x[4];
      spread = random_spread();
      pedestal = planner.pedestal[cell_number][0];
      for (int i = 0; i < 4; i++)
        x[i] = clamp(pedestal + random_between(-spread, spread), 0, clip - 1) - pedestal;
      void'(arithmetic_record(tag, cell_number, 0, x, clip, record));
      return record;
    endfunction

    function void coefficients_of(int cell_number, int bin, output longint a[4], output longint b[4]);
      int unsigned word;
      for (int tap = 0; tap < TAPS; tap++) begin
        word = stimulus.coefficient_image[tap][coefficient_index(cell_number, 0, bin)];
        a[tap] = longint'($signed(word[31:16]));
        b[tap] = longint'($signed(word[15:0]));
      end
    endfunction

    // Draw three high-gain samples and solve for the fourth, so that the weighted sum of the differences
    // lands within the tolerance of the target and SA1 reaches its floor
    function bit boundary_samples(int cell_number, longint a[4], longint weight[4], longint target, longint tolerance,
                                  longint sum_floor, int clip, output int x[4]);
      int low;
      int high;
      int spread;
      int solved;
      longint rest;
      longint value;
      longint sum_a;

      low = -planner.pedestal[cell_number][0];
      high = clip - 1 - planner.pedestal[cell_number][0];
      solved = 0;
      for (int tap = 1; tap < 4; tap++)
        if ((weight[tap] < 0 ? -weight[tap] : weight[tap]) > (weight[solved] < 0 ? -weight[solved] : weight[solved]))
          solved = tap;
      if (weight[solved] == 0)
        return 0;
      for (int attempt = 0; attempt < 200; attempt++) begin
        spread = random_spread();
        rest = target;
        for (int tap = 0; tap < 4; tap++)
          if (tap != solved) begin
            x[tap] = clamp(random_between(-spread, spread), low, high);
            rest -= weight[tap] * longint'(x[tap]);
          end
        value = rest / weight[solved];
        if (value < longint'(low) || value > longint'(high))
          continue;
        x[solved] = int'(value);
        rest -= weight[solved] * value;
        sum_a = 0;
        for (int tap = 0; tap < 4; tap++)
          sum_a += a[tap] * longint'(x[tap]);
        if ((rest < 0 ? -rest : rest) <= tolerance && sum_a >= sum_floor)
          return 1;
      end
      return 0;
    endfunction

    // Aim U near an odd multiple of SA1 that decides the next bin from the settled one
    function logic [105:0] bin_boundary_record(int tag, int cell_number, int clip);
      logic [105:0] record;
      longint a[4];
      longint b[4];
      longint weight[4];
      longint scale;
      int bin;
      int sign;
      int multiple;
      int reach;
      int x[4];

      // Draw the multiple evenly, then take a direction whose decision it is
      bin = planner.settled[cell_number];
      multiple = random_between(1, 7);
      if (multiple <= 7 - bin && multiple <= bin)
        sign = $urandom_range(1) == 1 ? -1 : 1;
      else if (multiple <= 7 - bin)
        sign = 1;
      else if (multiple <= bin)
        sign = -1;
      else begin
        sign = bin >= 4 ? -1 : 1;
        multiple = random_between(1, bin >= 4 ? bin : 7 - bin);
      end
      multiple = 2 * multiple - 1;
      scale = longint'(1) << planner.width;
      coefficients_of(cell_number, bin, a, b);
      for (int tap = 0; tap < 4; tap++)
        weight[tap] = 2 * b[tap] - longint'(sign * multiple) * scale * a[tap];
      reach = 1 << random_between(10, 16);
      if (!boundary_samples(cell_number, a, weight, longint'(sign * random_between(-reach, reach)) * scale, scale * (reach / 2),
                            4096 * longint'(planner.minimum), clip, x))
        return random_arithmetic_record(tag, cell_number, clip);
      void'(arithmetic_record(tag, cell_number, 0, x, clip, record));
      return record;
    endfunction

    // Aim A1 within 16 of the minimum amplitude
    function logic [105:0] minimum_boundary_record(int tag, int cell_number, int clip);
      logic [105:0] record;
      longint a[4];
      longint b[4];
      int x[4];

      coefficients_of(cell_number, planner.settled[cell_number], a, b);
      if (!boundary_samples(cell_number, a, a, 4096 * longint'(planner.minimum + random_between(-16, 16)), 4096 * 4,
                            -(longint'(1) << 40), clip, x))
        return random_arithmetic_record(tag, cell_number, clip);
      void'(arithmetic_record(tag, cell_number, 0, x, clip, record));
      return record;
    endfunction

    // Draw the anchor sample, then set the other samples on the shape of the bin and amplitude that it gives.
    // A draw whose samples leave their range or whose quality reaches 65535 is repeated.
    function logic [105:0] matched_record(int tag, int cell_number, int clip, output bit matched);
      logic [105:0] record;
      result_t planned;
      bit update;
      int next_bin;
      int gain;
      int anchor;
      int spread;
      int x[4];
      longint amplitude;

      matched = 0;
      gain = $urandom_range(1);
      anchor = anchor_tap[cell_number][gain];
      for (int attempt = 0; attempt < 40; attempt++) begin
        spread = $urandom_range(3) == 0 ? 400 : 4095;
        x = '{0, 0, 0, 0};
        x[anchor] = random_between(-spread, spread);
        if (!arithmetic_record(tag, cell_number, gain, x, clip, record))
          continue;
        planned = planner.filter(record, planner.settled[cell_number], update, next_bin);
        amplitude = longint'($signed(planned.amplitude));
        for (int tap = 0; tap < 4; tap++)
          if (tap != anchor)
            x[tap] = int'((amplitude * longint'(shape_of(cell_number, gain, next_bin, tap))) >>> 14) + random_between(-3, 3);
        if (!arithmetic_record(tag, cell_number, gain, x, clip, record))
          continue;
        planned = planner.filter(record, planner.settled[cell_number], update, next_bin);
        if (planned.quality != 16'hffff) begin
          matched = 1;
          return record;
        end
      end
      return random_arithmetic_record(tag, cell_number, clip);
    endfunction

    task run_arithmetic_batch(int batch);
      int first;
      first = batch * BATCH_EVENTS * CELLS;
      $display("arithmetic: batch %0d of %0d (clip %0d, bin width %0d, minimum %0d) at %0.1f ns", batch + 1,
               ARITHMETIC_BATCHES, batch_clip[batch], batch_width[batch], batch_minimum[batch], $realtime);
      configure(batch_clip[batch], batch_width[batch], batch_minimum[batch]);
      for (int cell_number = 0; cell_number < ARITHMETIC_CELLS; cell_number++)
        register_write(ADDR_SETTLED + 14'(cell_number), 32'(batch_bins[batch * ARITHMETIC_CELLS + cell_number]));
      for (int i = first; i < first + BATCH_EVENTS * CELLS; i++)
        send(arithmetic_records[i]);
      drain("arithmetic batch");
    endtask

    task test_arithmetic();
      logic [105:0] one[$];
      logic [105:0] record;
      bit matched;
      int matched_count;
      int valid_count;
      int saturated_count;
      int clip;
      int tag;

      // Fill the cells and their pedestals
      for (int cell_number = 0; cell_number < CELLS; cell_number++) begin
        if (cell_number < RANDOM_CELLS)
          randomize_cell(cell_number);
        else if (cell_number < ARITHMETIC_CELLS)
          match_cell(cell_number);
        for (int gain = 0; gain < 2; gain++)
          if (cell_number < RANDOM_CELLS)
            stimulus.pedestal_image[cell_number][gain] = $urandom_range(2047);
          else if (cell_number < ARITHMETIC_CELLS)
            stimulus.pedestal_image[cell_number][gain] = random_between(1024, 3072);
          else
            stimulus.pedestal_image[cell_number][gain] = 0;
      end

      // Plan every batch, so that only the words read are loaded
      plan_start();
      matched_count = 0;
      valid_count = 0;
      saturated_count = 0;
      for (int batch = 0; batch < ARITHMETIC_BATCHES; batch++) begin
        clip = random_between(2048, 4095);
        batch_clip.push_back(clip);
        batch_width.push_back(random_width());
        batch_minimum.push_back(random_minimum());
        plan_settings(clip, batch_width[batch], batch_minimum[batch], 1);
        for (int cell_number = 0; cell_number < ARITHMETIC_CELLS; cell_number++) begin
          batch_bins.push_back($urandom_range(7));
          planner.settled[cell_number] = batch_bins[$];
        end
        for (int i = 0; i < BATCH_EVENTS * CELLS; i++) begin
          if (i % CELLS == 0)
            tag = new_tag();
          if (i % CELLS < RANDOM_CELLS) begin
            case ($urandom_range(3))
              0: record = random_arithmetic_record(tag, i % CELLS, clip);
              1: record = minimum_boundary_record(tag, i % CELLS, clip);
              default: record = bin_boundary_record(tag, i % CELLS, clip);
            endcase
          end
          else if (i % CELLS < ARITHMETIC_CELLS) begin
            record = matched_record(tag, i % CELLS, clip, matched);
            matched_count += int'(matched);
          end
          else
            record = level_record(tag, i % CELLS, 0, 0);
          one.delete();
          one.push_back(record);
          plan_records(one);
          valid_count += int'(last_planned.time_valid);
          saturated_count += int'(last_planned.saturated);
          arithmetic_records.push_back(record);
        end
      end
      $display("arithmetic: %0d records planned, %0d valid times, %0d saturated amplitudes, %0d of %0d shape matches below quality 65535",
               arithmetic_records.size(), valid_count, saturated_count, matched_count,
               ARITHMETIC_BATCHES * BATCH_EVENTS * (ARITHMETIC_CELLS - RANDOM_CELLS));
      load_planned("arithmetic");

      for (int batch = 0; batch < ARITHMETIC_BATCHES; batch++)
        run_arithmetic_batch(batch);
      check_counters("arithmetic");
      check_settled("arithmetic", 0, ARITHMETIC_CELLS - 1);
    endtask

    task run_test();
      case (test_name)
        "workload": test_workload();
        "idle": test_idle();
        "reset_traffic": begin
          test_reset_traffic();
          if ($value$plusargs("second_seed=%d", seed)) begin
            $display("reset_traffic: again with seed %0d", seed);
            void'($urandom(seed));
            test_reset_traffic();
          end
        end
        "reset_minimum": test_reset_minimum();
        "backpressure": test_backpressure();
        "corners": test_corners();
        "settled": test_settled();
        "registers": test_registers();
        "arithmetic": test_arithmetic();
        "bank_reset": test_bank_reset();
        "coefficients": test_coefficients();
        "coefficient_traffic": test_coefficient_traffic();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    endtask

  endclass

  test_sequence tests;

  // Main sequence

  real watchdog_ns;
  int requested_lanes;

  initial begin
    failed = 0;
    failures = 0;
    checks_enabled = 0;
    clk_core = 0;
    clk_sample = 0;
    clk_reg = 0;
    rst_core_n = 1;
    rst_sample_n = 1;
    rst_reg_n = 1;
    tb_valid = 0;
    tb_data = '0;
    res_ready = 0;
    rp_req = 0;
    rp_write = 0;
    rp_addr = '0;
    rp_wdata = '0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = '0;
    offer_active = 0;
    offer_accepted = 0;
    valid_gap_percent = 0;
    ready_percent = 100;
    ready_low_cycles = 0;
    result_waiting = 0;
    result_held = '0;
    register_accesses = 0;
    requests_issued = 0;
    requests_done = 0;
    drain_requests = 0;
    drains_done = 0;
    next_serial = 1;
    group_count = 0;
    outstanding = 0;
    accepted_total = 0;
    lost_total = 0;
    taken_total = 0;
    taken_since_core_reset = 0;
    last_result_cycle = 0;
    earlier_bin_taken = 0;
    later_bin_taken = 0;
    core_cycle = 0;
    core_fall_sample_edges = 0;
    core_fall_reg_edges = 0;
    sample_rise_edges = 1000;
    core_rise_sample_edges = 1000;
    core_rise_reg_edges = 1000;
    previous_ack = 0;
    previous_req = 0;
    previous_write = 0;
    previous_rdata = '0;
    reg_reset_seen = 0;
    reg_edges = 0;
    request_edge = 0;
    ack_edge = 0;
    reg_release_edge = 0;
    last_core_edge = 0.0;
    last_sample_edge = 0.0;
    last_reg_edge = 0.0;
    for (int cell_number = 0; cell_number < CELLS; cell_number++) begin
      alternative_bin[cell_number] = -1;
      alternative_used[cell_number] = 0;
      shape_racing[cell_number] = 0;
      coefficient_racing[cell_number] = 0;
    end
    shape_race_steps = 0;
    coefficient_race_steps = 0;
    for (int i = 0; i < 32; i++)
      tag_results[i] = 0;

    // Arguments
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    keep_going = $test$plusargs("keep_going");
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 13.333;
    void'($urandom(seed));
    lanes = LANES;
    model = new(lanes);
    stimulus = new();
    $display("test %s, seed %0d, %0d lanes, clk_core period %0.3f ns", test_name, seed, lanes, core_period);

    // Stop when the model, the block or the run disagree on the lane count
    if (lanes < 1 || lanes > MAX_LANES)
      fail($sformatf("testbench built with LANES=%0d, the model covers 1 to %0d lanes", lanes, MAX_LANES));
    if (BLOCK_LANES != lanes)
      fail($sformatf("testbench built with LANES=%0d for a block of %0d lanes, BENCH_LANES_OVERRIDE is not defined",
                     lanes, BLOCK_LANES));
    if ($value$plusargs("lanes=%d", requested_lanes) && requested_lanes != lanes)
      fail($sformatf("+lanes=%0d asked for, but the block and the model were built with LANES=%0d", requested_lanes, lanes));

    tests = new();
    tests.check_model();
    fork
      run_clock_core(uniform(0.0, core_period));
      run_clock_sample(uniform(0.0, SAMPLE_PERIOD));
      run_clock_reg(uniform(0.0, REG_PERIOD));
      serve_registers();
      serve_drains();
    join_none
    tests.start_up(test_name == "reset_minimum");
    tests.run_test();
    tests.wait_core(10);
    if (!failed) begin
      $display("%s: %0d records accepted, %0d results checked, %0d records lost, %0d register accesses",
               test_name, accepted_total, taken_total, lost_total, register_accesses);
      if (earlier_bin_taken + later_bin_taken > 0)
        $display("%s: %0d records of a cell still in flight read its settled bin from before an update, %0d from after it",
                 test_name, earlier_bin_taken, later_bin_taken);
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    if (!$value$plusargs("watchdog_ns=%f", watchdog_ns))
      watchdog_ns = 2.0e6;
    #(watchdog_ns);
    fail($sformatf("watchdog: the run did not finish, %0d records to send, %0d results outstanding, %0d register accesses pending",
                   offer_queue.size() + int'(offer_active), outstanding, requests_issued - requests_done));
  end

endmodule
