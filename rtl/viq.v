// Coolabah-VIQ issue queue

module viq #(
    parameter DEPTH = 40
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire [1:0]   disp_valid,
    input  wire [127:0] disp_slot0,
    input  wire [127:0] disp_slot1,
    output wire [1:0]   credit_uop,
    output wire         credit_cfg,

    output wire         issue0_valid,
    output wire [5:0]   issue0_entry,
    output wire [2:0]   issue0_group,
    output wire [91:0]  issue0_payload,
    output wire         issue1_valid,
    output wire [5:0]   issue1_entry,
    output wire [2:0]   issue1_group,
    output wire [91:0]  issue1_payload,

    input  wire         cmpl0_valid,
    input  wire [5:0]   cmpl0_entry,
    input  wire [2:0]   cmpl0_group,
    input  wire         cmpl1_valid,
    input  wire [5:0]   cmpl1_entry,
    input  wire [2:0]   cmpl1_group,

    input  wire         flush_valid,
    input  wire         flush_all,
    input  wire [5:0]   flush_entry,

    output wire         status_valid,
    output wire [63:0]  status_data,

    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    // Register the reset at the pin
    reg reset;

    always @(posedge clk) begin
        reset <= ~rst_n;
    end

    // Register completion and flush inputs
    reg       cmpl0_valid_q;
    reg [5:0] cmpl0_entry_q;
    reg [2:0] cmpl0_group_q;
    reg       cmpl1_valid_q;
    reg [5:0] cmpl1_entry_q;
    reg [2:0] cmpl1_group_q;
    reg       flush_valid_q;
    reg       flush_all_q;
    reg [5:0] flush_entry_q;

    always @(posedge clk) begin
        cmpl0_valid_q <= cmpl0_valid & rst_n;
        cmpl0_entry_q <= cmpl0_entry;
        cmpl0_group_q <= cmpl0_group;
        cmpl1_valid_q <= cmpl1_valid & rst_n;
        cmpl1_entry_q <= cmpl1_entry;
        cmpl1_group_q <= cmpl1_group;
        flush_valid_q <= flush_valid & rst_n;
        flush_all_q <= flush_all;
        flush_entry_q <= flush_entry;
    end

    // Tie the scan outputs to zero, since the chains are stitched after placement.
    assign scan_out = 16'd0;

    wire unused_scan = ^scan_in;

    // Dispatch to allocation
    wire [100:0] head0;
    wire [100:0] head1;
    wire [3:0]  buffer_count;
    wire        config_valid;
    wire        config_write;
    wire [7:0]  config_address;
    wire [47:0] config_data;
    wire        uop_overflow;
    wire        config_overflow;

    // Allocation to entry state, matrices and payload
    wire [DEPTH-1:0] alloc;
    wire             even_match;
    wire             even_active;
    wire [4:0]       even_word;
    wire             even_port;
    wire             even_either;
    wire             even_wait_all;
    wire             even_writes;
    wire             even_whole;
    wire [91:0]      even_payload;
    wire [DEPTH-1:0] even_row;
    wire [DEPTH-2:0] even_older;
    wire             odd_match;
    wire             odd_active;
    wire [4:0]       odd_word;
    wire             odd_port;
    wire             odd_either;
    wire             odd_wait_all;
    wire             odd_writes;
    wire             odd_whole;
    wire [91:0]      odd_payload;
    wire [DEPTH-1:0] odd_row;
    wire [DEPTH-2:0] odd_older;
    wire [5:0]       occupancy;

    // Entry state
    wire [DEPTH-1:0]   entry_valid;
    wire [DEPTH-1:0]   entry_flushed;
    wire [DEPTH-1:0]   entry_free;
    wire [DEPTH-1:0]   entry_port;
    wire [DEPTH-1:0]   entry_writes;
    wire [DEPTH*6-1:0] entry_destination;
    wire [DEPTH*8-1:0] select_group;
    wire [DEPTH*8-1:0] done_groups;
    wire [DEPTH-1:0]   ready0;
    wire [DEPTH-1:0]   ready1;
    wire [DEPTH-1:0]   flush_select;
    wire               flush_effect;
    wire               flush_error;
    wire [1:0]         completion_taken;
    wire               completion_error;
    wire [2:0]         granted_group0;
    wire [2:0]         granted_group1;

    // Matrices
    wire [DEPTH-1:0] blocked;
    wire [DEPTH-1:0] grant0;
    wire [DEPTH-1:0] grant1;
    wire [DEPTH-1:0] last_grant0;
    wire [DEPTH-1:0] last_grant1;
    wire [DEPTH-1:0] flush_younger;

    // Configuration and issue
    wire [1:0]   port_enable;
    wire [1:0]   port_allow;
    wire [1:0]   port_granted;
    wire [1:0]   issue_valid;
    wire [11:0]  issue_entry;
    wire [5:0]   issue_group;
    wire [183:0] issue_payload;

    viq_dispatch dispatch (
        .clk(clk),
        .rst_n(rst_n),
        .reset(reset),
        .disp_valid(disp_valid),
        .disp_slot0(disp_slot0),
        .disp_slot1(disp_slot1),
        .flush_effect(flush_effect),
        .even_match(even_match),
        .odd_match(odd_match),
        .head0(head0),
        .head1(head1),
        .buffer_count(buffer_count),
        .config_valid(config_valid),
        .config_write(config_write),
        .config_address(config_address),
        .config_data(config_data),
        .credit_uop(credit_uop),
        .credit_cfg(credit_cfg),
        .uop_overflow(uop_overflow),
        .config_overflow(config_overflow)
    );

    viq_alloc #(
        .DEPTH(DEPTH)
    ) allocation (
        .clk(clk),
        .reset(reset),
        .head0(head0),
        .head1(head1),
        .buffer_count(buffer_count),
        .flush_effect(flush_effect),
        .entry_valid(entry_valid),
        .entry_flushed(entry_flushed),
        .entry_free(entry_free),
        .entry_port(entry_port),
        .entry_writes(entry_writes),
        .entry_destination(entry_destination),
        .port_enable(port_enable),
        .alloc(alloc),
        .even_match(even_match),
        .even_active(even_active),
        .even_word(even_word),
        .even_port(even_port),
        .even_either(even_either),
        .even_wait_all(even_wait_all),
        .even_writes(even_writes),
        .even_whole(even_whole),
        .even_payload(even_payload),
        .even_row(even_row),
        .even_older(even_older),
        .odd_match(odd_match),
        .odd_active(odd_active),
        .odd_word(odd_word),
        .odd_port(odd_port),
        .odd_either(odd_either),
        .odd_wait_all(odd_wait_all),
        .odd_writes(odd_writes),
        .odd_whole(odd_whole),
        .odd_payload(odd_payload),
        .odd_row(odd_row),
        .odd_older(odd_older),
        .occupancy(occupancy)
    );

    viq_entry #(
        .DEPTH(DEPTH)
    ) entries (
        .clk(clk),
        .reset(reset),
        .scan_en(scan_en),
        .alloc(alloc),
        .even_port(even_port),
        .even_either(even_either),
        .even_wait_all(even_wait_all),
        .even_writes(even_writes),
        .even_whole(even_whole),
        .even_destination(even_payload[35:30]),
        .odd_port(odd_port),
        .odd_either(odd_either),
        .odd_wait_all(odd_wait_all),
        .odd_writes(odd_writes),
        .odd_whole(odd_whole),
        .odd_destination(odd_payload[35:30]),
        .cmpl0_valid(cmpl0_valid_q),
        .cmpl0_entry(cmpl0_entry_q),
        .cmpl0_group(cmpl0_group_q),
        .cmpl1_valid(cmpl1_valid_q),
        .cmpl1_entry(cmpl1_entry_q),
        .cmpl1_group(cmpl1_group_q),
        .flush_valid(flush_valid_q),
        .flush_all(flush_all_q),
        .flush_entry(flush_entry_q),
        .flush_younger(flush_younger),
        .port_enable(port_enable),
        .port_allow(port_allow),
        .blocked(blocked),
        .grant0(grant0),
        .grant1(grant1),
        .last_grant0(last_grant0),
        .last_grant1(last_grant1),
        .entry_valid(entry_valid),
        .entry_flushed(entry_flushed),
        .entry_free(entry_free),
        .entry_port(entry_port),
        .entry_writes(entry_writes),
        .entry_destination(entry_destination),
        .select_group(select_group),
        .done_groups(done_groups),
        .ready0(ready0),
        .ready1(ready1),
        .flush_select(flush_select),
        .flush_effect(flush_effect),
        .flush_error(flush_error),
        .completion_taken(completion_taken),
        .completion_error(completion_error),
        .granted_group0(granted_group0),
        .granted_group1(granted_group1)
    );

    viq_depmatrix #(
        .DEPTH(DEPTH)
    ) dependences (
        .clk(clk),
        .reset(reset),
        .scan_en(scan_en),
        .alloc(alloc),
        .even_row(even_row),
        .odd_row(odd_row),
        .entry_valid(entry_valid),
        .entry_free(entry_free),
        .select_group(select_group),
        .done_groups(done_groups),
        .blocked(blocked)
    );

    viq_agematrix #(
        .DEPTH(DEPTH)
    ) ages (
        .clk(clk),
        .reset(reset),
        .scan_en(scan_en),
        .alloc(alloc),
        .even_older(even_older),
        .odd_older(odd_older),
        .ready0(ready0),
        .ready1(ready1),
        .flush_select(flush_select),
        .grant0(grant0),
        .grant1(grant1),
        .last_grant0(last_grant0),
        .last_grant1(last_grant1),
        .flush_younger(flush_younger)
    );

    viq_payload #(
        .DEPTH(DEPTH)
    ) payload (
        .clk(clk),
        .rst_n(rst_n),
        .reset(reset),
        .even_active(even_active),
        .even_word(even_word),
        .even_payload(even_payload),
        .odd_active(odd_active),
        .odd_word(odd_word),
        .odd_payload(odd_payload),
        .last_grant0(last_grant0),
        .last_grant1(last_grant1),
        .granted_group0(granted_group0),
        .granted_group1(granted_group1),
        .port_granted(port_granted),
        .issue_valid(issue_valid),
        .issue_entry(issue_entry),
        .issue_group(issue_group),
        .issue_payload(issue_payload)
    );

    viq_config configuration (
        .clk(clk),
        .rst_n(rst_n),
        .reset(reset),
        .config_valid(config_valid),
        .config_write(config_write),
        .config_address(config_address),
        .config_data(config_data),
        .even_active(even_active),
        .odd_active(odd_active),
        .completion_taken(completion_taken),
        .flush_effect(flush_effect),
        .port_granted(port_granted),
        .occupancy(occupancy),
        .buffer_count(buffer_count),
        .completion_error(completion_error),
        .flush_error(flush_error),
        .uop_overflow(uop_overflow),
        .config_overflow(config_overflow),
        .port_enable(port_enable),
        .port_allow(port_allow),
        .status_valid(status_valid),
        .status_data(status_data)
    );

    // Split the issue ports
    assign issue0_valid = issue_valid[0];
    assign issue0_entry = issue_entry[5:0];
    assign issue0_group = issue_group[2:0];
    assign issue0_payload = issue_payload[91:0];
    assign issue1_valid = issue_valid[1];
    assign issue1_entry = issue_entry[11:6];
    assign issue1_group = issue_group[5:3];
    assign issue1_payload = issue_payload[183:92];

endmodule
