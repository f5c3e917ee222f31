module dci_apb (
    input  wire        apb_clk,
    input  wire        reset,
    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [11:0] apb_paddr,
    input  wire [31:0] apb_pwdata,
    output wire [31:0] apb_prdata,
    output wire        apb_pready,
    output wire        apb_pslverr,
    output wire        request,
    output wire        request_write,
    output wire [9:0]  request_word,
    output wire [31:0] request_wdata,
    input  wire        acknowledge,
    input  wire [31:0] response_rdata,
    input  wire        response_error,
    input  wire        core_reset
);

    localparam [2:0] IDLE    = 3'd0;
    localparam [2:0] WAIT    = 3'd1;
    localparam [2:0] ANSWER  = 3'd2;
    localparam [2:0] RESPOND = 3'd3;
    localparam [2:0] BLANK   = 3'd4;

    // port input registers
    reg        psel_q;
    reg        penable_q;
    reg        pwrite_q;
    reg [11:2] paddr_q;
    reg [31:0] pwdata_q;

    always @(posedge apb_clk) begin
        psel_q <= apb_psel;
        penable_q <= apb_penable;
        pwrite_q <= apb_pwrite;
        paddr_q <= apb_paddr[11:2];
        pwdata_q <= apb_pwdata;
    end

    // crossings from the core
    // Neither synchronizer takes the bridge reset. Right after an APB reset they show the true
    // core levels, so the first access still waits for a high acknowledge to fall.
    wire acknowledge_sync;
    wire core_reset_sync;

    dci_sync #(.STAGES(2)) u_acknowledge_sync (
        .clk   (apb_clk),
        .reset (1'b0),
        .d     (acknowledge),
        .q     (acknowledge_sync)
    );

    dci_sync #(.STAGES(2)) u_core_reset_sync (
        .clk   (apb_clk),
        .reset (1'b0),
        .d     (core_reset),
        .q     (core_reset_sync)
    );

    // access control
    reg [2:0]  state;
    reg        request_q;
    reg        pready_q;
    reg        pslverr_q;
    reg [31:0] prdata_q;

    // hold-off after the bridge reset
    // A request dropped by the reset may already have been taken by the core, and its
    // acknowledge can still be inside the synchronizer. No access starts in the first two
    // cycles after the reset, so such an acknowledge is seen and has fallen before the next
    // request rises.
    reg [1:0] hold_off;

    always @(posedge apb_clk) begin
        if (reset) begin
            hold_off <= 2'b11;
        end else begin
            hold_off <= {hold_off[0], 1'b0};
        end
    end

    wire access_phase = psel_q && penable_q;
    wire start = (state == IDLE) && psel_q && !acknowledge_sync && !hold_off[1];

    always @(posedge apb_clk) begin
        if (reset) begin
            state <= IDLE;
            request_q <= 1'b0;
            pready_q <= 1'b0;
            pslverr_q <= 1'b0;
            prdata_q <= 32'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (start && core_reset_sync) begin
                        state <= ANSWER;
                        prdata_q <= 32'd0;
                    end else if (start) begin
                        state <= WAIT;
                        request_q <= 1'b1;
                    end
                end
                // A core reset does not end a waiting request. The core answers it with an error
                // once it is out of reset, so the bridge never reports an error for a write that
                // the core performed after the reset.
                WAIT: begin
                    if (acknowledge_sync) begin
                        request_q <= 1'b0;
                        pready_q <= 1'b1;
                        pslverr_q <= response_error;
                        prdata_q <= response_rdata;
                        state <= RESPOND;
                    end
                end
                // error answer while the core is in reset, pready only in the access phase
                ANSWER: begin
                    if (access_phase) begin
                        pready_q <= 1'b1;
                        pslverr_q <= 1'b1;
                        state <= RESPOND;
                    end
                end
                RESPOND: begin
                    pready_q <= 1'b0;
                    pslverr_q <= 1'b0;
                    state <= BLANK;
                end
                // blank cycle, the input registers still show the finished access
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // holding registers, loaded as the request rises
    reg        request_write_q;
    reg [9:0]  request_word_q;
    reg [31:0] request_wdata_q;

    always @(posedge apb_clk) begin
        if (start) begin
            request_write_q <= pwrite_q;
            request_word_q <= paddr_q;
            request_wdata_q <= pwdata_q;
        end
    end

    assign apb_prdata = prdata_q;
    assign apb_pready = pready_q;
    assign apb_pslverr = pslverr_q;
    assign request = request_q;
    assign request_write = request_write_q;
    assign request_word = request_word_q;
    assign request_wdata = request_wdata_q;

endmodule
