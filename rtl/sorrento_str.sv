// Symbol timing recovery slice, top level.
module sorrento_str #(
    parameter int INTERP_TAPS = 6
) (
    // SAMPLE DOMAIN
    input  logic        clk_smp,
    input  logic        rst_smp_n,
    input  logic [79:0] s_axis_tdata,
    input  logic        s_axis_tvalid,
    output logic [47:0] m_axis_tdata,
    output logic [5:0]  m_axis_tkeep,
    output logic        m_axis_tvalid,

    // APB3
    input  logic        pclk,
    input  logic        presetn,
    input  logic [11:0] apb_paddr,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    // JTAG
    input  logic        tck,
    input  logic        trst_n,
    input  logic        tms,
    input  logic        tdi,
    output logic        tdo,

    // SCAN
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [15:0] scan_in,
    output logic [15:0] scan_out
);

    localparam int TAP_BITS = INTERP_TAPS * 20;

    // RESETS
    logic smp_reset_n_sync;
    logic apb_reset_n_sync;
    logic smp_reset;
    logic apb_reset;
    logic func_reset;
    logic bist_active;

    str_sync u_smp_reset_sync (
        .clk   (clk_smp),
        .reset (1'b0),
        .d     (rst_smp_n),
        .q     (smp_reset_n_sync)
    );

    str_sync u_apb_reset_sync (
        .clk   (pclk),
        .reset (1'b0),
        .d     (presetn),
        .q     (apb_reset_n_sync)
    );

    assign smp_reset  = ~smp_reset_n_sync;
    assign apb_reset  = ~apb_reset_n_sync;
    assign func_reset = smp_reset | bist_active;  // datapath held while BIST runs

    // INPUT
    logic [79:0] word_data;
    logic        word_valid;
    logic [79:0] word_forced;
    logic        word_first;
    logic [5:0]  word_addr;
    logic [1:0]  word_bank;

    str_sample_in u_sample_in (
        .clk           (clk_smp),
        .reset         (func_reset),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tvalid (s_axis_tvalid),
        .word_data     (word_data),
        .word_valid    (word_valid),
        .word_forced   (word_forced),
        .word_first    (word_first),
        .word_addr     (word_addr),
        .word_bank     (word_bank)
    );

    // CONFIGURATION AND STATUS
    logic [23:0] cfg_rate;
    logic [2:0]  cfg_gain;
    logic        cfg_enable;
    logic        locked;
    logic [15:0] slip_count;

    str_apb_regs u_apb (
        .pclk        (pclk),
        .apb_reset   (apb_reset),
        .apb_paddr   (apb_paddr),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .clk_smp     (clk_smp),
        .smp_reset   (func_reset),
        .scan_en     (scan_en),
        .word_first  (word_first),
        .cfg_rate    (cfg_rate),
        .cfg_gain    (cfg_gain),
        .cfg_enable  (cfg_enable),
        .locked      (locked),
        .slip_count  (slip_count)
    );

    // ESTIMATOR PATH
    logic [79:0] filtered;
    logic        filtered_first;
    logic [63:0] power;
    logic        power_first;
    logic [22:0] sum_re;
    logic [22:0] sum_im;
    logic        sum_valid;
    logic [23:0] est_pos;
    logic [23:0] est_rate;
    logic        est_valid;
    logic        est_strobe;

    str_prefilter u_prefilter (
        .clk       (clk_smp),
        .reset     (func_reset),
        .in_data   (word_forced),
        .in_first  (word_first),
        .out_data  (filtered),
        .out_first (filtered_first)
    );

    str_squarer u_squarer (
        .clk       (clk_smp),
        .reset     (func_reset),
        .in_data   (filtered),
        .in_first  (filtered_first),
        .out_power (power),
        .out_first (power_first)
    );

    str_correlator u_correlator (
        .clk       (clk_smp),
        .reset     (func_reset),
        .in_power  (power),
        .in_first  (power_first),
        .sum_re    (sum_re),
        .sum_im    (sum_im),
        .sum_valid (sum_valid)
    );

    str_phase_estimator u_estimator (
        .clk        (clk_smp),
        .reset      (func_reset),
        .scan_en    (scan_en),
        .word_first (word_first),
        .word_valid (word_valid),
        .cfg_rate   (cfg_rate),
        .cfg_gain   (cfg_gain),
        .cfg_enable (cfg_enable),
        .sum_re     (sum_re),
        .sum_im     (sum_im),
        .sum_valid  (sum_valid),
        .est_pos    (est_pos),
        .est_rate   (est_rate),
        .est_valid  (est_valid),
        .est_strobe (est_strobe)
    );

    // SAMPLE BUFFER
    logic [83:0]  read_word;
    logic         read_live;
    logic         read_first;
    logic [5:0]   bist_addr;
    logic         bist_write;
    logic         bist_data;
    logic [251:0] bist_read;

    str_sample_buffer u_buffer (
        .clk         (clk_smp),
        .reset       (func_reset),
        .word_data   (word_data),
        .word_valid  (word_valid),
        .word_addr   (word_addr),
        .word_bank   (word_bank),
        .read_word   (read_word),
        .read_live   (read_live),
        .read_first  (read_first),
        .bist_active (bist_active),
        .bist_addr   (bist_addr),
        .bist_write  (bist_write),
        .bist_data   (bist_data),
        .bist_read   (bist_read)
    );

    // WINDOW AND ACCUMULATOR
    logic                acc_first;
    logic                acc_live;
    logic                place_a;
    logic signed [3:0]   base_a;
    logic [4:0]          phase_a;
    logic                place_b;
    logic signed [3:0]   base_b;
    logic [4:0]          phase_b;
    logic [TAP_BITS-1:0] taps_a;
    logic [TAP_BITS-1:0] taps_b;
    logic [4:0]          tap_phase_a;
    logic [4:0]          tap_phase_b;
    logic                tap_valid_a;
    logic                tap_valid_b;

    str_sample_window #(.TAPS(INTERP_TAPS)) u_window (
        .clk         (clk_smp),
        .reset       (func_reset),
        .read_word   (read_word),
        .read_live   (read_live),
        .read_first  (read_first),
        .acc_first   (acc_first),
        .acc_live    (acc_live),
        .place_a     (place_a),
        .base_a      (base_a),
        .phase_a     (phase_a),
        .place_b     (place_b),
        .base_b      (base_b),
        .phase_b     (phase_b),
        .taps_a      (taps_a),
        .tap_phase_a (tap_phase_a),
        .tap_valid_a (tap_valid_a),
        .taps_b      (taps_b),
        .tap_phase_b (tap_phase_b),
        .tap_valid_b (tap_valid_b)
    );

    str_timing_accumulator u_accumulator (
        .clk        (clk_smp),
        .reset      (func_reset),
        .est_pos    (est_pos),
        .est_rate   (est_rate),
        .est_valid  (est_valid),
        .est_strobe (est_strobe),
        .word_first (acc_first),
        .word_live  (acc_live),
        .place_a    (place_a),
        .base_a     (base_a),
        .phase_a    (phase_a),
        .place_b    (place_b),
        .base_b     (base_b),
        .phase_b    (phase_b),
        .locked     (locked),
        .slip_count (slip_count)
    );

    // INTERPOLATORS
    logic        out_valid_a;
    logic [11:0] out_i_a;
    logic [11:0] out_q_a;
    logic        out_valid_b;
    logic [11:0] out_i_b;
    logic [11:0] out_q_b;

    str_interpolator #(.TAPS(INTERP_TAPS), .GATED(0)) u_interp_a (
        .clk       (clk_smp),
        .reset     (func_reset),
        .scan_en   (scan_en),
        .in_valid  (tap_valid_a),
        .in_phase  (tap_phase_a),
        .in_taps   (taps_a),
        .out_valid (out_valid_a),
        .out_i     (out_i_a),
        .out_q     (out_q_a)
    );

    str_interpolator #(.TAPS(INTERP_TAPS), .GATED(1)) u_interp_b (
        .clk       (clk_smp),
        .reset     (func_reset),
        .scan_en   (scan_en),
        .in_valid  (tap_valid_b),
        .in_phase  (tap_phase_b),
        .in_taps   (taps_b),
        .out_valid (out_valid_b),
        .out_i     (out_i_b),
        .out_q     (out_q_b)
    );

    // SYMBOL OUTPUT
    str_symbol_out u_symbol_out (
        .clk           (clk_smp),
        .reset         (func_reset),
        .a_valid       (out_valid_a),
        .a_i           (out_i_a),
        .a_q           (out_q_a),
        .b_valid       (out_valid_b),
        .b_i           (out_i_b),
        .b_q           (out_q_b),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tkeep  (m_axis_tkeep),
        .m_axis_tvalid (m_axis_tvalid)
    );

    // MEMORY BIST
    logic        bist_request;
    logic        bist_running;
    logic        bist_done;
    logic [11:0] bist_fail;

    str_mbist u_mbist (
        .clk          (clk_smp),
        .reset        (smp_reset),
        .scan_en      (scan_en),
        .request      (bist_request),
        .bist_read    (bist_read),
        .bist_active  (bist_active),
        .bist_addr    (bist_addr),
        .bist_write   (bist_write),
        .bist_data    (bist_data),
        .running      (bist_running),
        .done         (bist_done),
        .fail         (bist_fail)
    );

    // JTAG TAP
    str_jtag_tap u_tap (
        .tck          (tck),
        .trst_n       (trst_n),
        .tms          (tms),
        .tdi          (tdi),
        .tdo          (tdo),
        .test_mode    (test_mode),
        .bist_request (bist_request),
        .bist_running (bist_running),
        .bist_done    (bist_done),
        .bist_fail    (bist_fail)
    );

    // Scan chains are stitched after placement; until then the outputs stay low.
    assign scan_out = '0;

endmodule
