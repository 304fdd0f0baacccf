// Allocation

module viq_alloc #(
    parameter DEPTH = 40
) (
    input  wire             clk,
    input  wire             reset,
    input  wire [100:0]     head0,
    input  wire [100:0]     head1,
    input  wire [3:0]       buffer_count,
    input  wire             flush_effect,
    input  wire [DEPTH-1:0] entry_valid,
    input  wire [DEPTH-1:0] entry_flushed,
    input  wire [DEPTH-1:0] entry_free,
    input  wire [DEPTH-1:0] entry_port,
    input  wire [DEPTH-1:0] entry_writes,
    input  wire [DEPTH*6-1:0] entry_destination,
    input  wire [1:0]       port_enable,

    output wire [DEPTH-1:0] alloc,

    output wire             even_match,
    output wire             even_active,
    output wire [4:0]       even_word,
    output wire             even_port,
    output wire             even_either,
    output wire             even_wait_all,
    output wire             even_writes,
    output wire             even_whole,
    output wire [91:0]      even_payload,
    output wire [DEPTH-1:0] even_row,
    output wire [DEPTH-2:0] even_older,

    output wire             odd_match,
    output wire             odd_active,
    output wire [4:0]       odd_word,
    output wire             odd_port,
    output wire             odd_either,
    output wire             odd_wait_all,
    output wire             odd_writes,
    output wire             odd_whole,
    output wire [91:0]      odd_payload,
    output wire [DEPTH-1:0] odd_row,
    output wire [DEPTH-2:0] odd_older,

    output wire [5:0]       occupancy
);

    localparam HALF = DEPTH / 2;
    localparam QUADS = (HALF + 3) / 4;

    genvar k;
    genvar t;
    genvar q;
    genvar s;
    genvar r;

    function [4:0] encode_half;
        input [HALF-1:0] onehot;
        integer n;
        begin
            encode_half = 5'd0;
            for (n = 0; n < HALF; n = n + 1) begin
                encode_half = encode_half | (onehot[n] ? n[4:0] : 5'd0);
            end
        end
    endfunction

    // Split free entries by parity
    wire [HALF-1:0]  even_free;
    wire [HALF-1:0]  odd_free;

    generate
        for (k = 0; k < HALF; k = k + 1) begin : parity
            assign even_free[k] = ~entry_valid[2*k];
            assign odd_free[k] = ~entry_valid[2*k+1];
        end
    endgenerate

    // Look for free entries in quads first, which keeps the pick two levels deep
    wire [QUADS-1:0] even_quad_free;
    wire [QUADS-1:0] odd_quad_free;

    generate
        for (q = 0; q < QUADS; q = q + 1) begin : quad
            localparam LOW = 4 * q;
            localparam HIGH = (4 * q + 3 < HALF) ? 4 * q + 3 : HALF - 1;

            assign even_quad_free[q] = |even_free[HIGH:LOW];
            assign odd_quad_free[q] = |odd_free[HIGH:LOW];
        end
    endgenerate

    wire even_any = |even_quad_free;
    wire odd_any = |odd_quad_free;

    // Pick the lowest free entry of each parity
    wire [HALF-1:0]  even_pick;
    wire [HALF-1:0]  odd_pick;
    wire [DEPTH-1:0] even_pick_entry;

    generate
        for (k = 0; k < HALF; k = k + 1) begin : pick
            localparam QUAD = k / 4;
            localparam FIRST = 4 * QUAD;

            wire even_below;
            wire odd_below;

            if (k == FIRST) begin : first
                assign even_below = 1'b0;
                assign odd_below = 1'b0;
            end else begin : inner
                assign even_below = |even_free[k-1:FIRST];
                assign odd_below = |odd_free[k-1:FIRST];
            end

            wire even_quad_below;
            wire odd_quad_below;

            if (QUAD == 0) begin : first_quad
                assign even_quad_below = 1'b0;
                assign odd_quad_below = 1'b0;
            end else begin : later_quad
                assign even_quad_below = |even_quad_free[QUAD-1:0];
                assign odd_quad_below = |odd_quad_free[QUAD-1:0];
            end

            assign even_pick[k] = even_free[k] & ~even_below & ~even_quad_below;
            assign odd_pick[k] = odd_free[k] & ~odd_below & ~odd_quad_below;

            assign even_pick_entry[2*k] = even_pick[k];
            assign even_pick_entry[2*k+1] = 1'b0;
        end
    endgenerate

    assign even_word = encode_half(even_pick);
    assign odd_word = encode_half(odd_pick);

    wire [5:0] even_entry = {even_word, 1'b0};
    wire [5:0] odd_entry = {odd_word, 1'b1};

    // Match the head micro-ops with free entries
    // Entry state, matrices and the buffer's data follow the match alone, which keeps the
    // flush lookup off the allocation path. An entry matched in a flush cycle stays free,
    // and a free entry's state is rewritten when it is taken.
    wire head0_valid = |buffer_count;
    wire head1_valid = |buffer_count[3:1];

    assign even_match = head0_valid & even_any;
    assign odd_match = odd_any & (even_any ? head1_valid : head0_valid);

    // Take the entries unless a flush or the reset acts
    wire open = ~reset & ~flush_effect;

    assign even_active = open & even_match;
    assign odd_active = open & odd_match;

    // Give the odd entry to the second micro-op when the first took an even one
    wire [100:96] odd_control = even_any ? head1[100:96] : head0[100:96];
    wire [91:0]  odd_op = even_any ? head1[91:0] : head0[91:0];

    // Mark the matched entries
    generate
        for (k = 0; k < HALF; k = k + 1) begin : select
            assign alloc[2*k] = even_match & even_pick[k];
            assign alloc[2*k+1] = odd_match & odd_pick[k];
        end
    endgenerate

    // Count valid entries, and those on port 1, in adder trees
    // Node n of each tree adds nodes 2n and 2n+1. Nodes 32 to 63 add pairs of entries.
    wire [63:0]     valid_entries = {{(64-DEPTH){1'b0}}, entry_valid};
    wire [63:0]     port1_entries = {{(64-DEPTH){1'b0}}, entry_valid & entry_port};
    wire [63*6-1:0] valid_node;
    wire [63*6-1:0] port1_node;

    generate
        for (t = 1; t < 64; t = t + 1) begin : tree
            if (t >= 32) begin : leaf
                assign valid_node[6*(t-1) +: 6] = {5'd0, valid_entries[2*(t-32)]} + {5'd0, valid_entries[2*(t-32)+1]};
                assign port1_node[6*(t-1) +: 6] = {5'd0, port1_entries[2*(t-32)]} + {5'd0, port1_entries[2*(t-32)+1]};
            end else begin : inner
                assign valid_node[6*(t-1) +: 6] = valid_node[6*(2*t-1) +: 6] + valid_node[6*(2*t) +: 6];
                assign port1_node[6*(t-1) +: 6] = port1_node[6*(2*t-1) +: 6] + port1_node[6*(2*t) +: 6];
            end
        end
    endgenerate

    wire [5:0] port1_count = port1_node[5:0];

    assign occupancy = valid_node[5:0];

    // Steer either-port micro-ops, port 1 holding fewer when twice its count is below the total
    wire only_port0 = port_enable[0] & ~port_enable[1];
    wire only_port1 = port_enable[1] & ~port_enable[0];
    wire fewer_on_port1 = {port1_count, 1'b0} < {1'b0, occupancy};
    wire steer = only_port1 | (~only_port0 & fewer_on_port1);

    assign even_either = head0[97];
    assign even_port = head0[97] ? steer : head0[96];
    assign even_wait_all = head0[98];
    assign even_writes = head0[99];
    assign even_whole = head0[100];
    assign even_payload = head0[91:0];

    assign odd_either = odd_control[97];
    assign odd_port = odd_control[97] ? steer : odd_control[96];
    assign odd_wait_all = odd_control[98];
    assign odd_writes = odd_control[99];
    assign odd_whole = odd_control[100];
    assign odd_payload = odd_op;

    // Keep the producer table
    wire [64*6-1:0] table_entry;
    wire [63:0]     table_valid;

    generate
        for (r = 0; r < 64; r = r + 1) begin : producer
            reg [5:0] entry;
            reg       valid;

            wire write_even = even_active & head0[99] & (head0[35:30] == r);
            wire write_odd = odd_active & odd_control[99] & (odd_op[35:30] == r);
            wire reused = (even_active & (entry == even_entry)) | (odd_active & (entry == odd_entry));

            // Record the younger of two writers
            always @(posedge clk) begin
                if (write_odd) begin
                    entry <= odd_entry;
                end else if (write_even) begin
                    entry <= even_entry;
                end
            end

            // Drop the record when its entry is taken by another register
            always @(posedge clk) begin
                if (reset) begin
                    valid <= 1'b0;
                end else if (write_even | write_odd) begin
                    valid <= 1'b1;
                end else if (reused) begin
                    valid <= 1'b0;
                end
            end

            assign table_entry[6*r +: 6] = entry;
            assign table_valid[r] = valid;
        end
    endgenerate

    // Look up the producers of both micro-ops
    wire [DEPTH-1:0] live = entry_valid & ~entry_flushed & ~entry_free;

    wire [47:0] source_name = {
        head1[53:48], head1[59:54], head1[47:42], head1[41:36],
        head0[53:48], head0[59:54], head0[47:42], head0[41:36]
    };
    wire [7:0] source_valid = {head1[95:92], head0[95:92]};

    wire [8*DEPTH-1:0] source_row;

    generate
        for (s = 0; s < 8; s = s + 1) begin : source
            wire [5:0] name = source_name[6*s +: 6];
            wire [5:0] producer_entry = table_entry[6*name +: 6];
            wire       known = source_valid[s] & table_valid[name];

            for (k = 0; k < DEPTH; k = k + 1) begin : column
                assign source_row[s*DEPTH+k] = known & (producer_entry == k) & live[k];
            end
        end
    endgenerate

    // Build dependence rows, the younger one seeing the older one's destination
    wire [DEPTH-1:0] head0_row = source_row[0*DEPTH +: DEPTH] | source_row[1*DEPTH +: DEPTH] | source_row[2*DEPTH +: DEPTH] | source_row[3*DEPTH +: DEPTH];
    wire [3:0]       pair_source;
    wire [4*DEPTH-1:0] head1_source_row;

    generate
        for (s = 0; s < 4; s = s + 1) begin : pair
            assign pair_source[s] = source_valid[4+s] & head0[99] & (source_name[6*(4+s) +: 6] == head0[35:30]);
            assign head1_source_row[s*DEPTH +: DEPTH] = pair_source[s] ? even_pick_entry : source_row[(4+s)*DEPTH +: DEPTH];
        end
    endgenerate

    wire [DEPTH-1:0] head1_row = head1_source_row[0*DEPTH +: DEPTH] | head1_source_row[1*DEPTH +: DEPTH] | head1_source_row[2*DEPTH +: DEPTH] | head1_source_row[3*DEPTH +: DEPTH];

    // Hold new writers behind flushed entries that still write the same register
    // Rename takes a flushed op's destination back at once, and its granted groups may
    // complete after the new writer's.
    wire [DEPTH-1:0] draining = entry_valid & entry_flushed & ~entry_free & entry_writes;
    wire [DEPTH-1:0] even_overwrite;
    wire [DEPTH-1:0] odd_overwrite;

    generate
        for (k = 0; k < DEPTH; k = k + 1) begin : overwrite
            wire [5:0] destination = entry_destination[6*k +: 6];

            assign even_overwrite[k] = head0[99] & draining[k] & (destination == head0[35:30]);
            assign odd_overwrite[k] = odd_control[99] & draining[k] & (destination == odd_op[35:30]);
        end
    endgenerate

    assign even_row = head0_row | even_overwrite;
    assign odd_row = (even_any ? head1_row : head0_row) | odd_overwrite;


    // Build age rows from the occupied entries
    // The last entry is never the lower of a pair, so its bit is left out.
    assign even_older = entry_valid[DEPTH-2:0];
    assign odd_older = entry_valid[DEPTH-2:0] | even_pick_entry[DEPTH-2:0];

endmodule
