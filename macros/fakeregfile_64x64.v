// ==========================================================================
// fakeregfile_64x64.v  Behavioural model of the 64x64 1R1W register file
// ==========================================================================

`timescale 1ns/1ps

module fakeregfile_64x64 (
    output reg  [63:0] rdata_out,
    input  wire [63:0] wdata_in,
    input  wire [5:0]  raddr_in,
    input  wire [5:0]  waddr_in,
    input  wire [63:0] wmask_in,
    input  wire        wen_in,
    input  wire        ren_in,
    input  wire        wclk,
    input  wire        rclk
);

    reg [63:0] memory [0:63];

    // Read port
    always @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= memory[raddr_in];
        end
    end

    // Masked write port
    always @(posedge wclk) begin
        if (wen_in) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

endmodule
