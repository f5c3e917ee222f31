module dci_alloc (
    input  wire         clk,
    input  wire         reset,
    input  wire         reset_early,
    input  wire         scan_mode,

    input  wire         fetch_valid,
    output reg          fetch_ready,
    input  wire [8:0]   fetch_queue,
    input  wire [1:0]   fetch_count,

    output reg          tag_valid,
    input  wire         tag_ready,
    output reg  [8:0]   tag_queue,
    output reg          tag_pair,
    output reg  [9:0]   tag_id0,
    output reg  [9:0]   tag_id1,

    output reg          append_valid,
    output reg  [8:0]   append_queue,
    output reg  [31:0]  append_group,
    output reg  [15:0]  append_member,
    output reg          append_pair,
    output reg  [9:0]   append_slot_a,
    output reg  [9:0]   append_slot_b,
    output reg          append_same_half,
    output reg          append_a_lower,
    input  wire         link_conflict,

    input  wire         tag_write,
    input  wire [8:0]   tag_write_queue,
    input  wire         tag_write_pair,
    input  wire [9:0]   tag_write_id0,
    input  wire [9:0]   tag_write_id1,

    input  wire         free_valid,
    input  wire [9:0]   free_slot,
    output reg  [10:0]  free_slots,
    output reg          count_fetch
);

    genvar entry;

    // fetch port registers
    reg          fetch_taken;
    reg  [8:0]   fetch_queue_in;
    reg  [1:0]   fetch_count_in;

    always @(posedge clk) begin
        if (reset) begin
            fetch_taken <= 1'b0;
            count_fetch <= 1'b0;
        end else begin
            fetch_taken <= fetch_valid && fetch_ready;
            count_fetch <= fetch_taken;
        end
        fetch_queue_in <= fetch_queue;
        fetch_count_in <= fetch_count;
    end

    // request queue
    // The head entry is also kept in its own register, so the append start needs no read
    // multiplexer.
    reg  [10:0]  request [0:3];
    reg  [10:0]  request_head;
    reg  [1:0]   request_read;
    reg  [1:0]   request_write;
    reg  [2:0]   request_count;
    wire         request_pop;

    wire [10:0]  request_in = {fetch_queue_in, fetch_count_in};
    wire [10:0]  head_after_pop = (request_count > 3'd1) ? request[request_read + 2'd1] : request_in;
    wire [10:0]  head_kept = (request_count != 3'd0) ? request_head : request_in;
    wire [2:0]   request_count_in = request_count + {2'd0, fetch_taken};

    always @(posedge clk) begin
        if (reset) begin
            request_read <= 2'd0;
            request_write <= 2'd0;
            request_count <= 3'd0;
        end else begin
            if (request_pop) begin
                request_read <= request_read + 2'd1;
                request_count <= request_count_in - 3'd1;
            end else begin
                request_count <= request_count_in;
            end
            request_write <= request_write + {1'b0, fetch_taken};
        end
        if (fetch_taken) begin
            request[request_write] <= request_in;
        end
        request_head <= request_pop ? head_after_pop : head_kept;
    end

    // The count leaves out this cycle's pop and takes a transfer to be under way whenever
    // fetch_ready is high, so the queue never overflows and the port flop sees no find-first.
    always @(posedge clk) begin
        if (reset_early || reset) begin
            fetch_ready <= 1'b0;
        end else begin
            fetch_ready <= (request_count + {2'd0, fetch_taken} + {2'd0, fetch_ready}) < 3'd4;
        end
    end

    // free map, even and odd halves
    reg  [511:0] free_even;
    reg  [511:0] free_odd;

    wire         even_first_valid;
    wire [8:0]   even_first;
    wire [8:0]   even_second;
    wire [31:0]  even_first_group;
    wire [31:0]  even_group_below;
    wire [511:0] even_lowest;
    wire [511:0] even_at_or_below;
    wire [511:0] taken_even;
    wire         odd_first_valid;
    wire [8:0]   odd_first;
    wire [8:0]   odd_second;
    wire [31:0]  odd_group_below;
    wire [511:0] odd_lowest;
    wire [511:0] odd_at_or_below;
    wire [511:0] taken_odd;
    wire [31:0]  take_even_first;
    wire         take_even_second;
    wire [31:0]  take_odd_first;
    wire         take_odd_second;

    dci_find_two u_find_even (
        .request      (free_even),
        .first_take   (take_even_first),
        .second_take  (take_even_second),
        .first_valid  (even_first_valid),
        .first_index  (even_first),
        .second_index (even_second),
        .first_group  (even_first_group),
        .group_below  (even_group_below),
        .lowest       (even_lowest),
        .at_or_below  (even_at_or_below),
        .taken        (taken_even)
    );

    dci_find_two u_find_odd (
        .request      (free_odd),
        .first_take   (take_odd_first),
        .second_take  (take_odd_second),
        .first_valid  (odd_first_valid),
        .first_index  (odd_first),
        .second_index (odd_second),
        .first_group  (),
        .group_below  (odd_group_below),
        .lowest       (odd_lowest),
        .at_or_below  (odd_at_or_below),
        .taken        (taken_odd)
    );

    // lowest free slot of all, per group
    // Even and odd group g hold the same 32 slots, so the even first slot of group g is the lowest
    // of all when the odd half has nothing below group g and nothing lower in it. Each group
    // decides alone, and a single's take reaches the map without a 32-way decision. The lowest
    // one-hot of one half is masked with the other half's prefix rather than comparing encoded
    // positions, which saves the encoder and the comparator on the take path.
    reg  [31:0]  even_lowest_here;
    reg  [31:0]  odd_lowest_here;

    always @(*) begin
        for (integer g = 0; g < 32; g = g + 1) begin
            even_lowest_here[g] = !odd_group_below[g]
                && |(even_lowest[16*g +: 16] & ~{odd_at_or_below[16*g +: 15], 1'b0});
            odd_lowest_here[g] = !even_group_below[g]
                && |(odd_lowest[16*g +: 16] & ~even_at_or_below[16*g +: 16]);
        end
    end

    wire         even_lower = |(even_first_group & even_lowest_here);

    // append start
    // A request of n descriptors becomes a pair, then a pair or a single. A pair takes the lowest
    // even and the lowest odd slot, or both from one half when the other has none. A single
    // takes the lowest free slot.
    reg          second_part;
    reg  [2:0]   tag_space;

    wire [8:0]   head_queue = request_head[10:2];
    wire [1:0]   head_count = request_head[1:0];
    wire         need_pair = second_part ? (head_count == 2'd3) : (head_count != 2'd0);
    wire         last_append = second_part || (head_count < 2'd2);

    // The free count equals the number of set bits in the map, so it tells whether the slots
    // exist without waiting for the find-first. A pair that is not mixed then has two slots in
    // the half that holds any.
    wire         mixed = even_first_valid && odd_first_valid;
    wire         slots_ok = need_pair ? (free_slots >= 11'd2) : (free_slots != 11'd0);

    // The cycle after a pair from one half whose links fall in one table stays empty, because
    // the list writes the second link then.
    // The list's link check comes late, so it reaches only append_valid and replay. The take
    // commits the request, its slots and its tag place without it. An append that the check
    // holds back stays in its registers and is sent in the next cycle, in which no check can
    // hold, because the list has no append in A0.
    reg          replay;

    wire         take = (request_count != 3'd0) && (tag_space != 3'd0) && slots_ok && !replay;
    wire         pair_even = need_pair && !mixed && even_first_valid;
    wire         pair_odd = need_pair && !mixed && !even_first_valid;
    wire         single_even = !need_pair && even_lower;

    // A pair takes the first slot of every half that has one, and the second of a half only when
    // the other half has none. Inside the finder the first take is masked by the first group.
    assign take_even_first = {32{take}} & ({32{need_pair}} | even_lowest_here);
    assign take_even_second = take && pair_even;
    assign take_odd_first = {32{take}} & ({32{need_pair}} | odd_lowest_here);
    assign take_odd_second = take && pair_odd;

    // counts formed ahead of the take, which only selects
    wire [10:0]  free_slots_kept = free_slots + {10'd0, free_valid};

    assign request_pop = take && last_append;

    wire [511:0] freed_even;
    wire [511:0] freed_odd;

    dci_decode #(.HIGH_BITS(5), .LOW_BITS(4)) u_even_decode (
        .enable (free_valid && !free_slot[0]),
        .index  (free_slot[9:1]),
        .onehot (freed_even)
    );

    dci_decode #(.HIGH_BITS(5), .LOW_BITS(4)) u_odd_decode (
        .enable (free_valid && free_slot[0]),
        .index  (free_slot[9:1]),
        .onehot (freed_odd)
    );

    always @(posedge clk) begin
        if (reset) begin
            free_even <= {512{1'b1}};
            free_odd <= {512{1'b1}};
        end else begin
            free_even <= freed_even | (free_even & ~taken_even);
            free_odd <= freed_odd | (free_odd & ~taken_odd);
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            append_valid <= 1'b0;
            replay <= 1'b0;
            second_part <= 1'b0;
            free_slots <= 11'd1024;
        end else begin
            append_valid <= replay || (take && !link_conflict);
            replay <= take && link_conflict;
            if (take) begin
                second_part <= !last_append;
                free_slots <= free_slots_kept - (need_pair ? 11'd2 : 11'd1);
            end else begin
                free_slots <= free_slots_kept;
            end
        end
        if (!replay) begin
            append_queue <= head_queue;
            for (integer g = 0; g < 32; g = g + 1) begin
                append_group[g] <= (head_queue[8:4] == g[4:0]);
            end
            for (integer b = 0; b < 16; b = b + 1) begin
                append_member[b] <= (head_queue[3:0] == b[3:0]);
            end
            append_pair <= need_pair;
            append_same_half <= !mixed;
            append_a_lower <= even_lower;
            if (pair_odd || (!need_pair && !single_even)) begin
                append_slot_a <= {odd_first, 1'b1};
            end else begin
                append_slot_a <= {even_first, 1'b0};
            end
            // the second slot is used by pairs alone, so its select leaves out the single's choice
            if (pair_odd) begin
                append_slot_b <= {odd_second, 1'b1};
            end else if (mixed) begin
                append_slot_b <= {odd_first, 1'b1};
            end else begin
                append_slot_b <= {even_second, 1'b0};
            end
        end
    end

    // tag queue
    // Every append holds a place from its take, so the output never stalls an append in flight.
    wire [29:0]  tag_entry [0:3];
    reg  [1:0]   tag_read;
    reg  [1:0]   tag_write_position;
    reg  [2:0]   tag_count;

    wire         tag_load = !tag_valid || tag_ready;
    wire         tag_pop = tag_load && (tag_count != 3'd0);

    // tag_ready comes late on its port budget, so the counts are formed for both outcomes of the
    // pop and tag_ready only selects.
    wire [2:0]   tag_count_kept = tag_count + {2'd0, tag_write};
    wire [2:0]   tag_space_kept = take ? (tag_space - 3'd1) : tag_space;

    always @(posedge clk) begin
        if (reset) begin
            tag_read <= 2'd0;
            tag_write_position <= 2'd0;
            tag_count <= 3'd0;
            tag_space <= 3'd4;
        end else begin
            tag_write_position <= tag_write_position + {1'b0, tag_write};
            if (tag_pop) begin
                tag_read <= tag_read + 2'd1;
                tag_count <= tag_count_kept - 3'd1;
                tag_space <= tag_space_kept + 3'd1;
            end else begin
                tag_count <= tag_count_kept;
                tag_space <= tag_space_kept;
            end
        end
    end

    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : tag_fifo
            wire        entry_clk;
            reg  [29:0] value;

            dci_clock_gate u_gate (
                .clk         (clk),
                .enable      (tag_write && (tag_write_position == entry)),
                .test_enable (scan_mode),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                value <= {tag_write_queue, tag_write_pair, tag_write_id0, tag_write_id1};
            end

            assign tag_entry[entry] = value;
        end
    endgenerate

    // tag port registers
    wire tag_clk;

    dci_clock_gate u_tag_gate (
        .clk         (clk),
        .enable      (tag_pop),
        .test_enable (scan_mode),
        .gated_clk   (tag_clk)
    );

    always @(posedge tag_clk) begin
        {tag_queue, tag_pair, tag_id0, tag_id1} <= tag_entry[tag_read];
    end

    always @(posedge clk) begin
        if (reset_early || reset) begin
            tag_valid <= 1'b0;
        end else if (tag_load) begin
            tag_valid <= (tag_count != 3'd0);
        end
    end

endmodule
