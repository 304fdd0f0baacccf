// Dispatch and credits

module viq_dispatch (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         reset,

    input  wire [1:0]   disp_valid,
    input  wire [127:0] disp_slot0,
    input  wire [127:0] disp_slot1,

    input  wire         flush_effect,
    input  wire         even_match,
    input  wire         odd_match,

    output wire [100:0] head0,
    output wire [100:0] head1,
    output wire [3:0]   buffer_count,

    output wire         config_valid,
    output wire         config_write,
    output wire [7:0]   config_address,
    output wire [47:0]  config_data,

    output reg  [1:0]   credit_uop,
    output reg          credit_cfg,
    output wire         uop_overflow,
    output wire         config_overflow
);

    localparam PLACES = 10;
    localparam [3:0] ROOM = 4'd10;
    localparam [4:0] UOP_CREDITS = 5'd10;
    localparam [1:0] CFG_CREDITS = 2'd2;

    genvar k;

    // Register the slots
    reg [1:0]  slot_valid;
    reg [101:0] slot0;
    reg [101:0] slot1;

    always @(posedge clk) begin
        slot_valid <= disp_valid & {2{rst_n}};
        slot0 <= {disp_slot0[127], disp_slot0[100:0]};
        slot1 <= {disp_slot1[127], disp_slot1[100:0]};
    end

    wire unused_reserved = ^{disp_slot0[126:101], disp_slot1[126:101]};

    // Decode the kind
    wire uop0 = slot_valid[0] & ~slot0[101];
    wire uop1 = slot_valid[1] & ~slot1[101];
    wire cfg0 = slot_valid[0] & slot0[101];
    wire cfg1 = slot_valid[1] & slot1[101];

    // Admit micro-ops while the buffer has room
    // Count by the matched micro-ops. In a flush or reset cycle none is taken, but the
    // buffer empties then, so the count and data are free to follow the match.
    reg  [3:0] count;
    wire [1:0] taken = {1'b0, even_match} + {1'b0, odd_match};
    wire [3:0] kept = count - {2'b00, taken};
    wire [3:0] room = ROOM - kept;
    wire       accept0 = uop0 & (room != 4'd0);
    wire       accept1 = uop1 & (uop0 ? (room >= 4'd2) : (room != 4'd0));
    wire [1:0] accepted = {1'b0, accept0} + {1'b0, accept1};

    // Admit against the whole buffer when a flush removes it
    wire [3:0] flush_room = ROOM - count;
    wire       flush_accept0 = uop0 & (flush_room != 4'd0);
    wire       flush_accept1 = uop1 & (uop0 ? (flush_room >= 4'd2) : (flush_room != 4'd0));
    wire [1:0] flush_accepted = {1'b0, flush_accept0} + {1'b0, flush_accept1};
    wire       dropped = (uop0 & ~accept0) | (uop1 & ~accept1);
    wire       flush_dropped = (uop0 & ~flush_accept0) | (uop1 & ~flush_accept1);

    assign uop_overflow = flush_effect ? flush_dropped : dropped;

    // Append the new micro-ops behind the buffer, then shift out the taken ones
    // Data behind the count is never read, so the append needs no room check, and the
    // late taken count only steers the last mux.
    wire [100:0]              first_new = uop0 ? slot0[100:0] : slot1[100:0];
    wire [PLACES*101-1:0]     place;
    wire [(PLACES+2)*101-1:0] appended;

    generate
        for (k = 0; k < PLACES + 2; k = k + 1) begin : append
            localparam [3:0] INDEX = k;

            if (k < PLACES) begin : held
                assign appended[k*101 +: 101] = (INDEX < count) ? place[k*101 +: 101] : (INDEX == count) ? first_new : slot1[100:0];
            end else begin : beyond
                assign appended[k*101 +: 101] = (INDEX == count) ? first_new : slot1[100:0];
            end
        end

        for (k = 0; k < PLACES; k = k + 1) begin : buffer
            reg [100:0] op;

            always @(posedge clk) begin
                op <= taken[1] ? appended[(k+2)*101 +: 101] : taken[0] ? appended[(k+1)*101 +: 101] : appended[k*101 +: 101];
            end

            assign place[k*101 +: 101] = op;
        end
    endgenerate

    always @(posedge clk) begin
        if (reset | flush_effect) begin
            count <= 4'd0;
        end else begin
            count <= kept + {2'b00, accepted};
        end
    end

    assign head0 = place[0 +: 101];
    assign head1 = place[101 +: 101];
    assign buffer_count = count;

    // Queue two configuration packets
    reg  [1:0]  config_count;
    reg  [56:0] config_place0;
    reg  [56:0] config_place1;
    wire        config_kept = config_count[1];
    wire        config_accept1 = cfg1 & ~(cfg0 & config_kept);
    wire [56:0] config_first = cfg0 ? {slot0[72:64], slot0[47:0]} : {slot1[72:64], slot1[47:0]};

    assign config_overflow = cfg1 & ~config_accept1;

    always @(posedge clk) begin
        config_place0 <= config_kept ? config_place1 : config_first;
        config_place1 <= config_kept ? config_first : {slot1[72:64], slot1[47:0]};
    end

    always @(posedge clk) begin
        if (reset) begin
            config_count <= 2'd0;
        end else begin
            config_count <= {1'b0, config_kept} + {1'b0, cfg0} + {1'b0, config_accept1};
        end
    end

    assign config_valid = |config_count;
    assign config_write = config_place0[56];
    assign config_address = config_place0[55:48];
    assign config_data = config_place0[47:0];

    // Return micro-op credits, two a cycle at most
    reg  [4:0] uop_owed;
    wire [3:0] uop_freed = flush_effect ? count + {2'b00, flush_accepted} : {2'b00, taken};
    wire [5:0] uop_total = {1'b0, uop_owed} + {2'b00, uop_freed};
    wire [1:0] uop_return = (uop_total >= 6'd2) ? 2'd2 : uop_total[1:0];
    wire [4:0] uop_left = uop_total[4:0] - {3'd0, uop_return};

    always @(posedge clk) begin
        if (reset) begin
            uop_owed <= UOP_CREDITS;
        end else begin
            uop_owed <= uop_left;
        end
    end

    // Return configuration credits, one a cycle at most
    reg  [1:0] cfg_owed;
    wire [1:0] cfg_total = cfg_owed + {1'b0, config_valid};
    wire       cfg_return = |cfg_total;

    always @(posedge clk) begin
        if (reset) begin
            cfg_owed <= CFG_CREDITS;
        end else begin
            cfg_owed <= cfg_total - {1'b0, cfg_return};
        end
    end

    // Register the credit outputs
    wire running = rst_n & ~reset;

    always @(posedge clk) begin
        credit_uop <= running ? uop_return : 2'd0;
        credit_cfg <= running & cfg_return;
    end

endmodule
