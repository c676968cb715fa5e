// March C- engine testing the twelve buffer macros in parallel.
module str_mbist (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,
    input  logic         request,
    input  logic [251:0] bist_read,
    output logic         bist_active,
    output logic [5:0]   bist_addr,
    output logic         bist_write,
    output logic         bist_data,
    output logic         running,
    output logic         done,
    output logic [11:0]  fail
);

    localparam int MACROS = 12;
    localparam int WIDTH = 21;

    localparam logic [2:0] UP_W0      = 3'd0;
    localparam logic [2:0] UP_R0_W1   = 3'd1;
    localparam logic [2:0] UP_R1_W0   = 3'd2;
    localparam logic [2:0] DOWN_R0_W1 = 3'd3;
    localparam logic [2:0] DOWN_R1_W0 = 3'd4;
    localparam logic [2:0] UP_R0      = 3'd5;

    // START
    logic request_sync;
    logic request_seen;
    logic start;

    str_sync u_request_sync (
        .clk   (clk),
        .reset (1'b0),
        .d     (request),
        .q     (request_sync)
    );

    // The history follows the level during reset too, so a request held over reset starts nothing.
    always_ff @(posedge clk) begin
        request_seen <= request_sync;
    end

    assign start = request_sync & ~request_seen & ~reset;

    // ENGINE CLOCK
    logic engine_clk;

    str_clock_gate u_engine_gate (
        .clk     (clk),
        .enable  (reset | start | running),
        .scan_en (scan_en),
        .gclk    (engine_clk)
    );

    // OPERATION DECODE
    logic [2:0] element;
    logic       second;    // second operation of a two-operation element
    logic       issuing;
    logic       paired;
    logic       downward;
    logic       last_addr;
    logic       last_operation;
    logic [2:0] compare_valid;
    logic [2:0] compare_expect;
    logic [2:0] compare_final;

    assign paired         = (element != UP_W0) && (element != UP_R0);
    assign downward       = (element == DOWN_R0_W1) || (element == DOWN_R1_W0);
    assign last_addr      = downward ? (bist_addr == 6'd0) : (bist_addr == 6'd63);
    assign last_operation = (element == UP_R0) && last_addr;

    assign bist_write = issuing && ((element == UP_W0) || second);

    // Data is the value written, or the background expected by a read.
    always_comb begin
        case (element)
            UP_R0_W1,
            DOWN_R0_W1: bist_data = second;
            UP_R1_W0,
            DOWN_R1_W0: bist_data = ~second;
            default:    bist_data = 1'b0;
        endcase
    end

    // SEQUENCE
    always_ff @(posedge engine_clk) begin
        if (reset) begin
            running   <= 1'b0;
            issuing   <= 1'b0;
            element   <= UP_W0;
            second    <= 1'b0;
            bist_addr <= '0;
        end else if (start) begin
            running   <= 1'b1;
            issuing   <= 1'b1;
            element   <= UP_W0;
            second    <= 1'b0;
            bist_addr <= '0;
        end else begin
            if (issuing) begin
                if (paired && !second) begin
                    second <= 1'b1;
                end else begin
                    second <= 1'b0;

                    if (!last_addr) begin
                        bist_addr <= downward ? bist_addr - 6'd1 : bist_addr + 6'd1;
                    end else if (last_operation) begin
                        issuing <= 1'b0;
                    end else begin
                        element   <= element + 3'd1;
                        bist_addr <= (element == UP_R1_W0 || element == DOWN_R0_W1) ? 6'd63 : 6'd0;
                    end
                end
            end

            if (compare_final[2]) begin
                running <= 1'b0;
            end
        end
    end

    assign bist_active = running;

    // COMPARE PIPELINE
    // Read data reaches bist_read three cycles after the request.
    always_ff @(posedge engine_clk) begin
        if (reset || start) begin
            compare_valid <= '0;
            compare_final <= '0;
        end else begin
            compare_valid <= {compare_valid[1:0], issuing && !bist_write};
            compare_final <= {compare_final[1:0], issuing && last_operation};
        end
    end

    always_ff @(posedge engine_clk) begin
        compare_expect <= {compare_expect[1:0], bist_data};
    end

    // RESULT
    logic [MACROS-1:0] mismatch;

    for (genvar macro = 0; macro < MACROS; macro++) begin : g_compare
        assign mismatch[macro] = bist_read[WIDTH*macro +: WIDTH] != {WIDTH{compare_expect[2]}};
    end

    always_ff @(posedge engine_clk) begin
        if (reset || start) begin
            done <= 1'b0;
        end else if (compare_final[2]) begin
            done <= 1'b1;
        end
    end

    // A reset leaves the fail flags alone, because the TAP still trusts them for two tck edges
    // after done falls. They read zero while done is low and are cleared at the next start.
    always_ff @(posedge engine_clk) begin
        if (start) begin
            fail <= '0;
        end else if (!reset && compare_valid[2]) begin
            fail <= fail | mismatch;
        end
    end

endmodule
