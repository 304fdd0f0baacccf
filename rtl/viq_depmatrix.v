// Dependence matrix

module viq_depmatrix #(
    parameter DEPTH = 40
) (
    input  wire               clk,
    input  wire               reset,
    input  wire               scan_en,
    input  wire [DEPTH-1:0]   alloc,
    input  wire [DEPTH-1:0]   even_row,
    input  wire [DEPTH-1:0]   odd_row,
    input  wire [DEPTH-1:0]   entry_valid,
    input  wire [DEPTH-1:0]   entry_free,
    input  wire [DEPTH*8-1:0] select_group,
    input  wire [DEPTH*8-1:0] done_groups,
    output wire [DEPTH-1:0]   blocked
);

    genvar i;
    genvar j;

    // Clear the columns of freed entries a cycle after the free
    // This keeps the completion path off the matrix. In that cycle the free producer
    // shows every done bit set, so its dependents are not blocked.
    reg freed;

    always @(posedge clk) begin
        freed <= ~reset & (|entry_free);
    end

    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : row
            localparam ODD = (i % 2 == 1);

            // Open the row on its allocation and after any free
            wire row_enable = reset | alloc[i] | freed;
            wire row_clk;

            viq_clock_gate gate (
                .clk(clk),
                .enable(row_enable),
                .test_enable(scan_en),
                .gated_clk(row_clk)
            );

            wire [7:0]       group = select_group[8*i +: 8];
            wire [DEPTH-1:0] blocking;

            for (j = 0; j < DEPTH; j = j + 1) begin : column
                // Store no diagonal bit, since no entry depends on itself
                if (j == i) begin : diagonal
                    assign blocking[j] = 1'b0;
                end else begin : dependence
                    reg depends;

                    wire new_bit = ODD ? odd_row[j] : even_row[j];

                    // Compare the producer's progress with the row's group
                    wire producer_done = |(group & done_groups[8*j +: 8]);

                    // Write the row on allocation, clear the column of a free entry
                    always @(posedge row_clk) begin
                        depends <= alloc[i] ? new_bit : depends & entry_valid[j];
                    end

                    assign blocking[j] = depends & ~producer_done;
                end
            end

            assign blocked[i] = |blocking;
        end
    endgenerate

endmodule
