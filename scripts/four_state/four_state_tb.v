`timescale 1ns/1ps

module four_state_tb;

    // Core edges count from 0, the first edge that samples rst_n low. The synchronizer
    // clears the port registers at edge 2 and the logic at edge 3, so every control output
    // must be known from edge 3 on. rst_n is sampled high from edge CORE_RESET_EDGES, and
    // the logic stays in reset through the cycle after edge CORE_RESET_EDGES + 1.
    localparam CORE_RESET_EDGES = 8;
    localparam CORE_EDGES = 320;
    localparam CORE_KNOWN_FROM = 3;
    localparam CORE_LOW_FROM = 2;
    localparam CORE_LOW_UNTIL = CORE_RESET_EDGES + 1;

    // the two-flop APB synchronizer clears the bridge at APB edge 2
    localparam APB_RESET_EDGES = 4;
    localparam APB_KNOWN_FROM = 2;

    reg clk = 0;
    reg apb_clk = 0;
    reg rst_n = 0;
    reg apb_rst_n = 0;

    reg scan_en = 0;
    reg scan_mode = 0;
    reg [15:0] scan_in = 0;
    wire [15:0] scan_out;
    reg fetch_valid = 0;
    wire fetch_ready;
    reg [8:0] fetch_queue = 0;
    reg [1:0] fetch_count = 0;
    wire tag_valid;
    reg tag_ready = 0;
    wire [8:0] tag_queue;
    wire tag_pair;
    wire [9:0] tag_id0;
    wire [9:0] tag_id1;
    reg [1:0] ret_valid = 0;
    reg [9:0] ret_tag0 = 0;
    reg [9:0] ret_tag1 = 0;
    reg [8:0] ret_queue0 = 0;
    reg [8:0] ret_queue1 = 0;
    reg [255:0] ret_data = 0;
    wire ret_credit;
    wire ret_enable;
    wire desc_valid;
    reg desc_ready = 0;
    wire [8:0] desc_queue;
    wire [127:0] desc_data;
    reg occ_valid = 0;
    wire occ_ready;
    reg [8:0] occ_queue = 0;
    reg [3:0] occ_level = 0;
    reg apb_psel = 0;
    reg apb_penable = 0;
    reg apb_pwrite = 0;
    reg [11:0] apb_paddr = 0;
    reg [31:0] apb_pwdata = 0;
    wire [31:0] apb_prdata;
    wire apb_pready;
    wire apb_pslverr;

    dci dut (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .scan_mode(scan_mode),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .fetch_valid(fetch_valid),
        .fetch_ready(fetch_ready),
        .fetch_queue(fetch_queue),
        .fetch_count(fetch_count),
        .tag_valid(tag_valid),
        .tag_ready(tag_ready),
        .tag_queue(tag_queue),
        .tag_pair(tag_pair),
        .tag_id0(tag_id0),
        .tag_id1(tag_id1),
        .ret_valid(ret_valid),
        .ret_tag0(ret_tag0),
        .ret_tag1(ret_tag1),
        .ret_queue0(ret_queue0),
        .ret_queue1(ret_queue1),
        .ret_data(ret_data),
        .ret_credit(ret_credit),
        .ret_enable(ret_enable),
        .desc_valid(desc_valid),
        .desc_ready(desc_ready),
        .desc_queue(desc_queue),
        .desc_data(desc_data),
        .occ_valid(occ_valid),
        .occ_ready(occ_ready),
        .occ_queue(occ_queue),
        .occ_level(occ_level),
        .apb_clk(apb_clk),
        .apb_rst_n(apb_rst_n),
        .apb_psel(apb_psel),
        .apb_penable(apb_penable),
        .apb_pwrite(apb_pwrite),
        .apb_paddr(apb_paddr),
        .apb_pwdata(apb_pwdata),
        .apb_prdata(apb_prdata),
        .apb_pready(apb_pready),
        .apb_pslverr(apb_pslverr)
    );

    // clocks, the APB clock offset so that no edges meet
    always #0.625 clk = !clk;
    initial begin
        #0.3;
        forever #5 apb_clk = !apb_clk;
    end

    integer core_edge = -1;
    integer apb_edge = -1;
    always @(posedge clk) core_edge = core_edge + 1;
    always @(posedge apb_clk) apb_edge = apb_edge + 1;

    // resets released between edges
    always @(negedge clk) begin
        if (core_edge == CORE_RESET_EDGES - 1) rst_n = 1;
    end
    always @(negedge apb_clk) begin
        if (apb_edge == APB_RESET_EDGES - 1) apb_rst_n = 1;
    end

    // core outputs sampled in the middle of every cycle
    wire [5:0] low_in_reset = {fetch_ready, occ_ready, tag_valid, desc_valid, ret_credit, ret_enable};
    // scan_out is the last flop of a chain and carries no meaning outside test mode
    wire [5:0] core_control = low_in_reset;
    integer core_samples = 0;
    integer reset_samples = 0;
    integer errors = 0;
    integer unknown [0:23];
    integer high_in_reset [0:5];
    integer index;
    integer apb_index;
    initial begin
        for (index = 0; index < 24; index = index + 1) unknown[index] = 0;
        for (index = 0; index < 6; index = index + 1) high_in_reset[index] = 0;
    end

    function [8*14-1:0] output_name;
        input integer position;
        case (position)
            0: output_name = "ret_enable";
            1: output_name = "ret_credit";
            2: output_name = "desc_valid";
            3: output_name = "tag_valid";
            4: output_name = "occ_ready";
            5: output_name = "fetch_ready";
            22: output_name = "apb_pslverr";
            23: output_name = "apb_pready";
            default: output_name = "unused";
        endcase
    endfunction

    always @(negedge clk) begin
        if (core_edge >= CORE_LOW_FROM && core_edge <= CORE_LOW_UNTIL) begin
            reset_samples = reset_samples + 1;
            for (index = 0; index < 6; index = index + 1)
                if (low_in_reset[index] !== 1'b0) high_in_reset[index] = high_in_reset[index] + 1;
            if (low_in_reset !== 6'b0) begin
                errors = errors + 1;
                if (errors <= 20)
                    $display("edge %0d in reset: fetch_ready %b occ_ready %b tag_valid %b desc_valid %b ret_credit %b ret_enable %b, expected all 0",
                             core_edge, fetch_ready, occ_ready, tag_valid, desc_valid, ret_credit, ret_enable);
            end
        end
        // ret_enable rises after edge m + 2, the others one edge later at the earliest
        if (core_edge == CORE_LOW_UNTIL + 1 && low_in_reset[5:1] !== 5'b0) begin
            errors = errors + 1;
            $display("edge %0d, first out of reset: fetch_ready %b occ_ready %b tag_valid %b desc_valid %b ret_credit %b, expected all 0",
                     core_edge, fetch_ready, occ_ready, tag_valid, desc_valid, ret_credit);
        end
        if (core_edge >= CORE_KNOWN_FROM) begin
            core_samples = core_samples + 1;
            for (index = 0; index < 6; index = index + 1)
                if (core_control[index] === 1'bx || core_control[index] === 1'bz) unknown[index] = unknown[index] + 1;
            if (^core_control === 1'bx) begin
                errors = errors + 1;
                if (errors <= 20)
                    $display("edge %0d: unknown control output: fetch_ready %b occ_ready %b tag_valid %b desc_valid %b ret_credit %b ret_enable %b",
                             core_edge, fetch_ready, occ_ready, tag_valid, desc_valid, ret_credit, ret_enable);
            end
        end
    end

    // activity after reset, as a sign that the logic left it
    integer ret_enable_edge = -1;
    integer fetch_ready_edge = -1;
    integer credit_pulses = 0;
    always @(negedge clk) begin
        if (ret_enable === 1'b1 && ret_enable_edge < 0) ret_enable_edge = core_edge;
        if (fetch_ready === 1'b1 && fetch_ready_edge < 0) fetch_ready_edge = core_edge;
        if (ret_credit === 1'b1) credit_pulses = credit_pulses + 1;
    end

    // apb outputs likewise
    wire [1:0] apb_control = {apb_pready, apb_pslverr};
    integer apb_samples = 0;
    always @(negedge apb_clk) begin
        if (apb_edge >= APB_KNOWN_FROM) begin
            apb_samples = apb_samples + 1;
            for (apb_index = 0; apb_index < 2; apb_index = apb_index + 1)
                if (apb_control[apb_index] === 1'bx || apb_control[apb_index] === 1'bz) unknown[22 + apb_index] = unknown[22 + apb_index] + 1;
            if (^apb_control === 1'bx) begin
                errors = errors + 1;
                if (errors <= 20)
                    $display("apb edge %0d: unknown control output: apb_pready %b apb_pslverr %b", apb_edge, apb_pready, apb_pslverr);
            end
        end
    end

    // The run stops before an edge, so every count below is exact.
    initial begin
        #(1.25 * CORE_EDGES + 0.3);
        for (index = 0; index < 24; index = index + 1) begin
            if (unknown[index] > 0)
                $display("unknown %0s in %0d samples", output_name(index), unknown[index]);
        end
        for (index = 0; index < 6; index = index + 1)
            if (high_in_reset[index] > 0)
                $display("not low in reset: %0s in %0d of %0d samples", output_name(index), high_in_reset[index], reset_samples);
        $display("ret_enable high after edge %0d, fetch_ready after edge %0d, %0d credit pulses", ret_enable_edge, fetch_ready_edge, credit_pulses);
        $display("core samples %0d (%0d in reset), apb samples %0d, errors %0d", core_samples, reset_samples, apb_samples, errors);
        if (errors == 0 && ret_enable_edge > 0 && reset_samples == CORE_LOW_UNTIL - CORE_LOW_FROM + 1 && core_samples == CORE_EDGES - CORE_KNOWN_FROM
            && apb_samples > APB_RESET_EDGES)
            $display("FOUR-STATE PASS");
        else
            $display("FOUR-STATE FAIL");
        $finish;
    end

endmodule
