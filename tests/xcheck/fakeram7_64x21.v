// Four-state simulation model of the fakeram7_64x21 macro, not for synthesis.
module fakeram7_64x21 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
    output reg [20:0] rd_out;
    input [5:0] addr_in;
    input we_in;
    input [20:0] wd_in;
    input clk;
    input ce_in;

    // The array is never initialised, so every word reads X until it has been written.
    reg [20:0] memory [0:63];
    integer word;

    // ACCESS
    // A write replaces the word. The kit's own model ORs the new data into the old word, which
    // would keep an unwritten X forever. The read data is undefined after a cycle without a
    // read, as in the kit's model, so that a read path that relies on held data shows X.
    always @(posedge clk) begin
        if (ce_in === 1'b0) begin
            rd_out <= 21'bx;
        end else if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx) begin
            rd_out <= memory[addr_in];
        end else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
            memory[addr_in] <= wd_in;
            rd_out <= memory[addr_in];
        end else begin
            // An unknown enable or address may have written anywhere.
            if (we_in !== 1'b0) begin
                if (^addr_in === 1'bx) begin
                    for (word = 0; word < 64; word = word + 1)
                        memory[word] <= 21'bx;
                end else begin
                    memory[addr_in] <= 21'bx;
                end
            end
            rd_out <= 21'bx;
        end
    end

endmodule
