`timescale 1ns / 1ps

module bist_status_tb;

    localparam logic [3:0]  IR_BIST_RUN    = 4'b1000;
    localparam logic [3:0]  IR_BIST_STATUS = 4'b1001;
    localparam logic [3:0]  IR_CAPTURE     = 4'b0001;
    localparam logic [3:0]  CAPTURE_DR     = 4'h6;

    localparam logic [13:0] STATUS_OLD     = 14'h0202;   // done, fail bit 7
    localparam logic [13:0] STATUS_CLEARED = 14'h0000;

    localparam int  FAULT_LANE  = 2;
    localparam int  FAULT_BANK  = 1;
    localparam int  FAULT_BIT   = 13;
    localparam int  POINTS      = 151;
    localparam real OFFSET_STEP = 0.4;
    localparam int  RUN_WAIT    = 34;     // tck cycles; a run is about 30
    localparam real LEAD_NS     = 70.0;   // from a falling tck in Run-Test/Idle to the capture edge

    // CLOCKS
    logic clk_smp = 1'b0;
    logic pclk = 1'b0;
    logic tck = 1'b0;

    initial begin
        forever begin
            #0.454 clk_smp = 1'b1;
            #0.455 clk_smp = 1'b0;
        end
    end

    initial begin
        #1.3;
        forever begin
            pclk = 1'b1;
            #2.5 pclk = 1'b0;
            #2.5;
        end
    end

    initial begin
        #3.3;
        forever begin
            tck = 1'b1;
            #10 tck = 1'b0;
            #10;
        end
    end

    // DESIGN
    logic        rst_smp_n = 1'b0;
    logic        presetn = 1'b0;
    logic        trst_n = 1'b0;
    logic        tms = 1'b1;
    logic        tdi = 1'b0;
    logic        tdo;
    logic [47:0] m_axis_tdata;
    logic [5:0]  m_axis_tkeep;
    logic        m_axis_tvalid;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;
    logic [15:0] scan_out;

    sorrento_str dut (
        .clk_smp       (clk_smp),
        .rst_smp_n     (rst_smp_n),
        .s_axis_tdata  (80'd0),
        .s_axis_tvalid (1'b0),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tkeep  (m_axis_tkeep),
        .m_axis_tvalid (m_axis_tvalid),
        .pclk          (pclk),
        .presetn       (presetn),
        .apb_paddr     (12'd0),
        .apb_psel      (1'b0),
        .apb_penable   (1'b0),
        .apb_pwrite    (1'b0),
        .apb_pwdata    (32'd0),
        .apb_prdata    (apb_prdata),
        .apb_pready    (apb_pready),
        .apb_pslverr   (apb_pslverr),
        .tck           (tck),
        .trst_n        (trst_n),
        .tms           (tms),
        .tdi           (tdi),
        .tdo           (tdo),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (16'd0),
        .scan_out      (scan_out)
    );

    // RESULT
    int errors = 0;
    int guard_errors = 0;

    // TAP
    // TMS and TDI change on the falling edge, and TDO is taken on the rising edge.
    task automatic tap_clock(input bit select, input bit data_in, output bit data_out);
        tms = select;
        tdi = data_in;
        @(posedge tck);
        data_out = tdo;
        @(negedge tck);
    endtask

    task automatic tap_move(input bit select);
        bit unused;
        tap_clock(select, 1'b0, unused);
    endtask

    task automatic tap_shift(input int length, input logic [13:0] data_in, output logic [13:0] data_out);
        bit bit_out;

        data_out = '0;
        for (int i = 0; i < length; i++) begin
            tap_clock(i == length - 1, data_in[i], bit_out);
            data_out[i] = bit_out;
        end
        tap_move(1'b1);
        tap_move(1'b0);
    endtask

    // From Run-Test/Idle back to Run-Test/Idle
    task automatic tap_instruction(input logic [3:0] code);
        logic [13:0] captured;

        @(negedge tck);
        tap_move(1'b1);
        tap_move(1'b1);
        tap_move(1'b0);
        tap_move(1'b0);
        tap_shift(4, {10'd0, code}, captured);
        if (captured[3:0] !== IR_CAPTURE) begin
            $display("ERROR: Capture-IR gave %b loading %b", captured[3:0], code);
            errors++;
        end
    endtask

    task automatic status_scan(output logic [13:0] status);
        @(negedge tck);
        tap_move(1'b1);
        tap_move(1'b0);
        tap_move(1'b0);
        tap_shift(14, '0, status);
    endtask

    // RESET AT AN OFFSET
    // The fall is scheduled from its own process, because the larger offsets come before the
    // scan leaves Run-Test/Idle.
    realtime reset_at;
    realtime reset_fell;
    realtime capture_edge;
    event    reset_armed;

    always @(reset_armed) begin
        #(reset_at - $realtime);
        rst_smp_n  = 1'b0;
        reset_fell = $realtime;
    end

    always @(posedge tck) begin
        if (dut.u_tap.state == CAPTURE_DR)
            capture_edge = $realtime;
    end

    // Capture is the fourth rising tck edge after the falling edge the scan starts from.
    task automatic status_scan_with_reset(input real offset, output logic [13:0] status);
        @(negedge tck);
        reset_at = $realtime + LEAD_NS - offset;
        ->reset_armed;
        tap_move(1'b0);
        tap_move(1'b1);
        tap_move(1'b0);
        tap_move(1'b0);
        tap_shift(14, '0, status);
    endtask

    // RUN
    task automatic bist_run(input int point);
        logic [13:0] status;

        tap_instruction(IR_BIST_RUN);
        repeat (RUN_WAIT) @(negedge tck);
        tap_instruction(IR_BIST_STATUS);
        status_scan(status);
        if (status !== STATUS_OLD) begin
            $display("ERROR: point %0d: BIST_STATUS %h after the run, expected %h", point, status, STATUS_OLD);
            guard_errors++;
        end
    endtask

    // SEQUENCE
    int      old_count = 0;
    int      cleared_count = 0;
    int      bad_count = 0;
    real     first_bad_offset = -1.0;
    real     last_old_offset = -1.0;
    real     first_cleared_offset = -1.0;
    realtime lead;

    initial begin
        real         offset;
        logic [13:0] status;

        // Start
        #30;
        @(negedge pclk) presetn = 1'b1;
        @(negedge tck) trst_n = 1'b1;
        @(negedge clk_smp) rst_smp_n = 1'b1;
        dut.u_buffer.g_lane[FAULT_LANE].g_bank[FAULT_BANK].u_sram.u_macro.stuck_mask[FAULT_BIT] = 1'b1;
        dut.u_buffer.g_lane[FAULT_LANE].g_bank[FAULT_BANK].u_sram.u_macro.stuck_value[FAULT_BIT] = 1'b1;
        repeat (20) @(posedge clk_smp);

        // Test-Logic-Reset, then Run-Test/Idle
        @(negedge tck);
        repeat (5) tap_move(1'b1);
        tap_move(1'b0);

        for (int point = 0; point < POINTS; point++) begin
            offset = point * OFFSET_STEP;
            bist_run(point);

            status_scan_with_reset(offset, status);
            lead = capture_edge - reset_fell;
            if (lead < offset - 0.0005 || lead > offset + 0.0005) begin
                $display("ERROR: t = %0.1f ns: rst_smp_n fell %0.3f ns before capture", offset, lead);
                errors++;
            end

            if (status === STATUS_OLD) begin
                old_count++;
                last_old_offset = offset;
            end else if (status === STATUS_CLEARED) begin
                cleared_count++;
                if (first_cleared_offset < 0.0)
                    first_cleared_offset = offset;
            end else begin
                bad_count++;
                if (first_bad_offset < 0.0)
                    first_bad_offset = offset;
                $display("t = %4.1f ns: BIST_STATUS %h", offset, status);
            end

            // Release and settle
            @(negedge clk_smp) rst_smp_n = 1'b1;
            repeat (20) @(posedge clk_smp);
        end

        // Result
        $display("bist_status: %0d points, %0d old (%h), %0d cleared (%h), %0d bad", POINTS, old_count,
                 STATUS_OLD, cleared_count, STATUS_CLEARED, bad_count);
        if (old_count > 0)
            $display("bist_status: last old read at t = %0.1f ns", last_old_offset);
        if (cleared_count > 0)
            $display("bist_status: first cleared read at t = %0.1f ns", first_cleared_offset);
        if (bad_count > 0)
            $display("bist_status: first bad read at t = %0.1f ns", first_bad_offset);
        if (guard_errors > 0)
            $display("ERROR: %0d runs did not read %h", guard_errors, STATUS_OLD);

        // A sweep that never reads one of the two proves nothing about the reset drive.
        if (old_count == 0) begin
            $display("ERROR: no point read the old status");
            errors++;
        end
        if (cleared_count == 0) begin
            $display("ERROR: no point read the cleared status");
            errors++;
        end
        if (bad_count == 0 && guard_errors == 0 && errors == 0) begin
            $display("BIST STATUS RESET PASS: %0d points, %0d old, %0d cleared", POINTS, old_count, cleared_count);
            $finish;
        end else begin
            $display("BIST STATUS RESET FAIL: %0d bad points, %0d bad runs, %0d other errors", bad_count,
                     guard_errors, errors);
            $fatal(1);
        end
    end

    // WATCHDOG
    initial begin
        #1ms;
        $display("BIST STATUS RESET FAIL: watchdog");
        $fatal(1);
    end

endmodule
