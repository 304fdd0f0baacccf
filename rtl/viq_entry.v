// Entry state

module viq_entry #(
    parameter DEPTH = 40
) (
    input  wire               clk,
    input  wire               reset,
    input  wire               scan_en,

    input  wire [DEPTH-1:0]   alloc,
    input  wire               even_port,
    input  wire               even_either,
    input  wire               even_wait_all,
    input  wire               even_writes,
    input  wire               even_whole,
    input  wire [5:0]         even_destination,
    input  wire               odd_port,
    input  wire               odd_either,
    input  wire               odd_wait_all,
    input  wire               odd_writes,
    input  wire               odd_whole,
    input  wire [5:0]         odd_destination,

    input  wire               cmpl0_valid,
    input  wire [5:0]         cmpl0_entry,
    input  wire [2:0]         cmpl0_group,
    input  wire               cmpl1_valid,
    input  wire [5:0]         cmpl1_entry,
    input  wire [2:0]         cmpl1_group,

    input  wire               flush_valid,
    input  wire               flush_all,
    input  wire [5:0]         flush_entry,
    input  wire [DEPTH-1:0]   flush_younger,

    input  wire [1:0]         port_enable,
    input  wire [1:0]         port_allow,
    input  wire [DEPTH-1:0]   blocked,
    input  wire [DEPTH-1:0]   grant0,
    input  wire [DEPTH-1:0]   grant1,
    input  wire [DEPTH-1:0]   last_grant0,
    input  wire [DEPTH-1:0]   last_grant1,

    output wire [DEPTH-1:0]   entry_valid,
    output wire [DEPTH-1:0]   entry_flushed,
    output wire [DEPTH-1:0]   entry_free,
    output wire [DEPTH-1:0]   entry_port,
    output wire [DEPTH-1:0]   entry_writes,
    output wire [DEPTH*6-1:0] entry_destination,
    output wire [DEPTH*8-1:0] select_group,
    output wire [DEPTH*8-1:0] done_groups,
    output wire [DEPTH-1:0]   ready0,
    output wire [DEPTH-1:0]   ready1,
    output wire [DEPTH-1:0]   flush_select,
    output wire               flush_effect,
    output wire               flush_error,
    output wire [1:0]         completion_taken,
    output wire               completion_error,
    output wire [2:0]         granted_group0,
    output wire [2:0]         granted_group1
);

    localparam GROUPS = (DEPTH + 7) / 8;

    genvar i;
    genvar g;
    genvar k;

    // Decode completion groups
    wire [7:0] cmpl0_group_select;
    wire [7:0] cmpl1_group_select;

    generate
        for (g = 0; g < 8; g = g + 1) begin : group_decode
            assign cmpl0_group_select[g] = (cmpl0_group == g);
            assign cmpl1_group_select[g] = (cmpl1_group == g);
        end
    endgenerate

    // Judge the flush
    // A flush naming an entry that is already flushed is ignored without an error. Its
    // younger entries went with it, so every younger entry left is on the correct path.
    wire [63:0] valid_padded = {{(64-DEPTH){1'b0}}, entry_valid};
    wire [63:0] flushed_padded = {{(64-DEPTH){1'b0}}, entry_flushed};
    wire        named_valid = valid_padded[flush_entry];
    wire        named_flushed = flushed_padded[flush_entry];

    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : flush_decode
            assign flush_select[i] = (flush_entry == i);
        end
    endgenerate

    assign flush_effect = flush_valid & (flush_all | (named_valid & ~named_flushed));
    assign flush_error = flush_valid & ~flush_all & ~named_valid;

    // Count completions and errors
    wire [DEPTH-1:0] hit0;
    wire [DEPTH-1:0] hit1;

    assign completion_taken[0] = |hit0;
    assign completion_taken[1] = |hit1;
    assign completion_error = (cmpl0_valid & ~completion_taken[0]) | (cmpl1_valid & ~completion_taken[1]);

    // Gate valid and flushed bits in groups of eight entries
    wire [GROUPS-1:0] valid_clk;
    wire [GROUPS-1:0] flushed_clk;

    generate
        for (k = 0; k < GROUPS; k = k + 1) begin : entry_group
            localparam LOW = 8 * k;
            localparam HIGH = (8 * k + 7 < DEPTH) ? 8 * k + 7 : DEPTH - 1;

            wire alloc_seen = |alloc[HIGH:LOW];
            wire free_seen = |entry_free[HIGH:LOW];
            wire valid_enable = reset | alloc_seen | free_seen;
            wire flushed_enable = reset | alloc_seen | flush_effect;

            viq_clock_gate valid_gate (
                .clk(clk),
                .enable(valid_enable),
                .test_enable(scan_en),
                .gated_clk(valid_clk[k])
            );

            viq_clock_gate flushed_gate (
                .clk(clk),
                .enable(flushed_enable),
                .test_enable(scan_en),
                .gated_clk(flushed_clk[k])
            );
        end
    endgenerate

    // Collect next-group columns for the issue lookup
    wire [7*DEPTH-1:0] next_group_column;

    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : entry
            localparam ODD = (i % 2 == 1);

            reg       valid;
            reg       flushed;
            reg       port;
            reg       either;
            reg       wait_all;
            reg       writes;
            reg       whole;
            reg [5:0] destination;
            reg [8:0] next_group;
            reg [7:0] done;
            reg [7:0] granted;

            wire lane_port = ODD ? odd_port : even_port;
            wire lane_either = ODD ? odd_either : even_either;
            wire lane_wait_all = ODD ? odd_wait_all : even_wait_all;
            wire lane_writes = ODD ? odd_writes : even_writes;
            wire lane_whole = ODD ? odd_whole : even_whole;
            wire [5:0] lane_destination = ODD ? odd_destination : even_destination;
            wire grant = grant0[i] | grant1[i];

            // Accept a completion of the next expected group
            wire [7:0] completed_at = ~done & {done[6:0], 1'b1};
            wire match0 = |(cmpl0_group_select & completed_at & granted);
            wire match1 = |(cmpl1_group_select & completed_at & granted);

            assign hit0[i] = cmpl0_valid & (cmpl0_entry == i) & valid & ~port & match0;
            assign hit1[i] = cmpl1_valid & (cmpl1_entry == i) & valid & port & match1;

            // Free on the last group or when a flushed entry drains
            wire hit = hit0[i] | hit1[i];
            wire [7:0] done_shifted = {done[6:0], 1'b1};
            wire [7:0] done_after = hit ? done_shifted : done;
            wire drained = (done_after == granted);
            wire last_done = hit & done[6];

            assign entry_free[i] = valid & (flushed ? drained : last_done);

            // Move an unstarted either-port entry off a disabled port
            wire own_enable = port ? port_enable[1] : port_enable[0];
            wire other_enable = port ? port_enable[0] : port_enable[1];
            wire move = valid & either & ~granted[0] & ~own_enable & other_enable;

            // Decide readiness for the port
            wire own_allow = port ? port_allow[1] : port_allow[0];
            wire candidate = valid & ~flushed & ~next_group[8] & own_allow & ~reset;

            assign ready0[i] = candidate & ~port & ~blocked[i];
            assign ready1[i] = candidate & port & ~blocked[i];

            // Select the group that producers must complete
            assign select_group[8*i +: 7] = next_group[6:0] & {7{~wait_all}};
            assign select_group[8*i+7] = next_group[7] | wait_all;
            // Show a free producer as complete, and hide a whole-result producer's groups
            // A whole-result op's groups are written by several issued groups, so none is
            // complete before it frees. The matrix clears a free entry's column a cycle
            // late, and its dependents must wake in that cycle.
            assign done_groups[8*i +: 8] = {8{~valid}} | (done & {8{~whole}});

            assign entry_valid[i] = valid;
            assign entry_flushed[i] = flushed;
            assign entry_port[i] = port;
            assign entry_writes[i] = writes;
            assign entry_destination[6*i +: 6] = destination;

            for (g = 0; g < 7; g = g + 1) begin : column
                assign next_group_column[g*DEPTH+i] = next_group[g+2];
            end

            // Set and clear the valid bit
            wire valid_next = ~reset & ((alloc[i] & ~flush_effect) | (valid & ~entry_free[i]));

            always @(posedge valid_clk[i/8]) begin
                valid <= valid_next;
            end

            // Set and clear the flushed bit
            wire flush_hit = flush_effect & (flush_all | flush_younger[i]);
            wire flushed_next = ~alloc[i] & (flushed | flush_hit);

            always @(posedge flushed_clk[i/8]) begin
                flushed <= flushed_next;
            end

            // Write port and flags
            always @(posedge clk) begin
                if (alloc[i]) begin
                    port <= lane_port;
                    either <= lane_either;
                    wait_all <= lane_wait_all;
                    writes <= lane_writes;
                    whole <= lane_whole;
                    destination <= lane_destination;
                end else if (move) begin
                    port <= ~port;
                end
            end

            // Advance the next group
            // This register ends the wakeup loop, so it takes a recirculating enable and no gate.
            always @(posedge clk) begin
                if (grant) begin
                    next_group <= {next_group[7:0], 1'b0};
                end else if (alloc[i]) begin
                    next_group <= 9'd1;
                end
            end

            // Count done groups
            wire done_enable = reset | alloc[i] | hit;
            wire done_clk;

            viq_clock_gate done_gate (
                .clk(clk),
                .enable(done_enable),
                .test_enable(scan_en),
                .gated_clk(done_clk)
            );

            always @(posedge done_clk) begin
                done <= alloc[i] ? 8'd0 : done_shifted;
            end

            // Count granted groups
            // The gate opens on the candidate term rather than on the grant, which keeps
            // the gate enable off the select path.
            wire granted_enable = reset | alloc[i] | candidate;
            wire granted_clk;

            viq_clock_gate granted_gate (
                .clk(clk),
                .enable(granted_enable),
                .test_enable(scan_en),
                .gated_clk(granted_clk)
            );

            always @(posedge granted_clk) begin
                if (alloc[i]) begin
                    granted <= 8'd0;
                end else if (grant) begin
                    granted <= {granted[6:0], 1'b1};
                end
            end
        end
    endgenerate

    // Look up the group of each port's last grant
    wire [7:1] issued0;
    wire [7:1] issued1;

    generate
        for (g = 1; g < 8; g = g + 1) begin : issued
            assign issued0[g] = |(last_grant0 & next_group_column[(g-1)*DEPTH +: DEPTH]);
            assign issued1[g] = |(last_grant1 & next_group_column[(g-1)*DEPTH +: DEPTH]);
        end
    endgenerate

    assign granted_group0[0] = issued0[1] | issued0[3] | issued0[5] | issued0[7];
    assign granted_group0[1] = issued0[2] | issued0[3] | issued0[6] | issued0[7];
    assign granted_group0[2] = |issued0[7:4];
    assign granted_group1[0] = issued1[1] | issued1[3] | issued1[5] | issued1[7];
    assign granted_group1[1] = issued1[2] | issued1[3] | issued1[6] | issued1[7];
    assign granted_group1[2] = |issued1[7:4];

endmodule
