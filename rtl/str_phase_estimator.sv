// Block phase estimator: turned smoothing state, table arctangent and first symbol position.
module str_phase_estimator (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,
    input  logic        word_first,
    input  logic        word_valid,
    input  logic [23:0] cfg_rate,
    input  logic [2:0]  cfg_gain,
    input  logic        cfg_enable,
    input  logic [22:0] sum_re,
    input  logic [22:0] sum_im,
    input  logic        sum_valid,
    output logic [23:0] est_pos,
    output logic [23:0] est_rate,
    output logic        est_valid,
    output logic        est_strobe
);

    localparam logic [23:0] RATE_LOWEST  = 24'h3FC28F;
    localparam logic [23:0] RATE_HIGHEST = 24'h403D71;
    localparam int          CORDIC_REACH = 18181;  // sum of the 14 angles
    localparam logic [3:0]  GAP_LIMIT    = 4'd8;   // invalid words a block may hold and still steer the loop

    // turn schedule, cycles after word_first
    localparam logic [5:0] TURN_LOAD = 6'd32;  // psi and the previous state are ready
    localparam logic [5:0] TURN_GAIN = 6'd61;  // after 14 iterations of two cycles
    localparam logic [5:0] TURN_DONE = 6'd62;

    // back-end schedule, cycles after sum_valid
    localparam logic [4:0] STEP_SCALE     = 5'd1;
    localparam logic [4:0] STEP_SMOOTH    = 5'd2;
    localparam logic [4:0] STEP_MAGNITUDE = 5'd3;
    localparam logic [4:0] STEP_ORDER     = 5'd4;
    localparam logic [4:0] STEP_DIVIDE    = 5'd5;   // first of seven
    localparam logic [4:0] STEP_TABLE     = 5'd12;
    localparam logic [4:0] STEP_ANGLE     = 5'd13;
    localparam logic [4:0] STEP_OUTPUT    = 5'd14;
    localparam logic [4:0] STEP_RESIDUAL  = 5'd15;
    localparam logic [4:0] STEP_MULTIPLY  = 5'd16;  // first of eight
    localparam logic [4:0] STEP_LAST      = 5'd24;

    localparam logic [4:0] DIVIDE_LAST = 5'd25;

    // CORDIC ANGLES
    function automatic logic [13:0] cordic_angle(input logic [3:0] iteration);
        case (iteration)
            4'd0:    cordic_angle = 14'd8192;
            4'd1:    cordic_angle = 14'd4836;
            4'd2:    cordic_angle = 14'd2555;
            4'd3:    cordic_angle = 14'd1297;
            4'd4:    cordic_angle = 14'd651;
            4'd5:    cordic_angle = 14'd326;
            4'd6:    cordic_angle = 14'd163;
            4'd7:    cordic_angle = 14'd81;
            4'd8:    cordic_angle = 14'd41;
            4'd9:    cordic_angle = 14'd20;
            4'd10:   cordic_angle = 14'd10;
            4'd11:   cordic_angle = 14'd5;
            4'd12:   cordic_angle = 14'd3;
            4'd13:   cordic_angle = 14'd1;
            default: cordic_angle = 14'd0;
        endcase
    endfunction

    // ARCTANGENT TABLE
    // round(65536 atan(index / 128) / 2 pi) for index 0 to 128
    function automatic logic [13:0] arctan_table(input logic [7:0] index);
        case (index)
            8'd0: arctan_table = 14'd0;
            8'd1: arctan_table = 14'd81;
            8'd2: arctan_table = 14'd163;
            8'd3: arctan_table = 14'd244;
            8'd4: arctan_table = 14'd326;
            8'd5: arctan_table = 14'd407;
            8'd6: arctan_table = 14'd489;
            8'd7: arctan_table = 14'd570;
            8'd8: arctan_table = 14'd651;
            8'd9: arctan_table = 14'd732;
            8'd10: arctan_table = 14'd813;
            8'd11: arctan_table = 14'd894;
            8'd12: arctan_table = 14'd975;
            8'd13: arctan_table = 14'd1056;
            8'd14: arctan_table = 14'd1136;
            8'd15: arctan_table = 14'd1217;
            8'd16: arctan_table = 14'd1297;
            8'd17: arctan_table = 14'd1377;
            8'd18: arctan_table = 14'd1457;
            8'd19: arctan_table = 14'd1537;
            8'd20: arctan_table = 14'd1617;
            8'd21: arctan_table = 14'd1696;
            8'd22: arctan_table = 14'd1775;
            8'd23: arctan_table = 14'd1854;
            8'd24: arctan_table = 14'd1933;
            8'd25: arctan_table = 14'd2012;
            8'd26: arctan_table = 14'd2090;
            8'd27: arctan_table = 14'd2168;
            8'd28: arctan_table = 14'd2246;
            8'd29: arctan_table = 14'd2324;
            8'd30: arctan_table = 14'd2401;
            8'd31: arctan_table = 14'd2478;
            8'd32: arctan_table = 14'd2555;
            8'd33: arctan_table = 14'd2632;
            8'd34: arctan_table = 14'd2708;
            8'd35: arctan_table = 14'd2784;
            8'd36: arctan_table = 14'd2860;
            8'd37: arctan_table = 14'd2935;
            8'd38: arctan_table = 14'd3010;
            8'd39: arctan_table = 14'd3085;
            8'd40: arctan_table = 14'd3159;
            8'd41: arctan_table = 14'd3233;
            8'd42: arctan_table = 14'd3307;
            8'd43: arctan_table = 14'd3380;
            8'd44: arctan_table = 14'd3453;
            8'd45: arctan_table = 14'd3526;
            8'd46: arctan_table = 14'd3599;
            8'd47: arctan_table = 14'd3670;
            8'd48: arctan_table = 14'd3742;
            8'd49: arctan_table = 14'd3813;
            8'd50: arctan_table = 14'd3884;
            8'd51: arctan_table = 14'd3955;
            8'd52: arctan_table = 14'd4025;
            8'd53: arctan_table = 14'd4095;
            8'd54: arctan_table = 14'd4164;
            8'd55: arctan_table = 14'd4233;
            8'd56: arctan_table = 14'd4302;
            8'd57: arctan_table = 14'd4370;
            8'd58: arctan_table = 14'd4438;
            8'd59: arctan_table = 14'd4505;
            8'd60: arctan_table = 14'd4572;
            8'd61: arctan_table = 14'd4639;
            8'd62: arctan_table = 14'd4705;
            8'd63: arctan_table = 14'd4771;
            8'd64: arctan_table = 14'd4836;
            8'd65: arctan_table = 14'd4901;
            8'd66: arctan_table = 14'd4966;
            8'd67: arctan_table = 14'd5030;
            8'd68: arctan_table = 14'd5094;
            8'd69: arctan_table = 14'd5157;
            8'd70: arctan_table = 14'd5220;
            8'd71: arctan_table = 14'd5282;
            8'd72: arctan_table = 14'd5344;
            8'd73: arctan_table = 14'd5406;
            8'd74: arctan_table = 14'd5467;
            8'd75: arctan_table = 14'd5528;
            8'd76: arctan_table = 14'd5589;
            8'd77: arctan_table = 14'd5649;
            8'd78: arctan_table = 14'd5708;
            8'd79: arctan_table = 14'd5768;
            8'd80: arctan_table = 14'd5826;
            8'd81: arctan_table = 14'd5885;
            8'd82: arctan_table = 14'd5943;
            8'd83: arctan_table = 14'd6000;
            8'd84: arctan_table = 14'd6058;
            8'd85: arctan_table = 14'd6114;
            8'd86: arctan_table = 14'd6171;
            8'd87: arctan_table = 14'd6227;
            8'd88: arctan_table = 14'd6282;
            8'd89: arctan_table = 14'd6337;
            8'd90: arctan_table = 14'd6392;
            8'd91: arctan_table = 14'd6446;
            8'd92: arctan_table = 14'd6500;
            8'd93: arctan_table = 14'd6554;
            8'd94: arctan_table = 14'd6607;
            8'd95: arctan_table = 14'd6660;
            8'd96: arctan_table = 14'd6712;
            8'd97: arctan_table = 14'd6764;
            8'd98: arctan_table = 14'd6815;
            8'd99: arctan_table = 14'd6867;
            8'd100: arctan_table = 14'd6917;
            8'd101: arctan_table = 14'd6968;
            8'd102: arctan_table = 14'd7018;
            8'd103: arctan_table = 14'd7068;
            8'd104: arctan_table = 14'd7117;
            8'd105: arctan_table = 14'd7166;
            8'd106: arctan_table = 14'd7214;
            8'd107: arctan_table = 14'd7262;
            8'd108: arctan_table = 14'd7310;
            8'd109: arctan_table = 14'd7358;
            8'd110: arctan_table = 14'd7405;
            8'd111: arctan_table = 14'd7451;
            8'd112: arctan_table = 14'd7498;
            8'd113: arctan_table = 14'd7544;
            8'd114: arctan_table = 14'd7589;
            8'd115: arctan_table = 14'd7635;
            8'd116: arctan_table = 14'd7679;
            8'd117: arctan_table = 14'd7724;
            8'd118: arctan_table = 14'd7768;
            8'd119: arctan_table = 14'd7812;
            8'd120: arctan_table = 14'd7856;
            8'd121: arctan_table = 14'd7899;
            8'd122: arctan_table = 14'd7942;
            8'd123: arctan_table = 14'd7984;
            8'd124: arctan_table = 14'd8026;
            8'd125: arctan_table = 14'd8068;
            8'd126: arctan_table = 14'd8110;
            8'd127: arctan_table = 14'd8151;
            8'd128: arctan_table = 14'd8192;
            default: arctan_table = 14'd0;
        endcase
    endfunction

    // RESIDUAL SATURATION
    function automatic logic signed [19:0] saturated(input logic signed [22:0] value);
        if (value > 23'sd524287) begin
            saturated = 20'sd524287;
        end else if (value < -23'sd524288) begin
            saturated = -20'sd524288;
        end else begin
            saturated = 20'(value);
        end
    endfunction

    // CONFIGURATION
    // The set for block n is sampled in the cycle after word 64n. The sums of block n arrive only
    // after the set of block n+1 has been sampled, so two sets are held: next_* for the block at the
    // input and block_* for the block being estimated.
    logic               config_strobe;
    logic [23:0]        next_rate;
    logic [2:0]         next_gain;
    logic               next_enable;
    logic signed [14:0] next_psi;
    logic signed [13:0] next_c;
    logic               next_known;    // next_* loaded since reset
    logic [23:0]        block_rate;
    logic [2:0]         block_gain;
    logic               block_enable;
    logic signed [13:0] block_c;
    logic               block_known;   // block_* loaded since reset

    always_ff @(posedge clk) begin
        if (reset) begin
            config_strobe <= 1'b0;
            next_enable   <= 1'b0;
            next_known    <= 1'b0;
            block_enable  <= 1'b0;
            block_known   <= 1'b0;
        end else begin
            config_strobe <= word_first;
            if (config_strobe) begin
                next_enable  <= cfg_enable;
                next_known   <= 1'b1;
                block_enable <= next_enable;
                block_known  <= next_known;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (config_strobe) begin
            next_rate         <= cfg_rate;
            next_gain         <= cfg_gain;
            block_rate        <= next_rate;
            block_gain        <= next_gain;
            block_c           <= next_c;
        end
    end

    // RECIPROCAL
    logic               divide_start;
    logic               divide_busy;
    logic [4:0]         divide_count;
    logic               divide_enable;
    logic               divide_clock;
    logic signed [24:0] divide_remainder;
    logic signed [24:0] divide_next;
    logic [24:0]        reciprocal;          // q = floor(2^46 / r)
    logic signed [16:0] rate_offset;         // d = q - 2^24
    logic signed [24:0] rate_offset_scaled;  // 255 d

    assign divide_start  = config_strobe && (!next_known || cfg_rate != next_rate);
    assign divide_enable = divide_start || divide_busy;

    str_clock_gate u_divide_gate (
        .clk     (clk),
        .enable  (divide_enable),
        .scan_en (scan_en),
        .gclk    (divide_clock)
    );

    always_ff @(posedge clk) begin
        if (reset) begin
            divide_busy  <= 1'b0;
            divide_count <= '0;
        end else if (divide_start) begin
            divide_busy  <= 1'b1;
            divide_count <= '0;
        end else if (divide_busy) begin
            divide_count <= divide_count + 5'd1;
            if (divide_count == DIVIDE_LAST) begin
                divide_busy <= 1'b0;
            end
        end
    end

    // Every accepted rate lies above 2^21, so quotient bits 46 to 25 are zero and the division
    // starts at bit 24 with the remainder 2^21. The division is non-restoring to keep the
    // remainder select out of the subtract path; its quotient bits equal the restoring ones.
    assign divide_next = divide_remainder[24] ? (divide_remainder <<< 1) + $signed({1'b0, next_rate})
                                              : (divide_remainder <<< 1) - $signed({1'b0, next_rate});

    always_ff @(posedge divide_clock) begin
        if (divide_start) begin
            divide_remainder <= 25'sh200000;
        end else begin
            divide_remainder <= divide_next;
        end
        reciprocal <= {reciprocal[23:0], ~divide_next[24]};
    end

    // psi and c
    assign rate_offset        = $signed(reciprocal[16:0]);
    assign rate_offset_scaled = (25'(rate_offset) <<< 8) - 25'(rate_offset);

    always_ff @(posedge divide_clock) begin
        if (divide_count == DIVIDE_LAST) begin
            next_psi <= 15'(rate_offset >>> 2);
            next_c   <= 14'(rate_offset_scaled >>> 11);
        end
    end

    // BLOCK TIMING
    logic [5:0] block_count;  // cycles since word_first
    logic [3:0] gap_count;    // invalid words of the block at the input, saturating
    logic       block_gap;    // more than GAP_LIMIT of them in the block being estimated

    always_ff @(posedge clk) begin
        if (reset) begin
            gap_count <= '0;
            block_gap <= 1'b0;
        end else if (word_first) begin
            gap_count <= 4'(!word_valid);
            block_gap <= gap_count > GAP_LIMIT;
        end else if (!word_valid && gap_count != 4'd15) begin
            gap_count <= gap_count + 4'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            block_count <= '0;
        end else if (word_first) begin
            block_count <= 6'd1;
        end else begin
            block_count <= block_count + 6'd1;
        end
    end

    // BACK-END CONTROL
    // The turn of the state by psi does not depend on the new sums, so it runs ahead of them, on a
    // fixed schedule after word_first, once the reciprocal is done and the previous block has updated
    // the state. Only smoothing, arctangent and position wait for sum_valid. This holds while
    // sum_valid comes 2 to 9 cycles after word_first (6 in the block), which the assertions check.
    logic       turn_load;
    logic       turning;     // CORDIC iterations in progress
    logic       turn_add;    // second cycle of an iteration
    logic       turn_gain;
    logic       turn_done;
    logic       turn_ready;  // sr' of the next block to arrive is ready
    logic       busy;
    logic [4:0] step;        // cycles since sum_valid, 0 while idle
    logic       turn_enable;
    logic       turn_clock;  // state, CORDIC and gain registers
    logic       tail_enable;
    logic       tail_clock;  // arctangent and position registers

    assign turn_load = next_known && block_count == TURN_LOAD;
    assign turning   = next_known && block_count > TURN_LOAD && block_count < TURN_GAIN;
    assign turn_add  = !block_count[0];  // TURN_LOAD is even
    assign turn_gain = next_known && block_count == TURN_GAIN;
    assign turn_done = next_known && block_count == TURN_DONE;

    // Reset opens the turn gate too, because the smoothing state behind it has a synchronous reset.
    assign turn_enable = reset || turn_load || turning || turn_gain || turn_done
                         || step == STEP_SMOOTH || step == STEP_MAGNITUDE;
    // Reset and turn_load open the tail gate too, for the residual turn.
    assign tail_enable = reset || turn_load || sum_valid || busy;

    str_clock_gate u_turn_gate (
        .clk     (clk),
        .enable  (turn_enable),
        .scan_en (scan_en),
        .gclk    (turn_clock)
    );

    str_clock_gate u_tail_gate (
        .clk     (clk),
        .enable  (tail_enable),
        .scan_en (scan_en),
        .gclk    (tail_clock)
    );

    always_ff @(posedge clk) begin
        if (reset) begin
            busy       <= 1'b0;
            step       <= '0;
            est_strobe <= 1'b0;
            turn_ready <= 1'b0;
        end else begin
            est_strobe <= 1'b0;
            if (sum_valid) begin
                busy <= 1'b1;
                step <= 5'd1;
            end else if (step == STEP_LAST) begin
                busy       <= 1'b0;
                step       <= '0;
                est_strobe <= 1'b1;
            end else if (busy) begin
                step <= step + 5'd1;
            end
            if (turn_done) begin
                turn_ready <= 1'b1;
            end else if (sum_valid) begin
                turn_ready <= 1'b0;
            end
        end
    end

    // TURN
    // The state register doubles as the CORDIC x and y. Each iteration takes two cycles, first the
    // shifted operands (inverted for a subtract) and the angle step, then the add. Forming the
    // operands first keeps the direction bit and its wide fanout out of the add cycle.
    logic signed [21:0] state_re;  // sr, 20 bits sign extended, between blocks
    logic signed [21:0] state_im;
    logic signed [21:0] addend_re;
    logic signed [21:0] addend_im;
    logic               carry_re;
    logic               carry_im;
    logic signed [15:0] angle;
    logic signed [15:0] turn;          // u = psi + (phi >>> 8) of the block being turned
    logic signed [19:0] residual;      // phi, 2^-24 turn per block
    logic [3:0]         iteration;
    logic [13:0]        angle_step;
    logic               forward;
    logic               rate_changed;

    assign angle_step   = cordic_angle(iteration);
    assign forward      = !angle[15];
    assign rate_changed = block_known && next_rate != block_rate;

    always_ff @(posedge clk) begin
        if (reset || turn_load) begin
            iteration <= '0;
        end else if (turning && turn_add) begin
            iteration <= iteration + 4'd1;
        end
    end

    // A new RATE is taken as the true ratio, so phi is left out of its first turn.
    always_ff @(posedge turn_clock) begin
        if (turn_load) begin
            angle <= rate_changed ? 16'(next_psi) : 16'(next_psi) + 16'(residual >>> 8);
            turn  <= rate_changed ? 16'(next_psi) : 16'(next_psi) + 16'(residual >>> 8);
        end else if (turning && !turn_add) begin
            angle <= forward ? angle - $signed({2'b00, angle_step}) : angle + $signed({2'b00, angle_step});
        end

        if (turning && !turn_add) begin
            addend_re <= forward ? ~(state_im >>> iteration) : state_im >>> iteration;
            addend_im <= forward ? state_re >>> iteration : ~(state_re >>> iteration);
            carry_re  <= forward;
            carry_im  <= !forward;
        end
    end

    // GAIN REMOVAL AND SMOOTHING
    logic signed [21:0] coarse_re;  // (x >>> 1) + (x >>> 3) - (x >>> 6)
    logic signed [21:0] coarse_im;
    logic signed [13:0] fine_re;    // (x >>> 9) + (x >>> 13) + (x >>> 15)
    logic signed [13:0] fine_im;
    logic signed [21:0] gained_re;
    logic signed [21:0] gained_im;
    logic signed [19:0] turned_re;  // sr' = g(x), then the smoothed state
    logic signed [19:0] turned_im;
    logic signed [19:0] scaled_re;  // xr = X_re >>> 2
    logic signed [19:0] scaled_im;
    logic signed [20:0] error_re;   // xr - sr', then shifted by the gain
    logic signed [20:0] error_im;
    logic signed [19:0] smoothed_re;
    logic signed [19:0] smoothed_im;
    logic [2:0]         state_gain;  // min(k, 4)

    assign gained_re   = coarse_re - 22'(fine_re);
    assign gained_im   = coarse_im - 22'(fine_im);
    assign scaled_re   = 20'($signed(sum_re) >>> 2);
    assign scaled_im   = 20'($signed(sum_im) >>> 2);
    assign smoothed_re = turned_re + 20'(error_re);
    assign smoothed_im = turned_im + 20'(error_im);
    assign state_gain  = (block_gain > 3'd4) ? 3'd4 : block_gain;

    always_ff @(posedge turn_clock) begin
        if (turn_gain) begin
            coarse_re <= (state_re >>> 1) + (state_re >>> 3) - (state_re >>> 6);
            coarse_im <= (state_im >>> 1) + (state_im >>> 3) - (state_im >>> 6);
            fine_re   <= 14'(state_re >>> 9) + 14'(state_re >>> 13) + 14'(state_re >>> 15);
            fine_im   <= 14'(state_im >>> 9) + 14'(state_im >>> 13) + 14'(state_im >>> 15);
        end

        if (turn_done) begin
            turned_re <= 20'(gained_re);
            turned_im <= 20'(gained_im);
        end else if (step == STEP_SMOOTH) begin
            turned_re <= block_enable ? smoothed_re : '0;
            turned_im <= block_enable ? smoothed_im : '0;
        end
    end

    always_ff @(posedge tail_clock) begin
        if (sum_valid) begin
            error_re <= 21'(scaled_re) - 21'(turned_re);
            error_im <= 21'(scaled_im) - 21'(turned_im);
        end else if (step == STEP_SCALE) begin
            error_re <= error_re >>> state_gain;
            error_im <= error_im >>> state_gain;
        end
    end

    // STATE
    // The smoothed state is copied back one step later rather than written here, so that the
    // CORDIC adders are not shared with the smoothing adders.
    always_ff @(posedge turn_clock) begin
        if (reset) begin
            state_re <= '0;
            state_im <= '0;
        end else if (turning && turn_add) begin
            state_re <= state_re + addend_re + 22'(carry_re);
            state_im <= state_im + addend_im + 22'(carry_im);
        end else if (step == STEP_MAGNITUDE) begin
            state_re <= 22'(turned_re);
            state_im <= 22'(turned_im);
        end
    end

    // ARCTANGENT
    // The quotient floor(128 smaller / larger) is divided non-restoring, one bit per step.
    logic [19:0]        larger;     // |sr| until ordered
    logic signed [20:0] remainder;  // |si| until ordered, then the smaller magnitude
    logic               negative_re;
    logic               negative_im;
    logic               swapped;
    logic               level;      // equal magnitudes, no quotient bits
    logic               quotient_full;
    logic [6:0]         quotient;
    logic signed [20:0] remainder_next;

    assign remainder_next = remainder[20] ? (remainder <<< 1) + $signed({1'b0, larger})
                                          : (remainder <<< 1) - $signed({1'b0, larger});

    always_ff @(posedge tail_clock) begin
        if (step == STEP_MAGNITUDE) begin
            larger      <= turned_re[19] ? -20'(turned_re) : 20'(turned_re);
            remainder   <= turned_im[19] ? -21'(turned_im) : 21'(turned_im);
            negative_re <= turned_re[19];
            negative_im <= turned_im[19];
        end

        if (step == STEP_ORDER) begin
            larger        <= (remainder[19:0] > larger) ? remainder[19:0] : larger;
            remainder     <= (remainder[19:0] > larger) ? $signed({1'b0, larger}) : remainder;
            swapped       <= remainder[19:0] > larger;
            level         <= remainder[19:0] == larger;
            quotient_full <= remainder[19:0] == larger && larger != '0;
        end

        if (step >= STEP_DIVIDE && step < STEP_TABLE) begin
            remainder <= remainder_next;
            quotient  <= {quotient[5:0], !remainder_next[20] && !level};
        end
    end

    // STATE ANGLE
    // a = fold_offset + t, or fold_offset - t when fold_reflect is set.
    logic [15:0] fold_quarter;
    logic [15:0] fold_half;
    logic [15:0] fold_offset;
    logic        fold_reflect;
    logic [13:0] arctan;
    logic [15:0] state_angle_next;
    logic [15:0] state_angle;     // a
    logic        state_present;   // state nonzero

    assign fold_quarter     = swapped ? 16'd16384 : 16'd0;
    assign fold_half        = negative_re ? 16'd32768 - fold_quarter : fold_quarter;
    assign fold_offset      = negative_im ? 16'd0 - fold_half : fold_half;
    assign fold_reflect     = swapped ^ negative_re ^ negative_im;
    assign state_angle_next = fold_reflect ? fold_offset - 16'(arctan) : fold_offset + 16'(arctan);

    always_ff @(posedge tail_clock) begin
        if (step == STEP_DIVIDE) begin
            state_present <= larger != '0;
        end
        if (step == STEP_TABLE) begin
            arctan <= arctan_table({quotient_full, quotient});
        end
        if (step == STEP_ANGLE) begin
            state_angle <= state_angle_next;
        end
    end

    // HOLD
    // The loop and the angle smoothing wait 2^min(k, 4) blocks after a clear, a gap or a rise of
    // min(k, 4), for the state to build up. In a long gap the state decays towards zero and its
    // angle follows the rounding, which would otherwise be taken for a turn.
    logic [4:0] age;        // blocks since the hold restarted, saturating
    logic [4:0] age_next;
    logic [2:0] hold_gain;  // min(k, 4) of the previous block
    logic       restart;
    logic       settled;

    assign restart  = block_gap || state_gain > hold_gain;
    assign age_next = restart ? 5'd1 : (age == 5'd31) ? age : age + 5'd1;
    assign settled  = age_next > (5'd1 << state_gain);

    always_ff @(posedge tail_clock) begin
        if (reset) begin
            age       <= '0;
            hold_gain <= '0;
        end else if (step == STEP_RESIDUAL) begin
            age       <= block_enable ? age_next : '0;
            hold_gain <= block_enable ? state_gain : '0;
        end
    end

    // OUTPUT ANGLE
    // Above k = 4 the angle is smoothed on by 2^-k, following the same turn as the state. A block
    // with a gap only turns it.
    logic [23:0]        output_angle;   // o, 8 fraction bits
    logic               output_known;
    logic [23:0]        predicted;      // o + (u << 8)
    logic signed [23:0] output_error;
    logic               output_smoothing;
    logic [2:0]         output_shift;
    logic               output_turn_only;  // a gap block while smoothing: o = predicted

    assign output_smoothing = block_gain > 3'd4 && output_known;

    // The shift and the gap choice are registered a step ahead, so that STEP_OUTPUT holds only
    // the shift and the add. Their inputs stand still from step 1 to STEP_OUTPUT: the block's
    // gain and gap change only at the block start, which the configuration assertion keeps out
    // of the steps, and age, hold_gain and output_known change at STEP_RESIDUAL.
    always_ff @(posedge tail_clock) begin
        if (step == STEP_SCALE) begin
            predicted <= output_known ? output_angle + {turn, 8'd0} : {turn, 8'd0};
        end
        if (step == STEP_ANGLE) begin
            output_error     <= $signed({state_angle_next, 8'd0} - predicted);
            output_shift     <= (output_smoothing && settled) ? block_gain : 3'd0;
            output_turn_only <= output_smoothing && block_gap;
        end
    end

    always_ff @(posedge tail_clock) begin
        if (reset) begin
            output_angle <= '0;
            output_known <= 1'b0;
        end else if (step == STEP_OUTPUT) begin
            output_angle <= output_turn_only ? predicted : predicted + 24'(output_error >>> output_shift);
        end else if (step == STEP_RESIDUAL) begin
            output_known <= block_enable;
        end
    end

    // RESIDUAL TURN
    // The state's angle moves by the applied turn plus its pull towards the sums, and phi
    // integrates the pull.
    logic [15:0]        previous_angle;  // a of the previous block
    logic               previous_known;
    logic signed [15:0] pull;
    logic signed [22:0] residual_sum;
    logic               residual_update;
    logic [3:0]         integral_shift;  // max(k + 2, 6)

    assign integral_shift  = (block_gain < 3'd4) ? 4'd6 : 4'(block_gain) + 4'd2;
    assign residual_sum    = 23'(residual) + 23'((24'(pull) <<< 8) >>> integral_shift);
    assign residual_update = state_present && previous_known && settled;

    always_ff @(posedge tail_clock) begin
        if (step == STEP_OUTPUT) begin
            pull <= $signed(state_angle - previous_angle - turn);
        end
        if (step == STEP_RESIDUAL) begin
            previous_angle <= state_angle;
        end
    end

    always_ff @(posedge tail_clock) begin
        if (reset) begin
            residual       <= '0;
            previous_known <= 1'b0;
        end else if (turn_load && rate_changed) begin
            residual <= '0;
        end else if (step == STEP_RESIDUAL) begin
            if (!block_enable) begin
                residual       <= '0;
                previous_known <= 1'b0;
            end else begin
                if (residual_update) begin
                    residual <= saturated(residual_sum);
                end
                previous_known <= state_present;
            end
        end
    end

    // FRACTION
    // F = c + (phi >>> 9) - o, and rs = r - (phi >>> 8), with phi as it was for this block's turn
    logic [15:0] centre;
    logic [15:0] fraction;
    logic [23:0] symbol_rate;
    logic [25:0] symbol_rate_triple;

    always_ff @(posedge tail_clock) begin
        if (step == STEP_DIVIDE) begin
            centre      <= 16'(block_c) + 16'(residual >>> 9);
            symbol_rate <= block_rate - 24'(residual >>> 8);
        end
        if (step == STEP_DIVIDE + 5'd1) begin
            symbol_rate_triple <= 26'(symbol_rate) + (26'(symbol_rate) << 1);
        end
        if (step == STEP_RESIDUAL) begin
            fraction <= centre - output_angle[23:8];
        end else if (step >= STEP_MULTIPLY && step < STEP_LAST) begin
            fraction <= fraction >> 2;
        end
    end

    // POSITION
    // F r two bits per cycle, keeping only the bits above 2^16.
    logic [23:0] product;
    logic [1:0]  digit;
    logic [25:0] addend;
    // Bits that leave the product at the bottom are final, so they are dropped.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [25:0] product_sum;
    /* verilator lint_on UNUSEDSIGNAL */

    assign digit = fraction[1:0];

    always_comb begin
        case (digit)
            2'd0:    addend = '0;
            2'd1:    addend = 26'(symbol_rate);
            2'd2:    addend = 26'(symbol_rate) << 1;
            default: addend = symbol_rate_triple;
        endcase
    end

    assign product_sum = 26'(product) + addend;

    always_ff @(posedge tail_clock) begin
        if (step == STEP_RESIDUAL) begin
            product <= '0;
        end else if (step >= STEP_MULTIPLY && step < STEP_LAST) begin
            product <= product_sum[25:2];
        end
    end

    // PACKET
    // The 3-sample prefilter delay is taken off the integer bits only.
    always_ff @(posedge clk) begin
        if (step == STEP_LAST) begin
            est_pos  <= {product[23:20] - 4'd3, product[19:0]};
            est_rate <= symbol_rate;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            est_valid <= 1'b0;
        end else if (step == STEP_LAST) begin
            est_valid <= block_enable;
        end
    end

    // ASSERTIONS
    always @(posedge clk) begin
        if (!reset) begin
            if (config_strobe) begin
                assert (cfg_rate >= RATE_LOWEST && cfg_rate <= RATE_HIGHEST)
                    else $error("rate outside the accepted range");
                assert (!divide_busy)
                    else $error("new rate while the reciprocal is still dividing");
                assert (!busy)
                    else $error("configuration advanced while a block is being estimated");
            end
            if (divide_busy && divide_count == DIVIDE_LAST) begin
                assert (reciprocal[24:16] == 9'h0FF || reciprocal[24:16] == 9'h100)
                    else $error("reciprocal offset does not fit 17 bits");
            end
            if (turn_load) begin
                assert (!divide_busy && (!busy || step > STEP_RESIDUAL))
                    else $error("turn started before psi, the previous state or phi was ready");
            end
            if (sum_valid) begin
                assert (!busy)
                    else $error("block sums while the previous block is being estimated");
                assert (block_known && turn_ready)
                    else $error("block sums before the block's configuration and turn were ready");
            end
            if (turning) begin
                assert (angle >= -16'(CORDIC_REACH) && angle <= 16'(CORDIC_REACH))
                    else $error("CORDIC angle outside the convergence range");
            end
            if (turn_gain) begin
                assert (angle >= -16'sd2 && angle <= 16'sd2)
                    else $error("CORDIC residual angle above 2");
            end
            if (turn_done) begin
                assert (gained_re >= -22'sd524288 && gained_re < 22'sd524288
                        && gained_im >= -22'sd524288 && gained_im < 22'sd524288)
                    else $error("gain result exceeds 20 bits");
            end
            if (step == STEP_OUTPUT) begin
                assert (output_shift == ((output_smoothing && settled) ? block_gain : 3'd0)
                        && output_turn_only == (output_smoothing && block_gap))
                    else $error("output shift or gap choice changed after STEP_ANGLE");
            end
            if (step == STEP_TABLE) begin
                assert ({quotient_full, quotient} <= 8'd128)
                    else $error("arctangent quotient above 128");
            end
        end
    end

endmodule
