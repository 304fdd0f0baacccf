// Coolabah-VIQ testbench

`timescale 1ns/1ps

module viq_tb;

  localparam int DEPTH = 40;
  localparam int MAX_OPS = 32768;
  localparam int UOP_CREDITS = 10;
  localparam int CONFIG_CREDITS = 2;

  localparam logic [7:0] PORT_ENABLE = 8'h00;
  localparam logic [7:0] THROTTLE = 8'h01;
  localparam logic [7:0] EVENT_SELECT = 8'h02;
  localparam logic [7:0] COUNTER0 = 8'h04;
  localparam logic [7:0] STATUS = 8'h08;

  localparam int EITHER = 2;
  localparam int NONE = -1;

  localparam int FLUSH_OP = 0;
  localparam int FLUSH_ALL = 1;
  localparam int FLUSH_ENTRY = 2;

  // Clock, reset and run control
  real         period_ns;
  string       test_name;
  string       test_list [$];
  int          current_test;
  int          test_start_cycle;
  int          seed;
  logic        clk;
  logic        clock_running;
  logic        rst_n;
  int          cycle;
  int          max_cycles;
  bit          failed;
  bit          compare_on;
  int          first_reset_cycle;

  // Design inputs
  logic [1:0]   disp_valid;
  logic [127:0] disp_slot0;
  logic [127:0] disp_slot1;
  logic         cmpl0_valid;
  logic [5:0]   cmpl0_entry;
  logic [2:0]   cmpl0_group;
  logic         cmpl1_valid;
  logic [5:0]   cmpl1_entry;
  logic [2:0]   cmpl1_group;
  logic         flush_valid;
  logic         flush_all;
  logic [5:0]   flush_entry;
  logic         scan_en;
  logic [15:0]  scan_in;

  // Design outputs
  wire [1:0]    dut_credit_uop;
  wire          dut_credit_cfg;
  wire          dut_issue0_valid;
  wire [5:0]    dut_issue0_entry;
  wire [2:0]    dut_issue0_group;
  wire [91:0]   dut_issue0_payload;
  wire          dut_issue1_valid;
  wire [5:0]    dut_issue1_entry;
  wire [2:0]    dut_issue1_group;
  wire [91:0]   dut_issue1_payload;
  wire          dut_status_valid;
  wire [63:0]   dut_status_data;
  wire [15:0]   dut_scan_out;

  // Model outputs
  wire [1:0]    model_credit_uop;
  wire          model_credit_cfg;
  wire          model_issue0_valid;
  wire [5:0]    model_issue0_entry;
  wire [2:0]    model_issue0_group;
  wire [91:0]   model_issue0_payload;
  wire          model_issue1_valid;
  wire [5:0]    model_issue1_entry;
  wire [2:0]    model_issue1_group;
  wire [91:0]   model_issue1_payload;
  wire          model_status_valid;
  wire [63:0]   model_status_data;

  viq dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .disp_valid     (disp_valid),
    .disp_slot0     (disp_slot0),
    .disp_slot1     (disp_slot1),
    .credit_uop     (dut_credit_uop),
    .credit_cfg     (dut_credit_cfg),
    .issue0_valid   (dut_issue0_valid),
    .issue0_entry   (dut_issue0_entry),
    .issue0_group   (dut_issue0_group),
    .issue0_payload (dut_issue0_payload),
    .issue1_valid   (dut_issue1_valid),
    .issue1_entry   (dut_issue1_entry),
    .issue1_group   (dut_issue1_group),
    .issue1_payload (dut_issue1_payload),
    .cmpl0_valid    (cmpl0_valid),
    .cmpl0_entry    (cmpl0_entry),
    .cmpl0_group    (cmpl0_group),
    .cmpl1_valid    (cmpl1_valid),
    .cmpl1_entry    (cmpl1_entry),
    .cmpl1_group    (cmpl1_group),
    .flush_valid    (flush_valid),
    .flush_all      (flush_all),
    .flush_entry    (flush_entry),
    .status_valid   (dut_status_valid),
    .status_data    (dut_status_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (dut_scan_out)
  );

  viq_model model (
    .clk            (clk),
    .rst_n          (rst_n),
    .disp_valid     (disp_valid),
    .disp_slot0     (disp_slot0),
    .disp_slot1     (disp_slot1),
    .credit_uop     (model_credit_uop),
    .credit_cfg     (model_credit_cfg),
    .issue0_valid   (model_issue0_valid),
    .issue0_entry   (model_issue0_entry),
    .issue0_group   (model_issue0_group),
    .issue0_payload (model_issue0_payload),
    .issue1_valid   (model_issue1_valid),
    .issue1_entry   (model_issue1_entry),
    .issue1_group   (model_issue1_group),
    .issue1_payload (model_issue1_payload),
    .cmpl0_valid    (cmpl0_valid),
    .cmpl0_entry    (cmpl0_entry),
    .cmpl0_group    (cmpl0_group),
    .cmpl1_valid    (cmpl1_valid),
    .cmpl1_entry    (cmpl1_entry),
    .cmpl1_group    (cmpl1_group),
    .flush_valid    (flush_valid),
    .flush_all      (flush_all),
    .flush_entry    (flush_entry),
    .status_valid   (model_status_valid),
    .status_data    (model_status_data)
  );

  // Records of the rename and lane models
  typedef struct {
    bit          write;
    logic [7:0]  address;
    logic [63:0] data;
  } config_request_t;

  typedef struct {
    bit              is_config;
    int              id;
    bit              accept;
    config_request_t request;
  } forced_t;

  typedef struct {
    int id;
    int entry;
    int group;
    int due;
  } completion_t;

  typedef struct {
    int port;
    int entry;
    int group;
    int delay;
  } inject_t;

  // Rename state
  int              uop_credits;
  int              config_credits;
  int              uop_queue [$];
  config_request_t config_queue [$];
  forced_t         force_queue [$];
  int              force_wait_op;
  int              send_limit;
  bit              config_first;
  bit              random_slot_order;
  bit              generate_ops;
  bit              junk_idle;
  int              uops_sent_now;
  int              pending_reads;
  int              reads_posted;
  logic [63:0]     reply_log [$];
  int              reply_count;

  // Micro-op generator settings
  int              generator_port_weight [3];
  int              generator_dependent_percent;
  int              generator_source_percent;
  int              generator_wait_all_percent;
  int              generator_store_percent;
  int              generator_whole_percent;
  int              recent_dest [8];
  int              returned_registers [$];

  // Lane state
  completion_t     lane [2][$];
  int              lane_delay_min [2];
  int              lane_delay_max [2];
  int              lane_pace [2];
  int              last_due [2][64];
  inject_t         inject_queue [$];
  int              shadow_op;
  int              shadow_bus;
  int              completions_driven;
  int              issues_seen [2];
  int              register_writers [64][$];
  int              flushed_writer_reuses;

  // Flush requests
  bit              flush_request;
  bit              flush_request_all;
  int              flush_request_op;
  int              flush_request_entry;
  int              flush_at_last_op;
  int              flush_at_last_target;
  int              flush_on_issue_op;
  int              flush_on_issue_group;
  int              flush_on_issue_target;
  bit              flush_random_request;
  int              flushes_driven;
  int              trigger_op;
  int              trigger_group;
  int              trigger_delay;
  int              trigger_kind;
  int              trigger_target;
  int              flush_due_cycle;
  int              flush_due_kind;
  int              flush_due_target;
  bit              send_after_flush;

  // Reset requests
  int              reset_count;
  bit              reset_junk;
  int              last_reset_cycle;

  // Scoreboard of micro-ops
  int              op_limit;
  int              op_port_field [MAX_OPS];
  int              op_dest [MAX_OPS];
  int              op_source [MAX_OPS][4];
  bit              op_wait_all [MAX_OPS];
  bit              op_writes [MAX_OPS];
  bit              op_whole [MAX_OPS];
  logic [127:0]    op_slot [MAX_OPS];
  int              op_sent_cycle [MAX_OPS];
  int              op_order [MAX_OPS];
  bit              op_dead [MAX_OPS];
  bit              op_squashed [MAX_OPS];
  int              op_squash_cycle [MAX_OPS];
  int              op_entry [MAX_OPS];
  int              op_port [MAX_OPS];
  int              op_issued [MAX_OPS];
  int              op_completed [MAX_OPS];
  int              op_issue_cycle [MAX_OPS][8];
  int              op_complete_cycle [MAX_OPS][8];
  int              op_producer [MAX_OPS][4];
  int              op_release [MAX_OPS];
  bit              op_probe [MAX_OPS];
  int              next_id;
  int              first_live_id;
  int              send_order;
  int              last_writer [64];
  int              entry_owner [64];
  int              last_issue_cycle;
  int              wakeup_max;
  int              uops_allocated;

  // Test sequencing
  logic [63:0]     random_state;
  event            drain_start;
  event            drain_end;
  int              drain_limit;
  bit              test_started;
  bit              test_finished;

  // Return the next pseudo-random number
  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int per_mille);
    return int'(random32() % 1000) < per_mille;
  endfunction

  // Stop the run on the first fault
  function automatic void fail(input string message);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
      $finish;
    end
  endfunction

  task automatic phase(input string name);
    $display("PHASE %s at cycle %0d", name, cycle);
  endtask

  // Compare one output with the model
  function automatic void compare(input string name, input logic [127:0] dut_value, input logic [127:0] ref_value);
    if (dut_value !== ref_value)
      fail($sformatf("output %s dut=%0h model=%0h", name, dut_value, ref_value));
  endfunction

  // Record a micro-op for rename to send
  function automatic int add_op(int port, int dest, int vs1 = NONE, int vs2 = NONE, int vm = NONE,
                                int vd_old = NONE, bit wait_all = 0, bit writes = 1, bit whole = 0);
    int id;
    id = next_id;
    next_id++;
    op_port_field[id] = port;
    op_dest[id] = dest;
    op_source[id][0] = vs1;
    op_source[id][1] = vs2;
    op_source[id][2] = vm;
    op_source[id][3] = vd_old;
    op_wait_all[id] = wait_all;
    op_writes[id] = writes;
    op_whole[id] = whole;
    uop_queue.push_back(id);
    return id;
  endfunction

  // Clear every op record before the first cycle
  task automatic clear_op_records();
    for (int id = 0; id < op_limit; id++) begin
      op_slot[id] = '0;
      op_sent_cycle[id] = -1;
      op_order[id] = -1;
      op_dead[id] = 0;
      op_squashed[id] = 0;
      op_squash_cycle[id] = 0;
      op_entry[id] = -1;
      op_port[id] = -1;
      op_issued[id] = 0;
      op_completed[id] = 0;
      op_release[id] = 8;
      op_probe[id] = 0;
      for (int s = 0; s < 4; s++)
        op_producer[id][s] = -1;
    end
  endtask

  // Build the dispatch slot of a recorded op
  function automatic logic [127:0] build_slot(int id);
    logic [127:0] slot;
    slot = '0;
    slot[11:0] = random32();
    slot[19:12] = random32();
    slot[29:20] = random32();
    slot[35:30] = 6'(op_dest[id]);
    slot[41:36] = op_source[id][0] >= 0 ? 6'(op_source[id][0]) : 6'(random32());
    slot[47:42] = op_source[id][1] >= 0 ? 6'(op_source[id][1]) : 6'(random32());
    slot[59:54] = op_source[id][2] >= 0 ? 6'(op_source[id][2]) : 6'(random32());
    slot[53:48] = op_source[id][3] >= 0 ? 6'(op_source[id][3]) : 6'(random32());
    slot[75:60] = 16'(id);
    slot[91:76] = random32();
    slot[92] = op_source[id][0] >= 0;
    slot[93] = op_source[id][1] >= 0;
    slot[94] = op_source[id][2] >= 0;
    slot[95] = op_source[id][3] >= 0;
    slot[97:96] = 2'(op_port_field[id]);
    slot[98] = op_wait_all[id];
    slot[99] = op_writes[id];
    slot[100] = op_whole[id];
    op_slot[id] = slot;
    return slot;
  endfunction

  // Add a random micro-op from the generator settings
  function automatic void add_random_op();
    int port;
    int pick;
    int source [4];
    int dest;
    bit writes;
    bit whole;
    int id;
    pick = random_range(0, generator_port_weight[0] + generator_port_weight[1] + generator_port_weight[2] - 1);
    if (pick < generator_port_weight[0])
      port = 0;
    else if (pick < generator_port_weight[0] + generator_port_weight[1])
      port = 1;
    else
      port = chance(500) ? 2 : 3;
    for (int s = 0; s < 4; s++) begin
      source[s] = NONE;
      if (chance(generator_source_percent * 10))
        source[s] = chance(generator_dependent_percent * 10) ? recent_dest[random_range(0, 7)] : random_range(0, 63);
    end
    writes = !chance(generator_store_percent * 10);
    whole = writes && chance(generator_whole_percent * 10);

    // Give a register taken back from a flushed op to every other new writer
    if (writes && returned_registers.size() > 0 && chance(500))
      dest = returned_registers.pop_front();
    else
      dest = random_range(0, 63);
    if (writes) begin
      for (int k = 7; k > 0; k--)
        recent_dest[k] = recent_dest[k-1];
      recent_dest[0] = dest;
    end
    id = add_op(port, dest, source[0], source[1], source[2], source[3], chance(generator_wait_all_percent * 10),
                writes, whole);
  endfunction

  // Queue configuration packets
  function automatic void config_write(logic [7:0] address, logic [63:0] data);
    config_request_t request;
    request.write = 1;
    request.address = address;
    request.data = data;
    config_queue.push_back(request);
  endfunction

  function automatic void config_read_post(logic [7:0] address);
    config_request_t request;
    request.write = 0;
    request.address = address;
    request.data = '0;
    config_queue.push_back(request);
    reads_posted++;
  endfunction

  function automatic logic [127:0] config_slot(config_request_t request);
    logic [127:0] slot;
    slot = '0;
    slot[127] = 1'b1;
    slot[72] = request.write;
    slot[71:64] = request.address;
    slot[63:0] = request.write ? request.data : 64'(random32());
    return slot;
  endfunction

  // Queue slots that rename sends without a credit
  function automatic void force_op(int id, bit accept);
    forced_t item;
    void'(uop_queue.pop_back());
    item.is_config = 0;
    item.id = id;
    item.accept = accept;
    item.request.write = 0;
    item.request.address = '0;
    item.request.data = '0;
    force_queue.push_back(item);
  endfunction

  function automatic void force_config(bit write, logic [7:0] address, logic [63:0] data, bit accept);
    forced_t item;
    item.is_config = 1;
    item.id = -1;
    item.accept = accept;
    item.request.write = write;
    item.request.address = address;
    item.request.data = data;
    force_queue.push_back(item);
  endfunction

  // Decide whether an op is done with its entry
  function automatic bit op_finished(int id);
    if (op_completed[id] != op_issued[id])
      return 0;
    if (op_issued[id] == 8)
      return 1;
    return op_squashed[id] && cycle > op_squash_cycle[id] + 3;
  endfunction

  // Mark the ops that a flush removes
  function automatic void squash_younger(int named, bit everything);
    for (int id = first_live_id; id < next_id; id++)
      if (op_order[id] >= 0 && !op_dead[id] && !op_squashed[id] && (everything || op_order[id] > op_order[named])) begin
        op_squashed[id] = 1;
        op_squash_cycle[id] = cycle + 1;
        if (op_writes[id] && returned_registers.size() < 16)
          returned_registers.push_back(op_dest[id]);
      end
  endfunction

  // Check that an op may still be named by a flush
  function automatic bit flush_target_ok(int id);
    if (id < first_live_id || id >= next_id || op_dead[id] || op_squashed[id] || op_issued[id] == 0)
      return 0;
    return op_completed[id] < 8 || op_complete_cycle[id][7] == cycle;
  endfunction

  function automatic int pick_flush_target();
    int candidates [$];
    for (int id = first_live_id; id < next_id; id++)
      if (flush_target_ok(id) && op_completed[id] < 7)
        candidates.push_back(id);
    if (candidates.size() == 0)
      return -1;
    return candidates[random_range(0, candidates.size() - 1)];
  endfunction

  // Record a sent micro-op
  task automatic record_send(logic [127:0] slot, bit accepted);
    int id;
    int source [4];
    bit source_valid [4];
    id = int'(slot[75:60]);
    op_sent_cycle[id] = cycle;
    if (!accepted) begin
      op_dead[id] = 1;
      return;
    end
    op_order[id] = send_order;
    send_order++;
    source[0] = int'(slot[41:36]);
    source[1] = int'(slot[47:42]);
    source[2] = int'(slot[59:54]);
    source[3] = int'(slot[53:48]);
    source_valid[0] = slot[92];
    source_valid[1] = slot[93];
    source_valid[2] = slot[94];
    source_valid[3] = slot[95];
    for (int s = 0; s < 4; s++)
      op_producer[id][s] = source_valid[s] ? last_writer[source[s]] : -1;
    if (slot[99]) begin
      last_writer[slot[35:30]] = id;
      note_writer(id, int'(slot[35:30]));
    end
    uops_allocated++;
  endtask

  // Keep the writers of a register that may still write it, and count new writers of a flushed writer's register
  function automatic void note_writer(int id, int register);
    int kept [$];
    bit overlap;
    overlap = 0;
    foreach (register_writers[register][m])
      if (!op_dead[register_writers[register][m]] && !op_finished(register_writers[register][m])) begin
        kept.push_back(register_writers[register][m]);
        if (op_squashed[register_writers[register][m]] && op_issued[register_writers[register][m]] > 0)
          overlap = 1;
      end
    kept.push_back(id);
    register_writers[register] = kept;
    if (overlap)
      flushed_writer_reuses++;
  endfunction

  // Check that a flushed op's late write lands before the write of a new writer of its register
  function automatic void check_write_order(int id, int group);
    int register;
    int younger;
    if (!op_writes[id] || !op_squashed[id])
      return;
    register = op_dest[id];
    foreach (register_writers[register][m]) begin
      younger = register_writers[register][m];
      if (younger != id && !op_dead[younger] && op_order[younger] > op_order[id]
          && op_sent_cycle[younger] >= op_squash_cycle[id] && op_completed[younger] > group)
        fail($sformatf("flushed op %0d wrote group %0d of register %0d after op %0d, a new writer of it, wrote that group",
                       id, group, register, younger));
    end
  endfunction

  // Clear the rename and lane models with the block
  task automatic reset_bench_state();
    uop_credits = 0;
    config_credits = 0;
    uop_queue.delete();
    config_queue.delete();
    force_queue.delete();
    pending_reads = 0;
    reads_posted = reply_count;
    for (int p = 0; p < 2; p++) begin
      lane[p].delete();
      for (int e = 0; e < 64; e++)
        last_due[p][e] = 0;
    end
    inject_queue.delete();
    shadow_op = -1;
    shadow_bus = -1;
    force_wait_op = -1;
    flush_request = 0;
    flush_at_last_op = -1;
    flush_on_issue_op = -1;
    flush_random_request = 0;
    for (int id = first_live_id; id < next_id; id++)
      op_dead[id] = 1;
    first_live_id = next_id;
    for (int r = 0; r < 64; r++)
      last_writer[r] = -1;
    for (int e = 0; e < 64; e++)
      entry_owner[e] = -1;
    for (int r = 0; r < 64; r++)
      register_writers[r].delete();
    returned_registers.delete();
    trigger_op = -1;
    flush_due_cycle = -1;
    send_after_flush = 0;
    uops_allocated = 0;
  endtask

  // Judge one issued group
  task automatic observe_issue(int p, int entry, int group, logic [91:0] payload);
    int id;
    int owner;
    int need;
    int producer;
    int latest;
    bit gated;
    id = int'(payload[75:60]);
    if (id < first_live_id || id >= next_id || op_dead[id] || op_order[id] < 0) begin
      fail($sformatf("port %0d issued entry %0d group %0d of an op that is not in the queue (tag %0d)", p, entry, group, id));
      return;
    end
    if (payload !== op_slot[id][91:0])
      fail($sformatf("port %0d payload %0h differs from op %0d's %0h", p, payload, id, op_slot[id][91:0]));
    if (op_slot[id][97:96] < 2 && int'(op_slot[id][97:96]) != p)
      fail($sformatf("op %0d steered to port %0d issued on port %0d", id, op_slot[id][97:96], p));
    if (op_issued[id] == 0) begin
      owner = entry_owner[entry];
      if (owner >= 0 && owner != id && !op_finished(owner))
        fail($sformatf("op %0d issued from entry %0d that op %0d still holds", id, entry, owner));
      entry_owner[entry] = id;
      op_entry[id] = entry;
      op_port[id] = p;
    end else if (entry != op_entry[id] || p != op_port[id]) begin
      fail($sformatf("op %0d issued from entry %0d port %0d, earlier entry %0d port %0d", id, entry, p, op_entry[id], op_port[id]));
    end
    if (entry_owner[entry] != id)
      fail($sformatf("op %0d issued from entry %0d after the entry passed to op %0d", id, entry, entry_owner[entry]));
    if (group != op_issued[id])
      fail($sformatf("op %0d issued group %0d, expected group %0d", id, group, op_issued[id]));
    if (op_squashed[id] && cycle > op_squash_cycle[id] + 3)
      fail($sformatf("op %0d issued group %0d after its flush in cycle %0d", id, group, op_squash_cycle[id]));

    // Check every producer's completion
    // A whole-result producer has no group written before its group 7 completes
    latest = -1;
    for (int s = 0; s < 4; s++) begin
      producer = op_producer[id][s];
      if (producer < first_live_id || op_dead[producer])
        continue;
      if (op_squashed[producer] && !(op_squashed[id] && op_squash_cycle[id] == op_squash_cycle[producer]))
        continue;
      need = (op_slot[id][98] || op_whole[producer]) ? 7 : group;
      if (op_completed[producer] <= need || op_complete_cycle[producer][need] + 5 > cycle) begin
        fail($sformatf("op %0d group %0d issued before producer op %0d completed group %0d five cycles earlier",
                       id, group, producer, need));
        return;
      end
      if (op_complete_cycle[producer][need] > latest)
        latest = op_complete_cycle[producer][need];
    end

    // Measure the wakeup time of probe ops
    if (op_probe[id] && latest >= 0) begin
      gated = group == 0 ? latest >= op_sent_cycle[id] + 4 : latest >= op_issue_cycle[id][group-1] - 4;
      if (gated && cycle - latest > wakeup_max)
        wakeup_max = cycle - latest;
    end

    op_issue_cycle[id][group] = cycle;
    op_issued[id]++;
    issues_seen[p]++;
    last_issue_cycle = cycle;
    schedule_completion(p, id, entry, group);
  endtask

  // Queue one completion on the issuing port's bus
  task automatic schedule_completion(int p, int id, int entry, int group);
    completion_t item;
    int due;
    due = cycle + random_range(lane_delay_min[p], lane_delay_max[p]);
    if (due < last_due[p][entry] + lane_pace[p])
      due = last_due[p][entry] + lane_pace[p];
    last_due[p][entry] = due;
    item.id = id;
    item.entry = entry;
    item.group = group;
    item.due = due;
    lane[p].push_back(item);
  endtask

  // Compare every output and look at what the design sent
  task automatic check_outputs();
    compare("credit_uop", 128'(dut_credit_uop), 128'(model_credit_uop));
    compare("credit_cfg", 128'(dut_credit_cfg), 128'(model_credit_cfg));
    compare("issue0_valid", 128'(dut_issue0_valid), 128'(model_issue0_valid));
    compare("issue0_entry", 128'(dut_issue0_entry), 128'(model_issue0_entry));
    compare("issue0_group", 128'(dut_issue0_group), 128'(model_issue0_group));
    compare("issue0_payload", 128'(dut_issue0_payload), 128'(model_issue0_payload));
    compare("issue1_valid", 128'(dut_issue1_valid), 128'(model_issue1_valid));
    compare("issue1_entry", 128'(dut_issue1_entry), 128'(model_issue1_entry));
    compare("issue1_group", 128'(dut_issue1_group), 128'(model_issue1_group));
    compare("issue1_payload", 128'(dut_issue1_payload), 128'(model_issue1_payload));
    compare("status_valid", 128'(dut_status_valid), 128'(model_status_valid));
    compare("status_data", 128'(dut_status_data), 128'(model_status_data));
    if (!dut_issue0_valid && (dut_issue0_entry !== '0 || dut_issue0_group !== '0 || dut_issue0_payload !== '0))
      fail("issue0 data is not zero while issue0_valid is low");
    if (!dut_issue1_valid && (dut_issue1_entry !== '0 || dut_issue1_group !== '0 || dut_issue1_payload !== '0))
      fail("issue1 data is not zero while issue1_valid is low");
    if (!dut_status_valid && dut_status_data !== '0)
      fail("status_data is not zero while status_valid is low");
    if (dut_credit_uop === 2'd3)
      fail("credit_uop returned 3 credits in one cycle");
  endtask

  task automatic observe_outputs();
    if (dut_issue0_valid === 1'b1)
      observe_issue(0, int'(dut_issue0_entry), int'(dut_issue0_group), dut_issue0_payload);
    if (dut_issue1_valid === 1'b1)
      observe_issue(1, int'(dut_issue1_entry), int'(dut_issue1_group), dut_issue1_payload);
    if (dut_status_valid === 1'b1) begin
      if (pending_reads == 0)
        fail("a status reply came with no read outstanding");
      pending_reads--;
      reply_log.push_back(dut_status_data);
      reply_count++;
    end
  endtask

  // Drive junk while the block is in reset
  task automatic drive_junk();
    disp_valid = 2'(random32());
    disp_slot0 = {random32(), random32(), random32(), random32()};
    disp_slot1 = {random32(), random32(), random32(), random32()};
    cmpl0_valid = random32() % 2;
    cmpl0_entry = 6'(random32());
    cmpl0_group = 3'(random32());
    cmpl1_valid = random32() % 2;
    cmpl1_entry = 6'(random32());
    cmpl1_group = 3'(random32());
    flush_valid = random32() % 2;
    flush_all = random32() % 2;
    flush_entry = 6'(random32());
  endtask

  task automatic drive_idle();
    disp_valid = '0;
    disp_slot0 = '0;
    disp_slot1 = '0;
    cmpl0_valid = 0;
    cmpl0_entry = '0;
    cmpl0_group = '0;
    cmpl1_valid = 0;
    cmpl1_entry = '0;
    cmpl1_group = '0;
    flush_valid = 0;
    flush_all = 0;
    flush_entry = '0;
  endtask

  // Fill an unused slot, with junk unless the test wants quiet pins
  function automatic logic [127:0] junk_slot();
    if (!junk_idle)
      return '0;
    return {random32(), random32(), random32(), random32()};
  endfunction

  // Send up to two slots from rename
  task automatic drive_rename();
    logic [127:0] slots [2];
    int count;
    bit take_config;
    int id;
    forced_t item;
    config_request_t request;
    logic [127:0] slot;
    count = 0;
    uops_sent_now = 0;
    while (force_queue.size() > 0 && count < 2 && force_wait_op < 0) begin
      item = force_queue.pop_front();
      if (item.is_config) begin
        slot = config_slot(item.request);
        if (item.accept) begin
          config_credits--;
          if (!item.request.write)
            pending_reads++;
        end
      end else begin
        slot = build_slot(item.id);
        record_send(slot, item.accept);
        if (item.accept)
          uop_credits--;
      end
      slots[count] = slot;
      count++;
    end
    while (count < 2 && count < send_limit) begin
      if (generate_ops && uop_queue.size() == 0 && uop_credits > 0 && next_id < MAX_OPS - 4)
        add_random_op();
      take_config = random_slot_order ? chance(500) : config_first;
      if (!(config_queue.size() > 0 && config_credits > 0))
        take_config = 0;
      else if (!(uop_queue.size() > 0 && uop_credits > 0))
        take_config = 1;
      if (take_config) begin
        request = config_queue.pop_front();
        slot = config_slot(request);
        config_credits--;
        if (!request.write)
          pending_reads++;
      end else if (uop_queue.size() > 0 && uop_credits > 0) begin
        id = uop_queue.pop_front();
        slot = build_slot(id);
        uop_credits--;
        record_send(slot, 1);
        uops_sent_now++;
      end else begin
        break;
      end
      slots[count] = slot;
      count++;
    end
    // Send a lone slot on slot 1 now and then, and fill unused slots with junk
    disp_valid = count == 2 ? 2'b11 : count == 1 ? 2'b01 : 2'b00;
    disp_slot0 = count > 0 ? slots[0] : junk_slot();
    disp_slot1 = count > 1 ? slots[1] : junk_slot();
    if (count == 1 && random_slot_order && chance(300)) begin
      disp_valid = 2'b10;
      disp_slot1 = slots[0];
      disp_slot0 = junk_slot();
    end
  endtask

  // Drive each completion bus
  task automatic drive_lanes();
    int pick;
    bit driven [2];
    int bus_entry [2];
    int bus_group [2];
    int id;
    inject_t item;
    driven[0] = 0;
    driven[1] = 0;
    bus_entry[0] = 0;
    bus_entry[1] = 0;
    bus_group[0] = 0;
    bus_group[1] = 0;

    // Place injected completions first
    for (int k = 0; k < inject_queue.size(); k++)
      if (inject_queue[k].delay > 0) begin
        item = inject_queue[k];
        item.delay--;
        inject_queue[k] = item;
      end else if (!driven[inject_queue[k].port]) begin
        driven[inject_queue[k].port] = 1;
        bus_entry[inject_queue[k].port] = inject_queue[k].entry;
        bus_group[inject_queue[k].port] = inject_queue[k].group;
        inject_queue.delete(k);
        k--;
      end

    // Complete the oldest due group on each free bus
    for (int p = 0; p < 2; p++)
      if (!driven[p]) begin
        pick = -1;
        for (int k = 0; k < lane[p].size() && pick < 0; k++)
          if (lane[p][k].due <= cycle && op_completed[lane[p][k].id] < op_release[lane[p][k].id])
            pick = k;
        if (pick >= 0) begin
          id = lane[p][pick].id;
          if (lane[p][pick].group != op_completed[id])
            fail($sformatf("lane %0d would complete op %0d group %0d out of order", p, id, lane[p][pick].group));
          driven[p] = 1;
          bus_entry[p] = lane[p][pick].entry;
          bus_group[p] = lane[p][pick].group;
          check_write_order(id, lane[p][pick].group);
          op_complete_cycle[id][lane[p][pick].group] = cycle;
          op_completed[id]++;
          if (trigger_op == id && lane[p][pick].group == trigger_group) begin
            flush_due_cycle = cycle + trigger_delay;
            flush_due_kind = trigger_kind;
            flush_due_target = trigger_target;
            trigger_op = -1;
          end
          completions_driven++;
          lane[p].delete(pick);
          if (shadow_op == id)
            shadow_bus = p;
          if (force_wait_op == id && op_completed[id] == 8)
            force_wait_op = -1;
          if (flush_at_last_op == id && op_completed[id] == 8) begin
            flush_request = 1;
            flush_request_all = 0;
            flush_request_op = flush_at_last_target;
            flush_at_last_op = -1;
          end
        end
      end

    // Repeat a completion on the other bus
    for (int p = 0; p < 2; p++)
      if (shadow_op >= 0 && shadow_bus == p && !driven[1 - p]) begin
        driven[1 - p] = 1;
        bus_entry[1 - p] = bus_entry[p];
        bus_group[1 - p] = bus_group[p];
        shadow_op = -1;
      end

    for (int p = 0; p < 2; p++)
      if (!driven[p] && junk_idle) begin
        bus_entry[p] = random_range(0, 63);
        bus_group[p] = random_range(0, 7);
      end
    cmpl0_valid = driven[0];
    cmpl0_entry = 6'(bus_entry[0]);
    cmpl0_group = 3'(bus_group[0]);
    cmpl1_valid = driven[1];
    cmpl1_entry = 6'(bus_entry[1]);
    cmpl1_group = 3'(bus_group[1]);
  endtask

  // Drive a requested flush
  task automatic drive_flush();
    int target;
    flush_valid = 0;
    flush_all = junk_idle ? 1'(random32()) : 1'b0;
    flush_entry = junk_idle ? 6'(random32()) : '0;
    if (flush_random_request) begin
      flush_random_request = 0;
      target = pick_flush_target();
      if (target >= 0) begin
        flush_request = 1;
        flush_request_all = 0;
        flush_request_op = target;
      end
    end
    if (!flush_request)
      return;
    flush_request = 0;
    flush_valid = 1;
    flush_all = 0;
    flushes_driven++;
    if (flush_request_all) begin
      flush_all = 1;
      flush_entry = 6'(random32());
      squash_younger(-1, 1);
    end else if (flush_request_op >= 0) begin
      if (!flush_target_ok(flush_request_op))
        fail($sformatf("the test named op %0d in a flush after it left its entry", flush_request_op));
      flush_entry = 6'(op_entry[flush_request_op]);
      squash_younger(flush_request_op, 0);
    end else begin
      flush_entry = 6'(flush_request_entry);
    end
  endtask

  // Run the bench one cycle, in the middle of the cycle
  always @(negedge clk) begin
    if (clock_running && !failed) begin
      if (cycle - test_start_cycle > max_cycles)
        fail("watchdog: the run took too many cycles");
      if (next_id > MAX_OPS - 8)
        fail("the bench ran out of micro-op records");
      if (cycle >= first_reset_cycle + 1)
        compare_on = 1;
      if (compare_on) begin
        check_outputs();
        observe_outputs();
      end

      if (reset_count > 0) begin
        reset_count--;
        rst_n = 0;
        last_reset_cycle = cycle;
        reset_bench_state();
        if (reset_junk)
          drive_junk();
        else
          drive_idle();
      end else begin
        rst_n = 1;
        drive_rename();
        drive_lanes();
        if (flush_on_issue_op >= 0 && op_issued[flush_on_issue_op] > flush_on_issue_group) begin
          flush_request = 1;
          flush_request_all = 0;
          flush_request_op = flush_on_issue_target;
          flush_on_issue_op = -1;
        end
        if (flush_due_cycle == cycle) begin
          flush_request = 1;
          flush_request_all = flush_due_kind == FLUSH_ALL;
          flush_request_op = flush_due_kind == FLUSH_OP ? flush_due_target : -1;
          flush_request_entry = flush_due_target;
          flush_due_cycle = -1;
        end
        drive_flush();

        // Let rename send again from the cycle after the flush
        if (send_after_flush && flush_valid) begin
          send_limit = 2;
          send_after_flush = 0;
        end
      end

      // Count the returned credits from the next cycle on
      if (compare_on && reset_count == 0 && rst_n) begin
        uop_credits += int'(dut_credit_uop);
        config_credits += int'(dut_credit_cfg);
        if (uop_credits > UOP_CREDITS)
          fail($sformatf("rename holds %0d micro-op credits", uop_credits));
        if (config_credits > CONFIG_CREDITS)
          fail($sformatf("rename holds %0d configuration credits", config_credits));
      end
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Wait helpers for the tests
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_sent(int limit = 2000);
    int start;
    start = cycle;
    while (uop_queue.size() > 0 || config_queue.size() > 0 || force_queue.size() > 0) begin
      if (cycle - start > limit)
        fail("watchdog: rename could not send its queue");
      @(posedge clk);
    end
  endtask

  task automatic wait_issued(int id, int count, int limit = 2000);
    int start;
    start = cycle;
    while (op_issued[id] < count) begin
      if (cycle - start > limit)
        fail($sformatf("watchdog: op %0d issued %0d of %0d groups", id, op_issued[id], count));
      @(posedge clk);
    end
  endtask

  task automatic wait_completed(int id, int count, int limit = 2000);
    int start;
    start = cycle;
    while (op_completed[id] < count) begin
      if (cycle - start > limit)
        fail($sformatf("watchdog: op %0d completed %0d of %0d groups", id, op_completed[id], count));
      @(posedge clk);
    end
  endtask

  task automatic wait_credits(int limit = 200);
    int start;
    start = cycle;
    while (uop_credits < UOP_CREDITS || config_credits < CONFIG_CREDITS) begin
      if (cycle - start > limit)
        fail($sformatf("watchdog: rename holds %0d and %0d credits", uop_credits, config_credits));
      @(posedge clk);
    end
  endtask

  task automatic config_read(input logic [7:0] address, output logic [63:0] value, input int limit = 500);
    int start;
    int target;
    start = cycle;
    config_read_post(address);
    target = reads_posted;
    while (reply_count < target) begin
      if (cycle - start > limit)
        fail($sformatf("watchdog: no reply to the read of address %0h", address));
      @(posedge clk);
    end
    value = reply_log[target - 1];
  endtask

  task automatic set_config(logic [7:0] address, logic [63:0] data);
    config_write(address, data);
    wait_sent();
    wait_cycles(3);
  endtask

  task automatic flush_op(int id);
    flush_request = 1;
    flush_request_all = 0;
    flush_request_op = id;
    @(posedge clk);
  endtask

  task automatic flush_everything();
    flush_request = 1;
    flush_request_all = 1;
    @(posedge clk);
  endtask

  task automatic flush_raw(int entry);
    flush_request = 1;
    flush_request_all = 0;
    flush_request_op = -1;
    flush_request_entry = entry;
    @(posedge clk);
  endtask

  // Flush a given number of cycles after the lanes complete one group of an op
  task automatic flush_after(int id, int group, int delay, int kind, int target);
    trigger_op = id;
    trigger_group = group;
    trigger_delay = delay;
    trigger_kind = kind;
    trigger_target = target;
  endtask

  task automatic inject(int port, int entry, int group, int delay = 0);
    inject_t item;
    item.port = port;
    item.entry = entry;
    item.group = group;
    item.delay = delay;
    inject_queue.push_back(item);
  endtask

  task automatic reset_block(int length, bit junk);
    reset_junk = junk;
    reset_count = length;
    wait_cycles(length + 1);
  endtask

  // Check the status word
  task automatic expect_status(int entries, int buffered, logic [3:0] flag_bits);
    logic [63:0] value;
    config_read(STATUS, value);
    if (value[5:0] != 6'(entries) || value[11:8] != 4'(buffered) || value[19:16] != flag_bits)
      fail($sformatf("STATUS %0h, expected %0d entries, %0d buffered, flags %0h", value, entries, buffered, flag_bits));
  endtask

  // Let everything finish and check that every op did
  task automatic drain_body(int limit);
    int start;
    bit busy;
    start = cycle;
    generate_ops = 0;
    for (int id = first_live_id; id < next_id; id++)
      op_release[id] = 8;
    send_limit = 2;
    wait_sent(limit);
    busy = 1;
    while (busy) begin
      busy = lane[0].size() > 0 || lane[1].size() > 0 || inject_queue.size() > 0 || cycle - last_issue_cycle < 12;
      for (int id = first_live_id; id < next_id && !busy; id++)
        if (op_order[id] >= 0 && !op_dead[id] && !op_squashed[id] && op_completed[id] < 8)
          busy = 1;
      if (cycle - start > limit) begin
        for (int id = first_live_id; id < next_id; id++)
          if (op_order[id] >= 0 && !op_dead[id] && !op_squashed[id] && op_completed[id] < 8) begin
            fail($sformatf("watchdog: op %0d issued %0d and completed %0d groups", id, op_issued[id], op_completed[id]));
            break;
          end
        fail("watchdog: the queue did not drain");
      end
      @(posedge clk);
    end
    for (int id = first_live_id; id < next_id; id++)
      if (op_order[id] >= 0 && !op_dead[id] && op_completed[id] != op_issued[id])
        fail($sformatf("op %0d issued %0d groups and completed %0d", id, op_issued[id], op_completed[id]));
    wait_cycles(4);
    wait_credits();
  endtask

  // Serve drain requests from one place
  task automatic drain(int limit = 3000);
    drain_limit = limit;
    -> drain_start;
    @(drain_end);
  endtask

  initial
    forever begin
      @(drain_start);
      drain_body(drain_limit);
      -> drain_end;
    end

  // Restore the reset configuration
  task automatic default_config();
    set_config(PORT_ENABLE, 64'h3);
    set_config(THROTTLE, 64'h707);
  endtask

  // Set the bench's defaults for a test
  task automatic default_settings();
    send_limit = 2;
    config_first = 1;
    random_slot_order = 0;
    junk_idle = 1;
    generate_ops = 0;
    generator_port_weight[0] = 35;
    generator_port_weight[1] = 35;
    generator_port_weight[2] = 30;
    generator_dependent_percent = 50;
    generator_source_percent = 50;
    generator_wait_all_percent = 3;
    generator_store_percent = 10;
    generator_whole_percent = 4;
    for (int p = 0; p < 2; p++) begin
      lane_delay_min[p] = 1;
      lane_delay_max[p] = 4;
      lane_pace[p] = 1;
    end
  endtask

  // Check that the queue is empty
  task automatic final_check();
    logic [63:0] value;
    drain();
    config_read(STATUS, value);
    if (value[5:0] != 0 || value[11:8] != 0)
      fail($sformatf("STATUS %0h after the queue drained", value));
  endtask

  // Sustained workload with both ports busy
  task automatic test_workload();
    int start;
    int issued_before;
    int issued;
    real rate;
    logic [63:0] value;
    phase("workload setup");
    junk_idle = 0;
    set_config(EVENT_SELECT, 64'h5432);
    generator_port_weight[0] = 35;
    generator_port_weight[1] = 35;
    generator_port_weight[2] = 30;
    generator_dependent_percent = 40;
    generator_source_percent = 30;
    generator_wait_all_percent = 3;
    generator_store_percent = 10;
    generator_whole_percent = 3;
    lane_delay_min[0] = 2;
    lane_delay_max[0] = 6;
    lane_delay_min[1] = 2;
    lane_delay_max[1] = 6;
    generate_ops = 1;

    phase("workload warmup");
    wait_cycles(200);

    phase("workload window");
    issued_before = issues_seen[0] + issues_seen[1];
    start = cycle;
    for (int k = 0; k < 12; k++) begin
      config_read_post(STATUS);
      wait_cycles(50);
    end
    issued = issues_seen[0] + issues_seen[1] - issued_before;
    rate = real'(issued) / real'(cycle - start);
    $display("window of %0d cycles from cycle %0d: %0d groups issued", cycle - start, start, issued);
    $display("FIGURE group_issue_rate %0.3f", rate);

    phase("workload drain");
    final_check();
    config_read(COUNTER0, value);
    if (value != 64'(issues_seen[0]))
      fail($sformatf("COUNTER0 counted %0d port 0 grants, %0d groups issued", value, issues_seen[0]));
    config_read(COUNTER0 + 1, value);
    if (value != 64'(issues_seen[1]))
      fail($sformatf("COUNTER1 counted %0d port 1 grants, %0d groups issued", value, issues_seen[1]));
    config_read(COUNTER0 + 2, value);
    if (value != 64'(uops_allocated))
      fail($sformatf("COUNTER2 counted %0d allocations, %0d micro-ops sent", value, uops_allocated));
    config_read(COUNTER0 + 3, value);
    if (value != 64'(completions_driven))
      fail($sformatf("COUNTER3 counted %0d completions, %0d sent", value, completions_driven));
  endtask

  // Wakeup from a completion to a dependent
  task automatic test_wakeup();
    int producer;
    int second;
    int consumer;
    int chained;

    phase("wakeup across ports");
    lane_delay_min[0] = 9;
    lane_delay_max[0] = 9;
    lane_delay_min[1] = 2;
    lane_delay_max[1] = 3;
    producer = add_op(0, 10);
    wait_sent();
    wait_cycles(3);
    consumer = add_op(1, 11, 10);
    op_probe[consumer] = 1;
    drain();

    phase("wakeup in one pair on the mask");
    lane_delay_min[1] = 10;
    lane_delay_max[1] = 10;
    lane_delay_min[0] = 1;
    lane_delay_max[0] = 2;
    producer = add_op(1, 12);
    consumer = add_op(0, 13, NONE, NONE, 12);
    op_probe[consumer] = 1;
    drain();

    phase("wakeup on the producer's port");
    lane_delay_min[0] = 12;
    lane_delay_max[0] = 12;
    producer = add_op(0, 14);
    consumer = add_op(0, 15, NONE, NONE, NONE, 14);
    op_probe[consumer] = 1;
    drain();

    phase("wakeup from two producers");
    lane_delay_min[0] = 8;
    lane_delay_max[0] = 8;
    lane_delay_min[1] = 11;
    lane_delay_max[1] = 11;
    producer = add_op(0, 16);
    second = add_op(1, 17);
    consumer = add_op(EITHER, 18, 16, 17);
    op_probe[consumer] = 1;
    drain();

    phase("wakeup along a chain");
    lane_delay_min[0] = 7;
    lane_delay_max[0] = 7;
    lane_delay_min[1] = 7;
    lane_delay_max[1] = 7;
    producer = add_op(0, 20);
    consumer = add_op(1, 21, NONE, 20);
    chained = add_op(0, 22, 21, NONE, NONE, 21);
    op_probe[consumer] = 1;
    op_probe[chained] = 1;
    drain();

    phase("wakeup on register 0 after an idle gap");
    lane_delay_min[0] = 8;
    lane_delay_max[0] = 8;
    producer = add_op(0, 0);
    second = add_op(0, 63);
    wait_sent();
    wait_cycles(6);
    consumer = add_op(1, 1, 0, 63);
    op_probe[consumer] = 1;
    drain();

    phase("wakeup on an old destination read in place");
    lane_delay_min[1] = 6;
    lane_delay_max[1] = 9;
    producer = add_op(1, 23);
    wait_sent();
    wait_cycles(1);
    consumer = add_op(3, 23, NONE, NONE, NONE, 23);
    op_probe[consumer] = 1;
    drain();

    // Send the younger op so that it is granted in the cycles before the consumer wakes
    phase("wakeup behind a younger op on the consumer's port");
    lane_delay_min[0] = 12;
    lane_delay_max[0] = 12;
    producer = add_op(0, 24);
    consumer = add_op(1, 25, 24);
    op_probe[consumer] = 1;
    wait_sent();
    wait_cycles(12);
    second = add_op(1, 26);
    drain();

    if (wakeup_max == 0)
      fail("no wakeup was measured");
    $display("FIGURE wakeup_cycles %0d", wakeup_max);

    // Chain readers on producers in lower entries, one distance at a time
    phase("dependence sweep, producer in the lower entry");
    sweep_lanes();
    for (int distance = 1; distance < DEPTH; distance++)
      ripple_lower(distance);
  endtask

  // Add an op that reads one register through a random source field
  function automatic int add_reader(int port, int dest, int source, bit wait_all = 0);
    case (random_range(0, 3))
      0: return add_op(port, dest, source, NONE, NONE, NONE, wait_all);
      1: return add_op(port, dest, NONE, source, NONE, NONE, wait_all);
      2: return add_op(port, dest, NONE, NONE, source, NONE, wait_all);
      default: return add_op(port, dest, NONE, NONE, NONE, source, wait_all);
    endcase
  endfunction

  // Fill the queue from empty with op k in entry k, reading the op a distance below
  task automatic ripple_lower(int distance);
    int ids [DEPTH];
    for (int k = 0; k < DEPTH; k++) begin
      if (k == 0)
        ids[k] = add_op(0, distance);
      else
        ids[k] = add_reader(k % 2, (distance + k) % 64, op_dest[ids[k < distance ? k - 1 : k - distance]]);
      op_release[ids[k]] = 0;
    end

    // Hold the completions until every op has its entry
    wait_sent();
    wait_cycles(3);
    for (int k = 0; k < DEPTH; k++)
      op_release[ids[k]] = 8;
    drain();
    for (int k = 0; k < DEPTH; k++)
      expect_entry(ids[k], k);
  endtask

  // Free the lower half of each block, then refill it with readers of a chain in the upper half
  task automatic ripple_upper(int half, int shift);
    int ids [DEPTH];
    int lower [$];
    int readers [$];
    int order [$];
    int previous;
    int root;
    int base;
    int target;
    root = -1;
    previous = -1;
    for (int k = 0; k < DEPTH; k++) begin
      if (k % (2 * half) < half) begin
        ids[k] = lower.size() <= shift ? add_op(k % 2, k) : add_reader(k % 2, k, op_dest[lower[lower.size() - 1 - shift]]);
        lower.push_back(ids[k]);
        op_release[ids[k]] = 0;
      end else begin
        if (root < 0) begin
          ids[k] = add_op(1, k);
          root = ids[k];
          op_release[root] = 0;
        end else begin
          ids[k] = add_reader(k % 2, k, op_dest[ids[previous]]);
        end
        previous = k;
      end
    end

    // Let the lower halves complete and free their entries
    wait_sent();
    wait_cycles(3);
    foreach (lower[m])
      op_release[lower[m]] = 8;
    foreach (lower[m])
      wait_completed(lower[m], 8);
    wait_cycles(3);

    // Send single readers, which take the free even entries first
    for (int k = 0; k < DEPTH; k += 2)
      if (k % (2 * half) < half)
        order.push_back(k);
    for (int k = 1; k < DEPTH; k += 2)
      if (k % (2 * half) < half)
        order.push_back(k);
    send_limit = 1;
    foreach (order[m]) begin
      base = order[m] - order[m] % (2 * half);
      target = base + half + (order[m] - base + shift) % half;
      readers.push_back(add_reader(m % 2, order[m], op_dest[ids[target]]));
    end
    wait_sent();
    wait_cycles(3);
    send_limit = 2;
    op_release[root] = 8;
    drain();
    for (int k = 0; k < DEPTH; k++)
      expect_entry(ids[k], k);
    foreach (order[m])
      expect_entry(readers[m], order[m]);
  endtask

  // Space each entry's completions so that its readers wait on every group
  task automatic sweep_lanes();
    for (int p = 0; p < 2; p++) begin
      lane_delay_min[p] = 1;
      lane_delay_max[p] = 3;
      lane_pace[p] = 8;
    end
  endtask

  // Fill entries from empty and let only the listed ones free
  task automatic make_holes(int fill, int hole_a, int hole_b, output int ops [64]);
    for (int i = 0; i < fill; i++) begin
      ops[i] = add_op(i % 2, 24 + i % 16);
      op_release[ops[i]] = 0;
    end
    wait_sent();
    for (int i = 0; i < fill; i++)
      wait_issued(ops[i], 8);
    for (int i = 0; i < fill; i++)
      if (op_entry[ops[i]] != i)
        fail($sformatf("op %0d took entry %0d, the test expected entry %0d", ops[i], op_entry[ops[i]], i));
    op_release[ops[hole_a]] = 8;
    op_release[ops[hole_b]] = 8;
    wait_completed(ops[hole_a], 8);
    wait_completed(ops[hole_b], 8);
    wait_cycles(3);
  endtask

  task automatic expect_entry(int id, int entry);
    if (op_entry[id] != entry)
      fail($sformatf("op %0d took entry %0d, expected %0d", id, op_entry[id], entry));
  endtask

  // Fill low even entries with single ops, then send pairs that pair a higher even entry with a lower odd one
  task automatic pair_sweep(int singles);
    int gate;
    int id;
    gate = add_op(0, 63);
    op_release[gate] = 0;
    send_limit = 1;
    for (int k = 1; k < singles; k++)
      id = add_reader(0, k, op_dest[gate]);
    wait_sent();
    wait_cycles(2);
    send_limit = 2;
    for (int k = singles; k < DEPTH - singles; k++)
      id = add_reader(0, k, op_dest[gate]);
    wait_sent();
    wait_cycles(4);

    // Let group 0 through, so that each op issues one group in age order
    op_release[gate] = 1;
    wait_cycles(DEPTH + 12);
    flush_everything();
    op_release[gate] = 8;
    drain();
  endtask

  // Pair with the younger op in the lower entry
  task automatic test_pair_age();
    int ops [64];
    int older;
    int younger;

    phase("pair age: select order with the younger op in entry 11");
    make_holes(16, 11, 14, ops);
    older = add_op(1, 40);
    younger = add_op(1, 41);
    wait_issued(younger, 1);
    expect_entry(older, 14);
    expect_entry(younger, 11);
    if (op_issue_cycle[younger][0] < op_issue_cycle[older][7])
      fail("the younger op of the pair issued before the older one finished");
    drain();

    phase("pair age: flush naming the older op");
    make_holes(16, 11, 14, ops);
    older = add_op(1, 40);
    younger = add_op(1, 41);
    flush_on_issue_op = older;
    flush_on_issue_group = 0;
    flush_on_issue_target = older;
    wait_issued(older, 8);
    wait_cycles(8);
    expect_entry(older, 14);
    if (op_issued[younger] != 0)
      fail("the flushed younger op issued");
    drain();

    phase("pair age: dependent pair flushed by an older op in a higher entry");
    make_holes(16, 11, 14, ops);
    older = add_op(0, 42);
    younger = add_op(0, 43, NONE, 42);
    flush_on_issue_op = older;
    flush_on_issue_group = 2;
    flush_on_issue_target = ops[15];
    wait_issued(older, 3);
    drain();
    expect_entry(older, 14);

    phase("pair age: full queue with holes at entry 1 and the top even entry");
    make_holes(DEPTH, 1, DEPTH - 2, ops);
    older = add_op(EITHER, 44);
    younger = add_op(EITHER, 45, NONE, NONE, 44);
    wait_issued(older, 2);
    expect_entry(older, DEPTH - 2);
    flush_op(older);
    drain();
    if (op_issued[younger] != 0)
      fail("the flushed younger op issued");

    phase("pair age: every pair with the older op in the higher entry");
    for (int singles = 1; singles < DEPTH / 2; singles++)
      pair_sweep(singles);

    phase("pair age: both ports with the younger op lower");
    make_holes(DEPTH, 3, DEPTH - 4, ops);
    older = add_op(0, 46);
    younger = add_op(0, 47);
    wait_issued(younger, 8);
    expect_entry(older, DEPTH - 4);
    expect_entry(younger, 3);
    if (op_issue_cycle[younger][0] < op_issue_cycle[older][7])
      fail("the younger op of the pair issued before the older one finished");
    drain();
  endtask

  // Wait-all micro-ops
  task automatic test_wait_all();
    int first;
    int second;
    int waiter;
    int plain;

    phase("wait-all on two producers");
    lane_delay_min[0] = 6;
    lane_delay_max[0] = 6;
    lane_delay_min[1] = 4;
    lane_delay_max[1] = 8;
    first = add_op(0, 10);
    second = add_op(1, 11);
    wait_sent();
    wait_cycles(2);
    waiter = add_op(EITHER, 12, 10, NONE, 11, NONE, 1);
    plain = add_op(1, 13, 10);
    drain();
    if (op_issue_cycle[waiter][0] < op_complete_cycle[first][7] + 5 || op_issue_cycle[waiter][0] < op_complete_cycle[second][7] + 5)
      fail("the wait-all op issued before its producers completed group 7");
    if (op_issue_cycle[plain][0] >= op_complete_cycle[first][7])
      fail("the element-wise consumer waited for group 7");

    phase("wait-all without producers");
    waiter = add_op(0, 14, NONE, NONE, NONE, NONE, 1);
    drain();

    phase("wait-all in one pair");
    first = add_op(0, 20);
    waiter = add_op(1, 21, NONE, 20, NONE, NONE, 1);
    drain();

    phase("wait-all reading its own destination");
    first = add_op(1, 22);
    waiter = add_op(0, 22, NONE, NONE, NONE, 22, 1);
    plain = add_op(1, 23, 22, NONE, NONE, NONE, 1);
    drain();

    // Refill freed lower entries with readers of producers in higher entries
    phase("dependence sweep, producer in the higher entry");
    sweep_lanes();
    for (int half = DEPTH / 2; half >= 3; half /= 2)
      for (int shift = 0; shift < half; shift++)
        ripple_upper(half, shift);
    lane_pace[0] = 1;
    lane_pace[1] = 1;

    phase("wait-all in every entry");
    first = add_op(0, 63);
    op_release[first] = 7;
    for (int k = 1; k < DEPTH; k++)
      waiter = add_reader(k % 2, k, 63, 1);
    wait_cycles(40);
    flush_everything();
    op_release[first] = 8;
    drain();

    phase("wait-all traffic");
    generator_wait_all_percent = 50;
    generator_dependent_percent = 80;
    generator_source_percent = 50;
    lane_delay_min[0] = 1;
    lane_delay_max[0] = 9;
    lane_delay_min[1] = 1;
    lane_delay_max[1] = 9;
    generate_ops = 1;
    wait_cycles(400);
    drain();
  endtask

  // Fill the queue with either-port readers of a gate op while both ports are off, then enable one port or both
  task automatic move_sweep(int gate_port, int target);
    int gate;
    int ids [DEPTH];
    logic [1:0] enable;
    enable = target == 2 ? 2'b11 : 2'(1 << target);
    set_config(PORT_ENABLE, 64'(1 << gate_port));
    gate = add_op(gate_port, 63);
    op_release[gate] = 0;
    wait_issued(gate, 8);
    set_config(PORT_ENABLE, 64'h0);
    ids[0] = gate;
    for (int k = 1; k < DEPTH; k++) begin
      ids[k] = add_reader(k % 3 == 0 ? 3 : EITHER, k, op_dest[gate]);
      op_release[ids[k]] = 0;
    end
    wait_sent();
    wait_cycles(4);

    // Let group 0 through, so that each reader issues one group in age order
    op_release[gate] = 1;
    wait_cycles(4);
    set_config(PORT_ENABLE, 64'(enable));
    for (int k = 1; k < DEPTH; k++)
      wait_issued(ids[k], 1);
    for (int k = 1; k < DEPTH; k++)
      if ((target < 2 && op_port[ids[k]] != target) || op_issued[ids[k]] != 1)
        fail($sformatf("op %0d issued %0d groups on port %0d", ids[k], op_issued[ids[k]], op_port[ids[k]]));

    // Send a wrong group on the right bus and a right group on the wrong bus to every entry
    for (int k = 0; k < DEPTH; k++) begin
      inject(op_port[ids[k]], op_entry[ids[k]], 3);
      inject(1 - op_port[ids[k]], op_entry[ids[k]], op_completed[ids[k]]);
    end
    wait_cycles(DEPTH + 8);
    expect_status(DEPTH, 0, 4'b0001);
    set_config(STATUS, 64'h1_0000);

    // Complete the readers' groups, then turn their port off: entries with a granted group stay
    for (int k = 1; k < DEPTH; k++)
      op_release[ids[k]] = 8;
    wait_cycles(DEPTH + 8);
    expect_status(DEPTH, 0, 4'b0000);
    if (target < 2) begin
      set_config(PORT_ENABLE, 64'(~enable));
      op_release[gate] = 8;
      wait_cycles(12);
      for (int k = 1; k < DEPTH; k++)
        if (op_issued[ids[k]] != 1)
          fail($sformatf("op %0d issued on the other port after its port was turned off", ids[k]));
    end
    flush_everything();
    op_release[gate] = 8;
    set_config(PORT_ENABLE, 64'h3);
    drain();
  endtask

  // Port enables, throttles and configuration access
  task automatic test_port_control();
    int producer;
    int moved [2];
    int late;
    int slow;
    logic [63:0] value;
    int unlisted [8];

    phase("either-port entries move");
    lane_delay_min[0] = 2;
    lane_delay_max[0] = 2;
    producer = add_op(0, 10);
    op_release[producer] = 0;
    wait_sent();
    wait_cycles(3);
    moved[0] = add_op(EITHER, 11, 10);
    moved[1] = add_op(3, 12, NONE, 10);
    wait_sent();
    wait_cycles(4);
    set_config(PORT_ENABLE, 64'h1);
    late = add_op(EITHER, 13);
    wait_issued(late, 8);
    if (op_port[late] != 0)
      fail("an either-port op went to the disabled port");
    set_config(PORT_ENABLE, 64'h2);
    late = add_op(EITHER, 14);
    wait_issued(late, 8);
    if (op_port[late] != 1)
      fail("an either-port op went to the disabled port");
    set_config(PORT_ENABLE, 64'h3);
    op_release[producer] = 8;
    drain();
    if (op_port[moved[0]] != 1 || op_port[moved[1]] != 1)
      fail("the either-port entries did not move back to port 1");

    // Steer the readers by the gate's port, so that every entry moves both ways
    for (int gate_port = 0; gate_port < 2; gate_port++)
      for (int target = 0; target < 2; target++) begin
        phase($sformatf("either-port entries move to port %0d, gate on port %0d", target, gate_port));
        move_sweep(gate_port, target);
      end
    phase("either-port entries stay with both ports on");
    move_sweep(0, 2);

    phase("port disabled in the middle of an op");
    set_config(THROTTLE, 64'h107);
    set_config(PORT_ENABLE, 64'h2);
    slow = add_op(EITHER, 15);
    wait_issued(slow, 2);
    config_write(PORT_ENABLE, 64'h1);
    wait_cycles(30);
    if (op_issued[slow] == 8)
      fail("the op finished on a disabled port");
    set_config(PORT_ENABLE, 64'h3);
    set_config(THROTTLE, 64'h707);
    drain();

    phase("port 1 disabled until the queue and buffer fill");
    set_config(EVENT_SELECT, 64'h7654);
    set_config(PORT_ENABLE, 64'h1);
    for (int i = 0; i < 70; i++)
      late = add_op(i % 10 == 9 ? EITHER : 1, i % 64, i % 3 == 0 ? (i + 63) % 64 : NONE);
    wait_cycles(60);
    if (uop_credits != 0)
      fail($sformatf("rename still holds %0d credits with port 1 disabled", uop_credits));
    expect_status(DEPTH, 10, 0);
    config_read(COUNTER0 + 3, value);
    if (value == 0)
      fail("event 7 counted no stalled cycle");
    set_config(PORT_ENABLE, 64'h3);
    drain();

    phase("both ports disabled");
    set_config(PORT_ENABLE, 64'h0);
    for (int i = 0; i < 12; i++)
      late = add_op(i % 3 == 0 ? 0 : EITHER, 30 + i, i > 2 ? 30 + i - 2 : NONE);
    wait_cycles(20);
    expect_status(12, 0, 0);
    set_config(PORT_ENABLE, 64'h2);
    wait_cycles(10);
    set_config(PORT_ENABLE, 64'h3);
    drain();

    phase("throttles");
    set_config(EVENT_SELECT, 64'h3232);
    generate_ops = 1;
    generator_dependent_percent = 20;
    lane_delay_min[0] = 1;
    lane_delay_max[0] = 3;
    lane_delay_min[1] = 1;
    lane_delay_max[1] = 3;
    wait_cycles(30);
    set_config(THROTTLE, 64'h000);
    wait_cycles(40);
    set_config(THROTTLE, 64'h700);
    wait_cycles(40);
    set_config(THROTTLE, 64'h007);
    wait_cycles(40);
    set_config(THROTTLE, 64'h305);
    wait_cycles(40);
    set_config(THROTTLE, 64'h602);
    wait_cycles(40);
    set_config(THROTTLE, 64'h146);
    wait_cycles(40);
    set_config(THROTTLE, 64'h707);
    generate_ops = 0;
    drain();

    phase("configuration reads and writes back to back");
    config_first = 1;
    config_write(PORT_ENABLE, 64'hFFFF_FFFF_FFFF_FFFE);
    config_read_post(PORT_ENABLE);
    config_write(THROTTLE, 64'hFFFF_FFFF_FFFF_F9FA);
    config_read_post(THROTTLE);
    config_write(EVENT_SELECT, 64'hFFFF_FFFF_FFFF_A5C3);
    config_read_post(EVENT_SELECT);
    config_read_post(PORT_ENABLE);
    config_read_post(THROTTLE);
    config_write(PORT_ENABLE, 64'h3);
    config_write(THROTTLE, 64'h707);
    config_read_post(PORT_ENABLE);
    config_read(THROTTLE, value);
    if (value != 64'h707)
      fail($sformatf("THROTTLE reads %0h", value));
    unlisted[0] = 8'h03;
    unlisted[1] = 8'h09;
    unlisted[2] = 8'h0A;
    unlisted[3] = 8'h10;
    unlisted[4] = 8'h44;
    unlisted[5] = 8'h84;
    unlisted[6] = 8'h88;
    unlisted[7] = 8'hFF;
    foreach (unlisted[k]) begin
      config_write(8'(unlisted[k]), 64'hFFFF_FFFF_FFFF_FFFF);
      config_read_post(8'(unlisted[k]));
    end
    config_read(8'h80, value);
    if (value != 0)
      fail($sformatf("an unlisted address reads %0h", value));
    config_read(PORT_ENABLE, value);
    if (value != 64'h3)
      fail($sformatf("PORT_ENABLE reads %0h after writes to unlisted addresses", value));

    phase("counters and event codes");
    for (int c = 0; c < 4; c++)
      config_write(COUNTER0 + 8'(c), 64'hFFFF_0000_0000_0000 | 64'(c * 1000));
    for (int c = 0; c < 4; c++)
      config_read_post(COUNTER0 + 8'(c));
    generate_ops = 1;
    lane_delay_min[0] = 1;
    lane_delay_max[0] = 6;
    for (int code = 0; code < 16; code++) begin
      config_write(EVENT_SELECT, 64'({4'(code + 3), 4'(code + 2), 4'(code + 1), 4'(code)}));
      if (code % 4 == 0)
        flush_random_request = 1;
      wait_cycles(12);
      for (int c = 0; c < 4; c++)
        config_read_post(COUNTER0 + 8'(c));
    end
    generate_ops = 0;
    drain();
    set_config(EVENT_SELECT, 64'h1111);
    config_write(COUNTER0, 64'h0000_FFFF_FFFF_FFFC);
    config_write(COUNTER0 + 1, 64'h0000_FFFF_FFFF_FFFE);
    config_read_post(COUNTER0);
    wait_cycles(8);
    config_read(COUNTER0, value);
    if (value > 64'h40)
      fail($sformatf("COUNTER0 did not wrap: %0h", value));
    config_read(COUNTER0 + 1, value);
    config_write(EVENT_SELECT, 64'h0);
    config_write(COUNTER0 + 2, 64'h1234_5678_9ABC_DEF0);
    config_read(COUNTER0 + 2, value);
    if (value != 64'h5678_9ABC_DEF0)
      fail($sformatf("COUNTER2 reads %0h after a write", value));

    phase("status flags");
    inject(0, 5, 0);
    inject(1, 50, 3);
    wait_cycles(4);
    expect_status(0, 0, 4'b0001);
    set_config(STATUS, 64'hFFFF_FFFF_FFFE_FFFF);
    expect_status(0, 0, 4'b0001);
    config_write(STATUS, 64'h1_0000);
    inject(1, 7, 2, 1);
    wait_cycles(6);
    expect_status(0, 0, 4'b0001);
    set_config(STATUS, 64'h1_0000);
    expect_status(0, 0, 4'b0000);
  endtask

  // Flush every entry after a given number of grants and let the held groups complete afterwards
  task automatic flush_partial_sweep(int granted, int early);
    int gate;
    int ids [DEPTH];
    gate = add_op(0, 63);
    op_release[gate] = granted;
    ids[0] = gate;
    for (int k = 1; k < DEPTH; k++) begin
      ids[k] = add_reader(k % 2, k, op_dest[gate]);
      op_release[ids[k]] = 0;
    end
    for (int k = 1; k < DEPTH; k++)
      wait_issued(ids[k], granted);

    // Complete half of the entries before the flush and the other half after it
    for (int k = 1; k < DEPTH; k++)
      if (k % 2 == early)
        op_release[ids[k]] = 8;
    wait_cycles(granted + 8);
    flush_everything();
    wait_cycles(2);
    for (int k = 0; k < DEPTH; k++)
      op_release[ids[k]] = 8;
    drain();
  endtask

  // Name every entry of a full queue in turn, reading the occupancy after each flush
  task automatic flush_row_sweep();
    int gate;
    int ids [DEPTH];
    gate = add_op(0, 63);
    op_release[gate] = 1;
    ids[0] = gate;
    for (int k = 1; k < DEPTH; k++) begin
      ids[k] = add_reader(k % 2, k, op_dest[gate]);
      op_release[ids[k]] = 0;
    end
    for (int k = 1; k < DEPTH; k++)
      wait_issued(ids[k], 1);
    for (int k = 1; k < DEPTH; k++)
      op_release[ids[k]] = 8;
    wait_cycles(DEPTH / 2 + 8);

    // Flushed entries free at once, since each has its one granted group completed
    for (int k = DEPTH - 1; k > 0; k--) begin
      flush_op(ids[k]);
      wait_cycles(2);
      expect_status(k + 1, 0, 4'b0000);
    end
    flush_everything();
    op_release[gate] = 8;
    drain();
  endtask

  // Flush timing
  task automatic test_flush_timing();
    int named;
    int younger [4];
    int waiting;
    int kept [2];
    logic [63:0] value;

    phase("flush in the cycle of the named entry's last completion");
    set_config(EVENT_SELECT, 64'h6);
    lane_delay_min[0] = 5;
    lane_delay_max[0] = 5;
    named = add_op(0, 10);
    younger[0] = add_op(1, 11, NONE, NONE, NONE, NONE, 0);
    younger[1] = add_op(1, 12, 10, NONE, NONE, NONE, 1);
    younger[2] = add_op(EITHER, 13, NONE, 10);
    op_release[younger[0]] = 0;
    flush_at_last_op = named;
    flush_at_last_target = named;
    wait_completed(named, 8);
    op_release[younger[0]] = 8;
    drain();
    if (op_issued[younger[1]] != 0)
      fail("a wait-all op younger than the flush issued");
    config_read(COUNTER0, value);
    if (value != 1)
      fail($sformatf("event 6 counted %0d flushes", value));

    phase("flush naming a free entry");
    flush_raw(7);
    wait_cycles(3);
    flush_raw(55);
    wait_cycles(3);
    expect_status(0, 0, 4'b0010);
    set_config(STATUS, 64'h2_0000);

    phase("flush while groups are between select and the port");
    lane_delay_min[0] = 2;
    lane_delay_max[0] = 4;
    lane_delay_min[1] = 2;
    lane_delay_max[1] = 4;
    named = add_op(0, 14);
    younger[0] = add_op(1, 15);
    op_release[named] = 0;
    flush_on_issue_op = younger[0];
    flush_on_issue_group = 0;
    flush_on_issue_target = named;
    wait_issued(younger[0], 2);
    wait_cycles(8);
    if (op_issued[younger[0]] != 5)
      fail($sformatf("the flushed op issued %0d groups, expected the 5 granted by the flush cycle", op_issued[younger[0]]));
    drain();

    phase("flush together with dispatch");
    named = add_op(0, 16);
    op_release[named] = 0;
    wait_issued(named, 1);
    send_limit = 0;
    younger[0] = add_op(1, 17);
    younger[1] = add_op(EITHER, 18, 16);
    kept[0] = add_op(1, 19, 17);
    kept[1] = add_op(0, 20, 16);
    wait_cycles(2);
    send_limit = 2;
    flush_request = 1;
    flush_request_all = 0;
    flush_request_op = named;
    @(posedge clk);
    @(posedge clk);
    wait_cycles(20);
    if (!op_squashed[younger[0]] || !op_squashed[younger[1]] || op_squashed[kept[0]] || op_squashed[kept[1]])
      fail("the bench squashed the wrong micro-ops");
    drain();
    if (op_issued[younger[0]] != 0 || op_issued[younger[1]] != 0)
      fail("a micro-op sent in the flush cycle issued");

    // Fill the buffer with writers of the named op's register, which the flush removes
    phase("flush with a full buffer");
    set_config(PORT_ENABLE, 64'h1);
    named = add_op(0, 21);
    op_release[named] = 0;
    for (int i = 0; i < DEPTH - 1; i++)
      waiting = add_op(1, 22 + i % 40, i % 4 == 0 ? 21 : NONE);
    for (int i = 0; i < 10; i++)
      waiting = add_op(i % 2, 21);
    wait_sent();
    wait_cycles(6);
    flush_op(named);
    wait_cycles(2);
    waiting = add_op(0, 30, 21);
    wait_cycles(20);
    if (op_issued[waiting] != 0)
      fail("a reader of the named op's register issued before the named op completed");
    set_config(PORT_ENABLE, 64'h3);
    op_release[named] = 8;
    drain();

    phase("flush_all during traffic");
    generate_ops = 1;
    wait_cycles(80);
    flush_everything();
    wait_cycles(30);
    flush_everything();
    wait_cycles(1);
    flush_everything();
    wait_cycles(50);
    generate_ops = 0;
    drain();

    phase("flushes in consecutive cycles");
    lane_delay_min[1] = 3;
    lane_delay_max[1] = 3;
    named = add_op(0, 40);
    younger[0] = add_op(1, 41);
    younger[1] = add_op(0, 42);
    younger[2] = add_op(1, 43);
    op_release[named] = 0;
    op_release[younger[0]] = 0;
    wait_issued(younger[0], 3);
    wait_issued(named, 2);
    flush_op(younger[0]);
    flush_op(named);
    wait_cycles(3);
    flush_op(named);
    flush_raw(op_entry[younger[0]]);
    flush_raw(60);
    wait_cycles(5);
    drain();
    set_config(STATUS, 64'hF_0000);

    phase("flushed entries with one to seven groups granted");
    for (int granted = 1; granted < 8; granted++)
      for (int early = 0; early < 2; early++)
        flush_partial_sweep(granted, early);

    phase("flush naming each entry in turn, from the youngest");
    flush_row_sweep();

    phase("random flushes in traffic");
    generate_ops = 1;
    for (int k = 0; k < 12; k++) begin
      wait_cycles(25);
      flush_random_request = 1;
    end
    generate_ops = 0;
    drain();
  endtask

  // Chain readers of the last ops sent, with idle cycles before each send
  task automatic stale_head_sweep(int first_register, bit pairs);
    int head [2];
    int chain [$];
    int lanes;
    lanes = pairs ? 2 : 1;
    for (int l = 0; l < lanes; l++) begin
      head[l] = add_op(l, first_register + l);
      op_release[head[l]] = 0;
      chain.push_back(head[l]);
    end
    wait_sent();
    for (int k = 1; k < 32 / lanes; k++) begin
      wait_cycles(3);
      for (int l = 0; l < lanes; l++) begin
        head[l] = add_reader(l, (first_register + lanes * k + l) % 64, op_dest[head[l]]);
        chain.push_back(head[l]);
      end
      wait_sent();
    end
    wait_cycles(4);
    flush_everything();
    foreach (chain[m])
      op_release[chain[m]] = 8;
    drain();
  endtask

  // Send writers of live registers just before a flush, so that the flush takes them from the buffer
  task automatic flushed_head_sweep();
    int producer [2];
    int named;
    int reader [2];
    int batch [$];
    int id;
    for (int r = 0; r < 64; r += 2) begin
      producer[0] = add_op(1, r);
      producer[1] = add_op(1, r + 1);
      named = add_op(0, (r + 32) % 64);
      op_release[producer[0]] = 0;
      op_release[producer[1]] = 0;
      op_release[named] = 0;
      wait_issued(named, 1);
      id = add_op(0, r);
      id = add_op(1, r + 1);
      @(posedge clk);
      flush_op(named);
      wait_cycles(3);
      reader[0] = add_op(0, (r + 34) % 64, r);
      reader[1] = add_op(0, (r + 35) % 64, NONE, r + 1);
      wait_sent();
      wait_cycles(12);
      if (op_issued[reader[0]] != 0 || op_issued[reader[1]] != 0)
        fail($sformatf("a reader of register %0d or %0d issued before its producer completed", r, r + 1));
      batch.push_back(producer[0]);
      batch.push_back(producer[1]);
      batch.push_back(named);

      // Drain every eight rounds, before the queue fills
      if (r % 16 == 14) begin
        foreach (batch[m])
          op_release[batch[m]] = 8;
        drain();
        batch.delete();
      end
    end
  endtask

  // Pick a register that a round leaves alone
  function automatic int spare_register(int regs [8], int count, int start);
    int candidate;
    bit used;
    for (int step = 0; step < 64; step++) begin
      candidate = (start + step) % 64;
      used = 0;
      for (int i = 0; i < count; i++)
        if (regs[i] == candidate)
          used = 1;
      if (!used)
        return candidate;
    end
    return 0;
  endfunction

  // Hold producers of the listed registers in a full queue while later writers of them wait in the buffer
  // Let the waiting ops in one at a time as the lowest fillers free, so that each waits at the head first.
  // A table written from the head of the buffer rather than from the allocation then names entry 0 or 1.
  task automatic waiting_writer_round(int regs [8], int count, int shift, bit flushed);
    int ids [DEPTH];
    int holder_entry [8];
    int holder [8];
    int waiting [8];
    int fillers [$];
    int owner;
    int youngest;
    string summary;

    // Fill the queue, op e in entry e, with the holders above entry 1
    for (int i = 0; i < count; i++)
      holder_entry[i] = 2 + (5 * i + shift) % (DEPTH - 2);
    for (int e = 0; e < DEPTH; e++) begin
      owner = -1;
      for (int i = 0; i < count; i++)
        if (holder_entry[i] == e)
          owner = i;
      if (owner >= 0) begin
        ids[e] = add_op(e % 2, regs[owner]);
        holder[owner] = ids[e];
      end else begin
        ids[e] = add_op(e % 2, spare_register(regs, count, 3 * e + shift));
        fillers.push_back(ids[e]);
      end
      op_release[ids[e]] = 0;
    end
    summary = flushed ? "flushed writers, registers at holder entries" : "waiting writers, registers at holder entries";
    for (int i = 0; i < count; i++)
      summary = {summary, $sformatf(" %0d@%0d", regs[i], holder_entry[i])};
    $display("round of %s", summary);

    // Queue the waiting writers, which also read their own register unless a flush removes them
    for (int i = 0; i < count; i++)
      if (flushed)
        waiting[i] = add_op(i % 2, regs[i]);
      else
        waiting[i] = add_reader(i % 3 == 2 ? EITHER : i % 2, regs[i], regs[i]);
    wait_sent();
    wait_cycles(8);

    // Flush the waiting writers from the buffer, keeping every entry, and queue readers
    if (flushed) begin
      youngest = ids[DEPTH - 1];
      wait_issued(youngest, 1);
      flush_op(youngest);
      wait_cycles(3);
      for (int i = 0; i < count; i++)
        waiting[i] = add_reader(i % 3 == 2 ? EITHER : i % 2, spare_register(regs, count, 40 + i), regs[i]);
      wait_sent();
      wait_cycles(8);
    end

    // Free the lowest fillers one at a time, letting in one waiting op each
    for (int i = 0; i < count; i++) begin
      op_release[fillers[i]] = 8;
      wait_completed(fillers[i], 8);
      wait_cycles(6);
    end
    for (int m = count; m < fillers.size(); m++)
      op_release[fillers[m]] = 8;
    for (int m = count; m < fillers.size(); m++)
      wait_completed(fillers[m], 8);
    wait_cycles(12);

    // Check that every waiting op still waits for its holder
    for (int i = 0; i < count; i++)
      if (op_issued[waiting[i]] != 0)
        fail($sformatf("op %0d, reading register %0d, issued while its producer op %0d held every group",
                       waiting[i], regs[i], holder[i]));

    // Release the holders one at a time
    for (int i = 0; i < count; i++) begin
      op_release[holder[i]] = 8;
      wait_completed(holder[i], 8);
      wait_cycles(4);
    end
    drain();
    for (int i = 0; i < count; i++) begin
      expect_entry(holder[i], holder_entry[i]);
      expect_entry(waiting[i], op_entry[fillers[i]]);
    end
  endtask

  // Sweep every register through the waiting writers, then flush waiting writers of the top and bottom registers
  task automatic waiting_writer_sweep();
    int regs [8];
    int ends [4];
    for (int round = 0; round < 8; round++) begin
      for (int i = 0; i < 8; i++)
        regs[i] = (62 + 9 * round + 8 * i) % 64;
      waiting_writer_round(regs, 8, 2 * round + 1, 0);
    end
    ends[0] = 62;
    ends[1] = 63;
    ends[2] = 0;
    ends[3] = 1;
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 4; i++)
        regs[i] = ends[(i + round) % 4];
      waiting_writer_round(regs, 4, 4 * round + 1, 1);
    end
  endtask

  // Entry reuse after a completion and after a flush
  task automatic test_entry_reuse();
    int first;
    int reused;
    int consumer [3];
    int named;
    int flushed;
    int fast;
    int slow;
    int older_consumer;

    phase("reuse after a full completion");
    first = add_op(0, 10);
    wait_completed(first, 8);
    wait_cycles(3);
    reused = add_op(1, 11);
    consumer[0] = add_op(0, 12, 11);
    consumer[1] = add_op(0, 13, NONE, 10);
    consumer[2] = add_op(EITHER, 14, NONE, NONE, 11);
    lane_delay_min[1] = 9;
    lane_delay_max[1] = 9;
    drain();
    expect_entry(reused, 0);
    if (op_issue_cycle[consumer[1]][0] > op_issue_cycle[consumer[0]][0])
      fail("a reader of the freed op's register waited for the new op in its entry");

    phase("reuse after a flush in the middle of an op");
    lane_delay_min[1] = 2;
    lane_delay_max[1] = 4;
    named = add_op(0, 20);
    wait_sent();
    wait_cycles(1);
    flushed = add_op(1, 21);
    op_release[named] = 0;
    op_release[flushed] = 0;
    flush_on_issue_op = flushed;
    flush_on_issue_group = 2;
    flush_on_issue_target = named;
    wait_issued(flushed, 3);
    wait_cycles(10);
    op_release[flushed] = 8;
    wait_completed(flushed, op_issued[flushed]);
    wait_cycles(3);
    reused = add_op(1, 22);
    consumer[0] = add_op(0, 23, 22);
    consumer[1] = add_op(1, 24, NONE, 21);
    consumer[2] = add_op(0, 25, NONE, NONE, NONE, 22, 1);
    wait_issued(reused, 1);
    if (op_entry[reused] != op_entry[flushed])
      fail($sformatf("the new op took entry %0d, not the freed entry %0d", op_entry[reused], op_entry[flushed]));
    op_release[named] = 8;
    drain();

    phase("reused entry does not block an older consumer");
    lane_delay_min[0] = 1;
    lane_delay_max[0] = 2;
    fast = add_op(0, 30);
    wait_sent();
    wait_cycles(1);
    slow = add_op(1, 31);
    op_release[slow] = 0;
    wait_sent();
    wait_cycles(1);
    older_consumer = add_op(0, 32, 30, 31);
    wait_completed(fast, 8);
    wait_cycles(3);
    reused = add_op(1, 33);
    op_release[reused] = 0;
    wait_issued(reused, 8);
    expect_entry(reused, op_entry[fast]);
    op_release[slow] = 8;
    wait_issued(older_consumer, 8);
    if (op_completed[reused] != 0)
      fail("the bench released the new op too early");
    drain();

    phase("producer table after idle cycles, single micro-ops");
    stale_head_sweep(0, 0);
    stale_head_sweep(32, 0);
    phase("producer table after idle cycles, pairs");
    stale_head_sweep(0, 1);
    stale_head_sweep(32, 1);

    phase("producer table after writers removed from the buffer by a flush");
    flushed_head_sweep();

    phase("producer table while writers wait for a free entry, and after a flush removes them");
    waiting_writer_sweep();

    phase("reuse in traffic");
    generator_dependent_percent = 70;
    lane_delay_min[0] = 1;
    lane_delay_max[0] = 10;
    lane_delay_min[1] = 1;
    lane_delay_max[1] = 10;
    generate_ops = 1;
    for (int k = 0; k < 6; k++) begin
      wait_cycles(50);
      flush_random_request = 1;
    end
    generate_ops = 0;
    drain();
  endtask

  // Reset in the middle of traffic
  task automatic test_reset_traffic();
    int first;
    int reset_end;
    logic [63:0] value;

    phase("traffic before reset");
    set_config(EVENT_SELECT, 64'h4321);
    set_config(THROTTLE, 64'h506);
    generate_ops = 1;
    wait_cycles(150);
    flush_random_request = 1;
    wait_cycles(2);

    phase("reset for three cycles with junk on the inputs");
    generate_ops = 0;
    reset_block(3, 1);
    reset_end = last_reset_cycle;
    config_first = 0;
    first = add_op(EITHER, 5);
    config_write(THROTTLE, 64'h303);
    config_read_post(STATUS);
    wait_sent();
    if (op_sent_cycle[first] != reset_end + 4)
      fail($sformatf("the first micro-op after reset went in cycle %0d, reset ended in cycle %0d", op_sent_cycle[first], reset_end));
    config_read(THROTTLE, value);
    if (value != 64'h303)
      fail($sformatf("THROTTLE reads %0h after reset and a write", value));
    config_read(EVENT_SELECT, value);
    if (value != 0)
      fail("EVENT_SELECT kept its value through reset");

    phase("traffic after reset");
    set_config(EVENT_SELECT, 64'h5555);
    generate_ops = 1;
    wait_cycles(120);

    phase("one-cycle reset with the ports busy");
    generate_ops = 0;
    reset_block(1, 0);
    reset_end = last_reset_cycle;
    config_read_post(PORT_ENABLE);
    first = add_op(0, 6);
    wait_sent();
    if (op_sent_cycle[first] != reset_end + 4)
      fail($sformatf("the first micro-op after reset went in cycle %0d, reset ended in cycle %0d", op_sent_cycle[first], reset_end));
    drain();

    phase("reset during a flush and a full configuration queue");
    set_config(EVENT_SELECT, 64'h7531);
    set_config(THROTTLE, 64'h602);
    set_config(PORT_ENABLE, 64'h1);
    generate_ops = 1;
    wait_cycles(60);
    inject(1, 55, 1);
    flush_raw(62);
    flush_everything();
    for (int k = 0; k < 4; k++)
      config_read_post(STATUS);
    generate_ops = 0;
    reset_block(2, 1);
    reset_end = last_reset_cycle;
    for (int a = 0; a < 9; a++)
      config_read_post(8'(a));
    wait_cycles(20);
    expect_status(0, 0, 4'b0000);
    generate_ops = 1;
    wait_cycles(100);
    generate_ops = 0;
    drain();
  endtask

  // Error injection
  task automatic test_errors();
    int completions_before;
    int victim;
    int blocked;
    int extra;
    logic [127:0] slot;
    logic [63:0] value;

    phase("completions for free entries");
    set_config(EVENT_SELECT, 64'h5);
    inject(0, 3, 0);
    inject(1, 60, 7);
    wait_cycles(1);
    inject(0, 47, 1);
    wait_cycles(4);
    expect_status(0, 0, 4'b0001);
    config_read(COUNTER0, value);
    if (value != 0)
      fail($sformatf("event 5 counted %0d ignored completions", value));
    set_config(STATUS, 64'h1_0000);
    expect_status(0, 0, 4'b0000);

    phase("completions with the wrong group or bus");
    lane_delay_min[0] = 3;
    lane_delay_max[0] = 3;
    victim = add_op(0, 10);
    blocked = add_op(1, 11, 10);
    op_release[victim] = 0;
    wait_issued(victim, 4);
    expect_entry(victim, 0);
    inject(1, 0, 0);
    wait_cycles(1);
    inject(0, 0, 2);
    inject(1, 1, 0);
    wait_cycles(1);
    inject(0, 0, 7);
    wait_cycles(2);
    shadow_op = victim;
    shadow_bus = -1;
    op_release[victim] = 8;
    drain();
    expect_entry(blocked, 1);
    expect_status(0, 0, 4'b0001);
    set_config(STATUS, 64'h1_0000);

    phase("flush naming a free entry");
    flush_raw(40);
    flush_raw(63);
    wait_cycles(4);
    expect_status(0, 0, 4'b0010);

    phase("micro-op without credit into a full buffer");
    set_config(PORT_ENABLE, 64'h0);
    for (int i = 0; i < DEPTH + 10; i++)
      extra = add_op(i % 3 == 2 ? EITHER : i % 3, i % 64);
    wait_sent();
    wait_cycles(8);
    expect_status(DEPTH, 10, 4'b0010);
    extra = add_op(0, 9);
    force_op(extra, 0);
    wait_cycles(4);
    expect_status(DEPTH, 10, 4'b0110);

    // Drop a micro-op without credit behind a configuration packet in the decode cycle of a flush
    phase("micro-op without credit behind a configuration packet in the cycle of a flush");
    set_config(STATUS, 64'h4_0000);
    force_config(1, EVENT_SELECT, 64'h5, 1);
    extra = add_op(1, 19);
    force_op(extra, 0);
    flush_request = 1;
    flush_request_all = 1;
    @(posedge clk);
    wait_cycles(4);
    expect_status(0, 0, 4'b0110);

    // Drop two micro-ops without credit in the decode cycle of a flush, for want of room
    phase("micro-ops without credit in the cycle of a flush");
    set_config(STATUS, 64'h4_0000);
    for (int i = 0; i < DEPTH + 10; i++)
      extra = add_op(i % 3 == 2 ? EITHER : i % 3, i % 64);
    wait_sent();
    wait_cycles(8);
    expect_status(DEPTH, 10, 4'b0010);
    extra = add_op(0, 20);
    force_op(extra, 0);
    extra = add_op(1, 21);
    force_op(extra, 0);
    flush_request = 1;
    flush_request_all = 1;
    @(posedge clk);
    wait_cycles(4);
    expect_status(0, 0, 4'b0110);
    set_config(PORT_ENABLE, 64'h3);
    drain();

    phase("micro-op without credit as an entry frees");
    set_config(STATUS, 64'h4_0000);
    victim = add_op(0, 12);
    op_release[victim] = 0;
    wait_issued(victim, 8);
    set_config(PORT_ENABLE, 64'h1);
    for (int i = 0; i < DEPTH + 9; i++)
      extra = add_op(1, i % 64);
    wait_sent();
    wait_cycles(8);
    expect_status(DEPTH, 10, 4'b0010);
    extra = add_op(1, 13);
    force_op(extra, 1);
    extra = add_op(1, 14);
    force_op(extra, 0);
    force_wait_op = victim;
    op_release[victim] = 8;
    wait_completed(victim, 8);
    wait_cycles(4);
    expect_status(DEPTH, 10, 4'b0110);
    set_config(PORT_ENABLE, 64'h3);
    drain();

    phase("micro-op without credit into room");
    send_limit = 0;
    for (int i = 0; i < 10; i++)
      extra = add_op(i % 2, 40 + i);
    extra = add_op(1, 50, 40);
    force_op(extra, 1);
    send_limit = 2;
    drain();

    phase("configuration packets without credit");
    config_write(EVENT_SELECT, 64'h1);
    config_write(EVENT_SELECT, 64'h12);
    wait_sent();
    force_config(1, EVENT_SELECT, 64'h123, 1);
    force_config(1, EVENT_SELECT, 64'h1234, 0);
    wait_cycles(6);
    config_read(EVENT_SELECT, value);
    if (value != 64'h123)
      fail($sformatf("EVENT_SELECT reads %0h after a dropped packet", value));
    expect_status(0, 0, 4'b1110);

    phase("flags cleared one at a time");
    set_config(STATUS, 64'h4_0000);
    expect_status(0, 0, 4'b1010);
    set_config(STATUS, 64'h8_0000);
    expect_status(0, 0, 4'b0010);
    config_write(STATUS, 64'h2_0000);
    wait_cycles(1);
    flush_raw(41);
    wait_cycles(4);
    expect_status(0, 0, 4'b0010);
    set_config(STATUS, 64'hF_0000);
    expect_status(0, 0, 4'b0000);

    phase("errors in traffic");
    set_config(EVENT_SELECT, 64'h5);
    set_config(COUNTER0, 64'h0);
    completions_before = completions_driven;
    generate_ops = 1;
    for (int k = 0; k < 30; k++) begin
      wait_cycles(8);
      random_error();
    end
    generate_ops = 0;
    drain();
    config_read(COUNTER0, value);
    if (value != 64'(completions_driven - completions_before))
      fail($sformatf("event 5 counted %0d completions, the lanes sent %0d", value, completions_driven - completions_before));
  endtask

  // Inject one error that the block must ignore
  task automatic random_error();
    int candidates [$];
    int id;
    case (random_range(0, 3))
      0: begin
        for (int i = first_live_id; i < next_id; i++)
          if (op_order[i] >= 0 && !op_dead[i] && op_issued[i] > op_completed[i])
            candidates.push_back(i);
        if (candidates.size() > 0) begin
          id = candidates[random_range(0, candidates.size() - 1)];
          inject(1 - op_port[id], op_entry[id], random_range(0, 7));
        end
      end
      1: inject(random_range(0, 1), random_range(DEPTH, 63), random_range(0, 7));
      2: flush_raw(random_range(DEPTH, 63));
      default: begin
        for (int i = first_live_id; i < next_id; i++)
          if (op_order[i] >= 0 && !op_dead[i] && op_issued[i] > op_completed[i])
            candidates.push_back(i);
        if (candidates.size() > 0) begin
          id = candidates[random_range(0, candidates.size() - 1)];
          inject(op_port[id], op_entry[id], (op_completed[id] + random_range(1, 7)) % 8);
        end
      end
    endcase
  endtask

  // Free one entry of a full queue and wait until it is free
  task automatic free_entry(int id);
    op_release[id] = 8;
    wait_completed(id, 8);
    wait_cycles(2);
  endtask

  // Send one op into the lowest free entry, keeping its last completion back
  function automatic int refill(int entry);
    int id;
    id = add_op(entry % 2, entry);
    op_release[id] = 7;
    return id;
  endfunction

  // Walk the lowest free entry of one parity below every higher free entry of that parity
  task automatic hole_walk(int parity);
    int owner [DEPTH];
    for (int k = 0; k < DEPTH; k++) begin
      owner[k] = add_op(k % 2, k);
      op_release[owner[k]] = 7;
    end
    wait_sent();
    for (int k = 0; k < DEPTH; k++)
      wait_issued(owner[k], 8);
    for (int high = DEPTH - 2 + parity; high >= parity; high -= 2) begin
      free_entry(owner[high]);
      for (int low = parity; low < high; low += 2) begin
        free_entry(owner[low]);
        owner[low] = refill(low);
        wait_sent();
        wait_cycles(3);
      end
      owner[high] = refill(high);
      wait_sent();
      wait_cycles(3);
    end
    for (int k = 0; k < DEPTH; k++)
      wait_issued(owner[k], 1);
    for (int k = 0; k < DEPTH; k++)
      expect_entry(owner[k], k);
    flush_everything();
    for (int k = 0; k < DEPTH; k++)
      op_release[owner[k]] = 8;
    drain();
  endtask

  // Two micro-ops a cycle into an empty queue
  task automatic test_full_rate();
    int start;
    int sent_before;
    int id;
    int first_stall;
    logic [63:0] value;

    phase("full rate with both ports disabled");
    set_config(PORT_ENABLE, 64'h0);
    set_config(EVENT_SELECT, 64'h7744);
    wait_credits();
    send_limit = 0;
    for (int i = 0; i < 64; i++)
      id = add_op(i % 3 == 2 ? EITHER : i % 3, i, i > 0 && i % 2 == 1 ? i - 1 : NONE, i > 4 ? i - 4 : NONE);
    wait_cycles(1);
    send_limit = 2;
    start = cycle;
    first_stall = -1;
    for (int k = 0; k < 40; k++) begin
      @(posedge clk);
      if (uops_sent_now != 2 && first_stall < 0)
        first_stall = k;
    end
    if (first_stall != (DEPTH + 10) / 2)
      fail($sformatf("rename sent two micro-ops a cycle for %0d cycles, expected %0d", first_stall, (DEPTH + 10) / 2));
    expect_status(DEPTH, 10, 4'b0000);
    config_read(COUNTER0, value);
    if (value != DEPTH)
      fail($sformatf("COUNTER0 counted %0d allocations", value));
    config_read(COUNTER0 + 2, value);
    if (value == 0)
      fail("event 7 counted no stalled cycle");
    set_config(PORT_ENABLE, 64'h3);
    drain();

    // Check the even and odd picks with two entries of a parity free
    phase("lowest free even entry below another free even entry");
    hole_walk(0);
    phase("lowest free odd entry below another free odd entry");
    hole_walk(1);

    phase("full rate with both ports issuing");
    wait_credits();
    send_limit = 0;
    for (int i = 0; i < 80; i++)
      id = add_op(i % 3 == 2 ? EITHER : i % 2, i % 64, NONE, i > 8 && i % 4 == 0 ? (i - 8) % 64 : NONE);
    wait_cycles(1);
    send_limit = 2;
    drain();
  endtask

  // Random mix of everything
  task automatic test_random();
    int length;
    int reset_at;
    int hold_id;
    int choice;
    logic [63:0] data;
    length = 2400;
    reset_at = random_range(600, 1800);
    phase("random traffic");
    generator_port_weight[0] = random_range(10, 50);
    generator_port_weight[1] = random_range(10, 50);
    generator_port_weight[2] = random_range(10, 50);
    generate_ops = 1;
    random_slot_order = 1;
    for (int t = 0; t < length; t++) begin
      if (t % 100 == 0) begin
        for (int p = 0; p < 2; p++) begin
          lane_delay_min[p] = random_range(1, 6);
          lane_delay_max[p] = lane_delay_min[p] + random_range(0, 8);
        end
        generator_dependent_percent = random_range(0, 90);
        generator_source_percent = random_range(10, 70);
        generator_wait_all_percent = random_range(0, 20);
        generator_store_percent = random_range(0, 30);
        generator_whole_percent = random_range(0, 15);
        send_limit = chance(150) ? 1 : 2;
      end
      if (t == reset_at) begin
        phase("random reset");
        reset_block(random_range(1, 3), chance(500));
        generate_ops = 1;
      end
      if (chance(8))
        flush_random_request = 1;
      if (chance(2)) begin
        flush_request = 1;
        flush_request_all = 1;
      end
      if (chance(10))
        random_error();
      if (chance(15)) begin
        hold_id = random_range(first_live_id, next_id - 1);
        if (hold_id >= 0 && hold_id < next_id)
          op_release[hold_id] = 0;
      end
      if (chance(30))
        for (int id = first_live_id; id < next_id; id++)
          op_release[id] = 8;
      if (chance(40)) begin
        choice = random_range(0, 9);
        data = {random32(), random32()};
        case (choice)
          0: config_write(PORT_ENABLE, chance(600) ? 64'h3 : data);
          1: config_write(THROTTLE, chance(400) ? 64'h707 : data);
          2: config_write(EVENT_SELECT, data);
          3: config_write(COUNTER0 + 8'(random_range(0, 3)), data);
          4: config_write(STATUS, data);
          5: config_write(8'(random32()), data);
          6: config_read_post(8'(random_range(0, 9)));
          7: config_read_post(8'(random32()));
          default: config_read_post(STATUS);
        endcase
      end
      if (t % 300 == 299) begin
        config_write(PORT_ENABLE, 64'h3);
        config_write(THROTTLE, 64'h707);
      end
      @(posedge clk);
    end
    phase("random drain");
    random_slot_order = 0;
    default_config();
    $display("new writers of a register whose flushed writer still drained: %0d", flushed_writer_reuses);
  endtask

  // Set every lane to one completion delay
  task automatic fixed_lanes(int delay);
    for (int p = 0; p < 2; p++) begin
      lane_delay_min[p] = delay;
      lane_delay_max[p] = delay;
      lane_pace[p] = 1;
    end
  endtask

  task automatic expect_issued(int id, int count, string what);
    if (op_issued[id] != count)
      fail($sformatf("%s: op %0d issued %0d groups, expected %0d", what, id, op_issued[id], count));
  endtask

  task automatic expect_issue_cycle(int id, int group, int expected, string what);
    if (op_issue_cycle[id][group] != expected)
      fail($sformatf("%s: op %0d issued group %0d in cycle %0d, expected cycle %0d", what, id, group,
                     op_issue_cycle[id][group], expected));
  endtask

  // Return the cycle in which an op that stays ready issues a group behind one producer
  function automatic int follow_cycle(int id, int group, int producer);
    int due;
    due = op_complete_cycle[producer][group] + 5;
    if (group > 0 && op_issue_cycle[id][group-1] + 1 > due)
      due = op_issue_cycle[id][group-1] + 1;
    return due;
  endfunction

  task automatic expect_flags(logic [3:0] flag_bits);
    logic [63:0] value;
    config_read(STATUS, value);
    if (value[19:16] != flag_bits)
      fail($sformatf("STATUS %0h, expected flags %0h", value, flag_bits));
  endtask

  // Flush an op younger than a named op while some of its groups are still in the lanes
  task automatic flush_behind(int named, int victim, int granted);
    wait_issued(victim, granted);
    wait_cycles(6);
    expect_issued(victim, granted, "before the flush");
    flush_op(named);
    wait_cycles(1);
  endtask

  // Send a new writer a set number of cycles before the flushed writer's last completion
  task automatic flushed_writer_free_timing(int offset);
    int named;
    int writer;
    int renewed;
    named = add_op(0, 37);
    writer = add_op(1, 46, 37);
    op_release[named] = 2;
    op_release[writer] = 1;
    flush_behind(named, writer, 2);
    wait_cycles(4);
    renewed = add_op(0, 46);
    wait_cycles(offset);
    op_release[writer] = 8;
    wait_completed(renewed, 8);
    op_release[named] = 8;
    drain();
  endtask

  // Free the filler op that holds an entry
  task automatic free_filler(int holder [DEPTH], int entry);
    op_release[holder[entry]] = 8;
    wait_completed(holder[entry], 8);
    wait_cycles(2);
  endtask

  // Put a flushed writer of one register in entry w and send new writers of it and of near registers
  // The new writers take an even entry as the older op of a pair, an odd entry as the younger op,
  // and an odd entry alone, the three ways in which an allocation row is built.
  task automatic flushed_writer_entry_round(int w, inout int holder [DEPTH]);
    int even_entry;
    int odd_low;
    int odd_high;
    int register;
    int near;
    int writer;
    int named;
    int pair [2];
    int renewed [3];
    int filler;

    even_entry = 2 * ((w / 2 + 7) % 20);
    odd_low = 2 * ((w / 2 + 13) % 20) + 1;
    odd_high = 2 * ((w / 2 + 3) % 20) + 1;
    if (odd_low > odd_high) begin
      odd_low = odd_high;
      odd_high = 2 * ((w / 2 + 13) % 20) + 1;
    end
    register = (23 * w + 5) % 64;
    $display("flushed writer of register %0d in entry %0d, new writers in entries %0d, %0d and %0d",
             register, w, even_entry, odd_low, odd_high);

    // Place the writer in entry w and flush it behind the youngest filler
    free_filler(holder, w);
    writer = add_op(w % 2, register);
    op_release[writer] = 0;
    wait_issued(writer, 8);
    expect_entry(writer, w);
    free_filler(holder, even_entry);
    free_filler(holder, odd_low);
    free_filler(holder, odd_high);
    named = -1;
    for (int e = 0; e < DEPTH; e++)
      if (e != w && e != even_entry && e != odd_low && e != odd_high && holder[e] > named)
        named = holder[e];
    flush_op(named);
    wait_cycles(3);

    // Send pairs of writers of registers one bit away, which must not wait
    for (int b = 0; b < 6; b++) begin
      near = register ^ (1 << b);
      pair[0] = add_op(0, near);
      pair[1] = add_op(1, near);
      wait_completed(pair[0], 8);
      wait_completed(pair[1], 8);
      wait_cycles(2);
      expect_entry(pair[0], even_entry);
      expect_entry(pair[1], odd_low);
    end

    // Send new writers of the register, which wait until the flushed writer frees
    renewed[0] = add_op(0, register);
    renewed[1] = add_op(1, register);
    wait_sent();
    near = add_op(EITHER, register ^ (1 << (w % 6)));
    wait_completed(near, 8);
    wait_cycles(2);
    expect_entry(near, odd_high);
    renewed[2] = add_op(EITHER, register);
    wait_sent();
    wait_cycles(12);
    foreach (renewed[k])
      expect_issued(renewed[k], 0, "new writer behind a flushed writer that holds every group");
    op_release[writer] = 8;
    foreach (renewed[k])
      wait_completed(renewed[k], 8);
    expect_entry(renewed[0], even_entry);
    expect_entry(renewed[1], odd_low);
    expect_entry(renewed[2], odd_high);
    wait_cycles(2);

    // Refill the four entries with held fillers
    for (int k = 0; k < 4; k++) begin
      filler = add_op(k % 2, (5 * w + k) % 64);
      op_release[filler] = 0;
      wait_issued(filler, 8);
      holder[op_entry[filler]] = filler;
    end
  endtask

  // Sweep the flushed writer through every entry
  task automatic flushed_writer_entry_sweep();
    int holder [DEPTH];
    for (int e = 0; e < DEPTH; e++) begin
      holder[e] = add_op(e % 2, (3 * e + 1) % 64);
      op_release[holder[e]] = 0;
    end
    wait_sent();
    for (int e = 0; e < DEPTH; e++) begin
      wait_issued(holder[e], 8);
      expect_entry(holder[e], e);
    end
    for (int w = 0; w < DEPTH; w++)
      flushed_writer_entry_round(w, holder);
    drain();
  endtask

  // A new writer of a register that a flushed op still writes
  task automatic test_flushed_writer();
    int named;
    int writer;
    int second;
    int renewed;
    int partner;
    int reader;
    int slow;

    phase("flushed writer: the new writer waits for each granted group of the old one");
    fixed_lanes(2);
    named = add_op(0, 30);
    writer = add_op(1, 40, 30);
    op_release[named] = 3;
    op_release[writer] = 0;
    flush_behind(named, writer, 3);
    renewed = add_op(EITHER, 40);
    wait_sent();
    wait_cycles(15);
    expect_issued(renewed, 0, "flushed writer holds group 0");
    op_release[writer] = 1;
    wait_completed(writer, 1);
    wait_cycles(12);
    expect_issued(renewed, 1, "flushed writer wrote group 0 only");
    reader = add_op(0, 32, NONE, 40);
    op_release[writer] = 8;
    op_release[named] = 8;
    drain();
    if (op_issue_cycle[renewed][3] < op_complete_cycle[writer][2] + 5)
      fail("the new writer issued group 3 before the flushed writer freed");

    phase("flushed writer: a pair of new writers behind two flushed writers");
    named = add_op(0, 33);
    writer = add_op(1, 41, 33);
    second = add_op(0, 42);
    op_release[named] = 2;
    op_release[writer] = 0;
    op_release[second] = 0;
    wait_issued(second, 8);
    flush_behind(named, writer, 2);
    partner = add_op(1, 42);
    renewed = add_op(0, 41);
    reader = add_op(EITHER, 34, 41, 42);
    wait_sent();
    wait_cycles(12);
    expect_issued(partner, 0, "behind a flushed writer of register 42");
    expect_issued(renewed, 0, "behind a flushed writer of register 41");
    op_release[second] = 4;
    wait_completed(second, 4);
    wait_cycles(10);
    expect_issued(partner, 4, "flushed writer of register 42 wrote four groups");
    expect_issued(renewed, 0, "flushed writer of register 41 wrote nothing");
    op_release[writer] = 8;
    op_release[second] = 8;
    op_release[named] = 8;
    drain();

    phase("flushed writer: two flushed writers of one register");
    named = add_op(0, 35);
    writer = add_op(1, 43, 35);
    second = add_op(0, 43);
    op_release[named] = 2;
    op_release[writer] = 0;
    op_release[second] = 0;
    wait_issued(second, 8);
    flush_behind(named, writer, 2);
    renewed = add_op(1, 43);
    wait_sent();
    op_release[second] = 8;
    wait_completed(second, 8);
    wait_cycles(12);
    expect_issued(renewed, 0, "the other flushed writer holds group 0");
    op_release[writer] = 1;
    wait_completed(writer, 1);
    wait_cycles(12);
    expect_issued(renewed, 1, "the other flushed writer wrote group 0 only");
    op_release[writer] = 8;
    op_release[named] = 8;
    drain();

    phase("flushed writer: a wait-all new writer starts once the flushed writer frees");
    named = add_op(0, 38);
    writer = add_op(1, 47, 38);
    op_release[named] = 2;
    op_release[writer] = 0;
    flush_behind(named, writer, 2);
    renewed = add_op(EITHER, 47, NONE, NONE, NONE, NONE, 1);
    wait_sent();
    wait_cycles(12);
    expect_issued(renewed, 0, "wait-all writer behind a flushed writer");
    op_release[writer] = 8;
    op_release[named] = 8;
    drain();
    if (op_issue_cycle[renewed][0] > op_complete_cycle[writer][1] + 5)
      fail("the wait-all writer started more than five cycles after the flushed writer's last completion");

    phase("flushed writer: a flushed whole-result writer holds the new writer until it frees");
    slow = add_op(1, 44);
    op_release[slow] = 0;
    named = add_op(0, 36);
    writer = add_op(0, 45, 36, NONE, NONE, NONE, 0, 1, 1);
    op_release[named] = 2;
    op_release[writer] = 0;
    flush_behind(named, writer, 2);
    renewed = add_op(EITHER, 45, 44);
    wait_sent();
    op_release[slow] = 4;
    op_release[writer] = 1;
    wait_completed(slow, 4);
    wait_completed(writer, 1);
    wait_cycles(12);
    expect_issued(renewed, 0, "the flushed whole-result writer completed group 0 but has not freed");
    op_release[writer] = 8;
    wait_completed(writer, 2);
    wait_cycles(12);
    expect_issued(renewed, 4, "the flushed writer freed and the element-wise producer wrote four groups");
    expect_issue_cycle(renewed, 0, op_complete_cycle[writer][1] + 5, "new writer after the flushed writer frees");
    op_release[slow] = 8;
    op_release[named] = 8;
    drain();
    expect_issue_cycle(renewed, 4, op_complete_cycle[slow][4] + 5, "new writer follows its element-wise producer");
    for (int g = 5; g < 8; g++)
      expect_issue_cycle(renewed, g, follow_cycle(renewed, g, slow), "new writer follows its element-wise producer");

    phase("flushed writer: new writer sent around the old writer's last completion");
    for (int offset = 0; offset < 4; offset++)
      flushed_writer_free_timing(offset);

    phase("flushed writer: the flushed writer in every entry");
    flushed_writer_entry_sweep();

    phase("flushed writer: traffic that gives flushed registers to new writers");
    generator_dependent_percent = 60;
    generator_source_percent = 40;
    for (int p = 0; p < 2; p++) begin
      lane_delay_min[p] = 3;
      lane_delay_max[p] = 12;
    end
    flushed_writer_reuses = 0;
    generate_ops = 1;
    for (int k = 0; k < 20; k++) begin
      wait_cycles(30);
      flush_random_request = 1;
    end
    generate_ops = 0;
    drain();
    $display("new writers of a register whose flushed writer still drained: %0d", flushed_writer_reuses);
    if (flushed_writer_reuses == 0)
      fail("no new writer took the register of a flushed op that still drained");
  endtask

  // A flush that names an entry already flushed
  task automatic test_flush_flushed();
    int named;
    int drained;
    int kept [2];
    int buffered [8];
    int fresh [2];
    logic [63:0] value;

    phase("flush naming a flushed entry, with correct-path ops in entries and in the buffer");
    set_config(EVENT_SELECT, 64'h6);
    fixed_lanes(2);
    named = add_op(0, 20);
    drained = add_op(1, 21, 20);
    op_release[named] = 2;
    op_release[drained] = 0;
    flush_behind(named, drained, 2);
    wait_cycles(2);
    kept[0] = add_op(0, 22);
    kept[1] = add_op(1, 23, 22);
    op_release[kept[0]] = 0;
    op_release[kept[1]] = 0;
    wait_issued(kept[0], 1);
    wait_credits();

    // Send pairs in the two cycles before the flush, in its cycle and in the next
    send_limit = 0;
    for (int i = 0; i < 8; i++)
      buffered[i] = add_op(i % 2, 24 + i, i % 4 == 1 ? 22 : NONE);
    send_limit = 2;
    wait_cycles(2);
    flush_raw(op_entry[drained]);
    wait_cycles(12);
    expect_flags(4'b0000);
    config_read(COUNTER0, value);
    if (value != 1)
      fail($sformatf("event 6 counted %0d flushes, expected 1", value));
    op_release[drained] = 8;
    op_release[named] = 8;
    op_release[kept[0]] = 8;
    op_release[kept[1]] = 8;
    drain();

    phase("flush naming a flushed entry in the cycle of its last completion");
    named = add_op(0, 20);
    drained = add_op(1, 21, 20);
    op_release[named] = 3;
    op_release[drained] = 2;
    flush_behind(named, drained, 3);
    kept[0] = add_op(1, 22);
    kept[1] = add_op(0, 23, 22);
    op_release[kept[0]] = 0;
    wait_issued(kept[0], 2);
    flush_after(drained, 2, 0, FLUSH_ENTRY, op_entry[drained]);
    op_release[drained] = 8;
    wait_completed(drained, 3);
    wait_cycles(6);
    expect_flags(4'b0000);
    config_read(COUNTER0, value);
    if (value != 2)
      fail($sformatf("event 6 counted %0d flushes, expected 2", value));
    op_release[kept[0]] = 8;
    op_release[named] = 8;
    drain();

    phase("flush naming entries that a flush_all left draining");
    named = add_op(0, 50);
    drained = add_op(1, 51);
    op_release[named] = 0;
    op_release[drained] = 0;
    wait_issued(drained, 4);
    flush_everything();
    wait_cycles(3);
    kept[0] = add_op(0, 52);
    kept[1] = add_op(1, 53, 52);
    op_release[kept[0]] = 0;
    wait_issued(kept[0], 1);
    flush_raw(op_entry[named]);
    flush_raw(op_entry[drained]);
    wait_cycles(8);
    expect_flags(4'b0000);
    op_release[named] = 8;
    op_release[drained] = 8;
    op_release[kept[0]] = 8;
    drain();

    phase("second of two consecutive flushes names an entry that the first flushed");
    named = add_op(0, 54);
    drained = add_op(1, 55, 54);
    op_release[named] = 1;
    op_release[drained] = 0;
    wait_issued(drained, 1);
    wait_cycles(6);
    send_limit = 0;
    fresh[0] = add_op(0, 56);
    fresh[1] = add_op(1, 57, 56);
    send_after_flush = 1;
    flush_op(named);
    flush_raw(op_entry[drained]);
    wait_cycles(12);
    if (op_squashed[fresh[0]] || op_squashed[fresh[1]] || op_sent_cycle[fresh[0]] < 0)
      fail("the bench squashed or held back the micro-ops sent in the cycle after the first flush");
    expect_flags(4'b0000);
    op_release[drained] = 8;
    op_release[named] = 8;
    drain();
    if (op_completed[fresh[0]] != 8 || op_completed[fresh[1]] != 8)
      fail("a micro-op sent in the cycle after the flush did not complete");
  endtask

  // Flush whose effect meets the grant of a group of the flushed entry
  task automatic grant_flush_round(int group, bit everything);
    int named;
    int producer;
    int victim;
    int pair [2];
    int later [2];
    int held;
    named = add_op(0, 9);
    producer = add_op(0, 10);
    victim = add_op(1, 11, 10);
    op_release[named] = 0;
    op_release[producer] = group + 1;
    op_release[victim] = group;
    flush_after(producer, group, 1, everything ? FLUSH_ALL : FLUSH_OP, named);
    wait_sent();

    // Send a pair in the cycle after the flush, which keeps it
    send_limit = 0;
    pair[0] = add_op(0, 12);
    pair[1] = add_op(1, 13);
    op_release[pair[0]] = 0;
    op_release[pair[1]] = 0;
    send_after_flush = 1;
    wait_sent();
    wait_cycles(12);
    expect_issued(victim, group + 1, "grant in the flush cycle");
    expect_entry(named, 0);
    expect_entry(producer, 1);
    expect_entry(victim, 2);
    expect_entry(pair[0], 4);
    held = group < 7 ? 5 : 4;
    expect_status(held, 0, 4'b0000);

    // Free the victim with its last group, then let a new pair take its entry
    op_release[victim] = 8;
    wait_completed(victim, group + 1);
    wait_cycles(3);
    expect_status(held - 1, 0, 4'b0000);
    later[0] = add_op(0, 14);
    later[1] = add_op(1, 15);
    wait_issued(later[0], 1);
    expect_entry(later[0], 2);
    op_release[named] = 8;
    op_release[producer] = 8;
    op_release[pair[0]] = 8;
    op_release[pair[1]] = 8;
    drain();
  endtask

  // Grant and flush of one entry in one cycle
  task automatic test_grant_flush();
    int groups [3];
    groups[0] = 0;
    groups[1] = 3;
    groups[2] = 7;
    fixed_lanes(2);
    for (int round = 0; round < 6; round++) begin
      if (round < 3)
        phase($sformatf("grant of group %0d in the cycle that a flush naming an older entry takes effect", groups[round]));
      else
        phase($sformatf("grant of group %0d in the cycle that a flush_all takes effect", groups[round - 3]));
      grant_flush_round(groups[round % 3], round >= 3);
    end
  endtask

  // Check a reader of a whole-result producer and of a slower element-wise one
  task automatic whole_and_element_check(int consumer, int producer, int element);
    if (op_complete_cycle[element][0] >= op_complete_cycle[producer][7]
        || op_complete_cycle[producer][7] >= op_complete_cycle[element][7])
      fail("the whole-result producer did not free between the element-wise producer's groups 0 and 7");
    expect_issue_cycle(consumer, 0, op_complete_cycle[producer][7] + 5, "reader once the whole-result producer frees");
    for (int g = 1; g < 8; g++)
      expect_issue_cycle(consumer, g, follow_cycle(consumer, g, element), "reader follows its element-wise producer");
    if (op_issue_cycle[consumer][0] >= op_complete_cycle[element][7])
      fail("the reader of a whole-result producer waited for group 7 of its element-wise producer");
  endtask

  // Whole-result producers and their dependents
  task automatic test_whole_result();
    int producer;
    int element;
    int consumer;
    int plain;
    int middle;
    int readers [3];

    phase("whole result: element-wise readers in every source field");
    lane_delay_min[0] = 3;
    lane_delay_max[0] = 3;
    lane_delay_min[1] = 2;
    lane_delay_max[1] = 2;
    producer = add_op(0, 50, NONE, NONE, NONE, NONE, 0, 1, 1);
    readers[0] = add_op(1, 51, 50);
    readers[1] = add_op(1, 52, NONE, NONE, 50);
    readers[2] = add_op(0, 53, NONE, 50, NONE, 50);
    drain();
    foreach (readers[m])
      if (op_issue_cycle[readers[m]][0] < op_complete_cycle[producer][7] + 5)
        fail($sformatf("op %0d issued before the whole-result producer completed group 7", readers[m]));
    expect_issue_cycle(readers[0], 0, op_complete_cycle[producer][7] + 5, "oldest reader on port 1 once the producer frees");
    expect_issue_cycle(readers[2], 0, op_complete_cycle[producer][7] + 5, "reader on port 0 once the producer frees");

    phase("whole result: a reader of it and of a slower element-wise producer");
    lane_delay_min[1] = 2;
    lane_delay_max[1] = 2;
    lane_pace[1] = 6;
    element = add_op(1, 54);
    producer = add_op(0, 55, NONE, NONE, NONE, NONE, 0, 1, 1);
    consumer = add_op(0, 56, 54, 55);
    plain = add_op(1, 57, 54);
    drain();
    whole_and_element_check(consumer, producer, element);
    if (op_issue_cycle[plain][0] >= op_complete_cycle[element][7])
      fail("an element-wise reader waited for group 7");

    phase("whole result: the younger op of a pair reads it");
    element = add_op(1, 58);
    wait_sent();
    producer = add_op(0, 59, NONE, NONE, NONE, NONE, 0, 1, 1);
    consumer = add_op(1, 60, 59, NONE, NONE, 58);
    drain();
    if (op_sent_cycle[consumer] != op_sent_cycle[producer])
      fail("the whole-result producer and its reader were not sent as one pair");
    whole_and_element_check(consumer, producer, element);

    phase("whole result: producer freed before its reader takes an entry");
    producer = add_op(0, 61, NONE, NONE, NONE, NONE, 0, 1, 1);
    wait_completed(producer, 8);
    wait_cycles(3);
    element = add_op(1, 62);
    consumer = add_op(0, 63, 61, 62);
    drain();
    for (int g = 0; g < 8; g++)
      expect_issue_cycle(consumer, g, follow_cycle(consumer, g, element), "reader of a freed whole-result producer");

    phase("whole result: a chain through an element-wise op");
    lane_pace[1] = 1;
    lane_delay_min[0] = 6;
    lane_delay_max[0] = 6;
    producer = add_op(0, 20, NONE, NONE, NONE, NONE, 0, 1, 1);
    middle = add_op(1, 21, 20);
    consumer = add_op(0, 22, 21);
    plain = add_op(1, 20, NONE, NONE, NONE, 20);
    drain();
    if (op_issue_cycle[consumer][1] >= op_complete_cycle[middle][7])
      fail("a reader of an element-wise op waited for its group 7");

    phase("whole result: traffic with many whole-result producers");
    generator_whole_percent = 40;
    generator_dependent_percent = 80;
    generator_source_percent = 50;
    for (int p = 0; p < 2; p++) begin
      lane_delay_min[p] = 1;
      lane_delay_max[p] = 8;
    end
    generate_ops = 1;
    for (int k = 0; k < 6; k++) begin
      wait_cycles(50);
      flush_random_request = 1;
    end
    generate_ops = 0;
    drain();
  endtask

  // Micro-ops that write no register
  task automatic test_no_destination();
    int writer;
    int store;
    int reader;
    int named;
    int renewed;

    phase("no destination: a store leaves the producer table alone");
    fixed_lanes(2);
    writer = add_op(0, 40);
    op_release[writer] = 0;
    wait_issued(writer, 8);
    store = add_op(1, 40, NONE, NONE, NONE, 40, 0, 0);
    op_release[store] = 0;
    wait_sent();
    wait_cycles(2);
    reader = add_op(0, 41, 40);
    wait_sent();
    wait_cycles(15);
    expect_issued(reader, 0, "the writer of register 40 holds every group");
    op_release[writer] = 8;
    wait_completed(reader, 8);
    if (op_completed[store] != 0)
      fail("the bench completed the held store");
    op_release[store] = 8;
    drain();

    phase("no destination: the younger op of a pair reads the store's register number");
    writer = add_op(1, 42);
    op_release[writer] = 0;
    wait_sent();
    store = add_op(0, 42, 43, NONE, NONE, NONE, 0, 0);
    reader = add_op(1, 44, 42);
    op_release[store] = 0;
    wait_sent();
    wait_cycles(15);
    expect_issued(reader, 0, "the writer of register 42 holds every group");
    op_release[writer] = 8;
    wait_completed(reader, 8);
    op_release[store] = 8;
    drain();
    store = add_op(0, 45, NONE, NONE, NONE, NONE, 0, 0);
    reader = add_op(1, 46, NONE, 45);
    op_release[store] = 0;
    wait_completed(reader, 8);
    if (op_sent_cycle[reader] != op_sent_cycle[store])
      fail("the store and its reader were not sent as one pair");
    op_release[store] = 8;
    drain();

    phase("no destination: a flushed store does not hold a new writer");
    named = add_op(0, 47);
    store = add_op(1, 48, 47, NONE, NONE, NONE, 0, 0);
    op_release[named] = 2;
    op_release[store] = 0;
    flush_behind(named, store, 2);
    renewed = add_op(1, 48);
    wait_completed(renewed, 8);
    op_release[store] = 8;
    op_release[named] = 8;
    drain();

    phase("no destination: a store reuses the entry that the table names");
    writer = add_op(0, 49);
    wait_completed(writer, 8);
    wait_cycles(3);
    store = add_op(0, 49, NONE, NONE, NONE, NONE, 0, 0);
    op_release[store] = 0;
    wait_issued(store, 1);
    expect_entry(store, op_entry[writer]);
    reader = add_op(1, 50, 49);
    wait_completed(reader, 8);
    op_release[store] = 8;
    drain();

    phase("no destination: a later reader waits for the next writer, not the store");
    store = add_op(0, 51, NONE, NONE, NONE, NONE, 0, 0);
    op_release[store] = 0;
    writer = add_op(1, 51);
    op_release[writer] = 0;
    reader = add_op(0, 52, 51);
    wait_sent();
    wait_cycles(15);
    expect_issued(reader, 0, "the writer of register 51 holds every group");
    op_release[writer] = 8;
    wait_completed(reader, 8);
    op_release[store] = 8;
    drain();

    phase("no destination: traffic with many stores");
    generator_store_percent = 40;
    generator_dependent_percent = 80;
    generator_source_percent = 50;
    generate_ops = 1;
    for (int k = 0; k < 6; k++) begin
      wait_cycles(50);
      flush_random_request = 1;
    end
    generate_ops = 0;
    drain();
  endtask

  // Run each test from its own process
  initial
    forever begin
      wait (test_started && current_test == 0);
      test_started = 0;
      test_workload();
      test_finished = 1;
    end

  initial
    forever begin
      wait (test_started && current_test == 1);
      test_started = 0;
      test_wakeup();
      test_finished = 1;
    end

  initial
    forever begin
      wait (test_started && current_test == 2);
      test_started = 0;
      test_pair_age();
      test_finished = 1;
    end

  initial
    forever begin
      wait (test_started && current_test == 3);
      test_started = 0;
      test_wait_all();
      test_finished = 1;
    end

  initial
    forever begin
      wait (test_started && current_test == 4);
      test_started = 0;
      test_port_control();
      test_finished = 1;
    end

  initial
    forever begin
      wait (test_started && current_test == 5);
      test_started = 0;
      test_flush_timing();
      test_finished = 1;
    end

  initial
    forever begin
      wait (test_started && current_test == 6);
      test_started = 0;
      test_entry_reuse();
      test_finished = 1;
    end

  initial
    forever begin
      wait (test_started && current_test == 7);
      test_started = 0;
      test_reset_traffic();
      test_finished = 1;
    end

  initial
    forever begin
      wait (test_started && current_test == 8);
      test_started = 0;
      test_errors();
      test_finished = 1;
    end

  initial
    forever begin
      wait (test_started && current_test == 9);
      test_started = 0;
      test_full_rate();
      test_finished = 1;
    end

  initial
    forever begin
      wait (test_started && current_test == 10);
      test_started = 0;
      test_random();
      test_finished = 1;
    end

  initial
    forever begin
      wait (test_started && current_test == 11);
      test_started = 0;
      test_flushed_writer();
      test_finished = 1;
    end

  initial
    forever begin
      wait (test_started && current_test == 12);
      test_started = 0;
      test_flush_flushed();
      test_finished = 1;
    end

  initial
    forever begin
      wait (test_started && current_test == 13);
      test_started = 0;
      test_grant_flush();
      test_finished = 1;
    end

  initial
    forever begin
      wait (test_started && current_test == 14);
      test_started = 0;
      test_whole_result();
      test_finished = 1;
    end

  initial
    forever begin
      wait (test_started && current_test == 15);
      test_started = 0;
      test_no_destination();
      test_finished = 1;
    end

  // Number the tests in the order of their processes
  function automatic int test_number(string name);
    string names [16];
    names = '{"workload", "wakeup", "pair_age", "wait_all", "port_control", "flush_timing", "entry_reuse",
              "reset_traffic", "errors", "full_rate", "random", "flushed_writer", "flush_flushed", "grant_flush",
              "whole_result", "no_destination"};
    foreach (names[k])
      if (names[k] == name)
        return k;
    return -1;
  endfunction

  // Split a comma-separated list of tests
  function automatic void split_test_names();
    int start;
    start = 0;
    for (int k = 0; k <= test_name.len(); k++)
      if (k == test_name.len() || test_name[k] == ",") begin
        if (k > start)
          test_list.push_back(test_name.substr(start, k - 1));
        start = k + 1;
      end
  endfunction

  // Seed the random numbers from the run's seed and the test's name
  function automatic void seed_random(string name);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 17) ^ 64'(name.len() * 7919);
    for (int k = 0; k < name.len(); k++)
      random_state = (random_state << 5) ^ (random_state >> 3) ^ 64'(name[k]);
    if (random_state == 0)
      random_state = 1;
  endfunction

  // Reset, run the chosen tests and drain
  initial begin
    failed = 0;
    test_started = 0;
    test_finished = 0;
    clk = 1'b0;
    clock_running = 0;
    rst_n = 1'b0;
    cycle = 0;
    compare_on = 0;
    first_reset_cycle = 1;
    max_cycles = 40000;
    test_start_cycle = 0;
    current_test = -1;
    flushed_writer_reuses = 0;
    scan_en = 1'b0;
    scan_in = '0;
    drive_idle();
    next_id = 0;

    // Keep the record loop bound in a variable so that the simulator does not unroll it
    op_limit = MAX_OPS;
    clear_op_records();
    first_live_id = 0;
    send_order = 0;
    reply_count = 0;
    reads_posted = 0;
    pending_reads = 0;
    completions_driven = 0;
    issues_seen[0] = 0;
    issues_seen[1] = 0;
    flushes_driven = 0;
    last_issue_cycle = 0;
    uops_sent_now = 0;
    wakeup_max = 0;
    reset_count = 0;
    reset_junk = 0;
    last_reset_cycle = 0;
    flush_request = 0;
    flush_request_all = 0;
    flush_request_op = -1;
    flush_request_entry = 0;
    flush_at_last_op = -1;
    flush_at_last_target = -1;
    flush_on_issue_op = -1;
    flush_on_issue_group = 0;
    flush_on_issue_target = -1;
    flush_random_request = 0;
    for (int k = 0; k < 8; k++)
      recent_dest[k] = k;
    reset_bench_state();
    default_settings();

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    split_test_names();
    seed_random(test_list[0]);
    $display("PHASE reset for test %s, seed %0d, period %0.3f ns", test_name, seed, period_ns);
    foreach (test_list[t])
      if (test_number(test_list[t]) < 0)
        fail($sformatf("unknown test %s", test_list[t]));

    // Start the clock with four reset cycles
    reset_count = 4;
    clock_running = 1;
    wait_cycles(8);
    wait_credits();

    // Run the tests one after another, with a reset between two
    foreach (test_list[t]) begin
      if (t > 0) begin
        phase($sformatf("reset before test %s", test_list[t]));
        reset_block(4, 0);
        wait_cycles(4);
        wait_credits();
        default_settings();
        seed_random(test_list[t]);
      end
      test_start_cycle = cycle;
      current_test = test_number(test_list[t]);
      test_finished = 0;
      test_started = 1;
      while (!test_finished)
        @(posedge clk);
      phase($sformatf("final drain of test %s", test_list[t]));
      final_check();
    end
    if (!failed) begin
      $display("cycles %0d, groups issued %0d and %0d, completions %0d, flushes %0d",
               cycle, issues_seen[0], issues_seen[1], completions_driven, flushes_driven);
      $display("BENCH PASS");
    end
    $finish;
  end

  // Run the clock
  initial begin
    wait (clock_running);
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

endmodule
