`timescale 1ns / 1ps

module mbist_tb;

    localparam int RUN_CYCLES = 643;   // 640 operations, then the last read's latency

    // FAULT SELECTION
    // +fault_macro=3L+B (default none), +fault_bit=0..20, +fault_value=0|1
    int          fault_macro = -1;
    int          fault_bit = 0;
    int          fault_value = 1;
    logic [11:0] expected_fail;
    logic [83:0] zero_mask;       // stuck bit as seen in word 0, which sits in bank 0
    logic [83:0] zero_value;

    initial begin
        void'($value$plusargs("fault_macro=%d", fault_macro));
        void'($value$plusargs("fault_bit=%d", fault_bit));
        void'($value$plusargs("fault_value=%d", fault_value));
        if (fault_macro > 11 || fault_bit < 0 || fault_bit > 20 || fault_value < 0 || fault_value > 1) begin
            $display("MBIST FAIL: fault selection out of range");
            $fatal(1);
        end
        expected_fail = (fault_macro >= 0) ? 12'(1 << fault_macro) : 12'd0;
        zero_mask     = '0;
        zero_value    = '0;
        if (fault_macro >= 0 && fault_macro % 3 == 0) begin
            zero_mask[21 * (fault_macro / 3) + fault_bit]  = 1'b1;
            zero_value[21 * (fault_macro / 3) + fault_bit] = (fault_value != 0);
        end
    end

    // CLOCK
    logic clk;

    initial clk = 1'b0;

    always #0.5 clk = ~clk;

    // DESIGN
    logic         reset;
    logic         request;
    logic         bist_active;
    logic [5:0]   bist_addr;
    logic         bist_write;
    logic         bist_data;
    logic         running;
    logic         done;
    logic [11:0]  fail;
    logic [251:0] bist_read;
    logic         func_reset;
    logic [79:0]  word_data;
    logic         word_valid;
    logic [5:0]   word_addr;
    logic [1:0]   word_bank;
    logic [83:0]  read_word;
    logic         read_live;
    logic         read_first;

    assign func_reset = reset | bist_active;

    str_mbist u_mbist (
        .clk         (clk),
        .reset       (reset),
        .scan_en     (1'b0),
        .request     (request),
        .bist_read   (bist_read),
        .bist_active (bist_active),
        .bist_addr   (bist_addr),
        .bist_write  (bist_write),
        .bist_data   (bist_data),
        .running     (running),
        .done        (done),
        .fail        (fail)
    );

    str_sample_buffer u_buffer (
        .clk         (clk),
        .reset       (func_reset),
        .word_data   (word_data),
        .word_valid  (word_valid),
        .word_addr   (word_addr),
        .word_bank   (word_bank),
        .bist_active (bist_active),
        .bist_addr   (bist_addr),
        .bist_write  (bist_write),
        .bist_data   (bist_data),
        .read_word   (read_word),
        .read_live   (read_live),
        .read_first  (read_first),
        .bist_read   (bist_read)
    );

    // FAULT INJECTION
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        for (genvar bank = 0; bank < 3; bank++) begin : g_bank
            initial begin
                if (fault_macro == 3 * lane + bank) begin
                    u_buffer.g_lane[lane].g_bank[bank].u_sram.u_macro.stuck_mask[fault_bit] = 1'b1;
                    u_buffer.g_lane[lane].g_bank[bank].u_sram.u_macro.stuck_value[fault_bit] = (fault_value != 0);
                end
            end
        end
    end

    // TRAFFIC
    // Input words as the input register presents them, so that BIST must take over live macros.
    int next_word;

    always_ff @(posedge clk) begin
        if (func_reset) begin
            word_valid <= 1'b0;
            word_addr  <= '0;
            word_bank  <= '0;
            next_word  <= 0;
        end else begin
            word_valid <= 1'($urandom_range(0, 1));
            word_addr  <= 6'(next_word % 64);
            word_bank  <= 2'((next_word / 64) % 3);
            next_word  <= next_word + 1;
        end

        for (int lane = 0; lane < 4; lane++) begin
            word_data[20*lane +: 20] <= 20'($urandom);
        end
    end

    // RUN LENGTH
    int errors;
    int active_cycles;

    always @(posedge clk) begin
        if (bist_active) begin
            active_cycles <= active_cycles + 1;
        end
    end

    // RESTART CHECK
    // Reads stay off while BIST runs, and the first read after it returns word 0 again.
    int          word_index;
    logic [83:0] word_zero;
    int          restart_checks;
    int          restart_errors;
    logic        bist_held;

    always @(posedge clk) begin
        bist_held <= bist_active;

        word_index <= func_reset ? -1 : word_index + 1;

        if (word_index == 0) begin
            for (int lane = 0; lane < 4; lane++) begin
                word_zero[21*lane +: 21] <= {word_valid, word_data[20*lane +: 20]};
            end
        end

        if (bist_held && bist_active && read_live) begin
            restart_errors <= restart_errors + 1;
        end

        if (read_live && read_first && word_index == 115) begin
            restart_checks <= restart_checks + 1;

            if (read_word !== ((word_zero & ~zero_mask) | zero_value)) begin
                restart_errors <= restart_errors + 1;
            end
        end
    end

    task automatic expect_state(input string what, input logic want_running, input logic want_done,
                                input logic [11:0] want_fail);
        if (running !== want_running || done !== want_done || fail !== want_fail) begin
            $display("MBIST error: %s: running %b done %b fail %03h, expected %b %b %03h", what,
                     running, done, fail, want_running, want_done, want_fail);
            errors++;
        end
    endtask

    task automatic cycles(input int count);
        repeat (count) @(posedge clk);
        #0.1;
    endtask

    task automatic run_to_end(input string what);
        int waited;
        waited = 0;
        while (!done && waited < 2 * RUN_CYCLES) begin
            cycles(1);
            waited++;
        end
        if (active_cycles != RUN_CYCLES) begin
            $display("MBIST error: %s: BIST active for %0d cycles, expected %0d", what, active_cycles,
                     RUN_CYCLES);
            errors++;
        end
        expect_state(what, 1'b0, 1'b1, expected_fail);
        if (bist_active !== 1'b0) begin
            $display("MBIST error: %s: bist_active still high at done", what);
            errors++;
        end
    endtask

    // SEQUENCE
    initial begin
        errors         = 0;
        active_cycles  = 0;
        restart_checks = 0;
        restart_errors = 0;
        reset          = 1'b1;
        request        = 1'b1;
        cycles(10);

        // Request held over reset
        reset = 1'b0;
        cycles(20);
        expect_state("request held over reset", 1'b0, 1'b0, 12'd0);

        // Plain run
        request = 1'b0;
        cycles(5);
        active_cycles = 0;
        request = 1'b1;
        cycles(4);
        expect_state("start", 1'b1, 1'b0, 12'd0);
        run_to_end("first run");

        // A falling request does nothing
        request = 1'b0;
        cycles(130);
        expect_state("falling request", 1'b0, 1'b1, expected_fail);

        // Restart in the middle of a run
        request = 1'b1;
        cycles(300);
        request = 1'b0;
        cycles(5);
        request = 1'b1;
        cycles(3);
        active_cycles = 0;
        cycles(1);
        expect_state("restart", 1'b1, 1'b0, 12'd0);
        run_to_end("restarted run");

        // Reset lowers done and keeps the fail flags
        reset = 1'b1;
        cycles(4);
        reset = 1'b0;
        cycles(2);
        expect_state("reset after run", 1'b0, 1'b0, expected_fail);
        cycles(120);

        // The next start clears them
        request = 1'b0;
        cycles(5);
        request = 1'b1;
        cycles(3);
        active_cycles = 0;
        cycles(1);
        expect_state("start after reset", 1'b1, 1'b0, 12'd0);
        run_to_end("run after reset");
        cycles(120);

        if (restart_errors != 0 || restart_checks != 3) begin
            $display("MBIST error: %0d restart errors in %0d checks", restart_errors, restart_checks);
            errors++;
        end

        if (errors == 0) begin
            $display("MBIST PASS: fault macro %0d, fail flags %03h", fault_macro, expected_fail);
            $finish;
        end else begin
            $display("MBIST FAIL: fault macro %0d, %0d errors", fault_macro, errors);
            $fatal(1);
        end
    end

    // WATCHDOG
    initial begin
        #20000;
        $display("MBIST FAIL: watchdog");
        $fatal(1);
    end

endmodule
