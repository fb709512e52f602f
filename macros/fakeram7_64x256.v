// ==========================================================================
// fakeram7_64x256.v  Behavioural model of the 64x256 single-port RAM
// ==========================================================================

`timescale 1ns/1ps

module fakeram7_64x256 (
    output reg  [255:0] rd_out,
    input  wire [255:0] wd_in,
    input  wire [5:0]   addr_in,
    input  wire         we_in,
    input  wire         ce_in,
    input  wire         clk
);

    reg [255:0] memory [0:63];

    // One access per cycle, and a write leaves rd_out as it was
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                memory[addr_in] <= wd_in;
            end
            else begin
                rd_out <= memory[addr_in];
            end
        end
    end

endmodule
