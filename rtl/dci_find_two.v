module dci_find_two #(
    parameter GROUPS = 32,
    parameter GROUP_SIZE = 16,
    parameter GROUP_BITS = 5,
    parameter LOW_BITS = 4
) (
    input  wire [GROUPS*GROUP_SIZE-1:0]   request,
    input  wire [GROUPS-1:0]              first_take,
    input  wire                           second_take,
    output wire                           first_valid,
    output wire [GROUP_BITS+LOW_BITS-1:0] first_index,
    output wire [GROUP_BITS+LOW_BITS-1:0] second_index,
    output wire [GROUPS-1:0]              first_group,
    output wire [GROUPS-1:0]              group_below,
    output wire [GROUPS*GROUP_SIZE-1:0]   lowest,
    output wire [GROUPS*GROUP_SIZE-1:0]   at_or_below,
    output wire [GROUPS*GROUP_SIZE-1:0]   taken
);

    // Every count below is a prefix of (one or more, two or more) formed by doubling, so each
    // search is logarithmic in depth rather than a chain through the group or the map.

    // lowest and second lowest within each group
    wire [GROUPS*GROUP_SIZE-1:0] second;
    wire [GROUPS*LOW_BITS-1:0]   lowest_code;
    wire [GROUPS*LOW_BITS-1:0]   second_code;
    wire [GROUPS-1:0]            group_any;
    wire [GROUPS-1:0]            group_two;

    genvar group;
    generate
        for (group = 0; group < GROUPS; group = group + 1) begin : group_search
            wire [GROUP_SIZE-1:0] member = request[group*GROUP_SIZE +: GROUP_SIZE];
            reg  [GROUP_SIZE-1:0] any_up;
            reg  [GROUP_SIZE-1:0] two_up;
            reg  [GROUP_SIZE-1:0] member_lowest;
            reg  [GROUP_SIZE-1:0] member_second;
            reg  [LOW_BITS-1:0]   code_lowest;
            reg  [LOW_BITS-1:0]   code_second;
            reg  [GROUP_SIZE-1:0] code_mask;

            always @(*) begin
                any_up = member;
                two_up = {GROUP_SIZE{1'b0}};
                for (integer d = 1; d < GROUP_SIZE; d = d * 2) begin
                    for (integer b = GROUP_SIZE - 1; b >= d; b = b - 1) begin
                        two_up[b] = two_up[b] || two_up[b-d] || (any_up[b] && any_up[b-d]);
                        any_up[b] = any_up[b] || any_up[b-d];
                    end
                end
                member_lowest = member & ~{any_up[GROUP_SIZE-2:0], 1'b0};
                member_second = member & {any_up[GROUP_SIZE-2:0], 1'b0} & ~{two_up[GROUP_SIZE-2:0], 1'b0};
                for (integer k = 0; k < LOW_BITS; k = k + 1) begin
                    for (integer b = 0; b < GROUP_SIZE; b = b + 1) begin
                        code_mask[b] = b[k];
                    end
                    code_lowest[k] = |(member_lowest & code_mask);
                    code_second[k] = |(member_second & code_mask);
                end
            end

            assign lowest[group*GROUP_SIZE +: GROUP_SIZE] = member_lowest;
            assign at_or_below[group*GROUP_SIZE +: GROUP_SIZE] = any_up;
            assign second[group*GROUP_SIZE +: GROUP_SIZE] = member_second;
            assign lowest_code[group*LOW_BITS +: LOW_BITS] = code_lowest;
            assign second_code[group*LOW_BITS +: LOW_BITS] = code_second;
            assign group_any[group] = any_up[GROUP_SIZE-1];
            assign group_two[group] = two_up[GROUP_SIZE-1];
        end
    endgenerate

    // groups below each group holding one, or two, requests
    // The two-or-more count is split into a group of two below and two groups of one below, so
    // the late group_two enters through a plain OR.
    reg [GROUPS-1:0] group_one_up;
    reg [GROUPS-1:0] two_groups_up;
    reg [GROUPS-1:0] group_two_up;
    reg [GROUPS-1:0] one_below;
    reg [GROUPS-1:0] two_below;

    always @(*) begin
        group_one_up = group_any;
        two_groups_up = {GROUPS{1'b0}};
        group_two_up = group_two;
        for (integer d = 1; d < GROUPS; d = d * 2) begin
            for (integer g = GROUPS - 1; g >= d; g = g - 1) begin
                two_groups_up[g] = two_groups_up[g] || two_groups_up[g-d] || (group_one_up[g] && group_one_up[g-d]);
                group_one_up[g] = group_one_up[g] || group_one_up[g-d];
                group_two_up[g] = group_two_up[g] || group_two_up[g-d];
            end
        end
        one_below = {group_one_up[GROUPS-2:0], 1'b0};
        two_below = {two_groups_up[GROUPS-2:0] | group_two_up[GROUPS-2:0], 1'b0};
    end

    // the first group holds the lowest, and the second lowest too when it holds two
    // The take enables meet the 512 bits at group level. The first take comes per group, so the
    // user can form it from group-local terms and no late decision has to reach all 32 groups.
    reg [GROUPS-1:0] first_in_group;
    reg [GROUPS-1:0] second_in_first;
    reg [GROUPS-1:0] second_in_next;
    reg [GROUP_BITS+LOW_BITS-1:0] first_term [0:GROUPS-1];
    reg [GROUP_BITS+LOW_BITS-1:0] second_term [0:GROUPS-1];
    reg [GROUPS-1:0] first_bit [0:GROUP_BITS+LOW_BITS-1];
    reg [GROUPS-1:0] second_bit [0:GROUP_BITS+LOW_BITS-1];
    reg [GROUPS*GROUP_SIZE-1:0] taken_mask;

    always @(*) begin
        for (integer g = 0; g < GROUPS; g = g + 1) begin
            first_in_group[g] = group_any[g] && !one_below[g];
            second_in_first[g] = group_two[g] && !one_below[g];
            second_in_next[g] = group_any[g] && one_below[g] && !two_below[g];
            taken_mask[g*GROUP_SIZE +: GROUP_SIZE] = ({GROUP_SIZE{(first_take[g] || second_take) && !one_below[g]}} & lowest[g*GROUP_SIZE +: GROUP_SIZE])
                | ({GROUP_SIZE{second_take && !one_below[g]}} & second[g*GROUP_SIZE +: GROUP_SIZE])
                | ({GROUP_SIZE{second_take && one_below[g] && !two_below[g]}} & lowest[g*GROUP_SIZE +: GROUP_SIZE]);
            first_term[g] = first_in_group[g] ? {g[GROUP_BITS-1:0], lowest_code[g*LOW_BITS +: LOW_BITS]} : {(GROUP_BITS+LOW_BITS){1'b0}};
            second_term[g] = ({(GROUP_BITS+LOW_BITS){second_in_first[g]}} & {g[GROUP_BITS-1:0], second_code[g*LOW_BITS +: LOW_BITS]})
                | ({(GROUP_BITS+LOW_BITS){second_in_next[g]}} & {g[GROUP_BITS-1:0], lowest_code[g*LOW_BITS +: LOW_BITS]});
            for (integer k = 0; k < GROUP_BITS + LOW_BITS; k = k + 1) begin
                first_bit[k][g] = first_term[g][k];
                second_bit[k][g] = second_term[g][k];
            end
        end
    end

    genvar k;
    generate
        for (k = 0; k < GROUP_BITS + LOW_BITS; k = k + 1) begin : index_bit
            assign first_index[k] = |first_bit[k];
            assign second_index[k] = |second_bit[k];
        end
    endgenerate

    assign first_valid = group_one_up[GROUPS-1];
    assign first_group = first_in_group;
    assign group_below = one_below;
    assign taken = taken_mask;

endmodule
