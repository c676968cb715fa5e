`timescale 1ns / 10ps

// Behavioural SRAM, used because Icarus cannot parse the specify block of the kit's model.
module fakeram7_64x21 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
    output reg [20:0] rd_out;
    input [5:0] addr_in;
    input we_in;
    input [20:0] wd_in;
    input clk;
    input ce_in;
    reg [20:0] memory [0:63];

    always @(posedge clk)
        if (ce_in) begin
            if (we_in)
                memory[addr_in] <= wd_in;
            else
                rd_out <= memory[addr_in];
        end
endmodule
