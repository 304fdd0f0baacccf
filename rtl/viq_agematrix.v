// Age matrix and select

module viq_agematrix #(
    parameter DEPTH = 40
) (
    input  wire             clk,
    input  wire             reset,
    input  wire             scan_en,
    input  wire [DEPTH-1:0] alloc,
    input  wire [DEPTH-2:0] even_older,
    input  wire [DEPTH-2:0] odd_older,
    input  wire [DEPTH-1:0] ready0,
    input  wire [DEPTH-1:0] ready1,
    input  wire [DEPTH-1:0] flush_select,
    output wire [DEPTH-1:0] grant0,
    output wire [DEPTH-1:0] grant1,
    output reg  [DEPTH-1:0] last_grant0,
    output reg  [DEPTH-1:0] last_grant1,
    output wire [DEPTH-1:0] flush_younger
);

    genvar i;
    genvar j;

    // Bit j of row i is set when entry j is older than entry i
    wire [DEPTH*DEPTH-1:0] older_than;

    // Open the pair bits on any allocation
    wire pair_enable = reset | (|alloc);
    wire tail_clk;

    // Share one gate among the rows of fewer than four pair bits
    viq_clock_gate tail_gate (
        .clk(clk),
        .enable(pair_enable),
        .test_enable(scan_en),
        .gated_clk(tail_clk)
    );

    wire [DEPTH-2:0] row_clk;

    generate
        for (i = 0; i < DEPTH - 1; i = i + 1) begin : row_gate
            if (DEPTH - 1 - i >= 4) begin : own
                viq_clock_gate gate (
                    .clk(clk),
                    .enable(pair_enable),
                    .test_enable(scan_en),
                    .gated_clk(row_clk[i])
                );
            end else begin : tail
                assign row_clk[i] = tail_clk;
            end
        end
    endgenerate

    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : row
            for (j = 0; j < DEPTH; j = j + 1) begin : column
                localparam ODD_J = (j % 2 == 1);

                if (j == i) begin : diagonal
                    assign older_than[i*DEPTH+j] = 1'b0;
                end else if (j > i) begin : pair
                    reg first_older;

                    wire older_at_j = ODD_J ? odd_older[i] : even_older[i];

                    // Write the pair when either entry is allocated
                    // Taking entry i alone writes zero: entry j is then older if occupied, and
                    // the bit is rewritten when j is taken if it is free.
                    always @(posedge row_clk[i]) begin
                        if (alloc[j]) begin
                            first_older <= older_at_j;
                        end else if (alloc[i]) begin
                            first_older <= 1'b0;
                        end
                    end

                    assign older_than[i*DEPTH+j] = ~first_older;
                    assign older_than[j*DEPTH+i] = first_older;
                end
            end
        end
    endgenerate

    // Grant the oldest ready entry of each port
    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : select
            wire [DEPTH-1:0] older_row = older_than[i*DEPTH +: DEPTH];

            assign grant0[i] = ready0[i] & ~|(ready0 & older_row);
            assign grant1[i] = ready1[i] & ~|(ready1 & older_row);
            assign flush_younger[i] = |(flush_select & older_row);
        end
    endgenerate

    // Register the grants
    always @(posedge clk) begin
        last_grant0 <= grant0;
        last_grant1 <= grant1;
    end

endmodule
