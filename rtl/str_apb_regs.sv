// APB registers with the configuration and status crossings to the sample clock.
module str_apb_regs (
    // APB3
    input  logic        pclk,
    input  logic        apb_reset,
    input  logic [11:0] apb_paddr,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0] apb_pwdata,   // bits 31:24 belong to no register
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    // SAMPLE DOMAIN
    input  logic        clk_smp,
    input  logic        smp_reset,
    input  logic        scan_en,
    input  logic        word_first,
    output logic [23:0] cfg_rate,
    output logic [2:0]  cfg_gain,
    output logic        cfg_enable,
    input  logic        locked,
    input  logic [15:0] slip_count
);

    localparam logic [31:0] BLOCK_ID   = 32'h5354_5231;
    localparam logic [23:0] RATE_RESET = 24'h40_0000;
    localparam logic [23:0] RATE_LOW   = 24'h3F_C28F;
    localparam logic [23:0] RATE_HIGH  = 24'h40_3D71;
    localparam logic [2:0]  GAIN_RESET = 3'd4;

    typedef enum logic [2:0] {
        SELECT_NONE,
        SELECT_ID,
        SELECT_CTRL,
        SELECT_RATE,
        SELECT_GAIN,
        SELECT_STATUS,
        SELECT_SLIPS
    } select_t;

    // ADDRESS DECODE
    select_t decoded;
    logic    rate_in_range;
    logic    decoded_error;

    always_comb begin
        case (apb_paddr)
            12'h000: decoded = SELECT_ID;
            12'h004: decoded = SELECT_CTRL;
            12'h008: decoded = SELECT_RATE;
            12'h00C: decoded = SELECT_GAIN;
            12'h010: decoded = SELECT_STATUS;
            12'h014: decoded = SELECT_SLIPS;
            default: decoded = SELECT_NONE;
        endcase
    end

    assign rate_in_range = (apb_pwdata[23:0] >= RATE_LOW) && (apb_pwdata[23:0] <= RATE_HIGH);

    always_comb begin
        case (decoded)
            SELECT_NONE:   decoded_error = 1'b1;
            SELECT_ID:     decoded_error = apb_pwrite;
            SELECT_STATUS: decoded_error = apb_pwrite;
            SELECT_SLIPS:  decoded_error = apb_pwrite;
            SELECT_RATE:   decoded_error = apb_pwrite && !rate_in_range;
            default:       decoded_error = 1'b0;
        endcase
    end

    // RESPONSE
    // The decode is taken again in every cycle of a transfer, so an access whose setup phase
    // fell inside the reset still completes against its own register once ready rises.
    select_t select;
    logic    ready;
    logic    refuse;
    logic    write_done;

    always_ff @(posedge pclk) begin
        if (apb_reset) begin
            ready  <= 1'b0;
            select <= SELECT_NONE;
            refuse <= 1'b0;
        end else if (apb_psel) begin
            ready  <= 1'b1;
            select <= decoded;
            refuse <= decoded_error;
        end else begin
            ready  <= 1'b1;
            select <= SELECT_NONE;
            refuse <= 1'b0;
        end
    end

    assign write_done = apb_psel && apb_penable && apb_pwrite && ready && !refuse;

    // CONFIGURATION REGISTERS
    logic        ctrl_enable;
    logic [23:0] rate;
    logic [2:0]  gain;
    logic        changed;

    always_ff @(posedge pclk) begin
        if (apb_reset) begin
            ctrl_enable <= 1'b0;
            rate        <= RATE_RESET;
            gain        <= GAIN_RESET;
        end else if (write_done) begin
            case (select)
                SELECT_CTRL: ctrl_enable <= apb_pwdata[0];
                SELECT_RATE: rate <= apb_pwdata[23:0];
                SELECT_GAIN: gain <= apb_pwdata[2:0];
                default:     ;
            endcase
        end
    end

    always_comb begin
        case (select)
            SELECT_CTRL: changed = write_done && (apb_pwdata[0] != ctrl_enable);
            SELECT_RATE: changed = write_done && (apb_pwdata[23:0] != rate);
            SELECT_GAIN: changed = write_done && (apb_pwdata[2:0] != gain);
            default:     changed = 1'b0;
        endcase
    end

    // STATUS CROSSING, SAMPLE CLOCK SIDE
    // Flops launch every status signal, so that no gate sits in front of a synchronizer.
    logic        locked_launch;
    logic        reset_launch;
    logic [4:0]  slip_hold;           // clk_smp cycles left in the slip reset
    logic        slip_reset_launch;
    logic [15:0] slip_gray;

    always_ff @(posedge clk_smp) begin
        locked_launch <= locked;
        reset_launch  <= smp_reset;
    end

    // Slip reset
    // The reset clears many Gray bits at once, and their paths may differ by up to a clk_smp
    // period, so pclk could decode a mix. A separate flag held 31 cycles past smp_reset makes
    // SLIPS read 0, and the bits are cleared at 16, so the flag leads and trails the clear by
    // 16 cycles, more than a pclk period and the path spread.
    always_ff @(posedge clk_smp) begin
        if (smp_reset) begin
            slip_hold <= 5'd31;
        end else if (slip_hold != 5'd0) begin
            slip_hold <= slip_hold - 5'd1;
        end
    end

    always_ff @(posedge clk_smp) begin
        slip_reset_launch <= smp_reset || (slip_hold != 5'd0);
    end

    // The slip count is held in reset for two blocks after smp_reset, so it is still 0 when the
    // Gray code follows it again.
    always_ff @(posedge clk_smp) begin
        if (!smp_reset && slip_hold == 5'd16) begin
            slip_gray <= '0;
        end else if (!smp_reset && slip_hold == 5'd0) begin
            slip_gray <= slip_count ^ (slip_count >> 1);
        end
    end

    // STATUS CROSSING, PCLK SIDE
    logic        locked_sync;
    logic        smp_reset_sync;
    logic        slip_reset_sync;
    logic [15:0] slip_gray_sync;
    logic [15:0] slip_decoded;
    logic [15:0] slips;

    str_sync #(.RESET_VALUE(1'b0)) u_locked_sync (
        .clk   (pclk),
        .reset (apb_reset),
        .d     (locked_launch),
        .q     (locked_sync)
    );

    str_sync #(.RESET_VALUE(1'b1)) u_smp_reset_sync (
        .clk   (pclk),
        .reset (apb_reset),
        .d     (reset_launch),
        .q     (smp_reset_sync)
    );

    str_sync #(.RESET_VALUE(1'b1)) u_slip_reset_sync (
        .clk   (pclk),
        .reset (apb_reset),
        .d     (slip_reset_launch),
        .q     (slip_reset_sync)
    );

    for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_slip
        str_sync #(.RESET_VALUE(1'b0)) u_slip_sync (
            .clk   (pclk),
            .reset (apb_reset),
            .d     (slip_gray[bit_index]),
            .q     (slip_gray_sync[bit_index])
        );

        assign slip_decoded[bit_index] = ^slip_gray_sync[15:bit_index];
    end

    // Slips read 0 while the slip reset flag is up, since the Gray bits may be part cleared.
    assign slips = slip_reset_sync ? 16'd0 : slip_decoded;

    // TRANSFER, PCLK SIDE
    // The acknowledge synchronizer resets to 1, so that after its own reset this side waits to
    // see the acknowledge low before it loads the shadow registers again.
    logic        request;
    logic        acknowledge_sync;
    logic        dirty;
    logic        start;
    logic        pending;
    logic        shadow_enable;
    logic [23:0] shadow_rate;
    logic [2:0]  shadow_gain;

    assign start = dirty && !request && !acknowledge_sync && !smp_reset_sync && !apb_reset;

    always_ff @(posedge pclk) begin
        if (apb_reset) begin
            request <= 1'b0;
        end else if (smp_reset_sync) begin
            request <= 1'b0;
        end else if (start) begin
            request <= 1'b1;
        end else if (acknowledge_sync) begin
            request <= 1'b0;
        end
    end

    always_ff @(posedge pclk) begin
        if (apb_reset) begin
            dirty <= 1'b1;
        end else if (changed || smp_reset_sync) begin
            dirty <= 1'b1;
        end else if (start) begin
            dirty <= 1'b0;
        end
    end

    // Shadows have no reset, because a reset must not change them under a capture in flight.
    always_ff @(posedge pclk) begin
        if (start) begin
            shadow_enable <= ctrl_enable;
            shadow_rate   <= rate;
            shadow_gain   <= gain;
        end
    end

    assign pending = dirty || request;

    // TRANSFER, SAMPLE CLOCK SIDE
    // The request synchronizer keeps running through reset and the acknowledge is held high
    // there, so a request left over from before the reset is never taken as a new one.
    logic        request_sync;
    logic        acknowledge;
    logic        capture;
    logic        stage_full;
    logic        apply;
    logic        stage_clock;
    logic        config_clock;
    logic        stage_enable;
    logic [23:0] stage_rate;
    logic [2:0]  stage_gain;

    str_sync #(.RESET_VALUE(1'b0)) u_request_sync (
        .clk   (clk_smp),
        .reset (1'b0),
        .d     (request),
        .q     (request_sync)
    );

    assign capture = request_sync && !acknowledge && !smp_reset;

    always_ff @(posedge clk_smp) begin
        if (smp_reset) begin
            acknowledge <= 1'b1;
        end else begin
            acknowledge <= request_sync;
        end
    end

    str_sync #(.RESET_VALUE(1'b1)) u_acknowledge_sync (
        .clk   (pclk),
        .reset (apb_reset),
        .d     (acknowledge),
        .q     (acknowledge_sync)
    );

    always_ff @(posedge clk_smp) begin
        if (smp_reset) begin
            stage_full <= 1'b0;
        end else if (capture) begin
            stage_full <= 1'b1;
        end else if (word_first) begin
            stage_full <= 1'b0;
        end
    end

    assign apply = stage_full && word_first;

    // Staging register
    str_clock_gate u_stage_gate (
        .clk     (clk_smp),
        .enable  (capture),
        .scan_en (scan_en),
        .gclk    (stage_clock)
    );

    always_ff @(posedge stage_clock) begin
        stage_enable <= shadow_enable;
        stage_rate   <= shadow_rate;
        stage_gain   <= shadow_gain;
    end

    // Applied configuration
    str_clock_gate u_config_gate (
        .clk     (clk_smp),
        .enable  (apply || smp_reset),
        .scan_en (scan_en),
        .gclk    (config_clock)
    );

    always_ff @(posedge config_clock) begin
        if (smp_reset) begin
            cfg_enable <= 1'b0;
            cfg_rate   <= RATE_RESET;
            cfg_gain   <= GAIN_RESET;
        end else begin
            cfg_enable <= stage_enable;
            cfg_rate   <= stage_rate;
            cfg_gain   <= stage_gain;
        end
    end

    // READ DATA
    always_comb begin
        case (select)
            SELECT_ID:     apb_prdata = BLOCK_ID;
            SELECT_CTRL:   apb_prdata = {31'd0, ctrl_enable};
            SELECT_RATE:   apb_prdata = {8'd0, rate};
            SELECT_GAIN:   apb_prdata = {29'd0, gain};
            SELECT_STATUS: apb_prdata = {29'd0, smp_reset_sync, pending, locked_sync};
            SELECT_SLIPS:  apb_prdata = {16'd0, slips};
            default:       apb_prdata = 32'd0;
        endcase
    end

    assign apb_pready  = ready && !apb_reset;
    assign apb_pslverr = refuse;

endmodule
