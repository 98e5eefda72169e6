// Behavioural model of the fakeregfile_128x64 macro for simulation
`timescale 1ns/1ps

module fakeregfile_128x64 (
    input  wire        rclk,
    input  wire        ren_in,
    input  wire [6:0]  raddr_in,
    output reg  [63:0] rdata_out,
    input  wire        wclk,
    input  wire        wen_in,
    input  wire [6:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in
);

    reg [63:0] memory [0:127];

    // last access of each port, to catch a read and a write of one word at one edge
    realtime   read_time;
    reg [6:0]  read_word;
    realtime   write_time;
    reg [6:0]  write_word;

    // The registers that drive the macro take the synchronous reset only at the third clock
    // edge after power-up, so a collision before that comes from their power-up state and is
    // not reported.
    integer    clock_edges;

    initial begin
        clock_edges = 0;
        read_time = -1.0;
        write_time = -1.0;
        read_word = 0;
        write_word = 0;
    end

    always @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= memory[raddr_in];
            read_time = $realtime;
            read_word = raddr_in;
            if (clock_edges >= 3 && write_time == $realtime && write_word == raddr_in)
                $error("%m: read and write of word %0d at one edge", raddr_in);
        end
    end

    always @(posedge wclk)
        clock_edges <= clock_edges + 1;

    always @(posedge wclk) begin
        if (wen_in) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
            write_time = $realtime;
            write_word = waddr_in;
            if (clock_edges >= 3 && read_time == $realtime && read_word == waddr_in)
                $error("%m: read and write of word %0d at one edge", waddr_in);
        end
    end

endmodule
