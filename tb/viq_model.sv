// Coolabah-VIQ reference model

`timescale 1ns/1ps

module viq_model (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [1:0]   disp_valid,
  input  logic [127:0] disp_slot0,
  input  logic [127:0] disp_slot1,
  output logic [1:0]   credit_uop,
  output logic         credit_cfg,

  output logic         issue0_valid,
  output logic [5:0]   issue0_entry,
  output logic [2:0]   issue0_group,
  output logic [91:0]  issue0_payload,
  output logic         issue1_valid,
  output logic [5:0]   issue1_entry,
  output logic [2:0]   issue1_group,
  output logic [91:0]  issue1_payload,

  input  logic         cmpl0_valid,
  input  logic [5:0]   cmpl0_entry,
  input  logic [2:0]   cmpl0_group,
  input  logic         cmpl1_valid,
  input  logic [5:0]   cmpl1_entry,
  input  logic [2:0]   cmpl1_group,

  input  logic         flush_valid,
  input  logic         flush_all,
  input  logic [5:0]   flush_entry,

  output logic         status_valid,
  output logic [63:0]  status_data
);

  localparam int DEPTH = 40;
  localparam int BUFFER_SIZE = 10;
  localparam int CONFIG_QUEUE_SIZE = 2;
  localparam int UOP_CREDITS = 10;
  localparam int CONFIG_CREDITS = 2;

  // Keep the loop bound in a variable so that the simulator does not unroll the matrix loops
  int           entries;

  // Pin registers
  logic         reset_q;
  logic [1:0]   disp_valid_q;
  logic [127:0] disp_slot_q [2];
  logic         cmpl_valid_q [2];
  logic [5:0]   cmpl_entry_q [2];
  logic [2:0]   cmpl_group_q [2];
  logic         flush_valid_q;
  logic         flush_all_q;
  logic [5:0]   flush_entry_q;

  // Entry state
  bit           entry_valid [DEPTH];
  bit           entry_flushed [DEPTH];
  bit           entry_port [DEPTH];
  bit           entry_either [DEPTH];
  bit           entry_wait_all [DEPTH];
  bit           entry_writes [DEPTH];
  bit           entry_whole [DEPTH];
  logic [5:0]   entry_dest [DEPTH];
  int           next_group [DEPTH];
  int           done_count [DEPTH];
  longint       entry_age [DEPTH];
  bit           depends [DEPTH][DEPTH];
  logic [91:0]  payload_store [DEPTH];
  longint       age_counter;

  // Producer table
  bit           producer_valid [64];
  int           producer_entry [64];

  // Micro-op buffer and configuration queue
  logic [127:0] uop_buffer [BUFFER_SIZE];
  int           buffer_count;
  logic [127:0] config_queue [CONFIG_QUEUE_SIZE];
  int           config_count;

  // Select and issue pipeline
  bit           pipe_valid [2][2];
  int           pipe_entry [2][2];
  int           pipe_group [2][2];
  logic [91:0]  pipe_payload [2][2];

  // Credits
  int           owed_uop;
  int           owed_config;

  // Configuration registers
  logic [1:0]   port_enable;
  logic [2:0]   throttle [2];
  logic [15:0]  event_select;
  logic [47:0]  counter [4];
  int           event_count_q [4];
  logic [3:0]   flags;
  logic [2:0]   phase;

  // Cycle decisions
  bit           cmpl_ok [2];
  bit           cmpl_bad [2];
  bit           frees [DEPTH];
  bit           completes [DEPTH];
  bit           valid_start [DEPTH];
  bit           flushed_start [DEPTH];
  bit           flush_take;
  bit           flush_bad;
  bit           flush_set [DEPTH];
  bit           ready [2][DEPTH];
  bit           grant_valid [2];
  int           grant_entry [2];
  bit           moves [DEPTH];
  int           alloc_count;
  int           alloc_entry [2];
  bit           alloc_port [2];
  int           port_count [2];
  int           freed_uop;
  int           freed_config;
  bit           uop_overflow;
  bit           config_overflow;
  bit           config_take;
  logic [127:0] config_packet;
  logic [63:0]  read_value;
  logic [3:0]   flag_errors;
  logic [3:0]   flag_clears;
  int           valid_count;
  int           room;
  int           config_room;
  logic [5:0]   source_reg [4];
  bit           source_valid [4];
  logic [127:0] slot;
  logic [127:0] packet;
  int           entry;
  int           producer;
  int           group_needed;
  bit           blocked;
  int           oldest;
  int           event_code;
  int           event_value;
  int           total;
  int           credit_now;

  // Return a slot's port field as 0, 1 or either
  function automatic int port_field(input logic [127:0] micro_op);
    return (micro_op[97:96] >= 2) ? 2 : int'(micro_op[97:96]);
  endfunction

  // Read one configuration register
  function automatic logic [63:0] read_register(input logic [7:0] address);
    logic [63:0] value;
    value = '0;
    case (address)
      8'h00: value[1:0] = port_enable;
      8'h01: begin
        value[2:0] = throttle[0];
        value[10:8] = throttle[1];
      end
      8'h02: value[15:0] = event_select;
      8'h04: value[47:0] = counter[0];
      8'h05: value[47:0] = counter[1];
      8'h06: value[47:0] = counter[2];
      8'h07: value[47:0] = counter[3];
      8'h08: begin
        value[5:0] = 6'(valid_count);
        value[11:8] = 4'(buffer_count);
        value[19:16] = flags;
      end
      default: value = '0;
    endcase
    return value;
  endfunction

  // Clear every register behind the pins
  task automatic reset_state();
    for (int i = 0; i < entries; i++) begin
      entry_valid[i] = 0;
      entry_flushed[i] = 0;
      entry_port[i] = 0;
      entry_either[i] = 0;
      entry_wait_all[i] = 0;
      entry_writes[i] = 0;
      entry_whole[i] = 0;
      entry_dest[i] = '0;
      next_group[i] = 0;
      done_count[i] = 0;
      entry_age[i] = 0;
      for (int j = 0; j < entries; j++)
        depends[i][j] = 0;
    end
    age_counter = 0;
    for (int r = 0; r < 64; r++) begin
      producer_valid[r] = 0;
      producer_entry[r] = 0;
    end
    buffer_count = 0;
    config_count = 0;
    for (int p = 0; p < 2; p++) begin
      for (int s = 0; s < 2; s++) begin
        pipe_valid[p][s] = 0;
        pipe_entry[p][s] = 0;
        pipe_group[p][s] = 0;
        pipe_payload[p][s] = '0;
      end
    end
    owed_uop = UOP_CREDITS;
    owed_config = CONFIG_CREDITS;
    port_enable = 2'b11;
    throttle[0] = 3'd7;
    throttle[1] = 3'd7;
    event_select = '0;
    for (int c = 0; c < 4; c++) begin
      counter[c] = '0;
      event_count_q[c] = 0;
    end
    flags = '0;
    phase = '0;
  endtask

  // Drive every output low
  task automatic clear_outputs();
    credit_uop <= '0;
    credit_cfg <= 1'b0;
    issue0_valid <= 1'b0;
    issue0_entry <= '0;
    issue0_group <= '0;
    issue0_payload <= '0;
    issue1_valid <= 1'b0;
    issue1_entry <= '0;
    issue1_group <= '0;
    issue1_payload <= '0;
    status_valid <= 1'b0;
    status_data <= '0;
  endtask

  // Start from a known state before the first reset
  initial begin
    entries = DEPTH;
    reset_state();
    reset_q = 1'b1;
    disp_valid_q = '0;
    for (int k = 0; k < 2; k++) begin
      disp_slot_q[k] = '0;
      cmpl_valid_q[k] = 0;
      cmpl_entry_q[k] = '0;
      cmpl_group_q[k] = '0;
    end
    flush_valid_q = 0;
    flush_all_q = 0;
    flush_entry_q = '0;
    for (int i = 0; i < entries; i++)
      payload_store[i] = '0;
  end

  always @(posedge clk) begin
    if (reset_q) begin
      reset_state();
      clear_outputs();
    end else begin

      // Count valid entries and entries on each port
      for (int i = 0; i < entries; i++) begin
        valid_start[i] = entry_valid[i];
        flushed_start[i] = entry_flushed[i];
      end
      valid_count = 0;
      port_count[0] = 0;
      port_count[1] = 0;
      for (int i = 0; i < entries; i++)
        if (entry_valid[i]) begin
          valid_count++;
          port_count[entry_port[i]]++;
        end

      // Judge completions
      for (int i = 0; i < entries; i++)
        completes[i] = 0;
      for (int p = 0; p < 2; p++) begin
        entry = int'(cmpl_entry_q[p]);
        cmpl_ok[p] = cmpl_valid_q[p] && entry < DEPTH && entry_valid[entry] && int'(entry_port[entry]) == p
                     && next_group[entry] > done_count[entry] && int'(cmpl_group_q[p]) == done_count[entry];
        cmpl_bad[p] = cmpl_valid_q[p] && !cmpl_ok[p];
        if (cmpl_ok[p])
          completes[entry] = 1;
      end

      // Find entries that free
      for (int i = 0; i < entries; i++) begin
        total = done_count[i] + (completes[i] ? 1 : 0);
        frees[i] = entry_valid[i] && ((!entry_flushed[i] && total == 8) || (entry_flushed[i] && total == next_group[i]));
      end

      // Judge the flush, ignoring one that names an entry already flushed
      entry = int'(flush_entry_q);
      flush_take = flush_valid_q && (flush_all_q || (entry < DEPTH && entry_valid[entry] && !entry_flushed[entry]));
      flush_bad = flush_valid_q && !flush_all_q && !(entry < DEPTH && entry_valid[entry]);
      for (int i = 0; i < entries; i++)
        flush_set[i] = flush_take && entry_valid[i] && (flush_all_q || entry_age[i] > entry_age[entry]);

      // Compute readiness
      for (int p = 0; p < 2; p++)
        for (int i = 0; i < entries; i++) begin
          blocked = 0;
          group_needed = entry_wait_all[i] ? 7 : next_group[i];
          // Count no group of a whole-result producer as complete, so its dependents wait until it frees
          for (int j = 0; j < entries; j++)
            if (depends[i][j] && (entry_whole[j] || done_count[j] <= group_needed))
              blocked = 1;
          ready[p][i] = entry_valid[i] && !entry_flushed[i] && next_group[i] < 8 && int'(entry_port[i]) == p
                        && port_enable[p] && phase <= throttle[p] && !blocked;
        end

      // Grant the oldest ready entry of each port
      for (int p = 0; p < 2; p++) begin
        grant_valid[p] = 0;
        grant_entry[p] = 0;
        oldest = -1;
        for (int i = 0; i < entries; i++)
          if (ready[p][i] && (oldest < 0 || entry_age[i] < entry_age[oldest]))
            oldest = i;
        if (oldest >= 0) begin
          grant_valid[p] = 1;
          grant_entry[p] = oldest;
        end
      end

      // Find either-port entries that move
      for (int i = 0; i < entries; i++)
        moves[i] = entry_valid[i] && entry_either[i] && next_group[i] == 0
                   && !port_enable[entry_port[i]] && port_enable[!entry_port[i]];

      // Allocate up to two micro-ops
      alloc_count = 0;
      if (!flush_take && buffer_count > 0) begin
        alloc_entry[0] = -1;
        for (int i = 0; i < entries; i += 2)
          if (!entry_valid[i] && alloc_entry[0] < 0)
            alloc_entry[0] = i;
        if (alloc_entry[0] < 0)
          for (int i = 1; i < entries; i += 2)
            if (!entry_valid[i] && alloc_entry[0] < 0)
              alloc_entry[0] = i;
        if (alloc_entry[0] >= 0) begin
          alloc_count = 1;
          if (alloc_entry[0] % 2 == 0 && buffer_count > 1) begin
            alloc_entry[1] = -1;
            for (int i = 1; i < entries; i += 2)
              if (!entry_valid[i] && alloc_entry[1] < 0)
                alloc_entry[1] = i;
            if (alloc_entry[1] >= 0)
              alloc_count = 2;
          end
        end
      end

      // Steer each new micro-op to a port
      for (int k = 0; k < alloc_count; k++) begin
        packet = uop_buffer[k];
        if (port_field(packet) < 2)
          alloc_port[k] = packet[96];
        else if (port_enable == 2'b01)
          alloc_port[k] = 0;
        else if (port_enable == 2'b10)
          alloc_port[k] = 1;
        else
          alloc_port[k] = port_count[1] < port_count[0];
      end

      // Take a configuration packet from the queue head
      config_take = config_count > 0;
      config_packet = config_queue[0];
      read_value = '0;
      flag_clears = '0;
      if (config_take)
        read_value = read_register(config_packet[71:64]);

      // Decode the dispatch slots
      freed_uop = alloc_count;
      freed_config = config_take ? 1 : 0;
      uop_overflow = 0;
      config_overflow = 0;
      room = BUFFER_SIZE - buffer_count + alloc_count;
      config_room = CONFIG_QUEUE_SIZE - config_count + (config_take ? 1 : 0);
      if (flush_take)
        freed_uop += buffer_count;

      // Update the counters of the events selected last cycle
      for (int c = 0; c < 4; c++)
        counter[c] = counter[c] + 48'(event_count_q[c]);

      // Select this cycle's events
      for (int c = 0; c < 4; c++) begin
        event_code = int'(event_select[4*c +: 4]);
        case (event_code)
          1: event_value = 1;
          2: event_value = grant_valid[0] ? 1 : 0;
          3: event_value = grant_valid[1] ? 1 : 0;
          4: event_value = alloc_count;
          5: event_value = (cmpl_ok[0] ? 1 : 0) + (cmpl_ok[1] ? 1 : 0);
          6: event_value = flush_take ? 1 : 0;
          7: event_value = (buffer_count > 0 && alloc_count == 0 && !flush_take) ? 1 : 0;
          default: event_value = 0;
        endcase
        event_count_q[c] = event_value;
      end

      // Apply a configuration write
      if (config_take && config_packet[72]) begin
        case (config_packet[71:64])
          8'h00: port_enable = config_packet[1:0];
          8'h01: begin
            throttle[0] = config_packet[2:0];
            throttle[1] = config_packet[10:8];
          end
          8'h02: event_select = config_packet[15:0];
          8'h04, 8'h05, 8'h06, 8'h07: counter[config_packet[65:64]] = config_packet[47:0];
          8'h08: flag_clears = config_packet[19:16];
          default: ;
        endcase
      end

      // Drive the issue ports from the last pipeline stage
      issue0_valid <= pipe_valid[0][1];
      issue0_entry <= pipe_valid[0][1] ? 6'(pipe_entry[0][1]) : '0;
      issue0_group <= pipe_valid[0][1] ? 3'(pipe_group[0][1]) : '0;
      issue0_payload <= pipe_valid[0][1] ? pipe_payload[0][1] : '0;
      issue1_valid <= pipe_valid[1][1];
      issue1_entry <= pipe_valid[1][1] ? 6'(pipe_entry[1][1]) : '0;
      issue1_group <= pipe_valid[1][1] ? 3'(pipe_group[1][1]) : '0;
      issue1_payload <= pipe_valid[1][1] ? pipe_payload[1][1] : '0;

      // Advance the issue pipeline and the granted entries
      for (int p = 0; p < 2; p++) begin
        pipe_valid[p][1] = pipe_valid[p][0];
        pipe_entry[p][1] = pipe_entry[p][0];
        pipe_group[p][1] = pipe_group[p][0];
        pipe_payload[p][1] = pipe_payload[p][0];
        pipe_valid[p][0] = grant_valid[p];
        pipe_entry[p][0] = grant_entry[p];
        pipe_group[p][0] = next_group[grant_entry[p]];
        pipe_payload[p][0] = payload_store[grant_entry[p]];
        if (grant_valid[p])
          next_group[grant_entry[p]]++;
      end

      // Apply completions, flushes and moves
      for (int i = 0; i < entries; i++) begin
        if (completes[i])
          done_count[i]++;
        if (flush_set[i])
          entry_flushed[i] = 1;
        if (moves[i])
          entry_port[i] = !entry_port[i];
      end

      // Write the new entries
      for (int k = 0; k < alloc_count; k++) begin
        slot = uop_buffer[k];
        entry = alloc_entry[k];
        source_reg[0] = slot[41:36];
        source_reg[1] = slot[47:42];
        source_reg[2] = slot[59:54];
        source_reg[3] = slot[53:48];
        source_valid[0] = slot[92];
        source_valid[1] = slot[93];
        source_valid[2] = slot[94];
        source_valid[3] = slot[95];
        for (int j = 0; j < entries; j++)
          depends[entry][j] = 0;
        for (int s = 0; s < 4; s++)
          if (source_valid[s]) begin
            if (k == 1 && uop_buffer[0][99] && source_reg[s] == uop_buffer[0][35:30]) begin
              depends[entry][alloc_entry[0]] = 1;
            end else if (producer_valid[source_reg[s]]) begin
              // The table may still name an entry that a store has taken since, which writes no register
              producer = producer_entry[source_reg[s]];
              if (valid_start[producer] && !flushed_start[producer] && !frees[producer]
                  && entry_writes[producer] && entry_dest[producer] == source_reg[s])
                depends[entry][producer] = 1;
            end
          end

        // Hold a new writer behind flushed entries that still write its register
        if (slot[99])
          for (int j = 0; j < entries; j++)
            if (valid_start[j] && flushed_start[j] && !frees[j] && entry_writes[j] && entry_dest[j] == slot[35:30])
              depends[entry][j] = 1;

        entry_valid[entry] = 1;
        entry_flushed[entry] = 0;
        entry_port[entry] = alloc_port[k];
        entry_either[entry] = port_field(slot) == 2;
        entry_wait_all[entry] = slot[98];
        entry_writes[entry] = slot[99];
        entry_whole[entry] = slot[100];
        entry_dest[entry] = slot[35:30];
        next_group[entry] = 0;
        done_count[entry] = 0;
        entry_age[entry] = age_counter;
        age_counter++;
        payload_store[entry] = slot[91:0];
      end

      // Record the new producers, the younger one last
      for (int k = 0; k < alloc_count; k++)
        if (uop_buffer[k][99]) begin
          producer_valid[uop_buffer[k][35:30]] = 1;
          producer_entry[uop_buffer[k][35:30]] = alloc_entry[k];
        end

      // Free entries and end their dependences
      for (int i = 0; i < entries; i++)
        if (frees[i]) begin
          entry_valid[i] = 0;
          for (int j = 0; j < entries; j++)
            depends[j][i] = 0;
        end

      // Shift the micro-op buffer
      if (flush_take) begin
        buffer_count = 0;
      end else begin
        for (int k = 0; k < BUFFER_SIZE; k++)
          uop_buffer[k] = (k + alloc_count < BUFFER_SIZE) ? uop_buffer[k + alloc_count] : '0;
        buffer_count -= alloc_count;
      end

      // Shift the configuration queue
      if (config_take) begin
        config_queue[0] = config_queue[1];
        config_count--;
      end

      // Push the decoded slots, slot 0 first
      for (int k = 0; k < 2; k++)
        if (disp_valid_q[k]) begin
          slot = disp_slot_q[k];

          // Judge room before the flush, so that a micro-op dropped for want of room owes no credit
          if (!slot[127]) begin
            if (room == 0) begin
              uop_overflow = 1;
            end else begin
              room--;
              if (flush_take) begin
                freed_uop++;
              end else begin
                uop_buffer[buffer_count] = slot;
                buffer_count++;
              end
            end
          end else begin
            if (config_room == 0) begin
              config_overflow = 1;
            end else begin
              config_room--;
              config_queue[config_count] = slot;
              config_count++;
            end
          end
        end

      // Update the sticky flags
      flag_errors = {config_overflow, uop_overflow, flush_bad, cmpl_bad[0] || cmpl_bad[1]};
      flags = (flags & ~flag_clears) | flag_errors;

      // Return credits
      total = owed_uop + freed_uop;
      credit_now = total > 2 ? 2 : total;
      owed_uop = total - credit_now;
      credit_uop <= 2'(credit_now);
      total = owed_config + freed_config;
      owed_config = total - (total > 0 ? 1 : 0);
      credit_cfg <= total > 0;

      // Reply to a configuration read
      status_valid <= config_take && !config_packet[72];
      status_data <= (config_take && !config_packet[72]) ? read_value : '0;

      phase = phase + 3'd1;

      if (!rst_n)
        clear_outputs();
    end

    // Register the pins
    if (!rst_n) begin
      disp_valid_q = '0;
      for (int k = 0; k < 2; k++) begin
        disp_slot_q[k] = '0;
        cmpl_valid_q[k] = 0;
        cmpl_entry_q[k] = '0;
        cmpl_group_q[k] = '0;
      end
      flush_valid_q = 0;
      flush_all_q = 0;
      flush_entry_q = '0;
    end else begin
      disp_valid_q = disp_valid;
      disp_slot_q[0] = disp_slot0;
      disp_slot_q[1] = disp_slot1;
      cmpl_valid_q[0] = cmpl0_valid;
      cmpl_entry_q[0] = cmpl0_entry;
      cmpl_group_q[0] = cmpl0_group;
      cmpl_valid_q[1] = cmpl1_valid;
      cmpl_entry_q[1] = cmpl1_entry;
      cmpl_group_q[1] = cmpl1_group;
      flush_valid_q = flush_valid;
      flush_all_q = flush_all;
      flush_entry_q = flush_entry;
    end
    reset_q = !rst_n;
  end

endmodule
