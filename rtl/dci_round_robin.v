module dci_round_robin #(
    parameter GROUPS = 32,
    parameter GROUP_SIZE = 16,
    parameter GROUP_BITS = 5,
    parameter LOW_BITS = 4
) (
    input  wire [GROUPS*GROUP_SIZE-1:0]   request,
    input  wire [GROUP_BITS+LOW_BITS-1:0] last,
    input  wire                           last_pending,
    input  wire                           insert_request,
    input  wire [GROUP_BITS+LOW_BITS-1:0] insert_index,
    input  wire [GROUPS-1:0]              insert_group,
    input  wire [GROUP_SIZE-1:0]          insert_member,
    output wire                           grant_valid,
    output wire [GROUP_BITS+LOW_BITS-1:0] grant_index,
    output wire [GROUPS-1:0]              grant_group,
    output wire [GROUP_SIZE-1:0]          grant_member
);

    // Every find-first below takes the requests below each position by prefix doubling, so the
    // search is logarithmic in depth rather than a chain through the group or the 32 groups.

    wire [GROUP_BITS-1:0] last_group = last[GROUP_BITS+LOW_BITS-1:LOW_BITS];
    wire [LOW_BITS-1:0]   last_low = last[LOW_BITS-1:0];

    // lowest request above the last grant and lowest of all, within each group
    wire [GROUPS*GROUP_SIZE-1:0] upper_candidate;
    wire [GROUPS*GROUP_SIZE-1:0] any_candidate;
    wire [GROUPS*LOW_BITS-1:0]   upper_code;
    wire [GROUPS*LOW_BITS-1:0]   any_code;
    wire [GROUPS-1:0]            group_upper;
    wire [GROUPS-1:0]            group_any;

    genvar group;
    generate
        for (group = 0; group < GROUPS; group = group + 1) begin : group_search
            wire [GROUP_SIZE-1:0] member = request[group*GROUP_SIZE +: GROUP_SIZE];
            reg  [GROUP_SIZE-1:0] member_upper;
            reg  [GROUP_SIZE-1:0] member_any;
            reg  [GROUP_SIZE-1:0] upper_up;
            reg  [GROUP_SIZE-1:0] any_up;
            reg  [GROUP_SIZE-1:0] lowest_upper;
            reg  [GROUP_SIZE-1:0] lowest_any;
            reg  [LOW_BITS-1:0]   code_upper;
            reg  [LOW_BITS-1:0]   code_any;
            reg  [GROUP_SIZE-1:0] code_mask;

            always @(*) begin
                for (integer b = 0; b < GROUP_SIZE; b = b + 1) begin
                    member_upper[b] = member[b] && ((group > last_group)
                        || ((group == last_group) && (b[LOW_BITS-1:0] > last_low)));
                    member_any[b] = member[b] && !(last_pending && (group == last_group)
                        && (b[LOW_BITS-1:0] == last_low));
                end
                upper_up = member_upper;
                any_up = member_any;
                for (integer d = 1; d < GROUP_SIZE; d = d * 2) begin
                    for (integer b = GROUP_SIZE - 1; b >= d; b = b - 1) begin
                        upper_up[b] = upper_up[b] || upper_up[b-d];
                        any_up[b] = any_up[b] || any_up[b-d];
                    end
                end
                lowest_upper = member_upper & ~{upper_up[GROUP_SIZE-2:0], 1'b0};
                lowest_any = member_any & ~{any_up[GROUP_SIZE-2:0], 1'b0};
                for (integer k = 0; k < LOW_BITS; k = k + 1) begin
                    for (integer b = 0; b < GROUP_SIZE; b = b + 1) begin
                        code_mask[b] = b[k];
                    end
                    code_upper[k] = |(lowest_upper & code_mask);
                    code_any[k] = |(lowest_any & code_mask);
                end
            end

            assign upper_candidate[group*GROUP_SIZE +: GROUP_SIZE] = lowest_upper;
            assign any_candidate[group*GROUP_SIZE +: GROUP_SIZE] = lowest_any;
            assign upper_code[group*LOW_BITS +: LOW_BITS] = code_upper;
            assign any_code[group*LOW_BITS +: LOW_BITS] = code_any;
            assign group_upper[group] = upper_up[GROUP_SIZE-1];
            assign group_any[group] = any_up[GROUP_SIZE-1];
        end
    endgenerate

    // first group holding a request above the last grant, and first of all
    reg [GROUPS-1:0] upper_group_up;
    reg [GROUPS-1:0] any_group_up;
    reg [GROUPS-1:0] upper_group;
    reg [GROUPS-1:0] any_group;

    always @(*) begin
        upper_group_up = group_upper;
        any_group_up = group_any;
        for (integer d = 1; d < GROUPS; d = d * 2) begin
            for (integer g = GROUPS - 1; g >= d; g = g - 1) begin
                upper_group_up[g] = upper_group_up[g] || upper_group_up[g-d];
                any_group_up[g] = any_group_up[g] || any_group_up[g-d];
            end
        end
        upper_group = group_upper & ~{upper_group_up[GROUPS-2:0], 1'b0};
        any_group = group_any & ~{any_group_up[GROUPS-2:0], 1'b0};
    end

    reg [GROUPS-1:0]                upper_bit [0:GROUP_BITS+LOW_BITS-1];
    reg [GROUPS-1:0]                any_bit [0:GROUP_BITS+LOW_BITS-1];
    reg [GROUPS*GROUP_SIZE-1:0]     upper_onehot;
    reg [GROUPS*GROUP_SIZE-1:0]     any_onehot;
    reg [GROUP_SIZE-1:0]            upper_member;
    reg [GROUP_SIZE-1:0]            any_member;

    always @(*) begin
        for (integer g = 0; g < GROUPS; g = g + 1) begin
            for (integer k = 0; k < GROUP_BITS + LOW_BITS; k = k + 1) begin
                if (k < LOW_BITS) begin
                    upper_bit[k][g] = upper_group[g] && upper_code[g*LOW_BITS+k];
                    any_bit[k][g] = any_group[g] && any_code[g*LOW_BITS+k];
                end else begin
                    upper_bit[k][g] = upper_group[g] && g[k-LOW_BITS];
                    any_bit[k][g] = any_group[g] && g[k-LOW_BITS];
                end
            end
            upper_onehot[g*GROUP_SIZE +: GROUP_SIZE] = upper_group[g] ? upper_candidate[g*GROUP_SIZE +: GROUP_SIZE] : {GROUP_SIZE{1'b0}};
            any_onehot[g*GROUP_SIZE +: GROUP_SIZE] = any_group[g] ? any_candidate[g*GROUP_SIZE +: GROUP_SIZE] : {GROUP_SIZE{1'b0}};
        end
        upper_member = {GROUP_SIZE{1'b0}};
        any_member = {GROUP_SIZE{1'b0}};
        for (integer g = 0; g < GROUPS; g = g + 1) begin
            upper_member = upper_member | upper_onehot[g*GROUP_SIZE +: GROUP_SIZE];
            any_member = any_member | any_onehot[g*GROUP_SIZE +: GROUP_SIZE];
        end
    end

    wire [GROUP_BITS+LOW_BITS-1:0] upper_index;
    wire [GROUP_BITS+LOW_BITS-1:0] any_index;

    genvar k;
    generate
        for (k = 0; k < GROUP_BITS + LOW_BITS; k = k + 1) begin : index_bit
            assign upper_index[k] = |upper_bit[k];
            assign any_index[k] = |any_bit[k];
        end
    endgenerate

    // wrap to the lowest request when none lies above
    // Both searches run in full and the wrap only selects their results, to keep the wrap
    // decision off the 512 priority chains.
    wire use_upper = upper_group_up[GROUPS-1];

    wire                           search_valid = any_group_up[GROUPS-1];
    wire [GROUP_BITS+LOW_BITS-1:0] search_index = use_upper ? upper_index : any_index;
    wire [GROUPS-1:0]              search_group = use_upper ? upper_group : any_group;
    wire [GROUP_SIZE-1:0]          search_member = use_upper ? upper_member : any_member;

    // late request
    // The inserted request comes late in the cycle, so the searches run without it. It wins
    // when no request lies after the last grant and before it in round-robin order, which is
    // found from the registered indices beside the searches and then only selects.
    wire [GROUP_BITS-1:0] insert_high = insert_index[GROUP_BITS+LOW_BITS-1:LOW_BITS];
    wire [LOW_BITS-1:0]   insert_low = insert_index[LOW_BITS-1:0];
    wire                  insert_wraps = (insert_index <= last);

    reg [GROUPS*GROUP_SIZE-1:0] after_last;
    reg [GROUPS*GROUP_SIZE-1:0] before_insert;
    reg [GROUPS*GROUP_SIZE-1:0] between;

    always @(*) begin
        for (integer g = 0; g < GROUPS; g = g + 1) begin
            for (integer b = 0; b < GROUP_SIZE; b = b + 1) begin
                after_last[g*GROUP_SIZE+b] = (g > last_group) || ((g == last_group) && (b[LOW_BITS-1:0] > last_low));
                before_insert[g*GROUP_SIZE+b] = (g < insert_high) || ((g == insert_high) && (b[LOW_BITS-1:0] < insert_low));
            end
        end
        between = request & (insert_wraps ? (after_last | before_insert) : (after_last & before_insert));
    end

    wire insert_win = insert_request && !(|between);

    assign grant_valid = search_valid || insert_request;
    assign grant_index = insert_win ? insert_index : search_index;
    assign grant_group = insert_win ? insert_group : search_group;
    assign grant_member = insert_win ? insert_member : search_member;

endmodule
