// Power-up, both resets and idle periods, with every control output checked for X and Z
`timescale 1ns/1ps

module four_state_tb;

    reg clk = 1'b0;
    reg reg_clk = 1'b0;
    reg rst_n = 1'b0;
    reg reg_rst_n = 1'b0;

    wire         hdr_in_ready, hdr_out_valid, hdr_out_sop, pkt_valid, ext_ready, key_valid;
    wire         upd_ready, pt_out_valid, reg_ack;
    wire [15:0]  scan_out;
    wire [511:0] hdr_out_data;
    wire [31:0]  hdr_out_meta;
    wire [5:0]   pkt_ctx;
    wire [5:0]   key_ctx;
    wire [3:0]   key_table;
    wire [255:0] key_data;
    wire [383:0] pt_out_data;
    wire [31:0]  reg_rdata;

    // Inputs idle
    phv_file dut (
        .clk(clk), .rst_n(rst_n), .reg_clk(reg_clk), .reg_rst_n(reg_rst_n),
        .hdr_in_valid(1'b0), .hdr_in_ready(hdr_in_ready), .hdr_in_sop(1'b0),
        .hdr_in_data(512'd0), .hdr_in_meta(32'd0),
        .hdr_out_valid(hdr_out_valid), .hdr_out_ready(1'b1), .hdr_out_sop(hdr_out_sop),
        .hdr_out_data(hdr_out_data), .hdr_out_meta(hdr_out_meta),
        .pkt_valid(pkt_valid), .pkt_ctx(pkt_ctx),
        .ext_valid(1'b0), .ext_ready(ext_ready), .ext_ctx(6'd0), .ext_half(1'b0), .ext_table(4'd0),
        .key_valid(key_valid), .key_ctx(key_ctx), .key_table(key_table), .key_data(key_data),
        .upd_valid(1'b0), .upd_ready(upd_ready), .upd_ctx(6'd0), .upd_half(1'b0), .upd_last(1'b0),
        .upd_slot(56'd0), .upd_be(16'd0), .upd_data(128'd0),
        .pt_in_valid(1'b0), .pt_in_data(384'd0), .pt_out_valid(pt_out_valid), .pt_out_data(pt_out_data),
        .reg_req(1'b0), .reg_write(1'b0), .reg_addr(8'd0), .reg_wdata(32'd0),
        .reg_ack(reg_ack), .reg_rdata(reg_rdata),
        .scan_en(1'b0), .test_mode(1'b0), .scan_in(16'd0), .scan_out(scan_out)
    );

    always #0.4444 clk = ~clk;
    always #2.5 reg_clk = ~reg_clk;

    integer clk_edges = 0;
    integer reg_edges = 0;
    integer samples = 0;
    integer errors = 0;
    reg [8*24-1:0] phase = "power-up reset";

    always @(posedge clk) clk_edges = clk_edges + 1;
    always @(posedge reg_clk) reg_edges = reg_edges + 1;

    task check(input [8*16-1:0] name, input [15:0] value);
        if ((^value) === 1'bx) begin
            errors = errors + 1;
            if (errors <= 10)
                $display("%0s is unknown at %0.3f ns (%0s)", name, $realtime, phase);
        end
    endtask

    // Control outputs, from the third edge of each clock on, when both power-up resets hold
    always @(negedge clk)
        if (clk_edges >= 3 && reg_edges >= 3) begin
            samples = samples + 1;
            check("hdr_in_ready", hdr_in_ready);
            check("hdr_out_valid", hdr_out_valid);
            check("hdr_out_sop", hdr_out_sop);
            check("pkt_valid", pkt_valid);
            check("ext_ready", ext_ready);
            check("key_valid", key_valid);
            check("upd_ready", upd_ready);
            check("pt_out_valid", pt_out_valid);
            check("reg_ack", reg_ack);
            check("scan_out", scan_out);
        end

    // Data outputs are only counted, because every valid stays low here
    function integer unknown(input [511:0] value);
        integer index;
        begin
            unknown = 0;
            for (index = 0; index < 512; index = index + 1)
                unknown = unknown + (value[index] !== 1'b0 && value[index] !== 1'b1);
        end
    endfunction

    initial begin
        // Both resets from power-up, each released on its own clock
        repeat (10) @(posedge clk);
        @(negedge clk) rst_n = 1'b1;
        wait (reg_edges >= 10);
        @(negedge reg_clk) reg_rst_n = 1'b1;
        phase = "idle";
        repeat (300) @(posedge clk);

        // Each reset alone
        phase = "core reset";
        @(negedge clk) rst_n = 1'b0;
        repeat (8) @(posedge clk);
        @(negedge clk) rst_n = 1'b1;
        phase = "idle after core reset";
        repeat (200) @(posedge clk);
        phase = "register-port reset";
        @(negedge reg_clk) reg_rst_n = 1'b0;
        repeat (6) @(posedge reg_clk);
        @(negedge reg_clk) reg_rst_n = 1'b1;
        phase = "idle after reg reset";
        repeat (200) @(posedge clk);

        $display("data outputs with unknown bits: hdr_out_data %0d, hdr_out_meta %0d, pkt_ctx %0d, key_ctx %0d, key_table %0d, key_data %0d, pt_out_data %0d, reg_rdata %0d",
                 unknown(hdr_out_data), unknown(hdr_out_meta), unknown(pkt_ctx), unknown(key_ctx),
                 unknown(key_table), unknown(key_data), unknown(pt_out_data), unknown(reg_rdata));
        $display("%0d samples of 10 control outputs, %0d unknown", samples, errors);
        if (errors == 0 && samples > 700)
            $display("SIMULATION PASS");
        else
            $display("SIMULATION FAIL");
        $finish;
    end

endmodule
