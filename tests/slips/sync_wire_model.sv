`timescale 1ns / 1ps

module str_sync #(
    parameter logic RESET_VALUE = 1'b0
) (
    input  logic clk,
    input  logic reset,
    input  logic d,
    output logic q
);

    realtime delay;
    logic    arrived;

    // Wire from the launch flop
    // Each change of d arrives after the delay that the bench gives this instance's path, and
    // does not cancel a change still in flight.
    always @(d) begin
        delay = slips_tb.wire_delay($sformatf("%m"));
        arrived <= #(delay) d;
    end

    str_sync_core #(.RESET_VALUE(RESET_VALUE)) u_core (
        .clk   (clk),
        .reset (reset),
        .d     (arrived),
        .q     (q)
    );

endmodule
