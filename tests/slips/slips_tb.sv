`timescale 1ns / 1ps

module slips_tb;

    localparam logic [11:0] ADDR_SLIPS   = 12'h014;
    localparam int          REPORT_LIMIT = 10;
    localparam int          TRIAL_KINDS  = 4;

    // OPTIONS
    // +seed=N, +resets=N, +pclk_phase=ns, +late_capture=0|1
    integer seed = 1;
    int     resets = 500;
    real    pclk_phase = 1.3;
    int     late_capture = 0;

    integer random_state = 1;
    integer late_state = 1;           // own stream, so that late capture leaves the trials alike

    function automatic int random_range(input int low, input int high);
        return low + int'($unsigned($random(random_state)) % (high - low + 1));
    endfunction

    // CLOCKS
    // clk_smp is 909 ps, 455 high and 454 low, and pclk 5 ns from a phase given per run.
    logic clk_smp = 1'b0;
    logic pclk = 1'b0;

    initial begin
        forever begin
            #0.454 clk_smp = 1'b1;
            #0.455 clk_smp = 1'b0;
        end
    end

    initial begin
        void'($value$plusargs("pclk_phase=%f", pclk_phase));
        #(pclk_phase);
        forever begin
            pclk = 1'b1;
            #2.5 pclk = 1'b0;
            #2.5;
        end
    end

    // DESIGN
    logic        apb_reset = 1'b1;
    logic [11:0] apb_paddr = '0;
    logic        apb_psel = 1'b0;
    logic        apb_penable = 1'b0;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;
    logic        smp_reset = 1'b1;
    logic [23:0] cfg_rate;
    logic [2:0]  cfg_gain;
    logic        cfg_enable;
    logic [15:0] slip_count = '0;

    str_apb_regs dut (
        .pclk        (pclk),
        .apb_reset   (apb_reset),
        .apb_paddr   (apb_paddr),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (1'b0),
        .apb_pwdata  (32'd0),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .clk_smp     (clk_smp),
        .smp_reset   (smp_reset),
        .scan_en     (1'b0),
        .word_first  (1'b0),
        .cfg_rate    (cfg_rate),
        .cfg_gain    (cfg_gain),
        .cfg_enable  (cfg_enable),
        .locked      (1'b0),
        .slip_count  (slip_count)
    );

    // Slip counter, cleared by the reset as the real one is
    always @(posedge clk_smp) begin
        if (smp_reset)
            slip_count <= '0;
    end

    // PATH DELAYS
    // This bench's str_sync (sync_wire_model.sv) puts a transport delay in front of the real
    // synchronizer, and wire_delay gives each instance its delay by path, so that the slip bits
    // and the slip reset flag arrive at pclk up to 909 ps apart, as the crossing constraint allows.
    realtime     slip_delay [16];
    realtime     flag_delay = 0.0;
    logic [15:0] delayed_bits = '0;   // slip bits whose synchronizer asked for its delay
    int          late_changes = 0;

    // With late_capture, half the changes at random arrive 1 ps after the pclk edge that would
    // take them, as if the first flop had gone metastable and settled to the old value.
    function automatic realtime late(input realtime delay);
        longint now;
        longint arrival;
        longint phase;
        longint edge_time;

        if (late_capture == 0 || $unsigned($random(late_state)) % 2 == 0)
            return delay;
        late_changes++;
        now       = longint'($realtime * 1000.0 + 0.5);
        arrival   = now + longint'(delay * 1000.0 + 0.5);
        phase     = longint'(pclk_phase * 1000.0 + 0.5);
        edge_time = phase + 5000 * ((arrival - phase + 4999) / 5000);
        return (edge_time + 1 - now) / 1000.0;
    endfunction

    function automatic realtime wire_delay(input string path);
        int    open;
        int    close;
        string number;

        for (open = path.len() - 1; open > 0 && path.substr(open, open) != "["; open--)
            ;
        close = open;
        while (close < path.len() && path.substr(close, close) != "]")
            close++;
        if (open > 6 && path.substr(open - 6, open - 1) == "g_slip" && close < path.len()) begin
            number = path.substr(open + 1, close - 1);
            if (number.atoi() >= 0 && number.atoi() < 16) begin
                delayed_bits[number.atoi()] = 1'b1;
                return late(slip_delay[number.atoi()]);
            end
        end
        if (path.len() >= 17 && path.substr(path.len() - 17, path.len() - 1) == "u_slip_reset_sync")
            return late(flag_delay);
        return 0.0;
    endfunction

    // Delays are changed only while the slip bits and the flag are steady, so that no change
    // overtakes one still in flight.
    string delay_text;

    task automatic choose_delays(input int mode);
        realtime base;

        flag_delay = random_range(0, 909) / 1000.0;
        base = random_range(0, 609) / 1000.0;
        for (int index = 0; index < 16; index++) begin
            case (mode)
                0:       slip_delay[index] = base + ((index >= 8) ? 0.3 : 0.0);
                1:       slip_delay[index] = base + ((index < 8) ? 0.3 : 0.0);
                default: slip_delay[index] = random_range(0, 900) / 1000.0;
            endcase
        end
        case (mode)
            0:       delay_text = "bits 15:8 300 ps after bits 7:0";
            1:       delay_text = "bits 7:0 300 ps after bits 15:8";
            default: delay_text = "bit delays 0 to 900 ps at random";
        endcase
    endtask

    // APB READS
    // psel stays high on SLIPS, so reads follow back to back. prdata is checked at every pclk
    // edge, since this block drives the selected register in the setup cycle as well.
    always @(negedge pclk) begin
        if (apb_reset) begin
            apb_psel    <= 1'b0;
            apb_penable <= 1'b0;
        end else begin
            apb_paddr   <= ADDR_SLIPS;
            apb_psel    <= 1'b1;
            apb_penable <= apb_psel && !apb_penable;
        end
    end

    // READ CHECK
    logic        checking = 1'b0;
    logic [15:0] allow_first = '0;    // a read may return either value
    logic [15:0] allow_second = '0;
    string       trial_text;
    string       first_bad;
    int          reads = 0;
    int          bad_reads = 0;
    int          errors = 0;

    always @(posedge pclk) begin
        if (checking) begin
            reads++;
            if (apb_prdata !== {16'd0, allow_first} && apb_prdata !== {16'd0, allow_second}) begin
                bad_reads++;
                if (bad_reads == 1)
                    first_bad = $sformatf("at %0.3f ns SLIPS read %0d, expected %0d or %0d, %s",
                                          $realtime, apb_prdata, allow_first, allow_second, trial_text);
                if (bad_reads <= REPORT_LIMIT)
                    $display("ERROR: %0.3f ns: SLIPS reads %0d (0x%h), expected %0d or %0d; %s",
                             $realtime, apb_prdata, apb_prdata, allow_first, allow_second, trial_text);
            end
            if (apb_penable && (apb_pready !== 1'b1 || apb_pslverr !== 1'b0)) begin
                errors++;
                if (errors <= REPORT_LIMIT)
                    $display("ERROR: %0.3f ns: pready %b, pslverr %b in a SLIPS read", $realtime, apb_pready, apb_pslverr);
            end
        end
    end

    task automatic allow(input logic [15:0] first, input logic [15:0] second);
        allow_first  = first;
        allow_second = second;
    endtask

    task automatic smp_cycles(input int count);
        repeat (count) @(posedge clk_smp);
    endtask

    task automatic pulse_reset(input int cycles);
        @(posedge clk_smp);
        smp_reset <= 1'b1;
        smp_cycles(cycles);
        smp_reset <= 1'b0;
    endtask

    // SEQUENCE
    // Each trial steps the count to a value with many Gray bits set, outside the check, then
    // resets it in one of four ways, and counts 0, 1, 2 again no sooner than the real counter.
    // Kinds: a pulse of 1 to 6 cycles (half the trials), a BIST run (a quarter), and two pulses
    // 1 to 15 or 16 to 40 cycles apart, so that the second comes before or after the stretched
    // reset clears the bits.
    int kind_count [TRIAL_KINDS] = '{0, 0, 0, 0};

    initial begin
        int          kind;
        int          mode;
        int          length;
        int          gap;
        int          second;
        logic [15:0] count;

        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("resets=%d", resets));
        void'($value$plusargs("late_capture=%d", late_capture));
        random_state = seed;
        late_state   = seed + 1000;
        for (int index = 0; index < 16; index++)
            slip_delay[index] = 0.0;

        // Start
        repeat (4) @(posedge pclk);
        $display("slips: seed %0d, pclk phase %0.3f ns, %0d resets, late capture %0d", seed, pclk_phase, resets,
                 late_capture);
        apb_reset = 1'b0;
        smp_cycles(40);
        smp_reset <= 1'b0;
        smp_cycles(200);

        for (int trial = 0; trial < resets; trial++) begin
            count = (trial % 2 == 0) ? 16'd341 : 16'd43690;   // Gray 0x01FF and 0xFFFF
            mode  = (trial / 2) % 3;
            kind  = random_range(0, 7);
            kind  = (kind < 4) ? 0 : (kind < 6) ? 1 : kind - 4;
            kind_count[kind]++;
            choose_delays(mode);

            checking = 1'b0;
            @(posedge clk_smp);
            slip_count <= count;
            repeat (12) @(posedge pclk);

            trial_text = $sformatf("before reset %0d, count %0d, %s", trial, count, delay_text);
            allow(count, count);
            @(negedge clk_smp);
            checking = 1'b1;
            repeat (4) @(posedge pclk);
            @(negedge clk_smp);
            allow(count, 16'd0);
            smp_cycles(random_range(0, 30));

            case (kind)
                0: begin
                    length = random_range(1, 6);
                    trial_text = $sformatf("reset %0d of %0d cycles, count %0d, %s", trial, length, count, delay_text);
                    pulse_reset(length);
                end
                1: begin
                    length = random_range(640, 660);
                    trial_text = $sformatf("reset %0d of %0d cycles, count %0d, %s", trial, length, count, delay_text);
                    pulse_reset(length);
                end
                default: begin
                    length = random_range(1, 6);
                    second = random_range(1, 6);
                    gap    = (kind == 2) ? random_range(1, 15) : random_range(16, 40);
                    trial_text = $sformatf("reset %0d of %0d cycles, again %0d cycles later for %0d, count %0d, %s",
                                           trial, length, gap, second, count, delay_text);
                    pulse_reset(length);
                    smp_cycles(gap - 1);
                    pulse_reset(second);
                end
            endcase

            // Reset done
            smp_cycles(100);
            @(negedge clk_smp);
            trial_text = $sformatf("after reset %0d, %s", trial, delay_text);
            allow(16'd0, 16'd0);
            smp_cycles(28);

            // Count again
            for (int step = 1; step <= 2; step++) begin
                allow(16'(step - 1), 16'(step));
                slip_count <= 16'(step);
                smp_cycles(40);
                @(negedge clk_smp);
                allow(16'(step), 16'(step));
                smp_cycles(24);
            end
        end

        checking = 1'b0;

        // Result
        $display("slips: %0d reads checked; resets by kind: %0d short, %0d BIST, %0d double 1 to 15 apart, %0d double 16 to 40 apart",
                 reads, kind_count[0], kind_count[1], kind_count[2], kind_count[3]);
        if (delayed_bits !== 16'hFFFF) begin
            $display("ERROR: path delays reached slip bits %b only", delayed_bits);
            errors++;
        end
        if (late_capture != 0 && late_changes == 0) begin
            $display("ERROR: late capture is on, but no change was taken late");
            errors++;
        end
        if (reads < resets * 50) begin
            $display("ERROR: only %0d reads checked", reads);
            errors++;
        end
        if (bad_reads == 0 && errors == 0) begin
            $display("SLIPS CROSSING PASS: %0d resets, %0d reads, none torn", resets, reads);
            $finish;
        end else begin
            $display("SLIPS CROSSING FAIL: %0d bad reads in %0d, %0d other errors", bad_reads, reads, errors);
            if (bad_reads > 0)
                $display("first bad read %s", first_bad);
            $fatal(1);
        end
    end

    // Watchdog
    initial begin
        #20ms;
        $display("SLIPS CROSSING FAIL: watchdog");
        $fatal(1);
    end

endmodule
