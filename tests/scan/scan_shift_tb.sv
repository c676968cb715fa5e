`timescale 1ns / 10ps

module scan_shift_tb;

    localparam int CHAINS = 16;
    localparam int MAX_CYCLES = 8192;
    localparam int SEED = 1;

    // CHAIN TABLE
    int length [CHAINS];
    bit inverted [CHAINS];
    int longest;
    int cycles;
    logic [15:0] active = 16'hffff;

    task automatic read_table();
        string path;
        int file;
        int index;
        int chain_length;
        int chain_inverted;

        if (!$value$plusargs("chains=%s", path)) begin
            $display("SCAN SHIFT FAIL: no +chains=FILE");
            $fatal(1);
        end
        void'($value$plusargs("active=%h", active));
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("SCAN SHIFT FAIL: cannot open %0s", path);
            $fatal(1);
        end
        for (index = 0; index < CHAINS; index++)
            length[index] = 0;
        while ($fscanf(file, "%d %d %d", index, chain_length, chain_inverted) == 3) begin
            length[index] = chain_length;
            inverted[index] = chain_inverted[0];
        end
        $fclose(file);
        longest = 0;
        for (index = 0; index < CHAINS; index++) begin
            if (length[index] == 0) begin
                $display("SCAN SHIFT FAIL: no length for chain %0d in %0s", index, path);
                $fatal(1);
            end
            if (length[index] > longest)
                longest = length[index];
        end

        // The pattern is longer than the longest chain, and the flush comes before it.
        cycles = 2 * longest + 8;
        if (cycles > MAX_CYCLES) begin
            $display("SCAN SHIFT FAIL: %0d cycles exceed the testbench's %0d", cycles, MAX_CYCLES);
            $fatal(1);
        end
    endtask

    // DESIGN
    logic        clock = 1'b0;
    logic [15:0] scan_in = '0;
    wire  [15:0] scan_out;
    wire  [47:0] m_axis_tdata;
    wire  [5:0]  m_axis_tkeep;
    wire         m_axis_tvalid;
    wire  [31:0] apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;
    wire         tdo;

    // Resets stay released and functional inputs quiet, since shift needs neither.
    sorrento_str dut (
        .clk_smp(clock),
        .rst_smp_n(1'b1),
        .s_axis_tdata(80'd0),
        .s_axis_tvalid(1'b0),
        .m_axis_tdata(m_axis_tdata),
        .m_axis_tkeep(m_axis_tkeep),
        .m_axis_tvalid(m_axis_tvalid),
        .pclk(clock),
        .presetn(1'b1),
        .apb_paddr(12'd0),
        .apb_psel(1'b0),
        .apb_penable(1'b0),
        .apb_pwrite(1'b0),
        .apb_pwdata(32'd0),
        .apb_prdata(apb_prdata),
        .apb_pready(apb_pready),
        .apb_pslverr(apb_pslverr),
        .tck(clock),
        .trst_n(1'b1),
        .tms(1'b0),
        .tdi(1'b0),
        .tdo(tdo),
        .test_mode(1'b1),
        .scan_en(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    always #5 clock = ~clock;

    // SHIFT
    logic [15:0] pattern [MAX_CYCLES];
    logic [15:0] observed [MAX_CYCLES];
    int seed = SEED;

    // Chains outside the active mask are fed zeros, so that a run can cover half the chains at
    // half the switching activity.
    initial begin
        int cycle;

        read_table();
        for (cycle = 0; cycle < cycles; cycle++)
            pattern[cycle] = $random(seed) & active;
        for (cycle = 0; cycle < cycles; cycle++) begin
            @(negedge clock);
            observed[cycle] = scan_out;
            scan_in = pattern[cycle];
        end
        check();
        $finish;
    end

    // CHECK
    // A bit seen at scan_out in cycle t entered scan_in in cycle t - length.
    function automatic bit expected(int chain, int cycle, int delay, bit invert);
        return pattern[cycle - delay][chain] ^ invert;
    endfunction

    function automatic int mismatches(int chain, int delay, bit invert);
        int count = 0;
        for (int cycle = delay; cycle < cycles; cycle++)
            if (observed[cycle][chain] !== expected(chain, cycle, delay, invert))
                count++;
        return count;
    endfunction

    task automatic check();
        int errors = 0;
        int unknown = 0;
        int checked = 0;
        int shortest = longest;

        for (int chain = 0; chain < CHAINS; chain++) begin
            int wrong;
            int chain_unknown = 0;

            if (length[chain] < shortest)
                shortest = length[chain];
            // Compared by hand, because Icarus gets $isunknown wrong on a bit of an array word.
            for (int cycle = length[chain]; cycle < cycles; cycle++) begin
                logic value;

                value = observed[cycle][chain];
                if (value !== 1'b0 && value !== 1'b1)
                    chain_unknown++;
            end
            wrong = mismatches(chain, length[chain], inverted[chain]);
            checked += cycles - length[chain];
            errors += wrong;
            unknown += chain_unknown;
            if (wrong != 0 && !active[chain]) begin
                $display("chain %0d: %0d of %0d bits wrong, %0d unknown, while fed zeros",
                         chain, wrong, cycles - length[chain], chain_unknown);
            end else if (wrong != 0) begin
                int found = -1;
                bit found_invert;

                // Look for the delay and polarity that the chain really has.
                for (int delay = 1; delay <= cycles - 32 && found < 0; delay++)
                    for (int invert = 0; invert < 2 && found < 0; invert++)
                        if (mismatches(chain, delay, invert[0]) == 0) begin
                            found = delay;
                            found_invert = invert[0];
                        end
                if (found < 0)
                    $display("chain %0d: %0d of %0d bits wrong, %0d unknown, report length %0d, no delay matches scan_in[%0d]",
                             chain, wrong, cycles - length[chain], chain_unknown, length[chain], chain);
                else
                    $display("chain %0d: %0d of %0d bits wrong, %0d unknown, report length %0d, simulated length %0d%0s",
                             chain, wrong, cycles - length[chain], chain_unknown, length[chain], found,
                             found_invert == inverted[chain] ? "" : " with the other polarity");
            end
        end

        $display("scan shift: %0d chains of %0d to %0d flops, random data on mask %h, %0d cycles, %0d bits checked, %0d wrong, %0d unknown",
                 CHAINS, shortest, longest, active, cycles, checked, errors, unknown);
        if (errors == 0 && unknown == 0) begin
            $display("SCAN SHIFT PASS");
        end else begin
            $display("SCAN SHIFT FAIL");
            $fatal(1);
        end
    endtask

endmodule
