// Four-state check that the control outputs of sorrento_str are known after reset.
`timescale 1ns/1ps
module xcheck_tb;

    localparam real RELEASE_NS    = 200.1;
    localparam int  SETTLE_CYCLES = 100;   // synchronizers, APB ready and the configuration transfer
    localparam int  REPORT_LIMIT  = 10;

    localparam logic [11:0] ADDR_ID     = 12'h000;
    localparam logic [11:0] ADDR_STATUS = 12'h010;
    localparam logic [11:0] ADDR_SLIPS  = 12'h014;
    localparam logic [31:0] ID_VALUE    = 32'h5354_5231;

    // PORTS
    logic        clk_smp       = 1'b0;
    logic        rst_smp_n     = 1'b0;
    logic [79:0] s_axis_tdata  = '0;
    logic        s_axis_tvalid = 1'b0;
    wire  [47:0] m_axis_tdata;
    wire  [5:0]  m_axis_tkeep;
    wire         m_axis_tvalid;

    logic        pclk        = 1'b0;
    logic        presetn     = 1'b0;
    logic [11:0] apb_paddr   = '0;
    logic        apb_psel    = 1'b0;
    logic        apb_penable = 1'b0;
    logic        apb_pwrite  = 1'b0;
    logic [31:0] apb_pwdata  = '0;
    wire  [31:0] apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;

    logic        tck    = 1'b0;
    logic        trst_n = 1'b0;
    logic        tms    = 1'b0;
    logic        tdi    = 1'b0;
    wire         tdo;

    logic        test_mode = 1'b0;
    logic        scan_en   = 1'b0;
    logic [15:0] scan_in   = '0;
    wire  [15:0] scan_out;

    sorrento_str dut (
        .clk_smp       (clk_smp),
        .rst_smp_n     (rst_smp_n),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tvalid (s_axis_tvalid),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tkeep  (m_axis_tkeep),
        .m_axis_tvalid (m_axis_tvalid),
        .pclk          (pclk),
        .presetn       (presetn),
        .apb_paddr     (apb_paddr),
        .apb_psel      (apb_psel),
        .apb_penable   (apb_penable),
        .apb_pwrite    (apb_pwrite),
        .apb_pwdata    (apb_pwdata),
        .apb_prdata    (apb_prdata),
        .apb_pready    (apb_pready),
        .apb_pslverr   (apb_pslverr),
        .tck           (tck),
        .trst_n        (trst_n),
        .tms           (tms),
        .tdi           (tdi),
        .tdo           (tdo),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // CLOCKS
    // The three clocks are asynchronous, so their edges are offset from one another.
    always begin
        #0.454 clk_smp = 1'b1;
        #0.455 clk_smp = 1'b0;
    end

    initial begin
        #1.3;
        forever #2.5 pclk = ~pclk;
    end

    initial begin
        #3.7;
        forever #10 tck = ~tck;
    end

    // RESETS
    initial begin
        #(RELEASE_NS);
        rst_smp_n = 1'b1;
        presetn   = 1'b1;
        trst_n    = 1'b1;
    end

    // STARTING STATE
    // Registers must start at X, or a clean result below says nothing about the resets.
    int errors = 0;

    initial begin
        #0.2;
        if (m_axis_tvalid !== 1'bx || apb_pready !== 1'bx) begin
            $display("ERROR: m_axis_tvalid %b and apb_pready %b are known before any clock edge, so registers did not start at X",
                     m_axis_tvalid, apb_pready);
            errors++;
        end
    end

    // OUTPUT CHECK
    // Control outputs are those whose value a neighbouring block acts on in every cycle:
    // the stream handshake and lane keeps, the APB handshake and error, and tdo. Symbol data
    // is checked only in lanes that tkeep marks as present in a valid beat.
    logic checking = 1'b0;
    int   edges = 0;
    int   beats = 0;
    int   unknown_lanes = 0;
    int   unknown_absent = 0;
    int   unknown_count [5] = '{0, 0, 0, 0, 0};
    int   unknown_total = 0;
    string output_name [5] = '{"m_axis_tvalid", "m_axis_tkeep", "apb_pready", "apb_pslverr", "tdo"};

    task automatic check_known(input int index, input logic [5:0] value, input int width);
        string bits;

        if (^value === 1'bx) begin
            unknown_count[index]++;
            unknown_total++;
            bits = $sformatf("%b", value);
            if (unknown_total <= REPORT_LIMIT)
                $display("ERROR: %0.3f ns: %s is %s", $realtime, output_name[index], bits.substr(6 - width, 5));
        end
    endtask

    always @(clk_smp) begin
        if (checking) begin
            edges++;
            check_known(0, {5'd0, m_axis_tvalid}, 1);
            check_known(1, m_axis_tkeep, 6);
            check_known(2, {5'd0, apb_pready}, 1);
            check_known(3, {5'd0, apb_pslverr}, 1);
            check_known(4, {5'd0, tdo}, 1);

            if (clk_smp && m_axis_tvalid === 1'b1) begin
                beats++;
                if (m_axis_tkeep[2:0] !== 3'b000 && ^m_axis_tdata[23:0] === 1'bx) begin
                    unknown_lanes++;
                    if (unknown_lanes <= REPORT_LIMIT)
                        $display("ERROR: %0.3f ns: m_axis_tdata[23:0] is %b with tkeep %b", $realtime, m_axis_tdata[23:0], m_axis_tkeep);
                end
                if (m_axis_tkeep[5:3] !== 3'b000 && ^m_axis_tdata[47:24] === 1'bx) begin
                    unknown_lanes++;
                    if (unknown_lanes <= REPORT_LIMIT)
                        $display("ERROR: %0.3f ns: m_axis_tdata[47:24] is %b with tkeep %b", $realtime, m_axis_tdata[47:24], m_axis_tkeep);
                end
            end

            if (clk_smp && ^m_axis_tdata === 1'bx)
                unknown_absent++;
        end
    end

    // APB READ
    // Inputs change on the falling edge of pclk, away from the edge that samples them.
    task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
        int waits;

        @(negedge pclk);
        apb_paddr   = address;
        apb_pwrite  = 1'b0;
        apb_psel    = 1'b1;
        apb_penable = 1'b0;

        @(negedge pclk);
        apb_penable = 1'b1;

        waits = 0;
        @(posedge pclk);
        while (apb_pready !== 1'b1 && waits < 16) begin
            waits++;
            @(posedge pclk);
        end

        data  = apb_prdata;
        error = apb_pslverr;
        if (apb_pready !== 1'b1) begin
            $display("ERROR: APB read of 0x%03h got no apb_pready in %0d cycles", address, waits);
            errors++;
        end

        @(negedge pclk);
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        apb_paddr   = '0;
    endtask

    // SEQUENCE
    int          check_cycles = 2000;
    logic [31:0] read_data;
    logic        read_error;

    initial begin
        void'($value$plusargs("cycles=%d", check_cycles));

        #(RELEASE_NS);
        repeat (SETTLE_CYCLES) @(posedge clk_smp);
        $display("checking from %0.3f ns for %0d clk_smp cycles", $realtime, check_cycles);
        checking = 1'b1;

        fork
            repeat (check_cycles) @(posedge clk_smp);
            begin
                apb_read(ADDR_ID, read_data, read_error);
                $display("APB read ID: prdata %h, pslverr %b", read_data, read_error);
                if (read_data !== ID_VALUE || read_error !== 1'b0) begin
                    $display("ERROR: ID reads %h with pslverr %b, expected %h with pslverr 0", read_data, read_error, ID_VALUE);
                    errors++;
                end

                apb_read(ADDR_STATUS, read_data, read_error);
                $display("APB read STATUS: prdata %h, pslverr %b", read_data, read_error);
                if (^read_data === 1'bx || read_error !== 1'b0) begin
                    $display("ERROR: STATUS reads %h (bits 2:0 %b) with pslverr %b", read_data, read_data[2:0], read_error);
                    errors++;
                end

                apb_read(ADDR_SLIPS, read_data, read_error);
                $display("APB read SLIPS: prdata %h, pslverr %b", read_data, read_error);
                if (^read_data === 1'bx || read_error !== 1'b0) begin
                    $display("ERROR: SLIPS reads %h with pslverr %b", read_data, read_error);
                    errors++;
                end
            end
        join

        checking = 1'b0;
        errors += unknown_total + unknown_lanes;
        $display("%0d clk_smp edges checked, %0d valid beats", edges, beats);
        for (int index = 0; index < 5; index++)
            if (unknown_count[index] > 0)
                $display("ERROR: %s unknown at %0d edges", output_name[index], unknown_count[index]);
        if (unknown_lanes > 0)
            $display("ERROR: present lanes with unknown m_axis_tdata in %0d beats", unknown_lanes);
        if (unknown_absent > 0)
            $display("note: m_axis_tdata has unknown bits in absent lanes at %0d rising edges", unknown_absent);
        if (errors == 0)
            $display("XCHECK PASS");
        else
            $display("XCHECK FAIL: %0d errors", errors);
        $finish;
    end

endmodule
